// Watch on the gap between SDRAM refreshes, timed from the oscillator.
module refresh_watch #(
  parameter int OUTAGE_LIMIT = 700_000  // osc cycles, 28 ms at 25 MHz
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        refresh_toggle,  // mem domain, flips on every refresh
  output logic [15:0] outage_count,
  output logic [31:0] longest_gap      // osc cycles
);

  logic toggle_sync, toggle_last, armed, ahead, toggled;
  logic [2:0] filling;
  logic [31:0] gap;
  logic [32:0] gap_next;  // the carry out marks the saturated gap

  assign gap_next = {1'b0, gap} + 33'd1;

  sync_level u_toggle_sync (.clk(clk), .rst(rst), .in(refresh_toggle), .out(toggle_sync));

  // The toggle keeps its level through every reset. The synchronizer and toggle_last need
  // three cycles after a reset to hold that level, and no edge is taken before.
  always_ff @(posedge clk or posedge rst)
    if (rst) filling <= '1;
    else filling <= {filling[1:0], 1'b0};

  assign toggled = toggle_sync != toggle_last && !filling[2];

  // GAP TIMER
  // The watch arms on the first refresh, because nothing is stored before it. The gap
  // grows by one a cycle, so once it has reached the longest gap it stays ahead of it
  // until the next refresh, and an equality test replaces a magnitude compare.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      toggle_last  <= 1'b0;
      armed        <= 1'b0;
      gap          <= '0;
      outage_count <= '0;
      longest_gap  <= '0;
      ahead        <= 1'b0;
    end else begin
      toggle_last <= toggle_sync;

      if (toggled) begin
        armed <= 1'b1;
        gap   <= '0;
        ahead <= 1'b0;
      end else begin
        if (armed && !gap_next[32]) gap <= gap_next[31:0];
        if (gap == longest_gap) ahead <= 1'b1;
      end

      if (armed && ahead) longest_gap <= gap;

      if (armed && !toggled && gap == 32'(OUTAGE_LIMIT - 1))
        outage_count <= outage_count + 1'b1;
    end

endmodule
