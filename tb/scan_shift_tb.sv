module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam real HALF_PERIOD_NS = 5.0;

  // design ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic s_axil_aclk = 1'b0;
  logic s_axil_aresetn = 1'b1;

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

  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [15:0] scan_in = '0;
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift clocks, rising edges aligned so that each lockup latch holds through the high phase
  always #(HALF_PERIOD_NS) begin
    clk = !clk;
    s_axil_aclk = !s_axil_aclk;
  end

  // lengths, inversions and the scan flop count, traced from the netlist
  logic [31:0] expected [0:2*CHAINS];
  int max_length;
  int flush_cycles;
  int shift_cycles;

  bit pattern [CHAINS][2*MAX_LENGTH+16];
  logic [CHAINS-1:0] observed [2*MAX_LENGTH+16];
  logic [CHAINS-1:0] baseline;
  logic [31:0] random_state [CHAINS];

  function automatic bit next_bit(input int chain);
    logic [31:0] state = random_state[chain];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    random_state[chain] = state;
    return state[0];
  endfunction

  int passed = 0;
  int failed = 0;

  task automatic check_chain(input int chain);
    int length = 0;
    logic inverted;
    int mismatches = 0;
    int first_mismatch = -1;
    int unknowns = 0;
    string verdict;

    // the marker is the first bit that differs from the flushed content
    for (int cycle = 0; cycle < shift_cycles && length == 0; cycle++)
      if (observed[cycle][chain] !== baseline[chain])
        length = cycle + 1;
    inverted = baseline[chain];

    if ($isunknown(baseline[chain])) begin
      verdict = $sformatf("scan_out is unknown after %0d flush cycles", flush_cycles);
    end else if (length == 0) begin
      verdict = $sformatf("no marker within %0d cycles", shift_cycles);
    end else begin
      for (int cycle = length - 1; cycle < shift_cycles; cycle++) begin
        logic want;
        want = pattern[chain][cycle-length+1] ^ inverted;
        if (observed[cycle][chain] !== want) begin
          mismatches++;
          if (first_mismatch < 0)
            first_mismatch = cycle - length + 1;
          if ($isunknown(observed[cycle][chain]))
            unknowns++;
        end
      end
      if (mismatches != 0)
        verdict = $sformatf("%0d of %0d bits wrong (%0d unknown), first at bit %0d", mismatches,
                            shift_cycles - length + 1, unknowns, first_mismatch);
      else if (expected[chain] == 0)
        verdict = $sformatf("length %0d, but the netlist traces no path from scan_in", length);
      else if (length != expected[chain])
        verdict = $sformatf("length %0d, but the netlist traces %0d flops", length,
                            expected[chain]);
      else if (inverted !== expected[CHAINS+chain][0])
        verdict = $sformatf("output %s, but the netlist traces %s",
                            inverted ? "inverted" : "true", inverted ? "true" : "inverted");
      else
        verdict = "";
    end

    if (verdict == "") begin
      passed++;
      $display("PASS chain %0d: length %0d, %s, %0d bits checked", chain, length,
               inverted ? "inverted" : "true", shift_cycles - length + 1);
    end else begin
      failed++;
      $display("FAIL chain %0d: %s", chain, verdict);
    end
  endtask

  string expected_file;
  int chained = 0;

  initial begin
    if (!$value$plusargs("expected=%s", expected_file))
      $fatal(1, "no +expected=FILE with the traced chain lengths");
    for (int index = 0; index <= 2 * CHAINS; index++)
      expected[index] = 'x;
    $readmemh(expected_file, expected);
    if ($isunknown(expected[2*CHAINS]))
      $fatal(1, "%s does not hold %0d words", expected_file, 2 * CHAINS + 1);

    max_length = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      chained += expected[chain];
      if (expected[chain] > max_length)
        max_length = expected[chain];
    end
    if (max_length == 0 || max_length > MAX_LENGTH)
      max_length = MAX_LENGTH;
    flush_cycles = max_length + 16;
    shift_cycles = 2 * max_length + 16;

    // distinct pattern in each chain, led by a marker opposite to the flush value
    for (int chain = 0; chain < CHAINS; chain++) begin
      random_state[chain] = 32'h9E37_79B9 * (chain + 1);
      pattern[chain][0] = 1'b1;
      for (int cycle = 1; cycle < shift_cycles; cycle++)
        pattern[chain][cycle] = next_bit(chain);
    end

    // flush
    scan_in = '0;
    repeat (flush_cycles) @(negedge clk);
    baseline = scan_out;

    // shift, sampling at each falling edge what the rising edge before it moved out
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
      @(negedge clk);
      observed[cycle] = scan_out;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      check_chain(chain);

    if (chained != expected[2*CHAINS]) begin
      failed++;
      $display("FAIL chains hold %0d of the %0d scan flops in the netlist", chained,
               expected[2*CHAINS]);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "scan shift failed");
    $finish;
  end

endmodule
