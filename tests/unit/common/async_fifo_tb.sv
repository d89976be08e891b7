// Random traffic, limits and one-sided resets of async_fifo on unrelated clocks.
`timescale 1ps/1ps

module async_fifo_case #(
  parameter string NAME = "",
  parameter int    DEPTH_LOG2 = 4,
  parameter int    WRITE_HALF = 3650,  // half periods in ps
  parameter int    READ_HALF = 5550,
  parameter int    READ_RESET_MIN = 3,  // read cycles
  parameter bit    STAGED = 0
) (
  output logic done
);
  localparam int WIDTH = 36;
  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int SETTLE = 8;  // far-side cycles for a reset to take effect
  localparam int MAX_WORDS = 1 << 20;

  logic write_clk = 0;
  logic write_rst = 1;
  logic write_valid = 0;
  logic write_ready;
  logic [WIDTH-1:0] write_data = '0;
  logic [DEPTH_LOG2:0] write_used;
  logic read_clk = 0;
  logic read_rst = 1;
  logic read_valid;
  logic read_ready = 0;
  logic [WIDTH-1:0] read_data;

  async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .STAGED(STAGED)) dut (.*);

  always #(WRITE_HALF) write_clk = ~write_clk;
  initial begin
    #(READ_HALF / 3);
    forever #(READ_HALF) read_clk = ~read_clk;
  end

  function automatic logic [WIDTH-1:0] word_of(input int n);
    return {n[23:0], 12'(n * 2654435761 >> 9)};
  endfunction

  // RESET HISTORY
  // A word written before a reset starts may be lost. It must not come out later than
  // SETTLE read cycles after that reset ends.
  realtime reset_start[$];
  realtime reset_end[$];
  realtime accept_time[MAX_WORDS];
  bit      excused[MAX_WORDS];
  int      writes = 0;
  int      reads = 0;
  int      last_read = -1;

  int reset_accept_errors = 0;
  int order_errors = 0;
  int data_errors = 0;
  int loss_errors = 0;
  int stale_errors = 0;
  int used_errors = 0;
  int first_write_errors = 0;

  function automatic bit lost_by_reset(input int n, input realtime now);
    foreach (reset_start[k])
      if (reset_start[k] >= accept_time[n] && reset_start[k] <= now) return 1;
    return 0;
  endfunction

  function automatic bit stale(input int n, input realtime now);
    foreach (reset_start[k])
      if (reset_start[k] >= accept_time[n] && k < reset_end.size() &&
          now > reset_end[k] + SETTLE * 2 * READ_HALF)
        return 1;
    return 0;
  endfunction

  // WRITE SIDE
  int write_probability = 50;
  bit check_used = 0;
  int first_write_wait = -1;
  int first_write_latency = 0;

  always @(posedge write_clk) begin
    logic accepted;
    accepted = write_valid && write_ready;
    if (write_rst && write_ready) reset_accept_errors++;
    if (check_used && write_used < (DEPTH_LOG2 + 1)'(writes - reads)) used_errors++;
    if (accepted && !write_rst) begin
      accept_time[writes] = $realtime;
      excused[writes] = read_rst;
      writes++;
    end
    if (first_write_wait >= 0 && !write_rst) begin
      if (accepted) begin
        if (first_write_wait > first_write_latency) first_write_latency = first_write_wait;
        first_write_wait = -1;
      end else if (!write_valid || first_write_wait > 64) begin
        first_write_errors++;
        first_write_wait = -1;
      end else begin
        first_write_wait++;
      end
    end
    #1;
    if (!write_valid || (accepted && !write_rst)) begin
      write_valid = ($urandom_range(99) < write_probability);
      write_data = word_of(writes);
    end
  end

  // READ SIDE
  int read_probability = 50;

  always @(posedge read_clk) begin
    int n;
    if (read_rst && read_valid) reset_accept_errors++;
    if (read_valid && read_ready && !read_rst) begin
      n = int'(read_data[35:12]);
      if (read_data !== word_of(n) || n >= writes) begin
        if (data_errors < 4) $display("  %s %0t: read %h, no such word written", NAME, $time, read_data);
        data_errors++;
      end else if (n <= last_read) begin
        if (order_errors < 4) $display("  %s %0t: word %0d after word %0d", NAME, $time, n, last_read);
        order_errors++;
      end else begin
        for (int m = last_read + 1; m < n; m++)
          if (!excused[m] && !lost_by_reset(m, $realtime)) begin
            if (loss_errors < 4) $display("  %s %0t: word %0d lost", NAME, $time, m);
            loss_errors++;
          end
        if (stale(n, $realtime)) begin
          if (stale_errors < 4)
            $display("  %s %0t: word %0d from before a reset still read", NAME, $time, n);
          stale_errors++;
        end
        last_read = n;
      end
      reads++;
    end
    #1;
    read_ready = ($urandom_range(99) < read_probability);
  end

  // SIDE RESETS
  task automatic reset_write_side(input int cycles);
    @(posedge write_clk);
    #2;
    reset_start.push_back($realtime);
    write_rst = 1;
    repeat (cycles) @(posedge write_clk);
    #2;
    write_rst = 0;
    reset_end.push_back($realtime);
    first_write_wait = 0;
  endtask

  task automatic reset_read_side(input int cycles);
    @(posedge read_clk);
    #2;
    reset_start.push_back($realtime);
    read_rst = 1;
    repeat (cycles) @(posedge read_clk);
    #2;
    read_rst = 0;
    reset_end.push_back($realtime);
  endtask

  task automatic traffic(input int cycles, input int write_percent, input int read_percent);
    write_probability = write_percent;
    read_probability = read_percent;
    repeat (cycles) @(posedge write_clk);
  endtask

  int capacity;
  int full_errors = 0;
  int empty_errors = 0;
  int words_before;

  initial begin
    done = 0;
    repeat (6) @(posedge write_clk);
    #2 write_rst = 0;
    repeat (3) @(posedge read_clk);
    #2 read_rst = 0;
    repeat (10) @(posedge write_clk);

    // RANDOM TRAFFIC
    check_used = 1;
    traffic(2000, 50, 50);
    traffic(1000, 90, 30);
    traffic(1000, 30, 90);
    traffic(1000, 100, 100);

    // FULL
    traffic(4 * DEPTH + 40, 100, 0);
    capacity = writes - reads;
    if (capacity != DEPTH || write_ready !== 1'b0 || write_used !== (DEPTH_LOG2 + 1)'(DEPTH))
      full_errors++;
    $display("%s async_fifo %s: full at %0d words with write_ready low and write_used %0d (held %0d)",
             full_errors == 0 ? "PASS" : "FAIL", NAME, DEPTH, write_used, capacity);

    // EMPTY
    traffic(4 * DEPTH + 40, 0, 100);
    words_before = reads;
    traffic(50, 0, 100);
    if (read_valid !== 1'b0 || reads != words_before || writes != reads || write_used !== '0)
      empty_errors++;
    $display("%s async_fifo %s: empty after a drain, read_valid low and write_used %0d",
             empty_errors == 0 ? "PASS" : "FAIL", NAME, write_used);

    // ONE SIDE RESET IN MID-TRAFFIC
    check_used = 0;
    for (int round = 0; round < 6; round++) begin
      traffic(300 + $urandom_range(200), 60, 40);
      write_probability = 100;
      if (round[0]) begin
        reset_write_side(3 + $urandom_range(10));
      end else begin
        read_probability = 100;
        reset_read_side(READ_RESET_MIN + $urandom_range(10));
      end
    end
    traffic(500, 60, 60);

    // FINAL DRAIN
    traffic(4 * DEPTH + 100, 0, 100);
    for (int m = last_read + 1; m < writes; m++)
      if (!excused[m] && !lost_by_reset(m, $realtime)) loss_errors++;

    $display("%s async_fifo %s: %0d words read in order, none corrupted (%0d order, %0d data mismatches)",
             (order_errors == 0 && data_errors == 0) ? "PASS" : "FAIL", NAME, reads, order_errors,
             data_errors);
    $display("%s async_fifo %s: no word lost except by a reset (%0d lost)",
             loss_errors == 0 ? "PASS" : "FAIL", NAME, loss_errors);
    $display("%s async_fifo %s: each one-sided reset empties both sides (%0d stale words, %0d resets)",
             stale_errors == 0 ? "PASS" : "FAIL", NAME, stale_errors, reset_start.size());
    $display("%s async_fifo %s: no transfer at an edge with the side's reset high (%0d)",
             reset_accept_errors == 0 ? "PASS" : "FAIL", NAME, reset_accept_errors);
    $display("%s async_fifo %s: write held from the first cycle after a write reset taken within %0d cycles (%0d not taken)",
             first_write_errors == 0 ? "PASS" : "FAIL", NAME, first_write_latency, first_write_errors);
    $display("%s async_fifo %s: write_used never below the words held (%0d mismatches), 0 after the last drain",
             (used_errors == 0 && write_used === '0) ? "PASS" : "FAIL", NAME, used_errors);
    done = 1;
  end
endmodule

module async_fifo_tb;
  logic [7:0] done;

  async_fifo_case #(.NAME("depth 16, write 7.3 ns, read 11.1 ns"), .DEPTH_LOG2(4),
                    .WRITE_HALF(3650), .READ_HALF(5550))
    u_fast_write (.done(done[0]));
  async_fifo_case #(.NAME("depth 16, write 11.1 ns, read 7.3 ns"), .DEPTH_LOG2(4),
                    .WRITE_HALF(5550), .READ_HALF(3650))
    u_fast_read (.done(done[1]));
  async_fifo_case #(.NAME("depth 512, write 8.000 ns, read 8.002 ns"), .DEPTH_LOG2(9),
                    .WRITE_HALF(4000), .READ_HALF(4001))
    u_near (.done(done[2]));

  // A pointer passed ahead of its memory write gives a wrong word only where two read
  // cycles are shorter than a write cycle, so this reader runs 3.4 times as fast as the
  // writer. A read reset shorter than about two write cycles can pass the write side's
  // synchronizer unseen, so read resets last at least 11 read cycles (3.2 write cycles).
  async_fifo_case #(.NAME("depth 16, write 25.0 ns, read 7.3 ns"), .DEPTH_LOG2(4),
                    .WRITE_HALF(12500), .READ_HALF(3650), .READ_RESET_MIN(11))
    u_slow_write (.done(done[3]));

  // STAGED MEMORY WRITE
  async_fifo_case #(.NAME("staged, depth 16, write 7.3 ns, read 11.1 ns"), .DEPTH_LOG2(4),
                    .WRITE_HALF(3650), .READ_HALF(5550), .STAGED(1))
    u_staged_fast_write (.done(done[4]));
  async_fifo_case #(.NAME("staged, depth 16, write 11.1 ns, read 7.3 ns"), .DEPTH_LOG2(4),
                    .WRITE_HALF(5550), .READ_HALF(3650), .STAGED(1))
    u_staged_fast_read (.done(done[5]));
  async_fifo_case #(.NAME("staged, depth 512, write 8.000 ns, read 8.002 ns"), .DEPTH_LOG2(9),
                    .WRITE_HALF(4000), .READ_HALF(4001), .STAGED(1))
    u_staged_near (.done(done[6]));
  async_fifo_case #(.NAME("staged, depth 16, write 25.0 ns, read 7.3 ns"), .DEPTH_LOG2(4),
                    .WRITE_HALF(12500), .READ_HALF(3650), .READ_RESET_MIN(11), .STAGED(1))
    u_staged_slow_write (.done(done[7]));

  initial begin
    wait (&done);
    $display("DONE async_fifo_tb at %0.1f us", $realtime / 1.0e6);
    $finish;
  end
endmodule
