// Behavioural model of the ECP5 x1 DDR output register.
`timescale 1ns / 1ps
module ODDRX1F (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);
  parameter GSR = "ENABLED";

  // Both inputs are taken on the rising edge. D0 drives the high half of the cycle that
  // follows and D1 the low half, held from the falling edge so the output cannot glitch.
  reg first, second, second_low;

  initial begin
    first = 1'b0;
    second = 1'b0;
    second_low = 1'b0;
  end

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= D0;
      second <= D1;
    end

  always @(negedge SCLK or posedge RST)
    if (RST) second_low <= 1'b0;
    else second_low <= second;

  assign Q = SCLK ? first : second_low;

endmodule
