module entry_stage (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic advance,
  input  logic [511:0] bank_a_data,
  input  logic [511:0] bank_b_data,
  input  logic window_present,
  input  logic [7:0] window_length,
  input  logic window_capture_port,
  input  logic window_overlong,
  input  decap_pkg::class_entry_t [15:0] class_table,
  output decap_pkg::walk_t walk_out,
  output logic [1023:0] window_out
);

  import decap_pkg::*;

  logic [1:0] phase;
  logic header_clock;

  // slot phase
  always_ff @(posedge clk) begin
    if (reset)
      phase <= 2'd0;
    else if (phase == 2'd2)
      phase <= 2'd0;
    else
      phase <= phase + 2'd1;
  end

  // the window goes on straight from the bank outputs
  assign window_out = {bank_b_data, bank_a_data};

  // cycle 1: vlan tags and outer ethertype
  logic [63:0][7:0] beat;
  logic [15:0] type_12;
  logic [15:0] type_16;
  logic [15:0] type_20;
  logic tag_12;
  logic tag_16;
  logic [15:0] ethertype;
  logic [1:0] tags;

  assign beat = bank_a_data;
  assign type_12 = {beat[12], beat[13]};
  assign type_16 = {beat[16], beat[17]};
  assign type_20 = {beat[20], beat[21]};
  assign tag_12 = (type_12 == 16'h8100) | (type_12 == 16'h88A8);
  assign tag_16 = (type_16 == 16'h8100) | (type_16 == 16'h88A8);

  always_comb begin
    if (~tag_12) begin
      ethertype = type_12;
      tags = 2'd0;
    end else if (~tag_16) begin
      ethertype = type_16;
      tags = 2'd1;
    end else begin
      ethertype = type_20;
      tags = 2'd2;
    end
  end

  // cycle 1 registers
  logic present_q;
  logic [15:0] ethertype_q;
  logic [1:0] tags_q;
  logic [7:0] length_q;
  logic capture_port_q;
  logic overlong_q;

  always_ff @(posedge clk) begin
    if (reset)
      present_q <= 1'b0;
    else if (phase == 2'd1)
      present_q <= window_present;
  end

  clock_gate header_gate (
    .clk(clk),
    .enable(phase == 2'd1),
    .test_enable(scan_en),
    .gated_clk(header_clock)
  );

  always_ff @(posedge header_clock) begin
    ethertype_q <= ethertype;
    tags_q <= tags;
    length_q <= window_length;
    capture_port_q <= window_capture_port;
    overlong_q <= window_overlong;
  end

  // cycle 2: ethertype class, lowest entry wins
  logic [15:0] hits;
  logic [15:0] first;
  logic [3:0] found_class;

  always_comb begin
    found_class = 4'd0;
    for (int i = 0; i < 16; i++) begin
      hits[i] = (class_table[i].class_id != 4'd0)
              & class_table[i].kinds[KIND_ETHERTYPE]
              & (class_table[i].value == ethertype_q);
    end
    for (int i = 0; i < 16; i++) begin
      first[i] = hits[i] & ~(|(hits & ((16'd1 << i) - 16'd1)));
      found_class = found_class | (class_table[i].class_id & {4{first[i]}});
    end
  end

  // walk start, after the ethernet header and its tags
  logic [7:0] header_end;

  assign header_end = 8'd14 + {4'd0, tags_q, 2'b00};

  always_comb begin
    walk_out = '0;
    walk_out.valid = present_q;
    walk_out.capture_port = capture_port_q;
    walk_out.length = length_q;
    walk_out.offset = header_end;
    walk_out.address = {3'd0, found_class};
    if (overlong_q) begin
      walk_out.done = 1'b1;
      walk_out.flag = 1'b1;
      walk_out.reason = REASON_OVERLONG;
    end else if (length_q < header_end) begin
      walk_out.done = 1'b1;
      walk_out.flag = 1'b1;
      walk_out.reason = REASON_PAST_WINDOW;
    end else if (found_class == 4'd0) begin
      walk_out.done = 1'b1;
      walk_out.flag = 1'b1;
      walk_out.reason = REASON_ETHERTYPE;
    end
  end

endmodule
