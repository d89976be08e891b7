// Inbound link layer from the aligned words to the channel buffers.
module link_rx
  import toe_pkg::*;
  import link_pkg::*;
(
  input  logic        clk,     // lrx
  input  logic        rst,     // cold reset only, a retrain keeps this state

  // ALIGNED WORDS
  input  logic [47:0] word,
  input  logic [7:0]  word_check,  // header check of the word, registered with it
  input  logic        locked,
  input  logic        lock_lost,
  input  logic        training_started,
  output logic        frame_good,
  output logic        frame_bad,

  // CHANNEL BUFFERS
  output logic  [VCS-1:0] buffer_valid,
  output word_t [VCS-1:0] buffer_data,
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
  // The check code is a parity tree of three LUT levels. The physical layer builds it beside
  // its own word register, and this stage only carries it, so no tree hangs on the long
  // nets from the word register. Every use of the word and the lock state moves with it.
  // The wide compares of the word are made in the same stage.
  logic [47:0]    word_p;
  logic           locked_p, marker_p, train_p, pattern_p;  // marker_p only for a locked word
  logic           frame_kind_p, init_kind_p, ack_kind_p, nak_kind_p, resume_kind_p;
  logic [7:0]     syndrome_p;  // zero for a good check
  logic [VCS-1:0] credit_p;    // CREDIT word of each channel, check not yet known
  logic [2:0][SEQ_W-1:0] sequence_less;  // sequence field less 0, 1 and 2, for the distances

  always_ff @(posedge clk) begin
    word_p     <= word;
    locked_p   <= locked;
    syndrome_p <= word_check;
    marker_p   <= locked && word[47:40] == MARKER;
    train_p    <= word == WORD_TRAIN;
    pattern_p  <= word == WORD_TRAIN || word == WORD_READY || word == WORD_IDLE;
    for (int v = 0; v < VCS; v++) credit_p[v] <= word[39:36] == TYPE_CREDIT && word[35:32] == 4'(v);
    for (int k = 0; k < 3; k++) sequence_less[k] <= word[31:20] - SEQ_W'(k);

    frame_kind_p  <= word[39:36] == TYPE_FRAME;
    init_kind_p   <= word[39:36] == TYPE_INIT;
    ack_kind_p    <= word[39:36] == TYPE_ACK;
    nak_kind_p    <= word[39:36] == TYPE_NAK;
    resume_kind_p <= word[39:36] == TYPE_RESUME;
  end

  // WORD DECODE
  // Kinds and header fields are decoded alongside the word register, from a check flag
  // that already holds the lock state and from kinds decoded in the syndrome stage
  logic [47:0] word_q;
  logic        train_q, header_valid;
  logic        ack_ok, nak_ok, resume_ok;  // control word of that kind with a good check, locked
  logic [VCS-1:0] credit_for;  // locked CREDIT word with a good check, for each channel
  logic        frame_ok, control_ok, init_ok;  // link word of that kind with a good check, locked
  logic        stray_q;  // locked word that is no link word, pattern or idle
  logic        check_ok;
  // verilator lint_off UNUSEDSIGNAL
  link_word_t  link;
  // verilator lint_on UNUSEDSIGNAL

  assign check_ok = marker_p && syndrome_p == '0;

  // The lock state is registered with the word, which also keeps the receiver's own copy
  // close to its many loads
  logic word_locked;

  always_ff @(posedge clk) begin
    word_locked  <= locked_p;
    word_q       <= word_p;
    train_q      <= train_p;
    frame_ok     <= check_ok && frame_kind_p;
    control_ok   <= check_ok && !frame_kind_p;
    init_ok      <= check_ok && init_kind_p;
    stray_q      <= locked_p && !check_ok && !pattern_p;
    ack_ok       <= check_ok && ack_kind_p;
    nak_ok       <= check_ok && nak_kind_p;
    credit_for   <= {VCS{check_ok}} & credit_p;
    resume_ok    <= check_ok && resume_kind_p;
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
  localparam int LANES     = 2;
  localparam int META_LOG2 = 5;

  logic [STAGE_LOG2:0] write_ptr, commit_ptr, release_ptr;
  logic [VCS-1:0][CREDIT_W-1:0] free_q, consumed_q;
  logic                stage_write;
  logic [META_LOG2:0]  meta_count;  // descriptions held, kept beside the pointers
  logic                staging_room;

  // Room for the frame, exact to the word. Six times the free words is compared with the
  // length, which needs no divider. The free count is taken two cycles before the header
  // is judged, and the write pointer can step twice in between, so two words are held back.
  // The count then goes below zero while the last frame fills them, which reads as no room.
  // Pointers that move otherwise only add room.
  logic [STAGE_LOG2:0]   used_words;
  logic [STAGE_LOG2+1:0] free_words;
  logic [STAGE_LOG2+3:0] free_bytes;
  logic [STAGE_LOG2+4:0] room_left;  // a subtraction, so that the compare maps to a carry chain

  assign used_words = write_ptr - release_ptr;
  assign room_left  = {1'b0, free_bytes} - (STAGE_LOG2 + 5)'(word_p[19:8]);

  always_ff @(posedge clk) begin
    free_words   <= (STAGE_LOG2 + 2)'((1 << STAGE_LOG2) - 2) - {1'b0, used_words};
    free_bytes   <= free_words[STAGE_LOG2+1] ? '0
                  : (STAGE_LOG2 + 4)'({free_words[STAGE_LOG2:0], 2'b00}) + (STAGE_LOG2 + 4)'({free_words[STAGE_LOG2:0], 1'b0});
    staging_room <= !room_left[STAGE_LOG2+4] && meta_count <= (META_LOG2 + 1)'((1 << META_LOG2) - 3);
  end

  // CRC
  logic [31:0] crc, crc_step;
  logic        crc_data;

  assign crc_data = (frame_state == BETWEEN && frame_ok) || (word_locked && frame_state == PAYLOAD);

  link_crc32 u_crc (.clk, .clear(!crc_data), .valid(crc_data), .data(word_q), .crc);

  // The received CRC is compared bit by bit in CHECK with the step of the last payload
  // word, which the CRC register takes at the same edge. A CHECK cycle always follows a
  // payload word, and the result is used only in the cycle after CHECK. A wrong zero field
  // fails the frame like a wrong CRC, so its words are taken back.
  // The data term is the same register as the one in the CRC unit, and synthesis merges them.
  logic [31:0] last_term, crc_differs;
  logic        match_next;

  assign crc_step = ~(crc32_state_term(~crc) ^ last_term);

  always_ff @(posedge clk) begin
    last_term   <= crc32_data_term(word_q);
    crc_differs <= crc_step ^ word_q[47:16];
  end

  assign match_next = crc_differs == '0 && crc_zero;

  always_ff @(posedge clk) crc_match <= match_next;

  // HEADER DECISION
  // The verdict of an accepted frame is registered from the CRC compare and its arming, so
  // the request, sequence and pointer registers see it straight from flops
  logic verdict_good, verdict_bad, verdict_armed, armed_next;

  // A frame whose predecessor is still being checked is judged as if that one passed.
  // The distance to the expected number is prepared a word ahead for the three cases
  // of a step of the expected number and a pending frame, and only selected here.
  logic [2:0] distance_zero, distance_behind, distance_ahead;
  logic       stepped, distance_is_zero, distance_is_behind, distance_is_ahead;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      logic [SEQ_W-1:0] candidate;
      // Equality needs no carry, only the sign of the distance does
      candidate = sequence_less[k] - expected;
      distance_zero[k]   <= sequence_less[k] == expected;
      distance_behind[k] <= candidate[SEQ_W-1];
      distance_ahead[k]  <= sequence_less[k] != expected && !candidate[SEQ_W-1];
    end
    stepped <= verdict_good;
  end

  // Unless the verdict in this cycle is bad, the pending frame counts whenever it is accepting,
  // so the acceptance needs the CRC compare only through the bad verdict itself. The step
  // of the expected number picks a pair of neighbouring candidates first, and the pending
  // frame picks within the pair last.
  logic       distance_zero_good, pending_counts, pending_passes;
  logic [1:0] zero_pair, behind_pair, ahead_pair;  // without and with the pending frame

  assign zero_pair          = stepped ? distance_zero[2:1] : distance_zero[1:0];
  assign behind_pair        = stepped ? distance_behind[2:1] : distance_behind[1:0];
  assign ahead_pair         = stepped ? distance_ahead[2:1] : distance_ahead[1:0];
  assign distance_zero_good = zero_pair[pending_counts];
  assign distance_is_zero   = zero_pair[pending_passes];
  assign distance_is_behind = behind_pair[pending_passes];
  assign distance_is_ahead  = ahead_pair[pending_passes];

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

  // A pending frame is never in CHECK, so its acceptance holds into the verdict cycle
  assign armed_next = pending_counts && !verdict_ready && !reinit;

  // The pending frame counts, and passes, as it will in the next cycle. A frame becomes
  // pending in CHECK and is otherwise kept until its verdict or a re-initialisation, which
  // is exactly when it is armed.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      verdict_armed  <= 1'b0;
      verdict_good   <= 1'b0;
      verdict_bad    <= 1'b0;
      pending_counts <= 1'b0;
      pending_passes <= 1'b0;
    end else begin
      verdict_armed  <= armed_next;
      verdict_good   <= armed_next && match_next;
      verdict_bad    <= armed_next && !match_next;
      pending_counts <= (frame_state == CHECK) ? accepting && !verdict_bad : armed_next;
      pending_passes <= (frame_state == CHECK) ? accepting && !verdict_bad && !(armed_next && !match_next)
                                               : armed_next && match_next;
    end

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

        if (verdict_good) begin
          expected   <= expected + 1'b1;
          commit_ptr <= pending_end;
          nak_out    <= 1'b0;
          count_frames_in[0] <= 1'b1;
        end else if (pending_at_expected) begin
          // A bad copy of the expected frame, or one that found no room, asks again. The frame
          // now arriving keeps its own decision, because it was judged against this outcome,
          // and clearing it here would leave its first words behind the write pointer. A
          // re-initialisation in the same cycle ends the session that the request belongs to,
          // and clears nak_out below. The request itself is stepped in the next cycle.
          nak_out       <= 1'b1;
          count_naks[0] <= !reinit;
        end
      end

      // The request of a bad verdict is stepped a cycle after the verdict, so the
      // re-initialisation decode stays out of the request count's enable. A request of the
      // frames below in the verdict cycle was the same NAK and has been stepped already. In
      // this cycle nak_out is set, so the frames below request nothing.
      if (count_naks[0] && count_naks[2:1] == '0) nak_requests <= REQUEST_W'(step(16'(nak_requests)));

      // FRAMES
      case (frame_state)
        BETWEEN:
          if (frame_ok) begin
            // A header with a bad field starts the hunt too, or its first payload word
            // would count as a second header error
            hunting <= !header_valid;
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
              if (run && distance_is_ahead) begin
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
            if (!hunting) begin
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
      // A valid control word ends the hunt as a frame header does. It is kept out of the
      // chain above, which leads to the NAK request.
      if (control_word) hunting <= 1'b0;

      // A credit word writes the limit of the channel decoded with the word
      for (int v = 0; v < VCS; v++)
        if (frame_state == BETWEEN && credit_for[v] && run && resume_got) peer_limit[v] <= link.value;

      // Each kind has its own decode flag, so no kind is decoded behind the control flag
      if (frame_state == BETWEEN) begin
        if (ack_ok && run && resume_got) peer_ack <= link.seq;

        if (nak_ok && run && resume_got) begin
          peer_ack     <= link.seq;
          peer_nak     <= link.seq;
          peer_replays <= REQUEST_W'(step(16'(peer_replays)));
        end

        if (resume_ok && run) begin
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

        if (init_ok) begin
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
        end
      end

      // RETRAIN
      if (peer_retrains && run) begin
        resume_got  <= 1'b0;
        resume_done <= 1'b0;
      end

      // A frame whose CRC word arrives as the lock is lost is already pending and is judged by
      // its CRC, so the write pointer stays at its end for the verdict to commit or step back
      if (!word_locked && frame_state == PAYLOAD) begin
        frame_state <= BETWEEN;
        accepting   <= 1'b0;
        // A bad verdict in this cycle has already stepped back further
        if (accepting && !verdict_bad) write_ptr <= frame_start;
      end

      // The far end was cold reset, so this end starts a new session. The frame being
      // assembled is dropped. A pending frame whose good verdict falls in this cycle is
      // committed above and delivered, so the write pointer goes to its end, otherwise a
      // pending frame is dropped with the write pointer at the commit point.
      if (reinit) begin
        run           <= 1'b0;
        resume_got    <= 1'b1;
        resume_done   <= 1'b1;
        expected      <= '0;
        nak_out       <= 1'b0;
        pending       <= 1'b0;
        verdict_ready <= 1'b0;
        write_ptr     <= verdict_good ? pending_end : commit_ptr;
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
  // Two drain lanes read the staging buffer in alternate cycles, so together they take one
  // six-byte word a cycle, the rate of the wire
  logic [47:0]                    stage_read_data;
  logic                           fetch_slot;  // lane that may read in this cycle
  logic [LANES-1:0]               stage_fetch, stage_valid, stage_loaded, stage_take, fetch_more;
  logic [LANES-1:0][47:0]         stage_word;
  logic [LANES-1:0][STAGE_LOG2:0] fetch_ptr, fetch_end;

  // A word that meets a bad verdict is still written. It lies beyond the commit point and the
  // write pointer steps back over it, which keeps the verdict off the write enable.
  assign stage_write = frame_state == PAYLOAD && accepting;

  // The write port is registered once more, so the write pointer and its decisions are not
  // placed by the block RAM. A frame is read only after its verdict, several cycles after its
  // last word, so the later write never meets a read.
  logic                  stage_write_q;
  logic [STAGE_LOG2-1:0] stage_address_q;
  logic [47:0]           stage_data_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) stage_write_q <= 1'b0;
    else stage_write_q <= stage_write;

  always_ff @(posedge clk) begin
    stage_address_q <= write_ptr[STAGE_LOG2-1:0];
    stage_data_q    <= word_q;
  end

  ram_sdp #(.WIDTH(48), .DEPTH(1 << STAGE_LOG2)) u_staging (
    .clk,
    .write(stage_write_q), .write_addr(stage_address_q), .write_data(stage_data_q),
    .read(|stage_fetch), .read_addr(fetch_ptr[fetch_slot][STAGE_LOG2-1:0]), .read_data(stage_read_data)
  );

  // Each lane reads ahead one word of its own frame into a holding register. A lane only
  // ever reads a committed frame, so no read meets the write address.
  always_comb
    for (int l = 0; l < LANES; l++)
      stage_fetch[l] = fetch_slot == 1'(l) && fetch_more[l] && (!stage_valid[l] || stage_take[l]);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fetch_slot   <= 1'b0;
      stage_valid  <= '0;
      stage_loaded <= '0;
      stage_word   <= '0;
    end else begin
      fetch_slot   <= !fetch_slot;
      stage_loaded <= stage_fetch;
      for (int l = 0; l < LANES; l++) begin
        if (stage_take[l]) stage_valid[l] <= 1'b0;
        if (stage_loaded[l]) begin
          stage_valid[l] <= 1'b1;
          stage_word[l]  <= stage_read_data;
        end
      end
    end

  // FRAME DESCRIPTIONS
  logic                meta_valid, meta_take;
  logic [2:0]          meta_vc;
  logic [LENGTH_W-1:0] meta_length;
  logic [CREDIT_W-1:0] meta_cost;
  logic [STAGE_LOG2:0] meta_start, meta_end;

  logic [3 + LENGTH_W + CREDIT_W + 2 * (STAGE_LOG2 + 1) - 1:0] meta [1 << META_LOG2];
  logic [META_LOG2:0] meta_write_ptr, meta_read_ptr;

  always_ff @(posedge clk)
    if (verdict_good)
      meta[meta_write_ptr[META_LOG2-1:0]] <= {pending_vc, pending_length, credit_cost(pending_length),
                                              pending_start, pending_end};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      meta_write_ptr <= '0;
      meta_read_ptr  <= '0;
    end else begin
      if (verdict_good) meta_write_ptr <= (META_LOG2 + 1)'(step(16'(meta_write_ptr)));
      if (meta_take) meta_read_ptr <= (META_LOG2 + 1)'(step(16'(meta_read_ptr)));
    end

  // The count is kept in a register of its own, so the room check and the head age
  // decode it without the subtraction of the two pointers
  always_ff @(posedge clk or posedge rst)
    if (rst) meta_count <= '0;
    else if (verdict_good && !meta_take) meta_count <= meta_count + 1'b1;
    else if (meta_take && !verdict_good) meta_count <= meta_count - 1'b1;

  // CHANNEL QUIET TIME
  // The free count of a channel buffer lags its writes by three cycles, so a frame for a
  // channel is started only when no lane has written to it for that long. This also keeps
  // the frames of one channel in order.
  logic [LANES-1:0]      drain_active;
  logic [LANES-1:0][2:0] drain_vc;
  logic [VCS-1:0][1:0]   quiet_count;

  always_ff @(posedge clk or posedge rst)
    if (rst) quiet_count <= '1;
    else
      for (int v = 0; v < VCS; v++) begin
        logic busy;
        busy = '0;
        for (int l = 0; l < LANES; l++) busy |= drain_active[l] && drain_vc[l] == 3'(v);
        if (busy) quiet_count[v] <= '0;
        else if (quiet_count[v] != 2'd3) quiet_count[v] <= 2'(step(16'(quiet_count[v])));
      end

  // The head description, its fit and its quiet time are registered, so a description is
  // used only once it has been present for two cycles. The quiet flag is taken a cycle
  // early, at a count of two, because no lane can start on the channel in between.
  // The cost is compared with the free count of every channel, and the channel of the same
  // description selects the result, which keeps the count multiplexer off the carry chain.
  logic           head_fits, head_quiet;
  logic           head_ready;  // valid and quiet, registered from the values they take next
  logic [1:0]     head_age;
  logic [VCS-1:0] fits_for, head_channel;  // head_channel is one-hot

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      head_age    <= '0;
      meta_vc     <= '0;
      meta_length <= '0;
      meta_cost   <= '0;
      meta_start  <= '0;
      meta_end    <= '0;
      fits_for     <= '0;
      head_channel <= '0;
      head_quiet   <= 1'b0;
      head_ready   <= 1'b0;
    end else begin
      if (meta_count == '0 || meta_take) head_age <= '0;
      else if (head_age != 2'd2) head_age <= 2'(step(16'(head_age)));
      {meta_vc, meta_length, meta_cost, meta_start, meta_end} <= meta[meta_read_ptr[META_LOG2-1:0]];
      for (int v = 0; v < VCS; v++) begin
        fits_for[v]     <= free_q[v] >= meta_cost;
        head_channel[v] <= meta_vc == 3'(v);
      end
      head_quiet <= quiet_count[meta_vc][1];
      head_ready <= !(meta_count == '0 || meta_take) && head_age != 2'd0 && quiet_count[meta_vc][1];
    end

  // The size of the first word a lane takes is decoded in the same stage as the fit
  logic       head_short;  // the whole frame fits one word
  logic       head_twelve; // the frame fits two words
  logic [6:1] head_exact;
  logic [5:0] head_above;

  always_ff @(posedge clk) begin
    head_short  <= meta_length <= 12'd6;
    head_twelve <= meta_length <= 12'd12;
    for (int a = 1; a <= 6; a++) head_exact[a] <= (meta_length <= 12'd6) ? meta_length[3:0] == 4'(a) : a == 6;
    for (int p = 0; p < 6; p++) head_above[p] <= (meta_length <= 12'd6) ? meta_length[3:0] > 4'(p) : 1'b1;
  end

  assign meta_valid = head_age == 2'd2;
  assign head_fits  = |(fits_for & head_channel);

  // LANE CHOICE
  // Lane 1 takes a frame only while lane 0 is busy. The staging words are released behind
  // the older frame still being read.
  logic lane_pick, older;
  logic [STAGE_LOG2:0] taken_end;
  logic [LANES-1:0]    lane_start;

  assign lane_pick     = drain_active[0];
  assign lane_start[0] = head_ready && !drain_active[0];
  assign lane_start[1] = head_ready && drain_active[0] && !drain_active[1];
  assign meta_take     = |lane_start;
  assign drop_frame    = meta_take && !head_fits;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      older       <= 1'b0;
      taken_end   <= '0;
      release_ptr <= '0;
    end else begin
      if (meta_take) begin
        taken_end <= meta_end;
        older     <= fetch_more[!lane_pick] ? !lane_pick : lane_pick;
      end
      release_ptr <= fetch_more[older]  ? fetch_ptr[older]
                   : fetch_more[!older] ? fetch_ptr[!older] : taken_end;
    end

  // DRAIN TO THE CHANNEL BUFFERS
  // Six-byte staging words are cut into four-byte words through a ten-byte window in each lane
  logic [LANES-1:0]                drain_drop;
  logic [LANES-1:0][LENGTH_W-1:0]  bytes_in;
  logic [LANES-1:0]                in_last, input_done;  // bytes_in at most 6, every byte taken
  logic [LANES-1:0][79:0]          window;
  logic [LANES-1:0][3:0]           added;
  logic [LANES-1:0]                emit, take, fill_take;  // registered from their next values
  logic [LANES-1:0]                emit_open, fill_open, drop_open;  // lane state terms, registered
  logic [LANES-1:0][9:0]           have_above;  // bit p set while more than p bytes are held
  logic [LANES-1:0][10:0]          have_exact;  // bit k set while exactly k bytes are held
  word_t [LANES-1:0]               lane_word;

  // A frame is started only when its whole cost fits its buffer, so the words of a frame
  // never wait for room and one slow reader never holds up the other channels.
  // A lane emits a word while it holds four bytes, or any once its input is done. It takes
  // a word while it holds at most eight, because a window of at most eight bytes always has
  // room for six more. Both decisions are registered from the lane state of the next cycle,
  // so the gearbox, the byte count and the fetch start from flops.
  always_comb
    for (int l = 0; l < LANES; l++) begin
      added[l]      = in_last[l] ? 4'(bytes_in[l]) : 4'd6;
      stage_take[l] = take[l];
    end

  // The byte count is kept only as one-hot and threshold decodes. Its next value comes
  // from four candidates, one for each outcome of the emit and take decisions, which only
  // select at the end. A candidate without a take is the count itself or the count less
  // four, read straight from the decodes. A candidate with a take is a sum of products of
  // the even count and the size of the word taken, which is kept one-hot and as thresholds
  // in flops, so no adder and no wide OR is in the way.
  logic [LANES-1:0][6:1]       added_exact;  // size of the next word taken, registered
  logic [LANES-1:0][5:0]       added_above;  // bit p set while that size is more than p
  logic [LANES-1:0][3:0][9:0]  above_candidate;
  logic [LANES-1:0][3:0][10:0] exact_candidate;
  logic [LANES-1:0][1:0]       have_case;

  always_comb begin
    above_candidate = '0;
    exact_candidate = '0;
    for (int l = 0; l < LANES; l++) begin
      // Without a take
      above_candidate[l][0] = have_above[l];
      exact_candidate[l][0] = have_exact[l];
      above_candidate[l][2] = 10'(have_above[l][9:4]);
      exact_candidate[l][2] = {4'd0, have_exact[l][10:5], !have_above[l][4]};

      // With a take, at a count of 0 or 2, and of 4, 6 or 8 with an emit
      for (int h = 0; h <= 8; h += 2) begin
        int base;
        base = (h >= 4) ? h - 4 : h;
        for (int p = 0; p < 10; p++)
          if (p - base < 0) above_candidate[l][(h >= 4) ? 3 : 1][p] |= have_exact[l][h];
          else if (p - base <= 5) above_candidate[l][(h >= 4) ? 3 : 1][p] |= have_exact[l][h] & added_above[l][p - base];
        for (int a = 1; a <= 6; a++)
          exact_candidate[l][(h >= 4) ? 3 : 1][base + a] |= have_exact[l][h] & added_exact[l][a];
      end
    end
  end

  always_comb
    for (int l = 0; l < LANES; l++) have_case[l] = {emit[l], fill_take[l]};

  // Next lane state for the decisions. An idle lane holds no bytes and no open flag, so a
  // lane that starts neither emits nor fills in its first cycle, and takes only a word
  // that has arrived.
  logic [LANES-1:0]       stage_valid_next, input_done_next, fill_open_next, drop_open_next;
  logic [LANES-1:0][9:0]  above_next;

  always_comb
    for (int l = 0; l < LANES; l++) begin
      stage_valid_next[l] = stage_loaded[l] || (stage_valid[l] && !take[l]);
      input_done_next[l]  = take[l] ? in_last[l] : input_done[l];
      fill_open_next[l]   = fill_open[l] && !(take[l] && in_last[l]);
      drop_open_next[l]   = drop_open[l] && !(take[l] && in_last[l]);
      above_next[l]       = above_candidate[l][have_case[l]];
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      emit      <= '0;
      take      <= '0;
      fill_take <= '0;
    end else
      for (int l = 0; l < LANES; l++)
        if (drain_active[l]) begin
          emit[l]      <= emit_open[l] && (above_next[l][3] || (input_done_next[l] && above_next[l][0]));
          take[l]      <= stage_valid_next[l] && ((fill_open_next[l] && !above_next[l][8]) || drop_open_next[l]);
          fill_take[l] <= stage_valid_next[l] && fill_open_next[l] && !above_next[l][8];
        end else begin
          emit[l]      <= 1'b0;
          take[l]      <= lane_start[l] && stage_valid_next[l];
          fill_take[l] <= lane_start[l] && stage_valid_next[l] && !drop_frame;
        end

  // WINDOW UPDATE
  // Whole words only ever arrive at an even byte count of 0, 2 or 4 after the emit, because
  // the count stays even until the last word of the frame is taken. A byte is kept, shifted
  // by four, or inserted from the word taken at that count, and the three never meet. The
  // insert position depends only on the count, so three insert selects serve every byte.
  logic [LANES-1:0][79:0] window_next;
  logic [LANES-1:0][4:0] insert_at;  // count 0, 2 or 4 after the emit, bits 0, 2 and 4

  always_comb
    for (int l = 0; l < LANES; l++) begin
      insert_at[l] = '0;
      for (int k = 0; k <= 4; k += 2)
        insert_at[l][k] = take[l] && (emit[l] ? have_exact[l][k + 4] : have_exact[l][k]);
    end

  always_comb
    for (int l = 0; l < LANES; l++)
      for (int p = 0; p < 10; p++) begin
        logic [7:0] kept_byte, shifted_byte, byte_next;
        kept_byte    = window[l][79 - 8*p -: 8];
        shifted_byte = (p < 6) ? window[l][79 - 8*(p + 4) -: 8] : 8'h0;
        byte_next    = ({8{!emit[l] && have_above[l][p]}} & kept_byte)
                     | ({8{emit[l] && p < 6 && have_above[l][(p < 6) ? p + 4 : 9]}} & shifted_byte);
        for (int k = 0; k <= 4; k += 2)
          if (p - k >= 0 && p - k < 6) byte_next |= {8{insert_at[l][k]}} & stage_word[l][47 - 8*(p - k) -: 8];
        window_next[l][79 - 8*p -: 8] = byte_next;
      end

  always_comb
    for (int l = 0; l < LANES; l++) begin
      lane_word[l].data  = window[l][79:48];
      lane_word[l].last  = input_done[l] && !have_above[l][4];
      lane_word[l].empty = input_done[l] ? {have_exact[l][1] || have_exact[l][2], have_exact[l][1] || have_exact[l][3]}
                                         : 2'd0;
      lane_word[l].error = 1'b0;
    end

  // Buffer writes leave from registers, which keeps the drain decision away from the
  // crossing buffer's pointer logic. The two lanes never hold the same channel.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      buffer_valid <= '0;
      buffer_data  <= '0;
    end else
      for (int v = 0; v < VCS; v++) begin
        logic second;
        second = drain_active[1] && drain_vc[1] == 3'(v);
        buffer_valid[v] <= second ? emit[1] : emit[0] && drain_vc[0] == 3'(v);
        buffer_data[v]  <= second ? lane_word[1] : lane_word[0];
      end

  // LANE STATE
  // Written out for LUTs, because a compare with a carry chain adds its routing to the
  // word size decision
  function automatic logic at_most_twelve(input logic [LENGTH_W-1:0] bytes);
    return bytes[LENGTH_W-1:4] == '0 && !(bytes[3] && bytes[2] && (bytes[1] || bytes[0]));
  endfunction

  function automatic logic at_most_eighteen(input logic [LENGTH_W-1:0] bytes);
    return bytes[LENGTH_W-1:5] == '0 && !(bytes[4] && (bytes[3] || bytes[2] || (bytes[1] && bytes[0])));
  endfunction

  // Whether the byte count is at most twelve is kept in a flop of its own, so the word size
  // decode starts from it. A take of a word that is not the last removes six bytes, and the
  // last one empties the lane.
  logic [LANES-1:0] bytes_twelve;

  // A lane takes a frame only while it is idle, and it always ends a frame with an empty
  // window, so the window and the byte count follow the lane's own activity alone and
  // never the frame choice
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      drain_active <= '0;
      drain_drop   <= '0;
      emit_open    <= '0;
      fill_open    <= '0;
      drop_open    <= '0;
      drain_vc     <= '0;
      bytes_in     <= '0;
      in_last      <= '0;
      input_done   <= '0;
      bytes_twelve <= '0;
      window       <= '0;
      have_above   <= '0;
      have_exact   <= {LANES{11'd1}};
      fetch_ptr    <= '0;
      fetch_end    <= '0;
      fetch_more   <= '0;
    end else
      for (int l = 0; l < LANES; l++) begin
        if (drain_active[l]) begin
          window[l] <= window_next[l];
          if (take[l]) begin
            bytes_in[l]   <= bytes_in[l] - 12'(added[l]);
            in_last[l]      <= bytes_twelve[l];
            bytes_twelve[l] <= in_last[l] || at_most_eighteen(bytes_in[l]);
            input_done[l]   <= in_last[l];
            if (in_last[l]) begin
              fill_open[l] <= 1'b0;
              drop_open[l] <= 1'b0;
            end
          end
          have_above[l] <= above_candidate[l][have_case[l]];
          have_exact[l] <= exact_candidate[l][have_case[l]];

          if ((emit[l] && input_done[l] && !have_above[l][4]) || (drain_drop[l] && take[l] && in_last[l])) begin
            drain_active[l] <= 1'b0;
            emit_open[l]    <= 1'b0;
            fill_open[l]    <= 1'b0;
            drop_open[l]    <= 1'b0;
          end
        end else if (lane_start[l]) begin
          drain_active[l] <= 1'b1;
          drain_drop[l]   <= drop_frame;
          emit_open[l]    <= !drop_frame;
          fill_open[l]    <= !drop_frame;
          drop_open[l]    <= drop_frame;
          drain_vc[l]     <= meta_vc;
          bytes_in[l]     <= meta_length;
          in_last[l]      <= head_short;
          bytes_twelve[l] <= head_twelve;
          input_done[l]   <= 1'b0;
        end

        if (lane_start[l]) begin
          fetch_ptr[l]  <= meta_start;
          fetch_end[l]  <= meta_end;
          fetch_more[l] <= 1'b1;
        end else begin
          // The compare sees the pointer a cycle late, which is safe because a lane
          // reads at most every second cycle
          if (stage_fetch[l]) fetch_ptr[l] <= fetch_ptr[l] + 1'b1;
          fetch_more[l] <= fetch_ptr[l] != fetch_end[l];
        end
      end

  // A frame of up to six bytes is taken whole. Otherwise the count is at least seven, and
  // it reaches the last word after six bytes when it is at most twelve.
  always_ff @(posedge clk)
    for (int l = 0; l < LANES; l++)
      if (drain_active[l]) begin
        if (take[l]) begin
          for (int a = 1; a <= 6; a++)
            added_exact[l][a] <= !in_last[l] && (bytes_twelve[l] ? bytes_in[l][3:0] == 4'(a + 6) : a == 6);
          for (int p = 0; p < 6; p++)
            added_above[l][p] <= !in_last[l] && (bytes_twelve[l] ? bytes_in[l][3:0] > 4'(p + 6) : 1'b1);
        end
      end else if (lane_start[l]) begin
        added_exact[l] <= head_exact;
        added_above[l] <= head_above;
      end

  // A word counts as consumed when it is written, in step with the free count. The clear
  // at a new session follows a cycle later, off the decision path, and counts the word
  // written in that cycle. The register copy below is cleared in the same cycle, so no
  // count of the old session reaches a limit.
  always_ff @(posedge clk or posedge rst)
    if (rst) consumed <= '0;
    else if (reinit_q) for (int v = 0; v < VCS; v++) consumed[v] <= CREDIT_W'(buffer_valid[v]);
    else for (int v = 0; v < VCS; v++) if (buffer_valid[v]) consumed[v] <= consumed[v] + 1'b1;

  // OWN LIMITS
  // A written word counts as consumed and as used space, so a limit moves only when
  // the reader frees a word. Both terms are registered alike to keep them in step.
  always_ff @(posedge clk) begin
    free_q     <= buffer_free;
    consumed_q <= reinit_q ? '0 : consumed;
    for (int v = 0; v < VCS; v++) own_limit[v] <= consumed_q[v] + free_q[v];
  end

  // CHECKS
  // The armed verdict, the idle lanes, the word size, the description count and the head
  // fit against their former forms
`ifndef SYNTHESIS
  logic head_fits_former;
  logic [VCS-1:0][CREDIT_W-1:0] consumed_former, consumed_former_q;

  always_ff @(posedge clk) head_fits_former <= free_q[meta_vc] >= meta_cost;

  always_ff @(posedge clk or posedge rst)
    if (rst) consumed_former <= '0;
    else if (reinit) consumed_former <= '0;
    else for (int v = 0; v < VCS; v++) if (buffer_valid[v]) consumed_former[v] <= consumed_former[v] + 1'b1;

  always_ff @(posedge clk) consumed_former_q <= consumed_former;

  always_ff @(posedge clk)
    if (!rst) begin
      if (verdict_armed != (verdict_ready && pending_accepting)) $error("link_rx: verdict armed out of step");
      if (pending && !verdict_ready && match_next != ((crc == crc_received) && crc_zero))
        $error("link_rx: CRC compare out of step");
      if (verdict_good != (verdict_armed && crc_match) || verdict_bad != (verdict_armed && !crc_match))
        $error("link_rx: verdict out of step");
      if (pending_counts != (pending && pending_accepting)) $error("link_rx: pending count out of step");
      if (pending_passes != (pending && pending_accepting && !verdict_bad)) $error("link_rx: pending pass out of step");
      if (meta_count != meta_write_ptr - meta_read_ptr) $error("link_rx: description count out of step");
      // The request of a bad verdict, stepped a cycle late, meets no request of a frame
      if (count_naks[0] && !nak_out) $error("link_rx: NAK of a verdict without nak_out");
      // The staging pointers keep their order: release, commit, write
      if (32'((STAGE_LOG2 + 1)'(write_ptr - commit_ptr)) + 32'((STAGE_LOG2 + 1)'(commit_ptr - release_ptr))
          > 32'(1 << STAGE_LOG2))
        $error("link_rx: staging pointers out of order (release %0d, commit %0d, write %0d)", release_ptr,
               commit_ptr, write_ptr);
      if (consumed_q != consumed_former_q) $error("link_rx: consumed words out of step");
      if (meta_valid && head_fits != head_fits_former) $error("link_rx: head fit out of step");
      if (head_ready != (meta_valid && head_quiet)) $error("link_rx: head ready out of step");
      for (int l = 0; l < LANES; l++) begin
        if (emit[l] != (emit_open[l] && (have_above[l][3] || (input_done[l] && have_above[l][0])))
            || take[l] != (stage_valid[l] && ((fill_open[l] && !have_above[l][8]) || drop_open[l]))
            || fill_take[l] != (stage_valid[l] && fill_open[l] && !have_above[l][8]))
          $error("link_rx: lane %0d decisions out of step", l);
        if (drain_active[l] && bytes_twelve[l] != at_most_twelve(bytes_in[l]))
          $error("link_rx: lane %0d byte count flag out of step", l);
        if (!drain_active[l] && (emit_open[l] || fill_open[l] || drop_open[l]))
          $error("link_rx: idle lane %0d is open", l);
        if (!drain_active[l] && (have_above[l] != '0 || have_exact[l] != 11'd1))
          $error("link_rx: idle lane %0d holds bytes", l);
        for (int a = 1; a <= 6; a++)
          if (drain_active[l] && added_exact[l][a] != (in_last[l] ? bytes_in[l][3:0] == 4'(a) : a == 6))
            $error("link_rx: lane %0d word size out of step", l);
        for (int p = 0; p < 6; p++)
          if (drain_active[l] && added_above[l][p] != |(added_exact[l] >> p))
            $error("link_rx: lane %0d word size thresholds out of step", l);
        for (int p = 0; p < 10; p++)
          if (have_above[l][p] != |(have_exact[l] >> (p + 1)))
            $error("link_rx: lane %0d byte count thresholds out of step", l);
      end
    end
`endif

endmodule
