// Link word sender: training, idle runs, control packets and data packets
//
// The sender trains from reset and leaves training at the end of a block
// sent with aligned and ready, once the receiver has seen a whole peer block
// with the same flags, then sends an idle run and the first control packet.
// After that it picks, at each packet boundary, an idle run the replay logic
// asks for, a control packet that is due, or the next data packet. A chosen
// word passes five registers, so the replay buffer's read and each half of
// the CRC step get a cycle of their own.
module link_tx_sender #(
  parameter int ADDRESS_BITS   = 11,
  parameter int CONTROL_PERIOD  = 1024,
  parameter int CONTROL_SPACING = 4,
  parameter int RUN_LENGTH      = 80
) (
  input  logic                    clk,
  input  logic                    rst,

  // training flags and link state, synchronized
  input  logic                    state_reset,
  input  logic                    rx_aligned,
  input  logic                    core_ready,
  input  logic                    peer_ready,
  input  logic                    peer_control_seen,
  input  logic                    rx_recovering,
  output logic                    trained,
  output logic                    link_up,
  output logic                    link_up_next,

  // control packet contents
  input  logic [7:0]              ack_expected,
  input  logic                    ack_request,
  input  logic [15:0]             reg_limit,
  input  logic [3:0][15:0]        cell_limit,
  input  logic                    control_wanted,

  // replay logic
  input  logic                    idle_due,
  output logic                    idle_sent,
  input  logic                    data_ready,
  input  logic [ADDRESS_BITS-1:0] data_address,
  input  logic [6:0]              data_words,
  output logic                    data_take,
  output logic                    control_start,
  output logic                    read_enable,
  output logic [ADDRESS_BITS-1:0] read_address,
  input  logic [31:0]             read_data,

  output logic [31:0]             tx_word
);

  localparam logic [31:0] CONTROL_HEADER = {4'hC, 8'h00, 7'd4, 13'h0};

  typedef enum logic [2:0] {TRAIN, RUN, CONTROL, DATA, BETWEEN} state_t;

  state_t                  state;
  state_t                  after_run;
  logic                    replay_run;
  logic [6:0]              count;
  logic                    count_end;
  logic                    crc_slot;
  logic [3:0]              position;
  logic                    flags_sent;
  logic [2:0]              flags;
  logic [ADDRESS_BITS-1:0] address;
  logic [6:0]              final_count;
  logic [10:0]             since_control;
  logic                    data_spaced;
  logic [1:0]              data_count;
  logic [3:0][31:0]        control_payload;

  // stage A outputs
  // Stage A only names the literal word, and stage B builds it. A word
  // chosen straight from the state, count and position took six LUT levels.
  typedef enum logic [2:0] {LIT_ZERO, LIT_EYE, LIT_MARKER, LIT_LANES, LIT_FLAGS, LIT_HEADER, LIT_PAYLOAD} literal_t;

  logic        a_buffer;
  literal_t    a_literal;
  logic [1:0]  a_index;
  logic        a_first;
  logic        a_crc;

  assign flags = {core_ready, rx_aligned, state_reset};

  // registered, because it crosses to the other domains
  assign link_up_next = !rst && trained && peer_control_seen;

  always_ff @(posedge clk)
    link_up <= link_up_next;

  // control timing
  // A control packet is due when the period has run out or when the
  // receiver wants one. A wanted one waits while data packets are waiting
  // and fewer than CONTROL_SPACING have gone since the last control packet.
  // The receiver wants one after nearly every host packet and every change
  // of the core's limits, and at one per data packet the control packets
  // took the room that 60-byte frames with three-word records need.
  // A packet counts as waiting from its first offer until it is taken. The
  // replay logic withdraws its offer for a cycle or two after every pointer
  // move and while a host control packet is applied, and a wanted control
  // packet must not slip through such a dip.
  logic control_due;
  logic period_done;
  logic data_waiting;

  assign period_done = since_control >= 11'(CONTROL_PERIOD - 1);

  always_ff @(posedge clk)
    if (rst || !link_up || data_take)
      data_waiting <= 1'b0;
    else if (data_ready)
      data_waiting <= 1'b1;

  always_ff @(posedge clk)
    if (rst)
      control_due <= 1'b0;
    else
      control_due <= state != CONTROL && (period_done ||
                     (control_wanted && (data_spaced ||
                                         !((data_ready || data_waiting) && link_up))));

  always_comb begin
    a_buffer  = 1'b0;
    a_literal = LIT_ZERO;
    a_index   = count[1:0] - 2'd1;
    a_first   = 1'b0;
    a_crc     = 1'b0;
    case (state)
      TRAIN:
        case (position)
          4'd8:    a_literal = LIT_MARKER;
          4'd9:    a_literal = LIT_ZERO;
          4'd10:   a_literal = LIT_LANES;
          4'd11:   a_literal = LIT_FLAGS;
          default: a_literal = LIT_EYE;
        endcase
      CONTROL:
        case (count)
          7'd0:    begin a_literal = LIT_HEADER; a_first = 1'b1; end
          7'd5:    a_crc = 1'b1;
          default: a_literal = LIT_PAYLOAD;
        endcase
      DATA: begin
        a_buffer = !crc_slot;
        a_first  = count == 7'd1;
        a_crc    = crc_slot;
      end
      default: ;
    endcase
  end

  assign read_enable  = state == DATA;
  assign read_address = address;

  // The replay logic moves its pointers in the same cycle as these, so it
  // never offers a packet or an idle run twice.
  assign data_take = state == BETWEEN && !idle_due && !control_due && data_ready && link_up;
  assign idle_sent = state == RUN && replay_run && count_end;

  // end of a run, control packet or data packet
  // count_end is set a cycle ahead of the count it stands for (the run's
  // last word, control count 5, or a packet's last payload word), so the
  // count and the state read one register in place of three compares. On
  // the full device the compare with the packet's length took eight logic
  // levels into the count.
  always_ff @(posedge clk)
    if (rst)
      count_end <= 1'b0;
    else
      case (state)
        RUN:     count_end <= !count_end && count == 7'(RUN_LENGTH - 2);
        CONTROL: count_end <= !count_end && count == 7'd4;
        DATA:    count_end <= !count_end && count != '0 && count == final_count;
        BETWEEN: count_end <= data_take && data_words == '0;
        default: count_end <= 1'b0;
      endcase

  // A data packet's count is 0 only in its CRC slot, the cycle after its
  // count_end.
  always_ff @(posedge clk)
    crc_slot <= !rst && state == DATA && count_end;

  always_ff @(posedge clk)
    if (rst) begin
      state              <= TRAIN;
      after_run          <= BETWEEN;
      replay_run         <= 1'b0;
      count              <= '0;
      position           <= '0;
      flags_sent         <= 1'b0;
      trained            <= 1'b0;
      address            <= '0;
      final_count        <= '0;
      since_control      <= '0;
      data_spaced        <= 1'b0;
      data_count         <= '0;
      control_start      <= 1'b0;
    end else begin
      control_start <= 1'b0;
      if (!period_done)
        since_control <= since_control + 1'b1;

      case (state)
        TRAIN: begin
          position <= position + 1'b1;
          if (position == 4'd11)
            flags_sent <= rx_aligned && core_ready;
          if (position == 4'd15 && flags_sent && peer_ready) begin
            state     <= RUN;
            after_run <= CONTROL;
            count     <= '0;
          end
        end

        RUN: begin
          count <= count + 1'b1;
          if (count_end) begin
            count      <= '0;
            state      <= after_run;
            replay_run <= 1'b0;
          end
        end

        CONTROL: begin
          count <= count + 1'b1;
          if (count_end) begin
            count   <= '0;
            state   <= BETWEEN;
            trained <= 1'b1;
          end
        end

        DATA: begin
          // count 1 is the header, then the payload; count wraps to 0 for
          // the CRC slot
          address <= address + 1'b1;
          count   <= count_end ? '0 : count + 1'b1;
          if (crc_slot)
            state <= BETWEEN;
        end

        default:
          if (idle_due) begin
            state      <= RUN;
            after_run  <= BETWEEN;
            replay_run <= 1'b1;
            count      <= '0;
          end else if (control_due) begin
            // A receiver in framing recovery has asked for a replay, and the
            // peer's receiver may be recovering too, so an idle run goes
            // ahead of the control packet and lets the peer find it.
            state     <= rx_recovering ? RUN : CONTROL;
            after_run <= CONTROL;
            count     <= '0;
          end else if (data_take) begin
            state              <= DATA;
            address            <= data_address;
            final_count        <= data_words;
            count              <= 7'd1;
            data_count         <= data_count + 1'b1;
            data_spaced        <= data_spaced || data_count == 2'(CONTROL_SPACING - 1);
          end
      endcase

      if (state == CONTROL && count == '0)
        control_start <= 1'b1;

      // The period restarts a cycle after the header, from control_start,
      // and since_control is set to the count it would have reached, so
      // the period is the same. Both are read only where the state is not
      // CONTROL, and in that cycle it is. Decoding the header's state and
      // count into their reset took six LUT levels.
      if (control_start) begin
        since_control      <= 11'd1;
        data_spaced        <= 1'b0;
        data_count         <= '0;
      end
    end

  // control contents
  // They are taken with control_start, a cycle after the header is named,
  // so the enable of the 128 registers is a register and not a five-level
  // decode of the state and count. The served wanted count and limits are
  // recorded in the same cycle, so they never run ahead of what is sent.
  // Stage B reads the first payload word a cycle later.
  always_ff @(posedge clk)
    if (control_start) begin
      control_payload[0] <= {23'h0, ack_request, ack_expected};
      control_payload[1] <= {16'h0, reg_limit};
      control_payload[2] <= {cell_limit[1], cell_limit[0]};
      control_payload[3] <= {cell_limit[3], cell_limit[2]};
    end

  // stages B and R: the buffer's word passes the block RAM's core register
  // and then its output register, which stands for stage R, because the
  // core register leaves no time for logic at this clock
  logic        b_buffer, b_first, b_crc;
  literal_t    b_literal;
  logic [1:0]  b_index;
  logic [2:0]  b_flags;
  logic        r_buffer, r_first, r_crc;
  logic [31:0] r_literal;

  // stages W, T and O: word, CRC terms, output
  // The data half of the CRC step is taken two stages early, in two halves
  // to keep the logic shallow. The state is set to all ones in the cycle
  // before a header, which is never in the middle of a packet.
  logic        w_first, w_crc, t_crc;
  logic [31:0] w_word, t_word, low_term, high_term, t_low, t_high;
  logic [31:0] crc, crc_term;

  link_crc32 low_step (
    .value    ({16'h0, w_word[15:0]}),
    .advanced (low_term)
  );

  link_crc32 high_step (
    .value    ({w_word[31:16], 16'h0}),
    .advanced (high_term)
  );

  link_crc32 state_step (
    .value    (crc),
    .advanced (crc_term)
  );

  // The flags are taken in stage A, as the training logic sees them.
  always_ff @(posedge clk) begin
    b_buffer  <= a_buffer;
    b_first   <= a_first;
    b_crc     <= a_crc;
    b_literal <= a_literal;
    b_index   <= a_index;
    b_flags   <= flags;
    r_buffer  <= b_buffer;
    r_first   <= b_first;
    r_crc     <= b_crc;
    case (b_literal)
      LIT_EYE:     r_literal <= 32'h5555_5555;
      LIT_MARKER:  r_literal <= 32'h1111_1111;
      LIT_LANES:   r_literal <= 32'h7654_3210;
      LIT_FLAGS:   r_literal <= {8{1'b0, b_flags}};
      LIT_HEADER:  r_literal <= CONTROL_HEADER;
      LIT_PAYLOAD: r_literal <= control_payload[b_index];
      default:     r_literal <= '0;
    endcase
    w_word    <= r_buffer ? read_data : r_literal;
    w_first   <= r_first;
    w_crc     <= r_crc;
    t_word    <= w_word;
    t_low     <= low_term;
    t_high    <= high_term;
    t_crc     <= w_crc;
  end

  always_ff @(posedge clk)
    if (rst) begin
      crc     <= '1;
      tx_word <= '0;
    end else begin
      if (w_first)
        crc <= '1;
      else if (!t_crc)
        crc <= crc_term ^ t_low ^ t_high;
      tx_word <= t_crc ? ~crc : t_word;
    end

`ifndef SYNTHESIS
  // Checks start at the first reset, because the registers hold no
  // meaning before it.
  /* verilator lint_off PROCASSINIT */
  bit reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  // count_end against the compares it replaces
  always_ff @(posedge clk)
    if (!rst && reset_seen && count_end != ((state == RUN && count == 7'(RUN_LENGTH - 1)) ||
                              (state == CONTROL && count == 7'd5) ||
                              (state == DATA && count == final_count + 7'd1)))
      $error("link_tx_sender: count_end %0b in state %s at count %0d, final count %0d",
             count_end, state.name(), count, final_count);

  always_ff @(posedge clk)
    if (!rst && reset_seen && crc_slot != (state == DATA && count == '0))
      $error("link_tx_sender: crc_slot %0b in state %s at count %0d", crc_slot, state.name(), count);

  initial begin
    if (RUN_LENGTH < 2)
      $error("link_tx_sender: RUN_LENGTH %0d is below 2, which count_end does not cover", RUN_LENGTH);
    if (CONTROL_SPACING < 1 || CONTROL_SPACING > 4)
      $error("link_tx_sender: CONTROL_SPACING %0d is outside 1 to 4, which data_count covers", CONTROL_SPACING);
  end
`endif

endmodule
