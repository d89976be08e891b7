// Random traffic, full and empty limits and a mid-traffic reset of fifo_sync.
`timescale 1ns/1ps

module fifo_sync_tb;
  localparam int WIDTH = 36;
  localparam int DEPTH_LOG2 = 4;
  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic clk = 0;
  logic rst = 1;
  logic write_valid = 0;
  logic write_ready;
  logic [WIDTH-1:0] write_data = '0;
  logic read_valid;
  logic read_ready = 0;
  logic [WIDTH-1:0] read_data;
  logic [DEPTH_LOG2:0] used;

  fifo_sync #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (.*);

  always #5 clk = ~clk;

  // SCOREBOARD
  logic [WIDTH-1:0] model[$];
  int next_word = 0;
  int order_errors = 0;
  int used_errors = 0;
  int reset_errors = 0;
  int empty_errors = 0;
  int transfers = 0;
  int write_probability = 50;
  int read_probability = 50;

  function automatic logic [WIDTH-1:0] word_of(input int n);
    return {n[23:0], 12'(n * 2654435761 >> 7)};
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      if (write_ready !== 1'b0 || read_valid !== 1'b0) begin
        if (reset_errors < 4)
          $display("  %0t: in reset with write_ready %b read_valid %b", $time, write_ready, read_valid);
        reset_errors++;
      end
      model.delete();
    end else begin
      if (used !== (DEPTH_LOG2 + 1)'(model.size())) used_errors++;
      if (read_valid !== (model.size() != 0)) empty_errors++;
      if (read_valid && read_ready) begin
        if (model.size() == 0 || read_data !== model[0]) order_errors++;
        if (model.size() != 0) void'(model.pop_front());
        transfers++;
      end
      if (write_valid && write_ready) model.push_back(write_data);
    end
  end

  // STIMULUS
  // Inputs change one step after the edge, so the DUT and the scoreboard sample the same values.
  always @(posedge clk) begin
    logic accepted;
    accepted = write_valid && write_ready && !rst;
    #1;
    if (accepted) next_word = next_word + 1;
    if (!write_valid || accepted) begin
      write_valid = ($urandom_range(99) < write_probability);
      write_data = word_of(next_word);
    end
    read_ready = ($urandom_range(99) < read_probability);
  end

  int capacity;
  int full_errors = 0;

  initial begin
    repeat (4) @(posedge clk);
    #1 rst = 0;

    // RANDOM TRAFFIC
    repeat (3000) @(posedge clk);
    write_probability = 90;
    read_probability = 30;
    repeat (2000) @(posedge clk);
    write_probability = 30;
    read_probability = 90;
    repeat (2000) @(posedge clk);

    // FILL TO FULL
    read_probability = 0;
    write_probability = 100;
    repeat (3 * DEPTH) @(posedge clk);
    capacity = model.size();
    if (capacity != DEPTH || write_ready !== 1'b0 || used !== (DEPTH_LOG2 + 1)'(DEPTH))
      full_errors++;
    $display("%s fifo_sync: holds exactly %0d words when full, write_ready low, used %0d (held %0d)",
             full_errors == 0 ? "PASS" : "FAIL", DEPTH, used, capacity);

    // DRAIN TO EMPTY
    write_probability = 0;
    read_probability = 100;
    repeat (3 * DEPTH) @(posedge clk);
    $display("%s fifo_sync: drains to empty, read_valid low, used %0d",
             (read_valid === 1'b0 && used === '0 && model.size() == 0) ? "PASS" : "FAIL", used);

    // RESET IN MID-TRAFFIC
    write_probability = 70;
    read_probability = 20;
    repeat (100) @(posedge clk);
    #1 rst = 1;
    write_probability = 100;
    read_probability = 100;
    repeat (5) @(posedge clk);
    #1 rst = 0;
    #1;
    $display("%s fifo_sync: first cycle after reset empty (read_valid %b, used %0d) and write_ready %b for a write",
             (read_valid === 1'b0 && used === '0 && write_ready === 1'b1 && write_valid === 1'b1) ?
             "PASS" : "FAIL", read_valid, used, write_ready);
    write_probability = 60;
    read_probability = 60;
    repeat (2000) @(posedge clk);
    write_probability = 0;
    read_probability = 100;
    repeat (3 * DEPTH) @(posedge clk);

    $display("%s fifo_sync: %0d transfers in order with no loss (%0d mismatches, %0d left)",
             (order_errors == 0 && model.size() == 0) ? "PASS" : "FAIL", transfers, order_errors,
             model.size());
    $display("%s fifo_sync: used equals the words held (%0d mismatches)",
             used_errors == 0 ? "PASS" : "FAIL", used_errors);
    $display("%s fifo_sync: read_valid exactly when a word is held (%0d mismatches)",
             empty_errors == 0 ? "PASS" : "FAIL", empty_errors);
    $display("%s fifo_sync: ready and valid low at every edge with rst high (%0d mismatches)",
             reset_errors == 0 ? "PASS" : "FAIL", reset_errors);
    $display("DONE fifo_sync_tb at %0.1f us", $realtime / 1000.0);
    $finish;
  end
endmodule
