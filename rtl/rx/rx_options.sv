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
  // An option takes three cycles (kind, length, step), EOL and NOP two. The walk counts the
  // option bytes left instead of its position, so one subtraction both moves it and finds an
  // option that runs past the data offset.
  typedef enum logic [1:0] {
    IDLE,
    KIND,
    LENGTH,
    STEP
  } phase_e;

  phase_e     phase;
  logic [5:0] left;    // option bytes not yet walked
  logic [5:0] mark;    // probe of the current option's kind byte
  logic [7:0] kind, length, probed;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0] beyond;  // the top bit borrows when the option ends past the area
  /* verilator lint_on UNUSEDSIGNAL */

  assign probed = lane_byte[probe[1:0]];
  assign beyond = {3'b000, left} - {1'b0, length};

  // Steps of one are plain logic, because a six-bit carry chain takes more sites
  function automatic logic [5:0] step(input logic [5:0] value, input logic up);
    logic [5:0] result;
    logic       carry;
    carry = 1'b1;
    for (int i = 0; i < 6; i++) begin
      result[i] = value[i] ^ carry;
      carry     = carry & (value[i] ~^ up);
    end
    return result;
  endfunction

  always_ff @(posedge clk)
    if (rst) begin
      phase  <= IDLE;
      done   <= 1'b0;
      ok     <= 1'b0;
      left   <= '0;
      mark   <= '0;
      probe  <= '0;
      kind   <= '0;
      length <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        phase <= KIND;
        left  <= area;
        mark  <= 6'(FIRST_LANE);
        probe <= 6'(FIRST_LANE);
      end else if (phase != IDLE && abort) begin
        phase <= IDLE;
        done  <= 1'b1;
        ok    <= 1'b0;
      end else begin
        case (phase)
          KIND:
            if (left == '0) begin
              phase <= IDLE;
              done  <= 1'b1;
              ok    <= 1'b1;
            end else begin
              kind  <= probed;
              probe <= step(probe, 1'b1);
              phase <= LENGTH;
            end

          // EOL ends the list, and the bytes behind it are padding
          LENGTH:
            if (kind == 8'd0) begin
              phase <= IDLE;
              done  <= 1'b1;
              ok    <= 1'b1;
            end else if (kind == 8'd1) begin
              left  <= step(left, 1'b0);
              mark  <= probe;
              phase <= KIND;
            end else begin
              length <= probed;
              phase  <= STEP;
            end

          STEP:
            if (left[5:1] == '0 || length[7:1] == '0 || beyond[8]) begin
              phase <= IDLE;
              done  <= 1'b1;
              ok    <= 1'b0;
            end else begin
              left  <= beyond[5:0];
              mark  <= mark + length[5:0];
              probe <= mark + length[5:0];
              phase <= KIND;
            end

          default: ;
        endcase
      end
    end

endmodule
