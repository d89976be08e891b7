// SDR SDRAM pins of one channel, registered in the I/O cells on the mem clock.
module sdram_io #(
  parameter bit CAPTURE_FALL = 1'b1  // take read data sampled on the falling mem clock edge
) (
  input  logic        clk_mem,
  input  logic        rst_mem,

  // CONTROLLER SIDE, mem domain
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_out,
  input  logic        dq_oe,
  output logic [31:0] dq_in,

  // PINS
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  // FORWARDED CLOCK
  // Sent inverted, so the SDRAM samples in the middle of each command and data cycle.
  ODDRX1F u_clk (.SCLK(clk_mem), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sdram_clk));

  // COMMAND AND ADDRESS
  // These cells are never reset. A reset cell drives zero, and zero on CS, RAS, CAS and WE is a
  // mode register write, so the controller's own reset values pass through instead.
  logic [23:0] command, command_pins;

  assign command = {cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm};
  assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm} = command_pins;

  for (genvar i = 0; i < 24; i++) begin : g_command
    ODDRX1F u_out (.SCLK(clk_mem), .RST(1'b0), .D0(command[i]), .D1(command[i]), .Q(command_pins[i]));
  end

  // DATA
  // nextpnr-ecp5 does not pack a tristate flop into IOLOGIC next to ODDRX1F, so the output
  // enable leaves from a fabric flop. Its routed delay to the pads is bounded in the clock plan.
  logic        drive;
  logic [31:0] dq_launch, dq_rise, dq_fall;

  always_ff @(posedge clk_mem or posedge rst_mem)
    if (rst_mem) drive <= 1'b0;
    else drive <= dq_oe;

  for (genvar i = 0; i < 32; i++) begin : g_dq
    ODDRX1F u_out (.SCLK(clk_mem), .RST(1'b0), .D0(dq_out[i]), .D1(dq_out[i]), .Q(dq_launch[i]));

    assign sdram_dq[i] = drive ? dq_launch[i] : 1'bz;

    IDDRX1F u_in (.D(sdram_dq[i]), .SCLK(clk_mem), .RST(1'b0), .Q0(dq_rise[i]), .Q1(dq_fall[i]));
  end

  assign dq_in = CAPTURE_FALL ? dq_fall : dq_rise;

endmodule
