// Reset synchronizer and tree
module sce_reset_ctrl #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_early,
  output logic rst_first,
  output logic rst,
  output logic held
);

  logic [STAGES-1:0] tree;
  logic [STAGES:0] chain;

  sce_reset_sync u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst(rst_early)
  );

  // Pipeline the synchronized reset
  assign chain = {tree, rst_early};

  always_ff @(posedge clk) begin
    for (int stage = 0; stage < STAGES; stage++) begin
      tree[stage] <= chain[stage];
    end
  end

  // The port flag closes together with the first stage and opens together
  // with the last, so a port is shut for a cycle before its logic is reset.
  always_ff @(posedge clk) begin
    held <= |chain[STAGES-1:0];
  end

  assign rst_first = tree[0];
  assign rst = tree[STAGES-1];

endmodule
