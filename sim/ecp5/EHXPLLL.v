// Behavioural model of the ECP5 PLL: output clocks from the measured input period.
`timescale 1ns / 1ps
// verilator lint_off BLKSEQ
// verilator lint_off WIDTHEXPAND
// verilator lint_off UNUSEDSIGNAL
// verilator lint_off ZERODLY
module EHXPLLL (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output reg CLKOP,
  output reg CLKOS,
  output reg CLKOS2,
  output reg CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);
  parameter CLKI_DIV = 1;
  parameter CLKFB_DIV = 1;
  parameter CLKOP_DIV = 8;
  parameter CLKOS_DIV = 8;
  parameter CLKOS2_DIV = 8;
  parameter CLKOS3_DIV = 8;
  parameter CLKOP_ENABLE = "ENABLED";
  parameter CLKOS_ENABLE = "DISABLED";
  parameter CLKOS2_ENABLE = "DISABLED";
  parameter CLKOS3_ENABLE = "DISABLED";
  parameter CLKOP_CPHASE = 0;
  parameter CLKOS_CPHASE = 0;
  parameter CLKOS2_CPHASE = 0;
  parameter CLKOS3_CPHASE = 0;
  parameter CLKOP_FPHASE = 0;
  parameter CLKOS_FPHASE = 0;
  parameter CLKOS2_FPHASE = 0;
  parameter CLKOS3_FPHASE = 0;
  parameter FEEDBK_PATH = "CLKOP";
  parameter CLKOP_TRIM_POL = "RISING";
  parameter CLKOP_TRIM_DELAY = 0;
  parameter CLKOS_TRIM_POL = "RISING";
  parameter CLKOS_TRIM_DELAY = 0;
  parameter OUTDIVIDER_MUXA = "DIVA";
  parameter OUTDIVIDER_MUXB = "DIVB";
  parameter OUTDIVIDER_MUXC = "DIVC";
  parameter OUTDIVIDER_MUXD = "DIVD";
  parameter PLL_LOCK_MODE = 0;
  parameter PLL_LOCK_DELAY = 200;
  parameter STDBY_ENABLE = "DISABLED";
  parameter REFIN_RESET = "DISABLED";
  parameter SYNC_ENABLE = "DISABLED";
  parameter INT_LOCK_STICKY = "ENABLED";
  parameter DPHASE_SOURCE = "DISABLED";
  parameter PLLRST_ENA = "DISABLED";
  parameter INTFB_WAKE = "DISABLED";
  parameter real SIM_LOCK_TIME = 2000.0;  // ns from a stable input to LOCK

  // FEEDBACK DIVIDER
  localparam FEEDBACK_DIV = (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") ? CLKOS_DIV :
                            (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
                            (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : CLKOP_DIV;

  wire in_reset = (RST && PLLRST_ENA == "ENABLED") || (STDBY && STDBY_ENABLE == "ENABLED");

  // INPUT PERIOD
  // The outputs start after four input periods agree within 1%, and stop when the input stops.
  real    last_edge, period_in, vco_period, start_time;
  integer stable_count;
  reg     running, locked;

  initial begin
    CLKOP = 1'b0;
    CLKOS = 1'b0;
    CLKOS2 = 1'b0;
    CLKOS3 = 1'b0;
    last_edge = -1.0;
    period_in = 0.0;
    vco_period = 0.0;
    start_time = 0.0;
    stable_count = 0;
    running = 1'b0;
    locked = 1'b0;
  end

  always @(posedge CLKI or posedge in_reset) begin
    if (in_reset) begin
      running = 1'b0;
      locked = 1'b0;
      stable_count = 0;
      last_edge = -1.0;
    end else begin
      if (last_edge >= 0.0) begin
        if (period_in > 0.0 && ($realtime - last_edge) < 1.01 * period_in && ($realtime - last_edge) > 0.99 * period_in)
          stable_count = stable_count + 1;
        else begin
          stable_count = 0;
          running = 1'b0;
          locked = 1'b0;
        end
        period_in = $realtime - last_edge;
      end
      last_edge = $realtime;
      if (stable_count >= 4 && !running) begin
        vco_period = period_in * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
        start_time = $realtime;
        running = 1'b1;
      end
    end
  end

  always begin
    #(100.0);
    if (running && last_edge >= 0.0 && ($realtime - last_edge) > 3.0 * period_in) begin
      running = 1'b0;
      locked = 1'b0;
      stable_count = 0;
    end
  end

  always begin
    wait (running);
    #(SIM_LOCK_TIME);
    if (running) locked = 1'b1;
    wait (!running);
  end

  assign LOCK = locked;
  assign INTLOCK = locked;
  assign REFCLK = CLKI;
  assign CLKINTFB = CLKOP;

  // OUTPUTS
  // Each edge is placed at an absolute time from the start, so rounding does not accumulate.
  // The phase of an output is (CPHASE * 8 + FPHASE) eighths of a VCO period, taken relative to CLKOP.
  function real phase_delay(input integer cphase, input integer fphase);
    real steps;
    begin
      steps = (cphase - CLKOP_CPHASE) * 8.0 + (fphase - CLKOP_FPHASE);
      phase_delay = steps * vco_period / 8.0;
    end
  endfunction

  task automatic run_output(input integer which, input integer divide, input integer cphase, input integer fphase);
    real    half, origin, next_edge;
    integer edges;
    begin
      half = vco_period * divide / 2.0;
      origin = start_time + phase_delay(cphase, fphase);
      while (origin < $realtime) origin = origin + 2.0 * half;
      edges = 0;
      while (running) begin
        next_edge = origin + edges * half;
        #(next_edge - $realtime);
        if (running) begin
          case (which)
            0: CLKOP = (edges % 2 == 0);
            1: CLKOS = (edges % 2 == 0);
            2: CLKOS2 = (edges % 2 == 0);
            default: CLKOS3 = (edges % 2 == 0);
          endcase
        end
        edges = edges + 1;
      end
      case (which)
        0: CLKOP = 1'b0;
        1: CLKOS = 1'b0;
        2: CLKOS2 = 1'b0;
        default: CLKOS3 = 1'b0;
      endcase
    end
  endtask

  always begin
    wait (running);
    if (CLKOP_ENABLE == "ENABLED") run_output(0, CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE);
    wait (!running);
  end

  always begin
    wait (running);
    if (CLKOS_ENABLE == "ENABLED") run_output(1, CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE);
    wait (!running);
  end

  always begin
    wait (running);
    if (CLKOS2_ENABLE == "ENABLED") run_output(2, CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE);
    wait (!running);
  end

  always begin
    wait (running);
    if (CLKOS3_ENABLE == "ENABLED") run_output(3, CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE);
    wait (!running);
  end

endmodule
