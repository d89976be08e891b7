// Page allocator and chain index of one SDRAM channel.
module page_alloc
  import toe_pkg::*;
#(
  parameter int VARIANT = 0  // 0: A, 1: B
) (
  input  logic clk,
  input  logic rst,

  // APPEND, one per port of the channel (port 2*channel + i)
  input  logic        [1:0] append_valid,
  output logic        [1:0] append_ready,
  input  append_req_t [1:0] append_req,
  output logic        [1:0] append_rsp_valid,
  output alloc_rsp_t  [1:0] append_rsp,

  // RETRANSMIT AND STORED READS
  input  logic        [1:0] read_valid,
  output logic        [1:0] read_ready,
  input  read_req_t   [1:0] read_req,
  output logic        [1:0] read_rsp_valid,
  output alloc_rsp_t  [1:0] read_rsp,
  input  logic        [1:0] read_done_valid,
  output logic        [1:0] read_done_ready,
  input  logic        [1:0][SLOT_W-1:0] read_done_slot,

  // RELEASE TO ACK
  input  logic         release_valid,
  output logic         release_ready,
  input  release_req_t release_req,

  // INSTALL AND RECLAIM
  input  logic       chain_cmd_valid,
  output logic       chain_cmd_ready,
  input  chain_cmd_t chain_cmd,
  output logic       chain_rsp_valid,
  input  logic       chain_rsp_ready,
  output chain_rsp_t chain_rsp,

  // DOUBLE ERRORS, connection to close
  output logic              error_valid,
  input  logic              error_ready,
  output logic [CONN_W-1:0] error_conn,

  // REGISTERS
  input  logic     reg_valid,
  input  reg_req_t reg_req,
  output logic     reg_rsp_valid,
  output reg_rsp_t reg_rsp
);

endmodule
