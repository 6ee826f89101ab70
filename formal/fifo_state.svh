`define SAME(name) (`FIRST.name == `SECOND.name)

  // registers of two copies of ingress_fifo, hold_b_valid apart
  logic        control_same;
  logic        data_same;
  logic [63:0] side_same;
  logic        state_same;

  assign control_same = `SAME(phase) && `SAME(beat_index) && `SAME(next_window) &&
    `SAME(head_window) && `SAME(open_address) && `SAME(s_axis_tready) && `SAME(input_valid) &&
    `SAME(input_last) && `SAME(input_user) && `SAME(input_beat) && `SAME(input_address) &&
    `SAME(hold_a_valid) && `SAME(hold_a_address) && `SAME(hold_b_address) && `SAME(open_user) &&
    `SAME(closed_windows) && `SAME(count_valid) && `SAME(count_last) && `SAME(count_first) &&
    `SAME(count_address) && `SAME(count_groups[0]) && `SAME(count_groups[1]) &&
    `SAME(count_groups[2]) && `SAME(count_groups[3]) && `SAME(length_sum) &&
    `SAME(window_present) && `SAME(window_capture_port) && `SAME(window_overlong) &&
    `SAME(window_two_beat);

  assign data_same = `SAME(input_data) && `SAME(input_keep) && `SAME(hold_a_data) &&
    `SAME(hold_b_data);

  for (genvar entry = 0; entry < 64; entry++) begin : g_side
    assign side_same[entry] = `SAME(side_capture[entry]) && `SAME(side_overlong[entry]) &&
      `SAME(side_two_beat[entry]) && `SAME(side_length[entry]);
  end

  assign state_same = control_same && data_same && &side_same;

  // ports of the window banks
  logic bank_a_same;
  logic bank_b_same;

  assign bank_a_same = `SAME(bank_a_write) && `SAME(bank_a_read) && `SAME(bank_a_address) &&
    `SAME(bank_a_write_data);
  assign bank_b_same = `SAME(bank_b_write) && `SAME(bank_b_read) && `SAME(bank_b_address) &&
    `SAME(bank_b_write_data);
