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

  // SMALL LOGIC
  // These are spelled out as gates, because yosys builds a carry chain for every
  // add or compare, however narrow.

  // Round robin: the ports after the last grant are tried in turn
  function automatic logic [2:0] round_robin(input logic [PORTS-1:0] request, input logic [1:0] last);
    round_robin = {1'b0, last};
    for (int l = 0; l < PORTS; l++)
      if (last == 2'(l))
        for (int k = PORTS; k >= 1; k--)
          if (request[(l + k) % PORTS]) round_robin = {1'b1, 2'((l + k) % PORTS)};
  endfunction

  // Lowest set bit of a mask
  function automatic logic [15:0] lowest_bit(input logic [15:0] mask);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < 16; i++) begin
      lowest_bit[i] = mask[i] && !seen;
      seen = seen || mask[i];
    end
  endfunction

  // Which of two buckets has more free ways, indexed by the valid bits of both
  function automatic logic [255:0] more_free_table();
    int free_first, free_second;
    for (int v = 0; v < 256; v++) begin
      free_first  = 0;
      free_second = 0;
      for (int w = 0; w < WAYS; w++) begin
        free_first  += int'(!v[w]);
        free_second += int'(!v[WAYS + w]);
      end
      more_free_table[v] = free_second > free_first;
    end
  endfunction

  localparam logic [255:0] SECOND_MORE_FREE = more_free_table();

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
