// Top-level testbench of the offload card, driving only the pins of toe_top.
`timescale 1ps / 1ps
module tb_top;

  parameter int VARIANT = 0;

  import "DPI-C" function void tb_init(input string path, input int seed, input int variant);
  import "DPI-C" function int tb_control(input longint time_ps);
  import "DPI-C" function int tb_finish(input longint time_ps);
  import "DPI-C" function void tb_programn(input int level, input longint time_ps);

  // PINS
  logic        osc_25m = 1'b0;
  logic        board_reset_n = 1'b0;
  logic        link_rx_clk_p;
  logic [11:0] link_rx_data_p;
  logic        link_tx_clk_p;
  logic [11:0] link_tx_data_p;
  logic [3:0]  rgmii_txc, rgmii_tx_ctl, rgmii_rxc, rgmii_rx_ctl;
  logic [3:0][3:0] rgmii_txd, rgmii_rxd;
  logic [1:0]  phy_mdc;
  wire  [1:0]  phy_mdio;
  logic [3:0]  phy_reset_n;
  logic [3:0]  phy_int_n = 4'hF;
  logic [1:0]  sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0][1:0]  sdram_ba;
  logic [1:0][12:0] sdram_a;
  logic [1:0][3:0]  sdram_dqm;
  wire  [31:0] sdram0_dq, sdram1_dq;
  logic        flash_cs_n;
  wire  [3:0]  flash_dq;
  logic        programn_out;

  pullup (phy_mdio[0]);
  pullup (phy_mdio[1]);

  mdio_model #(.BUS(0), .FIRST_ADDRESS(0), .PHYS(3)) u_mdio0 (.mdc(phy_mdc[0]), .mdio(phy_mdio[0]));
  mdio_model #(.BUS(1), .FIRST_ADDRESS(3), .PHYS(1)) u_mdio1 (.mdc(phy_mdc[1]), .mdio(phy_mdio[1]));

  // A synthesized netlist has its variant built in and takes no parameter.
`ifdef NETLIST
  toe_top u_dut (
`else
  toe_top #(.VARIANT(VARIANT)) u_dut (
`endif
    .osc_25m, .board_reset_n,
    .link_rx_clk_p, .link_rx_data_p, .link_tx_clk_p, .link_tx_data_p,
    .rgmii0_txc(rgmii_txc[0]), .rgmii0_tx_ctl(rgmii_tx_ctl[0]), .rgmii0_txd(rgmii_txd[0]),
    .rgmii0_rxc(rgmii_rxc[0]), .rgmii0_rx_ctl(rgmii_rx_ctl[0]), .rgmii0_rxd(rgmii_rxd[0]),
    .rgmii1_txc(rgmii_txc[1]), .rgmii1_tx_ctl(rgmii_tx_ctl[1]), .rgmii1_txd(rgmii_txd[1]),
    .rgmii1_rxc(rgmii_rxc[1]), .rgmii1_rx_ctl(rgmii_rx_ctl[1]), .rgmii1_rxd(rgmii_rxd[1]),
    .rgmii2_txc(rgmii_txc[2]), .rgmii2_tx_ctl(rgmii_tx_ctl[2]), .rgmii2_txd(rgmii_txd[2]),
    .rgmii2_rxc(rgmii_rxc[2]), .rgmii2_rx_ctl(rgmii_rx_ctl[2]), .rgmii2_rxd(rgmii_rxd[2]),
    .rgmii3_txc(rgmii_txc[3]), .rgmii3_tx_ctl(rgmii_tx_ctl[3]), .rgmii3_txd(rgmii_txd[3]),
    .rgmii3_rxc(rgmii_rxc[3]), .rgmii3_rx_ctl(rgmii_rx_ctl[3]), .rgmii3_rxd(rgmii_rxd[3]),
    .phy_mdc, .phy_mdio, .phy_reset_n, .phy_int_n,
    .sdram0_clk(sdram_clk[0]), .sdram0_cke(sdram_cke[0]), .sdram0_cs_n(sdram_cs_n[0]),
    .sdram0_ras_n(sdram_ras_n[0]), .sdram0_cas_n(sdram_cas_n[0]), .sdram0_we_n(sdram_we_n[0]),
    .sdram0_ba(sdram_ba[0]), .sdram0_a(sdram_a[0]), .sdram0_dqm(sdram_dqm[0]), .sdram0_dq,
    .sdram1_clk(sdram_clk[1]), .sdram1_cke(sdram_cke[1]), .sdram1_cs_n(sdram_cs_n[1]),
    .sdram1_ras_n(sdram_ras_n[1]), .sdram1_cas_n(sdram_cas_n[1]), .sdram1_we_n(sdram_we_n[1]),
    .sdram1_ba(sdram_ba[1]), .sdram1_a(sdram_a[1]), .sdram1_dqm(sdram_dqm[1]), .sdram1_dq,
    .flash_cs_n, .flash_dq, .programn_out
  );

  // BOARD OSCILLATOR
  always #20000 osc_25m = ~osc_25m;

  // HOST
  logic host_clock_stop = 1'b0;

  host_lanes u_host (
    .clk_p(link_rx_clk_p), .data_p(link_rx_data_p),
    .card_clk_p(link_tx_clk_p), .card_data_p(link_tx_data_p),
    .clock_stop(host_clock_stop)
  );

  // PHYS
  logic [3:0] phy_clock_stop = '0;

  for (genvar port = 0; port < 4; port++) begin : g_phy
    phy_model #(.PORT(port)) u_phy (
      .rxc(rgmii_rxc[port]), .rx_ctl(rgmii_rx_ctl[port]), .rxd(rgmii_rxd[port]),
      .txc(rgmii_txc[port]), .tx_ctl(rgmii_tx_ctl[port]), .txd(rgmii_txd[port]),
      .reset_n(phy_reset_n[port]), .clock_stop(phy_clock_stop[port])
    );
  end

  // SDRAM
  sdram_model #(.CHANNEL(0)) u_sdram0 (
    .clk(sdram_clk[0]), .cke(sdram_cke[0]), .cs_n(sdram_cs_n[0]), .ras_n(sdram_ras_n[0]),
    .cas_n(sdram_cas_n[0]), .we_n(sdram_we_n[0]), .ba(sdram_ba[0]), .a(sdram_a[0]),
    .dqm(sdram_dqm[0]), .dq(sdram0_dq)
  );

  sdram_model #(.CHANNEL(1)) u_sdram1 (
    .clk(sdram_clk[1]), .cke(sdram_cke[1]), .cs_n(sdram_cs_n[1]), .ras_n(sdram_ras_n[1]),
    .cas_n(sdram_cas_n[1]), .we_n(sdram_we_n[1]), .ba(sdram_ba[1]), .a(sdram_a[1]),
    .dqm(sdram_dqm[1]), .dq(sdram1_dq)
  );

  // CONFIGURATION
  always @(programn_out) tb_programn(int'(programn_out), $time);

  // CONNECTION TABLE ERRORS
  // The card has no INJECT register for its connection table, so a case flips stored bits
  // through the hierarchy. A netlist has no such hierarchy, and no netlist case asks for it.
`ifndef NETLIST
  import "DPI-C" function int tb_table_flip(output int ram, output int address, output int first, output int second);
  int flip_ram, flip_address, flip_first, flip_second;
  logic [127:0] flip_mask;

  task automatic apply_table_flips();
    while (tb_table_flip(flip_ram, flip_address, flip_first, flip_second) != 0) begin
      flip_mask = 128'(1) << flip_first;
      if (flip_second >= 0) flip_mask[flip_second] = 1'b1;
      if (flip_ram == 0)
        u_dut.u_core.u_table.u_table.memory[flip_address] <=
          u_dut.u_core.u_table.u_table.memory[flip_address] ^ flip_mask;
      else
        u_dut.u_core.u_table.u_info.memory[flip_address] <=
          u_dut.u_core.u_table.u_info.memory[flip_address] ^ flip_mask;
    end
  endtask
`else
  task automatic apply_table_flips();
  endtask
`endif

  // SEND BUFFER READS
  // The reference check matches a retransmission below snd_una to the read that built it, so
  // every read that the page allocator registers, every move of a chain head and every segment
  // that a builder hands to its sender are reported.
  // A netlist has no such hierarchy, and the check then falls back to the trailing time and
  // the head page at departure.
`ifndef NETLIST
  import "DPI-C" function void tb_read_registered(input int port, input int conn, input int gen, input int seq,
                                                  input longint time_ps);
  import "DPI-C" function void tb_chain_head(input int channel, input int conn, input int seq, input int event_kind,
                                             input longint time_ps);
  import "DPI-C" function void tb_segment_built(input int port, input int from_read, input int conn, input int gen,
                                                input int seq, input int identification, input longint time_ps);
  import "DPI-C" function void tb_reads_observed();

  initial tb_reads_observed();

  for (genvar channel = 0; channel < 2; channel++) begin : g_alloc_watch
    always @(posedge u_dut.u_core.clk_core) begin
      for (int side = 0; side < 2; side++)
        if (u_dut.u_core.g_channel[channel].u_alloc.read_valid[side]
            && u_dut.u_core.g_channel[channel].u_alloc.read_ready[side]
            && u_dut.u_core.g_channel[channel].u_alloc.read_rsp_valid[side]
            && u_dut.u_core.g_channel[channel].u_alloc.read_rsp[side].status == toe_pkg::ALLOC_OK)
          tb_read_registered(2 * channel + side, int'(u_dut.u_core.g_channel[channel].u_alloc.read_req[side].conn),
                             int'(u_dut.u_core.g_channel[channel].u_alloc.read_req[side].gen),
                             int'(u_dut.u_core.g_channel[channel].u_alloc.read_req[side].seq), $time);

      // Install, head page dropped, chain gone
      if (u_dut.u_core.g_channel[channel].u_alloc.record_install)
        tb_chain_head(channel, int'(u_dut.u_core.g_channel[channel].u_alloc.conn),
                      int'(u_dut.u_core.g_channel[channel].u_alloc.chain_cmd.seq), 0, $time);
      if (u_dut.u_core.g_channel[channel].u_alloc.record_drop && !u_dut.u_core.g_channel[channel].u_alloc.entry_bad_q)
        tb_chain_head(channel, int'(u_dut.u_core.g_channel[channel].u_alloc.conn), 0, 1, $time);
      if (u_dut.u_core.g_channel[channel].u_alloc.record_lost || u_dut.u_core.g_channel[channel].u_alloc.record_finish)
        tb_chain_head(channel, int'(u_dut.u_core.g_channel[channel].u_alloc.conn), 0, 2, $time);
    end
  end

  // Segments with payload, from the host frame or from SDRAM
  for (genvar port = 0; port < 4; port++) begin : g_segment_watch
    always @(posedge u_dut.u_core.clk_core)
      if (u_dut.u_core.g_port[port].u_builder.u_request.job_valid
          && u_dut.u_core.g_port[port].u_builder.u_request.job_ready
          && u_dut.u_core.g_port[port].u_builder.u_request.job.frame
          && u_dut.u_core.g_port[port].u_builder.u_request.job.done.kind != toe_pkg::TX_ACK)
        tb_segment_built(port, int'(u_dut.u_core.g_port[port].u_builder.u_request.job.done.kind != toe_pkg::TX_NEW),
                         int'(u_dut.u_core.g_port[port].u_builder.u_request.job.done.conn),
                         int'(u_dut.u_core.g_port[port].u_builder.u_request.job.done.gen),
                         int'(u_dut.u_core.g_port[port].u_builder.u_request.job.done.seq),
                         int'(u_dut.u_core.g_port[port].u_builder.u_request.job.identification), $time);
  end
`endif

  // SCENARIO CONTROL
  int control;
  int failed;
  string path;
  int seed;

  string trace;

  initial begin
    if ($value$plusargs("trace=%s", trace)) begin
      $dumpfile(trace);
      $dumpvars(0, tb_top);
    end
    if (!$value$plusargs("case=%s", path)) path = "tests/cases/tb_smoke.txt";
    if (!$value$plusargs("seed=%d", seed)) seed = 0;
    tb_init(path, seed, VARIANT);
    forever begin
      #100000;
      control = tb_control($time);
      apply_table_flips();
      board_reset_n = !control[0];
      host_clock_stop = control[2];
      phy_clock_stop = control[11:8];
      phy_int_n = ~control[15:12];
      if (control[1]) begin
        failed = tb_finish($time);
        $finish;
      end
    end
  end

endmodule
