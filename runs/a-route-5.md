# Variant A with completions taken at any queue level

941a963 changes the eligibility of transmit completions in `tcp_control`
(three lines) after a simulation found that segment events could fill a port's
request queue while its builder waited for a completion that waited for queue
room. Runs D-1 to D-4 are `make pnr VARIANT=A SEED=1` to `SEED=4` at 0535b43
(RTL of 941a963), started together with the flow and tools of
`runs/a-route-4.md`; the netlist packs into 59,337 LUT sites (70.9%), 46,941
flip-flops and 180 DP16KD.

## Result

| Seed | Run | Router1 | Outcome |
|---|---|---|---|
| 1 | D-1 | 20,064 arcs left after 3,913 s | still routing when this record was written |
| 2 | D-2 | 3,728 s | routed, bitstream packs, four clocks missed |
| 3 | D-3 | 1,743 s | routed, bitstream packs, three clocks missed |
| 4 | D-4 | about 45,000 arcs left after 3,790 s | still routing when this record was written |

Fmax after routing, in MHz, beside C-1 of `runs/a-route-4.md` (a14f4b1, seed 1):

| Clock | Target | C-1 | D-2 | D-3 |
|---|---|---|---|---|
| core | 90 | 91.12 | 84.65 | 82.04 |
| mem | 125 | 76.05 | 118.12 | 127.52 |
| lrx | 150 | 136.00 | 135.54 | 146.86 |
| ltx | 150 | 157.43 | 144.95 | 143.31 |
| rx0 | 125 | 178.41 | 153.75 | 151.06 |
| rx1 | 125 | 149.16 | 174.28 | 167.62 |
| rx2 | 125 | 175.72 | 146.24 | 176.83 |
| rx3 | 125 | 159.21 | 124.97 | 127.31 |
| osc | 25 | 109.51 | 123.95 | 125.27 |

nextpnr printed no hold violation in the routed runs.

## Worst paths

| Run, clock | Path | Delay (ns) | Cells and wire (ns) |
|---|---|---|---|
| D-3 core | connection manager state of transport control to a count enable of the connection table's maintenance | 12.19 | 6 levels, 1.48 cells, 10.71 wire |
| D-2 core | word valid of parser 0 into the LUT RAM write enable of its descriptor queue | 11.81 | 6 levels, 1.74 cells, 10.07 wire |
| D-2 mem | MAC 2 transmit token into its CRC register | 8.46 | 7 levels, 1.65 cells, 6.81 wire |
| D-2 lrx | receive window of the link receiver into `drop_frame` | 7.38 | 8 levels, 1.84 cells, 5.54 wire |
| D-2 ltx | transmitter source word into the replay buffer data | 6.90 | 9 levels, 2.02 cells, 4.88 wire |
| D-3 ltx | SEAL of the transmitter into the replay buffer data | 6.98 | 8 levels, 1.84 cells, 5.14 wire |
| D-2 rx3 | CRC of MAC 3 receive into the reset of its outcome register | 8.00 | 5 levels, 1.58 cells, 6.42 wire |

The core and the word clocks are limited by wire between units placed apart,
as at a63736e and a14f4b1: the worst core paths run from transport control
and the parsers into LUT RAM and enables of other units and carry 85 to 88
percent wire.
The change of 941a963 adds no logic to any of these paths. Between seeds the
core moves from 82.0 to 91.1 MHz and mem from 76.1 to 127.5 MHz for netlists
that differ in three lines, so one routed seed says little about a change of
this size.

Largest routed delays between clock domains in D-2 and D-3, in ns:

| From | To | D-2 | D-3 | Smallest bound of the pair in `doc/clocks.rst` |
|---|---|---|---|---|
| rx0 to rx3 | core | 2.80 to 3.19 | 2.68 to 3.12 | 8.0 |
| core | rx0 to rx3 | 1.45 to 2.27 | 1.19 to 1.87 | 8.0 |
| core | mem | 2.09 | 2.66 | 8.0 |
| mem | core | 4.14 | 4.17 | 8.0 |
| lrx | core | 2.72 | 2.85 | 6.7 |
| core | lrx, ltx | 5.41, 5.42 | 3.67, 3.73 | 6.7 |
| lrx | ltx | 1.80 | 1.43 | 6.7 |
| ltx | core | 3.23 | 3.19 | 11.1 |
| osc | lrx, ltx | 3.63, 3.64 | 5.28, 5.33 | 6.7 |
| osc | core, mem | 7.32, 5.67 | 6.70, 7.25 | 11.1, 8.0 |
| osc | rx0 to rx3 | 3.08 to 9.03 | 2.37 to 7.60 | 8.0 |

D-3 keeps every pair within its smallest bound. In D-2 osc to rx1 and rx2
(8.25 and 9.03 ns) pass it on the asynchronous assertion of the board reset
into the receive reset synchronizers. The release paths and the crossings one
by one were not checked.

## What failed or was not checked

- No seed meets every clock. D-2 misses core, mem, lrx, ltx and rx3 (by
  0.03 MHz), D-3 misses core, lrx and ltx.
- Seeds 1 and 4 were still routing, with progress, when this record was
  written, so the committed seed has no result at 941a963.
- The shell regions are still left out, and variant B was not placed.

The picture (`a-route-5.png`) is the placement of D-3, coloured as in
`runs/a-route-4.md`.
