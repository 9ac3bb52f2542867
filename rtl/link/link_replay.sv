// Replay buffer and transmit sequence state
//
// Packets from the core are written whole into an 8 KB circular buffer,
// each with its sequence number filled in, and a table keeps the start,
// length and kind of every packet from the oldest unacknowledged one on. A
// packet is sent from the buffer for the first time when no replay is in
// progress, fewer than 128 are outstanding and, for a received frame, the
// host has granted a buffer. Acknowledgements free packets, and a replay
// request or the 32 us timer sends an idle run and then every outstanding
// packet again (go-back-N).
module link_replay #(
  parameter int ADDRESS_BITS   = 11,
  parameter int REPLAY_TIMEOUT = 4800
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    link_up,
  input  logic                    link_up_next,

  // packets from the core
  input  logic                    fifo_valid,
  output logic                    fifo_ready,
  input  logic [69:0]             fifo_data,

  // the peer's control packets
  input  logic                    peer_control,
  input  logic [7:0]              peer_ack,
  input  logic                    peer_request,
  input  logic [15:0]             peer_limit,

  // sender
  output logic                    idle_due,
  input  logic                    idle_sent,
  output logic                    data_ready,
  output logic [ADDRESS_BITS-1:0] data_address,
  output logic [6:0]              data_words,
  input  logic                    data_take,
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [31:0]             read_data,

  output logic                    replay_event
);

  localparam int SIZE      = 1 << ADDRESS_BITS;
  localparam int MAX_WORDS = 73;

  typedef logic [ADDRESS_BITS:0] address_t;

  typedef struct packed {
    logic       frame;
    logic [6:0] words;
    address_t   start;
  } entry_t;

  // sequence state
  logic [7:0]  tail;
  logic [7:0]  next;
  logic [7:0]  acked;
  logic [7:0]  resend;
  logic        replay_fresh;
  logic [15:0] frames_used;
  logic [15:0] frames_limit;
  logic        replaying;
  logic        at_next;
  logic        control_pending;
  logic        evaluated;
  logic        apply;
  logic        state_event;

  assign replaying = idle_due || resend != next;

  logic                    write;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [31:0]             write_data;
  logic                    commit;
  entry_t                  commit_entry;

  // The write port is registered, so the store's decisions do not reach
  // the block RAM's inputs directly. A packet is committed no earlier than
  // the cycle of its last word's write, and read no earlier than two cycles
  // after its commit.
  logic                    write_q;
  logic [ADDRESS_BITS-1:0] write_address_q;
  logic [31:0]             write_data_q;

  always_ff @(posedge clk) begin
    write_q         <= !rst && write;
    write_address_q <= write_address;
    write_data_q    <= write_data;
  end

  // The sender's read reaches read_data two cycles after its address,
  // through the block RAMs' output registers.
  link_ram #(
    .ADDRESS_BITS (ADDRESS_BITS),
    .WIDTH        (32)
  ) buffer (
    .clk           (clk),
    .write         (write_q),
    .write_address (write_address_q),
    .write_data    (write_data_q),
    .read          (read_enable),
    .advance       (1'b1),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // next packet to send
  // The table is read two cycles ahead, through the block RAM's core and
  // output registers, because the core register is too slow to feed logic at
  // this clock. An entry counts only if it was written before the read and
  // the candidate has not moved since.
  logic [7:0] candidate;
  logic [7:0] candidate_first, candidate_read;
  logic       valid_first, candidate_valid;
  entry_t     candidate_entry;
  logic [7:0] outstanding;
  logic [15:0] frame_credit;
  logic        credit_less_top;
  logic       credit_ok;

  assign candidate = resend;

  link_ram #(
    .ADDRESS_BITS (7),
    .WIDTH        ($bits(entry_t))
  ) table_send (
    .clk           (clk),
    .write         (commit),
    .write_address (tail[6:0]),
    .write_data    (commit_entry),
    .read          (1'b1),
    .advance       (1'b1),
    .read_address  (candidate[6:0]),
    .read_data     (candidate_entry)
  );

  always_ff @(posedge clk) begin
    candidate_first <= candidate;
    valid_first     <= !rst && candidate != tail;
    candidate_read  <= candidate_first;
    candidate_valid <= !rst && valid_first;
  end

  assign outstanding  = next - acked;

  // registered for the window check, which waits a cycle after a take, and
  // for the offer
  logic [7:0] outstanding_q;

  always_ff @(posedge clk)
    outstanding_q <= outstanding;

  // The credit test is registered. It lags a take or a new limit by a
  // cycle, and the offer below is withheld for two cycles after either.
  // A credit of 1 to 0x7FFF is one whose top bit is clear both as it is
  // and less one, so the test is two carry chains side by side and not a
  // chain followed by a 16-bit reduction.
  logic frame_credit_ok;

  assign frame_credit    = frames_limit - frames_used;
  assign credit_less_top = 1'((frames_limit + ~frames_used) >> 15);

  always_ff @(posedge clk)
    frame_credit_ok <= !frame_credit[15] && !credit_less_top;

  assign credit_ok = !candidate_entry.frame || frame_credit_ok;

  // The offer is registered. It is withheld in the cycle after anything
  // that moves the pointers, the credit or the replay state, and while a
  // control packet is being applied, so it is never stale when taken.
  // The same rule lets it read at_next and outstanding_q, a cycle old, in
  // place of an 8-bit compare and a subtraction: whenever ready_now is not
  // masked, nothing moved resend, next or acked in the cycle before.
  logic ready_now;

  assign ready_now = candidate_valid && candidate_read == candidate && candidate != tail &&
                     !idle_due && !control_pending &&
                     (!at_next || (!outstanding_q[7] && credit_ok));

  logic event_last;

  always_ff @(posedge clk)
    if (rst) begin
      data_ready <= 1'b0;
      event_last <= 1'b0;
    end else begin
      data_ready <= ready_now && !state_event && !event_last;
      event_last <= state_event;
    end

  assign data_address = candidate_entry.start[ADDRESS_BITS-1:0];
  assign data_words   = candidate_entry.words;

  // free space
  // The oldest unacknowledged packet's start comes from the second table
  // copy. While the copy is being read after a change, the older and
  // smaller start is kept, which only understates the room.
  address_t   tail_address;
  address_t   acked_address;
  address_t   acked_start;
  logic [7:0] acked_read;
  logic       acked_valid;
  address_t   gap;
  address_t   free;
  logic       room_open;
  logic [1:0] commit_last;

  logic [7:0] acked_first;
  logic       acked_first_valid;

  link_ram #(
    .ADDRESS_BITS (7),
    .WIDTH        ($bits(address_t))
  ) table_free (
    .clk           (clk),
    .write         (commit),
    .write_address (tail[6:0]),
    .write_data    (commit_entry.start),
    .read          (1'b1),
    .advance       (1'b1),
    .read_address  (acked[6:0]),
    .read_data     (acked_start)
  );

  always_ff @(posedge clk) begin
    acked_first       <= acked;
    acked_first_valid <= !rst && acked != tail;
    acked_read        <= acked_first;
    acked_valid       <= !rst && acked_first_valid;
  end

  always_ff @(posedge clk)
    if (rst)
      acked_address <= '0;
    else if (acked == tail)
      acked_address <= tail_address;
    else if (acked_valid && acked_read == acked)
      acked_address <= acked_start;

  // Room is worked out over two registered steps. It is two cycles behind
  // the tail, so no header is taken in the cycle of a commit or the two
  // after it. An acknowledgement only adds room, so its lag is safe.
  // Adding SIZE to the gap only flips its top bit, so the free count is one
  // subtraction and the room test one compare.
  // room_open is the take decision's test of room or no link, set a cycle
  // ahead from the next link_up.
  logic       count_room;

  assign gap = acked_address - tail_address;

  always_ff @(posedge clk) begin
    free        <= {~gap[ADDRESS_BITS], gap[ADDRESS_BITS-1:0]};
    count_room  <= 8'(tail - acked) < 8'd128;
    room_open   <= !link_up_next || (!rst && free >= address_t'(MAX_WORDS) && count_room);
    commit_last <= rst ? 2'b00 : {commit_last[0], commit};
  end

  // store
  // A beat's two words are written on two cycles. The header is written
  // with its sequence number, and the packet is committed at its last beat
  // only if its length matches the header, so the link never sends a packet
  // that breaks framing.
  typedef enum logic [1:0] {WAIT_HEADER, PAYLOAD, DROP} store_t;

  store_t     store;
  logic       high_half;
  logic [6:0] expected_words;
  logic [6:0] written;
  logic       frame_packet;
  logic       beat_sop, beat_eop;
  logic       beat_low_unused;
  logic       beat_high;
  logic [63:0] beat_data;
  logic       header_good, header_take;
  logic       last_word;
  logic       quiet, commit_next;
  logic       final_word;

  // keep[0] is set on every beat, so only keep[1] is looked at. The top two
  // bits are the header type check and the same check with the start of
  // packet, made before the skid buffer.
  assign {header_take, header_good, beat_sop, beat_eop, beat_high, beat_low_unused, beat_data} = fifo_data;
  assign last_word   = !beat_high || high_half;

  // quiet is set when no packet was committed in this cycle or the two
  // before it, which is when room is up to date. It is a register of its
  // own, set from the next commit, so that the take decision, which loads
  // the skid buffer's 140 registers, reads one register in place of three.
  always_ff @(posedge clk)
    quiet <= rst || (!commit_next && !commit && !commit_last[0]);

  // take decision
  // It loads the skid buffer's 140 registers, so it reads as few registers
  // as it can: the state, quiet, room_open and two bits of the beat.
  always_comb
    case (store)
      WAIT_HEADER: fifo_ready = fifo_valid && quiet && (room_open || !header_take);
      PAYLOAD:     fifo_ready = fifo_valid && last_word;
      default:     fifo_ready = fifo_valid;
    endcase

  always_comb begin
    write         = 1'b0;
    write_address = tail_address[ADDRESS_BITS-1:0];
    write_data    = beat_data[31:0];
    case (store)
      WAIT_HEADER: begin
        write      = fifo_valid && quiet && link_up && header_take && room_open;
        write_data = {beat_data[31:28], tail, beat_data[19:0]};
      end
      PAYLOAD: begin
        write         = fifo_valid && written != 7'd72;
        write_address = tail_address[ADDRESS_BITS-1:0] + ADDRESS_BITS'(written) + 1'b1;
        write_data    = high_half ? beat_data[63:32] : beat_data[31:0];
      end
      default: ;
    endcase
  end

  assign commit_entry = '{frame: frame_packet, words: expected_words, start: tail_address};

  always_comb
    case (store)
      WAIT_HEADER:
        commit_next = fifo_valid && fifo_ready && link_up && header_take && beat_eop &&
                      beat_data[19:13] == '0;
      PAYLOAD:
        commit_next = fifo_valid && last_word && beat_eop && final_word;
      default:
        commit_next = 1'b0;
    endcase

  always_ff @(posedge clk)
    if (rst) begin
      store          <= WAIT_HEADER;
      high_half      <= 1'b0;
      expected_words <= '0;
      written        <= '0;
      frame_packet   <= 1'b0;
      commit         <= 1'b0;
    end else begin
      commit <= commit_next;
      case (store)
        WAIT_HEADER:
          if (fifo_valid && fifo_ready) begin
            if (!link_up || !beat_sop)
              store <= WAIT_HEADER;
            else if (!header_good)
              store <= beat_eop ? WAIT_HEADER : DROP;
            else begin
              expected_words <= beat_data[19:13];
              frame_packet   <= beat_data[31:28] == 4'hA;
              written        <= '0;
              high_half      <= 1'b0;
              if (!beat_eop)
                store <= PAYLOAD;
            end
          end
        PAYLOAD:
          if (fifo_valid) begin
            if (written != 7'd72)
              written <= written + 1'b1;
            high_half <= beat_high && !high_half;
            if (last_word && beat_eop)
              store <= WAIT_HEADER;
          end
        default:
          if (fifo_valid && beat_eop)
            store <= WAIT_HEADER;
      endcase
    end

  // last payload word
  // final_word stands for written + 1 == expected_words with written short
  // of 72, and is set a cycle ahead. The compare through an adder took five
  // logic levels into the commit and quiet.
  always_ff @(posedge clk)
    if (rst)
      final_word <= 1'b0;
    else if (store == WAIT_HEADER)
      final_word <= beat_data[19:13] == 7'd1;
    else if (store == PAYLOAD && fifo_valid)
      final_word <= written != 7'd71 && written != 7'd72 && written + 7'd2 == expected_words;

  // The committed length is the header's, which the check above has matched
  // against the words that came.
  always_ff @(posedge clk)
    if (rst) begin
      tail         <= '0;
      tail_address <= '0;
    end else if (commit) begin
      tail         <= tail + 1'b1;
      tail_address <= tail_address + address_t'(expected_words) + 1'b1;
    end

  // control packets
  // A control packet is checked against the window over two cycles and
  // applied in the third. No packet is taken and no timer replay starts from
  // the first cycle of the check to the end, so the pointers it was checked
  // against still hold.
  logic [7:0]  control_ack;
  logic        control_request;
  logic [15:0] control_limit;
  logic        evaluate;
  logic        valid_ack;
  logic        advance;
  logic        behind;
  logic [7:0]  resend_after;
  logic        fresh_after;
  logic        replaying_after;
  logic        start_by_request;
  logic        ack_short, resend_short;

  always_ff @(posedge clk)
    if (rst)
      control_pending <= 1'b0;
    else if (peer_control) begin
      control_pending <= 1'b1;
      control_ack     <= peer_ack;
      control_request <= peer_request;
      control_limit   <= peer_limit;
    end else if (apply)
      control_pending <= 1'b0;

  logic take_last;

  always_ff @(posedge clk)
    take_last <= !rst && data_take;

  logic        differenced;
  logic        pending_seen;
  logic [7:0]  window, resend_distance, next_distance;
  logic [7:0]  checked_ack;
  logic        checked_request;
  logic [15:0] checked_limit;

  // The check starts in the second cycle of a pending packet, when the
  // registered offer has already been withdrawn, and works on its own copy
  // of the packet, so a newer one arriving meanwhile waits its turn.
  always_ff @(posedge clk)
    pending_seen <= !rst && control_pending && !apply;

  assign evaluate = control_pending && pending_seen && !differenced && !evaluated && !take_last;
  assign apply    = evaluated;

  // Rule 9: the acknowledgement must lie in the window. Rule 10: a replay
  // pointer behind the new acknowledgement moves up to it.
  always_ff @(posedge clk)
    if (rst) begin
      differenced <= 1'b0;
      evaluated   <= 1'b0;
    end else begin
      differenced <= evaluate;
      evaluated   <= differenced;
      if (evaluate) begin
        window          <= control_ack - acked;
        resend_distance <= resend - control_ack;
        next_distance   <= next - control_ack;
        checked_ack     <= control_ack;
        checked_request <= control_request;
        checked_limit   <= control_limit;
      end
      // Both ways that resend can end up short of next are compared a
      // cycle ahead. Nothing moves resend or next during the check.
      if (differenced) begin
        valid_ack <= window <= outstanding_q;
        advance   <= window <= outstanding_q && window != '0;
        behind    <= resend_distance > next_distance;
        ack_short    <= checked_ack != next;
        resend_short <= resend != next;
      end
    end

  assign resend_after     = advance && behind ? checked_ack : resend;
  assign fresh_after      = advance ? 1'b0 : replay_fresh;
  assign replaying_after  = idle_due || (advance && behind ? ack_short : resend_short);
  assign start_by_request = apply && valid_ack && checked_request && !(replaying_after && fresh_after);

  // replay timer
  // The timer stops at its limit, and a replay it calls for waits while a
  // control packet is being applied. It works from registered copies of the
  // replay state, so it runs a cycle late, which is nothing against 32 us,
  // and its expiry is ignored in the cycle after any replay starts.
  logic [$clog2(REPLAY_TIMEOUT+2)-1:0] timer;
  logic       replaying_q;
  logic       replaying_last;
  logic       pending_packets;
  logic       timer_expired;
  logic       start_by_timer;

  always_ff @(posedge clk)
    timer_expired <= !rst && timer >= REPLAY_TIMEOUT[$bits(timer)-1:0];

  assign start_by_timer = timer_expired && !control_pending && !idle_due && !replay_event;
  assign state_event    = data_take || apply || start_by_timer || peer_control;

  // A take finds resend and next as they were a cycle before, because the
  // offer is withheld for two cycles after either moves, so whether the
  // packet is new is read from a register and not an 8-bit compare in front
  // of the 16-bit frame count's enable.
  always_ff @(posedge clk)
    at_next <= resend == next;

  // sequence updates
  always_ff @(posedge clk)
    if (rst) begin
      next           <= '0;
      acked          <= '0;
      resend         <= '0;
      idle_due       <= 1'b0;
      replay_fresh   <= 1'b0;
      frames_used    <= '0;
      frames_limit   <= '0;
      timer           <= '0;
      replaying_q     <= 1'b0;
      replaying_last  <= 1'b0;
      pending_packets <= 1'b0;
      replay_event    <= 1'b0;
    end else begin
      replay_event    <= 1'b0;
      replaying_q     <= replaying;
      replaying_last  <= replaying_q;
      pending_packets <= next != acked;

      if (data_take) begin
        resend <= resend + 1'b1;
        if (at_next) begin
          next <= next + 1'b1;
          if (candidate_entry.frame)
            frames_used <= frames_used + 1'b1;
        end
      end

      if (idle_sent)
        idle_due <= 1'b0;

      if (apply && valid_ack) begin
        frames_limit <= checked_limit;
        if (advance) begin
          acked        <= checked_ack;
          resend       <= resend_after;
          replay_fresh <= 1'b0;
        end
      end

      // rules 12 and 14: a replay starts from the oldest unacknowledged
      // packet, after an idle run
      if (start_by_request || start_by_timer) begin
        resend       <= apply && advance ? checked_ack : acked;
        idle_due     <= 1'b1;
        replay_fresh <= 1'b1;
        replay_event <= 1'b1;
      end

      // A request that starts a replay also clears the timer, or an expiry
      // held off by the request would start a second replay after the idle run.
      // Any applied request clears it, which is the same, because a request
      // that starts nothing finds a replay under way and the timer stopped.
      if ((apply && advance) || (replaying_last && !replaying_q) || start_by_timer ||
          (apply && valid_ack && checked_request))
        timer <= '0;
      else if (pending_packets && !replaying_q && !timer_expired)
        timer <= timer + 1'b1;
    end

`ifndef SYNTHESIS
  // quiet, room_open, final_word, at_next and the two credit tests each
  // stand for a test made late, which is rebuilt here and compared in every
  // cycle that reads them. room, used and data_ready_late are the tests as
  // they were made before.
  /* verilator lint_off PROCASSINIT */
  bit reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic     room;
  address_t used;
  logic     data_ready_late;

  always_ff @(posedge clk)
    data_ready_late <= !rst && !state_event && !event_last &&
                       candidate_valid && candidate_read == candidate && candidate != tail &&
                       !idle_due && !control_pending &&
                       (resend != next || (outstanding < 8'd128 && credit_ok));

  always_ff @(posedge clk) begin
    used <= tail_address - acked_address;
    room <= !rst && address_t'(SIZE) - used >= address_t'(MAX_WORDS) && count_room;
  end

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
    else if (reset_seen) begin
      if (quiet != (!commit && commit_last == '0))
        $error("link_replay: quiet %0b with commit %0b and commit_last %b", quiet, commit, commit_last);
      if (room_open != (!link_up || room))
        $error("link_replay: room_open %0b with link_up %0b and room %0b", room_open, link_up, room);
      if (store == PAYLOAD && final_word != (written + 1'b1 == expected_words && written != 7'd72))
        $error("link_replay: final_word %0b with written %0d of %0d", final_word, written, expected_words);
      if (frame_credit_ok != $past(frame_credit != '0 && !frame_credit[15]))
        $error("link_replay: frame_credit_ok %0b with credit %0d a cycle before", frame_credit_ok, $past(frame_credit));
      if (data_ready != data_ready_late)
        $error("link_replay: data_ready %0b against %0b", data_ready, data_ready_late);
      if (data_take && at_next != (resend == next))
        $error("link_replay: take with at_next %0b, resend %0d and next %0d", at_next, resend, next);
    end
  end
`endif

endmodule
