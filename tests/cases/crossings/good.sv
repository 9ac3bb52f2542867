// Crossing check case that must pass: every crossing goes through a project synchronizer
module crossings_good (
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

  logic rx_level_core;

  // core to Ethernet, small FIFO in LUT RAM
  logic       small_ready, small_valid;
  logic [7:0] small_count, small_data;

  always_ff @(posedge core_clk)
    if (core_rst)
      small_count <= '0;
    else if (small_ready)
      small_count <= small_count + 1'b1;

  async_fifo #(
    .WIDTH      (8),
    .DEPTH_LOG2 (4)
  ) small_fifo (
    .wr_clk   (core_clk),
    .wr_rst   (core_rst),
    .wr_valid (1'b1),
    .wr_ready (small_ready),
    .wr_data  (small_count),
    .rd_clk   (eth_tx_clk),
    .rd_rst   (eth_tx_rst),
    .rd_valid (small_valid),
    .rd_ready (1'b1),
    .rd_data  (small_data)
  );

  // Ethernet to core, large FIFO in EBR
  logic        large_ready, large_valid;
  logic [15:0] large_count, large_data;

  // The two FIFOs' flow controls are kept in separate registers, so their
  // synchronized bits never meet in one cone.
  logic [7:0] small_sum;

  always_ff @(posedge eth_tx_clk)
    if (eth_tx_rst)
      small_sum <= '0;
    else if (small_valid)
      small_sum <= small_sum + small_data;

  always_ff @(posedge eth_tx_clk)
    if (eth_tx_rst)
      large_count <= '0;
    else if (large_ready)
      large_count <= large_count + {8'd0, small_sum};

  async_fifo #(
    .WIDTH      (16),
    .DEPTH_LOG2 (9)
  ) large_fifo (
    .wr_clk   (eth_tx_clk),
    .wr_rst   (eth_tx_rst),
    .wr_valid (1'b1),
    .wr_ready (large_ready),
    .wr_data  (large_count),
    .rd_clk   (core_clk),
    .rd_rst   (core_rst),
    .rd_valid (large_valid),
    .rd_ready (1'b1),
    .rd_data  (large_data)
  );

  always_ff @(posedge core_clk)
    core_out <= large_valid && ^large_data && rx_level_core;

  // quasi-static level from the receive clock
  logic rx_level;

  always_ff @(posedge rxc)
    rx_level <= !rx_level;

  cdc_sync level_sync (
    .clk (core_clk),
    .d   (rx_level),
    .q   (rx_level_core)
  );

  // held value from core to the receive clock
  logic        rx_valid;
  logic [11:0] rx_value;

  cdc_handshake #(
    .WIDTH (12)
  ) value_to_rx (
    .src_clk   (core_clk),
    .src_rst   (core_rst),
    .src_valid (1'b1),
    .src_ready (),
    .src_data  (large_data[11:0]),
    .dst_clk   (rxc),
    .dst_rst   (1'b0),
    .dst_valid (rx_valid),
    .dst_ready (1'b1),
    .dst_data  (rx_value)
  );

  always_ff @(posedge rxc)
    rx_out <= rx_valid && ^rx_value;

  always_ff @(posedge eth_tx_clk)
    eth_out <= ^large_count;

endmodule
