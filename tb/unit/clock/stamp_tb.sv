// Receive stamp testbench: marks, captures, mark numbers and aborts
`timescale 1ps/1fs

module stamp_tb;
  import antwren_pkg::*;

  localparam longint BILLION = 64'd1_000_000_000;
  localparam longint CYCLE = 4 * BILLION;

  logic rxc = 1'b0, eth_tx_clk = 1'b0;

  // RXC 40 ppm slow, so marks fall at every phase of eth_tx_clk
  always #4000 eth_tx_clk = ~eth_tx_clk;
  always #4000.16 rxc = ~rxc;

  logic        abort = 1'b1, eth_abort = 1'b1;
  logic        frame_start = 1'b0;
  logic        stamp_valid;
  logic [31:0] stamp;
  clock_time_t time_now, port_time;
  logic [15:0] rx_latency = 16'd250;

  rx_stamp dut (.*);

  int errors = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0t: %s", $time, text);
  endtask

  // The clock counts 8 ns an edge from 5 s less 3 us, and port_time is its
  // registered copy as at the top level. clock_at gives the clock's value at
  // any instant, in nanoseconds modulo four seconds, the span of a stamp.
  realtime start_time;
  longint  start_value = 5 * BILLION - 3000;

  always @(posedge eth_tx_clk) begin
    if (start_time == 0)
      start_time = $realtime;
    time_now  <= {48'((start_value + longint'(($realtime - start_time) / 1000.0)) / BILLION),
                  30'((start_value + longint'(($realtime - start_time) / 1000.0)) % BILLION)};
    port_time <= time_now;
  end

  function automatic longint clock_at(realtime when);
    return (start_value + longint'((when - start_time) / 1000.0)) % CYCLE;
  endfunction

  // the instant of each mark, at the RXC edge that takes frame_start
  realtime     mark_time;
  logic [15:0] mark_latency;

  always @(posedge rxc)
    if (frame_start) begin
      mark_time    = $realtime;
      mark_latency = rx_latency;
    end

  task automatic start_frame();
    @(posedge rxc);
    frame_start <= 1'b1;
    @(posedge rxc);
    frame_start <= 1'b0;
  endtask

  // A stamp must be the frame's own: the clock at its mark less the 26 ns
  // ahead of the mark and RX_LATENCY, within the capture's quantization of
  // -6 to +2 ns (no route or insertion in simulation).
  int valid_count = 0, invalid_count = 0;

  task automatic check_stamp(string what, realtime marked, logic [15:0] latency, bit must_be_valid);
    longint expected, got, error;
    if (!stamp_valid) begin
      invalid_count++;
      if (must_be_valid)
        fail($sformatf("%s: no stamp", what));
      return;
    end
    valid_count++;
    expected = (clock_at(marked) - 26 - longint'(latency) + CYCLE) % CYCLE;
    got = longint'(stamp[31:30]) * BILLION + longint'(stamp[29:0]);
    error = got - expected;
    if (error > CYCLE / 2) error -= CYCLE;
    if (error < -CYCLE / 2) error += CYCLE;
    if (error < -6 || error > 2 || stamp[29:0] >= 30'(BILLION))
      fail($sformatf("%s: stamp %0d:%0d ns, expected %0d ns, error %0d ns", what, stamp[31:30], stamp[29:0],
                     expected, error));
  endtask

  // A stamp that shows, even for a cycle, belongs to the frame now open.
  always @(negedge rxc)
    if (stamp_valid && !frame_start && !abort && mark_time > 0)
      check_stamp("stamp as it shows", mark_time, mark_latency, 1'b1);

  initial begin
    realtime marked;
    repeat (20) @(posedge rxc);
    abort <= 1'b0;
    @(posedge eth_tx_clk);
    eth_abort <= 1'b0;
    repeat (40) @(posedge rxc);

    // one frame at a time, across the second and with several latencies
    for (int i = 0; i < 400; i++) begin
      rx_latency = 16'(i % 5 == 0 ? 0 : 250 + 97 * i);
      repeat (8) @(posedge eth_tx_clk);
      start_frame();
      marked = mark_time;
      repeat (40) @(posedge rxc);
      check_stamp($sformatf("frame %0d", i), marked, mark_latency, 1'b1);
    end
    rx_latency = 16'd250;

    // a fragment of 1 to 24 cycles ahead of a frame: the frame's stamp is
    // its own or none, never the fragment's
    for (int i = 0; i < 240; i++) begin
      start_frame();
      repeat (i % 24) @(posedge rxc);
      start_frame();
      marked = mark_time;
      repeat (60) @(posedge rxc);
      check_stamp($sformatf("frame %0d cycles after a fragment", i % 24 + 1), marked, mark_latency, i % 24 >= 20);
      repeat (20) @(posedge rxc);
    end

    // four marks in a row before a frame
    for (int i = 0; i < 40; i++) begin
      repeat (4) start_frame();
      repeat (i % 8) @(posedge rxc);
      start_frame();
      marked = mark_time;
      repeat (60) @(posedge rxc);
      check_stamp("frame after a burst of marks", marked, mark_latency, 1'b0);
    end

    // an abort at every point of the handshake: the frame after it gets its
    // own stamp, never one taken before the abort
    for (int i = 0; i < 40; i++) begin
      start_frame();
      repeat (i % 20) @(posedge rxc);
      abort <= 1'b1;
      @(posedge eth_tx_clk);
      eth_abort <= 1'b1;
      repeat (i % 7 + 2) @(posedge rxc);
      if (stamp_valid)
        fail("stamp valid under abort");
      abort <= 1'b0;
      @(posedge eth_tx_clk);
      eth_abort <= 1'b0;
      repeat (i % 3) @(posedge rxc);
      start_frame();
      marked = mark_time;
      repeat (60) @(posedge rxc);
      check_stamp($sformatf("frame after an abort %0d cycles after a mark", i % 20), marked, mark_latency, 1'b1);
    end

    $display("%0d stamps checked, %0d frames without a stamp", valid_count, invalid_count);
    if (valid_count < 600)
      fail("too few stamps checked");
    if (errors == 0)
      $display("PASS stamp");
    else
      $display("FAIL stamp: %0d errors", errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL stamp: time-out");
    $finish;
  end

endmodule
