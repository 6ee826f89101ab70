module ingress_miter (
  input logic         clk,
  input logic         reset,
  input logic         advance,
  input logic [511:0] s_axis_tdata,
  input logic [63:0]  s_axis_tkeep,
  input logic         s_axis_tlast,
  input logic         s_axis_tuser,
  input logic         s_axis_tvalid
);

  logic         reference_tready;
  logic         reference_accepted;
  logic [511:0] reference_bank_a;
  logic [511:0] reference_bank_b;
  logic         reference_present;
  logic [7:0]   reference_length;
  logic         reference_capture;
  logic         reference_overlong;

  ingress_fifo u_reference (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .advance(advance),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(reference_tready),
    .window_accepted(reference_accepted),
    .bank_a_data(reference_bank_a),
    .bank_b_data(reference_bank_b),
    .window_present(reference_present),
    .window_length(reference_length),
    .window_capture_port(reference_capture),
    .window_overlong(reference_overlong)
  );

  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

`ifdef READ_RULE
  always_comb begin
    if (!started)
      assume (reset);
  end

  // bank B entries not written since the last reset
  logic [63:0] stale;

  always_ff @(posedge clk) begin
    if (reset)
      stale <= '1;
    else if (u_reference.bank_b_write)
      stale[u_reference.bank_b_address] <= 1'b0;
  end

  always_comb begin
    if (started)
      assert (!u_reference.bank_b_read || !stale[u_reference.bank_b_address]);
  end

  // window pointers
  logic [6:0]  live_windows;
  logic [6:0]  open_windows;
  logic        window_open;
  logic [1:0]  beat_expected;
  logic        beat_one_stored;
  logic [63:0] entry_written;

  assign live_windows = u_reference.closed_windows - u_reference.head_window;
  assign open_windows = u_reference.next_window - u_reference.head_window;
  assign window_open = open_windows != live_windows;
  assign beat_expected = u_reference.input_last ? 2'd0 : (u_reference.input_beat == 2'd0) ? 2'd1 : 2'd2;
  assign beat_one_stored = (u_reference.beat_index == 2'd2 &&
      !(u_reference.input_valid && u_reference.input_beat == 2'd1)) ||
    (u_reference.input_valid && u_reference.input_beat == 2'd2);

  // a closed two-beat window has its second beat in bank B or in hold B
  for (genvar entry = 0; entry < 64; entry++) begin : g_written
    logic [5:0] offset;
    assign offset = 6'(entry) - u_reference.head_window[5:0];
    assign entry_written[entry] = !stale[entry] || 7'(offset) >= live_windows ||
      !u_reference.side_two_beat[entry] ||
      (u_reference.hold_b_valid && u_reference.hold_b_address == 6'(entry));
  end

  // auxiliary invariants
  always_comb begin
    if (started) begin
      assert (open_windows <= 7'd64 && live_windows <= open_windows &&
        open_windows - live_windows <= 7'd1);
      assert (!u_reference.s_axis_tready || u_reference.beat_index != 2'd0 ||
        open_windows != 7'd64);
      assert (!u_reference.s_axis_tready || !u_reference.input_valid || u_reference.input_moves);
      assert (u_reference.beat_index != 2'd3);
      assert (!u_reference.input_valid || (u_reference.input_beat != 2'd3 &&
        u_reference.beat_index == beat_expected &&
        u_reference.input_address == u_reference.closed_windows[5:0]));
      assert (window_open == (u_reference.beat_index != 2'd0 || u_reference.input_valid));
      assert (!window_open || u_reference.open_address == u_reference.closed_windows[5:0]);
      assert (!u_reference.hold_b_valid || (u_reference.phase == 2'd2 &&
        !(u_reference.input_valid && u_reference.input_beat == 2'd1)));
      assert (!window_open || !beat_one_stored || !stale[u_reference.closed_windows[5:0]] ||
        (u_reference.hold_b_valid &&
        u_reference.hold_b_address == u_reference.closed_windows[5:0]));
      assert (!u_reference.window_present || u_reference.phase == 2'd0 ||
        (live_windows != 7'd0 &&
        u_reference.window_two_beat == u_reference.side_two_beat[u_reference.head_window[5:0]]));
      assert (&entry_written);
    end
  end
`else
  logic         mutant_tready;
  logic         mutant_accepted;
  logic [511:0] mutant_bank_a;
  logic [511:0] mutant_bank_b;
  logic         mutant_present;
  logic [7:0]   mutant_length;
  logic         mutant_capture;
  logic         mutant_overlong;

  ingress_fifo_mutant u_mutant (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .advance(advance),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(mutant_tready),
    .window_accepted(mutant_accepted),
    .bank_a_data(mutant_bank_a),
    .bank_b_data(mutant_bank_b),
    .window_present(mutant_present),
    .window_length(mutant_length),
    .window_capture_port(mutant_capture),
    .window_overlong(mutant_overlong)
  );

`define FIRST u_reference
`define SECOND u_mutant
`include "fifo_state.svh"

  logic outputs_same;

  assign outputs_same = reference_tready == mutant_tready &&
    reference_accepted == mutant_accepted && reference_bank_a == mutant_bank_a &&
    reference_bank_b == mutant_bank_b && reference_present == mutant_present &&
    reference_length == mutant_length && reference_capture == mutant_capture &&
    reference_overlong == mutant_overlong;

`ifdef PORTS
  // a difference at these ports is real whatever the banks hold, because the read data
  // reach only bank_a_data and bank_b_data
  always_comb begin
    if (!started)
      assume (reset && state_same && `SAME(hold_b_valid));
  end

  always_comb begin
    assert (reference_tready == mutant_tready);
    assert (reference_accepted == mutant_accepted);
    assert (reference_present == mutant_present);
    assert (reference_length == mutant_length);
    assert (reference_capture == mutant_capture);
    assert (reference_overlong == mutant_overlong);
  end
`else
  always_comb begin
    assume (u_reference.bank_a_out == u_mutant.bank_a_out);
    assume (u_reference.bank_b_out == u_mutant.bank_b_out);
  end

  always_comb begin
    if (!started)
      assume (state_same && `SAME(hold_b_valid));
  end

  logic reset_before = 1'b0;

  always_ff @(posedge clk)
    reset_before <= reset;

  // a cycle in which only the mutant copy uses bank B, by writing it
  logic extra_write;
  logic reference_writes;

  assign extra_write = u_mutant.bank_b_write && !u_reference.bank_b_write &&
    !u_reference.bank_b_read;
  assign reference_writes = u_reference.bank_a_write || u_reference.bank_b_write;

`ifdef WITNESS
  // the exception of the claims is reached, in the first cycle after reset
  always_comb cover (!bank_b_same && !reset && reset_before);
`else
  // claims
  always_comb begin
    assert (outputs_same);
    assert (bank_a_same);
    assert (bank_b_same || extra_write);
    assert (bank_b_same || ((reset || reset_before) && !reference_writes));
  end

  // auxiliary invariants
  always_comb begin
    assert (state_same);
    assert (`SAME(hold_b_valid) || (u_mutant.hold_b_valid && reset_before &&
      u_reference.phase == 2'd0 && !u_reference.input_valid && !u_reference.hold_a_valid));
  end
`endif
`endif
`endif

endmodule
