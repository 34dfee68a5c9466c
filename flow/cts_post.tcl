set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# REGISTER TREE
# The leaves of the core_clk tree, found from the port through buffers only,
# so that no leaf behind a clock gate is taken. A leaf is a buffer that drives
# register clock pins.
proc register_clock_pin { iterm } {
  set master [[$iterm getInst] getMaster]
  if { [$master isBlock] || [[$iterm getMTerm] getName] ne "CLK" } {
    return 0
  }
  return [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]
}

set leaves {}
set nets [list [[$block findBTerm core_clk] getNet]]
while { [llength $nets] } {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]] } {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if { $output eq "NULL" } {
        continue
      }
      lappend next $output
      foreach load [$output getITerms] {
        if { [register_clock_pin $load] } {
          lappend leaves $inst
          break
        }
      }
    }
  }
  set nets $next
}
if { ![llength $leaves] } {
  utl::error FLW 711 "no leaf buffer found below core_clk"
}

# Gives a set of clock pins a leaf of their own, a copy of the leaf buffer
# nearest to the point. The copy is driven from that leaf's input net, or from
# the net the given number of branch levels above it, which clocks the pins
# one buffer delay earlier for each level.
proc hang_on_tree { leaves iterms x y levels name } {
  set block [ord::get_db_block]
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if { $nearest eq "" || $distance < $best } {
      set nearest $leaf
      set best $distance
    }
  }
  set parent [[$nearest findITerm A] getNet]
  for { set level 0 } { $level < $levels } { incr level } {
    set driver [$parent getFirstOutput]
    if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set parent [[[$driver getInst] findITerm A] getNet]
  }

  set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    if { [$iterm getNet] ne "NULL" } {
      $iterm disconnect
    }
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return "[$parent getName] (level $level above [$nearest getName])"
}

# SRAM CLOCK PINS
# Each macro clock pin gets its own leaf, placed just outside the macro's halo
# in front of the pin, since the 25 fF pin would slow a shared leaf. Every
# macro input needs 50 ps of hold. The lookup macros' inputs come straight
# from registers with over 400 ps of setup slack, so their clocks are taken
# two levels up the tree, about 40 ps ahead of the registers at the fast
# corner, which clears most of their hold misses without buffers. The bank
# write mask has only 50 ps of setup slack, so the banks are clocked with the
# registers.
set macro_pins 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set levels [expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? 2 : 0}]
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if { ![string match *clk $pin_name] } {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if { $pin_x - [$box xMin] < [$box xMax] - $pin_x } {
      set x [expr {[$box xMin] - 2 * $dbu}]
    } else {
      set x [expr {[$box xMax] + 2 * $dbu}]
    }
    set index [string map {"\\" "" "." "_" "\[" "" "\]" ""} [$inst getName]]
    set source [hang_on_tree $leaves [list $iterm] $x $pin_y $levels "clkleaf_${index}_$pin_name"]
    puts "Clock tree: [$inst getName]/$pin_name from $source"
    incr macro_pins
  }
}
puts "Clock tree: $macro_pins macro clock pins on leaves of the register tree"

# LINK LAUNCH FLOPS
# Each lane group's eight data flops and its divider share one leaf, so that
# data and forwarded clock leave the same edge together.
set groups {}
foreach inst [$block getInsts] {
  set name [string map {"\\" ""} [$inst getName]]
  if { [regexp {^u_link\.g_group\[(\d+)\]\.(data_q\[\d+\]|divider_q)} $name -> group] } {
    dict lappend groups $group $inst
  }
}
dict for {group flops} $groups {
  if { [llength $flops] != 9 } {
    utl::error FLW 712 "link group $group has [llength $flops] launch flops, not 9"
  }
  set iterms {}
  set x 0
  set y 0
  foreach flop $flops {
    lappend iterms [$flop findITerm CLK]
    lassign [$flop getLocation] flop_x flop_y
    set x [expr {$x + $flop_x / 9}]
    set y [expr {$y + $flop_y / 9}]
  }
  set source [hang_on_tree $leaves $iterms $x $y 0 "clkleaf_link_group$group"]
  puts "Clock tree: link group $group on its own leaf from $source"
}
global_connect

# CONSTRAINTS
# The port budgets count from the registers' mean clock arrival, which exists
# only now. Reading the constraints again also turns the clocks propagated.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]

# With both corners in one session, a forwarded clock's latency is taken from
# the fast corner while its data is timed slow, which shows some 220 ps of
# false misses on every link pin, both setup and hold. Repair would delay the
# link data to match. The link pins are left out of the flow's repair and
# judged one corner at a time, as sign-off does.
set_false_path -to [get_ports blk_d*]

# SRAM HOLD MARGIN
# Paths into the SRAMs lost most between the flow's estimate and extraction at the fast corner (bank write data at
# +0.09 ps in signoff-t2, repaired at 10 ps), so the flow gives their clock pins 10 ps more hold uncertainty than
# the constraints. Sign-off reads the constraints as they are.
set macro_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fake*" *] -filter "name =~ *clk"]
if { [llength $macro_clock_pins] != 20 } {
  utl::error FLW 714 "[llength $macro_clock_pins] SRAM clock pins found, not 20"
}
set_clock_uncertainty -hold 20 $macro_clock_pins
estimate_parasitics -placement

report_clock_skew
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
