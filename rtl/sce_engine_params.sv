// Requantization parameters
module sce_engine_params (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic write,
  input  logic [2:0] index,
  // bits 63:54 of a parameter word are unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8*32-1:0] bias,
  output logic [8*16-1:0] multiplier,
  output logic [8*6-1:0] shift
);

  // one gated register per output channel
  for (genvar channel = 0; channel < 8; channel++) begin : g_channel
    logic channel_clk;
    logic [31:0] channel_bias;
    logic [15:0] channel_multiplier;
    logic [5:0] channel_shift;

    sce_clock_gate u_gate (
      .clk(clk),
      .enable((write && index == 3'(channel)) || reset),
      .scan_en(scan_en),
      .gclk(channel_clk)
    );

    always_ff @(posedge channel_clk) begin
      channel_bias <= data[31:0];
      channel_multiplier <= data[47:32];
      channel_shift <= data[53:48];
    end

    assign bias[32 * channel +: 32] = channel_bias;
    assign multiplier[16 * channel +: 16] = channel_multiplier;
    assign shift[6 * channel +: 6] = channel_shift;
  end

endmodule
