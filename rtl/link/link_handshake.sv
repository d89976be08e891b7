// Multi-bit value carried across clocks under a request/acknowledge handshake.
module link_handshake #(
  parameter int WIDTH = 16
) (
  input  logic             source_clk,
  input  logic             source_rst,
  input  logic [WIDTH-1:0] source_value,

  input  logic             dest_clk,
  input  logic             dest_rst,
  output logic [WIDTH-1:0] dest_value
);

  logic             request, request_sync, acknowledge, acknowledge_sync;
  logic [WIDTH-1:0] held;

  // SOURCE
  // The value is taken at every request edge, the first one after a reset included, so the
  // destination never receives a value from before the reset. Both sides are reset together,
  // and held may change while they are in reset, because the destination does not sample it then.
  sync_level u_ack_sync (.clk(source_clk), .rst(source_rst), .in(acknowledge), .out(acknowledge_sync));

  always_ff @(posedge source_clk or posedge source_rst)
    if (source_rst) request <= 1'b0;
    else if (request == acknowledge_sync) request <= ~request;

  always_ff @(posedge source_clk)
    if (request == acknowledge_sync) held <= source_value;

  // DESTINATION
  // held is stable from the request edge until the acknowledge returns
  sync_level u_req_sync (.clk(dest_clk), .rst(dest_rst), .in(request), .out(request_sync));

  always_ff @(posedge dest_clk or posedge dest_rst)
    if (dest_rst) begin
      acknowledge <= 1'b0;
      dest_value  <= '0;
    end else if (request_sync != acknowledge) begin
      dest_value  <= held;
      acknowledge <= request_sync;
    end

endmodule
