// RGMII PHY strapped for internal delay in both directions, with its own drifting receive clock.
`timescale 1ps / 1ps
module phy_model #(
  parameter int PORT = 0
) (
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  input  logic       txc,
  input  logic       tx_ctl,
  input  logic [3:0] txd,
  input  logic       reset_n,
  input  logic       clock_stop
);

  import "DPI-C" function int tb_phy_rx(input int port, input longint time_ps);
  import "DPI-C" function void tb_phy_tx(input int port, input int enable, input int error, input int data,
                                         input longint time_ps);
  import "DPI-C" function int tb_phy_ppb(input int port);

  // RECEIVE
  // Data changes 2 ns before each RXC edge, which is what the PHY's internal delay gives.
  real    period;
  real    origin;
  longint cycle;
  int     symbol;
  logic   running;

  initial begin
    rxc = 1'b0;
    rx_ctl = 1'b0;
    rxd = '0;
    period = 8000.0 * (1.0 + tb_phy_ppb(PORT) * 1.0e-9);
    origin = $realtime + 3000.0 + 1000.0 * PORT;
    cycle = 0;
    forever begin
      #(origin + cycle * period - 2000.0 - $realtime);
      running = reset_n && !clock_stop;
      symbol = running ? tb_phy_rx(PORT, $time) : 0;
      rxd = symbol[3:0];
      rx_ctl = symbol[9];
      #(origin + cycle * period - $realtime);
      if (running) rxc = 1'b1;
      #(origin + (cycle + 0.5) * period - 2000.0 - $realtime);
      rxd = symbol[7:4];
      rx_ctl = symbol[9] ^ symbol[8];
      #(origin + (cycle + 0.5) * period - $realtime);
      rxc = 1'b0;
      cycle = cycle + 1;
    end
  end

  // TRANSMIT
  // The PHY adds 2 ns to TXC, so each half of the cycle is sampled 2 ns after its edge.
  logic [3:0] low_nibble;
  logic       enable;

  always @(posedge txc) begin
    #2000;
    low_nibble = txd;
    enable = tx_ctl;
  end

  always @(negedge txc) begin
    #2000;
    if (reset_n) tb_phy_tx(PORT, int'(enable), int'(enable ^ tx_ctl), int'({txd, low_nibble}), $time);
  end

endmodule
