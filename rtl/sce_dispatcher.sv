// Tile dispatcher
module sce_dispatcher
  import sce_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic layer_start,
  input  logic layer_run,
  input  logic [2:0] layer,
  input  logic [5:0] tile_count,
  input  logic weights_done,
  output logic list_ce,
  output logic [7:0] list_addr,
  input  logic [4:0] list_rdata,
  input  logic [ENGINES-1:0] gen_busy,
  input  logic [ENGINES-1:0] gen_last,
  output logic [ENGINES-1:0] gen_start,
  output logic [4:0] gen_tile,
  output logic gen_slot,
  input  logic [ENGINES-1:0][1:0] slot_free,
  output logic [ENGINES-1:0] step_valid,
  output logic [ENGINES-1:0] step_slot,
  output logic [ENGINES-1:0][4:0] step_tile
);

  // Cycles from the last grant of a slot to its step
  localparam int STEP_DELAY = 8;

  logic [5:0] next_entry;
  logic read_pending;
  logic entry_valid;
  logic [4:0] entry_tile;
  logic [STEP_DELAY-1:0] weights_pipe;
  logic weights_ready;
  logic [ENGINES-1:0][1:0] slot_busy;
  logic [ENGINES-1:0] waiting;
  logic [ENGINES-1:0][2:0] wait_count;
  logic [ENGINES-1:0] fill_slot;
  logic [ENGINES-1:0][4:0] fill_tile;
  logic [ENGINES-1:0] candidate;
  logic found;
  logic [1:0] engine_slots;

  // Prefetch the next list entry
  assign list_ce = layer_run && !entry_valid && !read_pending && next_entry != tile_count;
  assign list_addr = {layer, next_entry[4:0]};

  always_ff @(posedge clk) begin
    if (rst || layer_start) begin
      next_entry <= '0;
      read_pending <= 1'b0;
      entry_valid <= 1'b0;
      entry_tile <= '0;
    end else begin
      read_pending <= list_ce;
      if (list_ce) begin
        next_entry <= next_entry + 6'd1;
      end
      if (read_pending) begin
        entry_valid <= 1'b1;
        entry_tile <= list_rdata;
      end else if (|gen_start) begin
        entry_valid <= 1'b0;
      end
    end
  end

  // Hold steps until the weights have reached the engines
  always_ff @(posedge clk) begin
    if (rst || layer_start) begin
      weights_pipe <= '0;
      weights_ready <= 1'b0;
    end else begin
      weights_pipe <= {weights_pipe[STEP_DELAY-2:0], weights_done};
      if (weights_pipe[STEP_DELAY-1]) begin
        weights_ready <= 1'b1;
      end
    end
  end

  // Hand the entry to the first engine with a free slot
  always_comb begin
    gen_start = '0;
    gen_slot = 1'b0;
    found = 1'b0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      engine_slots = slot_busy[engine];
      candidate[engine] = layer_run && entry_valid && !gen_busy[engine] && !waiting[engine]
                          && engine_slots != 2'b11;
      if (candidate[engine] && !found) begin
        found = 1'b1;
        gen_start[engine] = 1'b1;
        gen_slot = engine_slots[0];
      end
    end
  end

  assign gen_tile = entry_tile;

  // Track each engine's slots and steps
  // A step follows the slot's last grant by STEP_DELAY cycles, so every beat
  // of the slot is in the tile buffer when it starts.
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    always_ff @(posedge clk) begin
      if (rst) begin
        slot_busy[engine] <= '0;
        waiting[engine] <= 1'b0;
        wait_count[engine] <= '0;
        fill_slot[engine] <= 1'b0;
        fill_tile[engine] <= '0;
        step_valid[engine] <= 1'b0;
      end else begin
        step_valid[engine] <= 1'b0;
        for (int slot = 0; slot < 2; slot++) begin
          if (slot_free[engine][slot]) begin
            slot_busy[engine][slot] <= 1'b0;
          end
        end
        if (gen_start[engine]) begin
          slot_busy[engine][gen_slot] <= 1'b1;
          fill_slot[engine] <= gen_slot;
          fill_tile[engine] <= entry_tile;
        end
        if (gen_last[engine]) begin
          waiting[engine] <= 1'b1;
          wait_count[engine] <= 3'(STEP_DELAY - 2);
        end else if (waiting[engine] && wait_count[engine] != 3'd0) begin
          wait_count[engine] <= wait_count[engine] - 3'd1;
        end else if (waiting[engine] && weights_ready) begin
          waiting[engine] <= 1'b0;
          step_valid[engine] <= 1'b1;
        end
      end
    end

    assign step_slot[engine] = fill_slot[engine];
    assign step_tile[engine] = fill_tile[engine];
  end

endmodule
