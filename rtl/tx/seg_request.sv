// Transmit request handling: checks, reads from SDRAM and segment checksums.
module seg_request
  import toe_pkg::*;
  import seg_pkg::*;
#(
  parameter int VARIANT = 0
) (
  input  logic clk,
  input  logic rst,

  // TRANSMIT REQUESTS
  input  logic    tx_req_valid,
  output logic    tx_req_ready,
  input  tx_req_t tx_req,

  // CONNECTION CONSTANTS
  output logic              info_want,
  output logic [CONN_W-1:0] info_conn,
  input  logic              info_done,
  input  conn_info_t        info,

  // HOST FRAMES WAITING FOR AN ANSWER
  input  logic        held_valid,
  output logic        held_ready,
  input  held_frame_t held,

  // BUFFER POOL
  output logic                alloc_want,
  input  logic                alloc_grant,
  input  logic [BUFFER_W-1:0] alloc_buffer,

  // PAGE ALLOCATOR
  output logic              read_valid,
  input  logic              read_ready,
  output read_req_t         read_req,
  input  logic              read_rsp_valid,
  input  alloc_rsp_t        read_rsp,
  output logic              read_done_valid,
  input  logic              read_done_ready,
  output logic [SLOT_W-1:0] read_done_slot,

  // SDRAM READS
  output logic       reading,
  output logic       mem_want,
  output extent_t    mem_extent,  // the builder forms the command
  input  logic       mem_grant,
  input  logic       mem_rdata_valid,
  output logic       mem_rdata_ready,
  input  mem_rdata_t mem_rdata,

  // BUFFER WRITE
  output logic                buffer_write,
  output logic [BUFFER_W-1:0] write_buffer,
  output logic [8:0]          write_addr,
  output logic [31:0]         write_data,

  // SENDER
  output logic        header_write,  // TCP header words 6 to 12
  output logic [3:0]  header_addr,
  output logic [31:0] header_data,
  output logic job_valid,
  input  logic job_ready,
  output job_t job,

  // COUNTER EVENTS
  output logic stale_drop,
  output logic bad_drop,
  output logic read_refused,
  output logic memory_error
);

  localparam int CONN_BITS = variant_conn_bits(VARIANT);

  typedef enum logic [3:0] {
    REQ_IDLE,
    REQ_INFO,
    REQ_DISPATCH,
    REQ_BUFFER,
    REQ_READ,
    REQ_ANSWER,
    REQ_FETCH,
    REQ_TAIL,
    REQ_DRAIN,
    REQ_READ_DONE,
    REQ_SUM,
    REQ_FOLD,
    REQ_HAND
  } req_state_e;

  req_state_e          state;
  tx_req_t             request;
  logic [47:0]         remote_mac;
  tuple_t              tuple;
  logic                generation_ok;
  logic                held_present, held_current;  // oldest held frame, and whether it matches
  logic                frame, release_buffer, ok, retry;
  logic [BUFFER_W-1:0] buffer;
  logic [LEN_W-1:0]    payload_len;
  logic [27:0]         payload_sum;  // payload sum, then the TCP sum in REQ_SUM
  logic [SLOT_W-1:0]   slot;

  logic                length_ok, held_match, fetch_complete, read_answer;

  assign tx_req_ready = !rst && (state == REQ_IDLE);
  assign info_want    = (state == REQ_INFO);
  assign info_conn    = request.conn;
  assign alloc_want   = (state == REQ_BUFFER);
  assign read_valid   = (state == REQ_READ);
  assign read_req.conn = request.conn;
  assign read_req.gen  = request.gen;
  assign read_req.seq  = request.seq;
  assign read_req.len  = request.len;
  assign read_done_valid = (state == REQ_READ_DONE);
  assign read_done_slot  = slot;
  assign held_ready   = (state == REQ_DISPATCH) && held_present &&
                        (request.kind == TX_NEW || request.kind == TX_HOLD);

  assign read_answer = read_rsp_valid && (state == REQ_READ || state == REQ_ANSWER);
  assign length_ok  = request.len != '0 && !greater(12'(request.len), 12'(MAX_PAYLOAD));
  assign held_match = held.stored && held.conn == request.conn && held.gen == request.gen &&
                      held.seq == request.seq && held.len == request.len;

  // FETCH STATE
  localparam int EXTENTS = variant_extents(VARIANT);

  extent_t [EXTENTS-1:0] extents;  // the allocator never returns more for this page size
  logic [1:0]  extent_count, requests_granted, lasts_seen;
  logic [1:0]  shift;
  logic [9:0]  words_out, words_last;  // buffer words formed so far, index of the last one
  logic [8:0]  out_addr;
  logic        out_last, words_done;
  logic        word_seen;
  logic        fetch_error;
  logic        in_valid, in_first;
  logic [31:0] in_word, previous;
  logic        out_form, out_write;
  logic [31:0] out_word;
  logic        sum_word_valid, sum_pair_valid;
  logic [31:0] sum_word;
  logic [16:0] sum_pair;

  assign reading         = (state == REQ_READ || state == REQ_ANSWER || state == REQ_FETCH);
  assign mem_want        = (state == REQ_FETCH) && (requests_granted != extent_count);
  assign mem_extent      = extents[0];
  assign mem_rdata_ready = !rst && (state == REQ_FETCH) && (lasts_seen != extent_count);
  assign out_last        = (words_out == words_last);
  assign fetch_complete  = (lasts_seen == extent_count) && (requests_granted == extent_count) &&
                           !in_valid;

  // CHECKSUM STATE
  logic [3:0]  step;
  logic [19:0] ip_sum;
  logic [15:0] tcp_term, ip_term, tcp_term_q, ip_term_q;
  logic        fold, fold_second;
  logic [15:0] identification;  // of the next segment, raw frames excluded

  // MAIN SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= REQ_IDLE;
    end else begin
      case (state)
        REQ_IDLE:
          if (tx_req_valid) begin
            request        <= tx_req;
            frame          <= 1'b0;
            release_buffer <= 1'b0;
            ok             <= 1'b0;
            retry          <= 1'b0;
            payload_len    <= '0;
            payload_sum    <= '0;
            // A read takes its buffer before the check, so the read follows the check at once
            if (tx_req.kind == TX_STORED || tx_req.kind == TX_RETRANSMIT) state <= REQ_BUFFER;
            else state <= REQ_INFO;
          end

        REQ_INFO:
          if (info_done) begin
            remote_mac    <= info.remote_mac;
            tuple         <= info.tuple;
            generation_ok <= info.valid && info.gen == request.gen &&
                             (request.conn >> CONN_BITS) == '0;
            held_present  <= held_valid;
            held_current  <= held_valid && held_match;
            state         <= REQ_DISPATCH;
          end

        REQ_DISPATCH:
          case (request.kind)
            TX_HOLD: begin
              release_buffer <= held_present;
              buffer         <= held.buffer;
              ok             <= held_present && held.stored;
              state          <= REQ_HAND;
            end

            TX_NEW: begin
              release_buffer <= held_present;
              buffer         <= held.buffer;
              payload_len    <= request.len;
              payload_sum    <= 28'(held.sum);
              frame          <= held_current && generation_ok;
              ok             <= held_current && generation_ok;
              if (held_current && generation_ok) state <= REQ_SUM;
              else state <= REQ_HAND;
            end

            TX_ACK: begin
              frame <= generation_ok;
              ok    <= generation_ok;
              if (generation_ok) state <= REQ_SUM;
              else state <= REQ_HAND;
            end

            TX_STORED, TX_RETRANSMIT:
              if (length_ok && generation_ok) state <= REQ_READ;
              else state <= REQ_HAND;

            default: state <= REQ_HAND;
          endcase

        REQ_BUFFER:
          if (alloc_grant) begin
            buffer         <= alloc_buffer;
            release_buffer <= 1'b1;
            payload_len    <= request.len;
            state          <= REQ_INFO;
          end

        // The allocator may answer in the cycle it takes the read
        REQ_READ, REQ_ANSWER:
          if (read_answer) begin
            slot  <= read_rsp.slot;
            retry <= (read_rsp.status == ALLOC_NO_SLOT);
            if (read_rsp.status == ALLOC_OK) state <= REQ_FETCH;
            else state <= REQ_HAND;
          end else if (read_ready) begin
            state <= REQ_ANSWER;
          end

        REQ_FETCH:
          if (fetch_complete) state <= REQ_TAIL;

        REQ_TAIL:
          state <= REQ_DRAIN;

        REQ_DRAIN:
          if (!out_write && !sum_word_valid && !sum_pair_valid) state <= REQ_READ_DONE;

        // The slot is given back in every case, the bytes are in the buffer or no longer needed
        REQ_READ_DONE:
          if (read_done_ready) begin
            frame <= !fetch_error;
            ok    <= !fetch_error;
            retry <= fetch_error;
            if (fetch_error) state <= REQ_HAND;
            else state <= REQ_SUM;
          end

        REQ_SUM:
          if (step == 4'd14) state <= REQ_FOLD;

        REQ_FOLD:
          if (fold_second) state <= REQ_HAND;

        REQ_HAND:
          if (job_ready) state <= REQ_IDLE;

        default: state <= REQ_IDLE;
      endcase

      // One adder serves the payload sum, the header terms and the two folds, which never
      // overlap. The header terms are zero in both fold cycles, so the fold term is ORed in.
      if (sum_pair_valid || (state == REQ_SUM && step != 4'd0) || fold)
        payload_sum <= (fold ? 28'(payload_sum[15:0]) : payload_sum) +
                       (28'(sum_pair_valid ? sum_pair : 17'(tcp_term_q)) |
                        (fold ? 28'(payload_sum[27:16]) : 28'd0));
    end
  end

  // Drop and refusal counts
  always_comb begin
    stale_drop   = 1'b0;
    bad_drop     = 1'b0;
    read_refused = 1'b0;
    memory_error = 1'b0;
    if (state == REQ_DISPATCH)
      case (request.kind)
        TX_HOLD: bad_drop = !held_present;
        TX_NEW: begin
          bad_drop   = !held_current;
          stale_drop = held_current && !generation_ok;
        end
        TX_ACK: stale_drop = !generation_ok;
        TX_STORED, TX_RETRANSMIT: begin
          bad_drop   = !length_ok;
          stale_drop = length_ok && !generation_ok;
        end
        default: bad_drop = 1'b1;
      endcase
    if (read_answer) read_refused = read_rsp.status != ALLOC_OK;
    if (state == REQ_READ_DONE && read_done_ready) memory_error = fetch_error;
  end

  // READS FROM SDRAM
  always_ff @(posedge clk) begin
    if (read_answer) begin
      extents <= read_rsp.extent[EXTENTS-1:0];
    end else if (mem_grant) begin
      for (int i = 0; i < EXTENTS - 1; i++) extents[i] <= extents[i + 1];
    end

    if (read_answer) begin
      extent_count     <= read_rsp.count;
      shift            <= read_rsp.extent[0].offset[1:0];
      words_last       <= 10'((12'(request.len) - 12'd1) >> 2);  // length checked nonzero
      requests_granted <= '0;
      lasts_seen       <= '0;
      word_seen        <= 1'b0;
      words_out        <= '0;
      words_done       <= 1'b0;
      fetch_error      <= 1'b0;
    end else begin
      if (mem_grant) requests_granted <= requests_granted + 1'b1;
      if (mem_rdata_valid && mem_rdata_ready) begin
        word_seen <= 1'b1;
        if (mem_rdata.last) lasts_seen <= lasts_seen + 1'b1;
        if (mem_rdata.error) fetch_error <= 1'b1;
      end
      if (out_form) begin
        words_out <= words_out + 1'b1;
        if (out_last) words_done <= 1'b1;
      end
      // Fewer words than the segment needs is treated like a read error, the flush adds one only
      if (state == REQ_TAIL && !words_done && !out_last) fetch_error <= 1'b1;
    end
  end

  // Realignment: buffer word k takes the SDRAM words k and k + 1. The last buffer word is
  // flushed from the final SDRAM word when the stream did not need one more.
  assign out_form = !words_done && ((in_valid && !in_first) || state == REQ_TAIL);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid  <= 1'b0;
      out_write <= 1'b0;
    end else begin
      in_valid  <= mem_rdata_valid && mem_rdata_ready;
      if (mem_rdata_valid && mem_rdata_ready) begin
        in_word  <= mem_rdata.data;
        in_first <= !word_seen;
      end
      out_write <= out_form;
      if (in_valid) previous <= in_word;
    end

    // The last word is masked as it is formed, so the buffer and the sum see the same bytes
    if (out_form) begin
      out_addr <= words_out[8:0];
      out_word <= from_memory(previous, (state == REQ_TAIL) ? 32'h0 : in_word, shift) &
                  (out_last ? tail_mask(payload_len[1:0]) : 32'hFFFF_FFFF);
    end
  end

  assign buffer_write = out_write;
  assign write_buffer = buffer;
  assign write_data   = out_word;
  assign write_addr   = out_addr;

  // Payload sum
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_word_valid <= 1'b0;
      sum_pair_valid <= 1'b0;
    end else begin
      sum_word_valid <= out_write;
      sum_pair_valid <= sum_word_valid;
    end
    if (out_write)
      sum_word <= out_word;
    if (sum_word_valid) sum_pair <= 17'(sum_word[31:16]) + 17'(sum_word[15:0]);
  end

  // SEGMENT CHECKSUMS
  // One 16-bit term a step for each sum, then two folds
  logic [7:0]       tcp_flags;

  assign tcp_flags = request.psh ? 8'h18 : 8'h10;

  always_comb begin
    ip_term = '0;
    case (step)
      4'd0:    tcp_term = tuple.local_ip[31:16];
      4'd1:    tcp_term = tuple.local_ip[15:0];
      4'd2:    tcp_term = tuple.remote_ip[31:16];
      4'd3:    tcp_term = tuple.remote_ip[15:0];
      4'd4:    tcp_term = tuple.local_port;
      4'd5:    tcp_term = tuple.remote_port;
      4'd6:    tcp_term = request.seq[31:16];
      4'd7:    tcp_term = request.seq[15:0];
      4'd8:    tcp_term = request.ack[31:16];
      4'd9:    tcp_term = request.ack[15:0];
      4'd10:   tcp_term = {8'h50, tcp_flags};
      4'd11:   tcp_term = request.window;
      4'd12:   tcp_term = 16'd26;  // protocol and TCP header length
      4'd13:   tcp_term = 16'(payload_len);
      default: tcp_term = '0;
    endcase
    if (step[3:2] == 2'b00) ip_term = tcp_term;
    else if (step == 4'd4) ip_term = 16'(payload_len);
    else if (step == 4'd5) ip_term = identification;
  end

  assign fold = (state == REQ_FOLD);

  always_ff @(posedge clk) begin
    if (state != REQ_SUM) step <= '0;
    else step <= step + 1'b1;

    if (state == REQ_SUM && step == 4'd0) ip_sum <= 20'hC52E;  // 0x4500 + 0x4000 + 0x4006 + lengths
    else if (state == REQ_SUM || fold)
      ip_sum <= (fold ? 20'(ip_sum[15:0]) : ip_sum) +
                (20'(ip_term_q) | (fold ? 20'(ip_sum[19:16]) : 20'd0));
    tcp_term_q <= tcp_term;
    ip_term_q  <= ip_term;

    fold_second <= fold && !fold_second;
  end

  // The terms come in header order, so every even step completes header word 6 + step / 2. The
  // segment's identification picks one of two sets, and the set is reused only after the sender
  // has taken the next segment.
  assign header_write = (state == REQ_SUM) && !step[0] && step != 4'd14;
  assign header_addr  = {identification[0], step[3] ~^ step[2], !step[2], step[1]};  // 6 + step / 2
  assign header_data  = {tcp_term_q, tcp_term};

  // Identification
  always_ff @(posedge clk)
    if (rst) identification <= '0;
    else if (job_valid && job_ready && frame) identification <= identification + 1'b1;

  // JOB
  assign job_valid = (state == REQ_HAND);

  always_comb begin
    job.frame        = frame;
    job.free_buffer  = release_buffer;
    job.buffer       = buffer;
    job.done.kind    = request.kind;
    job.done.conn    = request.conn;
    job.done.gen     = request.gen;
    job.done.seq     = request.seq;
    job.done.len     = request.len;
    job.done.ok      = ok;
    job.done.retry   = retry;
    job.remote_mac   = remote_mac;
    job.payload_len  = payload_len;
    job.identification = identification;
    job.ip_sum       = ip_sum[15:0];
    job.tcp_sum      = payload_sum[15:0];
  end

  logic unused;
  assign unused = &{1'b0, info.mss, tuple.port};

endmodule
