// Engine step sequencer
module sce_engine_sequencer
  import sce_pkg::*;
#(
  localparam int GROUP_BITS = (INPUT_GROUPS > 1) ? $clog2(INPUT_GROUPS) : 1,
  localparam int BLOCKS = 9 * INPUT_GROUPS,
  localparam int PRIME_READS = 8 + LANE_INPUTS
) (
  input  logic clk,
  input  logic reset,

  // steps
  input  logic step_valid,
  input  logic step_slot,
  input  logic [4:0] step_tile,
  output logic [1:0] slot_free,
  output logic busy,

  // weight memory
  input  logic weight_write,
  output logic weight_read,
  output logic [6:0] weight_read_address,
  output logic shadow_write,
  output logic param_write,
  output logic [2:0] return_index,

  // tile buffers and window
  output logic tile_read,
  output logic tile_read_slot,
  output logic [5:0] tile_read_address,
  output logic window_write,
  output logic window_write_slot,
  output logic [1:0] window_write_buffer,
  output logic [1:0] window_write_word,

  // issue
  input  logic [7:0] row_full,
  output logic issue_fire,
  output logic [1:0] issue_buffer,
  output logic [GROUP_BITS-1:0] issue_group,
  output logic [3:0] issue_column,
  output logic [2:0] issue_pixel,
  output logic [2:0] issue_row,
  output logic issue_first,
  output logic issue_last,
  output logic row_start,
  output logic [4:0] issue_tile
);

  // step queue
  logic current_valid;
  logic current_slot;
  logic [4:0] current_tile;
  logic current_parity;
  logic next_valid;
  logic next_slot;
  logic [4:0] next_tile;

  // issue position
  logic [2:0] row;
  logic [1:0] tap_row;
  logic [1:0] tap_column;
  logic [GROUP_BITS-1:0] group;
  logic [2:0] pixel;
  logic [1:0] base;
  logic [6:0] fetch_address;

  // window refill
  logic [3:0] refill_row;
  logic [1:0] refill_word;
  logic [1:0] refill_buffer;
  logic refill_ahead;
  logic refill_parity;
  logic refill_target;
  logic refill_free;
  logic return_last;
  logic return_parity;
  logic [3:0] return_row;
  logic [2:0] tag_valid;
  logic [2:0] tag_parity;
  logic [3:0] tag_row [3];

  // weight fetch
  logic weights_fresh;
  logic [3:0] prime_count;
  logic prime;
  logic prefetch;
  logic return_valid;
  logic return_param;
  logic return_prime_last;

  logic first_block;
  logic last_block;
  logic block_start;
  logic at_start;
  logic window_ok;
  logic start_ok;
  logic row_ok;
  logic finish;
  logic push;
  logic [2:0] buffer_sum;
  logic [1:0] need_buffer;
  logic [3:0] need_row;

  // position flags
  assign first_block = tap_row == 2'd0 && tap_column == 2'd0 && group == '0;
  assign last_block = tap_row == 2'd2 && tap_column == 2'd2 && group == GROUP_BITS'(INPUT_GROUPS - 1);
  assign block_start = pixel == 3'd0;
  assign at_start = row == 3'd0 && first_block && block_start;

  // check the window row under this tap
  assign buffer_sum = {1'b0, base} + {1'b0, tap_row};
  assign need_buffer = (buffer_sum >= 3'd3) ? 2'(buffer_sum - 3'd3) : buffer_sum[1:0];
  assign need_row = {1'b0, row} + {2'b00, tap_row};
  assign window_ok = tag_valid[need_buffer] && tag_parity[need_buffer] == current_parity
                     && tag_row[need_buffer] == need_row;
  assign start_ok = !at_start || weights_fresh;
  assign row_ok = !first_block || !row_full[row];

  // issue one pixel
  assign issue_fire = current_valid && !reset && (!block_start || (window_ok && start_ok && row_ok));
  assign finish = issue_fire && pixel == 3'd7 && last_block && row == 3'd7;
  assign row_start = issue_fire && first_block && block_start;

  assign issue_buffer = need_buffer;
  assign issue_group = group;
  assign issue_column = {1'b0, pixel} + {2'b00, tap_column};
  assign issue_pixel = pixel;
  assign issue_row = row;
  assign issue_first = first_block;
  assign issue_last = last_block;
  assign issue_tile = current_tile;

  // advance the position
  always_ff @(posedge clk) begin
    if (reset) begin
      row <= '0;
      tap_row <= '0;
      tap_column <= '0;
      group <= '0;
      pixel <= '0;
      base <= '0;
      fetch_address <= 7'(LANE_INPUTS);
    end else if (issue_fire) begin
      pixel <= pixel + 3'd1;
      if (pixel == 3'd7) begin
        fetch_address <= (fetch_address == 7'((BLOCKS - 1) * LANE_INPUTS)) ? '0 : fetch_address + 7'(LANE_INPUTS);
        if (group == GROUP_BITS'(INPUT_GROUPS - 1)) begin
          group <= '0;
          if (tap_column == 2'd2) begin
            tap_column <= '0;
            if (tap_row == 2'd2) begin
              tap_row <= '0;
              row <= row + 3'd1;
              // The next step's row 0 lands in the buffer of this step's row 7.
              if (row != 3'd7)
                base <= (base == 2'd2) ? 2'd0 : base + 2'd1;
            end else begin
              tap_row <= tap_row + 2'd1;
            end
          end else begin
            tap_column <= tap_column + 2'd1;
          end
        end else begin
          group <= group + GROUP_BITS'(1);
        end
      end
    end
  end

  // queue steps
  assign push = step_valid && !reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      current_valid <= 1'b0;
      next_valid <= 1'b0;
      current_parity <= 1'b0;
    end else if (finish) begin
      current_valid <= next_valid || push;
      next_valid <= next_valid && push;
      if (next_valid || push)
        current_parity <= !current_parity;
    end else if (push && !current_valid) begin
      current_valid <= 1'b1;
      current_parity <= !current_parity;
    end else if (push) begin
      next_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      current_slot <= next_valid ? next_slot : step_slot;
      current_tile <= next_valid ? next_tile : step_tile;
      next_slot <= step_slot;
      next_tile <= step_tile;
    end else if (push && !current_valid) begin
      current_slot <= step_slot;
      current_tile <= step_tile;
    end else if (push) begin
      next_slot <= step_slot;
      next_tile <= step_tile;
    end
  end

  assign busy = current_valid || next_valid;

  // free the slot once its step has issued
  always_ff @(posedge clk) begin
    if (reset)
      slot_free <= '0;
    else
      slot_free <= {finish && current_slot, finish && !current_slot};
  end

  // pick the next halo row to load
  // A buffer is free once the issue has passed the last tap that reads it.
  // Rows 0 and 1 of the queued step go into the buffers of rows 7 and 8 of
  // the running one, so back-to-back steps lose no cycle.
  always_comb begin
    if (refill_ahead)
      refill_free = row == 3'd7 && ((refill_row == 4'd0 && tap_row != 2'd0)
                                    || (refill_row == 4'd1 && tap_row == 2'd2));
    else if (refill_row < 4'd3)
      refill_free = 1'b1;
    else
      refill_free = {1'b0, row} > refill_row - 4'd3
                    || ({1'b0, row} == refill_row - 4'd3 && tap_row != 2'd0);
  end

  assign refill_target = refill_ahead ? next_valid : current_valid;
  assign refill_parity = refill_ahead ? !current_parity : current_parity;
  assign tile_read = refill_target && refill_free && !reset;
  assign tile_read_slot = refill_ahead ? next_slot : current_slot;
  assign tile_read_address = {refill_row, refill_word};

  always_ff @(posedge clk) begin
    if (reset) begin
      refill_row <= '0;
      refill_word <= '0;
      refill_buffer <= '0;
      refill_ahead <= 1'b0;
    end else begin
      if (tile_read) begin
        refill_word <= refill_word + 2'd1;
        if (refill_word == 2'd3) begin
          refill_buffer <= (refill_buffer == 2'd2) ? 2'd0 : refill_buffer + 2'd1;
          refill_row <= (refill_row == 4'd9) ? 4'd0 : refill_row + 4'd1;
        end
      end
      if (finish)
        refill_ahead <= 1'b0;
      else if (tile_read && refill_word == 2'd3 && refill_row == 4'd9)
        refill_ahead <= 1'b1;
    end
  end

  // write the returned word into the window
  always_ff @(posedge clk) begin
    if (reset)
      window_write <= 1'b0;
    else
      window_write <= tile_read;
  end

  always_ff @(posedge clk) begin
    window_write_slot <= tile_read_slot;
    window_write_buffer <= refill_buffer;
    window_write_word <= refill_word;
    return_last <= refill_word == 2'd3;
    return_parity <= refill_parity;
    return_row <= refill_row;
  end

  // tag each buffer with the step and halo row it holds
  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid <= '0;
    end else if (window_write) begin
      if (window_write_word == 2'd0)
        tag_valid[window_write_buffer] <= 1'b0;
      if (return_last)
        tag_valid[window_write_buffer] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (window_write && return_last) begin
      tag_parity[window_write_buffer] <= return_parity;
      tag_row[window_write_buffer] <= return_row;
    end
  end

  // fetch weights
  // After new weights the parameters and the first block are read before the
  // step may start. Later blocks are fetched during the block before them.
  assign prime = !weights_fresh && at_start && !weight_write && !reset;
  assign prefetch = issue_fire && {1'b0, pixel} < 4'(LANE_INPUTS);
  assign weight_read = prime || prefetch;
  assign weight_read_address = prime ? ((prime_count < 4'd8) ? 7'(72) + 7'(prime_count) : 7'(prime_count - 4'd8))
                                     : (fetch_address | 7'(pixel));

  always_ff @(posedge clk) begin
    if (reset || weight_write)
      prime_count <= '0;
    else if (prime)
      prime_count <= (prime_count == 4'(PRIME_READS - 1)) ? '0 : prime_count + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid <= 1'b0;
      return_prime_last <= 1'b0;
    end else begin
      return_valid <= weight_read && !weight_write;
      return_prime_last <= prime && prime_count == 4'(PRIME_READS - 1);
    end
  end

  always_ff @(posedge clk) begin
    return_param <= prime && prime_count < 4'd8;
    return_index <= prime ? 3'(prime_count) : pixel;
  end

  assign shadow_write = return_valid && !return_param;
  assign param_write = return_valid && return_param;

  always_ff @(posedge clk) begin
    if (reset || weight_write)
      weights_fresh <= 1'b0;
    else if (return_prime_last)
      weights_fresh <= 1'b1;
  end

  // queue overflow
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
      assert (!(push && current_valid && next_valid && !finish))
        else $error("sce_engine: step queued while two steps are held");
    end
  end

endmodule
