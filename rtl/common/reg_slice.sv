// Register stage for a valid and ready stream, with every output driven by a flop.
module reg_slice #(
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

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;

  assign in_ready = !rst && !skid_valid;

  // A word that arrives while the output stalls waits in the skid register
  always_ff @(posedge clk) begin
    if (out_ready || !out_valid) begin
      out_valid  <= (in_valid && in_ready) || skid_valid;
      out_data   <= skid_valid ? skid_data : in_data;
      skid_valid <= 1'b0;
    end else if (in_valid && in_ready) begin
      skid_valid <= 1'b1;
      skid_data  <= in_data;
    end
    if (rst) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end
  end

endmodule
