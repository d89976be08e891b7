Top-level testbench
===================

The testbench runs ``toe_top`` in Verilator and drives only its pins, apart from
one case that flips stored bits of the connection table (see Cases). Around the
card sit a host with its own implementation of the host link, four RGMII PHYs
with a TCP peer behind each, and two SDR SDRAMs. The ECP5 primitives run on the
models in ``sim/ecp5``, so the PLLs, the gearing and the I/O registers are
simulated as they are built. The models are C++ behind DPI-C, and thin
SystemVerilog modules turn their bytes and words into pin activity with
picosecond timing. Every run checks itself and ends with one ``RESULT`` line.

==========================  ==========================  ===============================================
Part                        Files                       Job
==========================  ==========================  ===============================================
Top                         ``tb/tb_top.sv``            pins, oscillator, board reset, scenario control
Host lanes                  ``tb/host_lanes.sv``        600 Mb/s serializer, forwarded clock, sampling
                                                        of the outbound lanes
Host link                   ``tb/model/link.*``         training, framing, CRC, ACK and NAK, replay,
                                                        credits, resume and cold-reset exchange
Host driver                 ``tb/model/host.cpp``       registers, descriptors, payload, notices,
                                                        completions, receive data
PHY                         ``tb/phy_model.sv``         RGMII with internal delay both ways, drifting
                                                        receive clock
PHY management              ``tb/mdio_model.sv``        clause 22 registers of the PHYs on each bus
Peer                        ``tb/model/peer.cpp``       TCP peer of one port, frame and segment checks
Reference model             ``tb/model/reference.cpp``  feeds ``refmodel/`` and passes it every
                                                        transmitted frame and the page counters
SDRAM                       ``tb/sdram_model.sv``       SDR SDRAM with timing checks and decay
Scenario and final checks   ``tb/model/tb_main.cpp``    case files, events, audit, report
Runner                      ``tb/run_cases.py``         one line per case and the summary line
Four-state run              ``tb/xcheck_top.sv``        Icarus top of the unknown-value check
Block RAM model             ``tb/dp16kd_model.v``       DP16KD for the netlist run, which yosys
                                                        does not model
Block RAM check             ``tb/dp16kd_check.sv``      the model against the RTL RAM, random traffic
==========================  ==========================  ===============================================

Host
----

The host's link layer is written from the host-link section alone and shares
no code with the RTL. Its receiver finds the word boundary by rotating each
lane until it reads ``1100`` or ``1110`` and locks after 64 train or ready
words. It declares lock loss on 1,024 words without a sync word, on eight bad
frames in a row and when the card's forwarded clock stops for 96 word times.
The link layer keeps the next expected sequence number, a go-back-N replay
buffer of up to 64 frames, the 8,192-word replay timer, credits in both
directions and the session numbers of the cold-reset exchange. The codes are
checked against the examples of the host-link section (``make -C tb
selftest``), which also runs two host ends back to back through CRC errors, a
cut wire, lost ACKs and a cold reset. It also checks that the INIT of a cold
reset with the lanes kept trained leaves exactly one, two or three words after
the CRC word of the frame ahead of it, and that the far end counts that frame
as a CRC error and never delivers it when it is sent with a bad CRC.

The host link checks the card at every word:

- every outbound frame stays within the credits that the host granted in the
  current session, and none arrives on a VC before the host's CREDIT word of
  that session,
- the card sends at most 512 words between sync words while running,
- a cold host receives no ACK, NAK, CREDIT or frame before it has sent an INIT
  with ``seen`` set that echoes the card's session, and every card INIT with
  ``seen`` set echoes the host's current session,
- the card's session number steps by one at every new session, because only
  configuration clears it.

The driver runs one register access at a time. After power-up, and whenever
the card starts a new link session, it reads the identification and variant
words and requires ``MDIO_STATUS`` idle, because a reset ends any MDIO frame
and no frame runs until the host starts one. After a core reset this read comes
a few microseconds after the reset, well inside the 28.4 µs that a frame left
running would last. The driver then releases the PHYs through
``PHY_CONTROL``, writes and reads back the station addresses and waits for
``rx_up`` on all ports. It then installs the case's connections and sends
payload in frames of one MSS, the last one shorter with ``last`` set, only up
to the send limit of the latest notice. It raises each receive limit by a
quarter of the host buffer as data is read. Every notice is checked:

- ``snd_una`` never goes back and never passes the bytes sent,
- the limit never reaches past ``head_base + quota * page_size`` (review row R1),
- the limit never passes the highest window edge that the peer advertised.

Receive data must arrive in order, at the next expected sequence number,
within the receive limit and equal to the peer's stream byte for byte. Raw
frames must match what the peer sent, in order. A close must return ``snd_nxt``
and ``rcv_nxt`` equal to the bytes sent and received.

PHYs and peers
--------------

Each PHY drives RXC from its own clock, offset from 125 MHz by up to
±100 ppm, and changes the receive data 2 ns before each clock edge, as the
PHY's internal delay does. It samples the transmit pins 2 ns after each TXC
edge. A PHY held in reset by ``phy_reset_n``, or told to stop its clock, holds
RXC low and passes nothing. The framing layer checks the preamble, the SFD, the
FCS, a frame of at least 64 bytes and a gap of at least 12 byte times, and
it can send a frame once with ``RX_ER`` or a bad FCS before its good copy.
Each MDIO bus has a model of its PHYs' management registers, which holds the
identifier in registers 2 and 3 and keeps what is written to the others. The
smoke run reads an identifier and writes and reads back a register on the
other bus through the PHY management registers. MDC runs without a pause
through a frame, so the model takes a frame whose MDC stops for more than 1 µs
as stopped. A core reset ends the card's frame and holds the PHYs in reset, so
the model drops the frame and releases MDIO when a core reset was requested at
most 2 µs before the last MDC edge, or later. The margin covers the time that
the request takes to reach the card. Any other stopped frame is a model error.

The peer checks every segment of the card against the specification's
transmitted frame: addresses, EtherType, IPv4 version and length, the
identification that counts from 0 after a core reset, DF, TTL, protocol, both
checksums, data offset 5, flags ACK or ACK and PSH, urgent pointer 0 and zero
padding. The payload must equal the host's stream at its offset, lie within
bytes the host has sent and within the peer's advertised window, and be at
most one MSS. The ACK field never goes back and never passes what the peer
sent, and the card's window edge never passes the receive limit that the host
gave. A segment of a flow whose close has completed may reach the peer at most
27 µs later, which is one maximum frame waiting in the MAC and one on the
wire.

The peer keeps bytes that arrive beyond a hole, as a TCP receiver does, and
acknowledges every segment at once or after a delay. On request it duplicates
or reorders its ACKs, drops segments, caps its window down to zero and takes a
dropped segment late right after its third duplicate ACK. It sends its own
stream to the card within the card's window, goes back to the last ACK after
three duplicate ACKs or 200 µs without progress, and can send minimum frames
for no connection at line rate.

Every segment that the peer sends for an open flow must become one event of
the card, so the peer counts them, apart from the ACK with a bad option list,
and a case compares the count with OFFLOADED of the port. On request the peer
sends its full segments in pairs, ahead of any ACK that falls due in between,
so that its ACKs follow two full segments back to back. It also counts the
loaded bursts, in which two full segments and a pure ACK leave back to back
while the card holds at least ten segments of the port that the host has
handed over and the peer has not yet received. Two of those can wait in the
host link, and we allow five for the builder's buffers, the MAC and the wire,
so a loaded burst stands for at least three transmit requests of the port
queued in ``tcp_control``. The pins cannot show the queue itself.

The card's RTO is at least 200 ms and a run lasts a few milliseconds, so every
loss must be repaired by fast retransmit. The peer therefore drops a segment
only after twelve segments have arrived and when four more can follow. When
bytes that the host has handed over have not arrived for 100 µs, it sends
three duplicate ACKs, which also recovers frames that a reset flushed from the
MAC.

Reference model
---------------

The testbench links ``librefmodel.a``, which ``tb/Makefile`` builds into
``build/tb/refmodel`` before the simulation, and keeps one ``Checker`` of the
case's variant. It tells the checker what the host sends and what the card has
taken:

- the station address of each port at the start,
- every install that ``CPL_INSTALL`` answers with ``ST_OK``, and every close
  once its ``CPL_CLOSE`` has arrived, including the ``CPL_CLOSE`` with tag 0 of
  a connection the card failed,
- every payload frame and every raw frame as the host hands it to the link,
- the ``snd_una`` of every ``NOTICE_ACK``.

The card sends a notice only after the allocator has taken the release of the
acknowledged pages, so the notice is the point at which the checker may move
``snd_una`` and free its own pages. Reporting the peer's ACK as it leaves the
PHY instead would let the checker run ahead of the card.

Every frame that the PHY receives with a good preamble and FCS goes to the
checker after the peer has seen it, without preamble and FCS. The checker
compares raw frames with the host's, checks every header field of a segment,
the identification sequence of the port and both checksums, requires the
payload to lie between ``snd_una`` and the stored end and to equal the host's
bytes, and then rebuilds the whole frame from its own pages and compares it
byte by byte. Any failure it reports fails the run, apart from the cases below,
which are logged and counted as excused:

- A segment that lies below the checker's ``snd_una`` and whose read was
  registered while its first page was the head of its chain or later in it. The
  allocator keeps the page that holds ``snd_una`` until an ACK passes its end
  and holds every page of a registered read until the read is done, so a
  ``TX_RETRANSMIT`` request queued before an ACK can still be built later and
  repeat acknowledged bytes. The peer still checks its payload.
- A pure ACK that lies below the checker's ``snd_una`` within 27 µs of the
  notice that moved it. It carries the ``snd_nxt`` of the time it was built and
  may wait in the MAC behind one maximum frame, which is the same bound the
  peer allows after a close. It has no read to match.
- An identification gap that the peer allowed after a mem reset flushed frames.
- Any failure while frames cut by a reset are expected.

The reads are taken from both instances of ``page_alloc`` and the segments from
the request engine of every ``seg_builder``, through the hierarchy, on the core
clock. A read is registered in the cycle in which ``read_valid``, ``read_ready``
and ``read_rsp_valid`` of its side are set and ``read_rsp`` has the status
``ALLOC_OK``. A segment is recorded when its job goes to the sender with a frame.

=========================================  ==========================================
Event                                      Recorded
=========================================  ==========================================
read registered                            port, slot, generation and start of
                                           ``read_req``, with the head of that moment
segment to the sender (``TX_ACK`` left     port and identification, with the last
out)                                       read of the port for ``TX_STORED`` and
                                           ``TX_RETRANSMIT`` when slot, generation and
                                           start agree, or a mark of the host frame
                                           for ``TX_NEW``
``record_install``                         head at ``chain_cmd.seq``
``record_drop`` without ``entry_bad_q``    head one page further (release or reclaim)
``record_lost`` or ``record_finish``       no head
=========================================  ==========================================

The head is counted by the testbench from these events rather than read from
the chain record. A builder has one read in flight, from the read request to the
job, so the last read of the port belongs to the segment handed over. A segment
with payload is matched by its port and identification, and its slot,
generation and start must agree with the record, whether or not the checker
refuses it. The order of reads is not enough, because a ``TX_NEW`` that
waited in a long request queue can leave after a retransmission of the same
bytes has registered its read. A segment below ``snd_una`` is refused when no
read matches, when it was sent from its host frame, when the chain was unknown
at the registration, or when its start was below the head at the registration.
The netlist has no such hierarchy, so the netlist run falls
back to the 27 µs bound and to the page that holds ``snd_una`` at departure for
every segment.

A flow is known to the checker by the testbench's own index rather than by its
slot, and its close is applied 27 µs after ``CPL_CLOSE``, because a slot can be
installed again while a segment of the old flow is still on its way to the pins.
If the checker refuses an install for the quota sum, the pending closes are
applied first and the install is tried again. After a core reset the checker's
identification counters restart and every flow lost in the reset is closed.

At every audit the card's ``FREE``, ``CHAINED`` and ``HELD`` counters must sum
to 16,384 pages by the checker's rule. At the final audit, when every
connection has closed and nothing is in flight, they must equal the checker's
own counters.

SDRAM
-----

Each SDRAM model holds 4 banks of 8,192 rows of 512 words and decodes a
command 500 ps after the rising edge of its clock, inside the hold time, so the
sample never races the I/O cell models. Read data is driven from tAC after the
edge before its CAS latency ends until tOH after the edge that ends it. The
model reads CAS latency and burst length from the mode register. It reports
an error on any of these:

- a command other than NOP, PRECHARGE, REFRESH or MODE REGISTER SET before the
  mode register is set, or within 100 µs of CKE rising,
- a mode register set without PRECHARGE ALL and two refreshes before it, or
  with a bank open,
- ACTIVE to an open bank or within tRP, tRC, tRRD or tRFC,
- READ or WRITE to a closed bank or within tRCD,
- PRECHARGE within tRAS or tWR, REFRESH with a bank open or within tRP or tRFC,
- more than nine refresh intervals of the part between refreshes, or more than
  two of the channel's own 3.904 µs intervals, unless a mem reset lies in the
  gap,
- a WRITE while read data is still driven.

With a retention time set by the case, a refresh gap longer than it inverts
every stored word, so a read after the outage returns wrong data. The model
counts every REFRESH since configuration, the power-up ones included, and
reports the count to the testbench, which can assert the board reset right
after a refresh that leaves the count odd or even.

The part figures are those of the SDRAM channel section, except tRRD, which
that section does not give.

=========  =========  ================
Figure     Value      Source
=========  =========  ================
tCK        8 ns       mem clock
tRCD       18 ns      part (assumed)
tRP        18 ns      part (assumed)
tRAS       42 ns      part (assumed)
tRC        60 ns      part (assumed)
tRRD       12 ns      part (assumed)
tWR        15 ns      part (assumed)
tRFC       66 ns      part (assumed)
tMRD       2 clocks   part (assumed)
tAC        5.4 ns     clock plan (assumed)
tOH        2.7 ns     clock plan (assumed)
tREFI      7.8125 µs  8,192 rows in 64 ms (assumed)
=========  =========  ================

End of a run
------------

A run passes when its traffic is complete (every byte of every stream
acknowledged, seen by the peer and delivered to the host, every raw frame
matched, every event done), every connection closes with the expected
``snd_nxt`` and ``rcv_nxt``, and then the page audit of each channel balances:

1. write 1 to ``AUDIT_CONTROL`` and read it until the result is valid,
2. read ``AUDIT_FREE``, ``AUDIT_CHAINED``, ``AUDIT_HELD``, ``FREE``, ``CHAINED``
   and ``HELD``,
3. require the balanced bit, both sums equal to 16,384, and all 16,384 pages
   free by audit and by counter.

It also fails on any model error, on a time limit in simulated time, and on a
case file line it does not understand.

Last, the host waits until its link has nothing queued or unacknowledged, and
then 2 µs more, because the link counters lag their events by up to 1 µs. It
reads the eight link counters, prints them and checks ``FRAMES_IN`` against
its own link layer. The card counts a frame when it accepts it and clears the
count only at a cold reset of its link (power-up, core, link or board reset),
which the host sees as a new session of the card. Since the last such session
the host counts:

- A, the frames that an ACK, NAK or RESUME released from its replay buffer,
- R, the frames that it dropped unacknowledged from that buffer when it
  re-initialised its own end (``link_test`` counterexamples and
  ``init_after_frame``).

Every acknowledged frame was accepted. A cold reset of the host's end does not
clear the card's counters, and a frame dropped there may have been accepted
before the INIT reached the card. The frame that carries the read may or may
not be counted yet. ``FRAMES_IN`` must therefore lie from A to A + R + 1.
The other counters are compared only where a case gives their values in a
register check, as the ``final`` lines of ``tb_smoke`` do for the receiver
counters.

Cases
-----

Each case is a text file ``tests/cases/tb_<name>.txt``. Event times count from
the end of the installs, and a line the testbench does not understand fails
the run.

=========================================  ==============================================
Line                                       Meaning
=========================================  ==============================================
``variant A``                              build the case runs on
``seed N``                                 seed of streams, tuples and the peers' choices
``limit_us T``                             simulated time after which the run fails
``host_ppm P``, ``phy_ppm PORT P``         clock offsets of the host and of each PHY
``conn N field value ...``                 one connection in slot N
``conns N COUNT field value ...``          COUNT connections from slot N, ports in turn
``at T event args``                        an event at T µs
``link_test NAME``                         one of the link model's counterexamples
``expect_card_errors N``                   connections the card must close on its own
``allow_card_errors N``                    connections the card may close on its own
``conns_one_bucket N COUNT ACCEPT ...``    tuples aimed at one bucket pair, the rest refused
``expect_failure TEXT``                    planted fault, the run passes if an error has TEXT
``plant NAME``                             the fault planted in a check
``rate_mbps R``                            least payload rate of each flow
``expect_all_flood 1``                     every minimum frame must reach the host
``sdram_retention_us T``                   decay of the SDRAM contents after a refresh gap
``expect_reloads N``                       PROGRAMN pulses the run must see
``final check args``                       a register check after the final audit
``host_credits R N C``                     outbound credits the host grants on the receive
                                           VCs, notices and completions
``peer_pairs PORT``                        the peer of PORT sends full segments in pairs
=========================================  ==============================================

The fields of a connection are ``port``, ``send`` and ``recv`` (bytes of each
stream), ``mss``, ``quota``, ``peer_buffer``, ``host_buffer``, ``snd_wscale``,
``rcv_wscale``, the peer's ``drop``, ``dupack`` and ``reorder`` probabilities,
``ackdelay_us``, ``late``, the expected install ``status``, ``round`` (flows
installed after a core or link reset), ``deferred`` and ``after_error``. The
events are ``link_crc``, ``link_bad_run``, ``link_header``, ``lose_acks``,
``link_clock_stop``, ``phy_clock_stop``, ``rx_error``, ``rx_fcs``,
``stall_vc``, ``stall_recv``, ``peer_window``, ``reset``, ``audit``,
``inject``, ``audit_bad``, ``expect_reg``, ``read_reg``, ``install``, ``close``,
``reinstall``, ``raw``, ``flood``, ``mdio_check``, ``board_reset`` and
``install_after_error``.

The register checks can be events or ``final`` lines. Every access waits for the
one before it, and a check fails on a wrong status as well as on a wrong value.

========================================  ====================================================
Check                                     Passes when
========================================  ====================================================
``expect_reg ADDR VALUE [MASK]``          the read is ``ST_OK`` and equals VALUE under MASK
``expect_reg_range ADDR LOW HIGH``        the read is ``ST_OK`` and lies from LOW to HIGH
``expect_access read|write ADDR DATA S``  the access completes with S (``ok``, ``error`` for
                                          ``ST_BAD_ARG`` or ``timeout``)
``write_reg ADDR DATA``                   the write is ``ST_OK``
``wait_reg ADDR VALUE US [MASK]``         the register reaches VALUE within US µs
``expect_offloaded PORT [N]``             OFFLOADED of PORT equals the segments of open flows
                                          that its peer sent, with at least N loaded bursts
``expect_refresh_gap CHAN``               LONGEST_GAP of channel CHAN is 96 to 198 osc cycles
========================================  ====================================================

The refresh gap bounds follow from the SDRAM channel section. One refresh
interval is 488 mem cycles (97.6 osc cycles), a refresh is never more than one
interval late, and the toggle takes up to two osc cycles more through its
synchronizer.

``board_reset CHAN odd|even`` asserts the board reset for 2 µs right after the
next REFRESH that leaves the count of channel CHAN odd or even, and the run then
goes on as after a core reset. ``install_after_error CONN CHAN US`` waits until
DOUBLE_ERRORS of the allocator of CHAN is not zero, then installs the deferred
connection CONN every 100 µs while the card answers ``ST_BUSY``. Any other
refusal, or ``ST_BUSY`` for longer than US µs from the first try, fails the run.

Four more events serve the directed cases. ``reload KEY`` writes RELOAD, and
the testbench times every PROGRAMN pulse once the link runs. A pulse must last
255 core cycles within one cycle, and the count must equal ``expect_reloads``.
``phy_interrupt PORT US`` drives ``phy_int_n`` of that PHY low. With the field
``options 1`` the peer sends every segment with 12 bytes of options, NOP, NOP
and timestamps or timestamps, NOP and EOL, and carries 12 bytes less payload so
that the frame stays within the MSS. ``bad_options CONN`` makes the peer send
one ACK whose option list ends in an option of length 1, which the host must
receive as a raw frame.

``table_flip bucket|record WORD BIT [BIT]`` inverts one or two bits of a word of
the connection table's bucket RAM or record RAM through the design hierarchy,
because the card has no INJECT register for this table. It is the only event
that reaches past the pins and exists only in the RTL builds. While a flip of
two bits is pending, raw frames of the connections it may close are taken
without a check, since they arrive between the clearing of the slot and
``CPL_CONN_ERROR``.

The host-link cases use the events below. Their figures are checked when the
run ends, and a figure that cannot be taken (too few frames) fails the run.

==========================================  ====================================================
Event                                       Effect
==========================================  ====================================================
``payload_queue N``                         the host keeps up to N payload frames of a port
                                            waiting in its link layer, 2 by default
``raw_burst PORT N``                        N raw frames of ``raw_length`` bytes to the port,
                                            queued at once, with no frames back
``raw_pattern PORT LENGTH BYTE``            one raw frame of LENGTH bytes filled with BYTE
                                            after its Ethernet header
``min_burst PORT N``                        the peer sends N minimum frames for no connection
                                            back to back, and the run closes only after they
                                            have arrived or 300 µs have passed
``link_bad_header KIND N [VC]``             the next new frame (on VC) leaves with a bad
                                            header on its first N copies, replays included
``descriptor_length LENGTH SLOT``           a descriptor frame of LENGTH bytes closing SLOT
                                            with generation 0
``tx_period LENGTH FIRST LAST BYTES``       on every port, frames FIRST to LAST of LENGTH bytes
                                            on the transmit pins come at most BYTES byte
                                            times apart on average
``host_rx_rate FIRST LAST MFPS``            minimum frames FIRST to LAST reach the host at
                                            MFPS Mframes/s or more
``link_expect COUNT LOW HIGH``              a count of the host's link layer lies from LOW
                                            to HIGH at the end
``init_after_frame PORT LENGTH OFFSET``     a raw frame of LENGTH bytes to PORT, then a cold
                                            reset of the host's link layer with the lanes
                                            kept trained, whose INIT leaves OFFSET words
                                            after the frame's CRC word. Once the new session
                                            runs, two raw frames of 1,200 to 1,460 bytes go
                                            to every port
==========================================  ====================================================

A header fault is ``check`` (check bit 0 inverted), ``vc`` (VC 6), ``zero``
(length 0) or ``long`` (length 1,469). The last three keep a right check. A
descriptor frame of 44 bytes must be answered, and any answer to a frame of
another length fails the run. Its tag is never used again, so a late answer
cannot be taken for another descriptor's.

The rounds of ``init_after_frame`` run one at a time, and each starts when the
host has nothing queued or unacknowledged. The words between the CRC word and
the INIT are idle words, with no sync or control word among them, and the INIT
has ``seen`` and ``reply`` clear. The card must start a session numbered one
above its last. The frame ahead of the INIT may reach its port whole or not at
all, but not after a frame of the new session, and the frames of the new
session must all reach their ports within 300 µs of the exchange. The event
needs a run without connections, because the cold reset drops what the host
link holds.

With the word ``bad`` after OFFSET the frame ahead of the INIT leaves with a
wrong CRC, as a ``link_crc`` frame does. The host has nothing unacknowledged
when a round starts, so the frame is the one at the card's expected number, and
it must never reach its port. The host reads CRC_ERRORS and NAKS before the
round and again once the frames of the new session have arrived. It sorts the
NAK words it receives into three groups: those that arrive before its INIT
leaves, those that arrive in its cold exchange, and those that follow the
card's INIT of the new session. A NAK word of the last group left the card
after its re-initialisation, although it can only belong to the old session,
because every frame of the new session is good. Pairs after ``bad`` give the
exact counts of the round.

==================  ==========================================================
Pair                Count of the round
==================  ==========================================================
``crc_errors N``    increase of CRC_ERRORS
``naks N``          increase of NAKS
``nak_words N``     NAK words received by the host
``stale_naks N``    NAK words received after the card's INIT of the new
                    session
==================  ==========================================================

A count that is not given is only logged.

The period is taken from the ends of the frames in byte times, counted from the
transmit clock of the PHY, so it needs no tolerance for clock offsets. Other
frames between the measured ones (pure ACKs in a run with receive traffic) keep
the wire busy, so their length, preamble, FCS and gap are taken out of the span.
The receive rate is the slope of a least-squares line through the arrival times
at the host, because the assembly of the outbound frames moves single arrivals
by up to a few frames while the slope over 600 frames moves far less.

========================================  ====================================================
Case                                      Covers
========================================  ====================================================
``tb_smoke``                              CI run: five flows on four ports, short frames,
                                          drops, duplicate and reordered ACKs, a link CRC
                                          error, a receive stall, a window cap, a bad FCS,
                                          a reset of ``rx2``, raw frames, clocks at ±100 ppm
``tb_variant_b``                          the same kind of run on variant B
``tb_r1_slow_acks``                       R1: slow and duplicated ACKs, repeated notices
``tb_r2_quota``                           R2: quota sum filled, one install refused
``tb_r3_ack_after_retransmit``            R3: cumulative ACK right after the duplicates
``tb_r4_install_all_a``, ``_b``           R4: every slot of each variant installed and closed
``tb_r4_one_bucket``                      R4: fourteen tuples aimed at one bucket pair
``tb_r7_lock_loss``                       R7: stopped forwarded clock, eight bad frames
``tb_r8_coalesced_acks``                  R8: coalesced link ACKs, CRC and header errors
``tb_r9_mem_reset``                       R9: mem reset with retransmit reads in flight
``tb_r11_audit_traffic``                  R11: audits of both channels under traffic
``tb_s2_reinstall``                       S2: close and reinstall with payload queued
``tb_s3_stalled_receiver``                S3: one stalled receiver among active ones
``tb_s6_double_error``                    S6 and R10: double error in a middle page, install
                                          on the same slot at once
``tb_reset_osc``, ``_core``, ``_link``    reset of each domain alone in mid-traffic
``tb_reset_core_mdio``                    core resets in the preamble and in the data bits of
                                          an MDIO read, then a command accepted at once after
                                          the setup and a whole read of the identifier
``tb_reset_rx``                           reset of each receive domain in turn under
                                          back-to-back frames
``tb_rx_clock_loss``                      RXC stopped mid-frame, frames with ``RX_ER`` and bad FCS
``tb_link_ack_at_cold_end``               counterexample link_ack_at_cold_end
``tb_link_resume_at_new_session``         counterexample link_resume_at_new_session
``tb_link_stale_init_answer``             counterexample link_stale_init_answer
``tb_link_stale_seen_after_cold_reset``   counterexample link_stale_seen_after_cold_reset
``tb_link_init_after_frame_a``            cold reset of the host link with its lanes kept
                                          trained, INIT one, two and three words after the
                                          CRC word of a 1,460-byte frame to port 1. That
                                          frame arrives whole or not at all, and the two
                                          raw frames a port of 1,200 to 1,460 bytes sent in
                                          each new session all reach their ports
``tb_link_init_after_frame_b``            the same on variant B
``tb_link_init_after_bad_frame_a``        the same with a bad frame at the card's expected
                                          number and the INIT 1 to 10, 12, 16, 22 to 24 and
                                          32 words after its CRC word, with exact CRC_ERRORS,
                                          NAKS and NAK words in every round
``tb_link_init_after_bad_frame_b``        the same on variant B
``tb_host_tx_rate_a``, ``_b``             one flow a port of 85 full segments, the host queues
                                          three payload frames a port: segments 21 to 85 every
                                          1,538 byte times and no NAK
``tb_host_tx_rate_duplex``                the same on variant A with 85 segments back from
                                          each peer
``tb_host_raw_rate``                      200 raw 60-byte frames a port, frames 21 to 200 every
                                          84 byte times and no NAK
``tb_host_min_frames``                    200 minimum frames a port back to back, all reach the
                                          host and frames 101 to 700 at 5.95 Mframes/s
``tb_host_descriptor_length``             descriptor frames of 40 to 48 bytes, only 44 bytes
                                          is executed
``tb_host_header_skip``                   a header check error before a body of 0xA5 words is
                                          one CRC error and one NAK, and the replay is taken
``tb_host_header_fields``                 headers with a bad VC or length and a right check,
                                          four and seven in a row, one CRC error each and no
                                          lock loss
``tb_page_stale_append``                  counterexamples page_stale_append, alloc_stale_append
``tb_page_notice_before_release``         counterexample page_notice_before_release
``tb_page_stale_read``                    counterexample page_stale_read
``tb_alloc_repair_overtaken``             counterexample alloc_repair_overtaken
``tb_alloc_audit_bad_entry``              counterexample alloc_audit_bad_entry
``tb_fault_*``                             planted faults that the checks must catch
``tb_register_map``                       every block's decode and read-only errors, undecoded
                                          addresses, the global words, and exact counters of
                                          MAC, link, parser, builder, SDRAM, transport and
                                          table after a run with known errors
``tb_register_timeout``                   ``0x6100`` to ``0x6FFF`` end in ``ST_REG_TIMEOUT``
``tb_reload``                             a wrong key is ignored, the key gives one PROGRAMN
                                          pulse of 255 core cycles
``tb_mdio_phy``                           MDIO command while busy and with a bad opcode,
                                          PHY_INTERRUPT, a PHY held in reset by PHY_CONTROL
``tb_alloc_single_error``                 single errors in a page entry and a chain record,
                                          counted once each and cleared by a write
``tb_conntab_errors``                     single and double errors in a bucket and in a
                                          connection record
``tb_tcp_options``                        peer segments with options, and one with an option
                                          list that cannot be walked
``tb_link_retrains``                      RETRAINS and LOCK_LOSSES across a lock loss
``tb_zero_window``                        windows closed to zero and below one MSS, then
                                          reopened, with no persist or RTO expiry
``tb_register_decode``                    errors for the addresses of every block's range that
                                          it does not decode, reads and writes, and no effect
                                          of the writes (RELOAD key, PHY_CONTROL)
``tb_alloc_idle_record_error``            double error in the chain record of a slot that is
                                          not installed, then installs of that slot answered
                                          ``ST_BUSY`` at most until the record is reclaimed
``tb_refresh_gap_board_reset``            board reset right after an odd refresh count,
                                          LONGEST_GAP of both channels afterwards
``tb_rx_admission_busy_tx``               four ports with least credits, full segments in
                                          pairs and ACKs behind them while port 0 has
                                          transmit requests queued and its peer drops a
                                          segment now and then, OFFLOADED of every port
``tb_tx_done_long_queue``                 the admission case with zero windows of 80 µs, so
                                          that segment events fill the transmit queue of
                                          port 0 while its builder waits for a completion
``tb_long_rate``, ``tb_long_min_frames``  release rates, not in CI
========================================  ====================================================

The mem reset case is also the reset case of the mem domain. The reset of a
receive domain is requested over the register bus, so its end is not tied to a
pin edge. The peers send back-to-back frames through it, which puts a frame on
the pins within a few cycles of the release.

Running
-------

==============================  ==================================================================
Command                         Runs
==============================  ==================================================================
``make -C tb smoke``            the CI run, ``tb_smoke`` and ``tb_reset_core_mdio`` side by
                                side on variant A, after building ``refmodel/``
``make -C tb cases``            every directed case, each on its own variant
``make -C tb long``             the release rate runs
``make -C tb coverage``         smoke and cases with line coverage, then the coverage of ``rtl/``
``make -C tb xcheck``           the four-state run in Icarus, on the design and on a copy with a
                                planted fault
``make -C tb netlist-smoke``    ``dp16kd-check``, then ``tb_smoke`` on the synthesized netlist
                                of variant A
``make -C tb dp16kd-check``     the DP16KD model against the RTL RAM
``make -C tb selftest``         the link codes and the back-to-back link run
``make -C tb trace``            one case (``CASE=...``) with an FST waveform in ``build/tb/runs``
==============================  ==================================================================

``smoke``, ``cases`` and ``long`` print one line per case and end with
``N passed, M failed``, and they exit non-zero when a case fails. ``coverage``
prints the same lines, then the coverage table, and fails when the coverage is
below its target. The builds go to ``build/tb/A``, ``build/tb/B``, their
coverage twins and ``build/tb/A-netlist``, and are kept between runs, so an
unchanged design is not compiled again. A case's log is
``build/tb/runs/<case>.log``, or in ``build/tb/runs-coverage`` and
``build/tb/runs-netlist`` for the coverage and netlist runs. Verilator runs with
``--x-assign unique`` and ``--x-initial unique`` and every run randomizes the
initial values.

Checks shown to fail
--------------------

Eight cases plant a fault in a check and pass only when the check reports it.

- ``tb_fault_host_byte`` makes the host expect one wrong byte of receive data.
- ``tb_fault_peer_byte`` makes the peer expect one wrong byte of the first
  segment.
- ``tb_fault_reference_byte`` changes one payload byte of the first segment
  before the reference model sees it and makes its TCP checksum good again, so
  only the comparison with the host's bytes can catch it.
- ``tb_fault_reference_read`` runs the traffic of ``tb_tx_done_long_queue``
  and moves the recorded head of the first matched retransmission below
  ``snd_una`` one page past its start, as if the read had been registered after
  the release of that page. The check must refuse the segment.
- ``tb_fault_audit`` reads the audit's free tally one too high.
- ``tb_fault_reference_pages`` hands the reference model one free page of the
  card's counters as chained at the final audit, so the sum still holds and
  only the comparison with the model's counters can catch it.
- ``tb_fault_sdram_trcd`` makes the SDRAM model ask for two cycles more than
  tRCD.
- ``tb_fault_reload`` expects no reload, so the one PROGRAMN pulse that its key
  gives must be reported.

The checks of the notices were also seen to fail on wrong limits (see Known
misses). The register checks fail in ``tb_register_timeout`` on the design
itself, failed in ``tb_link_retrains`` on an earlier state of the host link,
and an expectation of card replays after inbound CRC errors, which was wrong,
gave "register 0x6014 is 0, expected 1 to 100" while ``tb_register_map`` was
written. The DP16KD check was
run once by hand on a copy of the model that swaps the halves of a 36-bit read,
and all 19,996 compared cycles differed. The matching of segments to reads was
run once by hand on a copy of ``tb/tb_top.sv`` that leaves out the reads of
connection 21 registered between 760 µs and 770 µs, and
``tb_tx_done_long_queue`` then failed at 806.5 µs with "no registered read".
The match by identification was run by hand on two copies of
``tb/model/reference.cpp``. Without the read of connection 24 at offset 4,380
the case failed at 1,423.4 µs with "no registered read", and with that
retransmission recorded as sent from its host frame it failed at the same time
with "sent from its host frame". The order check of the host-link receiver's
staging pointers was run once by hand on a copy of ``rtl/link/link_rx.sv`` whose
re-initialisation sets the write pointer to the commit point even in the cycle
of a good verdict, and ``tb_link_init_after_frame_a`` stopped at 131.6 µs with
"staging pointers out of order (release 1828, commit 25, write 1828)". The
planted fault of the four-state run is part of ``make -C tb xcheck``.

The NAK counts of the bad-frame rounds were run by hand on a copy of ``rtl/``
whose bad verdict records its NAKS event even in the cycle of a
re-initialisation (``count_naks[0] <= 1'b1`` in ``link_rx``). On it
``tb_link_init_after_bad_frame_a`` stopped at 134.6 µs, in its second round,
on the check of ``link_rx`` that the late NAK step has ``nak_out`` set. With
``+verilator+error+limit+100000``, which lets the run go on past that check,
the round failed at 170.2 µs with "round 2 (INIT 2 words after the CRC word of
a bad frame): NAKS counted 1, expected 0". The host had also received one NAK
word, after the card's INIT of the new session, where none was expected, and
the run failed at 220.4 µs with ``naks_received`` at 1 against 14. On a copy
of the testbench whose host sends the frame of a bad-frame round with a right
CRC, the same case failed at 154.8 µs, in the round with the INIT two words
after the CRC word, with "port 1: the frame sent with a bad CRC before the INIT
was delivered", and ``selftest`` failed its bad-frame round.

The MDIO and link counter checks were run by hand on two copies of ``rtl/``
with one line changed each, and on two copies of the testbench:

- With the reset of ``busy`` left out of ``mdio_master``, ``tb_reset_core_mdio``
  failed at 101.3 µs, 5.3 µs after its first core reset, with "MDIO idle after
  reset: register 0x9004 is 0x80000000". On a copy without the setup check it
  failed at 113.0 µs when its command was answered with ``error``. ``tb_smoke``
  passes on this copy, because it has no core reset.
- With the pending counts of ``link_counters`` cleared in every cycle after the
  start-up clear, ``tb_smoke`` failed at 2,389.7 µs on its CRC_ERRORS line (0,
  expected 1), and on a copy of the case without its ``final`` lines on
  FRAMES_IN (693, expected 4,235 to 4,236).
- On a copy of the RTL whose MDIO frames end after bit 43, ``tb_mdio_phy``
  failed at 210.7 µs with "MDIO bus 0: frame stopped in HEADER without a core
  reset".
- On a copy of the testbench whose host link never reports idle, the wait before
  the link counters failed at 2,750.3 µs.

Four-state run
--------------

Icarus 13.0 does not read the RTL. ``iverilog -g2012 -s toe_top`` on the files
of ``rtl/``, packages first, and ``sim/ecp5`` stops with 33 syntax errors in ten
files, nearly all at assignment patterns with member names
(``'{page: ..., len: ...}``) and one at a bit-select of a function result, and
with 13 constructs it does not support yet (``inside``, packed array parameters
and an explicit ``automatic`` on a variable). Rather than rewrite the source for
one simulator, ``make -C tb xcheck`` takes the RTL of variant A through yosys
(``read_slang``, ``proc``), keeps it as RTLIL and writes it out as plain Verilog
processes and memories. The ECP5 cells stay instances and run on the models of
``sim/ecp5``. Yosys reads every asynchronous reset of the source as an
``$aldff`` cell, so the netlist resets as the source does. An unknown select of
a ``proc`` multiplexer gives an unknown result where the source would take its
``else`` branch, so the netlist tends to be more pessimistic than the source.

The run releases the board reset at 2 µs, sends train words on the inbound
lanes, runs the receive clocks and samples every output pin every 500 ps up to
80 µs. It fails when a control pin is unknown at or after 40 µs, by when every
domain has left reset, and it prints for each control pin when it was last
unknown. Data pins (RGMII data, SDRAM address, bank and DQ) are counted without
failing the run.

A second netlist shows that the check fails. In it the load value of the
``phy_hold`` register of ``mdio_master`` (PHY_CONTROL) is made unknown with
``connect -port``, as if the register had lost its reset. ``make -C tb xcheck``
fails unless the design passes and this copy fails with ``phy_reset_n`` named.

Netlist smoke
-------------

``make -C tb netlist-smoke`` synthesizes ``toe_top`` of variant A as the
project's synthesis does (``read_slang``, ``synth_ecp5 -nowidelut``) and
writes the result with ``write_verilog -noattr``. Verilator builds the
testbench around that netlist with ``NETLIST`` defined, which leaves out the
``VARIANT`` parameter of the instance and the connection-table flips. The cells
run on the models of the yosys install, read from ``yosys-config --datdir`` as
libraries at build time: ``ecp5/cells_sim.v`` for LUT4, CCU2C, TRELLIS_FF and
TRELLIS_DPR16X4, and ``simcells.v`` for the tristate drivers, which stay
``$_TBUF_`` gates until placement. The PLL, gearing and I/O register primitives
run on ``sim/ecp5`` as in the RTL runs.

==================  ======
Cell                Count
==================  ======
LUT4                42,519
TRELLIS_FF          46,366
CCU2C               3,447
TRELLIS_DPR16X4     1,143
DP16KD              180
``$_TBUF_``         66
==================  ======

The install declares DP16KD as an empty box, so the testbench brings its own
model in ``tb/dp16kd_model.v``. It knows the settings that yosys writes (widths
1, 2, 4, 9, 18 and 36, no output register, the three write modes, synchronous
and asynchronous output reset, chip select 0) and stops the run on any other.
A 36-bit word takes two 18-bit words, low half first, and the narrow widths
address the eight data bits of each 9-bit byte. This follows the way yosys
splits a wide port and has been checked against the RTL RAM, not against the
device. The netlist of variant A uses 64 blocks at width 1, 68 at width 18 and
48 at width 36. ``dp16kd-check`` runs first. It synthesizes six RAMs of the
shapes in ``tb/dp16kd_check.sv`` through the same flow and compares them with
the RTL RAM over 20,000 cycles of random traffic, which covers widths 1, 4, 9,
18 and 36 and a RAM two blocks wide.

The smoke case runs with a wall-clock limit of ten hours. A failed synthesis,
build or model check, a missing model file or a run without a ``RESULT`` line
fails the target.

Coverage
--------

``make -C tb coverage`` builds both variants with ``--coverage-line``, runs the
smoke and every directed case and merges the data with ``verilator_coverage``.
``tb/line_coverage.py`` reports the share of ``rtl/`` lines hit. The target is
90%.

Results
-------

Every target below ran at 248f57c, whose RTL is that of f14874f, except
``smoke``, which ran in CI on 05442d7 with the same RTL. ``selftest`` passes
(9 of 9).

==================  =====  ======  ======  ==================================================
Target              Cases  Passed  Failed  Note
==================  =====  ======  ======  ==================================================
``coverage``        66     62      4       the four listed allocator misses; 96.7% of
                                           the ``rtl/`` lines
``smoke``           2      2       0       87 frames checked by the reference model in
                                           ``tb_smoke``, none excused
``cases``           65     61      4       the four listed allocator misses; 6,146 frames
                                           checked by the reference model, 12 excused
``long``            2      2       0       949.3 to 949.4 Mb/s of payload a port in
                                           ``tb_long_rate`` (18.4 ms simulated, 9 min), 743 to
                                           745 minimum frames a port, all delivered, in
                                           ``tb_long_min_frames``
``xcheck``          2      2       0       the design passes with no unknown control
                                           sample from 40 µs, the planted copy fails;
                                           57,736 samples with an unknown data pin, the
                                           RGMII transmit data
==================  =====  ======  ======  ==================================================

Of the 12 excused segments in ``cases``, 8 are retransmissions below
``snd_una`` matched to their reads (four in ``tb_tx_done_long_queue``, two in
``tb_r3_ack_after_retransmit`` and one each in ``tb_rx_admission_busy_tx`` and
``tb_zero_window``) and four are identification gaps after a mem reset. No
pure ACK was excused. ``tb_fault_reference_read`` was refused at 677.0 µs with
"read registered at 648.3 µs when the chain head was 0xcc5ccd38".

The cases written for the defects mended in a14f4b1 failed on 8800fdf, each for
the reason given in its row of the case table, and pass now.
``tb_tx_done_long_queue`` stopped for good at 730.7 µs on a14f4b1, when port 0
waited for a completion that waited for queue room. Since 941a963 it runs to
the end, and with retransmissions matched to their reads it passes at
4,640.6 µs. Its segments below ``snd_una`` were all read from the page at the
head of their chain, some of them after the ACK that covered them (on 941a963,
connection 21 at offset 13,140 was read 19 µs after its ACK and sent 60 µs
after it).

Line coverage of ``rtl/`` from the smoke and the 62 directed cases:

==========  ======  ======  ========
Folder      Lines   Hit     Coverage
==========  ======  ======  ========
alloc       948     903     95.3%
common      111     111     100.0%
conntab     779     716     91.9%
io          127     127     100.0%
link        1,607   1,587   98.8%
mac         416     403     96.9%
rx          581     563     96.9%
sdram       498     482     96.8%
tcp         1,298   1,256   96.8%
top         81      81      100.0%
tx          508     498     98.0%
Total       6,954   6,727   96.7%
==========  ======  ======  ========

The 90% target is met. Of the lines still unhit, some sit in functions that
only run during elaboration (the CRC masks of ``conntab_pkg``,
``secded_flags`` and ``alloc_secded_dec``), which Verilator counts but never
executes. Most of the rest are error paths of the allocator and of
``tcp_control`` that need a persist or RTO expiry, a refresh outage or a
double error met in mid-operation.

In the four-state run no control pin was unknown from 40 µs to 80 µs. After
the board reset release at 2 µs the SDRAM command and address pins were
unknown until 2.35 µs and ``programn_out`` and the PHY management pins until
2.34 µs. The planted copy failed at the first checked sample with
"phy_reset_n is unknown". The host-link data pins were last unknown at 4.8 µs.
The run counts 80,001 samples with an unknown data pin, the RGMII transmit
data of all four ports, which a probe at 960473b found unknown from 51.13 µs to
the end. The start was not probed again at 4a77a3a. Probes of the
elaborated netlist trace this to reads of unwritten connection-table words
before the table runs, as the README's known issues describe.

On a tree with the testbench and RTL of 48a9f21 (RTL of 8abd68a), with the MDIO
setup check, the cut-frame rule of the MDIO model and the FRAMES_IN check,
``smoke`` passed both its cases and ``cases`` passed 59 of 63 with the same
four listed misses, each 0.5 to 1.1 µs later than in the table below because of
the added setup read. The directed cases checked 5,891 frames against the
reference model and excused 12, as at 4a77a3a. Of the 52 runs that reached the
FRAMES_IN check, 40 read A and 10 read A + 1. ``tb_link_init_after_frame_a``
and ``_b`` read A + 2 with R = 3, so the frame dropped at the INIT one word
after its CRC word was not counted. At 26e9f8c, with the same testbench,
``coverage``, ``long``, ``xcheck`` and ``netlist-smoke`` gave the figures of the
table above and of the paragraphs below again (coverage now over 64 cases, 60
passing, and ``tb_smoke`` on the netlist in 274 s).

``netlist-smoke`` ran from an empty netlist folder in about two hours beside
eight routing runs, most of it the Verilator build: ``dp16kd-check`` passed,
and ``tb_smoke`` passed on the netlist of variant A (2,393 µs simulated in
322 s, 87 frames checked by the reference model, none excused).

On the RTL of f14874f, with the bad-frame form of ``init_after_frame``,
``tb_link_init_after_bad_frame_a`` and ``_b`` pass (2,386.3 and 2,750.7 µs
simulated, 79 and 72 s), and ``tb_link_init_after_frame_a`` and ``_b`` pass
as before. ``selftest`` passes 9 of 9. Of the other cases only ``tb_smoke``,
``tb_r8_coalesced_acks``, ``tb_host_header_skip``, ``tb_link_retrains``,
``tb_link_stale_init_answer`` and ``tb_reset_link`` were run, and they pass.
The bad frame never reached port 1, and every frame of the sixteen new
sessions of each case reached its port. Both variants gave the counts below in
every round. The first column gives the words from the CRC word of the bad
frame to the INIT.

========  ==========  ====  =========  ==================================================
Words     CRC_ERRORS  NAKS  NAK words  NAK word at the host
========  ==========  ====  =========  ==================================================
1         0           0     0          none, the frame is dropped before its verdict
2         1           0     0          none, the INIT meets the verdict
3         1           1     1          after the card's INIT of the new session, naming
                                       that session's expected number 0
4 to 22   1           1     1          in the host's cold exchange, naming the bad frame
                                       (to 23 in variant B)
23 to 32  1           1     1          before the INIT leaves (from 24 in variant B)
========  ==========  ====  =========  ==================================================

The host clock runs without an offset in these cases, so every round meets the
same phase of ``lrx`` against ``ltx``. We also ran rounds of the same kind by
hand on variant A with ``host_ppm 100`` and ``-100`` (seeds 415 and 416, 216
rounds at 2 to 16 words, case files not kept), where that phase moves from
round to round. CRC_ERRORS, NAKS and the number of NAK words were those of the
table in every round. The NAK word followed the card's INIT of the new session
in every round at 3 words (22 of 22), in some rounds at 4 to 7 words (15 of 22,
19 of 38, 10 of 22 and 4 of 22), and in none from 8 words on (22 rounds each at
8 and 9 words, 6 each at 10, 11, 12, 14 and 16).

Known misses
------------

Each miss is a case that fails because the RTL does not do what its
section says. The time is simulated time from the board reset.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Case
     - Time
     - Failure
   * - ``tb_alloc_audit_bad_entry``
     - 2,373.4 µs
     - After a double error planted in page 0 of channel 0 the audit reports
       a balanced result with 16,384 free pages. Expected is an unbalanced
       result that counts 16,383 pages. An earlier state of the RTL reported
       all three tallies as 0.
   * - ``tb_alloc_repair_overtaken``
     - 597.7 µs
     - After a double error written through ``INJECT`` into a page of
       channel 0 at 196.8 µs, both SDRAM channels set their mode register
       again at 204.1 µs and no segment reaches either peer. Traffic stops
       with limits of 256 and 4,380 bytes given and nothing acknowledged, and
       no connection is closed. The same injection in variant B
       (``tb_s6_double_error``) closes its connection as expected.
   * - ``tb_alloc_audit_chain_entry``
     - 2,373.4 µs
     - The audit case with the double error planted at 436.2 µs, after the
       first payload was stored. The audit again reports a balanced result
       with 16,384 free pages. Connection 1 closes at 2,371.5 µs, before the
       audit ends, and the case does not check whether the audit reached page
       0 before the reclaim repaired it.
   * - ``tb_alloc_repair_chain_overtaken``
     - 2,625.0 µs
     - The repair case with the double error planted at 436.9 µs. No
       connection is closed, and after both connections have closed the audit
       counts 16,383 free pages against 16,384 by the counters. The case does
       not check whether page 0 was still in a chain at the injection.

The miss that stopped most cases before, no ``NOTICE_ACK`` after an install,
is gone in the RTL these results were taken on. Two notices of one connection
22 ns apart, the first with the limit of another connection, were seen in
earlier runs of ``tb_r3_ack_after_retransmit`` and five other cases. None of
the runs above showed it.

Not covered
-----------

- The reference model takes the ACK number and window of each segment from
  the frame, so these are bounded by the peer's checks only.
- An excused segment below ``snd_una`` is not compared with the model's
  pages. That no byte of it was read from SDRAM after its page was freed rests
  on the allocator's hold of the pages of a registered read, because the
  testbench matches reads by registration and does not follow the SDRAM
  commands of the builder.
- The persist timer's ``TX_ACK`` at ``snd_una - 1`` would fail the reference
  model's range check, but no run lasts the 200 ms it needs.
- Pages are compared with the model's counters only at the final audit, when
  nothing is in flight. Audits under traffic check the sum only.
- Review rows S1 and S5 need the persist timer (200 ms or more) and a refresh
  outage past 28 ms. Both are far beyond a run of a few milliseconds, and a
  soft reset request lasts 32 core cycles, so the pins cannot hold the mem
  domain in reset that long. The SDRAM model can decay its contents, but no
  case uses it.
- Review row S4 has no case of its own. Reads at the cursor happen in every run
  with retransmissions, but no run builds the variant B backlog of 1,024 pages.
- Review row R5 is shown only by ``tb_long_rate``, outside CI. Row R6 is a
  property of the RTL structure and row R12 of synthesis.
- Counterexamples page_held_exhausts_free and page_stale_release are not
  staged. The first needs all 16,384 pages of a channel filled (64 MB in
  variant A), the second a retransmission after an RTO of at least 200 ms.
  Several counterexamples ask for a request held inside the allocator, which
  the pins cannot do, so traffic on the channel's other port stands in.
- The first cycle after a reset is reached by keeping the interface busy
  across the release, not by timing a transfer to that cycle.
- The SDRAM model checks no setup or hold time and sees bus contention only as
  a WRITE during read data. RGMII at 10 and 100 Mb/s and the flash are not
  exercised. The reload output is timed, but the device reconfiguring from the
  flash is outside the simulation.
- The persist and RTO expiries are checked only for their absence within a run,
  and the refresh outage path of ``sdram_channel`` (``refresh_lost``, CONTROL)
  is not reached, for the reasons above.
- Connection-table errors are planted through the hierarchy, so the netlist run
  cannot repeat them. The scrub and lookup paths that meet a double error while
  a connection is being installed or removed are not staged.
- The bad-frame rounds of ``init_after_frame`` meet one phase of ``lrx``
  against ``ltx``. Whether the NAK of an INIT four to seven words after the CRC
  word leaves before or after the card's INIT of the new session depends on
  that phase (see Results), and the cases check only the phase of their own
  run.
- The four-state run covers the first 80 µs from the board reset with the link
  training and the PHYs idle. It is not repeated after a soft reset of one
  domain, and it runs on a yosys elaboration, not on the source.
