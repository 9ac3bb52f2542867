// Multi-bit value from one clock domain to another by request and acknowledge
//
// The source captures the value in a hold register and toggles its request.
// The destination sees the toggle through a synchronizer, takes the value,
// which has been steady since before the toggle was launched, and toggles its
// acknowledge. The source accepts the next value only when the acknowledge
// has come back. Both sides are reset together through cdc_reset.
module cdc_handshake #(
  parameter int WIDTH           = 32,
  parameter bit REGISTERED_HOLD = 1'b0
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_valid,
  output logic             src_ready,
  input  logic [WIDTH-1:0] src_data,

  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic             dst_valid,
  input  logic             dst_ready,
  output logic [WIDTH-1:0] dst_data
);

  logic src_hold, src_clear, dst_hold, dst_clear;

  cdc_reset reset_bridge (
    .a_clk   (src_clk),
    .a_rst   (src_rst),
    .a_hold  (src_hold),
    .a_clear (src_clear),
    .b_clk   (dst_clk),
    .b_rst   (dst_rst),
    .b_hold  (dst_hold),
    .b_clear (dst_clear)
  );

  logic             req;
  logic             ack;

  // source
  logic [WIDTH-1:0] hold_data;
  logic             ack_seen;

  cdc_sync ack_sync (
    .clk (src_clk),
    .d   (ack),
    .q   (ack_seen)
  );

  assign src_ready = !src_hold && (req == ack_seen);

  always_ff @(posedge src_clk)
    if (src_clear)
      req <= 1'b0;
    else if (src_valid && src_ready) begin
      hold_data <= src_data;
      req       <= ~req;
    end

  // destination
  logic             req_seen;
  logic             valid_q;
  logic [WIDTH-1:0] cdc_data_capture;

  cdc_sync req_sync (
    .clk (dst_clk),
    .d   (req),
    .q   (req_seen)
  );

  always_ff @(posedge dst_clk)
    if (dst_clear) begin
      ack     <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      if (dst_ready)
        valid_q <= 1'b0;
      if (!dst_hold && (req_seen != ack) && (!valid_q || dst_ready)) begin
        cdc_data_capture <= hold_data;
        valid_q          <= 1'b1;
        ack              <= ~ack;
      end
    end

  // With REGISTERED_HOLD the bridge's hold reaches dst_valid a cycle late,
  // which keeps the bridge's logic out of the reader's paths, and only the
  // reader's own reset gates it at once. A value delivered in the hold's
  // first cycle was captured before the hold rose and is delivered once.
  if (REGISTERED_HOLD) begin : g_registered_hold
    logic hold_seen;

    always_ff @(posedge dst_clk)
      hold_seen <= dst_hold;

    assign dst_valid = valid_q && !hold_seen && !dst_rst;
  end else begin : g_direct_hold
    assign dst_valid = valid_q && !dst_hold;
  end

  assign dst_data = cdc_data_capture;

endmodule
