// Route stages to one engine
module sce_route
  import sce_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic rst_first,
  input  logic scan_en,
  input  logic fill_valid,
  input  logic fill_kind,
  input  logic fill_slot,
  input  logic [9:0] fill_tag,
  input  logic [WORD_BITS-1:0] fill_data,
  input  logic step_valid,
  input  logic step_slot,
  input  logic [4:0] step_tile,
  input  logic res_credit,
  output logic [1:0] slot_free,
  output logic res_valid,
  output logic [4:0] res_tile,
  output logic [2:0] res_row,
  output logic [2:0] res_chan,
  output logic [63:0] res_data,
  output logic ready,
  output logic engine_rst_n,
  output logic engine_fill_valid,
  output logic engine_fill_kind,
  output logic engine_fill_slot,
  output logic [9:0] engine_fill_tag,
  output logic [WORD_BITS-1:0] engine_fill_data,
  output logic engine_step_valid,
  output logic engine_step_slot,
  output logic [4:0] engine_step_tile,
  output logic engine_res_credit,
  input  logic [1:0] engine_slot_free,
  input  logic engine_res_valid,
  input  logic [4:0] engine_res_tile,
  input  logic [2:0] engine_res_row,
  input  logic [2:0] engine_res_chan,
  input  logic [63:0] engine_res_data,
  input  logic engine_ready
);

  localparam int FILL_WIDTH = 2 + 10 + WORD_BITS;

  logic fill_middle_valid;
  logic [FILL_WIDTH-1:0] fill_middle;
  logic step_middle_valid;
  logic [5:0] step_middle;
  logic credit_middle;

  // Forward the fill beats in two stages
  sce_route_stage #(
    .WIDTH(FILL_WIDTH)
  ) u_fill_first (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(fill_valid),
    .in_data({fill_kind, fill_slot, fill_tag, fill_data}),
    .out_valid(fill_middle_valid),
    .out_data(fill_middle)
  );

  sce_route_stage #(
    .WIDTH(FILL_WIDTH)
  ) u_fill_second (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(fill_middle_valid),
    .in_data(fill_middle),
    .out_valid(engine_fill_valid),
    .out_data({engine_fill_kind, engine_fill_slot, engine_fill_tag, engine_fill_data})
  );

  // Forward the steps with the same stages
  sce_route_stage #(
    .WIDTH(6)
  ) u_step_first (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(step_valid),
    .in_data({step_slot, step_tile}),
    .out_valid(step_middle_valid),
    .out_data(step_middle)
  );

  sce_route_stage #(
    .WIDTH(6)
  ) u_step_second (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(step_middle_valid),
    .in_data(step_middle),
    .out_valid(engine_step_valid),
    .out_data({engine_step_slot, engine_step_tile})
  );

  // Forward the credits and the engine reset
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_middle <= 1'b0;
      engine_res_credit <= 1'b0;
    end else begin
      credit_middle <= res_credit;
      engine_res_credit <= credit_middle;
    end
  end

  always_ff @(posedge clk) begin
    engine_rst_n <= !rst_first;
  end

  // Return the results in one stage
  sce_route_stage #(
    .WIDTH(75)
  ) u_result (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(engine_res_valid),
    .in_data({engine_res_tile, engine_res_row, engine_res_chan, engine_res_data}),
    .out_valid(res_valid),
    .out_data({res_tile, res_row, res_chan, res_data})
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_free <= '0;
      ready <= 1'b0;
    end else begin
      slot_free <= engine_slot_free;
      ready <= engine_ready;
    end
  end

endmodule
