// Two-entry register slice, so neither data nor ready passes through it combinationally.
module link_skid #(
  parameter int WIDTH   = 36,
  parameter bit CAPTURE = 0  // input straight into flops, for a block RAM output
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

  if (CAPTURE) begin : g_capture
    // Two entries written in turn, with the choice after the flops. A block RAM output then
    // reaches a flop with no logic in between, which leaves its slow clock-to-out the cycle.
    logic [1:0]       count;
    logic             write_index, read_index;
    logic [WIDTH-1:0] entry_0, entry_1;

    assign in_ready  = count != 2'd2;
    assign out_valid = count != 2'd0;
    assign out_data  = read_index ? entry_1 : entry_0;

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        count       <= '0;
        write_index <= 1'b0;
        read_index  <= 1'b0;
      end else begin
        if (in_valid && in_ready) write_index <= !write_index;
        if (out_valid && out_ready) read_index <= !read_index;
        count <= count + 2'(in_valid && in_ready) - 2'(out_valid && out_ready);
      end

    always_ff @(posedge clk) begin
      if (in_valid && in_ready && !write_index) entry_0 <= in_data;
      if (in_valid && in_ready && write_index) entry_1 <= in_data;
    end

  end else begin : g_spare
    logic             spare_valid;
    logic [WIDTH-1:0] spare_data;

    assign in_ready = !spare_valid;

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        out_valid   <= 1'b0;
        spare_valid <= 1'b0;
      end else begin
        if (out_ready || !out_valid) begin
          out_valid   <= spare_valid || in_valid;
          spare_valid <= 1'b0;
        end else if (in_valid && in_ready) begin
          spare_valid <= 1'b1;
        end
      end

    always_ff @(posedge clk) begin
      if (out_ready || !out_valid) out_data <= spare_valid ? spare_data : in_data;
      if (in_valid && in_ready && out_valid && !out_ready) spare_data <= in_data;
    end
  end

endmodule
