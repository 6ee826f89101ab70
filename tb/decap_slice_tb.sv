module decap_slice_tb;

  localparam int MAX_WINDOWS = 8192;
  localparam int MAX_BEATS = 20480;
  localparam int MAX_WRITES = 8192;
  localparam int MAX_STAGES = 15;
  localparam real GUARD_NS = 0.010;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_DESC_LO = 12'h010;
  localparam logic [11:0] ADDR_DESC_HI = 12'h014;
  localparam logic [11:0] ADDR_DESC_WRITE = 12'h018;
  localparam logic [11:0] ADDR_CLASS = 12'h040;
  localparam logic [11:0] ADDR_WINDOWS = 12'h100;
  localparam logic [11:0] ADDR_RECORDS = 12'h104;
  localparam logic [11:0] ADDR_FLAGGED = 12'h108;
  localparam logic [11:0] ADDR_STALLS = 12'h10C;

  localparam logic [31:0] CLASS_MASK = 32'h0F3F_FFFF;
  localparam logic [31:0] ID_FIXED = 32'h0001_1000;

  // reserved TERMINAL and LEN_MODE codes, so that every walk reading it is flagged
  localparam logic [63:0] POISON = 64'h1800_0000_0000_E000;

  // design ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axil_aclk = 1'b0;
  logic s_axil_aresetn = 1'b0;

  logic [511:0] s_axis_tdata = '0;
  logic [63:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;

  wire [511:0] m_axis_tdata;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b0;

  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b0;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  decap_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axil_aclk(s_axil_aclk),
    .s_axil_aresetn(s_axil_aresetn),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case set
  logic [31:0] meta [0:3];
  logic [47:0] program_writes [0:MAX_WRITES-1];
  logic [7:0] window_beats [0:MAX_WINDOWS-1];
  logic [579:0] beats [0:MAX_BEATS-1];
  logic [511:0] records [0:MAX_WINDOWS-1];
  int window_first_beat [0:MAX_WINDOWS-1];
  int stages = 0;
  int write_total = 0;
  int window_total = 0;
  int beat_total = 0;

  // program as written
  logic [31:0] class_model [0:15];
  logic [63:0] descriptor_model [1:MAX_STAGES][0:127];
  bit descriptor_known [1:MAX_STAGES][0:127];
  logic [31:0] staging_lo = '0;
  logic [31:0] staging_hi = '0;

  string test_name = "";
  int seed = 1;
  real period_ns = 0.909;
  real high_ns = 0.454;
  real low_ns = 0.455;
  string step = "start";
  bit failed = 1'b0;
  bit checks_on = 1'b0;
  int edge_limit = 100000;
  int progress_edge = 0;
  int stream_progress_edge = 0;

  logic [31:0] random_state = 32'h1;

  // edge bookkeeping
  int edge_count = 0;
  int core_after_release = 0;
  int axil_after_release = 0;
  int core_axil_after_release = 0;
  int core_release_edge = 0;

  // edges from a reset input's rise to the one at which its readies rise, fewer with test_mode
  int release_edges = 3;

  // stream state
  int pending_windows [$];
  int expected_window [$];
  int expected_accept [$];
  bit stream_accepted = 1'b0;
  bit driving = 1'b0;
  int drive_window = 0;
  int drive_beat = 0;
  int gap_left = 0;
  int gap_percent = 0;
  int gap_max = 1;
  int beat_gap_left = 0;
  int beat_gap_percent = 0;
  bit stream_cut = 1'b0;
  bit hold_during_reset = 1'b0;
  bit wait_release = 1'b0;
  int tready_low_run = 0;
  int window_accept_edge [0:MAX_WINDOWS-1];
  int windows_accepted = 0;

  int windows_count = 0;
  int records_count = 0;
  int flagged_count = 0;
  int stalls_count = 0;

  int records_total = 0;
  int first_record_edge = 0;
  int last_record_edge = 0;
  int head_first_valid = 0;
  int last_latency = 0;
  bit m_hold = 1'b0;
  logic [511:0] m_data_held = '0;

  int ready_low_percent = 0;
  int ready_burst_left = 0;
  bit m_hold_low = 1'b0;

  // AXI4-Lite state
  bit axil_aw_fired = 1'b0;
  bit axil_w_fired = 1'b0;
  bit axil_b_fired = 1'b0;
  bit axil_ar_fired = 1'b0;
  bit axil_r_fired = 1'b0;
  logic [31:0] axil_read_value = '0;
  bit write_aw_open = 1'b0;
  bit write_w_open = 1'b0;
  bit read_open = 1'b0;
  bit b_hold = 1'b0;
  bit r_hold = 1'b0;
  logic [1:0] b_resp_held = '0;
  logic [31:0] r_data_held = '0;
  int write_accept_edge = 0;
  int write_bvalid_edge = 0;
  int write_b_edge = 0;
  int read_accept_edge = 0;
  int read_counts [0:3];
  int axil_epoch = 0;
  bit bready_hold = 1'b0;
  bit rready_hold = 1'b0;
  bit w_hold = 1'b0;
  bit core_b_forbidden = 1'b0;
  event write_accepted_event;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    if (limit <= 1)
      return 0;
    return int'(next_random() % 32'(limit));
  endfunction

  task automatic fail(input string message);
    $display("BENCH FAIL %s (test %s, step %s, edge %0d)", message, test_name, step, edge_count);
    failed = 1'b1;
    // $fatal ends the run at once with exit status 1, under the simulator and under Verilator alike
    $fatal(1, message);
  endtask

  // outputs are sampled 10 ps before each rising edge and inputs change at falling edges, so that no
  // check depends on the order of events at an edge
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns - GUARD_NS);
      edge_count = edge_count + 1;
      sample_edge();
      #(GUARD_NS);
      clk = 1'b1;
      s_axil_aclk = !s_axil_aclk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  task automatic sample_edge();
    bit axil_edge;
    axil_edge = !s_axil_aclk;
    if (rst_n && core_after_release < 1000000)
      core_after_release = core_after_release + 1;
    if (axil_edge && s_axil_aresetn && axil_after_release < 1000000)
      axil_after_release = axil_after_release + 1;
    if (axil_edge && rst_n && core_axil_after_release < 1000000)
      core_axil_after_release = core_axil_after_release + 1;
    stream_accepted = s_axis_tvalid && s_axis_tready;
    if (!checks_on)
      return;
    check_reset_outputs();
    if (axil_edge)
      axil_monitor();
    stream_monitor();
    if (edge_count > edge_limit)
      fail($sformatf("watchdog: run exceeded %0d cycles", edge_limit));
    if (edge_count - progress_edge > 3000)
      fail("watchdog: no handshake on any port for 3000 cycles");
    if ((driving || expected_window.size() > 0) && edge_count - stream_progress_edge > 3000)
      fail("watchdog: no beat or record for 3000 cycles with windows pending");
  endtask

  task automatic check_reset_outputs();
    if (!s_axil_aresetn && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid))
      fail("an AXI4-Lite ready or valid output is high while s_axil_aresetn is low");
    if (!rst_n && s_axil_aresetn && (s_axil_awready || s_axil_wready || s_axil_arready))
      fail("an AXI4-Lite ready is high while rst_n is low");
    if (!rst_n && (s_axis_tready || m_axis_tvalid))
      fail("s_axis_tready or m_axis_tvalid is high while rst_n is low");
    if (!rst_n && core_b_forbidden && s_axil_bvalid)
      fail("descriptor write answered while rst_n is low");
  endtask

  task automatic stream_monitor();
    bit s_fire;
    bit m_fire;
    s_fire = s_axis_tvalid && s_axis_tready;
    m_fire = m_axis_tvalid && m_axis_tready;

    if (rst_n && core_after_release <= release_edges && (s_axis_tready || m_axis_tvalid))
      fail($sformatf("s_axis_tready or m_axis_tvalid high at edge %0d after rst_n rose, before it rises at edge %0d",
                     core_after_release, release_edges));
    if (rst_n && core_after_release == release_edges + 1 && !s_axis_tready)
      fail($sformatf("s_axis_tready did not rise at edge %0d after rst_n rose", release_edges));

    if (s_axis_tvalid && !s_axis_tready)
      tready_low_run = tready_low_run + 1;
    else
      tready_low_run = 0;

    if (s_fire || m_fire || !rst_n)
      stream_progress_edge = edge_count;
    if (s_fire) begin
      progress_edge = edge_count;
      if (!driving)
        fail("beat accepted while the bench drives no window");
      if (s_axis_tlast) begin
        expected_window.push_back(drive_window);
        expected_accept.push_back(edge_count);
        window_accept_edge[drive_window] = edge_count;
        windows_count = windows_count + 1;
        windows_accepted = windows_accepted + 1;
      end
    end

    if (rst_n && m_axis_tvalid) begin
      if (m_hold) begin
        if (m_axis_tdata !== m_data_held)
          fail("m_axis_tdata changed while m_axis_tvalid was high and m_axis_tready low");
      end
      else begin
        head_first_valid = edge_count - 1;
      end
    end
    else if (m_hold) begin
      fail("m_axis_tvalid fell before the record was taken");
    end

    if (m_fire)
      take_record();
    if (m_axis_tvalid && !m_axis_tready)
      stalls_count = stalls_count + 1;
    m_hold = rst_n && m_axis_tvalid && !m_axis_tready;
    m_data_held = m_axis_tdata;
  endtask

  task automatic take_record();
    int window;
    int accept;
    progress_edge = edge_count;
    if (expected_window.size() == 0) begin
      $display("unexpected record %h", m_axis_tdata);
      fail("record on m_axis with no window pending");
      return;
    end
    window = expected_window.pop_front();
    accept = expected_accept.pop_front();
    if (m_axis_tdata !== records[window]) begin
      $display("window %0d: record mismatch", window);
      $display("  expected %h", records[window]);
      $display("  actual   %h", m_axis_tdata);
      $display("  differ   %h", records[window] ^ m_axis_tdata);
      fail($sformatf("record mismatch at window %0d", window));
    end
    records_count = records_count + 1;
    if (m_axis_tdata[32])
      flagged_count = flagged_count + 1;
    if (records_total == 0)
      first_record_edge = edge_count;
    last_record_edge = edge_count;
    records_total = records_total + 1;
    last_latency = head_first_valid - accept;
  endtask

  task automatic axil_monitor();
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    bit ar_fire;
    bit r_fire;
    int ready_age;
    aw_fire = s_axil_awvalid && s_axil_awready;
    w_fire = s_axil_wvalid && s_axil_wready;
    b_fire = s_axil_bvalid && s_axil_bready;
    ar_fire = s_axil_arvalid && s_axil_arready;
    r_fire = s_axil_rvalid && s_axil_rready;
    axil_aw_fired = aw_fire;
    axil_w_fired = w_fire;
    axil_b_fired = b_fire;
    axil_ar_fired = ar_fire;
    axil_r_fired = r_fire;
    if (!s_axil_aresetn)
      return;
    if (aw_fire || w_fire || b_fire || ar_fire || r_fire)
      progress_edge = edge_count;

    if (axil_after_release <= release_edges &&
        (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid))
      fail($sformatf("AXI4-Lite ready or valid high at edge %0d after s_axil_aresetn rose, before it rises at edge %0d",
                     axil_after_release, release_edges));

    // the readies follow the later of the two resets, and an idle slave raises all three together
    ready_age = (axil_after_release < core_axil_after_release) ? axil_after_release : core_axil_after_release;
    if (rst_n && ready_age <= release_edges && (s_axil_awready || s_axil_wready || s_axil_arready))
      fail($sformatf("AXI4-Lite ready high at edge %0d after both resets rose, before it rises at edge %0d",
                     ready_age, release_edges));
    if (rst_n && ready_age == release_edges + 1 && !write_aw_open && !write_w_open && !read_open &&
        !s_axil_bvalid && !s_axil_rvalid && !(s_axil_awready && s_axil_wready && s_axil_arready))
      fail($sformatf("AXI4-Lite readies of an idle slave did not rise at edge %0d after both resets rose",
                     release_edges));

    // write response
    if (s_axil_bvalid && !(write_aw_open && write_w_open))
      fail("s_axil_bvalid with no accepted write");
    if (b_hold && (!s_axil_bvalid || s_axil_bresp !== b_resp_held))
      fail("write response changed before it was taken");
    if (s_axil_bvalid && write_bvalid_edge == 0)
      write_bvalid_edge = edge_count;
    if (b_fire) begin
      if (s_axil_bresp !== 2'b00)
        fail($sformatf("write response %0d, not OKAY", s_axil_bresp));
      write_aw_open = 1'b0;
      write_w_open = 1'b0;
      write_b_edge = edge_count;
    end
    b_hold = s_axil_bvalid && !s_axil_bready;
    b_resp_held = s_axil_bresp;

    // read data
    if (s_axil_rvalid && !read_open)
      fail("s_axil_rvalid with no accepted read");
    if (r_hold && (!s_axil_rvalid || s_axil_rdata !== r_data_held))
      fail("read data changed before it was taken");
    if (r_fire) begin
      if (s_axil_rresp !== 2'b00)
        fail($sformatf("read response %0d, not OKAY", s_axil_rresp));
      read_open = 1'b0;
      axil_read_value = s_axil_rdata;
    end
    r_hold = s_axil_rvalid && !s_axil_rready;
    r_data_held = s_axil_rdata;

    // requests
    if (ar_fire) begin
      if (read_open)
        fail("read address accepted before the previous read data was taken");
      read_open = 1'b1;
      read_accept_edge = edge_count;
      read_counts[0] = windows_count;
      read_counts[1] = records_count;
      read_counts[2] = flagged_count;
      read_counts[3] = stalls_count;
    end
    if (aw_fire) begin
      if (write_aw_open)
        fail("write address accepted before the previous write response was taken");
      write_aw_open = 1'b1;
    end
    if (w_fire) begin
      if (write_w_open)
        fail("write data accepted before the previous write response was taken");
      write_w_open = 1'b1;
    end
    if ((aw_fire || w_fire) && write_aw_open && write_w_open) begin
      write_accept_edge = edge_count;
      write_bvalid_edge = 0;
      ->write_accepted_event;
    end
  endtask

  // stream drivers
  function automatic int choose_gap();
    if (random_below(100) < gap_percent)
      return 1 + random_below(gap_max);
    return 0;
  endfunction

  task automatic present_beat();
    logic [579:0] beat;
    beat = beats[window_first_beat[drive_window] + drive_beat];
    s_axis_tdata = beat[511:0];
    s_axis_tkeep = beat[575:512];
    s_axis_tlast = beat[576];
    s_axis_tuser = beat[577];
    s_axis_tvalid = 1'b1;
  endtask

  task automatic stream_driver();
    forever begin
      @(negedge clk);
      if (driving && stream_accepted) begin
        drive_beat = drive_beat + 1;
        if (drive_beat == int'(window_beats[drive_window])) begin
          driving = 1'b0;
          gap_left = choose_gap();
        end
        else if (random_below(100) < beat_gap_percent) begin
          beat_gap_left = 1 + random_below(gap_max);
        end
      end
      if (stream_cut) begin
        stream_cut = 1'b0;
        if (driving)
          pending_windows.push_front(drive_window);
        driving = 1'b0;
        gap_left = 0;
        beat_gap_left = 0;
        wait_release = !hold_during_reset;
      end
      if (wait_release && rst_n)
        wait_release = 1'b0;
      if (!wait_release && !driving) begin
        if (gap_left > 0) begin
          gap_left = gap_left - 1;
        end
        else if (pending_windows.size() > 0) begin
          drive_window = pending_windows.pop_front();
          drive_beat = 0;
          driving = 1'b1;
        end
      end
      // idle cycles between the beats of one window
      if (driving && !wait_release && beat_gap_left > 0) begin
        beat_gap_left = beat_gap_left - 1;
        s_axis_tvalid = 1'b0;
      end
      else if (driving && !wait_release)
        present_beat();
      else
        s_axis_tvalid = 1'b0;
    end
  endtask

  task automatic ready_driver();
    forever begin
      @(negedge clk);
      if (m_hold_low) begin
        m_axis_tready = 1'b0;
      end
      else if (ready_low_percent == 0) begin
        m_axis_tready = 1'b1;
      end
      else if (ready_burst_left > 0) begin
        ready_burst_left = ready_burst_left - 1;
        m_axis_tready = 1'b0;
      end
      else begin
        if (random_below(200) == 0)
          ready_burst_left = 8 + random_below(40);
        m_axis_tready = random_below(100) >= ready_low_percent;
      end
    end
  endtask

  // AXI4-Lite master
  task automatic axil_step();
    @(posedge s_axil_aclk);
    @(negedge clk);
  endtask

  // order 0 presents address and data together, 1 the address a cycle or two ahead, 2 the data ahead
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input int order, input int bready_wait, output bit done);
    int epoch;
    int waited;
    int lead;
    bit aw_done;
    bit w_done;
    bit aw_on;
    bit w_on;
    epoch = axil_epoch;
    done = 1'b0;
    aw_done = 1'b0;
    w_done = 1'b0;
    lead = 1 + random_below(2);
    @(negedge clk);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    aw_on = order != 2;
    w_on = order != 1;
    s_axil_awvalid = aw_on;
    s_axil_wvalid = w_on;
    waited = 0;
    while (!(aw_done && w_done)) begin
      axil_step();
      waited = waited + 1;
      if (epoch != axil_epoch) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        return;
      end
      if (axil_aw_fired && aw_on && !aw_done) begin
        aw_done = 1'b1;
        s_axil_awvalid = 1'b0;
      end
      if (axil_w_fired && w_on && !w_done) begin
        w_done = 1'b1;
        s_axil_wvalid = 1'b0;
      end
      if (!w_on && waited >= lead && !w_hold) begin
        w_on = 1'b1;
        s_axil_wvalid = 1'b1;
      end
      if (!aw_on && waited >= lead) begin
        aw_on = 1'b1;
        s_axil_awvalid = 1'b1;
      end
      if (waited > 2000)
        fail($sformatf("AXI4-Lite write to 0x%03h not accepted in 2000 cycles", address));
    end
    waited = 0;
    while (waited < bready_wait || bready_hold) begin
      axil_step();
      if (epoch != axil_epoch)
        return;
      waited = waited + 1;
    end
    s_axil_bready = 1'b1;
    waited = 0;
    do begin
      axil_step();
      if (epoch != axil_epoch) begin
        s_axil_bready = 1'b0;
        return;
      end
      waited = waited + 1;
      if (waited > 2000)
        fail($sformatf("AXI4-Lite write to 0x%03h got no response in 2000 cycles", address));
    end while (!axil_b_fired);
    s_axil_bready = 1'b0;
    done = 1'b1;
  endtask

  task automatic axil_read(input logic [11:0] address, input int rready_wait, output logic [31:0] data, output bit done);
    int epoch;
    int waited;
    epoch = axil_epoch;
    done = 1'b0;
    data = '0;
    @(negedge clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    do begin
      axil_step();
      if (epoch != axil_epoch) begin
        s_axil_arvalid = 1'b0;
        return;
      end
      waited = waited + 1;
      if (waited > 2000)
        fail($sformatf("AXI4-Lite read of 0x%03h not accepted in 2000 cycles", address));
    end while (!axil_ar_fired);
    s_axil_arvalid = 1'b0;
    waited = 0;
    while (waited < rready_wait || rready_hold) begin
      axil_step();
      if (epoch != axil_epoch)
        return;
      waited = waited + 1;
    end
    s_axil_rready = 1'b1;
    waited = 0;
    do begin
      axil_step();
      if (epoch != axil_epoch) begin
        s_axil_rready = 1'b0;
        return;
      end
      waited = waited + 1;
      if (waited > 2000)
        fail($sformatf("AXI4-Lite read of 0x%03h got no data in 2000 cycles", address));
    end while (!axil_r_fired);
    s_axil_rready = 1'b0;
    data = axil_read_value;
    done = 1'b1;
  endtask

  // register model
  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] result;
    result = old_value;
    for (int i = 0; i < 4; i++)
      if (strobe[i])
        result[8*i +: 8] = data[8*i +: 8];
    return result;
  endfunction

  task automatic model_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [11:0] word;
    int stage;
    word = {address[11:2], 2'b00};
    if (word == ADDR_DESC_LO)
      staging_lo = merge_bytes(staging_lo, data, strobe);
    if (word == ADDR_DESC_HI)
      staging_hi = merge_bytes(staging_hi, data, strobe);
    if (word >= ADDR_CLASS && word < ADDR_CLASS + 12'h040)
      class_model[word[5:2]] = merge_bytes(class_model[word[5:2]], data, strobe) & CLASS_MASK;
    if (word == ADDR_DESC_WRITE && strobe != 4'b0000) begin
      stage = int'(data[11:8]);
      for (int s = 1; s <= stages; s++) begin
        if (data[15] || s == stage) begin
          descriptor_model[s][data[6:0]] = {staging_hi, staging_lo};
          descriptor_known[s][data[6:0]] = 1'b1;
        end
      end
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    bit done;
    axil_write(address, data, strobe, random_below(3), (random_below(4) == 0) ? 1 + random_below(2) : 0, done);
    if (!done)
      fail($sformatf("AXI4-Lite write to 0x%03h was dropped", address));
    model_write(address, data, strobe);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit done;
    axil_read(address, random_below(3), data, done);
    if (!done)
      fail($sformatf("AXI4-Lite read of 0x%03h was dropped", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected)
      fail($sformatf("%s at 0x%03h reads 0x%08h, expected 0x%08h", name, address, value, expected));
  endtask

  function automatic string counter_name(input int index);
    case (index)
      0: return "WINDOWS";
      1: return "RECORDS";
      2: return "FLAGGED";
      default: return "STALLS";
    endcase
  endfunction

  function automatic logic [11:0] counter_address(input int index);
    case (index)
      0: return ADDR_WINDOWS;
      1: return ADDR_RECORDS;
      2: return ADDR_FLAGGED;
      default: return ADDR_STALLS;
    endcase
  endfunction

  // the expected count is the bench's count at the edge that accepted the read
  task automatic check_counter(input int index);
    logic [31:0] value;
    read_register(counter_address(index), value);
    if (value !== 32'(read_counts[index]))
      fail($sformatf("%s reads %0d, expected %0d at the accepting edge %0d", counter_name(index), value,
                     read_counts[index], read_accept_edge));
  endtask

  task automatic check_counters();
    for (int i = 0; i < 4; i++)
      check_counter(i);
  endtask

  function automatic bit uniform_descriptor(input int address);
    for (int s = 1; s <= stages; s++)
      if (!descriptor_known[s][address] || descriptor_model[s][address] != descriptor_model[1][address])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic rewrite_descriptor(input int stage, input int address);
    bit broadcast;
    logic [31:0] command;
    broadcast = uniform_descriptor(address) && random_below(2) == 0;
    write_register(ADDR_DESC_LO, descriptor_model[stage][address][31:0], 4'hF);
    write_register(ADDR_DESC_HI, descriptor_model[stage][address][63:32], 4'hF);
    command = {16'h0000, broadcast, 3'b000, 4'(stage), 1'b0, 7'(address)};
    write_register(ADDR_DESC_WRITE, command, 4'hF);
  endtask

  task automatic random_known_descriptor(output int stage, output int address);
    int tries;
    tries = 0;
    do begin
      stage = 1 + random_below(stages);
      address = random_below(128);
      tries = tries + 1;
    end while (!descriptor_known[stage][address] && tries < 10000);
    if (!descriptor_known[stage][address])
      fail("the program writes no descriptor");
  endtask

  // case files
  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("cannot open %s", path));
    else
      $fclose(handle);
  endtask

  task automatic load_cases(input string set_name);
    string folder;
    int beat;
    folder = {"tests/cases/", set_name, "/"};
    require_file({folder, "meta.hex"});
    require_file({folder, "writes.hex"});
    require_file({folder, "windows.hex"});
    require_file({folder, "beats.hex"});
    require_file({folder, "records.hex"});
    $readmemh({folder, "meta.hex"}, meta);
    stages = int'(meta[0]);
    write_total = int'(meta[1]);
    window_total = int'(meta[2]);
    beat_total = int'(meta[3]);
    if (stages < 1 || stages > MAX_STAGES || write_total < 1 || write_total > MAX_WRITES ||
        window_total < 1 || window_total > MAX_WINDOWS || beat_total < 1 || beat_total > MAX_BEATS)
      fail($sformatf("%smeta.hex out of range: %0d stages, %0d writes, %0d windows, %0d beats", folder,
                     stages, write_total, window_total, beat_total));
    $readmemh({folder, "writes.hex"}, program_writes, 0, write_total - 1);
    $readmemh({folder, "windows.hex"}, window_beats, 0, window_total - 1);
    $readmemh({folder, "beats.hex"}, beats, 0, beat_total - 1);
    $readmemh({folder, "records.hex"}, records, 0, window_total - 1);

    // beat counts and tlast must agree
    beat = 0;
    for (int w = 0; w < window_total; w++) begin
      window_first_beat[w] = beat;
      window_accept_edge[w] = 0;
      if (window_beats[w] == 0 || beat + int'(window_beats[w]) > beat_total)
        fail($sformatf("%swindows.hex: window %0d has %0d beats", folder, w, window_beats[w]));
      for (int b = 0; b < int'(window_beats[w]); b++)
        if (beats[beat + b][576] != (b == int'(window_beats[w]) - 1) || beats[beat + b][579:578] != 2'b00)
          fail($sformatf("%sbeats.hex: beat %0d of window %0d has a wrong tlast or padding", folder, b, w));
      beat = beat + int'(window_beats[w]);
    end
    if (beat != beat_total)
      fail($sformatf("%s: windows.hex counts %0d beats, meta.hex %0d", folder, beat, beat_total));
  endtask

  // resets
  task automatic assert_core_reset();
    rst_n = 1'b0;
    core_after_release = 0;
    core_axil_after_release = 0;
    expected_window.delete();
    expected_accept.delete();
    windows_count = 0;
    records_count = 0;
    flagged_count = 0;
    stalls_count = 0;
    m_hold = 1'b0;
    stream_cut = 1'b1;
    #(GUARD_NS);
    if (s_axis_tready || m_axis_tvalid)
      fail("s_axis_tready or m_axis_tvalid did not fall at once with rst_n");
    if (s_axil_aresetn && (s_axil_awready || s_axil_wready || s_axil_arready))
      fail("AXI4-Lite readies did not fall at once with rst_n");
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    core_release_edge = edge_count;
  endtask

  task automatic assert_axil_reset();
    s_axil_aresetn = 1'b0;
    axil_after_release = 0;
    axil_epoch = axil_epoch + 1;
    write_aw_open = 1'b0;
    write_w_open = 1'b0;
    read_open = 1'b0;
    b_hold = 1'b0;
    r_hold = 1'b0;
    #(GUARD_NS);
    if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)
      fail("AXI4-Lite outputs did not fall at once with s_axil_aresetn");
  endtask

  task automatic release_axil_reset();
    s_axil_aresetn = 1'b1;
  endtask

  // waits at a clk falling edge
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_drain();
    while (pending_windows.size() > 0 || driving || expected_window.size() > 0)
      @(negedge clk);
    // a stray record would show up in this time
    wait_cycles(3 * stages + 24);
    if (m_axis_tvalid)
      fail("m_axis_tvalid high with no window pending");
  endtask

  task automatic queue_windows(input int first, input int count);
    for (int w = first; w < first + count; w++)
      pending_windows.push_back(w % window_total);
  endtask

  // at a rising edge plus a fraction of the period, away from both clock edges
  task automatic after_edge(input real fraction);
    @(posedge clk);
    #(period_ns * fraction);
  endtask

  function automatic int slot_phase(input int edge_number);
    return (edge_number - core_release_edge) % 3;
  endfunction

  // runs
  task automatic test_workload();
    real cycles_per_record;
    step = "workload";
    ready_low_percent = 0;
    gap_percent = 0;
    queue_windows(0, window_total);
    wait_drain();
    if (records_total != window_total)
      fail($sformatf("%0d records for %0d windows", records_total, window_total));
    cycles_per_record = real'(last_record_edge - first_record_edge) / real'(records_total - 1);
    $display("FIGURE cycles_per_record %0.3f", cycles_per_record);
    if (cycles_per_record > 3.0)
      fail($sformatf("%0.3f cycles per record, above 3", cycles_per_record));
  endtask

  task automatic test_directed();
    step = "directed";
    ready_low_percent = 10;
    gap_percent = 30;
    gap_max = 3;
    queue_windows(0, window_total);
    wait_drain();
  endtask

  task automatic test_malformed();
    step = "malformed";
    ready_low_percent = 30;
    gap_percent = 20;
    beat_gap_percent = 60;
    gap_max = 4;
    queue_windows(0, window_total);
    wait_drain();
  endtask

  // one-beat and two-beat windows reach their bank at different cycles of the slot, so each kind has
  // its own phase table, and depth must change neither
  task automatic test_latency();
    int phase_latency [0:2][0:2];
    int phase_window [0:2][0:2];
    int depth_best [0:2][0:15];
    int depth_worst [0:2][0:15];
    int kind_best [0:2];
    int kind_worst [0:2];
    int best;
    int worst;
    int count;
    int kind;
    int phase;
    int depth;
    string earlier;
    step = "latency";
    ready_low_percent = 0;
    gap_percent = 0;
    best = 1000000;
    worst = -1;
    for (int k = 0; k < 3; k++) begin
      kind_best[k] = 1000000;
      kind_worst[k] = -1;
      for (int p = 0; p < 3; p++)
        phase_latency[k][p] = -1;
      for (int d = 0; d < 16; d++) begin
        depth_best[k][d] = 1000000;
        depth_worst[k][d] = -1;
      end
    end

    for (int w = 0; w < window_total; w++) begin
      kind = (window_beats[w] > 3) ? 2 : int'(window_beats[w]) - 1;
      depth = int'(records[w][47:44]);
      for (int target = 0; target < 3; target++) begin
        wait_drain_short();
        // queued at this rising edge, the first beat goes at the next one
        do
          @(posedge clk);
        while (slot_phase(edge_count + int'(window_beats[w])) != target);
        count = records_total;
        pending_windows.push_back(w);
        while (records_total == count)
          @(negedge clk);
        phase = slot_phase(window_accept_edge[w]);
        if (phase != target)
          fail($sformatf("window %0d not taken at once into an empty FIFO", w));
        if (phase_latency[kind][phase] < 0) begin
          phase_latency[kind][phase] = last_latency;
          phase_window[kind][phase] = w;
        end
        else if (phase_latency[kind][phase] != last_latency) begin
          earlier = $sformatf("window %0d (depth %0d) took %0d", phase_window[kind][phase],
                              records[phase_window[kind][phase]][47:44], phase_latency[kind][phase]);
          fail($sformatf("latency depends on the stack: window %0d (depth %0d, %0d beats, phase %0d) took %0d cycles, %s",
                         w, depth, window_beats[w], phase, last_latency, earlier));
        end
        if (last_latency < depth_best[kind][depth])
          depth_best[kind][depth] = last_latency;
        if (last_latency > depth_worst[kind][depth])
          depth_worst[kind][depth] = last_latency;
        if (last_latency < kind_best[kind])
          kind_best[kind] = last_latency;
        if (last_latency > kind_worst[kind])
          kind_worst[kind] = last_latency;
        if (last_latency < best)
          best = last_latency;
        if (last_latency > worst)
          worst = last_latency;
      end
    end

    $display("latency by slot phase of the last beat: one-beat %0d %0d %0d, two-beat %0d %0d %0d",
             phase_latency[0][0], phase_latency[0][1], phase_latency[0][2],
             phase_latency[1][0], phase_latency[1][1], phase_latency[1][2]);
    $display("FIGURE latency_cycles %0d", worst);
    for (int k = 0; k < 3; k++)
      for (int d = 0; d < 16; d++)
        if (depth_worst[k][d] >= 0 && (depth_worst[k][d] != kind_worst[k] || depth_best[k][d] != kind_best[k]))
          fail($sformatf("depth %0d with %0d-beat windows has latency %0d to %0d, all depths %0d to %0d", d, k + 1,
                         depth_best[k][d], depth_worst[k][d], kind_best[k], kind_worst[k]));
    if (best < 3 * stages + 7 || worst > 3 * stages + 10)
      fail($sformatf("latency %0d to %0d cycles, outside %0d to %0d", best, worst, 3 * stages + 7, 3 * stages + 10));
    if (worst > 30)
      fail($sformatf("latency %0d cycles, above 30", worst));
  endtask

  task automatic wait_drain_short();
    while (pending_windows.size() > 0 || driving || expected_window.size() > 0 || m_axis_tvalid)
      @(negedge clk);
    wait_cycles(4);
  endtask

  // one-beat or two-beat windows back to back into a stalled output, then refill from full
  task automatic burst_phase(input int beat_count);
    int selected [$];
    int first;
    int last;
    int span;
    int held;
    int start_accepted;
    for (int w = 0; w < window_total; w++)
      if (int'(window_beats[w]) == beat_count)
        selected.push_back(w);
    if (selected.size() < 100)
      fail($sformatf("the bursts set has %0d windows of %0d beats, 100 needed", selected.size(), beat_count));
    m_hold_low = 1'b1;
    wait_cycles(2);
    start_accepted = windows_accepted;
    foreach (selected[i])
      pending_windows.push_back(selected[i]);

    // rate while the FIFO fills, from window 12 to 59
    while (windows_accepted - start_accepted < 60 && tready_low_run < 32)
      @(negedge clk);
    if (windows_accepted - start_accepted < 60)
      fail($sformatf("input stalled after %0d windows of %0d beats", windows_accepted - start_accepted, beat_count));
    first = window_accept_edge[selected[12]];
    last = window_accept_edge[selected[59]];
    span = last - first;
    if (beat_count == 1 && 2 * span > 3 * 47 + 1)
      fail($sformatf("47 one-beat windows took %0d cycles, more than two windows in three cycles", span));
    if (beat_count == 2 && span > 2 * 47)
      fail($sformatf("47 two-beat windows took %0d cycles, more than a beat per cycle", span));

    // refill from full
    while (tready_low_run < 32)
      @(negedge clk);
    held = windows_accepted - start_accepted;
    if (held < 64)
      fail($sformatf("s_axis_tready stays low with %0d windows held, fewer than 64", held));
    m_hold_low = 1'b0;
    wait_drain();
  endtask

  task automatic test_bursts();
    int taken;
    step = "bursts one-beat";
    ready_low_percent = 0;
    gap_percent = 0;
    burst_phase(1);
    step = "bursts two-beat";
    burst_phase(2);

    // STALLS past 4096, with a record taken every 1500 cycles to keep the watchdogs quiet
    step = "bursts long stall";
    queue_windows(0, 8);
    m_hold_low = 1'b1;
    while (!m_axis_tvalid)
      @(negedge clk);
    while (stalls_count < 5000) begin
      wait_cycles(1500);
      check_counter(3);
      taken = records_total;
      m_hold_low = 1'b0;
      while (records_total == taken)
        @(negedge clk);
      m_hold_low = 1'b1;
    end
    check_counters();
    m_hold_low = 1'b0;
    wait_drain();
  endtask

  bit traffic_done = 1'b0;
  bit traffic_running = 1'b0;
  bit quiet_request = 1'b0;
  bit quiet_done = 1'b0;

  task automatic register_traffic();
    int choice;
    int entry;
    int stage;
    int address;
    traffic_running = 1'b1;
    while (!traffic_done) begin
      if (quiet_request) begin
        check_counters();
        quiet_request = 1'b0;
        quiet_done = 1'b1;
      end
      wait_cycles(5 + random_below(60));
      choice = random_below(4);
      if (choice == 0) begin
        entry = random_below(16);
        write_register(ADDR_CLASS + 12'(4 * entry), class_model[entry], 4'(1 + random_below(15)));
      end
      else if (choice == 1) begin
        random_known_descriptor(stage, address);
        rewrite_descriptor(stage, address);
      end
      else if (choice == 2) begin
        check_counter(random_below(4));
      end
      else begin
        entry = random_below(16);
        expect_register(ADDR_CLASS + 12'(4 * entry), class_model[entry], "class entry");
      end
    end
    traffic_running = 1'b0;
  endtask

  task automatic quiet_check();
    quiet_done = 1'b0;
    quiet_request = 1'b1;
    while (!quiet_done)
      @(negedge clk);
  endtask

  task automatic test_random();
    int chunk;
    step = "random";
    ready_low_percent = 30;
    gap_percent = 40;
    gap_max = 6;
    beat_gap_percent = 30;
    traffic_done = 1'b0;
    traffic_running = 1'b1;
    fork
      register_traffic();
    join_none
    chunk = 150;
    for (int first = 0; first < window_total; first += chunk) begin
      queue_windows(first, (first + chunk > window_total) ? window_total - first : chunk);
      wait_drain();
      quiet_check();
    end
    traffic_done = 1'b1;
    while (traffic_running)
      @(negedge clk);
  endtask

  // rst_n alone, at every cycle of the slot, while windows flow
  task automatic test_reset_core();
    int phase_count [0:2];
    int phase;
    int hold;
    int stage;
    int address;
    int saved [$];
    logic [31:0] value;
    step = "reset_core";
    ready_low_percent = 10;
    gap_percent = 20;
    gap_max = 3;
    for (int p = 0; p < 3; p++)
      phase_count[p] = 0;
    queue_windows(0, window_total);

    for (int r = 0; r < 13; r++) begin
      step = $sformatf("reset_core %0d", r);
      wait_cycles(30 + random_below(60));
      hold_during_reset = random_below(2) == 0;

      // counters read zero after a quiet reset
      if (r == 5) begin
        saved = pending_windows;
        pending_windows.delete();
        wait_drain();
      end

      // output stalled when the reset falls
      if (r == 1) begin
        m_hold_low = 1'b1;
        wait_cycles(30);
      end

      // write response held with bready low
      if (r == 2) begin
        bready_hold = 1'b1;
        fork
          write_register(ADDR_CLASS + 12'(4 * random_below(16)), 32'h0, 4'h0);
        join_none
        while (!s_axil_bvalid)
          @(negedge clk);
      end

      // read data held with rready low
      if (r == 3) begin
        rready_hold = 1'b1;
        fork
          expect_register(ADDR_ID, {ID_FIXED[31:8], 8'(stages)}, "ID");
        join_none
        while (!s_axil_rvalid)
          @(negedge clk);
      end

      // descriptor write accepted just before the reset
      if (r == 4) begin
        random_known_descriptor(stage, address);
        write_register(ADDR_DESC_LO, descriptor_model[stage][address][31:0], 4'hF);
        write_register(ADDR_DESC_HI, descriptor_model[stage][address][63:32], 4'hF);
        fork
          write_register(ADDR_DESC_WRITE, {20'h0, 4'(stage), 1'b0, 7'(address)}, 4'hF);
        join_none
        @(write_accepted_event);
        core_b_forbidden = 1'b1;
        after_edge(0.25);
      end
      else begin
        do
          @(posedge clk);
        while (slot_phase(edge_count) != r % 3);
        #(period_ns * 0.25);
      end

      phase = slot_phase(edge_count);
      phase_count[phase] = phase_count[phase] + 1;
      assert_core_reset();

      // a read presented inside the reset waits for it to end
      if (r == 6) begin
        fork
          expect_register(ADDR_ID, {ID_FIXED[31:8], 8'(stages)}, "ID");
        join_none
      end

      hold = 2 + random_below(5);
      repeat (hold) @(posedge clk);
      #(period_ns * 0.3);
      release_core_reset();

      // an access in the first cycle after the release
      if (r == 5) begin
        for (int i = 0; i < 4; i++) begin
          read_register(counter_address(i), value);
          if (value != 0)
            fail($sformatf("%s reads %0d after a core reset with no traffic", counter_name(i), value));
        end
        pending_windows = saved;
      end
      else if (r % 2 == 0) begin
        if (r == 6)
          write_register(ADDR_CLASS, class_model[0], 4'hF);
        else
          check_counter(random_below(4));
      end
      else begin
        write_register(ADDR_CLASS + 12'(4 * (r % 16)), class_model[r % 16], 4'hF);
      end

      if (r == 1) begin
        wait_cycles(5);
        m_hold_low = 1'b0;
      end
      if (r == 2 || r == 3) begin
        wait_cycles(5);
        bready_hold = 1'b0;
        rready_hold = 1'b0;
        while (write_aw_open || read_open)
          @(negedge clk);
      end
      if (r == 4) begin
        while (write_aw_open)
          @(negedge clk);
        core_b_forbidden = 1'b0;
        if (write_b_edge <= core_release_edge)
          fail("descriptor write accepted before the core reset was answered inside it");
      end
      if (r == 6) begin
        while (read_open)
          @(negedge clk);
        if (read_accept_edge <= core_release_edge)
          fail("read accepted inside the core reset");
      end
    end

    for (int p = 0; p < 3; p++)
      if (phase_count[p] < 3)
        fail($sformatf("only %0d core resets at slot phase %0d", phase_count[p], p));
    test_mode_resets();
    step = "reset_core drain";
    pending_windows.delete();
    wait_drain();
  endtask

  task automatic wait_axil_idle();
    while (write_aw_open || write_w_open || read_open || s_axil_awvalid || s_axil_wvalid || s_axil_arvalid)
      @(negedge clk);
  endtask

  // test_mode bypasses both synchronizers, so the readies of a domain rise at the first edge of its clock
  // after its reset input rises
  task automatic test_mode_resets();
    int hold;
    step = "reset_core test mode";
    wait_axil_idle();
    after_edge(0.25);
    assert_core_reset();
    assert_axil_reset();
    repeat (2) @(posedge clk);
    test_mode = 1'b1;
    release_edges = 1;
    repeat (3) @(posedge clk);
    #(period_ns * 0.3);
    release_axil_reset();
    release_core_reset();
    check_counters();

    // each reset alone in mid-traffic, released at both phases of s_axil_aclk, and an access in the
    // first cycle after it. Each reset spans an edge of its own clock, because without the synchronizer
    // nothing else takes it in.
    for (int r = 0; r < 8; r++) begin
      step = $sformatf("reset_core test mode %0d", r);
      wait_cycles(20 + random_below(40));
      wait_axil_idle();
      do
        @(posedge clk);
      while (s_axil_aclk != 1'((r / 2) % 2));
      #(period_ns * 0.25);
      hold = 2 + random_below(3);
      if (r % 2 == 0) begin
        assert_core_reset();
        repeat (hold) @(posedge clk);
        #(period_ns * 0.3);
        release_core_reset();
        check_counter(random_below(4));
      end
      else begin
        assert_axil_reset();
        repeat (hold) @(posedge clk);
        #(period_ns * 0.3);
        release_axil_reset();
        expect_register(ADDR_ID, {ID_FIXED[31:8], 8'(stages)}, "ID in test mode");
      end
    end

    // back to the synchronizers, with both domains in reset while test_mode changes
    step = "reset_core test mode end";
    wait_axil_idle();
    after_edge(0.25);
    assert_core_reset();
    assert_axil_reset();
    repeat (2) @(posedge clk);
    test_mode = 1'b0;
    release_edges = 3;
    repeat (3) @(posedge clk);
    #(period_ns * 0.3);
    release_core_reset();
    release_axil_reset();
    check_counters();
  endtask

  // s_axil_aresetn alone, at every phase, with accesses pending
  task automatic test_reset_axil();
    int stage;
    int address;
    int entry;
    int hold;
    int kind;
    step = "reset_axil";
    ready_low_percent = 10;
    gap_percent = 20;
    gap_max = 3;
    queue_windows(0, window_total);

    for (int r = 0; r < 12; r++) begin
      step = $sformatf("reset_axil %0d", r);
      wait_cycles(20 + random_below(40));
      kind = r % 5;
      entry = random_below(16);
      if (kind == 0) begin
        bready_hold = 1'b1;
        fork
          begin
            bit done;
            axil_write(ADDR_CLASS + 12'(4 * entry), class_model[entry], 4'hF, random_below(3), 0, done);
          end
        join_none
        while (!s_axil_bvalid)
          @(negedge clk);
      end
      if (kind == 1) begin
        rready_hold = 1'b1;
        fork
          begin
            bit done;
            logic [31:0] value;
            axil_read(ADDR_CLASS + 12'(4 * entry), 0, value, done);
          end
        join_none
        while (!s_axil_rvalid)
          @(negedge clk);
      end
      if (kind == 2) begin
        random_known_descriptor(stage, address);
        write_register(ADDR_DESC_LO, descriptor_model[stage][address][31:0], 4'hF);
        write_register(ADDR_DESC_HI, descriptor_model[stage][address][63:32], 4'hF);
        fork
          begin
            bit done;
            axil_write(ADDR_DESC_WRITE, {20'h0, 4'(stage), 1'b0, 7'(address)}, 4'hF, random_below(3), 0, done);
          end
        join_none
        @(write_accepted_event);
      end
      if (kind == 3) begin
        w_hold = 1'b1;
        fork
          begin
            bit done;
            axil_write(ADDR_CLASS + 12'(4 * entry), class_model[entry], 4'hF, 1, 0, done);
          end
        join_none
        repeat (6) axil_step();
      end

      if (kind != 2) begin
        do
          @(posedge clk);
        while ((edge_count - core_release_edge) % 6 != r % 6);
        #(period_ns * 0.25);
      end
      else begin
        after_edge(0.25);
      end
      assert_axil_reset();
      bready_hold = 1'b0;
      rready_hold = 1'b0;
      w_hold = 1'b0;

      hold = 3 + random_below(6);
      repeat (hold) @(posedge clk);
      #(period_ns * 0.3);
      release_axil_reset();

      // an access in the first cycle after the release, reading a value kept through it
      if (kind == 2)
        expect_register(ADDR_DESC_HI, descriptor_model[stage][address][63:32], "DESC_HI");
      else
        expect_register(ADDR_CLASS + 12'(4 * entry), class_model[entry], "class entry");
      expect_register(ADDR_DESC_LO, staging_lo, "DESC_LO");
    end

    step = "reset_axil drain";
    pending_windows.delete();
    wait_drain();
    for (int i = 0; i < 16; i++)
      expect_register(ADDR_CLASS + 12'(4 * i), class_model[i], "class entry");
  endtask

  task automatic status_trial(input int delay, output bit seen);
    logic [31:0] value;
    int stage;
    int address;
    bit broadcast;
    random_known_descriptor(stage, address);
    broadcast = delay == 2 && uniform_descriptor(address);
    write_register(ADDR_DESC_LO, descriptor_model[stage][address][31:0], 4'hF);
    write_register(ADDR_DESC_HI, descriptor_model[stage][address][63:32], 4'hF);
    bready_hold = 1'b1;
    fork
      write_register(ADDR_DESC_WRITE, {16'h0, broadcast, 3'b000, 4'(stage), 1'b0, 7'(address)}, 4'hF);
    join_none
    @(write_accepted_event);
    repeat (delay) @(posedge clk);
    read_register(ADDR_STATUS, value);
    seen = 1'b0;
    if (write_bvalid_edge == 0 || write_bvalid_edge > read_accept_edge) begin
      if (value !== 32'h1)
        fail($sformatf("STATUS reads 0x%08h while a descriptor write is pending", value));
      seen = 1'b1;
    end
    else if (write_bvalid_edge <= read_accept_edge && value !== 32'h0) begin
      fail($sformatf("STATUS reads 0x%08h after the descriptor write was answered", value));
    end
    bready_hold = 1'b0;
    while (write_aw_open)
      @(negedge clk);
  endtask

  // a read accepted at or before the edge that completes the write returns the old value, and one
  // accepted after it the new value
  task automatic read_around_write(input int entry, input int order, input int read_delay);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    bit done_write;
    bit done_read;
    old_value = class_model[entry];
    new_value = ~old_value & CLASS_MASK;
    fork
      begin
        for (int step_count = read_delay; step_count < 0; step_count++)
          axil_step();
        axil_write(ADDR_CLASS + 12'(4 * entry), new_value, 4'hF, order, 0, done_write);
      end
      begin
        for (int step_count = 0; step_count < read_delay; step_count++)
          axil_step();
        axil_read(ADDR_CLASS + 12'(4 * entry), 0, value, done_read);
      end
    join
    if (!done_write || !done_read)
      fail("read and write of one class entry did not complete");
    model_write(ADDR_CLASS + 12'(4 * entry), new_value, 4'hF);
    if (read_accept_edge <= write_accept_edge && value !== old_value)
      fail($sformatf("class entry %0d read at edge %0d gives 0x%08h, expected the old 0x%08h until the write at edge %0d",
                     entry, read_accept_edge, value, old_value, write_accept_edge));
    if (read_accept_edge > write_accept_edge && value !== new_value)
      fail($sformatf("class entry %0d read at edge %0d gives 0x%08h, expected the new 0x%08h after the write at edge %0d",
                     entry, read_accept_edge, value, new_value, write_accept_edge));
    write_register(ADDR_CLASS + 12'(4 * entry), old_value, 4'hF);
  endtask

  task automatic run_traffic_with_reads();
    traffic_done = 1'b0;
    traffic_running = 1'b1;
    queue_windows(0, window_total);
    fork
      begin
        while (!traffic_done) begin
          check_counter(random_below(4));
          wait_cycles(random_below(8));
        end
        traffic_running = 1'b0;
      end
    join_none
    wait_drain();
    traffic_done = 1'b1;
    while (traffic_running)
      @(negedge clk);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [63:0] descriptor;
    int plain_delay;
    int delay;
    int entry;
    int equal_count;
    int status_seen;
    bit seen;
    bit done_write;
    bit done_read;
    logic [11:0] unmapped [0:9];

    step = "registers map";
    ready_low_percent = 10;
    gap_percent = 20;
    gap_max = 3;
    expect_register(ADDR_ID, {ID_FIXED[31:8], 8'(stages)}, "ID");
    expect_register(ADDR_ID | 12'h003, {ID_FIXED[31:8], 8'(stages)}, "ID with address bits 1:0 set");
    expect_register(ADDR_STATUS, 32'h0, "STATUS");
    for (int i = 0; i < 16; i++)
      expect_register(ADDR_CLASS + 12'(4 * i), class_model[i], "class entry");
    expect_register(ADDR_DESC_LO, staging_lo, "DESC_LO");
    expect_register(ADDR_DESC_HI, staging_hi, "DESC_HI");
    expect_register(ADDR_DESC_WRITE, 32'h0, "DESC_WRITE");

    unmapped[0] = 12'h008;
    unmapped[1] = 12'h00C;
    unmapped[2] = 12'h01C;
    unmapped[3] = 12'h020;
    unmapped[4] = 12'h03C;
    unmapped[5] = 12'h080;
    unmapped[6] = 12'h0FC;
    unmapped[7] = 12'h110;
    unmapped[8] = 12'h800;
    unmapped[9] = 12'hFFC;
    for (int i = 0; i < 10; i++)
      expect_register(unmapped[i], 32'h0, "unmapped address");

    // writes to read-only and unmapped addresses change nothing
    step = "registers ignored writes";
    for (int i = 0; i < 10; i++)
      write_register(unmapped[i], 32'hFFFF_FFFF, 4'hF);
    write_register(ADDR_ID, 32'h0, 4'hF);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF);
    for (int i = 0; i < 4; i++)
      write_register(counter_address(i), 32'h1234_5678, 4'hF);
    for (int i = 0; i < 10; i++)
      expect_register(unmapped[i], 32'h0, "unmapped address after a write");
    expect_register(ADDR_ID, {ID_FIXED[31:8], 8'(stages)}, "ID after a write");
    for (int i = 0; i < 16; i++)
      expect_register(ADDR_CLASS + 12'(4 * i), class_model[i], "class entry after unmapped writes");
    check_counters();

    // byte strobes on the staging registers
    step = "registers strobes";
    write_register(ADDR_DESC_LO, 32'h1234_5678, 4'hF);
    write_register(ADDR_DESC_LO, 32'hAABB_CCDD, 4'b0101);
    expect_register(ADDR_DESC_LO, 32'h12BB_56DD, "DESC_LO after a partial write");
    write_register(ADDR_DESC_HI, 32'h8765_4321, 4'hF);
    write_register(ADDR_DESC_HI, 32'h0102_0304, 4'b1010);
    expect_register(ADDR_DESC_HI, 32'h0165_0321, "DESC_HI after a partial write");

    // byte strobes and reserved bits on every class entry, then its own value again
    for (entry = 0; entry < 16; entry++) begin
      old_value = class_model[entry];
      write_register(ADDR_CLASS + 12'(4 * entry), 32'hFFFF_FFFF, 4'hF);
      expect_register(ADDR_CLASS + 12'(4 * entry), CLASS_MASK, "class entry written with ones");
      write_register(ADDR_CLASS + 12'(4 * entry), 32'h5A5A_A5A5, 4'b0110);
      expect_register(ADDR_CLASS + 12'(4 * entry), 32'h0F1A_A5FF & CLASS_MASK, "class entry after a partial write");
      write_register(ADDR_CLASS + 12'(4 * entry), 32'h0, 4'b0000);
      expect_register(ADDR_CLASS + 12'(4 * entry), 32'h0F1A_A5FF & CLASS_MASK, "class entry after a write with no strobe");
      write_register(ADDR_CLASS + 12'(4 * entry), 32'h0, 4'hF);
      write_register(ADDR_CLASS + 12'(4 * entry), 32'hFFFF_FFFF, 4'b1001);
      expect_register(ADDR_CLASS + 12'(4 * entry), 32'h0F00_00FF, "class entry after a write of bytes 3 and 0");
      write_register(ADDR_CLASS + 12'(4 * entry), old_value, 4'hF);
      expect_register(ADDR_CLASS + 12'(4 * entry), old_value, "class entry restored");
    end

    // a read in the same cycle as a write to the same entry returns the old value
    step = "registers read during write";
    entry = random_below(16);
    old_value = class_model[entry];
    new_value = ~old_value & CLASS_MASK;
    fork
      axil_write(ADDR_CLASS + 12'(4 * entry), new_value, 4'hF, 0, 0, done_write);
      axil_read(ADDR_CLASS + 12'(4 * entry), 0, value, done_read);
    join
    if (!done_write || !done_read)
      fail("read and write of one class entry did not complete");
    if (read_accept_edge <= write_accept_edge && value !== old_value)
      fail($sformatf("class entry read in the cycle of its write gives 0x%08h, expected the old 0x%08h", value, old_value));
    if (read_accept_edge > write_accept_edge && value !== new_value &&
        !(value === old_value && (write_bvalid_edge == 0 || read_accept_edge < write_bvalid_edge)))
      fail($sformatf("class entry read after its write gives 0x%08h, expected 0x%08h", value, new_value));
    expect_register(ADDR_CLASS + 12'(4 * entry), new_value, "class entry after the write");
    write_register(ADDR_CLASS + 12'(4 * entry), old_value, 4'hF);

    // reads at every edge around a class write, with address and data in each order
    step = "registers read around write";
    for (int trial = 0; trial < 36; trial++)
      read_around_write(trial % 16, trial % 3, trial / 3 % 6 - 2);

    // a second write waits for the first response
    step = "registers one write at a time";
    entry = random_below(16);
    bready_hold = 1'b1;
    fork
      write_register(ADDR_CLASS + 12'(4 * entry), class_model[entry], 4'hF);
    join_none
    while (!s_axil_bvalid)
      @(negedge clk);
    fork
      begin
        bit done;
        axil_write(ADDR_CLASS + 12'(4 * ((entry + 1) % 16)), class_model[(entry + 1) % 16], 4'hF, 0, 1, done);
        if (!done)
          fail("second write did not complete");
      end
    join_none
    repeat (8) axil_step();
    bready_hold = 1'b0;
    while (write_aw_open || s_axil_awvalid || s_axil_wvalid)
      @(negedge clk);
    wait_cycles(6);

    // response time of a plain register write
    write_register(ADDR_CLASS + 12'(4 * entry), class_model[entry], 4'hF);
    plain_delay = write_bvalid_edge - write_accept_edge;

    // STATUS while a descriptor write is pending
    step = "registers STATUS";
    status_seen = 0;
    for (int t = 0; t < 6; t++) begin
      status_trial(t % 3, seen);
      status_seen += seen;
    end
    if (status_seen == 0)
      fail("STATUS never read as pending during a descriptor write");

    // stage 0 and stages above STAGES write nothing and answer at once
    step = "registers stage 0";
    write_register(ADDR_DESC_LO, POISON[31:0], 4'hF);
    write_register(ADDR_DESC_HI, POISON[63:32], 4'hF);
    for (int a = 0; a < 128; a++) begin
      write_register(ADDR_DESC_WRITE, {20'h0, 4'h0, 1'b0, 7'(a)}, 4'hF);
      delay = write_bvalid_edge - write_accept_edge;
      if (delay > plain_delay + 2)
        fail($sformatf("DESC_WRITE to stage 0 answered after %0d cycles, a plain write after %0d", delay, plain_delay));
      if (stages < 15) begin
        write_register(ADDR_DESC_WRITE, {20'h0, 4'(stages + 1 + a % (15 - stages)), 1'b0, 7'(a)}, 4'hF);
        delay = write_bvalid_edge - write_accept_edge;
        if (delay > plain_delay + 2)
          fail($sformatf("DESC_WRITE to stage %0d answered after %0d cycles", stages + 1 + a % (15 - stages), delay));
      end
      write_register(ADDR_DESC_WRITE, {20'h0, 4'h1, 1'b0, 7'(a)}, 4'h0);
    end
    step = "registers traffic after stage 0";
    run_traffic_with_reads();

    // poison every stage one at a time, then restore all of them with bit 15
    step = "registers broadcast";
    equal_count = 0;
    for (int a = 0; a < 128; a++) begin
      if (!uniform_descriptor(a))
        continue;
      equal_count++;
      descriptor = descriptor_model[1][a];
      write_register(ADDR_DESC_LO, POISON[31:0], 4'hF);
      write_register(ADDR_DESC_HI, POISON[63:32], 4'hF);
      for (int s = 1; s <= stages; s++)
        write_register(ADDR_DESC_WRITE, {20'h0, 4'(s), 1'b0, 7'(a)}, 4'hF);
      write_register(ADDR_DESC_LO, descriptor[31:0], 4'hF);
      write_register(ADDR_DESC_HI, descriptor[63:32], 4'hF);
      write_register(ADDR_DESC_WRITE, {16'h0, 1'b1, 3'b000, 4'(a % 16), 1'b0, 7'(a)}, 4'hF);
    end
    if (equal_count == 0)
      fail("the program has no descriptor that is equal in every stage, so broadcast is untested");
    step = "registers traffic after broadcast";
    run_traffic_with_reads();
  endtask

  // every rotation of the class table gives the records of the set, because no two of its live entries
  // match one field and an entry of class 0 never matches
  task automatic test_classes();
    logic [31:0] written [0:15];
    int source;
    step = "classes";
    ready_low_percent = 10;
    gap_percent = 20;
    gap_max = 3;
    beat_gap_percent = 10;
    for (int i = 0; i < 16; i++)
      written[i] = class_model[i];
    for (int i = 0; i < 16; i++)
      for (int j = i + 1; j < 16; j++)
        if (written[i][27:24] != 0 && written[j][27:24] != 0 && written[i][15:0] == written[j][15:0] &&
            (written[i][21:16] & written[j][21:16]) != 0)
          fail($sformatf("class entries %0d and %0d match one field, so the order of the table matters", i, j));

    for (int rotation = 0; rotation < 16; rotation++) begin
      step = $sformatf("classes rotation %0d", rotation);
      for (int i = 0; i < 16; i++) begin
        source = (i + 16 - rotation) % 16;
        if (class_model[i] != written[source]) begin
          write_register(ADDR_CLASS + 12'(4 * i), written[source], 4'hF);
          expect_register(ADDR_CLASS + 12'(4 * i), written[source], "class entry after the rotation");
        end
      end
      queue_windows(0, window_total);
      wait_drain();
    end

    step = "classes restore";
    for (int i = 0; i < 16; i++)
      if (class_model[i] != written[i])
        write_register(ADDR_CLASS + 12'(4 * i), written[i], 4'hF);
    queue_windows(0, window_total);
    wait_drain();
  endtask

  // main sequence
  initial begin
    for (int i = 0; i < 16; i++)
      class_model[i] = '0;
    for (int s = 1; s <= MAX_STAGES; s++)
      for (int a = 0; a < 128; a++) begin
        descriptor_model[s][a] = '0;
        descriptor_known[s][a] = 1'b0;
      end
    for (int i = 0; i < 4; i++)
      read_counts[i] = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    for (int i = 0; i < test_name.len(); i++)
      random_state = random_state * 31 + 32'(test_name[i]);
    if (random_state == 0)
      random_state = 32'h1;

    case (test_name)
      "workload": load_cases("workload");
      "directed": load_cases("directed");
      "latency": load_cases("depth");
      "bursts": load_cases("bursts");
      "random": load_cases($sformatf("random%0d", seed));
      "malformed": load_cases("malformed");
      "reset_core": load_cases("workload");
      "reset_axil": load_cases("workload");
      "registers": load_cases("directed");
      "classes": load_cases("classes");
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    edge_limit = 20000 + 12 * window_total + 12 * write_total;
    if (test_name == "latency")
      edge_limit = edge_limit + 40 * window_total;
    if (test_name == "registers")
      edge_limit = edge_limit + 30000;
    if (test_name == "bursts")
      edge_limit = edge_limit + 8000;
    if (test_name == "classes")
      edge_limit = edge_limit + 16 * (12 * window_total + 400);

    fork
      stream_driver();
      ready_driver();
    join_none

    // both domains in reset
    step = "reset";
    repeat (2) @(posedge clk);
    checks_on = 1'b1;
    repeat (6) @(posedge clk);
    #(period_ns * 0.3);
    release_core_reset();
    release_axil_reset();
    wait_cycles(8);

    // program
    step = "program";
    for (int i = 0; i < write_total; i++)
      write_register(program_writes[i][43:32], program_writes[i][31:0], 4'hF);
    begin
      logic [31:0] id;
      read_register(ADDR_ID, id);
      if (id[7:0] != stages[7:0])
        fail($sformatf("ID gives %0d stages, the case set was made for %0d", id[7:0], stages));
    end

    case (test_name)
      "workload": test_workload();
      "directed": test_directed();
      "latency": test_latency();
      "bursts": test_bursts();
      "random": test_random();
      "malformed": test_malformed();
      "reset_core": test_reset_core();
      "reset_axil": test_reset_axil();
      "registers": test_registers();
      "classes": test_classes();
      default: ;
    endcase

    step = "final";
    wait_drain();
    check_counters();
    $display("FIGURE cycles %0d", edge_count);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
