// Block-RAM FIFO with a first-word-fall-through output for frames on their way to the host.
module rx_fifo #(
  parameter int WIDTH = 36,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic             clk,
  input  logic             rst,

  // The writer keeps its own count of free words and never writes into a full FIFO
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,

  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  logic [DEPTH_LOG2:0]   write_ptr, fetch_ptr;
  logic [WIDTH-1:0]      ram_data;
  logic                  ram_valid;  // ram_data holds a word not yet in the output register
  logic                  fetch, move;

  // The RAM read register keeps its word while read is low, so it doubles as a skid stage
  assign move  = ram_valid && (!read_valid || read_ready);
  assign fetch = (write_ptr != fetch_ptr) && (!ram_valid || move);

  ram_sdp #(.WIDTH(WIDTH), .DEPTH(1 << DEPTH_LOG2)) u_ram (
    .clk,
    .write(write_valid), .write_addr(write_ptr[DEPTH_LOG2-1:0]), .write_data,
    .read(fetch), .read_addr(fetch_ptr[DEPTH_LOG2-1:0]), .read_data(ram_data)
  );

  always_ff @(posedge clk)
    if (rst) begin
      write_ptr  <= '0;
      fetch_ptr  <= '0;
      ram_valid  <= 1'b0;
      read_valid <= 1'b0;
      read_data  <= '0;
    end else begin
      if (write_valid) write_ptr <= write_ptr + 1'b1;
      if (fetch) fetch_ptr <= fetch_ptr + 1'b1;

      if (fetch) ram_valid <= 1'b1;
      else if (move) ram_valid <= 1'b0;

      if (move) begin
        read_valid <= 1'b1;
        read_data  <= ram_data;
      end else if (read_ready) begin
        read_valid <= 1'b0;
      end
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && write_valid)
      assert (write_ptr - fetch_ptr != (DEPTH_LOG2 + 1)'(1 << DEPTH_LOG2))
        else $error("rx_fifo overflow");
`endif

endmodule
