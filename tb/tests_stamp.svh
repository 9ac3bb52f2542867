// Hardware clock, time stamp and plain frame tests

// receive frames at the card-to-host worst case with the three-word record,
// and every send stamped, as the budget allows (Specification, Budgets),
// unless +peak_length or +stamp_every give other figures
localparam int RX_PEAK_LENGTH = 61;
localparam int STAMP_RATE_EVERY = 1;

// clock registers

// A read of TIME_NANOSECONDS captures the time, and the other parts follow it.
task automatic clock_read(output longint seconds, output int nanoseconds);
  int ids [4];
  ids[0] = tb_reg_read(REG_TIME_NANOSECONDS);
  ids[1] = tb_reg_read(REG_TIME_FRACTION);
  ids[2] = tb_reg_read(REG_TIME_SECONDS_LOW);
  ids[3] = tb_reg_read(REG_TIME_SECONDS_HIGH);
  foreach (ids[i]) `WAIT_UNTIL(tb_op_done(ids[i]) != 0, 300.0, "a read of the captured time")
  nanoseconds = tb_op_value(ids[0]);
  seconds = {longint'(tb_op_value(ids[3]) & 'hFFFF), 32'(tb_op_value(ids[2]))};
endtask

function automatic longint nanoseconds_between(longint seconds_a, int nanoseconds_a, longint seconds_b,
                                               int nanoseconds_b);
  return (seconds_b - seconds_a) * 64'd1_000_000_000 + longint'(nanoseconds_b - nanoseconds_a);
endfunction

task automatic clock_set(longint seconds, int nanoseconds);
  reg_write(REG_TIME_SET_SECONDS_HIGH, int'(seconds >> 32));
  reg_write(REG_TIME_SET_SECONDS_LOW, int'(seconds));
  reg_write(REG_TIME_SET_NANOSECONDS, nanoseconds);
  reg_write(REG_TIME_COMMAND, 1);
endtask

task automatic clock_step(int nanoseconds);
  reg_write(REG_TIME_STEP, nanoseconds);
  reg_write(REG_TIME_COMMAND, 2);
endtask

// receive stamps on, the PHY models' latencies, and a reading of the clock
task automatic stamps_on(int rx_latency = PHY_RX_LATENCY_NS, int tx_latency = PHY_TX_LATENCY_NS);
  longint seconds;
  int nanoseconds;
  reg_write(REG_TIME_CONTROL, 1);
  for (int port = 0; port < 4; port++) begin
    reg_write(REG_RX_LATENCY + port, rx_latency);
    reg_write(REG_TX_LATENCY + port, tx_latency);
  end
  clock_read(seconds, nanoseconds);
endtask

function automatic int stamp_count(string what);
  return int'(tb_stamp_get(what, 0));
endfunction

task automatic wait_stamps(real limit_us = 1000.0);
  `WAIT_UNTIL(stamp_count("stamps_pending") == 0, limit_us, "the transmit stamps of completed sends")
endtask

// at least this many stamps of a kind were checked since the mark
task automatic expect_stamps(string what, int earlier, int least);
  automatic int now_count = stamp_count(what);
  if (now_count - earlier < least)
    fail($sformatf("%0d %s since the mark, expected at least %0d", now_count - earlier, what, least));
  else note($sformatf("%0d %s", now_count - earlier, what));
endtask

function automatic int stamped_send(int queue, int length, int segment = 1460, int template_length = 54,
                                    int options = 0);
  return send(queue, length, segment, template_length, 0, options | SEND_STAMP);
endfunction

function automatic int plain_send(int queue, int kind, int stamp, int template_length = 0, int payload_length = 0,
                                  int options = 0);
  return tb_post_plain(queue, kind, template_length, payload_length, options | (stamp ? SEND_STAMP : 0));
endfunction

// stamped sends of every kind on every port
task automatic stamped_mix(int rounds);
  for (int round = 0; round < rounds; round++)
    for (int port = 0; port < 4; port++) begin
      void'(stamped_send(port, random_range(1, 1460)));
      void'(stamped_send(port, random_range(1500, 4000), random_range(256, 1460), 54, SEND_UDP));
      void'(plain_send(port, PLAIN_SYNC, 1));
      void'(plain_send(port, PLAIN_PDELAY_REQ, 1));
      void'(plain_send(port, PLAIN_PTP_UDP, 1));
    end
endtask

// tests

task automatic test_stamp_registers();
  longint seconds [2];
  int     nanoseconds [2];
  longint elapsed;
  int     value;
  wait_link();
  expect_reg(REG_VERSION, VERSION_1_2);

  // reset values
  expect_reg(REG_TIME_CONTROL, 0);
  expect_reg(REG_TIME_FRACTION, 0);
  expect_reg(REG_TIME_SECONDS_LOW, 0);
  expect_reg(REG_TIME_SECONDS_HIGH, 0);
  expect_reg(REG_TIME_SET_NANOSECONDS, 0);
  expect_reg(REG_TIME_SET_SECONDS_LOW, 0);
  expect_reg(REG_TIME_SET_SECONDS_HIGH, 0);
  expect_reg(REG_TIME_STEP, 0);
  expect_reg(REG_TIME_INCREMENT, INCREMENT_NOMINAL);
  for (int port = 0; port < 4; port++) begin
    expect_reg(REG_RX_LATENCY + port, 0);
    expect_reg(REG_TX_LATENCY + port, 0);
  end

  // read and write fields
  reg_write(REG_TIME_CONTROL, 1);
  expect_reg(REG_TIME_CONTROL, 1, 1);
  reg_write(REG_TIME_CONTROL, 0);
  expect_reg(REG_TIME_CONTROL, 0, 1);
  reg_write(REG_TIME_SET_NANOSECONDS, 'h2AAA_AAAA);
  expect_reg(REG_TIME_SET_NANOSECONDS, 'h2AAA_AAAA, 'h3FFF_FFFF);
  reg_write(REG_TIME_SET_SECONDS_LOW, 'hA5A5_5A5A);
  expect_reg(REG_TIME_SET_SECONDS_LOW, 'hA5A5_5A5A);
  reg_write(REG_TIME_SET_SECONDS_HIGH, 'h0000_C3C3);
  expect_reg(REG_TIME_SET_SECONDS_HIGH, 'h0000_C3C3, 'hFFFF);
  reg_write(REG_TIME_STEP, -'d999_999_999);
  expect_reg(REG_TIME_STEP, -'d999_999_999);
  reg_write(REG_TIME_INCREMENT, INCREMENT_PLUS_1000_PPM);
  expect_reg(REG_TIME_INCREMENT, INCREMENT_PLUS_1000_PPM);
  reg_write(REG_TIME_INCREMENT, INCREMENT_NOMINAL);
  for (int port = 0; port < 4; port++) begin
    reg_write(REG_RX_LATENCY + port, 'h1111 * (port + 1));
    reg_write(REG_TX_LATENCY + port, 'hF0F0 - port);
    expect_reg(REG_RX_LATENCY + port, 'h1111 * (port + 1), 'hFFFF);
    expect_reg(REG_TX_LATENCY + port, 'hF0F0 - port, 'hFFFF);
    reg_write(REG_RX_LATENCY + port, 0);
    reg_write(REG_TX_LATENCY + port, 0);
  end

  // captures 20 us apart
  clock_read(seconds[0], nanoseconds[0]);
  #20_000_000;
  clock_read(seconds[1], nanoseconds[1]);
  elapsed = nanoseconds_between(seconds[0], nanoseconds[0], seconds[1], nanoseconds[1]);
  note($sformatf("captures %0d ns apart after 20 us", elapsed));
  if (elapsed < 19_000 || elapsed > 22_000) fail($sformatf("two captures 20 us apart differ by %0d ns", elapsed));

  // a set near the top of the 48-bit seconds, read back
  clock_set(64'hFFFF_FFFF_FFFE, 999_999_000);
  clock_read(seconds[0], nanoseconds[0]);
  elapsed = nanoseconds_between(64'hFFFF_FFFF_FFFE, 999_999_000, seconds[0], nanoseconds[0]);
  if (elapsed < 0 || elapsed > 5_000) fail($sformatf("the time read %0d ns after a set, expected 0 to 5 us", elapsed));

  // steps: the host's copy of the clock checks every later capture
  clock_step(123_456_789);
  clock_read(seconds[1], nanoseconds[1]);
  elapsed = nanoseconds_between(seconds[0], nanoseconds[0], seconds[1], nanoseconds[1]);
  if (elapsed < 123_456_789 || elapsed > 123_456_789 + 8_000)
    fail($sformatf("a step of 123,456,789 ns moved the captured time by %0d ns", elapsed));
  clock_step(-999_999_999);
  clock_step(999_999_999);
  clock_set(7, 999_999_990);
  clock_read(seconds[0], nanoseconds[0]);
  if (seconds[0] != 8 && !(seconds[0] == 7 && nanoseconds[0] >= 999_999_990))
    fail($sformatf("after a set to 7 s 999,999,990 ns the clock reads %0d s %0d ns", seconds[0], nanoseconds[0]));

  // commands that the card must ignore
  reg_write(REG_TIME_COMMAND, 3);
  reg_write(REG_TIME_SET_NANOSECONDS, 1_000_000_000);
  reg_write(REG_TIME_COMMAND, 1);
  reg_write(REG_TIME_STEP, 1_000_000_000);
  reg_write(REG_TIME_COMMAND, 2);
  reg_write(REG_TIME_STEP, -1_000_000_000);
  reg_write(REG_TIME_COMMAND, 2);
  reg_write(REG_TIME_COMMAND, 0);
  clock_read(seconds[1], nanoseconds[1]);
  elapsed = nanoseconds_between(seconds[0], nanoseconds[0], seconds[1], nanoseconds[1]);
  if (elapsed < 0 || elapsed > 100_000) fail($sformatf("ignored commands moved the clock by %0d ns", elapsed));
  reg_read(REG_TIME_FRACTION, value);

  // steps across a second, forward then back
  clock_set(41, 600_000_000);
  clock_step(500_000_000);
  clock_read(seconds[0], nanoseconds[0]);
  if (seconds[0] != 42 || nanoseconds[0] < 100_000_000 || nanoseconds[0] > 100_020_000)
    fail($sformatf("a step of 500,000,000 ns from 41 s 600,000,000 ns reads %0d s %0d ns", seconds[0],
                   nanoseconds[0]));
  clock_step(-500_000_000);
  clock_read(seconds[1], nanoseconds[1]);
  if (seconds[1] != 41 || nanoseconds[1] < 600_000_000 || nanoseconds[1] > 600_040_000)
    fail($sformatf("a step of -500,000,000 ns from 42 s %0d ns reads %0d s %0d ns", nanoseconds[0], seconds[1],
                   nanoseconds[1]));

  note($sformatf("%0d captures checked against the host's clock", stamp_count("captures_checked")));
  if (stamp_count("captures_checked") != 8)
    fail($sformatf("%0d captures checked, the test made 8", stamp_count("captures_checked")));
  end_checks();
endtask

// Receive stamps off give the two-word record of version 1.1, then every
// frame and every stamped send is stamped with the PHY latencies programmed.
task automatic test_stamp_traffic();
  int stamps_start;
  int sends_start;
  int plain_start;
  longint seconds;
  int nanoseconds;
  wait_link();
  enable_ports();
  rss_random();

  // the record of version 1.1
  rx_mark();
  for (int port = 0; port < 4; port++) begin
    rx_frames(port, 4, RX_RANDOM, 60);
    rx_frames(port, 2, RX_RANDOM, 1514);
    rx_frames(port, 2, RX_TCP, 333, RX_VLAN);
  end
  rx_check();
  if (stamp_count("records_stamped") != 0) fail("three-word records with TIME_CONTROL clear");
  if (stamp_count("records_plain") < 32) fail("fewer two-word records than frames");

  stamps_on();
  clock_set(100, 0);
  clock_read(seconds, nanoseconds);
  stamps_start = stamp_count("rx_stamps_checked");
  sends_start = stamp_count("stamps_taken");
  plain_start = stamp_count("records_plain");
  rx_mark();
  for (int round = 0; round < (full_set ? 20 : 4); round++) begin
    for (int port = 0; port < 4; port++) begin
      rx_frames(port, 3, RX_RANDOM, random_range(60, 1514), random_range(0, 1) ? RX_VLAN : 0);
      rx_frames(port, 1, RX_UDP, 60);
      rx_frames(port, 1, RX_TCP, 1514);
    end
    stamped_mix(1);
    #(random_range(5, 30) * 1_000_000);
  end
  settle(2000.0);
  wait_stamps();
  rx_check();
  expect_stamps("rx_stamps_checked", stamps_start, (full_set ? 20 : 4) * 20);
  expect_stamps("stamps_taken", sends_start, (full_set ? 20 : 4) * 20);
  if (stamp_count("records_plain") != plain_start)
    fail($sformatf("%0d two-word records with TIME_CONTROL set", stamp_count("records_plain") - plain_start));
  end_checks();
endtask

// frames across a second's rollover, the top of the 32-bit seconds, steps
// and sets in mid-traffic, and latency writes in mid-traffic
task automatic test_stamp_rollover();
  int earlier [2];
  longint seconds;
  int nanoseconds;
  wait_link();
  enable_ports();
  stamps_on();
  earlier[0] = stamp_count("rx_stamps_checked");
  earlier[1] = stamp_count("stamps_taken");
  rx_mark();
  tb_rx_background('hF, 150);

  clock_set(7, 999_960_000);
  clock_read(seconds, nanoseconds);
  repeat (8) begin
    stamped_mix(1);
    #10_000_000;
  end

  clock_set(64'h0000_FFFF_FFFF, 999_970_000);
  clock_read(seconds, nanoseconds);
  repeat (6) begin
    stamped_mix(1);
    #10_000_000;
  end

  // steps and a set while frames flow, each landing anywhere in its window
  clock_step(500_000_000);
  stamped_mix(1);
  clock_step(-999_999_999);
  stamped_mix(1);
  clock_read(seconds, nanoseconds);
  if (seconds != 64'h0000_FFFF_FFFF)
    fail($sformatf("a step back across the top of the 32-bit seconds reads %0d s", seconds));
  clock_step(999_999_999);
  stamped_mix(1);
  clock_read(seconds, nanoseconds);
  if (seconds != 64'h0001_0000_0000)
    fail($sformatf("a step forward across the top of the 32-bit seconds reads %0d s", seconds));
  clock_step(1);
  clock_set(3, 999_999_500);
  stamped_mix(1);
  clock_read(seconds, nanoseconds);
  reg_write(REG_RX_LATENCY + 1, 100);
  reg_write(REG_TX_LATENCY + 2, 0);
  repeat (4) begin
    stamped_mix(1);
    #10_000_000;
  end
  tb_rx_background(0, 0);
  settle(2000.0);
  wait_stamps();
  rx_check();
  expect_stamps("rx_stamps_checked", earlier[0], 100);
  expect_stamps("stamps_taken", earlier[1], 300);
  end_checks();
endtask

// +-1,000 ppm for 10 ms each, with stamps and captures throughout
task automatic test_stamp_increment();
  int      increments [2] = '{INCREMENT_PLUS_1000_PPM, INCREMENT_MINUS_1000_PPM};
  real     rates [2] = '{1.001, 0.999};
  longint  seconds [2];
  int      nanoseconds [2];
  real     host_ns [2];
  real     ratio;
  int      earlier [2];
  wait_link();
  enable_ports();
  stamps_on();
  earlier[0] = stamp_count("rx_stamps_checked");
  earlier[1] = stamp_count("stamps_taken");
  rx_mark();
  tb_rx_background('hF, 3000);
  foreach (increments[k]) begin
    reg_write(REG_TIME_INCREMENT, increments[k]);
    #1_000_000;
    host_ns[0] = now_ns();
    clock_read(seconds[0], nanoseconds[0]);
    for (int ms = 0; ms < 10; ms++) begin
      for (int i = 0; i < 5; i++) begin
        void'(plain_send(random_range(0, 3), PLAIN_SYNC, 1));
        #200_000_000;
      end
      clock_read(seconds[1], nanoseconds[1]);
    end
    host_ns[1] = now_ns();
    ratio = real'(nanoseconds_between(seconds[0], nanoseconds[0], seconds[1], nanoseconds[1])) / (host_ns[1] - host_ns[0]);
    note($sformatf("increment 0x%08x: the clock ran %0.7f times the testbench's time over %0.2f ms", increments[k],
                   ratio, (host_ns[1] - host_ns[0]) / 1.0e6));
    // the reads' windows (under 1 us) and clk25 (within 100 ppm) bound the ratio
    if (ratio < rates[k] - 1.2e-4 || ratio > rates[k] + 1.2e-4)
      fail($sformatf("increment 0x%08x gives a rate of %0.7f, expected %0.4f", increments[k], ratio, rates[k]));
  end
  reg_write(REG_TIME_INCREMENT, INCREMENT_NOMINAL);
  tb_rx_background(0, 0);
  settle(2000.0);
  wait_stamps();
  rx_check();
  expect_stamps("rx_stamps_checked", earlier[0], 200);
  expect_stamps("stamps_taken", earlier[1], 90);
  end_checks();
endtask

// Plain frame sends on every port, stamped PTP messages among them, and
// every validity rule of Interface, Plain frames, broken once.
task automatic test_stamp_plain();
  int earlier;
  int invalid;
  int disabled;
  wait_link();
  enable_ports();
  config_queue(4, 0, 0);
  stamps_on();
  earlier = stamp_count("stamps_taken");
  for (int port = 0; port < 4; port++) begin
    void'(plain_send(port, PLAIN_SYNC, 1));
    void'(plain_send(port, PLAIN_PDELAY_REQ, 1));
    void'(plain_send(port, PLAIN_PTP_UDP, 1));
    void'(plain_send(port, PLAIN_ARP, 0));
    void'(plain_send(port, PLAIN_IPV6, 0, 54, 300));
    void'(plain_send(port, PLAIN_IPV6, 1, 14, 1000));
    void'(plain_send(port, PLAIN_RAW, 0, 14, 1));
    void'(plain_send(port, PLAIN_RAW, 1, VARIANT_B ? 256 : 128, 1518 - (VARIANT_B ? 256 : 128)));
    void'(plain_send(port, PLAIN_RAW, 0, 60, 1458));
    // a plain send between segmented ones on the same queue
    void'(stamped_send(port, 3000, 1000));
    void'(plain_send(port, PLAIN_SYNC, 1));
  end

  // invalid plain sends: status 3 and no stamp, stamped or not
  invalid = 0;
  void'(plain_send(0, PLAIN_RAW, 1, 13, 100)); invalid++;
  void'(plain_send(1, PLAIN_RAW, 1, VARIANT_B ? 257 : 129, 100)); invalid++;
  void'(plain_send(2, PLAIN_RAW, 1, 14, 1505)); invalid++;
  void'(plain_send(3, PLAIN_RAW, 1, 100, 1419)); invalid++;
  void'(plain_send(0, PLAIN_RAW, 1, 60, 100, SEND_UDP)); invalid++;
  void'(plain_send(1, PLAIN_RAW, 1, 60, 100, SEND_TUNNEL_BIT)); invalid++;
  // a disabled queue: status 4 and no stamp
  disabled = plain_send(4, PLAIN_SYNC, 1);
  // and good ones after them on the same queues
  for (int port = 0; port < 4; port++) void'(plain_send(port, PLAIN_SYNC, 1));
  settle(2000.0);
  wait_stamps();
  expect_reg(REG_INVALID_DESCRIPTORS, invalid + 1);
  expect_stamps("stamps_taken", earlier, 4 * 8);
  if (stamp_count("plain_frames") < 4 * 11) fail($sformatf("%0d plain frames at the pins", stamp_count("plain_frames")));
  end_checks();
endtask

// T1: stamped sends queued behind full frames on every port when lock is
// lost, at random points and again inside the flush. No stamp of a send
// from earlier the loss may come after it.
task automatic test_stamp_lock_loss();
  int rounds = full_set ? 8 : 3;
  wait_link();
  enable_ports();
  stamps_on();
  for (int round = 0; round < rounds; round++) begin
    for (int port = 0; port < 4; port++) begin
      void'(send(port, 20 * 1460, 1460, 54));
      void'(plain_send(port, PLAIN_SYNC, 1));
      void'(stamped_send(port, 100));
      void'(plain_send(port, PLAIN_PDELAY_REQ, 1));
    end
    #(random_range(20, 250) * 1_000_000);
    note($sformatf("round %0d: host restarts training", round));
    tb_set("drop_lock", 1);
    if (round % 2 == 1) begin
      // again while the card is still flushing
      #(random_range(100, 2000) * 1_000);
      note("host restarts training again, inside the flush");
      tb_set("drop_lock", 1);
    end
    wait_link(2500.0);
    for (int port = 0; port < 4; port++) begin
      void'(plain_send(port, PLAIN_SYNC, 1));
      void'(stamped_send(port, 1460));
    end
    settle(3000.0);
    wait_stamps();
  end
  note($sformatf("%0d stamped sends, %0d stamps taken, %0d stamp packets", stamp_count("stamped_sends"),
                 stamp_count("stamps_taken"), stamp_count("stamp_packets")));
  end_checks();
endtask

// T4: stamped 60-byte frames at line rate on every port while the host
// holds its acknowledgements for 50 us. Every stamp must come.
task automatic test_stamp_backpressure();
  int earlier;
  int sends = full_set ? 400 : 120;
  wait_link();
  for (int queue = 0; queue < 32; queue++) config_queue(queue, queue % 4, 1);
  earlier = stamp_count("stamps_taken");
  for (int i = 0; i < sends; i++)
    for (int port = 0; port < 4; port++) void'(stamped_send(port + 4 * (i % 8), 6, 1460, 54));
  wait_frames(40, 500.0);
  tb_set("hold_acks", 1);
  #50_000_000;
  tb_set("hold_acks", 0);
  settle(5000.0);
  wait_stamps(2000.0);
  expect_stamps("stamps_taken", earlier, sends * 4);
  note($sformatf("card replays seen by the host: %0.0f", tb_get("card_replays")));
  end_checks();
endtask

// T5: fragments of 1 to 10 bytes behind 0 to 7 preamble bytes close ahead
// of good frames, good frames with short preambles, and RXC stopped at
// every cycle of the capture handshake. Every stamp is right or, near a
// fragment or stop, marked invalid.
task automatic test_stamp_fragments();
  int earlier [2];
  int stops = full_set ? 64 : 40;
  // stops in the first two bytes are rxc_stop_first_bytes's
  int first_stop = 2;
  wait_link();
  enable_ports();
  rss_random();
  stamps_on();
  earlier[0] = stamp_count("rx_stamps_checked");
  earlier[1] = stamp_count("rx_stamps_invalid");
  rx_mark();
  for (int round = 0; round < (full_set ? 40 : 12); round++)
    for (int port = 0; port < 4; port++) begin
      tb_rx_fragment(port, random_range(1, 10), random_range(0, 7), random_range(0, 3) == 0);
      rx_event(port, RXE_GAP, random_range(1, 12));
      void'(tb_rx_frame(port, RX_RANDOM, random_range(60, 300), 0));
      rx_event(port, RXE_PREAMBLE, random_range(0, 7));
      rx_event(port, RXE_GAP, 12);
      void'(tb_rx_frame(port, RX_UDP, 60, 0));
    end
  rx_check();

  // RXC stops k cycles after a frame's delimiter, then a good frame follows
  for (int k = first_stop; k < stops; k++) begin
    automatic int port = k % 4;
    void'(tb_rx_frame(port, RX_TCP, 200, 0));
    rx_event(port, RXE_STOP_AT, k, 2000);
    // the first frame after a restart may be lost in the port's abort
    void'(tb_rx_frame(port, RX_RANDOM, 64, 0));
    rx_event(port, RXE_MAY_VANISH, 0);
    rx_frames(port, 2, RX_RANDOM, 64);
  end
  rx_check();
  note($sformatf("%0d stamps checked, %0d marked invalid (%0d near a fragment or stop)",
                 stamp_count("rx_stamps_checked") - earlier[0], stamp_count("rx_stamps_invalid") - earlier[1],
                 stamp_count("rx_stamps_invalid_allowed")));
  expect_stamps("rx_stamps_checked", earlier[0], 100);
  end_checks();
endtask

// RXC stops right after the delimiter or one byte later, on every port. The
// cut frames are counted once each in RX_CLOCK_DROPS (Interface, Receive
// counters) and the frames after the restart are stamped.
task automatic test_rxc_stop_first_bytes();
  wait_link();
  enable_ports();
  stamps_on();
  rx_mark();
  for (int k = 0; k < 2; k++)
    for (int port = 0; port < 4; port++) begin
      void'(tb_rx_frame(port, RX_TCP, 200, 0));
      rx_event(port, RXE_STOP_AT, k, 2000);
      void'(tb_rx_frame(port, RX_RANDOM, 64, 0));
      rx_event(port, RXE_MAY_VANISH, 0);
      rx_frames(port, 2, RX_RANDOM, 64);
    end
  rx_check();
  end_checks();
endtask

// Receive at the card-to-host peak length with the three-word record on all
// four ports at line rate, while every port sends one-segment sends, every
// one stamped unless +stamp_every asks for one in N.
task automatic test_rate_stamp_peak();
  int sends = 320;
  int frames;
  int length = RX_PEAK_LENGTH;
  int every = STAMP_RATE_EVERY;
  void'($value$plusargs("peak_length=%d", length));
  void'($value$plusargs("stamp_every=%d", every));
  frames = int'(4.0e6 / ((length + 24) * 8.0));
  wait_link();
  for (int queue = 0; queue < 16; queue++) config_queue(queue, queue % 4, 1);
  stamps_on();
  note($sformatf("receive frames of %0d bytes, one send in %0d stamped", length, every));
  rss_random();
  rx_mark();
  rate_clear();
  rate_measuring = 1'b1;
  link_words_mark();
  for (int port = 0; port < 4; port++) rx_frames(port, frames, RX_RANDOM, length);
  for (int i = 0; i < sends; i++)
    for (int port = 0; port < 4; port++)
      void'(send(port + 4 * (i % 4), 1460, 1460, 54, 0, (i * 4 + port) % every == 0 ? SEND_STAMP : 0));
  `WAIT_UNTIL(tb_get("completions") >= sends * 4 - 64, sends * 20.0, "the sends")
  link_words_report("one-segment sends, stamped in part, with receive at the peak length");
  settle(sends * 20.0);
  rx_settle(2000.0);
  wait_stamps();
  rate_measuring = 1'b0;
  rate_report("one-segment sends with receive at the peak length", 1.0 - LINE_RATE_TOLERANCE);
  tb_rx_rate_report(RECEIVE_RATE_FRACTION);
  rx_check();
  end_checks();
endtask

// A core reset brings the increment back to nominal, whatever the last
// command before it was.
task automatic test_stamp_core_reset();
  longint seconds [2];
  int     nanoseconds [2];
  real    host_ns [2];
  real    drift;
  int     pll;
  wait_link();
  reg_write(REG_TIME_INCREMENT, INCREMENT_PLUS_1000_PPM);
  pll = ecp5_sim_pkg::pll_find_vco(750.0);
  if (pll < 0) begin
    fail("no PLL with a 750 MHz VCO, so no core PLL to unlock");
    return;
  end

  note("core PLL loses lock");
  tb_set("ack_deadline_ns", now_ns() + 2000.0);
  tb_set("cut_window_ns", 4000.0);
  ecp5_sim_pkg::pll_force_unlock[pll] = 1'b1;
  #2_000_000;
  ecp5_sim_pkg::pll_force_unlock[pll] = 1'b0;
  wait_link(3000.0);
  expect_reg(REG_TIME_INCREMENT, INCREMENT_NOMINAL);

  // captures 4 ms apart at the nominal rate, where +1,000 ppm adds 4 us
  host_ns[0] = now_ns();
  clock_read(seconds[0], nanoseconds[0]);
  #4_000_000_000;
  host_ns[1] = now_ns();
  clock_read(seconds[1], nanoseconds[1]);
  drift = real'(nanoseconds_between(seconds[0], nanoseconds[0], seconds[1], nanoseconds[1])) -
          (host_ns[1] - host_ns[0]);
  note($sformatf("after the core reset the clock gained %0.1f ns in %0.2f ms", drift,
                 (host_ns[1] - host_ns[0]) / 1.0e6));
  if (drift < -2_000.0 || drift > 2_000.0)
    fail($sformatf("after a core reset the clock gained %0.1f ns in 4 ms, expected under 2 us", drift));
  end_checks();
endtask

function automatic bit is_stamp_test(string name);
  case (name)
    "stamp_registers", "stamp_traffic", "stamp_rollover", "stamp_increment", "stamp_plain", "stamp_lock_loss",
    "stamp_backpressure", "stamp_fragments", "stamp_mark_delay", "stamp_core_reset", "rate_stamp_peak",
    "rxc_stop_first_bytes": return 1'b1;
    default: return 1'b0;
  endcase
endfunction

task automatic run_stamp_test(string name);
  case (name)
    "stamp_registers":    test_stamp_registers();
    "stamp_traffic":      test_stamp_traffic();
    "stamp_mark_delay":   test_stamp_traffic();
    "stamp_rollover":     test_stamp_rollover();
    "stamp_increment":    test_stamp_increment();
    "stamp_plain":        test_stamp_plain();
    "stamp_lock_loss":    test_stamp_lock_loss();
    "stamp_backpressure": test_stamp_backpressure();
    "stamp_fragments":    test_stamp_fragments();
    "stamp_core_reset":   test_stamp_core_reset();
    "rate_stamp_peak":    test_rate_stamp_peak();
    "rxc_stop_first_bytes": test_rxc_stop_first_bytes();
  endcase
endtask
