# Page protocol model

The model `models/page_protocol.m` covers the send buffer of one channel at
message level: allocate, append, ACK release, the retransmit and stored reads
(check, walk and register in one operation), read done, reclaim on close and on
a double error, slot reuse with a generation per install, a mem reset with
reads in flight, and the audit. Its settings, properties and decisions are in
the "Page protocol" section of the models document. It is run with
`make model` (rumur, C compiled with `-O2 -mcx16`, five-minute limit).

## Final run

```
rumur --output build/model/page_protocol.c models/page_protocol.m
timeout 300 build/model/page_protocol.bin
	* The size of each state is 169 bits (rounded up to 22 bytes).
	No error found.
	3036879 states, 24842761 rules fired in 151s.
```

The search itself ends after about 40 s. The rest of the time goes to the
liveness check. The run used all 15 threads of a machine shared with other
jobs, and `make` took 2 min 37 s.

Every cover was hit, so no property passes on a case the model never reaches.

| Cover | States |
|---|---|
| both connections open | 396,410 |
| slot reused by a second flow | 1,293,533 |
| head page partly acknowledged | 938,583 |
| stored bytes not yet sent | 643,877 |
| read across a page edge | 105,204 |
| page held under a read | 1,244,512 |
| read failed by a mem reset | 1,795,458 |
| append waits for a free page | 88,312 |
| reclaim waits for a read | 589,414 |
| old flow's payload queued for the new flow's slot | 47,406 |
| old flow's read queued for the new flow's slot | 638,689 |
| old flow's release queued for the new flow's slot | 562,521 |

## Runs

The first runs were too large, and the model was cut in steps. Thread counts
differ between runs because the machine was shared.

| Run | Model | Result |
|---|---|---|
| 1 | 3 pages, 2 symmetric connections, 4 bytes a flow, channels of 2 messages, audit and reclaim sweeps page by page | model error at 1,884 states: the release read the undefined `next` of the tail page. Fixed in the model |
| 2 | as run 1 | time-out at 300 s, 41.7 million states, 15 threads |
| 3 | channels of 1 message | time-out at 600 s, 28.9 million states, 6 threads |
| 4 | run 3 without the audit sweep | deadlock at 12,667,429 states, in the end state where every generation is used. Generations now restart once everything has drained |
| 5 | scheduler posts only from `snd_una` or `snd_nxt` | time-out at 600 s, 36.3 million states without the audit sweep |
| 6 | 3 bytes a flow | time-out at 300 s, 8.9 million states |
| 7 | builder check joined to the send and the post, SDRAM read joined to its read done, audit in one step | time-out at 300 s, 12.9 million states. One connection alone takes 191,944 states |
| 8 | reclaim sweep in one step, reclaim answered per connection | time-out at 300 s, 8.5 million states. One connection alone takes 40,996 |
| 9 | second connection sends one page a flow and is installed once | no error, 4,226,153 states in 236 s, 6 threads. The free list could never run dry, so the check of the append-wait decision could not fail |
| 10 | 2 pages, second connection reinstalled too | no error, 3,036,879 states in 151 s, 4 threads. Kept |
| 11 | covers added | no error, every cover hit, same states |

## Cut-down

| Item | Before | After |
|---|---|---|
| Pages | 3 | 2 |
| Connections | 2, both running the whole protocol | 2, the second sending one page a flow in whole pages |
| Bytes a flow | 4 | 3 (first connection), 2 (second) |
| Channel depth | 2 messages | 1 message |
| Scheduler | any range of stored bytes | one MSS or less from `snd_una` or `snd_nxt` |
| Audit and reclaim sweeps | page by page | one step each |
| SDRAM read | complete, then read done | one step, a mem reset fails it first |
| States | more than 41.7 million, unfinished | 3,036,879 |

Left out by the cut: a two-page chain of one connection beside a page of the
other, partial pages of the second connection, a second queued message on a
channel, and the sweeps' interleaving with other operations, which the
allocator pipeline model covers.

## Counterexamples and fixes

Each design decision is a constant at the top of the model. Reversing one at a
time gives these first errors, each found within a few thousand states. The
fixes are the decisions as the model now has them.

| Constant set false | First error | States | Fix | Test case |
|---|---|---|---|---|
| `GEN_IN_APPEND` | payload of another flow stored in the chain | 273 | allocator compares a generation in every append | `page_stale_append.txt` |
| `GEN_IN_READ` | read beyond the stored end | 1,740 | allocator compares a generation in every read | `page_stale_read.txt` |
| `GEN_IN_RELEASE` | acknowledgement beyond the stored end | 2,075 | allocator compares a generation in every release | `page_stale_release.txt` |
| `NOTICE_AFTER_RELEASE` | append refused for quota although the host kept to its limit | 1,144 | a notice moves the limit only after the allocator has taken the release | `page_notice_before_release.txt` |
| `APPEND_WAITS_FOR_PAGE` | free list empty at append | 65,601 | the append waits for a read done to free a page | `page_held_exhausts_free.txt` |

The stale-append trace is short. Flow 1 of connection 0 sends one frame, the
host closes, the reclaim is answered and flow 2 is installed. The old append
then lands at the start of flow 2's chain. The free-list trace has both
connections at a quota of one page each, a retransmit read in flight on each
page when the peer acknowledges it, and the first connection's next frame then
needs a page while both pages are HELD.

## Check of the check

Each property was seen to fail on a model with one fault put in by a `sed`
edit of a copy (build folder only).

| Fault | First error |
|---|---|
| a page leaving a chain always goes FREE | page freed with a read in flight (assertion) |
| release also frees the page that holds the ACK | chains well formed and within quota |
| reclaim answered while a read is in flight | a new flow owns no page of an old one |
| counter not stepped on a state change | counters match the page table |
| install without the quota-sum check | quota sum within the channel |
| new page not linked behind the old tail | every page in exactly one state |
| a read failed by a mem reset never completes | deadlock |
| read accepted below the head sequence | read of an undefined `next` during the walk (run-time error) |
| liveness target made unreachable | every queued message and read drains |

The liveness fault fails only after the whole search, with all 3,036,879
states left unproved.

Not seen failing in the final model: the assertions "read walked off its
chain", "page reused under a read", "head page out of place", "acknowledgement
below the head" and the audit rule. With the other checks in place each of
these faults is met first by another property. "Append out of sequence" was
the first error of the stale-append case before the model had the assertion
on the chain's generation.
