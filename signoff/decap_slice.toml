include = ["signoff/decap_slice.limits.toml", "signoff/bumps.toml", "signoff/decap_slice.common.toml"]
# the signed-off layout with the core reset's assertion passed through its s_axil_aclk
# synchronizer, a connection edit on the routed database; make readies-src writes the patched
# sources that the design description names, and their synthesis is the reference for equivalence
design = "readies/design.json"

[files]
synth = "build/readies/synth/decap_slice.v"
def = "build/readies/flow/final/decap_slice.def"
gds = "build/readies/flow/final/decap_slice.gds"

# only via and metal masks change
[frozen]
start = "build/flow/final/decap_slice.def"
keep = ["base_layers", "pins", "outline"]
reason = "the edit moves two input pins to tie nets and adds no cell, so every cell stays where the layout of run 007 has it"
