// Packet framing and CRC check on received link words
//
// In step, the framer takes any non-idle word as a header, counts the
// payload from its words field and checks the CRC word. After a CRC error or
// a header that cannot be one, it discards everything up to a run of 75
// idle words and takes the next non-idle word as a header. It starts in that
// recovery state, so training words are never taken for packets.
module link_rx_framer (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] word,

  // word stream, two cycles after the input, and the seq and words fields
  // of each word a cycle ahead
  output logic [7:0]  early_seq,
  output logic [6:0]  early_words,
  output logic [31:0] out_word,
  output logic        out_header,
  output logic        out_payload,

  // at the CRC word
  output logic        done,
  output logic        crc_ok,

  // a CRC error or a bad header while in step
  output logic        error,
  output logic        recovering
);

  localparam int RUN = 75;

  typedef enum logic [1:0] {BETWEEN, BODY, CHECK} state_t;

  // input stage
  logic [31:0] word_q;
  logic [31:0] low_term, high_term, low_q, high_q;
  logic        idle_q;
  logic        header_ok_q;

  link_crc32 low_step (
    .value    ({16'h0, word[15:0]}),
    .advanced (low_term)
  );

  link_crc32 high_step (
    .value    ({word[31:16], 16'h0}),
    .advanced (high_term)
  );

  always_ff @(posedge clk) begin
    word_q      <= word;
    low_q       <= low_term;
    high_q      <= high_term;
    idle_q      <= word == '0;
    header_ok_q <= word[31] && word[30:28] <= 3'd4 && word[19:13] <= 7'd72 && word[5:2] == '0;
  end

  // framing
  // The CRC state is all ones whenever the framer waits between packets.
  // idle_full is idle_run == RUN, set a cycle ahead. The compare took two of
  // the five logic levels into the CRC state's enable.
  // A CRC error is held in crc_failed for a cycle before it joins
  // recovering, so the 32-bit compare ends at a register of its own. The
  // framer reads the two together, which is exactly what recovering alone
  // was. Only the port's rise after a CRC error comes a cycle later.
  // The two kinds of error are registered apart, so that the compare does
  // not share its last logic level with the header test.
  state_t      state;
  logic        crc_failed;
  logic        header_failed;
  logic        recovering_now;
  logic        header_open;
  logic [6:0]  idle_run;
  logic        idle_full;
  logic [6:0]  remaining;
  logic [31:0] crc;
  logic [31:0] crc_term;

  link_crc32 state_step (
    .value    (crc),
    .advanced (crc_term)
  );

  assign recovering_now = recovering || crc_failed;

  // CRC word test
  // The word matches when it XOR the state is all ones, and only then does
  // adding one carry out of bit 31. The carry chain gives a fixed depth,
  // where the mapper built the 32-bit compare six LUT levels deep.
  logic crc_match;

  assign crc_match = 1'(({1'b0, word_q ^ crc} + 33'd1) >> 32);
  assign error          = crc_failed || header_failed;

  assign early_seq   = word_q[27:20];
  assign early_words = word_q[19:13];

  always_ff @(posedge clk)
    out_word <= word_q;

  always_ff @(posedge clk)
    if (rst) begin
      state         <= BETWEEN;
      recovering    <= 1'b1;
      idle_run      <= '0;
      idle_full     <= 1'b0;
      remaining     <= '0;
      crc           <= '1;
      out_header    <= 1'b0;
      out_payload   <= 1'b0;
      done          <= 1'b0;
      crc_ok        <= 1'b0;
      crc_failed    <= 1'b0;
      header_failed <= 1'b0;
      header_open   <= 1'b0;
    end else begin
      out_header    <= 1'b0;
      out_payload   <= 1'b0;
      done          <= 1'b0;
      crc_ok        <= 1'b0;
      crc_failed    <= 1'b0;
      header_failed <= 1'b0;
      recovering    <= recovering_now;

      // header_open stands for !recovering_now || idle_full and is set a
      // cycle ahead, so a header is taken on two registers. A word that
      // passes the header test is never idle.
      case (state)
        BETWEEN:
          if (header_ok_q && header_open) begin
            recovering  <= 1'b0;
            header_open <= 1'b1;
            out_header  <= 1'b1;
            crc         <= crc_term ^ low_q ^ high_q;
            remaining   <= word_q[19:13];
            state       <= word_q[19:13] == '0 ? CHECK : BODY;
          end else if (idle_q) begin
            header_open <= !recovering_now || idle_full || idle_run == 7'(RUN - 1);
            if (!idle_full) begin
              idle_run  <= idle_run + 1'b1;
              idle_full <= idle_run == 7'(RUN - 1);
            end
          end else if (!header_open) begin
            idle_run <= '0;
          end else begin
            header_failed <= !recovering_now;
            recovering    <= 1'b1;
            header_open   <= 1'b0;
            idle_run      <= '0;
            idle_full     <= 1'b0;
          end

        BODY: begin
          out_payload <= 1'b1;
          crc         <= crc_term ^ low_q ^ high_q;
          remaining   <= remaining - 1'b1;
          if (remaining == 7'd1)
            state <= CHECK;
        end

        default: begin
          done        <= 1'b1;
          crc_ok      <= crc_match;
          crc_failed  <= !crc_match;
          header_open <= !recovering && crc_match;
          crc         <= '1;
          state       <= BETWEEN;
          idle_run    <= '0;
          idle_full   <= 1'b0;
        end
      endcase
    end

`ifndef SYNTHESIS
  // recovering as it was set before crc_failed, for the check below
  logic recovering_late;

  always_ff @(posedge clk)
    if (rst)
      recovering_late <= 1'b1;
    else if (state == BETWEEN && !idle_q && !(recovering_late && !idle_full))
      recovering_late <= !header_ok_q;
    else if (state == CHECK && word_q != ~crc)
      recovering_late <= 1'b1;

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
      if (idle_full != (idle_run == 7'(RUN)))
        $error("link_rx_framer: idle_full %0b with idle_run %0d", idle_full, idle_run);
      if (state == CHECK && crc_match != (word_q == ~crc))
        $error("link_rx_framer: crc_match %0b with word %h and state %h", crc_match, word_q, crc);
      if (recovering_now != recovering_late)
        $error("link_rx_framer: recovering %0b and crc_failed %0b against %0b",
               recovering, crc_failed, recovering_late);
      if (header_open != (!recovering_now || idle_full))
        $error("link_rx_framer: header_open %0b with recovering %0b and idle_full %0b",
               header_open, recovering_now, idle_full);
    end
`endif

endmodule
