module class_table (
  input  logic                           clk,
  input  logic                           scan_en,
  input  logic                           write_enable,
  input  logic [3:0]                     write_index,
  input  logic [3:0]                     write_strobe,
  input  decap_pkg::class_entry_t        write_data,
  output decap_pkg::class_entry_t [15:0] entries
);

  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic entry_load;
    logic entry_clk;
    decap_pkg::class_entry_t entry_q;

    assign entry_load = write_enable && (write_index == 4'(entry));

    clock_gate u_gate (
      .clk(clk),
      .enable(entry_load),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (write_strobe[0])
        entry_q.value[7:0] <= write_data.value[7:0];
      if (write_strobe[1])
        entry_q.value[15:8] <= write_data.value[15:8];
      if (write_strobe[2])
        entry_q.kinds <= write_data.kinds;
      if (write_strobe[3])
        entry_q.class_id <= write_data.class_id;
    end

    assign entries[entry] = entry_q;
  end

endmodule
