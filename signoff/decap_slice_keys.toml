include = ["signoff/decap_slice.limits.toml", "signoff/bumps.toml", "signoff/decap_slice.common.toml"]

# release 1.1: the flow key selection, made by netlist edit on the kit-update database, with the
# core reset's edit made after it; make readies-src writes the patched sources that the design
# description names
design = "readies/keys.json"

[vars]
layout = "build/readies/keys/final/decap_slice"

[files]
synth = "build/readies/keys/synth/decap_slice.v"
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

# the edit adds the selection register, its write and read logic, the masking gates ahead of
# the key flops and a copy of the key fields for the record, and leaves every other cell where
# the kit-update layout has it
[frozen]
start = "build/readies/eco/final/decap_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # new registers clocked by the key register's clock gate and the slave's clock
  "u_hash.record_fields_q*",
  "u_control.key_field_mask*",
  "u_control.key_kind_mask*",
  # the two clock gates of the selection register
  "u_control.u_key_field_gate.u_cell",
  "u_control.u_key_kind_gate.u_cell",
  # the copies' own root and leaf buffers under the key register's clock gate
  "clkbuf_keys_*",
]
reason = "the flow key selection adds registers on the clock tree (the record copies of the key fields and the selection register with its clock gates) and a root buffer with ten leaf buffers for the copies under the key register's clock gate"

# changed instances under 2% of the 80,286 of the kit-update layout besides fill
[[goal]]
figure = "cells_changed"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 1605
