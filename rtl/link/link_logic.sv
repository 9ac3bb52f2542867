// Host link fabric logic on the divided link clocks and core_clk
module link_logic #(
  parameter logic [7:0][6:0] RX_DELAY = {8{7'd64}},
  parameter int              MEASURE  = 128
) (
  input  logic            link_rx_clk,
  input  logic            link_tx_clk,
  input  logic            link_pll_lock,

  // I/O cell control
  output logic            tx_eclk_stop,
  output logic            tx_ddr_rst,
  output logic            rx_eclk_stop,
  output logic            rx_ddr_rst,
  input  logic [7:0][3:0] sample,
  output logic            delay_load_n,
  output logic            delay_direction,
  output logic [7:0]      delay_move,
  output logic [7:0]      align_word,
  output logic [31:0]     tx_word,

  // core side
  input  logic            core_clk,
  input  logic            core_rst,
  output logic            link_active,
  input  logic            core_ready,

  output logic            rxp_valid,
  input  logic            rxp_ready,
  output logic [63:0]     rxp_data,
  output logic [1:0]      rxp_keep,
  output logic            rxp_sop,
  output logic            rxp_eop,

  input  logic            txp_valid,
  output logic            txp_ready,
  input  logic [63:0]     txp_data,
  input  logic [1:0]      txp_keep,
  input  logic            txp_sop,
  input  logic            txp_eop,

  input  logic [3:0][15:0] cell_limit,
  input  logic [15:0]     reg_limit,
  output logic [15:0]     host_rx_limit,

  output logic            ev_crc_error,
  output logic            ev_replay,
  output logic            ev_lock_loss
);

  // clocks and resets
  logic       tx_arst, rx_arst, rx_held;
  logic       tx_rst, rx_rst;
  logic       rx_lock_lost;
  logic       link_up;

  // Free-running divider on the forwarded clock. It has no reset because
  // it must show the clock while the receive domain is held.
  /* verilator lint_off PROCASSINIT */
  logic [2:0] rx_alive_count = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge link_rx_clk)
    rx_alive_count <= rx_alive_count + 1'b1;

  link_reset resets (
    .clk           (core_clk),
    .rst           (core_rst),
    .link_pll_lock (link_pll_lock),
    .rx_alive      (rx_alive_count[2]),
    .rx_lock_lost  (rx_lock_lost),
    .link_up       (link_up),
    .tx_eclk_stop  (tx_eclk_stop),
    .tx_ddr_rst    (tx_ddr_rst),
    .rx_eclk_stop  (rx_eclk_stop),
    .rx_ddr_rst    (rx_ddr_rst),
    .tx_arst       (tx_arst),
    .rx_arst       (rx_arst),
    .rx_held       (rx_held),
    .link_active   (link_active),
    .ev_lock_loss  (ev_lock_loss)
  );

  reset_sync tx_reset (
    .clk  (link_tx_clk),
    .arst (tx_arst),
    .rst  (tx_rst)
  );

  reset_sync rx_reset (
    .clk  (link_rx_clk),
    .arst (rx_arst),
    .rst  (rx_rst)
  );

  // The receive domain's reset as seen by the transmit side, which runs
  // when the host's clock does not. A plain synchronizer rather than a reset
  // chain, so it takes no set/reset net in the link region.
  logic rx_held_tx;

  cdc_sync rx_held_sync (
    .clk (link_tx_clk),
    .d   (rx_held),
    .q   (rx_held_tx)
  );

  // lane alignment
  logic [31:0] rx_word;
  logic        rx_aligned;

  link_rx_align #(
    .RX_DELAY (RX_DELAY),
    .MEASURE  (MEASURE)
  ) align (
    .clk             (link_rx_clk),
    .rst             (rx_rst),
    .sample          (sample),
    .delay_load_n    (delay_load_n),
    .delay_direction (delay_direction),
    .delay_move      (delay_move),
    .align_word      (align_word),
    .word            (rx_word),
    .aligned         (rx_aligned)
  );

  // protocol
  link_protocol protocol (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .core_ready    (core_ready),
    .rxp_valid     (rxp_valid),
    .rxp_ready     (rxp_ready),
    .rxp_data      (rxp_data),
    .rxp_keep      (rxp_keep),
    .rxp_sop       (rxp_sop),
    .rxp_eop       (rxp_eop),
    .txp_valid     (txp_valid),
    .txp_ready     (txp_ready),
    .txp_data      (txp_data),
    .txp_keep      (txp_keep),
    .txp_sop       (txp_sop),
    .txp_eop       (txp_eop),
    .cell_limit    (cell_limit),
    .reg_limit     (reg_limit),
    .host_rx_limit (host_rx_limit),
    .ev_crc_error  (ev_crc_error),
    .ev_replay     (ev_replay),
    .tx_clk        (link_tx_clk),
    .tx_rst        (tx_rst),
    .rx_held       (rx_held_tx),
    .tx_word       (tx_word),
    .link_up       (link_up),
    .rx_clk        (link_rx_clk),
    .rx_rst        (rx_rst),
    .rx_word       (rx_word),
    .rx_aligned    (rx_aligned),
    .rx_lock_lost  (rx_lock_lost)
  );

endmodule
