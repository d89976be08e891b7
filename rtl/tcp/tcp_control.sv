// Transport control: connection manager, ACK path, retransmit timers and scheduler.
module tcp_control
  import toe_pkg::*;
#(
  parameter int VARIANT = 0
) (
  input  logic clk,
  input  logic rst,

  // HOST COMMANDS
  input  logic    desc_valid,
  output logic    desc_ready,
  input  desc_t   desc,
  output logic    cpl_valid,
  input  logic    cpl_ready,
  output cpl_t    cpl,
  output logic    notice_valid,
  input  logic    notice_ready,
  output notice_t notice,

  // CONNECTION TABLE
  output logic       table_cmd_valid,
  input  logic       table_cmd_ready,
  output table_cmd_t table_cmd,
  input  logic       table_rsp_valid,
  input  table_rsp_t table_rsp,
  input  logic              table_error_valid,
  output logic              table_error_ready,
  input  logic [CONN_W-1:0] table_error_conn,

  // RECEIVE PARSERS
  input  logic         [PORTS-1:0] seg_valid,
  output logic         [PORTS-1:0] seg_ready,
  input  seg_event_t   [PORTS-1:0] seg,
  output logic         [PORTS-1:0] verdict_valid,
  output seg_verdict_t [PORTS-1:0] verdict,

  // SEGMENT BUILDERS
  input  logic         [PORTS-1:0] store_valid,
  output logic         [PORTS-1:0] store_ready,
  input  store_event_t [PORTS-1:0] store,
  output logic         [PORTS-1:0] tx_req_valid,
  input  logic         [PORTS-1:0] tx_req_ready,
  output tx_req_t      [PORTS-1:0] tx_req,
  input  logic         [PORTS-1:0] tx_done_valid,
  output logic         [PORTS-1:0] tx_done_ready,
  input  tx_done_t     [PORTS-1:0] tx_done,

  // PAGE ALLOCATORS
  output logic         [CHANNELS-1:0] release_valid,
  input  logic         [CHANNELS-1:0] release_ready,
  output release_req_t [CHANNELS-1:0] release_req,
  output logic         [CHANNELS-1:0] chain_cmd_valid,
  input  logic         [CHANNELS-1:0] chain_cmd_ready,
  output chain_cmd_t   [CHANNELS-1:0] chain_cmd,
  input  logic         [CHANNELS-1:0] chain_rsp_valid,
  output logic         [CHANNELS-1:0] chain_rsp_ready,
  input  chain_rsp_t   [CHANNELS-1:0] chain_rsp,
  input  logic         [CHANNELS-1:0] alloc_error_valid,
  output logic         [CHANNELS-1:0] alloc_error_ready,
  input  logic         [CHANNELS-1:0][CONN_W-1:0] alloc_error_conn,

  // SDRAM CONTENTS LOST
  input  logic [CHANNELS-1:0] refresh_lost,

  // REGISTERS
  input  logic     reg_valid,
  input  reg_req_t reg_req,
  output logic     reg_rsp_valid,
  output reg_rsp_t reg_rsp
);

endmodule
