# Sourced after global placement and scan stitching, so that the spares join no chain.
set spare_pitch 16.0                   ;# um between grid points

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# MASTERS
# A cluster stands in one row in this order, with its tie cell near the middle.
set spare_kinds {
  inv   INVx2_ASAP7_75t_R
  buf   BUFx4_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  tie   TIELOx1_ASAP7_75t_R
  ao22  AO22x1_ASAP7_75t_R
  flop  SDFHx1_ASAP7_75t_L
}
set masters {}
set cluster_width 0
foreach {kind name} $spare_kinds {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 740 "spare master $name is missing"
  }
  dict set masters $kind $master
  incr cluster_width [$master getWidth]
}

# CLOCK
# The spare flops hang on the port's own net, ahead of every clock gate, so
# that an ECO flop is clocked whatever the solver lanes and banks do.
set clock_port [$block findBTerm core_clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  utl::error FLW 743 "core_clk has no net for the spare flops"
}
set clock_net [$clock_port getNet]

# KEEP-OUTS
# ORFS clears MACRO_PLACE_HALO from the environment after the floorplan step,
# so inside the flow it is read from the flow settings.
if {[info exists ::env(MACRO_PLACE_HALO)]} {
  set halo $::env(MACRO_PLACE_HALO)
} else {
  set channel [open $::env(FLOW_SCRIPTS)/config.mk]
  set settings [read $channel]
  close $channel
  if {![regexp -line {^\s*export\s+MACRO_PLACE_HALO\s*\??=\s*(\S.*?)\s*$} $settings -> halo]} {
    utl::error FLW 745 "MACRO_PLACE_HALO is set neither in the environment nor in $::env(FLOW_SCRIPTS)/config.mk"
  }
}
set halo [split [string trim $halo]]
set halo_x [expr {round([lindex $halo 0] * $units)}]
set halo_y [expr {round([lindex $halo end] * $units)}]
set zones {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend zones [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}

# ROWS
# Row segments and the stretches that fixed cells (taps, macros, spares
# already placed) take in them, both by the row's lower edge.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

# GRID
# The grid is centred on the core, so that no point of the core lies more than
# half a pitch from the nearest grid line.
set pitch [expr {round($spare_pitch * $units)}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set x_first [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set y_first [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $pitch) / 2}]

# PLACEMENT
# Each cluster takes the free stretch nearest to its grid point in the row
# under the point, or in the next rows above and below when that row has none.
set clusters 0
set counts {}
set spare_cells {}
set tie_nets {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {$x_first + $column * $pitch}]
    set y [expr {$y_first + $row * $pitch}]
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

    set line [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    set found ""
    foreach step {0 1 -1 2 -2 3 -3} {
      set row_y [expr {$line + $step * $row_height}]
      if {![dict exists $segments $row_y]} {
        continue
      }
      set blocked [lsort -integer -index 0 [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]]
      foreach segment [dict get $segments $row_y] {
        lassign $segment segment_start segment_end orient site
        set start $segment_start
        foreach interval [concat $blocked [list [list $segment_end $segment_end]]] {
          lassign $interval blocked_start blocked_end
          set end [expr {min($blocked_start, $segment_end)}]
          set low [expr {$segment_start + (($start - $segment_start + $site - 1) / $site) * $site}]
          set high [expr {$segment_start + (($end - $segment_start) / $site) * $site - $cluster_width}]
          if {$high >= $low} {
            set left [expr {$segment_start + round(double($x - $cluster_width / 2 - $segment_start) / $site) * $site}]
            set left [expr {max($low, min($high, $left))}]
            set distance [expr {abs($left + $cluster_width / 2 - $x)}]
            if {$found eq "" || $distance < [lindex $found 0]} {
              set found [list $distance $left $row_y $orient]
            }
          }
          set start [expr {max($start, $blocked_end)}]
        }
      }
      if {$found ne ""} {
        break
      }
    }
    if {$found eq ""} {
      utl::warn FLW 742 [format "no free row stretch near the spare grid point c%02d r%02d" $column $row]
      continue
    }

    lassign $found distance left row_y orient
    set prefix [format "spare_c%02d_r%02d" $column $row]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_net]
    set cursor $left
    foreach {kind name} $spare_kinds {
      set inst [odb::dbInst_create $block [dict get $masters $kind] ${prefix}_$kind]
      if {$inst eq "NULL"} {
        utl::error FLW 744 "${prefix}_$kind cannot be created"
      }
      $inst setOrient $orient
      $inst setLocation $cursor $row_y
      $inst setPlacementStatus FIRM
      incr cursor [[dict get $masters $kind] getWidth]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$kind eq "tie"} {
          if {[$iterm isOutputSignal]} {
            $iterm connect $tie_net
          }
        } elseif {$kind eq "flop" && $pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend spare_cells $kind $inst
      dict incr counts $kind
    }
    dict lappend taken $row_y [list $left $cursor]
    lappend tie_nets $tie_net
    incr clusters
  }
}
if {!$clusters} {
  utl::error FLW 741 "no spare cluster fits the grid at a pitch of $spare_pitch um"
}

# SUPPLIES AND DONT_TOUCH
# global_connect skips dont_touch cells (ODB-0383), so the supplies are joined
# first. The flops stay free of dont_touch, because the tree builder stops on a
# dont_touch clock sink (ODB-0370).
global_connect
foreach {kind inst} $spare_cells {
  if {$kind ne "flop"} {
    $inst setDoNotTouch 1
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# SUMMARY
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match spare_* [$inst getName]]} {
    continue
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr logic
      break
    }
  }
}
set spares 0
set kinds {}
dict for {kind count} $counts {
  if {$kind ne "tie"} {
    incr spares $count
    lappend kinds "$count $kind"
  }
}
puts [format "Spare cells: %d clusters, %s, %d spares, %.2f%% of %d logic cells, pitch %.2f um" \
  $clusters [join $kinds ", "] $spares [expr {100.0 * $spares / $logic}] $logic $spare_pitch]
