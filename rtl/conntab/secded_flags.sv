// Error flags of a SECDED word, from a syndrome recomputed by the shared encoder.
module secded_flags #(
  parameter int DATA_W = 32,
  localparam int CHECK_W = secded_pkg::check_bits(DATA_W),
  localparam int CODE_W = DATA_W + CHECK_W + 1
) (
  input  logic [CODE_W-1:0] code,
  output logic              single,
  output logic              double_error
);

  // Every position from 1 to DATA_W + CHECK_W holds a data or check bit, so a
  // syndrome in that range with odd parity is one flipped bit. This gives the same
  // flags as secded_dec without waiting for its correction network. The range test
  // is a constant table, which maps to LUTs rather than a carry chain.
  localparam int LAST_POSITION = DATA_W + CHECK_W;

  function automatic logic [2**CHECK_W-1:0] known_positions();
    for (int i = 0; i < 2**CHECK_W; i++) known_positions[i] = i <= LAST_POSITION;
  endfunction

  localparam logic [2**CHECK_W-1:0] KNOWN = known_positions();

  logic [CODE_W-1:0]  recoded;
  logic [CHECK_W-1:0] syndrome;
  logic               parity_error;

  secded_enc #(.DATA_W(DATA_W)) u_enc (.data(code[DATA_W-1:0]), .code(recoded));

  assign syndrome     = code[DATA_W +: CHECK_W] ^ recoded[DATA_W +: CHECK_W];
  assign parity_error = ^code;
  assign single       = parity_error && KNOWN[syndrome];
  assign double_error = parity_error ? !KNOWN[syndrome] : syndrome != '0;

  // Only the check bits of the recomputed word are compared
  logic unused_recoded;
  assign unused_recoded = ^{recoded[CODE_W-1], recoded[DATA_W-1:0]};

endmodule
