# Legaliser calls per region, release run of 65ed5ed

The four A placements of the release run of 65ed5ed (`runs/release-65ed5ed.md`) were made with `--debug-placer`, and `flow/legaliser_calls.py` counted the calls of each heap iteration by the cell's floorplan region.

```
python3 flow/legaliser_calls.py A/seed1 A/seed2 A/seed3 A/seed4 --label "A seed 1" "A seed 2" "A seed 3" "A seed 4"
```

The script exited with 1, because in 23 of 52 iterations one region took more than half of the calls (22 of 62 at e226d7c). Nineteen of them went to the control region, two to chain 3's RX stripe, one to chain 2's and one to the top band. Heap placement took 293 to 400 s, against 431 to 576 s at e226d7c on another machine of the same kind, and the seeds needed 9 to 15 iterations. Extra calls per iteration were 72,017 to 176,929 (63,821 to 153,644 at e226d7c). The churn in the control region is as in release 1.5, and its cause was not looked into again.

## A seed 1

Heap placement 293 s, 9 iterations.

| Iteration | Time | Legal wirelength | Calls | Extra calls | Largest region by calls | Its share | Largest by extra calls |
|---|---|---|---|---|---|---|---|
| 1 | 57 s | 741,069 | 193,220 | 149,878 | chain3_rx (74,224) | 38% | chain3_rx (71,054) |
| 2 | 34 s | 613,961 | 192,521 | 149,179 | chain3_rx (78,491) | 41% | chain3_rx (75,321) |
| 3 | 38 s | 586,619 | 193,018 | 149,676 | chain3_rx (74,445) | 39% | chain3_rx (71,275) |
| 4 | 14 s | 545,374 | 133,334 | 89,992 | control (81,763) | 61% (over half) | control (79,255) |
| 5 | 18 s | 573,519 | 186,522 | 143,180 | control (112,199) | 60% (over half) | control (109,691) |
| 6 | 16 s | 558,930 | 138,208 | 94,866 | control (71,387) | 52% (over half) | control (68,879) |
| 7 | 16 s | 554,547 | 130,197 | 86,855 | control (71,557) | 55% (over half) | control (69,049) |
| 8 | 20 s | 546,338 | 148,619 | 105,277 | control (97,124) | 65% (over half) | control (94,616) |
| 9 | 18 s | 548,302 | 154,236 | 110,894 | control (108,956) | 71% (over half) | control (106,448) |

## A seed 2

Heap placement 301 s, 14 iterations.

| Iteration | Time | Legal wirelength | Calls | Extra calls | Largest region by calls | Its share | Largest by extra calls |
|---|---|---|---|---|---|---|---|
| 1 | 45 s | 729,245 | 194,012 | 150,670 | chain3_rx (75,787) | 39% | chain3_rx (72,617) |
| 2 | 24 s | 603,795 | 144,866 | 101,524 | top (73,442) | 51% (over half) | top (67,132) |
| 3 | 15 s | 561,716 | 123,410 | 80,068 | control (44,875) | 36% | control (42,367) |
| 4 | 15 s | 554,977 | 177,168 | 133,826 | chain2_tx (64,393) | 36% | chain2_tx (61,547) |
| 5 | 21 s | 558,030 | 160,233 | 116,891 | control (113,637) | 71% (over half) | control (111,129) |
| 6 | 20 s | 550,876 | 148,593 | 105,251 | control (87,409) | 59% (over half) | control (84,901) |
| 7 | 23 s | 553,369 | 160,436 | 117,094 | control (114,884) | 72% (over half) | control (112,376) |
| 8 | 12 s | 557,279 | 137,823 | 94,481 | chain3_rx (51,771) | 38% | chain3_rx (48,601) |
| 9 | 10 s | 532,762 | 115,359 | 72,017 | receive (38,426) | 33% | receive (37,209) |
| 10 | 10 s | 535,130 | 128,845 | 85,503 | chain3_rx (44,775) | 35% | chain3_rx (41,605) |
| 11 | 14 s | 538,327 | 134,583 | 91,241 | chain3_rx (41,579) | 31% | chain3_rx (38,409) |
| 12 | 12 s | 537,301 | 137,548 | 94,206 | chain3_rx (53,618) | 39% | chain3_rx (50,448) |
| 13 | 13 s | 545,371 | 136,130 | 92,788 | control (71,583) | 53% (over half) | control (69,075) |
| 14 | 13 s | 545,434 | 138,572 | 95,230 | control (66,219) | 48% | control (63,711) |

## A seed 3

Heap placement 340 s, 15 iterations.

| Iteration | Time | Legal wirelength | Calls | Extra calls | Largest region by calls | Its share | Largest by extra calls |
|---|---|---|---|---|---|---|---|
| 1 | 24 s | 719,966 | 142,735 | 99,393 | control (60,081) | 42% | control (57,573) |
| 2 | 67 s | 634,035 | 220,271 | 176,929 | chain2_rx (115,940) | 53% (over half) | chain2_rx (112,770) |
| 3 | 13 s | 580,400 | 120,028 | 76,686 | top (37,788) | 31% | top (31,478) |
| 4 | 17 s | 554,193 | 132,527 | 89,185 | control (46,686) | 35% | control (44,178) |
| 5 | 12 s | 579,979 | 151,205 | 107,863 | chain2_tx (43,754) | 29% | chain2_tx (40,908) |
| 6 | 14 s | 564,495 | 138,538 | 95,196 | chain3_rx (31,758) | 23% | chain3_rx (28,588) |
| 7 | 15 s | 553,501 | 141,011 | 97,669 | chain3_rx (34,674) | 25% | chain3_rx (31,504) |
| 8 | 22 s | 550,012 | 159,908 | 116,566 | control (114,369) | 72% (over half) | control (111,861) |
| 9 | 16 s | 523,698 | 133,017 | 89,675 | control (71,195) | 54% (over half) | control (68,687) |
| 10 | 13 s | 520,104 | 132,897 | 89,555 | chain3_rx (33,295) | 25% | chain3_rx (30,125) |
| 11 | 13 s | 532,662 | 178,173 | 134,831 | chain2_tx (73,641) | 41% | chain2_tx (70,795) |
| 12 | 16 s | 523,732 | 145,644 | 102,302 | control (77,738) | 53% (over half) | control (75,230) |
| 13 | 14 s | 526,007 | 137,442 | 94,100 | chain3_rx (42,129) | 31% | chain3_rx (38,959) |
| 14 | 11 s | 531,783 | 120,965 | 77,623 | chain3_rx (59,124) | 49% | chain3_rx (55,954) |
| 15 | 12 s | 530,228 | 130,243 | 86,901 | control (65,265) | 50% (over half) | control (62,757) |

## A seed 4

Heap placement 400 s, 14 iterations.

| Iteration | Time | Legal wirelength | Calls | Extra calls | Largest region by calls | Its share | Largest by extra calls |
|---|---|---|---|---|---|---|---|
| 1 | 54 s | 750,886 | 194,603 | 151,261 | chain3_rx (78,669) | 40% | chain3_rx (75,499) |
| 2 | 35 s | 607,552 | 191,570 | 148,228 | chain3_rx (100,056) | 52% (over half) | chain3_rx (96,886) |
| 3 | 19 s | 590,616 | 141,180 | 97,838 | control (41,815) | 30% | control (39,307) |
| 4 | 20 s | 579,266 | 139,710 | 96,368 | control (67,830) | 49% | control (65,322) |
| 5 | 27 s | 575,158 | 161,474 | 118,132 | control (112,069) | 69% (over half) | control (109,561) |
| 6 | 21 s | 564,005 | 164,656 | 121,314 | control (108,749) | 66% (over half) | control (106,241) |
| 7 | 43 s | 553,979 | 189,620 | 146,278 | control (97,598) | 51% (over half) | control (95,090) |
| 8 | 24 s | 552,392 | 156,984 | 113,642 | control (100,923) | 64% (over half) | control (98,415) |
| 9 | 21 s | 547,412 | 162,940 | 119,598 | control (115,048) | 71% (over half) | control (112,540) |
| 10 | 13 s | 554,475 | 130,865 | 87,523 | chain3_rx (45,704) | 35% | chain3_rx (42,534) |
| 11 | 11 s | 554,296 | 130,823 | 87,481 | chain3_rx (52,936) | 40% | chain3_rx (49,766) |
| 12 | 16 s | 552,450 | 140,652 | 97,310 | chain3_rx (47,124) | 34% | chain3_rx (43,954) |
| 13 | 31 s | 559,961 | 151,410 | 108,068 | chain3_rx (91,717) | 61% (over half) | chain3_rx (88,547) |
| 14 | 14 s | 551,414 | 131,501 | 88,159 | control (39,241) | 30% | control (36,733) |

