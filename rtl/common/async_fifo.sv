// Dual-clock FIFO with Gray-coded pointers
//
// Each pointer is a binary counter with a registered Gray copy that changes by
// exactly one bit per write or read, and only the Gray copy crosses. The read
// side prefetches into its output register, which is also the memory's read
// register, so a large FIFO maps to EBR. With OUTPUT_STAGE set, a fabric
// register follows the memory's read register and the prefetch fills both, so
// only that register sees the memory's slow output. Both sides are reset
// together through cdc_reset and stay not ready until the far side is out of
// reset.
module async_fifo #(
  parameter int WIDTH        = 64,
  parameter int DEPTH_LOG2   = 9,
  parameter bit OUTPUT_STAGE = 1'b0
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  typedef logic [DEPTH_LOG2:0] pointer_t;

  function automatic pointer_t to_gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  // The full test inverts the two top Gray bits, so it needs two of them.
  if (DEPTH_LOG2 < 1) begin : g_depth_check
    $error("async_fifo needs DEPTH_LOG2 of at least 1");
  end

  logic wr_hold, wr_clear, rd_hold, rd_clear;

  cdc_reset reset_bridge (
    .a_clk   (wr_clk),
    .a_rst   (wr_rst),
    .a_hold  (wr_hold),
    .a_clear (wr_clear),
    .b_clk   (rd_clk),
    .b_rst   (rd_rst),
    .b_hold  (rd_hold),
    .b_clear (rd_clear)
  );

  logic [WIDTH-1:0] memory [DEPTH];

  pointer_t wr_bin ;
  pointer_t wr_gray;
  pointer_t rd_bin ;
  pointer_t rd_gray;

  // write side
  pointer_t rd_gray_seen;
  logic     write;

  cdc_sync #(.WIDTH(DEPTH_LOG2 + 1)) rd_pointer_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_seen)
  );

  assign wr_ready = !wr_hold &&
                    (wr_gray != {~rd_gray_seen[DEPTH_LOG2 -: 2], rd_gray_seen[DEPTH_LOG2-2:0]});
  assign write    = wr_valid && wr_ready;

  always_ff @(posedge wr_clk)
    if (write)
      memory[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;

  always_ff @(posedge wr_clk)
    if (wr_clear) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (write) begin
      wr_bin  <= wr_bin + 1'b1;
      wr_gray <= to_gray(wr_bin + 1'b1);
    end

  // read side
  pointer_t         wr_gray_seen;
  logic             read_valid, read_ready;
  logic [WIDTH-1:0] read_data;
  logic             fetch;

  cdc_sync #(.WIDTH(DEPTH_LOG2 + 1)) wr_pointer_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_seen)
  );

  assign fetch = !rd_hold && (wr_gray_seen != rd_gray) && (!read_valid || read_ready);

  always_ff @(posedge rd_clk)
    if (fetch)
      read_data <= memory[rd_bin[DEPTH_LOG2-1:0]];

  always_ff @(posedge rd_clk)
    if (rd_clear) begin
      rd_bin     <= '0;
      rd_gray    <= '0;
      read_valid <= 1'b0;
    end else if (fetch) begin
      rd_bin     <= rd_bin + 1'b1;
      rd_gray    <= to_gray(rd_bin + 1'b1);
      read_valid <= 1'b1;
    end else if (read_ready)
      read_valid <= 1'b0;

  // output stage
  if (OUTPUT_STAGE) begin : g_output_stage
    logic             stage_valid;
    logic [WIDTH-1:0] stage_data;

    assign read_ready = !stage_valid || rd_ready;

    // The bridge's hold reaches rd_valid through a register, a cycle late,
    // which keeps the bridge's logic out of the reader's paths, and only the
    // side's own reset gates it at once. An entry taken in that cycle was
    // written before the far side's reset and is delivered whole. The stage
    // is cleared with the pointers only, so it adds no set/reset net to the
    // top region, whose logic tiles take two each.
    logic hold_seen;

    always_ff @(posedge rd_clk)
      hold_seen <= rd_hold;

    always_ff @(posedge rd_clk)
      if (rd_clear)
        stage_valid <= 1'b0;
      else if (read_ready)
        stage_valid <= read_valid;

    always_ff @(posedge rd_clk)
      if (read_ready && read_valid)
        stage_data <= read_data;

    assign rd_valid = stage_valid && !hold_seen && !rd_rst;
    assign rd_data  = stage_data;
  end else begin : g_direct
    assign read_ready = rd_ready;
    assign rd_valid   = read_valid && !rd_hold;
    assign rd_data    = read_data;
  end

endmodule
