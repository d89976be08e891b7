// Queue of sixteen entries in LUT RAM with its pointers and count in plain logic.
module tcp_queue #(
  parameter int WIDTH = 36
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data,
  output logic [4:0]       used
);

  import tcp_pkg::*;

  logic [WIDTH-1:0] memory [16];
  logic [3:0]       write_ptr, read_ptr;
  logic             push, pop;

  // A write to a full queue is dropped
  assign push       = write_valid && !rst && used != 5'd16;
  assign pop        = read_valid && read_ready;
  assign read_valid = !rst && used != '0;
  assign read_data  = memory[read_ptr];

  always_ff @(posedge clk) if (push) memory[write_ptr] <= write_data;

  always_ff @(posedge clk)
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      used      <= '0;
    end else begin
      if (push) write_ptr <= 4'(step(5'(write_ptr), 1'b1, 1'b0));
      if (pop)  read_ptr  <= 4'(step(5'(read_ptr), 1'b1, 1'b0));
      used <= step(used, push, pop);
    end

endmodule
