// UDP segmentation tests, included in tests.svh

int udp_segments = 0;
int invalid_sends = 0;
int random_udp_tunnels = 0;

// The completion must report ceil(L / S) frames, counted here and not taken from the model.
function automatic int udp_send(int queue, int length, int segment, int template_length, int options = 0,
                                int tunnel = 0);
  int id = send(queue, length, segment, template_length, tunnel, options | SEND_UDP);
  int count = (length + segment - 1) / segment;
  tb_expect_status(id, 0, count);
  udp_segments += count;
  return id;
endfunction

// a plain UDP send with the template's length and offsets exactly as given
function automatic int udp_send_at(int queue, int length, int segment, int template_length, int l3, int l4);
  int id = tb_post_send_at(queue, length, segment, template_length, l3, l4, SEND_UDP);
  int count = (length + segment - 1) / segment;
  tb_expect_status(id, 0, count);
  udp_segments += count;
  return id;
endfunction

function automatic void expect_invalid(int id, string what);
  if (tb_send_value(id, "segments") != 0) fail($sformatf("the reference model takes %s as valid", what));
  tb_expect_status(id, 3, 0);
  invalid_sends++;
endfunction

task automatic expect_tx_frames(int expected);
  int total = 0;
  int value;
  for (int port = 0; port < 4; port++) begin
    reg_read(REG_TX_FRAMES + port, value);
    total += value;
  end
  if (total != expected) fail($sformatf("TX_FRAMES add up to %0d, expected %0d", total, expected));
endtask

// A random valid UDP send, tunneled in B now and then. The shortest
// template follows the host's layout (Ethernet, outer headers, IPv4, UDP).
function automatic int random_udp_send(int queue);
  int segment = random_range(256, 1460);
  int tunnel = VARIANT_B && random_range(0, 2) == 0;
  int options = SEND_UDP;
  int shortest;
  int template_length;
  if (random_range(0, 1) == 1) options |= SEND_VLAN;
  if (random_range(0, 3) == 0) options |= SEND_IP_OPTIONS;
  if (random_range(0, 3) == 0) options |= SEND_INNER_UDP_ZERO;
  if (random_range(0, 7) == 0) options |= SEND_OTHER_PROTOCOL;
  if (tunnel && random_range(0, 3) == 0) options |= SEND_OUTER_UDP_ZERO;
  shortest = (options & SEND_VLAN ? 18 : 14) + (tunnel ? 50 : 0) + (options & SEND_IP_OPTIONS ? 24 : 20) + 8;
  template_length = random_range(shortest, VARIANT_B ? 200 : 128);
  if (template_length + segment > 1518) segment = 1518 - template_length;
  if (tunnel) random_udp_tunnels++;
  return udp_send(queue, random_range(1, 3 * segment), segment, template_length, options, tunnel);
endfunction

task automatic test_udp_send();
  wait_link();
  enable_ports();

  // sizes: whole segments, a short last one, one segment, one byte
  void'(udp_send(0, 3000, 1000, 42));
  void'(udp_send(1, 2900, 1000, 42));
  void'(udp_send(2, 1460, 1460, 42));
  void'(udp_send(3, 1, 1460, 42));
  void'(udp_send(0, 18, 256, 46, SEND_VLAN));

  // longer templates carry bytes after the UDP header
  void'(udp_send(1, 700, 536, 60, SEND_VLAN));
  void'(udp_send(2, 5000, 1400, 100, SEND_IP_OPTIONS));
  void'(udp_send(3, 1000, 256, 128, SEND_VLAN | SEND_IP_OPTIONS));
  void'(udp_send(0, 4000, 1390, 128));
  if (VARIANT_B) void'(udp_send(1, 2000, 1000, 256));

  // protocol byte 6 in a UDP send, then the UDP header as far from l3 as the offsets allow
  void'(udp_send(2, 777, 300, 55, SEND_OTHER_PROTOCOL));
  void'(udp_send_at(3, 1200, 500, 60, 14, 52));

  if (full_set)
    for (int port = 0; port < 4; port++) void'(udp_send(port, 65536, 1460 - 4 * port, 42 + 5 * port));
  settle(full_set ? 8000.0 : 800.0);
  expect_reg(REG_INVALID_DESCRIPTORS, 0);
  expect_tx_frames(udp_segments);
  end_checks();
endtask

task automatic test_udp_checksum_zero();
  int zero_segments;
  int frames;
  wait_link();
  enable_ports();
  void'(udp_send(0, 3000, 1000, 42, SEND_INNER_UDP_ZERO));
  void'(udp_send(1, 2001, 700, 43, SEND_INNER_UDP_ZERO));
  void'(udp_send(2, 100, 256, 64, SEND_INNER_UDP_ZERO | SEND_VLAN));
  void'(udp_send(3, 4000, 1460, 58, SEND_INNER_UDP_ZERO | SEND_IP_OPTIONS));
  void'(udp_send(0, 1, 256, 42, SEND_INNER_UDP_ZERO));
  zero_segments = udp_segments;
  settle(800.0);
  frames = int'(tb_get("inner_udp_zero"));
  if (frames != zero_segments)
    fail($sformatf("%0d frames carry a zero UDP checksum, expected all %0d", frames, zero_segments));

  // the same queues compute a checksum again afterwards
  void'(udp_send(0, 2000, 1000, 42));
  void'(udp_send(1, 2001, 700, 43));
  settle(500.0);
  frames = int'(tb_get("inner_udp_zero"));
  if (frames != zero_segments)
    fail($sformatf("%0d frames carry a zero UDP checksum, expected %0d", frames, zero_segments));
  end_checks();
endtask

// One-segment sends whose computed UDP checksum is zero, which goes out as 0xFFFF.
// The payload word that steers it sits at byte 1 when T - l4 is odd.
task automatic test_udp_checksum_ffff();
  int frames;
  wait_link();
  enable_ports();
  void'(udp_send(0, 600, 1000, 42, SEND_INNER_UDP_SUM_ZERO));
  void'(udp_send(1, 601, 1000, 43, SEND_INNER_UDP_SUM_ZERO));
  void'(udp_send(2, 1460, 1460, 50, SEND_INNER_UDP_SUM_ZERO | SEND_VLAN));
  void'(udp_send(3, 4, 256, 42, SEND_INNER_UDP_SUM_ZERO));
  void'(udp_send(0, 999, 1000, 61, SEND_INNER_UDP_SUM_ZERO | SEND_IP_OPTIONS));
  settle(500.0);
  frames = int'(tb_get("inner_udp_ffff"));
  if (frames < 5) fail($sformatf("%0d frames carry a UDP checksum of 0xFFFF, expected 5", frames));
  end_checks();
endtask

task automatic test_udp_odd_header();
  wait_link();
  enable_ports();
  void'(udp_send(0, 3001, 1001, 43));
  void'(udp_send(1, 2500, 999, 47, SEND_VLAN));
  void'(udp_send(2, 1999, 500, 61, SEND_IP_OPTIONS));
  void'(udp_send(3, 1300, 257, 127));
  void'(udp_send(0, 5, 256, 45));
  void'(udp_send(1, 2999, 1000, 45, SEND_INNER_UDP_ZERO));

  // IPv4 at an odd offset as well
  void'(udp_send_at(2, 2000, 600, 52, 15, 35));
  settle(800.0);
  expect_tx_frames(udp_segments);
  end_checks();
endtask

// Every broken rule gives status 3 and no frame, and a good UDP send on the
// same queue completes after it.
task automatic test_udp_descriptor_invalid();
  int sends;
  int id;
  wait_link();
  enable_ports();
  config_queue(4, 0, 0);

  // 41 bytes, with the usual offsets and with IPv4 a byte early so that only the length rule fails
  expect_invalid(tb_post_send_at(0, 500, 256, 41, 14, 34, SEND_UDP), "a 41-byte UDP template");
  void'(udp_send(0, 500, 256, 42));
  expect_invalid(tb_post_send_at(0, 500, 256, 41, 13, 33, SEND_UDP), "a 41-byte UDP template at l3 = 13");
  void'(udp_send(0, 700, 256, 42));

  // l4 + 8 one byte past the template
  expect_invalid(tb_post_send_at(1, 500, 256, 60, 14, 53, SEND_UDP), "a UDP header past the template");
  void'(udp_send(1, 500, 256, 60));

  // the same layouts without bit 17 keep the TCP rules
  expect_invalid(tb_post_send_at(1, 500, 256, 53, 14, 33, 0), "a 53-byte TCP template");
  void'(udp_send(1, 300, 256, 53));
  expect_invalid(tb_post_send_at(2, 500, 256, 60, 14, 52, 0), "a TCP header past the template");
  void'(udp_send_at(2, 500, 256, 60, 14, 52));

  // rules shared with TCP sends
  expect_invalid(send(2, 500, 256, 42, 0, SEND_UDP | SEND_INVALID_OFFSETS), "l3 + 20 > l4");
  void'(udp_send(2, 500, 256, 42));
  expect_invalid(send(3, 500, 1460, 59, 0, SEND_UDP), "59 + 1,460 bytes");
  void'(udp_send(3, 500, 1459, 59));
  expect_invalid(send(3, 500, 1461, 42, 0, SEND_UDP), "a segment size of 1,461");
  expect_invalid(send(3, 500, 255, 42, 0, SEND_UDP), "a segment size of 255");
  void'(udp_send(3, 600, 256, 42));
  expect_invalid(send(0, 500, 536, VARIANT_B ? 257 : 129, 0, SEND_UDP), "a template one byte too long");
  void'(udp_send(0, 500, 536, VARIANT_B ? 256 : 128));
  if (!VARIANT_B) begin
    expect_invalid(send(1, 500, 536, 0, 1, SEND_UDP), "a UDP tunnel send in A");
    void'(udp_send(1, 900, 536, 42));
  end

  // a disabled queue counts with the invalid descriptors
  id = send(4, 500, 256, 42, 0, SEND_UDP);
  tb_expect_status(id, 4, 0);
  sends = int'(tb_get("sends_posted"));
  settle(1000.0);
  expect_reg(REG_INVALID_DESCRIPTORS, invalid_sends + 1);
  expect_reg(REG_SENDS_COMPLETED, sends);
  expect_tx_frames(udp_segments);
  end_checks();
endtask

// UDP and TCP sends take turns on one queue, so one slot's template follows
// the other kind, and share ports with other queues.
task automatic test_udp_mixed();
  int count = full_set ? 600 : 120;
  wait_link();
  for (int queue = 0; queue < 8; queue++) config_queue(queue, queue % 4, 1);

  for (int i = 0; i < 6; i++) begin
    if (i % 2 == 0) void'(udp_send(0, 1500 + i, 700, 54));
    else void'(send(0, 1500 + i, 700, 54));
  end
  void'(send(1, 800, 256, 54, 0, SEND_OTHER_PROTOCOL));
  void'(udp_send(1, 800, 256, 54, SEND_OTHER_PROTOCOL));
  settle(1000.0);

  tb_set("interleave_random", 1);
  for (int i = 0; i < count; i++) begin
    if (random_range(0, 1) == 0) void'(random_udp_send(random_range(0, 7)));
    else void'(random_send(random_range(0, 7), 1'b1));
    if (i % 64 == 63) `WAIT_UNTIL(tb_get("completions") >= i - 96, 2000.0, "sends to drain")
  end
  settle(full_set ? 20000.0 : 3000.0);
  end_checks();
endtask

// UDP inside the tunnel: the outer UDP checksum covers the patched inner UDP header.
task automatic test_udp_tunnel();
  wait_link();
  enable_ports();
  void'(udp_send(0, 3000, 1000, 0, 0, 1));
  void'(udp_send(1, 2900, 1000, 120, SEND_OUTER_UDP_ZERO, 1));
  void'(udp_send(2, 2000, 700, 93, SEND_INNER_UDP_ZERO, 1));
  void'(udp_send(3, 1500, 600, 101, SEND_OUTER_UDP_ZERO | SEND_INNER_UDP_ZERO, 1));
  void'(udp_send(0, 5000, 1262, 256, SEND_VLAN, 1));
  void'(udp_send(1, 1999, 999, 150, SEND_IP_OPTIONS, 1));
  void'(send(2, 2500, 1000, 0, 1));

  // computed zeros, outer and inner, go out as 0xFFFF
  void'(udp_send(3, 800, 1000, 0, SEND_UDP_SUM_ZERO, 1));
  void'(udp_send(0, 801, 1000, 97, SEND_INNER_UDP_SUM_ZERO, 1));
  void'(udp_send(1, 700, 1000, 110, SEND_INNER_UDP_SUM_ZERO | SEND_OUTER_UDP_ZERO, 1));
  settle(1000.0);
  if (tb_get("outer_udp_ffff") < 1) fail("no frame carries an outer UDP checksum of 0xFFFF");
  if (tb_get("inner_udp_ffff") < 2) fail("fewer than two frames carry an inner UDP checksum of 0xFFFF");
  end_checks();
endtask

// UDP sends at line rate beside receive at line rate. A sends 42-byte
// templates with 1,460-byte segments, B tunneled UDP with a 92-byte
// template (outer headers, tunnel header, inner Ethernet, IPv4 and UDP) and
// 1,426-byte segments, the longest frame.
task automatic test_rate_udp_receive_full();
  int sends = 8;
  int segment = VARIANT_B ? 1426 : 1460;
  int template_length = VARIANT_B ? 92 : 42;
  wait_link();
  enable_ports();
  rate_receive_start(370, 1514);
  for (int i = 0; i < sends; i++)
    for (int queue = 0; queue < 4; queue++)
      void'(send(queue, 65536, segment, template_length, VARIANT_B, SEND_UDP));
  rate_receive_finish("64 KB UDP sends with receive", sends * 4 - 8, sends * 1000.0);
  end_checks();
endtask

// one-segment UDP sends on four queues a port, with 64-byte frames received
task automatic test_rate_udp_receive_small();
  int sends = 320;
  int segment = VARIANT_B ? 1426 : 1460;
  int template_length = VARIANT_B ? 92 : 42;
  wait_link();
  for (int queue = 0; queue < 16; queue++) config_queue(queue, queue % 4, 1);
  rate_receive_start(5800, 60);
  for (int i = 0; i < sends; i++)
    for (int port = 0; port < 4; port++)
      void'(send(port + 4 * (i % 4), segment, segment, template_length, VARIANT_B, SEND_UDP));
  rate_receive_finish("one-segment UDP sends with 64-byte receive", sends * 4 - 64, sends * 20.0);
  end_checks();
endtask

function automatic bit is_udp_test(string name);
  case (name)
    "udp_send", "udp_checksum_zero", "udp_checksum_ffff", "udp_odd_header", "udp_descriptor_invalid",
    "udp_mixed", "udp_tunnel", "rate_udp_receive_full", "rate_udp_receive_small": return 1'b1;
    default: return 1'b0;
  endcase
endfunction

task automatic run_udp_test(string name);
  case (name)
    "udp_send":               test_udp_send();
    "udp_checksum_zero":      test_udp_checksum_zero();
    "udp_checksum_ffff":      test_udp_checksum_ffff();
    "udp_odd_header":         test_udp_odd_header();
    "udp_descriptor_invalid": test_udp_descriptor_invalid();
    "udp_mixed":              test_udp_mixed();
    "udp_tunnel":             test_udp_tunnel();
    "rate_udp_receive_full":  test_rate_udp_receive_full();
    "rate_udp_receive_small": test_rate_udp_receive_small();
  endcase
endtask
