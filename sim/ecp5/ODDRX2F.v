// Behavioural model of the ECP5 x2 DDR output gearing, four bits a word clock.
`timescale 1ns / 1ps
// verilator lint_off BLKSEQ
module ODDRX2F (
  input  SCLK,
  input  ECLK,
  input  RST,
  input  D0,
  input  D1,
  input  D2,
  input  D3,
  output reg Q
);
  parameter GSR = "ENABLED";

  // The word taken on an SCLK rising edge leaves from the next word start, D0 first. Word
  // starts are counted from the first edge clock rising edge after RST falls, the same edge on
  // which CLKDIVF first rises.
  reg [3:0] pending, current;
  reg [1:0] half;

  initial begin
    pending = 4'd0;
    current = 4'd0;
    half = 2'd0;
    Q = 1'b0;
  end

  always @(posedge SCLK or posedge RST)
    if (RST) pending <= 4'd0;
    else pending <= {D3, D2, D1, D0};

  always @(posedge ECLK or negedge ECLK or posedge RST)
    if (RST) begin
      current = 4'd0;
      half = 2'd0;
      Q = 1'b0;
    end else begin
      if (half == 2'd0) current = pending;
      Q = current[half];
      half = half + 2'd1;
    end

endmodule
