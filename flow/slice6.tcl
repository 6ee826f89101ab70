# kit update
# m2 to m5 carry 8% more capacitance in the wire estimates and in extraction, from the copies of
# the kit's values and rules that make eco-kit writes
set kit_update_dir $::env(KIT_UPDATE_DIR)
set extraction_rules $kit_update_dir/rcx_patterns.rules

proc set_wire_values {} {
  global kit_update_dir
  source $kit_update_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# floorplan
# outline of the first synthesis (8,557.7 um2 of cells and 8,391.3 um2 of macros at 48%), as
# die width, die height, core width and core height in um
set fixed_outline {388.8 97.2 380.16 92.88}

# descriptor srams three strap pitches apart, each with a channel of its own
set descriptor_pitch [expr {3 * $bump_strap_pitch}]

# placement
# the two flops of each reset synchronizer beside their reset pin, with the register that
# drives the synchronized reset left where its fanout pulls it
set registers_at_ports {
  u_core_reset.u_first* rst_n
  u_core_reset.u_second* rst_n
  u_core_axil_reset.u_first* rst_n
  u_core_axil_reset.u_second* rst_n
  u_axil_reset.u_first* s_axil_aresetn
  u_axil_reset.u_second* s_axil_aresetn
}

# clock tree
set kept_port_buffers {rst_n s_axil_aresetn}

# the stream input register's clock gate, whose registers sign-off clocked 38 ps after the port
# budgets' reference at FF, which left the hold of 578 stream inputs to 2,000 buffers. Their
# late arrival is aimed at the reference's early one, so the target is the mean early arrival
# scaled by the early and late derates of the constraints (0.95 / 1.05).
set gates_at_mean {u_ingress.u_input_gate.u_cell}
set gate_arrival_ratio [expr {0.95 / 1.05}]
