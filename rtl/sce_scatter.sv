// Scatter unit
module sce_scatter
  import sce_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic clear_start,
  input  logic layer_start,
  input  logic [ENGINES-1:0] res_valid,
  input  logic [ENGINES-1:0][4:0] res_tile,
  input  logic [ENGINES-1:0][2:0] res_row,
  input  logic [ENGINES-1:0][2:0] res_chan,
  input  logic [ENGINES-1:0][63:0] res_data,
  output logic [ENGINES-1:0] res_credit,
  input  logic [3:0][WORD_BITS-1:0] bank_rdata,
  output logic [3:0] bank_ce,
  output logic bank_we,
  output logic [7:0] bank_addr,
  output logic [WORD_BITS-1:0] bank_wdata,
  output logic clear_done,
  output logic [11:0] results_written
);

  localparam int DEPTH = 8;

  typedef struct packed {
    logic [4:0] tile;
    logic [2:0] row;
    logic [2:0] chan;
    logic [63:0] data;
  } entry_t;

  entry_t [ENGINES-1:0][DEPTH-1:0] buffer;
  logic [ENGINES-1:0][2:0] write_pointer;
  logic [ENGINES-1:0][2:0] read_pointer;
  logic [ENGINES-1:0][3:0] fill;
  logic [ENGINES-1:0] waiting;
  logic [1:0] last_engine;
  logic [1:0] select;
  logic take;
  logic found;
  entry_t [ENGINES-1:0] heads;
  entry_t head;
  logic [4:0] row;
  logic [1:0] word_column;

  logic job_valid;
  logic job_write;
  logic [1:0] job_bank;
  logic [7:0] job_addr;
  logic job_high;
  logic [63:0] job_data;
  logic read_cycle;
  logic write_cycle;
  logic [WORD_BITS-1:0] old_word;
  logic [WORD_BITS-1:0] merged;
  logic clearing;
  logic [7:0] clear_addr;

  // Buffer the result beats of every engine
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_buffer
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
      logic entry_write;
      logic entry_clk;
      entry_t stored;

      assign entry_write = res_valid[engine] && write_pointer[engine] == 3'(entry);

      sce_clock_gate u_gate (
        .clk(clk),
        .enable(entry_write || rst),
        .scan_en(scan_en),
        .gclk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= {res_tile[engine], res_row[engine], res_chan[engine], res_data[engine]};
      end

      assign buffer[engine][entry] = stored;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer[engine] <= '0;
        read_pointer[engine] <= '0;
        fill[engine] <= '0;
      end else begin
        if (res_valid[engine]) begin
          write_pointer[engine] <= write_pointer[engine] + 3'd1;
        end
        if (take && select == 2'(engine)) begin
          read_pointer[engine] <= read_pointer[engine] + 3'd1;
        end
        fill[engine] <= fill[engine] + 4'(res_valid[engine]) - 4'(take && select == 2'(engine));
      end
    end

    assign waiting[engine] = fill[engine] != 4'd0;
    assign heads[engine] = buffer[engine][read_pointer[engine]];
  end

  // Pick the next engine round-robin
  assign take = (!job_valid || write_cycle) && found;

  always_comb begin
    found = 1'b0;
    select = last_engine;
    for (int offset = 1; offset <= ENGINES; offset++) begin
      if (!found && waiting[2'(last_engine + 2'(offset))]) begin
        found = 1'b1;
        select = 2'(last_engine + 2'(offset));
      end
    end
  end

  assign head = heads[select];

  always_ff @(posedge clk) begin
    if (rst) begin
      last_engine <= '0;
      res_credit <= '0;
    end else begin
      res_credit <= '0;
      if (take) begin
        last_engine <= select;
        res_credit[select] <= 1'b1;
      end
    end
  end

  // Place the beat in the output map
  // Tile column tx owns half tx % 2 of bank word column tx / 2.
  assign row = {head.tile[4:3], head.row};
  assign word_column = head.tile[2:1];

  // Read, merge and write one word at a time
  // The merge is in the cycle after the read, so the next read of the same
  // word sees the write and neighbouring tiles never lose a half.
  assign read_cycle = job_valid && !job_write && clear_done;
  assign write_cycle = job_valid && job_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_valid <= 1'b0;
      job_write <= 1'b0;
      job_bank <= '0;
      job_addr <= '0;
      job_high <= 1'b0;
      job_data <= '0;
    end else begin
      if (read_cycle) begin
        job_write <= 1'b1;
      end
      if (write_cycle) begin
        job_valid <= 1'b0;
        job_write <= 1'b0;
      end
      if (take) begin
        job_valid <= 1'b1;
        job_bank <= word_column + row[1:0];
        job_addr <= {head.chan, row};
        job_high <= head.tile[0];
        job_data <= head.data;
      end
    end
  end

  assign old_word = bank_rdata[job_bank];
  assign merged = job_high ? {job_data, old_word[63:0]} : {old_word[127:64], job_data};

  // Clear the output set before the layer writes
  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b0;
      clear_done <= 1'b0;
      clear_addr <= '0;
    end else if (clear_start) begin
      clearing <= 1'b1;
      clear_done <= 1'b0;
      clear_addr <= '0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'hff) begin
        clearing <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

  // Drive the output set
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_ce[bank] = clearing || ((read_cycle || write_cycle) && job_bank == 2'(bank));
    end
  end

  assign bank_we = clearing || write_cycle;
  assign bank_addr = clearing ? clear_addr : job_addr;
  assign bank_wdata = clearing ? '0 : merged;

  // Count the written beats
  always_ff @(posedge clk) begin
    if (rst || layer_start) begin
      results_written <= '0;
    end else if (write_cycle) begin
      results_written <= results_written + 12'd1;
    end
  end

endmodule
