# Release run, commit bb8a5d2

`flow/release.sh` cloned commit bb8a5d2 into a fresh folder and ran every release check there, starting 2026-12-22 20:50 UTC. The run took 79 min 23 s. Tools: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0), "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1), Verilator 5.046 2026-02-28 rev conda-forge build 0, Icarus Verilog version 13.0 (stable) (v13_0).

Every release check passed.

## Release checks

| Check | Result | Figure |
|---|---|---|
| no allow-fail or allow-unconstrained option | pass | nothing found |
| every port has its pin and standard | pass | pinplan: 124 ports checked, ./constr/pins.lpf and ./doc/pins.rst are current |
| floorplan budget | pass | floorplan budget: fits, except the known misses tiles-A-dsp, tiles-A-chain0_rx, tiles-A-chain1_rx, tiles-A-cha |
| every connection between regions registered at both ends | pass | region crossings: clean, A 0 groups (0 nets), B 0 groups (0 nets) |
| test suites | pass | 166836 passed, 0 failed |
| Murphi models | pass | plant commit-answer-mask: caught |
| synthesis of variant A | pass | LUT sites 28867 of 83640, flip-flops 40498 of 83640, EBRs 84 of 208, multipliers 32 of 156, EBRs 20 of 22, mul |
| synthesis of variant B | pass | LUT sites 19198 of 83640, flip-flops 27296 of 83640, EBRs 73 of 208, multipliers 22 of 156, EBRs 10 of 11, mul |
| shell cells of A and B in the same regions (seed 1) | pass | placement check: passes (2 placements) |
| variant A: clocks, hold, crossings and regions on seed 1 and one other | pass | seed 1 closes, other seeds closing: 2, 4 |
| variant A: bitstream | pass | seed 1 packs |
| variant B: clocks, hold, crossings and regions on seed 1 and one other | pass | seed 1 closes, other seeds closing: 2, 3, 4 |
| variant B: bitstream | pass | seed 1 packs |
| every top-level case on both variants | pass | 42 passed, 0 failed |
| four-state run (Icarus) | pass | 90 passed, 0 failed |
| line coverage of rtl/ | pass | 1 passed, 0 failed |
| gate-level smoke test, variant A | pass | 10 passed, 0 failed |
| gate-level smoke test, variant B | pass | 10 passed, 0 failed |
| full-length rates | pass | 2 passed, 0 failed |

## Place and route by seed

A seed closes when its clocks, hold, crossings and regions pass. Seeds 2 to 4 count together: one of them must close. nextpnr stops with an error when a clock misses its constraint, so the bitstream is only written for a run that meets every clock.

| Run | Routed | Clocks | Paths | Hold | Crossings | Regions | Bitstream | Time |
|---|---|---|---|---|---|---|---|---|
| A seed 1 | yes | pass | pass | pass | pass | pass | pass | 29 min 43 s |
| A seed 2 | yes | pass | pass | pass | pass | pass | pass | 21 min 02 s |
| A seed 3 | no | fail | fail | fail | fail | fail | fail | 76 min 44 s |
| A seed 4 | yes | pass | pass | pass | pass | pass | pass | 24 min 57 s |
| B seed 1 | yes | pass | pass | pass | pass | pass | pass | 7 min 45 s |
| B seed 2 | yes | pass | pass | pass | pass | pass | pass | 9 min 13 s |
| B seed 3 | yes | pass | pass | pass | pass | pass | pass | 9 min 04 s |
| B seed 4 | yes | pass | pass | pass | pass | pass | pass | 10 min 04 s |

## Setup paths by seed

`flow/report_paths.py` times every register-to-register path of a routed run from its SDF and passes when its worst path of every clock is nextpnr's critical path within 0.1 ns (Paths above). Every endpoint below 10% of its period is in `paths.csv` of the run, grouped by unit and region in `path-groups.csv`. The three worst groups of each run:

| Run | Clock | From (region) | To (region) | Endpoints | Worst slack | Levels | Routing |
|---|---|---|---|---|---|---|---|
| A seed 1 | none below 10% | | | | | | |
| A seed 2 | none below 10% | | | | | | |
| A seed 3 | no report | | | | | | |
| A seed 4 | conv_clock | chain[2].tx (chain2_tx) | chain[2].tx (chain2_tx) | 1 | 0.78 ns | 6 | 80% |
| B seed 1 | none below 10% | | | | | | |
| B seed 2 | none below 10% | | | | | | |
| B seed 3 | none below 10% | | | | | | |
| B seed 4 | none below 10% | | | | | | |

## Clocks

Variant A, achieved MHz against the constraint:

| Clock | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| conv_clock | 122.94 | 139.37 | 141.40 | 101.84 (placed) | 136.02 |
| ctl_clock | 50.00 | 182.95 | 184.06 | 181.46 (placed) | 183.25 |
| dac_clock_domain | 122.94 | 225.17 | 220.36 | 203.96 (placed) | 185.43 |
| rgmii0_rxc$TRELLIS_IO_IN | 125.00 | 176.93 | 161.37 | 173.49 (placed) | 193.69 |
| rgmii1_rxc$TRELLIS_IO_IN | 125.00 | 188.36 | 181.23 | 177.49 (placed) | 189.50 |
| sys_clock | 125.00 | 156.84 | 149.39 | 119.98 (placed) | 159.87 |

A figure marked (placed) is nextpnr's estimate after placement, from a run that did not finish routing.

Utilization of variant A: TRELLIS_COMB 31,593 of 83,640, TRELLIS_FF 40,462 of 83,640, DP16KD 84 of 208, MULT18X18D 32 of 156.

Variant B, achieved MHz against the constraint:

| Clock | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| conv_clock | 122.94 | 149.54 | 166.97 | 144.97 | 141.16 |
| ctl_clock | 50.00 | 192.31 | 196.81 | 194.78 | 193.42 |
| dac_clock_domain | 122.94 | 203.79 | 250.00 | 201.49 | 225.07 |
| rgmii0_rxc$TRELLIS_IO_IN | 125.00 | 196.50 | 194.93 | 183.79 | 179.40 |
| rgmii1_rxc$TRELLIS_IO_IN | 125.00 | 179.40 | 181.98 | 191.75 | 187.69 |
| sys_clock | 125.00 | 162.89 | 158.30 | 150.06 | 152.74 |

Utilization of variant B: TRELLIS_COMB 21,172 of 83,640, TRELLIS_FF 27,260 of 83,640, DP16KD 73 of 208, MULT18X18D 22 of 156.

## Simulation

Line coverage of `rtl/` is 94.3% against 90%. The least covered files are `rtl/mac/mdio_master.sv` 42%, `rtl/io/adc_tracker.sv` 68%, `rtl/control/control_registers.sv` 73%, `rtl/mac/mac_receive.sv` 82%, `rtl/mac/mac_transmit.sv` 86%.

| Variant | Direction | Whole slots | Bytes per slot | Mb/s per slot | Mb/s between ticks |
|---|---|---|---|---|---|
| A | downlink | 7 | 61440 | 983.04 | 983.02 |
| A | uplink | 9 | 61440 | 983.04 | 983.03 |
| B | downlink | 7 | 61440 | 983.04 | 983.02 |
| B | uplink | 9 | 61440 | 983.04 | 983.03 |

The target is 61,440 bytes per slot and 983.04 Mb/s in each direction, 30,720 bytes on each port.

## Times

| Check | Time |
|---|---|
| tests | 10 min 27 s |
| model | 11 min 37 s |
| synth-A | 2 min 06 s |
| synth-B | 1 min 30 s |
| fourstate | 0 min 53 s |
| coverage | 23 min 16 s |
| gate-A | 9 min 25 s |
| gate-B | 6 min 21 s |
| rates | 11 min 17 s |

The logs are in `build/release/` of the clone, under `/var/cache/quesnel-ru/release/`.

## Notes

This is release 1.3. The run was started with `RELEASE_PNR_LIMIT=9000 make release` (a 150-minute place-and-route limit, as at release 1.2, which no run reached), on a machine that the run had to itself until its simulation checks ended. `.ci/run` then ran beside the last place-and-route run (A seed 3), and the long hops and legaliser calls of the finished seeds were counted beside it. No run was stopped by hand.

Every B seed and A seeds 1, 2 and 4 placed, routed, met every clock, passed hold, the crossings and the regions, and packed. Both synthesis checks passed: the LUT growth over the baseline is 1,680 of 1,705.8 in A and 804 of 955.1 in B, after the interpolators, the register file and the timer dropped flip-flops and LUTs that held copies of values kept elsewhere. Only one endpoint of the seven routed seeds lies below a tenth of its period: A seed 4's conv path in the first interpolator of chain 2's TX chain, from the MAC's position register, at 0.78 ns.

A seed 3 failed. Its heap placement took 760 s, within the range of the other A seeds, and its placement estimate (sys 119.98, conv 101.84 MHz) was no worse than theirs (sys 114.85 to 133.32, conv 93.03 to 103.15 MHz). Router1 then reached the flow's 30-minute route limit (`ROUTE_LIMIT`) with about 44,800 overused wires, where the other seeds converged, and router2 on the same placement reached the same limit with 1,566, after lying between 1,200 and 1,570 from its 57th iteration to its 105th. The run failed after 77 minutes, within the release's limit. The script's release checks pass, because they ask for seed 1 and one other seed of each variant, but the closure bar of all four seeds placed, routed and reported is missed for A. The cause was not found. The router logs name no location, and a wire-demand estimate over the placed cells (each net's bounding box, 4 by 4 tile windows, a script outside the repository) peaks at 154 on seed 3, against 147 to 166 on the seeds that routed. The widened ADC strip is full in its new columns on seeds 1 and 3 alike. The seed was recorded, not run again.

Cause and fix of A's placement time. At a1261c9 the legaliser churned between the control region, the timer and the chain stripes. The register file and the timer dropped 540 flip-flops of duplicate copies (`runs/control-timer-flip-flops.md`) and each TX chain 592 (DSP chains chapter, Reset and flip-flop budget), which brought the control region, the timer and every TX stripe within the control-set budget. Heap placement of A then took 569 to 993 s, against 1,181 to 1,406 s. The churn now sits in the RX stripes, which the budget still fails, and one stripe took more than half the calls in 10 of 72 iterations (`runs/legaliser-calls-bb8a5d2.md`).

Before and after, achieved MHz and heap placement time (a1261c9 from `runs/release-a1261c9.md`):

| Run | sys before | sys after | conv before | conv after | heap placement before | after |
|---|---|---|---|---|---|---|
| A seed 1 | 151.17 | 156.84 | 146.67 | 139.37 | 1,406 s | 697 s |
| A seed 2 | 137.99 | 149.39 | 143.43 | 141.40 | 1,243 s | 569 s |
| A seed 3 | 152.56 | not routed | 132.63 | not routed | 1,181 s | 760 s |
| A seed 4 | 143.64 | 159.87 | 147.54 | 136.02 | 1,350 s | 993 s |
| B seed 1 | 130.11 | 162.89 | 162.92 | 149.54 | 333 s | 170 s |
| B seed 2 | 164.31 | 158.30 | 153.40 | 166.97 | 418 s | 135 s |
| B seed 3 | 140.10 | 150.06 | 148.68 | 144.97 | 390 s | 275 s |
| B seed 4 | 153.89 | 152.74 | 155.30 | 141.16 | 407 s | 328 s |

B seed 1's sys rose from 130.11 to 162.89 MHz with the uplink framer's two-step byte choice, where its worst group lay at a1261c9 (`runs/ooc-uplink.md`).

The long hops of the routed seeds are listed in `runs/long-hops.md`: the TX strobe copies and the downlink reset copies of ea2c062 no longer appear, and an RX NCO table output and the converter strobe to the DAC copy remain under a fifth of the period.

Placement of A and B seed 1: `runs/placement-a-bb8a5d2.png`, `runs/placement-b-bb8a5d2.png`.

Not checked in this run: the ADC tracker's timing margins rest on the clocks chapter's assumed figures and on the converter bench, not on the routed design. The out-of-context timing of the units is from the runs named in the README, not from this commit.
