# Routing congestion of A at bb8a5d2

Release 1.3 (bb8a5d2) placed A seed 3 in 760 s, but router1 and router2 each stopped at the 30-minute route limit with overused wires left. Router2 was run again on the saved placements of seed 3 (unrouted) and seed 1 (routed by router1 in the release) with `--router2-heatmap`, which writes the overused wires of every iteration by driving tile and by net. The commands were those of `flow/congestion.sh` with a limit of 2,100 s, on the release folder's `placed.json`, `route_clocks.lpf` and `regions.json`. Both runs reached the limit, seed 3 after 88 iterations with 1,422 overused wires and seed 1 after 80 with 780. The tables below are `flow/congestion.py` over the last ten iterations of each.

| Region | Seed 3, overuse | Share | Seed 1, overuse | Share |
|---|---:|---:|---:|---:|
| control | 19,760 | 71% | 13,206 | 79% |
| top | 4,105 | 15% | 2,114 | 13% |
| chain2_tx | 3,115 | 11% | 955 | 6% |
| slots | 650 | 2% | 268 | 2% |

| Unit of the overused nets | Seed 3 | Seed 1 |
|---|---:|---:|
| registers.hit | 4,257 (15%) | 2,653 (16%) |
| registers.read_data | 1,999 (7%) | 1,291 (8%) |
| uplink.buffer | 2,184 (8%) | 1,219 (7%) |
| default_config_ctl | 1,223 (4%) | 660 (4%) |
| registers.write_data | 1,165 (4%) | 899 (5%) |
| sys_status, power_status, conv_status crossings | 4,245 (15%) | 2,518 (15%) |

The hot spot is the same on both seeds: tiles X106 to X113, Y27 to Y32 of the control region, where each of the ten worst tiles of seed 3 drove 195 to 258 overused wires over the ten iterations. Of the logic cells in the 20 worst tiles of seed 3, 119 belong to the register file's read word and most of the rest to its registers. The read word was one combinational cone of about 900 LUTs from the 53 registered hits to the SPI shift register, since d7d4e94 took out its pipeline stages to save flip-flop tiles. On seed 1 of the release, the placer packed that cone into an 11 by 11 tile window at 71% of its LUT sites (687 LUTs, 666 of them the register file's). The wires through the control region between the top band and the slot band (`uplink.buffer`) and the TX stripe beside it take the rest. At a1261c9, before that change, all four seeds of A routed.

![A seed 3, overuse of router2's iterations 79 to 88](congestion-a3-bb8a5d2.png)

![A seed 1, overuse of router2's iterations 71 to 80](congestion-a1-bb8a5d2.png)

Overused wires are red, darker with more, over the placed cells in grey and the floorplan regions.

## Fix

The read path was put back in register stages (34b6060): the address is decoded in two steps, the page and then the word, and the read word is registered after an OR over groups of 8 entries and again after the last OR. The word is taken 5 SPI bits after the address is complete, at least 10 ctl cycles later, so the four stages fit. The stages add 237 flip-flops to the control region (2,237 to 2,474), so the region was widened by three columns to the left (columns 96 to 124, taken from the DSP region's upper right part), which keeps it at 323 of 551 tiles (59%) packed by control set. The DSP region of A goes from 2,984 of 4,890 to 2,984 of 4,833 tiles (62%) and chain 3's RX stripe from 631 to 600 tiles (72%); both were already known misses and their figures were updated. The register file grows by 28 LUTs in A (905 to 933), which puts A's growth of the gain and power units at 1,709 LUTs against 1,705.8, a listed miss.

The LUT sites in use are not the discriminator: 8 by 8 tile windows at 100% exist on all four seeds of bb8a5d2 (ADC strip, bottom band), and no bound on them was added.

## After the fix

`flow/congestion.sh` was run on the placement of A seed 3 of the release run of 3dd0fe9 (`runs/release-3dd0fe9.md`, where router1 routed every seed). Router2 converged in 94 iterations, but with sys at 87.09 MHz, so router1 stays the flow's first router. The overused wires at the same iterations:

| Iteration | bb8a5d2 seed 3 | 3dd0fe9 seed 3 |
|---|---:|---:|
| 5 | 6,854 | 6,140 |
| 10 | 2,243 | 1,153 |
| 20 | 1,471 | 125 |
| 40 | 1,324 | 23 |
| 80 | 1,314 | 1 |

Over iterations 11 to 20 the overuse falls from 34,568 to 8,326 wire-iterations, and the control region's share from 77% to 14%. What is left is spread, with the largest part (48%) in the downlink engine's sub-region of the bottom band, which routed.

![A seed 3 of bb8a5d2, iterations 11 to 20](congestion-a3-bb8a5d2-iterations-11-20.png)

![A seed 3 of 3dd0fe9, iterations 11 to 20](congestion-a3-3dd0fe9.png)

## Not done

The cone was not measured at a1261c9 with the heatmap, and router2's heatmap was not run on seeds 2 and 4 of either release.
