// Engine partition
module sce_engine
  import sce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic fill_valid,
  input  logic fill_kind,
  input  logic fill_slot,
  input  logic [9:0] fill_tag,
  input  logic [127:0] fill_data,
  input  logic step_valid,
  input  logic step_slot,
  input  logic [4:0] step_tile,
  output logic [1:0] slot_free,
  output logic res_valid,
  input  logic res_credit,
  output logic [4:0] res_tile,
  output logic [2:0] res_row,
  output logic [2:0] res_chan,
  output logic [63:0] res_data,
  output logic idle,
  output logic ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic test_mode,
  input  logic scan_en,
  input  logic [ENGINE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [ENGINE_CHAINS-1:0] scan_out
);

  localparam int GROUP_BITS = (INPUT_GROUPS > 1) ? $clog2(INPUT_GROUPS) : 1;

  // input registers
  logic rst_n_q;
  logic fill_valid_q;
  logic fill_kind_q;
  logic fill_slot_q;
  logic [9:0] fill_tag_q;
  logic [127:0] fill_data_q;
  logic step_valid_q;
  logic step_slot_q;
  logic [4:0] step_tile_q;
  logic res_credit_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    fill_valid_q <= fill_valid;
    fill_kind_q <= fill_kind;
    fill_slot_q <= fill_slot;
    fill_tag_q <= fill_tag;
    fill_data_q <= fill_data;
    step_valid_q <= step_valid;
    step_slot_q <= step_slot;
    step_tile_q <= step_tile;
    res_credit_q <= res_credit;
  end

  // reset tree
  // The leaves are separate registers, one per unit, to split the fanout.
  logic reset_trunk;
  logic reset_fill;
  logic reset_sequencer;
  logic reset_mac;
  logic reset_requant;

  always_ff @(posedge clk) begin
    reset_trunk <= !rst_n_q;
    reset_fill <= reset_trunk;
    reset_sequencer <= reset_trunk;
    reset_mac <= reset_trunk;
    reset_requant <= reset_trunk;
  end

  always_ff @(posedge clk) begin
    ready <= !reset_trunk;
  end

  // fill path
  logic tile_write;
  logic tile_write_slot;
  logic [5:0] tile_write_address;
  logic [159:0] tile_write_data;
  logic weight_write;
  logic [6:0] weight_write_address;
  logic [63:0] weight_write_data;
  logic relu;

  sce_engine_fill u_fill (
    .clk(clk),
    .reset(reset_fill),
    .scan_en(scan_en),
    .valid(fill_valid_q),
    .kind(fill_kind_q),
    .slot(fill_slot_q),
    .tag(fill_tag_q),
    .data(fill_data_q),
    .tile_write(tile_write),
    .tile_slot(tile_write_slot),
    .tile_address(tile_write_address),
    .tile_data(tile_write_data),
    .weight_write(weight_write),
    .weight_address(weight_write_address),
    .weight_data(weight_write_data),
    .relu(relu)
  );

  // sequencer
  logic sequencer_busy;
  logic weight_read;
  logic [6:0] weight_read_address;
  logic shadow_write;
  logic param_write;
  logic [2:0] return_index;
  logic tile_read;
  logic tile_read_slot;
  logic [5:0] tile_read_address;
  logic window_write;
  logic window_write_slot;
  logic [1:0] window_write_buffer;
  logic [1:0] window_write_word;
  logic [7:0] row_full;
  logic issue_fire;
  logic [1:0] issue_buffer;
  logic [GROUP_BITS-1:0] issue_group;
  logic [3:0] issue_column;
  logic [2:0] issue_pixel;
  logic [2:0] issue_row;
  logic issue_first;
  logic issue_last;
  logic row_start;
  logic [4:0] issue_tile;

  sce_engine_sequencer u_sequencer (
    .clk(clk),
    .reset(reset_sequencer),
    .step_valid(step_valid_q),
    .step_slot(step_slot_q),
    .step_tile(step_tile_q),
    .slot_free(slot_free),
    .busy(sequencer_busy),
    .weight_write(weight_write),
    .weight_read(weight_read),
    .weight_read_address(weight_read_address),
    .shadow_write(shadow_write),
    .param_write(param_write),
    .return_index(return_index),
    .tile_read(tile_read),
    .tile_read_slot(tile_read_slot),
    .tile_read_address(tile_read_address),
    .window_write(window_write),
    .window_write_slot(window_write_slot),
    .window_write_buffer(window_write_buffer),
    .window_write_word(window_write_word),
    .row_full(row_full),
    .issue_fire(issue_fire),
    .issue_buffer(issue_buffer),
    .issue_group(issue_group),
    .issue_column(issue_column),
    .issue_pixel(issue_pixel),
    .issue_row(issue_row),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .row_start(row_start),
    .issue_tile(issue_tile)
  );

  // tile buffers
  logic [1:0] tile_ce;
  logic [1:0] tile_we;
  logic [5:0] tile_address [2];
  logic [255:0] tile_rdata [2];

  for (genvar s = 0; s < 2; s++) begin : g_slot
    assign tile_we[s] = tile_write && tile_write_slot == 1'(s);
    assign tile_ce[s] = tile_we[s] || (tile_read && tile_read_slot == 1'(s));
    assign tile_address[s] = tile_we[s] ? tile_write_address : tile_read_address;

    sce_sram_tile u_tile (
      .clk(clk),
      .ce(tile_ce[s]),
      .we(tile_we[s]),
      .addr(tile_address[s]),
      .wdata({96'b0, tile_write_data}),
      .rdata(tile_rdata[s])
    );
  end

  // window
  logic [LANE_INPUTS*8-1:0] operand;
  logic [159:0] window_data;

  assign window_data = window_write_slot ? tile_rdata[1][159:0] : tile_rdata[0][159:0];

  sce_engine_window u_window (
    .clk(clk),
    .reset(reset_mac),
    .scan_en(scan_en),
    .write(window_write),
    .write_buffer(window_write_buffer),
    .write_word(window_write_word),
    .write_data(window_data),
    .buffer(issue_buffer),
    .group(issue_group),
    .column(issue_column),
    .operand(operand)
  );

  // weight memory
  logic weight_ce;
  logic [6:0] weight_address;
  logic [63:0] weight_rdata;

  assign weight_ce = weight_write || weight_read;
  assign weight_address = weight_write ? weight_write_address : weight_read_address;

  sce_sram_weight u_weight (
    .clk(clk),
    .ce(weight_ce),
    .we(weight_write),
    .addr(weight_address),
    .wdata(weight_write_data),
    .rdata(weight_rdata)
  );

  // requantization parameters
  logic [8*32-1:0] bias;
  logic [8*16-1:0] multiplier;
  logic [8*6-1:0] shift;

  sce_engine_params u_params (
    .clk(clk),
    .reset(reset_sequencer),
    .scan_en(scan_en),
    .write(param_write),
    .index(return_index),
    .data(weight_rdata),
    .bias(bias),
    .multiplier(multiplier),
    .shift(shift)
  );

  // MAC array
  logic psum_write;
  logic [5:0] psum_write_address;
  logic [255:0] psum_write_data;
  logic psum_write_next;
  logic mac_busy;

  sce_engine_mac u_mac (
    .clk(clk),
    .reset(reset_mac),
    .scan_en(scan_en),
    .fire(issue_fire),
    .pixel(issue_pixel),
    .row(issue_row),
    .first(issue_first),
    .last(issue_last),
    .operand(operand),
    .shadow_write(shadow_write),
    .shadow_index(return_index),
    .shadow_data(weight_rdata),
    .bias(bias),
    .psum_write(psum_write),
    .psum_address(psum_write_address),
    .psum_data(psum_write_data),
    .psum_write_next(psum_write_next),
    .busy(mac_busy)
  );

  // partial-sum memory
  logic psum_read;
  logic [5:0] psum_read_address;
  logic [255:0] psum_rdata;

  sce_sram_tile u_psum (
    .clk(clk),
    .ce(psum_write || psum_read),
    .we(psum_write),
    .addr(psum_write ? psum_write_address : psum_read_address),
    .wdata(psum_write_data),
    .rdata(psum_rdata)
  );

  // requantizer
  logic requant_busy;

  sce_engine_requant u_requant (
    .clk(clk),
    .reset(reset_requant),
    .psum_write(psum_write),
    .psum_address(psum_write_address),
    .psum_write_next(psum_write_next),
    .psum_rdata(psum_rdata),
    .psum_read(psum_read),
    .psum_read_address(psum_read_address),
    .row_full(row_full),
    .row_start(row_start),
    .row_start_row(issue_row),
    .row_start_tile(issue_tile),
    .multiplier(multiplier),
    .shift(shift),
    .relu(relu),
    .credit(res_credit_q && !reset_requant),
    .res_valid(res_valid),
    .res_tile(res_tile),
    .res_row(res_row),
    .res_chan(res_chan),
    .res_data(res_data),
    .busy(requant_busy)
  );

  // status
  always_ff @(posedge clk) begin
    if (reset_requant)
      idle <= 1'b1;
    else
      idle <= !(step_valid_q || sequencer_busy || mac_busy || requant_busy);
  end

  // Scan chains are stitched in the flow.
  assign scan_out = '0;

  // fill and step protocol
  logic [1:0] filling;

  always_ff @(posedge clk) begin
    filling <= tile_we;
  end

  // The checks below start once a reset has been seen at a clock edge. In
  // the top's gate-level simulation this RTL starts from random state under
  // a reset pin that the top's own random registers drive for the first
  // edges, and judging that state fails every run. The flag has no load in
  // synthesis, where the checks are removed.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_sequencer)
      checks_armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !reset_sequencer) begin
      assert (!(step_valid_q && (tile_we[step_slot_q] || filling[step_slot_q])))
        else $error("sce_engine: step on slot %0d while it is still filling", step_slot_q);
      assert (!(tile_write && tile_read && tile_write_slot == tile_read_slot))
        else $error("sce_engine: fill write into a slot the step is reading");
      assert (!(weight_write && sequencer_busy))
        else $error("sce_engine: weight word while a step is held");
    end
  end

endmodule
