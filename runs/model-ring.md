# Ring models

Rumur v2025.02.02, verifiers built with `cc -O2 -mcx16` and run with 4 threads (1 thread for planted faults, to keep the traces shortest). The time limit is 300 s per model. The machine was shared and its load average stood at about 19 during the final run.

## Final run

`murphi/run.sh` exited 0.

```
ring_message: pass, 2813185 states, 200 s
ring_pipeline: pass, 511857 states, 104 s
```

| Model | Size | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| ring_message | 4 entries, window 1 to 3, 2 fragments of 2 words, slots mod 8 | 2,813,185 | 33,789,272 | 200 s (184 s unloaded) | pass, both liveness properties proved |
| ring_pipeline | 3 entries, window 1 to 2, 2 fragments of 1 word, slots mod 6 | 511,857 | 7,568,842 | 104 s (83 s unloaded) | pass |

The message model spends about half its time proving liveness after the search has finished.

## Planted faults

`murphi/run.sh --plants` exited 0 after 69 s, with each of the ten faults caught. The fault that the ring first had to answer for is the missing in-flight check, run alone as `murphi/run.sh --plant in-flight-check`, which exited 1:

```
plant-in-flight-check: FAILED after 0 s, 27 states
invariant "one writer per fragment" failed
  "header", p: 0, d: 1, k: 0, good: false, fields_ok: true
  "header", p: 1, d: 1, k: 0, good: false, fields_ok: true
```

Port 0 claims fragment 0 of slot n+1, and port 1's copy of the same fragment is accepted while port 0's is still being received. This is the overlapping duplicate, and it is caught before either frame writes a word.

| Fault | States to error | Property | Trace |
|---|---|---|---|
| in-flight-check | 27 | one writer per fragment | two headers of one fragment, one on each port |
| reuse-revoke | 4,660 | complete fragment holds its payload | claim, two good words, flush, frame end |
| reuse-in-flight | 39 | in flight means a writer | claim, flush |
| reader-cut-off | 181,725 | reader stays in its slot | two fragments complete, decision, slot event, decision, slot event |
| flush-complete | 4,659 | complete fragment holds its payload | one fragment complete, flush |
| resume | 220 | deadlock | flush |
| port0-bypass | 450 | in-flight bit set twice in one cycle | both headers in one cycle, claim cycle |
| commit-clear | 9,383 | complete fragment holds its payload | header, claim, word, end, flush in the commit cycle |
| flush-claim | 18,477 | complete fragment holds its payload | header, flush in the claim cycle, word, end, commit |
| flush-decision | 52,575 | read from a fragment that is not complete | both fragments complete, flush in the decision cycle, read |

## Checks on the script

With `MODEL_TIME_LIMIT=5` both models reported `time-out after 5 s` and the script exited 1. With rumur off the path it printed `model: rumur not found` and exited 2. A plant whose edit matches nothing printed `edit did not apply` and exited 2, and an unknown plant name also exited 2.

## Size reductions

The first message model held absolute slot numbers, and each SRAM word recorded the slot, fragment and FCS of the frame that wrote it. It had explored 14 million states when it reached the limit. The ring was then stored relative to the current slot, and a word was reduced to payload or garbage as judged against the slot that owns the entry. A clear and a failed commit turn a region back into garbage, which the checks can only make stricter. The pipeline model at 4 entries also ran out of time, so it was cut to 3 entries. Its liveness proof ran past the limit after the search had finished in 82 s, so it was removed.

| Model | Before | After |
|---|---|---|
| ring_message | absolute ring, full word identity: time-out at 300 s, 14 M states explored | relative ring, two-valued words: 2,813,185 states, 184 s |
| ring_pipeline | 4 entries: time-out at 300 s, 1.23 M states explored | 3 entries, no liveness: 511,857 states, 83 s |

## Not checked

The pipeline model's liveness is not proved. Neither model covers the full sizes, the SRAM controller's write queues, the counters, the prefetch FIFOs or the TX gate. No RTL has been run against the cases in `tests/cases/ring/` yet.
