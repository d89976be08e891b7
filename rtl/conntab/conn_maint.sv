// Maintenance engine of the connection table: clearing, commands, scrub and recovery.
module conn_maint
  import toe_pkg::*;
  import conntab_pkg::*;
#(
  parameter int CONNS = 1024,
  parameter int BUCKET_BITS = 8
) (
  input  logic       clk,
  input  logic       rst,
  input  logic [1:0] phase,
  output logic       running,

  // CONNECTION MANAGER
  input  logic       cmd_valid,
  output logic       cmd_ready,
  input  table_cmd_t cmd,
  output logic       cmd_rsp_valid,
  output table_rsp_t cmd_rsp,

  // HASH UNIT, computed in phase 2, held in phase 3
  output tuple_t                 hash_tuple,
  input  logic [BUCKET_BITS-1:0] hash_h0,
  input  logic [BUCKET_BITS-1:0] hash_h1,
  input  logic [TAG_W-1:0]       hash_tag,

  // TABLE ACCESS, phases 3 and 0, results three cycles after a read
  output logic                 table_read,
  output logic                 table_write,
  output logic [BUCKET_BITS:0] table_addr,
  output bucket_t              table_wdata,
  input  bucket_t              table_result,
  input  logic                 table_single,
  input  logic                 table_double,

  // RECORD ACCESS, phase 1, results three cycles after a read
  output logic              info_read,
  output logic              info_write,
  output logic [CONN_W-1:0] info_addr,
  output conn_info_t        info_wdata,
  input  conn_info_t        info_result,
  input  logic              info_single,
  input  logic              info_double,

  // WORDS TO CHECK AGAIN
  input  logic                 suspect_table_valid,
  input  logic [BUCKET_BITS:0] suspect_table_addr,
  output logic                 suspect_table_take,
  input  logic                 suspect_info_valid,
  input  logic [CONN_W-1:0]    suspect_info_conn,
  output logic                 suspect_info_take,
  output logic                 post_table,  // one cycle, the word or record in post_addr
  output logic                 post_info,
  output logic [CONN_W-1:0]    post_addr,

  // DOUBLE ERRORS
  output logic              error_push,
  output logic [CONN_W-1:0] error_push_conn,
  input  logic              error_room,

  output stash_t [STASH-1:0] stash,

  // COUNTERS
  output logic [15:0] entries,
  output logic        count_valid,  // one event for the counter in count_index
  output logic [1:0]  count_index
);

  localparam int TABLE_WORDS = 2 << BUCKET_BITS;
  localparam int SWEEP_W     = CONN_W + 1;
  localparam logic [CONN_W-1:0] IN_VARIANT = CONN_W'(CONNS - 1);

  typedef enum logic [5:0] {
    ST_INIT,
    ST_IDLE,
    ST_CMD_INFO_READ,
    ST_CMD_INFO_WAIT,
    ST_CMD_HASH,
    ST_CMD_T0_READ,
    ST_CMD_T0_ISSUE,
    ST_CMD_T1_READ,
    ST_CMD_WAIT,
    ST_CMD_REREAD,
    ST_CMD_REREAD_WAIT,
    ST_CMD_CHOOSE,
    ST_CMD_DECIDE,
    ST_CMD_WRITE_INFO,
    ST_CMD_WRITE_TABLE,
    ST_CMD_RESPOND,
    ST_SCRUB_TABLE_READ,
    ST_SCRUB_TABLE_WAIT,
    ST_SCRUB_TABLE_WRITE,
    ST_SCRUB_INFO_READ,
    ST_SCRUB_INFO_WAIT,
    ST_SCRUB_INFO_WRITE,
    ST_INFO_LOST_CLEAR,
    ST_INFO_LOST_POST,
    ST_INFO_LOST_READ,
    ST_INFO_LOST_WAIT,
    ST_INFO_LOST_TEST,
    ST_INFO_LOST_WRITE,
    ST_INFO_LOST_STASH,
    ST_TABLE_LOST_CLEAR,
    ST_TABLE_LOST_READ,
    ST_TABLE_LOST_WAIT,
    ST_TABLE_LOST_HASH,
    ST_TABLE_LOST_CHECK,
    ST_TABLE_LOST_ASK,
    ST_TABLE_LOST_OTHER,
    ST_TABLE_LOST_TEST,
    ST_TABLE_LOST_POST,
    ST_TABLE_LOST_CLOSE
  } state_e;

  state_e state, after_info, after_table, record_next;
  logic   holds0, holds1, pick_one;

  logic                 table_slot, info_slot;
  logic [1:0]           wait_count;
  logic [SWEEP_W-1:0]   sweep;
  logic                 table_cleared;
  logic                 scrub_side;
  logic [BUCKET_BITS:0] target_word, word_addr;
  logic [CONN_W-1:0]    target_conn;
  logic [$clog2(CONNS)-1:0] scrub_count;  // record, and table word in its low bits
  logic [BUCKET_BITS-1:0] held_h0, held_h1;
  logic [TAG_W-1:0]     held_tag;
  conn_info_t           record;
  bucket_t              bucket0;
  logic [WAYS-1:0]      match0, match1, valid1;
  logic                 write_fill;
  logic [WAYS-1:0]      write_replace;
  logic                 double0, double1, single0, single1;
  logic                 any_free;
  logic [STASH-1:0]     stash_hit;
  logic                 info_pending;
  logic                 cmd_ok, to_stash, insert, in_range, last_word, last_record;
  logic                 record_load, record_from_command;

  assign table_slot = phase == 2'd3 || phase == 2'd0;
  assign info_slot  = phase == 2'd1;
  assign insert     = cmd.op == TABLE_INSERT;
  assign in_range   = (cmd.conn & ~IN_VARIANT) == '0;
  assign hash_tuple = record.tuple;
  assign last_word   = 32'(sweep) == TABLE_WORDS - 1;
  assign last_record = 32'(sweep) == CONNS - 1;
  assign record_next = last_record ? ST_IDLE : ST_TABLE_LOST_READ;

  // SLOT MATCHES
  // Every test for slots that point to one connection uses these comparators. The
  // connection in target_conn is the command's, the lost record, or the record that
  // a sweep checks. A bucket is compared as it is read and its matches are kept
  // with it. The stash matches are registered, which is safe because target_conn
  // and the stash hold for at least two cycles before every test.
  logic [WAYS-1:0]   match_now, chosen_match, chosen_free, first_free;
  logic [STASH-1:0]  stash_match;
  logic              side;

  always_ff @(posedge clk or posedge rst)
    if (rst) stash_match <= '0;
    else
      for (int e = 0; e < STASH; e++)
        stash_match[e] <= stash[e].valid && stash[e].conn == (target_conn & IN_VARIANT);

  always_comb begin
    for (int w = 0; w < WAYS; w++)
      match_now[w] = table_result[w].valid && ((table_result[w].conn ^ target_conn) & IN_VARIANT) == '0;

    // The bucket that a command writes, the second one only when chosen
    side         = state == ST_CMD_DECIDE && (insert ? pick_one : !holds0);
    chosen_match = side ? match1 : match0;
    for (int w = 0; w < WAYS; w++) chosen_free[w] = side ? !valid1[w] : !bucket0[w].valid;
    first_free = WAYS'(lowest_bit(16'(chosen_free)));
  end

  // BUCKET WRITE
  // The word written is the held bucket with some of its ways replaced by the new
  // slot or by zero.
  slot_t new_slot;

  always_comb new_slot = write_fill ? '{valid: 1'b1, conn: cmd.conn, tag: held_tag} : '0;

  always_ff @(posedge clk or posedge rst)
    if (rst) table_wdata <= '0;
    else
      for (int w = 0; w < WAYS; w++)
        table_wdata[w] <= write_replace[w] ? new_slot : bucket0[w];

  logic [STASH-1:0] stash_free, stash_first_free;
  logic [WAYS-1:0]  valid0;
  always_comb begin
    for (int w = 0; w < WAYS; w++) valid0[w] = bucket0[w].valid;
    for (int e = 0; e < STASH; e++) stash_free[e] = !stash[e].valid;
    stash_first_free = STASH'(lowest_bit(16'(stash_free)));
  end

  // RAM ACCESS
  // The bucket word, the record address and the encoded record pass through
  // registers, so a write or record read goes out only once the state, and with it
  // the address and data, has held for a cycle.
  logic              table_write_next, info_read_next, info_write_next, state_held;
  logic [CONN_W-1:0] info_addr_next;
  state_e            state_last;

  assign table_write = table_write_next && state_held;
  assign info_read   = info_read_next && state_held;
  assign info_write  = info_write_next && state_held;
  assign state_held  = state == state_last;

  // Within a state that owns a slot, its access goes out on these
  logic table_turn, info_turn;

  assign table_turn = table_slot && state_held;
  assign info_turn  = info_slot && state_held;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state_last <= ST_INIT;
      info_addr  <= '0;
    end else begin
      state_last <= state;
      info_addr  <= info_addr_next;
    end

  always_comb begin
    table_read       = 1'b0;
    table_write_next = 1'b0;
    table_addr       = word_addr;
    info_read_next   = 1'b0;
    info_write_next  = 1'b0;
    info_addr_next   = target_conn;
    info_wdata       = record;

    case (state)
      ST_INIT: begin
        table_write_next = table_slot && !table_cleared;
        info_write_next = info_slot && sweep != SWEEP_W'(CONNS);
        info_addr_next  = sweep[CONN_W-1:0];
      end

      ST_CMD_INFO_READ: begin
        info_read_next = info_slot;
        info_addr_next = cmd.conn;
      end

      ST_CMD_T0_ISSUE: table_read = phase == 2'd0;

      ST_CMD_T1_READ: table_read = phase == 2'd3;

      ST_CMD_WRITE_INFO: begin
        info_write_next = info_slot;
        info_addr_next = cmd.conn;
      end

      ST_CMD_WRITE_TABLE, ST_SCRUB_TABLE_WRITE, ST_INFO_LOST_WRITE, ST_TABLE_LOST_CLEAR:
        table_write_next = table_slot;

      ST_SCRUB_TABLE_READ, ST_CMD_REREAD: table_read = table_slot;

      ST_SCRUB_INFO_READ: info_read_next = info_slot;

      ST_SCRUB_INFO_WRITE, ST_INFO_LOST_CLEAR: info_write_next = info_slot;

      ST_INFO_LOST_READ: table_read = table_slot;

      ST_TABLE_LOST_READ: begin
        info_read_next = info_slot;
        info_addr_next = sweep[CONN_W-1:0];
      end

      ST_TABLE_LOST_ASK: table_read = phase == 2'd0;

      ST_TABLE_LOST_CLOSE: begin
        info_write_next = info_slot;
        info_addr_next = sweep[CONN_W-1:0];
      end

      default: ;
    endcase
  end

  // ENTRY COUNT
  // The sequence only flags a change, and the count moves a cycle later through one
  // adder, which counts down except for an install. The port adds a flagged change at
  // once, so it reads exactly as if the count had moved in the cycle of the decision.
  logic        entries_step, entries_up;
  logic [15:0] entries_count, entries_moved;

  assign entries_moved = entries_count + (entries_up ? 16'd1 : 16'hFFFF);
  assign entries       = entries_step ? entries_moved : entries_count;

  always_ff @(posedge clk or posedge rst)
    if (rst) entries_count <= '0;
    else if (entries_step) entries_count <= entries_moved;

  // STASH
  // Stash writes are enabled from flags that the sequence sets on entry to the
  // state, so that the wide enables start at single flops. The flags copy the state,
  // which the checks below confirm in simulation.
  logic stash_install, deciding, lost_stash, removing;

  assign removing = deciding && !(double0 || double1) && !insert;

  always_ff @(posedge clk or posedge rst)
    if (rst) stash <= '0;
    else
      for (int e = 0; e < STASH; e++) begin
        // The record is written ahead of its slot, so a lookup never finds a
        // slot whose record is not yet there.
        if (stash_install && to_stash && stash_first_free[e])
          stash[e] <= '{valid: 1'b1, conn: cmd.conn & IN_VARIANT, tag: held_tag};
        if ((removing && stash_hit[e]) || (lost_stash && stash_match[e])) stash[e] <= '0;
      end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && (deciding != (state == ST_CMD_DECIDE) || lost_stash != (state == ST_INFO_LOST_STASH)
                 || stash_install != (state == ST_CMD_WRITE_INFO && info_turn)))
      $error("conn_maint state flag differs from the state");
`endif

  // SEQUENCE
  logic               result_due;
  logic [SWEEP_W-1:0] sweep_next;

  assign result_due    = wait_count == 2'd1;
  assign sweep_next    = sweep + 1'b1;

  // BUCKET LOAD
  // The held bucket is loaded under flags set a cycle ahead, when the state and
  // the wait count show that a read result is due next, so its wide enable starts
  // at flops. A scrub keeps the bucket only for a single error.
  logic bucket_take, scrub_take;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      bucket_take <= 1'b0;
      scrub_take  <= 1'b0;
    end else begin
      bucket_take <= (state == ST_CMD_T1_READ && phase == 2'd2)
                  || (wait_count == 2'd2 && (state == ST_CMD_REREAD_WAIT || state == ST_INFO_LOST_WAIT
                                             || state == ST_TABLE_LOST_OTHER));
      scrub_take  <= wait_count == 2'd2 && state == ST_SCRUB_TABLE_WAIT;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) bucket0 <= '0;
    else if (bucket_take || (scrub_take && table_single && !table_double)) bucket0 <= table_result;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && (bucket_take != ((state == ST_CMD_T1_READ && phase == 2'd3)
                                 || (result_due && (state == ST_CMD_REREAD_WAIT || state == ST_INFO_LOST_WAIT
                                                    || state == ST_TABLE_LOST_OTHER)))
                 || scrub_take != (result_due && state == ST_SCRUB_TABLE_WAIT)))
      $error("conn_maint bucket load flag differs from the state");
`endif

  assign record_from_command = state == ST_CMD_INFO_WAIT && result_due && insert;
  assign record_load         = record_from_command || (phase == 2'd0 && info_pending);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state         <= ST_INIT;
      after_info    <= ST_IDLE;
      after_table   <= ST_IDLE;
      running       <= 1'b0;
      wait_count    <= '0;
      table_cleared <= 1'b0;
      sweep         <= '0;
      scrub_side    <= 1'b0;
      scrub_count   <= '0;
      target_word   <= '0;
      target_conn   <= '0;
      word_addr     <= '0;
      write_fill    <= 1'b0;
      write_replace <= '1;
      held_h0       <= '0;
      held_h1       <= '0;
      held_tag      <= '0;
      record        <= '0;
      match0        <= '0;
      match1        <= '0;
      valid1        <= '0;
      double0       <= 1'b0;
      double1       <= 1'b0;
      single0       <= 1'b0;
      single1       <= 1'b0;
      cmd_ok        <= 1'b0;
      info_pending  <= 1'b0;
      any_free      <= 1'b0;
      pick_one      <= 1'b0;
      holds0        <= 1'b0;
      holds1        <= 1'b0;
      stash_hit     <= '0;
      to_stash      <= 1'b0;
      post_table    <= 1'b0;
      post_info     <= 1'b0;
      post_addr     <= '0;
      cmd_rsp_valid <= 1'b0;
      cmd_rsp       <= '0;
      count_valid   <= 1'b0;
      count_index   <= '0;
      entries_step  <= 1'b0;
      entries_up    <= 1'b0;
      stash_install <= 1'b0;
      deciding      <= 1'b0;
      lost_stash    <= 1'b0;
    end else begin
      cmd_rsp_valid <= 1'b0;
      post_table    <= 1'b0;
      post_info     <= 1'b0;
      count_valid   <= 1'b0;
      entries_step  <= 1'b0;
      entries_up    <= 1'b0;
      deciding      <= 1'b0;
      lost_stash    <= 1'b0;

      // A record write of ST_CMD_WRITE_INFO goes out in the phase after phase 0
      stash_install <= state == ST_CMD_WRITE_INFO && phase == 2'd0;

      // Every record read comes back in phase 0 and is kept, corrected. An install
      // keeps its own record instead, and the hash unit takes the tuple from there.
      if (info_read) info_pending <= 1'b1;
      if (phase == 2'd0 && info_pending) info_pending <= 1'b0;
      if (record_load) record <= record_from_command ? cmd.info : info_result;

      wait_count <= {&wait_count, wait_count[1] && !wait_count[0]};

      case (state)
        // CLEAR BOTH RAMS
        ST_INIT: begin
          // The sweep counter numbers the records and the address register the words
          if (table_write) begin
            word_addr <= word_addr + 1'b1;
            if (word_addr == '1) table_cleared <= 1'b1;
          end
          if (info_write) sweep <= sweep_next;
          if (table_cleared && sweep == SWEEP_W'(CONNS)) begin
            running <= 1'b1;
            state   <= ST_IDLE;
          end
        end

        // CHOOSE WORK
        ST_IDLE:
          if (suspect_info_valid) begin
            target_conn <= suspect_info_conn;
            state       <= ST_SCRUB_INFO_READ;
          end else if (suspect_table_valid) begin
            target_word <= suspect_table_addr;
            word_addr   <= suspect_table_addr;
            state       <= ST_SCRUB_TABLE_READ;
          end else if (cmd_valid) begin
            target_conn <= cmd.conn;
            state       <= in_range ? ST_CMD_INFO_READ : ST_CMD_RESPOND;
            cmd_ok      <= 1'b0;
          end else if (scrub_side) begin
            target_conn <= CONN_W'(scrub_count);
            scrub_count <= scrub_count + 1'b1;
            scrub_side  <= 1'b0;
            state       <= ST_SCRUB_INFO_READ;
          end else begin
            target_word <= scrub_count[BUCKET_BITS:0];
            word_addr   <= scrub_count[BUCKET_BITS:0];
            scrub_side  <= 1'b1;
            state       <= ST_SCRUB_TABLE_READ;
          end

        // INSERT AND REMOVE
        // A command is taken only when it completes, so a recovery that cuts in
        // leaves it at the input to be run again from the start.
        ST_CMD_INFO_READ:
          if (info_turn) begin
            wait_count <= 2'd3;
            state      <= ST_CMD_INFO_WAIT;
          end

        ST_CMD_INFO_WAIT:
          if (result_due) begin
            if (info_single) begin
              post_info <= 1'b1;
              post_addr <= cmd.conn;
            end
            if (info_double) begin
              count_valid  <= 1'b1;
              count_index  <= COUNT_DOUBLE;
              target_conn  <= cmd.conn;
              record.valid <= 1'b0;
              state        <= ST_INFO_LOST_CLEAR;
            end else if (insert ? info_result.valid : !info_result.valid) begin
              state <= ST_CMD_RESPOND;
            end else begin
              state <= ST_CMD_HASH;
            end
          end

        ST_CMD_HASH:
          if (phase == 2'd2) state <= ST_CMD_T0_READ;

        // Buckets are read from the address register, in phase 0 and then 3
        ST_CMD_T0_READ: begin
          held_h0   <= hash_h0;
          held_h1   <= hash_h1;
          held_tag  <= hash_tag;
          word_addr <= {1'b0, hash_h0};
          state     <= ST_CMD_T0_ISSUE;
        end

        ST_CMD_T0_ISSUE:
          if (phase == 2'd0) begin
            word_addr <= {1'b1, held_h1};
            state     <= ST_CMD_T1_READ;
          end

        ST_CMD_T1_READ:
          if (phase == 2'd3) begin
            match0     <= match_now;
            single0    <= table_single;
            double0    <= table_double;
            wait_count <= 2'd3;
            state      <= ST_CMD_WAIT;
          end

        ST_CMD_WAIT:
          if (result_due) begin
            match1  <= match_now;
            single1 <= table_single;
            double1 <= table_double;
            for (int w = 0; w < WAYS; w++) valid1[w] <= table_result[w].valid;
            state   <= ST_CMD_CHOOSE;
          end

        // The bucket tests get a cycle of their own. Only the table 0 bucket is
        // kept whole, so a write to table 1 reads its bucket again first.
        ST_CMD_CHOOSE: begin
          any_free  <= !(&valid0 && &valid1);
          pick_one  <= SECOND_MORE_FREE[{valid1, valid0}];
          holds0    <= match0 != '0;
          holds1    <= match1 != '0;
          stash_hit <= stash_match;
          deciding  <= 1'b1;
          state     <= ST_CMD_DECIDE;
          if (!(double0 || double1) && (insert ? SECOND_MORE_FREE[{valid1, valid0}]
                                               : match0 == '0 && match1 != '0)) begin
            word_addr <= {1'b1, held_h1};
            deciding  <= 1'b0;
            state     <= ST_CMD_REREAD;
          end
        end

        ST_CMD_REREAD:
          if (table_slot) begin
            wait_count <= 2'd3;
            state      <= ST_CMD_REREAD_WAIT;
          end

        // A double error met here is handled as if the first read had seen it
        ST_CMD_REREAD_WAIT:
          if (result_due) begin
            double1  <= table_double;
            deciding <= 1'b1;
            state    <= ST_CMD_DECIDE;
          end

        ST_CMD_DECIDE: begin
          state    <= ST_CMD_RESPOND;
          to_stash <= 1'b0;

          // A bucket with a single error is corrected by the write below or
          // left to the scrub.
          if (single0 && !(double0 || double1)) begin
            post_table <= 1'b1;
            post_addr  <= CONN_W'({1'b0, held_h0});
          end else if (single1 && !(double0 || double1)) begin
            post_table <= 1'b1;
            post_addr  <= CONN_W'({1'b1, held_h1});
          end

          if (double0 || double1) begin
            count_valid   <= 1'b1;
            count_index   <= COUNT_DOUBLE;
            target_word   <= double0 ? {1'b0, held_h0} : {1'b1, held_h1};
            word_addr     <= double0 ? {1'b0, held_h0} : {1'b1, held_h1};
            write_replace <= '1;
            write_fill    <= 1'b0;
            state         <= ST_TABLE_LOST_CLEAR;
          end else if (insert) begin
            // The less full bucket takes the slot, the first table on a tie
            if (any_free) begin
              word_addr     <= side ? {1'b1, held_h1} : {1'b0, held_h0};
              write_replace <= first_free;
              write_fill    <= 1'b1;
              cmd_ok        <= 1'b1;
              record.valid  <= 1'b1;
              entries_step  <= 1'b1;
              entries_up    <= 1'b1;
              after_info    <= ST_CMD_WRITE_TABLE;
              after_table   <= ST_CMD_RESPOND;
              state         <= ST_CMD_WRITE_INFO;
            end else if (stash_free != '0) begin
              cmd_ok        <= 1'b1;
              record.valid  <= 1'b1;
              to_stash      <= 1'b1;
              entries_step  <= 1'b1;
              entries_up    <= 1'b1;
              after_info    <= ST_CMD_RESPOND;
              state         <= ST_CMD_WRITE_INFO;
            end else begin
              count_valid <= 1'b1;
              count_index <= COUNT_REFUSED;
            end
          end else begin
            cmd_ok       <= 1'b1;
            record.valid <= 1'b0;
            after_info   <= ST_CMD_RESPOND;
            state        <= ST_CMD_WRITE_INFO;
            if (holds0 || holds1) begin
              word_addr     <= side ? {1'b1, held_h1} : {1'b0, held_h0};
              write_replace <= chosen_match;
              write_fill    <= 1'b0;
              after_table   <= ST_CMD_WRITE_INFO;
              state         <= ST_CMD_WRITE_TABLE;
            end
            if (holds0 || holds1 || stash_hit != '0) entries_step <= 1'b1;
          end
        end

        ST_CMD_WRITE_INFO:
          if (info_turn) state <= after_info;

        ST_CMD_WRITE_TABLE:
          if (table_turn) state <= after_table;

        ST_CMD_RESPOND: begin
          cmd_rsp_valid <= 1'b1;
          cmd_rsp       <= '{ok: cmd_ok, conn: cmd.conn};
          state         <= ST_IDLE;
        end

        // SCRUB
        ST_SCRUB_TABLE_READ:
          if (table_slot) begin
            wait_count <= 2'd3;
            state      <= ST_SCRUB_TABLE_WAIT;
          end

        ST_SCRUB_TABLE_WAIT:
          if (result_due) begin
            state <= ST_IDLE;
            if (table_double) begin
              count_valid   <= 1'b1;
              count_index   <= COUNT_DOUBLE;
              word_addr     <= target_word;
              write_replace <= '1;
              write_fill    <= 1'b0;
              state         <= ST_TABLE_LOST_CLEAR;
            end else if (table_single) begin
              count_valid   <= 1'b1;
              count_index   <= COUNT_SINGLE;
              word_addr     <= target_word;
              write_replace <= '0;
              after_table   <= ST_IDLE;
              state         <= ST_SCRUB_TABLE_WRITE;
            end
          end

        ST_SCRUB_TABLE_WRITE:
          if (table_turn) state <= ST_IDLE;

        ST_SCRUB_INFO_READ:
          if (info_turn) begin
            wait_count <= 2'd3;
            state      <= ST_SCRUB_INFO_WAIT;
          end

        ST_SCRUB_INFO_WAIT:
          if (result_due) begin
            state <= ST_IDLE;
            if (info_double) begin
              count_valid  <= 1'b1;
              count_index  <= COUNT_DOUBLE;
              record.valid <= 1'b0;
              state        <= ST_INFO_LOST_CLEAR;
            end else if (info_single) begin
              count_valid  <= 1'b1;
              count_index  <= COUNT_SINGLE;
              state        <= ST_SCRUB_INFO_WRITE;
            end
          end

        ST_SCRUB_INFO_WRITE:
          if (info_turn) state <= ST_IDLE;

        // LOST RECORD
        // The record is cleared and the connection closed, then every bucket and
        // the stash give up the slots that point to it.
        ST_INFO_LOST_CLEAR:
          if (info_turn) state <= ST_INFO_LOST_POST;

        ST_INFO_LOST_POST:
          if (error_room) begin
            sweep     <= '0;
            word_addr <= '0;
            state     <= ST_INFO_LOST_READ;
          end

        ST_INFO_LOST_READ:
          if (table_slot) begin
            wait_count <= 2'd3;
            state      <= ST_INFO_LOST_WAIT;
          end

        // Bucket words of the sweeps are kept and tested a cycle later
        ST_INFO_LOST_WAIT:
          if (result_due) begin
            match0  <= match_now;
            single0 <= table_single;
            double0 <= table_double;
            state   <= ST_INFO_LOST_TEST;
          end

        ST_INFO_LOST_TEST: begin
          write_replace <= match0;
          write_fill    <= 1'b0;
          if (!double0 && match0 != '0) entries_step <= 1'b1;
          if (!double0 && single0) begin
            count_valid <= 1'b1;
            count_index <= COUNT_SINGLE;
          end
          if (double0) begin
            post_table <= 1'b1;
            post_addr  <= CONN_W'(sweep[BUCKET_BITS:0]);
          end
          if (!double0 && (match0 != '0 || single0)) begin
            state <= ST_INFO_LOST_WRITE;
          end else if (last_word) begin
            lost_stash <= 1'b1;
            state      <= ST_INFO_LOST_STASH;
          end else begin
            sweep     <= sweep_next;
            word_addr <= sweep_next[BUCKET_BITS:0];
            state     <= ST_INFO_LOST_READ;
          end
        end

        ST_INFO_LOST_WRITE:
          if (table_turn) begin
            if (last_word) begin
              lost_stash <= 1'b1;
              state      <= ST_INFO_LOST_STASH;
            end else begin
              sweep     <= sweep_next;
              word_addr <= sweep_next[BUCKET_BITS:0];
              state     <= ST_INFO_LOST_READ;
            end
          end

        ST_INFO_LOST_STASH: begin
          if (stash_match != '0) entries_step <= 1'b1;
          state <= ST_IDLE;
        end

        // LOST BUCKET
        // The bucket is cleared, then every record is checked. A connection that
        // hashes to the bucket and sits nowhere else had its slot there and is closed.
        ST_TABLE_LOST_CLEAR:
          if (table_turn) begin
            sweep <= '0;
            state <= ST_TABLE_LOST_READ;
          end

        ST_TABLE_LOST_READ:
          if (info_turn) begin
            wait_count <= 2'd3;
            state      <= ST_TABLE_LOST_WAIT;
          end

        ST_TABLE_LOST_WAIT:
          if (result_due) begin
            if (info_double) begin
              post_info <= 1'b1;
              post_addr <= sweep[CONN_W-1:0];
            end
            if (!info_double && info_result.valid) begin
              state <= ST_TABLE_LOST_HASH;
            end else begin
              sweep <= sweep_next;
              state <= record_next;
            end
          end

        ST_TABLE_LOST_HASH:
          if (phase == 2'd2) state <= ST_TABLE_LOST_CHECK;

        ST_TABLE_LOST_CHECK:
          if ((target_word[BUCKET_BITS] ? hash_h1 : hash_h0) == target_word[BUCKET_BITS-1:0]) begin
            word_addr   <= target_word[BUCKET_BITS] ? {1'b0, hash_h0} : {1'b1, hash_h1};
            target_conn <= sweep[CONN_W-1:0];
            state       <= ST_TABLE_LOST_ASK;
          end else begin
            sweep <= sweep_next;
            state <= record_next;
          end

        ST_TABLE_LOST_ASK:
          if (phase == 2'd0) begin
            wait_count <= 2'd3;
            state      <= ST_TABLE_LOST_OTHER;
          end

        ST_TABLE_LOST_OTHER:
          if (result_due) begin
            match0  <= match_now;
            double0 <= table_double;
            state   <= ST_TABLE_LOST_TEST;
          end

        ST_TABLE_LOST_TEST:
          if (double0 || match0 != '0 || stash_match != '0) begin
            sweep <= sweep_next;
            state <= record_next;
          end else begin
            record.valid <= 1'b0;
            state        <= ST_TABLE_LOST_POST;
          end

        ST_TABLE_LOST_POST:
          if (error_room) state <= ST_TABLE_LOST_CLOSE;

        ST_TABLE_LOST_CLOSE:
          if (info_turn) begin
            entries_step <= 1'b1;
            sweep        <= sweep_next;
            state        <= record_next;
          end

        default: state <= ST_IDLE;
      endcase
    end

  // ERRORS OUT AND POSTS
  assign error_push      = (state == ST_INFO_LOST_POST || state == ST_TABLE_LOST_POST) && error_room;
  assign error_push_conn = state == ST_INFO_LOST_POST ? target_conn : sweep[CONN_W-1:0];

  assign suspect_info_take  = state == ST_IDLE && suspect_info_valid;
  assign suspect_table_take = state == ST_IDLE && !suspect_info_valid && suspect_table_valid;

  assign cmd_ready = state == ST_CMD_RESPOND;

endmodule
