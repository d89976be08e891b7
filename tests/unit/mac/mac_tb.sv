// Frames, counters, clock loss and single-domain resets of one mac on its GMII and core sides.
`timescale 1ns/1fs

module mac_tb;
  import toe_pkg::*;

  localparam realtime CORE_HALF = 5.5555;
  localparam realtime TX_HALF = 4.0;
  localparam realtime RX_NOMINAL_HALF = 4.0;
  localparam logic [15:0] REG_BASE = 16'h1000;

  // REGISTER OFFSETS
  localparam logic [7:0] STATION_LOW    = 8'h00;
  localparam logic [7:0] STATION_HIGH   = 8'h04;
  localparam logic [7:0] STATUS         = 8'h08;
  localparam logic [7:0] RX_FRAMES      = 8'h20;
  localparam logic [7:0] RX_BYTES       = 8'h24;
  localparam logic [7:0] RX_DROPS       = 8'h28;
  localparam logic [7:0] RX_OVERFLOWS   = 8'h2C;
  localparam logic [7:0] RX_CODE_ERRORS = 8'h30;
  localparam logic [7:0] RX_RUNTS       = 8'h34;
  localparam logic [7:0] RX_OVERSIZE    = 8'h38;
  localparam logic [7:0] RX_FCS_ERRORS  = 8'h3C;
  localparam logic [7:0] TX_FRAMES      = 8'h40;
  localparam logic [7:0] TX_BYTES       = 8'h44;
  localparam logic [7:0] TX_DISCARDS    = 8'h48;

  // CLOCKS AND RESETS
  logic clk_core = 0;
  logic clk_tx = 0;
  logic clk_rx = 0;
  logic clk_osc = 0;
  logic rst_core = 1;
  logic rst_tx = 1;
  logic rst_rx = 1;

  realtime rx_half = RX_NOMINAL_HALF;
  bit      rx_running = 1;

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(TX_HALF) clk_tx = ~clk_tx;
  always #20 clk_osc = ~clk_osc;
  initial begin
    #1.3;
    forever begin
      #(rx_half);
      if (rx_running) clk_rx = ~clk_rx;
    end
  end

  // DUT
  logic       tx_valid = 0;
  logic       tx_ready;
  word_t      tx = '0;
  logic       rx_valid;
  logic       rx_ready = 1;
  word_t      rx;
  logic       rx_up;
  logic [47:0] station_mac;
  logic [7:0] gmii_txd;
  logic       gmii_tx_en;
  logic       gmii_tx_er;
  logic [7:0] gmii_rxd = 8'h00;
  logic       gmii_rx_dv = 0;
  logic       gmii_rx_er = 0;
  logic       reg_valid = 0;
  reg_req_t   reg_req = '0;
  logic       reg_rsp_valid;
  reg_rsp_t   reg_rsp;

  // The core and rx notices rise with their resets. The mem notice leads rst_tx by four osc
  // cycles, as clock_reset gives it, because the core side holds tx_ready low from the notice.
  logic       core_notice, mem_notice = 1, rx_notice;

  assign core_notice = rst_core;
  assign rx_notice   = rst_rx;

  mac #(.PORT(0)) dut (.*);

  // FRAME HELPERS
  typedef byte unsigned bytes_t[$];

  function automatic logic [31:0] crc_of(input bytes_t data);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (data[i]) begin
      crc = crc ^ {24'h0, data[i]};
      for (int b = 0; b < 8; b++) crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  function automatic bytes_t with_fcs(input bytes_t data);
    bytes_t result;
    logic [31:0] fcs;
    result = data;
    fcs = crc_of(data);
    for (int i = 0; i < 4; i++) result.push_back(fcs[8 * i +: 8]);
    return result;
  endfunction

  // Every frame carries its number in bytes 12 to 15, so a frame out of place is found at once
  function automatic bytes_t random_frame(input int length, input int number);
    bytes_t data;
    for (int i = 0; i < length; i++) data.push_back(8'($urandom));
    if (length >= 16) begin
      data[12] = 8'h88;
      data[13] = 8'hB5;
      data[14] = 8'(number >> 8);
      data[15] = 8'(number);
    end
    return data;
  endfunction

  function automatic string show(input bytes_t data, input int first, input int count);
    string text;
    text = "";
    for (int i = first; i < first + count && i < data.size(); i++) text = {text, $sformatf("%02x", data[i])};
    return text;
  endfunction

  // CHECK REPORTS
  task automatic report(input bit ok, input string text);
    $display("%s mac: %s", ok ? "PASS" : "FAIL", text);
  endtask

  int rx_errors_before = 0;

  function automatic int new_rx_errors();
    int count;
    count = rx_frame_errors - rx_errors_before;
    rx_errors_before = rx_frame_errors;
    return count;
  endfunction

  // ===================================================================================
  // TRANSMIT, CORE SIDE
  // ===================================================================================
  class TxJob;
    bytes_t data;
    bit     error;
    bit     doomed;   // caught by a reset, must not reach the wire
  endclass

  TxJob    tx_jobs[$];
  TxJob    tx_expected[$];
  TxJob    tx_current;
  bit      tx_busy = 0;   // stands in for a null test of tx_current, which Verilator misreads after a delay
  int      tx_word_index = 0;
  int      tx_model_frames = 0;
  int      tx_model_bytes = 0;
  int      tx_model_discards = 0;
  int      tx_ready_reset_errors = 0;
  bit      tx_first_cycle_pending = 0;
  int      tx_first_cycle_errors = 0;
  int      tx_allow_frames = 0;   // a frame cut on the wire may or may not be counted
  int      tx_allow_bytes = 0;
  int      tx_allow_discards = 0;

  function automatic word_t tx_word_of(input TxJob job, input int index);
    word_t word;
    int words;
    words = (job.data.size() + 3) / 4;
    word = '0;
    for (int b = 0; b < 4; b++)
      if (4 * index + b < job.data.size()) word.data[31 - 8 * b -: 8] = job.data[4 * index + b];
    word.last = (index == words - 1);
    word.empty = word.last ? 2'((4 - job.data.size() % 4) % 4) : 2'd0;
    word.error = word.last && job.error;
    return word;
  endfunction

  always @(posedge clk_core) begin
    bit accepted;
    accepted = tx_valid && tx_ready;
    if ((rst_core || rst_tx) && tx_ready) tx_ready_reset_errors++;
    if (tx_first_cycle_pending) begin
      if (!tx_valid) tx_first_cycle_errors++;
      tx_first_cycle_pending = 0;
    end
    if (accepted) begin
      if (rst_core || rst_tx) tx_current.doomed = 1;
      if (tx.last) begin
        if (!tx_current.doomed) begin
          if (tx_current.error || tx_current.data.size() > 1520) tx_model_discards++;
          else tx_expected.push_back(tx_current);
        end
        tx_busy = 0;
        tx_word_index = 0;
      end else begin
        tx_word_index++;
      end
    end

    // The source of the stream shares rst_core and drops its frame
    if (rst_core) begin
      tx_busy = 0;
      tx_word_index = 0;
    end

    #0.5;
    if (!tx_busy && tx_jobs.size() > 0 && !rst_core) begin
      tx_current = tx_jobs.pop_front();
      tx_busy = 1;
    end
    tx_valid = tx_busy;
    if (tx_busy) tx = tx_word_of(tx_current, tx_word_index);
  end

  task automatic send_tx(input bytes_t data, input bit error = 0);
    TxJob job;
    job = new();
    job.data = data;
    job.error = error;
    job.doomed = 0;
    tx_jobs.push_back(job);
  endtask

  task automatic wait_tx_idle();
    while (tx_jobs.size() > 0 || tx_busy || tx_expected.size() > 0 || tx_burst_active)
      @(posedge clk_core);
    repeat (40) @(posedge clk_tx);
  endtask

  // ===================================================================================
  // TRANSMIT, WIRE SIDE
  // ===================================================================================
  bytes_t  tx_burst;
  bit      tx_burst_active = 0;
  bit      tx_burst_cut_allowed = 0;
  TxJob    tx_cut_candidate;
  int      tx_gap = 1000;
  int      tx_bursts = 0;
  int      tx_preamble_errors = 0;
  int      tx_data_errors = 0;
  int      tx_fcs_errors = 0;
  int      tx_gap_errors = 0;
  int      tx_er_errors = 0;
  int      tx_stale_errors = 0;
  int      tx_cut_bursts = 0;
  bit      tx_line_rate = 0;
  int      tx_line_rate_gaps = 0;
  int      tx_line_rate_errors = 0;
  int      tx_short_frames = 0;

  function automatic bytes_t padded(input bytes_t data);
    bytes_t result;
    result = data;
    while (result.size() < 60) result.push_back(8'h00);
    return result;
  endfunction

  task automatic check_tx_burst();
    TxJob   job;
    bytes_t expected;
    bytes_t body;
    bit     prefix_ok;

    if (tx_burst_cut_allowed) begin
      tx_cut_bursts++;
      tx_burst_cut_allowed = 0;
      if (tx_cut_candidate == null) return;
      expected = {8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hD5};
      body = with_fcs(padded(tx_cut_candidate.data));
      foreach (body[i]) expected.push_back(body[i]);
      prefix_ok = tx_burst.size() <= expected.size();
      foreach (tx_burst[i]) if (i < expected.size() && tx_burst[i] != expected[i]) prefix_ok = 0;
      if (!prefix_ok) begin
        $display("  %0t: burst cut by a reset is not a prefix of its frame", $realtime);
        tx_data_errors++;
      end
      return;
    end

    for (int i = 0; i < 7; i++) if (tx_burst.size() <= i || tx_burst[i] != 8'h55) tx_preamble_errors++;
    if (tx_burst.size() < 8 || tx_burst[7] != 8'hD5) tx_preamble_errors++;
    body = tx_burst[8:$];

    if (tx_expected.size() == 0) begin
      $display("  %0t: burst of %0d bytes with no frame sent", $realtime, tx_burst.size());
      tx_stale_errors++;
      return;
    end
    job = tx_expected.pop_front();
    expected = padded(job.data);
    if (body.size() != expected.size() + 4) begin
      $display("  %0t: burst carries %0d bytes, frame of %0d bytes expected %0d (%s)", $realtime,
               body.size(), job.data.size(), expected.size() + 4, show(body, 12, 4));
      tx_data_errors++;
      return;
    end
    for (int i = 0; i < expected.size(); i++)
      if (body[i] != expected[i]) begin
        if (tx_data_errors < 4)
          $display("  %0t: byte %0d is %02x, expected %02x (burst %s, frame %s of %0d bytes)", $realtime, i,
                   body[i], expected[i], show(body, 0, 16), show(expected, 0, 16), job.data.size());
        tx_data_errors++;
        return;
      end
    if (body[expected.size():$] != with_fcs(expected)[expected.size():$]) begin
      $display("  %0t: FCS %s, expected %s", $realtime, show(body, expected.size(), 4),
               show(with_fcs(expected), expected.size(), 4));
      tx_fcs_errors++;
    end
    if (job.data.size() < 60) tx_short_frames++;
    tx_model_frames++;
    tx_model_bytes += job.data.size();
  endtask

  always @(posedge clk_tx) begin
    if (gmii_tx_er) tx_er_errors++;
    if (gmii_tx_en) begin
      if (!tx_burst_active) begin
        if (tx_gap < 12) begin
          $display("  %0t: gap of %0d byte times", $realtime, tx_gap);
          tx_gap_errors++;
        end
        if (tx_line_rate && tx_gap < 1000) begin
          tx_line_rate_gaps++;
          if (tx_gap != 12) tx_line_rate_errors++;
        end
        tx_burst_active = 1;
        tx_burst.delete();
        tx_bursts++;
      end
      tx_burst.push_back(gmii_txd);
    end else if (tx_burst_active) begin
      tx_burst_active = 0;
      check_tx_burst();
      tx_gap = 1;
    end else if (tx_gap < 1000) begin
      tx_gap++;
    end
  end

  // ===================================================================================
  // RECEIVE, WIRE SIDE
  // ===================================================================================
  typedef enum int {
    NATURAL_GOOD,
    NATURAL_FCS,
    NATURAL_CODE,
    NATURAL_RUNT,
    NATURAL_OVERSIZE,
    NATURAL_NONE   // no SFD, or no data byte
  } natural_e;

  class RxFrame;
    bytes_t   expected;   // what the core must see
    bit       error;
    natural_e natural;
    int       data_bytes;
    bit       expect_nothing;
    bit       may_drop;   // receive FIFO full
    bit       may_vanish; // clock loss or reset
  endclass

  RxFrame rx_expected[$];
  RxFrame rx_current;
  bit     rx_sending = 0;
  bit     rx_overflow_phase = 0;
  bit     rx_disturbed = 0;
  int     rx_gap = 12;

  // Drive data at the falling edge so that it is stable around the rising edge
  task automatic drive_rx(input bytes_t symbols, input int error_at = -1);
    foreach (symbols[i]) begin
      @(negedge clk_rx);
      gmii_rx_dv = 1;
      gmii_rxd = symbols[i];
      gmii_rx_er = (i == error_at);
    end
    @(negedge clk_rx);
    gmii_rx_dv = 0;
    gmii_rx_er = 0;
    gmii_rxd = 8'h00;
    repeat (rx_gap - 1) @(negedge clk_rx);
  endtask

  task automatic send_rx(input bytes_t data, input natural_e kind, input int preamble = 7);
    RxFrame frame;
    bytes_t symbols;
    bytes_t body;
    int     error_at;

    frame = new();
    frame.natural = kind;
    frame.may_drop = rx_overflow_phase;
    frame.may_vanish = rx_disturbed;
    body = with_fcs(data);
    error_at = -1;
    case (kind)
      NATURAL_FCS: body[body.size() - 1] ^= 8'h01;
      NATURAL_CODE: error_at = preamble + 1 + $urandom_range(body.size() - 1);
      default: ;
    endcase
    for (int i = 0; i < preamble; i++) symbols.push_back(8'h55);
    symbols.push_back(8'hD5);
    foreach (body[i]) symbols.push_back(body[i]);

    frame.data_bytes = data.size();
    frame.expected = data;
    if (kind == NATURAL_OVERSIZE) frame.expected = data[0:1517];
    frame.error = (kind != NATURAL_GOOD);
    frame.expect_nothing = (data.size() == 0);

    rx_current = frame;
    rx_sending = 1;
    rx_expected.push_back(frame);
    drive_rx(symbols, error_at);
    rx_sending = 0;
  endtask

  task automatic send_rx_noise(input bytes_t symbols);
    RxFrame frame;
    frame = new();
    frame.natural = NATURAL_NONE;
    frame.expect_nothing = 1;
    frame.may_drop = 0;
    frame.may_vanish = rx_disturbed;
    frame.data_bytes = 0;
    rx_expected.push_back(frame);
    drive_rx(symbols);
  endtask

  // ===================================================================================
  // RECEIVE, CORE SIDE
  // ===================================================================================
  bytes_t rx_collected;
  int     rx_ready_percent = 100;
  int     rx_valid_reset_errors = 0;
  int     rx_word_errors = 0;
  int     rx_frame_errors = 0;
  int     rx_frames_seen = 0;
  int     rx_seen_drops = 0;
  int     rx_seen_cuts = 0;
  int     rx_seen_vanished = 0;
  int     model_rx[8];   // indexed by register offset 0x20 to 0x3C

  function automatic int counter_index(input logic [7:0] offset);
    return (offset - 8'h20) / 4;
  endfunction

  function automatic void count_natural(input RxFrame frame);
    case (frame.natural)
      NATURAL_GOOD: begin
        model_rx[counter_index(RX_FRAMES)]++;
        model_rx[counter_index(RX_BYTES)] += frame.data_bytes;
      end
      NATURAL_FCS: model_rx[counter_index(RX_FCS_ERRORS)]++;
      NATURAL_CODE: model_rx[counter_index(RX_CODE_ERRORS)]++;
      NATURAL_RUNT: model_rx[counter_index(RX_RUNTS)]++;
      NATURAL_OVERSIZE: model_rx[counter_index(RX_OVERSIZE)]++;
      default: ;
    endcase
  endfunction

  function automatic bit is_cut(input bytes_t got, input bit error, input RxFrame frame);
    if (!error || got.size() < 4 || got.size() % 4 != 0) return 0;
    for (int i = got.size() - 4; i < got.size(); i++) if (got[i] != 0) return 0;
    if (got.size() - 4 > frame.expected.size()) return 0;
    for (int i = 0; i < got.size() - 4; i++) if (got[i] != frame.expected[i]) return 0;
    return 1;
  endfunction

  // Skip frames that may be lost, then the next frame must be the one received
  function automatic void match_rx(input bytes_t got, input bit error);
    RxFrame frame;
    rx_frames_seen++;
    while (rx_expected.size() > 0) begin
      frame = rx_expected[0];
      if (frame.expect_nothing) begin
        if (!frame.may_vanish) count_natural(frame);
        void'(rx_expected.pop_front());
        continue;
      end
      if (got == frame.expected && error == frame.error) begin
        count_natural(frame);
        void'(rx_expected.pop_front());
        return;
      end
      if ((frame.may_drop || frame.may_vanish) && is_cut(got, error, frame)) begin
        if (frame.may_vanish) rx_seen_vanished++;
        else begin
          rx_seen_cuts++;
          model_rx[counter_index(RX_OVERFLOWS)]++;
        end
        void'(rx_expected.pop_front());
        return;
      end
      if (frame.may_vanish) begin
        rx_seen_vanished++;
        void'(rx_expected.pop_front());
        continue;
      end
      if (frame.may_drop) begin
        rx_seen_drops++;
        model_rx[counter_index(RX_DROPS)]++;
        void'(rx_expected.pop_front());
        continue;
      end
      if (rx_frame_errors < 6)
        $display("  %0t: received %0d bytes error %b (%s), expected %0d bytes error %b (%s)", $realtime,
                 got.size(), error, show(got, 12, 4), frame.expected.size(), frame.error,
                 show(frame.expected, 12, 4));
      rx_frame_errors++;
      void'(rx_expected.pop_front());
      return;
    end
    $display("  %0t: received %0d bytes with no frame sent", $realtime, got.size());
    rx_frame_errors++;
  endfunction

  // Frames left over once the wire is quiet must all be losable ones
  task automatic settle_rx();
    RxFrame frame;
    repeat (300) @(posedge clk_core);
    while (rx_expected.size() > 0) begin
      frame = rx_expected.pop_front();
      if (frame.may_vanish) begin
        rx_seen_vanished++;
      end else if (frame.expect_nothing) begin
        count_natural(frame);
      end else if (frame.may_drop) begin
        rx_seen_drops++;
        model_rx[counter_index(RX_DROPS)]++;
      end else begin
        $display("  %0t: frame of %0d bytes (%s) never received", $realtime, frame.expected.size(),
                 show(frame.expected, 12, 4));
        rx_frame_errors++;
      end
    end
  endtask

  // A few cycles are allowed for rst_rx and the fall of rx_up to reach the core side
  int rx_held_cycles = 0;
  int rx_held_errors = 0;

  always @(posedge clk_core) begin
    rx_held_cycles = (rst_rx || !rx_up) ? rx_held_cycles + 1 : 0;
    if (rx_held_cycles > 4 && !rst_core && rx_valid && !(rx.data == 0 && rx.empty == 0 && rx.last && rx.error))
      rx_held_errors++;
    if (rst_core) begin
      if (rx_valid) rx_valid_reset_errors++;
      rx_collected.delete();
    end else if (rx_valid && rx_ready) begin
      if (!rx.last && rx.empty != 0) begin
        if (rx_word_errors < 4) $display("  %0t: word %h with empty %0d and no last", $realtime, rx.data, rx.empty);
        rx_word_errors++;
      end
      for (int b = 0; b < 4 - (rx.last ? int'(rx.empty) : 0); b++) rx_collected.push_back(rx.data[31 - 8 * b -: 8]);
      if (rx.last) begin
        match_rx(rx_collected, rx.error);
        rx_collected.delete();
      end
    end
    #0.5;
    rx_ready = ($urandom_range(99) < rx_ready_percent);
  end

  // ===================================================================================
  // REGISTERS
  // ===================================================================================
  int reg_timing_errors = 0;

  task automatic reg_access(input bit write, input logic [7:0] offset, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    @(posedge clk_core);
    #0.5;
    reg_valid = 1;
    reg_req.write = write;
    reg_req.addr = REG_BASE | 16'(offset);
    reg_req.wdata = wdata;
    @(posedge clk_core);
    #0.5;
    reg_valid = 0;
    @(posedge clk_core);
    if (!reg_rsp_valid) reg_timing_errors++;
    rdata = reg_rsp.rdata;
    error = reg_rsp.error;
  endtask

  task automatic reg_read(input logic [7:0] offset, output logic [31:0] value);
    logic error;
    reg_access(0, offset, 0, value, error);
    if (error) reg_timing_errors++;
  endtask

  logic reg_valid_before = 0;

  always @(posedge clk_core) begin
    if (reg_rsp_valid && !reg_valid_before) reg_timing_errors++;
    reg_valid_before = reg_valid;
  end

  // Counters are read after the snapshots have settled
  task automatic check_counters(input string when);
    logic [31:0] value;
    int mismatches;
    mismatches = 0;
    repeat (200) @(posedge clk_core);
    for (int i = 0; i < 8; i++) begin
      reg_read(8'(8'h20 + 4 * i), value);
      if (value != 32'(model_rx[i])) begin
        $display("  %s: counter 0x%02x reads %0d, expected %0d", when, 8'h20 + 4 * i, value, model_rx[i]);
        mismatches++;
      end
    end
    reg_read(TX_FRAMES, value);
    if (value != 32'(tx_model_frames) && value != 32'(tx_model_frames + tx_allow_frames)) begin
      $display("  %s: TX_FRAMES reads %0d, expected %0d", when, value, tx_model_frames);
      mismatches++;
    end
    reg_read(TX_BYTES, value);
    if (value != 32'(tx_model_bytes) && value != 32'(tx_model_bytes + tx_allow_bytes)) begin
      $display("  %s: TX_BYTES reads %0d, expected %0d", when, value, tx_model_bytes);
      mismatches++;
    end
    reg_read(TX_DISCARDS, value);
    if (value != 32'(tx_model_discards) && value != 32'(tx_model_discards + tx_allow_discards)) begin
      $display("  %s: TX_DISCARDS reads %0d, expected %0d", when, value, tx_model_discards);
      mismatches++;
    end
    report(mismatches == 0, $sformatf("all eleven counters match the model %s (%0d mismatches)", when, mismatches));
    tx_allow_frames = 0;
    tx_allow_bytes = 0;
    tx_allow_discards = 0;
  endtask

  // ===================================================================================
  // RECEIVE CLOCK WATCH
  // ===================================================================================
  // WATCHDOG SILENCE
  // Core cycles without a heartbeat edge at the synchronizer output, read from the hierarchy
  int   quiet_cycles = 0;
  int   quiet_at_fall = -1;
  logic up_sampled = 0;

  always @(posedge clk_core) begin
    if (dut.heartbeat_sync != dut.heartbeat_last) quiet_cycles = 0;
    else quiet_cycles++;
    if (up_sampled && !rx_up) quiet_at_fall = quiet_cycles;
    up_sampled = rx_up;
  end

  realtime rx_up_fell = 0;
  realtime rx_up_rose = 0;

  logic rx_up_before = 0;

  always @(posedge clk_core) begin
    if (rx_up_before && !rx_up) rx_up_fell = $realtime;
    if (!rx_up_before && rx_up) rx_up_rose = $realtime;
    rx_up_before = rx_up;
  end

  task automatic wait_rx_up();
    while (!rx_up) @(posedge clk_core);
    repeat (20) @(posedge clk_rx);
  endtask

  // Frames in flight or queued when a disturbance starts may be lost or cut
  task automatic disturb_rx();
    rx_disturbed = 1;
    foreach (rx_expected[i]) rx_expected[i].may_vanish = 1;
    if (rx_sending) rx_current.may_vanish = 1;
  endtask

  task automatic disturb_tx();
    foreach (tx_expected[i]) tx_expected[i].doomed = 1;
    tx_cut_candidate = tx_expected.size() > 0 ? tx_expected[0] : null;
    tx_burst_cut_allowed = tx_burst_active;
    if (tx_burst_active && tx_cut_candidate != null) begin
      tx_allow_frames = 1;
      tx_allow_bytes = tx_cut_candidate.data.size();
    end
    tx_expected.delete();
    if (tx_busy && tx_word_index > 0) tx_current.doomed = 1;
  endtask

  // ===================================================================================
  // TEST SEQUENCE
  // ===================================================================================
  int number = 1;

  task automatic rx_random_traffic(input int frames, input bit with_errors);
    natural_e kind;
    int       length;
    for (int i = 0; i < frames; i++) begin
      kind = NATURAL_GOOD;
      length = 60 + $urandom_range(1454);
      if (with_errors)
        case ($urandom_range(9))
          0: kind = NATURAL_FCS;
          1: kind = NATURAL_CODE;
          2: begin
            kind = NATURAL_RUNT;
            length = 16 + $urandom_range(43);
          end
          default: ;
        endcase
      send_rx(random_frame(length, number++), kind, $urandom_range(7));
    end
  endtask

  task automatic tx_random_traffic(input int frames);
    for (int i = 0; i < frames; i++)
      case ($urandom_range(9))
        0: send_tx(random_frame(16 + $urandom_range(43), number++));
        1: send_tx(random_frame(60 + $urandom_range(1454), number++), 1);
        default: send_tx(random_frame(60 + $urandom_range(1454), number++));
      endcase
  endtask

  logic [31:0] value;
  logic        error;
  int          errors;
  realtime     stop_time;

  initial begin
    // RESET AND QUALIFY
    repeat (5) @(posedge clk_tx);
    #1 rst_tx = 0;
    mem_notice = 0;
    repeat (5) @(posedge clk_rx);
    #1 rst_rx = 0;
    repeat (5) @(posedge clk_core);
    #1 rst_core = 0;
    #1;
    report(rx_up === 1'b0, "rx_up low after reset before RXC qualifies");
    wait (rx_up === 1'b1);
    @(posedge clk_core);
    #1;
    report(rx_up_rose > 1024 * 2 * CORE_HALF && rx_up_rose < 1100 * 2 * CORE_HALF,
           $sformatf("rx_up rises %.2f us after the core reset (1,024 core cycles)", rx_up_rose / 1000.0));
    wait_rx_up();

    // REGISTER MAP
    errors = 0;
    reg_access(1, STATION_LOW, 32'h2233_4455, value, error);
    errors += error;
    reg_access(1, STATION_HIGH, 32'hABCD_0211, value, error);
    errors += error;
    reg_access(0, STATION_LOW, 0, value, error);
    errors += (value != 32'h2233_4455 || error);
    reg_access(0, STATION_HIGH, 0, value, error);
    errors += (value[15:0] != 16'h0211 || error);
    errors += (station_mac !== 48'h0211_2233_4455);
    reg_access(0, STATUS, 0, value, error);
    errors += (value[0] !== 1'b1 || error);
    report(errors == 0, $sformatf("station address written and read back, STATUS shows rx_up (%0d mismatches)", errors));
    errors = 0;
    reg_access(0, 8'h0C, 0, value, error);
    errors += !error;
    reg_access(0, 8'h4C, 0, value, error);
    errors += !error;
    reg_access(1, RX_FRAMES, 32'h1234, value, error);
    errors += !error;
    reg_access(1, STATUS, 32'h1, value, error);
    errors += !error;
    report(errors == 0, $sformatf("unknown offsets and writes to read-only registers answered with error (%0d missing)", errors));

    // MIXED TRAFFIC ON A FAST RXC
    rx_half = RX_NOMINAL_HALF * (1.0 - 100e-6);
    rx_ready_percent = 70;
    fork
      tx_random_traffic(40);
      begin
        rx_random_traffic(40, 1);
        send_rx(random_frame(1518, number++), NATURAL_GOOD);
        send_rx(random_frame(1519, number++), NATURAL_OVERSIZE);
        send_rx(random_frame(1700, number++), NATURAL_OVERSIZE);
        send_rx(random_frame(59, number++), NATURAL_RUNT);
        send_rx(random_frame(60, number++), NATURAL_GOOD, 0);
        send_rx(random_frame(3, number++), NATURAL_RUNT);
        send_rx(random_frame(0, 0), NATURAL_RUNT);
        send_rx_noise({8'h55, 8'h55, 8'h12, 8'h55, 8'hD5, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06,
                       8'h07, 8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E, 8'h0F, 8'h10});
        send_rx(random_frame(100, number++), NATURAL_GOOD, 1);
      end
    join
    send_tx(random_frame(1, number++));
    send_tx(random_frame(14, number++));
    send_tx(random_frame(59, number++));
    send_tx(random_frame(60, number++));
    send_tx(random_frame(61, number++));
    send_tx(random_frame(1600, number++));
    send_tx(random_frame(1520, number++));
    send_tx(random_frame(100, number++));
    wait_tx_idle();
    settle_rx();
    errors = new_rx_errors();
    report(errors == 0, $sformatf("good, FCS, code, runt and oversize frames at +100 ppm with rx_ready stalls (%0d wrong)",
                                  errors));
    report(tx_short_frames >= 3, $sformatf("%0d frames shorter than 60 bytes sent padded", tx_short_frames));
    check_counters("after mixed traffic at +100 ppm");

    // RXC DRIFT AND LINE RATE
    rx_ready_percent = 100;
    foreach (drift_ppm[k]) begin
      rx_half = RX_NOMINAL_HALF / (1.0 + drift_ppm[k] * 1e-6);
      rx_random_traffic(8, 0);
      for (int i = 0; i < 30; i++) send_rx(random_frame(60, number++), NATURAL_GOOD);
    end
    for (int i = 0; i < 400; i++) begin
      rx_half = RX_NOMINAL_HALF * (1.0 + 300e-6 * $sin(i * 0.05));
      send_rx(random_frame(60, number++), NATURAL_GOOD);
    end
    rx_half = RX_NOMINAL_HALF;
    settle_rx();
    errors = new_rx_errors();
    report(errors == 0 && rx_seen_drops == 0,
           $sformatf("back-to-back minimum frames received on RXC offsets of -5,000 to +5,000 ppm and a swept offset (%0d errors, %0d drops)",
                     errors, rx_seen_drops));

    tx_line_rate = 1;
    for (int i = 0; i < 40; i++) send_tx(random_frame(60, number++));
    for (int i = 0; i < 5; i++) send_tx(random_frame(1514, number++));
    wait_tx_idle();
    tx_line_rate = 0;
    report(tx_line_rate_errors == 0 && tx_line_rate_gaps >= 40,
           $sformatf("back-to-back transmit at line rate, every gap exactly 12 byte times (%0d of %0d gaps not 12)",
                     tx_line_rate_errors, tx_line_rate_gaps));
    check_counters("after the drift and line-rate runs");

    // RECEIVE FIFO OVERFLOW
    rx_ready_percent = 0;
    repeat (10) @(posedge clk_core);
    rx_overflow_phase = 1;
    for (int i = 0; i < 8; i++) send_rx(random_frame(600, number++), NATURAL_GOOD);
    rx_overflow_phase = 0;
    rx_ready_percent = 100;
    #2000;
    for (int i = 0; i < 4; i++) send_rx(random_frame(200, number++), NATURAL_GOOD);
    settle_rx();
    errors = new_rx_errors();
    report(errors == 0 && rx_seen_cuts >= 1 && rx_seen_drops >= 1,
           $sformatf("receive FIFO full, %0d frame cut and %0d dropped, the frames after it whole", rx_seen_cuts,
                     rx_seen_drops));
    check_counters("after the overflow");

    // RXC STOPPED IN A FRAME
    fork
      send_rx(random_frame(1200, number++), NATURAL_GOOD);
      begin
        repeat (400) @(posedge clk_rx);
        disturb_rx();
        stop_time = $realtime;
        rx_running = 0;
        #3000;
        rx_running = 1;
      end
    join
    report(rx_up_fell > stop_time && rx_up_fell - stop_time < 500,
           $sformatf("rx_up falls %.0f ns after RXC stops", rx_up_fell - stop_time));
    // The note's 32 silent cycles, plus the rx_down register and the edge that samples it
    report(quiet_at_fall == 32 + 2,
           $sformatf("rx_up falls after %0d core cycles without a heartbeat edge (32 + 2)", quiet_at_fall));
    send_rx(random_frame(300, number++), NATURAL_GOOD);
    wait (rx_up === 1'b1);
    @(posedge clk_core);
    #1;
    report(rx_up_rose - (stop_time + 3000) > 1024 * 2 * CORE_HALF &&
           rx_up_rose - (stop_time + 3000) < 1100 * 2 * CORE_HALF,
           $sformatf("rx_up rises %.2f us after RXC returns", (rx_up_rose - stop_time - 3000) / 1000.0));
    wait_rx_up();
    rx_disturbed = 0;
    for (int i = 0; i < 5; i++) send_rx(random_frame(64 + 100 * i, number++), NATURAL_GOOD);
    settle_rx();
    errors = new_rx_errors();
    report(errors == 0, $sformatf("partial frame discarded, frames after RXC returns whole (%0d errors)", errors));
    check_counters("after RXC loss, counters kept");

    // TRANSMIT RESET WITH A FRAME ON THE WIRE
    send_tx(random_frame(1000, number++));
    send_tx(random_frame(300, number++));
    while (!gmii_tx_en) @(posedge clk_tx);
    repeat (200) @(posedge clk_tx);
    #1;
    mem_notice = 1;
    repeat (4) @(posedge clk_osc);
    #1;
    disturb_tx();
    rst_tx = 1;
    repeat (20) @(posedge clk_tx);
    #1 rst_tx = 0;
    mem_notice = 0;
    tx_model_frames = 0;
    tx_model_bytes = 0;
    tx_model_discards = 0;
    send_tx(random_frame(80, number++));
    @(posedge clk_core);
    tx_first_cycle_pending = 1;
    send_tx(random_frame(90, number++));
    wait_tx_idle();
    report(tx_cut_bursts == 1, $sformatf("burst on the wire cut short by rst_tx (%0d cut)", tx_cut_bursts));
    check_counters("after rst_tx, transmit counters cleared");

    // TRANSMIT RESET WHILE THE CORE WRITES A FRAME
    send_tx(random_frame(1400, number++));
    while (tx_word_index < 100) @(posedge clk_core);
    #1;
    mem_notice = 1;
    repeat (4) @(posedge clk_osc);
    #1;
    disturb_tx();
    rst_tx = 1;
    repeat (20) @(posedge clk_tx);
    #1 rst_tx = 0;
    mem_notice = 0;
    tx_model_frames = 0;
    tx_model_bytes = 0;
    tx_model_discards = 0;
    tx_allow_discards = 1;
    send_tx(random_frame(70, number++));
    wait_tx_idle();
    check_counters("after rst_tx during a core write, that frame discarded");

    // SHORT RECEIVE RESET, FRAME FROM THE FIRST CYCLE AFTER
    rx_gap = 1;
    fork
      send_rx(random_frame(800, number++), NATURAL_GOOD);
      begin
        repeat (790) @(posedge clk_rx);
        disturb_rx();
        @(negedge clk_rx);
        rst_rx = 1;
        wait (!rx_sending);
      end
    join
    rx_disturbed = 0;
    model_rx = '{default: 0};
    fork
      begin
        @(negedge clk_rx);
        rst_rx = 0;
      end
      send_rx(random_frame(120, number++), NATURAL_GOOD);
    join
    rx_gap = 12;
    settle_rx();
    report(rx_up === 1'b1, "rx_up stays high over a short rst_rx");
    errors = new_rx_errors();
    report(errors == 0, "frame starting in the first RXC cycle after rst_rx received whole");

    // LONG RECEIVE RESET
    fork
      send_rx(random_frame(800, number++), NATURAL_GOOD);
      begin
        repeat (300) @(posedge clk_rx);
        disturb_rx();
        @(negedge clk_rx);
        rst_rx = 1;
        #2000;
        @(negedge clk_rx);
        rst_rx = 0;
      end
    join
    report(rx_up === 1'b0, "rx_up low after a 2 us rst_rx");
    model_rx = '{default: 0};
    wait_rx_up();
    rx_disturbed = 0;
    for (int i = 0; i < 4; i++) send_rx(random_frame(64 + 200 * i, number++), NATURAL_GOOD);
    settle_rx();
    errors = new_rx_errors();
    report(errors == 0, $sformatf("frames after rst_rx whole (%0d errors)", errors));
    check_counters("after rst_rx, receive counters cleared");

    // CORE RESET IN MID-TRAFFIC
    send_tx(random_frame(1200, number++));
    send_tx(random_frame(500, number++));
    fork
      send_rx(random_frame(1000, number++), NATURAL_GOOD);
      begin
        while (!gmii_tx_en) @(posedge clk_tx);
        repeat (300) @(posedge clk_tx);
        @(posedge clk_core);
        #1;
        disturb_rx();
        disturb_tx();
        rst_core = 1;
        repeat (10) @(posedge clk_core);
        #0.2 rst_core = 0;
        reg_valid = 1;
        reg_req.write = 0;
        reg_req.addr = REG_BASE | 16'(STATION_LOW);
        tx_first_cycle_pending = 1;
        send_tx(random_frame(64, number++));
        @(posedge clk_core);
        #0.5 reg_valid = 0;
        @(posedge clk_core);
        report(reg_rsp_valid === 1'b1 && reg_rsp.rdata == 0 && station_mac == 0,
               "register read in the first cycle after rst_core answered next cycle, station address cleared");
      end
    join
    report(rx_up === 1'b0, "rx_up low after rst_core");
    wait_tx_idle();
    wait_rx_up();
    rx_disturbed = 0;
    for (int i = 0; i < 4; i++) send_rx(random_frame(80 + 300 * i, number++), NATURAL_GOOD);
    settle_rx();
    check_counters("after rst_core, counters kept");

    // SUMMARY
    report(tx_preamble_errors == 0, $sformatf("%0d bursts with seven 0x55 and the SFD (%0d errors)", tx_bursts, tx_preamble_errors));
    report(tx_data_errors == 0 && tx_stale_errors == 0,
           $sformatf("every frame on the wire in order, padded to 60 bytes, error frames absent (%0d wrong, %0d unexpected)",
                     tx_data_errors, tx_stale_errors));
    report(tx_fcs_errors == 0, $sformatf("FCS of every frame on the wire (%0d wrong)", tx_fcs_errors));
    report(tx_gap_errors == 0, $sformatf("at least 12 idle byte times between bursts (%0d short)", tx_gap_errors));
    report(tx_er_errors == 0, $sformatf("gmii_tx_er never high (%0d cycles)", tx_er_errors));
    report(tx_first_cycle_errors == 0 && tx_ready_reset_errors == 0,
           $sformatf("tx_ready low at every core edge in rst_tx or rst_core (%0d high), write from the first cycle after taken",
                     tx_ready_reset_errors));
    report(rx_frame_errors == 0,
           $sformatf("%0d frames received, each whole with the expected error flag, %0d lost to resets and RXC loss (%0d wrong)",
                     rx_frames_seen, rx_seen_vanished, rx_frame_errors));
    report(rx_word_errors == 0, $sformatf("empty zero on every word but the last (%0d wrong)", rx_word_errors));
    report(rx_valid_reset_errors == 0, $sformatf("rx_valid low at every core edge in rst_core (%0d high)", rx_valid_reset_errors));
    report(rx_held_errors == 0,
           $sformatf("no word but a terminator from the fifth core cycle of rst_rx or rx_up low (%0d words)",
                     rx_held_errors));
    report(reg_timing_errors == 0, $sformatf("every register request answered on the next cycle, once (%0d wrong)", reg_timing_errors));
    $display("DONE mac_tb at %0.1f us", $realtime / 1000.0);
    $finish;
  end

  real drift_ppm[6] = '{100.0, -100.0, 1000.0, -1000.0, 5000.0, -5000.0};

  initial begin
    #5ms;
    $display("FAIL mac: time limit reached");
    $finish;
  end
endmodule
