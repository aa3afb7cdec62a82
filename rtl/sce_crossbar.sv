// Read data crossbar
module sce_crossbar
  import sce_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic input_set,
  input  logic [ENGINES-1:0] issue,
  input  logic [ENGINES-1:0] beat_zero,
  input  logic [ENGINES-1:0][1:0] beat_bank,
  input  logic [ENGINES-1:0] beat_slot,
  input  logic [ENGINES-1:0][9:0] beat_tag,
  input  logic weight_valid,
  input  logic [6:0] weight_addr,
  input  logic weight_relu,
  input  logic [63:0] weight_word,
  input  logic [7:0][WORD_BITS-1:0] bank_rdata,
  output logic [ENGINES-1:0] fill_valid,
  output logic [ENGINES-1:0] fill_kind,
  output logic [ENGINES-1:0] fill_slot,
  output logic [ENGINES-1:0][9:0] fill_tag,
  output logic [ENGINES-1:0][WORD_BITS-1:0] fill_data
);

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    logic read_valid;
    logic read_zero;
    logic [1:0] read_bank;
    logic read_slot;
    logic [9:0] read_tag;
    logic fill_clk;
    logic kind;
    logic slot;
    logic [9:0] tag;
    logic [WORD_BITS-1:0] data;

    // Follow the beat through the bank read
    always_ff @(posedge clk) begin
      if (rst) begin
        read_valid <= 1'b0;
        read_zero <= 1'b0;
        read_bank <= '0;
        read_slot <= 1'b0;
        read_tag <= '0;
      end else begin
        read_valid <= issue[engine];
        if (issue[engine]) begin
          read_zero <= beat_zero[engine];
          read_bank <= beat_bank[engine];
          read_slot <= beat_slot[engine];
          read_tag <= beat_tag[engine];
        end
      end
    end

    // Register the selected bank word
    // Weight words take the slot of a beat that the generators held back.
    sce_clock_gate u_fill_gate (
      .clk(clk),
      .enable(read_valid || weight_valid || rst),
      .scan_en(scan_en),
      .gclk(fill_clk)
    );

    always_ff @(posedge fill_clk) begin
      kind <= weight_valid;
      slot <= read_slot;
      if (weight_valid) begin
        tag <= {2'd0, weight_relu, weight_addr};
        data <= {64'd0, weight_word};
      end else begin
        tag <= read_tag;
        data <= read_zero ? '0 : bank_rdata[{input_set, read_bank}];
      end
    end

    assign fill_kind[engine] = kind;
    assign fill_slot[engine] = slot;
    assign fill_tag[engine] = tag;
    assign fill_data[engine] = data;

    always_ff @(posedge clk) begin
      if (rst) begin
        fill_valid[engine] <= 1'b0;
      end else begin
        fill_valid[engine] <= read_valid || weight_valid;
      end
    end

    // Check that a weight word never meets a bank beat
    always_ff @(posedge clk) begin
      if (!rst) begin
        weight_slot_free: assert (!(read_valid && weight_valid))
          else $error("weight word and bank beat in one cycle");
      end
    end
  end

endmodule
