// Card-to-host packet arbiter: read responses, completions, transmit stamps and received frames onto txp
//
// Read responses and completions are built here as two-beat packets, and
// transmit stamps as three-beat packets. Completions wait in one FIFO per
// port, which keeps each queue's completions in order. Each port's stamps
// wait in its stamp_return. Received frames arrive as whole packets and pass
// through. Sources are served round-robin, one packet at a time.
module tx_arbiter
  import antwren_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,

  // read responses
  input  logic        resp_valid,
  output logic        resp_ready,
  input  logic [15:0] resp_addr,
  input  logic [15:0] resp_tag,
  input  logic [31:0] resp_data,

  // completions, one stream per gather
  input  logic [3:0]        cpl_valid,
  output logic [3:0]        cpl_ready,
  input  completion_t [3:0] cpl,

  // transmit stamps, one stream per port
  input  logic [3:0]          stamp_valid,
  output logic [3:0]          stamp_ready,
  input  stamp_record_t [3:0] stamp,

  // received-frame packets
  input  logic        frame_valid,
  output logic        frame_ready,
  input  logic [63:0] frame_data,
  input  logic [1:0]  frame_keep,
  input  logic        frame_sop,
  input  logic        frame_eop,

  // host link
  output logic        txp_valid,
  input  logic        txp_ready,
  output logic [63:0] txp_data,
  output logic [1:0]  txp_keep,
  output logic        txp_sop,
  output logic        txp_eop,

  output logic        ev_send_completed,
  output queue_t      ev_send_completed_queue
);

  localparam int SOURCES = 10;
  localparam int SOURCE_RESPONSE = 0;
  localparam int SOURCE_FRAME    = 5;
  localparam int SOURCE_STAMP    = 6;

  typedef struct packed {
    logic [63:0] data;
    logic [1:0]  keep;
    logic        sop;
    logic        eop;
  } beat_t;

  function automatic logic [31:0] header_word(input logic [3:0] kind, input queue_t queue,
                                              input logic [6:0] words = 7'd2);
    link_header_t header;
    header       = '0;
    header.kind  = kind;
    header.words = words;
    header.queue = queue;
    return header;
  endfunction

  // completion FIFOs
  completion_t [3:0] cpl_head;
  logic [3:0]        cpl_empty;
  logic [3:0]        cpl_full;
  logic [3:0]        cpl_pop;
  logic [3:0][4:0]   cpl_count;

  for (genvar p = 0; p < 4; p++) begin : g_completions

    lut_fifo #(.WIDTH($bits(completion_t)), .DEPTH(16)) pending (
      .clk       (clk),
      .rst       (rst),
      .clear     (flush),
      .push      (cpl_valid[p] && cpl_ready[p] && !flush),
      .push_data (cpl[p]),
      .pop       (cpl_pop[p]),
      .head      (cpl_head[p]),
      .empty     (cpl_empty[p]),
      .full      (cpl_full[p]),
      .count     (cpl_count[p])
    );

    // completions offered during a flush are taken and dropped
    assign cpl_ready[p] = !rst && (flush || !cpl_full[p]);
  end

  // output buffer, two beats
  beat_t      out_entry0;
  beat_t      out_entry1;
  beat_t      out_head;
  logic       out_write;
  logic       out_read;
  logic [1:0] out_count;
  logic       out_push;
  beat_t      out_beat;
  logic       out_room;
  logic       out_pop;

  assign out_room  = out_count != 2'd2;
  assign out_head  = out_read ? out_entry1 : out_entry0;
  assign txp_valid = out_count != 2'd0;
  assign txp_data  = out_head.data;
  assign txp_keep  = out_head.keep;
  assign txp_sop   = out_head.sop;
  assign txp_eop   = out_head.eop;
  assign out_pop   = txp_valid && txp_ready;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      out_count <= '0;
      out_write <= 1'b0;
      out_read  <= 1'b0;
    end else begin
      out_count <= out_count + 2'(out_push) - 2'(out_pop);
      if (out_push)
        out_write <= !out_write;
      if (out_pop)
        out_read <= !out_read;
    end
    if (out_push && !out_write)
      out_entry0 <= out_beat;
    if (out_push && out_write)
      out_entry1 <= out_beat;
  end

  // source selection
  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_HEADER,
    STATE_SECOND,
    STATE_THIRD,
    STATE_FRAME
  } state_t;

  state_t              state;
  logic [SOURCES-1:0]  request;
  logic [3:0]          grant;
  logic [3:0]          pick;
  logic                pick_valid;
  logic [3:0]          next_pick;
  logic                next_pick_valid;

  always_comb begin
    request[SOURCE_RESPONSE] = resp_valid;
    for (int p = 0; p < 4; p++) begin
      request[1 + p]            = !cpl_empty[p];
      request[SOURCE_STAMP + p] = stamp_valid[p];
    end
    request[SOURCE_FRAME] = frame_valid && frame_sop;
  end

  // The round-robin choice is made a cycle ahead. The grant only moves when
  // leaving STATE_IDLE, so the choice is made against the current grant, and
  // a source that stopped asking in the meantime is passed over for a cycle.
  always_comb begin
    logic [3:0] index;
    next_pick_valid = 1'b0;
    next_pick       = '0;
    index           = grant;
    for (int k = 0; k < SOURCES; k++) begin
      index = (index == 4'(SOURCES - 1)) ? 4'd0 : index + 4'd1;
      if (!next_pick_valid && request[index]) begin
        next_pick_valid = 1'b1;
        next_pick       = index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush)
      pick_valid <= 1'b0;
    else
      pick_valid <= next_pick_valid;
    pick <= next_pick;
  end

  // Heads are copied every cycle. A head is popped in STATE_SECOND and read
  // again no sooner than the STATE_HEADER after the next grant, so the copy
  // has caught up by then.
  completion_t [3:0] cpl_copy;
  logic [15:0]       resp_addr_copy;
  logic [15:0]       resp_tag_copy;
  logic [31:0]       resp_data_copy;

  always_ff @(posedge clk) begin
    cpl_copy       <= cpl_head;
    resp_addr_copy <= resp_addr;
    resp_tag_copy  <= resp_tag;
    resp_data_copy <= resp_data;
  end

  // beat generation from the granted source
  completion_t   granted_cpl;
  stamp_record_t granted_stamp;
  logic [1:0]    granted_port;
  logic [1:0]    granted_stamp_port;
  logic          granted_response;
  logic          granted_frame;
  logic          granted_stamp_source;

  assign granted_port         = 2'(grant - 4'd1);
  assign granted_stamp_port   = 2'(grant - 4'(SOURCE_STAMP));
  assign granted_cpl          = cpl_copy[granted_port];
  assign granted_stamp        = stamp[granted_stamp_port];
  assign granted_response     = grant == 4'(SOURCE_RESPONSE);
  assign granted_frame        = grant == 4'(SOURCE_FRAME);
  assign granted_stamp_source = grant >= 4'(SOURCE_STAMP);

  always_comb begin
    out_push    = 1'b0;
    out_beat    = '0;
    resp_ready  = 1'b0;
    frame_ready = 1'b0;
    cpl_pop     = '0;
    stamp_ready = '0;

    case (state)
      STATE_IDLE: begin
        if (frame_valid && !frame_sop)
          frame_ready = !rst;
      end
      STATE_HEADER: begin
        if (out_room) begin
          out_push = !granted_frame || frame_valid;
          if (granted_response) begin
            out_beat = '{{32'd0, header_word(PKT_READ_RESPONSE, '0)}, 2'b01, 1'b1, 1'b0};
          end else if (granted_frame) begin
            out_beat    = '{frame_data, frame_keep, frame_sop, frame_eop};
            frame_ready = frame_valid;
          end else if (granted_stamp_source) begin
            out_beat = '{{32'd0, header_word(PKT_TX_STAMP, granted_stamp.queue, 7'd4)},
                         2'b01, 1'b1, 1'b0};
          end else begin
            out_beat = '{{32'd0, header_word(PKT_COMPLETION, granted_cpl.queue)}, 2'b01, 1'b1, 1'b0};
          end
        end
      end
      STATE_SECOND: begin
        if (out_room) begin
          out_push = 1'b1;
          if (granted_response) begin
            out_beat   = '{{resp_data_copy, resp_tag_copy, resp_addr_copy}, 2'b11, 1'b0, 1'b1};
            resp_ready = 1'b1;
          end else if (granted_stamp_source) begin
            out_beat = '{{2'd0, granted_stamp.taken.nanoseconds,
                          4'd0, granted_stamp.status, granted_stamp_port, 1'b0,
                          granted_stamp.queue, granted_stamp.cookie},
                         2'b11, 1'b0, 1'b0};
          end else begin
            out_beat = '{{23'd0, granted_cpl.frames,
                          4'd0, granted_cpl.status, 3'd0, granted_cpl.queue, granted_cpl.cookie},
                         2'b11, 1'b0, 1'b1};
            cpl_pop[granted_port] = 1'b1;
          end
        end
      end
      STATE_THIRD: begin
        if (out_room) begin
          out_push = 1'b1;
          out_beat = '{{16'd0, granted_stamp.taken.seconds}, 2'b11, 1'b0, 1'b1};
          stamp_ready[granted_stamp_port] = 1'b1;
        end
      end
      default: begin
        if (out_room && frame_valid) begin
          out_push    = 1'b1;
          out_beat    = '{frame_data, frame_keep, 1'b0, frame_eop};
          frame_ready = 1'b1;
        end
      end
    endcase

    // frames offered during a flush are taken and dropped
    if (flush) begin
      out_push    = 1'b0;
      frame_ready = !rst;
      resp_ready  = 1'b0;
      cpl_pop     = '0;
      stamp_ready = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      state <= STATE_IDLE;
      grant <= 4'(SOURCES - 1);
    end else begin
      case (state)
        STATE_IDLE: begin
          if (pick_valid && request[pick]) begin
            grant <= pick;
            state <= STATE_HEADER;
          end
        end
        STATE_HEADER: begin
          if (out_push) begin
            if (!granted_frame)
              state <= STATE_SECOND;
            else if (!frame_eop)
              state <= STATE_FRAME;
            else
              state <= STATE_IDLE;
          end
        end
        STATE_SECOND: begin
          if (out_push && granted_stamp_source)
            state <= STATE_THIRD;
          else if (out_push)
            state <= STATE_IDLE;
        end
        STATE_THIRD: begin
          if (out_push)
            state <= STATE_IDLE;
        end
        default: begin
          if (out_push && frame_eop)
            state <= STATE_IDLE;
        end
      endcase
    end
  end

  logic unused;
  assign unused = &{1'b0, cpl_count};

  always_ff @(posedge clk) begin
    if (rst || flush)
      ev_send_completed <= 1'b0;
    else
      ev_send_completed <= |cpl_pop;
    ev_send_completed_queue <= granted_cpl.queue;
  end

endmodule
