// Dual-clock FIFO: order, stalls and one-sided resets on unrelated clocks
`timescale 1ps/1ps
module tb_async_fifo #(
  parameter bit OUTPUT_STAGE = 1'b0
);

  localparam int WIDTH      = 24;
  localparam int DEPTH_LOG2 = 4;

  int wr_period = 6400;
  int rd_period = 10300;
  int seed      = 1;
  int errors    = 0;

  logic wr_clk = 1'b0, rd_clk = 1'b0;
  logic wr_rst = 1'b1, rd_rst = 1'b1;
  logic wr_valid = 1'b0, wr_ready, rd_valid, rd_ready = 1'b0;
  logic [WIDTH-1:0] wr_data = '0, rd_data;

  async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .OUTPUT_STAGE(OUTPUT_STAGE)) dut (.*);

  initial begin
    void'($value$plusargs("wr_period=%d", wr_period));
    void'($value$plusargs("rd_period=%d", rd_period));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
  end

  initial forever #(wr_period / 2) wr_clk = ~wr_clk;
  initial forever #(rd_period / 2) rd_clk = ~rd_clk;

  task automatic fail(string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
  endtask

  // writer: {epoch, sequence}, a new epoch each time the write side is held
  logic [7:0]  wr_epoch = 8'd0;
  logic [15:0] wr_seq = 16'd0;
  logic        wr_hold_last = 1'b1;
  bit          writing = 1'b0;
  int          wr_stall = 30;
  int          written = 0;

  always @(posedge wr_clk) begin
    if (wr_valid && wr_ready) begin
      written++;
      wr_seq = wr_seq + 1'b1;
    end
    if (dut.wr_hold && !wr_hold_last) begin
      wr_epoch = wr_epoch + 1'b1;
      wr_seq   = 16'd0;
    end
    wr_hold_last = dut.wr_hold;
    wr_valid <= writing && ($urandom_range(99) >= wr_stall);
    wr_data  <= {wr_epoch, wr_seq};
  end

  // reader
  logic [7:0]  rd_epoch = 8'd0;
  logic [15:0] rd_seq = 16'hFFFF;
  int          rd_stall = 30;
  int          received = 0;
  logic [7:0]  got_epoch;
  logic [15:0] got_seq;

  always @(posedge rd_clk) begin
    if (rd_valid && rd_ready) begin
      received++;
      {got_epoch, got_seq} = rd_data;
      if (got_epoch == rd_epoch && got_seq != rd_seq + 1'b1)
        fail($sformatf("epoch %0d: expected %0d, got %0d", rd_epoch, rd_seq + 1'b1, got_seq));
      else if (got_epoch != rd_epoch && (got_epoch - rd_epoch) >= 8'd128)
        fail($sformatf("old epoch %0d after %0d", got_epoch, rd_epoch));
      else if (got_epoch != rd_epoch && got_seq != 16'd0)
        fail($sformatf("epoch %0d starts at %0d", got_epoch, got_seq));
      rd_epoch = got_epoch;
      rd_seq   = got_seq;
    end
    rd_ready <= ($urandom_range(99) >= rd_stall);
  end

  // no transfer is offered by a side in reset
  always @(posedge wr_clk)
    if (wr_rst && wr_ready) fail("wr_ready during wr_rst");
  always @(posedge rd_clk)
    if (rd_rst && rd_valid) fail("rd_valid during rd_rst");

  // nor once the far side's reset has had time to cross
  int rd_rst_age = 0, wr_rst_age = 0;
  always @(posedge wr_clk) begin
    rd_rst_age = rd_rst ? rd_rst_age + 1 : 0;
    if (rd_rst_age > 4 && wr_ready) fail("wr_ready while rd_rst");
  end
  always @(posedge rd_clk) begin
    wr_rst_age = wr_rst ? wr_rst_age + 1 : 0;
    if (wr_rst_age > 4 && rd_valid) fail("rd_valid while wr_rst");
  end

  // a pointer may jump by more than one Gray step only while the far side is held
  logic [DEPTH_LOG2:0] wr_gray_last = '0, rd_gray_last = '0;

  function automatic int bits_changed(logic [DEPTH_LOG2:0] a, logic [DEPTH_LOG2:0] b);
    int count = 0;
    for (int i = 0; i <= DEPTH_LOG2; i++)
      count += (a[i] !== b[i]);
    return count;
  endfunction

  always @(dut.wr_gray) begin
    if (bits_changed(dut.wr_gray, wr_gray_last) > 1 && !dut.rd_hold)
      fail("write pointer jump seen by a running reader");
    wr_gray_last = dut.wr_gray;
  end

  always @(dut.rd_gray) begin
    if (bits_changed(dut.rd_gray, rd_gray_last) > 1 && !dut.wr_hold)
      fail("read pointer jump seen by a running writer");
    rd_gray_last = dut.rd_gray;
  end

  task automatic pulse_wr_rst(int cycles);
    @(negedge wr_clk) wr_rst = 1'b1;
    repeat (cycles) @(negedge wr_clk);
    wr_rst = 1'b0;
  endtask

  task automatic pulse_rd_rst(int cycles);
    @(negedge rd_clk) rd_rst = 1'b1;
    repeat (cycles) @(negedge rd_clk);
    rd_rst = 1'b0;
  endtask

  task automatic run(int cycles);
    repeat (cycles) @(posedge wr_clk);
  endtask

  initial begin
    repeat (10) @(negedge rd_clk);
    wr_rst = 1'b0;
    rd_rst = 1'b0;
    writing = 1'b1;

    // steady traffic, then reader and writer stalls
    run(2000);
    wr_stall = 0;  rd_stall = 60; run(2000);
    wr_stall = 70; rd_stall = 0;  run(2000);
    wr_stall = 20; rd_stall = 20;

    // each side reset alone, short and long
    pulse_wr_rst(1);  run(500);
    pulse_rd_rst(1);  run(500);
    pulse_wr_rst(40); run(500);
    pulse_rd_rst(40); run(500);

    // a second reset in the tail of the first
    pulse_wr_rst(1); repeat (3) @(posedge wr_clk); pulse_wr_rst(1); run(500);
    pulse_rd_rst(1); repeat (5) @(posedge wr_clk); pulse_wr_rst(1); run(500);
    fork pulse_wr_rst(3); pulse_rd_rst(3); join
    run(1000);

    // drain
    writing = 1'b0;
    rd_stall = 0;
    run(200);
    if (rd_epoch != wr_epoch || rd_seq + 1'b1 != wr_seq)
      fail($sformatf("drain: last read %0d.%0d, last written %0d.%0d",
                     rd_epoch, rd_seq, wr_epoch, wr_seq - 1'b1));
    if (wr_epoch < 6)
      fail($sformatf("only %0d reset episodes seen by the writer", wr_epoch));
    $display("written %0d, received %0d, epochs %0d", written, received, wr_epoch);
    if (errors == 0) $display("PASS tb_async_fifo");
    else $display("FAIL tb_async_fifo: %0d errors", errors);
    $finish;
  end

endmodule
