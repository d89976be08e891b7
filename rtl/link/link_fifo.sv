// Asynchronous FIFO of the host-link crossings, with only the flags and counts each buffer uses.
module link_fifo #(
  parameter int WIDTH      = 36,
  parameter int DEPTH_LOG2 = 9,
  parameter bit CHECKED    = 1,  // 0 when the writer never overfills, so there is no full flag
  parameter bit MEASURED   = 0,  // the write side decodes the read pointer for the free count
  parameter bit STAGED     = 0   // a second output register behind a block RAM
) (
  input  logic                write_clk,
  input  logic                write_rst,
  input  logic                write_valid,
  output logic                write_ready,
  input  logic [WIDTH-1:0]    write_data,
  output logic [DEPTH_LOG2:0] write_free,  // lower bound, lags the read side
  output logic                write_room,  // registered, ready with two words free

  input  logic                read_clk,
  input  logic                read_rst,
  output logic                read_valid,
  input  logic                read_ready,
  output logic [WIDTH-1:0]    read_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PTR_W = DEPTH_LOG2 + 1;
  // Counters of up to six bits are cheaper as LUT logic than as a carry chain
  localparam bit SHORT = PTR_W <= 6;

  typedef logic [DEPTH_LOG2:0] pointer_t;

  function automatic pointer_t to_gray(input pointer_t b);
    return b ^ (b >> 1);
  endfunction

  function automatic pointer_t from_gray(input pointer_t g);
    pointer_t b;
    b[DEPTH_LOG2] = g[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  function automatic pointer_t increment(input pointer_t b);
    pointer_t sum;
    if (SHORT) begin
      logic carry;
      carry = 1'b1;
      for (int i = 0; i < PTR_W; i++) begin
        sum[i] = b[i] ^ carry;
        carry  = carry & b[i];
      end
    end else begin
      sum = b + 1'b1;
    end
    return sum;
  endfunction

  // A full pointer sits one lap ahead of the read pointer, which flips the top bit of the
  // binary value and the top two bits of its Gray code
  localparam pointer_t LAP_GRAY = pointer_t'(3) << (DEPTH_LOG2 - 1);
  localparam pointer_t LAP_BIN  = pointer_t'(1) << DEPTH_LOG2;

  logic [WIDTH-1:0] memory [DEPTH];
  pointer_t write_bin, write_gray, write_bin_step, write_gray_step, read_gray_sync;
  pointer_t fetch_bin, fetch_gray, fetch_bin_step, read_gray, write_gray_sync;
  logic     write_fire, fetch, output_free, write_flush, read_flush;
  // verilator lint_off UNUSEDSIGNAL
  logic     full_next;  // not used without a full flag
  // verilator lint_on UNUSEDSIGNAL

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
  sync_level #(.WIDTH(PTR_W)) u_read_ptr_sync (
    .clk(write_clk), .rst(write_flush), .in(read_gray), .out(read_gray_sync)
  );

  assign write_fire      = write_valid && write_ready;
  assign write_bin_step  = increment(write_bin);
  assign write_gray_step = to_gray(write_bin_step);

  // The read pointer is taken a cycle after its synchronizer, so the flags keep the timing
  // of a decoded pointer. The full pointer and the pointer one short of it are compared in
  // Gray code, which needs no decode.
  pointer_t read_gray_late, full_gray;

  always_ff @(posedge write_clk or posedge write_flush)
    if (write_flush) read_gray_late <= '0;
    else read_gray_late <= read_gray_sync;

  assign full_gray = read_gray_late ^ LAP_GRAY;
  assign full_next = (write_fire ? write_gray_step : write_gray) == full_gray;

  always_ff @(posedge write_clk or posedge write_flush)
    if (write_flush) write_room <= 1'b0;
    else write_room <= write_ready && write_gray != full_gray && write_gray_step != full_gray;

  if (MEASURED) begin : g_measured
    pointer_t read_bin_sync;

    always_ff @(posedge write_clk or posedge write_flush)
      if (write_flush) read_bin_sync <= '0;
      else read_bin_sync <= from_gray(read_gray_sync);

    assign write_free = (read_bin_sync ^ LAP_BIN) - write_bin;
  end else begin : g_unmeasured
    assign write_free = '0;
  end

  // The flag looks one write ahead, so the block RAM write enable hangs on a flop. It may
  // stay low a few cycles longer than needed, never too short.
  if (CHECKED) begin : g_checked
    always_ff @(posedge write_clk or posedge write_flush)
      if (write_flush) write_ready <= 1'b0;
      else write_ready <= !full_next;
  end else begin : g_trusted
    assign write_ready = 1'b1;
  end

  always_ff @(posedge write_clk) if (write_fire)
    memory[write_bin[DEPTH_LOG2-1:0]] <= write_data;

  always_ff @(posedge write_clk or posedge write_flush)
    if (write_flush) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (write_fire) begin
      write_bin  <= write_bin_step;
      write_gray <= write_gray_step;
    end

  // READ SIDE
  sync_level #(.WIDTH(PTR_W)) u_write_ptr_sync (
    .clk(read_clk), .rst(read_flush), .in(write_gray), .out(write_gray_sync)
  );

  assign output_free    = !read_valid || read_ready;
  assign fetch_bin_step = increment(fetch_bin);

  always_ff @(posedge read_clk or posedge read_flush)
    if (read_flush) begin
      fetch_bin  <= '0;
      fetch_gray <= '0;
    end else if (fetch) begin
      fetch_bin  <= fetch_bin_step;
      fetch_gray <= to_gray(fetch_bin_step);
    end

  // The pointer passed back covers only words taken from the output. Each register that
  // empties or refills takes the pointer of the stage in front of it, so the pointer steps
  // by at most one word a cycle and needs no counter of its own.
  if (STAGED) begin : g_staged
    logic             stage_valid, stage_free, stage_blocked;
    logic [WIDTH-1:0] stage_data;
    pointer_t         stage_gray;

    // Both registers full is kept as a flop of its own, so the reader's ready reaches the
    // block RAM enable through a single LUT
    assign stage_free = !stage_blocked || read_ready;
    assign fetch      = stage_free && fetch_gray != write_gray_sync && !read_flush;

    always_ff @(posedge read_clk) if (fetch)
      stage_data <= memory[fetch_bin[DEPTH_LOG2-1:0]];

    always_ff @(posedge read_clk) if (output_free)
      read_data <= stage_data;

    always_ff @(posedge read_clk or posedge read_flush)
      if (read_flush) begin
        stage_valid   <= 1'b0;
        stage_blocked <= 1'b0;
        read_valid    <= 1'b0;
        stage_gray    <= '0;
        read_gray     <= '0;
      end else begin
        stage_blocked <= (stage_free ? fetch : stage_valid) && (output_free ? stage_valid : read_valid);
        if (stage_free) begin
          stage_valid <= fetch;
          stage_gray  <= fetch_gray;
        end
        if (output_free) begin
          read_valid <= stage_valid;
          read_gray  <= stage_gray;
        end
      end

  end else begin : g_single
    assign fetch = output_free && fetch_gray != write_gray_sync && !read_flush;

    always_ff @(posedge read_clk) if (fetch)
      read_data <= memory[fetch_bin[DEPTH_LOG2-1:0]];

    always_ff @(posedge read_clk or posedge read_flush)
      if (read_flush) begin
        read_valid <= 1'b0;
        read_gray  <= '0;
      end else if (output_free) begin
        read_valid <= fetch;
        read_gray  <= fetch_gray;
      end
  end

endmodule
