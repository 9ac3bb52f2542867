// rx_steer: Toeplitz hash of the header words, against the published vectors and the model
`timescale 1ps/1ps
module steer_tb;

  import "DPI-C" function int rx_setup(input int seed, input int port_number);
  import "DPI-C" function int rx_random(input int low, input int high);
  import "DPI-C" function void rx_set_key_register(input int index, input int unsigned value);
  import "DPI-C" function int unsigned rx_toeplitz(input int unsigned tuple_high, input int unsigned tuple_middle,
                                                   input int unsigned tuple_low, input int length);
  import "DPI-C" function int rv_load(input string path);
  import "DPI-C" function int unsigned rv_key(input int index);
  import "DPI-C" function int rv_length(input int k);
  import "DPI-C" function int unsigned rv_expect(input int k);
  import "DPI-C" function int unsigned rv_input(input int k, input int w);

  int seed = 1;
  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30)
        $display("%0t ERROR %s", $time, message);
    end
  endfunction

  logic clk = 1'b0;
  always #5333 clk = ~clk;

  // device
  logic             rst = 1'b1, flush = 1'b0;
  logic             rd_valid = 1'b0, rd_ready, rd_last = 1'b0;
  logic [63:0]      rd_data = '0;
  logic [9:0][31:0] rss_key = '0;
  logic             out_valid, out_ready = 1'b1, out_first, out_last;
  logic [63:0]      out_data;
  logic [15:0]      rd_stamp = '0;
  logic [31:0]      out_stamp;

  rx_steer dut (.*);

  // frames in flight; a hash may be either of two values when the key changed during it
  typedef struct {
    logic [31:0] record;
    logic [31:0] hash;
    logic [31:0] other_hash;
    logic [63:0] data[$];
    string       name;
  } frame_t;

  frame_t expected[$];

  function automatic void set_key(logic [9:0][31:0] key);
    rss_key = key;
    for (int i = 0; i < 10; i++)
      rx_set_key_register(i, key[i]);
  endfunction

  function automatic logic [9:0][31:0] random_key();
    logic [9:0][31:0] key;
    for (int i = 0; i < 10; i++)
      key[i] = {16'(rx_random(0, 65535)), 16'(rx_random(0, 65535))};
    return key;
  endfunction

  function automatic logic [31:0] model_hash(logic [31:0] record, logic [95:0] tuple);
    if (!record[23])
      return '0;
    return rx_toeplitz(tuple[95:64], tuple[63:32], tuple[31:0], (record[19] || record[20]) ? 12 : 8);
  endfunction

  // source
  int  source_gaps = 3;         // a cycle without a word, one in this many
  bit  abandon = 1'b0;          // reset or flush: drop the frame being offered
  int  header_taken = 0;        // header words taken, for the key-change test

  task automatic offer(logic [63:0] word, bit last);
    while (source_gaps != 0 && rx_random(0, source_gaps - 1) == 0 && !abandon)
      @(negedge clk);
    if (abandon) return;
    rd_valid = 1'b1;
    rd_data  = word;
    rd_last  = last;
    do @(posedge clk); while (!(rd_ready && !rst && !flush) && !abandon);
    @(negedge clk);
    rd_valid = 1'b0;
    rd_last  = 1'b0;
  endtask

  // one frame: header words, then ceil(length / 8) data words
  task automatic send(logic [31:0] record, logic [95:0] tuple, logic [31:0] hash, logic [31:0] other_hash,
                      string name);
    frame_t frame;
    int words = (int'(record[10:0]) + 7) / 8;
    frame.record = record;
    frame.hash = hash;
    frame.other_hash = other_hash;
    frame.name = name;
    for (int k = 0; k < words; k++)
      frame.data.push_back({16'(rx_random(0, 65535)), 16'(rx_random(0, 65535)), 16'(rx_random(0, 65535)),
                            16'(rx_random(0, 65535))});
    expected.push_back(frame);
    offer({tuple[95:64], record}, 1'b0);
    offer({tuple[31:0], tuple[63:32]}, 1'b0);
    header_taken++;
    foreach (frame.data[k])
      offer(frame.data[k], k == words - 1);
  endtask

  function automatic logic [31:0] random_record(int length);
    logic [31:0] record = '0;
    record[10:0] = 11'(length);
    record[13:12] = 2'(rx_random(0, 3));
    record[23:16] = 8'(rx_random(0, 255));
    if (rx_random(0, 9) != 0) record[23] = 1'b1;
    return record;
  endfunction

  function automatic logic [95:0] random_tuple();
    return {16'(rx_random(0, 65535)), 16'(rx_random(0, 65535)), 16'(rx_random(0, 65535)),
            16'(rx_random(0, 65535)), 16'(rx_random(0, 65535)), 16'(rx_random(0, 65535))};
  endfunction

  task automatic send_random(int length);
    logic [31:0] record = random_record(length);
    logic [95:0] tuple = random_tuple();
    logic [31:0] hash = model_hash(record, tuple);
    send(record, tuple, hash, hash, $sformatf("random frame %h", record));
  endtask

  // sink
  int sink_mode = 0;     // 0 always ready, 1 random, 2 mostly stalled
  int beat = -1;         // -1 before the first beat of a frame
  int frames_out = 0;

  always @(negedge clk)
    case (sink_mode)
      0: out_ready = 1'b1;
      1: out_ready = rx_random(0, 1) == 1;
      default: out_ready = rx_random(0, 5) == 0;
    endcase

  bit after_reset = 1'b0;
  bit held_reset = 1'b1;
  always @(posedge clk) begin
    if (rst && rd_ready)
      check(1'b0, "rd_ready in reset");
    // outputs registered before the reset edge may show for its first cycle
    if ((rst && held_reset || after_reset) && out_valid)
      check(1'b0, rst ? "out_valid in reset" : "out_valid in the first cycle after reset");
    if (flush && rd_ready)
      check(1'b0, "rd_ready during a flush");
    after_reset = held_reset && !rst;
    held_reset = rst;

    if (rst || flush) begin
      beat = -1;
    end else if (out_valid && out_ready) begin
      if (expected.size() == 0) begin
        check(1'b0, "output beat with no frame sent");
      end else if (beat < 0) begin
        automatic frame_t frame = expected[0];
        check(out_first, $sformatf("%s: out_first low on the first beat", frame.name));
        check(out_data[31:0] == frame.record, $sformatf("%s: record word %h", frame.name, out_data[31:0]));
        check(out_data[63:32] == frame.hash || out_data[63:32] == frame.other_hash,
              $sformatf("%s: hash %h, expected %h%s", frame.name, out_data[63:32], frame.hash,
                        frame.hash == frame.other_hash ? "" : $sformatf(" or %h", frame.other_hash)));
        check(!out_last, $sformatf("%s: out_last on the first beat", frame.name));
        beat = 0;
      end else begin
        automatic frame_t frame = expected[0];
        automatic bit last = beat == frame.data.size() - 1;
        if (out_first) check(1'b0, $sformatf("%s: out_first on data word %0d", frame.name, beat));
        if (beat < frame.data.size() && out_data != frame.data[beat])
          check(1'b0, $sformatf("%s: data word %0d is %h, expected %h", frame.name, beat, out_data,
                                frame.data[beat]));
        check(out_last == last,
              $sformatf("%s: out_last %b on data word %0d of %0d", frame.name, out_last, beat, frame.data.size()));
        beat++;
        if (out_last || last) begin
          void'(expected.pop_front());
          frames_out++;
          beat = -1;
        end
      end
    end
  end

  task automatic drain();
    int guard = 0;
    while ((expected.size() != 0 || rd_valid) && guard < 200000) begin
      @(negedge clk);
      guard++;
    end
    check(expected.size() == 0, $sformatf("%0d frames never came out", expected.size()));
    repeat (4) @(negedge clk);
  endtask

  // reset or flush in mid-traffic, then nothing of the old frames may come out
  task automatic interrupt(bit use_reset);
    fork
      begin
        repeat (6) send_random(rx_random(60, 300));
      end
      begin
        repeat (rx_random(20, 200)) @(negedge clk);
        abandon = 1'b1;
        if (use_reset) rst = 1'b1;
        else flush = 1'b1;
        repeat (use_reset ? 5 : 64) @(negedge clk);
        rst = 1'b0;
        flush = 1'b0;
      end
    join
    abandon = 1'b0;
    expected.delete();
    beat = -1;
  endtask

  initial begin
    automatic int count = 0;
    automatic string path = "";
    logic [9:0][31:0] key;
    void'($value$plusargs("seed=%d", seed));
    void'(rx_setup(seed, 0));

    if (!$value$plusargs("vectors=%s", path) || (count = rv_load(path)) != 10) begin
      $display("FAIL: Toeplitz vectors not read from '%s' (%0d)", path, count);
      $display("%0d passed, %0d failed", passed, failed + 1);
      $fatal(1, "steer_tb has no vectors");
    end
    for (int i = 0; i < 10; i++) key[i] = rv_key(i);
    set_key(key);

    // a frame offered through reset and in the first cycle after it
    repeat (5) @(negedge clk);
    fork
      begin
        automatic logic [95:0] tuple = {rv_input(0, 0), rv_input(0, 1), 32'h0};
        send(32'h0086_203C, tuple, rv_expect(0), rv_expect(0), "vector 0 through reset");
      end
      begin
        repeat (4) @(negedge clk);
        rst = 1'b0;
      end
    join
    drain();

    // published vectors, two-tuple with hash valid only, four-tuple with TCP or with UDP
    for (int k = 0; k < count; k++) begin
      automatic logic [31:0] record = rv_length(k) == 12 ? (k % 4 == 1 ? 32'h00AE_203C : 32'h00B6_003C) : 32'h0086_203C;
      automatic logic [95:0] tuple = {rv_input(k, 0), rv_input(k, 1), rv_input(k, 2)};
      if (rv_length(k) == 8) tuple[31:0] = 32'(rx_random(0, 2_000_000_000));
      send(record, tuple, rv_expect(k), rv_expect(k), $sformatf("vector %0d", k));
    end
    drain();

    // random keys and tuples, key changed between frames
    for (int n = 0; n < 1200; n++) begin
      if (n % 25 == 0) begin
        drain();
        set_key(random_key());
      end
      sink_mode = (n / 100) % 3;
      source_gaps = (n / 300) % 2 ? 0 : 3;
      send_random(rx_random(0, 7) == 0 ? rx_random(200, 1518) : rx_random(60, 140));
    end
    drain();

    // key written while a frame is being hashed: the old key or the new one, never a mix
    sink_mode = 0;
    source_gaps = 0;
    for (int n = 0; n < 60; n++) begin
      automatic logic [31:0] record = random_record(rx_random(60, 100));
      automatic logic [95:0] tuple = random_tuple();
      automatic logic [9:0][31:0] old_key = rss_key;
      automatic logic [9:0][31:0] new_key = random_key();
      automatic int taken = header_taken;
      logic [31:0] old_hash, new_hash;
      record[23] = 1'b1;
      old_hash = model_hash(record, tuple);
      set_key(new_key);
      new_hash = model_hash(record, tuple);
      set_key(old_key);
      fork
        send(record, tuple, old_hash, new_hash, $sformatf("key change %0d", n));
        begin
          wait (header_taken != taken);
          repeat (rx_random(0, 13)) @(negedge clk);
          set_key(new_key);
        end
      join
      drain();
    end

    // flush and reset in mid-traffic
    for (int n = 0; n < 6; n++) begin
      sink_mode = n % 3;
      interrupt(n % 2);
      repeat (3) send_random(rx_random(60, 500));
      drain();
    end

    $display("%0d frames checked", frames_out);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "steer_tb failed");
    $finish;
  end

  initial begin
    #20_000_000_000;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "steer_tb timed out");
  end

endmodule
