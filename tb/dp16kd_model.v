// Behavioural model of the ECP5 DP16KD block RAM for simulating the synthesized netlist.
`timescale 1ps / 1ps
module DP16KD (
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

  parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0;
  parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0;
  parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0;
  parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0;
  parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0;
  parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0;
  parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0;
  parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0;
  parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0;
  parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0;
  parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0;
  parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0;
  parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0;
  parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0;
  parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0;
  parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0;

  // PINS
  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [17:0] doa, dob;
  reg  [17:0] out_a;
  reg  [35:0] out_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;

  wire clock_a = (CLKAMUX == "INV") ? ~CLKA : CLKA;
  wire clock_b = (CLKBMUX == "INV") ? ~CLKB : CLKB;
  wire select_a = {CSA2, CSA1, CSA0} == 3'b000;
  wire select_b = {CSB2, CSB1, CSB0} == 3'b000;

  // CONFIGURATION CHECK
  // The model knows the settings that yosys writes. Anything else stops the run, so that a
  // netlist never runs on a guess.
  function width_known(input integer width);
    width_known = width == 1 || width == 2 || width == 4 || width == 9 || width == 18 || width == 36;
  endfunction

  initial begin
    if (!width_known(DATA_WIDTH_A) || !width_known(DATA_WIDTH_B)
        || (DATA_WIDTH_A < 9) != (DATA_WIDTH_B < 9)
        || REGMODE_A != "NOREG" || REGMODE_B != "NOREG"
        || CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "DP16KD %m: settings the model does not know (widths %0d and %0d)", DATA_WIDTH_A, DATA_WIDTH_B);
  end

  // CONTENTS
  // 1,024 words of 18 bits. A 36-bit access takes words 2n and 2n+1, low half first, and
  // the narrow widths address the eight data bits of each 9-bit byte.
  reg [17:0] memory [0:1023];
  reg [10239:0] initial_value;
  integer word;

  initial begin
    initial_value = {INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
                     INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
                     INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
                     INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20};
    for (word = 512; word < 1024; word = word + 1) memory[word] = initial_value[(word - 512) * 20 +: 18];
    initial_value = {INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
                     INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
                     INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
                     INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};
    for (word = 0; word < 512; word = word + 1) memory[word] = initial_value[word * 20 +: 18];
    out_a = 18'h0;
    out_b = 36'h0;
  end

  // ACCESS BY WIDTH
  function [35:0] read_word(input integer width, input [13:0] address);
    reg [17:0] low, high;
    reg [8:0] byte_value;
    begin
      low = memory[{address[13:5], 1'b0}];
      high = memory[{address[13:5], 1'b1}];
      byte_value = address[3] ? memory[address[13:4]][17:9] : memory[address[13:4]][8:0];
      case (width)
        36: read_word = {high, low};
        18: read_word = {18'h0, memory[address[13:4]]};
        9: read_word = {27'h0, byte_value};
        4: read_word = {32'h0, byte_value[address[2] * 4 +: 4]};
        2: read_word = {34'h0, byte_value[address[2:1] * 2 +: 2]};
        default: read_word = {35'h0, byte_value[{1'b0, address[2:0]}]};
      endcase
    end
  endfunction

  task write_word(input integer width, input [13:0] address, input [35:0] data);
    reg [17:0] value;
    reg [8:0] byte_value;
    begin
      case (width)
        36: begin
          value = memory[{address[13:5], 1'b0}];
          if (address[0]) value[8:0] = data[8:0];
          if (address[1]) value[17:9] = data[17:9];
          memory[{address[13:5], 1'b0}] = value;
          value = memory[{address[13:5], 1'b1}];
          if (address[2]) value[8:0] = data[26:18];
          if (address[3]) value[17:9] = data[35:27];
          memory[{address[13:5], 1'b1}] = value;
        end
        18: begin
          value = memory[address[13:4]];
          if (address[0]) value[8:0] = data[8:0];
          if (address[1]) value[17:9] = data[17:9];
          memory[address[13:4]] = value;
        end
        default: begin
          value = memory[address[13:4]];
          byte_value = address[3] ? value[17:9] : value[8:0];
          case (width)
            9: byte_value = data[8:0];
            4: byte_value[address[2] * 4 +: 4] = data[3:0];
            2: byte_value[address[2:1] * 2 +: 2] = data[1:0];
            default: byte_value[{1'b0, address[2:0]}] = data[0];
          endcase
          if (address[3]) value[17:9] = byte_value;
          else value[8:0] = byte_value;
          memory[address[13:4]] = value;
        end
      endcase
    end
  endtask

  // PORT A
  // In the 36-bit write mode port A only writes, and its data pins are DIB:DIA.
  reg [35:0] old_a;
  wire reset_a = RESETMODE == "ASYNC" && RSTA;

  always @(posedge clock_a, posedge reset_a) begin
    if (RSTA) out_a <= 18'h0;
    else if (CEA && select_a) begin
      old_a = read_word(DATA_WIDTH_A, ada);
      if (WEA) write_word(DATA_WIDTH_A, ada, DATA_WIDTH_A == 36 ? {dib, dia} : {18'h0, dia});
      if (!WEA) out_a <= old_a[17:0];
      else if (WRITEMODE_A == "WRITETHROUGH") begin
        old_a = read_word(DATA_WIDTH_A, ada);
        out_a <= old_a[17:0];
      end
      else if (WRITEMODE_A == "READBEFOREWRITE") out_a <= old_a[17:0];
    end
  end

  // PORT B
  // In the 36-bit read mode port B drives both output buses, DOB:DOA.
  reg [35:0] old_b;
  wire reset_b = RESETMODE == "ASYNC" && RSTB;

  always @(posedge clock_b, posedge reset_b) begin
    if (RSTB) out_b <= 36'h0;
    else if (CEB && select_b) begin
      old_b = read_word(DATA_WIDTH_B, adb);
      if (WEB && DATA_WIDTH_A != 36) write_word(DATA_WIDTH_B, adb, {18'h0, dib});
      if (!WEB || DATA_WIDTH_A == 36) out_b <= old_b;
      else if (WRITEMODE_B == "WRITETHROUGH") out_b <= read_word(DATA_WIDTH_B, adb);
      else if (WRITEMODE_B == "READBEFOREWRITE") out_b <= old_b;
    end
  end

  assign doa = DATA_WIDTH_B == 36 ? out_b[17:0] : out_a;
  assign dob = DATA_WIDTH_B == 36 ? out_b[35:18] : out_b[17:0];

endmodule
