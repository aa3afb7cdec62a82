// Requantizer and result port
module sce_engine_requant (
  input  logic clk,
  input  logic reset,

  // partial-sum memory
  input  logic psum_write,
  input  logic [5:0] psum_address,
  input  logic psum_write_next,
  input  logic [255:0] psum_rdata,
  output logic psum_read,
  output logic [5:0] psum_read_address,
  output logic [7:0] row_full,

  // rows started by the MAC array
  input  logic row_start,
  input  logic [2:0] row_start_row,
  input  logic [4:0] row_start_tile,

  // parameters
  input  logic [8*16-1:0] multiplier,
  input  logic [8*6-1:0] shift,
  input  logic relu,

  // result port
  input  logic credit,
  output logic res_valid,
  output logic [4:0] res_tile,
  output logic [2:0] res_row,
  output logic [2:0] res_chan,
  output logic [63:0] res_data,
  output logic busy
);

  logic [4:0] row_tile [8];
  logic [2:0] read_row;
  logic [2:0] read_chan;
  logic [2:0] read_pixel;
  logic [3:0] credits;
  logic issue;
  logic reserve;

  // beat tags: last pixel, channel, row, tile
  typedef struct packed {
    logic last;
    logic [2:0] chan;
    logic [2:0] row;
    logic [4:0] tile;
  } tag_t;

  tag_t read_tag;
  tag_t q1_tag;
  tag_t q2_tag;
  tag_t q3_tag;
  tag_t q4_tag;
  tag_t q5_tag;

  logic q1_valid;
  logic [15:0] q1_multiplier;
  logic [5:0] q1_shift;

  logic q2_valid;
  logic [31:0] q2_value;
  logic [15:0] q2_multiplier;
  logic [5:0] q2_shift;

  logic q3_valid;
  logic signed [39:0] q3_low;
  logic signed [39:0] q3_high;
  logic [5:0] q3_shift;

  logic q4_valid;
  logic signed [47:0] q4_product;
  logic [5:0] q4_shift;

  logic q5_valid;
  logic [10:0] q5_low;
  logic q5_inside;
  logic q5_negative;

  logic signed [48:0] scaled;
  logic signed [11:0] incremented;
  logic signed [10:0] rounded;
  logic [7:0] clamped;
  logic [7:0] value;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] assembly;
  /* verilator lint_on UNUSEDSIGNAL */

  // read a row once the MAC array has written all of it
  // A beat's credit is taken with its first read, so a started beat always
  // completes and the pipeline never stalls.
  assign reserve = read_pixel == 3'd0;
  assign issue = !reset && row_full[read_row] && !psum_write_next && (!reserve || credits != 4'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_row <= '0;
      read_chan <= '0;
      read_pixel <= '0;
    end else if (issue) begin
      read_pixel <= read_pixel + 3'd1;
      if (read_pixel == 3'd7) begin
        read_chan <= read_chan + 3'd1;
        if (read_chan == 3'd7)
          read_row <= read_row + 3'd1;
      end
    end
  end

  // track rows held in the partial-sum memory
  always_ff @(posedge clk) begin
    if (reset) begin
      row_full <= '0;
    end else begin
      if (psum_write && psum_address[2:0] == 3'd7)
        row_full[psum_address[5:3]] <= 1'b1;
      if (issue && read_pixel == 3'd7 && read_chan == 3'd7)
        row_full[read_row] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (row_start)
      row_tile[row_start_row] <= row_start_tile;
  end

  // result credits
  always_ff @(posedge clk) begin
    if (reset)
      credits <= 4'd8;
    else
      credits <= credits - 4'(issue && reserve) + 4'(credit);
  end

  // read stage
  always_ff @(posedge clk) begin
    if (reset)
      psum_read <= 1'b0;
    else
      psum_read <= issue;
  end

  always_ff @(posedge clk) begin
    psum_read_address <= {read_row, read_pixel};
    read_tag <= {read_pixel == 3'd7, read_chan, read_row, row_tile[read_row]};
  end

  // select the channel and its parameters
  always_ff @(posedge clk) begin
    if (reset) begin
      q1_valid <= 1'b0;
      q2_valid <= 1'b0;
      q3_valid <= 1'b0;
      q4_valid <= 1'b0;
      q5_valid <= 1'b0;
    end else begin
      q1_valid <= psum_read;
      q2_valid <= q1_valid;
      q3_valid <= q2_valid;
      q4_valid <= q3_valid;
      q5_valid <= q4_valid;
    end
  end

  always_ff @(posedge clk) begin
    q1_tag <= read_tag;
    q1_multiplier <= multiplier[16 * read_tag.chan +: 16];
    q1_shift <= shift[6 * read_tag.chan +: 6];

    q2_tag <= q1_tag;
    q2_value <= psum_rdata[32 * q1_tag.chan +: 32];
    q2_multiplier <= q1_multiplier;
    q2_shift <= q1_shift;
  end

  // multiply in two halves of the multiplier, then add them
  always_ff @(posedge clk) begin
    q3_tag <= q2_tag;
    q3_low <= $signed(q2_value) * $signed({1'b0, q2_multiplier[7:0]});
    q3_high <= $signed(q2_value) * $signed({1'b0, q2_multiplier[15:8]});
    q3_shift <= q2_shift;

    q4_tag <= q3_tag;
    q4_product <= 48'(q3_low) + (48'(q3_high) <<< 8);
    q4_shift <= q3_shift;
  end

  // shift to one bit below the result
  // floor((p + 2^(s-1)) / 2^s) equals floor((floor(2p / 2^s) + 1) / 2), and
  // the same form gives p itself for s = 0.
  assign scaled = $signed({q4_product, 1'b0}) >>> q4_shift;

  always_ff @(posedge clk) begin
    q5_tag <= q4_tag;
    q5_low <= scaled[10:0];
    q5_inside <= &scaled[48:10] || !(|scaled[48:10]);
    q5_negative <= scaled[48];
  end

  // round, clamp and apply ReLU
  assign incremented = 12'($signed(q5_low)) + 12'sd1;
  assign rounded = 11'(incremented >>> 1);

  always_comb begin
    if (!q5_inside)
      clamped = q5_negative ? 8'h80 : 8'h7f;
    else if (rounded > 11'sd127)
      clamped = 8'h7f;
    else if (rounded < -11'sd128)
      clamped = 8'h80;
    else
      clamped = rounded[7:0];
  end

  assign value = (relu && clamped[7]) ? 8'h00 : clamped;

  // gather eight pixels into one beat
  always_ff @(posedge clk) begin
    if (q5_valid)
      assembly <= {value, assembly[63:8]};
  end

  always_ff @(posedge clk) begin
    if (reset)
      res_valid <= 1'b0;
    else
      res_valid <= q5_valid && q5_tag.last;
  end

  always_ff @(posedge clk) begin
    if (q5_valid && q5_tag.last) begin
      res_data <= {value, assembly[63:8]};
      res_tile <= q5_tag.tile;
      res_row <= q5_tag.row;
      res_chan <= q5_tag.chan;
    end
  end

  assign busy = |row_full || psum_read || q1_valid || q2_valid || q3_valid || q4_valid || q5_valid;

  // invariants
  // The checks below start once a reset has been seen at a clock edge. In
  // the top's gate-level simulation this RTL starts from random state under
  // a reset pin that the top's own random registers drive for the first
  // edges, and judging that state fails every run. The flag has no load in
  // synthesis, where the checks are removed.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (credits <= 4'd8)
        else $error("sce_engine: result credits exceed 8");
      assert (!(psum_write && row_full[psum_address[5:3]]))
        else $error("sce_engine: partial-sum row %0d overwritten before it was read", psum_address[5:3]);
      assert (!(psum_write && psum_read))
        else $error("sce_engine: partial-sum write and read in one cycle");
    end
  end

endmodule
