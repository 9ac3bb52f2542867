// Ingest: descriptors and payload into cells, with reference counts, links and payload sums
//
// Each queue has a context, because payload packets of different queues
// interleave. A descriptor is checked, its template is written into a new cell
// and the send goes to the scheduler. Every payload packet fills one new cell,
// whose reference count is the number of segments that overlap it. The
// context tracks where the current segment ends, so each beat knows which
// bytes belong to which segment, and a segment's record leaves with its
// payload sum once its last byte is written.
//
// Pipeline: s1 input register, then the control stage (contexts, allocation,
// links) into s2, cell write and beat sums into s3, segment sums into s4,
// folding into the record FIFO, and a registered output to the scheduler.
module ingest
  import antwren_pkg::*;
#(
  parameter bit VARIANT_B = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,
  input  logic        epoch,

  // packets from dispatch
  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [63:0] beat_data,
  input  logic [1:0]  beat_keep,
  input  logic        beat_sop,
  input  logic        beat_eop,
  output logic        ingest_idle,

  // queue state from regs
  input  logic [QUEUES-1:0]      queue_enable,
  input  port_t [QUEUES-1:0]     queue_port,
  input  logic [QUEUES-1:0][2:0] queue_outstanding,
  input  logic [1:0]  inject,
  output logic [1:0]  inject_done,

  // cell store
  output logic        wr_valid,
  output cell_t       wr_cell,
  output logic [4:0]  wr_word,
  output logic [63:0] wr_data,
  output logic [7:0]  wr_byte_en,
  output logic        wr_poison,
  input  logic        alloc_avail,
  input  cell_t       alloc_cell,
  output logic        alloc_take,
  output logic [1:0]  alloc_refs,
  output port_t       alloc_port,
  output logic        link_valid,
  output cell_t       link_cell,
  output cell_t       link_next,
  output logic [3:0]  credit_return,

  // scheduler
  output logic        send_valid,
  input  logic        send_ready,
  output send_info_t  send_info,
  input  logic [31:0] ring_full,
  output logic        segment_valid,
  input  logic        segment_ready,
  output segment_t    segment,

  // events
  output logic        ev_send_accepted,
  output queue_t      ev_send_accepted_queue,
  output logic        ev_invalid_descriptor,
  output logic        ev_dropped_packet,
  output logic        ev_ring_overrun,
  output logic        ev_credit_overrun
);

  localparam int TEMPLATE_MAX = VARIANT_B ? TEMPLATE_MAX_B : TEMPLATE_MAX_A;
  localparam logic [3:0] STATUS_CREDIT_OVERRUN = 4'd5;
  localparam int RECORD_BITS  = $bits(send_info_t);
  localparam int FIFO_DEPTH   = 16;
  // records that the beats in flight can still push: five beats, two of
  // them ending a send with two records each, plus the held and pushed ones
  localparam int FIFO_RESERVE = 10;

  // Byte positions within a send are 16 bits: the last byte of a 65,536-byte
  // send is 0xFFFF, so lengths are kept as "last byte" instead. The last byte
  // and the packet count have one bit more, because an invalid send of up to
  // 131,071 bytes must still count its 512 payload packets to drop them.
  // Only the end of a send's packets looks at that bit.
  typedef struct packed {
    logic [16:0] last_byte;
    logic [10:0] seg_size;
    logic [8:0]  packet;
    logic [15:0] seg_start;
    logic [15:0] seg_last;
    logic [10:0] seg_len;
    logic [15:0] remaining;
    logic [7:0]  seg_index;
    cell_t       first_cell;
    cell_t       prev_cell;
  } context_t;

  typedef enum logic [1:0] {
    PACKET_NONE,
    PACKET_DESCRIPTOR,
    PACKET_PAYLOAD
  } packet_t;

  typedef struct packed {
    logic              is_send;
    logic [RECORD_BITS-1:0] body;
  } record_t;

  // end-around fold with both carry cases added in parallel
  function automatic logic [15:0] fold(input logic [25:0] total);
    logic [16:0] plain;
    logic [15:0] carried;
    plain   = {1'b0, total[15:0]} + {7'd0, total[25:16]};
    carried = total[15:0] + {6'd0, total[25:16]} + 16'd1;
    return plain[16] ? carried[15:0] : plain[15:0];
  endfunction

  function automatic logic [15:0] swap_bytes(input logic [15:0] value, input logic swap);
    return swap ? {value[7:0], value[15:8]} : value;
  endfunction

  function automatic logic [17:0] beat_sum(input logic [63:0] data, input logic [7:0] mask);
    logic [7:0]  b [8];
    logic [16:0] pair0;
    logic [16:0] pair1;
    for (int i = 0; i < 8; i++)
      b[i] = mask[i] ? data[8*i +: 8] : 8'd0;
    pair0 = {1'b0, b[0], b[1]} + {1'b0, b[2], b[3]};
    pair1 = {1'b0, b[4], b[5]} + {1'b0, b[6], b[7]};
    return {1'b0, pair0} + {1'b0, pair1};
  endfunction

  logic live;
  assign live = !flush;

  // per-queue state
  context_t           context_mem [QUEUES];
  context_t           context_read;
  context_t           context_current;
  logic               context_we;
  queue_t             context_waddr;
  context_t           context_wdata;
  logic [QUEUES-1:0]  active;
  logic [QUEUES-1:0]  discard;
  port_t [QUEUES-1:0] context_port;

  // input register
  logic        s1_valid;
  logic [63:0] s1_data;
  logic [1:0]  s1_keep;
  logic        s1_sop;
  logic        s1_eop;

  logic        s1_payload_header;
  logic        s1_descriptor_header;
  logic        s1_bypass;

  // offset checks of the third descriptor word, made on every beat as it enters
  logic        s1_l3_ok;
  logic        s1_l4_ok;
  logic        s1_tunnel_ok;

  logic [$clog2(FIFO_DEPTH):0] fifo_count;

  always_ff @(posedge clk) begin
    if (rst || flush)
      s1_valid <= 1'b0;
    else
      s1_valid <= beat_valid && beat_ready;
    if (beat_valid && beat_ready) begin
      s1_data <= beat_data;
      s1_keep <= beat_keep;
      s1_sop  <= beat_sop;
      s1_eop  <= beat_eop;
      s1_bypass            <= context_we && context_waddr == beat_data[12:8];
      s1_payload_header    <= beat_sop && beat_data[31:28] == PKT_PAYLOAD;
      s1_descriptor_header <= beat_sop && beat_data[31:28] == PKT_DESCRIPTOR;
      s1_l3_ok     <= 9'(beat_data[7:0]) + 9'd20 <= 9'(beat_data[15:8]);
      s1_tunnel_ok <= 9'(beat_data[23:16]) + 9'd20 <= 9'(beat_data[31:24])
                   && 9'(beat_data[31:24]) + 9'd8 <= 9'(beat_data[7:0]);
      // s1 still holds the beat before, which for this word is the template
      // length. The UDP bit comes in this word, so the L4 header's room and
      // the template minimum of either kind of send are checked here.
      s1_l4_ok     <= beat_data[49]
                    ? 10'(beat_data[15:8]) + 10'd8 <= 10'(s1_data[56:48])
                      && s1_data[56:48] >= 9'(TEMPLATE_MIN_UDP)
                    : 10'(beat_data[15:8]) + 10'd20 <= 10'(s1_data[56:48])
                      && s1_data[56:48] >= 9'(TEMPLATE_MIN);
    end
  end

  // beat classification
  logic    header;
  logic    data_beat;
  logic    header_payload;
  logic    header_descriptor;
  queue_t  header_queue;

  assign header            = live && s1_valid && s1_sop;
  assign data_beat         = live && s1_valid && !s1_sop;
  assign header_queue      = s1_data[12:8];
  assign header_payload    = header && s1_payload_header;
  assign header_descriptor = header && s1_descriptor_header;

  // packet state
  packet_t    pk_type;
  queue_t     pk_queue;
  logic [5:0] pk_beat;
  logic       pk_track;
  logic       pk_write;
  logic       pk_overrun;
  logic       pk_first;
  logic       pk_second;
  logic       first_beat;
  logic       decide;
  logic       descriptor_second;
  logic       decided;

  assign descriptor_second = pk_type == PACKET_DESCRIPTOR && pk_second;

  // The beat after a payload header is held back one cycle, in which the
  // segment flags of the loaded context are prepared. So is the beat after a
  // descriptor that ends at its decision, whose queue flags land a cycle late.
  assign beat_ready = live && (fifo_count <= 5'(FIFO_DEPTH - FIFO_RESERVE))
                   && !(s1_valid && s1_payload_header)
                   && !(s1_valid && s1_eop && descriptor_second);

  assign first_beat = pk_first;

  // The context write lands one cycle late, and a header in that cycle takes
  // the pending value instead of the stale one. Whether it must is known as
  // the header enters s1.
  logic              pending_we;
  queue_t            pending_addr;
  context_t          pending_data;

  always_ff @(posedge clk) begin
    if (rst || flush)
      pending_we <= 1'b0;
    else
      pending_we <= context_we;
    pending_addr <= context_waddr;
    pending_data <= context_wdata;
  end

  always_ff @(posedge clk) begin
    if (pending_we)
      context_mem[pending_addr] <= pending_data;
  end

  assign context_read    = context_mem[header_queue];
  assign context_current = s1_bypass ? pending_data : context_read;

  // working context of the packet in progress
  context_t w;
  port_t    w_port;
  logic     prepare;
  cell_t    w_cell;
  logic     w_starts_here;
  logic [1:0] w_refs;

  // Segment-end flags for the coming beat, worked out one beat ahead. After
  // an advance the next inner segment end lies at least 256 bytes on, so only
  // the send's own end can fall later in the same packet.
  logic     w_ends_inner;
  logic     w_send_end;
  logic     w_last_segment;
  logic     w_fits;

  // descriptor in progress
  logic        d_enable;
  port_t       d_port;
  logic        d_over_ring;
  logic [16:0] d_len;
  logic [10:0] d_seg;
  logic [8:0]  d_tlen;
  logic        d_sizes_ok;
  logic        d_plain_ok;
  logic [15:0] d_first_last;
  logic [10:0] d_first_len;
  logic [15:0] d_first_remaining;
  logic        d_take;
  logic        d_accept;
  cell_t       d_cell;

  // descriptor word checks
  logic [16:0] w0_len;
  logic [10:0] w1_seg;
  logic [8:0]  w1_tlen;
  logic        len_ok;
  logic        seg_ok;
  logic        tlen_ok;
  logic        frame_ok;
  logic        len_over_seg;

  assign w0_len  = s1_data[16:0];
  assign w1_seg  = s1_data[42:32];
  assign w1_tlen = s1_data[56:48];
  assign len_ok  = w0_len != 17'd0 && w0_len <= 17'(SEND_MAX);
  assign seg_ok  = w1_seg >= 11'(SEGMENT_MIN) && w1_seg <= 11'(SEGMENT_MAX);
  assign tlen_ok = 10'(w1_tlen) <= 10'(TEMPLATE_MAX);
  assign frame_ok = 12'(w1_tlen) + 12'(w1_seg) <= 12'(FRAME_MAX);
  assign len_over_seg = w0_len > 17'(w1_seg);

  logic [7:0] l3_offset;
  logic [7:0] l4_offset;
  logic [7:0] outer_l3_offset;
  logic [7:0] outer_l4_offset;
  logic       tunnel;
  logic       udp;
  logic       plain;
  logic       stamp;
  logic       offsets_ok;
  logic       tunnel_ok;
  logic       descriptor_valid;
  logic [3:0] descriptor_status;

  assign l3_offset       = s1_data[7:0];
  assign l4_offset       = s1_data[15:8];
  assign outer_l3_offset = s1_data[23:16];
  assign outer_l4_offset = s1_data[31:24];
  assign tunnel          = s1_data[48];
  assign udp             = s1_data[49];
  assign plain           = s1_data[50];
  assign stamp           = s1_data[51];
  assign offsets_ok = s1_l3_ok && s1_l4_ok;
  assign tunnel_ok  = !tunnel || (VARIANT_B && s1_tunnel_ok);

  // A plain frame reads no offset and ignores the segment size.
  assign descriptor_valid  = plain ? d_plain_ok && !tunnel && !udp
                                   : d_sizes_ok && offsets_ok && tunnel_ok;
  assign descriptor_status = !descriptor_valid ? STATUS_INVALID
                           : !d_enable        ? STATUS_QUEUE_DISABLED
                           :                    STATUS_OK;

  // control stage outputs
  logic       s2_valid;
  logic       s2_header;
  logic       s2_eop_track;
  logic       s2_sum_init;
  queue_t     s2_queue;
  logic [63:0] s2_data;
  logic       s2_sum_active;
  logic [7:0] s2_lo_mask;
  logic [7:0] s2_hi_mask;
  logic       s2_ends;
  logic       s2_rec1_valid;
  logic       s2_rec1_swap;
  segment_t   s2_rec1;
  logic       s2_rec2_valid;
  logic       s2_rec2_swap;
  segment_t   s2_rec2;
  logic       s2_send_valid;
  send_info_t s2_send;
  logic       s2_wr_valid;
  logic       s2_wr_template;
  cell_t      s2_wr_cell;
  logic [4:0] s2_wr_word;
  logic [7:0] s2_wr_byte_en;

  // control stage, combinational part
  logic       payload_beat;
  logic       descriptor_beat;
  logic [12:0] next_position;
  logic       ends;
  logic       send_end_beat;
  logic       last_segment;
  logic       remaining_fits;
  logic       overrun;
  logic       writing;
  logic       advance;
  logic       second;
  cell_t      beat_cell;
  cell_t      seg_first_cell;
  context_t   w_next;
  context_t   context_init;
  logic       take_template;
  logic       descriptor_accept;
  logic       descriptor_no_cell;
  logic       descriptor_truncated;
  logic       stray;
  port_t      stray_port;
  logic       credit_next;
  port_t      credit_port;
  logic       dropped_next;

  assign payload_beat    = data_beat && pk_type == PACKET_PAYLOAD;
  assign descriptor_beat = data_beat && pk_type == PACKET_DESCRIPTOR;
  assign decide          = descriptor_beat && pk_second;

  assign next_position  = {w.packet[7:0], pk_beat[4:0] + 5'd1};
  assign last_segment   = w_last_segment;
  assign send_end_beat  = w_send_end;
  assign ends           = w_last_segment ? w_send_end : w_ends_inner;
  assign remaining_fits = w_fits;

  assign overrun   = payload_beat && pk_write && first_beat && !alloc_avail;
  assign writing   = payload_beat && pk_write && !pk_beat[5] && !overrun;
  assign advance   = writing && ends && !last_segment;
  assign second    = advance && remaining_fits && send_end_beat;
  assign beat_cell = first_beat ? alloc_cell : w_cell;
  assign seg_first_cell = (first_beat && w_starts_here) ? alloc_cell : w.first_cell;

  // The context only matters while the packet is written, so its update
  // skips the overrun and flush terms to keep the path short.
  logic in_payload;
  logic step;

  assign in_payload = s1_valid && !s1_sop && pk_type == PACKET_PAYLOAD;
  assign step       = in_payload && ends && !last_segment;

  always_comb begin
    w_next = w;
    if (in_payload && first_beat && w_starts_here)
      w_next.first_cell = alloc_cell;
    if (step) begin
      w_next.seg_start  = w.seg_last + 16'd1;
      w_next.seg_index  = w.seg_index + 8'd1;
      w_next.first_cell = beat_cell;
      if (remaining_fits) begin
        w_next.seg_last  = w.last_byte[15:0];
        w_next.seg_len   = w.remaining[10:0];
        w_next.remaining = 16'd0;
      end else begin
        w_next.seg_last  = w.seg_last + 16'(w.seg_size);
        w_next.seg_len   = w.seg_size;
        w_next.remaining = w.remaining - 16'(w.seg_size);
      end
    end
    if (in_payload && s1_eop) begin
      w_next.packet    = w.packet + 9'd1;
      w_next.prev_cell = beat_cell;
    end
  end

  // The template cell stands in as the first cell until the first payload
  // packet, so a send that overruns at that packet closes on a cell of its own.
  // A plain frame is one segment of the whole payload.
  always_comb begin
    context_init            = '0;
    context_init.first_cell = alloc_cell;
    context_init.last_byte  = d_len - 17'd1;
    context_init.seg_size   = d_seg;
    context_init.seg_last   = d_first_last;
    context_init.seg_len    = d_first_len;
    context_init.remaining  = d_first_remaining;
    if (plain) begin
      context_init.seg_last  = d_len[15:0] - 16'd1;
      context_init.seg_len   = d_len[10:0];
      context_init.remaining = 16'd0;
    end
  end

  // descriptor decision, on its second data beat
  // A valid descriptor that finds no free cell is still accepted, as a failed
  // send with status 5, so that the scheduler completes it in its queue's order.
  assign take_template      = decide && !d_over_ring
                           && descriptor_status == STATUS_OK && alloc_avail;
  assign descriptor_no_cell = decide && !d_over_ring
                           && descriptor_status == STATUS_OK && !alloc_avail;
  assign descriptor_accept  = decide && !d_over_ring;
  assign descriptor_truncated = (header_descriptor && s1_eop)
                             || (descriptor_beat && pk_first && s1_eop);

  // payload packets that belong to no send, or carry no data
  assign stray      = header_payload && (s1_eop || !active[header_queue]);
  assign stray_port = active[header_queue] ? context_port[header_queue] : queue_port[header_queue];

  // one beat returns at most one credit
  always_comb begin
    credit_next  = 1'b0;
    credit_port  = d_port;
    dropped_next = 1'b0;
    if (header_payload) begin
      credit_next  = stray || discard[header_queue];
      credit_port  = stray ? stray_port : context_port[header_queue];
      dropped_next = stray;
    end else if (header_descriptor) begin
      credit_next  = s1_eop;
      credit_port  = queue_port[header_queue];
      dropped_next = s1_eop;
    end else if (payload_beat) begin
      credit_next  = overrun;
      credit_port  = w_port;
      dropped_next = overrun;
    end else if (descriptor_beat) begin
      credit_next  = descriptor_truncated || (pk_second && !take_template);
      dropped_next = descriptor_truncated || (pk_second && (d_over_ring || descriptor_no_cell));
    end
  end

  // allocation and links
  assign alloc_take = take_template || (writing && first_beat);
  assign alloc_refs = take_template ? 2'd1 : w_refs;
  assign alloc_port = take_template ? d_port : w_port;
  assign link_valid = writing && first_beat && !w_starts_here;
  assign link_cell  = w.prev_cell;
  assign link_next  = alloc_cell;

  // context write port
  always_comb begin
    context_we    = 1'b0;
    context_waddr = pk_queue;
    context_wdata = w_next;
    if (decide) begin
      context_we    = 1'b1;
      context_wdata = context_init;
    end else if (payload_beat && s1_eop && pk_track) begin
      context_we = 1'b1;
    end
  end

  // control stage, registers
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      pk_type    <= PACKET_NONE;
      pk_beat    <= '0;
      pk_first   <= 1'b0;
      pk_second  <= 1'b0;
      pk_track   <= 1'b0;
      pk_write   <= 1'b0;
      pk_overrun <= 1'b0;
      active     <= '0;
      discard    <= '0;
      prepare    <= 1'b0;
      decided    <= 1'b0;
    end else begin
      prepare <= header_payload;
      if (header) begin
        pk_queue   <= header_queue;
        pk_beat    <= '0;
        pk_first   <= 1'b1;
        pk_second  <= 1'b0;
        pk_overrun <= 1'b0;
        if (header_payload && !s1_eop)
          pk_type <= PACKET_PAYLOAD;
        else if (header_descriptor && !s1_eop)
          pk_type <= PACKET_DESCRIPTOR;
        else
          pk_type <= PACKET_NONE;
        pk_track   <= header_payload && !stray;
        pk_write   <= header_payload && !stray && !discard[header_queue];
      end else if (data_beat) begin
        if (pk_beat != 6'd63)
          pk_beat <= pk_beat + 6'd1;
        pk_first  <= 1'b0;
        pk_second <= pk_first;
        if (overrun) begin
          pk_write   <= 1'b0;
          pk_overrun <= 1'b1;
        end
        if (s1_eop)
          pk_type <= PACKET_NONE;
      end

      decided <= decide;
      if (decided) begin
        active[pk_queue]       <= 1'b1;
        discard[pk_queue]      <= !d_take;
        context_port[pk_queue] <= d_port;
      end
      if (payload_beat && s1_eop && pk_track) begin
        active[pk_queue]  <= w.packet != w.last_byte[16:8];
        discard[pk_queue] <= discard[pk_queue] || pk_overrun || overrun;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_payload) begin
      w      <= context_current;
      w_port <= context_port[header_queue];
    end else if (prepare) begin
      w_starts_here  <= w.seg_start == {w.packet[7:0], 8'h00};
      w_refs         <= (w.remaining != 16'd0
                         && w.seg_last[15:8] == w.packet[7:0]
                         && w.seg_last[7:0] != 8'hFF) ? 2'd2 : 2'd1;
      w_ends_inner   <= w.seg_last[15:3] == {w.packet[7:0], 5'd0};
      w_send_end     <= w.last_byte[15:3] == {w.packet[7:0], 5'd0};
      w_last_segment <= w.remaining == 16'd0;
      w_fits         <= w.remaining <= 16'(w.seg_size);
    end else if (payload_beat) begin
      w            <= w_next;
      w_ends_inner <= !step && w.seg_last[15:3] == next_position;
      w_send_end   <= w.last_byte[15:3] == next_position;
      if (step)
        w_last_segment <= w_fits;
      if (first_beat)
        w_cell <= alloc_cell;
    end
  end

  always_ff @(posedge clk) begin
    if (header_descriptor) begin
      d_enable <= queue_enable[header_queue];
      d_port   <= queue_port[header_queue];
    end
    if (descriptor_beat && pk_first) begin
      d_over_ring       <= ring_full[pk_queue] || queue_outstanding[pk_queue] >= 3'(RING_DEPTH);
      d_len             <= w0_len;
      d_seg             <= w1_seg;
      d_tlen            <= w1_tlen;
      d_sizes_ok        <= len_ok && seg_ok && tlen_ok && frame_ok;
      d_plain_ok        <= w0_len != 17'd0 && w1_tlen >= 9'(TEMPLATE_MIN_PLAIN) && tlen_ok
                        && 18'(w1_tlen) + 18'(w0_len) <= 18'(FRAME_MAX);
      d_first_last      <= len_over_seg ? 16'(w1_seg) - 16'd1 : w0_len[15:0] - 16'd1;
      d_first_len       <= len_over_seg ? w1_seg : w0_len[10:0];
      d_first_remaining <= len_over_seg ? w0_len[15:0] - 16'(w1_seg) : 16'd0;
    end
    if (header) begin
      d_take   <= 1'b0;
      d_accept <= 1'b0;
    end else if (decide) begin
      d_take   <= take_template;
      d_accept <= descriptor_accept;
      d_cell   <= alloc_cell;
    end
  end

  // into s2
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      s2_valid      <= 1'b0;
      s2_wr_valid   <= 1'b0;
      s2_send_valid <= 1'b0;
      s2_rec1_valid <= 1'b0;
      s2_rec2_valid <= 1'b0;
      s2_sum_active <= 1'b0;
      s2_header     <= 1'b0;
      s2_eop_track  <= 1'b0;
      s2_sum_init   <= 1'b0;
    end else begin
      s2_valid      <= s1_valid;
      s2_header     <= header_payload;
      s2_eop_track  <= payload_beat && s1_eop && pk_track;
      s2_sum_init   <= take_template;
      s2_sum_active <= writing;
      s2_rec1_valid <= (writing && ends) || overrun;
      s2_rec2_valid <= second;
      // the send leaves once its template is written
      s2_send_valid <= descriptor_beat && s1_eop && (decide ? descriptor_accept : d_accept);
      s2_wr_valid   <= writing
                    || (descriptor_beat && d_take && pk_beat >= 6'd2 && pk_beat <= 6'd33);
    end

    s2_queue   <= header ? header_queue : pk_queue;
    s2_data    <= s1_data;
    s2_ends    <= ends;
    s2_wr_template <= descriptor_beat;
    s2_wr_cell     <= descriptor_beat ? d_cell : beat_cell;
    s2_wr_word     <= descriptor_beat ? 5'(pk_beat - 6'd2) : pk_beat[4:0];
    s2_wr_byte_en  <= {{4{s1_keep[1]}}, {4{s1_keep[0]}}};

    for (int i = 0; i < 8; i++) begin
      s2_lo_mask[i] <= !ends || 3'(i) <= w.seg_last[2:0];
      s2_hi_mask[i] <= ends && !last_segment && 3'(i) > w.seg_last[2:0]
                    && (!send_end_beat || 3'(i) <= w.last_byte[2:0]);
    end

    // A payload packet that finds no cell closes its send with the bytes of
    // the current segment written so far, as a release-only last segment.
    // Bit 16 of the send offset, which no real segment sets, marks it.
    s2_rec1.queue       <= pk_queue;
    s2_rec1.first_cell  <= overrun ? w.first_cell : seg_first_cell;
    s2_rec1.offset      <= w.seg_start[7:0];
    s2_rec1.length      <= overrun ? 11'({w.packet[7:0], 8'h00} - w.seg_start) : w.seg_len;
    s2_rec1.send_offset <= {overrun, w.seg_start};
    s2_rec1.index       <= w.seg_index;
    s2_rec1.payload_sum <= '0;
    s2_rec1.first       <= w.seg_index == 8'd0;
    s2_rec1.last        <= last_segment || overrun;
    s2_rec1_swap        <= w.seg_start[0];

    s2_rec2.queue       <= pk_queue;
    s2_rec2.first_cell  <= beat_cell;
    s2_rec2.offset      <= 8'(w.seg_last + 16'd1);
    s2_rec2.length      <= w.remaining[10:0];
    s2_rec2.send_offset <= {1'b0, w.seg_last + 16'd1};
    s2_rec2.index       <= w.seg_index + 8'd1;
    s2_rec2.payload_sum <= '0;
    s2_rec2.first       <= 1'b0;
    s2_rec2.last        <= 1'b1;
    s2_rec2_swap        <= !w.seg_last[0];

    if (decide) begin
      s2_send.queue           <= pk_queue;
      s2_send.port            <= d_port;
      s2_send.payload_len     <= d_len;
      s2_send.segment_size    <= d_seg;
      s2_send.template_len    <= d_tlen;
      s2_send.l3_offset       <= l3_offset;
      s2_send.l4_offset       <= l4_offset;
      s2_send.outer_l3_offset <= outer_l3_offset;
      s2_send.outer_l4_offset <= outer_l4_offset;
      s2_send.tunnel          <= tunnel;
      s2_send.udp             <= udp;
      s2_send.plain           <= plain;
      s2_send.stamp           <= stamp && descriptor_valid && d_enable;
      s2_send.epoch           <= epoch;
      s2_send.cookie          <= s1_data[47:32];
      s2_send.template_cell   <= alloc_cell;
      s2_send.status          <= descriptor_no_cell ? STATUS_CREDIT_OVERRUN : descriptor_status;
    end
  end

  // events and credits
  logic  credit_pending;
  port_t credit_pending_port;
  logic [3:0] credit_out;

  assign credit_return = credit_out & {4{live}};

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      credit_pending         <= 1'b0;
      credit_out             <= '0;
      ev_send_accepted       <= 1'b0;
      ev_invalid_descriptor  <= 1'b0;
      ev_dropped_packet      <= 1'b0;
      ev_ring_overrun        <= 1'b0;
      ev_credit_overrun      <= 1'b0;
    end else begin
      credit_pending         <= credit_next;
      credit_out             <= credit_pending ? 4'b0001 << credit_pending_port : 4'b0000;
      ev_send_accepted       <= descriptor_accept;
      ev_invalid_descriptor  <= descriptor_accept && descriptor_status != STATUS_OK;
      ev_dropped_packet      <= dropped_next;
      ev_ring_overrun        <= decide && d_over_ring;
      ev_credit_overrun      <= overrun || descriptor_no_cell;
    end
    ev_send_accepted_queue <= pk_queue;
    credit_pending_port    <= credit_port;
  end

  // cell write and beat sums, into s3
  logic        s3_valid;
  logic        s3_header;
  logic        s3_eop_track;
  logic        s3_sum_init;
  queue_t      s3_queue;
  logic        s3_sum_active;
  logic        s3_ends;
  logic [17:0] s3_lo_sum;
  logic [17:0] s3_hi_sum;
  logic        s3_rec1_valid;
  logic        s3_rec1_swap;
  segment_t    s3_rec1;
  logic        s3_rec2_valid;
  logic        s3_rec2_swap;
  segment_t    s3_rec2;
  logic        s3_send_valid;
  send_info_t  s3_send;
  logic        poison;
  logic        wr_pending;

  assign poison      = s2_wr_valid && (s2_wr_template ? inject[1] : inject[0]);
  assign inject_done = {poison && s2_wr_template, poison && !s2_wr_template} & {2{live}};

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      wr_pending <= 1'b0;
      wr_poison  <= 1'b0;
    end else begin
      wr_pending <= s2_wr_valid;
      wr_poison  <= poison;
    end
    wr_cell    <= s2_wr_cell;
    wr_word    <= s2_wr_word;
    wr_data    <= s2_data;
    wr_byte_en <= s2_wr_byte_en;
  end

  assign wr_valid = wr_pending && live;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      s3_valid      <= 1'b0;
      s3_header     <= 1'b0;
      s3_eop_track  <= 1'b0;
      s3_sum_init   <= 1'b0;
      s3_sum_active <= 1'b0;
      s3_rec1_valid <= 1'b0;
      s3_rec2_valid <= 1'b0;
      s3_send_valid <= 1'b0;
    end else begin
      s3_valid      <= s2_valid;
      s3_header     <= s2_header;
      s3_eop_track  <= s2_eop_track;
      s3_sum_init   <= s2_sum_init;
      s3_sum_active <= s2_sum_active;
      s3_rec1_valid <= s2_rec1_valid;
      s3_rec2_valid <= s2_rec2_valid;
      s3_send_valid <= s2_send_valid;
    end
    s3_queue     <= s2_queue;
    s3_ends      <= s2_ends;
    s3_lo_sum    <= beat_sum(s2_data, s2_lo_mask);
    s3_hi_sum    <= beat_sum(s2_data, s2_hi_mask);
    s3_rec1      <= s2_rec1;
    s3_rec1_swap <= s2_rec1_swap;
    s3_rec2      <= s2_rec2;
    s3_rec2_swap <= s2_rec2_swap;
    s3_send      <= s2_send;
  end

  // segment sums, into s4
  logic [25:0] sum_mem [QUEUES];
  logic [25:0] accumulator;
  logic [25:0] accumulator_next;
  logic [25:0] running_total;

  logic        s4_valid;
  logic        s4_rec1_valid;
  logic        s4_rec1_swap;
  segment_t    s4_rec1;
  logic [25:0] s4_rec1_total;
  logic        s4_rec2_valid;
  logic        s4_rec2_swap;
  segment_t    s4_rec2;
  logic [17:0] s4_rec2_total;
  logic        s4_send_valid;
  send_info_t  s4_send;

  assign running_total = accumulator + 26'(s3_lo_sum);

  // The sum of a finished packet is stored a cycle late from the
  // accumulator, and a header of the same queue in that cycle takes it there.
  logic   sum_pending;
  queue_t sum_pending_queue;

  always_comb begin
    accumulator_next = accumulator;
    if (s3_header)
      accumulator_next = (sum_pending && sum_pending_queue == s3_queue) ? accumulator : sum_mem[s3_queue];
    else if (s3_sum_active)
      accumulator_next = s3_ends ? 26'(s3_hi_sum) : running_total;
  end

  always_ff @(posedge clk) begin
    if (rst || flush)
      sum_pending <= 1'b0;
    else
      sum_pending <= s3_eop_track;
    sum_pending_queue <= s3_queue;
    accumulator       <= accumulator_next;
  end

  always_ff @(posedge clk) begin
    if (s3_sum_init)
      sum_mem[s3_queue] <= '0;
    else if (sum_pending)
      sum_mem[sum_pending_queue] <= accumulator;
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      s4_valid      <= 1'b0;
      s4_rec1_valid <= 1'b0;
      s4_rec2_valid <= 1'b0;
      s4_send_valid <= 1'b0;
    end else begin
      s4_valid      <= s3_valid;
      s4_rec1_valid <= s3_rec1_valid;
      s4_rec2_valid <= s3_rec2_valid;
      s4_send_valid <= s3_send_valid;
    end
    s4_rec1       <= s3_rec1;
    s4_rec1_swap  <= s3_rec1_swap;
    s4_rec1_total <= running_total;
    s4_rec2       <= s3_rec2;
    s4_rec2_swap  <= s3_rec2_swap;
    s4_rec2_total <= s3_hi_sum;
    s4_send       <= s3_send;
  end

  // records into the FIFO
  segment_t first_record;
  segment_t second_record;
  record_t  held;
  logic     held_valid;
  logic     push;
  record_t  push_record;

  always_comb begin
    first_record              = s4_rec1;
    first_record.payload_sum  = swap_bytes(fold(s4_rec1_total), s4_rec1_swap);
    second_record             = s4_rec2;
    second_record.payload_sum = swap_bytes(fold(26'(s4_rec2_total)), s4_rec2_swap);

    push        = 1'b0;
    push_record = held;
    if (held_valid) begin
      push = 1'b1;
    end else if (s4_send_valid) begin
      push                = 1'b1;
      push_record.is_send = 1'b1;
      push_record.body    = s4_send;
    end else if (s4_rec1_valid) begin
      push                = 1'b1;
      push_record.is_send = 1'b0;
      push_record.body    = RECORD_BITS'(first_record);
    end
  end

  // The second record of a beat only comes from the last beat of a send, and
  // the beat after it is a header, so the held record never waits.
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= s4_rec1_valid && s4_rec2_valid;
    end
    held.is_send <= 1'b0;
    held.body    <= RECORD_BITS'(second_record);
  end

  logic    push_q;
  record_t push_record_q;

  always_ff @(posedge clk) begin
    if (rst || flush)
      push_q <= 1'b0;
    else
      push_q <= push;
    push_record_q <= push_record;
  end

  record_t fifo_head;
  logic    fifo_empty;
  logic    fifo_full;
  logic    fifo_pop;

  lut_fifo #(.WIDTH($bits(record_t)), .DEPTH(FIFO_DEPTH)) records (
    .clk       (clk),
    .rst       (rst),
    .clear     (flush),
    .push      (push_q),
    .push_data (push_record_q),
    .pop       (fifo_pop),
    .head      (fifo_head),
    .empty     (fifo_empty),
    .full      (fifo_full),
    .count     (fifo_count)
  );

  // registered output to the scheduler
  logic    out_valid;
  record_t out_record;
  logic    out_taken;

  assign send_valid    = live && out_valid && out_record.is_send;
  assign segment_valid = live && out_valid && !out_record.is_send;
  assign send_info     = send_info_t'(out_record.body);
  assign segment       = segment_t'(out_record.body[$bits(segment_t)-1:0]);
  assign out_taken     = (send_valid && send_ready) || (segment_valid && segment_ready);
  assign fifo_pop      = !fifo_empty && (!out_valid || out_taken);

  always_ff @(posedge clk) begin
    if (rst || flush)
      out_valid <= 1'b0;
    else if (fifo_pop)
      out_valid <= 1'b1;
    else if (out_taken)
      out_valid <= 1'b0;
    if (fifo_pop)
      out_record <= fifo_head;
  end

  assign ingest_idle = !s1_valid && !prepare && !s2_valid && !s3_valid && !s4_valid
                    && !held_valid && !push_q;

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst && held_valid && (s4_send_valid || s4_rec1_valid))
      $error("ingest: held record collides with a new record");
    if (!rst && push_q && fifo_full)
      $error("ingest: record FIFO overflow");
  end

  // s1_l4_ok stands for the L4 and template length rules of the kind of send
  logic l4_rules_ok;
  assign l4_rules_ok = udp ? 10'(l4_offset) + 10'd8 <= 10'(d_tlen) && d_tlen >= 9'(TEMPLATE_MIN_UDP)
                           : 10'(l4_offset) + 10'd20 <= 10'(d_tlen) && d_tlen >= 9'(TEMPLATE_MIN);

  always @(posedge clk) begin
    if (!rst && decide && s1_l4_ok != l4_rules_ok)
      $error("ingest: s1_l4_ok %0b, expected %0b for l4 %0d, template %0d, udp %0b",
             s1_l4_ok, l4_rules_ok, l4_offset, d_tlen, udp);
  end
`endif

endmodule
