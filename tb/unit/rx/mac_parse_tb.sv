// mac_rx and rx_parse on one byte per RXC cycle, against the reference model
`timescale 1ps/1ps
module mac_parse_tb;

  `include "rx_dpi.svh"

  localparam logic [1:0] PORT = 2'd2;

  int seed = 1;
  int random_frames = 400;
  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30)
        $display("%0t ERROR %s", $time, message);
    end
  endfunction

  logic clk = 1'b0;
  always #4000 clk = ~clk;

  // device
  logic        abort = 1'b1;
  logic [7:0]  rxd = '0;
  logic        rx_dv = 1'b0;
  logic        rx_err = 1'b0;
  logic        frame_start, byte_valid, frame_end, in_frame, false_carrier;
  logic [7:0]  byte_data;
  logic [2:0]  end_code;
  logic [10:0] end_bytes;
  logic [3:0]  inband;
  logic [11:0] delimiter_ahead;
  logic [31:0] record;
  logic [95:0] tuple;
  logic        ipv4_bad, l4_bad;

  mac_rx mac (.*);

  rx_parse #(.PORT(PORT)) parse (
    .clk, .abort, .frame_start, .byte_valid, .byte_data, .frame_end,
    .record, .tuple, .ipv4_bad, .l4_bad
  );

  // driver
  int   expected[$];       // cases whose delimiter has been driven
  bit   expect_ready = 1'b0;
  logic [3:0] last_status = '0;
  int   carrier_runs = 0;  // false-carrier runs driven
  int   carrier_pulses = 0;
  int   frames_expected = 0;

  task automatic idle(int cycles, logic [3:0] status);
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      rx_dv = 1'b0;
      rx_err = 1'b0;
      rxd = {status, status};
      last_status = status;
    end
  endtask

  // One run of RX_DV (or of false carrier) after a gap. With abort_at set,
  // abort is raised for abort_cycles from that symbol on.
  task automatic play(int id, int abort_at = -1, int abort_cycles = 1);
    int symbols = rx_symbol_count(id);
    int delimiter = rx_delimiter_at(id);
    bit frame = rx_has_frame(id) != 0;
    int pulses_before;

    idle(rx_random(8, 24), 4'(rx_random(0, 15)));
    pulses_before = carrier_pulses;
    if (rx_false_carrier(id) != 0)
      carrier_runs++;
    for (int k = 0; k < symbols; k++) begin
      int symbol = rx_symbol(id, k);
      @(negedge clk);
      rx_err = symbol[9];
      rx_dv  = symbol[8];
      rxd    = symbol[7:0];
      if (frame && k == delimiter && !(abort_at >= 0 && abort_at <= k)) begin
        expected.push_back(id);
        frames_expected++;
      end
      abort = abort_at >= 0 && k >= abort_at && k < abort_at + abort_cycles;
    end
    @(negedge clk);
    abort = 1'b0;
    rx_dv = 1'b0;
    rx_err = 1'b0;
    rxd = {last_status, last_status};

    // one pulse for each false-carrier run, none for anything else
    idle(8, last_status);
    check(carrier_pulses - pulses_before == rx_false_carrier(id),
          $sformatf("%s: %0d false-carrier pulses", rx_name(id), carrier_pulses - pulses_before));
  endtask

  // monitor
  int  current = -1;
  int  received = 0;
  int  frames_seen = 0;
  bit  holding = 1'b0;
  logic [31:0] held_record;
  logic [95:0] held_tuple;
  logic        held_ipv4_bad, held_l4_bad;

  always @(posedge clk) begin
    if (abort) begin
      // the frame in progress and any delimiter already driven are gone
      current = -1;
      expected.delete();
      holding = 1'b0;
    end else begin
      if (false_carrier)
        carrier_pulses++;

      if (holding && !frame_start && !(record == held_record && tuple == held_tuple &&
          ipv4_bad == held_ipv4_bad && l4_bad == held_l4_bad))
        check(record == held_record && tuple == held_tuple && ipv4_bad == held_ipv4_bad &&
              l4_bad == held_l4_bad, "parser results not held after frame_end");

      if (frame_start) begin
        holding = 1'b0;
        check(current < 0, "frame_start inside a frame");
        check(expected.size() > 0, "frame_start without a delimiter on the wire");
        if (expected.size() > 0) begin
          current = expected.pop_front();
          check(inband == last_status,
                $sformatf("%s: in-band status %h, driven %h", rx_name(current), inband, last_status));
        end
        received = 0;
        frames_seen++;
      end

      if (byte_valid) begin
        if (current < 0) check(1'b0, "byte_valid outside a frame");
        if (!in_frame) check(1'b0, "byte_valid with in_frame low");
        if (current >= 0) begin
          int wire_length;
          wire_length = rx_wire_length(current);
          if (received >= wire_length - 4)
            check(1'b0, $sformatf("%s: more than %0d bytes, an FCS byte left the MAC",
                                              rx_name(current), wire_length - 4));
          if (received < wire_length && byte_data != 8'(rx_wire_byte(current, received)))
            check(byte_data == 8'(rx_wire_byte(current, received)),
                  $sformatf("%s: byte %0d is %h, expected %h", rx_name(current), received, byte_data,
                            rx_wire_byte(current, received)));
        end
        received++;
      end

      if (frame_end) begin
        check(current >= 0, "frame_end without frame_start");
        if (current >= 0) begin
          int wire_length, code;
          wire_length = rx_wire_length(current);
          code = rx_end_code(current);
          check(received == (wire_length > 4 ? wire_length - 4 : 0),
                $sformatf("%s: %0d bytes out, expected %0d", rx_name(current), received, wire_length > 4 ? wire_length - 4 : 0));
          check(end_code == 3'(code),
                $sformatf("%s: end_code %0d, expected %0d", rx_name(current), end_code, code));
          check(end_bytes == 11'(rx_end_bytes(current)),
                $sformatf("%s: end_bytes %0d, expected %0d", rx_name(current), end_bytes, rx_end_bytes(current)));
          if (code == 0) begin
            int tuple_length;
            tuple_length = rx_tuple_length(current);
            check(record == rx_record(current),
                  $sformatf("%s: record %h, expected %h", rx_name(current), record, rx_record(current)));
            check(ipv4_bad == (rx_ipv4_bad(current) != 0) && l4_bad == (rx_l4_bad(current) != 0),
                  $sformatf("%s: ipv4_bad %b l4_bad %b, expected %0d %0d", rx_name(current), ipv4_bad,
                            l4_bad, rx_ipv4_bad(current), rx_l4_bad(current)));
            if (tuple_length >= 8)
              check(tuple[95:32] == {rx_tuple_word(current, 0), rx_tuple_word(current, 1)},
                    $sformatf("%s: tuple addresses %h, expected %h%h", rx_name(current), tuple[95:32],
                              rx_tuple_word(current, 0), rx_tuple_word(current, 1)));
            if (tuple_length == 12)
              check(tuple[31:0] == rx_tuple_word(current, 2),
                    $sformatf("%s: tuple ports %h, expected %h", rx_name(current), tuple[31:0],
                              rx_tuple_word(current, 2)));
            check(rx_tuple_hash_agrees(current) != 0, $sformatf("%s: model hash of the tuple", rx_name(current)));
          end
          holding = 1'b1;
          held_record = record;
          held_tuple = tuple;
          held_ipv4_bad = ipv4_bad;
          held_l4_bad = l4_bad;
        end
        current = -1;
      end
    end
  end

  // in_frame follows frame_start and frame_end, one cycle either way
  bit in_progress = 1'b0;
  bit near_edge = 1'b1;
  always @(posedge clk) begin
    if (abort) begin
      in_progress = 1'b0;
      near_edge = 1'b1;
    end else begin
      if (!frame_start && !frame_end && !near_edge && in_frame != in_progress)
        check(in_frame == in_progress, $sformatf("in_frame %b %s a frame", in_frame, in_progress ? "inside" : "outside"));
      near_edge = frame_start || frame_end;
      if (frame_start) in_progress = 1'b1;
      if (frame_end) in_progress = 1'b0;
    end
  end

  // cases
  int   random_kinds[$] = '{KIND_TCP, KIND_TCP, KIND_TCP, KIND_UDP, KIND_UDP, KIND_IPV4_OTHER, KIND_NOT_IPV4,
                            KIND_BAD_FCS, KIND_RUNT, KIND_SHORT, KIND_OVERSIZE, KIND_RX_ERROR,
                            KIND_BAD_IPV4_CHECKSUM, KIND_BAD_TCP_CHECKSUM, KIND_BAD_UDP_CHECKSUM,
                            KIND_UDP_ZERO, KIND_FRAGMENT_MORE, KIND_FRAGMENT_OFFSET, KIND_OPTIONS,
                            KIND_TRUNCATED_HEADER, KIND_PADDED, KIND_TOTAL_LONG, KIND_NO_DELIMITER,
                            KIND_PREAMBLE_ONLY, KIND_FALSE_CARRIER, KIND_CARRIER_EXTEND, KIND_VERSION_6,
                            KIND_SHORT_IHL, KIND_DOUBLE_TAG, KIND_TCP_HEADER_OUTSIDE};

  int short_lengths[] = '{0, 1, 2, 3, 4, 5, 8, 20, 40, 58};

  function automatic int random_length(int kind, bit vlan);
    case (kind)
      KIND_SHORT:    return rx_random(0, 58);
      KIND_OVERSIZE: return (vlan ? 1523 : 1519) + rx_random(0, 600);
      KIND_RX_ERROR: return rx_random(40, 1518);
      default:       return rx_random(60, vlan ? 1522 : 1518);
    endcase
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("frames=%d", random_frames));
    void'(rx_setup(seed, int'(PORT)));

    repeat (4) @(negedge clk);
    abort = 1'b0;

    // good frames, untagged and tagged, every length mod 8 near the minimum
    for (int vlan = 0; vlan < 2; vlan++) begin
      for (int length = 60; length < 68; length++)
        play(rx_make(KIND_TCP, length, vlan));
      play(rx_make(KIND_TCP, vlan ? 1522 : 1518, vlan));
      play(rx_make(KIND_UDP, 60, vlan));
      play(rx_make(KIND_UDP, 1001, vlan));
      play(rx_make(KIND_UDP, vlan ? 1522 : 1518, vlan));
      play(rx_make(KIND_IPV4_OTHER, 100, vlan));
      play(rx_make(KIND_NOT_IPV4, 60, vlan));
      play(rx_make(KIND_NOT_IPV4, 333, vlan));
    end

    // FCS, runts and lengths
    play(rx_make(KIND_BAD_FCS, 60, 0));
    play(rx_make(KIND_BAD_FCS, 1518, 0));
    play(rx_make(KIND_BAD_FCS, 700, OPTION_VLAN));
    play(rx_make(KIND_RUNT, 59, 0));
    play(rx_make(KIND_RUNT, 59, OPTION_VLAN));
    foreach (short_lengths[i])
      play(rx_make(KIND_SHORT, short_lengths[i], 0));
    play(rx_make(KIND_OVERSIZE, 1519, 0));
    play(rx_make(KIND_OVERSIZE, 1520, 0));
    play(rx_make(KIND_OVERSIZE, 1522, 0));
    play(rx_make(KIND_OVERSIZE, 1523, OPTION_VLAN));
    play(rx_make(KIND_OVERSIZE, 2043, 0));
    play(rx_make(KIND_OVERSIZE, 2044, 0));
    play(rx_make(KIND_OVERSIZE, 2100, OPTION_VLAN));

    // RX_ER anywhere, first and last byte, and in a runt
    repeat (3) play(rx_make(KIND_RX_ERROR, rx_random(60, 1518), 0));
    play(rx_make(KIND_RX_ERROR, 200, 32'h100));
    play(rx_make(KIND_RX_ERROR, 200, 32'h200 | OPTION_VLAN));
    play(rx_make(KIND_RX_ERROR, 40, 0));
    play(rx_make(KIND_RX_ERROR, 1600, 0));

    // IPv4 and transport rules
    for (int vlan = 0; vlan < 2; vlan++) begin
      play(rx_make(KIND_BAD_IPV4_CHECKSUM, 90, vlan));
      play(rx_make(KIND_BAD_IPV4_CHECKSUM, 600, vlan));
      play(rx_make(KIND_BAD_TCP_CHECKSUM, 77, vlan));
      play(rx_make(KIND_BAD_UDP_CHECKSUM, 301, vlan));
      play(rx_make(KIND_UDP_ZERO, 64, vlan));
      play(rx_make(KIND_FRAGMENT_MORE, 500, vlan));
      play(rx_make(KIND_FRAGMENT_OFFSET, 81, vlan));
      play(rx_make(KIND_OPTIONS, 128, vlan));
      play(rx_make(KIND_OPTIONS, 1111, vlan));
      play(rx_make(KIND_TRUNCATED_HEADER, 0, vlan));
      play(rx_make(KIND_PADDED, 60, vlan));
      play(rx_make(KIND_PADDED, 64, vlan));
      play(rx_make(KIND_TOTAL_LONG, 200, vlan));
      play(rx_make(KIND_TCP_HEADER_OUTSIDE, 60, vlan));
      play(rx_make(KIND_VERSION_6, 60, vlan));
      play(rx_make(KIND_SHORT_IHL, 60, vlan));
    end
    play(rx_make(KIND_DOUBLE_TAG, 90, 0));

    // preambles from none to seven bytes, runs without a delimiter, carrier events
    for (int n = 0; n < 8; n++)
      play(rx_make(KIND_TCP, rx_random(60, 200), preamble_option(n)));
    play(rx_make(KIND_NO_DELIMITER, 80, 0));
    play(rx_make(KIND_NO_DELIMITER, 80, preamble_option(0)));
    play(rx_make(KIND_NO_DELIMITER, 600, preamble_option(3)));
    play(rx_make(KIND_PREAMBLE_ONLY, 1, 0));
    play(rx_make(KIND_PREAMBLE_ONLY, 12, 0));
    play(rx_make(KIND_FALSE_CARRIER, 1, 0));
    play(rx_make(KIND_FALSE_CARRIER, 7, 0));
    play(rx_make(KIND_FALSE_CARRIER, 40, 0));
    play(rx_make(KIND_CARRIER_EXTEND, 6, 0));
    play(rx_make(KIND_TCP, 60, 0));

    // abort in mid-frame, in the preamble and in the FCS; the next frame is whole
    play(rx_make(KIND_TCP, 1000, 0), 300, 1);
    play(rx_make(KIND_TCP, 70, 0));
    play(rx_make(KIND_UDP, 500, 0), 3, 2);
    play(rx_make(KIND_TCP, 70, 0));
    play(rx_make(KIND_TCP, 200, 0), 8 + 200 + 2, 3);
    play(rx_make(KIND_UDP, 90, OPTION_VLAN));

    // random mix
    for (int n = 0; n < random_frames; n++) begin
      automatic int kind = random_kinds[rx_random(0, random_kinds.size() - 1)];
      automatic bit vlan = rx_random(0, 3) == 0;
      automatic int option = (vlan ? OPTION_VLAN : 0) | (rx_random(0, 7) == 0 ? preamble_option(rx_random(0, 7)) : 0);
      play(rx_make(kind, random_length(kind, vlan), option));
    end

    idle(40, last_status);
    check(expected.size() == 0 && current < 0, "frames driven but never ended");
    check(frames_seen == frames_expected,
          $sformatf("%0d frames started, %0d delimiters driven", frames_seen, frames_expected));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "mac_parse_tb failed");
    $finish;
  end

  initial begin
    #50_000_000_000;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "mac_parse_tb timed out");
  end

endmodule
