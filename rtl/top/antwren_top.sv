// Top level: clocks, host link, core and the four Ethernet ports
module antwren_top
  import antwren_pkg::*;
#(
  parameter bit VARIANT_B = 1'b0
) (
  input  logic        clk25,

  input  logic        link_rx_clk_p,
  input  logic [7:0]  link_rx_data_p,
  output logic        link_tx_clk_p,
  output logic [7:0]  link_tx_data_p,

  output logic [3:0]  rgmii_txc,
  output logic [15:0] rgmii_txd,
  output logic [3:0]  rgmii_tx_ctl,
  input  logic [3:0]  rgmii_rxc,
  input  logic [15:0] rgmii_rxd,
  input  logic [3:0]  rgmii_rx_ctl,

  output logic        mdc,
  inout  wire         mdio,
  output logic        phy_reset_n
);

  // clocks and resets
  logic core_clk, core_rst;
  logic eth_tx_clk, eth_tx_rst, eth_txc_clk;
  logic link_tx_eclk, link_txc_eclk, link_pll_lock;
  logic reference_clk;

  clock_reset clocks (
    .clk25         (clk25),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .eth_tx_clk    (eth_tx_clk),
    .eth_tx_rst    (eth_tx_rst),
    .eth_txc_clk   (eth_txc_clk),
    .link_tx_eclk  (link_tx_eclk),
    .link_txc_eclk (link_txc_eclk),
    .link_pll_lock (link_pll_lock),
    .reference_clk (reference_clk)
  );

  // host link
  logic             link_active, core_ready;
  logic             rxp_valid, rxp_ready, rxp_sop, rxp_eop;
  logic [63:0]      rxp_data;
  logic [1:0]       rxp_keep;
  logic             txp_valid, txp_ready, txp_sop, txp_eop;
  logic [63:0]      txp_data;
  logic [1:0]       txp_keep;
  logic [3:0][15:0] cell_limit;
  logic [15:0]      reg_limit, host_rx_limit;
  logic             ev_crc_error, ev_replay, ev_lock_loss;

  host_link link (
    .link_rx_clk_pin  (link_rx_clk_p),
    .link_rx_data_pin (link_rx_data_p),
    .link_tx_clk_pin  (link_tx_clk_p),
    .link_tx_data_pin (link_tx_data_p),
    .link_tx_eclk     (link_tx_eclk),
    .link_txc_eclk    (link_txc_eclk),
    .link_pll_lock    (link_pll_lock),
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .link_active      (link_active),
    .core_ready       (core_ready),
    .rxp_valid        (rxp_valid),
    .rxp_ready        (rxp_ready),
    .rxp_data         (rxp_data),
    .rxp_keep         (rxp_keep),
    .rxp_sop          (rxp_sop),
    .rxp_eop          (rxp_eop),
    .txp_valid        (txp_valid),
    .txp_ready        (txp_ready),
    .txp_data         (txp_data),
    .txp_keep         (txp_keep),
    .txp_sop          (txp_sop),
    .txp_eop          (txp_eop),
    .cell_limit       (cell_limit),
    .reg_limit        (reg_limit),
    .host_rx_limit    (host_rx_limit),
    .ev_crc_error     (ev_crc_error),
    .ev_replay        (ev_replay),
    .ev_lock_loss     (ev_lock_loss)
  );

  // core
  logic [3:0]       fifo_wr_valid, fifo_wr_ready, fifo_commit, fifo_discard;
  logic [3:0][63:0] fifo_wr_data;
  logic [3:0][10:0] fifo_commit_len;
  stamp_request_t [3:0] fifo_commit_request;
  logic [3:0]       stamp_valid, stamp_ready;
  tx_stamp_t [3:0]  stamp;
  logic [3:0]       ev_tx_frame;
  logic [3:0][10:0] ev_tx_bytes;
  logic [3:0]       rx_accept, rx_rd_valid, rx_rd_ready, rx_rd_last;
  logic [3:0][63:0] rx_rd_data;
  logic [3:0][15:0] rx_rd_stamp;
  logic [3:0]       rx_ev_valid, rx_ev_ipv4_bad, rx_ev_l4_bad;
  logic [3:0][3:0]  rx_ev_code;
  logic [3:0][10:0] rx_ev_bytes;
  logic [3:0][4:0]  rx_status;
  logic [3:0]       rx_held_down;
  logic             mdio_out, mdio_oe;
  logic             clock_command_valid, clock_command_ready, clock_answer_valid;
  logic [2:0]       clock_command_kind;
  logic [77:0]      clock_command_value;
  logic [109:0]     clock_answer_time;

  core_top #(.VARIANT_B(VARIANT_B)) core (
    .clk             (core_clk),
    .rst             (core_rst),
    .link_active     (link_active),
    .core_ready      (core_ready),
    .rxp_valid       (rxp_valid),
    .rxp_ready       (rxp_ready),
    .rxp_data        (rxp_data),
    .rxp_keep        (rxp_keep),
    .rxp_sop         (rxp_sop),
    .rxp_eop         (rxp_eop),
    .txp_valid       (txp_valid),
    .txp_ready       (txp_ready),
    .txp_data        (txp_data),
    .txp_keep        (txp_keep),
    .txp_sop         (txp_sop),
    .txp_eop         (txp_eop),
    .cell_limit      (cell_limit),
    .reg_limit       (reg_limit),
    .host_rx_limit   (host_rx_limit),
    .ev_crc_error    (ev_crc_error),
    .ev_replay       (ev_replay),
    .ev_lock_loss    (ev_lock_loss),
    .fifo_wr_valid   (fifo_wr_valid),
    .fifo_wr_ready   (fifo_wr_ready),
    .fifo_wr_data    (fifo_wr_data),
    .fifo_commit     (fifo_commit),
    .fifo_commit_len (fifo_commit_len),
    .fifo_commit_request (fifo_commit_request),
    .fifo_discard    (fifo_discard),
    .stamp_valid     (stamp_valid),
    .stamp_ready     (stamp_ready),
    .stamp           (stamp),
    .ev_tx_frame     (ev_tx_frame),
    .ev_tx_bytes     (ev_tx_bytes),
    .rx_accept       (rx_accept),
    .rx_rd_valid     (rx_rd_valid),
    .rx_rd_ready     (rx_rd_ready),
    .rx_rd_data      (rx_rd_data),
    .rx_rd_stamp     (rx_rd_stamp),
    .rx_rd_last      (rx_rd_last),
    .rx_ev_valid     (rx_ev_valid),
    .rx_ev_code      (rx_ev_code),
    .rx_ev_bytes     (rx_ev_bytes),
    .rx_ev_ipv4_bad  (rx_ev_ipv4_bad),
    .rx_ev_l4_bad    (rx_ev_l4_bad),
    .rx_status       (rx_status),
    .rx_held_down    (rx_held_down),
    .mdc             (mdc),
    .mdio_out        (mdio_out),
    .mdio_oe         (mdio_oe),
    .mdio_in         (mdio),
    .clock_command_valid (clock_command_valid),
    .clock_command_ready (clock_command_ready),
    .clock_command_kind  (clock_command_kind),
    .clock_command_value (clock_command_value),
    .clock_answer_valid  (clock_answer_valid),
    .clock_answer_time   (clock_answer_time)
  );

  // hardware clock
  clock_time_t      clock_time;
  logic [3:0][15:0] rx_latency, tx_latency;

  hardware_clock clock (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .command_valid (clock_command_valid),
    .command_ready (clock_command_ready),
    .command_kind  (clock_command_kind),
    .command_value (clock_command_value),
    .answer_valid  (clock_answer_valid),
    .answer_time   (clock_answer_time),
    .eth_tx_clk    (eth_tx_clk),
    .eth_tx_rst    (eth_tx_rst),
    .time_now      (clock_time),
    .rx_latency    (rx_latency),
    .tx_latency    (tx_latency)
  );

  // Ethernet ports
  for (genvar p = 0; p < 4; p++) begin : g_port
    // time at the port
    // Each port registers the time twice, the whole time for its transmit
    // stamps and the two low bits of the seconds with the nanoseconds for
    // its receive stamps, because the transmit MAC and the receive logic of
    // a port can sit 50 columns apart. keep goes on the processes: on the
    // signals alone, synthesis merged the four copies into one register,
    // which then fed every port from one place.
    clock_time_t port_time, receive_time;
    logic [31:0] receive_time_bits;
    logic [15:0] port_rx_latency, port_tx_latency;

    (* keep *) always_ff @(posedge eth_tx_clk)
      port_time <= clock_time;

    (* keep *) always_ff @(posedge eth_tx_clk)
      receive_time_bits <= {clock_time.seconds[1:0], clock_time.nanoseconds};

    assign receive_time = '{seconds: 48'(receive_time_bits[31:30]), nanoseconds: receive_time_bits[29:0]};

    always_ff @(posedge eth_tx_clk) begin
      port_rx_latency <= rx_latency[p];
      port_tx_latency <= tx_latency[p];
    end

    eth_tx_port transmit (
      .core_clk     (core_clk),
      .core_rst     (core_rst),
      .wr_valid     (fifo_wr_valid[p]),
      .wr_ready     (fifo_wr_ready[p]),
      .wr_data      (fifo_wr_data[p]),
      .commit       (fifo_commit[p]),
      .commit_len   (fifo_commit_len[p]),
      .commit_request (fifo_commit_request[p]),
      .discard      (fifo_discard[p]),
      .ev_tx_frame  (ev_tx_frame[p]),
      .ev_tx_bytes  (ev_tx_bytes[p]),
      .stamp_valid  (stamp_valid[p]),
      .stamp_ready  (stamp_ready[p]),
      .stamp        (stamp[p]),
      .eth_tx_clk   (eth_tx_clk),
      .eth_tx_rst   (eth_tx_rst),
      .eth_txc_clk  (eth_txc_clk),
      .port_time    (port_time),
      .tx_latency   (port_tx_latency),
      .rgmii_txc    (rgmii_txc[p]),
      .rgmii_txd    (rgmii_txd[4 * p +: 4]),
      .rgmii_tx_ctl (rgmii_tx_ctl[p])
    );

    eth_rx_port #(.PORT(2'(p))) receive (
      .rgmii_rxc    (rgmii_rxc[p]),
      .rgmii_rxd    (rgmii_rxd[4 * p +: 4]),
      .rgmii_rx_ctl (rgmii_rx_ctl[p]),
      .core_clk     (core_clk),
      .core_rst     (core_rst),
      .accept       (rx_accept[p]),
      .rd_valid     (rx_rd_valid[p]),
      .rd_ready     (rx_rd_ready[p]),
      .rd_data      (rx_rd_data[p]),
      .rd_stamp     (rx_rd_stamp[p]),
      .rd_last      (rx_rd_last[p]),
      .ev_valid     (rx_ev_valid[p]),
      .ev_code      (rx_ev_code[p]),
      .ev_bytes     (rx_ev_bytes[p]),
      .ev_ipv4_bad  (rx_ev_ipv4_bad[p]),
      .ev_l4_bad    (rx_ev_l4_bad[p]),
      .status       (rx_status[p]),
      .held_down    (rx_held_down[p]),
      .eth_tx_clk   (eth_tx_clk),
      .port_time    (receive_time),
      .rx_latency   (port_rx_latency)
    );
  end

  // PHY management
  assign mdio = mdio_oe ? mdio_out : 1'bz;

  // PHY reset
  // The PHYs are held in reset for 11 ms after configuration, counted on the
  // buffered reference clock because the PLLs may not be locked yet. The pin
  // itself feeds only the link PLL and that buffer. The count starts
  // from the flip-flops' configuration value, so it needs no reset of its own.
  localparam int PHY_RESET_CYCLES = 275_000;

  /* verilator lint_off PROCASSINIT */
  logic [18:0] phy_reset_count = '0;
  logic        phy_reset_done  = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge reference_clk) begin
    if (!phy_reset_done) phy_reset_count <= phy_reset_count + 19'd1;
    if (phy_reset_count == 19'(PHY_RESET_CYCLES - 1)) phy_reset_done <= 1'b1;
    phy_reset_n <= phy_reset_done;
  end

endmodule
