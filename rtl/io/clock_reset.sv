// Clock generation from the 25 MHz oscillator and the reset of every clock domain.
module clock_reset (
  input  logic osc_25m,        // pin, PCLKT0_0
  input  logic board_reset_n,  // pin

  // CLOCKS
  output logic clk_osc,
  output logic clk_core,          // PLL_CORE, 90 MHz
  output logic clk_mem,           // PLL_MEM, 125 MHz
  output logic clk_link_eclk,     // PLL_LINK, 300 MHz
  output logic clk_link_eclk90,   // PLL_LINK, 300 MHz at 90 degrees
  input  logic [3:0] clk_rx,      // PHY receive clocks from rgmii_io
  output logic core_pll_lock,     // asynchronous
  output logic mem_pll_lock,      // asynchronous
  output logic link_pll_lock,     // asynchronous

  // Soft reset requests, core domain: osc, core, mem, link, rx0 to rx3
  input  logic [7:0] soft_reset,

  // RESETS, each released on its own clock
  output logic rst_osc,
  output logic rst_core,
  output logic rst_mem,
  output logic rst_link,          // released on clk_osc, where the gearing sequencers run
  output logic [3:0] rst_rx,
  output logic [7:1] reset_notice  // osc domain, bits as soft_reset, lead each domain reset
);

  localparam int HOLD_CYCLES = 16;
  localparam int LEAD_CYCLES = 4;  // osc cycles from a notice to its domain reset

  assign clk_osc = osc_25m;

  // BOARD RESET
  logic rst_board;

  reset_sync u_board_sync (.clk(clk_osc), .rst_in(!board_reset_n), .rst_out(rst_board));

  // Unused PLL outputs are left open
  // verilator lint_off PINCONNECTEMPTY

  // PLL_CORE, VCO 630 MHz
  logic core_feedback;

  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("ENABLED"),
    .CLKI_DIV(5),
    .CLKFB_DIV(18),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(7),
    .CLKOP_CPHASE(3),
    .CLKOP_FPHASE(0),
    .FEEDBK_PATH("CLKOP")
  ) u_pll_core (
    .CLKI(osc_25m), .CLKFB(core_feedback), .RST(rst_board), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(core_feedback), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(core_pll_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  assign clk_core = core_feedback;

  // PLL_MEM, VCO 625 MHz
  logic mem_feedback;

  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("ENABLED"),
    .CLKI_DIV(1),
    .CLKFB_DIV(5),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(5),
    .CLKOP_CPHASE(2),
    .CLKOP_FPHASE(0),
    .FEEDBK_PATH("CLKOP")
  ) u_pll_mem (
    .CLKI(osc_25m), .CLKFB(mem_feedback), .RST(rst_board), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(mem_feedback), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(mem_pll_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  assign clk_mem = mem_feedback;

  // PLL_LINK, VCO 600 MHz
  // CLKOS lags CLKOP by four of the eight VCO phase steps, half a 600 MHz period, 90 degrees at 300 MHz
  logic link_feedback;

  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("ENABLED"),
    .CLKI_DIV(1),
    .CLKFB_DIV(12),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(2),
    .CLKOP_CPHASE(1),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(2),
    .CLKOS_CPHASE(1),
    .CLKOS_FPHASE(4),
    .FEEDBK_PATH("CLKOP")
  ) u_pll_link (
    .CLKI(osc_25m), .CLKFB(link_feedback), .RST(rst_board), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(link_feedback), .CLKOS(clk_link_eclk90), .CLKOS2(), .CLKOS3(),
    .LOCK(link_pll_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  assign clk_link_eclk = link_feedback;

  // verilator lint_on PINCONNECTEMPTY

  // RESET REQUESTS
  // Requests are held in the osc domain, whose flops only the board reset clears. A request bit
  // that the core reset itself clears therefore still gives a full reset of its domain. A PLL
  // that loses lock raises the request of its domain like a soft reset bit.
  logic [7:0] soft_seen, seen, request;
  logic [1:0] unlocked;  // mem, core

  sync_level #(.WIDTH(8)) u_soft_sync (.clk(clk_osc), .rst(rst_board), .in(soft_reset), .out(soft_seen));

  sync_level #(.WIDTH(2), .RESET_VALUE(2'b11)) u_lock_sync (
    .clk(clk_osc), .rst(rst_board), .in({!mem_pll_lock, !core_pll_lock}), .out(unlocked)
  );

  assign seen = soft_seen | {5'b0, unlocked, 1'b0};

  // The request and notice flops of each domain are placed by the units that take the
  // notice, so each domain clears them from a copy of the board reset of its own. With one
  // asynchronous set net from the board synchronizer to all of them, router1 ripped up its own
  // arcs into one far tile for thousands of seconds. Every copy is a cycle late, so all of them
  // release together.
  logic [7:0] board_copy;

  for (genvar d = 0; d < 8; d++) begin : g_hold
    logic [$clog2(HOLD_CYCLES)-1:0] remaining;

    reset_copy u_board_copy (.clk(clk_osc), .rst_in(rst_board), .rst_out(board_copy[d]));

    always_ff @(posedge clk_osc or posedge board_copy[d])
      if (board_copy[d]) remaining <= '0;
      else if (seen[d]) remaining <= ($clog2(HOLD_CYCLES))'(HOLD_CYCLES - 1);
      else if (remaining != '0) remaining <= remaining - 1'b1;

    logic held;

    always_ff @(posedge clk_osc or posedge board_copy[d])
      if (board_copy[d]) held <= 1'b1;
      else held <= seen[d] || (remaining != '0);

    assign request[d] = held;
  end

  // NOTICES
  // Every domain reset but the osc one asserts LEAD_CYCLES after its notice. Units that keep
  // running take the notice through their own synchronizer and hold their side of each
  // crossing off before the far pointers can move.
  logic [7:1] late;

  for (genvar d = 1; d < 8; d++) begin : g_lead
    logic [LEAD_CYCLES-1:0] line;

    always_ff @(posedge clk_osc or posedge board_copy[d])
      if (board_copy[d]) line <= '1;
      else line <= {line[LEAD_CYCLES-2:0], request[d]};

    assign late[d] = line[LEAD_CYCLES-1];
  end

  assign reset_notice = request[7:1];

  // DOMAIN RESETS
  reset_sync u_osc_sync (.clk(clk_osc), .rst_in(rst_board || request[0]), .rst_out(rst_osc));

  reset_sync u_core_sync (.clk(clk_core), .rst_in(rst_board || late[1]), .rst_out(rst_core));

  reset_sync u_mem_sync (.clk(clk_mem), .rst_in(rst_board || late[2]), .rst_out(rst_mem));

  reset_sync u_link_sync (.clk(clk_osc), .rst_in(rst_board || late[3]), .rst_out(rst_link));

  for (genvar p = 0; p < 4; p++) begin : g_rx
    reset_sync u_rx_sync (.clk(clk_rx[p]), .rst_in(rst_board || late[4 + p]), .rst_out(rst_rx[p]));
  end

endmodule
