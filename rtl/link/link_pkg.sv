// Host-link word formats, channel numbers and check codes.
package link_pkg;

  // WORDS
  localparam logic [47:0] WORD_TRAIN = 48'hCCCC_CCCC_CCCC;
  localparam logic [47:0] WORD_READY = 48'hEEEE_EEEE_EEEE;
  localparam logic [47:0] WORD_IDLE  = 48'h0000_0000_0000;
  localparam logic [7:0]  MARKER     = 8'hA5;

  typedef enum logic [3:0] {
    TYPE_FRAME  = 4'd1,
    TYPE_ACK    = 4'd2,
    TYPE_NAK    = 4'd3,
    TYPE_CREDIT = 4'd4,
    TYPE_RESUME = 4'd5,
    TYPE_INIT   = 4'd6
  } link_type_e;

  typedef struct packed {
    logic [7:0]  marker;
    link_type_e  kind;
    logic [3:0]  vc;
    logic [11:0] seq;
    logic [11:0] value;
    logic [7:0]  check;
  } link_word_t;

  // CHANNELS
  localparam int VCS        = 6;
  localparam int VC_DESC    = 4;  // inbound
  localparam int VC_REG     = 5;  // inbound
  localparam int VC_NOTICE  = 4;  // outbound
  localparam int VC_CPL     = 5;  // outbound

  localparam int SEQ_W      = 12;
  localparam int CREDIT_W   = 12;
  localparam int SESSION_W  = 10;
  localparam int LENGTH_W   = 12;

  // SIZES
  localparam int MAX_BODY_IN  = 1468;
  localparam int MAX_BODY_OUT = 1522;
  localparam int STAGE_LOG2   = 10;   // inbound staging buffer, words
  localparam int REPLAY_LOG2  = 10;   // replay buffer, words
  localparam int FRAMES_LOG2  = 6;    // frames held for replay
  localparam int PAYLOAD_LOG2 = 9;    // inbound payload buffer per port, 32-bit words
  localparam int DESC_LOG2    = 6;
  localparam int REG_LOG2     = 4;
  localparam int RECV_LOG2    = 9;    // outbound receive buffer per port, 32-bit words

  // TIMING
  localparam int SYNC_INTERVAL   = 256;    // words between inserted sync words
  localparam int SYNC_TIMEOUT    = 1024;   // words without a sync word before lock loss
  localparam int ERROR_RUN       = 8;      // bad frames in a row before lock loss
  localparam int REPEAT_INTERVAL = 256;    // words between repeated INIT or RESUME
  localparam int CREDIT_INTERVAL = 4096;   // words between repeated credit limits
  localparam int REPLAY_TIMEOUT  = 8192;   // word clocks without release before a replay
  localparam int READY_COUNT     = 64;     // ready words before operation

  // CROSSING BUNDLES
  localparam int REQUEST_W = 4;  // request counts, compared for change

  // Link state from the receiver to the transmitter, held under a handshake
  typedef struct packed {
    logic                         valid;  // clear in the first value after a cold reset
    logic                         run;
    logic                         init_got;
    logic                         resume_got;
    logic                         resume_done;
    logic [SESSION_W-1:0]         session;
    logic [SESSION_W-1:0]         peer_session;
    logic [REQUEST_W-1:0]         init_answers;
    logic [REQUEST_W-1:0]         resume_answers;
    logic [REQUEST_W-1:0]         ack_requests;
    logic [REQUEST_W-1:0]         nak_requests;
    logic [REQUEST_W-1:0]         peer_replays;
    logic [SEQ_W-1:0]             expected;
    logic [SEQ_W-1:0]             peer_ack;
    logic [SEQ_W-1:0]             peer_nak;
    logic [VCS-1:0][CREDIT_W-1:0] peer_limit;
    logic [VCS-1:0][CREDIT_W-1:0] own_limit;
  } link_state_t;

  // Receive frame record from a core port to the transmitter. A frame longer than the
  // largest body only ever travels with the discard flag, so the word count is short.
  localparam int RECV_WORDS_W = $clog2((MAX_BODY_OUT + 3) / 4 + 1);

  typedef struct packed {
    logic                    discard;
    logic [RECV_WORDS_W-1:0] words;  // 32-bit words, the last one included
    logic [1:0]              empty;  // unused bytes of the last word
  } recv_length_t;

  // Receiver counters, in the order of their copies to the core
  localparam int RX_COUNTERS       = 6;
  localparam int COUNT_FRAMES_IN   = 0;
  localparam int COUNT_CRC_ERRORS  = 1;
  localparam int COUNT_NAKS        = 2;
  localparam int COUNT_LOCK_LOSSES = 3;
  localparam int COUNT_RETRAINS    = 4;
  localparam int COUNT_DROPS       = 5;

  typedef struct packed {
    logic [31:0] frames_in;
    logic [31:0] crc_errors;
    logic [31:0] naks;
    logic [31:0] lock_losses;
    logic [31:0] retrains;
    logic [31:0] drops;
  } rx_counters_t;

  typedef struct packed {
    logic [31:0] frames_out;
    logic [31:0] replays;
  } tx_counters_t;

  // CHECK CODES
  // Both codes are linear, so every check bit is the parity of a fixed set of inputs.
  // The sets are built at elaboration, which keeps each bit a balanced XOR tree.
  function automatic logic [7:0] header_check_serial(input logic [39:0] bits);
    logic [7:0] c;
    c = '0;
    for (int i = 39; i >= 0; i--) begin
      logic feedback;
      feedback = c[7] ^ bits[i];
      c = {c[6:0], 1'b0};
      if (feedback) c ^= 8'h07;
    end
    return c;
  endfunction

  function automatic logic [31:0] crc32_serial(input logic [31:0] state, input logic [47:0] data);
    logic [31:0] c;
    c = state;
    for (int i = 47; i >= 0; i--) begin
      logic feedback;
      feedback = c[31] ^ data[i];
      c = {c[30:0], 1'b0};
      if (feedback) c ^= 32'h04C1_1DB7;
    end
    return c;
  endfunction

  typedef logic [7:0][39:0]  header_mask_t;
  typedef logic [31:0][47:0] data_mask_t;
  typedef logic [31:0][31:0] state_mask_t;

  function automatic header_mask_t make_header_mask();
    header_mask_t m;
    for (int i = 0; i < 40; i++) begin
      logic [7:0] column;
      column = header_check_serial(40'(1) << i);
      for (int j = 0; j < 8; j++) m[j][i] = column[j];
    end
    return m;
  endfunction

  function automatic data_mask_t make_data_mask();
    data_mask_t m;
    for (int i = 0; i < 48; i++) begin
      logic [31:0] column;
      column = crc32_serial(32'h0, 48'(1) << i);
      for (int j = 0; j < 32; j++) m[j][i] = column[j];
    end
    return m;
  endfunction

  function automatic state_mask_t make_state_mask();
    state_mask_t m;
    for (int i = 0; i < 32; i++) begin
      logic [31:0] column;
      column = crc32_serial(32'(1) << i, 48'h0);
      for (int j = 0; j < 32; j++) m[j][i] = column[j];
    end
    return m;
  endfunction

  localparam header_mask_t HEADER_MASK = make_header_mask();
  localparam data_mask_t   DATA_MASK   = make_data_mask();
  localparam state_mask_t  STATE_MASK  = make_state_mask();

  function automatic logic [7:0] header_check(input logic [39:0] bits);
    logic [7:0] c;
    for (int j = 0; j < 8; j++) c[j] = ^(bits & HEADER_MASK[j]);
    return c;
  endfunction

  // CRC-32 terms of one 48-bit word, most significant bit first
  function automatic logic [31:0] crc32_data_term(input logic [47:0] data);
    logic [31:0] c;
    for (int j = 0; j < 32; j++) c[j] = ^(data & DATA_MASK[j]);
    return c;
  endfunction

  function automatic logic [31:0] crc32_state_term(input logic [31:0] state);
    logic [31:0] c;
    for (int j = 0; j < 32; j++) c[j] = ^(state & STATE_MASK[j]);
    return c;
  endfunction

  function automatic logic [47:0] make_link_word(input link_type_e kind, input logic [3:0] vc,
                                                 input logic [11:0] seq, input logic [11:0] value);
    logic [39:0] bits;
    bits = {MARKER, kind, vc, seq, value};
    return {bits, header_check(bits)};
  endfunction

  // COUNTERS
  // Short counters step through this ripple in LUT logic, which packs tighter than a carry
  // chain. Callers cast the result down to their own width.
  function automatic logic [15:0] step(input logic [15:0] value);
    logic [15:0] sum;
    logic        carry;
    carry = 1'b1;
    for (int i = 0; i < 16; i++) begin
      sum[i] = value[i] ^ carry;
      carry  = carry & value[i];
    end
    return sum;
  endfunction

  // Credits of a body, one per 4 bytes
  function automatic logic [CREDIT_W-1:0] credit_cost(input logic [LENGTH_W-1:0] length);
    return CREDIT_W'((length + 12'd3) >> 2);
  endfunction

endpackage
