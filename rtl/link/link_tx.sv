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
  input  logic  [PORTS-1:0][LENGTH_W:0] recv_length,  // discard flag and bytes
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
      if (ready_sent != 7'(READY_COUNT)) ready_sent <= ready_sent + 1'b1;
      else if (peer_ready) operating <= 1'b1;
    end

  // LINK STATE
  logic [SEQ_W-1:0]     next_seq, oldest_seq, send_seq;
  logic [SEQ_W-1:0]     fresh_seq;  // first frame never sent
  logic [SESSION_W-1:0] session_seen;
  logic [SEQ_W-1:0]     peer_ack_seen;
  logic [REQUEST_W-1:0] peer_replays_seen;
  logic [VCS-1:0][CREDIT_W-1:0] used;
  logic [REPLAY_LOG2-1:0] write_ptr;
  logic [REPLAY_LOG2-1:0] frame_start [FRAME_SLOTS];
  logic [8:0]             frame_words [FRAME_SLOTS];
  logic new_session;

  // Registered, so a new session is seen a cycle late and may be handled twice, which is
  // harmless because its handling only clears state
  always_ff @(posedge clk or posedge rst)
    if (rst) new_session <= 1'b0;
    else new_session <= state.session != session_seen;

  // Window arithmetic, modulo the sequence space
  function automatic logic in_window(input logic [SEQ_W-1:0] n, input logic [SEQ_W-1:0] oldest,
                                     input logic [SEQ_W-1:0] next);
    return (n - oldest) <= (next - oldest);
  endfunction

  // REPLAY BUFFER SPACE
  // The hold pointer and the held count are registered. They lag by up to three cycles,
  // and the assembler waits three cycles after every frame, so the space check never runs
  // ahead of the buffer.
  logic [REPLAY_LOG2-1:0] hold_ptr, sending_start, oldest_start;
  logic [REPLAY_LOG2:0]   held_words;
  logic                   in_frame;

  // A frame still on the wire keeps its words even when it has been acknowledged
  always_ff @(posedge clk) begin
    oldest_start <= (oldest_seq == next_seq) ? write_ptr : frame_start[oldest_seq[FRAMES_LOG2-1:0]];
    hold_ptr     <= (in_frame && (write_ptr - sending_start) > (write_ptr - oldest_start)) ? sending_start
                                                                                             : oldest_start;
    held_words   <= {1'b0, write_ptr - hold_ptr};
  end

  // ASSEMBLER
  typedef enum logic [3:0] {
    SETTLE,
    PICK,
    LOAD,
    PREPARE,
    HEADER,
    BODY,
    CRC_WAIT,
    CRC_WRITE,
    DISCARD
  } assemble_e;

  assemble_e            assemble;
  logic [2:0]           vc, rr;
  logic [LENGTH_W-1:0]  length;
  logic [CREDIT_W-1:0]  cost;
  logic [REPLAY_LOG2-1:0] start_ptr;
  logic [8:0]           words;
  logic [1:0]           fixed_index, crc_wait;
  logic                 ram_write;
  logic [47:0]          ram_data, header_word;
  logic                 crc_valid;
  logic [31:0]          crc;

  // Eligibility and cost per channel, registered
  logic [VCS-1:0]                eligible, eligible_q;
  logic [VCS-1:0][CREDIT_W-1:0]  offer_cost;
  logic [1:0]                    settle_count;
  logic [VCS-1:0][LENGTH_W-1:0]  offer_length;
  logic [VCS-1:0]                offer_discard;

  always_comb
    for (int v = 0; v < VCS; v++) begin
      logic [CREDIT_W-1:0] available, need;
      logic                offered;
      if (v < PORTS) begin
        offered          = recv_length_valid[v];
        offer_length[v]  = recv_length[v][LENGTH_W-1:0];
        offer_discard[v] = recv_length[v][LENGTH_W];
      end else if (v == VC_NOTICE) begin
        offered          = notice_valid;
        offer_length[v]  = 12'd12;
        offer_discard[v] = 1'b0;
      end else begin
        offered          = cpl_valid;
        offer_length[v]  = 12'd16;
        offer_discard[v] = 1'b0;
      end
      available = state.peer_limit[v] - used[v];
      need      = credit_cost(offer_length[v]);
      eligible[v] = offered && (offer_discard[v]
                    || (!available[CREDIT_W-1] && available >= need
                        && held_words + (REPLAY_LOG2 + 1)'(need) + 11'd2 < (REPLAY_LOG2 + 1)'(REPLAY_WORDS)
                        && (next_seq - oldest_seq) < SEQ_W'(FRAME_SLOTS - 1)));
    end

  // Channel number i places after vc, modulo the channel count
  function automatic logic [2:0] channel_after(input logic [2:0] vc_from, input logic [3:0] i);
    logic [3:0] sum;
    sum = {1'b0, vc_from} + i;
    return (sum >= 4'(VCS)) ? 3'(sum - 4'(VCS)) : sum[2:0];
  endfunction

  // Round robin from the channel after the last one served. The choice is registered,
  // and the assembler spends at least four cycles outside PICK after every pick.
  logic [2:0] pick_vc, pick_next;
  logic       pick_any, pick_found;

  always_ff @(posedge clk) begin
    pick_vc  <= pick_next;
    pick_any <= pick_found;
  end

  always_comb begin
    pick_next  = '0;
    pick_found = 1'b0;
    for (int i = VCS; i >= 1; i--) begin
      logic [2:0] candidate;
      candidate = channel_after(rr, 4'(i));
      if (eligible_q[candidate]) begin
        pick_next  = candidate;
        pick_found = 1'b1;
      end
    end
  end

  // Receive data gearbox, four-byte words into six-byte words through a ten-byte window
  logic [79:0] window;
  logic [3:0]  have;
  logic        input_done, gear_take, gear_emit;
  logic [3:0]  word_bytes, have_after_emit;
  // verilator lint_off UNUSEDSIGNAL
  word_t       source;  // the core side turns an error into a discard flag
  // verilator lint_on UNUSEDSIGNAL
  logic        source_valid;

  assign source       = recv[vc[1:0]];
  assign source_valid = recv_valid[vc[1:0]];
  assign word_bytes   = source.last ? 4'd4 - 4'(source.empty) : 4'd4;
  assign gear_emit    = assemble == BODY && vc < 3'(PORTS) && (have >= 4'd6 || (input_done && have != '0));
  assign have_after_emit = !gear_emit ? have : (have >= 4'd6) ? have - 4'd6 : 4'd0;
  // A word is emitted whenever six bytes are held, so the window always has room for four
  assign gear_take    = (assemble == BODY || assemble == DISCARD) && vc < 3'(PORTS) && !input_done
                        && source_valid;

  logic [79:0] window_next;

  always_comb begin
    window_next = gear_emit ? (window << 48) : window;
    window_next = window_next & ~({80{1'b1}} >> (8 * have_after_emit));
    if (gear_take) window_next = window_next | ({source.data, 48'h0} >> (8 * have_after_emit));
  end

  always_comb begin
    recv_ready = '0;
    recv_ready[vc[1:0]] = gear_take;
  end

  // Fixed bodies
  logic [47:0] fixed_word;

  always_comb begin
    logic [127:0] cpl_bits;
    logic [95:0]  notice_bits;
    cpl_bits    = cpl;
    notice_bits = notice;
    fixed_word  = '0;
    if (vc == 3'(VC_NOTICE)) fixed_word = (fixed_index == 2'd0) ? notice_bits[95:48] : notice_bits[47:0];
    else case (fixed_index)
      2'd0:    fixed_word = cpl_bits[127:80];
      2'd1:    fixed_word = cpl_bits[79:32];
      default: fixed_word = {cpl_bits[31:0], 16'h0};
    endcase
  end

  logic fixed_last;
  assign fixed_last = (vc == 3'(VC_NOTICE)) ? fixed_index == 2'd1 : fixed_index == 2'd2;

  logic body_write;
  assign body_write = assemble == BODY && ((vc < 3'(PORTS)) ? gear_emit : 1'b1);

  always_comb begin
    ram_write = 1'b0;
    ram_data  = '0;
    crc_valid = 1'b0;
    case (assemble)
      HEADER: begin
        ram_write = 1'b1;
        ram_data  = header_word;
        crc_valid = 1'b1;
      end
      BODY: begin
        ram_write = body_write;
        ram_data  = (vc < 3'(PORTS)) ? window[79:32] : fixed_word;
        crc_valid = body_write;
      end
      CRC_WRITE: begin
        ram_write = 1'b1;
        ram_data  = {crc, 16'h0};
      end
      default: ;
    endcase
  end

  // Words are registered before the replay buffer and the CRC, which therefore run a
  // cycle behind the assembler
  logic                   write_q, crc_valid_q, crc_clear_q;
  logic [47:0]            data_q;
  logic [REPLAY_LOG2-1:0] address_q;

  always_ff @(posedge clk) begin
    write_q     <= ram_write;
    data_q      <= ram_data;
    address_q   <= write_ptr;
    crc_valid_q <= crc_valid;
    crc_clear_q <= assemble == PICK || assemble == SETTLE;
  end

  link_crc32 u_crc (.clk, .clear(crc_clear_q), .valid(crc_valid_q), .data(data_q), .crc);

  assign notice_ready = assemble == CRC_WRITE && vc == 3'(VC_NOTICE);
  assign cpl_ready    = assemble == CRC_WRITE && vc == 3'(VC_CPL);

  always_comb begin
    recv_length_ready = '0;
    if (vc < 3'(PORTS)) recv_length_ready[vc[1:0]] = (assemble == CRC_WRITE)
                                                      || (assemble == DISCARD && input_done);
  end

  // FRAME TABLE
  always_ff @(posedge clk)
    if (assemble == CRC_WRITE) begin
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
  logic [47:0]            ram_read_data, literal_a, literal_b, literal_c;
  logic                   ram_read;
  select_e                select_a, select_b, select_c;

  logic [$clog2(SYNC_INTERVAL):0]   since_sync;
  logic [$clog2(REPEAT_INTERVAL):0] since_repeat;
  logic repeat_due;

  assign repeat_due = since_repeat == ($clog2(REPEAT_INTERVAL) + 1)'(REPEAT_INTERVAL);
  logic [$clog2(CREDIT_INTERVAL)-1:0] credit_timer;
  logic [$clog2(REPLAY_TIMEOUT)-1:0]  replay_timer;
  logic [REQUEST_W-1:0] init_answers_done, resume_answers_done, ack_requests_done, nak_requests_done;
  logic [SEQ_W-1:0]     ack_sent;
  logic [VCS-1:0][CREDIT_W-1:0] limit_sent;
  logic [VCS-1:0]       refresh;
  logic [2:0]           credit_vc;

  // Prepared words and their flags
  logic        sync_due, init_due, init_answer_due, resume_answer_due, resume_due, nak_due, ack_due;
  logic        credit_send_due, frame_due, next_first;
  logic [47:0] word_init, word_init_answer, word_resume, word_resume_answer, word_nak, word_ack, word_credit;
  logic [SEQ_W-1:0]     expected_q;
  logic [REQUEST_W-1:0] init_answers_q, resume_answers_q, nak_requests_q, ack_requests_q;
  logic [2:0]           credit_pick_q, credit_pick_sent;
  logic                 credit_due_q;
  logic [CREDIT_W-1:0]  credit_value_q;
  logic [REPLAY_LOG2-1:0] next_start;
  logic [8:0]           next_words;

  // The second read register keeps the slow block RAM output off the word mux
  ram_sdp #(.WIDTH(48), .DEPTH(REPLAY_WORDS), .OUTPUT_REG(1)) u_replay (
    .clk,
    .write(write_q), .write_addr(address_q), .write_data(data_q),
    .read(ram_read), .read_addr(read_ptr), .read_data(ram_read_data)
  );

  // Credit word to send next, from wishes registered a cycle earlier. A limit that was
  // just sent can be sent once more, which is harmless.
  logic [2:0]     credit_pick;
  logic           credit_due;
  logic [VCS-1:0] credit_want;

  always_ff @(posedge clk)
    for (int v = 0; v < VCS; v++) credit_want[v] <= refresh[v] || state.own_limit[v] != limit_sent[v];

  always_comb begin
    credit_pick = '0;
    credit_due  = 1'b0;
    for (int i = VCS; i >= 1; i--) begin
      logic [2:0] candidate;
      candidate = channel_after(credit_vc, 4'(i));
      if (credit_want[candidate]) begin
        credit_pick = candidate;
        credit_due  = 1'b1;
      end
    end
  end

  logic frames_allowed, replay_request, release_valid, timer_replay;
  logic [SEQ_W-1:0] release_to;

  assign frames_allowed = operating && state.run && state.resume_got && !new_session;

  // Releases from ACK, NAK and RESUME values of the far end, checked two cycles before use.
  // Values arrive through the handshake many cycles apart, so two never overlap here.
  logic replay_request_q, release_valid_q, release_asked, replay_asked;
  logic [SEQ_W-1:0] release_to_q, release_asked_to;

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
    end else begin
      release_asked    <= replay_request || state.peer_ack != peer_ack_seen;
      replay_asked     <= replay_request;
      release_asked_to <= release_to;
      replay_request_q <= replay_asked;
      release_to_q     <= release_asked_to;
      release_valid_q  <= release_asked && in_window(release_asked_to, oldest_seq, next_seq) && !new_session;
    end
  assign timer_replay   = replay_timer == '1 && oldest_seq != next_seq;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      next_seq            <= '0;
      oldest_seq          <= '0;
      send_seq            <= '0;
      fresh_seq           <= '0;
      session_seen        <= '0;
      peer_ack_seen       <= '0;
      peer_replays_seen   <= '0;
      used                <= '0;
      write_ptr           <= '0;
      assemble            <= SETTLE;
      settle_count        <= '0;
      eligible_q          <= '0;
      offer_cost          <= '0;
      vc                  <= '0;
      rr                  <= '0;
      length              <= '0;
      cost                <= '0;
      start_ptr           <= '0;
      header_word         <= '0;
      words               <= '0;
      fixed_index         <= '0;
      crc_wait            <= '0;
      window              <= '0;
      have                <= '0;
      input_done          <= 1'b0;
      in_frame            <= 1'b0;
      sending_start       <= '0;
      read_ptr            <= '0;
      read_left           <= '0;
      ram_read            <= 1'b0;
      select_a            <= SELECT_LITERAL;
      select_b            <= SELECT_LITERAL;
      literal_a           <= WORD_TRAIN;
      literal_b           <= WORD_TRAIN;
      select_c            <= SELECT_LITERAL;
      literal_c           <= WORD_TRAIN;
      tx_word             <= WORD_TRAIN;
      since_sync          <= '0;
      since_repeat        <= ($clog2(REPEAT_INTERVAL) + 1)'(REPEAT_INTERVAL);
      credit_timer        <= '0;
      replay_timer        <= '0;
      init_answers_done   <= '0;
      resume_answers_done <= '0;
      ack_requests_done   <= '0;
      nak_requests_done   <= '0;
      ack_sent            <= '0;
      limit_sent          <= '0;
      refresh             <= '0;
      credit_vc           <= '0;
      counters            <= '0;
      sync_due            <= 1'b0;
      init_due            <= 1'b0;
      init_answer_due     <= 1'b0;
      resume_answer_due   <= 1'b0;
      resume_due          <= 1'b0;
      nak_due             <= 1'b0;
      ack_due             <= 1'b0;
      credit_send_due     <= 1'b0;
      frame_due           <= 1'b0;
      next_first          <= 1'b0;
      word_init           <= WORD_IDLE;
      word_init_answer    <= WORD_IDLE;
      word_resume         <= WORD_IDLE;
      word_resume_answer  <= WORD_IDLE;
      word_nak            <= WORD_IDLE;
      word_ack            <= WORD_IDLE;
      word_credit         <= WORD_IDLE;
      expected_q          <= '0;
      init_answers_q      <= '0;
      resume_answers_q    <= '0;
      nak_requests_q      <= '0;
      ack_requests_q      <= '0;
      credit_pick_q       <= '0;
      credit_pick_sent    <= '0;
      credit_due_q        <= 1'b0;
      credit_value_q      <= '0;
      next_start          <= '0;
      next_words          <= '0;
    end else begin
      // RELEASE AND REPLAY
      peer_ack_seen     <= state.peer_ack;
      peer_replays_seen <= state.peer_replays;
      replay_timer      <= replay_timer + 1'b1;
      if (oldest_seq == next_seq) replay_timer <= '0;

      if (release_valid) begin
        if (release_to_q != oldest_seq) replay_timer <= '0;
        oldest_seq <= release_to_q;
        if (replay_request_q || (send_seq - oldest_seq) < (release_to_q - oldest_seq)) send_seq <= release_to_q;
      end

      if ((release_valid && replay_request_q) || timer_replay) counters.replays <= counters.replays + 1'b1;
      if (timer_replay) begin
        send_seq     <= oldest_seq;
        replay_timer <= '0;
      end

      // ASSEMBLY
      eligible_q <= eligible;
      for (int v = 0; v < VCS; v++) offer_cost[v] <= credit_cost(offer_length[v]);

      case (assemble)
        SETTLE: begin
          settle_count <= settle_count + 1'b1;
          if (settle_count == 2'd3) assemble <= PICK;
        end

        PICK: if (state.run && !new_session && pick_any) begin
          vc       <= pick_vc;
          rr       <= pick_vc;
          assemble <= LOAD;
        end

        // The channel was picked a cycle earlier, so its offer is only selected here
        LOAD: begin
          length      <= offer_length[vc];
          cost        <= offer_cost[vc];
          start_ptr   <= write_ptr;
          words       <= '0;
          fixed_index <= '0;
          window      <= '0;
          have        <= '0;
          input_done  <= 1'b0;
          assemble    <= offer_discard[vc] ? DISCARD : PREPARE;
        end

        PREPARE: begin
          header_word <= make_link_word(TYPE_FRAME, {1'b0, vc}, next_seq, length);
          assemble    <= HEADER;
        end

        HEADER: begin
          write_ptr <= write_ptr + 1'b1;
          words     <= words + 1'b1;
          assemble  <= BODY;
        end

        BODY: begin
          if (vc < 3'(PORTS)) begin
            window <= window_next;
            have   <= have_after_emit + (gear_take ? word_bytes : 4'd0);
            if (gear_take && source.last) input_done <= 1'b1;
            if (gear_emit && input_done && have <= 4'd6) assemble <= CRC_WAIT;
          end else begin
            fixed_index <= fixed_index + 1'b1;
            if (fixed_last) assemble <= CRC_WAIT;
          end
          if (body_write) begin
            write_ptr <= write_ptr + 1'b1;
            words     <= words + 1'b1;
          end
          crc_wait <= '0;
        end

        // The CRC register holds the last word's step three cycles after it
        CRC_WAIT: begin
          crc_wait <= crc_wait + 1'b1;
          if (crc_wait == 2'd2) assemble <= CRC_WRITE;
        end

        CRC_WRITE: begin
          write_ptr <= write_ptr + 1'b1;
          next_seq  <= next_seq + 1'b1;
          used[vc]  <= used[vc] + cost;
          settle_count <= '0;
          assemble  <= SETTLE;
        end

        DISCARD: begin
          if (gear_take && source.last) input_done <= 1'b1;
          if (input_done) begin
            settle_count <= '0;
            assemble     <= SETTLE;
          end
        end

        default: assemble <= PICK;
      endcase

      // SENDER, stage A chooses the word, stage B reads the replay buffer
      ram_read  <= 1'b0;
      select_a  <= SELECT_LITERAL;
      literal_a <= WORD_IDLE;

      if (since_sync != '1) since_sync <= since_sync + 1'b1;
      if (!repeat_due) since_repeat <= since_repeat + 1'b1;
      credit_timer <= credit_timer + 1'b1;
      if (credit_timer == '1) refresh <= '1;

      // Words are prepared a cycle ahead, and a flag is cleared when its word leaves
      sync_due          <= since_sync >= ($clog2(SYNC_INTERVAL) + 1)'(SYNC_INTERVAL);
      init_due          <= !state.run && repeat_due;
      init_answer_due   <= state.run && state.init_answers != init_answers_done;
      resume_answer_due <= state.run && state.resume_answers != resume_answers_done;
      resume_due        <= state.run && !state.resume_done && repeat_due;
      nak_due           <= state.run && state.resume_got && state.nak_requests != nak_requests_done;
      ack_due           <= state.run && state.resume_got
                           && (state.expected != ack_sent || state.ack_requests != ack_requests_done);
      credit_due_q      <= credit_due;
      credit_send_due   <= state.run && state.resume_got && credit_due_q;
      frame_due         <= frames_allowed && send_seq != next_seq && !release_valid && !timer_replay;

      word_init          <= make_link_word(TYPE_INIT, 4'd0, {2'b0, state.session},
                                           {state.init_got, 1'b0, state.init_got ? state.peer_session : 10'd0});
      word_init_answer   <= make_link_word(TYPE_INIT, 4'd0, {2'b0, state.session}, {2'b11, state.peer_session});
      word_resume        <= make_link_word(TYPE_RESUME, 4'd0, state.expected, {11'd0, state.resume_got});
      word_resume_answer <= make_link_word(TYPE_RESUME, 4'd0, state.expected, 12'd3);
      word_nak           <= make_link_word(TYPE_NAK, 4'd0, state.expected, 12'd0);
      word_ack           <= make_link_word(TYPE_ACK, 4'd0, state.expected, 12'd0);
      word_credit        <= make_link_word(TYPE_CREDIT, {1'b0, credit_pick_q}, 12'd0,
                                           state.own_limit[credit_pick_q]);
      expected_q         <= state.expected;
      init_answers_q     <= state.init_answers;
      resume_answers_q   <= state.resume_answers;
      nak_requests_q     <= state.nak_requests;
      ack_requests_q     <= state.ack_requests;
      credit_pick_q      <= credit_pick;
      credit_pick_sent   <= credit_pick_q;
      credit_value_q     <= state.own_limit[credit_pick_q];
      next_start         <= frame_start[send_seq[FRAMES_LOG2-1:0]];
      next_words         <= frame_words[send_seq[FRAMES_LOG2-1:0]];
      next_first         <= send_seq == fresh_seq;

      if (!operating) begin
        literal_a           <= rx_locked ? WORD_READY : WORD_TRAIN;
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
        if (read_left == 9'd1) in_frame <= 1'b0;
      end else if (sync_due) begin
        literal_a  <= WORD_READY;
        since_sync <= '0;
        sync_due   <= 1'b0;
      end else if (init_due) begin
        literal_a    <= word_init;
        since_repeat <= '0;
        init_due     <= 1'b0;
      end else if (init_answer_due) begin
        literal_a         <= word_init_answer;
        init_answers_done <= init_answers_q;
        init_answer_due   <= 1'b0;
        refresh           <= '1;
      end else if (resume_answer_due) begin
        literal_a           <= word_resume_answer;
        resume_answers_done <= resume_answers_q;
        resume_answer_due   <= 1'b0;
        refresh             <= '1;
      end else if (resume_due) begin
        literal_a    <= word_resume;
        since_repeat <= '0;
        resume_due   <= 1'b0;
        refresh      <= '1;
      end else if (nak_due) begin
        literal_a         <= word_nak;
        nak_requests_done <= nak_requests_q;
        ack_sent          <= expected_q;
        nak_due           <= 1'b0;
        ack_due           <= 1'b0;
      end else if (ack_due) begin
        literal_a         <= word_ack;
        ack_requests_done <= ack_requests_q;
        ack_sent          <= expected_q;
        ack_due           <= 1'b0;
      end else if (credit_send_due) begin
        literal_a                 <= word_credit;
        limit_sent[credit_pick_sent] <= credit_value_q;
        refresh[credit_pick_sent]    <= 1'b0;
        credit_vc                    <= credit_pick_sent;
        credit_send_due              <= 1'b0;
        credit_due_q                 <= 1'b0;
      end else if (frame_due) begin
        select_a      <= SELECT_RAM;
        ram_read      <= 1'b1;
        read_ptr      <= next_start;
        sending_start <= next_start;
        read_left     <= next_words - 1'b1;
        in_frame      <= 1'b1;
        send_seq      <= send_seq + 1'b1;
        frame_due     <= 1'b0;
        if (next_first) begin
          fresh_seq <= fresh_seq + 1'b1;
          counters.frames_out <= counters.frames_out + 1'b1;
        end
      end

      select_b  <= select_a;
      literal_b <= literal_a;
      select_c  <= select_b;
      literal_c <= literal_b;
      tx_word   <= (select_c == SELECT_RAM) ? ram_read_data : literal_c;

      // A new session drops every frame of the old one
      if (new_session) begin
        session_seen      <= state.session;
        next_seq          <= '0;
        oldest_seq        <= '0;
        send_seq          <= '0;
        fresh_seq         <= '0;
        used              <= '0;
        peer_ack_seen     <= '0;
        peer_replays_seen <= state.peer_replays;
        ack_sent          <= '0;
        limit_sent        <= '0;
        refresh           <= '1;
        in_frame          <= 1'b0;
        // A receive frame being read is read to its end and dropped
        if (assemble == BODY || assemble == CRC_WAIT || assemble == CRC_WRITE)
          assemble <= (vc < 3'(PORTS)) ? DISCARD : SETTLE;
        else if (assemble != DISCARD)
          assemble <= SETTLE;
        settle_count <= '0;
      end
    end

endmodule
