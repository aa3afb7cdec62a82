// fakeram7_256x32 wrapper
module sce_sram_list (
  input  logic clk,
  input  logic ce,
  input  logic we,
  input  logic [8-1:0] addr,
  input  logic [32-1:0] wdata,
  output logic [32-1:0] rdata
);

  fakeram7_256x32 u_ram (
    .clk(clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
