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

  // Both pointers step through the same sequence of all 512 addresses, a shift register with
  // the zero state spliced in, which takes a few LUTs where a binary count takes a carry chain.
  // The RAM never holds 512 words, because the writer's reservations cover the two output
  // stages as well, so equal pointers always mean empty.
  if (DEPTH_LOG2 != 9) begin : g_depth
    $error("rx_fifo: the address sequence is defined for 512 words");
  end

  function automatic logic [DEPTH_LOG2-1:0] advance(input logic [DEPTH_LOG2-1:0] address);
    return {address[DEPTH_LOG2-2:0], address[8] ^ address[4] ^ (address[7:0] == '0)};
  endfunction

  logic [DEPTH_LOG2-1:0] write_ptr, fetch_ptr;
  logic [WIDTH-1:0]      ram_data;
  logic                  ram_valid;  // ram_data holds a word not yet in the output register
  logic                  fetch, move;

  // The RAM read register keeps its word while read is low, so it doubles as a skid stage
  assign move  = ram_valid && (!read_valid || read_ready);
  assign fetch = (write_ptr != fetch_ptr) && (!ram_valid || move);

  ram_sdp #(.WIDTH(WIDTH), .DEPTH(1 << DEPTH_LOG2)) u_ram (
    .clk,
    .write(write_valid), .write_addr(write_ptr), .write_data,
    .read(fetch), .read_addr(fetch_ptr), .read_data(ram_data)
  );

  always_ff @(posedge clk)
    if (rst) begin
      write_ptr  <= '0;
      fetch_ptr  <= '0;
      ram_valid  <= 1'b0;
      read_valid <= 1'b0;
      read_data  <= '0;
    end else begin
      if (write_valid) write_ptr <= advance(write_ptr);
      if (fetch) fetch_ptr <= advance(fetch_ptr);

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
  int unsigned stored;  // words in the RAM

  always_ff @(posedge clk)
    if (rst) stored <= 0;
    else stored <= stored + 32'(write_valid) - 32'(fetch);

  always_ff @(posedge clk)
    if (!rst && write_valid)
      assert (stored + 32'(!fetch) < (1 << DEPTH_LOG2)) else $error("rx_fifo overflow");
`endif

endmodule
