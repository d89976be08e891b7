// Whole values, order and one-sided resets of cdc_value on unrelated clocks.
`timescale 1ps/1ps

module cdc_value_case #(
  parameter string NAME = "",
  parameter int    WIDTH = 96,
  parameter int    SOURCE_HALF = 4000,  // half periods in ps
  parameter int    DEST_HALF = 5555
) (
  output logic done
);
  localparam int SLOW_HALF = SOURCE_HALF > DEST_HALF ? SOURCE_HALF : DEST_HALF;
  localparam int ARRIVAL_CYCLES = 16;  // of the slower clock, for a value held steady

  logic             source_clk = 0;
  logic             source_rst = 1;
  logic [WIDTH-1:0] source_value = '0;
  logic             dest_clk = 0;
  logic             dest_rst = 1;
  logic [WIDTH-1:0] dest_value;
  logic             dest_update;

  cdc_value #(.WIDTH(WIDTH)) dut (.*);

  always #(SOURCE_HALF) source_clk = ~source_clk;
  initial begin
    #(DEST_HALF / 2);
    forever #(DEST_HALF) dest_clk = ~dest_clk;
  end

  function automatic logic [WIDTH-1:0] random_value();
    logic [WIDTH-1:0] value;
    for (int i = 0; i < WIDTH; i += 32) value[i +: 32] = $urandom;
    return value;
  endfunction

  // SOURCE HISTORY
  logic [WIDTH-1:0] history[$];
  int change_probability = 100;

  always @(posedge source_clk) begin
    #1;
    if ($urandom_range(99) < change_probability) begin
      source_value = random_value();
      history.push_back(source_value);
    end
  end

  // DESTINATION CHECKS
  int  last_index = 0;
  int  updates = 0;
  int  mix_errors = 0;
  int  order_errors = 0;
  int  update_errors = 0;
  int  reset_update_errors = 0;
  int  reset_value_window = 0;
  logic [WIDTH-1:0] previous_value = '0;
  logic previous_update = 0;

  always @(posedge dest_clk) begin
    int found;
    if (reset_value_window > 0) reset_value_window--;
    if (!dest_rst) begin
      if (dest_value !== previous_value) begin
        if (!dest_update) begin
          $display("  %s %0t: dest_value changed without dest_update", NAME, $time);
          if (reset_value_window > 0) reset_update_errors++;
          else update_errors++;
        end
        found = -1;
        for (int j = last_index; j < history.size(); j++)
          if (history[j] === dest_value) begin
            found = j;
            break;
          end
        if (found >= 0) begin
          last_index = found;
        end else if (dest_value !== '0 || reset_value_window == 0) begin
          found = -1;
          for (int j = 0; j < last_index; j++)
            if (history[j] === dest_value) found = j;
          if (found >= 0) begin
            if (order_errors < 4) $display("  %s %0t: value %0d arrived after value %0d", NAME, $time, found, last_index);
            order_errors++;
          end else begin
            if (mix_errors < 4) $display("  %s %0t: value %h was never a source value", NAME, $time, dest_value);
            mix_errors++;
          end
        end
        updates++;
      end
      if (dest_update && previous_update) begin
        $display("  %s %0t: dest_update high two cycles%s", NAME, $time,
                 source_rst ? " in a source reset" : "");
        if (reset_value_window > 0) reset_update_errors++;
        else update_errors++;
      end
    end
    previous_value = dest_value;
    previous_update = dest_update;
  end

  // PHASES
  int stale_errors = 0;

  task automatic hold_and_compare();
    change_probability = 0;
    repeat (ARRIVAL_CYCLES) #(2 * SLOW_HALF);
    if (dest_value !== source_value) stale_errors++;
  endtask

  task automatic reset_source(input int cycles);
    @(posedge source_clk);
    #2 source_rst = 1;
    reset_value_window = 1 << 30;
    repeat (cycles) @(posedge source_clk);
    #2 source_rst = 0;
    reset_value_window = 4 * ARRIVAL_CYCLES;
  endtask

  task automatic reset_dest(input int cycles);
    @(posedge dest_clk);
    #2 dest_rst = 1;
    reset_value_window = 1 << 30;
    repeat (cycles) @(posedge dest_clk);
    #2 dest_rst = 0;
    reset_value_window = 4 * ARRIVAL_CYCLES;
  endtask

  initial begin
    done = 0;
    history.push_back('0);
    repeat (4) @(posedge source_clk);
    #2 source_rst = 0;
    repeat (4) @(posedge dest_clk);
    #2 dest_rst = 0;

    for (int round = 0; round < 8; round++) begin
      change_probability = 100;
      repeat (300) @(posedge source_clk);
      hold_and_compare();
      change_probability = 5;
      repeat (300) @(posedge source_clk);
      hold_and_compare();
      change_probability = 30;
      repeat (50 + $urandom_range(50)) @(posedge source_clk);
      case (round % 4)
        0: reset_source(2 + $urandom_range(6));
        1: reset_dest(2 + $urandom_range(6));
        default: ;
      endcase
      change_probability = 30;
      repeat (100) @(posedge source_clk);
      hold_and_compare();
    end

    $display("%s cdc_value %s: %0d updates, every value whole (%0d mixed)",
             (mix_errors == 0 && updates > 100) ? "PASS" : "FAIL", NAME, updates, mix_errors);
    $display("%s cdc_value %s: values arrive in source order (%0d out of order)",
             order_errors == 0 ? "PASS" : "FAIL", NAME, order_errors);
    $display("%s cdc_value %s: dest_update one cycle with every change (%0d mismatches)",
             update_errors == 0 ? "PASS" : "FAIL", NAME, update_errors);
    $display("%s cdc_value %s: dest_update one cycle with every change around one-sided resets (%0d mismatches)",
             reset_update_errors == 0 ? "PASS" : "FAIL", NAME, reset_update_errors);
    $display("%s cdc_value %s: a steady value arrives within %0d slow cycles, also after one-sided resets (%0d late)",
             stale_errors == 0 ? "PASS" : "FAIL", NAME, ARRIVAL_CYCLES, stale_errors);
    done = 1;
  end
endmodule

module cdc_value_tb;
  logic [2:0] done;

  cdc_value_case #(.NAME("256 bits, 8.000 to 11.111 ns"), .WIDTH(256), .SOURCE_HALF(4000),
                   .DEST_HALF(5555))
    u_receive_counters (.done(done[0]));
  cdc_value_case #(.NAME("96 bits, 8.001 to 11.111 ns"), .WIDTH(96), .SOURCE_HALF(4000),
                   .DEST_HALF(5556))
    u_transmit_counters (.done(done[1]));
  cdc_value_case #(.NAME("32 bits, 11.111 to 3.333 ns"), .WIDTH(32), .SOURCE_HALF(5555),
                   .DEST_HALF(1667))
    u_fast_dest (.done(done[2]));

  initial begin
    wait (&done);
    $display("DONE cdc_value_tb at %0.1f us", $realtime / 1.0e6);
    $finish;
  end
endmodule
