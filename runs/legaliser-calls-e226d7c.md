# Legaliser calls per region, release run of e226d7c

The four A placements of the release run of e226d7c (`runs/release-e226d7c.md`) were made with `--debug-placer`, and `flow/legaliser_calls.py` counted the calls of each heap iteration by the cell's floorplan region, as for 3dd0fe9 (`runs/legaliser-calls-3dd0fe9.md`), in the release clone's `build/` after the place and route runs had ended:

```
python3 flow/legaliser_calls.py A/seed1 A/seed2 A/seed3 A/seed4 --label "A seed 1" "A seed 2" "A seed 3" "A seed 4"
```

The script exited with 1, because in 22 of 62 iterations one region took more than half of the calls (14 of 64 at 3dd0fe9). Eighteen of them went to the control region, three to chain 3's RX stripe and one to the top band.

Heap placement took 431 to 576 s, against 280 to 687 s at 3dd0fe9, on another machine of the same kind, and the seeds needed 13 to 20 iterations. Extra calls per iteration were 63,821 to 153,644, against 91,513 to 187,823. The control region's flip-flops need 316 of its 551 tiles by control set (57%), against 322 at 3dd0fe9, so its headroom did not shrink, but it now takes most of the calls of more iterations, from the sixth on in seed 1 and seed 4. The change of this release in that region is the register file's three new registers; why the spreader pushes more of its cells out was not found. The aim that no region takes most of an iteration's calls is still not met, and placement time is within that of release 1.4.

## A seed 1

Heap placement 542 s, 13 iterations.

| Iteration | Time | Legal wirelength | Calls | Extra calls | Largest region by calls | Its share | Largest by extra calls |
|---|---|---|---|---|---|---|---|
| 1 | 61 s | 750,449 | 196,635 | 153,644 | chain3_rx (79,739) | 41% | chain3_rx (76,569) |
| 2 | 34 s | 610,897 | 164,195 | 121,204 | chain3_rx (52,658) | 32% | chain3_rx (49,488) |
| 3 | 29 s | 565,601 | 142,263 | 99,272 | top (40,556) | 29% | control (34,518) |
| 4 | 26 s | 567,704 | 138,346 | 95,355 | control (74,070) | 54% (over half) | control (71,615) |
| 5 | 52 s | 575,363 | 188,756 | 145,765 | control (113,643) | 60% (over half) | control (111,188) |
| 6 | 43 s | 573,831 | 188,840 | 145,849 | control (86,431) | 46% | control (83,976) |
| 7 | 36 s | 549,877 | 188,290 | 145,299 | control (107,583) | 57% (over half) | control (105,128) |
| 8 | 32 s | 544,712 | 153,142 | 110,151 | control (72,502) | 47% | control (70,047) |
| 9 | 30 s | 551,514 | 155,724 | 112,733 | control (107,992) | 69% (over half) | control (105,537) |
| 10 | 80 s | 550,599 | 190,246 | 147,255 | chain3_rx (112,634) | 59% (over half) | chain3_rx (109,464) |
| 11 | 22 s | 553,889 | 158,682 | 115,691 | control (112,689) | 71% (over half) | control (110,234) |
| 12 | 23 s | 554,978 | 150,915 | 107,924 | control (57,599) | 38% | control (55,144) |
| 13 | 16 s | 571,284 | 140,808 | 97,817 | chain3_rx (56,483) | 40% | chain3_rx (53,313) |

## A seed 2

Heap placement 431 s, 14 iterations.

| Iteration | Time | Legal wirelength | Calls | Extra calls | Largest region by calls | Its share | Largest by extra calls |
|---|---|---|---|---|---|---|---|
| 1 | 94 s | 743,226 | 191,440 | 148,449 | control (72,945) | 38% | control (70,490) |
| 2 | 23 s | 600,064 | 139,167 | 96,176 | top (73,260) | 53% (over half) | top (66,949) |
| 3 | 30 s | 575,401 | 151,929 | 108,938 | control (47,000) | 31% | control (44,545) |
| 4 | 24 s | 558,257 | 138,239 | 95,248 | control (72,915) | 53% (over half) | control (70,460) |
| 5 | 31 s | 561,416 | 144,779 | 101,788 | control (68,682) | 47% | control (66,227) |
| 6 | 25 s | 552,644 | 158,265 | 115,274 | control (104,159) | 66% (over half) | control (101,704) |
| 7 | 20 s | 534,598 | 138,023 | 95,032 | control (64,564) | 47% | control (62,109) |
| 8 | 26 s | 544,828 | 153,840 | 110,849 | control (106,202) | 69% (over half) | control (103,747) |
| 9 | 19 s | 534,291 | 129,971 | 86,980 | control (63,946) | 49% | control (61,491) |
| 10 | 16 s | 545,614 | 136,956 | 93,965 | chain1_rx (37,103) | 27% | chain1_rx (33,933) |
| 11 | 25 s | 555,576 | 143,916 | 100,925 | chain3_rx (54,342) | 38% | chain3_rx (51,172) |
| 12 | 16 s | 548,628 | 129,771 | 86,780 | control (63,323) | 49% | control (60,868) |
| 13 | 16 s | 551,717 | 132,344 | 89,353 | chain3_rx (42,416) | 32% | chain3_rx (39,246) |
| 14 | 16 s | 542,339 | 129,050 | 86,059 | chain3_rx (54,242) | 42% | chain3_rx (51,072) |

## A seed 3

Heap placement 532 s, 20 iterations.

| Iteration | Time | Legal wirelength | Calls | Extra calls | Largest region by calls | Its share | Largest by extra calls |
|---|---|---|---|---|---|---|---|
| 1 | 55 s | 709,319 | 196,262 | 153,271 | chain2_rx (83,605) | 43% | chain2_rx (80,435) |
| 2 | 47 s | 630,522 | 186,182 | 143,191 | chain2_rx (72,858) | 39% | chain2_rx (69,688) |
| 3 | 29 s | 582,038 | 134,766 | 91,775 | chain3_rx (28,659) | 21% | chain3_rx (25,489) |
| 4 | 24 s | 565,038 | 131,057 | 88,066 | top (33,006) | 25% | top (26,695) |
| 5 | 26 s | 572,833 | 139,664 | 96,673 | control (51,029) | 37% | control (48,574) |
| 6 | 26 s | 571,325 | 159,210 | 116,219 | control (113,329) | 71% (over half) | control (110,874) |
| 7 | 25 s | 546,749 | 159,148 | 116,157 | control (112,351) | 71% (over half) | control (109,896) |
| 8 | 26 s | 546,027 | 144,868 | 101,877 | control (92,230) | 64% (over half) | control (89,775) |
| 9 | 16 s | 541,955 | 139,993 | 97,002 | control (71,857) | 51% (over half) | control (69,402) |
| 10 | 30 s | 554,832 | 156,197 | 113,206 | control (107,413) | 69% (over half) | control (104,958) |
| 11 | 22 s | 545,383 | 140,486 | 97,495 | timer (56,902) | 41% | timer (55,945) |
| 12 | 16 s | 535,348 | 138,775 | 95,784 | chain3_rx (58,359) | 42% | chain3_rx (55,189) |
| 13 | 22 s | 545,906 | 137,303 | 94,312 | chain3_rx (56,620) | 41% | chain3_rx (53,450) |
| 14 | 18 s | 548,332 | 139,397 | 96,406 | chain3_rx (57,461) | 41% | chain3_rx (54,291) |
| 15 | 11 s | 515,552 | 106,812 | 63,821 | chain3_rx (57,524) | 54% (over half) | chain3_rx (54,354) |
| 16 | 18 s | 528,771 | 131,894 | 88,903 | chain3_rx (56,147) | 43% | chain3_rx (52,977) |
| 17 | 21 s | 531,030 | 147,009 | 104,018 | chain3_rx (88,168) | 60% (over half) | chain3_rx (84,998) |
| 18 | 16 s | 532,052 | 131,898 | 88,907 | chain3_rx (47,156) | 36% | chain3_rx (43,986) |
| 19 | 10 s | 538,963 | 115,453 | 72,462 | chain3_rx (36,454) | 32% | chain3_rx (33,284) |
| 20 | 11 s | 539,824 | 117,584 | 74,593 | chain3_rx (57,213) | 49% | chain3_rx (54,043) |

## A seed 4

Heap placement 576 s, 15 iterations.

| Iteration | Time | Legal wirelength | Calls | Extra calls | Largest region by calls | Its share | Largest by extra calls |
|---|---|---|---|---|---|---|---|
| 1 | 102 s | 744,045 | 191,420 | 148,429 | chain3_rx (77,519) | 40% | chain3_rx (74,349) |
| 2 | 23 s | 597,940 | 133,155 | 90,164 | top (36,967) | 28% | top (30,656) |
| 3 | 33 s | 567,795 | 141,986 | 98,995 | control (46,203) | 33% | control (43,748) |
| 4 | 22 s | 564,365 | 138,297 | 95,306 | control (43,825) | 32% | control (41,370) |
| 5 | 26 s | 560,936 | 148,456 | 105,465 | control (66,090) | 45% | control (63,635) |
| 6 | 24 s | 545,343 | 158,723 | 115,732 | control (112,339) | 71% (over half) | control (109,884) |
| 7 | 32 s | 538,873 | 153,762 | 110,771 | control (88,588) | 58% (over half) | control (86,133) |
| 8 | 29 s | 534,883 | 155,000 | 112,009 | control (107,994) | 70% (over half) | control (105,539) |
| 9 | 33 s | 528,991 | 154,409 | 111,418 | control (107,362) | 70% (over half) | control (104,907) |
| 10 | 47 s | 525,779 | 187,173 | 144,182 | control (107,423) | 57% (over half) | control (104,968) |
| 11 | 22 s | 530,443 | 149,179 | 106,188 | control (68,966) | 46% | control (66,511) |
| 12 | 59 s | 547,858 | 180,824 | 137,833 | chain1_rx (72,898) | 40% | chain1_rx (69,728) |
| 13 | 53 s | 542,664 | 180,666 | 137,675 | chain1_rx (74,202) | 41% | chain1_rx (71,032) |
| 14 | 12 s | 535,142 | 129,989 | 86,998 | chain3_rx (55,442) | 43% | chain3_rx (52,272) |
| 15 | 11 s | 537,338 | 128,983 | 85,992 | chain3_rx (45,517) | 35% | chain3_rx (42,347) |

