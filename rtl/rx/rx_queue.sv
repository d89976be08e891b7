// Small LUT RAM queue of the receive parser with a first-word-fall-through output.
module rx_queue #(
  parameter int WIDTH = 36,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  // Pointers count in plain logic, because at this width a carry chain costs more sites than
  // the increment itself
  function automatic logic [DEPTH_LOG2:0] increment(input logic [DEPTH_LOG2:0] value);
    logic [DEPTH_LOG2:0] result;
    logic                carry;
    carry = 1'b1;
    for (int i = 0; i <= DEPTH_LOG2; i++) begin
      result[i] = value[i] ^ carry;
      carry     = carry & value[i];
    end
    return result;
  endfunction

  logic [WIDTH-1:0]    memory [DEPTH];
  logic [DEPTH_LOG2:0] write_ptr, read_ptr;
  logic                write, read;

  assign write_ready = !rst && write_ptr != {~read_ptr[DEPTH_LOG2], read_ptr[DEPTH_LOG2-1:0]};
  assign read_valid  = !rst && write_ptr != read_ptr;
  assign read_data   = memory[read_ptr[DEPTH_LOG2-1:0]];
  assign write       = write_valid && write_ready;
  assign read        = read_valid && read_ready;

  always_ff @(posedge clk) if (write) memory[write_ptr[DEPTH_LOG2-1:0]] <= write_data;

  always_ff @(posedge clk)
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      if (write) write_ptr <= increment(write_ptr);
      if (read) read_ptr <= increment(read_ptr);
    end

endmodule
