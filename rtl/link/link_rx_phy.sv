// Inbound lane training, word alignment and lock supervision.
module link_rx_phy
  import link_pkg::*;
(
  input  logic        clk,          // lrx
  input  logic        rst,          // gearing reset, asserted on every retrain
  input  logic [47:0] raw_word,

  // LANE DELAYS
  output logic [11:0] delay_loadn,
  output logic [11:0] delay_move,
  output logic [11:0] delay_direction,
  input  logic [11:0] delay_limit,

  // ALIGNED WORDS
  output logic [47:0] word,
  output logic [7:0]  word_check,     // header check syndrome of the word, zero when good
  output logic        locked,
  output logic        peer_training,  // last pattern word was a train word
  output logic        peer_ready,     // far end has sent ready words or link words

  input  logic frame_good,            // from the link layer
  input  logic frame_bad,
  output logic lock_lost,             // held from a lock loss until the gearing reset
  output logic training_started,      // one cycle at the start of every training
  output logic heartbeat              // toggles every 32 words
);

  localparam int TAPS = 128;

  typedef enum logic [2:0] {
    START,
    SETTLE,
    WATCH,
    CENTRE,
    ALIGN,
    CONFIRM,
    LOCKED,
    LOST
  } state_e;

  state_e state;
  logic [6:0]  tap;
  logic [6:0]  count;
  logic [10:0] wait_count;

  // LANE PATTERN
  function automatic logic pattern_nibble(input logic [3:0] n);
    return n == 4'b1100 || n == 4'b1001 || n == 4'b0011 || n == 4'b0110
        || n == 4'b1110 || n == 4'b1101 || n == 4'b1011 || n == 4'b0111;
  endfunction

  logic [47:0] raw_q, raw_previous;

  always_ff @(posedge clk) begin
    raw_q        <= raw_word;
    raw_previous <= raw_q;
  end

  // PER-LANE STATE
  logic [11:0]     stable, found, moving, half, arrived;
  logic [11:0]     first_good;   // first nibble of the watch is a pattern nibble
  logic [11:0]     at_middle;    // tap equals the middle, a cycle late
  logic [11:0][3:0] first_nibble;
  logic [11:0][6:0] middle;      // middle tap of the run so far, rounded down
  logic [11:0][3:0] run_length;  // saturates at 8
  logic [11:0][1:0] rotation;

  // Lane rotation, taking the last bits of the previous nibble first
  function automatic logic [3:0] rotate(input logic [3:0] previous, input logic [3:0] current,
                                        input logic [1:0] r);
    logic [7:0] both;
    both = {previous, current};
    return both[7 - r -: 4];
  endfunction

  logic [47:0] aligned;

  always_comb
    for (int k = 0; k < 12; k++)
      aligned[4*k +: 4] = rotate(raw_previous[4*k +: 4], raw_q[4*k +: 4], rotation[k]);

  // Word kinds are decoded from the word register, a cycle behind the word. Only the
  // training and the lock watch use them, and both count whole words. The header check is
  // built here from the lanes, where the word register sits, and leaves with the word.
  logic word_train, word_ready, word_marker;

  always_ff @(posedge clk) begin
    word        <= aligned;
    word_check  <= header_check(aligned[47:8]) ^ aligned[7:0];
    word_train  <= word == WORD_TRAIN;
    word_ready  <= word == WORD_READY;
    word_marker <= word[47:40] == MARKER;
  end

  // Rotation that shows the pattern
  logic [11:0][1:0] pattern_rotation;

  always_comb
    for (int k = 0; k < 12; k++) begin
      pattern_rotation[k] = '0;
      for (int r = 3; r >= 0; r--) begin
        logic [3:0] candidate;
        candidate = rotate(raw_previous[4*k +: 4], raw_q[4*k +: 4], 2'(r));
        if (candidate == 4'b1100 || candidate == 4'b1110) pattern_rotation[k] = 2'(r);
      end
    end

  // SWEEP, CENTRE AND ALIGN
  logic sync_missing, error_run_full;
  logic [$clog2(SYNC_TIMEOUT):0] since_sync;
  logic [3:0] error_run;
  logic [5:0] ready_run;
  logic       ready_full;
  logic pattern_word;
  logic [6:0] pattern_run;                // pattern words in a row while confirming
  logic       all_arrived, confirm_timeout;
  logic       centre_start, centre_check;  // first and second cycle of CENTRE
  logic       centre_step;                 // a step cycle of CENTRE, every fourth
  logic       watch_end;                   // last cycle of a watch
  logic       settle_end;                  // last cycle of a settle
  logic       tap_last;                    // tap at the end of the sweep, a cycle late
  logic       all_moving;                  // every lane found its run, set with moving
  logic       pattern_full;                // pattern run at the lock count, set with it
  logic [11:0] run_found;

  always_comb
    for (int k = 0; k < 12; k++) run_found[k] = found[k] || run_length[k] == 4'd8;

  assign pattern_word = word_train || word_ready;

  // Registered a cycle ahead of the step. A wait count of three in CENTRE is always followed
  // by another CENTRE cycle, and the first cycle of CENTRE has a wait count of zero.
  always_ff @(posedge clk) centre_step <= state == CENTRE && wait_count[1:0] == 2'd3;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state            <= START;
      tap              <= '0;
      count            <= '0;
      wait_count       <= '0;
      delay_loadn      <= '0;
      delay_move       <= '0;
      delay_direction  <= '0;
      stable           <= '0;
      found            <= '0;
      moving           <= '0;
      half             <= '0;
      arrived          <= '0;
      first_nibble     <= '0;
      first_good       <= '0;
      at_middle        <= '0;
      middle           <= '0;
      run_length       <= '0;
      rotation         <= '0;
      locked           <= 1'b0;
      training_started <= 1'b0;
      lock_lost        <= 1'b0;
      pattern_run      <= '0;
      all_arrived      <= 1'b0;
      confirm_timeout  <= 1'b0;
      centre_start     <= 1'b0;
      centre_check     <= 1'b0;
      watch_end        <= 1'b0;
      settle_end       <= 1'b0;
      tap_last         <= 1'b0;
      all_moving       <= 1'b0;
      pattern_full     <= 1'b0;
    end else begin
      centre_start <= 1'b0;
      centre_check <= centre_start;

      // Registered a cycle ahead of use. The tap steps only every fourth cycle in CENTRE,
      // the confirm timer counts up by one from zero in CONFIRM, and a watch and a settle
      // always run their whole count from zero. The tap holds through SETTLE and WATCH.
      all_arrived     <= arrived == '1;
      confirm_timeout <= state == CONFIRM && wait_count == 11'(SYNC_TIMEOUT - 1);
      watch_end       <= state == WATCH && count == 7'd62;
      settle_end      <= state == SETTLE && count == 7'd14;
      tap_last        <= tap == 7'(TAPS - 1);
      for (int k = 0; k < 12; k++) at_middle[k] <= tap == middle[k];
      pattern_run     <= (state == CONFIRM && pattern_word) ? 7'(step(16'(pattern_run))) : '0;
      pattern_full    <= state == CONFIRM && pattern_word && pattern_run == 7'(READY_COUNT - 1);

      training_started <= 1'b0;
      delay_move       <= '0;
      count            <= 7'(step(16'(count)));

      case (state)
        START: begin
          delay_loadn      <= '0;
          delay_direction  <= '0;
          tap              <= '0;
          found            <= '0;
          run_length       <= '0;
          rotation         <= '0;
          locked           <= 1'b0;
          if (count == 7'd15) begin
            delay_loadn      <= '1;
            training_started <= 1'b1;
            count            <= '0;
            state            <= SETTLE;
          end
        end

        SETTLE: if (settle_end) begin
          count        <= '0;
          stable       <= '1;
          for (int k = 0; k < 12; k++) begin
            first_nibble[k] <= raw_q[4*k +: 4];
            first_good[k]   <= pattern_nibble(raw_q[4*k +: 4]);
          end
          state        <= WATCH;
        end

        WATCH: begin
          for (int k = 0; k < 12; k++)
            if (raw_q[4*k +: 4] != first_nibble[k] || !first_good[k]) stable[k] <= 1'b0;

          if (watch_end) begin
            count      <= '0;
            wait_count <= '0;
            for (int k = 0; k < 12; k++)
              if (!found[k]) begin
                if (stable[k]) begin
                  // The middle moves up at every second tap that extends the run
                  if (run_length[k] == 4'd0) begin
                    middle[k] <= tap;
                    half[k]   <= 1'b0;
                  end else begin
                    if (half[k]) middle[k] <= 7'(step(16'(middle[k])));
                    half[k] <= !half[k];
                  end
                  if (run_length[k] != 4'd8) run_length[k] <= 4'(step(16'(run_length[k])));
                end else begin
                  run_length[k] <= '0;
                  if (run_length[k] == 4'd8) found[k] <= 1'b1;
                end
              end

            if (tap_last) begin
              state        <= CENTRE;
              centre_start <= 1'b1;
            end else begin
              // Lanes move up one tap together, a lane at its end stays
              delay_move <= ~delay_limit;
              tap        <= 7'(step(16'(tap)));
              state      <= SETTLE;
            end
          end
        end

        // Each lane keeps the first run of 8 stable taps and is moved back to its middle.
        // All lanes step back together from the last tap, and a lane stops for good once
        // the common tap has reached its middle. The arrival is seen a cycle after the tap
        // steps, which still leaves it two cycles ahead of the next step.
        CENTRE: begin
          wait_count <= wait_count + 1'b1;
          for (int k = 0; k < 12; k++) if (at_middle[k]) arrived[k] <= 1'b1;
          if (centre_start) begin
            delay_direction <= '1;
            arrived         <= '0;
            moving     <= run_found;
            all_moving <= &run_found;
          end else if (centre_check) begin
            if (!all_moving) state <= START;
          end else if (centre_step) begin
            if (all_arrived) begin
              count <= '0;
              state <= ALIGN;
            end else begin
              delay_move <= ~arrived;
              tap        <= tap - 1'b1;
            end
          end
        end

        ALIGN: if (count == 7'd31) begin
          count      <= '0;
          rotation   <= pattern_rotation;
          wait_count <= '0;
          state      <= CONFIRM;
        end

        // Lock needs 64 pattern words in a row within 1,024 words
        CONFIRM: begin
          wait_count <= wait_count + 1'b1;
          if (pattern_full) begin
            locked <= 1'b1;
            state  <= LOCKED;
          end else if (confirm_timeout) begin
            count <= '0;
            state <= START;
          end
        end

        LOCKED: begin
          count <= '0;
          if (sync_missing || error_run_full) begin
            lock_lost <= 1'b1;
            locked    <= 1'b0;
            state     <= LOST;
          end
        end

        // Wait for the gearing reset that the osc domain sends
        LOST: count <= '0;

        default: state <= START;
      endcase
    end

  // SYNC AND ERROR WATCH
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      since_sync     <= '0;
      sync_missing   <= 1'b0;
      error_run      <= '0;
      error_run_full <= 1'b0;
      peer_training  <= 1'b0;
      peer_ready     <= 1'b0;
      ready_run      <= '0;
      ready_full     <= 1'b0;
    end else begin
      if (!locked || pattern_word) since_sync <= '0;
      else if (!sync_missing) since_sync <= since_sync + 1'b1;
      sync_missing <= locked && (since_sync == ($clog2(SYNC_TIMEOUT) + 1)'(SYNC_TIMEOUT));

      if (!locked || frame_good) error_run <= '0;
      else if (frame_bad && !error_run_full) error_run <= 4'(step(16'(error_run)));
      error_run_full <= locked && (error_run == 4'(ERROR_RUN));

      // ready_full marks a run of 64 ready words, registered as the count gets there
      if (!locked) begin
        peer_training <= 1'b0;
        peer_ready    <= 1'b0;
        ready_run     <= '0;
        ready_full    <= 1'b0;
      end else if (word_train) begin
        peer_training <= 1'b1;
        peer_ready    <= 1'b0;
        ready_run     <= '0;
        ready_full    <= 1'b0;
      end else if (word_ready) begin
        peer_training <= 1'b0;
        if (!ready_full) begin
          ready_run  <= 6'(step(16'(ready_run)));
          ready_full <= ready_run == 6'(READY_COUNT - 1);
        end else begin
          peer_ready <= 1'b1;
        end
      end else if (word_marker) begin
        peer_training <= 1'b0;
        peer_ready    <= 1'b1;
      end
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst) begin
      if (state == CENTRE && centre_step != (!centre_start && !centre_check && wait_count[1:0] == 2'd0))
        $error("link_rx_phy: centre step out of step");
      if (state == CENTRE && centre_check && all_moving != (moving == '1))
        $error("link_rx_phy: lane run flag out of step");
      if (pattern_full != (pattern_run == 7'(READY_COUNT)))
        $error("link_rx_phy: pattern run flag out of step");
      if (settle_end != (state == SETTLE && count == 7'd15))
        $error("link_rx_phy: settle end out of step");
      if (state == WATCH && watch_end && tap_last != (tap == 7'(TAPS - 1)))
        $error("link_rx_phy: last tap out of step");
      for (int k = 0; k < 12; k++)
        if (state == CENTRE && (centre_check || centre_step) && at_middle[k] != (tap == middle[k]))
          $error("link_rx_phy: lane %0d arrival out of step", k);
    end
`endif

  // HEARTBEAT
  logic [4:0] beat_count;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      beat_count <= '0;
      heartbeat  <= 1'b0;
    end else begin
      beat_count <= 5'(step(16'(beat_count)));
      if (beat_count == '1) heartbeat <= ~heartbeat;
    end

endmodule
