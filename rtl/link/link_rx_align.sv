// Receive lane alignment: eye search, word alignment and deskew
//
// While the peer sends training, all lanes sweep their input delay over 128
// taps, a tap is good when a lane's samples repeat every 16 words (the
// block length), and each lane settles in the middle of its longest run of
// good taps. Each lane then pulses ALIGNWD until it sees the marker (0x5,
// 0x1, 0x0 in three words). The lanes are delayed by up to three words so
// that their markers coincide, and two blocks with the marker and the lane
// numbers in place make the word aligned.
module link_rx_align #(
  parameter logic [7:0][6:0] RX_DELAY = {8{7'd0}},
  parameter int MEASURE = 128,
  parameter int SETTLE  = 24,
  parameter int MIN_EYE = 8
) (
  input  logic            clk,
  input  logic            rst,

  input  logic [7:0][3:0] sample,
  output logic            delay_load_n,
  output logic            delay_direction,
  output logic [7:0]      delay_move,
  output logic [7:0]      align_word,

  output logic [31:0]     word,
  output logic            aligned
);

  localparam logic [31:0] MARK      = 32'h1111_1111;
  localparam logic [31:0] MARK_END  = 32'h0000_0000;
  localparam logic [31:0] LANE_WORD = 32'h7654_3210;

  typedef enum logic [4:0] {
    LOAD, DOWN, SETTLING, MEASURING, JUDGE, STEP_UP, SCAN, FINISH, CENTER,
    WORD_SETTLE, WORD_LOOK, WORD_RETRY, QUIET, ARRIVAL, VERIFY_SETTLE, VERIFY_LOOK, DONE, FAIL
  } phase_t;

  phase_t      phase;
  logic [1:0]  strobe_count;
  logic        move_strobe;
  logic        remeasure;
  logic        block_seen;

  // Waits count down, and the end of a wait is a register of its own, so
  // the phase logic never decodes a counter. A wait asked for in one cycle
  // is loaded in the next, and wait_load masks the old end in that cycle,
  // so the end register does not depend on the phase logic.
  // Each phase that asks for a wait sets wait_value in every cycle, whether
  // or not it asks, so the value's enable is a decode of the phase alone.
  // It is read only under wait_load. With the conditions in its enable it
  // was the worst receive path out of context, five logic levels.
  logic [10:0] wait_count;
  logic [10:0] wait_value;
  logic        wait_load;
  logic        wait_over;
  logic        wait_done;
  logic        fail_loaded;

  // The sweep moves every lane together, so one tap count serves all lanes.
  // Walking down from the shell's setting and back to the eye centre is
  // done by the same count, which each lane compares with its own value.
  logic [6:0]      tap;
  logic [2:0]      scan_lane;
  logic [2:0]      attempts;

  // per-lane state
  logic [7:0]      error;
  logic            error_seen;
  logic [7:0]      first_error;
  logic [7:0][6:0] centre;
  logic [7:0]      down_move;
  logic [7:0]      centre_move;
  logic            centre_stale;
  logic [7:0]      found;
  logic [7:0]      slip;
  logic [7:0][1:0] arrival;
  logic [7:0]      arrived;
  logic            counting;
  logic [7:0][1:0] lane_delay;
  logic [1:0]      arrival_count;

  // samples, history and lane pipeline
  logic [7:0][3:0] lane_sample;
  logic [7:0][3:0] raw_last;
  logic [7:0][3:0] history_out;
  logic [7:0]      mismatch;
  logic [3:0]      history_pointer;
  logic [7:0][3:0] s0, s1, s2, s3;
  logic [7:0]      marker, marker_next;
  logic            marker_any;
  logic [7:0][3:0] lane_out;

  // Any lane's marker is registered beside the markers, so the phase logic
  // does not reduce them itself.
  always_ff @(posedge clk)
    marker_any <= marker_next != '0;

  always_ff @(posedge clk)
    if (rst)
      history_pointer <= '0;
    else
      history_pointer <= history_pointer + 1'b1;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    // Each lane is registered twice before any logic. The first register
    // has no other load, so the floorplan keeps it beside the lane's
    // IOLOGIC, and the second can sit by the logic below, which on the full
    // device may be 40 rows from the pins.
    logic [3:0] capture;

    always_ff @(posedge clk) begin
      capture           <= sample[lane];
      lane_sample[lane] <= capture;
    end

    // Sixteen words of history, read before the write at the same address,
    // give the sample one training block ago.
    logic [3:0] history [16];

    always_ff @(posedge clk)
      history[history_pointer] <= lane_sample[lane];

    assign history_out[lane] = history[history_pointer];

    // The comparison with the history is registered, so the measurement
    // window runs a word behind the phase, well inside the settling time.
    always_ff @(posedge clk)
      mismatch[lane] <= lane_sample[lane] != history_out[lane];

    always_ff @(posedge clk) begin
      raw_last[lane] <= lane_sample[lane];
      s0[lane]       <= slip[lane] ? {lane_sample[lane][2:0], raw_last[lane][3]} : lane_sample[lane];
      s1[lane]       <= s0[lane];
      s2[lane]       <= s1[lane];
      s3[lane]       <= s2[lane];
      marker[lane]   <= marker_next[lane];
    end

    assign marker_next[lane] = s1[lane] == 4'h5 && s0[lane] == 4'h1 &&
                               (slip[lane] ? {lane_sample[lane][2:0], raw_last[lane][3]} : lane_sample[lane]) == 4'h0;

    always_comb
      case (lane_delay[lane])
        2'd0:    lane_out[lane] = s0[lane];
        2'd1:    lane_out[lane] = s1[lane];
        2'd2:    lane_out[lane] = s2[lane];
        default: lane_out[lane] = s3[lane];
      endcase
  end

  // output word
  // Each word is compared once registered. A block's marker, marker end
  // and lane word are three words in a row, so the results line up after
  // delays of two, one and none.
  logic [2:0] mark_seen;
  logic [1:0] mark_end_seen;
  logic       lane_word_seen;
  logic       block_good;

  always_ff @(posedge clk) begin
    word           <= lane_out;
    mark_seen      <= {mark_seen[1:0], word == MARK};
    mark_end_seen  <= {mark_end_seen[0], word == MARK_END};
    lane_word_seen <= word == LANE_WORD;
    block_good     <= mark_seen[2] && mark_end_seen[1] && lane_word_seen;
  end

  // good taps, one bit per lane
  logic [7:0] good_map [128];
  logic [7:0] lane_bad;
  logic [7:0] good_row;
  logic       good_bit;
  logic       good_valid;
  logic [6:0] good_tap;

  always_comb
    for (int lane = 0; lane < 8; lane++)
      lane_bad[lane] = remeasure ? (first_error[lane] && error[lane]) : error[lane];

  always_ff @(posedge clk)
    if (phase == JUDGE && !(!remeasure && error_seen))
      good_map[tap] <= ~lane_bad;

  assign good_row = good_map[tap];

  // run scan
  logic [7:0] run_length, best_length;
  logic [6:0] run_start, best_start;

  // The map row is registered before the lane's bit is picked.
  logic [7:0] row_q;
  logic [6:0] row_tap;
  logic       row_valid;

  always_ff @(posedge clk) begin
    row_q      <= good_row;
    row_tap    <= tap;
    row_valid  <= phase == SCAN;
    good_bit   <= row_q[scan_lane];
    good_tap   <= row_tap;
    good_valid <= row_valid;
  end

  // The last tap's bit is taken in the second FINISH cycle. The length test
  // is registered, so the result follows in the fourth, which also clears
  // the run for the next lane.
  logic scored, eye_short, finish_now;

  always_ff @(posedge clk) begin
    scored    <= good_valid;
    eye_short <= best_length < 8'(MIN_EYE);
  end

  assign finish_now = phase == FINISH && !good_valid && !row_valid && !scored;

  always_ff @(posedge clk)
    if (rst || finish_now) begin
      run_length  <= '0;
      run_start   <= '0;
      best_length <= '0;
      best_start  <= '0;
    end else if (good_valid) begin
      if (!good_bit)
        run_length <= '0;
      else begin
        run_length <= run_length + 1'b1;
        if (run_length == '0)
          run_start <= good_tap;
        if (run_length >= best_length) begin
          best_length <= run_length + 1'b1;
          best_start  <= run_length == '0 ? good_tap : run_start;
        end
      end
    end

  // lane tests against the tap
  // They are registered, so a step reads a register and not a carry chain.
  // The tap moves only at a step, four cycles apart, so a test is fresh at
  // every step of DOWN, where the tap has been 127 since LOAD. CENTER starts
  // with a new tap and centre, so it lets its first cycle pass without a
  // step, at a cost of at most four cycles.
  always_ff @(posedge clk)
    for (int lane = 0; lane < 8; lane++) begin
      down_move[lane]   <= RX_DELAY[lane] >= tap;
      centre_move[lane] <= tap > centre[lane];
    end

  // move strobe
  // DELAYF steps on the falling edge of MOVE, so each step is a two-cycle
  // pulse followed by two quiet cycles.
  always_ff @(posedge clk)
    if (rst)
      strobe_count <= '0;
    else
      strobe_count <= strobe_count + 1'b1;

  assign move_strobe = strobe_count == 2'd0;

  // the latest lane's arrival, registered
  // Arrivals are two bits, so the maximum is taken bit by bit, with no
  // chain of compares: the high bit is set if any lane's is, and the low
  // bit comes from the lanes that share that high bit.
  logic [1:0] max_arrival;
  always_ff @(posedge clk) begin
    logic any_high, low_of_high, any_low;
    any_high    = 1'b0;
    low_of_high = 1'b0;
    any_low     = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      any_high    |= arrival[lane][1];
      low_of_high |= arrival[lane][1] && arrival[lane][0];
      any_low     |= arrival[lane][0];
    end
    max_arrival <= {any_high, any_high ? low_of_high : any_low};
  end

  assign wait_done = wait_over && !wait_load;

  always_ff @(posedge clk)
    if (rst) begin
      phase           <= LOAD;
      wait_count      <= 11'd8;
      wait_value      <= 11'd8;
      wait_load       <= 1'b0;
      wait_over       <= 1'b0;
      fail_loaded     <= 1'b0;
      remeasure       <= 1'b0;
      block_seen      <= 1'b0;
      delay_load_n    <= 1'b0;
      delay_direction <= 1'b1;
      delay_move      <= '0;
      align_word      <= '0;
      aligned         <= 1'b0;
      tap             <= 7'd127;
      scan_lane       <= '0;
      attempts        <= '0;
      error           <= '0;
      error_seen      <= 1'b0;
      first_error     <= '0;
      centre          <= '0;
      centre_stale    <= 1'b0;
      found           <= '0;
      slip            <= '0;
      arrival         <= '0;
      arrived         <= '0;
      counting        <= 1'b0;
      lane_delay      <= '0;
      arrival_count   <= '0;
    end else begin
      align_word <= '0;
      if (strobe_count == 2'd2)
        delay_move <= '0;
      wait_load <= 1'b0;
      if (wait_load)
        wait_count <= wait_value;
      else if (wait_count != '0)
        wait_count <= wait_count - 1'b1;
      wait_over <= !wait_load && wait_count <= 11'd1;

      case (phase)
        // Every lane starts from the shell's delay setting and walks down to
        // tap 0 before the sweep. At step count n, lanes whose setting is n
        // or more take one step.
        LOAD: begin
          delay_load_n    <= 1'b0;
          delay_direction <= 1'b1;
          tap             <= 7'd127;
          if (wait_done) begin
            delay_load_n <= 1'b1;
            phase        <= DOWN;
          end
        end

        DOWN: begin
          wait_value <= 11'(SETTLE);
          if (move_strobe) begin
            delay_move <= down_move;
            tap <= tap - 1'b1;
            if (tap == 7'd1) begin
              phase     <= SETTLING;
              wait_load <= 1'b1;
            end
          end
        end

        SETTLING: begin
          wait_value <= 11'(MEASURE);
          if (wait_done) begin
            phase      <= MEASURING;
            wait_load  <= 1'b1;
            error      <= '0;
            error_seen <= 1'b0;
          end
        end

        MEASURING: begin
          for (int lane = 0; lane < 8; lane++)
            if (mismatch[lane])
              error[lane] <= 1'b1;
          error_seen <= error_seen || mismatch != '0;
          if (wait_done)
            phase <= JUDGE;
        end

        // A flag change in the peer's training shows as one mismatch, so a
        // lane with errors is measured a second time and is bad only if
        // both measurements fail.
        JUDGE: begin
          wait_value <= 11'(MEASURE);
          if (!remeasure && error_seen) begin
            remeasure   <= 1'b1;
            first_error <= error;
            error       <= '0;
            error_seen  <= 1'b0;
            phase       <= MEASURING;
            wait_load   <= 1'b1;
          end else begin
            remeasure <= 1'b0;
            if (tap == 7'd127) begin
              phase     <= SCAN;
              tap       <= '0;
              scan_lane <= '0;
            end else
              phase <= STEP_UP;
          end
        end

        // DELAYF takes DIRECTION at the falling edge of MOVE, so the
        // direction is set a cycle or more before the step.
        STEP_UP: begin
          delay_direction <= 1'b0;
          wait_value      <= 11'(SETTLE);
          if (move_strobe && !delay_direction) begin
            delay_move <= '1;
            tap        <= tap + 1'b1;
            phase      <= SETTLING;
            wait_load  <= 1'b1;
          end
        end

        // one lane at a time, one tap a cycle, then a cycle for the result
        SCAN: begin
          tap <= tap + 1'b1;
          if (tap == 7'd127)
            phase <= FINISH;
        end

        FINISH:
          if (finish_now) begin
            centre[scan_lane] <= best_start + 7'(best_length >> 1);
            if (eye_short)
              phase <= FAIL;
            else if (scan_lane == 3'd7) begin
              phase           <= CENTER;
              tap             <= 7'd127;
              delay_direction <= 1'b1;
              centre_stale    <= 1'b1;
            end else begin
              phase     <= SCAN;
              scan_lane <= scan_lane + 1'b1;
            end
          end

        // From tap 127, a lane steps down while the step count is above its
        // eye centre.
        CENTER: begin
          wait_value   <= 11'd16;
          centre_stale <= 1'b0;
          if (move_strobe && !centre_stale) begin
            delay_move <= centre_move;
            tap <= tap - 1'b1;
            if (tap == 7'd1) begin
              phase     <= WORD_SETTLE;
              wait_load <= 1'b1;
            end
          end
        end

        // Each try gives ALIGNWD 16 words to act and then looks for the
        // marker over 48 words, three blocks. A lane that misses it slips one
        // bit with ALIGNWD. After four tries it also takes the fabric's
        // one-bit slip, in case ALIGNWD moves by two bits.
        WORD_SETTLE: begin
          wait_value <= 11'd48;
          if (wait_done) begin
            phase     <= WORD_LOOK;
            wait_load <= 1'b1;
          end
        end

        // The test of all lanes is made on the registered found, a word
        // after the marker, so a marker in the last word of a look is
        // caught in WORD_RETRY.
        WORD_LOOK: begin
          found      <= found | marker;
          wait_value <= 11'd4;
          if (found == '1) begin
            phase     <= QUIET;
            wait_load <= 1'b1;
          end else if (wait_done)
            phase <= WORD_RETRY;
        end

        // A lane without its marker means that not all lanes have it, so
        // the lanes' slips are not gated by the test of all lanes.
        WORD_RETRY: begin
          if (found == '1) begin
            phase      <= QUIET;
            wait_value <= 11'd4;
            wait_load  <= 1'b1;
          end else begin
            phase      <= attempts == 3'd7 ? FAIL : WORD_SETTLE;
            wait_value <= 11'd16;
            wait_load  <= 1'b1;
            attempts   <= attempts + 1'b1;
          end
          for (int lane = 0; lane < 8; lane++)
            if (!found[lane]) begin
              align_word[lane] <= 1'b1;
              if (attempts == 3'd3)
                slip[lane] <= 1'b1;
            end
        end

        // Wait for four words without any marker, then time the markers of
        // one block against the first lane to show its marker.
        QUIET: begin
          arrived       <= '0;
          counting      <= 1'b0;
          arrival_count <= '0;
          wait_value    <= 11'd4;
          if (marker_any)
            wait_load <= 1'b1;
          else if (wait_done)
            phase <= ARRIVAL;
        end

        // counting stands for arrived != '0, which took two LUT levels in
        // front of the wait load
        ARRIVAL: begin
          wait_value <= 11'd8;
          if (marker_any || counting) begin
            counting      <= 1'b1;
            arrival_count <= arrival_count + 1'b1;
            for (int lane = 0; lane < 8; lane++)
              if (marker[lane] && !arrived[lane]) begin
                arrived[lane] <= 1'b1;
                arrival[lane] <= arrival_count;
              end
            if (arrival_count == 2'd3) begin
              phase     <= VERIFY_SETTLE;
              wait_load <= 1'b1;
            end
          end
        end

        // a lane without its marker in the arrival window fails here, on
        // the registered arrivals
        VERIFY_SETTLE: begin
          for (int lane = 0; lane < 8; lane++)
            lane_delay[lane] <= max_arrival - arrival[lane];
          wait_value <= 11'd48;
          if (arrived != '1)
            phase <= FAIL;
          else if (wait_done) begin
            phase     <= VERIFY_LOOK;
            wait_load <= 1'b1;
          end
        end

        VERIFY_LOOK: begin
          wait_value <= 11'd48;
          if (block_good) begin
            wait_load  <= 1'b1;
            block_seen <= 1'b1;
            if (block_seen) begin
              phase   <= DONE;
              aligned <= 1'b1;
            end
          end else if (wait_done)
            phase <= FAIL;
        end

        DONE: ;

        // a pause of 2,047 words before a new try
        // FAIL is named, not left to a default, because a default decodes
        // as none of the other seventeen phases, three logic levels.
        FAIL: begin
          wait_value <= fail_loaded ? 11'd8 : '1;
          if (!fail_loaded) begin
            fail_loaded <= 1'b1;
            wait_load   <= 1'b1;
          end else if (wait_done) begin
            fail_loaded <= 1'b0;
            phase       <= LOAD;
            wait_load   <= 1'b1;
            remeasure   <= 1'b0;
            block_seen  <= 1'b0;
            attempts    <= '0;
            found       <= '0;
            slip        <= '0;
            lane_delay  <= '0;
          end
        end

        default: ;
      endcase
    end

`ifndef SYNTHESIS
  phase_t          phase_before;
  logic [6:0]      tap_before;
  logic [7:0][6:0] centre_before;

  always_ff @(posedge clk) begin
    phase_before  <= phase;
    tap_before    <= tap;
    centre_before <= centre;
  end

  // Checks start at the first reset, because the registers hold no
  // meaning before it.
  /* verilator lint_off PROCASSINIT */
  bit reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  always_ff @(posedge clk)
    if (!rst && reset_seen) begin
      if (error_seen != (error != '0))
        $error("link_rx_align: error_seen %0b with error %b", error_seen, error);
      // A step of DOWN or CENTER is seen by the tap moving down, and the
      // moves it loaded are checked against the compares they replace.
      if ((phase_before == DOWN || phase_before == CENTER) && tap == tap_before - 7'd1)
        for (int lane = 0; lane < 8; lane++)
          if (delay_move[lane] != (phase_before == DOWN ? RX_DELAY[lane] >= tap_before
                                                        : tap_before > centre_before[lane]))
            $error("link_rx_align: lane %0d moved %0b at tap %0d in %s", lane, delay_move[lane],
                   tap_before, phase_before.name());
    end
`endif

endmodule
