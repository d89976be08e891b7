Receive parser
==============

Each port has one ``rx_parser`` on the core clock. It takes the MAC's receive
stream one word per cycle and never holds it back. Every frame is written into
a frame buffer while its headers are parsed and its checksums summed. When the
frame has ended, the parser looks at the lookup answer and the checksums and
decides what the frame is. A segment of an offloaded connection goes to
``tcp_control`` as one ``seg_event``. Its verdict says which payload bytes, if
any, go to the host. Other frames go to the host raw or are dropped. Frames
for the host leave through a delivery FIFO in front of the host link.

Pipeline
--------

The work runs in four stages, joined by small queues. Each frame passes every
stage once and in arrival order.

===========  ==============================================================  =======================
Stage        Work                                                            Cycles a frame
===========  ==============================================================  =======================
Ingest       admission, buffer write, header capture, checksum sums,         one a word, never stalls
             lookup request
Closing      length checks, walk of the TCP options, descriptor register     2, and for a walk 2
                                                                             more and 3 an option
Decide       lookup answer, classification, delivery room, ``seg_event``     4 and the wait for
                                                                             ``seg_ready``
Copy         verdict, frame header and bytes into the delivery FIFO,         2 to drop, 6 plus the
             buffer release                                                  words when raw, 9 plus
                                                                             the words and the wait
                                                                             for the verdict
===========  ==============================================================  =======================

A minimum frame arrives every 60.5 cycles at line rate. Raw, it takes 21 cycles
to copy, and as a segment with 6 payload bytes it takes 11 cycles after its
verdict, so every stage keeps up.

Ingest
~~~~~~

A frame is admitted at its first word when at most 643 of the 1,024 buffer
words are in use and fewer than eight frames are in flight between admission
and the decide stage. This leaves room for 380 words, the 1,518 bytes that the
MAC passes at most. A refused frame is counted in ROOM_DROPS and leaves no
trace. The admitted frame is written word by word, and words past the 380th are
not kept and mark the frame in error. This includes a frame whose last word is
the 381st (1,521 to 1,524 bytes), which is what the MAC passes when it cuts a
frame. Such a frame is counted with 380 words, the words that were written.

Fields are taken at fixed word positions, because the Ethernet header is
14 bytes and only IHL 5 is offloaded.

==========  ============================================  ======================
Word        Field                                         Use
==========  ============================================  ======================
0, 1        destination address                           address filter
3           EtherType, version and IHL                    candidate
4           IPv4 total length                             lengths, TCP sum end
5           flags and fragment offset, protocol           candidate
6 to 8      source and destination address, source port   tuple
9           destination port, sequence number             lookup issued here
10 to 12    sequence and ACK numbers, data offset,        event
            flags, window
13 to 23    TCP options (frame bytes 54 to 93)            option walk
==========  ============================================  ======================

The IPv4 header sum covers frame bytes 14 to 33. The TCP sum starts at frame
byte 26 and stops before byte 14 plus the total length, so it takes in the
addresses, the TCP header and the payload and leaves out Ethernet padding. The
protocol and TCP length of the pseudo-header come in with word 4 as the total
length plus ``0xFFF1``, which subtracts 14 in one's complement arithmetic.

Each sum is kept in 16 bits. The end-around carry of every addition is held in
a register and enters the next addition as its carry-in, both in the stage that
adds the two halves of a word and in the running sum, so a sum is its 16 bits
plus the carries still pending. The closing stage tests each sum on the total
that takes in the last word, together with the pending carry of that word's
halves, and a header is good when they add up to ``0xFFFF``. Only one bit, set
when both sums are good, goes to the decide stage. The sums restart after the
last word of every frame, so the adders have no restart input on their path.

The lookup for the tuple (port, destination address, source address,
destination port, source port) is requested at word 9 when the frame is
addressed to the port, is IPv4 with IHL 5, is not a fragment and carries TCP.
One request can wait for ``lookup_ready``. A frame that reaches word 9 while
the previous request still waits is marked late and is dropped at the decide
stage, because answers must stay in frame order. At the table's rate of one
request every four cycles for four ports this needs a wait of more than 40
cycles, which does not happen.

Closing and the option walk
~~~~~~~~~~~~~~~~~~~~~~~~~~~

One cycle after the frame's end the closing stage checks its lengths. A frame
is a candidate when it is IPv4 with IHL 5, unfragmented, TCP, free of the MAC's
``error``, has a data offset of at least 5, and its total length holds the
headers and fits the frame.

A candidate with options has them walked from a 40-byte copy taken at ingest
in LUT RAM, one option every three cycles, EOL and NOP in two. EOL ends the
list and NOP is one byte. Any other option must have a length of at least 2
and end within the data offset, otherwise the list is not understood and the
frame is not offloaded. The walker counts the option bytes left rather than its
position, so one subtraction both steps over an option and finds one that runs
past the data offset, whatever its length byte holds. A frame that ends while
the previous one is still being walked stops the walk, and the walked frame is
treated the same way. At line rate the next frame ends at least
15 cycles later, even with a shortened gap, which leaves time for four options,
so only a longer list followed by a runt can meet this.

The walker already visits every option's kind and position, so SACK blocks
(kind 5) can be captured at that step later. No option is used today.

Decide
~~~~~~

The decide stage takes frames in order, with their lookup answer when one was
requested. The first rule that applies sets the outcome.

==  ==========================================  ==================  ==============
#   Frame                                       Outcome             Counter
==  ==========================================  ==================  ==============
1   MAC ``error`` or longer than 380 words      dropped             CHECKSUM_DROPS
2   unicast to another address                  dropped             FILTERED
3   late for the lookup                         dropped             ROOM_DROPS
4   candidate with a bad header or TCP sum      dropped             CHECKSUM_DROPS
5   candidate, options understood, lookup hit   ``seg_event``       OFFLOADED
6   any other frame                             raw to the host     RAW
==  ==========================================  ==================  ==============

Delivery room is reserved here, before anything is promised. A raw frame needs
its words plus 2 for the header, and without that room it is dropped and
counted in ROOM_DROPS. A segment with payload or FIN needs the payload words
plus 2. Without that room its event goes out with ``len`` zero and FIN clear,
so ``tcp_control`` still takes the ACK, window and other flags, the peer will
send the bytes again, and ROOM_DROPS counts the loss. Pure ACKs need no room and
are never refused at this stage, so ACK processing goes on while the host link
is down.

The event carries the connection and generation of the lookup answer and the
segment's sequence number, ACK number, unscaled window, flags (URG, ACK, PSH,
RST, SYN, FIN) and payload length.

Copy
~~~~

The copy stage writes each frame for the host as a ``frame_hdr_t`` in two
words followed by its bytes, packed from byte 0 of the first word with
``empty`` on the last. For a segment it waits for the verdict, which arrives in
event order and is queued in 16 entries. It then sends ``len`` bytes starting
``skip`` bytes into the payload, when ``deliver`` is set and ``len`` is not zero
or ``fin`` is set. A verdict larger than the event is clamped to it.

===========  ==================  =================================================
Field        Segment             Raw
===========  ==================  =================================================
``conn``     connection          ``16'hFFFF``
``gen``      generation          0
``fin``      ``fin`` of verdict  0
``raw``      0                   1
``last``     0                   0
``seq``      ``seq + skip``      0
bytes        accepted payload    the whole Ethernet frame, padding included, no FCS
===========  ==================  =================================================

The segment's sequence number is not carried with the action. While the copy
waits for the verdict, it reads words 9 and 10 of the frame (bytes 38 to 41)
back from the frame buffer, whose read port is idle then, and it adds ``skip``
when it builds the header. The two header words pass through the same
realignment as the payload, with a shift of zero.

A frame's buffer words are released when its copy ends, and the part of its
reservation that was not written is returned.

Buffer sizes
------------

The frame buffer holds 1,024 words of 32 bits (2 DP16KD). A maximum frame of
380 words must be able to arrive while the previous one waits for its
checksums, lookup, verdict and copy, and two such frames do not fit 512 words.
At line rate:

- with maximum frames, every 1,107 cycles (12.3 µs), a frame must be copied
  out within about one frame time of its end,
- with minimum frames the eight frames in flight, the eight queued actions and
  the frame in the copy stage let a verdict come up to 16 frames, about 970
  cycles (10.8 µs), after its event.

Both need ``tcp_control`` to take a segment event soon after it is offered.
It takes segment events whatever the port's transmit side has queued, so a busy
transmitter does not hold frames in the buffer. A pure ACK or FIN that follows
two full segments at line rate then finds at most the second of them, 379
words, in use and is admitted.

The delivery FIFO holds 512 words of 36 bits (1 DP16KD). A 1,460-byte segment
reserves 367 words, so the FIFO holds one and 145 words more. At line rate a
new full segment is decided every 12.3 µs, and it finds room when the host link
has taken 222 words (888 bytes) of the previous one by then, about 0.6 Gb/s.
Its two pointers step through one fixed sequence of all 512 addresses, a shift
register with the zero state added, instead of counting in binary. The
reservations cover the two output registers as well, so the RAM itself never
holds more than 511 words and equal pointers always mean empty. A simulation
assertion checks this bound.

The lookup answers and frame descriptors wait in queues of eight, actions in a
queue of eight and verdicts in a queue of 16, all in LUT RAM (``rx_queue``). The
limit of eight frames in flight keeps the first two from overflowing, and the
verdict queue holds more than the events that can be waiting.

Registers
---------

The block is at ``0x7000 + 0x100 * port``. The top level routes a request to
the block by its base, and the parser decodes bits 7:0. Counters are 32 bits,
wrap around and are read only. Every request is answered on the next cycle, and
a write or an unknown offset is answered with ``error``.

The counters live in a LUT RAM with one shared adder. Events wait in small
pending counts, and a sweep adds them to one counter a cycle. Every register
request takes the RAM port for its cycle, so a counter lags its events by at
most 12 cycles while requests come no faster than every other cycle. For the
six cycles after a reset the sweep clears the RAM, and a read answers 0. A
write, an unknown offset and a read during the clearing read an eighth entry
instead, which is written with zero during reset and never counted, so the read
data needs no mask.

Each sum of the sweep is registered next to the RAM and written in the next
cycle, because the RAM read, the 32-bit add and the write together come close
to the core period once the parser is placed across the device. A register
read of the entry still in that register takes the registered sum, so every
answer equals what an immediate write would give. The sweep never reads that
entry, because it has moved on to the next counter, and its adder reads the RAM
alone. Each pending count is cleared by its own bit of a one-hot copy of the
sweep, so the clear starts at a flop and not at a decode of the sweep.

======  ===============  ======  ================================================
Offset  Name             Access  Meaning
======  ===============  ======  ================================================
0x00    OFFLOADED        RO      segment events sent
0x04    RAW              RO      raw frames sent to the host
0x08    CHECKSUM_DROPS   RO      frames dropped for the MAC's ``error``, length
                                 or a bad IPv4 header or TCP checksum
0x0C    ROOM_DROPS       RO      frames refused at admission, late frames, raw
                                 frames and segment payloads without delivery
                                 room
0x10    BYTES            RO      data bytes written for the host, frame headers
                                 excluded
0x14    FILTERED         RO      frames for another unicast address
======  ===============  ======  ================================================

Reset
-----

The parser has the core reset only. It clears the buffer pointers, queues and
counters, so frames and verdicts in flight are lost. ``conn_table`` and
``tcp_control`` share the reset, so no answer can arrive for a request made
before it. In reset ``frame_ready``, ``lookup_valid``, ``seg_valid``,
``recv_valid`` and ``reg_rsp_valid`` are low, and a frame word can be taken in
the first cycle after it.

Results
-------

We synthesize one parser alone and place and route it out of context at
120 MHz on seeds 1 and 2. The parser does not use ``VARIANT``.

.. code-block:: sh

   yosys -p "read_slang rtl/common/toe_pkg.sv rtl/common/ram_sdp.sv \
             rtl/rx/rx_pkg.sv rtl/rx/rx_queue.sv rtl/rx/rx_fifo.sv \
             rtl/rx/rx_options.sv rtl/rx/rx_ingest.sv rtl/rx/rx_copy.sv \
             rtl/rx/rx_parser.sv --top rx_parser -G VARIANT=0; \
             synth_ecp5 -nowidelut -top rx_parser -json rx_parser.json; stat"
   nextpnr-ecp5 --85k --package CABGA554 --speed 8 --pack-only \
             --out-of-context --json rx_parser.json
   nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
             --placer static --seed 1 --freq 120 --json rx_parser.json

The source of commit 960473b gives these figures. The cell counts are from
yosys ``stat``.

==================================  ==========
Figure                              One port
==================================  ==========
LUT4                                1,111
TRELLIS_FF                          1,532
DP16KD                              3
Fmax, seed 1                        148.9 MHz
Fmax, seed 2                        143.0 MHz
==================================  ==========

Four parsers take 4,444 LUT4 before the carry cells and the LUT RAM are
counted, and 12 block RAMs, against the requirements' estimate of 10,000 LUTs
and 12 block RAMs. The packed LUT count (``TRELLIS_COMB``) has not been
measured at this commit.

A carry chain takes two LUT sites a cell and about four more at its ends, and a
16 × 4 LUT RAM cell takes four, so the parser keeps both few:

- The four small queues are ``rx_queue``, whose pointers count in plain logic,
  and the delivery FIFO steps its addresses through a fixed sequence. The
  pending counts, the frames in flight and the single steps of the option
  walker count in plain logic too.
- Each checksum keeps its end-around carry for the next addition, so no fold
  adder is needed, and the pseudo-header length comes in with the total length,
  so no subtractor is needed.
- The end of the IPv4 packet is found by an equality test on the word index,
  and one subtraction gives both the header length check and the payload
  length.
- The copy reads a segment's sequence number back from the frame buffer, so
  actions do not carry it. Actions carry the data offset and 9 bits of reserved
  words, and descriptors one drop reason and one checksum bit. A descriptor
  fills 32 LUT RAM cells and an action 16.
- One adder in the decide stage sizes a frame for its reservation and gives a
  raw frame's byte count. The copy clamps a verdict with two subtractions,
  counts its reserved words and its body down, and moves the realignment in
  two steps through which the header words pass as well.

The largest parts are the four checksum adders, the 32-bit adders of the
counters and of the header's sequence number, the address filter, the
realignment, and the descriptor queue.

Verification
------------

The unit testbench in ``tests/unit/rx_parser`` passes all 55 of its checks
(``make -C tests/unit rx_parser``), and the top-level smoke run passes. The
unit testbench includes the six counters after every run, a reset in mid-frame
and the rule that every register request is answered on the next cycle. It
also covers option lengths that run past the data offset, checksums that are
good only with every carry counted, the delivery FIFO at full reservation,
frames of 380 and 381 words, and register requests while the counters clear.
Verilator lint with ``-Wall`` is clean.

In simulation the parser checks its counter stage against the terms that it
replaces:

- Every RAM read, register answers included, is compared with counters written
  at once, without the stage.
- The sweep must never read its staged entry.
- The one-hot sweep must equal the sweep.

Each check was seen to fire on a fault planted in a copy of the source. The
unit testbench does not read a counter in the cycle after the sweep has changed
it, so with the forwarding to a register read removed it passes all of its
checks, the comparison included. The forwarding is not exercised there.

A short Icarus run, which is not committed, reads the counters from the first
cycle after reset, hits and misses every other cycle, and shows no unknown
value on ``frame_ready``, ``lookup_valid``, ``seg_valid``, ``recv_valid``,
``reg_rsp_valid`` or ``reg_rsp``. The same run with the zero entry no longer
written in reset shows unknown register answers, so the check can fail. The
run has not been repeated on the staged counter write. Forcing every
reservation to find room makes the delivery FIFO assertion fire in the unit
testbench, and an ``rx_fifo`` of 256 words stops elaboration.

A directed Verilator testbench, which is not committed, has models of the
lookup and of ``tcp_control`` that answer in order after random delays and
stall at random. It sends offloaded segments of 0 to 1,460 payload bytes, with
options (NOP, timestamp, MSS, EOL followed by padding, a run of NOPs), FIN, a
retransmission that overlaps delivered bytes, frames for no connection, UDP,
IPv4 options, a fragment, malformed option lists, broadcast, bad header and TCP
checksums, a frame with the MAC's ``error``, another station's address, and 10
full segments and 40 minimum frames at line rate. It then stalls the host link
over 12 segments of 1,000 bytes, holds ``lookup_ready`` low over three TCP
frames, resets the parser in the middle of a frame and sends a frame from the
first cycle after the reset, cuts the walk of 40 NOPs with a runt, and sends 60
minimum frames back to back at one word a cycle. It checks every host frame
byte for byte, the counters, that all 12 ACKs reach ``tcp_control`` while their
payload is dropped for room, and that the two late frames are counted. It has
not been run on the staged counter write.
