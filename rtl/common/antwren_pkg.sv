// Shared sizes, link formats and internal records
package antwren_pkg;

  // product sizes
  localparam int PORTS           = 4;
  localparam int QUEUES          = 32;
  localparam int QUEUES_PER_PORT = 16;
  localparam int RING_DEPTH      = 4;
  localparam int CELLS           = 512;
  localparam int CELL_BYTES      = 256;
  localparam int CELL_WORDS      = 32;
  localparam int CELLS_PER_PORT  = 128;
  localparam int SEND_MAX        = 65536;
  localparam int SEGMENT_MIN     = 256;
  localparam int SEGMENT_MAX     = 1460;
  localparam int FRAME_MAX       = 1518;
  localparam int TEMPLATE_MIN    = 54;
  localparam int TEMPLATE_MIN_UDP = 42;
  localparam int TEMPLATE_MIN_PLAIN = 14;
  localparam int TEMPLATE_MAX_A  = 128;
  localparam int TEMPLATE_MAX_B  = 256;
  localparam int REG_SLOTS       = 8;

  typedef logic [8:0] cell_t;
  typedef logic [4:0] queue_t;
  typedef logic [1:0] port_t;

  // link words and packet types
  localparam int LINK_PAYLOAD_MAX   = 72;
  localparam int LINK_PACKET_MAX    = LINK_PAYLOAD_MAX + 2;
  localparam int LINK_RESYNC_RUN    = 75;
  localparam int LINK_MAX_OUTSTANDING = 128;
  localparam logic [31:0] LINK_IDLE = 32'h0000_0000;

  localparam logic [3:0] PKT_REG_WRITE     = 4'h8;
  localparam logic [3:0] PKT_REG_READ      = 4'h9;
  localparam logic [3:0] PKT_DESCRIPTOR    = 4'hA;
  localparam logic [3:0] PKT_PAYLOAD       = 4'hB;
  localparam logic [3:0] PKT_CONTROL       = 4'hC;
  localparam logic [3:0] PKT_READ_RESPONSE = 4'h8;
  localparam logic [3:0] PKT_COMPLETION    = 4'h9;
  localparam logic [3:0] PKT_RX_FRAME      = 4'hA;
  localparam logic [3:0] PKT_TX_STAMP      = 4'hB;

  typedef struct packed {
    logic [3:0] kind;
    logic [7:0] seq;
    logic [6:0] words;
    queue_t     queue;
    logic       last;
    logic       first;
    logic [3:0] reserved;
    logic [1:0] pad;
  } link_header_t;

  // completion status
  localparam logic [3:0] STATUS_OK              = 4'd0;
  localparam logic [3:0] STATUS_TEMPLATE_PARITY = 4'd1;
  localparam logic [3:0] STATUS_PAYLOAD_PARITY  = 4'd2;
  localparam logic [3:0] STATUS_INVALID         = 4'd3;
  localparam logic [3:0] STATUS_QUEUE_DISABLED  = 4'd4;

  // one send as accepted by ingest
  typedef struct packed {
    queue_t      queue;
    port_t       port;
    logic [16:0] payload_len;
    logic [10:0] segment_size;
    logic [8:0]  template_len;
    logic [7:0]  l3_offset;
    logic [7:0]  l4_offset;
    logic [7:0]  outer_l3_offset;
    logic [7:0]  outer_l4_offset;
    logic        tunnel;
    logic        udp;
    logic        plain;
    logic        stamp;
    logic        epoch;
    logic [15:0] cookie;
    cell_t       template_cell;
    logic [3:0]  status;
  } send_info_t;

  // one complete segment, named by its first cell
  typedef struct packed {
    queue_t      queue;
    cell_t       first_cell;
    logic [7:0]  offset;
    logic [10:0] length;
    logic [16:0] send_offset;
    logic [7:0]  index;
    logic [15:0] payload_sum;
    logic        first;
    logic        last;
  } segment_t;

  // scheduler to header builder
  typedef struct packed {
    segment_t   segment;
    send_info_t send;
    logic [3:0] slot;
    logic       load;
  } builder_job_t;

  // header builder to gather
  typedef struct packed {
    segment_t    segment;
    queue_t      queue;
    logic [15:0] cookie;
    logic [3:0]  status;
    logic [8:0]  header_len;
    logic        stage;
    logic        release_only;
    logic        stamp;
    logic        epoch;
  } gather_job_t;

  typedef struct packed {
    queue_t      queue;
    logic [15:0] cookie;
    logic [3:0]  status;
    logic [8:0]  frames;
  } completion_t;

  // hardware clock time, without the fraction
  localparam logic [29:0] NANOSECONDS_PER_SECOND = 30'd1_000_000_000;

  typedef struct packed {
    logic [47:0] seconds;
    logic [29:0] nanoseconds;
  } clock_time_t;

  // A signed offset of less than a second, with carry or borrow into the
  // seconds. Both stamps use it for the PHY latencies and fixed delays.
  function automatic clock_time_t time_add_nanoseconds(clock_time_t value, logic signed [31:0] offset);
    logic signed [32:0] sum;
    clock_time_t        result;
    sum    = signed'({3'b000, value.nanoseconds}) + 33'(offset);
    result = value;
    if (sum < 0) begin
      result.nanoseconds = 30'(sum + 33'(NANOSECONDS_PER_SECOND));
      result.seconds     = value.seconds - 48'd1;
    end else if (sum >= 33'(NANOSECONDS_PER_SECOND)) begin
      result.nanoseconds = 30'(sum - 33'(NANOSECONDS_PER_SECOND));
      result.seconds     = value.seconds + 48'd1;
    end else
      result.nanoseconds = sum[29:0];
    return result;
  endfunction

  // transmit stamp status
  localparam logic [3:0] STAMP_TAKEN    = 4'd0;
  localparam logic [3:0] STAMP_NOT_SENT = 4'd1;

  // stamp request of a frame, kept with its length in the transmit FIFO
  typedef struct packed {
    logic        stamp;
    logic        epoch;
    queue_t      queue;
    logic [15:0] cookie;
  } stamp_request_t;

  // stamp taken at the pins, from the MAC back to core_clk through a FIFO
  // of 64 entries per port
  localparam int STAMP_DEPTH_LOG2 = 6;
  localparam int STAMP_DEPTH      = 1 << STAMP_DEPTH_LOG2;

  typedef struct packed {
    logic        epoch;
    queue_t      queue;
    logic [15:0] cookie;
    clock_time_t taken;
  } tx_stamp_t;

  // stamp packet as the arbiter sends it
  typedef struct packed {
    queue_t      queue;
    logic [15:0] cookie;
    logic [3:0]  status;
    clock_time_t taken;
  } stamp_record_t;

endpackage
