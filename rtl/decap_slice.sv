module decap_slice #(
  parameter int STAGES = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_axil_aclk,
  input  logic         s_axil_aresetn,

  input  logic [511:0] s_axis_tdata,
  input  logic [63:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [511:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic core_reset;
  logic core_ready;
  logic axil_reset;
  logic axil_ready;
  logic core_axil_reset;
  logic core_axil_ready;
  logic access_ready;

  logic ingress_tready;
  logic window_accepted;
  logic [511:0] bank_a_data;
  logic [511:0] bank_b_data;
  logic window_present;
  logic [7:0] window_length;
  logic window_capture_port;
  logic window_overlong;

  decap_pkg::class_entry_t [15:0] class_entries;
  logic class_write;
  logic [3:0] class_index;
  logic [3:0] class_strobe;
  decap_pkg::class_entry_t class_data;

  logic [STAGES-1:0] desc_we;
  logic [6:0] desc_addr;
  logic [63:0] desc_wdata;

  decap_pkg::walk_t walk [STAGES + 1];
  logic [1023:0] window [STAGES + 1];
  decap_pkg::extract_t extract;
  logic [511:0] record;
  logic record_valid;

  logic output_tvalid;
  logic advance_decision;
  logic record_taken;
  logic record_flagged;
  logic stall;

  logic advance_ingress;
  logic advance_entry;
  logic [STAGES-1:0] advance_stage;
  logic advance_extract;

  logic awready;
  logic wready;
  logic bvalid;
  logic arready;
  logic rvalid;

  // resets
  reset_sync u_core_reset (
    .clk(clk),
    .reset_in_n(rst_n),
    .test_mode(test_mode),
    .reset(core_reset),
    .ready(core_ready)
  );

  reset_sync u_axil_reset (
    .clk(s_axil_aclk),
    .reset_in_n(s_axil_aresetn),
    .test_mode(test_mode),
    .reset(axil_reset),
    .ready(axil_ready)
  );

  // the core reset gets a second synchronizer on s_axil_aclk for the AXI4-Lite
  // ready outputs, because the core's own ready can rise at a clk edge in
  // mid-period and leave no time for the 900 ps output budget
  reset_sync u_core_axil_reset (
    .clk(s_axil_aclk),
    .reset_in_n(rst_n),
    .test_mode(test_mode),
    .reset(core_axil_reset),
    .ready(core_axil_ready)
  );

  // handshake gating
  // the inputs of each handshake are gated like its outputs, so the logic
  // inside sees only the transfers that take place at the port
  assign access_ready = axil_ready && core_axil_ready;
  assign s_axis_tready = ingress_tready && core_ready;
  assign m_axis_tvalid = output_tvalid && core_ready;
  assign s_axil_awready = awready && access_ready;
  assign s_axil_wready = wready && access_ready;
  assign s_axil_arready = arready && access_ready;
  assign s_axil_bvalid = bvalid && axil_ready;
  assign s_axil_rvalid = rvalid && axil_ready;

  // advance copies, one per element
  always_ff @(posedge clk) begin
    advance_ingress <= advance_decision;
    advance_entry <= advance_decision;
    advance_stage <= {STAGES{advance_decision}};
    advance_extract <= advance_decision;
  end

  // window path
  ingress_fifo u_ingress (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .advance(advance_ingress),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid && core_ready),
    .s_axis_tready(ingress_tready),
    .window_accepted(window_accepted),
    .bank_a_data(bank_a_data),
    .bank_b_data(bank_b_data),
    .window_present(window_present),
    .window_length(window_length),
    .window_capture_port(window_capture_port),
    .window_overlong(window_overlong)
  );

  entry_stage u_entry (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .advance(advance_entry),
    .bank_a_data(bank_a_data),
    .bank_b_data(bank_b_data),
    .window_present(window_present),
    .window_length(window_length),
    .window_capture_port(window_capture_port),
    .window_overlong(window_overlong),
    .class_table(class_entries),
    .walk_out(walk[0]),
    .window_out(window[0])
  );

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    parse_stage #(
      .LAST(stage == STAGES)
    ) u_stage (
      .clk(clk),
      .reset(core_reset),
      .scan_en(scan_en),
      .advance(advance_stage[stage - 1]),
      .walk_in(walk[stage - 1]),
      .window_in(window[stage - 1]),
      .class_table(class_entries),
      .desc_we(desc_we[stage - 1]),
      .desc_addr(desc_addr),
      .desc_wdata(desc_wdata),
      .walk_out(walk[stage]),
      .window_out(window[stage])
    );
  end

  inner_extractor u_extractor (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .advance(advance_extract),
    .walk_in(walk[STAGES]),
    .window_in(window[STAGES]),
    .extract_out(extract)
  );

  flow_hash u_hash (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .extract_in(extract),
    .record(record),
    .record_valid(record_valid)
  );

  record_output u_output (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .record(record),
    .record_valid(record_valid),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(output_tvalid),
    .m_axis_tready(m_axis_tready && core_ready),
    .advance(advance_decision),
    .record_taken(record_taken),
    .record_flagged(record_flagged),
    .stall(stall)
  );

  // control
  control_regs #(
    .STAGES(STAGES)
  ) u_control (
    .clk(clk),
    .core_reset(core_reset),
    .axil_clk(s_axil_aclk),
    .axil_reset(axil_reset),
    .scan_en(scan_en),
    .s_axil_awaddr(s_axil_awaddr[11:2]),
    .s_axil_awvalid(s_axil_awvalid && access_ready),
    .s_axil_awready(awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid && access_ready),
    .s_axil_wready(wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(bvalid),
    .s_axil_bready(s_axil_bready && axil_ready),
    .s_axil_araddr(s_axil_araddr[11:2]),
    .s_axil_arvalid(s_axil_arvalid && access_ready),
    .s_axil_arready(arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(rvalid),
    .s_axil_rready(s_axil_rready && axil_ready),
    .class_table(class_entries),
    .class_write(class_write),
    .class_index(class_index),
    .class_strobe(class_strobe),
    .class_data(class_data),
    .desc_we(desc_we),
    .desc_addr(desc_addr),
    .desc_wdata(desc_wdata),
    .window_accepted(window_accepted),
    .record_taken(record_taken),
    .record_flagged(record_flagged),
    .stall(stall)
  );

  class_table u_class_table (
    .clk(s_axil_aclk),
    .scan_en(scan_en),
    .write_enable(class_write),
    .write_index(class_index),
    .write_strobe(class_strobe),
    .write_data(class_data),
    .entries(class_entries)
  );

  // scan chains are stitched after placement
  assign scan_out = 16'd0;

endmodule
