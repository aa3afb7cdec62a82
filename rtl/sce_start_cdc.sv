// Start handshake, clk side
module sce_start_cdc
  import sce_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic start_req,
  input  logic [MAX_LAYERS-1:0][TILES-1:0] apb_layer_mask,
  input  logic [MAX_LAYERS-1:0] apb_layer_relu,
  input  logic [2:0] apb_layer_last,
  input  logic busy,
  input  logic job_done,
  input  logic load_error_beat,
  output logic start,
  output logic start_ack,
  output logic job_complete,
  output logic load_error,
  output logic [MAX_LAYERS-1:0][TILES-1:0] layer_mask,
  output logic [MAX_LAYERS-1:0] layer_relu,
  output logic [2:0] layer_last
);

  logic req_sync;
  logic req_seen;
  logic capture;
  logic descriptor_clk;

  sce_sync u_req_sync (
    .clk(clk),
    .d(start_req),
    .q(req_sync)
  );

  // Detect the request edge
  // The last seen value resets to 1, so a request still high after a clk
  // reset alone is not taken as a new start.
  always_ff @(posedge clk) begin
    if (rst) begin
      req_seen <= 1'b1;
    end else begin
      req_seen <= req_sync;
    end
  end

  assign capture = req_sync && !req_seen;

  // Capture the descriptors
  // They are held stable by the APB side while the request is high.
  sce_clock_gate u_descriptor_gate (
    .clk(clk),
    .enable(capture || rst),
    .scan_en(scan_en),
    .gclk(descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    layer_mask <= apb_layer_mask;
    layer_relu <= apb_layer_relu;
    layer_last <= apb_layer_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start <= 1'b0;
    end else begin
      start <= capture;
    end
  end

  // Acknowledge once busy is already set
  always_ff @(posedge clk) begin
    if (rst) begin
      start_ack <= 1'b0;
    end else begin
      start_ack <= req_sync && (start_ack || busy);
    end
  end

  // Report completion and load errors
  always_ff @(posedge clk) begin
    if (rst || capture) begin
      job_complete <= 1'b0;
    end else if (job_done) begin
      job_complete <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || capture) begin
      load_error <= 1'b0;
    end else if (load_error_beat) begin
      load_error <= 1'b1;
    end
  end

endmodule
