# Release run, commit 65ed5ed

`flow/release.sh` cloned commit 65ed5ed into a fresh folder and ran every release check there, starting 2026-12-24 01:07 UTC. The run took 108 min 12 s. Tools: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0), "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1), Verilator 5.046 2026-02-28 rev conda-forge build 0, Icarus Verilog version 13.0 (stable) (v13_0).

Every release check passed.

## Release checks

| Check | Result | Figure |
|---|---|---|
| no allow-fail or allow-unconstrained option | pass | nothing found |
| every port has its pin and standard | pass | pinplan: 124 ports checked, ./constr/pins.lpf and ./doc/pins.rst are current |
| floorplan budget | pass | floorplan budget: fits, except the known misses tiles-A-dsp, tiles-A-chain0_rx, tiles-A-chain1_rx, tiles-A-cha |
| every connection between regions registered at both ends | pass | region crossings: clean, A 0 groups (0 nets), B 0 groups (0 nets) |
| test suites | pass | 167976 passed, 0 failed |
| Murphi models | pass | plant commit-answer-mask: caught |
| synthesis of variant A | pass | LUT sites 29309 of 83640, flip-flops 41007 of 83640, EBRs 88 of 208, multipliers 32 of 156, EBRs 20 of 22, mul |
| synthesis of variant B | pass | LUT sites 19672 of 83640, flip-flops 27707 of 83640, EBRs 75 of 208, multipliers 22 of 156, EBRs 10 of 11, mul |
| shell cells of A and B in the same regions (seed 1) | pass | placement check: passes (2 placements) |
| variant A: clocks, hold, crossings and regions on every seed | pass | seeds closing: 1, 2, 3, 4 |
| variant A: bitstream | pass | seed 1 packs |
| variant A: loop path group on every seed | pass | seed 1 1915 endpoints, worst 3.27 ns; seed 2 1915 endpoints, worst 2.73 ns; seed 3 1917 endpoints, worst 2.82 ns; seed 4 1880 endpoints, worst 2.97 ns |
| variant B: clocks, hold, crossings and regions on every seed | pass | seeds closing: 1, 2, 3, 4 |
| variant B: bitstream | pass | seed 1 packs |
| variant B: loop path group on every seed | pass | seed 1 953 endpoints, worst 2.71 ns; seed 2 1034 endpoints, worst 3.25 ns; seed 3 991 endpoints, worst 3.55 ns; seed 4 1027 endpoints, worst 3.60 ns |
| converter static phase on every tap, both variants | pass | 2720 passed, 0 failed |
| every top-level case on both variants | pass | 56 passed, 0 failed |
| four-state run (Icarus) | pass | 90 passed, 0 failed |
| line coverage of rtl/ | pass | 1 passed, 0 failed |
| gate-level smoke test, variant A | pass | 12 passed, 0 failed |
| gate-level smoke test, variant B | pass | 12 passed, 0 failed |
| full-length rates | pass | 2 passed, 0 failed |
| USERCODE of every bitstream and BUILD_ID of both gate-level tests | pass | A 0xa4c9573c in 6 reads and B 0x6d1d70ef in 6 reads, equal within a variant and different between variants |

## Place and route by seed

A seed closes when it routes within the route limit and its clocks, hold, crossings and regions pass, and every seed of both variants must close. nextpnr stops with an error when a clock misses its constraint, so the bitstream is only written for a run that meets every clock.

| Run | Routed | Clocks | Paths | Hold | Crossings | Regions | Bitstream | Time |
|---|---|---|---|---|---|---|---|---|
| A seed 1 | yes | pass | pass | pass | pass | pass | pass | 15 min 11 s |
| A seed 2 | yes | pass | pass | pass | pass | pass | pass | 14 min 46 s |
| A seed 3 | yes | pass | pass | pass | pass | pass | pass | 15 min 00 s |
| A seed 4 | yes | pass | pass | pass | pass | pass | pass | 16 min 11 s |
| B seed 1 | yes | pass | pass | pass | pass | pass | pass | 8 min 46 s |
| B seed 2 | yes | pass | pass | pass | pass | pass | pass | 9 min 10 s |
| B seed 3 | yes | pass | pass | pass | pass | pass | pass | 8 min 45 s |
| B seed 4 | yes | pass | pass | pass | pass | pass | pass | 10 min 17 s |

## Setup paths by seed

`flow/report_paths.py` times every register-to-register path of a routed run from its SDF and passes when its worst path of every clock is nextpnr's critical path within 0.1 ns (Paths above). Every endpoint below 10% of its period is in `paths.csv` of the run, grouped by unit and region in `path-groups.csv`. The three worst groups of each run:

| Run | Clock | From (region) | To (region) | Endpoints | Worst slack | Levels | Routing |
|---|---|---|---|---|---|---|---|
| A seed 1 | none below 10% | | | | | | |
| A seed 2 | none below 10% | | | | | | |
| A seed 3 | none below 10% | | | | | | |
| A seed 4 | none below 10% | | | | | | |
| B seed 1 | none below 10% | | | | | | |
| B seed 2 | none below 10% | | | | | | |
| B seed 3 | none below 10% | | | | | | |
| B seed 4 | none below 10% | | | | | | |

## Long hops by seed

`flow/long_hops.py` lists every routed connection longer than half the die on a path with less than a tenth of its period in slack, and every loop connection longer than half the die whatever its slack. The table gives the first kind and the tightest loop connection of each seed; every loop connection is in `long-hops.md` of the seed's run folder.

- A seed 1: 0 connections over half the die with less than 10% slack, on 0 nets, and 158 other connections through the named cells or on the loop; loop: 909 loop cells, 3318 timed connections, 158 over half the die, worst slack 3.27 ns
- A seed 2: 0 connections over half the die with less than 10% slack, on 0 nets, and 118 other connections through the named cells or on the loop; loop: 909 loop cells, 3318 timed connections, 118 over half the die, worst slack 2.73 ns
- A seed 3: 0 connections over half the die with less than 10% slack, on 0 nets, and 45 other connections through the named cells or on the loop; loop: 909 loop cells, 3318 timed connections, 45 over half the die, worst slack 2.82 ns
- A seed 4: 0 connections over half the die with less than 10% slack, on 0 nets, and 92 other connections through the named cells or on the loop; loop: 909 loop cells, 3318 timed connections, 92 over half the die, worst slack 2.97 ns
- B seed 1: 0 connections over half the die with less than 10% slack, on 0 nets, and 68 other connections through the named cells or on the loop; loop: 504 loop cells, 1760 timed connections, 68 over half the die, worst slack 2.71 ns
- B seed 2: 0 connections over half the die with less than 10% slack, on 0 nets, and 28 other connections through the named cells or on the loop; loop: 504 loop cells, 1760 timed connections, 28 over half the die, worst slack 3.25 ns
- B seed 3: 0 connections over half the die with less than 10% slack, on 0 nets, and 77 other connections through the named cells or on the loop; loop: 504 loop cells, 1760 timed connections, 77 over half the die, worst slack 3.55 ns
- B seed 4: 0 connections over half the die with less than 10% slack, on 0 nets, and 7 other connections through the named cells or on the loop; loop: 504 loop cells, 1760 timed connections, 7 over half the die, worst slack 3.60 ns

| Run | Clock | Net | Sinks | Slack | Wire | Share | From (region) | To (region) |
|---|---|---|---|---|---|---|---|---|
| A seed 1 | conv_clock | `chain[1].loop_buffer.memory.write_data[26]` (loop) | 1 | 4.06 ns | 3.55 ns | 0.51 | chain[1].loop_buffer (slots, 52,44) | chain[1].loop_buffer (chain1_rx, 22,70) |
| A seed 2 | conv_clock | `chain[0].loop_read_word[24]` (loop) | 1 | 4.10 ns | 3.00 ns | 0.52 | chain[0].loop_buffer (chain0_rx, 19,70) | chain[0].rx (chain0_rx, 11,27) |
| A seed 3 | conv_clock | `chain[0].rx_reset` (loop) | 24 | 4.12 ns | 3.33 ns | 0.50 | chain[0].rx_reset_copy (chain0_rx, 17,80) | chain[0].loop_buffer (chain0_rx, 18,33) |
| A seed 4 | conv_clock | `chain[1].loop_read_word[16]` (loop) | 1 | 3.50 ns | 3.62 ns | 0.51 | chain[1].loop_buffer (chain1_rx, 22,70) | chain[1].rx (chain1_rx, 30,28) |
| B seed 1 | conv_clock | `table_entry[29]` (loop) | 1 | 4.33 ns | 3.41 ns | 0.57 | qru_top (bottom, 57,93) | timer (timer, 60,41) |
| B seed 2 | conv_clock | `table_entry[78]` (loop) | 1 | 4.74 ns | 3.00 ns | 0.53 | qru_top (bottom, 59,88) | timer (timer, 62,40) |
| B seed 3 | conv_clock | `chain[1].loop_buffer.memory.write_data[32]` (loop) | 1 | 4.02 ns | 3.59 ns | 0.54 | chain[1].loop_buffer (slots, 73,44) | chain[1].loop_buffer (chain1_rx, 40,70) |
| B seed 4 | conv_clock | `table_entry[115]` (loop) | 1 | 4.77 ns | 2.96 ns | 0.52 | qru_top (bottom, 63,88) | timer (timer, 63,39) |

## Clocks

Variant A, achieved MHz against the constraint:

| Clock | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| conv_clock | 122.94 | 163.64 | 164.61 | 164.04 | 155.69 |
| ctl_clock | 50.00 | 220.75 | 220.17 | 233.70 | 203.00 |
| dac_clock_domain | 122.94 | 268.82 | 207.08 | 204.08 | 233.92 |
| rgmii0_rxc$TRELLIS_IO_IN | 125.00 | 197.94 | 203.83 | 180.15 | 186.32 |
| rgmii1_rxc$TRELLIS_IO_IN | 125.00 | 200.28 | 185.01 | 215.70 | 178.16 |
| sys_clock | 125.00 | 160.90 | 157.23 | 162.68 | 167.03 |

Utilization of variant A: TRELLIS_COMB 32,303 of 83,640, TRELLIS_FF 40,971 of 83,640, DP16KD 88 of 208, MULT18X18D 32 of 156.

Variant B, achieved MHz against the constraint:

| Clock | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| conv_clock | 122.94 | 166.81 | 159.77 | 171.53 | 178.06 |
| ctl_clock | 50.00 | 221.58 | 197.39 | 193.80 | 207.04 |
| dac_clock_domain | 122.94 | 251.07 | 252.72 | 251.76 | 207.73 |
| rgmii0_rxc$TRELLIS_IO_IN | 125.00 | 153.56 | 200.52 | 163.43 | 176.68 |
| rgmii1_rxc$TRELLIS_IO_IN | 125.00 | 184.37 | 201.17 | 172.92 | 179.24 |
| sys_clock | 125.00 | 147.21 | 164.72 | 151.03 | 159.29 |

Utilization of variant B: TRELLIS_COMB 21,730 of 83,640, TRELLIS_FF 27,671 of 83,640, DP16KD 75 of 208, MULT18X18D 22 of 156.

## Simulation

Line coverage of `rtl/` by the top-level testbench is 95.3% against 90%. With every unit suite it is 98.8%, and every file must reach 80%. The least covered files are `rtl/dsp/power_meter.sv` 92.6%, `rtl/top/board_clocks.sv` 93.8%, `rtl/mac/mac_receive.sv` 94.5%, `rtl/dsp/halfband_mac.sv` 94.7%, `rtl/uplink/uplink_framer.sv` 96.2%.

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
| tests | 14 min 24 s |
| converter-sweep | 2 min 14 s |
| model | 12 min 29 s |
| synth-A | 1 min 39 s |
| synth-B | 1 min 11 s |
| fourstate | 0 min 54 s |
| coverage | 78 min 08 s |
| gate-A | 12 min 24 s |
| gate-B | 8 min 23 s |
| rates | 18 min 28 s |

The logs are in `build/release/` of the clone, under `/var/cache/quesnel-ru/release/`.

## Notes

Release 1.6 mends four faults of release 1.5: the ADC tracker's search on a steady eye wider than its window (`runs/adc-static-phase-test.md`, `runs/adc-static-phase.md`), the gain stage next to a TX boundary that moves the IQ-rate phase (`runs/gain-boundary-test.md`, `runs/gain-boundary.md`), the interpolators' lost outputs at such a boundary (`runs/interpolator-step.md`) and the restart slot after a PPS edge near a converter clock stop (`runs/pps-clock-stop-test.md`, `runs/pps-clock-stop.md`). Both variants were placed and routed again from the new netlists, and no ECO was made.

Against release 1.5 (`python3 flow/compare_releases.py runs/release-e226d7c.md CLONE`), in MHz and seconds. The two runs were made on different machines of the same kind.

| Run | sys e226d7c | sys 65ed5ed | conv e226d7c | conv 65ed5ed | heap e226d7c | heap 65ed5ed | route e226d7c | route 65ed5ed |
|---|---|---|---|---|---|---|---|---|
| A seed 1 | 150.58 | 160.90 | 161.21 | 163.64 | 542 s | 293 s | 291 s (router1) | 295 s (router1) |
| A seed 2 | 156.72 | 157.23 | 149.41 | 164.61 | 431 s | 301 s | 260 s (router1) | 258 s (router1) |
| A seed 3 | 150.35 | 162.68 | 164.77 | 164.04 | 532 s | 340 s | 314 s (router1) | 227 s (router1) |
| A seed 4 | 165.76 | 167.03 | 162.39 | 155.69 | 576 s | 400 s | 255 s (router1) | 251 s (router1) |
| B seed 1 | 152.53 | 147.21 | 165.56 | 166.81 | 367 s | 196 s | 126 s (router1) | 140 s (router1) |
| B seed 2 | 160.49 | 164.72 | 171.17 | 159.77 | 244 s | 218 s | 123 s (router1) | 147 s (router1) |
| B seed 3 | 161.11 | 151.03 | 166.20 | 171.53 | 237 s | 164 s | 133 s (router1) | 169 s (router1) |
| B seed 4 | 155.93 | 159.29 | 174.13 | 178.06 | 151 s | 290 s | 193 s (router1) | 125 s (router1) |

The resource growth against release 1.5 is in `runs/resources-1.6.md` and the legaliser calls of the four A placements in `runs/legaliser-calls-65ed5ed.md`. `.ci/run` from a fresh clone of 65ed5ed with an empty HOME passed 167,982 checks with 0 failed in 13 min 56 s while this run went on beside it.

![A seed 1, placement](placement-a-65ed5ed.png)

![B seed 1, placement](placement-b-65ed5ed.png)
