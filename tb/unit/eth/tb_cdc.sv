// Pulse and handshake crossings on unrelated clocks, with one-sided resets
`timescale 1ps/1ps
module tb_cdc #(
  parameter bit REGISTERED_HOLD = 1'b0
);

  int src_period = 8000;
  int dst_period = 10671;
  int seed       = 1;
  int errors     = 0;

  logic src_clk = 1'b0, dst_clk = 1'b0;
  logic src_rst = 1'b1, dst_rst = 1'b1;

  initial begin
    void'($value$plusargs("src_period=%d", src_period));
    void'($value$plusargs("dst_period=%d", dst_period));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
  end

  initial forever #(src_period / 2) src_clk = ~src_clk;
  initial forever #(dst_period / 2) dst_clk = ~dst_clk;

  function automatic void fail(string message);
    errors++;
    if (errors < 20)
      $display("%0t ERROR %s", $time, message);
  endfunction

  // pulse: every source pulse arrives once, if spaced by three destination periods
  logic src_pulse = 1'b0, dst_pulse;
  int   pulses_sent = 0, pulses_seen = 0;

  cdc_pulse pulse (.*);

  always @(posedge dst_clk)
    if (dst_pulse) pulses_seen++;

  // handshake: values arrive in order, none twice
  logic        src_valid = 1'b0, src_ready, dst_valid, dst_ready = 1'b0;
  logic [15:0] src_data = '0, dst_data;
  int          next_value = 0, last_seen = -1, values_seen = 0;
  bit          resetting = 1'b0;

  cdc_handshake #(.WIDTH(16), .REGISTERED_HOLD(REGISTERED_HOLD)) handshake (.*);

  always @(posedge src_clk)
    if (src_valid && src_ready) begin
      next_value++;
      src_data <= 16'(next_value);
    end

  always @(negedge src_clk)
    src_valid = ($urandom_range(3) != 0);

  always @(negedge dst_clk)
    dst_ready = ($urandom_range(3) != 0);

  always @(posedge dst_clk)
    if (dst_valid && dst_ready) begin
      values_seen++;
      if (int'(dst_data) <= last_seen)
        fail($sformatf("value %0d after %0d", dst_data, last_seen));
      else if (int'(dst_data) != last_seen + 1 && !resetting)
        fail($sformatf("value %0d skipped to %0d", last_seen + 1, dst_data));
      last_seen = int'(dst_data);
    end

  always @(posedge src_clk)
    if (src_rst && src_ready) fail("src_ready during src_rst");
  always @(posedge dst_clk)
    if (dst_rst && dst_valid) fail("dst_valid during dst_rst");

  task automatic reset_side(bit source, int cycles);
    // Transfers in flight when a reset starts, or during its handshake, may
    // be dropped, so the checks allow it around each reset.
    resetting = 1'b1;
    repeat (10) @(negedge src_clk);
    repeat (10) @(negedge dst_clk);
    if (source) begin
      @(negedge src_clk) src_rst = 1'b1;
      repeat (cycles) @(negedge src_clk);
      src_rst = 1'b0;
    end else begin
      @(negedge dst_clk) dst_rst = 1'b1;
      repeat (cycles) @(negedge dst_clk);
      dst_rst = 1'b0;
    end
    repeat (20) @(negedge src_clk);
    repeat (20) @(negedge dst_clk);
    resetting = 1'b0;
  endtask

  initial begin
    repeat (10) @(negedge dst_clk);
    src_rst = 1'b0;
    dst_rst = 1'b0;
    repeat (10) @(negedge dst_clk);

    fork
      // a reset of the destination drops pulses, so none are sent then
      repeat (2000) begin
        if (!resetting) begin
          @(negedge src_clk) src_pulse = 1'b1;
          pulses_sent++;
          @(negedge src_clk) src_pulse = 1'b0;
        end
        #(3 * dst_period + $urandom_range(4 * dst_period));
      end
      begin
        #(64'd40_000_000);
        reset_side(1'b1, 1);
        #(64'd10_000_000);
        reset_side(1'b0, 1);
        #(64'd10_000_000);
        reset_side(1'b1, 30);
        #(64'd10_000_000);
        reset_side(1'b0, 30);
      end
    join
    repeat (20) @(negedge dst_clk);

    if (pulses_seen != pulses_sent)
      fail($sformatf("%0d pulses sent, %0d seen", pulses_sent, pulses_seen));
    if (values_seen < 1000)
      fail($sformatf("only %0d values crossed", values_seen));
    $display("pulses %0d, values %0d", pulses_seen, values_seen);
    if (errors == 0) $display("PASS tb_cdc");
    else $display("FAIL tb_cdc: %0d errors", errors);
    $finish;
  end

endmodule
