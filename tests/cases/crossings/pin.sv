// Crossing check case that must pass: an input pin with no clock, taken in through cdc_sync
module crossings_pin (
  input  logic clk25,
  input  logic rxc,
  input  logic async_in,
  output logic core_out,
  output logic eth_out,
  output logic rx_out
);

  logic core_clk, core_rst, eth_tx_clk, eth_tx_rst;

  case_clocks clocks (
    .clk25      (clk25),
    .core_clk   (core_clk),
    .core_rst   (core_rst),
    .eth_tx_clk (eth_tx_clk),
    .eth_tx_rst (eth_tx_rst)
  );

  logic level;

  cdc_sync pin_sync (
    .clk (core_clk),
    .d   (async_in),
    .q   (level)
  );

  logic [3:0] count;

  always_ff @(posedge core_clk)
    if (core_rst)
      count <= '0;
    else if (level)
      count <= count + 1'b1;

  assign core_out = count[3];

  always_ff @(posedge eth_tx_clk)
    eth_out <= !eth_tx_rst && !eth_out;

  always_ff @(posedge rxc)
    rx_out <= !rx_out;

endmodule
