# Full-size variant A and B, runs 7 to 9

All on the real pins, `--placer static --router router2 --timing-allow-fail`, no floorplan (`runs/floorplan-a.md`). `--timing-allow-fail` is used only so that an unmet run still reports; no release figure comes from these runs.

| Run, seed | Commit | Change | conv MHz | sys MHz | Time, memory |
|---|---|---|---|---|---|
| 7, 2 | 19715d6 | per-chain boundary registers kept from merging | 88.79 | 102.87 | |
| 8, 2 | 4795859 | a reset copy for every part of each chain | 110.05 | 92.17 | 572 s, 1.9 GB |
| 8, 1 (B) | 4795859 | variant B, same netlist options | 108.91 | 98.89 | 408 s, 1.5 GB |
| 9, 3 | 5120a40 | timer start mux off the buses, receive streams registered twice | 101.08 | 94.36 | 659 s, 1.9 GB |

Targets are 122.94 MHz (conv) and 125 MHz (sys). dac (at least 159 MHz), rx0 and rx1 (at least 157 MHz) and ctl (at least 73 MHz against 50) were met in every run. Seeds 1, 2 and 4 of run 9 were still routing (router2 at 42 to 600 overused wires) when this record was written and were stopped; the seed spread of placement estimates was 93 to 110 MHz (conv) and 84 to 94 MHz (sys).

Utilization of run 9 (variant A): 26,539 LUT sites, 30,291 flip-flops, 82 EBRs, 32 multipliers. Variant B: 17,815 LUT sites, 18,737 flip-flops, 72 EBRs, 20 multipliers.

Hold and crossings on run 9, seed 3 (`flow/check_hold.py`, `flow/check_crossings.py` on `--write` and `--sdf` of the same run):

```
conv_clock    57725 endpoints  worst hold slack 0.394 ns  fast corner  0 violations
sys_clock     14091 endpoints  worst hold slack 0.317 ns  fast corner  0 violations
no unlisted crossings
49 passed, 0 failed
```

The crossing check first failed on this run with the new conv-counter snapshot into sys unlisted, as it must; the three rows were added to `flow/crossings.csv`.

## What limits the two clocks

```
conv: chain[0].prefetch.read_data -> tx.gate discard -> prefetch.fetch -> read_pointer CE
      9.89 ns, 2.02 ns logic, 7.88 ns routing
sys:  downlink.ring.decision_prepare -> port[1].receiver -> ring.reject_now -> port[0].receiver.end_good
      10.60 ns, 2.02 ns logic, 8.58 ns routing, one net (37,66) -> (37,38) 2.31 ns
```

conv: the TX gate decides from the head of its first-word-fall-through FIFO and pops it in the same cycle, so the head compare, the discard rule and the FIFO's fetch form one path through about seven LUTs. Three attempts moved it from 75.4 to 110.1 MHz (local resets; boundaries registered beside each chain with the FIFO head from a fabric register; a reset copy per chain part). Closing it needs the gate's pop decided one cycle ahead from a registered compare, which changes the gate's cycle timing and its unit vectors.

sys: the claim step shared by both ports' frame receivers and the ring reads state from both receivers and the ring in one cycle, and the unconstrained placer spreads the two receivers 30 rows apart. Three attempts (slot event registered at each engine, handshake ready registered, receive streams registered) moved the worst sys path around the downlink engine but not below 9.5 ns. Closing it needs the claim pipelined by one stage (which the Murphi pipeline model would have to check again) or a placement region for the downlink engine, which nextpnr 0.11.1 could not anneal (`runs/floorplan-a.md`).

Placement of run 9, seed 3 (`runs/placement-a.png`, made by `flow/placement_picture.py`): RX chains red, TX chains orange, uplink blue, downlink green, SRAM controller light green, MACs purple, ADC yellow, DAC cyan, timer brown, registers dark grey, other logic light grey.
