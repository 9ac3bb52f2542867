// Link clocks and resets, run on core_clk
//
// Two start-up sequencers bring up the transmit and receive edge clocks and
// their dividers, the transmit one once the link PLL is locked. A toggle from
// the receive domain shows whether the host's forwarded clock runs, and the
// receive sequencer is rerun until it does. Any loss of lock resets both link
// domains, so both directions train again from a clean state.
module link_reset #(
  parameter int QUIET_LIMIT = 63,
  parameter int RETRAIN_HOLD = 31
) (
  input  logic clk,
  input  logic rst,

  input  logic link_pll_lock,
  input  logic rx_alive,
  input  logic rx_lock_lost,
  input  logic link_up,

  output logic tx_eclk_stop,
  output logic tx_ddr_rst,
  output logic rx_eclk_stop,
  output logic rx_ddr_rst,
  output logic tx_arst,
  output logic rx_arst,
  output logic rx_held,

  output logic link_active,
  output logic ev_lock_loss
);

  logic pll_locked;
  logic alive_seen;
  logic lock_lost_seen;
  logic up_seen;

  cdc_sync #(.WIDTH(4)) status_sync (
    .clk (clk),
    .d   ({link_pll_lock, rx_alive, rx_lock_lost, link_up}),
    .q   ({pll_locked, alive_seen, lock_lost_seen, up_seen})
  );

  // transmit clocks
  logic tx_running;

  link_clock_start tx_start (
    .clk       (clk),
    .rst       (rst),
    .enable    (pll_locked),
    .eclk_stop (tx_eclk_stop),
    .ddr_rst   (tx_ddr_rst),
    .running   (tx_running)
  );

  // receive clocks and forwarded clock watch
  logic                           rx_running;
  logic                           rx_restart;
  logic                           alive_last;
  logic [1:0]                     alive_changes;
  logic [$clog2(QUIET_LIMIT+1)-1:0] quiet;
  logic                           rx_clock_ok;

  link_clock_start rx_start (
    .clk       (clk),
    .rst       (rst || rx_restart),
    .enable    (1'b1),
    .eclk_stop (rx_eclk_stop),
    .ddr_rst   (rx_ddr_rst),
    .running   (rx_running)
  );

  always_ff @(posedge clk)
    if (rst || !rx_running) begin
      alive_last    <= 1'b0;
      alive_changes <= '0;
      quiet         <= '0;
      rx_restart    <= 1'b0;
    end else begin
      alive_last <= alive_seen;
      rx_restart <= 1'b0;
      if (alive_seen != alive_last) begin
        quiet <= '0;
        if (alive_changes != 2'd3)
          alive_changes <= alive_changes + 1'b1;
      end
      else if (quiet != QUIET_LIMIT[$bits(quiet)-1:0])
        quiet <= quiet + 1'b1;
      else
        rx_restart <= 1'b1;
    end

  // The clock counts as running only after a few toggles have been seen, so
  // a missing clock does not look good for a moment after every restart.
  assign rx_clock_ok = rx_running && alive_changes == 2'd3 && quiet != QUIET_LIMIT[$bits(quiet)-1:0];

  // retraining
  // The transmit side gets a pulse on each new fault, so it keeps training
  // while the forwarded clock is missing and the host can still align to it.
  logic                             fault;
  logic                             fault_last;
  logic [$clog2(RETRAIN_HOLD+1)-1:0] hold;

  assign fault = !tx_running || !rx_clock_ok || lock_lost_seen;

  always_ff @(posedge clk)
    if (rst) begin
      fault_last <= 1'b1;
      hold       <= RETRAIN_HOLD[$bits(hold)-1:0];
    end else begin
      fault_last <= fault;
      if (fault && !fault_last)
        hold <= RETRAIN_HOLD[$bits(hold)-1:0];
      else if (hold != '0)
        hold <= hold - 1'b1;
    end

  // The reset outputs drive asynchronous resets, so the link state below
  // and the transmit side's view of the receive reset use copies.
  logic tx_held;

  always_ff @(posedge clk)
    if (rst) begin
      tx_arst <= 1'b1;
      rx_arst <= 1'b1;
      tx_held <= 1'b1;
      rx_held <= 1'b1;
    end else begin
      tx_arst <= !tx_running || hold != '0;
      rx_arst <= fault || hold != '0;
      tx_held <= !tx_running || hold != '0;
      rx_held <= fault || hold != '0;
    end

  // link state seen by the core
  logic up;
  assign up = up_seen && !tx_held && !rx_held;

  always_ff @(posedge clk)
    if (rst) begin
      link_active  <= 1'b0;
      ev_lock_loss <= 1'b0;
    end else begin
      link_active  <= up;
      ev_lock_loss <= link_active && !up;
    end

endmodule
