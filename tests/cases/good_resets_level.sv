// Far reset of domain b taken into domain a as a two-flop level, and a flag that its own flush covers.
module good_resets_level (
  input  logic clk_a,
  input  logic clk_b,
  input  logic board_reset_n,
  input  logic request_b,
  output logic taken,
  output logic [3:0] moved
);

  logic rst_board, rst_a, rst_b, far, flush, ready;
  logic [3:0] count;

  reset_sync u_board (.clk(clk_a), .rst_in(!board_reset_n), .rst_out(rst_board));
  reset_sync u_reset_a (.clk(clk_a), .rst_in(rst_board), .rst_out(rst_a));
  reset_sync u_reset_b (.clk(clk_b), .rst_in(rst_board || request_b), .rst_out(rst_b));

  // LEVEL
  sync_level u_far (.clk(clk_a), .rst(rst_a), .in(rst_b), .out(far));

  always_ff @(posedge clk_a or posedge rst_a)
    if (rst_a) count <= '0;
    else count <= count + 1'b1;

  always_ff @(posedge clk_a or posedge rst_a)
    if (rst_a) taken <= 1'b0;
    else taken <= count[0] && !far;

  // FLUSHED SIDE
  // The reader is cleared by the same flush as the flag, so the flag never changes under it
  reset_sync u_flush (.clk(clk_a), .rst_in(rst_a || rst_b), .rst_out(flush));

  always_ff @(posedge clk_a or posedge flush)
    if (flush) ready <= 1'b0;
    else ready <= 1'b1;

  always_ff @(posedge clk_a or posedge flush)
    if (flush) moved <= '0;
    else if (ready) moved <= moved + 1'b1;

endmodule

// Reset asserted at once and released on the destination clock.
module reset_sync (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  logic [2:0] chain;

  always_ff @(posedge clk or posedge rst_in)
    if (rst_in) chain <= '1;
    else chain <= {chain[1:0], 1'b0};

  assign rst_out = chain[2];

endmodule

// Two-flop synchronizer for a level.
module sync_level (
  input  logic clk,
  input  logic rst,
  input  logic in,
  output logic out
);

  logic meta;

  always_ff @(posedge clk or posedge rst)
    if (rst) {out, meta} <= 2'b00;
    else {out, meta} <= {meta, in};

endmodule
