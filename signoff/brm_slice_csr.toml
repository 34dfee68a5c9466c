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
