FREQUENCY PORT "osc_25m" 25 MHz;
FREQUENCY NET "clk_core" 45 MHz;
FREQUENCY NET "clk_mem" 125 MHz;
FREQUENCY PORT "link_rx_clk_p" 300 MHz;
FREQUENCY NET "u_host_link.clk_lrx" 150 MHz;
FREQUENCY NET "clk_link_eclk" 300 MHz;
FREQUENCY NET "clk_link_eclk90" 300 MHz;
FREQUENCY NET "u_host_link.clk_ltx" 150 MHz;
FREQUENCY PORT "rgmii0_rxc" 125 MHz;
FREQUENCY PORT "rgmii1_rxc" 125 MHz;
FREQUENCY PORT "rgmii2_rxc" 125 MHz;
FREQUENCY PORT "rgmii3_rxc" 125 MHz;
