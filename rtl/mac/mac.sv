// Gigabit MAC of one port on the GMII side of the RGMII cells.
module mac
  import toe_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic clk_core,
  input  logic rst_core,
  input  logic clk_tx,   // mem clock, 125 MHz
  input  logic rst_tx,
  input  logic clk_rx,   // PHY receive clock
  input  logic rst_rx,   // board and soft reset, before the clock watchdog
  input  logic clk_osc,

  // TRANSMIT, core domain, Ethernet frame without FCS
  input  logic  tx_valid,
  output logic  tx_ready,
  input  word_t tx,

  // RECEIVE, core domain, FCS removed, error on a bad frame
  output logic  rx_valid,
  input  logic  rx_ready,
  output word_t rx,
  output logic  rx_up,  // core domain, receive clock present
  output logic [47:0] station_mac,  // core domain, from the register block

  // GMII SIDE
  output logic [7:0] gmii_txd,
  output logic       gmii_tx_en,
  output logic       gmii_tx_er,
  input  logic [7:0] gmii_rxd,
  input  logic       gmii_rx_dv,
  input  logic       gmii_rx_er,

  // REGISTERS, core domain
  input  logic     reg_valid,
  input  reg_req_t reg_req,
  output logic     reg_rsp_valid,
  output reg_rsp_t reg_rsp
);

endmodule
