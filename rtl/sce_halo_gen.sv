// Halo address generator
module sce_halo_gen
  import sce_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic start,
  input  logic [4:0] tile,
  input  logic slot,
  input  logic stall,
  input  logic grant,
  output logic request,
  output logic [1:0] request_bank,
  output logic [7:0] request_addr,
  output logic issue,
  output logic beat_zero,
  output logic beat_slot,
  output logic [9:0] beat_tag,
  output logic busy,
  output logic last
);

  logic [2:0] tile_x;
  logic [1:0] tile_y;
  logic [7:0] next_beat;
  logic more;
  logic [3:0] halo_row;
  logic [2:0] channel;
  logic side;
  logic signed [6:0] map_row;
  logic signed [3:0] word_column;
  logic next_zero;
  logic [1:0] next_bank;
  logic [7:0] next_addr;
  logic [9:0] next_tag;
  logic current_zero;
  logic current_valid;
  logic loading;

  // Split the beat number
  // Beats run halo row, channel pair, channel, side, which is plain
  // counting over {halo row, channel, side}.
  assign halo_row = next_beat[7:4];
  assign channel = next_beat[3:1];
  assign side = next_beat[0];

  // Locate the bank word of the next beat
  assign map_row = 7'sd8 * $signed({5'd0, tile_y}) + $signed({3'd0, halo_row}) - 7'sd1;
  assign word_column = $signed({2'd0, tile_x[2:1]}) + $signed({3'd0, tile_x[0]})
                       + $signed({3'd0, side}) - 4'sd1;
  assign next_zero = map_row < 0 || map_row > 7'sd31 || word_column < 0 || word_column > 4'sd3;
  assign next_bank = word_column[1:0] + map_row[1:0];
  assign next_addr = {channel, map_row[4:0]};
  assign next_tag = {halo_row, channel, side, tile_x[0], 1'b0};

  // Issue zero beats at once and bank beats on a grant
  assign request = current_valid && !current_zero && !stall;
  assign beat_zero = current_zero;
  assign issue = current_valid && !stall && (current_zero || grant);
  assign last = issue && !more;
  assign busy = loading || current_valid;

  // Take the tile, then load each beat into the request registers
  always_ff @(posedge clk) begin
    if (rst) begin
      loading <= 1'b0;
      current_valid <= 1'b0;
      more <= 1'b0;
      next_beat <= '0;
      tile_x <= '0;
      tile_y <= '0;
      beat_slot <= 1'b0;
      current_zero <= 1'b0;
      request_bank <= '0;
      request_addr <= '0;
      beat_tag <= '0;
    end else if (start) begin
      loading <= 1'b1;
      next_beat <= '0;
      tile_x <= tile[2:0];
      tile_y <= tile[4:3];
      beat_slot <= slot;
    end else if (loading || (issue && more)) begin
      loading <= 1'b0;
      current_valid <= 1'b1;
      more <= next_beat != 8'(FILL_BEATS - 1);
      next_beat <= next_beat + 8'd1;
      current_zero <= next_zero;
      request_bank <= next_bank;
      request_addr <= next_addr;
      beat_tag <= next_tag;
    end else if (issue) begin
      current_valid <= 1'b0;
    end
  end

endmodule
