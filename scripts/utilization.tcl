set slvt_limit 32.0      ;# percent of cells

# ODB_FILE names the placed or final database.
if {![info exists ::env(ODB_FILE)]} {
  puts "utilization: FAIL (give ODB_FILE)"
  exit 1
}
if {[catch {read_db $::env(ODB_FILE)} message]} {
  puts "utilization: FAIL (cannot read $::env(ODB_FILE): $message)"
  exit 1
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set units [$block getDbUnitsPerMicron]

# AREAS
# Cells are the instances with signal pins in the rows. Fill and decap cells are left out, as for sign-off's
# placement figures.
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set taps 0
set macros 0
set flavors {L 0 R 0 SL 0}
set flavor_area {L 0.0 R 0.0 SL 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    dict incr flavors $flavor
    dict set flavor_area $flavor [expr {[dict get $flavor_area $flavor] + $area}]
  }
}

set core_area [expr {double([$core dx]) * [$core dy] / ($units * $units)}]
if {!$cells || $core_area <= 0} {
  puts "utilization: FAIL (no cells or no core area in $::env(ODB_FILE))"
  exit 1
}

# REPORT
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set slvt [expr {100.0 * [dict get $flavors SL] / $cells}]
puts "database      $::env(ODB_FILE)"
puts [format "%-12s %8s %12s %8s" item count area_um2 of_core]
puts [format "%-12s %8s %12.1f %8s" core "" $core_area ""]
puts [format "%-12s %8d %12.1f %7.1f%%" cells $cells $cell_area [expr {100 * $cell_area / $core_area}]]
puts [format "%-12s %8d %12.1f %7.1f%%" taps $taps $tap_area [expr {100 * $tap_area / $core_area}]]
puts [format "%-12s %8d %12.1f %7.1f%%" macros $macros $macro_area [expr {100 * $macro_area / $core_area}]]
puts [format "%-12s %8s %12.1f %7.1f%%" utilization "" [expr {$cell_area + $tap_area + $macro_area}] $utilization]
puts ""
puts [format "%-12s %8s %12s %8s" flavor cells area_um2 of_cells]
foreach {flavor name} {L LVT R RVT SL SLVT} {
  puts [format "%-12s %8d %12.1f %7.1f%%" $name [dict get $flavors $flavor] [dict get $flavor_area $flavor] \
    [expr {100.0 * [dict get $flavors $flavor] / $cells}]]
}

if {$slvt > $slvt_limit} {
  puts [format "utilization: FAIL (SLVT %.1f%% of cells, limit %.0f%%)" $slvt $slvt_limit]
  exit 1
}
puts [format "utilization: PASS (%.1f%% utilization, SLVT %.1f%% of cells, limit %.0f%%)" $utilization $slvt $slvt_limit]
