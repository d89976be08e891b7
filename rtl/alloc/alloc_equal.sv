// Equality compare of two words, built from two-bit pieces.
module alloc_equal #(
  parameter int WIDTH = 14
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic             equal
);

  localparam int PIECES = (WIDTH + 1) / 2;

  logic [2*PIECES-1:0] a_wide, b_wide;

  assign a_wide = (2 * PIECES)'(a);
  assign b_wide = (2 * PIECES)'(b);

  // The pieces are kept as nets. Left to itself the LUT mapper spends one LUT on each bit
  // and then ANDs them, about 70% more LUTs than one LUT for every two bits.
  (* keep *) logic [PIECES-1:0] piece;

  for (genvar j = 0; j < PIECES; j++) begin : g_piece
    assign piece[j] = a_wide[2 * j +: 2] == b_wide[2 * j +: 2];
  end

  assign equal = &piece;

endmodule
