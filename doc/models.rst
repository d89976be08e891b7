Models
======

Page protocol
-------------

``models/page_protocol.m`` follows the send buffer of one channel at message
level. Each unit is a process that takes one message at a time, and each
channel between units holds one message.

- The host installs and closes connections and sends payload up to the limit
  of its last notice.
- ``tcp_control`` answers store events with ``TX_NEW`` or ``TX_HOLD``, takes
  the peer's ACKs and queues releases, and posts ``TX_RETRANSMIT`` reads from
  ``snd_una`` and ``TX_STORED`` reads from ``snd_nxt``.
- The segment builder checks the generation of every payload frame and
  request against the connection table and presents appends and reads.
- ``page_alloc`` keeps the page table (state, owner, next), the chain records,
  the read slots, the counters, and runs append, release, read, read done,
  reclaim and the audit.
- The SDRAM completes a read, or fails every read in flight on a mem reset.

A message that a state does not expect is an error, so every append, read and
release is either applied or answered with a refusal that the model names.
Two ghost fields per page record which flow's bytes the page holds and at
which page of that flow, so the model can tell a page that holds the right
bytes from one that merely has the right owner.

The model is run by ``make model``. Its size is the smallest at which two
connections compete for pages, read slots and the release channel.

=====================================  ======================================
Setting                                Value
=====================================  ======================================
Connections                            2
Pages                                  2
Page size, MSS                         2 bytes, 2 bytes
Read slots                             2
Quota                                  1 or 2 pages, chosen at install
Bytes a flow sends                     3 (first connection), 2 (second)
Flows a slot carries before reuse      2 (generations 1 and 2)
Messages a channel holds               1
=====================================  ======================================

The first connection runs the whole protocol. Its frames are 1 or 2 bytes
long, so segments start inside pages and cross page edges, and its head page
is partly acknowledged. The second connection sends one page a flow in whole
pages, so it competes for the free list and the read slots and is closed,
failed and reinstalled like the first.

Properties
~~~~~~~~~~

==================================================  ===========================================
Property                                            Meaning
==================================================  ===========================================
counters match the page table                       free, chained and held counters equal the
                                                    census, and add up to the page count
every page in exactly one state                     a free page has no read and is in no chain,
                                                    a held page has a read and is in no chain,
                                                    a chained page is in its owner's chain only
chains well formed and within quota                 head to tail in sequence order, owned by the
                                                    connection and its flow, at most the quota
quota sum within the channel                        the quotas of installed and reclaiming
                                                    connections add up to at most the page count
every byte from snd_una to snd_nxt stored           head sequence <= snd_una <= snd_nxt <= stored
                                                    end <= tail sequence, in the same flow
a new flow owns no page of an old one               every page of an open slot belongs to its
                                                    current flow, and a free slot owns no page
no read of a freed slot                             no read slot names a connection whose slot
                                                    has been freed
page freed with a read in flight (assertion)        no page goes FREE while a read slot holds it
append out of sequence, quota refusal, read         a legal host and scheduler never meet
beyond the stored end (assertions)                  ``ALLOC_BAD_SEQ``, ``ALLOC_QUOTA`` or
                                                    ``ALLOC_BEYOND_TAIL``
payload or read served from another flow            appends, reads and completed reads touch only
(assertions)                                        pages that hold their own flow's bytes
audit disagrees with the counters (assertion)       the audit, run at any time, balances
every queued message and read drains (liveness)     from every state a state with no message,
                                                    read or reclaim outstanding can be reached
deadlock (stuttering)                               some rule changes the state in every state
==================================================  ===========================================

Twelve covers make sure that the model reaches the cases these properties are
about, and a cover that is never hit fails the run. They are:

- both connections open, and a slot reused by a second flow,
- a partly acknowledged head page, and stored bytes not yet sent,
- a read across a page edge, a HELD page, and a read failed by a mem reset,
- an append waiting for a free page, and a reclaim waiting for a read,
- a payload frame, a read and a release of an old flow queued while the next
  flow holds the slot.

A cumulative ACK frees only pages wholly below it because the release walks
while ``head page base + page size <= ack`` and checks each freed page's ghost
index against the head. The well-formed chain check then shows that the head
page still holds the first unacknowledged byte.

What we had to decide
~~~~~~~~~~~~~~~~~~~~~

- **Allocator requests carry the generation.** The builder checks the
  generation of a payload frame or a transmit request when it takes it, but
  the append, read or release that follows can wait at the allocator while the
  connection is closed, reclaimed and installed again. The allocator must
  therefore compare a generation in every append, read and release with the
  one stored in the chain record at install, and answer a mismatch with
  ``ALLOC_CLOSED`` (a release is dropped). This needs ``gen`` in
  ``append_req_t``, ``read_req_t``, ``release_req_t`` and ``chain_cmd_t``.
  Within the present types, the same holds only if the allocator answers a
  reclaim after no append or read for that connection is presented at its
  ports and no release for it is queued in ``tcp_control``, and the builder
  presents its append in a fixed number of cycles after its generation check.
- **A notice moves the limit only after the allocator has taken the release.**
  A limit computed from the new ``snd_una`` lets the host send into a page
  that the allocator still counts against the quota, because the release may
  still be queued. The append is then refused with ``ALLOC_QUOTA`` and a
  healthy connection is closed with ``ST_HOST_ERROR``.
- **An append waits for a free page.** HELD pages are outside every quota, so
  a quota sum of exactly the page count does not keep the free list from
  running dry while reads are in flight. The allocator holds the append until
  a read done frees a page. This cannot deadlock because a read never needs a
  page, so the builder's read done must never wait behind its own append.
- **The quota stays in the sum until the reclaim is answered,** that is until
  every page of the connection is free and its last read has completed. Only
  then can the slot or its quota be given to a new flow.
- A release for a chain that is not open is taken without effect. An append
  or read for it is answered ``ALLOC_CLOSED``.
- A read caught by a mem reset frees its slot and pages exactly as a read done
  does. The scheduler posts the retransmission again from ``snd_una``, and
  nothing else is needed for the page state.

What it leaves out
~~~~~~~~~~~~~~~~~~

The first model, with three pages and two connections that both run the
whole protocol, had not finished after five minutes and 41.7 million states,
so it was cut to the size above. The cut leaves out:

- a two-page chain of the first connection at the same time as a page of the
  second, and partly filled or partly acknowledged pages of the second
  connection,
- more than one message in a channel, and a second read request of a
  connection before the first is registered.

The model as a whole leaves out:

- sequence numbers that wrap (the reference model covers them) and the 8-bit
  generation wrapping (generations restart only after everything has
  drained),
- the send window term of the limit, which can only lower it,
- the interleaving of sweeps with the pipeline. Install, the reclaim sweep,
  the audit, a store event with its append, and an SDRAM read with its read
  done are each one step. The allocator pipeline model covers the sweep
  pointer, and the reclaim is answered only after the sweep and the last
  read, so no other message can see a half-swept chain,
- a builder that drops a frame or request on its own generation check. The
  check is made as the message enters its channel, while the connection is
  still open, so every old message reaches the allocator and meets its check
  there,
- the SDRAM write and read ordering, a double error in the owner field of a
  page, and more than one channel.

Results
~~~~~~~

The final run finds no error in 3,036,879 states. Five counterexamples, each
found with one of the decisions above reversed, became testbench cases.

=====================================  ==============================================  =================================
Decision reversed                      First error                                     Testbench case
=====================================  ==============================================  =================================
no generation in appends               payload of another flow stored in the chain     ``page_stale_append.txt``
no generation in reads                 read beyond the stored end                      ``page_stale_read.txt``
no generation in releases              acknowledgement beyond the stored end           ``page_stale_release.txt``
notice as soon as ``snd_una`` moves    append refused for quota although the host      ``page_notice_before_release.txt``
                                       kept to its limit
append refused when no page is free    free list empty at append                       ``page_held_exhausts_free.txt``
=====================================  ==============================================  =================================

The run record, with the cut and the faults used to see each check fail, is
``runs/model-page-protocol.md``.

Send buffer and segmenter reference model
-----------------------------------------

``refmodel/`` is a C++17 model of the send buffer of each channel and of the
frames the segment builders send. It is written from the specification and
shares no code with the RTL. ``make -C refmodel`` builds ``librefmodel.a`` and
``make -C refmodel test`` runs its unit tests, with outputs in the folder given
by ``BUILD`` (``build/refmodel`` by default). The testbench links the library
and includes ``refmodel/refmodel.h``, which uses only standard C++ types.

Send buffer
~~~~~~~~~~~

``SendBuffer`` holds one channel: 16,384 page entries (state, owner, next,
readers), the bytes of every page, a free list, a chain record per connection
and eight read slots. Pages are cut at ``snd_seq + k * page size``, and all
sequence arithmetic is modulo 2^32.

================  ===========================================================
Call              Effect
================  ===========================================================
``install``       empty chain at ``snd_seq``, refused when the slot is in use
                  or reclaiming, or when the quota sum would pass 16,384
``append``        fills the tail page and takes pages as it fills, returns the
                  pieces as (page, offset, length), refuses as the allocator
                  does (``Closed``, ``BadSeq``, ``Quota``)
``release``       pages wholly below the ACK go FREE, or HELD under a read
``read``          checks against head and tail, walks, registers up to eight
                  reads and returns the extents
``read_done``     frees the slot, and a HELD page whose last read ends
``reclaim``       every page of the connection goes FREE or HELD. The slot
                  and its quota are free after its last read done
``audit``         census of the table against the counters, the free list and
                  every chain
================  ===========================================================

``append`` answers ``NoPage`` when HELD pages have taken the last free page.
The card has no such code and waits instead.

Segmenter and send rules
~~~~~~~~~~~~~~~~~~~~~~~~

``build_frame`` lays out a segment as in the specification's transmitted
frames, with both checksums. ``Segmenter`` keeps the identification counter of
each port and builds new segments from the host's bytes and retransmissions
from the stored pages through ``read``, ``fetch`` and ``read_done``.
``send_limit``, ``host_may_send`` and ``tx_new_allowed`` give the send limit,
the host's frame rule and the ``TX_NEW`` rule with sender silly-window
avoidance.

Checker
~~~~~~~

``Checker`` keeps one ``SendBuffer`` per channel and the host's byte stream of
every connection. The testbench calls it as follows.

=======================  ====================================================
Call                     When
=======================  ====================================================
``set_station_mac``      after the station address is written
``install``, ``close``   with each install and close descriptor, and with each
                         ``CPL_CONN_ERROR``
``host_sent``            for each payload frame the host sends, fails on a
                         frame out of sequence, over the MSS or the quota
``host_raw_frame``       for each raw frame the host sends
``peer_acked``           when the card has taken a cumulative ACK
``check_frame``          for each frame on a port's transmit pins, without
                         preamble and FCS
``compare_pages``        with the allocator's counters while nothing is in
                         flight
``check_page_sum``       with the allocator's counters at any time
``core_reset``           when the core domain is reset
=======================  ====================================================

``check_frame`` matches a raw frame unchanged, with zero padding up to
60 bytes. Otherwise it cuts the padding by the IPv4 total length, finds the
connection by port and tuple, and checks the addresses, EtherType, version and
IHL, DSCP, the identification sequence of the port, DF, TTL 64, protocol 6,
data offset, flags (ACK, and PSH at most), urgent pointer and both checksums.
The payload must lie within ``[snd_una, stored end)``, be at most one MSS and
equal the host's bytes. Last, the model reads the same range from its own
pages and rebuilds the whole frame, which must match byte for byte. The ACK
number and window are taken from the frame and not checked, because they
belong to the receive side.

The unit tests build two frames byte by byte with checksums worked out by hand,
cross page edges in both variants, hold pages under reads, refuse by quota
and by quota sum, wrap the sequence space, and feed each header fault once to
see each check fail.

Limits of the reference model:

- A segment that was built before the card took an ACK can reach the pins
  after ``peer_acked`` has moved ``snd_una`` and then fails the range check.
  The testbench must report the ACK when the card has applied it.
- The checker's own reads complete at once, so its HELD count is always 0 and
  ``compare_pages`` is exact only when no read, payload or release is in
  flight on the card.
- Only the first frame of a wrong identification fails. The expected value then
  follows the frame, so one fault is reported once.
