include = ["signoff/decap_slice.limits.toml", "signoff/bumps.toml", "signoff/decap_slice.common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/decap_slice.v"
def = "build/flow/final/decap_slice.def"
gds = "build/flow/final/decap_slice.gds"
