// Single-clock FIFO with a first-word-fall-through output.
module fifo_sync #(
  parameter int WIDTH = 36,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data,
  output logic [DEPTH_LOG2:0] used
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0] memory [DEPTH];
  logic [DEPTH_LOG2:0] write_ptr, read_ptr;

  // Full and empty come from pointer compares, so no subtraction sits in front of the flags
  assign used        = write_ptr - read_ptr;
  assign write_ready = !rst && !(write_ptr[DEPTH_LOG2] != read_ptr[DEPTH_LOG2]
                                 && write_ptr[DEPTH_LOG2-1:0] == read_ptr[DEPTH_LOG2-1:0]);
  assign read_valid  = !rst && (write_ptr != read_ptr);
  assign read_data   = memory[read_ptr[DEPTH_LOG2-1:0]];

  always_ff @(posedge clk) if (write_valid && write_ready)
    memory[write_ptr[DEPTH_LOG2-1:0]] <= write_data;

  always_ff @(posedge clk)
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      if (write_valid && write_ready) write_ptr <= write_ptr + 1'b1;
      if (read_valid && read_ready) read_ptr <= read_ptr + 1'b1;
    end

endmodule
