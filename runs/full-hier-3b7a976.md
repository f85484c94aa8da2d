# Full size at 3b7a976: instance paths alone

Commit 3b7a976 changed only synthesis against the release at befa9b6's RTL (plus the reports of cd999d9): the design is read with `read_slang --keep-hierarchy`, synthesized with its hierarchy and flattened before the netlist is written, so every cell of a unit carries its instance path and the floorplan places it by that path instead of by a neighbouring net's name. The run asked whether the naming fault alone explained the misses. Both variants were placed and routed in the floorplan with `flow/pnr.sh ... --timing-allow-fail` (exploration, not a release), seeds 1 and 2, from a clone under `/var/cache/quesnel-ru/s3/lead/t1`. The A runs were stopped in routing once the B results had answered the question.

| Clock | B seed 1, befa9b6 | B seed 1, 3b7a976 | B seed 2, befa9b6 | B seed 2, 3b7a976 |
|---|---|---|---|---|
| conv, 122.94 MHz | 97.08 | 114.42 | 118.72 | 86.54 |
| sys, 125 MHz | 105.93 | 98.22 | 98.34 | 99.21 |

Placement estimates of A: sys 91.08 and 86.30 MHz, conv 95.50 and 98.42 MHz on seeds 1 and 2. B seed 1 took 228 router iterations, circling at 20 to 30 overused wires from iteration 65 to 200 before it converged.

The naming fix did not close anything by itself. With the cells in their real units, the failing-path report lists only paths between units and across regions, which is what the RTL work that followed removed:

```
B seed 1 sys  10.18 ns  conv_counters -> zero_slots_total (qru_top)   58 levels, three carry chains in one cycle
B seed 1 sys   9.92 ns  clocks.sys_reset_sync -> slot_event_crossing destination LSR, 91% routing
B seed 1 conv  8.74 ns  timer.enable -> slot_event_crossing.request CE, 5 levels
B seed 2 conv 11.56 ns  uplink_conv_reset_copy -> uplink.buffer.write_port[1].valid LSR, 94% routing
B seed 2 sys  10.08 ns  clocks.sys_reset_sync -> sys_configuration destination LSR, 91% routing
B seed 2 sys   9.50 ns  downlink.reader.prefetch_full -> downlink.reader.prefetch_data CE, 3 levels
```

The slot counters in `qru_top` now take the difference and the sum in separate cycles (9184159), every crossing side takes a reset copy placed with it (218e33c), the timer's outputs are registers (bcbc796), the slot buffer's write stages take reset from the stage before (76bdc76) and the reader's space decision is registered (c095f22).
