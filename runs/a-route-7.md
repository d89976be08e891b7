# Variant A with the register stages and the host-link changes

Runs E-1 to E-4 are `make pnr VARIANT=A SEED=1` to `SEED=4` at 4df20c7, started
together beside the simulation runs, with the flow of `runs/a-route-5.md` plus
`--detailed-timing-report --write` (de77612, 5717c0c). The RTL adds to 941a963
the host-link cold reset on the word-clock edges and the word-clock path cuts
(5e52880 to 8072bcb, without the DP16KD output register of ad95fa8, which
4df20c7 takes out again) and the register stages chosen from the endpoint
lists of `runs/a-route-6.md` (b5276b8 to 0615e7a). The netlist packs into 59,513
LUT sites (71.2%), 47,873 flip-flops and 180 DP16KD.

## Result

| Seed | Run | Router1 | Outcome |
|---|---|---|---|
| 1 | E-1 | 3,940 s | routed, bitstream packs, three clocks missed |
| 2 | E-2 | 3,960 s | routed, bitstream packs, four clocks missed |
| 3 | E-3 | 5,401 s | routed, bitstream packs, three clocks missed |
| 4 | E-4 | 173,164 arcs left after 4,255 s, at about 300 s a thousand arcs | stopped |

Fmax after routing, in MHz:

| Clock | Target | D-3 (941a963) | E-1 | E-2 |
|---|---|---|---|---|
| core | 90 | 82.04 | 95.77 | 95.24 |
| mem | 125 | 127.52 | 110.90 | 74.46 |
| lrx | 150 | 146.86 | 132.96 | 143.49 |
| ltx | 150 | 143.31 | 132.91 | 130.80 |
| rx0 | 125 | 151.06 | 169.23 | 152.04 |
| rx1 | 125 | 167.62 | 146.71 | 164.66 |
| rx2 | 125 | 176.83 | 153.54 | 114.21 |
| rx3 | 125 | 127.31 | 136.95 | 150.76 |
| osc | 25 | 125.27 | 126.37 | 128.57 |

The core meets its clock on both routed seeds for the first time, with its
worst endpoints at 10.4 ns (the poison window of SDRAM queue 0, the counters of
the connection table, transport control's request queue and the MDIO start).

## What missed

```
E-1 mem   9.02 ns   MAC 1 framing state -> word register load enable, 5 LUT levels, 7.72 ns wire
E-2 mem  13.43 ns   MAC 2, the same cone, 12.14 ns wire between x = 16..18 and x = 80..84
E-1 lrx   7.52 ns   link receiver drop_frame from added_exact, 2.38 ns cells
E-1 ltx   7.52 ns   transmitter replay data (ram_data) from SEAL and the source word
E-2 ltx   7.64 ns   the same endpoint
```

Every mem miss is the transmit side of one MAC, whose framing logic and word
registers were placed in two groups far apart (MAC 1 in E-1 at y = 23 and
y = 56, MAC 2 in E-2 at x = 17 and x = 82). The path runs from the framing state
through the end-of-word test into the load enable of the 36-bit word register,
which sits by the transmit FIFO's block RAM, and back. The token register of
b5276b8 took the token FIFO off the CRC path (the D-2 miss) but not off this
one. lrx and ltx each miss on two or three endpoints, in the receiver's frame
drop decision and the transmitter's replay data, both at about 7.5 ns with
5.2 to 5.3 ns of wire. rx2 of E-2 misses on the MAC 2 receive side.

## Crossings

Largest routed delays between clock domains (logic and wire), in ns:

| From | To | E-1 | E-2 | Smallest bound in `doc/clocks.rst` |
|---|---|---|---|---|
| rx0 to rx3 | core | 2.60 to 3.15 | 2.48 to 2.95 | 8.0 |
| core | rx0 to rx3 | 1.71 to 3.64 | 1.64 to 2.89 | 8.0 |
| core | mem | 2.31 | 2.62 | 8.0 |
| mem | core | 3.87 | 6.97 | 8.0 |
| lrx | core | 2.50 | 2.76 | 6.7 |
| core | lrx, ltx | 2.09, 1.44 | 1.64, 2.33 | 6.7 |
| lrx | ltx | 1.45 | 1.65 | 6.7 |
| ltx | core | 2.76 | 2.77 | 11.1 |
| osc | lrx, ltx | 3.32, 3.35 | 2.28, 2.71 | 6.7 |
| osc | core, mem | 6.88, 7.22 | 7.11, 9.39 | 11.1, 8.0 |
| osc | rx0 to rx3 | 3.53 to 7.35 | 4.59 to 8.24 | 8.0 |

E-1 keeps every pair within its smallest bound. In E-2 osc to mem (9.39) and
osc to rx1 and rx2 (8.16 and 8.24) pass it, on the asynchronous assertion of
the board reset into reset synchronizers, as in D-2. The release paths and the
crossings one by one were not checked.

## What failed or was not checked

- No seed meets every clock. E-1 and E-3 miss mem, lrx and ltx, E-2 also rx2.
- E-4 stalled in router1 and was stopped. E-3 routed after the rest of this
  record was written: core 95.69, mem 108.58, lrx 137.68, ltx 147.19, rx0 125.27,
  rx1 159.77, rx2 181.95, rx3 148.81 and osc 112.04 MHz. Its paths and crossings
  were not listed.
- The shell regions are still left out, and variant B was not placed.

The picture (`a-route-7.png`) is the placement of E-1.
