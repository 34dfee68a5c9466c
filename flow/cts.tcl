# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, close to M2. The tree is
# routed on M4 to M7, so M5 (19 ohm/um) stands for it.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, whose arrival lands well
# apart from the registers'. The SRAM clock pins leave core_clk here and are
# hung on the register tree once it is built (cts_post.tcl).
set block [ord::get_db_block]
set macro_clock_pins 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [string match *clk [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" } {
      $iterm disconnect
      incr macro_clock_pins
    }
  }
}
puts "Clock tree: $macro_clock_pins macro clock pins held off the tree"

# LINK LAUNCH CLUSTERS
# A word bit and its forwarded clock must reach the pins within 30 ps of each
# other, so every pin of a lane group gets the same chain of cells: launch
# flop, inverter and output buffer, placed in the row beside its own pin.
# Other loads on the chain (scan chain, word hold) move behind a buffer of
# their own, so that every stage drives the same load, and the output buffer
# is strong enough that its rising and falling edges at the 10 fF pin load
# stay close. Legalization after the tree only nudges the chains.
proc driver_of { net } {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    return ""
  }
  return [$driver getInst]
}

# Moves every load of the output pin except the next stage behind a new
# buffer, and returns that buffer.
proc split_loads { inst pin next name } {
  set block [ord::get_db_block]
  set net [[$inst findITerm $pin] getNet]
  set others {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [$iterm getInst] ne $next } {
      lappend others $iterm
    }
  }
  if { ![llength $others] } {
    return ""
  }
  set split [odb::dbInst_create $block [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)] $name]
  set split_net [odb::dbNet_create $block "${name}_net"]
  [$split findITerm A] connect $net
  [$split findITerm Y] connect $split_net
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $split_net
  }
  return $split
}

set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set output_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set inverter_master [[ord::get_db] findMaster INVx2_ASAP7_75t_L]
set chains 0
foreach bterm [$block getBTerms] {
  set pin_name [$bterm getName]
  if { ![regexp {^blk_(clk[0-9]|d[0-9]\[[0-9]\])$} $pin_name] } {
    continue
  }
  set buffer [driver_of [$bterm getNet]]
  set inverter [driver_of [[$buffer findITerm A] getNet]]
  set flop [driver_of [[$inverter findITerm A] getNet]]
  if { ![string match BUF* [[$buffer getMaster] getName]] \
    || ![string match INV* [[$inverter getMaster] getName]] \
    || ![string match SDFH* [[$flop getMaster] getName]] } {
    utl::error FLW 713 "$pin_name is not driven through a launch flop, an inverter and a buffer"
  }
  $buffer swapMaster $output_master
  $inverter swapMaster $inverter_master

  set index [string map {"[" "_" "]" ""} $pin_name]
  set flop_split [split_loads $flop QN $inverter "link_split_${index}_launch"]
  set inverter_split [split_loads $inverter Y $buffer "link_split_${index}_word"]

  set box [$bterm getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set row [expr {round(double($pin_y - [$core yMin] - $row_height / 2) / $row_height)}]
  set y [expr {[$core yMin] + $row * $row_height}]
  set x [$core xMax]
  foreach inst [list $buffer $inverter $flop $flop_split $inverter_split] {
    if { $inst eq "" } {
      continue
    }
    set x [expr {$x - [[$inst getMaster] getWidth]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  incr chains
}
puts "Clock tree: $chains link launch chains placed beside their pins"
