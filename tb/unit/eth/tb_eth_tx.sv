// Transmit port: gather model, tx_fifo, mac_tx, RGMII pins and transmit stamps on unrelated clocks
`timescale 1ps/1ps
module tb_eth_tx;
  import antwren_pkg::*;

  int core_period = 10671;
  int eth_period  = 8000;
  int seed        = 1;
  int frames      = 400;
  int stall       = 3;
  int errors      = 0;

  logic core_clk = 1'b0, eth_tx_clk = 1'b0, eth_txc_clk = 1'b0;
  logic core_rst = 1'b1, eth_tx_rst = 1'b1;

  initial begin
    void'($value$plusargs("core_period=%d", core_period));
    void'($value$plusargs("eth_period=%d", eth_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("stall=%d", stall));
    void'($urandom(seed));
  end

  initial forever #(core_period / 2) core_clk = ~core_clk;
  initial forever #(eth_period / 2) eth_tx_clk = ~eth_tx_clk;
  initial begin
    #(eth_period / 4);
    forever #(eth_period / 2) eth_txc_clk = ~eth_txc_clk;
  end

  function automatic void fail(string message);
    errors++;
    if (errors < 20)
      $display("%0t ERROR %s", $time, message);
  endfunction

  // device
  logic        wr_valid = 1'b0, wr_ready;
  logic [63:0] wr_data = '0;
  logic        commit, commit_late = 1'b0, commit_with_last = 1'b0, last_word = 1'b0;
  logic [10:0] commit_len = '0;
  logic        discard = 1'b0;
  stamp_request_t commit_request = '0;
  logic        stamp_valid, stamp_ready = 1'b0;
  tx_stamp_t   stamp;
  clock_time_t port_time;
  logic [15:0] tx_latency = 16'd250;
  logic        ev_tx_frame;
  logic [10:0] ev_tx_bytes;
  logic        rgmii_txc, rgmii_tx_ctl;
  logic [3:0]  rgmii_txd;

  assign commit = commit_late || (commit_with_last && last_word && wr_valid && wr_ready);

  eth_tx_port dut (.*);

  // hardware clock model: 8 ns a cycle, and each port sees it a cycle late.
  // It is set just below a second at random idle cycles, so that stamps
  // carry into the seconds.
  localparam int OUTPUT_DELAY_NS = 3;
  clock_time_t clock_now = '{seconds: 48'h0000_1234_5678, nanoseconds: 30'd999_990_000};
  int          clock_sets = 0;

  function automatic clock_time_t clock_plus(clock_time_t value, int nanoseconds);
    longint total = longint'(value.nanoseconds) + nanoseconds;
    clock_time_t result = value;
    if (total >= 1_000_000_000) begin
      total -= 1_000_000_000;
      result.seconds = value.seconds + 1;
    end
    result.nanoseconds = 30'(total);
    return result;
  endfunction

  always @(posedge eth_tx_clk) begin
    port_time <= clock_now;
    if (!rgmii_tx_ctl && dut.mac.state == dut.mac.IDLE && $urandom_range(7) == 0) begin
      clock_now <= '{seconds: clock_now.seconds,
                     nanoseconds: 30'(1_000_000_000 - 8 * $urandom_range(10, 90))};
      clock_sets++;
    end else
      clock_now <= clock_plus(clock_now, 8);
  end

  // frame contents and CRC
  function automatic logic [7:0] content(int id, int k);
    return 8'((id * 37) ^ (k * 11) ^ (k >> 5) ^ (id >> 3));
  endfunction

  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] value);
    for (int i = 0; i < 8; i++)
      crc = (crc >> 1) ^ ((crc[0] ^ value[i]) ? 32'hEDB8_8320 : 32'h0);
    return crc;
  endfunction

  initial begin
    logic [31:0] crc = '1;
    string check = "123456789";
    for (int i = 0; i < check.len(); i++)
      crc = crc_byte(crc, check[i]);
    if (~crc != 32'hCBF4_3926)
      fail("testbench CRC does not give the check value");
  end

  // expected frames, in commit order
  int  expected_id[$];
  int  expected_len[$];
  bit  expected_may_lose[$];
  bit  in_reset = 1'b0;
  time reset_end = 0;
  int  last_committed = -1;

  // Frames committed before a reset must not leave once the reset is over,
  // because a reset of either side empties the FIFO.
  int  stale_id = -1;
  time stale_after = 0;

  function automatic bit near_reset();
    return in_reset || ($time - reset_end < 64'd3_000_000);
  endfunction

  // gather model
  int  core_resets = 0;
  bit  gathering = 1'b0;
  int  committed = 0, discarded = 0;

  task automatic send(int id, int len, int discard_after);
    int  words = (len + 7) / 8;
    int  generation = core_resets;
    time started = $time;
    logic [63:0] word;

    if (discard_after == 0) begin
      @(negedge core_clk) discard = 1'b1;
      @(negedge core_clk) discard = 1'b0;
      discarded++;
      return;
    end

    for (int w = 0; w < words; w++) begin
      repeat ($urandom_range(stall)) @(negedge core_clk);
      if (core_resets != generation) return;
      for (int b = 0; b < 8; b++)
        word[8 * b +: 8] = (8 * w + b < len) ? content(id, 8 * w + b) : 8'hEE;
      wr_valid         = 1'b1;
      wr_data          = word;
      last_word        = (w == words - 1);
      commit_len       = 11'(len);
      commit_request   = '{stamp: id % 3 == 0, epoch: 1'(id >> 2), queue: queue_t'(id),
                           cookie: 16'(id)};
      commit_with_last = discard_after < 0 && last_word && $urandom_range(1) == 1;
      do begin
        @(posedge core_clk);
        if (core_resets != generation) begin
          @(negedge core_clk);
          wr_valid = 1'b0; last_word = 1'b0; commit_with_last = 1'b0;
          return;
        end
      end while (!wr_ready);
      @(negedge core_clk);
      wr_valid = 1'b0;
      if (commit_with_last) begin
        commit_with_last = 1'b0;
        last_word = 1'b0;
        break;
      end
      last_word = 1'b0;
      if (discard_after == w + 1) begin
        discard = 1'b1;
        @(negedge core_clk) discard = 1'b0;
        discarded++;
        return;
      end
      if (w == words - 1) begin
        repeat ($urandom_range(3)) @(negedge core_clk);
        if (core_resets != generation) return;
        commit_late = 1'b1;
        @(negedge core_clk) commit_late = 1'b0;
      end
    end

    committed++;
    last_committed = id;
    expected_id.push_back(id);
    expected_len.push_back(len);
    expected_may_lose.push_back(in_reset || started < reset_end);
  endtask

  int lengths[] = '{1, 2, 7, 8, 9, 15, 16, 17, 54, 55, 59, 60, 61, 63, 64, 65,
                    100, 255, 256, 257, 1000, 1513, 1514, 1517, 1518};

  task automatic gather(int count, int first_id);
    gathering = 1'b1;
    for (int n = 0; n < count; n++) begin
      int id = first_id + n;
      int len = (n < lengths.size()) ? lengths[n] :
                ($urandom_range(3) == 0) ? lengths[$urandom_range(lengths.size() - 1)] :
                                           $urandom_range(1518, 55);
      int discard_after = ($urandom_range(19) == 0) ? $urandom_range((len + 7) / 8) : -1;
      while (core_rst) @(negedge core_clk);
      send(id, len, discard_after);
    end
    gathering = 1'b0;
  endtask

  // RGMII decoder: low nibble and TX_EN at the rising edge of TXC, high nibble
  // and TX_EN ^ TX_ER at the falling edge
  logic [3:0] low_nibble;
  logic       tx_en_rise;
  logic [7:0] line[$];
  bit         line_error = 1'b0;
  int         idle_bytes = 1000;
  int         min_gap = 1000;
  bit         after_bad = 1'b0;
  int         received = 0, lost = 0, bad_frames = 0;
  int         wire_bytes[$];
  bit         wire_near_reset[$];

  clock_time_t launch_time;
  int          launch_latency;

  always @(posedge rgmii_txc) begin
    low_nibble = rgmii_txd;
    tx_en_rise = rgmii_tx_ctl;
    if (tx_en_rise && line.size() == 8) begin
      launch_time    = clock_now;
      launch_latency = int'(tx_latency);
    end
  end

  logic [7:0] value;
  logic       tx_er;

  always @(negedge rgmii_txc) begin
    value = {rgmii_txd, low_nibble};
    tx_er = tx_en_rise ^ rgmii_tx_ctl;
    if (tx_en_rise) begin
      if (line.size() == 0 && !after_bad && idle_bytes < 12)
        fail($sformatf("gap of %0d bytes", idle_bytes));
      if (line.size() == 0 && !after_bad && idle_bytes < min_gap)
        min_gap = idle_bytes;
      line.push_back(value);
      line_error |= tx_er;
      idle_bytes = 0;
    end else begin
      if (tx_er)
        fail("TX_ER without TX_EN");
      if (line.size() != 0)
        frame_end();
      idle_bytes++;
    end
  end

  function automatic void frame_end();
    int  length = line.size() - 12;
    bit  good = !line_error && length >= 60;
    logic [31:0] crc = '1;
    for (int i = 0; i < 7 && good; i++)
      good = (line[i] == 8'h55);
    good &= (line[7] == 8'hD5);
    for (int i = 8; i < line.size() - 4 && good; i++)
      crc = crc_byte(crc, line[i]);
    for (int i = 0; i < 4 && good; i++)
      good = (line[line.size() - 4 + i] == 8'(~crc >> (8 * i)));

    if (!good) begin
      bad_frames++;
      after_bad = 1'b1;
      if (!near_reset())
        fail($sformatf("bad frame of %0d bytes on the line", line.size()));
    end else begin
      after_bad = 1'b0;
      match(length);
    end
    line.delete();
    line_error = 1'b0;
  endfunction

  function automatic bit frame_matches(int id, int len, int length);
    if (length != ((len < 60) ? 60 : len))
      return 1'b0;
    for (int k = 0; k < length; k++)
      if (line[8 + k] != ((k < len) ? content(id, k) : 8'h00))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void match(int length);
    while (expected_id.size() != 0) begin
      if (frame_matches(expected_id[0], expected_len[0], length)) begin
        if (expected_id[0] <= stale_id && $time > stale_after)
          fail($sformatf("frame %0d from before a reset sent after it", expected_id[0]));
        if (expected_id[0] % 3 == 0) begin
          int id;
          id = expected_id[0];
          launch_seconds[16'(id)] = launch_time.seconds;
          stamp_expected[16'(id)] = '{epoch: 1'(id >> 2), queue: queue_t'(id), cookie: 16'(id),
                                      taken: clock_plus(launch_time, OUTPUT_DELAY_NS + launch_latency)};
          stamp_near_reset[16'(id)] = near_reset();
          check_stamp(16'(id));
        end
        received++;
        wire_bytes.push_back(length + 4);
        wire_near_reset.push_back(near_reset());
        void'(expected_id.pop_front());
        void'(expected_len.pop_front());
        void'(expected_may_lose.pop_front());
        return;
      end
      if (!expected_may_lose[0])
        fail($sformatf("frame %0d of %0d bytes missing", expected_id[0], expected_len[0]));
      lost++;
      void'(expected_id.pop_front());
      void'(expected_len.pop_front());
      void'(expected_may_lose.pop_front());
    end
    fail($sformatf("unexpected frame of %0d bytes", length));
  endfunction

  // Stamps in the core domain against the clock at the pins. A stamp can
  // cross before its frame has ended on the line, so both sides wait for
  // each other by cookie, and stamps come in frame order.
  tx_stamp_t stamp_expected [logic [15:0]];
  bit        stamp_near_reset [logic [15:0]];
  tx_stamp_t stamp_seen [logic [15:0]];
  bit        stamp_seen_near_reset [logic [15:0]];
  int        stamps = 0, stamps_carried = 0, stamps_checked = 0;
  int        last_stamp_cookie = -1;

  function automatic void check_stamp(logic [15:0] cookie);
    if (!stamp_expected.exists(cookie) || !stamp_seen.exists(cookie))
      return;
    if (stamp_seen[cookie] != stamp_expected[cookie] && !stamp_near_reset[cookie])
      fail($sformatf("stamp of cookie %0d: epoch %0b queue %0d %0d.%09d, expected epoch %0b queue %0d %0d.%09d",
                     cookie, stamp_seen[cookie].epoch, stamp_seen[cookie].queue,
                     stamp_seen[cookie].taken.seconds, stamp_seen[cookie].taken.nanoseconds,
                     stamp_expected[cookie].epoch, stamp_expected[cookie].queue,
                     stamp_expected[cookie].taken.seconds, stamp_expected[cookie].taken.nanoseconds));
    if (stamp_expected[cookie].taken.seconds != launch_seconds[cookie])
      stamps_carried++;
    stamps_checked++;
    stamp_expected.delete(cookie);
    stamp_near_reset.delete(cookie);
    stamp_seen.delete(cookie);
  endfunction

  logic [47:0] launch_seconds [logic [15:0]];

  always @(posedge core_clk) begin
    stamp_ready <= $urandom_range(3) != 0;
    if (stamp_valid && stamp_ready && !dut.core_rst_local) begin
      stamps++;
      if (int'(stamp.cookie) <= last_stamp_cookie && !near_reset())
        fail($sformatf("stamp of cookie %0d after that of cookie %0d", stamp.cookie,
                       last_stamp_cookie));
      last_stamp_cookie = int'(stamp.cookie);
      stamp_seen[stamp.cookie] = stamp;
      stamp_seen_near_reset[stamp.cookie] = near_reset();
      check_stamp(stamp.cookie);
    end
  end

  // statistics in the core domain, compared in order with the frames seen
  int statistics = 0;
  int statistic_bytes[$];

  always @(posedge core_clk) begin
    if (ev_tx_frame) begin
      statistics++;
      statistic_bytes.push_back(int'(ev_tx_bytes));
    end
    while (statistic_bytes.size() != 0 && wire_bytes.size() != 0) begin
      if (statistic_bytes[0] == wire_bytes[0])
        void'(statistic_bytes.pop_front());
      else if (!wire_near_reset[0])
        fail($sformatf("statistics: %0d bytes, line had %0d", statistic_bytes[0], wire_bytes[0]));
      void'(wire_bytes.pop_front());
      void'(wire_near_reset.pop_front());
    end
  end

  // no word is taken while the port's core side is in reset
  always @(posedge core_clk)
    if (dut.core_rst_local && wr_ready)
      fail("wr_ready during the port's core reset");

  // resets of one side alone
  // a stamp already back may belong to the frame that the reset cuts
  function automatic void forgive_stamps();
    foreach (stamp_seen_near_reset[cookie])
      stamp_seen_near_reset[cookie] = 1'b1;
  endfunction

  task automatic reset_eth(int cycles);
    in_reset = 1'b1;
    forgive_stamps();
    foreach (expected_may_lose[i]) expected_may_lose[i] = 1'b1;
    @(negedge eth_tx_clk) eth_tx_rst = 1'b1;
    stale_id = last_committed;
    repeat (cycles) @(negedge eth_tx_clk);
    eth_tx_rst = 1'b0;
    reset_end = $time;
    stale_after = $time + 64'd1_000_000;
    in_reset = 1'b0;
  endtask

  task automatic reset_core(int cycles);
    in_reset = 1'b1;
    forgive_stamps();
    foreach (expected_may_lose[i]) expected_may_lose[i] = 1'b1;
    @(negedge core_clk) core_rst = 1'b1;
    core_resets++;
    stale_id = last_committed;
    repeat (cycles) @(negedge core_clk);
    core_rst = 1'b0;
    reset_end = $time;
    stale_after = $time + 64'd1_000_000;
    in_reset = 1'b0;
  endtask

  initial begin
    int first = 0;
    repeat (20) @(negedge core_clk);
    core_rst   = 1'b0;
    eth_tx_rst = 1'b0;
    reset_end  = $time;

    // plain traffic
    gather(frames, first);
    first += frames;

    // each side reset alone in mid-traffic
    fork
      gather(frames / 2, first);
      begin
        #(64'd200_000_000);
        reset_eth(20);
        #(64'd100_000_000);
        reset_eth(1);
      end
    join
    first += frames / 2;

    fork
      gather(frames / 2, first);
      begin
        #(64'd200_000_000);
        reset_core(20);
        #(64'd100_000_000);
        reset_core(1);
      end
    join
    first += frames / 2;

    // the first frames after the resets must all arrive, with the longest
    // transmit latency
    tx_latency = 16'hFFFF;
    gather(40, first);

    // drain
    wait (expected_id.size() == 0 || $time > 64'd60_000_000_000);
    #(64'd2_000_000);

    if (expected_id.size() != 0)
      fail($sformatf("%0d frames never sent", expected_id.size()));
    foreach (wire_near_reset[i])
      if (!wire_near_reset[i])
        fail($sformatf("frame of %0d bytes without statistics", wire_bytes[i]));
    if (statistic_bytes.size() != 0)
      fail($sformatf("%0d statistics events for no frame", statistic_bytes.size()));
    if (min_gap != 12)
      fail($sformatf("shortest gap %0d bytes, back-to-back frames need 12", min_gap));
    if (lost == 0 || bad_frames == 0)
      fail("the resets lost no frame, so they were not in mid-traffic");
    foreach (stamp_near_reset[cookie])
      if (!stamp_near_reset[cookie])
        fail($sformatf("stamp of cookie %0d never came", cookie));
    foreach (stamp_seen[cookie])
      if (!stamp_seen_near_reset[cookie])
        fail($sformatf("stamp of cookie %0d for no frame on the line", cookie));
    if (stamps_carried == 0)
      fail("no stamp carried into the seconds");
    $display("stamps %0d, %0d checked, %0d of them carried into the next second, %0d clock sets",
             stamps, stamps_checked, stamps_carried, clock_sets);
    $display("committed %0d, discarded %0d, received %0d, lost in resets %0d, cut %0d, statistics %0d",
             committed, discarded, received, lost, bad_frames, statistics);
    if (errors == 0) $display("PASS tb_eth_tx");
    else $display("FAIL tb_eth_tx: %0d errors", errors);
    $finish;
  end

endmodule
