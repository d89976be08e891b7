// Behavioural model of the ECP5 x1 DDR input register.
`timescale 1ns / 1ps
module IDDRX1F (
  input      D,
  input      SCLK,
  input      RST,
  output reg Q0,
  output reg Q1
);
  parameter GSR = "ENABLED";

  // Q0 is the sample taken on a rising edge and Q1 the one on the falling edge after it.
  // Both appear together on the next rising edge.
  reg rise, fall;

  initial begin
    rise = 1'b0;
    fall = 1'b0;
    Q0 = 1'b0;
    Q1 = 1'b0;
  end

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      rise <= 1'b0;
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= rise;
      Q1 <= fall;
      rise <= D;
    end

  always @(negedge SCLK or posedge RST)
    if (RST) fall <= 1'b0;
    else fall <= D;

endmodule
