// Round-robin bank arbiter
module sce_bank_arbiter
  import sce_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [ENGINES-1:0] request,
  output logic [ENGINES-1:0] grant
);

  logic [1:0] last_engine;
  logic [1:0] granted;
  logic found;

  // Grant the first requester after the last one served
  always_comb begin
    grant = '0;
    found = 1'b0;
    granted = last_engine;
    for (int offset = 1; offset <= ENGINES; offset++) begin
      if (!found && request[2'(last_engine + 2'(offset))]) begin
        found = 1'b1;
        granted = 2'(last_engine + 2'(offset));
      end
    end
    if (found) begin
      grant[granted] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_engine <= '0;
    end else if (found) begin
      last_engine <= granted;
    end
  end

endmodule
