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
  localparam int PLACES = ((2**SHIFT - 1 + 2**LEN_W - 2) >> SHIFT) + 1;  // pages a read can touch
  localparam int NEW_PAGES = (2**LEN_W - 1 + 2**SHIFT - 1) >> SHIFT;     // pages an append can take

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

    // The row is selected by AND-OR from a one-hot copy of the row number, taken two rows
    // to a LUT. entry_read_page holds from the read until the select.
    logic [ROWS-1:0]       row_hot;
    logic [ENTRY_CODE-1:0] entry_read_code_next;
    (* keep *) logic [ROWS/2-1:0][ENTRY_CODE-1:0] row_pair;

    always_ff @(posedge clk) row_hot <= ROWS'(1) << entry_read_page[PAGE_W-1:ROW_W];

    always_comb begin
      entry_read_code_next = '0;
      for (int r = 0; r < ROWS / 2; r++) begin
        row_pair[r] = ({ENTRY_CODE{row_hot[2 * r]}} & row_code[2 * r])
                      | ({ENTRY_CODE{row_hot[2 * r + 1]}} & row_code[2 * r + 1]);
        entry_read_code_next = entry_read_code_next | row_pair[r];
      end
    end

    always_ff @(posedge clk) entry_read_code <= entry_read_code_next;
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
  logic               sweep_release;  // reclaim by owner frees the swept entry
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
  logic               swept_next, sweep_at_suspect, walk_at_suspect;  // pages equal to the suspect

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
  logic               candidate_tally, page_a_tally;  // a move of the page moves its tally
  page_state_e        tally_state;
  logic               move;
  page_state_e        move_from, move_to;
  logic               move_tally;

  // prepared arithmetic
  logic [LEN_W-1:0]    len_less;      // len - 1, 0 for an empty read
  logic [31:0]         offset_seq;    // seq - head_seq
  logic [OFFSET_W+1:0] end_in_page;   // last byte counted from the base of the first page
  logic [STORED_W-1:0] stored;
  logic [OFFSET_W:0]   room;
  logic                live, below, beyond, in_sequence, release_more;
  logic [COUNT_W-1:0]  target;
  logic [1:0]          span;          // pages a read touches beyond the first
  logic                behind, ahead, target_zero;
  logic [OFFSET_W:0]   first_length;
  logic [LEN_W-1:0]    rest_length;
  logic                append_in_tail, append_two;      // the append fills the tail page, takes two pages
  logic [OFFSET_W:0]   new_first_len, new_second_len;  // bytes in the new pages
  logic [OFFSET_W:0]   read_first, read_second, read_third;
  logic [1:0]          need;
  logic                over_quota, install_fits;
  logic [COUNT_W-1:0]  quota_room;
  action_e             action;
  alloc_status_e       action_status;
  logic                install_ok, walk_hop;
  logic [PAGE_W-1:0]   walk_page;
  logic [31:0]         next_head_seq;
  logic [COUNT_W-1:0]  count_after, cursor_after;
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
  logic                             candidate_below;  // below the sweep pointer
  logic                             done_free;
  (* keep *) logic [READ_SLOTS-1:0] candidate_slot_hit;  // kept, or every connection bit ORs the hits again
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
  assign candidate_below = candidate < sweep_page;

  for (genvar s = 0; s < READ_SLOTS; s++) begin : g_slot_compare
    logic [2:0] page_equal;
    logic       conn_equal;

    for (genvar k = 0; k < PLACES; k++) begin : g_place
      alloc_equal #(.WIDTH(PAGE_W)) u_page (
        .a    (slot_page[s][k]),
        .b    (compare_page),
        .equal(page_equal[k])
      );
    end

    // A slot of A repeats its second page in the third place, which read done never frees
    if (PLACES < 3) begin : g_unused
      assign page_equal[2] = 1'b0;
    end

    alloc_equal #(.WIDTH(CONN_BITS)) u_conn (
      .a    (slot_conn[s][CONN_BITS-1:0]),
      .b    (reclaim_conn[CONN_BITS-1:0]),
      .equal(conn_equal)
    );

    assign candidate_now[s] = {3{slot_busy[s]}} & page_equal;
    assign candidate_slot_hit[s] = |candidate_hit[s];
    assign reclaim_slot[s] = slot_busy[s] && conn_equal;
  end

  // The hits are ORed a cycle after the compare, so a page is used at least two cycles
  // after it becomes the candidate. Read done waits a cycle more for this.
  always_ff @(posedge clk) begin
    candidate_hit <= candidate_now;
    candidate_held <= |candidate_slot_hit;
    candidate_other <= |(candidate_slot_hit & ~(READ_SLOTS'(1) << done_slot));
    candidate_ahead <= rebuild_on && !candidate_below;
    reclaim_reads <= |reclaim_slot;
    done_free <= slot_busy[done_slot] && slot_port[done_slot] == port
                 && 2'(done_index) < slot_count[done_slot] && slot_held[done_slot][done_index];
  end

  // A page moved by a pass was loaded at least two cycles before the move, and the sweep
  // pointer and the audit change only in sweep passes, so the flag is ready in time.
  // A pop makes each new page the candidate in turn and keeps the flag of the first.
  logic candidate_bad;  // the bad page of the audit

  alloc_equal #(.WIDTH(PAGE_W)) u_candidate_bad (.a(candidate), .b(audit_bad_page), .equal(candidate_bad));

  always_ff @(posedge clk)
    candidate_tally <= audit_on && !audit_lost && candidate_below && !(audit_bad && candidate_bad);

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
  logic head_is_suspect;

  alloc_equal #(.WIDTH(PAGE_W)) u_head_suspect (.a(free_head), .b(repair_page), .equal(head_is_suspect));

  always_ff @(posedge clk) begin
    suspect_check <= settle && repair == REPAIR_SEARCH;
    suspect_free <= free_some && head_is_suspect;
    search_settled <= (repair == REPAIR_SEARCH);
  end

  // All slots that hold a page belong to its one owner, so their connections are ORed.
  // The OR is built from pairs of slots, one LUT each, which the mapper does not find alone.
  (* keep *) logic [READ_SLOTS/2-1:0][CONN_W-1:0] suspect_pair_conn;

  always_comb begin
    suspect_slot = suspect_check && |candidate_hit;
    suspect_slot_held = |(candidate_hit & slot_held);
    for (int s = 0; s < READ_SLOTS / 2; s++)
      suspect_pair_conn[s] = ({CONN_W{candidate_slot_hit[2 * s]}} & slot_conn[2 * s])
                             | ({CONN_W{candidate_slot_hit[2 * s + 1]}} & slot_conn[2 * s + 1]);
    suspect_slot_conn = '0;
    for (int s = 0; s < READ_SLOTS / 2; s++) suspect_slot_conn = suspect_slot_conn | suspect_pair_conn[s];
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
  // the issue decision. The grant is one-hot and selects them by AND-OR. An install takes
  // its sequence and generation from chain_cmd itself, which is held until chain_cmd_ready.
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
    if (grant_q[R_CHAIN]) issue_conn = issue_conn | reclaim_conn;
  end

  // Read done takes the pages of its slot from a copy in LUT RAM, read at the issue,
  // instead of a wide mux over all slot registers. A slot of fewer than three pages
  // repeats its last page, so the compares need not look at the page count.
  // A slot of A has two places, and its third place repeats the second without a copy.
  logic [2:0][PAGE_W-1:0]      slot_write_pages, done_pages;
  logic [PLACES-1:0][PAGE_W-1:0] done_places;

  always_comb begin
    slot_write_pages[0] = page_a;
    slot_write_pages[1] = (use_step == USE_GATHER_SECOND) ? entry_q.next : (span == '0) ? page_a : page_b;
    slot_write_pages[2] = (use_step == USE_GATHER_SECOND || span != '0) ? entry_q.next : page_a;
    if (PLACES < 3) slot_write_pages[2] = slot_write_pages[1];
  end

  ram_sdp #(.WIDTH(PLACES * PAGE_W), .DEPTH(READ_SLOTS)) u_slot_pages (
    .clk       (clk),
    .write     (phase == PH_USE && free_slot_found),
    .write_addr(free_slot),
    .write_data(slot_write_pages[PLACES-1:0]),
    .read      (phase == PH_ISSUE),
    .read_addr (read_done_slot[issue_port]),
    .read_data (done_places)
  );

  if (PLACES < 3) begin : g_two_places
    assign done_pages = {done_places[1], done_places};
  end else begin : g_three_places
    assign done_pages = done_places;
  end

  // PASS HELPERS
  // The eligibility reads flags of the free-list length instead of comparing it. Each
  // caller gives the flags of the new length from the old one, without the adder.
  // An append pops one or two pages off the list and every other pass pushes one. The
  // step is registered, because need is settled long before the first pop of an append.
  logic               appending;  // the pass is an append
  logic [COUNT_W-1:0] linked_delta, linked_step;

  always_ff @(posedge clk) appending <= op == OP_APPEND;

  always_ff @(posedge clk) linked_delta <= appending ? -COUNT_W'(need) : COUNT_W'(1);

  assign linked_step = free_linked + linked_delta;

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

  // A move adds one to the counter of its new state and takes one from that of its old state
  function automatic logic [COUNT_W-1:0] count_step(input logic [COUNT_W-1:0] count, input page_state_e state);
    logic add, take;
    add = move && (move_to == state || (state == PAGE_HELD && move_to == 2'd3));
    take = move && (move_from == state || (state == PAGE_HELD && move_from == 2'd3)) && !add;
    return count + {{(COUNT_W - 1){take}}, add || take};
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
    if (!candidate_ahead) begin
      count_linked(linked_step, 1'b1, free_some);
    end
  endtask

  // The candidate page leaves its chain
  task automatic unchain();
    if (candidate_held) begin
      move_page(candidate_tally, PAGE_CHAINED, PAGE_HELD);
      entry_write <= 1'b1;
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

  task automatic register_read();
    read_ready[port] <= 1'b1;
    read_rsp_valid[port] <= 1'b1;

    slot_busy[free_slot] <= 1'b1;
    chain_write <= 1'b1;
  endtask

  task automatic finish_reclaim();
    chain_write <= 1'b1;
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
    page_state_e  final_state;
    logic [1:0]   doubles, singles;

    doubles = '0;
    singles = '0;
    final_state = entry_q.state;
    if (entry_bad_q) begin
      doubles = 2'd1;
      if (repair != REPAIR_NONE && !(repair == REPAIR_SEARCH && sweep_at_suspect) && owner_on) begin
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
      end

      if (sweep_release && candidate_held) begin
        final_state = PAGE_HELD;
        unchain();
      end else if (sweep_release || (rebuild_on && entry_q.state == PAGE_FREE)) begin
        // link at the pointer, also during a rebuild
        final_state = PAGE_FREE;
        if (sweep_release) move_page(1'b0, PAGE_CHAINED, PAGE_FREE);
        entry_write <= 1'b1;
        count_linked(linked_step, 1'b1, free_some);
      end

      tally_step <= audit_on && !audit_lost;
      tally_state <= final_state;
    end

    if (32'(sweep_page) < CONNS) begin
      if (chain_bad_q) begin
        doubles = doubles + 1'b1;
        chain_write <= 1'b1;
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
  logic [2:0] tallies_equal;

  alloc_equal #(.WIDTH(COUNT_W)) u_free_tally (.a(tally_free), .b(free_count), .equal(tallies_equal[0]));
  alloc_equal #(.WIDTH(COUNT_W)) u_chained_tally (.a(tally_chained), .b(chained_count), .equal(tallies_equal[1]));
  alloc_equal #(.WIDTH(COUNT_W)) u_held_tally (.a(tally_held), .b(held_count), .equal(tallies_equal[2]));

  task automatic wrap();
    if (audit_on) begin
      audit_valid <= 1'b1;
      audit_free <= tally_free;
      audit_chained <= tally_chained;
      audit_held <= tally_held;
      audit_balanced <= !audit_bad && tallies_equal == 3'b111;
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
  logic       written_next, written_page;
  logic [2:0] record_pages;  // head, tail and cursor page of the written record

  alloc_equal #(.WIDTH(PAGE_W)) u_written_next (.a(entry_write_data.next), .b(repair_page), .equal(written_next));
  alloc_equal #(.WIDTH(PAGE_W)) u_written_page (.a(entry_write_page), .b(repair_page), .equal(written_page));
  alloc_equal #(.WIDTH(PAGE_W)) u_record_head (.a(record.head), .b(repair_page), .equal(record_pages[0]));
  alloc_equal #(.WIDTH(PAGE_W)) u_record_tail (.a(record.tail), .b(repair_page), .equal(record_pages[1]));
  alloc_equal #(.WIDTH(PAGE_W)) u_record_cursor (.a(record.cursor_page), .b(repair_page), .equal(record_pages[2]));

  always_ff @(posedge clk) begin
    written_named <= entry_write && !entry_write_raw && entry_write_data.state == PAGE_CHAINED
                     && written_next && !written_page;
    written_named_conn <= entry_write_data.owner;
    written_whole <= entry_write && !entry_write_raw && written_page;
    chain_named <= chain_write && !chain_write_raw && record.state != CHAIN_IDLE && record.count != '0
                   && record_pages != '0;
    chain_named_conn <= CONN_W'(chain_write_conn);
  end

  // Each sweep step registers its own suspect compares, so the chain record compares
  // reach the repair register through one flag rather than through the pass logic.
  // The swept record is compared with the suspect during a search and with the swept
  // page otherwise, on the same comparators.
  logic [PAGE_W-1:0] swept_target;
  logic              swept_record_names;
  logic [2:0]        swept_pages;  // head, tail and cursor page of the swept record

  assign swept_target = (repair == REPAIR_NONE) ? sweep_page : repair_page;

  alloc_equal #(.WIDTH(PAGE_W)) u_swept_head (.a(chain_q.head), .b(swept_target), .equal(swept_pages[0]));
  alloc_equal #(.WIDTH(PAGE_W)) u_swept_tail (.a(chain_q.tail), .b(swept_target), .equal(swept_pages[1]));
  alloc_equal #(.WIDTH(PAGE_W)) u_swept_cursor (.a(chain_q.cursor_page), .b(swept_target), .equal(swept_pages[2]));
  alloc_equal #(.WIDTH(PAGE_W)) u_swept_next (.a(entry_q.next), .b(repair_page), .equal(swept_next));
  alloc_equal #(.WIDTH(PAGE_W)) u_sweep_suspect (.a(sweep_page), .b(repair_page), .equal(sweep_at_suspect));
  alloc_equal #(.WIDTH(PAGE_W)) u_walk_suspect (.a(walk_bad_page), .b(repair_page), .equal(walk_at_suspect));

  assign swept_record_names = 32'(sweep_page) < CONNS && !chain_bad_q && chain_q.state != CHAIN_IDLE
                              && chain_q.count != '0 && swept_pages != '0;

  always_ff @(posedge clk) begin
    swept_page <= sweep_page;
    swept_owner <= entry_q.owner;
    swept_bad <= phase == PH_SWEEP && entry_bad_q && repair == REPAIR_NONE;
    swept_named <= phase == PH_SWEEP && !entry_bad_q && repair == REPAIR_SEARCH
                   && entry_q.state == PAGE_CHAINED && swept_next && !sweep_at_suspect;
    swept_chain_named <= phase == PH_SWEEP && repair == REPAIR_SEARCH && swept_record_names;

    // The chain record read in the step that finds a bad entry is compared with that
    // entry, because no later step of the pass reads the record again.
    swept_self_named <= phase == PH_SWEEP && entry_bad_q && repair == REPAIR_NONE && swept_record_names;
  end

  assign repair_set = repair_clear || walk_bad || swept_bad || swept_named || swept_chain_named || wrap_free;
  assign repair_refused = walk_bad && repair != REPAIR_NONE
                          && !(repair == REPAIR_SEARCH && walk_at_suspect);

  always_ff @(posedge clk) begin
    if (rst) begin
      repair <= REPAIR_NONE;
    end else if (walk_bad) begin
      if (!repair_refused) begin
        repair <= walk_bad_free ? REPAIR_FREE : REPAIR_CONN;
        repair_page <= walk_bad_page;
      end
    end else if (repair_clear) begin
      repair <= REPAIR_NONE;
    end else if (wrap_free) begin
      repair <= REPAIR_FREE;
    end else if (swept_chain_named || swept_named) begin
      repair <= REPAIR_CONN;
    end else if (swept_bad) begin
      repair <= swept_self_named ? REPAIR_CONN : REPAIR_SEARCH;
      repair_page <= swept_page;
    end else if (repair == REPAIR_SEARCH && phase != PH_INIT) begin
      if (written_whole) repair <= REPAIR_NONE;
      else if (written_named || chain_named || suspect_slot) repair <= REPAIR_CONN;
      else if (suspect_free && search_settled) repair <= REPAIR_FREE;
    end
  end

  // The connection and the held bit count only in REPAIR_CONN, so they are loaded only on
  // the way there. The sources exclude each other by the priority above and are ORed.
  logic take_walk, take_swept_page, take_swept_owner, take_written, take_chain, take_slot, searched;

  always_comb begin
    take_walk        = walk_bad && !repair_refused && !walk_bad_free;
    take_swept_page  = !walk_bad && !repair_clear && !wrap_free
                       && (swept_chain_named || (!swept_named && swept_bad && swept_self_named));
    take_swept_owner = !walk_bad && !repair_clear && !wrap_free && !swept_chain_named && swept_named;
    searched         = !walk_bad && !repair_clear && !wrap_free && !swept_chain_named && !swept_named
                       && !swept_bad && repair == REPAIR_SEARCH && phase != PH_INIT && !written_whole;
    take_written     = searched && written_named;
    take_chain       = searched && !written_named && chain_named;
    take_slot        = searched && !written_named && !chain_named && suspect_slot;
  end

  always_ff @(posedge clk) begin
    if (take_walk || take_swept_page || take_swept_owner || take_written || take_chain || take_slot) begin
      repair_conn <= ({CONN_W{take_walk}} & conn) | ({CONN_W{take_swept_page}} & CONN_W'(swept_page))
                     | ({CONN_W{take_swept_owner}} & swept_owner) | ({CONN_W{take_written}} & written_named_conn)
                     | ({CONN_W{take_chain}} & chain_named_conn) | ({CONN_W{take_slot}} & suspect_slot_conn);
      repair_held <= take_slot && suspect_slot_held;
    end
  end

  // CHAIN RECORD OF THE PASS
  // Each field takes the decoded record, one or two values prepared by the pass, or zero
  // through the synchronous reset of its flops, so the update costs a small mux a bit.
  // A use step updates the record whether or not its entry was bad, because a bad entry
  // ends the pass without a write and the next pass loads the record again. A read of
  // three pages updates it at the second page too, and the third page overwrites that.
  logic record_load, record_lost, record_finish, record_install, record_closing, record_breaking;
  logic record_fill, record_hop, record_read, record_drop, record_append, record_first;
  logic acting;            // phase is PH_ACT, from a flop
  logic sweep_has_record;  // the sweep pointer is below the number of connections

  // The decide cycle is always followed by the action cycle. The sweep pointer moves only
  // at the end of a sweep step, so its flag may be a cycle late.
  always_ff @(posedge clk) begin
    acting <= !rst && phase == PH_DECIDE;
    sweep_has_record <= 32'(sweep_page) < CONNS;
  end

  always_comb begin
    record_load     = phase == PH_PREPARE || (phase == PH_SWEEP && !(sweep_has_record && chain_bad_q));
    record_lost     = (phase == PH_SWEEP && sweep_has_record && chain_bad_q)
                      || (acting && chain_bad_q && action != ACT_FINISH);
    record_finish   = acting && action == ACT_FINISH;
    record_install  = acting && action == ACT_INSTALL && install_ok;
    record_closing  = acting && action == ACT_RECLAIM_START && !chain_bad_q
                      && record.state == CHAIN_OPEN;
    record_breaking = acting && action == ACT_REPAIR && !chain_bad_q
                      && (record.state == CHAIN_OPEN || record.state == CHAIN_CLOSING);
    record_fill     = acting && action == ACT_APPEND_FILL;
    record_hop      = phase == PH_USE && use_step == USE_HOP;
    record_read     = phase == PH_USE && (use_step == USE_GATHER_SECOND || use_step == USE_GATHER_THIRD);
    record_drop     = phase == PH_USE && use_step == USE_FREE_HEAD;
    record_append   = phase == PH_WRITE_TAIL;
    record_first    = record_append && record.count == '0;  // the first page of an empty chain
  end

  always_ff @(posedge clk) begin
    if (rst || record_finish) record.state <= CHAIN_IDLE;
    else if (record_lost || record_breaking) record.state <= CHAIN_BROKEN;
    else if (record_load) record.state <= chain_q.state;
    else if (record_install) record.state <= CHAIN_OPEN;
    else if (record_closing) record.state <= CHAIN_CLOSING;

    if (rst || record_lost || record_finish) record.gen <= '0;
    else if (record_load || record_install) record.gen <= record_load ? chain_q.gen : chain_cmd.gen;

    if (rst || record_lost || record_finish) record.head_seq <= '0;
    else if (record_load) record.head_seq <= chain_q.head_seq;
    else if (record_install) record.head_seq <= chain_cmd.seq;
    else if (record_drop) record.head_seq <= next_head_seq;

    if (rst || record_lost || record_finish) record.quota <= '0;
    else if (record_load || record_install) record.quota <= record_load ? chain_q.quota : COUNT_W'(chain_cmd.quota);

    if (rst || record_lost || record_finish || record_install) record.head <= '0;
    else if (record_load) record.head <= chain_q.head;
    else if (record_drop) record.head <= entry_q.next;
    else if (record_first) record.head <= page_a;

    if (rst || record_lost || record_finish || record_install) record.tail <= '0;
    else if (record_load) record.tail <= chain_q.tail;
    else if (record_append) record.tail <= (need == 2'd2) ? page_b : page_a;

    if (rst || record_lost || record_finish || record_install) record.fill <= '0;
    else if (record_load) record.fill <= chain_q.fill;
    else if (record_fill || record_append) record.fill <= fill_after;

    if (rst || record_lost || record_finish || record_install) record.count <= '0;
    else if (record_load) record.count <= chain_q.count;
    else if (record_drop || record_append) record.count <= count_after;

    if (rst || record_lost || record_finish || record_install || record_first) record.cursor_index <= '0;
    else if (record_load) record.cursor_index <= chain_q.cursor_index;
    else if (record_hop || record_read || (record_drop && record.cursor_index != '0))
      record.cursor_index <= cursor_after;

    if (rst || record_lost || record_finish || record_install) record.cursor_page <= '0;
    else if (record_load) record.cursor_page <= chain_q.cursor_page;
    else if (record_hop || (record_drop && record.cursor_index == '0) || (record_read && span != '0))
      record.cursor_page <= entry_q.next;
    else if (record_read || record_first) record.cursor_page <= page_a;
  end

  // SEQUENCE ARITHMETIC
  localparam int FILL_TOP_W = OFFSET_W + 1 - SHIFT;

  logic [FILL_TOP_W-1:0] fill_pages;       // fill in whole pages
  logic [COUNT_W-1:0]    fill_pages_less;  // the same less one

  assign fill_pages = chain_q.fill[OFFSET_W:SHIFT];
  assign fill_pages_less = (fill_pages == '0) ? '1 : COUNT_W'(fill_pages - 1'b1);

  logic offset_at_tail;

  alloc_equal #(.WIDTH(STORED_W)) u_at_tail (.a(offset_seq[STORED_W-1:0]), .b(stored), .equal(offset_at_tail));

  // ANSWER
  // Every action cycle loads the status and clears the rest. A fill answers there, and a
  // read or an append with new pages answers later in its pass, and nothing between writes
  // the answer, so the extents that such an answer leaves out are still clear. An append
  // that fills the tail page shifts its new pages one extent on.
  logic answer_fill, answer_append, answer_tail;

  assign answer_fill   = acting && action == ACT_APPEND_FILL;
  assign answer_append = phase == PH_WRITE_TAIL;
  assign answer_tail   = answer_fill || (answer_append && append_in_tail);

  always_ff @(posedge clk) begin
    if (acting) answer.status <= action_status;
    else if (record_read || answer_append) answer.status <= ALLOC_OK;

    if (acting) answer.slot <= '0;
    else if (record_read) answer.slot <= free_slot;

    if (acting) answer.count <= answer_fill ? 2'd1 : 2'd0;
    else if (record_read) answer.count <= span + 2'd1;
    else if (answer_append) answer.count <= 2'(append_in_tail) + (append_two ? 2'd2 : 2'd1);

    if (answer_tail) answer.extent[0] <= '{page: record.tail, offset: OFFSET_W'(record.fill), len: first_length};
    else if (acting) answer.extent[0] <= '0;
    else if (record_read)
      answer.extent[0] <= '{page: page_a, offset: OFFSET_W'(offset_seq[SHIFT-1:0]), len: read_first};
    else if (answer_append) answer.extent[0] <= '{page: page_a, offset: '0, len: new_first_len};

    if (acting) answer.extent[1] <= '0;
    else if (record_read && span != '0)
      answer.extent[1] <= '{page: (use_step == USE_GATHER_SECOND) ? entry_q.next : page_b, offset: '0, len: read_second};
    else if (answer_append && append_in_tail) answer.extent[1] <= '{page: page_a, offset: '0, len: new_first_len};
    else if (answer_append && append_two) answer.extent[1] <= '{page: page_b, offset: '0, len: new_second_len};

    if (acting) answer.extent[2] <= '0;
    else if (record_read && span == 2'd2) answer.extent[2] <= '{page: entry_q.next, offset: '0, len: read_third};
    else if (answer_append && append_in_tail && append_two)
      answer.extent[2] <= '{page: page_b, offset: '0, len: new_second_len};
  end

  // PAGE ENTRY WRITE
  // The entry register is loaded in every cycle of a phase that may write, and holds
  // nothing of value when no write follows, so its enables depend on the phase alone.
  // Each field then takes one of a few sources.
  logic [PAGE_W-1:0] push_next;  // link of a freed page
  logic              sweep_held, sweep_link;

  logic swept_reclaiming;  // the swept entry belongs to the connection being reclaimed

  alloc_equal #(.WIDTH(CONN_W)) u_swept_owner (.a(entry_q.owner), .b(reclaim_conn), .equal(swept_reclaiming));

  assign sweep_release = owner_on && entry_q.state == PAGE_CHAINED && swept_reclaiming;
  assign sweep_held = sweep_release && candidate_held;
  assign sweep_link = !sweep_held && (sweep_release || (rebuild_on && entry_q.state == PAGE_FREE));
  assign push_next = (free_some && !candidate_ahead) ? free_head : candidate;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_write_page <= '0;
      entry_write_data <= make_entry(PAGE_FREE, '0, PAGE_W'(1));
    end else begin
      case (phase)
        PH_INIT: begin
          entry_write_page <= entry_write_page + 1'b1;
          entry_write_data <= make_entry(PAGE_FREE, '0, (entry_write_page + 1'b1 == LAST_PAGE) ? LAST_PAGE
                                                                                          : entry_write_page + PAGE_W'(2));
        end

        // repair pass, and the head page of a release or reclaim step
        PH_ACT, PH_USE: begin
          entry_write_page <= candidate;
          if ((acting && repair_held) || candidate_held) entry_write_data <= make_entry(PAGE_HELD, conn, candidate);
          else entry_write_data <= make_entry(PAGE_FREE, '0, push_next);

          if (phase == PH_USE && (use_step == USE_POP_FIRST || use_step == USE_POP_SECOND)) begin
            entry_write_page <= page_a;
            entry_write_data <= make_entry(PAGE_CHAINED, conn, (need == 2'd2) ? page_b : page_a);
          end else if (phase == PH_USE && use_step == USE_INJECT) begin
            entry_write_data <= entry_q;
          end
        end

        PH_DONE_FREE: begin
          entry_write_page <= candidate;
          entry_write_data <= make_entry(PAGE_FREE, '0, push_next);
        end

        PH_SWEEP: begin
          entry_write_page <= candidate;
          if (sweep_held) entry_write_data <= make_entry(PAGE_HELD, entry_q.owner, candidate);
          else if (sweep_link) entry_write_data <= make_entry(PAGE_FREE, '0, free_some ? free_head : candidate);
          else entry_write_data <= entry_q;
        end

        PH_REPAIR_FREE: begin
          entry_write_page <= candidate;
          entry_write_data <= make_entry(PAGE_FREE, '0, candidate);
        end

        PH_WRITE_SECOND: begin
          entry_write_page <= page_b;
          entry_write_data <= make_entry(PAGE_CHAINED, conn, page_b);
        end

        PH_WRITE_TAIL: begin
          entry_write_page <= record.tail;
          entry_write_data <= make_entry(PAGE_CHAINED, conn, page_a);
        end

        default: ;
      endcase
    end
  end

  // FREE LIST HEAD
  // A push makes the candidate the head and a pop moves the head on, in the same cycles
  // as their page entry writes
  logic head_freed;  // a repair, release or reclaim step frees the candidate rather than holds it
  logic head_push, head_pop;

  assign head_freed = ((acting && action == ACT_REPAIR && !repair_held)
                       || (phase == PH_USE && use_step == USE_FREE_HEAD && !entry_bad_q)) && !candidate_held;
  assign head_push = ((head_freed || (phase == PH_DONE_FREE && done_free && !candidate_other)) && !candidate_ahead)
                     || (phase == PH_SWEEP && !entry_bad_q && sweep_link);
  assign head_pop = phase == PH_USE && (use_step == USE_POP_FIRST || use_step == USE_POP_SECOND) && !entry_bad_q
                    && !(use_step == USE_POP_FIRST && need == 2'd2);

  // Only an append pops, and an append never pushes, so the pass alone picks the source
  always_ff @(posedge clk) begin
    if (rst) free_head <= '0;
    else if (head_push || head_pop) free_head <= appending ? entry_q.next : candidate;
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
      entry_write_raw <= 1'b0;
      chain_write <= 1'b1;
      chain_write_conn <= '0;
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

      // Between reclaims the connection follows chain_cmd, so a granted command issues with
      // it from here, and a reclaim keeps the connection that it started with
      if (!reclaim_on) reclaim_conn <= chain_cmd.conn;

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
      free_count <= count_step(free_count, PAGE_FREE);
      chained_count <= count_step(chained_count, PAGE_CHAINED);
      held_count <= count_step(held_count, PAGE_HELD);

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
          // the record written last is number CONNS - 1, and CONNS is a power of two
          if (entry_write_page[PAGE_W-1:CONN_ADDR_W] == '0 && entry_write_page[CONN_ADDR_W-1:0] != '1) begin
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
          len_less <= len - LEN_W'(len != '0);
        end

        PH_RAM: phase <= PH_DECODE;

        PH_DECODE: phase <= PH_PREPARE;

        // SEQUENCE ARITHMETIC
        PH_PREPARE: begin
          // a repair pass keeps the bad page as its candidate
          if (op != OP_REPAIR) candidate <= chain_q.head;
          offset_seq <= seq - chain_q.head_seq;
          end_in_page <= (OFFSET_W + 2)'(SHIFT'(seq[SHIFT-1:0] - chain_q.head_seq[SHIFT-1:0]))
                         + (OFFSET_W + 2)'(len_less);
          // The low bits of the fill need no adder, and the count takes the rest of it with
          // the minus one in a single adder
          stored <= (chain_q.count == '0) ? '0
                    : {chain_q.count + fill_pages_less, chain_q.fill[SHIFT-1:0]};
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
          // the end of the read lies past every stored byte once the offset does
          beyond <= !offset_seq[31] && (offset_seq[31:STORED_W] != '0
                                        || (STORED_W + 1)'(offset_seq[STORED_W-1:0]) + (STORED_W + 1)'(len)
                                           > (STORED_W + 1)'(stored));
          in_sequence <= offset_seq[31:STORED_W] == '0 && offset_at_tail;
          release_more <= (record.count != '0) && !offset_seq[31]
                          && offset_seq[31:SHIFT] != '0
                          && (record.count[COUNT_W-1:1] != '0 || record.fill == (OFFSET_W + 1)'(PAGE_BYTES));

          // read position against the cursor
          target <= COUNT_W'(offset_seq >> SHIFT);
          behind <= COUNT_W'(offset_seq >> SHIFT) < record.cursor_index;
          ahead <= COUNT_W'(offset_seq >> SHIFT) > record.cursor_index;
          target_zero <= COUNT_W'(offset_seq >> SHIFT) == '0;
          offset_in_page = (OFFSET_W + 1)'(offset_seq[SHIFT-1:0]);
          // A read of A touches two pages at most and an append takes one new page at most,
          // so the third page and the second new page are left out there
          span <= (PLACES > 2) ? 2'(end_in_page >> SHIFT) : {1'b0, (end_in_page >> SHIFT) != '0};
          read_first <= (end_in_page >> SHIFT == '0) ? (OFFSET_W + 1)'(len)
                        : (OFFSET_W + 1)'(PAGE_BYTES) - offset_in_page;
          read_second <= (32'(end_in_page) >= 32'(PAGE_BYTES) * 2) ? (OFFSET_W + 1)'(PAGE_BYTES)
                         : (OFFSET_W + 1)'(32'(end_in_page) + 1 - 32'(PAGE_BYTES));
          read_third <= (OFFSET_W + 1)'(32'(end_in_page) + 1 - 2 * 32'(PAGE_BYTES));

          // append pieces and pages
          first_length <= (32'(len) <= 32'(room)) ? (OFFSET_W + 1)'(len) : room;
          rest_length <= (32'(len) <= 32'(room)) ? '0 : len - LEN_W'(room);
          pages_needed = (32'(len) <= 32'(room)) ? 2'd0
                         : (NEW_PAGES > 1 && 32'(len) > 32'(room) + 32'(PAGE_BYTES)) ? 2'd2 : 2'd1;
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
          walk_page <= (behind || op != OP_READ) ? record.head : record.cursor_page;

          // The rows of B read the first page entry a cycle early, so the row select costs
          // no cycle there. The read is wasted when the action needs no entry.
          if (ROWS > 1) begin
            entry_read <= op == OP_APPEND || op == OP_READ || op == OP_RELEASE || op == OP_RECLAIM;
            entry_read_page <= (op == OP_APPEND) ? free_head
                               : (op == OP_READ && !behind) ? record.cursor_page : record.head;
          end
          next_head_seq <= record.head_seq + 32'(PAGE_BYTES);
          // One adder each for the count and the cursor. A release or reclaim step drops the
          // head page, a hop moves the cursor one page on and a read leaves it on its last page.
          count_after <= record.count + ((op == OP_APPEND) ? COUNT_W'(need) : '1);
          if (op != OP_READ) cursor_after <= record.cursor_index - 1'b1;
          else if (behind ? !target_zero : ahead) cursor_after <= (behind ? '0 : record.cursor_index) + 1'b1;
          else cursor_after <= target + COUNT_W'(span);
          append_in_tail <= first_length != '0;
          append_two <= NEW_PAGES > 1 && 32'(rest_length) > 32'(PAGE_BYTES);
          new_first_len <= (32'(rest_length) > 32'(PAGE_BYTES)) ? (OFFSET_W + 1)'(PAGE_BYTES)
                                                                : (OFFSET_W + 1)'(rest_length);
          new_second_len <= (OFFSET_W + 1)'(32'(rest_length) - 32'(PAGE_BYTES));
          fill_after <= (need == 2'd0) ? record.fill + (OFFSET_W + 1)'(len)
                        : (need == 2'd2) ? (OFFSET_W + 1)'(32'(rest_length) - 32'(PAGE_BYTES))
                        : (OFFSET_W + 1)'(rest_length);
        end

        PH_ACT: begin
          phase <= PH_END;

          if (chain_bad_q) begin
            // a lost chain record closes its connection, the owner pass finds its pages
            double_add <= 2'd1;
            chain_write <= 1'b1;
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
              append_ready[port] <= 1'b1;
              append_rsp_valid[port] <= 1'b1;
            end

            ACT_POP: begin
              entry_read <= 1'b1;
              entry_read_page <= free_head;
              page_a <= free_head;
              candidate <= free_head;
              use_step <= USE_POP_FIRST;
              phase <= FIRST_ENTRY;
            end

            ACT_READ_ANSWER: begin
              read_ready[port] <= 1'b1;
              read_rsp_valid[port] <= 1'b1;
            end

            ACT_READ_WALK: begin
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
              page_a <= walk_page;
              entry_read <= 1'b1;
              entry_read_page <= walk_page;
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
              end
            end

            ACT_RECLAIM_START: begin
              chain_cmd_ready <= 1'b1;
              if (!chain_bad_q && record.state == CHAIN_IDLE) begin
                chain_rsp_valid <= 1'b1;
                chain_rsp <= '{op: CHAIN_RECLAIM, conn: conn, ok: 1'b1};
              end else if (!chain_bad_q && record.state == CHAIN_OPEN) begin
                reclaim_on <= 1'b1;
                reclaim_by_owner <= 1'b0;
                reclaim_walked <= 1'b0;
                chain_write <= 1'b1;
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
                end
              end
              repair_clear <= 1'b1;
              if (repair_held) begin
                entry_write <= 1'b1;
              end else begin
                unchain();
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
            end

            USE_POP_FIRST, USE_POP_SECOND: begin
              if (entry_bad_q) begin
                load_free(use_step == USE_POP_FIRST ? page_a : page_b);
              end else if (use_step == USE_POP_FIRST && need == 2'd2) begin
                page_b <= entry_q.next;
                candidate <= entry_q.next;
                page_a_tally <= candidate_tally;
                entry_read <= 1'b1;
                entry_read_page <= entry_q.next;
                use_step <= USE_POP_SECOND;
                phase <= PH_ENTRY_WAIT;
              end else begin
                // pop and write the first new page
                count_linked(linked_step, (need == 2'd2) ? free_three : free_several,
                             (need == 2'd2) ? free_four : free_three);
                entry_write <= 1'b1;
                move_page((use_step == USE_POP_FIRST) ? candidate_tally : page_a_tally, PAGE_FREE, PAGE_CHAINED);
                phase <= PH_WRITE_SECOND;
              end
            end

            USE_HOP: begin
              if (entry_bad_q) begin
                load_conn(page_a);
              end else begin
                chain_write <= 1'b1;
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
                  register_read();
                end
              end
            end

            USE_GATHER_THIRD: begin
              if (span == '0) begin
                register_read();
              end else if (entry_bad_q) begin
                load_conn(page_b);
              end else begin
                register_read();
              end
            end

            default: begin  // USE_FREE_HEAD
              if (entry_bad_q) begin
                load_conn(page_a);
              end else begin
                unchain();
                chain_write <= 1'b1;
              end
            end
          endcase
        end

        // APPEND WRITES
        PH_WRITE_SECOND: begin
          phase <= PH_WRITE_TAIL;
          if (need == 2'd2) begin
            entry_write <= 1'b1;
            move_page(candidate_tally, PAGE_FREE, PAGE_CHAINED);
          end
        end

        // The record is written last, because the tail write and the answer need its old fields
        PH_WRITE_TAIL: begin
          phase <= PH_END;
          chain_write <= 1'b1;
          if (record.count != '0) begin
            entry_write <= 1'b1;
          end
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
      // the clear is the synchronous reset of the upper bits rather than a mux before the adder
      if (reg_valid && reg_req.write && reg_req.addr[7:0] == 8'h20) single_errors <= 32'(single_add);
      else single_errors <= single_errors + 32'(single_add);
      if (reg_valid && reg_req.write && reg_req.addr[7:0] == 8'h24) double_errors <= 32'(double_add);
      else double_errors <= double_errors + 32'(double_add);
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

endmodule
