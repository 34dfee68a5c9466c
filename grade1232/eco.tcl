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

# SPARE FLOP LEAVES
# The tree builder gave some spare flops leaves of their own and balanced them to the latest registers with dummy
# loads. In run release-1.2, sign-off's parasitics at SS put the four spare flops of two such leaves, at the east end
# of the spare grid, at 294.4 to 298.6 ps, the latest core_clk registers. The lookup read pointer, clocked a level
# early on purpose, stands at 217.5 ps, so the skew was 81.1 ps against the 80 ps limit. A leaf buffer whose flops
# are all spares therefore becomes the SL cell of the same footprint: its wires stay as routed, and its flops come
# about 9 ps earlier (probe on that run's database and parasitics at SS), inside the spread of the working
# registers. A leaf here is a buffer on a clock net whose loads are flops, clock gates and macros, and dummy loads:
# inverters whose output drives nothing. The arrivals that this session prints are at SS with the flow's parasitics
# and the constraints' derates, so they stand above the own clock_tree check's nominal figures.
set block [ord::get_db_block]
proc eco_leaf_loads { buffer } {
  set registers {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if { $inst eq $buffer } {
      continue
    }
    set master [[$inst getMaster] getName]
    if { [regexp {^(SDFH|DFF|DHL|DLL|ICG)} $master] || [[$inst getMaster] isBlock] } {
      lappend registers [$inst getName]
    } elseif { [regexp {^(INV|CKINV)} $master] && [[$inst findITerm Y] getNet] eq "NULL" } {
      continue
    } else {
      return {}
    }
  }
  return $registers
}
set leaves {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(BUF\S*_ASAP7_75t_)(L|R)$} $master -> stem] || [$inst findITerm Y] eq "NULL" } {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if { $net eq "NULL" || [$net getSigType] ne "CLOCK" } {
    continue
  }
  set registers [eco_leaf_loads $inst]
  if { [llength $registers] && [llength [lsearch -all -not $registers spare_*]] == 0 } {
    dict set leaves [$inst getName] [list ${stem}SL $registers]
  }
}
dict for {name leaf} $leaves {
  lassign $leaf target registers
  set before [lmap register $registers {format %.1f [get_property [get_pins $register/CLK] arrival_max_rise]}]
  replace_cell [get_cells $name] $target
  set after [lmap register $registers {format %.1f [get_property [get_pins $register/CLK] arrival_max_rise]}]
  puts "eco: spare leaf $name to $target, [join $registers {, }] from $before to $after ps"
}
puts "eco: [dict size $leaves] spare flop leaves swapped to SL"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
