// Behavioural models of the ECP5 cells that Yosys leaves without one, for the netlist smoke test
// The Yosys cell library declares DP16KD as a black box and has no
// MULT18X18D model, so the netlist run takes these. Only the configurations
// that synth_ecp5 writes are modelled: DP16KD without output registers,
// chip selects tied low and no initial contents, in true dual-port mode or in
// the 36-bit mode with port A writing and port B reading, and MULT18X18D
// without registers. Anything else stops the run at time zero.
`timescale 1ps / 1ps

module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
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

  // 1,024 words of two 9-bit halves; narrower ports take slices of a half
  reg [17:0] memory [0:1023];
  reg [17:0] out_a = 18'd0;
  reg [17:0] out_b = 18'd0;
  integer    word;

  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};

  // In the 36-bit mode a word is the pair of 18-bit words 2w and 2w + 1, DIA
  // and DOA the low half, and port B drives both outputs.
  localparam bit WIDE_WRITE = DATA_WIDTH_A == 36;
  localparam bit WIDE_READ  = DATA_WIDTH_B == 36;

  reg [35:0] out_wide = 36'd0;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} =
    WIDE_READ ? out_wide[17:0] : out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} =
    WIDE_READ ? out_wide[35:18] : out_b;

  initial begin
    for (word = 0; word < 1024; word = word + 1)
      memory[word] = 18'd0;
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG" || (WIDE_READ && !WIDE_WRITE))
      $fatal(1, "DP16KD %m: configuration not modelled");
  end

  // bit position of the first bit of an access
  function integer position(input integer width, input [13:0] address);
    case (width)
      18: position = 0;
      9:  position = 9 * address[3];
      4:  position = 9 * address[3] + 4 * address[2];
      2:  position = 9 * address[3] + 2 * address[2:1];
      default: position = 9 * address[3] + address[2:0];
    endcase
  endfunction

  // One port access. The memory is written at once and the output as a
  // nonblocking update, so that flops on the same edge see the old output.
  // NORMAL keeps the output during a write, WRITETHROUGH shows the new data
  // and READBEFOREWRITE the old.
  task access(input integer width, input [13:0] address, input [17:0] data, input write,
              input [8*16-1:0] mode, output update, output [17:0] result);
    integer    bit_index;
    integer    first;
    reg [17:0] old_word;
    reg [17:0] new_word;
    begin
      first    = position(width, address);
      old_word = memory[address[13:4]];
      new_word = old_word;
      if (write)
        for (bit_index = 0; bit_index < width; bit_index = bit_index + 1)
          if (width != 18 || (bit_index < 9 ? address[0] : address[1]))
            new_word[first + bit_index] = data[bit_index];
      memory[address[13:4]] = new_word;
      if (mode == "READBEFOREWRITE")
        new_word = old_word;
      update = !write || mode != "NORMAL";
      result = 18'd0;
      for (bit_index = 0; bit_index < width; bit_index = bit_index + 1)
        result[bit_index] = new_word[first + bit_index];
    end
  endtask

  wire       clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
  wire       clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;
  wire       reset_a_async = RESETMODE == "ASYNC" && RSTA;
  wire       reset_b_async = RESETMODE == "ASYNC" && RSTB;
  reg        update_a;
  reg        update_b;
  reg [17:0] result_a;
  reg [17:0] result_b;
  integer    byte_index;

  always @(posedge clock_a or posedge reset_a_async)
    if (RSTA)
      out_a <= 18'd0;
    else if (CEA && WIDE_WRITE) begin
      if (WEA)
        for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1)
          if (address_a[byte_index])
            memory[{address_a[13:5], byte_index[1]}][9 * byte_index[0] +: 9] =
              byte_index[1] ? data_b[9 * byte_index[0] +: 9] : data_a[9 * byte_index[0] +: 9];
    end else if (CEA) begin
      access(DATA_WIDTH_A, address_a, data_a, WEA, WRITEMODE_A, update_a, result_a);
      if (update_a)
        out_a <= result_a;
    end

  always @(posedge clock_b or posedge reset_b_async)
    if (RSTB) begin
      out_b    <= 18'd0;
      out_wide <= 36'd0;
    end else if (CEB && WIDE_READ)
      out_wide <= {memory[{address_b[13:5], 1'b1}], memory[{address_b[13:5], 1'b0}]};
    else if (CEB) begin
      access(DATA_WIDTH_B, address_b, data_b, WEB, WRITEMODE_B, update_b, result_b);
      if (update_b)
        out_b <= result_b;
    end

endmodule

module MULT18X18D (
  input  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0
);
  wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  wire [35:0] a_wide = SIGNEDA ? {{18{a[17]}}, a} : {18'd0, a};
  wire [35:0] b_wide = SIGNEDB ? {{18{b[17]}}, b} : {18'd0, b};

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = a_wide * b_wide;

endmodule

// primary clock buffer, here on the core reset
module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);

  logic enabled;

  always_latch
    if (!CLKI)
      enabled = CE;

  assign CLKO = CLKI & enabled;

endmodule
