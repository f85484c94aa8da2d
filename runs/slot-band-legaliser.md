# Where the heap legaliser churned, and the fixes

B seed 1 (c154b17, ec02ef0) and A seeds 1, 2 and 4 (3bcd73c) stopped in placement with "Unable to find legal placement for all cells". In nextpnr 0.11.1 the strict legaliser counts every call that legalises a cell, and a cell ripped up by another is legalised again. Past eight calls per cell of the netlist in one heap iteration it gives up, whatever `--placer-heap-cell-placement-timeout` says. HeAP's spreader does not know the floorplan regions. It spreads a region's cells into the rows around it, and the legaliser, which searches only inside the region, has to bring them back. Where a region is thin or its cells are pulled to one edge, they rip each other up, again and again.

Each run below placed seed 1 with `--debug-placer`, which logs every call by cell name, from the netlist of the design at the commit or working tree named (`synth_ecp5 -nowidelut`, the same flags as `make synth`). The calls were counted per heap iteration, and each cell was given its region and control set (clock, LSR net and mode) by the floorplan rules, through a pre-place script run after `flow/floorplan.py`. The scripts of this analysis are not in the repository. "Extra calls" are the calls beyond the first per cell.

## The slots band

Netlist of 3de0e38, the head when this round started:

| Run | Iterations (time each) | Calls per iteration | Extra calls in the slots band |
|---|---|---|---|
| B seed 1 | 1 to 6: 103 to 159 s | 187,270 to 198,096 on 32,584 cells | 159,200 of iteration 3, 164,799 of iteration 6 |
| A seed 1 | 1, 2: 162 s, 76 s | 288,903, 208,687 on 47,526 cells | 174,140 of the first 28,183 cells of iteration 3 |

In B the extra calls were all on write port 1's stages in the 4-row slots band: its word and address registers (no reset, 133,237 calls in iteration 3) and the valid flags of the stage group whose reset copy was `stage[8]` (24,604). In A they were on the read groups' select flags (`group[8].selected`, 16,000 calls each) and on the write stage words of ports 2 and 3. The band held 16 control sets, 14 of them of 5 to 10 flip-flops, each a reset copy with the few flags that it clears, beside the word registers on no reset.

First fix, in the slot buffer: each reset copy now clears every flip-flop of its group, the words, addresses and chain registers as well as the flags, and it sets the next group's copy. A write group has four stages. A group is then one control set of 56 to 205 flip-flops, and the band has 16 such sets and two single copies that start the row. This changed 2 LUTs in B and none in A. `tb/unit/uplink` passed (38 of 38) and `flow/run_tests.py` passed every suite (166,378 checks, 0 failures) on the working tree with this change. The placement did not improve:

| Run | Iterations (time each) | Calls per iteration | Extra calls in the slots band |
|---|---|---|---|
| B seed 1 | 1 to 4: 120 to 140 s | 195,291 to 219,020 | 91,705 of the first 9,548 cells of iteration 4, on the write groups `stage[20]` and `stage[4]` |
| A seed 1 | 1 to 3: 206, 97, 165 s | 312,930, 226,823, 389,869 on 47,558 cells | 205,355 of the first 14,105 cells of iteration 4, on the write groups of ports 2 and 3 |

The churn is therefore not the small control sets alone but the write stages in a band that the spreader does not hold them in: 30 stages of 51 to 53 flip-flops each, about 1,530 flip-flops in a band of 476 logic tiles.

Second fix, `flow/slot_band.py`, a pre-place script run after `flow/floorplan.py`: the 30 banks of EBR row 46 go on evenly spaced EBR sites of the row in bank order, and the flip-flops of each write group fill whole logic tiles of rows 47 and 48, centred on the banks that the group writes (1,535 flip-flops in B and 1,502 in A, in 8 sets, on columns 5 to 120). The two copies that start the row, the read groups and all logic stay with the placer.

| Run | Iterations (time each) | Calls per iteration | Extra calls in the slots band |
|---|---|---|---|
| B seed 1 | 2 to 18: 13 to 98 s, most 25 to 50 s | 96,139 to 139,118 | under 60 per iteration |
| A seed 1 | 1 to 3: 160, 212, 246 s | 273,214, 242,264, about 215,000 | under 60 per iteration |

## Other regions of A

With the band fixed, A's extra calls of iteration 3 went to the corridors (86,257, of which 75,243 on the receivers' region links to the SRAM controller, `downlink.write_path[*].link`), to the control region (74,733, of which 45,668 on the sys side of the power snapshot `power_status` and 26,565 on the register file's `ctl_reset` set) and to chain 2's receive stripe (29,748, on its first decimator's delay line).

- The power snapshot's sys side was meant to stay beside the tick in the top band (the comment at its instance in `qru_top`), but `power_status` was not among the floorplan's crossings, so its sys side followed its loads into the control region: 148 flip-flops in A and 84 in B. It is now a crossing of the floorplan, and its sys side goes with its drivers, to the top band. The control region's flip-flops need 327 of its 494 tiles in A (66%, from 70%) and 284 in B (57%, from 60%).
- The corridors were four pieces, one of them 4 columns wide, whose bounding box is the whole band, so the legaliser's random search mostly fell outside them. The region links (454 flip-flops) now take a sub-region of their own, columns 16 to 27 of the band, between the controller and the receivers (44% of its tiles), and the receivers keep columns 28 to 49 (51%).

The region-crossing check stayed clean in both variants with both changes (0 groups, planted LUTs caught), and the floorplan budget fits.

## After b161185

A release run of b161185 was started (`make release`) and stopped after 25 minutes, when a placement of A seed 1 from the same netlist and rules with `--debug-placer` had made 422,117 calls on the first 26,658 cells of its second heap iteration. The extra calls went to the timer region (190,683, all on the 188 flip-flops of the `conv_configuration_reset` set, the conv side of the configuration crossing) and to the corridors (135,905, on the sys sides of the status crossing, the slot event crossing and the downlink's reset copy). In the stopped release the four B seeds had reached heap iterations 11 to 21 and the four A seeds iterations 1 to 3; its model and test checks had passed.

Two more changes followed, tried first on A seed 1 with `--debug-placer` (the corridors change alone, and with `--placer-heap-alpha 0.3`):

- The corridors were four pieces of the bottom band whose bounding box is the whole band and the left strip. The legaliser picks its tries in a window clamped to that box, so most of them fell outside the pieces. The bottom region's other cells now may use any site of the bottom region, around the four sub-regions. The first heap iteration took 206,254 calls instead of 264,296, and the first 26,666 cells of the second 237,252 instead of 422,117, with under 1,200 extra calls in the bottom band. A larger anchor weight (`--placer-heap-alpha 0.3`) gave about the same counts and was not kept.
- What remained was the timer region: its flip-flops needed 245 of its 342 tiles in A (72%), and the 188 flip-flops of the configuration crossing's conv side ripped each other up (about 170 calls each in the last 30,000 of the log). The look-ahead entry register of `qru_top`, which the timer samples long after it sets the address, had followed its loads into the timer (134 flip-flops). It now stays beside the table in the engine sub-region, and the timer's flip-flops need 228 of its tiles (67%).

## After c807424

In the release run of c807424, B seed 1 placed in 580 s of heap placement and closed (sys 151.29, conv 149.88 MHz), but A seed 1 stopped in its eighth heap iteration with the legaliser's error after 595,113 calls, the limit. A placement of A seed 1 from the same netlist and rules with `--debug-placer` (the same legal wirelength at every iteration, 636,643 at the seventh) shows where: of the calls in that iteration, 216,614 went to the 188 flip-flops of the configuration crossing's conv side (`conv_configuration.destination_data`, about 1,390 each), and 86,011 to the crossing's ctl side (`conv_configuration.transfer.held`) in the control region. Its earlier iterations took 55 to 430 s and 161,064 to 241,888 calls each. In its second iteration 80,530 extra calls had gone to the top band, to EBR row 22's write stages and the cells around them.

The configuration and status crossings between the register file and the timer each move about 200 bits through three registers of about 200 flip-flops, each one control set. Their wires pull each register to the edge of its region that faces the other region, 25 columns apart across the DSP region. `flow/bus_sites.py` now places these registers in whole tiles, in the crossing's bit order (traced from the first register through each flip-flop's data input), from the facing edges: columns 74 to 70 of the timer and 99 to 102 of the control region (1,197 flip-flops in A, 993 in B). `flow/slot_band.py` places EBR row 22's banks and write stages as it does row 46's, the stages in rows 21 and 20 of the top band. These two changes are in b7b0978, which had not been placed in full when it was committed.

## The release run of b7b0978

With both fixed-site scripts, every B seed of the release run (`runs/release-b7b0978.md`) took 482 to 596 s of heap placement (B seed 1 of c154b17 stopped after 4,155 s), and A seeds 1, 2 and 4 took 1,690, 1,816 and 1,216 s. A placement of A seed 1 from the same netlist and rules with `--debug-placer` made 184,621 to 186,538 calls in each of its heap iterations 2 to 9, on 43,310 cells (the fixed ones are no longer legalised), each iteration in 78 to 129 s, against 161,064 to 595,113 calls before bus_sites.py. A seed 3 was still in its eleventh heap iteration an hour after its tenth. A placement of A seed 3 from the release's netlist with `--debug-placer` follows the same iterations (legal wirelength 579,097 at the seventh in both), and in its eleventh iteration 121,968 of the first 173,299 calls went to the control region: the register file's `ctl_reset` set (52,230), and small control sets whose LSR is driven by logic, `registers.partial[6]` (33,973), `clocks.system_down` (22,055) and `registers.partial[0]` (12,067). These are the synchronous clears that synthesis maps onto LSR, and they are not fixed yet.
