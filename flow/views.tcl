# Run once for each corner, with CORNERS naming that corner alone. With both
# corners loaded, every Liberty view would get the slow corner's
# clock-to-output, which hides hold misses at the top.
set view_corner $::env(CORNERS)
if { [llength $view_corner] != 1 } {
  error "views.tcl writes one corner a session, not '$view_corner'"
}
set views $::env(VIEWS_DIR)
set name $::env(DESIGN_NAME)

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# PARASITICS
# The constraints measure the registers' mean clock arrival, so the
# parasitics come first.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${name}_$view_corner.spef
read_spef $views/${name}_$view_corner.spef

# CONSTRAINTS
# The views describe functional mode, with scan_en held low. The driving
# cells are left out, since write_timing_model would count the clock port's
# driver into every arc and the top drives the pins itself.
unset -nocomplain ::env(FREE_SCAN_CONTROLS)
set ::clock_tree_built 1
set source [open $::env(TREE_SDC_FILE)]
set constraints [open $views/${name}_model_$view_corner.sdc w]
foreach line [split [read $source] "\n"] {
  if { ![string match "set_driving_cell *" [string trim $line]] } {
    puts $constraints $line
  }
}
close $source
close $constraints
read_sdc $views/${name}_model_$view_corner.sdc
file delete $views/${name}_model_$view_corner.sdc

# FORWARDED CLOCKS
# A generated clock on a blk_clk port makes that port a clock source, and the
# model would give it an arc from itself instead of from core_clk. The
# forwarded clocks are taken out, with their output delays, so that each
# blk_clk pin gets a core_clk arc like its data pins. The top creates fclk0 to
# fclk3 on the instance's pins, as the SDC does on the ports.
delete_generated_clock [get_clocks fclk*]

# TIMING MODEL
# The model carries the clock's insertion delay in its arcs, not as a
# source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${name}_$view_corner -cell_name $name $views/${name}_$view_corner.lib

# ABSTRACT
# The same in every corner's session.
write_abstract_lef -bloat_occupied_layers $views/$name.lef
