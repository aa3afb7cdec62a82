// Gooseberry-SCE top-level testbench
`timescale 1ns/1ps

// design probes
// The gather latency and the load port's reopening after rst_n are internal
// to the design. The probes of tb/sce_top_probes.sv, which tb/run.sh binds into
// the RTL, copy here the few signals that the bench judges. Sign-off's bench
// may not reach inside the design, so its runs leave both checks unarmed and
// say so at the end.
package sce_probe;
  int gather_units = 0;
  int fill_units = 0;
  int load_units = 0;

  // gather unit, sampled at each clk edge
  bit gather_reset;
  bit [3:0] issue;
  bit [3:0] grant;
  bit [3:0][10:0] issue_key;

  // fill path of each engine
  bit [3:0] fill_reset;
  bit [3:0] fill_beat;
  bit [3:0] fill_write;
  bit [3:0][10:0] fill_key;

  // load stream
  bit load_open;
endpackage

module sce_top_tb;

  // case files
  localparam int CASE_COUNT = 6;
  localparam int CASE_WORDS = 1186;
  localparam int MAP_BASE = 2;
  localparam int WEIGHT_BASE = 514;
  localparam int RESULT_BASE = 674;
  localparam int MAP_BEATS = 512;
  localparam int WEIGHT_BEATS = 20;
  localparam int DENSE4 = 0;
  localparam int DEEP = 1;
  localparam int DENSE1 = 2;
  localparam int CORNERS = 3;
  localparam int SINGLE = 4;
  localparam int EMPTY = 5;

  // registers
  localparam logic [11:0] CAPABILITY = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] IRQ_STATUS = 12'h010;
  localparam logic [11:0] LAYER_COUNT = 12'h014;
  localparam logic [11:0] LAYER_MASK = 12'h100;
  localparam logic [11:0] LAYER_FLAGS = 12'h104;

  // minimum reset lengths
  localparam real CLK_RESET_NS = 30.0;
  localparam real APB_RESET_NS = 40.0;
  localparam real APB_PERIOD_NS = 10.0;

  // load beat corruptions
  localparam int CLEAN = 0;
  localparam int MAP_DEST = 1;
  localparam int MAP_LAST_EARLY = 2;
  localparam int MAP_LAST_MISSING = 3;
  localparam int WEIGHT_DEST = 4;
  localparam int WEIGHT_LAST_EARLY = 5;
  localparam int WEIGHT_LAST_MISSING = 6;

  // scan chains of the engines, gated at the top
  localparam int ENGINE_CHAINS = 32;

  // limits inside the design
  localparam int ENGINES = 4;
  localparam int GATHER_LIMIT = 8;
  localparam int REOPEN_LIMIT = 24;

  // unload ready policies
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;
  localparam int READY_HELD = 3;

  logic clk;
  logic rst_n;
  logic load_tvalid;
  logic load_tready;
  logic load_tlast;
  logic load_tdest;
  logic [255:0] load_tdata;
  logic unload_tvalid;
  logic unload_tready;
  logic unload_tlast;
  logic [255:0] unload_tdata;
  logic apb_pclk;
  logic apb_presetn;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic test_mode;
  logic scan_en;
  logic [40:0] scan_in;
  logic [40:0] scan_out;

  sce_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .load_tvalid(load_tvalid),
    .load_tready(load_tready),
    .load_tlast(load_tlast),
    .load_tdest(load_tdest),
    .load_tdata(load_tdata),
    .unload_tvalid(unload_tvalid),
    .unload_tready(unload_tready),
    .unload_tlast(unload_tlast),
    .unload_tdata(unload_tdata),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name;
  real clk_period;
  int unsigned random_state;
  int errors;
  longint cycle;
  longint apb_cycle;
  bit checks_on;

  // failure reports
  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL [%0.1f ns, clk %0d] %s", $realtime, cycle, message);
  endfunction

  // bench random numbers, independent of the simulator's seed
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // case data
  logic [255:0] case_words [CASE_COUNT * CASE_WORDS];
  string case_names [CASE_COUNT] = '{"dense4", "deep", "dense1", "corners", "single", "empty"};

  function automatic logic [255:0] case_word(int id, int index);
    return case_words[id * CASE_WORDS + index];
  endfunction

  // case headers, read once
  logic [255:0] case_masks [CASE_COUNT];
  logic [255:0] case_flags [CASE_COUNT];

  function automatic int case_layers(int id);
    return int'(case_flags[id][10:8]) + 1;
  endfunction

  function automatic logic [31:0] case_mask(int id, int layer);
    return case_masks[id][32 * layer +: 32];
  endfunction

  function automatic logic case_relu(int id, int layer);
    return case_flags[id][layer];
  endfunction

  // reference model for jobs that no case file holds
  logic signed [7:0] model_map [8][32][64];
  logic signed [7:0] model_next [8][32][64];
  logic [255:0] model_beats [MAP_BEATS];
  bit unload_model;

  function automatic void model_layer(input int id, input int layer, input logic [31:0] mask, input bit relu);
    logic [63:0] words [80];
    logic [255:0] beat;
    int accumulator;
    int shift;
    int row;
    int column;
    longint product;
    longint rounding;
    longint quotient;

    // unpack the layer's weight words
    for (int k = 0; k < WEIGHT_BEATS; k++) begin
      beat = case_word(id, WEIGHT_BASE + WEIGHT_BEATS * layer + k);
      for (int j = 0; j < 4; j++)
        words[4 * k + j] = beat[64 * j +: 64];
    end

    // convolve, requantize and mask
    for (int co = 0; co < 8 + loop_guard; co++) begin
      for (int y = 0; y < 32 + loop_guard; y++) begin
        for (int x = 0; x < 64 + loop_guard; x++) begin
          model_next[co][y][x] = 8'sd0;
          if (mask[(y / 8) * 8 + x / 8]) begin
            accumulator = int'(words[72 + co][31:0]);
            for (int ky = 0; ky < 3; ky++) begin
              for (int kx = 0; kx < 3; kx++) begin
                row = y + ky - 1;
                column = x + kx - 1;
                if (row >= 0 && row < 32 && column >= 0 && column < 64) begin
                  for (int ci = 0; ci < 8; ci++)
                    accumulator += int'($signed(words[4 * (2 * (3 * ky + kx) + ci / 4) + ci % 4][8 * co +: 8]))
                                   * int'(model_map[ci][row][column]);
                end
              end
            end
            product = longint'(accumulator) * longint'(words[72 + co][47:32]);
            shift = int'(words[72 + co][53:48]);
            rounding = shift > 0 ? longint'(1) << (shift - 1) : longint'(0);
            quotient = (product + rounding) >>> shift;
            if (quotient > 127)
              quotient = 127;
            if (quotient < -128)
              quotient = -128;
            if (relu && quotient < 0)
              quotient = 0;
            model_next[co][y][x] = 8'(quotient);
          end
        end
      end
    end

    // copy element by element, because the compiler expands an array assignment inline
    for (int co = 0; co < 8 + loop_guard; co++) begin
      for (int y = 0; y < 32 + loop_guard; y++) begin
        for (int x = 0; x < 64 + loop_guard; x++)
          model_map[co][y][x] = model_next[co][y][x];
      end
    end
  endfunction

  // run a job on the map and weights of a case, with masks and flags of its own
  function automatic void model_job(input int id, input int layers, input logic [7:0][31:0] masks, input logic [7:0] relu);
    logic [255:0] beat;
    for (int b = 0; b < MAP_BEATS; b++) begin
      beat = case_word(id, MAP_BASE + b);
      for (int j = 0; j < 32; j++)
        model_map[b / 64][(b / 2) % 32][32 * (b % 2) + j] = beat[8 * j +: 8];
    end
    for (int n = 0; n < layers; n++)
      model_layer(id, n, masks[n], relu[n]);
    for (int b = 0; b < MAP_BEATS; b++) begin
      for (int j = 0; j < 32; j++)
        model_beats[b][8 * j +: 8] = model_map[b / 64][(b / 2) % 32][32 * (b % 2) + j];
    end
  endfunction

  // hold the model to a case file before a test relies on it
  function automatic void check_model(input int id);
    int differing;
    model_job(id, case_layers(id), case_masks[id], case_flags[id][7:0]);
    differing = 0;
    for (int b = 0; b < MAP_BEATS; b++) begin
      if (model_beats[b] !== case_word(id, RESULT_BASE + b))
        differing++;
    end
    if (differing > 0)
      fail($sformatf("bench model: %0d of %0d result beats of case %s differ from the case file",
                     differing, MAP_BEATS, case_names[id]));
    else
      $display("bench model: %0d layers of case %s match the case file", case_layers(id), case_names[id]);
  endfunction

  function automatic int model_nonzero();
    int count;
    count = 0;
    for (int b = 0; b < MAP_BEATS; b++) begin
      for (int j = 0; j < 32; j++)
        count += model_beats[b][8 * j +: 8] != 8'h00;
    end
    return count;
  endfunction

  // clocks
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.9804;
    forever #(clk_period / 2.0) clk = !clk;
  end

  // keep APB edges off the clk grid, so that no event of one clock meets the other's
  initial begin
    apb_pclk = 1'b0;
    #0.123;
    forever #(APB_PERIOD_NS / 2.0) apb_pclk = !apb_pclk;
  end

  // load source and unload sink state
  int load_corruption;
  int configured_case;

  // a loop bound that the compiler cannot fold, so that loops of timed task calls are not unrolled
  int loop_guard;
  int load_total;
  int load_next;
  int load_gap_percent;
  int load_gap_max;
  int load_gap_count;
  int weight_hold;
  int load_case;
  bit job_open;
  bit start_in_flight;
  bit job_maybe;
  longint layer_start [8];
  longint unload_start;

  int unload_case;
  int unload_count;
  bit unload_armed;
  int unload_mismatches;
  int ready_policy;
  int ready_percent;
  int ready_count;
  bit unload_seen_valid;
  longint last_unload_cycle;
  realtime last_unload_time;
  bit unload_finished;

  // reset observers
  int clk_reset_edges;
  longint clk_high_edges;
  int apb_reset_edges;
  longint apb_high_edges;
  realtime clk_reset_fall;
  realtime irq_rise_time;
  bit irq_seen;
  bit abandoned;

  logic prev_unload_valid;
  logic prev_unload_ready;
  logic prev_unload_last;
  logic [255:0] prev_unload_data;
  logic prev_rst_n;
  logic prev_pslverr;
  logic [31:0] prev_prdata;
  longint response_held_edges;

  // describe a result beat
  function automatic string beat_place(int beat);
    int channel;
    int row;
    int column;
    channel = beat / 64;
    row = (beat / 2) % 32;
    column = 32 * (beat % 2);
    return $sformatf("beat %0d (channel %0d, row %0d, columns %0d-%0d)", beat, channel, row, column, column + 31);
  endfunction

  function automatic void check_unload_beat(logic [255:0] data, logic last);
    logic [255:0] expected;
    int differing;
    int first;
    string label;
    expected = unload_model ? model_beats[unload_count] : case_word(unload_case, RESULT_BASE + unload_count);
    if (data !== expected) begin
      differing = 0;
      first = -1;
      for (int j = 0; j < 32; j++) begin
        if (data[8 * j +: 8] !== expected[8 * j +: 8]) begin
          differing++;
          if (first < 0)
            first = j;
        end
      end
      unload_mismatches++;
      label = case_names[unload_case];
      if (unload_model)
        label = {label, " (bench model)"};
      if (unload_mismatches <= 8)
        fail($sformatf("case %s: unload %s: %0d pixels differ, first x=%0d tile %0d: got %0d expected %0d",
                       label, beat_place(unload_count), differing,
                       32 * (unload_count % 2) + first,
                       ((unload_count / 2) % 32 / 8) * 8 + (32 * (unload_count % 2) + first) / 8,
                       $signed(data[8 * first +: 8]), $signed(expected[8 * first +: 8])));
    end
    if (last !== (unload_count == MAP_BEATS - 1))
      fail($sformatf("case %s: unload_tlast %b on %s", case_names[unload_case], last, beat_place(unload_count)));
  endfunction

  // drop the bench's view of a job that a clk reset abandoned
  function automatic void abandon_job();
    job_open = 0;
    load_total = 0;
    load_next = 0;
    unload_armed = 0;
    abandoned = 1;
  endfunction

  // clk domain: load source, unload sink and port checks
  always @(posedge clk) begin
    bit load_taken;
    bit unload_taken;

    cycle++;

    // check the ports against rst_n
    if (!rst_n) begin
      if (checks_on && clk_reset_edges >= 3 && (load_tready || unload_tvalid))
        fail($sformatf("load_tready %b unload_tvalid %b at clk edge %0d of rst_n low",
                       load_tready, unload_tvalid, clk_reset_edges + 1));
      if (clk_reset_edges == 3)
        abandon_job();
      clk_reset_edges++;
      clk_high_edges = 0;
    end else begin
      clk_reset_edges = 0;
      clk_high_edges++;
    end

    load_taken = load_tvalid && load_tready;
    unload_taken = unload_tvalid && unload_tready;

    // check a taken load beat
    if (load_taken) begin
      if (!job_open && !start_in_flight && !job_maybe && checks_on && !(clk_reset_edges > 0 && clk_reset_edges <= 3))
        fail($sformatf("load beat %0d taken with no job running", load_next));
      if (load_next >= MAP_BEATS && (load_next - MAP_BEATS) % WEIGHT_BEATS == 0)
        layer_start[(load_next - MAP_BEATS) / WEIGHT_BEATS] = cycle;
      load_next++;
      if (load_next == load_total) begin
        job_open = 0;
          end
      if (random_range(0, 99) < load_gap_percent)
        load_gap_count = random_range(1, load_gap_max);
      if (weight_hold > 0 && load_next > MAP_BEATS && (load_next - MAP_BEATS) % WEIGHT_BEATS == WEIGHT_BEATS / 2)
        load_gap_count = weight_hold;
    end else if (load_tready && rst_n && clk_reset_edges == 0 && checks_on && !job_open && !start_in_flight && !job_maybe) begin
      fail("load_tready high with no job running or after the last weight beat");
    end else if (load_tready && tready_watch && load_next >= load_total && !tready_again) begin
      tready_again = 1;
      fail($sformatf("load_tready high again after load beat %0d of the START under test", load_total));
    end

    // present the next load beat
    if (load_gap_count > 0 && !(load_tvalid && !load_taken)) begin
      load_gap_count--;
      load_tvalid <= 1'b0;
    end else if (load_next < load_total) begin
      // a re-armed queue replaces a waiting beat, which only happens while no job runs
      logic [257:0] beat;
      beat = load_beat(load_next);
      load_tvalid <= 1'b1;
      load_tdata <= beat[255:0];
      load_tlast <= beat[256];
      load_tdest <= beat[257];
    end else begin
      load_tvalid <= 1'b0;
    end

    // note the first result beat, which must follow a model job's last load beat
    if (unload_tvalid && unload_armed && !unload_seen_valid) begin
      unload_seen_valid = 1;
      unload_start = cycle;
      if (unload_model && load_next != load_total)
        fail($sformatf("case %s (bench model): result sent after %0d load beats, expected %0d",
                       case_names[unload_case], load_next, load_total));
    end

    // check unload beats
    if (unload_taken) begin
      if (!unload_armed) begin
        if (checks_on && !(clk_reset_edges > 0 && clk_reset_edges <= 3))
          fail("unload beat taken with no result pending");
      end else begin
        check_unload_beat(unload_tdata, unload_tlast);
        unload_count++;
        if (unload_count == MAP_BEATS) begin
          unload_armed = 0;
          unload_finished = 1;
          last_unload_cycle = cycle;
          last_unload_time = $realtime;
        end
      end
    end
    if (unload_tvalid && !unload_taken && rst_n && clk_reset_edges == 0 && checks_on) begin
      if (!unload_armed)
        fail("unload_tvalid high with no result pending");
      else if (job_open)
        fail($sformatf("unload_tvalid high before the last weight beat (load beat %0d of %0d)", load_next, load_total));
    end

    // check AXI4-Stream rules on the unload port
    if (checks_on && rst_n && prev_rst_n && prev_unload_valid && !prev_unload_ready) begin
      if (!unload_tvalid)
        fail("unload_tvalid dropped without a transfer");
      else if (unload_tdata !== prev_unload_data || unload_tlast !== prev_unload_last)
        fail("unload_tdata or unload_tlast changed while unload_tready was low");
    end
    if (checks_on && rst_n && clk_reset_edges == 0) begin
      if ($isunknown({load_tready, unload_tvalid}))
        fail("load_tready or unload_tvalid unknown");
      if (unload_tvalid && $isunknown({unload_tlast, unload_tdata}))
        fail("unload_tlast or unload_tdata unknown while unload_tvalid");
    end

    // check the engine chain ends outside shift
    if (checks_on && scan_en === 1'b0 && scan_out[ENGINE_CHAINS-1:0] !== '0)
      fail($sformatf("scan_out[%0d:0] %h while scan_en is 0", ENGINE_CHAINS - 1, scan_out[ENGINE_CHAINS-1:0]));

    prev_unload_valid = unload_tvalid;
    prev_unload_ready = unload_tready;
    prev_unload_last = unload_tlast;
    prev_unload_data = unload_tdata;
    prev_rst_n = rst_n;

    // drive unload_tready
    case (ready_policy)
      READY_ALWAYS: unload_tready <= 1'b1;
      READY_RANDOM: unload_tready <= random_range(0, 99) < ready_percent;
      READY_BURSTS: begin
        if (ready_count > 0) begin
          ready_count--;
        end else begin
          ready_count = random_range(0, 99) < 30 ? random_range(40, 400) : random_range(1, 12);
          unload_tready <= !unload_tready;
        end
      end
      default: unload_tready <= 1'b0;
    endcase
  end

  // apb_pclk domain: port checks
  always @(posedge apb_pclk) begin
    apb_cycle++;
    if (!apb_presetn) begin
      if (checks_on && apb_reset_edges >= 3 && (apb_pready || irq))
        fail($sformatf("apb_pready %b irq %b at apb_pclk edge %0d of apb_presetn low",
                       apb_pready, irq, apb_reset_edges + 1));
      apb_reset_edges++;
      apb_high_edges = 0;
    end else begin
      apb_reset_edges = 0;
      apb_high_edges++;
    end
    if (irq === 1'b1 && !irq_seen)
      irq_rise_time = $realtime;
    irq_seen = irq === 1'b1;
    if (checks_on) begin
      if (apb_pready && !(apb_psel && apb_penable))
        fail("apb_pready high outside an access phase");
      if (apb_psel && apb_penable && !apb_pready && apb_presetn && apb_high_edges > 5)
        fail("apb_pready low in an access phase outside reset");
      if (apb_presetn && apb_reset_edges == 0 && $isunknown({apb_pready, apb_pslverr, irq}))
        fail("apb_pready, apb_pslverr or irq unknown");
      if (apb_pready && $isunknown(apb_prdata))
        fail("apb_prdata unknown while apb_pready");
    end

    // check that the response changes only with apb_pready and clears in reset
    if (checks_on && apb_presetn) begin
      if (apb_high_edges == 1 && (apb_pslverr !== 1'b0 || apb_prdata !== 32'h0))
        fail($sformatf("apb_pslverr %b apb_prdata 0x%08h at the first edge after apb_presetn, expected 0",
                       apb_pslverr, apb_prdata));
      if (apb_high_edges > 1 && apb_pready !== 1'b1 && (apb_pslverr !== prev_pslverr || apb_prdata !== prev_prdata))
        fail($sformatf("response changed without apb_pready: apb_pslverr %b to %b, apb_prdata 0x%08h to 0x%08h",
                       prev_pslverr, apb_pslverr, prev_prdata, apb_prdata));
      if (apb_pready !== 1'b1)
        response_held_edges++;
    end
    prev_pslverr = apb_pslverr;
    prev_prdata = apb_prdata;
  end

  // clock edge times, for placing one clock against the other
  realtime clk_rise_time;
  realtime apb_rise_time;

  always @(posedge clk)
    clk_rise_time = $realtime;

  always @(posedge apb_pclk)
    apb_rise_time = $realtime;

  function automatic realtime next_clk_rise(input realtime after);
    return clk_rise_time + ($floor((after - clk_rise_time) / clk_period) + 1.0) * clk_period;
  endfunction

  // first load_tready since a START under test was set up
  bit tready_watch;
  bit tready_again;
  realtime tready_time;

  always @(posedge clk) begin
    if (tready_watch && load_tready === 1'b1 && tready_time == 0.0)
      tready_time = $realtime;
  end

  // response watch through an APB reset
  // Sampled just after each edge, so that a change is judged at the edge that
  // made it. The reset may clear the response to 0 from the first edge after
  // apb_presetn falls to the first edge after it rises.
  bit response_watch;
  logic [31:0] watch_prdata;
  logic watch_pslverr;
  logic watch_presetn;

  always @(posedge apb_pclk) begin
    #0.5;
    if (response_watch && apb_pready !== 1'b1
        && (apb_prdata !== watch_prdata || apb_pslverr !== watch_pslverr)
        && !(apb_prdata === 32'h0 && apb_pslverr === 1'b0 && (!apb_presetn || !watch_presetn)))
      fail($sformatf("apb_prdata 0x%08h to 0x%08h, apb_pslverr %b to %b at an apb_pclk edge with apb_pready low (apb_presetn %b)",
                     watch_prdata, apb_prdata, watch_pslverr, apb_pslverr, apb_presetn));
    watch_prdata = apb_prdata;
    watch_pslverr = apb_pslverr;
    watch_presetn = apb_presetn;
  end

  // gather beats in flight, from the probes
  // A beat is known by its slot and tag, so a beat that a reset dropped is
  // passed over when a later one reaches the engine. Zero beats have no grant
  // but are followed as well, to keep that order.
  typedef struct packed {
    longint cycle;
    bit granted;
    bit [10:0] key;
  } gather_beat_t;

  gather_beat_t gather_beats [ENGINES][$];
  longint gather_reset_cycle;
  longint grants_checked;
  int latency_best;
  int latency_worst;

  // load port reopening, from the probe
  bit reopen_waiting;
  int reopen_count;
  int reopen_worst;

  function automatic string gather_beat_place(int engine, bit [10:0] key);
    return $sformatf("engine %0d beat (slot %0d, halo row %0d, channel %0d, side %0d)",
                     engine, key[10], key[9:6], key[5:3], key[2]);
  endfunction

  // match a beat at an engine's fill path to its issue, and time a granted one
  function automatic void take_fill_beat(int engine);
    gather_beat_t beat;
    bit found;
    int latency;
    found = 0;
    while (!found && gather_beats[engine].size() > 0) begin
      beat = gather_beats[engine].pop_front();
      if (beat.key == sce_probe::fill_key[engine])
        found = 1;
      else if (beat.cycle > gather_reset_cycle)
        fail($sformatf("gather latency: %s issued at clk %0d never reached the tile buffer",
                       gather_beat_place(engine, beat.key), beat.cycle));
    end
    if (!found) begin
      if (!sce_probe::fill_reset[engine])
        fail($sformatf("gather latency: %s reached the tile buffer without being issued",
                       gather_beat_place(engine, sce_probe::fill_key[engine])));
    end else if (sce_probe::fill_write[engine] && beat.granted) begin
      latency = int'(cycle - beat.cycle) + 1;
      grants_checked++;
      if (grants_checked == 1 || latency < latency_best)
        latency_best = latency;
      if (grants_checked == 1 || latency > latency_worst)
        latency_worst = latency;
      if (latency > GATHER_LIMIT)
        fail($sformatf("gather latency: %s granted at clk %0d written to the tile buffer at clk %0d, %0d cycles, over the limit of %0d",
                       gather_beat_place(engine, beat.key), beat.cycle, cycle, latency, GATHER_LIMIT));
    end
  endfunction

  // Judge the probes' samples of the last clk edge half a cycle later, once
  // every probe has taken its sample. The latency counts the grant's cycle as
  // the first, so a write in the fifth cycle after the grant takes 6.
  always @(negedge clk) begin
    if (checks_on && sce_probe::gather_units == 1 && sce_probe::fill_units == ENGINES) begin
      if (sce_probe::gather_reset || sce_probe::fill_reset != '0)
        gather_reset_cycle = cycle;
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (sce_probe::fill_beat[engine])
          take_fill_beat(engine);
        if (sce_probe::issue[engine] && !sce_probe::gather_reset)
          gather_beats[engine].push_back({cycle, sce_probe::grant[engine], sce_probe::issue_key[engine]});
      end
    end

    // count the clk cycles from the rise of rst_n to the first edge that may raise load_tready
    if (sce_probe::load_units == 1) begin
      if (clk_reset_edges > 0) begin
        reopen_waiting = 1;
      end else if (reopen_waiting && (sce_probe::load_open || clk_high_edges > REOPEN_LIMIT)) begin
        reopen_waiting = 0;
        reopen_count++;
        if (clk_high_edges > reopen_worst)
          reopen_worst = int'(clk_high_edges);
        if (clk_high_edges > REOPEN_LIMIT && sce_probe::load_open)
          fail($sformatf("load port opened %0d clk cycles after rst_n rose, over the limit of %0d",
                         clk_high_edges, REOPEN_LIMIT));
        else if (clk_high_edges > REOPEN_LIMIT)
          fail($sformatf("load port still closed %0d clk cycles after rst_n rose, over the limit of %0d",
                         clk_high_edges, REOPEN_LIMIT));
      end
    end
  end

  // report the checks inside the design
  // A run that names +probes fails without them, so that a bind that found
  // no module cannot pass as a check.
  function automatic void report_inside_checks();
    bit required;
    required = $test$plusargs("probes");
    if (sce_probe::gather_units == 1 && sce_probe::fill_units == ENGINES) begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        foreach (gather_beats[engine][index]) begin
          if (gather_beats[engine][index].cycle > gather_reset_cycle
              && cycle - gather_beats[engine][index].cycle >= GATHER_LIMIT)
            fail($sformatf("gather latency: %s issued at clk %0d never reached the tile buffer",
                           gather_beat_place(engine, gather_beats[engine][index].key), gather_beats[engine][index].cycle));
        end
      end
      if (grants_checked == 0)
        fail("gather latency: no bank grant was seen, so the limit was not checked");
      else
        $display("gather latency: %0d grants checked, %0d to %0d clk cycles from bank grant to tile-buffer write, limit %0d",
                 grants_checked, latency_best, latency_worst, GATHER_LIMIT);
    end else if (required) begin
      fail($sformatf("gather latency: probes in %0d gather units and %0d engine fill paths, expected 1 and %0d",
                     sce_probe::gather_units, sce_probe::fill_units, ENGINES));
    end else begin
      $display("gather latency: not checked, no probes in this build");
    end
    if (sce_probe::load_units == 1) begin
      if (reopen_count == 0)
        fail("load port reopening: no rise of rst_n was seen, so the limit was not checked");
      else
        $display("load port reopening: rst_n rose %0d times, load port open at most %0d clk cycles after it, limit %0d",
                 reopen_count, reopen_worst, REOPEN_LIMIT);
    end else if (required) begin
      fail($sformatf("load port reopening: probes in %0d load streams, expected 1", sce_probe::load_units));
    end else begin
      $display("load port reopening: not checked, no probes in this build");
    end
  endfunction

  // APB master, one process serving every access so that callers stay small. It drives
  // 0.2 ns after an edge, because a nonblocking assignment in an initial block is
  // taken as blocking by the simulator and would race the DUT's flops.
  int apb_requested;
  realtime setup_time;
  int apb_served;
  bit request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [31:0] response_data;
  logic response_error;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    request_write = write;
    request_address = address;
    request_data = data;
    apb_requested++;
    wait (apb_served == apb_requested);
    read_data = response_data;
    error = response_error;
  endtask

  initial begin
    int waits;
    apb_requested = 0;
    apb_served = 0;
    forever begin
      wait (apb_served != apb_requested);
      #0.2;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = request_write;
      apb_paddr = request_address;
      apb_pwdata = request_write ? request_data : next_random();
      @(posedge apb_pclk);

      // the DUT may act on a START from its setup phase
      setup_time = $realtime;
      start_in_flight = request_write && request_address[11:2] == CTRL[11:2] && request_data[0];
      #0.2;
      apb_penable = 1'b1;
      @(posedge apb_pclk);
      waits = 0;
      while (apb_pready !== 1'b1 && waits <= 40) begin
        waits++;
        @(posedge apb_pclk);
      end
      if (waits > 40)
        fail($sformatf("APB access to 0x%03h never completed", request_address));
      response_data = apb_prdata;
      response_error = apb_pslverr;
      if (start_in_flight && !response_error)
        job_open = 1;
      start_in_flight = 0;
      #0.2;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_served++;
    end
  end

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 0);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== expect_error)
      fail($sformatf("write 0x%08h to 0x%03h: apb_pslverr %b, expected %b", data, address, error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0)
      fail($sformatf("read of 0x%03h: apb_pslverr set", address));
  endtask

  task automatic apb_expect_body(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  task automatic apb_idle(input int edges);
    repeat (edges) @(posedge apb_pclk);
  endtask

  task automatic clk_idle(input int edges);
    repeat (edges) @(posedge clk);
  endtask

  // load beats come straight from the case, with one protocol error applied
  function automatic logic [257:0] load_beat(input int index);
    logic [255:0] data;
    logic dest;
    logic last;
    if (index < MAP_BEATS) begin
      data = case_word(load_case, MAP_BASE + index);
      dest = 1'b0;
      last = index == MAP_BEATS - 1;
    end else begin
      data = case_word(load_case, WEIGHT_BASE + index - MAP_BEATS);
      dest = 1'b1;
      last = (index - MAP_BEATS) % WEIGHT_BEATS == WEIGHT_BEATS - 1;
    end
    case (load_corruption)
      MAP_DEST: if (index == 37) dest = 1'b1;
      MAP_LAST_EARLY: if (index == 100) last = 1'b1;
      MAP_LAST_MISSING: if (index == MAP_BEATS - 1) last = 1'b0;
      WEIGHT_DEST: if (index == MAP_BEATS + 3) dest = 1'b0;
      WEIGHT_LAST_EARLY: if (index == MAP_BEATS + 9) last = 1'b1;
      WEIGHT_LAST_MISSING: if (index == MAP_BEATS + WEIGHT_BEATS - 1) last = 1'b0;
      default: ;
    endcase
    return {dest, last, data};
  endfunction

  function automatic void arm_load(input int id, input int corruption = CLEAN);
    load_case = id;
    load_corruption = corruption;
    load_next = 0;
    load_total = MAP_BEATS + WEIGHT_BEATS * case_layers(id);
  endfunction

  // program a job's descriptors, with other values in the unused layers
  task automatic configure_body(input int id);
    int layers;
    layers = case_layers(id);
    apb_write(LAYER_COUNT, layers - 1);
    for (int n = 0; n < 8 + loop_guard; n++) begin
      apb_write(LAYER_MASK + 8 * n, n < layers ? case_mask(id, n) : next_random());
      apb_write(LAYER_FLAGS + 8 * n, n < layers ? {31'b0, case_relu(id, n)} : {31'b0, 1'b1});
    end
    configured_case = id;
  endtask

  task automatic check_configuration_body(input int id, input string what);
    int layers;
    logic [31:0] data;
    layers = case_layers(id);
    apb_expect(LAYER_COUNT, layers - 1, what);
    for (int n = 0; n < layers; n++) begin
      apb_expect(LAYER_MASK + 8 * n, case_mask(id, n), what);
      apb_expect(LAYER_FLAGS + 8 * n, {31'b0, case_relu(id, n)}, what);
    end
  endtask

  // expect a job's result on the unload port
  function automatic void arm_unload(input int id);
    unload_case = id;
    unload_model = 0;
    unload_count = 0;
    unload_armed = 1;
    unload_seen_valid = 0;
    unload_mismatches = 0;
    unload_finished = 0;
    abandoned = 0;
  endfunction

  // START, then the first access after it
  task automatic start_job_body(input int id, input bit check_busy = 1);
    logic [31:0] status;
    if (load_total == 0 || load_case != id)
      arm_load(id);
    arm_unload(id);
    apb_write(CTRL, 32'h1);
    job_open = 1;
    if (check_busy) begin
      apb_read(STATUS, status);
      if (status[0] !== 1'b1)
        fail($sformatf("STATUS 0x%08h in the first access after START, BUSY expected", status));
    end
  endtask

  task automatic wait_unload(input int limit);
    int waited;
    waited = 0;
    while (unload_armed && waited < limit) begin
      @(posedge clk or negedge unload_armed);
      waited++;
    end
    if (unload_armed)
      fail($sformatf("case %s: %0d of 512 result beats after %0d cycles (load beat %0d of %0d taken)",
                     case_names[unload_case], unload_count, limit, load_next, load_total));
  endtask

  // wait for BUSY to fall, then check and clear the done event
  task automatic finish_job_body(input bit expect_load_error = 0, input bit expect_irq = 0);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      apb_read(STATUS, status);
      polls++;
    end while (status[0] && polls < 40);
    if (status[0])
      fail("BUSY still 1 long after the last unload beat");
    if (status[1] !== expect_load_error)
      fail($sformatf("STATUS.LOAD_ERR %b at the end of the job, expected %b", status[1], expect_load_error));
    apb_idle(4);
    apb_expect(IRQ_STATUS, 32'h1, "IRQ_STATUS.DONE 4 cycles after BUSY fell");
    if (irq !== expect_irq)
      fail($sformatf("irq %b with DONE set, expected %b", irq, expect_irq));
    apb_write(IRQ_STATUS, 32'h1);
    apb_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing DONE");
    apb_idle(2);
    if (irq !== 1'b0)
      fail("irq still high after DONE was cleared");
  endtask

  task automatic run_job_start(input int id);
    if (configured_case != id)
      configure(id);
    arm_load(id);
    start_job(id);
  endtask

  task automatic run_job_body(input int id, input int corruption = CLEAN);
    logic [31:0] enable;
    $display("job %s: %0d layers%s", case_names[id], case_layers(id), corruption != CLEAN ? $sformatf(", load error %0d", corruption) : "");
    if (configured_case != id)
      configure(id);
    arm_load(id, corruption);
    start_job(id);
    wait_unload(200000);
    apb_read(IRQ_ENABLE, enable);
    finish_job(corruption != CLEAN, enable[0]);
  endtask

  // reset pulses
  task automatic pulse_clk_reset(input real length);
    clk_reset_fall = $realtime;
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(input real length);
    configured_case = -1;
    apb_presetn = 1'b0;
    #(length);
    apb_presetn = 1'b1;
  endtask

  task automatic pulse_resets(input int kind, input real delay);
    #(delay);
    case (kind)
      0: pulse_clk_reset(CLK_RESET_NS);
      1: pulse_apb_reset(APB_RESET_NS);
      default: fork
        pulse_clk_reset(CLK_RESET_NS);
        pulse_apb_reset(APB_RESET_NS);
      join
    endcase
  endtask

  function automatic string reset_name(input int kind);
    return kind == 0 ? "rst_n" : kind == 1 ? "apb_presetn" : "both resets";
  endfunction

  // after a clk reset: BUSY falls, DONE only for a finished job, registers kept
  task automatic check_after_clk_reset_body(input int id, input string what, input bit kept = 1, input bit done_free = 0);
    logic [31:0] status;
    logic [31:0] done;
    realtime lead;
    while ($realtime < clk_reset_fall + 4.0 * APB_PERIOD_NS)
      @(posedge apb_pclk);
    apb_read(STATUS, status);
    if (status[0] !== 1'b0) begin
      int polls;
      polls = 0;
      while (status[0] && polls < 100) begin
        apb_read(STATUS, status);
        polls++;
      end
      fail($sformatf("%s: BUSY reads 1 more than 4 apb_pclk cycles after rst_n fell (0 after %0.1f ns)",
                     what, $realtime - clk_reset_fall));
    end
    // a finished job sets DONE if its last beat came an apb_pclk cycle before rst_n
    if (kept && unload_finished) begin
      lead = clk_reset_fall - last_unload_time;
      apb_read(IRQ_STATUS, done);
      if (lead >= APB_PERIOD_NS) begin
        $display("%s: last unload beat %0.1f ns before rst_n, DONE %0d", what, lead, done[0]);
        if (done[0] !== 1'b1)
          fail($sformatf("%s: no done event for a job finished %0.1f ns before rst_n", what, lead));
      end else begin
        $display("%s: last unload beat %0.1f ns before rst_n, DONE %0d, either allowed", what, lead, done[0]);
      end
      apb_write(IRQ_STATUS, 32'h1);
    end else if (done_free) begin
      apb_write(IRQ_STATUS, 32'h1);
    end else begin
      apb_expect(IRQ_STATUS, 32'h0, {what, ": no done event for an abandoned job"});
    end
    if (kept) begin
      check_configuration(id, {what, ": descriptors kept through rst_n"});
    end else begin
      wait (apb_presetn === 1'b1);
      check_reset_values(what);
    end
  endtask

  task automatic check_reset_values_body(input string what, input bit with_status);
    if (with_status)
      apb_expect(STATUS, 32'h0, what);
    apb_expect(IRQ_ENABLE, 32'h0, what);
    apb_expect(IRQ_STATUS, 32'h0, what);
    apb_expect(LAYER_COUNT, 32'h0, what);
    for (int n = 0; n < 8 + loop_guard; n++) begin
      apb_expect(LAYER_MASK + 8 * n, 32'h0, what);
      apb_expect(LAYER_FLAGS + 8 * n, 32'h0, what);
    end
    if (irq !== 1'b0)
      fail({what, ": irq high"});
  endtask

  // wait for the end of rst_n, present a load beat at once and hold off START
  task automatic reopen_after_clk_reset(input int next_id);
    wait (rst_n === 1'b1);
    arm_load(next_id);
    clk_idle(24);
  endtask

  // change the clk period, with its rising edges phase ns after those of apb_pclk
  // One stretched cycle moves the edges. The phase holds only for a period of
  // APB_PERIOD_NS and otherwise places the first new edge alone.
  task automatic set_clk_period(input real period, input real phase);
    real stretch;
    @(posedge clk);
    #0.1;
    stretch = apb_rise_time + phase - ($realtime - 0.1 + clk_period / 2.0 + period / 2.0);
    stretch = stretch - APB_PERIOD_NS * $floor(stretch / APB_PERIOD_NS) + period;
    clk_period = stretch;
    @(posedge clk);
    #0.1;
    clk_period = period;
    clk_idle(4);
    $display("clk period %0.4f ns, rising %0.2f ns after apb_pclk", period, next_clk_rise(apb_rise_time) - apb_rise_time);
  endtask

  // switch between function and capture with both resets long released
  task automatic set_capture(input bit capture);
    apb_idle(2);
    @(posedge clk);
    #(clk_period * 0.3);
    test_mode = capture;
    scan_en = 1'b0;
    if (capture)
      $display("capture: test_mode 1, scan_en 0");
    else
      $display("function: test_mode 0, scan_en 0");
  endtask

  // An access with its setup phase sampled at edge E(setup_edge) of an APB reset.
  // apb_presetn falls 2 ns after edge E0 and stays low for length cycles. With
  // a phase of 0 or more, E0 is chosen so that clk rises phase to phase + 1 ns
  // after the setup edge. The completing edge is returned in the same count.
  realtime edge_zero;

  task automatic access_at_reset(input int setup_edge, input int length, input bit write,
                                 input logic [11:0] address, input logic [31:0] data, input real phase,
                                 output logic [31:0] read_data, output logic error, output int done_edge);
    realtime lead;
    int waited;

    // pick the edge before E0
    waited = 0;
    do begin
      @(posedge apb_pclk);
      lead = next_clk_rise($realtime + (setup_edge + 1) * APB_PERIOD_NS) - ($realtime + (setup_edge + 1) * APB_PERIOD_NS);
      waited++;
    end while (phase >= 0.0 && !(lead >= phase && lead < phase + 1.0) && waited < 30 + loop_guard);
    if (phase >= 0.0 && !(lead >= phase && lead < phase + 1.0))
      fail($sformatf("bench: no apb_pclk edge found with clk rising %0.1f ns after it", phase));
    edge_zero = $realtime + APB_PERIOD_NS;

    // reset and access
    fork
      begin
        @(posedge apb_pclk);
        #2.0;
        configured_case = -1;
        apb_presetn = 1'b0;
        #(length * APB_PERIOD_NS);
        apb_presetn = 1'b1;
      end
      begin
        repeat (setup_edge) @(posedge apb_pclk);
        apb_access(write, address, data, read_data, error);
        done_edge = int'(($realtime - 0.2 - edge_zero) / APB_PERIOD_NS);
      end
    join
    if (setup_time < edge_zero + setup_edge * APB_PERIOD_NS - 0.01 || setup_time > edge_zero + setup_edge * APB_PERIOD_NS + 0.01)
      fail($sformatf("bench: setup phase sampled %0.2f ns after E0, not at E%0d", setup_time - edge_zero, setup_edge));
    $display("E0 at %0.1f ns, clk rising %0.2f ns after the setup edge, access completed at E%0d",
             edge_zero, lead, done_edge);
  endtask

  // Judge the job of a START written against an APB reset: it runs as the model
  // expects, or it is dropped when may_drop is set. Every register but STATUS
  // is read first, while that job may already run.
  task automatic judge_start(input string what, input bit may_drop);
    logic [31:0] status;
    wait (apb_presetn === 1'b1);
    apb_expect(CTRL, 32'h0, {what, ": CTRL after apb_presetn"});
    check_reset_values({what, ": register after apb_presetn"}, 0);
    apb_read(STATUS, status);
    if (status[0] === 1'b1) begin
      $display("%s: BUSY 1, expecting %0d load beats and a result with %0d nonzero pixels", what, load_total, model_nonzero());
      job_open = load_next < load_total;
      wait_unload(20000);
      finish_job(0, 0);
    end else begin
      job_open = 0;
      apb_idle(50);
      $display("%s: BUSY 0, %0d load beats taken", what, load_next);
      if (!may_drop)
        fail({what, ": BUSY reads 0 after a START that completed after the reset"});
      else if (tready_time > 0.0 || load_next != 0)
        fail($sformatf("%s: START dropped (BUSY 0), but load_tready rose at %0.1f ns and %0d load beats were taken",
                       what, tready_time, load_next));
      apb_expect(STATUS, 32'h0, {what, ": STATUS after a dropped START"});
      apb_expect(IRQ_STATUS, 32'h0, {what, ": done event after a dropped START"});
      abandon_job();
    end
  endtask

  // return to idle with both resets after a failed try, so that the next try starts clean
  task automatic recover(input string what);
    real length;
    length = 17.0 * clk_period > 4.0 * APB_PERIOD_NS ? 17.0 * clk_period : 4.0 * APB_PERIOD_NS;
    $display("%s: failed, both resets to return to idle", what);
    @(posedge clk);
    #(clk_period * 0.3);
    fork
      pulse_clk_reset(length);
      pulse_apb_reset(length);
    join
    abandon_job();
    job_open = 0;
    job_maybe = 0;
    clk_idle(30);
    apb_idle(8);
  endtask

  // A START set up at edge E(setup_edge) of an APB reset, on the map and weights
  // of case deep. One that completes by the closing edge runs with the
  // descriptors as written or is dropped. One held through the reset must run
  // with the reset values (one layer, mask 0).
  task automatic start_against_reset_body(input string mode, input int close_edge, input int setup_edge,
                                          input int length, input int layers, input real phase);
    logic [31:0] data;
    logic error;
    logic [7:0][31:0] masks;
    logic [7:0] relu;
    int done_edge;
    int errors_before;
    bit held;
    string what;

    what = $sformatf("%s, clk %0.2f ns, START set up at E%0d", mode, clk_period, setup_edge);
    if (phase >= 0.0)
      what = $sformatf("%s, clk %0.0f-%0.0f ns after it", what, phase, phase + 1.0);
    $display("%s, apb_presetn low %0d cycles", what, length);
    errors_before = errors;
    masks = '0;
    masks[0] = layers == 1 ? 32'h0000_0003 : 32'h0000_0303;
    masks[1] = 32'h0000_0606;
    relu = {6'b0, case_relu(DEEP, 1), case_relu(DEEP, 0)};

    // program the job, other values in the unused layers
    apb_write(IRQ_ENABLE, 32'h1);
    apb_write(LAYER_COUNT, layers - 1);
    for (int n = 0; n < 8 + loop_guard; n++) begin
      apb_write(LAYER_MASK + 8 * n, n < layers ? masks[n] : next_random());
      apb_write(LAYER_FLAGS + 8 * n, n < layers ? {31'b0, relu[n]} : 32'h1);
    end
    arm_load(DEEP);
    load_total = MAP_BEATS + WEIGHT_BEATS * layers;
    arm_unload(DEEP);
    unload_model = 1;
    job_maybe = 1;
    tready_time = 0.0;
    tready_again = 0;
    tready_watch = 1;
    response_watch = 1;

    // START against the reset
    access_at_reset(setup_edge, length, 1'b1, CTRL, 32'h1, phase, data, error, done_edge);
    held = done_edge > length;
    if (held)
      $display("%s: START held through the reset, apb_pslverr %b", what, error);
    else
      $display("%s: START completed before the reset, apb_pslverr %b", what, error);
    if (!held && done_edge > close_edge)
      fail($sformatf("%s: START completed at E%0d with apb_presetn low, after the port closes at E%0d", what, done_edge, close_edge));
    if (setup_edge == 0 && done_edge != 1)
      fail($sformatf("%s: START completed at E%0d, expected E1 with no wait state", what, done_edge));
    if (error !== 1'b0)
      fail($sformatf("%s: START completed at E%0d with apb_pslverr", what, done_edge));
    if (held && tready_time > 0.0 && tready_time < edge_zero + (done_edge - 1) * APB_PERIOD_NS)
      fail($sformatf("%s: load_tready rose %0.1f ns after the setup edge, before apb_pready rose at E%0d for the held START",
                     what, tready_time - setup_time, done_edge - 1));

    // expect the descriptors that the START meets
    if (held) begin
      model_job(DEEP, 1, '0, '0);
      load_total = MAP_BEATS + WEIGHT_BEATS;
    end else begin
      model_job(DEEP, layers, masks, relu);
    end
    judge_start(what, !held);
    tready_watch = 0;
    response_watch = 0;
    if (errors != errors_before)
      recover(what);
    job_maybe = 0;
  endtask

  // tests

  task automatic test_workload();
    logic [31:0] capability;
    longint layer_cycles;
    longint worst;
    int lanes;

    apb_read(CAPABILITY, capability);
    lanes = int'(capability[7:0]);
    if (!(lanes == 16 || lanes == 32) || capability[15:8] != 8'd4 || capability[23:16] != 8'd8 || capability[31:24] != 8'd0)
      fail($sformatf("CAPABILITY reads 0x%08h", capability));
    $display("FIGURE mac_lanes %0d", lanes);

    // dense layers, every beat presented as soon as it can be taken
    load_gap_percent = 0;
    ready_policy = READY_ALWAYS;
    apb_write(IRQ_ENABLE, 32'h1);
    run_job(DENSE4);

    // every layer of the case is dense, so each must finish within 1.10 x 8 x 36864 / MAC_LANES
    worst = 0;
    for (int n = 0; n < case_layers(DENSE4); n++) begin
      layer_cycles = (n + 1 < case_layers(DENSE4) ? layer_start[n + 1] : unload_start) - layer_start[n];
      $display("layer %0d: %0d cycles, %0d per tile step", n, layer_cycles, layer_cycles * 4 / 32);
      if (layer_cycles > worst)
        worst = layer_cycles;
    end
    $display("FIGURE step_cycles %0d", worst * 4 / 32);
    if (lanes > 0 && worst * 10 * lanes > 11 * 8 * 36864)
      fail($sformatf("dense layer of %0d cycles, over 1.10 x 8 x 36864 / %0d = %0d", worst, lanes, 11 * 8 * 36864 / (10 * lanes)));
  endtask

  task automatic test_masks();
    // sparse, dense, empty and corner layers in one job, then single-layer jobs
    load_gap_percent = 20;
    load_gap_max = 6;
    ready_policy = READY_RANDOM;
    ready_percent = 60;
    run_job(DEEP);
    run_job(EMPTY);
    run_job(SINGLE);
    ready_policy = READY_ALWAYS;
    run_job(CORNERS);
  endtask

  task automatic test_stalls();
    logic [31:0] status;

    // long unload stalls and load gaps
    load_gap_percent = 40;
    load_gap_max = 30;
    ready_policy = READY_BURSTS;
    run_job(DENSE1);

    // hold the unload, offer the next job early and try to start it
    $display("back-to-back jobs with the unload held");
    ready_policy = READY_HELD;
    load_gap_percent = 0;
    configure(CORNERS);
    arm_load(CORNERS);
    start_job(CORNERS);
    wait (load_next == load_total);
    arm_load(DENSE1);
    wait (unload_tvalid === 1'b1);
    clk_idle(300);
    apb_write(CTRL, 32'h1, 1);
    apb_write(LAYER_COUNT, 32'h3, 1);
    apb_read(STATUS, status);
    if (status[0] !== 1'b1)
      fail("BUSY reads 0 with the unload held");
    if (load_next != 0)
      fail("next map taken while the unload was held");
    ready_policy = READY_RANDOM;
    ready_percent = 30;
    wait_unload(20000);
    finish_job();

    // next job's map and weights were offered since the last unload
    configure(DENSE1);
    ready_policy = READY_BURSTS;
    start_job(DENSE1);
    wait_unload(200000);
    finish_job();
    ready_policy = READY_ALWAYS;
    run_job(CORNERS);

    // hold each layer's weights half way, well past the first tile fills
    $display("weights held back in every layer");
    load_gap_percent = 0;
    weight_hold = 1500;
    run_job(DEEP);
    weight_hold = 0;
  endtask

  task automatic test_apb();
    logic [31:0] data;
    logic error;
    int id;

    // reset values and capability
    $display("register reset values");
    check_reset_values("reset value");
    apb_read(CAPABILITY, data);
    if (!(data[7:0] == 8'd16 || data[7:0] == 8'd32) || data[31:8] != 24'h0804)
      fail($sformatf("CAPABILITY reads 0x%08h", data));
    apb_expect(CTRL, 32'h0, "CTRL reads 0");

    // read and write every register, unused bits
    $display("register writes");
    apb_write(IRQ_ENABLE, 32'hFFFF_FFFF);
    apb_expect(IRQ_ENABLE, 32'h1, "IRQ_ENABLE unused bits");
    apb_write(IRQ_ENABLE, 32'h0);
    apb_write(LAYER_COUNT, 32'hFFFF_FFFA);
    apb_expect(LAYER_COUNT, 32'h2, "LAYER_COUNT unused bits");
    for (int n = 0; n < 8 + loop_guard; n++) begin
      apb_write(LAYER_MASK + 8 * n, 32'h1357_9BDF ^ (32'h1111_1111 * n));
      apb_write(LAYER_FLAGS + 8 * n, 32'hFFFF_FFF0 | n);
    end
    for (int n = 0; n < 8 + loop_guard; n++) begin
      apb_expect(LAYER_MASK + 8 * n, 32'h1357_9BDF ^ (32'h1111_1111 * n), "LAYER_MASK");
      apb_expect(LAYER_FLAGS + 8 * n, n % 2, "LAYER_FLAGS unused bits");
    end
    apb_write(LAYER_MASK + 12'h3, 32'hA5A5_0F0F);
    apb_expect(LAYER_MASK + 12'h2, 32'hA5A5_0F0F, "address bits 1:0 ignored");
    apb_write(IRQ_STATUS, 32'h1);
    apb_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS with nothing to clear");
    configured_case = -1;

    // rejected writes
    $display("rejected writes");
    apb_write(CAPABILITY, 32'h0, 1);
    apb_read(CAPABILITY, data);
    if (data[7:0] != 8'd16 && data[7:0] != 8'd32)
      fail("write to CAPABILITY had an effect");
    apb_write(STATUS, 32'h3, 1);
    apb_expect(STATUS, 32'h0, "write to STATUS");
    $display("accesses outside the table");
    for (int k = 0; k < 5 + loop_guard; k++) begin
      logic [11:0] address;
      address = k == 0 ? 12'h018 : k == 1 ? 12'h0FC : k == 2 ? 12'h140 : k == 3 ? 12'h800 : 12'hFFC;
      apb_write(address, 32'hFFFF_FFFF, 1);
      apb_access(1'b0, address, 32'h0, data, error);
      if (error !== 1'b1 || data !== 32'h0)
        fail($sformatf("read of 0x%03h outside the table: apb_pslverr %b, data 0x%08h, expected 1 and 0",
                       address, error, data));
    end
    apb_expect(LAYER_COUNT, 32'h2, "after writes outside the table");
    apb_expect(IRQ_ENABLE, 32'h0, "after writes outside the table");

    // a clean job, IRQ off, then writes while it runs
    $display("writes while BUSY");
    load_gap_percent = 10;
    load_gap_max = 3;
    ready_policy = READY_ALWAYS;
    configure(CORNERS);
    arm_load(CORNERS);
    start_job(CORNERS);
    apb_write(CTRL, 32'h1, 1);
    apb_write(LAYER_COUNT, 32'h5, 1);
    apb_write(LAYER_MASK, 32'h0, 1);
    apb_write(LAYER_FLAGS + 8 * 3, 32'h0, 1);
    apb_write(LAYER_MASK + 8 * 7, 32'h0, 1);
    apb_write(IRQ_ENABLE, 32'h0);
    apb_write(IRQ_STATUS, 32'h1);
    check_configuration(CORNERS, "descriptors after rejected writes");
    apb_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE written while BUSY");
    wait_unload(100000);
    finish_job(0, 0);

    // done with IRQ off, then enable, write 0, clear
    $display("interrupt");
    run_job(EMPTY);
    configure(EMPTY);
    arm_load(EMPTY);
    start_job(EMPTY);
    wait_unload(100000);
    do apb_read(STATUS, data); while (data[0]);
    apb_idle(4);
    if (irq !== 1'b0)
      fail("irq high with IRQ_ENABLE 0");
    apb_expect(IRQ_STATUS, 32'h1, "DONE with IRQ_ENABLE 0");
    apb_write(IRQ_ENABLE, 32'h1);
    apb_idle(2);
    if (irq !== 1'b1)
      fail("irq low with DONE and IRQ_ENABLE set");
    apb_write(IRQ_STATUS, 32'h0);
    apb_idle(2);
    if (irq !== 1'b1)
      fail("writing 0 to IRQ_STATUS cleared irq");
    apb_write(IRQ_ENABLE, 32'h0);
    apb_idle(2);
    if (irq !== 1'b0)
      fail("irq high after IRQ_ENABLE cleared");
    apb_write(IRQ_ENABLE, 32'h1);
    apb_write(IRQ_STATUS, 32'h1);
    apb_idle(2);
    if (irq !== 1'b0)
      fail("irq high after DONE cleared");
    apb_expect(IRQ_STATUS, 32'h0, "DONE after write 1 to clear");

    // a clear in the same cycle as the done event leaves DONE set
    $display("done event against a clear");
    load_gap_percent = 0;
    apb_write(IRQ_ENABLE, 32'h1);
    for (int offset = -40; offset <= 40 + loop_guard; offset += 7) begin
      realtime clear_time;
      realtime done_time;
      run_job_start(EMPTY);
      wait (!unload_armed);
      #(40.0 + offset);
      apb_write(IRQ_STATUS, 32'h1);
      clear_time = setup_time;
      wait (irq_rise_time > clear_time - 100.0);
      done_time = irq_rise_time - 2.0 * APB_PERIOD_NS;
      // the DUT may clear from the setup edge, so a done event on that edge allows either value
      apb_read(IRQ_STATUS, data);
      if (done_time > clear_time + 0.5 && data[0] !== 1'b1 || done_time < clear_time - 0.5 && data[0] !== 1'b0)
        fail($sformatf("DONE set at %0.1f ns, clear written from %0.1f ns: IRQ_STATUS reads %0d",
                       done_time, clear_time, data[0]));
      $display("done at %0.0f ns from the clear's setup edge: DONE %0d", done_time - clear_time, data[0]);
      settle("done event against a clear");
    end
    apb_write(IRQ_ENABLE, 32'h0);

    // load errors, each cleared by the next START
    $display("load errors");
    for (int kind = MAP_DEST; kind <= WEIGHT_LAST_MISSING + loop_guard; kind++) begin
      id = kind < WEIGHT_DEST ? EMPTY : CORNERS;
      run_job(id, kind);
    end
    run_job(EMPTY);
  endtask

  // make sure that a reset lands in the phase that the test names
  function automatic void check_phase(input int phase, input string what);
    bit landed;
    case (phase)
      0: landed = load_next > 0 && load_next < MAP_BEATS;
      1: landed = load_next == load_total && !unload_seen_valid;
      2: landed = unload_count > 0 && unload_count < MAP_BEATS;
      default: landed = load_next > 0 && load_next < MAP_BEATS;
    endcase
    $display("%s: load beat %0d of %0d, unload beat %0d", what, load_next, load_total, unload_count);
    if (!landed)
      fail({what, ": the reset missed its phase"});
  endfunction

  // rst_n alone, in load, compute, unload and an APB access
  task automatic test_reset_clk();
    logic [31:0] data;
    logic error;

    load_gap_percent = 10;
    load_gap_max = 4;
    ready_policy = READY_ALWAYS;
    apb_write(IRQ_ENABLE, 32'h1);

    for (int phase = 0; phase < 4 + loop_guard; phase++) begin
      string what;
      int id;
      id = phase == 1 ? DENSE1 : CORNERS;
      what = phase == 0 ? "rst_n during load" : phase == 1 ? "rst_n during compute" :
             phase == 2 ? "rst_n during unload" : "rst_n during an APB access";
      $display("%s", what);
      configure(id);
      arm_load(id);
      if (phase == 2)
        ready_policy = READY_BURSTS;
      start_job(id);

      // pick the moment
      case (phase)
        0: wait (load_next >= 200);
        1: begin
          wait (load_next >= MAP_BEATS + 10);
          clk_idle(3000);
        end
        2: wait (unload_count >= 100);
        default: wait (load_next >= 40);
      endcase
      @(posedge clk);
      check_phase(phase, what);
      #(clk_period * 0.3);
      if (phase == 3) begin
        @(posedge apb_pclk);
        fork
          apb_access(1'b0, LAYER_MASK, 32'h0, data, error);
          begin
            #(APB_PERIOD_NS + 2.1);
            pulse_clk_reset(CLK_RESET_NS);
          end
        join
        if (error || data !== case_mask(id, 0))
          fail($sformatf("%s: read 0x%08h, apb_pslverr %b", what, data, error));
        check_after_clk_reset(id, what);
      end else begin
        fork
          pulse_clk_reset(CLK_RESET_NS);
          check_after_clk_reset(id, what);
        join
      end
      ready_policy = READY_ALWAYS;

      // first cycle after the reset: an APB read and a presented load beat
      wait (rst_n === 1'b1);
      arm_load(phase == 1 ? SINGLE : CORNERS);
      @(posedge apb_pclk);
      apb_expect(STATUS, 32'h0, {what, ": first access after rst_n"});
      clk_idle(24);
      if (load_next != 0)
        fail({what, ": load beat taken before START"});

      // the old output set must not reach the next result
      run_job(phase == 1 ? SINGLE : CORNERS);
    end

    // a START while the clk domain is in reset is dropped without an error
    $display("START during rst_n");
    arm_load(CORNERS);
    arm_unload(CORNERS);
    @(posedge clk);
    #(clk_period * 0.3);
    fork
      pulse_clk_reset(90.0);
    join_none
    #45.0;
    apb_access(1'b1, CTRL, 32'h1, data, error);
    job_open = 0;
    if (error)
      fail("START during rst_n: apb_pslverr set");
    apb_expect(STATUS, 32'h0, "START during rst_n: BUSY");
    wait (rst_n === 1'b1);

    // a START in the first cycle after rst_n is dropped or runs a normal job
    $display("START in the first cycle after rst_n");
    apb_access(1'b1, CTRL, 32'h1, data, error);
    if (error)
      fail("START after rst_n: apb_pslverr set");
    apb_read(STATUS, data);
    if (data[0]) begin
      $display("START after rst_n was taken");
      wait_unload(100000);
      finish_job(0, 1);
    end else begin
      $display("START after rst_n was dropped");
      job_open = 0;
      clk_idle(100);
      if (load_next != 0)
        fail("START after rst_n: dropped, but load beats were taken");
      run_job(CORNERS);
    end
  endtask

  // apb_presetn alone: the job goes on, registers return to reset values
  task automatic test_reset_apb();
    logic [31:0] data;
    logic error;

    load_gap_percent = 10;
    load_gap_max = 4;
    ready_policy = READY_ALWAYS;

    for (int phase = 0; phase < 4 + loop_guard; phase++) begin
      string what;
      what = phase == 0 ? "apb_presetn during load" : phase == 1 ? "apb_presetn during compute" :
             phase == 2 ? "apb_presetn during unload" : "apb_presetn during an APB access";
      $display("%s", what);
      apb_write(IRQ_ENABLE, 32'h1);
      configure(CORNERS);
      arm_load(CORNERS, phase == 1 ? MAP_DEST : CLEAN);
      if (phase == 2)
        ready_policy = READY_BURSTS;
      start_job(CORNERS);

      // leave an error response standing for the reset to clear
      apb_write(CTRL, 32'h1, 1);
      case (phase)
        0: wait (load_next >= 200);
        1: begin
          wait (load_next == load_total);
          clk_idle(500);
        end
        2: wait (unload_count >= 100);
        default: wait (load_next >= 40);
      endcase
      check_phase(phase, what);

      if (phase == 3) begin
        // the access is held in wait states and completes after the reset
        @(posedge apb_pclk);
        fork
          apb_access(1'b0, CAPABILITY, 32'h0, data, error);
          begin
            #(APB_PERIOD_NS + 2.1);
            pulse_apb_reset(APB_RESET_NS);
          end
        join
        if (error || !(data[7:0] == 8'd16 || data[7:0] == 8'd32))
          fail($sformatf("%s: CAPABILITY read 0x%08h, apb_pslverr %b", what, data, error));
        apb_expect(IRQ_ENABLE, 32'h0, what);
      end else begin
        // start an access in the first cycle after the reset
        #(clk_period * 0.3);
        pulse_apb_reset(APB_RESET_NS);
        apb_write(IRQ_ENABLE, 32'h1);
        apb_expect(IRQ_ENABLE, 32'h1, {what, ": write in the first cycle after reset"});
      end
      check_configuration_reset(what);

      // STATUS keeps showing the job, with a load error in the compute phase
      apb_read(STATUS, data);
      $display("%s: STATUS reads BUSY %0d LOAD_ERR %0d", what, data[0], data[1]);
      if (!unload_armed)
        fail({what, ": the job ended before STATUS was read"});
      else if (data[1:0] !== {phase == 1, 1'b1})
        fail($sformatf("%s: STATUS 0x%08h while the job runs, expected BUSY 1 LOAD_ERR %0d", what, data, phase == 1));

      // the running job completes and raises DONE
      wait_unload(100000);
      finish_job(phase == 1, phase != 3);
      ready_policy = READY_ALWAYS;
    end
    apb_write(IRQ_ENABLE, 32'h1);
    run_job(CORNERS);
  endtask

  task automatic check_configuration_reset_body(input string what);
    apb_expect(LAYER_COUNT, 32'h0, what);
    apb_expect(LAYER_MASK, 32'h0, what);
    apb_expect(LAYER_FLAGS, 32'h0, what);
    apb_expect(LAYER_MASK + 8 * 7, 32'h0, what);
  endtask

  // wait for BUSY to fall after a job whose done event may be lost
  task automatic settle(input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      apb_read(STATUS, status);
      polls++;
    end while (status[0] && polls < 40);
    if (status[0])
      fail({what, ": BUSY stays 1"});
    apb_write(IRQ_STATUS, 32'h1);
  endtask

  // both resets, alone and together, from random traffic
  task automatic test_reset_random();
    int kind;
    int id;
    int span;
    longint moment;

    for (int round = 0; round < 6 + loop_guard; round++) begin
      string what;
      kind = round % 3;
      id = random_range(0, 1) ? CORNERS : DENSE1;
      load_gap_percent = random_range(0, 40);
      load_gap_max = random_range(1, 20);
      ready_policy = random_range(0, 1) ? READY_RANDOM : READY_BURSTS;
      ready_percent = random_range(20, 90);
      span = id == CORNERS ? 3500 : 12000;
      moment = random_range(0, span);
      what = $sformatf("%s at cycle %0d of case %s", reset_name(kind), moment, case_names[id]);
      $display("%s", what);
      apb_write(IRQ_ENABLE, 32'h1);
      configure(id);
      arm_load(id);
      start_job(id, 0);
      moment += cycle;
      while (cycle < moment && unload_armed)
        @(posedge clk);
      #(clk_period * (0.05 + 0.9 * random_range(0, 99) / 100.0));
      clk_reset_fall = $realtime;
      fork
        pulse_resets(kind, 0.0);
        if (kind != 1)
          check_after_clk_reset(id, what, kind == 0, !unload_armed);
      join

      if (kind == 1) begin
        // the job goes on; its done event may come before the reset ended
        check_configuration_reset(what);
        if (unload_armed)
          wait_unload(100000);
        settle(what);
      end else begin
        reopen_after_clk_reset(CORNERS);
        if (load_next != 0)
          fail({what, ": load beat taken before START"});
      end
      ready_policy = READY_RANDOM;
      apb_write(IRQ_ENABLE, 32'h1);
      run_job(CORNERS);
    end

    // aborted dense job, then one active tile: the rest must unload as zero
    $display("old output set after an aborted job");
    ready_policy = READY_ALWAYS;
    configure(DENSE1);
    arm_load(DENSE1);
    start_job(DENSE1);
    wait (load_next == load_total);
    clk_idle(4000);
    pulse_resets(0, clk_period * 0.4);
    check_after_clk_reset(DENSE1, "rst_n after some tiles");
    reopen_after_clk_reset(SINGLE);
    run_job(SINGLE);
  endtask

  // reset in each clk cycle of the START handshake or of the done event
  task automatic test_sweep(input bit done_event);
    realtime mark;
    int window;
    logic [31:0] data;
    logic error;

    load_gap_percent = 0;
    ready_policy = READY_ALWAYS;
    apb_write(IRQ_ENABLE, 32'h1);
    configure(EMPTY);

    // measure the done event from the last unload beat to irq
    run_job(EMPTY);
    window = int'(5.0 * APB_PERIOD_NS / clk_period);
    if (done_event) begin
      arm_load(EMPTY);
      start_job(EMPTY, 0);
      wait_unload(50000);
      mark = last_unload_time;
      wait (irq === 1'b1);
      window = int'(($realtime - mark) / clk_period) + 2;
      finish_job(0, 1);
    end
    $display("%s window: %0d clk cycles", done_event ? "done event" : "START handshake", window);

    // an empty job gives the same result whether or not an APB reset drops its descriptors
    for (int step = 0; step < 3 * window; step++) begin
      int kind;
      real delay;
      string what;
      kind = step % 3;
      what = $sformatf("%s %0d cycles into the %s", reset_name(kind), step / 3,
                       done_event ? "done event" : "START handshake");
      $display("%s", what);
      if (configured_case != EMPTY) begin
        apb_write(IRQ_ENABLE, 32'h1);
        configure(EMPTY);
      end
      arm_load(EMPTY);
      arm_unload(EMPTY);

      // START, the reset counted from its setup edge or from the last unload beat
      if (done_event) begin
        start_job(EMPTY, 0);
        wait_unload(50000);
        delay = (step / 3 + 0.3) * clk_period - ($realtime - last_unload_time);
        fork
          pulse_resets(kind, delay);
        join_none
        #(delay + 0.01);
      end else begin
        job_maybe = kind == 1;
        fork
          apb_access(1'b1, CTRL, 32'h1, data, error);
          begin
            wait (apb_psel === 1'b1 && apb_penable === 1'b1);
            delay = (step / 3 + 0.3) * clk_period - ($realtime - setup_time);
            pulse_resets(kind, delay);
          end
        join
        if (error && kind != 1)
          fail({what, ": START rejected"});
      end

      if (kind != 1) begin
        if (!done_event)
          abandon_job();
        check_after_clk_reset(EMPTY, what, kind == 0, done_event);
        reopen_after_clk_reset(step % 4 == 3 ? CORNERS : EMPTY);
        if (load_next != 0)
          fail({what, ": load beat taken before START"});
      end else begin
        // a START in flight is either carried out or dropped
        wait (apb_presetn === 1'b1);
        check_configuration_reset(what);
        if (!done_event) begin
          clk_idle(100);
          if (load_next > 0)
            wait_unload(50000);
          else
            abandon_job();
          job_maybe = 0;
        end
        settle(what);
      end
      if (done_event && step % 4 != 3)
        continue;

      // a full job after the reset
      apb_write(IRQ_ENABLE, 32'h1);
      run_job(step % 4 == 3 ? CORNERS : EMPTY);
    end
    run_job(CORNERS);
  endtask

  // count clk edges after rst_n falls until both stream ports are closed
  task automatic clk_edges_to_close(output int edges);
    edges = 0;
    do begin
      @(posedge clk);
      #(clk_period * 0.2);
      edges++;
    end while ((load_tready !== 1'b0 || unload_tvalid !== 1'b0) && edges < 8);
  endtask

  // capture: the reset pins bypass their synchronizers
  task automatic test_capture();
    logic [31:0] data;
    logic error;
    int edges;
    int waited;

    // enter capture with both resets long released
    set_capture(1);
    load_gap_percent = 0;
    ready_policy = READY_ALWAYS;

    // a job in capture, leaving DONE and irq set
    apb_write(IRQ_ENABLE, 32'h1);
    configure(CORNERS);
    arm_load(CORNERS);
    start_job(CORNERS);
    wait_unload(200000);
    waited = 0;
    while (irq !== 1'b1 && waited < 20) begin
      @(posedge apb_pclk);
      waited++;
    end
    $display("capture: job %s done, irq %b", case_names[CORNERS], irq);
    if (irq !== 1'b1)
      fail("capture: irq not set after the job");

    // apb_presetn closes apb_pready and clears irq at the first apb_pclk edge
    @(posedge apb_pclk);
    #2.0;
    configured_case = -1;
    apb_presetn = 1'b0;
    edges = 0;
    do begin
      @(posedge apb_pclk);
      #0.5;
      edges++;
    end while ((irq !== 1'b0 || apb_pready !== 1'b0) && edges < 8);
    $display("capture: irq and apb_pready low %0d apb_pclk edge(s) after apb_presetn fell, expected 1", edges);
    if (edges != 1)
      fail($sformatf("capture: irq or apb_pready still high %0d apb_pclk edges after apb_presetn fell", edges));

    // an access waiting through the reset is answered 2 apb_pclk edges after apb_presetn rises
    fork
      apb_access(1'b0, CAPABILITY, 32'h0, data, error);
      begin
        #(APB_RESET_NS);
        @(posedge apb_pclk);
        #2.0;
        apb_presetn = 1'b1;
        edges = 0;
        do begin
          @(posedge apb_pclk);
          #0.5;
          edges++;
        end while (apb_pready !== 1'b1 && edges < 8);
        $display("capture: apb_pready %0d apb_pclk edge(s) after apb_presetn rose, at most 2 expected", edges);
        if (edges > 2)
          fail($sformatf("capture: apb_pready %0d apb_pclk edges after apb_presetn rose", edges));
      end
    join
    if (error || !(data[7:0] == 8'd16 || data[7:0] == 8'd32))
      fail($sformatf("capture: CAPABILITY read 0x%08h through apb_presetn, apb_pslverr %b", data, error));
    apb_expect(IRQ_ENABLE, 32'h0, "capture: IRQ_ENABLE after apb_presetn");
    apb_expect(IRQ_STATUS, 32'h0, "capture: IRQ_STATUS after apb_presetn");
    check_configuration_reset("capture: descriptors after apb_presetn");

    // rst_n closes the load port at the first clk edge
    apb_write(IRQ_ENABLE, 32'h1);
    configure(CORNERS);
    arm_load(CORNERS);
    start_job(CORNERS);
    wait (load_next >= 200);
    @(posedge clk);
    #(clk_period * 0.3);
    $display("capture: rst_n during load, load_tready %b", load_tready);
    if (load_tready !== 1'b1)
      fail("capture: load port closed before rst_n fell");
    fork
      pulse_clk_reset(CLK_RESET_NS);
      check_after_clk_reset(CORNERS, "capture: rst_n during load");
      begin
        clk_edges_to_close(edges);
        $display("capture: load_tready and unload_tvalid low %0d clk edge(s) after rst_n fell, expected 1", edges);
        if (edges != 1)
          fail($sformatf("capture: load port still open %0d clk edges after rst_n fell", edges));
      end
    join
    reopen_after_clk_reset(CORNERS);
    if (load_next != 0)
      fail("capture: load beat taken before START");

    // rst_n closes the unload port at the first clk edge
    ready_policy = READY_HELD;
    start_job(CORNERS);
    wait (unload_tvalid === 1'b1);
    clk_idle(10);
    #(clk_period * 0.3);
    $display("capture: rst_n during a held unload, unload_tvalid %b", unload_tvalid);
    if (unload_tvalid !== 1'b1)
      fail("capture: unload port closed before rst_n fell");
    fork
      pulse_clk_reset(CLK_RESET_NS);
      check_after_clk_reset(CORNERS, "capture: rst_n during unload");
      begin
        clk_edges_to_close(edges);
        $display("capture: load_tready and unload_tvalid low %0d clk edge(s) after rst_n fell, expected 1", edges);
        if (edges != 1)
          fail($sformatf("capture: unload port still open %0d clk edges after rst_n fell", edges));
      end
    join
    ready_policy = READY_ALWAYS;

    // a normal job after the resets, still in capture
    reopen_after_clk_reset(CORNERS);
    if (load_next != 0)
      fail("capture: load beat taken before START");
    run_job(CORNERS);
  endtask

  // an access set up at each edge around the closing edge of apb_presetn
  // The port closes at the third apb_pclk edge after the fall in function mode
  // and at the first in capture.
  task automatic test_reset_apb_access();
    logic [31:0] capability;
    logic [31:0] data;
    logic error;
    int done_edge;

    check_model(DEEP);
    apb_read(CAPABILITY, capability);
    if (!(capability[7:0] == 8'd16 || capability[7:0] == 8'd32) || capability[31:8] != 24'h0804)
      fail($sformatf("CAPABILITY reads 0x%08h", capability));
    load_gap_percent = 0;
    ready_policy = READY_ALWAYS;

    for (int capture = 0; capture < 2 + loop_guard; capture++) begin
      string mode;
      int close_edge;
      if (capture == 1) begin
        set_clk_period(APB_PERIOD_NS, 3.5);
        set_capture(1);
      end
      mode = "function";
      if (capture == 1)
        mode = "capture";
      close_edge = capture == 1 ? 1 : 3;

      for (int setup_edge = 1; setup_edge <= 5 + loop_guard; setup_edge++) begin
        string what;
        int length;
        length = 4 + (setup_edge - 1) % 3;

        // START with LAYER_COUNT 0 and LAYER_MASK[0] 0x3 written before the reset
        start_against_reset(mode, close_edge, setup_edge, length, 1, -1.0);

        // read of CAPABILITY, after a write that leaves the response at 0
        what = $sformatf("%s, clk %0.2f ns, CAPABILITY read set up at E%0d", mode, clk_period, setup_edge);
        $display("%s, apb_presetn low %0d cycles", what, length);
        apb_write(IRQ_STATUS, 32'h1);
        response_watch = 1;
        access_at_reset(setup_edge, length, 1'b0, CAPABILITY, 32'h0, -1.0, data, error, done_edge);
        $display("%s: read 0x%08h, apb_pslverr %b", what, data, error);
        if (done_edge > close_edge && done_edge <= length)
          fail($sformatf("%s: read completed at E%0d with apb_presetn low, after the port closes at E%0d", what, done_edge, close_edge));
        if (error !== 1'b0 || data !== capability)
          fail($sformatf("%s: read 0x%08h, apb_pslverr %b, expected 0x%08h and 0", what, data, error, capability));
        wait (apb_presetn === 1'b1);
        apb_idle(8);
        response_watch = 0;
      end
    end

    // a normal job after the resets
    apb_write(IRQ_ENABLE, 32'h1);
    run_job(CORNERS);
  endtask

  // a START that the clk domain has not taken when apb_presetn falls
  // It is carried out with the two layers as written (552 load beats) or dropped.
  task automatic test_reset_apb_start();
    check_model(DEEP);
    load_gap_percent = 0;
    ready_policy = READY_ALWAYS;

    // function mode at the rated clk, START at E0 to E2, before the port closes at E3
    for (int setup_edge = 0; setup_edge < 3 + loop_guard; setup_edge++)
      start_against_reset("function", 3, setup_edge, 4, 2, -1.0);

    // clk at 7 ns, START at E0, then at E2 against each ns of clk phase
    set_clk_period(7.0, 0.5);
    start_against_reset("function", 3, 0, 4, 2, -1.0);
    for (int lead = 0; lead < 7 + loop_guard; lead++)
      start_against_reset("function", 3, 2, 4, 2, lead);

    // capture, both clocks at 10 ns, START at E0 at three clk phases
    for (int step = 0; step < 3 + loop_guard; step++) begin
      set_clk_period(APB_PERIOD_NS, 1.5 + 3.0 * step);
      if (step == 0)
        set_capture(1);
      start_against_reset("capture", 1, 0, 4, 2, -1.0);
    end
  endtask

  // heavy tasks run in one process each and are called through a request count, because
  // the simulator inlines every task at every call site
  int configure_requested;
  int configure_served;
  int configure_id;

  task automatic configure(input int id);
    configure_id = id;
    configure_requested++;
    wait (configure_served == configure_requested);
  endtask

  initial begin
    configure_requested = 0;
    configure_served = 0;
    forever begin
      wait (configure_served != configure_requested);
      configure_body(configure_id);
      configure_served++;
    end
  end

  int check_configuration_requested;
  int check_configuration_served;
  int check_configuration_id;
  string check_configuration_what;

  task automatic check_configuration(input int id, input string what);
    check_configuration_id = id;
    check_configuration_what = what;
    check_configuration_requested++;
    wait (check_configuration_served == check_configuration_requested);
  endtask

  initial begin
    check_configuration_requested = 0;
    check_configuration_served = 0;
    forever begin
      wait (check_configuration_served != check_configuration_requested);
      check_configuration_body(check_configuration_id, check_configuration_what);
      check_configuration_served++;
    end
  end

  int start_job_requested;
  int start_job_served;
  int start_job_id;
  bit start_job_check_busy;

  task automatic start_job(input int id, input bit check_busy = 1);
    start_job_id = id;
    start_job_check_busy = check_busy;
    start_job_requested++;
    wait (start_job_served == start_job_requested);
  endtask

  initial begin
    start_job_requested = 0;
    start_job_served = 0;
    forever begin
      wait (start_job_served != start_job_requested);
      start_job_body(start_job_id, start_job_check_busy);
      start_job_served++;
    end
  end

  int finish_job_requested;
  int finish_job_served;
  bit finish_job_expect_load_error;
  bit finish_job_expect_irq;

  task automatic finish_job(input bit expect_load_error = 0, input bit expect_irq = 0);
    finish_job_expect_load_error = expect_load_error;
    finish_job_expect_irq = expect_irq;
    finish_job_requested++;
    wait (finish_job_served == finish_job_requested);
  endtask

  initial begin
    finish_job_requested = 0;
    finish_job_served = 0;
    forever begin
      wait (finish_job_served != finish_job_requested);
      finish_job_body(finish_job_expect_load_error, finish_job_expect_irq);
      finish_job_served++;
    end
  end

  int run_job_requested;
  int run_job_served;
  int run_job_id;
  int run_job_corruption;

  task automatic run_job(input int id, input int corruption = CLEAN);
    run_job_id = id;
    run_job_corruption = corruption;
    run_job_requested++;
    wait (run_job_served == run_job_requested);
  endtask

  initial begin
    run_job_requested = 0;
    run_job_served = 0;
    forever begin
      wait (run_job_served != run_job_requested);
      run_job_body(run_job_id, run_job_corruption);
      run_job_served++;
    end
  end

  int check_after_clk_reset_requested;
  int check_after_clk_reset_served;
  int check_after_clk_reset_id;
  string check_after_clk_reset_what;
  bit check_after_clk_reset_kept;
  bit check_after_clk_reset_done_free;

  task automatic check_after_clk_reset(input int id, input string what, input bit kept = 1, input bit done_free = 0);
    check_after_clk_reset_id = id;
    check_after_clk_reset_what = what;
    check_after_clk_reset_kept = kept;
    check_after_clk_reset_done_free = done_free;
    check_after_clk_reset_requested++;
    wait (check_after_clk_reset_served == check_after_clk_reset_requested);
  endtask

  initial begin
    check_after_clk_reset_requested = 0;
    check_after_clk_reset_served = 0;
    forever begin
      wait (check_after_clk_reset_served != check_after_clk_reset_requested);
      check_after_clk_reset_body(check_after_clk_reset_id, check_after_clk_reset_what, check_after_clk_reset_kept, check_after_clk_reset_done_free);
      check_after_clk_reset_served++;
    end
  end

  int check_reset_values_requested;
  int check_reset_values_served;
  string check_reset_values_what;
  bit check_reset_values_status;

  task automatic check_reset_values(input string what, input bit with_status = 1);
    check_reset_values_what = what;
    check_reset_values_status = with_status;
    check_reset_values_requested++;
    wait (check_reset_values_served == check_reset_values_requested);
  endtask

  initial begin
    check_reset_values_requested = 0;
    check_reset_values_served = 0;
    forever begin
      wait (check_reset_values_served != check_reset_values_requested);
      check_reset_values_body(check_reset_values_what, check_reset_values_status);
      check_reset_values_served++;
    end
  end

  int check_configuration_reset_requested;
  int check_configuration_reset_served;
  string check_configuration_reset_what;

  task automatic check_configuration_reset(input string what);
    check_configuration_reset_what = what;
    check_configuration_reset_requested++;
    wait (check_configuration_reset_served == check_configuration_reset_requested);
  endtask

  initial begin
    check_configuration_reset_requested = 0;
    check_configuration_reset_served = 0;
    forever begin
      wait (check_configuration_reset_served != check_configuration_reset_requested);
      check_configuration_reset_body(check_configuration_reset_what);
      check_configuration_reset_served++;
    end
  end

  int start_against_reset_requested;
  int start_against_reset_served;
  string start_against_reset_mode;
  int start_against_reset_close_edge;
  int start_against_reset_setup_edge;
  int start_against_reset_length;
  int start_against_reset_layers;
  real start_against_reset_phase;

  task automatic start_against_reset(input string mode, input int close_edge, input int setup_edge,
                                     input int length, input int layers, input real phase);
    start_against_reset_mode = mode;
    start_against_reset_close_edge = close_edge;
    start_against_reset_setup_edge = setup_edge;
    start_against_reset_length = length;
    start_against_reset_layers = layers;
    start_against_reset_phase = phase;
    start_against_reset_requested++;
    wait (start_against_reset_served == start_against_reset_requested);
  endtask

  initial begin
    start_against_reset_requested = 0;
    start_against_reset_served = 0;
    forever begin
      wait (start_against_reset_served != start_against_reset_requested);
      start_against_reset_body(start_against_reset_mode, start_against_reset_close_edge, start_against_reset_setup_edge,
                               start_against_reset_length, start_against_reset_layers, start_against_reset_phase);
      start_against_reset_served++;
    end
  end

  int apb_expect_requested;
  int apb_expect_served;
  logic [11:0] apb_expect_address;
  logic [31:0] apb_expect_expected;
  string apb_expect_what;

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    apb_expect_address = address;
    apb_expect_expected = expected;
    apb_expect_what = what;
    apb_expect_requested++;
    wait (apb_expect_served == apb_expect_requested);
  endtask

  initial begin
    apb_expect_requested = 0;
    apb_expect_served = 0;
    forever begin
      wait (apb_expect_served != apb_expect_requested);
      apb_expect_body(apb_expect_address, apb_expect_expected, apb_expect_what);
      apb_expect_served++;
    end
  end

  // watchdog
  initial begin
    real limit_us;
    if (!$value$plusargs("limit_us=%f", limit_us))
      limit_us = 1000.0;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, limit_us));
    $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // main sequence
  initial begin
    int seed;
    string path;
    string case_directory;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cases=%s", case_directory))
      case_directory = "tests/cases";
    random_state = 32'h9E37_79B9 ^ seed;
    errors = 0;
    cycle = 0;
    apb_cycle = 0;
    checks_on = 0;

    // load the cases
    for (int id = 0; id < CASE_COUNT; id++) begin
      path = {case_directory, "/", case_names[id], ".hex"};
      $readmemh(path, case_words, id * CASE_WORDS, (id + 1) * CASE_WORDS - 1);
      if ($isunknown(case_word(id, RESULT_BASE + MAP_BEATS - 1)))
        fail({"cannot read ", path});
      case_masks[id] = case_word(id, 0);
      case_flags[id] = case_word(id, 1);
    end

    // ports at rest
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    load_tvalid = 1'b0;
    load_tdata = '0;
    load_tdest = 1'b0;
    load_tlast = 1'b0;
    unload_tready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    load_total = 0;
    load_next = 0;
    load_gap_percent = 0;
    load_gap_max = 1;
    load_gap_count = 0;
    weight_hold = 0;
    load_case = -1;
    load_corruption = CLEAN;
    configured_case = -1;
    loop_guard = 0;
    job_open = 0;
    start_in_flight = 0;
    job_maybe = 0;
    irq_rise_time = 0.0;
    irq_seen = 0;
    unload_armed = 0;
    unload_count = 0;
    ready_policy = READY_ALWAYS;
    ready_percent = 100;
    ready_count = 0;
    clk_reset_edges = 0;
    apb_reset_edges = 0;
    clk_high_edges = 0;
    apb_high_edges = 0;
    prev_rst_n = 1'b0;
    prev_unload_valid = 1'b0;
    prev_pslverr = 1'b0;
    prev_prdata = '0;
    response_held_edges = 0;
    unload_finished = 0;
    unload_model = 0;
    tready_watch = 0;
    tready_again = 0;
    tready_time = 0.0;
    response_watch = 0;
    gather_reset_cycle = 0;
    grants_checked = 0;
    latency_best = 0;
    latency_worst = 0;
    reopen_waiting = 0;
    reopen_count = 0;
    reopen_worst = 0;

    // both resets, long enough for either clock
    // Hold off the design's own assertions until the reset has reached every
    // register. Gate-level runs start from random state, and up to seven
    // registers of random reset values lie between rst_n and an engine's
    // requantizer, so its checks could arm on a reset that never happened.
    $assertoff;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    #(APB_RESET_NS * 2.0);
    @(posedge clk);
    $asserton;
    #(clk_period * 0.3);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    clk_idle(30);
    checks_on = 1;
    $display("test %s, seed %0d, clk period %0.4f ns", test_name, seed, clk_period);

    case (test_name)
      "workload": test_workload();
      "masks": test_masks();
      "stalls": test_stalls();
      "apb": test_apb();
      "reset_clk": test_reset_clk();
      "reset_apb": test_reset_apb();
      "reset_random": test_reset_random();
      "sweep_start": test_sweep(0);
      "sweep_done": test_sweep(1);
      "capture": test_capture();
      "reset_apb_access": test_reset_apb_access();
      "reset_apb_start": test_reset_apb_start();
      default: fail({"unknown test ", test_name});
    endcase

    clk_idle(20);
    $display("response held at %0d apb_pclk edges outside apb_pready", response_held_edges);
    $display("test %s done at %0.1f ns, %0d clk cycles", test_name, $realtime, cycle);
    report_inside_checks();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
