// SDR SDRAM of one channel, 4 banks of 8,192 rows of 512 32-bit words, with timing checks.
`timescale 1ps / 1ps
module sdram_model #(
  parameter int CHANNEL = 0,
  parameter longint T_CK    = 8000,
  parameter longint T_RCD   = 18000,
  parameter longint T_RP    = 18000,
  parameter longint T_RAS   = 42000,
  parameter longint T_RC    = 60000,
  parameter longint T_RRD   = 12000,
  parameter longint T_WR    = 15000,
  parameter longint T_RFC   = 66000,
  parameter longint T_MRD   = 16000,
  parameter longint T_AC    = 5400,
  parameter longint T_OH    = 2700,
  parameter longint T_REFI  = 7812500,    // 8,192 refreshes in 64 ms
  parameter int     REFRESH_POSTPONED = 8,
  parameter longint REFRESH_LATE = 7808000,  // the channel's own bound, two of its 3.904 us intervals
  parameter longint POWER_UP = 100000000  // stable clock before the first command
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  inout  wire  [31:0] dq
);

  import "DPI-C" function void tb_model_error(input string text, input longint time_ps);
  import "DPI-C" function longint tb_sdram_retention_ps();
  import "DPI-C" function longint tb_mem_reset_ps();
  import "DPI-C" function int tb_planted_sdram();
  import "DPI-C" function void tb_sdram_refresh(input int channel, input int count, input longint time_ps);

  // OUTPUT DRIVER
  logic [31:0] drive_data;
  logic        drive;
  longint      drive_until;

  assign dq = drive ? drive_data : 'z;

  initial begin
    drive = 1'b0;
    drive_data = '0;
    drive_until = 0;
  end

  // STATE
  logic [31:0] memory [int];
  logic        open [4];
  logic [12:0] open_row [4];
  longint      activated [4];
  longint      precharged [4];
  longint      write_done [4];
  longint      last_activate, last_refresh, last_mode, last_precharge_all;
  int          refreshes_since_precharge;
  int          refreshes = 0;  // since configuration, power-up ones included
  logic        mode_set, initialised, restart_seen;
  int          cas_latency, burst_length;
  logic        single_write;
  longint      retention;
  longint      errors;
  longint      rcd;  // tRCD, raised by a planted fault to show that the check fails
  longint      clock_enabled = -1;
  logic        cke_dropped = 1'b0;

  logic trace_commands;

  initial begin
    trace_commands = $test$plusargs("sdram_trace");
    for (int b = 0; b < 4; b++) begin
      open[b] = 1'b0;
      open_row[b] = '0;
      activated[b] = -1000000;
      precharged[b] = -1000000;
      write_done[b] = -1000000;
    end
    last_activate = -1000000;
    last_refresh = 0;
    last_mode = -1000000;
    last_precharge_all = -1;
    refreshes_since_precharge = 0;
    mode_set = 1'b0;
    initialised = 1'b0;
    restart_seen = 1'b0;
    cas_latency = 3;
    burst_length = 1;
    single_write = 1'b0;
    retention = 0;
    errors = 0;
    rcd = T_RCD;
    #1;
    retention = tb_sdram_retention_ps();
    rcd = tb_planted_sdram() ? T_RCD + T_CK * 2 : T_RCD;
  end

  function automatic void fail(input string what);
    errors++;
    if (errors <= 20) tb_model_error($sformatf("SDRAM %0d: %s", CHANNEL, what), $time);
  endfunction

  function automatic int address(input logic [1:0] bank, input logic [12:0] row, input int column);
    return {bank, row, 9'(column)};
  endfunction

  // Unwritten words read as a pattern of their address, so a read of the wrong place shows
  function automatic logic [31:0] stored(input int where);
    if (memory.exists(where)) return memory[where];
    return 32'hA5000000 ^ 32'(where);
  endfunction

  // READ DATA
  // Beat i of a read is driven from tAC after edge CL - 1 + i until tOH after edge CL + i.
  task automatic schedule_read(input int where, input int beats);
    longint start;
    for (int i = 0; i < beats; i++) begin
      start = $time;
      fork
        automatic int beat = i;
        automatic logic [31:0] value = stored(where + beat);
        automatic longint begin_at = start + (cas_latency - 1 + beat) * T_CK + T_AC - 500;
        automatic longint end_at = start + (cas_latency + beat) * T_CK + T_OH - 500;
        begin
          #(begin_at - $time);
          drive_data = value;
          drive = 1'b1;
          drive_until = end_at;
          #(end_at - $time);
          if (drive_until == end_at) drive = 1'b0;
        end
      join_none
    end
  endtask

  // REFRESH AND DECAY
  task automatic refresh_seen();
    longint gap;
    gap = $time - last_refresh;
    // A mem reset stops refresh by design, and the outage watch of the channel covers that case. The
    // controller drops CKE in its power-up, and the request may come a few microseconds before the reset.
    if (cke_dropped || tb_mem_reset_ps() + 10000000 > last_refresh) restart_seen = 1'b1;
    cke_dropped = 1'b0;
    if (initialised && !restart_seen && gap > (REFRESH_POSTPONED + 1) * T_REFI)
      fail($sformatf("%0d ns between refreshes, more than %0d postponed", gap / 1000, REFRESH_POSTPONED));
    else if (initialised && !restart_seen && gap > REFRESH_LATE + T_RFC)
      fail($sformatf("%0d ns between refreshes, more than one interval late", gap / 1000));
    if (retention > 0 && gap > retention && memory.num() > 0) begin
      foreach (memory[where]) memory[where] = ~memory[where];
      $display("%0t SDRAM %0d: %0d ns without refresh, contents decayed", $time, CHANNEL, gap / 1000);
    end
    last_refresh = $time;
    restart_seen = 1'b0;
  endtask

  // COMMANDS
  // The pins change on the rising mem edge and the inverted clock rises half a cycle later.
  // They are sampled 500 ps after that edge, inside the hold time, so the sample does not race
  // the I/O cell models that update in the same time step.
  logic [2:0] command;
  int         column, bank, write_beats_left, write_address;

  always @(posedge clk) begin
    #500;
    command = {ras_n, cas_n, we_n};
    bank = int'(ba);
    column = int'(a[8:0]);

    if (write_beats_left > 0 && !(cke && !cs_n && command inside {3'b100, 3'b101, 3'b010, 3'b110})) begin
      write_word(write_address, dq, dqm);
      write_address++;
      write_beats_left--;
    end

    // CKE is low only while the controller is held in reset, and no command is decoded then
    if (!cke) begin
      clock_enabled = -1;
      cke_dropped = 1'b1;
    end
    else if (clock_enabled < 0) clock_enabled = $time;

    if (cke && !cs_n && command != 3'b111) begin
      if (!mode_set && command != 3'b010 && command != 3'b001 && command != 3'b000)
        fail("command before the mode register is set");
      if (!mode_set && $time - clock_enabled < POWER_UP) fail("command during the power-up wait");
      if (last_mode >= 0 && $time - last_mode < T_MRD) fail("command within tMRD of a mode register set");
      unique case (command)
        3'b011: activate();
        3'b101: read_command();
        3'b100: write_command();
        3'b010: precharge();
        3'b001: refresh();
        3'b000: mode_register();
        3'b110: write_beats_left = 0;  // burst stop
        default: ;
      endcase
    end
  end

  task automatic write_word(input int where, input logic [31:0] value, input logic [3:0] mask);
    logic [31:0] word;
    word = stored(where);
    for (int i = 0; i < 4; i++)
      if (!mask[i]) word[8 * i +: 8] = value[8 * i +: 8];
    memory[where] = word;
  endtask

  task automatic activate();
    if (open[bank]) fail($sformatf("ACTIVE to bank %0d with row %0d open", bank, open_row[bank]));
    if ($time - precharged[bank] < T_RP) fail($sformatf("ACTIVE to bank %0d within tRP", bank));
    if ($time - activated[bank] < T_RC) fail($sformatf("ACTIVE to bank %0d within tRC", bank));
    if ($time - last_activate < T_RRD) fail("ACTIVE within tRRD of another bank");
    if ($time - last_refresh < T_RFC) fail("ACTIVE within tRFC of a refresh");
    open[bank] = 1'b1;
    open_row[bank] = a;
    activated[bank] = $time;
    last_activate = $time;
  endtask

  task automatic check_access(input string what);
    if (!open[bank]) fail($sformatf("%s to bank %0d with no row open", what, bank));
    if ($time - activated[bank] < rcd) fail($sformatf("%s to bank %0d within tRCD", what, bank));
  endtask

  task automatic auto_precharge(input longint at);
    if (a[10]) begin
      open[bank] = 1'b0;
      precharged[bank] = at;
    end
  endtask

  task automatic read_command();
    check_access("READ");
    if (trace_commands)
      $display("%t SDRAM %0d: READ bank %0d row %0d column %0d: %h", $time, CHANNEL, bank, open_row[bank], column,
               stored(address(2'(bank), open_row[bank], column)));
    schedule_read(address(2'(bank), open_row[bank], column), burst_length);
    auto_precharge($time + (burst_length - 1) * T_CK);
  endtask

  task automatic write_command();
    int beats;
    check_access("WRITE");
    if (drive && drive_until > $time) fail("WRITE while read data is still driven");
    beats = single_write ? 1 : burst_length;
    write_word(address(2'(bank), open_row[bank], column), dq, dqm);
    if (trace_commands)
      $display("%t SDRAM %0d: WRITE bank %0d row %0d column %0d: %h mask %b", $time, CHANNEL, bank, open_row[bank],
               column, dq, dqm);
    write_address = address(2'(bank), open_row[bank], column) + 1;
    write_beats_left = beats - 1;
    write_done[bank] = $time + (beats - 1) * T_CK;
    auto_precharge(write_done[bank] + T_WR);
  endtask

  task automatic precharge_bank(input int which);
    if (open[which] && $time - activated[which] < T_RAS) fail($sformatf("PRECHARGE of bank %0d within tRAS", which));
    if ($time - write_done[which] < T_WR) fail($sformatf("PRECHARGE of bank %0d within tWR", which));
    open[which] = 1'b0;
    precharged[which] = $time;
  endtask

  task automatic precharge();
    if (a[10]) begin
      for (int b = 0; b < 4; b++) precharge_bank(b);
      last_precharge_all = $time;
      refreshes_since_precharge = 0;
    end else begin
      precharge_bank(bank);
    end
  endtask

  task automatic refresh();
    for (int b = 0; b < 4; b++) begin
      if (open[b]) fail($sformatf("REFRESH with bank %0d open", b));
      if ($time - precharged[b] < T_RP) fail("REFRESH within tRP of a precharge");
    end
    if ($time - last_refresh < T_RFC) fail("REFRESH within tRFC of a refresh");
    refresh_seen();
    refreshes_since_precharge++;
    refreshes++;
    tb_sdram_refresh(CHANNEL, refreshes, $time);
  endtask

  task automatic mode_register();
    for (int b = 0; b < 4; b++)
      if (open[b]) fail("MODE REGISTER SET with a bank open");
    if (last_precharge_all < 0 || refreshes_since_precharge < 2)
      fail("MODE REGISTER SET without PRECHARGE ALL and two refreshes before it");
    if (a[2:0] == 3'd0) burst_length = 1;
    else if (a[2:0] == 3'd1) burst_length = 2;
    else if (a[2:0] == 3'd2) burst_length = 4;
    else if (a[2:0] == 3'd3) burst_length = 8;
    else fail($sformatf("burst length code %0d", a[2:0]));
    if (a[3]) fail("interleaved bursts are not used");
    if (!(a[6:4] inside {3'd2, 3'd3})) fail($sformatf("CAS latency code %0d", a[6:4]));
    cas_latency = int'(a[6:4]);
    single_write = a[9];
    mode_set = 1'b1;
    initialised = 1'b1;
    last_mode = $time;
    $display("%10.3f us  SDRAM %0d: mode register set, CAS latency %0d, burst length %0d", $realtime / 1.0e6,
             CHANNEL, cas_latency, burst_length);
  endtask

endmodule
