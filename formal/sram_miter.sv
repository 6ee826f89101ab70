// the release's sram wrappers against their copies with gated macro clocks, each copy with its
// macro models inside, on the same inputs
module window_miter (
  input logic         clk,
  input logic         chip_enable,
  input logic         write_enable,
  input logic [5:0]   address,
  input logic [511:0] write_data
);

  logic [511:0] reference_data;
  logic [511:0] gated_data;

  sram_window u_reference (
    .clk(clk),
    .chip_enable(chip_enable),
    .write_enable(write_enable),
    .address(address),
    .write_data(write_data),
    .read_data(reference_data)
  );

  sram_window_gated u_gated (
    .clk(clk),
    .chip_enable(chip_enable),
    .write_enable(write_enable),
    .address(address),
    .write_data(write_data),
    .read_data(gated_data)
  );

  // macro contents and output registers
  logic [63:0] low_same;
  logic [63:0] high_same;
  logic        state_same;

  for (genvar word = 0; word < 64; word++) begin : g_word
    assign low_same[word] = u_reference.u_low.memory[word] == u_gated.u_low.memory[word];
    assign high_same[word] = u_reference.u_high.memory[word] == u_gated.u_high.memory[word];
  end

  assign state_same = &low_same && &high_same &&
    u_reference.u_low.rd_out == u_gated.u_low.rd_out &&
    u_reference.u_high.rd_out == u_gated.u_high.rd_out;

  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (!started)
      assume (state_same);
  end

`ifdef WITNESS
  // a write, a cycle with the gates closed, then a read of the written word
  logic [1:0]   step = 2'd0;
  logic [5:0]   written_address;
  logic [511:0] written_data;

  always_ff @(posedge clk) begin
    if (chip_enable && write_enable) begin
      step <= 2'd1;
      written_address <= address;
      written_data <= write_data;
    end else if (step == 2'd1 && !chip_enable) begin
      step <= 2'd2;
    end else if (step == 2'd2 && chip_enable && address == written_address) begin
      step <= 2'd3;
    end
  end

  always_comb cover (step == 2'd3 && gated_data == written_data && reference_data == written_data);
`elsif PORTS
  always_comb assert (reference_data == gated_data);
`else
  always_comb begin
    assert (reference_data == gated_data);
    assert (state_same);
  end
`endif

endmodule

module descriptor_miter (
  input logic        clk,
  input logic        ce,
  input logic        we,
  input logic [6:0]  address,
  input logic [63:0] write_data
);

  logic [63:0] reference_data;
  logic [63:0] gated_data;

  sram_descriptor u_reference (
    .clk(clk),
    .ce(ce),
    .we(we),
    .address(address),
    .write_data(write_data),
    .read_data(reference_data)
  );

  sram_descriptor_gated u_gated (
    .clk(clk),
    .ce(ce),
    .we(we),
    .address(address),
    .write_data(write_data),
    .read_data(gated_data)
  );

  // macro contents and output register
  logic [127:0] words_same;
  logic         state_same;

  for (genvar word = 0; word < 128; word++) begin : g_word
    assign words_same[word] = u_reference.memory.words[word] == u_gated.memory.words[word];
  end

  assign state_same = &words_same && u_reference.memory.rd_out == u_gated.memory.rd_out;

  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (!started)
      assume (state_same);
  end

`ifdef WITNESS
  // a write, a cycle with the gate closed, then a read of the written word
  logic [1:0]  step = 2'd0;
  logic [6:0]  written_address;
  logic [63:0] written_data;

  always_ff @(posedge clk) begin
    if (ce && we) begin
      step <= 2'd1;
      written_address <= address;
      written_data <= write_data;
    end else if (step == 2'd1 && !ce) begin
      step <= 2'd2;
    end else if (step == 2'd2 && ce && address == written_address) begin
      step <= 2'd3;
    end
  end

  always_comb cover (step == 2'd3 && gated_data == written_data && reference_data == written_data);
`elsif PORTS
  always_comb assert (reference_data == gated_data);
`else
  always_comb begin
    assert (reference_data == gated_data);
    assert (state_same);
  end
`endif

endmodule
