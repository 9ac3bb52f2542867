// Simple dual-port block RAM of the link, DP16KD with its output register
//
// Port A writes and port B reads, both on one clock. A read is taken into
// the block RAM's core register with read high and then into its output
// register with advance high, so read_data shows the word two cycles after
// its address. Yosys maps behavioural memories without the output register, and
// the core register alone gives 4.26 ns of clock-to-output in nextpnr's
// model against 0.70 ns through the output register, so the link
// instantiates the block RAMs itself. The block width is the narrowest of 9,
// 18 and 36 bits that the depth allows with the fewest blocks.
module link_ram #(
  parameter int ADDRESS_BITS = 9,
  parameter int WIDTH        = 36
) (
  input  logic                    clk,

  input  logic                    write,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [WIDTH-1:0]        write_data,

  input  logic                    read,
  input  logic                    advance,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [WIDTH-1:0]        read_data
);

  function automatic int blocks_of(int bits);
    return (WIDTH + bits - 1) / bits;
  endfunction

  localparam int BITS =
    ADDRESS_BITS <= 9  && blocks_of(36) < blocks_of(18) ? 36 :
    ADDRESS_BITS <= 10 && blocks_of(18) < blocks_of(9)  ? 18 : 9;
  localparam int BLOCKS = blocks_of(BITS);
  localparam int SHIFT  = BITS == 36 ? 5 : BITS == 18 ? 4 : 3;

  if (ADDRESS_BITS > 11) begin : g_depth_check
    $error("link_ram: at most 2,048 words");
  end

  // The pad bits of the last block and the unused half of the narrow
  // widths' pins are never read.
  logic [BLOCKS*BITS-1:0] data_in;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BLOCKS*BITS-1:0] data_out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [13:0]            address_a, address_b;

  assign data_in   = (BLOCKS*BITS)'(write_data);
  assign read_data = data_out[WIDTH-1:0];

  // The byte enables of the 18- and 36-bit widths sit in the low address
  // bits of the write port and are all set.
  assign address_a = 14'(write_address) << SHIFT | (BITS == 36 ? 14'hF : BITS == 18 ? 14'h3 : 14'h0);
  assign address_b = 14'(read_address) << SHIFT;

  for (genvar block = 0; block < BLOCKS; block++) begin : g_block
    logic [17:0] in_a, in_b;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [17:0] out_a, out_b;
    /* verilator lint_on UNUSEDSIGNAL */

    if (BITS == 36) begin : g_wide
      assign {in_b, in_a} = data_in[block*36 +: 36];
      assign data_out[block*36 +: 36] = {out_b, out_a};
    end else begin : g_narrow
      assign in_a = 18'(data_in[block*BITS +: BITS]);
      assign in_b = '0;
      assign data_out[block*BITS +: BITS] = out_b[BITS-1:0];
    end

    // Port A's output register is in use only at 36 bits, where it may carry
    // the low half of the read word, so its enable follows port B's.
    DP16KD #(
      .DATA_WIDTH_A (BITS),
      .DATA_WIDTH_B (BITS),
      .REGMODE_A    (BITS == 36 ? "OUTREG" : "NOREG"),
      .REGMODE_B    ("OUTREG"),
      .RESETMODE    ("SYNC"),
      .CSDECODE_A   ("0b000"),
      .CSDECODE_B   ("0b000"),
      .WRITEMODE_A  ("NORMAL"),
      .WRITEMODE_B  ("NORMAL"),
      .GSR          ("DISABLED")
    ) memory (
      .DIA17 (in_a[17]), .DIA16 (in_a[16]), .DIA15 (in_a[15]), .DIA14 (in_a[14]), .DIA13 (in_a[13]), .DIA12 (in_a[12]),
      .DIA11 (in_a[11]), .DIA10 (in_a[10]), .DIA9  (in_a[9]),  .DIA8  (in_a[8]),  .DIA7  (in_a[7]),  .DIA6  (in_a[6]),
      .DIA5  (in_a[5]),  .DIA4  (in_a[4]),  .DIA3  (in_a[3]),  .DIA2  (in_a[2]),  .DIA1  (in_a[1]),  .DIA0  (in_a[0]),
      .ADA13 (address_a[13]), .ADA12 (address_a[12]), .ADA11 (address_a[11]), .ADA10 (address_a[10]),
      .ADA9  (address_a[9]),  .ADA8  (address_a[8]),  .ADA7  (address_a[7]),  .ADA6  (address_a[6]),
      .ADA5  (address_a[5]),  .ADA4  (address_a[4]),  .ADA3  (address_a[3]),  .ADA2  (address_a[2]),
      .ADA1  (address_a[1]),  .ADA0  (address_a[0]),
      .CEA   (write),
      .OCEA  (BITS == 36 ? advance : 1'b1),
      .CLKA  (clk),
      .WEA   (write),
      .RSTA  (1'b0),
      .CSA2  (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
      .DOA17 (out_a[17]), .DOA16 (out_a[16]), .DOA15 (out_a[15]), .DOA14 (out_a[14]), .DOA13 (out_a[13]), .DOA12 (out_a[12]),
      .DOA11 (out_a[11]), .DOA10 (out_a[10]), .DOA9  (out_a[9]),  .DOA8  (out_a[8]),  .DOA7  (out_a[7]),  .DOA6  (out_a[6]),
      .DOA5  (out_a[5]),  .DOA4  (out_a[4]),  .DOA3  (out_a[3]),  .DOA2  (out_a[2]),  .DOA1  (out_a[1]),  .DOA0  (out_a[0]),
      .DIB17 (in_b[17]), .DIB16 (in_b[16]), .DIB15 (in_b[15]), .DIB14 (in_b[14]), .DIB13 (in_b[13]), .DIB12 (in_b[12]),
      .DIB11 (in_b[11]), .DIB10 (in_b[10]), .DIB9  (in_b[9]),  .DIB8  (in_b[8]),  .DIB7  (in_b[7]),  .DIB6  (in_b[6]),
      .DIB5  (in_b[5]),  .DIB4  (in_b[4]),  .DIB3  (in_b[3]),  .DIB2  (in_b[2]),  .DIB1  (in_b[1]),  .DIB0  (in_b[0]),
      .ADB13 (address_b[13]), .ADB12 (address_b[12]), .ADB11 (address_b[11]), .ADB10 (address_b[10]),
      .ADB9  (address_b[9]),  .ADB8  (address_b[8]),  .ADB7  (address_b[7]),  .ADB6  (address_b[6]),
      .ADB5  (address_b[5]),  .ADB4  (address_b[4]),  .ADB3  (address_b[3]),  .ADB2  (address_b[2]),
      .ADB1  (address_b[1]),  .ADB0  (address_b[0]),
      .CEB   (read),
      .OCEB  (advance),
      .CLKB  (clk),
      .WEB   (1'b0),
      .RSTB  (1'b0),
      .CSB2  (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
      .DOB17 (out_b[17]), .DOB16 (out_b[16]), .DOB15 (out_b[15]), .DOB14 (out_b[14]), .DOB13 (out_b[13]), .DOB12 (out_b[12]),
      .DOB11 (out_b[11]), .DOB10 (out_b[10]), .DOB9  (out_b[9]),  .DOB8  (out_b[8]),  .DOB7  (out_b[7]),  .DOB6  (out_b[6]),
      .DOB5  (out_b[5]),  .DOB4  (out_b[4]),  .DOB3  (out_b[3]),  .DOB2  (out_b[2]),  .DOB1  (out_b[1]),  .DOB0  (out_b[0])
    );
  end

endmodule

// Yosys's ECP5 black boxes for read_slang (cells_bb.v) leave the block RAM
// out, so synthesis takes this one. Simulation reads the model in sim/ecp5.
`ifdef SYNTHESIS
(* blackbox *)
module DP16KD #(
  parameter int DATA_WIDTH_A = 18,
  parameter int DATA_WIDTH_B = 18,
  parameter     REGMODE_A    = "NOREG",
  parameter     REGMODE_B    = "NOREG",
  parameter     RESETMODE    = "SYNC",
  parameter     CSDECODE_A   = "0b000",
  parameter     CSDECODE_B   = "0b000",
  parameter     WRITEMODE_A  = "NORMAL",
  parameter     WRITEMODE_B  = "NORMAL",
  parameter     GSR          = "ENABLED"
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
endmodule
`endif
