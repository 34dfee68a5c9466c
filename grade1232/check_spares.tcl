source [file join [file dirname [info script]] .. scripts check_items.tcl]

proc finish {} {
  global failures
  if {$failures} {
    puts "spares: FAIL"
    exit 1
  }
  puts "spares: PASS"
  exit 0
}

# Each item runs on its own, so that one that cannot be read fails without hiding the others.
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    report_item $name 0 "cannot be read: $message"
  }
}

# PLANNED CLUSTER
set share_range {0.008 0.015}          ;# spares over logic cells
set cluster_kinds {
  inv   INVx2_ASAP7_75t_R
  buf   BUFx4_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  ao22  AO22x1_ASAP7_75t_R
  flop  SDFHx1_ASAP7_75t_L
  tie   TIELOx1_ASAP7_75t_R
}
set here [file dirname [file normalize [info script]]]

# The pitch is read from the placement script, and the halo from the
# environment that make exports or else from the flow settings.
proc script_setting {file pattern} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line $pattern $text -> value]} {
    error "no match for '$pattern' in $file"
  }
  return $value
}

# DESIGN
if {![info exists ::env(ODB_FILE)]} {
  report_item design 0 "give ODB_FILE"
  finish
}
if {[catch {read_db $::env(ODB_FILE)} message]} {
  report_item design 0 "$::env(ODB_FILE) cannot be read: $message"
  finish
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set pitch 0
check pitch {
  set value [script_setting $here/spares.tcl {^\s*set\s+spare_pitch\s+([0-9.]+)}]
  set pitch [expr {round($value * $units)}]
  report_item pitch [expr {$pitch > 0}] "$value um from spares.tcl"
}

set zones {}
check halo {
  if {[info exists ::env(MACRO_PLACE_HALO)] && $::env(MACRO_PLACE_HALO) ne ""} {
    set halo $::env(MACRO_PLACE_HALO)
  } else {
    set halo [script_setting $here/../flow/config.mk {^\s*export\s+MACRO_PLACE_HALO\s*\??=\s*(\S.*?)\s*$}]
  }
  set halo_x [expr {round([lindex $halo 0] * $units)}]
  set halo_y [expr {round([lindex $halo end] * $units)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend zones [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    }
  }
  report_item halo [expr {[llength $zones] > 0}] "[llength $zones] macros, grown by $halo um"
}

# SPARES
# A spare is named spare_cCC_rRR_KIND, by its cluster's grid column and row.
set clusters {}
set spares {}
set logic 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(spare_c\d+_r\d+)_([a-z0-9]+)$} $name -> cluster kind]} {
    dict set clusters $cluster $kind $inst
    if {$kind ne "tie"} {
      lappend spares $inst
    }
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr logic
      break
    }
  }
}

check count {
  lassign $share_range low high
  set share [expr {$logic ? double([llength $spares]) / $logic : 0}]
  report_item count [expr {$share >= $low && $share <= $high}] \
    [format "%d spares in %d clusters, %.2f%% of %d logic cells (%.1f%% to %.1f%%)" \
      [llength $spares] [dict size $clusters] [expr {100 * $share}] $logic [expr {100 * $low}] [expr {100 * $high}]]
}

check clusters {
  set faults {}
  dict for {cluster cells} $clusters {
    foreach {kind master} $cluster_kinds {
      if {![dict exists $cells $kind]} {
        lappend faults "$cluster has no $kind"
      } elseif {[[[dict get $cells $kind] getMaster] getName] ne $master} {
        lappend faults "${cluster}_$kind is [[[dict get $cells $kind] getMaster] getName], not $master"
      }
    }
    foreach kind [dict keys $cells] {
      if {![dict exists $cluster_kinds $kind]} {
        lappend faults "${cluster}_$kind is no planned kind"
      }
    }
  }
  if {![dict size $clusters]} {
    report_item clusters 0 "no spare_cCC_rRR_* cells found"
  } elseif {[llength $faults]} {
    report_item clusters 0 "[dict size $clusters] clusters, [llength $faults] faults, first: [lindex $faults 0]"
  } else {
    report_item clusters 1 "[dict size $clusters] clusters, each with [join [dict keys $cluster_kinds] { }]"
  }
}

# CONNECTIONS
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The port that a clock net reaches back to through buffers, inverters and clock gates.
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
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc tied_low {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  return [expr {$driver ne "" && [string match TIELO* [[[$driver getInst] getMaster] getName]]}]
}

check inputs {
  set faults {}
  set pins 0
  foreach inst $spares {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr pins
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [clock_root $net] ne "core_clk"} {
          lappend faults "$pin is not on core_clk"
        }
      } elseif {![tied_low $iterm]} {
        lappend faults "$pin is not tied low"
      }
    }
  }
  report_item inputs [expr {$pins > 0 && ![llength $faults]}] \
    [expr {!$pins ? "no spare input found" : [llength $faults] ? "[llength $faults] of $pins pins, first: [lindex $faults 0]" \
      : "$pins input pins tied low or on core_clk"}]
}

proc unloaded {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 1
  }
  return [expr {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1}]
}

check outputs {
  set faults {}
  set pins 0
  foreach inst $spares {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        incr pins
        if {![unloaded $iterm]} {
          lappend faults "[$inst getName]/[[$iterm getMTerm] getName] drives [[$iterm getNet] getName]"
        }
      }
    }
  }
  report_item outputs [expr {$pins > 0 && ![llength $faults]}] \
    [expr {!$pins ? "no spare output found" : [llength $faults] ? "[llength $faults] of $pins outputs drive a load, first: [lindex $faults 0]" \
      : "$pins outputs drive nothing"}]
}

# PLACEMENT
check fixed {
  set faults {}
  set cells 0
  dict for {cluster cells_of} $clusters {
    dict for {kind inst} $cells_of {
      incr cells
      if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend faults "[$inst getName] is [$inst getPlacementStatus]"
      }
    }
  }
  report_item fixed [expr {$cells > 0 && ![llength $faults]}] \
    [expr {!$cells ? "no spare cell found" : [llength $faults] ? "[llength $faults] of $cells cells, first: [lindex $faults 0]" \
      : "$cells cells FIRM or LOCKED"}]
}

# Every sample point of the logic region lies within one pitch (Chebyshev
# distance) of some cluster's outline. The channels between neighbouring
# macros are left out: they stand under placement blockages, take no logic
# and are narrower than a cluster.
check spread {
  set boxes {}
  dict for {cluster cells_of} $clusters {
    set box {}
    dict for {kind inst} $cells_of {
      set cell [$inst getBBox]
      if {![llength $box]} {
        set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
      } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$cell xMin])}] [expr {min($y0, [$cell yMin])}] \
          [expr {max($x1, [$cell xMax])}] [expr {max($y1, [$cell yMax])}]]
      }
    }
    lappend boxes $box
  }
  if {![llength $boxes] || $pitch <= 0} {
    error "no cluster found or no pitch"
  }

  set channels {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set step [expr {2 * $units}]
  set sampled 0
  set left_out 0
  set far 0
  set worst 0
  set worst_point ""
  for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $step} {
    for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $step} {
      set inside 0
      foreach zone $zones {
        lassign $zone x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set inside 1
        }
      }
      if {$inside} {
        continue
      }
      foreach zone $channels {
        lassign $zone x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set inside 1
        }
      }
      if {$inside} {
        incr left_out
        continue
      }
      incr sampled
      set nearest -1
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set distance [expr {max($x0 - $x, $x - $x1, $y0 - $y, $y - $y1, 0)}]
        if {$nearest < 0 || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $pitch} {
        incr far
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_point [format "(%.1f, %.1f)" [expr {double($x) / $units}] [expr {double($y) / $units}]]
      }
    }
  }
  report_item spread [expr {$sampled > 0 && !$far}] \
    [format "%d of %d sample points beyond %.2f um of a cluster, farthest %.2f um at %s, %d points in %d macro channels left out" \
      $far $sampled [expr {double($pitch) / $units}] [expr {double($worst) / $units}] $worst_point $left_out [llength $channels]]
}

# SCAN
check scan {
  set faults {}
  set flops 0
  dict for {cluster cells_of} $clusters {
    if {![dict exists $cells_of flop]} {
      continue
    }
    set flop [dict get $cells_of flop]
    incr flops
    if {![tied_low [$flop findITerm SI]]} {
      lappend faults "[$flop getName]/SI is not tied low"
    }
    if {![unloaded [$flop findITerm QN]]} {
      lappend faults "[$flop getName]/QN drives [[[$flop findITerm QN] getNet] getName]"
    }
  }
  report_item scan [expr {$flops > 0 && ![llength $faults]}] \
    [expr {!$flops ? "no spare flop found" : [llength $faults] ? "[llength $faults] faults, first: [lindex $faults 0]" \
      : "$flops spare flops on no chain (SI tied low, QN unloaded)"}]
}

finish
