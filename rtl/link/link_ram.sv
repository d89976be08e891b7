// Block RAM of the host link that reads through the DP16KD output register.
module link_ram #(
  parameter int WIDTH      = 36,
  parameter int DEPTH_LOG2 = 9    // 9 takes 36 bits a block, 10 takes 18
) (
  input  logic                  write_clk,
  input  logic                  write,
  input  logic [DEPTH_LOG2-1:0] write_addr,
  input  logic [WIDTH-1:0]      write_data,

  input  logic                  read_clk,
  input  logic                  read,         // array read into the block's latch
  input  logic [DEPTH_LOG2-1:0] read_addr,
  input  logic                  output_load,  // output register takes the latch
  output logic [WIDTH-1:0]      read_data
);

  localparam int BLOCK_W = (DEPTH_LOG2 == 9) ? 36 : 18;
  localparam int BLOCKS  = (WIDTH + BLOCK_W - 1) / BLOCK_W;

  if (DEPTH_LOG2 != 9 && DEPTH_LOG2 != 10) begin : g_depth_check
    $error("link_ram: depth must be 512 or 1,024 words");
  end

`ifdef SYNTHESIS
  // yosys maps inferred block RAM without the output register, so the blocks are placed
  // here. Words are split across the data pins as yosys splits them.
  logic [BLOCKS*BLOCK_W-1:0] data_in, data_out;
  logic [13:0]               write_pins, read_pins;

  assign data_in   = (BLOCKS * BLOCK_W)'(write_data);
  assign read_data = data_out[WIDTH-1:0];

  // Address pins, with the byte enables of the write port below the address
  if (BLOCK_W == 36) begin : g_wide_pins
    assign write_pins = {write_addr, 1'b0, {4{write}}};
    assign read_pins  = {read_addr, 5'b0};
  end else begin : g_narrow_pins
    assign write_pins = {write_addr, 2'b0, {2{write}}};
    assign read_pins  = {read_addr, 4'b0};
  end

  for (genvar b = 0; b < BLOCKS; b++) begin : g_block
    logic [35:0] pins_in, pins_out;

    // A 36-bit block is read on both data ports, an 18-bit block on port B alone
    assign pins_in = (BLOCK_W == 36) ? data_in[b*BLOCK_W +: BLOCK_W] : {18'b0, data_in[b*BLOCK_W +: BLOCK_W]};
    if (BLOCK_W == 36) begin : g_wide_out
      assign data_out[b*BLOCK_W +: BLOCK_W] = pins_out;
    end else begin : g_narrow_out
      assign data_out[b*BLOCK_W +: BLOCK_W] = pins_out[35:18];
    end

    DP16KD #(
      .DATA_WIDTH_A(BLOCK_W), .DATA_WIDTH_B(BLOCK_W), .REGMODE_A(BLOCK_W == 36 ? "OUTREG" : "NOREG"),
      .REGMODE_B("OUTREG"),
      .RESETMODE("ASYNC"), .ASYNC_RESET_RELEASE("ASYNC"), .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
      .CLKAMUX("CLKA"), .CLKBMUX("CLKB"), .GSR("DISABLED")
    ) u_block (
      .CLKA(write_clk), .CEA(1'b1), .WEA(BLOCK_W == 36 ? 1'b1 : write), .RSTA(1'b0),
      .OCEA(BLOCK_W == 36 ? output_load : 1'b0), .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
      .ADA0(write_pins[0]), .ADA1(write_pins[1]), .ADA2(write_pins[2]), .ADA3(write_pins[3]),
      .ADA4(write_pins[4]), .ADA5(write_pins[5]), .ADA6(write_pins[6]), .ADA7(write_pins[7]),
      .ADA8(write_pins[8]), .ADA9(write_pins[9]), .ADA10(write_pins[10]), .ADA11(write_pins[11]),
      .ADA12(write_pins[12]), .ADA13(write_pins[13]),
      .DIA0(pins_in[0]), .DIA1(pins_in[1]), .DIA2(pins_in[2]), .DIA3(pins_in[3]),
      .DIA4(pins_in[4]), .DIA5(pins_in[5]), .DIA6(pins_in[6]), .DIA7(pins_in[7]),
      .DIA8(pins_in[8]), .DIA9(pins_in[9]), .DIA10(pins_in[10]), .DIA11(pins_in[11]),
      .DIA12(pins_in[12]), .DIA13(pins_in[13]), .DIA14(pins_in[14]), .DIA15(pins_in[15]),
      .DIA16(pins_in[16]), .DIA17(pins_in[17]),
      .DIB0(pins_in[18]), .DIB1(pins_in[19]), .DIB2(pins_in[20]), .DIB3(pins_in[21]),
      .DIB4(pins_in[22]), .DIB5(pins_in[23]), .DIB6(pins_in[24]), .DIB7(pins_in[25]),
      .DIB8(pins_in[26]), .DIB9(pins_in[27]), .DIB10(pins_in[28]), .DIB11(pins_in[29]),
      .DIB12(pins_in[30]), .DIB13(pins_in[31]), .DIB14(pins_in[32]), .DIB15(pins_in[33]),
      .DIB16(pins_in[34]), .DIB17(pins_in[35]),
      .CLKB(read_clk), .CEB(read), .WEB(1'b0), .RSTB(1'b0), .OCEB(output_load),
      .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
      .ADB0(read_pins[0]), .ADB1(read_pins[1]), .ADB2(read_pins[2]), .ADB3(read_pins[3]),
      .ADB4(read_pins[4]), .ADB5(read_pins[5]), .ADB6(read_pins[6]), .ADB7(read_pins[7]),
      .ADB8(read_pins[8]), .ADB9(read_pins[9]), .ADB10(read_pins[10]), .ADB11(read_pins[11]),
      .ADB12(read_pins[12]), .ADB13(read_pins[13]),
      .DOA0(pins_out[0]), .DOA1(pins_out[1]), .DOA2(pins_out[2]), .DOA3(pins_out[3]),
      .DOA4(pins_out[4]), .DOA5(pins_out[5]), .DOA6(pins_out[6]), .DOA7(pins_out[7]),
      .DOA8(pins_out[8]), .DOA9(pins_out[9]), .DOA10(pins_out[10]), .DOA11(pins_out[11]),
      .DOA12(pins_out[12]), .DOA13(pins_out[13]), .DOA14(pins_out[14]), .DOA15(pins_out[15]),
      .DOA16(pins_out[16]), .DOA17(pins_out[17]),
      .DOB0(pins_out[18]), .DOB1(pins_out[19]), .DOB2(pins_out[20]), .DOB3(pins_out[21]),
      .DOB4(pins_out[22]), .DOB5(pins_out[23]), .DOB6(pins_out[24]), .DOB7(pins_out[25]),
      .DOB8(pins_out[26]), .DOB9(pins_out[27]), .DOB10(pins_out[28]), .DOB11(pins_out[29]),
      .DOB12(pins_out[30]), .DOB13(pins_out[31]), .DOB14(pins_out[32]), .DOB15(pins_out[33]),
      .DOB16(pins_out[34]), .DOB17(pins_out[35])
    );
  end
`else
  // MODEL
  // A read of the address being written returns unknown data, as in ram_sdp, so that a
  // caller relying on it fails
  logic [WIDTH-1:0] memory [1 << DEPTH_LOG2];
  logic [WIDTH-1:0] latch;

  always_ff @(posedge write_clk) if (write) memory[write_addr] <= write_data;

  always_ff @(posedge read_clk) begin
    if (read) latch <= memory[read_addr];
    if (read && write && read_addr == write_addr) latch <= 'x;
    if (output_load) read_data <= latch;
  end
`endif

endmodule

`ifdef SYNTHESIS
// Port list of the ECP5 block RAM, which the cell list read ahead of the RTL leaves out
(* blackbox *)
module DP16KD #(
  parameter int    DATA_WIDTH_A        = 18,
  parameter int    DATA_WIDTH_B        = 18,
  parameter string REGMODE_A           = "NOREG",
  parameter string REGMODE_B           = "NOREG",
  parameter string RESETMODE           = "SYNC",
  parameter string ASYNC_RESET_RELEASE = "SYNC",
  parameter string CSDECODE_A          = "0b000",
  parameter string CSDECODE_B          = "0b000",
  parameter string WRITEMODE_A         = "NORMAL",
  parameter string WRITEMODE_B         = "NORMAL",
  parameter string CLKAMUX             = "CLKA",
  parameter string CLKBMUX             = "CLKB",
  parameter string GSR                 = "ENABLED"
) (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4,
  input  logic DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  logic CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4,
  output logic DOA3, DOA2, DOA1, DOA0,
  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4,
  input  logic DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  logic CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4,
  output logic DOB3, DOB2, DOB1, DOB0
);
endmodule
`endif
