// rx_forward: four steering streams in, received-frame packets out, against the model's packets
`timescale 1ps/1ps
module forward_tb;

  import "DPI-C" function int rx_setup(input int seed, input int port_number);
  import "DPI-C" function int rx_random(input int low, input int high);
  import "DPI-C" function int fw_make(input int unsigned record, input int unsigned hash);
  import "DPI-C" function int fw_byte(input int id, input int k);
  import "DPI-C" function int fw_expect(input int id, input int queue_number);
  import "DPI-C" function int unsigned fw_header(input int id, input int packet);
  import "DPI-C" function int fw_packet_words(input int id, input int packet);
  import "DPI-C" function int unsigned fw_word(input int id, input int packet, input int k);
  import "DPI-C" function int unsigned fw_word_mask(input int id, input int packet, input int k);
  import "DPI-C" function void fw_release(input int id);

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
  longint cycle = 0;
  always @(posedge clk) cycle++;

  // device
  logic               rst = 1'b1, flush = 1'b0;
  logic [3:0]         in_valid, in_ready, in_first, in_last;
  logic [3:0][63:0]   in_data;
  logic [127:0][4:0]  indirection;
  logic [15:0]        host_rx_limit = '0;
  logic               frame_valid, frame_ready = 1'b1, frame_sop, frame_eop;
  logic [63:0]        frame_data;
  logic [1:0]         frame_keep;
  logic [3:0][31:0]   in_stamp = '0;
  logic               time_control = 1'b0;

  rx_forward dut (.*);

  // frames, by model id
  typedef struct {
    int          port;
    logic [31:0] record;
    logic [31:0] hash;
    longint      offered;   // cycle its first beat was first offered
  } frame_t;

  frame_t frames[int];

  // indirection table with the last change of each entry
  logic [4:0] table_now[128];
  logic [4:0] table_before[128];
  longint     table_changed[128];

  always_comb
    for (int i = 0; i < 128; i++) indirection[i] = table_now[i];

  task automatic change_entry();
    int i = rx_random(0, 127);
    if (cycle - table_changed[i] < 20000) return;
    table_before[i] = table_now[i];
    table_now[i] = 5'(rx_random(0, 31));
    table_changed[i] = cycle;
  endtask

  // sources, one steering stream per port
  int     pending[4][$];      // frames to offer, in order
  int     taken[4][$];        // frames whose first beat the forwarder took
  bit     abandon = 1'b0;
  int     source_gaps = 3;    // one cycle in this many without a beat
  logic   source_valid[4], source_first[4], source_last[4];
  logic [63:0] source_data[4];

  for (genvar p = 0; p < 4; p++) begin : g_source
    assign in_valid[p] = source_valid[p];
    assign in_first[p] = source_first[p];
    assign in_last[p]  = source_last[p];
    assign in_data[p]  = source_data[p];

    initial begin
      source_valid[p] = 1'b0;
      source_first[p] = 1'b0;
      source_last[p]  = 1'b0;
      source_data[p]  = '0;
      forever begin
        @(negedge clk);
        if (pending[p].size() != 0 && !abandon) begin
          automatic int id = pending[p][0];
          automatic int words = (int'(frames[id].record[10:0]) + 7) / 8;
          automatic bit dropped = 1'b0;
          for (int beat = 0; beat <= words && !dropped; beat++) begin
            logic [63:0] word;
            if (beat == 0) begin
              word = {frames[id].hash, frames[id].record};
            end else begin
              for (int b = 0; b < 8; b++) word[8 * b +: 8] = 8'(fw_byte(id, 8 * (beat - 1) + b));
            end
            while (source_gaps != 0 && rx_random(0, source_gaps - 1) == 0 && !abandon)
              @(negedge clk);
            if (beat == 0) frames[id].offered = cycle;
            source_valid[p] = !abandon;
            source_first[p] = beat == 0;
            source_last[p]  = beat == words;
            source_data[p]  = word;
            do @(posedge clk); while (!(in_ready[p] && !rst && !flush) && !abandon);
            if (abandon) dropped = 1'b1;
            else if (beat == 0) taken[p].push_back(id);
            @(negedge clk);
            source_valid[p] = 1'b0;
            source_first[p] = 1'b0;
            source_last[p]  = 1'b0;
          end
          if (!dropped) void'(pending[p].pop_front());
        end
      end
    end
  end

  function automatic int add_frame(int port, int length);
    logic [31:0] record = '0;
    logic [31:0] hash = {16'(rx_random(0, 65535)), 16'(rx_random(0, 65535))};
    int id;
    record[10:0] = 11'(length);
    record[13:12] = 2'(port);
    record[22:16] = 7'(rx_random(0, 127));
    record[23] = rx_random(0, 4) != 0;
    id = fw_make(record, hash);
    frames[id] = '{port, record, hash, 0};
    pending[port].push_back(id);
    return id;
  endfunction

  function automatic int packets_of(int length);
    int words = 2 + (length + 3) / 4;
    return (words + 63) / 64;
  endfunction

  // host buffer credit
  int used = 0;   // packets since the last reset or flush

  function automatic bit covers(logic [15:0] limit, int used_before, int count);
    logic [15:0] gap = limit - 16'(used_before + count);
    return !gap[15];
  endfunction

  // sink
  int sink_mode = 0;   // 0 always ready, 1 random, 2 mostly stalled
  always @(negedge clk)
    case (sink_mode)
      0: frame_ready = 1'b1;
      1: frame_ready = rx_random(0, 1) == 1;
      default: frame_ready = rx_random(0, 4) == 0;
    endcase

  // output checks
  int          current = -1;     // frame being sent
  int          packet = 0;
  int          packets = 0;
  int          word = -1;        // -1 before a packet's header beat
  logic [31:0] header;
  bit          await_first = 1'b0;
  logic [15:0] limit_at_start;
  int          used_at_start;
  longint      last_output = 0;
  int          frames_done = 0;
  int          last_port = -1;
  int          skipped[4];
  bit          fairness = 1'b0;
  bit          rotation = 1'b0;

  function automatic void start_frame(logic [63:0] data);
    int port = -1;
    int id;
    int index;
    logic [4:0] queue = header[12:8];
    for (int p = 0; p < 4; p++)
      if (taken[p].size() != 0 && frames[taken[p][0]].record == data[31:0] && frames[taken[p][0]].hash == data[63:32])
        port = p;
    if (port < 0) begin
      check(1'b0, $sformatf("frame with record %h hash %h is not the next taken on any port", data[31:0], data[63:32]));
      current = -1;
      return;
    end
    id = taken[port].pop_front();
    current = id;
    packet = 0;

    // queue from INDIRECTION as it stood while the frame waited, or 0 without hash valid
    index = frames[id].hash[6:0];
    if (!frames[id].record[23])
      check(queue == 0, $sformatf("port %0d frame without hash valid went to queue %0d", port, queue));
    else
      check(queue == table_now[index] || (table_changed[index] >= frames[id].offered && queue == table_before[index]),
            $sformatf("port %0d frame: queue %0d, INDIRECTION[%0d] is %0d", port, queue, index, table_now[index]));
    packets = fw_expect(id, queue);
    check(packets == packets_of(int'(frames[id].record[10:0])), "packet count of the model");

    // credit covers every packet of the frame
    check(covers(limit_at_start, used_at_start, packets),
          $sformatf("frame of %0d packets started with %0d used and a limit of %0d", packets, used_at_start,
                    limit_at_start));

    // round-robin: a waiting port is passed over at most once by each other port
    if (fairness) begin
      if (rotation && last_port >= 0)
        check(port == (last_port + 1) % 4, $sformatf("port %0d served after port %0d with all four busy", port, last_port));
      for (int p = 0; p < 4; p++)
        if (p != port && pending[p].size() != 0 && frames[pending[p][0]].offered != 0 &&
            frames[pending[p][0]].offered < cycle - 4) begin
          skipped[p]++;
          check(skipped[p] <= 4, $sformatf("port %0d passed over %0d times", p, skipped[p]));
        end
    end
    skipped[port] = 0;
    last_port = port;
  endfunction

  // the link fills in the sequence number
  function automatic bit same_header(logic [31:0] seen, logic [31:0] model);
    return {seen[31:28], seen[19:0]} == {model[31:28], model[19:0]};
  endfunction

  function automatic void compare_words(logic [63:0] data, logic [1:0] keep);
    int count = fw_packet_words(current, packet);
    int left = count - word;
    logic [31:0] mask;
    if (left <= 0) begin
      check(1'b0, $sformatf("packet %0d longer than its %0d words", packet, count));
      return;
    end
    check(keep == (left >= 2 ? 2'b11 : 2'b01), $sformatf("keep %b with %0d words left", keep, left));
    for (int half = 0; half < 2 && half < left; half++) begin
      mask = fw_word_mask(current, packet, word + half);
      if ((data[32 * half +: 32] & mask) != (fw_word(current, packet, word + half) & mask))
        check(1'b0, $sformatf("packet %0d word %0d is %h, expected %h", packet, word + half, data[32 * half +: 32],
                              fw_word(current, packet, word + half)));
    end
    word += 2;
  endfunction

  always @(posedge clk) begin
    if ((rst || flush) && in_ready != 4'b0)
      check(1'b0, $sformatf("in_ready %b during %s", in_ready, rst ? "reset" : "a flush"));

    if (rst || flush) begin
      current = -1;
      packet = 0;
      word = -1;
      await_first = 1'b0;
      last_port = -1;
      last_output = cycle;
    end else if (frame_valid && frame_ready) begin
      last_output = cycle;
      if (word < 0) begin
        // header beat
        header = frame_data[31:0];
        check(frame_sop && frame_keep == 2'b01, $sformatf("header beat with sop %b keep %b", frame_sop, frame_keep));
        check(header[31:28] == 4'hA && header[5:2] == 4'd0, $sformatf("header %h: type or reserved bits", header));
        if (current < 0) begin
          check(header[6], $sformatf("header %h: a new frame without first", header));
          await_first = 1'b1;
          limit_at_start = host_rx_limit;
          used_at_start = used;
        end else if (packet >= packets) begin
          check(1'b0, $sformatf("packet %0d of a frame of %0d packets", packet, packets));
          current = -1;
        end else begin
          check(same_header(header, fw_header(current, packet)),
                $sformatf("packet %0d header %h, expected %h", packet, header, fw_header(current, packet)));
        end
        used++;
        word = 0;
        if (frame_eop) check(1'b0, "eop on a header beat");
      end else begin
        if (frame_sop) check(1'b0, "sop on a payload beat");
        if (await_first) begin
          await_first = 1'b0;
          start_frame(frame_data);
          if (current >= 0)
            check(same_header(header, fw_header(current, 0)), $sformatf("first header %h, expected %h", header,
                                                             fw_header(current, 0)));
        end
        if (current >= 0) begin
          compare_words(frame_data, frame_keep);
          check(frame_eop == (word >= fw_packet_words(current, packet)),
                $sformatf("eop %b at word %0d of %0d", frame_eop, word, fw_packet_words(current, packet)));
        end
        if (frame_eop) begin
          word = -1;
          packet++;
          if (current >= 0 && packet == packets) begin
            fw_release(current);
            frames.delete(current);
            frames_done++;
            current = -1;
            packet = 0;
          end
        end
      end
    end
  end

  // Liveness: when every offered frame is covered, one of them must go.
  always @(posedge clk) begin
    if (!rst && !flush && current < 0) begin
      automatic bit any = 1'b0;
      automatic bit all = 1'b1;
      for (int p = 0; p < 4; p++)
        if (pending[p].size() != 0) begin
          any = 1'b1;
          if (!covers(host_rx_limit, used, packets_of(int'(frames[pending[p][0]].record[10:0])))) all = 1'b0;
        end
      if (!(any && all)) begin
        last_output = cycle;
      end else if (cycle - last_output > 3000) begin
        check(1'b0, $sformatf("no output for 3000 cycles with %0d used and a limit of %0d, in_valid %b first %b ready %b, frame_valid %b",
                              used, host_rx_limit, in_valid, in_first, in_ready, frame_valid));
        last_output = cycle;
      end
    end
  end

  // waits
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain(int limit_cycles = 400000);
    int waited = 0;
    while ((pending[0].size() + pending[1].size() + pending[2].size() + pending[3].size() != 0 || current >= 0)
           && waited < limit_cycles) begin
      @(negedge clk);
      waited++;
    end
    check(waited < limit_cycles, "frames still waiting at the end of a phase");
    cycles(10);
  endtask

  // keep the limit far ahead, as a host with plenty of buffers
  bit ample = 1'b0;
  always @(negedge clk)
    if (ample && cycle % 64 == 0)
      host_rx_limit = 16'(used + 20000);

  task automatic interrupt(bit use_reset);
    abandon = 1'b1;
    ample = 1'b0;
    if (use_reset) rst = 1'b1;
    else flush = 1'b1;
    host_rx_limit = '0;
    cycles(use_reset ? 6 : 64);
    for (int p = 0; p < 4; p++) begin
      pending[p].delete();
      taken[p].delete();
    end
    used = 0;
    rst = 1'b0;
    flush = 1'b0;
    cycles(2);
    abandon = 1'b0;
  endtask

  int lengths[] = '{60, 61, 62, 63, 64, 65, 66, 67, 68, 69, 70, 71, 72, 73, 74, 75, 244, 245, 246, 247,
                    248, 249, 250, 251, 252, 253, 500, 501, 502, 503, 504, 505, 506, 507, 508, 509, 1009,
                    1010, 1011, 1012, 1013, 1014, 1015, 1016, 1017, 1018, 1511, 1512, 1513, 1514, 1515, 1516,
                    1517, 1518};

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'(rx_setup(seed, 0));
    for (int i = 0; i < 128; i++) begin
      table_now[i] = 5'(rx_random(0, 31));
      table_before[i] = table_now[i];
      table_changed[i] = -100000;
    end

    // frames offered through reset and in the first cycle after it
    for (int p = 0; p < 4; p++) void'(add_frame(p, rx_random(60, 300)));
    cycles(8);
    ample = 1'b1;
    rst = 1'b0;
    drain();

    // every length mod 8 and each packet boundary, on all four ports, round-robin
    fork
      forever begin
        cycles(rx_random(50, 400));
        change_entry();
      end
    join_none
    fairness = 1'b1;
    for (int mode = 0; mode < 3; mode++) begin
      sink_mode = mode;
      source_gaps = mode == 0 ? 0 : 3;
      foreach (lengths[i]) void'(add_frame((i + mode) % 4, lengths[i]));
      for (int n = 0; n < 30; n++) void'(add_frame(n % 4, rx_random(60, 1518)));
      drain();
    end

    // all four busy: strict rotation
    source_gaps = 0;
    sink_mode = 1;
    for (int n = 0; n < 120; n++) void'(add_frame(n % 4, rx_random(60, 400)));
    cycles(100);
    rotation = 1'b1;
    while (pending[0].size() > 3 && pending[1].size() > 3 && pending[2].size() > 3 && pending[3].size() > 3)
      @(negedge clk);
    rotation = 1'b0;
    drain();
    fairness = 1'b0;

    // a frame waits until the credit covers all of its packets
    ample = 1'b0;
    sink_mode = 0;
    host_rx_limit = 16'(used + 5);
    void'(add_frame(2, 1518));
    cycles(600);
    check(current < 0 && pending[2].size() == 1, "a six-packet frame started on a credit of five");
    host_rx_limit = 16'(used + 6);
    drain(2000);

    // tight credit, raised a little at a time
    sink_mode = 1;
    for (int n = 0; n < 80; n++) void'(add_frame(rx_random(0, 3), rx_random(0, 2) ? rx_random(60, 300) : rx_random(60, 1518)));
    while (pending[0].size() + pending[1].size() + pending[2].size() + pending[3].size() != 0) begin
      cycles(rx_random(20, 200));
      host_rx_limit = host_rx_limit + 16'(rx_random(1, 3));
    end
    host_rx_limit = 16'(used + 100);
    drain();

    // up to the 16-bit wrap of the count with one-packet frames, then tight credit across it
    sink_mode = 0;
    source_gaps = 0;
    ample = 1'b1;
    while (used < 65536 - 300) begin
      for (int p = 0; p < 4; p++)
        if (pending[p].size() < 4) void'(add_frame(p, 60));
      @(negedge clk);
    end
    drain();
    ample = 1'b0;
    host_rx_limit = 16'(used + 2);
    sink_mode = 1;
    while (used < 65536 + 300) begin
      for (int p = 0; p < 4; p++)
        if (pending[p].size() < 2) void'(add_frame(p, rx_random(0, 3) ? rx_random(60, 250) : rx_random(60, 1518)));
      cycles(rx_random(10, 60));
      if (!covers(host_rx_limit, used, 6)) host_rx_limit = host_rx_limit + 16'(rx_random(1, 4));
    end
    host_rx_limit = 16'(used + 50);
    drain();
    check(used > 65536, $sformatf("the count reached only %0d", used));

    // flush in mid-frame: the frame is dropped and the count of buffers used restarts at zero
    ample = 1'b1;
    sink_mode = 0;
    void'(add_frame(0, 1518));
    for (int p = 1; p < 4; p++) void'(add_frame(p, 900));
    while (!(current >= 0 && packet >= 2)) @(negedge clk);
    interrupt(1'b0);
    void'(add_frame(1, 60));
    cycles(400);
    check(current < 0 && pending[1].size() == 1, "a frame started after a flush with a limit of zero");
    host_rx_limit = 16'd1;
    drain(3000);
    void'(add_frame(2, 300));
    cycles(400);
    check(current < 0 && pending[2].size() == 1, "a two-packet frame started with one buffer left after a flush");
    host_rx_limit = 16'd3;
    drain(3000);

    // reset in mid-traffic, then the same from a count of zero
    ample = 1'b1;
    sink_mode = 1;
    for (int n = 0; n < 12; n++) void'(add_frame(n % 4, rx_random(60, 1518)));
    cycles(rx_random(300, 900));
    interrupt(1'b1);
    host_rx_limit = 16'd2;
    void'(add_frame(3, 1000));
    cycles(400);
    check(current < 0 && pending[3].size() == 1, "a four-packet frame started on two buffers after a reset");
    host_rx_limit = 16'd4;
    drain(5000);
    ample = 1'b1;
    for (int n = 0; n < 20; n++) void'(add_frame(n % 4, rx_random(60, 1518)));
    drain();

    $display("%0d frames checked, %0d packets counted since the last reset", frames_done, used);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "forward_tb failed");
    $finish;
  end

  initial begin
    #60_000_000_000;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "forward_tb timed out");
  end

endmodule
