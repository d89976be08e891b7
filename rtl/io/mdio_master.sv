// PHY management: MDIO frames on two buses, PHY resets and interrupts, on the register bus.
module mdio_master
  import toe_pkg::*;
#(
  parameter logic [15:0] BASE = 16'h9000,
  parameter int HALF_PERIOD = 20  // core cycles, MDC at 2.25 MHz from 90 MHz
) (
  input  logic clk,
  input  logic rst,

  // REGISTERS, core domain
  input  logic     bus_valid,
  input  reg_req_t bus_req,
  output logic     reg_rsp_valid,
  output reg_rsp_t reg_rsp,

  // PINS, bus 0 serves PHYs 0 to 2, bus 1 serves PHY 3
  output logic [1:0] phy_mdc,
  inout  wire  [1:0] phy_mdio,
  output logic [3:0] phy_reset_n,
  input  logic [3:0] phy_int_n
);

  localparam logic [7:0] COMMAND   = 8'h00;
  localparam logic [7:0] STATUS    = 8'h04;
  localparam logic [7:0] CONTROL   = 8'h08;
  localparam logic [7:0] INTERRUPT = 8'h0C;
  localparam int FRAME_BITS = 64;
  localparam int READ_DRIVEN_BITS = 46;  // preamble, start, opcode, PHY and register addresses
  localparam int READ_DATA_FIRST = 48;

  // PIN SYNCHRONIZERS
  logic [1:0] mdio_in;
  logic [3:0] interrupt;

  sync_level #(.WIDTH(2), .RESET_VALUE(2'b11)) u_mdio_sync (.clk(clk), .rst(rst), .in(phy_mdio), .out(mdio_in));

  sync_level #(.WIDTH(4), .RESET_VALUE(4'hF)) u_int_sync (.clk(clk), .rst(rst), .in(phy_int_n), .out(interrupt));

  // REGISTER ACCESS
  // The request is registered here, because the bus copy can be placed apart from the pins
  // and the command decode loads the whole frame register
  logic     reg_valid;
  reg_req_t reg_req;

  always_ff @(posedge clk or posedge rst)
    if (rst) reg_valid <= 1'b0;
    else reg_valid <= bus_valid;

  always_ff @(posedge clk) reg_req <= bus_req;

  logic        busy, read_op, bus;
  logic [31:0] last_command;
  logic [15:0] read_data;
  logic [3:0]  phy_hold;
  logic        start;
  logic        ours;
  logic [7:0]  offset;

  assign ours   = (reg_req.addr[15:8] == BASE[15:8]);
  assign offset = reg_req.addr[7:0];
  assign start  = reg_valid && ours && reg_req.write && offset == COMMAND && !busy
                  && (reg_req.wdata[31:30] == 2'b01 || reg_req.wdata[31:30] == 2'b10);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reg_rsp_valid <= 1'b0;
      reg_rsp       <= '0;
      phy_hold      <= 4'hF;
      last_command  <= '0;
    end else begin
      reg_rsp_valid <= reg_valid;
      reg_rsp       <= '0;
      if (reg_valid) begin
        reg_rsp.error <= 1'b1;
        if (ours) begin
          case (offset)
            COMMAND: begin
              reg_rsp.rdata <= last_command;
              reg_rsp.error <= reg_req.write && !start;
              if (start) last_command <= reg_req.wdata;
            end
            STATUS: begin
              reg_rsp.rdata <= {busy, 15'd0, read_data};
              reg_rsp.error <= reg_req.write;
            end
            CONTROL: begin
              reg_rsp.rdata <= {28'd0, phy_hold};
              reg_rsp.error <= 1'b0;
              if (reg_req.write) phy_hold <= reg_req.wdata[3:0];
            end
            INTERRUPT: begin
              reg_rsp.rdata <= {28'd0, ~interrupt};
              reg_rsp.error <= reg_req.write;
            end
            default: ;
          endcase
        end
      end
    end

  assign phy_reset_n = ~phy_hold;

  // FRAME
  // MDIO changes while MDC is low and the PHY samples on the rising edge. Read data is taken
  // just before each rising edge, which leaves the PHY's 300 ns output delay inside the period.
  logic [FRAME_BITS-1:0]          frame;
  logic [$clog2(FRAME_BITS)-1:0]  bit_index;
  logic [$clog2(HALF_PERIOD)-1:0] tick;
  logic mdc, drive, high_phase;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      busy       <= 1'b0;
      read_op    <= 1'b0;
      bus        <= 1'b0;
      frame      <= '0;
      bit_index  <= '0;
      tick       <= '0;
      mdc        <= 1'b0;
      drive      <= 1'b0;
      high_phase <= 1'b0;
      read_data  <= '0;
    end else if (start) begin
      busy       <= 1'b1;
      read_op    <= reg_req.wdata[31];
      bus        <= reg_req.wdata[29];
      frame      <= {32'hFFFF_FFFF, 2'b01, reg_req.wdata[31:30], reg_req.wdata[25:16],
                     reg_req.wdata[31] ? 2'b11 : 2'b10, reg_req.wdata[15:0]};
      bit_index  <= '0;
      tick       <= '0;
      mdc        <= 1'b0;
      drive      <= 1'b1;
      high_phase <= 1'b0;
    end else if (busy) begin
      tick <= tick + 1'b1;
      if (tick == ($clog2(HALF_PERIOD))'(HALF_PERIOD - 1)) begin
        tick <= '0;
        if (!high_phase) begin
          mdc        <= 1'b1;
          high_phase <= 1'b1;
          if (read_op && bit_index >= ($clog2(FRAME_BITS))'(READ_DATA_FIRST))
            read_data <= {read_data[14:0], mdio_in[bus]};
        end else begin
          mdc        <= 1'b0;
          high_phase <= 1'b0;
          frame      <= {frame[FRAME_BITS-2:0], 1'b1};
          if (bit_index == ($clog2(FRAME_BITS))'(FRAME_BITS - 1)) begin
            busy  <= 1'b0;
            drive <= 1'b0;
          end else begin
            bit_index <= bit_index + 1'b1;
            drive     <= !read_op || bit_index < ($clog2(FRAME_BITS))'(READ_DRIVEN_BITS - 1);
          end
        end
      end
    end

  // PINS
  for (genvar b = 0; b < 2; b++) begin : g_bus
    assign phy_mdc[b]  = mdc && bus == b[0];
    assign phy_mdio[b] = (drive && bus == b[0]) ? frame[FRAME_BITS-1] : 1'bz;
  end

endmodule
