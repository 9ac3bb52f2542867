// Transmit gather of one port: staged header, payload realignment, parity, cell release
//
// For each job we pass the staged header and then the payload through a byte
// packer into the transmit FIFO, so the payload follows a header of any
// length. Payload reads run ahead into an eight-entry buffer and follow the
// next-cell pointer, which comes back with the first read of each cell. A
// cell is released when the last word that the segment needs from it leaves
// the buffer. A release-only job reads one word per cell just to walk the
// chain. While the port is held down, a frame is read and checked in the same
// way but never written, and its cells are released as usual. A stamped first
// frame is committed with its stamp request, and only while the port's stamp
// FIFO has room for it. If it is not committed, a notice goes back instead so
// that the send still gets its stamp packet.
module gather
  import antwren_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  input  logic         held_down,

  input  logic         gjob_valid,
  output logic         gjob_ready,
  input  gather_job_t  gjob,
  output logic [5:0]   stage_rd_addr,
  input  logic [63:0]  stage_rd_data,
  output logic         stage_free,

  output logic         rd_valid,
  input  logic         rd_accept,
  output cell_t        rd_cell,
  output logic [4:0]   rd_word,
  input  logic         rdr_valid,
  input  logic [63:0]  rdr_data,
  input  logic [7:0]   rdr_parity_ok,
  input  cell_t        rdr_next,

  output logic         rel_valid,
  input  logic         rel_ready,
  output cell_t        rel_cell,

  // transmit FIFO, core side
  output logic         fifo_wr_valid,
  input  logic         fifo_wr_ready,
  output logic [63:0]  fifo_wr_data,
  output logic         fifo_commit,
  output logic [10:0]  fifo_commit_len,
  output stamp_request_t fifo_commit_request,
  output logic         fifo_discard,

  // stamps
  input  logic         stamp_room,
  output logic         stamp_miss_valid,
  input  logic         stamp_miss_ready,
  output stamp_request_t stamp_miss,

  output logic         cpl_valid,
  input  logic         cpl_ready,
  output completion_t  cpl,

  output logic         ev_payload_parity,
  output logic         ev_tx_down_drop
);

  localparam int DEPTH    = 8;
  localparam int PTR_BITS = 3;

  typedef enum logic [1:0] { IDLE, START, RUN, FINISH } state_t;

  localparam logic [3:0] STATUS_PORT_DOWN = 4'd6;

  function automatic logic [63:0] rotate_lanes(input logic [63:0] data, input logic [2:0] lanes);
    return (data << (8 * lanes)) | (data >> (7'd64 - 7'(8 * lanes)));
  endfunction

  state_t      state;
  gather_job_t job_q;
  logic        walk;
  logic        held, down;
  logic        failed_before, down_before;
  logic [8:0]  frames_before;

  // per-queue send state: failed flag, a frame discarded at a held-down port,
  // and frames sent
  logic [10:0] queue_state [QUEUES];
  logic [10:0] queue_read;
  assign queue_read = queue_state[job_q.queue];

  // header
  logic [5:0]  header_left;
  logic [4:0]  header_word;
  logic [2:0]  header_tail;
  logic        header_take;

  // payload reads
  cell_t       issue_cell, next_cell;
  logic [4:0]  issue_word;
  logic [7:0]  issue_left;
  logic        issue_last;
  logic [7:0]  last_mask;
  logic [3:0]  last_count;
  logic        issue_first, issue_cell_first, wait_next, next_valid;
  logic [2:0]  end_lane;
  logic [2:0]  first_lane;
  logic [7:0]  issue_lanes;
  logic        leave_cell;

  // read buffer
  cell_t       meta_cell     [DEPTH];
  logic [2:0]  meta_first    [DEPTH];
  logic [3:0]  meta_count    [DEPTH];
  logic [7:0]  meta_lanes    [DEPTH];
  logic        meta_cell_end [DEPTH];
  logic        meta_last     [DEPTH];
  logic [DEPTH-1:0] meta_cell_first;
  logic [63:0] buffer_data   [DEPTH];
  logic [7:0]  buffer_parity [DEPTH];
  logic [PTR_BITS:0] issue_ptr, response_ptr, pop_ptr;
  logic [PTR_BITS-1:0] pop_index;
  logic        entry_ready, pop;
  logic [5:0]  in_flight;
  logic        draining;
  logic        response;

  // chunk handed to the packer
  logic        chunk_valid, chunk_take, chunk_free;
  logic [63:0] chunk_data;
  logic [2:0]  chunk_first;
  logic [2:0]  chunk_shift, payload_shift;
  logic [3:0]  chunk_count;
  logic        chunk_error, chunk_last;

  // packer
  logic [63:0] pending;
  logic [2:0]  fill;
  logic [3:0]  total;
  logic [63:0] rotated, merged;
  logic        tail_pending, payload_done, frame_bad;
  logic        out_free, out_push, out_pop;
  logic [63:0] out_word;

  // output queue
  logic [63:0] out_data [2];
  logic [1:0]  out_count;
  logic        out_head, out_tail;

  // releases
  cell_t       release_mem [4];
  logic [2:0]  release_head, release_tail;
  logic        release_space;

  assign gjob_ready = state == IDLE && !flush && !rst;

  // A job finishes once its completion and its commit's stamp room can be
  // taken, and a stamped job that sends nothing once the last notice has
  // gone. The notice's ready is not used: it comes from the tx arbiter's
  // output through the stamp return, and on the full device that path ran
  // on through this decision into the state and completion enables (nine
  // LUT levels, core_clk at 97.1 MHz). Waiting for the notice to go costs a
  // cycle only after a stamped frame that was not sent.
  logic sending, finish_go;

  assign sending   = !walk && !frame_bad && !down;
  assign finish_go = (!job_q.segment.last || !cpl_valid || cpl_ready)
                  && (!job_q.stamp || (sending ? stamp_room : !stamp_miss_valid));

  // read issue
  assign end_lane   = 3'(job_q.segment.offset[2:0] + 3'(job_q.segment.length) - 3'd1);
  assign leave_cell = walk || issue_word == 5'd31;

  // byte lanes of the segment in the word being read
  // Whether the word is the segment's last, and that word's lanes, are
  // registers, which keeps the count's compare and the end lane's adder off
  // the read buffer's write data.
  assign first_lane  = issue_first ? job_q.segment.offset[2:0] : 3'd0;
  assign issue_lanes = (8'hFF << first_lane) & (issue_last ? last_mask : 8'hFF);

  assign rd_valid = state == RUN && issue_left != '0 && !wait_next &&
                    (issue_ptr - pop_ptr) != (PTR_BITS + 1)'(DEPTH) && !flush && !draining;
  assign rd_cell  = issue_cell;
  assign rd_word  = issue_word;

  // After a flush no read is issued and every response is dropped until the
  // reads from before it have all come back.
  assign response = rdr_valid && !draining && !flush;

  // buffer head
  // Whether an entry waits and whether the release queue has room are kept
  // in registers of their own, set from the pointers' next values, so that
  // the pop, which loads the chunk's 80 registers, does not compare the
  // pointers first. The assertions at the end check both against the
  // pointers.
  logic entry_waiting, release_room, release_push, release_pop;

  assign pop_index     = pop_ptr[PTR_BITS-1:0];
  assign entry_ready   = entry_waiting;
  assign release_space = release_room;
  assign release_push  = pop && meta_cell_end[pop_index];
  assign release_pop   = rel_valid && rel_ready;

  always_ff @(posedge clk)
    if (rst || flush) begin
      entry_waiting <= 1'b0;
      release_room  <= 1'b1;
    end else begin
      entry_waiting <= response_ptr + (PTR_BITS + 1)'(response) != pop_ptr + (PTR_BITS + 1)'(pop);
      release_room  <= release_tail + 3'(release_push) - release_head - 3'(release_pop) != 3'd4;
    end

  always_comb begin
    header_take = 1'b0;
    pop         = 1'b0;
    if (state == RUN) begin
      if (!walk && header_left != '0)
        header_take = chunk_free;
      else if (entry_ready && (release_space || !meta_cell_end[pop_index]))
        pop = walk || chunk_free;
    end
  end

  assign stage_rd_addr = {job_q.stage, header_take ? header_word + 5'd1 : header_word};

  // packer
  // The rotation is a register of the chunk. It is 0 for every header word,
  // which leaves the packer empty, and (H - offset) mod 8 for every payload
  // word, so it needs neither the fill nor a subtraction in the cycle. An
  // assertion at the end checks it against fill - chunk_first.
  // Two output words are held, and a chunk is taken only while fewer than two
  // are waiting. The FIFO's ready then reaches no further than the queue
  // pointers, because it comes from the shell at the edge of the die.
  assign out_free = out_count != 2'd2;
  assign total    = {1'b0, fill} + chunk_count;
  assign rotated  = rotate_lanes(chunk_data, chunk_shift);

  always_comb begin
    for (int i = 0; i < 8; i++)
      merged[8*i +: 8] = i < int'(fill) ? pending[8*i +: 8] : rotated[8*i +: 8];
  end

  // A chunk waits for a free output register even when it completes no word,
  // which keeps the fill adder out of the ready path.
  assign chunk_take = chunk_valid && !tail_pending && (frame_bad || out_free);
  assign chunk_free = !chunk_valid || chunk_take;

  assign fifo_wr_valid = out_count != 2'd0 && !flush;
  assign fifo_wr_data  = out_data[out_head];
  assign out_pop       = fifo_wr_valid && fifo_wr_ready;

  always_comb begin
    out_push = 1'b0;
    out_word = merged;
    if (tail_pending) begin
      out_push = out_free;
      out_word = pending & ~({64{1'b1}} << (8 * fill));
    end else if (chunk_take && !frame_bad && !chunk_error && !down)
      out_push = total >= 4'd8;
  end

  always_ff @(posedge clk)
    if (out_push)
      out_data[out_tail] <= out_word;

  always_ff @(posedge clk)
    if (rst || flush) begin
      out_count <= '0;
      out_head  <= 1'b0;
      out_tail  <= 1'b0;
    end else begin
      out_count <= out_count + 2'(out_push) - 2'(out_pop);
      if (out_push)
        out_tail <= !out_tail;
      if (out_pop)
        out_head <= !out_head;
    end

  // releases
  assign rel_valid = release_head != release_tail;
  assign rel_cell  = release_mem[release_head[1:0]];

  always_ff @(posedge clk) begin
    if (response)
      buffer_data[response_ptr[PTR_BITS-1:0]] <= rdr_data;
    if (response)
      buffer_parity[response_ptr[PTR_BITS-1:0]] <= rdr_parity_ok;
    if (rd_valid && rd_accept) begin
      meta_cell[issue_ptr[PTR_BITS-1:0]]     <= issue_cell;
      meta_first[issue_ptr[PTR_BITS-1:0]]    <= first_lane;
      meta_count[issue_ptr[PTR_BITS-1:0]]    <= (issue_last ? last_count : 4'd8) - {1'b0, first_lane};
      meta_lanes[issue_ptr[PTR_BITS-1:0]]    <= issue_lanes;
      meta_cell_end[issue_ptr[PTR_BITS-1:0]] <= leave_cell || issue_last;
      meta_last[issue_ptr[PTR_BITS-1:0]]     <= issue_last;
    end
    if (state == FINISH && finish_go)
      queue_state[job_q.queue] <= {failed_before || frame_bad,
                                   down_before || (down && !frame_bad),
                                   frames_before + 9'(!walk && !frame_bad && !down)};
  end

  always_ff @(posedge clk) begin
    stage_free        <= 1'b0;
    fifo_commit       <= 1'b0;
    fifo_discard      <= 1'b0;
    ev_payload_parity <= 1'b0;
    ev_tx_down_drop   <= 1'b0;

    if (cpl_valid && cpl_ready)
      cpl_valid <= 1'b0;
    if (stamp_miss_valid && stamp_miss_ready)
      stamp_miss_valid <= 1'b0;
    if (release_pop)
      release_head <= release_head + 1'b1;

    // read accounting, flush or not
    if (rd_valid && rd_accept && !rdr_valid)
      in_flight <= in_flight + 1'b1;
    else if (rdr_valid && !(rd_valid && rd_accept))
      in_flight <= in_flight - 1'b1;
    if (flush)
      draining <= 1'b1;
    else if (in_flight == '0)
      draining <= 1'b0;

    // issue
    if (rd_valid && rd_accept) begin
      meta_cell_first[issue_ptr[PTR_BITS-1:0]] <= issue_cell_first;
      issue_ptr   <= issue_ptr + 1'b1;
      issue_left  <= issue_left - 1'b1;
      issue_last  <= issue_left == 8'd2;
      issue_first <= 1'b0;
      if (leave_cell) begin
        issue_word       <= 5'd0;
        issue_cell_first <= 1'b1;
        wait_next        <= !issue_last;
      end else begin
        issue_word       <= issue_word + 1'b1;
        issue_cell_first <= 1'b0;
      end
    end
    if (wait_next && next_valid) begin
      issue_cell <= next_cell;
      wait_next  <= 1'b0;
      next_valid <= 1'b0;
    end

    // responses
    if (response) begin
      response_ptr <= response_ptr + 1'b1;
      if (meta_cell_first[response_ptr[PTR_BITS-1:0]]) begin
        next_cell  <= rdr_next;
        next_valid <= 1'b1;
      end
    end

    // header and payload chunks
    if (header_take) begin
      chunk_valid <= 1'b1;
      chunk_data  <= stage_rd_data;
      chunk_first <= 3'd0;
      chunk_shift <= 3'd0;
      chunk_count <= header_left == 6'd1 && header_tail != 3'd0 ? {1'b0, header_tail} : 4'd8;
      chunk_error <= 1'b0;
      chunk_last  <= 1'b0;
      header_left <= header_left - 1'b1;
      header_word <= header_word + 1'b1;
      if (header_left == 6'd1)
        stage_free <= 1'b1;
    end else if (pop) begin
      pop_ptr <= pop_ptr + 1'b1;
      if (release_push) begin
        release_mem[release_tail[1:0]] <= meta_cell[pop_index];
        release_tail <= release_tail + 1'b1;
      end
      if (!walk) begin
        chunk_valid <= 1'b1;
        chunk_data  <= buffer_data[pop_index];
        chunk_first <= meta_first[pop_index];
        chunk_shift <= payload_shift;
        chunk_count <= meta_count[pop_index];
        chunk_error <= (meta_lanes[pop_index] & ~buffer_parity[pop_index]) != 8'h00;
        chunk_last  <= meta_last[pop_index];
      end
    end else if (chunk_take) begin
      chunk_valid <= 1'b0;
    end

    // packing
    if (tail_pending) begin
      if (out_free) begin
        tail_pending <= 1'b0;
        fill         <= 3'd0;
      end
    end else if (chunk_take) begin
      if (chunk_error && !frame_bad) begin
        frame_bad         <= 1'b1;
        ev_payload_parity <= 1'b1;
      end else if (!frame_bad) begin
        if (total >= 4'd8) begin
          pending   <= rotated;
        end else begin
          pending   <= merged;
        end
        fill <= total[2:0];
      end
      if (chunk_last) begin
        payload_done <= 1'b1;
        tail_pending <= !frame_bad && !chunk_error && !down && total[2:0] != 3'd0;
      end
    end

    case (state)
      IDLE: begin
        if (gjob_valid && gjob_ready) begin
          job_q       <= gjob;
          held        <= held_down;
          header_word <= 5'd0;
          state       <= START;
        end
      end

      START: begin
        logic       failed;
        logic [7:0] reads;
        failed         = !job_q.segment.first && queue_read[10];
        failed_before <= failed;
        down_before   <= !job_q.segment.first && queue_read[9];
        // A send that the builder failed never sent a frame, first flag or
        // not. One closed at a credit overrun keeps the frames it sent before.
        frames_before <= job_q.segment.first ||
                         job_q.status inside {STATUS_TEMPLATE_PARITY, STATUS_INVALID, STATUS_QUEUE_DISABLED}
                         ? 9'd0 : queue_read[8:0];
        walk          <= job_q.release_only || failed;
        down          <= held && !job_q.release_only && !failed;
        stage_free    <= !job_q.release_only && failed;

        header_left   <= 6'((job_q.header_len + 9'd7) >> 3);
        header_tail   <= job_q.header_len[2:0];
        payload_shift <= job_q.header_len[2:0] - job_q.segment.offset[2:0];

        issue_cell       <= job_q.segment.first_cell;
        issue_word       <= job_q.segment.offset[7:3];
        issue_first      <= 1'b1;
        issue_cell_first <= 1'b1;
        wait_next        <= 1'b0;
        next_valid       <= 1'b0;
        if (job_q.segment.length == 11'd0)
          reads = 8'd0;
        else if (job_q.release_only || failed)
          reads = 8'((12'(job_q.segment.offset) + 12'(job_q.segment.length) + 12'd255) >> 8);
        else
          reads = 8'((12'(job_q.segment.offset[2:0]) + 12'(job_q.segment.length) + 12'd7) >> 3);
        issue_left <= reads;
        issue_last <= reads == 8'd1;
        last_mask  <= 8'hFF >> (3'd7 - end_lane);
        last_count <= {1'b0, end_lane} + 4'd1;

        fill         <= 3'd0;
        tail_pending <= 1'b0;
        payload_done <= 1'b0;
        frame_bad    <= 1'b0;
        state        <= RUN;
      end

      RUN: begin
        if (walk ? issue_left == '0 && pop_ptr == issue_ptr
                 : payload_done && !tail_pending && out_count == 2'd0)
          state <= FINISH;
      end

      FINISH: begin
        if (finish_go) begin
          fifo_commit     <= sending;
          fifo_discard    <= !walk && frame_bad && !down;
          fifo_commit_len <= 11'(job_q.header_len) + job_q.segment.length;
          fifo_commit_request <= '{stamp: job_q.stamp, epoch: job_q.epoch,
                                   queue: job_q.queue, cookie: job_q.cookie};
          if (job_q.stamp && !sending) begin
            stamp_miss_valid <= 1'b1;
            stamp_miss       <= '{stamp: 1'b1, epoch: job_q.epoch,
                                  queue: job_q.queue, cookie: job_q.cookie};
          end
          ev_tx_down_drop <= down && !frame_bad;
          if (job_q.segment.last) begin
            cpl_valid  <= 1'b1;
            cpl.queue  <= job_q.queue;
            cpl.cookie <= job_q.cookie;
            cpl.status <= job_q.status != 4'd0 ? job_q.status :
                          failed_before || frame_bad ? STATUS_PAYLOAD_PARITY :
                          down_before || down ? STATUS_PORT_DOWN : STATUS_OK;
            cpl.frames <= frames_before + 9'(!walk && !frame_bad && !down);
          end
          state <= IDLE;
        end
      end

      default: state <= IDLE;
    endcase

    if (rst || flush) begin
      state        <= IDLE;
      fifo_discard <= !rst && state != IDLE && state != START && !walk;
      fifo_commit  <= 1'b0;
      stage_free   <= 1'b0;
      cpl_valid    <= 1'b0;
      stamp_miss_valid <= 1'b0;
      chunk_valid  <= 1'b0;
      tail_pending <= 1'b0;
      issue_left   <= '0;
      issue_last   <= 1'b0;
      wait_next    <= 1'b0;
      issue_ptr    <= '0;
      response_ptr <= '0;
      pop_ptr      <= '0;
      release_head <= '0;
      release_tail <= '0;
    end
    if (rst) begin
      in_flight         <= '0;
      draining          <= 1'b0;
      ev_payload_parity <= 1'b0;
      ev_tx_down_drop   <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  // entry_waiting and release_room stand for comparisons of the pointers
  /* verilator lint_off PROCASSINIT */
  bit reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
    else if (reset_seen) begin
      if (entry_waiting != (pop_ptr != response_ptr))
        $error("gather: entry_waiting %0b with pop_ptr %0d and response_ptr %0d",
               entry_waiting, pop_ptr, response_ptr);
      if (release_room != ((release_tail - release_head) != 3'd4))
        $error("gather: release_room %0b with release_head %0d and release_tail %0d",
               release_room, release_head, release_tail);
      if (issue_last != (issue_left == 8'd1))
        $error("gather: issue_last %0b with %0d reads left", issue_last, issue_left);
      if (chunk_take && !frame_bad && !tail_pending && chunk_shift != 3'(fill - chunk_first))
        $error("gather: chunk shift %0d with fill %0d and first lane %0d", chunk_shift, fill,
               chunk_first);
    end
  end
`endif

endmodule
