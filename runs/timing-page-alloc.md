# Page allocator timing

We placed `page_alloc` alone for both variants with the flow below, at 120 MHz, a third above the 90 MHz core clock. Synthesis read the ECP5 black boxes first.

```
yosys -p "read_slang /usr/local/share/yosys/ecp5/cells_bb.v <rtl files> --top page_alloc -G VARIANT=<0|1>;
          synth_ecp5 -nowidelut -top page_alloc -json page_alloc.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed <1|2|3>
             --json page_alloc.json --freq 120 --report report.json
```

## Results

| Variant | Version | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | LUT4 | CCU2C | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|---|---|---|
| A | before | 103.7 | not run | not run | 6,365 | 448 | 3,324 | 41 |
| A | after | 128.5 | 121.0 | 129.9 | 5,633 | 435 | 2,819 | 41 |
| B | before | 107.0 | not run | not run | 6,703 | 468 | 3,381 | 49 |
| B | after | 126.6 | 124.0 | 124.2 | 5,721 | 446 | 2,866 | 51 |

The figures after the changes were taken with the RAM wrapper that no longer adds collision logic, which took about 380 flip-flops and 200 LUT4 out of each instance. With that wrapper, B first missed on seed 1 (113.6 MHz) on the write enables of the 24 slot page registers, which waited for the whole registration decision. The fields of a free slot are now written in every use cycle and only `slot_busy` waits, which also saved about 350 LUT4. A with the same wrapper and the slot enables as before placed at 128.2 and 127.2 MHz. With the previous wrapper the same allocator placed at 124.3, 129.0 and 127.3 MHz (A) and 132.5, 118.2 and 129.2 MHz (B) on seeds 1 to 3, so B missed on seed 2. A version one change earlier, without the INJECT fix below, placed at 128.2, 127.2 and 136.1 MHz (A) and 126.4, 126.9 and 131.0 MHz (B). The spread between netlists that differ this little shows the margin that is left.

The worst paths left in the final runs have seven or eight LUT levels, and routing is about three quarters of their delay.

| Run | Path | Delay |
|---|---|---|
| A, seed 2 (121.0 MHz) | `chain_write_data` through `secded_enc` and the INJECT mux to the chain RAM data input | 8.26 ns |
| B, seed 2 (124.0 MHz) | `entry_q` to the held bits of the read slots | 8.06 ns |
| B, seed 1 (126.6 MHz) | `phase` to `move_to` | 7.90 ns |

The correction of the chain record, seven or eight LUT levels from the RAM output register to `chain_q`, was the worst path of several earlier runs and missed on one of them (118.2 MHz, B, seed 2, previous RAM wrapper). Two changes would give these paths room. The chain record code word can be registered before the RAM write. By our count by hand the next pass still reads the record a cycle after that write lands, but we did not try it. The first XOR level of the syndrome can move into the cycle of the RAM output register, which leaves five LUT levels for the correction. We wrote the second one, but its SAT proof at 142 data bits did not finish within 15 minutes, so it is not in the design.

## Causes and fixes

The worst path of both variants ran from the output register of the chain record RAM through `secded_dec` to `chain_bad_q`, eleven LUT levels.

```
clk-to-q 0.40  0.40 u_chains.read_data_TRELLIS_FF_Q_102.Q
...
logic    0.18  9.52 chain_single_LUT4_Z.F
setup    0.00  9.64 chain_single_q_TRELLIS_FF_Q.DI          (A, 103.7 MHz)
```

The common decoder forms its flags from the OR of all 142 corrected bits. The allocator now has its own decoder, `alloc_secded_dec`, which corrects in the same way and looks the flags up from the syndrome. A yosys SAT proof (`miter -equiv`, `sat -verify -prove-asserts`) shows it equal to `secded_dec` at 26, 27 and 142 data bits. The same proof fails with a model when the lookup leaves out syndrome 0. We kept the record as one 151-bit word, so it still matches the specification.

The next paths, in the order they appeared, and their fixes:

- In A, the sweep compared the chain record with the suspect page, and the result reached `repair_set_page` through the priority of three `set_repair` calls (twelve levels). Each source of a repair request now has its own register, and the sweep compares go into one flag.
- The round-robin grant was a linear priority loop after a 15-bit compare of `free_linked` with `append_wait`. The free-list length now has two flags (`free_some`, `free_several`) that are written with the counter, one carry chain over the eligible bits and the eligible bits above the last grant finds the winner, and the grant register is one-hot.
- In B, the 34-bit page table was mapped as 2,048 × 9 blocks with an eight-way mux behind the 4.1 ns RAM output, 8.45 ns in all. The table is now split at bit 32, so that every block is 16,384 × 1 and no mux follows the RAM. B then takes 34 blocks instead of 32.
- The error counters, the error-queue space, the free read slot and the suspect slot compares now come from registers, so the paths that used them start at flops.
- The request fields are loaded in every issue cycle, the chain record address follows the phase alone and the fields of the free read slot are written in every use cycle, so their enables no longer wait for the pass decisions. One answer register serves the four answer ports.
- The read extents and the beyond-tail check used three carry chains in one cycle. The last byte within the first page and `seq + len - head_seq` are now prepared a cycle earlier.

## INJECT with equal bit numbers

The note promises a single error for an INJECT write with equal bit numbers, but the pass flipped the same bit twice and stored the word unchanged. The unit testbench in `tests/unit/page_alloc` found this (`single_error_inject_equal_bits`). The pass now flips the OR of the two bits, so equal numbers flip one bit.

## Where the LUTs go

An instance now takes about 5,700 LUT4, against 2,500 in the requirements' table. We gave each LUT4 (and each CCU2C as two LUT4) to the registers its output reaches first, shared evenly, in a netlist of A with 6,060 LUT4, taken before the RAM wrapper change and the slot write change. The slot write change later took about 350 LUT4 out of the read-slot group. The groups are rough, because shared logic is split.

| Group | LUT4 equivalents (A) | Share |
|---|---|---|
| Read slots: 24 page registers, their compares with the candidate and the suspect page, the ORs and the slot writes | 1,740 | 25% |
| Chain record write: the 142-bit next-record mux, the 151-bit encoder and the raw mux for INJECT | 1,290 | 19% |
| Page entry write, read and decode | 660 | 10% |
| Chain record decode | 460 | 7% |
| Counters, tallies, register reads, request fields, arithmetic and pass control | 2,780 | 40% |

The timing work saved about 530 LUT4 in A and 780 in B against the first version with the old RAM wrapper (6,365 and 6,703), mostly by the shorter decoder flags, the shared answer register, the slot writes and, in B, the page table without an output mux. The wrapper change saved about 200 more. Two groups look reducible without a loss of function. The suspect compares repeat the 24 candidate compares against a second page, about 350 LUT4, and could share the candidate comparators in the extra cycle that a pass already waits during a search. The INJECT path keeps a raw copy of the chain record and a 151-bit mux in front of the RAM, about 300 LUT4, where an XOR mask on the encoder output would do. Both change the pipeline or the write path, and we left them for a later change with its own model run.

## Tried and dropped

| Change | Result | Why dropped |
|---|---|---|
| Priority pick from LUTs instead of the carry chain | A 119.5 MHz on seed 1, ten LUT levels in the grant | slower |
| B page table as eight rows of 2,048 in 32 blocks, AND-OR row select behind the RAM | B 121.0 MHz on seed 1, the select path had 2.3 ns routes from the spread blocks | no margin, 450 more LUTs |
| The same with an output register per row, select in the decode cycle | B 121.3 and 117.9 MHz on seeds 1 and 2 | fails seed 2, 430 more LUTs |
| One-hot phase by `fsm_encoding` | B 115.9 and 116.2 MHz, 180 more LUT4 in A | slower |
| First syndrome level in the RAM output register cycle | not placed | proof at 142 bits unfinished |

## Checks after the changes

- The allocator's smoke test passes 35 checks in A and 36 in B, the same as before, and its transcript is cycle for cycle the same.
- A lockstep testbench ran the first version of the RTL beside the new one on random requests, double-error injections and register accesses, three seeds of 2,000,000 cycles a variant. It compared every handshake, every answer and register read in its valid cycle, the page counters, the free-list length, the error-queue space and the phase each cycle, and found no difference. The error counters were compared one cycle apart, and writes that clear them were left out of the stimulus, because the new counters keep an error counted in the cycle of the clear. After the INJECT fix the stimulus uses two different bit numbers. With equal bit numbers allowed, the same testbench reports differences from cycle 22,968 on, as it should.
- Verilator lint with `-Wall` is clean for both variants.
- The unit testbench in `tests/unit/page_alloc` passes 46 cases and fails 10 on the first version of the RTL, and gives byte for byte the same log on the new RTL before the INJECT fix. With the fix it passes 48 and fails 8, also on the final RTL with the new RAM wrapper. The failures left are `registers` (a write to a read-only register is answered without `error`), `s6_two_bad_pages_at_once` (a read into the second of two bad pages gets no answer within 400,000 cycles), `case_alloc_audit_bad_entry` (the testbench expects full tallies, the design stops counting at a bad entry) and `case_alloc_repair_overtaken` (an append after the repair is answered `ALLOC_OK`).
- The pipeline model was run again, see the pipeline model record. Its stages, stalls and bypasses did not change.

## Not checked

- The lockstep testbench and the smoke test live in the build folder and are not part of the repository. On the final RTL we ran the smoke test and two lockstep seeds a variant, not three.
- Timing was not checked with the whole design placed, and hold was not read from these out-of-context runs.
- Under the lockstep stimulus, which keeps every requester busy, the sweep gets few idle passes, and a free-list rebuild left the free list empty for up to 1.86 million of 2 million cycles. The first version behaves the same. The sweep has no guaranteed share of the pipeline.

## Four unit test misses

Four changes fixed causes that the unit testbench had found, and we placed the unit again with the same flow.

- A write to a read-only register now answers `error`, as the specification's register map requires.
- The audit counts every entry but a bad one. It keeps the bad page in `audit_bad_page`, and `move_page` leaves the tallies alone for a move of that page.
- The sweep step that finds a bad entry compares the chain record of the same step with that page (`swept_self_named`), so a record that names the page loads its owner at once and the repair pass runs before the next request.
- A walk refused by a busy repair register set its blocked bit two cycles after the pass, one cycle after the next grant had been registered from the old bits, so the read was granted again in every pass and the sweep got no pass. `repair_refused` is now a combinational term of `walk_bad`, and the bit is set in the cycle after the pass.

| Variant | Version | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | LUT4 | CCU2C | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|---|---|---|
| A | before | 128.5 | 121.0 | 129.9 | 5,633 | 435 | 2,819 | 41 |
| A | after | 126.2 | 125.2 | 122.9 | 5,780 | 435 | 2,834 | 41 |
| B | before | 126.6 | 124.0 | 124.2 | 5,721 | 446 | 2,866 | 51 |
| B | after | 119.9 | 126.7 | 128.4 | 5,991 | 446 | 2,881 | 51 |

We synthesized the version before these changes again with the same flow and got the same cell counts as in the first table. B on seed 1 misses by 0.07 ns on the known path from `chain_write_data` through `secded_enc` to the chain RAM data input.

```
Info:      setup  0.18  8.34 Source u_chains.memory.0.16.DIA6
Info: 2.01 ns logic, 6.32 ns routing
ERROR: Max frequency for clock 'clk': 119.93 MHz (FAIL at 120.00 MHz)
```

The other worst paths run from the chain RAM output register to `chain_q` (A, seed 1), from `chain_write_data` to the chain RAM (A, seed 2), from `entry_q` to the held bits of the read slots (B, seed 2), from `owner_on` to the same held bits (A, seed 3) and from `repair` through the eligibility to `grant_q` (B, seed 3). None passes through the new compares.

The changes cost 147 LUT4 in A and 270 in B. About 110 LUT4 of this in each variant is the compare of every moved page with `audit_bad_page`, which synthesis repeats at the call sites of `move_page`, as the trial below shows. We tried registering the moved page with the move and comparing it once, in the cycle that applies the tally. That took A to 5,665 and B to 5,887 LUT4, but the extra 14-bit register joined the decision logic in front of `move_from`, and seeds 1 and 2 placed at 116.1 and 120.3 MHz (A) and 104.9 and 113.5 MHz (B), the worst path running from `use_step` to `move_from` through ten LUT levels (9.54 ns in B, seed 1). We dropped it and did not place seed 3.

After the changes the allocator's smoke test passes 35 checks in A and 36 in B, as before, and Verilator lint with `-Wall` is clean for both variants. The unit testbench passes 27 cases and fails 1 in each variant. The lockstep testbench was not run, because the changes alter answers and register reads on purpose, so it would report differences wherever a bad entry or a read-only write occurs.
