// Buffer sizes and internal records of the receive parser.
package rx_pkg;

  import toe_pkg::*;

  // SIZES
  localparam int BUFFER_WORDS    = 1024;  // frames waiting for checksums, lookup and verdict
  localparam int BUFFER_W        = 10;
  localparam int DELIVERY_WORDS  = 512;   // frames ready for the host link
  localparam int DELIVERY_W      = 9;
  localparam int MAX_FRAME_WORDS = 380;   // 1,518 bytes without FCS
  localparam int FRAMES_IN_FLIGHT = 8;    // admitted and not yet decided

  // A one's complement sum held as 16 bits with a carry out and a pending carry is good when
  // the three add up to 0xFFFF. Testing that form keeps another adder out of the path to the
  // descriptor queue.
  function automatic logic sum_good(input logic [16:0] total, input logic pending);
    logic [1:0] carries;
    carries = {total[16] && pending, total[16] ^ pending};
    return total[15:2] == 14'h3FFF && total[1:0] == ~carries;
  endfunction

  // Narrow counts and compares are written as plain logic, because synthesis would put them on
  // carry chains that take more sites than the logic itself
  function automatic logic [3:0] step(input logic [3:0] value, input logic up);
    logic [3:0] result;
    logic       carry;
    carry = 1'b1;
    for (int i = 0; i < 4; i++) begin
      result[i] = value[i] ^ carry;
      carry     = carry & (value[i] ~^ up);
    end
    return result;
  endfunction

  function automatic logic below(input logic [11:0] a, input logic [11:0] b);
    logic less;
    less = 1'b0;
    for (int i = 0; i < 12; i++) less = (!a[i] && b[i]) || ((a[i] ~^ b[i]) && less);
    return less;
  endfunction

  // FRAME DESCRIPTOR, one per admitted frame in arrival order
  typedef enum logic [1:0] {
    KEEP          = 2'd0,
    DROP_ERROR    = 2'd1,  // MAC error flag or longer than the buffer takes
    DROP_FILTERED = 2'd2,  // unicast to another station
    DROP_LATE     = 2'd3   // the previous lookup was still waiting
  } drop_e;

  typedef struct packed {
    logic [BUFFER_W-1:0] start;
    logic [8:0]          words;
    logic [1:0]          empty;
    drop_e               drop;        // the first of these reasons that applies
    logic                candidate;   // IPv4, IHL 5, unfragmented, TCP, lengths consistent
    logic                options_ok;
    logic                lookup;      // a lookup answer belongs to this frame
    logic                sums_good;   // IPv4 header and TCP sums both fold to 0xFFFF
    logic [3:0]          data_offset;
    logic [LEN_W-1:0]    payload_len;
    logic [31:0]         seq;
    logic [31:0]         ack;
    logic [15:0]         window;
    logic [5:0]          flags;
  } rx_desc_t;

  // COPY ACTIONS, one per decided frame
  typedef enum logic [1:0] {
    ACTION_DROP    = 2'd0,
    ACTION_RAW     = 2'd1,
    ACTION_SEGMENT = 2'd2
  } action_kind_e;

  typedef struct packed {
    action_kind_e        kind;
    logic [BUFFER_W-1:0] start;
    logic [8:0]          words;
    logic [3:0]            data_offset;
    logic [LEN_W-1:0]      len;       // payload bytes offered, or frame bytes when raw
    logic [DELIVERY_W-1:0] reserved;  // delivery words set aside, never more than 382
    logic [CONN_W-1:0]   conn;
    logic [GEN_W-1:0]    gen;
  } rx_action_t;

endpackage
