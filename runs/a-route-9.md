# Variant A with the routed-path mends and the board reset copies

Runs G-1 to G-4 are `make pnr VARIANT=A SEED=1` to `SEED=4` at 960473b,
started together with the flow of `runs/a-route-8.md`. G-5 to G-8 are seeds 5
to 8 of the same netlist, started 110 minutes later when G-1 to G-4 routed
slowly. The RTL adds to 3064a06 the MAC receive handoff and write stage, the
MAC transmit line stage, the registered verdicts, pending flags, header check
and lane flags of the host-link receiver, the staged counters and flags of the
connection table, parser and segment builder, and a board reset copy for the
request and notice flops of each domain. The netlist packs into 59,814 LUT
sites (71.5%), 48,725 flip-flops and 180 DP16KD.

D-1 and D-4 are diagnosis runs before the change, and D-G4 and D-G1 after it.

## Why router1 stalled

D-1 and D-4 re-ran seeds 1 and 4 of 3064a06 on the netlist of F-1 and F-4
with `--debug-router`, and were stopped a few minutes into router1. Placement
is deterministic, so both repeat F-1 and F-4 up to routing, and both stall in
the same way as they did:

```
D-1  Info:       3000 |     2836        163 |  965    35 |    293820|      45.78      89.68|
D-1  5,656 arcs routed, every one on u_clocks.rst_board:
       1,667 to X7/Y11/LSR3_SLICE, 1,437 to LSR0_SLICE, 1,304 to LSR1_SLICE, 1,082 to LSR2_SLICE
D-4  3,743 arcs routed on u_clocks.rst_board, to X8/Y9/LSR0_SLICE ... LSR3_SLICE (850 to 1,076 each)
```

The board reset leaves its synchronizer at the bottom right (X124/Y90), and its
asynchronous set reached the request, hold and notice flops of every domain.
The placer puts those flops by the units that read the notices, so on both
seeds four slices of one tile at the top left took the board reset on their
LSR pins. The four arcs share the tile's two LSR wires and the zero-length
wires that feed them, each takes its own 8.5 ns route, and each rips up the
others (`ripup wire X7/Y11/LSR0`, `X7/Y11/V00T0100` and the long wires along
Y = 90 and X = 10).

960473b gives each domain's request and notice flops a `reset_copy` of the
board reset, so the far tiles see a local net. That took the stall of seed 1
away. D-G4 (seed 4 at 960473b, same method) still stalls on the board reset,
now into three LSR pins of tile X35/Y6:

```
D-G4 3,104 arcs routed, every one on u_clocks.rst_board, source X122/Y91/Q4_SLICE,
       1,061 to X35/Y6/LSR1_SLICE, 1,022 to LSR2_SLICE, 1,021 to LSR0_SLICE
```

The board reset's remaining asynchronous loads are the soft-reset and lock
synchronizers of `clock_reset` (20 flops), which the placer pulls towards the
register bus. G-4 routed its first 2,000 arcs after 581 s, against 1,940 s for
F-4 and 3,280 s for F-1, and then went on.

## Result

| Seed | Run | Router1 | Outcome |
|---|---|---|---|
| 1 | G-1 | 11,697 s | routed, bitstream packs, every clock met, timing check passes |
| 2 | G-2 | 43,478 arcs left after 14,205 s | stopped |
| 3 | G-3 | 19,561 arcs left after 14,167 s | stopped |
| 4 | G-4 | 14,144 s | routed, bitstream packs, core, mem and ltx missed |
| 5 | G-5 | 19,684 arcs left after 7,387 s | stopped |
| 6 | G-6 | 43,360 arcs left after 7,400 s | stopped |
| 7 | G-7 | 66,101 arcs left after 7,379 s | stopped |
| 8 | G-8 | 4,652 s | routed, bitstream packs, core, lrx and ltx missed |

Fmax after routing, in MHz, beside the routed seeds of 3064a06:

| Clock | Target | F-2 (3064a06) | F-3 (3064a06) | G-1 | G-4 | G-8 |
|---|---|---|---|---|---|---|
| core | 90 | 84.00 | 93.07 | 97.71 | 84.36 | 78.90 |
| mem | 125 | 138.33 | 138.72 | 147.95 | 123.32 | 130.60 |
| lrx | 150 | 120.54 | 120.42 | 154.11 | 161.08 | 145.60 |
| ltx | 150 | 152.09 | 154.15 | 153.96 | 136.30 | 149.21 |
| rx0 | 125 | 140.83 | 147.89 | 178.44 | 169.06 | 127.32 |
| rx1 | 125 | 169.52 | 99.91 | 166.17 | 189.57 | 187.51 |
| rx2 | 125 | 127.13 | 95.07 | 196.81 | 174.49 | 186.39 |
| rx3 | 125 | 171.50 | 137.91 | 136.11 | 172.09 | 156.01 |
| osc | 25 | 112.88 | 116.62 | 125.50 | 120.95 | 131.15 |

The routed timing check of `make pnr` failed on F-2 and F-3 and passes on G-1
(`timing: met`, exit 0); it fails on G-4 and G-8. No hold violation was reported. Router1 took G-1 to G-4
longer than F-2 and F-3: at 6,000 s they still had 30,519 to 95,018 arcs left,
where F-2 had 6,224 and F-3 had finished. G-8 finished in 4,652 s.

```
G-1  Info: Router1 time 11696.67s
G-1  $glbnet$u_core.u_link.clk_lrx              154.11 MHz against  150.01 MHz  met
G-1  timing: met
G-8  Info: Router1 time 4652.05s
G-8  $glbnet$clk_core                            78.90 MHz against   90.00 MHz  MISSED
```

## What changed on the critical paths

On G-1 no endpoint of core or mem comes within 0.8 ns of its period. The
worst lrx path is the header check built in the physical layer
(`u_rx_phy.word_check`, 6.49 ns, 5.19 ns of it wire from the lane registers at
y = 54 to the check at y = 85), and the worst ltx path the assembler's next
state (`u_tx.assemble_next`, 6.49 ns), with the completion buffer's read enable
(20 endpoints, 6.08 ns) behind it. The frame-decision cone of F-2 and F-3 (8.3
ns into `nak_requests`) and the MAC receive misses of F-3 (`terminator_pending`,
`staged_word.LSR`) appear on none of the three routed seeds.

G-4 and G-8 miss three clocks each:

```
G-4 core 11.85 ns  SDRAM queue 0: issue pointer (x = 89) -> issue array LUT RAM (x = 40)
                   -> in_poison_next cone, 9.16 ns wire (the path that seed 3 of
                   3064a06 showed at 10.73 ns, not mended)
G-4 mem   8.11 ns  MAC 3 transmit word_ready.CE, the framing load enable, 6.81 ns wire
G-4 ltx   7.34 ns  assembler next state (u_tx.assemble_next), 5.32 ns wire
```


```
G-8 core 12.68 ns  SDRAM queue 0, client 0: fill pointer -> buffer write -> port 0 write
                   data stage -> word taken -> buffer write -> block RAM address,
                   10.64 ns wire, the last hop 4.06 ns from x = 27 to the RAM at x = 102
G-8 lrx   6.87 ns  header_valid -> match_next (the CRC compare of CHECK), 5.39 ns wire
G-8 ltx   6.70 ns  149.21 MHz
```

The core path of G-8 is a block RAM address driven from logic 75 columns away, of the
same form as the MAC transmit miss of 4df20c7, and it was not among the paths
of the routing record of 3064a06. `match_next` is the bitwise CRC compare that
960473b added to cut the frame decision.

Crossings on G-1, largest routed delay between clock domains in ns, against the
smallest bound of `doc/clocks.rst`:

| From | To | G-1 | Bound |
|---|---|---|---|
| rx0 to rx3 | core | 3.06 to 4.63 | 8.0 |
| core | rx0 to rx3 | 1.57 to 3.63 | 8.0 |
| core | mem | 3.43 | 8.0 |
| mem | core | 4.13 | 8.0 |
| lrx | core, ltx | 2.45, 2.11 | 6.7 |
| core | lrx, ltx | 1.58, 1.27 | 6.7 |
| ltx | core, lrx | 1.44, 0.92 | 6.7 |
| osc | lrx, ltx | 2.86, 2.97 | 6.7 |
| osc | core, mem | 8.02, 7.35 | 11.1, 8.0 |
| osc | rx0 to rx3 | 6.14, 7.34, 7.83, 6.26 | 8.0 |

Every pair is within its bound on G-1. The crossings one by one and the release
paths were not checked.

## Router1 on the new netlist

D-G1 repeated G-1 with `--debug-router` and was stopped at 2,228 s of router1
with 59,507 arcs left. Of the last 200,000 arcs it routed, the most routed
nets were the core reset copies on LSR pins (`unit_rst[3]` of transport
control 4,821 times, `unit_rst[15]` 1,892, `unit_rst[16]` 1,333), but reset
nets were 9% of the arcs routed in its last 148,000, so the slow tail is
congestion spread over many nets. Why this netlist routes slower than that of
3064a06 was not traced.

## What failed or was not checked

- Only G-1 meets every clock. G-4 misses core, mem and ltx and G-8 core, lrx
  and ltx. G-2, G-3 and G-5 to G-7 were stopped in router1 after 7,400 to
  14,200 s, with the arcs left in the table, to land the results.
- The MAC transmit framing load enable and the SDRAM queue's in_poison_next
  cone, both known before the change and left, are G-4's mem and core misses.
- The soft-reset and lock synchronizers of `clock_reset` still take the board
  reset asynchronously, which stalled G-4 for 581 s.
- Why router1 takes this netlist longer than that of 3064a06 was not traced
  beyond D-G1.
- The crossings one by one and the reset release paths were not checked, and
  nextpnr does not time the asynchronous reset assertions.
- The shell regions are still left out, and variant B was not placed.

The picture (`a-route-9.png`) is the placement of G-1.
