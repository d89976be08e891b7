# Variant A with carry chains in the shell

From a63736e, synthesis keeps the carry chains of the MACs, the host link and
the parsers, and `make pnr` runs seed 1 by default. The run record of the flow
before it, and of the runs that led to this change, is `runs/a-route-2.md`.
Every run used nextpnr-ecp5 0.11.1 with `--85k --package CABGA554 --speed 8`,
the LPF and no allow-fail or allow-unconstrained option, from the tied netlist
of `make tied` at a63736e (RTL of 1d973f4).

## Result

Run B-1 is `make pnr VARIANT=A SEED=1` at a63736e: static placer, router1,
timing-driven, no shell regions. It took 76 minutes on one core, 68 of them in
router1 (287,713 arcs). Its netlist is byte for byte the one of run S16 in
`runs/a-route-2.md`, and nextpnr gave the same checksums after packing,
placement and routing.

Utilisation after routing:

| Resource | Used | Available | Share |
|---|---|---|---|
| LUT sites (TRELLIS_COMB) | 58,127 | 83,640 | 69.5% |
| Flip-flops | 46,366 | 83,640 | 55.4% |
| LUT RAM write ports (TRELLIS_RAMW) | 1,143 | 10,455 | 10.9% |
| DP16KD | 180 | 208 | 86.5% |
| I/O cells (pairs count once) | 208 | 365 | 57.0% |
| IOLOGIC, SIOLOGIC | 101, 82 | 224, 141 | |
| EHXPLLL | 3 | 4 | |
| Global clock buffers (DCCA) | 9 | 56 | |

Fmax after routing, from the report of B-1:

| Clock | Target (MHz) | Routed (MHz) | Estimate after placement (MHz) | State |
|---|---|---|---|---|
| core | 90 | 84.57 | 67.86 | missed by 6.0% |
| mem | 125 | 138.75 | 100.18 | met |
| lrx (link word clock in) | 150 | 134.70 | 116.13 | missed by 10.2% |
| ltx (link word clock out) | 150 | 140.63 | 89.11 | missed by 6.2% |
| rx0 | 125 | 143.35 | 107.16 | met |
| rx1 | 125 | 128.01 | 89.71 | met |
| rx2 | 125 | 167.81 | 142.63 | met |
| rx3 | 125 | 129.79 | 106.96 | met |
| osc | 25 | 129.47 | 83.18 | met |

The 300 MHz edge clocks drive only IOLOGIC and have no fabric path in the
report. nextpnr printed no hold violation. The bitstream packs.

## Worst paths

| Clock | Path | Delay (ns) | Cells and wire (ns) |
|---|---|---|---|
| core | transmit-room register of transport control to the ready flop of the segment stage of port 1 | 11.82 | 11 levels, 2.38 cells, 9.44 wire |
| rx1 | `terminator_pending` of MAC 1 receive to its word request | 7.81 | 6 levels, 1.48 cells, 6.33 wire |
| rx3 | `data_bytes` of MAC 3 receive to `terminator_pending` | 7.70 | 6 levels, 1.48 cells, 6.22 wire |
| lrx | `crc_match` to `nak_requests` of the link receiver | 7.42 | 9 levels, 2.02 cells, 5.42 wire |
| mem | byte count of MAC 0 transmit to its token read | 7.21 | 7 levels, 1.66 cells, 5.55 wire |
| ltx | ltx reset to the status synchronizer of the link engine | 7.11 | 0 levels, 0.69 cells, 6.43 wire |

The core misses by 6%. Its worst path runs from transport control in the
middle of the device to a builder's segment stage, and wire is four fifths of
it. ltx misses by 6% on the reset net of its domain, which fans out across the
link engine. lrx misses by 10%.

Largest routed delays between clock domains, in ns:

| From | To | Delay | Smallest bound of the pair in `doc/clocks.rst` |
|---|---|---|---|
| rx0 to rx3 | core | 2.96 to 4.88 | 8.0 |
| core | rx0 to rx3 | 2.91 to 4.16 | 8.0 |
| core | mem | 3.55 | 8.0 |
| mem | core | 6.00 | 8.0 |
| lrx | core | 3.52 | 6.7 |
| core | lrx, ltx | 3.53, 3.38 | 6.7 |
| lrx | ltx | 2.07 | 6.7 |
| ltx | core | 3.06 | 11.1 |
| osc | lrx, ltx | 3.60, 3.33 | 6.7 |
| osc | core, mem | 6.17, 6.43 | 11.1, 8.0 |
| osc | rx0 to rx3 | 3.48 to 8.26 | 8.0 |

Each figure is the worst path of a pair of domains. Every pair is within the
smallest bound of the crossings listed for it, except osc to rx1 and rx2
(8.09 and 8.26 ns). Those two worst paths are the asynchronous assertion of the
board reset into the reset synchronizers of the receive domains, which needs no
bound. Whether a release path of those pairs stays within 8.0 ns was not
checked, and no figure was split by crossing.

## Seeds

| Seed | Run | Outcome |
|---|---|---|
| 1 | B-1 | routed (above) |
| 2 | S15 of `runs/a-route-2.md`, same netlist | 157,904 arcs left after 13 minutes of routing, 92 s per 1,000 iterations; stopped |
| 3 | B-3, `make pnr VARIANT=A SEED=3` | 287,616 arcs left after 26 minutes of routing, 151 s per 1,000 iterations; stopped |
| 4 | B-4, `make pnr VARIANT=A SEED=4` | 42,239 arcs left after 72 minutes of routing, 15 s per 1,000 iterations; still routing when this record was written |

## What failed or was not checked

- Core (84.6 against 90 MHz), lrx (134.7 against 150) and ltx (140.6 against
  150) miss their targets.
- Seeds 2 and 3 stall in router1, and seed 4 had not finished.
- The shell regions are still left out (`runs/a-route-2.md`).
- Variant B was not placed, because it needs 234 DP16KD of 208.

The picture (`a-route-3.png`) is the placement of B-1, one pixel block a logic
tile, coloured by unit: MACs orange, SDRAM channels brown, allocators blue,
builders green, parsers yellow, connection table purple, transport control red,
host link cyan, other logic grey.
