// Skid buffer with a registered ready on its input side
module link_skid #(
  parameter int WIDTH      = 68,
  parameter bit FAST_READY = 1'b0
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // The input side sees only this module's registers, so a slow or
  // combinational ready downstream never reaches the logic upstream.
  logic push;

  assign push = in_valid && in_ready;

  if (FAST_READY) begin : g_pointers
    // Three entries are written in turn and never move, so out_ready only
    // steps the read pointer and the count. The output passes a multiplexer.
    // in_ready is worked out as if nothing were read, from the count and the
    // push alone, and the third entry covers the read it does not wait for.
    // With two entries out_ready reached in_ready, and a crossing's ready
    // behind it took eight logic levels on the full device.
    logic [WIDTH-1:0] entry [3];
    logic [1:0]       count, head, tail;
    logic             pop;

    assign pop       = out_valid && out_ready;
    assign out_valid = count != 2'd0;
    assign out_data  = entry[head];

    always_ff @(posedge clk)
      if (push)
        entry[tail] <= in_data;

    always_ff @(posedge clk)
      if (rst) begin
        count    <= '0;
        head     <= '0;
        tail     <= '0;
        in_ready <= 1'b0;
      end else begin
        count    <= count + 2'(push) - 2'(pop);
        in_ready <= 3'(count) + 3'(push) <= 3'd2;
        if (push)
          tail <= tail == 2'd2 ? 2'd0 : tail + 1'b1;
        if (pop)
          head <= head == 2'd2 ? 2'd0 : head + 1'b1;
      end

`ifndef SYNTHESIS
    /* verilator lint_off PROCASSINIT */
    bit reset_seen = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk)
      if (rst)
        reset_seen <= 1'b1;
      else if (reset_seen && push && count == 2'd3)
        $error("link_skid: push with all three entries full");
`endif
  end else begin : g_registered
    // The output is a register of its own, and out_ready loads it.
    logic             spare_valid;
    logic [WIDTH-1:0] spare_data;

    always_ff @(posedge clk)
      if (rst) begin
        out_valid   <= 1'b0;
        spare_valid <= 1'b0;
        in_ready    <= 1'b0;
      end else begin
        if (!out_valid || out_ready) begin
          out_valid   <= spare_valid || push;
          spare_valid <= spare_valid && push;
        end else if (push)
          spare_valid <= 1'b1;
        in_ready <= !(spare_valid || (out_valid && !out_ready && push));
      end

    // The spare entry loads whenever it is empty, so its enable is a
    // register and not the push and out_ready. A full spare never meets a
    // push, because in_ready is low while it holds a beat.
    always_ff @(posedge clk)
      if (!out_valid || out_ready)
        out_data <= spare_valid ? spare_data : in_data;

    always_ff @(posedge clk)
      if (!spare_valid)
        spare_data <= in_data;

`ifndef SYNTHESIS
    /* verilator lint_off PROCASSINIT */
    bit reset_seen = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk)
      if (rst)
        reset_seen <= 1'b1;
      else if (reset_seen && spare_valid && in_ready)
        $error("link_skid: in_ready with the spare entry full");
`endif
  end

endmodule
