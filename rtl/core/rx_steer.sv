// Steering of one receive port: Toeplitz hash of each frame's flow tuple
//
// We take a frame's two header words and copy the first 16 key bytes in the
// same cycle as the first, then hash the tuple a byte per cycle, 12 bytes for
// TCP or UDP and 8 otherwise. The record beat {hash, record word 0} goes out
// next, and the frame's data words follow as they come. The receive stamp
// comes in 16 bits beside each header word and leaves beside the record beat.
module rx_steer (
  input  logic             clk,
  input  logic             rst,
  input  logic             flush,

  input  logic             rd_valid,
  output logic             rd_ready,
  input  logic [63:0]      rd_data,
  input  logic [15:0]      rd_stamp,
  input  logic             rd_last,

  input  logic [9:0][31:0] rss_key,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [63:0]      out_data,
  output logic [31:0]      out_stamp,
  output logic             out_first,
  output logic             out_last
);

  typedef enum logic [2:0] {
    STATE_HEADER0,
    STATE_HEADER1,
    STATE_HASH,
    STATE_RECORD,
    STATE_DATA
  } state_t;

  state_t       state;
  logic [31:0]  record;
  logic [31:0]  stamp;
  logic [95:0]  tuple;
  logic [127:0] key;
  logic [31:0]  hash;
  logic [3:0]   bytes_left;
  logic         clear;

  assign clear = rst || flush;

  // a 12-byte input reaches only the first 16 key bytes
  logic unused;
  assign unused = &{1'b0, rss_key[9:4]};

  // record word 0 flags
  logic hash_valid, four_tuple;

  assign hash_valid = record[23];
  assign four_tuple = record[19] || record[20];

  // one tuple byte, first wire bit first
  logic [31:0] hash_step;

  always_comb begin
    hash_step = hash;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      if (tuple[95 - bit_index])
        hash_step ^= key[127 - bit_index -: 32];
  end

  // frame sequence
  logic slice_ready;

  always_ff @(posedge clk) begin
    if (clear) begin
      state <= STATE_HEADER0;
    end else begin
      unique case (state)
        STATE_HEADER0:
          if (rd_valid) state <= STATE_HEADER1;
        STATE_HEADER1:
          if (rd_valid && hash_valid) state <= STATE_HASH;
          else if (rd_valid)          state <= STATE_RECORD;
        STATE_HASH:
          if (bytes_left == 4'd1) state <= STATE_RECORD;
        STATE_RECORD:
          if (slice_ready) state <= STATE_DATA;
        STATE_DATA:
          if (rd_valid && slice_ready && rd_last) state <= STATE_HEADER0;
        default:
          state <= STATE_HEADER0;
      endcase
    end
  end

  // header words, key copy and hashing
  always_ff @(posedge clk) begin
    unique case (state)
      STATE_HEADER0:
        if (rd_valid) begin
          record        <= rd_data[31:0];
          stamp[15:0]   <= rd_stamp;
          tuple[95:64]  <= rd_data[63:32];
          key           <= {rss_key[0], rss_key[1], rss_key[2], rss_key[3]};
          hash          <= '0;
        end
      STATE_HEADER1:
        if (rd_valid) begin
          tuple[63:0]  <= {rd_data[31:0], rd_data[63:32]};
          stamp[31:16] <= rd_stamp;
          bytes_left   <= four_tuple ? 4'd12 : 4'd8;
        end
      STATE_HASH: begin
        hash       <= hash_step;
        tuple      <= tuple << 8;
        key        <= key << 8;
        bytes_left <= bytes_left - 4'd1;
      end
      default: ;
    endcase
  end

  // output slice
  logic        push;
  logic [97:0] push_beat;

  always_comb begin
    push      = 1'b0;
    push_beat = {rd_last, 1'b0, stamp, rd_data};
    if (state == STATE_RECORD) begin
      push      = 1'b1;
      push_beat = {1'b0, 1'b1, stamp, hash, record};
    end else if (state == STATE_DATA) begin
      push      = rd_valid;
    end
  end

  assign rd_ready = !clear && (state == STATE_HEADER0 || state == STATE_HEADER1
                               || (state == STATE_DATA && slice_ready));

  skid_buffer #(.WIDTH(98)) slice (
    .clk,
    .rst       (clear),
    .in_valid  (push),
    .in_ready  (slice_ready),
    .in_data   (push_beat),
    .out_valid,
    .out_ready,
    .out_data  ({out_last, out_first, out_stamp, out_data})
  );

endmodule
