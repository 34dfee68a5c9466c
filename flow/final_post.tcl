# CORNER PARASITICS
# The stock report reads the extracted parasitics once for all corners, which
# leaves fast-corner hold a few ps off. Each corner reads them again here, as
# sign-off does. The kit has one set of extraction rules, so both corners
# read the same file.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# TIMING BY CORNER
set report $::env(REPORTS_DIR)/6_corners.rpt
set channel [open $report w]
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  puts $channel [format "%s: setup WNS %.2f TNS %.2f, hold WNS %.2f TNS %.2f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
close $channel
report_clock_skew >> $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $report
puts [exec head -2 $report]
