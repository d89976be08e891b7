// Frame sizes and the Ethernet CRC shared by the MAC's transmit and receive sides.
package mac_pkg;

  // FRAME SIZES
  localparam int MIN_FRAME_BYTES = 60;    // without FCS
  localparam int MAX_FRAME_BYTES = 1518;  // without FCS, one VLAN tag allowed
  localparam int MAX_FRAME_WORDS = 380;
  localparam int GAP_BYTES       = 12;

  // Byte count below MIN_FRAME_BYTES (60, binary 111100), decoded without a carry chain
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic below_minimum(input logic [10:0] bytes);
    return bytes[10:6] == '0 && bytes[5:2] != 4'hF;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // ETHERNET CRC
  localparam logic [31:0] CRC_INIT    = 32'hFFFF_FFFF;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;  // register after data and a good FCS

  // Reflected CRC-32, bit 0 of the byte first as on the wire
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc ^ {24'h0, data};
    for (int i = 0; i < 8; i++)
      next = next[0] ? ((next >> 1) ^ 32'hEDB8_8320) : (next >> 1);
    return next;
  endfunction

  // RECEIVE OUTCOMES
  // Each value is also the index of the counter that the outcome steps.
  localparam int RX_COUNTERS = 8;
  localparam int RX_BYTES_COUNTER = 1;

  typedef enum logic [2:0] {
    OUTCOME_GOOD     = 3'd0,
    OUTCOME_DROP     = 3'd2,  // FIFO full at the first word, or a terminator still owed
    OUTCOME_OVERFLOW = 3'd3,  // FIFO filled during the frame
    OUTCOME_CODE     = 3'd4,  // rx_er during the frame
    OUTCOME_RUNT     = 3'd5,
    OUTCOME_OVERSIZE = 3'd6,
    OUTCOME_FCS      = 3'd7
  } rx_outcome_e;

endpackage
