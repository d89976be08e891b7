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
per-channel release queues, a notice queue and a close queue. A release that an
allocator has taken comes back as a taken event.

Connection record
-----------------

A record is 432 bits, kept as two SECDED code words of the ``secded_enc`` code.
The identity word holds the state, the generation, the constants and the short
fields, 76 data bits with 7 check bits and the overall parity (84 bits). The
lower word holds the sequence numbers, windows and timers, 356 data bits with 9
check bits and the overall parity (366 bits). The code is formed in the result
cycle and decoded over stages 2 and 3. The encoder takes the overall parity
straight from the data bits, not from the check bits, so the XOR depth in front
of the RAM write port is halved. The RAM is 1,024 x 450 in variant A and
2,048 x 450 in variant B, built through ``ram_sdp`` with the output register on.
A cleared RAM word decodes as a free slot.

The send pointers are kept as offsets from ``snd_una``, which makes them short
and turns every window test into an unsigned comparison. A new ACK subtracts
the acknowledged bytes from each offset.

=================  =====  ==========================================================
Field              Bits   Meaning
=================  =====  ==========================================================
state              2      free, active or closing
gen                8      generation of the slot, kept while the slot is free
port               2      port of the connection, channel is ``port[1]``
mss                11     maximum segment size
snd_wscale         4      shift applied to the peer's window
rcv_wscale         4      shift applied to our advertised window
quota_less         14     page quota less one
phase              12     low bits of ``snd_seq``, for the head page base
host_more          1      the last stored frame did not have ``last`` set
force_send         1      a persist expiry lifts the segment rules once
notice_owed        1      a notice could not be queued or waits for a release
release_owed       1      a release could not be queued
release_pending    1      the allocator has not yet taken the release to ``snd_una``
rtt_valid          1      SRTT holds a sample
delack_armed       1      delayed-ACK timer running
delack_count       1      one full segment received and not yet acknowledged
backoff            4      timer doubling count
retries            3      RTO expiries since the last new ACK
timer_mode         2      off, RTO or persist, as last seen
dupacks            2      duplicate ACK count, 3 during fast recovery
snd_una            32     oldest unacknowledged byte
rcv_nxt            32     next byte expected
rcv_limit          32     absolute receive limit from the host
end_offset         27     ``snd_end - snd_una``, the stored bytes
nxt_offset         25     ``snd_nxt - snd_una``, highest byte sent plus one
rtx_offset         25     ``rtx_nxt - snd_una``, next byte to send
rtt_offset         25     end of the timed segment minus ``snd_una``, zero when none
snd_wnd            24     peer window, scaled, saturated
cwnd               24     congestion window in bytes
ssthresh           24     slow start threshold in bytes
ca_acked           24     bytes acknowledged toward the next congestion avoidance step
rtt_start          12     millisecond time the timed segment left
srtt8              14     SRTT in ms times 8
rttvar4            12     RTTVAR in ms times 4
timer_deadline     17     millisecond time the RTO or persist timer expires
delack_deadline    7      low bits of the millisecond time the delayed ACK is due
=================  =====  ==========================================================

The first twenty fields fill the identity word. A double error in the lower
word therefore leaves the generation that is reported and reused intact.

The widths rest on these limits.

- The constants take the ranges of the install descriptor: a port of four, an
  MSS of 64 to 1,460 bytes (11 bits), window shifts of at most 14 (4 bits) and
  the 8-bit generation. The state has three values, ``dupacks`` counts to 3 and
  ``timer_mode`` has three values.
- ``snd_wnd``, ``cwnd``, ``ssthresh`` and ``ca_acked`` saturate at 2^24 - 1
  bytes, so a connection has at most 16 MB in flight. At 1 Gb/s that covers a
  round trip of 134 ms.
- Bytes are sent only within the window, and a persist probe goes one byte
  beyond a closed window, so ``snd_nxt - snd_una`` is at most 2^24 and fits
  25 bits. ``rtx_nxt`` and the end of the timed segment lie at or below
  ``snd_nxt``.
- The stored bytes never pass the quota end, which is at most 16,384 pages of
  4 kB (2^26 bytes) above ``snd_una``, so ``end_offset`` fits 27 bits.
- A quota is 3 to 16,384 pages, so the quota less one fits 14 bits. ``phase``
  needs the 12 bits of a 4 kB page.
- SRTT is kept up to 2,047 ms in eighths and RTTVAR up to 1,023 ms in quarters,
  and a timing older than 2,047 ms is dropped, which the 12-bit ``rtt_start``
  detects. The RTO deadline lies at most 60 s ahead and the delayed ACK at most
  40 ms, within the half range of their 17-bit and 7-bit compares by sign
  (65.5 s and 64 ms). ``retries`` reaches 7, and the eighth expiry closes the
  connection. ``backoff`` counts to 15.
- The sequence numbers and the receive limit are full 32-bit values.
- The peer window is compared after scaling and saturation, for the duplicate
  ACK test and for a window increase, so two windows above 16 MB compare equal.

Three values are derived rather than stored.

- The RTO is formed by every event in stage 4 from ``srtt8``, ``rttvar4`` and
  ``rtt_valid``: ``RTO = SRTT + max(1 ms, 4 RTTVAR)``, at least 200 ms, and
  1,000 ms before the first sample. It reaches 6,142 ms and takes 13 bits.
- Fast recovery is a duplicate count of 3. The third duplicate ACK sets it and
  the next new ACK or an RTO clears it.
- A segment is timed while ``rtt_offset`` is not zero. The end of a timed
  segment always lies above ``snd_una``, and every cancel clears the offset.

The lower word is one code word rather than several, because each code word
costs its own check bits. Seven 64-bit words spent 56 bits on codes, the two
words spend 18. The record takes ``ceil(450 / 18) = 25`` blocks of 1,024 x 18 in
variant A and ``ceil(450 / 9) = 50`` blocks of 2,048 x 9 in variant B.

Two more cuts are possible and not made. The peer window could be kept as the
16-bit field of the segment (8 bits), and ``retries`` equals ``backoff``
whenever the timer mode is RTO (3 bits). Together they would save one block in
variant B and none in A, and the window would need the shift by ``snd_wscale``
in front of the window chains of stage 4.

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
2      RAM output register, SECDED syndrome and parity
3      SECDED correction, record source mux, segment ends
4      first update cycle (the chains that conditions need)
5      second update cycle (conditions, the sums of a new ACK)
6      third update cycle (decisions, new record, answers)
7      fourth update cycle (timer mode, delayed ACK, RTT start, queue room)
8      result register, SECDED encode, verdict, queue writes
9      write register and RAM write
=====  =====================================================================

An event is issued every second cycle, which gives 45 million events a
second at 90 MHz. An event may not follow an event of the same connection in
any of the four previous slots, so events of one connection are at least ten
cycles apart, 9 million a second, against at most 1.49 million segment events a
second on one port. The code of a result passes a register on its way to the
RAM, because the 50 blocks of variant B lie too far from the encoder for one
cycle, and is written at the end of the tenth cycle after the issue. The next
event of that connection reads the RAM at the end of the eleventh at the
earliest. The pipeline therefore needs no bypass, and the undefined data of a
read and a write of one address in one cycle never reaches it. A simulation
check stops the run when an event reads a record whose connection still has an
event in the pipeline or a write pending. Stage 3 takes the record from the
RAM, or from the manager for an install.

Every event writes its record back, changed or not, so the pipeline also
scrubs. A corrected single error is written back corrected. The arithmetic is
spread over stages 3 to 7 so that no value passes two carry chains in one cycle.

- Stage 3 sums the event alone: the end of the segment (``seq + len``) and the
  next byte to receive (``seq + len``, plus one for a FIN).
- Stage 4 holds the chains that the conditions of stage 5 need. The only
  three-operand sum, ``snd_nxt`` against the ACK, uses a carry-save step in
  front of its chain. The last byte of a segment is compared through the end
  plus the inverted base, so it needs no sum of its own. The window tests
  compare each window with ``rtx_nxt`` once, the retransmit and stored gaps are
  ``snd_nxt - rtx_nxt`` and ``snd_end - snd_nxt``, and stage 5 compares these
  gaps with the MSS, the frame length and zero on their low 11 bits.
- Stage 5 forms the values that a new ACK writes, each as a two-operand sum on
  the registered distance of the ACK from ``snd_una``: the three offsets,
  ``cwnd`` plus the acknowledged bytes, ``ca_acked`` and its excess over
  ``cwnd``, and the RTT coverage. It also forms the RTO deadline from the RTO of
  stage 4.
- Stage 6 holds the SRTT and RTTVAR sums and the cap of a doubled period, and
  stage 7 adds that period to the clock.

Sums that only one event kind uses share a chain with another kind where one
record field differs. The end of a segment less ``rcv_nxt`` also gives the end
of a completion less ``snd_una``, the sequence of a segment less ``rcv_nxt``
also gives that of a store or a completion less ``snd_una``, and the ACK less
``snd_una`` also gives a new receive limit less ``rcv_nxt``. Flags registered in
stage 3 choose the field. The timer start of a record, the delayed-ACK clear
and the owed flags are applied in stage 7 from flags registered in stage 6.

The worst case load is 5.95 million segment events a second (minimum frames
on four ports). Each of them can carry a new ACK, which brings a kick when
data waits and a taken event when the allocator takes its release, so 17.85
million. The transmit side adds a store event, a ``tx_done`` and a kick for
each of the 325,096 segments a second, 0.98 million. That is 18.8 million events
a second, and the sweep has the remaining 26.2 million slots.

Arbitration and flow control
----------------------------

The arbiter picks, in this order:

- a host event from the connection manager
- a double error reported by ``conn_table`` or an allocator
- a taken event, channel 0 first
- a sweep event when the sweep has waited 63 cycles
- a kick from the kick queue
- a segment, store or completion event, rotating over the twelve port sources
- a sweep event

No source is taken while an event of its connection went out in one of the
four previous slots. In every issue cycle each source compares its connection
with the event being issued. The compare is registered, and in the arbitration
cycle that always follows, the history takes it and the arbitration uses it
with the results of the three slots before. A grant, or an issue cycle in which the
source is not valid, fills the history with matches, because the next
connection was not compared against those slots. A source that presents a new
event therefore waits three slots (six cycles) before it can be taken. The
sweep changes its connection at every grant, so it is compared in full, at the
index it will present next, against the event being issued and those in stages
1, 3 and 5, and it can take consecutive slots. Only the low 6 bits of the
connection numbers are compared. A false match delays an event by a slot and
never lets two events of one connection come closer.

A store source, and the kick at the head of the kick queue, is eligible only
while the port's request queue (16 entries) holds at most 2
requests. Up to seven events between that check and their queue writes can each
add two requests, so the queue never overflows. Each port has its own queue and
its own eligibility, so a stalled builder holds back only its own port. Sweep
events and host events look at the room of the record's port when they reach
stage 4 and skip their transmit work if it is short. No event is issued while
the close queue holds more than 9 entries, as seen two cycles before the
arbitration. The head of the kick queue and the taken releases are held in
flops in front of the arbiter.

Segment events are taken whatever the request queue holds, so a busy transmit
side never delays a verdict or the parser's frame buffer behind it. A segment
event looks at its port's queue in stage 4 and finds room while the queue holds
at most 8 requests. The queue takes at most one write a cycle, and eight cycles
pass from the count behind that flag to the event's second write, so the queue
still never overflows. Without room the segment's requests are put off:

- An ACK that the segment calls for (out of order, below ``rcv_nxt``, beyond
  the limit, FIN, SYN, an ACK beyond ``snd_nxt`` or the second full segment)
  arms the delayed ACK with a deadline of now. The sweep sends it as a
  ``TX_ACK`` with the current values once the queue has room, so several put-off
  ACKs of one connection leave as one.
- A third duplicate ACK is not counted, and the next duplicate ACK that finds
  room starts the fast retransmit.

Completion events are taken whatever the queue holds too, because a builder
reads its next request only after its completion has been taken, and a queue
filled by segment events would otherwise wait for a completion that waits for
the queue. A completion posts its follow-up request (the next send of the
connection, or the retry of a failed read) under the same stage 4 flag as a
segment. Without room the sweep schedules the next send, and the bytes of a
failed read wait for a retransmission by duplicate ACKs or the timer.

Releases and notices never stall the pipeline. When their queue is short of
room, the record keeps ``release_owed`` or ``notice_owed`` and the next sweep
of that record sends the newest values, which cover the missed ones because
both carry absolute sequence numbers.

Releases and taken events
-------------------------

A notice may raise the send limit only after the allocator has taken the
release of the same ACK, because until then the allocator still counts the
acknowledged pages against the quota. A host that sends at once into the next
page would otherwise be refused with ``ALLOC_QUOTA`` and closed with
``ST_HOST_ERROR``.

- A new ACK queues a release (connection, generation, ``snd_una``) and sets
  ``release_pending``. It sends no notice.
- When the allocator takes a release (``release_valid`` and
  ``release_ready``), the release is kept in flops as the channel's taken
  event. ``release_valid`` is held low until that event is issued, so no taken
  event is lost and each channel has at most one waiting.
- A taken event whose generation matches and whose ACK equals ``snd_una``
  clears ``release_pending`` and sends the notice with the current values. An
  older one, for an ACK that a newer release has passed, does nothing.
- While ``release_pending`` is set, every other notice (window increase, fast
  recovery, owed notice, persist lift) is held back as ``notice_owed``. The
  taken event then sends one notice that covers them.

A persist lift that is held back this way is lost, and the next persist expiry
lifts the limit again.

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
4. ``CHAIN_INSTALL`` to the allocator of the port's channel with ``snd_seq``,
   the quota and the new generation. If the allocator refuses, a
   ``TABLE_REMOVE`` undoes the insert, and the refusal is sorted as below.
5. An init event writes the first record.
6. ``CPL_INSTALL`` returns the status and the new generation.

The allocator refuses an install both for the quota sum and for a chain record
that is not ``IDLE``, and ``chain_rsp`` does not say which. A record that is not
``IDLE`` while the slot is free has had a double error, which the allocator
reports on ``error_conn`` no later than its refusal. After the undo the manager
waits until the channel's error input has been low for two cycles (the stage in
front of it drops its valid for one cycle between two errors) and then issues a
read event, which follows the events of those errors through the pipeline. If
one of them queued a reclaim of the slot on the install's channel after the
descriptor was offered, the install completes with ``ST_BUSY``, otherwise with
``ST_QUOTA``. The queued reclaim runs before the next descriptor, so the next
install of the slot finds the record ``IDLE``.

The first record has ``snd_una`` at ``snd_seq`` and every send offset at zero,
``rcv_nxt`` at ``rcv_seq``, the scaled peer window, ``ssthresh``
at its maximum, an RTO of 1 s and ``host_more`` set. The initial window is
4 x MSS for an MSS up to 1,095 bytes and 4,380 bytes above.

Close by the host: a close event checks that the slot is active with the
descriptor's generation and marks it closing. From then on every event for the
slot is dropped. ``TABLE_REMOVE`` and ``CHAIN_RECLAIM`` with the closed
generation follow, and when the
allocator answers the reclaim (every page free and the last read done), a free
event releases the slot and ``CPL_CLOSE`` carries ``snd_nxt`` and ``rcv_nxt``
as they were when the slot was marked. Only then can the slot be installed
again.

Close by the card: the pipeline marks the slot closing and queues the
connection with its status. The manager reads the record with a read event,
which changes nothing, and sends ``CPL_CONN_ERROR`` (status, generation,
``snd_nxt``, ``rcv_nxt``). It then runs the same remove, reclaim, free and
``CPL_CLOSE``. The completions of a card-initiated close have tag 0. No event
changes a closing record, so the read returns the values of the close.

Receive limit: the limit is accepted only if it does not move backwards.

==============================  ==============================================================================
Completion and status           Cause
==============================  ==============================================================================
``CPL_INSTALL ST_OK``           installed, ``gen`` is the new generation
``CPL_INSTALL ST_BAD_ARG``      an argument out of range
``CPL_INSTALL ST_BUSY``         slot active, closing or unreadable, or its chain record waits for a reclaim
``CPL_INSTALL ST_NO_SLOT``      ``conn_table`` found no slot for the tuple
``CPL_INSTALL ST_QUOTA``        the channel's quota sum would pass 16,384 pages
``CPL_CLOSE ST_OK``             slot free again
``CPL_CLOSE ST_STALE_GEN``      slot not active with that generation, nothing done
``CPL_CLOSE ST_BAD_ARG``        ``conn`` out of range, nothing done
``CPL_RCV_LIMIT ST_OK``         limit set
``CPL_RCV_LIMIT ST_BAD_ARG``    limit below the current one, or ``conn`` out of range
``CPL_RCV_LIMIT ST_STALE_GEN``  slot not active with that generation
``CPL_CONN_ERROR``              the card closed the connection, with one of the statuses under Errors
==============================  ==============================================================================

An unknown descriptor opcode completes with its own opcode and ``ST_BAD_ARG``.

Generations
-----------

Every event from a parser, a builder or the host names a generation, and the
pipeline acts on it only if the slot is active with the same generation. A
stale segment event still gets its verdict (no delivery), and a stale store
event still gets its ``TX_HOLD``, which carries the event's own generation so
the builder discards the frame. Every transmit request carries the record's
generation, and so does every release and chain command to an allocator, which
refuses a stale one. A taken event carries the generation of its release. Sweep
and kick events act on whatever connection the slot holds.

Acknowledgements
----------------

A segment event with ACK set is sorted by its acknowledgement number.

- New ACK (``snd_una < ack <= snd_nxt``): ``snd_una`` moves to ``ack``, the
  retransmit cursor ``rtx_nxt`` moves up to it, the window is taken, the
  duplicate count, backoff and retry count clear, and the RTO restarts. A
  release request (connection, generation, ``ack``) goes to the channel's
  allocator, and the ``NOTICE_ACK`` follows when the allocator has taken it.
  If stored bytes wait or a retransmission is pending, a kick is queued.
- ``ack == snd_una``: the window is taken. It is a duplicate ACK when the
  segment has no payload, no FIN, the same window and data is outstanding.
- ``ack`` beyond ``snd_nxt``: answered with ``TX_ACK``, and the segment is
  dropped.
- ``ack`` below ``snd_una``: the ACK field is ignored.

Congestion control follows RFC 5681 in bytes. In slow start ``cwnd`` grows by
the bytes acknowledged, at most one MSS an ACK. In congestion avoidance
``ca_acked`` counts acknowledged bytes, and each time it reaches ``cwnd`` the
window grows by one MSS (byte counting as in RFC 3465). ``cwnd`` saturates at
2^24 - 1.

The third duplicate ACK starts fast retransmit and Reno fast recovery, when
the port's queue has room for a segment's requests:
``ssthresh`` becomes half the outstanding data (at least 2 MSS), ``cwnd``
becomes ``ssthresh`` plus 3 MSS, and one ``TX_RETRANSMIT`` of at most one MSS
leaves from ``snd_una``. Each further duplicate ACK adds one MSS to ``cwnd``
and queues a notice. The next new ACK sets ``cwnd`` to ``ssthresh`` and ends the
recovery. Half the outstanding data is taken as above 2 MSS when at least
4 MSS are outstanding.

RTT samples follow Karn's rule. One segment is timed at a time, from its first
transmission (``TX_NEW`` or ``TX_STORED``), and any retransmission cancels the
timing. The sample is the millisecond time from the transmit request to the
ACK that covers the end of the timed segment. SRTT and RTTVAR follow RFC 6298 with gains of 1/8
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
``TX_ACK`` when it expires. An ACK that is due at once while the port's queue
holds more than 8 requests waits for the next sweep of the record. Any transmit
request for the connection carries the current ACK and clears the delayed ACK.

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
segments is filled at one request every ten cycles. A completion with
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
records in 22.8 us in variant A and 45.5 us in variant B, and in 78 us at the
worst case load above (2,048 records in 26.2 million slots a second), well
below the 1 ms resolution.

The timer mode of a record follows its state. It is RTO while ``rtx_nxt`` is
not ``snd_una``, persist while nothing is in flight, the peer window is below
one MSS and bytes are stored or the host has more, and off otherwise. With
nothing in flight the usable window is ``min(snd_wnd, cwnd)``, and ``cwnd`` is
never below one MSS, so the peer window decides. An event
that finds the mode changed sets the deadline to now plus the RTO and clears
the backoff, so a start can lag by up to one sweep. The record keeps the
deadline rather than the start time, so the expiry test is a single 17-bit
comparison with the millisecond clock.

- RTO (RFC 6298): ``RTO = SRTT + max(1 ms, 4 RTTVAR)``, at least 200 ms,
  formed by every event from the record. It is 1 s before the first sample. A new ACK restarts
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
exception is the persist lift above. A notice is sent for every new ACK once
its release is taken, and for every window increase and every inflation of
``cwnd`` during fast recovery, so it can repeat a limit but never misses a
forward move. ``NOTICE_WINDOW`` is
not sent, because the host sees ``rcv_nxt`` in its receive frames and sets the
limit itself.

Errors
------

- A double error in a record read closes that connection with
  ``ST_DOUBLE_ERR``, unless the identity word decodes as a free or closing slot.
  The event itself is dropped (no delivery, ``TX_HOLD``).
- A double error reported by ``conn_table`` closes the named connection if it
  is active.
- A double error reported by an allocator closes the named connection if it is
  active on that allocator's channel. For any other slot (free, closing, or
  active on the other channel) the event leaves the record as it is and queues
  a reclaim of the slot on that channel in the close queue. The manager takes it
  like a card-initiated close but sends only ``CHAIN_RECLAIM`` to that channel
  and waits for its answer, with no completion, table command or free event.
  The chain record thus becomes ``IDLE`` again before the manager takes the next
  descriptor. The manager clears its reclaim-only flag when that answer comes,
  because a host close reaches the same wait without passing the close queue
  and would otherwise end there without its free event and ``CPL_CLOSE``.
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

The counters are kept in LUT RAM behind one adder. Each counter gathers its
steps in a 4-bit pending count, and a sweep reads one counter a cycle and
writes it back with its pending count added in the next. A register read
takes the RAM's read port and holds the sweep for that cycle. Results come two
cycles apart and the register bus runs one access at a time, so a sweep takes
at most 28 cycles and a counter gathers at most 14 steps between visits. A
read can therefore lag its events by up to about 30 cycles. ACTIVE is entry 0
and steps up on an install and down on a free.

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
- ``release_valid`` is held low while the channel's last taken release waits
  for its event. Once asserted it stays up until the allocator takes the
  release.

Resources and timing
--------------------

The record RAM follows from its width. A 450-bit word takes 25 DP16KD at
1,024 x 18 in variant A and 50 at 2,048 x 9 in variant B. The queues are
distributed RAM of 16 entries in ``tcp_queue``, whose pointers and count are
plain logic rather than carry chains.

We synthesized the unit alone with ``read_slang`` and ``synth_ecp5 -nowidelut``,
with the ECP5 cell black boxes read first, counted the ``TRELLIS_COMB`` cells
with ``nextpnr-ecp5 --pack-only``, and placed and routed the unit out of context
with ``nextpnr-ecp5 --placer static`` at 120 MHz on seeds 1 and 2. The file list
is the ECP5 cell black boxes, ``toe_pkg``, ``secded_pkg``, ``secded_enc``,
``secded_dec``, ``ram_sdp``, ``tcp_pkg``, ``tcp_queue`` and ``tcp_control``,
with ``VARIANT`` 0 or 1.

.. code-block:: sh

   yosys -p "read_slang <files> --top tcp_control -G VARIANT=0; \
             synth_ecp5 -nowidelut -top tcp_control -json tcp.json; stat"
   nextpnr-ecp5 --85k --package CABGA554 --speed 8 --pack-only --json tcp.json
   nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
             --placer static --seed 1 --json tcp.json --freq 120

=========================  ============  ============  ============  ============
Figure                     A, before     B, before     A, after      B, after
=========================  ============  ============  ============  ============
LUT4 (yosys)               6,894         6,894         6,046         6,113
CCU2C (yosys)              1,122         1,121         883           883
TRELLIS_DPR16X4 (yosys)    204           205           178           179
TRELLIS_COMB (nextpnr)     10,900        10,904        9,218         9,291
TRELLIS_FF (nextpnr)       8,214         8,228         7,996         8,014
DP16KD                     25            50            25            50
Fmax, seed 1               140.3 MHz     131.9 MHz     129.7 MHz     129.0 MHz
Fmax, seed 2               128.7 MHz     125.0 MHz     139.7 MHz     138.8 MHz
=========================  ============  ============  ============  ============

The before columns are the unit at the start of the last area round, with the
record of two code words and no bypass. A ``TRELLIS_DPR16X4`` counts as six
``TRELLIS_COMB`` cells after packing, so the LUT RAM queues take about 1,070
of them.

The after columns predate the room flags of segment events, the reclaim of
allocator errors and the sorting of refused installs. With these the unit
takes the figures below, with the block RAM and LUT RAM counts of the table.

=========================  ============  ============
Figure                     A             B
=========================  ============  ============
TRELLIS_COMB (nextpnr)     9,300         9,314
TRELLIS_FF (nextpnr)       7,993         8,011
Fmax, seed 1               141.6 MHz     123.5 MHz
Fmax, seed 2               130.7 MHz     128.4 MHz
=========================  ============  ============

Area
~~~~

The whole design packed to 91% of the device's LUT sites in variant A, where
routing did not converge, so we reduced the unit's logic again with its
function and clock unchanged. To find the largest consumers we stopped
``synth_ecp5`` before LUT mapping, counted the gates of each source line, and
followed the gates without a source line to the flops they feed. The stage 4
sums, the event issue mux with the spacing compare, the SECDED code, the
record source mux and the LUT RAM queues led that list. These changes took
variant A from 13,777 to 10,900 ``TRELLIS_COMB`` cells, in this order.

- The bypass of the two results in front of the RAM went, with its 448-bit
  four-way mux, the result copy and the connection compares of stage 2. Events
  of one connection are now five slots apart instead of three (13,186).
- The spacing compare looks at 6 bits of the connection number instead of all
  of them (12,824).
- The record lost 16 bits and became three code words instead of seven, as
  described under Connection record (12,704).
- The three-operand sums of a new ACK moved to stage 5 as two-operand sums on
  the registered distance of the ACK, the segment ends are summed in stage 3,
  and the window fits compare one gap per window (11,709).
- The close queue keeps only the connection and the status, and the manager
  reads the rest of the record with a read event. The notice queue keeps only
  the fields that vary (11,371).
- The record became two code words (11,285).
- The manager clears only the command fields that a reclaim sends, a
  card-initiated close completes from the same registers as a host close, and
  one chain serves the sequence tests of segments, stores and completions
  (10,926).
- The code of a result is registered on its way to the RAM, for timing
  (10,900).

The design still packed to 85% of the LUT sites and did not route, so the
next round took variant A from 10,900 to 9,218 cells, in this order.

- Only the valid bits of the pipeline, notice and output registers are reset.
  The reset now reaches about 1,630 loads in the unit instead of 6,420. The taken
  queues became one taken release per channel in flops, the last byte of a
  segment is no longer summed, the notice forms the quota end in one chain,
  and the first record takes the peer window from the shifter of stage 4
  (10,552).
- ``cwnd`` and ``ca_acked`` are AND-OR selections of their sources, because
  the events that set them exclude each other (10,462).
- So are the send offsets, the first send and request b (10,257).
- One sum in stage 3 gives ``seq + len`` plus one for a FIN, the only value
  that moves ``rcv_nxt`` forward (10,172).
- The retransmit and stored gaps are two-operand sums compared with the MSS in
  stage 5, and the store test reuses the equalities of stage 4 (10,063).
- Compares against constants (argument checks, RTO floor and cap, room flags,
  syndrome range) are plain logic through ``below`` in ``tcp_pkg`` (9,894).
- The queues keep their pointers and count in plain logic (9,790).
- The manager takes ``snd_nxt`` from the sum of stage 4, which close and read
  events leave unchanged, and the completion takes its close values straight
  from their registers, which are cleared after every completion (9,755).
- A backoff of 8 or more caps the timer period at once, so the shift covers
  three bits (9,716).
- ``rcv_nxt`` is an AND-OR selection, and whether a segment reaches new data
  follows from its end offset (9,661).
- The spacing compare keeps a history per source, so a source compares its
  connection only with the event being issued (9,365).
- A persist lift takes the larger of the window and ``rtx_nxt + MSS`` before
  the single cap at the quota end, the manager leaves the fields of a host
  event that its kind does not read, and stage 5 forms the ``cwnd`` of a fast
  retransmit and the floor after recovery or an RTO (9,218).

Two changes were measured and dropped. Taking the overall parity of a read
from the syndrome and the data bits at even positions cost 56 to 98 cells
more, and taking the encoder parity over all code bits cost 14 more, because
yosys and ABC already share the XOR trees. We also ran the unit testbench on a
copy of the arbiter that ignored the history, and the spacing check of the
simulation stopped both variants with "read before the write of its last
result".

Some changes of the first version stay in place. The encoder takes the overall
parity straight from the data bits. The 14 register counters sit in LUT RAM
behind one adder. The record clear writes the code of the result register,
which is zero from reset until the clear ends, so the write port needs no mux.
A simulation assertion checks that no result is loaded during the clear. It
runs only where the simulator enables assertions (Verilator ``--assert``),
which the unit testbench does not do by default. The notice pipeline works on
offsets from ``snd_una``.

The largest remaining parts are the LUT RAM queues (178 TRELLIS_DPR16X4, about
1,070 cells), of which the four request queues of 114-bit entries take 696,
the issue mux of twenty sources (about 780 cells, a third of them for ``seq``),
the SECDED encoder (about 490), syndrome (about 430) and correction with the
record source mux (about 650), the update logic of stages 4 to 7, the spacing
compare (about 310) and the notice pipeline (about 230). These figures follow the LUT4 and CCU2C cells of
the synthesized netlist of variant A to the flops they feed.

Timing
~~~~~~

Routing was about 75% of every critical path in the earlier versions, so we
shortened the logic between flops rather than the wires. These were the causes
and the fixes of the earlier versions.

- SECDED decode. The syndrome now has its own flops in stage 2 and the
  correction shares stage 3 with the record source mux.
- Window tests. The send pointers are offsets from ``snd_una``, the sums are
  narrow and sit alone in stage 4, and the decisions use their registered
  results in stage 5.
- Decisions of the third update cycle. Stage 5 gives flags that already hold
  the event kind, and the scheduler and receive choices.
- The close queue count, the LUT RAM read of the kick queue head and the
  spacing compare each have a flop on the way to the manager or the arbiter,
  and the counter steps are registered first.

Before the write register, variant B reached only 115.5 MHz on seed 1. Its
worst path ran from the result register through the encoder to the data inputs
of the 50 record blocks, with 7.2 ns of its 8.7 ns in routing. With the
register, the worst paths were a stage 4 chain (A, seed 1), a stage 5 condition
(A, seed 2) and the encoder into the write register (B, seed 1), each with
routing above 70% of the path. After the last area round they are the stored
gap against the MSS on its way to the scheduler decision in stage 5 (A, seed
1), the advertised window shift into the request queues (A, seed 2), the third
update cycle (B, seed 1) and a stage 5 condition (B, seed 2), again with about
three quarters of each path in routing. The slower seed rose from 128.7 to
129.7 MHz in A and from 125.0 to 129.0 MHz in B, while seed 1 lost 10.6 MHz in
A and 2.9 MHz in B. The compare of the stored gap with the MSS moved from a
carry-save chain in stage 4 to stage 5, in front of the scheduler decision,
and is the first path to shorten if the core clock needs more margin.

In the figures of the current RTL the worst paths are the advertised window
shift into the request queues (A, both seeds), the issue mux into the spacing
history (B, seed 1) and a stage 4 sum (B, seed 2), with 68 to 78% of each path
in routing. None of them passes the logic of the room flags or of the
manager's refusal check.

An earlier version that added the pending count to a counter in the cycle of
its LUT RAM read reached only 117.4 MHz on one seed, so the read and the write
of a counter are a cycle apart.

The unit testbench in ``tests/unit/tcp_control`` passed all 60 of its runs (30
cases in each variant) against this RTL. At the top level the smoke case
passed, and the directed cases passed except the four allocator cases that the
list of known misses names. The case ``tb_alloc_idle_record_error`` covers the
reclaim that follows an allocator error for a free slot. It installs the slot
2,185 us after the first try, with no ``ST_BUSY`` answer before, and then closes
all three connections with the audit balanced. No case has yet been written for
a segment that meets a request queue above 8 requests or for the ``ST_BUSY`` of
a refused install.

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
- After a double error in the identity word of a record, the reported and reused
  generation may be wrong, and a slot already closing can be closed a second
  time.
- The manager handles one command at a time, so a reclaim that waits for
  reads in flight delays the next descriptor.
- The persist lift of the send limit goes beyond the specification's formula
  by up to one MSS. A lift that meets a pending release is dropped and comes
  again at the next persist expiry.
- Windows and ``cwnd`` saturate at 16 MB. A connection therefore has at most
  16 MB in flight, a round trip of 134 ms at 1 Gb/s, and two peer windows above
  16 MB count as the same window in the duplicate ACK test.
- Transmit requests carry the ACK and window of the moment they were queued.
- While a port's request queue holds more than 8 requests, an ACK due at once
  waits for the next sweep of its record (up to 78 us at the worst case load),
  and a peer that sends only three duplicate ACKs then gets no fast retransmit
  and waits for the RTO.
- A counter register can miss the steps of up to the last 30 cycles, because
  the counters are updated by a sweep.
- The record takes 25 DP16KD in variant A and 50 in variant B, and the unit
  takes about 9,300 LUT cells against the 2,500 LUTs and 6 RAMs of the
  requirements' row for the timers and scheduler. It holds the whole TCP state,
  which that table spreads over the connection table, the parsers and the
  scheduler, with SECDED on every record word. A record of 40 blocks in B would
  need 90 bits fewer, which the limits above do not give without
  dropping a field, the 16 MB window or the RTT estimator's range.
- Events of one connection are at least ten cycles apart, and a false match of
  the 6-bit spacing tags delays an event by a slot. Every source except the
  sweep waits three slots (six cycles) with each new event for its spacing
  history, which adds that much to the latency of every verdict, transmit
  request and host command.
- Each channel holds one taken release, so the allocator sees ``release_valid``
  low from each taken release until its event is issued.
