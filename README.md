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
| `make pnr VARIANT=A SEED=1` | place and route one variant and seed with the shell floorplan, timing check, bitstream |
| `make sim-cases` | every directed top-level case |
| `make -C tb long` | the long top-level rate runs |

Results go to `build/`, which may be a link to a cache folder. Synthesis is
redone when the content of the RTL changes, not its dates.

## Status

Figures below come from commit 140432b and from a run of `.ci/run` in a fresh clone of
commit 6a42207 (12 minutes, passed), unless a row names another run.

| Item | State | Where it comes from |
|---|---|---|
| Murphi models (page protocol, allocator pipeline, host-link replay) | pass, each under five minutes | `make model`, records in `runs/model-*.md` |
| Reference model of the send buffer and segmenter | 62 tests pass | `make refmodel-test` |
| Unit testbenches (common cells, MAC, parser, builder, SDRAM channel, connection table, transport control, allocator) | 519 checks pass, 2 listed misses | `make unit-test`, `doc/unit_tests.rst` |
| Top-level smoke run at the pins, frames checked against the reference model, audit balanced | passes | `make sim`, `doc/testbench.rst` |
| Directed top-level cases (review rows, each reset domain, model counterexamples, planted faults) | 30 of 34 pass, 4 listed misses | `make sim-cases` on the RTL of commit d3f6fbd with the testbench as committed in 3b6737c |
| Pin and bank plan, 234 pins, against the Trellis database | passes | `make check-pins` |
| Synthesis and packing, variant A | 76,204 of 83,640 LUT sites (91%), 44,172 FF, 183 of 208 DP16KD | `make pack VARIANT=A` at 140432b |
| Synthesis and packing, variant B | does not fit: 240 to 244 of 208 DP16KD | `make pack VARIANT=B`, `doc/budgets.rst` |
| Every unit out of context at its own clock | met | unit notes, `doc/budgets.rst` |
| Every unit out of context a third above its clock | met except the host-link word clocks (153.7 to 169.8 against 200 MHz), one SDRAM seed and one allocator seed in B | `doc/budgets.rst` |
| Place and route of variant A | not finished, see `runs/a-place-*.md` | `make pnr VARIANT=A` |
| Place and route of variant B | not run, B does not fit | |
| Planted faults | 3 drawn, each caught (F1 only after the MAC testbench was tightened) | `make faults`, `tests/faults.tsv` |
| Line coverage of the RTL by the top-level testbench | 88.7% against 90%, measured before the smoke run passed | `doc/testbench.rst` |


## Known issues

Each item says what was run or read. Items marked open have no fix yet.

Device fit and timing

- Variant B needs more block RAM than the device has (240 to 244 of 208). The
  per-connection RAMs of transport control (56), the chain records of both
  allocators (34) and the connection table (27) cost more than the requirements'
  estimate of about 168 in all. Narrowing the transport-control record from 64
  to 56 blocks was the first attempt. A listed miss in CI. Open.
- Variant A packs to 91% of the LUT sites against the requirements' estimate of
  57%. Every unit is above its estimate except the MAC. Two rounds of area work
  (MAC, parser, builder, SDRAM channel, connection table, transport control, host
  link, the RAM wrapper's collision logic) took it from 100% to 91%.
- Variant A has not been placed and routed to the end. The first run stalled in
  legalisation at 100% use, the shell regions stalled the static placer's
  legaliser until block RAMs were left out of them, and at 94% router1 had not
  converged after 40 minutes. nextpnr's estimate after placement gives the core
  clock 47 to 66 MHz against 90, and the mem, ltx and lrx clocks 79 to 103 MHz
  against 125 and 150. See `runs/a-place-*.md`. No routed timing figure exists,
  so no clock is known to be met on the device and hold is unchecked. Open.
- The host-link word clocks reach 153.7 to 169.8 MHz out of context against the
  200 MHz aim (a third above 150 MHz). The SDRAM mem clock misses 167 MHz on one
  seed by 0.1 MHz, and the allocator of variant B misses 120 MHz on one of three
  seeds by 0.07 ns.
- The routed delay bounds of the clock-crossing list in `doc/clocks.rst` are not
  checked on a routed design. The SDRAM data output enable is a fabric flop,
  because nextpnr-ecp5 does not pack it into the I/O cell.

Function

- Variant B closes a connection with ``ST_HOST_ERROR`` after four 536-byte
  payload frames in the directed case `tb_variant_b`, and garbled completions
  and frames follow. Not yet traced. Open.
- Other directed top-level cases that fail (`tests/known_misses.txt`): a core
  reset clears the host-link session number, the repair of a double error that a
  request overtakes stops traffic, and the audit with a bad entry reports
  balanced where the case expects unbalanced. In the long minimum-frame run of
  an earlier state, 94 of 745 minimum frames per port were lost.
- The host-link assembler needs about 29 ltx cycles for a 68-byte receive frame,
  about 5.2 Mframes/s against the 5.95 Mframes/s of four ports of minimum frames
  (estimated by reading, not measured). Its inbound staging drains at 4.8 Gb/s
  against 7.2 Gb/s on the wire, which causes replays under full load.
- A cold link reset empties the crossing buffers. Payload frames already
  acknowledged are then lost, the next payload frame is out of sequence and the
  connection closes with ``ST_HOST_ERROR``. Lost completions are not repeated.
- The allocator's `s6_two_bad_pages_at_once` unit case is a listed miss: the
  testbench expects a referrer search to stay open longer than the sweep keeps it.
  An audit that meets two bad entries in one pass stops counting at the second,
  and two reads of one connection from both ports at once hold each other off
  (the card never presents them).
- SDRAM contents carry no check, so a flipped bit would be retransmitted under a
  fresh, valid checksum. The refresh-outage acknowledge is a register write by
  the host.
- Transport control runs Reno without SND.WL1/WL2 and accepts RST without the
  RFC 5961 check. Windows and cwnd saturate at 16 MB. A persist lift that arrives
  while a release is pending waits for the next expiry.
- Frames with a VLAN tag and IPv4 frames with options go to the host raw, and a
  maximum-size VLAN frame is dropped by the host link. The MAC is gigabit only.
- Nothing reads the configuration flash in user mode, so the host cannot write a
  new image through the card.
- SACK parsing is not built.

Verification

- The top-level reference check excuses three kinds of frame instead of failing
  the run: a segment below the model's snd_una within 27 us of the notice that
  moved it (a retransmission built before the ACK), an identification gap after a
  mem reset, and frames cut by a reset. They are logged and counted (9 of 2,266
  frames over the directed cases). ACK numbers and windows of segments are only
  bounded by the peer, not predicted.
- The persist timer and the 28 ms refresh outage are tested in the unit
  testbenches only, because a top-level run is a few milliseconds long. Double
  errors in the transport-control record RAM are not injected anywhere.
- The four-state run passes on a yosys elaboration of the RTL, because Icarus 13
  cannot read the source. The smoke test has not been run on the synthesized
  netlist.
- The planted-fault check runs the pin and flow checks, lint and the unit tests
  on each fault, not the top-level run, to keep CI near twenty minutes. Faults
  are drawn from the RTL under a unit testbench and from the constraints and the
  Makefile; the host link and the I/O cells are reached only by the top-level run.
- The primitive simulation models follow our reading of the ECP5 technical
  notes and were not compared with hardware. LVDS inputs sit on C/D pairs, which
  nextpnr accepts and which was not checked against the data sheet.
- The documents disagree in places listed under Open points in
  `doc/interface.rst`, among them what a link reset clears (`doc/clocks.rst`
  against the host-link note, whose behaviour the RTL follows) and several
  clock-crossing entries.
- Every package used is served: `rumur` comes from Debian.

