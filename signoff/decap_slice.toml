include = "signoff/decap_slice.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/decap_slice.v"
def = "build/flow/final/decap_slice.def"
gds = "build/flow/final/decap_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[power]
workload = "test=workload"
