# Release 1.4: speed grade 1232 with the control block mend (eco/csr_mend.patch), made as an ECO on the grade's final
# database (eco/rounding.tcl, make grade-csr-eco). The grade's frozen check of release 1.2 holds its ports, pins, pin
# order and outline to release 1.0's, and this ECO's check holds them to the grade's.
include = ["signoff/brm_slice_1232.limits.toml", "signoff/brm_slice.block.toml", "signoff/brm_slice_1232_csr.frozen.toml"]
design = "build/grade1232_csr/design.json"

[[mode]]
name = "func"
sdc = ["grade1232/func.sdc"]

[[mode]]
name = "shift"
sdc = ["grade1232/shift.sdc"]

[vars]
variant = "grade1232_csr"

# equiv compares the final netlist with the grade's synthesis of the mended RTL.
[files]
synth = "build/flow/results/asap7/brm_slice/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/brm_slice/$variant/6_final.odb"
gds = "build/flow/results/asap7/brm_slice/$variant/6_final.gds"

# ECO TARGETS
# Set from the patch before the ECO ran (eco_patch.tcl): 192 cells, of which 8 are registers, and up to four hold
# buffers ahead of the one new register behind the AHB input ports (eco/rounding.tcl) replace the 415
# gates of the grade's netlist that fed only the changed registers, and the removed count leaves a quarter more for
# buffers that the flow may have added to those cones. Threshold swaps add no cell, and no cell of the start may
# move. The nets with changed pins are at most the patch's 192 new nets, the 113 nets that it reads, the
# 48 D inputs, three nets for each new register and two inputs of each removed gate, 1207 in all, and at
# most as many neighbours that cross a new cell may be routed again with them.
[[goal]]
figure = "cells_added"
max = 196

[[goal]]
figure = "cells_removed"
max = 519

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2414

# FAULTS
# make grade-csr-check-views times the hand-off netlist with its SPEF, and the fault's copy of the project leaves out
# built files over 1 MB unless needs names them.
[[fault]]
name = "dropped_link_arc"
build = "tclsh tests/cases/drop_link_arc.tcl build/views_1232_csr/brm_slice_slow.lib build/views_1232_csr/brm_slice_slow.lib"
command = "make grade-csr-check-views"
needs = ["build/views_1232_csr/brm_slice.v", "build/views_1232_csr/brm_slice_slow.spef", "build/views_1232_csr/brm_slice_fast.spef"]
says = "blk_d2[5] has no core_clk arc"
release = true
