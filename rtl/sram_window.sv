module sram_window (
  input  logic         clk,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [5:0]   address,
  input  logic [511:0] write_data,
  output logic [511:0] read_data
);

  fakeram7_64x256 u_low (
    .rd_out(read_data[255:0]),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_data[255:0]),
    .clk(clk),
    .ce_in(chip_enable)
  );

  fakeram7_64x256 u_high (
    .rd_out(read_data[511:256]),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_data[511:256]),
    .clk(clk),
    .ce_in(chip_enable)
  );

endmodule
