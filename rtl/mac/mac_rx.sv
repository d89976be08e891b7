// Receive framing on the PHY clock: SFD search, FCS check and strip, bytes to words.
module mac_rx
  import toe_pkg::*;
  import mac_pkg::*;
(
  input  logic       clk,
  input  logic       rst,

  input  logic [7:0] gmii_rxd,
  input  logic       gmii_rx_dv,
  input  logic       gmii_rx_er,

  output logic       write_valid,
  input  logic       write_ready,
  output word_t      write_data,

  output logic        outcome_valid,  // one pulse per frame after its SFD
  output rx_outcome_e outcome,
  output logic [10:0] outcome_bytes   // data bytes of a good frame with its outcome, else zero
);

  typedef enum logic [3:0] {
    IDLE,
    PREAMBLE,
    DATA,
    FLUSH_PENDING,
    FLUSH_PARTIAL,
    SETTLE_HANDOFF,
    SETTLE_WRITE,
    SETTLE_RESULT,
    CLOSE,
    SKIP
  } state_e;

  state_e state;

  // INPUT REGISTERS
  logic [7:0] rxd;
  logic       rx_dv, rx_er;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rxd   <= '0;
      rx_dv <= 1'b0;
      rx_er <= 1'b0;
    end else begin
      rxd   <= gmii_rxd;
      rx_dv <= gmii_rx_dv;
      rx_er <= gmii_rx_er;
    end

  // FRAME STATE
  logic [31:0] crc;
  logic [31:0] fcs_window;     // last four bytes, oldest in [31:24]
  logic [2:0]  window_fill;
  logic [10:0] data_bytes;     // bytes after the SFD, FCS excluded, up to the maximum
  logic        code_error, oversize;
  logic        dropped;        // refused at its start
  logic        cut;            // a word did not fit, the rest of the frame is lost
  logic        written;        // at least one word of the frame is in the FIFO
  logic        terminator_owed, terminator_busy;
  logic        fcs_bad, frame_bad;  // registered from the settled frame state
  logic        bytes_due;           // a good frame closes in this cycle

  logic [31:0] assembly;
  logic [1:0]  assembly_fill;
  logic [31:0] pending;        // complete word, held until it is known not to be the last
  logic        pending_valid;
  logic        word_done;      // assembly holds a whole word, moved to pending next
  logic        emit;           // pending word known not to be the last

  logic start, data_byte, take_byte, runt;
  logic window_full, accepting;  // kept a byte ahead, so no count compare sits on a write

  assign start     = rx_dv && rxd == 8'hD5 && (state == IDLE || state == PREAMBLE);
  assign data_byte = state == DATA && rx_dv && window_full;
  assign take_byte = data_byte && accepting;
  assign emit      = word_done && pending_valid;

  assign runt = below_minimum(data_bytes);

  // WRITE REQUESTS
  // Every word of a kept frame goes to the write stage, which alone knows whether a word was
  // lost. The terminator is owed only while no kept frame is open, so the two never meet.
  logic  request;
  word_t request_word;

  always_comb begin
    request           = 1'b0;
    request_word      = '0;
    request_word.data = pending;
    if (!dropped) begin
      if (emit) request = 1'b1;
      if (state == FLUSH_PENDING && pending_valid) begin
        request            = 1'b1;
        request_word.last  = assembly_fill == 2'd0;
        request_word.error = frame_bad;
      end
      if (state == FLUSH_PARTIAL && assembly_fill != 2'd0) begin
        request            = 1'b1;
        request_word.data  = assembly;
        request_word.empty = 2'(3'd4 - {1'b0, assembly_fill});
        request_word.last  = 1'b1;
        request_word.error = frame_bad;
      end
    end
    if (terminator_owed) begin
      request_word.data  = '0;
      request_word.last  = 1'b1;
      request_word.error = 1'b1;
    end
  end

  // HANDOFF
  // Requests are registered by the framing logic, which sits by the pins, and cross to the
  // write stage by the FIFO with no logic on the way
  logic  handoff_valid, handoff_terminator;
  word_t handoff_word;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      handoff_valid      <= 1'b0;
      handoff_terminator <= 1'b0;
    end else begin
      handoff_valid      <= request || terminator_owed;
      handoff_terminator <= terminator_owed;
    end

  always_ff @(posedge clk)
    handoff_word <= request_word;

  // WRITE STAGE
  // The stage sits beside the FIFO and decides from its own flops and write_ready. A data
  // word that finds the FIFO full is lost, and the rest of its frame with it, while the
  // terminator waits for room. The results go back to the framing logic a cycle later.
  logic  staged, staged_terminator, lost, lost_next;
  word_t staged_word;
  logic  staged_data, terminator_wait;
  logic  data_written, data_lost, terminator_written;

  assign staged_data     = staged && !staged_terminator;
  assign terminator_wait = staged && staged_terminator && !write_ready;
  assign write_data      = staged_word;

  always_comb
    if (staged_data && staged_word.last) lost_next = 1'b0;
    else if (staged_data && !write_ready) lost_next = 1'b1;
    else lost_next = lost;

  // The write request is a flop of its own, because it starts the carry chains of the FIFO
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      staged             <= 1'b0;
      staged_terminator  <= 1'b0;
      write_valid        <= 1'b0;
      lost               <= 1'b0;
      data_written       <= 1'b0;
      data_lost          <= 1'b0;
      terminator_written <= 1'b0;
    end else begin
      if (!terminator_wait) begin
        staged            <= handoff_valid;
        staged_terminator <= handoff_terminator;
      end
      write_valid <= terminator_wait || (handoff_valid && (handoff_terminator || !lost_next));
      lost        <= lost_next;

      data_written       <= write_valid && !staged_terminator && write_ready;
      data_lost          <= write_valid && !staged_terminator && !write_ready;
      terminator_written <= staged && staged_terminator && write_ready;
    end

  // Nothing is handed off while the terminator waits, so the word loads on a handoff alone
  always_ff @(posedge clk)
    if (handoff_valid) staged_word <= handoff_word;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && handoff_valid && terminator_wait) $error("mac_rx handoff while the terminator waits");

  always_ff @(posedge clk)
    if (!rst && write_valid != (staged && (staged_terminator || !lost)))
      $error("mac_rx write request differs from the staged word");
`endif

  // FRAMING
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state           <= IDLE;
      fcs_window      <= '0;
      window_fill     <= '0;
      window_full     <= 1'b0;
      accepting       <= 1'b0;
      data_bytes      <= '0;
      code_error      <= 1'b0;
      oversize        <= 1'b0;
      dropped         <= 1'b0;
      cut             <= 1'b0;
      written         <= 1'b0;
      terminator_owed <= 1'b0;
      terminator_busy <= 1'b0;
      fcs_bad         <= 1'b0;
      frame_bad       <= 1'b0;
      bytes_due       <= 1'b0;
      assembly        <= '0;
      assembly_fill   <= '0;
      pending         <= '0;
      pending_valid   <= 1'b0;
      word_done       <= 1'b0;
      outcome_valid   <= 1'b0;
      outcome         <= OUTCOME_GOOD;
    end else begin
      outcome_valid   <= 1'b0;
      terminator_owed <= 1'b0;

      // Write results, and the frame checks once the frame state has settled
      if (data_written) written <= 1'b1;
      if (data_lost) cut <= 1'b1;
      if (terminator_written) terminator_busy <= 1'b0;

      fcs_bad   <= crc != CRC_RESIDUE;
      frame_bad <= code_error || oversize || runt || crc != CRC_RESIDUE;
      bytes_due <= state == SETTLE_RESULT && !dropped && !cut && !data_lost && !frame_bad;

      case (state)
        IDLE, PREAMBLE:
          if (!rx_dv) state <= IDLE;
          else if (rxd == 8'h55) state <= PREAMBLE;
          else if (rxd != 8'hD5) state <= SKIP;
        SKIP:
          if (!rx_dv) state <= IDLE;
        DATA:
          if (!rx_dv) state <= FLUSH_PENDING;
        FLUSH_PENDING:
          state <= FLUSH_PARTIAL;
        FLUSH_PARTIAL:
          state <= SETTLE_HANDOFF;
        SETTLE_HANDOFF:
          state <= SETTLE_WRITE;
        SETTLE_WRITE:
          state <= SETTLE_RESULT;
        SETTLE_RESULT:
          state <= CLOSE;
        default:
          state <= IDLE;
      endcase

      // Frame start
      if (start) begin
        state         <= DATA;
        window_fill   <= '0;
        window_full   <= 1'b0;
        accepting     <= 1'b1;
        data_bytes    <= '0;
        code_error    <= 1'b0;
        oversize      <= 1'b0;
        dropped       <= terminator_busy;
        cut           <= 1'b0;
        written       <= 1'b0;
        assembly_fill <= '0;
        pending_valid <= 1'b0;
      end

      // Frame bytes
      if (state == DATA && rx_dv) begin
        fcs_window <= {fcs_window[23:0], rxd};
        if (window_fill != 3'd4) window_fill <= window_fill + 1'b1;
        if (window_fill == 3'd3) window_full <= 1'b1;
        if (rx_er) code_error <= 1'b1;
      end

      if (data_byte && !take_byte) oversize <= 1'b1;
      if (take_byte && data_bytes == 11'(MAX_FRAME_BYTES - 1)) accepting <= 1'b0;

      if (take_byte) begin
        data_bytes <= data_bytes + 1'b1;
        assembly[31 - 8*assembly_fill -: 8] <= fcs_window[31:24];
        assembly_fill <= assembly_fill + 1'b1;
      end

      // A whole word moves to pending a cycle after its last byte, so that the old pending
      // word is written out from a register decision
      word_done <= take_byte && assembly_fill == 2'd3;
      if (word_done) begin
        pending       <= assembly;
        pending_valid <= 1'b1;
      end

      // Outcome, once the last write of the frame has settled
      if (state == CLOSE) begin
        outcome_valid <= 1'b1;
        if (dropped || (cut && !written)) outcome <= OUTCOME_DROP;
        else if (cut) outcome <= OUTCOME_OVERFLOW;
        else if (code_error) outcome <= OUTCOME_CODE;
        else if (runt) outcome <= OUTCOME_RUNT;
        else if (oversize) outcome <= OUTCOME_OVERSIZE;
        else if (fcs_bad) outcome <= OUTCOME_FCS;
        else outcome <= OUTCOME_GOOD;
        if (cut && written) begin
          terminator_owed <= 1'b1;
          terminator_busy <= 1'b1;
        end
      end
    end

  // CRC, without a reset as every frame starts it. The start value is the synchronous set
  // of the flip-flops.
  always_ff @(posedge clk)
    if (start) crc <= CRC_INIT;
    else if (state == DATA && rx_dv) crc <= crc32_byte(crc, rxd);

  // The byte count is zero outside its pulse, so the counters add it without a qualifier
  always_ff @(posedge clk)
    outcome_bytes <= bytes_due ? data_bytes : '0;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && bytes_due != (state == CLOSE && !dropped && !cut && !frame_bad))
      $error("mac_rx byte count decision differs from the closing frame");
`endif

endmodule
