// Behavioural model of the ECP5 dynamic input delay: tap counting only, no delay on the data.
`timescale 1ns / 1ps
module DELAYF (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output Z,
  output CFLAG
);
  parameter DEL_MODE = "USER_DEFINED";
  parameter DEL_VALUE = 0;

  localparam MAX_TAPS = 127;

  // LOADN low returns the count to DEL_VALUE. Each rising edge of MOVE steps one tap, up for
  // DIRECTION low and down for DIRECTION high, and stops at either end.
  integer taps;

  initial taps = DEL_VALUE;

  always @(negedge LOADN or posedge MOVE)
    if (!LOADN) taps <= DEL_VALUE;
    else if (!DIRECTION && taps < MAX_TAPS) taps <= taps + 1;
    else if (DIRECTION && taps > 0) taps <= taps - 1;

  assign CFLAG = DIRECTION ? (taps == 0) : (taps == MAX_TAPS);
  assign Z = A;

endmodule
