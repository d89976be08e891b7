# Allocator pipeline model

We checked `models/alloc_pipeline.m` with rumur v2025.02.02 (Debian package), compiled with `cc -std=c11 -O2 -mcx16`. The runs below used six threads, set with `rumur --threads 6`, on a machine shared with other jobs. `make model` runs the same file with the default thread count and the five-minute limit.

## Counterexamples

A first run stopped after 3,192 states on a fault in the model itself, which read the free-list head after an append that took no page. The next three runs each stopped on a design error. Each one changed the design or the model's host, and each became a test case.

| Run | States | Error | Cause | Fix | Case |
|---|---|---|---|---|---|
| 1 | 221,247 | read of undefined `pte[b].owner` in rule `repair` | A sweep placed a bad page with its owner. An append then rewrote the page whole and a release freed it before the repair pass, which took the free page out of the list again. | A settled repair register takes the next pass, ahead of every request. | `tests/cases/alloc_repair_overtaken.txt` |
| 2 | 411,982 | `append out of sequence` | An append of a closed flow reached the next install in the same slot. | The allocator answers it `ALLOC_BAD_SEQ` instead of treating it as impossible. Requests now also carry a generation, which answers such a request `ALLOC_CLOSED` first. | `tests/cases/alloc_stale_append.txt` |
| 3 | 1,163,956 | integer overflow in `tally[src] - 1` in rule `repair` | The audit had passed a bad entry without counting it, and the later repair moved a tally it never held. | An audit that meets a bad entry stops counting and reports unbalanced. | `tests/cases/alloc_audit_bad_entry.txt` |

A variant with the sweep rule disabled stopped at 4,877 states with `deadlock`. A free-list rebuild then never ran, so an append waited for ever. This shows that the model catches a stuck pipeline, and that the rebuild depends on the sweep getting idle passes.

## Size

The first complete configuration did not finish. We cut it down until it did, always keeping both connections, both read slots, the sweep with all its jobs and one double error at any time.

| Configuration | States | Result |
|---|---|---|
| 4 pages, sequences modulo 16, 6-byte window, quotas of 2 or 3 pages | over 24,000,000 | stopped at 300 s |
| 3 pages, no sequence wrap, 6 bytes a flow, builder requests one at a time | over 30,000,000 | stopped at 300 s |
| as above, one install per connection, reads from the oldest or the newest byte, 4 bytes | 33,630,000 | explored in 238 s, liveness unfinished at 300 s |
| as above, 3 bytes for connection 0 and 1 byte for connection 1 | 5,552,359 | passed in 167 s |

The final configuration through `make build/model/alloc_pipeline.result`, with the default thread count (2 min 9 s wall clock):

```
	No error found.

State Space Explored:

	5552359 states, 19065630 rules fired in 124s.
```

## What is not checked

The model leaves out chain record errors, generations, the register bus, install refusals by the quota sum, reinstalling a slot, reads of three pages and appends refused for quota. With three bytes a flow a chain never passes its quota. The RTL registers its suspect compares, which the model does not have. The RTL makes every pass one cycle longer while a search is open so that the compares act before the next pass, as in the model. A throwaway smoke test found that timing fault in the RTL after the model had passed. The fix is in the RTL, and it is not a model result.

## Rerun after the timing changes

The timing work on the allocator (see the allocator timing record) changed no stage, stall or bypass of the pipeline. A pass still issues in the cycle after the last RAM write of the one before, the stall rules are the same, and every change sits inside one pass. The model is therefore unchanged. We ran `make build/model/alloc_pipeline.result` again with the default thread count, on a loaded machine (3 min 9 s wall clock):

```
	No error found.

State Space Explored:

	5552359 states, 19065630 rules fired in 179s.
```

The state count is the same as before. The run took 179 s of the 300 s limit, against 124 s before, because other jobs shared the machine.

## Audit that counts past a bad entry

The audit used to stop counting at the first bad entry (counterexample 3). The specification counts the bad entry in no state and every other entry, so the audit now keeps the bad page in a register, counts every other entry, and moves no tally for any later change of that page. The model has the same register (`audit_page`). The check at the wrap is stronger than before: an audit without a bad entry must balance, and an audit with one must equal the counters once the bad page is added in its true state at the wrap.

Two other RTL changes made at the same time needed no change to the model, because the model already did what the RTL now does. A pass that is refused by a busy repair register sets its blocked bit in the same rule, which the RTL now matches by setting the bit before the next grant is registered. The sweep rule compares the chain record of its own step with a bad entry that it has just found, which the RTL now does as well.

We ran `make BUILD=build/allocfix build/allocfix/model/alloc_pipeline-0834fbcf6339.result` with the default thread count, on a loaded machine (2 min 51 s wall clock):

```
	No error found.

State Space Explored:

	5519854 states, 18968233 rules fired in 164s.
```

The state count is 32,505 lower than before. The tallies now go on counting after a bad entry instead of stopping, which changes the reachable tally values. Two changed copies of the model show that the new checks can fail.

| Copy | Result |
|---|---|
| Tallies move for the bad page again | integer overflow in `tally[src] - 1` in rule `repair` after 6,978 states |
| The sweep counts the bad entry in its state | assertion `audit off by more than its bad entry` after 290 states |
