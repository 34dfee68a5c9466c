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
estimate_parasitics -placement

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
