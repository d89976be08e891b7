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
