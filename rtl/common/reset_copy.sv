// Local copy of a synchronous reset, placed by the unit that it drives.
module reset_copy (
  input  logic clk,
  input  logic rst_in,
  // verilator lint_off SYNCASYNCNET
  output logic rst_out  // also sampled by far_reset in the far domains
  // verilator lint_on SYNCASYNCNET
);

  // Powers up asserted, so no unit runs before the first clock edge has copied the reset
  initial rst_out = 1'b1;

  always_ff @(posedge clk) rst_out <= rst_in;

endmodule
