# Variant A with the receiver's verdict-order mend

Runs H-1 to H-8 are `make pnr VARIANT=A SEED=1` to `SEED=8` at 8abd68a, the
seeds of `runs/a-route-9.md`, all started together. The RTL differs from
960473b only in `link_rx`: a re-initialisation in the cycle of a good verdict
leaves the write pointer at the end of the committed frame, a lock loss no
longer steps the write pointer back under a frame that has become pending, and
a bad verdict in the cycle of a re-initialisation makes no NAK request. The
netlist packs into 59,793 LUT sites (71.5%), 48,726 flip-flops and 180 DP16KD.
Four simulation runs and, for part of the time, the CI run shared the machine.

## Result

| Seed | Run | Router1 | Outcome |
|---|---|---|---|
| 1 | H-1 | 14,804 s | routed, bitstream packs, lrx missed |
| 2 | H-2 | 9,074 arcs left after 16,122 s | stopped |
| 3 | H-3 | 3,989 s | routed, bitstream packs, core and ltx missed |
| 4 | H-4 | 14,960 s | routed, bitstream packs, core, lrx and ltx missed |
| 5 | H-5 | 15,022 arcs left after 16,234 s | stopped |
| 6 | H-6 | 10,473 s | routed, bitstream packs, core, lrx and ltx missed |
| 7 | H-7 | 13,398 s | routed, bitstream packs, lrx and ltx missed |
| 8 | H-8 | 6,759 s | routed, bitstream packs, core, lrx and ltx missed |

No seed meets every clock, so the routed timing check of `make pnr` fails on
all six routed seeds. Fmax after routing, in MHz, beside seed 1 of 960473b:

| Clock | Target | G-1 (960473b) | H-1 | H-3 | H-4 | H-6 | H-7 | H-8 |
|---|---|---|---|---|---|---|---|---|
| core | 90 | 97.71 | 97.35 | 84.85 | 88.58 | 89.79 | 97.88 | 87.54 |
| mem | 125 | 147.95 | 130.79 | 146.28 | 130.48 | 140.96 | 131.58 | 131.84 |
| lrx | 150 | 154.11 | 132.24 | 156.13 | 144.59 | 145.01 | 149.84 | 137.48 |
| ltx | 150 | 153.96 | 169.55 | 135.89 | 148.35 | 139.30 | 141.56 | 145.33 |
| rx0 | 125 | 178.44 | 188.47 | 188.93 | 147.02 | 163.11 | 163.40 | 127.88 |
| rx1 | 125 | 166.17 | 190.26 | 179.24 | 190.01 | 174.98 | 173.88 | 171.38 |
| rx2 | 125 | 196.81 | 190.84 | 175.81 | 148.70 | 174.98 | 187.69 | 170.21 |
| rx3 | 125 | 136.11 | 160.85 | 160.10 | 176.68 | 185.22 | 174.03 | 164.10 |
| osc | 25 | 125.50 | 136.99 | 131.16 | 132.33 | 110.17 | 145.88 | 132.00 |

```
H-1  Info: Router1 time 14804.11s
H-1  $glbnet$u_core.u_link.clk_lrx              132.24 MHz against  150.01 MHz  MISSED
H-1  timing: FAIL
H-7  $glbnet$clk_core                            97.88 MHz against   90.00 MHz  met
H-7  $glbnet$u_core.u_link.clk_lrx              149.84 MHz against  150.01 MHz  MISSED
```

## The NAK request count

H-1 meets every clock but lrx, and lrx misses on one path family only, the
NAK request count:

```
H-1 lrx 7.56 ns  header_valid (x = 94) -> match_next, stray and at_expected terms (x = 74)
                 -> nak_requests (x = 55 to 74), six LUT levels, 5.73 ns wire
    3 endpoints of clk_lrx above 6.60 ns
      7.56    3  u_core.u_link.u_engine.u_rx.nak_requests.DI
```

It is the worst lrx path of H-1, H-4 (6.92 ns), H-6 (6.90 ns), H-7 (6.67 ns)
and H-8 (7.27 ns). On G-1 it was not among the worst paths, and out of context
it took 4.4 to 4.7 ns at 960473b. The mend gates the NAK request of a bad
verdict with the re-initialisation term, which is one LUT of the INIT decode,
so the enable of `nak_requests` gained that term. The LUT depth before and after
was not compared. Out of context at
8abd68a the count takes 4.8 to 5.4 ns. Two copies of the RTL timed out of
context on seeds 1 and 2 confirm it: without the gate the count takes 4.69 and
4.71 ns, with the gate 5.33 and 5.41 ns, and with a gate on the INIT word's
flag alone 5.37 and 4.49 ns. Neither copy is in the RTL.

## The other misses

```
H-3 core 11.79 ns  SDRAM queue 1, client 1: buffer_write cone -> block RAM address
                   (x = 105 -> x = 58), 9.57 ns wire, the path of G-8
H-3 ltx   7.36 ns  rst_ltx (x = 3) -> u_status_ltx.meta LSR (x = 108), 6.68 ns wire
H-4 core 11.29 ns  SDRAM channel 1 u_down LUT RAM write data
H-6 core 11.14 ns  transport control transmit queue 1 LUT RAM write data
H-6 ltx   7.18 ns  u_tx.operating (x = 117) -> count_frame_out.CE (x = 31), 4.13 ns on one net
H-7 ltx   7.06 ns  u_tx.input_done_next -> window_next, and the rst_ltx LSR arcs at 6.63 ns
H-8 core 11.42 ns  SDRAM queue 1, client 1: buffer_write.CE
H-8 ltx   6.88 ns  rst_ltx (x = 2) -> u_status_ltx.meta LSR (x = 95), 6.20 ns wire
```

The core misses are the SDRAM queue and LUT RAM write paths already listed
for 960473b, and ltx misses on the assembler's decisions and on the ltx link
reset reaching the status synchronizer across the device. None of these paths
is in the changed logic.

Crossings, largest routed delay between clock domains in ns, against the
smallest bound of `doc/clocks.rst`, on the two seeds that meet the core:

| From | To | H-1 | H-7 | Bound |
|---|---|---|---|---|
| rx0 to rx3 | core | 2.58 to 3.22 | 2.61 to 3.20 | 8.0 |
| core | rx0 to rx3 | 1.25 to 2.31 | 1.34 to 2.91 | 8.0 |
| core | mem | 2.06 | 2.30 | 8.0 |
| mem | core | 3.74 | 4.63 | 8.0 |
| lrx | core, ltx | 2.82, 2.11 | 2.78, 1.65 | 6.7 |
| core | lrx, ltx | 1.79, 1.21 | 2.05, 1.66 | 6.7 |
| ltx | core, lrx | 1.79, 0.97 | 1.57, 0.91 | 6.7 |
| osc | lrx, ltx | 1.87, 3.06 | 2.30, 3.55 | 6.7 |
| osc | core, mem | 7.48, 7.73 | 6.54, 6.55 | 11.1, 8.0 |
| osc | rx0 to rx3 | 7.06, 9.61, 7.70, 2.88 | 7.08, 6.55, 8.60, 3.16 | 8.0 |

osc to rx1 on H-1 and osc to rx2 on H-7 pass the bound, as on the seeds of
3064a06, on the asynchronous assertion of the board reset into the reset
synchronizers. The crossings one by one and the release paths were not
checked.

## What follows

The mend of the verdict order holds in simulation (`tb_link_init_after_frame_a`
and `_b` pass, and failed on b6afa34), but its NAK gate costs the lrx clock on
five of six routed seeds. A gate that keeps the NAK enable at its former depth,
for example a request taken back a cycle after the re-initialisation, needs
another change and another layout. Seeds 2 and 5 were stopped to land the
results. The picture of the placement is that of H-1.
