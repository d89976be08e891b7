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
unit testbenches, the top-level smoke run, synthesis and packing of both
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

Figures below come from commit a63736e and from a run of `.ci/run` in a fresh
clone of the commit that adds this text, which changes only documents, unless a
row names another run. The RTL and testbenches of a63736e are those of
084b2c6, and its synthesis differs from theirs only in the carry chains kept in
the MACs, the host link and the parsers.

| Item | State | Where it comes from |
|---|---|---|
| Murphi models (page protocol, allocator pipeline, host-link replay) | pass, each under five minutes (96 s, 132 s and 62 s) | `make model` on 084b2c6, records in `runs/model-*.md`; the pipeline model was not read again against the allocator change of c1e1a29, whose unit-test output is identical line for line to the RTL before it |
| Reference model of the send buffer and segmenter | 62 tests pass | `make refmodel-test` |
| Unit testbenches (common cells, MAC, parser, builder, SDRAM channel, connection table, transport control, allocator) | 595 checks pass, 2 listed misses | `make unit-test`, `doc/unit_tests.rst` |
| Top-level smoke run at the pins, frames checked against the reference model, audit balanced | passes | `make sim`, `doc/testbench.rst` |
| Directed top-level cases (review rows, each reset domain, model counterexamples, planted faults, register map) | 42 of 46 pass, 4 listed misses | `make -C tb coverage` on 084b2c6, `doc/testbench.rst` |
| Line coverage of the RTL by the top-level testbench | 96.4% against 90% | `make -C tb coverage` on 084b2c6 |
| Long top-level rate runs | not run at this commit | `make -C tb long` |
| Four-state run after reset (yosys elaboration in Icarus) | passes, planted copy caught | `make -C tb xcheck` on 084b2c6 |
| Smoke run on the synthesized netlist of variant A | passes (66 minutes from an empty build folder) | `make -C tb netlist-smoke` on a63736e, `doc/testbench.rst` |
| Pin and bank plan, 234 pins, against the Trellis database | passes | `make check-pins` |
| Synthesis and packing, variant A | 58,127 of 83,640 LUT sites (69.5%), 46,366 FF, 180 of 208 DP16KD | `make pack VARIANT=A` |
| Synthesis and packing, variant B | does not fit: 234 of 208 DP16KD, 59,676 LUT sites (71.3%) | `make pack VARIANT=B`, `doc/budgets.rst` |
| Every unit out of context at its own clock | met | unit notes, `doc/budgets.rst` |
| Every unit out of context a third above its clock | met except the host-link word clocks (164.8 to 175.6 against 200 MHz) and one SDRAM seed | `doc/budgets.rst` |
| Place and route of variant A, seed 1 | routed; core 84.6 MHz against 90, link word clocks 134.7 (lrx) and 140.6 (ltx) against 150; mem 138.8 against 125 and PHY receive clocks 128.0 to 167.8 against 125 met; bitstream packs | `make pnr VARIANT=A`, run B-1 of `runs/a-route-3.md` |
| Place and route of variant A, seeds 2, 3 and 4 | seeds 2 and 3 stalled in router1 and were stopped, seed 4 was still routing after 72 minutes when these figures were taken | `runs/a-route-3.md` |
| Place and route of variant B | not run, B does not fit | |
| Planted faults | 3 drawn, each caught | `make faults`, `tests/faults.tsv` |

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
- Variant A packs to 69.5% of the LUT sites against the requirements'
  estimate of 57%. By the unit figures of `doc/budgets.rst` the MACs, builders
  and parsers are below their estimates and the other units above, most of all
  transport control (9,218 against 2,500), the host link (8,279 against 3,000)
  and the allocators (4,302 a channel against 2,500). Area work on every unit
  took the design from 100% to 68.6%, and the carry chains kept for timing add
  0.9%.
- Variant A misses three of its nine clocks after routing at seed 1: core 84.6
  MHz against 90 and the link word clocks 134.7 (lrx) and 140.6 (ltx) against
  150. Wire is four fifths of the core's worst path, from transport control to
  a builder's segment stage, and the ltx worst path is its reset net. Keeping
  carry chains in the MACs, link and parsers raised mem from 96.7 to 138.8 MHz
  and the link and PHY clocks by 16 to 41 MHz at a cost of 756 LUT sites and
  2.6 MHz of core on this seed. At a1ae220 seed 2 reached 88.3 MHz on the core
  but missed six clocks. See `runs/a-route-3.md` and `runs/a-route-2.md`. Open.
- Routing is slow and depends on the seed. Seed 1 routes in about 80 minutes.
  Seeds 2 and 3 stalled in router1, and seed 4 was still routing after 72
  minutes. router2 does not converge on this design at any setting tried. Its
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
- The host-link word clocks reach 164.8 to 175.6 MHz out of context against the
  200 MHz aim. Block RAM is inferred without the DP16KD output register, whose
  4.26 ns clock-to-out leaves too little of a 5 ns cycle. The SDRAM mem clock
  misses 167 MHz on one seed by 0.1 MHz.
- The routed delays between clock domains are reported per pair of domains
  (`runs/a-route-3.md`), not per crossing of the list in `doc/clocks.rst`. Every
  pair is within the smallest bound listed for it except osc to rx1 and rx2,
  whose worst paths are asynchronous reset assertions. The release paths of
  those pairs and the crossings one by one are not checked. The SDRAM data
  output enable is a fabric flop, because nextpnr-ecp5 does not pack it into
  the I/O cell, and its 2.5 ns bound is not checked.

Function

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
- The host-link assembler needs 29 ltx cycles for a 68-byte receive frame,
  5.17 Mframes/s against the 5.95 Mframes/s of four ports of minimum frames
  (derived by reading, not measured). Its inbound staging drains at 4.8 Gb/s
  against 7.2 Gb/s on the wire, which causes replays under full load. The host
  cannot tell a core reset from a link reset over the link alone.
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
  the run: a segment below the model's snd_una within 27 us of the notice that
  moved it (a retransmission built before the ACK), an identification gap after a
  mem reset, and frames cut by a reset. They are logged and counted. ACK numbers
  and windows of segments are only bounded by the peer, not predicted.
- The persist timer and the 28 ms refresh outage are tested in the unit
  testbenches only, because a top-level run is a few milliseconds long. Double
  errors in the transport-control record RAM are not injected anywhere, and the
  host model can corrupt only one bit of a link CRC word, so the zero field of
  that word is never tested.
- No directed case places a bad link frame back to back with a long frame and
  its replay on purpose; that order is reached by timing in `tb_variant_b` and
  `tb_r8_coalesced_acks` only.
- The four-state run uses a yosys elaboration of the RTL, because Icarus 13
  cannot read the source.
- The netlist smoke run reads the synthesized netlist before
  `scripts/tie_constants.py`, so the LUTs that the tie step adds for constant
  LUT RAM inputs are not simulated. It synthesizes with its own copy of the
  yosys commands of the top-level Makefile.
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
