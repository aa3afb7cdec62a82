// MAC array and accumulators
module sce_engine_mac
  import sce_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // issue
  input  logic fire,
  input  logic [2:0] pixel,
  input  logic [2:0] row,
  input  logic first,
  input  logic last,
  input  logic [LANE_INPUTS*8-1:0] operand,

  // weights and bias
  input  logic shadow_write,
  input  logic [2:0] shadow_index,
  input  logic [63:0] shadow_data,
  input  logic [8*32-1:0] bias,

  // partial sums
  output logic psum_write,
  output logic [5:0] psum_address,
  output logic [255:0] psum_data,
  output logic psum_write_next,
  output logic busy
);

  localparam int SUM_BITS = 18;

  logic [LANE_INPUTS*64-1:0] shadow;
  logic [LANE_INPUTS*64-1:0] active;
  logic active_clk;

  logic s1_valid;
  logic s1_first;
  logic s1_last;
  logic [2:0] s1_pixel;
  logic [2:0] s1_row;
  logic s2_valid;
  logic s2_first;
  logic s2_last;
  logic [2:0] s2_pixel;
  logic [2:0] s2_row;
  logic s3_valid;
  logic s3_last;
  logic [2:0] s3_pixel;
  logic [2:0] s3_row;

  logic signed [15:0] product [LANE_INPUTS][8];
  logic signed [SUM_BITS-1:0] total [8];
  logic [8*SUM_BITS-1:0] sum;
  logic [255:0] accumulator [8];
  logic [255:0] start;
  logic [255:0] start_q;
  logic [255:0] result;
  logic psum_clk;

  // shadow weights, one gated word per lane input
  for (genvar lane = 0; lane < LANE_INPUTS; lane++) begin : g_shadow
    logic shadow_clk;
    logic [63:0] word;

    sce_clock_gate u_gate (
      .clk(clk),
      .enable((shadow_write && shadow_index == 3'(lane)) || reset),
      .scan_en(scan_en),
      .gclk(shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      word <= shadow_data;
    end

    assign shadow[64 * lane +: 64] = word;
  end

  // take the block's weights with its first pixel
  sce_clock_gate u_active_gate (
    .clk(clk),
    .enable((fire && pixel == 3'd0) || reset),
    .scan_en(scan_en),
    .gclk(active_clk)
  );

  always_ff @(posedge active_clk) begin
    active <= shadow;
  end

  // stage valids
  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      psum_write <= 1'b0;
    end else begin
      s1_valid <= fire;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      psum_write <= s3_valid && s3_last;
    end
  end

  always_ff @(posedge clk) begin
    s1_first <= first;
    s1_last <= last;
    s1_pixel <= pixel;
    s1_row <= row;
    s2_first <= s1_first;
    s2_last <= s1_last;
    s2_pixel <= s1_pixel;
    s2_row <= s1_row;
    s3_last <= s2_last;
    s3_pixel <= s2_pixel;
    s3_row <= s2_row;
  end

  // multiply
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANE_INPUTS; lane++) begin
      for (int channel = 0; channel < 8; channel++) begin
        product[lane][channel] <= $signed(operand[8 * lane +: 8]) * $signed(active[64 * lane + 8 * channel +: 8]);
      end
    end
  end

  // add across lane inputs and read the accumulator
  // The same pixel returns every 8 cycles, so the read sees the last write.
  always_comb begin
    for (int channel = 0; channel < 8; channel++) begin
      start[32 * channel +: 32] = s2_first ? bias[32 * channel +: 32] : accumulator[s2_pixel][32 * channel +: 32];
    end
  end

  always_comb begin
    for (int channel = 0; channel < 8; channel++) begin
      total[channel] = '0;
      for (int lane = 0; lane < LANE_INPUTS; lane++) begin
        total[channel] = total[channel] + SUM_BITS'(product[lane][channel]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 8; channel++) begin
      sum[SUM_BITS * channel +: SUM_BITS] <= total[channel];
    end
    start_q <= start;
  end

  // accumulate
  always_comb begin
    for (int channel = 0; channel < 8; channel++) begin
      result[32 * channel +: 32] = start_q[32 * channel +: 32] + 32'($signed(sum[SUM_BITS * channel +: SUM_BITS]));
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_pixel
    logic pixel_clk;
    logic [255:0] value;

    sce_clock_gate u_gate (
      .clk(clk),
      .enable((s3_valid && !s3_last && s3_pixel == 3'(p)) || reset),
      .scan_en(scan_en),
      .gclk(pixel_clk)
    );

    always_ff @(posedge pixel_clk) begin
      value <= result;
    end

    assign accumulator[p] = value;
  end

  // write the finished row to the partial-sum memory
  sce_clock_gate u_psum_gate (
    .clk(clk),
    .enable((s3_valid && s3_last) || reset),
    .scan_en(scan_en),
    .gclk(psum_clk)
  );

  always_ff @(posedge psum_clk) begin
    psum_data <= result;
    psum_address <= {s3_row, s3_pixel};
  end

  assign psum_write_next = s3_valid && s3_last;
  assign busy = s1_valid || s2_valid || s3_valid || psum_write;

endmodule
