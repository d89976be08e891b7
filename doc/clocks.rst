Clock and reset plan
====================

The 25 MHz board oscillator enters on PCLKT0_0 and feeds three of the four
PLLs over the primary clock network. The host forwards its own clock for the
inbound link, and each PHY brings its receive clock. ``rtl/io/clock_reset.sv``
holds the PLLs and the reset of every domain, ``rtl/io/link_rx_io.sv`` and
``rtl/io/link_tx_io.sv`` make the two 150 MHz link word clocks, and
``rtl/io/rgmii_io.sv`` passes each receive clock to its MAC.

Clocks
------

==========  ========  ===================================  ================================================
Clock       MHz       Source                               Used by
==========  ========  ===================================  ================================================
osc         25        oscillator, ``osc_25m`` on PCLKT0_0  PLL references, clock watchdogs, refresh outage
                                                           watch, soft reset hold, gearing sequencers
core        90        PLL_CORE CLKOP                       transport units, register bus, PHY management
mem         125       PLL_MEM CLKOP                        SDRAM controllers and pins, MAC transmit, RGMII
                                                           transmit pins
ltx_eclk    300       PLL_LINK CLKOP, ECLKSYNCB bank 6     outbound data lanes
ltx_eclk90  300, 90°  PLL_LINK CLKOS, ECLKSYNCB bank 7     outbound forwarded clock lane
ltx         150       CLKDIVF of ltx_eclk                  host link transmit word side
lrx_eclk    300       ``link_rx_clk_p``, ECLKSYNCB bank 3  inbound lanes
lrx         150       CLKDIVF of lrx_eclk                  host link receive word side
rx0 to rx3  125       ``rgmiiN_rxc``                       RGMII receive cells, MAC receive
==========  ========  ===================================  ================================================

We took the dividers from ``ecppll -i 25 -o <MHz>`` for each PLL, adding
``--clkout1 300 --phase1 90`` for CLKOS of PLL_LINK. The data sheet's sysCLOCK PLL timing table allows an input of 8 to
400 MHz, a VCO of 400 to 800 MHz and outputs of 3.125 to 400 MHz.

=========  ========  =========  =========  ====  =====  ======  ======  ======
PLL        CLKI_DIV  CLKFB_DIV  Output     DIV   PFD    VCO     CPHASE  FPHASE
=========  ========  =========  =========  ====  =====  ======  ======  ======
PLL_CORE   5         18         CLKOP      7     5      630     3       0
PLL_MEM    1         5          CLKOP      5     25     625     2       0
PLL_LINK   1         12         CLKOP      2     25     600     1       0
PLL_LINK   1         12         CLKOS      2     25     600     1       4
=========  ========  =========  =========  ====  =====  ======  ======  ======

Every PLL feeds back from CLKOP. The VCO is ``25 / CLKI_DIV * CLKFB_DIV *
CLKOP_DIV`` MHz. A phase step is an eighth of a VCO period, so the four
``FPHASE`` steps of CLKOS delay it by 0.833 ns, which is 90° at 300 MHz. The
board reset also resets the three PLLs.

The constraints give every clock its frequency. The oscillator, the inbound
forwarded clock and the four receive clocks are ``FREQUENCY PORT`` lines. The
PLL outputs and word clocks are ``FREQUENCY NET`` lines, so ``toe_top`` must
keep these net names:

- ``clk_core``, ``clk_mem``, ``clk_link_eclk`` and ``clk_link_eclk90`` for the
  ``clock_reset`` outputs,
- ``u_core.u_link.clk_lrx`` and ``u_core.u_link.clk_ltx``, which means the host
  link stays instanced as ``u_link`` in ``u_core`` and names its word clock nets
  ``clk_lrx`` and ``clk_ltx``.

nextpnr-ecp5 warns and ignores a ``FREQUENCY NET`` whose net does not exist, so
``check_pins.py --netlist`` checks the names against the flattened netlist.
nextpnr-ecp5 also derives the edge clocks and word clocks from the PLL and CLKDIVF settings,
and in a test placement of the shell it derived the same 300 and 150 MHz.

Edge clocks and gearing
-----------------------

Each x2 gearing block has an edge clock from ECLKSYNCB and a word clock from
CLKDIVF. The outbound lanes of bank 6 and the forwarded clock of bank 7 have
one ECLKSYNCB each, both stopped and started together, and share the word clock
divided from the bank 6 edge clock. The inbound lanes use the bank 3 edge clock
from ``link_rx_clk_p``.

The gearing must restart with the divider in a known phase of the edge clock,
so ``gearing_reset`` runs this sequence on the osc clock, 8 osc cycles (320 ns)
a step:

1. Assert ECLKSYNCB ``STOP``, which stops the edge clock while it is low.
2. Assert CLKDIVF ``RST`` and the ``RST`` of every IDDRX2F or ODDRX2F cell.
3. Hold both while the link reset or a restart request is present. On the
   transmit side, also hold while PLL_LINK is unlocked.
4. Release ``RST``, then release ``STOP``.
5. Report ``gearing_running``, and release the word reset (``rst_lrx`` or
   ``rst_ltx``) through a synchronizer on the word clock.

The host link asks for a restart with ``restart`` after a lock loss. The
restart touches only the gearing, the lane delays keep their taps, and
``rst_lrx`` or ``rst_ltx`` stays asserted until the sequence ends.

``rst_link`` is taken like a restart request, through the same two-flop
synchronizer, and the sequencer has no reset of its own. Its flops start from
configuration with ``STOP`` and ``RST`` asserted, as in step 3. A link reset
therefore stops the edge clock before it resets the divider and the DDR cells,
and never cuts a word clock pulse short.

Word bit order
--------------

A 48-bit word carries four bits on each of the twelve lanes, most significant
bit first. The order is the same in both directions and the forwarded clock
lane carries no data.

=====  ===========  =============================
Lane   Word bits    Bits in time order
=====  ===========  =============================
0      3 to 0       3, 2, 1, 0
1      7 to 4       7, 6, 5, 4
2      11 to 8      11, 10, 9, 8
3      15 to 12     15, 14, 13, 12
4      19 to 16     19, 18, 17, 16
5      23 to 20     23, 22, 21, 20
6      27 to 24     27, 26, 25, 24
7      31 to 28     31, 30, 29, 28
8      35 to 32     35, 34, 33, 32
9      39 to 36     39, 38, 37, 36
10     43 to 40     43, 42, 41, 40
11     47 to 44     47, 46, 45, 44
=====  ===========  =============================

Lane ``k`` is ``link_tx_data_p[k]`` outbound and ``link_rx_data_p[k]`` inbound.
Each ``align_word`` pulse moves that inbound lane's word boundary one bit later
in the stream, so four pulses return it to its first alignment. In simulation a
word crosses the transmit and receive gearing in 4 word clocks.

Resets
------

Every domain has its own active-high reset, asserted asynchronously and
released by a three-flop ``reset_sync`` on the domain's own clock. Every domain
but osc also has a notice, an osc-domain level that rises four osc cycles
(160 ns) before the domain's reset asserts and falls before the reset is
released. The notices are the ``reset_notice`` outputs of ``clock_reset``,
numbered like the soft reset bits. The request and notice flops of each domain
are placed by the units that read the notice, so each domain takes the board
reset through a ``reset_copy`` of its own. They set one osc cycle after the
board reset asserts, while every domain reset is already asserted, and all of
them release in the same cycle.

==============================  ========  ==========================================  ========  ======
Reset                           Released  Asserted by                                 Soft bit  Notice
==============================  ========  ==========================================  ========  ======
``rst_osc``                     osc       board reset, soft reset                     0         none
``rst_core``                    core      board reset, soft reset, PLL_CORE unlocked  1         yes
``rst_mem``                     mem       board reset, soft reset, PLL_MEM unlocked   2         yes
``rst_link``                    osc       board reset, soft reset                     3         yes
``rst_rx[0]`` to ``rst_rx[3]``  rxN       board reset, soft reset                     4 to 7    yes
``rst_lrx``                     lrx       ``rst_link``, restart                       none      none
``rst_ltx``                     ltx       ``rst_link``, restart, PLL_LINK unlocked    none      none
==============================  ========  ==========================================  ========  ======

The MAC adds its own receive-clock watchdog to ``rst_rx``, as the spec's port
list for ``mac`` states. ``rst_link`` is released on the osc clock because the
gearing sequencers, which it resets, run there.

Soft reset requests come from a core-domain vector, one bit a domain, so that
a testbench can reset each domain alone. The bits are levels. A bit is taken
into the osc domain by a two-flop synchronizer, and a loss of lock of PLL_CORE
or PLL_MEM is taken the same way as a request of its domain. A request raises
the notice at once. The domain reset asserts four osc cycles later and stays
asserted while the request is seen and for 20 osc cycles (800 ns) after it
clears. Only the board reset clears these osc flops, so a request bit held in a
register that ``rst_core`` itself clears still gives a whole reset. A request
must stay set for at least two osc cycles (80 ns) unless it is held until its
reset asserts.

The board reset asserts every reset and notice at once. Its release reaches
the osc domain after three osc cycles. Each other domain follows five osc
cycles later, or 20 osc cycles after its PLL is seen locked, and then three
cycles of its own clock.

What each reset clears
~~~~~~~~~~~~~~~~~~~~~~

A port whose logic is in reset holds its ``ready`` and ``valid`` low, as the
specification requires. A port whose logic sits behind a crossing into a domain
in reset must hold its ``ready`` low too. Each unit takes the reset of the far
domain and its notice through a ``far_reset`` cell, a two-flop synchronizer
and an output register on its own clock, so every flag that its running logic
reads changes only on its own clock edges. The cell gives two levels:

- ``hold`` is high from the notice until the far reset has been released. The
  unit holds its ports and consumers off with it, so nothing reads a crossing
  flag while the far pointers jump.
- ``flush`` follows the far reset itself and empties the near side of each
  crossing once the far side is in reset.

Because the notice leads the reset by four osc cycles (160 ns) and the cell
takes at most four cycles of the slowest receiving clock (44 ns at 90 MHz),
the near side is held off before any far pointer moves. The loss of RXC is
seen by the MAC watchdog in the core domain, and its ``rx_down`` flop flushes
the core side of the receive FIFO at once.

The MAC receive side takes ``rx_down`` through a ``far_reset`` on RXC, and
the receive reset follows that flop, so a core reset or a lost RXC never
clears an rx flop between its clock edges. While RXC is stopped the receive
side keeps its state, including the FIFO write pointer. This is safe because
``rx_down`` rises with the core reset and stays high until RXC has run for
1,024 core cycles (11.4 us), which keeps the core side of the FIFO in reset
long after the receive side has been reset by three RXC edges.

The entries marked "owner to confirm" describe the behaviour the spec assigns to
another unit and must be confirmed by that unit's owner.

======  ===================================================  ========================================================
Domain  Its reset alone clears                               What the other domains see
======  ===================================================  ========================================================
osc     receive-clock watchdogs, forwarded-clock watchdog,   Watchdogs restart, so ``rx_up`` and the link's clock
        SDRAM refresh outage timer, soft reset holds         watch read as lost until they see the clock again. A
        (``rst_osc`` only, the holds use the board reset)    MAC may drop its frame in progress and the link may
                                                             retrain (owner to confirm).
core    every transport unit, connection and page state,     The mem side of each SDRAM channel finishes the
        register bus, core sides of all crossings            command in progress and then sees an empty queue. MAC
                                                             receive sides drop frames while their FIFO is held.
                                                             The host link starts a new link session as for a link
                                                             reset, with the card's session number one higher,
                                                             while its lanes stay trained. The host sees the new
                                                             number in the card's INIT and re-initialises its own
                                                             end.
mem     SDRAM controllers and refresh, MAC transmit sides,   Core keeps the SDRAM command queue, reissues unfinished
        ``sdram_io`` output enable                           commands after the reset, and reads caught by it end
                                                             with ``error``. MAC transmit ports hold ``tx_ready`` low.
                                                             A frame on the wire is cut short. SDRAM pins keep
                                                             ``cs_n`` high from the controller's reset values
                                                             (owner to confirm).
link    gearing, lane alignment and word lock of both        Core sees ``link_up`` low. Both directions retrain,
        directions, through ``rst_lrx`` and ``rst_ltx``,     and the link re-initialises through the INIT exchange
        and the link layer (sequence numbers, replay         with the card's session number one higher. Frames in
        buffer, credits, every crossing buffer behind the    the crossing buffers are lost, a payload frame cut by
        link)                                                the reset ends with a discard word, and connections
                                                             stay installed. Only a lock loss keeps the link layer
                                                             and resumes with a replay.
rxN     MAC receive side of port N (preamble, FCS, receive   Core stops getting frames from port N. A partial frame
        FIFO write side), ``rgmii_io`` receive flags         ends with ``error`` and is discarded. Other ports and
                                                             the transmit side of port N run on (owner to confirm).
======  ===================================================  ========================================================

The shared ``async_fifo`` and ``link_fifo`` take each side's own reset and
empty both sides when either is reset. Each side sees the far reset through a
two-flop ``sync_level`` on its own clock, so its flags never change between
its clock edges. In the cycles before that flush the far pointer may jump, and
the unit's ``hold`` covers them.

Far-side reset rule
~~~~~~~~~~~~~~~~~~~

A reset crossing is correct when it meets these structural rules, which a
netlist or source check can test without timing:

- In its own domain the output of ``reset_sync`` drives only asynchronous reset
  or preset pins and the data inputs of ``reset_copy`` flops.
- A reset or notice of domain A reaches domain B only at the data input of a
  ``sync_level`` clocked by B, alone or inside ``far_reset``, ``async_fifo`` or
  ``link_fifo``, or at the ``rst_in`` of a ``reset_sync`` clocked by B. The
  second form is used only for the domain resets of ``clock_reset`` and the
  gearing word resets.
- Where the clock of B may stop but a request of A stays high until that clock
  has run (``rx_down`` for the MAC receive side, the cold reset request of the
  host link), the request is taken through a synchronizer clocked by B and its
  output drives the ``rst_in`` of B's ``reset_sync``. Every flop of B then
  changes only on its own clock edges.
- A flop of B that reads a flag of a crossing and is not reset together with
  that crossing's far side is held off by the ``hold`` of a ``far_reset`` for
  the far domain.
- A flop of B that reads a flop of B reset by the second form is reset by the
  same sources, or it only holds data behind a valid flag that is.

Cold reset of the host link
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The link layers on lrx and ltx are reset by ``rst_link`` and by the core reset.
Either word clock can be stopped when the reset comes, by a lost forwarded
clock, an unlocked PLL_LINK or the gearing sequence, so the reset is held as a
request in the osc domain:

- ``rst_link`` sets the request at once, and the core reset sets it through a
  two-flop synchronizer on the osc clock.
- lrx and ltx each take the request through a two-flop ``sync_level`` without
  reset, whose output drives the ``rst_in`` of that domain's ``reset_sync``.
  ``rst_lrx_link`` and ``rst_ltx_link`` therefore assert and release a few
  flop delays after an edge of their own clock.
- The request is dropped once the reset sources have ended and the osc domain
  sees both ``rst_lrx_link`` and ``rst_ltx_link`` asserted through a two-flop
  synchronizer. Both link layers are then in reset at the same time, which the
  lrx to ltx handshakes rely on.
- The core side takes the request through its ``far_reset``. Its ``hold``
  holds the core ports off from the link notice, and its ``flush`` keeps the
  core ends of the crossing buffers empty, until the request is dropped.

The word-side synchronizers have no reset, because a gearing reset (a retrain)
must keep the link layer. They have two stages against the three of
``reset_sync``, so the request that is set at power-up reaches each chain before
the chain, which starts asserted, can release.

While a word clock is stopped its link layer keeps its state. When the clock
runs again, the link layer runs for two edges before its reset asserts.
Nothing that it takes or sends in those edges is used, because the core side
and the other word side are held or in reset until the request is dropped, and
its own reset then clears it. The flops that read the link
layer without its reset (the outbound word at the ODDRX2F lanes, the error run
of the physical layer, the session number and the counter copy) see it change
only after their own clock edges, so ``make check-resets`` finds no far-side
reset in lrx or ltx and needs no waiver.

Clock crossings
---------------

Every crossing is one of four kinds. Each bound is the largest routed delay from
the launching flop to the first flop of the destination, checked on the routed
design of both variants.

- Gray FIFO (``async_fifo``). Pointers step by one. Every pointer bit must arrive
  within one period of the faster of the two clocks, so no two bits of a pointer
  change inside one sampling window.
- Held value under handshake (``cdc_value``). The value and the request toggle
  leave on the same edge, and the destination takes the value two of its own
  edges after it sees the request. Every value bit must arrive within one
  destination period.
- Two-flop level (``sync_level``). Each bit is an independent level. The bound of
  one destination period only limits the latency.
- Reset release (``reset_sync``). The released reset must reach every flop of the
  domain within one period of that domain's clock, because nextpnr-ecp5 does not
  time recovery to asynchronous resets. The link layer resets assert from an
  lrx or ltx flop in the same way, so their assertion must also reach every
  flop and its readers within one word clock period.

===================================  ==============  ===========  =======================  ==========  ==============================
Crossing                             From            To           Kind                     Bound (ns)  Owner
===================================  ==============  ===========  =======================  ==========  ==============================
MAC receive frames                   rxN             core         Gray FIFO                8.0         mac, to confirm
MAC transmit frames                  core            mem          Gray FIFO                8.0         mac, to confirm
MAC receive counters                 rxN             core         handshake                11.1        mac, to confirm
MAC transmit counters                mem             core         handshake                11.1        mac, to confirm
MAC station address                  core            mem, rxN     handshake                8.0         mac, to confirm
Receive clock watchdog               rxN             osc, core    two-flop level           11.1        mac, to confirm
Receive reset request, ``rx_down``   core            rxN          two-flop level           8.0         mac
Far-side reset of MAC FIFOs          core, mem, rxN  each other   two-flop level           8.0         mac, to confirm
Reset notices                        osc             core, mem    two-flop level           8.0         ``far_reset``
SDRAM commands                       core            mem          Gray FIFO                8.0         sdram_channel, to confirm
SDRAM write data                     core            mem          Gray FIFO                8.0         sdram_channel, to confirm
SDRAM read data, completions         mem             core         Gray FIFO                8.0         sdram_channel, to confirm
SDRAM counters                       mem             core         handshake                11.1        sdram_channel, to confirm
Refresh outage                       osc             core         two-flop level           11.1        sdram_channel, to confirm
Far-side reset of SDRAM FIFOs        core, mem       each other   two-flop level           8.0         sdram_channel, to confirm
Far-side reset of link buffers       osc, lrx, ltx   core         two-flop level           11.1        host_link, to confirm
Cold reset request of the link       core            osc          two-flop level           40.0        host_link
Cold reset of the link layer         osc             lrx, ltx     two-flop level           6.7         host_link
Link layer reset taken               lrx, ltx        osc          two-flop level           40.0        host_link
Inbound frames                       lrx             core         Gray FIFO                6.7         host_link, to confirm
Outbound frames                      core            ltx          Gray FIFO                6.7         host_link, to confirm
Link state of the receiver           lrx             ltx          handshake                6.7         host_link
Link counters                        lrx, ltx        core         handshake                11.1        host_link, to confirm
Link status, ``link_up``             lrx, ltx        core         two-flop level           11.1        host_link, to confirm
Forwarded-clock watchdog             lrx             osc          two-flop level           40.0        host_link, to confirm
Gearing restart request              any             osc          two-flop level           40.0        ``gearing_reset``
PLL_LINK lock                        PLL             osc          two-flop level           40.0        ``link_tx_io``
Gearing running                      osc             lrx, ltx     reset release            6.7         ``link_rx_io``, ``link_tx_io``
ECLKSYNCB ``STOP``                   osc             edge clock   primitive synchronizer   40.0        ``gearing_reset``
CLKDIVF and DDR cell ``RST``         osc             edge clock   edge clock stopped       40.0        ``gearing_reset``
Soft reset requests                  core            osc          two-flop level           40.0        ``clock_reset``
PLL_CORE and PLL_MEM lock            PLL             osc          two-flop level           40.0        ``clock_reset``
Board reset                          pin             osc          reset release            40.0        ``clock_reset``
Domain resets                        osc, PLL lock   each domain  reset release            one period  ``clock_reset``
MDIO input, PHY interrupts           pins            core         two-flop level           11.1        ``mdio_master``
===================================  ==============  ===========  =======================  ==========  ==============================

Two paths inside one clock need a bound of their own:

- The SDRAM data output enable leaves from a fabric flop, because nextpnr-ecp5
  does not pack it into IOLOGIC. The SDRAM samples at the middle of the mem
  cycle, 4.0 ns after the launch edge, and we assume a 1.5 ns SDRAM setup time,
  so the enable must reach all 32 DQ pads within 2.5 ns of the mem clock edge.
- The IDDRX1F outputs of ``sdram_io`` feed the controller without a fabric flop.
  They are ordinary mem-domain paths that nextpnr-ecp5 times.

Interface timing
----------------

The RGMII PHYs are strapped for internal delay in both directions. TXC leaves
edge-aligned with the data through its own ODDRX1F. The PHY centres RXC in the
receive data, and a ``DELAYG`` in ``SCLK_CENTERED`` mode (39 taps in the placed
configuration) adds to each data input the insertion delay of the primary clock.

``sdram_io`` forwards the SDRAM clock inverted, so the SDRAM samples command,
address and write data in the middle of the cycle in which they leave.

- A command or write word that the controller presents before mem edge ``n``
  leaves the I/O cells on edge ``n`` and is sampled by the SDRAM half a cycle
  later. The output enable follows the same edge.
- A DQ value present at the falling mem edge of cycle ``k`` appears on ``dq_in``
  right after rising edge ``k + 1``, so the controller registers it on edge
  ``k + 2``. With CAS latency ``CL``, data for a READ that leaves on edge ``n``
  is registered by the controller on edge ``n + CL + 2`` (``CAPTURE_FALL`` set).
- ``CAPTURE_FALL`` clear takes the rising-edge sample half a cycle later, for
  a board whose round trip is longer. The controller then registers the data
  on edge ``n + CL + 3``.

Interface timing budgets
------------------------

The budgets below use data sheet style figures that we have not measured.
Every figure marked (assumed) must be replaced by the part's or the board's
own value before sign-off.

SDRAM commands and write data leave from identical ODDRX1F cells, and the
inverted SDRAM clock rises 4.0 ns after them. With a pin-to-pin skew of 0.5 ns
(assumed) the SDRAM sees 3.5 ns of setup and 3.5 ns of hold against its 1.5 ns
and 0.8 ns (assumed).

For reads we call the delay from the mem edge to the SDRAM clock at the part
``d_clk``, the flight time of the data back ``d_fly`` and the primary clock
insertion at the IDDRX1F, less the data input delay, ``d_ins``. The falling
edge sample then has a setup margin of ``8 + d_ins - d_clk - tAC - d_fly`` and
a hold margin of ``d_clk + tOH + d_fly - d_ins``.

=================================  ==========  ==================
Figure                             Value (ns)  Source
=================================  ==========  ==================
tAC, CL 3                          5.4         SDRAM (assumed)
tOH                                2.7         SDRAM (assumed)
``d_clk``                          1.5         FPGA and board (assumed)
``d_fly``                          0.5         board (assumed)
``d_ins``                          0 to 3.0    FPGA (assumed)
Setup margin before IDDRX1F setup  0.6 to 3.6  derived
Hold margin before IDDRX1F hold    1.7 to 4.7  derived
=================================  ==========  ==================

RGMII receive data arrives with RXC centred by the PHY's internal delay, about
2.0 ns from each data edge (assumed 1.2 ns minimum setup and hold at the
pins). DELAYG in ``SCLK_CENTERED`` mode returns the clock insertion delay to
the data, so the IDDRX1F keeps about 1.2 ns each side less its own setup or hold
(assumed 0.5 ns), which leaves 0.7 ns. RGMII transmit data and TXC leave from
identical ODDRX1F cells edge-aligned, and the PHY's internal delay of about
2.0 ns centres them. The ±0.5 ns transmit skew that RGMII allows must cover the
pin-to-pin skew of those cells (assumed within it).

The host link runs at 600 Mb/s, a unit interval of 1.667 ns. The outbound
clock leaves 0.833 ns after the data edges. Inbound, each lane's DELAYF covers
128 taps of about 25 ps (assumed), 3.2 ns or nearly two unit intervals, so
training can centre any static skew between lane and clock.

Simulation
----------

The models in ``sim/ecp5`` were run with every wrapper and with
``clock_reset`` in Icarus 13 (``iverilog -g2012``) and Verilator 5
(``--binary --timing``), with the same results in both. The runs checked the PLL
periods and the 0.833 ns CLKOS lag, each soft reset alone, lock loss when the
oscillator stops, an RGMII loop with a 2 ns receive clock delay, the SDRAM
command, write and read capture timing given above, 300 words across the link
gearing, the ALIGNWD slip, the DELAYF tap limits, a receive gearing restart and
MDIO write and read frames. These testbenches are not part of the repository.

We did not check the routed-delay bounds above. nextpnr-ecp5 times the
synchronous paths of every clock but has no timing endpoint on a tristate
control or an asynchronous reset, and no script yet reads the routed delays of
the crossing nets.
