// fakeram7_128x64 wrapper
module sce_sram_weight (
  input  logic clk,
  input  logic ce,
  input  logic we,
  input  logic [7-1:0] addr,
  input  logic [64-1:0] wdata,
  output logic [64-1:0] rdata
);

  fakeram7_128x64 u_ram (
    .clk(clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
