// Reset sequence of an x2 gearing block: stop the edge clock, reset the divider, restart.
module gearing_reset #(
  parameter int STEP_CYCLES = 8  // osc cycles between steps, 320 ns
) (
  input  logic clk_osc,
  input  logic hold,       // any domain, keeps the gearing in reset while high

  output logic eclk_stop,  // to ECLKSYNCB STOP
  output logic gear_reset, // to CLKDIVF RST and the DDR cells
  output logic running     // osc domain, gearing restarted
);

  typedef enum logic [2:0] {
    STOPPING,
    RESETTING,
    RELEASING,
    STARTING,
    RUNNING
  } step_e;

  step_e step;
  logic  hold_seen;
  logic  [$clog2(STEP_CYCLES)-1:0] count;

  sync_level u_hold_sync (.clk(clk_osc), .rst(1'b0), .in(hold), .out(hold_seen));

  // SEQUENCE
  // No flop here has a reset. They start in RESETTING from configuration, and the link reset
  // is a hold like any other, so the divider and the DDR cells are reset only after the edge
  // clock has stopped and a word clock edge is never cut short.
  initial begin
    step       = RESETTING;
    count      = '0;
    eclk_stop  = 1'b1;
    gear_reset = 1'b1;
  end

  always_ff @(posedge clk_osc)
    if (hold_seen && step == RUNNING) begin
      step      <= STOPPING;
      count     <= '0;
      eclk_stop <= 1'b1;
    end else begin
      count <= count + 1'b1;
      if (count == ($clog2(STEP_CYCLES))'(STEP_CYCLES - 1)) begin
        count <= '0;
        case (step)
          STOPPING: begin
            step       <= RESETTING;
            gear_reset <= 1'b1;
          end
          RESETTING: if (!hold_seen) begin
            step       <= RELEASING;
            gear_reset <= 1'b0;
          end
          RELEASING: begin
            step      <= STARTING;
            eclk_stop <= 1'b0;
          end
          STARTING: step <= RUNNING;
          default: ;
        endcase
      end
    end

  assign running = (step == RUNNING);

endmodule
