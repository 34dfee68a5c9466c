# Timing repair of the rounding ECO by threshold swaps, which keep every footprint, pin and wire. Setup misses are
# mended first, then hold misses with the release 1.0 procedures (flow/eco_hold.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_route.odb 6_1_route.sdc

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_route.spef
}
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]

source $::env(FLOW_SCRIPTS)/eco_hold.tcl

# The clock tree is frozen in this ECO, so a hold miss is never mended at its clock leaf.
proc eco_hold_leaf { inst pin } {
  return 0
}

# SETUP
# A cell on a path under the target goes to SL if its own hold slack keeps the reserve.
set setup_target 2.0
set hold_reserve 15.0

proc eco_faster_master { master } {
  if { [regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem] } {
    return ${stem}SL
  }
  return ""
}

set setup_swaps 0
for { set round 0 } { $round < 6 } { incr round } {
  set paths [find_timing_paths -path_delay max -slack_max $setup_target -group_path_count 500 -endpoint_path_count 1]
  puts "eco: setup round $round, [llength $paths] endpoints under $setup_target ps"
  set names {}
  foreach path_end $paths {
    puts "eco:   [get_full_name [[$path_end path] pin]] [sta::format_time [$path_end slack] 2] ps"
    set started 0
    foreach pin [[$path_end path] pins] {
      set pin_name [get_full_name $pin]
      if { [string first / $pin_name] < 0 } {
        set started 1
        continue
      }
      set master [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
      if { [regexp {^(SDF|DFF)} $master] } {
        set started 1
      }
      if { $started && [get_property $pin direction] eq "output" } {
        lappend names [get_full_name [get_cells -of_objects $pin]]
      }
    }
  }
  set swapped 0
  foreach name [lsort -unique $names] {
    set inst [get_cells [string map {[ \\[ ] \\]} $name]]
    set master [get_name [get_lib_cells -of_objects $inst]]
    set faster [eco_faster_master $master]
    if { $faster eq "" || [regexp {^(ICG|DHL|DLL)} $master] || [regexp {^clk(buf|load)} $name] } {
      continue
    }
    set output [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
    set hold [get_property $output slack_min]
    if { $hold ne "INF" && $hold < $hold_reserve } {
      continue
    }
    replace_cell $inst $faster
    puts "eco: setup, $name $master to $faster (hold slack $hold ps)"
    incr swapped
  }
  incr setup_swaps $swapped
  if { $swapped == 0 } {
    break
  }
}
puts "eco: $setup_swaps cells swapped for setup"

# HOLD
puts "eco: [eco_hold_repair] cells swapped for hold"
report_worst_slack -max
report_worst_slack -min

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
