Budgets
=======

The LFE5U-85F has 83,640 LUTs and 208 DP16KD block RAMs. The requirements
estimate 47,600 LUTs and 138 block RAMs for variant A, and about 1,500 LUTs and
30 block RAMs more for variant B. We derive the block RAMs from the record
widths and RAM shapes and compare them with synthesis, and we take the LUTs from
synthesis of each unit and of the whole design. Neither figure has been padded
or cut to meet the estimate.

Block RAMs
----------

A DP16KD holds 18 kbit in one of these shapes: 512 × 36, 1,024 × 18,
2,048 × 9, 4,096 × 4, 8,192 × 2 or 16,384 × 1. A memory of ``D`` words of ``W``
bits therefore takes ``ceil(W / w) * ceil(D / d)`` blocks for the best shape
``d × w``. FIFOs and queues of 16 entries or fewer sit in LUT RAM and take no
block.

====================  ==========================  =================  ==============  ===  ===
Unit                  Memory                      Words × bits       Shape, blocks   A    B
====================  ==========================  =================  ==============  ===  ===
``host_link``         inbound staging (lrx)       1,024 × 48         1,024 × 18, 3   3    3
``host_link``         replay buffer (ltx)         1,024 × 48         1,024 × 18, 3   3    3
``host_link``         payload VC buffers, 4       512 × 36           512 × 36, 1     4    4
``host_link``         receive VC buffers, 4       512 × 36           512 × 36, 1     4    4
``host_link``         descriptor VC buffer        64 × 36            512 × 36, 1     1    1
``mac``, 4            transmit and receive FIFOs  512 × 36           512 × 36, 1     8    8
``seg_builder``, 4    four frame buffers          512 × 32           512 × 36, 1     16   16
``rx_parser``, 4      frame buffer                1,024 × 32         1,024 × 18, 2   8    8
``rx_parser``, 4      delivery FIFO               512 × 36           512 × 36, 1     4    4
``conn_table``        hash buckets, A             512 × 108          512 × 36, 3     3
``conn_table``        hash buckets, B             1,024 × 108        1,024 × 18, 6        6
``conn_table``        constants, A                1,024 × 182        1,024 × 18, 11  11
``conn_table``        constants, B                2,048 × 182        2,048 × 9, 21        21
``page_alloc``, 2     page table, A               16,384 × 32        16,384 × 1, 32  64
``page_alloc``, 2     page table, B               16,384 × 34        2,048 × 9, 32        64
``page_alloc``, 2     chain records, A            1,024 × 151        1,024 × 18, 9   18
``page_alloc``, 2     chain records, B            2,048 × 151        2,048 × 9, 17        34
``sdram_channel``, 2  write buffers, 2 a channel  512 × 64           512 × 36, 2     8    8
``tcp_control``       TCP records, A              1,024 × 450        1,024 × 18, 25  25
``tcp_control``       TCP records, B              2,048 × 450        2,048 × 9, 50        50
Total                                                                                180  234
====================  ==========================  =================  ==============  ===  ===

The page table of B is kept in eight rows of 2,048 entries, each row in four
2,048 × 9 blocks, so it takes 32 blocks like A. The row select follows the RAM
output register in a cycle of its own. The whole design, synthesized with
``synth_ecp5 -nowidelut`` and packed with ``nextpnr-ecp5 --pack-only``, uses
exactly the counts above, and so does every unit synthesized alone.

Variant A takes 180 of 208 blocks (87%) and leaves 28. Variant B needs 234,
which is 26 more than the device has, so variant B does not fit as the units
stand. Against the requirements' table the difference is as follows.

=====================  ===========  =======  =======  =====================================================
Unit                   Estimate, A  A        B        Cause of the difference
=====================  ===========  =======  =======  =====================================================
``host_link``          6            15       15       48-bit staging and replay buffers, eight 2 kB VC
                                                      buffers for the credits
``mac``                12           8        8        one block per FIFO
``seg_builder``        16           16       16
``rx_parser``          12           12       12
``conn_table``         14           14       27       tables and constants double with the connections
``page_alloc``         64           82       98       chain records beside the page tables
``sdram_channel``      8            8        8
``tcp_control``        6            25       50       the whole TCP state in one 450-bit record, where the
                                                      plan split it over several units
Total                  138          180      234
=====================  ===========  =======  =======  =====================================================

The requirements give 138 blocks (6 + 12 + 16 + 12 + 14 + 64 + 8 + 6), 66% of
208, for A and about 168 (81%) for B. The plan's derivation from its own split
records gave 148 and 176. Our A is 138 + 9 − 4 + 18 + 19 = 180, and B adds
13 + 16 + 25 = 54 blocks to A rather than 30.

The blocks that do not depend on the connection count come to 123 in B (15 +
8 + 16 + 12 + 64 + 8). Variant B fits only if the per-connection RAMs
(constants, buckets, chain records and TCP records) take at most 208 − 123 = 85
blocks. At best that is 85 × 18,432 / 2,048 = 765 bits per connection, against
182 + 54 + 151 + 450 = 837 bits today (the buckets count 108 bits per two
connections). About 72 bits a connection must go before B can be placed. Each
chain record is kept by the allocator of every channel, although a connection
uses one channel, so one chain-record RAM shared by the two allocators would
save 17 blocks.

LUTs
----

The LUT figures are ``TRELLIS_COMB`` cells after nextpnr packing, which counts
carry chains and LUT RAM as the device does, so they compare with the device's
83,640. Each carry chain costs an extra cell at each end, and each
``TRELLIS_DPR16X4`` takes six sites (two RAM slices and the write slice beside
them). The unit figures come from the unit notes, each unit synthesized alone
with ``synth_ecp5 -nowidelut`` and packed with ``nextpnr-ecp5 --pack-only``.

The whole design is synthesized by ``make synth``, which builds sums and
compares of up to 16 bits from LUTs instead of carry chains (the allocator keeps
its chains), and packed by ``make pack``. At commit 6d0e681 this step took
variant A from 61,346 to 59,474 sites.

======================  ===========  ========  ========  ==============================================
Unit                    Estimate, A  A         B         Source
======================  ===========  ========  ========  ==============================================
``host_link``           3,000        9,403     9,403     ``link_engine`` packed at 4560435
``mac``, 4              8,000        5,340     5,340     MAC note, 1,335 a port
``seg_builder``, 4      12,000       10,812    11,152    segment builder note, 2,703 (A) and 2,788 (B)
                                                         an instance
``rx_parser``, 4        10,000       7,936     7,936     receive parser note, 1,984 a port
``conn_table``          3,500        3,624     3,690     connection table note
``page_alloc``, 2       5,000        8,604     9,742     page allocator note, 4,302 (A) and 4,871 (B)
                                                         a channel
``sdram_channel``, 2    3,600        4,248     4,248     SDRAM channel note, 2,124 a channel
``tcp_control``         2,500        9,300     9,314     transport control note
Global, PHY management  none         300       300       our run of ``global_regs`` and
                                                         ``mdio_master``
Sum of the units        47,600       59,567    61,125
Whole design                         59,820    61,257    ``make pack`` at f14874f
======================  ===========  ========  ========  ==============================================

The requirements' total is 3,000 + 8,000 + 12,000 + 10,000 + 3,500 + 5,000 +
3,600 + 2,500 = 47,600, which is 57% of the device, and 49,100 (59%) for B. The
sum of the units comes to 59,567 LUTs in A (71% of the device) and 61,125 in B
(73%). The MAC and SDRAM channel figures come from their notes and were not
measured again after the reset change of a14f4b1. The whole design packs into
59,820 LUTs in A (71.5%) and 61,257 in B (73.2%), with 49,168 and 50,423
flip-flops, and uses 180 and 234 block RAMs (``make pack`` at f14874f). It
includes the register stages between units, the register-bus pipeline, the
reset copies of ``toe_core`` and the 67 (A) and 61 (B) LUTs that
``scripts/tie_constants.py`` adds to drive constant LUT RAM inputs. Synthesis
also trims logic across unit boundaries and builds the short sums of most units
from LUTs, so the whole design comes within 0.4% of the sum of the units. Commit f6ba690 packed into 70,743 LUTs (85%), which nextpnr
could not route (``runs/a-route-1.md``). At 68.6% (a1ae220) variant A routed
on seed 2 (``runs/a-route-2.md``), and at 69.5%, with the carry chains of the
MACs, the host link and the parsers kept, on seed 1 (``runs/a-route-3.md``).

The largest overruns are these:

- ``tcp_control`` (9,300 against 2,500) holds the ACK path, the receive
  decisions and the connection manager as well as the timers and scheduler,
  with SECDED decode and encode of two code words. Its LUT RAM request queues
  take about 1,070 sites and the SECDED code about 1,580.
- ``host_link`` (9,403 against 3,000) has its crossing FIFOs, the 48-bit
  CRC-32 trees in both directions, the training logic for twelve lanes and the
  credit and replay bookkeeping of six VCs each way.
- ``page_alloc`` (4,302 a channel against 2,500) decodes and encodes a 151-bit
  chain record and page entries, tracks eight read slots, and runs the
  referrer search and the sweeps.

B costs 1,494 LUTs more than A in the whole design and 1,617 among the units,
against the requirements' 1,500. Among the units the allocators add 1,138 for
the wider owner field, the third extent and the split page table, the builders
340, ``tcp_control`` 73, and ``conn_table`` 66.


Timing of the units alone
-------------------------

Each unit is placed and routed alone with a target a third above its clock.
These figures come from the unit notes (nextpnr-ecp5, static placer, the unit
synthesized by the note's command, which keeps every carry chain). The host
link and SDRAM channel rows are those of f14874f, and the MAC, segment builder, parser and
connection table rows those of 960473b, the builder and table in variant A only. The other rows are
those of their unit notes, made on earlier sources.

==================  ===========  ==============  =================================  ================
Unit                Clock        Target (MHz)    Fmax by seed (MHz)                 Note
==================  ===========  ==============  =================================  ================
``host_link``       lrx, 150     200             182.4, 177.7, 180.8, 184.7         host link
``host_link``       ltx, 150     200             174.6, 180.7, 182.4, 189.4         host link
``host_link``       core         120             139.4, 139.6, 152.2, 146.5         host link
``host_link``       osc          25              285.6, 281.5, 278.5, 270.3         host link
``mac``             core         120             172.1, 192.5, 171.8, 177.3         MAC
``mac``             mem          167             189.7, 184.0, 188.8, 187.6         MAC
``mac``             RXC          167             211.1, 213.9, 210.2, 210.1         MAC
``seg_builder``     core         120             A 144.4, 144.6                     segment builder
``rx_parser``       core         120             148.9, 143.0                       receive parser
``conn_table``      core         120             A 127.6, 130.7                     connection table
``page_alloc``      core         120             A 130.0, 135.9, 130.4,             page allocator
                                                 B 128.4, 136.1, 133.1
``sdram_channel``   mem          167             158.4, 166.0                       SDRAM channel
``sdram_channel``   core         120             147.1, 135.6                       SDRAM channel
``sdram_channel``   osc          33              220.6, 216.3                       SDRAM channel
``tcp_control``     core         120             A 141.6, 130.7, B 123.5, 128.4     transport control
==================  ===========  ==============  =================================  ================

Every unit meets its target a third up except the host link's two word clocks,
which miss 200 MHz on every seed, by 5 to 13% on ``ltx`` and 8 to 11% on
``lrx``, and the SDRAM channel's mem clock, which misses 167 MHz on both seeds
(158.4 and 166.0 MHz) on a path of the row engine that the change of f14874f
did not touch. The worst ``lrx`` path reads the staging block RAM, whose
clock-to-out of 4.26 ns without the output register leaves too little of a
5 ns cycle.
Out of context the figures move by 5 to
30 MHz between seeds and between netlists of almost the same logic, so a
difference of a few MHz between two rows says little.

These unit syntheses keep every carry chain, while the whole design builds sums
of up to 16 bits from LUTs in every unit but the allocators, MACs, host link
and parsers, so the figures above overstate what the other units reach inside
the design.


Timing of the whole design
--------------------------

Variant A placed and routed by ``make pnr`` at f14874f (runs J-1 to J-8 of
``runs/a-route-11.md``, the six seeds of eight that finished routing) reaches
these figures.

======  ======  ======  ======  ======  ======  ======  ======
Clock   Target  Seed 1  Seed 3  Seed 4  Seed 5  Seed 6  Seed 7
======  ======  ======  ======  ======  ======  ======  ======
core    90      93.5    100.9   93.2    88.4    87.7    94.6
mem     125     132.6   133.4   132.1   137.5   112.0   126.2
lrx     150     157.6   152.9   161.2   148.1   167.7   165.7
ltx     150     144.7   139.0   145.2   141.2   138.9   148.9
rx0     125     184.1   184.4   185.6   135.5   170.2   158.2
rx1     125     165.6   181.2   147.2   183.3   183.7   161.1
rx2     125     186.5   194.4   183.8   194.6   135.2   192.1
rx3     125     141.1   149.1   178.3   138.7   143.1   149.8
osc     25      153.9   162.3   139.7   154.6   132.4   139.4
======  ======  ======  ======  ======  ======  ======  ======

No seed meets every clock. ltx misses on all six, on the assembler's
next-state decision in ``link_tx`` (6.72 to 7.20 ns, nine or ten LUT levels),
and it is the only miss of seeds 1, 3, 4 and 7. The NAK request count, the lrx
miss of five seeds of 8abd68a, now takes 5.90 to 6.75 ns, and lrx misses on
seed 5 only. The core misses on seed 5 (connection table read index) and seed
6 (MDIO clock enable, transport-control queue write data), and mem on seed 6
(MAC transmit framing). At 960473b seed 1 met every clock (core 97.7, mem
148.0, lrx 154.1, ltx 154.0 MHz, ``runs/a-route-9.md``). The same netlist moves
by 13 MHz of core, 25 MHz of mem and 20 MHz of lrx between seeds.


Rates and margins
-----------------

The rates follow from a few line figures.

- A full segment takes 1,538 byte times on the wire (1,460 payload, 40 IPv4 and
  TCP header, 14 Ethernet header, 4 FCS, 8 preamble and 12 gap), 12.30 µs at
  1 Gb/s. That is 81,274 segments and 949.3 Mb/s of payload a second a port, and
  1,107 core cycles a segment.
- A minimum frame takes 84 byte times (60 bytes, FCS, preamble and gap), 672 ns,
  which is 1.488 million frames a second a port and 60.5 core cycles a frame.
- Up to a fifth of the transmitted bytes are retransmissions, so at most four
  fifths of the payload is new and written to SDRAM.
- The core datapath moves 32 bits at 90 MHz (2.88 Gb/s), an SDRAM channel 32
  bits at 125 MHz (4.0 Gb/s peak) and the host link 48 bits at 150 MHz in each
  direction (7.2 Gb/s raw, 150 million words a second).

=====================================  ===============================  ==============================  ======
Path                                   Load                             Capacity                        Margin
=====================================  ===============================  ==============================  ======
Transmit, per port                     81,274 segments/s                1,107 core cycles a segment,    1.35
                                                                        820 cycles used by the builder
                                                                        at a fifth retransmitted
Receive, minimum frames, per port      1 frame per 60.5 core cycles     21 cycles in the slowest        2.9
                                                                        parser stage (raw copy)
SDRAM, per channel                     1.52 Gb/s writes + 0.38 Gb/s     2.8 Gb/s usable (70% of 4.0)    1.47
                                       retransmit reads = 1.90 Gb/s
SDRAM, per channel, busy time          54% (B), 53% (A)                 70% allowed                     1.29
Host link inbound                      80.6 M words/s                   150 M words/s                   1.86
Host link outbound                     83.7 M words/s                   150 M words/s                   1.79
Inbound drain into the VC buffers      7.2 Gb/s from a host sending     7.2 Gb/s, two lanes of 3.6      1.0
                                       back to back, 3.82 Gb/s average  Gb/s
Outbound assembler, minimum frames     5.95 M frames/s                  7.14 M frames/s (21 ``ltx``     1.20
                                                                        cycles a frame)
Lookups                                5.95 M/s                         22.5 M/s (one per 4 cycles)     3.8
Allocator pipeline, per channel        40.4 M cycles/s                  90 M cycles/s                   2.2
``tcp_control`` events                 18.8 M/s                         45 M/s (one per 2 cycles)       2.4
``tcp_control``, one connection        1.49 M/s                         9 M/s (one per 10 cycles)       6
=====================================  ===============================  ==============================  ======

Transmit
~~~~~~~~

The segment builder note measured 820 core cycles a frame at a fifth
retransmitted with its assumed neighbours, against 1,107 cycles of line time.
The sender needs 379 cycles a full segment, and the commit step about 750 at one
SDRAM word every two cycles, the port's half of the channel. Over five frames at
a fifth retransmitted a port moves four frames into SDRAM and one out, 1,830
words or 3,660 cycles, against 5,535 cycles of line time (1.51). The MAC's
store-and-forward FIFO has the next 1,514-byte frame complete after 246 of the
current frame's 379 words.

Receive
~~~~~~~

The parser takes one word a cycle and never holds the MAC back. Its slowest
stage copies a raw minimum frame in 21 cycles and a segment in 11 cycles after
its verdict, against 60.5 cycles a frame. The delivery FIFO of 512 words holds
one full segment (367 words) and 145 words more, so a port keeps full segments
flowing when the host link takes 222 words of the previous one within a frame
time, about 0.6 Gb/s.

SDRAM
~~~~~

Two ports write at most 2 × 0.8 × 949.3 = 1,519 Mb/s and read back at most
2 × 0.2 × 949.3 = 380 Mb/s, 1.90 Gb/s in all against 2.8 Gb/s usable. A
1,460-byte transfer spans 366 words in at most two row pieces (A) or three page
pieces (B), each costing 7 cycles for a write and 6 for a read, and refresh takes
9 cycles in 488 (1.8%). The SDRAM channel note gives efficiencies of 94.5% (A)
and 92.8% (B) for writes with refresh, and reads are held to the core half's
2.88 Gb/s. The channel is then busy 1.519 / (4.0 × 0.928) + 0.380 / 2.88 = 54%
of the time in B and 53% in A. Stored bytes that are sent first from SDRAM
(``TX_STORED``, when a frame did not fit the window) add reads beyond the
retransmissions, and they come out of the 0.9 Gb/s of headroom.

Host link
~~~~~~~~~

An inbound payload frame of 1,468 body bytes is 245 payload words with a header
and a CRC word, 247 words. Four ports at 81,274 frames a second with no
retransmission send 80.3 M words a second, and a sync word in every 256 brings
it to 80.6 M, 54% of the link. Descriptors and register requests are a few
words each and do not count. Two drain lanes read the staging buffer in turn,
one 48-bit word a ``lrx`` cycle, 7.2 Gb/s, as fast as the wire fills it. A host
that uses its credits sends back to back, so the drain needs this rate and not
only the 3.82 Gb/s of payload bodies. Each lane writes its VC buffer from a
staging word every second cycle, 3.6 Gb/s, against the 2.88 Gb/s at which a
core port reads.

Outbound, the heaviest load is minimum frames for no connection on every port,
each sent to the host raw. A 60-byte frame makes a 68-byte body, 12 payload
words and two more, 14 words. Four ports at 1.488 M frames a second give 83.3 M
words a second, and 83.7 M with sync words (56%). Full segments delivered at
line rate give 80.3 M words a second plus one 12-byte notice (4 words) for each
new ACK, 81.6 M in all.

Lookup, allocator and transport control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Minimum frames on four ports need 4 × 1.488 = 5.95 M lookups a second, one
every 15.1 core cycles. ``conn_table`` takes one lookup in each four-cycle
frame, and its note measured 4.02 cycles a lookup with all four parsers busy.
A false tag match costs one more frame, about once in 2,000 lookups.

The allocator note counts the worst case per channel: appends of up to two new
pages (162,548 a second at 20 cycles in B), reads of three pages with one hop
(162,548 at 31 cycles in B), read dones (162,548 at 14), one release per
received minimum frame on both ports (2,976,000 at 9) and the release passes
that free the pages of B (231,700 at 13). That is 40.4 M pipeline cycles a
second, 45% of the core clock. The sweeps take the idle slots and pass all
16,384 entries in about 16,384 × 7 / (0.55 × 90 MHz) = 2.3 ms in B and 2.0 ms
in A. A request waits at most one pass of each other requester, a repair pass
and a sweep step, 179 cycles (2.0 µs), because walks yield after every hop.

``tcp_control`` issues one event every two cycles, 45 M a second. The load is
5.95 M segment events a second, and each can carry a new ACK that brings a kick
and, once the allocator has taken its release, a taken event, 17.85 M in all.
The transmit side adds a store event, a ``tx_done`` and a kick for each of the
325,096 segments a second that the four ports send, 0.98 M, so the total is
18.8 M. Events of one connection are at least ten cycles apart, 9 M a second,
against the 1.49 M segment events of one port. The idle slots carry the timer
sweep, which visits all 2,048 records of B in 78 µs at that load, against the
1 ms timer resolution.
