// Directed tests of the top-level testbench, included in tb_top

string test_name = "";
bit    full_set = 1'b0;
bit    selftest = 1'b0;
bit    netlist = 1'b0;
real   timeout_us = 4000.0;
int    id_register = 0;

`define WAIT_UNTIL(CONDITION, LIMIT_US, WHAT) \
  begin \
    automatic real wait_limit = $realtime + (LIMIT_US) * 1.0e6; \
    while (!(CONDITION)) begin \
      if ($realtime > wait_limit) begin \
        tb_fail($sformatf("time-out after %0.0f us waiting for %s", real'(LIMIT_US), WHAT)); \
        finish(); \
      end \
      #20_000; \
    end \
  end

// common tasks

function automatic void fail(string message);
  tb_fail(message);
endfunction

function automatic void note(string message);
  tb_note(message);
endfunction

function automatic real now_ns();
  return $realtime / 1000.0;
endfunction

task automatic wait_link(real limit_us = 400.0);
  `WAIT_UNTIL(tb_link_up() != 0, limit_us, "link-up")
endtask

task automatic reg_write(int address, int data);
  automatic int id = tb_reg_write(address, data);
  `WAIT_UNTIL(tb_op_done(id) != 0, 300.0, $sformatf("the write of register 0x%03x", address))
endtask

task automatic reg_read(int address, output int value);
  automatic int id = tb_reg_read(address);
  `WAIT_UNTIL(tb_op_done(id) != 0, 300.0, $sformatf("the read of register 0x%03x", address))
  value = tb_op_value(id);
endtask

task automatic expect_reg(int address, int expected, int mask = -1);
  int value;
  reg_read(address, value);
  if ((value & mask) != (expected & mask))
    fail($sformatf("register 0x%03x reads 0x%08x, expected 0x%08x (mask 0x%08x)", address, value, expected, mask));
endtask

task automatic config_queue(int queue, int port, int enable);
  tb_config_queue(queue, port, enable);
  `WAIT_UNTIL(tb_sends_settled() != 0, 300.0, $sformatf("the configuration of queue %0d", queue))
endtask

function automatic int send(int queue, int length, int segment, int template_length, int tunnel = 0,
                            int options = 0);
  return tb_post_send(queue, length, segment, template_length, tunnel, options);
endfunction

task automatic settle(real limit_us);
  `WAIT_UNTIL(tb_sends_settled() != 0, limit_us, "every send to complete")
endtask

// every send complete except the paused ones
task automatic settle_except(int paused, real limit_us);
  `WAIT_UNTIL(tb_get("completions") >= tb_get("sends_posted") - paused, limit_us, "the sends that are not paused")
endtask

task automatic wait_frames(int count, real limit_us);
  `WAIT_UNTIL(tb_get("frames") >= count, limit_us, $sformatf("%0d frames", count))
endtask

// The monitor binds to cell_store, which a flat netlist no longer has.
task automatic check_cells_free(string when);
  if (selftest) return;
  if (netlist) begin
    note($sformatf("%s: no cell monitor on a netlist, free cells checked through STATUS only", when));
    return;
  end
  if (cell_monitors != 1) fail($sformatf("%s: cell monitor bound to %0d cell stores, expected 1", when, cell_monitors));
  else if (cell_monitor_path != {CELL_STORE_PATH, ".tb_cell_monitor"})
    fail($sformatf("cell store found at %s, expected %s", cell_monitor_path, CELL_STORE_PATH));
  else begin
    if (cell_allocated != 0) fail($sformatf("%s: %0d cells still referenced", when, cell_allocated));
    if (cell_free_count != 512) fail($sformatf("%s: cell store free count %0d", when, cell_free_count));
  end
endtask

// The coalescing monitor is bound to link_tx_sender, which only the RTL has.
task automatic check_coalescing();
`ifndef TB_NETLIST
`ifndef TB_SELFTEST
  int packets = dut.link.logic_part.protocol.sender.tb_coalescing.packets;
  int ahead = dut.link.logic_part.protocol.sender.tb_coalescing.controls_ahead;
  if (packets == 0) fail("coalescing monitor saw no data packet leave the card");
  note($sformatf("coalescing monitor: %0d card data packets, %0d control packets chosen while one waited",
                 packets, ahead));
`endif
`endif
endtask

// Every test ends here: quiet link, every cell back, no error flagged.
task automatic end_checks(int error_register = 0);
  int status;
  `WAIT_UNTIL(tb_rx_settled() != 0, 1000.0, "received frames to reach the host")
  `WAIT_UNTIL(tb_quiet() != 0, 1000.0, "the link to go quiet")
  #5_000_000;
  reg_read(REG_STATUS, status);
  if (status[0] !== 1'b1) fail("STATUS does not show the link up");
  if (status[1] !== 1'b0) fail("STATUS shows a flush in progress");
  if (status[25:16] != 512) fail($sformatf("STATUS free cells %0d, expected 512", status[25:16]));
  expect_reg(REG_ERROR, error_register);
  expect_reg(REG_RELEASE_ERRORS, 0);
  check_cells_free("end of test");
  check_coalescing();
  // credits come back in the next control packet, at most 8 us away
  #10_000_000;
  void'(tb_final_check(1));
endtask

task automatic finish();
  tb_summary();
  if (tb_error_count() == 0) $display("TEST %s PASS", test_name);
  else $display("TEST %s FAIL: %0d errors", test_name, tb_error_count());
  $finish;
endtask

task automatic enable_ports();
  for (int queue = 0; queue < 4; queue++) config_queue(queue, queue, 1);
endtask

function automatic int random_range(int low, int high);
  int step = $urandom_range(high - low);
  return low + step;
endfunction

// a random valid send on one queue
function automatic int random_send(int queue, bit allow_tunnel);
  int segment = random_range(256, 1460);
  int template_length = random_range(54, VARIANT_B ? 200 : 128);
  int length;
  int tunnel = 0;
  if (allow_tunnel && VARIANT_B && random_range(0, 2) == 0) begin
    tunnel = 1;
    template_length = random_range(104, 200);
  end
  if (template_length + segment > 1518) segment = 1518 - template_length;
  length = random_range(1, 3 * segment);
  return send(queue, length, segment, template_length, tunnel, random_range(0, 1) | (random_range(0, 3) == 0 ? SEND_IP_OPTIONS : 0));
endfunction

int mixed_sends = 0;
int mixed_udp_sends = 0;

// a random valid send, UDP one time in three (tunneled now and then in B)
function automatic int random_mixed_send(int queue);
  mixed_sends++;
  if (random_range(0, 2) == 0) begin
    mixed_udp_sends++;
    return random_udp_send(queue);
  end
  return random_send(queue, 1'b1);
endfunction

function automatic void check_mixed_sends();
  note($sformatf("%0d of %0d random sends were UDP, %0d of them tunneled", mixed_udp_sends, mixed_sends,
                 random_udp_tunnels));
  if (mixed_udp_sends == 0) fail("the random sends held no UDP send");
  if (VARIANT_B && random_udp_tunnels == 0) fail("the random sends held no tunneled UDP send");
endfunction

// tests

task automatic test_link_training();
  int flags;
  wait_link();
  note($sformatf("link up at %0.1f us", tb_get("link_up_time_ns") / 1000.0));
  flags = int'(tb_get("card_flags"));
  note($sformatf("card training flags at the first link-up: %0d", flags));
  expect_reg(REG_ID, id_register);
  expect_reg(REG_VERSION, VERSION_1_2);
  expect_reg(REG_STATUS, 512 << 16 | 1, 'h03FF_0003);
  end_checks();
endtask

task automatic test_register_access();
  int ids [24];
  int value;
  wait_link();
  foreach (ids[i]) begin
    int pattern = i % 3 == 0 ? 'h5A5A_A5A5 : (i % 3 == 1 ? 'hFFFF_FFFF : i * 'h0101_0101);
    reg_write(REG_SCRATCH, pattern);
    expect_reg(REG_SCRATCH, pattern);
  end
  expect_reg('h006, 0);
  expect_reg('h7FF, 0);
  expect_reg('hFFFF, 0);
  reg_write(REG_ID, 'h1234_5678);
  expect_reg(REG_ID, id_register);
  reg_write(REG_VERSION, 0);
  expect_reg(REG_VERSION, VERSION_1_2);
  reg_write('h7FF, 'h1111_1111);
  expect_reg('h7FF, 0);

  // requests beyond the eight register slots, reads and writes in link order
  for (int i = 0; i < 24; i++) begin
    void'(tb_reg_write(REG_SCRATCH, 'h1000 + i));
    ids[i] = tb_reg_read(REG_SCRATCH);
  end
  foreach (ids[i]) begin
    `WAIT_UNTIL(tb_op_done(ids[i]) != 0, 300.0, "a queued read")
    value = tb_op_value(ids[i]);
    if (value != 'h1000 + i) fail($sformatf("read %0d in link order gave 0x%08x", i, value));
  end

  config_queue(5, 2, 1);
  expect_reg(REG_QUEUE_CONFIG + 5, 'h21, 'h31);
  expect_reg(REG_QUEUE_STATUS + 5, 0, 'h7);
  config_queue(5, 2, 0);
  end_checks();
endtask

task automatic test_send_a_short();
  wait_link();
  enable_ports();
  void'(send(0, 3000, 1000, 54));
  void'(send(1, 700, 536, 66, 0, SEND_VLAN));
  void'(send(2, 1460, 1460, 54));
  void'(send(3, 2921, 1460, 58, 0, SEND_IP_OPTIONS));
  void'(send(0, 1, 1460, 54));
  void'(send(1, 900, 1000, 54, 0, SEND_TCP_SUM_ZERO));
  void'(send(2, 901, 1000, 55, 0, SEND_TCP_SUM_ZERO));
  settle(500.0);
  expect_reg(REG_SENDS_COMPLETED, 7);
  expect_reg(REG_TX_FRAMES + 0, 4);
  expect_reg(REG_TX_FRAMES + 3, 3);
  end_checks();
endtask

task automatic test_send_b_short();
  wait_link();
  enable_ports();
  void'(send(0, 4000, 1200, 0, 1));
  void'(send(1, 500, 300, 120, 1, SEND_OUTER_UDP_ZERO));
  void'(send(2, 3001, 1001, 150, 1, SEND_VLAN));
  void'(send(3, 2000, 700, 200, 0));
  void'(send(0, 800, 1000, 0, 1, SEND_UDP_SUM_ZERO));
  void'(send(1, 801, 1000, 131, 1, SEND_TCP_SUM_ZERO));
  settle(500.0);
  if (!VARIANT_B) expect_reg(REG_INVALID_DESCRIPTORS, 6);
  end_checks();
endtask

task automatic test_short_frames();
  int lengths [] = '{1, 2, 5, 6, 7, 10, 33, 257, 515};
  wait_link();
  enable_ports();
  foreach (lengths[i]) void'(send(i % 4, lengths[i], 256, 54 + (i % 3)));
  settle(500.0);
  end_checks();
endtask

task automatic test_many_small_sends();
  int count = full_set ? 2000 : 400;
  wait_link();
  for (int queue = 0; queue < 8; queue++) config_queue(queue, queue % 4, 1);
  for (int i = 0; i < count; i++) begin
    void'(random_mixed_send(i % 8));
    if (i % 64 == 63) `WAIT_UNTIL(tb_get("completions") >= i - 96, 2000.0, "sends to drain")
  end
  settle(full_set ? 30000.0 : 3000.0);
  check_mixed_sends();
  end_checks();
endtask

task automatic test_sixteen_queues();
  int length = full_set ? 65536 : 16384;
  int value;
  wait_link();
  for (int queue = 0; queue < 16; queue++) config_queue(queue, 0, 1);

  // a seventeenth queue on port 0 is refused, one on port 1 is not
  reg_write(REG_QUEUE_CONFIG + 16, 'h01);
  expect_reg(REG_QUEUE_CONFIG + 16, 0);
  expect_reg(REG_ERROR, 1, 1);
  expect_reg(REG_REFUSED_WRITES, 1);
  reg_write(REG_ERROR, 1);
  expect_reg(REG_ERROR, 0);
  config_queue(17, 1, 1);

  for (int queue = 0; queue < 16; queue++) void'(send(queue, length, 1460, 54));
  void'(send(17, 3000, 1000, 54));
  settle(full_set ? 20000.0 : 3000.0);
  end_checks();
endtask

task automatic test_back_to_back_sends();
  wait_link();
  config_queue(3, 0, 1);
  config_queue(4, 0, 1);
  config_queue(5, 0, 1);
  config_queue(6, 1, 1);
  void'(send(3, full_set ? 43800 : 14600, 1460, 54));
  void'(send(3, 2920, 1460, 54));
  void'(send(4, 10000, 1000, 60));
  void'(send(3, 1000, 536, 54));
  void'(send(5, 7000, 700, 54));
  void'(send(6, 5000, 1460, 54));
  void'(send(3, 300, 256, 54));
  settle(full_set ? 5000.0 : 2000.0);
  end_checks();
endtask

task automatic test_payload_parity();
  int id;
  wait_link();
  enable_ports();
  reg_write(REG_INJECT, 1);
  id = send(0, 3000, 1000, 54);
  tb_expect_parity(id, 2);
  settle(500.0);
  expect_reg(REG_PAYLOAD_PARITY, 1);
  expect_reg(REG_INJECT, 0);
  void'(send(0, 3000, 1000, 54));
  void'(send(1, 5000, 1460, 54));
  settle(500.0);
  end_checks();
endtask

task automatic test_template_parity();
  int id;
  wait_link();
  enable_ports();
  reg_write(REG_INJECT, 2);
  id = send(1, 4000, 1000, 54);
  tb_expect_parity(id, 1);
  settle(500.0);
  expect_reg(REG_TEMPLATE_PARITY, 1);
  expect_reg(REG_INJECT, 0);
  void'(send(1, 3000, 1000, 54));
  settle(500.0);
  end_checks();
endtask

// Receive traffic on every port through a reset: random frames with random
// gaps, each checked against the model when it arrives. The counters are
// checked across a loss of lock, which keeps them.
task automatic rx_traffic_start();
  rss_random();
  rx_mark();
  tb_rx_background('hF, 300);
endtask

task automatic rx_traffic_resumes();
  automatic real delivered = tb_rx_get("rx_frames_delivered", 0);
  `WAIT_UNTIL(tb_rx_get("rx_frames_delivered", 0) >= delivered + 8, 300.0, "received frames after the reset")
endtask

task automatic rx_traffic_stop();
  tb_rx_background(0, 0);
  rx_check();
endtask

// sends on every port that are still streaming when the link is cut
task automatic load_ports(int length);
  for (int queue = 0; queue < 4; queue++) void'(send(queue, length, 1460, 54));
endtask

task automatic test_link_reset();
  int id;
  int value;
  wait_link();
  enable_ports();
  reg_write(REG_SCRATCH, 'hA5A5_0001);
  rx_traffic_start();

  // forwarded clock stops mid-traffic
  load_ports(full_set ? 65536 : 20000);
  wait_frames(4, 1000.0);
  note("stopping the host's forwarded clock");
  host_tx.stopped = 1'b1;
  #3_000_000;
  tb_set("drop_lock", 1);
  id = tb_reg_read(REG_SCRATCH);
  host_tx.stopped = 1'b0;
  wait_link(2000.0);
  `WAIT_UNTIL(tb_op_done(id) != 0, 300.0, "the first read after retraining")
  if (tb_op_value(id) != 'hA5A5_0001) fail("SCRATCH lost across a loss of lock");
  if ((int'(tb_get("card_flags")) & 1) != 0) fail("card reported a state reset after a loss of lock");
  expect_reg(REG_LOCK_LOSSES, 1, 'hFFFF_FFFF);
  rx_traffic_resumes();
  load_ports(6000);
  settle(2000.0);

  // the host restarts training mid-traffic
  load_ports(full_set ? 65536 : 20000);
  wait_frames(int'(tb_get("frames")) + 4, 1000.0);
  note("host restarts training");
  tb_set("drop_lock", 1);
  id = tb_reg_read(REG_SCRATCH);
  wait_link(2000.0);
  `WAIT_UNTIL(tb_op_done(id) != 0, 300.0, "the first read after retraining")
  if (tb_op_value(id) != 'hA5A5_0001) fail("SCRATCH lost across a loss of lock");
  rx_traffic_resumes();
  load_ports(6000);
  settle(2000.0);
  rx_traffic_stop();
  end_checks();
endtask

task automatic test_core_reset();
  int pll;
  int id;
  wait_link();
  enable_ports();
  reg_write(REG_SCRATCH, 'h0BAD_CAFE);
  rx_traffic_start();
  load_ports(full_set ? 65536 : 20000);
  wait_frames(4, 1000.0);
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
  id = tb_reg_read(REG_SCRATCH);
  wait_link(3000.0);
  if ((int'(tb_get("card_flags")) & 1) == 0) fail("card did not report a state reset after a core reset");
  `WAIT_UNTIL(tb_op_done(id) != 0, 300.0, "the first read after the core reset")
  if (tb_op_value(id) != 0) fail($sformatf("SCRATCH reads 0x%08x after a core reset", tb_op_value(id)));
  expect_reg(REG_QUEUE_CONFIG + 2, 'h21, 'h31);
  rx_traffic_resumes();
  load_ports(6000);
  settle(2000.0);

  // the counters restarted with the core, so the check starts afresh
  tb_rx_background(0, 0);
  rx_mark();
  for (int port = 0; port < 4; port++) rx_frames(port, 6, RX_RANDOM, 700);
  rx_check();
  end_checks();
endtask

task automatic test_lost_control();
  int value;
  wait_link();
  enable_ports();
  tb_set("tx_control_every", 3);
  tb_set("tx_control_kind", 1);
  tb_set("rx_control_every", 4);
  tb_set("rx_cycle_kinds", 1);
  for (int i = 0; i < (full_set ? 200 : 40); i++) begin
    void'(random_send(i % 4, 1'b1));
    if (i % 4 == 0) reg_read(REG_SCRATCH, value);
    if (i == 8) begin
      tb_set("tx_control_kind", 2);
      tb_set("tx_control_every", 5);
    end
    if (i == 12) tb_set("tx_control_kind", 3);
  end
  settle(full_set ? 8000.0 : 3000.0);
  tb_set("tx_control_every", 0);
  tb_set("rx_control_every", 0);
  end_checks();
endtask

task automatic test_data_errors();
  int value;
  wait_link();
  enable_ports();
  tb_set("tx_data_every", 11);
  tb_set("tx_cycle_kinds", 1);
  tb_set("rx_data_every", 7);
  tb_set("rx_cycle_kinds", 1);
  for (int i = 0; i < (full_set ? 200 : 40); i++) begin
    void'(random_send(i % 4, 1'b1));
    if (i % 2 == 0) reg_read(REG_SCRATCH, value);
  end
  settle(full_set ? 8000.0 : 3000.0);
  tb_set("tx_data_every", 0);
  tb_set("rx_data_every", 0);
  reg_read(REG_LINK_CRC_ERRORS, value);
  if (value == 0) fail("LINK_CRC_ERRORS stayed zero with corrupted packets");
  reg_read(REG_LINK_REPLAYS, value);
  if (value == 0) fail("LINK_REPLAYS stayed zero with lost packets");
  end_checks();
endtask

task automatic test_lock_loss();
  real aligned;
  real up;
  real frames_at_cut;
  wait_link();
  enable_ports();
  rx_traffic_start();
  // the full set cuts three times, at different points of the sends
  for (int round = 0; round < (full_set ? 3 : 1); round++) begin
    load_ports(full_set ? 65536 : 30000);
    wait_frames(int'(tb_get("frames")) + 8 + 5 * round, 1000.0);
    note("host restarts training with frames in the transmit FIFOs");
    frames_at_cut = tb_get("frames");
    tb_set("drop_lock", 1);
    wait_link(2500.0);
    aligned = tb_get("aligned_time_ns");
    up = tb_get("link_up_time_ns");
    note($sformatf("retrained: aligned %0.1f us, link up %0.1f us, %0.0f frames left the FIFOs after the cut",
                   aligned / 1000.0, up / 1000.0, tb_get("frames") - frames_at_cut));
    if (up - aligned > 1.0e6) fail($sformatf("link took %0.1f us after retraining to come up", (up - aligned) / 1000.0));
    `WAIT_UNTIL(tb_get("frames") > frames_at_cut, 50.0, "a frame left in the transmit FIFOs at the cut")
    load_ports(3000);
    settle(1000.0);
    if (tb_get("last_completion_ns") - up > 1.0e6) fail("traffic did not resume within 1 ms of retraining");
    expect_reg(REG_LOCK_LOSSES, round + 1);
    rx_traffic_resumes();
  end
  rx_traffic_stop();
  end_checks();
endtask

task automatic test_outstanding_128();
  int ids [200];
  real responses_before;
  wait_link();
  reg_write(REG_SCRATCH, 'h0012_8128);
  responses_before = tb_get("card_data");
  tb_set("hold_acks", 1);
  foreach (ids[i]) ids[i] = tb_reg_read(REG_SCRATCH);
  `WAIT_UNTIL(tb_get("card_data") >= responses_before + 128, 500.0, "128 responses")
  #100_000_000;
  if (tb_get("card_data") != responses_before + 128)
    fail($sformatf("%0.0f responses delivered with acknowledgements held, expected 128", tb_get("card_data") - responses_before));
  if (tb_get("duplicates") == 0) fail("card never replayed while unacknowledged");
  tb_set("hold_acks", 0);
  foreach (ids[i]) begin
    `WAIT_UNTIL(tb_op_done(ids[i]) != 0, 500.0, "a response after acknowledgements resumed")
    if (tb_op_value(ids[i]) != 'h0012_8128) fail($sformatf("response %0d carries 0x%08x", i, tb_op_value(ids[i])));
  end
  end_checks();
endtask

task automatic test_mid_word_end();
  wait_link();
  enable_ports();
  void'(send(0, 5000, 257, 55));
  void'(send(1, 3001, 259, 57));
  void'(send(2, 4099, 261, 54));
  void'(send(3, 7000, 1001, 63));
  void'(send(0, 9000, 1459, 59));
  void'(send(1, 2000, 263, 127));
  void'(send(2, 1003, 333, 61));
  settle(2000.0);
  expect_reg(REG_PAYLOAD_PARITY, 0);
  expect_reg(REG_TEMPLATE_PARITY, 0);
  end_checks();
endtask

task automatic test_b_template_256();
  wait_link();
  enable_ports();
  void'(send(0, 3000, 1200, 256, 1));
  void'(send(1, 1000, 500, 256, 0));
  void'(send(2, 1000, 500, 128, 0));
  void'(send(3, 5000, 1262, 256, 1, SEND_VLAN));
  settle(1000.0);
  end_checks();
endtask

task automatic test_random_stalls();
  int value;
  wait_link();
  for (int queue = 0; queue < 8; queue++) config_queue(queue, queue % 4, 1);
  tb_set("stall", 0.3);
  tb_set("interleave_random", 1);
  tb_set("receive_delay_ns", 2000.0);
  for (int i = 0; i < (full_set ? 600 : 150); i++) begin
    void'(random_mixed_send(random_range(0, 7)));
    if (random_range(0, 5) == 0) void'(tb_reg_read(REG_SCRATCH));
    if (random_range(0, 7) == 0) #(random_range(1, 20) * 1_000_000);
  end
  settle(full_set ? 20000.0 : 3000.0);
  tb_set("stall", 0.0);
  check_mixed_sends();
  end_checks();
endtask

task automatic test_drifting_clocks();
  wait_link();
  for (int queue = 0; queue < 8; queue++) config_queue(queue, queue % 4, 1);
  for (int i = 0; i < (full_set ? 400 : 150); i++) void'(random_mixed_send(i % 8));
  settle(full_set ? 20000.0 : 3000.0);
  check_mixed_sends();
  end_checks();
endtask

task automatic test_descriptor_checks();
  wait_link();
  config_queue(0, 0, 1);
  config_queue(1, 1, 0);
  void'(send(0, 0, 536, 54));
  void'(send(0, 1000, 255, 54));
  void'(send(0, 1000, 1461, 54));
  void'(send(0, 1000, 536, 100, 0, SEND_INVALID_OFFSETS));
  void'(send(0, 1000, 1460, 100));
  void'(send(0, 1000, 536, VARIANT_B ? 260 : 132));
  void'(send(1, 1000, 536, 54));
  void'(send(0, 2000, 536, 54));
  settle(1000.0);
  expect_reg(REG_INVALID_DESCRIPTORS, 7);
  end_checks();
endtask


// payload parity error in the middle of a send: earlier frames stay sent
task automatic test_parity_mid_send();
  int id;
  wait_link();
  enable_ports();
  id = send(2, 20 * 1000, 1000, 54);
  tb_hold_send(id, 16);
  tb_expect_parity(id, 2);
  `WAIT_UNTIL(tb_send_frames(id) >= 3, 500.0, "the first frames of the send")
  reg_write(REG_INJECT, 1);
  tb_hold_send(id, -1);
  settle(1000.0);
  if (tb_send_frames(id) < 3) fail("frames before the parity error were lost");
  expect_reg(REG_PAYLOAD_PARITY, 1);
  void'(send(2, 3000, 1000, 54));
  settle(500.0);
  end_checks();
endtask

// disabling a queue with a send outstanding, and a remap refused meanwhile
task automatic test_queue_disable();
  int id;
  wait_link();
  config_queue(6, 1, 1);
  id = send(6, 30000, 1460, 54);
  tb_hold_send(id, 60);
  `WAIT_UNTIL(tb_send_frames(id) >= 1, 500.0, "the send to start")
  reg_write(REG_QUEUE_CONFIG + 6, 'h10);
  expect_reg(REG_QUEUE_CONFIG + 6, 'h10, 'h31);
  reg_write(REG_QUEUE_CONFIG + 6, 'h20);
  expect_reg(REG_QUEUE_CONFIG + 6, 'h10, 'h31);
  expect_reg(REG_ERROR, 1, 1);
  expect_reg(REG_REFUSED_WRITES, 1);
  reg_write(REG_ERROR, 1);
  tb_hold_send(id, -1);
  settle(1000.0);
  tb_config_queue(6, 1, 0);
  void'(send(6, 1000, 536, 54));
  settle(500.0);
  expect_reg(REG_INVALID_DESCRIPTORS, 1);
  end_checks();
endtask

// Review row B1: a disabled queue with a send outstanding still counts
// against its port, so a seventeenth queue cannot take its place until the
// send has completed.
task automatic test_disabled_queue_counts();
  int ids [16];
  wait_link();
  for (int queue = 0; queue < 16; queue++) config_queue(queue, 0, 1);
  for (int queue = 0; queue < 16; queue++) begin
    ids[queue] = send(queue, 8192, 1460, 54);
    tb_hold_send(ids[queue], 2);
  end
  `WAIT_UNTIL(tb_get("sends_posted") == 16, 10.0, "the sends to be posted")
  #20_000_000;
  expect_reg(REG_QUEUE_STATUS + 0, 1, 'h7);

  // queue 0 disabled with its send open, then a seventeenth queue on port 0
  reg_write(REG_QUEUE_CONFIG + 0, 'h00);
  expect_reg(REG_QUEUE_CONFIG + 0, 'h00, 'h31);
  reg_write(REG_QUEUE_CONFIG + 16, 'h01);
  expect_reg(REG_QUEUE_CONFIG + 16, 0, 'h31);
  expect_reg(REG_ERROR, 1, 1);
  expect_reg(REG_REFUSED_WRITES, 1);
  reg_write(REG_ERROR, 1);

  // once queue 0's send has completed its place is free
  foreach (ids[i]) tb_hold_send(ids[i], -1);
  settle(3000.0);
  expect_reg(REG_QUEUE_STATUS + 0, 0, 'h7);
  config_queue(16, 0, 1);
  expect_reg(REG_QUEUE_CONFIG + 16, 'h01, 'h31);
  expect_reg(REG_REFUSED_WRITES, 1);
  void'(send(16, 3000, 1000, 54));
  settle(500.0);
  end_checks();
endtask

// A host that breaks the cell credit rule on port 0 runs the store out of
// cells. Every send that meets an empty free list is closed with status 5
// and its cells come back. A send on port 1 whose payload was already in
// keeps going, and every queue takes new sends afterwards.
// Closing records seen at ingest's output and close marks taken by the
// scheduler, by kind. The test only notes them, because which kind a
// refused packet makes depends on where it falls in its send.
int closes_with_bytes = 0;
int closes_on_template = 0;
int closes_marked = 0;
int closes_empty = 0;

`ifndef TB_NETLIST
`ifndef TB_SELFTEST
logic [31:0] close_marked_last = '0;
logic [31:0] close_pending_last = '0;

always @(posedge dut.core.clk) begin
  if (dut.core.ingest.segment_valid && dut.core.ingest.segment_ready && dut.core.ingest.segment.send_offset[16]) begin
    if (dut.core.ingest.segment.length != 0) closes_with_bytes++;
    else if (dut.core.ingest.segment.first) closes_on_template++;
  end
  closes_marked += $countones(dut.core.scheduler.close_marked & ~close_marked_last);
  closes_empty += $countones(dut.core.scheduler.close_pending & ~close_pending_last);
  close_marked_last <= dut.core.scheduler.close_marked;
  close_pending_last <= dut.core.scheduler.close_pending;
end
`endif
`endif

task automatic test_credit_overrun();
  int held;
  int dropped;
  int status;
  wait_link();
  for (int queue = 0; queue < 4; queue++) config_queue(queue, 0, 1);
  config_queue(8, 1, 1);
  config_queue(16, 2, 1);
  held = send(8, 30000, 1460, 54);
  `WAIT_UNTIL(tb_send_frames(held) >= 1, 300.0, "the port 1 send to start")
  #20_000_000;

  // Four 64 KB sends fill the store in about 250 us while port 0 drains
  // 1 Gb/s. Their descriptors go in first, while cells are left, so no
  // descriptor is refused here (descriptor_no_cell has that case).
  // Queues 2 and 3 use 256-byte segments, so every packet starts a segment
  // and a refused packet leaves nothing of its current segment written.
  // Queue 16 on port 2 keeps to its credit, and its segments leave as soon
  // as they are ready, so the packet that finds the store empty usually
  // comes when none of its send's segments is waiting.
  tb_set("ignore_cell_credit", 1);
  for (int queue = 0; queue < 4; queue++) void'(send(queue, 65536, queue < 2 ? 1460 : 256, 54));
  void'(send(16, 65536, 256, 54));
  // The closing segments leave behind about 30 ready segments per queue.
  `WAIT_UNTIL(tb_get("overrun_completions") >= 1, 3000.0, "a send closed at a credit overrun")
  settle(3000.0);
  tb_set("ignore_cell_credit", 0);
  note($sformatf("%0.0f sends closed at a credit overrun: %0d closing records with bytes, %0d on a template cell, %0d marks on a queued segment, %0d empty closing jobs",
                 tb_get("overrun_completions"), closes_with_bytes, closes_on_template, closes_marked, closes_empty));
  reg_read(REG_ERROR, status);
  if (!status[3]) fail("ERROR bit 3 not set by the credit overrun");
  reg_read(REG_DROPPED_PACKETS, dropped);
  if (dropped == 0) fail("DROPPED_PACKETS did not count the packets that found no cell");
  reg_write(REG_ERROR, 'h8);
  if (tb_send_frames(held) != 21) fail($sformatf("port 1 send has %0d of 21 frames", tb_send_frames(held)));

  // the queues that overran, and the others, take new sends as usual
  void'(send(0, 5000, 1460, 54));
  void'(send(1, 3000, 700, 54));
  void'(send(8, 4000, 1000, 54));
  void'(send(16, 2000, 256, 54));
  settle(1000.0);
  end_checks();
endtask

// header lengths corrupted in both directions: framing recovery, not lock loss
task automatic test_corrupt_header_length();
  int value;
  wait_link();
  enable_ports();
  tb_set("tx_data_kind", INJECT_LENGTH);
  tb_set("tx_data_every", 9);
  tb_set("tx_control_kind", INJECT_LENGTH);
  tb_set("tx_control_every", 7);
  tb_set("rx_data_kind", INJECT_LENGTH);
  tb_set("rx_data_every", 7);
  tb_set("rx_control_kind", INJECT_LENGTH);
  tb_set("rx_control_every", 6);
  for (int i = 0; i < (full_set ? 120 : 30); i++) begin
    void'(random_send(i % 4, 1'b1));
    if (i % 3 == 0) reg_read(REG_SCRATCH, value);
  end
  settle(full_set ? 8000.0 : 3000.0);
  tb_set("tx_data_every", 0);
  tb_set("tx_control_every", 0);
  tb_set("rx_data_every", 0);
  tb_set("rx_control_every", 0);
  if (tb_get("lock_losses") != 0) fail("a corrupted header length cost a loss of lock");
  expect_reg(REG_LOCK_LOSSES, 0);
  end_checks();
endtask

// Protocol models, link counterexamples

// The host's window fills with 128 packets while every card control packet
// is lost, then one acknowledgement of the oldest plus 128 frees them all.
task automatic test_full_window_ack();
  wait_link();
  enable_ports();
  tb_set("rx_control_kind", INJECT_DROP);
  tb_set("rx_control_every", 1);
  for (int queue = 0; queue < 4; queue++) void'(send(queue, 8192, 1460, 54));
  `WAIT_UNTIL(tb_get("outstanding") >= 128, 300.0, "128 packets outstanding")
  #5_000_000;
  if (tb_get("outstanding") != 128)
    fail($sformatf("host window holds %0.0f packets, expected 128", tb_get("outstanding")));
  tb_set("rx_control_every", 0);
  `WAIT_UNTIL(tb_get("outstanding") < 128, 100.0, "the acknowledgement of the whole window")
  settle(1000.0);
  end_checks();
endtask

// One corrupted control packet into an idle end must be answered by an idle
// run, so the next data packet gets through without a timer replay.
task automatic test_idle_link_recovery();
  int value;
  real start;
  real requests;
  wait_link();
  reg_read(REG_SCRATCH, value);
  #20_000_000;

  // host to card: the card's receiver enters recovery
  requests = tb_get("card_requests");
  tb_set("tx_control_once", INJECT_BIT);
  tb_set("send_control_now", 1);
  `WAIT_UNTIL(tb_get("card_requests") > requests, 20.0, "the card's replay request")
  start = now_ns();
  reg_read(REG_SCRATCH, value);
  if (now_ns() - start > 20_000.0)
    fail($sformatf("read took %0.1f us after the card's recovery, a timer replay", (now_ns() - start) / 1000.0));
  #20_000_000;

  // card to host: the host's receiver enters recovery with nothing outstanding on the card
  tb_set("rx_control_once", INJECT_BIT);
  `WAIT_UNTIL(tb_get("recovery") != 0, 20.0, "the host's receiver to enter recovery")
  start = now_ns();
  `WAIT_UNTIL(tb_get("recovery") == 0, 20.0, "an idle run from the card")
  reg_read(REG_SCRATCH, value);
  if (now_ns() - start > 20_000.0)
    fail($sformatf("read took %0.1f us after the host's recovery, a timer replay", (now_ns() - start) / 1000.0));
  end_checks();
endtask

// A control packet lost in each direction at once leaves both receivers in
// recovery. Each end's control packets must then follow an idle run.
task automatic test_both_recovery();
  int value;
  real start;
  wait_link();
  enable_ports();
  void'(send(0, 3000, 1000, 54));
  settle(500.0);
  #20_000_000;
  tb_set("tx_control_once", INJECT_BIT);
  tb_set("rx_control_once", INJECT_BIT);
  tb_set("send_control_now", 1);
  `WAIT_UNTIL(tb_get("recovery") != 0, 20.0, "the host's receiver to enter recovery")
  start = now_ns();
  reg_read(REG_SCRATCH, value);
  if (now_ns() - start > 20_000.0)
    fail($sformatf("link took %0.1f us to recover from recovery on both sides", (now_ns() - start) / 1000.0));
  void'(send(1, 3000, 1000, 54));
  settle(500.0);
  end_checks();
endtask

// An acknowledgement that reaches the card during its replay's idle run must
// stop the replay from resending what it frees.
task automatic test_ack_during_replay();
  int ids [10];
  real first_replay;
  real second_replay;
  real period;
  real base;
  real release_at;
  real duplicates;
  int value;
  wait_link();

  // The stamps run sets up the clock at link-up. A read answered after
  // those writes and reads leaves none of their responses to be replayed
  // with the ten below.
  reg_read(REG_SCRATCH, value);
  base = tb_get("card_data");
  tb_set("hold_acks", 1);
  foreach (ids[i]) ids[i] = tb_reg_read(REG_SCRATCH);
  `WAIT_UNTIL(tb_get("card_data") >= base + 10, 100.0, "ten responses")
  `WAIT_UNTIL(tb_get("duplicates") >= 1, 100.0, "the card's first timer replay")
  first_replay = now_ns();
  `WAIT_UNTIL(tb_get("duplicates") >= 11, 100.0, "the card's second timer replay")
  second_replay = now_ns();
  period = second_replay - first_replay;
  note($sformatf("card replays every %0.2f us", period / 1000.0));

  // the third replay's idle run ends about when its first packet would arrive
  release_at = second_replay + period - 300.0;
  `WAIT_UNTIL(now_ns() >= release_at, 100.0, "the third replay's idle run")
  duplicates = tb_get("duplicates");
  tb_set("hold_acks", 0);
  tb_set("send_control_now", 1);
  #(2.0 * period * 1000.0);
  if (tb_get("duplicates") > duplicates)
    fail($sformatf("card resent %0.0f acknowledged packets", tb_get("duplicates") - duplicates));
  foreach (ids[i]) `WAIT_UNTIL(tb_op_done(ids[i]) != 0, 100.0, "a held response")
  end_checks();
endtask

// Protocol models, reference-count counterexample: no link out of a segment's
// last cell. Most cells are held by paused sends, segment 0 of a send ends at
// a cell end and leaves, and other sends reuse the store before its rest comes.
task automatic test_segment_512();
  int first;
  int holders [$];
  wait_link();
  config_queue(0, 0, 1);
  config_queue(1, 1, 1);
  for (int queue = 2; queue < 32; queue++) config_queue(queue, queue % 4, 1);
  for (int queue = 2; queue < 32; queue++) begin
    automatic int id = send(queue, 8192, 1460, 54);
    tb_hold_send(id, 5);
    holders.push_back(id);
  end
  first = send(1, 1024, 512, 54);
  tb_hold_send(first, 2);
  `WAIT_UNTIL(tb_send_frames(first) >= 1, 300.0, "segment 0 of the paused send")
  for (int i = 0; i < (full_set ? 12 : 4); i++) void'(send(0, 8000, 1460, 54));
  settle_except(holders.size() + 1, 2000.0);
  tb_hold_send(first, -1);
  foreach (holders[i]) tb_hold_send(holders[i], -1);
  settle(3000.0);
  end_checks();
endtask

// Link PLL lock lost alone: the link retrains, registers are kept
task automatic test_link_pll_unlock();
  int pll;
  int id;
  wait_link();
  enable_ports();
  reg_write(REG_SCRATCH, 'h600D_F00D);
  rx_traffic_start();
  load_ports(20000);
  wait_frames(4, 1000.0);
  pll = ecp5_sim_pkg::pll_find_vco(600.0);
  if (pll < 0) begin
    fail("no PLL with a 600 MHz VCO, so no link PLL to unlock");
    return;
  end
  note("link PLL loses lock");
  ecp5_sim_pkg::pll_force_unlock[pll] = 1'b1;
  #2_000_000;
  ecp5_sim_pkg::pll_force_unlock[pll] = 1'b0;
  id = tb_reg_read(REG_SCRATCH);
  `WAIT_UNTIL(tb_get("link_ups") >= 2, 3000.0, "link-up after the link PLL relocks")
  wait_link();
  `WAIT_UNTIL(tb_op_done(id) != 0, 300.0, "the first read after retraining")
  if (tb_op_value(id) != 'h600D_F00D) fail("SCRATCH lost across a link PLL lock loss");
  if ((int'(tb_get("card_flags")) & 1) != 0) fail("card reported a state reset after a link reset");
  rx_traffic_resumes();
  load_ports(6000);
  settle(2000.0);
  rx_traffic_stop();
  end_checks();
endtask

// Rates at the RGMII pins
//
// The monitors count byte times on TXC: a frame is every cycle with TX_EN
// from the preamble on, a gap every cycle without. A port at line rate
// sends frame after frame with the 12-byte minimum gap.
localparam int  MINIMUM_GAP = 12;
localparam real LINE_RATE_TOLERANCE = 1.0e-4;

bit     rate_measuring = 1'b0;
int     rate_frames [4];
int     rate_full_frames [4];
longint rate_wire_bytes [4];
real    rate_first_start [4];
real    rate_last_start [4];
int     rate_gap_min [4];
int     rate_gap_max [4];
int     rate_long_gaps [4];
longint rate_gap_total [4];

function automatic void rate_clear();
  for (int port = 0; port < 4; port++) begin
    rate_frames[port] = 0;
    rate_full_frames[port] = 0;
    rate_wire_bytes[port] = 0;
    rate_gap_min[port] = 1 << 30;
    rate_gap_max[port] = 0;
    rate_gap_total[port] = 0;
    rate_long_gaps[port] = 0;
  end
endfunction

for (genvar port = 0; port < 4; port++) begin : rate_monitors
  int  length = 0;
  int  gap = 0;
  bit  active = 1'b0;

  always @(posedge rgmii_txc[port]) begin
    if (rgmii_tx_ctl[port]) begin
      if (!active && rate_measuring) begin
        if (rate_frames[port] > 0) begin
          // the gap before this frame and the frame before it count as wire time
          rate_wire_bytes[port] += length + gap;
          rate_gap_total[port] += gap;
          if (gap < rate_gap_min[port]) rate_gap_min[port] = gap;
          if (gap > rate_gap_max[port]) rate_gap_max[port] = gap;
          if (gap > MINIMUM_GAP) begin
            if (rate_long_gaps[port] < 8)
              note($sformatf("port %0d: gap of %0d bytes before frame %0d", port, gap, rate_frames[port] + 1));
            rate_long_gaps[port]++;
          end
        end else
          rate_first_start[port] = $realtime;
        rate_last_start[port] = $realtime;
        rate_frames[port]++;
      end
      if (!active) length = 0;
      active = 1'b1;
      length++;
    end else begin
      if (active) begin
        gap = 0;
        if (rate_measuring && length == 1526) rate_full_frames[port]++;
      end
      active = 1'b0;
      gap++;
    end
  end
end

// Frames per second, gaps and the share of line rate on every port. The
// share compares the wire time of the frames with the time between the
// first and the last frame start, so the ramp at either end is not counted.
task automatic rate_report(string what, real minimum_fraction);
  for (int port = 0; port < 4; port++) begin
    real elapsed_ns = (rate_last_start[port] - rate_first_start[port]) / 1000.0;
    real ideal_ns = (rate_wire_bytes[port] - rate_gap_total[port] + MINIMUM_GAP * (rate_frames[port] - 1)) * 8.0;
    real fraction = elapsed_ns > 0.0 ? ideal_ns / elapsed_ns : 0.0;
    real frames_per_second = elapsed_ns > 0.0 ? (rate_frames[port] - 1) / (elapsed_ns * 1.0e-9) : 0.0;
    real mean_gap = rate_frames[port] > 1 ? real'(rate_gap_total[port]) / (rate_frames[port] - 1) : 0.0;
    $display("RATE %s port %0d: %0d frames (%0d of 1518 bytes), %0.0f frames/s, gap min %0d mean %0.2f max %0d bytes, %0.6f of line rate",
             what, port, rate_frames[port], rate_full_frames[port], frames_per_second,
             rate_frames[port] > 1 ? rate_gap_min[port] : 0, mean_gap, rate_gap_max[port], fraction);
    if (rate_frames[port] < 2) fail($sformatf("%s: port %0d sent %0d frames, too few to measure", what, port, rate_frames[port]));
    else if (fraction < minimum_fraction)
      fail($sformatf("%s: port %0d ran at %0.6f of line rate, below %0.6f", what, port, fraction, minimum_fraction));
  end
endtask

// four ports with 64 KB sends of full-size segments
task automatic test_rate_full_segments();
  int sends = 8;
  wait_link();
  enable_ports();
  rate_clear();
  rate_measuring = 1'b1;
  for (int i = 0; i < sends; i++) load_ports(65536);
  settle(sends * 1000.0);
  rate_measuring = 1'b0;
  rate_report("64 KB sends", 1.0 - LINE_RATE_TOLERANCE);
  for (int port = 0; port < 4; port++)
    if (rate_full_frames[port] < sends * 44)
      fail($sformatf("port %0d sent %0d full-size frames, expected %0d", port, rate_full_frames[port], sends * 44));
  end_checks();
endtask

// Host-to-card worst case: every send is one full-size segment, so each
// frame costs a descriptor, a template and a completion on the link. Four
// queues a port keep enough ring entries open.
task automatic test_rate_one_segment();
  int sends = 320;
  wait_link();
  for (int queue = 0; queue < 16; queue++) config_queue(queue, queue % 4, 1);
  rate_clear();
  rate_measuring = 1'b1;
  for (int i = 0; i < sends; i++)
    for (int port = 0; port < 4; port++) void'(send(port + 4 * (i % 4), 1460, 1460, 54));
  settle(sends * 20.0);
  rate_measuring = 1'b0;
  rate_report("one-segment sends", 1.0 - LINE_RATE_TOLERANCE);
  end_checks();
endtask

`include "tests_rx.svh"
`include "tests_udp.svh"
`include "tests_stamp.svh"
`include "tests_link.svh"

// dispatch

initial begin
  automatic int seed = 1;
  void'($value$plusargs("test=%s", test_name));
  void'($value$plusargs("seed=%d", seed));
  void'($value$plusargs("timeout_us=%f", timeout_us));
  full_set = $test$plusargs("full");
`ifdef TB_SELFTEST
  selftest = 1'b1;
`endif
`ifdef TB_NETLIST
  netlist = 1'b1;
`endif
  id_register = VARIANT_B ? 'h414E_5742 : 'h414E_5741;
  void'($urandom(seed));
  tb_init(int'(VARIANT_B), seed, test_name);
  if ($test$plusargs("mutate_expected")) tb_set("mutate_expected", 1);
  if ($test$plusargs("verbose")) tb_set("verbose", 1);
  if ($test$plusargs("trace_packets")) tb_set("trace_packets", 1);
  if ($test$plusargs("allow_uncoalesced")) tb_set("allow_uncoalesced", 1);
  if ($test$plusargs("trace")) begin
    $dumpfile({VARIANT_B ? "B_" : "A_", test_name, ".fst"});
    $dumpvars(0, tb_top);
  end
  if ($test$plusargs("host_without_ack_window")) tb_set("rule_ack_window", 0);
  if ($test$plusargs("host_interleave_random")) tb_set("interleave_random", 1);
  begin
    automatic real rx_bound = STAMP_RX_BOUND_NS;
    automatic real tx_bound = STAMP_TX_BOUND_NS;
    automatic int every = 4;
    void'($value$plusargs("stamp_rx_bound_ns=%f", rx_bound));
    void'($value$plusargs("stamp_tx_bound_ns=%f", tx_bound));
    tb_set("stamp_rx_bound_ns", rx_bound);
    tb_set("stamp_tx_bound_ns", tx_bound);
    tb_set("phy_rx_latency_ns", PHY_RX_LATENCY_NS);
    tb_set("phy_tx_latency_ns", PHY_TX_LATENCY_NS);
    // the stamps run: receive stamps on from link-up and one send in four stamped
    if ($test$plusargs("stamps")) begin
      void'($value$plusargs("stamp_every=%d", every));
      tb_set("stamps_mode", 1);
      tb_set("stamp_every", every);
    end
    if ($test$plusargs("mutate_stamp")) tb_set("mutate_stamp", 1);
  end
  begin
    int every;
    if ($value$plusargs("host_data_drops=%d", every)) begin
      tb_set("tx_data_kind", INJECT_DROP);
      tb_set("tx_data_every", every);
    end
  end
  if (is_release_test(test_name)) run_release_test(test_name);
  else if (is_stamp_test(test_name)) run_stamp_test(test_name);
  else if (is_udp_test(test_name)) run_udp_test(test_name);
  else if (is_link_test(test_name)) run_link_test(test_name);
  else
  case (test_name)
    "link_training":         test_link_training();
    "register_access":       test_register_access();
    "send_a_short":          test_send_a_short();
    "send_b_short":          test_send_b_short();
    "short_frames":          test_short_frames();
    "many_small_sends":      test_many_small_sends();
    "sixteen_queues":        test_sixteen_queues();
    "back_to_back_sends":    test_back_to_back_sends();
    "payload_parity":        test_payload_parity();
    "template_parity":       test_template_parity();
    "link_reset":            test_link_reset();
    "core_reset":            test_core_reset();
    "lost_control":          test_lost_control();
    "data_errors":           test_data_errors();
    "lock_loss":             test_lock_loss();
    "outstanding_128":       test_outstanding_128();
    "mid_word_end":          test_mid_word_end();
    "b_template_256":        test_b_template_256();
    "random_stalls":         test_random_stalls();
    "drifting_clocks":       test_drifting_clocks();
    "descriptor_checks":     test_descriptor_checks();
    "corrupt_header_length": test_corrupt_header_length();
    "parity_mid_send":       test_parity_mid_send();
    "queue_disable":         test_queue_disable();
    "disabled_queue_counts": test_disabled_queue_counts();
    "credit_overrun":        test_credit_overrun();
    "full_window_ack":       test_full_window_ack();
    "idle_link_recovery":    test_idle_link_recovery();
    "both_recovery":         test_both_recovery();
    "ack_during_replay":     test_ack_during_replay();
    "segment_512":           test_segment_512();
    "link_pll_unlock":       test_link_pll_unlock();
    "rate_full_segments":    test_rate_full_segments();
    "rate_one_segment":      test_rate_one_segment();
    "rate_receive_full":     test_rate_receive_full();
    "rate_receive_small":    test_rate_receive_small();
    "rx_frames":             test_rx_frames();
    "rx_errors":             test_rx_errors();
    "rx_checksums":          test_rx_checksums();
    "rx_back_to_back":       test_rx_back_to_back();
    "rx_credit":             test_rx_credit();
    "rx_steering":           test_rx_steering();
    "mdio":                  test_mdio();
    "rxc_stop":              test_rxc_stop();
    "rxc_phase":             test_rxc_phase();
    "rxc_stop_forwarding":   test_rxc_stop_forwarding();
    "rx_full_all_ports":     test_rx_full_all_ports();
    "rate_tunnel_receive_full":  test_rate_tunnel_receive_full();
    "rate_tunnel_receive_small": test_rate_tunnel_receive_small();
    "rate_template_256":     test_rate_template_256();
    "rate_mixed":            test_rate_mixed();
    "phy_reset":             test_phy_reset();
    default: fail($sformatf("unknown test '%s'", test_name));
  endcase
  finish();
end

initial begin
  #1;
  #(timeout_us * 1.0e6);
  fail($sformatf("test time-out at %0.0f us of simulated time", timeout_us));
  finish();
end
