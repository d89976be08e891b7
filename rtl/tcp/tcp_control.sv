// Transport control: connection manager, ACK path, retransmit timers and scheduler.
module tcp_control
  import toe_pkg::*;
#(
  parameter int VARIANT = 0
) (
  input  logic clk,
  input  logic rst,

  // HOST COMMANDS
  input  logic    desc_valid,
  output logic    desc_ready,
  input  desc_t   desc,
  output logic    cpl_valid,
  input  logic    cpl_ready,
  output cpl_t    cpl,
  output logic    notice_valid,
  input  logic    notice_ready,
  output notice_t notice,

  // CONNECTION TABLE
  output logic       table_cmd_valid,
  input  logic       table_cmd_ready,
  output table_cmd_t table_cmd,
  input  logic       table_rsp_valid,
  input  table_rsp_t table_rsp,
  input  logic              table_error_valid,
  output logic              table_error_ready,
  input  logic [CONN_W-1:0] table_error_conn,

  // RECEIVE PARSERS
  input  logic         [PORTS-1:0] seg_valid,
  output logic         [PORTS-1:0] seg_ready,
  input  seg_event_t   [PORTS-1:0] seg,
  output logic         [PORTS-1:0] verdict_valid,
  output seg_verdict_t [PORTS-1:0] verdict,

  // SEGMENT BUILDERS
  input  logic         [PORTS-1:0] store_valid,
  output logic         [PORTS-1:0] store_ready,
  input  store_event_t [PORTS-1:0] store,
  output logic         [PORTS-1:0] tx_req_valid,
  input  logic         [PORTS-1:0] tx_req_ready,
  output tx_req_t      [PORTS-1:0] tx_req,
  input  logic         [PORTS-1:0] tx_done_valid,
  output logic         [PORTS-1:0] tx_done_ready,
  input  tx_done_t     [PORTS-1:0] tx_done,

  // PAGE ALLOCATORS
  output logic         [CHANNELS-1:0] release_valid,
  input  logic         [CHANNELS-1:0] release_ready,
  output release_req_t [CHANNELS-1:0] release_req,
  output logic         [CHANNELS-1:0] chain_cmd_valid,
  input  logic         [CHANNELS-1:0] chain_cmd_ready,
  output chain_cmd_t   [CHANNELS-1:0] chain_cmd,
  input  logic         [CHANNELS-1:0] chain_rsp_valid,
  output logic         [CHANNELS-1:0] chain_rsp_ready,
  input  chain_rsp_t   [CHANNELS-1:0] chain_rsp,
  input  logic         [CHANNELS-1:0] alloc_error_valid,
  output logic         [CHANNELS-1:0] alloc_error_ready,
  input  logic         [CHANNELS-1:0][CONN_W-1:0] alloc_error_conn,

  // SDRAM CONTENTS LOST
  input  logic [CHANNELS-1:0] refresh_lost,

  // REGISTERS
  input  logic     reg_valid,
  input  reg_req_t reg_req,
  output logic     reg_rsp_valid,
  output reg_rsp_t reg_rsp
);

  import tcp_pkg::*;

  localparam int CONNS      = variant_conns(VARIANT);
  localparam int CONN_BITS  = variant_conn_bits(VARIANT);
  localparam int PAGE_SHIFT = variant_page_shift(VARIANT);

  localparam int QUEUE_LOG2   = 4;
  localparam int TX_ROOM      = 2;   // a port queue of 16 keeps room for every event in flight
  localparam int SEG_ROOM     = 8;   // a segment's flag of stage 4 sees at most eight writes to its last
  localparam int RELEASE_ROOM = 12;
  localparam int NOTICE_ROOM  = 8;
  localparam int CLOSE_ROOM   = 9;
  localparam int TICK_STARVE  = 63;

  typedef logic [CONN_BITS-1:0] index_t;

  if ($bits(record_t) != RECORD_W) begin : g_record_width
    $error("record_t must fill the record RAM words exactly");
  end

  // The manager reads the rest of a closed record with a read event. The statuses of a
  // card-initiated close differ only in their low three bits.
  typedef struct packed {
    logic [CONN_W-1:0] conn;
    logic [2:0]        status;
    logic              reclaim;  // chain reclaim alone, on channel
    logic              channel;
  } close_entry_t;

  localparam logic [7:0] CLOSE_STATUS_BASE = 8'h10;

  typedef struct packed {
    logic [CONN_W-1:0] conn;
    logic [1:0]        port;
  } kick_entry_t;

  // Carry chains of the first update cycle, taken from the record before the event
  typedef struct packed {
    logic [31:0]         delta;          // ack - snd_una, or ack - rcv_nxt for a receive limit
    logic                delta_zero;
    logic                ack_above;      // snd_una < ack
    logic                ack_within;     // ack <= snd_nxt
    logic [FLIGHT_W-1:0] nxt_after;      // snd_nxt - ack
    logic [25:0]         ca_less;        // ca_acked - cwnd
    logic [31:0]         cwnd_step;
    logic                slow_start;
    logic [WINDOW_W-1:0] wnd_event;      // scaled and saturated
    logic                wnd_small;      // peer window below one MSS
    logic                in_flight;      // rtx_nxt above snd_una
    logic                sent_any;
    logic                stored_any;
    logic                rtx_pending;    // rtx_nxt below snd_nxt
    logic                avail_any;      // stored bytes beyond snd_nxt
    logic                flight_full;
    logic                half_above;     // four MSS or more in flight
    logic [WINDOW_W-1:0] three_mss;
    logic [WINDOW_W-1:0] five_mss;
    logic                rtx_wide;       // snd_nxt - rtx_nxt at or above 2^11
    logic                avail_wide;     // snd_end - snd_nxt at or above 2^11
    logic                rtx_negative;
    logic                avail_negative;
    logic [LEN_W-1:0]    rtx_low;
    logic [LEN_W-1:0]    avail_low;
    logic                wnd_below_cwnd;
    logic                fit_nxt;        // snd_nxt within the window
    logic                fit_end;
    logic [LEN_W-1:0]    wnd_room;       // snd_wnd - rtx_offset, low bits
    logic [LEN_W-1:0]    cwnd_room;
    logic                wnd_wide;       // at or above 2^11
    logic                cwnd_wide;
    logic                wnd_shut;       // negative
    logic                cwnd_shut;
    logic [FLIGHT_W-1:0] rtx_plus_mss;
    logic [FLIGHT_W-1:0] rtx_plus_one;
    logic [STORED_W-1:0] end_next;       // snd_end after a store
    logic [31:0]         rtx_seq;
    logic [31:0]         nxt_seq;
    logic [31:0]         una_minus_one;
    logic [31:0]         seq_offset;     // seq - snd_una
    logic [RTT_W-1:0]    sample;
    logic [13:0]         srtt_decay;
    logic [11:0]         rttvar_decay;
    logic [RTO_W-1:0]    rto;
    logic                rtt_timing;     // a segment is timed
    logic [12:0]         error_up;       // SRTT - sample
    logic [RTT_W-1:0]    error_down;     // sample - SRTT
    logic                timer_expired;
    logic                delack_expired;
    logic [31:0]         seg_next;       // seq + len, plus one for a FIN
    logic                rcv_order;
    logic                rcv_new_data;
    logic                rcv_end_reached;
    logic                rcv_within;
    logic [LEN_W-1:0]    skip;
    logic [LEN_W-1:0]    take_end;
    logic [LEN_W-1:0]    take_limit;     // low bits of rcv_limit - rcv_nxt
    logic                room_wide;      // rcv_limit - rcv_nxt at or above 2^11, or negative
    logic                room_negative;
    logic                len_full;
    logic                limit_forward;
    logic                done_above;
    logic                done_live;
    logic [LEN_W-1:0]    done_len;
  } sums_t;

  // Decisions of the second update cycle, without carry chains
  typedef struct packed {
    logic              gen_ok;
    logic              double_error;
    logic              identity_error;
    logic              single_error;
    logic              live;
    logic              room;
    logic              seg_room;      // the event port's queue takes a segment's requests
    logic              release_room;
    logic              notice_room;
    timer_mode_e       mode_now;
    logic              mode_changed;
    logic              seg_reset;     // segment decisions, valid only for segment events
    logic              seg_answer;
    logic              new_ack;
    logic              same_ack;
    logic              wnd_grew;
    logic              dup_inflate;
    logic              dup_fast;
    logic              dup_count;
    logic              payload;
    logic              rtt_hit;
    logic [TIME_W-1:0] deadline_base; // now plus the RTO
    logic [20:0]       period_shift;  // RTO with one more doubling, for backoff below 8
    logic              period_capped; // backoff of 8 or more passes 60 s at any RTO
    logic              tick_lost;
    logic              rto_due;
    logic              persist_due;
    logic              delack_due;
    logic              retry_spent;
    logic              rcv_fin_here;
    logic              sched_run;     // the event runs the scheduler
    logic              sched_persist; // persist expiry
    logic              send_any;
    logic              send_fits;
    logic              send_ok;       // fits and passes the segment rules
    logic              store_new;     // the stored frame leaves as TX_NEW
    logic              rtx_pending;
    logic              avail_any;
    logic              taken_now;     // the allocator took the release to snd_una
    logic              sched_go;      // one MSS, or a remainder under the segment rules
    logic              sched_forced;  // persist: what fits, or one byte beyond the window
    logic              sched_probe;   // persist with nothing stored
    logic              send_full;     // the request is a whole MSS
    logic              avail_full;    // a whole MSS stored beyond snd_nxt
    logic              rcv_take;      // in-order payload within the limit
    logic              rcv_cut;       // in-order payload cut at the limit
    logic              rcv_fin_only;  // FIN at rcv_nxt after data already received
    logic              rcv_delay;     // the delivery may wait for the delayed ACK
    logic              seg_ack;       // the segment is answered with an ACK at once
    logic              kind_seg;
    logic              kind_store;
    logic              kind_read;
    logic              kind_init;
    logic              kind_free;
    logic              store_ok;
    logic              store_refused;
    logic              done_retry;
    logic              tick_live;
    logic              tick_lost_close;
    logic              tick_work;     // sweep with queue room
    logic              retry_close;
    logic              rto_fire;
    logic              persist_fire;
    logic              delack_fire;
    logic              limit_ok;
    logic              close_ok;
    logic              error_ok;
    logic              chain_reclaim; // allocator error for a slot not active on that channel
    logic [LEN_W-1:0]  usable_low;
    logic              edge_open;     // rtx_nxt below the window edge
    logic              ack_covers;    // the new ACK reaches rtx_nxt
    logic              delta_full;    // at least one MSS acknowledged or granted
    logic              limit_opens;   // the receive limit lifts the room to one MSS
    logic [FLIGHT_W-1:0] rtx_after;   // offsets once snd_una moves to ack
    logic [FLIGHT_W-1:0] rtt_after;
    logic [STORED_W-1:0] end_after;
    logic [31:0]       cwnd_plus_delta;
    logic [31:0]       ca_sum;
    logic [25:0]       ca_excess;     // ca_sum - cwnd
    logic [WINDOW_W-1:0] cwnd_loss;   // cwnd after a fast retransmit
    logic [WINDOW_W-1:0] cwnd_base;   // ssthresh after recovery, one MSS after an RTO
  } calc_t;

  typedef struct packed {
    result_t             partial;
    logic                upkeep;
    logic                timing_before;
    logic                first_send;
    logic [FLIGHT_W-1:0] first_end;
    logic                want_release;
    logic                want_notice;
    logic                want_kick;
    logic                lift;
    logic                mode_changed;
    timer_mode_e         mode_now;
    logic [TIME_W-1:0]   deadline_base;
    logic                expired;        // RTO or persist expiry
    logic [TIME_W-1:0]   period_next;    // at most 60 s
    logic                release_room;
    logic                notice_room;
  } update_t;

  typedef struct packed {
    logic   valid;
    event_t event_data;
  } stage_t;

  // HELPERS
  function automatic logic [WINDOW_W-1:0] saturate(input logic [31:0] value);
    return (|value[31:WINDOW_W]) ? '1 : value[WINDOW_W-1:0];
  endfunction

  // a + b - c through one carry chain
  function automatic logic [31:0] add_sub(input logic [31:0] a, input logic [31:0] b,
                                          input logic [31:0] c);
    logic [31:0] sum;
    logic [30:0] majority;
    sum      = a ^ b ^ ~c;
    majority = (a[30:0] & b[30:0]) | (a[30:0] & ~c[30:0]) | (b[30:0] & ~c[30:0]);
    return sum + {majority, 1'b1};
  endfunction

  // Offsets and windows with a sign bit
  localparam int NARROW_W = STORED_W + 1;

  // The same on values below 2^25
  localparam int SHORT_W = 26;

  function automatic request_t make_request(input tx_kind_e kind, input logic [31:0] seq,
                                            input logic [LEN_W-1:0] len, input logic psh);
    request_t request;
    request.valid = 1'b1;
    request.kind  = kind;
    request.seq   = seq;
    request.len   = len;
    request.psh   = psh;
    return request;
  endfunction

  // MILLISECOND CLOCK
  logic [16:0]       ms_prescale;
  logic [TIME_W-1:0] now;

  always_ff @(posedge clk)
    if (rst) begin
      ms_prescale <= '0;
      now         <= '0;
    end else if (ms_prescale == 17'(CORE_CYCLES_PER_MS - 1)) begin
      ms_prescale <= '0;
      now         <= now + 1'b1;
    end else begin
      ms_prescale <= ms_prescale + 1'b1;
    end

  // RECORD CLEAR AFTER RESET
  logic   clearing;
  index_t clear_index;

  always_ff @(posedge clk)
    if (rst) begin
      clearing    <= 1'b1;
      clear_index <= '0;
    end else if (clearing) begin
      clear_index <= clear_index + 1'b1;
      if (clear_index == index_t'(CONNS - 1)) clearing <= 1'b0;
    end

  // PIPELINE SIGNALS
  stage_t  issue;
  logic    issue_fire;
  stage_t  stage0_q, stage1_q, stage2_q, stage3_q, stage4_q, stage5_q, stage6_q;
  result_t result;
  update_t update, update_q;
  result_t result_q;
  logic    result_pulse;

  record_t init_record;
  logic    host_request;
  event_t  host_event;  // each kind reads only the fields its state sets
  logic    host_done;

  logic [PORTS-1:0]    tx_room_q, seg_room_q;
  logic [CHANNELS-1:0] release_room_q;
  logic                notice_room_q;
  logic                close_room_q;

  // CONNECTION MANAGER
  typedef enum logic [4:0] {
    M_IDLE,
    M_DECODE,
    M_CHECK,
    M_INSERT,
    M_INSERT_WAIT,
    M_CHAIN,
    M_CHAIN_WAIT,
    M_UNDO,
    M_UNDO_WAIT,
    M_REFUSED,
    M_REFUSED_WAIT,
    M_INIT_WAIT,
    M_CLOSE_WAIT,
    M_LIMIT_WAIT,
    M_ERROR_READ,
    M_ERROR_REPORT,
    M_REMOVE,
    M_REMOVE_WAIT,
    M_RECLAIM,
    M_RECLAIM_WAIT,
    M_FREE_WAIT,
    M_COMPLETE
  } manager_state_e;

  manager_state_e manager_state;
  desc_t          command;
  logic [GEN_W-1:0] new_gen;
  logic [1:0]     close_port;
  logic [GEN_W-1:0] close_gen;
  logic [7:0]     close_tag;
  status_e        close_status;
  logic [31:0]    final_snd_nxt, final_rcv_nxt;
  cpl_t           completion;
  logic           close_fifo_valid, close_fifo_ready;
  logic           close_waiting_q;
  close_entry_t   close_fifo_data;
  logic           close_push;
  close_entry_t   close_push_data;
  logic [QUEUE_LOG2:0] close_used;

  logic           host_ok;
  slot_state_e    host_state;
  logic [GEN_W-1:0] host_gen;
  logic [1:0]     host_port;

  logic           count_install, count_close, count_conn_error;
  logic           count_no_slot, count_quota, count_busy, count_bad_arg;

  logic install_args_ok;
  logic conn_ok;
  logic errors_quiet_q;   // no allocator error offered on the install's channel last cycle
  logic reclaim_only;     // the close entry asks for a chain reclaim alone
  logic install_reclaim;  // a reclaim of the installing slot's chain was queued
  logic channel;
  logic close_channel;

  // Argument checks, registered as the descriptor is taken
  always_ff @(posedge clk)
    if (rst) begin
      conn_ok         <= 1'b0;
      install_args_ok <= 1'b0;
    end else if (manager_state == M_IDLE) begin
      conn_ok         <= below(32'(desc.conn), CONNS);
      install_args_ok <= below(32'(desc.conn), CONNS) && below(32'(desc.port), PORTS)
                      && !below(32'(desc.mss), 64) && below(32'(desc.mss), 1461)
                      && desc.snd_wscale != 4'd15 && desc.rcv_wscale != 4'd15
                      && !below(32'(desc.quota), 3) && below(32'(desc.quota), PAGES + 1)
                      && seq_le(desc.rcv_seq, desc.rcv_limit);
    end
  assign channel       = command.port[1];
  assign close_channel = close_port[1];

  // First record of a connection
  always_comb begin
    init_record            = '0;
    init_record.state      = SLOT_ACTIVE;
    init_record.gen        = new_gen;
    init_record.port       = command.port[1:0];
    init_record.mss        = command.mss[LEN_W-1:0];
    init_record.snd_wscale = command.snd_wscale;
    init_record.rcv_wscale = command.rcv_wscale;
    init_record.quota_less = 14'(command.quota - 16'd1);
    init_record.phase      = command.snd_seq[11:0];
    init_record.host_more  = 1'b1;
    init_record.snd_una    = command.snd_seq;
    init_record.rcv_nxt    = command.rcv_seq;
    init_record.rcv_limit  = command.rcv_limit;
    init_record.cwnd       = below(32'(command.mss), 1096) ? WINDOW_W'({command.mss, 2'b00}) : WINDOW_W'(4380);
    init_record.ssthresh   = '1;

    // The host may send nothing before its first notice, which the sweep sends on its
    // first visit to the new record
    init_record.notice_owed = 1'b1;
  end

  always_ff @(posedge clk)
    if (rst) begin
      manager_state <= M_IDLE;
      host_request  <= 1'b0;
      command       <= '0;
      new_gen       <= '0;
      close_port    <= '0;
      close_gen     <= '0;
      close_tag     <= '0;
      close_status  <= ST_OK;
      reclaim_only  <= 1'b0;
      final_snd_nxt <= '0;
      final_rcv_nxt <= '0;
      host_event    <= '0;
      cpl_valid     <= 1'b0;
      completion <= '0;
    end else begin
      if (issue_fire && issue.event_data.kind inside {EV_READ, EV_INIT, EV_LIMIT, EV_CLOSE, EV_FREE})
        host_request <= 1'b0;
      if (cpl_valid && cpl_ready) cpl_valid <= 1'b0;

      case (manager_state)
        M_IDLE:
          if (!clearing && !cpl_valid) begin
            if (close_waiting_q) begin
              // The reclaim sends the sequence and quota fields, so they are cleared
              command.conn    <= 16'(close_fifo_data.conn);
              command.snd_seq <= '0;
              command.quota   <= '0;
              close_status    <= status_e'(CLOSE_STATUS_BASE | 8'(close_fifo_data.status));
              close_tag       <= '0;
              reclaim_only    <= close_fifo_data.reclaim;
              if (close_fifo_data.reclaim) begin
                close_port    <= {close_fifo_data.channel, 1'b0};
                close_gen     <= '0;
                manager_state <= M_RECLAIM;
              end else begin
                host_event.kind <= EV_READ;
                host_event.conn <= CONN_W'(close_fifo_data.conn[CONN_BITS-1:0]);
                host_request    <= 1'b1;
                manager_state   <= M_ERROR_READ;
              end
            end else if (desc_valid) begin
              command       <= desc;
              manager_state <= M_DECODE;
            end
          end

        M_DECODE: begin
          host_event.conn <= CONN_W'(command.conn[CONN_BITS-1:0]);
          host_event.gen  <= command.gen;
          host_event.ack  <= command.rcv_limit;
          completion        <= '0;
          completion.op     <= cpl_op_e'(command.op);
          completion.tag    <= command.tag;
          completion.conn   <= command.conn;
          completion.gen    <= command.gen;
          completion.status <= ST_BAD_ARG;
          case (command.op)
            OP_INSTALL:
              if (install_args_ok) begin
                host_event.kind <= EV_READ;
                host_request    <= 1'b1;
                manager_state   <= M_CHECK;
              end else begin
                cpl_valid     <= 1'b1;
                manager_state <= M_COMPLETE;
              end
            OP_CLOSE:
              if (conn_ok) begin
                host_event.kind <= EV_CLOSE;
                host_request    <= 1'b1;
                manager_state   <= M_CLOSE_WAIT;
              end else begin
                cpl_valid     <= 1'b1;
                manager_state <= M_COMPLETE;
              end
            OP_RCV_LIMIT:
              if (conn_ok) begin
                host_event.kind <= EV_LIMIT;
                host_request    <= 1'b1;
                manager_state   <= M_LIMIT_WAIT;
              end else begin
                cpl_valid     <= 1'b1;
                manager_state <= M_COMPLETE;
              end
            default: begin
              cpl_valid     <= 1'b1;
              manager_state <= M_COMPLETE;
            end
          endcase
        end

        // INSTALL
        M_CHECK:
          if (host_done) begin
            new_gen <= host_gen + 1'b1;
            if (host_ok && host_state == SLOT_FREE) begin
              manager_state <= M_INSERT;
            end else begin
              completion.status <= ST_BUSY;
              cpl_valid         <= 1'b1;
              manager_state     <= M_COMPLETE;
            end
          end

        M_INSERT:
          if (table_cmd_ready) manager_state <= M_INSERT_WAIT;

        M_INSERT_WAIT:
          if (table_rsp_valid) begin
            if (table_rsp.ok) begin
              manager_state <= M_CHAIN;
            end else begin
              completion.status <= ST_NO_SLOT;
              cpl_valid         <= 1'b1;
              manager_state     <= M_COMPLETE;
            end
          end

        M_CHAIN:
          if (chain_cmd_ready[channel]) manager_state <= M_CHAIN_WAIT;

        M_CHAIN_WAIT:
          if (chain_rsp_valid[channel]) begin
            if (chain_rsp[channel].ok) begin
              host_event.kind   <= EV_INIT;
              host_event.gen    <= new_gen;
              host_event.window <= command.peer_window;
              host_request      <= 1'b1;
              manager_state     <= M_INIT_WAIT;
            end else begin
              manager_state <= M_UNDO;
            end
          end

        M_UNDO:
          if (table_cmd_ready) manager_state <= M_UNDO_WAIT;

        M_UNDO_WAIT:
          if (table_rsp_valid) manager_state <= M_REFUSED;

        // The allocator refuses a chain record that is not idle as well as a quota. A
        // record with a double error has been reported, so once the channel's errors are
        // taken a read event trails their events, and a reclaim queued for this slot
        // means the refusal was not for the quota. The error stage drops its valid for a
        // cycle between two errors, so the input must be low for two cycles.
        M_REFUSED:
          if (!alloc_error_valid[channel] && errors_quiet_q) begin
            host_event.kind <= EV_READ;
            host_request    <= 1'b1;
            manager_state   <= M_REFUSED_WAIT;
          end

        M_REFUSED_WAIT:
          if (host_done) begin
            completion.status <= install_reclaim ? ST_BUSY : ST_QUOTA;
            cpl_valid         <= 1'b1;
            manager_state     <= M_COMPLETE;
          end

        M_INIT_WAIT:
          if (host_done) begin
            completion.status <= ST_OK;
            completion.gen    <= new_gen;
            cpl_valid         <= 1'b1;
            manager_state     <= M_COMPLETE;
          end

        // CLOSE AND RECEIVE LIMIT
        M_CLOSE_WAIT:
          if (host_done) begin
            if (host_ok) begin
              close_port    <= host_port;
              close_gen     <= host_gen;
              close_tag     <= command.tag;
              final_snd_nxt <= result_q.snd_nxt;
              final_rcv_nxt <= result_q.record.rcv_nxt;
              manager_state <= M_REMOVE;
            end else begin
              completion.status <= ST_STALE_GEN;
              cpl_valid         <= 1'b1;
              manager_state     <= M_COMPLETE;
            end
          end

        M_LIMIT_WAIT:
          if (host_done) begin
            if (host_ok)
              completion.status <= ST_OK;
            else if (host_state == SLOT_ACTIVE && host_gen == command.gen)
              completion.status <= ST_BAD_ARG;
            else
              completion.status <= ST_STALE_GEN;
            cpl_valid     <= 1'b1;
            manager_state <= M_COMPLETE;
          end

        // TEARDOWN
        M_ERROR_READ:
          if (host_done) begin
            close_port    <= host_port;
            close_gen     <= host_gen;
            final_snd_nxt <= result_q.snd_nxt;
            final_rcv_nxt <= result_q.record.rcv_nxt;
            manager_state <= M_ERROR_REPORT;
          end

        M_ERROR_REPORT: begin
          completion        <= '0;
          completion.op     <= CPL_CONN_ERROR;
          completion.status <= close_status;
          completion.gen    <= close_gen;
          completion.conn   <= command.conn;
          cpl_valid         <= 1'b1;
          manager_state     <= M_REMOVE;
        end

        M_REMOVE:
          if (!cpl_valid && table_cmd_ready) manager_state <= M_REMOVE_WAIT;

        M_REMOVE_WAIT:
          if (table_rsp_valid) manager_state <= M_RECLAIM;

        M_RECLAIM:
          if (chain_cmd_ready[close_channel]) manager_state <= M_RECLAIM_WAIT;

        M_RECLAIM_WAIT:
          if (chain_rsp_valid[close_channel]) begin
            // The flag is cleared here, because a host close takes this state without
            // passing the close queue that sets it
            if (reclaim_only) begin
              reclaim_only  <= 1'b0;
              manager_state <= M_IDLE;
            end else begin
              host_event.kind <= EV_FREE;
              host_event.conn <= CONN_W'(command.conn[CONN_BITS-1:0]);
              host_request    <= 1'b1;
              manager_state   <= M_FREE_WAIT;
            end
          end

        M_FREE_WAIT:
          if (host_done) begin
            completion        <= '0;
            completion.op     <= CPL_CLOSE;
            completion.tag    <= close_tag;
            completion.status <= ST_OK;
            completion.gen    <= close_gen;
            completion.conn   <= command.conn;
            cpl_valid         <= 1'b1;
            manager_state     <= M_COMPLETE;
          end

        M_COMPLETE:
          if (cpl_valid && cpl_ready) begin
            final_snd_nxt <= '0;
            final_rcv_nxt <= '0;
            manager_state <= M_IDLE;
          end

        default: manager_state <= M_IDLE;
      endcase
    end

  // The close values reach the completion straight from their registers, which hold
  // zero outside a close
  always_comb begin
    cpl       = completion;
    cpl.data0 = final_snd_nxt;
    cpl.data1 = final_rcv_nxt;
  end

  // The close queue is seen through a flop, because its count feeds the wide enables
  // of the manager. Only the manager reads the queue, so the flag never runs ahead of it.
  always_ff @(posedge clk)
    if (rst) close_waiting_q <= 1'b0;
    else     close_waiting_q <= close_fifo_valid && !close_fifo_ready;

  // A reclaim queued in the two cycles before close_waiting_q rises can meet a descriptor
  // taken for the same slot, so the idle manager compares the waiting descriptor too.
  logic reclaim_match, install_flow;

  always_comb begin
    index_t watch_conn;
    logic   watch_channel;
    watch_conn    = (manager_state == M_IDLE) ? index_t'(desc.conn) : index_t'(command.conn);
    watch_channel = (manager_state == M_IDLE) ? desc.port[1] : command.port[1];
    reclaim_match = close_push && close_push_data.reclaim && close_push_data.channel == watch_channel
                 && index_t'(close_push_data.conn) == watch_conn
                 && (manager_state != M_IDLE || desc_valid);
    install_flow  = manager_state inside {M_IDLE, M_DECODE, M_CHECK, M_INSERT, M_INSERT_WAIT, M_CHAIN,
                                          M_CHAIN_WAIT, M_UNDO, M_UNDO_WAIT, M_REFUSED, M_REFUSED_WAIT};
  end

  always_ff @(posedge clk) errors_quiet_q <= !alloc_error_valid[channel];

  always_ff @(posedge clk)
    if (rst || !install_flow || (close_fifo_ready && !reclaim_match))
      install_reclaim <= 1'b0;
    else if (reclaim_match)
      install_reclaim <= 1'b1;

  assign desc_ready       = !rst && !clearing && manager_state == M_IDLE && !cpl_valid && !close_waiting_q;
  assign close_fifo_ready = !clearing && manager_state == M_IDLE && !cpl_valid && close_waiting_q;

  // Table and allocator commands
  always_comb begin
    table_cmd_valid = manager_state inside {M_INSERT, M_UNDO} || (manager_state == M_REMOVE && !cpl_valid);
    table_cmd       = '0;
    table_cmd.conn  = CONN_W'(command.conn[CONN_BITS-1:0]);
    if (manager_state == M_INSERT) begin
      table_cmd.op                     = TABLE_INSERT;
      table_cmd.info.valid             = 1'b1;
      table_cmd.info.gen               = new_gen;
      table_cmd.info.tuple.port        = command.port[1:0];
      table_cmd.info.tuple.local_ip    = command.local_ip;
      table_cmd.info.tuple.remote_ip   = command.remote_ip;
      table_cmd.info.tuple.local_port  = command.local_port;
      table_cmd.info.tuple.remote_port = command.remote_port;
      table_cmd.info.remote_mac        = command.remote_mac;
      table_cmd.info.mss               = command.mss[LEN_W-1:0];
    end else begin
      table_cmd.op = TABLE_REMOVE;
    end

    chain_cmd_valid = '0;
    chain_rsp_ready = '0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      chain_cmd[ch]       = '0;
      chain_cmd[ch].conn  = CONN_W'(command.conn[CONN_BITS-1:0]);
      chain_cmd[ch].seq   = command.snd_seq;
      chain_cmd[ch].quota = command.quota;
      chain_cmd[ch].op    = (manager_state == M_CHAIN) ? CHAIN_INSTALL : CHAIN_RECLAIM;
      chain_cmd[ch].gen   = (manager_state == M_CHAIN) ? new_gen : close_gen;
    end
    if (manager_state == M_CHAIN) chain_cmd_valid[channel] = 1'b1;
    if (manager_state == M_RECLAIM) chain_cmd_valid[close_channel] = 1'b1;
    if (manager_state == M_CHAIN_WAIT) chain_rsp_ready[channel] = 1'b1;
    if (manager_state == M_RECLAIM_WAIT) chain_rsp_ready[close_channel] = 1'b1;
  end

  // Manager counters
  assign count_install    = manager_state == M_INIT_WAIT && host_done;
  assign count_close      = manager_state == M_FREE_WAIT && host_done;
  assign count_conn_error = manager_state == M_IDLE && !clearing && !cpl_valid && close_waiting_q
                         && !close_fifo_data.reclaim;
  assign count_busy       = (manager_state == M_CHECK && host_done && !(host_ok && host_state == SLOT_FREE))
                         || (manager_state == M_REFUSED_WAIT && host_done && install_reclaim);
  assign count_no_slot    = manager_state == M_INSERT_WAIT && table_rsp_valid && !table_rsp.ok;
  assign count_quota      = manager_state == M_REFUSED_WAIT && host_done && !install_reclaim;
  assign count_bad_arg    = manager_state == M_DECODE && command.op == OP_INSTALL && !install_args_ok;

  // CLOSE QUEUE
  // The room flags stop issue before the close, transmit, release and notice queues
  // fill, so a write never finds them full. A full kick queue drops the kick.
  tcp_queue #(.WIDTH($bits(close_entry_t))) u_close_fifo (
    .clk, .rst,
    .write_valid(close_push), .write_data(close_push_data),
    .read_valid(close_fifo_valid), .read_ready(close_fifo_ready), .read_data(close_fifo_data),
    .used(close_used)
  );

  // TAKEN RELEASES
  logic         [CHANNELS-1:0] taken_valid, taken_ready;
  release_req_t [CHANNELS-1:0] taken_data;

  // KICK QUEUE
  // The queue head is held in flops in front of the arbiter, because a read of
  // the LUT RAM and the connection compare do not fit the arbiter's cycle.
  logic         kick_valid, kick_ready, kick_push;
  logic         kick_queued;
  kick_entry_t  kick_data, kick_push_data, kick_queue_data;

  // verilator lint_off PINCONNECTEMPTY
  tcp_queue #(.WIDTH($bits(kick_entry_t))) u_kick_fifo (
    .clk, .rst,
    .write_valid(kick_push), .write_data(kick_push_data),
    .read_valid(kick_queued), .read_ready(!kick_valid || kick_ready), .read_data(kick_queue_data),
    .used()
  );
  // verilator lint_on PINCONNECTEMPTY

  always_ff @(posedge clk)
    if (rst)
      kick_valid <= 1'b0;
    else if (!kick_valid || kick_ready)
      kick_valid <= kick_queued;

  always_ff @(posedge clk)
    if (!kick_valid || kick_ready) kick_data <= kick_queue_data;

  // EVENT ARBITER
  // Host commands and errors first, then a starving sweep, kicks, the port
  // events in rotation, and the sweep in any idle slot. The choice is made in
  // the cycle before the issue cycle and held in flops, which is safe because a
  // source keeps valid up to its transfer.
  localparam int SOURCES = 3 * PORTS;

  logic                 issue_phase;
  logic                 arbitrate;
  logic [SOURCES-1:0]   source_valid;
  logic [SOURCES-1:0]   rotate_mask;
  logic [SOURCES-1:0]   upper_valid, port_pick;
  index_t               sweep_index, sweep_next;
  logic [5:0]           tick_wait;
  logic [CHANNELS-1:0][CONN_BITS:0] lost_left;
  logic                 choose_host, choose_table_error, choose_tick, choose_kick;
  logic                 tick_clear;
  logic [CHANNELS-1:0]  choose_alloc_error, choose_taken;
  logic [SOURCES-1:0]   choose_source;
  logic                 grant_host, grant_table_error, grant_tick, grant_kick;
  logic [CHANNELS-1:0]  grant_alloc_error, grant_taken;
  logic [SOURCES-1:0]   source_grant;

  // The arbitration slot is decided a cycle ahead, so the close room it uses is
  // one cycle older, which the room of 9 allows for.
  always_ff @(posedge clk)
    if (rst) arbitrate <= 1'b0;
    else     arbitrate <= issue_phase && !clearing && close_room_q;

  // SPACING CHECK
  // An event may not follow another one of the same connection in any of the four
  // previous slots, so its record read comes after the write of the last result and
  // the pipeline needs no bypass. In each issue cycle a source compares its connection
  // with the event being issued and keeps the results of the three slots before, and
  // the next arbitration uses them. A grant or a cycle without valid sets the history
  // to matches, because the next connection was not compared, so a new event waits
  // three slots. The sweep changes its connection at every grant, so it is compared
  // in full, at the index it will present next, against the event being issued and
  // those in stages 1, 3 and 5. Only the low TAG_W bits are compared. A false match
  // delays an event by a slot and never lets two events of one connection come closer.
  localparam int HOST_SOURCE  = SOURCES;
  localparam int TABLE_SOURCE = SOURCES + 1;
  localparam int ALLOC_SOURCE = SOURCES + 2;
  localparam int TAKEN_SOURCE = SOURCES + 2 + CHANNELS;
  localparam int TICK_SOURCE  = SOURCES + 2 + 2 * CHANNELS;
  localparam int KICK_SOURCE  = TICK_SOURCE + 1;
  localparam int ALL_SOURCES  = KICK_SOURCE + 1;

  localparam int TAG_W = 6;

  typedef logic [TAG_W-1:0] tag_t;

  logic [ALL_SOURCES-1:0]             any_valid, any_granted, seen_q, spaced;
  logic [ALL_SOURCES-1:0][CONN_W-1:0] any_conn;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      any_valid[p]             = seg_valid[p];
      any_valid[PORTS + p]     = store_valid[p];
      any_valid[2 * PORTS + p] = tx_done_valid[p];
      any_conn[p]              = seg[p].conn;
      any_conn[PORTS + p]      = store[p].conn;
      any_conn[2 * PORTS + p]  = tx_done[p].conn;
    end
    any_valid[HOST_SOURCE]  = host_request;
    any_conn[HOST_SOURCE]   = host_event.conn;
    any_valid[TABLE_SOURCE] = table_error_valid;
    any_conn[TABLE_SOURCE]  = table_error_conn;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      any_valid[ALLOC_SOURCE + ch] = alloc_error_valid[ch];
      any_conn[ALLOC_SOURCE + ch]  = alloc_error_conn[ch];
      any_valid[TAKEN_SOURCE + ch] = taken_valid[ch];
      any_conn[TAKEN_SOURCE + ch]  = taken_data[ch].conn;
    end
    // The sweep is compared at the index it will present after a grant
    any_valid[TICK_SOURCE] = 1'b1;
    any_conn[TICK_SOURCE]  = CONN_W'(grant_tick ? sweep_next : sweep_index);
    any_valid[KICK_SOURCE] = kick_valid;
    any_conn[KICK_SOURCE]  = kick_data.conn;

    any_granted = {grant_kick, 1'b0, grant_taken, grant_alloc_error, grant_table_error,
                   grant_host, source_grant};
  end

  logic [ALL_SOURCES-1:0]      issue_match, match_q, waiting_q, clear;
  logic [ALL_SOURCES-1:0][2:0] history_q;  // matches with the events of the three slots before
  logic                        sweep_apart_q;

  always_comb
    for (int i = 0; i < ALL_SOURCES; i++)
      issue_match[i] = issue.valid && tag_t'(issue.event_data.conn) == tag_t'(any_conn[i]);

  // The compares of an issue cycle are registered and used in the arbitration cycle after
  // it, and the history takes them in that cycle, so the compare path ends at a flop.
  // Arbitration cycles always follow issue cycles.
  always_ff @(posedge clk)
    if (rst) begin
      seen_q        <= '0;
      waiting_q     <= '0;
      match_q       <= '0;
      sweep_apart_q <= 1'b0;
      history_q     <= '1;
    end else begin
      seen_q        <= any_valid;
      waiting_q     <= any_valid & ~any_granted;
      match_q       <= issue_match;
      sweep_apart_q <= !(stage1_q.valid && tag_t'(stage1_q.event_data.conn) == tag_t'(any_conn[TICK_SOURCE]))
                    && !(stage3_q.valid && tag_t'(stage3_q.event_data.conn) == tag_t'(any_conn[TICK_SOURCE]))
                    && !(stage5_q.valid && tag_t'(stage5_q.event_data.conn) == tag_t'(any_conn[TICK_SOURCE]));
      if (!issue_phase)
        for (int i = 0; i < ALL_SOURCES; i++)
          history_q[i] <= waiting_q[i] ? {history_q[i][1:0], match_q[i]} : 3'b111;
    end

  always_comb
    for (int i = 0; i < ALL_SOURCES; i++)
      if (i == TICK_SOURCE) clear[i] = waiting_q[i] && !match_q[i] && sweep_apart_q;
      else clear[i] = waiting_q[i] && !match_q[i] && history_q[i] == '0;

  assign spaced     = any_valid & seen_q & clear;
  assign sweep_next = (sweep_index == index_t'(CONNS - 1)) ? '0 : sweep_index + 1'b1;

  always_comb begin
    // Segment and completion events take no queue room here. A busy builder never holds up a
    // verdict, and a builder that waits for its completion to be taken can always drain its queue.
    for (int p = 0; p < PORTS; p++) begin
      source_valid[p]             = spaced[p];
      source_valid[PORTS + p]     = spaced[PORTS + p] && tx_room_q[p];
      source_valid[2 * PORTS + p] = spaced[2 * PORTS + p];
    end

    tick_clear = spaced[TICK_SOURCE];

    // Rotation: the lowest eligible source above the last one served, else the lowest
    upper_valid = source_valid & rotate_mask;
    port_pick   = (upper_valid != '0) ? (upper_valid & (~upper_valid + 1'b1))
                                      : (source_valid & (~source_valid + 1'b1));

    choose_host        = 1'b0;
    choose_table_error = 1'b0;
    choose_alloc_error = '0;
    choose_taken       = '0;
    choose_tick        = 1'b0;
    choose_kick        = 1'b0;
    choose_source      = '0;
    if (arbitrate) begin
      if (spaced[HOST_SOURCE])
        choose_host = 1'b1;
      else if (spaced[TABLE_SOURCE])
        choose_table_error = 1'b1;
      else if (spaced[ALLOC_SOURCE])
        choose_alloc_error[0] = 1'b1;
      else if (spaced[ALLOC_SOURCE + 1])
        choose_alloc_error[1] = 1'b1;
      else if (spaced[TAKEN_SOURCE])
        choose_taken[0] = 1'b1;
      else if (spaced[TAKEN_SOURCE + 1])
        choose_taken[1] = 1'b1;
      else if (tick_wait == 6'(TICK_STARVE) && tick_clear)
        choose_tick = 1'b1;
      else if (spaced[KICK_SOURCE] && tx_room_q[kick_data.port])
        choose_kick = 1'b1;
      else if (source_valid != '0)
        choose_source = port_pick;
      else if (tick_clear)
        choose_tick = 1'b1;
    end
  end

  always_ff @(posedge clk)
    if (rst) begin
      issue_phase       <= 1'b0;
      grant_host        <= 1'b0;
      grant_table_error <= 1'b0;
      grant_alloc_error <= '0;
      grant_taken       <= '0;
      grant_tick        <= 1'b0;
      grant_kick        <= 1'b0;
      source_grant      <= '0;
    end else begin
      issue_phase       <= !issue_phase;
      grant_host        <= choose_host;
      grant_table_error <= choose_table_error;
      grant_alloc_error <= choose_alloc_error;
      grant_taken       <= choose_taken;
      grant_tick        <= choose_tick;
      grant_kick        <= choose_kick;
      source_grant      <= choose_source;
    end

  assign issue_fire = grant_host || grant_table_error || (|grant_alloc_error) || (|grant_taken)
                   || grant_tick || grant_kick || (|source_grant);

  assign seg_ready         = source_grant[PORTS-1:0];
  assign store_ready       = source_grant[2*PORTS-1:PORTS];
  assign tx_done_ready     = source_grant[3*PORTS-1:2*PORTS];
  assign table_error_ready = grant_table_error;
  assign alloc_error_ready = grant_alloc_error;
  assign kick_ready        = grant_kick;
  assign taken_ready       = grant_taken;

  // Grants are one-hot, so the event is an AND-OR of the sources
  always_comb begin
    event_t candidate;
    issue.valid      = issue_fire;
    issue.event_data = '0;

    if (grant_host) issue.event_data = host_event;

    candidate      = '0;
    candidate.kind = EV_ERROR;
    if (grant_table_error) begin
      candidate.conn   = CONN_W'(table_error_conn[CONN_BITS-1:0]);
      issue.event_data = issue.event_data | candidate;
    end
    for (int ch = 0; ch < CHANNELS; ch++)
      if (grant_alloc_error[ch]) begin
        candidate      = '0;
        candidate.kind = EV_CHAIN_ERROR;
        candidate.conn = CONN_W'(alloc_error_conn[ch][CONN_BITS-1:0]);
        candidate.port = {1'(ch), 1'b0};
        issue.event_data = issue.event_data | candidate;
      end

    for (int ch = 0; ch < CHANNELS; ch++)
      if (grant_taken[ch]) begin
        candidate      = '0;
        candidate.kind = EV_TAKEN;
        candidate.conn = CONN_W'(taken_data[ch].conn[CONN_BITS-1:0]);
        candidate.gen  = taken_data[ch].gen;
        candidate.ack  = taken_data[ch].ack;
        issue.event_data = issue.event_data | candidate;
      end

    if (grant_tick) begin
      candidate      = '0;
      candidate.kind = EV_TICK;
      candidate.conn = CONN_W'(sweep_index);
      for (int ch = 0; ch < CHANNELS; ch++) candidate.lost[ch] = lost_left[ch] != '0;
      issue.event_data = issue.event_data | candidate;
    end

    if (grant_kick) begin
      candidate      = '0;
      candidate.kind = EV_KICK;
      candidate.conn = CONN_W'(kick_data.conn[CONN_BITS-1:0]);
      candidate.port = kick_data.port;
      issue.event_data = issue.event_data | candidate;
    end

    for (int p = 0; p < PORTS; p++) begin
      if (source_grant[p]) begin
        candidate        = '0;
        candidate.kind   = EV_SEG;
        candidate.port   = 2'(p);
        candidate.conn   = CONN_W'(seg[p].conn[CONN_BITS-1:0]);
        candidate.gen    = seg[p].gen;
        candidate.seq    = seg[p].seq;
        candidate.ack    = seg[p].ack;
        candidate.window = seg[p].window;
        candidate.flags  = seg[p].flags;
        candidate.len    = seg[p].len;
        issue.event_data = issue.event_data | candidate;
      end
      if (source_grant[PORTS + p]) begin
        candidate              = '0;
        candidate.kind         = EV_STORE;
        candidate.port         = 2'(p);
        candidate.conn         = CONN_W'(store[p].conn[CONN_BITS-1:0]);
        candidate.gen          = store[p].gen;
        candidate.seq          = store[p].seq;
        candidate.len          = store[p].len;
        candidate.last         = store[p].last;
        candidate.store_status = store[p].status;
        issue.event_data = issue.event_data | candidate;
      end
      if (source_grant[2 * PORTS + p]) begin
        candidate           = '0;
        candidate.kind      = EV_DONE;
        candidate.port      = 2'(p);
        candidate.conn      = CONN_W'(tx_done[p].conn[CONN_BITS-1:0]);
        candidate.gen       = tx_done[p].gen;
        candidate.seq       = tx_done[p].seq;
        candidate.len       = tx_done[p].len;
        candidate.done_kind = tx_done[p].kind;
        candidate.ok        = tx_done[p].ok;
        candidate.retry     = tx_done[p].retry;
        issue.event_data = issue.event_data | candidate;
      end
    end
  end

  always_ff @(posedge clk)
    if (rst) begin
      rotate_mask <= '1;
      sweep_index <= '0;
      tick_wait   <= '0;
      lost_left   <= '0;
    end else begin
      if (|source_grant)
        rotate_mask <= ~(source_grant | (source_grant - 1'b1));

      if (grant_tick) begin
        sweep_index <= sweep_next;
        tick_wait   <= '0;
      end else if (!clearing && tick_wait != 6'(TICK_STARVE)) begin
        tick_wait <= tick_wait + 1'b1;
      end

      // One full sweep closes every connection that had bytes stored when the contents went
      for (int ch = 0; ch < CHANNELS; ch++)
        if (refresh_lost[ch])
          lost_left[ch] <= (CONN_BITS+1)'(CONNS);
        else if (grant_tick && lost_left[ch] != '0)
          lost_left[ch] <= lost_left[ch] - 1'b1;
    end

  // RECORD RAM
  // Word w holds data bits word_base(w) and up, with its check bits and the overall
  // parity on top. The RAM word is the code words side by side.
  function automatic int word_width(input int w);
    return (w == WORDS - 1) ? IDENTITY_W : LOWER_W;
  endfunction

  function automatic int word_base(input int w);
    return w * LOWER_W;
  endfunction

  function automatic int check_width(input int w);
    return secded_pkg::check_bits(word_width(w));
  endfunction

  function automatic int code_base(input int w);
    int base;
    base = 0;
    for (int k = 0; k < w; k++) base += word_width(k) + check_width(k) + 1;
    return base;
  endfunction

  localparam int RAM_W = code_base(WORDS);

  logic                      ram_write;
  index_t                    ram_write_index;
  logic [RAM_W-1:0]          ram_write_data;
  logic [RAM_W-1:0]          result_code;
  logic [RAM_W-1:0]          ram_read_data;

  // The overall parity is taken from the data bits directly rather than from the check
  // bits, which halves the XOR depth in front of the RAM. The code is that of secded_enc.
  for (genvar w = 0; w < WORDS; w++) begin : g_encode
    localparam int D = word_width(w);
    localparam int R = check_width(w);

    logic [D-1:0]        data;
    logic [R-1:0]        check;
    logic [R:0][D-1:0]   mask;  // check bits, then the overall parity

    assign data = result_q.record[word_base(w) +: D];

    // A data bit enters the overall parity when its position has an even number of
    // ones, because it already enters an odd number of check bits otherwise
    for (genvar i = 0; i < D; i++) begin : g_mask
      localparam logic [15:0] POSITION = secded_pkg::data_position(i);
      for (genvar j = 0; j < R; j++) begin : g_check
        assign mask[j][i] = POSITION[j];
      end
      assign mask[R][i] = ~^POSITION;
    end

    for (genvar j = 0; j < R; j++) begin : g_check
      assign check[j] = ^(data & mask[j]);
    end

    assign result_code[code_base(w) +: D + R + 1] = {^(data & mask[R]), check, data};
  end

  // The result register is zero from reset and is not loaded until the clear ends, so
  // its code is the cleared word and the write data needs no mux. The write is
  // registered, because the 50 blocks of variant B lie too far from the encoder for one
  // cycle. It lands ten cycles after the issue, a cycle before the next event of the
  // same connection reads the word.
  always_ff @(posedge clk) begin
    ram_write       <= clearing || result_pulse;
    ram_write_index <= clearing ? clear_index : index_t'(result_q.conn);
    ram_write_data  <= result_code;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && clearing)
      assert (result_q.record == '0 && !result_pulse) else $error("result during the record clear");

  // The spacing of the arbiter keeps every record read behind the write of the last
  // result of its connection, because the pipeline has no bypass
  always_ff @(posedge clk)
    if (!rst && !clearing && stage0_q.valid) begin
      index_t reading;
      reading = index_t'(stage0_q.event_data.conn);
      if ((stage1_q.valid && index_t'(stage1_q.event_data.conn) == reading)
          || (stage2_q.valid && index_t'(stage2_q.event_data.conn) == reading)
          || (stage3_q.valid && index_t'(stage3_q.event_data.conn) == reading)
          || (stage4_q.valid && index_t'(stage4_q.event_data.conn) == reading)
          || (stage5_q.valid && index_t'(stage5_q.event_data.conn) == reading)
          || (stage6_q.valid && index_t'(stage6_q.event_data.conn) == reading)
          || (update_q.partial.valid && index_t'(update_q.partial.conn) == reading)
          || (result_q.valid && index_t'(result_q.conn) == reading)
          || (ram_write && ram_write_index == reading))
        $error("record %0d read before the write of its last result", reading);
    end
`endif

  ram_sdp #(.WIDTH(RAM_W), .DEPTH(CONNS), .OUTPUT_REG(1)) u_records (
    .clk,
    .write(ram_write), .write_addr(ram_write_index), .write_data(ram_write_data),
    .read(1'b1), .read_addr(index_t'(stage0_q.event_data.conn)), .read_data(ram_read_data)
  );

  // SYNDROME
  // The code of secded_dec is split over two cycles, the syndrome in stage 2 and
  // the correction in stage 3, because the whole decode does not fit one cycle.
  record_t          decoded;
  logic [WORDS-1:0] word_single, word_double;

  for (genvar w = 0; w < WORDS; w++) begin : g_decode
    localparam int D = word_width(w);
    localparam int R = check_width(w);

    logic [D+R:0]        code;
    logic [R-1:0]        syndrome, syndrome_q;
    logic [D-1:0]        stored_q;
    logic                parity_q;
    logic [R-1:0][D-1:0] mask;

    assign code = ram_read_data[code_base(w) +: D + R + 1];

    for (genvar i = 0; i < D; i++) begin : g_mask
      localparam logic [15:0] POSITION = secded_pkg::data_position(i);
      for (genvar j = 0; j < R; j++) begin : g_check
        assign mask[j][i] = POSITION[j];
      end
    end

    for (genvar j = 0; j < R; j++) begin : g_check
      assign syndrome[j] = code[D + j] ^ (^(code[D-1:0] & mask[j]));
    end

    always_ff @(posedge clk) begin
      stored_q   <= code[D-1:0];
      syndrome_q <= syndrome;
      parity_q   <= ^code;
    end

    // CORRECTION
    // The syndrome is decoded as two one-hot halves, so each data bit needs one AND
    // of two shared terms. Positions 1 to D + R hold data or check bits, so a larger
    // syndrome with odd parity is a multiple error.
    localparam int LOW_W = 4;
    localparam int HIGH_W = R - LOW_W;

    logic [(1 << LOW_W)-1:0]  low_hot;
    logic [(1 << HIGH_W)-1:0] high_hot;
    logic [D-1:0]             flip;

    always_comb begin
      for (int k = 0; k < (1 << LOW_W); k++)
        low_hot[k] = syndrome_q[LOW_W-1:0] == LOW_W'(k);
      for (int k = 0; k < (1 << HIGH_W); k++)
        high_hot[k] = parity_q && syndrome_q[R-1:LOW_W] == HIGH_W'(k);
    end

    for (genvar i = 0; i < D; i++) begin : g_bit
      localparam int POSITION = int'(secded_pkg::data_position(i));
      assign flip[i] = low_hot[POSITION % (1 << LOW_W)] && high_hot[POSITION >> LOW_W];
    end

    assign decoded[word_base(w) +: D] = stored_q ^ flip;
    assign word_single[w] = parity_q && below(32'(syndrome_q), D + R + 1);
    assign word_double[w] = parity_q ? !below(32'(syndrome_q), D + R + 1) : syndrome_q != '0;
  end

  logic source_ram_q;
  (* keep *) logic [WORDS-1:0] select_init_q;  // one copy a word, to keep the fanout low

  // Only the valid bits of the pipeline registers are reset
  always_ff @(posedge clk) begin
    stage0_q      <= issue;
    stage1_q      <= stage0_q;
    stage2_q      <= stage1_q;
    stage3_q      <= stage2_q;
    source_ram_q  <= stage2_q.event_data.kind != EV_INIT;
    select_init_q <= {WORDS{stage2_q.event_data.kind == EV_INIT}};
    if (rst) begin
      stage0_q.valid <= 1'b0;
      stage1_q.valid <= 1'b0;
      stage2_q.valid <= 1'b0;
      stage3_q.valid <= 1'b0;
    end
  end

  // RECORD SOURCE
  record_t          record_in;
  record_t          record_mux_q;
  logic             single4_q, double4_q, identity4_q;
  logic             done4_q, store4_q, limit4_q;
  logic [31:0]      seg_end_q, seg_next_q;  // seq + len, and plus one for a FIN

  always_ff @(posedge clk) begin
    stage4_q      <= stage3_q;
    record_mux_q  <= record_in;
    single4_q     <= source_ram_q && (|word_single);
    double4_q     <= source_ram_q && (|word_double) && stage3_q.event_data.kind != EV_FREE;
    identity4_q   <= source_ram_q && word_double[WORDS-1] && stage3_q.event_data.kind != EV_FREE;
    done4_q       <= stage3_q.event_data.kind == EV_DONE;
    store4_q      <= stage3_q.event_data.kind == EV_STORE;
    limit4_q      <= stage3_q.event_data.kind == EV_LIMIT;
    seg_end_q     <= stage3_q.event_data.seq + 32'(stage3_q.event_data.len);
    seg_next_q    <= stage3_q.event_data.seq
                   + 32'({1'b0, stage3_q.event_data.len} + 12'(stage3_q.event_data.flags[FLAG_FIN]));
    if (rst) stage4_q.valid <= 1'b0;
  end

  // The RAM, or the manager's first record
  for (genvar w = 0; w < WORDS; w++) begin : g_source
    assign record_in[word_base(w) +: word_width(w)] =
      select_init_q[w] ? init_record[word_base(w) +: word_width(w)] : decoded[word_base(w) +: word_width(w)];
  end

  // FIRST UPDATE CYCLE
  // Every carry chain of the update is here, one per value.
  sums_t sums;

  always_comb begin
    logic [31:0] mss32, ack_base, seq_base, seq_left;
    logic [29:0] window_shifted;
    logic [NARROW_W-1:0] nxt_n, end_n, wnd_n, cwnd_n;
    logic [SHORT_W-1:0]  nxt_s, rtx_s, wnd_s, cwnd_s;
    // verilator lint_off UNUSEDSIGNAL
    record_t r;
    event_t  e;
    logic [31:0] end_offset, last_room, room, timer_left, delack_left;
    logic [12:0] rto_sum;
    logic        rtt_wrapped;
    logic [31:0] not_beyond, flight_four, flight_less;
    logic [NARROW_W-1:0] avail_gap;
    logic [SHORT_W-1:0]  rtx_gap, wnd_gap, cwnd_gap;
    // verilator lint_on UNUSEDSIGNAL

    r      = record_mux_q;
    e      = stage4_q.event_data;
    mss32  = 32'(r.mss);
    nxt_n  = NARROW_W'(r.nxt_offset);
    end_n  = NARROW_W'(r.end_offset);
    wnd_n  = NARROW_W'(r.snd_wnd);
    cwnd_n = NARROW_W'(r.cwnd);
    nxt_s  = SHORT_W'(r.nxt_offset);
    rtx_s  = SHORT_W'(r.rtx_offset);
    wnd_s  = SHORT_W'(r.snd_wnd);
    cwnd_s = SHORT_W'(r.cwnd);
    sums   = '0;

    // A segment, a store, a completion and a receive limit each use only their own sums,
    // so the chains below serve several of them with the record field chosen by the kind.
    ack_base = limit4_q ? r.rcv_nxt : r.snd_una;
    seq_base = (done4_q || store4_q) ? r.snd_una : r.rcv_nxt;
    seq_left = e.seq - seq_base;

    // Acknowledgement
    // The offsets and windows that follow a new ACK are taken from delta in the
    // second update cycle.
    sums.delta      = e.ack - ack_base;
    sums.delta_zero = sums.delta == '0;
    sums.ack_above  = !sums.delta_zero && (!sums.delta[31] || sums.delta[30:0] == '0);
    not_beyond      = add_sub(r.snd_una, 32'(r.nxt_offset), e.ack);
    sums.ack_within = !not_beyond[31];
    sums.nxt_after  = not_beyond[FLIGHT_W-1:0];
    sums.ca_less    = 26'(r.ca_acked) - 26'(r.cwnd);
    sums.cwnd_step  = 32'(r.cwnd) + mss32;
    sums.slow_start = r.cwnd < r.ssthresh;

    // Peer window
    window_shifted   = 30'({14'b0, e.window} << r.snd_wscale);
    sums.wnd_event   = (|window_shifted[29:WINDOW_W]) ? '1 : window_shifted[WINDOW_W-1:0];
    sums.wnd_small   = r.snd_wnd < WINDOW_W'(r.mss);
    sums.in_flight   = r.rtx_offset != '0;
    sums.sent_any    = r.nxt_offset != '0;
    sums.stored_any  = r.end_offset != '0;
    sums.rtx_pending = r.nxt_offset != r.rtx_offset;
    sums.avail_any   = STORED_W'(r.nxt_offset) != r.end_offset;

    // Loss response
    flight_less      = 32'(r.nxt_offset) - mss32;
    flight_four      = 32'(r.nxt_offset) - {mss32[29:0], 2'b00};
    sums.flight_full = !flight_less[31];
    sums.half_above  = !flight_four[31];
    sums.three_mss   = WINDOW_W'({r.mss, 1'b0}) + WINDOW_W'(r.mss);
    sums.five_mss    = WINDOW_W'({r.mss, 2'b00}) + WINDOW_W'(r.mss);

    // Send
    rtx_gap             = nxt_s - rtx_s;
    avail_gap           = end_n - nxt_n;
    sums.rtx_low        = rtx_gap[LEN_W-1:0];
    sums.avail_low      = avail_gap[LEN_W-1:0];
    sums.rtx_wide       = rtx_gap[SHORT_W-2:LEN_W] != '0;
    sums.avail_wide     = avail_gap[NARROW_W-2:LEN_W] != '0;
    sums.rtx_negative   = rtx_gap[SHORT_W-1];
    sums.avail_negative = avail_gap[NARROW_W-1];
    sums.wnd_below_cwnd = r.snd_wnd < r.cwnd;
    sums.fit_nxt        = wnd_n >= nxt_n && cwnd_n >= nxt_n;
    sums.fit_end        = wnd_n >= end_n && cwnd_n >= end_n;
    wnd_gap             = wnd_s - rtx_s;
    cwnd_gap            = cwnd_s - rtx_s;
    sums.wnd_room       = wnd_gap[LEN_W-1:0];
    sums.cwnd_room      = cwnd_gap[LEN_W-1:0];
    sums.wnd_wide       = wnd_gap[SHORT_W-2:LEN_W] != '0;
    sums.cwnd_wide      = cwnd_gap[SHORT_W-2:LEN_W] != '0;
    sums.wnd_shut       = wnd_gap[SHORT_W-1];
    sums.cwnd_shut      = cwnd_gap[SHORT_W-1];
    sums.rtx_plus_mss   = r.rtx_offset + FLIGHT_W'(r.mss);
    sums.rtx_plus_one   = r.rtx_offset + 1'b1;
    sums.end_next       = r.end_offset + STORED_W'(e.len);
    sums.rtx_seq        = r.snd_una + 32'(r.rtx_offset);
    sums.nxt_seq        = r.snd_una + 32'(r.nxt_offset);
    sums.una_minus_one  = r.snd_una - 1'b1;
    sums.seq_offset     = seq_left;

    // Round trip and timers
    sums.sample         = now[RTT_W-1:0] - r.rtt_start;
    sums.srtt_decay     = r.srtt8 - {3'b000, r.srtt8[13:3]};
    sums.rttvar_decay   = r.rttvar4 - {2'b00, r.rttvar4[11:2]};
    rto_sum             = {2'b00, r.srtt8[13:3]} + ((r.rttvar4 == '0) ? 13'd1 : {1'b0, r.rttvar4});
    sums.rto            = !r.rtt_valid ? RTO_W'(RTO_INITIAL) : below(32'(rto_sum), RTO_MIN) ? RTO_W'(RTO_MIN) : rto_sum;
    sums.rtt_timing     = r.rtt_offset != '0;
    // The millisecond count wraps every 4,096 ms. A sample timed across the wrap makes the
    // 13-bit sum 4,096 too large, so its sign bit is flipped back.
    rtt_wrapped         = now[RTT_W-1:0] < r.rtt_start;
    sums.error_up       = ({2'b00, r.srtt8[13:3]} + {1'b0, r.rtt_start} - {1'b0, now[RTT_W-1:0]})
                        ^ {rtt_wrapped, 12'd0};
    sums.error_down     = now[RTT_W-1:0] - r.rtt_start - {1'b0, r.srtt8[13:3]};
    timer_left          = 32'(now - r.timer_deadline);
    sums.timer_expired  = !timer_left[TIME_W-1];
    delack_left         = 32'(now[DELACK_W-1:0] - r.delack_deadline);
    sums.delack_expired = !delack_left[DELACK_W-1];

    // Receive, from the segment ends summed in the cycle before. The last byte lies at
    // or above a base when the end lies 1 to 2^31 above it, and the last byte less the
    // limit is the end plus the inverted limit, so the last byte needs no sum of its own.
    sums.seg_next        = seg_next_q;
    end_offset           = seg_end_q - seq_base;
    last_room            = seg_end_q + ~r.rcv_limit;
    sums.rcv_order       = seq_left[31] || seq_left == '0;
    sums.rcv_new_data    = end_offset[31] ^ (end_offset[30:0] != '0);
    sums.rcv_end_reached = !end_offset[31];
    sums.rcv_within      = last_room[31];
    sums.skip            = LEN_W'(r.rcv_nxt[LEN_W-1:0] - e.seq[LEN_W-1:0]);
    sums.take_end        = end_offset[LEN_W-1:0];
    sums.len_full        = e.len >= r.mss;

    // Receive limit, carried in the ack field
    room               = r.rcv_limit - r.rcv_nxt;
    sums.take_limit    = room[LEN_W-1:0];
    sums.room_wide     = room[31:LEN_W] != '0;
    sums.room_negative = room[31];
    sums.limit_forward = seq_le(r.rcv_limit, e.ack);

    // Repost after a failed read
    sums.done_above = !seq_left[31] || seq_left[30:0] == '0;
    sums.done_live  = sums.rcv_new_data;
    sums.done_len   = end_offset[LEN_W-1:0];
  end

  record_t record5_q;
  sums_t   sums_q;
  logic    single5_q, double5_q, identity5_q;
  logic    live5_q, gen_ok5_q, room5_q, seg_room5_q;

  always_ff @(posedge clk) begin
    stage5_q    <= stage4_q;
    record5_q   <= record_mux_q;
    sums_q      <= sums;
    single5_q   <= single4_q;
    double5_q   <= double4_q;
    identity5_q <= identity4_q;
    live5_q     <= record_mux_q.state == SLOT_ACTIVE && !double4_q;
    gen_ok5_q   <= record_mux_q.gen == stage4_q.event_data.gen;
    room5_q     <= tx_room_q[record_mux_q.port];
    seg_room5_q <= seg_room_q[stage4_q.event_data.port];
    if (rst) stage5_q.valid <= 1'b0;
  end

  // SECOND UPDATE CYCLE
  // Conditions from the registered chains, with no carry chain of their own
  calc_t calc;

  always_comb begin
    logic        tick_ok, send_sws, in_flight, stored_any, fit_mss, fit_store, rtx_full;
    logic        seg_live, seg_ok, duplicate, wnd_changed, sent_any, ack_beyond;
    logic [25:0] rtx_left_after, rtt_left_after;
    logic [31:0] cwnd_recover;   // half the flight plus three MSS
    // verilator lint_off UNUSEDSIGNAL
    record_t r;
    event_t  e;
    sums_t   s;
    // verilator lint_on UNUSEDSIGNAL

    r    = record5_q;
    e    = stage5_q.event_data;
    s    = sums_q;
    calc = '0;

    calc.gen_ok         = gen_ok5_q;
    calc.double_error   = double5_q;
    calc.identity_error = identity5_q;
    calc.single_error   = single5_q;
    calc.live           = live5_q;
    calc.room           = room5_q;
    calc.seg_room       = seg_room5_q;
    calc.release_room   = release_room_q[r.port[1]];
    calc.notice_room    = notice_room_q;

    sent_any    = s.sent_any;
    stored_any  = s.stored_any;
    in_flight   = s.in_flight;
    ack_beyond  = s.ack_above && !s.ack_within;
    wnd_changed = s.wnd_event != r.snd_wnd;
    calc.wnd_grew = s.wnd_event > r.snd_wnd;

    // Round trip and timers
    // Offsets and windows after a new ACK, which moves snd_una by delta of at most 2^24
    rtx_left_after      = 26'(r.rtx_offset) - 26'(s.delta);
    rtt_left_after      = 26'(r.rtt_offset) - 26'(s.delta);
    calc.ack_covers     = rtx_left_after[25] || rtx_left_after == '0;
    calc.rtx_after      = rtx_left_after[FLIGHT_W-1:0];
    calc.rtt_after      = rtt_left_after[FLIGHT_W-1:0];
    calc.end_after      = r.end_offset - STORED_W'(s.delta);
    calc.cwnd_plus_delta = 32'(26'(r.cwnd) + 26'(s.delta));
    calc.ca_sum         = 32'(26'(r.ca_acked) + 26'(s.delta));
    calc.ca_excess      = s.ca_less + 26'(s.delta);
    cwnd_recover        = 32'(r.nxt_offset[FLIGHT_W-1:1]) + 32'(s.three_mss);
    calc.cwnd_loss      = s.half_above ? saturate(cwnd_recover) : s.five_mss;
    calc.cwnd_base      = (e.kind == EV_TICK) ? WINDOW_W'(r.mss) : r.ssthresh;
    calc.delta_full     = !s.delta[31] && (s.delta[30:LEN_W] != '0 || s.delta[LEN_W-1:0] >= r.mss);
    calc.limit_opens    = (s.room_negative || (!s.room_wide && s.take_limit < r.mss)) && calc.delta_full;
    calc.rtt_hit        = s.rtt_timing && (rtt_left_after[25] || rtt_left_after == '0);
    calc.deadline_base = now + TIME_W'(s.rto);
    calc.period_shift  = 21'({s.rto, 1'b0}) << r.backoff[2:0];
    calc.period_capped = r.backoff[3];
    calc.delack_due  = r.delack_armed && s.delack_expired;
    calc.retry_spent = !below(32'(r.retries), RETRY_LIMIT - 1);
    calc.rcv_fin_here = s.rcv_end_reached && !s.rcv_new_data;

    // Segment decisions
    seg_live         = e.kind == EV_SEG && calc.live && calc.gen_ok;
    seg_ok           = seg_live && !e.flags[FLAG_RST] && !e.flags[FLAG_SYN] && !ack_beyond;
    calc.seg_reset   = seg_live && e.flags[FLAG_RST];
    calc.seg_answer  = seg_live && !e.flags[FLAG_RST] && (e.flags[FLAG_SYN] || ack_beyond);
    calc.new_ack     = seg_ok && e.flags[FLAG_ACK] && s.ack_above && s.ack_within;
    calc.same_ack    = seg_ok && e.flags[FLAG_ACK] && s.delta_zero;
    duplicate        = calc.same_ack && e.len == '0 && !e.flags[FLAG_FIN] && !wnd_changed
                    && sent_any;
    calc.dup_inflate = duplicate && r.dupacks == 2'd3;
    calc.dup_fast    = duplicate && r.dupacks == 2'd2 && calc.seg_room;
    calc.dup_count   = duplicate && r.dupacks < 2'd2;
    calc.payload     = seg_ok && (e.len != '0 || e.flags[FLAG_FIN]);
    calc.taken_now   = e.kind == EV_TAKEN && calc.live && calc.gen_ok && r.release_pending
                    && s.delta_zero;

    // Timer mode follows the record, and a change restarts the timer
    calc.rtx_pending = s.rtx_pending;
    calc.avail_any   = s.avail_any;
    if (in_flight)
      calc.mode_now = TIMER_RTO;
    else if (s.wnd_small && (calc.avail_any || calc.rtx_pending || r.host_more))
      calc.mode_now = TIMER_PERSIST;
    else
      calc.mode_now = TIMER_OFF;
    calc.mode_changed = calc.mode_now != r.timer_mode;
    calc.rto_due      = r.timer_mode == TIMER_RTO && !calc.mode_changed && s.timer_expired;
    calc.persist_due  = r.timer_mode == TIMER_PERSIST && !calc.mode_changed && s.timer_expired;
    calc.tick_lost    = e.lost[r.port[1]] && stored_any;

    // Scheduler decisions
    tick_ok            = e.kind == EV_TICK && calc.live && !calc.tick_lost && calc.room;
    calc.sched_persist = tick_ok && !calc.rto_due && calc.persist_due;
    calc.sched_run     = (e.kind == EV_DONE && calc.live && calc.gen_ok && !e.retry && calc.seg_room)
                      || (e.kind == EV_KICK && calc.live && calc.room)
                      || (tick_ok && !calc.rto_due && (calc.persist_due || !calc.delack_due));
    calc.send_any      = calc.rtx_pending || calc.avail_any;
    // Window fits from the gaps between each window and rtx_nxt
    fit_mss            = !s.wnd_shut && (s.wnd_wide || s.wnd_room >= r.mss)
                      && !s.cwnd_shut && (s.cwnd_wide || s.cwnd_room >= r.mss);
    fit_store          = !s.wnd_shut && (s.wnd_wide || s.wnd_room >= e.len)
                      && !s.cwnd_shut && (s.cwnd_wide || s.cwnd_room >= e.len);
    calc.edge_open     = !s.wnd_shut && (s.wnd_wide || s.wnd_room != '0)
                      && !s.cwnd_shut && (s.cwnd_wide || s.cwnd_room != '0);
    rtx_full           = !s.rtx_negative && (s.rtx_wide || s.rtx_low >= r.mss);
    calc.avail_full    = !s.avail_negative && (s.avail_wide || s.avail_low >= r.mss);
    calc.send_fits     = calc.rtx_pending ? (rtx_full ? fit_mss : s.fit_nxt)
                                          : (calc.avail_full ? fit_mss : s.fit_end);
    send_sws           = calc.rtx_pending || calc.avail_full || (!r.host_more && !in_flight);
    calc.send_ok       = calc.send_fits && (send_sws || r.force_send);
    calc.store_new     = s.seq_offset == 32'(r.end_offset) && !s.rtx_pending && !s.avail_any
                      && fit_store && (e.len == r.mss || (e.last && !in_flight));
    calc.usable_low    = s.wnd_below_cwnd ? s.wnd_room : s.cwnd_room;
    calc.sched_go      = calc.sched_run && calc.send_any
                      && (calc.send_ok || (calc.sched_persist && calc.send_fits));
    calc.sched_forced  = calc.sched_run && calc.send_any && !calc.sched_go
                      && (calc.sched_persist || r.force_send);
    calc.sched_probe   = calc.sched_run && !calc.send_any && calc.sched_persist;
    calc.send_full     = calc.rtx_pending ? rtx_full : calc.avail_full;

    // Receive decisions
    calc.rcv_take     = calc.payload && s.rcv_order && s.rcv_new_data && s.rcv_within;
    calc.rcv_cut      = calc.payload && s.rcv_order && s.rcv_new_data && !s.rcv_within;
    calc.rcv_fin_only = calc.payload && s.rcv_order && !s.rcv_new_data && calc.rcv_fin_here
                     && e.flags[FLAG_FIN];
    calc.rcv_delay    = calc.rcv_take && !e.flags[FLAG_FIN] && !(s.len_full && r.delack_count);
    calc.seg_ack      = calc.seg_answer || (calc.payload && !calc.rcv_delay);

    // Event kinds with their conditions, so the third cycle decodes no kind
    calc.kind_seg        = e.kind == EV_SEG;
    calc.kind_store      = e.kind == EV_STORE;
    calc.kind_read       = e.kind == EV_READ;
    calc.kind_init       = e.kind == EV_INIT;
    calc.kind_free       = e.kind == EV_FREE;
    calc.store_ok        = calc.kind_store && calc.live && calc.gen_ok && e.store_status == ALLOC_OK;
    calc.store_refused   = calc.kind_store && calc.live && calc.gen_ok
                        && e.store_status inside {ALLOC_BAD_SEQ, ALLOC_QUOTA};
    calc.done_retry      = e.kind == EV_DONE && calc.live && calc.gen_ok && e.retry && calc.seg_room;
    calc.tick_live       = e.kind == EV_TICK && calc.live;
    calc.tick_lost_close = calc.tick_live && calc.tick_lost;
    calc.tick_work       = tick_ok;
    calc.retry_close     = tick_ok && calc.rto_due && calc.retry_spent;
    calc.rto_fire        = tick_ok && calc.rto_due && !calc.retry_spent;
    calc.persist_fire    = tick_ok && !calc.rto_due && calc.persist_due;
    calc.delack_fire     = tick_ok && !calc.rto_due && !calc.persist_due && calc.delack_due;
    calc.limit_ok        = e.kind == EV_LIMIT && calc.live && calc.gen_ok && s.limit_forward;
    calc.close_ok        = e.kind == EV_CLOSE && calc.live && calc.gen_ok;
    calc.error_ok        = calc.live
                        && (e.kind == EV_ERROR || (e.kind == EV_CHAIN_ERROR && r.port[1] == e.port[1]));
    calc.chain_reclaim   = e.kind == EV_CHAIN_ERROR && !calc.double_error
                        && !(calc.live && r.port[1] == e.port[1]);
  end

  record_t record6_q;
  sums_t   sums6_q;
  calc_t   calc_q;

  always_ff @(posedge clk) begin
    stage6_q  <= stage5_q;
    record6_q <= record5_q;
    sums6_q   <= sums_q;
    calc_q    <= calc;
    if (rst) stage6_q.valid <= 1'b0;
  end

  // THIRD UPDATE CYCLE
  // Decisions and the new record, before the timer, delayed-ACK and queue upkeep
  always_comb begin
    record_t  r, n;
    // verilator lint_off UNUSEDSIGNAL
    event_t   e;
    sums_t    s;
    calc_t    c;
    // verilator lint_on UNUSEDSIGNAL
    request_t answer, send;
    logic [FLIGHT_W-1:0] cursor, usable;
    logic [FLIGHT_W-2:0] half_flight;
    logic     retransmit_head, done_again, done_head, sched_send, sched_usable, sched_one;
    logic     store_first, stored, rtx_keep, nxt_keep;
    logic     live, room;
    logic     want_release, want_notice, want_kick, lift;
    logic     pending_next;
    logic     first_send, ack_now;
    logic [FLIGHT_W-1:0] first_end;
    logic        cwnd_base, cwnd_step, cwnd_plus, cwnd_loss, cwnd_keep;
    logic        ca_excess, ca_sum, ca_keep;
    logic [RTT_W-1:0] error_abs;
    logic [14:0] srtt_sum;
    logic [12:0] rttvar_sum;
    logic [TIME_W-1:0] deadline_base;
    result_t  partial;

    r = record6_q;
    e = stage6_q.event_data;
    s = sums6_q;
    c = calc_q;
    n = r;

    answer         = '0;
    want_release   = 1'b0;
    want_notice    = 1'b0;
    want_kick      = 1'b0;
    lift           = 1'b0;
    ack_now        = 1'b0;
    pending_next   = c.avail_any || c.rtx_pending;
    room           = c.room;
    live           = c.live;

    // Arithmetic feeding data fields only
    usable        = FLIGHT_W'(s.wnd_below_cwnd ? r.snd_wnd : r.cwnd);
    half_flight   = r.nxt_offset[FLIGHT_W-1:1];
    error_abs     = s.error_up[12] ? s.error_down : s.error_up[RTT_W-1:0];
    srtt_sum      = {1'b0, s.srtt_decay} + 15'(s.sample);
    rttvar_sum    = {1'b0, s.rttvar_decay} + {1'b0, error_abs};
    deadline_base = c.deadline_base;

    partial              = '0;
    partial.valid        = stage6_q.valid;
    partial.kind         = e.kind;
    partial.conn         = e.conn;
    partial.event_port   = e.port;
    partial.event_gen    = e.gen;
    partial.count_single = c.single_error;
    partial.count_double = c.double_error;
    partial.host_state   = r.state;
    partial.snd_nxt      = s.nxt_seq;

    // Double error: close unless the slot is known to be free or already closing
    if (c.double_error && !c.kind_init
        && (c.identity_error || r.state == SLOT_ACTIVE)) begin
      n.state              = SLOT_CLOSING;
      partial.close        = 1'b1;
      partial.close_status = ST_DOUBLE_ERR;
    end

    // Segment
    partial.verdict_valid = c.kind_seg;

    if (c.seg_reset) begin
      n.state              = SLOT_CLOSING;
      partial.close        = 1'b1;
      partial.close_status = ST_PEER_RESET;
    end

    // New ACK: the offsets follow snd_una
    if (c.new_ack) begin
      n.snd_una    = e.ack;
      n.end_offset = c.end_after;
      n.rtt_offset = (s.rtt_timing && !c.rtt_hit) ? c.rtt_after : '0;
      n.snd_wnd    = s.wnd_event;
      n.dupacks    = '0;
      n.backoff    = '0;
      n.retries    = '0;
      n.force_send = 1'b0;
      if (c.rtt_hit) begin
        n.rtt_valid  = 1'b1;
        if (r.rtt_valid) begin
          n.srtt8   = srtt_sum[14] ? '1 : srtt_sum[13:0];
          n.rttvar4 = rttvar_sum[12] ? '1 : rttvar_sum[11:0];
        end else begin
          n.srtt8   = {s.sample[10:0], 3'b000};
          n.rttvar4 = {s.sample[10:0], 1'b0};
        end
      end

      // The notice follows once the allocator has taken the release
      want_release      = 1'b1;
      n.release_pending = 1'b1;
      n.timer_deadline  = deadline_base;
      want_kick         = pending_next;
    end

    // Same ACK: window update and duplicate ACKs
    if (c.same_ack) begin
      n.snd_wnd = s.wnd_event;
      if (c.wnd_grew) begin
        want_notice = 1'b1;
        want_kick   = pending_next;
      end
    end

    if (c.dup_inflate) begin
      want_notice = 1'b1;
      want_kick   = pending_next;
    end

    if (c.dup_fast) begin
      n.dupacks        = 2'd3;
      n.rtt_offset     = '0;
      n.timer_deadline = deadline_base;
      partial.count_fast = 1'b1;
    end

    if (c.dup_count) n.dupacks = r.dupacks + 1'b1;

    // Payload and FIN
    if (c.rcv_take) begin
      partial.verdict.deliver = 1'b1;
      partial.verdict.skip    = s.skip;
      partial.verdict.len     = s.take_end;
      partial.verdict.fin     = e.flags[FLAG_FIN];
    end

    if (c.rcv_cut) begin
      partial.verdict.deliver = s.take_limit != '0;
      partial.verdict.skip    = s.skip;
      partial.verdict.len     = s.take_limit;
    end

    if (c.rcv_fin_only) begin
      partial.verdict.deliver = 1'b1;
      partial.verdict.skip    = s.skip;
      partial.verdict.fin     = 1'b1;
    end

    // The three receive cases exclude each other
    n.rcv_nxt = ({32{!(c.rcv_take || c.rcv_cut || c.rcv_fin_only)}} & r.rcv_nxt)
              | ({32{c.rcv_take || c.rcv_fin_only}} & s.seg_next)
              | ({32{c.rcv_cut}} & r.rcv_limit);

    if (c.rcv_delay) begin
      if (s.len_full) n.delack_count = 1'b1;
      if (!r.delack_armed) begin
        n.delack_armed    = 1'b1;
        n.delack_deadline = now[DELACK_W-1:0] + DELACK_W'(DELACK_MS);
      end
    end

    // Without queue room the answer leaves through an expired delayed ACK
    if (c.seg_ack) begin
      if (c.seg_room) begin
        ack_now = 1'b1;
      end else begin
        n.delack_armed    = 1'b1;
        n.delack_deadline = now[DELACK_W-1:0];
      end
    end

    // Store
    if (c.kind_store) answer = make_request(TX_HOLD, e.seq, e.len, 1'b0);

    if (c.store_ok) begin
      n.end_offset = s.end_next;
      n.host_more  = !e.last;
      if (c.store_new) begin
        answer = make_request(TX_NEW, e.seq, e.len, e.last);
      end else begin
        pending_next = 1'b1;
        want_kick    = 1'b1;
      end
    end

    if (c.store_refused) begin
      n.state              = SLOT_CLOSING;
      partial.close        = 1'b1;
      partial.close_status = ST_HOST_ERROR;
    end

    // Sweep
    if (c.tick_live) begin
      if (s.rtt_timing && s.sample[RTT_W-1]) n.rtt_offset = '0;
    end

    if (c.tick_lost_close) begin
      n.state              = SLOT_CLOSING;
      partial.close        = 1'b1;
      partial.close_status = ST_MEM_LOST;
    end

    if (c.tick_work) begin
      want_release = r.release_owed;
      want_notice  = r.notice_owed;
    end

    if (c.retry_close) begin
      n.state              = SLOT_CLOSING;
      partial.close        = 1'b1;
      partial.close_status = ST_RETRY_LIMIT;
    end

    // RTO expiry
    if (c.rto_fire) begin
      n.dupacks        = '0;
      n.rtt_offset     = '0;
      n.retries        = r.retries + 1'b1;
      partial.count_rto = 1'b1;
    end

    // Fast retransmit and RTO halve the flight alike
    if (c.dup_fast || c.rto_fire)
      n.ssthresh = s.half_above ? WINDOW_W'(half_flight) : WINDOW_W'({r.mss, 1'b0});

    if (c.rto_fire || c.persist_fire)
      n.backoff = (r.backoff == 4'(BACKOFF_MAX)) ? r.backoff : r.backoff + 1'b1;

    if (c.persist_fire) partial.count_probe = 1'b1;

    if (c.delack_fire) ack_now = 1'b1;

    // Release taken by the allocator
    if (c.taken_now) begin
      n.release_pending = 1'b0;
      want_notice       = 1'b1;
    end

    // Host events
    if (c.limit_ok) begin
      n.rcv_limit     = e.ack;
      partial.host_ok = 1'b1;
      if (c.limit_opens) begin
        // Without queue room the update leaves through an expired delayed ACK
        if (room) begin
          ack_now = 1'b1;
        end else begin
          n.delack_armed    = 1'b1;
          n.delack_deadline = now[DELACK_W-1:0];
        end
      end
    end

    if (c.close_ok) begin
      n.state         = SLOT_CLOSING;
      partial.host_ok = 1'b1;
    end

    if (c.error_ok) begin
      n.state              = SLOT_CLOSING;
      partial.close        = 1'b1;
      partial.close_status = ST_DOUBLE_ERR;
    end

    // An allocator error for a slot that is not active on that channel leaves the record
    // alone and asks the manager for the reclaim of that channel's chain record
    if (c.chain_reclaim) begin
      partial.close         = 1'b1;
      partial.close_reclaim = 1'b1;
    end

    if (c.kind_read) partial.host_ok = !c.double_error;

    // The first record takes the peer window from the shifter of the first update cycle
    if (c.kind_init) begin
      n.snd_wnd       = s.wnd_event;
      partial.host_ok = 1'b1;
    end

    if (c.kind_free) begin
      n.state         = SLOT_FREE;
      partial.host_ok = 1'b1;
    end

    // TRANSMIT SCHEDULING
    // A persist expiry also lets a short segment go: what fits in a small window, or
    // one byte beyond a closed one
    if (c.sched_go) begin
      n.force_send = 1'b0;
      want_kick    = 1'b1;
    end

    if (c.sched_forced) n.force_send = 1'b0;

    // Nothing stored: a keepalive-style probe draws the peer's window, and the lifted
    // limit lets the host hand over one segment
    if (c.sched_probe) begin
      answer       = make_request(TX_ACK, s.una_minus_one, '0, 1'b0);
      lift         = r.host_more;
      want_notice  = r.host_more;
      n.force_send = r.host_more;
    end

    if (ack_now && !answer.valid) answer = make_request(TX_ACK, s.nxt_seq, '0, 1'b0);

    // SEND OFFSETS AND REQUEST B
    // The fast retransmit, a completion with retry, the RTO and the scheduler belong to
    // different event kinds, so the send offsets and request b are AND-OR selections
    retransmit_head = c.dup_fast || c.rto_fire;
    done_again      = c.done_retry && s.done_above;
    done_head       = c.done_retry && !s.done_above && s.done_live;
    sched_send      = c.sched_go || c.sched_forced;
    sched_usable    = c.sched_forced && c.edge_open;
    sched_one       = c.sched_forced && !c.edge_open;
    store_first     = c.store_ok && c.store_new;
    stored          = !c.rtx_pending;
    cursor          = c.send_full ? s.rtx_plus_mss : c.rtx_pending ? r.nxt_offset : FLIGHT_W'(r.end_offset);

    rtx_keep = !(c.new_ack || store_first || c.rto_fire || c.sched_go || sched_usable);
    n.rtx_offset = ({FLIGHT_W{rtx_keep}} & r.rtx_offset)
                 | ({FLIGHT_W{c.new_ack && !c.ack_covers}} & c.rtx_after)
                 | ({FLIGHT_W{store_first}} & FLIGHT_W'(s.end_next))
                 | ({FLIGHT_W{c.rto_fire && s.flight_full}} & FLIGHT_W'(r.mss))
                 | ({FLIGHT_W{c.rto_fire && !s.flight_full}} & r.nxt_offset)
                 | ({FLIGHT_W{c.sched_go}} & cursor)
                 | ({FLIGHT_W{sched_usable}} & usable);

    nxt_keep = !(c.new_ack || store_first || (sched_send && stored));
    n.nxt_offset = ({FLIGHT_W{nxt_keep}} & r.nxt_offset)
                 | ({FLIGHT_W{c.new_ack}} & s.nxt_after)
                 | ({FLIGHT_W{store_first}} & FLIGHT_W'(s.end_next))
                 | ({FLIGHT_W{c.sched_go && stored}} & cursor)
                 | ({FLIGHT_W{sched_usable && stored}} & usable)
                 | ({FLIGHT_W{sched_one && stored}} & s.rtx_plus_one);

    first_send = store_first || ((c.sched_go || sched_usable) && stored);
    first_end  = ({FLIGHT_W{store_first}} & FLIGHT_W'(s.end_next))
               | ({FLIGHT_W{c.sched_go && stored}} & cursor)
               | ({FLIGHT_W{sched_usable && stored}} & usable);

    send.valid = retransmit_head || done_again || done_head || sched_send;
    send.kind  = (sched_send && stored) ? TX_STORED : TX_RETRANSMIT;
    send.seq   = ({32{retransmit_head || done_head}} & r.snd_una)
               | ({32{done_again}} & e.seq)
               | ({32{sched_send}} & s.rtx_seq);
    send.len   = ({LEN_W{(retransmit_head && s.flight_full) || (c.sched_go && c.send_full)}} & r.mss)
               | ({LEN_W{retransmit_head && !s.flight_full}} & r.nxt_offset[LEN_W-1:0])
               | ({LEN_W{done_again}} & e.len)
               | ({LEN_W{done_head}} & s.done_len)
               | ({LEN_W{c.sched_go && !c.send_full && c.rtx_pending}} & s.rtx_low)
               | ({LEN_W{c.sched_go && !c.send_full && stored}} & s.avail_low)
               | ({LEN_W{sched_usable}} & c.usable_low)
               | ({LEN_W{sched_one}} & LEN_W'(1));
    send.psh   = c.sched_go && stored && !c.avail_full && !r.host_more;

    partial.count_retransmit = retransmit_head || done_again || done_head || (sched_send && c.rtx_pending);

    // CONGESTION WINDOW
    // The events that set cwnd and ca_acked exclude each other, so each field is an
    // AND-OR of its sources rather than a chain of muxes
    cwnd_base = (c.new_ack && r.dupacks == 2'd3) || c.rto_fire;
    cwnd_step = (c.new_ack && r.dupacks != 2'd3 && (s.slow_start ? c.delta_full : !c.ca_excess[25]))
             || c.dup_inflate;
    cwnd_plus = c.new_ack && r.dupacks != 2'd3 && s.slow_start && !c.delta_full;
    cwnd_loss = c.dup_fast;
    cwnd_keep = !(cwnd_base || cwnd_step || cwnd_plus || cwnd_loss);

    n.cwnd = ({WINDOW_W{cwnd_keep}} & r.cwnd)
           | ({WINDOW_W{cwnd_base}} & c.cwnd_base)
           | ({WINDOW_W{cwnd_step}} & saturate(s.cwnd_step))
           | ({WINDOW_W{cwnd_plus}} & saturate(c.cwnd_plus_delta))
           | ({WINDOW_W{cwnd_loss}} & c.cwnd_loss);

    ca_excess = c.new_ack && r.dupacks != 2'd3 && !s.slow_start && !c.ca_excess[25];
    ca_sum    = c.new_ack && r.dupacks != 2'd3 && !s.slow_start && c.ca_excess[25];
    ca_keep   = !(c.new_ack || c.dup_fast || c.rto_fire) || (c.new_ack && r.dupacks != 2'd3 && s.slow_start);

    n.ca_acked = ({WINDOW_W{ca_keep}} & r.ca_acked)
               | ({WINDOW_W{ca_excess}} & saturate(32'(c.ca_excess)))
               | ({WINDOW_W{ca_sum}} & saturate(c.ca_sum));

    partial.record    = n;
    partial.request_a = answer;
    partial.request_b = send;

    update               = '0;
    update.partial       = partial;
    update.upkeep        = live && !(e.kind inside {EV_READ, EV_INIT, EV_CLOSE, EV_FREE});
    update.timing_before = s.rtt_timing;
    update.first_send    = first_send;
    update.first_end     = first_end;
    update.want_release  = want_release;
    update.want_notice   = want_notice;
    update.want_kick     = want_kick;
    update.lift          = lift;
    update.mode_changed  = c.mode_changed;
    update.mode_now      = c.mode_now;
    update.deadline_base = deadline_base;
    update.expired       = c.rto_fire || c.persist_fire;
    update.period_next   = (c.period_capped || !below(32'(c.period_shift), RTO_MAX))
                         ? TIME_W'(RTO_MAX) : c.period_shift[TIME_W-1:0];
    update.release_room  = c.release_room;
    update.notice_room   = c.notice_room;
  end

  always_ff @(posedge clk) begin
    update_q <= update;
    if (rst) update_q.partial.valid <= 1'b0;
  end

  // FOURTH UPDATE CYCLE
  always_comb begin
    record_t n;

    result = update_q.partial;
    n      = result.record;

    if (update_q.expired) n.timer_deadline = now + update_q.period_next;

    if (update_q.upkeep) begin
      if (update_q.first_send && !update_q.timing_before) begin
        n.rtt_offset = update_q.first_end;
        n.rtt_start  = now[RTT_W-1:0];
      end

      if ((result.request_a.valid && result.request_a.kind != TX_HOLD) || result.request_b.valid) begin
        n.delack_armed = 1'b0;
        n.delack_count = 1'b0;
      end

      if (update_q.mode_changed) begin
        n.timer_mode     = update_q.mode_now;
        n.timer_deadline = update_q.deadline_base;
        n.backoff        = '0;
      end

      if (update_q.want_release) begin
        if (update_q.release_room) begin
          result.release_ack = 1'b1;
          n.release_owed     = 1'b0;
        end else begin
          n.release_owed = 1'b1;
        end
      end

      // A notice waits while a release is queued, and the taken event sends it
      if (update_q.want_notice) begin
        if (update_q.notice_room && !n.release_pending) begin
          result.notice      = 1'b1;
          result.notice_lift = update_q.lift;
          n.notice_owed      = 1'b0;
        end else begin
          n.notice_owed = 1'b1;
        end
      end

      result.kick = update_q.want_kick;
    end

    result.record = n;
  end

  assign result_pulse   = result_q.valid;

  always_ff @(posedge clk)
    if (rst) begin
      result_q <= '0;
    end else begin
      result_q.valid <= 1'b0;
      if (result.valid) result_q <= result;
    end

  assign host_done  = result_pulse && result_q.kind inside {EV_READ, EV_INIT, EV_LIMIT, EV_CLOSE, EV_FREE};
  assign host_ok    = result_q.host_ok;
  assign host_state = result_q.host_state;
  assign host_gen   = result_q.record.gen;
  assign host_port  = result_q.record.port;

  // VERDICTS
  always_comb
    for (int p = 0; p < PORTS; p++) begin
      verdict_valid[p] = result_pulse && result_q.verdict_valid && result_q.event_port == 2'(p);
      verdict[p]       = result_q.verdict;
    end

  // TRANSMIT REQUESTS
  // The receive fields are filled one cycle after the result, request a goes to
  // the queue in that cycle and request b in the next.
  logic             out1_valid, out2_valid;
  logic [1:0]       out_port;
  logic [CONN_W-1:0] out_conn;
  logic [GEN_W-1:0] out_gen;
  logic [31:0]      out_ack;
  logic [31:0]      out_room;
  logic [3:0]       out_wscale;
  request_t         out_a, out_b;
  logic [15:0]      out_window;
  logic [15:0]      out_window_q;
  logic [31:0]      advertised;

  always_ff @(posedge clk)
    if (rst) begin
      out1_valid <= 1'b0;
      out2_valid <= 1'b0;
    end else begin
      out1_valid <= result_pulse && (result_q.request_a.valid || result_q.request_b.valid);
      out2_valid <= out1_valid && out_b.valid;
    end

  always_ff @(posedge clk) begin
    if (result_pulse) begin
      out_port   <= (result_q.kind inside {EV_SEG, EV_STORE, EV_DONE}) ? result_q.event_port
                                                                       : result_q.record.port;
      out_conn   <= result_q.conn;
      out_gen    <= (result_q.kind == EV_STORE) ? result_q.event_gen : result_q.record.gen;
      out_ack    <= result_q.record.rcv_nxt;
      out_room   <= result_q.record.rcv_limit - result_q.record.rcv_nxt;
      out_wscale <= result_q.record.rcv_wscale;
      out_a      <= result_q.request_a;
      out_b      <= result_q.request_b;
    end
    if (out1_valid) out_window_q <= out_window;
  end

  // The window saturates at 65,535 once a bit above the scaled field is set
  always_comb begin
    advertised = out_room >> out_wscale;
    out_window = (|advertised[31:16]) ? 16'hFFFF : advertised[15:0];
  end

  logic    [PORTS-1:0] queue_push;
  tx_req_t             queue_data;
  logic [PORTS-1:0][QUEUE_LOG2:0] queue_used;

  always_comb begin
    // verilator lint_off UNUSEDSIGNAL
    request_t request;
    // verilator lint_on UNUSEDSIGNAL
    logic [15:0] window;
    request = out1_valid ? out_a : out_b;
    window  = out1_valid ? out_window : out_window_q;

    queue_data        = '0;
    queue_data.kind   = request.kind;
    queue_data.conn   = out_conn;
    queue_data.gen    = out_gen;
    queue_data.seq    = request.seq;
    queue_data.len    = request.len;
    queue_data.ack    = out_ack;
    queue_data.window = window;
    queue_data.psh    = request.psh;

    for (int p = 0; p < PORTS; p++)
      queue_push[p] = out_port == 2'(p)
                   && ((out1_valid && out_a.valid) || (out2_valid && out_b.valid));
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_tx_queue
    tcp_queue #(.WIDTH($bits(tx_req_t))) u_queue (
      .clk, .rst,
      .write_valid(queue_push[p]), .write_data(queue_data),
      .read_valid(tx_req_valid[p]), .read_ready(tx_req_ready[p]), .read_data(tx_req[p]),
      .used(queue_used[p])
    );
  end

  // RELEASES
  logic [CHANNELS-1:0] release_push;
  release_req_t        release_data;
  logic [CHANNELS-1:0][QUEUE_LOG2:0] release_used;

  always_comb begin
    release_data      = '0;
    release_data.conn = result_q.conn;
    release_data.gen  = result_q.record.gen;
    release_data.ack  = result_q.record.snd_una;
    for (int ch = 0; ch < CHANNELS; ch++)
      release_push[ch] = result_pulse && result_q.release_ack && result_q.record.port[1] == 1'(ch);
  end

  // A release that the allocator takes comes back as a taken event, which sends
  // the notice. The taken release waits in flops for its event, and the next release
  // is offered only after that event is issued, so no taken event is lost.
  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_release_queue
    logic queued;

    tcp_queue #(.WIDTH($bits(release_req_t))) u_queue (
      .clk, .rst,
      .write_valid(release_push[ch]), .write_data(release_data),
      .read_valid(queued), .read_ready(release_ready[ch] && !taken_valid[ch]), .read_data(release_req[ch]),
      .used(release_used[ch])
    );

    always_ff @(posedge clk)
      if (rst)
        taken_valid[ch] <= 1'b0;
      else if (release_valid[ch] && release_ready[ch])
        taken_valid[ch] <= 1'b1;
      else if (taken_ready[ch])
        taken_valid[ch] <= 1'b0;

    always_ff @(posedge clk)
      if (release_valid[ch] && release_ready[ch]) taken_data[ch] <= release_req[ch];

    assign release_valid[ch] = queued && !taken_valid[ch];
  end

  // NOTICES
  // limit = min(snd_una + min(snd_wnd, cwnd), head_base + quota pages), over four
  // cycles. The terms are offsets from snd_una, below 2^27, so plain unsigned
  // compares order them and one adder forms the limit. Each stage keeps its own copy
  // of the fields, because results, and so notices, can follow each other every
  // second cycle.
  localparam logic [11:0] PAGE_MASK = 12'((1 << PAGE_SHIFT) - 1);

  typedef struct packed {
    logic                valid;
    logic [CONN_W-1:0]   conn;
    logic [GEN_W-1:0]    gen;
    logic                lift;
    logic [31:0]         una;
    logic [NARROW_W-1:0] rtx;          // rtx_nxt, then rtx_nxt + MSS
    logic [LEN_W-1:0]    mss;
    logic [WINDOW_W-1:0] window;       // min(snd_wnd, cwnd) from the second stage on
    logic [WINDOW_W-1:0] cwnd;
    logic [11:0]         phase;        // then the head offset, inverted
    logic [14:0]         quota;        // pages less one
    logic [NARROW_W-1:0] quota_end;
    logic [NARROW_W-1:0] limit;        // the window or the lifted limit, then capped at the quota end
  } notice_stage_t;

  // The queue keeps only the fields that vary
  typedef struct packed {
    logic [CONN_W-1:0] conn;
    logic [GEN_W-1:0]  gen;
    logic [31:0]       snd_una;
    logic [31:0]       send_limit;
  } notice_entry_t;

  notice_stage_t [4:0] notice_stage;
  logic                notice_push;
  notice_entry_t       notice_data, notice_head;
  logic [QUEUE_LOG2:0] notice_used;

  always_ff @(posedge clk) begin
    // Capture
    notice_stage[0]        <= '0;
    notice_stage[0].valid  <= result_pulse && result_q.notice;
    notice_stage[0].conn   <= result_q.conn;
    notice_stage[0].gen    <= result_q.record.gen;
    notice_stage[0].lift   <= result_q.notice_lift;
    notice_stage[0].una    <= result_q.record.snd_una;
    notice_stage[0].rtx    <= NARROW_W'(result_q.record.rtx_offset);
    notice_stage[0].mss    <= result_q.record.mss;
    notice_stage[0].window <= result_q.record.snd_wnd;
    notice_stage[0].cwnd   <= result_q.record.cwnd;
    notice_stage[0].phase  <= result_q.record.phase;
    notice_stage[0].quota  <= 15'(result_q.record.quota_less);

    // Window, head offset, lifted limit
    notice_stage[1]        <= notice_stage[0];
    notice_stage[1].window <= (notice_stage[0].window < notice_stage[0].cwnd) ? notice_stage[0].window
                                                                            : notice_stage[0].cwnd;
    notice_stage[1].phase  <= (notice_stage[0].phase + ~notice_stage[0].una[11:0]) & PAGE_MASK;
    notice_stage[1].rtx    <= notice_stage[0].rtx + NARROW_W'(notice_stage[0].mss);

    // Quota end. With the head offset inverted, quota pages less the offset is the
    // quota less one above the inverted offset, plus one, in a single chain. A persist
    // lift takes the larger of the window and rtx_nxt + MSS, because capping both at
    // the quota end and taking the larger gives the same limit.
    notice_stage[2]           <= notice_stage[1];
    notice_stage[2].quota_end <= ((NARROW_W'(notice_stage[1].quota) << PAGE_SHIFT)
                                  | NARROW_W'(notice_stage[1].phase)) + 1'b1;
    notice_stage[2].limit     <= (notice_stage[1].lift && NARROW_W'(notice_stage[1].window) < notice_stage[1].rtx)
                               ? notice_stage[1].rtx : NARROW_W'(notice_stage[1].window);

    // Limit
    notice_stage[3]       <= notice_stage[2];
    notice_stage[3].limit <= (notice_stage[2].limit < notice_stage[2].quota_end)
                           ? notice_stage[2].limit : notice_stage[2].quota_end;

    notice_stage[4] <= notice_stage[3];

    if (rst)
      for (int k = 0; k < 5; k++) notice_stage[k].valid <= 1'b0;
  end

  always_comb begin
    notice_push            = notice_stage[4].valid;
    notice_data.conn       = notice_stage[4].conn;
    notice_data.gen        = notice_stage[4].gen;
    notice_data.snd_una    = notice_stage[4].una;
    notice_data.send_limit = notice_stage[4].una + 32'(notice_stage[4].limit);
  end

  tcp_queue #(.WIDTH($bits(notice_entry_t))) u_notice_fifo (
    .clk, .rst,
    .write_valid(notice_push), .write_data(notice_data),
    .read_valid(notice_valid), .read_ready(notice_ready), .read_data(notice_head),
    .used(notice_used)
  );

  always_comb begin
    notice            = '0;
    notice.conn       = 16'(notice_head.conn);
    notice.gen        = notice_head.gen;
    notice.kind       = NOTICE_ACK;
    notice.snd_una    = notice_head.snd_una;
    notice.send_limit = notice_head.send_limit;
  end

  // CLOSES AND KICKS
  always_comb begin
    close_push              = result_pulse && result_q.close;
    close_push_data.conn    = result_q.conn;
    close_push_data.status  = result_q.close_status[2:0];
    close_push_data.reclaim = result_q.close_reclaim;
    close_push_data.channel = result_q.event_port[1];

    kick_push           = result_pulse && result_q.kick;
    kick_push_data.conn = result_q.conn;
    kick_push_data.port = result_q.record.port;
  end

  // ROOM FLAGS
  always_ff @(posedge clk)
    if (rst) begin
      tx_room_q      <= '0;
      seg_room_q     <= '0;
      release_room_q <= '0;
      notice_room_q  <= 1'b0;
      close_room_q   <= 1'b0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        tx_room_q[p]  <= below(32'(queue_used[p]), TX_ROOM + 1);
        seg_room_q[p] <= below(32'(queue_used[p]), SEG_ROOM + 1);
      end
      for (int ch = 0; ch < CHANNELS; ch++)
        release_room_q[ch] <= below(32'(release_used[ch]), RELEASE_ROOM + 1);
      notice_room_q <= below(32'(notice_used), NOTICE_ROOM + 1);
      close_room_q  <= below(32'(close_used), CLOSE_ROOM + 1);
    end

  // COUNTERS
  // The counters are kept in LUT RAM behind one adder. A sweep adds each counter's pending
  // steps in turn, and ACTIVE is entry 0 with a signed step. The steps are registered first,
  // so the counters sit apart from the manager and the result register.
  localparam int COUNTERS = 14;

  logic [COUNTERS-1:0]       counter_step, counter_step_q;
  logic [COUNTERS-1:0][3:0]  pending;
  logic [3:0]                counter_sweep, update_index;
  logic                      counter_hold, update_valid;
  logic [31:0]               counter_ram [16];
  logic [31:0]               counter_read, update_value, update_step;

  assign counter_step = {
    result_pulse && result_q.count_double,
    result_pulse && result_q.count_single,
    result_pulse && result_q.count_probe,
    result_pulse && result_q.count_rto,
    result_pulse && result_q.count_fast,
    result_pulse && result_q.count_retransmit,
    count_bad_arg,
    count_busy,
    count_quota,
    count_no_slot,
    count_conn_error,
    count_close,
    count_install,
    1'b0
  };

  // A register read takes the RAM's read port, so the sweep waits for that cycle. Results
  // come two cycles apart and register reads at most every second cycle, so no counter
  // gathers more than 14 steps between visits and four bits of pending steps never overflow.
  assign counter_hold = reg_valid;

  always_ff @(posedge clk)
    if (rst) begin
      counter_step_q <= '0;
      pending        <= '0;
      counter_sweep  <= '0;
    end else begin
      counter_step_q <= counter_step;

      for (int i = 1; i < COUNTERS; i++)
        pending[i] <= ((!counter_hold && counter_sweep == 4'(i)) ? 4'h0 : pending[i])
                    + 4'(counter_step_q[i]);
      pending[0] <= ((!counter_hold && counter_sweep == 4'h0) ? 4'h0 : pending[0])
                  + 4'(counter_step_q[1]) - 4'(counter_step_q[2]);

      if (!counter_hold)
        counter_sweep <= (counter_sweep == 4'(COUNTERS - 1)) ? 4'h0 : counter_sweep + 1'b1;
    end

  // One read port serves the sweep and the register bus
  assign counter_read = counter_ram[counter_hold ? reg_req.addr[5:2] : counter_sweep];

  // The read and the write of a counter are a cycle apart. The sweep never visits one
  // counter in two cycles running, so the write lands before its next read. Entry 0 counts
  // connections, which may step down.
  always_ff @(posedge clk) begin
    update_valid <= !counter_hold;
    update_index <= counter_sweep;
    update_value <= clearing ? '0 : counter_read;
    if (clearing)
      update_step <= '0;
    else if (counter_sweep == 4'h0)
      update_step <= {{28{pending[0][3]}}, pending[0]};
    else
      update_step <= 32'(pending[counter_sweep]);
  end

  always_ff @(posedge clk)
    if (update_valid) counter_ram[update_index] <= update_value + update_step;

  // Fields that this unit reads only in part
  // verilator lint_off UNUSEDSIGNAL
  logic unused;
  assign unused = ^{table_rsp.conn, table_error_conn, reg_req.wdata, command.reserved, close_port[0],
                    completion.data0, completion.data1};
  // verilator lint_on UNUSEDSIGNAL

  // REGISTERS
  // The counter RAM is cleared with the record RAM, and reads during the clear return zero.
  always_ff @(posedge clk)
    if (rst) begin
      reg_rsp_valid <= 1'b0;
      reg_rsp       <= '0;
    end else begin
      reg_rsp_valid <= reg_valid;
      reg_rsp       <= '0;
      if (reg_valid) begin
        if (reg_req.write || reg_req.addr[15:8] != 8'h40 || reg_req.addr[1:0] != 2'b00
            || !below(32'(reg_req.addr[7:2]), COUNTERS))
          reg_rsp.error <= 1'b1;
        else if (!clearing)
          reg_rsp.rdata <= counter_read;
      end
    end

endmodule
