// Netlist with the withdrawn register file

module sra_stage_bad (clk, address, data);
  input clk;
  input [6:0] address;
  output [63:0] data;

  fakeregfile_128x64 bank (.rclk(clk), .raddr_in(address), .rdata_out(data));
endmodule
