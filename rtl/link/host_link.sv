// Host link: LVDS gearing, training, framing, replay, credits and the register-bus master.
module host_link
  import toe_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core,
  input  logic clk_osc,
  input  logic rst_osc,
  input  logic clk_link_eclk,    // PLL_LINK, 300 MHz
  input  logic clk_link_eclk90,  // PLL_LINK, 300 MHz at 90 degrees
  input  logic link_pll_lock,
  input  logic rst_link,         // board and soft reset of ltx and lrx
  input  logic link_notice,      // osc domain, before rst_link

  // LVDS PINS
  input  logic        rx_clk_p,
  input  logic [11:0] rx_data_p,
  output logic        tx_clk_p,
  output logic [11:0] tx_data_p,

  // INBOUND, core domain
  output logic  [PORTS-1:0] payload_valid,
  input  logic  [PORTS-1:0] payload_ready,
  output word_t [PORTS-1:0] payload,
  output logic  desc_valid,
  input  logic  desc_ready,
  output desc_t desc,

  // OUTBOUND, core domain
  input  logic  [PORTS-1:0] recv_valid,
  output logic  [PORTS-1:0] recv_ready,
  input  word_t [PORTS-1:0] recv,
  input  logic    notice_valid,
  output logic    notice_ready,
  input  notice_t notice,
  input  logic    cpl_valid,
  output logic    cpl_ready,
  input  cpl_t    cpl,

  // REGISTER-BUS MASTER, core domain
  output logic     reg_valid,
  output reg_req_t reg_req,
  input  logic     reg_rsp_valid,
  input  reg_rsp_t reg_rsp,

  output logic link_up  // core domain
);

  // INBOUND LANES
  logic        clk_lrx, rst_lrx, rx_gearing_running, restart;
  logic [47:0] rx_word;
  logic [11:0] delay_loadn, delay_move, delay_direction, delay_limit;

  // The word boundary is found by a rotation in the fabric, so ALIGNWD stays low
  link_rx_io u_rx_io (
    .clk_osc, .rst_link, .restart,
    .rx_clk_p, .rx_data_p,
    .clk_lrx, .rst_lrx, .rx_word,
    .delay_loadn, .delay_move, .delay_direction, .delay_limit, .align_word(12'h000),
    .gearing_running(rx_gearing_running)
  );

  // OUTBOUND LANES
  logic        clk_ltx, rst_ltx;
  logic [47:0] tx_word;

  // verilator lint_off PINCONNECTEMPTY
  link_tx_io u_tx_io (
    .clk_osc, .rst_link, .restart(1'b0),
    .clk_link_eclk, .clk_link_eclk90, .link_pll_lock,
    .clk_ltx, .rst_ltx, .tx_word,
    .tx_clk_p, .tx_data_p,
    .gearing_running()
  );
  // verilator lint_on PINCONNECTEMPTY

  // LINK LAYERS
  link_engine u_engine (
    .clk_core, .rst_core, .clk_osc, .rst_osc, .rst_link, .link_notice,
    .clk_lrx, .rst_lrx, .rx_word, .delay_loadn, .delay_move, .delay_direction, .delay_limit,
    .restart, .rx_gearing_running,
    .clk_ltx, .rst_ltx, .tx_word,
    .payload_valid, .payload_ready, .payload, .desc_valid, .desc_ready, .desc,
    .recv_valid, .recv_ready, .recv, .notice_valid, .notice_ready, .notice, .cpl_valid, .cpl_ready, .cpl,
    .reg_valid, .reg_req, .reg_rsp_valid, .reg_rsp,
    .link_up
  );

endmodule
