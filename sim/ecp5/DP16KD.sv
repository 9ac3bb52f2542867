// ECP5 DP16KD block RAM, behavioural, for every simulation of the design
//
// Yosys has this cell only as a black box, so the RTL runs, the netlist runs
// in Verilator and the four-state run in Icarus all take this model (the
// last two through tb/netlist/DP16KD.v). It is plain Verilog for Icarus.
//
// We hold the 18 Kbit array as 1024 words of 18 bits: a 9-bit word is one
// half of a word, a 36-bit word (port A writes, port B reads) is two words,
// and the 1-, 2- and 4-bit widths see the 16 data bits only. A read lands in
// the port's core register on CLK with CE, and a write shows on its own port
// as WRITEMODE says. A read of an address that the other port writes in the
// same cycle returns the old data. With REGMODE "OUTREG" the core register
// passes through an output register, loaded on CLK with OCE, so the data
// leaves a cycle later. In the 36-bit mode both halves are read by port B, so
// the model times both output registers on CLKB and OCEB, and stops if OCEA
// differs from OCEB or REGMODE_A from REGMODE_B. Chip select decoding other
// than the tied-off one is not modelled, and the model stops on it.
`timescale 1ps/1fs
module DP16KD (
  input DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input CEA, OCEA, CLKA, WEA, RSTA,
  input CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input CEB, OCEB, CLKB, WEB, RSTB,
  input CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter GSR = "ENABLED";
  parameter INIT_DATA = "STATIC";
  parameter INITVAL_00 = 320'h0;
  parameter INITVAL_01 = 320'h0;
  parameter INITVAL_02 = 320'h0;
  parameter INITVAL_03 = 320'h0;
  parameter INITVAL_04 = 320'h0;
  parameter INITVAL_05 = 320'h0;
  parameter INITVAL_06 = 320'h0;
  parameter INITVAL_07 = 320'h0;
  parameter INITVAL_08 = 320'h0;
  parameter INITVAL_09 = 320'h0;
  parameter INITVAL_0A = 320'h0;
  parameter INITVAL_0B = 320'h0;
  parameter INITVAL_0C = 320'h0;
  parameter INITVAL_0D = 320'h0;
  parameter INITVAL_0E = 320'h0;
  parameter INITVAL_0F = 320'h0;
  parameter INITVAL_10 = 320'h0;
  parameter INITVAL_11 = 320'h0;
  parameter INITVAL_12 = 320'h0;
  parameter INITVAL_13 = 320'h0;
  parameter INITVAL_14 = 320'h0;
  parameter INITVAL_15 = 320'h0;
  parameter INITVAL_16 = 320'h0;
  parameter INITVAL_17 = 320'h0;
  parameter INITVAL_18 = 320'h0;
  parameter INITVAL_19 = 320'h0;
  parameter INITVAL_1A = 320'h0;
  parameter INITVAL_1B = 320'h0;
  parameter INITVAL_1C = 320'h0;
  parameter INITVAL_1D = 320'h0;
  parameter INITVAL_1E = 320'h0;
  parameter INITVAL_1F = 320'h0;
  parameter INITVAL_20 = 320'h0;
  parameter INITVAL_21 = 320'h0;
  parameter INITVAL_22 = 320'h0;
  parameter INITVAL_23 = 320'h0;
  parameter INITVAL_24 = 320'h0;
  parameter INITVAL_25 = 320'h0;
  parameter INITVAL_26 = 320'h0;
  parameter INITVAL_27 = 320'h0;
  parameter INITVAL_28 = 320'h0;
  parameter INITVAL_29 = 320'h0;
  parameter INITVAL_2A = 320'h0;
  parameter INITVAL_2B = 320'h0;
  parameter INITVAL_2C = 320'h0;
  parameter INITVAL_2D = 320'h0;
  parameter INITVAL_2E = 320'h0;
  parameter INITVAL_2F = 320'h0;
  parameter INITVAL_30 = 320'h0;
  parameter INITVAL_31 = 320'h0;
  parameter INITVAL_32 = 320'h0;
  parameter INITVAL_33 = 320'h0;
  parameter INITVAL_34 = 320'h0;
  parameter INITVAL_35 = 320'h0;
  parameter INITVAL_36 = 320'h0;
  parameter INITVAL_37 = 320'h0;
  parameter INITVAL_38 = 320'h0;
  parameter INITVAL_39 = 320'h0;
  parameter INITVAL_3A = 320'h0;
  parameter INITVAL_3B = 320'h0;
  parameter INITVAL_3C = 320'h0;
  parameter INITVAL_3D = 320'h0;
  parameter INITVAL_3E = 320'h0;
  parameter INITVAL_3F = 320'h0;

  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire        clock_a = CLKAMUX == "INV" ? !CLKA : CLKA;
  wire        clock_b = CLKBMUX == "INV" ? !CLKB : CLKB;
  wire        select_a = {CSA2, CSA1, CSA0} == 3'b000;
  wire        select_b = {CSB2, CSB1, CSB0} == 3'b000;

  reg  [17:0] memory [0:1023];
  reg  [17:0] out_a = 18'b0;
  reg  [17:0] out_b = 18'b0;
  reg  [17:0] out_low = 18'b0;

  // output registers
  reg  [17:0] held_a = 18'b0;
  reg  [17:0] held_b = 18'b0;
  reg  [17:0] held_low = 18'b0;
  wire        read_36 = DATA_WIDTH_B == 36;
  wire        outreg_a = REGMODE_A == "OUTREG";
  wire        outreg_b = REGMODE_B == "OUTREG";

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} =
    read_36 ? (outreg_b ? held_low : out_low) : (outreg_a ? held_a : out_a);
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} =
    outreg_b ? held_b : out_b;

  // Each INITVAL holds sixteen 18-bit words, one in every 20 bits.
  reg [20479:0] contents;
  integer word;
  initial begin
    contents = {INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
                INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
                INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
                INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
                INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
                INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
                INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
                INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};
    for (word = 0; word < 1024; word = word + 1) memory[word] = contents[word * 20 +: 18];
    if (REGMODE_A != "NOREG" && REGMODE_A != "OUTREG" || REGMODE_B != "NOREG" && REGMODE_B != "OUTREG") begin
      $display("DP16KD %m: REGMODE must be \"NOREG\" or \"OUTREG\"");
      $finish(1);
    end
    if (DATA_WIDTH_B == 36 && REGMODE_A != REGMODE_B) begin
      $display("DP16KD %m: a 36-bit read needs REGMODE_A and REGMODE_B alike");
      $finish(1);
    end
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000") begin
      $display("DP16KD %m: only CSDECODE \"0b000\" is modelled");
      $finish(1);
    end
    if (DATA_WIDTH_B == 36 && DATA_WIDTH_A != 36 || DATA_WIDTH_A == 36 && DATA_WIDTH_B != 36) begin
      $display("DP16KD %m: a 36-bit port needs the other at 36 bits too");
      $finish(1);
    end
  end

  // physical bit of data bit p of a 1-, 2- or 4-bit word, skipping parity bit 8
  function integer data_bit(input integer p);
    data_bit = p < 8 ? p : p + 1;
  endfunction

  // the bits of word (address >> 4) that a port of this width reaches
  function [17:0] reach(input integer width, input [13:0] address);
    integer i;
    begin
      reach = 18'b0;
      case (width)
        18, 36:  reach = 18'h3FFFF;
        9:       reach = address[3] ? 18'h3FE00 : 18'h001FF;
        default: for (i = 0; i < width; i = i + 1)
                   reach[data_bit((address[3:0] & ~(width - 1)) + i)] = 1'b1;
      endcase
    end
  endfunction

  // narrow data placed on, and taken from, the bits it reaches
  function [17:0] spread(input [17:0] mask, input [17:0] narrow);
    integer i, n;
    begin
      spread = 18'b0;
      n = 0;
      for (i = 0; i < 18; i = i + 1)
        if (mask[i]) begin
          spread[i] = narrow[n];
          n = n + 1;
        end
    end
  endfunction

  function [17:0] gather_bits(input [17:0] mask, input [17:0] wide);
    integer i, n;
    begin
      gather_bits = 18'b0;
      n = 0;
      for (i = 0; i < 18; i = i + 1)
        if (mask[i]) begin
          gather_bits[n] = wide[i];
          n = n + 1;
        end
    end
  endfunction

  // write enables per bit: byte enables on the low address bits at 18 and 36
  function [17:0] enables(input integer width, input [13:0] address, input integer half);
    begin
      if (width == 18) enables = {{9{address[1]}}, {9{address[0]}}};
      else if (width == 36) enables = half ? {{9{address[3]}}, {9{address[2]}}} : {{9{address[1]}}, {9{address[0]}}};
      else enables = reach(width, address);
    end
  endfunction

  // Only an ASYNC reset mode makes RST an edge of the port's process.
  wire async_reset_a = RESETMODE == "ASYNC" && RSTA;
  wire async_reset_b = RESETMODE == "ASYNC" && RSTB;

  // port A: the write port of a 36-bit pair
  reg [17:0] old_a, new_a, old_a_high, mask_a;
  integer    word_a;
  always @(posedge clock_a or posedge async_reset_a) begin
    if (async_reset_a || RSTA && RESETMODE == "SYNC") begin
      out_a <= 18'b0;
    end else if (CEA && select_a) begin
      if (DATA_WIDTH_A == 36) begin
        word_a = {address_a[13:5], 1'b0};
        old_a = memory[word_a];
        old_a_high = memory[word_a + 1];
        mask_a = enables(36, address_a, 0);
        if (WEA) memory[word_a] <= (old_a & ~mask_a) | (data_a & mask_a);
        mask_a = enables(36, address_a, 1);
        if (WEA) memory[word_a + 1] <= (old_a_high & ~mask_a) | (data_b & mask_a);
      end else begin
        word_a = address_a[13:4];
        old_a = memory[word_a];
        mask_a = reach(DATA_WIDTH_A, address_a);
        if (WEA) begin
          new_a = (old_a & ~(mask_a & enables(DATA_WIDTH_A, address_a, 0))) |
                  (spread(mask_a, data_a) & mask_a & enables(DATA_WIDTH_A, address_a, 0));
          memory[word_a] <= new_a;
          if (WRITEMODE_A == "WRITETHROUGH") out_a <= gather_bits(mask_a, new_a);
          else if (WRITEMODE_A == "READBEFOREWRITE") out_a <= gather_bits(mask_a, old_a);
        end else
          out_a <= gather_bits(mask_a, old_a);
      end
    end
  end

  // port B: the read port of a 36-bit pair, whose low half leaves on DOA
  reg [17:0] old_b, new_b, mask_b;
  integer    word_b;
  always @(posedge clock_b or posedge async_reset_b) begin
    if (async_reset_b || RSTB && RESETMODE == "SYNC") begin
      out_b <= 18'b0;
      out_low <= 18'b0;
    end else if (CEB && select_b) begin
      if (DATA_WIDTH_B == 36) begin
        word_b = {address_b[13:5], 1'b0};
        out_low <= memory[word_b];
        out_b <= memory[word_b + 1];
      end else begin
        word_b = address_b[13:4];
        old_b = memory[word_b];
        mask_b = reach(DATA_WIDTH_B, address_b);
        if (WEB) begin
          new_b = (old_b & ~(mask_b & enables(DATA_WIDTH_B, address_b, 0))) |
                  (spread(mask_b, data_b) & mask_b & enables(DATA_WIDTH_B, address_b, 0));
          memory[word_b] <= new_b;
          if (WRITEMODE_B == "WRITETHROUGH") out_b <= gather_bits(mask_b, new_b);
          else if (WRITEMODE_B == "READBEFOREWRITE") out_b <= gather_bits(mask_b, old_b);
        end else
          out_b <= gather_bits(mask_b, old_b);
      end
    end
  end

  // output registers, reset with the core registers
  always @(posedge clock_a or posedge async_reset_a)
    if (async_reset_a || RSTA && RESETMODE == "SYNC")
      held_a <= 18'b0;
    else if (OCEA)
      held_a <= out_a;

  always @(posedge clock_b or posedge async_reset_b)
    if (async_reset_b || RSTB && RESETMODE == "SYNC") begin
      held_b <= 18'b0;
      held_low <= 18'b0;
    end else begin
      if (read_36 && outreg_b && OCEA !== OCEB) begin
        $display("DP16KD %m: a 36-bit read with output registers needs OCEA and OCEB alike");
        $finish(1);
      end
      if (OCEB) begin
        held_b <= out_b;
        held_low <= out_low;
      end
    end
endmodule
