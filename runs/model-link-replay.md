# Link replay model

The model `models/link_replay.m` covers the host-link layer at message level:
go-back-N replay with corrupted words, coalesced ACKs, credit limits, lock loss
with the RESUME exchange and cold reset with the INIT exchange. End 0 sends
frames and end 1 receives them, and both ends run the INIT and RESUME exchanges.
It is run with `make model` (rumur, C compiled with `-O2 -mcx16`, five-minute
limit).

## Final run

```
rumur --output build/model/link_replay.c models/link_replay.m
timeout 300 build/model/link_replay.bin
	No error found.
	54136306 states, 213936844 rules fired in 144s.
```

| Setting | Value |
|---|---|
| Sequence numbers | modulo 4 |
| Replay window | 2 frames |
| Frames per session | 4 |
| Receive buffer | 2 credits, one per frame |
| Words in flight per direction | 3 |
| Faults per run | 2 in total: up to 2 corrupted words, 1 lock loss, 1 cold reset |
| Properties | exactly once and in order, from the receiver's current session; no frame without a credit; limit never above the receiver's buffer plus freed credits; replay window in order; deadlock (stuttering) |

## Counterexamples and fixes

Each run below stopped at the first error. The decisions they forced are in the
host-link document, and each counterexample that shows a protocol fault has a
testbench case in `tests/cases/`.

| Run | Result | Cause | Fix | Test case |
|---|---|---|---|---|
| 1 | assertion, RESUME without seen after the exchange ended (1,659 states) | The card owed the host an INIT answer when the host was cold reset. The answer went out after the retrain and the host started operation on it | An owed answer is dropped when the far end retrains or this end loses lock | `link_stale_init_answer.txt` |
| 2 | same assertion (1,716 states) | The host had seen the card's INIT, then the card was cold reset. The host's next INIT still had seen set and the card took it for its new session | INIT carries the sender's session number and echoes the far end's. Seen counts only with the own session echoed | `link_stale_seen_after_cold_reset.txt` |
| 3 | assertion, frame of an earlier session accepted (2,049 states) | Property error. A frame sent before a cold reset of the sender can still reach a receiver in the old session, which is correct | The order check now compares with the session the receiver recorded | none |
| 4 | error, acknowledgement before the cold-reset exchange ended (2,300 states) | A running host that was resuming sent ACK and CREDIT words of the old session to the card while the card was cold | A cold end drops ACK, NAK and CREDIT. ACK, NAK and CREDIT are sent only after the far end's RESUME. Limits follow every INIT answer | `link_ack_at_cold_end.txt` |
| 5 | assertion, RESUME without seen after the exchange ended (2,134 states) | The host resumed while the card entered operation straight from the INIT exchange, so the card had no RESUME exchange of its own | An end whose exchange has ended answers every RESUME without reply set | `link_resume_at_new_session.txt` |
| 6 | time-out after 300 s, 91.5 million states and the queue still growing | Size | Cut down, see below | none |
| 7 | no error, 54,136,306 states in 144 s | | | |
| 8 | no error, 54,136,306 states in 82 s, after the file's first comment line was removed | | | |

## Cut-down

| Item | Before | After |
|---|---|---|
| Corruption | any word in flight | the word at the head of its lane, which gives the same behaviour |
| Replay timer | any time frames are outstanding | only when no word is on its way to the sender |
| Faults | 2 errors, 1 lock loss and 1 cold reset in one run | 2 faults in total |
| States | more than 91.5 million, unfinished | 54.1 million |

Left out by the cut: a replay timer that expires while an ACK is in flight, and
runs with three or more faults. Left out by the model as a whole: sequence
numbers that wrap (4 frames on a modulo-4 space), more than one data direction,
the physical layer timing and the CRC itself (a corrupted word is either a bad
frame or a lost word).

## Check of the check

With the receiver's next expected sequence number cleared on lock loss, the
fault that the project's design review table lists for lock loss, the model
fails at once:

```
	Assertion failed: mut_reset_expected.m:246.7-72: frame out of order or repeated
```

Four other changes did not make it fail within the time given (120 s or 200 s,
30 to 47 million states, not finished): accepting frames at a cold end, dropping
the session compare for a running end, dropping the echo check at a cold end,
and keeping owed INIT answers across a retrain. With the other
fixes in place each of these looks redundant in the model. The RTL keeps all of
them.
