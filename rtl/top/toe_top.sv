// Four-port TCP offload card at the pins of the LFE5U-85F.
module toe_top
  import toe_pkg::*;
#(
  parameter int VARIANT = 0  // 0: A, 1: B
) (
  input  logic        osc_25m,
  input  logic        board_reset_n,

  // HOST LINK
  input  logic        link_rx_clk_p,
  input  logic [11:0] link_rx_data_p,
  output logic        link_tx_clk_p,
  output logic [11:0] link_tx_data_p,

  // RGMII
  output logic        rgmii0_txc,
  output logic        rgmii0_tx_ctl,
  output logic [3:0]  rgmii0_txd,
  input  logic        rgmii0_rxc,
  input  logic        rgmii0_rx_ctl,
  input  logic [3:0]  rgmii0_rxd,
  output logic        rgmii1_txc,
  output logic        rgmii1_tx_ctl,
  output logic [3:0]  rgmii1_txd,
  input  logic        rgmii1_rxc,
  input  logic        rgmii1_rx_ctl,
  input  logic [3:0]  rgmii1_rxd,
  output logic        rgmii2_txc,
  output logic        rgmii2_tx_ctl,
  output logic [3:0]  rgmii2_txd,
  input  logic        rgmii2_rxc,
  input  logic        rgmii2_rx_ctl,
  input  logic [3:0]  rgmii2_rxd,
  output logic        rgmii3_txc,
  output logic        rgmii3_tx_ctl,
  output logic [3:0]  rgmii3_txd,
  input  logic        rgmii3_rxc,
  input  logic        rgmii3_rx_ctl,
  input  logic [3:0]  rgmii3_rxd,

  // PHY MANAGEMENT
  output logic [1:0]  phy_mdc,
  inout  wire  [1:0]  phy_mdio,
  output logic [3:0]  phy_reset_n,
  input  logic [3:0]  phy_int_n,

  // SDRAM CHANNEL 0
  output logic        sdram0_clk,
  output logic        sdram0_cke,
  output logic        sdram0_cs_n,
  output logic        sdram0_ras_n,
  output logic        sdram0_cas_n,
  output logic        sdram0_we_n,
  output logic [1:0]  sdram0_ba,
  output logic [12:0] sdram0_a,
  output logic [3:0]  sdram0_dqm,
  inout  wire  [31:0] sdram0_dq,

  // SDRAM CHANNEL 1
  output logic        sdram1_clk,
  output logic        sdram1_cke,
  output logic        sdram1_cs_n,
  output logic        sdram1_ras_n,
  output logic        sdram1_cas_n,
  output logic        sdram1_we_n,
  output logic [1:0]  sdram1_ba,
  output logic [12:0] sdram1_a,
  output logic [3:0]  sdram1_dqm,
  inout  wire  [31:0] sdram1_dq,

  // CONFIGURATION FLASH AND RELOAD
  output logic        flash_cs_n,
  inout  wire  [3:0]  flash_dq,
  output logic        programn_out
);

  // CLOCKS AND RESETS
  logic clk_osc, clk_core, clk_mem, clk_link_eclk, clk_link_eclk90;
  logic core_pll_lock, mem_pll_lock, link_pll_lock;
  // verilator lint_off SYNCASYNCNET
  logic rst_osc, rst_core, rst_mem, rst_link;
  // verilator lint_on SYNCASYNCNET
  logic [PORTS-1:0] clk_rx, rst_rx;
  logic [7:0] soft_reset;
  logic [7:1] reset_notice;
  logic reload;

  clock_reset u_clocks (
    .osc_25m, .board_reset_n,
    .clk_osc, .clk_core, .clk_mem, .clk_link_eclk, .clk_link_eclk90,
    .clk_rx,
    .core_pll_lock, .mem_pll_lock, .link_pll_lock,
    .soft_reset,
    .rst_osc, .rst_core, .rst_mem, .rst_link, .rst_rx, .reset_notice
  );

  // RGMII CELLS
  logic [PORTS-1:0][7:0] gmii_txd, gmii_rxd;
  logic [PORTS-1:0]      gmii_tx_en, gmii_tx_er, gmii_rx_dv, gmii_rx_er;
  logic [PORTS-1:0]      rgmii_txc, rgmii_tx_ctl, rgmii_rxc, rgmii_rx_ctl;
  logic [PORTS-1:0][3:0] rgmii_txd, rgmii_rxd;

  assign {rgmii3_txc, rgmii2_txc, rgmii1_txc, rgmii0_txc} = rgmii_txc;
  assign {rgmii3_tx_ctl, rgmii2_tx_ctl, rgmii1_tx_ctl, rgmii0_tx_ctl} = rgmii_tx_ctl;
  assign {rgmii3_txd, rgmii2_txd, rgmii1_txd, rgmii0_txd} = rgmii_txd;
  assign rgmii_rxc = {rgmii3_rxc, rgmii2_rxc, rgmii1_rxc, rgmii0_rxc};
  assign rgmii_rx_ctl = {rgmii3_rx_ctl, rgmii2_rx_ctl, rgmii1_rx_ctl, rgmii0_rx_ctl};
  assign rgmii_rxd = {rgmii3_rxd, rgmii2_rxd, rgmii1_rxd, rgmii0_rxd};

  for (genvar port = 0; port < PORTS; port++) begin : g_rgmii
    rgmii_io u_rgmii (
      .clk_tx(clk_mem), .rst_tx(rst_mem),
      .gmii_txd(gmii_txd[port]), .gmii_tx_en(gmii_tx_en[port]), .gmii_tx_er(gmii_tx_er[port]),
      .clk_rx(clk_rx[port]), .rst_rx(rst_rx[port]),
      .gmii_rxd(gmii_rxd[port]), .gmii_rx_dv(gmii_rx_dv[port]), .gmii_rx_er(gmii_rx_er[port]),
      .rgmii_txc(rgmii_txc[port]), .rgmii_tx_ctl(rgmii_tx_ctl[port]), .rgmii_txd(rgmii_txd[port]),
      .rgmii_rxc(rgmii_rxc[port]), .rgmii_rx_ctl(rgmii_rx_ctl[port]), .rgmii_rxd(rgmii_rxd[port])
    );
  end

  // SDRAM CELLS
  logic [CHANNELS-1:0]       sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dq_oe;
  logic [CHANNELS-1:0][1:0]  sdram_ba;
  logic [CHANNELS-1:0][12:0] sdram_a;
  logic [CHANNELS-1:0][3:0]  sdram_dqm;
  logic [CHANNELS-1:0][31:0] sdram_dq_out, sdram_dq_in;

  sdram_io u_sdram0_io (
    .clk_mem, .rst_mem,
    .cke(sdram_cke[0]), .cs_n(sdram_cs_n[0]), .ras_n(sdram_ras_n[0]), .cas_n(sdram_cas_n[0]),
    .we_n(sdram_we_n[0]), .ba(sdram_ba[0]), .a(sdram_a[0]), .dqm(sdram_dqm[0]),
    .dq_out(sdram_dq_out[0]), .dq_oe(sdram_dq_oe[0]), .dq_in(sdram_dq_in[0]),
    .sdram_clk(sdram0_clk), .sdram_cke(sdram0_cke), .sdram_cs_n(sdram0_cs_n),
    .sdram_ras_n(sdram0_ras_n), .sdram_cas_n(sdram0_cas_n), .sdram_we_n(sdram0_we_n),
    .sdram_ba(sdram0_ba), .sdram_a(sdram0_a), .sdram_dqm(sdram0_dqm), .sdram_dq(sdram0_dq)
  );

  sdram_io u_sdram1_io (
    .clk_mem, .rst_mem,
    .cke(sdram_cke[1]), .cs_n(sdram_cs_n[1]), .ras_n(sdram_ras_n[1]), .cas_n(sdram_cas_n[1]),
    .we_n(sdram_we_n[1]), .ba(sdram_ba[1]), .a(sdram_a[1]), .dqm(sdram_dqm[1]),
    .dq_out(sdram_dq_out[1]), .dq_oe(sdram_dq_oe[1]), .dq_in(sdram_dq_in[1]),
    .sdram_clk(sdram1_clk), .sdram_cke(sdram1_cke), .sdram_cs_n(sdram1_cs_n),
    .sdram_ras_n(sdram1_ras_n), .sdram_cas_n(sdram1_cas_n), .sdram_we_n(sdram1_we_n),
    .sdram_ba(sdram1_ba), .sdram_a(sdram1_a), .sdram_dqm(sdram1_dqm), .sdram_dq(sdram1_dq)
  );

  // PHY MANAGEMENT
  logic     mdio_reg_valid, mdio_reg_rsp_valid;
  reg_req_t mdio_reg_req;
  reg_rsp_t mdio_reg_rsp;

  mdio_master u_mdio (
    .clk(clk_core), .rst(rst_core),
    .bus_valid(mdio_reg_valid), .bus_req(mdio_reg_req),
    .reg_rsp_valid(mdio_reg_rsp_valid), .reg_rsp(mdio_reg_rsp),
    .phy_mdc, .phy_mdio, .phy_reset_n, .phy_int_n
  );

  // TRANSPORT CORE
  toe_core #(.VARIANT(VARIANT)) u_core (
    .clk_osc, .rst_osc, .clk_core, .rst_core, .clk_mem, .rst_mem,
    .clk_link_eclk, .clk_link_eclk90, .link_pll_lock, .rst_link,
    .clk_rx, .rst_rx, .reset_notice,
    .link_rx_clk_p, .link_rx_data_p, .link_tx_clk_p, .link_tx_data_p,
    .gmii_txd, .gmii_tx_en, .gmii_tx_er, .gmii_rxd, .gmii_rx_dv, .gmii_rx_er,
    .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq_out, .sdram_dq_oe, .sdram_dq_in,
    .mdio_reg_valid, .mdio_reg_req, .mdio_reg_rsp_valid, .mdio_reg_rsp,
    .pll_lock({link_pll_lock, mem_pll_lock, core_pll_lock}),
    .soft_reset, .reload
  );

  // FLASH AND RELOAD
  // The flash belongs to the configuration engine; the image keeps it deselected.
  assign flash_cs_n = 1'b1;
  assign flash_dq = 'z;
  assign programn_out = !reload;

endmodule
