// Random traffic on block RAMs of every width that the netlist uses, against the RTL RAM.
`timescale 1ns / 1ps

// SHAPES
// Yosys maps these to DP16KD in 36, 18, 9, 4 and 1-bit modes, the widest across two blocks.
module dp16kd_shapes (
  input  logic        clk,
  input  logic [4:0]  write,
  input  logic [13:0] write_addr,
  input  logic [71:0] write_data,
  input  logic        read,
  input  logic [13:0] read_addr,
  output logic [35:0] data_36,
  output logic [17:0] data_18,
  output logic [8:0]  data_9,
  output logic [71:0] data_72,
  output logic [31:0] data_32,
  output logic [2:0]  data_3
);

  ram_sdp #(.WIDTH(36), .DEPTH(512)) u_36 (
    .clk, .write(write[0]), .write_addr(write_addr[8:0]), .write_data(write_data[35:0]),
    .read, .read_addr(read_addr[8:0]), .read_data(data_36));

  ram_sdp #(.WIDTH(18), .DEPTH(1024)) u_18 (
    .clk, .write(write[1]), .write_addr(write_addr[9:0]), .write_data(write_data[17:0]),
    .read, .read_addr(read_addr[9:0]), .read_data(data_18));

  ram_sdp #(.WIDTH(9), .DEPTH(2048)) u_9 (
    .clk, .write(write[2]), .write_addr(write_addr[10:0]), .write_data(write_data[8:0]),
    .read, .read_addr(read_addr[10:0]), .read_data(data_9));

  ram_sdp #(.WIDTH(72), .DEPTH(512), .OUTPUT_REG(1)) u_72 (
    .clk, .write(write[3]), .write_addr(write_addr[8:0]), .write_data(write_data),
    .read, .read_addr(read_addr[8:0]), .read_data(data_72));

  ram_sdp #(.WIDTH(32), .DEPTH(4096)) u_32 (
    .clk, .write(write[4]), .write_addr(write_addr[11:0]), .write_data(write_data[31:0]),
    .read, .read_addr(read_addr[11:0]), .read_data(data_32));

  ram_sdp #(.WIDTH(3), .DEPTH(16384)) u_3 (
    .clk, .write(write[0]), .write_addr(write_addr), .write_data(write_data[2:0]),
    .read, .read_addr(read_addr), .read_data(data_3));

endmodule

// BENCH
// Addresses are drawn from a small set spread over the whole range, so that reads find
// written words often. Every address of the set is written and read first, because the
// netlist RAM starts at zero and the RTL RAM at random values.
module dp16kd_check;

  logic        clk = 1'b0;
  logic [4:0]  write;
  logic [13:0] write_addr, read_addr;
  logic [71:0] write_data;
  logic        read;
  logic [191:0] rtl_data, netlist_data;

  always #5 clk = ~clk;

  dp16kd_shapes u_rtl (
    .clk, .write, .write_addr, .write_data, .read, .read_addr,
    .data_36(rtl_data[35:0]), .data_18(rtl_data[53:36]), .data_9(rtl_data[62:54]),
    .data_72(rtl_data[134:63]), .data_32(rtl_data[166:135]), .data_3(rtl_data[169:167]));

  dp16kd_shapes_netlist u_netlist (
    .clk, .write, .write_addr, .write_data, .read, .read_addr,
    .data_36(netlist_data[35:0]), .data_18(netlist_data[53:36]), .data_9(netlist_data[62:54]),
    .data_72(netlist_data[134:63]), .data_32(netlist_data[166:135]), .data_3(netlist_data[169:167]));

  assign rtl_data[191:170] = '0;
  assign netlist_data[191:170] = '0;

  logic [63:0] state = 64'h1234_5678_9ABC_DEF1;

  function automatic logic [31:0] next_random();
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[31:0];
  endfunction

  // The low nine bits alone tell the set apart, so no RAM sees a read and a write of one word
  // in a cycle, which the RTL RAM answers with unknown data.
  function automatic logic [13:0] spread(input logic [5:0] pick);
    return {pick[5:4], 3'b000, pick, pick[2:0]};
  endfunction

  int compared = 0;
  int mismatches = 0;
  logic compare = 1'b0;

  always @(negedge clk)
    if (compare) begin
      compared++;
      if (rtl_data !== netlist_data) begin
        mismatches++;
        if (mismatches <= 5) $display("%0t ns: netlist %h, RTL %h", $time, netlist_data, rtl_data);
      end
    end

  initial begin
    write = '0;
    read = 1'b0;
    write_addr = '0;
    read_addr = '0;
    write_data = '0;

    for (int pick = 0; pick < 64; pick++) begin
      @(negedge clk);
      write = '1;
      write_addr = spread(6'(pick));
      write_data = {8'(next_random()), next_random(), next_random()};
      read = pick > 0;
      read_addr = spread(6'(pick - 1));
    end

    for (int cycle = 0; cycle < 20000; cycle++) begin
      @(negedge clk);
      if (cycle == 4) compare = 1'b1;
      write = 5'(next_random());
      write_addr = spread(6'(next_random()));
      read_addr = spread(6'(next_random()));
      write_data[31:0] = next_random();
      write_data[63:32] = next_random();
      write_data[71:64] = 8'(next_random());
      read = next_random() % 2 == 1 && read_addr != write_addr;
    end

    @(negedge clk);
    $display("%0d cycles compared, %0d mismatches", compared, mismatches);
    if (compared > 0 && mismatches == 0) $display("dp16kd check passed");
    else $display("dp16kd check failed");
    $finish;
  end

endmodule
