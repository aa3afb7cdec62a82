// Gooseberry-SCE top level
module sce_top
  import sce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic load_tvalid,
  output logic load_tready,
  input  logic load_tdest,
  input  logic load_tlast,
  input  logic [BEAT_BITS-1:0] load_tdata,
  output logic unload_tvalid,
  input  logic unload_tready,
  output logic unload_tlast,
  output logic [BEAT_BITS-1:0] unload_tdata,
  input  logic apb_pclk,
  input  logic apb_presetn,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  output logic irq,
  input  logic test_mode,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int ENGINE_SCAN_BITS = ENGINES * ENGINE_CHAINS;

  // Resets
  logic clk_rst_early;
  logic clk_rst_first;
  logic clk_rst;
  logic clk_held;
  logic apb_rst_early;
  logic apb_rst;
  logic apb_held;

  // Job descriptors and handshake
  logic start_req;
  logic start_ack;
  logic start;
  logic job_busy;
  logic job_done;
  logic job_complete;
  logic load_error;
  logic load_error_beat;
  logic [MAX_LAYERS-1:0][TILES-1:0] apb_layer_mask;
  logic [MAX_LAYERS-1:0] apb_layer_relu;
  logic [2:0] apb_layer_last;
  logic [MAX_LAYERS-1:0][TILES-1:0] layer_mask;
  logic [MAX_LAYERS-1:0] layer_relu;
  logic [2:0] layer_last;

  // Layer control
  logic [2:0] layer;
  logic input_set;
  logic weights_open;
  logic layer_run;
  logic layer_start;
  logic clear_start;
  logic unload_start;
  logic map_done;
  logic list_done;
  logic weights_done;
  logic clear_done;
  logic unload_done;
  logic [11:0] results_written;
  logic [MAX_LAYERS-1:0][5:0] tile_count;

  // Tile list
  logic reducer_ce;
  logic [7:0] reducer_addr;
  logic [4:0] reducer_tile;
  logic dispatch_ce;
  logic [7:0] dispatch_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] list_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // Load stream
  logic engines_ready;
  logic [3:0] map_we;
  logic [7:0] map_addr;
  logic [3:0][WORD_BITS-1:0] map_wdata;
  logic weight_stall;
  logic weight_valid;
  logic [6:0] weight_addr;
  logic weight_relu;
  logic [63:0] weight_word;

  // Gather and dispatch
  logic [ENGINES-1:0] gen_start;
  logic [4:0] gen_tile;
  logic gen_slot;
  logic [ENGINES-1:0] gen_busy;
  logic [ENGINES-1:0] gen_last;
  logic [ENGINES-1:0] issue;
  logic [3:0] gather_ce;
  logic [3:0][7:0] gather_addr;
  logic [ENGINES-1:0] fill_valid;
  logic [ENGINES-1:0] fill_kind;
  logic [ENGINES-1:0] fill_slot;
  logic [ENGINES-1:0][9:0] fill_tag;
  logic [ENGINES-1:0][WORD_BITS-1:0] fill_data;
  logic [ENGINES-1:0] step_valid;
  logic [ENGINES-1:0] step_slot;
  logic [ENGINES-1:0][4:0] step_tile;
  logic [ENGINES-1:0][1:0] slot_free;

  // Scatter and unload
  logic [ENGINES-1:0] res_valid;
  logic [ENGINES-1:0][4:0] res_tile;
  logic [ENGINES-1:0][2:0] res_row;
  logic [ENGINES-1:0][2:0] res_chan;
  logic [ENGINES-1:0][63:0] res_data;
  logic [ENGINES-1:0] res_credit;
  logic [3:0] scatter_ce;
  logic scatter_we;
  logic [7:0] scatter_addr;
  logic [WORD_BITS-1:0] scatter_wdata;
  logic [3:0] unload_ce;
  logic [7:0] unload_addr;

  // Banks
  logic [7:0][WORD_BITS-1:0] bank_rdata;
  logic [3:0][WORD_BITS-1:0] output_rdata;

  // Engine pins
  logic [ENGINES-1:0] ready;
  logic [ENGINES-1:0] engine_rst_n;
  logic [ENGINES-1:0] engine_fill_valid;
  logic [ENGINES-1:0] engine_fill_kind;
  logic [ENGINES-1:0] engine_fill_slot;
  logic [ENGINES-1:0][9:0] engine_fill_tag;
  logic [ENGINES-1:0][WORD_BITS-1:0] engine_fill_data;
  logic [ENGINES-1:0] engine_step_valid;
  logic [ENGINES-1:0] engine_step_slot;
  logic [ENGINES-1:0][4:0] engine_step_tile;
  logic [ENGINES-1:0] engine_res_credit;
  logic [ENGINES-1:0][1:0] engine_slot_free;
  logic [ENGINES-1:0] engine_res_valid;
  logic [ENGINES-1:0][4:0] engine_res_tile;
  logic [ENGINES-1:0][2:0] engine_res_row;
  logic [ENGINES-1:0][2:0] engine_res_chan;
  logic [ENGINES-1:0][63:0] engine_res_data;
  logic [ENGINES-1:0] engine_ready;
  // The engines' idle outputs are for status only and have no register field.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ENGINES-1:0] engine_idle;
  logic [ENGINE_SCAN_BITS-1:0] engine_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // Reset both domains
  sce_reset_ctrl #(
    .STAGES(3)
  ) u_clk_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_early(clk_rst_early),
    .rst_first(clk_rst_first),
    .rst(clk_rst),
    .held(clk_held)
  );

  // A single APB stage keeps apb_pready within 4 cycles of the release.
  /* verilator lint_off PINCONNECTEMPTY */
  sce_reset_ctrl #(
    .STAGES(1)
  ) u_apb_reset (
    .clk(apb_pclk),
    .rst_n(apb_presetn),
    .test_mode(test_mode),
    .rst_early(apb_rst_early),
    .rst_first(),
    .rst(apb_rst),
    .held(apb_held)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Register file
  sce_apb_regs u_regs (
    .apb_pclk(apb_pclk),
    .rst_early(apb_rst_early),
    .rst(apb_rst),
    .held(apb_held),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .start_ack(start_ack),
    .clk_busy(job_busy),
    .clk_held(clk_held),
    .job_complete(job_complete),
    .load_error(load_error),
    .start_req(start_req),
    .layer_mask(apb_layer_mask),
    .layer_relu(apb_layer_relu),
    .layer_last(apb_layer_last)
  );

  sce_start_cdc u_start (
    .clk(clk),
    .rst(clk_rst),
    .scan_en(scan_en),
    .start_req(start_req),
    .apb_layer_mask(apb_layer_mask),
    .apb_layer_relu(apb_layer_relu),
    .apb_layer_last(apb_layer_last),
    .busy(job_busy),
    .job_done(job_done),
    .load_error_beat(load_error_beat),
    .start(start),
    .start_ack(start_ack),
    .job_complete(job_complete),
    .load_error(load_error),
    .layer_mask(layer_mask),
    .layer_relu(layer_relu),
    .layer_last(layer_last)
  );

  // Job and layer sequence
  sce_job_ctrl u_job (
    .clk(clk),
    .rst(clk_rst),
    .start(start),
    .layer_last(layer_last),
    .map_done(map_done),
    .list_done(list_done),
    .tile_count(tile_count),
    .weights_done(weights_done),
    .clear_done(clear_done),
    .results_written(results_written),
    .unload_done(unload_done),
    .busy(job_busy),
    .job_done(job_done),
    .layer(layer),
    .input_set(input_set),
    .weights_open(weights_open),
    .layer_run(layer_run),
    .layer_start(layer_start),
    .clear_start(clear_start),
    .unload_start(unload_start)
  );

  // Tile lists
  sce_mask_reducer u_reducer (
    .clk(clk),
    .rst(clk_rst),
    .start(start),
    .layer_mask(layer_mask),
    .layer_last(layer_last),
    .list_ce(reducer_ce),
    .list_addr(reducer_addr),
    .list_tile(reducer_tile),
    .tile_count(tile_count),
    .list_done(list_done)
  );

  sce_sram_list u_list (
    .clk(clk),
    .ce(reducer_ce || dispatch_ce),
    .we(reducer_ce),
    .addr(reducer_ce ? reducer_addr : dispatch_addr),
    .wdata({27'd0, reducer_tile}),
    .rdata(list_rdata)
  );

  // Load stream
  assign engines_ready = &ready;

  sce_load_stream u_load (
    .clk(clk),
    .rst_early(clk_rst_early),
    .rst(clk_rst),
    .held(clk_held),
    .scan_en(scan_en),
    .engines_ready(engines_ready),
    .start(start),
    .weights_open(weights_open),
    .layer_relu(layer_relu[layer]),
    .load_tvalid(load_tvalid),
    .load_tdest(load_tdest),
    .load_tlast(load_tlast),
    .load_tdata(load_tdata),
    .load_tready(load_tready),
    .map_we(map_we),
    .map_addr(map_addr),
    .map_wdata(map_wdata),
    .map_done(map_done),
    .weight_stall(weight_stall),
    .weight_valid(weight_valid),
    .weight_addr(weight_addr),
    .weight_relu(weight_relu),
    .weight_word(weight_word),
    .weights_done(weights_done),
    .load_error_beat(load_error_beat)
  );

  // Dispatch and gather
  sce_dispatcher u_dispatch (
    .clk(clk),
    .rst(clk_rst),
    .layer_start(layer_start),
    .layer_run(layer_run),
    .layer(layer),
    .tile_count(tile_count[layer]),
    .weights_done(weights_done),
    .list_ce(dispatch_ce),
    .list_addr(dispatch_addr),
    .list_rdata(list_rdata[4:0]),
    .gen_busy(gen_busy),
    .gen_last(gen_last),
    .gen_start(gen_start),
    .gen_tile(gen_tile),
    .gen_slot(gen_slot),
    .slot_free(slot_free),
    .step_valid(step_valid),
    .step_slot(step_slot),
    .step_tile(step_tile)
  );

  sce_gather u_gather (
    .clk(clk),
    .rst(clk_rst),
    .scan_en(scan_en),
    .input_set(input_set),
    .gen_start(gen_start),
    .gen_tile(gen_tile),
    .gen_slot(gen_slot),
    .weight_stall(weight_stall),
    .weight_valid(weight_valid),
    .weight_addr(weight_addr),
    .weight_relu(weight_relu),
    .weight_word(weight_word),
    .gather_ce(gather_ce),
    .gather_addr(gather_addr),
    .bank_rdata(bank_rdata),
    .gen_busy(gen_busy),
    .gen_last(gen_last),
    .issue(issue),
    .fill_valid(fill_valid),
    .fill_kind(fill_kind),
    .fill_slot(fill_slot),
    .fill_tag(fill_tag),
    .fill_data(fill_data)
  );

  // Scatter and unload
  sce_scatter u_scatter (
    .clk(clk),
    .rst(clk_rst),
    .scan_en(scan_en),
    .clear_start(clear_start),
    .layer_start(layer_start),
    .res_valid(res_valid),
    .res_tile(res_tile),
    .res_row(res_row),
    .res_chan(res_chan),
    .res_data(res_data),
    .res_credit(res_credit),
    .bank_rdata(output_rdata),
    .bank_ce(scatter_ce),
    .bank_we(scatter_we),
    .bank_addr(scatter_addr),
    .bank_wdata(scatter_wdata),
    .clear_done(clear_done),
    .results_written(results_written)
  );

  sce_unload_stream u_unload (
    .clk(clk),
    .rst_early(clk_rst_early),
    .rst(clk_rst),
    .held(clk_held),
    .scan_en(scan_en),
    .start(unload_start),
    .bank_ce(unload_ce),
    .bank_addr(unload_addr),
    .bank_rdata(output_rdata),
    .unload_tvalid(unload_tvalid),
    .unload_tlast(unload_tlast),
    .unload_tdata(unload_tdata),
    .unload_tready(unload_tready),
    .unload_done(unload_done)
  );

  // Map banks
  // Layer n reads set A (banks 0 to 3) when n is even and writes set B.
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    localparam int LOCAL = bank % 4;
    localparam logic SET = bank / 4 == 1;

    sce_bank_port u_port (
      .clk(clk),
      .input_role(input_set == SET),
      .gather_ce(gather_ce[LOCAL]),
      .gather_addr(gather_addr[LOCAL]),
      .map_we(map_we[LOCAL]),
      .map_addr(map_addr),
      .map_wdata(map_wdata[LOCAL]),
      .scatter_ce(scatter_ce[LOCAL]),
      .scatter_we(scatter_we),
      .scatter_addr(scatter_addr),
      .scatter_wdata(scatter_wdata),
      .unload_ce(unload_ce[LOCAL]),
      .unload_addr(unload_addr),
      .rdata(bank_rdata[bank])
    );
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      output_rdata[bank] = input_set ? bank_rdata[bank] : bank_rdata[bank + 4];
    end
  end

  // Engines and their route stages
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    sce_route u_route (
      .clk(clk),
      .rst(clk_rst),
      .rst_first(clk_rst_first),
      .scan_en(scan_en),
      .fill_valid(fill_valid[engine]),
      .fill_kind(fill_kind[engine]),
      .fill_slot(fill_slot[engine]),
      .fill_tag(fill_tag[engine]),
      .fill_data(fill_data[engine]),
      .step_valid(step_valid[engine]),
      .step_slot(step_slot[engine]),
      .step_tile(step_tile[engine]),
      .res_credit(res_credit[engine]),
      .slot_free(slot_free[engine]),
      .res_valid(res_valid[engine]),
      .res_tile(res_tile[engine]),
      .res_row(res_row[engine]),
      .res_chan(res_chan[engine]),
      .res_data(res_data[engine]),
      .ready(ready[engine]),
      .engine_rst_n(engine_rst_n[engine]),
      .engine_fill_valid(engine_fill_valid[engine]),
      .engine_fill_kind(engine_fill_kind[engine]),
      .engine_fill_slot(engine_fill_slot[engine]),
      .engine_fill_tag(engine_fill_tag[engine]),
      .engine_fill_data(engine_fill_data[engine]),
      .engine_step_valid(engine_step_valid[engine]),
      .engine_step_slot(engine_step_slot[engine]),
      .engine_step_tile(engine_step_tile[engine]),
      .engine_res_credit(engine_res_credit[engine]),
      .engine_slot_free(engine_slot_free[engine]),
      .engine_res_valid(engine_res_valid[engine]),
      .engine_res_tile(engine_res_tile[engine]),
      .engine_res_row(engine_res_row[engine]),
      .engine_res_chan(engine_res_chan[engine]),
      .engine_res_data(engine_res_data[engine]),
      .engine_ready(engine_ready[engine])
    );

    sce_engine u_engine (
      .clk(clk),
      .rst_n(engine_rst_n[engine]),
      .fill_valid(engine_fill_valid[engine]),
      .fill_kind(engine_fill_kind[engine]),
      .fill_slot(engine_fill_slot[engine]),
      .fill_tag(engine_fill_tag[engine]),
      .fill_data(engine_fill_data[engine]),
      .step_valid(engine_step_valid[engine]),
      .step_slot(engine_step_slot[engine]),
      .step_tile(engine_step_tile[engine]),
      .slot_free(engine_slot_free[engine]),
      .res_valid(engine_res_valid[engine]),
      .res_credit(engine_res_credit[engine]),
      .res_tile(engine_res_tile[engine]),
      .res_row(engine_res_row[engine]),
      .res_chan(engine_res_chan[engine]),
      .res_data(engine_res_data[engine]),
      .idle(engine_idle[engine]),
      .ready(engine_ready[engine]),
      .test_mode(test_mode),
      .scan_en(scan_en),
      // Gated like the chain ends: outside shift no scan_in bit reaches an
      // engine, so function mode keeps no timed path from these ports.
      .scan_in(scan_in[engine*ENGINE_CHAINS +: ENGINE_CHAINS] & {ENGINE_CHAINS{scan_en}}),
      .scan_out(engine_scan_out[engine*ENGINE_CHAINS +: ENGINE_CHAINS])
    );

    // Check the fixed gather latency
    // A beat granted (or issued as a zero beat) in cycle t is at the engine's
    // fill pins in cycle t + 4 and in its tile buffer at the end of t + 5.
    logic [3:0] issue_history;

    always_ff @(posedge clk) begin
      if (clk_rst) begin
        issue_history <= '0;
      end else begin
        issue_history <= {issue_history[2:0], issue[engine]};
      end
    end

    // The reset pin gates the check as well, because gate simulation starts
    // from random state and the synchronized reset acts two cycles after it.
    always_ff @(posedge clk) begin
      if (!clk_rst && rst_n) begin
        fill_latency: assert ((engine_fill_valid[engine] && !engine_fill_kind[engine]) == issue_history[3])
          else $error("gather beat missed its fixed latency of 4 cycles to the fill port");
      end
    end
  end

  // Hold the engines' chain ends at 0 outside shift
  // Outside shift these ports carry no data, and the gate leaves no timed
  // path in function mode from an engine's last scan register to a port.
  assign scan_out[ENGINE_SCAN_BITS-1:0] = engine_scan_out & {ENGINE_SCAN_BITS{scan_en}};

  // Tie the top's own chains, which the flow stitches
  // scan_in of those chains is connected by the scan insertion step.
  assign scan_out[SCAN_CHAINS-1:ENGINE_SCAN_BITS] = '0;

endmodule
