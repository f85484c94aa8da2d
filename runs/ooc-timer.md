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

Loading the transmit points in the apply cycle itself places the TX boundaries of slot n + 1 with the settings of slot n + 1 and restores the case.

In the full design the timer region lost 102 flip-flops in A and 66 in B and one control set, because the held delays and advances had a clock enable of their own. The netlists were made with `make synth VARIANT=A` on c3c6a67 and `VARIANT=B` on c6dfd06, whose RTL differs in a comment only, and with the same commands on the export of 7049d4d. The regions come from `python3 flow/check_floorplan.py --netlist A=build/A/synth/qru.json --netlist B=build/B/synth/qru.json`, which still fits except for the listed misses of A's DSP region.

| Full design | Timer flip-flops | Control sets | Tiles needed | LUT growth (allowed) |
|---|---|---|---|---|
| A, 7049d4d | 1,484 | 37 | 193 / 342 (56%) | 1,680 (1,705.8) |
| A, c3c6a67 | 1,382 | 36 | 180 / 342 (53%) | 1,669 (1,705.8) |
| B, 7049d4d | 1,204 | 35 | 158 / 342 (46%) | 804 (955.1) |
| B, c6dfd06 | 1,138 | 34 | 149 / 342 (44%) | 922 (955.1) |

The timer itself lost 22 LUTs in A and 13 in B (`flow/count_resources.py`). B's growth rose by 118 all the same, because the first interpolator stage of each TX chain came out of synthesis with 721 LUT4 instead of 655, and the downlink engine with 20 more, although neither RTL changed. A second synthesis of each tree gave the same counts, so the difference is not run to run noise, and its cause was not found. B keeps 33 LUTs of its allowance.

`make pnr VARIANT=B SEED=1` on the netlist of c6dfd06 met every clock (conv 165.37 MHz against 122.94, sys 156.84 against 125.00), hold with the assumed skew, the 54 crossing checks and the placement check. Its worst conv path lies in a TX chain's mixer, with 2.09 ns of slack, so every path of the timer, those from the configuration snapshot into the points among them, has at least that much.

`make pnr VARIANT=A SEED=1` on the netlist of c3c6a67 did not route. Heap placement took 519 s, and router1 reached the flow's 1,800 s limit with 27,258 wires still overused and falling, on a machine shared with other place-and-route and simulation runs (load average 25 twenty minutes before the run, 6.5 at its end). Router2 then stayed between about 1,000 and 1,250 overused wires from iteration 50 to 87, when the run was stopped after 61 minutes. Seed 1 of bb8a5d2, with the same timer RTL as 7049d4d, routed with router1 in the release run. Whether the change or the load caused this was not settled, and A was not placed on another seed.

`make -C tb/top run-all CASE_JOBS=3` passed 22 of 22 cases on c3c6a67, with 36 of 36 checker self-tests, and `bash tb/fourstate/run.sh A B` passed 90 of 90 checks on c6dfd06. `make lint` gives no message in rtl/. No top-level case yet writes the configuration near the apply cycle or the start. The rule was checked instead with a testbench of the timer alone (Icarus, 3,072-cycle slots, not kept in the repository) that changes every configuration field in one chosen cycle and records the settings that each chain boundary and tick takes. On c3c6a67 a change in cycle S − 1,534 of slot n or earlier reached slot n + 1 whole and a change one cycle later reached slot n + 2 whole, and at a start the split fell between the decision cycle and the start cycle, with no slot mixing old and new fields in 28 cycles tried. On 7049d4d 23 of the same 28 cycles gave a slot with old and new fields.
