// Transmit side of one port: FIFO, MAC, RGMII pins, frame statistics and transmit stamps
module eth_tx_port
  import antwren_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [63:0] wr_data,
  input  logic        commit,
  input  logic [10:0] commit_len,
  input  stamp_request_t commit_request,
  input  logic        discard,
  output logic        ev_tx_frame,
  output logic [10:0] ev_tx_bytes,
  output logic        stamp_valid,
  input  logic        stamp_ready,
  output tx_stamp_t   stamp,

  input  logic        eth_tx_clk,
  input  logic        eth_tx_rst,
  input  logic        eth_txc_clk,
  input  clock_time_t port_time,
  input  logic [15:0] tx_latency,
  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl
);

  // Both resets are registered once per port, so their long routes to the
  // four ports along the top edge get a cycle of their own. The registers are
  // kept, or synthesis merges the four copies back into one. The port's logic
  // is reset from these copies, one cycle after the domain reset.
  logic core_rst_local, eth_rst_local;

  (* keep *) always_ff @(posedge core_clk)
    core_rst_local <= core_rst;

  (* keep *) always_ff @(posedge eth_tx_clk)
    eth_rst_local <= eth_tx_rst;

  logic        fifo_ready, frame_valid, frame_pop, data_pop;
  logic [10:0] frame_len;
  logic [63:0] data;
  stamp_request_t frame_request;

  tx_fifo fifo (
    .core_clk    (core_clk),
    .core_rst    (core_rst_local),
    .wr_valid    (wr_valid),
    .wr_ready    (wr_ready),
    .wr_data     (wr_data),
    .commit      (commit),
    .commit_len  (commit_len),
    .commit_request (commit_request),
    .discard     (discard),
    .eth_clk     (eth_tx_clk),
    .eth_rst     (eth_rst_local),
    .eth_ready   (fifo_ready),
    .frame_valid (frame_valid),
    .frame_len   (frame_len),
    .frame_request (frame_request),
    .frame_pop   (frame_pop),
    .data_pop    (data_pop),
    .data        (data)
  );

  logic [7:0]  txd;
  logic        tx_en, tx_er;
  logic        stat_strobe;
  logic [10:0] stat_bytes;
  logic        stamp_launch;
  // the stamp bit is used inside the MAC
  /* verilator lint_off UNUSEDSIGNAL */
  stamp_request_t stamp_request;
  /* verilator lint_on UNUSEDSIGNAL */

  mac_tx mac (
    .clk         (eth_tx_clk),
    .rst         (eth_rst_local),
    .fifo_ready  (fifo_ready),
    .frame_valid (frame_valid),
    .frame_len   (frame_len),
    .frame_request (frame_request),
    .frame_pop   (frame_pop),
    .data_pop    (data_pop),
    .data        (data),
    .txd         (txd),
    .tx_en       (tx_en),
    .tx_er       (tx_er),
    .stamp_launch  (stamp_launch),
    .stamp_request (stamp_request),
    .stat_strobe (stat_strobe),
    .stat_bytes  (stat_bytes)
  );

  rgmii_tx pins (
    .clk          (eth_tx_clk),
    .clk_shifted  (eth_txc_clk),
    .txd          (txd),
    .tx_en        (tx_en),
    .tx_er        (tx_er),
    .rgmii_txc    (rgmii_txc),
    .rgmii_txd    (rgmii_txd),
    .rgmii_tx_ctl (rgmii_tx_ctl)
  );

  // transmit stamps
  // The time is taken in the cycle that the frame's first byte after the
  // delimiter leaves the ODDR. It is PORT_TIME_LAG cycles old by then, and
  // the pins are OUTPUT_DELAY_NS behind the ODDR's clock edge, so both are
  // added with TX_LATENCY. The sum is split over two cycles. The first forms
  // both the plain sum and the sum less one second, and the second picks one
  // by the registered sign of the latter, so no cycle holds more than one
  // carry chain.
  localparam int PORT_TIME_LAG   = 1;
  localparam int OUTPUT_DELAY_NS = 3;
  localparam int PIN_OFFSET_NS   = 8 * PORT_TIME_LAG + OUTPUT_DELAY_NS;

  logic [16:0] stamp_offset;
  logic        captured_valid, summed_valid, stamp_write, stamp_room;
  tx_stamp_t   captured, summed;
  logic [29:0] nanoseconds_sum;
  logic [30:0] nanoseconds_wrapped, wrap_offset;
  logic [47:0] seconds_next;

  always_ff @(posedge eth_tx_clk) begin
    stamp_offset <= 17'(tx_latency) + 17'(PIN_OFFSET_NS);
    wrap_offset  <= 31'(tx_latency) + 31'(PIN_OFFSET_NS) - 31'(NANOSECONDS_PER_SECOND);

    if (stamp_launch)
      captured <= '{epoch: stamp_request.epoch, queue: stamp_request.queue,
                    cookie: stamp_request.cookie, taken: port_time};

    nanoseconds_sum     <= captured.taken.nanoseconds + 30'(stamp_offset);
    nanoseconds_wrapped <= 31'(captured.taken.nanoseconds) + wrap_offset;
    seconds_next        <= captured.taken.seconds + 48'd1;
    summed              <= captured;

    if (eth_rst_local) begin
      captured_valid <= 1'b0;
      summed_valid   <= 1'b0;
    end else begin
      captured_valid <= stamp_launch;
      summed_valid   <= captured_valid;
    end
  end

  tx_stamp_t stamp_entry;

  always_comb begin
    stamp_entry = summed;
    stamp_entry.taken.nanoseconds = nanoseconds_sum;
    if (!nanoseconds_wrapped[30]) begin
      stamp_entry.taken.nanoseconds = nanoseconds_wrapped[29:0];
      stamp_entry.taken.seconds     = seconds_next;
    end
  end

  assign stamp_write = summed_valid;

`ifndef SYNTHESIS
  // the two-cycle sum against the package's own addition
  tx_stamp_t expected_entry;
  /* verilator lint_off PROCASSINIT */
  bit        reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge eth_tx_clk) begin
    expected_entry       <= captured;
    expected_entry.taken <= time_add_nanoseconds(captured.taken, 32'(stamp_offset));
    if (eth_rst_local)
      reset_seen <= 1'b1;
    if (reset_seen && !eth_rst_local && summed_valid && stamp_entry != expected_entry)
      $error("eth_tx_port: stamp %0d.%09d, expected %0d.%09d", stamp_entry.taken.seconds,
             stamp_entry.taken.nanoseconds, expected_entry.taken.seconds,
             expected_entry.taken.nanoseconds);
  end
`endif

  // The gather commits a stamped frame only while this FIFO has room for
  // its stamp, counted on core_clk, so a write never finds it full.
  async_fifo #(.WIDTH($bits(tx_stamp_t)), .DEPTH_LOG2(STAMP_DEPTH_LOG2), .OUTPUT_STAGE(1)) stamps (
    .wr_clk   (eth_tx_clk),
    .wr_rst   (eth_rst_local),
    .wr_valid (stamp_write),
    .wr_ready (stamp_room),
    .wr_data  (stamp_entry),
    .rd_clk   (core_clk),
    .rd_rst   (core_rst_local),
    .rd_valid (stamp_valid),
    .rd_ready (stamp_ready),
    .rd_data  (stamp)
  );

`ifndef SYNTHESIS
  // A stamp taken while the FIFO is held for a reset of either side is
  // dropped with that reset and is no overflow.
  always_ff @(posedge eth_tx_clk)
    if (reset_seen && stamp_write && !stamp_room && !stamps.wr_hold)
      $error("eth_tx_port: transmit stamp FIFO overflow, stamp of queue %0d cookie %04x lost",
             stamp_entry.queue, stamp_entry.cookie);
`endif

  // statistics into the core domain
  // The MAC's strobe is held here until the handshake takes it, so the
  // handshake's ready and hold registers reach no logic inside the MAC,
  // which stays by its pins instead of being drawn towards the counters.
  logic        stat_valid, stat_ready;
  logic [10:0] stat_held;

  always_ff @(posedge eth_tx_clk) begin
    if (eth_rst_local)
      stat_valid <= 1'b0;
    else if (stat_strobe)
      stat_valid <= 1'b1;
    else if (stat_ready)
      stat_valid <= 1'b0;
    if (stat_strobe)
      stat_held <= stat_bytes;
  end

`ifndef SYNTHESIS
  // Frames are at least 84 bytes apart, far longer than a statistics crossing.
  always_ff @(posedge eth_tx_clk)
    if (reset_seen && !eth_rst_local && stat_strobe && stat_valid && !stat_ready)
      $error("eth_tx_port: statistics event lost");
`endif

  cdc_handshake #(.WIDTH(11), .REGISTERED_HOLD(1'b1)) statistics (
    .src_clk   (eth_tx_clk),
    .src_rst   (eth_rst_local),
    .src_valid (stat_valid),
    .src_ready (stat_ready),
    .src_data  (stat_held),
    .dst_clk   (core_clk),
    .dst_rst   (core_rst_local),
    .dst_valid (ev_tx_frame),
    .dst_ready (1'b1),
    .dst_data  (ev_tx_bytes)
  );

endmodule
