// Receive stamp of one port: a mark on RXC, the clock taken on eth_tx_clk
//
// Each frame start advances a 2-bit mark number, kept as a Gray code so that
// every mark changes one bit, and the number crosses to eth_tx_clk through
// two flip-flops placed beside the RXC logic. The eth_tx_clk side takes the
// port's time when it sees a new number, subtracts the fixed delays and
// RX_LATENCY, and hands the stamp back with its number over a handshake.
// The RXC side keeps a stamp only when the number is its frame's own.
module rx_stamp
  import antwren_pkg::*;
#(
  parameter logic [1:0] PORT = 2'd0
) (
  input  logic        rxc,
  /* verilator lint_off SYMRSVDWORD */
  input  logic        abort,
  /* verilator lint_on SYMRSVDWORD */
  input  logic        frame_start,
  output logic        stamp_valid,
  output logic [31:0] stamp,

  input  logic        eth_tx_clk,
  input  logic        eth_abort,
  input  clock_time_t port_time,
  input  logic [15:0] rx_latency
);

  // Nanoseconds from the stamp point to the time that the capture holds,
  // on average. The first nibble after the delimiter starts a quarter period
  // (2 ns) before the RXC edge that samples it, and the IDDR, the MAC's line
  // register and frame_start put the mark three periods after that edge.
  // The synchronizer adds 2.5 periods on average, of which the port's time
  // register and the capture register take back two, because the capture
  // holds the time of two cycles before it. The last 2 ns are the middle of
  // the mark's clock-to-output, its route and the assumed difference in
  // clock insertion (Specification, Time stamps).
  localparam logic [16:0] FIXED_DELAY = 17'd2 + 17'd24 + 17'd20 - 17'd16 + 17'd2;

  function automatic logic [1:0] gray_next(logic [1:0] gray);
    return {gray[0], ~gray[1]};
  endfunction

  function automatic logic [1:0] gray_binary(logic [1:0] gray);
    return {gray[1], gray[1] ^ gray[0]};
  endfunction

  // marks, on RXC
  // The number runs free from power-up, so an abort on either side never
  // shows up as a mark.
  // The simulation hook below also reads the number with an event control.
  /* verilator lint_off PROCASSINIT */
  /* verilator lint_off SYNCASYNCNET */
  logic [1:0] mark_gray = '0;
  /* verilator lint_on SYNCASYNCNET */
  /* verilator lint_on PROCASSINIT */
  logic [1:0] frame_mark;

  always_ff @(posedge rxc)
    if (frame_start) begin
      mark_gray  <= gray_next(mark_gray);
      frame_mark <= gray_binary(gray_next(mark_gray));
    end

  // capture, on eth_tx_clk
  logic [1:0]  mark_seen, mark_last;
  logic        captured;
  logic [1:0]  captured_mark;
  clock_time_t captured_time;
  logic [16:0] delay;

`ifndef SYNTHESIS
  // A run can delay the mark by +stamp_mark_delay_ps<port>=N to stand for
  // its routed delay, which a zero-delay simulation never shows.
  int unsigned mark_delay_ps;
  bit          mark_delayed_on;
  logic [1:0]  mark_delayed, mark_routed;

  initial begin
    static string name = $sformatf("stamp_mark_delay_ps%0d=%%d", PORT);
    mark_delayed    = '0;
    mark_delayed_on = bit'($value$plusargs(name, mark_delay_ps));
    if (mark_delayed_on)
      $display("stamp mark delay port %0d: %0d ps", PORT, mark_delay_ps);
  end

  /* verilator lint_off ZERODLY */
  always @(mark_gray)
    mark_delayed <= #(mark_delay_ps * 1ps) mark_gray;
  /* verilator lint_on ZERODLY */

  assign mark_routed = mark_delayed_on ? mark_delayed : mark_gray;
`endif

  // The synthesized mark goes straight into the synchronizer, because even
  // an alias in front of it changed the netlist.
  cdc_sync #(.WIDTH(2)) mark_sync (
    .clk (eth_tx_clk),
`ifndef SYNTHESIS
    .d   (mark_routed),
`else
    .d   (mark_gray),
`endif
    .q   (mark_seen)
  );

  always_ff @(posedge eth_tx_clk) begin
    mark_last     <= mark_seen;
    captured_time <= port_time;
    captured_mark <= gray_binary(mark_seen);
    captured      <= !eth_abort && mark_seen != mark_last;
    delay         <= FIXED_DELAY + 17'(rx_latency);
  end

  // correction and the stamp waiting for the handshake
  // The correction is split at the pending stamp. A capture loads both the
  // plain difference and the difference plus one second, each a single carry
  // chain from registers, and the registered borrow picks one on the way into
  // the handshake's hold register. So the stamp is no later than with a
  // one-cycle subtraction. The one-second offset is registered beside delay,
  // so the two always agree. A newer capture replaces one that is still
  // waiting, because only the latest mark can belong to the frame on the RXC
  // side.
  logic [29:0] borrow_offset;
  logic        pending, send, room;
  logic [1:0]  pending_mark, pending_seconds;
  logic [30:0] difference;
  logic [29:0] borrowed;
  logic [31:0] corrected;

  always_ff @(posedge eth_tx_clk)
    borrow_offset <= NANOSECONDS_PER_SECOND - 30'(FIXED_DELAY) - 30'(rx_latency);

  assign send = pending && room;

  always_ff @(posedge eth_tx_clk) begin
    if (eth_abort)
      pending <= 1'b0;
    else if (captured)
      pending <= 1'b1;
    else if (send)
      pending <= 1'b0;
    if (captured) begin
      pending_mark    <= captured_mark;
      pending_seconds <= captured_time.seconds[1:0];
      difference      <= {1'b0, captured_time.nanoseconds} - 31'(delay);
      borrowed        <= captured_time.nanoseconds + borrow_offset;
    end
  end

  assign corrected = difference[30] ? {pending_seconds - 2'd1, borrowed}
                                    : {pending_seconds, difference[29:0]};

`ifndef SYNTHESIS
  // split correction against the package's own subtraction
  // Power-up state can hold pending with no capture behind it.
  clock_time_t expected;
  /* verilator lint_off PROCASSINIT */
  bit          expected_valid = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge eth_tx_clk)
    if (captured) begin
      expected       <= time_add_nanoseconds(captured_time, -32'(delay));
      expected_valid <= 1'b1;
    end

  always_ff @(posedge eth_tx_clk)
    if (expected_valid && pending && corrected != {expected.seconds[1:0], expected.nanoseconds})
      $error("rx_stamp: stamp %0d.%09d, expected %0d.%09d", corrected[31:30], corrected[29:0],
             expected.seconds[1:0], expected.nanoseconds);
`endif

  logic        returned;
  logic [33:0] returned_stamp;

  cdc_handshake #(.WIDTH(34)) stamp_crossing (
    .src_clk   (eth_tx_clk),
    .src_rst   (eth_abort),
    .src_valid (send),
    .src_ready (room),
    .src_data  ({pending_mark, corrected}),
    .dst_clk   (rxc),
    .dst_rst   (abort),
    .dst_valid (returned),
    .dst_ready (1'b1),
    .dst_data  (returned_stamp)
  );

  // the frame's own stamp, on RXC
  always_ff @(posedge rxc)
    if (abort || frame_start)
      stamp_valid <= 1'b0;
    else if (returned && returned_stamp[33:32] == frame_mark) begin
      stamp_valid <= 1'b1;
      stamp       <= returned_stamp[31:0];
    end

  logic unused;
  assign unused = &{1'b0, captured_time.seconds[47:2]};

endmodule
