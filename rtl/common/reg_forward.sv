// Register stage for a valid and ready stream that costs no logic on the data.
module reg_forward #(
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

  // Ready passes through, so the stage keeps full rate without a skid register
  assign in_ready = !rst && (out_ready || !out_valid);

  always_ff @(posedge clk) begin
    if (in_ready) begin
      out_valid <= in_valid;
      out_data  <= in_data;
    end
    if (rst) out_valid <= 1'b0;
  end

endmodule
