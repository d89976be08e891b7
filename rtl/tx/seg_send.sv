// Frame sender: headers, payload from a buffer, raw frames and transmit completions.
module seg_send
  import toe_pkg::*;
  import seg_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic [47:0] station_mac,

  // WORK
  input  logic       job_valid,
  output logic       job_ready,
  input  job_t       job,
  input  logic       raw_valid,
  output logic       raw_ready,
  input  raw_frame_t raw,

  // BUFFER READ, data two cycles after the read
  output logic [BUFFER_W-1:0] read_buffer,
  output logic                buffer_read,
  output logic [8:0]          read_addr,
  input  logic [31:0]         read_data,

  // MAC TRANSMIT
  output logic  frame_valid,
  input  logic  frame_ready,
  output word_t frame,

  // COMPLETIONS
  output logic     tx_done_valid,
  input  logic     tx_done_ready,
  output tx_done_t tx_done,
  output logic                release_valid,
  output logic [BUFFER_W-1:0] release_buffer,

  // COUNTER EVENTS
  output logic segment_sent,
  output logic retransmit_sent,
  output logic raw_sent
);

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_STREAM,
    SEND_LAST,
    SEND_DONE
  } send_state_e;

  send_state_e         state;
  job_t                current;
  logic                is_raw, prefer_raw;
  logic [BUFFER_W-1:0] buffer;
  logic [1:0]          tail_bytes;  // bytes in the last word, 0 for four
  logic [15:0]         total_length;
  logic [9:0]          words_fetch, fetched;
  logic [3:0]          index;  // header word, only counted through the header
  logic [9:0]          words_left, pops_left;  // output words and buffer words still to go
  logic                header_phase, more_payload, pops_last, last_word;
  logic [15:0]         previous;
  logic [15:0]         identification;
  logic                pick_raw, pick_job;

  assign pick_raw  = raw_valid && (!job_valid || prefer_raw);
  assign pick_job  = job_valid && !pick_raw;
  assign raw_ready = !rst && (state == SEND_IDLE) && pick_raw;
  assign job_ready = !rst && (state == SEND_IDLE) && pick_job;

  // PREFETCH
  logic        fetch, stage1, stage2;
  logic [3:0]  used;
  logic        fifo_valid, fifo_pop, fifo_space;
  logic [31:0] fifo_word;

  assign fetch = (state == SEND_STREAM) && (fetched != words_fetch) &&
                 (5'(used) + 5'(stage1) + 5'(stage2) < 5'd8);
  assign read_buffer = buffer;
  assign buffer_read = fetch;
  assign read_addr   = fetched[8:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= fetch;
      stage2 <= stage1;
    end
  end

  fifo_sync #(.WIDTH(32), .DEPTH_LOG2(3)) u_fetch_fifo (
    .clk         (clk),
    .rst         (rst),
    .write_valid (stage2),
    .write_ready (fifo_space),
    .write_data  (read_data),
    .read_valid  (fifo_valid),
    .read_ready  (fifo_pop),
    .read_data   (fifo_word),
    .used        (used)
  );

  // IPV4 HEADER CHECKSUM
  // Ready three cycles after a job is taken, long before header word 6 can be formed
  logic [20:0] ip_sum;
  logic [16:0] ip_fold;
  logic [15:0] ip_checksum;

  always_ff @(posedge clk) begin
    ip_sum      <= 21'(current.ip_partial) + 21'(identification);
    ip_fold     <= 17'(ip_sum[15:0]) + 17'(ip_sum[20:16]);
    ip_checksum <= ~(ip_fold[15:0] + 16'(ip_fold[16]));
  end

  // OUTPUT WORD
  logic        needs_word, out_free, load;
  logic [31:0] header_word, next_word;
  logic [7:0]  tcp_flags;

  assign tcp_flags     = current.psh ? 8'h18 : 8'h10;
  assign needs_word    = is_raw || (!header_phase && more_payload);
  assign out_free      = !frame_valid || frame_ready;
  assign load          = (state == SEND_STREAM) && out_free && (!needs_word || fifo_valid);
  assign fifo_pop      = load && needs_word;

  always_comb begin
    case (index)
      4'd0:    header_word = current.remote_mac[47:16];
      4'd1:    header_word = {current.remote_mac[15:0], station_mac[47:32]};
      4'd2:    header_word = station_mac[31:0];
      4'd3:    header_word = 32'h0800_4500;
      4'd4:    header_word = {total_length, identification};
      4'd5:    header_word = 32'h4000_4006;
      4'd6:    header_word = {ip_checksum, current.tuple.local_ip[31:16]};
      4'd7:    header_word = {current.tuple.local_ip[15:0], current.tuple.remote_ip[31:16]};
      4'd8:    header_word = {current.tuple.remote_ip[15:0], current.tuple.local_port};
      4'd9:    header_word = {current.tuple.remote_port, current.done.seq[31:16]};
      4'd10:   header_word = {current.done.seq[15:0], current.ack[31:16]};
      4'd11:   header_word = {current.ack[15:0], 8'h50, tcp_flags};
      default: header_word = {current.window, current.tcp_checksum};
    endcase

    // Payload follows the 2-byte urgent pointer, so it runs two bytes behind the buffer words
    if (is_raw) next_word = fifo_word;
    else if (header_phase) next_word = header_word;
    else next_word = {previous, needs_word ? fifo_word[31:16] : 16'h0000};
  end

  // SEQUENCE
  logic finished, done_space;

  assign finished = (state == SEND_LAST) && out_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= SEND_IDLE;
      prefer_raw     <= 1'b0;
      frame_valid    <= 1'b0;
      identification <= '0;
    end else begin
      if (load) begin
        frame_valid <= 1'b1;
        frame.data  <= next_word;
        frame.empty <= last_word ? 2'(2'd0 - tail_bytes) : 2'd0;
        frame.last  <= last_word;
        frame.error <= 1'b0;
        if (header_phase) index <= index + 1'b1;
        words_left  <= words_left - 1'b1;
        last_word   <= (words_left == 10'd2);
        if (index == 4'(HEADER_WORDS - 1)) header_phase <= 1'b0;
        if (needs_word) begin
          pops_left <= pops_left - 1'b1;
          pops_last <= (pops_left == 10'd2);
          if (pops_last) more_payload <= 1'b0;
          previous  <= fifo_word[15:0];
        end
      end else if (frame_ready) begin
        frame_valid <= 1'b0;
      end

      if (fetch) fetched <= fetched + 1'b1;

      case (state)
        SEND_IDLE: begin
          index    <= '0;
          fetched  <= '0;
          previous <= '0;
          if (pick_raw) begin
            is_raw       <= 1'b1;
            buffer       <= raw.buffer;
            tail_bytes   <= raw.len[1:0];
            words_fetch  <= 10'((raw.len + 12'd3) >> 2);
            words_left   <= 10'((raw.len + 12'd3) >> 2);
            pops_left    <= 10'((raw.len + 12'd3) >> 2);
            last_word    <= (raw.len <= 12'd4);
            pops_last    <= (raw.len <= 12'd4);
            more_payload <= 1'b1;
            header_phase <= 1'b0;
            prefer_raw   <= 1'b0;
            state        <= SEND_STREAM;
          end else if (pick_job) begin
            current      <= job;
            is_raw       <= 1'b0;
            buffer       <= job.buffer;
            tail_bytes   <= 2'(job.payload_len[1:0] + 2'(HEADER_BYTES));
            total_length <= 16'(job.payload_len) + 16'd40;
            words_fetch  <= 10'((12'(job.payload_len) + 12'd3) >> 2);
            words_left   <= 10'((12'(job.payload_len) + 12'(HEADER_BYTES) + 12'd3) >> 2);
            pops_left    <= 10'((12'(job.payload_len) + 12'd3) >> 2);
            last_word    <= 1'b0;
            pops_last    <= (job.payload_len != '0) && (job.payload_len <= LEN_W'(4));
            more_payload <= (job.payload_len != '0);
            header_phase <= 1'b1;
            prefer_raw   <= 1'b1;
            if (job.frame) state <= SEND_STREAM;
            else state <= SEND_DONE;
          end
        end

        SEND_STREAM:
          if (load && last_word) state <= SEND_LAST;

        SEND_LAST:
          if (finished) begin
            if (!is_raw) identification <= identification + 1'b1;
            if (is_raw) state <= SEND_IDLE;
            else state <= SEND_DONE;
          end

        SEND_DONE:
          if (done_space) state <= SEND_IDLE;

        default: state <= SEND_IDLE;
      endcase
    end
  end

  // COMPLETIONS
  // tcp_control takes a completion only while it has room to queue further requests for this
  // port, so the sender must never wait for tx_done_ready. The queue holds as many completions as
  // tcp_control holds requests for one port.
  logic [4:0] done_used;

  fifo_sync #(.WIDTH($bits(tx_done_t)), .DEPTH_LOG2(4)) u_done_fifo (
    .clk         (clk),
    .rst         (rst),
    .write_valid (state == SEND_DONE),
    .write_ready (done_space),
    .write_data  (current.done),
    .read_valid  (tx_done_valid),
    .read_ready  (tx_done_ready),
    .read_data   (tx_done),
    .used        (done_used)
  );

  assign release_valid   = (finished && is_raw) ||
                           (state == SEND_DONE && done_space && current.free_buffer);
  assign release_buffer  = buffer;
  assign segment_sent    = finished && !is_raw;
  assign retransmit_sent = finished && !is_raw && current.done.kind == TX_RETRANSMIT;
  assign raw_sent        = finished && is_raw;

  logic unused;
  assign unused = &{1'b0, fifo_space, done_used, current.tuple.port, current.frame, current.buffer,
                    current.payload_len};

endmodule
