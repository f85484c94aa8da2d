# Slot timer timed alone

`flow/ooc/timer/run.sh OUT SEED ANTENNAS` synthesizes `slot_timer` alone and places and routes it out of context with the static placer against 164 MHz, the conv target raised by a third (Yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11.1, `--85k --package CABGA554 --speed 8`).

After the timer's outputs became registers decided a cycle ahead (bcbc796), at commit bb3e255, seed 1:

| Antennas | conv MHz | Target |
|---|---|---|
| 4 (A) | 188.68 | 164.02 |
| 2 (B) | 190.84 | 164.02 |

Before the change, with the same settings run from a script that was not committed, the timer reached 179.66, 179.73 and 177.37 MHz (A, seeds 1 to 3) and 178.00 MHz (B, seed 1). After it, seeds 2 and 3 gave 186.71 and 186.36 MHz in A and 171.79 and 193.27 MHz in B. The change costs 47 LUT4 and 254 flip-flops in A, mostly the timer's own copy of its settings.

## Per-slot gain and steady bits

At 68266b0 the timer also carries the gains in its look-ahead entry, default copy and TX bus, sends every TX boundary 10 cycles earlier and every TX chain a boundary at the start, and registers a steady bit per RX chain. Each run still meets 164 MHz:

| Antennas | conv MHz, seed 1 | conv MHz, seed 2 | Target |
|---|---|---|---|
| 4 (A) | 164.34 | 176.74 | 164.02 |
| 2 (B) | 175.04 | 170.71 | 164.02 |

A seed 1 meets the target by 0.32 MHz, about 0.01 ns. Its worst path is one that this change did not touch, from the current slot through `slot_next` and `slot_add` into `next_pps_slot`, 6.09 ns long with 2.53 ns of logic and 3.56 ns of routing. The timer grew from 753 to 983 flip-flops and by 84 LUTs in the full design of A, and the path is mostly routing across it. The runs were made with `flow/ooc/timer/run.sh OUT SEED ANTENNAS`. The margin on A seed 1 is too thin to rely on. Registering `slot_next(slot_number)` a cycle ahead would shorten the path and was not tried.

## Steady bits from the delays

At 040db3e the timer compares each RX delay with the one latched with its receive point, instead of recomputing the point for the steady bit, and keeps the 9-bit delays of the points (36 flip-flops in A). Each run still meets 164 MHz:

| Antennas | conv MHz, seed 1 | conv MHz, seed 2 | Target |
|---|---|---|---|
| 4 (A) | 167.28 | 174.46 | 164.02 |
| 2 (B) | 170.36 | 184.64 | 164.02 |

The timer alone has 639 LUT4, 143 CCU2C and 1,019 flip-flops in A, and 481, 123 and 757 in B. The runs were made with `flow/ooc/timer/run.sh OUT SEED ANTENNAS` in a clean clone of 040db3e. In the full design the change was within synthesis noise (`runs/gain-resources.md`).

After the gain stage of A became 18 cycles (5252c86, the timer's TX lead per variant from `qru_pkg::gain_delay`), the timer of A was timed again with `flow/ooc/timer/run.sh OUT SEED 4` from a clone of c440156: 173.58 MHz on seed 1 and 181.26 MHz on seed 2 against 164.02 MHz. B was not timed again, because its lead did not change.

## One snapshot cycle per boundary

At 31085f3 the timer takes the delays and advances in the cycle that applies the next slot's entry or default configuration, and the start slot from the snapshot word of the cycle that decides the start, so it no longer keeps copies of the start and resume slots. The next PPS slot is added to `slot_following` instead of `slot_next(slot_number)`, which is the same value while the timer runs. The runs were made with `flow/ooc/timer/run.sh OUT SEED ANTENNAS`, three seeds side by side, on 31085f3 and on an export of 7049d4d (`git archive`), with the same tools as above.

| Antennas | Commit | Seed 1 | Seed 2 | Seed 3 | Target |
|---|---|---|---|---|---|
| 4 (A) | 7049d4d | 169.81 | 175.04 | 175.69 | 164.02 |
| 4 (A) | 31085f3 | 212.72 | 209.51 | 207.60 | 164.02 |
| 2 (B) | 7049d4d | 167.56 | 177.43 | 174.52 | 164.02 |
| 2 (B) | 31085f3 | 206.57 | 206.95 | 201.21 | 164.02 |

The first version of the change kept `slot_next(slot_number)` on the PPS path and missed the target on A seed 3, at 163.61 MHz (182.08 and 181.85 MHz on seeds 1 and 2, 177.05, 175.04 and 179.50 MHz in B). Its worst path was the one named above, now with one more input at the start:

```
Info:   clk-to-q  0.40  0.40 Source current_slot_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  6.11 Source next_pps_slot_TRELLIS_FF_Q_14.DI
ERROR: Max frequency for clock 'clock': 163.61 MHz (FAIL at 164.02 MHz)
```

Without the increment the worst path of A seed 1 still ends in `next_pps_slot`, but through five LUTs and no carry chain:

```
Info:      setup  0.00  4.70 Source next_pps_slot_TRELLIS_FF_Q_3.DI
Info: 1.29 ns logic, 3.41 ns routing
Info: Max frequency for clock 'clock': 212.72 MHz (PASS at 164.02 MHz)
```

| Timer alone | LUT4 | CCU2C | Flip-flops |
|---|---|---|---|
| A, 7049d4d | 593 | 143 | 738 |
| A, 31085f3 | 603 | 135 | 708 |
| B, 7049d4d | 464 | 115 | 562 |
| B, 31085f3 | 461 | 107 | 532 |

The 30 flip-flops are the copies of the start and resume slots. The held delays and advances (72 flip-flops in A, 36 in B) now share a clock enable, which is a new control set in the timer region. The full design was not synthesized for this record, so the region's tile count is not given here.
