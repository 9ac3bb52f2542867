// Received-frame forwarder: whole frames from the four steering units to the host
//
// While one frame streams, we pick the next round-robin from the units that
// offer a record beat, size it in packets, look up its queue and check the
// host buffer credit, so the next frame can start in the cycle after the
// last beat. A frame starts only when the credit covers all its packets. Each
// packet is a header beat followed by the payload two words to a beat. With
// receive stamps on, the stamp follows the record as its third word, so the
// frame's words move up by one and each beat takes the high word of the beat
// before it.
module rx_forward
  import antwren_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               flush,

  input  logic [3:0]         in_valid,
  output logic [3:0]         in_ready,
  input  logic [3:0][63:0]   in_data,
  input  logic [3:0]         in_first,
  input  logic [3:0]         in_last,
  input  logic [3:0][31:0]   in_stamp,
  input  logic               time_control,

  input  logic [127:0][4:0]  indirection,
  input  logic [15:0]        host_rx_limit,

  output logic               frame_valid,
  input  logic               frame_ready,
  output logic [63:0]        frame_data,
  output logic [1:0]         frame_keep,
  output logic               frame_sop,
  output logic               frame_eop
);

  localparam int PACKET_WORDS = 64;

  logic clear;

  assign clear = rst || flush;

  // host buffer credit
  // room is a cycle behind used. A start clears the candidate, and the next
  // one is sized two cycles later, so its check always sees the new count.
  logic [15:0] limit;
  logic [15:0] used;
  logic [15:0] room;

  always_ff @(posedge clk) begin
    limit <= host_rx_limit;
    room  <= limit - used;
  end

  // candidate frame
  logic             busy;
  logic [1:0]       current_port;
  logic [1:0]       last_port;
  logic             candidate_valid;
  logic [1:0]       candidate_age;
  logic [1:0]       candidate_port;
  logic [10:0]      candidate_length;
  logic             candidate_hashed;
  logic [6:0]       candidate_index;
  logic [3:0]       candidate_packets;
  logic [6:0]       candidate_last_words;
  logic [1:0]       candidate_pad;
  logic             candidate_stamped;
  logic [7:0][4:0]  candidate_group;
  queue_t           candidate_queue;
  logic             credit_ok;
  logic             start;

  logic [3:0]  offer;
  logic        pick_valid;
  logic [1:0]  pick;
  logic [63:0] record_beat;

  assign record_beat = in_data[pick];

  always_comb begin
    for (int p = 0; p < 4; p++)
      offer[p] = in_valid[p] && in_first[p] && !(busy && current_port == 2'(p));
    pick_valid = 1'b0;
    pick       = last_port;
    for (int step = 1; step <= 4; step++)
      if (!pick_valid && offer[2'(last_port + 2'(step))]) begin
        pick_valid = 1'b1;
        pick       = 2'(last_port + 2'(step));
      end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      candidate_valid <= 1'b0;
      candidate_age   <= '0;
    end else if (start) begin
      candidate_valid <= 1'b0;
    end else if (!candidate_valid) begin
      candidate_valid <= pick_valid;
      candidate_age   <= '0;
    end else if (candidate_stamped != time_control) begin
      candidate_age   <= '0;
    end else if (candidate_age != 2'd2) begin
      candidate_age   <= candidate_age + 2'd1;
    end

    candidate_stamped <= time_control;
    if (!candidate_valid) begin
      candidate_port   <= pick;
      candidate_length <= record_beat[10:0];
      candidate_hashed <= record_beat[23];
      candidate_index  <= record_beat[38:32];
    end
  end

  // sizes: W = 2 + ceil(L / 4) payload words, or 3 + ceil(L / 4) with the
  // stamp, in ceil(W / 64) packets
  // TIME_CONTROL is taken for the candidate every cycle, and a change starts
  // its sizing again, so a frame's record size is the one of two cycles
  // before its first packet.
  logic [9:0] candidate_words;

  assign candidate_words = (candidate_stamped ? 10'd3 : 10'd2) + 10'((candidate_length + 11'd3) >> 2);

  always_ff @(posedge clk) begin
    candidate_packets    <= 4'((candidate_words + 10'd63) >> 6);
    candidate_last_words <= 7'(((candidate_words - 10'd1) & 10'd63) + 10'd1);
    candidate_pad        <= 2'(-candidate_length);
  end

  // queue lookup in two steps, repeated every cycle so that the table is
  // read at most two cycles before the frame's first packet
  always_ff @(posedge clk) begin
    for (int group = 0; group < 8; group++)
      candidate_group[group] <= indirection[{3'(group), candidate_index[3:0]}];
    candidate_queue <= candidate_hashed ? candidate_group[candidate_index[6:4]] : '0;
  end

  // The last packet's count must be behind the limit, which is the rule for
  // a single packet applied to used + packets - 1.
  logic [15:0] ahead;

  assign ahead = room - 16'(candidate_packets - 4'd1);

  always_ff @(posedge clk)
    credit_ok <= ahead != 16'd0 && !ahead[15];

  // frame in progress
  logic        header_next;
  logic        last_packet;
  logic        first_packet;
  logic [3:0]  packets_left;
  logic [5:0]  beats_left;
  logic [6:0]  last_words;
  logic [1:0]  pad;
  logic [2:0]  tail_bytes;
  logic        stamped, record_next, early_last;
  logic [31:0] carried;
  queue_t      frame_queue;
  logic        draining;
  logic        padding;
  logic        output_room;

  logic        push;
  logic [67:0] push_beat;
  logic        take;
  logic        packet_end;
  logic        frame_end;

  assign start = candidate_valid && candidate_age == 2'd2 && credit_ok && !busy
              && output_room && !clear;

  // packet header beat, from the candidate at the start and from the frame after it
  link_header_t header;
  logic         header_last;

  always_comb begin
    header      = '0;
    header.kind = PKT_RX_FRAME;
    if (!busy) begin
      header_last  = candidate_packets == 4'd1;
      header.queue = candidate_queue;
      header.first = 1'b1;
      header.words = header_last ? candidate_last_words : 7'(PACKET_WORDS);
      header.pad   = header_last ? candidate_pad : 2'd0;
    end else begin
      header_last  = last_packet;
      header.queue = frame_queue;
      header.first = first_packet;
      header.words = header_last ? last_words : 7'(PACKET_WORDS);
      header.pad   = header_last ? pad : 2'd0;
    end
    header.last = header_last;
  end

  // data beats
  // A frame whose word count disagrees with its record length is still sent
  // as its header words promised: missing words go out as zeros, and extra
  // words are taken and dropped, so that neither the link nor the port stops.
  assign packet_end = beats_left == 6'd0;
  assign frame_end  = packet_end && last_packet;
  assign take       = busy && !header_next && !draining && !padding && output_room
                   && in_valid[current_port];

  // The buffer leaves whatever it held in the last word's unused bytes, and
  // the host expects zeros there. The record's stamp bit is cleared in a
  // two-word record.
  logic [63:0] data_word;

  always_comb begin
    if (record_next)
      data_word = {in_data[current_port][63:25], stamped && in_data[current_port][24], in_data[current_port][23:0]};
    else if (stamped)
      data_word = {padding ? 32'd0 : in_data[current_port][31:0], carried};
    else
      data_word = padding ? 64'd0 : in_data[current_port];
    if (frame_end)
      for (int lane = 0; lane < 8; lane++)
        if (tail_bytes != 3'd0 && 3'(lane) >= tail_bytes)
          data_word[8 * lane +: 8] = 8'd0;
  end

  always_comb begin
    push      = 1'b0;
    push_beat = {1'b0, 1'b1, 2'b01, 32'd0, header};
    if (start || (busy && header_next && output_room)) begin
      push = 1'b1;
    end else if (busy && !header_next && !draining && output_room && (padding || in_valid[current_port])) begin
      push      = 1'b1;
      push_beat = {packet_end, 1'b0,
                   (frame_end && last_words[0]) ? 2'b01 : 2'b11,
                   data_word};
    end
  end

  always_comb begin
    in_ready = '0;
    if (!clear && busy && (take || draining))
      in_ready[current_port] = 1'b1;
  end

  function automatic logic [5:0] beats_of(input logic [6:0] words);
    return 6'((words + 7'd1) >> 1) - 6'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (clear) begin
      busy      <= 1'b0;
      draining  <= 1'b0;
      padding   <= 1'b0;
      used      <= '0;
      last_port <= 2'd3;
    end else if (start) begin
      busy         <= 1'b1;
      header_next  <= 1'b0;
      current_port <= candidate_port;
      last_port    <= candidate_port;
      used         <= used + 16'(candidate_packets);
      frame_queue  <= candidate_queue;
      first_packet <= 1'b1;
      last_packet  <= candidate_packets == 4'd1;
      packets_left <= candidate_packets - 4'd1;
      last_words   <= candidate_last_words;
      pad          <= candidate_pad;
      tail_bytes   <= candidate_length[2:0] + (candidate_stamped ? 3'd4 : 3'd0);
      stamped      <= candidate_stamped;
      record_next  <= 1'b1;
      early_last   <= candidate_stamped && candidate_words[0];
      beats_left   <= beats_of(candidate_packets == 4'd1 ? candidate_last_words : 7'(PACKET_WORDS));
    end else if (busy && header_next) begin
      if (output_room) begin
        header_next <= 1'b0;
        beats_left  <= beats_of(last_packet ? last_words : 7'(PACKET_WORDS));
      end
    end else if (draining) begin
      if (in_valid[current_port] && in_last[current_port]) begin
        draining <= 1'b0;
        busy     <= 1'b0;
      end
    end else if (busy && push) begin
      beats_left  <= beats_left - 6'd1;
      record_next <= 1'b0;
      if (record_next)
        carried <= in_data[current_port][24] ? in_stamp[current_port] : 32'd0;
      else if (take)
        carried <= in_data[current_port][63:32];
      else
        carried <= 32'd0;
      if (take && in_last[current_port] && !frame_end)
        padding <= 1'b1;
      if (frame_end) begin
        padding <= 1'b0;
        if (take && !in_last[current_port])
          draining <= 1'b1;
        else
          busy <= 1'b0;
      end else if (packet_end) begin
        header_next  <= 1'b1;
        first_packet <= 1'b0;
        packets_left <= packets_left - 4'd1;
        last_packet  <= packets_left == 4'd1;
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!clear && take && (frame_end ? !in_last[current_port] : in_last[current_port] && !early_last))
      $error("rx_forward: port %0d frame ends at %s, not where its record length says",
             current_port, in_last[current_port] ? "an earlier word" : "a later word");
`endif

  // output buffer
  // The arbiter spends two cycles choosing before each packet. Four entries
  // let the next header and the first data beats wait through them, where a
  // two-entry slice would stall the steering units and lose two more cycles
  // per packet.
  logic       output_empty, output_full;
  logic [2:0] output_count;

  lut_fifo #(.WIDTH(68), .DEPTH(4)) output_beats (
    .clk,
    .rst       (rst),
    .clear     (flush),
    .push      (push),
    .push_data (push_beat),
    .pop       (frame_valid && frame_ready),
    .head      ({frame_eop, frame_sop, frame_keep, frame_data}),
    .empty     (output_empty),
    .full      (output_full),
    .count     (output_count)
  );

  assign frame_valid = !output_empty;
  assign output_room = !output_full && !clear;

  logic unused;
  assign unused = &{1'b0, output_count, record_beat[63:39], record_beat[31:24], record_beat[22:11]};

endmodule
