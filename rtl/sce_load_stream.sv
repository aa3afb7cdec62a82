// Load stream
module sce_load_stream
  import sce_pkg::*;
(
  input  logic clk,
  input  logic rst_early,
  input  logic rst,
  input  logic held,
  input  logic scan_en,
  input  logic engines_ready,
  input  logic start,
  input  logic weights_open,
  input  logic layer_relu,
  input  logic load_tvalid,
  input  logic load_tdest,
  input  logic load_tlast,
  input  logic [BEAT_BITS-1:0] load_tdata,
  output logic load_tready,
  output logic [3:0] map_we,
  output logic [7:0] map_addr,
  output logic [3:0][WORD_BITS-1:0] map_wdata,
  output logic map_done,
  output logic weight_stall,
  output logic weight_valid,
  output logic [6:0] weight_addr,
  output logic weight_relu,
  output logic [63:0] weight_word,
  output logic weights_done,
  output logic load_error_beat
);

  typedef enum logic [1:0] {
    IDLE,
    MAP,
    WAIT,
    WEIGHTS
  } state_t;

  state_t state;
  state_t state_next;
  logic port_open;
  logic transfer;
  logic [8:0] count;
  logic [8:0] count_next;
  logic [1:0] word_index;
  logic [1:0] word_index_next;
  logic broadcast_next;
  logic ready_next;
  logic beat_clk;
  logic [BEAT_BITS-1:0] beat;
  logic map_write;
  logic [8:0] map_index;
  logic [4:0] weight_beat;
  logic check;
  logic seen_dest;
  logic seen_last;
  logic expect_dest;
  logic expect_last;
  logic [4:0] row;
  logic [1:0] bank_low;
  logic [1:0] bank_high;

  assign transfer = load_tvalid && load_tready;

  // Open the port once the logic and every engine are out of reset
  always_ff @(posedge clk) begin
    if (rst_early) begin
      port_open <= 1'b0;
    end else begin
      port_open <= !held && engines_ready;
    end
  end

  // Decide what the next beat is
  assign weights_done = state == WEIGHTS && weight_stall && word_index == 2'd3
                        && weight_beat == 5'(WEIGHT_BEATS - 1);

  always_comb begin
    state_next = state;
    count_next = count;
    word_index_next = word_index + 2'd1;
    broadcast_next = weight_stall && word_index != 2'd3;
    if (transfer) begin
      count_next = count + 9'd1;
    end
    if (transfer && state == WEIGHTS) begin
      word_index_next = '0;
      broadcast_next = 1'b1;
    end
    case (state)
      MAP: begin
        if (transfer && count == 9'(MAP_BEATS - 1)) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (weights_open) begin
          state_next = WEIGHTS;
          count_next = '0;
        end
      end
      WEIGHTS: begin
        if (weights_done) begin
          state_next = WAIT;
        end
      end
      default: begin
      end
    endcase
    if (start) begin
      state_next = MAP;
      count_next = '0;
    end
  end

  // Accept a weight beat only once the previous one has four cycles to leave
  assign ready_next = port_open
                      && (state_next == MAP
                          || (state_next == WEIGHTS && count_next != 9'(WEIGHT_BEATS)
                              && (!broadcast_next || word_index_next == 2'd3)));

  always_ff @(posedge clk) begin
    if (rst_early) begin
      load_tready <= 1'b0;
    end else begin
      load_tready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      count <= '0;
      word_index <= '0;
      weight_stall <= 1'b0;
    end else begin
      state <= state_next;
      count <= count_next;
      word_index <= word_index_next;
      weight_stall <= broadcast_next;
    end
  end

  // Hold the accepted beat
  sce_clock_gate u_beat_gate (
    .clk(clk),
    .enable(transfer || rst),
    .scan_en(scan_en),
    .gclk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat <= load_tdata;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      map_write <= 1'b0;
      map_index <= '0;
      weight_beat <= '0;
    end else begin
      map_write <= transfer && state == MAP;
      if (transfer) begin
        map_index <= count;
        weight_beat <= count[4:0];
      end
    end
  end

  // Write both words of a map beat
  // The two words of a beat always fall in different banks.
  assign row = map_index[5:1];
  assign bank_low = {map_index[0], 1'b0} + row[1:0];
  assign bank_high = bank_low + 2'd1;
  assign map_addr = {map_index[8:6], row};
  assign map_done = map_write && map_index == 9'(MAP_BEATS - 1);

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      map_we[bank] = map_write && (2'(bank) == bank_low || 2'(bank) == bank_high);
      map_wdata[bank] = 2'(bank) == bank_low ? beat[WORD_BITS-1:0] : beat[BEAT_BITS-1:WORD_BITS];
    end
  end

  // Broadcast the weight words one a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      weight_valid <= 1'b0;
      weight_addr <= '0;
      weight_relu <= 1'b0;
      weight_word <= '0;
    end else begin
      weight_valid <= weight_stall;
      if (weight_stall) begin
        weight_addr <= {weight_beat, word_index};
        weight_relu <= layer_relu;
        weight_word <= beat[64*word_index +: 64];
      end
    end
  end

  // Check tdest and tlast against the expected beat
  always_ff @(posedge clk) begin
    if (rst) begin
      check <= 1'b0;
      seen_dest <= 1'b0;
      seen_last <= 1'b0;
      expect_dest <= 1'b0;
      expect_last <= 1'b0;
    end else begin
      check <= transfer;
      seen_dest <= load_tdest;
      seen_last <= load_tlast;
      expect_dest <= state == WEIGHTS;
      expect_last <= state == MAP ? count == 9'(MAP_BEATS - 1) : count == 9'(WEIGHT_BEATS - 1);
    end
  end

  assign load_error_beat = check && (seen_dest != expect_dest || seen_last != expect_last);

endmodule
