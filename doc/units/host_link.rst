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

RTL checks so far
-----------------

The unit testbench and the host model are written from this document and had
not been run against the RTL when it was written. Until then, these throwaway
Verilator runs, which are not part of the repository, were used:

- two ``link_engine`` instances back to back, 60 receive frames on each of the
  four ports, 40 notices and 40 completions, with random consumer stalls,
  injected bit errors and a forwarded clock stopped for 3 µs. Every byte
  arrived once and in order.
- the same with an error burst of 20 µs, which the receiver took as a lock
  loss, and with a core reset of one end in mid-traffic. After the cold reset
  the frames that arrived were whole and in order, with the expected gap.
- the register-bus master with a slave that answers, answers with an error and
  never answers, the own registers, an unknown op, and a descriptor of 44 and
  one of 40 bytes.
- both check codes against the example frame above.
- the restructured gearboxes against the former window and byte count
  arithmetic, on every cycle of the three loopback runs (about 100,000 checks a
  run), with no difference. A wrong insert position and a wrong word size,
  planted in copies of the receiver, both made the run fail.
- the lane training against the former centring arithmetic, both side by side
  on the same lanes for 40,000 words with a short stable run before the real
  one and runs that reach the last tap, on six seeds. Every output matched on
  every cycle and every lane ended on the middle of its run. A middle that moves
  on the wrong taps, planted in a copy, made the comparison fail.
- the transmitter beside the version before the reduction, fed with the same
  inputs in each of the three loopback runs (about 166,000 cycles a run), with
  every output equal on every cycle. A NAK word with an ACK check code, planted
  in a copy, made the run fail.
- the receiver counter copies in the core against a count of the same events
  taken in the testbench, at the end of each loopback run. A counter that adds
  one on every sweep, planted in a copy, made the run fail.
- ``link_tx`` alone, offering receive frames of 256 words on all four ports,
  with random NAK replays, ACK and NAK requests and moving own limits, for
  2 million ``ltx`` cycles (13 ms) on each of 48 settings and seeds. The
  longest spacing of two CREDIT words of one VC was 5,094 words, within the
  bound under Credits.

The top-level testbench now runs the host link at the pins, and it is the only
test of the unit. Its directed case ``tb_r8_coalesced_acks`` found a fault that
the runs above had missed. A frame that followed a bad one was judged at its
header as if its predecessor had passed, so it was at the expected number. When
its own verdict came, it asked for a replay again and cleared the acceptance of
the frame then arriving, which was the good replay. That frame had already
written its first word, so the next frame started one word later, and the drain
took every later frame one word out of step. Descriptors, completions and
payload were garbled from then on. The bad verdict now also clears the
expected-number flag of the frame being received, and no other verdict clears
its acceptance.

The case ``tb_link_retrains`` found that RETRAINS read zero after the first
training. That training starts while the cold reset of power-up still holds the
link layer and its counters, so its event was lost. A training is now owed until
the link layer runs, and is counted then.

The cases ``tb_reset_core``, ``tb_variant_b``, ``tb_r8_coalesced_acks`` and
``tb_link_retrains`` failed on the host link of commit 0c5da04 and pass now.
With the present source, ``make -C tb smoke`` passes and ``make -C tb cases``
passes 42 of 46 directed cases. The four that fail are allocator cases
(``tb_alloc_audit_bad_entry``, ``tb_alloc_audit_chain_entry``,
``tb_alloc_repair_chain_overtaken`` and ``tb_alloc_repair_overtaken``), and
they fail with the same messages at the same simulated times on the host link
before the buffer changes.

The crossing buffers of ``link_fifo`` were run beside ``async_fifo`` in a
throwaway Verilator run, not part of the repository, on random traffic for 2 ms
of each clock ratio (write clock slower and faster than the read clock):

- A 16-word buffer with a full flag, free count and room flag, and one with a
  full flag only, matched ``async_fifo`` on every write ready, free count, room
  flag, read valid and read word, with 91,791 and 81,200 words read.
- The 512-word buffer with two output registers returned every written word
  once and in order (122,980 and 91,312 words) and filled to 512 words.
- A read word flipped in the comparison made the run fail, and so did a copy of
  the buffer that passes back the fetch pointer, which overfilled it to 513
  words.

The buffers without a full flag were not run this way. Their free count is the
same code as in the first buffer, and the top-level testbench covers them.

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
register-bus master. The design was neither padded nor cut to meet the estimate.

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

The flat synthesis and the packing give these figures, before and after the
changes below. The earlier source gives 9,558 packed cells with these commands,
against the 9,542 recorded when it was written.

=====================  =======  =======
Figure                 Before   After
=====================  =======  =======
LUT4                   5,960    5,867
CCU2C                  1,003    606
TRELLIS_DPR16X4        132      128
DP16KD                 15       15
TRELLIS_FF             6,540    6,281
TRELLIS_COMB (packed)  9,558    8,279
=====================  =======  =======

The overlap of the picker with the assembler adds 58 LUT4, 17 CCU2C and 70
flip-flops, 104 packed cells (8,383 in all), and no block RAM.

With the hierarchy kept, the parts of the present source come to the
following (``synth_ecp5 -noflatten``).

=====================================  =====  =====  ==========  =====
Part                                   LUT4   CCU2C  LUT RAM     FF
=====================================  =====  =====  ==========  =====
Transmitter (``link_tx``)              1,791  292    36          1,532
Crossing FIFOs, 16 (``link_fifo``)     976    138    77          1,338
Receiver (``link_rx``)                 1,703  236    24          1,630
Lane training (``link_rx_phy``)        859    16     0           521
CRC-32 engines, 2                      780    0      0           132
Core side (``link_core``)              692    21     0           579
Receiver counters                      98     16     8           108
State and counter crossings, 2         6      0      0           582
Lock supervisor and glue               60     8      0           228
=====================================  =====  =====  ==========  =====

The FF column leaves out the synchronizer and reset flops.

The changes removed 1,279 packed cells (13.4%) without changing a wire word, a
unit port or a buffer depth:

- The sixteen crossing buffers moved from ``async_fifo`` to ``link_fifo`` (see
  the clock crossings), 917 cells. The inbound buffers lost their full flags,
  and their free count is one subtraction instead of two. No buffer decodes its
  read pointer except for a free count, and no read side keeps a counter for
  the pointer it passes back. The second output register of the receive
  buffers replaces the four two-entry slices behind them.
- The length records carry the word count instead of the byte count, 142
  cells together with the Gray flags of the buffers. A credit is one 32-bit
  word, so the transmitter takes a frame's cost as its word count and its
  replay room as two words more, and forms the byte length once, in LOAD. The
  core ports count words instead of bytes, so their byte adders and the cost
  adders of the eligibility terms go.
- The transmitter reads a notice or completion body in place from its buffer
  output, which holds until the CRC word is written, so the 144-bit fixed-body
  shift register goes (63 cells).
- Counters of up to seven bits step through a ripple in LUT logic (``step`` in
  ``link_pkg``) instead of a carry chain. Trading 75 CCU2C for 73 LUT4 in this
  way saved 157 packed cells. The ten-bit pointers of the block RAM buffers
  gained nothing from the same change, so they keep their carry chains.

The unit stays far above both the estimate and the 7,000 cells we aimed for.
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

Earlier reductions, which the design keeps:

- Control words leave the sender's choice without their check code, and one
  header check on the chosen word adds it two stages later. This replaces seven
  check trees and the copies of their codes.
- Unused bytes of a receive frame's last word are cleared as the word leaves the
  transmitter's window, by the flags of the bytes the window holds, instead of in
  each of the four core ports.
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

Timing
------

Each clock was timed out of context on ``link_engine`` with nextpnr, static
placer, targets a third above the clock.

=========  ========  ========  =====================  =====================  ======
Clock      Runs at   Target    Before, seeds 1 and 2  After, seeds 1 and 2   Result
=========  ========  ========  =====================  =====================  ======
lrx        150 MHz   200 MHz   169.5, 165.9 MHz       175.2, 167.1 MHz       fails
ltx        150 MHz   200 MHz   175.6, 164.8 MHz       164.5, 185.0 MHz       fails
core       90 MHz    120 MHz   153.3, 149.7 MHz       169.6, 159.2 MHz       meets
osc        25 MHz    25 MHz    193.1, 232.9 MHz       222.6, 247.9 MHz       meets
=========  ========  ========  =====================  =====================  ======

Neither word clock reaches 200 MHz. The area changes above touch the timing
only through the receive buffers, whose fetch now follows the transmitter's
ready with two output registers behind the block RAM. A flop that marks both
registers full keeps the buffer's share of that path to one LUT. The worst
``ltx`` path of seed 1 still runs from the assembler state through the ready
into the block RAM enable of a receive buffer (6.1 ns, six LUT levels, 4.4 ns of
routing), because the ready is decoded from the assembler state in the same
cycle. A registered flag for a word to fetch, judged against the write pointer
of a cycle earlier, moved the worst path onto that flag and placed at 151.8 and
168.9 MHz on ``ltx``, so it was not kept. Without the full flop the two seeds
gave 174.7 and 154.9 MHz on ``ltx``.

The overlap of the picker with the assembler was timed the same way on seeds
1 to 4.

=====  ==============================  ==============================
Clock  Before, seeds 1 to 4            After, seeds 1 to 4
=====  ==============================  ==============================
lrx    175.2, 167.1, 171.3, 153.8 MHz  163.5, 158.7, 151.8, 171.2 MHz
ltx    164.5, 185.0, 167.8, 166.3 MHz  171.9, 183.5, 175.0, 171.8 MHz
core   169.6, 159.2, 152.0, 151.3 MHz  163.5, 153.2, 155.9, 170.8 MHz
osc    222.6, 248.0, 196.5, 218.4 MHz  217.8, 221.9, 234.7, 219.9 MHz
=====  ==============================  ==============================

The change adds no logic to the ``lrx`` and ``core`` domains, so their spread
comes from placement alone. The worst ``ltx`` paths after it are the used-count
sum of PREPARE, from the picked channel through the count multiplexer and the
carry chain (5.8 ns, seed 1), and the assembler state through the ready into a
receive buffer's block RAM enable (5.5 ns, seed 2). Clearing the gearbox at the
start of a frame put the start decision in front of the window and placed at
149.2 MHz on ``ltx`` with seed 2, so the gearbox clears by state outside BODY.

With the two drain lanes of the receiver and the far-reset cells as well
(commit a14f4b1), ``link_engine`` packs into 9,403 cells with 15 DP16KD and
reaches these figures on seeds 1 and 2: ``lrx`` 155.1 and 158.3 MHz, ``ltx``
163.4 and 158.0 MHz, ``core`` 145.7 and 154.2 MHz, ``osc`` 253.5 and 250.8 MHz.

Earlier timing changes, which keep the wire format, the protocol and everything
seen at the ports:

- The receiver computes the header check syndrome in a word stage of its own,
  ahead of the decode, and every use of the word and the lock state moves with
  it. The decode flags carry the lock state, so the frame and control decisions
  start from one flag each.
- A frame is accepted without waiting for the CRC compare of the frame before
  it, except through the bad verdict itself. A word that meets a bad verdict is
  still written into the staging buffer, beyond the commit point, and the write
  pointer steps back over it.
- The transmitter registers the distances from the sending frame and from the
  oldest frame to the write pointer, and the room is the complement of the
  larger one. The eligibility terms combine the flags that need no compare, so
  the product has one LUT behind its two compares. The used count of a frame's
  channel is summed in PREPARE.
- The receive buffers take the block RAM output straight into flops. A DP16KD
  read without its output register has a clock-to-out of 4.26 ns at speed
  grade 8, and inferred block RAM leaves that register unused.
- The lane training registers the end of each watch, and the far end's ready
  run has a registered full flag.

An earlier source with one small fix less gave 179.7 and 164.7 MHz on ``lrx``
and 179.4 and 181.9 MHz on ``ltx``, so the figures spread by about 8 percent
between otherwise equal runs. The three placements of nearly equal sources above
spread from 151.8 to 185.0 MHz on ``ltx``. The remaining critical paths are
these:

- ``lrx``, a control word's decision into the far-end credit limits (5.7 ns,
  five LUT levels), and the drain gearbox from the drain state into the window
  (6.0 ns, seven LUT levels).
- ``ltx``, the assembler state through the ready into a receive buffer's block
  RAM enable (6.1 ns), and the length of the picked channel in LOAD, from the
  round robin through the offer multiplexer and the byte subtraction (5.4 ns).

Every block RAM read in the unit leaves the DP16KD without its output register,
because yosys maps inferred block RAM with ``REGMODE`` set to ``NOREG``. The
clock-to-out of 4.26 ns leaves 0.74 ns for routing at 200 MHz, so neither word
clock can reach the target while ``ram_sdp`` and ``link_fifo`` read that way,
whatever the logic behind them.

Earlier timing work, which the design keeps:

- The receiver decodes the word kinds, the header fields and a good check per
  kind in the register stage of the word. Session compares are made against
  both candidates and selected at the end.
- The transmitter's eligibility is two register stages, the terms and then their
  product, and both fit inside the five SETTLE cycles that follow the start of
  a frame. The round robins are
  tables of the last channel and the requests.
- Both gearboxes keep their byte count only as one-hot and threshold decodes.
  The window and the count each have candidates for the emit and take decisions,
  which select last. Whole words only enter at a count of 0, 2 or 4 after the
  emit, because the count stays even until the last word of a frame is taken.
- The assembler selects its word by an AND-OR of decoded states. Fixed bodies are
  read in place from their buffer outputs.
- The sender registers its choice one-hot beside copies of the prepared fields
  and puts the word together a stage later. Release distances, the replay timer
  expiry, the record of a sent limit and counter events are registered ahead of
  their use. Wide clears after a new session or a re-initialisation follow a
  cycle later, where no update can meet them.

Routing is three quarters of each path, because the static placer spreads the
unit widely when it is placed out of context, and the worst path moves between
seeds. A further gain needs another register stage in the drain and fetch
decisions, which costs a cycle a frame in the assembler or the drain, or
placement regions that keep each word clock's logic together.

The word-clock paths of the routed design (``runs/a-route-4.md``,
``runs/a-route-5.md``) were then cut without changing a cycle at the ports or a
rate. Out of context on seeds 1 to 4 the source before and after gives:

=====  ==============================  ==============================
Clock  Before, seeds 1 to 4            After, seeds 1 to 4
=====  ==============================  ==============================
lrx    155.1, 158.3, 154.2, 172.2 MHz  179.3, 176.8, 176.0, 174.0 MHz
ltx    163.4, 158.0, 164.9, 162.8 MHz  181.1, 188.6, 192.5, 187.0 MHz
core   145.7, 154.2, 143.5, 140.5 MHz  148.1, 143.9, 136.6, 138.2 MHz
osc    253.5, 250.8, 251.3, 270.6 MHz  243.8, 236.6, 247.4, 244.6 MHz
=====  ==============================  ==============================

Both word clocks still miss 200 MHz on every seed, by 4 to 10% on ``ltx`` and
10 to 13% on ``lrx``. The After column also had the receive buffers and the
replay buffer read through the DP16KD output register, in blocks placed by the
RTL. That change was taken out again, because a 36-bit block then has its port
A output enable driven from the read clock while nextpnr times that pin on the
write clock, and how the device treats that enable in 36-bit mode could not be
checked here. Without it, the source of 4df20c7 gives 178.1 and 178.8 MHz on
``lrx``, 185.1 and 175.0 MHz on ``ltx`` and 137.5 and 147.2 MHz on ``core``
(seeds 1 and 2, same commands). The synthesized netlist has 6,750 LUT4, 659 CCU2C, 6,706
flip-flops and 15 DP16KD, against 6,771, 651, 6,814 and 15 before. The changes:

- The receiver arms the verdict of an accepted frame a cycle ahead, from the
  pending frame, so a bad CRC reaches the write pointer through one LUT. A
  pending frame is never in CHECK, so its acceptance cannot change in between.
- A drain lane takes a frame only while idle and always ends one with an empty
  window, so its window and byte count follow the lane's own activity and not
  the frame choice (``drop_frame``). The size of the next staging word taken is
  kept one-hot in flops, and the size of a frame's first word is decoded with
  the head description.
- The marker, pattern and credit channel compares of a received word are made
  in the syndrome stage, and a credit word writes its channel's limit from that
  decode.
- The lane training registers the step cycle of CENTRE a cycle ahead.
- The transmitter fetches a receive frame while its last word is not yet
  fetched, without the assembler state, because the fetch only ever runs in
  HEADER, BODY or DISCARD. The gearbox window and counts follow the decisions
  without the state. The counts change only in BODY and every frame that ends
  there leaves them empty, so they are cleared only when a new session cuts a
  frame.
- The byte length of each offered frame is registered with the other
  eligibility terms, so LOAD only selects it. An offer holds from its
  eligibility until its pop.

In simulation ``link_rx`` reports an error when the armed verdict differs from
the verdict of the pending frame, when an idle lane holds bytes, and when a
lane's word size differs from its byte count. ``link_rx_phy`` reports a step
cycle out of step with the wait count, and ``link_tx`` reports a fetch open
outside HEADER, BODY and DISCARD and a gearbox that is not empty at a header.
Each check was seen to fire on a copy of the RTL with a planted fault. The
top-level logs of ``tb_host_min_frames``, ``tb_host_tx_rate_duplex``,
``tb_link_retrains``, ``tb_smoke`` and ``tb_tx_done_long_queue`` (a listed miss)
are the same as with the source before, line for line, event times and link
counters included.

The routed design still missed both word clocks (``runs/a-route-7.md``), so
the paths of both word clocks above about 4.8 ns out of context were cut again,
with no cycle changed at the ports. Seeds 1 and 2, same commands, before
(4df20c7) and after (3064a06):

=====  ================  ================
Clock  Before            After
=====  ================  ================
lrx    178.1, 178.8 MHz  188.9, 181.7 MHz
ltx    185.1, 175.0 MHz  188.1, 185.8 MHz
core   137.5, 147.2 MHz  143.9, 142.3 MHz
=====  ================  ================

The changes:

- The drain compares the head cost with the free count of every channel and
  selects the registered result by the head channel, so no multiplexer sits in
  front of the compare. The staging room reads a description count kept in a
  register of its own. The head's readiness is one flop, and each lane has its
  own start term.
- The emit, take and fill decisions of each drain lane are registered from the
  lane state of the next cycle. The window is an AND-OR of kept, shifted and
  inserted bytes.
- The sequence field less one and two is registered in the syndrome stage, so
  each distance is one subtraction and its zero test an equality. The word
  kinds are decoded there too, and ACK, NAK and RESUME have flags of their own.
- The staging buffer's write port is registered once more. A frame is read
  only after its verdict, several cycles after its last word, so the later
  write never meets a read of its address.
- The lane training registers the settle end, the last tap, the pattern check
  of the first nibble, the arrival compare, the all-lanes-found flag and the
  full pattern run ahead of their use.
- The assembler state is one flop a state, with receive and fixed bodies apart,
  and the replay word is an AND-OR of state flops over the header word, the
  window, the CRC and a fixed-body word registered a cycle ahead. The launch is
  one LUT of a flag set a cycle ahead.
- The source slice is part of ``link_tx``. Its take comes from a flag set a
  cycle ahead, and its spare entry loads whenever it is empty.
- The sender's last read, the oldest-frame compare of the replay room and the
  credit refresh timer are registered a cycle ahead, and the used count of the
  loaded channel is taken in LOAD.

In simulation each registered decision, flag and count is compared every cycle
with the term it replaces, and each check was seen to fire on a copy with a
planted fault. The top-level logs of the host-link, link, lock and reset cases
and of ``tb_smoke`` are the same as with the source before, line for line.

The worst paths left out of context are the block RAM reads into flops (5.1 to
5.4 ns, 4.26 ns of it the clock-to-out), the receiver's write pointer (5.2 and
5.5 ns), where the verdict, the step and the new-session reset meet, the NAK
request count (5.5 ns), a drain lane's start term (5.3 ns) and the sender's
credit word choice (5.1 and 5.3 ns). About three quarters of each is wire.

Routed, 3064a06 still missed ``lrx`` at 120.5 and 120.4 MHz (seeds 2 and 3,
``runs/a-route-8.md``). The worst path ran from the CRC compare through the
verdict, the pending frame's pass and the distance selection into the NAK
request count (8.3 ns, 6.1 ns of it wire), because the receiver's decision
logic was placed across 33 columns. The syndrome tree sat at the far end of the
word nets from the physical layer (7.6 ns). We cut the receiver again, with no
cycle changed at the ports:

- The good and bad verdicts of a pending frame are registers. The CRC word is
  compared bit by bit in CHECK with the step that the CRC register takes at the
  same edge, so the cycle after CHECK only tests the 32 differences for zero and
  arms the verdict. A CHECK cycle always follows a payload word, and the compare
  is used only in the cycle after CHECK.
- Whether the pending frame counts, and whether it passes, are registered from
  their next values, so the distance of a header to the expected number is
  selected by flops.
- ``link_rx_phy`` builds the header check beside its word register and sends it
  with the word, and the syndrome stage of ``link_rx`` only registers it.
- Each drain lane keeps in a flop whether its byte count is at most twelve. The
  flag is loaded from the head description at a start and from an
  eighteen-byte compare at each take, and the word size decode starts from it.

Out of context, same commands, before (3064a06) and after:

=====  ==============================  ==============================
Clock  Before, seeds 1 to 4            After, seeds 1 to 4
=====  ==============================  ==============================
lrx    188.9, 181.7, 177.9, 167.5 MHz  188.4, 172.1, 187.2, 188.6 MHz
ltx    188.1, 185.8, 187.7, 186.2 MHz  183.4, 181.2, 188.0, 187.6 MHz
core   143.9, 142.3, 144.5, 143.2 MHz  145.7, 152.0, 142.8, 139.3 MHz
=====  ==============================  ==============================

Neither word clock reaches 200 MHz. On every seed the worst ``lrx`` path is now
the read of the staging buffer into a drain lane's holding register (5.3 to
5.8 ns), and 4.26 ns of it is the DP16KD clock-to-out without the output
register, so no cut in the logic brings ``lrx`` to 200 MHz out of context while
that read stays as it is. Seed 2 placed that block RAM 19 rows from its holding
registers. Before the cut, seeds 3 and 4 were limited by the NAK request count
(5.6 ns) and the same read (6.0 ns). The frame decision came down, with the NAK
request count at 4.4 to 4.7 ns (4.8 to 5.6 ns before) and the write pointer at
4.5 to 4.9 ns (5.1 to 5.5 ns), and the syndrome stage is a plain register hop
(1.2 to 1.3 ns, 4.1 to 4.5 ns before). The new stages are the bitwise CRC compare (4.7 to 5.3 ns, three
LUT levels from the CRC state and the CRC word) and the header check in
``link_rx_phy`` (4.9 to 5.2 ns, two LUT levels of lane rotation and three of
parity). The ``ltx`` and ``core`` logic is unchanged, so their spread comes from
placement alone.

In simulation ``link_rx`` compares the registered verdicts, the pending count
and pass, the CRC compare and each lane's byte count flag on every cycle with
the terms they replace. A wrong word slice in the compare, a pass without the
CRC, a good verdict without the CRC and a twelve-byte compare at the take were
each planted in a copy, and ``tb_r8_coalesced_acks`` stopped on the matching
check every time. The top-level logs of ``tb_smoke``, ``tb_r7_lock_loss``,
``tb_r8_coalesced_acks``, the three reset cases of the link, ``rx`` and ``osc``
domains, ``tb_rx_clock_loss`` and every ``tb_host_*`` and ``tb_link_*`` case of
variant A are the same as with the source before, line for line.

A good verdict that meets a re-initialisation in the same cycle is handled as
before, since the registered verdict equals the former one on every cycle.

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
the cycle of a CRC word. Each check was seen to fire on a copy of the RTL with
a planted fault.

We measured the rate in the top-level testbench. Minimum frames for no
connection arrived on all four ports for 300 µs, the host held back the four
receive channels for the first 80 µs, and FRAMES_OUT was read every 5 to 20 µs
while the card's buffers drained. The assembler of 8800fdf spent 31 cycles on a
minimum frame.

==================================  ==========  ========  ===============
Assembler                           FRAMES_OUT  Over      Rate
==================================  ==========  ========  ===============
8800fdf, 31 cycles a minimum frame  685         139.7 µs  4.91 M frames/s
Now, 21 cycles a minimum frame      1,009       139.9 µs  7.21 M frames/s
==================================  ==========  ========  ===============

The ratio of the two rates gives 21.1 cycles a frame. Both rates, and the
flood itself (6.00 M frames/s measured against 5.95), read about 1% high in
this testbench, which we have not traced. With ample credits every frame of a
200 µs flood on four ports reached the host, and ``tb_host_min_frames`` checks
at least 5.95 M frames/s over the middle of a burst of 200 minimum frames a
port.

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
  read it in alternate cycles. A lane takes the next frame description once
  its channel has had no write for four cycles, so the registered free count
  includes every word written and frames of one channel stay in order. A frame
  is drained only when its whole cost fits its VC buffer, so its words never
  wait for room and a slow consumer never holds up another VC. A frame that
  does not fit exceeds the card's credits, so it is dropped and counted in
  DROPS.
- The lanes keep up with the wire while the host sends the frames of its
  channels in turn. A long run of frames of one channel, sent while other
  channels hold credits, is drained at 3.6 Gb/s, and with fast consumers it can
  still fill the staging buffer.
- A frame that finds the staging buffer full, or 29 of the 32 frame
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
  with the input sets worked out at elaboration. A bit-serial loop left 14 LUT
  levels in the CRC. The CRC data term is registered one stage ahead of the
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
