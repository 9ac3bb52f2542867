// Sends for the transmit unit testbenches, included in a testbench module
// that has VARIANT_B, COUNT_PAYLOAD_REFS and a cell_store_model named store

import "DPI-C" function void sm_new(input int id, input int tunnel, input int payload_length,
                                    input int segment_size, input int template_length,
                                    input int l3, input int l4, input int outer_l3,
                                    input int outer_l4);
import "DPI-C" function void sm_set_template(input int id, input int index, input int value);
import "DPI-C" function int  sm_template(input int id, input int index);
import "DPI-C" function void sm_set_payload(input int id, input int index, input int value);
import "DPI-C" function int  sm_segment_count(input int id);
import "DPI-C" function int  sm_segment_length(input int id, input int j);
import "DPI-C" function int  sm_payload_sum(input int id, input int j);
import "DPI-C" function int  sm_build(input int id, input int j);
import "DPI-C" function int  sm_frame_byte(input int index);
import "DPI-C" function int  sm_force_udp_zero(input int id);
import "DPI-C" function void sm_set_udp(input int id, input int udp);
import "DPI-C" function int  sm_force_datagram_zero(input int id);
import "DPI-C" function void sm_set_plain(input int id);

typedef enum int { OUT_FRAME, OUT_DISCARD, OUT_NONE } outcome_t;

class Send;
  int           id;
  int           queue;
  int           slot;
  int           cookie;
  int           status;
  bit           tunnel;
  bit           udp;
  bit           plain;
  bit           stamp;
  bit           epoch;
  int           payload_length;
  int           segment_size;
  int           template_length;
  int           l3, l4, outer_l3, outer_l4;
  cell_t        template_cell;
  cell_t        cells[$];
  byte unsigned payload[];
  int           segments;
  int           template_flip = -1;
  int           payload_flip = -1;
  int           bad_segment = -1;
endclass

typedef struct {
  builder_job_t job;
  int           send_id;
  int           segment;
  bit           lazy;
} plan_t;

Send   sends_by_id [int];
plan_t plan[$];
cell_t free_cells[$];
int    refs [CELLS];
bit    retired [CELLS];
int    send_count;
int    errors;
int    template_max;
bit    current_epoch;

function automatic void fail(input string message);
  errors++;
  $display("%0t ERROR: %s", $time, message);
endfunction

function automatic void reset_cells();
  free_cells.delete();
  for (int c = 0; c < CELLS; c++) begin
    free_cells.push_back(cell_t'(c));
    refs[c]    = 0;
    retired[c] = 1'b0;
    store.erase_cell(c);
  end
endfunction

function automatic cell_t take_cell();
  int    at;
  cell_t cell_number;
  if (free_cells.size() == 0) begin
    fail("testbench ran out of cells");
    $finish;
  end
  at   = $urandom_range(free_cells.size() - 1);
  cell_number = free_cells[at];
  free_cells.delete(at);
  store.erase_cell(int'(cell_number));
  return cell_number;
endfunction

function automatic void count_release(input cell_t cell_number, input string who);
  if (retired[cell_number])
    fail($sformatf("%s released cell %0d from before the flush", who, cell_number));
  else if (refs[cell_number] == 0)
    fail($sformatf("%s released cell %0d, which holds no reference", who, cell_number));
  else begin
    refs[cell_number]--;
    if (refs[cell_number] == 0)
      free_cells.push_back(cell_number);
  end
endfunction

// Cells dropped by a flush come back only after a later phase has run
// clean, so a stray release of one of them is seen as an error first.
function automatic void recycle_retired();
  for (int c = 0; c < CELLS; c++)
    if (retired[c]) begin
      retired[c] = 1'b0;
      free_cells.push_back(cell_t'(c));
    end
endfunction

function automatic int cells_held();
  int held = 0;
  for (int c = 0; c < CELLS; c++)
    held += refs[c];
  return held;
endfunction

// A send with the given layout, whose template and payload bytes are random.
// udp_zero_field zeroes the outer UDP checksum field, datagram_zero_field
// that of a UDP send's own header.
function automatic Send make_send(input int queue, input bit tunnel, input int template_length,
                                  input int l3, input int l4, input int outer_l3,
                                  input int outer_l4, input int payload_length,
                                  input int segment_size, input bit udp_zero_field = 1'b0,
                                  input bit udp = 1'b0, input bit datagram_zero_field = 1'b0);
  Send s = new;
  s.id              = send_count++;
  s.queue           = queue;
  s.epoch           = current_epoch;
  s.cookie          = int'($urandom_range(32'hFFFF));
  s.tunnel          = tunnel;
  s.udp             = udp;
  s.template_length = template_length;
  s.l3              = l3;
  s.l4              = l4;
  s.outer_l3        = outer_l3;
  s.outer_l4        = outer_l4;
  s.payload_length  = payload_length;
  s.segment_size    = segment_size;
  sm_new(s.id, int'(tunnel), payload_length, segment_size, template_length, l3, l4, outer_l3,
         outer_l4);
  sm_set_udp(s.id, int'(udp));

  for (int i = 0; i < template_length; i++)
    sm_set_template(s.id, i, int'($urandom_range(255)));
  sm_set_template(s.id, l3, 'h45);
  if (udp) begin
    sm_set_template(s.id, l3 + 9, 17);
    if (datagram_zero_field) begin
      sm_set_template(s.id, l4 + 6, 0);
      sm_set_template(s.id, l4 + 7, 0);
    end else if (sm_template(s.id, l4 + 6) == 0) begin
      sm_set_template(s.id, l4 + 6, 'hA5);
    end
  end else begin
    sm_set_template(s.id, l3 + 9, 6);
    sm_set_template(s.id, l4 + 12, 'h50);
    if ($urandom_range(1) == 1)
      sm_set_template(s.id, l4 + 13, sm_template(s.id, l4 + 13) | 'h89);
  end
  if (tunnel) begin
    sm_set_template(s.id, outer_l3, 'h45);
    sm_set_template(s.id, outer_l3 + 9, 17);
    if (udp_zero_field) begin
      sm_set_template(s.id, outer_l4 + 6, 0);
      sm_set_template(s.id, outer_l4 + 7, 0);
    end else if (sm_template(s.id, outer_l4 + 6) == 0) begin
      sm_set_template(s.id, outer_l4 + 6, 'h5A);
    end
  end

  s.payload = new[payload_length];
  for (int i = 0; i < payload_length; i++) begin
    s.payload[i] = byte'($urandom_range(255));
    sm_set_payload(s.id, i, int'(s.payload[i]));
  end
  s.segments = sm_segment_count(s.id);

  s.template_cell = take_cell();
  refs[s.template_cell]++;
  for (int c = 0; c < (payload_length + CELL_BYTES - 1) / CELL_BYTES; c++)
    s.cells.push_back(take_cell());
  if (COUNT_PAYLOAD_REFS) begin
    for (int j = 0; j < s.segments; j++) begin
      int first = j * segment_size;
      int last  = first + sm_segment_length(s.id, j) - 1;
      for (int c = first / CELL_BYTES; c <= last / CELL_BYTES; c++)
        refs[s.cells[c]]++;
    end
  end
  sends_by_id[s.id] = s;
  return s;
endfunction

// offsets that obey the descriptor rules, odd ones included
function automatic Send random_send(input int queue, input bit tunnel, input int max_segments,
                                    input bit udp_zero_field = 1'b0, input bit udp = 1'b0);
  int l3, l4, outer_l3, outer_l4, template_length, segment_size, payload_length;
  if (tunnel) begin
    outer_l3 = 14 + int'($urandom_range(5));
    outer_l4 = outer_l3 + 20 + int'($urandom_range(9));
    l3       = outer_l4 + 8 + int'($urandom_range(30));
  end else begin
    outer_l3 = 0;
    outer_l4 = 0;
    l3       = 14 + int'($urandom_range(9));
  end
  l4              = l3 + 20 + int'($urandom_range(tunnel ? 12 : 20));
  template_length = l4 + (udp ? 8 : 20);
  template_length += int'($urandom_range(template_max - template_length));
  segment_size    = 256 + int'($urandom_range((template_length > 58 ? 1518 - template_length : 1460) - 256));
  payload_length  = 1 + int'($urandom_range(segment_size * max_segments - 1));
  return make_send(queue, tunnel, template_length, l3, l4, outer_l3, outer_l4, payload_length,
                   segment_size, udp_zero_field, udp, udp && $urandom_range(3) == 0);
endfunction

// A plain frame send: any template bytes, one frame of template and payload.
// The segment size stands for the whole payload, as ingest cuts it.
function automatic Send make_plain(input int queue, input int template_length,
                                   input int payload_length, input bit stamp = 1'b0);
  Send s = new;
  s.id              = send_count++;
  s.queue           = queue;
  s.epoch           = current_epoch;
  s.cookie          = int'($urandom_range(32'hFFFF));
  s.plain           = 1'b1;
  s.stamp           = stamp;
  s.template_length = template_length;
  s.payload_length  = payload_length;
  s.segment_size    = payload_length;
  sm_new(s.id, 0, payload_length, payload_length, template_length, 0, 0, 0, 0);
  sm_set_plain(s.id);
  for (int i = 0; i < template_length; i++)
    sm_set_template(s.id, i, int'($urandom_range(255)));
  s.payload = new[payload_length];
  for (int i = 0; i < payload_length; i++) begin
    s.payload[i] = byte'($urandom_range(255));
    sm_set_payload(s.id, i, int'(s.payload[i]));
  end
  s.segments = 1;
  s.template_cell = take_cell();
  refs[s.template_cell]++;
  for (int c = 0; c < (payload_length + CELL_BYTES - 1) / CELL_BYTES; c++)
    s.cells.push_back(take_cell());
  if (COUNT_PAYLOAD_REFS)
    foreach (s.cells[c])
      refs[s.cells[c]]++;
  sends_by_id[s.id] = s;
  return s;
endfunction

// a send that ingest found invalid, with no cells
function automatic Send invalid_send(input int queue, input logic [3:0] status);
  Send s = new;
  s.id             = send_count++;
  s.queue          = queue;
  s.epoch          = current_epoch;
  s.cookie         = int'($urandom_range(32'hFFFF));
  s.status         = int'(status);
  s.segments       = 1;
  s.payload_length = 0;
  s.segment_size   = 256;
  sends_by_id[s.id] = s;
  return s;
endfunction

function automatic void place_template(input Send s);
  for (int i = 0; i < s.template_length; i++)
    store.write_byte(int'(s.template_cell), i, sm_template(s.id, i));
  if (s.template_flip >= 0)
    store.flip_parity(int'(s.template_cell), s.template_flip);
  for (int c = 0; c + 1 < s.cells.size(); c++)
    store.set_next(int'(s.cells[c]), int'(s.cells[c+1]));
endfunction

function automatic void place_payload(input Send s, input int first, input int count);
  for (int k = first; k < first + count; k++) begin
    store.write_byte(int'(s.cells[k / CELL_BYTES]), k % CELL_BYTES, int'(s.payload[k]));
    if (k == s.payload_flip)
      store.flip_parity(int'(s.cells[k / CELL_BYTES]), k % CELL_BYTES);
  end
endfunction

function automatic void place_segment(input Send s, input int j);
  place_payload(s, j * s.segment_size, sm_segment_length(s.id, j));
endfunction

function automatic void flip_template(input Send s);
  s.template_flip = int'($urandom_range(s.template_length - 1));
endfunction

function automatic void flip_payload(input Send s, input int j);
  int first = j * s.segment_size;
  s.payload_flip = first + int'($urandom_range(sm_segment_length(s.id, j) - 1));
  s.bad_segment  = j;
endfunction

function automatic builder_job_t make_job(input Send s, input int j);
  builder_job_t job = '0;
  int first = j * s.segment_size;
  job.segment.queue = queue_t'(s.queue);
  job.segment.index = 8'(j);
  job.segment.first = s.status != 0 ? s.stamp || 1'($urandom_range(1)) : j == 0;
  job.segment.last  = j == s.segments - 1;
  job.send.queue    = queue_t'(s.queue);
  job.send.cookie   = 16'(s.cookie);
  job.send.status   = 4'(s.status);
  job.send.stamp    = s.stamp;
  job.send.epoch    = s.epoch;
  job.slot          = 4'(s.slot);
  if (s.status == 0) begin
    job.segment.first_cell  = s.cells[first / CELL_BYTES];
    job.segment.offset      = 8'(first % CELL_BYTES);
    job.segment.length      = 11'(sm_segment_length(s.id, j));
    job.segment.send_offset = 17'(first);
    job.segment.payload_sum = 16'(sm_payload_sum(s.id, j));
    job.send.payload_len     = 17'(s.payload_length);
    job.send.segment_size    = 11'(s.segment_size);
    job.send.template_len    = 9'(s.template_length);
    job.send.l3_offset       = 8'(s.l3);
    job.send.l4_offset       = 8'(s.l4);
    job.send.outer_l3_offset = 8'(s.outer_l3);
    job.send.outer_l4_offset = 8'(s.outer_l4);
    job.send.tunnel          = s.tunnel;
    job.send.udp             = s.udp;
    job.send.plain           = s.plain;
    job.send.template_cell   = s.template_cell;
    job.load                 = j == 0;
  end
  return job;
endfunction

function automatic outcome_t outcome(input Send s, input int j);
  if (s.status != 0 || s.template_flip >= 0)
    return OUT_NONE;
  if (s.bad_segment >= 0)
    return j < s.bad_segment ? OUT_FRAME : j == s.bad_segment ? OUT_DISCARD : OUT_NONE;
  return OUT_FRAME;
endfunction

function automatic completion_t completion(input Send s);
  completion_t c;
  c.queue  = queue_t'(s.queue);
  c.cookie = 16'(s.cookie);
  if (s.status != 0) begin
    c.status = 4'(s.status);
    c.frames = 9'd0;
  end else if (s.template_flip >= 0) begin
    c.status = STATUS_TEMPLATE_PARITY;
    c.frames = 9'd0;
  end else if (s.bad_segment >= 0) begin
    c.status = STATUS_PAYLOAD_PARITY;
    c.frames = 9'(s.bad_segment);
  end else begin
    c.status = STATUS_OK;
    c.frames = 9'(s.segments);
  end
  return c;
endfunction

// Jobs in scheduler order: the queues take turns one segment at a time,
// and each queue finishes a send before it starts the next. A send takes a
// slot at its first job and gives it back after its last. Slots are taken
// in turn, or lowest first, which reuses a slot as soon as it is free.
int next_slot;

function automatic void schedule(input Send sends[$], input bit lazy = 1'b0,
                                 input bit lowest_slot = 1'b0);
  int order[$];
  int next_send [int];
  int next_segment [int];
  Send queued [int][$];
  bit  slot_busy [16];
  int  left = 0;

  foreach (sends[i]) begin
    if (!queued.exists(sends[i].queue))
      order.push_back(sends[i].queue);
    queued[sends[i].queue].push_back(sends[i]);
    left += sends[i].segments;
    if (!lazy && sends[i].status == 0) begin
      place_template(sends[i]);
      place_payload(sends[i], 0, sends[i].payload_length);
    end else if (sends[i].status == 0) begin
      place_template(sends[i]);
    end
  end
  foreach (order[i]) begin
    next_send[order[i]]    = 0;
    next_segment[order[i]] = 0;
  end

  while (left > 0) begin
    foreach (order[i]) begin
      int  q = order[i];
      Send s;
      plan_t p;
      if (next_send[q] == queued[q].size())
        continue;
      s = queued[q][next_send[q]];
      if (next_segment[q] == 0) begin
        s.slot = -1;
        for (int k = 0; k < 16; k++) begin
          int candidate = lowest_slot ? k : (next_slot + k) % 16;
          if (!slot_busy[candidate] && s.slot < 0) begin
            s.slot               = candidate;
            slot_busy[candidate] = 1'b1;
          end
        end
        next_slot = (s.slot + 1) % 16;
      end
      p.job     = make_job(s, next_segment[q]);
      p.send_id = s.id;
      p.segment = next_segment[q];
      p.lazy    = lazy;
      plan.push_back(p);
      left--;
      next_segment[q]++;
      if (next_segment[q] == s.segments) begin
        slot_busy[s.slot] = 1'b0;
        next_segment[q]   = 0;
        next_send[q]++;
      end
    end
  end
endfunction
