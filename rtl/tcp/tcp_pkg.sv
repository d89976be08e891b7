// Record, event and result formats of the transport control pipeline.
package tcp_pkg;
  import toe_pkg::*;

  // RECORD RAM
  // Two code words. The identity word on top holds the state, generation, constants
  // and the short fields, the lower word the sequence numbers, windows and timers.
  localparam int WORDS      = 2;
  localparam int IDENTITY_W = 76;
  localparam int LOWER_W    = 356;
  localparam int RECORD_W   = IDENTITY_W + LOWER_W;

  // PROTOCOL CONSTANTS
  localparam int WINDOW_W      = 24;     // windows and cwnd saturate at 2^24 - 1 bytes
  localparam int FLIGHT_W      = 25;     // snd_nxt - snd_una, at most one window plus a probe byte
  localparam int STORED_W      = 27;     // snd_end - snd_una, at most one quota of 64 MB
  localparam int TIME_W        = 17;     // millisecond clock
  localparam int RTT_W         = 12;     // RTT samples up to 2,047 ms
  localparam int RTO_W         = 13;     // RTO before backoff, at most 6,142 ms
  localparam int DELACK_W      = 7;
  localparam int RTO_INITIAL   = 1000;   // ms
  localparam int RTO_MIN       = 200;    // ms
  localparam int RTO_MAX       = 60000;  // ms
  localparam int DELACK_MS     = 40;
  localparam int RETRY_LIMIT   = 8;      // RTO expiries in a row
  localparam int BACKOFF_MAX   = 15;
  localparam int CORE_CYCLES_PER_MS = 90000;

  typedef enum logic [1:0] {
    SLOT_FREE    = 2'd0,  // zero, so a cleared RAM holds free slots
    SLOT_ACTIVE  = 2'd1,
    SLOT_CLOSING = 2'd2
  } slot_state_e;

  typedef enum logic [1:0] {
    TIMER_OFF     = 2'd0,
    TIMER_RTO     = 2'd1,
    TIMER_PERSIST = 2'd2
  } timer_mode_e;

  // The identity word (state, generation, constants) is the top word, so a double
  // error elsewhere leaves the generation trustworthy. The send pointers are offsets
  // from snd_una. The RTO follows from SRTT and RTTVAR, fast recovery is a duplicate
  // count of 3, and a segment is timed while rtt_offset is not zero.
  typedef struct packed {
    // word 1
    slot_state_e         state;
    logic [GEN_W-1:0]    gen;
    logic [1:0]          port;
    logic [LEN_W-1:0]    mss;
    logic [3:0]          snd_wscale;
    logic [3:0]          rcv_wscale;
    logic [13:0]         quota_less;     // pages less one
    logic [11:0]         phase;          // snd_seq at install, low bits
    logic                host_more;      // last stored frame did not empty the host queue
    logic                force_send;     // persist expiry lifts the segment rules once
    logic                notice_owed;
    logic                release_owed;
    logic                release_pending;  // the allocator has not yet taken the release to snd_una
    logic                rtt_valid;      // SRTT holds a sample
    logic                delack_armed;
    logic                delack_count;   // one full segment not yet acknowledged
    logic [3:0]          backoff;
    logic [2:0]          retries;        // RTO expiries since the last new ACK
    timer_mode_e         timer_mode;
    logic [1:0]          dupacks;        // 3 in fast recovery
    // word 0
    logic [31:0]         snd_una;
    logic [31:0]         rcv_nxt;
    logic [31:0]         rcv_limit;
    logic [STORED_W-1:0] end_offset;     // snd_end - snd_una
    logic [FLIGHT_W-1:0] nxt_offset;     // snd_nxt - snd_una
    logic [FLIGHT_W-1:0] rtx_offset;     // rtx_nxt - snd_una
    logic [FLIGHT_W-1:0] rtt_offset;     // end of the timed segment - snd_una
    logic [WINDOW_W-1:0] snd_wnd;        // scaled
    logic [WINDOW_W-1:0] cwnd;
    logic [WINDOW_W-1:0] ssthresh;
    logic [WINDOW_W-1:0] ca_acked;       // bytes counted toward the next congestion avoidance step
    logic [RTT_W-1:0]    rtt_start;
    logic [13:0]         srtt8;          // ms, times 8
    logic [11:0]         rttvar4;        // ms, times 4
    logic [TIME_W-1:0]   timer_deadline; // ms time the RTO or persist timer expires
    logic [DELACK_W-1:0] delack_deadline;  // low bits of the ms time the delayed ACK is due
  } record_t;

  // a < b bit by bit from the bottom. With a constant b this folds into a few LUTs,
  // where the compare operator would take a carry chain.
  function automatic logic below(input logic [31:0] a, input logic [31:0] b);
    logic less;
    less = 1'b0;
    for (int i = 0; i < 32; i++)
      less = (!a[i] && b[i]) || (a[i] == b[i] && less);
    return less;
  endfunction

  // A count one up, one down or held, in plain logic rather than a carry chain
  function automatic logic [4:0] step(input logic [4:0] value, input logic up, input logic down);
    logic [4:0] next;
    logic       carry_up, carry_down;
    carry_up   = up && !down;
    carry_down = down && !up;
    for (int i = 0; i < 5; i++) begin
      next[i]    = value[i] ^ (carry_up || carry_down);
      carry_up   = carry_up && value[i];
      carry_down = carry_down && !value[i];
    end
    return next;
  endfunction

  // EVENTS
  typedef enum logic [3:0] {
    EV_SEG   = 4'd0,
    EV_STORE = 4'd1,
    EV_DONE  = 4'd2,
    EV_TICK  = 4'd3,
    EV_KICK  = 4'd4,
    EV_READ  = 4'd5,   // install check, no change
    EV_INIT  = 4'd6,
    EV_LIMIT = 4'd7,
    EV_CLOSE = 4'd8,
    EV_FREE  = 4'd9,
    EV_ERROR = 4'd10,  // double error reported by the table
    EV_TAKEN = 4'd11,  // the allocator has taken a release
    EV_CHAIN_ERROR = 4'd12  // double error reported by the allocator of channel port[1]
  } event_kind_e;

  // Host fields travel in the segment fields: LIMIT puts the limit in ack, INIT the peer
  // window in window
  typedef struct packed {
    event_kind_e       kind;
    logic [1:0]        port;
    logic [CONN_W-1:0] conn;
    logic [GEN_W-1:0]  gen;
    logic [31:0]       seq;
    logic [31:0]       ack;
    logic [15:0]       window;
    logic [5:0]        flags;
    logic [LEN_W-1:0]  len;
    logic              last;
    alloc_status_e     store_status;
    tx_kind_e          done_kind;
    logic              ok;
    logic              retry;
    logic [1:0]        lost;   // tick: refresh lost on the channel
  } event_t;

  // Bits of the segment flags field
  localparam int FLAG_ACK = 4;
  localparam int FLAG_RST = 2;
  localparam int FLAG_SYN = 1;
  localparam int FLAG_FIN = 0;

  // TRANSMIT REQUEST WITHOUT RECEIVE STATE
  typedef struct packed {
    logic             valid;
    tx_kind_e         kind;
    logic [31:0]      seq;
    logic [LEN_W-1:0] len;
    logic             psh;
  } request_t;

  // PIPELINE RESULT
  typedef struct packed {
    logic              valid;
    event_kind_e       kind;
    logic [CONN_W-1:0] conn;
    logic [1:0]        event_port;
    logic [GEN_W-1:0]  event_gen;
    record_t           record;
    logic [31:0]       snd_nxt;   // before the event, for the manager's close values
    logic              verdict_valid;
    seg_verdict_t      verdict;
    request_t          request_a;
    request_t          request_b;
    logic              release_ack;
    logic              notice;
    logic              notice_lift;
    logic              close;
    status_e           close_status;
    logic              close_reclaim;  // reclaim the chain of event_port[1] only
    logic              kick;
    logic              host_ok;
    slot_state_e       host_state;
    logic              count_retransmit;
    logic              count_fast;
    logic              count_rto;
    logic              count_probe;
    logic              count_single;
    logic              count_double;
  } result_t;

endpackage
