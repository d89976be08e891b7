// Latency and reset behaviour of sync_level and reset_sync.
`timescale 1ps/1ps

module sync_cells_tb;
  logic clk = 0;
  logic clock_running = 1;

  always #4000 if (clock_running) clk = ~clk;

  // SYNC LEVEL
  logic       level_rst = 1;
  logic [3:0] level_in = '0;
  logic [3:0] level_out;

  sync_level #(.WIDTH(4), .RESET_VALUE(4'b1010)) u_level (.clk(clk), .rst(level_rst), .in(level_in),
                                                         .out(level_out));

  // RESET SYNC
  logic reset_in = 1;
  logic reset_out;

  reset_sync #(.STAGES(3)) u_reset (.clk(clk), .rst_in(reset_in), .rst_out(reset_out));

  int latency_errors = 0;
  int level_reset_errors = 0;
  int assert_errors = 0;
  int release_errors = 0;
  int edges;

  initial begin
    @(posedge clk);
    #1000 if (level_out !== 4'b1010) level_reset_errors++;
    repeat (3) @(posedge clk);
    #1000 level_rst = 0;

    // LEVEL LATENCY
    repeat (3) @(posedge clk);
    for (int i = 0; i < 40; i++) begin
      logic [3:0] value;
      logic [3:0] previous;
      previous = level_in;
      value = 4'($urandom);
      @(posedge clk);
      #1000 level_in = value;
      @(posedge clk);
      #1000 if (level_out !== previous) latency_errors++;
      @(posedge clk);
      #1000 if (level_out !== value) latency_errors++;
    end
    #1000 level_rst = 1;
    @(posedge clk);
    #1000 if (level_out !== 4'b1010) level_reset_errors++;
    $display("%s sync_level: change visible after the second edge, not before (%0d mismatches)",
             latency_errors == 0 ? "PASS" : "FAIL", latency_errors);
    $display("%s sync_level: RESET_VALUE from the first edge in reset (%0d mismatches)",
             level_reset_errors == 0 ? "PASS" : "FAIL", level_reset_errors);

    // RESET RELEASE
    for (int i = 0; i < 10; i++) begin
      @(posedge clk);
      #(1000 + 500 * i) reset_in = 0;
      edges = 0;
      while (reset_out === 1'b1 && edges < 10) begin
        @(posedge clk);
        edges++;
        #100;
      end
      if (edges != 3) release_errors++;

      // RESET ASSERTION WITH THE CLOCK STOPPED
      repeat (2) @(posedge clk);
      clock_running = (i % 2 == 0);
      #2300 reset_in = 1;
      #1 if (reset_out !== 1'b1) assert_errors++;
      #10000 clock_running = 1;
    end
    $display("%s reset_sync: released on the third clock edge after rst_in falls (%0d mismatches)",
             release_errors == 0 ? "PASS" : "FAIL", release_errors);
    $display("%s reset_sync: asserted at once, also with the clock stopped (%0d mismatches)",
             assert_errors == 0 ? "PASS" : "FAIL", assert_errors);
    $display("DONE sync_cells_tb at %0.1f us", $realtime / 1.0e6);
    $finish;
  end
endmodule
