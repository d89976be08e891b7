// Hamming SECDED encoder, systematic form {overall, check, data}.
module secded_enc #(
  parameter int DATA_W = 32,
  localparam int CHECK_W = secded_pkg::check_bits(DATA_W),
  localparam int CODE_W = DATA_W + CHECK_W + 1
) (
  input  logic [DATA_W-1:0] data,
  output logic [CODE_W-1:0] code
);

  logic [CHECK_W-1:0] check;

  for (genvar j = 0; j < CHECK_W; j++) begin : g_check
    localparam logic [DATA_W-1:0] MASK = DATA_W'(secded_pkg::check_mask(DATA_W, j));
    assign check[j] = ^(data & MASK);
  end

  assign code = {^{check, data}, check, data};

endmodule
