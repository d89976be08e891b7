Interface
=========

The card is seen through its pins and through the host link that runs over
twelve of them in each direction. The host installs connections, sends payload
and descriptors, reads and writes registers, and receives data, notices and
completions. On the other side are four RGMII PHYs and two SDR SDRAM channels.
Ball, bank and I/O standard of every pin are in the pin and bank plan, clocks
and resets in the clock and reset plan, and every body format, record and
register table in the specification. This document gives what a testbench sees
at each port and what happens wherever two requests meet.

Pins
----

==================  =====================================  ========  ===============================
Interface           Pins                                   Clock     Seen at the pins
==================  =====================================  ========  ===============================
Host link inbound   ``link_rx_clk_p``, ``link_rx_data_p``  lrx       12 LVDS lanes at 600 Mb/s,
                                                                     forwarded clock centred
Host link outbound  ``link_tx_clk_p``, ``link_tx_data_p``  ltx       12 LVDS lanes at 600 Mb/s,
                                                                     clock sent 90° late
RGMII, 4            ``rgmiiN_*``                           mem, rxN  gigabit frames only
SDRAM, 2            ``sdramN_*``                           mem       SDR SDRAM at 125 MHz, clock
                                                                     sent inverted
PHY management      ``phy_mdc``, ``phy_mdio``,             core      MDIO at 2.25 MHz, two buses
                    ``phy_reset_n``, ``phy_int_n``
Configuration       ``flash_cs_n``, ``flash_dq``,          core      flash idle, reload pulse
                    ``programn_out``
Board               ``osc_25m``, ``board_reset_n``         osc       25 MHz reference, reset
==================  =====================================  ========  ===============================

Host link lanes
~~~~~~~~~~~~~~~

Each direction carries one 48-bit word per 150 MHz word clock, four bits a lane,
in the bit order of the clock and reset plan. The link trains, frames, checks
and replays as the host-link note describes word for word, and the testbench's
host follows that note. Traffic flows only while ``link_up`` is high, that is
while both ends are in operation after the INIT or RESUME exchange. Lock loss,
retraining and the cold-reset exchange are visible only as pauses, replays and
the host-link counters.

RGMII
~~~~~

Each port sends frames as 7 bytes of ``0x55``, the SFD, the frame padded with
zero bytes to 60, the FCS and at least 12 idle byte times. ``TX_ER`` stays low,
except that a frame cut on the wire by a mem reset can end with one byte that
has ``TX_ER`` set, because the reset clears ``TX_CTL`` between the two halves
of a byte.
A 60-byte frame takes 84 byte times, so a port can send and receive 1.488
million frames a second.

Receive takes a frame that starts with the SFD after any preamble, none
included, and ends when ``RX_DV`` falls. The outcome of every frame is counted
in one MAC counter (good, drop, overflow, code, runt, oversize, FCS). A frame
with ``RX_ER``, a bad FCS, fewer than 64 bytes or more than 1,522 bytes with the
FCS never reaches the host or ``tcp_control``. The MAC is never
back-pressured. ``rx_up`` goes low after 356 ns without RXC and high again after
11.4 µs of steady clock. At 100 Mb/s the port reads up but decodes nothing, and
at 10 Mb/s it reads down.

SDRAM
~~~~~

Each channel drives two x16 256 Mb parts in parallel. After every mem reset it
holds COMMAND INHIBIT, then NOP for 200 µs with CKE low for the first 100 µs,
then PRECHARGE ALL, eight AUTO REFRESH and LOAD MODE REGISTER with ``0x030``
(burst length 1, sequential, CAS latency 3). Every READ and WRITE moves one
word. A word address is ``{row[12:0], bank[1:0], column[8:0]}``. One AUTO
REFRESH goes out every 3.904 µs, so every row is refreshed every 32 ms, and
never more than one interval late. ``DQM`` is low except on masked write bytes,
and the data output enable is high exactly in WRITE cycles. The part timings
that the controller keeps (tRCD, tRP, tRAS, tRC, tWR, tRFC, tMRD) are assumed
figures given in the SDRAM channel note.

PHY management and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``phy_mdc[0]`` and ``phy_mdio[0]`` serve PHYs 0 to 2 and bus 1 serves PHY 3.
``phy_reset_n`` is low after a core reset until the host clears the bit in
PHY_CONTROL. A core reset ends an MDIO frame in progress. ``phy_mdc`` stays
low and ``phy_mdio`` is not driven from the reset until the next command, and
from the first cycle after the reset MDIO_COMMAND and MDIO_STATUS read zero and
a command is accepted. ``flash_cs_n`` is held high and ``flash_dq`` is not driven in user
mode. ``programn_out`` is high (released) except for the 2.8 µs reload pulse.

Host link channels
------------------

Every VC is delivered in order and independently of the others. The card
grants inbound credits in units of 4 body bytes, and a frame costs
``ceil(length / 4)``.

===  ===========  ======================  ===============  ======================================
VC   Direction    Channel                 Credits          Order and pacing
===  ===========  ======================  ===============  ======================================
0-3  in           payload, port 0-3       512 (2 kB)       per port, stalls only its own port
4    in           descriptors             64 (256 bytes)   one descriptor at a time
5    in           register requests       16 (64 bytes)    one access at a time, in order
0-3  out          receive data, port 0-3  host grants 381  per port, in arrival order of the
                                          or more          frames on the port
4    out          notices                 host grants 3    one queue for every connection
                                          or more
5    out          completions             host grants 4    register and connection completions
                                          or more          in the order they arise
===  ===========  ======================  ===============  ======================================

What the host must do
~~~~~~~~~~~~~~~~~~~~~

- Install a tuple once. The table does not look for a second copy.
- Reuse a slot only after its ``CPL_CLOSE``. An install into an active slot is
  answered ``ST_BUSY``, and one into a closing slot resolves as under Where
  requests meet. An install into a slot whose chain record on the port's
  channel waits for a reclaim after a double error is answered ``ST_BUSY``, and
  an install after that reclaim is taken.
- Keep the quotas of the connections on one channel within 16,384 pages, or the
  install is refused with ``ST_QUOTA``.
- Send payload for a connection at the next byte the card expects, in frames of
  at most one MSS, with the generation of the last ``CPL_INSTALL``, and only as
  far as the latest notice allows under the send rule of the specification
  (Send window and storage). Set ``last`` on the frame that empties the host's
  queue for that connection.
  A frame out of sequence or past the quota closes the connection with
  ``ST_HOST_ERROR``, and a stale frame is dropped and counted in STALE_DROPS.
- Raise the receive limit of a connection only forwards, and keep it within
  2^31 of ``rcv_nxt``.
- Grant enough credits on the outbound VCs for the largest frame of each.
- After a ``refresh_lost`` outage, write 1 to CONTROL of that SDRAM channel once
  the ``CPL_CONN_ERROR`` completions with ``ST_MEM_LOST`` have arrived.

What the card guarantees
~~~~~~~~~~~~~~~~~~~~~~~~

- Every descriptor gets exactly one completion with its tag. A card-initiated
  close gives ``CPL_CONN_ERROR`` and then ``CPL_CLOSE``, both with tag 0.
- After a ``CPL_INSTALL`` with ``ST_OK`` the card sends one ``NOTICE_ACK``
  with ``snd_una`` equal to ``snd_seq`` and the limit of the send rule. It
  travels on the notice VC and may arrive before the completion. The host sends
  no payload for the connection before it.
- ``snd_una`` in the notices of one connection never goes back, and a limit,
  apart from the persist lift, never passes
  ``head_base + quota * page_size``.
- Receive data of a connection arrives in sequence, never beyond the receive
  limit, with ``fin`` set on the frame whose data the peer's FIN follows.
- Raw receive frames of a port arrive in the order the port received them.
- Every register request gets exactly one completion, ``ST_REG_TIMEOUT`` after
  1,024 core cycles at the latest.

A cold reset of the link ends these guarantees for the requests and frames
that it cuts.

Registers
---------

The register map and every block's table are in the specification. A slave
answers within 64 core cycles and most answer in the next cycle. The host link
master runs one access at a time, so two register requests never meet on the
bus. Counters wrap at 32 bits and start at zero after the reset named in the
table. A register answers from the first cycle after a core reset, and a
counter then reads zero. The master drops an access that a core reset cuts and
ignores a late answer to it.

Resets
------

The clock and reset plan gives what the reset of each domain alone clears and
what the other domains see. At the host link, a core reset or ``rst_link`` is a
cold reset. The link re-initialises with new session numbers and every frame
still in a crossing buffer is lost. The card's session number steps by one at
either reset, and only once at a reset that asserts both together, such as the
board reset. It is cleared only by configuration, so the host knows from the
card's first INIT that the card's link layer started again. A core reset leaves
the lanes trained, while ``rst_link`` retrains them. A core reset also ends every connection, so
the host must install them again. After it, the allocators take 16,384 core
cycles (182 µs) and ``conn_table`` up to 8,192 to clear their tables, and no
install completes before they have finished. A mem reset loses no stored byte,
a reset of ``rxN`` loses only frames on that port's receive side, and an osc
reset makes the inbound lanes retrain while the link layer keeps its state.

Where requests meet
-------------------

The allocator runs one operation at a time, ``tcp_control`` one event at a
time, the SDRAM channel one command queue and ``conn_table`` a fixed
four-cycle schedule. Every meeting below therefore resolves into one order, and
the table gives the outcome of each order. "Either" means the order is free and
both outcomes are correct.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Requests
     - Outcome
     - Order
   * - ACK release and a retransmit read of the same page
     - If the read is registered first, the release makes the page ``HELD``,
       the read returns the stored bytes and the page goes ``FREE`` at its read
       done. If the release comes first and the read starts below the new head,
       the read is refused with ``ALLOC_BELOW_HEAD`` and ends in ``tx_done`` with
       ``ok`` clear and no frame. A read that walks rechecks the head on every
       pass.
     - either
   * - Writes of the two ports of one SDRAM channel
     - Both enter one queue, a write at its last data word, and run strictly in
       queue order. Two that enter in one cycle are taken round robin. A read
       sees every write that entered before it. A page freed and given to the
       other port is written later, so the later write wins.
     - either
   * - Close and a read in flight for the same connection
     - The pages under the read go ``HELD`` and are freed at its read done. The
       reclaim, and with it ``CPL_CLOSE``, waits for the last read. The builder
       checks the generation when it takes the request, so a segment whose read
       was registered before the close can still be sent.
     - either
   * - Install into a slot that is being reclaimed
     - The connection manager takes no descriptor while it runs a close, so the
       install waits and completes normally after ``CPL_CLOSE``. It gets
       ``ST_BUSY`` only when it meets a card-initiated close that transport
       control has marked and the manager has not yet taken.
     - either
   * - Register access and an audit sweep
     - FREE, CHAINED and HELD add up to 16,384 whenever they are read. The audit
       registers hold the last finished audit. A state change behind the sweep
       pointer moves the tally with it, so the audit balances under traffic.
       INJECT is applied by a pipeline pass and the sweep sees the word as it
       then stands.
     - either
   * - Payload of a closed connection arriving after a new install in its slot
     - The frame carries the old generation, so the builder drops it without a
       store event and counts it in STALE_DROPS. An append or read of the old
       flow that passed the builder's check before the install is refused by the
       allocator with ``ALLOC_CLOSED``, because the chain record holds the new
       generation.
     - fixed
   * - Store event and a retransmission of the same connection
     - ``tcp_control`` takes them in event order. The store is answered by its
       own rules (``TX_NEW`` or ``TX_HOLD``), and the builder serves the port's
       requests in queue order, where a held frame never blocks a
       retransmission. A read of stored bytes always queues behind their write,
       because the store event leaves only after the write has entered the
       SDRAM queue.
     - either
   * - Receive-limit raise and a segment beyond the old limit
     - Both are events of one record. If the segment is decided first, it is cut
       at the old limit and ACKed, and the peer sends the rest again. If the raise
       is first, the segment is delivered up to the new limit. A raise that lifts
       the room to one MSS or more sends a window update.
     - either
   * - Lookup and a remove of the same tuple
     - The slot is cleared before the record. A lookup that still hits gives an
       event for a slot that is already closing, and ``tcp_control`` drops it.
     - either
   * - Lookup and an install of the same tuple
     - The record is written before the slot, so a lookup never finds a slot
       without its record. A segment that arrives before the slot is written goes
       to the host raw, and one that hits before ``tcp_control`` has written the
       first TCP record finds the slot not active and is dropped.
     - either
   * - Host close and a card-initiated close of the same connection
     - The manager takes the card close first. The host close then finds the slot
       closing and completes with ``ST_STALE_GEN``, and the host gets
       ``CPL_CONN_ERROR`` and ``CPL_CLOSE`` with tag 0.
     - fixed
   * - ACK release and the notice of the same ACK
     - The notice is sent only after the allocator has taken the release, so a
       host that sends into the freed room at once is never refused for quota.
     - fixed
   * - Release and a reclaim of the same connection
     - A release for a chain that is not open, or of another generation, is
       taken without effect.
     - either
   * - Append and a read done when no page is free
     - The append waits until a read done frees a ``HELD`` page. A read never
       needs a page.
     - fixed
   * - mem reset and SDRAM commands in flight
     - Writes not reported done are issued again after the power-up. A read
       already sent ends with ``error`` on its remaining words, and the builder
       reports ``retry`` so that ``tcp_control`` posts it again. Reads still
       queued run normally.
     - fixed
   * - Refresh outage and queued reads
     - No read is issued from the ``refresh_lost`` pulse on. At the CONTROL
       write every read already queued ends with ``error`` and no SDRAM access,
       and later reads run normally.
     - fixed
   * - A raw frame from the host and segments of the same port
     - The builder's sender takes segments in request order and alternates with
       raw frames when both wait. A raw frame does not step the identification
       counter.
     - either
   * - Notices, receive data and ``CPL_CLOSE`` of one connection
     - They travel on different VCs, and no order between the VCs is kept. A
       notice or receive frame of the old flow carries the old generation, so
       the host can tell it from one of a flow installed later.
     - either
   * - A double error and an operation in the allocator
     - The operation ends its pass without a write and waits while the repair
       register is busy. The owner found by the repair is closed, and no other
       chain is touched.
     - fixed

Open points
-----------

The unit notes leave these outcomes open or disagree on them, and a testbench
cannot check them yet.

- A write to AUDIT_CONTROL while an audit is pending or running.
- How the host finds the stored end of a connection, and which completions it
  missed, after a cold reset of the link emptied the crossing buffers.
- When the host may acknowledge a refresh outage. It cannot see when
  ``tcp_control`` has finished closing the connections of the channel.
- Whether the golden image can be told from the primary one through the
  registers.
- A raw receive frame of more than 1,514 bytes (a tagged maximum frame, which
  the MAC and the parser pass) is longer than the host link's largest receive
  body and is dropped by the host link.
- The persist lift lets a limit pass the peer's window edge by up to one MSS,
  which the testbench's host check does not allow.
- The clock plan lists a receive-clock watchdog in the oscillator domain and a
  station-address crossing, while the MAC note keeps both in the core domain.
  The clock plan also lacks the MAC's transmit-token FIFO and the SDRAM refresh
  toggle and refresh count crossings.
- The host-link note answers unknown offsets of its own block as zero, while the
  register map answers ``error`` for an address a slave does not decode.
