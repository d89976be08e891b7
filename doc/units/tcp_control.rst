Transport control
=================

``tcp_control`` holds the TCP state of every offloaded connection and makes
every protocol decision of the card. It contains the connection manager, one
record per connection slot, the ACK path, the retransmit, persist and
delayed-ACK timers and the transmit scheduler. The receive parsers and the
segment builders are datapaths that report events to it and act on its
answers. One instance serves all four ports. The RTL is ``rtl/tcp/tcp_control.sv``
with its types in ``rtl/tcp/tcp_pkg.sv``.

Every record is read, updated and written back by a single pipeline, so each
field has exactly one writer. Events enter through an arbiter, one every two
core cycles. The pipeline writes its answers into per-port request queues,
per-channel release queues, a notice queue and a close queue.

Connection record
-----------------

A record is 512 bits, stored as eight 64-bit words with an 8-bit SECDED code
each (72 bits a word, ``secded_enc`` and ``secded_dec``). The RAM is 1,024 x 576
in variant A and 2,048 x 576 in variant B, built through ``ram_sdp`` with the
output register on. A cleared RAM word decodes as a free slot.

=================  =====  ==========================================================
Field              Bits   Meaning
=================  =====  ==========================================================
state              2      free, active or closing
gen                8      generation of the slot, kept while the slot is free
port               2      port of the connection, channel is ``port[1]``
mss                11     maximum segment size
snd_wscale         4      shift applied to the peer's window
rcv_wscale         4      shift applied to our advertised window
quota              15     page quota
phase              12     low bits of ``snd_seq``, for the head page base
host_more          1      the last stored frame did not have ``last`` set
force_send         1      a persist expiry lifts the segment rules once
notice_owed        1      a notice could not be queued
release_owed       1      a release could not be queued
recovery           1      Reno fast recovery
rtt_valid          1      SRTT holds a sample
snd_una            32     oldest unacknowledged byte
snd_nxt            32     highest byte sent, plus one
rtx_nxt            32     next byte to send, below ``snd_nxt`` while retransmitting
snd_end            32     end of the stored bytes
rcv_nxt            32     next byte expected
rcv_limit          32     absolute receive limit from the host
rtt_seq            32     end of the timed segment
snd_wnd            30     peer window, scaled
dupacks            2      duplicate ACK count
cwnd               26     congestion window in bytes
ssthresh           26     slow start threshold in bytes
rtt_start          12     millisecond time the timed segment left
ca_acked           26     bytes acknowledged toward the next congestion avoidance step
srtt8              14     SRTT in ms times 8
rttvar4            12     RTTVAR in ms times 4
rtt_timing         1      a segment is being timed
timer_mode         2      off, RTO or persist, as last seen
backoff            4      timer doubling count
retries            4      RTO expiries since the last new ACK
delack_armed       1      delayed-ACK timer running
timer_deadline     17     millisecond time the RTO or persist timer expires
rto                16     RTO in ms before backoff
delack_deadline    8      low bits of the millisecond time the delayed ACK is due
delack_count       1      one full segment received and not yet acknowledged
snd_wnd_raw        16     peer window as received, for window comparisons
wnd_small          1      peer window below one MSS
=================  =====  ==========================================================

The state, generation and constants sit in the top word. A double error in
any other word therefore leaves the generation that is reported and reused
intact. The remaining 5 bits of the last word are zero.

Event pipeline
--------------

An event carries its kind, connection, port and the fields of its source. The
pipeline has these stages.

=====  =====================================================================
Stage  Work
=====  =====================================================================
A      arbitration among the sources, the grant is registered
0      grant taken, event registered, RAM read address
1      RAM array read
2      RAM output register, SECDED decode, choice of the record source
3      record source mux
4      first update cycle (comparisons and sums)
5      second update cycle (decisions, new record, answers)
6      third update cycle (timer mode, delayed ACK, RTT start, queue room)
7      result register, SECDED encode and RAM write, verdict, queue writes
=====  =====================================================================

An event is issued every second cycle, which gives 45 million events a
second at 90 MHz. The update takes three cycles, so an event may not follow
an event of the same connection in either of the two previous slots. Events of
one connection are therefore at least six cycles apart, 15 million a second,
against at most 1.49 million segment events a second on one port. The loop
runs from the result register, through the record source mux (stage 3) of the
next event of that connection, to its result register.

The RAM is written one cycle after the result register is loaded, so when an
event reads the RAM, up to two newer results can still be on their way. Stage 2
compares the event's connection with the event in stage 6 and with the result
register, and stage 3 takes the record from the newer matching result, from
the RAM, or from the manager for an install. A read of the address that is
written in the same cycle is covered by the same rule, so the undefined RAM
data of that case is never used. The select flags are copied once for each
record word to keep their fanout low.

Every event writes its record back, changed or not, so the pipeline also
scrubs. A corrected single error is written back corrected. In stage 4 every
value takes at most one carry chain, and three-operand sums use a carry-save
step in front of the chain. The timer start of a record, the delayed-ACK
clear and the owed flags are applied in stage 6 from flags registered in
stage 5.

The worst case load is 5.95 million segment events a second (minimum frames
on four ports), with about one kick for each new ACK that leaves data to send,
and on the transmit side about one store event, one ``tx_done`` and one kick
for each of the 325,096 segments a second. That is about 13 million events a
second, and the sweep has the remaining 32 million slots.

Arbitration and flow control
----------------------------

The arbiter picks, in this order:

- a host event from the connection manager
- a double error reported by ``conn_table`` or an allocator
- a sweep event when the sweep has waited 63 cycles
- a kick from the kick queue
- a segment, store or completion event, rotating over the twelve port sources
- a sweep event

No source is taken while an event of its connection went out in one of the
two previous slots. A port source is eligible only while the port's request
queue (16 entries) holds at most 4 requests, which leaves room for every event
already in the pipeline. Each port has its own queue and its own eligibility, so a stalled
builder holds back only its own port. Sweep events and host events look at
the room of the record's port when they reach stage 5 and skip their transmit
work if it is short. No event is issued while the close queue holds more than
10 entries.

Releases and notices never stall the pipeline. When their queue is short of
room, the record keeps ``release_owed`` or ``notice_owed`` and the next sweep
of that record sends the newest values, which cover the missed ones because
both carry absolute sequence numbers.

Connection manager
------------------

The manager runs one host descriptor or one card-initiated close at a time.
A card-initiated close waiting in the close queue goes first.

Install:

1. The arguments are checked: ``conn`` below the variant's connection count,
   port 0 to 3, MSS from 64 to 1,460, both window scales at most 14, a quota
   of 3 to 16,384 pages and ``rcv_limit`` at or above ``rcv_seq``.
2. A read event checks that the slot is free (neither active nor closing).
3. ``TABLE_INSERT`` with the tuple, next hop, MSS and the new generation, which
   is the slot's last generation plus one.
4. ``CHAIN_INSTALL`` to the allocator of the port's channel with ``snd_seq``
   and the quota. If the allocator refuses, a ``TABLE_REMOVE`` undoes the
   insert.
5. An init event writes the first record.
6. ``CPL_INSTALL`` returns the status and the new generation.

The first record has ``snd_una``, ``snd_nxt``, ``rtx_nxt`` and ``snd_end`` at
``snd_seq``, ``rcv_nxt`` at ``rcv_seq``, the scaled peer window, ``ssthresh``
at its maximum, an RTO of 1 s and ``host_more`` set. The initial window is
4 x MSS for an MSS up to 1,095 bytes and 4,380 bytes above.

Close by the host: a close event checks that the slot is active with the
descriptor's generation and marks it closing. From then on every event for the
slot is dropped. ``TABLE_REMOVE`` and ``CHAIN_RECLAIM`` follow, and when the
allocator answers the reclaim (every page free and the last read done), a free
event releases the slot and ``CPL_CLOSE`` carries ``snd_nxt`` and ``rcv_nxt``
as they were when the slot was marked. Only then can the slot be installed
again.

Close by the card: the pipeline marks the slot closing and queues the
connection with its status. The manager sends ``CPL_CONN_ERROR`` (status,
generation, ``snd_nxt``, ``rcv_nxt``), then runs the same remove, reclaim,
free and ``CPL_CLOSE``. The completions of a card-initiated close have tag 0.

Receive limit: the limit is accepted only if it does not move backwards.

==============================  =======================================================
Completion and status           Cause
==============================  =======================================================
``CPL_INSTALL ST_OK``           installed, ``gen`` is the new generation
``CPL_INSTALL ST_BAD_ARG``      an argument out of range
``CPL_INSTALL ST_BUSY``         slot active, closing or unreadable
``CPL_INSTALL ST_NO_SLOT``      ``conn_table`` found no slot for the tuple
``CPL_INSTALL ST_QUOTA``        the channel's quota sum would pass 16,384 pages
``CPL_CLOSE ST_OK``             slot free again
``CPL_CLOSE ST_STALE_GEN``      slot not active with that generation, nothing done
``CPL_CLOSE ST_BAD_ARG``        ``conn`` out of range, nothing done
``CPL_RCV_LIMIT ST_OK``         limit set
``CPL_RCV_LIMIT ST_BAD_ARG``    limit below the current one, or ``conn`` out of range
``CPL_RCV_LIMIT ST_STALE_GEN``  slot not active with that generation
``CPL_CONN_ERROR``              the card closed the connection, with one of the statuses under Errors
==============================  =======================================================

An unknown descriptor opcode completes with its own opcode and ``ST_BAD_ARG``.

Generations
-----------

Every event from a parser, a builder or the host names a generation, and the
pipeline acts on it only if the slot is active with the same generation. A
stale segment event still gets its verdict (no delivery), and a stale store
event still gets its ``TX_HOLD``, which carries the event's own generation so
the builder discards the frame. Every transmit request carries the record's
generation. Sweep and kick events act on whatever connection the slot holds.

Acknowledgements
----------------

A segment event with ACK set is sorted by its acknowledgement number.

- New ACK (``snd_una < ack <= snd_nxt``): ``snd_una`` moves to ``ack``, the
  retransmit cursor ``rtx_nxt`` moves up to it, the window is taken, the
  duplicate count, backoff and retry count clear, and the RTO restarts. A
  release request (connection, ``ack``) goes to the channel's allocator and a
  ``NOTICE_ACK`` to the host. If stored bytes wait or a retransmission is
  pending, a kick is queued.
- ``ack == snd_una``: the window is taken. It is a duplicate ACK when the
  segment has no payload, no FIN, the same window and data is outstanding.
- ``ack`` beyond ``snd_nxt``: answered with ``TX_ACK``, and the segment is
  dropped.
- ``ack`` below ``snd_una``: the ACK field is ignored.

Congestion control follows RFC 5681 in bytes. In slow start ``cwnd`` grows by
the bytes acknowledged, at most one MSS an ACK. In congestion avoidance
``ca_acked`` counts acknowledged bytes, and each time it reaches ``cwnd`` the
window grows by one MSS (byte counting as in RFC 3465). ``cwnd`` saturates at
2^26 - 1, which is above the largest quota in bytes.

The third duplicate ACK starts fast retransmit and Reno fast recovery:
``ssthresh`` becomes half the outstanding data (at least 2 MSS), ``cwnd``
becomes ``ssthresh`` plus 3 MSS, and one ``TX_RETRANSMIT`` of at most one MSS
leaves from ``snd_una``. Each further duplicate ACK adds one MSS to ``cwnd``
and sends a notice. The next new ACK sets ``cwnd`` to ``ssthresh`` and ends the
recovery. Half the outstanding data is taken as above 2 MSS when at least
4 MSS are outstanding.

RTT samples follow Karn's rule. One segment is timed at a time, from its first
transmission (``TX_NEW`` or ``TX_STORED``), and any retransmission cancels the
timing. The sample is the millisecond time from the transmit request to the
ACK that covers ``rtt_seq``. SRTT and RTTVAR follow RFC 6298 with gains of 1/8
and 1/4. A timing older than 2,047 ms is dropped by the sweep.

Receive
-------

Every segment event gets exactly one verdict, in the order of the events of
its port.

- In-order payload (``seq <= rcv_nxt < seq + len``) is delivered from
  ``rcv_nxt``. ``skip`` is ``rcv_nxt - seq`` and ``len`` the bytes after it, so
  payload partly below ``rcv_nxt`` is trimmed. ``rcv_nxt`` advances.
- Payload beyond ``rcv_limit`` is cut at the limit and answered with an
  immediate ACK. A segment that starts at the limit is dropped.
- Out-of-order payload (``seq > rcv_nxt``) is dropped and answered with an
  immediate duplicate ACK.
- A segment wholly below ``rcv_nxt`` is dropped and answered with an ACK.
- A FIN at ``rcv_nxt`` after all of the segment's payload is delivered sets
  ``fin`` in the verdict, takes one sequence number and is acknowledged at once.
- RST closes the connection with ``ST_PEER_RESET``. SYN is answered with an ACK.

Delayed ACK: the second full-size in-order segment is acknowledged at once.
Any other delivery starts a 40 ms timer if none runs, and the sweep sends
``TX_ACK`` when it expires. Any transmit request for the connection carries the
current ACK and clears the delayed ACK.

The advertised window is filled in as a request is queued:

    window = min(rcv_limit - rcv_nxt, 65535 << rcv_wscale) >> rcv_wscale

Because ``rcv_limit`` never moves back and ``rcv_nxt`` only moves forward, the
right edge ``rcv_nxt + min(rcv_limit - rcv_nxt, 65535 << rcv_wscale)`` never
moves back either, and it never passes the limit. Scaling can make the edge
that the peer sees step back by less than ``1 << rcv_wscale`` bytes. When a
receive limit raises the room from below one MSS to one MSS or more, a
``TX_ACK`` window update is sent at once, or through an expired delayed ACK if
the port's queue is short of room. One application that reads slowly closes
only its own window.

Transmit scheduling
-------------------

The send side has three pointers: ``snd_nxt`` (highest sent), ``rtx_nxt`` (next
to send) and ``snd_end`` (end of the stored bytes). Normally ``rtx_nxt`` equals
``snd_nxt``. The usable window is ``min(snd_wnd, cwnd) - (rtx_nxt - snd_una)``.

A store event is answered on its port with one request:

- ``TX_NEW`` when the frame starts at ``snd_nxt``, nothing older is waiting,
  it fits the usable window, and it is a whole MSS or has ``last`` set with
  nothing in flight. ``snd_nxt``, ``rtx_nxt`` and ``snd_end`` move to its end.
- ``TX_HOLD`` otherwise. ``snd_end`` moves to its end and a kick is queued.
- ``TX_HOLD`` for a failed store, which then means discard. ``ALLOC_BAD_SEQ``
  and ``ALLOC_QUOTA`` close the connection with ``ST_HOST_ERROR``.

Kick, completion and sweep events run the scheduler, which sends at most one
request an event:

- While ``rtx_nxt`` is below ``snd_nxt``, a ``TX_RETRANSMIT`` of at most one MSS
  from ``rtx_nxt``, if it fits the usable window.
- Otherwise, with stored bytes beyond ``snd_nxt``, a ``TX_STORED`` of one MSS,
  or of the remainder when ``host_more`` is clear and nothing is in flight, if
  it fits.

After a request is sent, a kick is queued, so a window that opens by many
segments is filled at one request every six cycles. A completion with
``retry`` set (an SDRAM error) posts the same bytes again as ``TX_RETRANSMIT``,
trimmed to ``snd_una``.

RTO expiry goes back to ``snd_una``: ``ssthresh`` becomes half the outstanding
data (at least 2 MSS), ``cwnd`` one MSS, one ``TX_RETRANSMIT`` of at most one
MSS leaves, and ``rtx_nxt`` moves past it. The ACKs that follow move the cursor
on, and the scheduler retransmits the rest in slow start.

Timers
------

A millisecond clock divides the core clock by 90,000. The sweep issues one
event for every record in turn, in the idle slots. An idle pipeline visits all
records in 22.8 us in variant A and 45.5 us in variant B, and about 64 us at
the worst case load above, well below the 1 ms resolution.

The timer mode of a record follows its state. It is RTO while ``rtx_nxt`` is
not ``snd_una``, persist while nothing is in flight, the peer window is below
one MSS and bytes are stored or the host has more, and off otherwise. An event
that finds the mode changed sets the deadline to now plus the RTO and clears
the backoff, so a start can lag by up to one sweep. The record keeps the
deadline rather than the start time, so the expiry test is a single 17-bit
comparison with the millisecond clock.

- RTO (RFC 6298): ``RTO = SRTT + max(1 ms, 4 RTTVAR)``, at least 200 ms,
  computed by the sweep. It is 1 s before the first sample. A new ACK restarts
  the timer at the RTO. Each expiry doubles the backoff (up to 15) and sets the
  next deadline ``RTO << backoff`` ms ahead, at most 60,000 ms. The eighth
  expiry without a new ACK closes the connection with ``ST_RETRY_LIMIT``.
- Persist: same period and backoff as the RTO, never counted as a retry.
- Delayed ACK: 40 ms.

Small and zero windows
----------------------

A peer window between zero and one MSS can hang a connection in the plain
rules. For example 44 segments are sent and acknowledged, the last ACK
advertises 760 bytes, the host's whole-MSS rule keeps it from sending, nothing
is in flight so no RTO runs, and if the peer's window update is lost nothing
moves again. The persist timer covers this case. It runs whenever nothing is in
flight, the usable window is below one MSS, and bytes are stored or
``host_more`` is set. On expiry:

- If bytes are stored beyond ``rtx_nxt`` and the window is open, the bytes that
  fit are sent at once, shorter than an MSS if need be (``TX_STORED``, or
  ``TX_RETRANSMIT`` below ``snd_nxt``).
- If the window is zero, one stored byte is sent beyond it as a probe.
  ``snd_nxt`` covers the byte but ``rtx_nxt`` does not, so the persist timer
  keeps running and the probe is repeated with backoff until the window opens.
- If nothing is stored, a ``TX_ACK`` with sequence ``snd_una - 1`` draws an
  ACK with the current window from the peer, and the next notice lifts the
  send limit to ``min(rtx_nxt + MSS, quota end)`` so the host can hand over one
  segment. ``force_send`` then stays set, and that segment is sent as soon as it
  is stored, cut to the window.

Notices
-------

``NOTICE_ACK`` carries ``snd_una`` and the send limit of the specification:

    limit = min(snd_una + min(snd_wnd, cwnd), head_base + quota * page_size)

with ``head_base = snd_una - ((snd_una - snd_seq) mod page_size)``. The only
exception is the persist lift above. A notice is queued on every new ACK,
every window increase and every inflation of ``cwnd`` during fast recovery,
so it can repeat a limit but never misses a forward move. ``NOTICE_WINDOW`` is
not sent, because the host sees ``rcv_nxt`` in its receive frames and sets the
limit itself.

Errors
------

- A double error in a record read closes that connection with
  ``ST_DOUBLE_ERR``, unless the top word decodes as a free or closing slot.
  The event itself is dropped (no delivery, ``TX_HOLD``).
- A double error reported by ``conn_table`` or an allocator closes the named
  connection if it is active.
- RST, the retry limit and an append refused with ``ALLOC_BAD_SEQ`` or
  ``ALLOC_QUOTA`` close the connection with ``ST_PEER_RESET``,
  ``ST_RETRY_LIMIT`` and ``ST_HOST_ERROR``.
- ``refresh_lost`` on a channel starts one full sweep that closes, with
  ``ST_MEM_LOST``, every active connection of that channel's two ports whose
  ``snd_end`` differs from ``snd_una``.
- A core reset clears the whole record RAM (1,024 or 2,048 cycles) before any
  port or descriptor is accepted.

Registers
---------

All registers are read-only 32-bit counters that start at zero after a core
reset and wrap. A write or an undecoded offset sets ``error``.

======  =================  ==================================================
Offset  Name               Meaning
======  =================  ==================================================
0x00    ACTIVE             connections installed and not yet freed
0x04    INSTALLS           successful installs
0x08    CLOSES             slots freed (``CPL_CLOSE ST_OK``)
0x0C    CONN_ERRORS        ``CPL_CONN_ERROR`` completions
0x10    REFUSED_NO_SLOT    installs refused with ``ST_NO_SLOT``
0x14    REFUSED_QUOTA      installs refused with ``ST_QUOTA``
0x18    REFUSED_BUSY       installs refused with ``ST_BUSY``
0x1C    REFUSED_BAD_ARG    installs refused with ``ST_BAD_ARG``
0x20    RETRANSMITS        ``TX_RETRANSMIT`` requests
0x24    FAST_RETRANSMITS   fast retransmits
0x28    RTO_EXPIRIES       RTO expiries
0x2C    PERSIST_PROBES     persist expiries
0x30    SECDED_SINGLE      record reads with a corrected error
0x34    SECDED_DOUBLE      record reads with an uncorrectable error
======  =================  ==================================================

Interface notes
---------------

- ``seg_ready``, ``store_ready``, ``tx_done_ready`` and the error readies come
  from flops and are asserted for one cycle when the event is taken.
- A builder must take ``tx_req`` independently of its own ``tx_done``, because
  ``tx_done_ready`` waits for room in the same port's request queue.
- Every transmit request carries ``ack`` and ``window`` as they were when it
  was queued. With up to 16 requests in a queue they can lag by that much.
- A segment event whose payload the parser dropped for want of room must also
  have FIN clear. With ``len`` zero and FIN set, a FIN at ``seq`` would be taken
  as in order and the dropped bytes skipped.
- The release, notice and request queues are written only when their room
  flags allow it, so their ``write_ready`` is not watched. The kick queue drops
  a kick when full, and the sweep catches the work up.

Resources and timing
--------------------

The record RAM follows from its width. A 576-bit word takes 32 DP16KD at
1,024 x 18 in variant A and 64 at 2,048 x 9 in variant B. The queues are
distributed RAM.

We synthesized the unit alone with ``read_slang`` and ``synth_ecp5 -nowidelut``
and placed and routed it out of context with ``nextpnr-ecp5 --placer static``
at 120 MHz.

=========================  ==========  ==========
Figure                     A           B
=========================  ==========  ==========
LUT4 (yosys)               11,213      11,320
CCU2C (yosys)              1,493       1,500
TRELLIS_COMB (nextpnr)     15,905      16,040
TRELLIS_FF                 8,482       8,494
TRELLIS_DPR16X4            186         187
DP16KD                     32          64
Fmax, seed 1               105.5 MHz   95.6 MHz
Fmax, seed 2               104.0 MHz   103.2 MHz
=========================  ==========  ==========

Both variants meet the 90 MHz core clock out of context, but neither reaches
the 120 MHz target that keeps a third of margin. Routing is about 75% of every
critical path. The worst paths are the SECDED decode of stage 2 in variant A
and the window comparisons of stage 4 in variant B.

``read_slang`` needs ``--unroll-limit=200000``, because the position loop of
``secded_pkg`` for 64-bit words passes its default limit of 4,000.

No unit testbench has been run against this description yet.

Known limitations
-----------------

- Fast recovery is Reno. A second loss in the same window waits for the RTO,
  as there is no NewReno partial-ACK retransmission.
- The peer window is taken from every segment whose ACK is at or above
  ``snd_una``, without the SND.WL1 and SND.WL2 test, so a reordered older
  segment can set an old window until the next segment.
- RST is accepted at any sequence number, without the RFC 5961 check.
- A timer start and a timer stop follow the record at the next event of the
  connection, so they can lag by up to one sweep.
- After a double error in the top word of a record, the reported and reused
  generation may be wrong, and a slot already closing can be closed a second
  time.
- The manager handles one command at a time, so a reclaim that waits for
  reads in flight delays the next descriptor.
- The persist lift of the send limit goes beyond the specification's formula
  by up to one MSS.
- Transmit requests carry the ACK and window of the moment they were queued.
- Out of context the unit reaches 104.0 to 105.5 MHz in variant A and 95.6 to
  103.2 MHz in variant B on two seeds, against the 120 MHz target.
- The record takes 32 DP16KD in variant A and 64 in variant B, and the unit
  takes about 16,000 LUT cells against the 2,500 LUTs and 6 RAMs of the
  requirements' row for the timers and scheduler. It holds the whole TCP state,
  which that table spreads over the connection table, the parsers and the
  scheduler, with SECDED on every record word.
