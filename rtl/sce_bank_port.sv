// Map bank port
module sce_bank_port
  import sce_pkg::*;
(
  input  logic clk,
  input  logic input_role,
  input  logic gather_ce,
  input  logic [7:0] gather_addr,
  input  logic map_we,
  input  logic [7:0] map_addr,
  input  logic [WORD_BITS-1:0] map_wdata,
  input  logic scatter_ce,
  input  logic scatter_we,
  input  logic [7:0] scatter_addr,
  input  logic [WORD_BITS-1:0] scatter_wdata,
  input  logic unload_ce,
  input  logic [7:0] unload_addr,
  output logic [WORD_BITS-1:0] rdata
);

  logic ce;
  logic we;
  logic [7:0] addr;
  logic [WORD_BITS-1:0] wdata;

  // Serve the set's current role
  // Gather and map load share the input set but never run together, and so
  // do the scatter and the unload on the output set.
  always_comb begin
    if (input_role) begin
      ce = gather_ce || map_we;
      we = map_we;
      addr = map_we ? map_addr : gather_addr;
      wdata = map_wdata;
    end else begin
      ce = scatter_ce || unload_ce;
      we = scatter_we && scatter_ce;
      addr = scatter_ce ? scatter_addr : unload_addr;
      wdata = scatter_wdata;
    end
  end

  sce_sram_bank u_sram (
    .clk(clk),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(wdata),
    .rdata(rdata)
  );

endmodule
