# Variant A after the mends of a14f4b1

a14f4b1 is one change of the RTL for the defects found after the routing of
a63736e (receive admission, far-side resets, host-link rates, idle chain
records, register decode, frame lengths and counts). Runs C-1 to C-4 are
`make pnr VARIANT=A SEED=1` to `SEED=4` at 4560435 (RTL of a14f4b1), started
together on one machine beside the simulation runs. Every run used
nextpnr-ecp5 0.11.1 with `--85k --package CABGA554 --speed 8`, the static
placer, router1, the LPF and no allow-fail or allow-unconstrained option, from
the tied netlist of `make tied` (67 drivers for 1,505 constant LUT RAM inputs).
The flow is that of `runs/a-route-3.md`.

## Result

| Seed | Run | Router1 | Outcome |
|---|---|---|---|
| 1 | C-1 | 4,861 s | routed, bitstream packs, three clocks missed |
| 2 | C-2 | 3,812 s | routed, bitstream packs, five clocks missed |
| 3 | C-3 | 24,377 arcs left after about 5,020 s | stopped for the runs of 941a963 |
| 4 | C-4 | 16,956 arcs left after about 5,000 s | stopped for the runs of 941a963 |

Utilisation after routing (both routed seeds):

| Resource | Used | Available | Share |
|---|---|---|---|
| LUT sites (TRELLIS_COMB) | 59,452 | 83,640 | 71.1% |
| Flip-flops | 46,941 | 83,640 | 56.1% |
| LUT RAM write ports (TRELLIS_RAMW) | 1,160 | 10,455 | 11.1% |
| DP16KD | 180 | 208 | 86.5% |
| I/O cells | 208 | 365 | 57.0% |
| IOLOGIC, SIOLOGIC | 101, 82 | 224, 141 | |
| EHXPLLL | 3 | 4 | |
| DCCA | 9 | 56 | |

Fmax after routing, in MHz, against B-1 of `runs/a-route-3.md` (a63736e, seed 1):

| Clock | Target | B-1 | C-1 | C-2 |
|---|---|---|---|---|
| core | 90 | 84.57 | 91.12 met | 88.20 |
| mem | 125 | 138.75 | 76.05 | 113.05 |
| lrx | 150 | 134.70 | 136.00 | 136.07 |
| ltx | 150 | 140.63 | 157.43 met | 133.64 |
| rx0 | 125 | 143.35 | 178.41 | 173.22 |
| rx1 | 125 | 128.01 | 149.16 | 141.94 |
| rx2 | 125 | 167.81 | 175.72 | 111.74 |
| rx3 | 125 | 129.79 | 159.21 | 132.07 |
| osc | 25 | 129.47 | 109.51 | 116.12 |

nextpnr printed no hold violation in either routed run.

## Worst paths

| Run, clock | Path | Delay (ns) | Cells and wire (ns) |
|---|---|---|---|
| C-1 mem | MAC 2 transmit token to the output flag of its transmit FIFO, four hops between columns 32 and 98 | 13.15 | 5 levels, 1.29 cells, 11.85 wire |
| C-1 lrx | `drop_frame` decision of the link receiver | 7.36 | 9 levels, 2.02 cells, 5.34 wire |
| C-1 core | register-bus request into the LUT RAM of the connection table counts | 10.98 | 32 levels through a carry chain, 3.10 cells, 7.88 wire |
| C-2 core | word valid of parser 2 into the write pointer of its descriptor queue | 11.33 | 7 levels, 1.65 cells, 9.68 wire |
| C-2 ltx | ltx reset to the status synchronizer of the link engine | 7.48 | 0 levels, 0.68 cells, 6.80 wire |
| C-2 rx2 | byte count of MAC 2 receive into the reset of its outcome register | 8.95 | 5 levels, 1.58 cells, 7.37 wire |

The mends moved the core from 84.6 to 91.1 MHz on seed 1, now met, and the
transport-control path of B-1 is gone from the top. The mem clock lost most:
in C-1 the transmit side of MAC 2 is placed in two groups 62 columns apart, and
its worst path crosses between them four times. In C-2 the same kind of path
in MAC 1 gives 113 MHz. The transmit FIFO output and its token reads gained the
core-reset hold of the mem side in a14f4b1, but the logic depth of the path (5
levels) is small, so the cause is placement. The ltx reset net is again the
worst ltx path on seed 2.

Largest routed delays between clock domains in C-1, in ns (wire and cells of
the worst path of each pair):

| From | To | Delay | Smallest bound of the pair in `doc/clocks.rst` |
|---|---|---|---|
| rx0 to rx3 | core | 2.59 to 2.78 | 8.0 |
| core | rx0 to rx3 | 1.47 to 1.91 | 8.0 |
| core | mem | 3.19 | 8.0 |
| mem | core | 3.86 | 8.0 |
| lrx | core | 3.41 | 6.7 |
| core | lrx, ltx | 2.76, 2.97 | 6.7 |
| lrx | ltx | 2.82 | 6.7 |
| ltx | core | 2.06 | 11.1 |
| osc | lrx, ltx | 3.26, 3.47 | 6.7 |
| osc | core, mem | 7.74, 6.29 | 11.1, 8.0 |
| osc | rx0 to rx3 | 3.87 to 9.45 | 8.0 |

Every pair is within the smallest bound listed for it except osc to rx0, rx1
and rx2 (8.40, 9.27 and 9.45 ns), whose worst paths are again the asynchronous
assertion of the board reset into the receive reset synchronizers. The release
paths and the crossings one by one were not checked.

## What failed or was not checked

- C-1 misses mem (76.1 against 125) and lrx (136.0 against 150). C-2 misses
  core, mem, lrx, ltx and rx2.
- Seeds 3 and 4 had not finished after 84 minutes of routing and were stopped
  when a defect found by simulation after a14f4b1 (transmit completions waiting
  for queue room behind segment events) was mended in 941a963, whose runs are
  below.
- The shell regions are still left out, and variant B was not placed.

The picture (`a-route-4.png`) is the placement of C-1, one pixel block a logic
tile, coloured by unit: MACs orange, SDRAM channels brown, allocators blue,
builders green, parsers yellow, connection table purple, transport control red,
host link cyan, other logic grey.
