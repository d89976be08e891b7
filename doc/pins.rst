Pin and bank plan
=================

The card uses 234 of the 259 user I/O of the LFE5U-85F in the CABGA554 package.
One constraint file, ``constraints/toe.lpf``, places every pin for both
variants, because the shell keeps its pins, I/O standards and I/O registers
across them. ``scripts/check_pins.py`` checks the file against the Trellis
database and against the port table below.

Top-level ports
---------------

The top level ``toe_top`` has exactly these ports. An LVDS pair appears by its
``_p`` side only, and ``IO_TYPE=LVDS`` claims the complement ball.

====================  =====  =========
Port                  Width  Direction
====================  =====  =========
osc_25m               1      input
board_reset_n         1      input
link_rx_clk_p         1      input
link_rx_data_p[11:0]  12     input
link_tx_clk_p         1      output
link_tx_data_p[11:0]  12     output
rgmii0_txc            1      output
rgmii0_tx_ctl         1      output
rgmii0_txd[3:0]       4      output
rgmii0_rxc            1      input
rgmii0_rx_ctl         1      input
rgmii0_rxd[3:0]       4      input
rgmii1_txc            1      output
rgmii1_tx_ctl         1      output
rgmii1_txd[3:0]       4      output
rgmii1_rxc            1      input
rgmii1_rx_ctl         1      input
rgmii1_rxd[3:0]       4      input
rgmii2_txc            1      output
rgmii2_tx_ctl         1      output
rgmii2_txd[3:0]       4      output
rgmii2_rxc            1      input
rgmii2_rx_ctl         1      input
rgmii2_rxd[3:0]       4      input
rgmii3_txc            1      output
rgmii3_tx_ctl         1      output
rgmii3_txd[3:0]       4      output
rgmii3_rxc            1      input
rgmii3_rx_ctl         1      input
rgmii3_rxd[3:0]       4      input
phy_mdc[1:0]          2      output
phy_mdio[1:0]         2      inout
phy_reset_n[3:0]      4      output
phy_int_n[3:0]        4      input
sdram0_clk            1      output
sdram0_cke            1      output
sdram0_cs_n           1      output
sdram0_ras_n          1      output
sdram0_cas_n          1      output
sdram0_we_n           1      output
sdram0_ba[1:0]        2      output
sdram0_a[12:0]        13     output
sdram0_dqm[3:0]       4      output
sdram0_dq[31:0]       32     inout
sdram1_clk            1      output
sdram1_cke            1      output
sdram1_cs_n           1      output
sdram1_ras_n          1      output
sdram1_cas_n          1      output
sdram1_we_n           1      output
sdram1_ba[1:0]        2      output
sdram1_a[12:0]        13     output
sdram1_dqm[3:0]       4      output
sdram1_dq[31:0]       32     inout
flash_cs_n            1      output
flash_dq[3:0]         4      inout
programn_out          1      output
====================  =====  =========

A few ports need a word of explanation.

- ``phy_mdc[0]`` and ``phy_mdio[0]`` form the management bus of PHYs 0 to 2 on
  the left side, and ``phy_mdc[1]`` and ``phy_mdio[1]`` the bus of PHY 3 on the
  right. The board is assumed to pull each MDIO line up to 2.5 V.
- ``phy_reset_n`` is held low until the host releases it through the PHY
  management registers. ``phy_int_n`` is open drain on the PHY side.
- In user mode nothing reads the flash. ``toe_top`` holds ``flash_cs_n`` high
  and leaves ``flash_dq`` undriven. The flash clock is the dedicated
  configuration clock pin, which is not a user I/O and needs no port.
- ``programn_out`` is wired to PROGRAMN on the board. Its buffer is open drain,
  so ``toe_top`` drives it low to reload and high otherwise.

PHY management registers
------------------------

``mdio_master`` answers on the register bus at base ``0x9000``. It runs MDC at
2.25 MHz (20 core cycles a half period) on the bus that the command selects.

======  =============  ======  ==========================================================
Offset  Name           Access  Meaning
======  =============  ======  ==========================================================
0x00    MDIO_COMMAND   RW      A write starts a frame. Bits 31:30 are the opcode (01 write,
                               10 read), bit 29 the bus, 25:21 the PHY address, 20:16 the
                               register and 15:0 the write data. A write while busy or with
                               another opcode is refused with ``error``. A read returns the
                               last accepted command.
0x04    MDIO_STATUS    R       Bit 31 is busy, bits 15:0 the data of the last read frame.
0x08    PHY_CONTROL    RW      Bit N holds PHY N in reset (``phy_reset_n[N]`` low). All
                               four are set after a core reset.
0x0C    PHY_INTERRUPT  R       Bit N is set while ``phy_int_n[N]`` is low.
======  =============  ======  ==========================================================

Any other offset, and a write to a read-only register, is answered with
``error``.

Banks
-----

We read the bank, pad and pad function of every ball from
``ECP5/LFE5U-85F/iodb.json`` of the Trellis database.

====  ======  =====  =========  =====  ====  ======================================================
Bank  Side    Balls  A/B pairs  VCCIO  Used  Contents
====  ======  =====  =========  =====  ====  ======================================================
0     top     32     16         3.3 V  32    oscillator on PCLKT0_0, SDRAM channel 0 (31 pins)
1     top     40     20         3.3 V  40    SDRAM channel 0 (26 pins), SDRAM channel 1 (14 pins)
2     right   32     8          3.3 V  32    SDRAM channel 1 data
3     right   48     12         2.5 V  42    host link inbound, PHY 3, MDIO bus 1
4     bottom  14     7          3.3 V  12    SDRAM channel 1 (11 pins), board reset
6     left    48     12         2.5 V  38    host link outbound data on A/B pads, PHY 0 on C/D pads
7     left    32     8          2.5 V  32    outbound forwarded clock, PHYs 1 and 2, MDIO bus 0
8     bottom  13     6          3.3 V  6     configuration flash, reload output
====  ======  =====  =========  =====  ====  ======================================================

The database confirms the plan's bank sizes. The package has
32 + 40 + 32 + 48 + 14 + 48 + 32 + 13 = 259 user I/O, bank 5 has none, and
banks 3 and 6 have twelve A/B pairs each. The 234 pins divide as follows.

- 52 LVDS pins: 13 inbound pairs and 13 outbound pairs.
- 48 RGMII pins: 12 for each of four PHYs.
- 114 SDRAM pins: 57 for each of two channels.
- 20 other pins: the oscillator, the board reset, four MDIO pins, four PHY
  resets, four PHY interrupts, five flash pins and the reload output.

The three 2.5 V banks hold 128 balls and carry 112 pins (52 + 48 + 12). The
3.3 V banks hold 131 balls and carry 122 pins (114 + 8). Banks 0 and 1 hold 72
balls, and after the oscillator 71 remain, which is channel 0 (57) and 14 pins
of channel 1. Channel 1 then takes all 32 balls of bank 2 and 11 of bank 4
(14 + 32 + 11 = 57). No bank mixes 2.5 V and 3.3 V signals.

The database differs from the plan's wording in one place. PCLKT3_0 and
PCLKC3_0 are the C/D pads of row 47 in bank 3, while PCLKT3_1 is the A pad of
the same row. The inbound forwarded clock therefore sits on a C/D pair, and
PHY 3's receive clock takes one of the twelve A/B pairs of bank 3 (H24, with J24
used single-ended for its RX_CTL). The twelve inbound data pairs use the six
A/B pairs and six C/D pairs of rows 50 to 77. Only LVDS outputs need the A/B
pads, and nextpnr-ecp5 places LVDS inputs with ``DIFFRESISTOR=100`` on the C/D
pairs of bank 3.

Clock pins
----------

=============  ===================  =======  ============
Clock          Port                 Ball     Pad function
=============  ===================  =======  ============
osc            ``osc_25m``          A12      PCLKT0_0
lrx forwarded  ``link_rx_clk_p``    H25/H26  PCLKT3_0
rx0            ``rgmii0_rxc``       H2       PCLKT6_0
rx1            ``rgmii1_rxc``       K4       PCLKT7_1
rx2            ``rgmii2_rxc``       N6       PCLKT7_0
rx3            ``rgmii3_rxc``       H24      PCLKT3_1
=============  ===================  =======  ============

The oscillator reaches the three PLLs on the primary clock network. The inbound
forwarded clock drives the edge clock of bank 3 through ECLKSYNCB, and each PHY
receive clock drives its IDDRX1F cells on a primary clock.

Placement by interface
----------------------

- The outbound data lanes 0 to 11 take the A/B pairs of bank 6 in row order
  (rows 47 to 92), and the forwarded clock takes the A/B pair of row 38 in
  bank 7. The lanes of bank 6 and the clock of bank 7 each have their own edge
  clock from PLL_LINK.
- The inbound lanes take rows 50 to 77 of bank 3, lane 2n on the A/B pair and
  lane 2n + 1 on the C/D pair of the same row, next to the clock in row 47.
- PHY 0 takes the C/D pads of rows 47 to 77 in bank 6. PHY 1 takes rows 35 to
  44 and PHY 2 rows 14 to 20 and 44 of bank 7. PHY 3 takes rows 47 and 80 to
  86 of bank 3.
- SDRAM channel 0 runs along bank 0 (DQ 0 to 15, DQM 0 and 1, address) and the
  left half of bank 1 (DQ 16 to 31, DQM 2 and 3, bank address, command, CKE,
  clock). Channel 1 has its address and CKE in the right end of bank 1, its
  data in bank 2 and its bank address, DQM, command and clock in bank 4.
- The flash uses the configuration pins of bank 8 (CSSPIN, D0 to D3), and the
  reload output uses D7, which master SPI configuration leaves free.

I/O registers
-------------

Every shell interface flop sits in the I/O cell, except the SDRAM data output
enable, because nextpnr-ecp5 does not pack a tristate flop into IOLOGIC beside
an ODDRX1F (``syn_useioff`` on that flop fails to pack). The clock plan bounds
the routed delay of that enable.

==================================================  ===============  =====================
Pins                                                Cells            Clock
==================================================  ===============  =====================
``link_rx_data_p``                                  DELAYF, IDDRX2F  lrx edge and word
``link_tx_data_p``                                  ODDRX2F          ltx edge and word
``link_tx_clk_p``                                   ODDRX2F          ltx 90 degree edge
``rgmiiN_txc``, ``rgmiiN_tx_ctl``, ``rgmiiN_txd``   ODDRX1F          mem
``rgmiiN_rx_ctl``, ``rgmiiN_rxd``                   DELAYG, IDDRX1F  rxN
SDRAM clock, command, address, DQM, DQ out          ODDRX1F          mem
SDRAM DQ in                                         IDDRX1F          mem
SDRAM DQ output enable                              fabric flop      mem
MDIO, PHY resets, PHY interrupts                    fabric flops     core
==================================================  ===============  =====================

Drive and termination
---------------------

- LVDS outputs use the fixed ECP5 LVDS driver, and the host is assumed to
  terminate each pair with 100 ohm. LVDS inputs are terminated on chip with
  ``DIFFRESISTOR=100``.
- SDRAM outputs use 8 mA with fast slew, and RGMII outputs fast slew. The
  board is assumed to route them point to point without series resistors
  (assumed, to be checked against the board's signal-integrity runs).
- MDC, MDIO and the PHY resets use slow slew.
- Trellis sets ``DRIVE`` only on 3.3 V pins, so the 2.5 V outputs keep the
  default drive strength and the constraints give them none.
- Inputs that can float (board reset, PHY interrupts, MDIO, flash) have the
  on-chip pull-up.

Pin list
--------

==================  =======  ====  ===  ========  =========  ================================  ========================
Port                Ball     Bank  Pad  Standard  Direction  Drive and termination             Pad function
==================  =======  ====  ===  ========  =========  ================================  ========================
link_rx_clk_p       H25/H26  3     CD   LVDS      input      on-chip 100 ohm                   PCLKT3_0
link_rx_data_p[0]   K25/J26  3     AB   LVDS      input      on-chip 100 ohm                   GR_PCLK3_0
link_rx_data_p[1]   K24/L24  3     CD   LVDS      input      on-chip 100 ohm                   GR_PCLK3_1
link_rx_data_p[2]   L25/M26  3     AB   LVDS      input      on-chip 100 ohm
link_rx_data_p[3]   K26/L26  3     CD   LVDS      input      on-chip 100 ohm
link_rx_data_p[4]   N26/N25  3     AB   LVDS      input      on-chip 100 ohm
link_rx_data_p[5]   N24/M24  3     CD   LVDS      input      on-chip 100 ohm
link_rx_data_p[6]   P23/P22  3     AB   LVDS      input      on-chip 100 ohm
link_rx_data_p[7]   P21/N23  3     CD   LVDS      input      on-chip 100 ohm
link_rx_data_p[8]   R23/T22  3     AB   LVDS      input      on-chip 100 ohm
link_rx_data_p[9]   R21/T23  3     CD   LVDS      input      on-chip 100 ohm
link_rx_data_p[10]  V23/U22  3     AB   LVDS      input      on-chip 100 ohm
link_rx_data_p[11]  U21/U23  3     CD   LVDS      input      on-chip 100 ohm
link_tx_clk_p       J6/K6    7     AB   LVDS      output     LVDS driver, 100 ohm at receiver
link_tx_data_p[0]   H3/J3    6     AB   LVDS      output     LVDS driver, 100 ohm at receiver  PCLKT6_1
link_tx_data_p[1]   K2/J1    6     AB   LVDS      output     LVDS driver, 100 ohm at receiver  GR_PCLK6_0
link_tx_data_p[2]   L2/M1    6     AB   LVDS      output     LVDS driver, 100 ohm at receiver
link_tx_data_p[3]   N1/N2    6     AB   LVDS      output     LVDS driver, 100 ohm at receiver
link_tx_data_p[4]   P4/P5    6     AB   LVDS      output     LVDS driver, 100 ohm at receiver
link_tx_data_p[5]   R4/T5    6     AB   LVDS      output     LVDS driver, 100 ohm at receiver
link_tx_data_p[6]   V4/U5    6     AB   LVDS      output     LVDS driver, 100 ohm at receiver
link_tx_data_p[7]   W4/V6    6     AB   LVDS      output     LVDS driver, 100 ohm at receiver
link_tx_data_p[8]   T3/U3    6     AB   LVDS      output     LVDS driver, 100 ohm at receiver
link_tx_data_p[9]   P2/P1    6     AB   LVDS      output     LVDS driver, 100 ohm at receiver
link_tx_data_p[10]  V1/U2    6     AB   LVDS      output     LVDS driver, 100 ohm at receiver
link_tx_data_p[11]  V3/W1    6     AB   LVDS      output     LVDS driver, 100 ohm at receiver
rgmii0_rxc          H2       6     C    LVCMOS25  input      none                              PCLKT6_0
rgmii0_rx_ctl       H1       6     D    LVCMOS25  input      none                              PCLKC6_0
rgmii0_rxd[0]       K3       6     C    LVCMOS25  input      none                              GR_PCLK6_1
rgmii0_rxd[1]       L3       6     D    LVCMOS25  input      none
rgmii0_rxd[2]       K1       6     C    LVCMOS25  input      none
rgmii0_rxd[3]       L1       6     D    LVCMOS25  input      none
rgmii0_txc          N3       6     C    LVCMOS25  output     fast
rgmii0_tx_ctl       M3       6     D    LVCMOS25  output     fast
rgmii0_txd[0]       P6       6     C    LVCMOS25  output     fast
rgmii0_txd[1]       N4       6     D    LVCMOS25  output     fast
rgmii0_txd[2]       R6       6     C    LVCMOS25  output     fast
rgmii0_txd[3]       T4       6     D    LVCMOS25  output     fast
rgmii1_rxc          K4       7     A    LVCMOS25  input      none                              PCLKT7_1
rgmii1_rx_ctl       L4       7     B    LVCMOS25  input      none                              PCLKC7_1
rgmii1_rxd[0]       F5       7     A    LVCMOS25  input      none
rgmii1_rxd[1]       F4       7     B    LVCMOS25  input      none
rgmii1_rxd[2]       H5       7     C    LVCMOS25  input      none                              VREF1_7
rgmii1_rxd[3]       H6       7     D    LVCMOS25  input      none
rgmii1_txc          K5       7     A    LVCMOS25  output     fast                              GR_PCLK7_1
rgmii1_tx_ctl       J4       7     B    LVCMOS25  output     fast
rgmii1_txd[0]       M6       7     C    LVCMOS25  output     fast                              GR_PCLK7_0
rgmii1_txd[1]       M4       7     D    LVCMOS25  output     fast
rgmii1_txd[2]       H4       7     C    LVCMOS25  output     fast
rgmii1_txd[3]       L5       7     D    LVCMOS25  output     fast
rgmii2_rxc          N6       7     C    LVCMOS25  input      none                              PCLKT7_0
rgmii2_rx_ctl       N5       7     D    LVCMOS25  input      none                              PCLKC7_0
rgmii2_rxd[0]       F2       7     A    LVCMOS25  input      none
rgmii2_rxd[1]       F1       7     B    LVCMOS25  input      none
rgmii2_rxd[2]       E4       7     C    LVCMOS25  input      none
rgmii2_rxd[3]       F3       7     D    LVCMOS25  input      none
rgmii2_txc          D2       7     A    LVCMOS25  output     fast
rgmii2_tx_ctl       E1       7     B    LVCMOS25  output     fast
rgmii2_txd[0]       E3       7     C    LVCMOS25  output     fast
rgmii2_txd[1]       D1       7     D    LVCMOS25  output     fast
rgmii2_txd[2]       D4       7     A    LVCMOS25  output     fast
rgmii2_txd[3]       D3       7     B    LVCMOS25  output     fast
rgmii3_rxc          H24      3     A    LVCMOS25  input      none                              PCLKT3_1
rgmii3_rx_ctl       J24      3     B    LVCMOS25  input      none                              PCLKC3_1
rgmii3_rxd[0]       W23      3     A    LVCMOS25  input      none
rgmii3_rxd[1]       V21      3     B    LVCMOS25  input      none
rgmii3_rxd[2]       W22      3     C    LVCMOS25  input      none
rgmii3_rxd[3]       W21      3     D    LVCMOS25  input      none
rgmii3_txc          T24      3     A    LVCMOS25  output     fast
rgmii3_tx_ctl       U24      3     B    LVCMOS25  output     fast
rgmii3_txd[0]       R24      3     C    LVCMOS25  output     fast
rgmii3_txd[1]       P24      3     D    LVCMOS25  output     fast
rgmii3_txd[2]       P25      3     A    LVCMOS25  output     fast
rgmii3_txd[3]       P26      3     B    LVCMOS25  output     fast
phy_mdc[0]          B1       7     C    LVCMOS25  output     slow
phy_mdio[0]         B3       7     D    LVCMOS25  inout      slow, pull-up
phy_mdc[1]          T25      3     C    LVCMOS25  output     slow
phy_mdio[1]         R26      3     D    LVCMOS25  inout      slow, pull-up
phy_reset_n[0]      U6       6     C    LVCMOS25  output     slow
phy_int_n[0]        U4       6     D    LVCMOS25  input      pull-up
phy_reset_n[1]      C2       7     A    LVCMOS25  output     slow                              ULC_GPLL0T_IN
phy_int_n[1]        C1       7     B    LVCMOS25  input      pull-up                           ULC_GPLL0C_IN
phy_reset_n[2]      C4       7     C    LVCMOS25  output     slow
phy_int_n[2]        C3       7     D    LVCMOS25  input      pull-up
phy_reset_n[3]      V26      3     A    LVCMOS25  output     slow
phy_int_n[3]        U25      3     B    LVCMOS25  input      pull-up
sdram0_dq[0]        A2       0     A    LVCMOS33  inout      8 mA, fast                        ULC_GPLL1T_IN
sdram0_dq[1]        A3       0     B    LVCMOS33  inout      8 mA, fast                        ULC_GPLL1C_IN
sdram0_dq[2]        B4       0     A    LVCMOS33  inout      8 mA, fast
sdram0_dq[3]        A4       0     B    LVCMOS33  inout      8 mA, fast
sdram0_dq[4]        D5       0     A    LVCMOS33  inout      8 mA, fast
sdram0_dq[5]        C5       0     B    LVCMOS33  inout      8 mA, fast
sdram0_dq[6]        E6       0     A    LVCMOS33  inout      8 mA, fast
sdram0_dq[7]        D6       0     B    LVCMOS33  inout      8 mA, fast
sdram0_dq[8]        C6       0     A    LVCMOS33  inout      8 mA, fast
sdram0_dq[9]        B6       0     B    LVCMOS33  inout      8 mA, fast
sdram0_dq[10]       A5       0     A    LVCMOS33  inout      8 mA, fast
sdram0_dq[11]       A6       0     B    LVCMOS33  inout      8 mA, fast
sdram0_dq[12]       A8       0     A    LVCMOS33  inout      8 mA, fast
sdram0_dq[13]       A9       0     B    LVCMOS33  inout      8 mA, fast
sdram0_dq[14]       B8       0     A    LVCMOS33  inout      8 mA, fast
sdram0_dq[15]       C8       0     B    LVCMOS33  inout      8 mA, fast
sdram0_dqm[0]       E8       0     A    LVCMOS33  output     8 mA, fast
sdram0_dqm[1]       D8       0     B    LVCMOS33  output     8 mA, fast
sdram0_a[0]         D9       0     A    LVCMOS33  output     8 mA, fast
sdram0_a[1]         C9       0     B    LVCMOS33  output     8 mA, fast
sdram0_a[2]         E10      0     A    LVCMOS33  output     8 mA, fast
sdram0_a[3]         D10      0     B    LVCMOS33  output     8 mA, fast
sdram0_a[4]         C10      0     A    LVCMOS33  output     8 mA, fast
sdram0_a[5]         B10      0     B    LVCMOS33  output     8 mA, fast
sdram0_a[6]         A10      0     A    LVCMOS33  output     8 mA, fast
sdram0_a[7]         A11      0     B    LVCMOS33  output     8 mA, fast
sdram0_a[8]         C11      0     A    LVCMOS33  output     8 mA, fast                        GR_PCLK0_1
sdram0_a[9]         B11      0     B    LVCMOS33  output     8 mA, fast                        GR_PCLK0_0
sdram0_a[10]        E11      0     A    LVCMOS33  output     8 mA, fast                        PCLKT0_1
sdram0_a[11]        D11      0     B    LVCMOS33  output     8 mA, fast                        PCLKC0_1
sdram0_a[12]        A13      0     B    LVCMOS33  output     8 mA, fast                        PCLKC0_0
sdram0_dq[16]       E13      1     A    LVCMOS33  inout      8 mA, fast                        PCLKT1_1
sdram0_dq[17]       E14      1     B    LVCMOS33  inout      8 mA, fast                        PCLKC1_1
sdram0_dq[18]       D13      1     A    LVCMOS33  inout      8 mA, fast                        PCLKT1_0
sdram0_dq[19]       D14      1     B    LVCMOS33  inout      8 mA, fast                        PCLKC1_0
sdram0_dq[20]       C13      1     A    LVCMOS33  inout      8 mA, fast                        GR_PCLK1_0
sdram0_dq[21]       C14      1     B    LVCMOS33  inout      8 mA, fast                        GR_PCLK1_1
sdram0_dq[22]       B13      1     A    LVCMOS33  inout      8 mA, fast
sdram0_dq[23]       B14      1     B    LVCMOS33  inout      8 mA, fast
sdram0_dq[24]       A14      1     A    LVCMOS33  inout      8 mA, fast
sdram0_dq[25]       A15      1     B    LVCMOS33  inout      8 mA, fast
sdram0_dq[26]       D16      1     A    LVCMOS33  inout      8 mA, fast
sdram0_dq[27]       E16      1     B    LVCMOS33  inout      8 mA, fast
sdram0_dq[28]       B16      1     A    LVCMOS33  inout      8 mA, fast
sdram0_dq[29]       C16      1     B    LVCMOS33  inout      8 mA, fast
sdram0_dq[30]       A16      1     A    LVCMOS33  inout      8 mA, fast
sdram0_dq[31]       A17      1     B    LVCMOS33  inout      8 mA, fast
sdram0_dqm[2]       B17      1     A    LVCMOS33  output     8 mA, fast
sdram0_dqm[3]       C17      1     B    LVCMOS33  output     8 mA, fast
sdram0_ba[0]        D17      1     A    LVCMOS33  output     8 mA, fast
sdram0_ba[1]        E17      1     B    LVCMOS33  output     8 mA, fast
sdram0_cs_n         C18      1     A    LVCMOS33  output     8 mA, fast
sdram0_ras_n        D18      1     B    LVCMOS33  output     8 mA, fast
sdram0_cas_n        E19      1     A    LVCMOS33  output     8 mA, fast
sdram0_we_n         D19      1     B    LVCMOS33  output     8 mA, fast
sdram0_cke          C19      1     A    LVCMOS33  output     8 mA, fast
sdram0_clk          B19      1     B    LVCMOS33  output     8 mA, fast
sdram1_a[0]         A18      1     A    LVCMOS33  output     8 mA, fast
sdram1_a[1]         A19      1     B    LVCMOS33  output     8 mA, fast
sdram1_a[2]         A21      1     A    LVCMOS33  output     8 mA, fast
sdram1_a[3]         A22      1     B    LVCMOS33  output     8 mA, fast
sdram1_a[4]         B21      1     A    LVCMOS33  output     8 mA, fast
sdram1_a[5]         C21      1     B    LVCMOS33  output     8 mA, fast
sdram1_a[6]         D21      1     A    LVCMOS33  output     8 mA, fast
sdram1_a[7]         E21      1     B    LVCMOS33  output     8 mA, fast
sdram1_a[8]         C22      1     A    LVCMOS33  output     8 mA, fast
sdram1_a[9]         D22      1     B    LVCMOS33  output     8 mA, fast
sdram1_a[10]        A23      1     A    LVCMOS33  output     8 mA, fast
sdram1_a[11]        B23      1     B    LVCMOS33  output     8 mA, fast
sdram1_a[12]        A24      1     A    LVCMOS33  output     8 mA, fast                        URC_GPLL1T_IN
sdram1_cke          A25      1     B    LVCMOS33  output     8 mA, fast                        URC_GPLL1C_IN
sdram1_dq[0]        C25      2     A    LVCMOS33  inout      8 mA, fast                        URC_GPLL0T_IN
sdram1_dq[1]        C26      2     B    LVCMOS33  inout      8 mA, fast                        URC_GPLL0C_IN
sdram1_dq[2]        C23      2     C    LVCMOS33  inout      8 mA, fast
sdram1_dq[3]        C24      2     D    LVCMOS33  inout      8 mA, fast
sdram1_dq[4]        D23      2     A    LVCMOS33  inout      8 mA, fast
sdram1_dq[5]        D24      2     B    LVCMOS33  inout      8 mA, fast
sdram1_dq[6]        B26      2     C    LVCMOS33  inout      8 mA, fast
sdram1_dq[7]        B24      2     D    LVCMOS33  inout      8 mA, fast
sdram1_dq[8]        D25      2     A    LVCMOS33  inout      8 mA, fast
sdram1_dq[9]        E26      2     B    LVCMOS33  inout      8 mA, fast
sdram1_dq[10]       E24      2     C    LVCMOS33  inout      8 mA, fast
sdram1_dq[11]       D26      2     D    LVCMOS33  inout      8 mA, fast
sdram1_dq[12]       F25      2     A    LVCMOS33  inout      8 mA, fast
sdram1_dq[13]       F26      2     B    LVCMOS33  inout      8 mA, fast
sdram1_dq[14]       E23      2     C    LVCMOS33  inout      8 mA, fast
sdram1_dq[15]       F24      2     D    LVCMOS33  inout      8 mA, fast
sdram1_dq[16]       F22      2     A    LVCMOS33  inout      8 mA, fast
sdram1_dq[17]       F23      2     B    LVCMOS33  inout      8 mA, fast
sdram1_dq[18]       H22      2     C    LVCMOS33  inout      8 mA, fast                        VREF1_2
sdram1_dq[19]       H21      2     D    LVCMOS33  inout      8 mA, fast
sdram1_dq[20]       J21      2     A    LVCMOS33  inout      8 mA, fast
sdram1_dq[21]       K21      2     B    LVCMOS33  inout      8 mA, fast
sdram1_dq[22]       H23      2     C    LVCMOS33  inout      8 mA, fast
sdram1_dq[23]       L22      2     D    LVCMOS33  inout      8 mA, fast
sdram1_dq[24]       K22      2     A    LVCMOS33  inout      8 mA, fast                        GR_PCLK2_1
sdram1_dq[25]       J23      2     B    LVCMOS33  inout      8 mA, fast
sdram1_dq[26]       M21      2     C    LVCMOS33  inout      8 mA, fast                        GR_PCLK2_0
sdram1_dq[27]       M23      2     D    LVCMOS33  inout      8 mA, fast
sdram1_dq[28]       K23      2     A    LVCMOS33  inout      8 mA, fast                        PCLKT2_1
sdram1_dq[29]       L23      2     B    LVCMOS33  inout      8 mA, fast                        PCLKC2_1
sdram1_dq[30]       N21      2     C    LVCMOS33  inout      8 mA, fast                        PCLKT2_0
sdram1_dq[31]       N22      2     D    LVCMOS33  inout      8 mA, fast                        PCLKC2_0
sdram1_ba[0]        AA22     4     A    LVCMOS33  output     8 mA, fast
sdram1_ba[1]        AA23     4     B    LVCMOS33  output     8 mA, fast
sdram1_dqm[0]       AB24     4     A    LVCMOS33  output     8 mA, fast
sdram1_dqm[1]       AA24     4     B    LVCMOS33  output     8 mA, fast
sdram1_dqm[2]       AB25     4     A    LVCMOS33  output     8 mA, fast
sdram1_dqm[3]       AA25     4     B    LVCMOS33  output     8 mA, fast
sdram1_cs_n         AE25     4     A    LVCMOS33  output     8 mA, fast
sdram1_ras_n        AD25     4     B    LVCMOS33  output     8 mA, fast
sdram1_cas_n        AF25     4     A    LVCMOS33  output     8 mA, fast
sdram1_we_n         AE26     4     B    LVCMOS33  output     8 mA, fast
sdram1_clk          AD26     4     A    LVCMOS33  output     8 mA, fast
osc_25m             A12      0     A    LVCMOS33  input      none                              PCLKT0_0
board_reset_n       AC26     4     B    LVCMOS33  input      pull-up
flash_cs_n          AA2      8     A    LVCMOS33  output     8 mA, pull-up                     HOLDN/DI/BUSY/CSSPIN/CEN
flash_dq[0]         AE2      8     B    LVCMOS33  inout      8 mA, pull-up                     D0/MOSI/IO0
flash_dq[1]         AD2      8     A    LVCMOS33  inout      8 mA, pull-up                     D1/MISO/IO1
flash_dq[2]         AF2      8     B    LVCMOS33  inout      8 mA, pull-up                     D2/IO2
flash_dq[3]         AE1      8     A    LVCMOS33  inout      8 mA, pull-up                     D3/IO3
programn_out        AA1      8     A    LVCMOS33  output     4 mA, open drain                  D7/IO7
==================  =======  ====  ===  ========  =========  ================================  ========================

Checking the constraints
------------------------

``scripts/check_pins.py`` reads ``constraints/toe.lpf``, the port table and pin
list above and the Trellis database, and fails on any of these:

- a line that is not a comment, ``LOCATE``, ``IOBUF``, ``FREQUENCY`` or
  ``BANK ... VCCIO``,
- a ball that is not a user I/O of CABGA554, or a ball used twice (the
  complement ball of an LVDS pair counts),
- a port of the table without ``LOCATE`` and ``IOBUF``, or a constraint on a
  name that is not a port,
- a pin list row whose ball or standard differs from the constraints,
- an I/O standard whose VCCIO disagrees with another pin of the bank or with
  the bank's ``BANK`` line,
- LVDS outside banks 2, 3, 6 and 7, an LVDS output off an A pad, or LVDS on the
  complement side of a pair,
- a clock input off its clock pad (the oscillator on PCLKT0_0, the inbound
  forwarded clock on PCLKT3_0, each RXC on a PCLK or GR_PCLK pad), or a clock
  input without ``FREQUENCY PORT``,
- ``DRIVE`` on a pin other than 3.3 V, which Trellis would ignore,
- a total other than 234 pins.

Given with ``--netlist`` a yosys JSON of the top level, written after
``flatten`` and before synthesis (synthesis turns an undriven inout into an
output), it also compares the ports of ``toe_top`` with the table and checks that every ``FREQUENCY NET`` names a net of
the netlist. nextpnr-ecp5 itself accepts an LVDS output on a C pad and a 3.3 V
standard in a 2.5 V bank without a message, so this check is the only guard for
those two rules.

The files ``tests/cases/pins_*.lpf`` are bad copies of the constraints, and the
check must fail on each.

====================================  ==============================================
Case                                  Fault
====================================  ==============================================
``pins_lvds_output_c_pad.lpf``        outbound lane 7 moved to the C pad W5
``pins_mixed_vccio.lpf``              ``rgmii3_txd[0]`` set to LVCMOS33 in bank 3
``pins_osc_off_clock_pad.lpf``        oscillator moved to bank 4
``pins_ball_twice.lpf``               ``sdram1_dq[5]`` placed on the ball of DQ 4
``pins_missing_port.lpf``             ``phy_int_n[2]`` left without constraints
``pins_unparsed_line.lpf``            a constraint written without its semicolon
``pins_rxc_off_clock_pad.lpf``        ``rgmii1_rxc`` swapped onto a plain pad
``pins_drive_on_2v5.lpf``             ``DRIVE`` given on the 2.5 V pin ``rgmii2_txc``
====================================  ==============================================
