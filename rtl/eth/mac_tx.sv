// Gigabit MAC transmitter, one byte per eth_tx_clk cycle
//
// A frame starts only when its length is at the head of the transmit FIFO, so
// all of its words are already in memory and the MAC never waits inside a
// frame. It sends seven preamble bytes, the start delimiter, the frame (low
// byte of each word first), zero padding up to 60 bytes and the FCS, then at
// least 12 idle bytes. If the FIFO's eth side is reset during a frame, the
// frame ends at once with an error byte so that the link partner drops it.
// A marker follows the frame's first byte down to the pins, so the stamp
// logic knows the cycle in which that byte leaves the ODDR.
module mac_tx
  import antwren_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        fifo_ready,
  input  logic        frame_valid,
  input  logic [10:0] frame_len,
  input  stamp_request_t frame_request,
  output logic        frame_pop,
  output logic        data_pop,
  input  logic [63:0] data,

  output logic [7:0]  txd,
  output logic        tx_en,
  output logic        tx_er,

  output logic        stamp_launch,
  output stamp_request_t stamp_request,

  output logic        stat_strobe,
  output logic [10:0] stat_bytes
);

  localparam int MIN_FRAME = 60;
  localparam int GAP_BYTES = 12;

  typedef enum logic [2:0] {IDLE, PREAMBLE, PAYLOAD, PAD, FCS, GAP} state_t;

  // CRC-32 of IEEE 802.3, reflected, one byte per call
  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] value);
    for (int i = 0; i < 8; i++)
      crc = (crc >> 1) ^ ((crc[0] ^ value[i]) ? 32'hEDB8_8320 : 32'h0);
    return crc;
  endfunction

  state_t      state;
  logic [10:0] length;
  logic [10:0] last;
  logic [10:0] count;
  logic        start;

  // count_end is set while count holds the last value of its state (last in
  // PAYLOAD, 59 in PAD, 3 in FCS, 10 in GAP). It is decided a cycle ahead, so
  // the state logic reads one flag instead of an 11-bit compare. The frame's
  // own terms are taken from last during the preamble.
  logic        count_end;
  logic [10:0] before_last;
  logic        short_frame;

  // The FIFO shows a new word three cycles after a pop, so a word is popped
  // at its byte 5, or at the frame's last byte if that comes earlier.
  assign start     = (state == IDLE) && frame_valid && fifo_ready;
  assign frame_pop = start;
  assign data_pop  = (state == PAYLOAD) &&
                     (count[2:0] == 3'd5 || (count_end && count[2:0] < 3'd5));

  // next byte for the line and how it is treated
  logic [7:0] slot_byte;
  logic       slot_send, slot_error, slot_crc, slot_fcs, slot_first;

  always_ff @(posedge clk)
    if (rst) begin
      state       <= IDLE;
      slot_send   <= 1'b0;
      slot_error  <= 1'b0;
      slot_crc    <= 1'b0;
      slot_fcs    <= 1'b0;
      slot_first  <= 1'b0;
      stat_strobe <= 1'b0;
    end else begin
      slot_byte   <= 8'h00;
      slot_send   <= 1'b0;
      slot_error  <= 1'b0;
      slot_crc    <= 1'b0;
      slot_fcs    <= 1'b0;
      slot_first  <= 1'b0;
      stat_strobe <= 1'b0;

      unique case (state)
        IDLE:
          if (start) begin
            length        <= frame_len;
            stamp_request <= frame_request;
            last   <= frame_len - 1'b1;
            count  <= '0;
            state  <= PREAMBLE;
          end

        PREAMBLE, PAYLOAD:
          if (!fifo_ready) begin
            slot_send  <= 1'b1;
            slot_error <= 1'b1;
            count      <= '0;
            count_end  <= 1'b0;
            state      <= GAP;
          end else if (state == PREAMBLE) begin
            slot_send   <= 1'b1;
            slot_byte   <= (count[2:0] == 3'd7) ? 8'hD5 : 8'h55;
            count       <= count + 1'b1;
            before_last <= last - 1'b1;
            short_frame <= last < 11'(MIN_FRAME - 1);
            count_end   <= last == '0;
            if (count[2:0] == 3'd7) begin
              count <= '0;
              state <= PAYLOAD;
            end
          end else begin
            slot_send  <= 1'b1;
            slot_crc   <= 1'b1;
            slot_first <= count == '0;
            slot_byte  <= data[8 * count[2:0] +: 8];
            count      <= count + 1'b1;
            count_end  <= count == before_last;
            if (count_end) begin
              count_end <= count == 11'(MIN_FRAME - 2);
              if (short_frame)
                state <= PAD;
              else begin
                count     <= '0;
                count_end <= 1'b0;
                state     <= FCS;
              end
            end
          end

        PAD: begin
          slot_send <= 1'b1;
          slot_crc  <= 1'b1;
          count     <= count + 1'b1;
          count_end <= count == 11'(MIN_FRAME - 2);
          if (count_end) begin
            count     <= '0;
            count_end <= 1'b0;
            state     <= FCS;
          end
        end

        FCS: begin
          slot_send <= 1'b1;
          slot_fcs  <= 1'b1;
          count     <= count + 1'b1;
          count_end <= count == 11'd2;
          if (count_end) begin
            stat_strobe <= 1'b1;
            stat_bytes  <= ((length < 11'(MIN_FRAME)) ? 11'(MIN_FRAME) : length) + 11'd4;
            count       <= '0;
            count_end   <= 1'b0;
            state       <= GAP;
          end
        end

        // The cycle spent in IDLE before the next start is the last gap byte.
        GAP: begin
          count     <= count + 1'b1;
          count_end <= count == 11'(GAP_BYTES - 3);
          if (count_end)
            state <= IDLE;
        end

        default:
          state <= IDLE;
      endcase
    end

  // line bytes and CRC, which restarts whenever the line is idle
  // The ODDR takes txd at the end of the cycle that txd_first marks, and the
  // byte is at the pins in the cycle after, which stamp_launch marks.
  logic [31:0] crc;
  logic        txd_first;

  always_ff @(posedge clk)
    if (rst) begin
      txd          <= 8'h00;
      tx_en        <= 1'b0;
      tx_er        <= 1'b0;
      txd_first    <= 1'b0;
      stamp_launch <= 1'b0;
      crc          <= '1;
    end else begin
      txd          <= slot_fcs ? ~crc[7:0] : slot_byte;
      tx_en        <= slot_send;
      tx_er        <= slot_error;
      txd_first    <= slot_first;
      stamp_launch <= txd_first && stamp_request.stamp;
      if (!slot_send)
        crc <= '1;
      else if (slot_crc)
        crc <= crc_byte(crc, slot_byte);
      else if (slot_fcs)
        crc <= {8'h00, crc[31:8]};
    end

`ifndef SYNTHESIS
  // the flag against the compare it replaces
  // Checked from the first reset on, because before it the registers hold
  // their power-up values, which are random in a run with random initial
  // values.
  /* verilator lint_off PROCASSINIT */
  bit reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  always_ff @(posedge clk)
    if (reset_seen && !rst) begin
      if (state == PAYLOAD && count_end != (count == last))
        $error("mac_tx: end flag %0b at byte %0d of %0d", count_end, count, last);
      if (state == PAYLOAD && count_end && short_frame != (count < 11'(MIN_FRAME - 1)))
        $error("mac_tx: short flag %0b at byte %0d", short_frame, count);
      if (state == PAD && count_end != (count == 11'(MIN_FRAME - 1)))
        $error("mac_tx: end flag %0b at pad byte %0d", count_end, count);
      if (state == FCS && count_end != (count == 11'd3))
        $error("mac_tx: end flag %0b at FCS byte %0d", count_end, count);
      if (state == GAP && count_end != (count == 11'(GAP_BYTES - 2)))
        $error("mac_tx: end flag %0b at gap byte %0d", count_end, count);
    end
`endif

endmodule
