Specification
=============

The card terminates TCP over IPv4 on four gigabit ports for connections that the
host has set up and handed over. It stores every unacknowledged byte in SDRAM,
retransmits from there, processes the peer's ACKs and delivers in-order receive
data to the host. Frames for no offloaded connection pass to the host whole, and
the host can send raw frames. The host keeps connection setup and teardown.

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
SDRAM channel 0 serves ports 0 and 1 and channel 1 serves ports 2 and 3, so
port ``p`` uses channel ``p / 2``. Pins, clocks and resets, the interface and
the budgets have documents of their own.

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

Each unit has a note in ``doc/units`` with its pipeline, its rates and its own
decisions. This document gives what the units must agree on.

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

The units are spread over the whole device, so ``toe_core`` puts a register
stage on every channel between two units. No unit may depend on the latency of a
channel, only on the order of transfers within it.

==========================  ===================================  ==============================
Stage                       Channels                             Behaviour
==========================  ===================================  ==============================
``reg_hold``                events and requests: ``seg``,        one transfer at a time, both
                            ``store``, ``tx_req``, ``tx_done``,  handshakes from flops, at most
                            ``lookup``, ``info``, ``append``,    one transfer in two cycles
                            ``read``, ``read_done``,
                            ``mem_req``, ``chain_cmd``,
                            ``chain_rsp``, errors, ``desc``,
                            ``notice``, ``cpl``
``reg_slice``               ``mem_wdata``, ``mem_rdata``         skid stage, full rate, both
                                                                 handshakes from flops
``reg_forward``             ``payload``, ``recv``, MAC frames    full rate, ``ready`` passes
                                                                 through
``reg_pipe``                answers without a ready              one cycle later
==========================  ===================================  ==============================

``release`` has no stage. Transport control sends the notice that lets the host
reuse released pages once ``page_alloc`` has taken the release, so an earlier
handshake in a stage would let an append overtake its release.

The core reset reaches every unit through a registered copy of its own, one
cycle after ``rst_core``, so all units leave reset in the same cycle. Synthesis
keeps the copies apart with the ``keep`` attribute.

Host-link frame bodies
----------------------

The host link carries frames on virtual channels. This section gives the frame
bodies that the core units see. The wire format is summarised under Link frames
below and given in full in the host-link note.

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

Link frames
~~~~~~~~~~~

A link frame is a header word, ``ceil(length / 6)`` payload words of 48 bits and
a CRC word. Body byte 0 travels in bits 47:40 of the first payload word, and the
last word is padded with zero bytes. The header is a link word (marker
``8'hA5``, type, VC, 12-bit sequence number, 12-bit length, CRC-8 check) and the
CRC word carries CRC-32 over the header and payload words in bits 47:16. One
link frame carries exactly one body. The payload and receive channels of ports
0 to 3 are VCs 0 to 3, descriptors and notices are VC 4, and register requests
and completions are VC 5. Inbound bodies are 8 to 1,468 bytes and outbound
bodies 8 to 1,522 bytes. The host-link note gives the codes with a worked
example, the control words, credits and the training, replay and resume rules.

Frame header
~~~~~~~~~~~~

``frame_hdr_t`` opens every payload and receive body.

=====  ========  ==================================================================
Byte   Field     Meaning
=====  ========  ==================================================================
0-1    conn      connection number, ``16'hFFFF`` for a raw frame
2      gen       generation of the connection, 0 for a raw frame
3      flags     bit 2 ``fin`` (receive only, the peer's FIN follows the data), bit 1
                 ``raw``, bit 0 ``last`` (payload only, the host queue is empty),
                 bits 7:3 zero
4-7    seq       sequence number of the first data byte, 0 for a raw frame
=====  ========  ==================================================================

A receive body carries at most 1,514 Ethernet bytes after its header.

Descriptors
~~~~~~~~~~~

``desc_t`` is 44 bytes. An install uses every field but ``gen``. A close uses
``conn`` and ``gen``, and a receive-limit descriptor uses ``conn``, ``gen`` and
``rcv_limit``. Unused fields should be zero. A descriptor frame of another
length is dropped by the host link.

=====  ===========  ===============================================================
Byte   Field        Meaning
=====  ===========  ===============================================================
0      op           ``OP_INSTALL`` (1), ``OP_CLOSE`` (2), ``OP_RCV_LIMIT`` (3)
1      tag          returned in the completion
2-3    conn         connection slot
4      gen          generation, close and receive limit only
5      port         port 0 to 3
6      wscale       bits 7:4 ``snd_wscale`` (shift of the peer's window), bits 3:0
                    ``rcv_wscale`` (shift of the advertised window), each at most 14
7-8    mss          64 to 1,460
9-10   quota        pages, partial head and tail pages included, 3 to 16,384
11-14  local_ip     card address of the connection
15-18  remote_ip    peer address
19-20  local_port
21-22  remote_port
23-28  remote_mac   next hop
29-32  snd_seq      ``snd_una`` and ``snd_nxt`` at install
33-36  rcv_seq      ``rcv_nxt`` at install
37-38  peer_window  unscaled, from the peer's last segment
39-42  rcv_limit    absolute receive limit, at or above ``rcv_seq``
43     reserved
=====  ===========  ===============================================================

Notices
~~~~~~~

``notice_t`` is 12 bytes: ``conn`` (bytes 0-1), ``gen`` (2), ``kind`` (3),
``snd_una`` (4-7) and ``send_limit`` (8-11). ``NOTICE_ACK`` (1) is sent when
``snd_una`` or the send limit moves. ``NOTICE_WINDOW`` (2) is defined but not
sent, because the host sees ``rcv_nxt`` in its receive frames.

Completions
~~~~~~~~~~~

``cpl_t`` is 16 bytes: ``op`` (byte 0), ``tag`` (1), ``status`` (2), ``gen`` (3),
``conn`` (4-5), two reserved bytes, ``data0`` (8-11) and ``data1`` (12-15). The
register completions and those of ``tcp_control`` share the channel in the order
they arise.

=========================  =========================  ==================================================
Op                         Status                     Cause and data
=========================  =========================  ==================================================
``CPL_INSTALL`` (0x01)     ``ST_OK`` (0x00)           installed, ``gen`` is the new generation
``CPL_INSTALL`` (0x01)     ``ST_BAD_ARG`` (0x04)      an argument out of range (``conn``, port, MSS,
                                                      window scales, quota, ``rcv_limit`` below
                                                      ``rcv_seq``)
``CPL_INSTALL`` (0x01)     ``ST_BUSY`` (0x03)         slot active, closing or unreadable, or its chain
                                                      record on the channel waits for a reclaim after a
                                                      double error
``CPL_INSTALL`` (0x01)     ``ST_NO_SLOT`` (0x01)      no slot for the tuple in the hash tables or the
                                                      stash
``CPL_INSTALL`` (0x01)     ``ST_QUOTA`` (0x02)        the channel's quota sum would pass 16,384 pages
``CPL_CLOSE`` (0x02)       ``ST_OK`` (0x00)           slot free again, ``data0`` ``snd_nxt`` and
                                                      ``data1`` ``rcv_nxt`` as they were at the close
``CPL_CLOSE`` (0x02)       ``ST_STALE_GEN`` (0x05)    slot not active with that generation, nothing
                                                      done
``CPL_CLOSE`` (0x02)       ``ST_BAD_ARG`` (0x04)      ``conn`` out of range
``CPL_RCV_LIMIT`` (0x03)   ``ST_OK`` (0x00)           limit set
``CPL_RCV_LIMIT`` (0x03)   ``ST_BAD_ARG`` (0x04)      limit below the current one, or ``conn`` out of
                                                      range
``CPL_RCV_LIMIT`` (0x03)   ``ST_STALE_GEN`` (0x05)    slot not active with that generation
``CPL_CONN_ERROR`` (0x20)  see below                  the card closed the connection on its own, tag
                                                      0, ``data0`` ``snd_nxt``, ``data1`` ``rcv_nxt``.
                                                      A ``CPL_CLOSE`` with tag 0 follows when the slot
                                                      is free
``CPL_REG_READ`` (0x10)    ``ST_OK`` (0x00)           ``data0`` holds the read data
``CPL_REG_WRITE`` (0x11)   ``ST_OK`` (0x00)           written, ``data0`` zero
both register ops          ``ST_BAD_ARG`` (0x04)      the slave answered with ``error``
both register ops          ``ST_REG_TIMEOUT`` (0x06)  no answer within 1,024 core cycles
=========================  =========================  ==================================================

The statuses of ``CPL_CONN_ERROR`` are ``ST_DOUBLE_ERR`` (0x10),
``ST_PEER_RESET`` (0x11), ``ST_RETRY_LIMIT`` (0x12), ``ST_MEM_LOST`` (0x13) and
``ST_HOST_ERROR`` (0x14).
A descriptor with an unknown opcode completes with its own opcode and
``ST_BAD_ARG``. A register request with an unknown op completes as
``CPL_REG_READ`` with ``ST_BAD_ARG``.

Register requests
~~~~~~~~~~~~~~~~~

A register request is 8 bytes: ``tag`` (byte 0), ``op`` (1, ``0x00`` read,
``0x01`` write), ``addr`` (2-3) and ``wdata`` (4-7, zero for a read). Its
completion has ``gen`` and ``conn`` zero. A register request frame of another
length is dropped by the host link.

Connection records
------------------

Every per-connection and per-page word in block RAM carries SECDED, and each
record has exactly one writer.

==================  ==================  =============  =================  ====================
Record              Width (data, code)  Words          Writer             Reader
==================  ==================  =============  =================  ====================
Hash bucket         100, 108            512 (A),       ``conn_table``     lookup, maintenance
                                        1,024 (B)      maintenance
Constants           166, 182 in two     1,024 (A),     ``conn_table``     lookup, builders
                    words of 115, 67    2,048 (B)      maintenance
TCP record          448, 504 in seven   1,024 (A),     ``tcp_control``    ``tcp_control``
                    words of 72         2,048 (B)      pipeline
Chain record        142, 151            1,024 (A),     ``page_alloc``     ``page_alloc``
                                        2,048 (B)      pipeline
Page entry          26, 32 (A),         16,384 a       ``page_alloc``     ``page_alloc``
                    27, 34 (B)          channel        pipeline
==================  ==================  =============  =================  ====================

- A hash bucket holds four slots, each a valid bit, an 11-bit connection number
  and a 13-bit tag. The tables have 2,048 (A) or 4,096 (B) slots, twice the
  connections, and four stash entries in registers take the overflow. A hit is
  confirmed against the stored tuple.
- The hashed tuple is ``tuple_t``, ``{port[1:0], local_ip, remote_ip,
  local_port, remote_port}``, 98 bits with ``remote_port[0]`` as bit 0. Both
  CRCs take it most significant bit first, start from zero and use no
  reflection and no final inversion. The first table is indexed by the low 8
  (A) or 9 (B) bits of the CRC-32 (polynomial ``0x04C11DB7``) and the second by
  those of the CRC-32C (``0x1EDC6F41``). Bit ``k`` of the tag is the XOR of
  tuple bits ``k``, ``k + 13``, ``k + 26`` and so on.
- The connection constants are ``conn_info_t`` (valid, generation, tuple, next
  hop and MSS). They are kept as two code words, the tuple half (valid,
  generation, tuple, 107 bits) and the next-hop half (remote MAC and MSS, 59
  bits), so that each decode fits one cycle. A double error in either half
  loses the record.
- The TCP record is ``record_t`` of ``rtl/tcp/tcp_pkg.sv``, listed field by field
  in the transport control note. The send pointers are kept as offsets from
  ``snd_una``. The state, generation and constants sit in the top word, so a
  double error in another word leaves the generation intact.
- The chain record is ``chain_t`` of ``rtl/alloc/alloc_pkg.sv`` (state,
  generation of the install, head page, head sequence, tail page, tail fill,
  page count, quota, cursor index and cursor page).
- The eight read slots of a channel are registers in ``page_alloc`` and carry
  no code.

Page entry
~~~~~~~~~~

=======  ========  ========  ============================================================
Field    A         B         Meaning
=======  ========  ========  ============================================================
next     13:0      13:0      next page of the chain or of the free list, the page's own
                             number for the last page, a ``HELD`` page and a free page
                             not yet linked
state    15:14     15:14     ``FREE`` (0), ``CHAINED`` (1), ``HELD`` (2)
owner    25:16     26:16     connection of a ``CHAINED`` or ``HELD`` page
check    31:26     33:27     SECDED check bits, overall parity on top
=======  ========  ========  ============================================================

SECDED codes
~~~~~~~~~~~~

Every code is the extended Hamming code of ``secded_enc`` and ``secded_dec``,
stored as ``{overall parity, check bits, data}``. The data bits fill the Hamming
positions that are not powers of two in order, bit 0 at position 3, and ``r``
check bits are used, the least with ``2^r >= d + r + 1`` for ``d`` data bits. A
single error is corrected and a double error is flagged.

============================  ====  ====  ====
Word                          Data  r     Code
============================  ====  ====  ====
Page entry, A                 26    5     32
Page entry, B                 27    6     34
Chain record                  142   8     151
TCP record word               64    7     72
Hash bucket                   100   7     108
Constants, tuple half         107   7     115
Constants, next-hop half      59    7     67
============================  ====  ====  ====

Register map
------------

The register bus is 32 bits wide with 16-bit byte addresses, run by the
``host_link`` master one access at a time. A slave answers each ``reg_valid``
pulse with one ``reg_rsp_valid`` pulse within 64 core cycles, and sets ``error``
for an address it does not decode. The decode in ``toe_core`` adds two register
stages on the way out, one that holds the decoded slave and one where every
slave has its own copy of the request, and two on the way back, where the
answers merge in groups of five. The master gives up after 1,024 cycles and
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

Each block decodes the low byte of the address. The host link answers ``0x6000``
to ``0x60FF`` itself. Any other address outside the blocks above, including an
unused port or channel number, is answered with ``error`` by the top level,
except ``0x6100`` to ``0x6FFF``, which no block answers, so an access there
completes with ``ST_REG_TIMEOUT``. Counters are 32 bits and wrap unless a width
is given. The tables below use R for read-only, W for write-only and RW for read
and write. Unless a table says otherwise, a write to a read-only register or an
undecoded offset is answered with ``error``.

Global
~~~~~~

======  ==========  ======  ==================================================================
Offset  Name        Access  Meaning
======  ==========  ======  ==================================================================
0x00    ID          R       ``0x544F4501``
0x04    VARIANT     R       bits 31:16 connections, bits 15:8 page shift (12 or 10), bits 7:0
                            variant (0 for A, 1 for B)
0x08    STATUS      R       bits 2:0 PLL lock (core, mem, link), bit 3 ``link_up``, bits
                            11:8 ``rx_up`` of ports 0 to 3
0x0C    SOFT_RESET  RW      a write with bits 7:0 not zero resets the domains whose bits are
                            set (0 osc, 1 core, 2 mem, 3 link, 4 to 7 rx0 to rx3), holding
                            the request for 32 core cycles. A read returns the request held
0x10    RELOAD      W       writing ``0xB00710AD`` drives PROGRAMN low for 255 core cycles
                            (2.8 µs). Other values are ignored, and a read returns 0
======  ==========  ======  ==================================================================

The global block answers in the next cycle. A write to ID, VARIANT or STATUS is
ignored without ``error``.

MAC
~~~

======  ===============  ======  ================================================
Offset  Name             Access  Meaning
======  ===============  ======  ================================================
0x00    STATION_LOW      RW      ``station_mac[31:0]``
0x04    STATION_HIGH     RW      ``station_mac[47:32]`` in bits 15:0, bits
                                 31:16 read zero and are ignored on a write
0x08    STATUS           R       bit 0 ``rx_up``
0x20    RX_FRAMES        R       good frames
0x24    RX_BYTES         R       bytes of good frames, FCS excluded
0x28    RX_DROPS         R       frames dropped whole (FIFO full at the first
                                 word, or a terminator still owed)
0x2C    RX_OVERFLOWS     R       frames cut because the FIFO filled
0x30    RX_CODE_ERRORS   R       frames with ``RX_ER``
0x34    RX_RUNTS         R       frames under 64 bytes with the FCS
0x38    RX_OVERSIZE      R       frames over 1,522 bytes with the FCS
0x3C    RX_FCS_ERRORS    R       frames with a bad FCS
0x40    TX_FRAMES        R       frames sent
0x44    TX_BYTES         R       bytes sent as given by the core, padding and FCS
                                 excluded
0x48    TX_DISCARDS      R       frames discarded for ``error``
======  ===============  ======  ================================================

The receive counters are cleared by ``rst_rx`` and the transmit counters by
``rst_mem``. The core reads copies that are at most 1.2 µs (receive) and 0.4 µs
(transmit) old.

Page allocator
~~~~~~~~~~~~~~

======  ===============  ======  =================================================
Offset  Name             Access  Meaning
======  ===============  ======  =================================================
0x00    FREE             R       pages ``FREE``
0x04    CHAINED          R       pages ``CHAINED``
0x08    HELD             R       pages ``HELD``
0x0C    QUOTA_SUM        R       quotas of installed and reclaiming connections
0x10    AUDIT_CONTROL    RW      write bit 0 set to request an audit. Read bit 0
                                 pending or running, bit 1 result valid, bit 2
                                 balanced
0x14    AUDIT_FREE       R       ``FREE`` entries counted by the last audit
0x18    AUDIT_CHAINED    R       ``CHAINED`` entries counted by the last audit
0x1C    AUDIT_HELD       R       ``HELD`` entries counted by the last audit
0x20    SINGLE_ERRORS    RW      corrected words read, cleared by any write
0x24    DOUBLE_ERRORS    RW      uncorrectable words read, cleared by any write
0x28    FREE_LINKED      R       pages on the free list
0x2C    STATUS           R       bit 0 rebuild pending or running, bit 1 referrer
                                 search open, bit 2 reclaim running, bit 3 repair
                                 register busy, bits 15:8 busy read slots
0x30    INJECT           W       flip bits 21:16 and 29:24 of the word at index
                                 13:0 of the page table, or of the chain records
                                 when bit 31 is set
======  ===============  ======  =================================================

FREE, CHAINED and HELD add up to 16,384 at every cycle. An audit balances when
its three tallies equal the three counters. An uncorrectable entry is counted in
no state, so an audit that meets one reports unbalanced. INJECT flips stored
bits without a new code, so equal bit numbers give a single error and different
ones a double error.

SDRAM channel
~~~~~~~~~~~~~

======  ===========  ======  ===================================================
Offset  Name         Access  Meaning
======  ===========  ======  ===================================================
0x00    STATE        R       bit 0 mem half ready, bit 1 mem domain in reset,
                             bit 2 reads held after an outage, bits 13:8
                             commands in the queue
0x04    CONTROL      W       write 1 to bit 0 to acknowledge an outage
0x08    READS        R       reads completed without error, since core reset
0x0C    WRITES       R       writes completed, since core reset
0x10    REFRESHES    R       refreshes issued, since mem reset
0x14    OUTAGES      R       outages past 28 ms, since osc reset
0x18    LONGEST_GAP  R       longest time without refresh in osc cycles (40 ns),
                             since osc reset
0x1C    RESETS       R       mem resets seen, since core reset
0x20    READ_ERRORS  R       reads completed with ``error``, since core reset
======  ===========  ======  ===================================================

RESETS counts a mem reset that is still asserted when the core reset ends, and
every later one. After a board reset it reads 1 when PLL_MEM locks no earlier
than PLL_CORE, as in simulation, where both lock together. It can read 0 when
PLL_MEM locks first.

Transport control
~~~~~~~~~~~~~~~~~

All registers are read-only counters that start at zero after a core reset.

======  =================  ======  ==================================================
Offset  Name               Access  Meaning
======  =================  ======  ==================================================
0x00    ACTIVE             R       connections installed and not yet freed
0x04    INSTALLS           R       successful installs
0x08    CLOSES             R       slots freed (``CPL_CLOSE ST_OK``)
0x0C    CONN_ERRORS        R       ``CPL_CONN_ERROR`` completions
0x10    REFUSED_NO_SLOT    R       installs refused with ``ST_NO_SLOT``
0x14    REFUSED_QUOTA      R       installs refused with ``ST_QUOTA``
0x18    REFUSED_BUSY       R       installs refused with ``ST_BUSY``
0x1C    REFUSED_BAD_ARG    R       installs refused with ``ST_BAD_ARG``
0x20    RETRANSMITS        R       ``TX_RETRANSMIT`` requests
0x24    FAST_RETRANSMITS   R       fast retransmits
0x28    RTO_EXPIRIES       R       RTO expiries
0x2C    PERSIST_PROBES     R       persist expiries
0x30    SECDED_SINGLE      R       record reads with a corrected error
0x34    SECDED_DOUBLE      R       record reads with an uncorrectable error
======  =================  ======  ==================================================

A transport control counter can lag its events by up to about 30 cycles.

Connection table
~~~~~~~~~~~~~~~~

Every register is read-only and a write is answered with ``error``.

======  ========  ======  ==========================================================
Offset  Name      Access  Meaning
======  ========  ======  ==========================================================
0x00    ENTRIES   R       slots and stash entries in use
0x04    STASH     R       stash entries in use, 0 to 4
0x08    REFUSED   R       installs refused for want of a slot
0x0C    SINGLE    R       single errors corrected and written back
0x10    DOUBLE    R       double errors, records and buckets
======  ========  ======  ==========================================================

Host link
~~~~~~~~~

Counters are cleared by a cold reset of the link. The host link answers its
other offsets with zero and ignores writes to them, without ``error``.

======  ===============  ======  ====================================================
Offset  Name             Access  Meaning
======  ===============  ======  ====================================================
0x00    STATUS           R       bit 0 ``link_up``, bit 1 receiver locked, bit 2
                                 transmitter in operation
0x04    FRAMES_IN        R       inbound frames accepted
0x08    FRAMES_OUT       R       outbound frames sent for the first time
0x0C    CRC_ERRORS       R       inbound frames with a bad CRC, and header errors
                                 as counted in the host-link note under Link words
0x10    NAKS             R       NAK requests of the receiver. Requests that
                                 meet before a NAK word leaves send one word,
                                 so NAKS can exceed the NAK words sent
0x14    REPLAYS          R       replays started by a NAK, a RESUME or the timer
0x18    LOCK_LOSSES      R       lock losses declared by the receiver
0x1C    RETRAINS         R       trainings started, the first included
0x20    DROPS            R       inbound frames dropped because their buffer was
                                 full
======  ===============  ======  ====================================================

The counters lag their events by up to 1 µs, so a read may or may not count
the request frame that carries it, or a completion sent just before.

Receive parser
~~~~~~~~~~~~~~

======  ===============  ======  ================================================
Offset  Name             Access  Meaning
======  ===============  ======  ================================================
0x00    OFFLOADED        R       segment events sent
0x04    RAW              R       raw frames sent to the host
0x08    CHECKSUM_DROPS   R       frames dropped for the MAC's ``error``, length
                                 or a bad IPv4 header or TCP checksum
0x0C    ROOM_DROPS       R       frames refused at admission, late frames, raw
                                 frames and segment payloads without delivery
                                 room
0x10    BYTES            R       data bytes written for the host, frame headers
                                 excluded
0x14    FILTERED         R       frames for another unicast address
======  ===============  ======  ================================================

A parser counter can lag its events by up to 12 cycles.

Segment builder
~~~~~~~~~~~~~~~

======  ====================  ======  ===========================================================
Offset  Name                  Access  Meaning
======  ====================  ======  ===========================================================
0x00    FRAMES_SENT           R       segments handed to the MAC, pure ACKs included
0x04    RETRANSMITS_SENT      R       ``TX_RETRANSMIT`` segments handed to the MAC
0x08    RAW_SENT              R       raw frames handed to the MAC
0x0C    STALE_DROPS           R       payload frames and requests dropped for an invalid
                                      connection or a stale generation
0x10    READ_REFUSED          R       reads refused by the allocator
0x14    SDRAM_ERRORS          R       reads dropped on an SDRAM error
0x18    BAD_INPUT             R       malformed payload frames and requests that break the
                                      transmit protocol
0x1C    STORE_REFUSED         R       appends refused by the allocator
======  ====================  ======  ===========================================================

A builder counter can lag its events by up to nine cycles.

PHY management
~~~~~~~~~~~~~~

======  =============  ======  ==========================================================
Offset  Name           Access  Meaning
======  =============  ======  ==========================================================
0x00    MDIO_COMMAND   RW      a write starts a frame. Bits 31:30 opcode (01 write, 10
                               read), bit 29 bus, 25:21 PHY address, 20:16 register, 15:0
                               write data. A write while busy or with another opcode is
                               answered with ``error``. A read returns the last command
0x04    MDIO_STATUS    R       bit 31 busy, bits 15:0 data of the last read frame
0x08    PHY_CONTROL    RW      bit N holds PHY N in reset, all four set after a core reset
0x0C    PHY_INTERRUPT  R       bit N set while ``phy_int_n[N]`` is low
======  =============  ======  ==========================================================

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
identification counter. A retransmission is rebuilt from the stored bytes,
across page edges, and both checksums are computed afresh.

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

The limit counts bytes that are stored but not yet sent, so the chain from the
head page never holds more than the quota. The quota is counted in pages, a
partly acknowledged head page and a partly filled tail page included. The only
exception to the formula is the persist lift under Transmit scheduling, which
allows one MSS beyond it.

The sum of the quotas of the connections installed on one channel never exceeds
16,384 pages. ``page_alloc`` refuses an install that would pass it, and a quota
stays in the sum until the reclaim of its connection has finished. A page held
by a read is outside every quota, so an append that finds the free list empty
waits until a read done frees a page. A read never needs a page, so this wait
cannot deadlock.

Every byte from ``snd_una`` to the stored end (``snd_end``) is in the chain. A
cumulative ACK frees only pages that lie wholly below it, and a page with a read
in flight goes ``HELD`` and is freed by the last read done. A retransmit read
checks the sequence against the head, walks the chain and registers the read in
one allocator operation, so no release can free a page between the walk and the
registration.

Sequence numbers are compared modulo 2^32 by the sign of their 32-bit
difference (``seq_lt`` in ``toe_pkg``), so any two compared numbers must lie
within 2^31 of each other. The send side spans at most one quota (64 MB) and the
advertised window at most ``65535 << 14`` bytes, so this holds for every
connection. Page cuts, limits and windows wrap with the sequence space.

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
builder takes it. When it starts below the head page the allocator answers
``ALLOC_BELOW_HEAD`` and the builder reports ``tx_done`` with ``ok`` clear.
Otherwise it is built from the head page and can repeat bytes below ``snd_una``. The builder checks ``gen`` of
every request and every payload frame against the connection constants and
drops a mismatch. Every request ends in exactly one ``tx_done``. A ``tx_done``
with ``retry`` set (an SDRAM error or no free read slot) makes ``tcp_control``
post the same bytes again, trimmed to ``snd_una``, unless the port's
transmit request queue holds more than 8 requests. The bytes then wait for a
retransmission by duplicate ACKs or the timer.

The send side keeps three pointers: ``snd_nxt`` (highest sent), ``rtx_nxt``
(next to send, below ``snd_nxt`` while retransmitting) and ``snd_end`` (end of
the stored bytes). The usable window is
``min(snd_wnd, cwnd) - (rtx_nxt - snd_una)``, where ``snd_wnd`` is the peer's
window shifted left by ``snd_wscale``.

Congestion control
~~~~~~~~~~~~~~~~~~

Congestion control follows RFC 5681 in bytes, with Reno fast recovery. The
peer window, ``cwnd`` and ``ssthresh`` saturate at 2^24 - 1 bytes, so a
connection has at most 16 MB in flight, which covers a round trip of 134 ms at
1 Gb/s.

- The initial window is 4 MSS for an MSS up to 1,095 bytes and 4,380 bytes
  above, and ``ssthresh`` starts at its maximum.
- In slow start ``cwnd`` grows by the bytes acknowledged, at most one MSS an
  ACK. In congestion avoidance it grows by one MSS each time the acknowledged
  bytes reach ``cwnd`` (byte counting as in RFC 3465).
- A duplicate ACK has ``ack`` equal to ``snd_una``, no payload, no FIN, an
  unchanged window and data outstanding.
- The third duplicate ACK sets ``ssthresh`` to half the outstanding data, at
  least 2 MSS, sets ``cwnd`` to ``ssthresh`` plus 3 MSS and retransmits one MSS
  from ``snd_una``. Each further duplicate ACK adds one MSS to ``cwnd``, and
  the next new ACK sets ``cwnd`` to ``ssthresh``. A third duplicate ACK that
  arrives while the port's transmit request queue holds more than 8 requests is
  not counted, and the next duplicate ACK starts the fast retransmit.
- An ACK beyond ``snd_nxt`` is answered with an ACK and the segment dropped. An
  ACK below ``snd_una`` is ignored.

Timers
~~~~~~

The timers count milliseconds of the core clock (90,000 cycles). A sweep visits
every record in at most 78 µs at the worst load, and a timer can start or stop up
to one sweep late.

- The RTO follows RFC 6298 with gains of 1/8 and 1/4 and a clock granularity of
  1 ms: ``RTO = SRTT + max(1 ms, 4 RTTVAR)``. It is 1 s before the first sample
  and at least 200 ms, which is below the RFC's recommended 1 s minimum. One
  segment is timed at a time from its first transmission, and a retransmission
  cancels the timing (Karn's rule).
- A new ACK restarts the RTO. Each expiry doubles the period (at most 15
  doublings and 60 s), goes back to ``snd_una`` with ``cwnd`` at one MSS and
  ``ssthresh`` at half the outstanding data, and retransmits one MSS. The eighth
  expiry without a new ACK closes the connection with ``ST_RETRY_LIMIT``.
- The persist timer runs whenever nothing is in flight, the usable window is
  below one MSS and bytes are stored or the host has more (``last`` not seen).
  It has the RTO's period and backoff and never counts as a retry.
- The delayed-ACK timer is 40 ms.

A peer window between zero and one MSS would hang a connection under the plain
rules, because nothing in flight means no RTO and a window above zero means no
zero-window probe. The persist timer covers it. On expiry:

- bytes stored beyond ``rtx_nxt`` that fit an open window are sent at once, even
  shorter than an MSS,
- with a zero window, one stored byte is sent beyond it as a probe, repeated
  with backoff until the window opens,
- with nothing stored, a ``TX_ACK`` with sequence ``snd_una - 1`` draws an ACK
  from the peer, and the next notice lifts the limit to
  ``min(rtx_nxt + MSS, head_base + quota * page_size)``. The segment that the host
  then sends is sent as soon as it is stored, cut to the window.

Notices
~~~~~~~

After a ``CPL_INSTALL`` with ``ST_OK`` the card sends one ``NOTICE_ACK`` with
``snd_una`` equal to ``snd_seq`` and the limit of Send window and storage, by
the first sweep of the new record. It travels on its own VC and may arrive
before the completion. The host sends no payload for the connection before it.

A new ACK queues the release of the acknowledged pages, and its
``NOTICE_ACK`` is sent only when the allocator has taken that release. Until
then the allocator still counts the acknowledged pages against the quota, and a
host that sent at once into the next page would be refused with
``ALLOC_QUOTA``. A notice carries ``snd_una`` and the limit of Send window and
storage. One is also sent for every window increase and every increase of
``cwnd`` during fast recovery, and while a release is still pending these wait
and go out as one notice with the newest values. A notice that finds its queue
full is owed and sent by the next sweep of the record, and the newest values
cover the missed ones because both fields are absolute.

Receive path
------------

The parser accepts Ethernet II frames addressed to ``station_mac`` or to a
broadcast or multicast address. An IPv4 frame with IHL 5, no fragmentation,
protocol 6, good header and TCP checksums and a lookup hit is a segment of an
offloaded connection. Every such segment, pure ACKs included, goes to
``tcp_control`` as one ``seg_event`` and gets one ``seg_verdict``. Frames with a
bad FCS or a bad checksum are dropped and counted. Every other frame goes to
the host as a raw receive frame. TCP options are skipped.

A segment is offloaded only when its option list can be walked. Payload is
delivered only when the delivery FIFO has room for it. Without room, the event
still carries the ACK, window and flags with ``len`` zero, so ACK processing
goes on while the host link is down, and the peer sends the bytes again.

``tcp_control`` decides each segment by its sequence number.

- In-order payload (``seq <= rcv_nxt < seq + len``) is delivered from ``rcv_nxt``.
  ``skip`` is ``rcv_nxt - seq``, so bytes already received are trimmed, and
  ``rcv_nxt`` advances.
- Payload beyond ``rcv_limit`` is cut at the limit and answered with an
  immediate ACK. A segment that starts at the limit is dropped.
- Out-of-order payload (``seq > rcv_nxt``) is dropped and answered with an
  immediate duplicate ACK. The card keeps no reassembly queue.
- A segment wholly below ``rcv_nxt`` is dropped and answered with an ACK.
- A FIN at ``rcv_nxt`` after all of the segment's payload sets ``fin`` in the
  verdict and in the receive frame header, takes one sequence number and is
  acknowledged at once.
- RST closes the connection with ``ST_PEER_RESET``. SYN is answered with an ACK.

Every second full-size in-order segment is acknowledged at once. Any other
delivery starts the delayed-ACK timer, and every transmit request carries the
current ACK and clears the delayed ACK. A transmit request carries the ACK and
window of the moment it was queued. An ACK due at once while the port's
transmit request queue holds more than 8 requests is sent instead by the next
sweep of the connection's record, as one ``TX_ACK`` with the values of that
moment.

The host gives an absolute receive limit at install and raises it with
``OP_RCV_LIMIT`` as its application reads. A limit that moves backwards is
refused. The advertised window is

    window = min(rcv_limit - rcv_nxt, 65535 << rcv_wscale) >> rcv_wscale

so the right edge never passes the limit and never moves back by more than the
scaling rounds off (less than ``1 << rcv_wscale`` bytes). When a raise lifts the
room from below one MSS to one MSS or more, a window update is sent at once.
One application that reads slowly closes only its own window.

Connections
-----------

The connection manager in ``tcp_control`` runs one descriptor or one
card-initiated close at a time, and a card-initiated close goes first.

An install checks its arguments, checks that the slot is free (neither active
nor closing), inserts the tuple into ``conn_table`` with a new generation (the
slot's last plus one, modulo 256), installs an empty chain in the channel's
allocator, which may refuse it for the quota sum, and writes the first TCP
record. ``CPL_INSTALL`` returns the status and the generation. A core reset
sets the last generation of every slot to 0, so the first install into a slot
gets 1. A refused install leaves the last generation of the slot unchanged.

A close by the host marks the slot closing, after which every event for it is
dropped. The tuple is removed and the chain reclaimed. When the allocator answers
the reclaim, every page of the connection is free and its last read has
completed, and only then is ``CPL_CLOSE`` sent. The slot can be installed again
after that completion and not before.

The host negotiates the MSS and window scaling with the peer during setup and
passes them in the install descriptor. The card shifts the window of every
segment from the peer left by ``snd_wscale`` and its own advertised window right
by ``rcv_wscale``, and it never changes either shift.

Generations keep a new flow in a slot apart from the old one. Every payload
frame, close and receive-limit descriptor, notice, receive frame, event and
transmit request names the generation, and so does every append, read and
release at the allocator, which keeps the generation of the install in the chain
record. The card drops a payload frame, event or request whose generation
differs from the slot's, the allocator answers a stale append or read with
``ALLOC_CLOSED`` and takes a stale release without effect, and a stale
descriptor is refused with ``ST_STALE_GEN``. Because a slot is reused only after
everything of the old flow has drained, an 8-bit generation that wraps is
enough.

Error handling
--------------

The reset of each clock domain alone, what it clears and what the other domains
see, is in the clock and reset plan. This section gives the error cases.

Memory errors
~~~~~~~~~~~~~

============================  ==========================  ==============================================
RAM                           Single error                Double error
============================  ==========================  ==============================================
Page entry                    corrected, counted,         the page is placed by what refers to it. Its
                              written back by the scrub   owner is closed with ``ST_DOUBLE_ERR`` and the
                              or the operation            page freed once no read holds it. A free page
                                                          restarts the free list and a rebuild
Chain record                  corrected, counted,         connection closed with ``ST_DOUBLE_ERR`` if
                              written back                it is active on that channel, record
                                                          ``BROKEN``, pages reclaimed by owner and the
                                                          quota sum rebuilt by the sweep. For a slot
                                                          not active on that channel nothing is
                                                          closed, and the record is reclaimed before
                                                          the next descriptor is taken
TCP record word               corrected and written back  connection closed with ``ST_DOUBLE_ERR``
                              by the event that read it   unless the top word reads free or closing,
                                                          and the event dropped
Hash bucket                   corrected, counted,         the bucket is rewritten empty, and every
                              written back by the         connection that had its slot there is closed
                              table's maintenance         with ``ST_DOUBLE_ERR`` and its record cleared
Connection constants          corrected, counted,         the record is rewritten not valid, the slots
                              written back                that point to it are cleared and the
                                                          connection is closed with ``ST_DOUBLE_ERR``
============================  ==========================  ==============================================

The scrub of ``page_alloc`` passes every page entry and chain record in about 2
ms at full load, ``conn_table`` scrubs its two RAMs whenever it is idle, and the
``tcp_control`` sweep rewrites every TCP record. No other record is touched by a
double error, and every page of a closed connection returns to the free list.
The frame buffers, FIFOs and SDRAM carry no code. The host link checks its
frames with CRC-32 and the Ethernet side with the FCS and both checksums, but
bytes that change in SDRAM are sent with a checksum computed over the changed
bytes.

Receive clock loss
~~~~~~~~~~~~~~~~~~

Each MAC watches its RXC from the core clock. After 356 ns without a clock edge
``rx_up`` goes low, the receive side is held in reset, its FIFO is flushed and a
frame in progress ends with ``error`` and is dropped by the parser. ``rx_up``
returns after 11.4 µs of steady clock. The transmit side of the port and the
other ports run on, and no page is involved on the receive side.

Host link lock loss and cold reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lock loss (no sync word for 1,024 words, 8 bad frames in a row, or a stopped
forwarded clock) resets only the physical layer. The sequence numbers, replay
buffer, credits and buffered frames are kept, both ends exchange RESUME words
and the traffic resumes with a replay. A cold reset (``rst_link`` or a core
reset) re-initialises the link layer through the INIT exchange with session
numbers, and every crossing buffer behind the link is emptied. While the link
is down the ports run on. ACKs, releases, timers and retransmissions continue,
receive payload that cannot be delivered is dropped and counted, and pure ACKs
are still processed.

SDRAM reset and refresh outage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core half of each channel owns the command queue and retires a command only
when the mem half reports it done. A reset of the mem domain alone therefore
loses nothing. Unfinished writes are issued again after the 200 µs power-up,
reads caught by the reset complete with ``error`` on their remaining words, and
the builder reports ``retry`` so that the retransmission is posted again.

The channel refreshes every row every 32 ms, twice the rate that the 64 ms
retention needs, so refresh may stop for up to 28 ms with a 4 ms margin. The
outage watch times the gaps from the oscillator. When a gap reaches 28 ms the
channel pulses ``refresh_lost``, issues no read from then on, and
``tcp_control`` closes with ``ST_MEM_LOST`` every connection on the channel's
two ports whose stored bytes are not all acknowledged. The host acknowledges
the outage by writing CONTROL, after which every read already queued completes
with ``error`` and without an SDRAM access. No byte stored before the outage is
returned as valid.

Close with reads in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~

A close of either kind leaves pages under a read ``HELD`` until the read
completes. The reclaim is answered, and the slot freed, only after the last read
of the connection is done, so a new flow in the slot can never own a page that
an old read still holds.

Boot and reload
~~~~~~~~~~~~~~~

The flash holds a golden image and a primary image in an ``ecppack`` multi-boot
layout. A failed primary load falls back to the golden image. Writing the
reload key to the global RELOAD register drives ``programn_out`` low, and the
device configures again from the flash, primary image first.
