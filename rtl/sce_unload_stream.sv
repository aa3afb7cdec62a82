// Unload stream
module sce_unload_stream
  import sce_pkg::*;
(
  input  logic clk,
  input  logic rst_early,
  input  logic rst,
  input  logic held,
  input  logic scan_en,
  input  logic start,
  output logic [3:0] bank_ce,
  output logic [7:0] bank_addr,
  input  logic [3:0][WORD_BITS-1:0] bank_rdata,
  output logic unload_tvalid,
  output logic unload_tlast,
  output logic [BEAT_BITS-1:0] unload_tdata,
  input  logic unload_tready,
  output logic unload_done
);

  localparam int SKID = 2;

  logic reading;
  logic [8:0] beat;
  logic [4:0] row;
  logic [1:0] bank_low;
  logic [1:0] bank_high;
  logic issue;
  logic read_valid;
  logic read_last;
  logic [1:0] read_bank;
  logic [1:0] read_bank_high;
  logic [BEAT_BITS-1:0] read_beat;
  logic [SKID-1:0][BEAT_BITS:0] skid;
  logic [1:0] skid_fill;
  logic skid_push;
  logic skid_pop;
  logic output_load;
  logic [BEAT_BITS:0] output_next;
  logic output_clk;
  logic skid_front;
  logic skid_back;
  logic front_clk;
  logic back_clk;

  // Read both words of the next beat
  // A read is issued only when the skid buffer has room for its data,
  // because the bank output is lost one cycle after the read.
  assign row = beat[5:1];
  assign bank_low = {beat[0], 1'b0} + row[1:0];
  assign bank_high = bank_low + 2'd1;
  assign issue = reading && 2'(skid_fill + 2'(read_valid)) < 2'(SKID);
  assign bank_addr = {beat[8:6], row};

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_ce[bank] = issue && (2'(bank) == bank_low || 2'(bank) == bank_high);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      beat <= '0;
      read_valid <= 1'b0;
      read_last <= 1'b0;
      read_bank <= '0;
      read_bank_high <= 2'd1;
    end else begin
      if (start) begin
        reading <= 1'b1;
        beat <= '0;
      end else if (issue) begin
        beat <= beat + 9'd1;
        if (beat == 9'(MAP_BEATS - 1)) begin
          reading <= 1'b0;
        end
      end
      read_valid <= issue;
      read_last <= beat == 9'(MAP_BEATS - 1);
      read_bank <= bank_low;
      read_bank_high <= bank_high;
    end
  end

  // Select the upper word by a register of its own
  // Selected by read_bank + 1, the upper word's 128 multiplexers sat behind
  // an adder on the register's fanout, on 20 of the 24 paths that missed
  // 943 ps in the seventh top.
  assign read_beat = {bank_rdata[read_bank_high], bank_rdata[read_bank]};

  // Keep the output stable while the sink stalls
  assign output_load = !unload_tvalid || unload_tready;
  assign skid_pop = output_load && skid_fill != 2'd0;
  assign skid_push = read_valid && !(output_load && skid_fill == 2'd0);
  assign output_next = skid_fill != 2'd0 ? skid[0] : {read_last, read_beat};

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_fill <= '0;
    end else begin
      skid_fill <= skid_fill + 2'(skid_push) - 2'(skid_pop);
    end
  end

  // Shift the skid buffer on gated clocks
  assign skid_front = skid_push && skid_fill - 2'(skid_pop) == 2'd0;
  assign skid_back = skid_push && skid_fill - 2'(skid_pop) == 2'd1;

  sce_clock_gate u_front_gate (
    .clk(clk),
    .enable(skid_pop || skid_front || rst),
    .scan_en(scan_en),
    .gclk(front_clk)
  );

  sce_clock_gate u_back_gate (
    .clk(clk),
    .enable(skid_back || rst),
    .scan_en(scan_en),
    .gclk(back_clk)
  );

  always_ff @(posedge front_clk) begin
    skid[0] <= skid_front ? {read_last, read_beat} : skid[1];
  end

  always_ff @(posedge back_clk) begin
    skid[1] <= {read_last, read_beat};
  end

  sce_clock_gate u_output_gate (
    .clk(clk),
    .enable((output_load && (skid_fill != 2'd0 || read_valid)) || rst),
    .scan_en(scan_en),
    .gclk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    unload_tdata <= output_next[BEAT_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    if (rst_early) begin
      unload_tlast <= 1'b0;
    end else if (output_load && (skid_fill != 2'd0 || read_valid)) begin
      unload_tlast <= output_next[BEAT_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_early || held) begin
      unload_tvalid <= 1'b0;
    end else if (output_load) begin
      unload_tvalid <= skid_fill != 2'd0 || read_valid;
    end
  end

  assign unload_done = unload_tvalid && unload_tready && unload_tlast;

endmodule
