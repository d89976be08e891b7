// Hamming SECDED decoder with single-bit correction.
module secded_dec #(
  parameter int DATA_W = 32,
  localparam int CHECK_W = secded_pkg::check_bits(DATA_W),
  localparam int CODE_W = DATA_W + CHECK_W + 1
) (
  input  logic [CODE_W-1:0] code,
  output logic [DATA_W-1:0] data,
  output logic              single,  // corrected
  output logic              uncorrectable  // data is not to be trusted
);

  logic [DATA_W-1:0]  stored_data;
  logic [CHECK_W-1:0] stored_check;
  logic [CHECK_W-1:0] syndrome;
  logic               parity_error;
  logic               data_hit;

  assign stored_data  = code[DATA_W-1:0];
  assign stored_check = code[DATA_W +: CHECK_W];

  always_comb begin
    syndrome = stored_check;
    for (int i = 0; i < DATA_W; i++)
      for (int j = 0; j < CHECK_W; j++)
        if (secded_pkg::data_position(i)[j]) syndrome[j] ^= stored_data[i];
    parity_error = ^code;

    data = stored_data;
    data_hit = 1'b0;
    for (int i = 0; i < DATA_W; i++)
      if (parity_error && syndrome == CHECK_W'(secded_pkg::data_position(i))) begin
        data[i] = ~stored_data[i];
        data_hit = 1'b1;
      end

    // A syndrome that names no bit with odd parity is a multiple error
    single = parity_error && (data_hit || syndrome == '0 || ((syndrome & (syndrome - 1'b1)) == '0));
    uncorrectable = (!parity_error && syndrome != '0) || (parity_error && !single);
  end

endmodule
