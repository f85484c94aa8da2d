# Full-size variant A, first place and route

Netlist of commit 729746a plus the working copy of the DSP, uplink and downlink units at 15:03 (the uplink and downlink engines were still being written). `flow/synth.sh A`, then `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constr/pins.lpf --lpf constr/clocks.lpf --timing-allow-fail`, no floorplan. `--timing-allow-fail` was used only so that an unmet run still reports.

| Stage | Figure |
|---|---|
| synthesis | 14,127 LUT4, 4,232 CCU2C, 32,260 FF, 74 EBR, 33 MULT18X18D, 1 min 51 s for the shell alone |
| packing | passes on the real pins (an earlier netlist failed with conflicting LSR nets in one SRAM I/O cell; fixed in the SRAM I/O) |
| placement (static, seeds 1 and 2) | about 6 min; estimated conv 64.7 MHz, sys 86.1 MHz against 122.9 and 125 |
| routing, router1 | stalled: 119,000 of 131,491 arcs still unrouted after 44,000 iterations and 10 min, stopped |
| routing, router2 (seed 2) | 9 to 20 wires stayed overused from iteration 280 to 370, stopped |
| placement (heap, router2) | estimated conv 71.1 MHz, sys 85.3 MHz; 1,700 wires overused after 20 iterations, stopped |

```
Info: Max frequency for clock '$glbnet$sys_clock': 86.05 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock '$glbnet$conv_clock': 64.74 MHz (FAIL at 122.94 MHz)
Info:   group COMB pre-spacer utilisation 29.83% (target 70.00%)
Info:   group FF pre-spacer utilisation 38.53% (target 70.00%)
```

Every unit alone closes above 164 MHz (conv) and 167 MHz (sys), so the loss is in the assembly. The largest nets of the netlist were the conv reset (14,063 loads) and the sys reset (1,968 loads), both synchronous to their clocks and therefore timed. A net of that size cannot reach all its loads in one conv period. The static placer also packs all cells towards 70% local density, which crowds the flip-flop-heavy filter histories.

Fix for the next run: every unit gets its own copy of its domain reset (a kept `reset_sync` per unit, so that Yosys does not merge the copies), and the units are placed in the floorplan regions by `flow/floorplan.py`. The slot timer's table compare was also registered (156 to 179 MHz alone) and the shell's START_SFN x 20 multiplier was replaced by shifts.

Not checked in this run: hold, the clock crossings' routed delays, variant B.

## Second run: local resets, no floorplan

Commit 4fd9c9b, variant A, `--placer static --router router2 --seed 1 --timing-allow-fail`, no floorplan. Routing finished: 789 s and 1.9 GB in all.

| Clock | Target MHz | First run (placement estimate) | Second run (routed) |
|---|---|---|---|
| conv | 122.94 | 64.7 | 75.41 |
| sys | 125.00 | 86.1 | 93.18 |
| dac | 122.94 | 212.0 | 184.88 |
| ctl | 50.00 | 96.1 | 93.26 |
| rx0, rx1 | 125.00 | 145.1, 145.2 | 164.07, 157.36 |

Utilization: 25,722 LUT sites, 28,979 flip-flops, 82 EBRs, 32 multipliers.

```
conv: 13.26 ns, 23 steps, timer.running -> chain[1].prefetch.memory.0.0   (2.45 ns logic, 10.81 ns routing)
      Net tx_boundary[1] (64,44) -> (80,71) 3.86 ns
sys:  10.73 ns, 21 steps, slot_event_crossing.destination_valid -> downlink.ring.table_write (8.72 ns routing)
```

The conv limit is the timer's combinational boundary compare driving the TX gate, its FIFO read and the EBR clock enable, placed 27 rows away. The sys limit is the slot event fanning out across the die into the downlink ring and look-ahead table. Fix for the next run: the timer sends each boundary one cycle ahead and every chain registers it with its settings beside itself, the slot event is registered once at each packet engine, and the floorplan keeps each unit together.
