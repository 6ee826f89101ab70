module control_regs #(
  parameter int STAGES = 6
) (
  input  logic                           clk,
  input  logic                           core_reset,
  input  logic                           axil_clk,
  input  logic                           axil_reset,
  input  logic                           scan_en,
  input  logic [11:2]                    s_axil_awaddr,
  input  logic                           s_axil_awvalid,
  output logic                           s_axil_awready,
  input  logic [31:0]                    s_axil_wdata,
  input  logic [3:0]                     s_axil_wstrb,
  input  logic                           s_axil_wvalid,
  output logic                           s_axil_wready,
  output logic [1:0]                     s_axil_bresp,
  output logic                           s_axil_bvalid,
  input  logic                           s_axil_bready,
  input  logic [11:2]                    s_axil_araddr,
  input  logic                           s_axil_arvalid,
  output logic                           s_axil_arready,
  output logic [31:0]                    s_axil_rdata,
  output logic [1:0]                     s_axil_rresp,
  output logic                           s_axil_rvalid,
  input  logic                           s_axil_rready,
  input  decap_pkg::class_entry_t [15:0] class_table,
  output logic                           class_write,
  output logic [3:0]                     class_index,
  output logic [3:0]                     class_strobe,
  output decap_pkg::class_entry_t        class_data,
  output logic [STAGES-1:0]              desc_we,
  output logic [6:0]                     desc_addr,
  output logic [63:0]                    desc_wdata,
  input  logic                           window_accepted,
  input  logic                           record_taken,
  input  logic                           record_flagged,
  input  logic                           stall
);

  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_STATUS = 10'h001;
  localparam logic [9:0] ADDRESS_DESC_LO = 10'h004;
  localparam logic [9:0] ADDRESS_DESC_HI = 10'h005;
  localparam logic [9:0] ADDRESS_DESC_WRITE = 10'h006;
  localparam logic [9:0] ADDRESS_WINDOWS = 10'h040;
  localparam logic [9:0] ADDRESS_RECORDS = 10'h041;
  localparam logic [9:0] ADDRESS_FLAGGED = 10'h042;
  localparam logic [9:0] ADDRESS_STALLS = 10'h043;
  localparam logic [15:0] VERSION = 16'h0001;

  logic              address_held;
  logic [11:2]       address_q;
  logic              data_held;
  logic [31:0]       data_q;
  logic [3:0]        strobe_q;
  logic              write_fire;
  logic [11:2]       write_address;
  logic [31:0]       write_data;
  logic [3:0]        write_strobe;
  logic              write_strobed;

  logic              desc_lo_load;
  logic              desc_lo_clk;
  logic [31:0]       desc_lo;
  logic              desc_hi_load;
  logic              desc_hi_clk;
  logic [31:0]       desc_hi;
  logic              desc_start;
  logic [STAGES-1:0] desc_mask;
  logic [STAGES-1:0] desc_request_mask;
  logic [6:0]        desc_request_address;
  logic              desc_pending;

  logic [1:0]        phase;
  logic              desc_write;
  logic              desc_done;

  logic [31:0]       windows_count;
  logic [31:0]       records_count;
  logic [31:0]       flagged_count;
  logic [31:0]       stalls_count;
  logic [31:0]       read_value;
  decap_pkg::class_entry_t read_entry;

  // write address and data, in either order
  assign s_axil_awready = !address_held;
  assign s_axil_wready = !data_held;

  always_ff @(posedge axil_clk) begin
    if (axil_reset)
      address_held <= 1'b0;
    else if (s_axil_bvalid && s_axil_bready)
      address_held <= 1'b0;
    else if (s_axil_awvalid && s_axil_awready)
      address_held <= 1'b1;
  end

  always_ff @(posedge axil_clk) begin
    if (axil_reset)
      data_held <= 1'b0;
    else if (s_axil_bvalid && s_axil_bready)
      data_held <= 1'b0;
    else if (s_axil_wvalid && s_axil_wready)
      data_held <= 1'b1;
  end

  always_ff @(posedge axil_clk) begin
    if (s_axil_awvalid && s_axil_awready)
      address_q <= s_axil_awaddr;
  end

  always_ff @(posedge axil_clk) begin
    if (s_axil_wvalid && s_axil_wready) begin
      data_q <= s_axil_wdata;
      strobe_q <= s_axil_wstrb;
    end
  end

  // the write lands at the edge that accepts the later of address and data
  assign write_fire = (address_held || s_axil_awvalid) && (data_held || s_axil_wvalid) && !(address_held && data_held);
  assign write_address = address_held ? address_q : s_axil_awaddr;
  assign write_data = data_held ? data_q : s_axil_wdata;
  assign write_strobe = data_held ? strobe_q : s_axil_wstrb;
  assign write_strobed = write_fire && (write_strobe != 4'd0);

  // descriptor staging
  assign desc_lo_load = write_strobed && write_address == ADDRESS_DESC_LO;
  assign desc_hi_load = write_strobed && write_address == ADDRESS_DESC_HI;

  clock_gate u_desc_lo_gate (
    .clk(axil_clk),
    .enable(desc_lo_load),
    .test_enable(scan_en),
    .gated_clk(desc_lo_clk)
  );

  always_ff @(posedge desc_lo_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (write_strobe[lane])
        desc_lo[8 * lane +: 8] <= write_data[8 * lane +: 8];
    end
  end

  clock_gate u_desc_hi_gate (
    .clk(axil_clk),
    .enable(desc_hi_load),
    .test_enable(scan_en),
    .gated_clk(desc_hi_clk)
  );

  always_ff @(posedge desc_hi_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (write_strobe[lane])
        desc_hi[8 * lane +: 8] <= write_data[8 * lane +: 8];
    end
  end

  // descriptor write request
  always_comb begin
    for (int stage = 0; stage < STAGES; stage++)
      desc_mask[stage] = write_data[15] || (write_data[11:8] == 4'(stage + 1));
  end

  assign desc_start = write_strobed && write_address == ADDRESS_DESC_WRITE && desc_mask != '0;

  always_ff @(posedge axil_clk) begin
    if (desc_start) begin
      desc_request_mask <= desc_mask;
      desc_request_address <= write_data[6:0];
    end
  end

  always_ff @(posedge axil_clk) begin
    if (axil_reset)
      desc_pending <= 1'b0;
    else if (desc_start)
      desc_pending <= 1'b1;
    else if (desc_done)
      desc_pending <= 1'b0;
  end

  // write response
  assign s_axil_bresp = 2'b00;

  always_ff @(posedge axil_clk) begin
    if (axil_reset)
      s_axil_bvalid <= 1'b0;
    else if (write_fire && !desc_start)
      s_axil_bvalid <= 1'b1;
    else if (desc_pending && desc_done)
      s_axil_bvalid <= 1'b1;
    else if (s_axil_bready)
      s_axil_bvalid <= 1'b0;
  end

  // class table write
  assign class_write = write_strobed && write_address[11:6] == 6'd1;
  assign class_index = write_address[5:2];
  assign class_strobe = write_strobe;
  assign class_data.value = write_data[15:0];
  assign class_data.kinds = write_data[21:16];
  assign class_data.class_id = write_data[27:24];

  // descriptor write engine
  always_ff @(posedge clk) begin
    if (core_reset)
      phase <= 2'd0;
    else if (phase == 2'd2)
      phase <= 2'd0;
    else
      phase <= phase + 2'd1;
  end

  // the request flag belongs to the AXI4-Lite domain, so a core reset leaves
  // it for the engine to take afterwards, and only an AXI4-Lite reset drops it
  always_ff @(posedge clk) begin
    desc_write <= phase == 2'd0 && desc_pending && !desc_done && !core_reset;
  end

  always_ff @(posedge clk) begin
    desc_done <= desc_write || (desc_done && desc_pending);
  end

  assign desc_we = desc_write ? desc_request_mask : '0;
  assign desc_addr = desc_request_address;
  assign desc_wdata = {desc_hi, desc_lo};

  // counters
  always_ff @(posedge clk) begin
    if (core_reset) begin
      windows_count <= 32'd0;
      records_count <= 32'd0;
      flagged_count <= 32'd0;
      stalls_count <= 32'd0;
    end
    else begin
      if (window_accepted)
        windows_count <= windows_count + 32'd1;
      if (record_taken)
        records_count <= records_count + 32'd1;
      if (record_flagged)
        flagged_count <= flagged_count + 32'd1;
      if (stall)
        stalls_count <= stalls_count + 32'd1;
    end
  end

  // read
  assign read_entry = class_table[s_axil_araddr[5:2]];

  always_comb begin
    if (s_axil_araddr[11:6] == 6'd1) begin
      read_value = {4'd0, read_entry.class_id, 2'd0, read_entry.kinds, read_entry.value};
    end
    else begin
      case (s_axil_araddr)
        ADDRESS_ID: read_value = {VERSION, 8'd16, 8'(STAGES)};
        ADDRESS_STATUS: read_value = {31'd0, desc_pending};
        ADDRESS_DESC_LO: read_value = desc_lo;
        ADDRESS_DESC_HI: read_value = desc_hi;
        ADDRESS_WINDOWS: read_value = windows_count;
        ADDRESS_RECORDS: read_value = records_count;
        ADDRESS_FLAGGED: read_value = flagged_count;
        ADDRESS_STALLS: read_value = stalls_count;
        default: read_value = 32'd0;
      endcase
    end
  end

  assign s_axil_arready = !s_axil_rvalid;
  assign s_axil_rresp = 2'b00;

  always_ff @(posedge axil_clk) begin
    if (axil_reset)
      s_axil_rvalid <= 1'b0;
    else if (s_axil_arvalid && s_axil_arready)
      s_axil_rvalid <= 1'b1;
    else if (s_axil_rready)
      s_axil_rvalid <= 1'b0;
  end

  always_ff @(posedge axil_clk) begin
    if (axil_reset)
      s_axil_rdata <= 32'd0;
    else if (s_axil_arvalid && s_axil_arready)
      s_axil_rdata <= read_value;
  end

endmodule
