// Local copy of a synchronous reset, placed by the unit that it drives.
module reset_copy (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  always_ff @(posedge clk) rst_out <= rst_in;

endmodule
