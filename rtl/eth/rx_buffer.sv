// Receive buffer of one port: 8 KB of whole frames, RXC to core_clk
//
// The write side packs the MAC's bytes into 64-bit words behind a two-word
// header slot, fills in the header and the frame's receive stamp, which rides
// in 16 more bits of each header word, when the frame ends good and only then
// adds one to the committed-frame count, which crosses to the core as a Gray
// code while the core's read pointer comes back the same way. The core side
// streams committed frames, or discards them while accept is low. It also
// measures RXC, aborting the write side when the clock stops and holding
// the port down while RXC or the in-band status is not at gigabit rate.
// Since RXC may be missing for any length of time, no part of the core side
// waits for it to leave reset.
module rx_buffer (
  input  logic        rxc,
  /* verilator lint_off SYMRSVDWORD */
  output logic        abort,
  /* verilator lint_on SYMRSVDWORD */
  input  logic        frame_start,
  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  input  logic        frame_end,
  input  logic [2:0]  end_code,
  input  logic [10:0] end_bytes,
  input  logic        in_frame,
  input  logic [11:0] delimiter_ahead,
  input  logic        false_carrier,
  input  logic [3:0]  inband,
  input  logic [31:0] record,
  input  logic [95:0] tuple,
  input  logic        ipv4_bad,
  input  logic        l4_bad,
  input  logic        stamp_valid,
  input  logic [31:0] stamp,

  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        accept,
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [63:0] rd_data,
  output logic [15:0] rd_stamp,
  output logic        rd_last,
  output logic        ev_valid,
  output logic [3:0]  ev_code,
  output logic [10:0] ev_bytes,
  output logic        ev_ipv4_bad,
  output logic        ev_l4_bad,
  output logic [4:0]  status,
  output logic        held_down,
  output logic        abort_request
);

  localparam int ADDRESS_BITS = 10;
  localparam int COUNT_BITS   = 10;
  localparam int DATA_LIMIT   = 191;
  localparam int USED_LIMIT   = (1 << ADDRESS_BITS) - 2 - DATA_LIMIT;
  localparam int EVENT_BITS   = 17;

  localparam logic [3:0] EVENT_KEPT          = 4'd0;
  localparam logic [3:0] EVENT_OVERSIZE      = 4'd3;
  localparam logic [3:0] EVENT_FULL          = 4'd5;
  localparam logic [3:0] EVENT_LINK          = 4'd6;
  localparam logic [3:0] EVENT_CLOCK         = 4'd7;
  localparam logic [3:0] EVENT_FALSE_CARRIER = 4'd8;

  // RXC measurement, in core cycles and changes of RXC divided by four
  localparam int LOSS_GAP        = 128;
  localparam int RESTART_GAP     = 96;
  localparam int RESTART_SPAN    = 32;
  localparam int SLOW_BELOW      = 128;
  localparam int GIGABIT_FROM    = 160;
  localparam int GIGABIT_WINDOWS = 4;

  typedef logic [ADDRESS_BITS:0] pointer_t;
  typedef logic [COUNT_BITS-1:0] count_t;

  function automatic pointer_t pointer_gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t pointer_binary(pointer_t gray);
    for (int i = ADDRESS_BITS - 1; i >= 0; i--)
      gray[i] = gray[i] ^ gray[i + 1];
    return gray;
  endfunction

  function automatic count_t count_gray(count_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic count_t count_binary(count_t gray);
    for (int i = COUNT_BITS - 2; i >= 0; i--)
      gray[i] = gray[i] ^ gray[i + 1];
    return gray;
  endfunction

  (* no_rw_check *)
  logic [79:0] words [1 << ADDRESS_BITS];

  // Registers that cross
  // The RXC-side sources power up at zero like the flip-flops, because with
  // no RXC they are never reset and the core samples them all the same.
  /* verilator lint_off PROCASSINIT */
  count_t     committed_gray = '0;
  logic [1:0] rxc_divider    = '0;
  logic [3:0] inband_level   = '0;
  logic       speed_level    = 1'b0;
  /* verilator lint_on PROCASSINIT */
  pointer_t   read_gray;
  logic       core_accept;
  logic       clear_request;

  // Chains into RXC
  // Both are set at once from the core and released on RXC, so they work
  // with RXC stopped and take effect on its first edges. clear resets the
  // write side (core reset only), abort ends a frame in progress.
  logic clear;

  reset_sync clear_reset (
    .clk  (rxc),
    .arst (clear_request),
    .rst  (clear)
  );

  logic abort_chain;

  reset_sync abort_reset (
    .clk  (rxc),
    .arst (abort_request),
    .rst  (abort_chain)
  );

  // local abort
  // The chain is placed with the core-side logic that sets it, across the
  // die from the write side on some seeds. This copy is set at once and
  // released one RXC cycle after the chain, and its only loads are on RXC,
  // so the long route is a path of its own.
  /* verilator lint_off PROCASSINIT */
  logic abort_copy = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge rxc or posedge abort_chain)
    if (abort_chain)
      abort_copy <= 1'b1;
    else
      abort_copy <= 1'b0;

  assign abort = abort_copy;

  // Write side, on RXC

  // clock and state for the core
  // speed_level is set while the PHY reports link up at 10 or 100 Mb/s (or
  // the reserved speed code).
  always_ff @(posedge rxc) begin
    rxc_divider  <= rxc_divider + 1'b1;
    inband_level <= inband;
    speed_level  <= inband[0] && inband[2:1] != 2'b10;
  end

  // space check
  logic     accept_seen;
  pointer_t read_seen, read_local, read_binary;
  pointer_t base;
  logic     room;

  cdc_sync accept_sync (
    .clk (rxc),
    .d   (core_accept),
    .q   (accept_seen)
  );

  cdc_sync #(.WIDTH(ADDRESS_BITS + 1)) read_sync (
    .clk (rxc),
    .d   (read_gray),
    .q   (read_seen)
  );

  // The synchronizer's last stage can sit with the core side, so its Gray
  // value is registered once more before the conversion. The extra cycle
  // only makes the room check later to see freed words.
  always_ff @(posedge rxc) begin
    read_local  <= read_seen;
    read_binary <= pointer_binary(read_local);
    room        <= pointer_t'(base - read_binary) <= pointer_t'(USED_LIMIT);
  end

  // frame state
  // The decision to take a frame is made in the cycle after its start
  // delimiter, when room already counts the frame before it. Nothing is
  // written before then, since a word needs eight bytes, and a frame that
  // ends that early is a runt.
  logic       receiving, deciding, taking, link_down, overrun;
  logic       link_now;
  logic [2:0] lane;
  logic [10:0] byte_count;
  logic [7:0] data_words;
  logic       at_limit;
  logic       word_full, data_write, overflow;
  pointer_t   word_pointer;
  logic       commit;
  logic       writing, lane_nonzero, word_due;

  assign link_now   = deciding ? !accept_seen : link_down;
  // writing is receiving && taking && !overrun, and lane_nonzero is
  // lane != 0, each a register of its own, so that a word's write, the
  // overflow and the commit are decided in two LUT levels and the pointer
  // behind them in two more. With the decodes in line those paths took seven
  // levels and left RXC 2.5% of margin on the full device. The assertions
  // at the end check both registers.
  assign word_due   = word_full || (frame_end && lane_nonzero);
  assign overflow   = writing && word_due && at_limit;
  assign data_write = writing && word_due && !at_limit;
  assign commit     = writing && frame_end && end_code == '0 && !abort &&
                      !(at_limit && (word_full || lane_nonzero));

  always_ff @(posedge rxc)
    if (clear || abort) begin
      receiving <= 1'b0;
      deciding  <= 1'b0;
      taking    <= 1'b0;
      link_down <= 1'b0;
      overrun   <= 1'b0;
      word_full <= 1'b0;
      writing   <= 1'b0;
    end else begin
      word_full <= byte_valid && lane == 3'd7;
      if (frame_start) begin
        receiving <= 1'b1;
        deciding  <= 1'b1;
        taking    <= 1'b0;
        overrun   <= 1'b0;
        writing   <= 1'b0;
      end else begin
        deciding  <= 1'b0;
        link_down <= link_now;
        if (deciding)
          taking <= accept_seen && room;
        if (overflow)
          overrun <= 1'b1;
        if (frame_end)
          receiving <= 1'b0;
        // no overflow can come while deciding, because taking is low
        writing <= !frame_end && (deciding ? receiving && accept_seen && room
                                           : writing && !overflow);
      end
    end

  // byte packing
  // A new word clears its unused lanes, so the bytes after a frame's end in
  // its last word are zero and never those of an older frame.
  always_ff @(posedge rxc)
    if (frame_start) begin
      lane         <= '0;
      lane_nonzero <= 1'b0;
      byte_count   <= '0;
    end else if (byte_valid) begin
      lane         <= lane + 1'b1;
      lane_nonzero <= lane != 3'd7;
      byte_count   <= byte_count + 1'b1;
    end

  logic [63:0] assembly;

  always_ff @(posedge rxc)
    if (byte_valid)
      for (int k = 0; k < 8; k++)
        if (lane == 3'(k))
          assembly[8 * k +: 8] <= byte_data;
        else if (lane == '0)
          assembly[8 * k +: 8] <= '0;

  // data pointer
  // A frame's slot starts at base with its two header words. A bad or
  // aborted frame leaves base where it is, which is the rewind, and only a
  // commit moves base past the frame.
  always_ff @(posedge rxc)
    if (clear) begin
      base         <= '0;
      word_pointer <= '0;
      data_words   <= '0;
      at_limit     <= 1'b0;
    end else begin
      if (frame_start) begin
        word_pointer <= base + pointer_t'(2);
        data_words   <= '0;
        at_limit     <= 1'b0;
      end else if (abort || (frame_end && !commit))
        word_pointer <= base;
      else if (data_write) begin
        word_pointer <= word_pointer + 1'b1;
        data_words   <= data_words + 1'b1;
        at_limit     <= data_words == 8'(DATA_LIMIT - 1);
      end
      if (commit)
        base <= word_pointer + data_write;
    end

  // header words and commit
  // The header words go in during the two cycles after a good frame's end,
  // and the count moves one cycle after the second is in the memory, so the
  // core never reads a header word before it is written. The header words win the
  // write port, because a data word in those cycles can only belong to a
  // frame of fewer than eight bytes, which is never kept. A commit in
  // progress is finished under abort, because its frame has already been
  // counted as kept.
  logic [79:0]             header_first, header_second;
  logic [ADDRESS_BITS-1:0] header_address;
  logic [1:0]              header_pending;
  logic [1:0]              publish;
  count_t                  committed;

  always_ff @(posedge rxc)
    if (commit) begin
      header_address <= base[ADDRESS_BITS-1:0];
      header_first   <= {stamp[15:0], tuple[95:64], record[31:25], stamp_valid, record[23:11], byte_count};
      header_second  <= {stamp[31:16], tuple[31:0], tuple[63:32]};
    end

  // bit 24 of the parser's record is the stamp's place
  logic unused_record;
  assign unused_record = record[24];

  logic                    write_enable;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [79:0]             write_data;

  always_ff @(posedge rxc) begin
    write_enable <= !clear && (data_write || header_pending != '0);
    if (header_pending[0]) begin
      write_address <= header_address;
      write_data    <= header_first;
    end else if (header_pending[1]) begin
      write_address <= header_address + 1'b1;
      write_data    <= header_second;
    end else begin
      write_address <= word_pointer[ADDRESS_BITS-1:0];
      write_data    <= {16'd0, assembly};
    end
  end

  always_ff @(posedge rxc)
    if (write_enable)
      words[write_address] <= write_data;

  always_ff @(posedge rxc)
    if (clear) begin
      header_pending <= '0;
      publish        <= '0;
      committed      <= '0;
      committed_gray <= '0;
    end else begin
      publish[1] <= publish[0];
      publish[0] <= 1'b0;
      if (commit)
        header_pending <= 2'b11;
      else if (header_pending[0])
        header_pending[0] <= 1'b0;
      else if (header_pending[1]) begin
        header_pending[1] <= 1'b0;
        publish[0]        <= 1'b1;
      end
      if (publish[1]) begin
        committed      <= committed + 1'b1;
        committed_gray <= count_gray(committed + 1'b1);
      end
    end

  // events
  // A false carrier that comes with a frame's event waits one cycle. Runs of
  // false carrier and frame ends are each at least two cycles apart, so one
  // waiting slot is enough.
  logic [3:0]            frame_code;
  logic                  carrier_waiting;
  logic                  event_write, event_room;
  logic [EVENT_BITS-1:0] event_word;

  always_comb
    if (end_code != '0)
      frame_code = {1'b0, end_code};
    else if (!taking)
      frame_code = link_now ? EVENT_LINK : EVENT_FULL;
    else if (overrun || overflow)
      frame_code = EVENT_OVERSIZE;
    else
      frame_code = EVENT_KEPT;

  // A frame still open at the first edge of abort is reported cut. When the
  // abort came from a stopped clock, the core has counted the frame already
  // and drops this report.
  always_ff @(posedge rxc)
    if (clear) begin
      event_write     <= 1'b0;
      carrier_waiting <= 1'b0;
    end else if ((abort && in_frame) || (receiving && frame_end && !abort)) begin
      event_write     <= 1'b1;
      event_word      <= abort ? {EVENT_CLOCK, 11'd0, 2'b00}
                               : {frame_code, end_bytes, commit && ipv4_bad, commit && l4_bad};
      carrier_waiting <= carrier_waiting || false_carrier;
    end else if (carrier_waiting || false_carrier) begin
      event_write     <= 1'b1;
      event_word      <= {EVENT_FALSE_CARRIER, 11'd0, 2'b00};
      carrier_waiting <= carrier_waiting && false_carrier;
    end else
      event_write <= 1'b0;

  logic                  fifo_valid, fifo_take;
  logic [EVENT_BITS-1:0] fifo_word;

  async_fifo #(.WIDTH(EVENT_BITS), .DEPTH_LOG2(4)) events (
    .wr_clk   (rxc),
    .wr_rst   (clear),
    .wr_valid (event_write),
    .wr_ready (event_room),
    .wr_data  (event_word),
    .rd_clk   (core_clk),
    .rd_rst   (core_rst),
    .rd_valid (fifo_valid),
    .rd_ready (fifo_take),
    .rd_data  (fifo_word)
  );

`ifndef SYNTHESIS
  // The write side's state means nothing until its first clear, which comes
  // from the core's reset. Runs with random initial values start there.
  /* verilator lint_off PROCASSINIT */
  bit cleared = 1'b0;
  bit lane_started = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge rxc) begin
    if (clear)
      cleared <= 1'b1;
    if (frame_start)
      lane_started <= 1'b1;
    if (cleared && !clear) begin
      if (event_write && !event_room)
        $error("rx_buffer: event FIFO full, event %0d lost", event_word[16:13]);
      if (commit && header_pending != '0)
        $error("rx_buffer: frame ended before the last frame's header words were written");
      if (data_write && header_pending != '0 && byte_count >= 11'd8)
        $error("rx_buffer: data word of a %0d-byte frame lost to a header word", byte_count);
      if (commit && (byte_count != record[10:0] || 11'(byte_count + 11'd4) != end_bytes))
        $error("rx_buffer: %0d bytes written, record length %0d, end_bytes %0d",
               byte_count, record[10:0], end_bytes);
      if (frame_start && (receiving || frame_end) && !abort)
        $error("rx_buffer: frame start inside a frame");
      if (writing != (receiving && taking && !overrun))
        $error("rx_buffer: writing %0b with receiving %0b, taking %0b, overrun %0b",
               writing, receiving, taking, overrun);
      if (lane_started && lane_nonzero != (lane != '0))
        $error("rx_buffer: lane_nonzero %0b with lane %0d", lane_nonzero, lane);
    end
  end
`endif

  // Read side and detector, on core_clk

  always_ff @(posedge core_clk)
    core_accept <= accept && !core_rst;

  // clear handshake
  // A core reset sets the write side's clear chain at once. The request is
  // held until the chain's own output is seen set, in a sample taken after
  // the request rose, and the core trusts the committed count only once it
  // has seen the chain released, which means RXC has run and cleared the
  // write side. Until then the buffer simply looks empty.
  logic       clear_seen, clear_late, linked;
  logic [2:0] clear_step;
  logic       clear_done;

  cdc_sync clear_sync (
    .clk (core_clk),
    .d   (clear),
    .q   (clear_seen)
  );

  assign clear_done = clear_step == 3'd3 && clear_seen;

  always_ff @(posedge core_clk) begin
    clear_late <= clear_seen;
    if (core_rst) begin
      clear_step    <= '0;
      clear_request <= 1'b1;
      linked        <= 1'b0;
    end else begin
      if (clear_step < 3'd3 || clear_done)
        clear_step <= clear_step + 1'b1;
      if (clear_done)
        clear_request <= 1'b0;
      if (clear_step == 3'd4 && !clear_seen && !clear_late)
        linked <= 1'b1;
    end
  end

  // clock-loss detector
  // RXC divided by four changes every 16 ns at 1000 Mb/s, 80 ns at 100 Mb/s
  // and 800 ns at 10 Mb/s. A gap of 128 core cycles without a change is a
  // loss, so every RGMII speed counts as running. A restart needs 16 changes
  // each within 96 cycles of the one before, and between the two limits the
  // state holds, so a clock near either one cannot flicker.
  logic       toggle_seen, toggle_last, change, stall;
  logic       run_start, restart, restart_gigabit;
  logic [7:0] gap;
  logic [4:0] changes;
  logic [5:0] span;
  logic       running, running_next;
  logic       frame_seen, speed_seen, clock_drop, cut_pending;
  logic [3:0] inband_seen;

  cdc_sync toggle_sync (
    .clk (core_clk),
    .d   (rxc_divider[1]),
    .q   (toggle_seen)
  );

  // A frame counts from its delimiter, so one still in the MAC's pipeline
  // when RXC stops is cut as well. The MAC's falling-edge copies are decoded
  // here, after the synchronizer, which is safe because they are read only
  // once RXC has stopped.
  logic        in_frame_seen, delimiter_seen;
  logic [11:0] ahead_seen;

  cdc_sync #(.WIDTH(17)) state_sync (
    .clk (core_clk),
    .d   ({inband_level, delimiter_ahead, in_frame}),
    .q   ({inband_seen, ahead_seen, in_frame_seen})
  );

  // abort, a delimiter in the line register, or a start delimiter (0xD5)
  // at the IDDR outputs that the MAC will take
  assign delimiter_seen = !ahead_seen[11] &&
                          (ahead_seen[10] || (ahead_seen[9:8] == 2'b11 && ahead_seen[7:0] == 8'hD5));
  assign frame_seen     = in_frame_seen || delimiter_seen;

  cdc_sync speed_sync (
    .clk (core_clk),
    .d   (speed_level),
    .q   (speed_seen)
  );

  assign change          = toggle_seen != toggle_last;
  assign stall           = !change && gap == 8'(LOSS_GAP - 1);
  assign run_start       = change && (changes == '0 || gap >= 8'(RESTART_GAP));
  assign restart         = !running && change && !run_start && changes == 5'd15;
  assign restart_gigabit = span < 6'(RESTART_SPAN);
  assign running_next    = !stall && (running || restart);

  always_ff @(posedge core_clk) begin
    toggle_last <= toggle_seen;
    if (core_rst) begin
      gap     <= '0;
      changes <= '0;
      span    <= '0;
      running <= 1'b0;
    end else begin
      if (change)
        gap <= '0;
      else if (gap != 8'(LOSS_GAP))
        gap <= gap + 1'b1;
      if (stall)
        changes <= '0;
      else if (run_start)
        changes <= 5'd1;
      else if (change && changes != 5'd16)
        changes <= changes + 1'b1;
      if (run_start)
        span <= '0;
      else if (span != '1)
        span <= span + 1'b1;
      running <= running_next;
    end
  end

  // speed
  // The changes are counted over windows of 256 cycles that start when the
  // clock restarts, about 171 at 125 MHz, 34 at 25 MHz and 3 at 2.5 MHz.
  // Two slow windows in a row, or a window in which the PHY reported another
  // speed, hold the port down, and four gigabit windows in a row release it.
  // One slow window is not enough, because a clock that stops late in a
  // window makes that window look slow before the loss is seen. A restart
  // whose 16 changes took more than 32 cycles is held down at once, so a slow
  // clock is never taken for a gigabit one. Each window is judged from
  // registers in the first cycle of the next one.
  logic [7:0] window_cycle, window_changes;
  logic       window_other, window_end, window_judged;
  logic       slow_window, gigabit_window;
  logic       held, held_next, slow_before;
  logic [1:0] gigabit_run;

  assign window_end     = running && window_cycle == '1;
  assign slow_window    = window_changes < 8'(SLOW_BELOW);
  assign gigabit_window = window_changes >= 8'(GIGABIT_FROM) && !window_other;

  always_comb begin
    held_next = held;
    if (!running_next)
      held_next = 1'b0;
    else if (restart)
      held_next = !restart_gigabit || speed_seen;
    else if (window_judged && !held)
      held_next = window_other || (slow_window && slow_before);
    else if (window_judged)
      held_next = !(gigabit_window && gigabit_run == 2'(GIGABIT_WINDOWS - 1));
  end

  always_ff @(posedge core_clk)
    if (core_rst || !running) begin
      window_cycle   <= '0;
      window_changes <= '0;
      window_other   <= 1'b0;
      window_judged  <= 1'b0;
    end else begin
      window_cycle  <= window_cycle + 1'b1;
      window_judged <= window_end;
      if (window_judged) begin
        window_changes <= 8'(change);
        window_other   <= speed_seen;
      end else begin
        if (change && window_changes != '1)
          window_changes <= window_changes + 1'b1;
        window_other <= window_other || speed_seen;
      end
    end

  always_ff @(posedge core_clk)
    if (core_rst) begin
      held          <= 1'b0;
      slow_before   <= 1'b0;
      gigabit_run   <= '0;
      abort_request <= 1'b1;
      status        <= '0;
    end else begin
      held <= held_next;
      if (held_next != held || !running) begin
        slow_before <= 1'b0;
        gigabit_run <= '0;
      end else if (window_judged) begin
        slow_before <= slow_window;
        gigabit_run <= gigabit_window ? gigabit_run + 1'b1 : '0;
      end
      abort_request <= clear_step != 3'd4 || !running_next || held_next;
      status        <= {running ? inband_seen : 4'd0, running};
    end

  assign held_down = held;

  // read side
  // Words are fetched ahead into a four-entry output buffer, so the block
  // RAM's two cycles of latency are hidden and rd_ready never reaches it.
  // The first data word's fetch takes the frame length straight from header
  // word 0 as it leaves the read register, which keeps a frame's words back
  // to back.
  typedef enum logic [1:0] {FETCH_IDLE, FETCH_SECOND, FETCH_FIRST_DATA, FETCH_DATA} fetch_t;
  typedef enum logic [1:0] {WORD_FIRST, WORD_SECOND, WORD_DATA} word_t;

  fetch_t                  fetch_state;
  count_t                  committed_seen, committed_count, started;
  logic [ADDRESS_BITS-1:0] fetch_address;
  logic [7:0]              data_left;
  logic [2:0]              outstanding;
  logic                    credit, issue, issue_last;
  word_t                   issue_kind;
  logic [10:0]             length, frame_length;
  logic                    length_zero;

  cdc_sync #(.WIDTH(COUNT_BITS)) committed_sync (
    .clk (core_clk),
    .d   (committed_gray),
    .q   (committed_seen)
  );

  always_ff @(posedge core_clk)
    committed_count <= count_binary(committed_seen);

  logic [79:0] read_word, stage_data;
  logic        read_valid, stage_valid, read_last, stage_last;
  word_t       read_kind, stage_kind;

  assign credit = outstanding != 3'd4;
  assign length = stage_valid && stage_kind == WORD_FIRST ? stage_data[10:0] : frame_length;

  always_comb begin
    issue      = 1'b0;
    issue_kind = WORD_DATA;
    issue_last = 1'b0;
    case (fetch_state)
      FETCH_IDLE: begin
        issue      = credit && linked && started != committed_count;
        issue_kind = WORD_FIRST;
      end
      FETCH_SECOND: begin
        issue      = credit;
        issue_kind = WORD_SECOND;
      end
      FETCH_FIRST_DATA: begin
        issue      = credit && length != '0;
        issue_last = length <= 11'd8;
      end
      default: begin
        issue      = credit;
        issue_last = data_left == 8'd1;
      end
    endcase
  end

  always_ff @(posedge core_clk)
    if (core_rst) begin
      fetch_state   <= FETCH_IDLE;
      fetch_address <= '0;
      started       <= '0;
      data_left     <= '0;
    end else begin
      if (issue)
        fetch_address <= fetch_address + 1'b1;
      case (fetch_state)
        FETCH_IDLE:
          if (issue) begin
            fetch_state <= FETCH_SECOND;
            started     <= started + 1'b1;
          end
        FETCH_SECOND:
          if (issue)
            fetch_state <= FETCH_FIRST_DATA;
        FETCH_FIRST_DATA:
          if (length == '0)
            fetch_state <= FETCH_IDLE;
          else if (issue) begin
            fetch_state <= FETCH_DATA;
            data_left   <= 8'((length - 1'b1) >> 3);
            if (issue_last)
              fetch_state <= FETCH_IDLE;
          end else begin
            fetch_state <= FETCH_DATA;
            data_left   <= 8'((length + 11'd7) >> 3);
          end
        default:
          if (issue) begin
            data_left <= data_left - 1'b1;
            if (issue_last)
              fetch_state <= FETCH_IDLE;
          end
      endcase
    end

  // memory read and its register
  always_ff @(posedge core_clk) begin
    read_word  <= words[fetch_address];
    stage_data <= read_word;
    read_kind  <= issue_kind;
    read_last  <= issue_last;
    stage_kind <= read_kind;
    stage_last <= read_last;
    if (stage_valid && stage_kind == WORD_FIRST) begin
      frame_length <= stage_data[10:0];
      length_zero  <= stage_data[10:0] == '0;
    end
  end

  always_ff @(posedge core_clk)
    if (core_rst) begin
      read_valid  <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      read_valid  <= issue;
      stage_valid <= read_valid;
    end

  // output buffer
  // While accept is low the head is popped every cycle without being
  // offered, and a frame that has lost a word is popped to its end even if
  // accept returns. Each frame popped that way is one link drop. The read
  // pointer moves by one per pop, whichever way the word left. rd_valid and
  // ev_valid drop in the first cycle of a reset, a cycle before the state
  // behind them clears.
  logic [3:0][80:0] slots;
  logic [1:0]       head, tail;
  logic [2:0]       filled;
  logic             head_valid, head_last, discard, pop, partway, dropping, link_drop;
  pointer_t         read_pointer;

  assign head_valid           = filled != '0;
  assign {head_last, rd_stamp, rd_data} = slots[head];
  assign rd_last              = head_last;
  assign discard              = head_valid && (!core_accept || dropping);
  assign rd_valid             = head_valid && core_accept && !dropping && !core_rst;
  assign pop                  = discard || (rd_valid && rd_ready);
  assign link_drop            = discard && head_last;

  always_ff @(posedge core_clk)
    if (stage_valid)
      slots[tail] <= {stage_last || (stage_kind == WORD_SECOND && length_zero), stage_data};

  always_ff @(posedge core_clk)
    if (core_rst) begin
      head         <= '0;
      tail         <= '0;
      filled       <= '0;
      outstanding  <= '0;
      partway      <= 1'b0;
      dropping     <= 1'b0;
      read_pointer <= '0;
      read_gray    <= '0;
    end else begin
      head        <= head + pop;
      tail        <= tail + stage_valid;
      filled      <= filled + stage_valid - pop;
      outstanding <= outstanding + issue - pop;
      if (pop)
        partway <= !head_last;
      dropping     <= (dropping || !core_accept) && (pop ? !head_last : partway);
      read_pointer <= read_pointer + pop;
      read_gray    <= pointer_gray(read_pointer + pop);
    end

  // events to the core
  // The core's own events go ahead of the FIFO's. A link drop comes at most
  // every second cycle, so a clock-loss drop waits at most one cycle. The
  // write side's report of the frame that a stopped clock cut arrives when
  // RXC returns, within its first few edges and long before the restart, and
  // is dropped because the core counted that frame at the loss.
  logic event_valid, loss_cut, fifo_repeat;

  assign loss_cut    = running && stall && frame_seen && !held;
  assign fifo_repeat = cut_pending && fifo_word[EVENT_BITS-1 -: 4] == EVENT_CLOCK;
  assign fifo_take   = !link_drop && !clock_drop;
  assign ev_valid    = event_valid && !core_rst;

  always_ff @(posedge core_clk)
    if (core_rst) begin
      clock_drop  <= 1'b0;
      cut_pending <= 1'b0;
      event_valid <= 1'b0;
    end else begin
      if (loss_cut)
        clock_drop <= 1'b1;
      else if (!link_drop)
        clock_drop <= 1'b0;
      if (loss_cut)
        cut_pending <= 1'b1;
      else if (restart || (fifo_valid && fifo_take && fifo_repeat))
        cut_pending <= 1'b0;
      event_valid <= link_drop || clock_drop || (fifo_valid && !fifo_repeat);
      if (link_drop)
        {ev_code, ev_bytes, ev_ipv4_bad, ev_l4_bad} <= {EVENT_LINK, 11'd0, 2'b00};
      else if (clock_drop)
        {ev_code, ev_bytes, ev_ipv4_bad, ev_l4_bad} <= {EVENT_CLOCK, 11'd0, 2'b00};
      else
        {ev_code, ev_bytes, ev_ipv4_bad, ev_l4_bad} <= fifo_word;
    end

endmodule
