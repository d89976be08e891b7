Connection table
================

``conn_table`` maps a 4-tuple to a connection number for the four receive
parsers, and keeps the connection constants (``conn_info_t``) that the four
segment builders read by number. The connection manager in ``tcp_control``
installs and removes entries. The unit runs on the core clock.

Two RAMs hold the state:

- The slot table has two tables of four-way buckets. Each slot holds a valid
  bit, a connection number and a 13-bit tag.
- The record RAM holds one ``conn_info_t`` per connection number. A lookup is
  confirmed against the tuple stored here, so a slot never needs the tuple.

A stash of four slots in flip-flops takes the rare install that finds both of
its buckets full.

=============================  ====================  ====================
Item                           Variant A             Variant B
=============================  ====================  ====================
Connections                    1,024                 2,048
Buckets in each table          256                   512
Slots, both tables             2,048                 4,096
Slot table                     512 × 108 bits        1,024 × 108 bits
Record RAM                     1,024 × 182 bits      2,048 × 182 bits
DP16KD                         3 + 11 = 14           6 + 21 = 27
=============================  ====================  ====================

Words
-----

A table word is one bucket of four 25-bit slots (valid, 11-bit connection
number, tag) with its SECDED code, 100 + 8 bits. Table 0 sits at word addresses
below the bucket count and table 1 above.

A record is kept as two SECDED words so that each decode fits in one cycle. The
key half holds valid, generation and tuple (107 bits, 115 with its code), the
next-hop half holds remote MAC and MSS (59 bits, 67 with its code). A double
error in either half loses the record.

Hashes
------

The tuple enters every hash as its 98 bits in ``tuple_t`` order, port first,
remote port last.

- The table 0 bucket is the low 8 (A) or 9 (B) bits of the CRC-32 of the tuple
  (polynomial ``0x04C11DB7``, zero initial value, most significant bit first,
  no reflection, no final XOR).
- The table 1 bucket is the low bits of the CRC-32C of the tuple (polynomial
  ``0x1EDC6F41``, same conventions).
- The tag is the tuple folded to 13 bits by XOR: tag bit i is the parity of the
  tuple bits j with j mod 13 = i, bit 0 being the lowest bit of the remote port.

The tag only filters candidates before the confirming read, so it affects the
rate and never the answer.

Frame schedule
--------------

Every RAM port serves a fixed user in each cycle of a four-cycle frame, so no
port is read and written at one address in the same cycle. The maintenance
engine is the only writer of both RAMs.

=====  ===================  =====================  ====================
Phase  Table read or write  Record read            Hash unit
=====  ===================  =====================  ====================
0      maintenance          lookup, later          lookup
                            candidates
1      lookup, table 0      maintenance, and its
                            writes
2      lookup, table 1      builders               maintenance
3      maintenance          lookup, first
                            candidate
=====  ===================  =====================  ====================

Lookup
------

One lookup enters per frame. The parsers are served round robin, and
``lookup_ready`` is high only in phase 3 for the port that wins.

1. The tuple is hashed and both buckets are read.
2. Every valid slot and stash entry whose tag matches becomes a candidate, table
   0 first, then table 1, then the stash.
3. The record of the first candidate is read. A hit needs a valid record with an
   equal tuple and no double error, and it answers with the connection number
   and the generation of the record.
4. If the candidate fails and others remain, the next one is read in the
   following phase 0, and the pipeline holds new lookups meanwhile.

=============================================  ===================
Case                                           Answer after
=============================================  ===================
No candidate                                   9 cycles
First candidate confirmed or last one failed   12 cycles
Second candidate                               17 cycles
Every further candidate                        8 cycles more
=============================================  ===================

Cycles count from the edge that transfers the request to the first cycle with
``lookup_rsp_valid`` high. Answers come back in request order for each port.
The answer fields are shared by the four ports and qualified by each port's
valid.

With all four parsers busy the smoke testbench (see Verification) took 4.02
cycles a lookup, against the 15.1 that minimum-size frames at line rate on four
ports need. A false tag match costs one more frame and comes in about one lookup
in 2,000 at full load.

Connection constants
--------------------

A builder offers ``info_conn`` and gets ``conn_info_t`` back 3 cycles after the
transfer, corrected for a single error. One builder is taken per frame, in
phase 1, round robin. A number beyond the variant, a record with a double error
and a removed connection all read with ``valid`` clear, and then the other
fields carry no meaning.

Install and remove
------------------

The connection manager offers a ``table_cmd_t``. The engine works from a
registered copy of it, one cycle behind, because transport control is placed
apart. The command is taken (``cmd_ready``) only when it is complete, and
``cmd_rsp`` follows in the next cycle. The engine keeps only the table 0
bucket whole, so a command that writes table 1 reads that bucket a second time,
which adds one to two frames. The time from ``cmd_valid`` to ``cmd_rsp_valid``
has not been measured with this second read.

An install runs these steps:

1. Read the record of ``conn``. A valid record refuses the install.
2. Hash ``info.tuple`` and read both buckets.
3. Put the slot into the bucket with more free ways, table 0 on a tie. With
   both full, take the first free stash entry. With none free, refuse.
4. Write the record (``info`` with ``valid`` set) before the slot, so that a
   lookup never finds a slot whose record is missing.

A remove reads the record, hashes its tuple, clears the slot or stash entry
that holds ``conn``, then writes the record back with ``valid`` clear and the
other fields kept.

===============  ======  =========================================================
Command          ``ok``  Cause
===============  ======  =========================================================
TABLE_INSERT     1       installed
TABLE_INSERT     0       ``conn`` beyond the variant, record already valid, or no
                         free slot (counted in REFUSED)
TABLE_REMOVE     1       removed
TABLE_REMOVE     0       ``conn`` beyond the variant or not installed
===============  ======  =========================================================

The table does not look for a second copy of a tuple, and the host must not
install one tuple twice.

Errors
------

Single errors are corrected on every read. The RAM word is rewritten by the
maintenance engine, which is the only writer, so no correction races a
command. A lookup or builder read that sees an error passes the word address to
the engine, which reads the word again and handles it. One report waits at a
time for each RAM, and a second is dropped and left to the scrub.

The engine also scrubs both RAMs in the background, one table word and one
record in turn whenever it is idle. An idle pass over every record takes
12,288 cycles in variant A and 24,576 in B.

- A single error is corrected, written back and counted once in SINGLE.
- A double error in a record rewrites the record with ``valid`` clear, reports
  the connection on ``error_conn``, and then sweeps every bucket and the stash
  for slots that point to it.
- A double error in a bucket rewrites the bucket empty, then checks every valid
  record. A connection that hashes to the lost bucket and sits in neither its
  other bucket nor the stash had its slot there. It is reported on
  ``error_conn`` and its record is rewritten with ``valid`` clear.

Both cases count once in DOUBLE and touch no other record. ``error_conn`` is
fed from a queue of four, and the engine waits while it is full. A sweep takes
about one frame per bucket or two per record, and commands wait until it ends.

Reset
-----

After reset the engine writes every table word and record empty, which takes
4,096 cycles in variant A and 8,192 in B. Meanwhile lookups answer with a miss,
builder reads return ``valid`` clear and commands wait. Every ready and valid
is low during the reset itself.

Registers
---------

The block sits at ``0x5000``. Only the offset is decoded. Every register is read
only, and a write or an unknown offset answers with ``error``.

======  =======  ======  ===============================================
Offset  Name     Access  Meaning
======  =======  ======  ===============================================
0x00    ENTRIES  R       slots and stash entries in use
0x04    STASH    R       stash entries in use, 0 to 4
0x08    REFUSED  R       installs refused for want of a slot
0x0C    SINGLE   R       single errors corrected and written back
0x10    DOUBLE   R       double errors, records and buckets
======  =======  ======  ===============================================

REFUSED, SINGLE and DOUBLE are kept in a small LUT RAM with one shared adder.
An event waits in a register for one cycle and is then added. The sum is
registered next to the LUT RAM and written in the following cycle. Register
reads use a read port of their own, so a read never delays an event. No event
is lost, because the engine raises at most one event every other cycle.

Both the increment and the register read take the registered sum when they
address the entry it is for, so every read returns what an immediate write
would give. A read of the register sees an event three cycles after the engine
decided it, and a read in the cycle of the increment returns the count before
it. While the engine clears the RAMs after reset, the frame phase walks the
counter entries and writes them zero, and the three registers read as zero.

ENTRIES is kept by the engine. The engine sets a step flag and a direction flag
in the cycle of its decision, and the count moves a cycle later through its one
adder. The register port adds a flagged step to the count, so a read sees each
change in the cycle after the engine decided it.

Timing
------

The block RAMs of the unit spread over the whole device, so the engine, its
small LUT RAMs and the wide registers that it loads are placed far apart. Every
wide enable of the engine and every counter write therefore starts at flops.

==================================  =========================================  =============================
Flops                               Set                                        Drive
==================================  =========================================  =============================
``entries_step``, ``entries_up``    with the decision to change ENTRIES        the ENTRIES adder
``deciding``                        on entry to ``ST_CMD_DECIDE``              stash clear of a remove
``lost_stash``                      on entry to ``ST_INFO_LOST_STASH``         stash clear for a lost record
``stash_install``                   in phase 0 of ``ST_CMD_WRITE_INFO``        stash write of an install
``bucket_take``                     a cycle before a bucket read result is     load of the held bucket
                                    due in the command and recovery states     (100 flops)
``scrub_take``                      a cycle before a scrub read result is due  the same, for a single error
``staged_write``, ``staged_count``  at the increment or clear of a counter     counter LUT RAM write
==================================  =========================================  =============================

The stash flags and the bucket flags copy a decode of the state one cycle
early. They are right only while the state moves as the flags assume, so in
simulation each is checked against the term that it replaces:

- ``conn_maint`` compares ``deciding``, ``lost_stash`` and ``stash_install`` in
  every cycle with the state, and ``stash_install`` with the record turn of
  ``ST_CMD_WRITE_INFO``.
- ``conn_maint`` compares ``bucket_take`` and ``scrub_take`` in every cycle with
  the state, the frame phase and the due read result.
- ``conn_table`` keeps counters written at once, without the stage, and
  compares both the increment read and the register read with them in every
  cycle.

Each of these checks was seen to stop the unit testbench on a fault planted in
a copy of the source. ENTRIES has no check of its own in the RTL, and the unit
testbench reads it against its model.

Results
-------

We measure the unit out of context with the commands below, run from the
repository root. ``VARIANT`` is 0 for variant A.

.. code-block:: sh

   yosys -p "read_slang rtl/common/toe_pkg.sv rtl/common/secded_pkg.sv \
       rtl/common/async_fifo.sv rtl/common/cdc_value.sv rtl/common/fifo_sync.sv \
       rtl/common/ram_sdp.sv rtl/common/reset_sync.sv rtl/common/secded_dec.sv \
       rtl/common/secded_enc.sv rtl/common/sync_level.sv \
       rtl/conntab/conntab_pkg.sv rtl/conntab/secded_flags.sv \
       rtl/conntab/conn_lookup.sv rtl/conntab/conn_maint.sv rtl/conntab/conn_table.sv \
       --allow-use-before-declare --top conn_table -G VARIANT=0; \
       synth_ecp5 -nowidelut -top conn_table -json conn.json; stat"
   nextpnr-ecp5 --85k --package CABGA554 --speed 8 --pack-only --json conn.json
   nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
       --placer static --json conn.json --freq 120 --seed 1

The source of commit 960473b gives these figures for variant A at a 120 MHz
aim. The cell counts are from yosys ``stat``. An endpoint is counted when its
worst path takes more than 7.03 ns, which is 1.3 ns inside the 8.33 ns period.

=================================  ==========
Figure                             Variant A
=================================  ==========
LUT4                               3,599
TRELLIS_FF                         2,539
DP16KD                             14
Fmax, seed 1                       127.6 MHz
Fmax, seed 2                       130.7 MHz
Endpoints above 7.03 ns, seed 1    46
Endpoints above 7.03 ns, seed 2    39
=================================  ==========

Variant B has not been measured at this commit.

Out of context the unit is compact, so these figures do not show the wire that
the full device adds, and the endpoint count is the better guide. The worst
paths run from the record RAM output through its decoder into the builder
answer, and from the lookup stage registers through the frame advance into the
enables of about 111 stage flops. The frame phase drives most decisions of the
unit from one pair of registers.

The requirements estimate 3,500 LUTs and 14 RAMs for variant A. The RAM count
matches, and the 3,599 LUT4 are 99 over the estimate before the carry cells and
the LUT RAM are counted.

Area
~~~~

The unit is written for area in these ways, none of which changes the function,
the ports or the lookup timing:

- Small adds, compares and picks (the round robin of both arbiters, the lowest
  set bit of a mask, the free-way compare, the queue pointers, the frame phase)
  are written as gates. yosys builds a carry chain for every add or compare,
  however narrow, and each chain costs sites at both ends.
- The engine keeps only the table 0 bucket whole. Of the table 1 bucket it keeps
  the valid bits and the slot matches, and reads the bucket again before it
  writes it (see Install and remove). The written word is the held bucket with
  some ways replaced by the new slot or by zero, one LUT per bit, and it is
  registered before the encoder.
- The slot matches are computed once, by four way comparators on the word as it
  is read, and kept with the bucket. The four stash matches are registered.
- A slot never holds a number beyond the variant, so variant A keeps and
  compares 10 bits of every candidate and stash entry.
- An install loads its record from ``cmd`` into the record register, which
  also feeds the hash unit and the encoder. The register has two sources, the
  record read and the command.
- One adder makes every change of ENTRIES. The table and record scrub share one
  counter whose low bits number the table word.
- The counters share one adder, and the LUT RAM has a second read port for the
  register reads (see Registers).
- The first candidate of a mask is picked by an AND-OR on its lowest set bit.
  The next candidate of stage 3 is picked a cycle ahead and registered.

RAM packing
~~~~~~~~~~~

Both RAMs use the fewest DP16KD their words allow. A 512 × 108 table fits three
blocks in the 512 × 36 mode, and a 1,024 × 108 table six blocks in the
1,024 × 18 mode. A 1,024 × 182 record RAM needs eleven blocks in the
1,024 × 18 mode (10.1 rounded up), and a 2,048 × 182 record RAM needs 21 in the
2,048 × 9 mode (20.2 rounded up). Variant B therefore needs 6 + 21 = 27.

One SECDED word over the whole 166-bit record would need 175 bits and 20 blocks
in variant B (10 in A). We keep the two words, because one code over both halves
would turn two single errors in different halves into a lost record, and the
split keeps each decode within one cycle (see Words).

Verification
------------

The committed unit testbench (``make -C tests/unit conn_table``) passes all 142
of its checks over both variants, and the top-level smoke case and the directed
case ``tb_conntab_errors`` pass.

With the read forwarding of the counters removed, the checks of the unit
testbench still pass, and only the comparison with the counters written at once
stops the run.

A smoke testbench in the build folder, which is not committed, fills every
connection with random tuples (no refusal in either variant), runs lookups and
builder reads from all four ports, removes and reinstalls half, injects single
and double errors in both RAMs, installs 14 tuples aimed at one bucket pair
(12 accepted, 4 of them in the stash, 2 refused) and forces shared tags to
exercise later candidates. It has not been run on the area measures above or
on the flops of the Timing section.
