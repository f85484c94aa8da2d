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

## One snapshot cycle per slot

At c3c6a67 the timer takes every field that a slot uses from the configuration snapshot in one cycle, the apply cycle of the slot before it (S − 1,534). The receive and transmit points and the steady bits are loaded there straight from the snapshot, and the first slot of a timeline takes its start slot, default configuration and points in the cycle that decides the start. The copies of the delays, advances, start slot and resume slot are gone. The next PPS slot is added to `slot_following` instead of `slot_next(slot_number)`, which is the same value while the timer runs. The runs were made with `flow/ooc/timer/run.sh OUT SEED ANTENNAS`, three seeds side by side, on c3c6a67 and on an export of 7049d4d (`git archive`), with the same tools as above.

| Antennas | Commit | Seed 1 | Seed 2 | Seed 3 | Target |
|---|---|---|---|---|---|
| 4 (A) | 7049d4d | 169.81 | 175.04 | 175.69 | 164.02 |
| 4 (A) | c3c6a67 | 201.01 | 201.37 | 191.17 | 164.02 |
| 2 (B) | 7049d4d | 167.56 | 177.43 | 174.52 | 164.02 |
| 2 (B) | c3c6a67 | 212.04 | 210.22 | 205.38 | 164.02 |

| Timer alone | LUT4 | CCU2C | Flip-flops |
|---|---|---|---|
| A, 7049d4d | 593 | 143 | 738 |
| A, c3c6a67 | 566 | 143 | 636 |
| B, 7049d4d | 464 | 115 | 562 |
| B, c3c6a67 | 446 | 107 | 496 |

The script leaves the paths from the timer's inputs untimed, and the points are now loaded from the snapshot through the advance arithmetic. The same synthesis and placement were therefore run on a wrapper, not kept in the repository, that registers every input as the snapshot's conv side does. It gave 204.96, 206.31 and 209.25 MHz in A and 209.12, 221.14 and 183.25 MHz in B on seeds 1 to 3. On 7049d4d the wrapper gave 170.21, 164.18 and 161.06 MHz in A, the last one below the target on the path into `next_pps_slot`.

Two earlier versions failed. The first kept `slot_next(slot_number)` on the PPS path and took copies of the delays and advances in the apply cycle. It missed the target on A seed 3, at 163.61 MHz, through the increment and the modulo addition into `next_pps_slot`:

```
Info:   clk-to-q  0.40  0.40 Source current_slot_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  6.11 Source next_pps_slot_TRELLIS_FF_Q_14.DI
ERROR: Max frequency for clock 'clock': 163.61 MHz (FAIL at 164.02 MHz)
```

With `slot_following` on that path the second version (31085f3) reached 207.60 to 212.72 MHz in A. It still latched the transmit points in the last cycle of a slot, from the advances taken in its apply cycle, so an advance written in the second half of slot n moved the TX boundary of slot n + 3 instead of n + 2, and the top-level case `tx_advance` failed:

```
ERROR TX 0 boundary of slot 1006 at strobe 19182, expected 19174 (8 samples of advance and 18 cycles of gain stage before the nominal boundary)
```

Loading the transmit points in the apply cycle itself places the TX boundaries of slot n + 1 with the settings of slot n + 1 and restores the case. The full design was not synthesized or placed for this record, so the timer region's tile count is not given here.
