// Four-state run of toe_top from the board reset, looking for unknown values on the output pins.
`timescale 1ps / 1ps
module xcheck_top;

  parameter longint CHECK_FROM = 40_000_000;   // ps, after every domain has left reset
  parameter longint CHECK_UNTIL = 80_000_000;

  logic        osc_25m = 1'b0;
  logic        board_reset_n = 1'b0;
  logic        link_rx_clk_p = 1'b0;
  logic [11:0] link_rx_data_p = '0;
  logic        link_tx_clk_p;
  logic [11:0] link_tx_data_p;
  logic [3:0]  rgmii_txc, rgmii_tx_ctl;
  logic [3:0][3:0] rgmii_txd;
  logic [3:0]  rgmii_rxc = '0;
  logic [1:0]  phy_mdc;
  tri1  [1:0]  phy_mdio;
  logic [3:0]  phy_reset_n;
  logic [1:0]  sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0][1:0]  sdram_ba;
  logic [1:0][12:0] sdram_a;
  logic [1:0][3:0]  sdram_dqm;
  tri0  [31:0] sdram0_dq, sdram1_dq;
  logic        flash_cs_n;
  tri1  [3:0]  flash_dq;
  logic        programn_out;

  toe_top u_dut (
    .osc_25m, .board_reset_n,
    .link_rx_clk_p, .link_rx_data_p, .link_tx_clk_p, .link_tx_data_p,
    .rgmii0_txc(rgmii_txc[0]), .rgmii0_tx_ctl(rgmii_tx_ctl[0]), .rgmii0_txd(rgmii_txd[0]),
    .rgmii0_rxc(rgmii_rxc[0]), .rgmii0_rx_ctl(1'b0), .rgmii0_rxd(4'h0),
    .rgmii1_txc(rgmii_txc[1]), .rgmii1_tx_ctl(rgmii_tx_ctl[1]), .rgmii1_txd(rgmii_txd[1]),
    .rgmii1_rxc(rgmii_rxc[1]), .rgmii1_rx_ctl(1'b0), .rgmii1_rxd(4'h0),
    .rgmii2_txc(rgmii_txc[2]), .rgmii2_tx_ctl(rgmii_tx_ctl[2]), .rgmii2_txd(rgmii_txd[2]),
    .rgmii2_rxc(rgmii_rxc[2]), .rgmii2_rx_ctl(1'b0), .rgmii2_rxd(4'h0),
    .rgmii3_txc(rgmii_txc[3]), .rgmii3_tx_ctl(rgmii_tx_ctl[3]), .rgmii3_txd(rgmii_txd[3]),
    .rgmii3_rxc(rgmii_rxc[3]), .rgmii3_rx_ctl(1'b0), .rgmii3_rxd(4'h0),
    .phy_mdc, .phy_mdio, .phy_reset_n, .phy_int_n(4'hF),
    .sdram0_clk(sdram_clk[0]), .sdram0_cke(sdram_cke[0]), .sdram0_cs_n(sdram_cs_n[0]),
    .sdram0_ras_n(sdram_ras_n[0]), .sdram0_cas_n(sdram_cas_n[0]), .sdram0_we_n(sdram_we_n[0]),
    .sdram0_ba(sdram_ba[0]), .sdram0_a(sdram_a[0]), .sdram0_dqm(sdram_dqm[0]), .sdram0_dq,
    .sdram1_clk(sdram_clk[1]), .sdram1_cke(sdram_cke[1]), .sdram1_cs_n(sdram_cs_n[1]),
    .sdram1_ras_n(sdram_ras_n[1]), .sdram1_cas_n(sdram_cas_n[1]), .sdram1_we_n(sdram_we_n[1]),
    .sdram1_ba(sdram_ba[1]), .sdram1_a(sdram_a[1]), .sdram1_dqm(sdram_dqm[1]), .sdram1_dq,
    .flash_cs_n, .flash_dq, .programn_out
  );

  // CLOCKS
  // The host sends train words, every lane 1100, with its clock centred in the bits.
  always #20000 osc_25m = ~osc_25m;
  always #4000 rgmii_rxc = ~rgmii_rxc;

  initial begin
    #833;
    forever begin
      #1667 link_rx_clk_p = ~link_rx_clk_p;
    end
  end

  initial begin
    forever begin
      link_rx_data_p = '1;
      #3333;
      link_rx_data_p = '0;
      #3333;
    end
  end

  // CHECK
  // Control pins must never be unknown once every domain is out of reset. Data pins are
  // counted and reported, because an unknown address beside a deselect is harmless. Sampling
  // starts at the board reset release so that the report shows when each pin settles.
  longint control_unknown, data_unknown, samples;
  longint last_unknown [20];
  string  names [20];

  task automatic sample_data(input int index, input string name, input logic [31:0] value);
    names[index] = name;
    if ($isunknown(value)) last_unknown[index] = $time;
  endtask

  task automatic sample(input int index, input string name, input logic [15:0] value);
    names[index] = name;
    if ($isunknown(value)) begin
      if ($time >= CHECK_FROM && last_unknown[index] < CHECK_FROM)
        $display("%0t ps: %s is unknown (%b)", $time, name, value);
      if ($time >= CHECK_FROM) control_unknown++;
      last_unknown[index] = $time;
    end
  endtask

  initial begin
    control_unknown = 0;
    data_unknown = 0;
    samples = 0;
    foreach (last_unknown[i]) last_unknown[i] = -1;
    #2_000_000 board_reset_n = 1'b1;
    while ($time < CHECK_UNTIL) begin
      #500;
      samples++;
      sample(0, "link_tx_clk_p", 16'(link_tx_clk_p));
      sample(1, "link_tx_data_p", 16'(link_tx_data_p));
      sample(2, "rgmiiN_txc", 16'(rgmii_txc));
      sample(3, "rgmiiN_tx_ctl", 16'(rgmii_tx_ctl));
      sample(4, "phy_mdc", 16'(phy_mdc));
      sample(5, "phy_mdio", 16'(phy_mdio));
      sample(6, "phy_reset_n", 16'(phy_reset_n));
      sample(7, "sdramN_clk", 16'(sdram_clk));
      sample(8, "sdramN_cke", 16'(sdram_cke));
      sample(9, "sdramN_cs_n", 16'(sdram_cs_n));
      sample(10, "sdramN_ras_n, cas_n, we_n", 16'({sdram_ras_n, sdram_cas_n, sdram_we_n}));
      sample(11, "sdramN_dqm", 16'(sdram_dqm));
      sample(12, "flash_cs_n", 16'(flash_cs_n));
      sample(13, "programn_out", 16'(programn_out));
      sample_data(14, "rgmiiN_txd", 32'(rgmii_txd));
      sample_data(15, "sdramN_ba, sdramN_a", 32'({sdram_ba, sdram_a}));
      sample_data(16, "sdram0_dq", sdram0_dq);
      sample_data(17, "sdram1_dq", sdram1_dq);
      if ($time >= CHECK_FROM && $isunknown({rgmii_txd, sdram_ba, sdram_a, sdram0_dq, sdram1_dq})) data_unknown++;
    end

    for (int i = 0; i < 18; i++)
      if (last_unknown[i] < 0) $display("%-26s never unknown", names[i]);
      else $display("%-26s last unknown at %0d ns", names[i], last_unknown[i] / 1000);
    $display("%0d samples from 2 to %0d us, checked from %0d us, %0d unknown control samples, %0d samples with an unknown data pin",
             samples, CHECK_UNTIL / 1_000_000, CHECK_FROM / 1_000_000, control_unknown, data_unknown);
    if (control_unknown == 0 && samples > 0) $display("xcheck passed");
    else $display("xcheck failed");
    $finish;
  end

endmodule
