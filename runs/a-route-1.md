# Variant A, routing attempts at 91% and 85% use

Every run used nextpnr-ecp5 0.11.1 with `--85k --package CABGA554 --speed 8`,
the LPF of the commit named and no allow-fail or allow-unconstrained option.
The floorplan is `scripts/floorplan.py` (shell regions on logic cells), in its
first form for R1 and in its grouped form from R2 on. Seed 1 unless the row
gives another. The runs were started by hand with the options shown, reading
the netlist of `make synth` for the commit named.

## Runs

| Run | Netlist | LUT sites | Placer, router, floorplan, other | Outcome |
|---|---|---|---|---|
| R1 | 0c5da04 | 76,204 (91%) | static, router2, regions by name | strict legaliser, stopped after 25 min |
| R1h | 0c5da04 | 76,204 | heap, router2, regions by name, seed 2 | `Unable to find legal placement for cell 'u_core.g_channel[1].u_sdram.reg_valid_LUT4_Z'` |
| R1n | 0c5da04 | 76,204 | static, router2, no regions | placed; overuse fell to 18,586 wires at iteration 9 and rose to 22,374 at 14, stopped |
| R2 | 0c5da04 | 76,204 | static, router2, regions by cluster | placed; 26,946 overused wires at iteration 7, stopped |
| R3 | skid stages on every event stream (not committed) | 78,682 (94%) | static, router2, regions by cluster, seeds 1 and 2 | 41,379 and 41,640 overused wires at iterations 7 and 8, stopped |
| R5 | stages as committed | 70,712 (85%) | static, router2, regions by cluster, seeds 1 and 2 | 32,235 at best (seed 1, iteration 7), stopped at iteration 10 |
| R6n | stages as committed | 70,712 | static, router2, no regions | 20,238 at iteration 11, rising to 26,042 at 15, stopped |
| R6 | stages as committed | 70,712 | static, router1, regions | 269,515 of 324,981 arcs left after 130,000 iterations, 44 s per 1,000, stopped |
| R8 | f6ba690 | 70,743 (85%) | static, router1, regions, seeds 2 and 3 | 310,640 and 278,082 of about 325,300 arcs left, stalled at 43 and 159 s per 1,000, stopped |
| R11 | f6ba690, placement of a static run (seed 1) | 70,743 | router2 with alternate weights | 64,548 overused wires at iteration 1, 31,531 at 13, stopped |
| R7 | stages as committed | 70,712 | heap, router1, regions | 58,963 of 325,311 arcs left after 111 min of routing, 9 s per 1,000 iterations; the count fell by about 800 a minute in the last hour; stopped |
| R9 | f6ba690 | 70,743 | static, router1, regions, `--no-tmdriv` | 60,633 of 325,200 arcs left after 108 min of routing, 20 s per 1,000 iterations, about 200 arcs a minute in the last half hour; stopped |
| R12 | f6ba690 | 70,743 | static, router1, regions, `--no-tmdriv`, seed 2 | 127,581 of 325,145 arcs left after 65 min of routing, stalled at 63 s per 1,000 iterations; stopped |

"Stages as committed" is the RTL of f6ba690 without its last two fixes (the
0x6100 decode and the zero field of the link CRC word), which change a few
LUTs.

## Legaliser stall and its fix

The regions constrained cells by the unit in their name. Cells take their names
from nets, so a carry chain, a LUT RAM with its write port or a LUT with its flop
could carry names of two units, and the packer ties those into one cluster. A
cluster with members inside and outside a region has no legal site, so the
static placer's strict legaliser never finished (R1) and the heap placer gave up
(R1h). `scripts/floorplan.py` now groups the cells that the packer may tie and
gives each group the region of its majority; R2 and every later run with regions
legalised.

## Congestion

Placement of the 91% netlist left the router2 runs with 18,000 to 27,000
overused wires that did not fall further. Area work (allocator, transport
control, host link) and register stages took the design to 85%, but the overuse
with regions stayed above 30,000. router1 fares better on this device. With
timing-driven placement it stalled with most arcs unrouted; with
wirelength-driven placement (`--no-tmdriv`) it kept routing.

The router2 heat map of R11 (first iteration) shows overuse spread over the
whole device, densest in the middle columns where transport control, the
builders and the parsers meet. By net the most overused are the constant-zero
net of the packer (1,158 wires), the reset copy of transport control (253, about
7,000 loads) and the ready signals of the event stages into transport control.

| Wire type | Overused wires at iteration 1 |
|---|---|
| local tile wires (type NONE) | 25,618 |
| V02 | 12,292 |
| H06 | 9,011 |
| H01 | 5,967 |
| V01 | 4,547 |
| H00 | 4,237 |
| H02 | 1,549 |
| V06 | 792 |
| V00 | 535 |
| total | 64,548 |

Two fifths of the overuse sits on the local wires of a tile, in front of the
slice inputs, which points at the density of the packed slices more than at
long nets.

## Estimated timing after placement

nextpnr's estimate before routing, in MHz:

| Clock | Target | R1n (91%) | R2 (91%, regions) | R5 seed 1 (85%) | R8 seed 2 (f6ba690) | R7 (heap) | R9 (no tmdriv) |
|---|---|---|---|---|---|---|---|
| core | 90 | 62.0 | 53.9 | 67.1 | 61.4 | 51.2 | 59.3 |
| mem | 125 | 71.0 | 91.1 | 84.9 | 83.2 | 113.6 | 94.3 |
| ltx | 150 | 89.6 | 114.2 | 105.4 | 116.9 | 123.9 | 120.5 |
| lrx | 150 | 101.5 | 102.6 | 106.6 | 114.4 | 157.6 | 104.6 |

The register stages between units raised the core estimate from 53.9 to 61 to
67 MHz with regions, still far below 90 MHz. Without a routed run there is no
path report, so the cause of the remaining gap is not known; the estimate also
counts on wire delays of a placement that does not route.

## What follows

No run has routed variant A to the end. R7 and R9 were stopped with about
60,000 arcs left, and at their last rates each would have needed more than
another hour. No routed timing, hold or crossing-delay figure exists and no
bitstream was written. Placement estimates give the core clock 51 to 67 MHz
against 90.

- The design has to shrink well below 85% before nextpnr routes it. The largest
  excesses are transport control (10,900 LUTs against 2,500), the host link
  (9,542 against 3,000, of which about 3,000 are its sixteen crossing FIFOs) and
  the allocators (5,682 each against 2,500).
- `--no-tmdriv` is refused by `scripts/check_flow.py` for the committed flow,
  because timing closure needs timing-driven placement; R9 and R12 were run by
  hand to see whether the design routes at all.
- The packer's constant-zero net and the 7,000-load reset copy of transport
  control are worth a look once the overuse is lower.

The picture (`a-route-1.png`) is the placement of R9 before routing, one pixel
block a logic tile, coloured by unit: MACs orange, SDRAM channels brown,
allocators blue, builders green, parsers yellow, connection table purple,
transport control red, host link cyan, other logic grey.
