include = ["signoff/decap_slice6.limits.toml", "signoff/bumps6.toml", "signoff/decap_slice.common.toml"]

# release 1.2: the six-stage derivative, a new layout on the updated kit, in the tape-out revision
# of release 1.4 with the core reset's edit made on it; make readies-src writes the patched sources
# that the design description names, and make eco-kit the raised extraction rules
design = "readies/slice6.json"

[vars]
layout = "build/readies/slice6/final/decap_slice6"

[files]
synth = "build/readies/slice6/synth/decap_slice6.v"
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

# only via and metal masks change
[frozen]
start = "build/slice6/flow/final/decap_slice6.def"
keep = ["base_layers", "pins", "outline"]
reason = "the edit moves two input pins to tie nets and adds no cell, so every cell stays where the tape-out revision of run 021 has it"

# release 1.3's power targets, the project's own: the slice less the fixed macro figures and the
# standard cells with the clock network, each 10% under release 1.2's (run 015), and leakage at
# the typical corner no higher
[[goal]]
figure = "power_less_macro_figures_mw"
value = "power_mw - 28.0"
max = 44.43

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 16.09

[[goal]]
figure = "leakage_power_mw"
max = 1.3468
