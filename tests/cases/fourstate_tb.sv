// Four-state reset bench
`timescale 1ns / 1ps

module fourstate_tb;

  localparam real CLK_PERIOD = 0.98;
  localparam real APB_PERIOD = 10.0;
  localparam real RESET_START = 2.0;
  localparam real CLK_RESET_LENGTH = 3 * APB_PERIOD;
  localparam real APB_RESET_LENGTH = 4 * APB_PERIOD;
  localparam int SCAN_CHAINS = 41;
  localparam int MAX_FAILURES = 10;

  logic clk;
  logic rst_n;
  logic load_tvalid;
  logic load_tready;
  logic load_tdest;
  logic load_tlast;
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
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic clk_checked;
  logic apb_checked;
  int failures;
  int errors;
  int clk_samples;
  int apb_samples;
  logic [31:0] read_value;
  logic read_error;

  sce_top dut (.*);

  // Run both clocks from time 0
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    apb_pclk = 1'b0;
    forever #(APB_PERIOD / 2) apb_pclk = ~apb_pclk;
  end

  task automatic fail(input string message);
    failures++;
    if (failures <= MAX_FAILURES) begin
      $display("FAIL %0.3f ns: %s", $realtime, message);
    end
  endtask

  // Check the clk domain's outputs once a cycle
  always @(negedge clk) begin
    if (clk_checked) begin
      clk_samples++;
      if ($isunknown(load_tready)) fail($sformatf("load_tready is %b", load_tready));
      if ($isunknown(unload_tvalid)) fail($sformatf("unload_tvalid is %b", unload_tvalid));
      if ($isunknown(unload_tlast)) fail($sformatf("unload_tlast is %b", unload_tlast));
      if ($isunknown(scan_out)) fail($sformatf("scan_out is %b", scan_out));
    end
  end

  // Check the apb_pclk domain's outputs once a cycle
  always @(negedge apb_pclk) begin
    if (apb_checked) begin
      apb_samples++;
      if ($isunknown(apb_pready)) fail($sformatf("apb_pready is %b", apb_pready));
      if ($isunknown(apb_pslverr)) fail($sformatf("apb_pslverr is %b", apb_pslverr));
      if ($isunknown(irq)) fail($sformatf("irq is %b", irq));
      if ($isunknown(apb_prdata)) fail($sformatf("apb_prdata is %h", apb_prdata));
    end
  end

  // Start the checks as late as the interface allows after each reset falls
  initial begin
    clk_checked = 1'b0;
    apb_checked = 1'b0;
    #(RESET_START + 3 * CLK_PERIOD);
    clk_checked = 1'b1;
    #(RESET_START + 4 * APB_PERIOD - $realtime);
    apb_checked = 1'b1;
  end

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'bx;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    do @(posedge apb_pclk); while (apb_pready !== 1'b1);
    read_value = apb_prdata;
    read_error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    apb_access(1'b1, address, data);
    if (read_error !== 1'b0) fail($sformatf("write of %h to %h answered pslverr %b", data, address, read_error));
  endtask

  // Send one load beat
  task automatic load_beat(input logic dest, input logic last, input logic [255:0] data);
    #0.1;
    load_tvalid = 1'b1;
    load_tdest = dest;
    load_tlast = last;
    load_tdata = data;
    do @(posedge clk); while (load_tready !== 1'b1);
    #0.1;
    load_tvalid = 1'b0;
    load_tdest = 1'bx;
    load_tlast = 1'bx;
    load_tdata = 'x;
  endtask

  task automatic run_job();
    int beats;
    int cycles;

    $display("job: one layer, tile 0 active");
    apb_write(12'h100, 32'h1);
    apb_write(12'h104, 32'h0);
    apb_write(12'h014, 32'h0);
    apb_write(12'h00C, 32'h1);
    apb_write(12'h004, 32'h1);

    // Send the map and the layer's weights
    @(posedge clk);
    for (int beat = 0; beat < 512; beat++) begin
      load_beat(1'b0, beat == 511, {8{beat[7:0] ^ 8'h5a, 24'h010203}});
    end
    $display("job: map sent at %0.1f ns", $realtime);
    for (int beat = 0; beat < 20; beat++) begin
      load_beat(1'b1, beat == 19, beat < 18 ? {32{8'h01}} : {4{10'd0, 6'd4, 16'd1, 32'd3}});
    end
    $display("job: weights sent at %0.1f ns", $realtime);

    // Take the result map
    beats = 0;
    cycles = 0;
    #0.1;
    unload_tready = 1'b1;
    while (beats < 512 && cycles < 40000) begin
      @(posedge clk);
      cycles++;
      if (unload_tvalid === 1'b1) begin
        if (unload_tlast !== (beats == 511)) fail($sformatf("unload_tlast is %b on beat %0d", unload_tlast, beats));
        beats++;
      end
    end
    #0.1;
    unload_tready = 1'b0;
    if (beats != 512) begin
      fail($sformatf("unload gave %0d beats in %0d cycles", beats, cycles));
    end else begin
      $display("job: 512 result beats taken by %0.1f ns", $realtime);
    end

    // Wait for the done interrupt
    cycles = 0;
    while (irq !== 1'b1 && cycles < 20) begin
      @(posedge apb_pclk);
      cycles++;
    end
    if (irq !== 1'b1) fail("irq did not rise after the job");
    apb_access(1'b0, 12'h008, 'x);
    if (read_value !== 32'h0) fail($sformatf("STATUS reads %h after the job", read_value));
    apb_write(12'h010, 32'h1);
    repeat (2) @(posedge apb_pclk);
    if (irq !== 1'b0) fail("irq did not fall after IRQ_STATUS was cleared");
  endtask

  // Hold both resets from an unknown start, then access and run
  initial begin
    failures = 0;
    clk_samples = 0;
    apb_samples = 0;
    #(RESET_START);
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    load_tvalid = 1'b0;
    unload_tready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    $display("reset: rst_n for %0.1f ns, apb_presetn for %0.1f ns", CLK_RESET_LENGTH, APB_RESET_LENGTH);

    #(CLK_RESET_LENGTH);
    rst_n = 1'b1;
    #(APB_RESET_LENGTH - CLK_RESET_LENGTH);
    apb_presetn = 1'b1;

    // Read the capability register
    apb_access(1'b0, 12'h000, 'x);
    $display("apb: CAPABILITY reads %h", read_value);
    if (read_value[15:0] !== 16'h0410 && read_value[15:0] !== 16'h0420) begin
      fail($sformatf("CAPABILITY reads %h", read_value));
    end

    // Read every register's reset value
    errors = failures;
    for (int index = 1; index < 6; index++) begin
      apb_access(1'b0, 12'(4 * index), 'x);
      if (read_value !== 32'h0) fail($sformatf("register %03h reads %h after reset", 12'(4 * index), read_value));
    end
    for (int index = 0; index < 16; index++) begin
      apb_access(1'b0, 12'h100 + 12'(4 * index), 'x);
      if (read_value !== 32'h0) fail($sformatf("register %03h reads %h after reset", 12'h100 + 12'(4 * index), read_value));
    end
    if (failures == errors) $display("apb: every register reads its reset value");

    // Wait for the load port to open
    repeat (30) @(posedge clk);
    run_job();

    // Reset the clk domain alone at its minimum length
    $display("reset: rst_n alone for %0.1f ns", CLK_RESET_LENGTH);
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    #(CLK_RESET_LENGTH);
    rst_n = 1'b1;
    repeat (40) @(posedge clk);

    // Reset the APB domain alone at its minimum length
    $display("reset: apb_presetn alone for %0.1f ns", APB_RESET_LENGTH);
    #3.7;
    apb_presetn = 1'b0;
    #(APB_RESET_LENGTH);
    apb_presetn = 1'b1;
    apb_access(1'b0, 12'h00C, 'x);
    if (read_value !== 32'h0) fail($sformatf("IRQ_ENABLE reads %h after the APB reset", read_value));

    $display("checked %0d clk cycles and %0d apb_pclk cycles", clk_samples, apb_samples);
    if (failures == 0) begin
      $display("PASS no control output unknown after reset");
      $finish;
    end
    $display("FAIL %0d unknown or wrong values", failures);
    $fatal(1);
  end

  // Watchdog
  initial begin
    #200000;
    $display("FAIL watchdog at %0.1f ns", $realtime);
    $fatal(1);
  end

endmodule
