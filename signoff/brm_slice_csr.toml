# Release 1.3: release 1.1 with the control block mend (eco/csr_mend.patch), made with the convergent rounding as one
# ECO on release 1.0's final database (eco/rounding.tcl, make csr-eco). The RTL, model and testbench are the patched
# copy (make csr-src).
include = ["signoff/brm_slice.limits.toml", "signoff/brm_slice.block.toml", "signoff/brm_slice.modes.toml"]
design = "build/csr/design.json"

[vars]
variant = "csr"

# The synthesized netlist is the patched RTL's, which equiv compares with the final netlist.
[files]
synth = "build/flow/results/asap7/brm_slice/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/brm_slice/$variant/6_final.odb"
gds = "build/flow/results/asap7/brm_slice/$variant/6_final.gds"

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
