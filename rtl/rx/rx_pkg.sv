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

  // An unfolded sum of a 17-bit running sum and a 17-bit pair folds to 0xFFFF exactly when it
  // is 0x0FFFF, 0x1FFFE, 0x2FFFD or 0x3FFFC. Testing that form keeps the fold adder out of
  // the path to the descriptor queue.
  function automatic logic sum_good(input logic [17:0] total);
    return total[15:2] == 14'h3FFF && total[1:0] == ~total[17:16];
  endfunction

  // FRAME DESCRIPTOR, one per admitted frame in arrival order
  typedef struct packed {
    logic [BUFFER_W-1:0] start;
    logic [8:0]          words;
    logic [1:0]          empty;
    logic                error;       // MAC error flag or longer than the buffer takes
    logic                filtered;    // unicast to another station
    logic                late;        // the previous lookup was still waiting
    logic                candidate;   // IPv4, IHL 5, unfragmented, TCP, lengths consistent
    logic                options_ok;
    logic                lookup;      // a lookup answer belongs to this frame
    logic                ip_good;     // IPv4 header sum folds to 0xFFFF
    logic                tcp_good;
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
    logic [6:0]          payload_offset;  // bytes from the frame start
    logic [LEN_W-1:0]    len;             // payload bytes offered, or frame bytes when raw
    logic [DELIVERY_W:0] reserved;        // delivery words set aside
    logic [CONN_W-1:0]   conn;
    logic [GEN_W-1:0]    gen;
    logic [31:0]         seq;
  } rx_action_t;

endpackage
