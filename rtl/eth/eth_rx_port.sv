// Receive side of one port: RGMII pins, MAC, parser, receive stamp and receive buffer
module eth_rx_port
  import antwren_pkg::*;
#(
  parameter logic [1:0] PORT = 2'd0
) (
  input  logic        rgmii_rxc,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,

  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        accept,
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [63:0] rd_data,
  output logic [15:0] rd_stamp,
  output logic        rd_last,
  output logic        ev_valid,
  output logic [3:0]  ev_code,
  output logic [10:0] ev_bytes,
  output logic        ev_ipv4_bad,
  output logic        ev_l4_bad,
  output logic [4:0]  status,
  output logic        held_down,

  input  logic        eth_tx_clk,
  input  clock_time_t port_time,
  input  logic [15:0] rx_latency
);

  // The core reset is registered once here, as in the transmit port, and kept
  // so that the four copies along the top edge are not merged.
  logic core_rst_local;

  (* keep *) always_ff @(posedge core_clk)
    core_rst_local <= core_rst;

  logic [7:0] rxd;
  logic       rx_dv, rx_err;

  rgmii_rx pins (
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rxd          (rxd),
    .rx_dv        (rx_dv),
    .rx_err       (rx_err)
  );

  /* verilator lint_off SYMRSVDWORD */
  logic        abort;
  /* verilator lint_on SYMRSVDWORD */
  logic        frame_start, byte_valid, frame_end, in_frame, false_carrier;
  logic [7:0]  byte_data;
  logic [2:0]  end_code;
  logic [10:0] end_bytes;
  logic [3:0]  inband;
  logic [11:0] delimiter_ahead;

  mac_rx mac (
    .clk             (rgmii_rxc),
    .abort           (abort),
    .rxd             (rxd),
    .rx_dv           (rx_dv),
    .rx_err          (rx_err),
    .frame_start     (frame_start),
    .byte_valid      (byte_valid),
    .byte_data       (byte_data),
    .frame_end       (frame_end),
    .end_code        (end_code),
    .end_bytes       (end_bytes),
    .in_frame        (in_frame),
    .delimiter_ahead (delimiter_ahead),
    .false_carrier   (false_carrier),
    .inband          (inband)
  );

  logic [31:0] record;
  logic [95:0] tuple;
  logic        ipv4_bad, l4_bad;

  rx_parse #(.PORT(PORT)) parse (
    .clk         (rgmii_rxc),
    .abort       (abort),
    .frame_start (frame_start),
    .byte_valid  (byte_valid),
    .byte_data   (byte_data),
    .frame_end   (frame_end),
    .record      (record),
    .tuple       (tuple),
    .ipv4_bad    (ipv4_bad),
    .l4_bad      (l4_bad)
  );

  // receive stamp
  // Its eth_tx_clk side is held with the RXC side's abort, so a capture
  // made before a loss of RXC or a held-down spell never reaches a frame
  // after it.
  logic        abort_request, eth_abort;
  logic        stamp_valid;
  logic [31:0] stamp;

  reset_sync stamp_reset (
    .clk  (eth_tx_clk),
    .arst (abort_request),
    .rst  (eth_abort)
  );

  rx_stamp #(.PORT(PORT)) stamping (
    .rxc         (rgmii_rxc),
    .abort       (abort),
    .frame_start (frame_start),
    .stamp_valid (stamp_valid),
    .stamp       (stamp),
    .eth_tx_clk  (eth_tx_clk),
    .eth_abort   (eth_abort),
    .port_time   (port_time),
    .rx_latency  (rx_latency)
  );

  rx_buffer buffer (
    .rxc             (rgmii_rxc),
    .abort           (abort),
    .frame_start     (frame_start),
    .byte_valid      (byte_valid),
    .byte_data       (byte_data),
    .frame_end       (frame_end),
    .end_code        (end_code),
    .end_bytes       (end_bytes),
    .in_frame        (in_frame),
    .delimiter_ahead (delimiter_ahead),
    .false_carrier   (false_carrier),
    .inband          (inband),
    .record          (record),
    .tuple           (tuple),
    .ipv4_bad        (ipv4_bad),
    .l4_bad          (l4_bad),
    .stamp_valid     (stamp_valid),
    .stamp           (stamp),
    .core_clk        (core_clk),
    .core_rst        (core_rst_local),
    .accept          (accept),
    .rd_valid        (rd_valid),
    .rd_ready        (rd_ready),
    .rd_data         (rd_data),
    .rd_stamp        (rd_stamp),
    .rd_last         (rd_last),
    .ev_valid        (ev_valid),
    .ev_code         (ev_code),
    .ev_bytes        (ev_bytes),
    .ev_ipv4_bad     (ev_ipv4_bad),
    .ev_l4_bad       (ev_l4_bad),
    .status          (status),
    .held_down       (held_down),
    .abort_request   (abort_request)
  );

endmodule
