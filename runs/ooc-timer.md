# Slot timer timed alone

`flow/ooc/timer/run.sh OUT SEED ANTENNAS` synthesizes `slot_timer` alone and places and routes it out of context with the static placer against 164 MHz, the conv target raised by a third (Yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11.1, `--85k --package CABGA554 --speed 8`).

After the timer's outputs became registers decided a cycle ahead (bcbc796), at commit bb3e255, seed 1:

| Antennas | conv MHz | Target |
|---|---|---|
| 4 (A) | 188.68 | 164.02 |
| 2 (B) | 190.84 | 164.02 |

Before the change, with the same settings run from a script that was not committed, the timer reached 179.66, 179.73 and 177.37 MHz (A, seeds 1 to 3) and 178.00 MHz (B, seed 1). After it, seeds 2 and 3 gave 186.71 and 186.36 MHz in A and 171.79 and 193.27 MHz in B. The change costs 47 LUT4 and 254 flip-flops in A, mostly the timer's own copy of its settings.
