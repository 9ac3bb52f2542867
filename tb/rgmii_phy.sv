// RGMII PHY of one port: transmit decoder and receive player
`timescale 1ps/1fs
module rgmii_phy #(
  parameter int PORT = 0
) (
  input  logic       txc,
  input  logic [3:0] txd,
  input  logic       tx_ctl,
  output logic       rxc,
  output logic [3:0] rxd,
  output logic       rx_ctl,
  input  logic       phy_reset_n
);
  import tb_pkg::*;

  real ppm = 0.0;
  real drift_ppm = 0.0;
  real drift_period_us = 150.0 + PORT * 37.0;
  real phase_ps = 0.0;
  bit  honour_reset = 1'b0;
  bit  rx_running = 1'b0;
  int  pauses = 0;

  // Link speed in Mb/s, which a test may set to 100 or 10. RXC then runs
  // at 25 or 2.5 MHz, and a byte takes two cycles, low nibble first, with
  // each nibble on both edges.
  int  speed = 1000;
  int  speed_applied = 1000;

  import "DPI-C" function void tb_phy_speed(input int port, input int mbps);

  // Receive. The host side gives one byte per RXC cycle: low nibble and
  // RX_DV for the rising edge, high nibble and RX_DV xor RX_ER for the
  // falling edge. The PHY delays RXC by a quarter period (RGMII-ID), so
  // every RXC edge sits in the middle of its data.
  initial begin
    real edge_time;
    real quarter;
    int  code;
    automatic int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed * 4 + PORT));
    ppm = $urandom_range(200) - 100.0;
    void'($value$plusargs("phy_drift_ppm=%f", drift_ppm));
    void'($value$plusargs($sformatf("phy%0d_ppm=%%f", PORT), ppm));
    void'($value$plusargs($sformatf("phy%0d_drift_ppm=%%f", PORT), drift_ppm));
    void'($value$plusargs($sformatf("phy%0d_phase_ps=%%f", PORT), phase_ps));
    honour_reset = $test$plusargs("phy_honour_reset");
    rxc = 1'b0;
    rxd = '0;
    rx_ctl = 1'b0;
    #(1000.0 * (PORT + 1) + phase_ps);
    edge_time = $realtime;
    forever begin
      // a PHY in reset gives no RXC
      if (honour_reset && phy_reset_n !== 1'b1) begin
        rx_running = 1'b0;
        rxc = 1'b0;
        rxd = '0;
        rx_ctl = 1'b0;
        wait (phy_reset_n === 1'b1);
        #(2000.0 + 1000.0 * PORT);
        edge_time = $realtime;
      end
      rx_running = 1'b1;
      if (speed != speed_applied) begin
        if (speed != 1000 && speed != 100 && speed != 10)
          tb_fail($sformatf("port %0d: PHY speed %0d Mb/s is not modelled", PORT, speed));
        speed_applied = speed;
        tb_phy_speed(PORT, speed);
      end
      code = tb_phy_rx_cycle(PORT, $realtime);
      quarter = 2000.0 / (1.0 + (ppm + drift_ppm * $sin(6.283185307 * edge_time / (drift_period_us * 1.0e6))) * 1.0e-6);
      if (speed_applied != 1000) quarter *= speed_applied == 100 ? 5.0 : 50.0;

      // below 1000 Mb/s a whole cycle of the low nibble goes first, and the
      // cycle after it carries the high nibble on both edges
      if (speed_applied != 1000) begin
        rxd = code[3:0];
        rx_ctl = code[8];
        edge_time += quarter;
        #(edge_time - $realtime);
        rxc = 1'b1;
        edge_time += quarter;
        #(edge_time - $realtime);
        rx_ctl = code[8] ^ code[9];
        edge_time += quarter;
        #(edge_time - $realtime);
        rxc = 1'b0;
        edge_time += quarter;
        #(edge_time - $realtime);
        code[3:0] = code[7:4];
      end

      rxd = code[3:0];
      rx_ctl = code[8];
      edge_time += quarter;
      #(edge_time - $realtime);
      rxc = 1'b1;
      edge_time += quarter;
      #(edge_time - $realtime);
      rxd = code[7:4];
      rx_ctl = code[8] ^ code[9];
      edge_time += quarter;
      #(edge_time - $realtime);
      rxc = 1'b0;
      edge_time += quarter;
      #(edge_time - $realtime);

      // RXC stops low with the data held, and comes back at a new phase
      if (code[10]) begin
        rx_running = 1'b0;
        pauses++;
        edge_time += tb_phy_rx_pause_ps(PORT);
        #(edge_time - $realtime);
      end
    end
  end

  // transmit decoder: low nibble and TX_EN on the rising edge, high nibble
  // and TX_EN xor TX_ER on the falling edge
  logic [3:0] low = '0;
  logic       enable = 1'b0;
  logic       in_frame = 1'b0;
  bit         tx_error = 1'b0;
  int         gap = 1000;
  real        last_rise = -1.0;
  real        last_txc_edge = -1.0;
  real        last_data_change = -1.0;
  int         skew_reports = 0;

  // TXC is sent 90 degrees after the data, so data and TX_CTL change about
  // 2 ns from every TXC edge
  function automatic void check_skew(real between);
    if (in_frame && between < 1_200.0 && skew_reports < 5) begin
      skew_reports++;
      tb_fail($sformatf("port %0d: TXD or TX_CTL changed %0.0f ps from a TXC edge", PORT, between));
    end
  endfunction

  always @(txc) begin
    if (last_data_change >= 0.0) check_skew($realtime - last_data_change);
    last_txc_edge = $realtime;
  end

  always @(txd or tx_ctl) begin
    if (last_txc_edge >= 0.0) check_skew($realtime - last_txc_edge);
    last_data_change = $realtime;
  end

  // The card's clock runs on the transmit clock, and TXC is that clock at the
  // pins, so the testbench's copy of the clock ticks on port 0's TXC.
  int tx_bytes = 0;
  real tx_output_delay_ps = TX_OUTPUT_DELAY_NS * 1000.0;
  initial begin
    real delay_ns;
    if ($value$plusargs("tx_output_delay_ns=%f", delay_ns)) tx_output_delay_ps = delay_ns * 1000.0;
  end

  always @(posedge txc) begin
    if (PORT == 0) tb_time_tick($realtime);
    // the first nibble after the delimiter: it left the pins a quarter
    // period before this edge (TXC is sent 90 degrees after the data)
    if (tx_ctl && in_frame && tx_bytes == 8) tb_phy_tx_first_bit(PORT, $realtime - 2_000.0 + tx_output_delay_ps);
    if (last_rise > 0.0 && ($realtime - last_rise < 7_900.0 || $realtime - last_rise > 8_100.0) && in_frame)
      tb_fail($sformatf("port %0d: TXC period %0.1f ps in a frame", PORT, $realtime - last_rise));
    last_rise = $realtime;
    low = txd;
    enable = tx_ctl;
    if (!tx_ctl && in_frame) begin
      tb_phy_frame_end(PORT, gap, int'(tx_error), $realtime);
      in_frame = 1'b0;
      gap = 0;
    end
    if (!tx_ctl) gap++;
  end

  always @(negedge txc) begin
    if (enable) begin
      if (!in_frame) begin
        in_frame = 1'b1;
        tx_error = 1'b0;
        tx_bytes = 0;
      end
      tx_bytes++;
      if (tx_ctl != enable) tx_error = 1'b1;
      tb_phy_byte(PORT, int'({txd, low}));
    end else if (tx_ctl) begin
      tb_fail($sformatf("port %0d: TX_ER without TX_EN", PORT));
    end
  end
endmodule
