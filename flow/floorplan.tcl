# SCAN FLOPS
# The flops become scan flops before the outline is derived, so that the
# utilization counts the netlist that is placed. Rebuilding a flop drops every
# constraint that names one of its pins, and an exception that loses its -to
# list then covers the whole clock, so the constraints are read again.
source $::env(FLOW_SCRIPTS)/scan_replace.tcl
sta::clear_sta
read_sdc $::env(RESULTS_DIR)/1_synth.sdc

# SYNTHESIZED AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]

# OUTLINE
# The core is twice as wide as it is high and a whole number of rows high.
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set rows [expr {round(sqrt($core_target / 2.0) / $row_height)}]
if { [env_var_exists_and_non_empty FLOORPLAN_ROWS] } {
  set rows $::env(FLOORPLAN_ROWS)
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {2.0 * $core_height}]

# The margin is 8 rows (2.16 um), a multiple of both the row and the M4
# pitch, so that macro pins flush with the core edge land on tracks. The side
# margins are twice that to keep the die at 2:1 as well.
set margin_y [expr {8 * $row_height}]
set margin_x [expr {2.0 * $margin_y}]
set die_width [expr {$core_width + 2.0 * $margin_x}]
set die_height [expr {$core_height + 2.0 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, target core %.1f um2 at %s%%" \
  $cell_area $macro_area $core_target $::env(FLOORPLAN_UTILIZATION)]
puts [format "Floorplan: %d rows, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%" \
  $rows $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
