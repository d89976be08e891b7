// Multi-bit value carried across clocks, held stable under a request/acknowledge handshake.
module cdc_value #(
  parameter int WIDTH = 16
) (
  input  logic             source_clk,
  input  logic             source_rst,
  input  logic [WIDTH-1:0] source_value,  // sampled whenever the previous transfer is done

  input  logic             dest_clk,
  input  logic             dest_rst,
  output logic [WIDTH-1:0] dest_value,
  output logic             dest_update   // one cycle when dest_value changes
);

  logic             request, request_sync, acknowledge, acknowledge_sync, source_running;
  logic [WIDTH-1:0] held;

  // SOURCE
  sync_level u_ack_sync (.clk(source_clk), .rst(source_rst), .in(acknowledge), .out(acknowledge_sync));

  // held has no reset, so a reset of the source alone never changes it while the
  // destination may be sampling it
  always_ff @(posedge source_clk or posedge source_rst)
    if (source_rst) request <= 1'b0;
    else if (request == acknowledge_sync) request <= ~request;

  always_ff @(posedge source_clk or posedge source_rst)
    if (source_rst) source_running <= 1'b0;
    else source_running <= 1'b1;

  always_ff @(posedge source_clk)
    if (source_running && request == acknowledge_sync) held <= source_value;

  // DESTINATION
  // held is stable from the request toggle until the acknowledge returns
  sync_level u_req_sync (.clk(dest_clk), .rst(dest_rst), .in(request), .out(request_sync));

  always_ff @(posedge dest_clk or posedge dest_rst)
    if (dest_rst) begin
      acknowledge  <= 1'b0;
      dest_value   <= '0;
      dest_update  <= 1'b0;
    end else begin
      dest_update <= 1'b0;
      if (request_sync != acknowledge) begin
        dest_value  <= held;
        dest_update <= held != dest_value;
        acknowledge <= request_sync;
      end
    end

endmodule
