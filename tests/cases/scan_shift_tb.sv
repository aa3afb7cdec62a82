// Scan shift bench
// Build with DUT set to the level's module and CHAINS to its scan port width,
// and TOP_LEVEL for sce_top, which has the second clock.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real PERIOD = 10.0;
  localparam int MAX_CYCLES = 4096;
  localparam int MARGIN = 100;
  localparam int FLIP_ODDS = 8;

  logic clk;
  logic test_mode;
  logic scan_en;
  logic [`CHAINS-1:0] scan_in;
  wire [`CHAINS-1:0] scan_out;

  int chain_count;
  int chain_in[`CHAINS];
  int chain_out[`CHAINS];
  int chain_length[`CHAINS];
  int cycles;
  int failures;
  logic sent[`CHAINS][MAX_CYCLES];
  logic seen[`CHAINS][MAX_CYCLES];

`ifdef TOP_LEVEL
  `DUT dut (
    .clk(clk),
    .rst_n(1'b1),
    .apb_pclk(clk),
    .apb_presetn(1'b1),
    .load_tvalid(1'b0),
    .unload_tready(1'b0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  `DUT dut (
    .clk(clk),
    .rst_n(1'b1),
    .fill_valid(1'b0),
    .step_valid(1'b0),
    .res_credit(1'b0),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // Read the chains to test
  task automatic read_chains();
    string path;
    int file;
    int index;
    int longest;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL no +chains file given");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      $fatal(1);
    end
    chain_count = 0;
    longest = 0;
    while (chain_count < `CHAINS
           && $fscanf(file, "%d %d %d %d", index, chain_in[chain_count], chain_out[chain_count],
                      chain_length[chain_count]) == 4) begin
      if (chain_length[chain_count] > longest) longest = chain_length[chain_count];
      chain_count++;
    end
    $fclose(file);
    cycles = longest + MARGIN;
    if (chain_count == 0 || cycles > MAX_CYCLES) begin
      $display("FAIL %0d chains read, longest %0d", chain_count, longest);
      $fatal(1);
    end
  endtask

  // Find the delay at which a chain's output follows its input
  function automatic int follows(int chain, int delay, logic invert);
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ invert)) return 0;
    end
    return 1;
  endfunction

  task automatic judge(int chain);
    int length;
    logic invert;
    string found;

    length = chain_length[chain];
    invert = length[0];
    if (follows(chain, length, invert)) begin
      found = invert ? "inverted" : "not inverted";
      $display("PASS chain scan_in[%0d] to scan_out[%0d]: %0d flops, %0s", chain_in[chain], chain_out[chain],
               length, found);
      return;
    end
    failures++;
    found = "output does not follow scan_in at any length";
    for (int delay = 1; delay < cycles - MARGIN / 2; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        if (follows(chain, delay, 1'(polarity))) begin
          found = $sformatf("output follows scan_in after %0d flops", delay);
          if (polarity) found = {found, ", inverted"};
        end
      end
    end
    $display("FAIL chain scan_in[%0d] to scan_out[%0d]: expected %0d flops, %s", chain_in[chain],
             chain_out[chain], length, found);
  endtask

  // Shift random bits through every chain at once
  // Each bit flips with odds of 1 in FLIP_ODDS, which keeps the logic behind the
  // flops quiet and the run short, while the random edges still fix the length.
  initial begin
    int seed;

    read_chains();
    seed = 1;
    failures = 0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    $display("shifting %0d chains for %0d cycles", chain_count, cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < chain_count; chain++) begin
        seen[chain][cycle] = scan_out[chain_out[chain]];
        sent[chain][cycle] = cycle > 0 ? sent[chain][cycle - 1] : 1'b0;
        if ($unsigned($random(seed)) % FLIP_ODDS == 0) sent[chain][cycle] = !sent[chain][cycle];
        scan_in[chain_in[chain]] = sent[chain][cycle];
      end
    end

    for (int chain = 0; chain < chain_count; chain++) begin
      judge(chain);
    end
    if (failures == 0) begin
      $display("PASS %0d chains flushed", chain_count);
      $finish;
    end
    $display("FAIL %0d of %0d chains broken", failures, chain_count);
    $fatal(1);
  end

endmodule
