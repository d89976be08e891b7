# Variant A with the NAK step after the verdict and staged far writes

Runs J-1 to J-8 are `make pnr VARIANT=A SEED=1` to `SEED=8` at f14874f, the
seeds of `runs/a-route-10.md`, all started together. The RTL differs from
8abd68a in five places:

- the receiver steps the NAK request of a bad verdict a cycle after the verdict,
  from its registered NAKS event, so the enable of the request count no longer
  carries the INIT decode;
- the sender and its status synchronizer take the outbound gearing reset
  through two registered copies;
- the sender's frame and replay counter events are registered twice;
- each SDRAM client write buffer is written from a register stage;
- the SDRAM channel's core to mem FIFO writes its LUT RAM from flops
  (`async_fifo` with `STAGED`).

The netlist packs into 59,820 LUT sites (71.5%), 49,168 flip-flops and 180
DP16KD. The CI run, the directed cases, the coverage, long, four-state and
netlist runs and two helper builds shared the machine for the first three
hours.

## Result

| Seed | Run | Router1 | Outcome |
|---|---|---|---|
| 1 | J-1 | 11,568 s | routed, bitstream packs, ltx missed |
| 2 | J-2 | 20,397 arcs left after 17,308 s | stopped |
| 3 | J-3 | 17,305 s | routed, bitstream packs, ltx missed |
| 4 | J-4 | 7,914 s | routed, bitstream packs, ltx missed |
| 5 | J-5 | 7,714 s | routed, bitstream packs, core, lrx and ltx missed |
| 6 | J-6 | 17,177 s | routed, bitstream packs, core, mem and ltx missed |
| 7 | J-7 | 12,424 s | routed, bitstream packs, ltx missed |
| 8 | J-8 | 18,909 arcs left after 17,320 s | stopped |

No routed seed meets every clock, so the routed timing check of `make pnr`
fails on every routed seed. Every routed seed packs its bitstream. Fmax after
routing, in MHz, beside seed 1 of 8abd68a and 960473b:

| Clock | Target | G-1 (960473b) | H-1 (8abd68a) | J-1 | J-3 | J-4 | J-5 | J-6 | J-7 |
|---|---|---|---|---|---|---|---|---|---|
| core | 90 | 97.71 | 97.35 | 93.54 | 100.90 | 93.22 | 88.39 | 87.67 | 94.60 |
| mem | 125 | 147.95 | 130.79 | 132.56 | 133.37 | 132.14 | 137.46 | 111.99 | 126.23 |
| lrx | 150 | 154.11 | 132.24 | 157.63 | 152.93 | 161.16 | 148.06 | 167.67 | 165.65 |
| ltx | 150 | 153.96 | 169.55 | 144.70 | 138.99 | 145.24 | 141.18 | 138.93 | 148.90 |
| rx0 | 125 | 178.44 | 188.47 | 184.13 | 184.37 | 185.63 | 135.48 | 170.24 | 158.18 |
| rx1 | 125 | 166.17 | 190.26 | 165.56 | 181.16 | 147.23 | 183.32 | 183.72 | 161.06 |
| rx2 | 125 | 196.81 | 190.84 | 186.50 | 194.44 | 183.76 | 194.63 | 135.19 | 192.12 |
| rx3 | 125 | 136.11 | 160.85 | 141.12 | 149.08 | 178.32 | 138.73 | 143.06 | 149.81 |
| osc | 25 | 125.50 | 136.99 | 153.85 | 162.28 | 139.72 | 154.61 | 132.36 | 139.41 |

```
J-1  Info: Router1 time 11568.04s
J-1  $glbnet$u_core.u_link.clk_lrx              157.63 MHz against  150.01 MHz  met
J-1  $glbnet$u_core.u_link.clk_ltx              144.70 MHz against  150.01 MHz  MISSED
J-7  $glbnet$u_core.u_link.clk_ltx              148.90 MHz against  150.01 MHz  MISSED
J-7  timing: FAIL
```

## The NAK request count

The lrx clock is met on five of six routed seeds and missed on seed 5. The NAK
request count, which was the worst lrx path of five seeds of 8abd68a (6.67 to
7.56 ns), takes 5.90 to 6.75 ns:

| Seed | NAK request count | Worst lrx path |
|---|---|---|
| 1 | 6.22 ns | an inbound crossing buffer's free count, 6.34 ns |
| 3 | 6.54 ns | the NAK request count |
| 4 | 6.20 ns | the NAK request count |
| 5 | 6.75 ns | the NAK request count |
| 6 | 5.90 ns | the header check in `link_rx_phy`, 5.96 ns |
| 7 | 6.01 ns | the header check in `link_rx_phy`, 6.04 ns |

On seed 5 the path is the frame terms of the request, not the verdict's:

```
J-5 lrx 6.75 ns  run (x = 47) -> rx_state, resume_got term (x = 52) -> stray and at_expected terms (x = 70)
                 -> nak_requests (x = 42), six LUT levels, 1.12, 1.03 and 1.47 ns on three nets
```

These terms were in the enable at 960473b too. The request no longer waits on
the INIT decode, but it still gathers the run and resume flags, the header
distance and the stray word into one enable, and the placer spreads them over
x = 42 to 70 on this seed.

## The assembler's next state

ltx misses on every routed seed, on one endpoint family, the assembler's
next-state decision in `link_tx` (`assemble_next`, the flops of the sender's
main block whose inputs are `input_done_next`, `new_session`, `spare_valid`
and `word_exact`):

```
J-1 ltx 6.91 ns  ten LUT levels within x = 21 to 24, y = 80 to 83, 0.12 to 1.10 ns a net
J-3 ltx 7.20 ns  and count_frame_out.CE 6.37 ns
J-4 ltx 6.89 ns  input_done_next -> assemble_next, nine LUT levels within x = 9 to 15
J-5 ltx 7.08 ns  and count_frame_out.CE 7.05 ns, link_ready.CE 7.02 ns
J-6 ltx 7.20 ns  and count_frame_out.CE, link_ready.CE 6.55 ns
J-7 ltx 6.72 ns  assemble_next only
```

The path is local, and its length is logic depth. Out of context
(`link_engine`, seeds 1 to 4) it does not reach 5.7 ns, while in the routed
design each of its nets takes 0.3 to 1.1 ns. At 8abd68a the same decisions
(`input_done_next` into `window_next`) were among the ltx misses of seed 7. The
two registered copies of the gearing reset took the reset arcs out of the worst
ltx paths on every routed seed. On seeds 5 and 6 `count_frame_out` still
misses: the counter event registers were doubled after it, but the event
itself is enabled by `operating` and the assembler decisions.

## The core and mem clocks

The core is met on seeds 1, 3, 4 and 7 (93.2 to 100.9 MHz). Seed 5 misses it
(88.4 MHz) on the connection table's `read_index` (11.31 ns, a 5.03 ns net from
x = 30 to x = 115), a port's memory read stage (11.01 ns) and the SDRAM
queue's `in_poison_next` (10.90 ns). Seed 6 misses it (87.7 MHz) on the clock
enable of the MDIO master's `phy_mdc` and 19 more flops (11.41 ns) and on the
LUT RAM write data of a transport-control transmit queue (11.26 ns). The SDRAM queue's client write and the
core to mem FIFO's LUT RAM write data, which missed on seeds 3, 4 and 8 of
8abd68a, are not among the core endpoints above 9.6 ns on any seed routed
here. The LUT RAM write data of transport control's transmit queues, which
missed on seed 6 of 8abd68a and was not changed, takes 9.88 to 11.26 ns on the
routed seeds. mem misses on seed 6 (112.0 MHz) on the load enable of a MAC
transmit side's `word_ready` (8.93 ns, 36 endpoints), the MAC transmit framing
path already listed for 960473b. rx0 to rx3 and osc are met on every routed
seed.

Crossings, largest routed delay between clock domains in ns, against the
smallest bound of `doc/clocks.rst`:

| From | To | J-1 | J-3 | J-4 | J-5 | J-6 | J-7 | Bound |
|---|---|---|---|---|---|---|---|---|
| rx0 to rx3 | core | 2.85 to 4.01 | 2.72 to 3.56 | 2.77 to 2.97 | 2.84 to 3.53 | 2.64 to 3.21 | 2.67 to 3.08 | 8.0 |
| core | rx0 to rx3 | 1.38 to 2.77 | 2.09 to 2.46 | 1.32 to 2.34 | 2.27 to 2.72 | 2.11 to 2.73 | 1.26 to 2.44 | 8.0 |
| core | mem | 2.81 | 2.72 | 2.71 | 2.40 | 2.47 | 1.91 | 8.0 |
| mem | core | 4.09 | 4.97 | 4.74 | 4.88 | 4.42 | 4.24 | 8.0 |
| lrx | core, ltx | 2.72, 2.72 | 3.00, 1.87 | 2.46, 1.31 | 4.15, 1.65 | 2.97, 1.81 | 2.70, 3.07 | 6.7 |
| core | lrx, ltx | 1.42, 1.20 | 1.45, 1.27 | 1.79, 1.39 | 1.93, 1.40 | 1.55, 1.34 | 2.31, 1.50 | 6.7 |
| ltx | core, lrx | 1.65, 0.93 | 2.60, 0.79 | 1.83, 0.91 | 4.07, 0.94 | 1.87, 0.77 | 1.59, 0.94 | 6.7 |
| osc | lrx, ltx | 2.97, 2.59 | 3.51, 3.14 | 2.28, 2.57 | 2.31, 3.32 | 2.75, 3.43 | 1.96, 3.09 | 6.7 |
| osc | core, mem | 4.94, 5.46 | 8.39, 5.94 | 4.83, 6.15 | 4.83, 6.03 | 7.55, 7.97 | 6.46, 7.77 | 11.1, 8.0 |
| osc | rx0 to rx3 | 5.70, 5.28, 4.94, 2.67 | 8.10, 6.10, 5.88, 2.03 | 6.41, 8.97, 9.26, 3.98 | 5.18, 7.08, 7.35, 2.87 | 8.32, 8.48, 8.34, 3.62 | 7.74, 7.81, 9.86, 3.51 | 8.0 |

osc to rx0 on J-3, osc to rx1 and rx2 on J-4, osc to rx0 to rx2 on J-6 and osc
to rx2 on J-7 pass the bound, as on seeds 1 and 7 of 8abd68a, where the
asynchronous assertion of the board reset into the reset synchronizers was the
cause. The paths behind these figures, the
crossings one by one and the release paths were not checked here.

## What follows

The NAK step took the lrx miss of seed 1 away (132.2 to 157.6 MHz) and lrx is
met on five of six routed seeds. The layout now misses ltx on every routed
seed, by 0.7 to 7.4%, on the assembler's next-state decision, which needs
fewer LUT levels or a register stage in the assembler. That is another change
and another layout. Seeds 2 and 8 were stopped in router1 to land the results.
The picture of the placement is that of J-1.
