// Gather unit
module sce_gather
  import sce_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic input_set,
  input  logic [ENGINES-1:0] gen_start,
  input  logic [4:0] gen_tile,
  input  logic gen_slot,
  input  logic weight_stall,
  input  logic weight_valid,
  input  logic [6:0] weight_addr,
  input  logic weight_relu,
  input  logic [63:0] weight_word,
  output logic [3:0] gather_ce,
  output logic [3:0][7:0] gather_addr,
  input  logic [7:0][WORD_BITS-1:0] bank_rdata,
  output logic [ENGINES-1:0] gen_busy,
  output logic [ENGINES-1:0] gen_last,
  output logic [ENGINES-1:0] issue,
  output logic [ENGINES-1:0] fill_valid,
  output logic [ENGINES-1:0] fill_kind,
  output logic [ENGINES-1:0] fill_slot,
  output logic [ENGINES-1:0][9:0] fill_tag,
  output logic [ENGINES-1:0][WORD_BITS-1:0] fill_data
);

  logic [ENGINES-1:0] request;
  logic [ENGINES-1:0][1:0] request_bank;
  logic [ENGINES-1:0][7:0] request_addr;
  logic [ENGINES-1:0] grant;
  logic [ENGINES-1:0] beat_zero;
  logic [ENGINES-1:0] beat_slot;
  logic [ENGINES-1:0][9:0] beat_tag;
  logic [3:0][ENGINES-1:0] bank_request;
  logic [3:0][ENGINES-1:0] bank_grant;

  // Generate the halo beats of each engine
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_halo
    sce_halo_gen u_halo (
      .clk(clk),
      .rst(rst),
      .start(gen_start[engine]),
      .tile(gen_tile),
      .slot(gen_slot),
      .stall(weight_stall),
      .grant(grant[engine]),
      .request(request[engine]),
      .request_bank(request_bank[engine]),
      .request_addr(request_addr[engine]),
      .issue(issue[engine]),
      .beat_zero(beat_zero[engine]),
      .beat_slot(beat_slot[engine]),
      .beat_tag(beat_tag[engine]),
      .busy(gen_busy[engine]),
      .last(gen_last[engine])
    );
  end

  // Arbitrate each bank of the input set
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    always_comb begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        bank_request[bank][engine] = request[engine] && request_bank[engine] == 2'(bank);
      end
    end

    sce_bank_arbiter u_arbiter (
      .clk(clk),
      .rst(rst),
      .request(bank_request[bank]),
      .grant(bank_grant[bank])
    );

    // Drive the granted address
    always_comb begin
      gather_addr[bank] = '0;
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (bank_grant[bank][engine]) begin
          gather_addr[bank] = gather_addr[bank] | request_addr[engine];
        end
      end
    end

    assign gather_ce[bank] = |bank_grant[bank];
  end

  always_comb begin
    grant = '0;
    for (int bank = 0; bank < 4; bank++) begin
      grant = grant | bank_grant[bank];
    end
  end

  // Move the read words to the engines
  sce_crossbar u_crossbar (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .input_set(input_set),
    .issue(issue),
    .beat_zero(beat_zero),
    .beat_bank(request_bank),
    .beat_slot(beat_slot),
    .beat_tag(beat_tag),
    .weight_valid(weight_valid),
    .weight_addr(weight_addr),
    .weight_relu(weight_relu),
    .weight_word(weight_word),
    .bank_rdata(bank_rdata),
    .fill_valid(fill_valid),
    .fill_kind(fill_kind),
    .fill_slot(fill_slot),
    .fill_tag(fill_tag),
    .fill_data(fill_data)
  );

endmodule
