# Release run, commit 0ecb7d0

`flow/release.sh` cloned commit 0ecb7d0 into a fresh folder and ran every release check there, starting 2026-12-23 02:05 UTC. The run took 28 min 20 s. Tools: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0), "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1), Verilator 5.046 2026-02-28 rev conda-forge build 0, Icarus Verilog version 13.0 (stable) (v13_0).

The release is not met. Failed: tests, toplevel, fourstate, coverage, gate-A, gate-B, rates.

## Release checks

| Check | Result | Figure |
|---|---|---|
| no allow-fail or allow-unconstrained option | pass | nothing found |
| every port has its pin and standard | pass | pinplan: 124 ports checked, ./constr/pins.lpf and ./doc/pins.rst are current |
| floorplan budget | pass | floorplan budget: fits, except the known misses tiles-A-dsp, tiles-A-chain0_rx, tiles-A-chain1_rx, tiles-A-cha |
| every connection between regions registered at both ends | pass | region crossings: clean, A 0 groups (0 nets), B 0 groups (0 nets) |
| test suites | fail | 167374 passed, 2 failed |
| Murphi models | pass | plant commit-answer-mask: caught |
| synthesis of variant A | pass | LUT sites 28642 of 83640, flip-flops 40744 of 83640, EBRs 84 of 208, multipliers 32 of 156, EBRs 20 of 22, mul |
| synthesis of variant B | pass | LUT sites 19246 of 83640, flip-flops 27506 of 83640, EBRs 73 of 208, multipliers 22 of 156, EBRs 10 of 11, mul |
| shell cells of A and B in the same regions (seed 1) | pass | placement check: passes (2 placements) |
| variant A: clocks, hold, crossings and regions on every seed | pass | seeds closing: 1, 2, 3, 4 |
| variant A: bitstream | pass | seed 1 packs |
| variant B: clocks, hold, crossings and regions on every seed | pass | seeds closing: 1, 2, 3, 4 |
| variant B: bitstream | pass | seed 1 packs |
| every top-level case on both variants | not run | no result |
| four-state run (Icarus) | fail | 0 passed, 2 failed |
| line coverage of rtl/ | not run | no result |
| gate-level smoke test, variant A | not run | no result |
| gate-level smoke test, variant B | not run | no result |
| full-length rates | not run | no result |

## Place and route by seed

A seed closes when it routes within the route limit and its clocks, hold, crossings and regions pass, and every seed of both variants must close. nextpnr stops with an error when a clock misses its constraint, so the bitstream is only written for a run that meets every clock.

| Run | Routed | Clocks | Paths | Hold | Crossings | Regions | Bitstream | Time |
|---|---|---|---|---|---|---|---|---|
| A seed 1 | yes | pass | pass | pass | pass | pass | pass | 14 min 25 s |
| A seed 2 | yes | pass | pass | pass | pass | pass | pass | 16 min 32 s |
| A seed 3 | yes | pass | pass | pass | pass | pass | pass | 16 min 47 s |
| A seed 4 | yes | pass | pass | pass | pass | pass | pass | 14 min 12 s |
| B seed 1 | yes | pass | pass | pass | pass | pass | pass | 8 min 40 s |
| B seed 2 | yes | pass | pass | pass | pass | pass | pass | 8 min 10 s |
| B seed 3 | yes | pass | pass | pass | pass | pass | pass | 8 min 16 s |
| B seed 4 | yes | pass | pass | pass | pass | pass | pass | 8 min 10 s |

## Setup paths by seed

`flow/report_paths.py` times every register-to-register path of a routed run from its SDF and passes when its worst path of every clock is nextpnr's critical path within 0.1 ns (Paths above). Every endpoint below 10% of its period is in `paths.csv` of the run, grouped by unit and region in `path-groups.csv`. The three worst groups of each run:

| Run | Clock | From (region) | To (region) | Endpoints | Worst slack | Levels | Routing |
|---|---|---|---|---|---|---|---|
| A seed 1 | none below 10% | | | | | | |
| A seed 2 | none below 10% | | | | | | |
| A seed 3 | none below 10% | | | | | | |
| A seed 4 | none below 10% | | | | | | |
| B seed 1 | none below 10% | | | | | | |
| B seed 2 | sys_clock | uplink.port[1] (top) | uplink.port[1] (top) | 2 | 0.52 ns | 5 | 83% |
| B seed 3 | none below 10% | | | | | | |
| B seed 4 | none below 10% | | | | | | |

## Clocks

Variant A, achieved MHz against the constraint:

| Clock | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| conv_clock | 122.94 | 151.63 | 144.30 | 138.93 | 145.22 |
| ctl_clock | 50.00 | 214.00 | 216.22 | 230.31 | 224.67 |
| dac_clock_domain | 122.94 | 249.07 | 187.69 | 207.43 | 237.64 |
| rgmii0_rxc$TRELLIS_IO_IN | 125.00 | 196.46 | 171.38 | 199.04 | 183.76 |
| rgmii1_rxc$TRELLIS_IO_IN | 125.00 | 199.76 | 210.88 | 211.51 | 194.78 |
| sys_clock | 125.00 | 155.35 | 162.15 | 168.92 | 144.26 |

Utilization of variant A: TRELLIS_COMB 31,388 of 83,640, TRELLIS_FF 40,708 of 83,640, DP16KD 84 of 208, MULT18X18D 32 of 156.

Variant B, achieved MHz against the constraint:

| Clock | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| conv_clock | 122.94 | 167.90 | 166.06 | 146.39 | 170.42 |
| ctl_clock | 50.00 | 233.75 | 226.76 | 226.50 | 238.10 |
| dac_clock_domain | 122.94 | 197.82 | 252.27 | 204.46 | 248.63 |
| rgmii0_rxc$TRELLIS_IO_IN | 125.00 | 197.94 | 174.43 | 175.90 | 181.00 |
| rgmii1_rxc$TRELLIS_IO_IN | 125.00 | 181.62 | 189.50 | 192.12 | 184.88 |
| sys_clock | 125.00 | 151.08 | 133.69 | 156.59 | 154.25 |

Utilization of variant B: TRELLIS_COMB 21,232 of 83,640, TRELLIS_FF 27,470 of 83,640, DP16KD 73 of 208, MULT18X18D 22 of 156.

## Simulation

Coverage wrote no summary.

The rate run wrote no summary.

## Times

| Check | Time |
|---|---|
| tests | 9 min 44 s |
| model | 11 min 20 s |
| synth-A | 1 min 39 s |
| synth-B | 1 min 09 s |
| fourstate | 0 min 00 s |
| coverage | 0 min 00 s |
| gate-A | 0 min 00 s |
| gate-B | 0 min 00 s |
| rates | 0 min 00 s |

The logs are in `build/release/` of the clone, under `/var/cache/quesnel-ru/release/`.

## Notes

This run was stopped by hand after 28 minutes, and its record was written afterwards with `flow/release.sh --record` from the clone's outputs (the run time above is the time until the stop, entered by hand because the script had not written it). The four-state run failed to build in Icarus, which rejects the cast of a function call in the register file's two-step address decode of 34b6060 (`rtl/control/control_registers.sv:147: syntax error`), and the test suites failed on the same two four-state checks. Lint with Verilator and synthesis with slang accept the line, and the four-state run had not been made after 34b6060. The page and word of each entry now come from functions of their own (3dd0fe9), and the four-state run passes (90 checks). The top-level, coverage, gate-level and rates checks were still running at the stop and count as failed here.

Every place and route run had finished: all eight seeds of both variants routed with router1, met every clock, hold, the crossings and the regions, and packed, with A's runs taking 14 to 17 minutes against 16 to 77 at bb8a5d2. The release was run again at 3dd0fe9.
