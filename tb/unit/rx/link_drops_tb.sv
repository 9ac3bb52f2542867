// rx_link_drops: frames taken from the ports and packets passing to the link, against per-frame bookkeeping
`timescale 1ps/1ps
module link_drops_tb;

  import antwren_pkg::*;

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
  logic        rst = 1'b1;
  logic        up = 1'b0;
  logic [3:0]  port_last = '0;
  logic        txp_valid = 1'b0, txp_ready = 1'b0, txp_sop = 1'b0, txp_eop = 1'b0;
  logic [31:0] txp_word = '0;
  logic [3:0]  drop;

  rx_link_drops dut (.*);

  // A frame is handed over when its last word leaves the port, and passed
  // when the last beat of its last packet is taken while the link is up.
  typedef struct {
    int port;
    int packets;
    bit handed;
    bit passed;
  } frame_t;

  frame_t frames[$];            // in link order, since the last flush
  int     queued = 0;           // frames whose packets are in the beat queue

  typedef struct {
    logic [31:0] word;
    bit          sop;
    bit          eop;
    int          frame;         // index into frames for the last beat of a frame, else -1
  } beat_t;

  beat_t beats[$];

  function automatic logic [31:0] header(logic [3:0] kind, int words, bit first, bit last);
    link_header_t h = '0;
    h.kind  = kind;
    h.words = 7'(words);
    h.queue = queue_t'($urandom_range(0, 31));
    h.first = first;
    h.last  = last;
    return h;
  endfunction

  // Payload words are random, and a third of them look like frame headers,
  // which only a decoder that ignores non-header beats gets right.
  function automatic logic [31:0] noise();
    logic [31:0] word = $urandom;
    if ($urandom_range(0, 2) == 0)
      word[31:28] = PKT_RX_FRAME;
    return word;
  endfunction

  function automatic void add_short_packet();
    beat_t b;
    b = '{header($urandom_range(0, 1) ? PKT_COMPLETION : PKT_READ_RESPONSE, 2, 1'b0, 1'b0), 1'b1, 1'b0, -1};
    beats.push_back(b);
    b = '{noise(), 1'b0, 1'b1, -1};
    beats.push_back(b);
  endfunction

  function automatic void add_frame_packets(int index);
    for (int k = 0; k < frames[index].packets; k++) begin
      int data_beats = $urandom_range(k == 0 ? 1 : 2, 6);
      bit last = k == frames[index].packets - 1;
      beat_t b;
      b = '{header(PKT_RX_FRAME, 2 * data_beats, k == 0, last), 1'b1, 1'b0, -1};
      beats.push_back(b);
      for (int i = 0; i < data_beats; i++) begin
        logic [31:0] word = noise();
        if (k == 0 && i == 0)
          word[13:12] = 2'(frames[index].port);
        b = '{word, 1'b0, i == data_beats - 1, (last && i == data_beats - 1) ? index : -1};
        beats.push_back(b);
      end
      if ($urandom_range(0, 3) == 0)
        add_short_packet();
    end
  endfunction

  // keep a few frames ahead of the link, so several of one port can be inside
  function automatic void generate_traffic();
    while (frames.size() < queued + 6) begin
      frame_t f = '{$urandom_range(0, 3), $urandom_range(1, 3), 1'b0, 1'b0};
      frames.push_back(f);
    end
    while (beats.size() < 8 && queued < frames.size()) begin
      if ($urandom_range(0, 3) == 0)
        add_short_packet();
      add_frame_packets(queued);
      queued++;
    end
  endfunction

  // the oldest frame of a port that is not yet handed over
  function automatic int next_of_port(int port);
    foreach (frames[i])
      if (frames[i].port == port && !frames[i].handed)
        return i;
    return -1;
  endfunction

  int drops_seen[4];
  int drops_expected[4];
  int drops_total = 0;
  int outages = 0;
  int frames_passed = 0;
  int most_waiting = 0;

  always @(posedge clk)
    if (!rst)
      for (int p = 0; p < 4; p++)
        if (drop[p]) begin
          check(!up, $sformatf("port %0d drop while the link is up", p));
          drops_seen[p]++;
        end

  // One cycle of traffic: handovers and at most one beat to the link. Inputs
  // change only at the falling edge.
  task automatic cycle(bit link_up, bit handovers, bit link_beats);
    @(negedge clk);
    up = link_up;
    port_last = '0;
    if (handovers)
      for (int p = 0; p < 4; p++) begin
        int i = next_of_port(p);
        if (i >= 0 && $urandom_range(0, 3) == 0) begin
          frames[i].handed = 1'b1;
          port_last[p] = 1'b1;
        end
      end

    // the last beat of a frame waits until its last word has left the port
    txp_valid = link_beats && beats.size() != 0 && $urandom_range(0, 4) != 0
                && (beats[0].frame < 0 || frames[beats[0].frame].handed);
    txp_ready = $urandom_range(0, 3) != 0;
    if (beats.size() != 0) begin
      txp_word = beats[0].word;
      txp_sop  = beats[0].sop;
      txp_eop  = beats[0].eop;
    end

    @(posedge clk);
    if (txp_valid && txp_ready) begin
      if (beats[0].frame >= 0 && link_up) begin
        frames[beats[0].frame].passed = 1'b1;
        frames_passed++;
      end
      void'(beats.pop_front());
    end
  endtask

  // The link goes down: frames taken from their port and not passed are
  // dropped in the core, and the flush then clears everything behind them.
  task automatic outage(int traffic_cycles);
    int waiting [4] = '{0, 0, 0, 0};
    repeat (traffic_cycles) begin
      generate_traffic();
      cycle(1'b1, 1'b1, 1'b1);
    end

    foreach (frames[i])
      if (frames[i].handed && !frames[i].passed)
        waiting[frames[i].port]++;
    foreach (waiting[p])
      if (waiting[p] > most_waiting)
        most_waiting = waiting[p];

    // A beat taken in the first cycle down does not count as passed, and the
    // ports can hand over words in that cycle and the next.
    cycle(1'b0, 1'b1, 1'b1);
    cycle(1'b0, 1'b1, 1'b0);
    @(negedge clk);
    port_last = '0;
    txp_valid = 1'b0;
    foreach (frames[i])
      if (frames[i].handed && !frames[i].passed)
        drops_expected[frames[i].port]++;
    repeat (60) @(posedge clk);

    for (int p = 0; p < 4; p++) begin
      check(drops_seen[p] == drops_expected[p],
            $sformatf("outage %0d: port %0d dropped %0d frames, expected %0d", outages, p,
                      drops_seen[p], drops_expected[p]));
      drops_total += drops_seen[p];
      drops_seen[p] = 0;
      drops_expected[p] = 0;
    end
    outages++;

    frames.delete();
    beats.delete();
    queued = 0;
    @(negedge clk);
    up = 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    up = 1'b1;

    // link lost at every distance from the last handover, then at random
    for (int traffic_cycles = 0; traffic_cycles < 40; traffic_cycles++)
      outage(traffic_cycles);
    for (int n = 0; n < 300; n++)
      outage($urandom_range(20, 600));

    // nothing is reported after the count is back at zero
    repeat (200) begin
      generate_traffic();
      cycle(1'b1, 1'b1, 1'b1);
    end
    foreach (drops_seen[p])
      check(drops_seen[p] == 0, $sformatf("port %0d dropped a frame with the link up", p));

    check(most_waiting >= 3, $sformatf("at most %0d frames of one port inside at an outage", most_waiting));
    $display("%0d outages, %0d frames dropped, %0d passed, at most %0d of one port inside",
             outages, drops_total, frames_passed, most_waiting);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2s;
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
