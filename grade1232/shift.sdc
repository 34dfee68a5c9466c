source /opt/signoff/sdc.tcl

# Written by grade1232/grade.py from constraints/shift.sdc at the grade's period.

# CORE CLOCK
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# AHB CLOCK
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 100 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# TEST CONTROLS
# Shift mode holds scan enable and test mode high, so every register takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# SCAN PORTS
# Chain 15 holds the hclk registers and chains 0 to 14 the core_clk registers. The tester takes a fifth of the
# period on each side.
set core_reference [at_mean_arrival core_clk]
set ahb_reference [at_mean_arrival hclk]
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain < 15} {
    set reference $core_reference
  } else {
    set reference $ahb_reference
  }
  set_input_delay {*}$reference -max 2000 [get_ports scan_in\[$chain\]]
  set_input_delay {*}$reference -min 0 [get_ports scan_in\[$chain\]]
  set_output_delay {*}$reference -max 2000 [get_ports scan_out\[$chain\]]
  set_output_delay {*}$reference -min 0 [get_ports scan_out\[$chain\]]
}

# FUNCTIONAL PORTS
# While shifting the functional ports carry nothing that is captured, so they keep their functional budgets on
# their own clocks. The link pins are plain outputs on core_clk here, because the dividers shift as well.
set rast_inputs [get_ports {rast_valid rast_dose[*] rast_tag[*] rast_last}]
set_input_delay {*}$core_reference -max 580 $rast_inputs
set_input_delay {*}$core_reference -min 0 $rast_inputs
set_output_delay {*}$core_reference -max 580 [get_ports rast_ready]
set_output_delay {*}$core_reference -min 0 [get_ports rast_ready]

set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp ahb_irq}]
set_input_delay {*}$ahb_reference -max 1800 $ahb_inputs
set_input_delay {*}$ahb_reference -min 0 $ahb_inputs
set_output_delay {*}$ahb_reference -max 1800 $ahb_outputs
set_output_delay {*}$ahb_reference -min 0 $ahb_outputs

set link [get_ports {blk_clk* blk_d*}]
set_output_delay {*}$core_reference -max 2000 $link
set_output_delay {*}$core_reference -min 0 $link

# RESETS
# The scan protocol holds both resets inactive while shifting (integration notes, section Test). With test mode
# high a reset would bypass its synchronizer and reach ahb_hreadyout and the reset terms of every register without a
# clock, so the shift timing holds the reset pins at their inactive level. The functional mode keeps them free.
set_case_analysis 1 [get_ports {core_rst_n hresetn}]

# CLOCK DOMAIN CROSSINGS
# Functional crossings stay in the netlist but capture nothing while shifting. They keep the functional bound,
# so that no result depends on the two trees' relative latency.
set sync_inputs [get_pins -of_objects [get_cells -hierarchical *_sync.meta*] -filter "direction == input && name == D"]
# An empty match would widen the bounds below to every path of the clock.
if {[llength $sync_inputs] == 0} {
  error "no synchronizer first stage found"
}
set_max_delay 810 -ignore_clock_latency -from [get_clocks hclk] -to $sync_inputs
set_false_path -hold -from [get_clocks hclk] -to $sync_inputs
set_max_delay 810 -ignore_clock_latency -from [get_clocks core_clk] -to $sync_inputs
set_false_path -hold -from [get_clocks core_clk] -to $sync_inputs

# Held data that crosses is read only after a synchronizer in functional mode and is bounded the same way.
set_max_delay 810 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 810 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
