// Copy of decided frames from the frame buffer into the delivery FIFO, realigned to the payload.
module rx_copy
  import toe_pkg::*;
  import rx_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         action_valid,
  output logic         action_ready,
  input  rx_action_t   action,

  input  logic         verdict_valid,
  output logic         verdict_ready,
  input  seg_verdict_t verdict,

  output logic                buffer_read,
  output logic [BUFFER_W-1:0] buffer_addr,
  input  logic [31:0]         buffer_data,

  output logic         delivery_write,
  output word_t        delivery_word,

  output logic              release_valid,  // the frame's buffer words are free again
  output logic [8:0]        release_words,
  output logic [DELIVERY_W:0] unreserve,     // reserved delivery words left unused
  output logic              delivered,      // one pulse per frame sent to the host
  output logic [LEN_W-1:0]  delivered_bytes
);

  typedef enum logic [3:0] {
    IDLE,
    VERDICT,
    CLAMP,
    TRIM,
    SETUP,
    PRIME,
    HEAD_HIGH,
    HEAD_LOW,
    BODY,
    FINISH
  } state_e;

  state_e              state;
  /* verilator lint_off UNUSEDSIGNAL */
  rx_action_t          current;        // its len is kept in length
  /* verilator lint_on UNUSEDSIGNAL */
  seg_verdict_t        answer;
  logic [LEN_W-1:0]    skip;
  logic [LEN_W-1:0]    length;         // bytes still to write, counted down by words in BODY
  logic [LEN_W:0]      left_over;      // the top bit borrows
  logic [11:0]         first_byte;
  logic [31:0]         header, header_next;
  logic [DELIVERY_W:0] remaining;      // reserved words not yet written
  logic [31:0]         previous;
  logic [1:0]          shift;          // payload position within the first buffer word
  logic [31:0]         aligned;
  logic                final_word;
  logic                locate;         // address the sequence number in the next cycle
  logic                read_sequence;  // read of word 9
  logic                read_second;    // read of word 10
  logic                sequence_arrives;
  logic [15:0]         sequence_high;

  assign action_ready  = state == IDLE;
  assign verdict_ready = state == VERDICT;

  // BUFFER READS
  // The buffer has an output register, so reads run two words ahead of the output. The last
  // of them may touch the next frame and are not used. A segment's sequence number is read
  // back from words 9 and 10 (frame bytes 38 to 41) while the copy waits for its verdict,
  // when the port is idle otherwise.
  localparam logic [6:0] SEQUENCE_BYTE = 7'd38;

  // The payload starts at byte 34 + 4 * data offset, which is {data offset + 8, 2'b10}
  logic [6:0] payload_offset;

  assign payload_offset = {current.data_offset[3], !current.data_offset[3],
                           current.data_offset[2:0], 2'b10};

  assign buffer_read = state == PRIME || state == HEAD_HIGH || state == HEAD_LOW || state == BODY
                    || read_sequence || read_second;

  assign first_byte = {current.start, 2'b00}
                    + ((current.kind == ACTION_RAW)
                       ? 12'd0
                       : 12'(locate ? SEQUENCE_BYTE : payload_offset) + 12'(skip));

  // The two header words pass through the realignment with a shift of zero, so the FIFO has
  // a single source. The realignment moves by two bytes, then by one, and the first step
  // keeps five bytes for the second.
  logic [39:0] half_aligned;

  assign half_aligned = shift[1] ? {previous[15:0], buffer_data[31:8]}
                                 : {previous, buffer_data[31:24]};
  assign aligned      = shift[0] ? half_aligned[31:0] : half_aligned[39:8];

  // DELIVERY WRITES
  assign final_word = length[LEN_W-1:3] == '0 && (!length[2] || length[1:0] == 2'b00);

  always_comb begin
    delivery_write      = state == HEAD_HIGH || state == HEAD_LOW || state == BODY;
    delivery_word.data  = aligned;
    delivery_word.last  = (state == HEAD_LOW) ? length == '0 : state == BODY && final_word;
    delivery_word.empty = (state == BODY && final_word) ? 2'(-length) : 2'd0;
    delivery_word.error = 1'b0;
  end

  // HEADERS
  // The high word is built in SETUP and the sequence word in PRIME, in the same register.
  // In PRIME the buffer output still holds word 10, because no read comes between.
  always_comb begin
    frame_hdr_t h;
    h      = '0;
    h.conn = (current.kind == ACTION_RAW) ? RAW_CONN : 16'(current.conn);
    h.gen  = (current.kind == ACTION_RAW) ? '0 : current.gen;
    h.fin  = current.kind != ACTION_RAW && answer.fin;
    h.raw  = current.kind == ACTION_RAW;
    h.seq  = (current.kind == ACTION_RAW) ? '0 : {sequence_high, buffer_data[31:16]} + 32'(skip);
    header_next = (state == SETUP) ? h[63:32] : h[31:0];
  end

  logic deliver;

  assign deliver = current.kind == ACTION_RAW
                || (answer.deliver && current.reserved != '0 && (length != '0 || answer.fin));

  assign release_valid = state == FINISH;
  assign release_words = current.words;
  assign unreserve     = state == FINISH ? remaining : '0;
  assign left_over     = {1'b0, length} - {1'b0, (state == CLAMP) ? answer.skip : answer.len};

  always_ff @(posedge clk)
    if (rst) begin
      state            <= IDLE;
      current          <= '0;
      answer           <= '0;
      skip             <= '0;
      length           <= '0;
      shift            <= '0;
      header           <= '0;
      remaining        <= '0;
      previous         <= '0;
      locate           <= 1'b0;
      read_sequence    <= 1'b0;
      read_second      <= 1'b0;
      sequence_arrives <= 1'b0;
      sequence_high    <= '0;
      buffer_addr      <= '0;
      delivered        <= 1'b0;
      delivered_bytes  <= '0;
    end else begin
      delivered <= 1'b0;
      if (delivery_write) remaining <= remaining - 1'b1;
      if (buffer_read) buffer_addr <= buffer_addr + 1'b1;

      // SEQUENCE NUMBER READ
      locate           <= 1'b0;
      read_sequence    <= locate;
      read_second      <= read_sequence;
      sequence_arrives <= read_second;
      if (locate) buffer_addr <= first_byte[11:2];
      if (sequence_arrives) sequence_high <= buffer_data[15:0];

      case (state)
        IDLE:
          if (action_valid) begin
            current   <= action;
            length    <= action.len;
            skip      <= '0;
            remaining <= (DELIVERY_W + 1)'(action.reserved);
            locate    <= action.kind == ACTION_SEGMENT;
            case (action.kind)
              ACTION_SEGMENT: state <= VERDICT;
              ACTION_RAW:     state <= SETUP;
              default:        state <= FINISH;
            endcase
          end

        VERDICT:
          if (verdict_valid) begin
            answer <= verdict;
            state  <= CLAMP;
          end

        // Verdict fields are clamped to the bytes offered, so a bad verdict cannot overrun the
        // reservation. The length holds the bytes offered until CLAMP and those after the
        // skip until TRIM.
        CLAMP: begin
          if (left_over[LEN_W]) begin
            skip   <= length;
            length <= '0;
          end else begin
            skip   <= answer.skip;
            length <= left_over[LEN_W-1:0];
          end
          state <= TRIM;
        end

        TRIM: begin
          if (!left_over[LEN_W]) length <= answer.len;
          state <= SETUP;
        end

        SETUP: begin
          shift       <= 2'd0;
          buffer_addr <= first_byte[11:2];
          header      <= header_next;
          if (deliver) begin
            state           <= PRIME;
            delivered       <= 1'b1;
            delivered_bytes <= length;
          end else begin
            state <= FINISH;
          end
        end

        PRIME: begin
          previous <= header;
          header   <= header_next;
          state    <= HEAD_HIGH;
        end

        HEAD_HIGH: begin
          previous <= header;
          state    <= HEAD_LOW;
        end

        HEAD_LOW: begin
          previous <= buffer_data;
          shift    <= first_byte[1:0];
          if (length == '0) state <= FINISH;
          else state <= BODY;
        end

        BODY: begin
          previous          <= buffer_data;
          length[LEN_W-1:2] <= length[LEN_W-1:2] - 1'b1;
          if (final_word) state <= FINISH;
        end

        default: state <= IDLE;
      endcase

    end

endmodule
