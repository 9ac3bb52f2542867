// Testbench DPI imports and shared state
`timescale 1ps/1fs
package tb_pkg;

  import "DPI-C" function void tb_init(input int variant_b, input int seed, input string test);
  import "DPI-C" function int tb_host_tx_word(input real now_ps);
  import "DPI-C" function void tb_host_rx_bits(input int bits, input real now_ps);
  import "DPI-C" function void tb_host_rx_clock_lost(input real now_ps);
  import "DPI-C" function void tb_phy_byte(input int port, input int value);
  import "DPI-C" function void tb_phy_frame_end(input int port, input int gap_bytes, input int tx_error,
                                                input real now_ps);
  import "DPI-C" function int tb_phy_rx_cycle(input int port, input real now_ps);
  import "DPI-C" function real tb_phy_rx_pause_ps(input int port);
  import "DPI-C" function int tb_rx_frame(input int port, input int kind, input int length, input int options);
  import "DPI-C" function void tb_rx_event(input int port, input int what, input int value, input int value2);
  import "DPI-C" function void tb_rx_background(input int mask, input int gap_max);
  import "DPI-C" function int tb_rx_settled();
  import "DPI-C" function void tb_rx_counter_value(input int port, input int index, input int value);
  import "DPI-C" function void tb_rx_counters(input int check);
  import "DPI-C" function void tb_rx_port_status(input int port, input int value);
  import "DPI-C" function real tb_rx_get(input string what, input int port);
  import "DPI-C" function void tb_rx_rate_report(input real minimum_fraction);
  import "DPI-C" function int tb_link_up();
  import "DPI-C" function int tb_reg_write(input int address, input int data);
  import "DPI-C" function int tb_reg_read(input int address);
  import "DPI-C" function int tb_op_done(input int id);
  import "DPI-C" function int tb_op_value(input int id);
  import "DPI-C" function void tb_config_queue(input int queue_number, input int port, input int enable);
  import "DPI-C" function int tb_post_send(input int queue_number, input int payload_length, input int segment_size,
                                           input int template_length, input int tunnel, input int options);
  import "DPI-C" function int tb_post_send_at(input int queue_number, input int payload_length,
                                              input int segment_size, input int template_length, input int l3,
                                              input int l4, input int options);
  import "DPI-C" function void tb_expect_parity(input int send_id, input int status);
  import "DPI-C" function void tb_hold_send(input int send_id, input int packets);
  import "DPI-C" function int tb_send_frames(input int send_id);
  import "DPI-C" function int tb_sends_settled();
  import "DPI-C" function int tb_quiet();
  import "DPI-C" function void tb_set(input string knob, input real value);
  import "DPI-C" function real tb_get(input string what);
  import "DPI-C" function void tb_fail(input string message);
  import "DPI-C" function void tb_note(input string message);
  import "DPI-C" function void tb_time_tick(input real now_ps);
  import "DPI-C" function void tb_phy_tx_first_bit(input int port, input real now_ps);
  import "DPI-C" function int tb_post_plain(input int queue_number, input int kind, input int template_length,
                                            input int payload_length, input int options);
  import "DPI-C" function void tb_rx_fragment(input int port, input int length, input int preamble,
                                              input int code_error);
  import "DPI-C" function real tb_stamp_get(input string what, input int port);
  import "DPI-C" function int tb_final_check(input int expect_all_cells);
  import "DPI-C" function int tb_error_count();
  import "DPI-C" function void tb_summary();

  // The one place that names the cell store instance. The monitor is bound
  // by module, so this only checks that the store is where we expect it.
  localparam string CELL_STORE_PATH = "tb_top.dut.core.store";

  // cell store monitors, one per bound cell_store
  int cell_monitors = 0;
  int cell_free_count = -1;
  int cell_allocated = 0;
  int cell_monitor_errors = 0;
  string cell_monitor_path = "";

  // register map
  localparam int REG_ID = 'h000;
  localparam int REG_VERSION = 'h001;
  localparam int REG_STATUS = 'h002;
  localparam int REG_SCRATCH = 'h003;
  localparam int REG_INJECT = 'h004;
  localparam int REG_ERROR = 'h005;
  localparam int REG_MDIO_COMMAND = 'h006;
  localparam int REG_MDIO_STATUS = 'h007;
  localparam int REG_PORT_STATUS = 'h010;
  localparam int REG_QUEUE_CONFIG = 'h020;
  localparam int REG_QUEUE_STATUS = 'h040;
  localparam int REG_TEMPLATE_PARITY = 'h100;
  localparam int REG_PAYLOAD_PARITY = 'h101;
  localparam int REG_INVALID_DESCRIPTORS = 'h102;
  localparam int REG_REFUSED_WRITES = 'h103;
  localparam int REG_RELEASE_ERRORS = 'h104;
  localparam int REG_LINK_CRC_ERRORS = 'h105;
  localparam int REG_LINK_REPLAYS = 'h106;
  localparam int REG_LOCK_LOSSES = 'h107;
  localparam int REG_SENDS_COMPLETED = 'h108;
  localparam int REG_DROPPED_PACKETS = 'h109;
  localparam int REG_TX_FRAMES = 'h110;
  localparam int REG_TX_BYTES = 'h114;
  localparam int REG_RX_COUNTERS = 'h120;   // 12 counters, 0x120 + 4 * counter + port
  localparam int REG_RX_FRAMES = 'h120;
  localparam int REG_RX_FULL_DROPS = 'h138;
  localparam int REG_RX_LINK_DROPS = 'h13C;
  localparam int REG_RX_CLOCK_DROPS = 'h140;
  localparam int REG_TIME_CONTROL = 'h180;
  localparam int REG_TIME_COMMAND = 'h181;
  localparam int REG_TIME_FRACTION = 'h182;
  localparam int REG_TIME_NANOSECONDS = 'h183;
  localparam int REG_TIME_SECONDS_LOW = 'h184;
  localparam int REG_TIME_SECONDS_HIGH = 'h185;
  localparam int REG_TIME_SET_NANOSECONDS = 'h186;
  localparam int REG_TIME_SET_SECONDS_LOW = 'h187;
  localparam int REG_TIME_SET_SECONDS_HIGH = 'h188;
  localparam int REG_TIME_STEP = 'h189;
  localparam int REG_TIME_INCREMENT = 'h18A;
  localparam int REG_RX_LATENCY = 'h190;
  localparam int REG_TX_LATENCY = 'h194;
  localparam int REG_RSS_KEY = 'h300;
  localparam int REG_INDIRECTION = 'h380;

  // received frames: kinds and options of tb_rx_frame
  localparam int RX_TCP = 0;
  localparam int RX_UDP = 1;
  localparam int RX_IPV4 = 2;
  localparam int RX_ARP = 3;
  localparam int RX_IPV6 = 4;
  localparam int RX_RAW = 5;
  localparam int RX_RANDOM = 6;

  localparam int RX_VLAN = 1;
  localparam int RX_BAD_FCS = 2;
  localparam int RX_BAD_IPV4 = 4;
  localparam int RX_BAD_L4 = 8;
  localparam int RX_UDP_ZERO = 16;
  localparam int RX_MORE_FRAGMENTS = 32;
  localparam int RX_FRAGMENT_OFFSET = 64;
  localparam int RX_IP_OPTIONS = 128;
  localparam int RX_PADDED = 256;
  localparam int RX_TRUNCATED = 512;
  localparam int RX_NOT_PARSED = 1024;

  // events of tb_rx_event
  localparam int RXE_IDLE = 1;            // cycles
  localparam int RXE_FALSE_CARRIER = 2;   // cycles
  localparam int RXE_NO_DELIMITER = 3;    // preamble bytes, then a byte other than 0xD5
  localparam int RXE_PAUSE = 4;           // RXC stopped for ns, then idle cycles
  localparam int RXE_INBAND = 5;          // in-band status from here on
  localparam int RXE_ERROR_AT = 6;        // RX_ER on a byte of the last frame queued
  localparam int RXE_STOP_AT = 7;         // RXC stops after a byte of the last frame, for ns
  localparam int RXE_MAY_VANISH = 8;      // the last frame may be lost in the port's abort
  localparam int RXE_GAP = 9;             // idle cycles after the last item
  localparam int RXE_PREAMBLE = 11;       // preamble bytes of the last frame, 0 to 7

  // PHY management: board addresses of the PHYs of ports 0 to 3
  localparam logic [4:0] PHY_ADDRESS [4] = '{5'd1, 5'd6, 5'd11, 5'd28};

  // phy_reset_n low after configuration (Pin and bank plan)
  localparam real PHY_RESET_MS = 11.0;

  // injection kinds of tb_set
  localparam real INJECT_DROP = 1.0;
  localparam real INJECT_BIT = 2.0;
  localparam real INJECT_LENGTH = 3.0;

  // send options of tb_post_send
  localparam int SEND_VLAN = 1;
  localparam int SEND_OUTER_UDP_ZERO = 2;
  localparam int SEND_INVALID_OFFSETS = 8;
  localparam int SEND_IP_OPTIONS = 16;
  localparam int SEND_TCP_SUM_ZERO = 32;
  localparam int SEND_UDP_SUM_ZERO = 64;
  localparam int SEND_UDP = 128;                  // descriptor bit 17, a UDP header at l4
  localparam int SEND_INNER_UDP_ZERO = 256;       // that header's checksum field zero
  localparam int SEND_INNER_UDP_SUM_ZERO = 512;   // its computed checksum steered to zero
  localparam int SEND_OTHER_PROTOCOL = 1024;      // IPv4 protocol byte 6 in a UDP send, 17 in a TCP one
  localparam int SEND_STAMP = 2048;               // descriptor bit 19
  localparam int SEND_TUNNEL_BIT = 4096;          // bit 16 on a plain send, which makes it invalid

  // plain frames of tb_post_plain
  localparam int PLAIN_RAW = 0;
  localparam int PLAIN_SYNC = 1;                  // IEEE 802.1AS Sync, EtherType 0x88F7
  localparam int PLAIN_PDELAY_REQ = 2;            // IEEE 802.1AS Pdelay_Req
  localparam int PLAIN_PTP_UDP = 3;               // IEEE 1588 Sync over IPv4 and UDP port 319
  localparam int PLAIN_ARP = 4;
  localparam int PLAIN_IPV6 = 5;

  // Interface, Register map and Hardware clock
  localparam int VERSION_1_2 = 'h0001_0002;
  localparam int INCREMENT_NOMINAL = 'h8000_0000;
  localparam int INCREMENT_PLUS_1000_PPM = 'h8020_C49C;
  localparam int INCREMENT_MINUS_1000_PPM = 'h7FDF_3B64;

  // Stamp bounds, either way, from Specification, Time stamps (the aim was
  // 8 ns). +stamp_rx_bound_ns and +stamp_tx_bound_ns override them.
  localparam real STAMP_RX_BOUND_NS = 6.6;
  localparam real STAMP_TX_BOUND_NS = 2.3;
  // The ODDRX1F model has no output delay, and the card adds the 3 ns that it
  // assumes for the real cell and buffer (Specification, Transmit stamp
  // error), so the transmit time stamp point is taken 3 ns after TXD changes.
  // +tx_output_delay_ns overrides it.
  localparam real TX_OUTPUT_DELAY_NS = 3.0;
  // latencies of the PHY models, which the stamp runs write into RX_LATENCY
  // and TX_LATENCY
  localparam int PHY_RX_LATENCY_NS = 250;
  localparam int PHY_TX_LATENCY_NS = 150;

endpackage
