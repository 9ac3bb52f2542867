// eth_rx_port at its pins: RGMII DDR in on a drifting RXC, words and events out on core_clk
`timescale 1ps/1ps
module port_tb;

  `include "rx_dpi.svh"

  localparam logic [1:0] PORT = 2'd3;

  // fates of a frame with a good FCS
  localparam int KEEP = 0;
  localparam int FULL = 5;
  localparam int LINK = 6;
  localparam int CUT  = 7;

  int seed = 1;
  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 40)
        $display("%0t ERROR %s", $time, message);
    end
  endfunction

  // RXC with drift and one symbol per cycle, data centered between the edges
  // as an RGMII-ID PHY sends it. The clock can stop at either level and
  // restart with a shift of phase.
  logic       rgmii_rxc = 1'b0;
  logic [3:0] rgmii_rxd = '0;
  logic       rgmii_rx_ctl = 1'b0;
  bit         rxc_enable = 1'b0;
  real        rxc_ppm = 70.0;
  real        rxc_shift = 0.0;
  logic [3:0] status_nibble = 4'b1101;   // link up, 1000 Mb/s, full duplex
  int unsigned symbol_queue[$];   // [9] RX_ER, [8] RX_DV, [7:0] data
  longint     symbols_sent = 0;     // taken from the queue
  longint     symbols_queued = 0;

  initial begin
    logic [9:0] symbol;
    logic [3:0] high_nibble;
    logic       fall_control;
    real        half;
    forever begin
      half = 4000.0 * (1.0 + (rxc_ppm + 90.0 * $sin(6.2831853 * $realtime / 41.0e6)) * 1.0e-6);
      if (rxc_shift != 0.0) begin
        #(rxc_shift);
        rxc_shift = 0.0;
      end
      #(half / 2.0);
      if (rxc_enable) begin
        if (!rgmii_rxc) begin
          if (symbol_queue.size() != 0) begin
            symbol = 10'(symbol_queue.pop_front());
            symbols_sent++;
          end else begin
            symbol = {2'b00, status_nibble, status_nibble};
          end
          rgmii_rxd    = symbol[3:0];
          rgmii_rx_ctl = symbol[8];
          high_nibble  = symbol[7:4];
          fall_control = symbol[8] ^ symbol[9];
        end else begin
          rgmii_rxd    = high_nibble;
          rgmii_rx_ctl = fall_control;
        end
      end
      #(half / 2.0);
      if (rxc_enable)
        rgmii_rxc = !rgmii_rxc;
    end
  end

  // core clock, drifting the other way
  logic core_clk = 1'b0;
  initial forever begin
    #(5333.0 * (1.0 + (-60.0 + 75.0 * $sin(6.2831853 * $realtime / 29.0e6)) * 1.0e-6));
    core_clk = !core_clk;
  end

  // device
  logic        core_rst = 1'b1;
  logic        accept = 1'b0;
  logic        rd_valid, rd_ready = 1'b1, rd_last;
  logic [63:0] rd_data;
  logic        ev_valid, ev_ipv4_bad, ev_l4_bad;
  logic [3:0]  ev_code;
  logic [10:0] ev_bytes;
  logic [4:0]  status;
  logic        held_down;
  logic [15:0] rd_stamp;

  // stamps are checked in the clock unit test, so the time stands still here
  logic        eth_tx_clk = 1'b0;
  antwren_pkg::clock_time_t port_time = '0;
  logic [15:0] rx_latency = '0;

  always #4000 eth_tx_clk = ~eth_tx_clk;

  eth_rx_port #(.PORT(PORT)) dut (.*);

  // RXC stays at gigabit rate within 160 ppm, so the port is never held down
  always @(posedge core_clk)
    if (!core_rst && held_down)
      check(1'b0, "port held down with RXC at 125 MHz");

  // expectations
  typedef struct {
    int id;
    bit optional;
  } entry_t;

  entry_t expected_frames[$];   // in delivery order
  entry_t expected_kept[$];     // code 0 events in order
  int     expect_events[9];
  int     seen_events[9];
  int     delivered = 0;

  // gap of idle symbols with in-band status, then the case
  task automatic send(int id, int fate = KEEP, bit optional = 1'b0, int gap = 12);
    int code = rx_end_code(id);
    for (int k = 0; k < gap; k++)
      symbol_queue.push_back({24'd0, status_nibble, status_nibble});
    for (int k = 0; k < rx_symbol_count(id); k++)
      symbol_queue.push_back(rx_symbol(id, k));
    symbols_queued += gap + rx_symbol_count(id);

    if (rx_false_carrier(id) != 0) begin
      expect_events[8]++;
    end else if (rx_has_frame(id) != 0) begin
      if (code != 0) begin
        expect_events[code]++;
      end else if (fate == KEEP) begin
        expected_frames.push_back('{id, optional});
        expected_kept.push_back('{id, optional});
        expect_events[0]++;
      end else begin
        expect_events[fate]++;
      end
    end
  endtask

  function automatic int good_frame(int length, bit vlan = 1'b0);
    int kind = rx_random(0, 2) == 0 ? KIND_UDP : KIND_TCP;
    return rx_make(kind, length, vlan ? OPTION_VLAN : 0);
  endfunction

  // delivered words
  logic [63:0] words[$];
  bit          after_reset = 1'b0;
  bit          held_reset = 1'b1;
  int          grace = 0;   // cycles after accept falls in which a word may still pass

  function automatic string mismatch(int id);
    int length = rx_record(id) & 32'h7FF;
    int count = 2 + (length + 7) / 8;
    int tuple_length = rx_tuple_length(id);
    logic [95:0] tuple;
    if (words.size() != count)
      return $sformatf("%0d words, expected %0d", words.size(), count);
    // bit 24 is the receive stamp's valid bit, which the clock unit test checks
    if ((words[0][31:0] & ~32'h0100_0000) != rx_record(id))
      return $sformatf("record %h, expected %h", words[0][31:0], rx_record(id));
    tuple = {words[0][63:32], words[1][31:0], words[1][63:32]};
    if (tuple_length >= 8 && tuple[95:32] != {rx_tuple_word(id, 0), rx_tuple_word(id, 1)})
      return $sformatf("tuple addresses %h", tuple[95:32]);
    if (tuple_length == 12 && tuple[31:0] != rx_tuple_word(id, 2))
      return $sformatf("tuple ports %h", tuple[31:0]);
    for (int k = 0; k < length; k++)
      if (words[2 + k / 8][8 * (k % 8) +: 8] != 8'(rx_wire_byte(id, k)))
        return $sformatf("byte %0d is %h, expected %h", k, words[2 + k / 8][8 * (k % 8) +: 8],
                         rx_wire_byte(id, k));
    return "";
  endfunction

  function automatic void frame_delivered();
    string difference;
    while (expected_frames.size() != 0) begin
      entry_t head = expected_frames.pop_front();
      difference = mismatch(head.id);
      if (difference == "") begin
        check(1'b1, "");
        delivered++;
        return;
      end
      if (!head.optional) begin
        check(1'b0, $sformatf("delivered frame against %s: %s", rx_name(head.id), difference));
        return;
      end
    end
    check(1'b0, $sformatf("a frame of %0d words was delivered that was not expected", words.size()));
  endfunction

  function automatic void kept_event();
    while (expected_kept.size() != 0) begin
      entry_t head = expected_kept.pop_front();
      bit same = ev_bytes == 11'(rx_end_bytes(head.id)) && ev_ipv4_bad == (rx_ipv4_bad(head.id) != 0) &&
                 ev_l4_bad == (rx_l4_bad(head.id) != 0);
      if (same || !head.optional) begin
        check(same, $sformatf("kept event for %s: %0d bytes, ipv4_bad %b, l4_bad %b", rx_name(head.id),
                              ev_bytes, ev_ipv4_bad, ev_l4_bad));
        return;
      end
    end
    check(1'b0, $sformatf("kept event (%0d bytes) that was not expected", ev_bytes));
  endfunction

  always @(posedge core_clk) begin
    // Nothing is offered in reset or in the first cycle after it. Outputs
    // registered before the reset edge may show for its first cycle.
    if (core_rst && held_reset || after_reset)
      if (rd_valid || ev_valid)
        check(1'b0, $sformatf("rd_valid %b ev_valid %b %s", rd_valid, ev_valid,
                              core_rst ? "in reset" : "in the first cycle after reset"));
    after_reset = held_reset && !core_rst;
    held_reset = core_rst;

    if (core_rst) begin
      words.delete();
    end else begin
      if (rd_valid && rd_ready) begin
        if (!accept && grace == 0)
          check(1'b0, "a word passed while accept was low");
        words.push_back(rd_data);
        if (rd_last) begin
          frame_delivered();
          words.delete();
        end
      end
      if (ev_valid) begin
        if (ev_code > 4'd8) begin
          check(1'b0, $sformatf("event code %0d", ev_code));
        end else begin
          seen_events[ev_code]++;
          if (ev_code == 4'd0)
            kept_event();
        end
      end
    end

    // the frame being read when accept falls is discarded, and counted as a link drop
    if (accept) begin
      grace = 3;
    end else if (grace > 0) begin
      grace--;
      if (grace == 0)
        words.delete();
    end
  end

  // read side back-pressure
  int read_mode = 1;   // 0 never, 1 always, 2 random
  always @(negedge core_clk)
    rd_ready = read_mode == 1 || (read_mode == 2 && rx_random(0, 2) != 0);

  // checks and waits
  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_phy();
    int guard = 0;
    while (symbol_queue.size() != 0 && guard < 2_000_000) begin
      #10000;
      guard++;
    end
    check(symbol_queue.size() == 0, "PHY queue never drained");
    #200000;
  endtask

  task automatic wait_delivered(int limit_us = 60);
    int waited = 0;
    while (expected_frames.size() != 0 && waited < limit_us * 10) begin
      #100000;
      waited++;
    end
    check(expected_frames.size() == 0,
          $sformatf("%0d frames not delivered, the first %s", expected_frames.size(),
                    expected_frames.size() ? rx_name(expected_frames[0].id) : ""));
    expected_frames.delete();
  endtask

  task automatic compare_events(string phase);
    bit same = 1'b1;
    for (int code = 0; code < 9; code++)
      if (seen_events[code] != expect_events[code]) begin
        same = 1'b0;
        $display("%0t %s: %0d events of code %0d, expected %0d", $time, phase, seen_events[code], code,
                 expect_events[code]);
      end
    check(same, $sformatf("%s: event counts", phase));
    check(expected_kept.size() == 0, $sformatf("%s: %0d kept events missing", phase, expected_kept.size()));
    expected_kept.delete();
  endtask

  // take what happened as the new starting point after an uncertain phase
  task automatic rebase();
    for (int code = 0; code < 9; code++)
      expect_events[code] = seen_events[code];
    expected_kept.delete();
    expected_frames.delete();
  endtask

  task automatic traffic(int count, bit with_errors);
    for (int n = 0; n < count; n++) begin
      int pick = rx_random(0, 19);
      if (!with_errors || pick < 13)
        send(good_frame(rx_random(60, 1518), rx_random(0, 3) == 0), KEEP, 1'b0, rx_random(12, 30));
      else if (pick < 15)
        send(rx_make(KIND_BAD_FCS, rx_random(60, 1518), 0));
      else if (pick == 15)
        send(rx_make(KIND_RUNT, 59, 0));
      else if (pick == 16)
        send(rx_make(KIND_OVERSIZE, rx_random(1519, 1700), 0));
      else if (pick == 17)
        send(rx_make(KIND_RX_ERROR, rx_random(60, 600), 0));
      else if (pick == 18)
        send(rx_make(KIND_FALSE_CARRIER, rx_random(1, 20), 0));
      else
        send(rx_make(KIND_BAD_TCP_CHECKSUM, rx_random(60, 400), 0));
    end
  endtask

  // the PHY drops what it has not sent yet
  task automatic cut_wire();
    symbol_queue.delete();
    symbols_queued = symbols_sent;
  endtask

  task automatic stop_rxc();
    rxc_enable = 1'b0;
  endtask

  // restart at another phase against both the old edges and core_clk
  task automatic start_rxc();
    rxc_shift = 500.0 + rx_random(0, 7000);
    rxc_enable = 1'b1;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'(rx_setup(seed, int'(PORT)));

    // power-up with no RXC: the core side leaves reset and offers nothing
    #300000;
    @(negedge core_clk) core_rst = 1'b0;
    #5_000_000;
    check(status[0] == 1'b0, "RXC running shown while RXC has never toggled");
    accept = 1'b1;
    #1_000_000;

    // first frames, after RXC starts at last
    start_rxc();
    #2_000_000;
    check(status == {status_nibble, 1'b1}, $sformatf("status %b with RXC running and in-band %b", status,
                                                      status_nibble));
    traffic(30, 1'b1);
    wait_phy();
    wait_delivered();
    compare_events("first traffic");

    // lengths mod 8, tagged frames, and the longest frames back to back with short gaps
    read_mode = 2;
    for (int length = 60; length < 76; length++)
      send(good_frame(length, length[0]), KEEP, 1'b0, 12);
    for (int n = 0; n < 6; n++)
      send(good_frame(n % 2 ? 1522 : 1518, n % 2 == 1), KEEP, 1'b0, 12);
    status_nibble = 4'b0101;
    traffic(40, 1'b1);
    wait_phy();
    wait_delivered();
    compare_events("mixed traffic");
    check(status[4:1] == status_nibble, $sformatf("in-band status %b, sent %b", status[4:1], status_nibble));

    // false carrier right behind a frame, so that its event meets the frame's end
    for (int gap = 0; gap < 8; gap++) begin
      send(good_frame(rx_random(60, 200)), KEEP);
      send(rx_make(KIND_FALSE_CARRIER, rx_random(1, 4), 0), KEEP, 1'b0, gap);
    end
    wait_phy();
    wait_delivered();
    compare_events("false carrier behind frames");

    // buffer full: 831 words used leaves exactly a longest frame of room
    read_mode = 0;
    #1_000_000;
    repeat (4) send(good_frame(1514), KEEP);
    send(good_frame(488), KEEP);
    send(good_frame(1514), KEEP);
    send(good_frame(60), FULL);
    send(rx_make(KIND_BAD_FCS, 100, 0));
    send(rx_make(KIND_OVERSIZE, 1600, 0));
    send(good_frame(1000, 1'b1), FULL);
    wait_phy();
    compare_events("buffer filled to 1,023 words");
    read_mode = 2;
    wait_delivered();

    // 834 words used: a short frame is dropped too, since the room is for a longest frame
    read_mode = 0;
    #1_000_000;
    repeat (4) send(good_frame(1514), KEEP);
    send(good_frame(512), KEEP);
    send(good_frame(1514), FULL);
    send(good_frame(60), FULL);
    wait_phy();
    compare_events("buffer filled to 834 words");
    read_mode = 1;
    wait_delivered();
    traffic(5, 1'b0);
    wait_phy();
    wait_delivered();
    compare_events("after the buffer drained");

    // accept falls with three committed frames, one of them partly read
    read_mode = 0;
    repeat (3) send(good_frame(rx_random(200, 1400)), KEEP);
    wait_phy();
    compare_events("three frames committed");
    read_mode = 1;
    while (words.size() < 5) @(posedge core_clk);
    read_mode = 0;
    core_cycles(20);
    @(negedge core_clk) accept = 1'b0;
    expect_events[LINK] += 3;
    core_cycles(4);
    expected_frames.delete();
    read_mode = 1;
    #1_000_000;
    send(good_frame(300), LINK);
    send(rx_make(KIND_BAD_FCS, 300, 0));
    send(good_frame(1518), LINK);
    wait_phy();
    #1_000_000;
    compare_events("accept low");
    @(negedge core_clk) accept = 1'b1;
    #1_000_000;
    read_mode = 2;
    traffic(8, 1'b1);
    wait_phy();
    wait_delivered();
    compare_events("accept high again");

    // RXC stops with two whole frames committed and a third in flight
    read_mode = 0;
    send(good_frame(300), KEEP);
    send(good_frame(777, 1'b1), KEEP);
    begin
      automatic int id = good_frame(1200);
      automatic longint cut_at = symbols_queued + 12 + 8 + 400;
      send(id, CUT);
      wait (symbols_sent >= cut_at);
    end
    stop_rxc();
    cut_wire();
    #3_000_000;
    check(status[0] == 1'b0, "RXC running still shown 3 us after RXC stopped");
    read_mode = 1;
    wait_delivered(20);
    compare_events("RXC stopped in mid-frame");
    start_rxc();
    #2_000_000;
    check(status[0] == 1'b1, "RXC running not shown 2 us after RXC restarted");
    traffic(6, 1'b0);
    wait_phy();
    wait_delivered();
    compare_events("RXC restarted");

    // RXC stops between frames: nothing is counted
    stop_rxc();
    #2_000_000;
    start_rxc();
    #2_000_000;
    read_mode = 2;
    traffic(6, 1'b1);
    wait_phy();
    wait_delivered();
    compare_events("RXC stopped between frames");

    // core reset in mid-traffic; frames around it may be lost, never damaged
    traffic(12, 1'b0);
    wait (symbols_sent > symbols_queued - 4000);
    foreach (expected_frames[i]) expected_frames[i].optional = 1'b1;
    foreach (expected_kept[i]) expected_kept[i].optional = 1'b1;
    @(negedge core_clk) core_rst = 1'b1;
    cut_wire();
    core_cycles(rx_random(4, 40));
    read_mode = 1;
    @(negedge core_clk) core_rst = 1'b0;
    #4_000_000;
    rebase();
    read_mode = 2;
    traffic(20, 1'b1);
    wait_phy();
    wait_delivered();
    compare_events("after a core reset");

    // a core reset while RXC is stopped, then RXC returns
    stop_rxc();
    #500000;
    @(negedge core_clk) core_rst = 1'b1;
    core_cycles(10);
    @(negedge core_clk) core_rst = 1'b0;
    #2_000_000;
    check(!rd_valid, "a word offered after a core reset with RXC stopped");
    start_rxc();
    #3_000_000;
    rebase();
    traffic(10, 1'b1);
    wait_phy();
    wait_delivered();
    compare_events("core reset while RXC stopped");

    $display("%0d frames delivered", delivered);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "port_tb failed");
    $finish;
  end

  initial begin
    #20_000_000_000;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "port_tb timed out");
  end

endmodule
