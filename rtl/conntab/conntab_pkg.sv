// Slot and bucket formats and the hash functions of the connection table.
package conntab_pkg;

  import toe_pkg::*;

  localparam int WAYS   = 4;
  localparam int TAG_W  = 13;
  localparam int STASH  = 4;

  localparam logic [31:0] POLY_CRC32  = 32'h04C1_1DB7;  // IEEE 802.3
  localparam logic [31:0] POLY_CRC32C = 32'h1EDC_6F41;  // Castagnoli

  // One table word is a bucket of four slots
  typedef struct packed {
    logic              valid;
    logic [CONN_W-1:0] conn;
    logic [TAG_W-1:0]  tag;
  } slot_t;

  typedef slot_t [WAYS-1:0] bucket_t;

  typedef struct packed {
    logic              valid;
    logic [CONN_W-1:0] conn;
    logic [TAG_W-1:0]  tag;
  } stash_t;

  // EVENT COUNTERS, entries of the counter RAM
  localparam logic [1:0] COUNT_REFUSED = 2'd0;
  localparam logic [1:0] COUNT_SINGLE  = 2'd1;
  localparam logic [1:0] COUNT_DOUBLE  = 2'd2;

  // REGISTER OFFSETS
  localparam logic [7:0] REG_ENTRIES = 8'h00;
  localparam logic [7:0] REG_STASH   = 8'h04;
  localparam logic [7:0] REG_REFUSED = 8'h08;
  localparam logic [7:0] REG_SINGLE  = 8'h0C;
  localparam logic [7:0] REG_DOUBLE  = 8'h10;

  // HASHES
  // The CRC is linear with a zero initial value, so each output bit is the parity
  // of a fixed set of tuple bits. The sets are found here once, at elaboration,
  // which gives balanced XOR trees instead of a 98-step chain.
  localparam int TUPLE_W = $bits(tuple_t);

  function automatic logic [31:0][TUPLE_W-1:0] crc_masks(input logic [31:0] poly);
    logic [31:0] crc;
    logic        feedback;
    for (int j = 0; j < TUPLE_W; j++) begin
      crc = '0;
      for (int i = TUPLE_W - 1; i >= 0; i--) begin
        feedback = crc[31] ^ (i == j);
        crc = {crc[30:0], 1'b0} ^ (poly & {32{feedback}});
      end
      for (int k = 0; k < 32; k++) crc_masks[k][j] = crc[k];
    end
  endfunction

  localparam logic [31:0][TUPLE_W-1:0] MASKS_CRC32  = crc_masks(POLY_CRC32);
  localparam logic [31:0][TUPLE_W-1:0] MASKS_CRC32C = crc_masks(POLY_CRC32C);

  // Bucket in the first table: low bits of the CRC-32 of the tuple
  function automatic logic [31:0] crc32_low(input tuple_t tuple, input int bits);
    crc32_low = '0;
    for (int k = 0; k < bits; k++) crc32_low[k] = ^(tuple & MASKS_CRC32[k]);
  endfunction

  // Bucket in the second table: low bits of the CRC-32C of the tuple
  function automatic logic [31:0] crc32c_low(input tuple_t tuple, input int bits);
    crc32c_low = '0;
    for (int k = 0; k < bits; k++) crc32c_low[k] = ^(tuple & MASKS_CRC32C[k]);
  endfunction

  // Tag: the tuple folded to 13 bits by XOR
  function automatic logic [TAG_W-1:0] tuple_tag(input tuple_t tuple);
    tuple_tag = '0;
    for (int i = 0; i < TUPLE_W; i++) tuple_tag[i % TAG_W] ^= tuple[i];
  endfunction

endpackage
