// Frame sender: headers, payload from a buffer, raw frames and transmit completions.
module seg_send
  import toe_pkg::*;
  import seg_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic [47:0] station_mac,

  // WORK
  input  logic        header_write,
  input  logic [3:0]  header_addr,
  input  logic [31:0] header_data,
  input  logic       job_valid,
  output logic       job_ready,
  input  job_t       job,
  input  logic       raw_valid,
  output logic       raw_ready,
  input  raw_frame_t raw,

  // BUFFER READ, data two cycles after the address
  output logic [BUFFER_W-1:0] read_buffer,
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
  logic                header_phase, more_payload, pops_last, last_word;
  logic [15:0]         previous;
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

  logic [11:0] fetch_bytes;

  assign fetch_bytes = pick_raw ? raw.len : 12'(job.payload_len);
  assign fetch = (state == SEND_STREAM) && (fetched != words_fetch) &&
                 !add_small(used, {stage1 && stage2, stage1 ^ stage2})[3];
  assign read_buffer = buffer;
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

  // TCP HEADER WORDS
  logic [31:0] header_ram [16];
  logic [31:0] header_tcp;

  always_ff @(posedge clk) if (header_write) header_ram[header_addr] <= header_data;

  // Header word n (6 to 12) sits at address n mod 8 of its set
  assign header_tcp = header_ram[{current.identification[0], index[2:0]}];

  // OUTPUT WORD
  logic        needs_word, out_free, load;
  logic [31:0] header_word, next_word;

  assign needs_word    = is_raw || (!header_phase && more_payload);
  assign out_free      = !frame_valid || frame_ready;
  assign load          = (state == SEND_STREAM) && out_free && (!needs_word || fifo_valid);
  assign fifo_pop      = load && needs_word;

  // The word popped is the last one of the buffer once every fetch has landed in the FIFO
  assign pops_last = (fetched == words_fetch) && !stage1 && !stage2 && used == 4'd1;

  // A segment ends with its last pop when the last buffer word holds one or two payload bytes,
  // and otherwise one word later with the bytes left over
  assign last_word = is_raw ? pops_last :
                     !header_phase &&
                     (!more_payload || (pops_last && tail_bytes[1] == tail_bytes[0]));

  always_comb begin
    case (index)
      4'd0:    header_word = current.remote_mac[47:16];
      4'd1:    header_word = {current.remote_mac[15:0], station_mac[47:32]};
      4'd2:    header_word = station_mac[31:0];
      4'd3:    header_word = 32'h0800_4500;
      4'd4:    header_word = {total_length, current.identification};
      4'd5:    header_word = 32'h4000_4006;
      4'd6:    header_word = {~current.ip_sum, header_tcp[15:0]};
      4'd12:   header_word = {header_tcp[31:16], ~current.tcp_sum};
      default: header_word = header_tcp;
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
    end else begin
      if (load) begin
        frame_valid <= 1'b1;
        frame.data  <= next_word;
        frame.empty <= last_word ? {tail_bytes[1] ^ tail_bytes[0], tail_bytes[0]} : 2'd0;
        frame.last  <= last_word;
        frame.error <= 1'b0;
        if (header_phase) index <= index + 1'b1;
        if (index == 4'(HEADER_WORDS - 1)) header_phase <= 1'b0;
        if (needs_word) begin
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
            words_fetch  <= 10'((fetch_bytes + 12'd3) >> 2);
            more_payload <= 1'b1;
            header_phase <= 1'b0;
            prefer_raw   <= 1'b0;
            state        <= SEND_STREAM;
          end else if (pick_job) begin
            current      <= job;
            is_raw       <= 1'b0;
            buffer       <= job.buffer;
            tail_bytes   <= {!job.payload_len[1], job.payload_len[0]};  // 54 header bytes
            total_length <= 16'(job.payload_len) + 16'd40;
            words_fetch  <= 10'((fetch_bytes + 12'd3) >> 2);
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
  logic       done_full, done_write_ready;

  // The queue's write_ready comes through a subtraction, so a registered copy of its full state
  // drives the sequence and the buffer release instead
  always_ff @(posedge clk)
    if (rst) done_full <= 1'b0;
    else done_full <= !(tx_done_valid && tx_done_ready) &&
                      (done_full || (done_used == 5'd15 && state == SEND_DONE));

  assign done_space = !rst && !done_full;

  fifo_sync #(.WIDTH($bits(tx_done_t)), .DEPTH_LOG2(4)) u_done_fifo (
    .clk         (clk),
    .rst         (rst),
    .write_valid (state == SEND_DONE),
    .write_ready (done_write_ready),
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
  assign unused = &{1'b0, fifo_space, done_write_ready, current.frame, current.buffer,
                    current.payload_len};

endmodule
