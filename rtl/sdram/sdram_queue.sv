// Core-domain half of an SDRAM channel: client intake, command queue and read return.
module sdram_queue
  import toe_pkg::*;
  import sdram_pkg::*;
#(
  parameter int QUEUE_LOG2 = 5,
  parameter int BUFFER_LOG2 = 9  // 64-bit write buffer entries per client
) (
  input  logic clk,
  input  logic rst,

  // CLIENTS
  input  logic       [1:0] req_valid,
  output logic       [1:0] req_ready,
  input  mem_req_t   [1:0] req,
  input  logic       [1:0] wdata_valid,
  output logic       [1:0] wdata_ready,
  input  logic       [1:0][31:0] wdata,
  output logic       [1:0] rdata_valid,
  input  logic       [1:0] rdata_ready,
  output mem_rdata_t [1:0] rdata,

  // CONTROL
  input  logic mem_up,         // mem half initialized
  input  logic mem_restart,    // mem half in reset
  input  logic read_hold,      // refresh outage not yet acknowledged
  input  logic poison_queued,  // every queued read completes with error
  input  logic retire_hold,    // no retire and no read word in this cycle

  // CORE TO MEM
  output logic        down_valid,
  input  logic        down_ready,
  output down_entry_t down_entry,

  // MEM TO CORE
  input  logic      up_valid,
  output logic      up_ready,
  input  up_entry_t up_entry,

  // STATUS
  output logic [QUEUE_LOG2:0] queue_used,
  output logic                read_retired,
  output logic                write_retired,
  output logic                error_retired
);

  localparam int QUEUE_DEPTH  = 1 << QUEUE_LOG2;
  localparam int BUFFER_DEPTH = 1 << BUFFER_LOG2;

  typedef struct packed {
    logic     client;
    mem_req_t req;
  } queued_t;

  logic [1:0]                  push;
  logic [1:0][BUFFER_LOG2:0]   fill_ptr, fetch_ptr, retire_data_ptr;
  logic [1:0]                  buffer_read;
  logic [1:0][63:0]            buffer_rdata;
  logic                        fetch_client;
  logic [BUFFER_LOG2:0]        fetch_left;
  logic                        fetch;

  // CLIENT INTAKE
  // A write enters the queue only when its last data word is buffered, so the
  // mem half never waits on a client and a rewind can send the data again.
  logic     [1:0]       pending_valid;
  mem_req_t [1:0]       pending;
  logic     [1:0][9:0]  words_left;
  logic     [1:0]       half;
  logic     [1:0][31:0] high_word;
  logic     [1:0]       push_ready;
  logic     [1:0]       late_write;  // odd last word, written from high_word a cycle later

  for (genvar c = 0; c < 2; c++) begin : g_client
    logic        buffer_space, word_taken, buffer_write;
    logic [63:0] buffer_wdata;

    assign buffer_space = fill_ptr[c] != {~retire_data_ptr[c][BUFFER_LOG2],
                                          retire_data_ptr[c][BUFFER_LOG2-1:0]};
    assign req_ready[c] = !rst && !pending_valid[c];
    assign wdata_ready[c] = !rst && pending_valid[c] && pending[c].write && words_left[c] != '0
                            && (half[c] || buffer_space);
    assign push_ready[c] = pending_valid[c] && (!pending[c].write || words_left[c] == '0);

    // An odd write ends with an entry written a cycle after its last word, from high_word,
    // so the entry needs no multiplexer. Its low half is never read. The write may enter
    // the queue in that cycle, because its data is fetched three cycles later at the
    // earliest.
    assign word_taken   = wdata_valid[c] && wdata_ready[c];
    assign buffer_write = (word_taken && half[c]) || late_write[c];
    assign buffer_wdata = {high_word[c], wdata[c]};

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        pending_valid[c] <= 1'b0;
        pending[c]       <= '0;
        words_left[c]    <= '0;
        half[c]          <= 1'b0;
        high_word[c]     <= '0;
        fill_ptr[c]      <= '0;
        late_write[c]    <= 1'b0;
      end else begin
        late_write[c] <= word_taken && !half[c] && words_left[c] == 10'd1;

        if (req_valid[c] && req_ready[c]) begin
          pending_valid[c] <= 1'b1;
          pending[c]       <= req[c];
          words_left[c]    <= req[c].write ? req[c].words : '0;
          half[c]          <= 1'b0;
        end

        if (word_taken) begin
          words_left[c] <= words_left[c] - 1'b1;
          high_word[c]  <= wdata[c];
          half[c]       <= !half[c] && words_left[c] != 10'd1;
        end

        if (buffer_write) fill_ptr[c] <= fill_ptr[c] + 1'b1;

        if (push[c]) pending_valid[c] <= 1'b0;
      end

    // The write port is registered once more, so the client's handshake and the fill pointer
    // are not placed by the block RAM. A write is fetched no earlier than two cycles after
    // the buffer write that completes it: the command enters the queue in that cycle at the
    // earliest, is issued a cycle later and fetched in the cycle after, so the late write
    // still lands a cycle before the read of its address.
    logic                   stage_write;
    logic [BUFFER_LOG2-1:0] stage_addr;
    logic [63:0]            stage_wdata;

    always_ff @(posedge clk or posedge rst)
      if (rst) stage_write <= 1'b0;
      else stage_write <= buffer_write;

    always_ff @(posedge clk) begin
      stage_addr  <= fill_ptr[c][BUFFER_LOG2-1:0];
      stage_wdata <= buffer_wdata;
    end

    ram_sdp #(.WIDTH(64), .DEPTH(BUFFER_DEPTH)) u_buffer (
      .clk(clk),
      .write(stage_write),
      .write_addr(stage_addr),
      .write_data(stage_wdata),
      .read(buffer_read[c]),
      .read_addr(fetch_ptr[c][BUFFER_LOG2-1:0]),
      .read_data(buffer_rdata[c])
    );

    assign buffer_read[c] = fetch && fetch_client == c;
  end

  // QUEUE
  queued_t             issue_array [QUEUE_DEPTH];
  logic [QUEUE_LOG2:0] tail, issue_ptr, retire_ptr, retire_next;  // retire_next is retire_ptr + 1
  logic                last_push, push_client, push_any;

  assign queue_used = tail - retire_ptr;

  always_comb begin
    push_client = push_ready[1] && (!push_ready[0] || !last_push);
    push_any    = (push_ready != '0) && tail != {~retire_ptr[QUEUE_LOG2], retire_ptr[QUEUE_LOG2-1:0]};
    push[0]     = push_any && !push_client;
    push[1]     = push_any && push_client;
  end

  always_ff @(posedge clk)
    if (push_any)
      issue_array[tail[QUEUE_LOG2-1:0]] <= '{client: push_client, req: pending[push_client]};

  // ISSUE
  // Reads queued ahead of poison_end complete with error words. The boundary
  // never falls behind the oldest command.
  queued_t             issue_entry;
  logic [QUEUE_LOG2:0] issue_offset, poison_end, poison_ahead;
  logic                issue_poison, issue_ready, header_taken, out_valid;
  logic                retire;  // the oldest command completes
  mem_cmd_t            header;

  // The issue pointer lies in the poisoned stretch when poison_end is 1 to QUEUE_DEPTH
  // commands ahead of it
  function automatic logic ahead(input logic [QUEUE_LOG2:0] distance);
    return distance != '0 && (!distance[QUEUE_LOG2] || distance[QUEUE_LOG2-1:0] == '0);
  endfunction

  // The same for the command after the issue pointer, ahead(distance - 1)
  function automatic logic ahead_of_next(input logic [QUEUE_LOG2:0] distance);
    return (!distance[QUEUE_LOG2] && distance[QUEUE_LOG2-1:1] != '0)
           || distance[QUEUE_LOG2:1] == {1'b1, {(QUEUE_LOG2 - 1){1'b0}}};
  endfunction

  // POISON WINDOW
  // Whether the issue pointer is in the poisoned stretch is registered, because the
  // distance takes a carry chain and issue_ready feeds the carry chains of the crossing
  // FIFO. The next value follows the pointer updates below case by case, from distances
  // that depend on registers only, so the late signals only choose among them. When
  // poison_end moves to the tail, the issue pointer is at most QUEUE_DEPTH behind it, so
  // equality tests give the distance checks.
  logic [QUEUE_LOG2:0] poison_span, issue_step;
  logic                poison_at_oldest, in_poison, in_poison_next;

  assign poison_span      = poison_end - retire_ptr;
  assign poison_at_oldest = retire && poison_end == retire_ptr;
  assign issue_step       = issue_ptr + 1'b1;

  always_comb
    if (mem_restart) begin
      if (poison_queued) in_poison_next = tail != retire_ptr;
      else if (issue_offset > poison_span) in_poison_next = issue_ptr != retire_ptr;
      else if (poison_at_oldest) in_poison_next = 1'b1;
      else in_poison_next = ahead(poison_span);
    end else if (poison_queued) begin
      in_poison_next = tail != issue_ptr && !(header_taken && tail == issue_step);
    end else if (poison_at_oldest) begin
      // poison_end moves to retire_next, one past poison_ahead
      in_poison_next = header_taken ? ahead(poison_ahead) : !poison_ahead[QUEUE_LOG2];
    end else begin
      in_poison_next = header_taken ? ahead_of_next(poison_ahead) : ahead(poison_ahead);
    end

  // The check sits under the reset, as the registers may hold anything before the first
  // clock edge in reset
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      in_poison <= 1'b0;
    end else begin
`ifndef SYNTHESIS
      assert (in_poison == ahead(poison_ahead)) else $error("sdram_queue poison window");
`endif
      in_poison <= in_poison_next;
    end

  always_comb begin
    issue_entry  = issue_array[issue_ptr[QUEUE_LOG2-1:0]];
    issue_offset = issue_ptr - retire_ptr;
    poison_ahead = poison_end - issue_ptr;
    issue_poison = !issue_entry.req.write && in_poison;
    issue_ready  = issue_ptr != tail && mem_up && !mem_restart && fetch_left == '0 && !out_valid
                   && (issue_entry.req.write || issue_poison || !read_hold);

    header          = '0;
    header.poison   = issue_poison;
    header.client   = issue_entry.client;
    header.write    = issue_entry.req.write;
    header.addr     = issue_entry.req.addr;
    header.words    = issue_entry.req.words;
    header.first_be = issue_entry.req.first_be;
    header.last_be  = issue_entry.req.last_be;

    fetch        = fetch_left != '0 && (!out_valid || down_ready);
    header_taken = issue_ready && down_ready;

    down_valid = out_valid || issue_ready;
    if (out_valid) down_entry = '{header: 1'b0, payload: buffer_rdata[fetch_client]};
    else down_entry = '{header: 1'b1, payload: 64'(header)};
  end

  // RETURN
  // A read caught by a mem reset is served again from its first word, and the words
  // that the client already has are dropped. Entries come back in queue order and carry
  // their client.
  logic       sel, done, data_move, entry_end, word_last, word_drop, read_retire, write_retire;
  logic [1:0] out_free;
  logic [9:0] handed_words, drop_words;  // drop_words are already with the client

  always_comb begin
    out_free     = ~rdata_valid | rdata_ready;
    done         = !up_entry.pair && !up_entry.last;
    word_drop    = drop_words != '0;
    data_move    = up_valid && !done && (word_drop || out_free[up_entry.client]) && !retire_hold;
    entry_end    = !up_entry.pair || sel;
    word_last    = up_entry.last && entry_end;
    write_retire = up_valid && done && !retire_hold;
    up_ready     = write_retire || (data_move && entry_end);
    read_retire  = data_move && word_last;
    retire       = read_retire || write_retire;
  end

  assign read_retired  = read_retire && !up_entry.error;
  assign error_retired = read_retire && up_entry.error;
  assign write_retired = write_retire;

  // POINTERS
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tail            <= '0;
      issue_ptr       <= '0;
      retire_ptr      <= '0;
      retire_next     <= (QUEUE_LOG2 + 1)'(1);
      last_push       <= 1'b0;
      fetch_client    <= 1'b0;
      fetch_left      <= '0;
      fetch_ptr       <= '0;
      retire_data_ptr <= '0;
      out_valid       <= 1'b0;
      poison_end      <= '0;
      handed_words    <= '0;
      drop_words      <= '0;
      sel             <= 1'b0;
      rdata_valid     <= '0;
      rdata           <= '0;
    end else begin
      if (poison_queued)
        poison_end <= tail;
      else if (mem_restart && issue_offset > poison_span)
        poison_end <= issue_ptr;
      else if (poison_at_oldest)
        poison_end <= retire_next;

      if (push_any) begin
        tail      <= tail + 1'b1;
        last_push <= push_client;
      end

      // Rewind to the oldest command after a mem reset
      if (mem_restart) begin
        issue_ptr      <= retire_ptr;
        fetch_left     <= '0;
        out_valid      <= 1'b0;
        fetch_ptr      <= retire_data_ptr;
        sel            <= 1'b0;
        drop_words     <= handed_words;
      end else begin
        if (header_taken) begin
          issue_ptr <= issue_step;
          if (issue_entry.req.write) begin
            fetch_left   <= (BUFFER_LOG2 + 1)'((issue_entry.req.words + 10'd1) >> 1);
            fetch_client <= issue_entry.client;
          end
        end

        if (fetch) begin
          fetch_left              <= fetch_left - 1'b1;
          fetch_ptr[fetch_client] <= fetch_ptr[fetch_client] + 1'b1;
        end
        out_valid <= fetch || (out_valid && !down_ready);

        if (data_move) sel <= !entry_end;
      end

      // Client outputs
      for (int c = 0; c < 2; c++)
        if (rdata_valid[c] && rdata_ready[c]) rdata_valid[c] <= 1'b0;

      if (data_move && !word_drop) begin
        rdata_valid[up_entry.client] <= 1'b1;
        rdata[up_entry.client]       <= '{data:  sel ? up_entry.data[31:0] : up_entry.data[63:32],
                                          last:  word_last,
                                          error: up_entry.error};
      end

      if (data_move && !mem_restart) begin
        if (word_last) begin
          handed_words <= '0;
          drop_words   <= '0;
        end else if (word_drop) begin
          drop_words <= drop_words - 1'b1;
        end else begin
          handed_words <= handed_words + 1'b1;
        end
      end

      if (write_retire)
        retire_data_ptr[up_entry.client] <= retire_data_ptr[up_entry.client]
                                            + (BUFFER_LOG2 + 1)'((up_entry.data[9:0] + 10'd1) >> 1);

      // The next pointer is kept ready, because retire settles late in the cycle
      if (retire) begin
        retire_ptr  <= retire_next;
        retire_next <= retire_next + 1'b1;
      end
    end

endmodule
