// Receive parser of one port: checks, lookup, ACK events and delivery to the host.
module rx_parser
  import toe_pkg::*;
#(
  parameter int VARIANT = 0,
  parameter int PORT = 0
) (
  input  logic clk,
  input  logic rst,

  input  logic [47:0] station_mac,  // this port's own address

  // MAC RECEIVE, Ethernet frame without FCS, error set on a bad frame
  input  logic  frame_valid,
  output logic  frame_ready,
  input  word_t frame,

  // LOOKUP
  output logic        lookup_valid,
  input  logic        lookup_ready,
  output lookup_req_t lookup_req,
  input  logic        lookup_rsp_valid,
  input  lookup_rsp_t lookup_rsp,

  // TRANSPORT CONTROL
  output logic         seg_valid,
  input  logic         seg_ready,
  output seg_event_t   seg,
  input  logic         verdict_valid,
  input  seg_verdict_t verdict,

  // DELIVERY TO THE HOST, frame_hdr_t then data
  output logic  recv_valid,
  input  logic  recv_ready,
  output word_t recv,

  // REGISTERS
  input  logic     reg_valid,
  input  reg_req_t reg_req,
  output logic     reg_rsp_valid,
  output reg_rsp_t reg_rsp
);

endmodule
