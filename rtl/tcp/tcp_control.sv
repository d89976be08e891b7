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
  localparam int TX_ROOM      = 4;   // a port queue of 16 keeps room for every event in flight
  localparam int RELEASE_ROOM = 12;
  localparam int NOTICE_ROOM  = 8;
  localparam int CLOSE_ROOM   = 10;
  localparam int TICK_STARVE  = 63;

  typedef logic [CONN_BITS-1:0] index_t;

  if ($bits(record_t) != RECORD_W) begin : g_record_width
    $error("record_t must fill the record RAM words exactly");
  end

  typedef struct packed {
    logic [CONN_W-1:0] conn;
    logic [1:0]        port;
    logic [GEN_W-1:0]  gen;
    status_e           status;
    logic [31:0]       snd_nxt;
    logic [31:0]       rcv_nxt;
  } close_entry_t;

  typedef struct packed {
    logic [CONN_W-1:0] conn;
    logic [1:0]        port;
  } kick_entry_t;

  // Arithmetic of the first update cycle, taken from the record before the event
  typedef struct packed {
    logic              gen_ok;
    logic              double_error;
    logic              identity_error;
    logic              single_error;
    logic              live;
    logic              room;
    logic              release_room;
    logic              notice_room;
    timer_mode_e       mode_now;
    logic              mode_changed;
    logic              seg_reset;     // segment decisions, valid only for segment events
    logic              seg_answer;
    logic              new_ack;
    logic              same_ack;
    logic              dup_inflate;
    logic              dup_fast;
    logic              dup_count;
    logic              payload;
    logic              ack_covers;
    logic              delta_full;
    logic [31:0]       cwnd_plus_delta;
    logic [31:0]       cwnd_step;
    logic [31:0]       ca_sum;
    logic              slow_start;
    logic [29:0]       wnd_event;
    logic              wnd_event_small;
    logic              wnd_grew;
    logic [CWND_W-1:0] half_flight;
    logic              half_above;
    logic [CWND_W-1:0] three_mss;
    logic [CWND_W-1:0] five_mss;
    logic [CWND_W-1:0] two_mss;
    logic              flight_full;
    logic [LEN_W-1:0]  flight_low;
    logic [31:0]       una_plus_mss;
    logic [31:0]       una_minus_one;
    logic              rtt_hit;
    logic [RTT_W-1:0]  sample;
    logic [13:0]       srtt_decay;
    logic [11:0]       rttvar_decay;
    logic [12:0]       rto_sum;
    logic [TIME_W-1:0] period_base;   // RTO without backoff
    logic [TIME_W-1:0] period_next;   // RTO with one more doubling, at most 60 s
    logic              tick_lost;
    logic              rto_due;
    logic              persist_due;
    logic              delack_due;
    logic              retry_spent;
    logic              rcv_order;
    logic              rcv_new_data;
    logic              rcv_fin_here;
    logic              rcv_within;
    logic [31:0]       seg_end;
    logic [LEN_W-1:0]  skip;
    logic [LEN_W-1:0]  take_end;
    logic [LEN_W-1:0]  take_limit;
    logic              len_full;
    logic              limit_forward;
    logic              limit_opens;
    logic              sched_run;     // the event runs the scheduler
    logic              sched_persist; // persist expiry
    logic              send_any;
    logic              send_fits;
    logic              send_ok;       // fits and passes the segment rules
    logic              store_new;     // the stored frame leaves as TX_NEW
    logic              rtx_pending;
    logic              rtx_full;
    logic [LEN_W-1:0]  rtx_low;
    logic              avail_any;
    logic              avail_full;
    logic [LEN_W-1:0]  avail_low;
    logic              wnd_below_cwnd;
    logic              edge_open;     // rtx_nxt below it
    logic [LEN_W-1:0]  usable_low;
    logic [31:0]       wnd_edge;
    logic [31:0]       cwnd_edge;
    logic [31:0]       rtx_plus_mss;
    logic              done_above;
    logic              done_live;
    logic [LEN_W-1:0]  done_len;
  } calc_t;

  typedef struct packed {
    result_t           partial;
    logic              upkeep;
    logic              timing_before;
    logic              first_send;
    logic [31:0]       first_end;
    logic              want_release;
    logic              want_notice;
    logic              want_kick;
    logic              lift;
    logic              mode_changed;
    timer_mode_e       mode_now;
    logic [TIME_W-1:0] deadline_base;
    logic              release_room;
    logic              notice_room;
  } update_t;

  typedef struct packed {
    logic   valid;
    event_t event_data;
  } stage_t;

  // HELPERS
  function automatic logic [CWND_W-1:0] saturate(input logic [31:0] value);
    return (|value[31:CWND_W]) ? '1 : value[CWND_W-1:0];
  endfunction

  // Three-operand sums through one carry chain
  function automatic logic [31:0] add3_plus1(input logic [31:0] a, input logic [31:0] b,
                                             input logic [31:0] c);
    logic [31:0] sum;
    logic [30:0] majority;
    sum      = a ^ b ^ c;
    majority = (a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]);
    return sum + {majority, 1'b1};
  endfunction

  // a + b - c
  function automatic logic [31:0] add_sub(input logic [31:0] a, input logic [31:0] b,
                                          input logic [31:0] c);
    return add3_plus1(a, b, ~c);
  endfunction

  // a + b - c - d
  function automatic logic [31:0] add_sub_sub(input logic [31:0] a, input logic [31:0] b,
                                              input logic [31:0] c, input logic [31:0] d);
    logic [31:0] sum;
    logic [30:0] majority;
    sum      = a ^ b ^ ~c;
    majority = (a[30:0] & b[30:0]) | (a[30:0] & ~c[30:0]) | (b[30:0] & ~c[30:0]);
    return add3_plus1(sum, {majority, 1'b1}, ~d);
  endfunction

  // a - b - c
  function automatic logic [31:0] sub_sub(input logic [31:0] a, input logic [31:0] b,
                                          input logic [31:0] c);
    logic [31:0] sum;
    logic [30:0] majority;
    sum      = ~a ^ b ^ c;
    majority = (~a[30:0] & b[30:0]) | (~a[30:0] & c[30:0]) | (b[30:0] & c[30:0]);
    return ~(sum + {majority, 1'b0});
  endfunction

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
  stage_t  stage0_q, stage1_q, stage2_q, stage3_q, stage4_q, stage5_q;
  result_t result;
  update_t update, update_q;
  result_t result_q;
  record_t result2_record_q;
  logic [CONN_W-1:0] result2_conn_q;
  logic    result_live_q, result2_live_q;
  logic    result_pulse;

  record_t init_record;
  logic    host_request;
  event_t  host_event;
  logic    host_done;

  logic [PORTS-1:0]    tx_room_q;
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
    M_INIT_WAIT,
    M_CLOSE_WAIT,
    M_LIMIT_WAIT,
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
  logic [31:0]    final_snd_nxt, final_rcv_nxt;
  logic           close_fifo_valid, close_fifo_ready;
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
  logic channel;
  logic close_channel;

  // Argument checks, registered as the descriptor is taken
  always_ff @(posedge clk)
    if (rst) begin
      conn_ok         <= 1'b0;
      install_args_ok <= 1'b0;
    end else if (manager_state == M_IDLE) begin
      conn_ok         <= desc.conn < 16'(CONNS);
      install_args_ok <= desc.conn < 16'(CONNS) && desc.port < 8'(PORTS)
                      && desc.mss >= 16'd64 && desc.mss <= 16'd1460
                      && desc.snd_wscale <= 4'd14 && desc.rcv_wscale <= 4'd14
                      && desc.quota >= 16'd3 && desc.quota <= 16'(PAGES)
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
    init_record.quota      = command.quota[14:0];
    init_record.phase      = command.snd_seq[11:0];
    init_record.host_more  = 1'b1;
    init_record.snd_una    = command.snd_seq;
    init_record.snd_nxt    = command.snd_seq;
    init_record.rtx_nxt    = command.snd_seq;
    init_record.snd_end    = command.snd_seq;
    init_record.rcv_nxt    = command.rcv_seq;
    init_record.rcv_limit  = command.rcv_limit;
    init_record.snd_wnd    = 30'({14'b0, command.peer_window} << command.snd_wscale);
    init_record.snd_wnd_raw = command.peer_window;
    init_record.wnd_small  = ({14'b0, command.peer_window} << command.snd_wscale) < 30'(command.mss);
    init_record.cwnd       = (command.mss <= 16'd1095) ? CWND_W'({command.mss, 2'b00}) : CWND_W'(4380);
    init_record.ssthresh   = '1;
    init_record.rto        = 16'(RTO_INITIAL);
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
      final_snd_nxt <= '0;
      final_rcv_nxt <= '0;
      host_event    <= '0;
      cpl_valid     <= 1'b0;
      cpl           <= '0;
    end else begin
      if (issue_fire && issue.event_data.kind inside {EV_READ, EV_INIT, EV_LIMIT, EV_CLOSE, EV_FREE})
        host_request <= 1'b0;
      if (cpl_valid && cpl_ready) cpl_valid <= 1'b0;

      case (manager_state)
        M_IDLE:
          if (!clearing && !cpl_valid) begin
            if (close_fifo_valid) begin
              cpl_valid     <= 1'b1;
              cpl           <= '0;
              cpl.op        <= CPL_CONN_ERROR;
              cpl.status    <= close_fifo_data.status;
              cpl.gen       <= close_fifo_data.gen;
              cpl.conn      <= 16'(close_fifo_data.conn);
              cpl.data0     <= close_fifo_data.snd_nxt;
              cpl.data1     <= close_fifo_data.rcv_nxt;
              command       <= '0;
              command.conn  <= 16'(close_fifo_data.conn);
              close_port    <= close_fifo_data.port;
              close_gen     <= close_fifo_data.gen;
              close_tag     <= '0;
              final_snd_nxt <= close_fifo_data.snd_nxt;
              final_rcv_nxt <= close_fifo_data.rcv_nxt;
              manager_state <= M_ERROR_REPORT;
            end else if (desc_valid) begin
              command       <= desc;
              manager_state <= M_DECODE;
            end
          end

        M_DECODE: begin
          host_event      <= '0;
          host_event.conn <= CONN_W'(command.conn[CONN_BITS-1:0]);
          host_event.gen  <= command.gen;
          host_event.ack  <= command.rcv_limit;
          cpl             <= '0;
          cpl.op          <= cpl_op_e'(command.op);
          cpl.tag         <= command.tag;
          cpl.conn        <= command.conn;
          cpl.gen         <= command.gen;
          cpl.status      <= ST_BAD_ARG;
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
              cpl.status    <= ST_BUSY;
              cpl_valid     <= 1'b1;
              manager_state <= M_COMPLETE;
            end
          end

        M_INSERT:
          if (table_cmd_ready) manager_state <= M_INSERT_WAIT;

        M_INSERT_WAIT:
          if (table_rsp_valid) begin
            if (table_rsp.ok) begin
              manager_state <= M_CHAIN;
            end else begin
              cpl.status    <= ST_NO_SLOT;
              cpl_valid     <= 1'b1;
              manager_state <= M_COMPLETE;
            end
          end

        M_CHAIN:
          if (chain_cmd_ready[channel]) manager_state <= M_CHAIN_WAIT;

        M_CHAIN_WAIT:
          if (chain_rsp_valid[channel]) begin
            if (chain_rsp[channel].ok) begin
              host_event.kind <= EV_INIT;
              host_event.gen  <= new_gen;
              host_request    <= 1'b1;
              manager_state   <= M_INIT_WAIT;
            end else begin
              manager_state <= M_UNDO;
            end
          end

        M_UNDO:
          if (table_cmd_ready) manager_state <= M_UNDO_WAIT;

        M_UNDO_WAIT:
          if (table_rsp_valid) begin
            cpl.status    <= ST_QUOTA;
            cpl_valid     <= 1'b1;
            manager_state <= M_COMPLETE;
          end

        M_INIT_WAIT:
          if (host_done) begin
            cpl.status    <= ST_OK;
            cpl.gen       <= new_gen;
            cpl_valid     <= 1'b1;
            manager_state <= M_COMPLETE;
          end

        // CLOSE AND RECEIVE LIMIT
        M_CLOSE_WAIT:
          if (host_done) begin
            if (host_ok) begin
              close_port    <= host_port;
              close_gen     <= host_gen;
              close_tag     <= command.tag;
              final_snd_nxt <= result_q.record.snd_nxt;
              final_rcv_nxt <= result_q.record.rcv_nxt;
              manager_state <= M_REMOVE;
            end else begin
              cpl.status    <= ST_STALE_GEN;
              cpl_valid     <= 1'b1;
              manager_state <= M_COMPLETE;
            end
          end

        M_LIMIT_WAIT:
          if (host_done) begin
            if (host_ok)
              cpl.status <= ST_OK;
            else if (host_state == SLOT_ACTIVE && host_gen == command.gen)
              cpl.status <= ST_BAD_ARG;
            else
              cpl.status <= ST_STALE_GEN;
            cpl_valid     <= 1'b1;
            manager_state <= M_COMPLETE;
          end

        // TEARDOWN
        M_ERROR_REPORT:
          if (!cpl_valid || cpl_ready) manager_state <= M_REMOVE;

        M_REMOVE:
          if (!cpl_valid && table_cmd_ready) manager_state <= M_REMOVE_WAIT;

        M_REMOVE_WAIT:
          if (table_rsp_valid) manager_state <= M_RECLAIM;

        M_RECLAIM:
          if (chain_cmd_ready[close_channel]) manager_state <= M_RECLAIM_WAIT;

        M_RECLAIM_WAIT:
          if (chain_rsp_valid[close_channel]) begin
            host_event      <= '0;
            host_event.kind <= EV_FREE;
            host_event.conn <= CONN_W'(command.conn[CONN_BITS-1:0]);
            host_request    <= 1'b1;
            manager_state   <= M_FREE_WAIT;
          end

        M_FREE_WAIT:
          if (host_done) begin
            cpl           <= '0;
            cpl.op        <= CPL_CLOSE;
            cpl.tag       <= close_tag;
            cpl.status    <= ST_OK;
            cpl.gen       <= close_gen;
            cpl.conn      <= command.conn;
            cpl.data0     <= final_snd_nxt;
            cpl.data1     <= final_rcv_nxt;
            cpl_valid     <= 1'b1;
            manager_state <= M_COMPLETE;
          end

        M_COMPLETE:
          if (cpl_valid && cpl_ready) manager_state <= M_IDLE;

        default: manager_state <= M_IDLE;
      endcase
    end

  assign desc_ready       = !rst && !clearing && manager_state == M_IDLE && !cpl_valid && !close_fifo_valid;
  assign close_fifo_ready = !clearing && manager_state == M_IDLE && !cpl_valid;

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
    end
    if (manager_state == M_CHAIN) chain_cmd_valid[channel] = 1'b1;
    if (manager_state == M_RECLAIM) chain_cmd_valid[close_channel] = 1'b1;
    if (manager_state == M_CHAIN_WAIT) chain_rsp_ready[channel] = 1'b1;
    if (manager_state == M_RECLAIM_WAIT) chain_rsp_ready[close_channel] = 1'b1;
  end

  // Manager counters
  assign count_install    = manager_state == M_INIT_WAIT && host_done;
  assign count_close      = manager_state == M_FREE_WAIT && host_done;
  assign count_conn_error = manager_state == M_IDLE && !clearing && !cpl_valid && close_fifo_valid;
  assign count_busy       = manager_state == M_CHECK && host_done && !(host_ok && host_state == SLOT_FREE);
  assign count_no_slot    = manager_state == M_INSERT_WAIT && table_rsp_valid && !table_rsp.ok;
  assign count_quota      = manager_state == M_UNDO_WAIT && table_rsp_valid;
  assign count_bad_arg    = manager_state == M_DECODE && command.op == OP_INSTALL && !install_args_ok;

  // CLOSE QUEUE
  // The room flags stop issue before the close, transmit, release and notice queues
  // fill, so their write_ready is not watched. A full kick queue drops the kick.
  // verilator lint_off PINCONNECTEMPTY
  fifo_sync #(.WIDTH($bits(close_entry_t)), .DEPTH_LOG2(QUEUE_LOG2)) u_close_fifo (
    .clk, .rst,
    .write_valid(close_push), .write_ready(), .write_data(close_push_data),
    .read_valid(close_fifo_valid), .read_ready(close_fifo_ready), .read_data(close_fifo_data),
    .used(close_used)
  );
  // verilator lint_on PINCONNECTEMPTY

  // KICK QUEUE
  logic         kick_valid, kick_ready, kick_push;
  kick_entry_t  kick_data, kick_push_data;

  // verilator lint_off PINCONNECTEMPTY
  fifo_sync #(.WIDTH($bits(kick_entry_t)), .DEPTH_LOG2(QUEUE_LOG2)) u_kick_fifo (
    .clk, .rst,
    .write_valid(kick_push), .write_ready(), .write_data(kick_push_data),
    .read_valid(kick_valid), .read_ready(kick_ready), .read_data(kick_data),
    .used()
  );
  // verilator lint_on PINCONNECTEMPTY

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
  index_t               sweep_index;
  logic [5:0]           tick_wait;
  logic [CHANNELS-1:0][CONN_BITS:0] lost_left;
  logic                 choose_host, choose_table_error, choose_tick, choose_kick;
  logic                 tick_clear;
  logic [CHANNELS-1:0]  choose_alloc_error;
  logic [SOURCES-1:0]   choose_source;
  logic                 grant_host, grant_table_error, grant_tick, grant_kick;
  logic [CHANNELS-1:0]  grant_alloc_error;
  logic [SOURCES-1:0]   source_grant;

  assign arbitrate = !issue_phase && !clearing && close_room_q;

  // An event may not follow another one of the same connection in either of
  // the two previous slots, which gives the update three cycles.
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic clear_of(input logic [CONN_W-1:0] conn, input stage_t previous,
                                    input stage_t earlier);
    return !(previous.valid && index_t'(previous.event_data.conn) == index_t'(conn))
        && !(earlier.valid && index_t'(earlier.event_data.conn) == index_t'(conn));
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      source_valid[p]             = seg_valid[p] && tx_room_q[p]
                                 && clear_of(seg[p].conn, stage0_q, stage2_q);
      source_valid[PORTS + p]     = store_valid[p] && tx_room_q[p]
                                 && clear_of(store[p].conn, stage0_q, stage2_q);
      source_valid[2 * PORTS + p] = tx_done_valid[p] && tx_room_q[p]
                                 && clear_of(tx_done[p].conn, stage0_q, stage2_q);
    end

    tick_clear = clear_of(CONN_W'(sweep_index), stage0_q, stage2_q);

    // Rotation: the lowest eligible source above the last one served, else the lowest
    upper_valid = source_valid & rotate_mask;
    port_pick   = (upper_valid != '0) ? (upper_valid & (~upper_valid + 1'b1))
                                      : (source_valid & (~source_valid + 1'b1));

    choose_host        = 1'b0;
    choose_table_error = 1'b0;
    choose_alloc_error = '0;
    choose_tick        = 1'b0;
    choose_kick        = 1'b0;
    choose_source      = '0;
    if (arbitrate) begin
      if (host_request && clear_of(host_event.conn, stage0_q, stage2_q))
        choose_host = 1'b1;
      else if (table_error_valid && clear_of(table_error_conn, stage0_q, stage2_q))
        choose_table_error = 1'b1;
      else if (alloc_error_valid[0] && clear_of(alloc_error_conn[0], stage0_q, stage2_q))
        choose_alloc_error[0] = 1'b1;
      else if (alloc_error_valid[1] && clear_of(alloc_error_conn[1], stage0_q, stage2_q))
        choose_alloc_error[1] = 1'b1;
      else if (tick_wait == 6'(TICK_STARVE) && tick_clear)
        choose_tick = 1'b1;
      else if (kick_valid && tx_room_q[kick_data.port] && clear_of(kick_data.conn, stage0_q, stage2_q))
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
      grant_tick        <= 1'b0;
      grant_kick        <= 1'b0;
      source_grant      <= '0;
    end else begin
      issue_phase       <= !issue_phase;
      grant_host        <= choose_host;
      grant_table_error <= choose_table_error;
      grant_alloc_error <= choose_alloc_error;
      grant_tick        <= choose_tick;
      grant_kick        <= choose_kick;
      source_grant      <= choose_source;
    end

  assign issue_fire = grant_host || grant_table_error || (|grant_alloc_error) || grant_tick
                   || grant_kick || (|source_grant);

  assign seg_ready         = source_grant[PORTS-1:0];
  assign store_ready       = source_grant[2*PORTS-1:PORTS];
  assign tx_done_ready     = source_grant[3*PORTS-1:2*PORTS];
  assign table_error_ready = grant_table_error;
  assign alloc_error_ready = grant_alloc_error;
  assign kick_ready        = grant_kick;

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
        candidate.conn   = CONN_W'(alloc_error_conn[ch][CONN_BITS-1:0]);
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
        sweep_index <= (sweep_index == index_t'(CONNS - 1)) ? '0 : sweep_index + 1'b1;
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
  logic                      ram_write;
  index_t                    ram_write_index;
  logic [WORDS*CODE_W-1:0]   ram_write_data;
  logic [WORDS*CODE_W-1:0]   result_code;
  logic [WORDS*CODE_W-1:0]   ram_read_data;

  for (genvar w = 0; w < WORDS; w++) begin : g_encode
    secded_enc #(.DATA_W(WORD_W)) u_encode (
      .data(result_q.record[w*WORD_W +: WORD_W]),
      .code(result_code[w*CODE_W +: CODE_W])
    );
  end

  assign ram_write       = clearing || result_pulse;
  assign ram_write_index = clearing ? clear_index : index_t'(result_q.conn);
  assign ram_write_data  = clearing ? '0 : result_code;

  ram_sdp #(.WIDTH(WORDS * CODE_W), .DEPTH(CONNS), .OUTPUT_REG(1)) u_records (
    .clk,
    .write(ram_write), .write_addr(ram_write_index), .write_data(ram_write_data),
    .read(1'b1), .read_addr(index_t'(stage0_q.event_data.conn)), .read_data(ram_read_data)
  );

  // DECODE
  record_t            decoded;
  logic [WORDS-1:0]   word_single, word_double;

  for (genvar w = 0; w < WORDS; w++) begin : g_decode
    secded_dec #(.DATA_W(WORD_W)) u_decode (
      .code(ram_read_data[w*CODE_W +: CODE_W]),
      .data(decoded[w*WORD_W +: WORD_W]),
      .single(word_single[w]),
      .uncorrectable(word_double[w])
    );
  end

  record_t          decoded_q;
  logic [WORDS-1:0] single_q, double_q;
  logic             source_ram_q;
  // One copy of the source select for each record word, to keep the fanout low
  (* keep *) logic [WORDS-1:0] select_init_q, select_result_q, select_result2_q;
  logic             next1_live, next2_live;
  logic [CONN_W-1:0] next1_conn, next2_conn;

  // The results that stand in front of the RAM when this event reaches the update
  always_comb begin
    if (update_q.partial.valid) begin
      next1_live = 1'b1;
      next1_conn = update_q.partial.conn;
      next2_live = result_live_q;
      next2_conn = result_q.conn;
    end else begin
      next1_live = result_live_q;
      next1_conn = result_q.conn;
      next2_live = result2_live_q;
      next2_conn = result2_conn_q;
    end
  end

  always_ff @(posedge clk)
    if (rst) begin
      stage0_q          <= '0;
      stage1_q          <= '0;
      stage2_q          <= '0;
      stage3_q          <= '0;
      decoded_q         <= '0;
      single_q          <= '0;
      double_q          <= '0;
      source_ram_q      <= 1'b0;
      select_init_q     <= '0;
      select_result_q   <= '0;
      select_result2_q  <= '0;
    end else begin
      stage0_q          <= issue;
      stage1_q          <= stage0_q;
      stage2_q          <= stage1_q;
      stage3_q          <= stage2_q;
      decoded_q         <= decoded;
      single_q          <= word_single;
      double_q          <= word_double;
      source_ram_q      <= stage2_q.event_data.kind != EV_INIT
                           && !(next1_live && next1_conn == stage2_q.event_data.conn)
                           && !(next2_live && next2_conn == stage2_q.event_data.conn);
      select_init_q     <= {WORDS{stage2_q.event_data.kind == EV_INIT}};
      select_result_q   <= {WORDS{stage2_q.event_data.kind != EV_INIT
                                  && next1_live && next1_conn == stage2_q.event_data.conn}};
      select_result2_q  <= {WORDS{stage2_q.event_data.kind != EV_INIT
                                  && !(next1_live && next1_conn == stage2_q.event_data.conn)
                                  && next2_live && next2_conn == stage2_q.event_data.conn}};
    end

  // RECORD SOURCE
  record_t          record_in;
  record_t          record_mux_q;
  logic             single4_q, double4_q, identity4_q;
  calc_t            calc;

  always_ff @(posedge clk)
    if (rst) begin
      stage4_q      <= '0;
      record_mux_q  <= '0;
      single4_q     <= 1'b0;
      double4_q     <= 1'b0;
      identity4_q   <= 1'b0;
    end else begin
      stage4_q      <= stage3_q;
      record_mux_q  <= record_in;
      single4_q     <= source_ram_q && (|single_q);
      double4_q     <= source_ram_q && (|double_q) && stage3_q.event_data.kind != EV_FREE;
      identity4_q   <= source_ram_q && double_q[WORDS-1] && stage3_q.event_data.kind != EV_FREE;
    end

  // The newest of the last two results, the RAM, or the manager's first record
  always_comb
    for (int w = 0; w < WORDS; w++)
      if (select_init_q[w])
        record_in[w*WORD_W +: WORD_W] = init_record[w*WORD_W +: WORD_W];
      else if (select_result_q[w])
        record_in[w*WORD_W +: WORD_W] = result_q.record[w*WORD_W +: WORD_W];
      else if (select_result2_q[w])
        record_in[w*WORD_W +: WORD_W] = result2_record_q[w*WORD_W +: WORD_W];
      else
        record_in[w*WORD_W +: WORD_W] = decoded_q[w*WORD_W +: WORD_W];

  // FIRST UPDATE CYCLE
  // Each value here takes at most one carry chain.
  always_comb begin
    logic [31:0] mss32, shifted;
    logic [TIME_W-1:0] timer_left;
    logic        timer_expired, stored_any;
    logic        fit_mss, fit_nxt, fit_end;  // rtx_nxt + mss, snd_nxt, snd_end within the window
    logic        tick_ok, send_sws, in_flight, fit_store;
    logic        ack_new, ack_beyond, seg_live, seg_ok, duplicate, wnd_changed, sent_any;
    // verilator lint_off UNUSEDSIGNAL
    record_t r;
    event_t  e;
    logic [31:0] delta_less, flight_less, flight_less4, rtx_less, avail_less, old_less, new_less;
    logic [31:0] done_offset, end_offset;
    logic [7:0]  delack_left;
    // verilator lint_on UNUSEDSIGNAL
    logic [LEN_W-1:0] wnd_room, cwnd_room;

    r        = record_mux_q;
    e        = stage4_q.event_data;
    mss32    = 32'(r.mss);
    calc     = '0;

    calc.gen_ok         = r.gen == e.gen;
    calc.double_error   = double4_q;
    calc.identity_error = identity4_q;
    calc.single_error   = single4_q;
    calc.live           = r.state == SLOT_ACTIVE && !calc.double_error;
    calc.room           = tx_room_q[r.port];
    calc.release_room   = release_room_q[r.port[1]];
    calc.notice_room    = notice_room_q;

    // Acknowledgement
    delta_less           = sub_sub(e.ack, r.snd_una, mss32);
    ack_new              = seq_lt(r.snd_una, e.ack) && seq_le(e.ack, r.snd_nxt);
    ack_beyond           = seq_lt(r.snd_nxt, e.ack);
    calc.ack_covers      = seq_le(r.rtx_nxt, e.ack);
    calc.delta_full      = !delta_less[31];
    calc.cwnd_plus_delta = add_sub(32'(r.cwnd), e.ack, r.snd_una);
    calc.cwnd_step       = 32'(r.cwnd) + mss32;
    calc.ca_sum          = add_sub(32'(r.ca_acked), e.ack, r.snd_una);
    calc.slow_start      = r.cwnd < r.ssthresh;

    // Peer window
    calc.wnd_event       = 30'({14'b0, e.window} << r.snd_wscale);
    calc.wnd_event_small = calc.wnd_event < 30'(r.mss);
    wnd_changed = e.window != r.snd_wnd_raw;
    calc.wnd_grew    = e.window > r.snd_wnd_raw;

    // Loss response
    flight_less        = sub_sub(r.snd_nxt, r.snd_una, mss32);
    flight_less4       = sub_sub(r.snd_nxt, r.snd_una, {mss32[29:0], 2'b00});
    calc.half_flight   = CWND_W'((r.snd_nxt - r.snd_una) >> 1);
    calc.half_above    = !flight_less4[31];
    calc.two_mss       = CWND_W'({r.mss, 1'b0});
    calc.three_mss     = CWND_W'({r.mss, 1'b0}) + CWND_W'(r.mss);
    calc.five_mss      = CWND_W'({r.mss, 2'b00}) + CWND_W'(r.mss);
    calc.flight_full   = !flight_less[31];
    calc.flight_low    = LEN_W'(r.snd_nxt[LEN_W-1:0] - r.snd_una[LEN_W-1:0]);
    calc.una_plus_mss  = r.snd_una + mss32;
    calc.una_minus_one = r.snd_una - 1'b1;
    sent_any      = r.snd_nxt != r.snd_una;
    stored_any    = r.snd_end != r.snd_una;

    // Round trip and timers
    calc.rtt_hit        = r.rtt_timing && seq_le(r.rtt_seq, e.ack);
    calc.sample         = now[RTT_W-1:0] - r.rtt_start;
    calc.srtt_decay     = r.srtt8 - {3'b000, r.srtt8[13:3]};
    calc.rttvar_decay   = r.rttvar4 - {2'b00, r.rttvar4[11:2]};
    calc.rto_sum        = {2'b00, r.srtt8[13:3]} + ((r.rttvar4 == '0) ? 13'd1 : {1'b0, r.rttvar4});
    shifted             = {15'b0, r.rto, 1'b0} << r.backoff;
    calc.period_base    = TIME_W'(r.rto);
    calc.period_next    = (shifted >= 32'(RTO_MAX)) ? TIME_W'(RTO_MAX) : shifted[TIME_W-1:0];
    timer_left          = now - r.timer_deadline;
    timer_expired       = !timer_left[TIME_W-1];
    delack_left         = now[7:0] - r.delack_deadline;
    calc.delack_due     = r.delack_armed && !delack_left[7];
    calc.retry_spent    = r.retries >= 4'(RETRY_LIMIT - 1);

    // Receive
    calc.seg_end      = e.seq + 32'(e.len);
    end_offset        = add_sub(e.seq, 32'(e.len), r.rcv_nxt);
    calc.rcv_order    = seq_le(e.seq, r.rcv_nxt);
    calc.rcv_new_data = !add_sub_sub(e.seq, 32'(e.len), r.rcv_nxt, 32'd1)[31];
    calc.rcv_fin_here = !end_offset[31] && !calc.rcv_new_data;
    calc.rcv_within   = add_sub_sub(e.seq, 32'(e.len), r.rcv_limit, 32'd1)[31];
    calc.skip         = LEN_W'(r.rcv_nxt[LEN_W-1:0] - e.seq[LEN_W-1:0]);
    calc.take_end     = end_offset[LEN_W-1:0];
    calc.take_limit   = LEN_W'(r.rcv_limit[LEN_W-1:0] - r.rcv_nxt[LEN_W-1:0]);
    calc.len_full     = e.len >= r.mss;

    // Receive limit, carried in the ack field
    old_less           = sub_sub(r.rcv_limit, r.rcv_nxt, mss32);
    new_less           = sub_sub(e.ack, r.rcv_nxt, mss32);
    calc.limit_forward = seq_le(r.rcv_limit, e.ack);
    calc.limit_opens   = old_less[31] && !new_less[31];

    // Send
    rtx_less            = sub_sub(r.snd_nxt, r.rtx_nxt, mss32);
    avail_less          = sub_sub(r.snd_end, r.snd_nxt, mss32);
    in_flight      = r.rtx_nxt != r.snd_una;
    calc.rtx_pending    = r.snd_nxt != r.rtx_nxt;
    calc.rtx_full       = !rtx_less[31];
    calc.rtx_low        = LEN_W'(r.snd_nxt[LEN_W-1:0] - r.rtx_nxt[LEN_W-1:0]);
    calc.avail_any      = r.snd_end != r.snd_nxt;
    calc.avail_full     = !avail_less[31];
    calc.avail_low      = LEN_W'(r.snd_end[LEN_W-1:0] - r.snd_nxt[LEN_W-1:0]);
    calc.wnd_below_cwnd = r.snd_wnd < 30'(r.cwnd);
    wnd_room            = r.snd_una[LEN_W-1:0] + r.snd_wnd[LEN_W-1:0] - r.rtx_nxt[LEN_W-1:0];
    cwnd_room           = r.snd_una[LEN_W-1:0] + r.cwnd[LEN_W-1:0] - r.rtx_nxt[LEN_W-1:0];
    calc.edge_open      = !add_sub_sub(r.snd_una, 32'(r.snd_wnd), r.rtx_nxt, 32'd1)[31]
                       && !add_sub_sub(r.snd_una, 32'(r.cwnd), r.rtx_nxt, 32'd1)[31];
    calc.usable_low     = calc.wnd_below_cwnd ? wnd_room : cwnd_room;
    fit_mss        = !add_sub_sub(r.snd_una, 32'(r.snd_wnd), r.rtx_nxt, mss32)[31]
                       && !add_sub_sub(r.snd_una, 32'(r.cwnd), r.rtx_nxt, mss32)[31];
    fit_nxt        = !add_sub(r.snd_una, 32'(r.snd_wnd), r.snd_nxt)[31]
                       && !add_sub(r.snd_una, 32'(r.cwnd), r.snd_nxt)[31];
    fit_end        = !add_sub(r.snd_una, 32'(r.snd_wnd), r.snd_end)[31]
                       && !add_sub(r.snd_una, 32'(r.cwnd), r.snd_end)[31];
    fit_store      = !add_sub_sub(r.snd_una, 32'(r.snd_wnd), r.rtx_nxt, 32'(e.len))[31]
                       && !add_sub_sub(r.snd_una, 32'(r.cwnd), r.rtx_nxt, 32'(e.len))[31];
    calc.wnd_edge       = r.snd_una + 32'(r.snd_wnd);
    calc.cwnd_edge      = r.snd_una + 32'(r.cwnd);
    calc.rtx_plus_mss   = r.rtx_nxt + mss32;

    // Segment decisions
    seg_live         = e.kind == EV_SEG && calc.live && calc.gen_ok;
    seg_ok           = seg_live && !e.flags[FLAG_RST] && !e.flags[FLAG_SYN] && !ack_beyond;
    calc.seg_reset   = seg_live && e.flags[FLAG_RST];
    calc.seg_answer  = seg_live && !e.flags[FLAG_RST] && (e.flags[FLAG_SYN] || ack_beyond);
    calc.new_ack     = seg_ok && e.flags[FLAG_ACK] && ack_new;
    calc.same_ack    = seg_ok && e.flags[FLAG_ACK] && e.ack == r.snd_una;
    duplicate        = calc.same_ack && e.len == '0 && !e.flags[FLAG_FIN] && !wnd_changed
                    && sent_any;
    calc.dup_inflate = duplicate && r.recovery;
    calc.dup_fast    = duplicate && !r.recovery && r.dupacks == 2'd2;
    calc.dup_count   = duplicate && !r.recovery && r.dupacks != 2'd2;
    calc.payload     = seg_ok && (e.len != '0 || e.flags[FLAG_FIN]);

    // Timer mode follows the record, and a change restarts the timer
    if (in_flight)
      calc.mode_now = TIMER_RTO;
    else if (r.wnd_small && (calc.avail_any || calc.rtx_pending || r.host_more))
      calc.mode_now = TIMER_PERSIST;
    else
      calc.mode_now = TIMER_OFF;
    calc.mode_changed = calc.mode_now != r.timer_mode;
    calc.rto_due      = r.timer_mode == TIMER_RTO && !calc.mode_changed && timer_expired;
    calc.persist_due  = r.timer_mode == TIMER_PERSIST && !calc.mode_changed && timer_expired;
    calc.tick_lost    = e.lost[r.port[1]] && stored_any;

    // Scheduler decisions
    tick_ok            = e.kind == EV_TICK && calc.live && !calc.tick_lost && calc.room;
    calc.sched_persist = tick_ok && !calc.rto_due && calc.persist_due;
    calc.sched_run     = (e.kind == EV_DONE && calc.live && calc.gen_ok && !e.retry)
                      || (e.kind == EV_KICK && calc.live && calc.room)
                      || (tick_ok && !calc.rto_due && (calc.persist_due || !calc.delack_due));
    calc.send_any      = calc.rtx_pending || calc.avail_any;
    calc.send_fits     = calc.rtx_pending ? (calc.rtx_full ? fit_mss : fit_nxt)
                                          : (calc.avail_full ? fit_mss : fit_end);
    send_sws           = calc.rtx_pending || calc.avail_full || (!r.host_more && !in_flight);
    calc.send_ok       = calc.send_fits && (send_sws || r.force_send);
    calc.store_new     = e.seq == r.snd_nxt && r.rtx_nxt == r.snd_nxt && r.snd_end == e.seq
                      && fit_store && (e.len == r.mss || (e.last && !in_flight));


    // Repost after a failed read
    done_offset    = add_sub(e.seq, 32'(e.len), r.snd_una);
    calc.done_above = seq_le(r.snd_una, e.seq);
    calc.done_live  = !add_sub_sub(e.seq, 32'(e.len), r.snd_una, 32'd1)[31];
    calc.done_len   = done_offset[LEN_W-1:0];
  end

  record_t record5_q;
  calc_t   calc_q;

  always_ff @(posedge clk)
    if (rst) begin
      stage5_q  <= '0;
      record5_q <= '0;
      calc_q    <= '0;
    end else begin
      stage5_q  <= stage4_q;
      record5_q <= record_mux_q;
      calc_q    <= calc;
    end

  // SECOND UPDATE CYCLE
  // Decisions and the new record, before the timer, delayed-ACK and queue upkeep
  always_comb begin
    record_t  r, n;
    // verilator lint_off UNUSEDSIGNAL
    event_t   e;
    // verilator lint_on UNUSEDSIGNAL
    calc_t    c;
    request_t answer, send;
    logic [31:0] cursor;
    logic [LEN_W-1:0] length;
    tx_kind_e kind;
    logic     live, room;
    logic     want_release, want_notice, want_kick, lift;
    logic     pending_next;
    logic     first_send, ack_now, sched_go, sched_forced, sched_probe;
    logic [31:0] first_end;
    logic [31:0] edge_seq, seg_end_fin, rtx_plus_one, ca_excess, cwnd_grow, cwnd_recover;
    logic [12:0] error_up;
    logic [RTT_W-1:0] error_down, error_abs;
    logic [14:0] srtt_sum;
    logic [12:0] rttvar_sum;
    logic [15:0] rto_new;
    logic [TIME_W-1:0] deadline_base, deadline_next;
    result_t  partial;

    r = record5_q;
    e = stage5_q.event_data;
    c = calc_q;
    n = r;

    answer         = '0;
    send           = '0;
    want_release   = 1'b0;
    want_notice    = 1'b0;
    want_kick      = 1'b0;
    lift           = 1'b0;
    first_send     = 1'b0;
    first_end      = c.seg_end;
    ack_now        = 1'b0;
    pending_next   = c.avail_any || c.rtx_pending;
    room     = c.room;
    live     = c.live;

    // Second-cycle arithmetic, feeding data fields only
    edge_seq     = c.wnd_below_cwnd ? c.wnd_edge : c.cwnd_edge;
    seg_end_fin  = c.seg_end + 1'b1;
    rtx_plus_one = r.rtx_nxt + 1'b1;
    ca_excess    = c.ca_sum - 32'(r.cwnd);
    cwnd_grow    = c.delta_full ? c.cwnd_step : c.cwnd_plus_delta;
    cwnd_recover = 32'(c.half_flight) + 32'(c.three_mss);
    error_up     = {2'b00, r.srtt8[13:3]} - {1'b0, c.sample};
    error_down   = c.sample - {1'b0, r.srtt8[13:3]};
    error_abs    = error_up[12] ? error_down : error_up[RTT_W-1:0];
    srtt_sum     = {1'b0, c.srtt_decay} + 15'(c.sample);
    rttvar_sum   = {1'b0, c.rttvar_decay} + {1'b0, error_abs};
    deadline_base = now + c.period_base;
    deadline_next = now + c.period_next;
    rto_new      = (c.rto_sum < 13'(RTO_MIN)) ? 16'(RTO_MIN) : 16'(c.rto_sum);

    partial            = '0;
    partial.valid      = stage5_q.valid;
    partial.kind       = e.kind;
    partial.conn       = e.conn;
    partial.event_port = e.port;
    partial.event_gen  = e.gen;
    partial.count_single = c.single_error;
    partial.count_double = c.double_error;
    partial.host_state = r.state;

    // Double error: close unless the slot is known to be free or already closing
    if (c.double_error && e.kind != EV_INIT
        && (c.identity_error || r.state == SLOT_ACTIVE)) begin
      n.state             = SLOT_CLOSING;
      partial.close        = 1'b1;
      partial.close_status = ST_DOUBLE_ERR;
    end

    case (e.kind)
      EV_SEG: begin
        partial.verdict_valid = 1'b1;

        if (c.seg_reset) begin
          n.state              = SLOT_CLOSING;
          partial.close        = 1'b1;
          partial.close_status = ST_PEER_RESET;
        end

        // SYN, or an ACK beyond snd_nxt
        if (c.seg_answer) ack_now = 1'b1;

        // New ACK
        if (c.new_ack) begin
          n.snd_una = e.ack;
          if (c.ack_covers) n.rtx_nxt = e.ack;
          n.snd_wnd     = c.wnd_event;
          n.snd_wnd_raw = e.window;
          n.wnd_small   = c.wnd_event_small;
          n.dupacks     = '0;
          n.backoff     = '0;
          n.retries     = '0;
          n.force_send  = 1'b0;
          if (r.recovery) begin
            n.cwnd     = r.ssthresh;
            n.recovery = 1'b0;
            n.ca_acked = '0;
          end else if (c.slow_start) begin
            n.cwnd = saturate(cwnd_grow);
          end else if (!ca_excess[31]) begin
            n.cwnd     = saturate(c.cwnd_step);
            n.ca_acked = saturate(ca_excess);
          end else begin
            n.ca_acked = saturate(c.ca_sum);
          end
          if (c.rtt_hit) begin
            n.rtt_timing = 1'b0;
            n.rtt_valid  = 1'b1;
            if (r.rtt_valid) begin
              n.srtt8   = srtt_sum[14] ? '1 : srtt_sum[13:0];
              n.rttvar4 = rttvar_sum[12] ? '1 : rttvar_sum[11:0];
            end else begin
              n.srtt8   = {c.sample[10:0], 3'b000};
              n.rttvar4 = {c.sample[10:0], 1'b0};
            end
          end
          want_release     = 1'b1;
          want_notice      = 1'b1;
          n.timer_deadline = deadline_base;
          want_kick        = pending_next;
        end

        // Same ACK: window update and duplicate ACKs
        if (c.same_ack) begin
          n.snd_wnd     = c.wnd_event;
          n.snd_wnd_raw = e.window;
          n.wnd_small   = c.wnd_event_small;
          if (c.wnd_grew) begin
            want_notice = 1'b1;
            want_kick   = pending_next;
          end
        end

        if (c.dup_inflate) begin
          n.cwnd      = saturate(c.cwnd_step);
          want_notice = 1'b1;
          want_kick   = pending_next;
        end

        if (c.dup_fast) begin
          n.dupacks        = 2'd3;
          n.recovery       = 1'b1;
          n.ssthresh       = c.half_above ? c.half_flight : c.two_mss;
          n.cwnd           = c.half_above ? saturate(cwnd_recover) : c.five_mss;
          n.ca_acked       = '0;
          n.rtt_timing     = 1'b0;
          n.timer_deadline = deadline_base;
          send = make_request(TX_RETRANSMIT, r.snd_una, c.flight_full ? r.mss : c.flight_low, 1'b0);
          partial.count_fast       = 1'b1;
          partial.count_retransmit = 1'b1;
        end

        if (c.dup_count) n.dupacks = r.dupacks + 1'b1;

        // Payload and FIN
        if (c.payload) begin
          if (!c.rcv_order) begin
            ack_now = 1'b1;
          end else if (c.rcv_new_data) begin
            partial.verdict.skip = c.skip;
            if (c.rcv_within) begin
              partial.verdict.deliver = 1'b1;
              partial.verdict.len     = c.take_end;
              partial.verdict.fin     = e.flags[FLAG_FIN];
              n.rcv_nxt = e.flags[FLAG_FIN] ? seg_end_fin : c.seg_end;
              ack_now   = e.flags[FLAG_FIN];
            end else begin
              partial.verdict.deliver = c.take_limit != '0;
              partial.verdict.len     = c.take_limit;
              n.rcv_nxt = r.rcv_limit;
              ack_now   = 1'b1;
            end
            if (!ack_now) begin
              if (c.len_full && r.delack_count) begin
                ack_now = 1'b1;
              end else begin
                if (c.len_full) n.delack_count = 1'b1;
                if (!r.delack_armed) begin
                  n.delack_armed    = 1'b1;
                  n.delack_deadline = now[7:0] + 8'(DELACK_MS);
                end
              end
            end
          end else if (c.rcv_fin_here && e.flags[FLAG_FIN]) begin
            partial.verdict.deliver = 1'b1;
            partial.verdict.skip    = c.skip;
            partial.verdict.fin     = 1'b1;
            n.rcv_nxt = seg_end_fin;
            ack_now   = 1'b1;
          end else begin
            ack_now = 1'b1;
          end
        end
      end

      EV_STORE: begin
        answer = make_request(TX_HOLD, e.seq, e.len, 1'b0);
        if (live && c.gen_ok) begin
          if (e.store_status == ALLOC_OK) begin
            n.snd_end   = c.seg_end;
            n.host_more = !e.last;
            if (c.store_new) begin
              answer         = make_request(TX_NEW, e.seq, e.len, e.last);
              n.snd_nxt      = c.seg_end;
              n.rtx_nxt      = c.seg_end;
              first_send     = 1'b1;
            end else begin
              pending_next = 1'b1;
              want_kick    = 1'b1;
            end
          end else if (e.store_status inside {ALLOC_BAD_SEQ, ALLOC_QUOTA}) begin
            n.state             = SLOT_CLOSING;
            partial.close        = 1'b1;
            partial.close_status = ST_HOST_ERROR;
          end
        end
      end

      // Completions without retry and kicks only run the scheduler
      EV_DONE:
        if (live && c.gen_ok && e.retry) begin
          if (c.done_above)
            send = make_request(TX_RETRANSMIT, e.seq, e.len, 1'b0);
          else if (c.done_live)
            send = make_request(TX_RETRANSMIT, r.snd_una, c.done_len, 1'b0);
          partial.count_retransmit = send.valid;
        end

      EV_TICK:
        if (live) begin
          if (r.rtt_valid) n.rto = rto_new;
          if (r.rtt_timing && c.sample[RTT_W-1]) n.rtt_timing = 1'b0;

          if (c.tick_lost) begin
            n.state             = SLOT_CLOSING;
            partial.close        = 1'b1;
            partial.close_status = ST_MEM_LOST;
          end else if (room) begin
            want_release = r.release_owed;
            want_notice  = r.notice_owed;
            if (c.rto_due) begin
              if (c.retry_spent) begin
                n.state             = SLOT_CLOSING;
                partial.close        = 1'b1;
                partial.close_status = ST_RETRY_LIMIT;
              end else begin
                // Go back to snd_una with one segment of window
                send = make_request(TX_RETRANSMIT, r.snd_una, c.flight_full ? r.mss : c.flight_low, 1'b0);
                n.rtx_nxt     = c.flight_full ? c.una_plus_mss : r.snd_nxt;
                n.ssthresh    = c.half_above ? c.half_flight : c.two_mss;
                n.cwnd        = CWND_W'(r.mss);
                n.ca_acked    = '0;
                n.recovery    = 1'b0;
                n.dupacks     = '0;
                n.rtt_timing  = 1'b0;
                n.backoff     = (r.backoff == 4'(BACKOFF_MAX)) ? r.backoff : r.backoff + 1'b1;
                n.retries     = r.retries + 1'b1;
                n.timer_deadline = deadline_next;
                partial.count_rto        = 1'b1;
                partial.count_retransmit = 1'b1;
              end
            end else if (c.persist_due) begin
              n.backoff     = (r.backoff == 4'(BACKOFF_MAX)) ? r.backoff : r.backoff + 1'b1;
              n.timer_deadline = deadline_next;
              partial.count_probe = 1'b1;
            end else if (c.delack_due) begin
              ack_now = 1'b1;
            end
          end
        end

      EV_LIMIT:
        if (live && c.gen_ok && c.limit_forward) begin
          n.rcv_limit    = e.ack;
          partial.host_ok = 1'b1;
          if (c.limit_opens) begin
            // Without queue room the update leaves through an expired delayed ACK
            if (room) begin
              ack_now = 1'b1;
            end else begin
              n.delack_armed = 1'b1;
              n.delack_deadline = now[7:0];
            end
          end
        end

      EV_CLOSE:
        if (live && c.gen_ok) begin
          n.state        = SLOT_CLOSING;
          partial.host_ok = 1'b1;
        end

      EV_ERROR:
        if (live) begin
          n.state             = SLOT_CLOSING;
          partial.close        = 1'b1;
          partial.close_status = ST_DOUBLE_ERR;
        end

      EV_READ:
        partial.host_ok = !c.double_error;

      EV_INIT:
        partial.host_ok = 1'b1;

      EV_FREE: begin
        n.state        = SLOT_FREE;
        partial.host_ok = 1'b1;
      end

      default: ;
    endcase

    // TRANSMIT SCHEDULING
    // A persist expiry also lets a short segment go
    sched_go     = c.sched_run && c.send_any && (c.send_ok || (c.sched_persist && c.send_fits));
    sched_forced = c.sched_run && c.send_any && !sched_go && (c.sched_persist || r.force_send);
    sched_probe  = c.sched_run && !c.send_any && c.sched_persist;
    if (c.rtx_pending) begin
      kind   = TX_RETRANSMIT;
      length = c.rtx_full ? r.mss : c.rtx_low;
      cursor = c.rtx_full ? c.rtx_plus_mss : r.snd_nxt;
    end else begin
      kind   = TX_STORED;
      length = c.avail_full ? r.mss : c.avail_low;
      cursor = c.avail_full ? c.rtx_plus_mss : r.snd_end;
    end

    if (c.sched_run) begin
      if (sched_go) begin
        send      = make_request(kind, r.rtx_nxt, length, kind == TX_STORED && !c.avail_full && !r.host_more);
        n.rtx_nxt = cursor;
        if (kind == TX_STORED) begin
          n.snd_nxt  = cursor;
          first_send = 1'b1;
          first_end  = cursor;
        end
        n.force_send   = 1'b0;
        want_kick      = 1'b1;
      end else if (sched_forced) begin
        // Persist: what fits in a small window, or one byte beyond a closed one
        if (c.edge_open) begin
          send      = make_request(kind, r.rtx_nxt, c.usable_low, 1'b0);
          n.rtx_nxt = edge_seq;
          if (kind == TX_STORED) begin
            n.snd_nxt  = edge_seq;
            first_send = 1'b1;
            first_end  = edge_seq;
          end
        end else begin
          send = make_request(kind, r.rtx_nxt, LEN_W'(1), 1'b0);
          if (kind == TX_STORED) n.snd_nxt = rtx_plus_one;
        end
        n.force_send = 1'b0;
      end else if (sched_probe) begin
        // Nothing stored: a keepalive-style probe draws the peer's window, and the
        // lifted limit lets the host hand over one segment
        answer       = make_request(TX_ACK, c.una_minus_one, '0, 1'b0);
        lift         = r.host_more;
        want_notice  = r.host_more;
        n.force_send = r.host_more;
      end
      partial.count_retransmit = partial.count_retransmit || (send.valid && kind == TX_RETRANSMIT);
    end

    if (ack_now && !answer.valid) answer = make_request(TX_ACK, r.snd_nxt, '0, 1'b0);

    partial.record    = n;
    partial.request_a = answer;
    partial.request_b = send;

    update               = '0;
    update.partial       = partial;
    update.upkeep        = live && !(e.kind inside {EV_READ, EV_INIT, EV_CLOSE, EV_FREE});
    update.timing_before = r.rtt_timing;
    update.first_send    = first_send;
    update.first_end     = first_end;
    update.want_release  = want_release;
    update.want_notice   = want_notice;
    update.want_kick     = want_kick;
    update.lift          = lift;
    update.mode_changed  = c.mode_changed;
    update.mode_now      = c.mode_now;
    update.deadline_base = deadline_base;
    update.release_room  = c.release_room;
    update.notice_room   = c.notice_room;
  end

  always_ff @(posedge clk)
    if (rst) update_q <= '0;
    else     update_q <= update;

  // THIRD UPDATE CYCLE
  always_comb begin
    record_t n;

    result = update_q.partial;
    n      = result.record;

    if (update_q.upkeep) begin
      if (update_q.first_send && !update_q.timing_before) begin
        n.rtt_timing = 1'b1;
        n.rtt_seq    = update_q.first_end;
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

      if (update_q.want_notice) begin
        if (update_q.notice_room) begin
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

  assign result_pulse = result_q.valid;

  always_ff @(posedge clk)
    if (rst) begin
      result_q       <= '0;
      result2_record_q <= '0;
      result2_conn_q   <= '0;
      result_live_q  <= 1'b0;
      result2_live_q <= 1'b0;
    end else begin
      result_q.valid <= 1'b0;
      if (clearing) begin
        result_live_q  <= 1'b0;
        result2_live_q <= 1'b0;
      end else if (result.valid) begin
        result_q       <= result;
        result2_record_q <= result_q.record;
        result2_conn_q   <= result_q.conn;
        result_live_q  <= 1'b1;
        result2_live_q <= result_live_q;
      end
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
      out1_valid   <= 1'b0;
      out2_valid   <= 1'b0;
      out_port     <= '0;
      out_conn     <= '0;
      out_gen      <= '0;
      out_ack      <= '0;
      out_room     <= '0;
      out_wscale   <= '0;
      out_a        <= '0;
      out_b        <= '0;
      out_window_q <= '0;
    end else begin
      out1_valid <= result_pulse && (result_q.request_a.valid || result_q.request_b.valid);
      out2_valid <= out1_valid && out_b.valid;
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
    // verilator lint_off PINCONNECTEMPTY
    fifo_sync #(.WIDTH($bits(tx_req_t)), .DEPTH_LOG2(QUEUE_LOG2)) u_queue (
      .clk, .rst,
      .write_valid(queue_push[p]), .write_ready(), .write_data(queue_data),
      .read_valid(tx_req_valid[p]), .read_ready(tx_req_ready[p]), .read_data(tx_req[p]),
      .used(queue_used[p])
    );
    // verilator lint_on PINCONNECTEMPTY
  end

  // RELEASES
  logic [CHANNELS-1:0] release_push;
  release_req_t        release_data;
  logic [CHANNELS-1:0][QUEUE_LOG2:0] release_used;

  always_comb begin
    release_data      = '0;
    release_data.conn = result_q.conn;
    release_data.ack  = result_q.record.snd_una;
    for (int ch = 0; ch < CHANNELS; ch++)
      release_push[ch] = result_pulse && result_q.release_ack && result_q.record.port[1] == 1'(ch);
  end

  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_release_queue
    // verilator lint_off PINCONNECTEMPTY
    fifo_sync #(.WIDTH($bits(release_req_t)), .DEPTH_LOG2(QUEUE_LOG2)) u_queue (
      .clk, .rst,
      .write_valid(release_push[ch]), .write_ready(), .write_data(release_data),
      .read_valid(release_valid[ch]), .read_ready(release_ready[ch]), .read_data(release_req[ch]),
      .used(release_used[ch])
    );
    // verilator lint_on PINCONNECTEMPTY
  end

  // NOTICES
  // limit = min(snd_una + min(snd_wnd, cwnd), head_base + quota pages), over four cycles
  localparam logic [11:0] PAGE_MASK = 12'((1 << PAGE_SHIFT) - 1);

  logic [3:0]        notice_stage;
  logic [CONN_W-1:0] notice_conn;
  logic [GEN_W-1:0]  notice_gen;
  logic              notice_lift;
  logic [31:0]       notice_una, notice_rtx, notice_mss;
  logic [29:0]       notice_wnd;
  logic [CWND_W-1:0] notice_cwnd;
  logic [11:0]       notice_phase;
  logic [14:0]       notice_quota;
  logic [29:0]       notice_min;
  logic [11:0]       notice_head_offset;
  logic [31:0]       notice_window_edge, notice_head_base, notice_quota_end, notice_lifted;
  logic [31:0]       notice_limit;
  logic              notice_push;
  notice_t           notice_data;
  logic [QUEUE_LOG2:0] notice_used;

  always_ff @(posedge clk)
    if (rst) begin
      notice_stage       <= '0;
      notice_conn        <= '0;
      notice_gen         <= '0;
      notice_lift        <= 1'b0;
      notice_una         <= '0;
      notice_rtx         <= '0;
      notice_mss         <= '0;
      notice_wnd         <= '0;
      notice_cwnd        <= '0;
      notice_phase       <= '0;
      notice_quota       <= '0;
      notice_min         <= '0;
      notice_head_offset <= '0;
      notice_window_edge <= '0;
      notice_head_base   <= '0;
      notice_quota_end   <= '0;
      notice_lifted      <= '0;
      notice_limit       <= '0;
    end else begin
      notice_stage <= {notice_stage[2:0], result_pulse && result_q.notice};

      if (result_pulse && result_q.notice) begin
        notice_conn  <= result_q.conn;
        notice_gen   <= result_q.record.gen;
        notice_lift  <= result_q.notice_lift;
        notice_una   <= result_q.record.snd_una;
        notice_rtx   <= result_q.record.rtx_nxt;
        notice_mss   <= 32'(result_q.record.mss);
        notice_wnd   <= result_q.record.snd_wnd;
        notice_cwnd  <= result_q.record.cwnd;
        notice_phase <= result_q.record.phase;
        notice_quota <= result_q.record.quota;
      end

      if (notice_stage[0]) begin
        notice_min         <= (notice_wnd < 30'(notice_cwnd)) ? notice_wnd : 30'(notice_cwnd);
        notice_head_offset <= (notice_una[11:0] - notice_phase) & PAGE_MASK;
        notice_lifted      <= notice_rtx + notice_mss;
      end

      if (notice_stage[1]) begin
        notice_window_edge <= notice_una + 32'(notice_min);
        notice_head_base   <= notice_una - 32'(notice_head_offset);
      end

      if (notice_stage[2])
        notice_quota_end <= notice_head_base + (32'(notice_quota) << PAGE_SHIFT);

      if (notice_stage[3])
        notice_limit <= min_seq(notice_window_edge, notice_quota_end);
    end

  // The lifted limit of a persist probe is applied as the notice leaves
  logic notice_ready_stage;
  logic [31:0] lifted_limit;

  always_ff @(posedge clk)
    if (rst) notice_ready_stage <= 1'b0;
    else     notice_ready_stage <= notice_stage[3];

  assign lifted_limit = min_seq(notice_lifted, notice_quota_end);

  always_comb begin
    notice_push         = notice_ready_stage;
    notice_data         = '0;
    notice_data.conn    = 16'(notice_conn);
    notice_data.gen     = notice_gen;
    notice_data.kind    = NOTICE_ACK;
    notice_data.snd_una = notice_una;
    notice_data.send_limit = (notice_lift && seq_lt(notice_limit, lifted_limit)) ? lifted_limit : notice_limit;
  end

  // verilator lint_off PINCONNECTEMPTY
  fifo_sync #(.WIDTH($bits(notice_t)), .DEPTH_LOG2(QUEUE_LOG2)) u_notice_fifo (
    .clk, .rst,
    .write_valid(notice_push), .write_ready(), .write_data(notice_data),
    .read_valid(notice_valid), .read_ready(notice_ready), .read_data(notice),
    .used(notice_used)
  );
  // verilator lint_on PINCONNECTEMPTY

  // CLOSES AND KICKS
  always_comb begin
    close_push              = result_pulse && result_q.close;
    close_push_data.conn    = result_q.conn;
    close_push_data.port    = result_q.record.port;
    close_push_data.gen     = result_q.record.gen;
    close_push_data.status  = result_q.close_status;
    close_push_data.snd_nxt = result_q.record.snd_nxt;
    close_push_data.rcv_nxt = result_q.record.rcv_nxt;

    kick_push           = result_pulse && result_q.kick;
    kick_push_data.conn = result_q.conn;
    kick_push_data.port = result_q.record.port;
  end

  // ROOM FLAGS
  always_ff @(posedge clk)
    if (rst) begin
      tx_room_q      <= '0;
      release_room_q <= '0;
      notice_room_q  <= 1'b0;
      close_room_q   <= 1'b0;
    end else begin
      for (int p = 0; p < PORTS; p++)
        tx_room_q[p] <= queue_used[p] <= (QUEUE_LOG2+1)'(TX_ROOM);
      for (int ch = 0; ch < CHANNELS; ch++)
        release_room_q[ch] <= release_used[ch] <= (QUEUE_LOG2+1)'(RELEASE_ROOM);
      notice_room_q <= notice_used <= (QUEUE_LOG2+1)'(NOTICE_ROOM);
      close_room_q  <= close_used <= (QUEUE_LOG2+1)'(CLOSE_ROOM);
    end

  // COUNTERS
  localparam int COUNTERS = 14;

  logic [COUNTERS-1:0]       counter_step;
  logic [COUNTERS-1:0][31:0] counter;
  logic [31:0]               active_count;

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

  always_ff @(posedge clk)
    if (rst) begin
      counter      <= '0;
      active_count <= '0;
    end else begin
      for (int i = 1; i < COUNTERS; i++)
        if (counter_step[i]) counter[i] <= counter[i] + 1'b1;
      if (count_install && !count_close)      active_count <= active_count + 1'b1;
      else if (count_close && !count_install) active_count <= active_count - 1'b1;
    end

  // Fields that this unit reads only in part
  // verilator lint_off UNUSEDSIGNAL
  logic unused;
  assign unused = ^{table_rsp.conn, table_error_conn, reg_req.wdata, command.reserved, close_port[0]};
  // verilator lint_on UNUSEDSIGNAL

  // REGISTERS
  always_ff @(posedge clk)
    if (rst) begin
      reg_rsp_valid <= 1'b0;
      reg_rsp       <= '0;
    end else begin
      reg_rsp_valid <= reg_valid;
      reg_rsp       <= '0;
      if (reg_valid) begin
        if (reg_req.write || reg_req.addr[15:8] != 8'h40 || reg_req.addr[1:0] != 2'b00
            || reg_req.addr[7:2] >= 6'(COUNTERS))
          reg_rsp.error <= 1'b1;
        else if (reg_req.addr[7:2] == '0)
          reg_rsp.rdata <= active_count;
        else
          reg_rsp.rdata <= counter[reg_req.addr[5:2]];
      end
    end

endmodule
