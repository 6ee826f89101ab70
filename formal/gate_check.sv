module gate_check (
  input logic       clk,
  input logic       enable_input,
  input logic       enable_registered,
  input logic       scan_en,
  input logic [3:0] data
);

  // the gates' enables are logic of registers on clk and of ports that may change at any time
  logic enable_stored;
  logic enable;

  always_ff @(posedge clk)
    enable_stored <= enable_registered;

  assign enable = enable_stored ^ enable_input;

  logic       gated_clk;
  logic [3:0] gated_data;
  logic [3:0] enabled_data;

  clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk)
    gated_data <= data;

  always_ff @(posedge clk) begin
    if (enable || scan_en)
      enabled_data <= data;
  end

  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (!started)
      assume (gated_data == enabled_data && !gated_clk);
    assert (gated_data == enabled_data);
  end

endmodule
