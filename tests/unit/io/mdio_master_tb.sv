// Clause 22 frames, registers and a mid-frame reset of mdio_master against a PHY model on each bus.
`timescale 1ns/1fs

module mdio_master_case #(
  parameter string   NAME = "",
  parameter int      HALF_PERIOD = 3,    // core cycles, 0 keeps the default of the DUT
  parameter realtime PHY_DELAY = 22.0,   // ns from a rising MDC edge to valid read data
  parameter bit      FULL_LIST = 1       // all checks, or one write and one read on each bus
) (
  output logic done
);
  import toe_pkg::*;

  localparam realtime CORE_HALF = 5.5555;
  localparam realtime CORE_PERIOD = 2 * CORE_HALF;
  localparam int      HALF = (HALF_PERIOD == 0) ? 20 : HALF_PERIOD;  // 2.25 MHz, Pin and bank plan
  localparam realtime BIT_TIME = 2 * HALF * CORE_PERIOD;
  localparam logic [15:0] BASE = 16'h9000;
  localparam int      ANSWER_LIMIT = 64;  // core cycles, Specification, Register map

  // REGISTER OFFSETS
  localparam logic [7:0] MDIO_COMMAND  = 8'h00;
  localparam logic [7:0] MDIO_STATUS   = 8'h04;
  localparam logic [7:0] PHY_CONTROL   = 8'h08;
  localparam logic [7:0] PHY_INTERRUPT = 8'h0C;

  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ  = 2'b10;

  // CLOCK AND RESET
  // The reset rises after time zero, so that the DUT sees its edge
  logic clk = 0;
  logic rst = 0;

  initial #1 rst = 1;

  initial begin
    #(CORE_HALF * 0.41);
    forever #(CORE_HALF) clk = ~clk;
  end

  // DUT
  logic       bus_valid = 0;
  reg_req_t   bus_req = '0;
  logic       reg_rsp_valid;
  reg_rsp_t   reg_rsp;
  logic [1:0] phy_mdc;
  wire  [1:0] phy_mdio;
  logic [3:0] phy_reset_n;
  logic [3:0] phy_int_n = 4'hF;

  if (HALF_PERIOD == 0) begin : g_default
    mdio_master dut (.*);
  end else begin : g_short
    mdio_master #(.HALF_PERIOD(HALF_PERIOD)) dut (.*);
  end

  task automatic report(input bit ok, input string text);
    $display("%s mdio_master %s: %s", ok ? "PASS" : "FAIL", NAME, text);
  endtask

  // MDIO LINES
  // The testbench drives each line weakly, with the PHY's bit while the PHY sends and with a
  // random bit in every core cycle otherwise. A line that differs from the weak bit is driven
  // by the master, which shows a drive of either value where the master must leave it.
  logic [1:0] phy_driving = 2'b00;
  logic [1:0] phy_bit = 2'b11;
  logic [1:0] probe_bit = 2'b11;
  logic [1:0] weak_bit;

  assign weak_bit = (phy_driving & phy_bit) | (~phy_driving & probe_bit);
  assign (weak0, weak1) phy_mdio = weak_bit;

  always @(posedge clk) begin
    #0.3;
    probe_bit = 2'($urandom);
  end

  // FRAME WINDOWS
  // A bus is in a frame from the cycle its command is presented until one bit time after its
  // 64th rising MDC edge. The master may drive the line only inside the window, and not from the
  // turnaround of a read frame on.
  bit [1:0]   frame_window = 2'b00;
  bit [1:0]   read_release = 2'b00;
  bit         in_reset_window = 0;    // from a reset until the next accepted command
  int         mdc_outside_errors = 0;
  int         drive_outside_errors = 0;
  int         reset_window_mdc_errors = 0;
  int         reset_window_drive_errors = 0;

  always @(posedge clk)
    for (int b = 0; b < 2; b++) begin
      if (!frame_window[b] && phy_mdc[b] !== 1'b0) begin
        if (in_reset_window) reset_window_mdc_errors++;
        else mdc_outside_errors++;
        if (mdc_outside_errors + reset_window_mdc_errors < 4)
          $display("  %s %0t: MDC %0d high outside a frame", NAME, $time, b);
      end
      if ((!frame_window[b] || read_release[b]) && phy_mdio[b] !== weak_bit[b]) begin
        if (in_reset_window) reset_window_drive_errors++;
        else drive_outside_errors++;
        if (drive_outside_errors + reset_window_drive_errors < 4)
          $display("  %s %0t: MDIO %0d driven by the master where it must be released", NAME, $time, b);
      end
    end

  // PHY MODELS
  // Each PHY model samples MDIO at every rising MDC edge and checks the frame against the
  // command that started it. Read data is invalid from the rising edge until PHY_DELAY after it.
  typedef struct packed {
    logic [1:0]  op;
    logic [4:0]  phy;
    logic [4:0]  register;
    logic [15:0] data;
  } frame_t;

  frame_t      expected_frames[$];    // of the bus in expected_bus
  int          expected_bus[$];
  logic [15:0] phy_registers[2][32][32];
  logic [15:0] last_read_data[2];
  bit [1:0]    in_frame = 2'b00;
  int          bit_count[2] = '{0, 0};
  logic [63:0] frame_bits[2];
  frame_t      current[2];
  realtime     last_rise[2] = '{0.0, 0.0};
  realtime     last_fall[2] = '{0.0, 0.0};
  realtime     last_change[2] = '{0.0, 0.0};
  realtime     last_64th_rise[2] = '{0.0, 0.0};
  int          frames_done[2] = '{0, 0};
  int          frame_errors = 0;
  int          stray_edges = 0;
  int          phase_errors = 0;
  int          setup_errors = 0;
  int          hold_errors = 0;
  realtime     shortest_high = 1.0e9;
  realtime     shortest_low = 1.0e9;
  realtime     shortest_period = 1.0e9;

  function automatic bit station_bit(input int b, input int index);
    return current[b].op != OP_READ || index < 46;
  endfunction

  function automatic void frame_fault(input int b, input string text);
    if (frame_errors < 6) $display("  %s %0t: bus %0d frame %0d: %s", NAME, $time, b, frames_done[b], text);
    frame_errors++;
  endfunction

  function automatic void check_frame(input int b);
    logic [63:0] bits;
    bits = frame_bits[b];
    if (bits[63:32] !== 32'hFFFF_FFFF) frame_fault(b, $sformatf("preamble %h", bits[63:32]));
    if (bits[31:30] !== 2'b01) frame_fault(b, $sformatf("start %b", bits[31:30]));
    if (bits[29:28] !== current[b].op) frame_fault(b, $sformatf("opcode %b, command %b", bits[29:28], current[b].op));
    if (bits[27:23] !== current[b].phy) frame_fault(b, $sformatf("PHY address %0d, command %0d", bits[27:23], current[b].phy));
    if (bits[22:18] !== current[b].register)
      frame_fault(b, $sformatf("register %0d, command %0d", bits[22:18], current[b].register));
    if (current[b].op == OP_WRITE) begin
      if (bits[17:16] !== 2'b10) frame_fault(b, $sformatf("turnaround %b", bits[17:16]));
      if (bits[15:0] !== current[b].data) frame_fault(b, $sformatf("data %h, command %h", bits[15:0], current[b].data));
      phy_registers[b][current[b].phy][current[b].register] = bits[15:0];
    end
  endfunction

  for (genvar g = 0; g < 2; g++) begin : g_phy
    localparam int B = g;

    always @(phy_mdio[B])
      if (in_frame[B] && station_bit(B, bit_count[B] - 1) && bit_count[B] > 0 && $realtime - last_rise[B] < 10.0) begin
        if (hold_errors < 4) $display("  %s %0t: MDIO %0d changed %0.1f ns after MDC rose", NAME, $time, B, $realtime - last_rise[B]);
        hold_errors++;
      end

    always @(phy_mdio[B]) last_change[B] = $realtime;

    always @(negedge phy_mdc[B]) begin
      if (in_frame[B] || bit_count[B] == 64) begin
        if ($realtime - last_rise[B] < shortest_high) shortest_high = $realtime - last_rise[B];
        if (($realtime - last_rise[B]) - HALF * CORE_PERIOD > 0.01 || HALF * CORE_PERIOD - ($realtime - last_rise[B]) > 0.01) begin
          if (phase_errors < 4) $display("  %s %0t: MDC %0d high for %0.2f ns", NAME, $time, B, $realtime - last_rise[B]);
          phase_errors++;
        end
      end
      last_fall[B] = $realtime;
    end

    always @(posedge phy_mdc[B]) begin
      logic sample;
      int   index;
      sample = phy_mdio[B];

      // A frame starts at the first rising edge after its command
      if (!in_frame[B]) begin
        if (expected_frames.size() == 0 || expected_bus[0] != B) begin
          if (stray_edges < 4) $display("  %s %0t: MDC %0d rose outside a frame", NAME, $time, B);
          stray_edges++;
        end else begin
          current[B] = expected_frames.pop_front();
          void'(expected_bus.pop_front());
          in_frame[B] = 1;
          bit_count[B] = 0;
        end
      end else begin
        if ($realtime - last_fall[B] < shortest_low) shortest_low = $realtime - last_fall[B];
        if ($realtime - last_rise[B] < shortest_period) shortest_period = $realtime - last_rise[B];
        if (($realtime - last_fall[B]) - HALF * CORE_PERIOD > 0.01 || HALF * CORE_PERIOD - ($realtime - last_fall[B]) > 0.01) begin
          if (phase_errors < 4) $display("  %s %0t: MDC %0d low for %0.2f ns", NAME, $time, B, $realtime - last_fall[B]);
          phase_errors++;
        end
      end
      last_rise[B] = $realtime;

      if (in_frame[B]) begin
        index = bit_count[B];
        if (station_bit(B, index) && $realtime - last_change[B] < 10.0) begin
          if (setup_errors < 4) $display("  %s %0t: MDIO %0d changed %0.1f ns before MDC rose", NAME, $time, B, $realtime - last_change[B]);
          setup_errors++;
        end
        frame_bits[B] = {frame_bits[B][62:0], sample};
        bit_count[B] = index + 1;

        // From the turnaround of a read the line belongs to the PHY
        if (current[B].op == OP_READ && index == 46) begin
          read_release[B] = 1;
          if (sample !== weak_bit[B]) begin
            if (drive_outside_errors < 4) $display("  %s %0t: MDIO %0d driven by the master in the turnaround", NAME, $time, B);
            drive_outside_errors++;
          end
        end

        if (index == 63) begin
          check_frame(B);
          in_frame[B] = 0;
          phy_driving[B] = 0;
          last_64th_rise[B] = $realtime;
          frames_done[B]++;
        end else if (current[B].op == OP_READ && index >= 46) begin
          // turnaround zero, then data from the most significant bit
          logic [15:0] data;
          logic        value;
          data = phy_registers[B][current[B].phy][current[B].register];
          if (index == 46) last_read_data[B] = data;
          value = (index == 46) ? 1'b0 : data[62 - index];
          phy_driving[B] = 1;
          phy_bit[B] = 1'($urandom);
          #(PHY_DELAY);
          phy_bit[B] = value;
        end
      end
    end

    // The window closes one bit time after the last rising edge
    always @(posedge clk)
      if (frame_window[B] && !in_frame[B] && bit_count[B] == 64 && $realtime - last_64th_rise[B] >= BIT_TIME) begin
        frame_window[B] = 0;
        read_release[B] = 0;
      end
  end

  // REGISTER ACCESS
  // One access at a time. The answer must come within the limit and only once.
  int  outstanding = 0;
  int  answer_errors = 0;
  int  answer_in_reset = 0;
  int  answers = 0;
  int  slowest_answer = 0;

  always @(posedge clk) begin
    if (rst) begin
      if (reg_rsp_valid) answer_in_reset++;
    end else begin
      if (reg_rsp_valid) begin
        if (outstanding == 0) answer_errors++;
        else outstanding--;
        answers++;
      end
      if (bus_valid) outstanding++;
    end
  end

  task automatic present(input bit write, input logic [7:0] offset, input logic [31:0] wdata);
    bus_valid = 1;
    bus_req.write = write;
    bus_req.addr = BASE | 16'(offset);
    bus_req.wdata = wdata;
  endtask

  // The request has been presented at the edge before the call
  task automatic take_answer(output logic [31:0] rdata, output logic error);
    int cycles;
    cycles = 0;
    #0.5 bus_valid = 0;
    forever begin
      @(posedge clk);
      cycles++;
      if (reg_rsp_valid === 1'b1 || cycles > ANSWER_LIMIT) break;
    end
    if (cycles > ANSWER_LIMIT) begin
      $display("  %s %0t: no answer within %0d cycles", NAME, $time, ANSWER_LIMIT);
      answer_errors++;
    end
    if (cycles > slowest_answer) slowest_answer = cycles;
    rdata = reg_rsp.rdata;
    error = reg_rsp.error;
  endtask

  task automatic access(input bit write, input logic [7:0] offset, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic error);
    @(posedge clk);
    #0.5;
    present(write, offset, wdata);
    @(posedge clk);
    take_answer(rdata, error);
  endtask

  task automatic read_register(input logic [7:0] offset, output logic [31:0] value, output logic error);
    access(0, offset, 0, value, error);
  endtask

  // COMMANDS
  function automatic logic [31:0] command_word(input logic [1:0] op, input int b, input int phy,
                                               input int register, input logic [15:0] data);
    return {op, 1'(b), 3'b000, 5'(phy), 5'(register), data};
  endfunction

  // Frame of a command that should be taken
  function automatic void expect_frame(input logic [31:0] command);
    frame_t frame;
    int     b;
    b = command[29];
    frame.op = command[31:30];
    frame.phy = command[25:21];
    frame.register = command[20:16];
    frame.data = command[15:0];
    expected_frames.push_back(frame);
    expected_bus.push_back(b);
    frame_window[b] = 1;
    read_release[b] = 0;
    bit_count[b] = 0;
    in_reset_window = 0;
  endfunction

  int command_errors = 0;

  // Command and its answer
  task automatic command(input logic [31:0] word, input bit should_take, input string text);
    logic [31:0] rdata;
    logic        error;
    @(posedge clk);
    #0.5;
    if (should_take) expect_frame(word);
    present(1, MDIO_COMMAND, word);
    @(posedge clk);
    take_answer(rdata, error);
    if (error !== !should_take) begin
      $display("  %s %0t: %s answered with error %b", NAME, $time, text, error);
      command_errors++;
    end
  endtask

  // Poll MDIO_STATUS until busy clears. Every answer before the 64th rising edge must show
  // busy, and one presented a bit time after it must show it clear.
  int busy_errors = 0;
  int busy_polls = 0;

  task automatic wait_frame(input int b, input string text);
    logic [31:0] value;
    logic        error;
    realtime     presented;
    int          done_before;
    done_before = frames_done[b];
    forever begin
      @(posedge clk);
      #0.5;
      presented = $realtime;
      present(0, MDIO_STATUS, 0);
      @(posedge clk);
      take_answer(value, error);
      busy_polls++;
      if (error) busy_errors++;
      if (frames_done[b] == done_before) begin
        if (!value[31]) begin
          $display("  %s %0t: %s, busy clear after %0d of 64 rising MDC edges", NAME, $time, text, bit_count[b]);
          busy_errors++;
          break;
        end
      end else if (presented - last_64th_rise[b] >= BIT_TIME) begin
        if (value[31]) begin
          $display("  %s %0t: %s, busy still set one bit time after the frame", NAME, $time, text);
          busy_errors++;
        end
        break;
      end
      if ($realtime - presented > 80 * BIT_TIME) begin
        $display("  %s %0t: %s, frame did not end", NAME, $time, text);
        busy_errors++;
        break;
      end
    end
  endtask

  // Whole frame, data checked through the registers
  task automatic run_frame(input logic [1:0] op, input int b, input int phy, input int register,
                           input logic [15:0] data, input string text, output bit ok);
    logic [31:0] word;
    logic [31:0] value;
    logic        error;
    int          errors_before;
    errors_before = frame_errors + command_errors + busy_errors;
    word = command_word(op, b, phy, register, data);
    command(word, 1, text);
    wait_frame(b, text);
    read_register(MDIO_COMMAND, value, error);
    if (value !== word || error) begin
      $display("  %s %0t: %s, MDIO_COMMAND reads %h", NAME, $time, text, value);
      command_errors++;
    end
    if (op == OP_READ) begin
      read_register(MDIO_STATUS, value, error);
      if (value[15:0] !== last_read_data[b] || value[31] || error) begin
        $display("  %s %0t: %s, MDIO_STATUS %h, PHY sent %h", NAME, $time, text, value, last_read_data[b]);
        frame_errors++;
      end
    end
    ok = (frame_errors + command_errors + busy_errors == errors_before);
  endtask

  // RESETS
  // The reset asserts just after a core edge and ends so that the next edge is the first one
  // outside it, where the caller may present a request.
  task automatic assert_reset();
    @(posedge clk);
    #0.5;
    rst = 1;
    bus_valid = 0;
    in_reset_window = 1;
    expected_frames.delete();
    expected_bus.delete();
    for (int b = 0; b < 2; b++) begin
      in_frame[b] = 0;
      frame_window[b] = 0;
      read_release[b] = 0;
      phy_driving[b] = 0;
      bit_count[b] = 0;
    end
    outstanding = 0;
  endtask

  task automatic release_reset();
    @(posedge clk);
    #0.5;
    rst = 0;
  endtask

  int reset_hold_errors = 0;  // cycles in reset with a PHY out of reset

  always @(posedge clk)
    if (rst && phy_reset_n !== 4'h0) reset_hold_errors++;

  // Running frame past a given bit
  task automatic wait_bits(input int b, input int bits);
    while (!(in_frame[b] && bit_count[b] >= bits)) @(posedge clk);
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] value;
    logic        error;
    bit          ok;
    int          wrong;
    string       text;

    done = 0;
    for (int b = 0; b < 2; b++)
      for (int p = 0; p < 32; p++)
        for (int r = 0; r < 32; r++) phy_registers[b][p][r] = 16'($urandom);

    repeat (5) @(posedge clk);
    #0.5 rst = 0;
    in_reset_window = 1;

    // PHY_CONTROL all set after reset, phy_reset_n low
    read_register(PHY_CONTROL, value, error);
    report(value === 32'h0000_000F && !error && phy_reset_n === 4'h0,
           $sformatf("PHY_CONTROL reads %h after reset, phy_reset_n %b (Specification, Register map, PHY management)",
                     value, phy_reset_n));

    if (FULL_LIST) begin
      // PHY_CONTROL drives phy_reset_n
      wrong = 0;
      for (int pattern = 0; pattern < 16; pattern += 5) begin
        logic [31:0] readback;
        access(1, PHY_CONTROL, 32'(pattern), value, error);
        if (error) wrong++;
        read_register(PHY_CONTROL, readback, error);
        if (readback !== 32'(pattern) || error || phy_reset_n !== ~4'(pattern)) wrong++;
      end
      access(1, PHY_CONTROL, 32'h0, value, error);
      report(wrong == 0 && phy_reset_n === 4'hF,
             $sformatf("PHY_CONTROL bit N holds phy_reset_n[N] low, patterns 0, 5, 10 and 15 read back (%0d wrong; Specification, Register map, PHY management)",
                       wrong));

      // PHY_INTERRUPT follows phy_int_n
      wrong = 0;
      for (int pattern = 0; pattern < 20; pattern++) begin
        @(posedge clk);
        #0.5 phy_int_n = (pattern < 16) ? 4'(pattern) : 4'($urandom);
        repeat (4) @(posedge clk);
        read_register(PHY_INTERRUPT, value, error);
        if (value !== {28'h0, ~phy_int_n} || error) begin
          $display("  %s %0t: PHY_INTERRUPT %h with phy_int_n %b", NAME, $time, value, phy_int_n);
          wrong++;
        end
      end
      #0.5 phy_int_n = 4'hF;
      report(wrong == 0,
             $sformatf("PHY_INTERRUPT bit N set while phy_int_n[N] is low, 20 patterns (%0d wrong; Specification, Register map, PHY management)",
                       wrong));

      // Other offsets and writes to read-only registers
      wrong = 0;
      begin
        logic [7:0] offsets[6] = '{8'h10, 8'h14, 8'h40, 8'h80, 8'hFC, 8'h02};
        foreach (offsets[i]) begin
          access(0, offsets[i], 0, value, error);
          if (!error) wrong++;
          access(1, offsets[i], 32'h4000_0000, value, error);
          if (!error) wrong++;
        end
      end
      access(1, MDIO_STATUS, 32'h8000_FFFF, value, error);
      if (!error) wrong++;
      access(1, PHY_INTERRUPT, 32'h0000_000F, value, error);
      if (!error) wrong++;
      read_register(MDIO_STATUS, value, error);
      if (error || value[31]) wrong++;
      report(wrong == 0,
             $sformatf("six other offsets read and written, and writes to MDIO_STATUS and PHY_INTERRUPT, answered with error (%0d wrong; Pin and bank plan, PHY management registers)",
                       wrong));
    end

    // WRITE AND READ ON EACH BUS
    // Bus 0 serves PHYs 0 to 2 and bus 1 serves PHY 3 (Interface, PHY management and configuration)
    for (int b = 0; b < 2; b++) begin
      int          phy;
      int          register;
      logic [15:0] data;
      phy = (b == 0) ? 1 + $urandom_range(1) : 3;
      register = $urandom_range(31);
      data = 16'($urandom);
      run_frame(OP_WRITE, b, phy, register, data, $sformatf("write frame on bus %0d", b), ok);
      report(ok && phy_registers[b][phy][register] === data,
             $sformatf("write frame on bus %0d to PHY %0d register %0d, data %h, whole with busy set until its end (IEEE 802.3 clause 22)",
                       b, phy, register, data));
      run_frame(OP_READ, b, phy, register, 0, $sformatf("read frame on bus %0d", b), ok);
      report(ok && last_read_data[b] === data,
             $sformatf("read frame on bus %0d from PHY %0d register %0d returns %h in MDIO_STATUS (Specification, Register map, PHY management)",
                       b, phy, register, last_read_data[b]));
    end

    if (FULL_LIST) begin
      // COMMANDS REFUSED
      begin
        logic [31:0] first;
        int          errors_before;
        int          frames_wrong_before;
        errors_before = command_errors;
        frames_wrong_before = frame_errors;
        first = command_word(OP_READ, 0, 0, 2, 0);
        command(first, 1, "read of register 2 on bus 0");
        repeat (5 * 2 * HALF) @(posedge clk);
        command(command_word(OP_WRITE, 1, 3, 4, 16'h1234), 0, "write while busy");
        command(command_word(OP_READ, 0, 1, 5, 0), 0, "read while busy");
        read_register(MDIO_COMMAND, value, error);
        if (value !== first) command_errors++;
        wait_frame(0, "frame that the refused commands met");
        read_register(MDIO_STATUS, value, error);
        if (value[15:0] !== last_read_data[0]) frame_errors++;
        report(command_errors == errors_before && frame_errors == frames_wrong_before,
               "a write and a read while busy answered with error, the running frame whole and MDIO_COMMAND unchanged (Specification, Register map, PHY management)");

        errors_before = command_errors;
        command(command_word(2'b00, 0, 1, 3, 16'hAAAA), 0, "opcode 00");
        command(command_word(2'b11, 1, 3, 3, 16'h5555), 0, "opcode 11");
        repeat (70 * 2 * HALF) @(posedge clk);
        read_register(MDIO_COMMAND, value, error);
        if (value !== first) command_errors++;
        read_register(MDIO_STATUS, value, error);
        if (value[31]) command_errors++;
        report(command_errors == errors_before,
               "opcodes 00 and 11 answered with error, no frame, busy clear, MDIO_COMMAND unchanged (Specification, Register map, PHY management)");
      end

      // BACK-TO-BACK FRAMES
      wrong = 0;
      for (int n = 0; n < 12; n++) begin
        int          b;
        logic [1:0]  op;
        b = $urandom_range(1);
        op = $urandom_range(1) ? OP_READ : OP_WRITE;
        run_frame(op, b, (b == 0) ? $urandom_range(2) : 3, $urandom_range(31), 16'($urandom),
                  $sformatf("frame %0d of the series", n), ok);
        if (!ok) wrong++;
      end
      report(wrong == 0, $sformatf("12 random frames, each presented as soon as busy clears, whole and correct (%0d wrong; IEEE 802.3 clause 22)", wrong));

      // RESET IN THE MIDDLE OF A FRAME
      // A read is presented in the first cycle after the reset, then a command right after it
      begin
        logic [31:0] status;
        logic        status_error;
        logic [31:0] control;
        command(command_word(OP_WRITE, 0, 2, 9, 16'hC3A5), 1, "write cut by a reset");
        wait_bits(0, 20 + $urandom_range(20));
        repeat ($urandom_range(2 * HALF)) @(posedge clk);
        assert_reset();
        repeat (4 + $urandom_range(12)) @(posedge clk);
        release_reset();
        present(0, MDIO_STATUS, 0);
        @(posedge clk);
        take_answer(status, status_error);
        report(!status_error && !status[31],
               $sformatf("MDIO_STATUS read in the first cycle after a reset in a write frame answers %h, busy clear (Interface, Registers)", status));
        read_register(PHY_CONTROL, control, error);
        repeat (3 * 2 * HALF) @(posedge clk);
        run_frame(OP_READ, 0, 2, 9, 0, "read after the reset", ok);
        report(ok, $sformatf("read command after the reset taken without error, frame whole, data %h (Interface, Registers)", last_read_data[0]));
        report(control === 32'hF && reset_hold_errors == 0,
               $sformatf("PHY_CONTROL reads %h after the reset and phy_reset_n low at every edge in reset (Specification, Register map, PHY management)", control));
      end

      // A write is presented in the first cycle after a reset in a read frame
      begin
        logic [15:0] data;
        data = 16'($urandom);
        command(command_word(OP_READ, 1, 3, 17, 0), 1, "read cut by a reset");
        wait_bits(1, 3 + $urandom_range(40));
        assert_reset();
        repeat (4 + $urandom_range(12)) @(posedge clk);
        release_reset();
        expect_frame(command_word(OP_WRITE, 1, 3, 17, data));
        present(1, MDIO_COMMAND, command_word(OP_WRITE, 1, 3, 17, data));
        @(posedge clk);
        take_answer(value, error);
        if (error !== 1'b0) command_errors++;
        report(error === 1'b0, "write command presented in the first cycle after a reset in a read frame taken without error (Interface, Registers)");
        wait_frame(1, "write presented in the first cycle after a reset");
        run_frame(OP_READ, 1, 3, 17, 0, "read back after the reset", ok);
        report(ok && last_read_data[1] === data && phy_registers[1][3][17] === data,
               $sformatf("its frame whole and correct, data %h read back (IEEE 802.3 clause 22)", data));
      end
      report(reset_window_mdc_errors == 0 && reset_window_drive_errors == 0,
             $sformatf("MDC low and MDIO released from each reset until the next command (%0d MDC, %0d MDIO cycles wrong; Pin and bank plan, PHY management registers)",
                       reset_window_mdc_errors, reset_window_drive_errors));
    end

    // SUMMARY
    repeat (2 * 2 * HALF) @(posedge clk);
    report(frame_errors == 0 && expected_frames.size() == 0,
           $sformatf("%0d and %0d frames on buses 0 and 1, each 32 ones, start, opcode, addresses, turnaround and data (%0d wrong, %0d missing; IEEE 802.3 clause 22)",
                     frames_done[0], frames_done[1], frame_errors, expected_frames.size()));
    report(stray_edges == 0 && mdc_outside_errors == 0,
           $sformatf("MDC low outside frames and on the other bus (%0d edges, %0d cycles high; Pin and bank plan, PHY management registers)",
                     stray_edges, mdc_outside_errors));
    report(drive_outside_errors == 0,
           $sformatf("MDIO released outside frames, on the other bus and from the read turnaround (%0d cycles driven; IEEE 802.3 clause 22)",
                     drive_outside_errors));
    report(phase_errors == 0,
           $sformatf("every MDC high and low phase lasts %0d core cycles (%0d wrong; Pin and bank plan, PHY management registers)",
                     HALF, phase_errors));
    report(setup_errors == 0 && hold_errors == 0,
           $sformatf("MDIO from the master stable 10 ns before and after every rising MDC edge (%0d setup, %0d hold; IEEE 802.3 clause 22)",
                     setup_errors, hold_errors));
    if (HALF_PERIOD == 0)
      report(shortest_high >= 160.0 && shortest_low >= 160.0 && shortest_period >= 400.0,
             $sformatf("MDC at 2.25 MHz, high at least %0.1f ns, low %0.1f ns, period %0.1f ns (IEEE 802.3 clause 22 limits 160, 160 and 400 ns)",
                       shortest_high, shortest_low, shortest_period));
    report(command_errors == 0 && busy_errors == 0,
           $sformatf("%0d status polls, busy set while each frame ran and clear one bit time after it (%0d busy, %0d command errors; Specification, Register map, PHY management)",
                     busy_polls, busy_errors, command_errors));
    report(answer_errors == 0 && answer_in_reset == 0 && outstanding == 0,
           $sformatf("%0d requests each answered once within %0d cycles, slowest %0d, none in reset (%0d wrong; Specification, Register map)",
                     answers, ANSWER_LIMIT, slowest_answer, answer_errors + answer_in_reset));
    done = 1;
  end
endmodule

module mdio_master_tb;
  logic [1:0] done;

  mdio_master_case #(.NAME("half period 3"), .HALF_PERIOD(3), .PHY_DELAY(22.0), .FULL_LIST(1))
    u_short (.done(done[0]));
  mdio_master_case #(.NAME("default rate"), .HALF_PERIOD(0), .PHY_DELAY(300.0), .FULL_LIST(0))
    u_default (.done(done[1]));

  initial begin
    wait (&done);
    $display("DONE mdio_master_tb at %0.1f us", $realtime / 1000.0);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL mdio_master: time limit reached");
    $finish;
  end
endmodule
