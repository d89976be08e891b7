// Clause 22 management interface of the PHYs on one MDIO bus.
`timescale 1ps / 1ps
module mdio_model #(
  parameter int BUS = 0,
  parameter int FIRST_ADDRESS = 0,
  parameter int PHYS = 3
) (
  input  logic mdc,
  inout  wire  mdio
);

  import "DPI-C" function void tb_model_error(input string text, input longint time_ps);
  import "DPI-C" function void tb_model_note(input string text, input longint time_ps);
  import "DPI-C" function longint tb_core_reset_ps();

  // Registers 2 and 3 hold the identifier, every other register keeps what is written
  logic [15:0] registers [PHYS][32];

  initial
    for (int p = 0; p < PHYS; p++)
      for (int r = 0; r < 32; r++)
        registers[p][r] = (r == 2) ? 16'h0141 : (r == 3) ? 16'h0DD0 + 16'(FIRST_ADDRESS + p) : 16'h0000;

  // The PHY drives read data 100 ns after each rising MDC edge, inside the 300 ns it may take
  logic drive = 1'b0;
  logic out_bit = 1'b1;

  assign mdio = drive ? out_bit : 1'bz;

  typedef enum logic [2:0] { IDLE, START, HEADER, TURN, READ, WRITE } state_e;
  state_e      state = IDLE;
  int          ones = 0;
  int          count = 0;
  logic [11:0] header;
  logic [15:0] data;
  int          phy;
  logic        mine;

  longint last_edge_ps = 0;

  always @(posedge mdc) begin
    logic sample;
    sample = mdio;
    last_edge_ps = $time;
    unique case (state)
      IDLE: begin
        if (sample) ones++;
        else begin
          if (ones >= 32) state = START;
          ones = 0;
        end
      end
      START: begin
        state = sample ? HEADER : IDLE;
        count = 0;
      end
      HEADER: begin
        header = {header[10:0], sample};
        if (++count == 12) begin
          phy = int'(header[9:5]) - FIRST_ADDRESS;
          mine = phy >= 0 && phy < PHYS;
          count = 0;
          if (header[11:10] == 2'b10) state = TURN;
          else if (header[11:10] == 2'b01) state = WRITE;
          else state = IDLE;
        end
      end
      TURN: begin
        if (mine) begin
          data = registers[phy][header[4:0]];
          #100000;
          drive = 1'b1;
          out_bit = 1'b0;
        end
        state = READ;
        count = 0;
      end
      READ: begin
        if (count == 16) begin
          #100000;
          drive = 1'b0;
          state = IDLE;
        end else begin
          #100000;
          out_bit = data[15 - count];
          count++;
        end
      end
      WRITE: begin
        if (count >= 2) data = {data[14:0], sample};
        if (++count == 18) begin
          if (mine) registers[phy][header[4:0]] = data;
          state = IDLE;
        end
      end
      default: state = IDLE;
    endcase
  end

  // CUT FRAMES
  // MDC runs without a pause through a frame. A core reset ends the card's frame and holds the
  // PHYs in reset, so a frame that stops is dropped here when a core reset was requested at most
  // 2 us before its last MDC edge, or later. The margin covers the time that the request takes
  // to reach the card. A frame that stops at any other time is an error.
  always #100000
    if ((state != IDLE || ones > 0) && $time > last_edge_ps + 1000000) begin
      if (tb_core_reset_ps() + 2000000 < last_edge_ps)
        tb_model_error($sformatf("MDIO bus %0d: frame stopped in %s without a core reset", BUS, state.name()),
                       $time);
      else
        tb_model_note($sformatf("MDIO bus %0d: frame dropped in %s at a core reset", BUS, state.name()), $time);
      state = IDLE;
      ones  = 0;
      drive = 1'b0;
    end

endmodule
