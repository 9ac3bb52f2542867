// Host link at the pins: serializer with its own clock, and the sampler of the card's lanes
`timescale 1ps/1fs

// Sends the host's words on eight lanes with a forwarded clock centered in
// each bit. Each lane has its own skew of whole words and a fraction of a
// bit, and every transition moves by a random jitter.
module host_link_tx (
  output logic       clk_p,
  output logic [7:0] data_p
);
  import tb_pkg::*;

  real  ppm = 0.0;
  real  drift_ppm = 0.0;
  real  drift_period_us = 200.0;
  real  jitter_ps = 30.0;
  real  skew_ps [8];
  bit   stopped = 1'b0;
  bit   hold_lanes = 1'b0;   // data lanes keep their level while the clock is stopped
  int   seed = 1;

  logic [31:0] word = '0;
  logic [8:0] value = '0;

  // pending pin changes, sorted by time
  real  change_time [$];
  int   change_lane [$];
  logic change_value [$];

  initial begin
    int skew_words;
    int skew_bits;
    real skew_fraction;
    void'($value$plusargs("link_ppm=%f", ppm));
    void'($value$plusargs("link_drift_ppm=%f", drift_ppm));
    void'($value$plusargs("link_jitter_ps=%f", jitter_ps));
    void'($value$plusargs("seed=%d", seed));
    skew_words = 0;
    skew_fraction = 0.0;
    void'($value$plusargs("link_skew_words=%d", skew_words));
    void'($value$plusargs("link_skew_fraction=%f", skew_fraction));
    skew_bits = 0;
    void'($value$plusargs("link_skew_bits=%d", skew_bits));
    void'($urandom(seed));
    for (int lane = 0; lane < 8; lane++) begin
      automatic int words = $urandom_range(skew_words);
      automatic int fraction = $urandom_range(999);
      skew_ps[lane] = words * 4 * 1666.667 + fraction / 1000.0 * skew_fraction * 1666.667;
      // the card deskews up to three words in all, fraction included
      if (skew_words > 0 && skew_ps[lane] > skew_words * 4 * 1666.667) skew_ps[lane] = skew_words * 4 * 1666.667;
      // whole bit times on top, kept within the three words
      if (skew_bits > 0) begin
        skew_ps[lane] += $urandom_range(skew_bits) * 1666.667;
        if (skew_ps[lane] > 12 * 1666.667) skew_ps[lane] = 12 * 1666.667;
      end
    end
    data_p = '0;
    clk_p = 1'b0;
  end

  function automatic void schedule(int lane, real at, logic bit_value);
    int position = change_time.size();
    while (position > 0 && change_time[position - 1] > at) position--;
    change_time.insert(position, at);
    change_lane.insert(position, lane);
    change_value.insert(position, bit_value);
  endfunction

  // every lane later by whole bit times, as a serializer restarted at another phase
  function automatic void shift_bits(int bits);
    for (int lane = 0; lane < 8; lane++) skew_ps[lane] += bits * 1666.667;
  endfunction

  function automatic real jitter();
    int step = $urandom_range(2000);
    return (step - 1000) / 1000.0 * jitter_ps;
  endfunction

  initial begin
    real bit_time;
    real period;
    longint bit_index;
    #1000;
    bit_time = $realtime;
    bit_index = 0;
    forever begin
      if (change_time.size() != 0 && change_time[0] < bit_time) begin
        if (change_time[0] > $realtime) #(change_time[0] - $realtime);
        // delays round to the 1 fs precision, so allow for that
        while (change_time.size() != 0 && change_time[0] <= $realtime + 0.002) begin
          if (change_lane[0] == 8) clk_p = change_value[0];
          else data_p[change_lane[0]] = change_value[0];
          void'(change_time.pop_front());
          void'(change_lane.pop_front());
          void'(change_value.pop_front());
        end
      end else begin
        if (bit_time > $realtime) #(bit_time - $realtime);
        period = 1.0e6 / 600.0 / (1.0 + (ppm + drift_ppm * $sin(6.283185307 * bit_time / (drift_period_us * 1.0e6))) * 1.0e-6);
        if (bit_index % 4 == 0) word = tb_host_tx_word($realtime);
        for (int lane = 0; lane < 8; lane++) begin
          automatic logic bit_value = word[4 * lane + int'(bit_index % 4)];
          if (bit_value != value[lane] && !(stopped && hold_lanes)) begin
            value[lane] = bit_value;
            schedule(lane, bit_time + skew_ps[lane] + jitter(), bit_value);
          end
        end
        if (!stopped) begin
          value[8] = !value[8];
          schedule(8, bit_time + period / 2.0, value[8]);
        end
        bit_time += period;
        bit_index++;
      end
    end
  end
endmodule

// Samples the card's lanes on both edges of its forwarded clock, and checks
// that the card's data changes stay away from those edges (center aligned).
module host_link_rx (
  input logic       clk_p,
  input logic [7:0] data_p
);
  import tb_pkg::*;

  real last_edge = -1.0;
  real last_data_change = -1.0;
  bit  running = 1'b0;
  int  edges = 0;
  real margin_ps = 500.0;
  int  reported = 0;

  function automatic void check_margin(real between);
    if (edges > 8 && between < margin_ps && reported < 5) begin
      reported++;
      tb_fail($sformatf("card's link data changed %0.0f ps from its forwarded clock edge", between));
    end
  endfunction

  always @(clk_p) begin
    tb_host_rx_bits(int'(data_p), $realtime);
    if (last_data_change >= 0.0) check_margin($realtime - last_data_change);
    last_edge = $realtime;
    running = 1'b1;
    if (edges <= 8) edges++;
  end

  always @(data_p) begin
    if (last_edge >= 0.0) check_margin($realtime - last_edge);
    last_data_change = $realtime;
  end

  initial forever begin
    #20_000;
    if (running && $realtime - last_edge > 20_000.0) begin
      running = 1'b0;
      edges = 0;
      tb_host_rx_clock_lost($realtime);
    end
  end
endmodule
