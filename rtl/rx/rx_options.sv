// TCP option capture and walk after the frame has ended.
module rx_options (
  input  logic        clk,
  input  logic        rst,

  // Frame words as they arrive, with their index in the frame
  input  logic        capture,
  input  logic [8:0]  word_index,
  input  logic [31:0] word,

  input  logic        start,
  input  logic [5:0]  area,   // option bytes, 4 * data offset - 20
  input  logic        abort,  // the next frame needs the walker
  output logic        done,   // one pulse, also after an abort
  output logic        ok      // with done: the option list is well formed
);

  // Options start at frame byte 54, lane 2 of word 13
  localparam int FIRST_WORD = 13;
  localparam int FIRST_LANE = 2;

  // CAPTURE
  // One LUT RAM per byte lane, written a word at a time. A probe counts bytes from lane 0
  // of word 13, so option byte p sits at probe p + 2.
  logic [5:0]       probe;
  logic [3:0][7:0]  lane_byte;
  logic [3:0]       capture_addr;

  assign capture_addr = 4'(word_index - 9'(FIRST_WORD));

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [7:0] memory [16];

    always_ff @(posedge clk)
      if (capture) memory[capture_addr] <= word[31 - 8*lane -: 8];

    assign lane_byte[lane] = memory[probe[5:2]];
  end

  // WALK
  // An option takes three cycles (kind, length, step), EOL and NOP two.
  typedef enum logic [1:0] {
    IDLE,
    KIND,
    LENGTH,
    STEP
  } phase_e;

  phase_e     phase;
  logic [5:0] position, limit;
  logic [7:0] kind, length, probed;
  logic [6:0] next;

  assign probed = lane_byte[probe[1:0]];
  assign next   = 7'(position) + 7'(length);

  always_ff @(posedge clk)
    if (rst) begin
      phase    <= IDLE;
      done     <= 1'b0;
      ok       <= 1'b0;
      position <= '0;
      limit    <= '0;
      probe    <= '0;
      kind     <= '0;
      length   <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        phase    <= KIND;
        position <= '0;
        probe    <= 6'(FIRST_LANE);
        limit    <= area;
      end else if (phase != IDLE && abort) begin
        phase <= IDLE;
        done  <= 1'b1;
        ok    <= 1'b0;
      end else begin
        case (phase)
          KIND:
            if (position >= limit) begin
              phase <= IDLE;
              done  <= 1'b1;
              ok    <= 1'b1;
            end else begin
              kind  <= probed;
              probe <= probe + 1'b1;
              phase <= LENGTH;
            end

          // EOL ends the list, and the bytes behind it are padding
          LENGTH:
            if (kind == 8'd0) begin
              phase <= IDLE;
              done  <= 1'b1;
              ok    <= 1'b1;
            end else if (kind == 8'd1) begin
              position <= position + 1'b1;
              phase    <= KIND;
            end else begin
              length <= probed;
              phase  <= STEP;
            end

          STEP:
            if (position + 1'b1 >= limit || length < 8'd2 || next > 7'(limit)) begin
              phase <= IDLE;
              done  <= 1'b1;
              ok    <= 1'b0;
            end else begin
              position <= next[5:0];
              probe    <= next[5:0] + 6'(FIRST_LANE);
              phase    <= KIND;
            end

          default: ;
        endcase
      end
    end

endmodule
