// Window register file
module sce_engine_window
  import sce_pkg::*;
#(
  localparam int GROUP_BITS = (INPUT_GROUPS > 1) ? $clog2(INPUT_GROUPS) : 1
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic write,
  input  logic [1:0] write_buffer,
  input  logic [1:0] write_word,
  input  logic [159:0] write_data,
  input  logic [1:0] buffer,
  input  logic [GROUP_BITS-1:0] group,
  input  logic [3:0] column,
  output logic [LANE_INPUTS*8-1:0] operand
);

  // three halo rows of four channel pairs
  logic [159:0] words [12];

  for (genvar index = 0; index < 12; index++) begin : g_word
    logic word_clk;
    logic [159:0] word;

    sce_clock_gate u_gate (
      .clk(clk),
      .enable((write && {write_buffer, write_word} == 4'(index)) || reset),
      .scan_en(scan_en),
      .gclk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= write_data;
    end

    assign words[index] = word;
  end

  // select the lane inputs
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANE_INPUTS; lane++) begin
      operand[8 * lane +: 8] <= words[4 * buffer + (LANE_INPUTS * group + lane) / 2][80 * (lane % 2) + 8 * column +: 8];
    end
  end

endmodule
