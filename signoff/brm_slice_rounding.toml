# Release 1.1: release 1.0 with convergent rounding of the dose levels, made as an ECO on release 1.0's final
# database (eco/rounding.tcl, make eco-round). The RTL, model and testbench are the patched copy (make eco-src).
include = ["signoff/brm_slice.limits.toml", "signoff/brm_slice.block.toml", "signoff/brm_slice_rounding.frozen.toml"]
design = "build/eco/design.json"

[vars]
variant = "rounding"

# The synthesized netlist is the patched RTL's, which equiv compares with the final netlist.
[files]
synth = "build/flow/results/asap7/brm_slice/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/brm_slice/$variant/6_final.odb"
gds = "build/flow/results/asap7/brm_slice/$variant/6_final.gds"

# FAULTS
[[fault]]
name = "dropped_link_arc"
build = "tclsh tests/cases/drop_link_arc.tcl build/views_rounding/brm_slice_slow.lib build/views_rounding/brm_slice_slow.lib"
command = "make check-views VIEWS_DIR=build/views_rounding"
says = "blk_d2[5] has no core_clk arc"
release = true

[[fault]]
name = "handoff_sdc_sources_a_file"
build = "tclsh tests/cases/source_missing_file.tcl build/views_rounding/brm_slice_func_slow.sdc build/views_rounding/brm_slice_func_slow.sdc"
command = "make check-views VIEWS_DIR=build/views_rounding"
says = "invalid command name \"source\""
release = true
