// Reset of another clock domain, seen on this domain's clock.
module far_reset #(
  parameter bit RESET_VALUE = 1'b1  // flush and hold while the own domain is in reset
) (
  input  logic clk,
  input  logic rst,         // own domain reset
  input  logic far_notice,  // osc domain, asserted before far_reset and released before it
  input  logic far_reset,   // reset of the far domain, any clock
  output logic flush,       // far_reset on clk
  output logic hold         // far_notice or far_reset on clk, covers flush
);

  logic notice_seen, reset_seen;

  sync_level #(.WIDTH(2), .RESET_VALUE({2{RESET_VALUE}})) u_sync (
    .clk, .rst, .in({far_notice, far_reset}), .out({notice_seen, reset_seen})
  );

  // Both levels leave flops, so a gate that reads them adds no logic level. hold takes the
  // stage that flush takes a cycle later, so it never falls before flush.
  always_ff @(posedge clk or posedge rst)
    if (rst) {hold, flush} <= {2{RESET_VALUE}};
    else {hold, flush} <= {notice_seen || reset_seen, reset_seen};

endmodule
