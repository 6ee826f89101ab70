include = ["signoff/decap_slice.limits.toml", "signoff/bumps.toml", "signoff/decap_slice.common.toml"]
design = "readies/design.json"

# the kit-update eco on a copy of the signed-off layout, with the core reset's edit made on it as
# on the signed-off layout; make eco writes the update's banned cells and raised extraction rules
# into the build folder from the installed kit, and -D layout=build/readies/flow/final/decap_slice
# times the signed-off layout with the raised wires
[vars]
layout = "build/readies/eco/final/decap_slice"

[files]
synth = "build/readies/synth/decap_slice.v"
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

[frozen]
start = "build/readies/flow/final/decap_slice.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the kit update changes no function: only sizes, threshold voltages and buffers may change, on the signed-off placement, clock tree and outline"

# changed instances under 12% of the 80,286 that the signed-off layout holds besides fill, each
# kind alone; the sum, with and without fill, is held by the eco's changed-instance report
[[goal]]
figure = "cells_added"
max = 9634

[[goal]]
figure = "cells_removed"
max = 9634

[[goal]]
figure = "cells_resized"
max = 9634

[[goal]]
figure = "cells_moved"
max = 9634
