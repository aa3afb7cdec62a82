// Reset synchronizer
module sce_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  // Assertion is sampled too, so every output of the domain changes only on a
  // clock edge. test_mode hands the reset pin straight to the scan tester.
  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk) begin
    stage1_n <= rst_n;
    stage2_n <= stage1_n;
  end

  assign rst = test_mode ? !rst_n : !stage2_n;

endmodule
