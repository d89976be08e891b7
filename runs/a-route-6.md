# Endpoints of the misses at 941a963, and a trial of four register stages

The critical path report of nextpnr names one path a clock, so the runs of
`runs/a-route-5.md` said little about how many paths missed and where. We ran
seeds 2 and 3 of the same netlist (RTL of 941a963) again with
`--detailed-timing-report --write`, which gives the arrival of every endpoint
and the routed netlist, and listed the endpoints above the period with
`scripts/timing_endpoints.py`. Both reruns reproduced D-2 and D-3 to the
hundredth of a MHz on every clock (router1 4,505 s and 2,123 s on a busier
machine).

## What missed

Core endpoints above 11.11 ns, grouped by register, with the registers that
start their fan-in cones:

| Run | Endpoints | Worst (ns) | Groups |
|---|---|---|---|
| D-2 | 61 | 11.76 | counter LUT RAM of the connection table (adder behind the bus read port), spacing history of transport control (the issue compare of every source), write enable of parser 0's descriptor queue (closing logic) |
| D-3 | 48 | 12.19 | connection table engine (from the connection manager's state through the command accept), the 24 load enables of the register request copies (from the register master through the slave decode), the same spacing history |

```
 12.19   11  u_core.u_table.u_maint.entries_moved.CE  <=  u_control.manager_state; u_maint.state; ...
 12.09   24  u_core.bus_req.CE  <=  u_link.u_engine.u_core.reg_req; u_core.unmapped
 11.64    2  u_core.u_control.history_q.DI  <=  g_port[*].u_seg_stage.out_data; ...; u_control.kick_data
 11.55    4  u_core.g_port[0].u_parser.u_descriptors.memory.0.16.WRE  <=  u_ingest.closing_desc; ...
```

The mem misses of D-2 were the transmit CRC of MAC 2 (8.47 ns), whose cone
starts at the output of the token FIFO. Each of these paths has four to seven
LUT levels and carries 8 to 10 ns of wire between units or halves of a unit
that were placed apart.

## Fix

Each path now starts or ends at a register placed with its logic
(b5276b8, 39af904, 2b5f27e, 2a2839d): a registered slave decode before the
request copies, a registered copy of the table command, the parser descriptor
registered before its queue, a token register in the MAC transmit side, a
second read port for the table counters, the spacing compares registered in
the issue cycle, and the last IPv4 word compared a word ahead in the parser.

## Trial

T1 is the RTL of 941a963 with the first four of these stages (b5276b8 without
the host-link changes that come before it in main), seeds 1 to 3, same flow.

| Clock | Target | D-3 | T1-3 |
|---|---|---|---|
| core | 90 | 82.04 | 90.02 |
| mem | 125 | 127.52 | 135.63 |
| lrx | 150 | 146.86 | 144.65 |
| ltx | 150 | 143.31 | 151.72 |
| rx0 to rx3 | 125 | 127.3 to 176.8 | 135.4 to 165.7 |

T1-3 routed in 3,662 s with no core or mem endpoint above the period. Its worst
core endpoints were the counter LUT RAM of the connection table (11.11 ns, the
read port change was not in T1) and the MDIO master's frame register loaded
from the bus copy (10.97 ns), which 0615e7a registers inside the master. The
placement estimate of the core rose from 57 to 58 MHz in D-2 and D-3 to 67 to
72 MHz in T1.

## What failed or was not checked

- T1-1 stalled in router1 with 141,382 arcs left after 2,539 s and was
  stopped. T1-2 slowed to about 20 s per thousand arcs with 30,436 left after
  4,063 s and was stopped for the final runs. Neither gave a result.
- lrx was not changed in T1, and it missed on T1-3 as on D-3.
- T1 was not simulated as a whole; its changes were simulated in main.

The picture (`a-route-6.png`) is the placement of T1-3, drawn from its routed
netlist.
