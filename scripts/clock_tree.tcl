set latency_limit 350.0  ;# ps, core_clk insertion delay
set skew_limit 80.0      ;# ps, between core_clk registers

proc fail {reason} {
  puts "clock_tree: FAIL ($reason)"
  exit 1
}

# INPUTS
# CORNER is SS, FF or TT. ODB_FILE and SPEF_FILE default to the final database and sign-off's parasitics of
# that corner, and MODE_SDC_DIR, the folder of the mode SDCs, to constraints.
set root [file normalize [file join [file dirname [info script]] ..]]
if {![info exists ::env(CORNER)] || $::env(CORNER) ni {SS FF TT}} {
  fail "give CORNER as SS, FF or TT"
}
set corner $::env(CORNER)
set odb_file $root/build/flow/results/asap7/brm_slice/base/6_final.odb
if {[info exists ::env(ODB_FILE)]} {
  set odb_file $::env(ODB_FILE)
}
set spef_file $root/build/signoff/brm_slice/parasitics/$corner.spef
if {[info exists ::env(SPEF_FILE)]} {
  set spef_file $::env(SPEF_FILE)
}
set sdc_file $root/constraints/func.sdc
if {[info exists ::env(MODE_SDC_DIR)]} {
  set sdc_file $::env(MODE_SDC_DIR)/func.sdc
}
foreach file [list $odb_file $spef_file $sdc_file] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# LIBRARIES AND DESIGN
suppress_message STA 1212
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
set libraries {}
foreach flavor {RVT LVT SLVT} {
  foreach name [list AO_${flavor}_${corner}_nldm_211120.lib.gz INVBUF_${flavor}_${corner}_nldm_220122.lib.gz \
      OA_${flavor}_${corner}_nldm_211120.lib.gz SEQ_${flavor}_${corner}_nldm_220123.lib \
      SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz] {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
lappend libraries $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeregfile_128x64.lib
foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    fail "cannot read $library: $message"
  }
}
if {[catch {read_db $odb_file} message]} {
  fail "cannot read $odb_file: $message"
}

set channel [open $spef_file]
set divider /
while {[gets $channel line] >= 0 && ![string match *D_NET* $line]} {
  regexp {^\*DIVIDER\s+(\S)} $line -> divider
}
close $channel
sta::set_path_divider $divider
if {[catch {read_spef $spef_file} message]} {
  fail "cannot read $spef_file: $message"
}
sta::set_path_divider /

# A net that the SPEF misses would be timed without wires, so every net on a measured path must be in it.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated {}
foreach line [split [sta::redirect_string_end] "\n"] {
  if {[string match " *" $line]} {
    dict set unannotated [string trim $line] 1
  }
}
proc check_annotated {path} {
  foreach pin [$path pins] {
    if {[dict exists $::unannotated [sta::get_full_name $pin]]} {
      fail "the net of [sta::get_full_name $pin] has no parasitics in the SPEF"
    }
  }
}

# SINKS
# Every flop clocked from core_clk, the link dividers included. A flop on the port's own net means that no tree
# was built.
set port_net [[[ord::get_db_block] findBTerm core_clk] getNet]
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {![string match SDFH* [[[$pin instance] cell] name]]} {
    continue
  }
  if {[[sta::sta_to_db_pin $pin] getNet] eq $port_net} {
    fail "[sta::get_full_name $pin] is clocked straight from the core_clk port, so there is no clock tree"
  }
  lappend sinks $pin
}

# CONSTRAINTS
# Latencies are nominal, so the derates of the SDC are taken off after it is read.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
unset_timing_derate
sta::worst_slack_cmd max

# The rising edge of core_clk at a clock pin, in ps, or nothing for a register of another clock.
proc rise_arrival {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ core_clk \^ \(clock prop} [$path tag]]} {
      check_annotated $path
      lappend found [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  if {![llength $found]} {
    return ""
  }
  return [tcl::mathfunc::$side {*}$found]
}

# LATENCY AND SKEW
set latencies {min {} max {}}
set latest ""
foreach pin $sinks {
  foreach side {min max} {
    set time [rise_arrival $pin $side]
    if {$time eq ""} {
      continue
    }
    dict lappend latencies $side $time
    if {$side eq "max" && ($latest eq "" || $time > [lindex $latest 0])} {
      set latest [list $time [sta::get_full_name $pin]]
    }
  }
}
set count [llength [dict get $latencies max]]
if {$count == 0 || $count != [llength [dict get $latencies min]]} {
  fail "core_clk reaches none or only part of the registers at both sides of the analysis"
}

set late [dict get $latencies max]
set early [dict get $latencies min]
set mean [expr {[tcl::mathop::+ {*}$late] / $count}]
set longest [tcl::mathfunc::max {*}$late]
set shortest [tcl::mathfunc::min {*}$late]
set skew [expr {max($longest - $shortest, [tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early])}]

puts "corner $corner, $odb_file, [file tail $spef_file], nominal delays (ps)"
puts [format "%-6s %9s %9s %9s %9s %9s" corner registers min mean max skew]
puts [format "%-6s %9d %9.1f %9.1f %9.1f %9.1f" $corner $count $shortest $mean $longest $skew]
puts "latest: [lindex $latest 1]"
puts "[expr {[llength $sinks] - $count}] flops on other clocks"

set failures {}
if {$longest > $latency_limit} {
  lappend failures [format "insertion delay %.1f ps over %.0f" $longest $latency_limit]
}
if {$skew > $skew_limit} {
  lappend failures [format "skew %.1f ps over %.0f" $skew $skew_limit]
}
if {[llength $failures]} {
  fail "[join $failures {, }] at $corner"
}
puts [format "clock_tree: PASS at %s (insertion %.1f ps, limit %.0f; skew %.1f ps, limit %.0f)" \
  $corner $longest $latency_limit $skew $skew_limit]
