Host link
=========

The host link joins the card to the host over twelve LVDS data pairs and a
forwarded clock in each direction, at 600 Mb/s a pair. IDDRX2F and ODDRX2F gear
each lane 4:1, so both ends exchange one 48-bit word per 150 MHz word clock. The
receive side runs on ``lrx`` (divided from the host's forwarded clock), the
transmit side on ``ltx`` (divided from PLL_LINK), and the frame buffers, the
register-bus master and the unit ports on ``core`` at 90 MHz.

The link has two layers:

- The physical layer trains each inbound lane with DELAYF, finds the word
  boundary and watches for lock loss. It is reset and retrained on its own.
- The link layer frames data on six virtual channels (VCs) in each direction,
  checks every frame with CRC-32, numbers frames, acknowledges them and replays
  from the first unacknowledged frame (go-back-N). It gives credits per VC, so a
  stalled consumer never blocks another VC. Its state survives a retrain.

Both ends run the same protocol. The host model in the testbench follows this
document word for word.

Lanes and words
---------------

Pair ``L`` (0 to 11) carries word bits ``4L+3`` down to ``4L``, and bit ``4L+3``
is sent first. Lane 11 therefore starts every word with bit 47. The forwarded
clock toggles on every bit and is sent 90 degrees shifted.

Every word on the wire is one of the kinds below. A word is decoded by its top
byte, and a link word (frame header or control word) is accepted only when its
header check is right.

=============  =======================  ==================================================
Word           Value                    Use
=============  =======================  ==================================================
Train          ``48'hCCCC_CCCC_CCCC``   sent while the sender's receiver is not locked
Ready          ``48'hEEEE_EEEE_EEEE``   sent while training with the receiver locked, and
                                        as the sync word during operation
Idle           ``48'h0000_0000_0000``   no frame or control word to send
Link word      top byte ``8'hA5``       frame header or control word
Payload        any                      frame body, only between a header and its CRC word
CRC            CRC-32 in ``[47:16]``    ends a frame, ``[15:0]`` is zero
=============  =======================  ==================================================

Every lane of a train word carries the nibble ``1100`` and every lane of a ready
word ``1110``. No rotation of one nibble equals the other, so either word
fixes the word boundary.

Training
--------

A receiver trains from its reset state as follows:

1. It sets every lane to tap 0 and sweeps all 128 DELAYF taps together. At
   each tap it waits 16 words and then watches 64 words. A lane is stable at a
   tap when all 64 nibbles are equal and are a rotation of ``1100`` or ``1110``.
2. Each lane keeps the first run of at least 8 stable taps and then steps its
   delay back to the middle of that run. A lane without such a run restarts the
   sweep.
3. Each lane is rotated by 0 to 3 bits in the fabric until it reads ``1100`` or
   ``1110``. The ALIGNWD input of the gearing is held low.
4. The receiver is locked after 64 consecutive train or ready words. Without
   them within 1,024 words it starts again from step 1.

A transmitter sends train words while its own receiver is not locked and ready
words once it is. It starts operation after it has sent at least 64 ready words
and its receiver has seen at least 64 consecutive ready words, or any link
word, from the far end. A receiver that sees a train word during operation
knows the far end is retraining. Its own transmitter then returns to ready
words until the far end sends ready words again, and its receiver stays locked.

During operation the transmitter inserts a ready word, the sync word, at the
first frame boundary after 256 words without one. The gap between sync words is
therefore at most 512 words.

Link words
----------

Frame headers and control words share one layout.

=========  ======  ============================================================
Bits       Field   Content
=========  ======  ============================================================
[47:40]    marker  ``8'hA5``
[39:36]    type    see below
[35:32]    vc      virtual channel, 0 to 5
[31:20]    seq     12-bit sequence number
[19:8]     value   frame length in bytes, or the control value
[7:0]      check   CRC-8 over ``[47:8]``, polynomial ``x^8 + x^2 + x + 1``,
                   initial value zero, bit 47 first, not inverted
=========  ======  ============================================================

=====  ========  =======  ========================  ==================================
Type   Name      vc       seq                       value
=====  ========  =======  ========================  ==================================
1      FRAME     channel  frame sequence number     body length in bytes
2      ACK       0        next expected number      0
3      NAK       0        next expected number      0
4      CREDIT    channel  0                         credit limit of that channel
5      RESUME    0        next expected number      bit 0 ``seen``, bit 1 ``reply``
6      INIT      0        own session number        bits 9:0 echoed session number,
                                                    bit 10 ``reply``, bit 11 ``seen``
=====  ========  =======  ========================  ==================================

The next expected number is the sequence number of the first frame that the
sending end's receiver has not yet accepted. Session numbers are 10 bits wide
and sit in ``seq[9:0]`` with ``seq[11:10]`` zero.

A link word with a wrong check is dropped and counted as a header error, and so
is a FRAME header with a VC above 5, a length of zero or a length above the
largest body of its direction. The receiver then skips words until the next
valid link word. Each header error counts once in CRC_ERRORS and once toward
lock loss, and the words skipped after it count nothing, even when they carry
the marker byte, because such a word cannot be told from a payload word. A
second bad header that arrives before the next valid link word therefore counts
nothing. Control words of an unknown type are ignored. Control words are single
words and are only sent between frames.

Frames
------

A frame is a FRAME header, ``ceil(length / 6)`` payload words and a CRC word.
Body byte 0 travels in ``[47:40]`` of the first payload word. The last payload
word is padded with zero bytes. A frame always has at least one body byte.

The CRC word holds CRC-32 in ``[47:16]`` and zero in ``[15:0]``. It is computed
over the header word and all payload words, padding included, bit 47 of each
word first, with polynomial ``0x04C11DB7``, initial value ``0xFFFFFFFF``, no bit
reflection and the result inverted. A frame whose CRC or zero field is wrong is
discarded.

The following register read frame (VC 5, sequence 3, 8 bytes, tag ``0x42``,
address ``0x6000``) serves as a check of both codes:

.. code-block:: text

   A515003008F6   header
   420060000000   payload
   000000000000   payload, padding
   3AA18E9B0000   CRC

For control words, ACK with sequence ``0x123`` is ``A5201230005D`` and a CREDIT
limit of 64 on VC 4 is ``A5440000401A``.

Virtual channels
----------------

===  =====================  ==================  ======================  ==================
VC   Inbound channel        Inbound body        Outbound channel        Outbound body
===  =====================  ==================  ======================  ==================
0-3  payload, port 0-3      8 to 1,468 bytes    receive data, port 0-3  8 to 1,522 bytes
4    descriptors            44 bytes            notices                 12 bytes
5    register requests      8 bytes             completions             16 bytes
===  =====================  ==================  ======================  ==================

The bodies are the structures of the specification's host-link frame bodies,
most significant field first. A receive body is a ``frame_hdr_t`` followed by an
Ethernet frame of up to 1,514 bytes without FCS. One link frame carries exactly
one body.

The register request body is 8 bytes.

=======  ========  ===========================================
Bytes    Field     Content
=======  ========  ===========================================
0        tag       returned in the completion
1        op        ``0x00`` read, ``0x01`` write
2-3      addr      byte address on the register bus
4-7      wdata     write data, zero for a read
=======  ========  ===========================================

Each request is answered by one ``cpl_t`` on the completion VC with ``op``
``CPL_REG_READ`` or ``CPL_REG_WRITE``, the request's ``tag``, ``gen`` and
``conn`` zero and ``data0`` holding the read data. The status is ``ST_OK``,
``ST_BAD_ARG`` when the slave answers with ``error`` or the op is unknown, or
``ST_REG_TIMEOUT`` after 1,024 core cycles without an answer. A request with an
unknown op completes as ``CPL_REG_READ`` with ``ST_BAD_ARG``. Register
completions and completions from ``tcp_control`` share the VC in arrival order.

Credits
-------

A credit is 4 body bytes, and a frame of ``length`` bytes costs
``ceil(length / 4)`` credits on its VC. Each receiver sends a 12-bit credit limit
per VC, and the sender keeps a 12-bit count of the credits it has used. It
starts a frame only when ``(limit - used) mod 4096`` covers the frame's cost. A
frame is charged once, at its first transmission, and replays are free. A
receiver grants at most 2,047 credits ahead of the used count.

A receiver sends all its limits after every INIT answer and every RESUME that
it sends, whenever a limit moves, and again each time they fall due, every
4,096 words, so a lost CREDIT word is repaired. The card's limits start at the
depth of each inbound buffer.

==========================  ============  ===========================
Inbound VC                  Buffer        Initial limit (credits)
==========================  ============  ===========================
payload 0 to 3              2 kB each     512
descriptors                 256 bytes     64
register requests           64 bytes      16
==========================  ============  ===========================

The host grants the outbound limits. A limit is zero until the first CREDIT word
for its VC arrives, and the card needs at least 381 credits on a receive VC, 3
on notices and 4 on completions to send one frame of the largest size.

A control word leaves only between frames, so the repeated CREDIT words are
not exactly 4,096 words apart. On the card the six leave one at a time in
round-robin order, and one frame, replayed or new, can leave after each of
them. The last therefore waits for at most six frames, the one on the wire and
one after each of the first five. The bound on the spacing follows from these
figures of the transmitter:

- The first CREDIT word leaves 5 words after the limits fall due on an idle
  link, and a frame that starts within the first 4 words holds it back.
- A frame is at most 256 words (a 1,522-byte receive body).
- Each later CREDIT word follows the one before within 7 words and one frame,
  a repeated word of the same VC included.
- Sync, NAK and ACK words go first at a frame boundary and cost up to 6 words
  at each of the six boundaries.

The last CREDIT word thus leaves at most 4 + 256 + 5 × (7 + 256) + 6 × 6 =
1,611 words after the limits fall due, and two CREDIT words of one VC are at
most 4,096 + 1,611 - 5 = 5,702 words (38.0 µs) apart while the link is in
operation and no INIT or RESUME exchange runs.

Acknowledgement and replay
--------------------------

The receiver keeps its next expected sequence number (NES). A frame is
accepted when its header and CRC are right and its sequence number equals the
NES, which then steps by one, modulo 4096.

- The receiver sends ACK with its NES at the next word slot between frames after
  the NES moves. ACKs are cumulative and coalesce freely, so one ACK can cover
  many frames.
- A frame with a sequence number behind the NES is a duplicate. It is dropped
  and the current NES is acknowledged again.
- A frame at the NES with a bad CRC, a frame ahead of the NES, or a header error
  sends NAK with the NES. Only one NAK is outstanding. It is cleared when a frame
  with the NES arrives, and a bad copy of that frame sends a new NAK.
- Frames that fail are never written to an inbound buffer.

The transmitter keeps every frame in its replay buffer until it is acknowledged.

- ACK or NAK with sequence ``n`` releases every frame before ``n``. A value
  outside the range from the oldest unacknowledged frame to the next new frame
  is ignored.
- NAK with ``n`` replays from frame ``n`` after the frame on the wire ends.
  Later frames are sent again in order.
- A replay timer of 8,193 word clocks (54.6 µs) replays from the oldest
  unacknowledged frame when it expires. It is held at zero while no frame waits
  for its acknowledgement, and it restarts at every release that frees a frame
  and at its own expiry. It therefore counts from the latest of the last
  release, its last expiry and the assembly of the oldest unacknowledged frame,
  not from the time that frame leaves.

The card's replay buffer holds 1,024 words and at most 63 frames. It holds the
CRC word of each frame, so a replay resends the same words.

Lock loss and resume
--------------------

A receiver declares lock loss on any of these:

- no train or ready word for 1,024 words,
- 8 frames in a row with a bad CRC or a header error, without an accepted frame
  between them,
- a stopped forwarded clock, which the ``osc`` domain sees when the word clock
  has not toggled a monitor bit for 16 oscillator cycles (640 ns).

The ``osc`` domain then holds the inbound gearing in reset for 16 oscillator
cycles and restarts training. A training that has not locked within 65,536
oscillator cycles (2.6 ms) is restarted the same way.

The monitor bit toggles every 32 words (213 ns), and a pause of the forwarded
clock stretches one toggle interval to 213 ns plus the pause. The oscillator
samples the bit to within one of its cycles (40 ns), so a pause of more than
about 390 ns can be taken as a stopped clock and one of more than about 430 ns
always is.

Lock loss resets only the physical layer.

===========================================  =====================
State                                        After lock loss
===========================================  =====================
Inbound gearing, DELAYF taps, lane rotation  reset and retrained
Word lock, sync and error run counters       reset
Transmit pattern                             train, then ready
Frame being received                         discarded
NES, next sequence number, replay buffer     kept
Credit limits and used counts                kept
Inbound buffers and accepted frames          kept
===========================================  =====================

When both ends are back in operation, each end that was running sends RESUME
with its NES. It sets ``seen`` once it has received the far end's RESUME and
repeats RESUME every 256 words until it has received one with ``seen`` set. An
end whose exchange has ended answers every RESUME that has ``reply`` clear with
one RESUME that has ``seen`` and ``reply`` set. This includes a RESUME without
``seen``, which arrives when the far end retrained while this end was still in
its cold-reset exchange.

An end sends no frame, ACK, NAK or CREDIT word until it has received the far
end's RESUME. It treats the first RESUME after a retrain, and any later RESUME
without ``seen``, like a NAK, so it releases the frames before the value and
replays from it. Any other RESUME only releases frames. An answer that is still
owed when the far end retrains is dropped.

Cold reset
----------

A cold reset (``rst_link`` or a core reset) re-initialises the link layer. The
NES and the next sequence number go to zero, the replay buffer and every
crossing buffer behind the link are emptied, used counts go to zero and the far
end's limits go to zero. A core reset is a cold reset of the link, because the
core ends of the crossing buffers are emptied with it.

Either word clock may be stopped when a cold reset comes, so the reset is held as
a request on the osc clock until both link layers are in reset. Each of lrx and
ltx takes it through its own synchronizer, and its link layer enters and leaves
reset on its own clock edges. The core side holds its ports off from the link
notice until the request is dropped. A cold reset while the forwarded clock is
lost therefore keeps the core ports of the link held, and the transmitter in
reset sending train words, until the host's clock returns. The clock and reset
plan gives the reset path.

Every end keeps a session number that steps at each re-initialisation. The
card's session number is cleared only by configuration, so neither ``rst_link``
nor a core reset clears it. Each steps it by one, and a reset that asserts both
``rst_link`` and the core reset, such as the board reset, steps it once. The
first INIT after the reset carries the new number. The host therefore always
sees that the card's link layer started again, and never a session number from
before the reset.

The physical layer keeps running through a core reset, so the transmitter may
be in operation in the first cycle after it. It sends no INIT until the
receiver's state of the new session has crossed to it. That state carries a
valid flag, which is clear in the value taken in the first cycle after the
reset, before the session has stepped.

After training, an end that has been cold reset sends INIT instead of RESUME,
with its session number and ``reply`` clear. Once it has received an INIT from
the far end it sets ``seen`` and echoes the far end's session number. It repeats
INIT every 256 words. It starts operation when it receives an INIT with ``seen``
set that echoes its own session number, and from then on it accepts and sends
frames.

- A cold end drops ACK, NAK, CREDIT, RESUME and FRAME words, because they can
  belong to the far end's old session.
- A running end that receives INIT without ``seen``, or with a session number
  other than the one it recorded, knows that the far end has been cold reset. It
  re-initialises its own link layer, steps its session number and takes part in
  the exchange. On the card this drops the replay buffer and the frame being
  assembled, while frames still queued in the crossing buffers are sent in the
  new session and frames already accepted are delivered.
- A running end that receives INIT with ``seen`` set, the recorded session
  number and ``reply`` clear answers with one INIT with ``seen`` and ``reply``
  set, followed by its CREDIT words. An INIT with ``reply`` set is never
  answered.

Model
-----

The link layer was model-checked in Murphi before the RTL was written
(``models/link_replay.m``, run by ``make model``). The model has one sending and
one receiving end, sequence numbers modulo 4, a replay window of 2 frames, 4
frames per session, a receive buffer of 2 credits and up to 3 words in flight
each way. A run allows two faults in total, from corrupted words, one lock loss
and one cold reset. It checks that every frame is accepted exactly once and in
order within the receiver's session, that no frame arrives without a credit,
that a limit never exceeds the receiver's buffer plus the credits it freed, and
that the ends never deadlock.

The final run found no error in 54.1 million states. To stay inside five
minutes the model leaves out:

- a replay timer that expires while an ACK is on its way,
- runs with three or more faults,
- sequence numbers that wrap, and data in both directions at once,
- the physical layer and the CRC, so a corrupted word is either a bad frame or a
  lost word.

The counterexamples of the earlier runs led to the session numbers in INIT, the
dropping of owed answers on a retrain, the rule that a cold end ignores ACK, NAK
and CREDIT, and the answer to any RESUME once the exchange has ended. Each has a
testbench case in ``tests/cases/link_*.txt``.

Verification
------------

The top-level testbench runs the host link at the pins, through a host model
written from this note, and it is the only committed test of the unit. The
cases aimed at the link are ``tb_r7_lock_loss``, ``tb_r8_coalesced_acks``,
``tb_reset_link``, ``tb_reset_core``, ``tb_reset_osc``, every ``tb_link_*``
case and every ``tb_host_*`` case. ``tb_r8_coalesced_acks`` sends a bad frame
followed at once by its replay, which is the case of the last rule under
Design decisions.

The first training starts while the cold reset of power-up still holds the link
layer and its counters. A training is therefore owed until the link layer runs,
and it is counted in RETRAINS then (``tb_link_retrains``).

In simulation ``link_rx``, ``link_rx_phy`` and ``link_tx`` compare every
registered decision, flag and count of the stages under Timing with the term it
replaces, in every cycle. ``link_tx`` also checks the order of the CRC word and
the sender (see Rates). Each of these checks was seen to fire on a fault
planted in a copy of the RTL.

Unit ports
----------

The port list of ``host_link`` is fixed by the specification.

=====================================  ==========  =========================================
Ports                                  Clock       Use
=====================================  ==========  =========================================
``rx_clk_p``, ``rx_data_p``            lrx         inbound LVDS lanes
``tx_clk_p``, ``tx_data_p``            ltx         outbound LVDS lanes
``payload_*``                          core        inbound payload per port, ``word_t``
``desc_*``                             core        one ``desc_t`` per descriptor frame
``recv_*``                             core        outbound receive data per port
``notice_*``, ``cpl_*``                core        outbound notices and completions
``reg_*``                              core        register-bus master
``link_up``                            core        level, both ends in operation
=====================================  ==========  =========================================

Inbound payload leaves as ``word_t`` streams with the ``frame_hdr_t`` in the
first two words. A descriptor frame of any length other than 44 bytes is
dropped, and so is a register request frame of any length other than 8 bytes. ``link_up`` is high while both ends are in operation after the
cold-reset exchange and the RESUME exchange.

A payload frame that is cut by a ``rst_link`` cold reset ends with a word that
has ``last`` and ``error`` set. A receive frame that ends with ``error`` set, or
that is longer than 1,522 bytes, is read from its buffer and dropped without
being sent. A receive frame must fit its 2 kB buffer, because the card frames
it only after its last word has arrived.

Resets
------

================================  ==============================================================
Reset                             Effect
================================  ==============================================================
``rst_link``                      cold reset of the link with the next session number, both
                                  directions retrain and every crossing buffer is emptied. From
                                  the link notice, four osc cycles before ``rst_link``, the core
                                  side reads no buffer flag, and its ports hold ``ready`` low
                                  and raise ``valid`` only for the discard word that closes a
                                  payload frame cut by the reset. The hold lasts until both
                                  link layers have taken the reset
``rst_core``                      the same as ``rst_link`` for the link, except that the lanes
                                  stay trained, and the register master drops its access, so a
                                  late slave answer is ignored
``rst_osc``                       the lock supervisor restarts and holds the inbound gearing in
                                  reset, so the inbound lanes retrain and the link layer is kept
inbound gearing (``rst_lrx``)     training only, the link layer is kept
outbound gearing (``rst_ltx``)    the transmitter sends train words again and the far end
                                  retrains, the link layer is kept. A PLL_LINK unlock does the
                                  same
================================  ==============================================================

Registers
---------

The master answers addresses from ``0x6000`` to ``0x60FF`` itself. Counters wrap
at 32 bits and are cleared by a cold reset.

======  ===============  ======  ====================================================
Offset  Name             Access  Meaning
======  ===============  ======  ====================================================
0x00    STATUS           R       bit 0 ``link_up``, bit 1 receiver locked, bit 2
                                 transmitter in operation
0x04    FRAMES_IN        R       inbound frames accepted
0x08    FRAMES_OUT       R       outbound frames sent for the first time
0x0C    CRC_ERRORS       R       inbound frames with a bad CRC, and header errors
                                 as counted under Link words
0x10    NAKS             R       NAK requests of the receiver. Requests that
                                 meet before a NAK word leaves send one word,
                                 so NAKS can exceed the NAK words sent
0x14    REPLAYS          R       replays started by a NAK, a RESUME or the timer
0x18    LOCK_LOSSES      R       lock losses declared by the receiver (no sync
                                 word, or a run of bad frames)
0x1C    RETRAINS         R       trainings started, the first included, also
                                 after a stopped clock or a training time-out
0x20    DROPS            R       inbound frames dropped because their buffer was
                                 full
======  ===============  ======  ====================================================

Other offsets read as zero and ignore writes.

Clock crossings
---------------

==========================  ==============  ================================================
Crossing                    From, to        Method
==========================  ==============  ================================================
Inbound VC buffers          lrx, core       ``link_fifo`` of ``word_t``
Outbound VC buffers         core, ltx       ``link_fifo`` of ``word_t`` with a length FIFO
Link state                  lrx, ltx        ``link_handshake``, one value with the NES,
                                            requests, far-end ACK, NAK, RESUME and INIT,
                                            and the far-end and own credit limits
Receiver counters           lrx, core       ``link_counters``, one counter value at a
                                            time under its handshake
Transmitter counters        ltx, core       ``link_handshake``
Status levels               any             ``sync_level``
Supervisor inputs           lrx, osc        ``sync_level`` (heartbeat, lock loss, lock)
Cold reset request          core to osc     ``sync_level``, request held until both link
                                            layers are in reset
Cold reset of link layer    osc to lrx,     ``sync_level`` without reset, then
                            ltx             ``reset_sync``
Link reset at the core      osc to core     ``far_reset`` of the request, hold from the
                                            notice until the request is dropped
==========================  ==============  ================================================

The buffers are ``link_fifo``, the Gray-pointer FIFO of ``async_fifo`` with a
first-word-fall-through output, built with only the flags that each buffer
uses.

=======================  ======  ==========  ==========  =================
Buffers                  Words   Full flag   Write side  Output registers
=======================  ======  ==========  ==========  =================
Inbound payload, four    512     none        free count  1
Descriptors              64      none        free count  1
Register requests        16      none        free count  1
Outbound receive, four   512     yes         room flag   2
Receive lengths, four    16      yes                     1
Notices                  16      yes                     1
Completions              16      yes         room flag   1
=======================  ======  ==========  ==========  =================

- An inbound buffer has no full flag, because the link layer starts a frame
  only when all of it fits in the free count.
- The full and room flags compare the write pointer in Gray code with the read
  pointer one lap ahead, and the read pointer is taken a cycle after its
  synchronizer. The room flag is set while at least two words are free,
  because it is registered and lags by a cycle the write that it allows.
- Each output register takes the read pointer of the stage in front of it when
  it empties or refills, so the pointer passed back steps by at most one word a
  cycle and needs no counter of its own.
- The receive buffers register the block RAM output once more before the
  transmitter. A flop marks both registers full, so the transmitter's ready
  reaches the block RAM enable through one LUT.
- A reset of either side empties both sides, as in ``async_fifo``. Each side
  sees the far reset through a two-flop synchronizer on its own clock.

A length record is 12 bits: the discard flag, the frame's 32-bit words (the
last one included) and the unused bytes of its last word. A body above 1,522
bytes only ever travels with the discard flag, so 9 bits hold the word count.

Requests such as a NAK cross as a count together with their value. The
destination acts when the count changes, so two requests that meet in one
transfer act once with the newer value. This is safe because NAK and RESUME
values only move forward.

``link_handshake`` follows the handshake of the shared ``cdc_value``, but it
takes its value at every request edge, the first one after a reset included.
``cdc_value`` skips the value at its first request after a reset and so delivers
the value it held before the reset. Both ends of each of these crossings are in
reset together before the cold reset request is dropped.

Resources
---------

The block RAMs follow from the buffer sizes.

==========================================  ==============  ======
Buffer                                      Size            RAMs
==========================================  ==============  ======
Inbound staging                             1,024 x 48      3
Replay buffer                               1,024 x 48      3
Inbound payload, four ports                 512 x 36 each   4
Descriptors                                 64 x 36         1
Outbound receive data, four ports           512 x 36 each   4
Total                                                       15
==========================================  ==============  ======

The requirements estimate 3,000 LUTs and 6 block RAMs for the host link and the
register-bus master. The design is neither padded nor cut to meet the estimate.

We measure ``link_engine`` (``host_link`` without its I/O cells) alone. The
files are ``toe_pkg.sv``, ``secded_pkg.sv``, ``link_pkg.sv``, the other cells of
``rtl/common`` and the rest of ``rtl/link`` without ``host_link.sv``. The four
clocks are constrained to 200 MHz (``lrx``, ``ltx``), 120 MHz (``core``) and
25 MHz (``osc``) by a pre-pack script of ``ctx.addClock`` lines.

.. code-block:: text

   yosys -p "read_slang <files> --top link_engine; synth_ecp5 -nowidelut -top link_engine -json engine.json; stat"
   nextpnr-ecp5 --85k --package CABGA554 --speed 8 --pack-only --json engine.json
   yosys -p "read_slang <files> --top link_engine --keep-hierarchy; synth_ecp5 -nowidelut -noflatten -top link_engine; stat"
   nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed <n> --json engine.json --pre-pack clocks.py

The flat synthesis and the packing of 960473b give these figures.

=====================  =======
Figure                 Count
=====================  =======
LUT4                   6,521
CCU2C                  709
TRELLIS_DPR16X4        145
DP16KD                 15
TRELLIS_FF             7,136
TRELLIS_COMB (packed)  9,309
=====================  =======

With the hierarchy kept, the parts come to the following.

=====================================  =====  =====  ==========  =====
Part                                   LUT4   CCU2C  LUT RAM     FF
=====================================  =====  =====  ==========  =====
Transmitter (``link_tx``)              1,784  291    36          1,532
Crossing FIFOs, 16 (``link_fifo``)     976    138    77          1,338
Receiver (``link_rx``)                 1,969  241    24          1,667
Lane training (``link_rx_phy``)        923    16     0           529
CRC-32 engines, 2                      780    0      0           132
Core side (``link_core``)              703    21     0           579
Receiver counters                      97     16     8           108
State and counter crossings, 2         6      0      0           582
Lock supervisor and glue               59     8      0           228
=====================================  =====  =====  ==========  =====

The FF column leaves out the synchronizer and reset flops and the second read
register of the replay buffer. The parts add up to more LUT4 than the
flat synthesis, which optimizes across their boundaries.

The unit keeps its area down in these ways, none of which changes a wire word,
a unit port or a buffer depth:

- The sixteen crossing buffers are ``link_fifo`` cells with only the flags
  each one uses (see Clock crossings). No buffer decodes its read pointer
  except for a free count, and no read side keeps a counter for the pointer it
  passes back.
- The length records carry the word count. A credit is one 32-bit word, so the
  transmitter takes a frame's cost as its word count and its replay room as two
  words more. The byte length of each offered frame is formed from its word
  count with the eligibility terms. The core ports count words, not bytes.
- The transmitter reads a notice or completion body in place from its buffer
  output, which holds until SEAL.
- Short counters step through a ripple in LUT logic (``step`` in
  ``link_pkg``), which packs tighter than a carry chain. The ten-bit pointers of
  the block RAM buffers keep their carry chains.
- Control words leave the sender's choice without their check code, and one
  header check on the chosen word adds it two stages later.
- Unused bytes of a receive frame's last word are cleared as the word leaves the
  transmitter's window, by the flags of the bytes the window holds, instead of
  in each of the four core ports.
- The discard word that closes a payload frame cut by a cold reset keeps the
  data that the buffer shows, because the receiver drops it.
- The lane training tracks the middle of each lane's run during the sweep. The
  middle moves up at every second tap that extends the run, so it always equals
  half the sum of the first and last stable taps, rounded down. The lanes then
  step back together with the common tap, and a lane stops for good once the
  tap equals its middle.
- The six receiver counters sit in LUT RAM behind one adder in
  ``link_counters``. Events wait in four-bit pending counts until a sweep over
  the six counters adds them, and one counter value at a time crosses to the
  core, which keeps the copies for the register reads.
- The transmitter's gearbox decisions do not look at the channel, because a
  fixed body leaves the byte count at zero and the source slice empty.

The unit is far above both the estimate and the 7,000 packed cells we aim for.
We see these further steps, none of them tried. The cell figures are estimates.

- The length records as a handshake of one record at a time, about 190 cells.
  A port could then queue only two or three frames ahead of the transmitter
  instead of sixteen, so it would hold back receive data sooner while the link
  waits for credits.
- Notices and completions written as 48-bit words, two and three a body,
  which cuts their LUT RAM from 56 to 24 TRELLIS_DPR16X4 cells and removes the
  multiplexer behind it. The queues would shrink to 8 notices and 5
  completions, and the ``notice`` and ``cpl`` ports would take a body only
  every second or third core cycle.
- One read port on the frame table, which keeps two copies of the frame starts
  in LUT RAM for the oldest and the sending frame, about 100 cells. The two
  reads would then alternate, and a frame could start a cycle later after a
  release.
- The receiver counter copies in LUT RAM beside the register read, about 60
  cells, with a valid bit per counter so that a read before the first copy
  after a reset still returns zero.

Timing
------

We time ``link_engine`` out of context with the commands under Resources, with
the static placer and each word clock and ``core`` a third above its rate. The
figures are those of f14874f.

=====  =======  =======  ==========================  ======
Clock  Runs at  Target   Seeds 1 to 4 (MHz)          Result
=====  =======  =======  ==========================  ======
lrx    150 MHz  200 MHz  182.4, 177.7, 180.8, 184.7  fails
ltx    150 MHz  200 MHz  174.6, 180.7, 182.4, 189.4  fails
core   90 MHz   120 MHz  139.4, 139.6, 152.2, 146.5  meets
=====  =======  =======  ==========================  ======

``osc`` reaches 285.6 MHz on seed 1 against its 25 MHz. The routed figures of
the whole design are kept in the run records under ``runs/``.

Block RAM reads
~~~~~~~~~~~~~~~

Every block RAM read in the unit leaves the DP16KD without its output register,
because yosys maps inferred block RAM with ``REGMODE`` set to ``NOREG``. The
clock-to-out is then 4.26 ns at speed grade 8, which leaves 0.74 ns for routing
at 200 MHz. The staging buffer, the receive buffers and the replay buffer are
therefore read straight into a fabric flop beside the block.

We do not place the DP16KD output register from the RTL. In a 36-bit block its
port A output enable is driven from the read clock, while nextpnr times that
pin on the write clock, and how the device treats that enable in 36-bit mode
could not be checked.

These reads are the worst paths left:

- The read of the staging buffer into a drain lane's holding register takes
  5.2 to 5.6 ns, and it is the worst ``lrx`` path of seeds 2 and 3. No cut in
  the logic brings ``lrx`` to 200 MHz out of context while this read stays as
  it is.
- The worst ``ltx`` paths are the reads of the receive buffers into their
  second output register and their fetch decisions (5.3 to 5.7 ns, seeds 1 and
  4), the read of the replay buffer into its second read register (5.5 ns,
  seed 2) and the replay timer and the sender's chosen word (5.5 ns, seed 3).

The worst ``lrx`` path of seed 1 is the write pointer (5.5 ns, a carry chain
and four LUT levels), and that of seed 4 a drain lane's start term (5.4 ns).
Over the four seeds the write pointer takes 4.6 to 5.5 ns, the NAK request
count 4.6 to 5.1 ns, the header check in ``link_rx_phy`` 4.8 to 5.0 ns (two LUT
levels of lane rotation and three of parity) and the bitwise CRC compare 4.7 to
5.3 ns (three LUT levels from the CRC state and the CRC word).

Receiver
~~~~~~~~

The receiver's decisions fan out to the request counts, the expected number
and the staging pointers, and the word nets from the lane training are long, so
each decision starts from flops.

- ``link_rx_phy`` builds the header check beside its word register and sends it
  with the word. The syndrome stage of ``link_rx`` only registers it, so no
  parity tree hangs on the long word nets.
- The syndrome stage also makes the wide compares of the word (marker, pattern
  words, word kinds and the credit channel) and registers the sequence field
  less one and two. The word stage then decodes each kind with a good check
  from one flag that already holds the lock state, and ACK, NAK, RESUME, INIT
  and CREDIT of each channel have flags of their own.
- The distance of a header to the expected number is prepared a word ahead for
  the three cases of a step of the expected number and a pending frame. Each
  distance is one subtraction, and its zero test an equality. Flops select the
  case (the step, and whether the pending frame counts and passes).
- A frame is accepted without waiting for the CRC compare of the frame before
  it, except through the bad verdict itself. It is judged as if its
  predecessor passed.
- The CRC word is compared bit by bit in CHECK with the step that the CRC
  register takes at the same edge. The cycle after CHECK only tests the 32
  differences for zero and arms the verdict, and the good and bad verdicts are
  flops. This holds because a CHECK cycle always follows a payload word and the
  compare is used only in the cycle after CHECK.
- Whether the pending frame counts, and whether it passes, are registered from
  their next values. A frame becomes pending in CHECK and is kept until its
  verdict or a re-initialisation, which is exactly when it is armed.
- A re-initialisation or a lock loss can fall in the cycle of a verdict, and
  the staging pointers then follow the verdict. A frame counts as accepted at
  its good verdict, two cycles after its CRC word. An INIT right after the CRC
  word therefore drops the frame, while an INIT in the verdict cycle leaves it
  committed and moves the write pointer to its end. A frame whose CRC word
  arrives as the lock is lost is judged by its CRC like any other. A bad verdict
  in the cycle of a re-initialisation makes no NAK request, because the request
  would belong to the old session. The request of a bad verdict is stepped in
  the cycle after the verdict, from its registered NAKS event, so the
  re-initialisation decode stays out of the enable of the request count. A NAK
  request of a frame header or a stray word in the verdict cycle is the same
  NAK and is not stepped twice. Simulation checks keep the release, commit and
  write pointers in that order and require ``nak_out`` set whenever the late
  step is made, so that no request of a frame falls in the same cycle.
- A word that meets a bad verdict is still written into the staging buffer,
  beyond the commit point, and the write pointer steps back over it. This
  keeps the verdict off the write enable.
- The staging buffer's write port is registered once more, so the write pointer
  and its decisions are not placed by the block RAM. A frame is read only after
  its verdict, several cycles after its last word, so the later write never
  meets a read of its address.
- Session compares are made against both candidates and selected at the end.
  The stepped session is registered, which is safe because the session never
  steps in two cycles in a row.
- The clears of the far-end values and the consumed counts after a
  re-initialisation follow a cycle later, because these values move only while
  running. Counter events are registered and counted a cycle later.

Drain lanes
~~~~~~~~~~~

- The head description, its fit and its quiet time are registered, and the
  head's readiness is one flop. The cost is compared with the free count of
  every channel and the one-hot head channel selects the result, so no
  multiplexer sits in front of the compare. The description count has a
  register of its own, and each lane has its own start term.
- A lane takes a frame only while idle and always ends one with an empty
  window, so its window and byte count follow the lane's own activity and not
  the frame choice.
- The emit, take and fill decisions of each lane are registered from the lane
  state of the next cycle. The byte count is kept only as one-hot and threshold
  decodes, and the size of the next word taken is kept one-hot in flops. The
  window is an AND-OR of kept, shifted and inserted bytes.
- Each lane keeps in a flop whether its byte count is at most twelve. The flag
  is loaded from the head description at a start and from an eighteen-byte
  compare at each take, and the word size decode starts from it.
- Buffer writes leave from registers, which keeps the drain decision away from
  the crossing buffer's pointer logic.

Lane training
~~~~~~~~~~~~~

The training counters run fixed sequences, so their compares are registered a
cycle ahead of use: the settle end, the watch end, the last tap, the step cycle
of CENTRE, the arrival of each lane at its middle, the all-lanes-found and
all-arrived flags, the confirm time-out and the full pattern run. The pattern
check of each lane's first nibble is registered at the start of a watch, and
the far end's ready run has a registered full flag.

Transmitter
~~~~~~~~~~~

- The eligibility is two register stages, the terms and then their product,
  and both fit inside the five SETTLE cycles that follow the start of a frame.
  The terms combine the flags that need no compare, so the product has one LUT
  behind its two compares. The byte length of each offer is registered with
  the terms, so LOAD only selects it. An offer holds from its eligibility until
  its pop.
- The distances from the sending frame and from the oldest frame to the end of
  the charged room are registered, and the room is the complement of the larger
  one. The compare of the oldest and the next frame is registered a cycle ahead.
- The round robins are tables of the last channel and the requests, and the
  choice is registered. The used count of the loaded channel is taken in LOAD
  and summed in PREPARE.
- The assembler state is one flop a state, with receive and fixed bodies apart.
  The replay word is an AND-OR of state flops over the header word, the window,
  the CRC and a fixed-body word registered a cycle ahead. The launch is one LUT
  of a flag set a cycle ahead.
- Words of the assembled channel pass through a two-entry source slice. Its
  take comes from a flag set a cycle ahead from the next assembler state, and
  its spare entry loads whenever it is empty. The slice fetches a receive frame
  while its last word is not yet fetched, without the assembler state, because
  the fetch only ever runs in HEADER, BODY or DISCARD.
- Both gearboxes keep their byte count only as one-hot and threshold decodes.
  The window and the count have candidates for the emit and take decisions,
  which select last. Whole words only enter at a count of 0, 2 or 4 after the
  emit, because the count stays even until the last word of a frame is taken.
  The transmitter's counts change only in BODY and every frame that ends there
  leaves them empty, so they are cleared only when a new session cuts a frame.
- Words are registered before the replay buffer and the CRC.
- The outbound gearing reset (``rst_ltx``) comes from a synchronizer by the
  pins, across the device from the sender. The sender's training flags and the
  status synchronizer in front of them take it through two registered copies,
  which assert and release two cycles after ``rst_ltx``. ``rst_ltx`` holds for
  three clock edges after the gearing runs, so the copies assert while it holds.
- The frame and replay counter events are registered twice and counted two
  cycles later, so the sender's decisions do not reach the counters.
- The sender registers its choice one-hot beside copies of the prepared fields
  and puts the word together a stage later. Its last read, the release
  distances, the replay timer expiry, the credit refresh timer and the record of
  a sent limit are registered ahead of their use. Wide clears after a new
  session follow a cycle later, where no update can meet them.

A further gain needs another register stage in the drain and fetch decisions,
which costs a cycle a frame in the assembler or the drain, or placement regions
that keep each word clock's logic together.

Rates
-----

The transmitter works on two frames at a time. While the assembler writes one
frame, the picker chooses the next, loads its length record and prepares its
header, and the assembler starts it in the cycle after SEAL. SEAL commits a
frame (sequence number, frame table and the channel's pop) and keeps the next
replay buffer word for its CRC word, which is written there two cycles later,
when the CRC register holds the step of the last word.

The assembler spends these ``ltx`` cycles on a receive frame of ``n`` input
words of 4 bytes: HEADER 1, BODY ``n + 1`` or ``n + 2`` (one input word a
cycle, then one or two cycles while the window empties) and SEAL 1.

- A minimum frame makes a 68-byte receive body, 17 input words and 12 payload
  words, so it takes 1 + 19 + 1 = 21 cycles. At 150 MHz that is 7.14 M
  frames/s against the 5.95 M frames/s of four ports of minimum frames, a
  margin of 1.20. The wire needs 14 words for the frame.
- The picker needs nine cycles from one start to the next loaded frame: five
  in SETTLE, in which the charge of the started frame reaches the eligibility
  terms, then PICK, LOAD and PREPARE. Notices and completions, which take four
  and five assembler cycles, therefore follow each other every nine cycles.
- A notice or completion started straight after SEAL waits one BODY cycle for
  the CRC word of the frame before it. A receive body does not, because it
  writes nothing in its first two cycles.

The picker gives a frame its sequence number and charges its credits in
PREPARE, before the frame is written. The eligibility therefore masks the
channel being assembled until its pop, counts the frames picked but not yet
sealed against the 63 frames of the replay buffer, and takes the replay room to
the end of the assembling frame's whole charge (its word count and two) rather
than to the write pointer.

The CRC word of a frame is in the replay buffer three cycles after SEAL. The
sender can start the frame two cycles after SEAL at the earliest, and it reads
the frame's last word no sooner than six cycles after SEAL, for a notice of
four words. In simulation ``link_tx`` reports an error for a replay buffer read
of a CRC slot between SEAL and the write of its word, and for a frame word in
the cycle of a CRC word.

``tb_host_min_frames`` checks at least 5.95 M frames/s over the middle of a
burst of 200 minimum frames a port.

Inbound, two drain lanes read the staging buffer in alternate ``lrx``
cycles. A lane cuts the six-byte words of one frame into four-byte words for
its VC buffer and reads a staging word every second cycle, 3.6 Gb/s. Together
the lanes read one word a cycle, 7.2 Gb/s, the rate at which the wire fills the
staging buffer. A frame of ``n`` payload words takes ``n + 2`` cycles on the
wire and about ``2n + 4`` cycles in its lane, so two lanes that hold frames of
different channels keep up with a host that sends back to back. Frames of one
channel go through one lane at a time, at 3.6 Gb/s, above the 2.88 Gb/s at
which a core port reads its buffer.

In top-level testbench runs with one connection a port at MSS 1,460, and the
host sending as soon as its credits and the latest notice allowed, every port
sent a segment every 12.304 µs and the card sent no NAK (``tb_host_tx_rate_a``,
``tb_host_tx_rate_b``, ``tb_host_tx_rate_duplex``). With 200 raw 60-byte frames
a port sent back to back within the credits, every port sent a frame every
672 ns with no NAK (``tb_host_raw_rate``).

Design decisions
----------------

- Inbound frames are held in an ``lrx`` staging buffer of 1,024 words until
  their CRC is checked, and only accepted frames are written to a VC buffer. A
  frame that fails costs no buffer space, so a replay cannot overfill a buffer
  that the sender charged once.
- The staging buffer is drained into the 32-bit VC buffers by two lanes that
  read it in alternate cycles. The free count of a VC buffer lags its writes
  by three cycles, so a lane takes the next frame description only when no lane
  has written to its channel for that long. The free count then includes every
  word written, and frames of one channel stay in order. A frame
  is drained only when its whole cost fits its VC buffer, so its words never
  wait for room and a slow consumer never holds up another VC. A frame that
  does not fit exceeds the card's credits, so it is dropped and counted in
  DROPS.
- The lanes keep up with the wire while the host sends the frames of its
  channels in turn. A long run of frames of one channel, sent while other
  channels hold credits, is drained at 3.6 Gb/s, and with fast consumers it can
  still fill the staging buffer.
- A frame that finds the staging buffer full, or more than 29 of the 32 frame
  descriptions in use, is treated like a CRC error and is replayed. The room
  check compares the length with six times the free words, so a frame needs
  exactly its payload words and no divider. The free count is taken two cycles
  before the header is judged, so two words are held back.
- The card's credit limit for a VC is the count of words it has written to the
  VC buffer in this session plus the free space of that buffer. Both move
  together on a write, so the limit moves only when the core frees a word and
  never steps back.
- Outbound receive frames are stored whole in their VC buffer before they are
  framed, because the header carries the length. Each buffer is 2 kB, enough
  for the largest receive body.
- The transmitter assembles a frame into the replay buffer before it is sent, so
  an outbound buffer that fills slowly never stalls the wire or another VC.
- The word boundary is found by a fabric rotation instead of ALIGNWD, so the
  search does not depend on the gearing's slip step.
- The CRC-32 and the header check are built as one parity tree per check bit,
  with the input sets worked out at elaboration, rather than as a bit-serial
  loop, which is 14 LUT levels deep in the CRC. The CRC data term is registered one stage ahead of the
  state update, so the state loop is a single parity tree.
- The transmitter has two header checks, one for frame headers in PREPARE and
  one on the chosen control word, because only one control word leaves in a
  cycle. The receiver has one, on every word.
- After a bad verdict, the frame then arriving keeps the decision it was given
  at its header, and only the bad verdict itself clears it and steps the write
  pointer back. A frame that stops being accepted in the middle would leave its
  first words in the staging buffer, and every later frame would be drained out
  of step.
- The core side takes outbound words only on a registered room flag from each
  buffer, which keeps the crossing buffer's pointer decode out of the port's
  ready path.
