module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset,
  output logic ready
);

  logic first_n;
  logic second_n;
  logic bypass_n;
  logic sync_n;
  logic reset_q;

  // the first flop is cleared by the reset and the second one is set, so
  // its QN is the synchronized reset without an inverter in the chain
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .D(1'b1),
    .CLK(clk),
    .RESETN(reset_in_n),
    .SETN(1'b1),
    .QN(first_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .D(first_n),
    .CLK(clk),
    .RESETN(1'b1),
    .SETN(reset_in_n),
    .QN(second_n)
  );

  // the bypass term is a kit cell, so that synthesis cannot add a consensus term
  // of reset_in_n and second_n, which would give the timer a data path from the
  // reset pin to every handshake gate while test_mode is held at 0
  AND2x2_ASAP7_75t_R u_bypass (
    .A(test_mode),
    .B(reset_in_n),
    .Y(bypass_n)
  );

  assign sync_n = bypass_n || (second_n && !test_mode);

  always_ff @(posedge clk) begin
    reset_q <= !sync_n;
  end

  assign reset = reset_q;
  assign ready = sync_n && !reset_q;

endmodule
