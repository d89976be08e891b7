// Segment builder of one port: storage of host payload, MSS segments and retransmissions.
module seg_builder
  import toe_pkg::*;
#(
  parameter int VARIANT = 0,
  parameter int PORT = 0
) (
  input  logic clk,
  input  logic rst,

  input  logic [47:0] station_mac,  // this port's own address

  // HOST PAYLOAD, frame_hdr_t then data
  input  logic  payload_valid,
  output logic  payload_ready,
  input  word_t payload,

  // CONNECTION CONSTANTS
  output logic              info_valid,
  input  logic              info_ready,
  output logic [CONN_W-1:0] info_conn,
  input  logic              info_rsp_valid,
  input  conn_info_t        info_rsp,

  // PAGE ALLOCATOR
  output logic              append_valid,
  input  logic              append_ready,
  output append_req_t       append_req,
  input  logic              append_rsp_valid,
  input  alloc_rsp_t        append_rsp,
  output logic              read_valid,
  input  logic              read_ready,
  output read_req_t         read_req,
  input  logic              read_rsp_valid,
  input  alloc_rsp_t        read_rsp,
  output logic              read_done_valid,
  input  logic              read_done_ready,
  output logic [SLOT_W-1:0] read_done_slot,

  // SDRAM
  output logic        mem_req_valid,
  input  logic        mem_req_ready,
  output mem_req_t    mem_req,
  output logic        mem_wdata_valid,
  input  logic        mem_wdata_ready,
  output logic [31:0] mem_wdata,
  input  logic        mem_rdata_valid,
  output logic        mem_rdata_ready,
  input  mem_rdata_t  mem_rdata,

  // TRANSPORT CONTROL
  output logic         store_valid,
  input  logic         store_ready,
  output store_event_t store,
  input  logic         tx_req_valid,
  output logic         tx_req_ready,
  input  tx_req_t      tx_req,
  output logic         tx_done_valid,
  input  logic         tx_done_ready,
  output tx_done_t     tx_done,

  // MAC TRANSMIT, Ethernet frame without FCS
  output logic  frame_valid,
  input  logic  frame_ready,
  output word_t frame,

  // REGISTERS
  input  logic     reg_valid,
  input  reg_req_t reg_req,
  output logic     reg_rsp_valid,
  output reg_rsp_t reg_rsp
);

endmodule
