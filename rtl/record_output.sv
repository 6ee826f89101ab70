module record_output (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [511:0] record,
  input  logic         record_valid,
  output logic [511:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         advance,
  output logic         record_taken,
  output logic         record_flagged,
  output logic         stall
);

  logic [1:0]   phase;
  logic         arrive;
  logic         first_load;
  logic         first_clk;
  logic         second_valid;
  logic         second_load;
  logic         second_clk;
  logic [511:0] second_record;

  // slot phase
  always_ff @(posedge clk) begin
    if (reset)
      phase <= 2'd0;
    else if (phase == 2'd2)
      phase <= 2'd0;
    else
      phase <= phase + 2'd1;
  end

  assign record_taken = m_axis_tvalid && m_axis_tready;
  assign record_flagged = record_taken && m_axis_tdata[32];
  assign stall = m_axis_tvalid && !m_axis_tready;
  assign arrive = phase == 2'd2 && advance && record_valid;

  // advance decision
  // registered two cycles before its boundary, so it asks only for a free
  // entry after this edge, which stays free whatever m_axis_tready does
  always_ff @(posedge clk) begin
    if (reset)
      advance <= 1'b1;
    else if (phase == 2'd0)
      advance <= !(second_valid && !record_taken);
  end

  // two-entry buffer
  assign first_load = second_valid ? record_taken : arrive && (record_taken || !m_axis_tvalid);
  assign second_load = arrive && (second_valid ? record_taken : m_axis_tvalid && !record_taken);

  always_ff @(posedge clk) begin
    if (reset)
      m_axis_tvalid <= 1'b0;
    else
      m_axis_tvalid <= second_valid || arrive || (m_axis_tvalid && !record_taken);
  end

  always_ff @(posedge clk) begin
    if (reset)
      second_valid <= 1'b0;
    else if (second_valid)
      second_valid <= !record_taken || arrive;
    else
      second_valid <= m_axis_tvalid && !record_taken && arrive;
  end

  clock_gate u_first_gate (
    .clk(clk),
    .enable(first_load),
    .test_enable(scan_en),
    .gated_clk(first_clk)
  );

  always_ff @(posedge first_clk) begin
    m_axis_tdata <= second_valid ? second_record : record;
  end

  clock_gate u_second_gate (
    .clk(clk),
    .enable(second_load),
    .test_enable(scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_record <= record;
  end

endmodule
