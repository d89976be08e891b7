Design review
=============

The plan was broken on concrete cases before any design work, and fixed. Each
row gives the failing case worked through the plan, its severity, the fix, and
the test or run that shows the fixed design holds. A cell reading "open" names
a test that is planned but has not run. The unit tests are in ``tests/unit`` and
described in the unit-test notes.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The send credit ignored bytes stored but not yet sent. With a 64 kB window
       and a 100 us round trip every ACK granted about 53 kB again while 52 kB of
       the previous grant still waited in the chain, so the chain grew until the
       channel ran out of pages and both of its ports stopped.
     - high
     - The send limit is an absolute sequence number, snd_una + min(window, cwnd),
       capped by the page quota counted from the head page. A repeated notice
       grants nothing twice.
     - ``tcp_control`` unit tests ``notice_limit_r1`` and ``traffic_with_stalls_r1``
       (pass). Top-level case ``tb_r1_slow_acks``: see the testbench notes
   * - R2
     - Quotas could overcommit a channel. 512 connections at a 32-page quota, each
       holding a partial head and tail page, need 17,408 pages of 16,384, so one
       port stalled for the other's peers.
     - medium
     - Quota counted in pages with both partial pages. The quota sum of a channel
       never exceeds 16,384 and an install past it is refused.
     - ``page_alloc`` unit tests on the quota sum and with every connection filled
       to its quota (pass)
   * - R3
     - An ACK release could free a page between the chain walk of a retransmit read
       and its registration, so the read returned another connection's bytes under
       a valid checksum.
     - high
     - A read is one allocator operation: check against the head, walk, register
       and return the pages.
     - page protocol model and allocator pipeline model (no error), ``page_alloc``
       unit test R3 with the release up to 24 cycles around the read (pass)
   * - R4
     - A single table of 256 four-way buckets overflowed near the 260th of 1,024
       installs and lost about a fifth of the connections.
     - high
     - Two-choice hashing into two tables of four-way buckets at half load, a stash
       in LUTs, and a refused and counted install when no slot is left.
     - ``conn_table`` unit tests: every random tuple of both variants installed
       without refusal, 14 tuples aimed at one bucket pair (pass)
   * - R5
     - Cutting at the window edge made runts. With cwnd at 44 MSS in congestion
       avoidance each ACK opened 1,493 bytes, sent as 1,460 + 33, and payload
       fell to 905 Mb/s.
     - medium
     - Sender silly-window avoidance and a limit the host fills in whole MSS.
     - open: the long top-level rate run has not been run
   * - R6
     - The RTO deadline had two writers. A parser restart and a scheduler cwnd
       update to the same SECDED word lost one of them.
     - medium
     - All TCP state of a connection has one writer pipeline in the transport
       control unit. Parsers and builders send events.
     - ``tcp_control`` unit test with twelve ACKs back to back during the sweep
       (pass). The one-write-port assertion is not written
   * - R7
     - Lock loss cleared the link-layer sequence numbers and credits, so the card
       NAKed every replay or accepted frames twice, and credits wrapped.
     - high
     - Lock loss resets only the physical layer. Both ends exchange the next
       expected sequence numbers and credit limits, then replay.
     - host-link replay model (no error). Top-level lock-loss case: see the
       testbench notes
   * - R8
     - A cumulative ACK that jumps from 5 to 9 crossed from lrx to ltx as a Gray
       code that changes in two bits, so ltx could read 10 and free frame 10 early.
     - high
     - ACK, NAK and credit values cross as values held under a handshake or
       through a small asynchronous FIFO.
     - crossing list in the clock plan (routed bounds not yet checked), host-link
       replay model with coalesced ACKs (no error)
   * - R9
     - A mem reset alone lost queued writes and left interrupted reads holding
       their pages, so a later retransmission sent stale bytes with a valid
       checksum.
     - high
     - The core side owns the command queue, retires a command only when it is
       done and reissues the rest after the restart. Interrupted reads complete
       with an error and are posted again.
     - ``sdram_channel`` unit test with two mem resets in mid-traffic and every
       word read back (pass). Top-level case: see the testbench notes
   * - R10
     - A slot was reused while the sweep reclaiming its old pages still ran, so a
       page was handed to two connections.
     - high
     - A slot stays out of use until its reclaim and its reads have finished. Only
       then does the host get the completion that frees it.
     - page protocol model with slot reuse (no error), ``page_alloc`` unit test
       R10 and ``tcp_control`` unit test ``close_after_reclaim`` (pass)
   * - R11
     - Sweeps raced the pipeline. An audit counted about 34 allocations and 34
       releases twice or never, and a free-list rebuild linked a page freed ahead
       of the sweep twice.
     - high
     - Every sweep runs through the write pipeline with a sweep pointer. Changes
       behind the pointer adjust the tallies, pages ahead of it are left to it.
     - allocator pipeline model (no error), ``page_alloc`` unit test with audits
       and a free-list rebuild under random traffic (pass)
   * - R12
     - The per-connection records did not fit the RAM budget. The page tables took
       every allocator RAM and the other records needed 19 RAMs against 14.
     - medium
     - Chain records have their own RAMs. The RAM counts are derived from the
       record widths and the requirements' estimate is kept beside them.
     - synthesis matches the derived counts (183 DP16KD in A). Variant B needs
       more block RAM than the device has, a listed miss
   * - R13
     - The oscillator sat in bank 4, which has no clock-capable pad, so the PLL
       reference crossed general routing.
     - medium
     - The oscillator is on PCLKT0_0 in bank 0.
     - pin check against the Trellis database (pass). Routed report: open

Second plan review
------------------

A second reading of the plan and the requirements found six more cases. Nothing
was run for them. Each was checked against the specification and settled there.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A peer window between zero and one MSS hung a connection. After 44 full
       segments were acknowledged with 760 bytes of window left, the limit
       rounded down to snd_una and the short-segment rule held the rest. Nothing
       was in flight, so no RTO ran, and the window was not zero, so no persist
       timer ran. A lost window update then stopped both ends for ever.
     - high
     - The persist timer runs whenever nothing is in flight, bytes are waiting
       and the usable window is below one MSS. On expiry the rounding and the
       short-segment rule are lifted and what fits is sent, or a probe.
     - ``tcp_control`` unit test ``persist_760_window`` cases (pass)
   * - S2
     - Payload queued for a closed connection was sent on the next flow in its
       slot. The install of the new flow used the descriptor channel and passed
       8 kB still waiting in the payload channel.
     - high
     - Every install gets a generation number, returned in its completion and
       carried by payload frames and queued transmit requests. A mismatch is
       dropped.
     - page protocol model (no error), generation checks in the ``seg_builder``,
       ``page_alloc`` and ``tcp_control`` unit tests (pass)
   * - S3
     - The host could not close one connection's receive window. A slow
       application either lost acknowledged bytes or stopped every connection of
       its port through the per-port credit.
     - medium
     - The host gives an absolute receive limit per connection at install and
       raises it as the application reads. The card advertises from it, drops
       payload beyond it and sends a window update when it opens.
     - ``tcp_control`` unit test on the receive limit and its window update (pass)
   * - S4
     - A retransmit read walked the chain from its head. In variant B with 2 MB
       outstanding a read walked about 1,024 pages, held the pipeline for 23 us
       and left too little time for allocation and release.
     - high
     - A read cursor per connection lets sequential reads resume, and long walks
       yield between hops with a recheck against the head.
     - ``page_alloc`` unit test S4: a read 1,024 pages past the cursor, with the
       other port's appends waiting at most 27 cycles (pass)
   * - S5
     - A reset of the mem domain stopped refresh. After an outage past the
       retention time a retransmission sent decayed bytes with a fresh checksum,
       and an SDRAM model that keeps its contents hid it.
     - high
     - The outage is timed from the oscillator domain. Past the retention limit
       every connection with stored bytes on that channel is closed and reported
       before any read is issued.
     - ``sdram_channel`` unit test with a 28.2 ms outage (pass). Decay of stored
       data is not simulated
   * - S6
     - A double error in a page entry destroyed the owner field that recovery used.
       The sweep by owner leaked the page, and a scrubber that read raw owner bits
       could close an innocent connection or free a page of a live chain.
     - high
     - A bad entry is identified by what refers to it (a read slot, a chain head
       or tail, a live entry's next field, the free-list head). That owner is
       closed and the page freed once no read holds it.
     - ``page_alloc`` unit tests on a double error in a middle page (pass). Two bad
       pages at once is a listed miss
