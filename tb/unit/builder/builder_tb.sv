// Header builder testbench: staged headers against the segment model, loads, releases and rate
module builder_tb;
  import antwren_pkg::*;

  parameter bit VARIANT_B = 1'b0;
  parameter int LATENCY   = 7;
  localparam bit COUNT_PAYLOAD_REFS = 1'b0;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic flush = 1'b0;
  always #5 clk = !clk;

  logic         job_valid = 1'b0;
  logic         job_ready;
  builder_job_t job;
  logic         rd_valid, rd_accept;
  cell_t        rd_cell;
  logic [4:0]   rd_word;
  logic         rdr_valid;
  logic [63:0]  rdr_data;
  logic [7:0]   rdr_parity_ok;
  cell_t        rdr_next;
  logic         rel_valid;
  logic         rel_ready = 1'b0;
  cell_t        rel_cell;
  logic         gjob_valid;
  logic         gjob_ready = 1'b0;
  gather_job_t  gjob;
  logic [5:0]   stage_rd_addr = '0;
  logic [63:0]  stage_rd_data;
  logic         stage_free = 1'b0;
  logic         ev_template_parity;

  header_builder #(.VARIANT_B(VARIANT_B)) dut (.*);

  cell_store_model #(.LATENCY(LATENCY)) store (
    .clk, .rst, .rd_valid, .rd_accept, .rd_cell, .rd_word,
    .rdr_valid, .rdr_data, .rdr_parity_ok, .rdr_next
  );

  `include "send_library.svh"

  plan_t       fed[$];
  gather_job_t received[$];
  longint      cycle;
  longint      handoff[$];
  int          template_events, expected_template_events;
  int          ready_percent = 100;
  int          hold_max = 0;
  int          checked_headers;
  bit          saw_forced_ffff;
  bit          saw_forced_datagram_ffff;

  logic job_taken;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    job_taken  <= job_valid && job_ready;
    gjob_ready <= !rst && int'($urandom_range(99)) < ready_percent;
    rel_ready  <= !rst && int'($urandom_range(99)) < ready_percent;
    if (!rst) begin
      if (gjob_valid && gjob_ready) begin
        received.push_back(gjob);
        handoff.push_back(cycle);
      end
      if (rel_valid && rel_ready)
        count_release(rel_cell, "builder");
      if (ev_template_parity)
        template_events++;
    end
  end

  // Everything driven from initial blocks changes at the falling edge, where
  // the unit's ready outputs also hold their value for the next rising edge.
  initial begin
    forever begin
      @(negedge clk);
      if (plan.size() != 0 && !rst) begin
        plan_t p;
        p          = plan.pop_front();
        job       <= p.job;
        job_valid <= 1'b1;
        do @(negedge clk); while (!job_taken);
        job_valid <= 1'b0;
        fed.push_back(p);
        if (int'($urandom_range(99)) >= ready_percent)
          repeat (int'($urandom_range(20))) @(negedge clk);
      end
    end
  end

  task automatic read_stage(input logic stage, input int words, output logic [63:0] lines [32]);
    for (int w = 0; w < words; w++) begin
      stage_rd_addr <= {stage, 5'(w)};
      @(negedge clk);
      lines[w] = stage_rd_data;
    end
  endtask

  // staged header checks, one job at a time in order
  initial begin
    forever begin
      gather_job_t g;
      plan_t       p;
      Send         s;
      @(negedge clk);
      if (received.size() == 0)
        continue;
      g = received.pop_front();
      if (fed.size() == 0) begin
        fail("gather job with no job fed");
        continue;
      end
      p = fed.pop_front();
      s = sends_by_id[p.send_id];

      if (g.segment != p.job.segment)
        fail($sformatf("send %0d segment %0d: segment record changed", s.id, p.segment));
      if (g.queue != queue_t'(s.queue) || g.cookie != 16'(s.cookie))
        fail($sformatf("send %0d segment %0d: queue or cookie wrong", s.id, p.segment));
      if (g.release_only != (outcome(s, p.segment) == OUT_NONE))
        fail($sformatf("send %0d segment %0d: release_only %0d", s.id, p.segment, g.release_only));
      if (g.stamp != (s.stamp && p.job.segment.first) || g.epoch != s.epoch)
        fail($sformatf("send %0d segment %0d: stamp %0b epoch %0b", s.id, p.segment, g.stamp,
                       g.epoch));
      if (g.status != completion(s).status)
        fail($sformatf("send %0d segment %0d: status %0d, expected %0d", s.id, p.segment,
                       g.status, completion(s).status));

      if (!g.release_only) begin
        logic [63:0] lines [32];
        logic [63:0] again [32];
        int          words;
        if (g.header_len != 9'(s.template_length))
          fail($sformatf("send %0d: header length %0d", s.id, g.header_len));
        void'(sm_build(s.id, p.segment));
        words = (s.template_length + 7) / 8;
        read_stage(g.stage, words, lines);
        for (int i = 0; i < s.template_length; i++)
          if (lines[i / 8][8 * (i % 8) +: 8] != 8'(sm_frame_byte(i)))
            fail($sformatf("send %0d segment %0d: header byte %0d is %02x, expected %02x",
                           s.id, p.segment, i, lines[i / 8][8 * (i % 8) +: 8], sm_frame_byte(i)));
        if (s.tunnel && p.segment == 0 && sm_frame_byte(s.outer_l4 + 6) == 'hFF &&
            sm_frame_byte(s.outer_l4 + 7) == 'hFF)
          saw_forced_ffff = 1'b1;
        if (s.udp && p.segment == 0 && sm_frame_byte(s.l4 + 6) == 'hFF && sm_frame_byte(s.l4 + 7) == 'hFF)
          saw_forced_datagram_ffff = 1'b1;
        checked_headers++;

        // the stage must stay as written until it is freed
        repeat (int'($urandom_range(hold_max))) @(negedge clk);
        read_stage(g.stage, words, again);
        for (int w = 0; w < words; w++)
          if (again[w] != lines[w])
            fail($sformatf("send %0d segment %0d: stage %0d word %0d changed before its release",
                           s.id, p.segment, g.stage, w));
        stage_free <= 1'b1;
        @(negedge clk);
        stage_free <= 1'b0;
      end
    end
  end

  task automatic wait_idle(input string phase);
    int quiet = 0;
    int waited = 0;
    while (quiet < 50) begin
      @(negedge clk);
      waited++;
      if (plan.size() == 0 && fed.size() == 0 && received.size() == 0 && !job_valid &&
          !gjob_valid && !rel_valid)
        quiet++;
      else
        quiet = 0;
      if (waited > 200000) begin
        fail($sformatf("%s: no progress, %0d jobs left", phase, plan.size() + fed.size()));
        $fatal(1, "FAIL builder_tb");
      end
    end
    if (cells_held() != 0)
      fail($sformatf("%s: %0d template references never released", phase, cells_held()));
    if (template_events != expected_template_events)
      fail($sformatf("%s: %0d template parity events, expected %0d", phase, template_events,
                     expected_template_events));
    $display("%0t %s done, %0d headers checked, %0d errors", $time, phase, checked_headers, errors);
  endtask

  initial begin
    Send batch[$];
    Send s;
    int  queue;
    template_max = VARIANT_B ? TEMPLATE_MAX_B : TEMPLATE_MAX_A;
    reset_cells();
    repeat (4) @(negedge clk);
    rst <= 1'b0;
    repeat (4) @(negedge clk);

    // fixed layouts: shortest template, longest, odd offsets and lengths
    batch.delete();
    batch.push_back(make_send(0, 1'b0, 54, 14, 34, 0, 0, 3000, 1460));
    batch.push_back(make_send(1, 1'b0, template_max, 15, 37, 0, 0, 1001, 333));
    batch.push_back(make_send(2, 1'b0, 75, 17, 38, 0, 0, 777, 257));
    batch.push_back(make_send(3, 1'b0, 67, 18, 41, 0, 0, 256, 256));
    if (VARIANT_B) begin
      batch.push_back(make_send(4, 1'b1, 104, 50, 70, 14, 34, 2900, 1400));
      batch.push_back(make_send(5, 1'b1, 256, 57, 81, 15, 36, 1500, 311));
      batch.push_back(make_send(6, 1'b1, 131, 53, 74, 17, 37, 999, 256));
      batch.push_back(make_send(7, 1'b0, 256, 15, 35, 0, 0, 1200, 401));
    end
    schedule(batch);
    wait_idle("fixed layouts");

    // random layouts on several queues, with stalls everywhere
    ready_percent = 60;
    hold_max      = 30;
    batch.delete();
    reset_cells();
    for (int i = 0; i < 24; i++)
      batch.push_back(random_send(i % 10, VARIANT_B && i % 3 != 0, 3));
    schedule(batch);
    wait_idle("random layouts");
    reset_cells();

    // template parity: the whole send goes release-only, the cell is still freed once
    batch.delete();
    for (int i = 0; i < 6; i++) begin
      s = random_send(i, VARIANT_B && i % 2 == 1, 3);
      if (i % 3 == 1) begin
        flip_template(s);
        expected_template_events++;
      end
      batch.push_back(s);
    end
    schedule(batch);
    wait_idle("template parity");

    // invalid sends pass straight through
    batch.delete();
    batch.push_back(invalid_send(3, STATUS_INVALID));
    batch.push_back(random_send(4, 1'b0, 2));
    batch.push_back(invalid_send(5, STATUS_QUEUE_DISABLED));
    batch.push_back(invalid_send(6, 4'd5));
    schedule(batch);
    wait_idle("invalid sends");
    reset_cells();

    // UDP sends: the shortest template, odd T - l4, a zero field, a computed
    // zero sent as 0xFFFF, and TCP sends after UDP ones on the same queues
    batch.delete();
    batch.push_back(make_send(0, 1'b0, 42, 14, 34, 0, 0, 3000, 1460, 1'b0, 1'b1));
    batch.push_back(make_send(1, 1'b0, 43, 14, 34, 0, 0, 1001, 333, 1'b0, 1'b1));
    batch.push_back(make_send(2, 1'b0, 61, 17, 38, 0, 0, 777, 257, 1'b0, 1'b1, 1'b1));
    batch.push_back(make_send(3, 1'b0, template_max, 15, 35, 0, 0, 1200, 401, 1'b0, 1'b1));
    batch.push_back(make_send(4, 1'b0, 42, 13, 33, 0, 0, 300, 256, 1'b0, 1'b1));
    s = make_send(5, 1'b0, 50, 14, 34, 0, 0, 700, 700, 1'b0, 1'b1);
    if (sm_force_datagram_zero(s.id) < 0)
      fail("could not force a zero UDP checksum");
    batch.push_back(s);
    s = make_send(6, 1'b0, 45, 13, 33, 0, 0, 701, 701, 1'b0, 1'b1);
    if (sm_force_datagram_zero(s.id) < 0)
      fail("could not force a zero UDP checksum");
    batch.push_back(s);
    batch.push_back(make_send(0, 1'b0, 54, 14, 34, 0, 0, 2000, 600));
    batch.push_back(make_send(2, 1'b0, 61, 17, 38, 0, 0, 777, 257));
    if (VARIANT_B) begin
      batch.push_back(make_send(7, 1'b1, 100, 50, 70, 14, 34, 2900, 1400, 1'b0, 1'b1));
      batch.push_back(make_send(8, 1'b1, 93, 50, 70, 14, 34, 2000, 700, 1'b1, 1'b1));
      batch.push_back(make_send(9, 1'b1, 131, 53, 74, 17, 37, 999, 256, 1'b0, 1'b1, 1'b1));
      batch.push_back(make_send(10, 1'b1, 256, 57, 81, 15, 36, 1500, 311, 1'b0, 1'b1));
      s = make_send(11, 1'b1, 120, 50, 70, 14, 34, 700, 700, 1'b0, 1'b1);
      if (sm_force_datagram_zero(s.id) < 0)
        fail("could not force a zero UDP checksum");
      batch.push_back(s);
      s = make_send(12, 1'b1, 122, 51, 71, 15, 35, 701, 701, 1'b0, 1'b1);
      if (sm_force_udp_zero(s.id) < 0)
        fail("no room to force a zero UDP checksum");
      batch.push_back(s);
      batch.push_back(make_send(7, 1'b1, 104, 50, 70, 14, 34, 1000, 400));
    end
    schedule(batch);
    wait_idle("UDP layouts");
    if (!saw_forced_datagram_ffff)
      fail("the forced zero UDP checksum of a UDP send was never seen as 0xFFFF");
    reset_cells();

    // random UDP and TCP layouts on the same queues
    batch.delete();
    for (int i = 0; i < 24; i++)
      batch.push_back(random_send(i % 10, VARIANT_B && i % 3 != 0, 3, 1'b0, i % 2 == 0));
    schedule(batch);
    wait_idle("random UDP layouts");
    reset_cells();

    if (VARIANT_B) begin
      // outer UDP: a zero field stays zero, a computed zero is sent as 0xFFFF
      batch.delete();
      batch.push_back(random_send(0, 1'b1, 3, 1'b1));
      s = make_send(1, 1'b1, 120, 50, 70, 14, 34, 700, 700);
      if (sm_force_udp_zero(s.id) < 0)
        fail("no room to force a zero UDP checksum");
      batch.push_back(s);
      s = make_send(2, 1'b1, 122, 51, 71, 15, 35, 701, 701);
      if (sm_force_udp_zero(s.id) < 0)
        fail("no room to force a zero UDP checksum");
      batch.push_back(s);
      schedule(batch);
      wait_idle("outer UDP zero");
      if (!saw_forced_ffff)
        fail("the forced zero UDP checksum was never seen as 0xFFFF");
      reset_cells();
    end

    // plain frames: templates from 14 bytes to the slot size, none patched,
    // beside segmented sends that reuse their slots, some of them stamped
    batch.delete();
    batch.push_back(make_plain(0, 14, 28, 1'b1));
    batch.push_back(make_plain(1, 15, 1503));
    batch.push_back(make_plain(2, template_max, FRAME_MAX - template_max, 1'b1));
    batch.push_back(make_send(0, 1'b0, 54, 14, 34, 0, 0, 3000, 1460));
    batch.push_back(make_plain(3, 61, 1));
    s = make_send(1, 1'b0, 75, 17, 38, 0, 0, 777, 257);
    s.stamp = 1'b1;
    s.epoch = 1'b1;
    batch.push_back(s);
    batch.push_back(make_plain(1, 42, 600, 1'b1));
    s = make_plain(4, 77, 300, 1'b1);
    flip_template(s);
    expected_template_events++;
    batch.push_back(s);
    s = invalid_send(5, 4'd5);
    s.stamp = 1'b1;
    batch.push_back(s);
    for (int i = 0; i < 12; i++) begin
      int length;
      length = 14 + int'($urandom_range(template_max - 14));
      batch.push_back(make_plain(i % 6, length, 1 + int'($urandom_range(FRAME_MAX - length - 1)),
                                 1'($urandom_range(1))));
    end
    schedule(batch);
    wait_idle("plain frames");
    reset_cells();

    // rate: back-to-back shortest segments behind the longest template
    ready_percent = 100;
    hold_max      = 0;
    batch.delete();
    if (VARIANT_B)
      batch.push_back(make_send(0, 1'b1, 256, 57, 81, 15, 36, 256 * 24, 256));
    else
      batch.push_back(make_send(0, 1'b0, 128, 15, 35, 0, 0, 256 * 24, 256));
    handoff.delete();
    schedule(batch);
    wait_idle("rate");
    begin
      longint worst;
      worst = 0;
      for (int i = 2; i < handoff.size(); i++)
        if (handoff[i] - handoff[i-1] > worst)
          worst = handoff[i] - handoff[i-1];
      $display("rate: %0d cycles at most between headers, %0d allowed", worst, 230);
      if (worst > 230 || handoff.size() != 24)
        fail("builder is slower than back-to-back shortest segments");
    end

    if (errors != 0)
      $fatal(1, "FAIL builder_tb VARIANT_B=%0d: %0d errors", VARIANT_B, errors);
    $display("PASS builder_tb VARIANT_B=%0d: %0d headers", VARIANT_B, checked_headers);
    $finish;
  end

endmodule
