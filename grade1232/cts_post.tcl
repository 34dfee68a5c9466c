source $::env(FLOW_SCRIPTS)/cts_post.tcl

# LOOKUP READ POINTER
# At the grade's period every path within 30 ps of failing into the solver's second stage starts at read_pointer[0]
# or [1] (run grade-p1), which select the prefetch FIFO's word for every lane, while the paths into the pointer have
# 240 ps to spare. The three pointer flops therefore get a leaf of their own one branch level up the tree, about one
# buffer delay ahead of the registers, and timing is repaired again.
set pointer_pins {}
set x 0
set y 0
foreach inst [$block getInsts] {
  if { [regexp {^u_lookup\.read_pointer\[\d\]} [string map {"\\" ""} [$inst getName]]] } {
    lappend pointer_pins [$inst findITerm CLK]
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
}
if { [llength $pointer_pins] != 3 } {
  utl::error FLW 722 "[llength $pointer_pins] lookup read pointer flops found, not 3"
}
set count [llength $pointer_pins]
set source [hang_on_tree $leaves $pointer_pins [expr {$x / $count}] [expr {$y / $count}] 1 clkleaf_read_pointer]
puts "Clock tree: lookup read pointer from $source"
global_connect

# PORT HOLD MARGIN
# Sign-off of run grade-r1 found three hold misses, all on paths from input ports: scan_in[1] (-2.95 ps at FF),
# scan_in[13] (-2.25 ps at SS) and rast_dose[1] (-1.84 ps at FF). The flow's repair at global route had left them
# at its 10 ps margin or above; detailed routing and extraction took up to 13 ps from them, because their capture
# registers stand late on the tree (u_rast_if.in_dose[1] 34.5 ps after the reference register at FF), and the
# routed clock wires moved that difference. The flow therefore gives the clock pins of the registers that these
# ports reach more hold uncertainty than the constraints, as it does for the SRAMs: 15 ps more behind scan_in, so
# that repair puts delay cells on those paths, which have 127 ps of setup to spare at SS; 5 ps more behind rast_*,
# whose setup slack at SS (25 to 60 ps in grade-r1) bounds what repair may add. Sign-off reads the constraints as
# they are.
proc port_capture_clock_pins { ports } {
  set ends [find_timing_paths -from $ports -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 1e30]
  set names {}
  foreach end $ends {
    set pin [get_property $end endpoint]
    lappend names "[get_full_name [get_cells -of_objects $pin]]/CLK"
  }
  return [get_pins [lsort -unique $names]]
}
estimate_parasitics -placement
set scan_capture_pins [port_capture_clock_pins [get_ports scan_in*]]
if { [llength $scan_capture_pins] != 16 } {
  utl::error FLW 724 "[llength $scan_capture_pins] registers behind scan_in found, not 16"
}
set rast_capture_pins [port_capture_clock_pins [get_ports -filter "direction == input" rast_*]]
if { [llength $rast_capture_pins] < 64 } {
  utl::error FLW 725 "[llength $rast_capture_pins] registers behind the rast_* inputs found, fewer than 64"
}
set_clock_uncertainty -hold 25 $scan_capture_pins
set_clock_uncertainty -hold 15 $rast_capture_pins
puts "Port hold margin: [llength $scan_capture_pins] registers behind scan_in, [llength $rast_capture_pins] behind rast_*"

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
