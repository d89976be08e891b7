// RGMII pins of one PHY, registered in the I/O cells, to and from the GMII side of the MAC.
module rgmii_io (
  // GMII TRANSMIT, mem clock
  input  logic       clk_tx,
  input  logic       rst_tx,
  input  logic [7:0] gmii_txd,
  input  logic       gmii_tx_en,
  input  logic       gmii_tx_er,

  // GMII RECEIVE, PHY receive clock
  output logic       clk_rx,
  input  logic       rst_rx,
  output logic [7:0] gmii_rxd,
  output logic       gmii_rx_dv,
  output logic       gmii_rx_er,

  // PINS
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd,
  input  logic       rgmii_rxc,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd
);

  // TRANSMIT
  // The PHY adds the transmit clock delay, so TXC leaves edge-aligned with the data.
  // TXC keeps running through a mem reset.
  ODDRX1F u_txc (.SCLK(clk_tx), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));

  ODDRX1F u_tx_ctl (
    .SCLK(clk_tx), .RST(rst_tx), .D0(gmii_tx_en), .D1(gmii_tx_en ^ gmii_tx_er), .Q(rgmii_tx_ctl)
  );

  for (genvar i = 0; i < 4; i++) begin : g_txd
    ODDRX1F u_txd (.SCLK(clk_tx), .RST(rst_tx), .D0(gmii_txd[i]), .D1(gmii_txd[i + 4]), .Q(rgmii_txd[i]));
  end

  // RECEIVE
  // The PHY centres RXC in the data. DELAYG in SCLK_CENTERED mode adds to the data path the
  // insertion delay of the primary clock tree, so the capture edge stays centred.
  assign clk_rx = rgmii_rxc;

  logic [4:0] rx_pins, rx_delayed, rx_rise, rx_fall;

  assign rx_pins = {rgmii_rx_ctl, rgmii_rxd};

  for (genvar i = 0; i < 5; i++) begin : g_rx
    DELAYG #(.DEL_MODE("SCLK_CENTERED")) u_delay (.A(rx_pins[i]), .Z(rx_delayed[i]));

    IDDRX1F u_capture (.D(rx_delayed[i]), .SCLK(clk_rx), .RST(1'b0), .Q0(rx_rise[i]), .Q1(rx_fall[i]));
  end

  always_ff @(posedge clk_rx) gmii_rxd <= {rx_fall[3:0], rx_rise[3:0]};

  always_ff @(posedge clk_rx or posedge rst_rx)
    if (rst_rx) begin
      gmii_rx_dv <= 1'b0;
      gmii_rx_er <= 1'b0;
    end else begin
      gmii_rx_dv <= rx_rise[4];
      gmii_rx_er <= rx_rise[4] ^ rx_fall[4];
    end

endmodule
