// Header builder of one port: template slots, per-segment patching and checksums
//
// A send's first job loads its template from the cell store into a slot,
// checking parity, and then releases the template cell. For every job we copy
// the slot into a free staging buffer while summing the template four bytes a
// cycle, read back the fields that change, run a short checksum program and
// write the patched fields and checksums over the copy. The job goes to the
// gather only after the last patch is written. Loading and building are two
// stages, so the next send's template loads while a header is being built.
// A UDP send runs the TCP steps with the UDP length and checksum in the slots
// of the sequence number, and skips the TCP flags and checksum fields. A plain
// frame is only copied: it leaves the stream for EMIT with no field read,
// program or patch.
module header_builder
  import antwren_pkg::*;
#(
  parameter bit VARIANT_B = 1'b0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,

  input  logic         job_valid,
  output logic         job_ready,
  input  builder_job_t job,

  // template reads, shared with the gather through port_reader
  output logic         rd_valid,
  input  logic         rd_accept,
  output cell_t        rd_cell,
  output logic [4:0]   rd_word,
  input  logic         rdr_valid,
  input  logic [63:0]  rdr_data,
  input  logic [7:0]   rdr_parity_ok,

  output logic         rel_valid,
  input  logic         rel_ready,
  output cell_t        rel_cell,

  // staged headers
  output logic         gjob_valid,
  input  logic         gjob_ready,
  output gather_job_t  gjob,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]   stage_rd_addr,   // word bit 4 unused in A, whose stages are 16 words
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [63:0]  stage_rd_data,
  input  logic         stage_free,

  output logic         ev_template_parity
);

  localparam int SLOT_BYTES  = VARIANT_B ? TEMPLATE_MAX_B : TEMPLATE_MAX_A;
  localparam int SLOT_WORDS  = SLOT_BYTES / 4;
  localparam int WORD_BITS   = $clog2(SLOT_WORDS);
  localparam int STAGE_WORDS = SLOT_BYTES / 8;
  localparam int STAGE_BITS  = $clog2(STAGE_WORDS);
  localparam int FIELDS      = VARIANT_B ? 12 : 7;

  // completion status of a send closed at a credit overrun (Interface, Completions)
  localparam logic [3:0] STATUS_CREDIT_OVERRUN = 4'd5;
  localparam int FIELD_BITS  = $clog2(FIELDS);

  typedef enum logic [2:0] {
    LOAD_IDLE, LOAD_WAIT, LOAD_READ, LOAD_END, LOAD_HOLD
  } load_state_t;

  typedef enum logic [2:0] {
    IDLE, CHECK, SETUP, STREAM, FIELD_READ, MATH, PATCH, EMIT
  } state_t;

  // Operands of the checksum program, in three groups of up to sixteen. The
  // operand is picked within each group, registered, and then between groups
  // in the next cycle, to keep a 37-way mux out of one cycle.
  typedef enum logic [5:0] {
    SRC_P_L3 = 6'd0, SRC_P_L4, SRC_P_END, SRC_P_OL3, SRC_P_OL4, SRC_PAYLOAD,
    SRC_L4_PROTO, SRC_UDP_PROTO, SRC_IP_LEN_NEW, SRC_TCP_LEN, SRC_OIP_LEN_NEW,
    SRC_UDP_LEN_NEW,
    SRC_IP_LEN_OLD = 6'd16, SRC_IP_ID_OLD, SRC_IP_ID_NEW, SRC_IP_CSUM_OLD,
    SRC_ADDR0, SRC_ADDR1, SRC_ADDR2, SRC_ADDR3,
    SRC_SEQ_HI_OLD, SRC_SEQ_HI_NEW, SRC_SEQ_LO_OLD, SRC_SEQ_LO_NEW,
    SRC_TCP_WORD_OLD, SRC_TCP_WORD_NEW, SRC_TCP_CSUM_OLD,
    SRC_OIP_LEN_OLD = 6'd32, SRC_OIP_ID_OLD, SRC_OIP_ID_NEW, SRC_OIP_CSUM_OLD,
    SRC_OADDR0, SRC_OADDR1, SRC_OADDR2, SRC_OADDR3, SRC_UDP_LEN_OLD, SRC_UDP_CSUM_OLD,
    SRC_INNER_FIX
  } source_t;

  // byte swap conditions, each an odd distance between two positions
  typedef enum logic [2:0] {
    SWAP_NONE, SWAP_L3, SWAP_L4, SWAP_OL3, SWAP_OL4, SWAP_PAYLOAD, SWAP_INNER
  } swap_t;

  typedef enum logic [2:0] {
    OP_ADD, OP_CSUM_IP, OP_CSUM_TCP, OP_CSUM_OIP, OP_CSUM_UDP
  } op_t;

  typedef struct packed {
    op_t     op;
    logic    load;
    logic    negate;
    swap_t   swap;
    source_t source;
  } step_t;

  function automatic step_t sum_step(input source_t source, input logic negate,
                                     input swap_t swap = SWAP_NONE, input logic load = 1'b0);
    step_t step;
    step.op     = OP_ADD;
    step.load   = load;
    step.negate = negate;
    step.swap   = swap;
    step.source = source;
    return step;
  endfunction

  function automatic step_t close_step(input op_t op);
    step_t step;
    step        = sum_step(SRC_P_L3, 1'b0);
    step.op     = op;
    return step;
  endfunction

  // Each range is summed in its own byte order: the template sums are taken
  // at even absolute positions and swapped when the range starts at an odd
  // one. The UDP range reuses the finished inner headers. A valid IPv4
  // header sums to zero, and the TCP bytes with the payload sum to minus the
  // TCP pseudo-header, so only the tunnel part [ol4, l3) is summed directly.
  // An inner UDP checksum that stays zero leaves its range summing to minus
  // the pseudo-header minus the checksum it would have carried, so step 50
  // subtracts that checksum as well.
  function automatic step_t program_step(input logic [5:0] step);
    case (step)
      // inner IPv4 header
      6'd0:  return sum_step(SRC_P_L4, 1'b0, SWAP_L3, 1'b1);
      6'd1:  return sum_step(SRC_P_L3, 1'b1, SWAP_L3);
      6'd2:  return sum_step(SRC_IP_LEN_OLD, 1'b1);
      6'd3:  return sum_step(SRC_IP_LEN_NEW, 1'b0);
      6'd4:  return sum_step(SRC_IP_ID_OLD, 1'b1);
      6'd5:  return sum_step(SRC_IP_ID_NEW, 1'b0);
      6'd6:  return sum_step(SRC_IP_CSUM_OLD, 1'b1);
      6'd7:  return close_step(OP_CSUM_IP);
      // TCP or UDP header, pseudo-header and payload
      6'd8:  return sum_step(SRC_P_END, 1'b0, SWAP_L4, 1'b1);
      6'd9:  return sum_step(SRC_P_L4, 1'b1, SWAP_L4);
      6'd10: return sum_step(SRC_SEQ_HI_OLD, 1'b1);
      6'd11: return sum_step(SRC_SEQ_HI_NEW, 1'b0);
      6'd12: return sum_step(SRC_SEQ_LO_OLD, 1'b1);
      // TCP only
      6'd13: return sum_step(SRC_SEQ_LO_NEW, 1'b0);
      6'd14: return sum_step(SRC_TCP_WORD_OLD, 1'b1);
      6'd15: return sum_step(SRC_TCP_WORD_NEW, 1'b0);
      6'd16: return sum_step(SRC_TCP_CSUM_OLD, 1'b1);
      // pseudo-header, payload and close
      6'd17: return sum_step(SRC_ADDR0, 1'b0);
      6'd18: return sum_step(SRC_ADDR1, 1'b0);
      6'd19: return sum_step(SRC_ADDR2, 1'b0);
      6'd20: return sum_step(SRC_ADDR3, 1'b0);
      6'd21: return sum_step(SRC_L4_PROTO, 1'b0);
      6'd22: return sum_step(SRC_TCP_LEN, 1'b0);
      6'd23: return sum_step(SRC_PAYLOAD, 1'b0, SWAP_PAYLOAD);
      6'd24: return close_step(OP_CSUM_TCP);
      // outer IPv4 header
      6'd25: return sum_step(SRC_P_OL4, 1'b0, SWAP_OL3, 1'b1);
      6'd26: return sum_step(SRC_P_OL3, 1'b1, SWAP_OL3);
      6'd27: return sum_step(SRC_OIP_LEN_OLD, 1'b1);
      6'd28: return sum_step(SRC_OIP_LEN_NEW, 1'b0);
      6'd29: return sum_step(SRC_OIP_ID_OLD, 1'b1);
      6'd30: return sum_step(SRC_OIP_ID_NEW, 1'b0);
      6'd31: return sum_step(SRC_OIP_CSUM_OLD, 1'b1);
      6'd32: return close_step(OP_CSUM_OIP);
      // outer UDP
      6'd33: return sum_step(SRC_P_L3, 1'b0, SWAP_OL4, 1'b1);
      6'd34: return sum_step(SRC_P_OL4, 1'b1, SWAP_OL4);
      6'd35: return sum_step(SRC_UDP_LEN_OLD, 1'b1);
      6'd36: return sum_step(SRC_UDP_LEN_NEW, 1'b0);
      6'd37: return sum_step(SRC_UDP_CSUM_OLD, 1'b1);
      6'd38: return sum_step(SRC_OADDR0, 1'b0);
      6'd39: return sum_step(SRC_OADDR1, 1'b0);
      6'd40: return sum_step(SRC_OADDR2, 1'b0);
      6'd41: return sum_step(SRC_OADDR3, 1'b0);
      6'd42: return sum_step(SRC_UDP_PROTO, 1'b0);
      6'd43: return sum_step(SRC_UDP_LEN_NEW, 1'b0);
      6'd44: return sum_step(SRC_ADDR0, 1'b1, SWAP_INNER);
      6'd45: return sum_step(SRC_ADDR1, 1'b1, SWAP_INNER);
      6'd46: return sum_step(SRC_ADDR2, 1'b1, SWAP_INNER);
      6'd47: return sum_step(SRC_ADDR3, 1'b1, SWAP_INNER);
      6'd48: return sum_step(SRC_L4_PROTO, 1'b1, SWAP_INNER);
      6'd49: return sum_step(SRC_TCP_LEN, 1'b1, SWAP_INNER);
      6'd50: return sum_step(SRC_INNER_FIX, 1'b1, SWAP_INNER);
      default: return close_step(OP_CSUM_UDP);
    endcase
  endfunction

  // ones' complement arithmetic
  function automatic logic [15:0] fold(input logic [23:0] value);
    logic [16:0] partial;
    partial = {1'b0, value[15:0]} + {9'b0, value[23:16]};
    return partial[15:0] + {15'b0, partial[16]};
  endfunction

  function automatic logic [15:0] swap_bytes(input logic [15:0] value);
    return {value[7:0], value[15:8]};
  endfunction

  // first n byte lanes of a slot word, as two big-endian pairs
  function automatic logic [16:0] pair_sum(input logic [31:0] word, input logic [2:0] lanes);
    logic [7:0] b0, b1, b2, b3;
    b0 = lanes > 3'd0 ? word[7:0]   : 8'h00;
    b1 = lanes > 3'd1 ? word[15:8]  : 8'h00;
    b2 = lanes > 3'd2 ? word[23:16] : 8'h00;
    b3 = lanes > 3'd3 ? word[31:24] : 8'h00;
    return {1'b0, b0, b1} + {1'b0, b2, b3};
  endfunction

  load_state_t  load_state;
  builder_job_t load_job;
  state_t       state;

  // job being built, which has no use for the load flag
  /* verilator lint_off UNUSEDSIGNAL */
  builder_job_t job_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]   tlen;
  logic [7:0]   l3, l4, ol3, ol4;
  logic         tunnel;
  logic         udp;
  logic         plain;
  logic         release_only;
  logic [3:0]   status;

  assign tlen = job_q.send.template_len;
  assign l3   = job_q.send.l3_offset;
  assign l4   = job_q.send.l4_offset;
  assign ol3  = job_q.send.outer_l3_offset;
  assign ol4  = job_q.send.outer_l4_offset;

  // Slots and staging. No read ever meets a write to the same word, so
  // neither memory needs collision logic.
  (* no_rw_check *)
  logic [31:0] slot_mem [2**(4 + WORD_BITS)];
  logic        slot_we;
  logic [4+WORD_BITS-1:0] slot_waddr, slot_raddr;
  logic [31:0] slot_wdata, slot_rdata, slot_q;

  (* ram_style = "distributed", no_rw_check *)
  logic [63:0] stage_mem [2 * STAGE_WORDS];
  logic        stage_we;
  logic [7:0]  stage_be;
  logic [STAGE_BITS:0] stage_waddr;
  logic [63:0] stage_wdata;

  always_ff @(posedge clk) begin
    if (slot_we)
      slot_mem[slot_waddr] <= slot_wdata;
    slot_rdata <= slot_mem[slot_raddr];
    slot_q     <= slot_rdata;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++)
      if (stage_we && stage_be[i])
        stage_mem[stage_waddr][8*i +: 8] <= stage_wdata[8*i +: 8];
    stage_rd_data <= stage_mem[{stage_rd_addr[5], stage_rd_addr[STAGE_BITS-1:0]}];
  end

  // stage ownership
  logic [1:0] stage_busy;
  logic       build_stage, free_stage;

  // slot state
  logic [15:0] slot_failed;

  // Reads in flight. After a flush no read is issued and every response is
  // dropped until the reads from before it have all come back.
  logic [5:0] in_flight;
  logic       draining;
  logic       response;

  assign response = rdr_valid && !draining && !flush;

  // template load
  logic [5:0]  load_words, load_sent, load_left, load_got;
  logic        load_error;
  logic        load_high;
  logic [31:0] load_high_word;
  logic [7:0]  lane_used;

  // template stream
  logic [6:0]  stream_words, stream_sent;
  logic [5:0]  last_word;
  logic [2:0]  last_lanes;
  logic        s0_valid, s1_valid, s2_valid, s3_valid;
  logic [6:0]  s0_index, s1_index;
  logic        s1_last;
  logic [31:0] low_word;
  logic [16:0] s2_run, s2_cap;
  logic [2:0]  s2_sel, s3_sel;
  logic [23:0] run_sum, cap_sum;
  logic        end_folded;
  logic [15:0] p_l3, p_l4, p_end, p_ol3, p_ol4;

  // field reads
  logic [4:0]  field_sent, field_total;
  logic        f0_valid, f1_valid;
  logic [FIELD_BITS:0] f0_index, f1_index;
  logic [31:0] field_low;
  logic [31:0] field [FIELDS];

  // checksum program
  logic [5:0]  step, last_step;
  logic        steps_done;
  step_t       ctl_a, ctl_g;
  op_t         ctl_b_op;
  logic        ctl_b_load;
  logic        ctl_a_valid, ctl_g_valid, ctl_b_valid;
  logic [15:0] group_value [3];
  logic [15:0] group_q [3];
  logic [15:0] operand_b;
  logic [23:0] acc;
  logic        fin_valid;
  op_t         fin_op;
  logic [15:0] fin_sum;
  logic        math_done;

  logic [15:0] ip_csum, tcp_csum, oip_csum, udp_csum;

  // patches
  logic [4:0]  patch_step;

  // lengths and patched values
  logic [15:0] ip_len_new, tcp_len, oip_len_new, udp_len_new;
  logic [15:0] ip_id_new, oip_id_new;
  logic [31:0] seq_new;
  logic        inner_csum_zero;
  logic [7:0]  tcp_flags;
  logic [15:0] tcp_word_new;

  logic [15:0] ip_len_old, ip_id_old, ip_csum_old;
  logic [15:0] addr0, addr1, addr2, addr3;
  logic [31:0] seq_old;
  logic [15:0] tcp_word_old, tcp_csum_old;
  logic [15:0] oip_len_old, oip_id_old, oip_csum_old;
  logic [15:0] oaddr0, oaddr1, oaddr2, oaddr3;
  logic [15:0] udp_len_old, udp_csum_old;

  assign ip_len_old   = field[0][31:16];
  assign ip_id_old    = field[0][15:0];
  assign ip_csum_old  = field[1][31:16];
  assign addr0        = field[1][15:0];
  assign addr1        = field[2][31:16];
  assign addr2        = field[2][15:0];
  assign addr3        = field[3][31:16];
  assign seq_old      = field[4];
  assign tcp_word_old = field[5][31:16];
  assign tcp_csum_old = field[6][31:16];

  if (VARIANT_B) begin : g_outer
    assign oip_len_old  = field[7][31:16];
    assign oip_id_old   = field[7][15:0];
    assign oip_csum_old = field[8][31:16];
    assign oaddr0       = field[8][15:0];
    assign oaddr1       = field[9][31:16];
    assign oaddr2       = field[9][15:0];
    assign oaddr3       = field[10][31:16];
    assign udp_len_old  = field[11][31:16];
    assign udp_csum_old = field[11][15:0];
  end else begin : g_plain
    assign {oip_len_old, oip_id_old, oip_csum_old} = '0;
    assign {oaddr0, oaddr1, oaddr2, oaddr3} = '0;
    assign {udp_len_old, udp_csum_old} = '0;
  end

  // FIN and PSH only on the last segment, CWR only on the first
  always_comb begin
    tcp_flags = tcp_word_old[7:0];
    if (!job_q.segment.last)
      tcp_flags = tcp_flags & 8'hF6;
    if (!job_q.segment.first)
      tcp_flags = tcp_flags & 8'h7F;
  end

  // Patched values, settled long before the program or the patches read
  // them. A UDP send has its length and checksum where TCP has the sequence
  // number, so seq_new holds the new UDP length and, once the program has
  // finished, the UDP checksum. Taking the checksum from tcp_csum a cycle
  // later keeps its zero tests off the program's last stage.
  always_ff @(posedge clk) begin
    ip_id_new       <= ip_id_old + {8'h00, job_q.segment.index};
    oip_id_new      <= oip_id_old + {8'h00, job_q.segment.index};
    seq_new         <= !udp ? seq_old + {15'h0000, job_q.segment.send_offset}
                     : {tcp_len, inner_csum_zero       ? 16'h0000 :
                                 tcp_csum == 16'h0000 ? 16'hFFFF : tcp_csum};
    inner_csum_zero <= seq_old[15:0] == 16'h0000;
    tcp_word_new    <= {tcp_word_old[15:8], tcp_flags};
  end

  // base and byte delta of each field read, two reads a field, four bytes apart
  function automatic logic [12:0] field_read_place(input logic [4:0] read);
    logic [7:0] base;
    logic [4:0] delta;
    case (read[4:1])
      4'd0:    begin base = l3;  delta = 5'd2;  end
      4'd1:    begin base = l3;  delta = 5'd10; end
      4'd2:    begin base = l3;  delta = 5'd14; end
      4'd3:    begin base = l3;  delta = 5'd18; end
      4'd4:    begin base = l4;  delta = 5'd4;  end
      4'd5:    begin base = l4;  delta = 5'd12; end
      4'd6:    begin base = l4;  delta = 5'd16; end
      4'd7:    begin base = ol3; delta = 5'd2;  end
      4'd8:    begin base = ol3; delta = 5'd10; end
      4'd9:    begin base = ol3; delta = 5'd14; end
      4'd10:   begin base = ol3; delta = 5'd18; end
      default: begin base = ol4; delta = 5'd4;  end
    endcase
    return {base, delta + {2'b00, read[0], 2'b00}};
  endfunction

  // four big-endian bytes starting at lane `shift` of two slot words
  function automatic logic [31:0] extract(input logic [63:0] words, input logic [1:0] shift);
    logic [31:0] lanes;
    lanes = 32'(words >> (8 * shift));
    return {lanes[7:0], lanes[15:8], lanes[23:16], lanes[31:24]};
  endfunction

  // Field reads pick the base and delta in one cycle and add them in the
  // next, to keep the offset mux and its carry chain apart. The word part of
  // the offset is the slot address, the byte part goes to the extract.
  logic       fz_valid;
  logic [FIELD_BITS:0] fz_index;
  logic [7:0] fz_base;
  logic [4:0] fz_delta;
  logic [8:0] read_offset;
  logic [WORD_BITS-1:0] field_word;
  logic       fa_valid;
  logic [FIELD_BITS:0] fa_index;
  logic [1:0] fa_shift, f0_shift, f1_shift;
  assign read_offset = {1'b0, fz_base} + {4'b0000, fz_delta};

  // job intake
  assign job_ready = load_state == LOAD_IDLE && !flush && !rst;

  // template reads
  assign rd_valid = load_state == LOAD_READ && load_left != '0 && !flush && !draining;
  assign rd_cell  = load_job.send.template_cell;
  assign rd_word  = load_sent[4:0];

  always_comb begin
    for (int i = 0; i < 8; i++)
      lane_used[i] = {load_got, 3'(i)} < load_job.send.template_len;
  end

  // slot port use
  always_comb begin
    slot_we    = 1'b0;
    slot_waddr = {load_job.slot, WORD_BITS'({load_got, 1'b0})};
    slot_wdata = rdr_data[31:0];
    if (load_high) begin
      slot_we    = 1'b1;
      slot_waddr = {load_job.slot, WORD_BITS'({load_got - 1'b1, 1'b1})};
      slot_wdata = load_high_word;
    end else if (load_state == LOAD_READ && response) begin
      slot_we = 1'b1;
    end

    if (state == STREAM)
      slot_raddr = {job_q.slot, WORD_BITS'(stream_sent)};
    else
      slot_raddr = {job_q.slot, field_word};
  end

  // checksum operands
  always_comb begin
    group_value[0] = 16'h0000;
    group_value[1] = 16'h0000;
    group_value[2] = 16'h0000;
    case (ctl_a.source[3:0])
      4'(SRC_P_L3):        group_value[0] = p_l3;
      4'(SRC_P_L4):        group_value[0] = p_l4;
      4'(SRC_P_END):       group_value[0] = p_end;
      4'(SRC_P_OL3):       group_value[0] = p_ol3;
      4'(SRC_P_OL4):       group_value[0] = p_ol4;
      4'(SRC_PAYLOAD):     group_value[0] = job_q.segment.payload_sum;
      4'(SRC_L4_PROTO):    group_value[0] = udp ? 16'd17 : 16'd6;
      4'(SRC_UDP_PROTO):   group_value[0] = 16'd17;
      4'(SRC_IP_LEN_NEW):  group_value[0] = ip_len_new;
      4'(SRC_TCP_LEN):     group_value[0] = tcp_len;
      4'(SRC_OIP_LEN_NEW): group_value[0] = oip_len_new;
      4'(SRC_UDP_LEN_NEW): group_value[0] = udp_len_new;
      default:             group_value[0] = 16'h0000;
    endcase
    case (ctl_a.source[3:0])
      4'(SRC_IP_LEN_OLD):   group_value[1] = ip_len_old;
      4'(SRC_IP_ID_OLD):    group_value[1] = ip_id_old;
      4'(SRC_IP_ID_NEW):    group_value[1] = ip_id_new;
      4'(SRC_IP_CSUM_OLD):  group_value[1] = ip_csum_old;
      4'(SRC_ADDR0):        group_value[1] = addr0;
      4'(SRC_ADDR1):        group_value[1] = addr1;
      4'(SRC_ADDR2):        group_value[1] = addr2;
      4'(SRC_ADDR3):        group_value[1] = addr3;
      4'(SRC_SEQ_HI_OLD):   group_value[1] = seq_old[31:16];
      4'(SRC_SEQ_HI_NEW):   group_value[1] = seq_new[31:16];
      4'(SRC_SEQ_LO_OLD):   group_value[1] = seq_old[15:0];
      4'(SRC_SEQ_LO_NEW):   group_value[1] = seq_new[15:0];
      4'(SRC_TCP_WORD_OLD): group_value[1] = tcp_word_old;
      4'(SRC_TCP_WORD_NEW): group_value[1] = tcp_word_new;
      4'(SRC_TCP_CSUM_OLD): group_value[1] = tcp_csum_old;
      default:              group_value[1] = 16'h0000;
    endcase
    case (ctl_a.source[3:0])
      4'(SRC_OIP_LEN_OLD):  group_value[2] = oip_len_old;
      4'(SRC_OIP_ID_OLD):   group_value[2] = oip_id_old;
      4'(SRC_OIP_ID_NEW):   group_value[2] = oip_id_new;
      4'(SRC_OIP_CSUM_OLD): group_value[2] = oip_csum_old;
      4'(SRC_OADDR0):       group_value[2] = oaddr0;
      4'(SRC_OADDR1):       group_value[2] = oaddr1;
      4'(SRC_OADDR2):       group_value[2] = oaddr2;
      4'(SRC_OADDR3):       group_value[2] = oaddr3;
      4'(SRC_UDP_LEN_OLD):  group_value[2] = udp_len_old;
      4'(SRC_UDP_CSUM_OLD): group_value[2] = udp_csum_old;
      4'(SRC_INNER_FIX):    group_value[2] = VARIANT_B && udp && inner_csum_zero ? tcp_csum
                                                                                : 16'h0000;
      default:              group_value[2] = 16'h0000;
    endcase
  end

  logic swap_now;
  always_comb begin
    case (ctl_g.swap)
      SWAP_L3:      swap_now = l3[0];
      SWAP_L4:      swap_now = l4[0];
      SWAP_OL3:     swap_now = ol3[0];
      SWAP_OL4:     swap_now = ol4[0];
      SWAP_PAYLOAD: swap_now = tlen[0] ^ l4[0];
      SWAP_INNER:   swap_now = l4[0] ^ ol4[0];
      default:      swap_now = 1'b0;
    endcase
  end

  // Patch writes, two staging words each, the second one eight bytes on.
  // The field is chosen in one cycle and shifted into its lanes in the next.
  logic [7:0]  patch_base;
  logic [4:0]  patch_delta;
  logic [8:0]  patch_offset;
  logic [31:0] patch_value;
  logic        patch_wide;
  logic [3:0]  patch_count;
  logic        p1_valid, p1_wide, p1_high;
  logic [8:0]  p1_offset;
  logic [31:0] p1_value;
  logic [15:0] patch_mask;
  logic [127:0] patch_wide_lanes;
  logic [63:0] patch_lanes;

  always_comb begin
    patch_wide = 1'b1;
    case (patch_step[3:1])
      3'd0: begin patch_base = l3;  patch_delta = 5'd2;  patch_value = {ip_len_new, ip_id_new}; end
      3'd1: begin patch_base = l3;  patch_delta = 5'd10; patch_value = {ip_csum, 16'h0000}; patch_wide = 1'b0; end
      3'd2: begin patch_base = l4;  patch_delta = 5'd4;  patch_value = seq_new; end
      3'd3: begin patch_base = l4;  patch_delta = 5'd12; patch_value = {tcp_word_new, 16'h0000}; patch_wide = 1'b0; end
      3'd4: begin patch_base = l4;  patch_delta = 5'd16; patch_value = {tcp_csum, 16'h0000}; patch_wide = 1'b0; end
      3'd5: begin patch_base = ol3; patch_delta = 5'd2;  patch_value = {oip_len_new, oip_id_new}; end
      3'd6: begin patch_base = ol3; patch_delta = 5'd10; patch_value = {oip_csum, 16'h0000}; patch_wide = 1'b0; end
      default: begin patch_base = ol4; patch_delta = 5'd4; patch_value = {udp_len_new, udp_csum}; end
    endcase
    patch_offset = {1'b0, patch_base} + {4'b0000, patch_step[0] ? patch_delta + 5'd8 : patch_delta};

    patch_mask = (p1_wide ? 16'h000F : 16'h0003) << p1_offset[2:0];
    patch_wide_lanes = {96'h0, p1_value[7:0], p1_value[15:8], p1_value[23:16],
                        p1_value[31:24]} << (8 * p1_offset[2:0]);
    patch_lanes = patch_wide_lanes[63:0] | patch_wide_lanes[127:64];
  end
  assign patch_count = tunnel ? 4'd8 : udp ? 4'd3 : 4'd5;

  // main sequence
  always_ff @(posedge clk) begin
    ev_template_parity <= 1'b0;
    stage_we           <= 1'b0;

    if (rel_valid && rel_ready)
      rel_valid <= 1'b0;
    if (gjob_valid && gjob_ready)
      gjob_valid <= 1'b0;
    if (stage_free) begin
      stage_busy[free_stage] <= 1'b0;
      free_stage             <= !free_stage;
    end

    // read accounting, flush or not
    if (rd_valid && rd_accept && !rdr_valid)
      in_flight <= in_flight + 1'b1;
    else if (rdr_valid && !(rd_valid && rd_accept))
      in_flight <= in_flight - 1'b1;
    if (flush)
      draining <= 1'b1;
    else if (in_flight == '0)
      draining <= 1'b0;

    // load responses: low half now, high half next cycle
    load_high <= 1'b0;
    if (load_state == LOAD_READ && response) begin
      load_high      <= 1'b1;
      load_high_word <= rdr_data[63:32];
      load_got       <= load_got + 1'b1;
      for (int i = 0; i < 8; i++)
        if (lane_used[i] && !rdr_parity_ok[i])
          load_error <= 1'b1;
    end

    // stream pipeline: slot read, then pairs, then sums, then fold
    s0_valid <= 1'b0;
    s1_valid <= s0_valid;
    s1_index <= s0_index;
    s1_last  <= s0_index[5:0] == last_word;
    s2_valid <= s1_valid;
    s3_valid <= s2_valid && s2_sel != 3'd0;
    s3_sel   <= s2_sel;

    if (s1_valid) begin
      s2_run <= pair_sum(slot_q, s1_last ? last_lanes : 3'd4);
      s2_sel <= 3'd0;
      s2_cap <= '0;
      if (l3[7:2] == s1_index[5:0]) begin
        s2_sel <= 3'd1;
        s2_cap <= pair_sum(slot_q, {1'b0, l3[1:0]});
      end
      if (l4[7:2] == s1_index[5:0]) begin
        s2_sel <= 3'd2;
        s2_cap <= pair_sum(slot_q, {1'b0, l4[1:0]});
      end
      if (tunnel && ol3[7:2] == s1_index[5:0]) begin
        s2_sel <= 3'd3;
        s2_cap <= pair_sum(slot_q, {1'b0, ol3[1:0]});
      end
      if (tunnel && ol4[7:2] == s1_index[5:0]) begin
        s2_sel <= 3'd4;
        s2_cap <= pair_sum(slot_q, {1'b0, ol4[1:0]});
      end

      // staging copy, two slot words to a staging word
      if (!s1_index[0]) begin
        low_word <= slot_q;
        if (s1_index + 1'b1 == stream_words) begin
          stage_we    <= 1'b1;
          stage_be    <= 8'hFF;
          stage_waddr <= {build_stage, STAGE_BITS'(s1_index[6:1])};
          stage_wdata <= {32'h0, slot_q};
        end
      end else begin
        stage_we    <= 1'b1;
        stage_be    <= 8'hFF;
        stage_waddr <= {build_stage, STAGE_BITS'(s1_index[6:1])};
        stage_wdata <= {slot_q, low_word};
      end
    end

    if (s2_valid) begin
      run_sum <= run_sum + 24'(s2_run);
      cap_sum <= run_sum + 24'(s2_cap);
    end

    if (s3_valid) begin
      case (s3_sel)
        3'd1:    p_l3  <= fold(cap_sum);
        3'd2:    p_l4  <= fold(cap_sum);
        3'd3:    p_ol3 <= fold(cap_sum);
        default: p_ol4 <= fold(cap_sum);
      endcase
    end

    // patch writes
    p1_valid <= 1'b0;
    if (p1_valid) begin
      stage_we    <= 1'b1;
      stage_wdata <= patch_lanes;
      stage_be    <= p1_high ? patch_mask[15:8] : patch_mask[7:0];
      stage_waddr <= {build_stage, STAGE_BITS'(p1_offset[8:3])};
    end

    // field reads: place, address, slot read, then two slot words per field
    fz_valid   <= 1'b0;
    fa_valid   <= fz_valid;
    fa_index   <= fz_index;
    field_word <= WORD_BITS'(read_offset[8:2]);
    fa_shift   <= read_offset[1:0];
    f0_valid <= fa_valid;
    f0_index <= fa_index;
    f0_shift <= fa_shift;
    f1_valid <= f0_valid;
    f1_index <= f0_index;
    f1_shift <= f0_shift;
    if (f1_valid) begin
      if (!f1_index[0]) begin
        field_low <= slot_q;
      end else begin
        field[f1_index[FIELD_BITS:1]] <= extract({slot_q, field_low}, f1_shift);
      end
    end

    // checksum program: decode, operand group, operand, accumulate, fold, finish
    ctl_a_valid <= 1'b0;
    ctl_g_valid <= ctl_a_valid;
    ctl_g       <= ctl_a;
    group_q     <= group_value;
    ctl_b_valid <= ctl_g_valid;
    ctl_b_op    <= ctl_g.op;
    ctl_b_load  <= ctl_g.load;
    fin_valid   <= 1'b0;
    if (ctl_g_valid) begin
      logic [15:0] value;
      value = group_q[ctl_g.source[5:4]];
      value = swap_now ? swap_bytes(value) : value;
      operand_b <= ctl_g.negate ? ~value : value;
    end
    if (ctl_b_valid) begin
      if (ctl_b_op == OP_ADD) begin
        acc <= (ctl_b_load ? 24'h0 : acc) + {8'h00, operand_b};
      end else begin
        fin_valid <= 1'b1;
        fin_op    <= ctl_b_op;
        fin_sum   <= fold(acc);
      end
    end
    if (fin_valid) begin
      logic [15:0] result;
      result = fin_sum == 16'h0000 ? 16'h0000 : ~fin_sum;
      case (fin_op)
        OP_CSUM_IP:  ip_csum  <= result;
        OP_CSUM_TCP: tcp_csum <= result;
        OP_CSUM_OIP: oip_csum <= result;
        default:     udp_csum <= udp_csum_old == 16'h0000 ? 16'h0000 :
                                 result == 16'h0000 ? 16'hFFFF : result;
      endcase
      if (fin_op == OP_CSUM_UDP || (fin_op == OP_CSUM_TCP && !tunnel))
        math_done <= 1'b1;
    end

    // load stage
    case (load_state)
      LOAD_IDLE: begin
        if (job_valid && job_ready) begin
          load_job   <= job;
          load_words <= 6'((job.send.template_len + 9'd7) >> 3);
          load_left  <= 6'((job.send.template_len + 9'd7) >> 3);
          load_sent  <= '0;
          load_got   <= '0;
          load_error <= 1'b0;
          load_state <= job.send.status == 4'd0 && job.load ? LOAD_WAIT : LOAD_HOLD;
        end
      end

      // A slot is not reloaded while the build stage still reads it. The
      // build stage is done with the slot once its field reads are in.
      LOAD_WAIT: begin
        if (job_q.slot != load_job.slot || state == IDLE || state == MATH ||
            state == PATCH || state == EMIT)
          load_state <= LOAD_READ;
      end

      LOAD_READ: begin
        if (rd_valid && rd_accept) begin
          load_sent <= load_sent + 1'b1;
          load_left <= load_left - 1'b1;
        end
        if (load_got == load_words && !load_high)
          load_state <= LOAD_END;
      end

      // release the template cell once, parity good or not
      LOAD_END: begin
        if (!rel_valid) begin
          rel_valid                  <= 1'b1;
          rel_cell                   <= load_job.send.template_cell;
          slot_failed[load_job.slot] <= load_error;
          ev_template_parity         <= load_error;
          load_state                 <= LOAD_HOLD;
        end
      end

      default: begin
        if (state == IDLE)
          load_state <= LOAD_IDLE;
      end
    endcase

    // build stage
    case (state)
      IDLE: begin
        if (load_state == LOAD_HOLD) begin
          job_q        <= load_job;
          tunnel       <= VARIANT_B && load_job.send.tunnel;
          udp          <= load_job.send.udp;
          plain        <= load_job.send.plain;
          release_only <= load_job.send.status != 4'd0;
          status       <= load_job.send.status;
          state        <= load_job.send.status != 4'd0 ? EMIT : CHECK;
        end
      end

      CHECK: begin
        if (slot_failed[job_q.slot]) begin
          release_only <= 1'b1;
          status       <= STATUS_TEMPLATE_PARITY;
          state        <= EMIT;
        end else if (job_q.segment.send_offset[16]) begin
          // the send was closed at a credit overrun
          release_only <= 1'b1;
          status       <= STATUS_CREDIT_OVERRUN;
          state        <= EMIT;
        end else if (!stage_busy[build_stage]) begin
          state <= SETUP;
        end
      end

      SETUP: begin
        ip_len_new   <= 16'(tlen) + 16'(job_q.segment.length) - 16'(l3);
        tcp_len      <= 16'(tlen) + 16'(job_q.segment.length) - 16'(l4);
        oip_len_new  <= 16'(tlen) + 16'(job_q.segment.length) - 16'(ol3);
        udp_len_new  <= 16'(tlen) + 16'(job_q.segment.length) - 16'(ol4);
        stream_words <= 7'((tlen + 9'd3) >> 2);
        last_word    <= 6'((tlen - 9'd1) >> 2);
        last_lanes   <= tlen[1:0] == 2'd0 ? 3'd4 : {1'b0, tlen[1:0]};
        stream_sent  <= '0;
        run_sum      <= '0;
        field_sent   <= '0;
        field_total  <= plain ? 5'd0 : tunnel ? 5'd24 : udp ? 5'd10 : 5'd14;
        end_folded   <= 1'b0;
        step         <= '0;
        last_step    <= tunnel ? 6'd51 : 6'd24;
        steps_done   <= 1'b0;
        math_done    <= 1'b0;
        patch_step   <= '0;
        state        <= STREAM;
      end

      STREAM: begin
        s0_valid    <= 1'b1;
        s0_index    <= stream_sent;
        stream_sent <= stream_sent + 1'b1;
        if (stream_sent + 1'b1 == stream_words)
          state <= FIELD_READ;
      end

      FIELD_READ: begin
        // a UDP send has no TCP flags or checksum to read
        if (field_sent != field_total) begin
          fz_valid   <= 1'b1;
          fz_index   <= field_sent[FIELD_BITS:0];
          {fz_base, fz_delta} <= field_read_place(field_sent);
          field_sent <= tunnel && udp && field_sent == 5'd9 ? 5'd14 : field_sent + 1'b1;
        end
        if (!s0_valid && !s1_valid && !s2_valid && !s3_valid && !end_folded) begin
          p_end      <= fold(run_sum);
          end_folded <= 1'b1;
        end
        if (end_folded && field_sent == field_total && !fz_valid && !fa_valid && !f0_valid &&
            !f1_valid)
          state <= plain ? EMIT : MATH;
      end

      MATH: begin
        if (!steps_done) begin
          ctl_a       <= program_step(step);
          ctl_a_valid <= 1'b1;
          step        <= udp && step == 6'd12 ? 6'd17 : step + 1'b1;
          steps_done  <= step == last_step;
        end
        if (math_done)
          state <= PATCH;
      end

      PATCH: begin
        p1_valid   <= 1'b1;
        p1_offset  <= patch_offset;
        p1_value   <= patch_value;
        p1_wide    <= patch_wide;
        p1_high    <= patch_step[0];
        patch_step <= tunnel && udp && patch_step == 5'd5 ? 5'd10 : patch_step + 1'b1;
        if (patch_step + 1'b1 == {patch_count, 1'b0})
          state <= EMIT;
      end

      // the job leaves only after its last staging write is in
      EMIT: begin
        if ((!gjob_valid || gjob_ready) && !p1_valid && !stage_we) begin
          gjob_valid        <= 1'b1;
          gjob.segment      <= job_q.segment;
          gjob.queue        <= job_q.segment.queue;
          gjob.cookie       <= job_q.send.cookie;
          gjob.status       <= status;
          gjob.header_len   <= tlen;
          gjob.stage        <= build_stage;
          gjob.release_only <= release_only;
          gjob.stamp        <= job_q.send.stamp && job_q.segment.first;
          gjob.epoch        <= job_q.send.epoch;
          if (!release_only) begin
            stage_busy[build_stage] <= 1'b1;
            build_stage             <= !build_stage;
          end
          state <= IDLE;
        end
      end

      default: state <= IDLE;
    endcase

    if (rst || flush) begin
      load_state  <= LOAD_IDLE;
      state       <= IDLE;
      gjob_valid  <= 1'b0;
      rel_valid   <= 1'b0;
      stage_busy  <= 2'b00;
      build_stage <= 1'b0;
      free_stage  <= 1'b0;
      slot_failed <= '0;
      load_high   <= 1'b0;
      s0_valid    <= 1'b0;
      s1_valid    <= 1'b0;
      s2_valid    <= 1'b0;
      s3_valid    <= 1'b0;
      fz_valid    <= 1'b0;
      fa_valid    <= 1'b0;
      f0_valid    <= 1'b0;
      f1_valid    <= 1'b0;
      ctl_a_valid <= 1'b0;
      ctl_g_valid <= 1'b0;
      ctl_b_valid <= 1'b0;
      fin_valid   <= 1'b0;
      stage_we    <= 1'b0;
      p1_valid    <= 1'b0;
    end
    if (rst) begin
      in_flight          <= '0;
      draining           <= 1'b0;
      ev_template_parity <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && load_state == LOAD_READ && response && load_high)
      $error("header_builder: template responses closer than two cycles");
  end

  // s1_last and the field read place stand for decodes of their stage's index
  logic [12:0] place_check;
  logic [8:0]  offset_check;
  assign place_check  = field_read_place(5'(fa_index));
  assign offset_check = {1'b0, place_check[12:5]} + {4'b0000, place_check[4:0]};

  always_ff @(posedge clk) begin
    if (!rst && s1_valid && s1_last != (s1_index[5:0] == last_word))
      $error("header_builder: s1_last %0b for stream word %0d", s1_last, s1_index);
    if (!rst && fa_valid && {field_word, fa_shift} != {WORD_BITS'(offset_check[8:2]), offset_check[1:0]})
      $error("header_builder: field read %0d at word %0d, expected offset %0d", fa_index, field_word,
             offset_check);
  end

  // the UDP values stand for the template field, the new length and the checksum
  always_ff @(posedge clk) begin
    if (!rst && state == MATH && inner_csum_zero != (seq_old[15:0] == 16'h0000))
      $error("header_builder: inner_csum_zero %0b with field %04x", inner_csum_zero, seq_old[15:0]);
    if (!rst && state == MATH && udp && seq_new[31:16] != tcp_len)
      $error("header_builder: seq_new %08x for a UDP length of %0d", seq_new, tcp_len);
    if (!rst && state == PATCH && udp && seq_new[15:0] != (seq_old[15:0] == 16'h0000 ? 16'h0000 :
                                                           tcp_csum == 16'h0000 ? 16'hFFFF : tcp_csum))
      $error("header_builder: seq_new %08x with checksum %04x and field %04x",
             seq_new, tcp_csum, seq_old[15:0]);
  end
`endif

endmodule
