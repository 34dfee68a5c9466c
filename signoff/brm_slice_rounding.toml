# Release 1.1: release 1.0 with convergent rounding of the dose levels, made as an ECO on release 1.0's final
# database (eco/rounding.tcl, make eco-round). The RTL, model and testbench are the patched copy (make eco-src).
include = ["signoff/brm_slice.limits.toml", "signoff/brm_slice.block.toml", "signoff/brm_slice.modes.toml", "signoff/brm_slice_rounding.frozen.toml"]
design = "build/eco/design.json"

[vars]
variant = "rounding"

# The synthesized netlist is the patched RTL's, which equiv compares with the final netlist.
[files]
synth = "build/flow/results/asap7/brm_slice/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/brm_slice/$variant/6_final.odb"
gds = "build/flow/results/asap7/brm_slice/$variant/6_final.gds"

# ECO TARGETS
# Set from the patch before the ECO ran (eco_patch.tcl, and the run record's derivation): 781 cells, of which 12 are
# registers, replace the 57 gates of release 1.0's netlist that fed only the changed registers, and the removed count
# leaves a quarter more for buffers that the flow may have added to those cones. Threshold swaps add no cell, and no
# cell of release 1.0 may move. The nets with changed pins are the patch's 781 new nets, the 271 nets of
# release 1.0 that it reads, the nine D inputs, the new registers' clock, enable and chain nets and the inputs of the
# removed gates, 1,118 when the patch was placed on a trial database, and at most as many neighbours that cross a new
# cell may be routed again with them.
[[goal]]
figure = "cells_added"
max = 781

[[goal]]
figure = "cells_removed"
max = 70

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2236

# FAULTS
# make check-views times the hand-off netlist with its SPEF, and the fault's copy of the project leaves out built
# files over 1 MB unless needs names them.
[[fault]]
name = "dropped_link_arc"
build = "tclsh tests/cases/drop_link_arc.tcl build/views_rounding/brm_slice_slow.lib build/views_rounding/brm_slice_slow.lib"
command = "make check-views VIEWS_DIR=build/views_rounding"
needs = ["build/views_rounding/brm_slice.v", "build/views_rounding/brm_slice_slow.spef", "build/views_rounding/brm_slice_fast.spef"]
says = "blk_d2[5] has no core_clk arc"
release = true

[[fault]]
name = "handoff_sdc_sources_a_file"
build = "tclsh tests/cases/source_missing_file.tcl build/views_rounding/brm_slice_func_slow.sdc build/views_rounding/brm_slice_func_slow.sdc"
command = "make check-views VIEWS_DIR=build/views_rounding"
needs = ["build/views_rounding/brm_slice.v", "build/views_rounding/brm_slice_slow.spef", "build/views_rounding/brm_slice_fast.spef"]
says = "invalid command name \"source\""
release = true
