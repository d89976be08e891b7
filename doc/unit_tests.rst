Unit tests
==========

Each unit testbench is a self-checking SystemVerilog module that runs one block
alone in Verilator (``--binary --timing``). The testbenches are written from the
unit documents, the specification, ``toe_pkg`` and the port lists of the common
cells, and they share no code with the RTL. Every check prints one ``PASS`` or
``FAIL`` line, and every testbench ends with a ``DONE`` line.

``make -C tests/unit`` builds and runs all of them, four at a time, prints their
``PASS`` and ``FAIL`` lines and ends with the line ``N passed, M failed``. It
exits with an error when any line fails or nothing passes. A testbench that does
not build, ends with a non-zero status, runs past 120 s or stops before its
``DONE`` line adds a ``FAIL`` line of its own, so it can never count as passed.
One test runs alone with ``make -C tests/unit mac`` (or ``rx_parser``,
``async_fifo`` and so on). Builds and logs go to ``build/unit``, or to the folder
given in ``BUILD``. ``RTL`` points the tests at another copy of the RTL tree,
which is how the planted faults below were run.

====================  ========================================  ============================================
Testbench             File                                      Device under test
====================  ========================================  ============================================
``secded_tb``         ``tests/unit/common/secded_tb.sv``        ``secded_enc`` and ``secded_dec``
``fifo_sync_tb``      ``tests/unit/common/fifo_sync_tb.sv``     ``fifo_sync``
``async_fifo_tb``     ``tests/unit/common/async_fifo_tb.sv``    ``async_fifo``
``cdc_value_tb``      ``tests/unit/common/cdc_value_tb.sv``     ``cdc_value``
``sync_cells_tb``     ``tests/unit/common/sync_cells_tb.sv``    ``sync_level`` and ``reset_sync``
``mac_tb``            ``tests/unit/mac/mac_tb.sv``              ``mac`` with its transmit and receive sides
``rx_parser_tb``      ``tests/unit/rx_parser/rx_parser_tb.sv``  ``rx_parser`` with its ingest, options, copy
                                                                and FIFO modules
``link_counters_tb``  ``tests/unit/link/link_counters_tb.sv``   ``link_counters``, the host-link receiver
                                                                counters
``mdio_master_tb``    ``tests/unit/io/mdio_master_tb.sv``       ``mdio_master``
====================  ========================================  ============================================

Stimulus changes a fraction of a nanosecond after the clock edge and monitors
sample at the edge, so the DUT and the checkers always see the same values.
Random choices use Verilator's fixed default seed, so every run is the same. We
also ran the MAC, parser, FIFO and crossing testbenches with seeds 1 to 10
(``+verilator+seed+N``) and saw no failures other than the misses below.

Common cells
------------

- ``secded_tb`` encodes six patterns (zeros, ones, alternating bits and three
  random words) at data widths of 8, 26 and 27 (page table entries of A and B),
  32, 64 (state record words) and 166 (connection constants). It checks that the
  code is systematic, that a clean word decodes without a flag, that every single
  bit error is corrected and flagged with ``single``, and that every double error
  raises ``uncorrectable``. At 166 bits this is 175 single and 15,225 double
  errors a pattern.
- ``fifo_sync_tb`` runs 9,000 cycles of random writes and reads with changing
  rates against a queue model. It checks order and loss, that ``used`` equals
  the words held and ``read_valid`` is high exactly when a word is held, that the
  FIFO holds exactly 16 words when full, that it drains to empty, and that a
  reset in mid-traffic leaves it empty and takes a write in the first cycle after.
- ``async_fifo_tb`` runs eight cases at once, four clock settings with
  ``STAGED`` at 0 and at 1: depth 16 with a 7.3 ns writer and a 11.1 ns reader,
  the same with the clocks swapped, depth 512 with clocks of 8.000 and 8.002 ns,
  whose phase slides through every position, and depth 16 with a 25.0 ns writer
  and a 7.3 ns reader. Each word carries its number and a hash of it. Both sides
  are valid and ready at random. The checker requires order, no corrupted word,
  no loss except words written before a reset, and no word from before a reset
  later than eight read cycles after that reset ends. It fills and drains the
  FIFO and checks ``write_ready``, ``read_valid`` and ``write_used`` at both
  ends, and that ``write_used`` is never below the words held. Six resets of one
  side alone follow in mid-traffic, each 3 to 13 cycles of its own clock. The
  writer holds a word from the first cycle after a write reset, and it must be
  taken within 64 cycles and arrive.

  The staged form writes its memory a cycle after the handshake and passes its
  pointer to the reader at that same edge. A pointer passed a cycle early
  reaches the fetch only after two synchronizer edges of the reader, so it gives
  a wrong word only where two read cycles are shorter than one write cycle. The
  25.0 ns case has such a reader, 3.4 times as fast as the writer.

  In the 25.0 ns case read resets last 11 to 21 read cycles (80 to 153 ns). A
  read reset shorter than about two write cycles can pass the write side's
  synchronizer unseen, so the write side is never flushed and the two sides
  disagree. We saw this with ``STAGED`` at 0 and read resets of 3 and 4 read
  cycles (21.9 and 29.2 ns), which gave a lost word, 29 words out of order and
  a stale word. Every domain reset of the card lasts at least 800 ns (clock and
  reset plan, Resets), so this is a limit of the cell and not a fault in the
  card.
- ``cdc_value_tb`` carries random 256, 96 and 32-bit values between 8.0 and
  11.1 ns clocks and from 11.1 to 3.3 ns. The source changes its value every
  cycle, at random, or not at all. Every destination value must be one that the
  source held, in source order, and ``dest_update`` must be high for one cycle
  with every change. A value held steady must arrive within 16 cycles of the
  slower clock, also after a reset of either side alone.
- ``sync_cells_tb`` checks that ``sync_level`` shows a change after the second
  edge and not the first and gives ``RESET_VALUE`` in reset, and that
  ``reset_sync`` asserts at once, also with its clock stopped, and releases on
  the third edge after ``rst_in`` falls.

MAC
---

``mac_tb`` drives the core side and the GMII side of one ``mac`` with a 90 MHz
core clock, a 125 MHz transmit clock and a receive clock whose period the
testbench sets at any time. It computes the CRC-32 itself. Frames carry their
number in bytes 14 and 15, so a missing or repeated frame is named at once.

- Transmit. Frames of 1 to 1,600 bytes are written with random lengths, some
  with ``error`` set. Every burst on the wire must start with seven ``0x55`` and
  ``0xD5``, carry the next frame that was written without ``error``, padded with
  zeros to 60 bytes, and end with the correct FCS. At least 12 idle cycles must
  separate bursts and ``gmii_tx_er`` must stay low. Frames with ``error`` and the
  1,600-byte frame never reach the wire, while a 1,520-byte frame does. Forty
  back-to-back minimum frames and five 1,514-byte frames must leave with gaps of
  exactly 12 byte times.
- Receive. Good frames, bad FCS, ``gmii_rx_er`` in the frame, runts of 3 to 59
  data bytes, a frame with no data byte, frames of 1,519 and 1,700 data bytes,
  preambles of 0 to 7 bytes and a burst with a stray byte before the SFD are sent
  with ``rx_ready`` low 30% of the time. The core must see each frame whole with
  its ``error`` flag, the oversize ones cut to 1,518 bytes, and nothing for the
  frame without data and the stray burst.
- Receive clock offset. Minimum frames back to back with a 12-byte gap and random
  frames run at +100, -100, +1,000, -1,000, +5,000 and -5,000 ppm and then over
  400 frames whose offset swings by ±300 ppm. Every frame must arrive.
- Overflow. ``rx_ready`` is held low over eight 600-byte frames. Each of them
  must reach the core whole, cut to whole words and a terminator word, or not at
  all, at least one must be cut and one dropped, and the counters must agree with
  what the core saw. Frames after the release must be whole.
- Receive clock loss. RXC stops for 3 µs in the middle of a 1,200-byte frame.
  ``rx_up`` must fall within 500 ns and rise 1,024 to 1,100 core cycles after
  RXC returns. The testbench also counts, from the hierarchy, the core cycles
  without a heartbeat edge at the synchronizer output when ``rx_up`` falls. It
  must be the note's 32, plus the ``rx_down`` register and the sampling edge. The cut frame may reach the core only as a prefix with a
  terminator. The frames after ``rx_up`` rises must be whole.
- Resets. ``rst_tx`` is asserted once while a frame is on the wire and once while
  the core is writing one. The burst must be cut or a prefix of its frame, the
  frame being written must be discarded, and a frame offered from the first core
  cycle after ``rst_tx`` must leave whole. A ``rst_rx`` of about 22 cycles at the
  end of a frame is followed by a frame whose preamble starts in the first RXC
  cycle after it, and that frame must arrive with ``rx_up`` still high. A 2 µs
  ``rst_rx`` must take ``rx_up`` low. ``rst_core`` is asserted in the middle of
  traffic both ways. In the first core cycle after it a register read is issued
  and a frame is offered, the read must be answered on the next cycle with the
  station address cleared, and the frame must leave whole. ``tx_ready`` must be
  low at every core edge in ``rst_tx`` or ``rst_core``, and ``rx_valid`` at
  every core edge in ``rst_core``. From the fifth core cycle of ``rst_rx`` or of
  ``rx_up`` low, the core may see nothing but a terminator word.
- Registers. The station address is written and read back and must appear on
  ``station_mac``, ``STATUS`` must show ``rx_up``, and unknown offsets and writes
  to read-only registers must be answered with ``error``. Every request must be
  answered on the next cycle. The eleven counters are read after each phase and
  compared with the model, which counts every outcome, drop and cut it has seen.
  Receive counters must restart after ``rst_rx`` and survive RXC loss and
  ``rst_core``, transmit counters must restart after ``rst_tx``.

Two points of the MAC document leave a choice, and the testbench accepts both
answers. A frame cut on the wire by a reset may or may not be counted in
``TX_FRAMES`` and ``TX_BYTES``, and the frame discarded because ``rst_tx`` began
while the core was writing it may or may not be counted in ``TX_DISCARDS``.

Receive parser
--------------

``rx_parser_tb`` builds Ethernet, IPv4 and TCP frames with correct or broken
checksums and models the parser's neighbours. The lookup model knows twelve
connections, numbered at random up to 2,047, and answers in order 1 to 6 cycles
after each request, with ``lookup_ready`` high 90% of the time. The transport
model takes events with ``seg_ready`` high 80% of the time and returns one
verdict for each, in order, 1 to 30 cycles later. Its verdicts deliver the whole
payload, drop it, skip part of it, shorten it or exceed it, so that the clamp is
used. The host takes words with ``recv_ready`` high 90% of the time. Frames
never arrive faster than the wire allows, at 0.72 core cycles a byte including
FCS, preamble and gap, with the fractions carried from frame to frame.

Every event must match its segment in ``conn`` and ``gen`` from the lookup
answer, ``seq``, ``ack``, window, flags and ``len``. Every lookup must carry a
tuple of a TCP frame that was sent, in order. Host frames must come in frame
order, each a ``frame_hdr_t`` in two words and then its bytes. A raw frame must
carry the raw header and the whole frame with its padding. A segment must carry
its connection, generation, the verdict's ``fin`` and ``seq + skip``, and exactly
the payload bytes that the verdict selects.

- Segments. 60 segments of 0 to 1,460 payload bytes with random options
  (timestamps behind NOPs, MSS, MSS then EOL and padding, four NOPs, a SACK
  block), PSH and FIN, then a FIN alone, FIN with options and payload, a
  1,460-byte segment, a minimum segment and a list of 39 NOPs and an EOL.
- Raw frames. TCP for no connection, UDP, IPv4 with IHL 6, a fragment with MF set
  and one with an offset, an MSS option of length 1, an option running past the
  data offset, a data offset of 4, total lengths past the frame and short of the
  headers, IPv6, broadcast ARP and multicast UDP, and a unicast frame for another
  station, which must be filtered.
- Drops. Bad IPv4 header and TCP checksums with and without a connection, a
  segment and a UDP frame with the MAC's ``error``, and a 1,614-byte frame over
  380 words. None may produce an event or reach the host.
- Mixed traffic. 150 frames of all kinds with stalls on every neighbour.
- Line rate. 300 minimum frames (segments with 6 and 0 payload bytes and raw UDP)
  arrive at one every 60.48 cycles on average with no stalls. Every segment must
  give one event, every raw frame must reach the host and nothing may be
  dropped.
- Late lookup. ``lookup_ready`` is held low over three minimum segments. The
  first must be offloaded when the answer comes, the other two dropped and
  counted in ``ROOM_DROPS``.
- Host stalled. ``recv_ready`` is held low over 16 segments of 1,000 bytes and 16
  raw frames of 754 bytes, then a pure ACK. Raw frames may be dropped only whole,
  a segment's event may come with ``len`` zero and FIN clear, and each of these
  must be counted in ``ROOM_DROPS``. Events must still arrive for every segment.
- Reset. The parser and its models are reset in the middle of an 800-byte frame,
  and the first word of the next segment is offered in the first cycle after the
  reset. It must be offloaded and delivered.
- Option lengths. Options whose length byte runs one byte past the data offset,
  lies outside the option area, or reads 132, 200 and 255 must send the frame
  raw, and a control option that ends exactly at the offset must be offloaded.
- Carries. Frames whose checksums are good only with every end-around carry
  counted (all-ones headers and payloads, every last-word lane, checksum fields
  of 0x0000 and 0xFFFF) must be offloaded, and each with one bit flipped dropped.
- Full reservation. With the host stopped, a segment of 367 words and a raw
  frame of exactly the 145 words left must be admitted and one word more
  refused, and every word is accounted for after the release.
- Frame length. Frames of 380 words pass, and frames of 381 words, with and
  without the MAC's ``error``, are dropped and counted in CHECKSUM_DROPS, with
  normal frames admitted after them.
- Register requests during the counter clearing after reset answer 0 for reads
  and ``error`` for writes and unknown offsets.

The six counters are read after every phase and compared with the model. Writes
and unknown offsets must be answered with ``error``, every request on the next
cycle. ``frame_ready`` must never be low outside reset, and ``frame_ready``,
``lookup_valid``, ``seg_valid``, ``recv_valid`` and ``reg_rsp_valid`` must be low
at every edge in reset.

Results
-------

The figures are from one run of ``make -C tests/unit -j1`` from a clean
``build/unit``, which took 9 min 44 s on the shared machine for the whole
suite (721 passed, and the two listed misses of ``page_alloc_tb`` failed).

=================  ======  ======  ==============
Testbench          Passed  Failed  Simulated time
=================  ======  ======  ==============
``secded_tb``      24      0       92.4 µs
``fifo_sync_tb``   7       0       92.5 µs
``async_fifo_tb``  64      0       212.4 µs
``cdc_value_tb``   15      0       73.3 µs
``sync_cells_tb``  4       0       1.6 µs
``mac_tb``         39      0       1,341.2 µs
``rx_parser_tb``   55      0       1,817.9 µs
Total              208     0
=================  ======  ======  ==============

We planted four faults, each in a copy of the RTL tree, and ran the tests on the
copy with ``RTL=``. Each fault was caught.

======================================  =================  =======================================
Fault                                   Test               Lines that failed
======================================  =================  =======================================
``rx_copy`` puts ``seq`` in the header  ``rx_parser_tb``   12, every phase that delivers a skipped
of a segment instead of ``seq + skip``                     payload and the counters after it
``mac_tx`` may start a frame one gap    ``mac_tb``         2, a gap of 11 byte times before 85
cycle early                                                bursts, 44 of them at line rate
``async_fifo`` does not flush its read  ``async_fifo_tb``  7, stale words after write resets in
side on a write reset                                      all three cases
``async_fifo`` with ``STAGED`` passes   ``async_fifo_tb``  3, order, loss and stale words in the
its pointer at the handshake, a cycle                      staged 25.0 ns case only (1,785 words
before the memory write                                    out of order, 1,751 lost, 10 stale)
======================================  =================  =======================================

The other three staged cases and ``sdram_channel_tb`` pass with the staged
fault in place, because their readers are at most 1.5 times as fast as their
writers (11.1 ns to 8 ns in the SDRAM channel).

Known misses
------------

None at present. The first runs found two faults in the common cells, and both
were fixed in the cells.

- ``fifo_sync`` showed ``read_valid`` high in the cycle where ``rst`` rose, so a
  transfer could complete at that edge. ``read_valid`` is now gated by ``rst``.
- ``cdc_value`` passed a reset of its source side to the destination as a zero
  value with ``dest_update`` high for two cycles in a row. The held value is no
  longer reset, and ``dest_update`` marks only a change of ``dest_value``.

The MAC sets ``error`` on some words before the last word of a bad frame (FCS,
code and runt outcomes). The specification gives ``error`` a meaning on the last
word only, so the testbench accepts it.

Not covered
-----------

- The MAC at 10 and 100 Mb/s (RXC at 2.5 and 25 MHz) and register reads while
  RXC is stopped.
- The parser's option walk cut short by a following runt, and a late frame
  caused by slow lookup answers rather than by ``lookup_ready`` held low.
- SECDED widths of the chain record and the hash bucket, which the documents
  that the tests are written from do not give.
- ``ram_sdp`` has no unit testbench.

Segment builder
---------------

``seg_builder_tb`` is written in C++ because it links the reference model.
Verilator builds it with ``--cc --exe``, once for variant A on port 1 and once for
variant B on port 2. Random choices come from the testbench's own generator,
seeded with 1 plus the variant, and ``+seed=N`` changes the seed. Every neighbour
is modelled from its port list and ``toe_pkg``.

- The connection table holds five valid connections, one with the highest
  connection number of the variant, and one invalid entry. The MSS values are
  1,460, 1,000 and 536, and one send sequence starts near the 32-bit wrap.
- The allocator keeps its pages in the reference model's send buffer, so extents
  are cut at the real page edges of the variant. It refuses a share of appends
  and reads, and requests below an ACK get ``ALLOC_BELOW_HEAD``.
- The SDRAM channel is a byte-addressed memory answering reads after 2 to 42
  cycles, sometimes 300 more. About 5% of reads carry ``error``.
- Transport control answers every store event in order with ``TX_NEW`` or
  ``TX_HOLD`` and mixes in ``TX_STORED``, ``TX_RETRANSMIT``, ``TX_ACK``, stale
  requests and reads below ``snd_una``.
- In the mixed phases the MAC and every other ready are low 30% of the time.

Every frame goes through the reference checker (headers, both checksums, the
identification counter of the port and the payload across two pages in A and
three in B). Every ``tx_done`` is compared field by field with its request, every
allocator request must carry the generation of its connection, every write
command must match its extent, every byte of a frame must be in SDRAM before its
store event, and every granted read slot must come back in exactly one
``read_done``. The phases are a smoke run, mixed traffic with raw, malformed and
stale frames, protocol corner cases, a core reset in the middle of a host frame,
a core reset with SDRAM reads in flight, and mixed traffic after the reset. In
the first cycle after each reset a register read is issued and must answer 0.

=======  ======  ======  ==============  =======================
Variant  Passed  Failed  Frames checked  Reads of 1, 2, 3 pages
=======  ======  ======  ==============  =======================
A        54      0       1,772           697, 133, 0
B        54      0       1,780           432, 328, 53
=======  ======  ======  ==============  =======================

The first runs failed one check in each variant. ``frame_valid``,
``mem_req_valid`` and ``info_valid`` are registers with a synchronous reset, so
they still showed their old value at the first edge of a reset. They are now
masked with the reset at the output of ``seg_builder``.

Four faults planted in copies of single RTL files were caught in both variants:
the identification counter stepping on raw frames, the generation left out of
the commit check, ``retry`` cleared after an SDRAM error, and every lane enabled
in the first word of a multi-word write.

Not covered: a channel returning fewer words than a segment needs, ``TX_NEW`` or
``TX_HOLD`` with a stale generation, ``ALLOC_BEYOND_TAIL``, reads held by the
other port, the persist probe at ``snd_una - 1``, and rates.

SDRAM channel
-------------

``sdram_channel_tb`` runs one ``sdram_channel`` with its osc, core and mem
clocks at 25, 90 and 125 MHz, each started at its own offset. A model of
``sdram_io`` sits between the outputs and the SDRAM model. The SDRAM model has
four banks of 8,192 rows of 512 words, answers a READ after CAS latency 3,
applies DQM to write bytes and to read data, and drives random bits on DQ when
nothing drives it. It checks every command for:

- tRCD 3, tRP 3, tRAS 6, tRC 8, tWR 2, tRFC 9 and tMRD 2 cycles, ACTIVE only to
  an idle bank, READ and WRITE only to an open row, and REFRESH and LOAD MODE
  only with every bank idle,
- the power-up after every mem reset (25,000 cycles without a command, PRECHARGE
  ALL, eight REFRESH, LOAD MODE ``0x030``),
- REFRESH at most 976 cycles after the previous one, 488 cycles apart on average
  within seven, and every row restored within 64 ms,
- DQ driven exactly in WRITE cycles, and DQM set only under WRITE.

Two clients post random reads and writes of 1 to 512 words with random byte
enables, many across row edges, and read data is taken with random stalls of up
to 400 cycles. A scoreboard keeps the contents in queue order and every read
word must match. The phases are a write followed at once by a read of the same
words from the other client, 400 random commands per client, two mem resets of 1
and 30 us in mid-traffic (an interrupted read may end in ``error`` words and is
posted again, and a read offered in the first core cycle after each reset is
taken), a core reset in mid-traffic with a register read and a write in the
first cycle after it, an osc reset, and a refresh outage of 28.2 ms with reads
and writes queued (the ``refresh_lost`` pulse 28.00 to 28.01 ms after the last
REFRESH, no READ at the pins before the CONTROL acknowledge, then the held reads
end in ``error`` words). The registers are compared after each phase.

A last phase checks writes fetched at the earliest cycle. Each write goes alone
into an empty queue with the mem half ready: 1, 3, 5, 63 and 511 words, then 2,
4, 6, 64 and 512 words, once from client 0 with a data word in every cycle and
once from client 1 with random gaps. The testbench follows each write into the
write port of ``u_down``, the core to mem FIFO.

- The header must enter two core cycles after the last data word and the first
  data entry two cycles after the header.
- Every data entry must carry the written words, the first in the high half.
- The SDRAM model must hold every word, and the other client reads the words
  back through the scoreboard.

A one-word write is the tightest case. Its only buffer entry is written a cycle
after its word, like the last entry of every odd write, and it is also the first
entry fetched. The first phase already sends a 20-word write into the empty
queue at the earliest cycle, but it has no odd word count.

The first runs failed two checks, and both were fixed in the controller.

- REFRESH came up to 980 cycles after the previous one while a client held its
  read data, and 991 cycles after a power-up. The row is now closed 16 cycles
  before a pending refresh would become a second one.
- ``sdram_dqm`` carried the write masks in the NOP cycles of an open write row.
  It is now set only with a WRITE.

Connection table
----------------

``conn_table_tb`` runs once in each variant. It computes both CRCs and the tag
as the unit note gives them and places every install by the note's rule, so it
knows the candidates of every lookup. Errors are planted by flipping stored bits
in the two RAMs through the testbench hierarchy.

- Reset. A lookup and a constants read in the first cycle after the reset
  answer a miss and not valid, and an install waits for the clearing.
- One bucket pair. Of 14 tuples aimed at one pair, 12 are accepted (four of them
  in the stash) and 2 are refused and counted.
- Shared tags. Thirteen tuples share one pair and one tag, and each lookup hits
  or misses after its own candidate reads.
- Full table. Every connection of the variant is installed with a random tuple
  without a refusal, and all of them are looked up from the four ports at once,
  answers in order per port. The rate is 4.006 cycles a lookup in A and 4.003
  in B.
- Constants, remove and reinstall, single errors corrected, written back and
  counted once, double errors closing exactly the owning connections, and a
  reset in mid-traffic with accesses in the first cycle after it.
- Table 1 writes. Each way of a table 1 bucket is freed and installed again, and
  the other ways, the table 0 bucket and the stash must read back unchanged. A
  double error planted between the engine's first and second read of a table 1
  bucket, during an install and during a remove, must be counted once and report
  every other member of the bucket exactly once. The note does not say which
  answer the interrupted remove gets, so either answer is accepted as long as the
  connection is not left valid.
- Counters. Reads every other cycle while refusals and single errors arrive,
  including reads in the cycle of an event, must never lose an event, and reads
  during the clearing after reset must answer 0.

=====================  ======  ======  ==============
Testbench              Passed  Failed  Simulated time
=====================  ======  ======  ==============
``sdram_channel_tb``   67      0       32.2 ms
``conn_table_tb`` A    72      0       2.5 ms
``conn_table_tb`` B    70      0       4.9 ms
=====================  ======  ======  ==============

Six faults planted in copies of single RTL files were caught: no rewind of the
queue after a mem reset, tRCD of 2, reads not held after an outage, the install
tie sent to table 1, a wrong CRC-32C polynomial, and no write-back of a
corrected record.

Two faults were planted in the registered write port of the SDRAM write buffers,
each in a copy of the RTL tree, and ``sdram_channel_tb`` caught both.

- The buffer written at the registered address with the unregistered data
  failed 12 lines. Among them are the first phase and the lone writes, 10 of 10
  even and 8 of 10 odd. The one-word writes passed, because the register that
  feeds the high half of their entry still holds their word a cycle later.
- A second register stage, so that the buffer is written two cycles after its
  data, failed 7 lines. Among them are random traffic, the read-back after the
  mem resets and the lone odd writes, where only the two one-word writes
  failed. The even writes passed.

Page allocator
--------------

``page_alloc_tb`` is written in C++ because the page accounting is kept in the
reference model's send buffer. Verilator builds it once for each variant at full
size (16,384 pages, 1,024 or 2,048 connections). The unit's free list is a stack
and the model's a queue, so the testbench keeps a map between their page
numbers and fails a read whose extents name other pages than the model's, or an
append given a page the model still holds CHAINED or HELD. At every cycle it
checks that FREE, CHAINED and HELD add up to 16,384 and that every ready and
valid is low from the first edge of reset. Errors are injected with the INJECT
register, and single errors in a chain record directly into the RAM contents.

The tests cover reset with requests presented from the first cycle after it,
the registers, install and the quota sum (R2), appends across page edges and the
sequence wrap, every refusal, an ACK release presented up to 24 cycles around a
read over the same page (R3), a read 1,024 pages past the cursor (S4), a reclaim
with reads in flight (R10), every counterexample of the two page models, double
errors in a middle page, under a read, in a free-list link and in chain records
(S6), single errors, every connection filled to its quota, random traffic with
audits under load (R11), and a reset in mid-traffic.

=======  ======  ======  ==========
Variant  Passed  Failed  Cycles
=======  ======  ======  ==========
A        27      1       10,348,333
B        27      1       10,077,692
=======  ======  ======  ==========

The first runs also failed ``single_error_inject_equal_bits``: INJECT with equal
bit numbers flipped the bit twice and stored nothing. It now flips one bit.

=================================================  ======  ======
Read cursor (S4), cycles from request to answer    A       B
=================================================  ======  ======
Read 1,024 pages past the cursor, alone            13,322  13,325
The same with appends on the other port            19,053  19,646
Longest append on the other port during the walk   27      27
Longest of 40 sequential reads of 1,460 bytes      13      17
=================================================  ======  ======

Four faults planted in copies of ``page_alloc.sv`` were caught in both variants:
a page under a read going FREE at release, a quota sum of 16,385 allowed, the
cursor index left unchanged by a release, and an audit that skips one page.

Earlier runs also failed ``registers``, ``case_alloc_audit_bad_entry``,
``case_alloc_repair_overtaken`` and ``s6_two_bad_pages_at_once``. A write to a
read-only register now answers ``error``. The audit counts every entry but a bad
one. The sweep step that finds a bad page compares the chain record it read in
the same step. A read refused by a busy repair register is blocked before the
next grant, where it used to be granted again in every pass.

One known miss is left, listed in ``tests/known_misses.txt``:

- ``s6_two_bad_pages_at_once``. The read into the second bad page is now
  answered ``ALLOC_CLOSED`` and both owners are reported, but the case also
  expects the referrer search of the first bad page to be still open 2,000
  cycles after the read. The sweep closes it about 550 cycles after the read,
  when it reaches the chain record of the first owner, which names the page as
  its cursor page.

Not covered: a reclaim by owner that meets a bad entry it cannot hand to the
repair register, an ACK beyond the tail, zero-byte requests, and two reads of one
connection from both ports at once, which hold each other off (the card never
presents them, because a connection's reads come from its own port).

Transport control
-----------------

``tcp_control_tb`` is written in C++ because it carries a small TCP model and
the models of every neighbour. Verilator builds it once for each variant. The
host presents descriptors and takes every completion and notice, the connection
table answers each command three cycles after taking it, each parser pairs every
verdict with the oldest unanswered event of its port, each builder requires that
every ``TX_NEW`` or ``TX_HOLD`` answers the oldest unanswered store event of its
port and returns one ``tx_done`` for every request, and each allocator takes
releases and answers installs and reclaims after a delay that the test sets. The
TCP model keeps ``snd_una``, ``snd_nxt``, the stored end, ``cwnd`` and
``ssthresh`` as the unit note gives them and computes the send limit and the
advertised window. Every valid and ready must be low from the first edge of
reset, and every source must hold its data until the transfer.

The unit has no parameter that scales its millisecond clock, and the retry limit
alone needs 183 s of simulated time, so the testbench writes the unit's
millisecond counter ``now`` through ``tcp_control.vlt`` and runs a full sweep of
the records after each jump. The delayed ACK runs on the unit's own divider, and
``make -C tests/unit/tcp_control long`` repeats the RTO and persist cases on the
divider alone (14 minutes for both variants, passed).

Round-trip samples timed across the wrap of the 12-bit millisecond count (1, 50,
300 and 2,000 ms, with SRTT above and below each) must give the same RTO,
read from when the retransmission fires, as the same samples timed inside one
period, and both must equal an RFC 6298 model in the record's units.

The tests cover install fields and generations, every install refusal, a close
that waits for the reclaim answer (R10), receive-limit descriptors, the sending
rules of the specification, notices that equal the send limit, never move back
and never rise before the allocator has taken the release (R1), four notices in
one cycle, slow start, fast retransmit and recovery, congestion avoidance, RTO
with backoff and the retry limit, twelve ACKs back to back while the sweep runs
(R6), in-order, out-of-order, overlapping and FIN segments across a sequence
wrap, the receive limit and its window update (S3), a 760-byte window with a lost
update with and without stored bytes and a zero window (S1), stale generations
(S2), table and allocator double errors, RST and ``refresh_lost`` closing only
their connections, a closed loop on four ports with a lossy peer, and a reset in
mid-traffic with accesses in the first cycle after it.

=================  ======  ======  ==========
Testbench          Passed  Failed  Cycles
=================  ======  ======  ==========
``tcp_control_a``  30      0       5,622,535
``tcp_control_b``  30      0       7,204,739
=================  ======  ======  ==========

Seven faults planted in copies of ``tcp_control.sv`` were caught in both
variants: the send limit without the quota cap, a short last frame sent with
data in flight, a close completed without the reclaim answer, no backoff on
expiry, the generation not compared, ``refresh_lost`` closing every connection,
and ``seg_ready`` high in reset. The first runs found four faults, all fixed in
the RTL: chain installs and releases carried generation 0, a notice raised the
limit before the allocator had taken the release, and a notice that followed
another within five cycles took over its fields.

Not covered: double errors in the record RAM and the SECDED counters, a persist
expiry that sends ``TX_RETRANSMIT`` below ``snd_nxt``, and the sweep dropping RTT
timings older than 2,047 ms.

Host-link counters
------------------

``link_counters_tb`` runs three cases of ``link_counters`` with its six counters
at once: a 150 MHz source clock and a 90 MHz core clock, the two swapped, and a
source whose period moves by ±9% around 6.667 ns along a triangle of 4,000
cycles. Each counter counts events at a rate drawn anew for every window of 100
to 500 source cycles. Some windows have one counter or all six counting in every
cycle, and some are idle. The testbench counts every event at a source edge
outside reset and keeps its time. Like the register of the host link, it keeps
the last copy of each counter and clears the copies with ``core_rst``.

The specification lets a host-link counter lag its events by up to 1 µs, which is
150 events at one event a cycle on the 150 MHz lrx clock. The checks are these:

- No copy is above the events counted since the last source reset, and the copies
  of a counter never step back between source resets.
- In every core cycle from 1 µs after the end of the last reset on, every kept
  copy counts every event older than 1 µs.
- 1 µs after the events stop, every copy equals its count. This is checked after
  mixed traffic, after 400 cycles with an event in every cycle on each counter
  alone and 2,000 on all six, after runs of 1 to 4 events between idle stretches
  of 1,000 to 4,000 cycles, and after the reset phases below.
- A source reset of 15 to 60 cycles in mid-traffic clears every counter. One
  event on each counter in the first source cycle after it, and no other, must
  read 1. The same is checked after the first reset and after a reset of both
  sides together.
- A core reset alone in mid-traffic leaves the counts of the source side, and the
  copies after it must carry on from them.
- ``copy_valid`` is low at every core edge in ``core_rst``.

Each case runs four source resets, four core resets and four of both sides, the
last three of each kind in turn with traffic between them. The test passes on
the RTL as it stands. We also ran it with seeds 1 to 10 and saw no failure.

A source reset alone that is shorter than about three core cycles lets a copy
taken before the reset reach the core after it, with its old value. We saw this
in a run with source resets of 1 to 3 cycles, where the check on copies above
their count failed. In the card the link layer is reset only by a cold reset,
which is held on the osc clock until both link layers are in reset (host-link
note, Cold reset), so it should always last several osc cycles. The testbench
keeps its source resets at 15 or more cycles. We did not simulate the reset path
of the card for this case.

Not covered: the wrap at 32 bits, which would take 2^32 events, and a copy read
while the source changes it, which a simulation without metastability cannot
show.

PHY management
--------------

``mdio_master_tb`` runs two cases of ``mdio_master`` on a 90 MHz core clock. One
sets ``HALF_PERIOD`` to 3 to keep its frames short and runs every check below.
The other keeps the default of 20 core cycles (MDC at 2.25 MHz) and runs one
write and one read frame on each bus. Its PHY model gives read data 300 ns after
the rising MDC edge, the most that IEEE 802.3 clause 22 allows, while the short
case uses 22 ns.

A PHY model on each bus samples MDIO at every rising MDC edge and checks each
frame against the command that started it: exactly 32 ones, start ``01``, the
opcode, the PHY and register address and, for a write, turnaround ``10`` and the
data. For a read it leaves the first turnaround bit alone, then sends 0 and the 16
bits of the register. Every bit it sends is random from the rising edge until its
delay has passed. Its registers keep what is written to them.

The testbench drives each MDIO line weakly, with the PHY's bit while the PHY sends
and with a new random bit in every core cycle otherwise. Where the master must
leave a line undriven, a line that differs from the weak bit is driven by the
master, so a drive of either value is found within a few cycles. The master must
leave both lines outside a frame, the other bus during a frame, and its own bus
from the turnaround of a read. A frame lasts from its command until one bit time
after its 64th rising edge.

- Registers. PHY_CONTROL reads ``0xF`` after reset with every ``phy_reset_n``
  low. Four patterns written to it read back and appear inverted on
  ``phy_reset_n``. PHY_INTERRUPT follows 20 patterns of ``phy_int_n``. Six
  undecoded offsets, read and written, and writes to MDIO_STATUS and
  PHY_INTERRUPT are answered with ``error``.
- Frames. A write and a read go to PHY 1 or 2 on bus 0 and to PHY 3 on bus 1,
  followed by 12 random frames, each written as soon as busy clears. MDIO_STATUS
  is polled during every frame and must show busy up to the 64th rising edge and
  clear one bit time after it. After a read it must hold the PHY's data, and
  MDIO_COMMAND must read the last command taken.
- Refused commands. A write and a read presented while a read runs, and the
  opcodes 00 and 11 while idle, must be answered with ``error`` and start no
  frame. The running read must finish whole and MDIO_COMMAND must keep the command
  that started it.
- Resets. A reset of 5 to 17 core cycles is asserted between the preamble and
  the register address of a write frame on bus 0, and again in a read frame on
  bus 1. After the first, MDIO_STATUS is read in the first cycle and must show
  busy clear, and a read follows. After the second, a write is presented in the
  first cycle and must be taken without ``error``. Both frames must come out
  whole and correct, and PHY_CONTROL must read ``0xF`` again. From each reset
  until the next command MDC must stay low and both lines must be released.
- At every edge, MDC is low outside a frame, each MDC phase lasts exactly
  ``HALF_PERIOD`` core cycles, MDIO from the master is stable 10 ns before and
  after each rising MDC edge, every register request is answered once within 64
  cycles, and in reset no answer comes and every ``phy_reset_n`` is low. The
  default case also checks the MDC limits of clause 22 (160 ns high, 160 ns low,
  400 ns period).

The test passes on the RTL as it stands. We also ran it with seeds 1 to 10 and
saw no failure.

Not covered: a reset while the PHY sends read data. A PHY cut off in its data
bits keeps driving, and the master sends exactly 32 ones before its next frame,
so a PHY that counts out its remaining data bits on those edges drives against
the preamble and may miss that frame. The PHY model drops its frame at every
reset instead, and the testbench resets only before the turnaround. In the card
the same core reset sets PHY_CONTROL, so every PHY is held in reset until the
host releases it, which ends such an answer. No test shows this.

Faults planted in the counters and PHY management
-------------------------------------------------

Each of these faults was planted in a copy of the RTL tree. For the first of
each list the whole of ``make -C tests/unit`` was run on the copy with ``RTL=``,
and only that unit's testbench failed besides the listed misses. For the others
the testbench alone was built on the copy. Every fault was caught by its
testbench.

- ``link_counters``: a pending count cleared in every cycle outside the clearing
  sweep instead of only at its visit, the acknowledge not cleared by
  ``core_rst``, a copy taken without waiting for the handshake, and the counters
  not cleared after a source reset.
- ``mdio_master``: ``busy`` left set by a reset, the master driving into the
  turnaround of a read, the line still driven after a frame, and MDC phases a
  cycle short.

Read data taken from the second turnaround bit on was also tried. It is not a
fault, because the 16-bit shift register drops the turnaround bit again.
