# Variant A with the word-register and word-clock cuts

Runs F-1 to F-4 are `make pnr VARIANT=A SEED=1` to `SEED=4` at 3064a06, started
together, with the flow of `runs/a-route-7.md`. The RTL adds to 4df20c7 the
staging register and credit queue of the MAC transmit side and the cuts of the
host-link word clocks in `link_rx`, `link_rx_phy` and `link_tx`. The netlist
packs into 59,383 LUT sites (71.0%), 48,254 flip-flops and 180 DP16KD.

Two trial runs, T2-1 and T2-2, placed 4df20c7 with the MAC change alone (seeds
1 and 2, same flow without the placement picture), beside the simulation runs.

## Result

| Seed | Run | Router1 | Outcome |
|---|---|---|---|
| 1 | F-1 | 42,691 arcs left after 11,262 s | stopped |
| 2 | F-2 | 6,227 s | routed, bitstream packs, core and lrx missed |
| 3 | F-3 | 3,121 s | routed, bitstream packs, lrx, rx1 and rx2 missed |
| 4 | F-4 | 14,770 arcs left after 11,187 s | stopped |

Fmax after routing, in MHz:

| Clock | Target | E-1 (4df20c7) | E-2 (4df20c7) | E-3 (4df20c7) | T2-1 | T2-2 | F-2 | F-3 |
|---|---|---|---|---|---|---|---|---|
| core | 90 | 95.77 | 95.24 | 95.69 | 94.81 | 80.47 | 84.00 | 93.07 |
| mem | 125 | 110.90 | 74.46 | 108.58 | 126.01 | 145.86 | 138.33 | 138.72 |
| lrx | 150 | 132.96 | 143.49 | 137.68 | 138.68 | 140.31 | 120.54 | 120.42 |
| ltx | 150 | 132.91 | 130.80 | 147.19 | 150.99 | 142.43 | 152.09 | 154.15 |
| rx0 | 125 | 169.23 | 152.04 | 125.27 | 132.68 | 147.19 | 140.83 | 147.89 |
| rx1 | 125 | 146.71 | 164.66 | 159.77 | 154.04 | 165.54 | 169.52 | 99.91 |
| rx2 | 125 | 153.54 | 114.21 | 181.95 | 145.96 | 167.93 | 127.13 | 95.07 |
| rx3 | 125 | 136.95 | 150.76 | 148.81 | 154.37 | 147.75 | 171.50 | 137.91 |
| osc | 25 | 126.37 | 128.57 | 112.04 | 112.10 | 118.64 | 112.88 | 116.62 |

No hold violation was reported. The routed timing check of `make pnr` fails on
every routed seed of 4df20c7 and on F-2 and F-3.

## What the change gained

The staging register took the MAC transmit side off the mem misses of
4df20c7: with the MAC change alone, mem went from 110.9 to 126.0 MHz on seed 1
and from 74.5 to 145.9 MHz on seed 2, and F-3 meets it at 138.7 MHz. The worst
mem path left is again in one MAC's transmit side (F-2 meets mem at 138.3 MHz too), now from the framing
registers through the byte multiplexer into the CRC, which sits by the RGMII
pins (F-3, 7.21 ns, MAC 3):

```
T2-1 mem  7.94 ns  MAC 0 framing -> CRC, 6.28 ns wire (x = 32..40 to x = 10..12)
F-3  mem  7.21 ns  MAC 3 framing -> CRC, 5.55 ns wire
```

ltx meets 150 MHz on F-2 and F-3 (152.1 and 154.2) and on T2-1 with the old
transmitter. Its
worst F-3 endpoint is the gearbox's input-done flag (6.49 ns).

## What missed

```
F-3 lrx  8.30 ns  crc_match -> verdict -> frame decision -> nak_requests, 6.11 ns wire
F-3 lrx  7.72 ns  the same cone into resume_got
F-3 lrx  7.60 ns  u_rx_phy word -> syndrome_p, wire from the lane training to the receiver
F-3 rx2 10.52 ns  MAC 2 receive: framing state -> staged FIFO word -> terminator_pending, 9.04 ns wire
F-3 rx1 10.01 ns  MAC 1 receive: the same cone, 8.53 ns wire
F-2 lrx  8.30 ns  the same cone as F-3 into nak_requests; syndrome_p 7.70 ns
F-2 core 11.90 ns connection table maintenance, table commands -> entries_moved, 9.53 ns wire
F-2 core 11.19 ns parser 2 counter LUT RAM write data
```

lrx fell from 133.0 to 143.5 MHz on the seeds of 4df20c7 to 120.4 and
120.5 MHz, below the figures stated before the change, although `link_engine`
gained 6 to 10 MHz out of context. It misses on the receiver's frame
decisions, where the CRC match, the verdict and the sequence distances of the
next header meet. Of the 43 endpoints above 6.17 ns in F-3 most are in that
cone, the rest in the syndrome stage, the session compare and the drain's size
flags. Out of context these paths take 5.0 to 5.5 ns, while here the receiver
is spread over x = 41 to 74 along the top edge. The change left the cone much
as it was (the bad verdict reached the distance selects before it too, and the
candidates are now paired by the step first, with an ahead flag added). Why
the full device places it wider was not traced. The syndrome stage takes the
word straight from the lane training, which is placed apart from the
receiver.

The core miss of F-2 is the connection table's maintenance, whose cone runs
from x = 3 to x = 117, and the LUT RAM counters of parser 2, all wire. The
core met on the three routed seeds of 4df20c7 and on F-3, and missed on T2-2
(80.5 MHz) with the MAC change alone, so its margin is small whatever the
word-clock logic does.

rx1 and rx2 miss on F-3 on the MAC receive side, in the same form as the transmit
miss that the change mended: the staged word register of `mac_rx` feeds the
receive FIFO's block RAM and is placed by it, while its load enable and its
synchronous set for the terminator come from the framing state by the RGMII
pins (`staged_word.LSR`, 9.1 to 9.5 ns, and `terminator_pending`). The change
did not reach this path, because it appeared on one seed of 4df20c7 only
(E-2, rx2 114.2 MHz) and was not traced then.

## Crossings

Largest routed delays between clock domains in F-3 (logic and wire), in ns,
against the smallest bound of `doc/clocks.rst`:

| From | To | F-3 | Bound |
|---|---|---|---|
| rx0 to rx3 | core | 2.75 to 3.32 | 8.0 |
| core | rx0 to rx3 | 1.18 to 2.74 | 84.00 | 8.0 |
| core | mem | 2.81 | 84.00 | 8.0 |
| mem | core | 3.85 | 138.33 | 8.0 |
| lrx | core, ltx | 3.04, 2.55 | 120.54 | 6.7 |
| core | lrx, ltx | 1.38, 1.19 | 84.00 | 6.7 |
| ltx | core, lrx | 1.82, 0.93 | 152.09 | 6.7 |
| osc | lrx, ltx | 2.00, 2.97 | 112.88 | 6.7 |
| osc | core, mem | 8.96, 5.84 | 112.88 | 11.1, 8.0 |
| osc | rx0 to rx3 | 7.23, 7.34, 8.99, 4.89 | 112.88 | 8.0 |
| core, mem, lrx, ltx | osc | at most 2.09 | 11.1 |

Paths between pins without a clock and the core, mem and osc domains (MDIO,
the SDRAM data output enable, the board reset input) reach 10.46 ns and are not
crossings of the list.

osc to rx2 passes its bound on the asynchronous assertion of the board reset
into the rx2 reset synchronizer (`u_clocks.g_rx[2].u_rx_sync`), as in E-2. The
release paths and the crossings one by one were not checked.

## What failed or was not checked

- No routed seed meets every clock.
- Seeds 1 and 4 were stopped unfinished after about 11,200 s of router1. Each
  routed almost no arc in its first 3,280 and 1,940 s.
- In F-2 osc to rx1 and rx2 (8.53, 9.01 ns) pass the 8.0 ns bound on the same
  board reset assertion; the crossing table above is that of F-3.
- The shell regions are still left out, and variant B was not placed.

The picture (`a-route-8.png`) is the placement of F-3.
