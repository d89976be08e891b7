// Behavioural model of the ECP5 fixed input delay, with no delay on the data.
`timescale 1ns / 1ps
module DELAYG (
  input  A,
  output Z
);
  parameter DEL_MODE = "USER_DEFINED";
  parameter DEL_VALUE = 0;

  assign Z = A;

endmodule
