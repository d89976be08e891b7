// SDRAM controller, command queue and two-port arbiter of one channel.
module sdram_channel
  import toe_pkg::*;
#(
  parameter int VARIANT = 0
) (
  input  logic clk_core,
  input  logic rst_core,
  input  logic clk_mem,
  input  logic rst_mem,
  input  logic clk_osc,
  input  logic rst_osc,

  // CLIENTS, core domain, ports 2*channel and 2*channel + 1
  input  logic       [1:0] req_valid,
  output logic       [1:0] req_ready,
  input  mem_req_t   [1:0] req,
  input  logic       [1:0] wdata_valid,
  output logic       [1:0] wdata_ready,
  input  logic       [1:0][31:0] wdata,
  output logic       [1:0] rdata_valid,
  input  logic       [1:0] rdata_ready,
  output mem_rdata_t [1:0] rdata,

  // Contents lost: refresh stopped past the retention limit (core domain pulse)
  output logic refresh_lost,

  // REGISTERS, core domain
  input  logic     reg_valid,
  input  reg_req_t reg_req,
  output logic     reg_rsp_valid,
  output reg_rsp_t reg_rsp,

  // SDRAM SIDE, mem domain, to sdram_io
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  output logic [31:0] sdram_dq_out,
  output logic        sdram_dq_oe,
  input  logic [31:0] sdram_dq_in
);

endmodule
