Gigabit MAC
===========

Each port has one ``mac``. It sits between the RGMII I/O cells of
``rgmii_io`` and the core. Transmit runs on the 125 MHz mem clock and receive
on the PHY's RXC, while the frame streams and the registers are on the 90 MHz
core clock. Frames cross between the core and the wire
through two asynchronous FIFOs of 512 × 36 bits, one DP16KD each, in which a
word is the ``word_t`` of the core streams. The MAC handles gigabit GMII bytes
only.

Transmit
--------

The core sends an Ethernet frame without FCS on ``tx``. The MAC stores it in
the transmit FIFO and, when its last word is in, writes a one-bit token into a
second FIFO of 16 entries. The transmit side on the mem clock moves a token into
a register of its own and starts a frame only from that register, so the whole
frame is in the FIFO before its first byte leaves (store and forward). The next
token is taken while a frame is sent, so frames follow each other after
twelve idle cycles.

On the wire a frame is:

- seven bytes of ``0x55`` and the SFD ``0xD5``,
- the frame bytes, byte 0 of each word first,
- zero bytes up to 60 bytes when the frame is shorter,
- the FCS, the complemented CRC-32 sent low byte first,
- twelve idle cycles before the next preamble.

A 60-byte frame therefore takes 84 byte times, which is 1.488 Mframes/s at
line rate. ``gmii_tx_er`` is always low.

The token carries the frame's ``error`` flag. A frame with ``error`` set on its
last word is read out of the FIFO and discarded without touching the wire. The
core side also cuts a frame that reaches 381 words (more than 1,520 bytes). The
381st word is written as the last one with ``error`` set, and the rest of the
frame is accepted and thrown away. A longer frame could never fit the FIFO, and
its token would never come.

Store and forward rules out an underrun. The token is written in the same core
cycle as the frame's last word, and both FIFO pointers cross to the mem clock
through two-flop synchronizers, so the data is visible at most one mem cycle
after the token. The first word is needed ten cycles after the token is taken
from its FIFO, and later words every four cycles.

Words leave the block RAM into a staging register beside it, which loads on the
FIFO read alone. The framing logic keeps the current and the next word in
registers of its own, and the staging side reads only while it holds a credit
for a free place there. Two credits cover the two framing words and the words on
the way. A used word returns its credit a cycle later, and the word read with it
reaches the framing registers three cycles after that, before the four cycles of
the word in use have passed. The transmit side asserts both rules in simulation
(``mac_tx underrun`` and ``mac_tx word queue overflow``).

The framing logic writes each byte into a line stage together with its enable
and two flags, one for bytes that go into the CRC and one for FCS bytes. The
CRC and the GMII outputs are fed from these flops, so the CRC takes no input
from the framing byte multiplexer and the GMII outputs follow the framing state
by two cycles. The CRC is set to its start value in every cycle in which the
stage carries neither kind of byte, and each FCS byte shifts it right by eight.

Line rate needs the next frame complete by the end of the gap. A 1,514-byte
frame needs 379 words. While one such frame drains at a word every 32 ns, the
core writes the next at a word every 11.1 ns, so the next frame is complete
after 246 words, about 984 bytes into the current one.

Receive
-------

The receive side runs on RXC. Its input flops take ``gmii_rxd``, ``gmii_rx_dv``
and ``gmii_rx_er``, and a frame starts at the first ``0xD5`` seen while
``gmii_rx_dv`` is high after idle or ``0x55`` bytes. A preamble of any length,
none included, is accepted. Any other byte before the SFD makes the MAC ignore
the rest of that burst. The frame ends when ``gmii_rx_dv`` falls.

Every byte goes into the CRC, and a good frame leaves the residue
``0xDEBB20E3``. The last four bytes are held back in a window, so the FCS never
reaches the core. Data bytes are packed four to a word, byte 0 in
``data[31:24]``. A full word waits until the next one fills or the frame ends,
so the last word always carries ``last`` and ``empty``, and ``error`` when the
frame is bad. The core side reads the receive FIFO at up to one word per core
cycle.

Words reach the FIFO through two registers. The framing logic, which sits by
the pins, registers each word request in a handoff register. The write stage
beside the FIFO loads the word on a handoff alone and keeps its write request
in a flop of its own, which also starts the FIFO's pointer logic. The stage
alone decides whether a data word is lost, and it reports every written data
word, lost data word and written terminator to the framing logic a cycle later.
The outcome of a frame therefore comes seven cycles after the input flop of
``gmii_rx_dv`` first reads low, and an SFD is recognized from that cycle on. The
gap and the preamble before the next SFD must together take at least seven byte
times.

Each frame after its SFD has exactly one outcome, and the first that applies
is counted.

==========  ====================================================  ====================
Outcome     Condition                                             Seen by the core
==========  ====================================================  ====================
drop        FIFO full at the first word, or a terminator still    nothing
            owed from an earlier frame
overflow    FIFO full at a later word                             words so far, then a
                                                                  terminator word
code        ``gmii_rx_er`` during the frame                       frame, ``error`` set
runt        fewer than 64 bytes with the FCS                      frame, ``error`` set,
                                                                  nothing if no data byte
oversize    more than 1,522 bytes with the FCS, data after byte   first 1,518 bytes,
            1,518 is not kept                                     ``error`` set
FCS         bad CRC residue                                       frame, ``error`` set
good        none of the above                                     frame
==========  ====================================================  ====================

The MAC is never back-pressured. When the FIFO has no room the frame is
dropped or cut, never stalled. A cut frame is closed with a terminator word
(data zero, ``empty`` 0, ``last`` and ``error`` set) as soon as the FIFO has
room. A frame whose SFD reaches the input flop no later than the cycle after
the terminator is written is dropped whole. The parser takes a word in every
cycle, so in operation the receive FIFO does not fill.

Receive clock watchdog
----------------------

A three-bit counter on RXC, reset only by ``rst_rx``, gives a heartbeat in its
top bit, which toggles every four RXC cycles. The core domain takes it through
a two-flop synchronizer and watches its edges.

- After 32 core cycles (356 ns) without an edge, ``rx_up`` goes low at once.
- ``rx_up`` goes high after 1,024 core cycles (11.4 µs) with no such silence.
- ``rx_up`` is low after a core reset until the clock has qualified again.

The receive side is held in reset while ``rx_up`` is low. The reset is asserted
asynchronously and released through a three-flop synchronizer on RXC, so it
stays asserted until RXC runs again. The core side of the receive FIFO is
flushed by the ``rx_down`` flop itself on the same core edge, and the frame in
progress is lost. The transmit side and the other ports are
not affected.

At 100 Mb/s RXC runs at 25 MHz and its heartbeat edges are 160 ns apart, so
``rx_up`` stays high, but the MAC does not decode nibble data. At 10 Mb/s the
port reads as down.

Resets
------

Every FIFO is emptied on both sides when either side is reset, so its pointers
never disagree. Each side takes its own domain's reset and sees the far reset
through two flops on its own clock. Counters live in the domain where they
count and are cleared only by that domain's own reset input.

The logic that keeps running is held off from the notice of the far reset,
which comes four osc cycles before the reset, until the far reset has been
released. Each hold comes from a ``far_reset`` cell on the holding side's clock:

- ``rst_tx`` holds the core side, so ``tx_ready`` is low and a frame that the
  core was writing is dropped to its last word.
- ``rst_rx`` holds the core side of the receive FIFO, which then sends a
  terminator if a frame was open.
- ``rst_core`` holds the start of frames on the mem side, so no frame starts,
  and then resets the transmit side on the mem clock. A frame on the wire is
  cut short at that reset.

=====================  ========================================================
Reset                  Effect
=====================  ========================================================
``rst_core``           ``station_mac`` cleared. ``rx_up`` low until RXC
                       qualifies again, which holds the receive side in reset.
                       Both FIFOs flushed, no frame started from the notice
                       on, a frame on the wire cut short.
                       Counters kept, their core copies read zero until the
                       next snapshot.
``rst_tx``             Transmit FIFO flushed, a frame on the wire cut short,
                       transmit counters cleared. ``tx_ready`` is low from the
                       notice to the end of the reset. A frame that the core was writing when the
                       reset began is accepted to its last word and discarded.
``rst_rx``             Receive side and FIFO reset, receive counters cleared.
                       The heartbeat stops with it, so a reset longer than
                       356 ns also takes ``rx_up`` low for 11.4 µs after it.
RXC lost               As ``rst_rx``, but the counters are kept.
=====================  ========================================================

When the receive FIFO is flushed while the core has taken part of a frame, the
core side sends a terminator word before anything else, so the parser never
joins two frames. While the logic behind a port is in reset the MAC holds its
``tx_ready`` or ``rx_valid`` low. ``tx_ready`` rises a few core cycles after
the last of ``rst_core`` and ``rst_tx`` falls, once both sides of the FIFO have
left their flush. The register port answers from the first cycle
after ``rst_core``.

Clock crossings
---------------

==========================  ===========  ===========  ==========================================
Crossing                    From         To           Kind
==========================  ===========  ===========  ==========================================
Transmit frames             core         mem          Gray FIFO, 512 × 36, block RAM
Transmit tokens             core         mem          Gray FIFO, 16 × 1, LUT RAM
Receive frames              rxN          core         Gray FIFO, 512 × 36, block RAM
Transmit counters           mem          core         one counter a handshake, 34 bits
Receive counters            rxN          core         one counter a handshake, 35 bits
RXC heartbeat               rxN          core         ``sync_level``
FIFO far-side resets        core, mem,   each other   ``sync_level`` in the FIFO
                            rxN
Reset holds                 osc, mem,    core, mem    ``far_reset``
                            rxN, core
RXC loss                    core         rxN          ``reset_sync``
==========================  ===========  ===========  ==========================================

``station_mac`` is used by the parser and the segment builder, which both run on
the core clock, so it never crosses. ``clk_osc`` is not used.

Counters
--------

The counters of each side live in a LUT RAM on that side's clock
(``mac_counters``). One adder serves them all. Events wait in small pending
counts, and a sweep adds them to one counter a cycle, so every counter is
brought up to date within nine cycles of its clock. A reset of the side
clears the RAM in the first sweep after it.

The core side keeps a copy of all eleven counters in a LUT RAM of 16 words,
which the register port reads in the cycle of the request. Each side sends one
counter at a time, taken as the sweep writes it and held stable from the
request toggle until the acknowledge returns, so a copy is never a mix of two
values. A copy of the next counter waits until the handshake is idle and the
sweep comes round to it. With the handshake taking about nine RXC cycles, every
receive copy is renewed at least every 1.3 µs and every transmit copy at least
every 0.4 µs, and a register read sees a value no older than that. When both
sides deliver in the same core cycle, the receive copy is written first and the
transmit side holds its copy one cycle longer. A read while RXC is stopped
returns the last copy.

Registers
---------

The block is at ``0x1000 + 0x100 * port``. The top level routes a request to
the block by its base, and the MAC decodes bits 7:0. Counters are 32 bits, wrap
around and are read only. A write to a read-only or unknown offset, or a read of
an unknown one, is answered with ``error``. Every request is answered on the
next cycle.

======  ===============  ======  ================================================
Offset  Name             Access  Meaning
======  ===============  ======  ================================================
0x00    STATION_LOW      RW      ``station_mac[31:0]``
0x04    STATION_HIGH     RW      ``station_mac[47:32]`` in bits 15:0
0x08    STATUS           RO      bit 0 ``rx_up``
0x20    RX_FRAMES        RO      good frames
0x24    RX_BYTES         RO      bytes of good frames, FCS excluded
0x28    RX_DROPS         RO      drop outcomes
0x2C    RX_OVERFLOWS     RO      overflow outcomes
0x30    RX_CODE_ERRORS   RO      code outcomes
0x34    RX_RUNTS         RO      runt outcomes
0x38    RX_OVERSIZE      RO      oversize outcomes
0x3C    RX_FCS_ERRORS    RO      FCS outcomes
0x40    TX_FRAMES        RO      frames sent
0x44    TX_BYTES         RO      bytes sent as given by the core, padding and FCS
                                 excluded
0x48    TX_DISCARDS      RO      frames discarded for ``error``
======  ===============  ======  ================================================

Results
-------

We synthesize one MAC alone, pack it for the LUT count and place and route it
out of context, with the core clock constrained to 120 MHz and the mem and RXC
clocks to 167 MHz (``clocks.py`` holds three ``ctx.addClock`` lines):

.. code-block:: sh

   yosys -p "read_slang rtl/common/toe_pkg.sv rtl/common/sync_level.sv \
             rtl/common/reset_sync.sv rtl/common/far_reset.sv rtl/common/async_fifo.sv \
             rtl/mac/mac_pkg.sv \
             rtl/mac/mac_counters.sv rtl/mac/mac_rx.sv rtl/mac/mac_tx.sv rtl/mac/mac.sv \
             --top mac; synth_ecp5 -nowidelut -top mac -json mac.json; stat"
   nextpnr-ecp5 --85k --package CABGA554 --speed 8 --pack-only --json mac.json
   nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
             --placer static --seed 1 --json mac.json --pre-pack clocks.py

The figures below are those of 960473b.

===================================  ======
Figure, one port                     Count
===================================  ======
LUTs (``TRELLIS_COMB``)              1,359
LUT4                                 877
CCU2C                                123
Flip-flops                           1,127
DP16KD                               2
LUT RAM cells (``TRELLIS_DPR16X4``)  25
===================================  ======

``TRELLIS_COMB`` and the flip-flops are the nextpnr utilisation after
``--pack-only``, the other rows are from yosys ``stat``. Four ports take 5,436
LUTs and 8 block RAMs, against the requirements' estimate of 8,000 LUTs and 12
block RAMs for the four MACs with their RGMII cells and FIFOs.

The MAC keeps its area down in these ways:

- The shared counter adder gets zero addends in the clearing sweep from the
  synchronous reset of its input registers, so no multiplexer sits behind it.
  The pending event counts are two bits wide.
- The byte counts of both sides are zero outside their pulse, so the counters
  add them without a qualifier.
- The receive CRC starts a frame with the synchronous set of its flip-flops.
  The transmit CRC sends the FCS by shifting itself right by eight.
- The receive side counts data bytes only, and the runt test decodes that
  count. The transmit side counts frame bytes from one, so the byte count needs
  no adder, and its padding test is the same decode.
- The transmit side finds the lane of a word's last byte from the word
  register.
- The register read data is an AND-OR of the sources, each gated by its own
  select.
- When the core side cuts an overlong frame it keeps the data of the cut word,
  which never reaches the wire.

Timing
------

Out of context every clock meets its target on every seed.

==========  ==========  ==========  ==============================
Clock       Runs at     Target      Seeds 1 to 4 (MHz)
==========  ==========  ==========  ==============================
core        90 MHz      120 MHz     172.1, 192.5, 171.8, 177.3
mem         125 MHz     167 MHz     189.7, 184.0, 188.8, 187.6
RXC         125 MHz     167 MHz     211.1, 213.9, 210.2, 210.1
==========  ==========  ==========  ==============================

In the full design the FIFOs and their block RAMs can be placed away from the
RGMII pins, so each side splits its work between logic by the pins and logic by
the FIFO, with flops between the two.

On the receive side the handoff register and the write stage (see Receive) are
the flops between the two parts, and the write stage decides on a lost word
from its own flops and ``write_ready``. In addition:

- A whole word moves to the pending register a cycle after its last byte, so
  the old pending word is written out from a register decision. The window
  fill and the acceptance of the next byte are kept a byte ahead, so no count
  compare sits on a write.
- The FCS and frame checks are registered from the settled frame state, and the
  byte count of a good frame is gated by a flop decided a cycle ahead.

The worst RXC path is the write stage's own lost-word flag (4.7 to 4.8 ns).

On the transmit side the token register, the staging register and the line
stage (see Transmit) are the flops between the two parts. The block RAM output
is slow, so the staging register loads on the FIFO read alone, and the framing
registers load under their credits, so neither load enable is driven from
afar. The start permit of the next frame is flagged a cycle ahead.

The worst mem paths are the block RAM output into the staging register
(5.3 ns, of which 4.26 ns is the block RAM's clock to output, because inferred
block RAM leaves the DP16KD output register unused) and the load enable of the
framing word registers. That enable is a framing decision of two or three LUT
levels (the word's last lane against the state), and it is the worst mem path
on seed 2 (5.43 ns).

The shared ``async_fifo`` takes its decoded read pointer and ``write_ready``
from flops, so the block RAM write enable never hangs on the Gray decode. The
registered flag looks one write ahead, so it may read low a few cycles longer
than needed after the far side frees a word, and it never reads high when the
FIFO is full.

Verification
------------

The unit testbench in ``tests/unit/mac`` passes all 39 of its checks
(``make -C tests/unit mac``). It covers every receive outcome, the eleven
counters after mixed traffic, the drift and line-rate runs, an overflow, RXC
loss and each reset alone, and it checks that every register request is
answered on the next cycle. Verilator lint with ``-Wall`` is clean.

In simulation the receive side reports a handoff while a terminator waits, and
it compares its write request flop and its byte-count flop in every cycle with
the terms they replace. Each of these three checks was seen to fire on a fault
planted in a copy. The overflow case of the testbench cuts its frame at an
earlier word, so a frame whose first lost word is the last flush word is not
reached.

A short Icarus run, which is not committed, reads every register 40 times from
the first cycles after reset and counts unknown values on ``tx_ready``,
``rx_valid``, ``rx_up``, ``station_mac``, ``reg_rsp_valid``, ``reg_rsp`` and the
GMII outputs. It flags one sample, on the GMII outputs at the first mem edge
after the resets fall. With the mask of unwritten copies removed from the read
path the run counts 24, so the check can fail. The run has not been made on an
RTL with the transmit line stage and the receive write stage.

A Verilator testbench, which is not committed, looped 70 frames of random size
and 30 back-to-back minimum frames through the wire and back on an RXC
1,000 ppm slow. Forcing the transmit word register empty in the middle of a
frame made the underrun assertion fire. That run was made on an RTL without the
counter RAMs and has not been repeated. Line rate is checked on the transmit gap
only, not measured over a long run.
