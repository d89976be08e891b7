// Host end of the LVDS link: serializer, forwarded clock and outbound lane sampling.
`timescale 1ps / 1ps
module host_lanes (
  output logic        clk_p,
  output logic [11:0] data_p,
  input  logic        card_clk_p,
  input  logic [11:0] card_data_p,
  input  logic        clock_stop
);

  import "DPI-C" function void tb_host_receive(input longint raw, input longint time_ps);
  import "DPI-C" function longint tb_host_transmit(input longint time_ps);
  import "DPI-C" function int tb_host_ppb();

  // TRANSMIT
  // Bits leave on the host's own 600 Mb/s grid, which drifts against the card's PLL. The
  // forwarded clock toggles half a unit interval after each bit, so the card sees it centred.
  real    unit_interval;
  real    origin;
  longint slot;
  logic [47:0] word;

  initial begin
    clk_p = 1'b0;
    data_p = '0;
    word = '0;
    unit_interval = 1666.6667 * (1.0 + tb_host_ppb() * 1.0e-9);
    origin = $realtime;
    slot = 0;
    forever begin
      #(origin + slot * unit_interval - $realtime);
      if (slot % 4 == 0) word = 48'(tb_host_transmit($time));
      for (int k = 0; k < 12; k++) data_p[k] = word[4 * k + 3 - int'(slot % 4)];
      #(origin + (slot + 0.5) * unit_interval - $realtime);
      if (!clock_stop) clk_p = ~clk_p;
      slot = slot + 1;
    end
  end

  // RECEIVE
  // The card centres its clock in the data eye, so both clock edges sample the lanes.
  logic [11:0][3:0] lane_bits;
  int bit_count = 0;

  always @(card_clk_p) begin
    for (int k = 0; k < 12; k++) lane_bits[k] = {lane_bits[k][2:0], card_data_p[k]};
    bit_count = bit_count + 1;
    if (bit_count == 4) begin
      bit_count = 0;
      tb_host_receive(64'(lane_bits), $time);
    end
  end

endmodule
