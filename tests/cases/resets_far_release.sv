// Register of domain a reset directly by the reset of domain b, so its reset is released on the wrong clock.
module resets_far_release (
  input  logic clk_a,
  input  logic clk_b,
  input  logic board_reset_n,
  input  logic request_b,
  output logic [3:0] count,
  output logic [3:0] total
);

  logic rst_board, rst_a, rst_b;

  reset_sync u_board (.clk(clk_a), .rst_in(!board_reset_n), .rst_out(rst_board));
  reset_sync u_reset_a (.clk(clk_a), .rst_in(rst_board), .rst_out(rst_a));
  reset_sync u_reset_b (.clk(clk_b), .rst_in(rst_board || request_b), .rst_out(rst_b));

  always_ff @(posedge clk_a or posedge rst_a)
    if (rst_a) count <= '0;
    else count <= count + 1'b1;

  always_ff @(posedge clk_a or posedge rst_b)
    if (rst_b) total <= '0;
    else total <= total + count;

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
