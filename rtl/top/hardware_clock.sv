// IEEE 1588 hardware clock on eth_tx_clk, with its register crossing from core_clk
//
// The time is 48-bit seconds, 30-bit nanoseconds and a 32-bit fraction, and
// every cycle adds the increment (whole nanoseconds in [31:28], 2^-28 ns
// below). The fraction is kept one cycle ahead, so the nanoseconds to add in
// a cycle are a register, and a zone flag says a cycle ahead that the
// nanoseconds are within 64 of 10^9, so the wrap needs only a 6-bit sum.
// The register block sends one command at a time over a handshake (capture,
// set, step, increment or a latency) and waits for the answer, which for a
// capture carries the time of the cycle in which the command was taken and
// for a set or step comes after its landing cycle.
module hardware_clock
  import antwren_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        command_valid,
  output logic        command_ready,
  input  logic [2:0]  command_kind,
  input  logic [77:0] command_value,
  output logic        answer_valid,
  output logic [109:0] answer_time,

  input  logic        eth_tx_clk,
  input  logic        eth_tx_rst,
  output clock_time_t time_now,
  output logic [3:0][15:0] rx_latency,
  output logic [3:0][15:0] tx_latency
);

  localparam logic [2:0] COMMAND_SET        = 3'd1;
  localparam logic [2:0] COMMAND_STEP       = 3'd2;
  localparam logic [2:0] COMMAND_INCREMENT  = 3'd3;
  localparam logic [2:0] COMMAND_RX_LATENCY = 3'd4;
  localparam logic [2:0] COMMAND_TX_LATENCY = 3'd5;

  localparam logic signed [32:0] BILLION = 33'sd1_000_000_000;
  localparam logic [23:0] ZONE = 24'd15_624_999;  // (10^9 - 64) / 64

  // commands in
  logic [80:0] command;
  logic        command_seen, command_take;

  cdc_handshake #(.WIDTH(81)) command_crossing (
    .src_clk   (core_clk),
    .src_rst   (core_rst),
    .src_valid (command_valid),
    .src_ready (command_ready),
    .src_data  ({command_kind, command_value}),
    .dst_clk   (eth_tx_clk),
    .dst_rst   (eth_tx_rst),
    .dst_valid (command_seen),
    .dst_ready (command_take),
    .dst_data  (command)
  );

  // answers out
  logic        answer_send, answer_room;
  logic [47:0] seconds;
  logic [29:0] nanoseconds;
  logic [31:0] fraction;

  cdc_handshake #(.WIDTH(110), .REGISTERED_HOLD(1'b1)) answer_crossing (
    .src_clk   (eth_tx_clk),
    .src_rst   (eth_tx_rst),
    .src_valid (answer_send),
    .src_ready (answer_room),
    .src_data  ({seconds, nanoseconds, fraction}),
    .dst_clk   (core_clk),
    .dst_rst   (core_rst),
    .dst_valid (answer_valid),
    .dst_ready (1'b1),
    .dst_data  (answer_time)
  );

  // command sequence
  // A capture, an increment or a latency is answered at once, and a set or
  // step after its landing cycle.
  typedef enum logic [2:0] {IDLE, PREPARE, PREPARE_STEP, LAND, ANSWER} state_t;

  state_t      state;
  logic [2:0]  kind;
  logic [77:0] value;
  logic        carry, step_carry, step_ready;
  logic        landing_set, landing_step;

  // A step lands only in a cycle whose fraction carry is the one its
  // operands were summed with, and only after a cycle that summed them
  // without a wrap (step_ready). Taking the carry that is more common waits
  // two cycles at most, and a wrap adds one.
  assign command_take = state == IDLE;
  assign landing_set  = state == LAND && kind == COMMAND_SET;
  assign landing_step = state == LAND && kind == COMMAND_STEP && carry == step_carry && step_ready;

  always_ff @(posedge eth_tx_clk)
    if (eth_tx_rst) begin
      state       <= IDLE;
      answer_send <= 1'b0;
    end else begin
      answer_send <= 1'b0;
      unique case (state)
        IDLE:
          if (command_seen) begin
            kind  <= command[80:78];
            value <= command[77:0];
            if (command[80:78] == COMMAND_SET || command[80:78] == COMMAND_STEP)
              state <= PREPARE;
            else
              state <= ANSWER;
          end
        PREPARE:
          if (kind == COMMAND_STEP)
            state <= PREPARE_STEP;
          else
            state <= LAND;
        PREPARE_STEP: state <= LAND;
        LAND:
          if (landing_set || landing_step)
            state <= ANSWER;
        ANSWER: begin
          answer_send <= 1'b1;
          state       <= IDLE;
        end
        default:      state <= IDLE;
      endcase
    end

  // increment and latencies
  logic [3:0]  increment_whole;
  logic [27:0] increment_fraction;

  always_ff @(posedge eth_tx_clk)
    if (eth_tx_rst) begin
      increment_whole    <= 4'd8;
      increment_fraction <= '0;
      rx_latency         <= '0;
      tx_latency         <= '0;
    end else if (state == ANSWER) begin
      if (kind == COMMAND_INCREMENT)
        {increment_whole, increment_fraction} <= value[31:0];
      if (kind == COMMAND_RX_LATENCY)
        rx_latency[value[17:16]] <= value[15:0];
      if (kind == COMMAND_TX_LATENCY)
        tx_latency[value[17:16]] <= value[15:0];
    end

  // set and step operands
  // A step landing at the end of cycle n gives nanoseconds(n) + step +
  // add(n). The sums are formed a cycle early from nanoseconds(n - 1), which
  // is nanoseconds(n) less add(n - 1) when cycle n - 1 does not wrap. So the
  // operands hold the step, two whole increments and the landing carry, and
  // the sums take carry(n - 1) as their carry in. Each operand has a second
  // form for the sum that crosses the second, and two more that tell whether
  // the result lies in the zone.
  logic               set_zone;
  logic               step_back;
  logic signed [32:0] step_operand, step_other, zone_operand, zone_other;

  always_ff @(posedge eth_tx_clk) begin
    if (state == PREPARE) begin
      set_zone     <= value[29:6] == ZONE;
      step_back    <= value[31];
      step_carry   <= increment_fraction[27];
      step_operand <= 33'(signed'(value[31:0])) + 33'({increment_whole, 1'b0}) + 33'(increment_fraction[27]);
    end
    if (state == PREPARE_STEP) begin
      step_other   <= step_back ? step_operand + BILLION : step_operand - BILLION;
      zone_operand <= step_operand - BILLION + 33'sd64;
      zone_other   <= step_back ? step_operand + 33'sd64 : step_operand - 2 * BILLION + 33'sd64;
    end
  end

  // time
  logic [31:0] fraction_ahead;
  logic [4:0]  add;
  logic        zone;

  logic [32:0] fraction_sum;
  logic [6:0]  low_sum;
  logic        wrap;

  assign fraction_sum = {1'b0, fraction_ahead} + {1'b0, increment_fraction, 4'b0000};
  assign low_sum      = {1'b0, nanoseconds[5:0]} + {2'b00, add};
  assign wrap         = zone && low_sum[6];

  // step sums, a cycle ahead of the landing
  // The carry goes in below a set bit, so that each sum is one adder.
  function automatic logic signed [32:0] sum_with_carry(logic signed [32:0] left, logic signed [32:0] right,
                                                       logic carry_in);
    return 33'(({left, 1'b1} + {right, carry_in}) >> 1);
  endfunction

  logic signed [32:0] nanoseconds_wide;
  logic signed [32:0] step_sum, step_sum_other, zone_sum, zone_sum_other;
  logic               crosses;
  logic [29:0]        step_nanoseconds;
  logic               step_crosses, step_zone;
  logic               unused;

  // only the signs of the zone sums are wanted
  assign unused = &{1'b0, step_sum[31:30], step_sum_other[31:30], zone_sum[31:0], zone_sum_other[31:0]};

  assign nanoseconds_wide = signed'({3'b000, nanoseconds});
  assign step_sum         = sum_with_carry(nanoseconds_wide, step_operand, carry);
  assign step_sum_other   = sum_with_carry(nanoseconds_wide, step_other, carry);
  assign zone_sum         = sum_with_carry(nanoseconds_wide, zone_operand, carry);
  assign zone_sum_other   = sum_with_carry(nanoseconds_wide, zone_other, carry);
  assign crosses          = step_back ? step_sum[32] : !step_sum_other[32];

  always_ff @(posedge eth_tx_clk) begin
    step_nanoseconds <= crosses ? step_sum_other[29:0] : step_sum[29:0];
    step_crosses     <= crosses;
    step_zone        <= crosses ? !zone_sum_other[32] : !zone_sum[32];
    step_ready       <= state == LAND && kind == COMMAND_STEP && !wrap;
  end

  always_ff @(posedge eth_tx_clk)
    if (eth_tx_rst) begin
      seconds        <= '0;
      nanoseconds    <= '0;
      fraction       <= '0;
      fraction_ahead <= '0;
      carry          <= 1'b0;
      add            <= 5'd8;
      zone           <= 1'b0;
    end else if (landing_set) begin
      // the fraction restarts at zero, so the first add has no carry
      seconds        <= value[77:30];
      nanoseconds    <= value[29:0];
      fraction       <= '0;
      fraction_ahead <= {increment_fraction, 4'b0000};
      carry          <= 1'b0;
      add            <= {1'b0, increment_whole};
      zone           <= set_zone;
    end else begin
      fraction       <= fraction_ahead;
      fraction_ahead <= fraction_sum[31:0];
      carry          <= fraction_sum[32];
      add            <= {1'b0, increment_whole} + 5'(fraction_sum[32]);

      if (landing_step) begin
        nanoseconds <= step_nanoseconds;
        if (step_crosses)
          seconds <= step_back ? seconds - 1'b1 : seconds + 1'b1;
        zone <= step_zone;
      end else if (wrap) begin
        nanoseconds <= {24'd0, low_sum[5:0]};
        seconds     <= seconds + 1'b1;
        zone        <= 1'b0;
      end else begin
        nanoseconds <= nanoseconds + 30'(add);
        zone        <= zone || (nanoseconds[29:6] == ZONE - 24'd1 && low_sum[6]);
      end
    end

  assign time_now = {seconds, nanoseconds};

`ifndef SYNTHESIS
  // The zone flag stands for a compare of the nanoseconds, and the answer
  // channel is free whenever an answer is due, because commands go one at
  // a time.
  always_ff @(posedge eth_tx_clk)
    if (!eth_tx_rst) begin
      if (zone != (nanoseconds[29:6] == ZONE))
        $error("hardware_clock: zone %0b with nanoseconds %0d", zone, nanoseconds);
      if (nanoseconds >= 30'(BILLION))
        $error("hardware_clock: nanoseconds %0d", nanoseconds);
      if (answer_send && !answer_room)
        $error("hardware_clock: answer while the last one is in flight");
    end
`endif

endmodule
