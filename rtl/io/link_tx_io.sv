// Outbound host-link lanes: x2 gearing of a 48-bit word on the ltx clock to LVDS.
module link_tx_io (
  input  logic clk_osc,
  input  logic rst_link,          // asynchronous, released on clk_osc
  input  logic restart,           // any domain, holds the gearing in reset while high
  input  logic clk_link_eclk,     // PLL_LINK, 300 MHz
  input  logic clk_link_eclk90,   // PLL_LINK, 300 MHz at 90 degrees
  input  logic link_pll_lock,     // asynchronous

  // WORD SIDE, ltx domain
  output logic        clk_ltx,    // 150 MHz
  output logic        rst_ltx,    // released once the gearing runs
  input  logic [47:0] tx_word,

  // PINS
  output logic        tx_clk_p,
  output logic [11:0] tx_data_p,

  output logic gearing_running  // osc domain
);

  // GEARING RESET
  // The sequence also waits for PLL_LINK, so the divider restarts on a clean edge clock.
  logic eclk_stop, gear_reset, eclk, eclk90;

  gearing_reset u_sequence (
    .clk_osc(clk_osc), .hold(rst_link || restart || !link_pll_lock),
    .eclk_stop(eclk_stop), .gear_reset(gear_reset), .running(gearing_running)
  );

  // EDGE AND WORD CLOCKS
  ECLKSYNCB u_eclk (.ECLKI(clk_link_eclk), .STOP(eclk_stop), .ECLKO(eclk));

  ECLKSYNCB u_eclk90 (.ECLKI(clk_link_eclk90), .STOP(eclk_stop), .ECLKO(eclk90));

  CLKDIVF #(.DIV("2.0")) u_divide (.CLKI(eclk), .RST(gear_reset), .ALIGNWD(1'b0), .CDIVX(clk_ltx));

  reset_sync u_word_reset (.clk(clk_ltx), .rst_in(!gearing_running), .rst_out(rst_ltx));

  // FORWARDED CLOCK
  // A fixed 1010 pattern on the 90 degree edge clock gives a 300 MHz clock centred in the data eye.
  ODDRX2F u_clock_lane (
    .SCLK(clk_ltx), .ECLK(eclk90), .RST(gear_reset),
    .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0), .Q(tx_clk_p)
  );

  // LANES
  // D0 leaves first and carries the most significant bit of the lane's nibble.
  for (genvar k = 0; k < 12; k++) begin : g_lane
    ODDRX2F u_serialize (
      .SCLK(clk_ltx), .ECLK(eclk), .RST(gear_reset),
      .D0(tx_word[4 * k + 3]), .D1(tx_word[4 * k + 2]), .D2(tx_word[4 * k + 1]), .D3(tx_word[4 * k]),
      .Q(tx_data_p[k])
    );
  end

endmodule
