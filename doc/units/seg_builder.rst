Segment builder
===============

The segment builder turns host payload into TCP segments for one port and keeps that payload in
SDRAM for later transmissions. There are four instances, one per port, all on the core clock.
Each instance has four frame buffers and three engines that share them.

- The ingest engine takes payload frames from the host link, fills a buffer, appends the bytes to
  the connection's chain, writes them to SDRAM and sends the store event.
- The request engine takes transmit requests from ``tcp_control``, checks them against the
  connection constants, reads stored bytes from SDRAM into a buffer and computes the checksums.
- The sender builds the headers, streams the frame to the MAC and ends every request with one
  ``tx_done``. It also forwards raw frames.

The source is in ``rtl/tx``. ``seg_builder.sv`` holds the buffers, the buffer pool, the two
arbiters and the registers, and ``seg_ingest.sv``, ``seg_request.sv`` and ``seg_send.sv`` hold the
engines. ``seg_pkg.sv`` has the shared types and the byte alignment helpers.

Frame buffers
-------------

Each buffer is a ``ram_sdp`` of 512 words of 32 bits with the output register on, so a word
arrives two cycles after its read. A buffer holds one frame of at most 2,048 bytes, with its first
payload byte (or the first byte of a raw frame) in bits 31:24 of word 0. At any time a buffer has
one writer, the fill or the SDRAM read, and one reader, the SDRAM write or the sender. The read
enable of every buffer is held high, because a reader takes its word exactly two cycles after it
sets the address and ignores the output otherwise.

A pool hands out free buffers. Host frames may hold at most three of them. Without this limit,
frames waiting for their ``TX_NEW`` or ``TX_HOLD`` could take all four buffers while
``tcp_control`` has placed a retransmission ahead of those answers, and the request engine would
then wait for a buffer that is never freed. With the limit, the request engine gets a buffer at the
latest when the sender finishes its current frame.

Host payload
------------

The fill takes the two header words (``frame_hdr_t``) and writes the data words to a buffer. It
adds up the 16-bit halves of every word as it goes, with the bytes past the end of the last word
masked to zero. The frame length is known only at the last word, so the append waits for the
whole frame. The fill drops a frame without a store event when:

- a word has ``error`` set, the frame has no data bytes or more than 512 data words, or a
  connection frame has more than 1,460 bytes (counted as bad input),
- ``conn`` is beyond the variant's connection count (counted as stale).

A raw frame then goes to the sender unchanged. A connection frame goes to the commit step, which
works on one frame while the fill takes the next.

The commit step first reads the connection constants and drops the frame, counted as stale, unless
``valid`` is set and the generation matches. We check here and not during the fill, so that only a
few cycles separate the check from the append. Then it sends ``append_req(conn, seq, len)`` and
writes the bytes to the extents in the answer, which may come in the cycle the allocator takes the
request or later. The byte address of an extent is ``page * page_size + offset``. Each extent
becomes one write command of ``ceil(((offset mod 4) + len) / 4)`` words, with ``first_be``
covering the lanes from the first byte and ``last_be`` the lanes up to the last byte. A command of
one word carries the same lanes in both fields.

Pages are cut at fixed points of the sequence space, so only the first extent can start inside a
word and the whole frame keeps one lane shift (``offset mod 4`` of the first extent). SDRAM word
``w`` takes the lanes below that shift from buffer word ``w - 1`` and the other lanes from buffer
word ``w``. When the shift makes the frame spill into one more word, that word is sent as well.
Data words are read ahead into an eight-word FIFO, and a word goes to the channel only after the
command that covers it has been accepted.

While the request engine has a read on its way, from the read request to the last data word, the
commit step starts no new frame. The read then queues behind at most the write in progress and has
the port's SDRAM bandwidth to itself, which keeps the frames behind a retransmission on time. The
held writes catch up afterwards, as the ingest buffers hold up to three frames.

The store event (``conn``, ``gen``, ``seq``, ``len``, ``last``, ``status``) leaves after every
write command has been accepted and every data word delivered. A read of the same bytes can only
follow a transmit request, which follows the store event, so it always queues behind the write. A
refused append writes nothing, and its status goes out in the store event. Together with the store
event the frame enters the held queue, where it waits for its answer.

Transmit requests
-----------------

The request engine handles one request at a time, in order. It reads the connection constants for
every request and drops the request, counted as stale, unless ``valid`` is set and the generation
matches. A read request takes its buffer before this lookup, so the read to the allocator follows
the check at once.

=============================  ===============================================================
Kind                           Action
=============================  ===============================================================
``TX_NEW``                     Takes the oldest held frame, which must have been stored and
                               match ``conn``, ``gen``, ``seq`` and ``len``. The segment is
                               sent from the held buffer.
``TX_HOLD``                    Takes the oldest held frame and frees its buffer. ``ok`` is set
                               when the frame had been stored and clear after a failed store.
``TX_STORED``                  Reads the bytes from SDRAM and sends them.
``TX_RETRANSMIT``              Same as ``TX_STORED``.
``TX_ACK``                     Sends a segment with no payload.
=============================  ===============================================================

Fields ``ack``, ``window`` and ``psh`` of the segment come from the request. Held frames never
block other kinds, so ``tcp_control`` may put retransmissions and ACKs ahead of an answer.

A read sends ``read_req(conn, seq, len)``, and again the answer may come in the cycle the request
is taken. On ``ALLOC_OK`` the engine issues one read command per extent, back to back, and takes
the data in order. Buffer word ``k`` is made from SDRAM words ``k`` and ``k + 1``, and the last
buffer word is flushed from the final SDRAM word when no further word comes. The last buffer word
is masked as it is formed, so the buffer holds zeros past the segment, and the payload sum is
formed on the buffer words as they are written. The last frame word of such a segment therefore
carries zeros past its ``empty`` bytes, and a later SDRAM write from that buffer can carry zeros
in lanes whose byte enable is off. After the last word of the last command, or
after its error, the engine sends ``read_done(slot)``. A retransmission never asks for a page.

A request that does not lead to a frame still reaches the sender, so that ``tx_done`` keeps the
request order.

=================================================================  ====  =====  ===============
Case                                                               ok    retry  Counter
=================================================================  ====  =====  ===============
Segment handed to the MAC                                          1     0      frames sent
``TX_HOLD`` of a stored frame                                      1     0      none
``TX_HOLD`` after a failed store                                   0     0      none
Connection not valid, or generation differs                        0     0      stale drops
No held frame for ``TX_NEW`` or ``TX_HOLD``                        0     0      bad input
``TX_NEW`` that does not match the held frame                      0     0      bad input
``TX_NEW`` for a frame whose store failed                          0     0      bad input
Read length 0 or above 1,460, or an unknown kind                   0     0      bad input
Read refused with any status but ``ALLOC_NO_SLOT``                 0     0      refused reads
Read refused with ``ALLOC_NO_SLOT``                                0     1      refused reads
SDRAM word with ``error`` set                                      0     1      SDRAM errors
Fewer SDRAM words than the segment needs                           0     1      SDRAM errors
=================================================================  ====  =====  ===============

Segments
--------

Every segment has the layout of the specification's transmitted frames, 54 header bytes and no
options. The payload starts two bytes into header word 13, after the urgent pointer, so the sender
joins the low half of each buffer word with the high half of the next.

The request engine forms both checksums in 14 steps of one 16-bit term each and two folds. It
starts the TCP sum from the payload sum and adds the header fields in the order they are sent, then
the protocol with the header length, then the payload length. The IPv4 sum takes the addresses, the
payload length and the identification in the same steps. Each sum is then folded twice by the
adder that formed it. The TCP terms and folds use the adder and register of the payload sum,
because the two never run at the same time. The job carries the folded sums, and the sender
inverts them into the header.

Every even step completes one TCP header word from the term before and the term now. These words
(6 to 12) go into a header memory of 16 words in LUT RAM, and the sender reads them back while it
sends the header. Words 6 and 12 take their other half, the two checksums, from the job. The
memory has two sets of eight words, chosen by bit 0 of the identification, and a set is written
again only after the sender has taken the next segment.

The identification belongs to the request engine. It starts at 0 after a reset and steps when a
job with a frame goes to the sender. Raw frames do not step it, so every segment carries the count
of segments before it.

The sender takes jobs in request order and alternates with raw frames when both wait. It reads
ahead into an eight-word FIFO. Once the MAC has taken the last word of the frame, or at once for a
request without a frame, it puts the ``tx_done`` into a completion queue of 16 entries and frees
the buffer. The buffer of a raw frame is freed after its last word.

The completion queue is there because ``tcp_control`` takes a completion only while it has room
for more requests to this port. The builder must therefore go on taking requests while its
completions wait, and with 16 entries it can take every request that ``tcp_control`` queues for
one port.

Ports
-----

The port list is the frozen one in ``rtl/tx/seg_builder.sv``. Every channel follows the
specification's valid and ready rules.

======================  ===============================  =========================================
Group                   Signals                          Use
======================  ===============================  =========================================
Clock and reset         ``clk``, ``rst``                 Core clock, synchronous reset
Station address         ``station_mac``                  Ethernet source of every segment
Host payload            ``payload_*``                    Payload and raw frames from the host link
Connection constants    ``info_*``                       One lookup in flight, shared by commit
                                                         and request engine
Page allocator          ``append_*``, ``read_*``,        Appends, reads and their release
                        ``read_done_*``
SDRAM                   ``mem_req_*``, ``mem_wdata_*``,  Commands of both engines, write data,
                        ``mem_rdata_*``                  read data
Transport control       ``store_*``, ``tx_req_*``,       Store events, requests, completions
                        ``tx_done_*``
MAC                     ``frame_*``                      Ethernet frames without FCS to the MAC
Registers               ``reg_*``                        Counters below
======================  ===============================  =========================================

Writes and reads share ``mem_req``. When both wait they take turns, and a command stays in the
output register until the channel takes it. The turn is chosen a cycle ahead and registered, and
the command is formed from the chosen engine's extent, so one address and lane calculation
serves both engines. A command therefore leaves at the earliest in the cycle after its engine
asks for it, and a turn given to an engine that has stopped asking costs one cycle.
``mem_rdata_ready`` is high only while a read is expected.

Registers
---------

The block sits at ``0x8000 + 0x100 * port`` and decodes the low byte of the address. All counters
are 32 bits, read only, wrap and clear on reset. The answer comes one cycle after ``reg_valid``. A
write, or a read of any other offset, is answered with ``error`` set.

======  ======================  ======  ===========================================================
Offset  Name                    Access  Meaning
======  ======================  ======  ===========================================================
0x00    ``FRAMES_SENT``         RO      Segments handed to the MAC, pure ACKs included
0x04    ``RETRANSMITS_SENT``    RO      ``TX_RETRANSMIT`` segments handed to the MAC
0x08    ``RAW_SENT``            RO      Raw frames handed to the MAC
0x0C    ``STALE_DROPS``         RO      Payload frames and requests dropped for an invalid
                                        connection or a stale generation
0x10    ``READ_REFUSED``        RO      Reads refused by the allocator
0x14    ``SDRAM_ERRORS``        RO      Reads dropped on an SDRAM error
0x18    ``BAD_INPUT``           RO      Malformed payload frames and requests that break the
                                        transmit protocol
0x1C    ``STORE_REFUSED``       RO      Appends refused by the allocator
======  ======================  ======  ===========================================================

The counters live in LUT RAM and share one adder, which serves one counter a cycle. Events wait
in small pending counts, so a counter can lag its events by up to nine cycles. For eight cycles
after a reset the counters are being cleared, and a read answers 0.

The pending count that the adder takes next (``sweep_pending``) is registered a cycle ahead,
which keeps the selection out of the path through the 32-bit adder. The register request comes
from far away in the full design, so both candidates, the counter that a register read holds and
the one after it, are computed from flops, and the request only chooses between them in a single
LUT. Neither candidate is the counter that the sweep clears in the same cycle. A simulation check
compares the choice in every cycle with the pending count selected by the next sweep position.

Rates
-----

A full segment takes 1,538 byte times on the line (1,460 payload bytes, 54 header bytes, FCS,
preamble and gap), which is 12.30 µs or 1,107 core cycles. The builder keeps up when every engine
finishes its share of the work on one frame within that time.

- The sender needs 379 cycles for a full segment when the MAC takes a word every cycle.
- The fill needs 367 cycles for a full frame and runs on its own buffer while the commit step
  writes the previous frame.
- The commit step needs the lookup, the append and 366 words at the rate the SDRAM channel takes
  them. At one word every two cycles that is about 750 cycles.
- The request engine needs about 30 cycles for ``TX_NEW`` and ``TX_ACK``. A retransmission takes
  the allocator's answer, the SDRAM read latency and 366 words at the channel's rate, about 1,100
  cycles with the figures below. Only one frame in five carries retransmitted bytes when a fifth of
  the bytes are retransmissions.

For every five full frames at a fifth retransmitted, the port moves four frames into SDRAM and
one out of it, 1,830 words or 3,660 cycles at the assumed channel rate, against 5,535 cycles of
line time. The 32-bit datapath at 90 MHz moves 2.88 Gb/s, three times the 949.3 Mb/s payload.

Retransmissions are the slow case because the request engine waits for their data, and the
answers behind them wait too. We measured the effect with a behavioural bench around the builder,
using these figures for its neighbours:

======================  ===========================================================================
Neighbour               Assumed figure
======================  ===========================================================================
``conn_table``          Answer 6 cycles after the lookup is taken
``page_alloc``          Append taken and answered in the same cycle, 8 cycles after it is offered,
                        and a read 16 cycles after
SDRAM read latency      315 core cycles (3.5 µs) from command to first word, long enough to wait
                        behind a full write burst of the other port
SDRAM data              One word every two cycles, shared by write data and read data (1.44 Gb/s,
                        about the port's half of the channel's 2.8 Gb/s usable)
MAC                     Store-and-forward transmit FIFO of 2,048 bytes, drained at line rate
======================  ===========================================================================

========================================================  ===================  ====================
Case (1,460-byte segments)                                Builder alone,       Line busy between
                                                          cycles a frame       frames 10 and N-10
========================================================  ===================  ====================
New data only, variant A                                  761
A fifth of the bytes retransmitted, variant A             820                  100 %
A fifth of the bytes retransmitted, variant B             822                  100 %
A third of the bytes retransmitted, 1,600-byte MAC FIFO                        100 %
A third retransmitted, SDRAM read latency 600 cycles                           100 %
A fifth retransmitted, SDRAM read latency 1,000 cycles                         100 %
========================================================  ===================  ====================

"Builder alone" has a MAC that is always ready. In the other runs the line carries 81,274
segments a second, the line rate. The bench is not the committed testbench, and its neighbours
are models written from the port lists, so these figures hold only as far as the real
neighbours meet the assumed ones. The figures hold to within one cycle a frame with the
registered turn choice on ``mem_req``, which can delay an SDRAM command by one cycle. The bench
has not been run on the area measures under Resources and timing.

Resources and timing
--------------------

We synthesize the unit alone, pack it and place it out of context at 120 MHz with these
commands, the file list being ``rtl/common/toe_pkg.sv``, ``fifo_sync.sv`` and ``ram_sdp.sv`` of
``rtl/common``, then ``seg_pkg.sv`` and the other files of ``rtl/tx``.

.. code-block:: sh

   yosys -p "read_slang <file list> --top seg_builder -G VARIANT=0; \
             synth_ecp5 -nowidelut -top seg_builder -json seg.json; stat"
   nextpnr-ecp5 --85k --package CABGA554 --speed 8 --pack-only --json seg.json
   nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
             --placer static --seed 1 --freq 120 --json seg.json

The source of commit 960473b gives these figures for one instance in variant A.

==================================  ==============
Figure                              Variant A
==================================  ==============
DP16KD                              4
Fmax out of context, seed 1         144.4 MHz
Fmax out of context, seed 2         144.6 MHz
==================================  ==============

Out of context the register request is an input port without delay, and the path from the
pending counts into ``sweep_pending`` takes 6.4 ns. Variant B and the LUT count have not been
measured at this commit. Four instances take 16 block RAMs, which matches the requirements'
estimate of 16 RAMs beside 12,000 LUTs.

The unit is written for area in these ways, beside the header memory, the folds through the
payload adder, the uninverted sums of the job and the masked last buffer word described above:

- Compares with constants and counts of a few bits are plain logic, and the small adds of the
  counter block are ripple logic.
- The sender takes the end of a frame from its FIFO state and keeps no word counters.
- The pool limit is a plain test, and the alignment shifts go in a 16-bit and an 8-bit step.
- Variant A keeps two extents in each engine (see Limits and assumptions), variant B three.

The header memory takes eight ``TRELLIS_DPR16X4`` and about 48 LUTs, against about 100 for a
header multiplexer of the same words. The largest parts are the multiplexers around the four
frame buffers (a choice of writer and read address for each buffer, and a 32-bit read path for
each of the two readers), the checksum terms, the header multiplexer and the queues in LUT RAM:
the held frames (92 bits), the completions (67 bits), the two read-ahead FIFOs, the counters and
the header memory. The unit has no block RAM to spare for its queues.

For timing, the fill's length test is registered, and the one-word test of a command sits
beside its adder. The ``used`` count of ``fifo_sync`` is a subtraction, so its
``write_ready`` comes late, and the sender keeps its own registered copy of the completion
queue's full state.

Checks run
----------

These checks cover the source of commit 960473b:

- The committed testbench in ``tests/unit/seg_builder``, which compares the builder with the
  reference model, passes all 108 checks in both variants (``make -C tests/unit seg_builder``).
- The simulation check of ``sweep_pending`` (see Registers) was seen to fire on a fault planted
  in a copy of the source.

These ran on earlier sources of the unit and have not been repeated at 960473b:

- A behavioural bench, not committed, checked every frame that reached the MAC: both checksums,
  lengths, addresses, ports, flags, the identification sequence and every payload byte against
  the byte pattern of its connection and sequence number. It checked every ``tx_done`` against
  its request and every counter at the end. With stalls on every channel it ran 16 seeds of 200
  host frames and 4 seeds of 3,000 in each variant, with SDRAM read errors, allocator refusals,
  stale generations, malformed and raw frames mixed in. With one payload byte corrupted in its
  SDRAM model the bench reports the byte and fails.
- The same bench with a core reset in the middle of a host frame, with SDRAM writes, reads and
  MAC frames in flight, 8 seeds in each variant. Every valid and ready was low during the reset,
  a register read in the first cycle after it answered 0, and the traffic that followed passed
  every check above.
- A four-state run in Icarus: every valid and ready low during reset and known after it, and a
  register read in the first cycle after reset.
- Verilator lint with ``-Wall``, clean in both variants.
- The top-level smoke (``make -C tb smoke``, variant A), which passed.

The real neighbour units have not been run with the builder in a unit bench.

Limits and assumptions
----------------------

- We rely on the allocator to return extents in sequence order, every extent after the first
  starting at offset 0 and every extent before the last ending at its page end. Other extents
  would shift the data and could leave the write word count different from the commands.
- The generation check comes a few cycles before the append or the read. A slot could in
  principle pass to a new flow in between, but a new install needs the slot-free completion to
  reach the host and a new descriptor to come back, which takes far longer.
- ``tx_done`` and the frames follow the request order, so answers behind a retransmission wait
  for its SDRAM data.
- The builder stops taking requests only when 16 completions wait, which needs ``tcp_control``
  to have passed 16 requests to the port without taking any of their completions. If it then
  also waits for the port's request queue to drain, both stop.
- While a read waits for the allocator, no new frame write starts, so a long chain walk holds
  the ingest back for its duration.
- The builder does not check a raw frame against the Ethernet maximum, only against the buffer
  size of 2,048 bytes.
- In variant A the builder keeps two extents of an allocator answer, the most that 1,460 bytes
  can touch with 4 kB pages. An answer with three would give a second command for the second
  extent in place of the third.
- The header memory holds the TCP header words of two segments. This relies on the sender taking
  jobs in request order and on a job reaching the sender only once the one before it has been
  taken.
