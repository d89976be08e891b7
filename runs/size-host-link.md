# Host link size

We synthesized and placed `link_engine` (`host_link` without its I/O cells) alone, before and after a reduction of its logic, with the RAM wrapper that no longer adds collision logic in both. The word clocks were constrained to 200 MHz, `core` to 120 MHz and `osc` to 25 MHz by a pre-pack script of `ctx.addClock` lines.

```
yosys -p "read_slang <rtl files> --top link_engine; synth_ecp5 -nowidelut -top link_engine -json engine.json; stat"
yosys -p "read_slang <rtl files> --top link_engine --keep-hierarchy; synth_ecp5 -nowidelut -noflatten -top link_engine; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed <1|2|3|4>
             --json engine.json --pre-pack clocks.py
```

## Results

| Version | LUT4 | CCU2C | DPR16X4 | DP16KD | TRELLIS_COMB | TRELLIS_FF | lrx (MHz) | ltx (MHz) | core (MHz) |
|---|---|---|---|---|---|---|---|---|---|
| before | 6,217 | 1,185 | 124 | 15 | 10,251 | 6,980 | 148.3, 156.1, 160.3, 160.8 | 162.7, 174.3, 159.0, 153.2 | 148.1, 149.7, 151.6, 154.0 |
| after | 6,226 | 1,008 | 132 | 15 | 9,838 | 6,543 | 165.8, 157.1, 158.5, 166.1 | 169.6, 163.9, 153.7, 161.8 | 141.1, 155.0, 157.3, 148.1 |

Frequencies are for seeds 1 to 4. Every run fails the 200 MHz target of the word clocks, so nextpnr ends with an error on each. Against the 157 MHz that we ask of the word clocks, both reach it on seeds 1, 2 and 4 after the change and on seed 3 alone before. After the change `ltx` misses on seed 3 with 153.7 MHz, on a six-level path in the sender's control logic whose mapped names we did not trace.

The placed logic cells fell by 413 (4.0%) and the flip-flops by 437. This is far from the requirements' estimate of 3,000 LUTs for the host link and the register-bus master.

## Causes and fixes

The hierarchical run showed the lane training at 844 LUT4 and 179 CCU2C. Each of its twelve lanes computed its steps back with two adders and counted them down with a third. The middle of each run is now tracked during the sweep and the lanes step back together with the common tap, which took 96 CCU2C out.

The six receiver counters were 32-bit incrementers, mirrored into the core through a 192-bit held value. They are now LUT RAM behind one adder in `link_counters`, copied one value at a time. The receiver fell by 96 CCU2C and the design by about 420 flip-flops. A path through the new pending counts limited `lrx` to 148.8 MHz on one run, so the counter events are now registered.

The transmitter's control words are prepared as fields and check codes, and its gearbox decisions no longer look at the channel. Both changes saved little logic, as yosys had already merged most of the duplicated word registers.

Reading the fixed bodies in place instead of from a shift register saved 96 flip-flops but added 20 LUT4, and was left out.

## Checks

The three loopback runs of two engines (bit errors, a stopped forwarded clock, an error burst with lock loss, a core reset) passed after every change. A transmitter of the former version ran beside each engine's own on the same inputs, and every output matched on every cycle (about 166,000 cycles a run). The counter copies matched a count of the same events in the testbench. The lane training matched the former one on every output and cycle in six seeded runs with skewed lanes. Each of these three comparisons failed on a bug planted in a copy of the RTL. These testbenches are not part of the repository.

Not checked: the unit testbench and the top-level testbench, a hold-time report, and the routed delay of the new counter crossing.
