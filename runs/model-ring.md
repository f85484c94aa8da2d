# Ring models

Rumur v2025.02.02, verifiers built with `cc -O2 -mcx16` and run with 3 threads (1 thread for planted faults, to keep the traces shortest). The time limit is 300 s per model. The machine was shared, with a load average of 3 to 9 during the final runs and up to 35 during the size reductions below.

## Final run

`murphi/run.sh` with `MODEL_SCRATCH` in a private folder exited 0 after 357 s.

```
ring_message: pass, 2813185 states, 207 s
ring_pipeline: pass, 1558216 states, 139 s
```

| Model | Size | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| ring_message | 4 entries, window 1 to 3, 2 fragments of 2 words, slots mod 8 | 2,813,185 | 33,789,272 | 207 s | pass, both liveness properties proved |
| ring_pipeline | 3 entries, window 1 to 2, 2 fragments of 1 word, slots mod 6, port 1 fragment 0 of n+1 only | 1,558,216 | 13,280,727 | 139 s | pass |

The message model is unchanged. The pipeline model was rewritten to follow `downlink_ring` and `frame_receiver` register by register, with the request stage that registers both receivers' claim and commit requests and the registered commit answer. Before, it modelled the claim of the plan, decided in one cycle straight from the header stage.

## Planted faults

`murphi/run.sh --plants` exited 0 after 341 s, with each of the thirteen faults caught, six in the message model and seven in the pipeline model. The two faults of the new stage remove one of the masks on the commit request:

```
plant-commit-served-mask: FAILED after 25 s, 149270 states
Assertion failed: .../plant-commit-served-mask.m:375.9-96: commit answered twice
plant-commit-answer-mask: FAILED after 26 s, 149270 states
invariant "the request stage holds the fields of its request" failed
```

In both traces port 1 sends a frame for fragment 0 of slot n+1 that is cut short. Without the mask in the cycle the commit is taken, the ring takes it again in the next cycle. Without the mask in the cycle after, the request stage still holds the commit when the receiver has gone idle.

| Fault | Model | States to error | Property | Trace |
|---|---|---|---|---|
| in-flight-check | message | 27 | one writer per fragment | two headers of one fragment, one on each port |
| reuse-revoke | message | 4,660 | complete fragment holds its payload | claim, two good words, flush, frame end |
| reuse-in-flight | message | 39 | in flight means a writer | claim, flush |
| reader-cut-off | message | 181,725 | reader stays in its slot | two fragments complete, decision, slot event, decision, slot event |
| flush-complete | message | 4,659 | complete fragment holds its payload | one fragment complete, flush |
| resume | message | 220 | deadlock | flush |
| port0-bypass | pipeline | 21,688 | one writer per fragment | both headers for fragment 0 of n+1 in one cycle |
| commit-clear | pipeline | 271,408 | complete fragment holds its payload | frame for n+1 held across two slot events, commit in the cycle the second is acted on |
| claim-bitmap-wait | pipeline | 227,759 | complete excludes in flight | port 1 completes fragment 0 of n+1, port 0's copy served two cycles after |
| reuse-revoke-cycle | pipeline | 308,074 | complete fragment holds its payload | frame for n+1 held across two slot events, commit after the second |
| flush-decision | pipeline | 326,968 | reader stays in its slot | both fragments of n+1 complete, flush in the decision cycle |
| commit-served-mask | pipeline | 149,270 | commit answered twice | frame cut short, commit |
| commit-answer-mask | pipeline | 149,270 | the request stage holds the fields of its request | frame cut short, commit |

The earlier pipeline faults `commit-clear` and `flush-decision` were rewritten for the new model. `flush-claim` is no longer planted: with the grant's `timeline_valid` term removed the pipeline model passed (1,590,443 states, 145 s), because a claim granted in a flush cycle is revoked by the same flush.

The same three faults of the new stage were planted in copies of `downlink_ring.sv` and run on the unit testbench (4 antennas). Each copy failed: without the commit masks 558 checks failed, starting with `port 0: commit answered twice or without a request`, and with claims held only one cycle after a bitmap change 21 failed, starting with `copy on port 1 due 2 cycles after the commit on port 0: served at 3, drops 0`. The unmodified design passed 1,444 checks.

## The first pipeline run

The first complete run of the new pipeline model, without a time limit, stopped after 848 s and 6,547,715 states:

```
Assertion failed: ring_pipeline.m:643.11-80: claim waited across two slot events
```

Port 1 took a header for slot n+1 in the cycle in which a slot event was acted on. The decision came 4 cycles later and the next slot event arrived in the cycle after it, just as the claim reached its fourth pending cycle, so the claim waited for that event as well. Slot events 6 cycles apart cannot happen in the design, where a slot lasts 62,500 cycles. With distances held mod 6, though, a claim that waits across two slot events can wrap into the window. The model now lets a slot event arrive only when no claim has waited across the one before, and keeps the assertion.

## Size reductions

The first version of the new pipeline model had both ports send every fragment, headers up to one slot beyond the window, a good and a bad word per frame, and a reader that read one fragment per cycle. Each step below was measured on a full run of the model of that step, with 3 threads.

| Step | States | Time | Result |
|---|---|---|---|
| first version | 6,547,715 when stopped | 848 s | assertion above |
| environment rule above, one input value per meaning of a port's state, the payload taken at the frame end, the reader in one step | more than 13,500,000 | time-out at 1,500 s | |
| complete bits of unread slots cleared, answered frames kept as their entry, no header outside the window, refused frames taken as ended | 7,089,544 | 684 s | pass |
| port 1 sends only fragment 0 of slot n+1 | 1,767,156 | 171 s | pass |
| claim checks and waits kept only while a claim can use them | 1,558,216 | 139 s | pass |

Taking the payload at the frame end also removed the bad word. A frame cut short now stands for every frame that fails its commit, and the region of a failed commit is turned into garbage as before, so no check became weaker. Keeping an answered frame as its entry lost the slot it belongs to, so a flag now marks a frame whose slot has left the ring, and its words count as garbage. The flag was added after the 7.1 million run. The Downlink ring chapter, in its section on model sizes, lists what the cuts leave out.

## Checks on the script

With `MODEL_TIME_LIMIT=5` both models reported `time-out after 5 s` and the script exited 1. A plant whose edit matches nothing printed `edit did not apply` and exited 2, and an unknown plant name also exited 2.

## Not checked

The pipeline model's liveness is not proved, and port 1 sends only one fragment of one slot. The pipeline model has no control packets, look-ahead table, link state or counters. Neither model covers the full sizes, the SRAM controller's write queues, the prefetch FIFOs or the TX gate.
