set tolerance 0.01   ;# ps, worst slack with the hand-off SDC against the mode SDC

set check_name sdc_check
source [file join [file dirname [info script]] check_items.tcl]

# INPUTS
# CORNER is SS or FF and MODE is func or shift. VIEWS_DIR holds the hand-off views, and HANDOFF_SDC may name another
# SDC than the mode's hand-off file, and MODE_SDC_DIR another folder of mode SDCs than constraints. With
# SDC_REFERENCE set, the script runs in openroad, times the mode SDC instead and prints its worst slacks.
set root [file normalize [file join [file dirname [info script]] ..]]
if {![info exists ::env(CORNER)] || $::env(CORNER) ni {SS FF}} {
  stop inputs "give CORNER as SS or FF"
}
if {![info exists ::env(MODE)] || $::env(MODE) ni {func shift}} {
  stop inputs "give MODE as func or shift"
}
set corner $::env(CORNER)
set mode $::env(MODE)
set flavor [dict get {SS slow FF fast} $corner]
set views_dir $root/build/views
if {[info exists ::env(VIEWS_DIR)]} {
  set views_dir $::env(VIEWS_DIR)
}
set sdc_file $views_dir/brm_slice_${mode}_$flavor.sdc
if {[info exists ::env(HANDOFF_SDC)]} {
  set sdc_file $::env(HANDOFF_SDC)
}
set reference [expr {[info exists ::env(SDC_REFERENCE)] && $::env(SDC_REFERENCE)}]
set sdc_dir $root/constraints
if {[info exists ::env(MODE_SDC_DIR)]} {
  set sdc_dir $::env(MODE_SDC_DIR)
}
set mode_sdc $sdc_dir/$mode.sdc
set mode_sdc_name [file tail $sdc_dir]/$mode.sdc

if {!$reference} {
  puts "sdc_check: $sdc_file at $corner"

  # PLAIN SDC
  # Each command is run in an interpreter that knows only these commands, and they only count their calls. A
  # procedure, variable, Tcl command, file access or unknown command fails there, and so does a line that does not
  # parse.
  set sdc_commands {
    current_design set_units list create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_propagated_clock set_clock_groups set_input_delay set_output_delay set_multicycle_path set_max_delay
    set_min_delay set_false_path set_case_analysis set_disable_timing set_timing_derate set_load set_driving_cell
    set_input_transition set_max_transition set_max_capacitance set_max_fanout
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins all_inputs all_outputs all_clocks
  }
  if {[catch {open $sdc_file} channel]} {
    stop "sdc file" "cannot read $sdc_file: $channel"
  }
  set text [read $channel]
  close $channel
  set parser [interp create -safe]
  foreach command [$parser eval {info commands}] {
    $parser hide $command
  }
  set counts {}
  proc count_call {command args} {
    dict incr ::counts $command
    return ""
  }
  foreach command $sdc_commands {
    interp alias $parser $command {} count_call $command
  }
  set rejected {}
  set command ""
  set line_number 0
  foreach line [split $text "\n"] {
    incr line_number
    if {$command eq ""} {
      set first_line $line_number
    }
    append command $line "\n"
    if {[string index $line end] eq "\\" || ![info complete $command]} {
      continue
    }
    if {[regexp {(^|[\s\{\["])/} $command]} {
      lappend rejected "line $first_line names a file: [lindex [split [string trim $command] "\n"] 0]"
    } elseif {[catch {$parser eval $command} message]} {
      lappend rejected "line $first_line: $message: [lindex [split [string trim $command] "\n"] 0]"
    }
    set command ""
  }
  if {[string trim $command] ne ""} {
    lappend rejected "line $first_line: command not complete at the end of the file"
  }
  interp delete $parser
  set total [tcl::mathop::+ 0 {*}[dict values $counts]]
  report_item "plain sdc" [expr {![llength $rejected] && [dict exists $counts create_clock]}] \
    [expr {[llength $rejected] ? "first of [llength $rejected] rejected commands at [lindex $rejected 0]" \
      : [dict exists $counts create_clock] ? "$total calls of [dict size $counts] SDC commands, nothing else" \
      : "no create_clock"}]

  # REFERENCE
  # The mode SDC is timed in a session of its own, since OpenSTA cannot reset constraints, and in openroad. There the
  # sign-off helper finds the SRAMs among the LEF masters and leaves their clock pins out of the mean clock arrival,
  # as it does in sign-off and in the views session. In sta it counts them, and can pick another reference register.
  set ::env(SDC_REFERENCE) 1
  if {[catch {exec openroad -no_init -no_splash -threads 4 -exit [info script] 2>@1} output] \
      || ![regexp {reference slack setup (\S+) hold (\S+)} $output -> reference_setup reference_hold]} {
    stop reference "cannot time $mode_sdc: [lrange [split [string trim $output] "\n"] end-3 end]"
  }
  unset ::env(SDC_REFERENCE)
}

# DESIGN
# The hand-off netlist, the platform Liberty of the corner and the SRAM Liberty, and the corner's parasitics.
# openroad links the netlist against the LEF masters.
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
if {$reference} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach threshold {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeregfile_128x64.lef
} else {
  suppress_msg 1212
}
set libraries {}
foreach threshold {LVT RVT SLVT} {
  foreach name [list AO_${threshold}_${corner}_nldm_211120.lib.gz INVBUF_${threshold}_${corner}_nldm_220122.lib.gz \
      OA_${threshold}_${corner}_nldm_211120.lib.gz SEQ_${threshold}_${corner}_nldm_220123.lib \
      SIMPLE_${threshold}_${corner}_nldm_211120.lib.gz] {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
lappend libraries $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeregfile_128x64.lib
# The SEQ libraries are read as sign-off reads them, with the clock gate's arcs unconditional, so that shift mode
# times the registers behind clock gates (scripts/seq_liberty.tcl).
source [file join [file dirname [info script]] seq_liberty.tcl]
foreach library $libraries {
  if {[catch {
    if {[string match *_SEQ_* [file tail $library]]} {
      read_seq_liberty $library
    } else {
      read_liberty $library
    }
  } message]} {
    stop design "cannot read $library: $message"
  }
}
set netlist_file $views_dir/brm_slice.v
set spef_file $views_dir/brm_slice_$flavor.spef
if {[catch {read_verilog $netlist_file; link_design brm_slice} message]} {
  stop design "cannot link $netlist_file: $message"
}
if {[catch {read_spef $spef_file} message]} {
  stop design "cannot read $spef_file: $message"
}

if {$reference} {
  # The helper measures the mean clock arrival as sign-off does, which propagates the clocks after the SDC. The
  # parasitics are read again, because the helper's timing keeps each net's reduced model past the later loads.
  unset -nocomplain ::env(FREE_SCAN_CONTROLS)
  set ::clock_tree_built 1
  source $mode_sdc
  set_propagated_clock [all_clocks]
  read_spef $spef_file
  puts [format "reference slack setup %.6f hold %.6f" [worst_slack -max] [worst_slack -min]]
  exit 0
}

# HAND-OFF SDC
# Every warning fails, an object that the netlist does not hold among them.
sta::redirect_string_begin
set read_failed [catch {read_sdc $sdc_file} message]
set messages [sta::redirect_string_end]
set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $messages]
if {$read_failed} {
  lappend warnings $message
}
report_item "sdc read" [expr {![llength $warnings]}] \
  [expr {[llength $warnings] ? "first of [llength $warnings] messages: [lindex $warnings 0]" \
    : "read in sta on brm_slice.v without a message"}]

# SLACK
# Both sessions time one netlist with one set of parasitics, and the hand-off file gives every figure of the mode
# SDC exactly, so the worst slacks can differ only by rounding. OpenSTA keeps times as single floats, whose step at the
# shift period of 10 ns is 0.001 ps.
foreach {item side figure} [list "setup slack" max $reference_setup "hold slack" min $reference_hold] {
  set slack [worst_slack -$side]
  set difference [expr {abs($slack - $figure)}]
  if {abs($slack) > 1e9} {
    set detail [format "no path, against %+.3f ps with %s at %s" $figure $mode_sdc_name $corner]
  } else {
    set detail [format "%+.3f ps against %+.3f ps with %s at %s, %.4f ps apart (tolerance %.2f)" $slack $figure \
      $mode_sdc_name $corner $difference $tolerance]
  }
  report_item $item [expr {$difference <= $tolerance}] $detail
}

if {$failures} {
  puts "sdc_check: FAIL at $corner in $mode ($failures items)"
  exit 1
}
puts "sdc_check: PASS at $corner in $mode"
