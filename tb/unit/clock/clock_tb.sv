// Hardware clock testbench: every cycle against a reference clock
`timescale 1ns/1ps

module clock_tb;
  import antwren_pkg::*;

  localparam longint BILLION = 64'd1_000_000_000;

  logic core_clk = 1'b0, eth_tx_clk = 1'b0;
  logic core_rst = 1'b1, eth_tx_rst = 1'b1;

  always #5.333 core_clk = ~core_clk;
  always #4 eth_tx_clk = ~eth_tx_clk;

  logic         command_valid = 1'b0;
  logic         command_ready;
  logic [2:0]   command_kind = '0;
  logic [77:0]  command_value = '0;
  logic         answer_valid;
  logic [109:0] answer_time;
  clock_time_t  time_now;
  logic [3:0][15:0] rx_latency, tx_latency;

  hardware_clock dut (.*);

  int errors = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0t: %s", $time, text);
  endtask

  // reference clock
  // It follows the increment that the clock holds and takes a set or step
  // in the landing cycle that the clock marks, which Interface names.
  longint     model_seconds = 0, model_nanoseconds = 0;
  longint     model_fraction = 0;
  bit         model_running = 1'b0;
  longint     cycle = 0;
  longint     landings = 0, wraps = 0, borrows = 0, checked = 0;
  longint     history_seconds [longint];
  longint     history_nanoseconds [longint];
  longint     history_fraction [longint];

  // A step lands four to seven cycles after the clock takes it (Specification,
  // Time stamps), the last only when the nanoseconds wrap while it waits.
  longint     take_cycle = 0, step_wait_least = 1000, step_wait_most = 0, wraps_waiting = 0;

  function automatic void model_advance(logic [31:0] increment);
    longint sum;
    sum = model_fraction + (longint'(increment[27:0]) << 4);
    model_fraction = sum & 64'hFFFF_FFFF;
    model_nanoseconds += longint'(increment[31:28]) + (sum >> 32);
    if (model_nanoseconds >= BILLION) begin
      model_nanoseconds -= BILLION;
      model_seconds++;
      wraps++;
    end
  endfunction

  // The clock keeps its fraction a cycle ahead, so a new increment shows
  // one cycle after it is written, and the model takes the one before.
  logic [31:0] increment_before = 32'h8000_0000;

  always @(posedge eth_tx_clk) begin
    logic        land_set, land_step;
    logic [31:0] increment;
    logic [77:0] value;
    bit          taken, wrap_waiting;
    land_set  = dut.landing_set;
    land_step = dut.landing_step;
    taken     = dut.command_seen && dut.command_take;
    wrap_waiting = dut.state == 3'd3 && dut.kind == 3'd2 && dut.wrap && !land_step;
    increment = increment_before;
    increment_before = {dut.increment_whole, dut.increment_fraction};
    value     = dut.value;
    #0.1;
    if (eth_tx_rst) begin
      model_seconds = 0;
      model_nanoseconds = 0;
      model_fraction = 0;
      model_running = 1'b1;
    end else if (model_running) begin
      cycle++;
      if (taken)
        take_cycle = cycle;
      if (wrap_waiting)
        wraps_waiting++;
      if (land_step) begin
        if (cycle - take_cycle < step_wait_least)
          step_wait_least = cycle - take_cycle;
        if (cycle - take_cycle > step_wait_most)
          step_wait_most = cycle - take_cycle;
        if (cycle - take_cycle < 4 || cycle - take_cycle > 7)
          fail($sformatf("step landed %0d cycles after it was taken", cycle - take_cycle));
      end
      if (land_set) begin
        model_seconds = longint'(value[77:30]);
        model_nanoseconds = longint'(value[29:0]);
        model_fraction = 0;
        landings++;
      end else begin
        model_advance(increment);
        if (land_step) begin
          model_nanoseconds += longint'(signed'(value[31:0]));
          if (model_nanoseconds < 0) begin
            model_nanoseconds += BILLION;
            model_seconds--;
            borrows++;
          end else if (model_nanoseconds >= BILLION) begin
            model_nanoseconds -= BILLION;
            model_seconds++;
          end
          landings++;
        end
      end
      model_seconds &= 64'hFFFF_FFFF_FFFF;
      history_seconds[cycle] = model_seconds;
      history_nanoseconds[cycle] = model_nanoseconds;
      history_fraction[cycle] = model_fraction;
      checked++;
      if (longint'(time_now.seconds) != model_seconds || longint'(time_now.nanoseconds) != model_nanoseconds
          || longint'(dut.fraction) != model_fraction)
        fail($sformatf("time %0d s %0d ns frac %h, model %0d s %0d ns frac %h", time_now.seconds,
                       time_now.nanoseconds, dut.fraction, model_seconds, model_nanoseconds, model_fraction));
      if (dut.zone != (time_now.nanoseconds >= 30'd999_999_936))
        fail($sformatf("zone %0b at %0d ns", dut.zone, time_now.nanoseconds));
    end
  end

  // The clock writes an increment or latency in the cycle that it answers
  // the command, so the value is in force when the answer is sent. Interface
  // allows up to 0.5 us; this is the unit's own, stricter rule.
  longint written_checked = 0;
  always @(posedge eth_tx_clk)
    if (!eth_tx_rst && dut.answer_send) begin
      written_checked++;
      if (dut.kind == 3'd3 && {dut.increment_whole, dut.increment_fraction} != dut.value[31:0])
        fail($sformatf("increment %h answered while the clock holds %h", dut.value[31:0],
                       {dut.increment_whole, dut.increment_fraction}));
      if (dut.kind == 3'd4 && rx_latency[dut.value[17:16]] != dut.value[15:0])
        fail($sformatf("RX_LATENCY %0d of port %0d answered while the clock holds %0d", dut.value[15:0],
                       dut.value[17:16], rx_latency[dut.value[17:16]]));
      if (dut.kind == 3'd5 && tx_latency[dut.value[17:16]] != dut.value[15:0])
        fail($sformatf("TX_LATENCY %0d of port %0d answered while the clock holds %0d", dut.value[15:0],
                       dut.value[17:16], tx_latency[dut.value[17:16]]));
    end

  // commands
  longint sent_cycle, answer_cycle;

  task automatic send(logic [2:0] kind, logic [77:0] value, output logic [109:0] answer);
    @(posedge core_clk);
    while (!command_ready) @(posedge core_clk);
    command_valid <= 1'b1;
    command_kind  <= kind;
    command_value <= value;
    sent_cycle = cycle;
    @(posedge core_clk);
    command_valid <= 1'b0;
    repeat (200) begin
      @(posedge core_clk);
      if (answer_valid) begin
        answer = answer_time;
        answer_cycle = cycle;
        return;
      end
    end
    fail($sformatf("no answer to command %0d", kind));
  endtask

  task automatic capture_check();
    logic [109:0] answer;
    bit found = 1'b0;
    send(3'd0, '0, answer);
    for (longint c = sent_cycle; c <= answer_cycle; c++)
      if (history_seconds.exists(c) && longint'(answer[109:62]) == history_seconds[c]
          && longint'(answer[61:32]) == history_nanoseconds[c] && longint'(answer[31:0]) == history_fraction[c])
        found = 1'b1;
    if (!found)
      fail($sformatf("capture %0d s %0d ns %h matches no cycle from %0d to %0d", answer[109:62], answer[61:32],
                     answer[31:0], sent_cycle, answer_cycle));
  endtask

  task automatic set_time(longint seconds, longint nanoseconds);
    logic [109:0] answer;
    longint landed_before;
    landed_before = landings;
    send(3'd1, {48'(seconds), 30'(nanoseconds)}, answer);
    if (landings != landed_before + 1)
      fail("set did not land landed_before its answer");
  endtask

  task automatic step_time(int step);
    logic [109:0] answer;
    longint landed_before;
    landed_before = landings;
    send(3'd2, {46'd0, 32'(step)}, answer);
    if (landings != landed_before + 1)
      fail($sformatf("step %0d did not land landed_before its answer", step));
  endtask

  task automatic set_increment(logic [31:0] increment);
    logic [109:0] answer;
    send(3'd3, {46'd0, increment}, answer);
  endtask

  task automatic run(int cycles);
    repeat (cycles) @(posedge eth_tx_clk);
  endtask

  // nanoseconds to reach a target, at about 8 ns a cycle
  task automatic run_to(longint nanoseconds);
    while (model_nanoseconds < nanoseconds - 40 || model_nanoseconds > nanoseconds)
      @(posedge eth_tx_clk);
  endtask

  initial begin
    logic [109:0] answer;
    longint start_seconds, start_nanoseconds, start_cycle, elapsed;
    int steps [$];

    repeat (4) @(posedge core_clk);
    core_rst <= 1'b0;
    @(posedge eth_tx_clk);
    eth_tx_rst <= 1'b0;
    repeat (30) @(posedge core_clk);

    // 8 ns a cycle from reset
    run(1000);
    if (model_nanoseconds != cycle * 8)
      fail($sformatf("%0d ns after %0d cycles", model_nanoseconds, cycle));
    capture_check();

    // forward wrap from a set near the second
    set_time(41, 999_999_900);
    run(30);
    if (model_seconds != 42)
      fail("no wrap after a set 100 ns before the second");

    // steps both ways, with borrow and carry across the second
    steps = '{999_999_999, -999_999_999, -5, 5, -1, 1, 17, -17, -999_999_936, 999_999_936, 0, 123_456_789};
    foreach (steps[i]) begin
      set_time(1000 + i, i % 2 ? 3 : 999_999_990);
      run(i % 3);
      step_time(steps[i]);
      run(20);
    end
    // steps that wait while the nanoseconds wrap, the wrap falling on
    // every cycle around the landing, with and without alternating carries
    for (int i = 0; i < 320; i++) begin
      if (i == 160)
        set_increment(32'h8800_0000);
      set_time(3000 + i, 999_999_999 - 6 * (i % 40));
      run(i / 40 % 4);
      step_time(i % 2 ? -1000 : 1000);
    end
    set_increment(32'h8000_0000);
    if (wraps_waiting == 0)
      fail("no step waited on a wrap");

    for (int i = 0; i < 400; i++) begin
      set_time(64'h0000_FFFF_FFFF_FFFF - i, $urandom_range(999_999_999, 0));
      run($urandom_range(3, 0));
      step_time($urandom_range(1_999_999_998, 0) - 999_999_999);
      run($urandom_range(3, 0));
      if (i % 16 == 0)
        capture_check();
    end
    if (borrows < 50)
      fail($sformatf("only %0d borrows", borrows));

    // step on a cycle whose fraction carries
    set_increment(32'h8800_0000);
    for (int i = 0; i < 40; i++) begin
      step_time(i * 7 - 140);
      capture_check();
    end

    // +1,000 ppm and -1,000 ppm over 2 ms each, against the nominal rate
    for (int i = 0; i < 2; i++) begin
      logic [31:0] increment;
      increment = i == 0 ? 32'h8020_C49C : 32'h7FDF_3B64;
      set_increment(increment);
      set_time(7, 0);
      start_seconds = model_seconds;
      start_nanoseconds = model_nanoseconds;
      start_cycle = cycle;
      run(250_000);
      elapsed = (model_seconds - start_seconds) * BILLION + model_nanoseconds - start_nanoseconds;
      // 2 ms of 8 ns cycles plus or minus 1,000 ppm, 2,000 ns, within a nanosecond
      if (i == 0 && (elapsed - (cycle - start_cycle) * 8 < 1999 || elapsed - (cycle - start_cycle) * 8 > 2001))
        fail($sformatf("+1,000 ppm gave %0d ns over %0d cycles", elapsed, cycle - start_cycle));
      if (i == 1 && ((cycle - start_cycle) * 8 - elapsed < 1999 || (cycle - start_cycle) * 8 - elapsed > 2001))
        fail($sformatf("-1,000 ppm gave %0d ns over %0d cycles", elapsed, cycle - start_cycle));
      capture_check();
    end

    // wraps at the slowest and fastest rates
    set_time(9, 999_999_000);
    run(200);
    set_increment(32'h8000_0000);

    // random increments, sets near the second and steps
    for (int i = 0; i < 300; i++) begin
      case ($urandom_range(3, 0))
        0: set_increment($urandom_range(32'h8800_0000, 32'h7800_0000));
        1: set_time($urandom, 999_999_999 - $urandom_range(200, 0));
        2: step_time($urandom_range(1_999_999_998, 0) - 999_999_999);
        default: capture_check();
      endcase
      run($urandom_range(40, 0));
    end
    set_increment(32'h8000_0000);

    // latencies
    for (int p = 0; p < 4; p++) begin
      send(3'd4, {60'd0, 2'(p), 16'(250 + p)}, answer);
      send(3'd5, {60'd0, 2'(p), 16'(150 + p)}, answer);
    end
    run(4);
    for (int p = 0; p < 4; p++)
      if (rx_latency[p] != 16'(250 + p) || tx_latency[p] != 16'(150 + p))
        fail($sformatf("port %0d latencies %0d and %0d", p, rx_latency[p], tx_latency[p]));

    run(100);
    if (wraps < 50)
      fail($sformatf("only %0d wraps", wraps));
    if (written_checked < 10)
      fail($sformatf("only %0d answers checked against the written value", written_checked));
    $display("%0d cycles checked, %0d landings, %0d wraps, %0d borrows, %0d answers", checked, landings, wraps,
             borrows, written_checked);
    $display("steps landed %0d to %0d cycles after they were taken, %0d waits on a wrap", step_wait_least,
             step_wait_most, wraps_waiting);
    if (errors == 0)
      $display("PASS clock");
    else
      $display("FAIL clock: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL clock: time-out");
    $finish;
  end

endmodule
