# Macros, ports, power and crossings are common to release 1.0, the rounding ECO (brm_slice_rounding.toml) and speed
# grade 1232 (brm_slice_1232.toml). Releases 1.0 and 1.1 share their modes.
include = ["signoff/brm_slice.limits.toml", "signoff/brm_slice.block.toml", "signoff/brm_slice.modes.toml"]
design = "design.json"

# The final database is the ECO variant's (flow/eco.tcl, make eco).
[vars]
variant = "eco"

[files]
synth = "build/flow/results/asap7/brm_slice/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/brm_slice/$variant/6_final.odb"
gds = "build/flow/results/asap7/brm_slice/$variant/6_final.gds"

# FAULTS
# make check-views times the hand-off netlist with its SPEF, and the fault's copy of the project leaves out built
# files over 1 MB unless needs names them.
[[fault]]
name = "dropped_link_arc"
build = "tclsh tests/cases/drop_link_arc.tcl build/views/brm_slice_slow.lib build/views/brm_slice_slow.lib"
command = "make check-views"
needs = ["build/views/brm_slice.v", "build/views/brm_slice_slow.spef", "build/views/brm_slice_fast.spef"]
says = "blk_d2[5] has no core_clk arc"
release = true
