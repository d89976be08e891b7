// Asynchronous FIFO with Gray-coded pointers, a registered full flag and a first-word-fall-through output.
module async_fifo #(
  parameter int WIDTH = 36,
  parameter int DEPTH_LOG2 = 9,
  parameter bit STAGED = 0  // memory written a cycle after the handshake, from flops
) (
  input  logic             write_clk,
  input  logic             write_rst,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  output logic [DEPTH_LOG2:0] write_used,  // upper bound, lags the read side

  input  logic             read_clk,
  input  logic             read_rst,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [DEPTH_LOG2:0] from_gray(input logic [DEPTH_LOG2:0] g);
    logic [DEPTH_LOG2:0] b;
    b[DEPTH_LOG2] = g[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  logic [WIDTH-1:0] memory [DEPTH];
  logic [DEPTH_LOG2:0] write_bin, write_gray, read_gray_sync, read_bin_sync, write_next;
  logic [DEPTH_LOG2:0] read_bin, read_gray, write_gray_sync;
  logic [DEPTH_LOG2:0] fetch_bin;
  logic                fetch, output_free;
  logic                write_flush, read_flush;

  // RESETS
  // A reset of either side empties both, so the pointers never disagree after one domain
  // is reset alone. Each flush is the output flop of a two-flop synchronizer of the far
  // reset, preset by the side's own reset, so the flags change only on the side's own
  // clock. The far pointer may jump in the cycles before the flush, and a unit that keeps
  // running must hold its consumers off from the far reset's notice until the flush ends.
  sync_level #(.RESET_VALUE(1'b1)) u_read_rst_sync (
    .clk(write_clk), .rst(write_rst), .in(read_rst), .out(write_flush)
  );
  sync_level #(.RESET_VALUE(1'b1)) u_write_rst_sync (
    .clk(read_clk), .rst(read_rst), .in(write_rst), .out(read_flush)
  );

  // WRITE SIDE

  sync_level #(.WIDTH(DEPTH_LOG2 + 1)) u_read_ptr_sync (
    .clk(write_clk), .rst(write_flush), .in(read_gray), .out(read_gray_sync)
  );

  always_ff @(posedge write_clk or posedge write_flush)
    if (write_flush) read_bin_sync <= '0;
    else read_bin_sync <= from_gray(read_gray_sync);
  assign write_used  = write_bin - read_bin_sync;
  assign write_next  = write_bin + (write_valid && write_ready);

  // The decoded read pointer and the flag are registered, so the block RAM write enable
  // hangs on a flop. The flag looks one write ahead and may stay low a few cycles longer
  // than needed, never too short.
  always_ff @(posedge write_clk or posedge write_flush)
    if (write_flush) write_ready <= 1'b0;
    else write_ready <= (write_next - read_bin_sync) != DEPTH[DEPTH_LOG2:0];

  always_ff @(posedge write_clk or posedge write_flush)
    if (write_flush) write_bin <= '0;
    else if (write_valid && write_ready) write_bin <= write_bin + 1'b1;

  // The pointer passed to the read side steps at the edge that writes the memory, so a
  // word is never read before it is written
  if (STAGED) begin : g_staged
    // The memory is written from flops, so the writer's logic is not placed by the memory.
    // The pointer passed across follows the write pointer a cycle later.
    logic                  stage_valid;
    logic [DEPTH_LOG2-1:0] stage_addr;
    logic [WIDTH-1:0]      stage_data;

    always_ff @(posedge write_clk or posedge write_flush)
      if (write_flush) stage_valid <= 1'b0;
      else stage_valid <= write_valid && write_ready;

    always_ff @(posedge write_clk) begin
      stage_addr <= write_bin[DEPTH_LOG2-1:0];
      stage_data <= write_data;
    end

    always_ff @(posedge write_clk) if (stage_valid) memory[stage_addr] <= stage_data;

    always_ff @(posedge write_clk or posedge write_flush)
      if (write_flush) write_gray <= '0;
      else write_gray <= to_gray(write_bin);
  end else begin : g_direct
    always_ff @(posedge write_clk) if (write_valid && write_ready)
      memory[write_bin[DEPTH_LOG2-1:0]] <= write_data;

    always_ff @(posedge write_clk or posedge write_flush)
      if (write_flush) write_gray <= '0;
      else if (write_valid && write_ready) write_gray <= to_gray(write_bin + 1'b1);
  end

  // READ SIDE

  sync_level #(.WIDTH(DEPTH_LOG2 + 1)) u_write_ptr_sync (
    .clk(read_clk), .rst(read_flush), .in(write_gray), .out(write_gray_sync)
  );

  // Output register refills whenever it is empty or being taken
  assign output_free = !read_valid || read_ready;
  assign fetch = output_free && (to_gray(fetch_bin) != write_gray_sync) && !read_flush;

  always_ff @(posedge read_clk) if (fetch)
    read_data <= memory[fetch_bin[DEPTH_LOG2-1:0]];

  always_ff @(posedge read_clk or posedge read_flush)
    if (read_flush) begin
      fetch_bin  <= '0;
      read_bin   <= '0;
      read_gray  <= '0;
      read_valid <= 1'b0;
    end else begin
      if (fetch) fetch_bin <= fetch_bin + 1'b1;
      if (output_free) read_valid <= fetch;
      // The read pointer passed back covers only words taken from the output
      if (read_valid && read_ready) begin
        read_bin  <= read_bin + 1'b1;
        read_gray <= to_gray(read_bin + 1'b1);
      end
    end

endmodule
