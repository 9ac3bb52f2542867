// Shell check case: DDR registers in IOLOGIC on every link and RGMII pin, two PLLs on fixed sites
module shell_case #(
  parameter bit VARIANT_B      = 1'b0,
  parameter bit FABRIC_CAPTURE = 1'b0,
  parameter bit CENTERED       = 1'b0
) (
  input  logic       clk25,
  input  logic       rgmii_rxc,
  input  logic [1:0] rgmii_rxd,
  input  logic [1:0] rgmii_rx_ctl,
  input  logic [1:0] link_rx_data_p,
  output logic [1:0] rgmii_txd,
  output logic [1:0] rgmii_tx_ctl,
  output logic [1:0] rgmii_txc,
  output logic [1:0] link_tx_data_p,
  output logic       link_tx_clk_p,
  output logic       rx_out
);

  logic eth_clk, link_clk, eth_feedback, link_feedback;

  /* verilator lint_off PINCONNECTEMPTY */
  (* BEL = "X2/Y94/EHXPLL_LL" *)
  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (5),
    .FEEDBK_PATH  ("INT_OP"),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOP_DIV    (5),
    .CLKOP_CPHASE (4),
    .CLKOP_FPHASE (0)
  ) eth_pll (
    .CLKI         (clk25),
    .CLKFB        (eth_feedback),
    .CLKINTFB     (eth_feedback),
    .CLKOP        (eth_clk),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (),
    .INTLOCK      (),
    .REFCLK       (),
    .RST          (1'b0),
    .STDBY        (1'b0),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0)
  );

  (* BEL = "X1/Y4/EHXPLL_UL" *)
  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (6),
    .FEEDBK_PATH  ("INT_OP"),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOP_DIV    (4),
    .CLKOP_CPHASE (3),
    .CLKOP_FPHASE (0)
  ) link_pll (
    .CLKI         (clk25),
    .CLKFB        (link_feedback),
    .CLKINTFB     (link_feedback),
    .CLKOP        (link_clk),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (),
    .INTLOCK      (),
    .REFCLK       (),
    .RST          (1'b0),
    .STDBY        (1'b0),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // receive pins
  logic [5:0] delayed;
  logic [5:0] rise, fall;

  for (genvar i = 0; i < 2; i++) begin : g_rgmii
    if (CENTERED) begin : g_centered
      DELAYG #(.DEL_MODE("SCLK_CENTERED")) data_delay (.A(rgmii_rxd[i]), .Z(delayed[i]));
    end else begin : g_user
      DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(20)) data_delay (.A(rgmii_rxd[i]), .Z(delayed[i]));
    end
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(20)) control_delay (.A(rgmii_rx_ctl[i]), .Z(delayed[2 + i]));
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(64)) lane_delay (
      .A         (link_rx_data_p[i]),
      .LOADN     (1'b1),
      .MOVE      (1'b0),
      .DIRECTION (1'b0),
      .Z         (delayed[4 + i]),
      .CFLAG     ()
    );
  end

  for (genvar i = 0; i < 6; i++) begin : g_capture
    if (FABRIC_CAPTURE && i == 0) begin : g_fabric
      // the faulty capture, a fabric register behind the delay
      always_ff @(posedge rgmii_rxc) begin
        rise[i] <= delayed[i];
        fall[i] <= !delayed[i];
      end
    end else begin : g_ddr
      IDDRX1F ddr (.D(delayed[i]), .SCLK(rgmii_rxc), .RST(1'b0), .Q0(rise[i]), .Q1(fall[i]));
    end
  end

  // a register block with a carry chain and a LUT RAM, held in its region
  logic [7:0] table_value;

  shell_case_core core (.clk(rgmii_rxc), .address({rise[1:0], fall[1:0]}), .value(table_value));

  always_ff @(posedge rgmii_rxc)
    rx_out <= ^{rise, fall, table_value};

  // transmit pins
  logic [7:0] eth_count, link_count;

  always_ff @(posedge eth_clk)
    eth_count <= eth_count + (VARIANT_B ? 8'd3 : 8'd1);

  always_ff @(posedge link_clk)
    link_count <= link_count + (VARIANT_B ? 8'd5 : 8'd1);

  for (genvar i = 0; i < 2; i++) begin : g_transmit
    ODDRX1F data_ddr (.D0(eth_count[i]), .D1(eth_count[i + 2]), .SCLK(eth_clk), .RST(1'b0), .Q(rgmii_txd[i]));
    ODDRX1F control_ddr (.D0(eth_count[4]), .D1(eth_count[5 + i]), .SCLK(eth_clk), .RST(1'b0),
                         .Q(rgmii_tx_ctl[i]));
    ODDRX1F clock_ddr (.D0(1'b1), .D1(1'b0), .SCLK(eth_clk), .RST(1'b0), .Q(rgmii_txc[i]));
    ODDRX1F lane_ddr (.D0(link_count[i]), .D1(link_count[i + 2]), .SCLK(link_clk), .RST(1'b0),
                      .Q(link_tx_data_p[i]));
  end

  ODDRX1F link_clock_ddr (.D0(1'b1), .D1(1'b0), .SCLK(link_clk), .RST(1'b0), .Q(link_tx_clk_p));

endmodule

module shell_case_core (
  input  logic       clk,
  input  logic [3:0] address,
  output logic [7:0] value
);

  shell_case_registers regs (.clk, .address, .value);

endmodule

module shell_case_registers (
  input  logic       clk,
  input  logic [3:0] address,
  output logic [7:0] value
);

  logic [7:0] count, sample;
  logic [7:0] history [16];

  always_ff @(posedge clk) begin
    count <= count + 8'd1;
    sample <= count;
    history[count[3:0]] <= count;
  end

  // sample is a flip-flop of its own, with no LUT in its slice
  assign value = history[address] ^ sample;

endmodule
