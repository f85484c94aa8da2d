# Legaliser calls per region, release run of bb8a5d2

The four A placements of the release run of bb8a5d2 (`runs/release-bb8a5d2.md`) were made with `--debug-placer`. `flow/legaliser_calls.py` counted the calls of each heap iteration by the cell's floorplan region, as for a1261c9 (`runs/legaliser-calls-a1261c9.md`):

```
cd build/A && python3 flow/legaliser_calls.py seed1 seed2 seed3 seed4 --label "A seed 1" "A seed 2" "A seed 3" "A seed 4"
```

The script exited with 1, because in 10 of 72 iterations one region took more than half of the calls.

Heap placement took 569 to 993 s, against 1,181 to 1,406 s at a1261c9. Extra calls per iteration were 62,850 to 183,917, against 90,000 to 187,000. The control region, the timer and the TX stripes no longer lead: after the register file, the timer and the interpolators dropped flip-flops (`runs/control-timer-flip-flops.md`, DSP chains chapter, Reset and flip-flop budget), the churn sits in the RX stripes, the regions that the control-set budget still fails (Floorplan chapter, Budget). Every iteration over half went to a chain stripe, seven of the ten to chain 3's RX stripe, and A seed 4 needed 30 iterations. So the aim that no region takes most of an iteration's calls is still not met.

### A seed 1

Heap placement 697 s, 15 iterations.

| Iteration | Time | Legal wirelength | Calls | Extra calls | Largest region by calls | Its share | Largest by extra calls |
|---|---|---|---|---|---|---|---|
| 1 | 55 s | 830,307 | 184,245 | 140,498 | memory (55,004) | 30% | memory (53,667) |
| 2 | 54 s | 592,380 | 187,285 | 143,538 | chain2_rx (70,839) | 38% | chain2_rx (67,641) |
| 3 | 58 s | 566,415 | 182,303 | 138,556 | control (63,013) | 35% | control (60,561) |
| 4 | 62 s | 581,151 | 178,267 | 134,520 | chain2_rx (74,130) | 42% | chain2_rx (70,932) |
| 5 | 53 s | 570,996 | 183,155 | 139,408 | chain2_rx (71,042) | 39% | chain2_rx (67,844) |
| 6 | 51 s | 570,830 | 183,388 | 139,641 | chain1_tx (47,342) | 26% | chain1_tx (44,369) |
| 7 | 47 s | 567,663 | 183,111 | 139,364 | chain2_rx (41,216) | 23% | chain2_rx (38,018) |
| 8 | 44 s | 560,068 | 189,849 | 146,102 | chain2_rx (84,769) | 45% | chain2_rx (81,571) |
| 9 | 48 s | 555,345 | 189,635 | 145,888 | chain2_rx (85,612) | 45% | chain2_rx (82,414) |
| 10 | 45 s | 553,231 | 182,978 | 139,231 | engine (71,891) | 39% | engine (70,061) |
| 11 | 41 s | 555,558 | 183,096 | 139,349 | chain1_tx (70,201) | 38% | chain1_tx (67,228) |
| 12 | 38 s | 565,697 | 183,207 | 139,460 | chain1_tx (62,858) | 34% | chain1_tx (59,885) |
| 13 | 40 s | 564,946 | 183,462 | 139,715 | chain1_tx (65,777) | 36% | chain1_tx (62,804) |
| 14 | 10 s | 561,581 | 134,898 | 91,151 | chain3_rx (57,562) | 43% | chain3_rx (54,364) |
| 15 | 12 s | 558,780 | 147,228 | 103,481 | chain3_rx (60,048) | 41% | chain3_rx (56,850) |

### A seed 2

Heap placement 569 s, 14 iterations.

| Iteration | Time | Legal wirelength | Calls | Extra calls | Largest region by calls | Its share | Largest by extra calls |
|---|---|---|---|---|---|---|---|
| 1 | 63 s | 839,827 | 192,010 | 148,263 | chain2_rx (77,097) | 40% | chain2_rx (73,899) |
| 2 | 40 s | 617,225 | 194,779 | 151,032 | chain3_rx (79,894) | 41% | chain3_rx (76,696) |
| 3 | 22 s | 568,107 | 134,173 | 90,426 | chain3_rx (29,265) | 22% | chain3_rx (26,067) |
| 4 | 70 s | 597,397 | 188,636 | 144,889 | chain2_tx (94,673) | 50% (over half) | chain2_tx (91,700) |
| 5 | 56 s | 561,400 | 187,251 | 143,504 | chain2_tx (108,340) | 58% (over half) | chain2_tx (105,367) |
| 6 | 36 s | 581,898 | 183,297 | 139,550 | chain3_rx (115,053) | 63% (over half) | chain3_rx (111,855) |
| 7 | 15 s | 571,531 | 146,976 | 103,229 | chain3_rx (41,940) | 29% | chain3_rx (38,742) |
| 8 | 53 s | 567,751 | 183,292 | 139,545 | chain3_rx (46,591) | 25% | chain3_rx (43,393) |
| 9 | 42 s | 552,859 | 183,248 | 139,501 | chain3_rx (42,972) | 23% | chain3_rx (39,774) |
| 10 | 16 s | 561,714 | 153,584 | 109,837 | chain3_rx (82,873) | 54% (over half) | chain3_rx (79,675) |
| 11 | 50 s | 565,735 | 183,538 | 139,791 | chain3_rx (52,099) | 28% | chain3_rx (48,901) |
| 12 | 20 s | 555,897 | 144,425 | 100,678 | chain3_rx (62,112) | 43% | chain3_rx (58,914) |
| 13 | 20 s | 583,120 | 148,490 | 104,743 | chain2_rx (41,270) | 28% | chain2_rx (38,072) |
| 14 | 24 s | 590,020 | 151,099 | 107,352 | chain3_rx (56,216) | 37% | chain3_rx (53,018) |

### A seed 3

Heap placement 760 s, 13 iterations.

| Iteration | Time | Legal wirelength | Calls | Extra calls | Largest region by calls | Its share | Largest by extra calls |
|---|---|---|---|---|---|---|---|
| 1 | 152 s | 873,108 | 227,664 | 183,917 | chain2_rx (76,033) | 33% | chain2_rx (72,835) |
| 2 | 59 s | 612,383 | 187,444 | 143,697 | chain3_rx (55,481) | 30% | chain3_rx (52,283) |
| 3 | 48 s | 584,076 | 187,543 | 143,796 | chain3_rx (66,248) | 35% | chain3_rx (63,050) |
| 4 | 63 s | 592,876 | 183,967 | 140,220 | engine (71,149) | 39% | engine (69,319) |
| 5 | 53 s | 585,639 | 183,469 | 139,722 | chain2_rx (56,919) | 31% | chain2_rx (53,721) |
| 6 | 49 s | 584,477 | 188,650 | 144,903 | chain2_tx (45,580) | 24% | chain2_tx (42,607) |
| 7 | 64 s | 579,604 | 188,899 | 145,152 | chain2_tx (69,246) | 37% | chain2_tx (66,273) |
| 8 | 51 s | 561,217 | 188,668 | 144,921 | chain2_tx (76,642) | 41% | chain2_tx (73,669) |
| 9 | 42 s | 561,266 | 188,580 | 144,833 | chain2_tx (75,366) | 40% | chain2_tx (72,393) |
| 10 | 40 s | 564,379 | 183,121 | 139,374 | chain3_rx (53,124) | 29% | chain3_rx (49,926) |
| 11 | 38 s | 566,947 | 183,364 | 139,617 | chain2_rx (58,825) | 32% | chain2_rx (55,627) |
| 12 | 10 s | 561,967 | 134,671 | 90,924 | chain3_rx (57,928) | 43% | chain3_rx (54,730) |
| 13 | 54 s | 568,568 | 183,235 | 139,488 | chain1_tx (74,161) | 40% | chain1_tx (71,188) |

### A seed 4

Heap placement 993 s, 30 iterations.

| Iteration | Time | Legal wirelength | Calls | Extra calls | Largest region by calls | Its share | Largest by extra calls |
|---|---|---|---|---|---|---|---|
| 1 | 58 s | 848,508 | 193,462 | 149,715 | chain2_rx (77,588) | 40% | chain2_rx (74,390) |
| 2 | 47 s | 618,678 | 195,332 | 151,585 | chain3_rx (111,961) | 57% (over half) | chain3_rx (108,763) |
| 3 | 79 s | 576,709 | 187,873 | 144,126 | chain2_rx (73,346) | 39% | chain2_rx (70,148) |
| 4 | 70 s | 566,336 | 187,329 | 143,582 | chain2_rx (108,873) | 58% (over half) | chain2_rx (105,675) |
| 5 | 57 s | 575,858 | 188,542 | 144,795 | chain2_tx (79,564) | 42% | chain2_tx (76,591) |
| 6 | 40 s | 560,247 | 187,859 | 144,112 | chain2_rx (88,088) | 47% | chain2_rx (84,890) |
| 7 | 56 s | 571,498 | 188,815 | 145,068 | chain3_rx (55,778) | 30% | chain3_rx (52,580) |
| 8 | 54 s | 569,358 | 188,538 | 144,791 | chain3_rx (45,979) | 24% | chain3_rx (42,781) |
| 9 | 47 s | 563,622 | 191,078 | 147,331 | chain2_rx (81,962) | 43% | chain2_rx (78,764) |
| 10 | 40 s | 559,334 | 183,514 | 139,767 | chain3_rx (81,092) | 44% | chain3_rx (77,894) |
| 11 | 15 s | 569,316 | 154,852 | 111,105 | chain3_rx (99,692) | 64% (over half) | chain3_rx (96,494) |
| 12 | 35 s | 571,959 | 190,173 | 146,426 | chain2_rx (84,185) | 44% | chain2_rx (80,987) |
| 13 | 17 s | 561,569 | 152,111 | 108,364 | chain3_rx (88,365) | 58% (over half) | chain3_rx (85,167) |
| 14 | 15 s | 558,597 | 152,828 | 109,081 | chain3_rx (104,175) | 68% (over half) | chain3_rx (100,977) |
| 15 | 15 s | 564,897 | 149,370 | 105,623 | chain3_rx (62,949) | 42% | chain3_rx (59,751) |
| 16 | 15 s | 560,307 | 148,422 | 104,675 | chain3_rx (63,818) | 43% | chain3_rx (60,620) |
| 17 | 17 s | 561,361 | 148,258 | 104,511 | chain3_rx (62,320) | 42% | chain3_rx (59,122) |
| 18 | 18 s | 563,578 | 148,315 | 104,568 | chain3_rx (43,624) | 29% | chain3_rx (40,426) |
| 19 | 21 s | 557,061 | 143,613 | 99,866 | chain3_rx (61,474) | 43% | chain3_rx (58,276) |
| 20 | 30 s | 552,745 | 156,242 | 112,495 | chain3_rx (61,793) | 40% | chain3_rx (58,595) |
| 21 | 16 s | 550,831 | 136,198 | 92,451 | chain3_rx (60,771) | 45% | chain3_rx (57,573) |
| 22 | 18 s | 551,145 | 145,875 | 102,128 | chain3_rx (42,359) | 29% | chain3_rx (39,161) |
| 23 | 16 s | 547,298 | 136,853 | 93,106 | chain3_rx (63,872) | 47% | chain3_rx (60,674) |
| 24 | 16 s | 546,928 | 136,479 | 92,732 | chain3_rx (42,232) | 31% | chain3_rx (39,034) |
| 25 | 7 s | 539,559 | 106,597 | 62,850 | chain3_rx (41,746) | 39% | chain3_rx (38,548) |
| 26 | 10 s | 556,412 | 133,825 | 90,078 | chain3_rx (38,695) | 29% | chain3_rx (35,497) |
| 27 | 17 s | 556,303 | 150,967 | 107,220 | chain3_rx (105,464) | 70% (over half) | chain3_rx (102,266) |
| 28 | 9 s | 553,638 | 133,563 | 89,816 | chain3_rx (46,076) | 34% | chain3_rx (42,878) |
| 29 | 42 s | 573,929 | 188,028 | 144,281 | chain2_tx (83,597) | 44% | chain2_tx (80,624) |
| 30 | 45 s | 568,375 | 186,817 | 143,070 | chain2_tx (73,465) | 39% | chain2_tx (70,492) |

