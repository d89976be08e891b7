// Connection table: two-choice 4-tuple hash, stash and connection constants.
module conn_table
  import toe_pkg::*;
#(
  parameter int VARIANT = 0
) (
  input  logic clk,
  input  logic rst,

  // LOOKUP, one per receive parser
  input  logic        [PORTS-1:0] lookup_valid,
  output logic        [PORTS-1:0] lookup_ready,
  input  lookup_req_t [PORTS-1:0] lookup_req,
  output logic        [PORTS-1:0] lookup_rsp_valid,
  output lookup_rsp_t [PORTS-1:0] lookup_rsp,

  // CONNECTION CONSTANTS, one per segment builder
  input  logic       [PORTS-1:0] info_valid,
  output logic       [PORTS-1:0] info_ready,
  input  logic       [PORTS-1:0][CONN_W-1:0] info_conn,
  output logic       [PORTS-1:0] info_rsp_valid,
  output conn_info_t [PORTS-1:0] info_rsp,

  // INSERT AND REMOVE, from the connection manager
  input  logic       cmd_valid,
  output logic       cmd_ready,
  input  table_cmd_t cmd,
  output logic       cmd_rsp_valid,
  output table_rsp_t cmd_rsp,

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
