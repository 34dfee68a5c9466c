source /opt/signoff/sdc.tcl

# Written by grade1232/grade.py from constraints/func.sdc at the grade's period.

# CORE CLOCK
create_clock -name core_clk -period 811.688 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# AHB CLOCK
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 100 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# FORWARDED CLOCKS
# Each lane group's clock is a divide-by-two flop behind an output buffer. The clock is created on the port, not
# on the flop's output, because the tree builder crashes on a generated clock at a divider's own output.
foreach group {0 1 2 3} {
  create_generated_clock -name fclk$group -source [get_ports core_clk] -divide_by 2 [get_ports blk_clk$group]
}

# Data and forwarded clock leave on one core edge, so jitter is common to both. Sign-off needs an uncertainty above
# zero: 1 ps of the 30 ps window.
set_clock_uncertainty 1 [get_clocks fclk*]

# TEST CONTROLS
# Functional mode holds scan and test low. The flow leaves scan_en free, with FREE_SCAN_CONTROLS set, so that the
# shift paths into SI get hold repair. test_mode stays held: it only selects the reset bypass and opens the clock
# gates, and the reset paths have no hold check in either mode.
set free_scan [expr {[info exists ::env(FREE_SCAN_CONTROLS)] && $::env(FREE_SCAN_CONTROLS)}]
if {!$free_scan} {
  set_case_analysis 0 [get_ports scan_en]
}
set_case_analysis 0 [get_ports test_mode]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a single timing view, so they take twice the derate.
set macros [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $macros
set_timing_derate -cell_delay -late 1.10 $macros

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports {rast_ready ahb_hreadyout ahb_hrdata[*] ahb_hresp ahb_irq scan_out[*]}]
set_load 10 [get_ports {blk_clk* blk_d*}]

# RASTERIZER PORT, WEST
set core_reference [at_mean_arrival core_clk]
set rast_inputs [get_ports {rast_valid rast_dose[*] rast_tag[*] rast_last}]
set_input_delay {*}$core_reference -max 580 $rast_inputs
set_input_delay {*}$core_reference -min 0 $rast_inputs
set_output_delay {*}$core_reference -max 580 [get_ports rast_ready]
set_output_delay {*}$core_reference -min 0 [get_ports rast_ready]

# AHB-LITE PORT, NORTH
set ahb_reference [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp ahb_irq}]
set_input_delay {*}$ahb_reference -max 1800 $ahb_inputs
set_input_delay {*}$ahb_reference -min 0 $ahb_inputs
set_output_delay {*}$ahb_reference -max 1800 $ahb_outputs
set_output_delay {*}$ahb_reference -min 0 $ahb_outputs

# BLANKER LINK, EAST
# Every data transition must fall within 30 ps of its group's clock edge at the pins, on both edges. Against the
# forwarded clock at the pin, a maximum delay of -30 ps and a minimum of +30 ps give exactly that window. Before
# the tree the forwarded clock is ideal at its pin and leaves out the divider and buffer that the data also pass,
# so until then the late side is opened by 200 ps.
set late_limit -30
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set late_limit -230
}
foreach group {0 1 2 3} {
  set data [get_ports blk_d$group\[*\]]
  set_output_delay -clock fclk$group -max $late_limit $data
  set_output_delay -clock fclk$group -max $late_limit -clock_fall -add_delay $data
  set_output_delay -clock fclk$group -min 30 -add_delay $data
  set_output_delay -clock fclk$group -min 30 -clock_fall -add_delay $data
}

# A word and its clock edge leave on the same core edge, so both checks compare them on that edge. The shift
# counts in core periods (-start), because the forwarded clock's own period would pair the wrong edges. The
# testbench's link receiver asserts that data change only at an edge of their group's clock.
set_multicycle_path 0 -setup -start -to [get_ports blk_d*]
set_multicycle_path -1 -hold -start -to [get_ports blk_d*]

# RESETS
# Both resets are asynchronous to every clock and enter through a two-flop synchronizer, bypassed in test mode.
# Their paths are bounded to one core period and have no hold check.
set resets [get_ports {core_rst_n hresetn}]
set_max_delay 810 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# CLOCK DOMAIN CROSSINGS
# The first stage of every brm_sync takes a signal from the other clock. Each is bounded to one period of the
# faster clock, so that the bits of a Gray-coded pointer are sampled at most one change apart.
set sync_inputs [get_pins -of_objects [get_cells -hierarchical *_sync.meta*] -filter "direction == input && name == D"]
# An empty match would widen the bounds below to every path of the clock.
if {[llength $sync_inputs] == 0} {
  error "no synchronizer first stage found"
}
set_max_delay 810 -ignore_clock_latency -from [get_clocks hclk] -to $sync_inputs
set_false_path -hold -from [get_clocks hclk] -to $sync_inputs
set_max_delay 810 -ignore_clock_latency -from [get_clocks core_clk] -to $sync_inputs
set_false_path -hold -from [get_clocks core_clk] -to $sync_inputs

# The configuration set, the map FIFO words and the counters are held stable and read only after their request
# has passed a synchronizer, at least two periods of the reading clock later. They share the same bound.
set_max_delay 810 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 810 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# SCAN PORTS
# Chain 15 holds the hclk registers and chains 0 to 14 the core_clk registers. Half of each period is left to
# the tester at release 1.1's period, and the grade keeps those budgets.
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain < 15} {
    set reference $core_reference
    set budget 446
  } else {
    set reference $ahb_reference
    set budget 2000
  }
  set_input_delay {*}$reference -max $budget [get_ports scan_in\[$chain\]]
  set_input_delay {*}$reference -min 0 [get_ports scan_in\[$chain\]]
  set_output_delay {*}$reference -max $budget [get_ports scan_out\[$chain\]]
  set_output_delay {*}$reference -min 0 [get_ports scan_out\[$chain\]]
}

# With scan_en left free, the flow times it from core_clk. It changes only between shift and capture, with the
# shift clock at 100 MHz, so it gets the whole core period for its buffer tree to every SE pin. Its paths to the
# hclk registers fall under the crossing bound above.
if {$free_scan} {
  set_input_delay {*}$core_reference -max 0 [get_ports scan_en]
  set_input_delay {*}$core_reference -min 0 [get_ports scan_en]
}
