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

  state_e           state;
  rx_action_t       current;
  seg_verdict_t     answer;
  logic [LEN_W-1:0] skip, length;
  logic [11:0]      first_byte;
  frame_hdr_t       header;
  logic [8:0]       body_words, body_left;
  logic [DELIVERY_W:0] written;
  logic [31:0]      previous;
  logic [1:0]       shift;  // payload position within the first buffer word
  logic [31:0]      aligned;

  assign action_ready  = state == IDLE;
  assign verdict_ready = state == VERDICT;

  assign first_byte = {current.start, 2'b00}
                    + ((current.kind == ACTION_RAW) ? 12'd0
                                                    : 12'(current.payload_offset) + 12'(skip));

  always_comb
    case (shift)
      2'd0:    aligned = previous;
      2'd1:    aligned = {previous[23:0], buffer_data[31:24]};
      2'd2:    aligned = {previous[15:0], buffer_data[31:16]};
      default: aligned = {previous[7:0],  buffer_data[31:8]};
    endcase

  // BUFFER READS
  // The buffer has an output register, so reads run two words ahead of the output. The last
  // of them may touch the next frame and are not used.
  assign buffer_read = state == PRIME || state == HEAD_HIGH || state == HEAD_LOW || state == BODY;

  // DELIVERY WRITES
  always_comb begin
    delivery_write = 1'b0;
    delivery_word  = '0;
    case (state)
      HEAD_HIGH: begin
        delivery_write     = 1'b1;
        delivery_word.data = header[63:32];
      end
      HEAD_LOW: begin
        delivery_write     = 1'b1;
        delivery_word.data = header[31:0];
        delivery_word.last = body_words == '0;
      end
      BODY: begin
        delivery_write      = 1'b1;
        delivery_word.data  = aligned;
        delivery_word.last  = body_left == 9'd1;
        delivery_word.empty = body_left == 9'd1 ? 2'(-length) : 2'd0;
      end
      default: ;
    endcase
  end

  // HEADERS
  function automatic frame_hdr_t raw_header();
    frame_hdr_t h;
    h      = '0;
    h.conn = RAW_CONN;
    h.raw  = 1'b1;
    return h;
  endfunction

  function automatic frame_hdr_t segment_header(input logic [CONN_W-1:0] conn,
                                                input logic [GEN_W-1:0] gen, input logic fin,
                                                input logic [31:0] seq);
    frame_hdr_t h;
    h      = '0;
    h.conn = 16'(conn);
    h.gen  = gen;
    h.fin  = fin;
    h.seq  = seq;
    return h;
  endfunction

  logic deliver;

  assign deliver = current.kind == ACTION_RAW
                || (answer.deliver && current.reserved != '0 && (length != '0 || answer.fin));

  assign release_valid = state == FINISH;
  assign release_words = current.words;
  assign unreserve     = state == FINISH ? current.reserved - written : '0;

  always_ff @(posedge clk)
    if (rst) begin
      state           <= IDLE;
      current         <= '0;
      answer          <= '0;
      skip            <= '0;
      length          <= '0;
      shift           <= '0;
      header          <= '0;
      body_words      <= '0;
      body_left       <= '0;
      written         <= '0;
      previous        <= '0;
      buffer_addr     <= '0;
      delivered       <= 1'b0;
      delivered_bytes <= '0;
    end else begin
      delivered <= 1'b0;
      if (delivery_write) written <= written + 1'b1;

      case (state)
        IDLE:
          if (action_valid) begin
            current <= action;
            length  <= action.len;
            skip    <= '0;
            written <= '0;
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
        // reservation
        CLAMP: begin
          skip  <= (answer.skip > current.len) ? current.len : answer.skip;
          state <= TRIM;
        end

        TRIM: begin
          length <= (answer.len > current.len - skip) ? current.len - skip : answer.len;
          state  <= SETUP;
        end

        SETUP: begin
          body_words  <= 9'((length + LEN_W'(3)) >> 2);
          body_left   <= 9'((length + LEN_W'(3)) >> 2);
          shift       <= first_byte[1:0];
          buffer_addr <= first_byte[11:2];
          header <= (current.kind == ACTION_RAW)
              ? raw_header()
              : segment_header(current.conn, current.gen, answer.fin, current.seq + 32'(skip));
          if (deliver) begin
            state           <= PRIME;
            delivered       <= 1'b1;
            delivered_bytes <= length;
          end else begin
            state <= FINISH;
          end
        end

        PRIME: begin
          buffer_addr <= buffer_addr + 1'b1;
          state       <= HEAD_HIGH;
        end

        HEAD_HIGH: begin
          buffer_addr <= buffer_addr + 1'b1;
          state       <= HEAD_LOW;
        end

        HEAD_LOW: begin
          previous    <= buffer_data;
          buffer_addr <= buffer_addr + 1'b1;
          if (body_words == '0) state <= FINISH;
          else state <= BODY;
        end

        BODY: begin
          previous    <= buffer_data;
          buffer_addr <= buffer_addr + 1'b1;
          body_left   <= body_left - 1'b1;
          if (body_left == 9'd1) state <= FINISH;
        end

        default: state <= IDLE;
      endcase

    end

endmodule
