// Behavioural model of the ECP5 x2 DDR input gearing, four bits a word clock.
`timescale 1ns / 1ps
// verilator lint_off BLKSEQ
module IDDRX2F (
  input      D,
  input      SCLK,
  input      ECLK,
  input      RST,
  input      ALIGNWD,
  output reg Q0,
  output reg Q1,
  output reg Q2,
  output reg Q3
);
  parameter GSR = "ENABLED";

  // D is sampled on both edge clock edges. The word boundary is counted from the first edge
  // clock rising edge after RST falls, the same edge on which CLKDIVF first rises. A word is
  // latched on the falling edge that ends it and given out on the next SCLK rising edge, with
  // Q0 the first bit received. Each ALIGNWD pulse moves the boundary one bit later in the stream.
  reg [7:0] history;
  reg [3:0] word;
  reg [1:0] half;
  reg [1:0] slip;
  reg       align_seen;

  initial begin
    history = 8'd0;
    word = 4'd0;
    half = 2'd0;
    slip = 2'd0;
    align_seen = 1'b0;
    {Q0, Q1, Q2, Q3} = 4'd0;
  end

  always @(posedge ECLK or negedge ECLK or posedge RST)
    if (RST) begin
      history = 8'd0;
      word = 4'd0;
      half = 2'd0;
    end else begin
      history = {history[6:0], D};
      if (half == 2'd3) word = history[{1'b0, slip} +: 4];
      half = half + 2'd1;
    end

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      {Q0, Q1, Q2, Q3} <= 4'd0;
      slip <= 2'd0;
      align_seen <= 1'b0;
    end else begin
      {Q0, Q1, Q2, Q3} <= word;
      align_seen <= ALIGNWD;
      if (ALIGNWD && !align_seen) slip <= slip - 2'd1;
    end

endmodule
