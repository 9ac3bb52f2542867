// Link receiver: training watch, framing, sequence check and delivery
//
// Aligned words go to the training tracker and the framer side by side. Data
// packets that the sequence check takes are written into the packet buffer
// as they arrive and committed when their CRC passes. Control packets are
// held until their CRC passes and then handed to the transmitter. Lock is
// dropped on a run of CRC failures, on a run of the peer's training sequence
// once the link has been up long enough for the peer to have left its own
// training, and on a long silence with neither a good packet nor training.
module link_receiver #(
  parameter int CRC_RUN   = 8,
  parameter int ARM_DELAY = 255
) (
  input  logic            clk,
  input  logic            rst,
  input  logic [31:0]     word,
  input  logic            aligned,
  input  logic            trained,

  // training and lock
  output logic            peer_ready,
  output logic            lock_lost,
  output logic            recovering,

  // acknowledgement state for our control packets
  output logic [7:0]      expected,
  output logic            request,
  output logic [3:0]      control_wanted,

  // the peer's control packets
  output logic            peer_control_seen,
  output logic            peer_control,
  output logic [7:0]      peer_ack,
  output logic            peer_request,
  output logic [15:0]     peer_limit,

  output logic            crc_error,

  // delivery
  input  logic            core_clk,
  input  logic            core_rst,
  output logic            rxp_valid,
  input  logic            rxp_ready,
  output logic [63:0]     rxp_data,
  output logic [1:0]      rxp_keep,
  output logic            rxp_sop,
  output logic            rxp_eop
);

  localparam logic [3:0] CONTROL = 4'hC;

  // Nothing is looked at until the lanes are aligned. The reset of this
  // section is registered, because it reaches the buffer's block RAM
  // enables through the crossing's ready. It powers up set, so the framer
  // never runs a cycle on its power-up state.
  /* verilator lint_off PROCASSINIT */
  logic section_rst = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    section_rst <= rst || !aligned;

  // training watch
  logic       run_full;
  logic [8:0] armed_count;
  logic       armed;

  link_train_detect training (
    .clk        (clk),
    .rst        (section_rst),
    .word       (word),
    .run_full   (run_full),
    .peer_ready (peer_ready)
  );

  always_ff @(posedge clk)
    if (rst || !trained) begin
      armed_count <= '0;
      armed       <= 1'b0;
    end else if (armed_count != 9'(ARM_DELAY))
      armed_count <= armed_count + 1'b1;
    else
      armed <= 1'b1;

  // framing
  logic [31:0] frame_word;
  logic [7:0]  frame_early_seq;
  logic [6:0]  frame_early_words;
  logic        frame_header, frame_payload, frame_done, frame_crc_ok, frame_error;

  link_rx_framer framer (
    .clk         (clk),
    .rst         (section_rst),
    .word        (word),
    .early_seq   (frame_early_seq),
    .early_words (frame_early_words),
    .out_word    (frame_word),
    .out_header  (frame_header),
    .out_payload (frame_payload),
    .done        (frame_done),
    .crc_ok      (frame_crc_ok),
    .error       (frame_error),
    .recovering  (recovering)
  );

  // current packet
  logic is_control;

  always_ff @(posedge clk)
    if (frame_header)
      is_control <= frame_word[31:28] == CONTROL;

  // sequence check and buffer
  logic       take;
  logic       commit;
  logic       rewind;
  logic [10:0] spare_words;

  link_rx_sequence sequence_check (
    .clk            (clk),
    .rst            (section_rst),
    .early_seq      (frame_early_seq),
    .early_words    (frame_early_words),
    .header         (frame_header && frame_word[31:28] != CONTROL),
    .spare_words    (spare_words),
    .done           (frame_done && !is_control),
    .crc_ok         (frame_crc_ok),
    .error          (frame_error),
    .take           (take),
    .commit         (commit),
    .rewind         (rewind),
    .expected       (expected),
    .request        (request),
    .control_wanted (control_wanted)
  );

  // The buffer's write enables, data and commit follow the decisions by a
  // register stage, so no decision logic reaches the block RAM directly.
  logic        header_word_q, write_header_q, write_payload_q, commit_q, rewind_q;
  logic [31:0] write_data_q;

  always_ff @(posedge clk) begin
    header_word_q   <= !section_rst && frame_header;
    write_header_q  <= !section_rst && take && frame_header;
    write_payload_q <= !section_rst && take && frame_payload;
    commit_q        <= !section_rst && commit;
    rewind_q        <= !section_rst && rewind;
    write_data_q    <= frame_word;
  end

  link_rx_buffer buffer (
    .clk           (clk),
    .rst           (section_rst),
    .header_word   (header_word_q),
    .write_header  (write_header_q),
    .write_payload (write_payload_q),
    .write_data    (write_data_q),
    .commit        (commit_q),
    .rewind        (rewind_q),
    .spare_words   (spare_words),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .rxp_valid     (rxp_valid),
    .rxp_ready     (rxp_ready),
    .rxp_data      (rxp_data),
    .rxp_keep      (rxp_keep),
    .rxp_sop       (rxp_sop),
    .rxp_eop       (rxp_eop)
  );

  // control packets
  // A control packet is taken only with four payload words and a good CRC,
  // and never while the framer is recovering.
  logic [2:0]  control_index;
  logic        control_shape;
  logic [7:0]  control_ack;
  logic        control_request;
  logic [15:0] control_limit;

  always_ff @(posedge clk)
    if (section_rst) begin
      control_index     <= '0;
      control_shape     <= 1'b0;
      peer_control      <= 1'b0;
      peer_control_seen <= 1'b0;
    end else begin
      peer_control <= 1'b0;
      if (frame_header) begin
        control_index <= '0;
        control_shape <= frame_word[19:13] == 7'd4;
      end
      if (frame_payload && is_control) begin
        control_index <= control_index + 1'b1;
        case (control_index)
          3'd0: begin
            control_ack     <= frame_word[7:0];
            control_request <= frame_word[8];
          end
          3'd1:    control_limit <= frame_word[15:0];
          default: ;
        endcase
      end
      if (frame_done && frame_crc_ok && is_control && control_shape) begin
        peer_control      <= 1'b1;
        peer_control_seen <= 1'b1;
        peer_ack          <= control_ack;
        peer_request      <= control_request;
        peer_limit        <= control_limit;
      end
    end

  // silence watch
  // A peer that restarts training at another bit phase is never seen as
  // training at our word boundary, and a framer held in recovery by it counts
  // one CRC error and no more. So we also drop lock after eight ticks of 2,048
  // words (14,337 to 16,384 words, about 100 us) without a good packet or a
  // training run, well above the peer's 8 us control period. The tick shares
  // the section's reset and the tick count is too small to take a set/reset
  // net of its own, so the watch adds no control set to the link region.
  logic        silence_clear;
  logic [10:0] silence_prescale;
  logic        silence_tick;
  logic [3:0]  silence_ticks;

  always_ff @(posedge clk)
    if (section_rst) begin
      silence_prescale <= '0;
      silence_tick     <= 1'b0;
    end else begin
      silence_prescale <= silence_prescale + 1'b1;
      silence_tick     <= silence_prescale == '1;
    end

  always_ff @(posedge clk) begin
    silence_clear <= (frame_done && frame_crc_ok) || run_full;
    if (section_rst || silence_clear)
      silence_ticks <= '0;
    else if (silence_tick && !silence_ticks[3])
      silence_ticks <= silence_ticks + 1'b1;
  end

  // lock
  logic [3:0] crc_failures;

  always_ff @(posedge clk)
    if (section_rst) begin
      crc_failures <= '0;
      lock_lost    <= 1'b0;
      crc_error    <= 1'b0;
    end else begin
      crc_error <= frame_error;
      if (frame_done && frame_crc_ok)
        crc_failures <= '0;
      else if (frame_error && crc_failures != 4'(CRC_RUN))
        crc_failures <= crc_failures + 1'b1;
      if (crc_failures == 4'(CRC_RUN) || (armed && run_full) || silence_ticks[3])
        lock_lost <= 1'b1;
    end

endmodule
