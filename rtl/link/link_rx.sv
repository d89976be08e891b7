// Inbound link layer from the aligned words to the channel buffers.
module link_rx
  import toe_pkg::*;
  import link_pkg::*;
(
  input  logic        clk,     // lrx
  input  logic        rst,     // cold reset only, a retrain keeps this state

  // ALIGNED WORDS
  input  logic [47:0] word,
  input  logic        locked,
  input  logic        lock_lost,
  input  logic        training_started,
  output logic        frame_good,
  output logic        frame_bad,

  // CHANNEL BUFFERS
  output logic  [VCS-1:0] buffer_valid,
  output word_t           buffer_data,
  input  logic  [VCS-1:0][CREDIT_W-1:0] buffer_free,  // words, lags the reader

  // LINK STATE FOR THE TRANSMITTER
  output link_state_t  state,
  output logic [RX_COUNTERS-1:0] count_events  // one bit for each counter
);

  // LINK STATE
  logic                 run, init_got, resume_got, resume_done, fresh;
  // verilator lint_off PROCASSINIT
  logic [SESSION_W-1:0] session = '0;  // cleared only by configuration
  // verilator lint_on PROCASSINIT
  logic [SESSION_W-1:0] peer_session;
  logic [SEQ_W-1:0]     expected;
  logic                 nak_out;
  logic [REQUEST_W-1:0] init_answers, resume_answers, ack_requests, nak_requests, peer_replays;
  logic [SEQ_W-1:0]     peer_ack, peer_nak;
  logic [VCS-1:0][CREDIT_W-1:0] peer_limit, own_limit, consumed;

  assign state = '{
    valid:          !fresh,
    run:            run,
    init_got:       init_got,
    resume_got:     resume_got,
    resume_done:    resume_done,
    session:        session,
    peer_session:   peer_session,
    init_answers:   init_answers,
    resume_answers: resume_answers,
    ack_requests:   ack_requests,
    nak_requests:   nak_requests,
    peer_replays:   peer_replays,
    expected:       expected,
    peer_ack:       peer_ack,
    peer_nak:       peer_nak,
    peer_limit:     peer_limit,
    own_limit:      own_limit
  };

  // HEADER SYNDROME
  // The check code is a parity tree of three LUT levels, so it gets a word stage of its own
  // ahead of the decode. Every use of the word and the lock state moves with it.
  logic [47:0] word_p;
  logic        locked_p;
  logic [7:0]  syndrome_p;  // zero for a good check

  always_ff @(posedge clk) begin
    word_p     <= word;
    locked_p   <= locked;
    syndrome_p <= header_check(word[47:8]) ^ word[7:0];
  end

  // WORD DECODE
  // Kinds and header fields are decoded alongside the word register
  logic [47:0] word_q;
  logic        train_q, marker_q, header_valid;
  logic        kind_ack, kind_nak, kind_credit, kind_resume, kind_init, credit_vc_ok;
  logic        frame_ok, control_ok, init_ok;  // link word of that kind with a good check, locked
  logic        stray_q;  // locked word that is no link word, pattern or idle
  logic        check_ok;
  // verilator lint_off UNUSEDSIGNAL
  link_word_t  link;
  // verilator lint_on UNUSEDSIGNAL

  assign check_ok = word_p[47:40] == MARKER && syndrome_p == '0;

  // The lock state is registered with the word, which also keeps the receiver's own copy
  // close to its many loads
  logic word_locked;

  always_ff @(posedge clk) begin
    word_locked  <= locked_p;
    word_q       <= word_p;
    train_q      <= word_p == WORD_TRAIN;
    frame_ok     <= locked_p && check_ok && word_p[39:36] == TYPE_FRAME;
    control_ok   <= locked_p && check_ok && word_p[39:36] != TYPE_FRAME;
    init_ok      <= locked_p && check_ok && word_p[39:36] == TYPE_INIT;
    stray_q      <= locked_p && !check_ok && word_p != WORD_TRAIN && word_p != WORD_READY && word_p != WORD_IDLE;
    marker_q     <= word_p[47:40] == MARKER;
    kind_ack     <= word_p[39:36] == TYPE_ACK;
    kind_nak     <= word_p[39:36] == TYPE_NAK;
    kind_credit  <= word_p[39:36] == TYPE_CREDIT;
    kind_resume  <= word_p[39:36] == TYPE_RESUME;
    kind_init    <= word_p[39:36] == TYPE_INIT;
    credit_vc_ok <= word_p[35:32] < 4'(VCS);
    header_valid <= word_p[35:32] < 4'(VCS) && word_p[19:8] != '0 && word_p[19:8] <= LENGTH_W'(MAX_BODY_IN);
  end

  assign link = link_word_t'(word_q);

  // FRAME STATE
  typedef enum logic [1:0] {
    BETWEEN,
    PAYLOAD,
    CHECK
  } frame_state_e;

  frame_state_e         frame_state;
  logic                 accepting, at_expected, hunting;
  logic [LENGTH_W-1:0]  remaining;
  logic [2:0]           frame_vc;
  logic [LENGTH_W-1:0]  frame_length;
  logic [STAGE_LOG2:0]  frame_start;

  // Frame waiting for its CRC verdict
  logic                 pending, pending_accepting, pending_at_expected, verdict_ready;
  logic [2:0]           pending_vc;
  logic [LENGTH_W-1:0]  pending_length;
  logic [STAGE_LOG2:0]  pending_start, pending_end;
  logic [31:0]          crc_received;
  logic                 crc_zero, crc_match;

  // STAGING POINTERS
  logic [STAGE_LOG2:0] write_ptr, commit_ptr, fetch_ptr;
  logic [VCS-1:0][CREDIT_W-1:0] free_q, consumed_q;
  logic [1:0]          drain_idle;
  logic                stage_write;
  logic [4:0]          meta_used;
  logic                staging_room;

  // Room for the frame and its description. A quarter less a sixteenth of the length
  // bounds its payload words from above without a divider.
  // It is worked out as the word arrives, against free space registered a cycle earlier.
  // The write pointer can step once in that cycle, so one word less is allowed. Pointers
  // that move otherwise only add room.
  logic [STAGE_LOG2:0] free_words, frame_words_bound;

  assign frame_words_bound = (STAGE_LOG2 + 1)'((word_p[19:8] >> 2) - (word_p[19:8] >> 4) + 12'd2);

  // The compare is written as a subtraction so that it maps to a carry chain
  logic [STAGE_LOG2+1:0] room_left;

  assign room_left = {1'b0, free_words} - {1'b0, frame_words_bound};

  always_ff @(posedge clk) begin
    free_words   <= (STAGE_LOG2 + 1)'((1 << STAGE_LOG2) - 2) - (write_ptr - fetch_ptr);
    staging_room <= !room_left[STAGE_LOG2+1] && meta_used <= 5'd13;
  end

  // CRC
  logic [31:0] crc;
  logic        crc_data;

  assign crc_data = (frame_state == BETWEEN && frame_ok) || (word_locked && frame_state == PAYLOAD);

  link_crc32 u_crc (.clk, .clear(!crc_data), .valid(crc_data), .data(word_q), .crc);

  // A wrong zero field fails the frame like a wrong CRC, so its words are taken back
  always_ff @(posedge clk) crc_match <= (crc == crc_received) && crc_zero;

  // HEADER DECISION
  logic             verdict_good, verdict_bad;

  assign verdict_good = verdict_ready && pending_accepting && crc_match;
  assign verdict_bad  = verdict_ready && pending_accepting && !crc_match;

  // A frame whose predecessor is still being checked is judged as if that one passed.
  // The distance to the expected number is prepared a word ahead for the three cases
  // of a step of the expected number and a pending frame, and only selected here.
  logic [2:0] distance_zero, distance_behind;
  logic       stepped, distance_is_zero, distance_is_behind;
  logic [1:0] distance_case;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      logic [SEQ_W-1:0] candidate;
      candidate = word_p[31:20] - expected - SEQ_W'(k);
      distance_zero[k]   <= candidate == '0;
      distance_behind[k] <= candidate[SEQ_W-1];
    end
    stepped <= verdict_good;
  end

  // Unless the verdict in this cycle is bad, the pending frame counts whenever it is accepting,
  // so the acceptance needs the CRC compare only through the bad verdict itself
  logic distance_zero_good;

  assign distance_case      = 2'(stepped) + 2'(pending && pending_accepting);
  assign distance_zero_good = distance_zero[distance_case];
  assign distance_is_zero   = verdict_bad ? distance_zero[2'(stepped)] : distance_zero_good;
  assign distance_is_behind = verdict_bad ? distance_behind[2'(stepped)] : distance_behind[distance_case];

  // CONTROL WORD FIELDS
  logic [SESSION_W-1:0] init_session;
  logic                 init_seen, init_reply, resume_seen, resume_reply;

  assign init_session = link.seq[SESSION_W-1:0];
  assign init_reply   = link.value[10];
  assign init_seen    = link.value[11];
  assign resume_seen  = link.value[0];
  assign resume_reply = link.value[1];

  logic control_word, reinit, reinit_q, peer_retrains, lock_lost_q, drop_frame;
  logic session_differs, echo_matches, peer_session_written;

  assign control_word  = frame_state == BETWEEN && control_ok;
  assign peer_retrains = !word_locked || train_q;
  assign reinit        = frame_state == BETWEEN && init_ok && run && (!init_seen || session_differs);

  // The session compares of an INIT word are made as the word arrives, against the
  // values that the word now being decoded writes, so two INIT words in a row see
  // each other

  assign peer_session_written = frame_state == BETWEEN && init_ok && (!run || reinit);

  // Both candidates are compared at once and only selected at the end. The stepped session
  // is registered, which is safe because the session never steps in two cycles in a row.
  logic [SESSION_W-1:0] session_stepped;

  always_ff @(posedge clk) begin
    logic differs_from_word, differs_from_peer, echo_current, echo_stepped;
    differs_from_word = word_p[29:20] != init_session;
    differs_from_peer = word_p[29:20] != peer_session;
    echo_current      = word_p[17:8] == session;
    echo_stepped      = word_p[17:8] == session_stepped;
    session_stepped   <= session + 1'b1;
    session_differs   <= peer_session_written ? differs_from_word : differs_from_peer;
    echo_matches      <= (reinit || fresh) ? echo_stepped : echo_current;
  end

  // Counter events are registered and counted a cycle later, off the decision paths
  logic [2:0] count_crc_errors, count_naks;
  logic [0:0] count_frames_in;

  // RECEIVE
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      run                 <= 1'b0;
      init_got            <= 1'b0;
      resume_got          <= 1'b1;
      resume_done         <= 1'b1;
      fresh               <= 1'b1;
      peer_session        <= '0;
      expected            <= '0;
      nak_out             <= 1'b0;
      init_answers        <= '0;
      resume_answers      <= '0;
      ack_requests        <= '0;
      nak_requests        <= '0;
      peer_replays        <= '0;
      peer_ack            <= '0;
      peer_nak            <= '0;
      peer_limit          <= '0;
      frame_state         <= BETWEEN;
      accepting           <= 1'b0;
      at_expected         <= 1'b0;
      hunting             <= 1'b0;
      remaining           <= '0;
      frame_vc            <= '0;
      frame_length        <= '0;
      frame_start         <= '0;
      pending             <= 1'b0;
      pending_accepting   <= 1'b0;
      pending_at_expected <= 1'b0;
      pending_vc          <= '0;
      pending_length      <= '0;
      pending_start       <= '0;
      pending_end         <= '0;
      verdict_ready       <= 1'b0;
      crc_received        <= '0;
      crc_zero            <= 1'b0;
      write_ptr           <= '0;
      commit_ptr          <= '0;
      frame_good          <= 1'b0;
      frame_bad           <= 1'b0;
      lock_lost_q         <= 1'b0;
      reinit_q            <= 1'b0;
      count_crc_errors    <= '0;
      count_frames_in     <= '0;
      count_naks          <= '0;
    end else begin
      frame_good  <= 1'b0;
      frame_bad   <= 1'b0;
      lock_lost_q <= lock_lost;
      reinit_q    <= reinit;
      count_crc_errors <= '0;
      count_frames_in  <= '0;
      count_naks       <= '0;

      if (fresh) fresh <= 1'b0;

      // VERDICT
      verdict_ready <= pending && !verdict_ready;
      if (verdict_ready) begin
        pending <= 1'b0;
        if (crc_match) frame_good <= 1'b1;
        else begin
          frame_bad <= 1'b1;
          count_crc_errors[0] <= 1'b1;
        end

        if (pending_accepting && crc_match) begin
          expected   <= expected + 1'b1;
          commit_ptr <= pending_end;
          nak_out    <= 1'b0;
          count_frames_in[0] <= 1'b1;
        end else if (pending_at_expected) begin
          // A bad copy of the expected frame, or one that found no room, asks again. The frame
          // now arriving keeps its own decision, because it was judged against this outcome,
          // and clearing it here would leave its first words behind the write pointer.
          nak_out      <= 1'b1;
          nak_requests <= REQUEST_W'(step(16'(nak_requests)));
          count_naks[0] <= 1'b1;
        end
      end

      // FRAMES
      case (frame_state)
        BETWEEN:
          if (frame_ok) begin
            hunting <= 1'b0;
            if (!header_valid) begin
              count_crc_errors[1] <= 1'b1;
              frame_bad <= 1'b1;
            end else begin
              frame_state  <= PAYLOAD;
              remaining    <= link.value;
              frame_vc     <= link.vc[2:0];
              frame_length <= link.value;
              frame_start  <= verdict_bad ? pending_start : write_ptr;
              accepting    <= run && distance_zero_good && staging_room && !verdict_bad;
              at_expected  <= run && distance_is_zero;
              if (run && !distance_is_zero && !distance_is_behind) begin
                if (!nak_out) begin
                  nak_out      <= 1'b1;
                  nak_requests <= REQUEST_W'(step(16'(nak_requests)));
                  count_naks[1] <= 1'b1;
                end
              end else if (run && distance_is_behind) begin
                ack_requests <= REQUEST_W'(step(16'(ack_requests)));
              end
            end
          end else if (stray_q) begin
            // One header error for every run of words that fit nothing
            if (!hunting || marker_q) begin
              count_crc_errors[2] <= 1'b1;
              frame_bad <= 1'b1;
            end
            hunting <= 1'b1;
            if (!nak_out && run && resume_got) begin
              nak_out      <= 1'b1;
              nak_requests <= REQUEST_W'(step(16'(nak_requests)));
              count_naks[2] <= 1'b1;
            end
          end

        PAYLOAD: begin
          remaining <= remaining - 12'd6;
          if (remaining <= 12'd6) frame_state <= CHECK;
          // This frame was judged as if the pending one passed, so it is neither accepted
          // nor at the expected number once that one fails
          if (verdict_bad) begin
            accepting   <= 1'b0;
            at_expected <= 1'b0;
          end
        end

        CHECK: begin
          frame_state         <= BETWEEN;
          crc_received        <= word_q[47:16];
          crc_zero            <= word_q[15:0] == '0;
          pending             <= 1'b1;
          pending_accepting   <= accepting && !verdict_bad;
          pending_at_expected <= at_expected;
          pending_vc          <= frame_vc;
          pending_length      <= frame_length;
          pending_start       <= frame_start;
          pending_end         <= write_ptr;
          accepting           <= 1'b0;
        end

        default: frame_state <= BETWEEN;
      endcase

      if (stage_write) write_ptr <= write_ptr + 1'b1;
      if (verdict_bad) write_ptr <= pending_start;

      // CONTROL WORDS
      if (control_word)
        unique case (1'b1)
          kind_ack: if (run && resume_got) peer_ack <= link.seq;

          kind_nak: if (run && resume_got) begin
            peer_ack     <= link.seq;
            peer_nak     <= link.seq;
            peer_replays <= REQUEST_W'(step(16'(peer_replays)));
          end

          kind_credit: if (run && resume_got && credit_vc_ok) peer_limit[link.vc[2:0]] <= link.value;

          kind_resume: if (run) begin
            peer_ack <= link.seq;
            if (resume_done ? !resume_seen : !resume_got) begin
              peer_nak     <= link.seq;
              peer_replays <= REQUEST_W'(step(16'(peer_replays)));
            end
            if (!resume_done) begin
              resume_got <= 1'b1;
              if (resume_seen) resume_done <= 1'b1;
            end else if (!resume_reply) begin
              resume_answers <= REQUEST_W'(step(16'(resume_answers)));
            end
          end

          kind_init:
            if (!run || reinit) begin
              init_got     <= 1'b1;
              peer_session <= init_session;
              if (init_seen && echo_matches && !reinit) begin
                run         <= 1'b1;
                resume_got  <= 1'b1;
                resume_done <= 1'b1;
              end
            end else if (!init_reply) begin
              init_answers <= REQUEST_W'(step(16'(init_answers)));
            end

          default: ;
        endcase

      // RETRAIN
      if (peer_retrains && run) begin
        resume_got  <= 1'b0;
        resume_done <= 1'b0;
      end

      if (!word_locked && frame_state != BETWEEN) begin
        frame_state <= BETWEEN;
        accepting   <= 1'b0;
        // A bad verdict in this cycle has already stepped back further
        if (accepting && !verdict_bad) write_ptr <= frame_start;
      end

      // The far end was cold reset, so this end starts a new session
      if (reinit) begin
        run           <= 1'b0;
        resume_got    <= 1'b1;
        resume_done   <= 1'b1;
        expected      <= '0;
        nak_out       <= 1'b0;
        pending       <= 1'b0;
        verdict_ready <= 1'b0;
        write_ptr     <= commit_ptr;
      end

      // These fields move only while running, so their clear can follow a cycle later,
      // off the decode path
      if (reinit_q) begin
        peer_ack   <= '0;
        peer_nak   <= '0;
        peer_limit <= '0;
      end

    end

  // COUNTER EVENTS
  // Registered, which keeps the pending counts of the counter RAM off the drain decision
  always_ff @(posedge clk or posedge rst)
    if (rst) count_events <= '0;
    else begin
      count_events[COUNT_FRAMES_IN]   <= count_frames_in != '0;
      count_events[COUNT_CRC_ERRORS]  <= count_crc_errors != '0;
      count_events[COUNT_NAKS]        <= count_naks != '0;
      count_events[COUNT_LOCK_LOSSES] <= lock_lost && !lock_lost_q;
      count_events[COUNT_RETRAINS]    <= training_started;
      count_events[COUNT_DROPS]       <= drop_frame;
    end

  // SESSION
  // Steps once after every cold reset and at every re-initialisation, and has no reset
  // verilator lint_off SYNCASYNCNET
  always_ff @(posedge clk) if (!rst && (fresh || reinit)) session <= session + 1'b1;
  // verilator lint_on SYNCASYNCNET

  // STAGING BUFFER
  logic [47:0] stage_read_data, stage_word;
  logic        stage_fetch, stage_valid, stage_loaded, stage_take;

  // A word that meets a bad verdict is still written. It lies beyond the commit point and the
  // write pointer steps back over it, which keeps the verdict off the write enable.
  assign stage_write = frame_state == PAYLOAD && accepting;

  ram_sdp #(.WIDTH(48), .DEPTH(1 << STAGE_LOG2)) u_staging (
    .clk,
    .write(stage_write), .write_addr(write_ptr[STAGE_LOG2-1:0]), .write_data(word_q),
    .read(stage_fetch), .read_addr(fetch_ptr[STAGE_LOG2-1:0]), .read_data(stage_read_data)
  );

  // One committed word is read ahead into a holding register. The pointer compare is
  // registered. A fetch is never made right after another, so the flag then always sees
  // the current read pointer, and a commit that it misses only delays the next fetch.
  logic committed;

  always_ff @(posedge clk or posedge rst)
    if (rst) committed <= 1'b0;
    else committed <= fetch_ptr != commit_ptr;

  assign stage_fetch = (!stage_valid || stage_take) && !stage_loaded && committed;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fetch_ptr    <= '0;
      stage_valid  <= 1'b0;
      stage_loaded <= 1'b0;
      stage_word   <= '0;
    end else begin
      stage_loaded <= stage_fetch;
      if (stage_fetch) fetch_ptr <= fetch_ptr + 1'b1;
      if (stage_take) stage_valid <= 1'b0;
      if (stage_loaded) begin
        stage_valid <= 1'b1;
        stage_word  <= stage_read_data;
      end
    end

  // FRAME DESCRIPTIONS
  logic                meta_valid, meta_take;
  logic [2:0]          meta_vc;
  logic [LENGTH_W-1:0] meta_length;
  logic [CREDIT_W-1:0] meta_cost;

  logic [3 + LENGTH_W + CREDIT_W - 1:0] meta [16];
  logic [4:0] meta_write_ptr, meta_read_ptr;

  always_ff @(posedge clk)
    if (verdict_good) meta[meta_write_ptr[3:0]] <= {pending_vc, pending_length, credit_cost(pending_length)};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      meta_write_ptr <= '0;
      meta_read_ptr  <= '0;
    end else begin
      if (verdict_good) meta_write_ptr <= 5'(step(16'(meta_write_ptr)));
      if (meta_take) meta_read_ptr <= 5'(step(16'(meta_read_ptr)));
    end

  assign meta_used = meta_write_ptr - meta_read_ptr;

  // The head description and its fit are registered, so a description is used only
  // once it has been present for two cycles
  logic       head_fits;
  logic [1:0] head_age;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      head_age    <= '0;
      meta_vc     <= '0;
      meta_length <= '0;
      meta_cost   <= '0;
      head_fits   <= 1'b0;
    end else begin
      if (meta_used == '0 || meta_take) head_age <= '0;
      else if (head_age != 2'd2) head_age <= 2'(step(16'(head_age)));
      {meta_vc, meta_length, meta_cost} <= meta[meta_read_ptr[3:0]];
      head_fits <= free_q[meta_vc] >= meta_cost;
    end

  assign meta_valid = head_age == 2'd2;

  // DRAIN TO THE CHANNEL BUFFERS
  // Six-byte staging words are cut into four-byte words through a ten-byte window
  logic                drain_active, drain_drop;
  logic [2:0]          drain_vc;
  logic [LENGTH_W-1:0] bytes_in;
  logic                in_last, input_done;  // bytes_in at most 6, every byte taken
  logic [79:0]         window;
  logic [3:0]          added;
  logic                emit, take;
  logic [9:0]          have_above;  // bit p set while more than p bytes are held
  logic [10:0]         have_exact;  // bit k set while exactly k bytes are held

  assign drop_frame = meta_take && !head_fits;
  assign meta_take  = !drain_active && meta_valid && drain_idle == 2'd3;

  // A frame is started only when its whole cost fits its buffer, so the words of a frame
  // never wait for room and one slow reader never holds up the other channels. The check
  // waits three cycles after the previous frame, so the registered free count includes
  // every word written.
  always_ff @(posedge clk or posedge rst)
    if (rst) drain_idle <= '0;
    else if (drain_active || meta_take) drain_idle <= '0;
    else if (drain_idle != 2'd3) drain_idle <= 2'(step(16'(drain_idle)));

  assign emit = drain_active && !drain_drop && (have_above[3] || (input_done && have_above[0]));
  // With a word emitted whenever four bytes are held, a window of at most eight bytes
  // always has room for six more
  assign take  = drain_active && stage_valid && !input_done && (drain_drop || !have_above[8]);
  assign added = in_last ? 4'(bytes_in) : 4'd6;
  assign stage_take = take;

  // The byte count is kept only as one-hot and threshold decodes. Its next value comes
  // from four candidates, one for each outcome of the emit and take decisions, which only
  // select at the end. The candidates are sums of products of the one-hot count and the
  // one-hot size of the word taken, with no adder in the way.
  logic [6:1]       added_exact;
  logic [3:0][9:0]  above_candidate;
  logic [3:0][10:0] exact_candidate;
  logic [1:0]       have_case;

  always_comb
    for (int a = 1; a <= 6; a++) added_exact[a] = in_last ? bytes_in[3:0] == 4'(a) : a == 6;

  always_comb begin
    above_candidate = '0;
    exact_candidate = '0;
    for (int c = 0; c < 4; c++)
      for (int h = 0; h <= 10; h++) begin
        int base;
        base = (c >= 2) ? ((h >= 4) ? h - 4 : 0) : h;
        if (c % 2 == 0) begin
          for (int p = 0; p < 10; p++) if (base > p) above_candidate[c][p] |= have_exact[h];
          exact_candidate[c][base] |= have_exact[h];
        end else if (h % 2 == 0 && ((c >= 2) ? (h >= 4 && h <= 8) : h <= 2)) begin
          for (int a = 1; a <= 6; a++) begin
            for (int p = 0; p < 10; p++) if (base + a > p) above_candidate[c][p] |= have_exact[h] & added_exact[a];
            exact_candidate[c][base + a] |= have_exact[h] & added_exact[a];
          end
        end
      end
  end

  assign have_case = {emit, take && !drain_drop};
  // Window update as two candidates, without and with an emitted word, selected last.
  // Whole words only ever arrive at an even byte count of 0, 2 or 4 after the emit, because
  // the count stays even until the last word of the frame is taken.
  logic [79:0] window_next;

  always_comb
    for (int p = 0; p < 10; p++) begin
      logic [7:0] kept_byte, shifted_byte, insert_plain, insert_shifted;
      kept_byte      = window[79 - 8*p -: 8];
      shifted_byte   = (p < 6) ? window[79 - 8*(p + 4) -: 8] : 8'h0;
      insert_plain   = '0;
      insert_shifted = '0;
      for (int k = 0; k <= 4; k += 2)
        if (p - k >= 0 && p - k < 6) begin
          insert_plain   |= {8{have_exact[k]}}     & stage_word[47 - 8*(p - k) -: 8];
          insert_shifted |= {8{have_exact[k + 4]}} & stage_word[47 - 8*(p - k) -: 8];
        end
      if (emit)
        window_next[79 - 8*p -: 8] = (p < 6 && have_above[p + 4]) ? shifted_byte
                                     : take ? insert_shifted : 8'h0;
      else
        window_next[79 - 8*p -: 8] = have_above[p] ? kept_byte : take ? insert_plain : 8'h0;
    end

  // Buffer writes leave from registers, which keeps the drain decision away from the
  // crossing buffer's pointer logic
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      buffer_valid <= '0;
      buffer_data  <= '0;
    end else begin
      buffer_valid <= '0;
      buffer_valid[drain_vc] <= emit;
      buffer_data.data  <= window[79:48];
      buffer_data.last  <= input_done && !have_above[4];
      buffer_data.empty <= input_done ? {have_exact[1] || have_exact[2], have_exact[1] || have_exact[3]} : 2'd0;
      buffer_data.error <= 1'b0;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      drain_active <= 1'b0;
      drain_drop   <= 1'b0;
      drain_vc     <= '0;
      bytes_in     <= '0;
      in_last      <= 1'b0;
      input_done   <= 1'b0;
      window       <= '0;
      have_above   <= '0;
      have_exact   <= 11'd1;
      consumed     <= '0;
    end else begin
      if (meta_take) begin
        drain_active <= 1'b1;
        drain_drop   <= drop_frame;
        drain_vc     <= meta_vc;
        bytes_in     <= meta_length;
        in_last      <= meta_length <= 12'd6;
        input_done   <= 1'b0;
        have_above   <= '0;
        have_exact   <= 11'd1;
      end else if (drain_active) begin
        window <= window_next;
        if (take) begin
          bytes_in   <= bytes_in - 12'(added);
          in_last    <= bytes_in <= 12'd12;
          input_done <= in_last;
        end
        have_above <= above_candidate[have_case];
        have_exact <= exact_candidate[have_case];

        if ((emit && input_done && !have_above[4]) || (drain_drop && take && in_last))
          drain_active <= 1'b0;
      end

      // A word counts as consumed when it is written, in step with the free count
      for (int v = 0; v < VCS; v++) if (buffer_valid[v]) consumed[v] <= consumed[v] + 1'b1;

      if (reinit) consumed <= '0;
    end

  // OWN LIMITS
  // A written word counts as consumed and as used space, so a limit moves only when
  // the reader frees a word. Both terms are registered alike to keep them in step.
  always_ff @(posedge clk) begin
    free_q     <= buffer_free;
    consumed_q <= consumed;
    for (int v = 0; v < VCS; v++) own_limit[v] <= consumed_q[v] + free_q[v];
  end

endmodule
