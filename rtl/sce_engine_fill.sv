// Engine fill path
module sce_engine_fill (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic valid,
  input  logic kind,
  input  logic slot,
  input  logic [9:0] tag,
  input  logic [127:0] data,
  output logic tile_write,
  output logic tile_slot,
  output logic [5:0] tile_address,
  output logic [159:0] tile_data,
  output logic weight_write,
  output logic [6:0] weight_address,
  output logic [63:0] weight_data,
  output logic relu
);

  logic tile_beat;
  logic first_beat;
  logic half;
  logic side;
  logic parity;
  logic [79:0] pixels;
  logic [159:0] word;
  logic [159:0] merged;
  logic word_clk;

  assign tile_beat = valid && !kind && !reset;
  assign weight_write = valid && kind && !reset;

  // decode the tag
  assign half = tag[3];
  assign side = tag[2];
  assign parity = tag[1];
  assign first_beat = !half && !side;

  // place the halo pixels of this beat
  // Write only constant selects here. Yosys writes a variable-base part-select
  // assignment as a shift by a negative amount, which Verilator gets wrong when
  // it simulates the Yosys-read design.
  always_comb begin
    merged = first_beat ? '0 : word;
    pixels = half ? merged[159:80] : merged[79:0];
    for (int i = 0; i < 10; i++) begin
      if (!side && !parity && i == 0)
        pixels[8 * i +: 8] = data[8 * 15 +: 8];
      if (!side && parity && i < 9)
        pixels[8 * i +: 8] = data[8 * (i + 7) +: 8];
      if (side && !parity && i > 0)
        pixels[8 * i +: 8] = data[8 * (i - 1) +: 8];
      if (side && parity && i == 9)
        pixels[8 * i +: 8] = data[7:0];
    end
    if (half)
      merged[159:80] = pixels;
    else
      merged[79:0] = pixels;
  end

  // keep the word under assembly
  sce_clock_gate u_word_gate (
    .clk(clk),
    .enable(tile_beat || reset),
    .scan_en(scan_en),
    .gclk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= merged;
  end

  // write every beat through to the tile buffer
  assign tile_write = tile_beat;
  assign tile_slot = slot;
  assign tile_address = {tag[9:6], tag[5:4]};
  assign tile_data = merged;

  // weight words
  assign weight_address = tag[6:0];
  assign weight_data = data[63:0];

  always_ff @(posedge clk) begin
    if (reset)
      relu <= 1'b0;
    else if (weight_write)
      relu <= tag[7];
  end

endmodule
