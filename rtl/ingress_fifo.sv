module ingress_fifo (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         advance,
  input  logic [511:0] s_axis_tdata,
  input  logic [63:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic         window_accepted,
  output logic [511:0] bank_a_data,
  output logic [511:0] bank_b_data,
  output logic         window_present,
  output logic [7:0]   window_length,
  output logic         window_capture_port,
  output logic         window_overlong
);

  localparam logic [1:0] BEAT_FIRST = 2'd0;
  localparam logic [1:0] BEAT_SECOND = 2'd1;
  localparam logic [1:0] BEAT_DROPPED = 2'd2;

  logic [1:0]   phase;
  logic [1:0]   phase_next;
  logic         bank_a_free;
  logic         bank_b_free;

  logic [6:0]   next_window;
  logic [6:0]   next_window_next;
  logic [6:0]   head_window;
  logic [6:0]   head_window_next;
  logic [6:0]   closed_windows;
  logic         full_next;

  logic [1:0]   beat_index;
  logic [1:0]   beat_index_next;
  logic [5:0]   open_address;
  logic         open_user;
  logic         accept;
  logic         ready_next;

  logic         input_valid;
  logic         input_valid_next;
  logic         input_clk;
  logic [511:0] input_data;
  logic [63:0]  input_keep;
  logic         input_last;
  logic         input_user;
  logic [1:0]   input_beat;
  logic [1:0]   input_beat_next;
  logic [5:0]   input_address;
  logic [511:0] input_masked;
  logic         input_moves;
  logic         input_moves_next;
  logic         input_to_bank_a;
  logic         input_to_bank_b;
  logic         input_closes;

  logic         hold_a_valid;
  logic         hold_a_valid_next;
  logic         hold_a_load;
  logic         hold_a_clk;
  logic [511:0] hold_a_data;
  logic [5:0]   hold_a_address;
  logic         hold_b_valid;
  logic         hold_b_valid_next;
  logic         hold_b_load;
  logic         hold_b_clk;
  logic [511:0] hold_b_data;
  logic [5:0]   hold_b_address;

  logic         bank_a_write;
  logic         bank_a_read;
  logic [5:0]   bank_a_address;
  logic [511:0] bank_a_write_data;
  logic [511:0] bank_a_out;
  logic         bank_b_write;
  logic         bank_b_read;
  logic [5:0]   bank_b_address;
  logic [511:0] bank_b_write_data;
  logic [511:0] bank_b_out;

  logic [4:0]   group_count [4];
  logic         count_valid;
  logic         count_last;
  logic         count_first;
  logic [5:0]   count_address;
  logic [4:0]   count_groups [4];
  logic [6:0]   beat_length;
  logic [7:0]   length_total;
  logic [7:0]   length_sum;

  logic         side_capture [64];
  logic         side_overlong [64];
  logic         side_two_beat [64];
  logic [7:0]   side_length [64];

  logic         head_ready;
  logic         window_two_beat;
  logic         pop;

  // slot phase
  assign phase_next = (phase == 2'd2) ? 2'd0 : phase + 2'd1;

  always_ff @(posedge clk) begin
    if (reset)
      phase <= 2'd0;
    else
      phase <= phase_next;
  end

  // bank A is read at the end of phase 0 and bank B at the end of phase 1,
  // so each bank is written only in the other two cycles of a slot
  assign bank_a_free = phase != 2'd0;
  assign bank_b_free = phase != 2'd1;

  // input acceptance
  always_comb begin
    case (input_beat)
      BEAT_FIRST: input_moves = !hold_a_valid || bank_a_free;
      BEAT_SECOND: input_moves = !hold_b_valid || bank_b_free;
      default: input_moves = 1'b1;
    endcase
  end

  assign accept = s_axis_tvalid && s_axis_tready;
  assign window_accepted = accept && s_axis_tlast;

  always_comb begin
    if (accept && s_axis_tlast)
      beat_index_next = BEAT_FIRST;
    else if (accept && beat_index != BEAT_DROPPED)
      beat_index_next = beat_index + 2'd1;
    else
      beat_index_next = beat_index;
  end

  assign next_window_next = (accept && beat_index == BEAT_FIRST) ? next_window + 7'd1 : next_window;
  assign head_window_next = pop ? head_window + 7'd1 : head_window;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_index <= BEAT_FIRST;
      next_window <= 7'd0;
      head_window <= 7'd0;
    end
    else begin
      beat_index <= beat_index_next;
      next_window <= next_window_next;
      head_window <= head_window_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && beat_index == BEAT_FIRST)
      open_address <= next_window[5:0];
  end

  // tready is registered for the port budget, so it is computed from the
  // state that this edge will leave
  always_comb begin
    case (input_beat_next)
      BEAT_FIRST: input_moves_next = !hold_a_valid_next || phase_next != 2'd0;
      BEAT_SECOND: input_moves_next = !hold_b_valid_next || phase_next != 2'd1;
      default: input_moves_next = 1'b1;
    endcase
  end

  assign full_next = (next_window_next[6] != head_window_next[6]) && (next_window_next[5:0] == head_window_next[5:0]);
  assign ready_next = (!input_valid_next || input_moves_next) && (beat_index_next != BEAT_FIRST || !full_next);

  always_ff @(posedge clk) begin
    if (reset)
      s_axis_tready <= 1'b1;
    else
      s_axis_tready <= ready_next;
  end

  // input register
  always_comb begin
    if (accept)
      input_valid_next = 1'b1;
    else if (input_moves)
      input_valid_next = 1'b0;
    else
      input_valid_next = input_valid;
  end

  assign input_beat_next = accept ? beat_index : input_beat;

  always_ff @(posedge clk) begin
    if (reset)
      input_valid <= 1'b0;
    else
      input_valid <= input_valid_next;
  end

  clock_gate u_input_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= s_axis_tdata;
    input_keep <= s_axis_tkeep;
    input_last <= s_axis_tlast;
    input_user <= s_axis_tuser;
    input_beat <= beat_index;
    input_address <= (beat_index == BEAT_FIRST) ? next_window[5:0] : open_address;
  end

  always_comb begin
    for (int byte_index = 0; byte_index < 64; byte_index++)
      input_masked[8 * byte_index +: 8] = input_keep[byte_index] ? input_data[8 * byte_index +: 8] : 8'd0;
  end

  assign input_to_bank_a = input_valid && input_beat == BEAT_FIRST && bank_a_free && !hold_a_valid;
  assign input_to_bank_b = input_valid && input_beat == BEAT_SECOND && bank_b_free && !hold_b_valid;
  assign input_closes = input_valid && input_moves && input_last;

  // holding registers
  assign hold_a_load = input_valid && input_beat == BEAT_FIRST && input_moves && !input_to_bank_a;
  assign hold_b_load = input_valid && input_beat == BEAT_SECOND && input_moves && !input_to_bank_b;

  assign hold_a_valid_next = hold_a_load || (hold_a_valid && !bank_a_free);
  assign hold_b_valid_next = hold_b_load || (hold_b_valid && !bank_b_free);

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_a_valid <= 1'b0;
      hold_b_valid <= 1'b0;
    end
    else begin
      hold_a_valid <= hold_a_valid_next;
      hold_b_valid <= hold_b_valid_next;
    end
  end

  clock_gate u_hold_a_gate (
    .clk(clk),
    .enable(hold_a_load),
    .test_enable(scan_en),
    .gated_clk(hold_a_clk)
  );

  always_ff @(posedge hold_a_clk) begin
    hold_a_data <= input_masked;
    hold_a_address <= input_address;
  end

  clock_gate u_hold_b_gate (
    .clk(clk),
    .enable(hold_b_load),
    .test_enable(scan_en),
    .gated_clk(hold_b_clk)
  );

  always_ff @(posedge hold_b_clk) begin
    hold_b_data <= input_masked;
    hold_b_address <= input_address;
  end

  // bank A, beat 0 of every window
  assign bank_a_write = (hold_a_valid && bank_a_free) || input_to_bank_a;
  assign bank_a_read = phase == 2'd0 && head_ready;
  assign bank_a_write_data = hold_a_valid ? hold_a_data : input_masked;

  always_comb begin
    if (!bank_a_free)
      bank_a_address = head_window[5:0];
    else if (hold_a_valid)
      bank_a_address = hold_a_address;
    else
      bank_a_address = input_address;
  end

  sram_window u_bank_a (
    .clk(clk),
    .chip_enable(bank_a_write || bank_a_read),
    .write_enable(bank_a_write),
    .address(bank_a_address),
    .write_data(bank_a_write_data),
    .read_data(bank_a_out)
  );

  // bank B, beat 1 of two-beat windows
  assign bank_b_write = (hold_b_valid && bank_b_free) || input_to_bank_b;
  assign bank_b_read = phase == 2'd1 && window_present && window_two_beat;
  assign bank_b_write_data = hold_b_valid ? hold_b_data : input_masked;

  always_comb begin
    if (!bank_b_free)
      bank_b_address = head_window[5:0];
    else if (hold_b_valid)
      bank_b_address = hold_b_address;
    else
      bank_b_address = input_address;
  end

  sram_window u_bank_b (
    .clk(clk),
    .chip_enable(bank_b_write || bank_b_read),
    .write_enable(bank_b_write),
    .address(bank_b_address),
    .write_data(bank_b_write_data),
    .read_data(bank_b_out)
  );

  // bank B is not written for a one-beat window, so its stale output is masked
  assign bank_a_data = bank_a_out;
  assign bank_b_data = window_two_beat ? bank_b_out : 512'd0;

  // window close
  always_ff @(posedge clk) begin
    if (input_valid && input_moves && input_beat == BEAT_FIRST)
      open_user <= input_user;
  end

  always_ff @(posedge clk) begin
    if (reset)
      closed_windows <= 7'd0;
    else if (input_closes)
      closed_windows <= closed_windows + 7'd1;
  end

  always_ff @(posedge clk) begin
    if (input_closes) begin
      side_capture[input_address] <= (input_beat == BEAT_FIRST) ? input_user : open_user;
      side_overlong[input_address] <= input_beat == BEAT_DROPPED;
      side_two_beat[input_address] <= input_beat != BEAT_FIRST;
    end
  end

  // valid length, counted over two cycles
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      group_count[group] = 5'd0;
      for (int bit_index = 0; bit_index < 16; bit_index++)
        group_count[group] = group_count[group] + 5'(input_keep[16 * group + bit_index]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      count_valid <= 1'b0;
    else
      count_valid <= input_valid && input_moves;
  end

  always_ff @(posedge clk) begin
    if (input_valid && input_moves) begin
      count_last <= input_last;
      count_first <= input_beat == BEAT_FIRST;
      count_address <= input_address;
      for (int group = 0; group < 4; group++)
        count_groups[group] <= (input_beat == BEAT_DROPPED) ? 5'd0 : group_count[group];
    end
  end

  always_comb begin
    beat_length = 7'd0;
    for (int group = 0; group < 4; group++)
      beat_length = beat_length + 7'(count_groups[group]);
  end

  assign length_total = (count_first ? 8'd0 : length_sum) + 8'(beat_length);

  always_ff @(posedge clk) begin
    if (count_valid)
      length_sum <= length_total;
  end

  // the length of a window closed at a slot boundary lands one cycle later,
  // which is still before the entry stage takes it at the end of phase 1
  always_ff @(posedge clk) begin
    if (count_valid && count_last)
      side_length[count_address] <= length_total;
  end

  assign window_length = side_length[head_window[5:0]];

  // head window
  // a closed head window is complete in both banks, because hold B fills only
  // in phase 1 and drains in phase 2, and a beat 0 kept in hold A over a slot
  // boundary always has an older window ahead of it
  assign head_ready = closed_windows != head_window;

  always_ff @(posedge clk) begin
    if (reset)
      window_present <= 1'b0;
    else if (phase == 2'd0)
      window_present <= head_ready;
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd0) begin
      window_capture_port <= side_capture[head_window[5:0]];
      window_overlong <= side_overlong[head_window[5:0]];
      window_two_beat <= side_two_beat[head_window[5:0]];
    end
  end

  assign pop = phase == 2'd2 && advance && window_present;

endmodule
