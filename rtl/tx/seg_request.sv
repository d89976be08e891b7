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
  output logic job_valid,
  input  logic job_ready,
  output job_t job,

  // COUNTER EVENTS
  output logic stale_drop,
  output logic bad_drop,
  output logic read_refused,
  output logic memory_error
);

  localparam int CONNS = variant_conns(VARIANT);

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
  assign length_ok  = request.len != '0 && request.len <= LEN_W'(MAX_PAYLOAD);
  assign held_match = held.stored && held.conn == request.conn && held.gen == request.gen &&
                      held.seq == request.seq && held.len == request.len;

  // FETCH STATE
  extent_t [MAX_EXTENTS-1:0] extents;
  logic [1:0]  extent_count, requests_granted, lasts_seen;
  logic [1:0]  shift;
  logic [9:0]  words_out, words_needed;
  logic        word_seen;
  logic        fetch_error;
  logic        in_valid, in_first;
  logic [31:0] in_word, previous;
  logic        out_write;
  logic [31:0] out_word;
  logic        sum_word_valid, sum_pair_valid;
  logic [31:0] sum_word;
  logic [16:0] sum_pair;

  assign reading         = (state == REQ_READ || state == REQ_ANSWER || state == REQ_FETCH);
  assign mem_want        = (state == REQ_FETCH) && (requests_granted != extent_count);
  assign mem_extent      = extents[0];
  assign mem_rdata_ready = !rst && (state == REQ_FETCH) && (lasts_seen != extent_count);
  assign fetch_complete  = (lasts_seen == extent_count) && (requests_granted == extent_count) &&
                           !in_valid;

  // CHECKSUM STATE
  logic [3:0]  step;
  logic [19:0] ip_sum;
  logic [15:0] tcp_term, ip_term, tcp_term_q, ip_term_q;
  logic [16:0] tcp_fold;
  logic        fold_second;
  logic [15:0] tcp_checksum;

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
                             32'(request.conn) < 32'(CONNS);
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

      // One adder serves the payload sum and the header terms, which never overlap
      if (sum_pair_valid || (state == REQ_SUM && step != 4'd0))
        payload_sum <= payload_sum + 28'(sum_pair_valid ? sum_pair : 17'(tcp_term_q));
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
      extents <= read_rsp.extent;
    end else if (mem_grant) begin
      extents[0] <= extents[1];
      extents[1] <= extents[2];
    end

    if (read_answer) begin
      extent_count     <= read_rsp.count;
      shift            <= read_rsp.extent[0].offset[1:0];
      words_needed     <= 10'((12'(request.len) + 12'd3) >> 2);
      requests_granted <= '0;
      lasts_seen       <= '0;
      word_seen        <= 1'b0;
      words_out        <= '0;
      fetch_error      <= 1'b0;
    end else begin
      if (mem_grant) requests_granted <= requests_granted + 1'b1;
      if (mem_rdata_valid && mem_rdata_ready) begin
        word_seen <= 1'b1;
        if (mem_rdata.last) lasts_seen <= lasts_seen + 1'b1;
        if (mem_rdata.error) fetch_error <= 1'b1;
      end
      if (out_write) words_out <= words_out + 1'b1;
      // Fewer words than the segment needs is treated like a read error
      if (state == REQ_TAIL && words_out + 10'(!out_write) < words_needed) fetch_error <= 1'b1;
    end
  end

  // Realignment: buffer word k takes the SDRAM words k and k + 1. The last buffer word is
  // flushed from the final SDRAM word when the stream did not need one more.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid  <= 1'b0;
      out_write <= 1'b0;
    end else begin
      in_valid  <= mem_rdata_valid && mem_rdata_ready;
      out_write <= 1'b0;
      if (mem_rdata_valid && mem_rdata_ready) begin
        in_word  <= mem_rdata.data;
        in_first <= !word_seen;
      end
      if (in_valid) begin
        previous <= in_word;
        if (!in_first && words_out != words_needed) begin
          out_write <= 1'b1;
          out_word  <= from_memory(previous, in_word, shift);
        end
      end
      if (state == REQ_TAIL && words_out != words_needed) begin
        out_write <= 1'b1;
        out_word  <= from_memory(previous, 32'h0, shift);
      end
    end
  end

  assign buffer_write = out_write;
  assign write_buffer = buffer;
  assign write_data   = out_word;
  assign write_addr   = words_out[8:0];

  // Payload sum, last word masked
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_word_valid <= 1'b0;
      sum_pair_valid <= 1'b0;
    end else begin
      sum_word_valid <= out_write;
      sum_pair_valid <= sum_word_valid;
    end
    if (out_write)
      sum_word <= out_word & ((words_out == words_needed - 1'b1) ? tail_mask(payload_len[1:0]) :
                                                                   32'hFFFF_FFFF);
    if (sum_word_valid) sum_pair <= 17'(sum_word[31:16]) + 17'(sum_word[15:0]);
  end

  // SEGMENT CHECKSUMS
  // One 16-bit term a step. The IPv4 sum leaves out the identification, which the sender adds.
  logic [LEN_W-1:0] frame_len;
  logic [7:0]       tcp_flags;

  assign frame_len = (request.kind == TX_ACK) ? '0 : payload_len;
  assign tcp_flags = request.psh ? 8'h18 : 8'h10;

  always_comb begin
    ip_term = '0;
    case (step)
      4'd0:    tcp_term = tuple.local_ip[31:16];
      4'd1:    tcp_term = tuple.local_ip[15:0];
      4'd2:    tcp_term = tuple.remote_ip[31:16];
      4'd3:    tcp_term = tuple.remote_ip[15:0];
      4'd4:    tcp_term = 16'd6;
      4'd5:    tcp_term = 16'(frame_len) + 16'd20;
      4'd6:    tcp_term = tuple.local_port;
      4'd7:    tcp_term = tuple.remote_port;
      4'd8:    tcp_term = request.seq[31:16];
      4'd9:    tcp_term = request.seq[15:0];
      4'd10:   tcp_term = request.ack[31:16];
      4'd11:   tcp_term = request.ack[15:0];
      4'd12:   tcp_term = {8'h50, tcp_flags};
      4'd13:   tcp_term = request.window;
      default: tcp_term = '0;
    endcase
    if (step < 4'd4) ip_term = tcp_term;
    else if (step == 4'd4) ip_term = 16'(frame_len) + 16'd40;
  end

  always_ff @(posedge clk) begin
    if (state != REQ_SUM) begin
      step <= '0;
    end else begin
      step <= step + 1'b1;
      if (step == 4'd0) ip_sum <= 20'hC506;  // 0x4500 + 0x4000 + 0x4006
      else ip_sum <= ip_sum + 20'(ip_term_q);
    end
    tcp_term_q <= tcp_term;
    ip_term_q  <= ip_term;

    if (state != REQ_FOLD) begin
      fold_second <= 1'b0;
    end else begin
      fold_second <= 1'b1;
      if (!fold_second) tcp_fold <= 17'(payload_sum[15:0]) + 17'(payload_sum[27:16]);
      else tcp_checksum <= ~(tcp_fold[15:0] + 16'(tcp_fold[16]));
    end
  end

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
    job.tuple        = tuple;
    job.ack          = request.ack;
    job.window       = request.window;
    job.psh          = request.psh;
    job.payload_len  = frame_len;
    job.tcp_checksum = tcp_checksum;
    job.ip_partial   = ip_sum;
  end

  logic unused;
  assign unused = &{1'b0, info.mss};

endmodule
