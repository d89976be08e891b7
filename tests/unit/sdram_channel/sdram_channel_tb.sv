// Two clients, registers, resets and a refresh outage of sdram_channel against an SDR SDRAM model.
`timescale 1ns/1ps

module sdram_channel_tb;
  import toe_pkg::*;

  // ASSUMED SDRAM FIGURES, IN MEM CYCLES
  localparam int CAS_LATENCY      = 3;
  localparam int T_RCD            = 3;
  localparam int T_RP             = 3;
  localparam int T_RAS            = 6;
  localparam int T_RC             = 8;
  localparam int T_WR             = 2;
  localparam int T_RFC            = 9;
  localparam int T_MRD            = 2;
  localparam int REFRESH_INTERVAL = 488;
  localparam int OWED_REFRESHES   = 7;
  localparam int POWER_UP_CYCLES  = 25000;
  localparam int CKE_LOW_CYCLES   = 12500;
  localparam logic [12:0] MODE_WORD = 13'h030;
  localparam realtime RETENTION    = 64ms;
  localparam realtime OUTAGE_LIMIT = 28ms;

  localparam logic [15:0] REG_BASE = 16'h3100;

  // REGISTER OFFSETS
  localparam logic [7:0] STATE       = 8'h00;
  localparam logic [7:0] CONTROL     = 8'h04;
  localparam logic [7:0] READS       = 8'h08;
  localparam logic [7:0] WRITES      = 8'h0C;
  localparam logic [7:0] REFRESHES   = 8'h10;
  localparam logic [7:0] OUTAGES     = 8'h14;
  localparam logic [7:0] LONGEST_GAP = 8'h18;
  localparam logic [7:0] RESETS      = 8'h1C;
  localparam logic [7:0] READ_ERRORS = 8'h20;

  // CLOCKS AND RESETS
  // Each clock starts at its own odd offset, so no two of them keep a fixed phase.
  logic clk_osc = 0;
  logic clk_core = 0;
  logic clk_mem = 0;
  logic rst_osc = 0;
  logic rst_core = 0;
  logic rst_mem = 0;

  initial begin
    #3.137;
    forever #20.0 clk_osc = ~clk_osc;
  end

  initial begin
    #1.709;
    forever #5.5556 clk_core = ~clk_core;
  end

  initial begin
    #0.913;
    forever #4.0 clk_mem = ~clk_mem;
  end

  // DUT
  logic       [1:0]       req_valid = '0;
  logic       [1:0]       req_ready;
  mem_req_t   [1:0]       req = '0;
  logic       [1:0]       wdata_valid = '0;
  logic       [1:0]       wdata_ready;
  logic       [1:0][31:0] wdata = '0;
  logic       [1:0]       rdata_valid;
  logic       [1:0]       rdata_ready = '0;
  mem_rdata_t [1:0]       rdata;
  logic                   refresh_lost;
  logic                   reg_valid = 0;
  reg_req_t               reg_req = '0;
  logic                   reg_rsp_valid;
  reg_rsp_t               reg_rsp;
  logic                   sdram_cke;
  logic                   sdram_cs_n;
  logic                   sdram_ras_n;
  logic                   sdram_cas_n;
  logic                   sdram_we_n;
  logic [1:0]             sdram_ba;
  logic [12:0]            sdram_a;
  logic [3:0]             sdram_dqm;
  logic [31:0]            sdram_dq_out;
  logic                   sdram_dq_oe;
  logic [31:0]            sdram_dq_in = '0;

  // Each notice rises with its reset, without the lead that clock_reset gives
  logic                   core_notice, mem_notice;

  assign core_notice = rst_core;
  assign mem_notice  = rst_mem;

  sdram_channel #(.VARIANT(0)) dut (.*);

  // CHECK REPORTS
  int passed = 0;
  int failed = 0;

  task automatic report(input bit ok, input string text);
    $display("%s sdram_channel: %s", ok ? "PASS" : "FAIL", text);
    if (ok) passed++;
    else failed++;
  endtask

  // Rule violations are counted by name and the first few are printed with their time
  int    violations[string];
  string first_violation[string];

  function automatic void violation(input string rule, input string text);
    if (!violations.exists(rule)) begin
      violations[rule] = 0;
      first_violation[rule] = $sformatf("%0.3f ns: %s", $realtime, text);
    end
    if (violations[rule] < 5) $display("  %s at %0.3f ns: %s", rule, $realtime, text);
    violations[rule]++;
  endfunction

  function automatic int violation_count(input string rule);
    return violations.exists(rule) ? violations[rule] : 0;
  endfunction

  // Violations of one rule since the previous call for it, so one fault fails one check
  int reported[string];

  function automatic int fresh_violations(input string rule);
    int count;
    count = violation_count(rule) - (reported.exists(rule) ? reported[rule] : 0);
    reported[rule] = violation_count(rule);
    return count;
  endfunction

  task automatic report_rule(input string rule, input string text);
    int count;
    count = violation_count(rule);
    if (count == 0) report(1, text);
    else report(0, $sformatf("%s (%0d, first at %s)", text, count, first_violation[rule]));
  endtask

  // ===================================================================================
  // SDRAM_IO TIMING
  // ===================================================================================
  // Commands, write data and the output enable are registered on the rising mem edge.
  // The SDRAM clock is inverted, so the part samples on the falling edge, and the value
  // on DQ at a falling edge reaches sdram_dq_in after the next rising edge.
  logic [23:0] pins = {1'b0, 4'b1111, 2'b00, 13'h0, 4'h0};
  logic [31:0] pin_dq = '0;
  logic        pin_drive;
  logic [31:0] fall_sample = '0;

  always_ff @(posedge clk_mem) begin
    pins        <= {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm};
    pin_dq      <= sdram_dq_out;
    sdram_dq_in <= fall_sample;
  end

  always_ff @(posedge clk_mem or posedge rst_mem)
    if (rst_mem) pin_drive <= 1'b0;
    else pin_drive <= sdram_dq_oe;

  // ===================================================================================
  // SDRAM MODEL
  // ===================================================================================
  typedef enum int {CMD_NOP, CMD_ACTIVE, CMD_READ, CMD_WRITE, CMD_PRECHARGE, CMD_REFRESH,
                    CMD_MODE, CMD_TERMINATE} command_e;

  longint    mem_cycle = 0;
  bit        bank_open[4];
  int        bank_row[4];
  longint    last_active[4] = '{default: -1000};
  longint    last_precharge[4] = '{default: -1000};
  longint    last_write[4] = '{default: -1000};
  longint    last_refresh_command = -1000;
  longint    last_mode_command = -1000;
  bit        mode_loaded = 0;
  bit [31:0] stored[int];
  realtime   row_restored[4][8192];
  int        refresh_row = 0;
  bit        outage_excused = 0;

  bit [31:0] pipe_data[CAS_LATENCY];
  bit        pipe_valid[CAS_LATENCY];
  bit [3:0]  pipe_mask[CAS_LATENCY];

  // power-up after each mem reset
  bit     power_up_pending = 0;
  longint release_cycle = 0;
  bit     cke_high_seen = 0;
  bit     precharge_all_seen = 0;
  int     power_up_refreshes = 0;
  int     power_ups_done = 0;

  // refresh timing
  bit      refresh_timed = 0;
  longint  refresh_previous = 0;
  longint  stretch_start = 0;
  int      stretch_refreshes = 0;
  int      longest_refresh_gap = 0;
  int      refreshes_since_reset = 0;
  realtime last_refresh_time = 0;
  realtime longest_refresh_stop = 0;
  bit      watch_armed = 0;

  // The outage watch arms at the first refresh after rst_osc
  always @(posedge rst_osc) begin
    watch_armed          = 0;
    longest_refresh_stop = 0;
  end

  // traffic seen at the pins
  int sdram_reads = 0;
  int sdram_writes = 0;

  // Never-written words read as a fixed function of their address
  function automatic bit [31:0] fill_word(input int address);
    return 32'(address) * 32'h9E37_79B1 ^ 32'h5A5A_0F0F;
  endfunction

  function automatic bit [31:0] stored_word(input int address);
    return stored.exists(address) ? stored[address] : fill_word(address);
  endfunction

  function automatic void restore_row(input int bank, input int row);
    realtime age;
    age = $realtime - row_restored[bank][row];
    if (age > RETENTION && !outage_excused)
      violation("retention", $sformatf("bank %0d row %0d restored after %0.3f ms, limit 64 ms", bank, row, age / 1ms));
    row_restored[bank][row] = $realtime;
  endfunction

  function automatic void close_stretch();
    longint span;
    int     due;
    if (!refresh_timed) return;
    span = mem_cycle - stretch_start;
    due  = int'(span / REFRESH_INTERVAL);
    if (stretch_refreshes < due - OWED_REFRESHES - 1 || stretch_refreshes > due + OWED_REFRESHES + 1)
      violation("refresh interval", $sformatf("%0d refreshes in %0d cycles, expected %0d", stretch_refreshes, span, due));
    refresh_timed = 0;
  endfunction

  always @(posedge rst_mem) begin
    close_stretch();
    power_up_pending = 0;
    cke_high_seen    = 0;
  end

  always @(negedge rst_mem) begin
    power_up_pending      = 1;
    release_cycle         = mem_cycle;
    cke_high_seen         = 0;
    precharge_all_seen    = 0;
    power_up_refreshes    = 0;
    mode_loaded           = 0;
    refreshes_since_reset = 0;
  end

  function automatic void check_since(input string rule, input longint since, input int limit, input string text);
    if (mem_cycle - since < limit)
      violation(rule, $sformatf("%s after %0d cycles, expected at least %0d", text, mem_cycle - since, limit));
  endfunction

  always @(negedge clk_mem) sdram_edge();

  task automatic sdram_edge();
    bit          cke, cs_n, ras_n, cas_n, we_n;
    bit [1:0]    ba;
    bit [12:0]   a;
    bit [3:0]    dqm;
    command_e    command;
    bit          out_valid;
    bit [31:0]   out_data, word;
    int          address;

    mem_cycle++;
    {cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm} = pins;

    // READ DATA ON THE BUS
    out_valid = pipe_valid[0];
    out_data  = pipe_data[0];
    for (int i = 0; i < 4; i++)
      if (pipe_mask[0][i]) out_data[8 * i +: 8] = 8'($urandom);
    for (int i = 0; i < CAS_LATENCY - 1; i++) begin
      pipe_valid[i] = pipe_valid[i + 1];
      pipe_data[i]  = pipe_data[i + 1];
      pipe_mask[i]  = pipe_mask[i + 1];
    end
    pipe_valid[CAS_LATENCY - 1] = 0;
    pipe_mask[CAS_LATENCY - 1]  = '0;
    if (pin_drive && out_valid) violation("bus contention", "FPGA drives DQ while the SDRAM returns read data");
    fall_sample = pin_drive ? pin_dq : out_valid ? out_data : $urandom;

    // DQM masks read data two cycles later, and a masked byte is left floating
    pipe_mask[1] = pipe_mask[1] | dqm;

    // DECODE
    if (cs_n) command = CMD_NOP;
    else
      case ({ras_n, cas_n, we_n})
        3'b000:  command = CMD_MODE;
        3'b001:  command = CMD_REFRESH;
        3'b010:  command = CMD_PRECHARGE;
        3'b011:  command = CMD_ACTIVE;
        3'b100:  command = CMD_WRITE;
        3'b101:  command = CMD_READ;
        3'b110:  command = CMD_TERMINATE;
        default: command = CMD_NOP;
      endcase

    if (pin_drive && command != CMD_WRITE) violation("dq_oe", $sformatf("DQ driven in a %s cycle", command.name()));
    if (dqm != 0 && command != CMD_WRITE) violation("dqm", $sformatf("dqm 0x%0h in a %s cycle", dqm, command.name()));

    // POWER-UP SEQUENCE
    if (power_up_pending) begin
      if (cke && !cke_high_seen) begin
        cke_high_seen = 1;
        if (mem_cycle - release_cycle < CKE_LOW_CYCLES)
          violation("power-up", $sformatf("CKE high %0d cycles after the reset, expected at least %0d",
                                          mem_cycle - release_cycle, CKE_LOW_CYCLES));
      end
      if (command != CMD_NOP) begin
        if (!precharge_all_seen) begin
          if (command != CMD_PRECHARGE || !a[10])
            violation("power-up", $sformatf("first command %s, expected PRECHARGE ALL", command.name()));
          if (mem_cycle - release_cycle < POWER_UP_CYCLES)
            violation("power-up", $sformatf("first command %0d cycles after the reset, expected at least %0d",
                                            mem_cycle - release_cycle, POWER_UP_CYCLES));
          precharge_all_seen = 1;
        end else if (command == CMD_REFRESH) begin
          power_up_refreshes++;
        end else if (command == CMD_MODE) begin
          if (power_up_refreshes < 8)
            violation("power-up", $sformatf("LOAD MODE after %0d refreshes, expected 8", power_up_refreshes));
          power_up_pending = 0;
          power_ups_done++;
          refresh_timed     = 1;
          stretch_start     = mem_cycle;
          stretch_refreshes = 0;
        end else begin
          violation("power-up", $sformatf("%s before LOAD MODE", command.name()));
        end
      end
    end else if (cke_high_seen && !cke && !rst_mem) begin
      violation("power-up", "CKE low after the power-up");
    end

    if (command != CMD_NOP && !cke) violation("power-up", $sformatf("%s with CKE low", command.name()));

    // TIMING AND BANK STATE
    if (command != CMD_NOP) begin
      check_since("tRFC", last_refresh_command, T_RFC, $sformatf("%s after REFRESH", command.name()));
      check_since("tMRD", last_mode_command, T_MRD, $sformatf("%s after LOAD MODE", command.name()));
    end

    case (command)
      CMD_ACTIVE: begin
        if (!mode_loaded) violation("protocol", "ACTIVE before LOAD MODE");
        if (bank_open[ba]) violation("protocol", $sformatf("ACTIVE to open bank %0d", ba));
        check_since("tRP", last_precharge[ba], T_RP, "ACTIVE after PRECHARGE");
        check_since("tRC", last_active[ba], T_RC, "ACTIVE after ACTIVE");
        restore_row(ba, a);
        bank_open[ba]   = 1;
        bank_row[ba]    = a;
        last_active[ba] = mem_cycle;
      end

      CMD_READ, CMD_WRITE: begin
        if (!mode_loaded) violation("protocol", $sformatf("%s before LOAD MODE", command.name()));
        if (!bank_open[ba]) violation("protocol", $sformatf("%s to closed bank %0d", command.name(), ba));
        if (a[10]) violation("protocol", $sformatf("%s with auto precharge", command.name()));
        check_since("tRCD", last_active[ba], T_RCD, $sformatf("%s after ACTIVE", command.name()));
        address = {bank_row[ba], ba, a[8:0]};
        if (command == CMD_WRITE) begin
          // A mem reset clears the output enable at once but not the registered WRITE, and the
          // cut write is issued again after the power-up.
          if (!pin_drive && !rst_mem) violation("dq_oe", "WRITE without DQ driven");
          word = stored_word(address);
          for (int i = 0; i < 4; i++)
            if (!dqm[i]) word[8 * i +: 8] = pin_dq[8 * i +: 8];
          stored[address] = word;
          last_write[ba]  = mem_cycle;
          sdram_writes++;
        end else begin
          pipe_valid[CAS_LATENCY - 1] = 1;
          pipe_data[CAS_LATENCY - 1]  = stored_word(address);
          sdram_reads++;
        end
      end

      CMD_PRECHARGE: begin
        for (int b = 0; b < 4; b++)
          if (a[10] || b == ba) begin
            if (bank_open[b]) begin
              check_since("tRAS", last_active[b], T_RAS, $sformatf("PRECHARGE of bank %0d after ACTIVE", b));
              if (last_write[b] > last_active[b])
                check_since("tWR", last_write[b], T_WR, $sformatf("PRECHARGE of bank %0d after WRITE", b));
            end
            bank_open[b]      = 0;
            last_precharge[b] = mem_cycle;
          end
      end

      CMD_REFRESH: begin
        for (int b = 0; b < 4; b++) begin
          if (bank_open[b]) violation("protocol", $sformatf("REFRESH with bank %0d open", b));
          check_since("tRP", last_precharge[b], T_RP, "REFRESH after PRECHARGE");
          restore_row(b, refresh_row);
        end
        refresh_row = (refresh_row + 1) % 8192;
        if (refresh_timed) begin
          if (mem_cycle - refresh_previous > 2 * REFRESH_INTERVAL)
            violation("refresh interval", $sformatf("%0d cycles since the previous REFRESH, limit %0d",
                                                    mem_cycle - refresh_previous, 2 * REFRESH_INTERVAL));
          if (mem_cycle - refresh_previous > longest_refresh_gap) longest_refresh_gap = int'(mem_cycle - refresh_previous);
          stretch_refreshes++;
        end
        if (watch_armed && $realtime - last_refresh_time > longest_refresh_stop)
          longest_refresh_stop = $realtime - last_refresh_time;
        if (!rst_osc) watch_armed = 1;
        refresh_previous     = mem_cycle;
        last_refresh_command = mem_cycle;
        last_refresh_time    = $realtime;
        refreshes_since_reset++;
      end

      CMD_MODE: begin
        for (int b = 0; b < 4; b++)
          if (bank_open[b]) violation("protocol", "LOAD MODE with a bank open");
        if (a != MODE_WORD || ba != 0)
          violation("mode register", $sformatf("LOAD MODE 0x%03h bank %0d, expected 0x%03h (CAS latency 3, burst 1)",
                                               a, ba, MODE_WORD));
        mode_loaded       = 1;
        last_mode_command = mem_cycle;
      end

      CMD_TERMINATE: violation("protocol", "BURST TERMINATE");

      default: ;
    endcase
  endtask

  // SDRAM SIDE IN MEM RESET
  always @(posedge clk_mem)
    if (rst_mem && (sdram_cs_n !== 1'b1 || sdram_dq_oe !== 1'b0))
      violation("mem reset outputs", $sformatf("cs_n %b dq_oe %b at a mem edge in rst_mem", sdram_cs_n, sdram_dq_oe));

  // ===================================================================================
  // CLIENTS AND SCOREBOARD
  // ===================================================================================
  class Access;
    bit        write;
    int        addr;
    int        words;
    bit [3:0]  first_be;
    bit [3:0]  last_be;
    bit [31:0] data[$];
    int        order;
    bit [31:0] expected[$];
    bit [31:0] alternate[$];
    bit        unknown[$];
    bit        has_alternate;
    int        returned;
    bit        errored;
    bit        may_fail;
    bit        must_fail;
    bit        scripted;
    bit        done;
    bit        entered;
    longint    offered_cycle;
    longint    taken_cycle;
    bit        steady;                   // data offered in every cycle
    longint    last_word_cycle = -1;
    longint    header_cycle = -1;        // header into the core to mem FIFO
    longint    first_entry_cycle = -1;
    int        entries_seen;
    int        entry_errors;
  endclass

  function automatic bit [3:0] word_enables(input Access access, input int i);
    if (access.words == 1) return access.first_be & access.last_be;
    if (i == 0) return access.first_be;
    if (i == access.words - 1) return access.last_be;
    return 4'hF;
  endfunction

  function automatic Access new_access(input bit write, input int addr, input int words,
                                       input bit [3:0] first_be = 4'hF, input bit [3:0] last_be = 4'hF);
    Access access;
    access = new();
    access.write    = write;
    access.addr     = addr;
    access.words    = words;
    access.first_be = first_be;
    access.last_be  = last_be;
    if (write)
      for (int i = 0; i < words; i++) access.data.push_back($urandom);
    return access;
  endfunction

  // Reference contents in queue order, and words whose last write a core reset may have cut
  bit [31:0] reference[int];
  bit        uncertain[int];

  function automatic bit [31:0] reference_word(input int address);
    return reference.exists(address) ? reference[address] : fill_word(address);
  endfunction

  function automatic void apply_write(input Access access);
    bit [3:0]  enables;
    bit [31:0] word;
    for (int i = 0; i < access.words; i++) begin
      enables = word_enables(access, i);
      word    = reference_word(access.addr + i);
      for (int b = 0; b < 4; b++)
        if (enables[b]) word[8 * b +: 8] = access.data[i][8 * b +: 8];
      reference[access.addr + i] = word;
      if (enables == 4'hF && uncertain.exists(access.addr + i)) uncertain.delete(access.addr + i);
    end
  endfunction

  function automatic bit overlaps(input Access first, input Access second);
    return first.addr < second.addr + second.words && second.addr < first.addr + first.words;
  endfunction

  // CLIENT STATE
  Access script[2][$];
  Access offered[2];
  bit    offering[2];
  Access writing[2];
  bit    writing_busy[2];
  bit    writing_taken[2];
  int    data_index[2];
  Access pending[2][$];
  Access unretired[$];
  Access retry[2][$];
  Access first_cycle[2];
  bit    first_cycle_armed[2];
  bit    random_on = 0;
  int    random_budget[2];
  int    read_stall[2];
  int    order_counter = 0;
  longint core_cycle = 0;

  // ADDRESSES
  // Most traffic falls in a window of 16 rows of 2 kB, so writes and reads of both clients
  // keep meeting. A request often starts just before a row edge.
  int window_base = 24'h1F3E00;

  function automatic Access random_access();
    int    words, addr, pick;
    bit    write;
    Access access;
    pick  = $urandom_range(0, 99);
    words = pick < 30 ? $urandom_range(1, 4) : pick < 70 ? $urandom_range(5, 128) : $urandom_range(129, 512);
    pick  = $urandom_range(0, 99);
    if (pick < 25) addr = window_base + 512 * $urandom_range(1, 15) - $urandom_range(1, words);
    else if (pick < 95) addr = window_base + $urandom_range(0, 16 * 512 - words);
    else addr = $urandom_range(0, (1 << 24) - 513);
    write  = $urandom_range(0, 99) < 55;
    access = new_access(write, addr, words, 4'($urandom), 4'($urandom));
    return access;
  endfunction

  // CHECK COUNTS
  int reads_good = 0;
  int reads_failed = 0;
  int writes_entered = 0;
  int read_errors_model = 0;
  int reads_good_model = 0;
  int word_errors = 0;
  int reads_behind_writes = 0;
  int rule_errors = 0;
  int missed_failures = 0;
  int refresh_lost_pulses = 0;
  realtime refresh_lost_time = 0;
  int alternate_reads = 0;

  function automatic void read_word(input int client, input mem_rdata_t word);
    Access access;
    int    index;
    if (pending[client].size() == 0) begin
      word_errors++;
      violation("read data", $sformatf("client %0d word with no read outstanding", client));
      return;
    end
    access = pending[client][0];
    index  = access.returned;

    if (word.error) begin
      if (!access.errored && !access.may_fail && !access.must_fail) begin
        violation("read error", $sformatf("client %0d read of 0x%06h word %0d error without a mem reset",
                                          client, access.addr, index));
      end
      access.errored = 1;
    end else if (access.errored) begin
      word_errors++;
      violation("read data", $sformatf("client %0d read of 0x%06h word %0d good after an error word",
                                       client, access.addr, index));
    end else if (access.must_fail) begin
      missed_failures++;
      violation("outage", $sformatf("client %0d read of 0x%06h word %0d valid after the acknowledge",
                                    client, access.addr, index));
    end else if (!access.unknown[index] && word.data != access.expected[index] &&
                 !(access.has_alternate && word.data == access.alternate[index])) begin
      word_errors++;
      violation("read data", $sformatf("client %0d read of 0x%06h word %0d: expected %08h, seen %08h",
                                       client, access.addr, index, access.expected[index], word.data));
    end

    if (word.last != (index == access.words - 1)) begin
      word_errors++;
      violation("read data", $sformatf("client %0d read of 0x%06h (%0d words) last %b on word %0d",
                                       client, access.addr, access.words, word.last, index));
    end

    access.returned++;
    if (access.returned == access.words) begin
      access.done = 1;
      void'(pending[client].pop_front());
      if (access.errored) begin
        read_errors_model++;
        reads_failed++;
        if (!access.scripted) retry[client].push_back(new_access(0, access.addr, access.words));
      end else begin
        reads_good_model++;
        reads_good++;
        while (unretired.size() > 0 && unretired[0].order < access.order) void'(unretired.pop_front());
      end
      if (access.must_fail && !access.errored) missed_failures++;
    end
  endfunction

  // MONITOR AND DRIVERS
  Access entered_reads[$];
  Access entered_writes[$];
  int    entered_clients[$];
  bit    in_core_reset = 0;

  function automatic void core_reset_begin();
    foreach (unretired[i])
      for (int w = 0; w < unretired[i].words; w++)
        if (word_enables(unretired[i], w) != 0) uncertain[unretired[i].addr + w] = 1;
    unretired.delete();
    for (int c = 0; c < 2; c++) begin
      pending[c].delete();
      retry[c].delete();
      script[c].delete();
      offering[c]      = 0;
      writing_busy[c]  = 0;
      writing_taken[c] = 0;
    end
  endfunction

  function automatic void enter_read(input Access access);
    access.order   = order_counter++;
    access.entered = 1;
    foreach (unretired[i])
      if (overlaps(access, unretired[i])) begin
        reads_behind_writes++;
        break;
      end
    for (int i = 0; i < access.words; i++) begin
      access.expected.push_back(reference_word(access.addr + i));
      access.unknown.push_back(uncertain.exists(access.addr + i));
    end
  endfunction

  always @(posedge clk_core) begin
    core_cycle++;

    // PORTS IN CORE RESET
    if (rst_core) begin
      if (req_ready != 0 || wdata_ready != 0 || rdata_valid != 0 || reg_rsp_valid || refresh_lost) begin
        violation("core reset outputs", $sformatf("req_ready %b wdata_ready %b rdata_valid %b reg_rsp_valid %b refresh_lost %b",
                                                  req_ready, wdata_ready, rdata_valid, reg_rsp_valid, refresh_lost));
      end
      if (!in_core_reset) core_reset_begin();
      in_core_reset = 1;
    end else begin
      in_core_reset = 0;
    end

    if (refresh_lost) begin
      refresh_lost_pulses++;
      refresh_lost_time = $realtime;
    end

    // TRANSFERS AT THIS EDGE
    entered_reads.delete();
    entered_writes.delete();
    entered_clients.delete();
    for (int c = 0; c < 2; c++) begin
      if (req_valid[c] && req_ready[c] && offering[c]) begin
        offered[c].taken_cycle = core_cycle;
        offering[c] = 0;
        if (writing_busy[c] && writing[c] != offered[c]) begin
          rule_errors++;
          violation("request rule", $sformatf("client %0d request taken before the last data word of its write", c));
        end
        if (offered[c].write) writing_taken[c] = 1;
        else begin
          entered_reads.push_back(offered[c]);
          entered_clients.push_back(c);
          pending[c].push_back(offered[c]);
        end
      end

      if (wdata_valid[c] && wdata_ready[c]) begin
        if (!writing_busy[c] || !writing_taken[c]) begin
          rule_errors++;
          violation("request rule", $sformatf("client %0d write data taken before its request", c));
        end else begin
          data_index[c]++;
          if (data_index[c] == writing[c].words) begin
            writing_busy[c] = 0;
            writing[c].last_word_cycle = core_cycle;
            entered_writes.push_back(writing[c]);
          end
        end
      end

      if (rdata_valid[c] && rdata_ready[c]) read_word(c, rdata[c]);
    end

    // QUEUE ORDER
    // A read meets the writes entered before it. A write of the other client entering in
    // the same cycle may go either side of it, so both contents are accepted there.
    foreach (entered_reads[i]) enter_read(entered_reads[i]);
    foreach (entered_writes[i]) begin
      entered_writes[i].order   = order_counter++;
      entered_writes[i].entered = 1;
      apply_write(entered_writes[i]);
      unretired.push_back(entered_writes[i]);
      writes_entered++;
    end
    foreach (entered_reads[i])
      foreach (entered_writes[j])
        if (overlaps(entered_reads[i], entered_writes[j])) begin
          entered_reads[i].has_alternate = 1;
          for (int k = 0; k < entered_reads[i].words; k++)
            entered_reads[i].alternate.push_back(reference_word(entered_reads[i].addr + k));
          alternate_reads++;
        end

    watch_crossing();

    // NEXT OFFERS
    for (int c = 0; c < 2; c++) drive_client(c);
  end

  // CORE TO MEM ENTRIES
  // One write at a time is followed into the write port of the crossing FIFO (u_down).
  // Its header is found by address and word count, and the data entries after it carry
  // its words two to an entry, the first in the high half.
  Access watched;
  bit    watching = 0;

  function automatic void watch_crossing();
    sdram_pkg::down_entry_t entry;
    sdram_pkg::mem_cmd_t    header;
    int                     index;
    if (!watching || !(dut.u_down.write_valid && dut.u_down.write_ready)) return;
    entry  = dut.u_down.write_data;
    header = sdram_pkg::mem_cmd_t'(entry.payload[$bits(sdram_pkg::mem_cmd_t) - 1:0]);
    if (entry.header) begin
      if (watched.header_cycle < 0 && header.write && int'(header.addr) == watched.addr &&
          int'(header.words) == watched.words)
        watched.header_cycle = core_cycle;
    end else if (watched.header_cycle >= 0 && watched.entries_seen < (watched.words + 1) / 2) begin
      index = 2 * watched.entries_seen;
      if (watched.entries_seen == 0) watched.first_entry_cycle = core_cycle;
      if (entry.payload[63:32] != watched.data[index] ||
          (index + 1 < watched.words && entry.payload[31:0] != watched.data[index + 1])) begin
        watched.entry_errors++;
        violation("staged write", $sformatf("write of 0x%06h (%0d words) entry %0d carries %016h, written %08h %08h",
                                            watched.addr, watched.words, watched.entries_seen, entry.payload,
                                            watched.data[index],
                                            index + 1 < watched.words ? watched.data[index + 1] : 32'h0));
      end
      watched.entries_seen++;
    end
  endfunction

  task automatic drive_client(input int c);
    Access next;
    bit    have_next;

    if (rst_core) begin
      if (first_cycle_armed[c]) begin
        offered[c]  = first_cycle[c];
        offering[c] = 1;
        first_cycle_armed[c] = 0;
        offered[c].offered_cycle = core_cycle;
        if (offered[c].write) begin
          writing[c]       = offered[c];
          writing_busy[c]  = 1;
          writing_taken[c] = 0;
          data_index[c]    = 0;
        end
      end
    end

    // REQUEST
    if (!offering[c] && !rst_core) begin
      have_next = 0;
      if (script[c].size() > 0) begin
        if (!(script[c][0].write && writing_busy[c])) begin
          next = script[c].pop_front();
          have_next = 1;
        end
      end else if (retry[c].size() > 0 && !writing_busy[c]) begin
        next = retry[c].pop_front();
        have_next = 1;
      end else if (random_on && random_budget[c] > 0 && pending[c].size() < 4 && $urandom_range(0, 9) < 7) begin
        next = random_access();
        if (!(next.write && writing_busy[c])) begin
          have_next = 1;
          random_budget[c]--;
        end
      end
      if (have_next) begin
        offered[c]  = next;
        offering[c] = 1;
        next.offered_cycle = core_cycle;
        if (next.write) begin
          writing[c]       = next;
          writing_busy[c]  = 1;
          writing_taken[c] = 0;
          data_index[c]    = 0;
        end
      end
    end

    if (offering[c]) begin
      req_valid[c]          <= 1'b1;
      req[c].write          <= offered[c].write;
      req[c].addr           <= 24'(offered[c].addr);
      req[c].words          <= 10'(offered[c].words);
      req[c].first_be       <= offered[c].first_be;
      req[c].last_be        <= offered[c].last_be;
    end else begin
      req_valid[c] <= 1'b0;
      req[c]       <= mem_req_t'($urandom);
    end

    // WRITE DATA
    // Data is offered with the request or later, with random gaps.
    if (writing_busy[c] && (writing[c].steady || $urandom_range(0, 9) < 8)) begin
      wdata_valid[c] <= 1'b1;
      wdata[c]       <= writing[c].data[data_index[c]];
    end else begin
      wdata_valid[c] <= 1'b0;
      wdata[c]       <= $urandom;
    end

    // READ DATA
    if (read_stall[c] > 0) read_stall[c]--;
    else if ($urandom_range(0, 199) == 0) read_stall[c] = $urandom_range(20, 400);
    rdata_ready[c] <= read_stall[c] == 0 && $urandom_range(0, 9) != 0;
  endtask

  // ===================================================================================
  // REGISTER BUS
  // ===================================================================================
  int reg_outstanding = 0;

  always @(posedge clk_core)
    if (reg_rsp_valid && !rst_core) begin
      if (reg_outstanding == 0) begin
        violation("register bus", "reg_rsp_valid without a request");
      end else reg_outstanding--;
    end

  task automatic register_access(input bit write, input logic [7:0] offset, input logic [31:0] value,
                                 output logic [31:0] data, output bit error);
    int waited;
    @(posedge clk_core);
    #0.1;
    reg_valid     = 1'b1;
    reg_req.write = write;
    reg_req.addr  = REG_BASE | 16'(offset);
    reg_req.wdata = value;
    @(posedge clk_core);
    #0.1;
    reg_outstanding++;
    reg_valid = 1'b0;
    waited = 0;
    while (!reg_rsp_valid && waited < 80) begin
      @(posedge clk_core);
      #0.1;
      waited++;
    end
    data  = reg_rsp.rdata;
    error = reg_rsp.error;
    if (waited > 63) begin
      violation("register bus", $sformatf("offset 0x%02h answered after %0d cycles", offset, waited + 1));
      reg_outstanding = 0;
    end
  endtask

  task automatic read_register(input logic [7:0] offset, output logic [31:0] data);
    bit error;
    register_access(0, offset, 0, data, error);
    if (error) violation("register bus", $sformatf("read of offset 0x%02h answered with error", offset));
  endtask

  // ===================================================================================
  // SEQUENCE HELPERS
  // ===================================================================================
  task automatic wait_idle(input realtime limit = 2ms);
    realtime start;
    bit      busy;
    start = $realtime;
    do begin
      @(posedge clk_core);
      busy = 0;
      for (int c = 0; c < 2; c++)
        if (offering[c] || writing_busy[c] || pending[c].size() > 0 || script[c].size() > 0 ||
            retry[c].size() > 0 || (random_on && random_budget[c] > 0))
          busy = 1;
    end while (busy && $realtime - start < limit);
    if (busy) violation("progress", "clients still busy at the time limit");
    repeat (20) @(posedge clk_core);
  endtask

  task automatic wait_queue_empty();
    logic [31:0] value;
    for (int i = 0; i < 400; i++) begin
      read_register(STATE, value);
      if (value[13:8] == 0) return;
      repeat (20) @(posedge clk_core);
    end
    violation("progress", "command queue never empty");
  endtask

  task automatic run_random(input int per_client);
    random_budget[0] = per_client;
    random_budget[1] = per_client;
    random_on = 1;
  endtask

  task automatic stop_random();
    random_on = 0;
    random_budget[0] = 0;
    random_budget[1] = 0;
  endtask

  task automatic wait_mem_ready(input realtime limit = 400us);
    logic [31:0] value;
    realtime     start;
    start = $realtime;
    do begin
      repeat (200) @(posedge clk_core);
      read_register(STATE, value);
    end while (!value[0] && $realtime - start < limit);
    if (!value[0]) violation("progress", "mem half never ready");
  endtask

  task automatic check_counters(input string text);
    logic [31:0] reads, writes, errors;
    wait_queue_empty();
    read_register(READS, reads);
    read_register(WRITES, writes);
    read_register(READ_ERRORS, errors);
    report(reads == reads_good_model && writes == writes_entered && errors == read_errors_model,
           $sformatf("%s: READS %0d WRITES %0d READ_ERRORS %0d, expected %0d %0d %0d", text, reads, writes, errors,
                     reads_good_model, writes_entered, read_errors_model));
  endtask

  // Every word the reference knows is read back in 512-word pieces
  task automatic read_back_all(input string text);
    int    addresses[$];
    int    errors_at_start, start;
    Access access;
    errors_at_start = word_errors;
    foreach (reference[address]) addresses.push_back(address);
    addresses.sort();
    start = 0;
    while (start < addresses.size()) begin
      int first, last, next;
      first = addresses[start];
      next  = start;
      while (next + 1 < addresses.size() && addresses[next + 1] < first + 512) next++;
      last   = addresses[next];
      access = new_access(0, first, last - first + 1);
      access.scripted = 1;
      script[start % 2].push_back(access);
      start = next + 1;
    end
    wait_idle(20ms);
    report(word_errors == errors_at_start && pending[0].size() == 0 && pending[1].size() == 0,
           $sformatf("%s: %0d words read back exactly (%0d wrong)", text, addresses.size(), word_errors - errors_at_start));
  endtask

  // A write goes alone into an empty queue with the mem half ready, and the other client
  // reads it back. Its timing is measured in core cycles from the edge that takes the last
  // data word.
  task automatic lone_write(input int words, input int client, input bit steady, input int addr,
                            output int header_delay, output int fetch_delay, output bit data_exact);
    Access write_access, read_access;
    int    errors_before;
    bit    stored_exact;

    wait_idle();
    wait_queue_empty();
    write_access = new_access(1, addr, words);
    write_access.scripted = 1;
    write_access.steady   = steady;
    watched  = write_access;
    watching = 1;
    script[client].push_back(write_access);
    wait_idle();

    errors_before = word_errors;
    read_access = new_access(0, addr, words);
    read_access.scripted = 1;
    script[1 - client].push_back(read_access);
    wait_idle();
    watching = 0;

    stored_exact = 1;
    for (int i = 0; i < words; i++)
      if (stored_word(addr + i) != write_access.data[i]) begin
        if (stored_exact)
          violation("staged write", $sformatf("write of 0x%06h (%0d words) word %0d stored as %08h, written %08h",
                                              addr, words, i, stored_word(addr + i), write_access.data[i]));
        stored_exact = 0;
      end

    header_delay = int'(write_access.header_cycle - write_access.last_word_cycle);
    fetch_delay  = int'(write_access.first_entry_cycle - write_access.header_cycle);
    data_exact   = stored_exact && write_access.entry_errors == 0 &&
                   write_access.entries_seen == (words + 1) / 2 && write_access.header_cycle >= 0 &&
                   read_access.done && !read_access.errored && word_errors == errors_before;
    if (header_delay != 2 || fetch_delay != 2)
      violation("staged write", $sformatf("write of 0x%06h (%0d words): header %0d cycles after the last word, data %0d cycles after the header",
                                          addr, words, header_delay, fetch_delay));
  endtask

  task automatic mem_reset_mid_traffic(input realtime hold, input string text);
    Access first;
    run_random(120);
    repeat ($urandom_range(3000, 6000)) @(posedge clk_core);
    #($urandom_range(1, 7000) * 0.001);
    for (int c = 0; c < 2; c++) begin
      foreach (pending[c][i]) pending[c][i].may_fail = 1;
      if (offering[c] && !offered[c].write) offered[c].may_fail = 1;
      if (random_budget[c] > 3) random_budget[c] = 3;
    end
    rst_mem = 1;
    #(hold);
    first = new_access(0, window_base + 700, 40);
    first.scripted = 1;
    @(negedge clk_mem);
    #1.0 rst_mem = 0;
    script[1].push_front(first);
    wait_idle(5ms);
    stop_random();
    report(first.done && !first.errored && first.taken_cycle - first.offered_cycle <= 2,
           $sformatf("%s: read offered in the first core cycle after rst_mem taken %0d cycles later and returned whole",
                     text, first.taken_cycle - first.offered_cycle));
  endtask

  // ===================================================================================
  // SEQUENCE
  // ===================================================================================
  int          number_of_resets = 1;
  logic [31:0] value, value2;
  bit          error;

  initial begin
    Access       write_access, read_access, reads_held[$], after_ack, writes_held[$];
    int          reads_at_pins, errors_before, refresh_count;
    realtime     stop_time;
    logic [31:0] gap;

    // POWER-UP
    // The resets rise after time zero, so the asynchronous resets of the DUT see an edge.
    #0.1;
    rst_osc  = 1;
    rst_core = 1;
    rst_mem  = 1;
    #200;
    rst_osc = 0;
    #37;
    rst_core = 0;
    #53;
    @(negedge clk_mem);
    #1.0 rst_mem = 0;
    repeat (5) @(posedge clk_core);
    read_register(STATE, value);
    report(value[0] == 0 && value[1] == 0, $sformatf("STATE 0x%08h during power-up, mem half not ready", value));
    wait_mem_ready();
    read_register(STATE, value);
    report(value == 32'h1, $sformatf("STATE 0x%08h after power-up, ready with an empty queue", value));
    report(power_ups_done == 1, "power-up sequence seen once at the pins");

    // REGISTER DECODE
    register_access(1, READS, 32'h1, value, error);
    report(error, "write to READS answered with error");
    register_access(0, 8'h24, 0, value, error);
    report(error, "read of offset 0x24 answered with error");
    register_access(0, 8'hFC, 0, value, error);
    report(error, "read of offset 0xFC answered with error");
    register_access(1, CONTROL, 32'h0, value, error);
    report(!error, "write of 0 to CONTROL answered without error");
    // The core half leaves its reset first, so it sees the end of the first mem reset
    read_register(OUTAGES, value);
    read_register(RESETS, value2);
    report(value == 0 && value2 == 1, $sformatf("OUTAGES %0d and RESETS %0d after the first power-up", value, value2));

    // WRITE THEN READ OF THE SAME BYTES
    write_access = new_access(1, window_base + 505, 20, 4'b0110, 4'b1000);
    write_access.scripted = 1;
    read_access = new_access(0, window_base + 505, 20);
    read_access.scripted = 1;
    script[0].push_back(write_access);
    while (!write_access.entered) @(posedge clk_core);
    script[1].push_back(read_access);
    wait_idle();
    report(read_access.done && !read_access.errored && read_access.expected[1] == reference_word(window_base + 506) &&
           fresh_violations("read data") == 0,
           "read by client 1 right after a write by client 0 of the same bytes, across a row edge, sees the new bytes");

    // RANDOM TRAFFIC
    run_random(400);
    wait_idle(20ms);
    stop_random();
    report(fresh_violations("read data") == 0 && fresh_violations("read error") == 0,
           $sformatf("random traffic: %0d reads and %0d writes of 1 to 512 words exact, %0d reads behind a write of the same words not known done, %0d beside one of the same cycle",
                     reads_good, writes_entered, reads_behind_writes, alternate_reads));
    report(rule_errors == 0, "no request taken before the last data word of a write, no data before its request");
    check_counters("random traffic counters");
    read_register(REFRESHES, value);
    refresh_count = refreshes_since_reset;
    report(value + 1 >= refresh_count && value <= refresh_count,
           $sformatf("REFRESHES %0d, %0d refreshes at the pins since the mem reset", value, refresh_count));

    // MEM RESET IN MID-TRAFFIC
    mem_reset_mid_traffic(1us, "mem reset of 1 us in mid-traffic");
    number_of_resets++;
    mem_reset_mid_traffic(30us, "mem reset of 30 us in mid-traffic");
    number_of_resets++;
    report(fresh_violations("read data") == 0 && fresh_violations("read error") == 0 && power_ups_done == 3,
           $sformatf("after two mem resets every read exact or ended by error words, %0d reads failed and were posted again",
                     reads_failed));
    check_counters("counters after the mem resets");
    read_register(RESETS, value);
    report(value == number_of_resets, $sformatf("RESETS %0d after %0d mem resets", value, number_of_resets));
    read_back_all("nothing written lost over the mem resets");
    read_register(LONGEST_GAP, gap);
    report(gap * 40.0 >= longest_refresh_stop - 200 && gap * 40.0 <= longest_refresh_stop + 200,
           $sformatf("LONGEST_GAP %0d osc cycles, longest refresh stop at the pins %0.2f us", gap, longest_refresh_stop / 1us));

    // CORE RESET IN MID-TRAFFIC
    run_random(150);
    repeat ($urandom_range(2000, 5000)) @(posedge clk_core);
    #($urandom_range(1, 5000) * 0.001);
    rst_core = 1;
    repeat (20) @(posedge clk_core);
    first_cycle[0] = new_access(1, window_base + 1000, 50, 4'b0011, 4'b1110);
    first_cycle[0].scripted = 1;
    first_cycle_armed[0] = 1;
    reads_good_model = 0;
    read_errors_model = 0;
    writes_entered = 0;
    stop_random();
    #2.3;
    rst_core      = 0;
    reg_valid     = 1'b1;
    reg_req.write = 1'b0;
    reg_req.addr  = REG_BASE | 16'(STATE);
    @(posedge clk_core);
    #0.1;
    reg_outstanding++;
    reg_valid = 1'b0;
    for (int i = 0; i < 70 && !reg_rsp_valid; i++) begin
      @(posedge clk_core);
      #0.1;
    end
    report(reg_rsp_valid && !reg_rsp.error,
           $sformatf("register read in the first cycle after rst_core answered (STATE 0x%08h)", reg_rsp.rdata));
    read_access = new_access(0, window_base + 1000, 50);
    read_access.scripted = 1;
    script[1].push_back(read_access);
    wait_idle();
    report(read_access.done && !read_access.errored && fresh_violations("read data") == 0,
           "write offered in the first cycle after rst_core stored and read back");
    check_counters("counters restart at a core reset");
    read_register(RESETS, value);
    report(value == 0, $sformatf("RESETS %0d after a core reset", value));
    read_register(REFRESHES, value);
    refresh_count = refreshes_since_reset;
    report(value + 1 >= refresh_count && value <= refresh_count,
           $sformatf("REFRESHES %0d after a core reset, %0d refreshes at the pins since the mem reset", value, refresh_count));
    read_back_all("data stored before the core reset kept, cut writes excepted");

    // OSC RESET ALONE
    run_random(60);
    repeat (1000) @(posedge clk_core);
    rst_osc = 1;
    #($urandom_range(200, 900) * 1.0);
    rst_osc = 0;
    register_access(0, OUTAGES, 0, value, error);
    report(!error, "register read in the first core cycle after rst_osc answered");
    wait_idle();
    stop_random();
    repeat (3000) @(posedge clk_core);
    read_register(OUTAGES, value);
    read_register(LONGEST_GAP, gap);
    report(value == 0 && gap > 0 && gap <= 2 * REFRESH_INTERVAL * 8 / 40 + 4,
           $sformatf("after rst_osc alone OUTAGES %0d and LONGEST_GAP %0d osc cycles restart", value, gap));
    report(refresh_lost_pulses == 0, "refresh_lost never pulsed up to here");
    report(fresh_violations("read data") == 0 && fresh_violations("read error") == 0, "traffic over rst_osc exact");

    // REFRESH OUTAGE
    // Data is stored, mem is held in reset past 28 ms, and commands queue behind it.
    for (int i = 0; i < 4; i++) begin
      write_access = new_access(1, window_base + 128 * i, 100);
      write_access.scripted = 1;
      script[0].push_back(write_access);
    end
    wait_idle();
    wait_queue_empty();
    errors_before = read_errors_model;
    @(posedge clk_mem);
    #1.1;
    rst_mem = 1;
    stop_time = last_refresh_time;
    number_of_resets = 1;
    repeat (100) @(posedge clk_core);
    writes_held.push_back(new_access(1, window_base + 3000, 64));
    reads_held.push_back(new_access(0, window_base, 100));
    writes_held.push_back(new_access(1, window_base + 4000, 64));
    reads_held.push_back(new_access(0, window_base + 128, 100));
    script[0].push_back(writes_held[0]);
    script[0].push_back(reads_held[0]);
    script[0].push_back(writes_held[1]);
    foreach (reads_held[i]) reads_held[i].scripted = 1;
    foreach (writes_held[i]) writes_held[i].scripted = 1;
    while (!writes_held[1].entered) @(posedge clk_core);
    script[1].push_back(reads_held[1]);
    repeat (100) @(posedge clk_core);
    read_register(STATE, value);
    report(value[1] && !value[0] && value[13:8] == 4,
           $sformatf("STATE 0x%08h in a mem reset: in reset, not ready, 4 commands queued", value));
    while (refresh_lost_pulses == 0 && $realtime - stop_time < OUTAGE_LIMIT + 1ms) @(posedge clk_core);
    report(refresh_lost_pulses == 1 && refresh_lost_time - stop_time >= OUTAGE_LIMIT &&
           refresh_lost_time - stop_time <= OUTAGE_LIMIT + 10us,
           $sformatf("refresh_lost pulsed %0.4f ms after the last refresh", (refresh_lost_time - stop_time) / 1ms));
    after_ack = new_access(0, window_base + 256, 50);
    after_ack.scripted = 1;
    reads_held.push_back(new_access(0, window_base + 384, 30));
    reads_held[2].scripted = 1;
    script[1].push_back(reads_held[2]);
    repeat (200) @(posedge clk_core);
    @(negedge clk_mem);
    #1.0 rst_mem = 0;
    reads_at_pins = sdram_reads;
    wait_mem_ready();
    repeat (4000) @(posedge clk_core);
    read_register(STATE, value);
    report(value[2] && value[0], $sformatf("STATE 0x%08h after the restart: ready, reads held", value));
    report(sdram_reads == reads_at_pins && !reads_held[0].done && !reads_held[1].done && !reads_held[2].done,
           $sformatf("no read issued before the acknowledge (%0d READs at the pins)", sdram_reads - reads_at_pins));
    report(stored_word(window_base + 3000) == writes_held[0].data[0] && stored_word(window_base + 3063) == writes_held[0].data[63]
           && stored_word(window_base + 4000) != writes_held[1].data[0],
           "write ahead of the first held read carried out, write behind it held");
    reads_at_pins = sdram_reads;
    foreach (reads_held[i]) reads_held[i].must_fail = 1;
    register_access(1, CONTROL, 32'h1, value, error);
    report(!error, "outage acknowledged by a write of 1 to CONTROL");
    wait_idle();
    report(sdram_reads == reads_at_pins && reads_held[0].errored && reads_held[1].errored && reads_held[2].errored &&
           missed_failures == 0, "reads queued at the acknowledge end with error words and no READ at the pins");
    report(stored_word(window_base + 4063) == writes_held[1].data[63], "write behind the held reads carried out after the acknowledge");
    script[0].push_back(after_ack);
    wait_idle();
    report(after_ack.done && !after_ack.errored && fresh_violations("read data") == 0, "read queued after the acknowledge exact");
    read_register(STATE, value);
    report(value[2] == 0, $sformatf("STATE 0x%08h after the acknowledge, reads no longer held", value));
    read_register(OUTAGES, value);
    read_register(LONGEST_GAP, gap);
    report(value == 1 && gap * 40.0 >= longest_refresh_stop - 200 && gap >= 700000,
           $sformatf("OUTAGES %0d, LONGEST_GAP %0d osc cycles for a stop of %0.3f ms", value, gap, longest_refresh_stop / 1ms));
    read_register(READ_ERRORS, value);
    report(value == read_errors_model && read_errors_model - errors_before == 3,
           $sformatf("READ_ERRORS %0d, three reads failed by the acknowledge", value));
    repeat (2000) @(posedge clk_core);
    report(refresh_lost_pulses == 1, $sformatf("refresh_lost pulsed once in the whole run (%0d)", refresh_lost_pulses));

    // WRITE FETCHED AT THE EARLIEST CYCLE
    // The last buffer entry of an odd write is written a cycle after its last word. Each
    // write here is issued two cycles after its last data word and fetched two cycles
    // later, the earliest that the queue allows.
    begin
      int lone_words[5] = '{1, 3, 5, 63, 511};
      int timing_misses[2] = '{0, 0};
      int data_misses[2] = '{0, 0};
      int writes_run[2] = '{0, 0};
      int words, header_delay, fetch_delay, parity;
      bit data_exact;

      for (int pass = 0; pass < 4; pass++)
        for (int i = 0; i < 5; i++) begin
          words  = lone_words[i] + (pass >= 2 ? 1 : 0);
          parity = words % 2;
          lone_write(words, pass % 2, pass % 2 == 0, 24'h0A0000 + 1024 * (5 * pass + i) + 300,
                     header_delay, fetch_delay, data_exact);
          writes_run[parity]++;
          if (header_delay != 2 || fetch_delay != 2) timing_misses[parity]++;
          if (!data_exact) data_misses[parity]++;
        end
      for (int odd = 1; odd >= 0; odd--) begin
        string kind;
        kind = odd ? "odd" : "even";
        report(timing_misses[odd] == 0,
               $sformatf("%0d lone writes of %s word counts issued 2 core cycles after the last data word and fetched 2 cycles later (%0d not)",
                         writes_run[odd], kind, timing_misses[odd]));
        report(data_misses[odd] == 0,
               $sformatf("%0d lone writes of %s word counts exact in every crossing entry, at the SDRAM and read back by the other client (%0d not)",
                         writes_run[odd], kind, data_misses[odd]));
      end
    end

    // SUMMARY
    report(violation_count("core reset outputs") == 0, "every ready and valid low at each core edge in rst_core");
    report(violation_count("mem reset outputs") == 0, "COMMAND INHIBIT and DQ released at each mem edge in rst_mem");
    report_rule("power-up", $sformatf("power-up sequence after each of %0d mem resets", power_ups_done));
    report_rule("mode register", "mode register 0x030, CAS latency 3");
    report_rule("tRCD", "tRCD of 3 cycles");
    report_rule("tRP", "tRP of 3 cycles");
    report_rule("tRAS", "tRAS of 6 cycles");
    report_rule("tRC", "tRC of 8 cycles");
    report_rule("tWR", "tWR of 2 cycles");
    report_rule("tRFC", "tRFC of 9 cycles");
    report_rule("tMRD", "tMRD of 2 cycles");
    close_stretch();
    report_rule("refresh interval", $sformatf("REFRESH at most 976 cycles apart, 488 on average (longest %0d)", longest_refresh_gap));
    report_rule("retention", "every row restored within 64 ms");
    report_rule("protocol", "bank state: ACTIVE to idle banks, READ and WRITE to open rows, REFRESH with all banks idle");
    report_rule("bus contention", "no DQ contention between WRITE and returning read data");
    report_rule("dq_oe", "DQ driven exactly in WRITE cycles");
    report_rule("dqm", "DQM set only on masked write bytes");
    report_rule("register bus", "every register request answered once within 64 cycles, reads without error");
    report_rule("progress", "every wait ended");
    report(sdram_reads > 0 && sdram_writes > 0, $sformatf("%0d READs and %0d WRITEs at the pins", sdram_reads, sdram_writes));
    $display("DONE sdram_channel_tb at %0.3f ms", $realtime / 1ms);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #80ms;
    $display("FAIL sdram_channel: time limit reached");
    $finish;
  end
endmodule
