// Mask reducer
module sce_mask_reducer
  import sce_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic start,
  input  logic [MAX_LAYERS-1:0][TILES-1:0] layer_mask,
  input  logic [2:0] layer_last,
  output logic list_ce,
  output logic [7:0] list_addr,
  output logic [4:0] list_tile,
  output logic [MAX_LAYERS-1:0][5:0] tile_count,
  output logic list_done
);

  logic active;
  logic [2:0] layer;
  logic [4:0] tile;
  logic [5:0] count;
  logic tile_active;
  logic [TILES-1:0] mask;

  assign mask = layer_mask[layer];
  assign tile_active = mask[tile];

  // Walk every mask bit of every layer
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      list_done <= 1'b0;
      layer <= '0;
      tile <= '0;
      count <= '0;
    end else if (start) begin
      active <= 1'b1;
      list_done <= 1'b0;
      layer <= '0;
      tile <= '0;
      count <= '0;
    end else if (active) begin
      tile <= tile + 5'd1;
      count <= count + 6'(tile_active);
      if (tile == 5'd31) begin
        layer <= layer + 3'd1;
        count <= '0;
        if (layer == layer_last) begin
          active <= 1'b0;
          list_done <= 1'b1;
        end
      end
    end
  end

  // Store the tile count of each layer
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_count <= '0;
    end else if (active && tile == 5'd31) begin
      tile_count[layer] <= count + 6'(tile_active);
    end
  end

  // Write active tiles to the list memory
  always_ff @(posedge clk) begin
    if (rst) begin
      list_ce <= 1'b0;
      list_addr <= '0;
      list_tile <= '0;
    end else begin
      list_ce <= active && tile_active;
      list_addr <= {layer, count[4:0]};
      list_tile <= tile;
    end
  end

endmodule
