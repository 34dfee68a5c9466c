set failures 0

proc report_item {name ok detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-28s %s" $name $detail]
  } else {
    puts [format "FAIL  %-28s %s" $name $detail]
    incr failures
  }
}

# Each item runs on its own, so that one that cannot be read fails without hiding the others.
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    report_item $name 0 "cannot be read: $message"
  }
}

# A flow setting from the environment that make exports, or else from flow/config.mk.
proc flow_setting {name} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  set config [file join [file dirname [info script]] .. flow config.mk]
  set channel [open $config]
  set text [read $channel]
  close $channel
  if {[regexp -line "^\\s*(?:export\\s+)?$name\\s*\\??=\\s*(\\S.*?)\\s*$" $text -> value]} {
    return $value
  }
  error "$name is set neither in the environment nor in flow/config.mk"
}

# PLANNED TARGETS
set utilization_range {0.50 0.65}      ;# cells, taps and macros over the core
set aspect_target 2.0                  ;# core width over height
set row_height 0.270
set halo_minimum 1.0                   ;# um kept free around every macro
set pin_sides {
  west  {rast_*}
  north {hclk hresetn ahb_*}
  east  {blk_*}
  south {core_clk core_rst_n scan_en test_mode scan_in* scan_out*}
}
set macro_facing {
  fakeram_256x128    east
  fakeregfile_128x64 west
}
set chain_count 16
set top_layer M7

# DESIGN
# ODB_FILE names the placed database, by default the flow's 3_place.odb.
if {[info exists ::env(ODB_FILE)]} {
  set odb_file $::env(ODB_FILE)
} elseif {[info exists ::env(RESULTS_DIR)]} {
  set odb_file $::env(RESULTS_DIR)/3_place.odb
} else {
  puts "FAIL  design                       give ODB_FILE"
  exit 1
}
if {[catch {read_db $odb_file} message]} {
  puts "FAIL  design                       $odb_file cannot be read: $message"
  exit 1
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# OUTLINE
check outline {
  set width [um [$core dx]]
  set height [um [$core dy]]
  set ratio [expr {$width / $height}]
  set rows [expr {$height / $row_height}]
  set ok [expr {abs($ratio - $aspect_target) <= 0.02 * $aspect_target && abs($rows - round($rows)) < 1e-3}]
  report_item outline $ok [format "core %.3f x %.3f um, %.3f:1, %.2f rows" $width $height $ratio $rows]
}

# UTILIZATION
check utilization {
  set area 0.0
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      lappend macros $inst
    }
  }
  set utilization [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
  lassign $utilization_range low high
  report_item utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% of the core (planned %.0f%% to %.0f%%)" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

check macro_count {
  report_item macro_count [expr {[llength $macros] == 12}] "[llength $macros] macros (planned 12)"
}

# The flow cuts the rows around each macro by its halo, so no cell may lie within that distance of one.
check macro_keepouts {
  set halo_x [flow_setting MACRO_ROWS_HALO_X]
  set halo_y [flow_setting MACRO_ROWS_HALO_Y]
  set grow_x [expr {round($halo_x * $units)}]
  set grow_y [expr {round($halo_y * $units)}]
  set zones {}
  foreach macro $macros {
    set box [$macro getBBox]
    lappend zones [list [$macro getName] [expr {[$box xMin] - $grow_x}] [expr {[$box yMin] - $grow_y}] \
      [expr {[$box xMax] + $grow_x}] [expr {[$box yMax] + $grow_y}]]
  }
  set intruders {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach zone $zones {
      lassign $zone name x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend intruders "[$inst getName] by $name"
      }
    }
  }
  set ok [expr {$halo_x >= $halo_minimum && $halo_y >= $halo_minimum && ![llength $intruders]}]
  set detail "halo $halo_x x $halo_y um (at least $halo_minimum)"
  if {[llength $intruders]} {
    append detail ", [llength $intruders] cells inside, first [lindex $intruders 0]"
  } else {
    append detail ", no cell inside"
  }
  report_item macro_keepouts $ok $detail
}

check macro_edges {
  set loose {}
  foreach macro $macros {
    set box [$macro getBBox]
    set gaps [list [expr {[$box xMin] - [$core xMin]}] [expr {[$box yMin] - [$core yMin]}] \
      [expr {[$core xMax] - [$box xMax]}] [expr {[$core yMax] - [$box yMax]}]]
    if {[tcl::mathfunc::min {*}$gaps] > round($row_height * $units)} {
      lappend loose [$macro getName]
    }
  }
  report_item macro_edges [expr {![llength $loose]}] \
    [expr {[llength $loose] ? "not flush with the core edge: [join $loose {, }]" : "every macro flush with a core edge"}]
}

# A legal macro lies inside the die, on the manufacturing grid, overlapping no other macro, and is fixed.
check macro_legal {
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set die [$block getDieArea]
  set faults {}
  foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "$name outside the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name off the manufacturing grid"
    }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$macro getPlacementStatus]"
    }
    foreach other $macros {
      if {$other eq $macro || [string compare [$other getName] $name] < 0} {
        continue
      }
      set obox [$other getBBox]
      if {[$box xMax] > [$obox xMin] && [$box xMin] < [$obox xMax] && [$box yMax] > [$obox yMin] && [$box yMin] < [$obox yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  report_item macro_legal [expr {![llength $faults]}] \
    [expr {[llength $faults] ? "[llength $faults] faults, first: [lindex $faults 0]" : "inside the die, on grid, fixed, no overlap"}]
}

# Every supply pin of every instance, macros and taps included, is on a supply net of its own kind.
check supplies {
  set loose {}
  set pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  report_item supplies [expr {$pins > 0 && ![llength $loose]}] \
    [expr {[llength $loose] ? "[llength $loose] supply pins unconnected, first: [lindex $loose 0]" : "$pins supply pins on VDD and VSS"}]
}

# The side that a macro's pins face, from where its signal pins lie in its placed outline.
proc facing {macro} {
  set box [$macro getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  set dx [expr {($sum_x / $count - ([$box xMin] + [$box xMax]) / 2.0) / [$box getDX]}]
  set dy [expr {($sum_y / $count - ([$box yMin] + [$box yMax]) / 2.0) / [$box getDY]}]
  if {abs($dx) >= abs($dy)} {
    return [expr {$dx > 0 ? "east" : "west"}]
  }
  return [expr {$dy > 0 ? "north" : "south"}]
}

check macro_orientation {
  set wrong {}
  set seen 0
  foreach macro $macros {
    set name [[$macro getMaster] getName]
    if {![dict exists $macro_facing $name]} {
      lappend wrong "[$macro getName] ($name has no planned side)"
      continue
    }
    set wanted [dict get $macro_facing $name]
    set actual [facing $macro]
    if {$actual ne $wanted} {
      lappend wrong "[$macro getName] faces $actual, not $wanted ([$macro getOrient])"
    }
    if {$name eq "fakeram_256x128" && [[$macro getBBox] getDY] < [[$macro getBBox] getDX]} {
      lappend wrong "[$macro getName] lies on its side"
    }
    incr seen
  }
  report_item macro_orientation [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? [join $wrong "; "] : "$seen macros face their logic"}]
}

# PINS
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    return "unplaced"
  }
  set box [[lindex $pins 0] getBBox]
  set gaps [dict create west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set side ""
  dict for {name gap} $gaps {
    if {$side eq "" || $gap < [dict get $gaps $side]} {
      set side $name
    }
  }
  return $side
}

check pin_sides {
  set wrong {}
  set counted 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set wanted ""
    dict for {side patterns} $pin_sides {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set wanted $side
        }
      }
    }
    set actual [pin_side $bterm]
    if {$actual ne $wanted} {
      lappend wrong "$name on $actual, planned [expr {$wanted eq "" ? "nowhere" : $wanted}]"
    }
    incr counted
  }
  report_item pin_sides [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? "[llength $wrong] pins misplaced, first [lindex $wrong 0]" : "$counted pins on their planned edges"}]
}

# Along the east edge each group's nine pins stand together, with the clock in the middle.
check link_groups {
  set east {}
  foreach bterm [$block getBTerms] {
    if {[pin_side $bterm] eq "east"} {
      lappend east [list [[[lindex [$bterm getBPins] 0] getBBox] yCenter] [$bterm getName]]
    }
  }
  set order [lmap item [lsort -integer -index 0 $east] {lindex $item 1}]
  set wrong {}
  foreach group {0 1 2 3} {
    set members [lsearch -all -regexp $order "^blk_(clk$group|d$group\\\[\\d\\\])\$"]
    set clock [lsearch -exact $order blk_clk$group]
    set first [tcl::mathfunc::min {*}$members]
    set last [tcl::mathfunc::max {*}$members]
    if {[llength $members] != 9 || $last - $first != 8 || $clock - $first != 4} {
      lappend wrong "group $group: [lrange $order $first $last]"
    }
  }
  report_item link_groups [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? [join $wrong "; "] : "four groups of nine pins, each clock in the middle"}]
}

# SCAN CHAINS
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The register whose D a net reaches through buffers and inverters.
proc next_stage {net} {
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

# The scan register behind a net, through the buffers that repair may add.
proc register_behind {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] && [driver_of $net] eq ""} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list none ""]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list register $inst]
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return [list other "[$inst getName] ($master)"]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list other "too many buffers"]
}

proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "$master"
    }
  }
  return ""
}

check scan_chains {
  set problems {}
  set chained {}
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL"} {
      lappend problems "scan_out\[$chain\] missing"
      continue
    }
    lassign [register_behind [$port getNet]] kind found
    set roots {}
    set length 0
    set successor ""
    while {$kind eq "register"} {
      set name [$found getName]
      if {[dict exists $chained $name]} {
        lappend problems "$name is in two chains or a loop"
        break
      }
      dict set chained $name $chain
      dict set roots [clock_root [[$found findITerm CLK] getNet]] 1
      if {[string match *_sync.meta* $name]} {
        if {$successor eq ""} {
          lappend problems "chain $chain ends on synchronizer stage $name"
        } elseif {[next_stage [[$found findITerm QN] getNet]] ne $successor} {
          lappend problems "synchronizer stage $name shifts into [$successor getName], not its own second stage"
        }
      }
      incr length
      set successor $found
      lassign [register_behind [[$found findITerm SI] getNet]] kind found
    }
    if {$kind ne "port" || $found ne "scan_in\[$chain\]"} {
      lappend problems "chain $chain starts at $kind $found, not scan_in\[$chain\]"
    }
    if {[dict size $roots] != 1 || [lindex [dict keys $roots] 0] ni {core_clk hclk}} {
      lappend problems "chain $chain is clocked from [join [dict keys $roots] {, }]"
    }
    lappend lengths "$chain:$length/[join [dict keys $roots] ,]"
  }
  # Spare flops stay out of the chains until an ECO uses them (grade1232/check_spares.tcl checks them).
  set loose 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    if {[regexp {^(DFF|DHL|DLL)} $master] || ([string match SDFH* $master] && ![dict exists $chained [$inst getName]])} {
      incr loose
    }
  }
  if {$loose} {
    lappend problems "$loose registers are in no chain"
  }
  report_item scan_chains [expr {![llength $problems]}] \
    [expr {[llength $problems] ? "[llength $problems] faults, first: [lindex $problems 0]" : "[dict size $chained] registers in $chain_count chains ([join $lengths { }])"}]
}

# ROUTING LAYERS
check routing_layers {
  set setting [flow_setting MAX_ROUTING_LAYER]
  set tech [ord::get_db_tech]
  set limit [[$tech findLayer $top_layer] getRoutingLevel]
  set high {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $limit} {
          lappend high [$bterm getName]
        }
      }
    }
  }
  report_item routing_layers [expr {$setting eq $top_layer && ![llength $high]}] \
    "MAX_ROUTING_LAYER $setting (planned $top_layer); [llength $high] signal pins above it"
}

if {$failures} {
  puts "check_floorplan: $failures items failed"
  exit 1
}
puts "check_floorplan: every item passed"
