// Lookup pipeline of the connection table, one new tuple every four-cycle frame.
module conn_lookup
  import toe_pkg::*;
  import conntab_pkg::*;
#(
  parameter int BUCKET_BITS = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic [1:0] phase,
  input  logic running,  // tables cleared, hits allowed

  // RECEIVE PARSERS
  input  logic        [PORTS-1:0] lookup_valid,
  output logic        [PORTS-1:0] lookup_ready,
  input  lookup_req_t [PORTS-1:0] lookup_req,
  output logic        [PORTS-1:0] lookup_rsp_valid,
  output lookup_rsp_t [PORTS-1:0] lookup_rsp,

  // HASH UNIT, computed in phase 0
  output tuple_t                 hash_tuple,
  input  logic [BUCKET_BITS-1:0] hash_h0,
  input  logic [BUCKET_BITS-1:0] hash_h1,
  input  logic [TAG_W-1:0]       hash_tag,

  // TABLE READS, phase 1 and 2, results in phase 0 and 1
  output logic [BUCKET_BITS:0] table_addr,
  input  bucket_t              table_result,
  input  logic                 table_result_ok,

  // CONFIRMING READS, phases 3 and 0, results in phases 2 and 3
  output logic              info_read,
  output logic [CONN_W-1:0] info_read_conn,
  /* verilator lint_off UNUSEDSIGNAL */  // only valid, gen and tuple are compared
  input  conn_info_t        info_result,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              info_result_ok,

  input  stash_t [STASH-1:0] stash
);

  logic [GEN_W-1:0] answer_gen;

  localparam int CANDIDATES = 2 * WAYS + STASH;

  // A slot never holds a number beyond the variant, so higher bits are not kept
  localparam logic [CONN_W-1:0] IN_VARIANT = CONN_W'((1 << (BUCKET_BITS + 2)) - 1);

  // STAGE 1, hash and bucket reads
  logic             s1_valid;
  logic [1:0]       s1_port;
  tuple_t           s1_tuple;
  logic [TAG_W-1:0] s1_tag;

  // STAGE 2, candidates and the first confirming read
  logic                                s2_valid, s2_new;
  logic [1:0]                          s2_port;
  tuple_t                              s2_tuple;
  logic [TAG_W-1:0]                    s2_tag;
  logic [CANDIDATES-1:0]               s2_mask;
  logic [CANDIDATES-1:0][CONN_W-1:0]   s2_cand;

  // STAGE 3, confirmation and answer
  logic                                s3_valid, s3_wait_first, s3_wait_retry, s3_have, s3_hit;
  logic                                s3_done, retry_due;
  logic [1:0]                          s3_port;
  tuple_t                              s3_tuple;
  logic [CANDIDATES-1:0]               s3_mask;
  logic [CANDIDATES-1:0][CONN_W-1:0]   s3_cand;
  logic [CONN_W-1:0]                   s3_checking;

  assign hash_tuple = s1_tuple;
  assign table_addr = (phase == 2'd1) ? {1'b0, hash_h0} : {1'b1, hash_h1};

  // ARBITRATION
  logic       advance;
  logic [1:0] last_grant, grant;
  logic       grant_valid;

  always_comb begin
    {grant_valid, grant} = round_robin(lookup_valid, last_grant);

    advance = !s3_valid || s3_done || (s3_have && (s3_hit || s3_mask == '0));
    for (int p = 0; p < PORTS; p++)
      lookup_ready[p] = !rst && phase == 2'd3 && advance && grant_valid && grant == 2'(p);
  end

  // CANDIDATES
  logic [WAYS-1:0] bucket_match;
  logic [STASH-1:0] stash_match;

  always_comb begin
    for (int w = 0; w < WAYS; w++)
      bucket_match[w] = table_result_ok && table_result[w].valid && table_result[w].tag == s2_tag;
    for (int e = 0; e < STASH; e++)
      stash_match[e] = stash[e].valid && stash[e].tag == s2_tag;
  end

  // First candidate of a mask, and the mask without it
  function automatic logic [CONN_W-1:0] first_conn(input logic [CANDIDATES-1:0] mask,
                                                   input logic [CANDIDATES-1:0][CONN_W-1:0] cand);
    logic [CANDIDATES-1:0] first;
    first      = CANDIDATES'(lowest_bit(16'(mask)));
    first_conn = '0;
    for (int i = 0; i < CANDIDATES; i++) first_conn |= first[i] ? cand[i] : '0;
  endfunction

  function automatic logic [CANDIDATES-1:0] drop_first(input logic [CANDIDATES-1:0] mask);
    return mask & ~CANDIDATES'(lowest_bit(16'(mask)));
  endfunction

  // CONFIRMATION
  // A confirming read returns three cycles after it is issued, and its tuple
  // compare is registered before the answer or the next read is chosen. The
  // first candidate is read in phase 3, others in phase 0 while the pipeline waits.
  logic              hit, first_next;
  logic [CONN_W-1:0] first_conn_q, retry_conn;

  // The next candidate of stage 3 is chosen a cycle ahead. Its mask and candidates
  // change at least three cycles before every choice, so the registers are current.
  logic [CONN_W-1:0]     next_conn;
  logic [CANDIDATES-1:0] next_mask;

  always_ff @(posedge clk) begin
    next_conn <= first_conn(s3_mask, s3_cand);
    next_mask <= drop_first(s3_mask);
  end
  lookup_rsp_t       answer;

  for (genvar p = 0; p < PORTS; p++) begin : g_answer
    assign lookup_rsp[p] = answer;
  end

  assign hit = running && info_result_ok && info_result.valid && info_result.tuple == s3_tuple;

  assign info_read      = (phase == 2'd3 && first_next) || (phase == 2'd0 && retry_due);
  assign info_read_conn = (phase == 2'd3) ? first_conn_q : retry_conn;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      last_grant       <= '0;
      s1_valid         <= 1'b0;
      s1_port          <= '0;
      s1_tuple         <= '0;
      s1_tag           <= '0;
      s2_valid         <= 1'b0;
      s2_new           <= 1'b0;
      s2_port          <= '0;
      s2_tuple         <= '0;
      s2_tag           <= '0;
      s2_mask          <= '0;
      s2_cand          <= '0;
      s3_valid         <= 1'b0;
      s3_wait_first    <= 1'b0;
      s3_wait_retry    <= 1'b0;
      s3_have          <= 1'b0;
      s3_hit           <= 1'b0;
      s3_done          <= 1'b0;
      retry_due        <= 1'b0;
      s3_port          <= '0;
      s3_tuple         <= '0;
      s3_mask          <= '0;
      s3_cand          <= '0;
      s3_checking      <= '0;
      first_next       <= 1'b0;
      first_conn_q     <= '0;
      retry_conn       <= '0;
      lookup_rsp_valid <= '0;
      answer           <= '0;
    end else begin
      lookup_rsp_valid <= '0;

      // Compare as the read comes back
      if ((phase == 2'd2 && s3_wait_first) || (phase == 2'd3 && s3_wait_retry)) begin
        s3_hit        <= hit;
        s3_have       <= 1'b1;
        s3_wait_first <= 1'b0;
        s3_wait_retry <= 1'b0;
      end

      // Answer, or choose the next candidate
      if (s3_valid && s3_have) begin
        s3_have <= 1'b0;
        if (s3_hit || s3_mask == '0) begin
          s3_done                   <= 1'b1;
          lookup_rsp_valid[s3_port] <= 1'b1;
          answer <= '{hit: s3_hit, conn: s3_hit ? s3_checking : '0, gen: s3_hit ? answer_gen : '0};
        end else begin
          retry_due   <= 1'b1;
          retry_conn  <= next_conn;
          s3_checking <= next_conn;
          s3_mask     <= next_mask;
        end
      end

      if (phase == 2'd0 && retry_due) begin
        retry_due     <= 1'b0;
        s3_wait_retry <= 1'b1;
      end

      case (phase)
        2'd0:
          if (s2_new)
            for (int w = 0; w < WAYS; w++) begin
              s2_cand[w] <= table_result[w].conn & IN_VARIANT;
              s2_mask[w] <= bucket_match[w];
            end

        2'd1: begin
          s1_tag <= hash_tag;

          if (s2_new) begin
            s2_new <= 1'b0;
            for (int w = 0; w < WAYS; w++) begin
              s2_cand[WAYS + w] <= table_result[w].conn & IN_VARIANT;
              s2_mask[WAYS + w] <= bucket_match[w];
            end
            for (int e = 0; e < STASH; e++) begin
              s2_cand[2 * WAYS + e] <= stash[e].conn & IN_VARIANT;
              s2_mask[2 * WAYS + e] <= stash_match[e];
            end
          end
        end

        // Stage 2 reads its first candidate in every frame until it moves on. The
        // choice holds into phase 3, where stage 3 takes it over.
        2'd2: begin
          first_next   <= s2_valid && s2_mask != '0;
          first_conn_q <= first_conn(s2_mask, s2_cand);
        end

        default:
          // Frame boundary: every stage moves on unless stage 3 waits for a candidate
          if (advance) begin
            s3_valid      <= s2_valid;
            s3_wait_first <= s2_valid && s2_mask != '0;
            s3_wait_retry <= 1'b0;
            s3_have       <= s2_valid && s2_mask == '0;
            s3_hit        <= 1'b0;
            s3_done       <= 1'b0;
            s3_port       <= s2_port;
            s3_tuple      <= s2_tuple;
            s3_mask       <= drop_first(s2_mask);
            s3_cand       <= s2_cand;
            s3_checking   <= first_conn_q;

            s2_valid <= s1_valid;
            s2_new   <= s1_valid;
            s2_port  <= s1_port;
            s2_tuple <= s1_tuple;
            s2_tag   <= s1_tag;
            s2_mask  <= '0;

            s1_valid <= grant_valid;
            s1_port  <= grant;
            s1_tuple <= lookup_req[grant].tuple;
            if (grant_valid) last_grant <= grant;
          end
      endcase
    end

  // The generation rides with the compare
  always_ff @(posedge clk or posedge rst)
    if (rst) answer_gen <= '0;
    else if ((phase == 2'd2 && s3_wait_first) || (phase == 2'd3 && s3_wait_retry))
      answer_gen <= info_result.gen;

endmodule
