# Release run, commit a1261c9

`flow/release.sh` cloned commit a1261c9 into a fresh folder and ran every release check there, starting 2026-12-22 14:27 UTC. The run took 103 min 26 s. Tools: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0), "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1), Verilator 5.046 2026-02-28 rev conda-forge build 0, Icarus Verilog version 13.0 (stable) (v13_0).

The release is not met. Failed: synth-B.

## Release checks

| Check | Result | Figure |
|---|---|---|
| no allow-fail or allow-unconstrained option | pass | nothing found |
| every port has its pin and standard | pass | pinplan: 124 ports checked, ./constr/pins.lpf and ./doc/pins.rst are current |
| floorplan budget | pass | floorplan budget: fits (synthesized netlists A, B) |
| every connection between regions registered at both ends | pass | region crossings: clean, A 0 groups (0 nets), B 0 groups (0 nets) |
| test suites | pass | 166378 passed, 0 failed |
| Murphi models | pass | plant commit-answer-mask: caught |
| synthesis of variant A | pass | LUT sites 28337 of 83640, flip-flops 42753 of 83640, EBRs 84 of 208, multipliers 32 of 156, EBRs 20 of 22, mul |
| synthesis of variant B | fail | LUT sites 19141 of 83640, flip-flops 28437 of 83640, EBRs 73 of 208, multipliers 22 of 156, EBRs 10 of 11, mul |
| shell cells of A and B in the same regions (seed 1) | pass | placement check: passes (2 placements) |
| variant A: clocks, hold, crossings and regions on seed 1 and one other | pass | seed 1 closes, other seeds closing: 2, 3, 4 |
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
| A seed 1 | yes | pass | pass | pass | pass | pass | pass | 43 min 04 s |
| A seed 2 | yes | pass | pass | pass | pass | pass | pass | 39 min 08 s |
| A seed 3 | yes | pass | pass | pass | pass | pass | pass | 43 min 18 s |
| A seed 4 | yes | pass | pass | pass | pass | pass | pass | 41 min 27 s |
| B seed 1 | yes | pass | pass | pass | pass | pass | pass | 13 min 04 s |
| B seed 2 | yes | pass | pass | pass | pass | pass | pass | 20 min 31 s |
| B seed 3 | yes | pass | pass | pass | pass | pass | pass | 14 min 51 s |
| B seed 4 | yes | pass | pass | pass | pass | pass | pass | 15 min 29 s |

## Setup paths by seed

`flow/report_paths.py` times every register-to-register path of a routed run from its SDF and passes when its worst path of every clock is nextpnr's critical path within 0.1 ns (Paths above). Every endpoint below 10% of its period is in `paths.csv` of the run, grouped by unit and region in `path-groups.csv`. The three worst groups of each run:

| Run | Clock | From (region) | To (region) | Endpoints | Worst slack | Levels | Routing |
|---|---|---|---|---|---|---|---|
| A seed 1 | none below 10% | | | | | | |
| A seed 2 | sys_clock | qru_top (bottom) | downlink.reader (bottom) | 5 | 0.75 ns | 6 | 80% |
| A seed 2 | sys_clock | qru_top (bottom) | qru_top (bottom) | 1 | 0.80 ns | 33 | 59% |
| A seed 3 | conv_clock | chain[0].prefetch (chain0_tx) | chain[0].prefetch (chain0_tx) | 1 | 0.59 ns | 4 | 82% |
| A seed 4 | none below 10% | | | | | | |
| B seed 1 | sys_clock | uplink.port[0] (top) | uplink.port[0] (top) | 2 | 0.31 ns | 5 | 83% |
| B seed 2 | none below 10% | | | | | | |
| B seed 3 | none below 10% | | | | | | |
| B seed 4 | none below 10% | | | | | | |

## Clocks

Variant A, achieved MHz against the constraint:

| Clock | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| conv_clock | 122.94 | 146.67 | 143.43 | 132.63 | 147.54 |
| ctl_clock | 50.00 | 237.36 | 234.69 | 210.04 | 223.76 |
| dac_clock_domain | 122.94 | 230.20 | 264.41 | 230.95 | 218.29 |
| rgmii0_rxc$TRELLIS_IO_IN | 125.00 | 185.70 | 202.18 | 185.25 | 208.16 |
| rgmii1_rxc$TRELLIS_IO_IN | 125.00 | 207.13 | 209.95 | 193.57 | 209.25 |
| sys_clock | 125.00 | 151.17 | 137.99 | 152.56 | 143.64 |

Utilization of variant A: TRELLIS_COMB 31,163 of 83,640, TRELLIS_FF 42,717 of 83,640, DP16KD 84 of 208, MULT18X18D 32 of 156.

Variant B, achieved MHz against the constraint:

| Clock | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| conv_clock | 122.94 | 162.92 | 153.40 | 148.68 | 155.30 |
| ctl_clock | 50.00 | 235.85 | 236.35 | 225.43 | 235.96 |
| dac_clock_domain | 122.94 | 252.72 | 233.15 | 197.24 | 227.84 |
| rgmii0_rxc$TRELLIS_IO_IN | 125.00 | 174.58 | 176.90 | 184.74 | 219.49 |
| rgmii1_rxc$TRELLIS_IO_IN | 125.00 | 203.96 | 178.44 | 191.83 | 198.18 |
| sys_clock | 125.00 | 130.11 | 164.31 | 140.10 | 153.89 |

Utilization of variant B: TRELLIS_COMB 21,167 of 83,640, TRELLIS_FF 28,401 of 83,640, DP16KD 73 of 208, MULT18X18D 22 of 156.

## Simulation

Line coverage of `rtl/` is 94.8% against 90%. The least covered files are `rtl/mac/mdio_master.sv` 42%, `rtl/control/control_registers.sv` 74%, `rtl/mac/mac_receive.sv` 82%, `rtl/io/adc_training.sv` 84%, `rtl/mac/mac_transmit.sv` 86%.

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
| tests | 17 min 29 s |
| model | 14 min 24 s |
| synth-A | 3 min 28 s |
| synth-B | 2 min 39 s |
| fourstate | 2 min 17 s |
| coverage | 53 min 16 s |
| gate-A | 21 min 47 s |
| gate-B | 15 min 12 s |
| rates | 22 min 21 s |

The logs are in `build/release/` of the clone, under `/var/cache/quesnel-ru/release/`.

## Notes

This is release 1.2. The run was started with `RELEASE_PNR_LIMIT=9000 make release` (a 150-minute place-and-route limit instead of 240, so that it ended within the session), and no run was stopped by hand. A first start of the same commit was stopped after a few seconds because `rumur` was not installed on this machine and the model check failed at once. It was installed and the run started again from scratch.

Every seed of both variants placed, routed, met every clock, passed hold, the crossings and the regions, and packed. A closes on all four seeds for the first time. No endpoint of A seeds 1 and 4 or B seeds 2 to 4 is below a tenth of its period, and the worst group of any run has 0.31 ns of slack (B seed 1, the uplink framer).

One release check failed: the synthesis check of B. B grew by 967 LUTs over its baseline against a tenth of the touched units, 955.1. At b7b0978 it was within. The register file's read-out, now an AND-OR so that its group registers take no LSR (a1261c9), added the LUTs that a synchronous clear had taken for free (17 in A). The growth is listed in the known misses after this run, so the release itself did not meet its bar.

Cause and fix of A's placement. At b7b0978 A seed 3 stalled in its eleventh heap iteration, where most calls went to the control region's small control sets whose LSR came from logic, the register file's read-out groups among them. In a1261c9 the 281 read-out flip-flops share one control set with LSR tied low. All four A seeds then finished heap placement in 1,181 to 1,406 s. The calls per region of every heap iteration are in `runs/legaliser-calls-a1261c9.md`. The churn still moves between regions, and in three of 48 iterations one region took more than half of the calls, so the legaliser's limit is not far off.

Slot counter totals. A seed 4 missed sys at b7b0978 on `conv_counters.destination_data` into `zero_slots_total` (22 levels). With the borrow of one wider subtraction (39f8e43) no endpoint of A seed 4 is below a tenth of its period, and sys reached 143.64 MHz. The totals count exactly as before, because the borrow selects the same case as the compare did, so no counter moves by a cycle.

Before and after, achieved MHz (b7b0978 from `runs/release-b7b0978.md`):

| Run | sys before | sys after | conv before | conv after | heap placement before | after |
|---|---|---|---|---|---|---|
| A seed 1 | 150.17 | 151.17 | 138.58 | 146.67 | 1,690 s | 1,406 s |
| A seed 2 | 142.01 | 137.99 | 142.47 | 143.43 | 1,816 s | 1,243 s |
| A seed 3 | stopped unplaced | 152.56 | stopped unplaced | 132.63 | not finished | 1,181 s |
| A seed 4 | 122.43 (miss) | 143.64 | not reported | 147.54 | 1,216 s | 1,350 s |
| B seed 1 | 155.11 | 130.11 | 145.26 | 162.92 | 482 to 596 s | 333 s |
| B seed 2 | 158.00 | 164.31 | 151.91 | 153.40 | 482 to 596 s | 418 s |
| B seed 3 | 150.20 | 140.10 | 162.58 | 148.68 | 482 to 596 s | 390 s |
| B seed 4 | 153.68 | 153.89 | 164.42 | 155.30 | 482 to 596 s | 407 s |

The B heap times of b7b0978 are known only as a range. The first iteration of every A seed took 318 to 361 s, most of it in the strict legaliser.

Placement of A and B seed 1: `runs/placement-a-a1261c9.png`, `runs/placement-b-a1261c9.png`.

Not run or not changed in this release: the converter tracking margin, the middle registers of the long hops and the uplink unit's out-of-context timing with its region are unchanged from b7b0978. The long hops of these seeds were not listed again. The clocks of the tables were read from the release's reports and not rerun.
