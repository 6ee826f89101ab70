module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 48;
  localparam real CLK_HIGH_NS = 0.454;
  localparam real CLK_LOW_NS = 0.455;

  // design ports, every input idle
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axil_aclk = 1'b0;
  logic s_axil_aresetn = 1'b0;

  wire s_axis_tready;
  wire [511:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire s_axil_awready;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  wire [15:0] scan_out;

  decap_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axil_aclk(s_axil_aclk),
    .s_axil_aresetn(s_axil_aresetn),
    .s_axis_tdata('0),
    .s_axis_tkeep('0),
    .s_axis_tlast(1'b0),
    .s_axis_tuser(1'b0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b0),
    .s_axil_awaddr('0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata('0),
    .s_axil_wstrb('0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(1'b0),
    .s_axil_araddr('0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(1'b0),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // s_axil_aclk rises at every second rising edge of clk
  initial
    forever begin
      #(CLK_LOW_NS);
      clk = 1'b1;
      s_axil_aclk = !s_axil_aclk;
      #(CLK_HIGH_NS);
      clk = 1'b0;
    end

  // control outputs, in the order of the names below
  localparam int OUTPUTS = 10;
  localparam int HANDSHAKES = 7;
  localparam string NAMES [OUTPUTS] = '{
    "s_axis_tready", "m_axis_tvalid", "s_axil_awready", "s_axil_wready", "s_axil_arready",
    "s_axil_bvalid", "s_axil_rvalid", "s_axil_bresp", "s_axil_rresp", "scan_out"
  };

  function automatic logic [15:0] control_output(input int index);
    case (index)
      0: return 16'(s_axis_tready);
      1: return 16'(m_axis_tvalid);
      2: return 16'(s_axil_awready);
      3: return 16'(s_axil_wready);
      4: return 16'(s_axil_arready);
      5: return 16'(s_axil_bvalid);
      6: return 16'(s_axil_rvalid);
      7: return 16'(s_axil_bresp);
      8: return 16'(s_axil_rresp);
      default: return scan_out;
    endcase
  endfunction

  int high_in_reset [OUTPUTS];
  int unknown_in_reset [OUTPUTS];
  int unknown_after [OUTPUTS];
  int first_unknown [OUTPUTS];
  int passed = 0;
  int failed = 0;
  int judged = OUTPUTS;
  string view = "design";

  initial begin
    if (!$value$plusargs("view=%s", view))
      view = "design";

    // in a netlist with stitched chains scan_out is the last flop of each chain, which no reset
    // sets and which is no control output in functional mode, so it is left out and said so
    if ($test$plusargs("chains"))
      judged = OUTPUTS - 1;
    for (int index = 0; index < OUTPUTS; index++)
      first_unknown[index] = -1;

    // both resets asserted, outputs sampled at each falling edge of clk
    repeat (RESET_CYCLES) begin
      @(negedge clk);
      for (int index = 0; index < HANDSHAKES; index++) begin
        logic value;
        value = control_output(index)[0];
        if ($isunknown(value))
          unknown_in_reset[index]++;
        else if (value)
          high_in_reset[index]++;
      end
    end

    // release at a falling edge, then idle
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    for (int cycle = 1; cycle <= IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < OUTPUTS; index++)
        if ($isunknown(control_output(index))) begin
          unknown_after[index]++;
          if (first_unknown[index] < 0)
            first_unknown[index] = cycle;
        end
    end

    for (int index = judged; index < OUTPUTS; index++)
      $display("NOT JUDGED %s %s: the end of a stitched scan chain", view, NAMES[index]);
    for (int index = 0; index < judged; index++) begin
      string problems;
      problems = "";
      if (index < HANDSHAKES && unknown_in_reset[index] != 0)
        problems = {problems, $sformatf(", unknown in %0d of %0d reset cycles",
                                        unknown_in_reset[index], RESET_CYCLES)};
      if (index < HANDSHAKES && high_in_reset[index] != 0)
        problems = {problems, $sformatf(", high in %0d of %0d reset cycles",
                                        high_in_reset[index], RESET_CYCLES)};
      if (unknown_after[index] != 0)
        problems = {problems, $sformatf(", unknown in %0d of %0d cycles after the release",
                                        unknown_after[index], IDLE_CYCLES),
                    $sformatf(", first in cycle %0d", first_unknown[index])};
      if (problems == "") begin
        passed++;
        $display("PASS %s %s: %sknown in %0d cycles after the release", view, NAMES[index],
                 index < HANDSHAKES ? "low in reset, " : "", IDLE_CYCLES);
      end else begin
        failed++;
        $display("FAIL %s %s:%s", view, NAMES[index], problems.substr(1, problems.len() - 1));
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "unknown or active control outputs in %s", view);
    $finish;
  end

endmodule
