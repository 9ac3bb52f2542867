// Received packet buffer and its crossing to the core
//
// Each entry is one rxp beat with its flags, and a packet's beats become
// visible to the reader only when the packet is committed after its CRC has
// passed, while a dropped packet rewinds the write pointer. The reader, in
// the same clock domain, copies committed beats into a small dual-clock FIFO
// whose pointers step by one, so no pointer that jumps at a packet end ever
// crosses a clock boundary.
module link_rx_buffer #(
  parameter int ADDRESS_BITS  = 8,
  parameter int RESERVE_BEATS = 38
) (
  input  logic                  clk,
  input  logic                  rst,

  // packet words: the header, then the payload
  input  logic                  header_word,
  input  logic                  write_header,
  input  logic                  write_payload,
  input  logic [31:0]           write_data,
  input  logic                  commit,
  input  logic                  rewind,
  output logic [ADDRESS_BITS+2:0] spare_words,

  input  logic                  core_clk,
  input  logic                  core_rst,
  output logic                  rxp_valid,
  input  logic                  rxp_ready,
  output logic [63:0]           rxp_data,
  output logic [1:0]            rxp_keep,
  output logic                  rxp_sop,
  output logic                  rxp_eop
);

  localparam int SIZE = 1 << ADDRESS_BITS;

  typedef logic [ADDRESS_BITS:0] pointer_t;

  pointer_t write_pointer;
  pointer_t commit_pointer;
  pointer_t read_pointer;

  // write side
  // A packet's beats are placed from the write pointer on: its header, then
  // payload word i in the low or high half of beat 1 + i/2. The last beat's
  // flags come from the header's words field.
  logic [6:0]              words;
  logic [5:0]              last_pair;
  logic [5:0]              payload_beats;
  logic [6:0]              index;
  logic [ADDRESS_BITS-1:0] payload_address;
  logic [ADDRESS_BITS-1:0] beat_address;
  logic                    last_beat;

  // The address does not wait for the decision to take the packet, only the
  // write enable does.
  assign payload_beats = 6'((8'(words) + 8'd1) >> 1);
  assign beat_address  = header_word ? write_pointer[ADDRESS_BITS-1:0] : payload_address;
  assign last_beat     = index[6:1] == last_pair;

  // low half with the flags {sop, eop, keep}, high half
  logic        write_low, write_high;
  logic [35:0] low_data;

  assign write_low  = write_header || (write_payload && !index[0]);
  assign write_high = write_payload && index[0];
  assign low_data   = write_header ? {1'b1, write_data[19:13] == '0, 2'b01, write_data} :
                      {1'b0, last_beat, last_beat && !words[0] ? 2'b11 : last_beat ? 2'b01 : 2'b11, write_data};

  always_ff @(posedge clk)
    if (header_word)
      payload_address <= write_pointer[ADDRESS_BITS-1:0] + 1'b1;
    else if (write_payload && index[0])
      payload_address <= payload_address + 1'b1;

  // The index of the last payload beat is worked out with the header, so
  // the flags of a payload beat need no subtraction on their way in.
  always_ff @(posedge clk)
    if (rst) begin
      words     <= '0;
      last_pair <= '0;
      index     <= '0;
    end else if (write_header) begin
      words     <= write_data[19:13];
      last_pair <= 6'((write_data[19:13] - 1'b1) >> 1);
      index     <= '0;
    end else if (write_payload)
      index <= index + 1'b1;

  // A commit publishes the beats of the packet just written: its header and
  // (words + 1) / 2 payload beats.
  always_ff @(posedge clk)
    if (rst) begin
      write_pointer  <= '0;
      commit_pointer <= '0;
    end else if (rewind)
      write_pointer <= commit_pointer;
    else if (commit) begin
      write_pointer  <= write_pointer + pointer_t'(payload_beats) + 1'b1;
      commit_pointer <= write_pointer + pointer_t'(payload_beats) + 1'b1;
    end

  // Free space goes out in 32-bit words above a reserve, as a signed
  // number, so the sequence check compares a header's word count with it
  // directly and no adder sits in front of its compare.
  localparam int SPARE_BITS = ADDRESS_BITS + 3;

  pointer_t used;

  assign used = write_pointer - read_pointer;

  always_ff @(posedge clk)
    if (rst)
      spare_words <= SPARE_BITS'(2 * (SIZE - RESERVE_BEATS));
    else
      spare_words <= SPARE_BITS'(2 * (SIZE - RESERVE_BEATS)) - {1'b0, used, 1'b0};

  // read side
  // The block RAMs' core register is the first stage and their output
  // register, which holds the beat, the second. A read is issued only when
  // its word has somewhere to go, because the core register changes on
  // every read. A two-entry skid buffer in front of the crossing gives a
  // registered ready, so the crossing's ready never reaches the block RAMs'
  // enables.
  logic        stage_valid;
  logic        beat_valid;
  logic [67:0] beat;
  logic [35:0] read_low;
  logic [31:0] read_high;
  logic        advance;
  logic        read;
  logic        skid_ready;

  // Whether a committed beat waits is registered, from both possible read
  // pointers, so the compare does not sit in front of the block RAM's enable.
  // It sees a commit a cycle late, which only delays the first read.
  logic waiting;

  assign advance = !beat_valid || skid_ready;
  assign read    = waiting && (advance || !stage_valid);

  always_ff @(posedge clk)
    if (rst)
      waiting <= 1'b0;
    else
      waiting <= read ? read_pointer + 1'b1 != commit_pointer : read_pointer != commit_pointer;

  link_ram #(
    .ADDRESS_BITS (ADDRESS_BITS),
    .WIDTH        (36)
  ) low_half (
    .clk           (clk),
    .write         (write_low),
    .write_address (beat_address),
    .write_data    (low_data),
    .read          (read),
    .advance       (advance),
    .read_address  (read_pointer[ADDRESS_BITS-1:0]),
    .read_data     (read_low)
  );

  link_ram #(
    .ADDRESS_BITS (ADDRESS_BITS),
    .WIDTH        (32)
  ) high_half (
    .clk           (clk),
    .write         (write_high),
    .write_address (beat_address),
    .write_data    (write_data),
    .read          (read),
    .advance       (advance),
    .read_address  (read_pointer[ADDRESS_BITS-1:0]),
    .read_data     (read_high)
  );

  always_ff @(posedge clk)
    if (rst) begin
      read_pointer <= '0;
      stage_valid  <= 1'b0;
      beat_valid   <= 1'b0;
    end else begin
      if (read)
        read_pointer <= read_pointer + 1'b1;
      stage_valid <= read || (stage_valid && !advance);
      if (advance)
        beat_valid <= stage_valid;
    end

  assign beat = {read_low[35:32], read_high, read_low[31:0]};

  logic        out_valid, out_ready;
  logic [67:0] out_beat;

  link_skid #(
    .WIDTH      (68),
    .FAST_READY (1'b1)
  ) skid (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (beat_valid),
    .in_ready  (skid_ready),
    .in_data   (beat),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_beat)
  );

  async_fifo #(
    .WIDTH      (68),
    .DEPTH_LOG2 (4)
  ) crossing (
    .wr_clk   (clk),
    .wr_rst   (rst),
    .wr_valid (out_valid),
    .wr_ready (out_ready),
    .wr_data  (out_beat),
    .rd_clk   (core_clk),
    .rd_rst   (core_rst),
    .rd_valid (rxp_valid),
    .rd_ready (rxp_ready),
    .rd_data  ({rxp_sop, rxp_eop, rxp_keep, rxp_data})
  );

endmodule
