// Top-level testbench of antwren_top
`timescale 1ps/1fs
module tb_top;
  import tb_pkg::*;

  parameter bit VARIANT_B = 1'b0;

  // 25 MHz reference
  logic clk25 = 1'b0;
  real  clk25_ppm = 0.0;
  initial begin
    void'($value$plusargs("clk25_ppm=%f", clk25_ppm));
    forever #(20_000.0 / (1.0 + clk25_ppm * 1.0e-6)) clk25 = !clk25;
  end

  logic        link_rx_clk_p;
  logic [7:0]  link_rx_data_p;
  wire         link_tx_clk_p;
  wire  [7:0]  link_tx_data_p;
  wire  [3:0]  rgmii_txc;
  wire  [15:0] rgmii_txd;
  wire  [3:0]  rgmii_tx_ctl;
  logic [3:0]  rgmii_rxc;
  logic [15:0] rgmii_rxd;
  logic [3:0]  rgmii_rx_ctl;
  wire         mdc;
  wire         mdio;
  wire         phy_reset_n;

  pullup (mdio);

  // A netlist is one variant and has no parameter left.
`ifdef TB_SELFTEST
  card_model #(
    .VARIANT_B (VARIANT_B)
  ) dut (
`elsif TB_NETLIST
  antwren_top dut (
`else
  antwren_top #(
    .VARIANT_B (VARIANT_B)
  ) dut (
`endif
    .clk25          (clk25),
    .link_rx_clk_p  (link_rx_clk_p),
    .link_rx_data_p (link_rx_data_p),
    .link_tx_clk_p  (link_tx_clk_p),
    .link_tx_data_p (link_tx_data_p),
    .rgmii_txc      (rgmii_txc),
    .rgmii_txd      (rgmii_txd),
    .rgmii_tx_ctl   (rgmii_tx_ctl),
    .rgmii_rxc      (rgmii_rxc),
    .rgmii_rxd      (rgmii_rxd),
    .rgmii_rx_ctl   (rgmii_rx_ctl),
    .mdc            (mdc),
    .mdio           (mdio),
    .phy_reset_n    (phy_reset_n)
  );

  host_link_tx host_tx (
    .clk_p  (link_rx_clk_p),
    .data_p (link_rx_data_p)
  );

  host_link_rx host_rx (
    .clk_p  (link_tx_clk_p),
    .data_p (link_tx_data_p)
  );

  // PHYs judge the pins from the first release of the Ethernet transmit
  // reset on. Before it the pins show the power-up state, which is zero on the
  // device but random in a run with random initial values.
  logic phy_armed = 1'b1;
`ifdef TB_RANDOM_INIT
  initial begin
    phy_armed = 1'b0;
    @(negedge dut.clocks.eth_tx_rst);
    #100_000;
    phy_armed = 1'b1;
  end
`endif

  for (genvar port = 0; port < 4; port++) begin : phys
    rgmii_phy #(
      .PORT (port)
    ) phy (
      .txc         (rgmii_txc[port]),
      .txd         (rgmii_txd[4*port +: 4]),
      .tx_ctl      (rgmii_tx_ctl[port] && phy_armed),
      .rxc         (rgmii_rxc[port]),
      .rxd         (rgmii_rxd[4*port +: 4]),
      .rx_ctl      (rgmii_rx_ctl[port]),
      .phy_reset_n (phy_reset_n)
    );
  end

  mdio_phy management (
    .mdc         (mdc),
    .mdio        (mdio),
    .phy_reset_n (phy_reset_n)
  );

  `include "tests.svh"
  `include "tests_release.svh"

endmodule
