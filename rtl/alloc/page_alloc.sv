// Page allocator and chain index of one SDRAM channel.
module page_alloc
  import toe_pkg::*;
#(
  parameter int VARIANT = 0  // 0: A, 1: B
) (
  input  logic clk,
  input  logic rst,

  // APPEND, one per port of the channel (port 2*channel + i)
  input  logic        [1:0] append_valid,
  output logic        [1:0] append_ready,
  input  append_req_t [1:0] append_req,
  output logic        [1:0] append_rsp_valid,
  output alloc_rsp_t  [1:0] append_rsp,

  // RETRANSMIT AND STORED READS
  input  logic        [1:0] read_valid,
  output logic        [1:0] read_ready,
  input  read_req_t   [1:0] read_req,
  output logic        [1:0] read_rsp_valid,
  output alloc_rsp_t  [1:0] read_rsp,
  input  logic        [1:0] read_done_valid,
  output logic        [1:0] read_done_ready,
  input  logic        [1:0][SLOT_W-1:0] read_done_slot,

  // RELEASE TO ACK
  input  logic         release_valid,
  output logic         release_ready,
  input  release_req_t release_req,

  // INSTALL AND RECLAIM
  input  logic       chain_cmd_valid,
  output logic       chain_cmd_ready,
  input  chain_cmd_t chain_cmd,
  output logic       chain_rsp_valid,
  input  logic       chain_rsp_ready,
  output chain_rsp_t chain_rsp,

  // DOUBLE ERRORS, connection to close
  output logic              error_valid,
  input  logic              error_ready,
  output logic [CONN_W-1:0] error_conn,

  // REGISTERS
  input  logic     reg_valid,
  input  reg_req_t reg_req,
  output logic     reg_rsp_valid,
  output reg_rsp_t reg_rsp
);

  import alloc_pkg::*;

  localparam int CONNS      = variant_conns(VARIANT);
  localparam int CONN_BITS  = variant_conn_bits(VARIANT);
  localparam int SHIFT      = variant_page_shift(VARIANT);
  localparam int ENTRY_BITS = entry_bits(VARIANT);
  localparam int ENTRY_CODE = ENTRY_BITS + secded_pkg::check_bits(ENTRY_BITS) + 1;
  localparam int CHAIN_CODE = CHAIN_BITS + secded_pkg::check_bits(CHAIN_BITS) + 1;
  localparam int STORED_W   = COUNT_W + SHIFT;  // bytes in a chain
  localparam logic [COUNT_W-1:0] TOTAL = COUNT_W'(PAGES);
  localparam logic [STORED_W-1:0] PAGE_BYTES = STORED_W'(1) << SHIFT;
  localparam logic [PAGE_W-1:0] LAST_PAGE = PAGE_W'(PAGES - 1);

  // REQUESTERS, granted round robin
  localparam int REQUESTERS = 9;
  localparam int R_DONE     = 0;  // 0 and 1
  localparam int R_RELEASE  = 2;
  localparam int R_READ     = 3;  // 3 and 4
  localparam int R_APPEND   = 5;  // 5 and 6
  localparam int R_CHAIN    = 7;
  localparam int R_INJECT   = 8;

  typedef enum logic [3:0] {
    OP_DONE, OP_RELEASE, OP_READ, OP_APPEND, OP_COMMAND, OP_RECLAIM, OP_INJECT,
    OP_REPAIR, OP_SWEEP
  } op_e;

  typedef enum logic [4:0] {
    PH_INIT, PH_ISSUE, PH_WAIT, PH_RAM, PH_DECODE, PH_PREPARE, PH_COMPARE, PH_DECIDE, PH_ACT,
    PH_ENTRY_WAIT, PH_ENTRY_RAM, PH_ENTRY_SELECT, PH_ENTRY_DECODE, PH_USE, PH_WRITE_SECOND,
    PH_WRITE_TAIL, PH_DONE_PAGE, PH_DONE_WAIT, PH_DONE_HOLD, PH_DONE_FREE, PH_SWEEP, PH_WRAP,
    PH_REPAIR_FREE, PH_INJECT, PH_END, PH_SETTLE
  } phase_e;

  typedef enum logic [3:0] {
    ACT_END, ACT_APPEND_ANSWER, ACT_APPEND_WAIT, ACT_APPEND_FILL, ACT_POP, ACT_READ_ANSWER,
    ACT_READ_WALK, ACT_RELEASE_TAKE, ACT_OWNER, ACT_FINISH, ACT_WALKED, ACT_FREE_HEAD,
    ACT_INSTALL, ACT_RECLAIM_START, ACT_REPAIR
  } action_e;

  // What a page entry read is for
  typedef enum logic [2:0] {
    USE_POP_FIRST, USE_POP_SECOND, USE_HOP, USE_GATHER_SECOND, USE_GATHER_THIRD,
    USE_FREE_HEAD, USE_INJECT
  } use_e;

  // ENTRY PACKING
  function automatic logic [ENTRY_BITS-1:0] pack_entry(input entry_t e);
    return {e.owner[CONN_BITS-1:0], e.state, e.next};
  endfunction

  function automatic entry_t unpack_entry(input logic [ENTRY_BITS-1:0] d);
    entry_t e;
    e.next  = d[PAGE_W-1:0];
    e.state = page_state_e'(d[PAGE_W +: 2]);
    e.owner = CONN_W'(d[ENTRY_BITS-1 -: CONN_BITS]);
    return e;
  endfunction

  function automatic entry_t make_entry(input page_state_e state, input logic [CONN_W-1:0] owner,
                                        input logic [PAGE_W-1:0] next);
    entry_t e;
    e.state = state;
    e.owner = owner;
    e.next  = next;
    return e;
  endfunction

  // PAGE TABLE
  logic                  entry_write;
  logic [PAGE_W-1:0]     entry_write_page;
  entry_t                entry_write_data;
  logic                  entry_write_raw;
  logic [ENTRY_CODE-1:0] entry_code;
  logic [ENTRY_CODE-1:0] entry_write_code;
  logic                  entry_read;
  logic [PAGE_W-1:0]     entry_read_page;
  logic [ENTRY_CODE-1:0] entry_read_code;
  logic [ENTRY_BITS-1:0] entry_read_data;
  logic [ENTRY_CODE-1:ENTRY_BITS] entry_fix_read, entry_fix;
  logic                  entry_single, entry_double;

  // INJECT
  logic                  inject_pass;   // decoders pass the stored data uncorrected
  logic [63:0]           inject_mask;   // bits to flip
  logic [1:0][63:0]      inject_flip;   // one per bit number
  logic [1:0][2:0]       inject_bytes;  // bytes still to shift

  assign inject_mask = inject_flip[0] | inject_flip[1];

  secded_enc #(.DATA_W(ENTRY_BITS)) u_entry_enc (
    .data(pack_entry(entry_write_data)),
    .code(entry_code)
  );

  // An INJECT pass writes the raw data back with the read syndrome XORed into the new
  // check bits, which restores the stored word, and then flips the chosen bits.
  assign entry_write_code = entry_code
                            ^ (entry_write_raw ? {entry_fix, ENTRY_BITS'(0)} ^ ENTRY_CODE'(inject_mask) : '0);

  // A 32-bit entry (A) takes one 16,384 x 1 block per bit. A 34-bit entry (B) is kept in
  // eight rows of 2,048 words, four 2,048 x 9 blocks each, so it fits 32 blocks. The row
  // is selected in a cycle of its own behind the RAM output register, because the
  // eight-way mux and the decoder do not fit one cycle.
  localparam int ROWS  = (ENTRY_CODE > 32) ? 8 : 1;
  localparam int ROW_W = $clog2(PAGES / ROWS);
  localparam phase_e FIRST_ENTRY = (ROWS > 1) ? PH_ENTRY_RAM : PH_ENTRY_WAIT;  // after the action

  if (ROWS == 1) begin : g_pages
    ram_sdp #(.WIDTH(ENTRY_CODE), .DEPTH(PAGES), .OUTPUT_REG(1)) u_pages (
      .clk       (clk),
      .write     (entry_write),
      .write_addr(entry_write_page),
      .write_data(entry_write_code),
      .read      (entry_read),
      .read_addr (entry_read_page),
      .read_data (entry_read_code)
    );
  end else begin : g_page_rows
    logic [ROWS-1:0][ENTRY_CODE-1:0] row_code;

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      ram_sdp #(.WIDTH(ENTRY_CODE), .DEPTH(PAGES / ROWS), .OUTPUT_REG(1)) u_pages (
        .clk       (clk),
        .write     (entry_write && entry_write_page[PAGE_W-1:ROW_W] == r),
        .write_addr(entry_write_page[ROW_W-1:0]),
        .write_data(entry_write_code),
        .read      (entry_read),
        .read_addr (entry_read_page[ROW_W-1:0]),
        .read_data (row_code[r])
      );
    end

    // entry_read_page holds from the read until the select
    always_ff @(posedge clk) entry_read_code <= row_code[entry_read_page[PAGE_W-1:ROW_W]];
  end

  alloc_secded_dec #(.DATA_W(ENTRY_BITS)) u_entry_dec (
    .code         (entry_read_code),
    .raw          (inject_pass),
    .data         (entry_read_data),
    .fix          (entry_fix_read),
    .single       (entry_single),
    .uncorrectable(entry_double)
  );

  entry_t                entry_q;
  logic                  entry_single_q, entry_bad_q;

  always_ff @(posedge clk) begin
    entry_q        <= unpack_entry(entry_read_data);
    entry_single_q <= entry_single;
    entry_bad_q    <= entry_double || (!entry_double && entry_read_data[PAGE_W +: 2] == 2'd3);
    entry_fix      <= entry_fix_read;
  end

  // CHAIN RECORDS
  localparam int CONN_ADDR_W = $clog2(CONNS);

  logic [CONN_W-1:0]      conn;  // connection of the running pass, also the read address
  logic                   chain_write;
  logic [CONN_ADDR_W-1:0] chain_write_conn;
  chain_t                 record;  // chain record of the pass, also the write data
  logic                   chain_write_raw;
  logic [CHAIN_CODE-1:0]  chain_code;
  logic [CHAIN_CODE-1:0]  chain_write_code;
  logic                   chain_read;
  logic [CHAIN_CODE-1:0]  chain_read_code;
  logic [CHAIN_BITS-1:0]  chain_read_data;
  logic [CHAIN_CODE-1:CHAIN_BITS] chain_fix_read, chain_fix;
  logic                   chain_single, chain_double;

  secded_enc #(.DATA_W(CHAIN_BITS)) u_chain_enc (
    .data(record),
    .code(chain_code)
  );

  assign chain_write_code = chain_code
                            ^ (chain_write_raw ? {chain_fix, CHAIN_BITS'(0)} ^ CHAIN_CODE'(inject_mask) : '0);

  // The code word is registered before the RAM, so the encoder has a cycle of its own.
  // The write then lands in the cycle after the pass ends, still ahead of the next read.
  logic                   chain_write_q;
  logic [CONN_ADDR_W-1:0] chain_write_conn_q;
  logic [CHAIN_CODE-1:0]  chain_write_code_q;

  always_ff @(posedge clk) begin
    chain_write_q      <= chain_write;
    chain_write_conn_q <= chain_write_conn;
    chain_write_code_q <= chain_write_code;
  end

  ram_sdp #(.WIDTH(CHAIN_CODE), .DEPTH(CONNS), .OUTPUT_REG(1)) u_chains (
    .clk       (clk),
    .write     (chain_write_q),
    .write_addr(chain_write_conn_q),
    .write_data(chain_write_code_q),
    .read      (chain_read),
    .read_addr (CONN_ADDR_W'(conn)),
    .read_data (chain_read_code)
  );

  alloc_secded_dec #(.DATA_W(CHAIN_BITS)) u_chain_dec (
    .code         (chain_read_code),
    .raw          (inject_pass),
    .data         (chain_read_data),
    .fix          (chain_fix_read),
    .single       (chain_single),
    .uncorrectable(chain_double)
  );

  chain_t                chain_q;
  logic                  chain_single_q, chain_bad_q;

  always_ff @(posedge clk) begin
    chain_q        <= chain_t'(chain_read_data);
    chain_single_q <= chain_single;
    chain_bad_q    <= chain_double;
    chain_fix      <= chain_fix_read;
  end

  // STATE
  phase_e phase;
  op_e    op;
  use_e   use_step;
  logic [REQUESTERS-1:0] last_grant;  // one-hot

  logic                port;       // requesting port of the channel
  logic [31:0]         seq;
  logic [LEN_W-1:0]    len;
  logic [GEN_W-1:0]    gen;
  logic [SLOT_W-1:0]   done_slot;
  logic [1:0]          done_index;

  logic [PAGE_W-1:0]   free_head;
  logic [COUNT_W-1:0]  free_linked;
  logic                free_some, free_several;  // free_linked above 0 and above 1
  logic [COUNT_W-1:0]  free_count, chained_count, held_count;
  logic [COUNT_W-1:0]  quota_sum;

  // read slots
  logic [READ_SLOTS-1:0]                  slot_busy;
  logic [READ_SLOTS-1:0]                  slot_port;
  logic [READ_SLOTS-1:0][CONN_W-1:0]      slot_conn;
  logic [READ_SLOTS-1:0][1:0]             slot_count;
  logic [READ_SLOTS-1:0][2:0][PAGE_W-1:0] slot_page;
  logic [READ_SLOTS-1:0][2:0]             slot_held;

  // sweep
  logic [PAGE_W-1:0]  sweep_page;
  logic               audit_request, audit_on, audit_bad, audit_lost;
  logic [PAGE_W-1:0]  audit_bad_page;  // counted in no state
  logic               audit_valid, audit_balanced;
  logic [COUNT_W-1:0] tally_free, tally_chained, tally_held;
  logic [COUNT_W-1:0] audit_free, audit_chained, audit_held;
  logic               rebuild_pending, rebuild_on;
  logic               owner_pending, owner_on, owner_skipped, owner_done;
  logic [COUNT_W:0]   quota_total;
  logic               search_on;
  logic               wrap_pending;

  // repair requests, one register per source
  logic               repair_clear;     // repair pass done
  logic               walk_bad, walk_bad_free;  // refused while the register holds another page
  logic [PAGE_W-1:0]  walk_bad_page;
  logic               swept_bad, swept_named, swept_chain_named, swept_self_named;
  logic [PAGE_W-1:0]  swept_page;
  logic [CONN_W-1:0]  swept_owner;
  logic               wrap_free;        // search pass ended without a reference
  logic               repair_set;
  logic               repair_refused;  // walk_bad finds the register holding another page

  // repair register
  logic               written_named, written_whole, chain_named;
  logic [CONN_W-1:0]  written_named_conn, chain_named_conn;
  repair_e            repair;
  logic [PAGE_W-1:0]  repair_page;
  logic [CONN_W-1:0]  repair_conn;
  logic               repair_held;

  // reclaim
  logic               reclaim_on, reclaim_by_owner, reclaim_walked;
  logic [CONN_W-1:0]  reclaim_conn;

  // waits
  logic [REQUESTERS-1:0] blocked;
  logic [1:0][1:0]       append_wait;

  // register bus requests
  logic               inject_pending, inject_chain;
  logic [PAGE_W-1:0]  inject_index;
  logic [31:0]        single_errors, double_errors;
  logic [1:0]         single_add, double_add;

  // page state transition applied one cycle after the commit
  logic               tally_step;    // swept entry to tally
  logic               candidate_tally, page_a_tally, page_b_tally;  // a move of the page moves its tally
  page_state_e        tally_state;
  logic               move;
  page_state_e        move_from, move_to;
  logic               move_tally;

  // prepared arithmetic
  logic [31:0]         seq_end;       // seq + len
  logic [LEN_W-1:0]    len_less;      // len - 1, 0 for an empty read
  logic [31:0]         offset_seq;    // seq - head_seq
  logic [31:0]         offset_end;    // seq + len - head_seq
  logic [OFFSET_W+1:0] end_in_page;   // last byte counted from the base of the first page
  logic [STORED_W-1:0] stored;
  logic [OFFSET_W:0]   room;
  logic                live, below, beyond, in_sequence, release_more;
  logic [COUNT_W-1:0]  target;
  logic [1:0]          span;          // pages a read touches beyond the first
  logic                behind, ahead, target_zero;
  logic [OFFSET_W:0]   first_length;
  logic [LEN_W-1:0]    rest_length;
  logic [OFFSET_W:0]   read_first, read_second, read_third;
  logic [1:0]          need;
  logic                over_quota, install_fits;
  logic [COUNT_W-1:0]  quota_room;
  action_e             action;
  alloc_status_e       action_status;
  logic                install_ok, walk_hop;
  logic [PAGE_W-1:0]   walk_page;
  logic [31:0]         next_head_seq;
  logic [COUNT_W-1:0]  count_less, count_more, cursor_less, cursor_more, cursor_after_read;
  logic [OFFSET_W:0]   fill_after;
  logic [PAGE_W-1:0]   page_a, page_b;

  // ANSWERS
  // One register serves every answer port. Its contents count only in the cycle of
  // an rsp_valid, and one pass gives at most one answer.
  alloc_rsp_t answer;

  assign append_rsp = {answer, answer};
  assign read_rsp   = {answer, answer};

  // ERROR QUEUE
  logic              error_push;
  logic [CONN_W-1:0] error_push_conn;
  logic              error_space;
  logic              error_write_ready;
  logic [2:0]        error_count;

  // verilator lint_off PINCONNECTEMPTY
  fifo_sync #(.WIDTH(CONN_W), .DEPTH_LOG2(2)) u_errors (
    .clk        (clk),
    .rst        (rst),
    .write_valid(error_push),
    .write_ready(error_write_ready),
    .write_data (error_push_conn),
    .read_valid (error_valid),
    .read_ready (error_ready),
    .read_data  (error_conn),
    .used       ()
  );
  // verilator lint_on PINCONNECTEMPTY

  // One pass pushes at most one error, and a push lands in the cycle after its commit.
  // The queue is counted here as well, so that the issue reads its space from a flop.
  always_ff @(posedge clk) begin
    automatic logic [2:0] count;
    count = error_count + 3'(error_push && error_write_ready) - 3'(error_valid && error_ready);
    if (rst) begin
      error_count <= '0;
      error_space <= 1'b1;
    end else begin
      error_count <= count;
      error_space <= count < 3'd3;
    end
  end

  // SLOT COMPARES
  // Candidate page of the running pass, compared with every slot one cycle later.
  // The settle cycle of a search compares the suspect page on the same comparators.
  logic [PAGE_W-1:0]                candidate, compare_page;
  logic                             settle;  // phase is PH_SETTLE
  logic                             hold_slots;  // set the held bits of the candidate hits
  logic [READ_SLOTS-1:0][2:0]       candidate_hit, candidate_now;
  logic                             candidate_ahead;  // freed page must stay unlinked
  logic                             done_free;
  logic [READ_SLOTS-1:0]            candidate_slot_hit;
  logic                             candidate_held;
  logic                             candidate_other;
  logic [READ_SLOTS-1:0]            reclaim_slot;
  logic                             reclaim_reads;
  logic                             suspect_check;
  logic                             suspect_free;
  logic                             suspect_slot, suspect_slot_held;
  logic [CONN_W-1:0]                suspect_slot_conn;
  logic                             search_settled;
  logic                             free_slot_found;
  logic [SLOT_W-1:0]                free_slot;

  assign compare_page = settle ? repair_page : candidate;

  always_comb begin
    for (int s = 0; s < READ_SLOTS; s++) begin
      for (int k = 0; k < 3; k++)
        candidate_now[s][k] = slot_busy[s] && slot_page[s][k] == compare_page;
      candidate_slot_hit[s] = |candidate_hit[s];
      reclaim_slot[s] = slot_busy[s] && slot_conn[s] == reclaim_conn;
    end
  end

  // The hits are ORed a cycle after the compare, so a page is used at least two cycles
  // after it becomes the candidate. Read done waits a cycle more for this.
  always_ff @(posedge clk) begin
    candidate_hit <= candidate_now;
    candidate_held <= |candidate_slot_hit;
    candidate_other <= |(candidate_slot_hit & ~(READ_SLOTS'(1) << done_slot));
    candidate_ahead <= rebuild_on && candidate >= sweep_page;
    reclaim_reads <= |reclaim_slot;
    done_free <= slot_busy[done_slot] && slot_port[done_slot] == port
                 && 2'(done_index) < slot_count[done_slot] && slot_held[done_slot][done_index];
  end

  // A page moved by a pass was loaded at least two cycles before the move, and the sweep
  // pointer and the audit change only in sweep passes, so these flags are ready in time.
  function automatic logic tallied(input logic [PAGE_W-1:0] page);
    return audit_on && !audit_lost && page < sweep_page && !(audit_bad && page == audit_bad_page);
  endfunction

  always_ff @(posedge clk) begin
    candidate_tally <= tallied(candidate);
    page_a_tally <= tallied(page_a);
    page_b_tally <= tallied(page_b);
  end

  // Slots change only at the end of a pass, several cycles before the next one looks
  always_ff @(posedge clk) begin
    free_slot_found <= 1'b0;
    free_slot <= '0;
    for (int s = READ_SLOTS - 1; s >= 0; s--)
      if (!slot_busy[s]) begin
        free_slot_found <= 1'b1;
        free_slot <= SLOT_W'(s);
      end
  end

  // Suspect compares are made in the settle cycle that every pass takes while a search
  // is open, and read in the cycle after it. Slots change only in the last cycle of a
  // pass, so the slots compared are still those in place.
  always_ff @(posedge clk) begin
    suspect_check <= settle && repair == REPAIR_SEARCH;
    suspect_free <= free_some && free_head == repair_page;
    search_settled <= (repair == REPAIR_SEARCH);
  end

  // All slots that hold a page belong to its one owner, so their connections are ORed
  always_comb begin
    suspect_slot = suspect_check && |candidate_hit;
    suspect_slot_held = |(candidate_hit & slot_held);
    suspect_slot_conn = '0;
    for (int s = 0; s < READ_SLOTS; s++)
      if (|candidate_hit[s]) suspect_slot_conn = suspect_slot_conn | slot_conn[s];
  end

  // ELIGIBILITY
  logic                  repair_busy, repair_waiting, free_short;
  logic                  free_three, free_four;  // at least three and four pages linked
  logic [REQUESTERS-1:0] eligible, eligible_above, pick;
  logic [2*REQUESTERS-1:0] lowest;
  logic                  grant_valid;
  logic [REQUESTERS-1:0] grant_q;          // one-hot
  logic [3:0]            grant_index;
  logic                  grant_valid_q;
  logic [REQUESTERS-1:0] last_grant_mask;  // requesters above the last grant
  logic                  reclaim_step_ready;

  assign repair_busy    = (repair != REPAIR_NONE);
  assign free_short     = (!free_some && need != '0) || (!free_several && need == 2'd2);
  assign free_four      = free_linked[COUNT_W-1:2] != '0;
  assign free_three     = free_four || free_linked[1:0] == 2'b11;
  assign repair_waiting = (repair == REPAIR_CONN) || (repair == REPAIR_FREE);

  always_comb begin
    if (!reclaim_by_owner && !reclaim_walked) reclaim_step_ready = 1'b1;
    else if (reclaim_by_owner && !owner_done) reclaim_step_ready = 1'b0;
    else reclaim_step_ready = !reclaim_reads && !repair_busy;
  end

  // A request taken in this cycle is not eligible again
  always_comb begin
    eligible = '0;
    for (int i = 0; i < 2; i++) begin
      eligible[R_DONE + i]   = read_done_valid[i] && !read_done_ready[i];
      eligible[R_READ + i]   = read_valid[i] && !read_ready[i] && !(blocked[R_READ + i] && repair_busy);
      eligible[R_APPEND + i] = append_valid[i] && !append_ready[i]
                               && !(blocked[R_APPEND + i] && repair_busy)
                               && (append_wait[i] == '0
                                   || (append_wait[i] == 2'd1 ? free_some : free_several));
    end
    eligible[R_RELEASE] = release_valid && !release_ready && !(blocked[R_RELEASE] && repair_busy);
    eligible[R_CHAIN]   = !chain_rsp_valid && !chain_cmd_ready && !(blocked[R_CHAIN] && repair_busy)
                          && (reclaim_on ? reclaim_step_ready : chain_cmd_valid);
    eligible[R_INJECT]  = inject_pending && inject_bytes == '0;

    // Lowest eligible above the last grant, else lowest eligible. One carry chain finds the
    // lowest set bit of both halves, the requesters above the last grant in the low half.
    eligible_above = eligible & last_grant_mask;
    lowest = {eligible, eligible_above} & (~{eligible, eligible_above} + 1'b1);
    pick = lowest[REQUESTERS-1:0] | lowest[2*REQUESTERS-1:REQUESTERS];
    grant_valid = eligible != '0;
  end

  // The grant is registered, so a pass issues on the eligibility of the cycle before
  always_ff @(posedge clk) begin
    grant_q <= pick;
    grant_valid_q <= grant_valid && !rst;
  end

  always_comb begin
    grant_index = '0;
    for (int i = 0; i < REQUESTERS; i++)
      if (grant_q[i]) grant_index = grant_index | 4'(i);
  end

  // GRANTED REQUEST
  // Its fields are loaded in every issue cycle, so that their enables do not wait for
  // the issue decision. The grant is one-hot and selects them by AND-OR.
  logic              issue_port;
  logic [CONN_W-1:0] issue_conn;
  logic [GEN_W-1:0]  issue_gen;
  logic [31:0]       issue_seq;
  logic [LEN_W-1:0]  issue_len;

  always_comb begin
    issue_port = grant_q[R_DONE + 1] || grant_q[R_READ + 1] || grant_q[R_APPEND + 1];
    issue_conn = '0;
    issue_gen = '0;
    issue_seq = '0;
    issue_len = '0;
    for (int i = 0; i < 2; i++) begin
      if (grant_q[R_READ + i]) begin
        issue_conn = issue_conn | read_req[i].conn;
        issue_gen = issue_gen | read_req[i].gen;
        issue_seq = issue_seq | read_req[i].seq;
        issue_len = issue_len | read_req[i].len;
      end
      if (grant_q[R_APPEND + i]) begin
        issue_conn = issue_conn | append_req[i].conn;
        issue_gen = issue_gen | append_req[i].gen;
        issue_seq = issue_seq | append_req[i].seq;
        issue_len = issue_len | append_req[i].len;
      end
    end
    if (grant_q[R_RELEASE]) begin
      issue_conn = issue_conn | release_req.conn;
      issue_gen = issue_gen | release_req.gen;
      issue_seq = issue_seq | release_req.ack;
    end
    if (grant_q[R_CHAIN]) begin
      issue_conn = issue_conn | (reclaim_on ? reclaim_conn : chain_cmd.conn);
      issue_gen = issue_gen | chain_cmd.gen;
      issue_seq = issue_seq | chain_cmd.seq;
    end
  end

  // Read done takes the pages of its slot from a copy in LUT RAM, read at the issue,
  // instead of a wide mux over all slot registers. A slot of fewer than three pages
  // repeats its last page, so the compares need not look at the page count.
  logic [2:0][PAGE_W-1:0] slot_write_pages, done_pages;

  assign slot_write_pages = {(use_step == USE_GATHER_SECOND || span != '0) ? entry_q.next : page_a,
                             (use_step == USE_GATHER_SECOND) ? entry_q.next : (span == '0) ? page_a : page_b,
                             page_a};

  ram_sdp #(.WIDTH(3 * PAGE_W), .DEPTH(READ_SLOTS)) u_slot_pages (
    .clk       (clk),
    .write     (phase == PH_USE && free_slot_found),
    .write_addr(free_slot),
    .write_data(slot_write_pages),
    .read      (phase == PH_ISSUE),
    .read_addr (read_done_slot[issue_port]),
    .read_data (done_pages)
  );

  // PASS HELPERS
  // The eligibility reads flags of the free-list length instead of comparing it. Each
  // caller gives the flags of the new length from the old one, without the adder.
  task automatic count_linked(input logic [COUNT_W-1:0] value, input logic some, input logic several);
    free_linked <= value;
    free_some <= some;
    free_several <= several;
  endtask

  function automatic logic [COUNT_W-1:0] tally_delta(input page_state_e state);
    logic [COUNT_W-1:0] delta;
    delta = '0;
    if (tally_step && tally_state == state) delta = delta + 1'b1;
    if (move && move_tally && move_to == state) delta = delta + 1'b1;
    if (move && move_tally && move_from == state) delta = delta - 1'b1;
    return delta;
  endfunction

  task automatic move_page(input logic tally, input page_state_e from, input page_state_e to);
    move <= 1'b1;
    move_from <= from;
    move_to <= to;
    move_tally <= tally;
  endtask

  // Push the candidate page, or leave it unlinked for a rebuild that has not reached it
  task automatic free_page(input page_state_e from);
    move_page(candidate_tally, from, PAGE_FREE);
    entry_write <= 1'b1;
    entry_write_page <= candidate;
    if (candidate_ahead) begin
      entry_write_data <= make_entry(PAGE_FREE, '0, candidate);
    end else begin
      entry_write_data <= make_entry(PAGE_FREE, '0, free_some ? free_head : candidate);
      free_head <= candidate;
      count_linked(free_linked + 1'b1, 1'b1, free_some);
    end
  endtask

  // The candidate page leaves its chain
  task automatic unchain(input logic [CONN_W-1:0] owner);
    if (candidate_held) begin
      move_page(candidate_tally, PAGE_CHAINED, PAGE_HELD);
      entry_write <= 1'b1;
      entry_write_page <= candidate;
      entry_write_data <= make_entry(PAGE_HELD, owner, candidate);
      hold_slots <= 1'b1;
    end else begin
      free_page(PAGE_CHAINED);
    end
  endtask

  // A walk met a bad entry. The pass ends without a write.
  // The repair register refuses it when it holds another page, and the requester
  // then waits for the register to be free.
  task automatic load_conn(input logic [PAGE_W-1:0] page);
    walk_bad <= 1'b1;
    walk_bad_free <= 1'b0;
    walk_bad_page <= page;
  endtask

  task automatic load_free(input logic [PAGE_W-1:0] page);
    walk_bad <= 1'b1;
    walk_bad_free <= 1'b1;
    walk_bad_page <= page;
  endtask

  task automatic register_read(input logic [PAGE_W-1:0] second, input logic [PAGE_W-1:0] third);
    alloc_rsp_t granted;
    chain_t     next;

    granted = '0;
    granted.status = ALLOC_OK;
    granted.slot = free_slot;
    granted.count = span + 2'd1;
    granted.extent[0] = '{page: page_a, offset: OFFSET_W'(offset_seq[SHIFT-1:0]), len: read_first};
    if (span != '0) granted.extent[1] = '{page: second, offset: '0, len: read_second};
    if (span == 2'd2) granted.extent[2] = '{page: third, offset: '0, len: read_third};
    answer <= granted;
    read_ready[port] <= 1'b1;
    read_rsp_valid[port] <= 1'b1;

    slot_busy[free_slot] <= 1'b1;

    next = record;
    next.cursor_index = cursor_after_read;
    next.cursor_page = (span == '0) ? page_a : (span == 2'd1) ? second : third;
    chain_write <= 1'b1;
    record <= next;
  endtask

  task automatic finish_reclaim();
    chain_write <= 1'b1;
    record <= '{state: CHAIN_IDLE, default: '0};
    quota_sum <= quota_sum - (chain_bad_q ? '0 : record.quota);
    chain_rsp_valid <= 1'b1;
    chain_rsp <= '{op: CHAIN_RECLAIM, conn: conn, ok: 1'b1};
    reclaim_on <= 1'b0;
    reclaim_by_owner <= 1'b0;
    reclaim_walked <= 1'b0;
    owner_done <= 1'b0;
  endtask

  // One page entry and one chain record at the sweep pointer
  task automatic sweep_step();
    entry_t       entry;
    logic         release_page;
    page_state_e  final_state;
    logic [1:0]   doubles, singles;

    entry = entry_q;
    doubles = '0;
    singles = '0;
    final_state = entry.state;
    if (entry_bad_q) begin
      doubles = 2'd1;
      if (repair != REPAIR_NONE && !(repair == REPAIR_SEARCH && repair_page == sweep_page) && owner_on) begin
        owner_skipped <= 1'b1;
      end

      // The audit counts the bad page in no state, and none of its later moves either.
      // A second bad page in the same pass would need another register, so the count stops.
      if (audit_on && !audit_bad) begin
        audit_bad <= 1'b1;
        audit_bad_page <= sweep_page;
      end else if (audit_on) begin
        audit_lost <= 1'b1;
      end
    end else begin
      if (entry_single_q) begin
        singles = 2'd1;
        entry_write <= 1'b1;
        entry_write_page <= candidate;
        entry_write_data <= entry;
      end

      release_page = owner_on && entry.state == PAGE_CHAINED && entry.owner == reclaim_conn;
      if (release_page && candidate_held) begin
        final_state = PAGE_HELD;
        unchain(entry.owner);
      end else if (release_page || (rebuild_on && entry.state == PAGE_FREE)) begin
        // link at the pointer, also during a rebuild
        final_state = PAGE_FREE;
        if (release_page) move_page(1'b0, PAGE_CHAINED, PAGE_FREE);
        entry_write <= 1'b1;
        entry_write_page <= candidate;
        entry_write_data <= make_entry(PAGE_FREE, '0, free_some ? free_head : candidate);
        free_head <= candidate;
        count_linked(free_linked + 1'b1, 1'b1, free_some);
      end

      tally_step <= audit_on && !audit_lost;
      tally_state <= final_state;
    end

    record <= chain_q;
    if (32'(sweep_page) < CONNS) begin
      if (chain_bad_q) begin
        doubles = doubles + 1'b1;
        chain_write <= 1'b1;
        record <= '{state: CHAIN_BROKEN, default: '0};
        if (!(reclaim_on && 32'(reclaim_conn) == 32'(sweep_page))) begin
          error_push <= 1'b1;
          error_push_conn <= CONN_W'(sweep_page);
        end
      end else begin
        if (chain_single_q) begin
          singles = singles + 1'b1;
          chain_write <= 1'b1;
        end
        if (owner_on && chain_q.state != CHAIN_IDLE) quota_total <= quota_total + (COUNT_W + 1)'(chain_q.quota);
      end
    end
    single_add <= singles;
    double_add <= doubles;
  endtask

  // End of a sweep pass and start of the jobs of the next one
  task automatic wrap();
    if (audit_on) begin
      audit_valid <= 1'b1;
      audit_free <= tally_free;
      audit_chained <= tally_chained;
      audit_held <= tally_held;
      audit_balanced <= !audit_bad && tally_free == free_count && tally_chained == chained_count
                        && tally_held == held_count;
    end
    if (owner_on) begin
      quota_sum <= COUNT_W'(quota_total);
      if (!owner_skipped) owner_done <= 1'b1;
    end
    wrap_free <= search_on && repair == REPAIR_SEARCH;

    audit_on <= audit_request;
    audit_request <= 1'b0;
    audit_bad <= 1'b0;
    audit_lost <= 1'b0;
    tally_free <= '0;
    tally_chained <= '0;
    tally_held <= '0;
    rebuild_on <= rebuild_pending;
    rebuild_pending <= 1'b0;
    if (rebuild_pending) count_linked('0, 1'b0, 1'b0);
    owner_on <= owner_pending || (owner_on && owner_skipped);
    owner_pending <= 1'b0;
    owner_skipped <= 1'b0;
    quota_total <= '0;
    search_on <= (repair == REPAIR_SEARCH) && !search_on;
  endtask

  // REPAIR REGISTER
  // A reference to the suspect page can only move through these writes and
  // registers, so they place it while the referrer search is open. The compares
  // are registered, and a pass waits one more cycle while a search is open.
  always_ff @(posedge clk) begin
    written_named <= entry_write && !entry_write_raw && entry_write_data.state == PAGE_CHAINED
                     && entry_write_data.next == repair_page && entry_write_page != repair_page;
    written_named_conn <= entry_write_data.owner;
    written_whole <= entry_write && !entry_write_raw && entry_write_page == repair_page;
    chain_named <= chain_write && !chain_write_raw && record.state != CHAIN_IDLE && record.count != '0
                   && (record.head == repair_page || record.tail == repair_page
                       || record.cursor_page == repair_page);
    chain_named_conn <= CONN_W'(chain_write_conn);
  end

  // Each sweep step registers its own suspect compares, so the chain record compares
  // reach the repair register through one flag rather than through the pass logic.
  // The swept record is compared with the suspect during a search and with the swept
  // page otherwise, on the same comparators.
  logic [PAGE_W-1:0] swept_target;
  logic              swept_record_names;

  assign swept_target = (repair == REPAIR_NONE) ? sweep_page : repair_page;
  assign swept_record_names = 32'(sweep_page) < CONNS && !chain_bad_q && chain_q.state != CHAIN_IDLE
                              && chain_q.count != '0
                              && (chain_q.head == swept_target || chain_q.tail == swept_target
                                  || chain_q.cursor_page == swept_target);

  always_ff @(posedge clk) begin
    swept_page <= sweep_page;
    swept_owner <= entry_q.owner;
    swept_bad <= phase == PH_SWEEP && entry_bad_q && repair == REPAIR_NONE;
    swept_named <= phase == PH_SWEEP && !entry_bad_q && repair == REPAIR_SEARCH
                   && entry_q.state == PAGE_CHAINED && entry_q.next == repair_page
                   && sweep_page != repair_page;
    swept_chain_named <= phase == PH_SWEEP && repair == REPAIR_SEARCH && swept_record_names;

    // The chain record read in the step that finds a bad entry is compared with that
    // entry, because no later step of the pass reads the record again.
    swept_self_named <= phase == PH_SWEEP && entry_bad_q && repair == REPAIR_NONE && swept_record_names;
  end

  assign repair_set = repair_clear || walk_bad || swept_bad || swept_named || swept_chain_named || wrap_free;
  assign repair_refused = walk_bad && repair != REPAIR_NONE
                          && !(repair == REPAIR_SEARCH && repair_page == walk_bad_page);

  always_ff @(posedge clk) begin
    if (rst) begin
      repair <= REPAIR_NONE;
    end else if (walk_bad) begin
      if (!repair_refused) begin
        repair <= walk_bad_free ? REPAIR_FREE : REPAIR_CONN;
        repair_page <= walk_bad_page;
        repair_conn <= walk_bad_free ? '0 : conn;
        repair_held <= 1'b0;
      end
    end else if (repair_clear) begin
      repair <= REPAIR_NONE;
      repair_conn <= '0;
      repair_held <= 1'b0;
    end else if (wrap_free) begin
      repair <= REPAIR_FREE;
      repair_conn <= '0;
      repair_held <= 1'b0;
    end else if (swept_chain_named) begin
      repair <= REPAIR_CONN;
      repair_conn <= CONN_W'(swept_page);
      repair_held <= 1'b0;
    end else if (swept_named) begin
      repair <= REPAIR_CONN;
      repair_conn <= swept_owner;
      repair_held <= 1'b0;
    end else if (swept_bad) begin
      repair <= swept_self_named ? REPAIR_CONN : REPAIR_SEARCH;
      repair_page <= swept_page;
      repair_conn <= swept_self_named ? CONN_W'(swept_page) : '0;
      repair_held <= 1'b0;
    end else if (repair == REPAIR_SEARCH && phase != PH_INIT) begin
      if (written_whole) begin
        repair <= REPAIR_NONE;
      end else if (written_named) begin
        repair <= REPAIR_CONN;
        repair_conn <= written_named_conn;
        repair_held <= 1'b0;
      end else if (chain_named) begin
        repair <= REPAIR_CONN;
        repair_conn <= chain_named_conn;
        repair_held <= 1'b0;
      end else if (suspect_slot) begin
        repair <= REPAIR_CONN;
        repair_conn <= suspect_slot_conn;
        repair_held <= suspect_slot_held;
      end else if (suspect_free && search_settled) begin
        repair <= REPAIR_FREE;
      end
    end
  end

  // PIPELINE
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PH_INIT;
      op <= OP_SWEEP;
      use_step <= USE_HOP;
      last_grant <= '0;
      last_grant_mask <= '1;
      sweep_page <= '0;
      free_head <= '0;
      count_linked(TOTAL, 1'b1, 1'b1);
      free_count <= TOTAL;
      chained_count <= '0;
      held_count <= '0;
      quota_sum <= '0;
      slot_busy <= '0;
      audit_request <= 1'b0;
      audit_on <= 1'b0;
      audit_bad <= 1'b0;
      audit_lost <= 1'b0;
      audit_valid <= 1'b0;
      audit_balanced <= 1'b0;
      rebuild_pending <= 1'b0;
      rebuild_on <= 1'b0;
      owner_pending <= 1'b0;
      owner_on <= 1'b0;
      owner_skipped <= 1'b0;
      owner_done <= 1'b0;
      search_on <= 1'b0;
      repair_clear <= 1'b0;
      walk_bad <= 1'b0;
      wrap_free <= 1'b0;
      wrap_pending <= 1'b0;
      tally_free <= '0;
      tally_chained <= '0;
      tally_held <= '0;
      quota_total <= '0;
      reclaim_on <= 1'b0;
      reclaim_by_owner <= 1'b0;
      reclaim_walked <= 1'b0;
      blocked <= '0;
      append_wait <= '0;
      inject_pending <= 1'b0;
      inject_pass <= 1'b0;
      single_add <= '0;
      double_add <= '0;
      entry_write <= 1'b1;
      entry_write_page <= '0;
      entry_write_data <= make_entry(PAGE_FREE, '0, PAGE_W'(1));
      entry_write_raw <= 1'b0;
      chain_write <= 1'b1;
      chain_write_conn <= '0;
      record <= '0;
      chain_write_raw <= 1'b0;
      entry_read <= 1'b0;
      chain_read <= 1'b0;
      settle <= 1'b0;
      hold_slots <= 1'b0;
      move <= 1'b0;
      error_push <= 1'b0;
      append_ready <= '0;
      append_rsp_valid <= '0;
      read_ready <= '0;
      read_rsp_valid <= '0;
      read_done_ready <= '0;
      release_ready <= 1'b0;
      chain_cmd_ready <= 1'b0;
      chain_rsp_valid <= 1'b0;
    end else begin
      entry_write <= 1'b0;
      entry_write_raw <= 1'b0;
      chain_write <= 1'b0;
      chain_write_raw <= 1'b0;
      repair_clear <= 1'b0;
      walk_bad <= 1'b0;
      wrap_free <= 1'b0;
      single_add <= '0;
      double_add <= '0;
      // A refused requester is blocked before the next grant is registered, because a
      // grant taken from the cycle before would issue it again and clear the bit.
      for (int i = 0; i < REQUESTERS; i++)
        if (repair_refused && last_grant[i]) blocked[i] <= 1'b1;
      entry_read <= 1'b0;
      chain_read <= 1'b0;
      settle <= 1'b0;
      hold_slots <= 1'b0;
      move <= 1'b0;
      error_push <= 1'b0;
      append_ready <= '0;
      append_rsp_valid <= '0;
      read_ready <= '0;
      read_rsp_valid <= '0;
      read_done_ready <= '0;
      release_ready <= 1'b0;
      chain_cmd_ready <= 1'b0;
      if (chain_rsp_valid && chain_rsp_ready) chain_rsp_valid <= 1'b0;

      // The held bits are set in the cycle after the unchaining commit, so that their
      // enables wait for no decision. The candidate and its hits are still in place.
      if (hold_slots) slot_held <= slot_held | candidate_hit;

      // Every pass names its chain record in conn, so the write address needs no decision
      chain_write_conn <= CONN_ADDR_W'(conn);

      // REGISTER BUS
      if (reg_valid && reg_req.write) begin
        case (reg_req.addr[7:0])
          8'h10: if (reg_req.wdata[0]) audit_request <= 1'b1;
          8'h30: begin
            inject_pending <= 1'b1;
            inject_chain <= reg_req.wdata[31];
            inject_index <= reg_req.wdata[PAGE_W-1:0];
          end
          default: ;
        endcase
      end

      // A search ends when the suspect is placed
      if (repair != REPAIR_SEARCH) search_on <= 1'b0;

      // COUNTERS
      if (move) begin
        case (move_from)
          PAGE_FREE:    free_count <= free_count - 1'b1;
          PAGE_CHAINED: chained_count <= chained_count - 1'b1;
          default:      held_count <= held_count - 1'b1;
        endcase
        case (move_to)
          PAGE_FREE:    free_count <= free_count + 1'b1;
          PAGE_CHAINED: chained_count <= chained_count + 1'b1;
          default:      held_count <= held_count + 1'b1;
        endcase
      end

      // AUDIT TALLIES
      // A swept entry is counted one cycle after its step, and a move below the
      // pointer moves its tally.
      tally_free <= tally_free + tally_delta(PAGE_FREE);
      tally_chained <= tally_chained + tally_delta(PAGE_CHAINED);
      tally_held <= tally_held + tally_delta(PAGE_HELD);
      tally_step <= 1'b0;

      case (phase)
        // INITIALIZATION
        PH_INIT: begin
          entry_write <= 1'b1;
          entry_write_page <= entry_write_page + 1'b1;
          entry_write_data <= make_entry(PAGE_FREE, '0,
                                         (entry_write_page + 1'b1 == LAST_PAGE) ? LAST_PAGE
                                                                               : entry_write_page + PAGE_W'(2));
          if (32'(entry_write_page) + 1 < CONNS) begin
            chain_write <= 1'b1;
            chain_write_conn <= chain_write_conn + 1'b1;
          end
          if (entry_write_page == LAST_PAGE) begin
            entry_write <= 1'b0;
            phase <= PH_END;
          end
        end

        // ISSUE
        PH_ISSUE: begin
          inject_pass <= 1'b0;
          port <= issue_port;
          conn <= issue_conn;
          gen <= issue_gen;
          seq <= issue_seq;
          len <= issue_len;
          done_slot <= read_done_slot[issue_port];

          if (repair_waiting && error_space) begin
            op <= OP_REPAIR;
            conn <= repair_conn;
            candidate <= repair_page;
            if (repair == REPAIR_CONN) begin
              chain_read <= 1'b1;
              phase <= PH_WAIT;
            end else begin
              phase <= PH_REPAIR_FREE;
            end
          end else if (grant_valid_q && error_space && !repair_waiting) begin
            last_grant <= grant_q;
            for (int i = 0; i < REQUESTERS; i++) begin
              last_grant_mask[i] <= (grant_q & ((REQUESTERS'(1) << i) - 1'b1)) != '0;
              if (grant_q[i]) blocked[i] <= 1'b0;
            end
            phase <= PH_WAIT;
            chain_read <= 1'b1;
            case (int'(grant_index))
              R_DONE, R_DONE + 1: begin
                op <= OP_DONE;
                done_index <= '0;
                chain_read <= 1'b0;
                phase <= PH_DONE_PAGE;
              end
              R_RELEASE: op <= OP_RELEASE;
              R_READ, R_READ + 1: op <= OP_READ;
              R_APPEND, R_APPEND + 1: begin
                op <= OP_APPEND;
                append_wait[issue_port] <= '0;
              end
              R_CHAIN: op <= reclaim_on ? OP_RECLAIM : OP_COMMAND;
              default: begin
                op <= OP_INJECT;
                inject_pass <= 1'b1;
                conn <= CONN_W'(inject_index);
                candidate <= inject_index;
                inject_pending <= 1'b0;
                chain_read <= inject_chain;
                entry_read <= !inject_chain;
                entry_read_page <= inject_index;
                use_step <= USE_INJECT;
                phase <= inject_chain ? PH_WAIT : PH_ENTRY_WAIT;
              end
            endcase
          end else if (error_space && !repair_waiting) begin
            op <= OP_SWEEP;
            conn <= CONN_W'(sweep_page);
            entry_read <= 1'b1;
            entry_read_page <= sweep_page;
            chain_read <= (32'(sweep_page) < CONNS);
            candidate <= sweep_page;
            phase <= PH_ENTRY_WAIT;
          end
        end

        // RAM address, RAM output register, decode register
        PH_WAIT: begin
          phase <= PH_RAM;
          seq_end <= seq + 32'(len);
          len_less <= len - LEN_W'(len != '0);
        end

        PH_RAM: phase <= PH_DECODE;

        PH_DECODE: phase <= PH_PREPARE;

        // SEQUENCE ARITHMETIC
        PH_PREPARE: begin
          record <= chain_q;
          // a repair pass keeps the bad page as its candidate
          if (op != OP_REPAIR) candidate <= chain_q.head;
          offset_seq <= seq - chain_q.head_seq;
          offset_end <= seq_end - chain_q.head_seq;
          end_in_page <= (OFFSET_W + 2)'(SHIFT'(seq[SHIFT-1:0] - chain_q.head_seq[SHIFT-1:0]))
                         + (OFFSET_W + 2)'(len_less);
          stored <= (chain_q.count == '0) ? '0
                    : STORED_W'({chain_q.count - 1'b1, SHIFT'(0)}) + STORED_W'(chain_q.fill);
          room <= (chain_q.count == '0) ? '0 : (OFFSET_W + 1)'(PAGE_BYTES) - chain_q.fill;
          quota_room <= chain_q.quota - chain_q.count;
          install_fits <= chain_cmd.quota != '0 && 32'(chain_cmd.quota) + 32'(quota_sum) <= PAGES;
          if (op == OP_INJECT) begin
            phase <= PH_INJECT;
          end else begin
            phase <= PH_COMPARE;
          end
        end

        PH_COMPARE: begin
          automatic logic [1:0] pages_needed;
          automatic logic [OFFSET_W:0] offset_in_page;

          live <= record.state == CHAIN_OPEN && record.gen == gen && !chain_bad_q;
          below <= offset_seq[31];
          beyond <= !offset_seq[31] && offset_end > 32'(stored);
          in_sequence <= (offset_seq == 32'(stored));
          release_more <= (record.count != '0) && !offset_seq[31]
                          && (offset_seq >= 32'(PAGE_BYTES))
                          && (record.count > 1 || record.fill == (OFFSET_W + 1)'(PAGE_BYTES));

          // read position against the cursor
          target <= COUNT_W'(offset_seq >> SHIFT);
          behind <= COUNT_W'(offset_seq >> SHIFT) < record.cursor_index;
          ahead <= COUNT_W'(offset_seq >> SHIFT) > record.cursor_index;
          target_zero <= COUNT_W'(offset_seq >> SHIFT) == '0;
          offset_in_page = (OFFSET_W + 1)'(offset_seq[SHIFT-1:0]);
          span <= 2'(end_in_page >> SHIFT);
          read_first <= (end_in_page >> SHIFT == '0) ? (OFFSET_W + 1)'(len)
                        : (OFFSET_W + 1)'(PAGE_BYTES) - offset_in_page;
          read_second <= (32'(end_in_page) >= 32'(PAGE_BYTES) * 2) ? (OFFSET_W + 1)'(PAGE_BYTES)
                         : (OFFSET_W + 1)'(32'(end_in_page) + 1 - 32'(PAGE_BYTES));
          read_third <= (OFFSET_W + 1)'(32'(end_in_page) + 1 - 2 * 32'(PAGE_BYTES));

          // append pieces and pages
          first_length <= (32'(len) <= 32'(room)) ? (OFFSET_W + 1)'(len) : room;
          rest_length <= (32'(len) <= 32'(room)) ? '0 : len - LEN_W'(room);
          pages_needed = (32'(len) <= 32'(room)) ? 2'd0 : (32'(len) > 32'(room) + 32'(PAGE_BYTES)) ? 2'd2 : 2'd1;
          need <= pages_needed;
          over_quota <= (pages_needed == 2'd2) ? (quota_room < COUNT_W'(2))
                        : (pages_needed == 2'd1) ? (quota_room == '0) : 1'b0;
          phase <= PH_DECIDE;
        end

        // DECIDE
        // The decision is registered first, so the wide writes below depend on
        // the action alone.
        PH_DECIDE: begin
          phase <= PH_ACT;
          action_status <= ALLOC_OK;
          action <= ACT_END;
          case (op)
            OP_APPEND: begin
              if (!live) begin
                action <= ACT_APPEND_ANSWER;
                action_status <= ALLOC_CLOSED;
              end else if (!in_sequence) begin
                action <= ACT_APPEND_ANSWER;
                action_status <= ALLOC_BAD_SEQ;
              end else if (over_quota) begin
                action <= ACT_APPEND_ANSWER;
                action_status <= ALLOC_QUOTA;
              end else if (free_short) begin
                action <= ACT_APPEND_WAIT;
              end else if (need == 2'd0) begin
                action <= ACT_APPEND_FILL;
              end else begin
                action <= ACT_POP;
              end
            end

            OP_READ: begin
              action <= ACT_READ_ANSWER;
              if (!live) action_status <= ALLOC_CLOSED;
              else if (below) action_status <= ALLOC_BELOW_HEAD;
              else if (beyond) action_status <= ALLOC_BEYOND_TAIL;
              else if (!free_slot_found) action_status <= ALLOC_NO_SLOT;
              else action <= ACT_READ_WALK;
            end

            OP_RELEASE: begin
              if (!live || !release_more) action <= ACT_RELEASE_TAKE;
              else action <= ACT_FREE_HEAD;
            end

            OP_RECLAIM: begin
              if (chain_bad_q || record.state == CHAIN_BROKEN) action <= reclaim_by_owner ? ACT_FINISH : ACT_OWNER;
              else if (record.count == '0) action <= (!reclaim_reads && !repair_busy) ? ACT_FINISH : ACT_WALKED;
              else action <= ACT_FREE_HEAD;
            end

            OP_COMMAND: action <= (chain_cmd.op == CHAIN_INSTALL) ? ACT_INSTALL : ACT_RECLAIM_START;

            OP_REPAIR: action <= ACT_REPAIR;

            default: ;
          endcase

          // record values for the write, ready before the entry arrives
          install_ok <= !chain_bad_q && record.state == CHAIN_IDLE && install_fits;
          walk_hop <= behind ? !target_zero : ahead;
          walk_page <= behind ? record.head : record.cursor_page;

          // The rows of B read the first page entry a cycle early, so the row select costs
          // no cycle there. The read is wasted when the action needs no entry.
          if (ROWS > 1) begin
            entry_read <= op == OP_APPEND || op == OP_READ || op == OP_RELEASE || op == OP_RECLAIM;
            entry_read_page <= (op == OP_APPEND) ? free_head
                               : (op == OP_READ && !behind) ? record.cursor_page : record.head;
          end
          next_head_seq <= record.head_seq + 32'(PAGE_BYTES);
          count_less <= record.count - 1'b1;
          count_more <= record.count + COUNT_W'(need);
          cursor_less <= record.cursor_index - 1'b1;
          cursor_more <= behind ? COUNT_W'(1) : record.cursor_index + 1'b1;
          cursor_after_read <= target + COUNT_W'(span);
          fill_after <= (need == 2'd0) ? record.fill + (OFFSET_W + 1)'(len)
                        : (need == 2'd2) ? (OFFSET_W + 1)'(32'(rest_length) - 32'(PAGE_BYTES))
                        : (OFFSET_W + 1)'(rest_length);
        end

        PH_ACT: begin
          phase <= PH_END;
          answer <= '{status: action_status, default: '0};

          if (chain_bad_q) begin
            // a lost chain record closes its connection, the owner pass finds its pages
            double_add <= 2'd1;
            chain_write <= 1'b1;
            record <= '{state: CHAIN_BROKEN, default: '0};
            if (op != OP_RECLAIM && op != OP_REPAIR && action != ACT_RECLAIM_START) begin
              error_push <= 1'b1;
              error_push_conn <= conn;
            end
          end else if (chain_single_q) begin
            single_add <= 2'd1;
          end

          case (action)
            ACT_APPEND_ANSWER: begin
              append_ready[port] <= 1'b1;
              append_rsp_valid[port] <= 1'b1;
            end

            ACT_APPEND_WAIT: append_wait[port] <= need;

            ACT_APPEND_FILL: begin
              chain_write <= 1'b1;
              record <= with_fill(record, fill_after);
              answer <= '{status: ALLOC_OK, slot: '0, count: 2'd1,
                          extent: {39'd0, 39'd0, {record.tail, OFFSET_W'(record.fill), (OFFSET_W + 1)'(len)}}};
              append_ready[port] <= 1'b1;
              append_rsp_valid[port] <= 1'b1;
            end

            ACT_POP: begin
              entry_read <= 1'b1;
              entry_read_page <= free_head;
              page_a <= free_head;
              use_step <= USE_POP_FIRST;
              phase <= FIRST_ENTRY;
            end

            ACT_READ_ANSWER: begin
              read_ready[port] <= 1'b1;
              read_rsp_valid[port] <= 1'b1;
            end

            ACT_READ_WALK: begin
              // the cursor goes back to the head for a read behind it
              if (behind) begin
                record.cursor_index <= '0;
                record.cursor_page <= record.head;
              end
              page_a <= walk_page;
              entry_read <= walk_hop || span != '0;
              entry_read_page <= walk_page;
              use_step <= walk_hop ? USE_HOP : (span != '0) ? USE_GATHER_SECOND : USE_GATHER_THIRD;
              phase <= (walk_hop || span != '0) ? FIRST_ENTRY : PH_USE;
            end

            ACT_RELEASE_TAKE: release_ready <= 1'b1;

            ACT_OWNER: begin
              reclaim_by_owner <= 1'b1;
              owner_pending <= 1'b1;
              owner_done <= 1'b0;
            end

            ACT_FINISH: finish_reclaim();

            ACT_WALKED: reclaim_walked <= 1'b1;

            ACT_FREE_HEAD: begin
              entry_read <= 1'b1;
              entry_read_page <= record.head;
              use_step <= USE_FREE_HEAD;
              phase <= FIRST_ENTRY;
            end

            ACT_INSTALL: begin
              chain_cmd_ready <= 1'b1;
              chain_rsp_valid <= 1'b1;
              chain_rsp <= '{op: CHAIN_INSTALL, conn: conn, ok: install_ok};
              if (install_ok) begin
                quota_sum <= quota_sum + COUNT_W'(chain_cmd.quota);
                chain_write <= 1'b1;
                record <= '{state: CHAIN_OPEN, gen: gen, head_seq: seq,
                            quota: COUNT_W'(chain_cmd.quota), default: '0};
              end
            end

            ACT_RECLAIM_START: begin
              chain_cmd_ready <= 1'b1;
              reclaim_conn <= conn;
              if (!chain_bad_q && record.state == CHAIN_IDLE) begin
                chain_rsp_valid <= 1'b1;
                chain_rsp <= '{op: CHAIN_RECLAIM, conn: conn, ok: 1'b1};
              end else if (!chain_bad_q && record.state == CHAIN_OPEN) begin
                reclaim_on <= 1'b1;
                reclaim_by_owner <= 1'b0;
                reclaim_walked <= 1'b0;
                chain_write <= 1'b1;
                record <= set_state(record, CHAIN_CLOSING);
              end else begin
                reclaim_on <= 1'b1;
                reclaim_by_owner <= 1'b1;
                reclaim_walked <= 1'b0;
                owner_pending <= 1'b1;
                owner_done <= 1'b0;
              end
            end

            ACT_REPAIR: begin
              // owner known: close the chain, then free or hold the bad page
              if (!chain_bad_q) begin
                if (record.state == CHAIN_OPEN) begin
                  error_push <= 1'b1;
                  error_push_conn <= conn;
                end
                if (record.state == CHAIN_OPEN || record.state == CHAIN_CLOSING) begin
                  chain_write <= 1'b1;
                  record <= set_state(record, CHAIN_BROKEN);
                end
              end
              repair_clear <= 1'b1;
              if (repair_held) begin
                entry_write <= 1'b1;
                entry_write_page <= candidate;
                entry_write_data <= make_entry(PAGE_HELD, conn, candidate);
              end else begin
                unchain(conn);
              end
            end

            default: ;
          endcase
        end

        // PAGE ENTRY READS
        PH_ENTRY_WAIT: phase <= PH_ENTRY_RAM;

        PH_ENTRY_RAM: phase <= (ROWS > 1) ? PH_ENTRY_SELECT : PH_ENTRY_DECODE;

        PH_ENTRY_SELECT: phase <= PH_ENTRY_DECODE;

        PH_ENTRY_DECODE: phase <= (op == OP_SWEEP) ? PH_SWEEP : PH_USE;

        PH_USE: begin
          phase <= PH_END;

          // The fields of a free slot are written in every use cycle, because they count
          // only once slot_busy is set, so that their enables wait for no decision
          if (free_slot_found) begin
            slot_port[free_slot] <= port;
            slot_conn[free_slot] <= conn;
            slot_count[free_slot] <= span + 2'd1;
            slot_page[free_slot] <= slot_write_pages;
            slot_held[free_slot] <= '0;
          end
          if (use_step != USE_GATHER_THIRD || op != OP_READ || span != '0) begin
            single_add <= 2'(entry_single_q);
            double_add <= 2'(entry_bad_q);
          end

          case (use_step)
            USE_INJECT: begin
              entry_write <= 1'b1;
              entry_write_raw <= 1'b1;
              entry_write_page <= candidate;
              entry_write_data <= entry_q;
            end

            USE_POP_FIRST, USE_POP_SECOND: begin
              if (entry_bad_q) begin
                load_free(use_step == USE_POP_FIRST ? page_a : page_b);
              end else if (use_step == USE_POP_FIRST && need == 2'd2) begin
                page_b <= entry_q.next;
                entry_read <= 1'b1;
                entry_read_page <= entry_q.next;
                use_step <= USE_POP_SECOND;
                phase <= PH_ENTRY_WAIT;
              end else begin
                // pop and write the first new page
                count_linked(free_linked - COUNT_W'(need), (need == 2'd2) ? free_three : free_several,
                             (need == 2'd2) ? free_four : free_three);
                free_head <= entry_q.next;
                entry_write <= 1'b1;
                entry_write_page <= page_a;
                entry_write_data <= make_entry(PAGE_CHAINED, conn, (need == 2'd2) ? page_b : page_a);
                move_page(page_a_tally, PAGE_FREE, PAGE_CHAINED);
                phase <= PH_WRITE_SECOND;
              end
            end

            USE_HOP: begin
              if (entry_bad_q) begin
                load_conn(page_a);
              end else begin
                chain_write <= 1'b1;
                record <= hop(record, entry_q.next, cursor_more);
              end
            end

            USE_GATHER_SECOND: begin
              if (entry_bad_q) begin
                load_conn(page_a);
              end else begin
                page_b <= entry_q.next;
                if (span == 2'd2) begin
                  entry_read <= 1'b1;
                  entry_read_page <= entry_q.next;
                  use_step <= USE_GATHER_THIRD;
                  phase <= PH_ENTRY_WAIT;
                end else begin
                  register_read(entry_q.next, entry_q.next);
                end
              end
            end

            USE_GATHER_THIRD: begin
              if (span == '0) begin
                register_read(page_a, page_a);
              end else if (entry_bad_q) begin
                load_conn(page_b);
              end else begin
                register_read(page_b, entry_q.next);
              end
            end

            default: begin  // USE_FREE_HEAD
              if (entry_bad_q) begin
                load_conn(record.head);
              end else begin
                unchain(conn);
                chain_write <= 1'b1;
                record <= drop_head(record, entry_q.next, next_head_seq, count_less, cursor_less);
              end
            end
          endcase
        end

        // APPEND WRITES
        PH_WRITE_SECOND: begin
          phase <= PH_WRITE_TAIL;
          if (need == 2'd2) begin
            entry_write <= 1'b1;
            entry_write_page <= page_b;
            entry_write_data <= make_entry(PAGE_CHAINED, conn, page_b);
            move_page(page_b_tally, PAGE_FREE, PAGE_CHAINED);
          end
        end

        // The record is written last, because the tail write and the answer need its old fields
        PH_WRITE_TAIL: begin
          phase <= PH_END;
          chain_write <= 1'b1;
          record <= append_pages(record, page_a, page_b, need == 2'd2, count_more, fill_after);
          if (record.count != '0) begin
            entry_write <= 1'b1;
            entry_write_page <= record.tail;
            entry_write_data <= make_entry(PAGE_CHAINED, conn, page_a);
          end
          answer <= append_answer(record.tail, OFFSET_W'(record.fill), page_a, page_b, first_length, rest_length);
          append_ready[port] <= 1'b1;
          append_rsp_valid[port] <= 1'b1;
        end

        // READ DONE
        PH_DONE_PAGE: begin
          candidate <= done_pages[done_index];
          phase <= PH_DONE_WAIT;
        end

        PH_DONE_WAIT: phase <= PH_DONE_HOLD;

        PH_DONE_HOLD: phase <= PH_DONE_FREE;

        PH_DONE_FREE: begin
          if (done_free && !candidate_other) free_page(PAGE_HELD);
          if (done_index == 2'd2) begin
            if (slot_busy[done_slot] && slot_port[done_slot] == port) slot_busy[done_slot] <= 1'b0;
            read_done_ready[port] <= 1'b1;
            phase <= PH_END;
          end else begin
            done_index <= done_index + 1'b1;
            phase <= PH_DONE_PAGE;
          end
        end

        // SWEEP STEP
        PH_SWEEP: begin
          phase <= PH_END;
          sweep_step();
          sweep_page <= sweep_page + 1'b1;
          wrap_pending <= (sweep_page == LAST_PAGE);
        end

        // The tallies and counters of the last step settle before the wrap
        PH_WRAP: begin
          phase <= PH_END;
          wrap_pending <= 1'b0;
          wrap();
        end

        // A free bad page is rewritten unlinked, and the list restarts empty
        PH_REPAIR_FREE: begin
          phase <= PH_END;
          entry_write <= 1'b1;
          entry_write_page <= candidate;
          entry_write_data <= make_entry(PAGE_FREE, '0, candidate);
          count_linked('0, 1'b0, 1'b0);
          rebuild_pending <= 1'b1;
          repair_clear <= 1'b1;
        end

        PH_INJECT: begin
          phase <= PH_END;
          chain_write <= 1'b1;
          chain_write_raw <= 1'b1;
        end

        PH_END: begin
          phase <= (repair == REPAIR_SEARCH || repair_set) ? PH_SETTLE : wrap_pending ? PH_WRAP : PH_ISSUE;
          settle <= repair == REPAIR_SEARCH || repair_set;
        end

        default: phase <= wrap_pending ? PH_WRAP : PH_ISSUE;  // PH_SETTLE
      endcase
    end
  end

  // INJECT BITS
  // Each bit number is decoded within a byte and then shifted a byte a cycle, which costs
  // flops rather than two 64-way decoders. The pass waits until both bits are in place.
  // Equal bit numbers flip one bit, a single error.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (rst) begin
        inject_bytes[i] <= '0;
      end else if (reg_valid && reg_req.write && reg_req.addr[7:0] == 8'h30) begin
        inject_flip[i] <= 64'(8'd1 << reg_req.wdata[16 + 8 * i +: 3]);
        inject_bytes[i] <= reg_req.wdata[19 + 8 * i +: 3];
      end else if (inject_bytes[i] != '0) begin
        inject_flip[i] <= inject_flip[i] << 8;
        inject_bytes[i] <= inject_bytes[i] - 1'b1;
      end
    end
  end

  // ERROR COUNTERS
  // A pass hands its error counts over in a register, so the adders start from flops.
  // A write clears the count, and an error counted in the same cycle is kept.
  always_ff @(posedge clk) begin
    if (rst) begin
      single_errors <= '0;
      double_errors <= '0;
    end else begin
      single_errors <= ((reg_valid && reg_req.write && reg_req.addr[7:0] == 8'h20) ? '0 : single_errors)
                       + 32'(single_add);
      double_errors <= ((reg_valid && reg_req.write && reg_req.addr[7:0] == 8'h24) ? '0 : double_errors)
                       + 32'(double_add);
    end
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    reg_rsp_valid <= reg_valid && !rst;
    reg_rsp <= '0;
    case (reg_req.addr[7:0])
      8'h00: reg_rsp.rdata <= 32'(free_count);
      8'h04: reg_rsp.rdata <= 32'(chained_count);
      8'h08: reg_rsp.rdata <= 32'(held_count);
      8'h0C: reg_rsp.rdata <= 32'(quota_sum);
      8'h10: reg_rsp.rdata <= {29'd0, audit_balanced, audit_valid, audit_request || audit_on};
      8'h14: reg_rsp.rdata <= 32'(audit_free);
      8'h18: reg_rsp.rdata <= 32'(audit_chained);
      8'h1C: reg_rsp.rdata <= 32'(audit_held);
      8'h20: reg_rsp.rdata <= single_errors;
      8'h24: reg_rsp.rdata <= double_errors;
      8'h28: reg_rsp.rdata <= 32'(free_linked);
      8'h2C: reg_rsp.rdata <= {16'd0, slot_busy, 4'd0, repair_busy, reclaim_on,
                               repair == REPAIR_SEARCH, rebuild_pending || rebuild_on};
      8'h30: ;
      default: reg_rsp.error <= 1'b1;
    endcase

    // read-only registers refuse a write
    case (reg_req.addr[7:0])
      8'h00, 8'h04, 8'h08, 8'h0C, 8'h14, 8'h18, 8'h1C, 8'h28, 8'h2C: if (reg_req.write) reg_rsp.error <= 1'b1;
      default: ;
    endcase
  end

  // RECORD UPDATES
  function automatic chain_t set_state(input chain_t r, input chain_state_e state);
    chain_t n = r;
    n.state = state;
    return n;
  endfunction

  function automatic chain_t with_fill(input chain_t r, input logic [OFFSET_W:0] fill);
    chain_t n = r;
    n.fill = fill;
    return n;
  endfunction

  function automatic chain_t hop(input chain_t r, input logic [PAGE_W-1:0] next,
                                 input logic [COUNT_W-1:0] index);
    chain_t n = r;
    n.cursor_page = next;
    n.cursor_index = index;
    return n;
  endfunction

  function automatic chain_t drop_head(input chain_t r, input logic [PAGE_W-1:0] next,
                                       input logic [31:0] head_seq, input logic [COUNT_W-1:0] count,
                                       input logic [COUNT_W-1:0] cursor);
    chain_t n = r;
    n.count = count;
    n.head_seq = head_seq;
    n.head = next;
    if (r.cursor_index == '0) n.cursor_page = next;
    else n.cursor_index = cursor;
    return n;
  endfunction

  function automatic chain_t append_pages(input chain_t r, input logic [PAGE_W-1:0] first,
                                          input logic [PAGE_W-1:0] second, input logic two,
                                          input logic [COUNT_W-1:0] count, input logic [OFFSET_W:0] fill);
    chain_t n = r;
    if (r.count == '0) begin
      n.head = first;
      n.cursor_page = first;
      n.cursor_index = '0;
    end
    n.tail = two ? second : first;
    n.fill = fill;
    n.count = count;
    return n;
  endfunction

  function automatic alloc_rsp_t append_answer(input logic [PAGE_W-1:0] tail, input logic [OFFSET_W-1:0] fill,
                                               input logic [PAGE_W-1:0] first,
                                               input logic [PAGE_W-1:0] second,
                                               input logic [OFFSET_W:0] in_tail,
                                               input logic [LEN_W-1:0] rest);
    alloc_rsp_t a;
    logic [1:0] n;
    a = '0;
    a.status = ALLOC_OK;
    n = '0;
    if (in_tail != '0) begin
      a.extent[0] = '{page: tail, offset: fill, len: in_tail};
      n = 2'd1;
    end
    a.extent[n] = '{page: first, offset: '0,
                    len: (32'(rest) > 32'(PAGE_BYTES)) ? (OFFSET_W + 1)'(PAGE_BYTES) : (OFFSET_W + 1)'(rest)};
    if (32'(rest) > 32'(PAGE_BYTES))
      a.extent[n + 1'b1] = '{page: second, offset: '0, len: (OFFSET_W + 1)'(32'(rest) - 32'(PAGE_BYTES))};
    a.count = n + ((32'(rest) > 32'(PAGE_BYTES)) ? 2'd2 : 2'd1);
    return a;
  endfunction

endmodule
