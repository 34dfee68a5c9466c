include = "signoff/brm_slice.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/brm_slice/base/1_synth.v"
odb = "build/flow/results/asap7/brm_slice/base/6_final.odb"
gds = "build/flow/results/asap7/brm_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]
