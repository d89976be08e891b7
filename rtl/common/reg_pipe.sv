// Register stage for a stream without back pressure.
module reg_pipe #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  always_ff @(posedge clk) begin
    out_valid <= in_valid;
    out_data  <= in_data;
    if (rst) out_valid <= 1'b0;
  end

endmodule
