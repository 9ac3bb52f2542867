// Training sequence tracker on received link words
//
// The tracker follows the peer's training block word by word: up to twelve
// eye words, the marker, the marker end, the lane word, a flags word and so
// on. It counts how many words in a row have followed the sequence, and flags
// a whole block (words 0 to 15) whose flags word had aligned and ready set.
// No packet can follow the sequence for 75 words, because a header is never a
// training word and a packet has at most 73 words after its header.
module link_train_detect (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] word,

  output logic        run_full,
  output logic        peer_ready
);

  localparam logic [31:0] EYE       = 32'h5555_5555;
  localparam logic [31:0] MARK      = 32'h1111_1111;
  localparam logic [31:0] MARK_END  = 32'h0000_0000;
  localparam logic [31:0] LANE_WORD = 32'h7654_3210;
  localparam int          RUN       = 75;

  logic       synced;
  logic [3:0] position;
  logic [3:0] eyes;
  logic [6:0] run;
  logic       whole;
  logic [2:1] flags;

  // Each word is classified two cycles ahead, one bit a class, and want
  // holds the class that the next word must have, or nothing when out of
  // step. The check of a word against want is made a cycle ahead too, from
  // the next word's classes and the next want, so expected is a register.
  // The check through the position counter and a multiplexer took nine
  // levels into the run count on the full device, and the check of want
  // against the classes five levels into want's reset out of context. The
  // extra stage delays run_full and peer_ready by a word.
  localparam logic [4:0] IS_EYE      = 5'b00001;
  localparam logic [4:0] IS_MARK     = 5'b00010;
  localparam logic [4:0] IS_MARK_END = 5'b00100;
  localparam logic [4:0] IS_LANES    = 5'b01000;
  localparam logic [4:0] IS_FLAGS    = 5'b10000;

  logic [4:0] classes, classes_next;
  logic [4:0] want, want_next;
  logic [2:1] word_flags, flags_next;
  logic       eye, mark, expected;

  always_ff @(posedge clk) begin
    classes_next <= {word == {8{word[3:0]}} && !word[3], word == LANE_WORD, word == MARK_END,
                     word == MARK, word == EYE};
    flags_next   <= word[2:1];
    classes      <= classes_next;
    word_flags   <= flags_next;
  end

  assign eye  = classes[0];
  assign mark = classes[1];

  function automatic logic [4:0] class_at(logic [3:0] at);
    case (at)
      4'd8:    return IS_MARK;
      4'd9:    return IS_MARK_END;
      4'd10:   return IS_LANES;
      4'd11:   return IS_FLAGS;
      default: return IS_EYE;
    endcase
  endfunction

  logic [3:0] next_position;

  assign next_position = position + 1'b1;

  always_comb
    if (rst)
      want_next = '0;
    else if (expected)
      want_next = class_at(position + 4'd2);
    else if (mark)
      want_next = IS_MARK_END;
    else
      want_next = '0;

  always_ff @(posedge clk) begin
    want     <= want_next;
    expected <= (want_next & classes_next) != '0;
  end

  // The run count stops once it has reached the limit, which run_full shows
  // a cycle later.
  always_ff @(posedge clk)
    if (rst) begin
      synced     <= 1'b0;
      position   <= '0;
      eyes       <= '0;
      run        <= '0;
      whole      <= 1'b0;
      flags      <= '0;
      peer_ready <= 1'b0;
    end else if (expected) begin
      position <= next_position;
      if (!run_full)
        run <= run + 1'b1;
      if (next_position == 4'd11)
        flags <= word_flags;
      if (next_position == 4'd0)
        whole <= 1'b1;
      if (next_position == 4'd15 && whole && flags[1] && flags[2])
        peer_ready <= 1'b1;
    end else if (mark) begin
      // Eight eye words before the marker mean that this block was seen
      // from its first word.
      synced   <= 1'b1;
      position <= 4'd8;
      whole    <= !synced && eyes >= 4'd8;
      run      <= synced ? 7'd1 : run + 1'b1;
    end else if (eye) begin
      synced <= 1'b0;
      if (synced || eyes == 4'd12) begin
        // A thirteenth eye word cannot follow the sequence, but the last
        // twelve still can.
        eyes <= synced ? 4'd1 : 4'd12;
        run  <= synced ? 7'd1 : 7'd12;
      end else begin
        eyes <= eyes + 1'b1;
        run  <= run + 1'b1;
      end
    end else begin
      synced <= 1'b0;
      eyes   <= '0;
      run    <= '0;
    end

  always_ff @(posedge clk)
    run_full <= !rst && run >= 7'(RUN);

`ifndef SYNTHESIS
  // Checks start at the first reset, because the registers hold no
  // meaning before it.
  /* verilator lint_off PROCASSINIT */
  bit reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  always_ff @(posedge clk)
    if (!rst && reset_seen && expected != ((want & classes) != '0))
      $error("link_train_detect: expected %0b with want %b and classes %b", expected, want, classes);
`endif

endmodule
