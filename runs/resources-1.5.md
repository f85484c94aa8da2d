# Resources of release 1.5 against release 1.4

Both variants were synthesized from commit 3dd0fe9 (release 1.4) in a clone and from the merged tree of 068d4d2 (one direction per slot, the IQ loop, the build identity, the converter and closure changes), each with `make synth VARIANT=A` and `B`. The device figures come from `flow/check_synth.py`, the LUTs by unit from `flow/count_resources.py` and the figures by top-level instance from `python3 flow/count_instances.py BEFORE.json AFTER.json`.

| Figure | A, 3dd0fe9 | A, 068d4d2 | Change | B, 3dd0fe9 | B, 068d4d2 | Change |
|---|---|---|---|---|---|---|
| LUT sites | 28,543 | 29,096 | +553 | 19,225 | 19,513 | +288 |
| LUTs (LUT4, CCU2C as two, LUT RAM as four) | 28,869 | 29,414 | +545 | 19,551 | 19,831 | +280 |
| flip-flops | 40,744 | 41,014 | +270 | 27,506 | 27,662 | +156 |
| EBRs | 84 | 88 | +4 | 73 | 75 | +2 |
| multipliers | 32 | 32 | 0 | 22 | 22 | 0 |
| growth checked against a tenth of the gain and power units | 1,138 of 1,705.8 | 1,286 of 1,705.8 | +148 | 707 of 955.1 | 748 of 955.1 | +41 |

The four EBRs of A and two of B are the loop buffers, one per fitted antenna.

By top-level instance, variant A:

| Instance | LUTs before | LUTs after | Change | Flip-flops before | Flip-flops after | Change |
|---|---|---|---|---|---|---|
| (top level) | 266 | 118 | -148 | 708 | 580 | -128 |
| adc | 2,175 | 2,314 | +139 | 918 | 1,028 | +110 |
| chain[] | 14,800 | 15,152 | +352 | 22,956 | 23,052 | +96 |
| clocks | 134 | 133 | -1 | 80 | 80 | +0 |
| conv_configuration | 6 | 6 | +0 | 684 | 696 | +12 |
| conv_counters | 6 | 6 | +0 | 159 | 207 | +48 |
| count_total[] | 0 | 270 | +270 | 0 | 329 | +329 |
| downlink | 3,280 | 3,196 | -84 | 2,783 | 2,765 | -18 |
| downlink_configuration | 0 | 0 | +0 | 120 | 66 | -54 |
| memory | 1,011 | 1,012 | +1 | 810 | 810 | +0 |
| registers | 940 | 956 | +16 | 810 | 818 | +8 |
| sys_configuration | 6 | 6 | +0 | 561 | 399 | -162 |
| timer | 849 | 863 | +14 | 636 | 665 | +29 |
| uplink | 4,177 | 4,163 | -14 | 6,524 | 6,524 | +0 |
| design | 28,869 | 29,414 | +545 | 40,744 | 41,014 | +270 |

Variant B:

| Instance | LUTs before | LUTs after | Change | Flip-flops before | Flip-flops after | Change |
|---|---|---|---|---|---|---|
| (top level) | 264 | 116 | -148 | 640 | 512 | -128 |
| adc | 1,147 | 1,191 | +44 | 478 | 536 | +58 |
| chain[] | 7,250 | 7,424 | +174 | 11,244 | 11,292 | +48 |
| clocks | 129 | 134 | +5 | 80 | 80 | +0 |
| conv_configuration | 6 | 6 | +0 | 576 | 582 | +6 |
| conv_counters | 6 | 6 | +0 | 159 | 207 | +48 |
| count_total[] | 0 | 270 | +270 | 0 | 329 | +329 |
| downlink | 3,146 | 3,076 | -70 | 2,709 | 2,691 | -18 |
| downlink_configuration | 0 | 0 | +0 | 120 | 66 | -54 |
| memory | 1,018 | 1,024 | +6 | 810 | 810 | +0 |
| registers | 791 | 791 | +0 | 710 | 716 | +6 |
| sys_configuration | 6 | 6 | +0 | 561 | 399 | -162 |
| timer | 684 | 691 | +7 | 496 | 519 | +23 |
| uplink | 3,885 | 3,877 | -8 | 6,240 | 6,240 | +0 |
| design | 19,551 | 19,831 | +280 | 27,506 | 27,662 | +156 |

The slot count totals moved from the top level's own cells into `count_total[]`, which adds each counter in two halves over four sys stages (+270 LUTs and +329 flip-flops, of which the top level gives back 148 and 128). The ADC receiver grows by its registered window checks, alignment matches and reach steps (A +139 LUTs and +110 flip-flops). The chains grow by the loop buffers, the loop flag and the DAC zero at the mixer (A +352 LUTs and +96 flip-flops, after each RX stripe gave back its 47 flip-flops of slot and frequency copies). The downlink ring no longer reads the direction, so the downlink engine and the sys copy of the configuration shrink (A −84 LUTs, −18 and −162 flip-flops), and conv's counters take the incomplete count (+48 flip-flops).
