// Crossing check case with the receive mark and a transmit stamp FIFO in 36-bit block RAM
module crossings_stamps (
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

  // marks, on the receive clock
  logic [2:0] frame_count;
  logic [1:0] mark_gray;

  always_ff @(posedge rxc) begin
    frame_count <= frame_count + 1'b1;
    if (frame_count == '0)
      mark_gray <= {mark_gray[0], ~mark_gray[1]};
  end

  always_ff @(posedge rxc)
    rx_out <= ^mark_gray;

  // capture, on eth_tx_clk
  logic [1:0] mark_seen, mark_last;
  logic       captured;

  cdc_sync #(.WIDTH(2)) mark_sync (
    .clk (eth_tx_clk),
    .d   (mark_gray),
    .q   (mark_seen)
  );

  always_ff @(posedge eth_tx_clk) begin
    mark_last <= mark_seen;
    captured  <= mark_seen != mark_last;
  end

  // stamps to the core, 72 bits wide so that the memory takes the 36-bit mode
  logic [35:0] seconds, nanoseconds;
  logic        stamp_room, stamp_valid;
  logic [71:0] stamp;

  always_ff @(posedge eth_tx_clk)
    if (eth_tx_rst) begin
      seconds     <= '0;
      nanoseconds <= '0;
    end else begin
      seconds     <= seconds + 36'(captured);
      nanoseconds <= nanoseconds + 36'd8;
    end

  async_fifo #(
    .WIDTH        (72),
    .DEPTH_LOG2   (9),
    .OUTPUT_STAGE (1'b1)
  ) stamps (
    .wr_clk   (eth_tx_clk),
    .wr_rst   (eth_tx_rst),
    .wr_valid (captured),
    .wr_ready (stamp_room),
    .wr_data  ({seconds, nanoseconds}),
    .rd_clk   (core_clk),
    .rd_rst   (core_rst),
    .rd_valid (stamp_valid),
    .rd_ready (1'b1),
    .rd_data  (stamp)
  );

  always_ff @(posedge eth_tx_clk)
    eth_out <= stamp_room;

  always_ff @(posedge core_clk)
    core_out <= stamp_valid && ^stamp;

endmodule
