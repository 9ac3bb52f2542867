// Refusals at an empty cell store, receive drops inside the core, port speed and BUILD_ID

import "DPI-C" function void tb_rx_link_boundary();
import "DPI-C" function void tb_rx_passed(input int port, input int number);
import "DPI-C" function real tb_rx_boundary_value(input string what, input int port);
import "DPI-C" function void tb_expect_status(input int send_id, input int status, input int frames);
import "DPI-C" function real tb_send_value(input int send_id, input string what);
import "DPI-C" function int tb_status_count(input int status);

localparam int REG_BUILD_ID = 'h008;
localparam int REG_TX_DOWN_DROPS = 'h118;
localparam int REG_SPEED_FAULTS = 'h150;

// Cell store as the store's own ports show it: allocations taken, the last
// cycle with a cell to allocate, and the free count.
int  store_allocations = 0;
int  store_free = 512;
int  store_mark = 0;
real store_first_allocation_ns = 0.0;
real store_allocation_ns = 0.0;
real store_available_ns = 0.0;

// Received frames passed to the link: packets that the arbiter hands to the
// link's input FIFO while the core has the link up. Once a frame's last packet has gone, a
// loss of lock no longer counts it in RX_LINK_DROPS, so the host must know
// which frames left this way. The frame's number is read from its source
// address. A frame with some of its beats passed and the rest still in the
// core is the open frame.
int          boundary_beat = 0;
bit          boundary_frame = 1'b0;
bit          boundary_first = 1'b0;
bit          boundary_last = 1'b0;
int          boundary_port = 0;
int unsigned boundary_number = 0;
logic [63:0] boundary_data;
bit          boundary_open = 1'b0;
int          boundary_open_beats = 0;
int          boundary_frame_beats = 0;
int          boundary_record = 2;

// beats of a received frame of `length` bytes: a header beat per packet
// and its payload words two to a beat
function automatic int frame_beats(int length, int record_words = 2);
  int words = record_words + (length + 3) / 4;
  int beats = 0;
  for (int left = words; left > 0; left -= 64) beats += 1 + ((left < 64 ? left : 64) + 1) / 2;
  return beats;
endfunction

`ifndef TB_NETLIST
`ifndef TB_SELFTEST
always @(posedge dut.core.store.clk) begin
  if (dut.core.store.alloc_take && dut.core.store.alloc_avail) begin
    store_allocations++;
    store_allocation_ns = now_ns();
    if (store_allocations == store_mark + 1) store_first_allocation_ns = now_ns();
  end
  if (dut.core.store.alloc_avail) store_available_ns = now_ns();
  store_free = int'(dut.core.store.free_count);
end

initial begin
  #1;
  tb_rx_link_boundary();
end

always @(posedge dut.core.tx_arbiter.clk) begin
  // A handover once the core has seen the link go down is not a pass
  // (Interface, Receive counters), so the core's own link-up term decides.
  if (dut.core.tx_arbiter.flush || !dut.core.rx_link_drops.up) boundary_open = 1'b0;
  else if (dut.core.tx_arbiter.txp_valid && dut.core.tx_arbiter.txp_ready) begin
    boundary_data = dut.core.tx_arbiter.txp_data;
    if (dut.core.tx_arbiter.txp_sop) begin
      boundary_beat = 0;
      boundary_frame = boundary_data[31:28] == 4'hA;
      boundary_first = boundary_data[6];
      boundary_last = boundary_data[7];
    end else begin
      boundary_beat++;
    end
    if (boundary_frame && boundary_first && boundary_beat == 0) begin
      boundary_open = 1'b1;
      boundary_open_beats = 0;
    end
    if (boundary_frame) boundary_open_beats++;
    // The frame number sits in bytes 8 to 11 of the frame, after a record
    // of two words, or three while receive stamps are on.
    if (boundary_frame && boundary_first && boundary_beat == 1) begin
      boundary_port = int'(boundary_data[13:12]);
      boundary_record = tb_stamp_get("record_words_now", 0) == 3.0 ? 3 : 2;
      boundary_frame_beats = frame_beats(int'(boundary_data[10:0]), boundary_record);
    end
    if (boundary_frame && boundary_first && boundary_beat == 3)
      boundary_number = boundary_record == 3
        ? {boundary_data[39:32], boundary_data[47:40], boundary_data[55:48], boundary_data[63:56]}
        : {boundary_data[7:0], boundary_data[15:8], boundary_data[23:16], boundary_data[31:24]};
    if (boundary_frame && boundary_last && dut.core.tx_arbiter.txp_eop) begin
      tb_rx_passed(boundary_port, int'(boundary_number));
      boundary_open = 1'b0;
    end
  end
end
`endif
`endif

function automatic bit needs_rtl(string what);
  if (!selftest && !netlist) return 1'b1;
  fail($sformatf("%s needs the RTL's cell store and link boundary", what));
  return 1'b0;
endfunction

// Credit refusals
//
// The host overdraws port 0 with paused 64 KB sends on queue 0, which wait
// behind an open send of the same queue and so hold their cells. Their
// packets are released no faster than cells are free, so none is refused,
// until the store holds exactly the free cells wanted. A descriptor sent
// then meets the refusal under test. Port 0 frees a segment's cells about
// every 12 us, so a release may still come first, and the store's ports
// show whether it did.

localparam int  FILL_LENGTH = 65536;
localparam real REFUSAL_WINDOW_NS = 3000.0;
localparam real REFUSAL_MARGIN_NS = 150.0;
localparam int  REFUSAL_ATTEMPTS = 3;

real refusal_latency_ns = 0.0;

int filling [$];

task automatic filling_send();
  automatic int id = send(0, FILL_LENGTH, 1460, 54);
  tb_hold_send(id, 0);
  tb_expect_status(id, 0, -1);
  filling.push_back(id);
endtask

task automatic fill_store(int target);
  automatic real limit = $realtime + 1500.0e6;
  forever begin
    int id;
    int sent;
    int left;
    int taken;
    int step;
    #200_000;
    if ($realtime > limit) begin
      fail($sformatf("the store did not come to %0d free cells", target));
      finish();
    end
    id = filling[$];
    sent = int'(tb_send_value(id, "payload_sent"));
    left = int'(tb_send_value(id, "payload_packets")) - sent;
    taken = store_allocations;
    if (store_free == target) return;
    if (store_free < target) begin
      `WAIT_UNTIL(store_free > target, 100.0, "a cell to come free")
      continue;
    end
    if (left == 0) begin
      filling_send();
      `WAIT_UNTIL(store_allocations > taken, 100.0, "the next filling descriptor")
      continue;
    end
    step = store_free - target < left ? store_free - target : left;
    tb_hold_send(id, sent + step);
    `WAIT_UNTIL(store_allocations >= taken + step, 50.0 + step, "the filling packets to be written")
  end
endtask

// One send of queue 1 whose descriptor leaves when the store has `target`
// free cells. With none the descriptor must be refused, with one its first
// payload packet. reached tells whether the store stayed that way until the
// packet was decided, which happens a measured latency after it leaves the
// host.
task automatic refusal_attempt(int target, output int id, output bit reached);
  int    allocations;
  real   sent_ns;
  real   decided_ns;
  string verdict;
  fill_store(target);
  id = send(1, 8192, 1460, 54);
  `WAIT_UNTIL(tb_send_value(id, "descriptor_sent") != 0, 50.0, "the descriptor to leave")
  allocations = store_allocations;
  sent_ns = tb_send_value(id, "descriptor_ns");
  if (target == 0) begin
    decided_ns = sent_ns + refusal_latency_ns + REFUSAL_MARGIN_NS;
    `WAIT_UNTIL(now_ns() >= decided_ns, 10.0, "the descriptor to be decided")
    reached = store_available_ns < sent_ns;
  end else begin
    `WAIT_UNTIL(tb_send_value(id, "payload_sent") != 0, 10.0, "the first payload packet to leave")
    decided_ns = now_ns() + refusal_latency_ns + REFUSAL_MARGIN_NS;
    `WAIT_UNTIL(now_ns() >= decided_ns, 10.0, "the first payload packet to be decided")
    reached = store_allocations == allocations + 1 && store_available_ns <= store_allocation_ns + 50.0;
  end
  verdict = reached ? "reached" : "missed";
  note($sformatf("send %0d left with %0d free cells, %0d taken by %0.0f ns later: refusal %s", id, target,
                 store_allocations - allocations, decided_ns - sent_ns, verdict));

  // The rest of its payload is dropped, even where a cell comes free
  // while it arrives. A missed attempt's payload must be in before the
  // next filling step counts cells.
  `WAIT_UNTIL(tb_send_value(id, "streamed") != 0, 100.0, "the payload of the send")
  #(REFUSAL_WINDOW_NS * 1000.0);
  if (!reached) return;
  if (store_allocations != allocations + target)
    fail($sformatf("%0d cells taken for the refused send %0d, expected %0d", store_allocations - allocations, id,
                   target));
  verdict = store_available_ns > decided_ns ? "came" : "never came";
  note($sformatf("cells %s free while the refused send's payload arrived", verdict));
endtask

task automatic credit_refusal(int target);
  string what = target == 0 ? "descriptor" : "first payload packet";
  int    held [3];
  int    earlier;
  int    refused;
  int    dropped;
  int    value;
  bit    reached = 1'b0;

  if (!needs_rtl("a refusal test")) return;
  wait_link();
  config_queue(0, 0, 1);
  config_queue(1, 0, 1);
  config_queue(8, 1, 1);
  config_queue(9, 1, 1);
  config_queue(16, 2, 1);
  config_queue(24, 3, 1);
  reg_read(REG_DROPPED_PACKETS, dropped);

  // Sends of the other ports pause across the refusal with a segment
  // unfinished, so they hold cells but free none. The first one times a
  // descriptor from the host to its template cell.
  store_mark = store_allocations;
  held[0] = send(8, 12000, 1460, 54);
  tb_hold_send(held[0], 5);
  `WAIT_UNTIL(store_allocations > store_mark, 50.0, "the first template cell")
  refusal_latency_ns = store_first_allocation_ns - tb_send_value(held[0], "descriptor_ns");
  note($sformatf("a descriptor takes its template cell %0.0f ns after it leaves the host", refusal_latency_ns));
  if (refusal_latency_ns <= 0.0 || refusal_latency_ns > 2000.0)
    fail($sformatf("descriptor latency of %0.0f ns measured", refusal_latency_ns));
  held[1] = send(16, 12000, 1460, 54);
  tb_hold_send(held[1], 5);
  held[2] = send(24, 12000, 1460, 54);
  tb_hold_send(held[2], 5);

  // Queue 1's earlier send keeps to the credit and is still leaving when
  // the later one is refused, so the completions' order shows.
  earlier = send(1, 30000, 1460, 54);
  `WAIT_UNTIL(tb_send_value(earlier, "streamed") != 0, 300.0, "the earlier send of queue 1")

  // the host overdraws port 0 from here on
  tb_set("ignore_cell_credit", 1);
  tb_expect_status(send(0, FILL_LENGTH, 1460, 54), 0, -1);
  filling_send();
  `WAIT_UNTIL(tb_send_value(filling[0], "descriptor_sent") != 0, 500.0, "the first paused filling send")
  #3_000_000;

  for (int attempt = 0; attempt < REFUSAL_ATTEMPTS && !reached; attempt++) refusal_attempt(target, refused, reached);
  if (!reached) begin
    fail($sformatf("no %s met a store with %0d free cells in %0d attempts", what, target, REFUSAL_ATTEMPTS));
    finish();
  end
  tb_expect_status(refused, 5, 0);
  `WAIT_UNTIL(tb_send_value(refused, "completed") != 0, 2000.0,
              $sformatf("the completion of send %0d, refused at its %s", refused, what))
  if (tb_send_value(earlier, "completed") == 0)
    fail("the refused send completed ahead of the earlier send of its queue");
  if (tb_send_value(refused, "status") != 5 || tb_send_value(refused, "frames") != 0)
    fail($sformatf("send %0d refused at its %s completed with status %0.0f and %0.0f frames, expected 5 and 0",
                   refused, what, tb_send_value(refused, "status"), tb_send_value(refused, "frames")));

  // The paused sends go on only when their last 126 cells fit with room to
  // spare, because a packet that finds the store empty is refused whatever
  // its port.
  tb_set("ignore_cell_credit", 0);
  foreach (filling[i]) tb_hold_send(filling[i], -1);
  `WAIT_UNTIL(store_free >= 192, 3000.0, "port 0's cells to come free")
  foreach (held[i]) tb_hold_send(held[i], -1);
  void'(send(1, 9000, 1000, 54));
  void'(send(9, 5000, 1460, 54));
  settle(3000.0);

  // every send that ended with status 5 had one packet counted
  expect_reg(REG_DROPPED_PACKETS, dropped + tb_status_count(5));
  reg_read(REG_ERROR, value);
  if (!value[3]) fail("ERROR bit 3 not set by the refusal");
  reg_write(REG_ERROR, 'h8);
  note($sformatf("%0d sends ended with status 5; ingest closed %0d on a template cell", tb_status_count(5),
                 closes_on_template));
  end_checks();
endtask

task automatic test_descriptor_no_cell();
  credit_refusal(0);
endtask

task automatic test_template_cell_refusal();
  credit_refusal(1);
endtask

// Receive drops inside the core at a loss of lock
//
// The host holds its acknowledgements, so the card's replay buffer fills and
// the link stops taking packets in the middle of a frame of the round's
// port. That frame's last beats then wait in the forwarder and the arbiter,
// and frames of the other ports in their steering units and buffers. No
// frame is at the pins when the link is cut, so every frame was kept, and
// every one that did not reach the host is in RX_LINK_DROPS unless its last
// packet had gone to the link. Long frames leave their tail in the port's
// buffer, and frames of one short packet can leave the buffer whole.

task automatic test_lock_loss_rx_in_core();
  int rounds = full_set ? 16 : 8;
  if (!needs_rtl("lock_loss_rx_in_core")) return;
  wait_link();
  rss_random();
  rx_mark();
  for (int round = 0; round < rounds; round++) begin
    automatic int port = round % 4;
    automatic int length = round < 4 ? 1514 : round < 8 ? 60 + 16 * port : round < 12 ? 200 + 333 * port :
                           250 + 311 * port;
    automatic int words = 2 + (length + 3) / 4;
    automatic int frames = 2048 / (words + (words + 63) / 64) + 4;
    int  link_drops [4];
    int  kept [4];
    int  ids [8];
    real played [4];
    real delivered;
    foreach (played[p]) played[p] = tb_rx_get("rx_played", p);
    foreach (link_drops[p]) begin
      ids[p] = tb_reg_read(REG_RX_LINK_DROPS + p);
      ids[p + 4] = tb_reg_read(REG_RX_FRAMES + p);
    end
    foreach (link_drops[p]) begin
      `WAIT_UNTIL(tb_op_done(ids[p]) != 0 && tb_op_done(ids[p + 4]) != 0, 300.0, "the receive counters")
      link_drops[p] = tb_op_value(ids[p]);
      kept[p] = tb_op_value(ids[p + 4]);
    end

    tb_set("hold_acks", 1);
    rx_frames(port, frames, RX_TCP, length);
    `WAIT_UNTIL(tb_rx_get("rx_queued", port) == 0, 400.0, "the frames of the cut port")
    forever begin
      delivered = tb_rx_get("rx_delivered", port);
      #20_000_000;
      if (tb_rx_get("rx_delivered", port) == delivered) break;
    end
    for (int other = 0; other < 4; other++)
      if (other != port) rx_frames(other, 3, RX_UDP, 900 + 150 * other);
    `WAIT_UNTIL(tb_rx_get("rx_queued", 0) + tb_rx_get("rx_queued", 1) + tb_rx_get("rx_queued", 2) +
                tb_rx_get("rx_queued", 3) == 0, 200.0, "the frames of the other ports")
    #20_000_000;
    if (!boundary_open || boundary_port != port)
      fail($sformatf("round %0d: no frame of port %0d was half passed to the link at the cut", round, port));
    note($sformatf("cutting the link with %0.0f of %0d frames of %0d bytes of port %0d delivered, frame %0d of port %0d with %0d of its %0d beats passed",
                   tb_rx_get("rx_delivered", port), frames, length, port, boundary_number, boundary_port,
                   boundary_open_beats, boundary_frame_beats));
    tb_set("drop_lock", 1);
    tb_set("hold_acks", 0);
    wait_link(2000.0);
    rx_check();

    // every frame was kept, and every one lost in the core is a link drop
    foreach (link_drops[p]) begin
      ids[p] = tb_reg_read(REG_RX_LINK_DROPS + p);
      ids[p + 4] = tb_reg_read(REG_RX_FRAMES + p);
    end
    foreach (link_drops[p]) begin
      automatic int sent = int'(tb_rx_get("rx_played", p) - played[p]);
      automatic int dropped = sent - int'(tb_rx_get("rx_delivered", p) + tb_rx_boundary_value("lost", p));
      `WAIT_UNTIL(tb_op_done(ids[p]) != 0 && tb_op_done(ids[p + 4]) != 0, 300.0, "the receive counters")
      if (dropped < 1) fail($sformatf("round %0d: port %0d had no frame in the card at the cut", round, p));
      if (tb_op_value(ids[p]) - link_drops[p] != dropped)
        fail($sformatf("round %0d: RX_LINK_DROPS[%0d] rose by %0d, expected %0d", round, p,
                       tb_op_value(ids[p]) - link_drops[p], dropped));
      if (tb_op_value(ids[p + 4]) - kept[p] != sent)
        fail($sformatf("round %0d: RX_FRAMES[%0d] rose by %0d, expected %0d", round, p,
                       tb_op_value(ids[p + 4]) - kept[p], sent));
    end
    rx_mark();
  end
  end_checks();
endtask

// Port speed
//
// Ports 1 and 2 link at 100 and 10 Mb/s while ports 0 and 3 stay at 1000
// with traffic. PORT_STATUS of every port is read back to back throughout.
// Register reads wait behind the sends, up to tens of microseconds, so the
// limits on what the reads see are loose. In RTL builds a probe on the
// core's held-down level times entry and exit against Interface, Port speed:
// at most 6.4 us to enter, 10.7 to 13.7 us to leave.

localparam real SPEED_ENTRY_LIMIT_US = 50.0;
localparam real SPEED_EXIT_LIMIT_US = 200.0;
localparam real SPEED_ENTRY_MOST_US = 6.4;
localparam real SPEED_EXIT_LEAST_US = 10.7;
localparam real SPEED_EXIT_MOST_US = 13.7;
// the detector's output to core_top's registered level, and rounding
localparam real SPEED_PROBE_SLACK_US = 0.05;

real speed_probe_rise_ns [4] = '{-1.0, -1.0, -1.0, -1.0};
real speed_probe_fall_ns [4] = '{-1.0, -1.0, -1.0, -1.0};
bit  speed_probe = 1'b0;
`ifndef TB_NETLIST
`ifndef TB_SELFTEST
logic [3:0] speed_probe_level = '0;
initial speed_probe = 1'b1;
always @(posedge dut.core.clk) begin
  for (int port = 0; port < 4; port++) begin
    if (dut.core.port_held_down[port] && !speed_probe_level[port]) speed_probe_rise_ns[port] = now_ns();
    if (!dut.core.port_held_down[port] && speed_probe_level[port]) speed_probe_fall_ns[port] = now_ns();
  end
  speed_probe_level <= dut.core.port_held_down;
end
`endif
`endif
localparam real SPEED_WATCH_US = 300.0;
localparam real SPEED_INBAND_SETTLE_US = 20.0;

bit  speed_sampling = 1'b0;
bit  speed_sampler_done = 1'b0;
int  speed_samples = 0;
real speed_gap_ns = 0.0;
int  speed_inband [4] = '{4'hD, 4'hD, 4'hD, 4'hD};
real speed_inband_ns [4];
int  speed_held [4];
int  speed_rises [4];
int  speed_falls [4];
real speed_rise_ns [4];
real speed_fall_ns [4];
int  speed_reports = 0;

function automatic void speed_sample(int port, int value);
  bit inband_settled = now_ns() - speed_inband_ns[port] > SPEED_INBAND_SETTLE_US * 1000.0;
  if (!value[0] || (inband_settled && value[4:1] != speed_inband[port])) begin
    if (speed_reports < 8)
      fail($sformatf("PORT_STATUS[%0d] reads 0x%02x, expected RXC running and in-band 0x%0x", port, value & 'h3F,
                     speed_inband[port]));
    speed_reports++;
  end
  if (value[5] != speed_held[port]) begin
    if (value[5]) begin
      speed_rises[port]++;
      speed_rise_ns[port] = now_ns();
    end else begin
      speed_falls[port]++;
      speed_fall_ns[port] = now_ns();
    end
    speed_held[port] = value[5];
  end
endfunction

task automatic speed_sampler();
  automatic real last = now_ns();
  while (speed_sampling) begin
    int ids [4];
    foreach (ids[port]) ids[port] = tb_reg_read(REG_PORT_STATUS + port);
    foreach (ids[port]) begin
      `WAIT_UNTIL(tb_op_done(ids[port]) != 0, 300.0, "PORT_STATUS")
      speed_sample(port, tb_op_value(ids[port]));
    end
    speed_samples++;
    if (now_ns() - last > speed_gap_ns) speed_gap_ns = now_ns() - last;
    last = now_ns();
  end
  speed_sampler_done = 1'b1;
endtask

function automatic void speed_set(int port, int mbps, int inband);
  rx_event(port, RXE_INBAND, inband);
  case (port)
    0: phys[0].phy.speed = mbps;
    1: phys[1].phy.speed = mbps;
    2: phys[2].phy.speed = mbps;
    3: phys[3].phy.speed = mbps;
  endcase
  speed_inband[port] = inband;
  speed_inband_ns[port] = now_ns();
endfunction

// TX_FRAMES, TX_BYTES, TX_DOWN_DROPS and SPEED_FAULTS of one port
task automatic speed_counters(int port, output int counts [4]);
  reg_read(REG_TX_FRAMES + port, counts[0]);
  reg_read(REG_TX_BYTES + port, counts[1]);
  reg_read(REG_TX_DOWN_DROPS + port, counts[2]);
  reg_read(REG_SPEED_FAULTS + port, counts[3]);
endtask

task automatic speed_expect(int port, string when, int start [4], int frames, int bytes, int discarded,
                            int faults);
  int counts [4];
  int expected [4];
  string names [4] = '{"TX_FRAMES", "TX_BYTES", "TX_DOWN_DROPS", "SPEED_FAULTS"};
  speed_counters(port, counts);
  expected = '{start[0] + frames, start[1] + bytes, start[2] + discarded, faults};
  foreach (counts[k])
    if (counts[k] != expected[k])
      fail($sformatf("%s: %s[%0d] reads %0d, expected %0d", when, names[k], port, counts[k], expected[k]));
endtask

task automatic test_port_speed();
  int  paused;
  int  down [$];
  int  after [2];
  int  start [4][4];
  int  phase [$];
  int  discarded [4];
  int  faults;
  real changed_ns;
  real returned_ns;
  wait_link();
  enable_ports();
  rss_random();
  rx_mark();

  // a send of port 1 pauses after two of its frames have left at 1000 Mb/s
  paused = send(1, 20000, 1000, 54);
  tb_hold_send(paused, 8);
  `WAIT_UNTIL(tb_send_frames(paused) == 2, 300.0, "two frames of the paused send")
  #20_000_000;
  for (int port = 0; port < 4; port++) speed_counters(port, start[port]);
  foreach (start[port])
    if (start[port][3] != 0) fail($sformatf("SPEED_FAULTS[%0d] reads %0d at 1000 Mb/s", port, start[port][3]));

  speed_sampling = 1'b1;
  fork
    speed_sampler();
  join_none
  tb_rx_background('h9, 300);
  for (int i = 0; i < 4; i++) begin
    phase.push_back(send(0, 3000, 1460, 54));
    phase.push_back(send(3, 2000, 700, 54));
  end
  #20_000_000;

  // ports 1 and 2 link again at 100 and 10 Mb/s
  `WAIT_UNTIL(tb_rx_get("rx_idle", 1) != 0 && tb_rx_get("rx_idle", 2) != 0, 50.0, "ports 1 and 2 to be idle")
  speed_set(1, 100, 'hB);
  speed_set(2, 10, 'h9);
  changed_ns = now_ns();
  `WAIT_UNTIL(speed_held[1] && speed_held[2], SPEED_ENTRY_LIMIT_US + 20.0, "PORT_STATUS bit 5 of ports 1 and 2")

  // Held down: nothing received is kept or counted, and every frame the
  // card has for these ports is discarded.
  rx_frames(1, 3, RX_TCP, 300);
  void'(tb_rx_frame(1, RX_UDP, 200, RX_BAD_FCS));
  void'(tb_rx_frame(1, RX_TCP, 400, 0));
  rx_event(1, RXE_ERROR_AT, 100);
  void'(tb_rx_frame(2, RX_UDP, 64, 0));
  void'(tb_rx_frame(2, RX_TCP, 80, RX_VLAN));
  tb_expect_status(paused, 6, 2);
  tb_hold_send(paused, -1);
  down.push_back(send(1, 3000, 1000, 54));
  down.push_back(send(1, 1, 1460, 54));
  down.push_back(send(2, 5000, 1400, 60));
  foreach (down[i]) tb_expect_status(down[i], 6, 0);
  for (int i = 0; i < 4; i++) begin
    phase.push_back(send(0, 4000, 1000, 54));
    phase.push_back(send(3, 1460, 1460, 54));
  end
  phase.push_back(paused);
  foreach (down[i]) phase.push_back(down[i]);
  `WAIT_UNTIL(now_ns() >= changed_ns + SPEED_WATCH_US * 1000.0, SPEED_WATCH_US + 10.0, "the end of the watch")

  // The reads of PORT_STATUS never stop while sampling, so the sends are
  // awaited one by one rather than with settle.
  foreach (phase[i])
    `WAIT_UNTIL(tb_send_value(phase[i], "completed") != 0, 1000.0, $sformatf("send %0d to complete", phase[i]))
  `WAIT_UNTIL(tb_rx_get("rx_idle", 1) != 0 && tb_rx_get("rx_idle", 2) != 0, 300.0, "the slow frames")
  // The host trims a send's expected frames to its completion's count, so
  // the discarded frames come from the sends' own sizes.
  discarded = '{0, (20000 + 999) / 1000 - 2, (5000 + 1399) / 1400, 0};
  discarded[1] += (3000 + 999) / 1000 + 1;
  for (int port = 1; port < 3; port++)
    speed_expect(port, "held down", start[port], 0, 0, discarded[port], 1);

  // back at 1000 Mb/s the ports receive and send as before
  speed_set(1, 1000, 'hD);
  speed_set(2, 1000, 'hD);
  returned_ns = now_ns();
  `WAIT_UNTIL(!speed_held[1] && !speed_held[2], SPEED_EXIT_LIMIT_US + 20.0, "PORT_STATUS bit 5 of ports 1 and 2 to clear")
  speed_sampling = 1'b0;
  tb_rx_background(0, 0);
  `WAIT_UNTIL(speed_sampler_done, 50.0, "the last PORT_STATUS reads")
  rx_frames(1, 4, RX_RANDOM, 700);
  rx_frames(2, 4, RX_RANDOM, 900);
  after[0] = send(1, 5000, 1460, 54);
  after[1] = send(2, 3000, 700, 54);
  settle(1000.0);
  rx_check();
  for (int port = 1; port < 3; port++)
    speed_expect(port, "back at 1000 Mb/s", start[port], int'(tb_send_value(after[port - 1], "segments")),
                 int'(tb_send_value(after[port - 1], "frame_bytes")), discarded[port], 1);
  for (int port = 0; port < 4; port += 3) begin
    reg_read(REG_SPEED_FAULTS + port, faults);
    if (faults != 0) fail($sformatf("SPEED_FAULTS[%0d] reads %0d at 1000 Mb/s", port, faults));
  end

  // PORT_STATUS bit 5 rose and fell once on ports 1 and 2, never elsewhere
  note($sformatf("%0d rounds of PORT_STATUS reads, at most %0.1f us apart", speed_samples, speed_gap_ns / 1000.0));
  if (speed_samples < 50) fail($sformatf("only %0d rounds of PORT_STATUS reads", speed_samples));
  for (int port = 0; port < 4; port++) begin
    automatic int slow = port == 1 || port == 2;
    if (speed_rises[port] != slow || speed_falls[port] != slow)
      fail($sformatf("PORT_STATUS[%0d] bit 5 rose %0d and fell %0d times, expected %0d", port, speed_rises[port],
                     speed_falls[port], slow));
    else if (slow) begin
      note($sformatf("port %0d held down %0.1f us after the PHY's change and released %0.1f us after its return",
                     port, (speed_rise_ns[port] - changed_ns) / 1000.0, (speed_fall_ns[port] - returned_ns) / 1000.0));
      if (speed_rise_ns[port] - changed_ns > SPEED_ENTRY_LIMIT_US * 1000.0)
        fail($sformatf("port %0d held down only %0.1f us after the change", port, (speed_rise_ns[port] - changed_ns) / 1000.0));
      if (speed_fall_ns[port] - returned_ns > SPEED_EXIT_LIMIT_US * 1000.0)
        fail($sformatf("port %0d released only %0.1f us after the return", port, (speed_fall_ns[port] - returned_ns) / 1000.0));
      if (speed_probe) begin
        automatic real entry_us = (speed_probe_rise_ns[port] - changed_ns) / 1000.0;
        automatic real exit_us = (speed_probe_fall_ns[port] - returned_ns) / 1000.0;
        // The PHY model changes speed at its next clock edge, up to two
        // periods of the slow RXC after the call (0.08 us at 25 MHz, 0.8 us
        // at 2.5 MHz), and Interface counts from the change at the pins.
        automatic real phy_us = port == 1 ? 0.08 : 0.8;
        note($sformatf("port %0d probe: held down %0.2f us after the change, released %0.2f us after the return",
                       port, entry_us, exit_us));
        if (speed_probe_rise_ns[port] < changed_ns || entry_us > SPEED_ENTRY_MOST_US + SPEED_PROBE_SLACK_US)
          fail($sformatf("port %0d held down %0.2f us after the change, Interface gives at most %0.1f", port,
                         entry_us, SPEED_ENTRY_MOST_US));
        if (exit_us < SPEED_EXIT_LEAST_US - SPEED_PROBE_SLACK_US ||
            exit_us > SPEED_EXIT_MOST_US + phy_us + SPEED_PROBE_SLACK_US)
          fail($sformatf("port %0d released %0.2f us after the return, Interface gives %0.1f to %0.1f", port,
                         exit_us, SPEED_EXIT_LEAST_US, SPEED_EXIT_MOST_US));
      end
    end
  end
  end_checks();
endtask

// BUILD_ID holds the first 32 bits of the commit. The runner passes the
// commit of the tree it builds as +build_id.
task automatic test_build_id();
  string text;
  int    expected;
  int    value;
  wait_link();
  expect_reg(REG_ID, id_register);
  expect_reg(REG_VERSION, VERSION_1_2);
  if (!$value$plusargs("build_id=%s", text)) begin
    fail("no +build_id plusarg with the commit of the tree");
    end_checks();
    return;
  end
  if (text.len() < 8) fail($sformatf("+build_id=%s is shorter than 32 bits", text));
  for (int i = 0; i < text.len(); i++) begin
    automatic byte digit = text[i];
    if (!(digit >= "0" && digit <= "9" || digit >= "a" && digit <= "f" || digit >= "A" && digit <= "F")) begin
      fail($sformatf("+build_id=%s is not hexadecimal", text));
      break;
    end
  end
  void'($sscanf(text.substr(0, 7), "%h", expected));
  reg_read(REG_BUILD_ID, value);
  if (value != expected) fail($sformatf("BUILD_ID reads 0x%08x, the commit is %s", value, text));
  reg_write(REG_BUILD_ID, ~expected);
  expect_reg(REG_BUILD_ID, expected);
  end_checks();
endtask

function automatic bit is_release_test(string name);
  case (name)
    "descriptor_no_cell", "template_cell_refusal", "lock_loss_rx_in_core", "port_speed", "build_id": return 1'b1;
    default: return 1'b0;
  endcase
endfunction

task automatic run_release_test(string name);
  case (name)
    "descriptor_no_cell":    test_descriptor_no_cell();
    "template_cell_refusal": test_template_cell_refusal();
    "lock_loss_rx_in_core":  test_lock_loss_rx_in_core();
    "port_speed":            test_port_speed();
    "build_id":              test_build_id();
  endcase
endtask
