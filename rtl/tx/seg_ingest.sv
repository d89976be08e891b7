// Host payload intake: buffer fill, append to the chain, SDRAM write and store event.
module seg_ingest
  import toe_pkg::*;
  import seg_pkg::*;
#(
  parameter int VARIANT = 0
) (
  input  logic clk,
  input  logic rst,

  // HOST PAYLOAD
  input  logic  payload_valid,
  output logic  payload_ready,
  input  word_t payload,

  // BUFFER POOL
  output logic                alloc_want,
  input  logic                alloc_grant,
  input  logic [BUFFER_W-1:0] alloc_buffer,
  output logic [BUFFERS-1:0]  release_mask,

  // BUFFER WRITE
  output logic                buffer_write,
  output logic [BUFFER_W-1:0] write_buffer,
  output logic [8:0]          write_addr,
  output logic [31:0]         write_data,

  // BUFFER READ, data two cycles after the address
  output logic                reading,
  output logic [BUFFER_W-1:0] read_buffer,
  output logic [8:0]          read_addr,
  input  logic [31:0]         read_data,

  // CONNECTION CONSTANTS
  output logic              info_want,
  output logic [CONN_W-1:0] info_conn,
  input  logic              info_done,
  input  conn_info_t        info,

  // PAGE ALLOCATOR
  output logic        append_valid,
  input  logic        append_ready,
  output append_req_t append_req,
  input  logic        append_rsp_valid,
  input  alloc_rsp_t  append_rsp,

  // SDRAM WRITES
  input  logic        hold_writes,  // a read is on its way, start no frame
  output logic        mem_want,
  output extent_t     mem_extent,   // the builder forms the command
  input  logic        mem_grant,
  input  logic        mem_accepted,
  input  logic [9:0]  mem_accepted_words,
  output logic        mem_wdata_valid,
  input  logic        mem_wdata_ready,
  output logic [31:0] mem_wdata,

  // STORE EVENT
  output logic         store_valid,
  input  logic         store_ready,
  output store_event_t store,

  // FRAMES FOR THE REQUEST AND SEND STAGES
  output logic        held_valid,
  input  logic        held_ready,
  output held_frame_t held,
  output logic        raw_valid,
  input  logic        raw_ready,
  output raw_frame_t  raw,

  // COUNTER EVENTS
  output logic [1:0] stale_drops,
  output logic       bad_drop,
  output logic       store_refused
);

  localparam int CONN_BITS = variant_conn_bits(VARIANT);

  // FILL
  typedef enum logic [2:0] {
    FILL_IDLE,
    FILL_HEADER0,
    FILL_HEADER1,
    FILL_DATA,
    FILL_CHECK,
    FILL_HAND
  } fill_state_e;

  fill_state_e         fill_state;
  logic [BUFFER_W-1:0] fill_buffer;
  logic [CONN_W-1:0]   fill_conn;
  logic                fill_conn_known;
  logic [GEN_W-1:0]    fill_gen;
  logic                fill_raw, fill_last;
  logic [31:0]         fill_seq;
  logic [9:0]          fill_words;
  logic [11:0]         fill_bytes;
  logic                fill_overflow, fill_error;
  logic                word_accept;

  // Payload sum pipeline
  logic                sum_word_valid, sum_pair_valid;
  logic [31:0]         sum_word;
  logic [16:0]         sum_pair;
  logic [SUM_W-1:0]    fill_sum;

  logic                commit_take;
  logic                fill_bad, fill_stale, fill_long;

  assign payload_ready = !rst && (fill_state == FILL_HEADER0 || fill_state == FILL_HEADER1 ||
                                  fill_state == FILL_DATA);
  assign word_accept   = payload_valid && payload_ready;
  assign alloc_want    = (fill_state == FILL_IDLE);

  assign fill_bad   = fill_error || fill_overflow || (!fill_raw && fill_long);
  assign fill_stale = !fill_raw && !fill_conn_known;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_state     <= FILL_IDLE;
      buffer_write   <= 1'b0;
      sum_word_valid <= 1'b0;
      sum_pair_valid <= 1'b0;
    end else begin
      buffer_write   <= 1'b0;
      sum_word_valid <= 1'b0;

      case (fill_state)
        FILL_IDLE:
          if (alloc_grant) begin
            fill_buffer <= alloc_buffer;
            fill_state  <= FILL_HEADER0;
          end

        FILL_HEADER0:
          if (word_accept) begin
            fill_conn       <= CONN_W'(payload.data[31:16]);
            fill_conn_known <= (payload.data[31:16] >> CONN_BITS) == 16'd0;
            fill_gen        <= payload.data[15:8];
            fill_raw        <= payload.data[1];
            fill_last       <= payload.data[0];
            fill_words      <= '0;
            fill_overflow   <= 1'b0;
            fill_sum        <= '0;
            // A frame must carry at least one data byte after its header
            fill_error      <= payload.last;
            if (payload.last) fill_state <= FILL_CHECK;
            else fill_state <= FILL_HEADER1;
          end

        FILL_HEADER1:
          if (word_accept) begin
            fill_seq     <= payload.data;
            fill_error   <= payload.last;
            if (payload.last) fill_state <= FILL_CHECK;
            else fill_state <= FILL_DATA;
          end

        FILL_DATA:
          if (word_accept) begin
            if (fill_words == 10'(BUFFER_WORDS)) begin
              fill_overflow <= 1'b1;
            end else begin
              buffer_write <= 1'b1;
              write_addr   <= fill_words[8:0];
              write_data   <= payload.data;
              fill_words   <= fill_words + 1'b1;
            end
            sum_word_valid <= 1'b1;
            sum_word       <= payload.data &
                              (payload.last ? tail_mask(2'(2'd0 - payload.empty)) : 32'hFFFF_FFFF);
            if (payload.error) fill_error <= 1'b1;
            if (payload.last) begin
              fill_bytes <= 12'({fill_words, 2'b00}) + 12'(3'd4 - 3'(payload.empty));
              fill_state <= FILL_CHECK;
            end
          end

        FILL_CHECK:
          if (sum_word_valid || sum_pair_valid) fill_state <= FILL_CHECK;
          else if (fill_bad || fill_stale) fill_state <= FILL_IDLE;
          else fill_state <= FILL_HAND;

        FILL_HAND:
          if (fill_raw ? raw_ready : commit_take) fill_state <= FILL_IDLE;

        default: fill_state <= FILL_IDLE;
      endcase

      // Registered for timing. The verdict comes at least two cycles after the last data word,
      // and a frame without data words is bad anyway.
      fill_long <= greater(fill_bytes, 12'(MAX_PAYLOAD));

      // Sum of 16-bit halves, folded later
      sum_pair_valid <= sum_word_valid;
      if (sum_word_valid) sum_pair <= 17'(sum_word[31:16]) + 17'(sum_word[15:0]);
      if (sum_pair_valid) fill_sum <= fill_sum + SUM_W'(sum_pair);
    end
  end

  assign write_buffer = fill_buffer;

  // Drops free the buffer
  logic fill_drop;

  assign fill_drop = (fill_state == FILL_CHECK) && !sum_word_valid && !sum_pair_valid &&
                     (fill_bad || fill_stale);
  assign bad_drop  = fill_drop && fill_bad;

  assign raw_valid  = (fill_state == FILL_HAND) && fill_raw;
  assign raw.buffer = fill_buffer;
  assign raw.len    = fill_bytes;

  // COMMIT
  typedef enum logic [2:0] {
    COMMIT_IDLE,
    COMMIT_INFO,
    COMMIT_APPEND,
    COMMIT_ANSWER,
    COMMIT_WRITE,
    COMMIT_STORE
  } commit_state_e;

  commit_state_e       commit_state;
  logic [BUFFER_W-1:0] commit_buffer;
  logic [CONN_W-1:0]   commit_conn;
  logic [GEN_W-1:0]    commit_gen;
  logic [31:0]         commit_seq;
  logic [LEN_W-1:0]    commit_len;
  logic                commit_last;
  logic [SUM_W-1:0]    commit_sum;
  alloc_status_e       commit_status;

  localparam int EXTENTS = variant_extents(VARIANT);

  extent_t [EXTENTS-1:0] extents;  // the allocator never returns more for this page size
  logic [1:0]          extent_count;
  logic [1:0]          requests_granted, requests_accepted;
  logic [1:0]          shift;
  logic [9:0]          words_total, words_released, words_sent, words_read;
  logic                write_finished;
  logic                commit_current, commit_stale, append_answer;
  logic                held_space;
  logic [2:0]          held_used;
  held_frame_t         held_entry;

  assign commit_take    = (fill_state == FILL_HAND) && !fill_raw && (commit_state == COMMIT_IDLE);
  assign info_want      = (commit_state == COMMIT_INFO);
  assign info_conn      = commit_conn;
  assign commit_current = info.valid && info.gen == commit_gen;
  assign commit_stale   = info_done && !commit_current;
  assign stale_drops    = {fill_drop && !fill_bad && fill_stale && commit_stale,
                           (fill_drop && !fill_bad && fill_stale) != commit_stale};

  always_comb begin
    release_mask = '0;
    if (fill_drop) release_mask[fill_buffer] = 1'b1;
    if (commit_stale) release_mask[commit_buffer] = 1'b1;
  end

  assign append_valid   = (commit_state == COMMIT_APPEND);
  assign append_req.conn = commit_conn;
  assign append_req.gen  = commit_gen;
  assign append_req.seq  = commit_seq;
  assign append_req.len  = commit_len;
  assign store_valid    = (commit_state == COMMIT_STORE) && held_space;
  assign store.conn     = commit_conn;
  assign store.gen      = commit_gen;
  assign store.seq      = commit_seq;
  assign store.len      = commit_len;
  assign store.last     = commit_last;
  assign store.status   = commit_status;
  assign append_answer  = append_rsp_valid &&
                          (commit_state == COMMIT_APPEND || commit_state == COMMIT_ANSWER);
  assign store_refused  = append_answer && append_rsp.status != ALLOC_OK;
  assign write_finished = (requests_accepted == extent_count) && (words_sent == words_total);

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_state <= COMMIT_IDLE;
    end else begin
      case (commit_state)
        COMMIT_IDLE:
          if (commit_take) begin
            commit_buffer <= fill_buffer;
            commit_conn   <= fill_conn;
            commit_gen    <= fill_gen;
            commit_seq    <= fill_seq;
            commit_len    <= LEN_W'(fill_bytes);
            commit_last   <= fill_last;
            commit_sum    <= fill_sum;
            commit_state  <= COMMIT_INFO;
          end

        // Checked here rather than during the fill, so that the window in which the slot could
        // pass to a new flow before the append is a few cycles and not a whole frame write
        COMMIT_INFO:
          if (info_done && commit_current) commit_state <= COMMIT_APPEND;
          else if (info_done) commit_state <= COMMIT_IDLE;

        // The allocator may answer in the cycle it takes the append
        COMMIT_APPEND, COMMIT_ANSWER:
          if (append_answer) begin
            commit_status <= append_rsp.status;
            extent_count  <= (append_rsp.status == ALLOC_OK) ? append_rsp.count : 2'd0;
            // Extents follow the page cuts, so one lane shift holds for the whole frame
            shift         <= append_rsp.extent[0].offset[1:0];
            words_total   <= (append_rsp.status != ALLOC_OK) ? 10'd0 :
                             10'((13'(append_rsp.extent[0].offset[1:0]) + 13'(commit_len) + 13'd3) >> 2);
            commit_state  <= COMMIT_WRITE;
          end else if (append_ready) begin
            commit_state  <= COMMIT_ANSWER;
          end

        COMMIT_WRITE:
          if (write_finished) commit_state <= COMMIT_STORE;

        COMMIT_STORE:
          if (store_valid && store_ready) commit_state <= COMMIT_IDLE;

        default: commit_state <= COMMIT_IDLE;
      endcase
    end
  end

  // Write commands, in extent order
  assign mem_want    = (commit_state == COMMIT_WRITE) && (requests_granted != extent_count) &&
                       !(hold_writes && requests_granted == '0);
  assign mem_extent = extents[0];

  always_ff @(posedge clk) begin
    if (append_answer) begin
      extents <= append_rsp.extent[EXTENTS-1:0];
    end else if (mem_grant) begin
      for (int i = 0; i < EXTENTS - 1; i++) extents[i] <= extents[i + 1];
    end

    if (rst || append_answer) begin
      requests_granted  <= '0;
      requests_accepted <= '0;
      words_released    <= '0;
    end else begin
      if (mem_grant) requests_granted <= requests_granted + 1'b1;
      if (mem_accepted) begin
        requests_accepted <= requests_accepted + 1'b1;
        words_released    <= words_released + mem_accepted_words;
      end
    end
  end

  // Write data pump
  // Buffer words are read ahead into a small FIFO. A word goes to the channel only once the
  // command that covers it has been accepted, so a channel that wants the command first never
  // sees data without one.
  logic        pump_read, pump_stage1, pump_stage2, pump_stage3;
  logic [31:0] pump_word, pump_previous;
  logic [1:0]  pump_pending;
  logic        pump_fifo_ready, pump_fifo_valid;
  logic [3:0]  pump_used;
  logic [31:0] pump_aligned;

  assign pump_pending = {(pump_stage1 && pump_stage2) ||
                         (pump_stage3 && (pump_stage1 || pump_stage2)),
                         pump_stage1 ^ pump_stage2 ^ pump_stage3};
  assign pump_read    = (commit_state == COMMIT_WRITE) && (words_read != words_total) &&
                        !add_small(pump_used, pump_pending)[3];
  assign reading      = (commit_state == COMMIT_WRITE);
  assign read_buffer  = commit_buffer;
  assign read_addr    = words_read[8:0];
  assign pump_aligned = to_memory(pump_previous, pump_word, shift);

  always_ff @(posedge clk) begin
    if (rst) begin
      pump_stage1 <= 1'b0;
      pump_stage2 <= 1'b0;
      pump_stage3 <= 1'b0;
    end else begin
      pump_stage1 <= pump_read;
      pump_stage2 <= pump_stage1;
      pump_stage3 <= pump_stage2;
    end
    if (append_answer) words_read <= '0;
    else if (pump_read) words_read <= words_read + 1'b1;
    if (pump_stage2) pump_word <= read_data;
    if (pump_stage3) pump_previous <= pump_word;
  end

  fifo_sync #(.WIDTH(32), .DEPTH_LOG2(3)) u_pump_fifo (
    .clk         (clk),
    .rst         (rst),
    .write_valid (pump_stage3),
    .write_ready (pump_fifo_ready),
    .write_data  (pump_aligned),
    .read_valid  (pump_fifo_valid),
    .read_ready  (mem_wdata_valid && mem_wdata_ready),
    .read_data   (mem_wdata),
    .used        (pump_used)
  );

  assign mem_wdata_valid = pump_fifo_valid && (words_sent != words_released);

  always_ff @(posedge clk)
    if (rst || append_answer) words_sent <= '0;
    else if (mem_wdata_valid && mem_wdata_ready) words_sent <= words_sent + 1'b1;

  // HELD FRAMES
  // Room for every ingest buffer, so a store event never waits on this queue
  assign held_entry.buffer = commit_buffer;
  assign held_entry.conn   = commit_conn;
  assign held_entry.gen    = commit_gen;
  assign held_entry.seq    = commit_seq;
  assign held_entry.len    = commit_len;
  assign held_entry.stored = (commit_status == ALLOC_OK);
  assign held_entry.sum    = commit_sum;

  fifo_sync #(.WIDTH($bits(held_frame_t)), .DEPTH_LOG2(2)) u_held_fifo (
    .clk         (clk),
    .rst         (rst),
    .write_valid (store_valid && store_ready),
    .write_ready (held_space),
    .write_data  (held_entry),
    .read_valid  (held_valid),
    .read_ready  (held_ready),
    .read_data   (held),
    .used        (held_used)
  );

  logic unused;
  assign unused = &{1'b0, held_used, pump_fifo_ready, info.tuple, info.remote_mac, info.mss,
                    append_rsp.slot};

endmodule
