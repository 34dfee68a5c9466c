# Sourced after global placement, since the chains follow the cells' locations.
set block [ord::get_db_block]
set core_chains 15

# CLOCK DOMAINS
# A register belongs to the clock port that its CLK reaches back to through buffers, inverters and clock gates.
proc scan_clock_root {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return "[$bterm getName][expr {$inverted % 2 ? "/inverted" : ""}]"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      set input CLK
    } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
      set input A
      if {[string match *INV* $master]} {
        incr inverted
      }
    } else {
      return ""
    }
    set net [[[$driver getInst] findITerm $input] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# UNITS
# A unit is a register, a synchronizer's two stages or a link group's nine launch registers, which the chain
# passes in one piece. The launch registers then each drive one nearby SI, so the cluster stays balanced.
proc scan_port_register {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# The register whose D a net reaches, through the buffers and inverters that synthesis puts between the stages.
proc scan_next_stage {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
          return $inst
        }
        if {[regexp {^(BUF|HB|INV)} $master] && [$iterm isInputSignal]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return ""
}

set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}
set taken {}
set units {}

foreach inst $registers {
  if {![string match *_sync.meta* [$inst getName]]} {
    continue
  }
  set second [scan_next_stage [[$inst findITerm QN] getNet]]
  if {$second eq ""} {
    utl::error FLW 710 "synchronizer stage [$inst getName] drives no second stage"
  }
  dict set taken [$inst getName] 1
  dict set taken [$second getName] 1
  lappend units [list $inst $second]
}

foreach group {0 1 2 3} {
  set cluster {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {$port ne "blk_clk$group" && ![string match "blk_d$group\\\[*" $port]} {
      continue
    }
    set inst [scan_port_register [$bterm getNet]]
    if {$inst eq "" || [dict exists $taken [$inst getName]]} {
      utl::error FLW 715 "$port is not driven by a launch register of its own"
    }
    dict set taken [$inst getName] 1
    lappend cluster [list [lindex [$inst getLocation] 1] $inst]
  }
  if {[llength $cluster] != 9} {
    utl::error FLW 716 "link group $group has [llength $cluster] launch registers, not 9"
  }
  lappend units [lmap item [lsort -integer -index 0 $cluster] {lindex $item 1}]
}

foreach inst $registers {
  if {![dict exists $taken [$inst getName]]} {
    lappend units [list $inst]
  }
}

set by_domain {}
foreach unit $units {
  set first [lindex $unit 0]
  set status [$first getPlacementStatus]
  if {$status eq "NONE" || $status eq "UNPLACED"} {
    utl::error FLW 711 "[$first getName] is not placed; stitch the chains after global placement"
  }
  set root [scan_clock_root [[$first findITerm CLK] getNet]]
  foreach inst $unit {
    if {[scan_clock_root [[$inst findITerm CLK] getNet]] ne $root} {
      utl::error FLW 712 "[$first getName] and its unit span two clocks"
    }
  }
  lassign [$first getLocation] x y
  dict lappend by_domain $root [list $x $y $unit]
}
foreach root {core_clk hclk} {
  if {![dict exists $by_domain $root]} {
    utl::error FLW 717 "no scan register is clocked from $root"
  }
}
foreach root [dict keys $by_domain] {
  if {$root ni {core_clk hclk}} {
    utl::error FLW 713 "[llength [dict get $by_domain $root]] registers are clocked from '$root', neither core_clk nor hclk"
  }
}

# ORDER
# Chain 15 takes the hclk registers. The core_clk registers are cut into 15 strips from west to east, and within
# a strip the western half is walked north and the eastern half south, so that both ends lie near the south pins.
proc scan_strip_order {items} {
  set items [lsort -integer -index 0 $items]
  set half [expr {([llength $items] + 1) / 2}]
  set up [lsort -integer -index 1 [lrange $items 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $items $half end]]
  set order {}
  foreach item [concat $up $down] {
    lappend order {*}[lindex $item 2]
  }
  return $order
}

set core_units [lsort -integer -index 0 [dict get $by_domain core_clk]]
set strip_size [expr {int(ceil([llength $core_units] / double($core_chains)))}]

# Strips from west to east take the core chains in the order of their scan_in pins along the south edge.
set chain_by_x {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set pins [[$block findBTerm "scan_in\[$chain\]"] getBPins]
  set x $chain
  if {[llength $pins] && [[lindex $pins 0] getPlacementStatus] ne "NONE"} {
    set x [[[lindex $pins 0] getBBox] xCenter]
  }
  lappend chain_by_x [list $x $chain]
}
set chain_by_x [lsort -integer -index 0 $chain_by_x]

set chains {}
for {set strip 0} {$strip < $core_chains} {incr strip} {
  set items [lrange $core_units [expr {$strip * $strip_size}] [expr {($strip + 1) * $strip_size - 1}]]
  dict set chains [lindex $chain_by_x $strip 1] [scan_strip_order $items]
}
dict set chains $core_chains [scan_strip_order [dict get $by_domain hclk]]

# PORTS
# scan_out is tied low in the RTL. Its port buffer, when there is one, is moved to the chain's last register,
# and otherwise a buffer is added, so that every scan_out keeps a driver of its own.
proc scan_tie_remove {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# A port buffer stands at its pin, or at the register it serves while the pins are not placed.
proc scan_buffer_place {buffer bterm register} {
  set pins [$bterm getBPins]
  if {[llength $pins] && [[lindex $pins 0] getPlacementStatus] ne "NONE"} {
    set box [[lindex $pins 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
  } else {
    $buffer setLocation {*}[$register getLocation]
  }
  $buffer setPlacementStatus PLACED
}

proc scan_out_connect {block port source flavor} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set own [expr {[llength [$net getBTerms]] == 1 && [llength [$net getITerms]] == ($driver ne "" ? 1 : 0)}]
  if {$own && $driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set old [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    if {$old ne "NULL"} {
      scan_tie_remove $old
    }
  } else {
    # The port leaves its net first, so that a tie cell left alone on it is removed.
    $bterm disconnect
    scan_tie_remove $net
    set index [regsub -all {[^0-9]} $port {}]
    set net [odb::dbNet_create $block "scan_out_net_$index"]
    $bterm connect $net
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$flavor]
    set buffer [odb::dbInst_create $block $master "scan_out_buffer_$index"]
    [$buffer findITerm Y] connect $net
    scan_buffer_place $buffer $bterm [$source getInst]
  }
  [$buffer findITerm A] connect [$source getNet]
}

# scan_in is unread in the RTL, so the flow gives it no port buffer. Each chain's input gets one beside its pin,
# which drives the chain's first register.
proc scan_in_connect {block port first flavor} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${port}_port"]
    $bterm connect $net
  }
  set index [regsub -all {[^0-9]} $port {}]
  set buffer [$block findInst "scan_in_buffer_$index"]
  if {$buffer eq "NULL"} {
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$flavor]
    set buffer [odb::dbInst_create $block $master "scan_in_buffer_$index"]
    [$buffer findITerm A] connect $net
    set output [odb::dbNet_create $block "scan_in_net_$index"]
    [$buffer findITerm Y] connect $output
    scan_buffer_place $buffer $bterm $first
  }
  return [[$buffer findITerm Y] getNet]
}

# STITCH
# SDFH has only QN, so every register inverts the data that it shifts on.
dict for {chain order} $chains {
  if {![llength $order]} {
    utl::error FLW 714 "scan chain $chain has no registers"
  }
  set first [lindex $order 0]
  regexp {_ASAP7_75t_(L|R|SL)$} [[$first getMaster] getName] -> flavor
  set previous [scan_in_connect $block "scan_in\[$chain\]" $first $flavor]
  foreach inst $order {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set last [lindex $order end]
  regexp {_ASAP7_75t_(L|R|SL)$} [[$last getMaster] getName] -> flavor
  scan_out_connect $block "scan_out\[$chain\]" [$last findITerm QN] $flavor
  puts "scan_stitch: chain $chain, [llength $order] registers, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
