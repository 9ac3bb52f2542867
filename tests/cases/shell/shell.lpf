# Pins of the shell check case, on bank 0 sites of the project's pin plan

# clocks
LOCATE COMP "clk25" SITE "A6";
IOBUF PORT "clk25" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk25" 25 MHz;

LOCATE COMP "rgmii_rxc" SITE "B11";
IOBUF PORT "rgmii_rxc" IO_TYPE=LVCMOS25;
FREQUENCY PORT "rgmii_rxc" 125 MHz;

# receive
LOCATE COMP "rgmii_rxd[0]" SITE "D8";
LOCATE COMP "rgmii_rxd[1]" SITE "C8";
LOCATE COMP "rgmii_rx_ctl[0]" SITE "E8";
LOCATE COMP "rgmii_rx_ctl[1]" SITE "B9";
LOCATE COMP "link_rx_data_p[0]" SITE "B8";
LOCATE COMP "link_rx_data_p[1]" SITE "A7";
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rx_ctl[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rx_ctl[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "link_rx_data_p[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "link_rx_data_p[1]" IO_TYPE=LVCMOS25;

# transmit
LOCATE COMP "rgmii_txd[0]" SITE "D6";
LOCATE COMP "rgmii_txd[1]" SITE "E7";
LOCATE COMP "rgmii_tx_ctl[0]" SITE "C7";
LOCATE COMP "rgmii_tx_ctl[1]" SITE "E10";
LOCATE COMP "rgmii_txc[0]" SITE "E6";
LOCATE COMP "rgmii_txc[1]" SITE "A8";
LOCATE COMP "link_tx_data_p[0]" SITE "D7";
LOCATE COMP "link_tx_data_p[1]" SITE "C6";
LOCATE COMP "link_tx_clk_p" SITE "D9";
LOCATE COMP "rx_out" SITE "D10";
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_tx_ctl[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_tx_ctl[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_txc[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_txc[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "link_tx_data_p[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "link_tx_data_p[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "link_tx_clk_p" IO_TYPE=LVCMOS25;
IOBUF PORT "rx_out" IO_TYPE=LVCMOS25;
