// Crossing check case that must fail unless listed: two bits synchronized apart and combined again
module crossings_reconverge (
  input  logic clk25,
  input  logic rxc,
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

  // a two-bit binary count, each bit through its own synchronizer
  logic [1:0] phase;

  always_ff @(posedge core_clk)
    if (core_rst)
      phase <= '0;
    else
      phase <= phase + 1'b1;

  assign core_out = phase[1];

  logic low_seen, high_seen;

  cdc_sync low_sync (
    .clk (eth_tx_clk),
    .d   (phase[0]),
    .q   (low_seen)
  );

  cdc_sync high_sync (
    .clk (eth_tx_clk),
    .d   (phase[1]),
    .q   (high_seen)
  );

  // The decode sees 01 to 10 as 11 or 00 for a cycle when the two bits
  // settle a cycle apart.
  logic [2:0] thirds;

  always_ff @(posedge eth_tx_clk)
    if (eth_tx_rst)
      thirds <= '0;
    else if (low_seen && high_seen)
      thirds <= thirds + 1'b1;

  assign eth_out = thirds[2];

  always_ff @(posedge rxc)
    rx_out <= !rx_out;

endmodule
