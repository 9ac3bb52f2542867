// Single-cycle event from one clock domain to another, by toggle
module cdc_pulse (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,

  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  // The toggle has no reset, so a reset on either side alone never shows up
  // as an edge. It ignores the pulse while the source is in reset, because
  // the source's first edges can come before its reset has cleared the
  // pulse's power-up value. Pulses must be at least three destination
  // periods apart.
  /* verilator lint_off PROCASSINIT */
  logic toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge src_clk)
    if (src_pulse && !src_rst)
      toggle <= ~toggle;

  logic toggle_seen;
  logic toggle_last;

  cdc_sync toggle_sync (
    .clk (dst_clk),
    .d   (toggle),
    .q   (toggle_seen)
  );

  always_ff @(posedge dst_clk) begin
    toggle_last <= toggle_seen;
    dst_pulse   <= !dst_rst && (toggle_seen != toggle_last);
  end

endmodule
