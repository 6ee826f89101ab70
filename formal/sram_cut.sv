// window bank with its contents cut away: the read data are free at every cycle, and a
// testbench that holds two copies ties them together
module sram_window (
  input  logic         clk,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [5:0]   address,
  input  logic [511:0] write_data,
  output logic [511:0] read_data
);

`ifdef FORMAL
  assign read_data = $anyseq;
`endif

endmodule
