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

  always_comb begin
    check = '0;
    for (int i = 0; i < DATA_W; i++)
      for (int j = 0; j < CHECK_W; j++)
        if (secded_pkg::data_position(i)[j]) check[j] ^= data[i];
    code = {^{check, data}, check, data};
  end

endmodule
