# Pins of the crossing check cases, on bank 0 sites of the project's pin plan

# clocks
LOCATE COMP "clk25" SITE "A6";
IOBUF PORT "clk25" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk25" 25 MHz;

LOCATE COMP "rxc" SITE "B11";
IOBUF PORT "rxc" IO_TYPE=LVCMOS25;
FREQUENCY PORT "rxc" 125 MHz;

# asynchronous input
LOCATE COMP "async_in" SITE "C7";
IOBUF PORT "async_in" IO_TYPE=LVCMOS25;

# outputs
LOCATE COMP "core_out" SITE "D6";
IOBUF PORT "core_out" IO_TYPE=LVCMOS25;
LOCATE COMP "eth_out" SITE "E7";
IOBUF PORT "eth_out" IO_TYPE=LVCMOS25;
LOCATE COMP "rx_out" SITE "D7";
IOBUF PORT "rx_out" IO_TYPE=LVCMOS25;
