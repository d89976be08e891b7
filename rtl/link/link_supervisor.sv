// Lock supervision of the inbound lanes, timed on the oscillator clock.
module link_supervisor
  import link_pkg::*;
(
  input  logic clk,              // osc
  input  logic rst,
  input  logic gearing_running,  // osc domain
  input  logic heartbeat,        // lrx domain, toggles every 32 words
  input  logic lock_lost,        // lrx domain
  input  logic locked,           // lrx domain
  output logic restart           // holds the inbound gearing in reset
);

  localparam int HOLD_CYCLES    = 16;
  localparam int STOPPED_CYCLES = 16;     // 640 ns without a heartbeat edge
  localparam int TRAIN_CYCLES   = 65536;  // 2.6 ms to lock

  logic heartbeat_seen, heartbeat_last, lock_lost_seen, locked_seen;

  sync_level #(.WIDTH(3)) u_sync (
    .clk, .rst, .in({heartbeat, lock_lost, locked}), .out({heartbeat_seen, lock_lost_seen, locked_seen})
  );

  typedef enum logic [1:0] {
    HOLD,
    START,
    WATCH
  } state_e;

  state_e state;
  logic [$clog2(HOLD_CYCLES)-1:0]    hold_count;
  logic [$clog2(STOPPED_CYCLES)-1:0] stopped_count;
  logic [$clog2(TRAIN_CYCLES)-1:0]   train_count;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state          <= HOLD;
      restart        <= 1'b1;
      hold_count     <= '0;
      stopped_count  <= '0;
      train_count    <= '0;
      heartbeat_last <= 1'b0;
    end else begin
      heartbeat_last <= heartbeat_seen;

      case (state)
        HOLD: begin
          restart    <= 1'b1;
          hold_count <= $bits(hold_count)'(step(16'(hold_count)));
          if (hold_count == '1) begin
            restart <= 1'b0;
            state   <= START;
          end
        end

        // The lock-loss level of the last training is cleared once the gearing runs again
        START: begin
          stopped_count <= '0;
          train_count   <= '0;
          if (gearing_running && !lock_lost_seen) state <= WATCH;
        end

        WATCH: begin
          stopped_count <= (heartbeat_seen != heartbeat_last) ? '0
                           : $bits(stopped_count)'(step(16'(stopped_count)));
          train_count   <= locked_seen ? '0 : train_count + 1'b1;
          if (lock_lost_seen || stopped_count == '1 || train_count == '1) begin
            restart    <= 1'b1;
            hold_count <= '0;
            state      <= HOLD;
          end
        end

        default: state <= HOLD;
      endcase
    end

endmodule
