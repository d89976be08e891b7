// SECDED decoder of the allocator tables, with the error flags taken from the syndrome alone.
module alloc_secded_dec #(
  parameter int DATA_W = 32,
  localparam int CHECK_W = secded_pkg::check_bits(DATA_W),
  localparam int CODE_W = DATA_W + CHECK_W + 1
) (
  input  logic [CODE_W-1:0] code,
  input  logic              raw,     // pass the stored data uncorrected
  output logic [DATA_W-1:0] data,
  output logic [CHECK_W:0]  fix,     // turns the code of data back into the stored code
  output logic              single,  // corrected
  output logic              uncorrectable  // data is not to be trusted
);

  // Syndromes that name a bit of the code word, 0 being the overall parity bit
  function automatic logic [2**CHECK_W-1:0] named_positions();
    logic [2**CHECK_W-1:0] named;
    named = '0;
    named[0] = 1'b1;
    for (int j = 0; j < CHECK_W; j++) named[1 << j] = 1'b1;
    for (int i = 0; i < DATA_W; i++) named[CHECK_W'(secded_pkg::data_position(i))] = 1'b1;
    return named;
  endfunction

  localparam logic [2**CHECK_W-1:0] NAMED = named_positions();

  logic [DATA_W-1:0]  stored_data;
  logic [CHECK_W-1:0] stored_check;
  logic [CHECK_W-1:0] syndrome;
  logic               parity_error, parity_live;
  logic [DATA_W-1:0]  flip;

  assign stored_data  = code[DATA_W-1:0];
  assign stored_check = code[DATA_W +: CHECK_W];
  assign parity_error = ^code;
  assign parity_live  = parity_error && !raw;

  for (genvar j = 0; j < CHECK_W; j++) begin : g_syndrome
    localparam logic [DATA_W-1:0] MASK = DATA_W'(secded_pkg::check_mask(DATA_W, j));
    assign syndrome[j] = stored_check[j] ^ (^(stored_data & MASK));
  end

  for (genvar i = 0; i < DATA_W; i++) begin : g_correct
    localparam logic [CHECK_W-1:0] POSITION = CHECK_W'(secded_pkg::data_position(i));
    assign flip[i] = parity_live && syndrome == POSITION;
  end

  assign data = stored_data ^ flip;

  // Encoding the raw data and XORing fix into the check bits gives the stored word again
  assign fix = {parity_error ^ (^syndrome), syndrome};

  // The common decoder ORs every flip into its flags, three LUT levels more than this lookup.
  assign single = parity_error && NAMED[syndrome];
  assign uncorrectable = (parity_error || syndrome != '0) && !single;

endmodule
