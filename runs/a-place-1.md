# Variant A, first placement

Netlist of the working tree at 08:37, which is commit 4c66f43 with the host
link and the page allocator close to their first commits (eb48e48, 37eb5f1).
Command: `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer static --seed 1
--lpf constraints/toe.lpf --pre-place scripts/floorplan.py`.

## Result

The run did not finish. The static placer reached its last spreading iteration
within ten minutes and then sat in its strict legaliser for more than 20 minutes
without progress, and we stopped it. No placement or timing figure exists, so there is no placement
picture for this run.

```
Info:     Total LUT4s:     79012/83640    94%
Info:         logic LUTs:  56216/83640    67%
Info:         carry LUTs:  16400/83640    19%
Info:           RAM LUTs:   4264/10455    40%
Info:          RAMW LUTs:   2132/20910    10%
Info:      Total DFFs:     53223/83640    63%
Info:               DP16KD:     183/    208    87%
Info:         TRELLIS_COMB:   83732/  83640   100%
Info: overlap: COMB=48.2%, FF=34.4%, RAM=14.2%, MUL=0.0%
Info: Strict legalising 594 cells...
```

## Cause

The design packs to more LUT sites than the device has. The units came out far
above the requirements' estimate of 47,600 LUTs, with carries, LUT RAM and FF
pairing adding 9,000 sites beyond the logic LUTs.

| Unit (all instances) | Estimate | Out-of-context TRELLIS_COMB, first versions |
|---|---|---|
| MAC | 8,000 | 7,200 |
| Receive parser | 10,000 | 11,600 |
| Segment builder | 12,000 | 14,100 |
| Transport control (timers, scheduler and the TCP record) | 2,500 | 15,900 |
| Page allocator | 5,000 | about 16,000 |
| Host link | 3,000 | about 8,900 |
| Connection table | 3,500 | about 5,500 |
| SDRAM controllers | 3,600 | about 6,000 |

The block RAM of variant B also passes the device: the same tree synthesized for
B needs 240 DP16KD of 208.

## Fix that followed

Every unit is made leaner without cutting any function or size. The MAC, the
parser and the builder keep their counters in LUT RAM behind one adder, share
adders between checksum stages and between SDRAM commands, and send one counter
copy at a time across clocks (dc600ea, about 2,000 LUTs fewer over four ports).
The SDRAM channel and the connection table follow, and the transport control
record is narrowed. Placement is tried again once the total packs below about
90% of the device.
