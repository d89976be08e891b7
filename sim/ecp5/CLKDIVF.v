// Behavioural model of the ECP5 edge clock divider, divide by two.
`timescale 1ns / 1ps
module CLKDIVF (
  input      CLKI,
  input      RST,
  input      ALIGNWD,
  output reg CDIVX
);
  parameter GSR = "DISABLED";
  parameter DIV = "2.0";

  // The output rises on the first input rising edge after RST falls. A pulse on ALIGNWD
  // holds the output for one extra input cycle, which moves the word clock by one edge clock.
  reg align_seen, slip;

  initial begin
    CDIVX = 1'b0;
    align_seen = 1'b0;
    slip = 1'b0;
    if (DIV != "2.0") begin
      $display("CLKDIVF model: only DIV 2.0 is modelled");
      $finish;
    end
  end

  always @(posedge CLKI or posedge RST)
    if (RST) begin
      CDIVX <= 1'b0;
      align_seen <= 1'b0;
      slip <= 1'b0;
    end else begin
      align_seen <= ALIGNWD;
      if (ALIGNWD && !align_seen && CDIVX) slip <= 1'b1;
      if (slip) slip <= 1'b0;
      else CDIVX <= ~CDIVX;
    end

endmodule
