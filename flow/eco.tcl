# Slew repair on the routed database, as an ECO stage of its own variant. The
# start database and its constraints are copied into this variant as
# eco_start.odb and eco_start.sdc; the result is 6_1_fill.odb for the stock
# final report and GDS steps.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set block [ord::get_db_block]

# PARASITICS
# Both corners read the extracted parasitics, as sign-off does.
set spef $::env(RESULTS_DIR)/eco_start.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

puts "eco: [sta::max_slew_violation_count] pins over their slew limit before repair, worst slack\
 [format %.4f [sta::max_slew_check_slack]] ns"

# SNAPSHOT
# Nets whose pins change or whose cells move lose their wires below.
set before {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if { $type eq "POWER" || $type eq "GROUND" } {
    continue
  }
  dict set before [$net getName] [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation]
  }]]
}

# REPAIR
# repair_design works from the extracted parasitics here. The margin is the
# flow's, so the fix holds after the nets are routed again.
remove_fillers
global_route -start_incremental
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin 0 -verbose
detailed_placement
check_placement -verbose

set changed 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if { $type eq "POWER" || $type eq "GROUND" } {
    continue
  }
  set pins [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation]
  }]]
  if { ![dict exists $before [$net getName]] || [dict get $before [$net getName]] ne $pins } {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts "eco: $changed nets changed"
if { $changed == 0 } {
  error "eco: repair_design changed no net"
}

puts "eco: [sta::max_slew_violation_count] pins over their slew limit after repair (placement estimates)"

# ROUTING
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -verbose 1
if { ![design_is_routed] } {
  error "eco: the design has unrouted nets"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
