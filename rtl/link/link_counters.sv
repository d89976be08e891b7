// Event counters kept in LUT RAM behind one adder and copied to the core one at a time.
module link_counters
  import link_pkg::*;
#(
  parameter int COUNTERS = 6,
  localparam int INDEX_W = $clog2(COUNTERS)
) (
  input  logic                clk,        // source clock
  input  logic                rst,        // clears every counter
  input  logic [COUNTERS-1:0] increment,  // one event for each set bit

  input  logic                core_clk,
  input  logic                core_rst,
  output logic                copy_valid,  // one core cycle for each copy
  output logic [INDEX_W-1:0]  copy_index,
  output logic [31:0]         copy_value
);

  // PENDING EVENTS
  // The sweep visits every counter once in COUNTERS cycles and an event comes at most once a
  // cycle, so four bits hold the events between two visits.
  logic [INDEX_W-1:0] sweep, update_index;
  logic               clearing, update_clear;
  logic [3:0]         pending [COUNTERS];
  logic [31:0]        count [COUNTERS];
  logic [31:0]        update_count, next_value;
  logic [3:0]         update_add;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sweep    <= '0;
      clearing <= 1'b1;
      for (int i = 0; i < COUNTERS; i++) pending[i] <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++)
        pending[i] <= ((sweep == INDEX_W'(i) && !clearing) ? 4'h0 : pending[i]) + 4'(increment[i]);
      sweep <= (sweep == INDEX_W'(COUNTERS - 1)) ? '0 : INDEX_W'(step(16'(sweep)));
      if (sweep == INDEX_W'(COUNTERS - 1)) clearing <= 1'b0;
    end

  // UPDATE
  // The read and the write of one counter are a cycle apart, and the sweep never visits a
  // counter twice in a row, so the write lands before its next read.
  always_ff @(posedge clk) begin
    update_index <= sweep;
    update_clear <= clearing;
    update_count <= count[sweep];
    update_add   <= pending[sweep];
  end

  assign next_value = update_clear ? 32'h0 : update_count + 32'(update_add);

  always_ff @(posedge clk) count[update_index] <= next_value;

  // COPY TO THE CORE
  // A copy is taken when the sweep writes the counter next in turn. The copy register has no
  // reset, so a source reset never changes it while the core may be sampling it.
  logic                request, request_sync, acknowledge, acknowledge_sync, copy_now;
  logic [INDEX_W-1:0]  copy_next;
  logic [INDEX_W+31:0] copy;

  sync_level u_acknowledge_sync (.clk, .rst, .in(acknowledge), .out(acknowledge_sync));

  assign copy_now = request == acknowledge_sync && !update_clear && update_index == copy_next;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      request   <= 1'b0;
      copy_next <= '0;
    end else if (copy_now) begin
      request   <= ~request;
      copy_next <= (copy_next == INDEX_W'(COUNTERS - 1)) ? '0 : INDEX_W'(step(16'(copy_next)));
    end

  always_ff @(posedge clk) if (copy_now) copy <= {update_index, next_value};

  // CORE SIDE
  sync_level u_request_sync (.clk(core_clk), .rst(core_rst), .in(request), .out(request_sync));

  assign copy_valid = request_sync != acknowledge;
  assign copy_index = copy[INDEX_W+31:32];
  assign copy_value = copy[31:0];

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) acknowledge <= 1'b0;
    else acknowledge <= request_sync;

endmodule
