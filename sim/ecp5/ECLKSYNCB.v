// Behavioural model of the ECP5 edge clock synchronizer with its glitch-free stop.
`timescale 1ns / 1ps
module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);
  // STOP is sampled twice on falling edges, so the output stops and restarts while low.
  reg meta, stopped;

  initial begin
    meta = 1'b1;
    stopped = 1'b1;
  end

  always @(negedge ECLKI) begin
    meta <= STOP;
    stopped <= meta;
  end

  assign ECLKO = ECLKI & ~stopped;

endmodule
