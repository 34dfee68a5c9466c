# Setup or hold paths of a placed or routed database, sorted into classes by the units that they start and end in.
# CHECK is setup (default) or hold, and CORNER is SS (default), TT or FF.
# ODB_FILE names the database, SDC_FILE the mode SDC (default grade1232/func.sdc), SPEF_FILE the parasitics (default:
# estimated from placement), LIMIT the number of endpoints read (default 20000) and SLACK_MAX the slack below which an
# endpoint is read (default 0 ps).
proc fail {message} {
  puts "paths: FAIL ($message)"
  exit 1
}

set root [file normalize [file dirname [info script]]/..]
if {![info exists ::env(ODB_FILE)]} {
  fail "give ODB_FILE"
}
set sdc_file $root/grade1232/func.sdc
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
}
set check setup
if {[info exists ::env(CHECK)]} {
  set check $::env(CHECK)
}
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
if {$check ni {setup hold} || $corner ni {SS TT FF}} {
  fail "give CHECK as setup or hold and CORNER as SS, TT or FF"
}
set delay [dict get {setup max hold min} $check]
set limit 20000
if {[info exists ::env(LIMIT)]} {
  set limit $::env(LIMIT)
}
set slack_max 0.0
if {[info exists ::env(SLACK_MAX)]} {
  set slack_max $::env(SLACK_MAX)
}

# LIBRARIES AND DESIGN
suppress_message STA 1212
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
# The SEQ libraries are read as sign-off reads them, with the clock gate's arcs unconditional
# (scripts/seq_liberty.tcl). Without that, shift timing left out every register behind a clock gate: on run
# release-1.2's database and parasitics this script read shift hold at SS as +23.1 ps, sign-off +16.53 ps at a
# register behind a bank's occupancy gate.
source $root/scripts/seq_liberty.tcl
foreach flavor {RVT LVT SLVT} {
  foreach name [list AO_${flavor}_${corner}_nldm_211120.lib.gz INVBUF_${flavor}_${corner}_nldm_220122.lib.gz \
      OA_${flavor}_${corner}_nldm_211120.lib.gz SEQ_${flavor}_${corner}_nldm_220123.lib \
      SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz] {
    set library $platform/lib/NLDM/asap7sc7p5t_$name
    if {[catch {
      if {[string match SEQ_* $name]} {
        read_seq_liberty $library
      } else {
        read_liberty $library
      }
    } message]} {
      fail $message
    }
  }
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  if {[catch {read_liberty $platform/lib/NLDM/$macro.lib} message]} {
    fail $message
  }
}
if {[catch {read_db $::env(ODB_FILE)} message]} {
  fail "cannot read $::env(ODB_FILE): $message"
}
source $platform/setRC.tcl

# PARASITICS AND CONSTRAINTS
# The constraints are read after the parasitics, as sign-off reads them, so that the port budgets count from the
# mean clock arrival with wires. Before the tree the clocks are ideal, as in the flow's placement steps.
if {[info exists ::env(SPEF_FILE)]} {
  if {[catch {read_spef $::env(SPEF_FILE)} message]} {
    fail "cannot read $::env(SPEF_FILE): $message"
  }
} else {
  # As in the flow's tree step (flow/cts.tcl), clock wires are estimated as M5.
  set_wire_rc -clock -layer M5
  if {[catch {estimate_parasitics -placement} message]} {
    fail "cannot estimate parasitics: $message"
  }
}
set tree [expr {[llength [get_cells -quiet -hierarchical clkbuf_*]] + [llength [get_cells -quiet -hierarchical *cts*]] > 0}]
set ::clock_tree_built $tree
if {[catch {read_sdc $sdc_file} message]} {
  fail "cannot read $sdc_file: $message"
}
if {$tree} {
  set_propagated_clock [all_clocks]
}
if {![info exists ::env(SPEF_FILE)]} {
  estimate_parasitics -placement
}

# UNITS
# A pin's unit is its instance's first name, with array indices, lanes and banks folded. Ports are grouped by
# interface, and registers of the solver keep their pipeline stage.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    regsub {\[.*} $name {} port
    foreach group {rast_ ahb_ blk_ scan_ core_rst hresetn} {
      if {[string match $group* $port]} {
        return "port:$group*"
      }
    }
    return "port:$port"
  }
  set instance [string range $name 0 [expr {[string last / $name] - 1}]]
  regsub -all {\[[0-9]+\]} $instance {[*]} instance
  set instance [string map {\\ ""} $instance]
  set parts [split $instance .]
  set unit [lindex $parts 0]
  if {$unit eq "u_solver"} {
    if {[regexp {(s[0-9])_} $instance -> stage]} {
      return "u_solver.$stage"
    }
  }
  if {[string match *_sync* $instance]} {
    return "$unit.sync"
  }
  return $unit
}

# PATHS
set ends [find_timing_paths -path_delay $delay -group_path_count $limit -endpoint_path_count 1 -slack_max $slack_max \
  -sort_by_slack]
set classes {}
foreach end $ends {
  set slack [get_property $end slack]
  set path [get_property $end points]
  set class "[unit_of [get_property $end startpoint]] -> [unit_of [get_property $end endpoint]]"
  if {![dict exists $classes $class]} {
    dict set classes $class [list $slack 0 [get_full_name [get_property $end endpoint]]]
  }
  dict set classes $class [lreplace [dict get $classes $class] 1 1 \
    [expr {[lindex [dict get $classes $class] 1] + 1}]]
}

puts [format "paths: %s %s at %s, %s, %d endpoints below %s ps read (limit %d)" $check [file tail $::env(ODB_FILE)] $corner \
  [expr {[info exists ::env(SPEF_FILE)] ? "extracted" : "placement estimate"}] [llength $ends] $slack_max $limit]
puts [format "paths: worst %s %.1f ps, TNS %.1f ns" $check [worst_slack -$delay] \
  [expr {[total_negative_slack -$delay] / 1000.0}]]
puts [format "%-44s %10s %9s  %s" class worst_ps endpoints "worst endpoint"]
set rows {}
dict for {class value} $classes {
  lappend rows [list $class {*}$value]
}
foreach row [lsort -real -index 1 $rows] {
  lassign $row class slack count endpoint
  puts [format "%-44s %10.1f %9d  %s" $class $slack $count $endpoint]
}
