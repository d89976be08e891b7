// Simple dual-port RAM, one write port and one registered read port.
module ram_sdp #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
  parameter bit OUTPUT_REG = 0,  // second read register for timing
  localparam int ADDR_W = $clog2(DEPTH)
) (
  input  logic              clk,
  input  logic              write,
  input  logic [ADDR_W-1:0] write_addr,
  input  logic [WIDTH-1:0]  write_data,
  input  logic              read,
  input  logic [ADDR_W-1:0] read_addr,
  output logic [WIDTH-1:0]  read_data
);

  // A read of the address written in the same cycle returns undefined data on the
  // device, so callers bypass that case themselves. Synthesis adds no collision logic,
  // and simulation returns unknown data for it so that a caller relying on it fails.
  (* no_rw_check *) logic [WIDTH-1:0] memory [DEPTH];
  logic [WIDTH-1:0] read_q;

  always_ff @(posedge clk) begin
    if (write) memory[write_addr] <= write_data;
    if (read) read_q <= memory[read_addr];
`ifndef SYNTHESIS
    if (read && write && read_addr == write_addr) read_q <= 'x;
`endif
  end

  if (OUTPUT_REG) begin : g_output_reg
    always_ff @(posedge clk) read_data <= read_q;
  end else begin : g_direct
    assign read_data = read_q;
  end

endmodule
