# Release run, commit 9722e21

`flow/release.sh` cloned commit 9722e21 into a fresh folder and ran every release check there, starting 2026-12-21 08:20 UTC. The run took 72 min 04 s. Tools: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0), "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1), Verilator 5.046 2026-02-28 rev conda-forge build 0, Icarus Verilog version 13.0 (stable) (v13_0).

The release is not met. Failed: placement-shell, closure-A, bitstream-A, closure-B, bitstream-B.

## Release checks

| Check | Result | Figure |
|---|---|---|
| no allow-fail or allow-unconstrained option | pass | nothing found |
| every port has its pin and standard | pass | pinplan: 124 ports checked, ./constr/pins.lpf and ./doc/pins.rst are current |
| floorplan budget | pass | floorplan budget: fits (synthesized netlists A, B) |
| every connection between regions registered at both ends | pass | region crossings: clean, A 0 groups (0 nets), B 0 groups (0 nets) |
| test suites | pass | 166229 passed, 0 failed |
| Murphi models | pass | plant commit-answer-mask: caught |
| synthesis of variant A | pass | LUT sites 26203 of 83640, flip-flops 38346 of 83640, EBRs 82 of 208, multipliers 32 of 156 |
| synthesis of variant B | pass | LUT sites 17781 of 83640, flip-flops 26054 of 83640, EBRs 72 of 208, multipliers 20 of 156 |
| shell cells of A and B in the same regions (seed 1) | fail | placement check: fails (1 placement) |
| variant A: clocks, hold, crossings and regions on seed 1 and one other | fail | seed 1 does not close, other seeds closing: none |
| variant A: bitstream | fail | no bitstream from seed 1 |
| variant B: clocks, hold, crossings and regions on seed 1 and one other | fail | seed 1 does not close, other seeds closing: 2, 3, 4 |
| variant B: bitstream | fail | no bitstream from seed 1 |
| every top-level case on both variants | pass | 36 passed, 0 failed |
| four-state run (Icarus) | pass | 88 passed, 0 failed |
| line coverage of rtl/ | pass | 1 passed, 0 failed |
| gate-level smoke test | pass | 10 passed, 0 failed |
| full-length rates | pass | 2 passed, 0 failed |

## Place and route by seed

A seed closes when its clocks, hold, crossings and regions pass. Seeds 2 to 4 count together: one of them must close. nextpnr stops with an error when a clock misses its constraint, so the bitstream is only written for a run that meets every clock.

| Run | Routed | Clocks | Paths | Hold | Crossings | Regions | Bitstream | Time |
|---|---|---|---|---|---|---|---|---|
| A seed 1 | no | fail | fail | fail | fail | fail | fail | 65 min 00 s |
| A seed 2 | no | fail | fail | fail | fail | fail | fail | 64 min 43 s |
| A seed 3 | no | fail | fail | fail | fail | fail | fail | 65 min 00 s |
| A seed 4 | no | fail | fail | fail | fail | fail | fail | 65 min 43 s |
| B seed 1 | yes | fail | pass | pass | pass | pass | fail | 47 min 31 s |
| B seed 2 | yes | pass | pass | pass | pass | pass | pass | 33 min 29 s |
| B seed 3 | yes | pass | pass | pass | pass | pass | pass | 63 min 31 s |
| B seed 4 | yes | pass | pass | pass | pass | pass | pass | 35 min 16 s |

## Setup paths by seed

`flow/report_paths.py` times every register-to-register path of a routed run from its SDF and passes when its worst path of every clock is nextpnr's critical path within 0.1 ns (Paths above). Every endpoint below 10% of its period is in `paths.csv` of the run, grouped by unit and region in `path-groups.csv`. The three worst groups of each run:

| Run | Clock | From (region) | To (region) | Endpoints | Worst slack | Levels | Routing |
|---|---|---|---|---|---|---|---|
| A seed 1 | no report | | | | | | |
| A seed 2 | no report | | | | | | |
| A seed 3 | no report | | | | | | |
| A seed 4 | no report | | | | | | |
| B seed 1 | sys_clock | downlink.ring (bottom) | downlink (bottom) | 3 | -1.39 ns | 7 | 82% |
| B seed 1 | sys_clock | downlink.reader (bottom) | downlink.reader (bottom) | 22 | 0.25 ns | 6 | 81% |
| B seed 1 | sys_clock | downlink.reader (bottom) | downlink.read_link (bottom) | 1 | 0.25 ns | 5 | 83% |
| B seed 2 | sys_clock | downlink.reader (bottom) | downlink.reader (bottom) | 29 | 0.08 ns | 6 | 81% |
| B seed 2 | sys_clock | downlink.reader (bottom) | downlink.read_link (bottom) | 1 | 0.66 ns | 6 | 80% |
| B seed 2 | sys_clock | memory.write_ports[0] (bottom) | memory (bottom) | 2 | 0.75 ns | 6 | 78% |
| B seed 3 | sys_clock | downlink.ring (bottom) | downlink.port[1] (bottom) | 1 | 0.77 ns | 6 | 80% |
| B seed 3 | sys_clock | qru_top (bottom) | downlink.ring (bottom) | 1 | 0.77 ns | 6 | 80% |
| B seed 4 | sys_clock | downlink.port[0] (bottom) | downlink.port[0] (bottom) | 7 | 0.65 ns | 13 | 73% |

## Clocks

Variant A: no timing report was written.

Variant B, achieved MHz against the constraint:

| Clock | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| conv_clock | 122.94 | 152.39 | 140.35 | 141.32 | 149.72 |
| ctl_clock | 50.00 | 212.99 | 202.14 | 232.29 | 206.06 |
| dac_clock_domain | 122.94 | 217.16 | 244.68 | 233.86 | 234.58 |
| rgmii0_rxc$TRELLIS_IO_IN | 125.00 | 211.55 | 188.25 | 179.21 | 186.71 |
| rgmii1_rxc$TRELLIS_IO_IN | 125.00 | 213.08 | 203.29 | 212.63 | 189.61 |
| sys_clock | 125.00 | 106.54 | 126.26 | 138.26 | 136.00 |

Utilization of variant B: TRELLIS_COMB 19,663 of 83,640, TRELLIS_FF 26,018 of 83,640, DP16KD 72 of 208, MULT18X18D 20 of 156.

## Simulation

Line coverage of `rtl/` is 95.8% against 90%. The least covered files are `rtl/mac/mdio_master.sv` 42%, `rtl/control/control_registers.sv` 74%, `rtl/mac/mac_receive.sv` 82%, `rtl/mac/mac_transmit.sv` 86%, `rtl/dsp/halfband_mac.sv` 92%.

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
| tests | 11 min 49 s |
| model | 12 min 26 s |
| synth-A | 2 min 48 s |
| synth-B | 2 min 04 s |
| fourstate | 1 min 32 s |
| coverage | 26 min 13 s |
| gate | 11 min 26 s |
| rates | 13 min 36 s |

The logs are in `build/release/` of the clone, under `/var/cache/quesnel-ru/release/`.

## Notes on this run

This run is the first with router1 (9722e21). It was stopped at 09:31, 71 minutes in, because A could not be placed: all four A seeds were still in the first iteration of the heap placer after 65 minutes. The same A netlist without the FIFO rows region of c6a7a71 finished that iteration in 202 s, so the region was removed (0ebe83f) and the release was started again on that commit. A's rows and the shell placement check (which needs A seed 1) were filled in by hand as failed, and the record was written with the script's own record step. Every simulation check had finished and passed.

B routed on every seed with router1 in 3 to 8 minutes, against 30 to 1,000 router2 iterations before, and met every clock on seeds 2, 3 and 4 (sys 126.26, 138.26 and 136.00 MHz; conv 140.35 to 149.72 MHz; ctl above 200 MHz), with hold, the crossings and the regions passing. Seed 1 met every clock but sys, 106.54 MHz, on one group of 3 endpoints: the ring's claim grant into the claim frame-drop register (9.39 ns, 7 levels, 82% routing). Since seed 1 is the committed seed, B does not close in this run.

| B, sys | befa9b6 (router2) | 9184159 (router2) | 9722e21 (router1) |
|---|---|---|---|
| seed 1 | 105.93 MHz | 91.58 MHz | 106.54 MHz |
| seed 2 | 98.34 MHz | 85.22 MHz | 126.26 MHz, met |
| seed 3 | 108.87 MHz | 92.56 MHz | 138.26 MHz, met |
| seed 4 | 109.28 MHz | 75.39 MHz | 136.00 MHz, met |
