# Variant A, first complete route

Variant A routed to the end for the first time with `make pnr VARIANT=A`
(seed 2) at commit a1ae220. The netlist is that of the RTL of 1d973f4 (unchanged
through a1ae220) after `scripts/tie_constants.py`. Every run used nextpnr-ecp5
0.11.1 with `--85k --package CABGA554 --speed 8`, the LPF of the commit and no
allow-fail or allow-unconstrained option. No clock but the oscillator and two
PHY receive clocks meets its target, so the make target fails at the timing
check, as it should. The bitstream packs.

## Result

Run A-2 is `make pnr VARIANT=A SEED=2`: static placer, router1, timing-driven,
no shell regions. It took 41 minutes on one core, 32 of them in router1
(289,482 arcs). Run S4 had the same options, was started by hand on a busier
machine (61 minutes), and gave the same checksums after packing, placement and
routing and the same router log, so nextpnr repeats its result for a given
netlist and seed.

Utilisation after routing:

| Resource | Used | Available | Share |
|---|---|---|---|
| LUT sites (TRELLIS_COMB) | 57,371 | 83,640 | 68.6% |
| Flip-flops | 46,366 | 83,640 | 55.4% |
| LUT RAM write ports (TRELLIS_RAMW) | 1,143 | 10,455 | 10.9% |
| DP16KD | 180 | 208 | 86.5% |
| I/O cells (pairs count once) | 208 | 365 | 57.0% |
| IOLOGIC, SIOLOGIC | 101, 82 | 224, 141 | |
| EHXPLLL | 3 | 4 | |
| Global clock buffers (DCCA) | 9 | 56 | |

Fmax after routing, from the report of A-2:

| Clock | Target (MHz) | Routed (MHz) | Estimate after placement (MHz) | State |
|---|---|---|---|---|
| core | 90 | 88.32 | 64.29 | missed by 1.9% |
| mem | 125 | 115.39 | 77.96 | missed |
| lrx (link word clock in) | 150 | 107.55 | 113.60 | missed |
| ltx (link word clock out) | 150 | 118.92 | 102.08 | missed |
| rx0 | 125 | 139.68 | 150.76 | met |
| rx1 | 125 | 104.70 | 72.45 | missed |
| rx2 | 125 | 142.07 | 177.27 | met |
| rx3 | 125 | 117.23 | 114.71 | missed |
| osc | 25 | 126.63 | 81.91 | met |

The 300 MHz edge clocks drive only IOLOGIC and have no fabric path in the
report. nextpnr printed no hold violation. It lists hold violations only when
there are any, after the setup summary that the timing check requires.

## Worst paths

| Clock | Path | Delay (ns) | Cells and wire (ns) |
|---|---|---|---|
| core | reset copy 15, through the sweep step of parser 1, to its `pending_bytes` | 11.32 | 13 levels, 2.74 cells, 8.60 wire |
| lrx | `word_p` to `staging_room` of the link receiver | 9.30 | 13 levels with a carry chain, 3.02 cells, 6.27 wire |
| rx1 | `assembly_fill` of MAC 1 receive to its counter clearing | 9.55 | 5 levels, 1.30 cells, 8.27 wire |
| mem | CRC enable of MAC 1 transmit to the token RAM read enable | 8.67 | 5 levels, 1.30 cells, 7.36 wire |
| rx3 | counter sweep to `pending_bytes` of MAC 3 | 8.53 | 12 levels, 2.56 cells, 5.99 wire |
| ltx | `rr` to `length` of the link transmitter | 8.41 | 11 levels, 2.38 cells, 6.03 wire |

Wire is two thirds or more of every path. The long ones run through sums of up
to 16 bits that synthesis builds from LUTs (`SOFT_ALU` in the Makefile), which
cut the LUT count enough to route but gave these paths 11 to 13 levels, each
with its own hop. The rx1 and mem paths are short in logic and long in wire,
so their cells sit far apart.

Largest routed delays between clock domains, from the same log, in ns:

| From | To | Delay |
|---|---|---|
| rx0 to rx3 | core | 2.94 to 3.57 |
| core | rx0 to rx3 | 2.69 to 3.78 |
| core | mem | 3.45 |
| mem | core | 5.79 |
| lrx | core | 2.68 |
| ltx | core | 2.83 |
| core | lrx, ltx | 3.70, 3.31 |
| lrx | ltx | 1.82 |
| osc | core, mem | 7.28, 7.76 |
| osc | rx1, rx2 | 9.01, 9.21 |

Each figure is the worst path of a domain pair, not of one crossing of the list
in `doc/clocks.rst`. The osc to rx paths are the asynchronous assertion of the
board reset into the reset synchronizers of the receive domains, which needs no
bound. Splitting the figures by crossing was not done.

## Runs

All runs read the tied netlist of 1d973f4 unless the row says otherwise.

| Run | Placer, router, regions, seed | Outcome |
|---|---|---|
| S1 | static, router2, regions, 1 | 23,550 overused wires at iteration 7, rising to 25,146 at 9; stopped |
| S2 | static, router2, none, 1 | 16,075 at iteration 9, rising to 22,646 at 15; stopped |
| S6 | static, regions, 3, placement only, then router2 | 21,883 at iteration 7, 23,116 at 9; stopped |
| S8 | heap with `--placer-heap-beta 0.7`, router2, none, 1 | 28,274 at iteration 7; stopped |
| S3 | static, router1, regions, 1 | 204,058 of 289,373 arcs left after 20 minutes, 119 s per 1,000 iterations; stopped |
| S12 | static, router1, regions, 2 | 265,212 of 289,216 arcs left after 5 minutes, 37 s per 1,000; stopped |
| S5 | heap, router1, regions, 1 | about 40,200 arcs left from 47 to 48 minutes of routing, not falling; stopped |
| S4 | static, router1, none, 2 | routed in 46 minutes (the result above) |
| A-2 | `make pnr VARIANT=A SEED=2` | same as S4 |
| S7 | static, router1, none, 1, `--no-tmdriv` | routed in 59 minutes; core 69.50, mem 85.95, ltx 88.28, lrx 114.88 MHz |
| S6r1 | placement of S6, router1 with timing-driven routing off | 58,817 arcs left after 46 minutes; stopped |
| S9 | heap with beta 0.7, router1, none, 2 | 109,127 arcs left after 23 minutes; stopped |
| S10 | static, router1, none, 3 | 143,345 arcs left after 21 minutes, 170 s per 1,000; stopped |
| A-1 | `make pnr VARIANT=A SEED=1` | routed in 81 minutes of router1 (89 in all); core 87.15, mem 96.72, lrx 118.29, ltx 109.63, rx0 to rx3 133.74, 87.28, 134.59, 109.59 MHz |
| S11 | static, router1, none, 4 | 18,024 arcs left after 113 minutes, 53 s per 1,000; stopped |
| S13 | heap, router1, regions, 2 | routed in 92 minutes of router1; core 72.39, mem 117.25, lrx 137.19, ltx 121.40, rx0 to rx3 118.15, 141.72, 136.31, 132.71 MHz |
| S14 | heap, router1, regions, 3 | 25,560 arcs left after 93 minutes; stopped |
| S15 | as S4 (seed 2), netlist with carry chains kept in the MAC, link and parser | 157,904 arcs left after 13 minutes, 92 s per 1,000; stopped |
| S16 | as A-1 (seed 1), same netlist as S15 | routed in 73 minutes of router1; core 84.57, mem 138.75, lrx 134.70, ltx 140.63, rx0 to rx3 143.35, 128.01, 167.81, 129.79 MHz |

`--no-tmdriv` is refused by `scripts/check_flow.py` for the committed flow. S7
was run to see whether placement without timing routes at all. It does, and its
core clock is 19 MHz slower than S4's.

## Constant net

Before the tie step nextpnr drove every constant input that it could not fold
into a LUT from one LUT. In the router2 congestion map of a placement of the
untied netlist (iteration 2) that net was the most overused, with 1,093 wires,
ahead of the ready signals of the event stages and the reset copies. Its 4,042
loads were mostly LUT RAM address and data bits that synthesis ties to 0 or 1
(DPRAM address A 2,192, C 616, write ports about 730). `scripts/tie_constants.py`
gives each LUT RAM its own LUT4 with INIT 0 or 1 for those bits. On 1d973f4 it
adds 66 LUTs for 1,504 inputs, and the packer's constant net falls to 503 loads.

## router2

Every router2 run on this design, before and after the tie step, with and
without regions, timing-driven or not, followed one pattern. Overuse fell to
a minimum between iterations 7 and 11 and then rose every iteration while the
total wire count grew (S2: 1.27 M wires at the minimum, 1.32 M at iteration 15).
Earlier runs on untied netlists (68.5% and 71% of the LUT sites) showed the
same, with minima of 9,515 and 18,593 wires rising to 15,793 at iteration 20
and 24,480 at 13. We found no setting that changes this and did not look further
into the router.

## Shell regions

With the regions of `scripts/floorplan.py`, router1 stalled early on both
static placements (S3, S12). Heap placements with the regions routed slowly:
seed 1 stopped converging at about 40,000 arcs (S5), seed 3 had 25,560 arcs
left after 93 minutes when it was stopped (S14), and seed 2 routed in 92
minutes (S13). In S13 the PHY receive clocks but rx0 meet 125 MHz, while the
core falls to 72.4 MHz on a register-bus path from the link receiver to the
global registers, 13.81 ns with 11.80 ns of wire.

The router2 congestion maps at iteration 7 of two static placements, one with
the regions (S6, seed 3) and one without (seed 2), show where the regions hurt.
With them the overuse totals 44,926 against 25,717, and in 8-by-8 tile blocks
it peaks at 1,811 against 970. The peak lies at columns 32 to 80 and rows 24 to
64, where transport control, builder 2, parsers 0 and 3, allocator 0 and the
connection table meet. We read this as the regions pulling the shell logic to
the edges, so that the core units that talk to it are packed tighter in the
middle. The regions themselves keep no core logic out of the edge strips. The
nets with the most overused wires in both maps are the reset copies
(`unit_rst[3]`, `unit_rst[14]`), the ready signals of the builder stages
(`seg_ready`, `store_ready`) and a few of the LUT RAM tie drivers that serve
many cells.

The committed flow leaves the regions out, so the shell is not yet pinned to
the same regions in both variants.

## Carry chains in the shell

The worst paths of mem, lrx, ltx and the PHY receive clocks ran through short
sums built from LUTs. S16 kept the carry chains of every sum in `rtl/mac`,
`rtl/link` and `rtl/rx` and routed seed 1 with 58,127 LUT sites (69.5%, 756
more). Against A-1, the same seed with the committed netlist:

| Clock | Target | A-1 | S16 |
|---|---|---|---|
| core | 90 | 87.15 | 84.57 |
| mem | 125 | 96.72 | 138.75 |
| lrx | 150 | 118.29 | 134.70 |
| ltx | 150 | 109.63 | 140.63 |
| rx0 to rx3 | 125 | 87.28 to 134.59 | 128.01 to 167.81 |

Six of nine clocks meet their targets in S16 against three in A-1. The core
worst path of S16 goes from the transmit-room register of transport control to
the ready flop of a builder's segment stage, 11 levels and 9.44 ns of wire in
11.82 ns. The ltx worst path is the ltx reset fanning out to a synchronizer,
all wire. Seed 2 of this netlist stalled (S15). The flow takes these chains
from a63736e on (`runs/a-route-3.md`).

## What failed or was not checked

- At a1ae220, six of nine clocks miss their target on seed 2 and on seed 1.
  Core is 1.9% short on seed 2.
- Seeds 3 and 4 of the flow at a1ae220 stalled in router1 (S10, S11).
- The routed crossing bounds of `doc/clocks.rst` are not split by crossing.
- Variant B was not placed, because it needs 234 DP16KD of 208.

The picture (`a-route-2.png`) is the placement of A-2, one pixel block a logic
tile, coloured by unit: MACs orange, SDRAM channels brown, allocators blue,
builders green, parsers yellow, connection table purple, transport control red,
host link cyan, other logic grey.
