// Counter pipeline testbench: regs_counters against an array of 32-bit counters
`timescale 1ns/1ps

module counters_tb;

  localparam int COUNTERS          = 84;
  localparam int TEMPLATE_PARITY   = 0;
  localparam int PAYLOAD_PARITY    = 1;
  localparam int INVALID           = 2;
  localparam int REFUSED           = 3;
  localparam int RELEASE_ERRORS    = 4;
  localparam int LINK_CRC_ERRORS   = 5;
  localparam int LINK_REPLAYS      = 6;
  localparam int LOCK_LOSSES       = 7;
  localparam int SENDS_COMPLETED   = 8;
  localparam int DROPPED_PACKETS   = 9;
  localparam int TX_FRAMES         = 16;
  localparam int TX_BYTES          = 20;
  localparam int TX_DOWN_DROPS     = 24;
  localparam int RX_FRAMES         = 32;
  localparam int RX_BYTES          = 36;
  localparam int RX_LINK_DROPS     = 60;
  localparam int RX_IPV4_ERRORS    = 68;
  localparam int RX_L4_ERRORS      = 72;
  localparam int SPEED_FAULTS      = 80;

  // counter of receive codes 1 to 8, port 0
  localparam int RX_CODE_COUNTER [1:8] = '{40, 44, 48, 52, 56, 60, 64, 76};

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic              ready;
  logic              read_valid = 1'b0;
  logic [6:0]        read_index = '0;
  logic [31:0]       read_value;

  logic [3:0]        ev_template_parity = '0;
  logic [3:0]        ev_payload_parity = '0;
  logic              ev_invalid_descriptor = 1'b0;
  logic              ev_refused = 1'b0;
  logic              ev_release_error = 1'b0;
  logic              ev_crc_error = 1'b0;
  logic              ev_replay = 1'b0;
  logic              ev_lock_loss = 1'b0;
  logic              ev_send_completed = 1'b0;
  logic              ev_dropped_packet = 1'b0;
  logic [3:0]        ev_tx_frame = '0;
  logic [3:0][10:0]  ev_tx_bytes = '0;
  logic [3:0]        ev_tx_down_drop = '0;
  logic [3:0]        ev_speed_fault = '0;
  logic [3:0]        ev_rx_valid = '0;
  logic [3:0][3:0]   ev_rx_code = '0;
  logic [3:0][10:0]  ev_rx_bytes = '0;
  logic [3:0]        ev_rx_ipv4_bad = '0;
  logic [3:0]        ev_rx_l4_bad = '0;
  logic [3:0]        ev_rx_core_link_drop = '0;

  regs_counters dut (.*);

  // ---------------------------------------------------------------- checks
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t: %s", $time, message);
  endfunction

  // ---------------------------------------------------------------- reference model
  // Direct inputs count in the cycle they are asserted, receive inputs and
  // transmit frames one cycle later, behind the port event register
  // (registers.rst, Reads and the clearing pass).
  logic [31:0] model [COUNTERS];
  longint      amount [COUNTERS];
  longint      cycle = 0;

  logic [3:0]        rx_valid_before = '0;
  logic [3:0][3:0]   rx_code_before;
  logic [3:0][10:0]  rx_bytes_before;
  logic [3:0]        rx_ipv4_bad_before;
  logic [3:0]        rx_l4_bad_before;
  logic [3:0]        tx_frame_before = '0;
  logic [3:0][10:0]  tx_bytes_before;

  function automatic int ones(input logic [3:0] bits);
    return int'(bits[0]) + int'(bits[1]) + int'(bits[2]) + int'(bits[3]);
  endfunction

  always_comb begin
    for (int n = 0; n < COUNTERS; n++)
      amount[n] = 0;
    amount[TEMPLATE_PARITY] = longint'(ones(ev_template_parity));
    amount[PAYLOAD_PARITY]  = longint'(ones(ev_payload_parity));
    amount[INVALID]         = longint'(ev_invalid_descriptor);
    amount[REFUSED]         = longint'(ev_refused);
    amount[RELEASE_ERRORS]  = longint'(ev_release_error);
    amount[LINK_CRC_ERRORS] = longint'(ev_crc_error);
    amount[LINK_REPLAYS]    = longint'(ev_replay);
    amount[LOCK_LOSSES]     = longint'(ev_lock_loss);
    amount[SENDS_COMPLETED] = longint'(ev_send_completed);
    amount[DROPPED_PACKETS] = longint'(ev_dropped_packet);
    for (int p = 0; p < 4; p++) begin
      amount[TX_FRAMES + p]     = longint'(tx_frame_before[p]);
      amount[TX_BYTES + p]      = tx_frame_before[p] ? longint'(tx_bytes_before[p]) : 0;
      amount[TX_DOWN_DROPS + p] = longint'(ev_tx_down_drop[p]);
      amount[SPEED_FAULTS + p]  = longint'(ev_speed_fault[p]);
      amount[RX_LINK_DROPS + p] = longint'(ev_rx_core_link_drop[p]);
      if (rx_valid_before[p]) begin
        if (rx_code_before[p] == 4'd0) begin
          amount[RX_FRAMES + p]      += 1;
          amount[RX_BYTES + p]       += longint'(rx_bytes_before[p]);
          amount[RX_IPV4_ERRORS + p] += longint'(rx_ipv4_bad_before[p]);
          amount[RX_L4_ERRORS + p]   += longint'(rx_l4_bad_before[p]);
        end else if (rx_code_before[p] <= 4'd8) begin
          amount[RX_CODE_COUNTER[rx_code_before[p]] + p] += 1;
        end
      end
    end
  end

  // reads due, value four cycles after the request
  typedef struct {
    longint      due;
    int          index;
    logic [31:0] value;
  } read_t;
  read_t reads [$];

  // coverage of the collisions the test is for
  longint      visited_at [COUNTERS];
  int          visits_apart [1:3];
  int          scan_visit_events = 0;
  int          read_visit_events = 0;
  int          link_drop_pairs = 0;
  int          wraps = 0;
  int          reads_checked = 0;
  logic [31:0] last_read [COUNTERS];
  longint      read_at = -10;

  initial begin
    for (int n = 0; n < COUNTERS; n++) begin
      visited_at[n] = -10;
      last_read[n] = '0;
    end
    for (int d = 1; d <= 3; d++)
      visits_apart[d] = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // events of this cycle
    if (rst) begin
      for (int n = 0; n < COUNTERS; n++) begin
        model[n] = '0;
        last_read[n] = '0;
      end
      reads.delete();
    end else begin
      for (int n = 0; n < COUNTERS; n++)
        model[n] = model[n] + 32'(amount[n]);
    end
    rx_valid_before    <= rst ? 4'b0 : ev_rx_valid;
    rx_code_before     <= ev_rx_code;
    rx_bytes_before    <= ev_rx_bytes;
    rx_ipv4_bad_before <= ev_rx_ipv4_bad;
    rx_l4_bad_before   <= ev_rx_l4_bad;
    tx_frame_before    <= rst ? 4'b0 : ev_tx_frame;
    tx_bytes_before    <= ev_tx_bytes;

    // read requested
    if (!rst && read_valid) begin
      reads.push_back('{due: cycle + 4, index: int'(read_index), value: model[read_index]});
      read_at = cycle;
    end

    // read answered
    if (reads.size() > 0 && reads[0].due == cycle) begin
      if (read_value !== reads[0].value)
        fail($sformatf("read of counter %0d: %08h, expected %08h", reads[0].index, read_value, reads[0].value));
      if (reads[0].index < COUNTERS) begin
        if (read_value < last_read[reads[0].index])
          wraps++;
        last_read[reads[0].index] = read_value;
      end
      reads_checked++;
      void'(reads.pop_front());
    end

    // collisions seen
    for (int p = 0; p < 4; p++)
      if (amount[RX_LINK_DROPS + p] == 2)
        link_drop_pairs++;
    if (!rst && dut.visit_valid) begin
      for (int d = 1; d <= 3; d++)
        if (visited_at[dut.visit_index] == cycle - longint'(d))
          visits_apart[d]++;
      visited_at[dut.visit_index] = cycle;
      if (amount[dut.visit_index] != 0) begin
        if (read_at == cycle - 1)
          read_visit_events++;
        else
          scan_visit_events++;
      end
    end
  end

  // ---------------------------------------------------------------- stimulus
  // Inputs change at the falling edge, so the model samples them with the DUT.
  task automatic idle();
    ev_template_parity    = '0;
    ev_payload_parity     = '0;
    ev_invalid_descriptor = 1'b0;
    ev_refused            = 1'b0;
    ev_release_error      = 1'b0;
    ev_crc_error          = 1'b0;
    ev_replay             = 1'b0;
    ev_lock_loss          = 1'b0;
    ev_send_completed     = 1'b0;
    ev_dropped_packet     = 1'b0;
    ev_tx_frame           = '0;
    ev_tx_down_drop       = '0;
    ev_speed_fault        = '0;
    ev_rx_valid           = '0;
    ev_rx_core_link_drop  = '0;
    read_valid            = 1'b0;
  endtask

  task automatic step();
    @(negedge clk);
    idle();
  endtask

  task automatic read(input int index);
    read_valid = 1'b1;
    read_index = 7'(index);
  endtask

  task automatic settle();
    repeat (6) step();
  endtask

  task automatic reset_and_clear();
    @(negedge clk);
    idle();
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    while (!ready)
      step();
  endtask

  // all four parity inputs, a byte counter at its largest, both link drop sources
  task automatic test_same_cycle();
    for (int t = 0; t < 200; t++) begin
      step();
      ev_template_parity      = 4'hF;
      ev_payload_parity       = 4'(t);
      ev_tx_frame[1]          = 1'b1;
      ev_tx_bytes[1]          = 11'd2047;
      ev_rx_valid[2]          = 1'b1;
      ev_rx_code[2]           = 4'd6;
      ev_rx_core_link_drop[2] = 1'b1;
      if (t % 6 == 0)
        read(t % 12 == 0 ? TEMPLATE_PARITY : RX_LINK_DROPS + 2);
    end
    settle();
    read(TEMPLATE_PARITY);
    settle();
    read(RX_LINK_DROPS + 2);
    settle();
  endtask

  // one event placed at every offset from a read of its counter
  task automatic test_read_collision();
    int counters [3] = '{SENDS_COMPLETED, RX_FRAMES + 1, RX_LINK_DROPS + 3};

    foreach (counters[k])
      for (int offset = -3; offset <= 4; offset++) begin
        for (int t = -3; t <= 8; t++) begin
          step();
          if (t == 0)
            read(counters[k]);
          if (t == offset) begin
            ev_send_completed       = counters[k] == SENDS_COMPLETED;
            ev_rx_valid[1]          = counters[k] == RX_FRAMES + 1;
            ev_rx_code[1]           = 4'd0;
            ev_rx_bytes[1]          = 11'd64;
            ev_rx_core_link_drop[3] = counters[k] == RX_LINK_DROPS + 3;
          end
        end
        read(counters[k]);
        settle();
      end
  endtask

  // single events of one counter at every phase of the scan, read now and then
  task automatic test_scan_collision();
    for (int t = 0; t < 3 * 2 * COUNTERS; t++) begin
      step();
      ev_crc_error   = t % 3 != 2;
      ev_tx_frame[0] = t % 2 == 0;
      ev_tx_bytes[0] = 11'(t);
      if (t % 7 == 0)
        read(t % 14 == 0 ? LINK_CRC_ERRORS : TX_BYTES);
    end
    settle();
    read(LINK_CRC_ERRORS);
    settle();
    read(TX_BYTES);
    settle();
  endtask

  // one counter read at spacings of two to five cycles while it counts every cycle
  task automatic test_consecutive();
    for (int gap = 2; gap <= 5; gap++) begin
      for (int t = 0; t < 2 * COUNTERS + 10; t++) begin
        step();
        ev_template_parity[t % 4] = 1'b1;
        ev_invalid_descriptor     = 1'b1;
        if (t % gap == 0)
          read(gap % 2 == 0 ? TEMPLATE_PARITY : INVALID);
      end
      settle();
    end
  endtask

  // every input at random, a few hot counters near their worst rates, reads two or more cycles apart
  task automatic test_random(input int cycles);
    int hot [4] = '{TEMPLATE_PARITY, TX_BYTES + 3, RX_BYTES + 0, RX_LINK_DROPS + 1};
    int gap = 0;

    for (int t = 0; t < cycles; t++) begin
      step();
      ev_template_parity    = $urandom_range(0, 7) == 0 ? 4'($urandom) : 4'hF;
      ev_payload_parity     = 4'($urandom);
      ev_invalid_descriptor = $urandom_range(0, 3) == 0;
      ev_refused            = $urandom_range(0, 3) == 0;
      ev_release_error      = $urandom_range(0, 3) == 0;
      ev_crc_error          = $urandom_range(0, 1) == 0;
      ev_replay             = $urandom_range(0, 1) == 0;
      ev_lock_loss          = $urandom_range(0, 7) == 0;
      ev_send_completed     = $urandom_range(0, 7) != 0;
      ev_dropped_packet     = $urandom_range(0, 3) == 0;
      ev_tx_frame           = 4'($urandom) | 4'b1000;
      ev_tx_down_drop       = 4'($urandom);
      ev_speed_fault        = 4'($urandom);
      ev_rx_valid           = 4'($urandom) | 4'b0011;
      ev_rx_core_link_drop  = 4'($urandom) | 4'b0010;
      ev_rx_ipv4_bad        = 4'($urandom);
      ev_rx_l4_bad          = 4'($urandom);
      for (int p = 0; p < 4; p++) begin
        ev_tx_bytes[p] = $urandom_range(0, 3) == 0 ? 11'($urandom) : 11'd2047;
        ev_rx_bytes[p] = $urandom_range(0, 3) == 0 ? 11'($urandom) : 11'd2047;
        ev_rx_code[p]  = 4'($urandom_range(0, 15));
      end
      ev_rx_code[0] = 4'd0;
      if ($urandom_range(0, 1) == 0)
        ev_rx_code[1] = 4'd6;
      if (gap > 0) begin
        gap--;
      end else if ($urandom_range(0, 2) != 0) begin
        read($urandom_range(0, 4) == 0 ? $urandom_range(0, COUNTERS - 1) : hot[$urandom_range(0, 3)]);
        gap = 1;
      end
    end
    settle();
  endtask

  // hot counters at their most per cycle, visited only by the scan slowed by reads two cycles apart
  task automatic test_worst_pending();
    int hot [6] = '{TEMPLATE_PARITY, PAYLOAD_PARITY, TX_BYTES, RX_BYTES + 3, RX_LINK_DROPS, SPEED_FAULTS + 1};

    for (int t = 0; t < 4 * 2 * COUNTERS; t++) begin
      step();
      ev_template_parity      = 4'hF;
      ev_payload_parity       = 4'hF;
      ev_tx_frame[0]          = 1'b1;
      ev_tx_bytes[0]          = 11'd2047;
      ev_rx_valid[3]          = 1'b1;
      ev_rx_code[3]           = 4'd0;
      ev_rx_bytes[3]          = 11'd2047;
      ev_rx_valid[0]          = 1'b1;
      ev_rx_code[0]           = 4'd6;
      ev_rx_core_link_drop[0] = 1'b1;
      ev_speed_fault[1]       = 1'b1;
      if (t % 2 == 0)
        read(LOCK_LOSSES);
    end
    settle();
    foreach (hot[k]) begin
      read(hot[k]);
      settle();
    end
  endtask

  // TX_BYTES[2] and RX_BYTES[2] at 2047 per cycle pass 2^32 after 2,098,177 cycles
  task automatic test_wrap();
    longint cycles = (longint'(1) << 32) / 2047 + 1000;

    for (longint t = 0; t < cycles; t++) begin
      step();
      ev_tx_frame[2] = 1'b1;
      ev_tx_bytes[2] = 11'd2047;
      ev_rx_valid[2] = 1'b1;
      ev_rx_code[2]  = 4'd0;
      ev_rx_bytes[2] = 11'd2047;
      if (t % 500 == 0)
        read(t % 1000 == 0 ? TX_BYTES + 2 : RX_BYTES + 2);
    end
    settle();
    read(TX_BYTES + 2);
    settle();
    read(RX_BYTES + 2);
    settle();
  endtask

  // counting through the clearing pass, then every counter and gap read once
  task automatic test_after_reset();
    @(negedge clk);
    idle();
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    while (!ready) begin
      ev_template_parity   = 4'($urandom);
      ev_tx_frame          = 4'($urandom);
      ev_tx_bytes[0]       = 11'($urandom);
      ev_rx_valid          = 4'($urandom);
      ev_rx_code[3]        = 4'd6;
      ev_rx_core_link_drop = 4'($urandom);
      ev_send_completed    = 1'($urandom);
      @(negedge clk);
    end
    idle();
    for (int n = 0; n < COUNTERS; n++) begin
      read(n);
      step();
      step();
    end
    settle();
  endtask

  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    reset_and_clear();

    test_same_cycle();
    test_read_collision();
    test_scan_collision();
    test_consecutive();
    test_worst_pending();
    test_random(200000);
    test_wrap();
    test_after_reset();

    if (visits_apart[1] == 0 || visits_apart[2] == 0 || visits_apart[3] == 0)
      fail($sformatf("visits of one counter 1, 2 and 3 cycles apart: %0d, %0d, %0d",
                     visits_apart[1], visits_apart[2], visits_apart[3]));
    if (scan_visit_events == 0 || read_visit_events == 0)
      fail($sformatf("events in the cycle of a scan visit %0d, of a read visit %0d",
                     scan_visit_events, read_visit_events));
    if (link_drop_pairs == 0)
      fail("no cycle with both RX_LINK_DROPS sources");
    if (wraps < 2)
      fail($sformatf("counters seen to wrap: %0d", wraps));
    if (reads.size() != 0)
      fail($sformatf("%0d reads unanswered", reads.size()));

    if (errors == 0)
      $display("PASS counters: %0d reads, wraps %0d, same counter visits 1, 2, 3 apart %0d, %0d, %0d",
               reads_checked, wraps, visits_apart[1], visits_apart[2], visits_apart[3]);
    else
      $display("FAIL counters: %0d errors", errors);
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL counters: time-out");
    $finish;
  end

endmodule
