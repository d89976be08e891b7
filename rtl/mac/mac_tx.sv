// Transmit framing on the 125 MHz clock: preamble, bytes from words, padding, FCS and gap.
module mac_tx
  import toe_pkg::*;
  import mac_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // One token per frame wholly in the word FIFO, set when the frame is to be discarded
  input  logic        token_valid,
  output logic        token_ready,
  input  logic        token_discard,
  input  logic        hold,           // start no frame

  input  logic        fifo_valid,
  output logic        fifo_ready,
  input  word_t       fifo_word,

  output logic [7:0]  gmii_txd,
  output logic        gmii_tx_en,

  output logic        frame_done,     // one pulse per frame sent
  output logic [10:0] frame_bytes,    // bytes from the core with frame_done, else zero
  output logic        frame_discard   // one pulse per frame discarded
);

  typedef enum logic [2:0] {
    IDLE,
    PREAMBLE,
    DATA,
    PAD,
    FCS,
    GAP,
    DISCARD
  } state_e;

  state_e      state;
  /* verilator lint_off UNUSEDSIGNAL */
  word_t       word;  // the error flag travels in the token
  /* verilator lint_on UNUSEDSIGNAL */
  logic        word_valid, word_ready, word_end;
  logic [10:0] count;  // preamble or gap bytes so far, frame bytes including the current one
  logic [1:0]  lane;
  logic [31:0] crc;
  logic [7:0]  data_byte;
  logic        last_byte, begin_frame;
  logic        may_start;  // idle or the twelfth gap cycle, flagged a cycle ahead
  logic [7:0]  line_byte;  // byte for the line stage
  logic        line_en, line_feed, line_fcs;  // on the wire, into the CRC, an FCS byte

  assign data_byte = 8'(word.data >> {~lane, 3'b000});  // lane 0 is data[31:24]
  // The lane of the last byte is 3 - empty, which is ~empty
  assign word_end  = word.last ? lane == ~word.empty : lane == 2'd3;
  assign last_byte = word.last && lane == ~word.empty;

  // The token waits in a register of its own, because the token FIFO can be placed apart
  // from the framing logic. It is loaded during the frame before, so frames still follow
  // each other at the minimum gap.
  logic token_held, held_discard;

  assign token_ready = !token_held;
  assign begin_frame = token_held && may_start && !hold;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      token_held   <= 1'b0;
      held_discard <= 1'b0;
    end else if (begin_frame) begin
      token_held <= 1'b0;
    end else if (token_valid && !token_held) begin
      token_held   <= 1'b1;
      held_discard <= token_discard;
    end

  assign word_ready = (state == DATA && word_end) || (state == DISCARD && word_valid);

  // WORD REGISTERS
  // The block RAM output is slow, so each word is first staged in a register beside the
  // FIFO that loads on the read alone. The framing logic keeps the next two words in
  // registers of its own and returns a credit for each word it uses, a cycle later. The
  // load enables of the staged and framing words are therefore never driven from afar.
  word_t       staged, queued;
  logic        staged_valid, queued_valid, used_q;
  logic [1:0]  credit;  // free places in the framing queue, counting words on the way
  logic        has_credit, take;

  assign fifo_ready = has_credit;
  assign take       = fifo_valid && has_credit;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      credit       <= 2'd2;
      has_credit   <= 1'b1;
      staged_valid <= 1'b0;
    end else begin
      credit       <= credit - 2'(take) + 2'(used_q);
      has_credit   <= credit - 2'(take) + 2'(used_q) != 2'd0;
      staged_valid <= take;
    end

  always_ff @(posedge clk)
    if (take) staged <= fifo_word;

  // The credits keep the framing queue from taking a third word
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      word_valid   <= 1'b0;
      word         <= '0;
      queued_valid <= 1'b0;
      queued       <= '0;
      used_q       <= 1'b0;
    end else begin
      used_q <= word_ready;
      if (!word_valid || word_ready) begin
        word_valid   <= queued_valid || staged_valid;
        word         <= queued_valid ? queued : staged;
        queued_valid <= queued_valid && staged_valid;
        queued       <= staged;
      end else if (staged_valid) begin
        queued_valid <= 1'b1;
        queued       <= staged;
      end
    end

  // Store and forward leaves no room for an underrun, so one is a design fault. The check
  // waits for the first reset, because the state is random before it in simulation.
`ifndef SYNTHESIS
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk or posedge rst)
    if (rst) reset_seen <= 1'b1;

  always_ff @(posedge clk)
    if (reset_seen && state == DATA) assert (word_valid) else $error("mac_tx underrun");

  always_ff @(posedge clk)
    if (reset_seen && !rst && staged_valid && word_valid && queued_valid && !word_ready)
      $error("mac_tx word queue overflow");
`endif

  // FRAMING
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state         <= IDLE;
      count         <= '0;
      lane          <= '0;
      line_byte     <= '0;
      line_en       <= 1'b0;
      line_feed     <= 1'b0;
      line_fcs      <= 1'b0;
      frame_done    <= 1'b0;
      frame_discard <= 1'b0;
      may_start     <= 1'b1;
    end else begin
      frame_done    <= 1'b0;
      frame_discard <= 1'b0;
      line_en       <= 1'b0;
      line_byte     <= '0;
      line_feed     <= 1'b0;
      line_fcs      <= 1'b0;

      case (state)
        PREAMBLE: begin
          line_en   <= 1'b1;
          line_byte <= (count == 11'd7) ? 8'hD5 : 8'h55;
          count     <= count + 1'b1;
          if (count == 11'd7) begin
            state <= DATA;
            count <= 11'd1;
            lane  <= '0;
          end
        end

        DATA: begin
          line_en   <= 1'b1;
          line_byte <= data_byte;
          line_feed <= 1'b1;
          count     <= count + 1'b1;
          lane      <= lane + 1'b1;
          if (last_byte) begin
            if (below_minimum(count)) state <= PAD;
            else state <= FCS;
            frame_done <= 1'b1;
          end
        end

        PAD: begin
          line_en   <= 1'b1;
          line_feed <= 1'b1;
          count     <= count + 1'b1;
          if (count == 11'(MIN_FRAME_BYTES)) state <= FCS;
        end

        FCS: begin
          line_en  <= 1'b1;
          line_fcs <= 1'b1;
          if (lane == 2'd3) begin
            state <= GAP;
            count <= '0;
          end
          lane <= lane + 1'b1;
        end

        GAP: count <= count + 1'b1;

        DISCARD:
          if (word_valid && word.last) state <= IDLE;

        default: ;
      endcase

      if (state == DATA && last_byte) lane <= '0;

      // Gap end and the next start
      if (state == GAP && count == 11'(GAP_BYTES - 1)) state <= IDLE;
      if (state == GAP && count == 11'(GAP_BYTES - 2)) may_start <= 1'b1;
      if (state == DISCARD && word_valid && word.last) may_start <= 1'b1;

      if (begin_frame) begin
        if (held_discard) state <= DISCARD;
        else state <= PREAMBLE;
        may_start     <= 1'b0;
        count         <= '0;
        frame_discard <= held_discard;
      end
    end

  // LINE STAGE
  // Bytes leave through one more register, so the CRC is fed from flops and never through
  // the framing byte multiplexer. The FCS goes out complemented, low byte first, and the
  // CRC is set between frames.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      gmii_tx_en <= 1'b0;
      gmii_txd   <= '0;
    end else begin
      gmii_tx_en <= line_en;
      gmii_txd   <= line_fcs ? ~crc[7:0] : line_byte;
    end

  always_ff @(posedge clk)
    if (line_feed) crc <= crc32_byte(crc, line_byte);
    else if (line_fcs) crc <= {8'h00, crc[31:8]};
    else crc <= CRC_INIT;

  // The byte count is zero outside its pulse, so the counters add it without a qualifier
  always_ff @(posedge clk)
    frame_bytes <= (state == DATA && last_byte) ? count : '0;

endmodule
