module parse_stage #(
  parameter bit LAST = 1'b0
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic advance,
  input  decap_pkg::walk_t walk_in,
  input  logic [1023:0] window_in,
  input  decap_pkg::class_entry_t [15:0] class_table,
  input  logic desc_we,
  input  logic [6:0] desc_addr,
  input  logic [63:0] desc_wdata,
  output decap_pkg::walk_t walk_out,
  output logic [1023:0] window_out
);

  import decap_pkg::*;

  localparam int FIELD_PROTOCOL = 0;
  localparam int FIELD_WORD = 1;
  localparam int FIELD_GTP_NEXT = 2;
  localparam int FIELD_PORTS = 3;
  localparam int FIELD_BYTE = 4;

  logic [1:0] phase;
  logic load;
  logic input_clock;
  logic view_clock;
  logic field_clock;
  walk_t walk_q;
  logic [1023:0] window_q;
  logic active;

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

  assign active = walk_q.valid & ~walk_q.done;
  assign window_out = window_q;

  // cycle 0: descriptor read and header view
  logic sram_ce;
  logic [6:0] sram_address;
  logic [63:0] sram_data;
  logic [1023:0] shifted;
  logic [31:0][7:0] view_next;
  logic [31:0][7:0] view_q;

  assign sram_ce = desc_we | (active & (phase == 2'd0));
  assign sram_address = desc_we ? desc_addr : walk_q.address;

  sram_descriptor descriptors (
    .clk(clk),
    .ce(sram_ce),
    .we(desc_we),
    .address(sram_address),
    .write_data(desc_wdata),
    .read_data(sram_data)
  );

  // byte shifter, largest step first so that later steps stay narrow
  always_comb begin
    shifted = window_q;
    for (int step = 6; step >= 0; step--) begin
      if (walk_q.offset[step])
        shifted = shifted >> (8 << step);
    end
    view_next = shifted[255:0] & {256{~walk_q.offset[7]}};
  end

  clock_gate view_gate (
    .clk(clk),
    .enable(active & (phase == 2'd0)),
    .test_enable(scan_en),
    .gated_clk(view_clock)
  );

  always_ff @(posedge view_clock) begin
    view_q <= view_next;
  end

  // cycle 1: field selects
  descriptor_t descriptor;
  logic [3:0] version;
  logic want_ipv4;
  logic want_ipv6;
  logic is_fragment_header;
  logic is_extension_header;
  logic ip_header;
  logic ip_error;
  logic reserved_code;
  logic [7:0] flags;
  logic [2:0] flags_after;
  logic must_be_zero_error;
  logic override;
  logic [18:0][7:0] place_bytes;
  logic [3:0][7:0] next_bytes;
  logic [7:0] gtp_words;
  logic [7:0] gtp_next;
  logic [7:0] ip_protocol;
  logic gtp_error;
  logic [4:0] field_select;
  logic [5:0] primary_kinds;
  logic [3:0][7:0] id_near;
  logic [3:0][7:0] id_far;
  logic id_shift;
  logic [31:0] id_word;
  logic id_capture;
  logic marker_zero;
  logic [11:0] header_base;
  logic [2:0] length_mode;
  logic [7:0] masked_flags;
  logic [2:0] low_count;
  logic [2:0] high_count;
  logic fragment_hit;

  assign descriptor = descriptor_t'(sram_data);
  assign version = view_q[0][7:4];

  // header kind
  assign want_ipv4 = (descriptor.ip_kind == 3'd1) | ((descriptor.ip_kind == 3'd3) & (version == 4'd4));
  assign want_ipv6 = (descriptor.ip_kind == 3'd2) | ((descriptor.ip_kind == 3'd3) & (version == 4'd6));
  assign is_fragment_header = descriptor.ip_kind == 3'd4;
  assign is_extension_header = descriptor.ip_kind == 3'd5;
  assign ip_header = want_ipv4 | want_ipv6 | is_fragment_header | is_extension_header;
  assign ip_error = (want_ipv4 & ((version != 4'd4) | (view_q[0][3:0] < 4'd5)))
                  | (want_ipv6 & (version != 4'd6))
                  | ((descriptor.ip_kind == 3'd3) & (version != 4'd4) & (version != 4'd6));
  assign reserved_code = (descriptor.len_mode == 3'd7)
                       | (descriptor.ip_kind[2:1] == 2'b11)
                       | (descriptor.nxt_kind == 3'd7)
                       | (descriptor.terminal == 2'd3);

  // flag byte and must-be-zero bits
  assign flags = view_q[descriptor.flag_place];
  assign flags_after = view_q[3'(descriptor.flag_place) + 3'd1][2:0];
  assign must_be_zero_error = (|(flags & descriptor.mbz_mask)) | (descriptor.mbz_ver & (|flags_after));
  assign override = (descriptor.ovr_class != 4'd0) & (flags[descriptor.ovr_bit] == descriptor.ovr_sense);

  // next-protocol bytes, shifted by the place in four steps
  always_comb begin
    place_bytes = view_q[18:0];
    for (int step = 3; step >= 0; step--) begin
      if (descriptor.nxt_place[step])
        place_bytes = place_bytes >> (8 << step);
    end
    next_bytes = place_bytes[3:0];
  end

  assign gtp_words = view_q[0];

  always_comb begin
    case (gtp_words[1:0])
      2'd1: gtp_next = view_q[3];
      2'd2: gtp_next = view_q[7];
      2'd3: gtp_next = view_q[11];
      default: gtp_next = view_q[15];
    endcase
  end

  always_comb begin
    if (want_ipv4)
      ip_protocol = view_q[9];
    else if (want_ipv6)
      ip_protocol = view_q[6];
    else
      ip_protocol = view_q[0];
  end

  assign gtp_error = ~ip_header & (descriptor.nxt_kind == 3'd5) & ((gtp_words == 8'd0) | (gtp_words > 8'd4));

  // field kind and its place among the selects
  always_comb begin
    field_select = 5'b00000;
    primary_kinds = 6'b000000;
    if (ip_header) begin
      field_select[FIELD_PROTOCOL] = 1'b1;
      primary_kinds[KIND_IP_PROTOCOL] = descriptor.nxt_kind == 3'd2;
      primary_kinds[KIND_IP_INNER] = descriptor.nxt_kind == 3'd3;
    end else begin
      case (descriptor.nxt_kind)
        3'd1: begin
          field_select[FIELD_WORD] = 1'b1;
          primary_kinds[KIND_ETHERTYPE] = 1'b1;
        end
        3'd2: begin
          field_select[FIELD_BYTE] = 1'b1;
          primary_kinds[KIND_IP_PROTOCOL] = 1'b1;
        end
        3'd3: begin
          field_select[FIELD_BYTE] = 1'b1;
          primary_kinds[KIND_IP_INNER] = 1'b1;
        end
        3'd4: begin
          field_select[FIELD_BYTE] = 1'b1;
          primary_kinds[KIND_GTP_TYPE] = 1'b1;
        end
        3'd5: begin
          field_select[FIELD_GTP_NEXT] = 1'b1;
          primary_kinds[KIND_GTP_TYPE] = 1'b1;
        end
        3'd6: begin
          field_select[FIELD_PORTS] = 1'b1;
          primary_kinds[KIND_UDP_DESTINATION] = 1'b1;
        end
        default: ;
      endcase
    end
  end

  // identifier word, at its place or four bytes later
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      id_near[3 - i] = view_q[5'(descriptor.id_place) + 5'(i)];
      id_far[3 - i] = view_q[5'(descriptor.id_place) + 5'(i) + 5'd4];
    end
  end

  assign id_shift = descriptor.id_shift_en & flags[descriptor.id_shift_bit];
  assign id_word = id_shift ? id_far : id_near;
  assign marker_zero = {view_q[0], view_q[1], view_q[2], view_q[3]} == 32'd0;
  assign id_capture = (descriptor.id_kind >= 3'd1) & (descriptor.id_kind <= 3'd5)
                    & ~(descriptor.id_need_en & ~flags[descriptor.id_need_bit])
                    & ~((descriptor.terminal == 2'd2) & marker_zero);

  // fixed part of the header length, added to the offset
  // the ip sums need only the view, so they settle while the descriptor is read
  logic [11:0] offset_wide;
  logic [11:0] ipv4_base;
  logic [11:0] ipv6_base;
  logic [11:0] fragment_base;
  logic [11:0] extension_base;
  logic [11:0] fixed_base;
  logic fixed_header;

  assign offset_wide = {4'd0, walk_q.offset};
  assign ipv4_base = offset_wide + {6'd0, view_q[0][3:0], 2'b00};
  assign ipv6_base = offset_wide + 12'd40;
  assign fragment_base = offset_wide + 12'd8;
  assign extension_base = offset_wide + {1'd0, view_q[1], 3'b000} + 12'd8;
  assign fixed_base = offset_wide + {8'd0, descriptor.fixed_len, 1'b0};

  assign fixed_header = ~ip_header;
  assign length_mode = fixed_header ? descriptor.len_mode : 3'd0;
  assign header_base = ({12{want_ipv4}} & ipv4_base)
                     | ({12{want_ipv6}} & ipv6_base)
                     | ({12{is_fragment_header}} & fragment_base)
                     | ({12{is_extension_header}} & extension_base)
                     | ({12{fixed_header}} & fixed_base);

  assign masked_flags = flags & descriptor.len_mask;

  // set flags counted by nibble here, the two counts are added in cycle 2
  always_comb begin
    low_count = 3'd0;
    high_count = 3'd0;
    for (int i = 0; i < 4; i++) begin
      low_count = low_count + {2'd0, masked_flags[i]};
      high_count = high_count + {2'd0, masked_flags[4 + i]};
    end
  end

  assign fragment_hit = (want_ipv4 & (|{view_q[6][4:0], view_q[7]}))
                      | (is_fragment_header & (|{view_q[2], view_q[3][7:3]}));

  // cycle 1 registers
  logic [3:0][7:0] next_bytes_q;
  logic [7:0] gtp_next_q;
  logic [7:0] ip_protocol_q;
  logic [4:0] field_select_q;
  logic [5:0] primary_kinds_q;
  logic ip_error_q;
  logic reserved_code_q;
  logic gtp_error_q;
  logic must_be_zero_error_q;
  logic override_q;
  logic [3:0] override_class_q;
  logic [2:0] next_context_q;
  logic [1:0] terminal_q;
  logic [1:0] class0_action_q;
  logic [31:0] id_word_q;
  logic id_capture_q;
  logic [2:0] id_kind_q;
  logic ipv4_q;
  logic ipv6_q;
  logic [11:0] header_base_q;
  logic [7:0] masked_flags_q;
  logic [2:0] low_count_q;
  logic [2:0] high_count_q;
  logic [2:0] length_mode_q;
  logic fragment_q;
  logic marker_zero_q;

  clock_gate field_gate (
    .clk(clk),
    .enable(active & (phase == 2'd1)),
    .test_enable(scan_en),
    .gated_clk(field_clock)
  );

  always_ff @(posedge field_clock) begin
    next_bytes_q <= next_bytes;
    gtp_next_q <= gtp_next;
    ip_protocol_q <= ip_protocol;
    field_select_q <= field_select;
    primary_kinds_q <= primary_kinds;
    ip_error_q <= ip_error;
    reserved_code_q <= reserved_code;
    gtp_error_q <= gtp_error;
    must_be_zero_error_q <= must_be_zero_error;
    override_q <= override;
    override_class_q <= descriptor.ovr_class;
    next_context_q <= descriptor.next_ctx;
    terminal_q <= descriptor.terminal;
    class0_action_q <= descriptor.class0;
    id_word_q <= id_word;
    id_capture_q <= id_capture;
    id_kind_q <= descriptor.id_kind;
    ipv4_q <= want_ipv4;
    ipv6_q <= want_ipv6;
    header_base_q <= header_base;
    masked_flags_q <= masked_flags;
    low_count_q <= low_count;
    high_count_q <= high_count;
    length_mode_q <= length_mode;
    fragment_q <= fragment_hit;
    marker_zero_q <= marker_zero;
  end

  // cycle 2: field to classify
  logic [15:0] primary_value;
  logic [15:0] secondary_value;

  assign primary_value = ({16{field_select_q[FIELD_PROTOCOL]}} & {8'h00, ip_protocol_q})
                       | ({16{field_select_q[FIELD_WORD]}} & {next_bytes_q[0], next_bytes_q[1]})
                       | ({16{field_select_q[FIELD_GTP_NEXT]}} & {8'h00, gtp_next_q})
                       | ({16{field_select_q[FIELD_PORTS]}} & {next_bytes_q[2], next_bytes_q[3]})
                       | ({16{field_select_q[FIELD_BYTE]}} & {8'h00, next_bytes_q[0]});
  assign secondary_value = {next_bytes_q[0], next_bytes_q[1]};

  // class match, lowest entry wins
  logic [15:0] primary_hits;
  logic [15:0] secondary_hits;
  logic [15:0] primary_first;
  logic [15:0] secondary_first;
  logic [3:0] primary_class;
  logic [3:0] secondary_class;
  logic table_hit;
  logic [3:0] found_class;
  logic class_zero;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      primary_hits[i] = (class_table[i].class_id != 4'd0)
                      & (|(class_table[i].kinds & primary_kinds_q))
                      & (class_table[i].value == primary_value);
      secondary_hits[i] = (class_table[i].class_id != 4'd0)
                        & class_table[i].kinds[KIND_UDP_SOURCE]
                        & field_select_q[FIELD_PORTS]
                        & (class_table[i].value == secondary_value);
    end
  end

  always_comb begin
    primary_class = 4'd0;
    secondary_class = 4'd0;
    for (int i = 0; i < 16; i++) begin
      primary_first[i] = primary_hits[i] & ~(|(primary_hits & ((16'd1 << i) - 16'd1)));
      secondary_first[i] = secondary_hits[i] & ~(|(secondary_hits & ((16'd1 << i) - 16'd1)));
      primary_class = primary_class | (class_table[i].class_id & {4{primary_first[i]}});
      secondary_class = secondary_class | (class_table[i].class_id & {4{secondary_first[i]}});
    end
  end

  assign table_hit = |{primary_hits, secondary_hits};
  assign found_class = override_q ? override_class_q : ((|primary_hits) ? primary_class : secondary_class);
  assign class_zero = ~override_q & ~table_hit;

  // variable length and window test
  logic [3:0] flag_count;
  logic [11:0] variable_length;
  logic [12:0] header_end;
  logic window_error;

  assign flag_count = {1'b0, low_count_q} + {1'b0, high_count_q};

  always_comb begin
    case (length_mode_q)
      3'd1: variable_length = {4'd0, masked_flags_q};
      3'd2: variable_length = {3'd0, masked_flags_q, 1'b0};
      3'd3: variable_length = {2'd0, masked_flags_q, 2'b00};
      3'd4: variable_length = {1'd0, masked_flags_q, 3'b000};
      3'd5: variable_length = {6'd0, flag_count, 2'b00};
      3'd6: variable_length = {9'd0, |masked_flags_q, 2'b00};
      default: variable_length = 12'd0;
    endcase
  end

  assign header_end = {1'b0, header_base_q} + {1'b0, variable_length};
  assign window_error = header_end > {5'd0, walk_q.length};

  // tests in the order of the walk, the first failure wins
  logic test_error;
  logic [3:0] test_reason;

  always_comb begin
    test_error = 1'b1;
    if (ip_error_q)
      test_reason = REASON_IP_HEADER;
    else if (reserved_code_q)
      test_reason = REASON_DESCRIPTOR;
    else if (gtp_error_q)
      test_reason = REASON_GTP_EXTENSION;
    else if (window_error)
      test_reason = REASON_PAST_WINDOW;
    else if (must_be_zero_error_q)
      test_reason = REASON_MUST_BE_ZERO;
    else begin
      test_error = 1'b0;
      test_reason = REASON_NONE;
    end
  end

  // end of the walk
  logic terminal_end;
  logic class0_end;
  logic class0_flag;
  logic proceed;
  logic esp;
  logic [31:0] id_value;

  assign terminal_end = terminal_q != 2'd0;
  assign class0_end = class_zero & (class0_action_q != 2'd0);
  assign class0_flag = class0_end & class0_action_q[1] & ~terminal_end & ~fragment_q;
  assign proceed = ~fragment_q & ~terminal_end & ~class0_end;
  assign esp = (terminal_q == 2'd2) & ~marker_zero_q & ~fragment_q;

  always_comb begin
    case (id_kind_q)
      3'd1: id_value = {8'd0, id_word_q[31:8]};
      3'd4: id_value = {12'd0, id_word_q[31:12]};
      default: id_value = id_word_q;
    endcase
  end

  // walk update
  always_comb begin
    walk_out = walk_q;
    if (active) begin
      if (test_error | class0_flag) begin
        walk_out.done = 1'b1;
        walk_out.flag = 1'b1;
        walk_out.reason = test_error ? test_reason : REASON_DESCRIPTOR;
      end else begin
        walk_out.depth = walk_q.depth + 4'd1;
        walk_out.offset = header_end[7:0];
        walk_out.address = {next_context_q, found_class};
        walk_out.fragment = fragment_q;
        walk_out.esp = esp;
        walk_out.done = ~proceed | LAST;
        if (LAST & proceed) begin
          walk_out.flag = 1'b1;
          walk_out.reason = REASON_TOO_DEEP;
        end

        // ip record
        if (ipv4_q | ipv6_q) begin
          walk_out.ip_valid = 1'b1;
          walk_out.ipv6 = ipv6_q;
          walk_out.ip_offset = walk_q.offset;
        end
        if (field_select_q[FIELD_PROTOCOL]) begin
          walk_out.protocol = ip_protocol_q;
          walk_out.l4_offset = header_end[7:0];
        end

        // identifier slots
        if (id_capture_q) begin
          if (walk_q.id_count == 2'd3)
            walk_out.id_overflow = 1'b1;
          else begin
            walk_out.id[walk_q.id_count] = id_value;
            walk_out.id_kind[walk_q.id_count] = id_kind_q;
            walk_out.id_count = walk_q.id_count + 2'd1;
          end
        end
      end
    end
  end

endmodule
