// Transmit path testbench: header builder, port reader, gather and stamp return against the segment model
module gather_tb;
  import antwren_pkg::*;

  parameter bit VARIANT_B = 1'b0;
  parameter int LATENCY   = 7;
  localparam bit COUNT_PAYLOAD_REFS = 1'b1;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic flush = 1'b0;
  logic held_down = 1'b0;
  always #5 clk = !clk;

  // scheduler side
  logic         job_valid = 1'b0;
  logic         job_ready;
  builder_job_t job;

  // builder to gather
  logic         gjob_valid, gjob_ready;
  gather_job_t  gjob;
  logic [5:0]   stage_rd_addr;
  logic [63:0]  stage_rd_data;
  logic         stage_free;

  // read ports
  logic         builder_rd_valid, builder_rd_accept;
  cell_t        builder_rd_cell;
  logic [4:0]   builder_rd_word;
  logic         builder_rdr_valid;
  logic [63:0]  builder_rdr_data;
  logic [7:0]   builder_rdr_parity_ok;
  logic         gather_rd_valid, gather_rd_accept;
  cell_t        gather_rd_cell;
  logic [4:0]   gather_rd_word;
  logic         gather_rdr_valid;
  logic [63:0]  gather_rdr_data;
  logic [7:0]   gather_rdr_parity_ok;
  cell_t        gather_rdr_next;
  logic         rd_valid, rd_accept;
  cell_t        rd_cell;
  logic [4:0]   rd_word;
  logic         rdr_valid;
  logic [63:0]  rdr_data;
  logic [7:0]   rdr_parity_ok;
  cell_t        rdr_next;

  // releases, FIFO, completions, events
  logic         builder_rel_valid;
  logic         builder_rel_ready = 1'b0;
  cell_t        builder_rel_cell;
  logic         gather_rel_valid;
  logic         gather_rel_ready = 1'b0;
  cell_t        gather_rel_cell;
  logic         fifo_wr_valid;
  logic         fifo_wr_ready = 1'b0;
  logic [63:0]  fifo_wr_data;
  logic         fifo_commit;
  logic [10:0]  fifo_commit_len;
  logic         fifo_discard;
  stamp_request_t fifo_commit_request;
  logic         cpl_valid;
  logic         cpl_ready = 1'b0;
  completion_t  cpl;
  logic         ev_template_parity, ev_payload_parity, ev_tx_down_drop;

  header_builder #(.VARIANT_B(VARIANT_B)) builder (
    .clk, .rst, .flush, .job_valid, .job_ready, .job,
    .rd_valid(builder_rd_valid), .rd_accept(builder_rd_accept), .rd_cell(builder_rd_cell),
    .rd_word(builder_rd_word), .rdr_valid(builder_rdr_valid), .rdr_data(builder_rdr_data),
    .rdr_parity_ok(builder_rdr_parity_ok),
    .rel_valid(builder_rel_valid), .rel_ready(builder_rel_ready), .rel_cell(builder_rel_cell),
    .gjob_valid, .gjob_ready, .gjob, .stage_rd_addr, .stage_rd_data, .stage_free,
    .ev_template_parity
  );

  port_reader reader (
    .clk, .rst,
    .builder_rd_valid, .builder_rd_accept, .builder_rd_cell, .builder_rd_word,
    .builder_rdr_valid, .builder_rdr_data, .builder_rdr_parity_ok,
    .gather_rd_valid, .gather_rd_accept, .gather_rd_cell, .gather_rd_word,
    .gather_rdr_valid, .gather_rdr_data, .gather_rdr_parity_ok, .gather_rdr_next,
    .rd_valid, .rd_accept, .rd_cell, .rd_word, .rdr_valid, .rdr_data, .rdr_parity_ok, .rdr_next
  );

  gather gather_unit (
    .clk, .rst, .flush, .held_down, .gjob_valid, .gjob_ready, .gjob, .stage_rd_addr, .stage_rd_data,
    .stage_free,
    .rd_valid(gather_rd_valid), .rd_accept(gather_rd_accept), .rd_cell(gather_rd_cell),
    .rd_word(gather_rd_word), .rdr_valid(gather_rdr_valid), .rdr_data(gather_rdr_data),
    .rdr_parity_ok(gather_rdr_parity_ok), .rdr_next(gather_rdr_next),
    .rel_valid(gather_rel_valid), .rel_ready(gather_rel_ready), .rel_cell(gather_rel_cell),
    .fifo_wr_valid, .fifo_wr_ready, .fifo_wr_data, .fifo_commit, .fifo_commit_len,
    .fifo_commit_request, .fifo_discard,
    .stamp_room, .stamp_miss_valid, .stamp_miss_ready, .stamp_miss,
    .cpl_valid, .cpl_ready, .cpl, .ev_payload_parity, .ev_tx_down_drop
  );

  // transmit stamps: the transmit FIFO and the port are a model, stamp_return is real
  logic           epoch;
  logic           stamp_room, stamp_stale, stamp_miss_valid, stamp_miss_ready;
  stamp_request_t stamp_miss;
  logic           port_valid = 1'b0;
  logic           port_ready;
  tx_stamp_t      port_stamp;
  logic           record_valid;
  logic           record_ready = 1'b0;
  stamp_record_t  record;

  stamp_return stamps (
    .clk, .rst, .flush, .epoch,
    .commit (fifo_commit && fifo_commit_request.stamp), .commit_epoch (fifo_commit_request.epoch),
    .room (stamp_room), .stale (stamp_stale),
    .miss_valid (stamp_miss_valid), .miss_ready (stamp_miss_ready), .miss (stamp_miss),
    .fifo_valid (port_valid), .fifo_ready (port_ready), .fifo_stamp (port_stamp),
    .out_valid (record_valid), .out_ready (record_ready), .out (record)
  );

  cell_store_model #(.LATENCY(LATENCY)) store (
    .clk, .rst, .rd_valid, .rd_accept, .rd_cell, .rd_word,
    .rdr_valid, .rdr_data, .rdr_parity_ok, .rdr_next
  );

  `include "send_library.svh"

  typedef struct {
    int       send_id;
    int       segment;
    outcome_t outcome;
  } expect_t;

  expect_t     expected[$];
  int          expected_completions[$];   // send ids
  logic [63:0] words[$];
  longint      cycle;
  longint      commits[$];
  int          ready_percent = 100;
  // holds the gather's release stream so that its four-entry queue fills
  bit          release_hold = 1'b0;
  int          release_full_cycles = 0;

  always @(negedge clk)
    if (!rst && 3'(gather_unit.release_tail - gather_unit.release_head) == 3'd4)
      release_full_cycles++;
  int          frames_checked, discards_seen, completions_checked;
  int          template_events, payload_events;
  int          expected_template_events, expected_payload_events;
  int          down_drops, expected_down_drops;
  int          down_frames [int];         // frames of a send discarded at the held-down port
  bit          flushing;

  // Stamps: each committed stamped frame waits frame_delay cycles in the
  // transmit FIFO model, then its stamp enters a port FIFO model of
  // STAMP_DEPTH entries, which must never overflow.
  typedef struct {
    longint    due;
    tx_stamp_t entry;
  } pending_stamp_t;

  pending_stamp_t frames_waiting[$];
  tx_stamp_t      port_fifo[$];
  bit             stamp_taken_of [int];     // send id to first frame committed
  bit             stamp_due [int];          // stamped sends still owed a stamp packet
  bit             stamp_dropped [int];      // sends of an old epoch, owed nothing
  clock_time_t    stamp_time_of [int];
  int             frame_delay = 40;
  int             stamp_hold = 0;
  int             port_fifo_peak, stamps_checked, stamps_dropped;
  int             stamped_commits;
  longint         stamp_serial;

  function automatic int send_of(input queue_t queue, input logic [15:0] cookie);
    int found = -1;
    int ids[$];
    foreach (stamp_due[id])
      ids.push_back(id);
    foreach (stamp_dropped[id])
      ids.push_back(id);
    foreach (ids[i]) begin
      Send candidate = sends_by_id[ids[i]];
      if (queue_t'(candidate.queue) == queue && 16'(candidate.cookie) == cookie)
        found = ids[i];
    end
    return found;
  endfunction

  always @(posedge clk) begin
    record_ready <= !rst && stamp_hold == 0 && int'($urandom_range(99)) < ready_percent;
    if (!rst) begin
      if (fifo_commit && fifo_commit_request.stamp) begin
        int id;
        id = send_of(fifo_commit_request.queue, fifo_commit_request.cookie);
        stamped_commits++;
        if (id < 0 || stamp_taken_of.exists(id))
          fail($sformatf("stamped commit of queue %0d cookie %04x that was not expected",
                         fifo_commit_request.queue, fifo_commit_request.cookie));
        else begin
          if (fifo_commit_request.epoch != sends_by_id[id].epoch)
            fail($sformatf("send %0d: committed with epoch %0b", id, fifo_commit_request.epoch));
          stamp_taken_of[id] = 1'b1;
          stamp_time_of[id]  = '{seconds: 48'(id), nanoseconds: 30'(stamp_serial++)};
          frames_waiting.push_back('{cycle + longint'(frame_delay),
                                    '{epoch: fifo_commit_request.epoch,
                                      queue: fifo_commit_request.queue,
                                      cookie: fifo_commit_request.cookie,
                                      taken: stamp_time_of[id]}});
        end
      end
      if (frames_waiting.size() != 0 && frames_waiting[0].due <= cycle) begin
        if (port_fifo.size() == STAMP_DEPTH)
          fail("stamp FIFO overflow: a stamp arrived with all 64 entries taken");
        else
          port_fifo.push_back(frames_waiting[0].entry);
        void'(frames_waiting.pop_front());
        if (port_fifo.size() > port_fifo_peak)
          port_fifo_peak = port_fifo.size();
      end
      if (port_valid && port_ready)
        void'(port_fifo.pop_front());

      if (record_valid && record_ready) begin
        int id;
        id = send_of(record.queue, record.cookie);
        if (id < 0 || !stamp_due.exists(id))
          fail($sformatf("stamp packet of queue %0d cookie %04x that was not expected",
                         record.queue, record.cookie));
        else begin
          if (stamp_taken_of.exists(id) != (record.status == STAMP_TAKEN))
            fail($sformatf("send %0d: stamp status %0d, first frame %s", id, record.status,
                           stamp_taken_of.exists(id) ? "committed" : "not committed"));
          else if (record.status == STAMP_TAKEN && record.taken != stamp_time_of[id])
            fail($sformatf("send %0d: stamp of another frame", id));
          else if (record.status != STAMP_TAKEN && record.taken != '0)
            fail($sformatf("send %0d: time in a status 1 stamp packet", id));
          stamp_due.delete(id);
          stamps_checked++;
        end
      end
    end
  end

  assign epoch = current_epoch;

  // the port FIFO model's head, shown a cycle after it arrives
  always @(negedge clk) begin
    port_valid <= port_fifo.size() != 0;
    if (port_fifo.size() != 0)
      port_stamp <= port_fifo[0];
  end

  // a stamped send is owed one stamp packet unless it completes with status 3 or 4
  function automatic void owe_stamp(input Send s);
    if (s.stamp && !(s.status inside {STATUS_INVALID, STATUS_QUEUE_DISABLED}))
      stamp_due[s.id] = 1'b1;
  endfunction

  logic job_taken;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    job_taken         <= job_valid && job_ready;
    fifo_wr_ready     <= !rst && int'($urandom_range(99)) < ready_percent;
    builder_rel_ready <= !rst && int'($urandom_range(99)) < ready_percent;
    gather_rel_ready  <= !rst && !release_hold && int'($urandom_range(99)) < ready_percent;
    cpl_ready         <= !rst && int'($urandom_range(99)) < ready_percent;
  end

  // transmit FIFO
  always @(posedge clk) begin
    if (!rst) begin
      if ((fifo_commit || fifo_discard) && fifo_wr_valid)
        fail("commit or discard in the same cycle as a FIFO write");
      if (fifo_wr_valid && fifo_wr_ready)
        words.push_back(fifo_wr_data);

      if (fifo_commit) begin
        if (expected.size() == 0 || expected[0].outcome != OUT_FRAME) begin
          fail("frame committed that was not expected");
          if (expected.size() != 0)
            void'(expected.pop_front());
        end else begin
          expect_t e;
          int      length;
          e      = expected.pop_front();
          length = sm_build(e.send_id, e.segment);
          if (int'(fifo_commit_len) != length)
            fail($sformatf("send %0d segment %0d: commit length %0d, expected %0d", e.send_id,
                           e.segment, fifo_commit_len, length));
          if (words.size() != (length + 7) / 8)
            fail($sformatf("send %0d segment %0d: %0d words written for %0d bytes", e.send_id,
                           e.segment, words.size(), length));
          else
            for (int i = 0; i < length; i++)
              if (words[i / 8][8 * (i % 8) +: 8] != 8'(sm_frame_byte(i))) begin
                fail($sformatf("send %0d segment %0d: frame byte %0d is %02x, expected %02x",
                               e.send_id, e.segment, i, words[i / 8][8 * (i % 8) +: 8],
                               sm_frame_byte(i)));
                break;
              end
          frames_checked++;
          commits.push_back(cycle);
        end
        words.delete();
      end

      if (fifo_discard) begin
        if (!flushing) begin
          if (expected.size() == 0 || expected[0].outcome != OUT_DISCARD)
            fail("frame discarded that was not expected");
          if (expected.size() != 0)
            void'(expected.pop_front());
          discards_seen++;
        end
        words.delete();
      end
    end
  end

  // A template read may lose at most GATHER_RUN slots in a row to the
  // gather, so it waits no more than three slots of four cycles.
  localparam int TEMPLATE_WAIT_MAX = 12;
  int template_wait, template_wait_worst;

  always @(posedge clk) begin
    if (rst || !builder_rd_valid || builder_rd_accept)
      template_wait <= 0;
    else
      template_wait <= template_wait + 1;
    if (template_wait > template_wait_worst)
      template_wait_worst <= template_wait;
  end

  // releases, completions and events
  always @(posedge clk) begin
    if (!rst) begin
      if (builder_rel_valid && builder_rel_ready)
        count_release(builder_rel_cell, "builder");
      if (gather_rel_valid && gather_rel_ready)
        count_release(gather_rel_cell, "gather");
      if (cpl_valid && cpl_ready) begin
        if (expected_completions.size() == 0)
          fail($sformatf("completion for queue %0d that was not expected", cpl.queue));
        else begin
          completion_t c;
          c = gather_completion(sends_by_id[expected_completions.pop_front()]);
          if (cpl != c)
            fail($sformatf("completion queue %0d cookie %04x status %0d frames %0d, expected queue %0d cookie %04x status %0d frames %0d",
                           cpl.queue, cpl.cookie, cpl.status, cpl.frames,
                           c.queue, c.cookie, c.status, c.frames));
          completions_checked++;
        end
      end
      if (ev_template_parity)
        template_events++;
      if (ev_payload_parity)
        payload_events++;
      if (ev_tx_down_drop)
        down_drops++;
    end
  end

  // Held down: a frame whose job the gather takes while held_down is high is
  // read, checked and released but never written. The frame of a payload
  // parity error is not counted as discarded, and the status of a parity
  // error wins over that of a held-down port.
  function automatic completion_t gather_completion(input Send s);
    completion_t c;
    int          down;
    c    = completion(s);
    down = down_frames.exists(s.id) ? down_frames[s.id] : 0;
    c.frames = c.frames - 9'(down);
    if (c.status == STATUS_OK && down != 0)
      c.status = 4'd6;
    return c;
  endfunction

  always @(posedge clk)
    if (!rst && gjob_valid && gjob_ready && held_down && !gjob.release_only) begin
      int  found, id;
      Send s;
      found = -1;
      for (int i = 0; i < expected.size() && found < 0; i++) begin
        s = sends_by_id[expected[i].send_id];
        if (16'(s.cookie) == gjob.cookie && queue_t'(s.queue) == gjob.queue &&
            expected[i].segment == int'(gjob.segment.index))
          found = i;
      end
      if (found >= 0) begin
        id = expected[found].send_id;
        if (expected[found].outcome == OUT_FRAME) begin
          expected_down_drops++;
          down_frames[id] = down_frames.exists(id) ? down_frames[id] + 1 : 1;
        end
        expected.delete(found);
      end
    end

  // held_down: 0 low, 1 high, 2 changing at random
  int held_mode = 0;

  initial forever begin
    @(negedge clk);
    if (held_mode == 2) begin
      held_down <= !held_down;
      repeat (int'($urandom_range(held_down ? 1500 : 600))) @(negedge clk);
    end else
      held_down <= held_mode == 1;
  end

  // Jobs in plan order, ready sampled at the falling edge. A lazy job writes its segment's payload only when
  // every earlier frame has left, so the lanes after it still read as
  // unwritten with bad parity.
  initial begin
    forever begin
      @(negedge clk);
      if (plan.size() != 0 && !rst && !flush) begin
        plan_t p;
        Send   s;
        bit    taken;
        p = plan[0];
        s = sends_by_id[p.send_id];
        if (p.lazy) begin
          while (expected.size() != 0 && !flush)
            @(negedge clk);
          if (flush)
            continue;
          place_segment(s, p.segment);
        end
        void'(plan.pop_front());
        job       <= p.job;
        job_valid <= 1'b1;
        do @(negedge clk); while (!job_taken && !flush);
        taken = job_taken;
        job_valid <= 1'b0;
        if (!taken)
          continue;
        if (outcome(s, p.segment) != OUT_NONE)
          expected.push_back('{p.send_id, p.segment, outcome(s, p.segment)});
        if (p.job.segment.first)
          owe_stamp(s);
        if (p.segment == s.segments - 1)
          expected_completions.push_back(s.id);
        if (int'($urandom_range(99)) >= ready_percent)
          repeat (int'($urandom_range(40))) @(negedge clk);
      end
    end
  end

  task automatic wait_idle(input string phase);
    int quiet = 0;
    int waited = 0;
    while (quiet < 100) begin
      @(negedge clk);
      waited++;
      if (plan.size() == 0 && expected.size() == 0 && expected_completions.size() == 0 &&
          !job_valid && cells_held() == 0 && stamp_due.size() == 0 && frames_waiting.size() == 0 &&
          port_fifo.size() == 0 && !record_valid)
        quiet++;
      else
        quiet = 0;
      if (waited > 400000) begin
        fail($sformatf("%s: no progress, %0d jobs, %0d frames, %0d completions, %0d cell references and %0d stamps left",
                       phase, plan.size(), expected.size(), expected_completions.size(),
                       cells_held(), stamp_due.size()));
        $fatal(1, "FAIL gather_tb VARIANT_B=%0d", VARIANT_B);
      end
    end
    if (words.size() != 0)
      fail($sformatf("%s: %0d words left uncommitted", phase, words.size()));
    if (template_events != expected_template_events || payload_events != expected_payload_events)
      fail($sformatf("%s: parity events %0d template and %0d payload, expected %0d and %0d",
                     phase, template_events, payload_events, expected_template_events,
                     expected_payload_events));
    if (down_drops != expected_down_drops)
      fail($sformatf("%s: %0d frames discarded at the held-down port, expected %0d", phase,
                     down_drops, expected_down_drops));
    if (stamp_stale)
      fail($sformatf("%s: stamps of an old epoch outstanding with none left", phase));
    $display("%0t %s done: %0d frames, %0d discards, %0d held-down discards, %0d completions, %0d stamps, %0d errors",
             $time, phase, frames_checked, discards_seen, down_drops, completions_checked,
             stamps_checked, errors);
  endtask

  // flush at a random point of the batch, then check that nothing of it remains
  task automatic flush_during(input Send batch[$], input int after);
    recycle_retired();
    schedule(batch);
    repeat (after) @(negedge clk);
    // A loss of lock starts a new epoch as the flush begins, and every
    // stamp still owed is lost with the link.
    current_epoch = !current_epoch;
    foreach (stamp_due[id])
      stamp_dropped[id] = 1'b1;
    stamp_due.delete();
    @(negedge clk);
    flush    <= 1'b1;
    flushing <= 1'b1;
    repeat (2) @(negedge clk);
    plan.delete();
    for (int c = 0; c < CELLS; c++)
      if (refs[c] != 0) begin
        retired[c] = 1'b1;
        refs[c]    = 0;
      end
    repeat (3) @(negedge clk);
    expected.delete();
    expected_completions.delete();
    flush <= 1'b0;
    @(negedge clk);
    if (words.size() != 0)
      fail($sformatf("%0d words of an unfinished frame were not discarded", words.size()));
    flushing <= 1'b0;
    // parity events from the dropped sends no longer count
    repeat (200) @(negedge clk);
    expected_template_events = template_events;
    expected_payload_events  = payload_events;
  endtask

  // wire time of a frame at 1 Gb/s with preamble, FCS and gap, in core cycles
  function automatic int wire_cycles(input int frame_length);
    return (frame_length + 24) * 8 * 9375 / 100000;
  endfunction

  task automatic rate(input string phase, input Send s, input int sends = 1,
                     input bit lowest_slot = 1'b0);
    Send    batch[$];
    longint worst = 0;
    int     frame_length = s.template_length + s.segment_size;
    batch.push_back(s);
    for (int i = 1; i < sends; i++)
      batch.push_back(make_send(i % 16, s.tunnel, s.template_length, s.l3, s.l4, s.outer_l3,
                                s.outer_l4, s.payload_length, s.segment_size));
    commits.delete();
    schedule(batch, 1'b0, lowest_slot);
    wait_idle(phase);
    for (int i = 2; i < commits.size(); i++)
      if (commits[i] - commits[i-1] > worst)
        worst = commits[i] - commits[i-1];
    $display("%s: %0d cycles at most between frames of %0d bytes, wire time %0d cycles", phase,
             worst, frame_length, wire_cycles(frame_length));
    if (worst > longint'(wire_cycles(frame_length)))
      fail($sformatf("%s: gather slower than the wire", phase));
  endtask

  initial begin
    Send batch[$];
    Send s;
    template_max = VARIANT_B ? TEMPLATE_MAX_B : TEMPLATE_MAX_A;
    reset_cells();
    repeat (4) @(negedge clk);
    rst <= 1'b0;
    repeat (4) @(negedge clk);

    // fixed layouts, odd offsets and lengths
    batch.delete();
    batch.push_back(make_send(0, 1'b0, 54, 14, 34, 0, 0, 3000, 1460));
    batch.push_back(make_send(1, 1'b0, template_max, 15, 37, 0, 0, 1001, 333));
    batch.push_back(make_send(2, 1'b0, 75, 17, 38, 0, 0, 777, 257));
    batch.push_back(make_send(3, 1'b0, 67, 18, 41, 0, 0, 256, 256));
    batch.push_back(make_send(3, 1'b0, 55, 15, 35, 0, 0, 1, 256));
    if (VARIANT_B) begin
      batch.push_back(make_send(4, 1'b1, 104, 50, 70, 14, 34, 2900, 1400));
      batch.push_back(make_send(5, 1'b1, 256, 57, 81, 15, 36, 1500, 311));
      batch.push_back(make_send(6, 1'b1, 131, 53, 74, 17, 37, 999, 256));
      batch.push_back(make_send(7, 1'b0, 256, 15, 35, 0, 0, 1200, 401));
      batch.push_back(make_send(8, 1'b1, 120, 50, 70, 14, 34, 600, 300, 1'b1));
    end
    schedule(batch);
    wait_idle("fixed layouts");

    // random layouts, two sends per queue, stalls everywhere
    ready_percent = 70;
    batch.delete();
    for (int i = 0; i < 20; i++)
      batch.push_back(random_send(i % 10, VARIANT_B && i % 3 != 0, 4));
    schedule(batch);
    wait_idle("random layouts");

    // segments that end inside a word whose other lanes are still unwritten
    batch.delete();
    batch.push_back(make_send(0, 1'b0, 54, 14, 34, 0, 0, 1500, 301));
    batch.push_back(make_send(1, VARIANT_B, VARIANT_B ? 97 : 66, VARIANT_B ? 45 : 14,
                              VARIANT_B ? 66 : 34, VARIANT_B ? 14 : 0, VARIANT_B ? 34 : 0,
                              1999, 259));
    schedule(batch, 1'b1);
    wait_idle("unwritten lanes");

    // template parity, with release-only segments that end on a cell boundary
    batch.delete();
    s = make_send(6, 1'b0, 54, 14, 34, 0, 0, 1024 + 300, 256);
    flip_template(s);
    expected_template_events++;
    batch.push_back(s);
    s = make_send(7, 1'b0, 60, 14, 34, 0, 0, 2048, 512);
    flip_template(s);
    expected_template_events++;
    batch.push_back(s);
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

    // payload parity: first, middle and last segment, then the next send of the queue
    batch.delete();
    s = make_send(0, 1'b0, 66, 15, 35, 0, 0, 5 * 300 + 77, 300);
    flip_payload(s, 2);
    batch.push_back(s);
    batch.push_back(random_send(0, 1'b0, 3));
    s = random_send(1, VARIANT_B, 4);
    flip_payload(s, 0);
    batch.push_back(s);
    s = random_send(2, 1'b0, 4);
    flip_payload(s, s.segments - 1);
    batch.push_back(s);
    batch.push_back(random_send(3, VARIANT_B, 3));
    expected_payload_events += 3;
    schedule(batch);
    wait_idle("payload parity");

    // invalid sends pass straight through
    batch.delete();
    batch.push_back(invalid_send(3, STATUS_INVALID));
    batch.push_back(random_send(3, 1'b0, 2));
    batch.push_back(invalid_send(5, STATUS_QUEUE_DISABLED));
    schedule(batch);
    wait_idle("invalid sends");

    // plain frames and stamps: the first frame of a stamped send is
    // committed with its request, and a send whose first frame never
    // leaves gets a stamp packet with status 1
    ready_percent = 70;
    batch.delete();
    batch.push_back(make_plain(0, 14, 28, 1'b1));
    batch.push_back(make_plain(1, 14, 46, 1'b1));
    batch.push_back(make_plain(2, template_max, FRAME_MAX - template_max, 1'b1));
    batch.push_back(make_plain(3, 15, 1));
    batch.push_back(make_plain(3, 61, FRAME_MAX - 61));
    s = random_send(4, VARIANT_B, 4);
    s.stamp = 1'b1;
    batch.push_back(s);
    s = make_plain(5, 42, 300, 1'b1);
    flip_template(s);
    expected_template_events++;
    batch.push_back(s);
    s = make_plain(6, 20, 700, 1'b1);
    flip_payload(s, 0);
    expected_payload_events++;
    batch.push_back(s);
    s = random_send(7, 1'b0, 4);
    s.stamp = 1'b1;
    flip_payload(s, s.segments - 1);
    expected_payload_events++;
    batch.push_back(s);
    s = invalid_send(8, 4'd5);
    s.stamp = 1'b1;
    batch.push_back(s);
    batch.push_back(invalid_send(9, STATUS_INVALID));
    for (int i = 0; i < 10; i++) begin
      int length;
      length = 14 + int'($urandom_range(template_max - 14));
      batch.push_back(make_plain(i, length, 1 + int'($urandom_range(FRAME_MAX - length - 1)),
                                 1'($urandom_range(1))));
    end
    schedule(batch);
    wait_idle("plain frames and stamps");

    // stamp FIFO room: the host link stalls while 60-byte stamped frames are
    // sent, so the gather must stop at 64 stamps outstanding and go on
    // when they drain
    ready_percent = 100;
    frame_delay   = 60;
    stamp_hold    = 1;
    stamped_commits = 0;
    port_fifo_peak  = 0;
    batch.delete();
    for (int i = 0; i < 100; i++)
      batch.push_back(make_plain(i % 16, 14, 46, 1'b1));
    schedule(batch);
    repeat (30000) @(negedge clk);
    $display("stamp room: %0d stamped frames committed while stalled, %0d at most in the port FIFO",
             stamped_commits, port_fifo_peak);
    if (stamped_commits < STAMP_DEPTH || stamped_commits > STAMP_DEPTH + 1)
      fail($sformatf("%0d stamped frames committed with the stamps stalled, expected %0d or %0d",
                     stamped_commits, STAMP_DEPTH, STAMP_DEPTH + 1));
    if (stamp_room)
      fail("stamp room shown with the FIFO full");
    stamp_hold = 0;
    wait_idle("stamp room");
    if (stamps_checked < 100)
      fail("stamps of the stalled sends missing");

    // epoch: stamps still in the transmit FIFO when the epoch changes are
    // dropped, and later sends are stamped as usual
    frame_delay = 3000;
    stamped_commits = 0;
    batch.delete();
    for (int i = 0; i < 6; i++)
      batch.push_back(make_plain(i, 14, 100 + i, 1'b1));
    schedule(batch);
    while (stamped_commits < 6)
      @(negedge clk);
    current_epoch = !current_epoch;
    foreach (stamp_due[id])
      stamp_dropped[id] = 1'b1;
    stamp_due.delete();
    repeat (2) @(negedge clk);
    if (!stamp_stale)
      fail("no stale stamps shown after the epoch changed");
    frame_delay = 40;
    batch.delete();
    for (int i = 0; i < 6; i++)
      batch.push_back(make_plain(i, 14, 60, 1'b1));
    schedule(batch);
    wait_idle("epoch");

    // held down throughout: every frame read, checked and released, none written
    held_mode = 1;
    batch.delete();
    for (int i = 0; i < 6; i++)
      batch.push_back(random_send(i, VARIANT_B && i % 2 == 0, 4));
    s = random_send(6, 1'b0, 4);
    flip_payload(s, s.segments - 1);
    expected_payload_events++;
    batch.push_back(s);
    s = random_send(7, VARIANT_B, 3);
    flip_template(s);
    expected_template_events++;
    batch.push_back(s);
    batch.push_back(invalid_send(8, STATUS_INVALID));
    batch.push_back(make_plain(9, 14, 46, 1'b1));
    batch.push_back(make_plain(10, 30, 900, 1'b1));
    schedule(batch);
    wait_idle("held down");

    // held down on and off, so that sends straddle the changes
    held_mode = 2;
    for (int round = 0; round < 3; round++) begin
      batch.delete();
      for (int i = 0; i < 10; i++) begin
        s = random_send(i, VARIANT_B && i % 3 == 0, 6);
        if (i == 4) begin
          flip_payload(s, s.segments / 2);
          expected_payload_events++;
        end
        batch.push_back(s);
      end
      schedule(batch);
      wait_idle($sformatf("held down on and off %0d", round));
    end
    held_mode = 0;
    repeat (4) @(negedge clk);

    if (VARIANT_B) begin
      batch.delete();
      batch.push_back(random_send(0, 1'b1, 3, 1'b1));
      s = make_send(1, 1'b1, 122, 51, 71, 15, 35, 701, 701);
      if (sm_force_udp_zero(s.id) < 0)
        fail("no room to force a zero UDP checksum");
      batch.push_back(s);
      schedule(batch);
      wait_idle("outer UDP zero");
    end

    // one long send beside short ones
    batch.delete();
    batch.push_back(make_send(7, VARIANT_B, VARIANT_B ? 104 : 54, VARIANT_B ? 50 : 14,
                              VARIANT_B ? 70 : 34, VARIANT_B ? 14 : 0, VARIANT_B ? 34 : 0,
                              SEND_MAX, 1460 - (VARIANT_B ? 50 : 0)));
    for (int i = 0; i < 6; i++)
      batch.push_back(random_send(i, VARIANT_B && i % 2 == 0, 3));
    schedule(batch);
    wait_idle("long send");

    // flushes in mid-traffic, each followed by clean traffic
    for (int f = 0; f < 4; f++) begin
      batch.delete();
      for (int i = 0; i < 8; i++) begin
        s = random_send(i, VARIANT_B && i % 2 == 0, 4);
        if (i == 3)
          flip_payload(s, s.segments - 1);
        s.stamp = i % 3 == 0;
        batch.push_back(s);
      end
      flush_during(batch, 200 + int'($urandom_range(4000)));
      batch.delete();
      for (int i = 0; i < 4; i++)
        batch.push_back(random_send(i + 8, VARIANT_B && i % 2 == 1, 3));
      schedule(batch);
      wait_idle($sformatf("flush %0d", f));
    end

    // release queue full: the store takes no release for 3,000 cycles while
    // sends of many cells are read, so the gather stops at each cell end
    ready_percent = 100;
    batch.delete();
    for (int i = 0; i < 4; i++)
      batch.push_back(make_send(i, 1'b0, 54, 14, 34, 0, 0, 256 * 12 + 100 * i, 1460));
    release_full_cycles = 0;
    release_hold = 1'b1;
    schedule(batch);
    repeat (3000) @(negedge clk);
    release_hold = 1'b0;
    wait_idle("release queue full");
    if (release_full_cycles < 1000)
      fail($sformatf("release queue full for %0d cycles, 1000 or more expected", release_full_cycles));

    // rates at 1 Gb/s with no stalls
    ready_percent = 100;
    rate("rate, full segments", make_send(0, 1'b0, 54, 14, 34, 0, 0, 1460 * 12, 1460));
    rate("rate, short segments", make_send(1, 1'b0, 54, 14, 34, 0, 0, 256 * 24, 256));
    if (VARIANT_B)
      rate("rate, short segments, longest template",
           make_send(2, 1'b1, 256, 57, 81, 15, 36, 256 * 24, 256));
    rate("rate, one-segment sends, longest template",
         make_send(0, VARIANT_B, template_max, 57, 81, VARIANT_B ? 15 : 0, VARIANT_B ? 36 : 0,
                   256, 256), 24);
    rate("rate, one-segment sends, longest template, one slot",
         make_send(0, VARIANT_B, template_max, 57, 81, VARIANT_B ? 15 : 0, VARIANT_B ? 36 : 0,
                   256, 256), 24, 1'b1);

    $display("template reads waited %0d cycles at most, %0d allowed", template_wait_worst,
             TEMPLATE_WAIT_MAX);
    if (template_wait_worst > TEMPLATE_WAIT_MAX)
      fail("template reads starved by the gather");

    if (errors != 0)
      $fatal(1, "FAIL gather_tb VARIANT_B=%0d: %0d errors", VARIANT_B, errors);
    $display("PASS gather_tb VARIANT_B=%0d: %0d frames, %0d discards, %0d completions",
             VARIANT_B, frames_checked, discards_seen, completions_checked);
    $finish;
  end

endmodule
