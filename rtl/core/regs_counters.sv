// Statistics counters: per-counter pending counts in front of the block RAM pipeline
//
// Every event adds to a small pending count of its own counter, so events of
// any number of sources in one cycle are merged there. A scan visits one
// counter per cycle, moves its pending count into counter_pipe and clears it.
// A register read visits its counter in place of the scan and takes the
// pipeline's result, which is the counter with everything pending added.
// After reset the first pass of the scan writes every counter from zero, and
// ready stays low until it has.
module regs_counters (
  input  logic              clk,
  input  logic              rst,
  output logic              ready,

  // reads, value four cycles after the request
  input  logic              read_valid,
  input  logic [6:0]        read_index,
  output logic [31:0]       read_value,

  // card events
  input  logic [3:0]        ev_template_parity,
  input  logic [3:0]        ev_payload_parity,
  input  logic              ev_invalid_descriptor,
  input  logic              ev_refused,
  input  logic              ev_release_error,
  input  logic              ev_crc_error,
  input  logic              ev_replay,
  input  logic              ev_lock_loss,
  input  logic              ev_send_completed,
  input  logic              ev_dropped_packet,

  // transmit events, one set per port
  input  logic [3:0]        ev_tx_frame,
  input  logic [3:0][10:0]  ev_tx_bytes,
  input  logic [3:0]        ev_tx_down_drop,
  input  logic [3:0]        ev_speed_fault,

  // receive events, one set per port
  input  logic [3:0]        ev_rx_valid,
  input  logic [3:0][3:0]   ev_rx_code,
  input  logic [3:0][10:0]  ev_rx_bytes,
  input  logic [3:0]        ev_rx_ipv4_bad,
  input  logic [3:0]        ev_rx_l4_bad,
  input  logic [3:0]        ev_rx_core_link_drop
);

  // counter numbers, address 0x100 + n
  localparam int COUNTERS            = 84;
  localparam int C_TEMPLATE_PARITY   = 0;
  localparam int C_PAYLOAD_PARITY    = 1;
  localparam int C_INVALID           = 2;
  localparam int C_REFUSED           = 3;
  localparam int C_RELEASE_ERRORS    = 4;
  localparam int C_LINK_CRC_ERRORS   = 5;
  localparam int C_LINK_REPLAYS      = 6;
  localparam int C_LOCK_LOSSES       = 7;
  localparam int C_SENDS_COMPLETED   = 8;
  localparam int C_DROPPED_PACKETS   = 9;
  localparam int C_TX_FRAMES         = 16;
  localparam int C_TX_BYTES          = 20;
  localparam int C_TX_DOWN_DROPS     = 24;
  localparam int C_RX_FRAMES         = 32;
  localparam int C_RX_BYTES          = 36;
  localparam int C_RX_FCS_ERRORS     = 40;
  localparam int C_RX_RUNTS          = 44;
  localparam int C_RX_OVERSIZE       = 48;
  localparam int C_RX_CODE_ERRORS    = 52;
  localparam int C_RX_FULL_DROPS     = 56;
  localparam int C_RX_LINK_DROPS     = 60;
  localparam int C_RX_CLOCK_DROPS    = 64;
  localparam int C_RX_IPV4_ERRORS    = 68;
  localparam int C_RX_L4_ERRORS      = 72;
  localparam int C_RX_FALSE_CARRIER  = 76;
  localparam int C_SPEED_FAULTS      = 80;

  // A read takes a visit slot from the scan, and reads are at least two
  // cycles apart, so every counter is visited at least once in any
  // VISIT_GAP cycles.
  localparam int VISIT_GAP   = 2 * COUNTERS;
  localparam int AMOUNT_BITS = 19;

  // largest amount one counter can gain in one cycle
  function automatic int most_per_cycle(input int n);
    if (n == C_TEMPLATE_PARITY || n == C_PAYLOAD_PARITY)
      return 4;
    if ((n >= C_TX_BYTES && n < C_TX_BYTES + 4) || (n >= C_RX_BYTES && n < C_RX_BYTES + 4))
      return 2047;
    if (n >= C_RX_LINK_DROPS && n < C_RX_LINK_DROPS + 4)
      return 2;
    return 1;
  endfunction

  // port events, registered as they arrive from the top edge
  logic [8:0]       rx_event [4];
  logic [3:0]       rx_ipv4_error;
  logic [3:0]       rx_l4_error;
  logic [3:0][10:0] rx_bytes;
  logic [3:0]       tx_frame;
  logic [3:0][10:0] tx_bytes;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      tx_frame[p] <= !rst && ev_tx_frame[p];
      for (int code = 0; code < 9; code++)
        rx_event[p][code] <= !rst && ev_rx_valid[p] && ev_rx_code[p] == 4'(code);
      rx_ipv4_error[p] <= !rst && ev_rx_valid[p] && ev_rx_code[p] == 4'd0 && ev_rx_ipv4_bad[p];
      rx_l4_error[p]   <= !rst && ev_rx_valid[p] && ev_rx_code[p] == 4'd0 && ev_rx_l4_bad[p];
    end
    rx_bytes <= ev_rx_bytes;
    tx_bytes <= ev_tx_bytes;
  end

  // increments
  logic [COUNTERS-1:0][10:0] increment;

  function automatic logic [10:0] ones(input logic [3:0] bits);
    return 11'(bits[0]) + 11'(bits[1]) + 11'(bits[2]) + 11'(bits[3]);
  endfunction

  always_comb begin
    increment = '0;
    increment[C_TEMPLATE_PARITY] = ones(ev_template_parity);
    increment[C_PAYLOAD_PARITY]  = ones(ev_payload_parity);
    increment[C_INVALID]         = 11'(ev_invalid_descriptor);
    increment[C_REFUSED]         = 11'(ev_refused);
    increment[C_RELEASE_ERRORS]  = 11'(ev_release_error);
    increment[C_LINK_CRC_ERRORS] = 11'(ev_crc_error);
    increment[C_LINK_REPLAYS]    = 11'(ev_replay);
    increment[C_LOCK_LOSSES]     = 11'(ev_lock_loss);
    increment[C_SENDS_COMPLETED] = 11'(ev_send_completed);
    increment[C_DROPPED_PACKETS] = 11'(ev_dropped_packet);
    for (int p = 0; p < 4; p++) begin
      increment[C_TX_FRAMES + p]        = 11'(tx_frame[p]);
      increment[C_TX_BYTES + p]         = tx_frame[p] ? tx_bytes[p] : 11'd0;
      increment[C_TX_DOWN_DROPS + p]    = 11'(ev_tx_down_drop[p]);
      increment[C_RX_FRAMES + p]        = 11'(rx_event[p][0]);
      increment[C_RX_BYTES + p]         = rx_event[p][0] ? rx_bytes[p] : 11'd0;
      increment[C_RX_FCS_ERRORS + p]    = 11'(rx_event[p][1]);
      increment[C_RX_RUNTS + p]         = 11'(rx_event[p][2]);
      increment[C_RX_OVERSIZE + p]      = 11'(rx_event[p][3]);
      increment[C_RX_CODE_ERRORS + p]   = 11'(rx_event[p][4]);
      increment[C_RX_FULL_DROPS + p]    = 11'(rx_event[p][5]);
      increment[C_RX_LINK_DROPS + p]    = 11'(rx_event[p][6]) + 11'(ev_rx_core_link_drop[p]);
      increment[C_RX_CLOCK_DROPS + p]   = 11'(rx_event[p][7]);
      increment[C_RX_FALSE_CARRIER + p] = 11'(rx_event[p][8]);
      increment[C_RX_IPV4_ERRORS + p]   = 11'(rx_ipv4_error[p]);
      increment[C_RX_L4_ERRORS + p]     = 11'(rx_l4_error[p]);
      increment[C_SPEED_FAULTS + p]     = 11'(ev_speed_fault[p]);
    end
  end

  // visits
  // The scan steps through every counter number, gaps included, and a read
  // takes its slot without moving it.
  logic       visit_valid;
  logic [6:0] visit_index;
  logic [6:0] scan_index;
  logic       clearing;

  always_ff @(posedge clk) begin
    if (rst) begin
      visit_valid <= 1'b0;
      visit_index <= '0;
      scan_index  <= '0;
      clearing    <= 1'b1;
    end else begin
      visit_valid <= 1'b1;
      if (read_valid) begin
        visit_index <= read_index;
      end else begin
        visit_index <= scan_index;
        scan_index  <= scan_index == 7'(COUNTERS - 1) ? 7'd0 : scan_index + 7'd1;
      end
      if (visit_valid && visit_index == 7'(COUNTERS - 1))
        clearing <= 1'b0;
    end
  end

  assign ready = !clearing;

  // pending counts
  logic [COUNTERS-1:0][AMOUNT_BITS-1:0] pending;

  for (genvar n = 0; n < COUNTERS; n++) begin : g_pending
    localparam int BITS = $clog2(most_per_cycle(n) * VISIT_GAP + 1);

    logic            visited;
    logic [BITS-1:0] count;

    assign visited = visit_valid && visit_index == 7'(n);

    // Written as a load of the increment, so that the clear of the upper bits
    // maps to the flip-flops' synchronous reset and costs no LUT per bit.
    always_ff @(posedge clk) begin
      if (rst)
        count <= '0;
      else if (visited)
        count <= BITS'(increment[n]);
      else
        count <= count + BITS'(increment[n]);
    end

    assign pending[n] = AMOUNT_BITS'(count);

`ifndef SYNTHESIS
    always_ff @(posedge clk)
      if (!rst && (visited ? 0 : int'(count)) + int'(increment[n]) >= 2**BITS)
        $error("regs_counters: pending count of counter %0d overflows %0d bits", n, BITS);
`endif
  end

  logic       result_valid;
  logic [6:0] result_index;

  counter_pipe #(.INDEX_BITS(7), .AMOUNT_BITS(AMOUNT_BITS)) pipe (
    .clk, .rst,
    .update_valid  (visit_valid),
    .update_index  (visit_index),
    .update_amount (pending[visit_index]),
    .update_clear  (clearing),
    .result_valid,
    .result_index,
    .result_value  (read_value)
  );

`ifndef SYNTHESIS
  // The pending widths rest on reads at least two cycles apart, and the read
  // value on the visit being the one the read made.
  logic       read_before;
  logic [3:0] read_age;
  logic [3:0][6:0] read_history;

  always_ff @(posedge clk) begin
    read_before  <= read_valid && !rst;
    read_age     <= rst ? 4'd0 : {read_age[2:0], read_valid};
    read_history <= {read_history[2:0], read_index};
    if (!rst && read_valid && read_before)
      $error("regs_counters: counter reads in consecutive cycles");
    if (!rst && read_valid && clearing)
      $error("regs_counters: counter read before the clearing pass has ended");
    if (!rst && read_age[3] && !(result_valid && result_index == read_history[3]))
      $error("regs_counters: read of counter %0d found %0d in the pipeline", read_history[3], result_index);
  end
`endif

endmodule
