// Read-modify-write pipeline of the statistics counters in one block RAM
//
// Each cycle takes at most one update, which adds its amount to one 32-bit
// counter. Stage 1 has the counter's old value from the RAM, or from a newer
// update of the same counter still in the pipeline, stage 2 adds, and stage 3
// holds the new value and writes it back. Every update therefore sees all
// the updates before it, even of one counter in consecutive cycles.
module counter_pipe #(
  parameter int INDEX_BITS  = 7,
  parameter int AMOUNT_BITS = 19
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   update_valid,
  input  logic [INDEX_BITS-1:0]  update_index,
  input  logic [AMOUNT_BITS-1:0] update_amount,
  input  logic                   update_clear,

  output logic                   result_valid,
  output logic [INDEX_BITS-1:0]  result_index,
  output logic [31:0]            result_value
);

  (* no_rw_check, ram_style = "block" *) logic [31:0] mem [2**INDEX_BITS];

  // stage 1, old value
  logic                   s1_valid;
  logic [INDEX_BITS-1:0]  s1_index;
  logic [AMOUNT_BITS-1:0] s1_amount;
  logic                   s1_clear;
  logic [31:0]            s1_ram;

  always_ff @(posedge clk) begin
    s1_valid  <= update_valid && !rst;
    s1_index  <= update_index;
    s1_amount <= update_amount;
    s1_clear  <= update_clear;
    s1_ram    <= mem[update_index];
  end

  // The RAM read of stage 1 misses the updates in stages 2 and 3 and the one
  // written at the same edge as the read, whose read data is undefined. Each
  // of these is taken from the pipeline instead, the newest first.
  logic                   s2_valid;
  logic [INDEX_BITS-1:0]  s2_index;
  logic [AMOUNT_BITS-1:0] s2_amount;
  logic [31:0]            s2_old;
  logic [31:0]            s2_sum;

  logic                   written_valid;
  logic [INDEX_BITS-1:0]  written_index;
  logic [31:0]            written_value;

  logic [31:0]            s1_old;

  always_comb begin
    if (s2_valid && s2_index == s1_index)
      s1_old = s2_sum;
    else if (result_valid && result_index == s1_index)
      s1_old = result_value;
    else if (written_valid && written_index == s1_index)
      s1_old = written_value;
    else if (s1_clear)
      s1_old = '0;
    else
      s1_old = s1_ram;
  end

  always_ff @(posedge clk) begin
    s2_valid  <= s1_valid && !rst;
    s2_index  <= s1_index;
    s2_amount <= s1_amount;
    s2_old    <= s1_old;
  end

  // stage 2, add
  assign s2_sum = s2_old + 32'(s2_amount);

  // stage 3, write back
  always_ff @(posedge clk) begin
    result_valid <= s2_valid && !rst;
    result_index <= s2_index;
    result_value <= s2_sum;
  end

  always_ff @(posedge clk)
    if (result_valid)
      mem[result_index] <= result_value;

  always_ff @(posedge clk) begin
    written_valid <= result_valid && !rst;
    written_index <= result_index;
    written_value <= result_value;
  end

endmodule
