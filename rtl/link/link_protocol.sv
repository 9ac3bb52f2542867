// Link protocol: receiver, transmitter and the crossings between them and the core
module link_protocol #(
  parameter int CONTROL_PERIOD = 1024,
  parameter int REPLAY_TIMEOUT = 4800
) (
  // core side
  input  logic             core_clk,
  input  logic             core_rst,
  input  logic             core_ready,

  output logic             rxp_valid,
  input  logic             rxp_ready,
  output logic [63:0]      rxp_data,
  output logic [1:0]       rxp_keep,
  output logic             rxp_sop,
  output logic             rxp_eop,

  input  logic             txp_valid,
  output logic             txp_ready,
  input  logic [63:0]      txp_data,
  input  logic [1:0]       txp_keep,
  input  logic             txp_sop,
  input  logic             txp_eop,

  input  logic [3:0][15:0] cell_limit,
  input  logic [15:0]      reg_limit,
  output logic [15:0]      host_rx_limit,

  output logic             ev_crc_error,
  output logic             ev_replay,

  // transmit side
  input  logic             tx_clk,
  input  logic             tx_rst,
  input  logic             rx_held,
  output logic [31:0]      tx_word,
  output logic             link_up,

  // receive side
  input  logic             rx_clk,
  input  logic             rx_rst,
  input  logic [31:0]      rx_word,
  input  logic             rx_aligned,
  output logic             rx_lock_lost
);

  // The sampled crossings below offer a new value whenever the last one has
  // gone, so their source ready is not needed.
  logic limit_ready_unused, ack_ready_unused, limits_ready_unused;

  // core domain
  // The state-reset flag is set by a core reset and cleared once the link
  // has come up after it.
  logic state_reset;
  logic link_up_core;

  cdc_sync up_to_core (
    .clk (core_clk),
    .d   (link_up),
    .q   (link_up_core)
  );

  // Only a rising edge of link_up clears the flag. The link is still seen as
  // up for a few cycles after a short core reset, until the retraining that
  // the reset starts reaches this domain, and that stale level must not clear
  // the flag before the host has seen it.
  logic link_up_core_q;

  always_ff @(posedge core_clk)
    if (core_rst) begin
      state_reset    <= 1'b1;
      link_up_core_q <= 1'b1;
    end else begin
      link_up_core_q <= link_up_core;
      if (link_up_core && !link_up_core_q)
        state_reset <= 1'b0;
    end

  // The core's ready may come from logic, so it is registered before it
  // crosses.
  logic core_ready_q;

  always_ff @(posedge core_clk)
    core_ready_q <= !core_rst && core_ready;

  // receiver
  logic        trained;
  logic        trained_rx;
  logic        peer_ready;
  logic        recovering;
  logic [7:0]  expected;
  logic        request;
  logic [3:0]  control_wanted;
  logic        peer_control_seen;
  logic        peer_control;
  logic [7:0]  peer_ack;
  logic        peer_request;
  logic [15:0] peer_limit;
  logic        crc_error;

  cdc_sync trained_to_rx (
    .clk (rx_clk),
    .d   (trained),
    .q   (trained_rx)
  );

  link_receiver receiver (
    .clk               (rx_clk),
    .rst               (rx_rst),
    .word              (rx_word),
    .aligned           (rx_aligned),
    .trained           (trained_rx),
    .peer_ready        (peer_ready),
    .lock_lost         (rx_lock_lost),
    .recovering        (recovering),
    .expected          (expected),
    .request           (request),
    .control_wanted    (control_wanted),
    .peer_control_seen (peer_control_seen),
    .peer_control      (peer_control),
    .peer_ack          (peer_ack),
    .peer_request      (peer_request),
    .peer_limit        (peer_limit),
    .crc_error         (crc_error),
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .rxp_valid         (rxp_valid),
    .rxp_ready         (rxp_ready),
    .rxp_data          (rxp_data),
    .rxp_keep          (rxp_keep),
    .rxp_sop           (rxp_sop),
    .rxp_eop           (rxp_eop)
  );

  cdc_pulse crc_error_to_core (
    .src_clk   (rx_clk),
    .src_rst   (rx_rst),
    .src_pulse (crc_error),
    .dst_clk   (core_clk),
    .dst_rst   (core_rst),
    .dst_pulse (ev_crc_error)
  );

  // The receive buffer limit may jump, so it crosses whole by handshake and
  // the latest value wins.
  logic        limit_valid;
  logic [15:0] limit_data;

  cdc_handshake #(
    .WIDTH (16)
  ) limit_to_core (
    .src_clk   (rx_clk),
    .src_rst   (rx_rst),
    .src_valid (1'b1),
    .src_ready (limit_ready_unused),
    .src_data  (peer_control_seen ? peer_limit : 16'h0),
    .dst_clk   (core_clk),
    .dst_rst   (core_rst),
    .dst_valid (limit_valid),
    .dst_ready (1'b1),
    .dst_data  (limit_data)
  );

  always_ff @(posedge core_clk)
    if (core_rst)
      host_rx_limit <= '0;
    else if (limit_valid)
      host_rx_limit <= limit_data;

  // receive state for the transmitter
  logic        aligned_seen, peer_ready_seen, peer_control_seen_seen;
  logic        aligned_tx, peer_ready_tx, peer_control_seen_tx, recovering_tx;
  logic        core_ready_tx, state_reset_tx;

  cdc_sync #(.WIDTH(6)) flags_to_tx (
    .clk (tx_clk),
    .d   ({rx_aligned, peer_ready, peer_control_seen, recovering, core_ready_q, state_reset}),
    .q   ({aligned_seen, peer_ready_seen, peer_control_seen_seen, recovering_tx, core_ready_tx, state_reset_tx})
  );

  // The receive flags are cleared only on rx_clk, which stops with the
  // host's forwarded clock and leaves them as they were. So they count only
  // while the receive domain is out of reset, which rx_held shows on tx_clk.
  always_ff @(posedge tx_clk) begin
    aligned_tx           <= !rx_held && aligned_seen;
    peer_ready_tx        <= !rx_held && peer_ready_seen;
    peer_control_seen_tx <= !rx_held && peer_control_seen_seen;
  end

  // Our acknowledgement state is sampled continuously. The wanted count
  // moves on every event that calls for a control packet, so a change of it
  // on the transmit side asks for one however many events it covers.
  logic        ack_valid;
  logic [12:0] ack_data;
  logic [7:0]  expected_tx;
  logic        request_tx;
  logic [3:0]  wanted_tx, wanted_served;

  cdc_handshake #(
    .WIDTH (13)
  ) ack_to_tx (
    .src_clk   (rx_clk),
    .src_rst   (rx_rst),
    .src_valid (1'b1),
    .src_ready (ack_ready_unused),
    .src_data  ({control_wanted, request, expected}),
    .dst_clk   (tx_clk),
    .dst_rst   (tx_rst),
    .dst_valid (ack_valid),
    .dst_ready (1'b1),
    .dst_data  (ack_data)
  );

  // The peer's control packets cross one at a time, each once. A packet
  // that arrives while the previous one is still crossing replaces it, which
  // is the same as losing the previous one.
  logic        peer_pending;
  logic        peer_taken;
  logic [24:0] peer_hold;
  logic        peer_valid_tx;
  logic [24:0] peer_data_tx;

  always_ff @(posedge rx_clk)
    if (rx_rst)
      peer_pending <= 1'b0;
    else if (peer_control) begin
      peer_pending <= 1'b1;
      peer_hold    <= {peer_limit, peer_request, peer_ack};
    end else if (peer_taken)
      peer_pending <= 1'b0;

  logic peer_ready_src;
  assign peer_taken = peer_pending && peer_ready_src;

  cdc_handshake #(
    .WIDTH (25)
  ) peer_to_tx (
    .src_clk   (rx_clk),
    .src_rst   (rx_rst),
    .src_valid (peer_pending),
    .src_ready (peer_ready_src),
    .src_data  (peer_hold),
    .dst_clk   (tx_clk),
    .dst_rst   (tx_rst),
    .dst_valid (peer_valid_tx),
    .dst_ready (1'b1),
    .dst_data  (peer_data_tx)
  );

  // credit limits from the core
  logic        limits_valid_tx;
  logic [79:0] limits_data_tx;
  logic [15:0] reg_limit_tx;
  logic [3:0][15:0] cell_limit_tx;

  cdc_handshake #(
    .WIDTH (80)
  ) limits_to_tx (
    .src_clk   (core_clk),
    .src_rst   (core_rst),
    .src_valid (1'b1),
    .src_ready (limits_ready_unused),
    .src_data  ({reg_limit, cell_limit}),
    .dst_clk   (tx_clk),
    .dst_rst   (tx_rst),
    .dst_valid (limits_valid_tx),
    .dst_ready (1'b1),
    .dst_data  (limits_data_tx)
  );

  logic limits_changed;
  logic limits_load;
  logic limits_new;
  logic limits_compared;
  logic [4:0] limits_differ;
  logic control_start;
  logic [79:0] limits_last;

  always_ff @(posedge tx_clk)
    if (tx_rst) begin
      expected_tx    <= '0;
      request_tx     <= 1'b0;
      wanted_tx      <= '0;
      reg_limit_tx   <= '0;
      cell_limit_tx  <= '0;
      limits_changed <= 1'b0;
      limits_load     <= 1'b0;
      limits_new      <= 1'b0;
      limits_compared <= 1'b0;
      limits_differ   <= '0;
      limits_last     <= '0;
    end else begin
      if (ack_valid)
        {wanted_tx, request_tx, expected_tx} <= ack_data;
      // A change of the limits is found two cycles after they are loaded,
      // by parts. They are loaded a cycle after the crossing shows them, so
      // the crossing's reset logic does not reach the 80 enables. Its data
      // register holds for several cycles, until the next request has gone
      // round.
      limits_load <= limits_valid_tx;
      limits_new  <= limits_load;
      limits_last <= {reg_limit_tx, cell_limit_tx};
      if (limits_load)
        {reg_limit_tx, cell_limit_tx} <= limits_data_tx;
      limits_differ <= {limits_last[79:64] != reg_limit_tx,
                        limits_last[63:48] != cell_limit_tx[3], limits_last[47:32] != cell_limit_tx[2],
                        limits_last[31:16] != cell_limit_tx[1], limits_last[15:0]  != cell_limit_tx[0]};
      limits_compared <= limits_new;
      if (limits_compared && limits_differ != '0)
        limits_changed <= 1'b1;
      else if (control_start)
        limits_changed <= 1'b0;
    end

  // transmitter
  logic        link_up_next;
  logic        idle_due, idle_sent;
  logic        data_ready, data_take;
  logic [10:0] data_address;
  logic [6:0]  data_words;
  logic        read_enable;
  logic [10:0] read_address;
  logic [31:0] read_data;
  logic        replay_event;

  always_ff @(posedge tx_clk)
    if (tx_rst)
      wanted_served <= '0;
    else if (control_start)
      wanted_served <= wanted_tx;

  link_tx_sender #(
    .CONTROL_PERIOD (CONTROL_PERIOD)
  ) sender (
    .clk               (tx_clk),
    .rst               (tx_rst),
    .state_reset       (state_reset_tx),
    .rx_aligned        (aligned_tx),
    .core_ready        (core_ready_tx),
    .peer_ready        (peer_ready_tx),
    .peer_control_seen (peer_control_seen_tx),
    .rx_recovering     (recovering_tx),
    .trained           (trained),
    .link_up           (link_up),
    .link_up_next      (link_up_next),
    .ack_expected      (expected_tx),
    .ack_request       (request_tx),
    .reg_limit         (reg_limit_tx),
    .cell_limit        (cell_limit_tx),
    .control_wanted    (wanted_tx != wanted_served || limits_changed),
    .idle_due          (idle_due),
    .idle_sent         (idle_sent),
    .data_ready        (data_ready),
    .data_address      (data_address),
    .data_words        (data_words),
    .data_take         (data_take),
    .control_start     (control_start),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_data         (read_data),
    .tx_word           (tx_word)
  );

  // packets from the core
  logic        fifo_valid, fifo_ready;
  logic [69:0] fifo_data;

  logic        crossed_valid, crossed_ready;
  logic [67:0] crossed_data;

  async_fifo #(
    .WIDTH      (68),
    .DEPTH_LOG2 (4)
  ) core_to_tx (
    .wr_clk   (core_clk),
    .wr_rst   (core_rst),
    .wr_valid (txp_valid),
    .wr_ready (txp_ready),
    .wr_data  ({txp_sop, txp_eop, txp_keep, txp_data}),
    .rd_clk   (tx_clk),
    .rd_rst   (tx_rst),
    .rd_valid (crossed_valid),
    .rd_ready (crossed_ready),
    .rd_data  (crossed_data)
  );

  // The crossing's valid follows its reset logic, so the store sees it
  // through a skid buffer. The header checks are made on the way in and
  // carried as two more bits, because they feed the store's take decision:
  // the header type check, and the same check together with the start of
  // packet.
  logic crossed_header_good, crossed_header_take;

  assign crossed_header_good = crossed_data[31] && crossed_data[30:28] <= 3'd3;
  assign crossed_header_take = crossed_header_good && crossed_data[67];

  link_skid #(
    .WIDTH (70)
  ) core_skid (
    .clk       (tx_clk),
    .rst       (tx_rst),
    .in_valid  (crossed_valid),
    .in_ready  (crossed_ready),
    .in_data   ({crossed_header_take, crossed_header_good, crossed_data}),
    .out_valid (fifo_valid),
    .out_ready (fifo_ready),
    .out_data  (fifo_data)
  );

  link_replay #(
    .REPLAY_TIMEOUT (REPLAY_TIMEOUT)
  ) replay (
    .clk          (tx_clk),
    .rst          (tx_rst),
    .link_up      (link_up),
    .link_up_next (link_up_next),
    .fifo_valid   (fifo_valid),
    .fifo_ready   (fifo_ready),
    .fifo_data    (fifo_data),
    .peer_control (peer_valid_tx),
    .peer_ack     (peer_data_tx[7:0]),
    .peer_request (peer_data_tx[8]),
    .peer_limit   (peer_data_tx[24:9]),
    .idle_due     (idle_due),
    .idle_sent    (idle_sent),
    .data_ready   (data_ready),
    .data_address (data_address),
    .data_words   (data_words),
    .data_take    (data_take),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data),
    .replay_event (replay_event)
  );

  cdc_pulse replay_to_core (
    .src_clk   (tx_clk),
    .src_rst   (tx_rst),
    .src_pulse (replay_event),
    .dst_clk   (core_clk),
    .dst_rst   (core_rst),
    .dst_pulse (ev_replay)
  );

endmodule
