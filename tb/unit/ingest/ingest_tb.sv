// Ingest unit testbench: host packet driver, cell store, scheduler sink and gather models
`timescale 1ns/1ps

module ingest_tb;
  import antwren_pkg::*;

  parameter bit VARIANT_B = 1'b0;

  localparam int TEMPLATE_LIMIT = VARIANT_B ? TEMPLATE_MAX_B : TEMPLATE_MAX_A;
  localparam int STATUS_NO_CELL = 5;
  localparam int UDP_TEMPLATE_MIN = 42;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic flush = 1'b0;
  logic epoch = 1'b0;

  always #5 clk = ~clk;

  // ---------------------------------------------------------------- DUT
  logic        beat_valid = 1'b0;
  logic        beat_ready;
  logic [63:0] beat_data = '0;
  logic [1:0]  beat_keep = '0;
  logic        beat_sop = 1'b0;
  logic        beat_eop = 1'b0;
  logic        ingest_idle;

  logic [QUEUES-1:0]      queue_enable = '0;
  port_t [QUEUES-1:0]     queue_port = '0;
  logic [QUEUES-1:0][2:0] queue_outstanding = '0;
  logic [1:0]  inject = '0;
  logic [1:0]  inject_done;

  logic        wr_valid;
  cell_t       wr_cell;
  logic [4:0]  wr_word;
  logic [63:0] wr_data;
  logic [7:0]  wr_byte_en;
  logic        wr_poison;
  logic        alloc_avail = 1'b0;
  cell_t       alloc_cell = '0;
  logic        alloc_take;
  logic [1:0]  alloc_refs;
  port_t       alloc_port;
  logic        link_valid;
  cell_t       link_cell;
  cell_t       link_next;
  logic [3:0]  credit_return;

  logic        send_valid;
  logic        send_ready = 1'b0;
  send_info_t  send_info;
  logic [31:0] ring_full = '0;
  logic        segment_valid;
  logic        segment_ready = 1'b0;
  segment_t    segment;

  logic        ev_send_accepted;
  queue_t      ev_send_accepted_queue;
  logic        ev_invalid_descriptor;
  logic        ev_dropped_packet;
  logic        ev_ring_overrun;
  logic        ev_credit_overrun;

  ingest #(.VARIANT_B(VARIANT_B)) dut (.*);

  // ---------------------------------------------------------------- checks
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
    if (errors > 20) begin
      $display("too many errors");
      $finish;
    end
  endfunction

  // ---------------------------------------------------------------- sends
  class Send;
    int id;
    int queue;
    int port;
    int len;
    int seg;
    int tlen;
    int l3;
    int l4;
    int ol3;
    int ol4;
    int tunnel;
    bit udp;
    bit plain;
    bit stamp;
    bit epoch;
    int cut;             // bytes per segment as cut, the whole payload for a plain frame
    int cookie;
    int status;
    bit dropped;
    bit template_taken;
    bit broken;
    int packets;
    int template_cell;
    int cells[];
    byte unsigned payload[];
    byte unsigned template_bytes[];
  endclass

  class Event;
    bit  is_send;
    Send send;
    int  index;
    bit  closing;        // the record that closes a send after a credit overrun
    int  close_start;
    int  close_length;
  endclass

  class Allocation;
    Send send;
    int  packet;       // -1 for the template
    int  refs;
    bit  link;
  endclass

  Event      events [QUEUES][$];
  Allocation allocations [$];
  int        next_id = 0;

  // what the test expects from ingest
  int expected_credit [4];
  int expected_dropped = 0;
  int expected_accepted = 0;
  int expected_invalid = 0;
  int expected_ring_overrun = 0;
  int expected_credit_overrun = 0;

  // what ingest did
  int seen_credit [4];
  int seen_dropped = 0;
  int seen_accepted = 0;
  int seen_invalid = 0;
  int seen_ring_overrun = 0;
  int seen_credit_overrun = 0;
  int poisoned_payload = 0;
  int poisoned_template = 0;
  int injections_done [2];
  int segments_checked = 0;
  int sends_checked = 0;

  // host view: ring entries and cells of each port in use
  int host_outstanding [QUEUES];
  int dut_outstanding [QUEUES];
  bit hold_completion [QUEUES];
  int cells_used [4];
  int cells_back [4];

  function automatic int segment_count(input Send s);
    return (s.len + s.cut - 1) / s.cut;
  endfunction

  function automatic int segment_length(input Send s, input int j);
    int start = j * s.cut;
    return (s.len - start < s.cut) ? s.len - start : s.cut;
  endfunction

  // segments overlapping payload packet k, the cell's reference count
  function automatic int cell_refs(input Send s, input int k);
    int first = k * CELL_BYTES;
    int last = first + CELL_BYTES;
    int count = 0;
    if (last > s.len)
      last = s.len;
    for (int j = 0; j < segment_count(s); j++) begin
      int a = j * s.cut;
      int b = a + segment_length(s, j);
      if (a < last && b > first)
        count++;
    end
    return count;
  endfunction

  // ones' complement sum of a segment's payload, big-endian pairs from its first byte
  function automatic logic [15:0] reference_sum(input Send s, input int j);
    int unsigned sum = 0;
    int start = j * s.cut;
    int length = segment_length(s, j);
    for (int i = 0; i < length; i++) begin
      int unsigned value = (i % 2 == 0) ? (int'(s.payload[start + i]) << 8) : int'(s.payload[start + i]);
      sum = sum + value;
      if (sum > 32'hFFFF)
        sum = (sum & 32'hFFFF) + 1;
    end
    return 16'(sum);
  endfunction

  function automatic int descriptor_status(input Send s, input bit enabled);
    bit valid = 1'b1;
    if (s.plain) begin
      valid = s.len >= 1 && s.tlen >= TEMPLATE_MIN_PLAIN && s.tlen <= TEMPLATE_LIMIT
           && s.tlen + s.len <= FRAME_MAX && s.tunnel == 0 && !s.udp;
      if (!valid) return int'(STATUS_INVALID);
      if (!enabled) return int'(STATUS_QUEUE_DISABLED);
      return int'(STATUS_OK);
    end
    if (s.len < 1 || s.len > SEND_MAX) valid = 0;
    if (s.seg < SEGMENT_MIN || s.seg > SEGMENT_MAX) valid = 0;
    if (s.tlen < (s.udp ? UDP_TEMPLATE_MIN : TEMPLATE_MIN) || s.tlen > TEMPLATE_LIMIT) valid = 0;
    if (s.tlen + s.seg > FRAME_MAX) valid = 0;
    if (s.l3 + 20 > s.l4 || s.l4 + (s.udp ? 8 : 20) > s.tlen) valid = 0;
    if (s.tunnel != 0) begin
      if (!VARIANT_B) valid = 0;
      if (s.ol3 + 20 > s.ol4 || s.ol4 + 8 > s.l3) valid = 0;
    end
    if (!valid) return int'(STATUS_INVALID);
    if (!enabled) return int'(STATUS_QUEUE_DISABLED);
    return int'(STATUS_OK);
  endfunction

  function automatic Send new_send(input int queue, input int len, input int seg, input int tlen);
    Send s = new();
    s.id     = next_id++;
    s.queue  = queue;
    s.len    = len;
    s.seg    = seg;
    s.cut    = seg;
    s.tlen   = tlen;
    s.l3     = 14;
    s.l4     = 34;
    s.ol3    = 0;
    s.ol4    = 0;
    s.tunnel = 0;
    s.udp    = 0;
    s.cookie = $urandom_range(0, 65535);
    s.payload = new[len > 0 && len <= SEND_MAX ? len : 0];
    foreach (s.payload[i])
      s.payload[i] = 8'($urandom);
    s.template_bytes = new[tlen];
    foreach (s.template_bytes[i])
      s.template_bytes[i] = 8'($urandom);
    s.packets = (s.payload.size() + CELL_BYTES - 1) / CELL_BYTES;
    s.cells = new[s.packets];
    foreach (s.cells[i])
      s.cells[i] = -1;
    s.template_cell = -1;
    return s;
  endfunction

  // ---------------------------------------------------------------- cell store model
  int            free_list [$];
  int            refs [CELLS];
  Send           owner [CELLS];
  int            owner_packet [CELLS];
  int            owner_port [CELLS];
  bit            linked [CELLS];
  int            next_cell [CELLS];
  byte unsigned  memory [CELLS][CELL_BYTES];
  bit            poisoned [CELLS][CELL_WORDS];
  bit            starve = 1'b0;

  task automatic reset_store();
    free_list.delete();
    for (int c = 0; c < CELLS; c++) begin
      free_list.push_back(c);
      refs[c] = 0;
      owner[c] = null;
      linked[c] = 0;
      for (int w = 0; w < CELL_WORDS; w++)
        poisoned[c][w] = 0;
    end
  endtask

  function automatic void release_cell(input int c);
    if (refs[c] == 0) begin
      fail($sformatf("release of free cell %0d", c));
      return;
    end
    refs[c]--;
    if (refs[c] == 0) begin
      cells_back[owner_port[c]]++;
      owner[c] = null;
      free_list.push_front(c);
    end
  endfunction

  // ---------------------------------------------------------------- models at the clock
  always @(posedge clk) begin
    if (!rst) begin
      if (flush && (wr_valid || alloc_take || link_valid || credit_return != 0
                    || send_valid || segment_valid))
        fail("activity during flush");

      // credits and events
      for (int p = 0; p < 4; p++)
        if (credit_return[p])
          seen_credit[p]++;
      if (ev_dropped_packet) seen_dropped++;
      if (ev_send_accepted) begin
        seen_accepted++;
        dut_outstanding[ev_send_accepted_queue]++;
      end
      if (ev_invalid_descriptor) seen_invalid++;
      if (ev_ring_overrun) seen_ring_overrun++;
      if (ev_credit_overrun) seen_credit_overrun++;
      for (int i = 0; i < 2; i++)
        if (inject_done[i]) injections_done[i]++;

      // cell writes
      if (wr_valid) begin
        if (refs[wr_cell] == 0 || owner[wr_cell] == null) begin
          fail($sformatf("write to unowned cell %0d", wr_cell));
        end else begin
          for (int i = 0; i < 8; i++)
            if (wr_byte_en[i])
              memory[wr_cell][8 * wr_word + i] = wr_data[8 * i +: 8];
          poisoned[wr_cell][wr_word] = wr_poison;
          if (wr_poison) begin
            if (owner_packet[wr_cell] < 0) poisoned_template++;
            else poisoned_payload++;
          end
        end
      end

      // allocation and links
      if (link_valid && !alloc_take)
        fail("link without allocation");
      if (alloc_take) begin
        if (free_list.size() == 0 || starve) begin
          fail("allocation with no free cell");
        end else if (allocations.size() == 0) begin
          fail($sformatf("unexpected allocation of cell %0d", alloc_cell));
        end else begin
          Allocation a;
          int c;
          a = allocations.pop_front();
          c = free_list.pop_front();
          if (c != alloc_cell)
            fail("alloc_cell is not the free-list head");
          if (alloc_refs != 2'(a.refs))
            fail($sformatf("send %0d packet %0d: refs %0d, expected %0d",
                           a.send.id, a.packet, alloc_refs, a.refs));
          if (alloc_port != port_t'(a.send.port))
            fail($sformatf("send %0d: allocation charged to port %0d", a.send.id, alloc_port));
          if (link_valid != a.link)
            fail($sformatf("send %0d packet %0d: link %0d, expected %0d",
                           a.send.id, a.packet, link_valid, a.link));
          if (link_valid) begin
            if (link_next != alloc_cell)
              fail("link_next is not the new cell");
            if (owner[link_cell] != a.send || owner_packet[link_cell] != a.packet - 1)
              fail($sformatf("send %0d packet %0d: link from cell %0d, which is not its previous cell",
                             a.send.id, a.packet, link_cell));
            else begin
              next_cell[link_cell] = c;
              linked[link_cell] = 1;
            end
          end
          refs[c] = a.refs;
          owner[c] = a.send;
          owner_packet[c] = a.packet;
          owner_port[c] = a.send.port;
          linked[c] = 0;
          for (int w = 0; w < CELL_WORDS; w++)
            poisoned[c][w] = 0;
          if (a.packet < 0)
            a.send.template_cell = c;
          else
            a.send.cells[a.packet] = c;
        end
      end

      // scheduler sink
      if (send_valid && send_ready)
        take_send();
      if (segment_valid && segment_ready)
        take_segment();
    end

    alloc_avail <= free_list.size() > 0 && !starve;
    alloc_cell  <= free_list.size() > 0 ? cell_t'(free_list[0]) : '0;
    for (int q = 0; q < QUEUES; q++)
      queue_outstanding[q] <= 3'(dut_outstanding[q]);
  end

  function automatic void complete(input Send s);
    host_outstanding[s.queue]--;
    dut_outstanding[s.queue]--;
  endfunction

  function automatic void take_send();
    int q = send_info.queue;
    Event e;
    Send s;
    if (events[q].size() == 0 || !events[q][0].is_send) begin
      fail($sformatf("queue %0d: unexpected send record", q));
      return;
    end
    e = events[q].pop_front();
    s = e.send;
    sends_checked++;
    if (int'(send_info.status) != s.status)
      fail($sformatf("send %0d: status %0d, expected %0d", s.id, send_info.status, s.status));
    if (int'(send_info.port) != s.port)
      fail($sformatf("send %0d: port %0d, expected %0d", s.id, send_info.port, s.port));
    if (int'(send_info.cookie) != s.cookie)
      fail($sformatf("send %0d: wrong cookie", s.id));
    if (int'(send_info.payload_len) != (s.len & 32'h1FFFF) || int'(send_info.segment_size) != (s.seg & 32'h7FF)
        || int'(send_info.template_len) != (s.tlen & 32'h1FF))
      fail($sformatf("send %0d: wrong sizes", s.id));
    if (int'(send_info.l3_offset) != s.l3 || int'(send_info.l4_offset) != s.l4
        || int'(send_info.outer_l3_offset) != s.ol3 || int'(send_info.outer_l4_offset) != s.ol4
        || int'(send_info.tunnel) != s.tunnel)
      fail($sformatf("send %0d: wrong offsets", s.id));
    if (send_info.plain != s.plain || send_info.epoch != s.epoch)
      fail($sformatf("send %0d: plain %0b epoch %0b, expected %0b %0b", s.id,
                     send_info.plain, send_info.epoch, s.plain, s.epoch));
    if (s.status == int'(STATUS_OK) && send_info.udp != s.udp)
      fail($sformatf("send %0d: udp %0d in the send record, expected %0d", s.id, send_info.udp, s.udp));
    // status 3 and 4 give no stamp packet, so their stamp request is dropped here
    if (send_info.stamp != (s.stamp && s.status inside {STATUS_OK, STATUS_NO_CELL}))
      fail($sformatf("send %0d: stamp %0b with status %0d", s.id, send_info.stamp, s.status));
    if (s.status == int'(STATUS_OK)) begin
      int c = send_info.template_cell;
      if (c != s.template_cell)
        fail($sformatf("send %0d: template cell %0d, expected %0d", s.id, c, s.template_cell));
      else begin
        for (int i = 0; i < s.tlen; i++)
          if (memory[c][i] != s.template_bytes[i]) begin
            fail($sformatf("send %0d: template byte %0d wrong", s.id, i));
            break;
          end
        // the header builder releases the template once loaded
        release_cell(c);
      end
    end else begin
      complete(s);
    end
  endfunction

  function automatic void take_segment();
    int q = segment.queue;
    Event e;
    Send s;
    int j;
    int start;
    int length;
    int c;
    int position;
    int cells_touched;
    if (events[q].size() == 0 || events[q][0].is_send) begin
      fail($sformatf("queue %0d: unexpected segment", q));
      return;
    end
    e = events[q].pop_front();
    s = e.send;
    j = e.index;
    start = j * s.cut;
    length = segment_length(s, j);
    segments_checked++;

    // closing record: bit 16 of the send offset, the last flag, and the bytes
    // of the current segment written before the refused packet
    if (e.closing) begin
      if (segment.send_offset != {1'b1, 16'(e.close_start)} || !segment.last
          || int'(segment.length) != e.close_length) begin
        fail($sformatf("send %0d: closing record offset %h length %0d last %0d, expected start %0d length %0d",
                       s.id, segment.send_offset, segment.length, segment.last, e.close_start,
                       e.close_length));
        return;
      end
      if (e.close_length == 0) begin
        complete(s);
        return;
      end
      start = e.close_start;
      length = e.close_length;
      if (int'(segment.first_cell) != s.cells[start / CELL_BYTES]) begin
        fail($sformatf("send %0d: closing record first cell %0d, expected %0d",
                       s.id, segment.first_cell, s.cells[start / CELL_BYTES]));
        return;
      end
    end else if (int'(segment.index) != (j & 255) || int'(segment.send_offset) != start
        || int'(segment.length) != length || int'(segment.offset) != start % CELL_BYTES
        || segment.first != (j == 0) || segment.last != (j == segment_count(s) - 1)) begin
      fail($sformatf("send %0d segment %0d: wrong record (index %0d offset %0d length %0d first %0d last %0d)",
                     s.id, j, segment.index, segment.send_offset, segment.length, segment.first, segment.last));
      return;
    end
    if (!e.closing && segment.payload_sum != reference_sum(s, j))
      fail($sformatf("send %0d segment %0d: sum %04h, expected %04h",
                     s.id, j, segment.payload_sum, reference_sum(s, j)));
    if (int'(segment.first_cell) != s.cells[start / CELL_BYTES]) begin
      fail($sformatf("send %0d segment %0d: first cell %0d, expected %0d",
                     s.id, j, segment.first_cell, s.cells[start / CELL_BYTES]));
      return;
    end

    // gather: follow the links, compare every byte, then release each cell once
    c = segment.first_cell;
    position = start % CELL_BYTES;
    cells_touched = 1;
    for (int i = 0; i < length; i++) begin
      if (position == CELL_BYTES) begin
        if (!linked[c]) begin
          fail($sformatf("send %0d segment %0d: no link after cell %0d", s.id, j, c));
          return;
        end
        release_cell(c);
        c = next_cell[c];
        position = 0;
        cells_touched++;
      end
      if (owner[c] != s) begin
        fail($sformatf("send %0d segment %0d: cell %0d belongs to another send", s.id, j, c));
        return;
      end
      if (memory[c][position] != s.payload[start + i]) begin
        fail($sformatf("send %0d segment %0d: byte %0d wrong", s.id, j, i));
        return;
      end
      position++;
    end
    release_cell(c);
    if ((e.closing || j == segment_count(s) - 1) && !hold_completion[q])
      complete(s);
  endfunction

  // ---------------------------------------------------------------- host driver
  logic link_down = 1'b0;
  int   max_gap = 2;

  task automatic drive_beat(input logic [63:0] data, input logic [1:0] keep,
                            input bit sop, input bit eop);
    int gap = $urandom_range(0, max_gap);
    if (gap > 1)
      repeat (gap - 1) @(posedge clk);
    // inputs change at the falling edge and ready is sampled there, so a
    // handshake never depends on the order of processes at the rising edge
    @(negedge clk);
    beat_valid = 1'b1;
    beat_data  = data;
    beat_keep  = keep;
    beat_sop   = sop;
    beat_eop   = eop;
    #1;
    while (!beat_ready && !link_down) begin
      @(negedge clk);
      #1;
    end
    @(posedge clk);
    #1;
    beat_valid = 1'b0;
  endtask

  task automatic drive_packet(input logic [3:0] kind, input int queue, input logic [31:0] words[$]);
    link_header_t header = '0;
    int pad = 0;
    header.kind  = kind;
    header.words = 7'(words.size());
    header.queue = queue_t'(queue);
    header.pad   = 2'(pad);
    drive_beat({32'd0, header}, 2'b01, 1'b1, words.size() == 0);
    for (int i = 0; i < words.size() && !link_down; i += 2) begin
      bit last = (i + 2 >= words.size());
      if (i + 1 < words.size())
        drive_beat({words[i + 1], words[i]}, 2'b11, 1'b0, last);
      else
        drive_beat({32'd0, words[i]}, 2'b01, 1'b0, last);
    end
  endtask

  function automatic logic [31:0] pack_bytes(input byte unsigned bytes[], input int base, input int limit);
    logic [31:0] word = '0;
    for (int i = 0; i < 4; i++)
      if (base + i < limit)
        word[8 * i +: 8] = bytes[base + i];
    return word;
  endfunction

  // wait for ring and cell credit like the host does
  task automatic wait_credit(input int port, input bit descriptor, input int queue);
    while (!link_down && (cells_used[port] - cells_back[port] - seen_credit[port] >= CELLS_PER_PORT
                          || (descriptor && host_outstanding[queue] >= RING_DEPTH && !hold_completion[queue])))
      @(posedge clk);
  endtask

  task automatic send_descriptor(input Send s, input bit starved);
    logic [31:0] words[$];
    bit enabled = queue_enable[s.queue];
    bit over_ring;
    s.port = int'(queue_port[s.queue]);
    wait_credit(s.port, 1'b1, s.queue);
    over_ring = host_outstanding[s.queue] >= RING_DEPTH || ring_full[s.queue];
    s.status = descriptor_status(s, enabled);
    s.epoch  = epoch;
    if (s.plain)
      s.cut = s.len > 0 ? s.len : 1;

    words.push_back(32'(s.len));
    words.push_back({7'd0, 9'(s.tlen), 5'd0, 11'(s.seg)});
    words.push_back({8'(s.ol4), 8'(s.ol3), 8'(s.l4), 8'(s.l3)});
    words.push_back({12'd0, s.stamp, s.plain, s.udp, 1'(s.tunnel), 16'(s.cookie)});
    for (int i = 0; i < s.template_bytes.size(); i += 4)
      words.push_back(pack_bytes(s.template_bytes, i, s.template_bytes.size()));

    cells_used[s.port]++;
    // a valid descriptor that finds no free cell becomes a failed send with status 5
    if (!over_ring && s.status == int'(STATUS_OK) && starved) begin
      s.status = STATUS_NO_CELL;
      expected_dropped++;
      expected_credit_overrun++;
    end
    if (over_ring) begin
      s.dropped = 1;
      expected_dropped++;
      expected_ring_overrun++;
      expected_credit[s.port]++;
    end else begin
      Event e = new();
      e.is_send = 1;
      e.send = s;
      events[s.queue].push_back(e);
      host_outstanding[s.queue]++;
      expected_accepted++;
      if (s.status != int'(STATUS_OK)) begin
        if (s.status != STATUS_NO_CELL)
          expected_invalid++;
        expected_credit[s.port]++;
      end else begin
        Allocation a = new();
        a.send = s;
        a.packet = -1;
        a.refs = 1;
        a.link = 0;
        allocations.push_back(a);
        s.template_taken = 1;
        for (int j = 0; j < segment_count(s); j++) begin
          Event g = new();
          g.is_send = 0;
          g.send = s;
          g.index = j;
          events[s.queue].push_back(g);
        end
      end
    end
    drive_packet(PKT_DESCRIPTOR, s.queue, words);
  endtask

  task automatic send_payload(input Send s, input int k, input bit starved);
    logic [31:0] words[$];
    int first = k * CELL_BYTES;
    int last = first + CELL_BYTES;
    if (last > s.payload.size())
      last = s.payload.size();
    wait_credit(s.port, 1'b0, s.queue);
    for (int i = first; i < last; i += 4)
      words.push_back(pack_bytes(s.payload, i, last));
    cells_used[s.port]++;
    if (!s.template_taken || s.broken) begin
      expected_credit[s.port]++;
    end else if (starved) begin
      s.broken = 1;
      expected_credit[s.port]++;
      expected_dropped++;
      expected_credit_overrun++;
      // segments not yet complete will never come, and one record closes the send
      begin
        Event close = new();
        for (int i = events[s.queue].size() - 1; i >= 0; i--)
          if (!events[s.queue][i].is_send && events[s.queue][i].send == s
              && (events[s.queue][i].index + 1) * s.cut > first)
            events[s.queue].delete(i);
        close.is_send      = 0;
        close.send         = s;
        close.index        = first / s.cut;
        close.closing      = 1;
        close.close_start  = (first / s.cut) * s.cut;
        close.close_length = first - close.close_start;
        events[s.queue].push_back(close);
      end
    end else begin
      Allocation a = new();
      a.send = s;
      a.packet = k;
      a.refs = cell_refs(s, k);
      a.link = k > 0 && (first % s.cut) != 0;
      allocations.push_back(a);
    end
    drive_packet(PKT_PAYLOAD, s.queue, words);
  endtask

  task automatic send_whole(input Send s);
    send_descriptor(s, 1'b0);
    for (int k = 0; k < s.packets; k++)
      send_payload(s, k, 1'b0);
  endtask

  // interleave the packets of several sends, keeping each queue's order
  class Stream;
    Send sends[$];
    int  next_packet = -1;
  endclass

  task automatic interleave(input Send sends[$]);
    Stream streams [QUEUES];
    int busy[$];
    for (int q = 0; q < QUEUES; q++)
      streams[q] = new();
    foreach (sends[i])
      streams[sends[i].queue].sends.push_back(sends[i]);
    forever begin
      int q;
      Stream st;
      busy.delete();
      for (int i = 0; i < QUEUES; i++)
        if (streams[i].sends.size() > 0)
          busy.push_back(i);
      if (busy.size() == 0 || link_down)
        break;
      q = busy[$urandom_range(0, busy.size() - 1)];
      st = streams[q];
      if (st.next_packet < 0) begin
        send_descriptor(st.sends[0], 1'b0);
        st.next_packet = 0;
      end else begin
        send_payload(st.sends[0], st.next_packet, 1'b0);
        st.next_packet++;
      end
      if (st.next_packet >= st.sends[0].packets) begin
        void'(st.sends.pop_front());
        st.next_packet = -1;
      end
    end
  endtask

  task automatic drain(input string phase);
    int waited = 0;
    bit pending;
    do begin
      @(posedge clk);
      waited++;
      pending = !ingest_idle || allocations.size() != 0;
      for (int q = 0; q < QUEUES; q++)
        if (events[q].size() != 0)
          pending = 1;
    end while (pending && waited < 200000);
    repeat (10) @(posedge clk);
    if (pending) begin
      fail($sformatf("%s: did not drain", phase));
      for (int q = 0; q < QUEUES; q++)
        if (events[q].size() != 0)
          $display("  queue %0d: %0d events left, first is %s of send %0d", q, events[q].size(),
                   events[q][0].is_send ? "send" : "segment", events[q][0].send.id);
    end
    check_counts(phase);
  endtask

  task automatic check_counts(input string phase);
    for (int p = 0; p < 4; p++)
      if (seen_credit[p] != expected_credit[p])
        fail($sformatf("%s: port %0d credit returns %0d, expected %0d", phase, p, seen_credit[p], expected_credit[p]));
    if (seen_dropped != expected_dropped)
      fail($sformatf("%s: dropped %0d, expected %0d", phase, seen_dropped, expected_dropped));
    if (seen_accepted != expected_accepted)
      fail($sformatf("%s: accepted %0d, expected %0d", phase, seen_accepted, expected_accepted));
    if (seen_invalid != expected_invalid)
      fail($sformatf("%s: invalid %0d, expected %0d", phase, seen_invalid, expected_invalid));
    if (seen_ring_overrun != expected_ring_overrun)
      fail($sformatf("%s: ring overruns %0d, expected %0d", phase, seen_ring_overrun, expected_ring_overrun));
    if (seen_credit_overrun != expected_credit_overrun)
      fail($sformatf("%s: credit overruns %0d, expected %0d", phase, seen_credit_overrun, expected_credit_overrun));
    $display("%s: %0d sends and %0d segments checked, %0d free cells", phase,
             sends_checked, segments_checked, free_list.size());
  endtask

  task automatic check_no_leak(input string phase);
    int expected_free = CELLS;
    for (int c = 0; c < CELLS; c++)
      if (owner[c] != null && owner[c].broken)
        expected_free--;
    if (free_list.size() != expected_free)
      fail($sformatf("%s: %0d free cells, expected %0d", phase, free_list.size(), expected_free));
  endtask

  // random scheduler back-pressure
  int ready_percent = 100;

  always @(posedge clk) begin
    send_ready    <= $urandom_range(1, 100) <= ready_percent;
    segment_ready <= $urandom_range(1, 100) <= ready_percent;
  end

  always @(posedge clk) begin
    for (int i = 0; i < 2; i++)
      if (inject_done[i])
        inject[i] <= 1'b0;
  end

  function automatic void configure(input int queue, input bit enable, input int port);
    queue_enable[queue] = enable;
    queue_port[queue] = port_t'(port);
  endfunction

  function automatic int random_segment();
    case ($urandom_range(0, 5))
      0: return SEGMENT_MIN;
      1: return SEGMENT_MAX;
      2: return 512;
      3: return 2 * $urandom_range(128, 730) + 1;
      default: return $urandom_range(SEGMENT_MIN, SEGMENT_MAX);
    endcase
  endfunction

  function automatic int random_template(input int seg, input bit udp = 1'b0);
    int limit = TEMPLATE_LIMIT;
    if (FRAME_MAX - seg < limit)
      limit = FRAME_MAX - seg;
    return $urandom_range(udp ? UDP_TEMPLATE_MIN : TEMPLATE_MIN, limit);
  endfunction

  // a UDP send with its offsets as given
  function automatic Send new_udp_send(input int queue, input int len, input int seg, input int tlen,
                                       input int l3 = 14, input int l4 = 34);
    Send s = new_send(queue, len, seg, tlen);
    s.udp = 1;
    s.l3  = l3;
    s.l4  = l4;
    return s;
  endfunction

  // a tunneled UDP send, valid in B when the offsets are
  function automatic Send new_tunnel_udp_send(input int queue, input int tlen, input int ol3, input int ol4,
                                              input int l3, input int l4);
    Send s = new_udp_send(queue, 900, 300, tlen, l3, l4);
    s.tunnel = 1;
    s.ol3    = ol3;
    s.ol4    = ol4;
    return s;
  endfunction

  // ---------------------------------------------------------------- phases
  task automatic phase_sizes();
    int lengths[] = '{1, 2, 3, 7, 8, 9, 255, 256, 257, 300, 511, 512, 513, 767, 1459, 1460, 1461,
                      2920, 2921, 4096, 5000};
    int segs[] = '{256, 257, 300, 511, 512, 513, 1000, 1459, 1460};
    for (int q = 0; q < 8; q++)
      configure(q, 1'b1, q % 4);
    foreach (segs[i]) begin
      foreach (lengths[k]) begin
        Send s = new_send(i % 8, lengths[k], segs[i], random_template(segs[i]));
        send_whole(s);
      end
    end
    // a segment end and the send's end in one beat
    for (int extra = 1; extra <= 8; extra++) begin
      Send s = new_send(5, 300 + extra, 300, 60);
      send_whole(s);
      s = new_send(6, 1459 + extra, 1459, 58);
      send_whole(s);
      s = new_send(7, 2 * 257 + extra, 257, 60);
      send_whole(s);
    end
    begin
      Send s = new_send(3, SEND_MAX, 1460, 58);
      send_whole(s);
      s = new_send(4, SEND_MAX, 256, 128);
      send_whole(s);
    end
    drain("sizes");
    check_no_leak("sizes");
  endtask

  task automatic phase_interleave(input int sends_per_queue, input int queues);
    Send sends[$];
    for (int q = 0; q < queues; q++)
      configure(q, 1'b1, q % 4);
    for (int n = 0; n < sends_per_queue; n++)
      for (int q = 0; q < queues; q++) begin
        int seg = random_segment();
        int len = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 600) : $urandom_range(1, 12000);
        if ($urandom_range(0, 3) == 0)
          sends.push_back(new_udp_send(q, len, seg, random_template(seg, 1'b1)));
        else
          sends.push_back(new_send(q, len, seg, random_template(seg)));
      end
    interleave(sends);
    drain("interleave");
    check_no_leak("interleave");
  endtask

  // A segment of 512 bytes ends exactly at the end of its second cell. That
  // cell is freed and reused by the first segment of another send before the
  // next segment of this one starts, and a link written from it then would
  // break the other send's chain before that segment is gathered.
  task automatic phase_cell_end();
    Send a = new_send(20, 4096, 512, 60);
    Send b = new_send(21, 8000, 1460, 58);
    int next_b;
    configure(20, 1'b1, 0);
    configure(21, 1'b1, 0);
    send_descriptor(a, 1'b0);
    send_descriptor(b, 1'b0);
    send_payload(a, 0, 1'b0);
    send_payload(a, 1, 1'b0);
    repeat (40) @(posedge clk);
    send_payload(b, 0, 1'b0);
    send_payload(b, 1, 1'b0);
    next_b = 2;
    for (int k = 2; k < a.packets; k++) begin
      send_payload(a, k, 1'b0);
      if (next_b < b.packets)
        send_payload(b, next_b++, 1'b0);
    end
    while (next_b < b.packets)
      send_payload(b, next_b++, 1'b0);
    drain("cell end");
    check_no_leak("cell end");
  endtask

  task automatic phase_invalid();
    Send s;
    configure(8, 1'b1, 1);
    configure(9, 1'b0, 2);
    s = new_send(8, 0, 512, 60);          send_whole(s);
    s = new_send(8, 70000, 512, 60);      s.len = 70000; send_whole(s);
    s = new_send(8, 1000, 255, 60);       send_whole(s);
    s = new_send(8, 1000, 1461, 60);      send_whole(s);
    s = new_send(8, 1000, 512, 53);       send_whole(s);
    s = new_send(8, 1000, 512, TEMPLATE_LIMIT + 1); send_whole(s);
    s = new_send(8, 1000, 1460, 59);      send_whole(s);
    s = new_send(8, 1000, 1460, 58);      send_whole(s);
    s = new_send(8, 1000, 512, 60);       s.l4 = 33; send_whole(s);
    s = new_send(8, 1000, 512, 60);       s.l3 = 20; s.l4 = 41; send_whole(s);
    s = new_send(8, 1000, 512, 60);       s.l3 = 20; s.l4 = 40; send_whole(s);
    s = new_send(8, 2000, 512, 100);      s.tunnel = 1; s.ol3 = 14; s.ol4 = 34; s.l3 = 50; s.l4 = 70;
    send_whole(s);
    s = new_send(8, 2000, 512, 100);      s.tunnel = 1; s.ol3 = 14; s.ol4 = 33; s.l3 = 50; s.l4 = 70;
    send_whole(s);
    s = new_send(8, 2000, 512, 100);      s.tunnel = 1; s.ol3 = 14; s.ol4 = 34; s.l3 = 41; s.l4 = 70;
    send_whole(s);
    s = new_send(9, 3000, 512, 60);       send_whole(s);
    s = new_send(8, 600, 300, 60);        send_whole(s);
    drain("invalid");

    // payload with no send, and a descriptor cut short
    begin
      logic [31:0] words[$];
      for (int i = 0; i < 64; i++)
        words.push_back(32'(i));
      configure(10, 1'b1, 3);
      cells_used[3]++;
      expected_credit[3]++;
      expected_dropped++;
      drive_packet(PKT_PAYLOAD, 10, words);
      words.delete();
      words.push_back(32'd100);
      cells_used[3]++;
      expected_credit[3]++;
      expected_dropped++;
      drive_packet(PKT_DESCRIPTOR, 10, words);
      s = new_send(10, 700, 300, 60);
      send_whole(s);
    end
    drain("stray");

    // a fifth send with four outstanding, and the scheduler's ring full
    hold_completion[11] = 1;
    configure(11, 1'b1, 2);
    for (int n = 0; n < 5; n++) begin
      s = new_send(11, 300, 256, 60);
      send_whole(s);
    end
    drain("ring");
    hold_completion[11] = 0;
    for (int n = 0; n < 4; n++) begin
      host_outstanding[11]--;
      dut_outstanding[11]--;
    end
    ring_full[12] = 1'b1;
    configure(12, 1'b1, 2);
    s = new_send(12, 300, 256, 60);
    send_whole(s);
    ring_full[12] = 1'b0;
    s = new_send(12, 300, 256, 60);
    send_whole(s);
    drain("ring full");
    check_no_leak("invalid");
  endtask

  // Each UDP rule of Interface, Sends at its boundary, on both sides. Each
  // invalid send is followed on its queue by a valid one, which must be
  // passed on with the udp bit set.
  task automatic phase_udp();
    Send s;
    configure(24, 1'b1, 0);
    configure(25, 1'b0, 3);

    // shortest template, l4 + 8 = T
    s = new_udp_send(24, 1000, 512, 42);                   send_whole(s);
    s = new_udp_send(24, 1000, 512, 41, 13, 33);           send_whole(s);
    s = new_udp_send(24, 1000, 512, 42, 13, 33);           send_whole(s);
    s = new_udp_send(24, 1000, 512, 41);                   send_whole(s);
    s = new_udp_send(24, 1000, 512, 42, 14, 35);           send_whole(s);
    s = new_udp_send(24, 1, 256, 42);                      send_whole(s);

    // l4 + 8 = T and T + 1, where a TCP header would not fit
    s = new_udp_send(24, 2000, 700, 60, 14, 52);           send_whole(s);
    s = new_udp_send(24, 2000, 700, 60, 14, 53);           send_whole(s);
    s = new_udp_send(24, 777, 300, 61, 15, 53);            send_whole(s);
    s = new_udp_send(24, 777, 300, 61, 15, 54);            send_whole(s);

    // the same layouts without bit 17 keep the TCP rules
    s = new_send(24, 1000, 512, 42);                       send_whole(s);
    s = new_send(24, 2000, 700, 60);  s.l4 = 52;           send_whole(s);
    s = new_udp_send(24, 600, 256, 42);                    send_whole(s);

    // rules shared with TCP sends
    s = new_udp_send(24, 1000, 512, 42, 15, 34);           send_whole(s);
    s = new_udp_send(24, 1000, 1460, 58);                  send_whole(s);
    s = new_udp_send(24, 1000, 1460, 59);                  send_whole(s);
    s = new_udp_send(24, 1000, 1461, 42);                  send_whole(s);
    s = new_udp_send(24, 1000, 255, 42);                   send_whole(s);
    s = new_udp_send(24, 1000, 256, 42);                   send_whole(s);
    s = new_udp_send(24, 1000, 512, TEMPLATE_LIMIT);       send_whole(s);
    s = new_udp_send(24, 1000, 512, TEMPLATE_LIMIT + 1);   send_whole(s);
    s = new_udp_send(24, 0, 512, 42);                      send_whole(s);
    s = new_udp_send(24, SEND_MAX, 1460, 42);              send_whole(s);

    // tunneled UDP: valid in B only, each tunnel rule and the UDP length rule at its boundary
    s = new_tunnel_udp_send(24, 56, 0, 20, 28, 48);        send_whole(s);
    s = new_tunnel_udp_send(24, 55, 0, 20, 28, 48);        send_whole(s);
    s = new_tunnel_udp_send(24, 70, 14, 34, 42, 62);       send_whole(s);
    s = new_tunnel_udp_send(24, 70, 14, 34, 41, 62);       send_whole(s);
    s = new_tunnel_udp_send(24, 70, 14, 33, 42, 62);       send_whole(s);
    s = new_tunnel_udp_send(24, 100, 14, 34, 50, 92);      send_whole(s);
    s = new_tunnel_udp_send(24, 100, 14, 34, 50, 93);      send_whole(s);
    s = new_tunnel_udp_send(24, 100, 14, 34, 50, 70);      send_whole(s);
    s = new_udp_send(24, 600, 256, 42);                    send_whole(s);

    // a disabled queue: status 4 when valid, 3 when not
    s = new_udp_send(25, 600, 256, 42);                    send_whole(s);
    s = new_udp_send(25, 600, 256, 41);                    send_whole(s);
    s = new_tunnel_udp_send(25, 56, 0, 20, 28, 48);        send_whole(s);
    drain("udp");
    check_no_leak("udp");
  endtask

  // plain frames at each boundary of their rules, stamps and the epoch
  function automatic Send plain_send(input int queue, input int len, input int tlen);
    Send s = new_send(queue, len, 0, tlen);
    s.plain = 1;
    s.l3    = $urandom_range(0, 255);
    s.l4    = $urandom_range(0, 255);
    s.seg   = $urandom_range(0, 2047);
    return s;
  endfunction

  task automatic phase_plain();
    Send s;
    int biggest = FRAME_MAX - TEMPLATE_LIMIT;
    configure(13, 1'b1, 0);
    configure(14, 1'b0, 3);

    // valid at every edge
    s = plain_send(13, 1, TEMPLATE_MIN_PLAIN);            send_whole(s);
    s = plain_send(13, 28, 14);                            send_whole(s);
    s = plain_send(13, FRAME_MAX - 14, 14);                send_whole(s);
    s = plain_send(13, biggest, TEMPLATE_LIMIT);           send_whole(s);
    s = plain_send(13, 257, TEMPLATE_LIMIT);               s.stamp = 1; send_whole(s);
    s = plain_send(13, 60, 54);                            s.stamp = 1; s.seg = 0; send_whole(s);
    drain("plain valid");

    // one byte past each edge
    s = plain_send(13, 0, 14);                             send_whole(s);
    s = plain_send(13, 10, TEMPLATE_MIN_PLAIN - 1);        s.stamp = 1; send_whole(s);
    s = plain_send(13, 10, TEMPLATE_LIMIT + 1);            send_whole(s);
    s = plain_send(13, FRAME_MAX - 13, 14);                s.stamp = 1; send_whole(s);
    s = plain_send(13, biggest + 1, TEMPLATE_LIMIT);       send_whole(s);
    s = plain_send(13, 100, 60);                           s.tunnel = 1; send_whole(s);
    s = plain_send(13, 100, 60);                           s.udp = 1; s.stamp = 1; send_whole(s);
    s = plain_send(14, 100, 60);                           s.stamp = 1; send_whole(s);
    drain("plain invalid");

    // a segmented send with a stamp, and the epoch taken at the descriptor
    epoch = 1'b1;
    s = new_send(13, 3000, 1000, 60);                      s.stamp = 1; send_whole(s);
    s = plain_send(13, 300, 20);                           s.stamp = 1; send_whole(s);
    drain("plain epoch");
    epoch = 1'b0;
    s = plain_send(13, 300, 20);                           s.stamp = 1; send_whole(s);
    drain("plain epoch back");
    check_no_leak("plain");
  endtask

  task automatic starve_around(input bit on);
    // nothing else may be in flight while the store is starved
    while (!ingest_idle)
      @(posedge clk);
    repeat (3) @(posedge clk);
    starve = on;
    repeat (3) @(posedge clk);
  endtask

  task automatic phase_overrun();
    Send s = new_send(13, 1000, 512, 60);
    configure(13, 1'b1, 1);
    starve_around(1'b1);
    send_descriptor(s, 1'b1);
    starve_around(1'b0);
    for (int k = 0; k < s.packets; k++)
      send_payload(s, k, 1'b0);

    // A refused descriptor right behind a send of its own queue whose records
    // are still held back by the scheduler must come out after them.
    ready_percent = 0;
    s = new_send(13, 1200, 600, 60);
    send_whole(s);
    starve_around(1'b1);
    s = new_send(13, 2000, 700, 60);
    send_descriptor(s, 1'b1);
    starve_around(1'b0);
    for (int k = 0; k < s.packets; k++)
      send_payload(s, k, 1'b0);
    repeat (20) @(posedge clk);
    if (events[13].size() != 4)
      fail($sformatf("refused descriptors: %0d records of queue 13 waiting, expected 4", events[13].size()));
    ready_percent = 100;

    // An invalid descriptor or a disabled queue needs no cell, so the store
    // being empty does not change its status.
    configure(15, 1'b0, 1);
    starve_around(1'b1);
    s = new_send(13, 1000, 255, 60);
    send_descriptor(s, 1'b1);
    s = new_send(15, 1000, 512, 60);
    send_descriptor(s, 1'b1);
    starve_around(1'b0);
    drain("refused descriptors");
    s = new_send(13, 1000, 512, 60);
    send_descriptor(s, 1'b0);
    starve_around(1'b1);
    send_payload(s, 0, 1'b1);
    starve_around(1'b0);
    for (int k = 1; k < s.packets; k++)
      send_payload(s, k, 1'b0);
    drain("overrun");
    s = new_send(13, 2000, 700, 60);
    send_whole(s);
    drain("after overrun");
    check_no_leak("overrun");
  endtask

  task automatic phase_inject();
    Send s;
    int payload_before = poisoned_payload;
    int template_before = poisoned_template;
    configure(14, 1'b1, 3);
    inject <= 2'b11;
    @(posedge clk);
    s = new_send(14, 1000, 400, 60);
    send_whole(s);
    drain("inject");
    if (poisoned_payload - payload_before != 1 || poisoned_template - template_before != 1
        || injections_done[0] != 1 || injections_done[1] != 1)
      fail($sformatf("inject: %0d payload and %0d template words poisoned",
                     poisoned_payload - payload_before, poisoned_template - template_before));
    if (inject != 2'b00)
      fail("inject bits did not clear");
    check_no_leak("inject");
  endtask

  task automatic phase_flush();
    Send sends[$];
    for (int q = 0; q < 8; q++) begin
      configure(q, 1'b1, q % 4);
      sends.push_back(new_send(q, $urandom_range(3000, 9000), random_segment(), 60));
    end
    // A refused descriptor's record is still in ingest when the flush comes,
    // because the scheduler takes nothing until then. The phase after the
    // flush fails on any record that survives it.
    configure(20, 1'b1, 0);
    ready_percent = 0;
    starve_around(1'b1);
    send_descriptor(new_send(20, 1000, 512, 60), 1'b1);
    starve_around(1'b0);
    flush_countdown = 400;
    interleave(sends);
    while (!link_down)
      @(posedge clk);
    ready_percent = 100;
    beat_valid = 1'b0;
    repeat (20) @(posedge clk);
    // the allocator rebuilds its free list and every count restarts
    reset_store();
    allocations.delete();
    for (int q = 0; q < QUEUES; q++) begin
      events[q].delete();
      host_outstanding[q] = 0;
      dut_outstanding[q] = 0;
    end
    for (int p = 0; p < 4; p++) begin
      cells_used[p] = 0;
      cells_back[p] = 0;
      seen_credit[p] = 0;
      expected_credit[p] = 0;
    end
    // a packet cut by the flush may or may not have had its effect
    expected_dropped        = seen_dropped;
    expected_accepted       = seen_accepted;
    expected_invalid        = seen_invalid;
    expected_ring_overrun   = seen_ring_overrun;
    expected_credit_overrun = seen_credit_overrun;
    flush <= 1'b0;
    link_down = 1'b0;
    repeat (5) @(posedge clk);
    phase_interleave(2, 8);
  endtask

  // loss of lock in the middle of traffic
  int flush_countdown = 0;

  always @(posedge clk) begin
    if (flush_countdown > 0) begin
      flush_countdown--;
      if (flush_countdown == 0) begin
        link_down = 1'b1;
        flush <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- run
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    reset_store();
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge clk);

    phase_sizes();
    max_gap = 3;
    ready_percent = 60;
    phase_interleave(4, 12);
    ready_percent = 100;
    max_gap = 0;
    phase_interleave(3, 16);
    max_gap = 2;
    phase_cell_end();
    phase_invalid();
    phase_udp();
    phase_plain();
    phase_overrun();
    phase_inject();
    phase_flush();

    if (errors == 0)
      $display("PASS ingest variant %s seed %0d", VARIANT_B ? "B" : "A", seed);
    else
      $display("FAIL ingest variant %s seed %0d: %0d errors", VARIANT_B ? "B" : "A", seed, errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL ingest: time-out");
    $finish;
  end

endmodule
