// Crossing check case that must fail: an input pin taken straight into the logic of two flip-flops
module crossings_pin_raw (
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

  logic [3:0] count;
  logic       started, stopped;

  always_ff @(posedge core_clk)
    if (core_rst)
      count <= '0;
    else
      count <= count + 1'b1;

  // the faulty use, each register may see the pin change at a different edge
  always_ff @(posedge core_clk) begin
    started <= async_in && count[0];
    stopped <= !async_in && count[1];
  end

  assign core_out = started ^ stopped;

  always_ff @(posedge eth_tx_clk)
    eth_out <= !eth_tx_rst && !eth_out;

  always_ff @(posedge rxc)
    rx_out <= !rx_out;

endmodule
