// Outbound link layer from the channel buffers to the wire words.
module link_tx
  import toe_pkg::*;
  import link_pkg::*;
(
  input  logic clk,        // ltx
  input  logic rst,        // cold reset only, a retrain keeps this state
  input  logic rst_gearing,

  // RECEIVER STATUS, synchronized
  input  logic rx_locked,
  input  logic peer_training,
  input  logic peer_ready,
  input  link_state_t state,

  // OUTBOUND CHANNELS
  input  logic  [PORTS-1:0] recv_valid,
  output logic  [PORTS-1:0] recv_ready,
  input  word_t [PORTS-1:0] recv,
  input  logic  [PORTS-1:0] recv_length_valid,
  output logic  [PORTS-1:0] recv_length_ready,
  input  recv_length_t [PORTS-1:0] recv_length,
  input  logic    notice_valid,
  output logic    notice_ready,
  input  notice_t notice,
  input  logic    cpl_valid,
  output logic    cpl_ready,
  input  cpl_t    cpl,

  output logic [47:0]  tx_word,
  output logic         operating,
  output tx_counters_t counters
);

  localparam int REPLAY_WORDS = 1 << REPLAY_LOG2;
  localparam int FRAME_SLOTS  = 1 << FRAMES_LOG2;

  // TRAINING PATTERN
  logic [6:0] ready_sent;

  always_ff @(posedge clk or posedge rst_gearing)
    if (rst_gearing) begin
      operating  <= 1'b0;
      ready_sent <= '0;
    end else if (!rx_locked || peer_training) begin
      operating  <= 1'b0;
      ready_sent <= '0;
    end else if (!operating) begin
      if (ready_sent != 7'(READY_COUNT)) ready_sent <= 7'(step(16'(ready_sent)));
      else if (peer_ready) operating <= 1'b1;
    end

  // LINK STATE
  logic [SEQ_W-1:0]     next_seq, oldest_seq, send_seq;
  logic [SEQ_W-1:0]     assign_seq;  // next frame to take a sequence number, ahead of next_seq
  logic [SEQ_W-1:0]     fresh_seq;  // first frame never sent
  logic [SESSION_W-1:0] session_seen;
  logic [SEQ_W-1:0]     peer_ack_seen;
  logic [REQUEST_W-1:0] peer_replays_seen;
  logic [VCS-1:0][CREDIT_W-1:0] used;
  logic [CREDIT_W-1:0]          used_after;  // used count of the loaded frame's channel after it
  logic [REPLAY_LOG2-1:0] write_ptr;
  logic [REPLAY_LOG2-1:0] frame_start [FRAME_SLOTS];
  logic [8:0]             frame_words [FRAME_SLOTS];
  logic new_session, new_session_q;
  // Counter events, registered twice and counted two cycles later, so the sender's
  // decisions do not reach the counters, which lie towards the core side
  logic count_replay, count_frame_out, count_replay_q, count_frame_out_q;

  // Registered, so a new session is seen a cycle late and may be handled twice, which is
  // harmless because its handling only clears state
  always_ff @(posedge clk or posedge rst)
    if (rst) new_session <= 1'b0;
    else new_session <= state.session != session_seen;

  // REPLAY BUFFER SPACE
  // With nothing outstanding the held words start at the frame being assembled, or at the
  // last one assembled, which is never less than the true figure. Releases reach the room
  // late, which only understates it.
  logic [REPLAY_LOG2-1:0] sending_start, oldest_start, start_ptr;
  logic [REPLAY_LOG2-1:0] reserve_ptr;  // end of the room charged to the frame being assembled
  logic [REPLAY_LOG2-1:0] sending_held, oldest_held;  // words from each start to the write pointer
  logic [REPLAY_LOG2-1:0] room;  // 1,023 less the held words
  logic                   in_frame, sending_counts;
  logic                   oldest_current;  // oldest_seq equals next_seq, nothing is held

  // A frame still on the wire keeps its words even when it has been acknowledged. The two
  // distances are registered before they are compared, and the room is the complement of
  // the larger one. They are taken to the end of the assembling frame's whole charge rather
  // than to the write pointer, because the next frame is picked before this one is written.
  always_ff @(posedge clk) begin
    oldest_start   <= oldest_current ? start_ptr : frame_start[oldest_seq[FRAMES_LOG2-1:0]];
    sending_held   <= reserve_ptr - sending_start;
    oldest_held    <= reserve_ptr - oldest_start;
    sending_counts <= in_frame;
    room           <= ~((sending_counts && sending_held > oldest_held) ? sending_held : oldest_held);
  end

  // PICKER
  // The next frame is picked, loaded and its header prepared while the assembler still
  // writes the current one
  typedef enum logic [2:0] {
    SETTLE,
    PICK,
    LOAD,
    PREPARE,
    HELD
  } pick_e;

  pick_e                picker;
  logic [2:0]           load_vc, rr;
  logic [PORTS-1:0]     load_port;
  logic                 load_discard, charge;
  logic [LENGTH_W-1:0]  load_length;
  logic [CREDIT_W-1:0]  load_cost, load_used;
  logic                 load_notice;
  logic [REPLAY_LOG2-1:0] load_room;
  logic [47:0]          header_word;
  logic                 launch;  // the loaded frame goes to the assembler

  // ASSEMBLER
  // One flop a state, with the body split by channel kind, so the word select and the
  // launch need no state decode
  typedef struct packed {
    logic idle;
    logic header;
    logic body_rx;     // receive body through the gearbox
    logic body_fixed;  // notice or completion body, read in place
    logic seal;
    logic discard;
  } assemble_t;

  localparam assemble_t ASSEMBLE_IDLE = '{idle: 1'b1, default: 1'b0};

  assemble_t            assemble, assemble_next;
  logic [2:0]           vc;
  logic                 vc_rx, vc_notice;  // decodes of vc
  logic                 input_done_next, draining, fixed_write, launch_ready;
  logic [VCS-1:0]       busy;  // channel of the frame being assembled, until its pop
  logic [8:0]           words;
  logic [1:0]           fixed_index;
  logic                 ram_write;
  logic [47:0]          ram_data;
  logic                 crc_valid;
  logic [31:0]          crc;

  // The CRC word is written into a slot kept for it at SEAL, two cycles later, when the
  // CRC register holds the last word's step
  logic [REPLAY_LOG2-1:0] crc_slot;
  logic                   seal_q, crc_write;

  // ELIGIBILITY
  // Two register stages, the terms and then their product. Every term sees a change made
  // at a launch by the fourth cycle of SETTLE, in time for the next pick.
  logic [VCS-1:0]                offered, discard_q, open_q, eligible_q;
  logic [VCS-1:0][CREDIT_W-1:0]  offer_cost, available, available_next, room_cost;
  logic [VCS-1:0][LENGTH_W-1:0]  offer_length;  // bytes
  logic [2:0]                    settle_count;
  logic [VCS-1:0][RECV_WORDS_W-1:0] offer_words;
  logic [VCS-1:0][1:0]           offer_empty;
  logic [VCS-1:0]                offer_discard;
  logic [SEQ_W-1:0]              span;  // frames outstanding, registered with the releases
  logic [SEQ_W-1:0]              open_span;  // the same with the frames picked but not yet sealed

  always_comb
    for (int v = 0; v < VCS; v++)
      if (v < PORTS) begin
        offered[v]       = recv_length_valid[v];
        offer_words[v]   = recv_length[v].words;
        offer_empty[v]   = recv_length[v].empty;
        offer_discard[v] = recv_length[v].discard;
      end else if (v == VC_NOTICE) begin
        offered[v]       = notice_valid;
        offer_words[v]   = RECV_WORDS_W'(3);
        offer_empty[v]   = 2'd0;
        offer_discard[v] = 1'b0;
      end else begin
        offered[v]       = cpl_valid;
        offer_words[v]   = RECV_WORDS_W'(4);
        offer_empty[v]   = 2'd0;
        offer_discard[v] = 1'b0;
      end

  // Terms. The flags that need no compare are combined here, so the product has one LUT
  // behind its two compares. The channel being assembled still offers its own frame until
  // the pop, so it is masked.
  always_comb
    for (int v = 0; v < VCS; v++) available_next[v] = state.peer_limit[v] - used[v];

  always_ff @(posedge clk) begin
    for (int v = 0; v < VCS; v++) begin
      discard_q[v]  <= offered[v] && !busy[v] && offer_discard[v];
      open_q[v]     <= offered[v] && !busy[v] && !offer_discard[v] && !available_next[v][CREDIT_W-1]
                       && open_span < SEQ_W'(FRAME_SLOTS - 1);
      // A credit is one 32-bit word, and two words more bound the frame's header and CRC in
      // the replay buffer
      offer_cost[v] <= CREDIT_W'(offer_words[v]);
      offer_length[v] <= {(LENGTH_W - 2)'(offer_words[v]), 2'b00} - LENGTH_W'(offer_empty[v]);
      room_cost[v]  <= CREDIT_W'({RECV_WORDS_W'(step(16'(offer_words[v][RECV_WORDS_W-1:1]))),
                                  offer_words[v][0]});
      available[v]  <= available_next[v];
    end
  end

  // Product
  always_ff @(posedge clk or posedge rst)
    if (rst) eligible_q <= '0;
    else for (int v = 0; v < VCS; v++)
      eligible_q[v] <= discard_q[v]
                       || (open_q[v] && available[v] >= offer_cost[v] && room_cost[v] <= CREDIT_W'(room));

  // Round robin from the channel after the last one served, as a table of the last
  // channel and the requests. The result is {found, channel}.
  function automatic logic [3:0] round_robin(input logic [2:0] last, input logic [VCS-1:0] want);
    logic [3:0] result;
    result = '0;
    for (int l = 0; l < VCS; l++)
      if (last == 3'(l))
        for (int i = VCS; i >= 1; i--)
          if (want[(l + i) % VCS]) result = {1'b1, 3'((l + i) % VCS)};
    return result;
  endfunction

  // The choice is registered, and the picker spends five cycles in SETTLE after every
  // launch
  logic [2:0] pick_vc;
  logic       pick_any;

  always_ff @(posedge clk) {pick_any, pick_vc} <= round_robin(rr, eligible_q);

  // Receive data gearbox, four-byte words into six-byte words through a ten-byte window
  logic [79:0] window;
  logic        input_done, gear_take, gear_emit;
  logic [4:1]  word_exact;  // bit a set when the word taken holds a bytes
  logic [7:0]  have_above;  // bit p set while more than p bytes are held
  logic [8:0]  have_exact;  // bit k set while exactly k bytes are held
  // verilator lint_off UNUSEDSIGNAL
  word_t       source;  // the core side turns an error into a discard flag
  // verilator lint_on UNUSEDSIGNAL
  logic        source_valid;

  // Words of the assembled channel pass through a two-entry slice, which keeps the channel
  // multiplexer out of the gearbox. The slice fetches from the launch on and stops after
  // the last word of the frame, so it is empty whenever a frame starts. The take comes
  // from a flag set a cycle ahead from the next assembler state, and the spare entry loads
  // whenever it is empty, so both enables hang on flops.
  logic             last_fetched, spare_valid, fetch_fire, slice_flow;
  logic [PORTS-1:0] fetch_port;  // the picked channel as a one-hot port select
  word_t            fetch_word, spare_word;
  logic [4:1]       fetch_exact, spare_exact;

  // The size of each word is decoded on its way into the slice
  always_comb begin
    fetch_word  = '0;
    fetch_exact = '0;
    for (int p = 0; p < PORTS; p++)
      if (fetch_port[p]) begin
        fetch_word |= recv[p];
        for (int a = 1; a <= 4; a++)
          fetch_exact[a] |= recv[p].last ? 3'(4 - a) == {1'b0, recv[p].empty} : a == 4;
      end
  end

  assign recv_ready = fetch_port & {PORTS{!last_fetched && !spare_valid}};
  assign fetch_fire = (recv_ready & recv_valid) != '0;
  assign gear_take  = draining && source_valid;
  assign slice_flow = draining || !source_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      source_valid <= 1'b0;
      spare_valid  <= 1'b0;
      last_fetched <= 1'b0;
    end else begin
      if (slice_flow) source_valid <= spare_valid || fetch_fire;
      spare_valid <= !slice_flow && (spare_valid || fetch_fire);
      if (launch) last_fetched <= 1'b0;
      else if (fetch_fire && fetch_word.last) last_fetched <= 1'b1;
    end

  // The spare entry is read only while it is valid, so it takes every word until then
  always_ff @(posedge clk) begin
    if (slice_flow) {source, word_exact} <= spare_valid ? {spare_word, spare_exact} : {fetch_word, fetch_exact};
    if (!spare_valid) {spare_word, spare_exact} <= {fetch_word, fetch_exact};
  end

  // A fixed body leaves the byte count at zero and the slice empty, so neither decision
  // needs the channel. The window follows the decisions without the state, because only
  // the counts of a BODY cycle read it.
  logic data_emit, data_take;

  assign data_emit = have_above[5] || (input_done && have_above[0]);
  assign data_take = !input_done && source_valid;
  assign gear_emit = assemble.body_rx && data_emit;

  // The byte count is kept only as one-hot and threshold decodes. Its next value comes
  // from four candidates, one for each outcome of the emit and take decisions, which only
  // select at the end. The candidates are sums of products of the one-hot count and the
  // one-hot size of the word taken, with no adder in the way.
  logic [3:0][7:0] above_candidate;
  logic [3:0][8:0] exact_candidate;
  logic [1:0]      have_case;

  always_comb begin
    above_candidate = '0;
    exact_candidate = '0;
    for (int c = 0; c < 4; c++)
      for (int h = 0; h <= 8; h++) begin
        int base;
        base = (c >= 2) ? ((h >= 6) ? h - 6 : 0) : h;
        if (c % 2 == 0) begin
          for (int p = 0; p < 8; p++) if (base > p) above_candidate[c][p] |= have_exact[h];
          exact_candidate[c][base] |= have_exact[h];
        end else if (h % 2 == 0 && ((c >= 2) ? h >= 6 : h <= 4)) begin
          for (int a = 1; a <= 4; a++) begin
            for (int p = 0; p < 8; p++) if (base + a > p) above_candidate[c][p] |= have_exact[h] & word_exact[a];
            exact_candidate[c][base + a] |= have_exact[h] & word_exact[a];
          end
        end
      end
  end

  // A word is emitted whenever six bytes are held, so the window always has room for four
  assign have_case = {gear_emit, assemble.body_rx && data_take};

  // Window update as two candidates, without and with an emitted word, selected last.
  // Whole words only ever arrive at a byte count of 0, 2 or 4 after the emit, because the
  // count stays even until the last word of the frame is taken. Bytes at or above the count
  // are never read, so the insert is not gated by the take and picks its source byte by the
  // count alone.
  logic [79:0] window_next;

  always_comb
    for (int p = 0; p < 10; p++) begin
      logic [7:0] kept_byte, shifted_byte, insert_plain, insert_shifted;
      logic       plain_found, shifted_found;
      kept_byte      = window[79 - 8*p -: 8];
      shifted_byte   = (p < 4) ? window[79 - 8*(p + 6) -: 8] : 8'h0;
      insert_plain   = '0;
      insert_shifted = '0;
      plain_found    = 1'b0;
      shifted_found  = 1'b0;
      for (int k = 4; k >= 0; k -= 2)
        if (p - k >= 0 && p - k < 4) begin
          if (!plain_found || have_exact[k]) insert_plain = source.data[31 - 8*(p - k) -: 8];
          plain_found = 1'b1;
          if (k + 6 <= 8) begin
            if (!shifted_found || have_exact[k + 6]) insert_shifted = source.data[31 - 8*(p - k) -: 8];
            shifted_found = 1'b1;
          end
        end
      if (data_emit)
        window_next[79 - 8*p -: 8] = (p < 2 && have_above[p + 6]) ? shifted_byte : insert_shifted;
      else
        window_next[79 - 8*p -: 8] = (p < 8 && have_above[p]) ? kept_byte : insert_plain;
    end

  // Fixed bodies are read in place, because their buffer outputs hold until SEAL. The word
  // is registered a cycle ahead, so the replay word select sees a flop.

  logic [1:0]  fixed_index_next;
  logic [47:0] fixed_word;
  logic        fixed_last;
  logic [4:0]  fixed_pick;  // notice first and second, completion first to third

  assign fixed_index_next = fixed_write ? 2'(step(16'(fixed_index)))
                            : (assemble.body_rx || assemble.body_fixed) ? fixed_index : 2'd0;
  assign fixed_last       = vc_notice ? fixed_index == 2'd1 : fixed_index == 2'd2;

  // The part to read next is itself registered a cycle ahead. It matters only in a header
  // or a fixed body that still writes in the next cycle, so the channel is the loaded one
  // outside a frame, the index is zero outside a fixed body, and a new session and the
  // last word of a body, which both end it, are left out.
  logic       pick_frame, pick_notice;
  logic [1:0] pick_base, pick_index;

  assign pick_frame  = assemble.header || assemble.body_fixed;
  assign pick_notice = pick_frame ? vc_notice : load_notice;
  assign pick_base   = fixed_write ? 2'(step(16'(fixed_index))) : pick_frame ? fixed_index : 2'd0;
  assign pick_index  = (pick_frame && !seal_q) ? 2'(step(16'(pick_base))) : pick_base;

  always_ff @(posedge clk) begin
    fixed_pick[0] <= pick_notice && !pick_index[0];
    fixed_pick[1] <= pick_notice && pick_index[0];
    fixed_pick[2] <= !pick_notice && pick_index == 2'd0;
    fixed_pick[3] <= !pick_notice && pick_index == 2'd1;
    fixed_pick[4] <= !pick_notice && pick_index[1];
  end

  always_ff @(posedge clk) begin
    logic [127:0] c;
    logic [95:0]  n;
    c = cpl;
    n = notice;
    fixed_word <= ({48{fixed_pick[0]}} & n[95:48]) | ({48{fixed_pick[1]}} & n[47:0])
                | ({48{fixed_pick[2]}} & c[127:80]) | ({48{fixed_pick[3]}} & c[79:32])
                | ({48{fixed_pick[4]}} & {c[31:0], 16'h0});
  end

  logic body_write;

  // A fixed body waits for the cycle of the previous frame's CRC word. A receive body never
  // meets it, because its first two cycles emit nothing and no header is written then.
  assign body_write = gear_emit || fixed_write;
  assign ram_write  = assemble.header || body_write || crc_write;
  assign crc_valid  = assemble.header || body_write;

  // Word selection as an AND-OR of state flops. Unused bytes of a receive frame's last word
  // reach the window, so each byte of the word is kept only while the window holds it. That
  // clears the padding of the last word.
  logic [47:0] window_kept;

  always_comb
    for (int p = 0; p < 6; p++) window_kept[47 - 8*p -: 8] = {8{assemble.body_rx && have_above[p]}};

  assign ram_data  = ({48{assemble.header}} & header_word)
                   | (window_kept & window[79:32])
                   | ({48{fixed_write}} & fixed_word)
                   | ({48{crc_write}}   & {crc, 16'h0});

  // Words are registered before the replay buffer and the CRC, which therefore run a
  // cycle behind the assembler
  logic                   write_q, crc_valid_q, crc_clear_q;
  logic [47:0]            data_q;
  logic [REPLAY_LOG2-1:0] address_q;

  always_ff @(posedge clk) begin
    write_q     <= ram_write;
    data_q      <= ram_data;
    address_q   <= crc_write ? crc_slot : write_ptr;
    crc_valid_q <= crc_valid;
    crc_clear_q <= assemble.seal || assemble.idle || assemble.discard;
  end

  link_crc32 u_crc (.clk, .clear(crc_clear_q), .valid(crc_valid_q), .data(data_q), .crc);

  assign notice_ready = assemble.seal && vc == 3'(VC_NOTICE);
  assign cpl_ready    = assemble.seal && vc == 3'(VC_CPL);

  assign recv_length_ready = fetch_port & {PORTS{assemble.seal || (assemble.discard && input_done)}};

  // A loaded frame starts at once after SEAL, two cycles after SEAL from IDLE, so that its
  // header never meets the CRC word, or when a discarded frame ends. The picker and
  // assembler terms are registered a cycle ahead as launch_ready.
  assign launch = launch_ready && state.run && !new_session;

  // NEXT ASSEMBLER STATE
  // With the input done, a receive body emits whenever it holds a byte
  logic seal_rx;

  assign seal_rx = input_done && have_above[0] && !have_above[6];

  always_comb begin
    assemble_next        = assemble;
    assemble_next.header = 1'b0;
    assemble_next.seal   = 1'b0;
    input_done_next      = input_done || (gear_take && source.last);

    if (assemble.seal) assemble_next.idle = 1'b1;
    if (assemble.header) begin
      assemble_next.body_rx    = vc_rx;
      assemble_next.body_fixed = !vc_rx;
    end
    if (assemble.body_rx && seal_rx) begin
      assemble_next.body_rx = 1'b0;
      assemble_next.seal    = 1'b1;
    end
    if (fixed_write && fixed_last) begin
      assemble_next.body_fixed = 1'b0;
      assemble_next.seal       = 1'b1;
    end
    if (assemble.discard && input_done) begin
      assemble_next.discard = 1'b0;
      assemble_next.idle    = 1'b1;
    end

    // A launch only comes from SEAL, IDLE or DISCARD, so the body flags are already clear
    if (launch) begin
      assemble_next.idle    = 1'b0;
      assemble_next.header  = !load_discard;
      assemble_next.discard = load_discard;
      input_done_next       = 1'b0;
    end

    // A receive frame being read is read to its end and dropped. A loaded frame is dropped
    // too and picked again, and the clear of the used counts covers its charge.
    if (new_session) begin
      if ((assemble.header && vc_rx) || assemble.body_rx) assemble_next = '{discard: 1'b1, default: 1'b0};
      else if (!assemble.discard) assemble_next = ASSEMBLE_IDLE;
    end
  end

  // The slice and fixed-word enables and the launch terms follow the next state. The CRC
  // slot cycle after a SEAL is the seal_q of now. An assembler that is free in the next
  // cycle is in SEAL then, or is idle and not just out of SEAL, or discards and has taken
  // its last word.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      assemble     <= ASSEMBLE_IDLE;
      input_done   <= 1'b0;
      draining     <= 1'b0;
      fixed_write  <= 1'b0;
      launch_ready <= 1'b0;
    end else begin
      assemble     <= assemble_next;
      input_done   <= input_done_next;
      draining     <= (assemble_next.body_rx || assemble_next.body_fixed || assemble_next.discard)
                      && !input_done_next;
      fixed_write  <= assemble_next.body_fixed && !seal_q;
      launch_ready <= !new_session && (picker == PREPARE || (picker == HELD && !launch))
                      && (assemble_next.seal
                          || (!launch && (assemble.idle
                                          || (assemble.discard && (input_done || (source_valid && source.last))))));
    end

  // FRAME TABLE
  always_ff @(posedge clk)
    if (assemble.seal) begin
      frame_start[next_seq[FRAMES_LOG2-1:0]] <= start_ptr;
      frame_words[next_seq[FRAMES_LOG2-1:0]] <= words + 1'b1;
    end

  // SENDER
  typedef enum logic [1:0] {
    SELECT_LITERAL,
    SELECT_RAM
  } select_e;

  logic [REPLAY_LOG2-1:0] read_ptr;
  logic [8:0]             read_left;
  logic                   read_last;  // read_left is one
  logic [47:0]            ram_read_data, literal_b, literal_c;
  logic                   ram_read;
  select_e                select_a, select_b, select_c;

  logic [$clog2(SYNC_INTERVAL):0]   since_sync;
  logic [$clog2(REPEAT_INTERVAL):0] since_repeat;
  logic repeat_due;

  assign repeat_due = since_repeat == ($clog2(REPEAT_INTERVAL) + 1)'(REPEAT_INTERVAL);
  logic [$clog2(CREDIT_INTERVAL)-1:0] credit_timer;
  logic                               credit_timer_full;  // credit_timer is all ones
  logic [$clog2(REPLAY_TIMEOUT)-1:0]  replay_timer;
  logic [REQUEST_W-1:0] init_answers_done, resume_answers_done, ack_requests_done, nak_requests_done;
  logic [SEQ_W-1:0]     ack_sent;
  logic [VCS-1:0][CREDIT_W-1:0] limit_sent;
  logic [VCS-1:0]       refresh;
  logic [2:0]           credit_vc;

  // Prepared words and their flags
  logic        sync_due, init_due, init_answer_due, resume_answer_due, resume_due, nak_due, ack_due;
  logic        want_sync, want_init, want_init_answer, want_resume_answer, want_resume, want_nak, want_ack;
  logic        want_credit, control_wanted;
  logic        credit_send_due, frame_due, next_first;
  logic [SEQ_W-1:0]     expected_q;
  logic [REQUEST_W-1:0] init_answers_q, resume_answers_q, nak_requests_q, ack_requests_q;
  logic [2:0]           credit_pick_q, credit_pick_sent, credit_send_vc, credit_sent_vc;
  logic                 credit_due_q, credit_due_held, credit_sent;
  logic [CREDIT_W-1:0]  credit_value_q, credit_send_value, credit_sent_value;
  logic [REPLAY_LOG2-1:0] next_start;
  logic [8:0]           next_words;

  // The sender registers its choice as one-hot bits beside copies of the prepared words,
  // and the word itself is selected a cycle later, off the priority chain
  localparam int CHOICES = 9;
  localparam logic [CHOICES-1:0] CHOOSE_TRAIN         = 9'd1 << 0;
  localparam logic [CHOICES-1:0] CHOOSE_READY         = 9'd1 << 1;
  localparam logic [CHOICES-1:0] CHOOSE_INIT          = 9'd1 << 2;
  localparam logic [CHOICES-1:0] CHOOSE_INIT_ANSWER   = 9'd1 << 3;
  localparam logic [CHOICES-1:0] CHOOSE_RESUME_ANSWER = 9'd1 << 4;
  localparam logic [CHOICES-1:0] CHOOSE_RESUME        = 9'd1 << 5;
  localparam logic [CHOICES-1:0] CHOOSE_NAK           = 9'd1 << 6;
  localparam logic [CHOICES-1:0] CHOOSE_ACK           = 9'd1 << 7;
  localparam logic [CHOICES-1:0] CHOOSE_CREDIT        = 9'd1 << 8;

  logic [CHOICES-1:0]          choice;
  logic [CHOICES-1:0][47:0]    choice_words;
  logic [47:0]                 chosen_word;

  // Control words are prepared as their variable fields only. The copies beside the choice
  // are of these fields, each word is put together behind them, and one check code is
  // added to the chosen word two stages later.
  typedef struct packed {
    logic [SESSION_W-1:0]    session;
    logic [SESSION_W-1:0]    peer_session;
    logic                    init_got;
    logic                    resume_got;
    logic [2:0]              credit_vc;
    logic [CREDIT_W-1:0]     credit_value;
  } control_fields_t;

  control_fields_t  control_first, control_second;
  logic [SEQ_W-1:0] expected_second;

  always_ff @(posedge clk) begin
    control_second  <= control_first;
    expected_second <= expected_q;
  end

  always_comb begin
    control_fields_t f;
    f = control_second;
    choice_words[0] = WORD_TRAIN;
    choice_words[1] = WORD_READY;
    choice_words[2] = {MARKER, TYPE_INIT, 4'd0, 2'b0, f.session, f.init_got, 1'b0,
                       f.init_got ? f.peer_session : 10'd0, 8'h00};
    choice_words[3] = {MARKER, TYPE_INIT, 4'd0, 2'b0, f.session, 2'b11, f.peer_session, 8'h00};
    choice_words[4] = {MARKER, TYPE_RESUME, 4'd0, expected_second, 12'd3, 8'h00};
    choice_words[5] = {MARKER, TYPE_RESUME, 4'd0, expected_second, 11'd0, f.resume_got, 8'h00};
    choice_words[6] = {MARKER, TYPE_NAK, 4'd0, expected_second, 12'd0, 8'h00};
    choice_words[7] = {MARKER, TYPE_ACK, 4'd0, expected_second, 12'd0, 8'h00};
    choice_words[8] = {MARKER, TYPE_CREDIT, 1'b0, f.credit_vc, 12'd0, f.credit_value, 8'h00};
  end

  always_comb begin
    chosen_word = WORD_IDLE;
    for (int i = 0; i < CHOICES; i++) chosen_word |= {48{choice[i]}} & choice_words[i];
  end

  // Control words wanted in the next cycle, before the clears of the words that leave now
  assign want_sync          = since_sync >= ($clog2(SYNC_INTERVAL) + 1)'(SYNC_INTERVAL);
  assign want_init          = state.valid && !state.run && repeat_due;
  assign want_init_answer   = state.run && state.init_answers != init_answers_done;
  assign want_resume_answer = state.run && state.resume_answers != resume_answers_done;
  assign want_resume        = state.run && !state.resume_done && repeat_due;
  assign want_nak           = state.run && state.resume_got && state.nak_requests != nak_requests_done;
  assign want_ack           = state.run && state.resume_got
                              && (state.expected != ack_sent || state.ack_requests != ack_requests_done);
  assign want_credit        = state.run && state.resume_got && credit_due_held;

  // The second read register keeps the slow block RAM output off the word mux
  ram_sdp #(.WIDTH(48), .DEPTH(REPLAY_WORDS), .OUTPUT_REG(1)) u_replay (
    .clk,
    .write(write_q), .write_addr(address_q), .write_data(data_q),
    .read(ram_read), .read_addr(read_ptr), .read_data(ram_read_data)
  );

  // Credit word to send next, from wishes registered a cycle earlier. The word is built
  // from registered copies of the pick and its limit. A limit that was just sent can be
  // sent once or twice more, which is harmless.
  logic [2:0]     credit_pick;
  logic           credit_due;
  logic [VCS-1:0] credit_want;

  always_ff @(posedge clk)
    for (int v = 0; v < VCS; v++) credit_want[v] <= refresh[v] || state.own_limit[v] != limit_sent[v];

  assign {credit_due, credit_pick} = round_robin(credit_vc, credit_want);

  logic frames_allowed, replay_request, release_valid, timer_replay;
  logic [SEQ_W-1:0] release_to;

  assign frames_allowed = operating && state.run && state.resume_got && !new_session;

  // Releases from ACK, NAK and RESUME values of the far end, checked two cycles before use.
  // Values arrive through the handshake many cycles apart, so two never overlap here. The
  // distances from the oldest frame are registered first. The send pointer can step once
  // meanwhile, which does not change the outcome of its compare. The span can miss the
  // newest frame, which the far end cannot have received yet.
  logic replay_request_q, release_valid_q, release_asked, replay_asked, release_ahead, release_moves;
  logic timer_replay_q;
  logic [SEQ_W-1:0] release_to_q, release_asked_to, release_distance, send_distance;

  assign replay_request = state.peer_replays != peer_replays_seen;
  assign release_to     = replay_request ? state.peer_nak : state.peer_ack;
  assign release_valid  = release_valid_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      release_asked    <= 1'b0;
      replay_asked     <= 1'b0;
      release_asked_to <= '0;
      replay_request_q <= 1'b0;
      release_valid_q  <= 1'b0;
      release_to_q     <= '0;
      release_ahead    <= 1'b0;
      release_moves    <= 1'b0;
      release_distance <= '0;
      send_distance    <= '0;
      span             <= '0;
      open_span        <= '0;
      timer_replay_q   <= 1'b0;
    end else begin
      release_asked    <= replay_request || state.peer_ack != peer_ack_seen;
      replay_asked     <= replay_request;
      release_asked_to <= release_to;
      replay_request_q <= replay_asked;
      release_to_q     <= release_asked_to;
      release_distance <= release_to - oldest_seq;
      send_distance    <= send_seq - oldest_seq;
      span             <= next_seq - oldest_seq;
      open_span        <= assign_seq - oldest_seq;
      timer_replay_q   <= timer_replay;
      release_valid_q  <= release_asked && release_distance <= span && !new_session;
      release_ahead    <= replay_asked || timer_replay || timer_replay_q || send_distance < release_distance;
      release_moves    <= release_distance != '0;
    end

  // The compare of the oldest and the next frame is made for the room a cycle ahead, so
  // the frame start read goes straight into the select. A SEAL always leaves a frame
  // outstanding, because a release never goes past the next frame.
  always_ff @(posedge clk or posedge rst)
    if (rst) oldest_current <= 1'b1;
    else oldest_current <= new_session
                           || (!assemble.seal && (release_valid ? release_to_q == next_seq : oldest_current));

  // REPLAY TIMER
  // The expiry is registered a cycle ahead. A timer that was not cleared in the last cycle
  // always has frames outstanding, so the flag needs no compare of the sequence numbers.
  // The empty window is seen a cycle late, which only starts the timer a cycle later.
  logic timer_clear, none_outstanding;

  assign timer_clear = none_outstanding || (release_valid && release_moves) || timer_replay || new_session;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      replay_timer     <= '0;
      timer_replay     <= 1'b0;
      none_outstanding <= 1'b1;
    end else begin
      none_outstanding <= oldest_seq == next_seq;
      replay_timer <= timer_clear ? '0 : replay_timer + 1'b1;
      timer_replay <= !timer_clear && replay_timer == '1 - 1'b1;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      next_seq            <= '0;
      assign_seq          <= '0;
      oldest_seq          <= '0;
      send_seq            <= '0;
      fresh_seq           <= '0;
      session_seen        <= '0;
      peer_ack_seen       <= '0;
      peer_replays_seen   <= '0;
      used                <= '0;
      used_after          <= '0;
      write_ptr           <= '0;
      picker              <= SETTLE;
      settle_count        <= '0;
      load_vc             <= '0;
      load_port           <= '0;
      load_discard        <= 1'b0;
      load_length         <= '0;
      load_cost           <= '0;
      load_used           <= '0;
      load_notice         <= 1'b0;
      load_room           <= '0;
      charge              <= 1'b0;
      rr                  <= '0;
      header_word         <= '0;
      vc                  <= '0;
      vc_rx               <= 1'b1;
      vc_notice           <= 1'b0;
      busy                <= '0;
      fetch_port          <= '0;
      start_ptr           <= '0;
      reserve_ptr         <= '0;
      crc_slot            <= '0;
      seal_q              <= 1'b0;
      crc_write           <= 1'b0;
      words               <= '0;
      fixed_index         <= '0;
      window              <= '0;
      have_above          <= '0;
      have_exact          <= 9'd1;
      in_frame            <= 1'b0;
      read_last           <= 1'b0;
      sending_start       <= '0;
      read_ptr            <= '0;
      read_left           <= '0;
      ram_read            <= 1'b0;
      select_a            <= SELECT_LITERAL;
      select_b            <= SELECT_LITERAL;
      choice              <= CHOOSE_TRAIN;
      literal_b           <= WORD_TRAIN;
      select_c            <= SELECT_LITERAL;
      literal_c           <= WORD_TRAIN;
      tx_word             <= WORD_TRAIN;
      since_sync          <= '0;
      since_repeat        <= ($clog2(REPEAT_INTERVAL) + 1)'(REPEAT_INTERVAL);
      credit_timer        <= '0;
      credit_timer_full   <= 1'b0;
      init_answers_done   <= '0;
      resume_answers_done <= '0;
      ack_requests_done   <= '0;
      nak_requests_done   <= '0;
      ack_sent            <= '0;
      limit_sent          <= '0;
      refresh             <= '0;
      credit_vc           <= '0;
      counters            <= '0;
      count_replay        <= 1'b0;
      count_frame_out     <= 1'b0;
      count_replay_q      <= 1'b0;
      count_frame_out_q   <= 1'b0;
      new_session_q       <= 1'b0;
      sync_due            <= 1'b0;
      init_due            <= 1'b0;
      init_answer_due     <= 1'b0;
      resume_answer_due   <= 1'b0;
      resume_due          <= 1'b0;
      nak_due             <= 1'b0;
      ack_due             <= 1'b0;
      credit_send_due     <= 1'b0;
      frame_due           <= 1'b0;
      control_wanted      <= 1'b0;
      next_first          <= 1'b0;
      control_first       <= '0;
      expected_q          <= '0;
      init_answers_q      <= '0;
      resume_answers_q    <= '0;
      nak_requests_q      <= '0;
      ack_requests_q      <= '0;
      credit_pick_q       <= '0;
      credit_pick_sent    <= '0;
      credit_due_q        <= 1'b0;
      credit_value_q      <= '0;
      credit_send_vc      <= '0;
      credit_due_held     <= 1'b0;
      credit_send_value   <= '0;
      credit_sent         <= 1'b0;
      credit_sent_vc      <= '0;
      credit_sent_value   <= '0;
      next_start          <= '0;
      next_words          <= '0;
    end else begin
      // RELEASE AND REPLAY
      peer_ack_seen     <= state.peer_ack;
      peer_replays_seen <= state.peer_replays;

      if (release_valid) begin
        oldest_seq <= release_to_q;
        if (release_ahead) send_seq <= release_to_q;
      end

      count_replay    <= (release_valid && replay_request_q) || timer_replay;
      count_frame_out <= 1'b0;
      new_session_q   <= new_session;
      count_replay_q    <= count_replay;
      count_frame_out_q <= count_frame_out;
      if (count_replay_q) counters.replays <= counters.replays + 1'b1;
      if (count_frame_out_q) counters.frames_out <= counters.frames_out + 1'b1;
      if (timer_replay) send_seq <= oldest_seq;

      // PICKER
      charge <= 1'b0;

      case (picker)
        SETTLE: begin
          settle_count <= 3'(step(16'(settle_count)));
          if (settle_count == 3'd4) picker <= PICK;
        end

        PICK: if (state.run && !new_session && pick_any) begin
          load_vc   <= pick_vc;
          rr        <= pick_vc;
          load_port <= (pick_vc < 3'(PORTS)) ? PORTS'(1) << pick_vc[1:0] : '0;
          picker    <= LOAD;
        end

        // The channel was picked a cycle earlier, so its offer is only selected here. An
        // offer holds from its eligibility until its pop, so its registered terms are current.
        LOAD: begin
          load_length  <= offer_length[load_vc];
          load_cost    <= offer_cost[load_vc];
          load_room    <= REPLAY_LOG2'(room_cost[load_vc]);
          load_discard <= offer_discard[load_vc];
          load_used    <= used[load_vc];
          load_notice  <= load_vc == 3'(VC_NOTICE);
          picker       <= PREPARE;
        end

        // A frame takes its sequence number and its credits here, and the used count is
        // written a cycle later from the registered sum. The count was taken in LOAD, and
        // it cannot move in between, because the last charge was written before the pick.
        PREPARE: begin
          used_after  <= load_used + load_cost;
          header_word <= make_link_word(TYPE_FRAME, {1'b0, load_vc}, assign_seq, load_length);
          charge      <= !load_discard;
          if (!load_discard) assign_seq <= assign_seq + 1'b1;
          picker      <= HELD;
        end

        HELD: if (launch) begin
          settle_count <= '0;
          picker       <= SETTLE;
        end

        default: picker <= SETTLE;
      endcase

      if (charge) used[load_vc] <= used_after;

      // ASSEMBLY
      seal_q    <= assemble.seal;
      crc_write <= seal_q;

      // The header slot opens the frame's charge in the replay buffer
      if (assemble.header) begin
        start_ptr   <= write_ptr;
        reserve_ptr <= write_ptr + load_room;
      end
      if (assemble.header || body_write || assemble.seal) write_ptr <= write_ptr + 1'b1;
      if (assemble.header || body_write) words <= words + 1'b1;
      else if (!assemble.body_rx && !assemble.body_fixed) words <= '0;
      fixed_index <= fixed_index_next;

      // The frame is committed at SEAL with a slot kept for its CRC word, and the next frame
      // can start in the following cycle
      if (assemble.seal) begin
        crc_slot <= write_ptr;
        next_seq <= next_seq + 1'b1;
      end
      if (assemble.seal || (assemble.discard && input_done)) busy <= '0;

      // The counts change only in BODY, and every frame that ends there leaves them empty,
      // so they are cleared only when a new session cuts a frame. The window needs no clear,
      // because the counts mask every byte.
      window     <= window_next;
      have_above <= above_candidate[have_case];
      have_exact <= exact_candidate[have_case];
      if (new_session) begin
        have_above <= '0;
        have_exact <= 9'd1;
      end

      if (launch) begin
        vc         <= load_vc;
        vc_rx      <= load_vc < 3'(PORTS);
        vc_notice  <= load_notice;
        busy       <= VCS'(1) << load_vc;
        fetch_port <= load_port;
      end

      // SENDER, stage A chooses the word, stage B reads the replay buffer
      ram_read  <= 1'b0;
      select_a  <= SELECT_LITERAL;
      choice    <= '0;

      if (since_sync != '1) since_sync <= since_sync + 1'b1;
      if (!repeat_due) since_repeat <= since_repeat + 1'b1;
      credit_timer      <= credit_timer + 1'b1;
      credit_timer_full <= credit_timer == '1 - 1'b1;

      // The record of a sent limit follows the word by a cycle, off the sender's choice
      credit_sent       <= 1'b0;
      credit_sent_vc    <= credit_send_vc;
      credit_sent_value <= credit_send_value;
      if (credit_sent) begin
        limit_sent[credit_sent_vc] <= credit_sent_value;
        refresh[credit_sent_vc]    <= 1'b0;
        credit_vc                  <= credit_sent_vc;
      end
      if (credit_timer_full) refresh <= '1;

      // Words are prepared a cycle ahead, and a flag is cleared when its word leaves
      sync_due          <= want_sync;
      init_due          <= want_init;
      init_answer_due   <= want_init_answer;
      resume_answer_due <= want_resume_answer;
      resume_due        <= want_resume;
      nak_due           <= want_nak;
      ack_due           <= want_ack;
      credit_due_q      <= credit_due;
      credit_due_held   <= credit_due_q;
      credit_send_due   <= want_credit;
      control_wanted    <= want_sync || want_init || want_init_answer || want_resume_answer || want_resume
                           || want_nak || want_ack || want_credit;
      // No frame starts in a cycle where a release or the timer moves the send pointer
      frame_due         <= frames_allowed && send_seq != next_seq && !release_asked && !release_valid
                           && !timer_replay && replay_timer != '1 - 1'b1;

      control_first.session      <= state.session;
      control_first.peer_session <= state.peer_session;
      control_first.init_got     <= state.init_got;
      control_first.resume_got   <= state.resume_got;
      control_first.credit_vc    <= credit_pick_sent;
      control_first.credit_value <= credit_value_q;
      expected_q         <= state.expected;
      init_answers_q     <= state.init_answers;
      resume_answers_q   <= state.resume_answers;
      nak_requests_q     <= state.nak_requests;
      ack_requests_q     <= state.ack_requests;
      credit_pick_q      <= credit_pick;
      credit_pick_sent   <= credit_pick_q;
      credit_value_q     <= state.own_limit[credit_pick_q];
      credit_send_vc     <= credit_pick_sent;
      credit_send_value  <= credit_value_q;
      next_start         <= frame_start[send_seq[FRAMES_LOG2-1:0]];
      next_words         <= frame_words[send_seq[FRAMES_LOG2-1:0]];
      next_first         <= send_seq == fresh_seq;

      if (!operating) begin
        choice              <= rx_locked ? CHOOSE_READY : CHOOSE_TRAIN;
        in_frame            <= 1'b0;
        since_repeat        <= ($clog2(REPEAT_INTERVAL) + 1)'(REPEAT_INTERVAL);
        init_answers_done   <= state.init_answers;
        resume_answers_done <= state.resume_answers;
        init_answer_due     <= 1'b0;
        resume_answer_due   <= 1'b0;
      end else if (in_frame) begin
        select_a  <= SELECT_RAM;
        ram_read  <= 1'b1;
        read_ptr  <= read_ptr + 1'b1;
        read_left <= read_left - 1'b1;
        read_last <= read_left == 9'd2;
        if (read_last) in_frame <= 1'b0;
      end else if (sync_due) begin
        choice     <= CHOOSE_READY;
        since_sync <= '0;
        sync_due   <= 1'b0;
      end else if (init_due) begin
        choice       <= CHOOSE_INIT;
        since_repeat <= '0;
        init_due     <= 1'b0;
      end else if (init_answer_due) begin
        choice            <= CHOOSE_INIT_ANSWER;
        init_answers_done <= init_answers_q;
        init_answer_due   <= 1'b0;
        refresh           <= '1;
      end else if (resume_answer_due) begin
        choice              <= CHOOSE_RESUME_ANSWER;
        resume_answers_done <= resume_answers_q;
        resume_answer_due   <= 1'b0;
        refresh             <= '1;
      end else if (resume_due) begin
        choice       <= CHOOSE_RESUME;
        since_repeat <= '0;
        resume_due   <= 1'b0;
        refresh      <= '1;
      end else if (nak_due) begin
        choice            <= CHOOSE_NAK;
        nak_requests_done <= nak_requests_q;
        ack_sent          <= expected_q;
        nak_due           <= 1'b0;
        ack_due           <= 1'b0;
      end else if (ack_due) begin
        choice            <= CHOOSE_ACK;
        ack_requests_done <= ack_requests_q;
        ack_sent          <= expected_q;
        ack_due           <= 1'b0;
      end else if (credit_send_due) begin
        choice                     <= CHOOSE_CREDIT;
        credit_sent                <= 1'b1;
        credit_send_due            <= 1'b0;
        credit_due_held            <= 1'b0;
        credit_due_q               <= 1'b0;
      end

      // A frame starts only when no control word was wanted a cycle ago. That covers every
      // flag of the chain above, so the start needs none of the chain.
      if (operating && !in_frame && frame_due && !control_wanted) begin
        select_a      <= SELECT_RAM;
        ram_read      <= 1'b1;
        read_ptr      <= next_start;
        sending_start <= next_start;
        read_left     <= next_words - 1'b1;
        read_last     <= 1'b0;  // a frame has at least three words
        in_frame      <= 1'b1;
        send_seq      <= send_seq + 1'b1;
        frame_due     <= 1'b0;
        if (next_first) begin
          fresh_seq       <= fresh_seq + 1'b1;
          count_frame_out <= 1'b1;
        end
      end

      select_b  <= select_a;
      literal_b <= chosen_word;
      select_c  <= select_b;
      literal_c <= {literal_b[47:8], (literal_b[47:40] == MARKER) ? header_check(literal_b[47:8]) : literal_b[7:0]};
      tx_word   <= (select_c == SELECT_RAM) ? ram_read_data : literal_c;

      // Credits neither move nor go out in the first cycles of a session, so these wide
      // clears can follow a cycle later
      if (new_session_q) begin
        used       <= '0;
        limit_sent <= '0;
      end

      // A new session drops every frame of the old one
      if (new_session) begin
        session_seen      <= state.session;
        next_seq          <= '0;
        assign_seq        <= '0;
        oldest_seq        <= '0;
        send_seq          <= '0;
        fresh_seq         <= '0;
        peer_ack_seen     <= '0;
        peer_replays_seen <= state.peer_replays;
        ack_sent          <= '0;
        refresh           <= '1;
        in_frame          <= 1'b0;
        if (!((assemble.header && vc_rx) || assemble.body_rx || assemble.discard)) busy <= '0;
        picker       <= SETTLE;
        settle_count <= '0;
        charge       <= 1'b0;
      end
    end

  // The CRC word reaches the replay buffer three cycles after SEAL, while the sender reads
  // a new frame's last word at the earliest six cycles after it. Both orders are checked,
  // with the slot held as pending from SEAL to the buffer write of its word. An open fetch of
  // a receive channel is checked to fall inside HEADER, BODY or DISCARD, and the gearbox
  // is checked to be empty at the header. Every flop that is set a cycle ahead is checked
  // against the term it replaces, the launch against its full condition, and the fixed word
  // against its buffer output, which must be valid and hold through the body.
`ifndef SYNTHESIS
  // Fixed body word by index
  function automatic logic [47:0] fixed_part(input logic notice_body, input logic [1:0] index,
                                             input notice_t notice_bits, input cpl_t cpl_bits);
    logic [127:0] c;
    logic [95:0]  n;
    c = cpl_bits;
    n = notice_bits;
    if (notice_body) return index[0] ? n[47:0] : n[95:48];
    case (index)
      2'd0:    return c[127:80];
      2'd1:    return c[79:32];
      default: return {c[31:0], 16'h0};
    endcase
  endfunction

  logic crc_pending, crc_write_q;

  always_ff @(posedge clk) crc_write_q <= crc_write;

  always_ff @(posedge clk or posedge rst)
    if (rst) crc_pending <= 1'b0;
    else if (assemble.seal) crc_pending <= 1'b1;
    else if (crc_write_q) crc_pending <= 1'b0;

  always_ff @(posedge clk)
    if (!rst) begin
      if (!$onehot(assemble)) $error("link_tx: assembler state not one-hot");
      if (fetch_port != '0 && !last_fetched && !(assemble.header || assemble.body_rx || assemble.body_fixed
                                                 || assemble.discard))
        $error("link_tx: receive fetch open outside the frame");
      if (assemble.header && (have_above != '0 || have_exact != 9'd1))
        $error("link_tx: gearbox not empty at a frame start");
      if (assemble.body_fixed && (have_exact != 9'd1 || source_valid))
        $error("link_tx: gearbox or slice not empty in a fixed body");
      if (crc_write && (assemble.header || body_write)) $error("link_tx: frame word in the CRC slot cycle");
      if (ram_read && ((assemble.seal && read_ptr == write_ptr) || (crc_pending && read_ptr == crc_slot)))
        $error("link_tx: replay buffer read of a CRC slot before its write");

      if (launch != (picker == HELD && state.run && !new_session
                     && (assemble.seal || (assemble.idle && !seal_q) || (assemble.discard && input_done))))
        $error("link_tx: launch differs from its condition");
      if (draining != ((assemble.body_rx || assemble.body_fixed || assemble.discard) && !input_done))
        $error("link_tx: draining differs from the assembler state");
      if (fixed_write != (assemble.body_fixed && !crc_write))
        $error("link_tx: fixed write differs from the assembler state");
      if (vc_rx != (vc < 3'(PORTS)) || vc_notice != (vc == 3'(VC_NOTICE)))
        $error("link_tx: channel decode differs from the channel");
      if (oldest_current != (oldest_seq == next_seq))
        $error("link_tx: oldest frame flag differs from the sequence numbers");
      if (picker == PREPARE && load_used != used[load_vc])
        $error("link_tx: used count moved between LOAD and PREPARE");
      if (in_frame && read_last != (read_left == 9'd1))
        $error("link_tx: last read flag differs from the count");
      if (fixed_write && (!(vc_notice ? notice_valid : cpl_valid)
                          || fixed_word != fixed_part(vc_notice, fixed_index, notice, cpl)))
        $error("link_tx: fixed word differs from its buffer output");
    end
`endif

endmodule
