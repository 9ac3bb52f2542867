// Queue scheduler: per-queue segment lists, one open send per queue, round-robin per port
//
// Each queue keeps its sends in a ring of four and its ready segments in a linked list
// threaded through a 512-entry table indexed by the segment's first cell. A single engine
// takes segment records into the lists and issues one builder job at a time: it picks a
// port whose job register is empty, the next eligible queue of that port after the one it
// served last, and reads the head segment and the head send out of the tables. The send at
// the head of a ring is the open one. It takes a template slot with its first job and
// gives it back, together with its ring entry, with its last job. A send that ingest
// closes at a credit overrun ends with a release-only segment, or, when nothing of its
// current segment was written, with a mark on its last queued segment or an empty job.
module scheduler
  import antwren_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,

  input  logic        send_valid,
  output logic        send_ready,
  input  send_info_t  send_info,
  output logic [31:0] ring_full,

  input  logic        segment_valid,
  output logic        segment_ready,
  input  segment_t    segment,

  output logic [3:0]         job_valid,
  input  logic [3:0]         job_ready,
  output builder_job_t [3:0] job
);

  localparam int SLOTS = 16;

  typedef logic [$clog2(RING_DEPTH)-1:0] entry_t;
  typedef logic [$clog2(SLOTS)-1:0]      slot_t;

  // A send is kept without its queue, in three 36-bit words.
  localparam int SEND_BITS = $bits(send_info_t) - $bits(queue_t);
  typedef logic [SEND_BITS-1:0] send_body_t;

  if (SEND_BITS > 108) begin : g_send_check
    $error("scheduler: a send of %0d bits does not fit three ring words", SEND_BITS);
  end

  // A segment is kept without its queue and first cell, which the list already knows.
  typedef struct packed {
    logic [7:0]  offset;
    logic [10:0] length;
    logic [16:0] send_offset;
    logic [7:0]  index;
    logic [15:0] payload_sum;
    logic        first;
    logic        last;
  } segment_body_t;

  localparam int SEGMENT_BITS = $bits(segment_body_t);

  logic clear;
  assign clear = rst || flush;

  // queue state seen by every queue's eligibility
  // A queue's port is taken from its latest send. The port of a queue changes only
  // while it has no send outstanding, so it is also the port of every send in its ring.
  logic   [QUEUES-1:0][2:0]            ring_count;
  entry_t [QUEUES-1:0]                 ring_head;
  logic   [QUEUES-1:0][RING_DEPTH-1:0] entry_failed;
  logic   [QUEUES-1:0][PORTS-1:0]      queue_port;
  logic   [QUEUES-1:0]                 list_any;
  logic   [QUEUES-1:0]                 send_open;

  // sends closed at a credit overrun with nothing of their current segment
  // written: either the list's tail then ends the send, or an empty job does
  logic   [QUEUES-1:0]                 close_pending;
  logic   [QUEUES-1:0]                 close_marked;
  cell_t                               close_cell [QUEUES];

  // per-port state
  logic   [PORTS-1:0][SLOTS-1:0] slot_busy;
  queue_t [PORTS-1:0]            last_served;

  always_comb
    for (int q = 0; q < QUEUES; q++)
      ring_full[q] = ring_count[q] == 3'(RING_DEPTH);

  // send path, three words per send
  (* no_rw_check *) logic [35:0] ring_mem [512];

  logic [107:0] send_word_data;
  logic [1:0]   send_word;
  send_info_t   send_held;
  entry_t       send_entry;
  logic         send_busy;
  logic         send_take;
  logic         send_done;

  assign send_ready = !send_busy && !clear && !ring_full[send_info.queue];
  assign send_take  = send_valid && send_ready;
  assign send_done  = send_busy && send_word == 2'd2 && !clear;

  // A pop in the same cycle moves the head up and the count down, so the entry
  // taken here stays right until the send is done.
  always_ff @(posedge clk) begin
    if (clear) begin
      send_busy <= 1'b0;
      send_word <= '0;
    end else if (!send_busy) begin
      send_busy <= send_take;
      send_word <= 2'd0;
    end else begin
      send_word <= send_word + 2'd1;
      if (send_word == 2'd2)
        send_busy <= 1'b0;
    end
    if (send_take) begin
      send_held  <= send_info;
      send_entry <= ring_head[send_info.queue] + entry_t'(ring_count[send_info.queue]);
    end
  end

  always_comb begin
    send_word_data = '0;
    send_word_data[SEND_BITS-1:0] = {send_held.port, send_held.payload_len,
      send_held.segment_size, send_held.template_len, send_held.l3_offset,
      send_held.l4_offset, send_held.outer_l3_offset, send_held.outer_l4_offset,
      send_held.tunnel, send_held.udp, send_held.plain, send_held.stamp, send_held.epoch,
      send_held.cookie, send_held.template_cell, send_held.status};
  end

  always_ff @(posedge clk)
    if (send_busy)
      ring_mem[{send_held.queue, send_entry, send_word}] <= send_word_data[36*send_word +: 36];

  // segment table, data in lanes 0 to 6 and the next cell in lane 7
  (* no_rw_check *) logic [71:0] table_mem [CELLS];

  logic [7:0]  table_we;
  cell_t       table_waddr;
  logic [71:0] table_wdata;

  always_ff @(posedge clk)
    for (int lane = 0; lane < 8; lane++)
      if (table_we[lane])
        table_mem[table_waddr][9*lane +: 9] <= table_wdata[9*lane +: 9];

  // list ends and template slots, touched only by the engine
  cell_t list_head [QUEUES];
  cell_t list_tail [QUEUES];
  slot_t send_slot [QUEUES];

  // engine
  typedef enum logic [3:0] {
    S_IDLE, S_LINK, S_MASK, S_PICK, S_READ0, S_READ1, S_READ2, S_HOLD, S_ISSUE, S_SETTLE
  } state_t;

  state_t      state;
  cell_t       arrival_cell;
  port_t       port_pick;
  queue_t      queue_pick;
  logic        failed_pick;
  logic        close_pick;
  logic        close_hit;
  logic        head_is_tail;
  cell_t       head_cell;
  cell_t       tail_cell;
  logic        ring_re;
  logic [8:0]  ring_raddr;
  logic [35:0] ring_rdata;
  logic [35:0] ring_word0;
  logic [35:0] ring_word1;
  logic [35:0] ring_word2;
  logic        table_re;
  // Bit 62 pads lane 6 and is never read. Bit 16 of send_offset marks a
  // segment that closes its send at a credit overrun.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [71:0] table_rdata;
  logic [71:0] table_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign head_cell     = list_head[queue_pick];
  assign tail_cell     = list_tail[queue_pick];

  // Address and data depend on the state alone, and only the lane enables on the handshake.
  // A close with no bytes of its own past the send's first segment has no
  // cell to name it, so it goes into the close flags instead of the table.
  logic segment_close_only;
  logic arrival_close;

  assign segment_close_only = segment.send_offset[16] && segment.length == '0 && !segment.first;

  always_comb begin
    table_waddr = state == S_LINK ? tail_cell : segment.first_cell;
    table_wdata = '0;
    table_wdata[SEGMENT_BITS-1:0] = {segment.offset, segment.length, segment.send_offset,
      segment.index, segment.payload_sum, segment.first, segment.last};
    table_wdata[71:63] = arrival_cell;
    table_we = '0;
    if (segment_valid && segment_ready && !segment_close_only)
      table_we = 8'h7F;
    else if (state == S_LINK && list_any[queue_pick] && !arrival_close)
      table_we = 8'h80;
  end

  // eligibility, registered and so one cycle old
  // Every change that can make a queue ineligible is followed by S_SETTLE, so the
  // stale copy is never used after such a change.
  logic [PORTS-1:0]             slot_left;
  logic [QUEUES-1:0]            head_failed;
  logic [PORTS-1:0][QUEUES-1:0] eligible;

  always_comb begin
    for (int p = 0; p < PORTS; p++)
      slot_left[p] = !(&slot_busy[p]);
    for (int q = 0; q < QUEUES; q++)
      head_failed[q] = entry_failed[q][ring_head[q]];
  end

  logic [PORTS-1:0][QUEUES-1:0] eligible_now;
  logic [PORTS-1:0]             port_any;

  always_comb
    for (int p = 0; p < PORTS; p++)
      for (int q = 0; q < QUEUES; q++)
        eligible_now[p][q] = !clear && ring_count[q] != 3'd0 && queue_port[q][p]
          && (head_failed[q] || ((list_any[q] || close_pending[q]) && (send_open[q] || slot_left[p])));

  always_ff @(posedge clk) begin
    eligible <= eligible_now;
    for (int p = 0; p < PORTS; p++)
      port_any[p] <= |eligible_now[p];
  end

  // port pick, rotating after the last port picked
  logic [PORTS-1:0] port_wants;
  logic             port_found;
  port_t            port_next;
  port_t            port_last;

  always_comb begin
    for (int p = 0; p < PORTS; p++)
      port_wants[p] = port_any[p] && !job_valid[p];
    port_found = 1'b0;
    port_next  = '0;
    for (int k = 1; k <= PORTS; k++) begin
      port_t p;
      p = port_last + port_t'(k);
      if (!port_found && port_wants[p]) begin
        port_found = 1'b1;
        port_next  = p;
      end
    end
  end

  // Arrivals and jobs take turns when both are waiting, so neither can hold off the other.
  logic arrival_last;
  logic arrival_turn;

  assign arrival_turn  = !(arrival_last && |(port_any & ~job_valid));
  assign segment_ready = state == S_IDLE && !clear && arrival_turn;

  // queue pick, round-robin after the last queue served on the port
  // S_MASK splits the port's wanted queues into those above the last one served and
  // all of them, and S_PICK takes the lowest of the first set, or of the second when
  // the first is empty. Each half fits one cycle.
  logic [QUEUES-1:0] wants;
  logic [QUEUES-1:0] above;
  queue_t            queue_next;

  // lowest set bit as a tree of pairs, five mux levels deep
  function automatic queue_t lowest_set(logic [QUEUES-1:0] bits);
    logic   [QUEUES-1:0] any;
    queue_t              index [QUEUES];
    any = bits;
    for (int i = 0; i < QUEUES; i++)
      index[i] = '0;
    for (int width = 1; width < QUEUES; width = width * 2)
      for (int i = 0; i < QUEUES; i = i + 2 * width) begin
        if (!any[i])
          index[i] = index[i + width] | queue_t'(width);
        any[i] = any[i] | any[i + width];
      end
    return index[0];
  endfunction

  assign queue_next = above != '0 ? lowest_set(above) : lowest_set(wants);

  // table and ring reads
  assign ring_re    = state == S_READ0 || state == S_READ1 || state == S_READ2;
  assign ring_raddr = {queue_pick, ring_head[queue_pick],
                       state == S_READ2 ? 2'd2 : state == S_READ1 ? 2'd1 : 2'd0};
  assign table_re   = state == S_READ0;

  always_ff @(posedge clk) begin
    if (ring_re)
      ring_rdata <= ring_mem[ring_raddr];
    if (table_re)
      table_rdata <= table_mem[head_cell];
  end

  // job assembly
  builder_job_t  job_next;
  send_body_t    send_body;
  segment_body_t segment_body;
  slot_t         slot_free;
  slot_t         slot_pick;
  slot_t         slot_held;
  logic          open_pick;
  slot_t         job_slot;
  logic          job_last;
  logic          job_load;

  always_comb begin
    slot_free = '0;
    for (int s = SLOTS - 1; s >= 0; s--)
      if (!slot_busy[port_pick][s])
        slot_free = slot_t'(s);
  end

  assign send_body    = send_body_t'({ring_word2, ring_word1, ring_word0});
  assign segment_body = segment_body_t'(table_word[SEGMENT_BITS-1:0]);
  assign job_last     = failed_pick || close_pick || close_hit || segment_body.last;
  assign job_load     = !failed_pick && !open_pick;
  assign job_slot     = job_load ? slot_pick : slot_held;

  always_comb begin
    job_next = '0;
    {job_next.send.port, job_next.send.payload_len, job_next.send.segment_size,
     job_next.send.template_len, job_next.send.l3_offset, job_next.send.l4_offset,
     job_next.send.outer_l3_offset, job_next.send.outer_l4_offset, job_next.send.tunnel,
     job_next.send.udp, job_next.send.plain, job_next.send.stamp, job_next.send.epoch,
     job_next.send.cookie, job_next.send.template_cell, job_next.send.status} = send_body;
    job_next.send.queue     = queue_pick;
    job_next.segment.queue  = queue_pick;
    if (failed_pick) begin
      // A failed send goes out as one empty job so that it completes in order.
      job_next.segment.first = 1'b1;
      job_next.segment.last  = 1'b1;
    end else if (close_pick) begin
      // The open send's close, after all its segments have gone
      job_next.segment.send_offset = 17'h10000;
      job_next.segment.last        = 1'b1;
      job_next.slot                = slot_held;
    end else begin
      job_next.segment.first_cell  = head_cell;
      job_next.segment.offset      = segment_body.offset;
      job_next.segment.length      = segment_body.length;
      job_next.segment.send_offset = segment_body.send_offset;
      job_next.segment.index       = segment_body.index;
      job_next.segment.payload_sum = segment_body.payload_sum;
      job_next.segment.first       = segment_body.first;
      job_next.segment.last        = segment_body.last || close_hit;
      if (close_hit) begin
        job_next.segment.send_offset[16] = 1'b1;
        job_next.segment.last            = 1'b1;
      end
      job_next.slot = job_slot;
      job_next.load = job_load;
    end
  end

  // list ends and slots
  always_ff @(posedge clk) begin
    if (state == S_LINK && !arrival_close) begin
      if (!list_any[queue_pick])
        list_head[queue_pick] <= arrival_cell;
      list_tail[queue_pick] <= arrival_cell;
    end
    if (state == S_LINK && arrival_close)
      close_cell[queue_pick] <= tail_cell;
    if (state == S_ISSUE && !failed_pick && !close_pick) begin
      list_head[queue_pick] <= table_word[71:63];
      if (job_load)
        send_slot[queue_pick] <= slot_pick;
    end
  end

  // engine sequence and state updates
  always_ff @(posedge clk) begin
    if (clear) begin
      state       <= S_IDLE;
      arrival_last <= 1'b0;
      port_last   <= '0;
      ring_head   <= '0;
      ring_count  <= '0;
      list_any    <= '0;
      send_open   <= '0;
      slot_busy   <= '0;
      close_pending <= '0;
      close_marked  <= '0;
      last_served <= '0;
      job_valid   <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++)
        if (job_ready[p])
          job_valid[p] <= 1'b0;

      if (send_done) begin
        entry_failed[send_held.queue][send_entry] <= send_held.status != 4'd0;
        queue_port[send_held.queue] <= 4'(1) << send_held.port;
      end

      case (state)
        S_IDLE:
          if (segment_valid && arrival_turn) begin
            // The arrival borrows queue_pick, so every list access has one index.
            queue_pick    <= segment.queue;
            arrival_cell  <= segment.first_cell;
            arrival_close <= segment_close_only;
            arrival_last  <= 1'b1;
            state         <= S_LINK;
          end else if (port_found) begin
            arrival_last <= 1'b0;
            port_pick <= port_next;
            port_last <= port_next;
            state     <= S_MASK;
          end

        // Everything in the list at a close belongs to the closing send, so
        // its tail is the send's last segment.
        S_LINK: begin
          if (!arrival_close)
            list_any[queue_pick] <= 1'b1;
          else if (list_any[queue_pick])
            close_marked[queue_pick] <= 1'b1;
          else
            close_pending[queue_pick] <= 1'b1;
          state <= S_SETTLE;
        end

        S_MASK: begin
          wants <= eligible[port_pick];
          for (int q = 0; q < QUEUES; q++)
            above[q] <= eligible[port_pick][q] && queue_t'(q) > last_served[port_pick];
          state <= S_PICK;
        end

        S_PICK: begin
          queue_pick <= queue_next;
          state      <= S_READ0;
        end

        S_READ0: begin
          failed_pick <= head_failed[queue_pick];
          close_pick  <= !head_failed[queue_pick] && close_pending[queue_pick];
          state       <= S_READ1;
        end

        S_READ1: begin
          head_is_tail <= head_cell == tail_cell;
          close_hit    <= !failed_pick && !close_pick && close_marked[queue_pick] &&
                          head_cell == close_cell[queue_pick];
          ring_word0 <= ring_rdata;
          table_word <= table_rdata;
          slot_pick  <= slot_free;
          slot_held  <= send_slot[queue_pick];
          open_pick  <= send_open[queue_pick];
          state      <= S_READ2;
        end

        S_READ2: begin
          ring_word1 <= ring_rdata;
          state      <= S_HOLD;
        end

        S_HOLD: begin
          ring_word2 <= ring_rdata;
          state      <= S_ISSUE;
        end

        S_ISSUE: begin
          job[port_pick]         <= job_next;
          job_valid[port_pick]   <= 1'b1;
          last_served[port_pick] <= queue_pick;

          if (close_pick)
            close_pending[queue_pick] <= 1'b0;
          if (close_hit)
            close_marked[queue_pick] <= 1'b0;

          if (!failed_pick && !close_pick) begin
            if (head_is_tail)
              list_any[queue_pick] <= 1'b0;
            if (job_load) begin
              send_open[queue_pick] <= 1'b1;
              slot_busy[port_pick][slot_pick] <= 1'b1;
            end
          end

          if (job_last) begin
            ring_head[queue_pick] <= ring_head[queue_pick] + 1'b1;
            send_open[queue_pick] <= 1'b0;
            if (!failed_pick)
              slot_busy[port_pick][job_slot] <= 1'b0;
          end
          state <= S_SETTLE;
        end

        default: state <= S_IDLE;
      endcase

      // ring count, filled by the send path and drained by the engine
      for (int q = 0; q < QUEUES; q++)
        ring_count[q] <= ring_count[q]
          + 3'(send_done && send_held.queue == queue_t'(q))
          - 3'(state == S_ISSUE && job_last && queue_pick == queue_t'(q));
    end
  end

endmodule
