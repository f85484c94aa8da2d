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

Run 10 (commit c647aee) gave every slot buffer bank its own register copy of the write enable, address and word, and every group of 8 banks its own read address register. It did not help: the slot buffer's nets still held 80% of the overuse at iteration 17 of seed 1 (5,396, beside EBR row 22) and 77% at iteration 11 of seed 2 (11,219, beside row 46). The largest parts were the EBR outputs into the AND-OR read tree (3,334), the group words (2,457) and the write fan-out (1,675). Every bank output had to reach a tree that spanned its group of 8, and all 8 group words then met in one OR, so hundreds of parallel wires ran along the EBR row.

Run 13 (commit 92ce34b) passes the writes and the reads along the banks instead (Uplink engine chapter, Slot buffers and Crossbar): each antenna's word moves one bank per conv cycle, and a read moves one group per sys cycle with a 36-bit chain word that every group ORs its selected word into. Only 46 write bits, or a request and one word, run between neighbours.

| Variant A, unconstrained, seed 1 | 314ce6a (release) | c647aee (run 10) | 92ce34b (run 13) |
|---|---|---|---|
| router2 | stopped at 60 min, 2,436 overused at iteration 139 | stopped, 2,682 overused at iteration 17 | routed, no overuse at iteration 90 |
| conv | 100.87 MHz (placed) | not routed | 129.63 MHz |
| sys | 101.51 MHz (placed) | not routed | 97.09 MHz |

Seed 2 of run 13 still circled (920 overused at iteration 129, 2,034 overuse in total), all of it in one column of the die (columns 36 to 54, rows 24 to 78) where the placer had stacked slot buffer banks of three EBR rows, again mostly slot buffer nets (group selects 410, bank outputs 406, write chain 361). The floorplan now binds half of the banks to EBR row 22 and half to row 46 (`runs/floorplan-2.md`), so no placement can stack them like this.

The worst sys path of run 13 seed 1 was the new bank number (antenna x 15 + upper address bits) added and compared in the select stage, 10.30 ns in 25 steps. Commit 19f7b55 compares the antenna and bank fields with constants instead. The next sys path is the downlink claim step.

## A seed 2 of the release at befa9b6

In the release run at befa9b6, A seed 2 was stopped at the 80-minute limit with router2 circling at about 1,000 overused wires from iteration 28 on. The same netlist, constraints and seed were placed and routed again with `--router2-heatmap` (placement is repeatable for a seed) and stopped at iteration 39, where it was circling at 1,004 overused wires as before. The heatmaps by coordinate put the overuse in the upper right pocket of the DSP region and the control region beside it:

| Iteration | Overuse | Columns 75 to 124, rows 24 to 43 | of which the DSP pocket (75 to 98) | control region (99 to 124) |
|---|---|---|---|---|
| 10 | 6,525 | 3,471 (53%) | 2,576 | 895 |
| 20 | 2,564 | 1,851 (72%) | 1,473 | 378 |
| 29 | 1,996 | 1,624 (81%) | 1,300 | 324 |
| 39 | 2,010 | 1,722 (86%) | 1,391 | 331 |

By net at iteration 29, 1,379 of the 2,008 overused wires carried nets of the chains (mostly TX interpolator nets of chains 1 and 2, whose stripes reach into that pocket), and most of the rest were configuration and status buses of the control region (`registers.start_slot`, `conv_configuration.transfer.held`, `sys_status`), the timer's boundary nets and slot buffer group nets. The pocket lies between the timer and the control region and above the slot band, so a TX stripe that includes it has a second piece below the slot band, and its cells, the configuration buses and the timer's outputs all cross the same few columns. In that netlist several reader and timer registers were also placed in the TX stripes by names taken from neighbouring nets.

What changed since: synthesis keeps the instance paths (3b7a976), so no reader or timer cell is placed in a chain stripe by a borrowed name; the timer's outputs leave it as registers and the chains take plain copies (bcbc796); configuration and status crossings take reset copies with their sides (218e33c). The stripes themselves still reach into the pocket. The release run at 9184159 is the first to show whether this was enough.

## router1 against router2 at 9184159

In the release run at 9184159 router2 needed 540, 275 and 1,469 iterations on A seeds 1 to 3, circling at 8 to 20 overused wires for most of them, and A seed 4 did not finish in 90 minutes (1,000 to 1,600 overused wires from iteration 30). The flow had used router2 since the first full-size runs. A seed 3 of that run was placed again from the same netlist, constraints and seed and routed with router1, nextpnr's default for the ECP5 (`--router router1`, otherwise the options of `flow/pnr.sh`):

| A seed 3, 9184159 | router2 (release) | router1 |
|---|---|---|
| routing | 1,469 iterations | 151,372 arcs in 620 s, no overuse left |
| conv, 122.94 MHz | 129.55 | 137.93 |
| sys, 125 MHz | 83.88 | 88.20 |
| ctl, 50 MHz | 40.23 | 146.09 |

router1 finished where router2 circled and gave better timing on every clock, most of all on ctl, where router2 had left the register file's paths at 94 to 97% routing. `flow/pnr.sh` uses router1 from the commit after c6a7a71.
