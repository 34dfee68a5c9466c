# Speed grade 1232: release 1.1's function at 811.69 ps, implemented afresh in release 1.0's outline and pin
# positions (grade1232/, make grade-final).
include = ["signoff/brm_slice_1232.limits.toml", "signoff/brm_slice.block.toml"]
design = "build/grade1232/design.json"

# The mode SDCs are release 1.0's at the grade's period (grade1232/grade.py).
[[mode]]
name = "func"
sdc = ["grade1232/func.sdc"]

[[mode]]
name = "shift"
sdc = ["grade1232/shift.sdc"]

[vars]
variant = "grade1232_eco"

# equiv compares the final netlist with the grade's own synthesis of the patched RTL.
[files]
synth = "build/flow/results/asap7/brm_slice/grade1232/1_2_yosys.v"
odb = "build/flow/results/asap7/brm_slice/$variant/6_final.odb"
gds = "build/flow/results/asap7/brm_slice/$variant/6_final.gds"

# DROP-IN
# The chip places either grade in the same slot, so ports, pin shapes, pin order and outline equal release 1.0's
# final database.
[frozen]
start = "build/flow/results/asap7/brm_slice/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]

# FAULTS
# make grade-check-views times the hand-off netlist with its SPEF, and the fault's copy of the project leaves out
# built files over 1 MB unless needs names them.
[[fault]]
name = "dropped_link_arc"
build = "tclsh tests/cases/drop_link_arc.tcl build/views_1232/brm_slice_slow.lib build/views_1232/brm_slice_slow.lib"
command = "make grade-check-views"
needs = ["build/views_1232/brm_slice.v", "build/views_1232/brm_slice_slow.spef", "build/views_1232/brm_slice_fast.spef"]
says = "blk_d2[5] has no core_clk arc"
release = true
