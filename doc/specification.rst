Specification
=============

The card terminates TCP over IPv4 on four gigabit ports for connections that the
host has set up and handed over. It stores every unacknowledged byte in SDRAM,
retransmits from there, processes the peer's ACKs and delivers in-order receive
data to the host. Frames for no offloaded connection pass to the host whole.

One source builds both variants. The top-level parameter ``VARIANT`` selects them.

=============================  ==========  ==========
Parameter                      A (0)       B (1)
=============================  ==========  ==========
Connections                    1,024       2,048
Connection number bits         10          11
Page size                      4 kB        1 kB
Pages per SDRAM channel        16,384      16,384
SDRAM used per channel         64 MB       16 MB
=============================  ==========  ==========

Shared types are in ``rtl/common/toe_pkg.sv``. Record and stream fields are
sized for variant B. In variant A the top bit of a connection number is zero.

Unit partition
--------------

===================  =====  =========================  ===============================================
Module               Count  Clock                      Owns
===================  =====  =========================  ===============================================
``host_link``        1      lrx, ltx, core             gearing, training, framing, replay, credits,
                                                       register-bus master, descriptor decode
``mac``              4      rxN, mem (transmit), core  RGMII side, preamble, FCS, padding, IFG,
                                                       frame FIFOs, counters, station address
``rx_parser``        4      core                       header parse, checksum checks, lookup, segment
                                                       events, delivery FIFO to the host
``seg_builder``      4      core                       payload storage, headers, checksums, first
                                                       transmissions, reads from SDRAM, pure ACKs
``conn_table``       1      core                       two-choice 4-tuple hash, stash, connection
                                                       constants (tuple, next-hop address, MSS,
                                                       generation)
``tcp_control``      1      core                       connection manager, TCP state record, ACK
                                                       path, timers, transmit scheduling, notices
``page_alloc``       2      core                       page table, free list, chain records, reads in
                                                       flight, audit, scrub
``sdram_channel``    2      mem, core                  command queue (core side), arbiter, SDR SDRAM
                                                       controller, refresh and its outage watch
===================  =====  =========================  ===============================================

The receive parser and the segment builder are datapaths. All per-connection
TCP state (``snd_una``, ``snd_nxt``, stored end, windows, ``cwnd``, ``ssthresh``,
duplicate ACKs, ``rcv_nxt``, receive limit, RTO, SRTT, RTTVAR, backoff and the
persist and delayed-ACK timers) sits in one record written by one pipeline in
``tcp_control``. The parser and the builder change it only through events, and
``tcp_control`` tells them what to do through verdicts and transmit requests.
The chain record (head page, head sequence, tail page, tail fill, read cursor) is
written only by its ``page_alloc``. The connection constants are written only by
``conn_table`` on commands from the connection manager.

Streams and handshakes
----------------------

Every channel between units is ``<name>_valid``, ``<name>_ready`` and the data.
A transfer happens on a clock edge with both high. A source keeps ``valid`` and
the data stable until the transfer. Channels without a ready (``*_rsp``,
``verdict``) are answers that the requester must take in the cycle they appear.
Answers return in request order for each requester.

Byte streams use ``word_t``. Byte 0 of a word is in ``data[31:24]``, ``empty``
counts the unused bytes of the last word, and ``error`` on the last word tells
the receiver to discard the frame.

A unit in reset holds every ``ready`` and ``valid`` that it drives low.

Host-link frame bodies
----------------------

The host link carries frames on virtual channels. This section gives the frame
bodies that the core units see. The wire format is in the host-link section.

==============  =========  =====================================================
Channel         Direction  Body
==============  =========  =====================================================
Payload 0 to 3  inbound    ``frame_hdr_t`` (8 bytes), then up to 1,460 data bytes
Descriptors     inbound    ``desc_t``, 44 bytes
Register        inbound    register request
Receive 0 to 3  outbound   ``frame_hdr_t`` (8 bytes), then data
Notices         outbound   ``notice_t``, 12 bytes
Completions     outbound   ``cpl_t``, 16 bytes
==============  =========  =====================================================

Fields go most significant first, in the order of the packed struct. The host
sends payload for a connection in frames of at most one MSS, with ``seq`` equal
to the next byte the card expects, and only up to the last send limit that the
card gave in a notice. It sets ``last`` on the frame that empties its queue for
that connection. A frame with a stale generation is dropped and counted. A frame
out of sequence or beyond the quota closes the connection with ``ST_HOST_ERROR``.

A raw frame has ``raw`` set and ``conn`` equal to ``16'hFFFF``. Its data is an
Ethernet frame without FCS. Receive frames for no offloaded connection come up
the same way.

Register map
------------

The register bus is 32 bits wide with 16-bit byte addresses, run by the
``host_link`` master one access at a time. A slave answers each ``reg_valid``
pulse with one ``reg_rsp_valid`` pulse within 64 core cycles, and sets ``error``
for an address it does not decode. The master gives up after 1,024 cycles and
completes with ``ST_REG_TIMEOUT``.

==========================  ====================
Base                        Block
==========================  ====================
``0x0000``                  global (top level)
``0x1000 + 0x100 * port``   ``mac``
``0x2000 + 0x100 * chan``   ``page_alloc``
``0x3000 + 0x100 * chan``   ``sdram_channel``
``0x4000``                  ``tcp_control``
``0x5000``                  ``conn_table``
``0x6000``                  ``host_link``
``0x7000 + 0x100 * port``   ``rx_parser``
``0x8000 + 0x100 * port``   ``seg_builder``
``0x9000``                  PHY management (MDIO)
==========================  ====================

Each unit documents its own registers below in a table of offset, name, access
and meaning.

Transmitted frames
------------------

Every segment that a builder sends has the same layout. The MAC adds preamble,
padding to 60 bytes and FCS. Padding is not counted in the IPv4 total length.

==================  =========================================================
Field               Value
==================  =========================================================
Ethernet dest       ``remote_mac`` of the connection
Ethernet source     ``station_mac`` of the port
EtherType           ``0x0800``
IPv4 version, IHL   4, 5 (no options)
DSCP, ECN           0
Total length        40 + payload bytes
Identification      16-bit counter of the port, starts at 0 after a core reset,
                    incremented after every IPv4 frame the builder sends
Flags, fragment     DF set (``0x4000``)
TTL                 64
Protocol            6
Header checksum     computed
Addresses           ``local_ip`` as source, ``remote_ip`` as destination
TCP ports           ``local_port`` as source, ``remote_port`` as destination
Sequence, ACK       ``seq`` and ``ack`` of the transmit request
Data offset         5 (no options)
Flags               ACK always, PSH when the request has ``psh``
Window              ``window`` of the transmit request, already scaled down
Checksum            computed over the pseudo-header, header and payload
Urgent pointer      0
==================  =========================================================

A raw frame from the host is sent unchanged and does not step the
identification counter.

Send window and storage
-----------------------

Pages of a connection are cut at fixed points of its sequence space. Page
boundaries lie where ``(seq - snd_seq) mod page_size`` is zero, ``snd_seq``
being the send sequence given at install. An append therefore fills the tail
page to its end before the next page is taken, and the head page base is
``snd_seq + ((snd_una - snd_seq) & ~(page_size - 1))``.

The send limit in a notice is an absolute sequence number.

    limit = min(snd_una + min(snd_wnd, cwnd), head_base + quota * page_size)

The host sends whole-MSS payload frames while ``seq + MSS <= limit``. A last
frame shorter than the MSS, which empties the host's queue, may go when
``seq + len <= limit``. A notice is sent whenever ``snd_una`` or the limit moves
forward, so a repeated notice grants nothing new.

The sum of the quotas of the connections installed on one channel never exceeds
16,384 pages. ``page_alloc`` refuses an install that would pass it.

Transmit scheduling
-------------------

``tcp_control`` answers every store event with exactly one ``TX_NEW`` or
``TX_HOLD`` for that frame, in the order of the events. ``TX_NEW`` sends the
frame from the builder's buffer. It is given only when the frame starts at
``snd_nxt`` and ends within the send window, and when the frame is a whole MSS,
or it has ``last`` set and nothing else is in flight (sender silly-window
avoidance). Otherwise the bytes stay stored and ``tcp_control`` later asks for
them with ``TX_STORED`` requests of whole MSS, or of the remainder under the same
rule. A failed store is answered with ``TX_HOLD``, which then means discard.

Retransmissions are ``TX_RETRANSMIT`` requests of at most one MSS starting at a
segment boundary at or above ``snd_una``. A request can be stale by the time the
builder takes it. The allocator then answers ``ALLOC_BELOW_HEAD`` and the
builder reports ``tx_done`` with ``ok`` clear. The builder checks ``gen`` of
every request and every payload frame against the connection constants and
drops a mismatch. Every request ends in exactly one ``tx_done``.

Receive path
------------

The parser accepts Ethernet II frames addressed to ``station_mac`` or to a
broadcast or multicast address. An IPv4 frame with IHL 5, no fragmentation,
protocol 6, good header and TCP checksums and a lookup hit is a segment of an
offloaded connection. Every such segment, pure ACKs included, goes to
``tcp_control`` as one ``seg_event`` and gets one ``seg_verdict``. Frames with a
bad FCS or a bad checksum are dropped and counted. Every other frame goes to
the host as a raw receive frame. TCP options are skipped.
