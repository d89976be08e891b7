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

  input  logic        fifo_valid,
  output logic        fifo_ready,
  input  word_t       fifo_word,

  output logic [7:0]  gmii_txd,
  output logic        gmii_tx_en,

  output logic        frame_done,     // one pulse per frame sent
  output logic [10:0] frame_bytes,    // frame bytes from the core, padding and FCS excluded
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
  logic        word_valid, word_ready;
  logic [1:0]  word_end;  // lane of the word's last byte
  logic [10:0] count;  // preamble, frame, FCS or gap bytes so far
  logic [1:0]  lane;
  logic [31:0] crc;
  logic [7:0]  data_byte, send_byte;
  logic        last_byte, begin_frame;
  logic        may_start;  // idle or the twelfth gap cycle, flagged a cycle ahead

  assign data_byte = 8'(word.data >> {~lane, 3'b000});  // lane 0 is data[31:24]
  assign last_byte = word.last && lane == word_end;
  assign send_byte = (state == DATA) ? data_byte : 8'h00;

  assign begin_frame = token_valid && may_start;
  assign token_ready = begin_frame;

  assign word_ready = (state == DATA && lane == word_end) || (state == DISCARD && word_valid);

  // WORD REGISTERS
  // The block RAM output is slow, so words wait in a register before their bytes go out.
  // A spare register lets the FIFO read enable hang on a flop alone. The lane of a word's
  // last byte is worked out as it is loaded.
  word_t      spare;
  logic       spare_valid, take;
  logic [1:0] spare_end, fifo_end;

  assign fifo_ready = !spare_valid;
  assign take       = fifo_valid && !spare_valid;
  assign fifo_end   = fifo_word.last ? 2'd3 - fifo_word.empty : 2'd3;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      word_valid  <= 1'b0;
      word        <= '0;
      word_end    <= '0;
      spare_valid <= 1'b0;
      spare       <= '0;
      spare_end   <= '0;
    end else if (!word_valid || word_ready) begin
      word_valid  <= spare_valid || take;
      word        <= spare_valid ? spare : fifo_word;
      word_end    <= spare_valid ? spare_end : fifo_end;
      spare_valid <= 1'b0;
    end else if (take) begin
      spare_valid <= 1'b1;
      spare       <= fifo_word;
      spare_end   <= fifo_end;
    end

  // Store and forward leaves no room for an underrun, so one is a design fault
`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (state == DATA) assert (word_valid) else $error("mac_tx underrun");
`endif

  // FRAMING
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state         <= IDLE;
      count         <= '0;
      lane          <= '0;
      crc           <= CRC_INIT;
      gmii_txd      <= '0;
      gmii_tx_en    <= 1'b0;
      frame_done    <= 1'b0;
      frame_bytes   <= '0;
      frame_discard <= 1'b0;
      may_start     <= 1'b1;
    end else begin
      frame_done    <= 1'b0;
      frame_discard <= 1'b0;
      gmii_tx_en    <= 1'b0;
      gmii_txd      <= '0;

      case (state)
        PREAMBLE: begin
          gmii_tx_en <= 1'b1;
          gmii_txd   <= (count == 11'd7) ? 8'hD5 : 8'h55;
          count      <= count + 1'b1;
          if (count == 11'd7) begin
            state <= DATA;
            count <= '0;
            lane  <= '0;
          end
        end

        DATA: begin
          gmii_tx_en <= 1'b1;
          gmii_txd   <= data_byte;
          count      <= count + 1'b1;
          lane       <= lane + 1'b1;
          if (last_byte) begin
            if (count < 11'(MIN_FRAME_BYTES - 1)) state <= PAD;
            else state <= FCS;
            frame_done  <= 1'b1;
            frame_bytes <= count + 1'b1;
          end
        end

        PAD: begin
          gmii_tx_en <= 1'b1;
          count      <= count + 1'b1;
          if (count == 11'(MIN_FRAME_BYTES - 1)) state <= FCS;
        end

        // FCS goes out complemented, low byte first
        FCS: begin
          gmii_tx_en <= 1'b1;
          gmii_txd   <= ~crc[7:0];
          crc        <= {8'h00, crc[31:8]};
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

      // CRC over data and padding, one update for both
      if (state == DATA || state == PAD) crc <= crc32_byte(crc, send_byte);

      // Gap end and the next start
      if (state == GAP && count == 11'(GAP_BYTES - 1)) state <= IDLE;
      if (state == GAP && count == 11'(GAP_BYTES - 2)) may_start <= 1'b1;
      if (state == DISCARD && word_valid && word.last) may_start <= 1'b1;

      if (begin_frame) begin
        if (token_discard) state <= DISCARD;
        else state <= PREAMBLE;
        crc           <= CRC_INIT;
        may_start     <= 1'b0;
        count         <= '0;
        frame_discard <= token_discard;
      end
    end

endmodule
