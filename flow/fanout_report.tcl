# HIGH-FANOUT NETS
# Every signal net with 16 loads or more, with its slew and capacitance on the global-route parasitics. Slew is
# judged against the Liberty's 320 ps limit (the kit's max_transition), and a net over 90% of it stops the flow
# here, before detailed routing: on estimated parasitics the scan_en tree of full-r1 read under 256 ps and then 0.51
# ns after extraction.
set fanout_floor 16
set slew_limit 320.0
set slew_stop 0.9

set block [ord::get_db_block]
set rows {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  if { $loads < $fanout_floor } {
    continue
  }
  set sta_net [get_nets [$net getName]]
  if { [llength $sta_net] != 1 } {
    utl::error FLW 730 "net [$net getName] is not found in the timing graph"
  }
  set slew 0.0
  foreach pin [get_pins -of_objects $sta_net] {
    set pin_slew [get_property $pin slew_max]
    if { $pin_slew > $slew } {
      set slew $pin_slew
    }
  }
  set report [sta::redirect_string_begin; report_net -digits 2 [$net getName]; sta::redirect_string_end]
  if { ![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $report -> capacitance] } {
    utl::error FLW 731 "no capacitance reported for [$net getName]"
  }
  set driver [$net getFirstOutput]
  set driver_name [expr {$driver eq "NULL" ? "port" : [[[$driver getInst] getMaster] getName]}]
  lappend rows [list $loads $slew $capacitance $driver_name [$net getName]]
}

set report_file $::env(REPORTS_DIR)/5_1_fanout_nets.rpt
set channel [open $report_file w]
puts $channel [format "%-6s %-9s %-9s %-6s %-22s %s" loads slew_ps cap_fF share driver net]
set worst 0.0
set near {}
foreach row [lsort -real -decreasing -index 1 $rows] {
  lassign $row loads slew capacitance driver_name name
  set share [expr {$slew / $slew_limit}]
  set worst [expr {max($worst, $share)}]
  puts $channel [format "%-6d %-9.1f %-9.2f %-6.2f %-22s %s" $loads $slew $capacitance $share $driver_name $name]
  if { $share >= $slew_stop } {
    lappend near $name
  }
}
close $channel
puts "fanout_report: [llength $rows] nets with $fanout_floor loads or more, worst slew at [format %.0f [expr {100 * $worst}]]% of $slew_limit ps, listed in $report_file"
report_check_types -max_slew -max_capacitance -max_fanout
if { [llength $near] } {
  utl::error FLW 732 "[llength $near] high-fanout nets at 90% of the slew limit or more: [lrange $near 0 9]"
}
