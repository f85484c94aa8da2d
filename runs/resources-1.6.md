# Resources of release 1.6 against release 1.5

Both variants were synthesized from commit e226d7c (release 1.5) in a clone with `make synth VARIANT=A` and `B`, and taken from the release run of 65ed5ed (release 1.6). The device figures come from `flow/check_synth.py` and the figures by top-level instance from `python3 flow/count_instances.py BEFORE.json AFTER.json`, which counts a LUT4 as one LUT, a CCU2C as two and a 16x4 distributed RAM as four.

| Figure | A, e226d7c | A, 65ed5ed | Change | B, e226d7c | B, 65ed5ed | Change |
|---|---|---|---|---|---|---|
| LUT sites | 29,096 | 29,309 | +213 | 19,513 | 19,672 | +159 |
| LUTs (LUT4, CCU2C as two, LUT RAM as four) | 29,414 | 29,707 | +293 | 19,831 | 19,990 | +159 |
| flip-flops | 41,014 | 41,007 | −7 | 27,662 | 27,707 | +45 |
| EBRs | 88 | 88 | 0 | 75 | 75 | 0 |
| multipliers | 32 | 32 | 0 | 22 | 22 | 0 |
| growth checked against a tenth of the gain and power units | 1,286 of 1,705.8 | 1,521 of 1,705.8 | +235 | 748 of 955.1 | 887 of 955.1 | +139 |

The TX chains hold the gain stage on the second interpolator's multipliers and the interpolators' rules at a moved boundary. In A the serial multiplier of each gain stage is gone and its result entries are LUT RAM (40 LUTs of it in the four TX chains), and in B the gain stage's requests moved from the first to the second interpolator. The register file holds the pairing of PPS edges with the timer's marks and the slot number that crosses with them (29 flip-flops), and the timer the held slot number and the mark (16). The ADC trackers changed by two terms in each search decision.

By top-level instance, the instances that changed, variant A:

| Instance | LUTs before | LUTs after | Change | Flip-flops before | Flip-flops after | Change |
|---|---|---|---|---|---|---|
| adc | 2,314 | 2,300 | -14 | 1,028 | 1,028 | +0 |
| chain[] | 15,152 | 15,340 | +188 | 23,052 | 23,000 | -52 |
| downlink | 3,196 | 3,276 | +80 | 2,765 | 2,765 | +0 |
| registers | 956 | 1,002 | +46 | 818 | 847 | +29 |
| timer | 863 | 858 | -5 | 665 | 681 | +16 |
| uplink | 4,163 | 4,161 | -2 | 6,524 | 6,524 | +0 |
| design | 29,414 | 29,707 | +293 | 41,014 | 41,007 | -7 |

Variant B:

| Instance | LUTs before | LUTs after | Change | Flip-flops before | Flip-flops after | Change |
|---|---|---|---|---|---|---|
| adc | 1,191 | 1,199 | +8 | 536 | 536 | +0 |
| chain[] | 7,424 | 7,514 | +90 | 11,292 | 11,292 | +0 |
| downlink | 3,076 | 3,082 | +6 | 2,691 | 2,691 | +0 |
| registers | 791 | 841 | +50 | 716 | 745 | +29 |
| timer | 691 | 690 | -1 | 519 | 535 | +16 |
| uplink | 3,877 | 3,883 | +6 | 6,240 | 6,240 | +0 |
| design | 19,831 | 19,990 | +159 | 27,662 | 27,707 | +45 |

Changes of a few LUTs in units whose logic did not change (the uplink engine, the downlink engine of B, the ADC receiver of B) are synthesis noise; A's downlink engine moved by 80 LUTs, which was not looked into.
