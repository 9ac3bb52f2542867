// Link restarts, power-up state and long invalid sends, included in tests.svh

// Microseconds left until a deadline given in ns, never less than one wait step.
function automatic real left_us(real deadline_ns);
  real left = (deadline_ns - now_ns()) / 1000.0;
  return left > 0.1 ? left : 0.1;
endfunction

// The card's training must not show aligned, nor the link come up, while the
// host's forwarded clock is stopped, because nothing from the host has been
// received to align to.
task automatic check_nothing_aligned(real ups, real clock_back_ns, string when);
  real aligned = tb_get("card_aligned_time_ns");
  if (aligned >= 0.0 && aligned < clock_back_ns)
    fail($sformatf("%s: card's training showed aligned at %0.1f us, before the host's clock ran at %0.1f us",
                   when, aligned / 1000.0, clock_back_ns / 1000.0));
  if (tb_get("link_ups") > ups)
    fail($sformatf("%s: link came up at %0.1f us, before the host's clock ran at %0.1f us", when,
                   tb_get("link_up_time_ns") / 1000.0, clock_back_ns / 1000.0));
endtask

// link up, the read answered, sends posted then complete, all by the deadline
task automatic check_link_back(real ups, int id, int scratch, real deadline_ns, string when);
  int first_send;
  real limit;
  limit = left_us(deadline_ns);
  `WAIT_UNTIL(tb_get("link_ups") > ups && tb_link_up() != 0, limit, $sformatf("link-up %s", when))
  limit = left_us(deadline_ns);
  `WAIT_UNTIL(tb_op_done(id) != 0, limit, $sformatf("the read issued %s", when))
  if (tb_op_value(id) != scratch)
    fail($sformatf("SCRATCH reads 0x%08x %s, expected 0x%08x", tb_op_value(id), when, scratch));
  first_send = int'(tb_get("completions"));
  load_ports(3000);
  limit = left_us(deadline_ns);
  `WAIT_UNTIL(tb_get("completions") >= first_send + 4, limit, $sformatf("four sends posted %s", when))
  note($sformatf("%s: link up at %0.1f us, sends done at %0.1f us", when, tb_get("link_up_time_ns") / 1000.0,
                 tb_get("last_completion_ns") / 1000.0));
endtask

// The host stops its forwarded clock with its lanes still and restarts
// training at once, its receiver running on. It starts the clock again
// after stop_us and trains by the rules.
task automatic clock_stop_round(real stop_us, int scratch);
  int id;
  real ups;
  real back_ns;
  string when;
  load_ports(full_set ? 65536 : 20000);
  wait_frames(int'(tb_get("frames")) + 4, 1000.0);
  ups = tb_get("link_ups");
  note($sformatf("host stops its forwarded clock for %0.0f us and restarts training", stop_us));
  host_tx.hold_lanes = 1'b1;
  host_tx.stopped = 1'b1;
  tb_set("drop_lock", 1);
  #(stop_us * 1.0e6 - 1_000_000);
  id = tb_reg_read(REG_SCRATCH);
  #1_000_000;
  host_tx.stopped = 1'b0;
  host_tx.hold_lanes = 1'b0;
  back_ns = now_ns();
  when = $sformatf("after a %0.0f us clock stop", stop_us);
  check_nothing_aligned(ups, back_ns, when);
  check_link_back(ups, id, scratch, back_ns + 1.0e6, when);
  if ((int'(tb_get("card_flags")) & 1) != 0) fail($sformatf("card reported a state reset %s", when));
  rx_traffic_resumes();
  settle(2000.0);
endtask

task automatic test_link_clock_stop_retrain();
  real stops [$];
  wait_link();
  enable_ports();
  reg_write(REG_SCRATCH, 'h5709_0C1C);
  rx_traffic_start();
  if (full_set) stops = '{5.0, 20.0, 40.0};
  else stops = '{20.0};
  foreach (stops[i]) clock_stop_round(stops[i], 'h5709_0C1C);
  expect_reg(REG_LOCK_LOSSES, stops.size());
  rx_traffic_stop();
  end_checks();
endtask

// The host's clock idle from power-up, then running. The card's receive
// flags start at their power-up values, so this part can fail only with
// random initial values. The second part, a core reset while the host's
// clock is stopped, needs none.
task automatic test_link_clock_idle_power_up();
  int pll;
  int id;
  real back_ns;
  real ups;
  real limit;
  host_tx.hold_lanes = 1'b1;
  host_tx.stopped = 1'b1;
  #60_000_000;
  host_tx.stopped = 1'b0;
  host_tx.hold_lanes = 1'b0;
  back_ns = now_ns();
  note("host's forwarded clock starts");
  check_nothing_aligned(0.0, back_ns, "from power-up");
  limit = left_us(back_ns + 1.0e6);
  `WAIT_UNTIL(tb_link_up() != 0, limit, "link-up after the host's clock started")
  enable_ports();
  reg_write(REG_SCRATCH, 'h1D1E_0001);
  load_ports(6000);
  settle(1000.0);

  // Core reset while the host's clock is stopped. The host restarts training
  // again once the reset is over, so that only what the card shows after
  // its reset is judged.
  pll = ecp5_sim_pkg::pll_find_vco(750.0);
  if (pll < 0) begin
    fail("no PLL with a 750 MHz VCO, so no core PLL to unlock");
    return;
  end
  ups = tb_get("link_ups");
  note("host stops its clock and restarts training, then the core PLL loses lock");
  host_tx.hold_lanes = 1'b1;
  host_tx.stopped = 1'b1;
  tb_set("drop_lock", 1);
  #2_000_000;
  ecp5_sim_pkg::pll_force_unlock[pll] = 1'b1;
  #2_000_000;
  ecp5_sim_pkg::pll_force_unlock[pll] = 1'b0;
  #16_000_000;
  note("host restarts training after the core reset");
  tb_set("drop_lock", 1);
  #80_000_000;
  id = tb_reg_read(REG_SCRATCH);
  host_tx.stopped = 1'b0;
  host_tx.hold_lanes = 1'b0;
  back_ns = now_ns();
  check_nothing_aligned(ups, back_ns, "after a core reset with the host's clock stopped");
  check_link_back(ups, id, 0, back_ns + 1.0e6, "after a core reset with the host's clock stopped");
  if ((int'(tb_get("card_flags")) & 1) == 0) fail("card did not report a state reset after a core reset");
  settle(2000.0);
  end_checks();
endtask

// The host reboots and trains with state reset set, its clock running, and
// every lane some bit times later than before. The card has to notice that
// the host's framing is gone and train again.
task automatic test_link_retrain_bit_phase();
  int id;
  real ups;
  real started_ns;
  string when;
  string skews = "";
  for (int lane = 0; lane < 8; lane++) skews = {skews, $sformatf(" %0.2f", host_tx.skew_ps[lane] / 1666.667)};
  note({"host lane delays in bit times:", skews});
  wait_link();
  enable_ports();
  reg_write(REG_SCRATCH, 'hB17F_A5E0);
  for (int bits = 1; bits <= (full_set ? 3 : 1); bits++) begin
    load_ports(full_set ? 65536 : 20000);
    wait_frames(int'(tb_get("frames")) + 4, 1000.0);
    ups = tb_get("link_ups");
    if (bits == 1) when = "after the host's reboot with every lane one bit later";
    else when = $sformatf("after the host's reboot with every lane %0d bits later", bits);
    note($sformatf("host reboots, its lanes %0d bit times later", bits));
    host_tx.shift_bits(bits);
    tb_set("reboot", 1);
    started_ns = now_ns();
    id = tb_reg_read(REG_SCRATCH);
    check_link_back(ups, id, 'hB17F_A5E0, started_ns + 1.0e6, when);
    if ((int'(tb_get("card_flags")) & 1) != 0) fail($sformatf("card reported a state reset %s", when));
    settle(2000.0);
  end
  end_checks();
endtask

// A payload length above 65,536 is invalid, and the whole payload of such a
// send must be credited back without a count in DROPPED_PACKETS.
task automatic invalid_send_case(int length, int segment, string what);
  int dropped;
  int dropped_now;
  reg_read(REG_DROPPED_PACKETS, dropped);
  expect_invalid(send(0, length, segment, 54), what);
  settle(2000.0);
  reg_read(REG_DROPPED_PACKETS, dropped_now);
  if (dropped_now != dropped)
    fail($sformatf("DROPPED_PACKETS rose by %0d over an invalid send with %s", dropped_now - dropped, what));
endtask

task automatic test_invalid_send_over_64k();
  int invalid;
  wait_link();
  config_queue(0, 0, 1);
  reg_read(REG_INVALID_DESCRIPTORS, invalid);
  invalid_send_case(65537, 1460, "a payload of 65,537 bytes");
  invalid_send_case(131071, 1460, "a payload of 131,071 bytes");
  invalid_send_case(65536, 255, "a segment size of 255");
  expect_reg(REG_INVALID_DESCRIPTORS, invalid + 3);
  void'(send(0, 3000, 1460, 54));
  settle(500.0);
  end_checks();
endtask

// No corrupted word and no replay since power-up, so both counters read 0.
// The fault shows only with random initial values.
task automatic test_link_counters_power_up();
  wait_link();
  expect_reg(REG_LINK_CRC_ERRORS, 0);
  expect_reg(REG_LINK_REPLAYS, 0);
  if (tb_get("card_requests") != 0) fail("card asked for a replay with no corrupted word sent");
  end_checks();
endtask

function automatic bit is_link_test(string name);
  case (name)
    "link_clock_stop_retrain", "link_clock_idle_power_up", "link_retrain_bit_phase", "invalid_send_over_64k",
    "link_counters_power_up": return 1'b1;
    default: return 1'b0;
  endcase
endfunction

task automatic run_link_test(string name);
  case (name)
    "link_clock_stop_retrain":  test_link_clock_stop_retrain();
    "link_clock_idle_power_up": test_link_clock_idle_power_up();
    "link_retrain_bit_phase":   test_link_retrain_bit_phase();
    "invalid_send_over_64k":    test_invalid_send_over_64k();
    "link_counters_power_up":   test_link_counters_power_up();
  endcase
endtask
