// APB register file
module sce_apb_regs
  import sce_pkg::*;
(
  input  logic apb_pclk,
  input  logic rst_early,
  input  logic rst,
  input  logic held,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  output logic irq,
  input  logic start_ack,
  input  logic clk_busy,
  input  logic clk_held,
  input  logic job_complete,
  input  logic load_error,
  output logic start_req,
  output logic [MAX_LAYERS-1:0][TILES-1:0] layer_mask,
  output logic [MAX_LAYERS-1:0] layer_relu,
  output logic [2:0] layer_last
);

  logic ack_sync;
  logic busy_sync;
  logic clk_held_sync;
  logic complete_sync;
  logic load_error_sync;
  logic complete_seen;
  logic irq_enable;
  logic irq_done;
  logic busy;
  logic access;
  logic [9:0] word;
  logic [2:0] layer;
  logic is_capability;
  logic is_ctrl;
  logic is_status;
  logic is_irq_enable;
  logic is_irq_status;
  logic is_layer_count;
  logic is_layer;
  logic error;
  logic write;
  logic request_kept;
  logic clear_due;
  logic descriptor_clear;
  logic done_event;
  logic [31:0] read_data;

  // Bring the clk domain's state over
  sce_sync #(
    .WIDTH(5)
  ) u_sync (
    .clk(apb_pclk),
    .d({start_ack, clk_busy, clk_held, job_complete, load_error}),
    .q({ack_sync, busy_sync, clk_held_sync, complete_sync, load_error_sync})
  );

  assign busy = start_req | busy_sync;

  // Decode the setup phase
  // The port closes on the synchronizer's output, a cycle before the reset
  // reaches the registers, so an access set up at the closing edge does
  // nothing. An access phase that found the port closed is answered once it
  // opens.
  assign access = apb_psel && !rst_early && !held && (!apb_penable || !apb_pready);
  assign word = apb_paddr[11:2];
  assign layer = word[3:1];
  assign is_capability = word == 10'h000;
  assign is_ctrl = word == 10'h001;
  assign is_status = word == 10'h002;
  assign is_irq_enable = word == 10'h003;
  assign is_irq_status = word == 10'h004;
  assign is_layer_count = word == 10'h005;
  assign is_layer = word[9:4] == 6'h04;

  assign error = !(is_capability || is_ctrl || is_status || is_irq_enable || is_irq_status
                   || is_layer_count || is_layer)
                 || (apb_pwrite && (is_capability || is_status))
                 || (apb_pwrite && busy && (is_ctrl || is_layer_count || is_layer));
  assign write = access && apb_pwrite && !error;

  // Select read data
  always_comb begin
    read_data = '0;
    if (is_capability) begin
      read_data = {8'd0, 8'(MAX_LAYERS), 8'(ENGINES), 8'(MAC_LANES)};
    end
    if (is_status) begin
      read_data[0] = busy;
      read_data[1] = load_error_sync && !start_req;
    end
    if (is_irq_enable) begin
      read_data[0] = irq_enable;
    end
    if (is_irq_status) begin
      read_data[0] = irq_done;
    end
    if (is_layer_count && !clear_due) begin
      read_data[2:0] = layer_last;
    end
    if (is_layer && !word[0] && !clear_due) begin
      read_data = layer_mask[layer];
    end
    if (is_layer && word[0] && !clear_due) begin
      read_data[0] = layer_relu[layer];
    end
  end

  // Answer with no wait state
  always_ff @(posedge apb_pclk) begin
    if (rst_early) begin
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= access;
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (rst) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else if (access) begin
      apb_prdata <= apb_pwrite ? '0 : read_data;
      apb_pslverr <= error;
    end
  end

  // Defer the descriptors' reset while a request is pending
  // An APB reset does not drop a pending request, since the clk domain may
  // already be taking it. The descriptors stay as written until the request
  // ends and read as their reset value meanwhile.
  assign request_kept = start_req && !clk_held_sync && !ack_sync;
  assign descriptor_clear = (rst || clear_due) && !request_kept;

  always_ff @(posedge apb_pclk) begin
    clear_due <= (rst || clear_due) && request_kept;
  end

  // Hold the layer descriptors
  always_ff @(posedge apb_pclk) begin
    if (descriptor_clear) begin
      layer_mask <= '0;
      layer_relu <= '0;
      layer_last <= '0;
    end else if (write) begin
      if (is_layer && !word[0]) begin
        layer_mask[layer] <= apb_pwdata;
      end
      if (is_layer && word[0]) begin
        layer_relu[layer] <= apb_pwdata[0];
      end
      if (is_layer_count) begin
        layer_last <= apb_pwdata[2:0];
      end
    end
  end

  // Raise the start request until the clk domain answers
  // A clk domain reset drops the request, since its edge detector will not
  // take a request that is still high when it leaves reset.
  always_ff @(posedge apb_pclk) begin
    if (clk_held_sync || ack_sync) begin
      start_req <= 1'b0;
    end else if (write && is_ctrl && apb_pwdata[0]) begin
      start_req <= 1'b1;
    end
  end

  // Detect job completion
  // The last seen value follows the synchronizer in reset too, so neither
  // domain's reset alone makes an event.
  always_ff @(posedge apb_pclk) begin
    complete_seen <= complete_sync;
  end

  assign done_event = complete_sync && !complete_seen;

  // Keep the interrupt registers
  always_ff @(posedge apb_pclk) begin
    if (rst) begin
      irq_enable <= 1'b0;
    end else if (write && is_irq_enable) begin
      irq_enable <= apb_pwdata[0];
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (rst) begin
      irq_done <= 1'b0;
    end else if (done_event) begin
      irq_done <= 1'b1;
    end else if (write && is_irq_status && apb_pwdata[0]) begin
      irq_done <= 1'b0;
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (rst_early) begin
      irq <= 1'b0;
    end else begin
      irq <= !held && irq_done && irq_enable;
    end
  end

endmodule
