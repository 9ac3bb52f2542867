// Transmit FIFO of one port: 8 KB, whole frames only, core_clk to eth_tx_clk
//
// The gather writes a frame as 64-bit words, byte k of the frame in bits
// [8(k%8)+7 : 8(k%8)] of word k/8, and then commits it with its length in
// bytes or discards it. Each commit pushes the length, with the frame's
// stamp request, into a small dual-clock length FIFO, so the MAC sees a frame
// only once all of its words are in memory. The committed write pointer jumps
// by a whole frame and never crosses. Only the length FIFO's pointers and the
// data read pointer do, and each steps by one.
module tx_fifo
  import antwren_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [63:0] wr_data,
  input  logic        commit,
  input  logic [10:0] commit_len,
  input  stamp_request_t commit_request,
  input  logic        discard,

  input  logic        eth_clk,
  input  logic        eth_rst,
  output logic        eth_ready,
  output logic        frame_valid,
  output logic [10:0] frame_len,
  output stamp_request_t frame_request,
  input  logic        frame_pop,
  input  logic        data_pop,
  output logic [63:0] data
);

  localparam int WORDS_LOG2  = 10;
  localparam int FRAMES_LOG2 = 5;

  typedef logic [WORDS_LOG2:0]  word_pointer_t;
  typedef logic [FRAMES_LOG2:0] frame_pointer_t;

  function automatic frame_pointer_t frame_gray(frame_pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic word_pointer_t word_gray(word_pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic word_pointer_t word_binary(word_pointer_t gray);
    for (int i = WORDS_LOG2 - 1; i >= 0; i--)
      gray[i] = gray[i] ^ gray[i + 1];
    return gray;
  endfunction

  function automatic frame_pointer_t frame_binary(frame_pointer_t gray);
    for (int i = FRAMES_LOG2 - 1; i >= 0; i--)
      gray[i] = gray[i] ^ gray[i + 1];
    return gray;
  endfunction

  logic core_hold, core_clear, eth_hold, eth_clear;

  cdc_reset reset_bridge (
    .a_clk   (core_clk),
    .a_rst   (core_rst),
    .a_hold  (core_hold),
    .a_clear (core_clear),
    .b_clk   (eth_clk),
    .b_rst   (eth_rst),
    .b_hold  (eth_hold),
    .b_clear (eth_clear)
  );

  logic [63:0] words [1 << WORDS_LOG2];
  logic [$bits(stamp_request_t) + 10:0] lengths [1 << FRAMES_LOG2];

  // published pointers
  frame_pointer_t length_wr_gray, length_rd_gray;
  word_pointer_t  word_rd_gray;

  // core side
  word_pointer_t  wr_pointer, commit_pointer, word_rd_seen, word_rd_core;
  frame_pointer_t length_wr_binary, length_rd_seen, length_rd_core;
  logic           dropping, word_space, length_space;
  logic           length_room, write, store, keep;
  word_pointer_t  next_pointer;

  // The write pointer's next two values are kept ready, because the gather's
  // valid comes from across the die and should only pick one of them.
  word_pointer_t  wr_plus_one, wr_plus_two;

  cdc_sync #(.WIDTH(WORDS_LOG2 + 1)) word_rd_sync (
    .clk (core_clk),
    .d   (word_rd_gray),
    .q   (word_rd_seen)
  );

  cdc_sync #(.WIDTH(FRAMES_LOG2 + 1)) length_rd_sync (
    .clk (core_clk),
    .d   (length_rd_gray),
    .q   (length_rd_seen)
  );

  // The space flags are registered to keep wr_ready off the pointer
  // arithmetic. Each asks for room for two more, so a word or commit taken in
  // the cycle they are computed in still leaves room for one.
  always_ff @(posedge core_clk) begin
    word_rd_core   <= word_binary(word_rd_seen);
    length_rd_core <= frame_binary(length_rd_seen);
    word_space     <= (wr_pointer - word_rd_core) < word_pointer_t'((1 << WORDS_LOG2) - 1);
    length_space   <= (length_wr_binary - length_rd_core) < frame_pointer_t'((1 << FRAMES_LOG2) - 1);
  end

  assign length_room = length_wr_gray !=
                       {~length_rd_seen[FRAMES_LOG2 -: 2], length_rd_seen[FRAMES_LOG2-2:0]};

  // A commit may come with the frame's last word or later, and a discard
  // rewinds to the last commit. If the eth side resets while a frame is open,
  // the clear loses its first words, so the rest of it is taken and dropped
  // up to its commit or discard. Otherwise a word is taken only if its frame
  // can commit.
  assign wr_ready     = !core_hold && (dropping || (word_space && length_space));
  assign write        = wr_valid && wr_ready;
  assign store        = write && !dropping;
  assign next_pointer = store ? wr_plus_one : wr_pointer;
  assign keep         = commit && !discard && !dropping && !core_hold && length_room;

  always_ff @(posedge core_clk)
    if (store)
      words[wr_pointer[WORDS_LOG2-1:0]] <= wr_data;

  always_ff @(posedge core_clk)
    if (keep)
      lengths[length_wr_binary[FRAMES_LOG2-1:0]] <= {commit_request, commit_len};

  always_ff @(posedge core_clk)
    if (core_clear) begin
      wr_pointer       <= '0;
      commit_pointer   <= '0;
      length_wr_binary <= '0;
      length_wr_gray   <= '0;
      dropping         <= !core_rst && !commit && !discard &&
                          (dropping || wr_pointer != commit_pointer);
    end else if (commit || discard) begin
      dropping <= 1'b0;
      if (keep) begin
        wr_pointer       <= next_pointer;
        commit_pointer   <= next_pointer;
        length_wr_binary <= length_wr_binary + 1'b1;
        length_wr_gray   <= frame_gray(length_wr_binary + 1'b1);
      end else
        wr_pointer <= commit_pointer;
    end else if (core_rst) begin
      wr_pointer <= commit_pointer;
      dropping   <= 1'b0;
    end else
      wr_pointer <= next_pointer;

  // the same choices as above, one and two words on
  always_ff @(posedge core_clk)
    if (core_clear) begin
      wr_plus_one <= word_pointer_t'(1);
      wr_plus_two <= word_pointer_t'(2);
    end else if ((commit || discard) && !keep || !commit && !discard && core_rst) begin
      wr_plus_one <= commit_pointer + 1'b1;
      wr_plus_two <= commit_pointer + word_pointer_t'(2);
    end else if (store) begin
      wr_plus_one <= wr_plus_two;
      wr_plus_two <= wr_plus_two + 1'b1;
    end

`ifndef SYNTHESIS
  // The gather must write exactly the words of the length it commits.
  always_ff @(posedge core_clk)
    if (keep && (commit_len == 0 ||
                 11'(next_pointer - commit_pointer) != 11'((commit_len + 11'd7) >> 3)))
      $error("tx_fifo: commit of %0d bytes after %0d words", commit_len,
             11'(next_pointer - commit_pointer));
`endif

  // eth side
  frame_pointer_t length_rd_binary, length_wr_seen;
  word_pointer_t  word_rd_pointer, word_next;
  logic           head_valid, fetch, pop;

  cdc_sync #(.WIDTH(FRAMES_LOG2 + 1)) length_wr_sync (
    .clk (eth_clk),
    .d   (length_wr_gray),
    .q   (length_wr_seen)
  );

  // The MAC and the length fetch see the hold through a register, which keeps
  // the port's reset net out of the MAC's control. The far side's clear,
  // which starts the hold when the core side resets, still acts at once, and
  // the MAC is held by the reset itself in the cycle that the register is
  // late. A register that is late when the hold ends only delays the start.
  logic eth_open;

  always_ff @(posedge eth_clk)
    eth_open <= !eth_hold;

  assign eth_ready = eth_open && !eth_clear;
  assign pop       = frame_pop && frame_valid;
  assign fetch     = eth_ready && (length_wr_seen != length_rd_gray) && (!head_valid || pop);

  always_ff @(posedge eth_clk)
    if (fetch)
      {frame_request, frame_len} <= lengths[length_rd_binary[FRAMES_LOG2-1:0]];

  always_ff @(posedge eth_clk)
    if (eth_clear) begin
      length_rd_binary <= '0;
      length_rd_gray   <= '0;
      head_valid       <= 1'b0;
    end else if (fetch) begin
      length_rd_binary <= length_rd_binary + 1'b1;
      length_rd_gray   <= frame_gray(length_rd_binary + 1'b1);
      head_valid       <= 1'b1;
    end else if (pop)
      head_valid <= 1'b0;

  assign frame_valid = head_valid && eth_ready;

  // The word at the read pointer is read every cycle, so data is current by
  // the time a commit has crossed. The pop is registered before it moves the
  // memory address, and the word passes the memory's read register and one
  // more, which keeps the memory's slow output and its route to the MAC in
  // separate cycles. Data therefore shows a new word three cycles after a pop.
  logic [63:0] data_read;
  logic        pop_late;

  // A pop is not gated by the hold, to keep the reset off the memory address.
  // A pop while held is still a single Gray step, and the clear follows.
  assign word_next = eth_clear ? '0 : word_rd_pointer + pop_late;

  always_ff @(posedge eth_clk) begin
    pop_late        <= data_pop;
    word_rd_pointer <= word_next;
    word_rd_gray    <= word_gray(word_next);
    data_read       <= words[word_next[WORDS_LOG2-1:0]];
    data            <= data_read;
  end

endmodule
