module inner_extractor (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic advance,
  input  decap_pkg::walk_t walk_in,
  input  logic [1023:0] window_in,
  output decap_pkg::extract_t extract_out
);

  import decap_pkg::*;

  logic [1:0] phase;
  logic load;
  logic input_clock;
  logic view_clock;
  walk_t walk_q;
  logic [1023:0] window_q;

  // slot phase
  always_ff @(posedge clk) begin
    if (reset)
      phase <= 2'd0;
    else if (phase == 2'd2)
      phase <= 2'd0;
    else
      phase <= phase + 2'd1;
  end

  // input registers, loaded at the slot boundary
  assign load = reset | (advance & (phase == 2'd2));

  clock_gate input_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(input_clock)
  );

  always_ff @(posedge input_clock) begin
    walk_q <= walk_in;
    window_q <= window_in;
    if (reset)
      walk_q.valid <= 1'b0;
  end

  // cycle 0: address bytes from the inner ip offset, ports from the transport offset
  // offset bit 7 is left out, because a header that is used lies inside the window
  logic [1023:0] address_shifted;
  logic [1023:0] port_shifted;
  logic [31:0][7:0] address_next;
  logic [3:0][7:0] port_next;
  logic [31:0][7:0] address_q;
  logic [3:0][7:0] port_q;

  always_comb begin
    address_shifted = window_q;
    port_shifted = window_q;
    for (int step = 6; step >= 0; step--) begin
      if (walk_q.ip_offset[step])
        address_shifted = address_shifted >> (8 << step);
      if (walk_q.l4_offset[step])
        port_shifted = port_shifted >> (8 << step);
    end
    address_next = address_shifted[319:64];
    port_next = port_shifted[31:0];
  end

  clock_gate view_gate (
    .clk(clk),
    .enable(phase == 2'd0),
    .test_enable(scan_en),
    .gated_clk(view_clock)
  );

  always_ff @(posedge view_clock) begin
    address_q <= address_next;
    port_q <= port_next;
  end

  // cycle 1: tuple, ports and the extractor's own reasons
  logic tuple;
  logic port_protocol;
  logic extension_protocol;
  logic ports_wanted;
  logic ports_fit;
  logic [127:0] ipv6_source;
  logic [127:0] ipv6_destination;
  logic [127:0] ipv4_source;
  logic [127:0] ipv4_destination;

  assign tuple = walk_q.ip_valid & ~walk_q.esp;
  assign port_protocol = (walk_q.protocol == 8'd6)
                       | (walk_q.protocol == 8'd17)
                       | (walk_q.protocol == 8'd33)
                       | (walk_q.protocol == 8'd132)
                       | (walk_q.protocol == 8'd136);
  assign extension_protocol = (walk_q.protocol == 8'd0)
                            | (walk_q.protocol == 8'd43)
                            | (walk_q.protocol == 8'd44)
                            | (walk_q.protocol == 8'd60);
  assign ports_wanted = tuple & port_protocol & ~walk_q.fragment;
  assign ports_fit = ({1'b0, walk_q.l4_offset} + 9'd4) <= {1'b0, walk_q.length};

  // address bytes 0 to 31 of the view stand at header bytes 8 to 39
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      ipv6_source[127 - 8 * i -: 8] = address_q[i];
      ipv6_destination[127 - 8 * i -: 8] = address_q[16 + i];
    end
    ipv4_source = {96'd0, address_q[4], address_q[5], address_q[6], address_q[7]};
    ipv4_destination = {96'd0, address_q[8], address_q[9], address_q[10], address_q[11]};
  end

  always_comb begin
    extract_out = '0;
    extract_out.valid = walk_q.valid;
    extract_out.capture_port = walk_q.capture_port;
    extract_out.length = walk_q.length;
    extract_out.depth = walk_q.depth;
    extract_out.esp = walk_q.esp;
    extract_out.fragment = walk_q.fragment;
    extract_out.id_overflow = walk_q.id_overflow;
    extract_out.id = walk_q.id;
    extract_out.id_kind = walk_q.id_kind;
    extract_out.flag = walk_q.flag;
    extract_out.reason = walk_q.reason;

    if (walk_q.ip_valid) begin
      extract_out.ipv6 = walk_q.ipv6;
      extract_out.ip_offset = walk_q.ip_offset;
      extract_out.l4_offset = walk_q.l4_offset;
    end

    if (tuple) begin
      extract_out.tuple = 1'b1;
      extract_out.protocol = walk_q.protocol;
      extract_out.source_address = walk_q.ipv6 ? ipv6_source : ipv4_source;
      extract_out.destination_address = walk_q.ipv6 ? ipv6_destination : ipv4_destination;
    end

    if (ports_wanted & ports_fit) begin
      extract_out.ports = 1'b1;
      extract_out.source_port = {port_q[0], port_q[1]};
      extract_out.destination_port = {port_q[2], port_q[3]};
    end

    // only a walk that is not flagged yet takes a reason here
    if (~walk_q.flag) begin
      if (ports_wanted & ~ports_fit) begin
        extract_out.flag = 1'b1;
        extract_out.reason = REASON_TRANSPORT;
      end else if (walk_q.ip_valid & extension_protocol) begin
        extract_out.flag = 1'b1;
        extract_out.reason = REASON_EXTENSION;
      end
    end
  end

endmodule
