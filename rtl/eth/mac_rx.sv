// Gigabit MAC receiver, one byte per RXC cycle
//
// The line is registered once, then a small state machine skips the
// preamble, starts a frame at the start delimiter and ends it when RX_DV
// falls. Frame bytes pass through a four-byte delay line, so the last four
// bytes, the FCS, are never sent on. The CRC runs over every byte after the
// delimiter and is compared with the CRC-32 residue when the frame ends.
module mac_rx (
  input  logic        clk,
  /* verilator lint_off SYMRSVDWORD */
  input  logic        abort,
  /* verilator lint_on SYMRSVDWORD */
  input  logic [7:0]  rxd,
  input  logic        rx_dv,
  input  logic        rx_err,
  output logic        frame_start,
  output logic        byte_valid,
  output logic [7:0]  byte_data,
  output logic        frame_end,
  output logic [2:0]  end_code,
  output logic [10:0] end_bytes,
  output logic        in_frame,
  output logic [11:0] delimiter_ahead,
  output logic        false_carrier,
  output logic [3:0]  inband
);

  localparam logic [7:0] PREAMBLE  = 8'h55;
  localparam logic [7:0] DELIMITER = 8'hD5;

  // CRC register after a frame and its own good FCS, before inversion
  localparam logic [31:0] RESIDUE = 32'hDEBB_20E3;

  localparam logic [2:0] END_GOOD     = 3'd0;
  localparam logic [2:0] END_FCS      = 3'd1;
  localparam logic [2:0] END_RUNT     = 3'd2;
  localparam logic [2:0] END_OVERSIZE = 3'd3;
  localparam logic [2:0] END_ERROR    = 3'd4;

  // lengths with the FCS
  localparam logic [10:0] SHORTEST       = 11'd64;
  localparam logic [10:0] LONGEST_PLAIN  = 11'd1522;
  localparam logic [10:0] LONGEST_TAGGED = 11'd1526;

  typedef enum logic [1:0] {IDLE, PREAMBLE_BYTES, FRAME, DISCARD} state_t;

  // CRC-32 of IEEE 802.3, reflected, one byte per call
  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] value);
    for (int i = 0; i < 8; i++)
      crc = (crc >> 1) ^ ((crc[0] ^ value[i]) ? 32'hEDB8_8320 : 32'h0);
    return crc;
  endfunction

  // line register
  // The byte values the frame logic looks for are decoded as the byte is
  // registered, so the start delimiter and the VLAN tag reach their
  // registers through fewer LUT levels.
  logic [7:0] line_data;
  logic       line_dv, line_err;
  logic       line_preamble, line_delimiter, line_tpid_high, line_zero;

  always_ff @(posedge clk) begin
    line_data      <= rxd;
    line_dv        <= rx_dv;
    line_err       <= rx_err;
    line_preamble  <= rxd == PREAMBLE;
    line_delimiter <= rxd == DELIMITER;
    line_tpid_high <= rxd == 8'h81;
    line_zero      <= rxd == 8'h00;
  end

  // start delimiter, decided a cycle ahead
  // delimiter_allowed is set while a delimiter at the IDDR outputs would
  // start a frame, and delimiter while such a delimiter is in the line
  // register. Both repeat the state machine's decision a cycle early.
  logic delimiter_allowed, delimiter;

  always_ff @(posedge clk) begin
    delimiter_allowed <= !rx_dv || (rxd == PREAMBLE && !abort && delimiter_allowed);
    delimiter         <= rx_dv && rxd == DELIMITER && !abort && delimiter_allowed;
  end

  // frame state
  state_t      state;
  logic [10:0] count;
  logic [31:0] crc;
  logic        error;
  logic        tag_high, vlan_tag;
  logic        long_plain, long_tagged;
  logic [7:0]  delay [4];

  logic frame_byte, ending;

  assign frame_byte = line_dv && state == FRAME;
  assign ending     = !line_dv && state == FRAME;

  // A run already under way at abort is dropped whole, so the MAC waits
  // for RX_DV to fall before it looks for a delimiter again.
  always_ff @(posedge clk)
    if (abort)
      state <= DISCARD;
    else
      unique case (state)
        IDLE, PREAMBLE_BYTES:
          if (!line_dv)
            state <= IDLE;
          else if (line_preamble)
            state <= PREAMBLE_BYTES;
          else if (line_delimiter)
            state <= FRAME;
          else
            state <= DISCARD;

        FRAME, DISCARD:
          if (!line_dv)
            state <= IDLE;

        default:
          state <= DISCARD;
      endcase

  // byte count, CRC, RX_ER and length checks
  // The counts that the tag and length checks look for are flags set a
  // byte ahead, so no compare of the count lies on their enables.
  logic at_12, at_13, at_plain, at_tagged;

  always_ff @(posedge clk)
    if (abort || delimiter) begin
      at_12     <= 1'b0;
      at_13     <= 1'b0;
      at_plain  <= 1'b0;
      at_tagged <= 1'b0;
    end else if (frame_byte && count != '1) begin
      at_12     <= count == 11'd11;
      at_13     <= at_12;
      at_plain  <= count == LONGEST_PLAIN - 11'd1;
      at_tagged <= count == LONGEST_TAGGED - 11'd1;
    end

  always_ff @(posedge clk)
    if (abort) begin
      count <= '0;
    end else if (delimiter) begin
      count       <= '0;
      crc         <= '1;
      error       <= line_err;
      tag_high    <= 1'b0;
      vlan_tag    <= 1'b0;
      long_plain  <= 1'b0;
      long_tagged <= 1'b0;
    end else if (frame_byte) begin
      if (count != '1)
        count <= count + 1'b1;
      crc   <= crc_byte(crc, line_data);
      error <= error || line_err;
      if (at_12)
        tag_high <= line_tpid_high;
      if (at_13)
        vlan_tag <= tag_high && line_zero;
      if (at_plain)
        long_plain <= 1'b1;
      if (at_tagged)
        long_tagged <= 1'b1;
    end

  assign end_bytes = count;

  // delay line, so that the FCS stays here
  always_ff @(posedge clk)
    if (frame_byte) begin
      delay[0] <= line_data;
      for (int i = 1; i < 4; i++)
        delay[i] <= delay[i - 1];
    end

  always_ff @(posedge clk) begin
    byte_data <= delay[3];
    if (abort)
      byte_valid <= 1'b0;
    else
      byte_valid <= frame_byte && count >= 11'd4;
  end

  // frame markers and end code
  always_ff @(posedge clk)
    if (abort) begin
      frame_start <= 1'b0;
      frame_end   <= 1'b0;
      in_frame    <= 1'b0;
      end_code    <= END_GOOD;
    end else begin
      frame_start <= delimiter;
      frame_end   <= ending;
      if (delimiter)
        in_frame <= 1'b1;
      else if (frame_end)
        in_frame <= 1'b0;

      if (ending) begin
        if (error)
          end_code <= END_ERROR;
        else if (count < SHORTEST)
          end_code <= END_RUNT;
        else if (crc != RESIDUE)
          end_code <= END_FCS;
        else if (vlan_tag ? long_tagged : long_plain)
          end_code <= END_OVERSIZE;
        else
          end_code <= END_GOOD;
      end
    end

  // delimiter still in the capture pipeline
  // A delimiter that has reached the IDDR outputs or the line register sets
  // in_frame only two or one rising edges later. If RXC stops in between,
  // the frame must still count as cut. The falling edge copies the IDDR
  // outputs, abort and the two delimiter decisions with no logic in between,
  // because that path is half a period, and the core decides from the copies
  // after RXC has stopped. Synthesis would rebuild any gate here into deeper
  // logic shared with the line decodes.
  always_ff @(negedge clk)
    delimiter_ahead <= {abort, delimiter, delimiter_allowed, rx_dv, rxd};

  // in-band status and false carrier between frames
  logic carrier_false, carrier_false_before;

  assign carrier_false = !line_dv && line_err && line_data == 8'h0E;

  // After abort a false-carrier run already in progress is not counted
  // again, in the same way that a frame is taken only after RX_DV was low.
  always_ff @(posedge clk)
    if (abort) begin
      false_carrier        <= 1'b0;
      carrier_false_before <= 1'b1;
    end else begin
      false_carrier        <= carrier_false && !carrier_false_before;
      carrier_false_before <= carrier_false;
    end

  // The in-band status is followed under abort as well, because a port held
  // down at another speed must still see when its PHY returns to 1000 Mb/s.
  // It powers up at zero like the flip-flops, since abort no longer clears it.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] inband_status = 4'h0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    if (!line_dv && !line_err)
      inband_status <= line_data[3:0];

  assign inband = inband_status;

`ifndef SYNTHESIS
  // The flags stand for compares of the count and the line byte. The count
  // means nothing before the first delimiter or abort.
  /* verilator lint_off PROCASSINIT */
  bit counted = 1'b0;
  bit loaded  = 1'b0;
  bit settled = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // The registered delimiter decisions stand for decodes of the line
  // register and the state, and the falling-edge copies for the flag that
  // the core forms from them. Both hold from the first abort on.
  logic line_watch, line_takes, reference_ahead;

  assign line_watch = !line_dv || (line_preamble && (state == IDLE || state == PREAMBLE_BYTES));
  assign line_takes = line_dv && line_delimiter && (state == IDLE || state == PREAMBLE_BYTES);

  always_ff @(negedge clk)
    reference_ahead <= !abort && ((rx_dv && rxd == DELIMITER && line_watch) || line_takes);

  always_ff @(posedge clk) begin
    loaded <= 1'b1;
    if (abort || delimiter)
      counted <= 1'b1;
    if (abort)
      settled <= 1'b1;
    if (settled && {delimiter_allowed, delimiter} != {line_watch, line_takes})
      $error("mac_rx: delimiter_allowed %0b, delimiter %0b in state %0d after byte %h (valid %0b)",
             delimiter_allowed, delimiter, state, line_data, line_dv);
    if (settled && reference_ahead != (!delimiter_ahead[11] &&
        (delimiter_ahead[10] || (delimiter_ahead[9:8] == 2'b11 && delimiter_ahead[7:0] == DELIMITER))))
      $error("mac_rx: delimiter copies %h where the flag would be %0b", delimiter_ahead, reference_ahead);
    if (counted && {at_12, at_13, at_plain, at_tagged} !=
        {count == 11'd12, count == 11'd13, count == LONGEST_PLAIN, count == LONGEST_TAGGED})
      $error("mac_rx: count %0d with flags %b", count, {at_12, at_13, at_plain, at_tagged});
    if (loaded && {line_preamble, line_delimiter, line_tpid_high, line_zero} !=
        {line_data == PREAMBLE, line_data == DELIMITER, line_data == 8'h81, line_data == 8'h00})
      $error("mac_rx: byte %h with flags %b", line_data,
             {line_preamble, line_delimiter, line_tpid_high, line_zero});
  end
`endif

endmodule
