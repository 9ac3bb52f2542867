// Transmit stamps of one port on their way to the host
//
// Stamps come back from the port's FIFO with the epoch of their send, and a
// stamp of an earlier epoch is dropped as soon as it arrives, whatever the
// arbiter is doing. A stamped send whose first frame never entered the
// transmit FIFO gets a notice from the gather instead, which leaves as a
// stamp packet with status 1. We count the stamps that are committed and not
// yet back for each epoch value, so the gather knows when the FIFO has room
// and the core knows when the last stamp of an old epoch has drained.
module stamp_return
  import antwren_pkg::*;
(
  input  logic           clk,
  input  logic           rst,
  input  logic           flush,
  input  logic           epoch,

  // stamped frames committed by the gather
  input  logic           commit,
  input  logic           commit_epoch,
  output logic           room,
  output logic           stale,

  // stamped sends whose first frame never left
  input  logic           miss_valid,
  output logic           miss_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  stamp_request_t miss,
  /* verilator lint_on UNUSEDSIGNAL */

  // stamps from the port
  input  logic           fifo_valid,
  output logic           fifo_ready,
  input  tx_stamp_t      fifo_stamp,

  // stamp packets for the arbiter
  output logic           out_valid,
  input  logic           out_ready,
  output stamp_record_t  out
);

  localparam int COUNT_BITS = $clog2(STAMP_DEPTH) + 1;

  logic [COUNT_BITS-1:0] count [2];
  logic [COUNT_BITS-1:0] count_next [2];
  logic                  load, fifo_current, miss_current, pop;

  assign load         = !out_valid || out_ready;
  assign fifo_current = fifo_stamp.epoch == epoch;
  assign miss_current = miss.epoch == epoch;

  // stale entries go at once, current ones only into a free output
  assign fifo_ready = fifo_valid && (!fifo_current || flush || load);
  assign miss_ready = miss_valid && (!miss_current || flush || (load && !(fifo_valid && fifo_current)));
  assign pop        = fifo_valid && fifo_ready;

  always_ff @(posedge clk) begin
    if (rst || flush)
      out_valid <= 1'b0;
    else if (fifo_valid && fifo_current && load) begin
      out_valid <= 1'b1;
      out       <= '{queue: fifo_stamp.queue, cookie: fifo_stamp.cookie,
                     status: STAMP_TAKEN, taken: fifo_stamp.taken};
    end else if (miss_valid && miss_current && load) begin
      out_valid <= 1'b1;
      out       <= '{queue: miss.queue, cookie: miss.cookie,
                     status: STAMP_NOT_SENT, taken: '0};
    end else if (out_ready)
      out_valid <= 1'b0;
  end

  // stamps outstanding per epoch value
  // Neither count is cleared by a flush, because the frames already in the
  // transmit FIFO still leave and their stamps still come back to be dropped.
  // A pop is counted a cycle late, so the arbiter's grant logic ends at
  // popped instead of running on through the adders into room and stale.
  // The counts can only be high for that cycle, which keeps room safe and
  // holds stale a cycle longer.
  logic popped, popped_epoch;

  always_ff @(posedge clk) begin
    popped       <= pop && !rst;
    popped_epoch <= fifo_stamp.epoch;
  end

  always_comb
    for (int e = 0; e < 2; e++)
      count_next[e] = count[e] + COUNT_BITS'(commit && commit_epoch == e[0])
                               - COUNT_BITS'(popped && popped_epoch == e[0]);

  // total outstanding, and room for one more stamp after this cycle's commit
  logic [COUNT_BITS:0] outstanding;

  always_ff @(posedge clk)
    if (rst) begin
      count[0]    <= '0;
      count[1]    <= '0;
      outstanding <= '0;
      room        <= 1'b1;
      stale       <= 1'b0;
    end else begin
      count       <= count_next;
      outstanding <= outstanding + (COUNT_BITS + 1)'(commit) - (COUNT_BITS + 1)'(popped);
      room        <= outstanding + (COUNT_BITS + 1)'(commit) < (COUNT_BITS + 1)'(STAMP_DEPTH);
      stale       <= count_next[!epoch] != '0;
    end

`ifndef SYNTHESIS
  // The room flag is a cycle late, which is safe only because the gather
  // needs far more than two cycles between two commits.
  logic epoch_seen;

  always_ff @(posedge clk) begin
    epoch_seen <= epoch;
    if (!rst) begin
      if (32'(count[0]) + 32'(count[1]) > STAMP_DEPTH)
        $error("stamp_return: %0d stamps outstanding for a FIFO of %0d",
               32'(count[0]) + 32'(count[1]), STAMP_DEPTH);
      if (32'(outstanding) != 32'(count[0]) + 32'(count[1]))
        $error("stamp_return: total %0d against counts %0d and %0d", outstanding, count[0], count[1]);
      if (room && 32'(outstanding) >= STAMP_DEPTH)
        $error("stamp_return: room shown with %0d stamps outstanding", outstanding);
      if (popped && count[popped_epoch] == '0)
        $error("stamp_return: stamp of epoch %0b with none committed", popped_epoch);
      if (epoch != epoch_seen && count[epoch] != '0)
        $error("stamp_return: epoch %0b begins with %0d of its stamps still outstanding",
               epoch, count[epoch]);
    end
  end
`endif

endmodule
