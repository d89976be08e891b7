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

endmodule
