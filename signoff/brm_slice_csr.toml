# Release 1.3: release 1.1 with the control block mend (eco/csr_mend.patch), made with the convergent rounding as one
# ECO on release 1.0's final database (eco/rounding.tcl, make csr-eco). The RTL, model and testbench are the patched
# copy (make csr-src).
include = ["signoff/brm_slice.limits.toml", "signoff/brm_slice.block.toml", "signoff/brm_slice.modes.toml", "signoff/brm_slice_csr.frozen.toml"]
design = "build/csr/design.json"

[vars]
variant = "csr"

# The synthesized netlist is the patched RTL's, which equiv compares with the final netlist.
[files]
synth = "build/flow/results/asap7/brm_slice/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/brm_slice/$variant/6_final.odb"
gds = "build/flow/results/asap7/brm_slice/$variant/6_final.gds"

# ECO TARGETS
# Set from the patch before the ECO ran (eco_patch.tcl): 1004 cells, of which 21 are registers, and up to four hold
# buffers ahead of the one new register behind the AHB input ports (eco/rounding.tcl) replace the 477
# gates of release 1.0's netlist that fed only the changed registers, and the removed count leaves a quarter more for
# buffers that the flow may have added to those cones. Threshold swaps add no cell, and no cell of the start may
# move. The nets with changed pins are at most the patch's 1004 new nets, the 382 nets that it reads, the
# 57 D inputs, three nets for each new register and two inputs of each removed gate, 2460 in all, and at
# most as many neighbours that cross a new cell may be routed again with them.
[[goal]]
figure = "cells_added"
max = 1008

[[goal]]
figure = "cells_removed"
max = 597

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4920

# FAULTS
# make csr-check-views times the hand-off netlist with its SPEF, and the fault's copy of the project leaves out built
# files over 1 MB unless needs names them.
[[fault]]
name = "dropped_link_arc"
build = "tclsh tests/cases/drop_link_arc.tcl build/views_csr/brm_slice_slow.lib build/views_csr/brm_slice_slow.lib"
command = "make csr-check-views"
needs = ["build/views_csr/brm_slice.v", "build/views_csr/brm_slice_slow.spef", "build/views_csr/brm_slice_fast.spef"]
says = "blk_d2[5] has no core_clk arc"
release = true

[[fault]]
name = "handoff_sdc_sources_a_file"
build = "tclsh tests/cases/source_missing_file.tcl build/views_csr/brm_slice_func_slow.sdc build/views_csr/brm_slice_func_slow.sdc"
command = "make csr-check-views"
needs = ["build/views_csr/brm_slice.v", "build/views_csr/brm_slice_slow.spef", "build/views_csr/brm_slice_fast.spef"]
says = "invalid command name \"source\""
release = true
