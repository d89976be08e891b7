// CRC-32 over 48-bit words, with the data term computed one stage ahead.
module link_crc32
  import link_pkg::*;
(
  input  logic        clk,
  input  logic        clear,  // restart at the initial value when no word is valid
  input  logic        valid,
  input  logic [47:0] data,
  output logic [31:0] crc     // inverted register, one cycle after the last word's stage
);

  logic [31:0] data_term, state;
  logic        term_valid, term_clear;

  // DATA TERM
  always_ff @(posedge clk) begin
    data_term  <= crc32_data_term(data);
    term_valid <= valid;
    term_clear <= clear;
  end

  // STATE
  // The step is linear, so the state term and the data term are added separately
  always_ff @(posedge clk)
    if (term_valid) state <= crc32_state_term(state) ^ data_term;
    else if (term_clear) state <= 32'hFFFF_FFFF;

  assign crc = ~state;

endmodule
