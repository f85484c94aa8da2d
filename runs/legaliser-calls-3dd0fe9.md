# Legaliser calls per region, release run of 3dd0fe9

The four A placements of the release run of 3dd0fe9 (`runs/release-3dd0fe9.md`) were made with `--debug-placer`, and `flow/legaliser_calls.py` counted the calls of each heap iteration by the cell's floorplan region, as for bb8a5d2 (`runs/legaliser-calls-bb8a5d2.md`):

```
cd build && python3 flow/legaliser_calls.py A/seed1 A/seed2 A/seed3 A/seed4 --label "A seed 1" "A seed 2" "A seed 3" "A seed 4"
```

The script exited with 1, because in 14 of 64 iterations one region took more than half of the calls (10 of 72 at bb8a5d2).

Heap placement took 280 to 687 s, against 569 to 993 s at bb8a5d2, and the seeds needed 8 to 22 iterations. Extra calls per iteration were 91,513 to 187,823, against 62,850 to 183,917. The churn moved back into the control region: nine of the fourteen iterations over half went to it, three to the DAC strip (right), one to chain 2's TX stripe and one to chain 3's RX stripe. The control region holds the register file's read stages again (34b6060), 2,470 flip-flops in 322 of its 551 tiles (58%) by control set, just under the 60% headroom, and the read word's group registers are loaded from hits spread over the whole map. So the aim that no region takes most of an iteration's calls is still not met, although placement is faster on every seed.

### A seed 1

Heap placement 687 s, 22 iterations.

| Iteration | Time | Legal wirelength | Calls | Extra calls | Largest region by calls | Its share | Largest by extra calls |
|---|---|---|---|---|---|---|---|
| 1 | 131 s | 870,813 | 231,053 | 187,823 | chain2_tx (70,406) | 30% | chain2_tx (67,570) |
| 2 | 37 s | 783,670 | 178,873 | 135,643 | chain3_rx (45,225) | 25% | chain3_rx (42,044) |
| 3 | 25 s | 651,026 | 168,179 | 124,949 | control (113,222) | 67% (over half) | control (110,733) |
| 4 | 20 s | 631,305 | 168,874 | 125,644 | control (113,594) | 67% (over half) | control (111,105) |
| 5 | 23 s | 621,350 | 191,776 | 148,546 | control (114,094) | 59% (over half) | control (111,605) |
| 6 | 21 s | 600,019 | 168,181 | 124,951 | control (108,938) | 65% (over half) | control (106,449) |
| 7 | 33 s | 600,218 | 172,927 | 129,697 | control (68,241) | 39% | control (65,752) |
| 8 | 26 s | 613,913 | 191,467 | 148,237 | right (86,311) | 45% | right (86,033) |
| 9 | 14 s | 608,593 | 191,195 | 147,965 | chain2_tx (83,150) | 43% | chain2_tx (80,314) |
| 10 | 15 s | 592,077 | 190,769 | 147,539 | chain2_tx (79,304) | 42% | chain2_tx (76,468) |
| 11 | 21 s | 577,825 | 190,567 | 147,337 | right (100,614) | 53% (over half) | right (100,336) |
| 12 | 35 s | 578,997 | 186,298 | 143,068 | right (56,708) | 30% | right (56,430) |
| 13 | 21 s | 576,910 | 190,819 | 147,589 | right (102,047) | 53% (over half) | right (101,769) |
| 14 | 12 s | 573,520 | 174,332 | 131,102 | chain2_tx (64,232) | 37% | chain2_tx (61,396) |
| 15 | 18 s | 570,483 | 147,413 | 104,183 | chain3_rx (37,731) | 26% | chain3_rx (34,550) |
| 16 | 39 s | 564,699 | 178,537 | 135,307 | chain1_tx (65,538) | 37% | chain1_tx (62,702) |
| 17 | 11 s | 561,750 | 137,255 | 94,025 | chain3_rx (55,025) | 40% | chain3_rx (51,844) |
| 18 | 43 s | 572,770 | 186,435 | 143,205 | chain1_tx (58,079) | 31% | chain1_tx (55,243) |
| 19 | 42 s | 570,080 | 184,885 | 141,655 | chain1_tx (72,706) | 39% | chain1_tx (69,870) |
| 20 | 15 s | 571,500 | 145,346 | 102,116 | chain3_rx (46,740) | 32% | chain3_rx (43,559) |
| 21 | 17 s | 570,261 | 136,160 | 92,930 | right (58,650) | 43% | right (58,372) |
| 22 | 11 s | 567,297 | 134,743 | 91,513 | chain3_rx (41,390) | 31% | chain3_rx (38,209) |

### A seed 2

Heap placement 424 s, 13 iterations.

| Iteration | Time | Legal wirelength | Calls | Extra calls | Largest region by calls | Its share | Largest by extra calls |
|---|---|---|---|---|---|---|---|
| 1 | 133 s | 852,429 | 230,635 | 187,405 | chain2_tx (83,534) | 36% | chain2_tx (80,698) |
| 2 | 58 s | 629,168 | 185,689 | 142,459 | right (94,959) | 51% (over half) | right (94,681) |
| 3 | 21 s | 636,505 | 155,704 | 112,474 | control (72,855) | 47% | control (70,366) |
| 4 | 27 s | 611,872 | 196,509 | 153,279 | control (74,976) | 38% | control (72,487) |
| 5 | 19 s | 592,665 | 165,146 | 121,916 | control (85,286) | 52% (over half) | control (82,797) |
| 6 | 20 s | 581,560 | 161,428 | 118,198 | control (83,335) | 52% (over half) | control (80,846) |
| 7 | 15 s | 575,858 | 149,919 | 106,689 | control (40,090) | 27% | control (37,601) |
| 8 | 16 s | 568,439 | 146,259 | 103,029 | control (57,633) | 39% | control (55,144) |
| 9 | 14 s | 569,704 | 148,506 | 105,276 | control (72,759) | 49% | control (70,270) |
| 10 | 13 s | 587,891 | 148,320 | 105,090 | chain2_rx (39,240) | 26% | chain2_rx (36,059) |
| 11 | 12 s | 586,914 | 148,598 | 105,368 | chain2_rx (35,501) | 24% | chain3_tx (32,352) |
| 12 | 14 s | 589,634 | 182,063 | 138,833 | chain2_tx (76,073) | 42% | chain2_tx (73,237) |
| 13 | 11 s | 579,376 | 148,501 | 105,271 | chain3_rx (43,821) | 30% | chain3_rx (40,640) |

### A seed 3

Heap placement 280 s, 8 iterations.

| Iteration | Time | Legal wirelength | Calls | Extra calls | Largest region by calls | Its share | Largest by extra calls |
|---|---|---|---|---|---|---|---|
| 1 | 55 s | 793,737 | 191,166 | 147,936 | chain2_tx (42,234) | 22% | chain2_tx (39,398) |
| 2 | 48 s | 631,066 | 194,310 | 151,080 | chain3_rx (77,667) | 40% | chain3_rx (74,486) |
| 3 | 16 s | 561,243 | 139,391 | 96,161 | chain1_rx (38,335) | 28% | chain1_rx (35,154) |
| 4 | 28 s | 596,606 | 151,527 | 108,297 | control (72,885) | 48% | control (70,396) |
| 5 | 20 s | 591,939 | 151,823 | 108,593 | control (77,805) | 51% (over half) | control (75,316) |
| 6 | 25 s | 587,031 | 160,045 | 116,815 | control (79,770) | 50% | control (77,281) |
| 7 | 22 s | 568,726 | 151,844 | 108,614 | control (76,197) | 50% (over half) | control (73,708) |
| 8 | 15 s | 564,328 | 153,096 | 109,866 | control (71,534) | 47% | control (69,045) |

### A seed 4

Heap placement 521 s, 21 iterations.

| Iteration | Time | Legal wirelength | Calls | Extra calls | Largest region by calls | Its share | Largest by extra calls |
|---|---|---|---|---|---|---|---|
| 1 | 143 s | 819,294 | 230,339 | 187,109 | chain2_tx (115,673) | 50% (over half) | chain2_tx (112,837) |
| 2 | 32 s | 618,920 | 190,669 | 147,439 | chain3_rx (82,158) | 43% | chain3_rx (78,977) |
| 3 | 24 s | 609,428 | 179,938 | 136,708 | control (68,596) | 38% | control (66,107) |
| 4 | 17 s | 589,644 | 158,126 | 114,896 | control (57,542) | 36% | control (55,053) |
| 5 | 24 s | 578,860 | 162,649 | 119,419 | control (61,263) | 38% | control (58,774) |
| 6 | 19 s | 571,380 | 160,351 | 117,121 | control (69,090) | 43% | control (66,601) |
| 7 | 33 s | 572,809 | 176,763 | 133,533 | control (44,379) | 25% | control (41,890) |
| 8 | 17 s | 563,228 | 169,503 | 126,273 | control (113,849) | 67% (over half) | control (111,360) |
| 9 | 18 s | 554,230 | 157,202 | 113,972 | control (73,686) | 47% | control (71,197) |
| 10 | 15 s | 567,261 | 144,809 | 101,579 | chain3_rx (41,688) | 29% | chain3_rx (38,507) |
| 11 | 10 s | 554,173 | 138,893 | 95,663 | chain3_rx (38,848) | 28% | chain3_rx (35,667) |
| 12 | 12 s | 566,391 | 145,365 | 102,135 | chain3_rx (58,412) | 40% | chain3_rx (55,231) |
| 13 | 10 s | 555,734 | 148,364 | 105,134 | chain3_rx (37,587) | 25% | chain3_rx (34,406) |
| 14 | 11 s | 558,516 | 149,305 | 106,075 | chain3_rx (43,809) | 29% | chain3_rx (40,628) |
| 15 | 11 s | 557,577 | 148,610 | 105,380 | control (71,338) | 48% | control (68,849) |
| 16 | 10 s | 553,376 | 148,725 | 105,495 | chain3_rx (49,843) | 34% | chain3_rx (46,662) |
| 17 | 14 s | 562,461 | 155,885 | 112,655 | chain3_rx (79,582) | 51% (over half) | chain3_rx (76,401) |
| 18 | 11 s | 569,927 | 149,937 | 106,707 | chain3_rx (50,037) | 33% | chain3_rx (46,856) |
| 19 | 11 s | 563,185 | 141,588 | 98,358 | chain3_rx (51,673) | 36% | chain3_rx (48,492) |
| 20 | 13 s | 566,942 | 144,764 | 101,534 | chain3_rx (60,468) | 42% | chain3_rx (57,287) |
| 21 | 11 s | 562,485 | 146,209 | 102,979 | chain3_rx (48,869) | 33% | chain3_rx (45,688) |

