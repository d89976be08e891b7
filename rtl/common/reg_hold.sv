// Register stage for a sparse valid and ready stream, holding one transfer at a time.
module reg_hold #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // Both handshakes come from the flop, so no path crosses the stage. A transfer takes at
  // least two cycles, which the event streams never need faster.
  assign in_ready = !rst && !out_valid;

  always_ff @(posedge clk) begin
    if (in_valid && in_ready) begin
      out_valid <= 1'b1;
      out_data  <= in_data;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
    if (rst) out_valid <= 1'b0;
  end

endmodule
