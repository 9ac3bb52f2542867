// Receive, MDIO and receive-reset tests, included in tests.svh

// receive helpers

task automatic rx_settle(real limit_us = 0.0);
  automatic real limit = limit_us > 0.0 ? limit_us : (full_set ? 8000.0 : 1000.0);
  `WAIT_UNTIL(tb_rx_settled() != 0, limit, "received frames to reach the host")
endtask

// the twelve receive counters of every port, read in parallel
task automatic rx_read_counters();
  int ids [4][12];
  for (int port = 0; port < 4; port++)
    for (int counter = 0; counter < 12; counter++)
      ids[port][counter] = tb_reg_read(REG_RX_COUNTERS + 4 * counter + port);
  for (int port = 0; port < 4; port++)
    for (int counter = 0; counter < 12; counter++) begin
      `WAIT_UNTIL(tb_op_done(ids[port][counter]) != 0, 300.0, "a receive counter")
      tb_rx_counter_value(port, counter, tb_op_value(ids[port][counter]));
    end
endtask

// counters as they stand become the baseline of the next check
task automatic rx_mark(real limit_us = 0.0);
  rx_settle(limit_us);
  rx_read_counters();
  tb_rx_counters(0);
endtask

// the counters must have moved by what the PHYs sent and the host received
task automatic rx_check(real limit_us = 0.0);
  rx_settle(limit_us);
  rx_read_counters();
  tb_rx_counters(1);
endtask

task automatic rx_check_port_status();
  int ids [4];
  foreach (ids[port]) ids[port] = tb_reg_read(REG_PORT_STATUS + port);
  foreach (ids[port]) begin
    `WAIT_UNTIL(tb_op_done(ids[port]) != 0, 300.0, "PORT_STATUS")
    tb_rx_port_status(port, tb_op_value(ids[port]));
  end
endtask

task automatic rx_frames(int port, int count, int kind, int length, int options = 0);
  repeat (count) void'(tb_rx_frame(port, kind, length, options));
endtask

function automatic void rx_event(int port, int what, int value, int value2 = 0);
  tb_rx_event(port, what, value, value2);
endfunction

// A random RSS key and indirection table, written without waiting. The
// read at the end returns after the writes, so every frame that ends after
// it is steered with the new values.
task automatic rss_random();
  int last;
  for (int i = 0; i < 10; i++) last = tb_reg_write(REG_RSS_KEY + i, $urandom());
  for (int i = 0; i < 128; i++) last = tb_reg_write(REG_INDIRECTION + i, $urandom_range(31));
  `WAIT_UNTIL(tb_op_done(last) != 0, 300.0, "the steering registers")
  expect_reg(REG_RSS_KEY + 9, 0, 0);
endtask

// frames of every kind, with and without a VLAN tag, on one port
task automatic rx_all_kinds(int port, int lengths []);
  int kinds [] = '{RX_TCP, RX_UDP, RX_IPV4, RX_ARP, RX_IPV6};
  foreach (kinds[k])
    foreach (lengths[l]) begin
      void'(tb_rx_frame(port, kinds[k], lengths[l], 0));
      void'(tb_rx_frame(port, kinds[k], lengths[l] + (lengths[l] == 1518 ? 4 : 0), RX_VLAN));
    end
endtask

// MDIO through MDIO_COMMAND and MDIO_STATUS
task automatic mdio_command(bit read, int phy, int register_address, int data, output int value);
  int status;
  automatic real limit = $realtime + 200.0e6;
  reg_write(REG_MDIO_COMMAND, int'(read) << 26 | (phy & 31) << 21 | (register_address & 31) << 16 | (data & 'hFFFF));
  forever begin
    reg_read(REG_MDIO_STATUS, status);
    if (!status[0]) break;
    if ($realtime > limit) begin
      fail("MDIO_STATUS still busy 200 us after the command");
      break;
    end
  end
  value = status[31:16];
endtask

task automatic mdio_read(int phy, int register_address, output int value);
  mdio_command(1'b1, phy, register_address, 0, value);
endtask

task automatic mdio_write(int phy, int register_address, int data);
  int value;
  mdio_command(1'b0, phy, register_address, data, value);
endtask

// tests

// Every kind of frame on every port, records and bytes against the model,
// in-band status and the counters.
task automatic test_rx_frames();
  int lengths [] = '{60, 61, 333, 1518};
  wait_link();
  rss_random();
  rx_mark();
  rx_check_port_status();
  for (int port = 0; port < 4; port++) begin
    rx_all_kinds(port, lengths);
    void'(tb_rx_frame(port, RX_TCP, 200, RX_IP_OPTIONS));
    void'(tb_rx_frame(port, RX_UDP, 97, RX_IP_OPTIONS | RX_VLAN));
    // 60 bytes carrying a TCP header only, padded after the IPv4 packet
    void'(tb_rx_frame(port, RX_TCP, 60, RX_PADDED));
    void'(tb_rx_frame(port, RX_UDP, 64, RX_PADDED | RX_VLAN));
    void'(tb_rx_frame(port, RX_TCP, 400, RX_NOT_PARSED));
  end
  if (full_set)
    for (int port = 0; port < 4; port++)
      for (int i = 0; i < 400; i++)
        void'(tb_rx_frame(port, RX_RANDOM, random_range(60, 1518), random_range(0, 3) == 0 ? RX_VLAN : 0));
  rx_check();

  // in-band status changes between frames
  rx_event(1, RXE_INBAND, 'h0);
  rx_event(2, RXE_INBAND, 'hB);
  rx_event(3, RXE_INBAND, 'h5);
  #2_000_000;
  rx_check_port_status();
  for (int port = 0; port < 4; port++) rx_event(port, RXE_INBAND, 'hD);
  // port 2 reported 100 Mb/s, so it stays held down for up to 13.7 us
  #15_000_000;
  rx_frames(2, 3, RX_TCP, 128);
  #2_000_000;
  rx_check_port_status();
  rx_check();
  end_checks();
endtask

// Frames the MAC must drop, each counted once, with good frames between
task automatic test_rx_errors();
  wait_link();
  rss_random();
  rx_mark();
  for (int port = 0; port < 4; port++) begin
    // FCS
    void'(tb_rx_frame(port, RX_TCP, 100, RX_BAD_FCS));
    void'(tb_rx_frame(port, RX_UDP, 1518, RX_BAD_FCS));
    void'(tb_rx_frame(port, RX_TCP, 64, 0));
    // runts, good FCS or not, and the shortest frame that is not one
    void'(tb_rx_frame(port, RX_RAW, 59, 0));
    void'(tb_rx_frame(port, RX_RAW, 20, RX_BAD_FCS));
    void'(tb_rx_frame(port, RX_RAW, 1, 0));
    void'(tb_rx_frame(port, RX_ARP, 60, 0));
    // lengths: 1,518 plain and 1,522 tagged are the longest kept
    void'(tb_rx_frame(port, RX_TCP, 1519, 0));
    void'(tb_rx_frame(port, RX_TCP, 1523, RX_VLAN));
    void'(tb_rx_frame(port, RX_IPV6, 2000, 0));
    void'(tb_rx_frame(port, RX_TCP, 1520, RX_VLAN));
    void'(tb_rx_frame(port, RX_TCP, 1522, RX_VLAN));
    void'(tb_rx_frame(port, RX_RAW, 1519, RX_BAD_FCS));
    // RX_ER in mid-frame, on the last FCS byte, in a runt and in a long frame
    void'(tb_rx_frame(port, RX_TCP, 500, 0));
    rx_event(port, RXE_ERROR_AT, 250);
    void'(tb_rx_frame(port, RX_UDP, 300, 0));
    rx_event(port, RXE_ERROR_AT, 303);
    void'(tb_rx_frame(port, RX_RAW, 40, 0));
    rx_event(port, RXE_ERROR_AT, 10);
    void'(tb_rx_frame(port, RX_TCP, 1600, 0));
    rx_event(port, RXE_ERROR_AT, 1000);
    void'(tb_rx_frame(port, RX_TCP, 90, 0));
    // false carrier, one run each, and a burst without a start delimiter
    rx_event(port, RXE_FALSE_CARRIER, 1);
    rx_event(port, RXE_FALSE_CARRIER, 9);
    void'(tb_rx_frame(port, RX_UDP, 70, 0));
    rx_event(port, RXE_NO_DELIMITER, 7);
    void'(tb_rx_frame(port, RX_TCP, 70, 0));
    rx_event(port, RXE_NO_DELIMITER, 3);
    rx_event(port, RXE_GAP, 12);
    void'(tb_rx_frame(port, RX_IPV4, 80, RX_VLAN));
  end
  if (full_set)
    for (int i = 0; i < 300; i++) begin
      automatic int port = i % 4;
      automatic int pick = random_range(0, 5);
      void'(tb_rx_frame(port, RX_RANDOM, pick == 0 ? random_range(1, 63) : random_range(60, 1600),
                        pick == 1 ? RX_BAD_FCS : 0));
      if (pick == 2) rx_event(port, RXE_ERROR_AT, random_range(0, 59));
      if (pick == 3) rx_event(port, RXE_FALSE_CARRIER, random_range(1, 20));
    end
  rx_check();
  end_checks();
endtask

// IPv4 and transport checksums, fragments and headers outside the packet
task automatic test_rx_checksums();
  wait_link();
  rss_random();
  rx_mark();
  for (int port = 0; port < 4; port++) begin
    automatic int vlan = port[0] ? RX_VLAN : 0;
    void'(tb_rx_frame(port, RX_TCP, 300, vlan | RX_BAD_IPV4));
    void'(tb_rx_frame(port, RX_UDP, 301, vlan | RX_BAD_IPV4));
    void'(tb_rx_frame(port, RX_IPV4, 120, vlan | RX_BAD_IPV4));
    void'(tb_rx_frame(port, RX_TCP, 555, vlan | RX_BAD_L4));
    void'(tb_rx_frame(port, RX_UDP, 556, vlan | RX_BAD_L4));
    void'(tb_rx_frame(port, RX_TCP, 222, vlan | RX_BAD_L4 | RX_BAD_IPV4));
    void'(tb_rx_frame(port, RX_UDP, 180, vlan | RX_UDP_ZERO));
    void'(tb_rx_frame(port, RX_UDP, 181, vlan | RX_UDP_ZERO | RX_BAD_IPV4));
    void'(tb_rx_frame(port, RX_TCP, 600, vlan | RX_MORE_FRAGMENTS));
    void'(tb_rx_frame(port, RX_UDP, 601, vlan | RX_FRAGMENT_OFFSET));
    void'(tb_rx_frame(port, RX_TCP, 602, vlan | RX_MORE_FRAGMENTS | RX_FRAGMENT_OFFSET | RX_BAD_L4));
    void'(tb_rx_frame(port, RX_UDP, 603, vlan | RX_FRAGMENT_OFFSET | RX_BAD_IPV4));
    void'(tb_rx_frame(port, RX_TCP, 140, vlan | RX_TRUNCATED));
    void'(tb_rx_frame(port, RX_UDP, 141, vlan | RX_TRUNCATED | RX_BAD_L4));
    void'(tb_rx_frame(port, RX_TCP, 160, vlan | RX_IP_OPTIONS | RX_BAD_L4));
    void'(tb_rx_frame(port, RX_UDP, 60, vlan | RX_PADDED | RX_BAD_L4));
    void'(tb_rx_frame(port, RX_TCP, 333, vlan));
  end
  if (full_set)
    for (int i = 0; i < 400; i++)
      void'(tb_rx_frame(i % 4, random_range(0, 1), random_range(66, 1518),
                        random_range(0, 2047) & ~(RX_BAD_FCS | RX_NOT_PARSED | RX_PADDED | RX_IP_OPTIONS)));
  rx_check();
  end_checks();
endtask

// Shortest and longest frames back to back with minimum gaps on all four
// ports, on PHY clocks that drift
task automatic test_rx_back_to_back();
  int shortest = full_set ? 3000 : 300;
  int longest = full_set ? 150 : 24;
  wait_link();
  rss_random();
  rx_mark();
  for (int port = 0; port < 4; port++) begin
    rx_frames(port, shortest, RX_RANDOM, 60);
    rx_frames(port, longest, RX_TCP, 1518);
    rx_frames(port, longest / 2, RX_UDP, 1522, RX_VLAN);
    for (int i = 0; i < longest; i++) begin
      void'(tb_rx_frame(port, RX_TCP, 60, 0));
      void'(tb_rx_frame(port, RX_UDP, 1518, 0));
    end
  end
  rx_check(full_set ? 12000.0 : 1000.0);
  end_checks();
endtask

// Host buffer credit held at zero from link-up, granted a few at a time,
// then a port's buffer overflowing while the credit is held
task automatic test_rx_credit();
  int frames_in_buffer;
  tb_set("receive_hold", 1);
  wait_link();
  rss_random();
  rx_mark();

  // nothing moves without credit
  rx_frames(0, 3, RX_TCP, 200);
  #30_000_000;
  if (tb_rx_get("rx_delivered", 0) != 0) fail("a received frame went to the host with no buffer granted");
  tb_set("receive_grant", 2);
  `WAIT_UNTIL(tb_rx_get("rx_delivered", 0) == 2, 50.0, "two frames after two buffers were granted")
  #20_000_000;
  if (tb_rx_get("rx_delivered", 0) != 2) fail("more frames delivered than buffers granted");
  tb_set("receive_grant", 1);
  `WAIT_UNTIL(tb_rx_get("rx_delivered", 0) == 3, 50.0, "the third frame")

  // a frame of three packets starts only when all three are granted
  void'(tb_rx_frame(1, RX_UDP, 700, 0));
  tb_set("receive_grant", 2);
  #30_000_000;
  if (tb_rx_get("rx_delivered", 1) != 0) fail("a three-packet frame started with two buffers granted");
  tb_set("receive_grant", 1);
  `WAIT_UNTIL(tb_rx_get("rx_delivered", 1) == 1, 50.0, "the three-packet frame")

  // Port 2's 8 KB buffer fills. A frame is kept while 193 words are free
  // at its start delimiter, and a 1,514-byte frame takes 192 words, so
  // frames start at words 0, 192, ... 768 and five of them are kept.
  frames_in_buffer = (1024 - 193) / 192 + 1;
  tb_set("rx_full_drops", 1);
  rx_frames(2, 20, RX_TCP, 1514);
  `WAIT_UNTIL(tb_rx_get("rx_queued", 2) == 0, 400.0, "port 2's frames to be sent")
  #20_000_000;
  if (tb_rx_get("rx_delivered", 2) != 0) fail("port 2 delivered frames with no buffer granted");
  tb_set("receive_hold", 0);
  `WAIT_UNTIL(tb_rx_get("rx_delivered", 2) >= frames_in_buffer, 100.0, "the frames held in port 2's buffer")
  #30_000_000;
  if (tb_rx_get("rx_delivered", 2) != frames_in_buffer)
    fail($sformatf("port 2 kept %0.0f frames of 1,514 bytes, expected %0d", tb_rx_get("rx_delivered", 2),
                   frames_in_buffer));
  tb_set("rx_full_drops", 0);

  // the buffer works again
  for (int port = 0; port < 4; port++) rx_frames(port, 4, RX_RANDOM, 1000);
  rx_check();
  end_checks();
endtask

// RSS_KEY and INDIRECTION written while frames wait for host buffers, and
// frames that end after a read has confirmed the writes
task automatic test_rx_steering();
  int id;
  // The stamps run's three-word record leaves room for 244 bytes in one
  // packet, against 246 with two words (Interface, Received frames).
  int longest = $test$plusargs("stamps") ? 244 : 246;
  tb_set("receive_hold", 1);
  wait_link();
  rss_random();
  rx_mark();

  // one-packet frames of many flows, granted one buffer each
  for (int port = 0; port < 4; port++)
    for (int i = 0; i < (full_set ? 200 : 24); i++)
      void'(tb_rx_frame(port, random_range(0, 2), random_range(60, longest), random_range(0, 1)));
  tb_set("receive_grant", full_set ? 800 : 96);
  rx_settle();

  // frames waiting while both tables change under them
  for (int port = 0; port < 4; port++) rx_frames(port, 4, RX_TCP, 100);
  `WAIT_UNTIL(tb_rx_get("rx_queued", 0) + tb_rx_get("rx_queued", 3) == 0, 100.0, "the waiting frames")
  for (int i = 0; i < 128; i++) begin
    id = tb_reg_write(REG_INDIRECTION + i, $urandom_range(31));
    if (i == 64) for (int port = 0; port < 4; port++) void'(tb_rx_frame(port, RX_UDP, 90, 0));
  end
  for (int i = 0; i < 10; i++) id = tb_reg_write(REG_RSS_KEY + i, $urandom());
  for (int port = 0; port < 4; port++) void'(tb_rx_frame(port, RX_TCP, 91, RX_VLAN));
  `WAIT_UNTIL(tb_op_done(id) != 0, 300.0, "the steering writes")

  // a read issued after the writes returns: later frames see the new values
  expect_reg(REG_SCRATCH, 0, 0);
  for (int port = 0; port < 4; port++) rx_frames(port, 4, RX_RANDOM, 120);
  `WAIT_UNTIL(tb_rx_get("rx_queued", 0) + tb_rx_get("rx_queued", 1) + tb_rx_get("rx_queued", 2) +
              tb_rx_get("rx_queued", 3) == 0, 100.0, "the frames after the writes")
  tb_set("receive_hold", 0);
  rx_check();
  end_checks();
endtask

// Clause 22 reads and writes against the PHY models, with their answers
// arriving late after MDC rises (run with +mdio_delay_ns near 300)
task automatic test_mdio();
  int value;
  int transactions_before;
  int first_command;
  wait_link();
  note($sformatf("PHYs answer %0.0f ns after MDC rises", management.delay_ns));
  for (int port = 0; port < 4; port++) begin
    automatic int pattern = 'h1234 + port * 'h1111;
    mdio_read(PHY_ADDRESS[port], 2, value);
    if (value != management.registers[port][2])
      fail($sformatf("PHY %0d register 2 read 0x%04x, expected 0x%04x", PHY_ADDRESS[port], value,
                     management.registers[port][2]));
    mdio_read(PHY_ADDRESS[port], 3, value);
    if (value != management.registers[port][3]) fail($sformatf("PHY %0d register 3 read 0x%04x", PHY_ADDRESS[port], value));
    mdio_write(PHY_ADDRESS[port], 4, pattern);
    if (management.registers[port][4] != pattern)
      fail($sformatf("PHY %0d register 4 holds 0x%04x after a write of 0x%04x", PHY_ADDRESS[port],
                     management.registers[port][4], pattern));
    mdio_read(PHY_ADDRESS[port], 4, value);
    if (value != pattern) fail($sformatf("PHY %0d register 4 read back 0x%04x", PHY_ADDRESS[port], value));
    if (management.last_phy != PHY_ADDRESS[port] || management.last_register != 4 || !management.last_read)
      fail("the PHY model saw a different transaction from the one commanded");
  end

  // all ones and all zeros, a read-only register, a PHY that is not there
  mdio_write(PHY_ADDRESS[2], 16, 'hFFFF);
  mdio_read(PHY_ADDRESS[2], 16, value);
  if (value != 'hFFFF) fail($sformatf("register 16 read 0x%04x after writing 0xFFFF", value));
  mdio_write(PHY_ADDRESS[2], 16, 'h0000);
  mdio_read(PHY_ADDRESS[2], 16, value);
  if (value != 'h0000) fail($sformatf("register 16 read 0x%04x after writing 0", value));
  mdio_write(PHY_ADDRESS[1], 2, 'h0BAD);
  mdio_read(PHY_ADDRESS[1], 2, value);
  if (value != management.registers[1][2]) fail("a read-only PHY register changed");
  mdio_read(31, 2, value);
  if (value != 'hFFFF) fail($sformatf("a read of an absent PHY gave 0x%04x, expected 0xFFFF", value));

  // a command while busy is ignored and flagged
  transactions_before = management.transactions;
  first_command = 1 << 26 | PHY_ADDRESS[3] << 21 | 0 << 16;
  reg_write(REG_MDIO_COMMAND, first_command);
  expect_reg(REG_MDIO_STATUS, 1, 1);
  reg_write(REG_MDIO_COMMAND, PHY_ADDRESS[0] << 21 | 5 << 16 | 'h5555);
  expect_reg(REG_ERROR, 'h10, 'h10);
  expect_reg(REG_MDIO_COMMAND, first_command);
  `WAIT_UNTIL(management.transactions == transactions_before + 1 && management.idle(), 100.0, "the first command's transaction")
  expect_reg(REG_MDIO_STATUS, int'(management.registers[3][0]) << 16, 'hFFFF_0001);
  #40_000_000;
  if (management.transactions != transactions_before + 1)
    fail($sformatf("%0d MDIO transactions for one accepted command", management.transactions - transactions_before));
  if (management.registers[0][5] == 'h5555) fail("the command written while busy was carried out");
  reg_write(REG_ERROR, 'h10);
  expect_reg(REG_ERROR, 0);
  if (!management.idle()) fail("MDC not idle low after the last transaction");
  note($sformatf("%0d MDIO transactions, shortest MDC period %0.1f ns", management.transactions,
                 management.shortest_period / 1000.0));
  end_checks();
endtask

// RXC of port 1 stops in the middle of a frame. Two whole frames wait in
// its buffer for host credit, the third is cut, and the port receives
// again when the clock comes back at another phase. Transmit runs on the
// other ports throughout.
task automatic test_rxc_stop();
  int value;
  int rounds = full_set ? 6 : 1;
  tb_set("receive_hold", 1);
  wait_link();
  enable_ports();
  rss_random();
  rx_mark();
  for (int round = 0; round < rounds; round++) begin
    automatic int pauses = phys[1].phy.pauses;
    int sends [4];
    // The sends pause after twelve packets, so that the register reads
    // below need not wait for them.
    for (int queue = 0; queue < 4; queue++) begin
      sends[queue] = send(queue, 20000, 1460, 54);
      tb_hold_send(sends[queue], 12);
    end
    rx_frames(0, 5, RX_RANDOM, 300);
    rx_frames(1, 2, RX_TCP, 1000);
    void'(tb_rx_frame(1, RX_UDP, 1400, 0));
    rx_event(1, RXE_STOP_AT, 300 + 100 * round, 20_000);
    rx_frames(1, 2, RX_TCP, 800);
    `WAIT_UNTIL(phys[1].phy.pauses > pauses && !phys[1].phy.rx_running, 200.0, "RXC of port 1 to stop")
    #5_000_000;
    reg_read(REG_PORT_STATUS + 1, value);
    if (value[0] !== 1'b0) fail("PORT_STATUS[1] shows RXC running while it is stopped");
    `WAIT_UNTIL(phys[1].phy.rx_running, 100.0, "RXC of port 1 to restart")
    #5_000_000;
    rx_check_port_status();
    foreach (sends[queue]) tb_hold_send(sends[queue], -1);
    if (tb_rx_get("rx_delivered", 1) != 4 * round)
      fail("port 1 delivered frames with no buffer granted");
    // five frames of two packets on port 0, and four of four on port 1
    tb_set("receive_grant", 5 * 2 + 4 * 4);
    rx_settle();
    settle(500.0);
  end
  tb_set("receive_hold", 0);
  rx_check();
  end_checks();
endtask

// RXC comes back at another phase: a short stretch that the core does not
// take for a loss, and longer stops between frames, each followed by a
// frame that starts around the end of the port's abort
task automatic test_rxc_phase();
  int rounds = full_set ? 16 : 3;
  wait_link();
  enable_ports();
  rss_random();
  rx_mark();
  for (int round = 0; round < rounds; round++) begin
    for (int queue = 0; queue < 4; queue++) void'(send(queue, 4000, 1460, 54));
    for (int port = 0; port < 4; port++) begin
      rx_frames(port, 3, RX_RANDOM, 200);
      rx_event(port, RXE_PAUSE, 24, 12);
      rx_frames(port, 3, RX_RANDOM, 200);
      rx_event(port, RXE_PAUSE, 1000 + 500 * port, 20 + 10 * ((round + port) % 5));
      void'(tb_rx_frame(port, RX_TCP, 100, 0));
      rx_event(port, RXE_MAY_VANISH, 0);
      rx_frames(port, 5, RX_RANDOM, 300);
    end
    rx_settle();
    settle(500.0);
  end
  rx_check();
  end_checks();
endtask

// RXC stops in a frame while the forwarder is sending the port's previous
// frame to the host, one round per port, with stops from 20 us down to
// 0.2 us. The frame in the forwarder was committed whole and must arrive
// intact, the cut frame is counted once in RX_CLOCK_DROPS, and the port
// takes frames again after the restart.
localparam int RXE_STOP_ON_REQUEST = 10;  // RXC stops from a byte on, once the test asks, for ns

int forward_cut_losses [4];
int forward_cut_hits [4];
int forward_restarts_during [4];

// Each clock loss that the core declares, and whether the forwarder was then
// past the first packet of a frame of the same port. A restart that comes
// while that frame is still being sent is only noted. RTL builds only.
`ifndef TB_NETLIST
`ifndef TB_SELFTEST
for (genvar port = 0; port < 4; port++) begin : forward_cut_probes
  always @(posedge dut.g_port[port].receive.buffer.core_clk) begin
    automatic bit forwarding = dut.core.forward.busy && dut.core.forward.current_port == 2'(port);
    if (dut.g_port[port].receive.buffer.running && dut.g_port[port].receive.buffer.stall) begin
      forward_cut_losses[port]++;
      if (forwarding && !dut.core.forward.first_packet) forward_cut_hits[port]++;
    end
    if (!dut.g_port[port].receive.buffer.running && dut.g_port[port].receive.buffer.running_next && forwarding)
      forward_restarts_during[port]++;
  end
end
`endif
`endif

task automatic test_rxc_stop_forwarding();
  int stop_ns [4] = '{20_000, 5_000, 2_500, 1_600};
  int value;
  wait_link();
  enable_ports();
  rss_random();
  rx_mark();
  for (int port = 0; port < 4; port++) begin
    automatic real stops = tb_rx_get("rx_requested_stops", port);
    automatic int losses = forward_cut_losses[port];
    automatic int hits = forward_cut_hits[port];
    automatic int restarts = forward_restarts_during[port];
    int sends [4];
    // The sends pause after twelve packets, so that a register read need
    // not wait for them.
    for (int queue = 0; queue < 4; queue++) begin
      sends[queue] = send(queue, 20000, 1460, 54);
      tb_hold_send(sends[queue], 12);
    end

    // one-packet frames, then a six-packet frame and the frame to cut
    rx_frames(port, 3, RX_RANDOM, 200);
    for (int other = 0; other < 4; other++)
      if (other != port) rx_frames(other, 4, RX_RANDOM, 300);
    void'(tb_rx_frame(port, RX_TCP, 1514, 0));
    void'(tb_rx_frame(port, RX_UDP, 1514, 0));
    rx_event(port, RXE_STOP_ON_REQUEST, 16, stop_ns[port]);
    rx_frames(port, 2, RX_TCP, 800);

    `WAIT_UNTIL(tb_rx_get("rx_host_packets", port) >= 1, 200.0, "the first packet of the long frame at the host")
    tb_set("rx_stop_request", port);
    `WAIT_UNTIL(tb_rx_get("rx_requested_stops", port) > stops, 20.0, "RXC to stop in the frame behind it")
    if (stop_ns[port] >= 10_000) begin
      #5_000_000;
      reg_read(REG_PORT_STATUS + port, value);
      if (value[0] !== 1'b0) fail($sformatf("PORT_STATUS[%0d] shows RXC running while it is stopped", port));
    end
    foreach (sends[queue]) tb_hold_send(sends[queue], -1);
    rx_settle();
    settle(500.0);
    rx_check_port_status();

`ifndef TB_NETLIST
`ifndef TB_SELFTEST
    if (forward_cut_losses[port] - losses != 1)
      fail($sformatf("port %0d: the core declared %0d clock losses for one stop", port, forward_cut_losses[port] - losses));
    else if (forward_cut_hits[port] - hits != 1)
      fail($sformatf("port %0d: RXC was lost while the forwarder held no frame of the port past its first packet", port));
    else
      note($sformatf("port %0d: RXC lost for %0d ns with the forwarder past the first packet of the port's frame, %0s",
                     port, stop_ns[port], string'(forward_restarts_during[port] > restarts
                     ? "and back before that frame was sent" : "back after that frame was sent")));
`else
    note("no forwarder probe in this build: the cut is timed from the host's first packet only");
`endif
`else
    note("no forwarder probe in this build: the cut is timed from the host's first packet only");
`endif
  end
  rx_check();
  end_checks();
endtask

import "DPI-C" function void tb_rx_read_probe();
import "DPI-C" function void tb_rx_words_taken(input int port, input int total, input real now_ps);

// Words that the core takes from each port's receive buffer (Receive path,
// Core side), for the host's buffer model. The behavioural card reports its
// own, and a netlist has no such signals, so the model refuses to run there.
`ifndef TB_NETLIST
initial begin
  #1;
  tb_rx_read_probe();
end
`ifndef TB_SELFTEST
for (genvar port = 0; port < 4; port++) begin : buffer_read_probes
  int taken = 0;
  always @(posedge dut.g_port[port].receive.core_clk)
    if (dut.g_port[port].receive.rd_valid && dut.g_port[port].receive.rd_ready) begin
      taken++;
      tb_rx_words_taken(port, taken, $realtime);
    end
end
`endif
`endif

// Good frames that take exactly `words` words of a port's buffer, in frames
// of `step` words where possible (10 to 192 words, untagged)
function automatic int rx_fill(int port, int words, int step, int kind);
  int frames = 0;
  if (words < 10 || step < 10 || step > 192) begin
    fail($sformatf("port %0d: cannot fill %0d words in frames of %0d", port, words, step));
    return 0;
  end
  while (words > 0) begin
    automatic int size = words <= 192 ? words : (words - step >= 10 ? step : words - 10);
    void'(tb_rx_frame(port, kind, 8 * size - 20, 0));
    words -= size;
    frames++;
  end
  return frames;
endfunction

// Host buffers withheld while all four ports receive back to back until
// their buffers are full. Each port's first frame is its head frame, of
// which the core takes a few words before it needs host buffers, and those
// words are free again. Once they are known, each port is filled to exactly
// 193 or 192 free words, so the frame that starts there tests the room
// rule to the word. The buffer model and the test's own count must agree,
// and RX_FRAMES and RX_FULL_DROPS must match them before any buffer is
// granted. The kept frames must then arrive in order.
task automatic test_rx_full_all_ports();
  int head_words [4] = '{10, 192, 127, 193};
  int taken [4];
  int free_words [4];
  int kept [4];
  int dropped [4];
  int frames_before [4];
  int drops_before [4];
  tb_set("receive_hold", 1);
  wait_link();
  rss_random();
  rx_mark();
  for (int port = 0; port < 4; port++) begin
    reg_read(REG_RX_FRAMES + port, frames_before[port]);
    reg_read(REG_RX_FULL_DROPS + port, drops_before[port]);
  end
  tb_set("rx_predict_full", 1);

  // head frames
  void'(tb_rx_frame(0, RX_RANDOM, 60, 0));
  void'(tb_rx_frame(1, RX_TCP, 1514, 0));
  void'(tb_rx_frame(2, RX_TCP, 1000, 0));
  void'(tb_rx_frame(3, RX_UDP, 1522, RX_VLAN));
  `WAIT_UNTIL(tb_rx_get("rx_queued", 0) + tb_rx_get("rx_queued", 1) + tb_rx_get("rx_queued", 2) +
              tb_rx_get("rx_queued", 3) == 0, 100.0, "the head frames to be played")
  #5_000_000;
  for (int port = 0; port < 4; port++) begin
    taken[port] = int'(tb_rx_get("rx_taken", port));
    free_words[port] = 1024 - head_words[port] + taken[port];
    kept[port] = 1;
    note($sformatf("port %0d: the core took %0d words of the head frame, %0d words free", port, taken[port],
                   free_words[port]));
  end

  // port 0: shortest frames to exactly 193 free words, one more kept there,
  // and ten that find 183
  kept[0] += rx_fill(0, free_words[0] - 193, 10, RX_RANDOM);
  void'(tb_rx_frame(0, RX_RANDOM, 60, 0));
  kept[0]++;
  rx_frames(0, 10, RX_RANDOM, 60);
  dropped[0] = 10;

  // port 1: longest untagged frames to 192 free words, then a short frame
  // that would fit in them but finds one word less than a longest frame's room
  kept[1] += rx_fill(1, free_words[1] - 192, 192, RX_TCP);
  void'(tb_rx_frame(1, RX_TCP, 60, 0));
  rx_frames(1, 3, RX_UDP, 1514);
  dropped[1] = 4;

  // port 2: 127-word frames to 193 free words, then a longest tagged frame
  // that fills the buffer to its last word, and two that find none
  kept[2] += rx_fill(2, free_words[2] - 193, 127, RX_TCP);
  void'(tb_rx_frame(2, RX_UDP, 1522, RX_VLAN));
  kept[2]++;
  void'(tb_rx_frame(2, RX_TCP, 60, 0));
  void'(tb_rx_frame(2, RX_UDP, 200, 0));
  dropped[2] = 2;

  // port 3: frames with a bad FCS take no room, in the middle of the fill,
  // at 193 free words and at the single word left after the next frame
  kept[3] += rx_fill(3, 400, 192, RX_TCP);
  void'(tb_rx_frame(3, RX_TCP, 300, RX_BAD_FCS));
  kept[3] += rx_fill(3, free_words[3] - 193 - 400, 192, RX_TCP);
  void'(tb_rx_frame(3, RX_UDP, 1000, RX_BAD_FCS));
  void'(tb_rx_frame(3, RX_TCP, 1516, 0));
  kept[3]++;
  void'(tb_rx_frame(3, RX_UDP, 100, RX_BAD_FCS));
  void'(tb_rx_frame(3, RX_TCP, 60, 0));
  void'(tb_rx_frame(3, RX_UDP, 1522, RX_VLAN));
  dropped[3] = 2;

  `WAIT_UNTIL(tb_rx_get("rx_queued", 0) + tb_rx_get("rx_queued", 1) + tb_rx_get("rx_queued", 2) +
              tb_rx_get("rx_queued", 3) == 0, 400.0, "the frames to be played")
  #20_000_000;
  for (int port = 0; port < 4; port++) begin
    automatic int model_kept = int'(tb_rx_get("rx_predicted_kept", port));
    automatic int model_drops = int'(tb_rx_get("rx_predicted_drops", port));
    int frames;
    int drops;
    if (tb_rx_get("rx_delivered", port) != 0) fail($sformatf("port %0d delivered frames with no buffer granted", port));
    if (int'(tb_rx_get("rx_taken", port)) != taken[port])
      fail($sformatf("port %0d: the core took %0d words with no buffer granted, %0d after the head frame", port,
                     int'(tb_rx_get("rx_taken", port)), taken[port]));
    if (model_kept != kept[port] || model_drops != dropped[port])
      fail($sformatf("port %0d: buffer model keeps %0d and drops %0d, the test expects %0d and %0d", port,
                     model_kept, model_drops, kept[port], dropped[port]));
    reg_read(REG_RX_FRAMES + port, frames);
    reg_read(REG_RX_FULL_DROPS + port, drops);
    frames -= frames_before[port];
    drops -= drops_before[port];
    if (frames != model_kept || drops != model_drops)
      fail($sformatf("port %0d: RX_FRAMES rose by %0d and RX_FULL_DROPS by %0d, the buffer model gives %0d and %0d",
                     port, frames, drops, model_kept, model_drops));
    else
      note($sformatf("port %0d: %0d frames kept and %0d dropped for a full buffer, as the buffer model predicts",
                     port, frames, drops));
  end
  tb_set("rx_predict_full", 0);
  tb_set("receive_hold", 0);
  rx_check();

  // the buffers work again
  for (int port = 0; port < 4; port++) rx_frames(port, 6, RX_RANDOM, 1000);
  rx_check();
  end_checks();
endtask

// The PHYs held in reset after configuration give no RXC and do not answer
// MDIO, and work once phy_reset_n rises
task automatic test_phy_reset();
  int value;
  real released;
  wait_link();
  if (phy_reset_n !== 1'b0) fail("phy_reset_n is not low after configuration");
  for (int port = 0; port < 4; port++) begin
    reg_read(REG_PORT_STATUS + port, value);
    if (value[0] !== 1'b0) fail($sformatf("PORT_STATUS[%0d] shows RXC running from a PHY in reset", port));
  end
  mdio_read(PHY_ADDRESS[0], 2, value);
  if (value != 'hFFFF) fail($sformatf("a PHY in reset answered MDIO with 0x%04x", value));
  `WAIT_UNTIL(phy_reset_n === 1'b1, PHY_RESET_MS * 1000.0 + 500.0, "phy_reset_n to rise")
  released = $realtime / 1.0e9;
  note($sformatf("phy_reset_n rose at %0.4f ms", released));
  if (released < PHY_RESET_MS || released > PHY_RESET_MS + 0.01)
    fail($sformatf("phy_reset_n rose at %0.4f ms, expected %0.1f ms", released, PHY_RESET_MS));
  #20_000_000;
  rx_mark();
  rx_check_port_status();
  mdio_read(PHY_ADDRESS[0], 2, value);
  if (value != management.registers[0][2]) fail("PHY 0 does not answer MDIO after its reset");
  for (int port = 0; port < 4; port++) rx_frames(port, 4, RX_RANDOM, 500);
  rx_check();
  end_checks();
endtask

// Rates: every port receives at line rate while every port transmits at
// line rate, and nothing received is dropped.
localparam real RECEIVE_RATE_FRACTION = 0.99;

real link_words_start [7];

function automatic void link_words_mark();
  link_words_start[0] = tb_get("data_words");
  link_words_start[1] = tb_get("control_words");
  link_words_start[2] = now_ns();
  link_words_start[3] = tb_get("peer_frame_words");
  link_words_start[4] = tb_get("peer_other_words");
  link_words_start[5] = tb_get("peer_control_words");
  link_words_start[6] = tb_get("peer_idle_words");
endfunction

// share of each direction's words by kind
function automatic void link_words_report(string what);
  real words = (now_ns() - link_words_start[2]) / (20.0 / 3.0);
  $display("RATE %s host to card: %0.1f%% data packets, %0.1f%% control packets, %0.0f words with the window full",
           what, 100.0 * (tb_get("data_words") - link_words_start[0]) / words,
           100.0 * (tb_get("control_words") - link_words_start[1]) / words, tb_get("window_full_words"));
  $display("RATE %s card to host: %0.1f%% received-frame packets, %0.1f%% other data packets, %0.1f%% control packets, %0.1f%% idle",
           what, 100.0 * (tb_get("peer_frame_words") - link_words_start[3]) / words,
           100.0 * (tb_get("peer_other_words") - link_words_start[4]) / words,
           100.0 * (tb_get("peer_control_words") - link_words_start[5]) / words,
           100.0 * (tb_get("peer_idle_words") - link_words_start[6]) / words);
endfunction

task automatic test_rate_receive_full();
  int sends = 8;
  int frames = 370;
  wait_link();
  enable_ports();
  rss_random();
  rx_mark();
  rate_clear();
  rate_measuring = 1'b1;
  link_words_mark();
  for (int port = 0; port < 4; port++) rx_frames(port, frames, RX_TCP, 1514);
  for (int i = 0; i < sends; i++) load_ports(65536);
  `WAIT_UNTIL(tb_get("completions") >= sends * 4 - 8, sends * 1000.0, "the sends")
  link_words_report("64 KB sends with receive");
  settle(sends * 1000.0);
  rx_settle(2000.0);
  rate_measuring = 1'b0;
  rate_report("64 KB sends with receive", 1.0 - LINE_RATE_TOLERANCE);
  tb_rx_rate_report(RECEIVE_RATE_FRACTION);
  rx_check();
  end_checks();
endtask

task automatic test_rate_receive_small();
  int sends = 320;
  int frames = 5800;
  wait_link();
  for (int queue = 0; queue < 16; queue++) config_queue(queue, queue % 4, 1);
  rss_random();
  rx_mark();
  rate_clear();
  rate_measuring = 1'b1;
  link_words_mark();
  for (int port = 0; port < 4; port++) rx_frames(port, frames, RX_RANDOM, 60);
  for (int i = 0; i < sends; i++)
    for (int port = 0; port < 4; port++) void'(send(port + 4 * (i % 4), 1460, 1460, 54));
  `WAIT_UNTIL(tb_get("completions") >= sends * 4 - 64, sends * 20.0, "the sends")
  link_words_report("one-segment sends with 64-byte receive");
  settle(sends * 20.0);
  rx_settle(2000.0);
  rate_measuring = 1'b0;
  rate_report("one-segment sends with 64-byte receive", 1.0 - LINE_RATE_TOLERANCE);
  tb_rx_rate_report(RECEIVE_RATE_FRACTION);
  rx_check();
  end_checks();
endtask

// Variant B's tunnel path at line rate. A 104-byte tunnel template (outer
// Ethernet, IPv4 and UDP, an 8-byte tunnel header, inner Ethernet, IPv4 and
// TCP) with 1,410-byte segments gives 1,514-byte frames, as variant A's
// 54-byte template with 1,460-byte segments does.
localparam int TUNNEL_TEMPLATE = 104;
localparam int TUNNEL_SEGMENT = 1410;

// receive on every port and the monitors armed, before the sends are posted
task automatic rate_receive_start(int frames, int length);
  rss_random();
  rx_mark();
  rate_clear();
  rate_measuring = 1'b1;
  link_words_mark();
  for (int port = 0; port < 4; port++)
    for (int i = 0; i < frames; i++)
      void'(tb_rx_frame(port, RX_RANDOM, length > 0 ? length : random_range(60, 1514), 0));
endtask

task automatic rate_receive_finish(string what, int completions, real limit_us);
  `WAIT_UNTIL(tb_get("completions") >= completions, limit_us, "the sends")
  link_words_report(what);
  settle(limit_us);
  rx_settle(2000.0);
  rate_measuring = 1'b0;
  rate_report(what, 1.0 - LINE_RATE_TOLERANCE);
  tb_rx_rate_report(RECEIVE_RATE_FRACTION);
  rx_check();
endtask

task automatic test_rate_tunnel_receive_full();
  int sends = 8;
  wait_link();
  enable_ports();
  rate_receive_start(370, 1514);
  for (int i = 0; i < sends; i++)
    for (int queue = 0; queue < 4; queue++) void'(send(queue, 65536, TUNNEL_SEGMENT, TUNNEL_TEMPLATE, 1));
  rate_receive_finish("64 KB tunnel sends with receive", sends * 4 - 8, sends * 1000.0);
  for (int port = 0; port < 4; port++)
    if (rate_full_frames[port] < sends * 46)
      fail($sformatf("port %0d sent %0d full-size frames, expected %0d", port, rate_full_frames[port], sends * 46));
  end_checks();
endtask

// one-segment sends on four queues a port, with 64-byte frames received
task automatic rate_one_segment_receive(string what, int segment, int template_length, int tunnel);
  int sends = 320;
  wait_link();
  for (int queue = 0; queue < 16; queue++) config_queue(queue, queue % 4, 1);
  rate_receive_start(5800, 60);
  for (int i = 0; i < sends; i++)
    for (int port = 0; port < 4; port++)
      void'(send(port + 4 * (i % 4), segment, segment, template_length, tunnel));
  rate_receive_finish(what, sends * 4 - 64, sends * 20.0);
  end_checks();
endtask

task automatic test_rate_tunnel_receive_small();
  rate_one_segment_receive("one-segment tunnel sends with 64-byte receive", TUNNEL_SEGMENT, TUNNEL_TEMPLATE, 1);
endtask

// The longest template that variant B takes leaves 1,262 bytes of segment
// in a 1,518-byte frame before FCS. Each send loads 32 template words through
// the port's store slot and patches inner and outer headers over 256 bytes.
task automatic test_rate_template_256();
  rate_one_segment_receive("one-segment 256-byte tunnel templates with 64-byte receive", 1262, 256, 1);
endtask

// Plain and tunneled sends, 64 KB and one-segment, leave every port in
// turn, while every port receives frames of random length back to back.
// Queues p, p + 4, p + 8 and p + 12 of port p carry plain 64 KB sends,
// tunneled 64 KB sends, plain one-segment sends and tunneled one-segment
// sends. The one-segment queues finish first, so that the tail runs on the
// 64 KB queues, which keep a port busy from one queue.
task automatic test_rate_mixed();
  wait_link();
  for (int queue = 0; queue < 16; queue++) config_queue(queue, queue % 4, 1);
  rate_receive_start(650, 0);
  for (int i = 0; i < 40; i++)
    for (int port = 0; port < 4; port++) begin
      if (i < 3) begin
        void'(send(port, 65536, 1460, 54));
        void'(send(port + 4, 65536, TUNNEL_SEGMENT, TUNNEL_TEMPLATE, 1));
      end
      void'(send(port + 8, 1460, 1460, 54));
      void'(send(port + 12, TUNNEL_SEGMENT, TUNNEL_SEGMENT, TUNNEL_TEMPLATE, 1));
    end
  rate_receive_finish("plain and tunnel sends with receive", 4 * (2 * 3 + 2 * 40) - 16, 8000.0);
  for (int port = 0; port < 4; port++) begin
    automatic int changes = int'(tb_rx_get("tx_kind_changes", port));
    $display("RATE plain and tunnel sends port %0d: %0d of %0d frames follow a frame of the other kind", port,
             changes, rate_frames[port]);
    if (changes < rate_frames[port] / 4)
      fail($sformatf("port %0d: plain and tunnel frames alternated only %0d times", port, changes));
  end
  end_checks();
endtask
