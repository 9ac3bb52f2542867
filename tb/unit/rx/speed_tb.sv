// eth_rx_port's clock-loss and speed detector: RXC at 125, 25 and 2.5 MHz, near its limits and stopped
`timescale 1ps/1ps
module speed_tb;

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

  // core clock, 93.75 MHz
  localparam real CORE_PERIOD = 10666.667;
  localparam real WINDOW      = 256 * CORE_PERIOD;

  logic core_clk = 1'b0;
  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  // RXC and the RGMII data centered between its edges. The period is read
  // at the start of every cycle, so a change of speed takes effect at a
  // cycle boundary. With rxc_enable low the clock stops low, and it comes
  // back shifted by rxc_shift.
  logic       rgmii_rxc = 1'b0;
  logic [3:0] rgmii_rxd = '0;
  logic       rgmii_rx_ctl = 1'b0;
  real        rxc_period = 8000.0;
  real        rxc_shift = 0.0;
  bit         rxc_enable = 1'b1;
  logic [3:0] inband = 4'hD;
  int unsigned symbols[$];   // [9] RX_ER, [8] RX_DV, [7:0] data
  longint     symbols_sent = 0;

  initial begin
    logic [9:0] symbol;
    real        quarter;
    forever begin
      if (!rxc_enable) begin
        wait (rxc_enable);
        #(rxc_shift);
      end
      quarter = rxc_period / 4.0;
      if (symbols.size() != 0) begin
        symbol = 10'(symbols.pop_front());
        symbols_sent++;
      end else begin
        symbol = {2'b00, inband, inband};
      end
      rgmii_rxd    = symbol[3:0];
      rgmii_rx_ctl = symbol[8];
      #(quarter);
      rgmii_rxc = 1'b1;
      #(quarter);
      rgmii_rxd    = symbol[7:4];
      rgmii_rx_ctl = symbol[8] ^ symbol[9];
      #(quarter);
      rgmii_rxc = 1'b0;
      #(quarter);
    end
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

  eth_rx_port #(.PORT(2'd1)) dut (.*);

  // frames
  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] value);
    for (int i = 0; i < 8; i++)
      crc = (crc >> 1) ^ ((crc[0] ^ value[i]) ? 32'hEDB8_8320 : 32'h0);
    return crc;
  endfunction

  // a frame of length bytes before its FCS, good or not, after a gap of idle cycles
  task automatic send_frame(int length, bit good = 1'b1, int gap = 12);
    logic [31:0] crc = '1;
    logic [7:0]  value;
    for (int k = 0; k < gap; k++)
      symbols.push_back({24'd0, inband, inband});
    for (int k = 0; k < 7; k++)
      symbols.push_back(32'h155);
    symbols.push_back(32'h1D5);
    for (int k = 0; k < length; k++) begin
      value = k < 12 ? 8'hFF : k < 14 ? 8'h08 : 8'($urandom_range(255));
      crc = crc_byte(crc, value);
      symbols.push_back({23'd0, 1'b1, value});
    end
    crc = ~crc ^ (good ? 32'h0 : 32'h1);
    for (int k = 0; k < 4; k++)
      symbols.push_back({23'd0, 1'b1, crc[8 * k +: 8]});
  endtask

  // monitors
  int  events[16];
  int  delivered = 0;
  int  held_rises = 0, held_falls = 0, running_rises = 0, running_falls = 0;
  real held_changed = 0.0, running_changed = 0.0;
  bit  held_last = 1'b0, running_last = 1'b0;
  bit  abort_released = 1'b0;   // abort fell at some point since the mark
  int  count_low = 1000, count_high = -1;

  always @(posedge core_clk) begin
    if (!core_rst) begin
      if (ev_valid)
        events[ev_code]++;
      if (rd_valid && rd_ready && rd_last)
        delivered++;
      if (held_down != held_last) begin
        if (held_down) held_rises++; else held_falls++;
        held_changed = $realtime;
      end
      if (status[0] != running_last) begin
        if (status[0]) running_rises++; else running_falls++;
        running_changed = $realtime;
      end
      if (dut.buffer.window_judged) begin
        if (int'(dut.buffer.window_changes) < count_low) count_low = int'(dut.buffer.window_changes);
        if (int'(dut.buffer.window_changes) > count_high) count_high = int'(dut.buffer.window_changes);
      end
    end
    held_last    = held_down;
    running_last = status[0];
  end

  always @(negedge dut.abort)
    abort_released = 1'b1;

  // The monitor sees a change one edge late, so counts restart only after it
  // has seen the edge in which the last change was made.
  task automatic mark();
    repeat (2) @(negedge core_clk);
    foreach (events[code]) events[code] = 0;
    delivered = 0;
    held_rises = 0;
    held_falls = 0;
    running_rises = 0;
    running_falls = 0;
    abort_released = 1'b0;
    count_low = 1000;
    count_high = -1;
  endtask

  function automatic int event_total();
    int total = 0;
    foreach (events[code]) total += events[code];
    return total;
  endfunction

  task automatic wait_symbols();
    while (symbols.size() != 0) #100000;
    #2_000_000;
  endtask

  task automatic set_rxc(real mhz);
    rxc_period = 1.0e6 / mhz;
  endtask

  // window counts of a steady clock within two of 256 core periods times RXC / 2
  task automatic check_counts(string phase, real mhz);
    real expected = WINDOW * mhz * 1.0e-6 / 2.0;
    check(count_high >= 0, $sformatf("%s: no window ended", phase));
    check(real'(count_low) >= expected - 2.0 && real'(count_high) <= expected + 2.0,
          $sformatf("%s: window counts %0d to %0d, expected %0.2f within two", phase, count_low,
                    count_high, expected));
  endtask

  // Hold a speed for a while: neither bit may change, and no event may come.
  task automatic steady(string phase, real mhz, real duration_us, bit expect_held);
    mark();
    #(duration_us * 1.0e6);
    check(status[0] == 1'b1 && running_falls == 0,
          $sformatf("%s: RXC running fell %0d times", phase, running_falls));
    check(held_down == expect_held && held_rises == 0 && held_falls == 0,
          $sformatf("%s: held down %b, %0d rises and %0d falls, expected a steady %b", phase,
                    held_down, held_rises, held_falls, expect_held));
    check(event_total() == 0, $sformatf("%s: %0d events", phase, event_total()));
    check_counts(phase, mhz);
  endtask

  // Change the speed at a random point of a window and time the change of state.
  task automatic change_speed(string phase, real mhz, bit to_held, real low_us, real high_us);
    real started, taken;
    #($urandom_range(int'(WINDOW)));
    mark();
    set_rxc(mhz);
    started = $realtime;
    while (held_down != to_held && $realtime - started < 40.0e6)
      @(posedge core_clk);
    @(negedge core_clk);
    taken = ($realtime - started) / 1.0e6;
    check(held_down == to_held, $sformatf("%s: held down still %b after 40 us", phase, held_down));
    check(taken >= low_us && taken <= high_us,
          $sformatf("%s: held down %b after %0.2f us, expected %0.2f to %0.2f us", phase, to_held,
                    taken, low_us, high_us));
    check(running_falls == 0, $sformatf("%s: RXC running fell", phase));
    $display("%0t %s: held down %b after %0.2f us", $time, phase, to_held, taken);
  endtask

  // wait for held_down to take a value, at most limit_us
  task automatic wait_held(bit value, real limit_us, string phase);
    real started = $realtime;
    while (held_down != value && $realtime - started < limit_us * 1.0e6)
      @(posedge core_clk);
    check(held_down == value, $sformatf("%s: held down still %b after %0.1f us", phase, held_down,
                                        limit_us));
  endtask

  task automatic good_frames(string phase, int count);
    mark();
    repeat (count) send_frame(60 + $urandom_range(200));
    wait_symbols();
    check(delivered == count && events[0] == count && event_total() == count,
          $sformatf("%s: %0d of %0d frames delivered, %0d kept events of %0d", phase, delivered,
                    count, events[0], event_total()));
  endtask

  // windows in us, from the specification's numbers
  // times from Interface, Port speed
  localparam real ENTER_MIN_US = 3.4;
  localparam real ENTER_US     = 6.4;
  localparam real LEAVE_MIN_US = 10.7;
  localparam real LEAVE_US     = 13.7;
  localparam real INBAND_US    = 2.9;
  localparam real STOP_US      = 1.45;

  initial begin
    real started;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    set_rxc(125.0 * (1.0 + 80.0e-6));

    // reset with RXC at 125 MHz
    #300_000;
    @(negedge core_clk) core_rst = 1'b0;
    accept = 1'b1;
    #3_000_000;
    check(status == 5'b11011 && !held_down,
          $sformatf("after reset at 125 MHz: status %b held down %b", status, held_down));
    steady("125 MHz", 125.0 * (1.0 + 80.0e-6), 60.0, 1'b0);
    good_frames("frames at 125 MHz", 8);

    // 25 MHz: held down within three windows, RXC still running
    change_speed("to 25 MHz", 25.0, 1'b1, ENTER_MIN_US, ENTER_US);
    check(held_rises == 1, $sformatf("to 25 MHz: %0d rises of held down", held_rises));
    steady("25 MHz", 25.0, 100.0, 1'b1);
    change_speed("25 MHz to 125 MHz", 125.0, 1'b0, LEAVE_MIN_US, LEAVE_US);
    good_frames("frames after 25 MHz", 4);

    // 2.5 MHz
    change_speed("to 2.5 MHz", 2.5, 1'b1, ENTER_MIN_US, ENTER_US);
    steady("2.5 MHz", 2.5, 200.0, 1'b1);
    change_speed("2.5 MHz to 125 MHz", 125.0, 1'b0, LEAVE_MIN_US, LEAVE_US);
    good_frames("frames after 2.5 MHz", 4);

    // changes at chosen points of a window, for the shortest and longest times
    begin
      int  points [8] = '{0, 10, 20, 22, 170, 180, 190, 255};
      real shortest [2] = '{1.0e9, 1.0e9};
      real longest [2] = '{0.0, 0.0};
      foreach (points[i])
        for (int leave = 0; leave < 2; leave++) begin
          real started, taken;
          wait (dut.buffer.window_judged);
          repeat (points[i]) @(posedge core_clk);
          set_rxc(leave ? 125.0 : (points[i] % 2 ? 2.5 : 25.0));
          started = $realtime;
          wait_held(!leave, 40.0, "change at a chosen point");
          taken = ($realtime - started) / 1.0e6;
          if (taken < shortest[leave]) shortest[leave] = taken;
          if (taken > longest[leave]) longest[leave] = taken;
          check(taken >= (leave ? LEAVE_MIN_US : ENTER_MIN_US) && taken <= (leave ? LEAVE_US : ENTER_US),
                $sformatf("change %0d cycles into a window: held down %b after %0.2f us", points[i],
                          !leave, taken));
        end
      $display("%0t held down after %0.2f to %0.2f us, released after %0.2f to %0.2f us", $time,
               shortest[0], longest[0], shortest[1], longest[1]);
    end

    // in-band status reports another speed while RXC stays at 125 MHz
    inband = 4'hB;
    started = $realtime;
    mark();
    wait_held(1'b1, 40.0, "in-band 100 Mb/s");
    check(($realtime - started) / 1.0e6 <= INBAND_US,
          $sformatf("in-band 100 Mb/s: held down after %0.2f us", ($realtime - started) / 1.0e6));
    steady("in-band 100 Mb/s", 125.0, 30.0, 1'b1);
    inband = 4'h1;
    steady("in-band 10 Mb/s", 125.0, 30.0, 1'b1);
    inband = 4'hD;
    started = $realtime;
    wait_held(1'b0, 40.0, "in-band back at 1000 Mb/s");
    check(($realtime - started) / 1.0e6 >= LEAVE_MIN_US &&
          ($realtime - started) / 1.0e6 <= LEAVE_US,
          $sformatf("in-band back at 1000 Mb/s: held down fell after %0.2f us",
                    ($realtime - started) / 1.0e6));
    inband = 4'h0;
    steady("in-band link down", 125.0, 20.0, 1'b0);
    inband = 4'hD;
    good_frames("frames after in-band", 4);

    // RXC stops in mid-frame at 125 MHz: one clock drop, counted by the core
    mark();
    send_frame(1400);
    wait (symbols.size() < 600);
    rxc_enable = 1'b0;
    started = $realtime;
    wait (!status[0]);
    check(($realtime - started) / 1.0e6 <= STOP_US,
          $sformatf("stop: RXC running fell after %0.2f us", ($realtime - started) / 1.0e6));
    #5_000_000;
    check(events[7] == 1 && event_total() == 1 && !held_down && held_rises == 0,
          $sformatf("stop in mid-frame: %0d clock drops, %0d events, %0d rises of held down",
                    events[7], event_total(), held_rises));
    symbols.delete();
    rxc_shift = 3000.0;
    rxc_enable = 1'b1;
    #3_000_000;
    check(status[0] && !held_down && held_rises == 0 && events[7] == 1 && event_total() == 1,
          $sformatf("restart at 125 MHz: running %b, held down %b, %0d clock drops, %0d events",
                    status[0], held_down, events[7], event_total()));
    good_frames("frames after the restart", 4);

    // stops at every point of a window: never held down, nothing counted
    mark();
    for (int point = 8; point < 256; point += 16) begin
      wait (dut.buffer.window_end);
      repeat (point) @(posedge core_clk);
      rxc_enable = 1'b0;
      #3_000_000;
      check(!status[0], $sformatf("stop %0d cycles into a window: RXC running still shown", point));
      rxc_shift = real'($urandom_range(7000));
      rxc_enable = 1'b1;
      wait (status[0]);
      #300_000;
    end
    check(held_rises == 0 && event_total() == 0 && running_falls == 16,
          $sformatf("stops across a window: %0d rises of held down, %0d events, %0d falls of running",
                    held_rises, event_total(), running_falls));

    // a core reset while running, then a stop between frames: nothing counted
    @(negedge core_clk) core_rst = 1'b1;
    repeat (10) @(negedge core_clk);
    @(negedge core_clk) core_rst = 1'b0;
    #3_000_000;
    mark();
    rxc_enable = 1'b0;
    #4_000_000;
    rxc_shift = 1700.0;
    rxc_enable = 1'b1;
    #3_000_000;
    check(event_total() == 0 && held_rises == 0 && running_falls == 1 && running_rises == 1,
          $sformatf("stop between frames: %0d events, %0d rises of held down", event_total(),
                    held_rises));

    // stop while held down at 25 MHz, then restart at 25 MHz and 2.5 MHz:
    // the port comes back held down and the write side is never released
    change_speed("to 25 MHz again", 25.0, 1'b1, ENTER_MIN_US, ENTER_US);
    for (int slow = 0; slow < 2; slow++) begin
      string name = slow == 0 ? "25 MHz" : "2.5 MHz";
      mark();
      rxc_enable = 1'b0;
      wait (!status[0]);
      #1_000_000;
      check(!held_down, $sformatf("stopped at %s: held down %b", name, held_down));
      set_rxc(slow == 0 ? 25.0 : 2.5);
      abort_released = 1'b0;
      rxc_shift = 5000.0;
      rxc_enable = 1'b1;
      wait (status[0]);
      @(posedge core_clk);
      check(held_down, $sformatf("restart at %s: running before held down", name));
      #20_000_000;
      check(!abort_released && held_down && held_rises == 1 && event_total() == 0,
            $sformatf("restart at %s: abort released %b, held down %b, %0d rises, %0d events", name,
                      abort_released, held_down, held_rises, event_total()));
    end
    change_speed("2.5 MHz restart to 125 MHz", 125.0, 1'b0, LEAVE_MIN_US, LEAVE_US);

    // a frame in progress when the port is held down is cut and counted once
    mark();
    send_frame(1500);
    wait (symbols.size() < 1000);
    set_rxc(25.0);
    wait_held(1'b1, 40.0, "frame cut by held down");
    #2_000_000;
    check(events[7] == 1 && event_total() == 1,
          $sformatf("frame cut by held down: %0d clock drops, %0d events", events[7], event_total()));
    wait_symbols();
    check(event_total() == 1, $sformatf("after the cut frame: %0d events", event_total()));

    // a frame in progress when the port leaves the state is ignored
    mark();
    set_rxc(125.0);
    #(3.0 * 2.7307e6);
    send_frame(1500, 1'b1, 0);
    wait_held(1'b0, 40.0, "frame across the release");
    wait_symbols();
    check(event_total() == 0 && delivered == 0,
          $sformatf("frame across the release: %0d events, %0d delivered", event_total(), delivered));
    good_frames("frames after the release", 4);

    // clocks near the limits change state at most once
    begin
      real edges [4] = '{93.6, 117.1, 105.0, 86.0};
      foreach (edges[i]) begin
        mark();
        set_rxc(edges[i]);
        #(WINDOW + 100_000);
        count_low = 1000;
        count_high = -1;
        #300_000_000;
        check(running_falls == 0 && held_rises + held_falls <= 1,
              $sformatf("%0.2f MHz: %0d rises and %0d falls of held down, %0d falls of running",
                        edges[i], held_rises, held_falls, running_falls));
        $display("%0t %0.2f MHz: held down %b, %0d changes, window counts %0d to %0d", $time,
                 edges[i], held_down, held_rises + held_falls, count_low, count_high);
        check_counts($sformatf("%0.2f MHz", edges[i]), edges[i]);
      end
      // 105 MHz is neither slow nor gigabit, so it keeps either state
      set_rxc(25.0);
      wait_held(1'b1, 40.0, "25 MHz before 105 MHz");
      set_rxc(105.0);
      #(WINDOW + 100_000);
      steady("105 MHz from held down", 105.0, 100.0, 1'b1);
      set_rxc(125.0);
      wait_held(1'b0, 40.0, "125 MHz before 105 MHz");
      set_rxc(105.0);
      #(2.0 * 2.7307e6);
      steady("105 MHz from running", 105.0, 100.0, 1'b0);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "speed_tb failed");
    $finish;
  end

  initial begin
    #20_000_000_000;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "speed_tb timed out");
  end

endmodule
