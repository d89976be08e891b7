# BANK VOLTAGES
BANK 0 VCCIO 3.3 V;
BANK 1 VCCIO 3.3 V;
BANK 2 VCCIO 3.3 V;
BANK 3 VCCIO 2.5 V;
BANK 4 VCCIO 3.3 V;
BANK 6 VCCIO 2.5 V;
BANK 7 VCCIO 2.5 V;
BANK 8 VCCIO 3.3 V;

# OSCILLATOR AND BOARD RESET
FREQUENCY PORT "osc_25m" 25 MHz;
LOCATE COMP "osc_25m" SITE "A12";
IOBUF PORT "osc_25m" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "board_reset_n" SITE "AC26";
IOBUF PORT "board_reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP;

# CORE CLOCK
FREQUENCY NET "clk_core" 90 MHz;

# MEM CLOCK
FREQUENCY NET "clk_mem" 125 MHz;

# SDRAM CHANNEL 0
LOCATE COMP "sdram0_dq[0]" SITE "A2";
IOBUF PORT "sdram0_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[1]" SITE "A3";
IOBUF PORT "sdram0_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[2]" SITE "B4";
IOBUF PORT "sdram0_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[3]" SITE "A4";
IOBUF PORT "sdram0_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[4]" SITE "D5";
IOBUF PORT "sdram0_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[5]" SITE "C5";
IOBUF PORT "sdram0_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[6]" SITE "E6";
IOBUF PORT "sdram0_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[7]" SITE "D6";
IOBUF PORT "sdram0_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[8]" SITE "C6";
IOBUF PORT "sdram0_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[9]" SITE "B6";
IOBUF PORT "sdram0_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[10]" SITE "A5";
IOBUF PORT "sdram0_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[11]" SITE "A6";
IOBUF PORT "sdram0_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[12]" SITE "A8";
IOBUF PORT "sdram0_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[13]" SITE "A9";
IOBUF PORT "sdram0_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[14]" SITE "B8";
IOBUF PORT "sdram0_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[15]" SITE "C8";
IOBUF PORT "sdram0_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dqm[0]" SITE "E8";
IOBUF PORT "sdram0_dqm[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_dqm[1]" SITE "D8";
IOBUF PORT "sdram0_dqm[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_a[0]" SITE "D9";
IOBUF PORT "sdram0_a[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_a[1]" SITE "C9";
IOBUF PORT "sdram0_a[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_a[2]" SITE "E10";
IOBUF PORT "sdram0_a[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_a[3]" SITE "D10";
IOBUF PORT "sdram0_a[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_a[4]" SITE "C10";
IOBUF PORT "sdram0_a[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_a[5]" SITE "B10";
IOBUF PORT "sdram0_a[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_a[6]" SITE "A10";
IOBUF PORT "sdram0_a[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_a[7]" SITE "A11";
IOBUF PORT "sdram0_a[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_a[8]" SITE "C11";
IOBUF PORT "sdram0_a[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_a[9]" SITE "B11";
IOBUF PORT "sdram0_a[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_a[10]" SITE "E11";
IOBUF PORT "sdram0_a[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_a[11]" SITE "D11";
IOBUF PORT "sdram0_a[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_a[12]" SITE "A13";
IOBUF PORT "sdram0_a[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_dq[16]" SITE "E13";
IOBUF PORT "sdram0_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[17]" SITE "E14";
IOBUF PORT "sdram0_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[18]" SITE "D13";
IOBUF PORT "sdram0_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[19]" SITE "D14";
IOBUF PORT "sdram0_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[20]" SITE "C13";
IOBUF PORT "sdram0_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[21]" SITE "C14";
IOBUF PORT "sdram0_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[22]" SITE "B13";
IOBUF PORT "sdram0_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[23]" SITE "B14";
IOBUF PORT "sdram0_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[24]" SITE "A14";
IOBUF PORT "sdram0_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[25]" SITE "A15";
IOBUF PORT "sdram0_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[26]" SITE "D16";
IOBUF PORT "sdram0_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[27]" SITE "E16";
IOBUF PORT "sdram0_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[28]" SITE "B16";
IOBUF PORT "sdram0_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[29]" SITE "C16";
IOBUF PORT "sdram0_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[30]" SITE "A16";
IOBUF PORT "sdram0_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[31]" SITE "A17";
IOBUF PORT "sdram0_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dqm[2]" SITE "B17";
IOBUF PORT "sdram0_dqm[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_dqm[3]" SITE "C17";
IOBUF PORT "sdram0_dqm[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_ba[0]" SITE "D17";
IOBUF PORT "sdram0_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_ba[1]" SITE "E17";
IOBUF PORT "sdram0_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_cs_n" SITE "C18";
IOBUF PORT "sdram0_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_ras_n" SITE "D18";
IOBUF PORT "sdram0_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_cas_n" SITE "E19";
IOBUF PORT "sdram0_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_we_n" SITE "D19";
IOBUF PORT "sdram0_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_cke" SITE "C19";
IOBUF PORT "sdram0_cke" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_clk" SITE "B19";
IOBUF PORT "sdram0_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# SDRAM CHANNEL 1
LOCATE COMP "sdram1_a[0]" SITE "A18";
IOBUF PORT "sdram1_a[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_a[1]" SITE "A19";
IOBUF PORT "sdram1_a[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_a[2]" SITE "A21";
IOBUF PORT "sdram1_a[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_a[3]" SITE "A22";
IOBUF PORT "sdram1_a[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_a[4]" SITE "B21";
IOBUF PORT "sdram1_a[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_a[5]" SITE "C21";
IOBUF PORT "sdram1_a[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_a[6]" SITE "D21";
IOBUF PORT "sdram1_a[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_a[7]" SITE "E21";
IOBUF PORT "sdram1_a[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_a[8]" SITE "C22";
IOBUF PORT "sdram1_a[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_a[9]" SITE "D22";
IOBUF PORT "sdram1_a[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_a[10]" SITE "A23";
IOBUF PORT "sdram1_a[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_a[11]" SITE "B23";
IOBUF PORT "sdram1_a[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_a[12]" SITE "A24";
IOBUF PORT "sdram1_a[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_cke" SITE "A25";
IOBUF PORT "sdram1_cke" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_dq[0]" SITE "C25";
IOBUF PORT "sdram1_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[1]" SITE "C26";
IOBUF PORT "sdram1_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[2]" SITE "C23";
IOBUF PORT "sdram1_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[3]" SITE "C24";
IOBUF PORT "sdram1_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[4]" SITE "D23";
IOBUF PORT "sdram1_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[5]" SITE "D24";
IOBUF PORT "sdram1_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[6]" SITE "B26";
IOBUF PORT "sdram1_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[7]" SITE "B24";
IOBUF PORT "sdram1_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[8]" SITE "D25";
IOBUF PORT "sdram1_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[9]" SITE "E26";
IOBUF PORT "sdram1_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[10]" SITE "E24";
IOBUF PORT "sdram1_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[11]" SITE "D26";
IOBUF PORT "sdram1_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[12]" SITE "F25";
IOBUF PORT "sdram1_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[13]" SITE "F26";
IOBUF PORT "sdram1_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[14]" SITE "E23";
IOBUF PORT "sdram1_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[15]" SITE "F24";
IOBUF PORT "sdram1_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[16]" SITE "F22";
IOBUF PORT "sdram1_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[17]" SITE "F23";
IOBUF PORT "sdram1_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[18]" SITE "H22";
IOBUF PORT "sdram1_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[19]" SITE "H21";
IOBUF PORT "sdram1_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[20]" SITE "J21";
IOBUF PORT "sdram1_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[21]" SITE "K21";
IOBUF PORT "sdram1_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[22]" SITE "H23";
IOBUF PORT "sdram1_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[23]" SITE "L22";
IOBUF PORT "sdram1_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[24]" SITE "K22";
IOBUF PORT "sdram1_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[25]" SITE "J23";
IOBUF PORT "sdram1_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[26]" SITE "M21";
IOBUF PORT "sdram1_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[27]" SITE "M23";
IOBUF PORT "sdram1_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[28]" SITE "K23";
IOBUF PORT "sdram1_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[29]" SITE "L23";
IOBUF PORT "sdram1_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[30]" SITE "N21";
IOBUF PORT "sdram1_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[31]" SITE "N22";
IOBUF PORT "sdram1_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_ba[0]" SITE "AA22";
IOBUF PORT "sdram1_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_ba[1]" SITE "AA23";
IOBUF PORT "sdram1_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_dqm[0]" SITE "AB24";
IOBUF PORT "sdram1_dqm[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_dqm[1]" SITE "AA24";
IOBUF PORT "sdram1_dqm[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_dqm[2]" SITE "AB25";
IOBUF PORT "sdram1_dqm[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_dqm[3]" SITE "AA25";
IOBUF PORT "sdram1_dqm[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_cs_n" SITE "AE25";
IOBUF PORT "sdram1_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_ras_n" SITE "AD25";
IOBUF PORT "sdram1_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_cas_n" SITE "AF25";
IOBUF PORT "sdram1_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_we_n" SITE "AE26";
IOBUF PORT "sdram1_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_clk" SITE "AD26";
IOBUF PORT "sdram1_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# HOST LINK INBOUND
FREQUENCY PORT "link_rx_clk_p" 300 MHz;
FREQUENCY NET "u_core.u_link.clk_lrx" 150 MHz;
LOCATE COMP "link_rx_clk_p" SITE "H25";
IOBUF PORT "link_rx_clk_p" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_rx_data_p[0]" SITE "K25";
IOBUF PORT "link_rx_data_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_rx_data_p[1]" SITE "K24";
IOBUF PORT "link_rx_data_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_rx_data_p[2]" SITE "L25";
IOBUF PORT "link_rx_data_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_rx_data_p[3]" SITE "K26";
IOBUF PORT "link_rx_data_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_rx_data_p[4]" SITE "N26";
IOBUF PORT "link_rx_data_p[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_rx_data_p[5]" SITE "N24";
IOBUF PORT "link_rx_data_p[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_rx_data_p[6]" SITE "P23";
IOBUF PORT "link_rx_data_p[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_rx_data_p[7]" SITE "P21";
IOBUF PORT "link_rx_data_p[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_rx_data_p[8]" SITE "R23";
IOBUF PORT "link_rx_data_p[8]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_rx_data_p[9]" SITE "R21";
IOBUF PORT "link_rx_data_p[9]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_rx_data_p[10]" SITE "V23";
IOBUF PORT "link_rx_data_p[10]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_rx_data_p[11]" SITE "U21";
IOBUF PORT "link_rx_data_p[11]" IO_TYPE=LVDS DIFFRESISTOR=100;

# HOST LINK OUTBOUND
FREQUENCY NET "clk_link_eclk" 300 MHz;
FREQUENCY NET "clk_link_eclk90" 300 MHz;
FREQUENCY NET "u_core.u_link.clk_ltx" 150 MHz;
LOCATE COMP "link_tx_clk_p" SITE "J6";
IOBUF PORT "link_tx_clk_p" IO_TYPE=LVDS;
LOCATE COMP "link_tx_data_p[0]" SITE "H3";
IOBUF PORT "link_tx_data_p[0]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_data_p[1]" SITE "K2";
IOBUF PORT "link_tx_data_p[1]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_data_p[2]" SITE "L2";
IOBUF PORT "link_tx_data_p[2]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_data_p[3]" SITE "N1";
IOBUF PORT "link_tx_data_p[3]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_data_p[4]" SITE "P4";
IOBUF PORT "link_tx_data_p[4]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_data_p[5]" SITE "R4";
IOBUF PORT "link_tx_data_p[5]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_data_p[6]" SITE "V4";
IOBUF PORT "link_tx_data_p[6]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_data_p[7]" SITE "W4";
IOBUF PORT "link_tx_data_p[7]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_data_p[8]" SITE "T3";
IOBUF PORT "link_tx_data_p[8]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_data_p[9]" SITE "P2";
IOBUF PORT "link_tx_data_p[9]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_data_p[10]" SITE "V1";
IOBUF PORT "link_tx_data_p[10]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_data_p[11]" SITE "V3";
IOBUF PORT "link_tx_data_p[11]" IO_TYPE=LVDS;

# RGMII PORT 0
FREQUENCY PORT "rgmii0_rxc" 125 MHz;
LOCATE COMP "rgmii0_rxc" SITE "H2";
IOBUF PORT "rgmii0_rxc" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii0_rx_ctl" SITE "H1";
IOBUF PORT "rgmii0_rx_ctl" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii0_rxd[0]" SITE "K3";
IOBUF PORT "rgmii0_rxd[0]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii0_rxd[1]" SITE "L3";
IOBUF PORT "rgmii0_rxd[1]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii0_rxd[2]" SITE "K1";
IOBUF PORT "rgmii0_rxd[2]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii0_rxd[3]" SITE "L1";
IOBUF PORT "rgmii0_rxd[3]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii0_txc" SITE "N3";
IOBUF PORT "rgmii0_txc" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii0_tx_ctl" SITE "M3";
IOBUF PORT "rgmii0_tx_ctl" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii0_txd[0]" SITE "P6";
IOBUF PORT "rgmii0_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii0_txd[1]" SITE "N4";
IOBUF PORT "rgmii0_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii0_txd[2]" SITE "R6";
IOBUF PORT "rgmii0_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii0_txd[3]" SITE "T4";
IOBUF PORT "rgmii0_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# RGMII PORT 1
FREQUENCY PORT "rgmii1_rxc" 125 MHz;
LOCATE COMP "rgmii1_rxc" SITE "K4";
IOBUF PORT "rgmii1_rxc" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii1_rx_ctl" SITE "L4";
IOBUF PORT "rgmii1_rx_ctl" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii1_rxd[0]" SITE "F5";
IOBUF PORT "rgmii1_rxd[0]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii1_rxd[1]" SITE "F4";
IOBUF PORT "rgmii1_rxd[1]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii1_rxd[2]" SITE "H5";
IOBUF PORT "rgmii1_rxd[2]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii1_rxd[3]" SITE "H6";
IOBUF PORT "rgmii1_rxd[3]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii1_txc" SITE "K5";
IOBUF PORT "rgmii1_txc" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii1_tx_ctl" SITE "J4";
IOBUF PORT "rgmii1_tx_ctl" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii1_txd[0]" SITE "M6";
IOBUF PORT "rgmii1_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii1_txd[1]" SITE "M4";
IOBUF PORT "rgmii1_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii1_txd[2]" SITE "H4";
IOBUF PORT "rgmii1_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii1_txd[3]" SITE "L5";
IOBUF PORT "rgmii1_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# RGMII PORT 2
FREQUENCY PORT "rgmii2_rxc" 125 MHz;
LOCATE COMP "rgmii2_rxc" SITE "N6";
IOBUF PORT "rgmii2_rxc" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii2_rx_ctl" SITE "N5";
IOBUF PORT "rgmii2_rx_ctl" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii2_rxd[0]" SITE "F2";
IOBUF PORT "rgmii2_rxd[0]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii2_rxd[1]" SITE "F1";
IOBUF PORT "rgmii2_rxd[1]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii2_rxd[2]" SITE "E4";
IOBUF PORT "rgmii2_rxd[2]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii2_rxd[3]" SITE "F3";
IOBUF PORT "rgmii2_rxd[3]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii2_txc" SITE "D2";
IOBUF PORT "rgmii2_txc" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii2_tx_ctl" SITE "E1";
IOBUF PORT "rgmii2_tx_ctl" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii2_txd[0]" SITE "E3";
IOBUF PORT "rgmii2_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii2_txd[1]" SITE "D1";
IOBUF PORT "rgmii2_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii2_txd[2]" SITE "D4";
IOBUF PORT "rgmii2_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii2_txd[3]" SITE "D3";
IOBUF PORT "rgmii2_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# RGMII PORT 3
FREQUENCY PORT "rgmii3_rxc" 125 MHz;
LOCATE COMP "rgmii3_rxc" SITE "H24";
IOBUF PORT "rgmii3_rxc" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii3_rx_ctl" SITE "J24";
IOBUF PORT "rgmii3_rx_ctl" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii3_rxd[0]" SITE "W23";
IOBUF PORT "rgmii3_rxd[0]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii3_rxd[1]" SITE "V21";
IOBUF PORT "rgmii3_rxd[1]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii3_rxd[2]" SITE "W22";
IOBUF PORT "rgmii3_rxd[2]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii3_rxd[3]" SITE "W21";
IOBUF PORT "rgmii3_rxd[3]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii3_txc" SITE "T24";
IOBUF PORT "rgmii3_txc" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii3_tx_ctl" SITE "U24";
IOBUF PORT "rgmii3_tx_ctl" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii3_txd[0]" SITE "R24";
IOBUF PORT "rgmii3_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii3_txd[1]" SITE "P24";
IOBUF PORT "rgmii3_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii3_txd[2]" SITE "P25";
IOBUF PORT "rgmii3_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii3_txd[3]" SITE "P26";
IOBUF PORT "rgmii3_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# PHY MANAGEMENT
LOCATE COMP "phy_mdc[0]" SITE "B1";
IOBUF PORT "phy_mdc[0]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "phy_mdio[0]" SITE "B3";
IOBUF PORT "phy_mdio[0]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "phy_mdc[1]" SITE "T25";
IOBUF PORT "phy_mdc[1]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "phy_mdio[1]" SITE "R26";
IOBUF PORT "phy_mdio[1]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "phy_reset_n[0]" SITE "U6";
IOBUF PORT "phy_reset_n[0]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "phy_int_n[0]" SITE "U4";
IOBUF PORT "phy_int_n[0]" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "phy_reset_n[1]" SITE "C2";
IOBUF PORT "phy_reset_n[1]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "phy_int_n[1]" SITE "C1";
IOBUF PORT "phy_int_n[1]" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "phy_reset_n[2]" SITE "C4";
IOBUF PORT "phy_reset_n[2]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "phy_int_n[2]" SITE "C3";
IOBUF PORT "phy_int_n[2]" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "phy_reset_n[3]" SITE "V26";
IOBUF PORT "phy_reset_n[3]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "phy_int_n[3]" SITE "U25";
IOBUF PORT "phy_int_n[3]" IO_TYPE=LVCMOS25 PULLMODE=UP;

# CONFIGURATION FLASH AND RELOAD
LOCATE COMP "flash_cs_n" SITE "AA2";
IOBUF PORT "flash_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 PULLMODE=UP;
LOCATE COMP "flash_dq[0]" SITE "AE2";
IOBUF PORT "flash_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 PULLMODE=UP;
LOCATE COMP "flash_dq[1]" SITE "AD2";
IOBUF PORT "flash_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 PULLMODE=UP;
LOCATE COMP "flash_dq[2]" SITE "AF2";
IOBUF PORT "flash_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 PULLMODE=UP;
LOCATE COMP "flash_dq[3]" SITE "AE1";
IOBUF PORT "flash_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 PULLMODE=UP;
LOCATE COMP "programn_out" SITE "AA1";
IOBUF PORT "programn_out" IO_TYPE=LVCMOS33 DRIVE=4 OPENDRAIN=ON;
