# Router congestion in the unconstrained runs of variant A

In the release run at 314ce6a, five of eight place-and-route runs were stopped at the one-hour limit with router2 still circling between 1,000 and 3,900 overused wires, on a device about a third full. The placement of A seeds 1 and 2 of that run was repeated on the same netlist with `--router2-heatmap`, which writes the overuse by wire type, by grid location and by net after every router iteration:

```
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json build/A/synth/qru.json \
  --lpf constr/pins.lpf --lpf constr/clocks.lpf --placer static --router router2 --seed N \
  --timing-allow-fail --router2-heatmap heat
```

Both runs were stopped once the heatmaps had settled (seed 1 at iteration 22, seed 2 at iteration 6, on a machine with other runs loading every core).

## What the heatmaps show

The overuse is not spread over the die. In each seed one small area holds almost all of it, and the area differs between the seeds.

| Seed | Iteration | Overuse | Where | Share | Nets with the most overuse |
|---|---|---|---|---|---|
| 1 | 21 | 1,288 | columns 36 to 60, rows 34 to 49 | 92% | control register file and SPI target, MDIO master, the configuration and status snapshots (1,100 of 1,520 at iteration 15) |
| 2 | 6 | 15,148 | rows 16 to 29, columns 24 to 96 | 81% | uplink slot buffer, 12,221 of 18,266 at iteration 5 |

By wire type the overuse sits on the general span-2, span-6 and span-1 wires (H02, V02, H06, H01) and on the tile input wires, not on clock or dedicated wires.

Seed 2 put 50 of the 60 slot buffer EBRs in EBR row 22, which has 52 sites, and the other 10 in row 46. Every bank has 36 data inputs, 9 write address bits, 4 byte enables, 9 read address bits and 36 outputs, and the write port of each antenna and the read address went from one register to all of its banks. About 4,700 EBR pins therefore competed for the wires beside one row. Seed 1 put the control register file, the SPI target, the MDIO master, the timer and the wide configuration and status snapshots (about 3,900 cells) in one block near the die centre. These connect to every unit, so the block sits where the traffic between the DSP chains, the top shell and the bottom shell also crosses.

The routed seeds of the same release run (A seed 3 and 4, B seed 2) had the same placement pattern but less severe, and their worst conv path was the slot buffer write port: `uplink.buffer.antenna[2].word -> uplink.buffer.write_port[2].bank[2].block.ram`, 10.46 ns in 3 steps, almost all wire.

## Fixes

- Every slot buffer bank now has its own register copy of the write enable, address and word, and every group of 8 banks its own read address register (commit 697222b). No write or read address net runs the length of an EBR row any more.
- The floorplan must keep the slot buffer's EBR rows below full and give the control block an area of its own away from the crossing traffic at the die centre. The floorplanned runs are recorded in `runs/floorplan-2.md`.

| Seed 2, 314ce6a | Before |
|---|---|
| EBR row 22 | 50 of 52 sites, all slot buffer |
| overuse in rows 16 to 29 | 81% of 15,148 at iteration 6 |

Not checked here: whether router2 converges on the same netlist with only the slot buffer change, because each run takes about an hour on the loaded machine. The next full runs use both fixes.
