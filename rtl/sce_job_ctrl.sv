// Job and layer control
module sce_job_ctrl
  import sce_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic start,
  input  logic [2:0] layer_last,
  input  logic map_done,
  input  logic list_done,
  input  logic [MAX_LAYERS-1:0][5:0] tile_count,
  input  logic weights_done,
  input  logic clear_done,
  input  logic [11:0] results_written,
  input  logic unload_done,
  output logic busy,
  output logic job_done,
  output logic [2:0] layer,
  output logic input_set,
  output logic weights_open,
  output logic layer_run,
  output logic layer_start,
  output logic clear_start,
  output logic unload_start
);

  typedef enum logic [1:0] {
    IDLE,
    MAP,
    LAYER,
    UNLOAD
  } state_t;

  state_t state;
  logic map_complete;
  logic weights_loaded;
  logic layer_end;

  // End a layer once every result beat is written
  assign layer_end = state == LAYER
                     && weights_loaded
                     && clear_done
                     && results_written == {tile_count[layer], 6'd0};

  // Sequence the job
  // Busy is a flop of its own, because it crosses to the APB domain.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      layer <= '0;
      map_complete <= 1'b0;
      weights_open <= 1'b0;
      weights_loaded <= 1'b0;
      layer_start <= 1'b0;
      clear_start <= 1'b0;
      unload_start <= 1'b0;
      job_done <= 1'b0;
      busy <= 1'b0;
    end else begin
      layer_start <= 1'b0;
      clear_start <= 1'b0;
      unload_start <= 1'b0;
      job_done <= 1'b0;

      // Track the map and the weights
      if (map_done) begin
        map_complete <= 1'b1;
      end
      if (weights_done) begin
        weights_open <= 1'b0;
        weights_loaded <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state <= MAP;
            busy <= 1'b1;
            layer <= '0;
            map_complete <= 1'b0;
            clear_start <= 1'b1;
          end
        end

        MAP: begin
          if (map_complete && list_done) begin
            state <= LAYER;
            weights_open <= 1'b1;
            weights_loaded <= 1'b0;
            layer_start <= 1'b1;
          end
        end

        LAYER: begin
          if (layer_end && layer == layer_last) begin
            state <= UNLOAD;
            unload_start <= 1'b1;
          end else if (layer_end) begin
            layer <= layer + 3'd1;
            weights_open <= 1'b1;
            weights_loaded <= 1'b0;
            layer_start <= 1'b1;
            clear_start <= 1'b1;
          end
        end

        UNLOAD: begin
          if (unload_done) begin
            state <= IDLE;
            busy <= 1'b0;
            job_done <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign layer_run = state == LAYER;
  assign input_set = layer[0];

endmodule
