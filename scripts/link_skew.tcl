set skew_limit 30.0      ;# ps, data edge against its group's clock edge at the pins
set spread_limit 150.0   ;# ps, between the four group clocks

proc fail {reason} {
  puts "link_skew: FAIL ($reason)"
  exit 1
}

# INPUTS
# CORNER is SS or FF, and one corner is loaded per session, because with several a forwarded clock's latency
# mixes them. ODB_FILE and SPEF_FILE default to the final database and sign-off's parasitics of that corner.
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
foreach file [list $odb_file $spef_file] {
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

# A flat layout's SPEF may name its hierarchy divider '|' so that a slash stays part of a name.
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

# CONSTRAINTS
# The skew is measured on nominal delays, so the derates of the SDC are taken off after it is read.
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
unset_timing_derate
sta::worst_slack_cmd max

# ARRIVALS
# The latest and earliest arrival of a rise or a fall at a port, in ps, for tags of the named clock. A forwarded
# clock's arrival counts from its own edge, so that data and clock both count from one core_clk edge.
proc port_arrival {port clock transition side} {
  set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
  set found {}
  set paths [$vertex path_iterator $transition $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> tag_clock mark] || $tag_clock ne $clock} {
      continue
    }
    set time [expr {[$path arrival] * 1e12}]
    if {[string match fclk* $clock] && $mark eq "v"} {
      set time [expr {$time - [[sta::find_clock $clock] period] * 1e12 / 2.0}]
    }
    check_annotated $path
    lappend found $time
  }
  $paths finish
  if {![llength $found]} {
    fail "no $transition arrival of $clock at $port"
  }
  return [tcl::mathfunc::$side {*}$found]
}

# SKEW
# Data and clock are compared on the same side of the analysis, early with early and late with late, so that the
# tree they share up to the link leaf cancels as it does on silicon.
set failures 0
set latencies {}
puts "corner $corner, $odb_file, [file tail $spef_file], nominal delays (ps)"
puts [format "%-6s %-5s %-6s %10s %10s %10s  %s" group edge corner clock skew_min skew_max worst_wire]
foreach group {0 1 2 3} {
  foreach edge {rise fall} {
    set clock_time {}
    foreach side {min max} {
      dict set clock_time $side [port_arrival blk_clk$group fclk$group $edge $side]
    }
    dict set latencies $edge $group [expr {([dict get $clock_time min] + [dict get $clock_time max]) / 2.0}]
    set skews {}
    set worst ""
    set worst_skew 0.0
    for {set bit 0} {$bit < 8} {incr bit} {
      set port "blk_d$group\[$bit\]"
      foreach transition {rise fall} {
        foreach side {min max} {
          set skew [expr {[port_arrival $port core_clk $transition $side] - [dict get $clock_time $side]}]
          lappend skews $skew
          if {$worst eq "" || abs($skew) > abs($worst_skew)} {
            set worst_skew $skew
            set worst $port
          }
        }
      }
    }
    set skew_min [tcl::mathfunc::min {*}$skews]
    set skew_max [tcl::mathfunc::max {*}$skews]
    set mark ""
    if {$skew_min < -$skew_limit || $skew_max > $skew_limit} {
      set mark "  over +-$skew_limit"
      incr failures
    }
    puts [format "%-6s %-5s %-6s %10.1f %10.1f %10.1f  %s%s" $group $edge $corner \
      [dict get $latencies $edge $group] $skew_min $skew_max $worst $mark]
  }
}

# GROUP CLOCKS
foreach edge {rise fall} {
  set times [dict values [dict get $latencies $edge]]
  set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  set mark ""
  if {$spread > $spread_limit} {
    set mark "  over $spread_limit"
    incr failures
  }
  puts [format "group clocks, %s edge, %s: spread %.1f ps (limit %.0f)%s" $edge $corner $spread $spread_limit $mark]
}

if {$failures} {
  fail "$failures figures over their limits at $corner"
}
puts "link_skew: PASS at $corner (every wire within +-$skew_limit ps, group clocks within $spread_limit ps)"
