// Event counters in LUT RAM on their own clock, copied one at a time to the core domain.
module mac_counters #(
  parameter int COUNTERS    = 8,
  parameter int BYTES_INDEX = 1,   // the counter that adds byte counts instead of events
  parameter int INDEX_W     = $clog2(COUNTERS)
) (
  input  logic                source_clk,
  input  logic                source_rst,  // clears the counters
  input  logic [COUNTERS-1:0] increment,   // one event for each set bit
  input  logic [10:0]         bytes,       // zero in cycles without a byte count

  // Core side, one counter value per handshake
  input  logic                core_clk,
  input  logic                core_rst,
  output logic                copy_valid,
  input  logic                copy_ready,
  output logic [INDEX_W-1:0]  copy_index,
  output logic [31:0]         copy_value
);

  // PENDING EVENTS
  // The sweep visits every counter once in COUNTERS cycles. Events of one counter come two
  // cycles apart or more on the transmit side (three counters) and six on the receive side
  // (eight counters), so a counter gathers at most two events between visits, and three
  // over the clearing sweep after a reset. Two bits of events and 13 bits of bytes never
  // overflow.
  logic [INDEX_W-1:0] sweep, update_index;
  logic               clearing, update_clear;
  logic [1:0]         pending [COUNTERS];
  logic [12:0]        pending_bytes;
  logic [31:0]        count [COUNTERS];
  logic [31:0]        update_count, update_add, next_value;

  always_ff @(posedge source_clk or posedge source_rst)
    if (source_rst) begin
      sweep         <= '0;
      clearing      <= 1'b1;
      pending_bytes <= '0;
      for (int i = 0; i < COUNTERS; i++) pending[i] <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++)
        if (i != BYTES_INDEX)
          pending[i] <= (sweep == INDEX_W'(i) && !clearing ? 2'h0 : pending[i])
                      + 2'(increment[i]);
      pending_bytes <= (sweep == INDEX_W'(BYTES_INDEX) && !clearing ? 13'h0 : pending_bytes)
                     + 13'(bytes);

      sweep <= (sweep == INDEX_W'(COUNTERS - 1)) ? '0 : sweep + 1'b1;
      if (sweep == INDEX_W'(COUNTERS - 1)) clearing <= 1'b0;
    end

  // UPDATE
  // The read and the write of a counter are a cycle apart. The sweep never visits one counter
  // in two cycles running, so the write always lands before the next read of it. A clearing
  // sweep zeroes both addends, which the flip-flops do with their synchronous reset.
  always_ff @(posedge source_clk) begin
    update_index <= sweep;
    update_clear <= clearing;
    if (clearing) begin
      update_count <= '0;
      update_add   <= '0;
    end else begin
      update_count <= count[sweep];
      update_add   <= (sweep == INDEX_W'(BYTES_INDEX)) ? 32'(pending_bytes) : 32'(pending[sweep]);
    end
  end

  assign next_value = update_count + update_add;

  always_ff @(posedge source_clk)
    count[update_index] <= next_value;

  // COPY TO THE CORE
  // A copy is taken as the sweep writes its counter, so it waits up to COUNTERS cycles for
  // it. The copy register has no reset, so a source reset never changes it while the core
  // side may be sampling it. It is stable from the request toggle until the acknowledge
  // returns.
  logic                request, request_sync, acknowledge, acknowledge_sync;
  logic                copy_now;
  logic [INDEX_W-1:0]  copy_next;
  logic [INDEX_W+31:0] copy;

  sync_level u_acknowledge_sync (
    .clk(source_clk), .rst(source_rst), .in(acknowledge), .out(acknowledge_sync)
  );

  assign copy_now = request == acknowledge_sync && !update_clear && update_index == copy_next;

  always_ff @(posedge source_clk or posedge source_rst)
    if (source_rst) begin
      request   <= 1'b0;
      copy_next <= '0;
    end else if (copy_now) begin
      request   <= ~request;
      copy_next <= (copy_next == INDEX_W'(COUNTERS - 1)) ? '0 : copy_next + 1'b1;
    end

  always_ff @(posedge source_clk)
    if (copy_now) copy <= {update_index, next_value};

  // CORE SIDE
  sync_level u_request_sync (
    .clk(core_clk), .rst(core_rst), .in(request), .out(request_sync)
  );

  assign copy_valid = request_sync != acknowledge;
  assign copy_index = copy[INDEX_W+31:32];
  assign copy_value = copy[31:0];

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) acknowledge <= 1'b0;
    else if (copy_valid && copy_ready) acknowledge <= request_sync;

endmodule
