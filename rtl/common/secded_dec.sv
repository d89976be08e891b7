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

  for (genvar j = 0; j < CHECK_W; j++) begin : g_syndrome
    localparam logic [DATA_W-1:0] MASK = DATA_W'(secded_pkg::check_mask(DATA_W, j));
    assign syndrome[j] = stored_check[j] ^ (^(stored_data & MASK));
  end

  logic [DATA_W-1:0] flip;

  for (genvar i = 0; i < DATA_W; i++) begin : g_correct
    localparam logic [CHECK_W-1:0] POSITION = CHECK_W'(secded_pkg::data_position(i));
    assign flip[i] = parity_error && syndrome == POSITION;
  end

  assign parity_error = ^code;
  assign data = stored_data ^ flip;
  assign data_hit = |flip;

  always_comb begin
    // A syndrome that names no bit with odd parity is a multiple error
    single = parity_error && (data_hit || syndrome == '0 || ((syndrome & (syndrome - 1'b1)) == '0));
    uncorrectable = (!parity_error && syndrome != '0) || (parity_error && !single);
  end

endmodule
