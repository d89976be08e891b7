SDRAM channel
=============

``sdram_channel`` serves one 64 MB SDRAM channel for the two ports bound to it
(ports ``2 * channel`` and ``2 * channel + 1``). It has three parts on three
clocks:

- The core half (``sdram_queue``, core clock) takes client requests, buffers
  write data, owns the command queue and returns read data.
- The mem half (``sdram_ctrl``, mem clock) runs power-up, refresh and the row
  engine, and drives the command, address and data outputs to ``sdram_io``.
- The outage watch (``refresh_watch``, osc clock) times the gaps between
  refreshes.

The two halves talk through two asynchronous FIFOs. The core half keeps every
command until the mem half reports it done, so a reset of the mem domain alone
loses no write. The unit is the same in both variants, and ``VARIANT`` is
unused.

Memory
------

We assume two x16 256 Mb SDR parts side by side, sharing address and command,
with 4 banks of 8,192 rows of 512 columns each. The figures below are taken as
the worse of the -7E and -6A speed classes of the usual 256 Mb datasheet and
rounded up to whole 8 ns cycles. All of them are assumed until the board's
parts are chosen.

=============================  ==========  ======  ==========================
Figure                         Datasheet   Cycles  Status
=============================  ==========  ======  ==========================
CAS latency                    3 at 8 ns   3       assumed
tRCD, ACTIVE to READ or WRITE  18 ns       3       assumed
tRP, PRECHARGE to ACTIVE       18 ns       3       assumed
tRAS, ACTIVE to PRECHARGE      42 ns       6       assumed
tRC, ACTIVE to ACTIVE          60 ns       8       assumed, met by tRAS + tRP
tWR, last write to PRECHARGE   15 ns       2       assumed
tRFC, REFRESH to any command   66 ns       9       assumed
tMRD, LOAD MODE to command     2 cycles    2       assumed
Retention, all rows            64 ms               assumed
=============================  ==========  ======  ==========================

We keep CAS latency 3. Latency 2 would save one cycle per read piece, which the
rate below does not need, and it would tie the design to the -7E parts.

A 24-bit word address splits into row, bank and column as
``{row[12:0], bank[1:0], column[8:0]}``. One row of one bank holds 512 words
(2 kB), and the next 2 kB lie in the next bank, so a 4 kB page of variant A
covers one row in each of two banks.

The mode register is loaded with ``0x030``: burst length 1, sequential, CAS
latency 3, programmed write bursts. Every READ and WRITE moves one word, and
column commands can follow each other in every cycle.

Power-up
~~~~~~~~

After every mem reset the mem half repeats the whole sequence, because it
cannot tell a cold start from a lost PLL.

1. Drive COMMAND INHIBIT during reset and NOP afterwards for 200 µs (25,000
   cycles), with CKE low for the first 100 µs and high from then on.
2. PRECHARGE ALL, then wait tRP.
3. Eight AUTO REFRESH commands, tRFC apart.
4. LOAD MODE REGISTER, then wait tMRD.

The mem half reports itself ready after step 4, and only then does the core
half send it commands.

Clients
-------

Each client has a request channel, a write-data channel and a read-data
channel, all in the core domain.

==================  =========  ============================================
Port                Direction  Meaning
==================  =========  ============================================
``req_valid``       in         request (``mem_req_t``) offered
``req_ready``       out        request taken
``wdata_valid``     in         one write-data word offered
``wdata_ready``     out        word taken
``rdata_valid``     out        one read-data word (``mem_rdata_t``)
``rdata_ready``     in         word taken
``refresh_lost``    out        one-cycle pulse, stored data decayed
==================  =========  ============================================

The rules are these:

- A request carries 1 to 512 words. It may cross SDRAM rows, and the mem half
  splits it at every row edge.
- ``first_be`` applies to the first word and ``last_be`` to the last, with bit 3
  for byte 0 (``data[31:24]``). A one-word request writes the bytes enabled in
  both. Reads ignore the byte enables and return whole words.
- ``wdata_ready`` rises only after the write request has been taken, so a client
  must offer the request before or together with its first data word. The
  next request of a client is taken only after the last data word of its write.
- A read returns exactly ``words`` words in order, with ``last`` on the final
  one. ``error`` set on any word means the data is invalid. The client then
  discards the read and posts it again once its pages allow.
- The core half accepts requests while the mem domain is in reset. They wait in
  the queue.

Order
~~~~~

Commands of both clients enter one queue and are carried out strictly in queue
order. A read enters at its request transfer and a write at the transfer of its
last data word, and the two clients are taken round robin when both enter in
one cycle. A read therefore sees every write that entered before it, from either
client. We keep strict order because it meets the rate, and bank scheduling
would only add reordering rules.

Queue and buffers
~~~~~~~~~~~~~~~~~

==============================  =================================================
Item                            Size
==============================  =================================================
Command queue                   32 commands, LUT RAM
Write buffer, each client       512 entries of 64 bits (1,024 words), 2 DP16KD
Core to mem FIFO                16 entries of 65 bits, LUT RAM
Mem to core FIFO                16 entries of 68 bits, LUT RAM
==============================  =================================================

A write is queued only when all its data sits in the client's write buffer, and
its buffer entries are freed only when the write is done. In the mem half a
two-entry skid sits between the crossing FIFO and the row engine. The core half sends a
header entry, then the write data two words an entry, so the crossing carries
5.76 Gb/s and the mem half never waits on a client. Read data comes back packed
two words an entry in the same way, together with one entry per finished write.
Every entry that comes back carries the client of its command, and the entry of
a finished write carries the write's word count, from which the core half frees
the buffer entries. An entry with neither ``pair`` nor ``last`` set is such a
finished write.

Rate
----

A write piece of n words takes n + 7 cycles from ACTIVE to the next ACTIVE
(tRCD, n writes, tWR, PRECHARGE, tRP). A read piece takes n + 6, because
PRECHARGE may follow the last READ at once. A refresh costs tRFC, 9 cycles in
every 488 (1.8%).

A 1,460-byte transfer spans at most 366 words. In variant A it has at most two
pieces (one row edge), in variant B at most three (two 1 kB page edges).

=======  =====  ===========================  ===========
Variant  Kind   Cycles for 366 words         Efficiency
=======  =====  ===========================  ===========
A        write  366 + 2 × 7 = 380            94.5%
A        read   366 + 2 × 6 = 378            95.0%
B        write  366 + 3 × 7 = 387            92.8%
B        read   366 + 3 × 6 = 384            93.6%
=======  =====  ===========================  ===========

The efficiency includes refresh. Reads are also limited by the core half, which
hands out one word per core cycle (2.88 Gb/s), and the mem half holds its READs
when the return FIFO has fewer than ``READ_LATENCY`` + 5 free entries. That
reserve covers every word already asked for, so the mem half never pushes into
a full FIFO and does not look at its ready.

At the specification's load of 1.9 Gb/s per channel, at most a fifth of it
retransmit reads, the channel is busy 1.52 / (4.0 × 0.928) + 0.38 / 2.88 = 54%
of the time in variant B, against the 70% allowed.

A smoke run in Verilator (both clients back to back, 1,460-byte segments laid
end to end and cut at 4 kB, variant A) gave these figures:

======================  ===================  ==========================
Traffic                 Payload              Column commands per cycle
======================  ===================  ==========================
Writes only             3.82 Gb/s            94.7%
One read in five        3.47 Gb/s            87.2%
Reads only              2.83 Gb/s            70.7%
======================  ===================  ==========================

In the run with reads each client waited for its read before posting the next
command, so these are lower bounds.

Refresh
-------

We refresh all 8,192 rows every 32 ms, one AUTO REFRESH every 488 cycles
(3.904 µs), twice the rate the 64 ms retention needs. The spare half of the
retention time is what lets the channel ride out a short loss of its clock
(see Refresh outage).

Refresh waits for the row engine to close its row. If a second refresh falls
due while a row is still open, for example because a client holds its read
data, the engine closes the row at once, refreshes and opens it again, so a
refresh is never more than one interval late. Up to seven owed refreshes are
counted and paid back.

Resets
------

Each crossing FIFO is cleared on both sides when either domain resets, so its
pointers always agree. Each half sees the other half's reset and its notice
through a ``far_reset`` cell on its own clock. The core half takes the mem
reset as ``mem_restart`` and the mem half takes the core reset as ``abort``.
Both are high from the notice, four osc cycles before the far reset asserts,
until the far reset has been released, and they cover the flush of the near
FIFO sides. While ``mem_restart`` is high the core half sends no command and
takes no completion, so no word is taken twice or lost in the cycles in which
the far pointer jumps.

Mem domain alone
~~~~~~~~~~~~~~~~

- The core half rewinds its issue pointer to the oldest unfinished command when
  ``mem_restart`` rises and waits for the mem half to finish power-up.
- Commands that the mem half carries out between the notice and its reset are
  sent again, because their completions are not taken.
- Every write not yet reported done is sent again with its data from the write
  buffer. Writing the same bytes twice is harmless.
- Every read already sent to the mem half is caught by the reset. The core half
  completes it with its remaining words, each with ``error`` set, ``last`` on
  the final one. Words handed out before the reset stay as they were.
- Reads still in the queue are carried out normally after the restart.
- Refresh stops for the reset and the 200 µs power-up.

Core domain alone
~~~~~~~~~~~~~~~~~

The queue and the write buffers are cleared. From the notice the mem half
drops its current command, closes its row and goes on refreshing, so stored
data survives. Every
client port holds its ready and valid low during the reset.

Osc domain alone
~~~~~~~~~~~~~~~~

The outage watch restarts and arms again at the next refresh. OUTAGES and
LONGEST_GAP restart from zero, and the core half takes only a rise of the count
as an outage, so an osc reset never raises ``refresh_lost``. A refresh stop that
begins before the watch has armed again is not timed.

Refresh outage
--------------

The retention limit applies to every row. With a 32 ms refresh period the row
refreshed longest ago is at most 32 ms old when refresh stops, and every row
waits one full period after refresh resumes. A stop of T is therefore safe
while 32 ms + T stays under 64 ms.

We take an outage limit of 28 ms, a margin of 4 ms for a refresh postponed by
one interval, the 200 µs power-up, the crossing into the core domain and the
oscillator tolerance. With the normal 64 ms period no stop at all would be safe,
which is why the refresh rate is doubled.

- The watch counts osc cycles (25 MHz) since the last refresh. It arms at the
  first refresh after the osc reset, because nothing is stored before it. The
  refresh toggle keeps its level through every reset, so the watch takes no
  edge in its first three cycles after a reset, while its synchronizer and its
  copy of the toggle fill with that level.
- When the count reaches 700,000 (28 ms) the watch counts an outage, and the
  core half pulses ``refresh_lost`` once, while the stop may still last.
- From that pulse the core half issues no read until the outage is
  acknowledged. Writes ahead of the first held read go on, and later commands
  wait behind it because the queue keeps its order.
- The acknowledge is a register write of 1 to bit 0 of CONTROL. Every read in
  the queue at that moment then completes with ``error`` words and without an
  SDRAM access, so no byte stored before the outage is ever returned as valid.
  Reads queued after the acknowledge are carried out normally.

``tcp_control`` closes every connection with stored bytes on the channel when
it sees ``refresh_lost``. The acknowledge must follow those closes. Since the
port list gives ``tcp_control`` no way to acknowledge, the write comes from the
host over the register bus. This is listed as an open interface point.

Clock crossings
---------------

==============================  ===========  =====================  ===========================
Signal                          Direction    Kind                   Cells
==============================  ===========  =====================  ===========================
Commands, write data (65 bits)  core to mem  FIFO, Gray pointers    ``async_fifo``
Read data, completions (68)     mem to core  FIFO, Gray pointers    ``async_fifo``
Mem half ready                  mem to core  level                  ``sync_level``
Mem reset and notice            mem to core  level                  ``far_reset``
Core reset and notice           core to mem  level                  ``far_reset``
Refresh toggle                  mem to osc   level                  ``sync_level``
Outage count, longest gap (48)  osc to core  held value             ``cdc_value``
Refresh count (32)              mem to core  held value             ``cdc_value``
==============================  ===========  =====================  ===========================

The refresh toggle flips at most once every 9 mem cycles (72 ns), longer than
an osc cycle, and is left out of reset so that a mem reset never looks like a
refresh. In the out-of-context run (seed 1) the routed crossings into the first
synchronizer flops and the FIFO words took at most 1.84 ns. The longest,
4.32 ns, is a held value of ``cdc_value``, which is stable for at least two
destination cycles before it is taken.

Registers
---------

The block sits at ``0x3000 + 0x100 * channel``. Only the offset is decoded, so
the top level selects the block. Counters are 32 bits and wrap. Any other
offset, and a write to any offset but CONTROL, answers with ``error``.

======  ===========  ======  ===================================================
Offset  Name         Access  Meaning
======  ===========  ======  ===================================================
0x00    STATE        R       bit 0 mem half ready, bit 1 mem domain in reset,
                             bit 2 reads held after an outage, bits 13:8
                             commands in the queue
0x04    CONTROL      W       write 1 to bit 0 to acknowledge an outage
0x08    READS        R       reads completed without error, since core reset
0x0C    WRITES       R       writes completed, since core reset
0x10    REFRESHES    R       refreshes issued, since mem reset
0x14    OUTAGES      R       outages past 28 ms, since osc reset
0x18    LONGEST_GAP  R       longest time without refresh in osc cycles (40 ns),
                             since osc reset
0x1C    RESETS       R       mem resets seen, since core reset
0x20    READ_ERRORS  R       reads completed with ``error``, since core reset
======  ===========  ======  ===================================================

READS, WRITES, RESETS and READ_ERRORS are kept in a small LUT RAM with one
shared adder. The three retire events never fall in one cycle, and a mem reset
is counted in the first cycle without a retire. An event is registered before
its counter is updated, so a read of the register sees it two core cycles after
it happened. A core reset clears the four entries in its first four cycles,
before any command can retire.

The updates and the register port share the one read port of that RAM. A read
of one of the four counters that meets an update waits for a free cycle, and
while it waits no command retires and no mem reset is counted. Such a read is
therefore answered three core cycles after the request at most, and every other
request on the next cycle. A counter read in the clearing cycles after a core
reset waits for the clearing to end. The return path stops for one or two
cycles for each read that waits.

SDRAM side
----------

All outputs come from flops in the mem domain. ``sdram_io`` adds one output
register in the I/O cells and captures DQ with a fixed delay.

==================  ===================================================
Output              Meaning
==================  ===================================================
``sdram_cke``       clock enable
``sdram_cs_n`` ...  command (CS, RAS, CAS, WE), NOP between commands
``sdram_ba``        bank
``sdram_a``         row on ACTIVE, column on READ and WRITE, A10 set
                    only for PRECHARGE ALL, mode word on LOAD MODE
``sdram_dqm``       byte masks, ``sdram_dqm[i]`` masks ``dq[8i+7:8i]``,
                    low except on masked write bytes
``sdram_dq_out``    write data, in the same cycle as its WRITE
``sdram_dq_oe``     high exactly in WRITE cycles
==================  ===================================================

The parameter ``READ_LATENCY`` counts the cycles from the cycle in which a READ
appears on these outputs to the cycle in which its word appears on
``sdram_dq_in``. It defaults to CAS latency + 2 = 5: one cycle for the output
register of ``sdram_io`` and one for its input capture. A different wrapper
delay is set here and nowhere else.

Timing and resources
--------------------

We measure one channel out of context with the commands below, run from the
repository root. ``VARIANT`` is unused, and both values give the same netlist.

.. code-block:: sh

   yosys -p "read_slang rtl/common/toe_pkg.sv rtl/common/secded_pkg.sv \
       rtl/common/async_fifo.sv rtl/common/cdc_value.sv rtl/common/far_reset.sv \
       rtl/common/fifo_sync.sv rtl/common/ram_sdp.sv rtl/common/reset_sync.sv \
       rtl/common/secded_dec.sv rtl/common/secded_enc.sv rtl/common/sync_level.sv \
       rtl/sdram/sdram_pkg.sv rtl/sdram/sdram_ctrl.sv rtl/sdram/sdram_queue.sv \
       rtl/sdram/refresh_watch.sv rtl/sdram/sdram_channel.sv \
       --allow-use-before-declare --top sdram_channel -G VARIANT=0; \
       synth_ecp5 -nowidelut -top sdram_channel -json sdram.json; stat"
   nextpnr-ecp5 --85k --package CABGA554 --speed 8 --pack-only --json sdram.json
   nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
       --placer static --json sdram.json --pre-pack clocks.py --seed 1

The pre-pack script ``clocks.py`` only constrains the three clocks:

.. code-block:: python

   ctx.addClock("clk_core", 120)
   ctx.addClock("clk_mem", 167)
   ctx.addClock("clk_osc", 33.3)

Per-module figures come from the same synthesis with ``--keep-hierarchy`` and
``-noflatten``. A LUT RAM cell (``TRELLIS_DPR16X4``) packs into about eight
LUTs of ``TRELLIS_COMB``, so the LUT RAM counts most.

These measures keep the unit small, with its function, rate and ports
unchanged:

- The four core-domain event counters sit in LUT RAM with one adder, and the
  RAM has one read port, shared by the updates and the register port (see
  Registers). Yosys doubles the RAM for a second read address.
- The outage watch keeps its longest gap with an equality test. Once the gap
  has reached the longest gap it grows past it by one every cycle until the
  next refresh, so a flag set on equality replaces a 32-bit magnitude compare.
- The full tests of the write buffers and the command queue compare the
  pointers bit by bit instead of subtracting them.
- The return path counts the words still to drop after a mem reset, instead
  of comparing a consumed count with a handed count.
- Write-buffer entries and read-return entries fill their unused halves with
  whatever word is at hand rather than zero, which removes a gate per bit.
- The tRAS and tWR timers have the width of their range.
- The retire array is gone. The mem half returns the client with every entry
  and the word count with every finished write, taken from the command header.
- The last entry of an odd write is written to the write buffer a cycle after
  its last word, from the register that holds the first word of a pair, so the
  buffer input needs no multiplexer.
- The read tokens of the row engine clear only their valid bits on an abort,
  and their other fields are a plain shift register without reset.
- The packer zeroes the words of an erroring read with the synchronous reset of
  its data flip-flops, and the high half of an entry takes the arriving word
  unless a first word waits in it.
- The outage watch saturates its gap with the carry out of the adder.

Whether the issue pointer lies in the poisoned stretch ahead of ``poison_end``
is now a register. Its next value is picked, case by case in the order of the
pointer updates, among distance tests that depend on registers only, which
takes the distance's carry chain out of the path from ``issue_ready`` into the
carry chains of the crossing FIFO. A simulation assertion
(``sdram_queue poison window``) compares the register with the distance in
every cycle. It stays silent over the unit testbench (all 63 checks pass) and
the top-level smoke, and it fires on a copy in which the issue step is left out
of the next value.

In the placed design the clients lie far from the channel's block RAM and LUT
RAM, so two writes are registered once more.

- Each client's write buffer is written from a register stage (enable, address
  and data), so the client's handshake and the fill pointer are not placed by
  the block RAM. A write is fetched two cycles after its last buffer write at
  the earliest, when its command entered the queue in that cycle and was issued
  in the next, so the staged write lands a cycle before the read of its address.
- The core to mem FIFO (``async_fifo`` with ``STAGED`` set) writes its LUT RAM
  from flops, because its entries come from the write buffer's read port or the
  command queue's LUT RAM. The pointer passed to the mem side steps at the edge
  that writes the memory.

==============  ==========  ==========  ==========
Figure          Before      After       Change
==============  ==========  ==========  ==========
TRELLIS_COMB    2,328       2,124       −204
LUT4            1,300       1,178       −122
CCU2C           203         204         +1
LUT RAM cells   78          64          −14
TRELLIS_FF      1,397       1,448       +51
DP16KD          4           4           0
==============  ==========  ==========  ==========

TRELLIS_COMB and TRELLIS_FF are the nextpnr utilisation after ``--pack-only``.
The other rows are from yosys ``stat``. The figures before are those of the same
commands on the RTL before the single read port of the counter RAM, the last
five measures of the list and the registered poison flag, with the write
buffers' ``ram_sdp`` already free of read-during-write logic (2,429 LUTs
without that).

==========  ==========  ==========  ==========  ==========  ==========
Clock       Target      Before, 1   Before, 2   After, 1    After, 2
==========  ==========  ==========  ==========  ==========  ==========
mem         167 MHz     163.0 MHz   165.2 MHz   180.0 MHz   190.5 MHz
core        120 MHz     116.3 MHz   127.9 MHz   134.6 MHz   136.5 MHz
osc         33 MHz      218.3 MHz   237.7 MHz   207.7 MHz   217.8 MHz
==========  ==========  ==========  ==========  ==========  ==========

Seeds 3 and 4 gave 188.7 and 177.5 MHz (mem) and 137.4 and 133.6 MHz (core)
after the change, against 167.0 and 183.3 MHz and 122.3 and 129.9 MHz before
it. After the change every clock meets its target on all four seeds. Before
it, the mem clock missed on seeds 1 and 2 and the core clock on seed 1.

With the registered write port and the staged crossing FIFO (f14874f), seeds 1
and 2 give 158.4 and 166.0 MHz (mem), 147.1 and 135.6 MHz (core) and 220.6 and
216.3 MHz (osc). The same commands on 02ed9dd gave 175.3 and 199.4 MHz (mem)
and 130.4 and 137.6 MHz (core). The mem clock now misses its target on both
seeds, on the row engine's path from ``job_last`` into the enable of
``half_valid`` (eight LUT levels, 6.3 ns on seed 1), which was not changed.

The requirements' estimate is 1,800 LUTs per channel, and we are about 320
over. The larger items are these:

- The two crossing FIFOs of 65 and 68 bits hold 34 LUT RAM cells, about 270
  LUTs, and their pointer logic.
- The command queue of 32 commands of 44 bits holds 22 LUT RAM cells.
- The two-entry skid in front of the row engine, which keeps the mem clock
  above 167 MHz.
- The 32-bit REFRESHES, OUTAGES and LONGEST_GAP values and their crossings,
  which stay in flip-flops because they count on the mem and osc clocks.
