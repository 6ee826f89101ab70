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

# pins exactly where release 1.2 has them, so that the revision drops into its place
set fixed_pins slice6/pins_1.2.tcl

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

# spare cells
# the mix of one group, its count per kind, and the groups: a grid of columns and rows over the
# core, then extra groups at the register block, the output stage and each stage's class lookup
# and descriptor decode, spaced along a row through the anchor of the registers that each pattern
# matches
set spare_mix {
  flop SDFHx1_ASAP7_75t_R 2
  nand2 NAND2xp5_ASAP7_75t_R 3
  nor2 NOR2xp33_ASAP7_75t_R 3
  inv INVx1_ASAP7_75t_R 3
  aoi21 AOI21xp5_ASAP7_75t_R 1
  oai21 OAI21xp5_ASAP7_75t_R 1
  aoi22 AOI22xp5_ASAP7_75t_R 1
  buf2 BUFx2_ASAP7_75t_R 1
  buf4 BUFx4_ASAP7_75t_R 1
  delay HB2xp67_ASAP7_75t_R 1
  tiehi TIEHIx1_ASAP7_75t_R 1
  tielo TIELOx1_ASAP7_75t_R 1
}
set spare_grid {10 3}
set spare_grid_reach 6
set spare_zone_pitch 10.0
set spare_zone_reach 40
set stage_decode {(primary_kinds_q|override_class_q|class0_action_q|next_context_q|length_mode_q|terminal_q|field_select_q|id_kind_q)}
set spare_zones [list \
  control 5 {^u_control\.(address_|data_|strobe_q|s_axil_|key_)} \
  output 2 {^(u_output\.(second_valid|u_first_gate|u_second_gate)|u_hash\.valid_q)} \
]
for {set stage 1} {$stage <= 6} {incr stage} {
  lappend spare_zones stage$stage 1 [format {^g_stage\\\[%d\\\]\.u_stage\.%s} $stage $stage_decode]
}

# clock tree
set kept_port_buffers {rst_n s_axil_aresetn}

# the stream input register's clock gate, whose registers sign-off clocked 38 ps after the port
# budgets' reference at FF, which left the hold of 578 stream inputs to 2,000 buffers. Their
# late arrival is aimed at the reference's early one, so the target is the mean early arrival
# scaled by the early and late derates of the constraints (0.95 / 1.05).
set gates_at_mean {u_ingress.u_input_gate.u_cell}
set gate_arrival_ratio [expr {0.95 / 1.05}]

# the srams' clock gates drive a 25 ff clock pin and its wire at the clock buffers' slew, for
# which the gate that synthesis keeps (x1) is far too weak, and more nets are tried for each,
# since a gate's delay differs from the buffers' that the ranking estimate assumes
set sram_gate_cell ICGx4_ASAP7_75t_L
set sram_trials 6

# the stream input register's gate joins the tree through a row of tap buffers beside a tree node,
# because its 66 um of wire from the nearest leaf net put its 586 registers 21 ps past the target
# at FF, about 600 more hold buffers on the stream inputs than release 1.2 had, and a single tap
# on the nearest trunk net brings them 37 ps early
set gate_tap_depth 6

# sign-off held the stream input registers to the port skew limit of 45 ps (5% of the period)
# at SS, which three taps broke by 9 ps (run 019), so a tap row may move them at most 25 ps from
# the mean late arrival
set gate_late_bound 25

# timing repair
# the delay cells stay off the list of every repair session, not only the hold repair after the
# tree, because setup repair and port buffering otherwise pick them
lappend dont_use {*}$hold_dont_use

# routing
# the hold repair on the extracted wires keeps its 5 ps and no more: the router's repair also
# pads ends that already meet the margin, for coupling and variation on top of the 8 ps of
# uncertainty in the constraints, which took 985 buffers at 1,522 ends on an early layout of this
# revision against 263 at 426 on release 1.2's
set routed_hold_exact 1

# with the spare flops on the tree, sign-off read the stream inputs' hold at FF up to 10 ps below
# this timer (-5.0 ps in shift at the 5 ps margin), so they keep 8 ps more. A margin of 12 ps on
# every end took 1,523 hold buffers and cost setup
set port_hold_margin {s_axis_* 8}

# slew is repaired again on the extracted wires, where a repair buffer on scan_en that drove 170
# um of wire to the east class table's gates gave them 348 ps against the limit of 320; the
# route stage's 20% margin there took 375 buffers
set routed_slew_margin 5

# metal-only change
# the new wiring may use every signal layer, since m2 and m3 alone overflowed beside the fifo
# macros under the held wiring, and m2 to m5 left shorts there
set metal_route_layers M2-M7

# recovery after routing
# lvt cells with this much setup slack above the route stage's margin go to rvt in one step,
# before the cells that fall under the margin are taken back
set recover_guard 30
