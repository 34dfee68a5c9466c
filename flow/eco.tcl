# Slew and hold repair on the routed database, as an ECO stage of its own variant. The
# start database and its constraints are copied into this variant as
# eco_start.odb and eco_start.sdc; the result is 6_1_fill.odb for the stock
# final report and GDS steps.
#
# Only threshold flavours are swapped. The L, R and SL cells of the platform
# share footprint and pins, so placement and wires stay as routed and only the
# GDS is written again. Buffering would need a detailed route of the whole
# block from new guides, which the routed database no longer holds.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc

# PARASITICS
# Both corners read the start database's extracted parasitics, as sign-off
# does. They are not extracted here, because extract_parasitics drops the
# router's patches from the database that this session writes.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_start.spef
}
set_propagated_clock [all_clocks]

# The constraints are read again as sign-off reads them, after the parasitics, so that the port budgets count from
# the mean clock arrival of this database and not of the flow's tree step.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]

# The drivers of the nets whose loads miss the slew limit, and the drivers
# ahead of them, whose slow edges they pass on.
proc eco_slew_drivers { } {
  set report $::env(RESULTS_DIR)/eco_slew.rpt
  report_check_types -max_slew -violators > $report
  set channel [open $report]
  set pins {}
  foreach line [split [read $channel] "\n"] {
    if { [string match "*VIOLATED*" $line] } {
      lappend pins [lindex $line 0]
    }
  }
  close $channel
  set drivers {}
  foreach name [lsort -unique $pins] {
    # The report prints bus indices in brackets, which a pattern would read as a set.
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if { $pin eq "" } {
      error "eco: cannot find pin $name of the slew report"
    }
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      dict set drivers [get_full_name $inst] 1
      foreach input [get_pins -of_objects $inst -filter "direction == input"] {
        foreach upstream [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"] {
          dict set drivers [get_full_name [get_cells -of_objects $upstream]] 1
        }
      }
    }
  }
  return [list [llength [lsort -unique $pins]] [dict keys $drivers]]
}

lassign [eco_slew_drivers] count drivers
puts "eco: $count pins over their slew limit before the swap, [llength $drivers] drivers"

# SWAP
# With no pin over its limit the database passes through unchanged.
set swapped 0
foreach name $drivers {
  set inst [get_cells $name]
  set master [get_property [get_lib_cells -of_objects $inst] name]
  if { [regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem flavor] } {
    replace_cell $inst ${stem}SL
    puts "eco: $name $master to ${stem}SL"
    incr swapped
  }
}

lassign [eco_slew_drivers] count drivers
puts "eco: $count pins over their slew limit after swapping $swapped cells"

# HOLD
source $::env(FLOW_SCRIPTS)/eco_hold.tcl
puts "eco: [eco_hold_repair] cells swapped for hold"
report_worst_slack -min
report_worst_slack -max

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
