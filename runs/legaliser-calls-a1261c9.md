# Legaliser calls per region, release run of a1261c9

The four A placements of the release run of a1261c9 (`runs/release-a1261c9.md`) were made with `--debug-placer`, which logs every call of the heap placer's strict legaliser by cell name. `flow/legaliser_calls.py` counted the calls of each heap iteration by the cell's floorplan region, read from the `FLOORPLAN_REGION` attribute of the placed netlist:

```
cd build/A && python3 flow/legaliser_calls.py seed1 seed2 seed3 seed4 --label "A seed 1" "A seed 2" "A seed 3" "A seed 4"
```

"Extra calls" are the calls beyond the first per cell in the iteration. About 43,300 cells are legalised in each iteration, so a clean iteration has about 43,300 calls. The script exits with 1 when one region takes more than half of an iteration's calls, and it did here (three iterations of 48).

Every seed finished heap placement, in 1,181 to 1,406 s, against 1,216 to 1,816 s for three seeds of b7b0978, whose seed 3 was stopped unplaced. No region took most of the calls through a whole run as the slot band and the control region did before, but the churn moves from region to region and stays high: 90,000 to 187,000 extra calls in every iteration, 2 to 4 per cell. In iteration 10 of A seed 1 the control region took 55% of the calls, in iterations 5 and 6 of A seed 2 the RX stripe of chain 2 took 58% and the bottom region's engine sub-region 52%. A region therefore still can take most of an iteration, and the heap legaliser's churn is not removed.

### A seed 1

Heap placement 1406 s, 10 iterations.

| Iteration | Time | Legal wirelength | Calls | Extra calls | Largest region by calls | Its share | Largest by extra calls |
|---|---|---|---|---|---|---|---|
| 1 | 318 s | 867,494 | 229,807 | 186,503 | chain3_tx (81,142) | 35% | chain3_tx (78,221) |
| 2 | 156 s | 620,770 | 186,947 | 143,643 | chain2_rx (78,174) | 42% | chain2_rx (74,991) |
| 3 | 113 s | 579,260 | 185,419 | 142,115 | control (65,519) | 35% | control (63,001) |
| 4 | 127 s | 546,920 | 184,846 | 141,542 | chain2_rx (85,584) | 46% | chain2_rx (82,401) |
| 5 | 140 s | 545,922 | 184,869 | 141,565 | chain2_rx (73,606) | 40% | chain2_rx (70,423) |
| 6 | 146 s | 555,477 | 184,944 | 141,640 | engine (70,276) | 38% | engine (68,392) |
| 7 | 147 s | 548,587 | 184,950 | 141,646 | engine (71,845) | 39% | engine (69,961) |
| 8 | 125 s | 579,091 | 179,762 | 136,458 | engine (65,630) | 37% | engine (63,746) |
| 9 | 48 s | 573,878 | 140,773 | 97,469 | engine (68,701) | 49% | engine (66,817) |
| 10 | 42 s | 573,543 | 158,646 | 115,342 | control (86,626) | 55% (over half) | control (84,108) |

### A seed 2

Heap placement 1243 s, 11 iterations.

| Iteration | Time | Legal wirelength | Calls | Extra calls | Largest region by calls | Its share | Largest by extra calls |
|---|---|---|---|---|---|---|---|
| 1 | 361 s | 868,451 | 229,709 | 186,405 | chain3_tx (71,497) | 31% | chain3_tx (68,576) |
| 2 | 161 s | 628,278 | 184,963 | 141,659 | chain2_rx (73,153) | 40% | chain2_rx (69,970) |
| 3 | 129 s | 600,336 | 184,868 | 141,564 | chain2_rx (77,708) | 42% | chain2_rx (74,525) |
| 4 | 101 s | 567,447 | 184,579 | 141,275 | chain2_rx (69,776) | 38% | chain2_rx (66,593) |
| 5 | 122 s | 555,453 | 168,613 | 125,309 | chain2_rx (97,256) | 58% (over half) | chain2_rx (94,073) |
| 6 | 30 s | 532,227 | 139,234 | 95,930 | engine (71,993) | 52% (over half) | engine (70,109) |
| 7 | 105 s | 551,202 | 179,639 | 136,335 | control (46,727) | 26% | control (44,209) |
| 8 | 40 s | 569,409 | 138,521 | 95,217 | engine (53,955) | 39% | engine (52,071) |
| 9 | 75 s | 579,700 | 154,511 | 111,207 | chain1_rx (41,494) | 27% | chain1_rx (38,311) |
| 10 | 40 s | 564,152 | 133,112 | 89,808 | chain1_rx (27,032) | 20% | chain1_rx (23,849) |
| 11 | 36 s | 563,032 | 139,462 | 96,158 | chain3_tx (29,861) | 21% | chain3_tx (26,940) |

### A seed 3

Heap placement 1181 s, 12 iterations.

| Iteration | Time | Legal wirelength | Calls | Extra calls | Largest region by calls | Its share | Largest by extra calls |
|---|---|---|---|---|---|---|---|
| 1 | 347 s | 859,702 | 229,745 | 186,441 | chain2_tx (48,539) | 21% | chain2_tx (45,618) |
| 2 | 140 s | 624,600 | 197,915 | 154,611 | chain3_rx (82,456) | 42% | chain3_rx (79,273) |
| 3 | 107 s | 614,350 | 177,869 | 134,565 | engine (58,540) | 33% | engine (56,656) |
| 4 | 71 s | 604,723 | 151,523 | 108,219 | chain3_rx (57,268) | 38% | chain3_rx (54,085) |
| 5 | 42 s | 591,007 | 147,348 | 104,044 | control (65,573) | 45% | control (63,055) |
| 6 | 47 s | 565,742 | 147,825 | 104,521 | control (65,237) | 44% | control (62,719) |
| 7 | 50 s | 564,690 | 153,510 | 110,206 | control (47,865) | 31% | control (45,347) |
| 8 | 73 s | 567,386 | 163,951 | 120,647 | engine (69,078) | 42% | engine (67,194) |
| 9 | 45 s | 566,205 | 150,965 | 107,661 | engine (65,923) | 44% | engine (64,039) |
| 10 | 65 s | 566,741 | 159,614 | 116,310 | chain2_tx (23,950) | 15% | chain2_tx (21,029) |
| 11 | 104 s | 569,098 | 179,518 | 136,214 | chain1_tx (70,309) | 39% | chain1_tx (67,388) |
| 12 | 44 s | 567,994 | 142,642 | 99,338 | chain3_rx (38,520) | 27% | chain3_rx (35,337) |

### A seed 4

Heap placement 1350 s, 15 iterations.

| Iteration | Time | Legal wirelength | Calls | Extra calls | Largest region by calls | Its share | Largest by extra calls |
|---|---|---|---|---|---|---|---|
| 1 | 323 s | 853,672 | 229,450 | 186,146 | chain3_tx (81,832) | 36% | chain3_tx (78,911) |
| 2 | 115 s | 622,146 | 184,931 | 141,627 | control (73,135) | 40% | control (70,617) |
| 3 | 150 s | 573,665 | 185,493 | 142,189 | chain2_rx (70,943) | 38% | chain2_rx (67,760) |
| 4 | 125 s | 555,796 | 184,455 | 141,151 | control (69,577) | 38% | control (67,059) |
| 5 | 117 s | 548,486 | 185,528 | 142,224 | control (72,540) | 39% | control (70,022) |
| 6 | 102 s | 549,806 | 185,851 | 142,547 | chain2_rx (83,279) | 45% | chain2_rx (80,096) |
| 7 | 38 s | 551,044 | 146,103 | 102,799 | engine (72,050) | 49% | engine (70,166) |
| 8 | 40 s | 574,254 | 140,017 | 96,713 | engine (68,539) | 49% | engine (66,655) |
| 9 | 67 s | 562,209 | 143,856 | 100,552 | chain1_rx (40,113) | 28% | chain1_rx (36,930) |
| 10 | 38 s | 523,101 | 136,335 | 93,031 | chain1_tx (35,598) | 26% | chain1_tx (32,677) |
| 11 | 39 s | 549,678 | 142,503 | 99,199 | chain2_rx (42,262) | 30% | chain2_rx (39,079) |
| 12 | 37 s | 539,205 | 136,022 | 92,718 | chain1_tx (35,472) | 26% | chain1_tx (32,551) |
| 13 | 36 s | 543,395 | 142,094 | 98,790 | chain2_rx (42,789) | 30% | chain2_rx (39,606) |
| 14 | 37 s | 556,573 | 143,894 | 100,590 | control (71,492) | 50% | control (68,974) |
| 15 | 34 s | 553,477 | 138,608 | 95,304 | chain2_tx (25,932) | 19% | chain2_tx (23,011) |

