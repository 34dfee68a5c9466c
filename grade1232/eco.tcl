# Setup repair on the routed database by threshold swaps alone. The L, R and SL cells share footprint and pins, so
# placement and wires stay as routed, and only the GDS is written again. The session is set up as sign-off's timing
# is, with the slow corner alone and the constraints read after the parasitics. The flow's own loading of the same
# database and SPEF read -1.2 ps where sign-off read -26.2 ps (run grade-r1), so it is not used here.
suppress_message STA 1212
set platform $::env(PLATFORM_DIR)
foreach flavor {RVT LVT SLVT} {
  foreach name [list AO_${flavor}_SS_nldm_211120.lib.gz INVBUF_${flavor}_SS_nldm_220122.lib.gz \
      OA_${flavor}_SS_nldm_211120.lib.gz SEQ_${flavor}_SS_nldm_220123.lib SIMPLE_${flavor}_SS_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(RESULTS_DIR)/eco_start.odb
read_spef $::env(RESULTS_DIR)/eco_start.spef
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_tns

# SWAP
# repair_timing's threshold move crashed in the global router's callback (swapMaster on a routed database), so the
# cells are swapped with replace_cell, as in release 1.0's ECO. Each round takes the data path of every
# endpoint below the margin and moves its L and R cells to SL.
set margin $::env(ECO_SETUP_MARGIN)
set swapped 0
for {set round 1} {$round <= 8} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin]
  set cells {}
  foreach end $ends {
    # The link pins are a window of 30 ps about their group's clock, met by matched launch chains, and a swap on one
    # chain moves its data against the clock (-7.6 ps of output hold at SS in run grade-r1), so they are left alone.
    if {[string match blk_* [get_full_name [get_property $end endpoint]]]} {
      continue
    }
    foreach pin [[$end path] pins] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set master [get_property [get_lib_cells -of_objects $inst] name]
      if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem flavor] && ![string match spare_* [get_full_name $inst]]} {
        dict set cells [get_full_name $inst] ${stem}SL
      }
    }
  }
  if {![dict size $cells]} {
    break
  }
  dict for {name target} $cells {
    replace_cell [get_cells $name] $target
  }
  incr swapped [dict size $cells]
  puts [format "eco: round %d, %d endpoints under %s ps, %d cells to SL, worst setup %.2f ps" $round [llength $ends] \
    $margin [dict size $cells] [worst_slack -max]]
}
puts "eco: $swapped cells swapped to SL"
report_worst_slack -max
report_tns

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
