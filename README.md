# moleson-toe

FPGA image of a four-port gigabit TCP offload NIC on the LFE5U-85F, speed
grade 8, CABGA554. The card terminates TCP over IPv4 on four RGMII ports for
connections that the host hands over, keeps every unacknowledged byte in SDRAM
pages chained per connection, retransmits from there with a fresh checksum, and
talks to the host over a source-synchronous LVDS link. One SystemVerilog source
builds two variants.

| Variant | Connections | Page size | SDRAM used per channel |
|---|---|---|---|
| A (`VARIANT=A`) | 1,024 | 4 kB | 64 MB |
| B (`VARIANT=B`) | 2,048 | 1 kB | 16 MB |

The design is described in `doc/specification.rst`, the unit notes in
`doc/units/`, the host-visible behaviour in `doc/interface.rst` and the sizes
and rates in `doc/budgets.rst`. Pins are in `doc/pins.rst`, clocks, crossings
and resets in `doc/clocks.rst`, the plan review in `doc/design_review.rst`, the
Murphi models in `doc/models.rst`, and the testbenches in `doc/unit_tests.rst`
and `doc/testbench.rst`. Run records are in `runs/`.

## Test command

```
make ci
```

`.ci/run` installs the Debian packages it uses and calls `make -j3 ci`, which
runs the pin, flow and check-script tests, lint, the reference-model tests, the
unit testbenches, two top-level runs (`tb_smoke` and a core reset during MDIO
frames, `tb_reset_core_mdio`), synthesis and packing of both
variants with a utilisation check, and the planted faults of
`tests/faults.tsv`. A failing test passes CI only as a listed miss in
`tests/known_misses.txt`, which gives the reason for each. A listed miss that
passes again, or does not run, fails CI.

Other targets, run outside CI:

| Target | What it does |
|---|---|
| `make model` | the three Murphi models, one after another, five minutes each at most (Debian package `rumur`) |
| `make pnr VARIANT=A SEED=2` | place and route one variant and seed (seed 1 by default), bitstream, timing check |
| `make sim-cases` | every directed top-level case |
| `make -C tb long` | the long top-level rate runs |
| `make -C tb coverage` | smoke and every directed case with line coverage |
| `make -C tb xcheck` | four-state run after reset, with a planted failure |
| `make -C tb netlist-smoke` | the smoke case on the synthesized netlist of variant A (about an hour) |
| `make release` | every full-size run, from a clean checkout |

Results go to `build/`, which may be a link to a cache folder. Synthesis is
redone when the content of the RTL changes, not its dates.

## Status

The RTL is that of f14874f. After the first routing of variant A it took one
change for the defects found then (a14f4b1), one that takes transmit completions
at any queue level (941a963), the host-link cold reset on the word-clock edges
with the word-clock path cuts (5e52880 to 8072bcb), register stages on the
routed critical paths of the core and mem clocks (b5276b8 to 0615e7a), the
MAC transmit staging register with further word-clock cuts (3064a06), and one
change for the routed misses and router1 stalls of 3064a06 (960473b), and one
change to the host-link receiver for an INIT that meets a frame's verdict
(8abd68a), and one change that steps the receiver's NAK request a cycle after
the verdict and registers writes that crossed the device in the link and SDRAM
paths (f14874f). Rows name the commit they were run on. A run of `.ci/run` in a
fresh clone of 05442d7, with an empty HOME, passed in 17 minutes 44 seconds
beside eight place-and-route runs (15 minutes 33 seconds at 48a9f21 on an
otherwise idle machine).

Met at f14874f: every test target listed below, with its listed misses, and
variant A's packing. Open: no routed seed of f14874f meets every clock (ltx
misses on every routed seed on the sender's assembler decision, see Known
issues), variant B does not fit the block RAM, and out of context the SDRAM
channel's mem clock misses its aim a third above its rate.

| Item | State | Where it comes from |
|---|---|---|
| Murphi models (page protocol, allocator pipeline, host-link replay) | pass, each under five minutes (96 s, 132 s and 62 s) | `make model` on 084b2c6, records in `runs/model-*.md`; the models were not changed since, and were not read again against the RTL changes of c1e1a29, a14f4b1 and 960473b |
| Reference model of the send buffer and segmenter | 62 tests pass | `make refmodel-test` in CI on 05442d7 |
| Unit testbenches (common cells, MAC, parser, builder, SDRAM channel, connection table, transport control, allocator, host-link counters, PHY management) | 721 checks pass, 2 listed misses | `make unit-test` in CI on 05442d7, `doc/unit_tests.rst` |
| Top-level CI runs at the pins: `tb_smoke` (frames checked against the reference model, audit balanced, exact receiver link counters) and `tb_reset_core_mdio` (core resets during MDIO frames); FRAMES_IN checked against the host link in both | pass | `make sim` in CI on 05442d7, `doc/testbench.rst` |
| Directed top-level cases (review rows, each reset domain, model counterexamples, planted faults, register map, host-link rates, decode and frame lengths, receive admission, reads of retransmissions, a host INIT one to three words after a frame or 1 to 32 words after a bad frame, core resets during MDIO frames) | 61 of 65 pass, 4 listed misses (the allocator double-error cases); 6,146 frames checked by the reference model, 12 excused | `make sim-cases` on 248f57c, `doc/testbench.rst` |
| Line coverage of the RTL by the top-level testbench | 96.7% against 90% (smoke and 65 directed cases, the four listed misses fail) | `make -C tb coverage` on 248f57c |
| Host link, transmit with the host sending within its credits, four ports | a full segment every 1,538 byte times and a 60-byte frame every 84 on every port, no NAK, in both variants | `tb_host_tx_rate_a`, `_b`, `_duplex`, `tb_host_raw_rate` in `make sim-cases` on 4a77a3a |
| Host link, minimum frames received on four ports | at least 5.95 Mframes/s to the host and every frame delivered; the assembler takes 21 ltx cycles a frame (7.14 Mframes/s at 150 MHz) | `tb_host_min_frames` on 4a77a3a, `doc/units/host_link.rst` |
| Host link, a new host session whose INIT follows a frame by one to three words | the frame ahead of the INIT is dropped at one word and delivered whole at two and three, and every frame of each new session reaches its port, in both variants | `tb_link_init_after_frame_a`, `_b` in `make sim-cases` on 4a77a3a; both failed in their second round on b6afa34 |
| Host link, a new host session whose INIT follows a bad frame at the expected number by 1 to 32 words | no NAK at one and two words (the INIT meets the verdict at two), one NAK counted and sent from three words on, the NAK at three words after the card's INIT of the new session (known issue); the bad frame never reaches its port, in both variants; the same logs with the receiver of 02ed9dd | `tb_link_init_after_bad_frame_a`, `_b` in `make sim-cases` on 248f57c; a receiver without the re-initialisation gate fails |
| Long top-level rate runs | pass: 949.3 to 949.4 Mb/s of payload on each port with 1,460-byte segments (`tb_long_rate`), and every minimum frame of 500 µs at line rate on four ports reaches the host (743 to 745 a port, `tb_long_min_frames`) | `make -C tb long` on 248f57c |
| Four-state run after reset (yosys elaboration in Icarus) | passes, no unknown control sample from 40 µs, planted copy caught; 57,736 samples with an unknown data pin, the RGMII transmit data (known issue) | `make -C tb xcheck` on 248f57c |
| Smoke run on the synthesized netlist of variant A | passes, with its exact receiver link counters and the FRAMES_IN check (112 minutes from the RTL beside eight place-and-route runs, most of it the single-job Verilator build) | `make -C tb netlist-smoke` on 248f57c, `doc/testbench.rst` |
| Pin and bank plan, 234 pins, against the Trellis database | passes | `make check-pins` |
| Far-side resets, static check of both variants | passes with no waiver and no violation in either variant; 354 waived violations of the lrx and ltx cold reset at b8001b0, 1,337 violations at 8800fdf | `make check-resets` in CI on 05442d7, `tests/reset_waivers.txt` |
| Synthesis and packing, variant A | 59,820 of 83,640 LUT sites (71.5%), 49,168 FF, 180 of 208 DP16KD | `make pack VARIANT=A` in CI on 05442d7 |
| Synthesis and packing, variant B | does not fit: 234 of 208 DP16KD, 61,257 LUT sites (73.2%) | `make pack VARIANT=B` in CI on 05442d7, `doc/budgets.rst` |
| Every unit out of context at its own clock | met | unit notes, `doc/budgets.rst` |
| Every unit out of context a third above its clock | met except the host-link word clocks (lrx 177.7 to 184.7, ltx 174.6 to 189.4 against 200 MHz, four seeds) and the SDRAM channel's mem clock (158.4 and 166.0 against 167 MHz, two seeds), both on f14874f | `doc/budgets.rst` |
| Place and route of variant A, seeds 1 and 3 to 7 | no seed meets every clock, timing check fails on all six, bitstreams pack. ltx misses on all six (138.9 to 148.9 MHz) on the assembler's next-state decision (6.72 to 7.20 ns). Seeds 1, 3, 4 and 7 miss only ltx (144.7, 139.0, 145.2, 148.9; core 93.2 to 100.9, lrx 152.9 to 165.7). Seed 5 also misses core (88.4) and lrx (148.1, the NAK request count), seed 6 core (87.7) and mem (112.0). rx0 to rx3 and osc are met on all | `make pnr VARIANT=A SEED=1` to `8` on f14874f, runs J-1 to J-8 of `runs/a-route-11.md` |
| Place and route of variant A, seeds 2 and 8 | stopped unfinished in router1 after 17,308 and 17,320 s (20,397 and 18,909 arcs left) | runs J-2 and J-8 of `runs/a-route-11.md` |
| Place and route of 8abd68a | no seed met every clock. Seed 1 missed only lrx (132.2 MHz), lrx missed on five of six routed seeds on the NAK request count (6.67 to 7.56 ns), core on four (84.9 to 89.8), ltx on five (135.9 to 148.4); seeds 2 and 5 stopped in router1 | runs H-1 to H-8 of `runs/a-route-10.md` |
| Place and route of 960473b | seed 1 met every clock (core 97.7, mem 148.0, lrx 154.1, ltx 154.0 MHz), seeds 4 and 8 missed three clocks each, five seeds stopped in router1 | runs G-1 to G-8 of `runs/a-route-9.md` |
| Place and route of 3064a06 | seeds 2 and 3 routed and missed lrx (120.5, 120.4 MHz), seed 2 the core (84.0) and seed 3 rx1 and rx2 (99.9, 95.1); seeds 1 and 4 stopped in router1 | runs F-1 to F-4 of `runs/a-route-8.md` |
| Place and route of 4df20c7 | no seed met every clock: core 95.2 to 95.8 MHz met, mem 74.5 to 110.9, lrx 133.0 to 143.5, ltx 130.8 to 147.2 MHz missed; seed 4 stalled | runs E-1 to E-4 of `runs/a-route-7.md` |
| Place and route of 941a963 and a14f4b1 | no seed met every clock; core 82.0 to 91.1 MHz | `runs/a-route-4.md`, `runs/a-route-5.md`, endpoints and a trial in `runs/a-route-6.md` |
| Place and route of variant B | not run, B does not fit | |
| Planted faults | 3 drawn, each caught | `make faults` in CI on 05442d7, `tests/faults.tsv` |

## Known issues

Each item says what was run or read. Items marked open have no fix yet.

Device fit and timing

- Variant B needs more block RAM than the device has (234 of 208). The
  per-connection RAMs of transport control (50), the chain records of both
  allocators (34) and the connection table (27) cost more than the
  requirements' estimate of about 168 in all. Three attempts narrowed the
  transport-control record (64, 56, then 50 blocks) and one put the B page table
  into 32 blocks. Each chain record is kept by the allocators of both channels;
  one shared chain-record RAM would save 17 blocks. A listed miss in CI. Open.
- Variant A packs to 59,820 LUT sites, 71.5% (`make pack` at f14874f), against
  the requirements' estimate of 57%. By the unit figures of `doc/budgets.rst` the MACs, builders
  and parsers are below their estimates and the other units above, most of all
  the host link (9,403 against 3,000), transport control (9,300 against 2,500)
  and the allocators (4,302 a channel against 2,500). Area work on every unit
  took the design from 100% to 68.6%, the carry chains kept for timing add
  0.9%, the mends of a14f4b1 and 941a963 (mostly the two inbound drain lanes of
  the host link) 1.4%, the register stages and host-link changes since then
  0.1% (at 3064a06), the register stages and flags of 960473b 0.5%, and the
  register stages of f14874f 27 sites and 442 flip-flops.
- No routed seed of f14874f meets every clock of variant A
  (`runs/a-route-11.md`), where seed 1 of 960473b did. ltx misses on all six
  routed seeds (138.9 to 148.9 MHz) on the sender's assembler next-state
  decision in `link_tx` (`assemble_next`, 6.72 to 7.20 ns, nine or ten LUT
  levels within a few tiles), and on seeds 1, 3, 4 and 7 it is the only miss.
  Out of context this path stays below 5.7 ns. It needs fewer LUT levels or a
  register stage in the assembler, which was not written. At 8abd68a the same
  decisions were among the ltx misses of seed 7. Open.
- The NAK request count no longer waits on the INIT decode since f14874f, and
  lrx is met on five of six routed seeds, but the request count is still the
  worst lrx path of seeds 3, 4 and 5 (6.54, 6.20 and 6.75 ns). On seed 5 its
  frame terms (run, resume, header distance and stray word) spread over x = 42
  to 70 and lrx misses (148.1 MHz). Open.
- On seed 5 of f14874f the core misses (88.4 MHz) on the connection table's
  `read_index` (a 5.03 ns net across the device), and on seed 6 (87.7 MHz) on
  the clock enable of the MDIO master's `phy_mdc` (11.41 ns) and on the LUT RAM
  write data of transport control's transmit queues. That write data missed on
  seed 6 of 8abd68a too, and takes 9.88 to 11.26 ns of the 11.11 ns core period
  on the routed seeds of f14874f. A queue written from flops a cycle later was
  tried out of the tree and made the `tcp_control` unit test
  `notices_back_to_back` fail (a notice with the former `snd_una` taken after
  the test's mark). Why was not traced, and that change is not in the RTL. On
  seed 6 mem misses too (112.0 MHz), on the MAC transmit framing load enable of
  the next item. Open.
- The MAC transmit framing registers (`word`, `queued`, about 40 flops) still
  take their load enable from a framing decision of two or three LUTs. On seed
  2 of 3064a06 they were spread over x = 25 to 68 with the framing logic at
  x = 19 (7.22 ns, mem met), and out of context it is the worst transmit path
  of seed 2 at 960473b (5.43 ns). A fix needs the load predicted a cycle ahead
  or a two-slot queue beside the FIFO. Open.
- Routing depends on the seed. On f14874f router1 took 7,714 to 17,305 s on
  six seeds, and two were stopped after 17,300 s, with eight seeds and the
  simulation runs on the machine. On 8abd68a it took 3,989 to 14,960 s on six
  seeds, and two were stopped after 16,100 s. On 960473b it took 4,652 s (seed 8),
  11,697 s (seed 1) and 14,144 s (seed 4), and five more seeds were stopped
  unfinished after 7,400 to 14,200 s. The netlist
  of 3064a06 routed in 3,121 and 6,227 s on two seeds. Why the new netlist
  routes slower was not traced. The longest stalls at the start of router1
  (3,280 and 1,940 s on seeds 1 and 4 of 3064a06) were the board reset's
  asynchronous set arcs into four LSR pins of one far tile, each ripping up the
  others. 960473b gives the request and notice flops of each domain a copy of
  the board reset, but the soft-reset and lock synchronizers of `clock_reset`
  still take the board reset itself, and seed 4 stalled on them for 581 s.
  Open. router2 does not converge on this design at any setting tried. Its
  overuse falls for 7 to 11 iterations and then rises. The committed flow uses
  router1.
- The shell regions of `scripts/floorplan.py` are not applied, because router1
  stalled on the static placements made with them (two seeds of a1ae220). Heap
  placements with them routed on one seed of three, with the core at 72.4 MHz.
  Router2 congestion maps put the extra overuse in the middle of the device,
  where the core units that talk to the shell meet. The shell is therefore not
  held to the same regions in both variants, as the requirements ask. Open.
- The out-of-context unit figures in `doc/budgets.rst` come from syntheses that
  keep every carry chain, while the whole design builds short sums from LUTs in
  every unit but the allocators, MACs, host link and parsers, so they overstate
  what the other units reach in the design.
- The host-link word clocks reach lrx 177.7 to 184.7 and ltx 174.6 to 189.4 MHz
  out of context against the 200 MHz aim (four seeds at f14874f). The staging
  buffer read into a drain lane's holding register takes 5.2 to 5.6 ns and is
  the worst lrx path of two seeds. The other two are held by the write pointer
  (5.5 ns) and a drain lane's start term (5.4 ns). The write pointer, which
  8abd68a qualifies with a re-initialisation, takes 4.6 to 5.5 ns and the NAK
  request count 4.6 to 5.1 ns, against 4.5 to 4.9 and 4.4 to 4.7 ns at
  960473b. Block RAM is inferred without the DP16KD
  output register, whose 4.26 ns clock-to-out leaves too little of a 5 ns
  cycle. A version that placed the blocks with that register (ad95fa8) reached
  174.0 to 192.5 MHz and was taken out, because in 36-bit mode its port A
  output enable was driven from the read clock while nextpnr times it on the
  write clock, and the device's use of that enable could not be checked here.
- The SDRAM channel's mem clock misses 167 MHz out of context on both seeds at
  f14874f (158.4 and 166.0 MHz), on the row engine's path from `job_last` into
  the enable of `half_valid` (eight LUT levels). That logic was not changed,
  and the same commands gave 175.3 and 199.4 MHz at 02ed9dd. Open.
- The routed delays between clock domains are reported per pair of domains
  (`runs/a-route-11.md`), not per crossing of the list in `doc/clocks.rst`. On
  seeds 4 and 7 of f14874f osc to rx1 and rx2 (8.97 and 9.26 ns) and osc to rx2
  (9.86 ns) pass the smallest bound listed for them (8.0 ns), as on seeds 1
  and 7 of 8abd68a (9.61 and 8.60 ns), where the asynchronous assertion of the
  board reset into reset synchronizers was the cause; on f14874f these paths
  were not traced. Every other pair is within its bound, and on seed 1 of
  960473b every pair was. The release paths of those pairs and the crossings one by one
  are not checked. The SDRAM data output enable is a fabric flop, because
  nextpnr-ecp5 does not pack it into the I/O cell, and its 2.5 ns bound is not
  checked.

Function

- A NAK that the receiver asked for shortly before a re-initialisation and
  that has not yet left is sent once the new session runs, naming that
  session's expected number. The host then replays the frames it holds
  unacknowledged, which costs time and loses nothing. In
  `tb_link_init_after_bad_frame_a` and `_b` it happens to the NAK of a bad
  frame whose CRC word came three words before the host's INIT. In rounds run
  by hand with the host clock 100 ppm off, where the phase of lrx against ltx
  moves, it came at 3 to 7 words on f14874f (22 of 22 rounds at 3 words, 4 of
  22 at 7) and at 3 to 6 words with the receiver of 02ed9dd (15 of 22 at 3, 0
  of 22 at 7), because the request of a bad verdict now steps a cycle after the
  verdict. The cases check it at one phase only. Open.
- An INIT right after the CRC word of a frame, before its verdict, drops that
  frame, and a host whose link layer was cold reset does not send it again.
  The host-link note counts a frame as accepted at its verdict, so this follows
  the rule, but the frame is lost.
- Four directed top-level cases on the allocator's double errors fail
  (`tests/known_misses.txt`). Two inject their double error before the first
  payload, into the head of the free list, so the first append repairs a free
  page: the audit then finds no bad entry, and both ports wait for the
  free-list rebuild at the next sweep wrap (up to about 2.3 ms). Two more inject
  after the first payload: the audit again reports balanced, and in the repair
  case no connection is closed and the final audit counts 16,383 free pages
  against 16,384 by the counters. None of the four checks where page 0 is at
  the injection, so whether these are faults of the allocator or of the cases
  is not known. Open.
- A double error at the head of the free list stalls both ports of the channel
  until the next sweep wrap, up to about 2.3 ms.
- The two inbound drain lanes of the host link keep up with the wire only
  while the host sends the frames of its channels in turn. A long run of frames
  of one channel, sent while other channels hold credits, drains at 3.6 Gb/s
  and can still fill the staging buffer, and more than about 45 back-to-back
  frames of under 12 bytes on one channel reach the limit of 29 frame
  descriptions. Both are replayed, not lost. Derived by reading, no case sends
  either. The host cannot tell a core reset from a link reset over the link
  alone.
- The outbound picker needs nine ltx cycles from one frame start to the next,
  so notices and completions leave at most one every nine cycles.
- While a port's transmit request queue holds more than 8 requests, an ACK due
  at once waits for the next sweep of its record (up to 78 µs), a third
  duplicate ACK is not counted, and put-off ACKs of a connection leave as one,
  so the peer sees fewer duplicate ACKs.
- A transmit completion that meets more than 8 requests in its port's queue
  posts nothing. The sweep then schedules the connection's next send, but the
  bytes of a failed read (an SDRAM error or no free read slot) wait for a
  retransmission by duplicate ACKs or the RTO of at least 200 ms. Not reached
  by any case.
- A retransmission request can wait behind a long port queue and leave after
  the ACK that covers it, repeating acknowledged bytes. In
  `tb_tx_done_long_queue` the request of connection 21 at offset 13,140 was
  queued at 744.5 µs and acknowledged at 746.4 µs. Its read was registered at
  765.4 µs on the head page and done at 769.8 µs, the release to 17,520 freed
  that page at 772.6 µs, and the segment left at 806.5 µs. The specification
  allows this, and the reference check now excuses such a segment by the head
  at its read's registration, so the case passes.
- By reading of `tcp_control`: no event issues while the close queue holds
  more than 9 entries, but events in flight can fill it to 16, after which the
  manager pops one entry and waits for a read event that cannot issue. A
  `refresh_lost` sweep with 16 or more active connections on a channel could
  reach this. While more than 9 closes are queued, segment events of every port
  wait too. A kick whose port lacks room holds back the kicks of other ports.
  No case reaches either. Open.
- After an allocator double error in the chain record of a slot that is not
  active, the connection manager runs the reclaim sweep before its next
  descriptor, so every descriptor waits about 2 ms (2,185 µs in
  `tb_alloc_idle_record_error`). The allocator's answer does not say why an
  install was refused, so the manager infers `ST_BUSY` from the reclaims it
  queued, relying on the allocator's error reaching transport control at least
  three cycles before the manager checks; no assertion covers that order.
- The cold reset of the host link is held on the osc clock until the link
  layers of lrx and ltx have both taken it on their own clock edges. Its
  assertion, like every reset release, must reach each flop of the link layer
  and its readers within one word clock period (6.7 ns), which nextpnr does not
  time. A cold reset while the host's forwarded clock is lost keeps the core
  ports of the link held until the clock returns, and the link layer whose
  clock was stopped runs two edges on its old state before its reset asserts.
  A cold reset that comes while the link layers are still held from the one
  before merges with it, so the session steps once for both, and a link reset
  reaches the gearing about 400 ns after the request (two synchronizer and
  eight step cycles of osc).
- RESETS of an SDRAM channel counts a mem reset still asserted when the core
  reset ends, so after a board reset it reads 1 only when PLL_MEM locks no
  earlier than PLL_CORE, as in simulation.
- A loss of lock of PLL_CORE or PLL_MEM resets its domain about 250 ns later,
  through the same request path as a soft reset. After a core reset the MAC
  receive side runs for about six RXC cycles before it resets, so a frame cut
  then can move a receive counter by one. The core end of the transmitter's
  counter handshake can take a value from ltx in the cycle before its own
  flush.
- A cold link reset empties the crossing buffers. Payload frames already
  acknowledged are then lost, the next payload frame is out of sequence and the
  connection closes with ``ST_HOST_ERROR``. Lost completions are not repeated.
- The inbound staging buffer is shared by every inbound channel, so a miscount
  there corrupts all of them. No check on drained frame lengths contains it.
- The allocator's `s6_two_bad_pages_at_once` unit case is a listed miss: the
  testbench expects a referrer search to stay open longer than the sweep keeps it.
  An audit that meets two bad entries in one pass stops counting at the second,
  and two reads of one connection from both ports at once hold each other off
  (the card never presents them).
- Events of one connection in transport control are at least ten cycles apart
  (9 M a second), and a false match of the six-bit spacing tag delays an event
  by one slot. The spacing rule is checked in simulation only.
- SDRAM contents carry no check, so a flipped bit would be retransmitted under a
  fresh, valid checksum. The refresh-outage acknowledge is a register write by
  the host.
- Transport control runs Reno without SND.WL1/WL2 and accepts RST without the
  RFC 5961 check. Windows and cwnd saturate at 16 MB. A persist lift that arrives
  while a release is pending waits for the next expiry.
- Frames with a VLAN tag and IPv4 frames with options go to the host raw, and a
  maximum-size VLAN frame is dropped by the host link. The MAC is gigabit only.
- `programn_out` is unknown for 0.34 µs after the board reset is released,
  because the reload timer has only a synchronous reset.
- Nothing reads the configuration flash in user mode, so the host cannot write a
  new image through the card.
- SACK parsing is not built.

Verification

- The top-level reference check excuses three kinds of frame instead of failing
  the run: a segment below the model's snd_una whose read was registered at or
  above the chain head of that moment (a pure ACK, which has no read, within
  27 µs of the notice that moved snd_una), an identification gap after a mem
  reset, and frames cut by a reset. They are logged and counted. The head is
  followed from the allocator's install and drop events in RTL runs only, so a
  netlist run keeps the 27 µs rule for every segment, and the testbench does
  not follow the SDRAM reads themselves. ACK numbers
  and windows of segments are only bounded by the peer, not predicted.
- The persist timer and the 28 ms refresh outage are tested in the unit
  testbenches only, because a top-level run is a few milliseconds long. Double
  errors in the transport-control record RAM are not injected anywhere, and the
  host model can corrupt only one bit of a link CRC word, so the zero field of
  that word is never tested.
- No directed case places a bad link frame back to back with a long frame and
  its replay on purpose; that order is reached by timing in `tb_variant_b` and
  `tb_r8_coalesced_acks` only. No case loses the lock in the cycle of a frame's
  CRC word, so that order of `link_rx` rests on reading and on the simulation
  check of the staging pointers. A bad frame whose verdict meets an INIT is sent
  by `tb_link_init_after_bad_frame_a` and `_b`, at one phase of the word
  clocks.
- `async_fifo` can miss a one-sided reset shorter than about two cycles of the
  other side's clock, which then passes the other side's synchronizer unseen.
  In `async_fifo_tb`, with a 25.0 ns writer and a 7.3 ns reader, read resets of
  3 and 4 read cycles gave a lost word, 29 words out of order and a stale word,
  so that case keeps its read resets at 11 read cycles or more. Every domain
  reset of the card lasts at least 800 ns, and `doc/clocks.rst` does not state
  this limit of the cell. The existing case with a 7.3 ns writer uses write
  resets of 3 write cycles, about two read cycles, close to the limit. The
  staged form's pointer timing is caught only by that 25.0 ns case.
- The four-state run uses a yosys elaboration of the RTL, because Icarus 13
  cannot read the source. At 960473b the RGMII transmit data of all four ports
  is unknown from 51.13 µs. The run at 4a77a3a counts the same 80,001 samples,
  and the time they start was not probed again. Probes of the elaborated netlist trace it to the
  connection table. Its lookup side reads table words every frame, also before
  the clear pass has written them, and the ECC flags of such a read are taken
  as a suspect word (`conn_table.sv`, the capture under `lookup_table_phase`)
  without `running` or a lookup in flight. The unqualified tuple load of
  `conn_lookup.sv` adds reads at unknown addresses. Once the table runs, the
  maintenance engine branches on the unknown flag, and the unknown reaches
  transport control, the builders and the MAC transmit sides. The chain is the
  same, at the same times, at 3064a06, where the transmit framing state was
  unknown too but the pins stayed known; the line stage of 960473b carries it
  to the pins. In the device the RAMs and flops power up to zero, and an
  all-zero word is a valid SECDED code word, so no suspect is raised. Qualifying
  the capture with `running` and the tuple load with `grant_valid` gave no
  unknown data sample in a copy, but is not in the RTL. The run also counts a
  sample as unknown while each data pin prints known at 40 to 49 µs, so its
  count (80,001) overstates the unknown time, which was not traced further.
- In the same run the request, hold and notice flops of `clock_reset` for
  every domain but core and mem stay unknown from 2.22 µs, because
  `soft_reset` of `global_regs` has a synchronous reset and no clock before the
  PLL locks, and the hold counter keeps its unknown value. The domain resets
  stay known only because Icarus treats an unknown asynchronous reset as
  inactive, so the check cannot see this. The flops power up to zero in the
  device.
- The reference check matches a retransmission to its read by the IP
  identification that the builder gives the segment, and takes the port's last
  registered read for it, which relies on the builder holding one read at a
  time. The 27 µs bound for pure ACKs is reached by no case.
- `make check-resets` cannot tell a data register from a control register,
  so a data register that reads a far-reset register would need a waiver like
  a control register (none does at present). The check does not prove that a held value is sampled only under its handshake or that a
  Gray pointer steps by one, and it does not check routed delays or recovery
  and removal.
- The rate cases take the end of slow start (segment 21) from the
  specification's initial window, not from a measurement, and take pure ACKs
  between measured segments out of the span by their length. No case runs
  register traffic during a burst of minimum frames, the full-duplex rate case
  runs on variant A only, and the effect of a header error on random payload
  (one skipped word in 256 with the marker byte) is not tested. All rates in
  this testbench read about 1% high against the offered load, which was not
  traced.
- `tb_rx_admission_busy_tx` cannot see the transmit request queue. It takes
  two full segments and a pure ACK leaving back to back while the card holds at
  least ten unacknowledged segments of the port as the sign of three or more
  queued requests, and requires at least three such bursts.
- Raw frames of a peer wait out the 11.4 µs receive outage that follows a
  receive reset of their port, so no case checks a raw frame sent into that
  outage.
- The staged counter writes of the connection table and the parser forward
  the staged sum to their reads. With that forwarding removed the unit
  testbenches of both still pass. In the connection table the simulation check
  against counters written at once stops the run, while in the parser nothing
  catches it, because no test reads a counter in the cycle after the sweep
  writes it. The ENTRIES step of the connection table has no simulation check
  of its own and is compared with the model by the unit testbench only.
- The MAC receive side needs at least 7 byte times of gap and preamble before
  the next SFD, which is derived from `mac_rx` and not tested, and no test
  reaches a frame whose first lost word is its last flush word.
- The netlist smoke run keeps the core reset copies but lets yosys merge the
  eight board reset copies of `clock_reset` into one flop, which is the same
  logic. It reads the synthesized netlist before
  `scripts/tie_constants.py`, so the LUTs that the tie step adds for constant
  LUT RAM inputs are not simulated. It synthesizes with its own copy of the
  yosys commands of the top-level Makefile.
- At the end of every top-level run the testbench compares only FRAMES_IN of
  the link counters with its own link layer. The other counters are checked
  where a case gives their values (for example the receiver counters in
  `tb_smoke`, CRC_ERRORS in the header cases, RETRAINS and LOCK_LOSSES in
  `tb_link_retrains`, ranges in `tb_register_map`). DROPS is checked in
  `tb_smoke` alone, and always at zero. Runs
  that stop at a planted fault or at a listed miss never reach the comparison.
  Its upper bound, for frames that the host dropped unacknowledged at its own
  cold reset, is reached by no case.
- `link_counters_tb` saw a copy taken before a source reset reach the core
  after it, with its old value, when that reset lasted one to three cycles. The
  cold reset of the host link is held until both link layers are in reset
  (host-link note, Cold reset), so in the card it should last several osc
  cycles, but the card's reset path was not simulated for this. Open.
- The MDIO model of the top-level testbench ends a PHY's answer at a core reset
  from the testbench's record of the reset request, not from `phy_reset_n`, and
  accepts any frame that stops within 2 µs of such a request. `mdio_master`
  sends exactly 32 preamble ones, so a PHY still counting out the data bits of
  a read cut by a reset could drive against the next preamble. In the card the
  core reset also holds every PHY in reset, which ends that answer; no test
  shows it. A stray MDC edge from the random initial values before the board
  reset is logged as a frame dropped at a reset in every run.
- The planted-fault check runs the pin and flow checks, lint and the unit tests
  on each fault, not the top-level run, to keep CI near twenty minutes. Faults
  are drawn from the RTL under a unit testbench and from the constraints and the
  Makefile; the host link and the I/O cells are reached only by the top-level run.
- The primitive simulation models and the DP16KD model of the netlist run follow
  our reading of the ECP5 technical notes and of yosys's mapping, and were not
  compared with hardware. LVDS inputs sit on C/D pairs, which nextpnr accepts
  and which was not checked against the data sheet.
- The documents disagree in places listed under Open points in
  `doc/interface.rst`, among them several clock-crossing entries.
- Every package used is served: `rumur` comes from Debian.
