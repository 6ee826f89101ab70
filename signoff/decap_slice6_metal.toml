include = ["signoff/decap_slice6.limits.toml", "signoff/bumps6.toml", "signoff/decap_slice.common.toml"]

# release 1.4: the drop of flagged records, wired on the spare cells of the derivative's tape-out
# revision, with the core reset's edit made after it; make readies-src writes the patched sources
# that the design description names, and their synthesis is the reference for equivalence
design = "readies/metal.json"

[vars]
layout = "build/readies/metal/final/decap_slice6"

[files]
synth = "build/readies/metal/synth/decap_slice6.v"
def = "$layout.def"
gds = "$layout.gds"

# the kit's libraries, with the wires of m2 to m5 extracted at 8% more capacitance
[[corner]]
name = "SS"
role = "slow"
rcx = "build/eco/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/eco/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/eco/kit/rcx_patterns.rules"

# only via and metal masks change: every cell, fill included, stays where the tape-out revision
# has it, and so do the pins and the outline
[frozen]
start = "build/slice6/flow/final/decap_slice6.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change reuses the tape-out revision's base layers, so the new function is wired on its spare cells"
