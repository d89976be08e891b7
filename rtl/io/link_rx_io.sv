// Inbound host-link lanes: LVDS capture, x2 gearing to a 48-bit word on the lrx clock.
module link_rx_io (
  input  logic clk_osc,
  input  logic rst_link,    // asynchronous, released on clk_osc
  input  logic restart,     // any domain, holds the gearing in reset while high

  // PINS
  input  logic        rx_clk_p,
  input  logic [11:0] rx_data_p,

  // WORD SIDE, lrx domain
  output logic        clk_lrx,     // 150 MHz
  output logic        rst_lrx,     // released once the gearing runs
  output logic [47:0] rx_word,

  // LANE ALIGNMENT, lrx domain
  input  logic [11:0] delay_loadn,      // low returns the lane delay to zero taps
  input  logic [11:0] delay_move,       // each rising edge moves one tap
  input  logic [11:0] delay_direction,  // 0 adds delay, 1 removes it
  output logic [11:0] delay_limit,      // the next move in this direction would pass the end
  input  logic [11:0] align_word,       // one-cycle pulse slips the lane's word boundary by one bit

  output logic gearing_running  // osc domain
);

  // GEARING RESET
  logic eclk_stop, gear_reset, eclk;

  gearing_reset u_sequence (
    .clk_osc(clk_osc), .hold(rst_link || restart),
    .eclk_stop(eclk_stop), .gear_reset(gear_reset), .running(gearing_running)
  );

  // EDGE AND WORD CLOCKS
  ECLKSYNCB u_eclk (.ECLKI(rx_clk_p), .STOP(eclk_stop), .ECLKO(eclk));

  CLKDIVF #(.DIV("2.0")) u_divide (.CLKI(eclk), .RST(gear_reset), .ALIGNWD(1'b0), .CDIVX(clk_lrx));

  reset_sync u_word_reset (.clk(clk_lrx), .rst_in(!gearing_running), .rst_out(rst_lrx));

  // LANES
  // Q0 holds the first bit received, which is the most significant bit of the lane's nibble.
  for (genvar k = 0; k < 12; k++) begin : g_lane
    logic delayed;

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) u_delay (
      .A(rx_data_p[k]), .LOADN(delay_loadn[k]), .MOVE(delay_move[k]), .DIRECTION(delay_direction[k]),
      .Z(delayed), .CFLAG(delay_limit[k])
    );

    IDDRX2F u_capture (
      .D(delayed), .SCLK(clk_lrx), .ECLK(eclk), .RST(gear_reset), .ALIGNWD(align_word[k]),
      .Q0(rx_word[4 * k + 3]), .Q1(rx_word[4 * k + 2]), .Q2(rx_word[4 * k + 1]), .Q3(rx_word[4 * k])
    );
  end

endmodule
