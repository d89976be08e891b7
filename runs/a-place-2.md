# Variant A, placement after the area work

Netlists of commit 74ee8d7 (79,188 of 83,640 LUT sites, 94.7%, 183 DP16KD) and
of commit 140432b (76,204 sites, 91.1%, 183 DP16KD), each placed with
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --seed 1` and the LPF.

## Runs

| Run | Netlist | Placer, router, floorplan | Outcome |
|---|---|---|---|
| A-2 | 74ee8d7 | static, router1, shell regions on every cell type | stopped after 20 minutes in the strict legaliser (594 cells) |
| A-heap | 74ee8d7 | heap, router1, same regions | `Unable to find legal placement for cell '$nextpnr_CCU2C_319$CCU2_COMB0'` |
| A-3 | 74ee8d7 | static, router1, edge regions that do not overlap | stopped in the strict legaliser again |
| A-nofp | 74ee8d7 | static, router1, no regions | placed; router1 ran 45 minutes without converging, stopped |
| A-4 | 74ee8d7 | static, router1, regions on logic cells only | placed; router1 had not converged after 30 minutes |
| A-6 | 140432b | static, router2, regions on logic cells only | in the strict legaliser (75,547 cells) after more than 25 minutes when the session's runs ended; no routed result |

## Cause of the legaliser stall

Block RAMs sit in rows of the device, and the shell regions constrained every
cell type of a unit, block RAMs included. A region without a block-RAM row
cannot take the unit's FIFO RAMs, so the static placer's strict legaliser never
finished. With only logic cells constrained (A-4) the placement legalises. The
floorplan script now constrains logic cells only.

## Estimated timing after placement

nextpnr's estimate before routing, for the two placed runs:

| Clock | Target | A-nofp | A-4 |
|---|---|---|---|
| core | 90 | 65.7 | 46.5 |
| mem | 125 | 94.4 | 78.7 |
| ltx | 150 | 90.1 | 94.3 |
| lrx | 150 | 80.7 | 102.6 |
| rx0 | 125 | 117.7 | 125.1 |
| rx1 to rx3 | 125 | 133.3 to 199.4 | 159.7 to 181.3 |

Every unit meets a third above its clock out of context, and the whole device
at 94% use loses half of that. The shell regions pull the MAC, SDRAM and link
logic to the edges, and the core paths that reach them get longer (core 46.5
against 65.7 MHz). Router1 did not converge at this density.

## What follows

- Router2, which handles congestion better, on the smaller netlist. The first
  try (A-6) had not left the strict legaliser when it was stopped, although A-4,
  with the same regions on a larger netlist, legalised in a few minutes. This is
  not understood yet.
- Registers on every unit boundary that crosses the device, so that a long
  route costs a cycle of latency and not the clock.
- Further area work, because 91% use leaves the placer little room.

No placement picture is kept for these runs, because the SVG that nextpnr
wrote was drawn before placement. The pnr target now writes a PNG of the placed
cells from a script run before routing.
