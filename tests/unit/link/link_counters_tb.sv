// Counts, copy lag and one-sided resets of link_counters on unrelated clocks.
`timescale 1ns/1fs

module link_counters_case #(
  parameter string   NAME = "",
  parameter realtime SOURCE_HALF = 3.3335,
  parameter realtime CORE_HALF = 5.5555,
  parameter realtime DRIFT = 0.0  // largest change of the source half period
) (
  output logic done
);
  import link_pkg::*;

  localparam int      COUNTERS = RX_COUNTERS;
  localparam int      INDEX_W = $clog2(COUNTERS);
  localparam realtime LAG = 1000.0;      // ns, Specification, Register map, Host link
  localparam int      RING = 1024;      // event times kept for the lag check
  localparam realtime NEVER = 1.0e12;

  // CLOCKS
  logic    source_clk = 0;
  logic    core_clk = 0;
  logic    source_rst = 1;
  logic    core_rst = 1;
  realtime source_half = SOURCE_HALF;

  initial forever #(source_half) source_clk = ~source_clk;

  initial begin
    #(CORE_HALF * 0.37);
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  // The source period moves along a triangle of 4,000 cycles between its two limits
  initial
    if (DRIFT > 0.0)
      forever
        for (int i = 0; i < 4000; i++) begin
          @(posedge source_clk);
          source_half = SOURCE_HALF + DRIFT * ((i < 2000) ? (i - 1000) : (3000 - i)) / 1000.0;
        end

  // DUT
  logic [COUNTERS-1:0] increment = '0;
  logic                copy_valid;
  logic [INDEX_W-1:0]  copy_index;
  logic [31:0]         copy_value;

  link_counters #(.COUNTERS(COUNTERS)) dut (
    .clk(source_clk), .rst(source_rst), .increment,
    .core_clk, .core_rst, .copy_valid, .copy_index, .copy_value
  );

  task automatic report(input bit ok, input string text);
    $display("%s link_counters %s: %s", ok ? "PASS" : "FAIL", NAME, text);
  endtask

  // EVENTS
  // Each counter has a rate in percent of source cycles
  int rate[COUNTERS] = '{default: 0};

  always @(posedge source_clk) begin
    #0.1;
    for (int i = 0; i < COUNTERS; i++) increment[i] = $urandom_range(99) < rate[i];
  end

  function automatic void random_rates();
    int choices[6] = '{0, 2, 10, 40, 90, 100};
    foreach (rate[i]) rate[i] = choices[$urandom_range(5)];
  endfunction

  function automatic void set_rates(input int value);
    foreach (rate[i]) rate[i] = value;
  endfunction

  // REFERENCE
  // An event counts at a source edge outside reset. A ring of the latest event times of each
  // counter gives the lag of any copy value.
  longint  reference[COUNTERS];
  realtime event_time[COUNTERS][RING];

  always @(posedge source_clk)
    if (!source_rst)
      for (int i = 0; i < COUNTERS; i++)
        if (increment[i]) begin
          event_time[i][reference[i] % RING] = $realtime;
          reference[i]++;
        end

  function automatic void clear_reference();
    foreach (reference[i]) reference[i] = 0;
  endfunction

  // Time since the oldest event that the value does not count
  function automatic realtime lag_of(input int index, input longint value);
    if (value >= reference[index]) return 0.0;
    if (reference[index] - value > RING) return NEVER;
    return $realtime - event_time[index][value % RING];
  endfunction

  // CORE SIDE
  // The core keeps the last copy of each counter and clears them with core_rst, because a
  // counter reads zero after a core reset.
  longint  kept[COUNTERS];
  longint  previous[COUNTERS];
  realtime grace_until = NEVER;  // kept copies are checked from the reset end plus the lag
  int      copies[COUNTERS];
  int      copies_total = 0;
  int      index_errors = 0;
  int      exceed_errors = 0;
  int      backward_errors = 0;
  int      lag_errors = 0;
  int      valid_in_reset = 0;
  realtime worst_lag = 0.0;
  longint  worst_behind = 0;

  always @(posedge core_clk) begin
    if (core_rst) begin
      if (copy_valid) valid_in_reset++;
    end else if (copy_valid) begin
      if (int'(copy_index) >= COUNTERS) begin
        if (index_errors < 4) $display("  %s %0t: copy_index %0d", NAME, $time, copy_index);
        index_errors++;
      end else begin
        int     i;
        longint value;
        i = int'(copy_index);
        value = longint'(copy_value);
        copies[i]++;
        copies_total++;

        // A copy taken during a source reset may arrive while it lasts. Every later copy must
        // count from the reset.
        if (!source_rst) begin
          if (value > reference[i]) begin
            if (exceed_errors < 4)
              $display("  %s %0t: counter %0d copy %0d above its reference %0d", NAME, $time, i, value, reference[i]);
            exceed_errors++;
          end
          if (value < previous[i]) begin
            if (backward_errors < 4)
              $display("  %s %0t: counter %0d copy %0d after %0d", NAME, $time, i, value, previous[i]);
            backward_errors++;
          end
          previous[i] = value;
        end
        kept[i] = value;
      end
    end

    if (!core_rst && !source_rst && $realtime >= grace_until)
      for (int i = 0; i < COUNTERS; i++) begin
        realtime lag;
        lag = lag_of(i, kept[i]);
        if (kept[i] > reference[i]) begin
          if (exceed_errors < 4)
            $display("  %s %0t: counter %0d kept copy %0d above its reference %0d", NAME, $time, i, kept[i], reference[i]);
          exceed_errors++;
        end
        if (lag > LAG) begin
          if (lag_errors < 4)
            $display("  %s %0t: counter %0d kept copy %0d of %0d misses events %0.1f ns old",
                     NAME, $time, i, kept[i], reference[i], lag);
          lag_errors++;
        end
        if (lag > worst_lag) worst_lag = lag;
        if (reference[i] - kept[i] > worst_behind) worst_behind = reference[i] - kept[i];
      end
  end

  // RESETS
  int source_resets = 0;
  int core_resets = 0;
  int cold_resets = 0;

  task automatic assert_source_reset();
    @(posedge source_clk);
    #0.2;
    source_rst = 1;
    grace_until = NEVER;
    clear_reference();
    foreach (previous[i]) previous[i] = 0;
  endtask

  // The one-shot sets every bit for the first edge after the release and stops the traffic
  task automatic release_source_reset(input bit with_one_shot);
    if (with_one_shot) set_rates(0);
    @(posedge source_clk);
    #0.2;
    source_rst = 0;
    if (with_one_shot) increment = '1;
    grace_until = $realtime + LAG;
  endtask

  task automatic assert_core_reset();
    @(posedge core_clk);
    #0.2;
    core_rst = 1;
    grace_until = NEVER;
    foreach (kept[i]) kept[i] = 0;
  endtask

  task automatic release_core_reset();
    @(posedge core_clk);
    #0.2;
    core_rst = 0;
    if (!source_rst) grace_until = $realtime + LAG;
  endtask

  task automatic source_reset(input bit with_one_shot);
    assert_source_reset();
    repeat (15 + $urandom_range(45)) @(posedge source_clk);
    release_source_reset(with_one_shot);
    source_resets++;
  endtask

  task automatic core_reset();
    assert_core_reset();
    repeat (5 + $urandom_range(35)) @(posedge core_clk);
    release_core_reset();
    core_resets++;
  endtask

  // Both sides in reset together, as a cold reset of the link puts them
  task automatic cold_reset(input bit with_one_shot);
    fork
      begin
        assert_source_reset();
        repeat (20 + $urandom_range(40)) @(posedge source_clk);
      end
      begin
        #($urandom_range(30));
        assert_core_reset();
        repeat (10 + $urandom_range(20)) @(posedge core_clk);
      end
    join
    release_core_reset();
    release_source_reset(with_one_shot);
    cold_resets++;
  endtask

  // PHASES
  // Once the events stop, a read one lag later must count every one of them
  task automatic settle_and_compare(input string when);
    int wrong;
    set_rates(0);
    repeat (2) @(posedge source_clk);
    #(LAG + 4 * CORE_HALF);
    wrong = 0;
    for (int i = 0; i < COUNTERS; i++)
      if (kept[i] != reference[i]) begin
        $display("  %s %0t: counter %0d copy %0d, reference %0d", NAME, $time, i, kept[i], reference[i]);
        wrong++;
      end
    report(wrong == 0, $sformatf("%s, every copy equals its reference 1 us after the last event (%0d of %0d wrong; Specification, Register map, Host link)",
                                 when, wrong, COUNTERS));
  endtask

  // Exactly one event on every counter in the first source cycle after a reset
  task automatic compare_one_shot(input string when);
    int wrong;
    set_rates(0);
    #(LAG + 4 * CORE_HALF);
    wrong = 0;
    for (int i = 0; i < COUNTERS; i++)
      if (kept[i] != 1 || reference[i] != 1) begin
        $display("  %s %0t: counter %0d copy %0d, reference %0d", NAME, $time, i, kept[i], reference[i]);
        wrong++;
      end
    report(wrong == 0, $sformatf("%s, one event on every counter in the first source cycle reads 1 (%0d of %0d wrong; Interface, Registers)",
                                 when, wrong, COUNTERS));
  endtask

  task automatic mixed_traffic(input int windows);
    for (int w = 0; w < windows; w++) begin
      case ($urandom_range(9))
        0: begin  // one counter every cycle
          set_rates(0);
          rate[$urandom_range(COUNTERS - 1)] = 100;
        end
        1: set_rates(100);
        2: set_rates(0);
        default: random_rates();
      endcase
      repeat (100 + $urandom_range(400)) @(posedge source_clk);
    end
  endtask

  initial begin
    done = 0;
    clear_reference();
    foreach (kept[i]) begin
      kept[i] = 0;
      previous[i] = 0;
      copies[i] = 0;
    end
    repeat (6) @(posedge source_clk);
    release_core_reset();
    release_source_reset(1);
    compare_one_shot("after the first reset");

    // RATES
    mixed_traffic(60);
    settle_and_compare("after mixed traffic");

    for (int i = 0; i < COUNTERS; i++) begin
      set_rates(0);
      rate[i] = 100;
      repeat (400) @(posedge source_clk);
    end
    set_rates(100);
    repeat (2000) @(posedge source_clk);
    settle_and_compare("after bursts of every cycle on one counter and on all six");

    for (int w = 0; w < 20; w++) begin
      set_rates(0);
      repeat (1000 + $urandom_range(3000)) @(posedge source_clk);
      rate[$urandom_range(COUNTERS - 1)] = 100;
      repeat (1 + $urandom_range(3)) @(posedge source_clk);
    end
    settle_and_compare("after single events between long idle stretches");

    // SOURCE RESET IN MID-TRAFFIC
    random_rates();
    repeat (3000) @(posedge source_clk);
    source_reset(1);
    compare_one_shot("after a source reset in mid-traffic");
    mixed_traffic(20);
    settle_and_compare("after traffic that follows the source reset");

    // CORE RESET ALONE
    // The source keeps its counts, so the copies after the reset must carry on from them
    random_rates();
    repeat (3000) @(posedge source_clk);
    core_reset();
    mixed_traffic(20);
    settle_and_compare("after a core reset alone in mid-traffic, counts kept by the source side");

    // COLD RESET
    random_rates();
    repeat (3000) @(posedge source_clk);
    cold_reset(1);
    compare_one_shot("after both sides reset together in mid-traffic");

    // REPEATED RESETS
    for (int round = 0; round < 9; round++) begin
      mixed_traffic(4);
      random_rates();
      case (round % 3)
        0: source_reset(0);
        1: core_reset();
        default: cold_reset(0);
      endcase
    end
    mixed_traffic(10);
    settle_and_compare("after nine resets of one side or both in mid-traffic");

    // SUMMARY
    begin
      int fewest;
      fewest = copies[0];
      foreach (copies[i]) if (copies[i] < fewest) fewest = copies[i];
      report(index_errors == 0 && fewest > 100,
             $sformatf("%0d copies, at least %0d of each counter, every one naming one of the six (%0d wrong; Host link note, Clock crossings)",
                       copies_total, fewest, index_errors));
    end
    report(exceed_errors == 0,
           $sformatf("no copy above its reference, counted from the last source reset (%0d above; Specification, Register map, Host link)",
                     exceed_errors));
    report(backward_errors == 0,
           $sformatf("copies of a counter never step back between source resets (%0d back; Interface, Registers)",
                     backward_errors));
    report(lag_errors == 0,
           $sformatf("every kept copy counts every event older than 1 us, from 1 us after each reset (%0d late, largest lag %s, largest deficit %0d events; Specification, Register map, Host link)",
                     lag_errors, (worst_lag >= NEVER) ? $sformatf("beyond the %0d events kept", RING) : $sformatf("%0.1f ns", worst_lag),
                     worst_behind));
    report(valid_in_reset == 0,
           $sformatf("copy_valid low at every core edge in core_rst (%0d high; Specification, Streams and handshakes)",
                     valid_in_reset));
    report(source_resets == 4 && core_resets == 4 && cold_resets == 4,
           $sformatf("%0d source, %0d core and %0d cold resets run", source_resets, core_resets, cold_resets));
    done = 1;
  end
endmodule

module link_counters_tb;
  logic [2:0] done;

  link_counters_case #(.NAME("150 to 90 MHz"), .SOURCE_HALF(3.3335), .CORE_HALF(5.5555))
    u_link_rates (.done(done[0]));
  link_counters_case #(.NAME("90 to 150 MHz"), .SOURCE_HALF(5.5555), .CORE_HALF(3.3335))
    u_swapped (.done(done[1]));
  link_counters_case #(.NAME("drifting source to 90 MHz"), .SOURCE_HALF(3.3335), .CORE_HALF(5.5555),
                       .DRIFT(0.3))
    u_drifting (.done(done[2]));

  initial begin
    wait (&done);
    $display("DONE link_counters_tb at %0.1f us", $realtime / 1000.0);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL link_counters: time limit reached");
    $finish;
  end
endmodule
