Page allocator and chain index
==============================

Each SDRAM channel has one ``page_alloc``. It owns the page table of the
channel's 16,384 pages, the free list, one chain record per connection and the
eight read slots, and it serves the two ports of the channel. Every change to
these tables goes through one pipeline, which runs one operation at a time. An
operation that needs a long walk gives the pipeline up after each hop, so no
request waits behind a walk.

Tables
------

Page table
~~~~~~~~~~

The page table has one entry per page, 16,384 words of 32 bits (A) or 34 bits
(B), and takes 32 DP16KD in both variants. In A every block holds one bit of
all 16,384 entries (16,384 × 1), so no mux follows the RAM. In B the table is
split into eight rows of 2,048 entries by the top three page bits, and each row
is four 2,048 × 9 blocks. The eight-way row select and the decoder do not fit
one cycle behind the 4.1 ns RAM output, so the row is selected into a register
of its own and decoded in the next cycle. B therefore reads a page entry in one
cycle more than A, except for the first entry of a pass (see Pipeline).

=========  ==========  ==========  ==================================================
Field      Bits (A)    Bits (B)    Meaning
=========  ==========  ==========  ==================================================
next       13:0        13:0        next page of the chain or of the free list
state      15:14       15:14       ``FREE`` (0), ``CHAINED`` (1), ``HELD`` (2)
owner      25:16       26:16       connection of a ``CHAINED`` or ``HELD`` page
check      31:26       33:27       SECDED code of ``secded_enc``, overall parity on top
=========  ==========  ==========  ==================================================

We keep the links exact, so that a page with a lost entry can be placed by what
refers to it. The last page of a chain and of the free list, a ``HELD`` page and
a free page that is not yet linked all carry their own page number in ``next``.
A ``next`` field that names another page is therefore always a live link of a
``CHAINED`` page or of a linked free page.

The free list is a stack linked through ``next``. The allocator holds its head
page and its length in registers. The length differs from the free counter only
while the list is being rebuilt.

Chain records
~~~~~~~~~~~~~

Each connection has a chain record of 142 bits plus 9 SECDED bits, in
1,024 × 151 (A, 9 DP16KD) or 2,048 × 151 (B, 17 DP16KD) words. The last column
gives the bits that each field needs for its range.

==============  ====  ===========================================================  =======
Field           Bits  Meaning                                                      Needs
==============  ====  ===========================================================  =======
state           2     ``IDLE`` (0), ``OPEN`` (1), ``BROKEN`` (2), ``CLOSING`` (3)  2
generation      8     ``gen`` of the install                                       8
head page       14    first page of the chain                                      14
head sequence   32    sequence number of the first byte of the head page           32
tail page       14    last page of the chain                                       14
tail fill       13    bytes stored in the tail page, 1 to the page size            13 (A),
                                                                                   11 (B)
page count      15    pages in the chain, 0 when empty, at most 16,384             15
quota           15    pages the chain may hold, from the install, 1 to 16,384      15
cursor index    15    pages from the head to the read cursor, at most 16,383       14
cursor page     14    page at the read cursor                                      14
==============  ====  ===========================================================  =======

A record of ``d`` data bits has ``d + 9`` code bits for ``d`` from 121 to 247.
One block fewer needs at most 144 code bits (8 blocks of 1,024 × 18 in A, 16 of
2,048 × 9 in B), so at most 135 data bits. The ranges above allow 141 bits in A
and 139 in B, and storing the bytes of the chain (27 bits in A, 25 in B) in
place of the page count and the tail fill saves one bit more. Neither reaches
135, so we keep the 142-bit record of the specification. The head sequence
keeps all 32 bits, because its low bits are the page origin of the connection
and the full value decides ``ALLOC_BAD_SEQ`` and ``ALLOC_BELOW_HEAD``. The
generation keeps all 8 bits, because a request can wait at the allocator while
its slot is closed and installed again.

Pages are cut at fixed points of the sequence space (see the specification,
section Send window and storage), so the head sequence is always a page
boundary. The tail sequence, the next byte to be appended, is derived as

    tail_seq = head_seq + ((count - 1) << page_shift) + fill

for a chain with pages, and equals the head sequence for an empty chain. An
empty chain keeps its head sequence, so the next append starts a new head page
there. ``BROKEN`` marks a chain that lost an entry and must only be reclaimed by
owner. ``CLOSING`` marks a reclaim that walks the chain.

Read slots
~~~~~~~~~~

Eight read slots per channel are held in registers. A slot holds the port, the
connection, up to three pages and a held bit for each page. The held bit is set
when the page leaves its chain while the read is in flight, so the page is
``HELD`` and the slot must free it at read done. Several slots can hold the same
page, and all of their held bits are set together.

A slot of one or two pages repeats its last page in the unused places, so the
page compares need not look at the page count, and read done frees only the
places below the count. The pages of every slot are also written to a LUT RAM
of eight words (``u_slot_pages``), which read done reads at its issue instead
of selecting from the slot registers.

A read of A touches two pages at most (``len`` is below 2,048 and a page holds
4,096 bytes), so a slot of A keeps two places. Its third place would only
repeat the second, which read done never frees, so A compares 16 slot pages and
B compares 24. For the same reason an append of A takes one new page at most,
and the logic of a second new page is left out there.

Pipeline
--------

One operation is in the pipeline at a time. Page entries are written in the
cycle after the pass sets them up, and the chain record one cycle later still,
because its code word is registered between the encoder and the RAM. The last
chain record write of a pass therefore lands in the issue cycle of the next
pass, and that pass reads the RAM one cycle later. No operation reads a word
that an earlier one is still writing, and the pipeline needs no bypass. The
RAMs are ``ram_sdp`` with the second read register, because the DP16KD
clock-to-output delay leaves no time for the decoder in the same cycle.

The decoders are ``alloc_secded_dec``. They read the code of ``secded_enc`` and
correct exactly as ``secded_dec`` does, but they take the error flags from a
lookup of the syndrome rather than from the OR of all corrected bits. This
saves three LUT levels on the 151-bit chain record. With ``raw`` set they pass
the stored data uncorrected, and ``fix`` then gives the bits that turn the code
of that data back into the stored word. A SAT proof with yosys (``sat -prove``)
shows, at 26, 27 and 142 data bits, that the decoder with ``raw`` clear equals
the one without the input, and that with ``raw`` set the encoded data XOR
``fix`` equals the stored word. The proof fails with a model when the parity
term of ``fix`` is left out.

The chain record register of the pass is also the write data of the chain RAM.
A pass loads it from the decoded record, changes its fields and writes it, so
the RAM input needs no mux of its own. The append writes the record last,
after the old tail entry, because the tail write and the answer use the old
fields.

Every field of that register takes the decoded record, one or two values that
the pass prepared (the count and the cursor index each come from one adder in
the decide cycle), or zero through the synchronous reset of its flops. A use
step updates the record whether or not its entry was bad, because a bad entry
ends the pass without a write and the next pass loads the record again. The
page entry register, the answer register and the free-list head are built the
same way. The entry register is loaded in every cycle of a phase that may
write an entry and counts only when the write follows, so its enables depend
on the phase alone. The answer is cleared in the action cycle and filled in by
the fill, read or append that answers, and nothing else writes it in between.

An install takes its sequence number and generation from ``chain_cmd`` itself,
which the handshake holds until ``chain_cmd_ready``, and ``reclaim_conn``
follows ``chain_cmd.conn`` between reclaims, so the granted request fields need
no chain command source.

Equality compares of two words are built by ``alloc_equal`` from two-bit pieces
that are kept as nets. Left to itself the LUT mapper spends one LUT on every bit
of such a compare and about 70% more LUTs in all. The connections of the slots
that hold the suspect page, and the rows of the B page table, are ORed from
kept pairs for the same reason.

=======  ============  =======================================================
Cycle    Stage         Work
=======  ============  =======================================================
0        issue         registered round-robin grant, chain record address
                       (sweep: page entry and chain record at the pointer)
1, 2     RAM           RAM read, RAM output register
3        decode        ``alloc_secded_dec`` into a register
4        prepare       ``seq - head_seq``, stored bytes, free room in the tail
5        compare       checks, page index, read and append pieces
6        decide        the action, registered (B: first page entry address)
7        act           refusals and answers, first page entry address
+1 to 3  entry read    address, RAM, output register, then decode
                       (B: address, RAM, output register, row select, then
                       decode)
+4       use           uses the decoded entry, may address the next one
last     commit        page entry writes (one a cycle), chain record write,
                       counters, slots and the answer
=======  ============  =======================================================

A page entry step therefore takes four cycles in A and five in B. B addresses
the first entry of a pass (free-list head, cursor page or head page) in the
decide cycle, whether the action needs it or not, so that its first step also
takes four cycles. The grant is computed from the requests of the cycle before
the issue, and a request answered in the current cycle is left out of it. An
operation holds the pipeline for these cycles, including the cycle after its
last write.

=================================  ======  ======
Pass                               A       B
=================================  ======  ======
Append within the tail page        9       9
Append with one new page           15      15
Append with two new pages                  20
Read at the cursor, one page       10      10
Read at the cursor, two pages      13      13
Read at the cursor, three pages            18
Read hop (one page of walk)        13      13
Release freeing nothing            9       9
Release freeing one page           13      13
Read done                          14      14
Install, reclaim command           9       9
Reclaim step (one page)            13      13
Repair of a placed page            9       9
Repair of a free page              3       3
INJECT of a page entry             6       7
INJECT of a chain record           7       7
Sweep step                         6       7
=================================  ======  ======

While a referrer search is open, and after a pass that loads the repair
register, the next issue waits one cycle more (the settle cycle), so that the
registered suspect compares and the repair register settle first.

Every page that a pass frees or holds is first made the candidate, and the slot
page registers are compared with it in the next cycle. The hits are
registered, and their OR is registered a cycle later, so a pass uses a
candidate at least two cycles after loading it. Read done takes four cycles
for each of its three places for this reason, in A as well. An append makes
each new page the candidate in turn, so the audit flag of its move is that of
the candidate too. The settle cycle compares the
suspect page of a referrer search on the same comparators, and the repair
register reads the result in the cycle after. Slots change only in the last
cycle of a pass, so the compare sees the slots in place. The held bits of the
hits are set in the cycle after the commit that unchains a page, while the
candidate and its hits still stand.

The requesters are read done of port 0 and port 1, release, read of port 0 and
port 1, append of port 0 and port 1, chain command and INJECT. They are granted
round robin. A settled repair register takes the next pass ahead of all of
them, and the sweep takes a pass only when no requester is eligible. A request
is answered in the pass that finishes it, so ``ready`` and the answer come in
the same cycle, and a walk that yields keeps its request waiting at the port.
The four answer ports share one answer register, so the fields of
``append_rsp`` and ``read_rsp`` hold an answer only in the cycle of their own
``rsp_valid``.

The only stalls are these.

- An append that needs more pages than the free list holds is not granted again
  until the list grows. It ends its pass without a write.
- An operation that meets a double error while the repair register is busy ends
  its pass without a write and is not granted until the register is free. Its
  blocked bit is set in the cycle after the pass, before the next grant is
  registered, so the refused request cannot be granted again at once.
- No pass issues while the error queue (four entries) has fewer than two free
  entries.
- A chain command is not accepted while the previous one has not been answered.
- An INJECT is not granted until its two bits are shifted into place, at most
  seven cycles after the register write.

Operations
----------

Install
~~~~~~~

Every append, read and release carries the generation of its install. A
request whose generation differs from the record's is answered
``ALLOC_CLOSED`` (a release is taken without effect), so a request of an
earlier flow never reaches the next flow in the same slot.

``CHAIN_INSTALL`` writes an empty ``OPEN`` record with the head sequence
``seq``, the generation, count 0 and the quota, and adds the quota to the quota
sum of the channel. It answers ``ok`` clear and changes nothing when the record is not
``IDLE``, when the quota is 0 or above 16,384, or when the quota sum would pass
16,384 pages. An install that reads the chain record with a double error is
refused too, and the record is rewritten ``BROKEN`` and reported on
``error_conn`` in the same pass, as under Double errors. The quota of a
connection stays in the sum until its reclaim is answered.

Append
~~~~~~

An append of ``len`` bytes at ``seq`` is checked in this order.

- The record is not ``OPEN`` or has another generation: ``ALLOC_CLOSED``.
- ``seq`` is not the tail sequence: ``ALLOC_BAD_SEQ``.
- The chain would pass its quota, counted in pages with the partial head and
  tail pages: ``ALLOC_QUOTA``.

Otherwise the bytes fill the tail page, and new pages are popped from the free
list for the rest (one at most in A, two at most in B). Each new page is
written ``CHAINED`` with the connection as owner, the old tail's entry is
rewritten with ``next`` naming the first new page, and the answer lists the
pieces in order as (page, offset, length). An empty chain takes its first new
page as head page and cursor page.

Read
~~~~

A read of ``len`` bytes at ``seq`` checks, walks and registers in one
operation. Each pass rereads the chain record and checks in this order.

- The record is not ``OPEN`` or has another generation: ``ALLOC_CLOSED``.
- ``seq`` is below the head sequence: ``ALLOC_BELOW_HEAD``.
- ``seq + len`` is beyond the tail sequence: ``ALLOC_BEYOND_TAIL``.
- All eight slots are busy: ``ALLOC_NO_SLOT``.

The target page index is ``(seq - head_seq) >> page_shift``. If it lies below
the cursor index, the cursor returns to the head page. If it lies above, the
pass reads the cursor page's entry, moves the cursor one page on, writes the
record and ends without an answer. The read is granted again later and repeats
the checks, so a release in between is always seen. When the cursor stands on
the target page, the pass reads up to two more entries within the same pass,
registers the slot with the pages, leaves the cursor on the last page touched
and answers with the slot and up to three extents.

A release keeps the cursor valid. It lowers the cursor index by one for every
page it frees, and moves the cursor to the new head page when the cursor page
itself is freed. Sequential reads therefore resume at the cursor with at most
one hop.

Read done
~~~~~~~~~

``read_done_slot`` frees the slot. Every page of the slot whose held bit is set
and which no other busy slot holds is written ``FREE`` and pushed on the free
list. A slot number that is not busy for that port is accepted and ignored.

Release to ACK
~~~~~~~~~~~~~~

A release frees the head page while it lies wholly below the ACK, that is while
``head_seq + page_size <= ack``. The tail page is freed only when it is full. A
freed page that a busy slot holds becomes ``HELD`` and the held bits are set.
Otherwise it becomes ``FREE`` and is pushed. Each pass frees one page and is
granted again while more pages qualify. The last pass, which finds nothing to
free, takes the request. A release for a record that is not ``OPEN``, or of
another generation, is taken without effect.

Reclaim
~~~~~~~

``CHAIN_RECLAIM`` acts on the slot whatever its generation. It is answered at
once for an ``IDLE`` record. An ``OPEN`` record
becomes ``CLOSING`` and is reclaimed by chain. Each step frees the head page as
a release does. A ``BROKEN`` record is reclaimed by owner. The sweep frees every
``CHAINED`` page with that owner in the next full pass of the sweep pointer. If
that pass meets a bad entry that it cannot hand to the repair register, it runs
again.

The reclaim is answered with ``chain_rsp`` (``ok`` set) only when every page of
the connection is ``FREE``. That is when the walk has emptied the chain or the
owner pass has ended, no busy slot belongs to the connection and no bad entry
is waiting to be placed. The record then becomes ``IDLE`` and its quota leaves
the quota sum. The connection manager must not reuse the slot before this
answer.

A double error met by a reclaim by chain turns the record ``BROKEN``, and the
reclaim goes on by owner.

Sweeps
------

The sweep pointer steps through the 16,384 page entries, one per sweep pass, and
reads the chain record with the same index while the pointer is below the
number of connections. A job starts when the pointer wraps to 0 and ends at the
next wrap. At the rates below a full pass takes about 2.0 ms in A and 2.3 ms in
B.

- Scrub is always on. A single error in a page entry or a chain record is
  corrected, counted and written back.
- Audit counts the states of the entries it passes. An operation that changes
  the state of a page below the pointer moves the tally with it. At the wrap
  the three tallies are compared with the running counters, and the result is
  balanced when all three agree and no entry was bad.
- An uncorrectable entry is counted in no state, and the audit keeps its page
  in a register so that no later change of that page moves a tally. Every other
  entry is counted, so the tallies of an audit that met one bad entry add up to
  16,383. A second bad entry in the same pass has no register, and the audit
  stops counting there. Either result is reported unbalanced.
- Reclaim by owner frees the ``CHAINED`` entries of one connection (a slot
  holding the page makes it ``HELD``). It also sums the quotas of the records
  that are not ``IDLE`` and loads that sum into the quota sum at the wrap,
  which restores it after a chain record was lost.
- Free-list rebuild starts from an empty list and links every ``FREE`` entry
  that it passes. A page freed below the pointer is pushed as usual. A page
  freed at or above the pointer is written ``FREE`` and left unlinked for the
  sweep to link, so no page is linked twice. Pops take pages from the new list.
- Referrer search looks for the page that a bad entry belongs to (see below).

Double errors
-------------

A double error in a page entry destroys its owner and next fields, so the
allocator places the bad page by what refers to it. One repair register holds
the bad page, its owner and its last known state until a repair pass settles
it.

A walk that reads a bad entry through the connection's own chain record or a
live ``next`` field knows the owner. Reads, releases and reclaim steps end
their pass without a write and load the repair register with the connection and
``CHAINED``. A pop that reads a bad entry at the free-list head knows that the
page is free.

When the sweep finds a bad entry first, we trust none of its bits. The chain
record read in the same sweep step is compared with the page at once, and if it
names the page as head, tail or cursor, the owner is known and no search opens.
Otherwise the page becomes the suspect, and a referrer search runs in the next
full sweep pass. A reference to the suspect can only move by a write that names
it, so while the search is open the allocator compares every such write and
register with the suspect. The swept entries and records are compared from the
step after the one that opened the search, so a reference later in the same
pass already places the suspect.

=====================================================  ========================
Reference to the suspect                               Result
=====================================================  ========================
``CHAINED`` entry, swept or written, naming it         that entry's owner
in ``next``
Chain record, swept or written, of a non-empty chain   that connection
with the suspect as head, tail or cursor page
Busy read slot holding it                              slot connection, ``HELD``
                                                       if the held bit is set
Free-list head                                         free
Page entry written whole by an operation               repaired, search ends
No reference by the end of the search pass             free
=====================================================  ========================

The repair pass acts on the result.

- Owner known: an ``OPEN`` record becomes ``BROKEN`` and the connection is
  reported on ``error_valid``/``error_conn``. A ``CLOSING`` record becomes
  ``BROKEN`` too, but is not reported again. The bad page is rewritten. It
  becomes ``HELD`` when a busy slot holds it, otherwise ``FREE``, and the
  counters move from its last known state. The repair pass keeps the bad page
  as its candidate while it reads the chain record, so the slots are compared
  with that page and not with the head page of the chain.
- Free: the page is rewritten ``FREE`` and unlinked, the free list restarts
  empty and a rebuild is requested. The ports stall only for appends that need a
  page until the rebuild links pages again.

A double error in a chain record reports that connection, and the record is
rewritten ``BROKEN`` with count 0 and quota 0. Its pages are reclaimed by owner
and the owner pass restores the quota sum.

The connection manager answers every ``error_conn`` with ``CHAIN_RECLAIM``, also
for a slot that is not installed on this channel, and installs the slot again
only after that reclaim is answered. For
connection 7 with the chain P1, P2, P3 and a double error in P2, a read or
release that walks into P2 loads the repair register with connection 7. The
repair pass reports connection 7 and frees P2. The reclaim by owner then frees
P1 and P3, and no other chain is touched.

Rates and margins
-----------------

The rates per channel come from the architecture's rates (two ports at 81,274
full segments a second, minimum-size ACKs at 1.488 Mframes/s a port). We count
one release per received segment, which is the worst case.

===============================================  ============  ======  ============
Operation                                        Rate (1/s)    Cycles  Cycles/s
===============================================  ============  ======  ============
Append, B, up to two new pages                   162,548       20      3.25 M
Read, B, up to three pages and one hop           162,548       31      5.04 M
Read done                                        162,548       14      2.28 M
Release, one per received segment                2,976,000     9       26.78 M
Release, pages freed (B, 1 kB)                   231,700       13      3.01 M
Total                                                                  40.36 M
===============================================  ============  ======  ============

This is 45% of the 90 MHz core clock. The sweep uses the rest, so a full sweep
pass takes 16,384 × 7 / (0.55 × 90 MHz), about 2.3 ms in B, and
16,384 × 6 / (0.55 × 90 MHz), about 2.0 ms, in A. A request waits at most one
pass of each other requester, a repair pass and a sweep step, 179 cycles
(2.0 µs) in B, because walks yield.

The walk of the review's case, a variant B read 1,024 pages past the cursor,
takes 1,024 hop passes (13,312 cycles, 148 µs for that read). Other requests
run between the hops.

Registers
---------

The block is at ``0x2000 + 0x100 * channel``. Counters are 32 bits unless
given.

======  ===============  ======  =================================================
Offset  Name             Access  Meaning
======  ===============  ======  =================================================
0x00    FREE             R       pages ``FREE``
0x04    CHAINED          R       pages ``CHAINED``
0x08    HELD             R       pages ``HELD``
0x0C    QUOTA_SUM        R       quotas of installed and reclaiming connections
0x10    AUDIT_CONTROL    RW      write bit 0 set to request an audit. Read bit 0
                                 pending or running, bit 1 result valid, bit 2
                                 balanced
0x14    AUDIT_FREE       R       ``FREE`` entries counted by the last audit
0x18    AUDIT_CHAINED    R       ``CHAINED`` entries counted by the last audit
0x1C    AUDIT_HELD       R       ``HELD`` entries counted by the last audit
0x20    SINGLE_ERRORS    RW      corrected words read, cleared by any write
0x24    DOUBLE_ERRORS    RW      uncorrectable words read, cleared by any write
0x28    FREE_LINKED      R       pages on the free list
0x2C    STATUS           R       bit 0 rebuild pending or running, bit 1 referrer
                                 search open, bit 2 reclaim running, bit 3
                                 repair register busy, bits 15:8 busy read slots
0x30    INJECT           W       flip bits 21:16 and 29:24 of the word at index
                                 13:0 of the page table, or of the chain records
                                 when bit 31 is set
======  ===============  ======  =================================================

FREE, CHAINED and HELD always add up to 16,384. An access to an offset that the
table does not list, and a write to a read-only register, is answered with
``error`` and changes nothing. The block decodes only address bits 7:0, so the
top level gives it ``reg_valid`` for its own range only. A write to INJECT is
carried out by a pass of its own that flips the raw stored bits without a new
code, so equal bit numbers give a single error and different ones a double
error. The pass reads the word with the decoder in ``raw`` mode, encodes the
raw data again with ``fix`` to restore the stored word, and flips the two bits
on the way to the RAM. Each bit number is decoded within a byte and shifted a
byte a cycle into place, so the pass is granted up to seven cycles after the
write. The error counters count a word in the cycle after the pass that read it.
A write clears a counter and keeps an error counted in the same cycle.

After reset the allocator writes every page entry as ``FREE``, linked in page
order, and every chain record as ``IDLE``. This takes 16,384 cycles, during
which every ready is low.

Timing
------

We synthesize the unit alone with ``synth_ecp5 -nowidelut``, count
``TRELLIS_COMB`` cells with ``nextpnr-ecp5 --85k --package CABGA554 --speed 8
--pack-only``, and place it with ``--out-of-context --placer static --freq 120``,
a third above the core clock.

=======  ============  ============  ============  ============  =====  =====  ==========  ======
Variant  Seed 1 (MHz)  Seed 2 (MHz)  Seed 3 (MHz)  TRELLIS_COMB  LUT4   CCU2C  TRELLIS_FF  DP16KD
=======  ============  ============  ============  ============  =====  =====  ==========  ======
A        130.0         135.9         130.4         4,302         3,442  319    2,390       41
B        128.4         136.1         133.1         4,871         3,965  326    2,861       49
=======  ============  ============  ============  ============  =====  =====  ==========  ======

The previous version gave 5,682 and 6,009 cells (4,546 and 4,847 LUT4) with
A at 121.6, 124.8 and 127.5 MHz and B at 128.8, 133.9 and 129.1 MHz. Its
figures in turn came down from 6,886 and 7,123 cells in three earlier steps,
which moved the suspect compares onto the candidate comparators, restored the
INJECT word through the decoder and encoder, and made the pass chain record the
RAM write data.

The cells of A came out in these steps, measured one after another.

- Equality compares built by ``alloc_equal`` (slot pages, slot connections,
  suspect compares, audit tallies, tail sequence) and the paired OR of the
  connections of the slots that hold the suspect, about 290 cells.
- The chain record register with one or two sources a field and the zero
  through the flop reset, about 330 cells, and one adder each for the count,
  the cursor index and every page counter, about 140 cells.
- Two places a slot in A (16 comparators and a narrower ``u_slot_pages``) and
  no logic for a second new page in A, about 260 cells.
- The page entry register, the answer register and the free-list head loaded
  by phase, about 200 cells.
- Fewer carry chains elsewhere (the free-list length, the read end compared in
  28 bits instead of 32, the stored bytes, the error counter clear, compares
  with constants), about 150 cells.

Cell counts of single builds scatter by about 30 cells when the netlist changes
in ways that do not change the logic (a moved declaration, for example), so
steps smaller than that were judged by their carry chains and sources.

No change is meant to be visible at the ports. The unit testbench prints the
same lines as for the previous version, cycle counts included, in both
variants.

A is faster than the previous version on every seed. B is 0.4 MHz slower on
seed 1 and faster on seeds 2 and 3. The paths left at the limit run from the
chain record RAM through the decoder to ``chain_q`` (A, seed 1), from ``phase``
to the chain record register (B, seed 1) and from ``len`` through the append
page count (B, seed 3), with three quarters of the delay in routing. B spends
about 170 cells on the row select of its page table, in return for two DP16KD.
The earlier timing work on this unit is recorded in
``runs/timing-page-alloc.md``.

The aim of 4,300 cells a channel is not met. A is 2 cells above it and B 571.
The largest groups left in A are the chain record decoder (about 320), the
chain record register (about 230), the chain record encoder with the INJECT
flips (about 210), the page entry register with its encoder (about 215), the
16 slot comparators (about 175), the request field muxes (about 175), the
register read mux (about 145) and the repair register connection (about 115).
B adds the row select (about 170), eight more slot comparators (about 80) and
the third extent of its answers.

Model
-----

``models/alloc_pipeline.m`` is a Murphi model of this pipeline. A pass is one
rule, which is exact because passes do not overlap and every decision of a
pass is taken on the values its own reads returned. It runs at two connections,
three pages, two bytes a page and two read slots. Connection 0 sends three
bytes and reads, connection 1 sends one byte and does not read, each is
installed once, and one double error may hit any page entry at any time. The
audit runs in every sweep pass.

It checks that every page is in one state and in at most one list, that the
counters add up, that the free list is complete outside a rebuild, that no page
is freed with a read in flight, that a read is registered on the pages that hold
its bytes, that an audit balances or misses exactly its one bad entry in that
entry's true state, that a repair places a bad page with its true owner and
state, that a reclaim is answered only with every page of the connection free,
and that from every state the requests can drain and every page can come back.

It leaves out chain record errors, generations, the register bus, install
refusals, reinstalling a slot, reads of three pages and appends refused for
quota. The registered compares of the RTL are not modeled either. The RTL
holds every pass one cycle longer while a search is open so that they act as
in the model. With one double error the model never meets the second bad entry
that stops an audit's count.

The row select of B, the fourth cycle of each read-done place, the registered
chain record code word and the held bits set after the commit all stay within
a pass. The chain record write that lands in the next issue cycle comes before
that pass reads the RAM, and the issue decides on no RAM contents, so a pass is
still one rule. The model file did not change with this version and was not
run again.
