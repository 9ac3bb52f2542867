// Scheduler unit testbench: order, round-robin, open sends, slots, failed sends, flush
module scheduler_tb;
  import antwren_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic flush = 1'b0;

  always #5 clk = !clk;

  logic              send_valid = 1'b0;
  logic              send_ready;
  send_info_t        send_info = '0;
  logic [31:0]       ring_full;
  logic              segment_valid = 1'b0;
  logic              segment_ready;
  segment_t          segment = '0;
  logic [3:0]        job_valid;
  logic [3:0]        job_ready = '0;
  builder_job_t [3:0] job;

  scheduler dut (.*);

  int errors = 0;
  int jobs_seen = 0;

  task automatic fail(string what);
    errors++;
    $display("ERROR %0t: %s", $time, what);
  endtask

  // expected jobs per queue, in order
  builder_job_t expected [QUEUES][$];

  // ring entries held by the testbench's host side
  int ring_used [QUEUES];

  // template slots per port, -1 when free
  int slot_owner [PORTS][16];
  int open_slot  [QUEUES];
  int most_slots = 0;

  // log of jobs taken, per port
  builder_job_t taken [PORTS][$];

  // cells in use by segments not yet issued
  bit cell_busy [CELLS];

  int ready_chance = 8;
  bit         check_on = 1'b1;

  // first cells of driven segments, per queue in order
  cell_t cells_driven [QUEUES][$];

  function automatic bit same_job(builder_job_t a, builder_job_t b);
    a.segment.first_cell = '0;
    return a.segment == b.segment && a.send == b.send;
  endfunction

  // job consumers with random stalls
  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (job_valid[p] && job_ready[p] && !rst && !flush) begin
        automatic builder_job_t j = job[p];
        automatic int q = j.segment.queue;
        jobs_seen++;
        taken[p].push_back(j);
        if (check_on) begin
          if (j.send.port != port_t'(p))
            fail($sformatf("queue %0d job on port %0d, send port %0d", q, p, j.send.port));
          if (expected[q].size() == 0)
            fail($sformatf("queue %0d unexpected job", q));
          else begin
            automatic builder_job_t e = expected[q].pop_front();
            if (!same_job(j, e))
              fail($sformatf("queue %0d job mismatch: got index %0d cell %0d status %0d, want index %0d cell %0d status %0d",
                q, j.segment.index, j.segment.first_cell, j.send.status,
                e.segment.index, e.segment.first_cell, e.send.status));
          end
          if (j.send.status != 4'd0) begin
            if (j.load || j.segment.length != 0 || !j.segment.last || !j.segment.first)
              fail($sformatf("queue %0d failed send job is not empty", q));
            if (open_slot[q] >= 0)
              fail($sformatf("queue %0d failed send while a send is open", q));
          end else begin
            if (j.load) begin
              if (open_slot[q] >= 0)
                fail($sformatf("queue %0d second open send", q));
              if (slot_owner[p][j.slot] >= 0)
                fail($sformatf("port %0d slot %0d loaded while queue %0d holds it", p, j.slot, slot_owner[p][j.slot]));
              if (!j.segment.first)
                fail($sformatf("queue %0d load on a segment other than the first", q));
              slot_owner[p][j.slot] = q;
              open_slot[q] = j.slot;
              begin
                automatic int held = 0;
                for (int k = 0; k < 16; k++)
                  held += slot_owner[p][k] >= 0;
                if (held > most_slots)
                  most_slots = held;
              end
            end else if (open_slot[q] != int'(j.slot))
              fail($sformatf("queue %0d job in slot %0d, its send holds %0d", q, j.slot, open_slot[q]));
            if (j.segment.last) begin
              slot_owner[p][j.slot] = -1;
              open_slot[q] = -1;
            end
            if (cells_driven[q].size() == 0)
              fail($sformatf("queue %0d job for a segment never driven", q));
            else if (cells_driven[q].pop_front() != j.segment.first_cell)
              fail($sformatf("queue %0d job has first cell %0d out of order", q, j.segment.first_cell));
            cell_busy[j.segment.first_cell] = 1'b0;
          end
          if (j.segment.last)
            ring_used[q]--;
        end
      end
    end
    for (int p = 0; p < PORTS; p++)
      job_ready[p] <= ($urandom_range(15) < ready_chance);
  end

  // handshakes as seen at the clock edge
  logic send_fire = 1'b0;
  logic segment_fire = 1'b0;

  always @(posedge clk) begin
    send_fire    <= send_valid && send_ready;
    segment_fire <= segment_valid && segment_ready;
  end

  // traffic
  typedef struct {
    send_info_t info;
    segment_t   segments [$];
  } send_t;

  send_t pending_sends [$];
  segment_t pending_segments [QUEUES][$];

  function automatic send_info_t make_send(int q, int port, int status, int segs);
    send_info_t s;
    s = '0;
    s.queue = queue_t'(q);
    s.port = port_t'(port);
    s.payload_len = 17'($urandom_range(1, 65535));
    s.segment_size = 11'($urandom_range(256, 1460));
    s.template_len = 9'($urandom_range(54, 128));
    s.l3_offset = 8'd14;
    s.l4_offset = 8'd34;
    s.outer_l3_offset = 8'($urandom);
    s.outer_l4_offset = 8'($urandom);
    {s.tunnel, s.udp, s.plain, s.stamp, s.epoch} = 5'($urandom);
    s.cookie = 16'($urandom);
    s.template_cell = cell_t'($urandom);
    s.status = 4'(status);
    return s;
  endfunction

  task automatic add_send(int q, int port, int status, int segs);
    send_t s;
    builder_job_t e;
    s.info = make_send(q, port, status, segs);
    if (status != 0) begin
      e = '0;
      e.send = s.info;
      e.segment.queue = queue_t'(q);
      e.segment.first = 1'b1;
      e.segment.last = 1'b1;
      expected[q].push_back(e);
    end
    for (int k = 0; k < segs; k++) begin
      segment_t g;
      g = '0;
      g.queue = queue_t'(q);
      g.offset = 8'($urandom);
      g.length = 11'($urandom_range(1, 1460));
      g.send_offset = 17'($urandom);
      g.index = 8'(k);
      g.payload_sum = 16'($urandom);
      g.first = k == 0;
      g.last = k == segs - 1;
      s.segments.push_back(g);
      e = '0;
      e.send = s.info;
      e.segment = g;
      expected[q].push_back(e);
    end
    pending_sends.push_back(s);
  endtask

  task automatic reset_model();
    for (int q = 0; q < QUEUES; q++) begin
      expected[q].delete();
      pending_segments[q].delete();
      cells_driven[q].delete();
      ring_used[q] = 0;
      open_slot[q] = -1;
    end
    for (int p = 0; p < PORTS; p++) begin
      taken[p].delete();
      for (int s = 0; s < 16; s++)
        slot_owner[p][s] = -1;
    end
    for (int c = 0; c < CELLS; c++)
      cell_busy[c] = 1'b0;
    pending_sends.delete();
  endtask

  function automatic int free_cell();
    int c;
    for (int tries = 0; tries < 4096; tries++) begin
      c = $urandom_range(CELLS - 1);
      if (!cell_busy[c])
        return c;
    end
    return -1;
  endfunction

  // Sends go in the order they were added, each only when its queue has a ring entry.
  // A segment goes only after its send, and each takes a free cell for its first cell.
  task automatic drive(int cycles, int gap_chance);
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      if (send_fire)
        send_valid = 1'b0;
      if (segment_fire)
        segment_valid = 1'b0;

      if (!send_valid && pending_sends.size() != 0 && $urandom_range(99) >= gap_chance) begin
        automatic send_t s = pending_sends[0];
        automatic int q = s.info.queue;
        if (ring_used[q] < RING_DEPTH) begin
          void'(pending_sends.pop_front());
          ring_used[q]++;
          send_info = s.info;
          send_valid = 1'b1;
          foreach (s.segments[k])
            pending_segments[q].push_back(s.segments[k]);
        end
      end

      if (!segment_valid && $urandom_range(99) >= gap_chance) begin
        automatic int q0 = $urandom_range(QUEUES - 1);
        for (int k = 0; k < QUEUES; k++) begin
          automatic int q = (q0 + k) % QUEUES;
          if (pending_segments[q].size() != 0) begin
            automatic int c = free_cell();
            if (c >= 0) begin
              automatic segment_t g = pending_segments[q].pop_front();
              g.first_cell = cell_t'(c);
              cell_busy[c] = 1'b1;
              cells_driven[q].push_back(cell_t'(c));
              segment = g;
              segment_valid = 1'b1;
            end
            break;
          end
        end
      end
    end
  endtask

  task automatic wait_idle(int limit);
    int quiet;
    quiet = 0;
    for (int t = 0; t < limit && quiet < 200; t++) begin
      @(negedge clk);
      if (send_fire)
        send_valid = 1'b0;
      if (segment_fire)
        segment_valid = 1'b0;
      quiet = (job_valid == 0 && !send_valid && !segment_valid) ? quiet + 1 : 0;
    end
  endtask

  task automatic do_reset();
    rst = 1'b1;
    send_valid = 1'b0;
    segment_valid = 1'b0;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    reset_model();
  endtask

  task automatic check_drained(string name);
    for (int q = 0; q < QUEUES; q++)
      if (expected[q].size() != 0)
        fail($sformatf("%s: queue %0d has %0d jobs never issued", name, q, expected[q].size()));
    for (int p = 0; p < PORTS; p++)
      for (int s = 0; s < 16; s++)
        if (slot_owner[p][s] >= 0)
          fail($sformatf("%s: port %0d slot %0d still held", name, p, s));
    if (ring_full != 0)
      fail($sformatf("%s: ring_full %h after drain", name, ring_full));
  endtask

  // test cases
  int port_of_queue [QUEUES];

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int q = 0; q < QUEUES; q++)
      port_of_queue[q] = q % PORTS;

    // order and round-robin on one port
    do_reset();
    ready_chance = 0;
    for (int q = 0; q < 3; q++)
      add_send(q * 4, 0, 0, 4);
    drive(200, 0);
    ready_chance = 16;
    wait_idle(2000);
    // The first three jobs set the rotation, and every later job must follow it.
    if (taken[0].size() != 12)
      fail($sformatf("round-robin: %0d jobs, want 12", taken[0].size()));
    else if (taken[0][0].segment.queue == taken[0][1].segment.queue
             || taken[0][1].segment.queue == taken[0][2].segment.queue
             || taken[0][0].segment.queue == taken[0][2].segment.queue)
      fail("round-robin: a queue served twice in the first three jobs");
    else
      for (int k = 0; k < 12; k++)
        if (taken[0][k].segment.queue != taken[0][k % 3].segment.queue || taken[0][k].segment.index != 8'(k / 3))
          fail($sformatf("round-robin: job %0d is queue %0d index %0d", k,
            taken[0][k].segment.queue, taken[0][k].segment.index));
    check_drained("round-robin");

    // one open send per queue, slot reuse across sends
    do_reset();
    ready_chance = 8;
    for (int n = 0; n < 6; n++)
      for (int q = 0; q < 16; q++)
        add_send(q * 2, (q * 2) % PORTS, 0, 1 + (n + q) % 3);
    drive(6000, 30);
    wait_idle(20000);
    check_drained("open sends");

    // twenty queues on one port, more than its sixteen slots
    do_reset();
    ready_chance = 6;
    for (int n = 0; n < 3; n++)
      for (int q = 0; q < 20; q++)
        add_send(q, 1, 0, 3);
    drive(4000, 0);
    wait_idle(20000);
    check_drained("twenty queues");
    if (most_slots != 16)
      fail($sformatf("twenty queues: at most %0d slots held at once, expected 16", most_slots));

    // failed sends between valid ones
    do_reset();
    for (int n = 0; n < 8; n++)
      for (int q = 0; q < 8; q++)
        if ((n + q) % 3 == 1)
          add_send(q, port_of_queue[q], 3 + (n % 3), 0);
        else
          add_send(q, port_of_queue[q], 0, 1 + n % 4);
    drive(8000, 20);
    wait_idle(20000);
    check_drained("failed sends");

    // ring full and send_ready
    do_reset();
    ready_chance = 0;
    for (int n = 0; n < 4; n++)
      add_send(7, 3, 0, 2);
    drive(100, 0);
    if (!ring_full[7])
      fail("ring of queue 7 not full after four sends");
    send_info = make_send(7, 3, 0, 1);
    send_valid = 1'b1;
    @(negedge clk);
    if (send_ready)
      fail("send_ready high on a full ring");
    send_valid = 1'b0;
    ready_chance = 16;
    wait_idle(2000);
    check_drained("ring full");

    // random traffic on all queues
    do_reset();
    ready_chance = 10;
    for (int n = 0; n < 300; n++) begin
      automatic int q = $urandom_range(QUEUES - 1);
      if ($urandom_range(9) == 0)
        add_send(q, port_of_queue[q], 3, 0);
      else
        add_send(q, port_of_queue[q], 0, $urandom_range(1, 6));
    end
    drive(40000, 10);
    wait_idle(40000);
    if (pending_sends.size() != 0)
      fail($sformatf("random: %0d sends never driven", pending_sends.size()));
    check_drained("random");

    // flush in mid-traffic, then traffic again
    do_reset();
    for (int n = 0; n < 40; n++)
      add_send(n % 8, n % PORTS, 0, 3);
    drive(300, 0);
    flush = 1'b1;
    check_on = 1'b0;
    @(negedge clk);
    flush = 1'b0;
    send_valid = 1'b0;
    segment_valid = 1'b0;
    @(negedge clk);
    if (job_valid != 0 || ring_full != 0 || !send_ready)
      fail("flush left jobs or rings behind");
    reset_model();
    check_on = 1'b1;
    for (int n = 0; n < 40; n++)
      add_send(n % 8, n % PORTS, 0, 2);
    drive(3000, 10);
    wait_idle(20000);
    check_drained("after flush");

    $display("scheduler_tb: %0d jobs checked, %0d errors", jobs_seen, errors);
    if (errors != 0)
      $fatal(1, "scheduler_tb FAILED");
    $display("scheduler_tb PASSED");
    $finish;
  end

  initial begin
    #20us;
    $fatal(1, "scheduler_tb timed out");
  end

endmodule
