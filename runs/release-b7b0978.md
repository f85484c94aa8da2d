# Release run, commit b7b0978

`flow/release.sh` cloned commit b7b0978 into a fresh folder and ran every release check there, starting 2026-12-22 03:26 UTC. The run took 119 min 52 s. Tools: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0), "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1), Verilator 5.046 2026-02-28 rev conda-forge build 0, Icarus Verilog version 13.0 (stable) (v13_0).

The release is not met. Failed: model, toplevel.

## Release checks

| Check | Result | Figure |
|---|---|---|
| no allow-fail or allow-unconstrained option | pass | nothing found |
| every port has its pin and standard | pass | pinplan: 124 ports checked, ./constr/pins.lpf and ./doc/pins.rst are current |
| floorplan budget | pass | floorplan budget: fits (synthesized netlists A, B) |
| every connection between regions registered at both ends | pass | region crossings: clean, A 0 groups (0 nets), B 0 groups (0 nets) |
| test suites | pass | 166378 passed, 0 failed |
| Murphi models | fail | make[1]: *** [Makefile:69: model] Error 1 |
| synthesis of variant A | pass | LUT sites 28316 of 83640, flip-flops 42753 of 83640, EBRs 84 of 208, multipliers 32 of 156, EBRs 20 of 22, mul |
| synthesis of variant B | pass | LUT sites 19058 of 83640, flip-flops 28437 of 83640, EBRs 73 of 208, multipliers 22 of 156, EBRs 10 of 11, mul |
| shell cells of A and B in the same regions (seed 1) | pass | placement check: passes (2 placements) |
| variant A: clocks, hold, crossings and regions on seed 1 and one other | pass | seed 1 closes, other seeds closing: 2 |
| variant A: bitstream | pass | seed 1 packs |
| variant B: clocks, hold, crossings and regions on seed 1 and one other | pass | seed 1 closes, other seeds closing: 2, 3, 4 |
| variant B: bitstream | pass | seed 1 packs |
| every top-level case on both variants | fail | 40 passed, 2 failed |
| four-state run (Icarus) | pass | 90 passed, 0 failed |
| line coverage of rtl/ | pass | 1 passed, 0 failed |
| gate-level smoke test, variant A | pass | 10 passed, 0 failed |
| gate-level smoke test, variant B | pass | 10 passed, 0 failed |
| full-length rates | pass | 2 passed, 0 failed |

## Place and route by seed

A seed closes when its clocks, hold, crossings and regions pass. Seeds 2 to 4 count together: one of them must close. nextpnr stops with an error when a clock misses its constraint, so the bitstream is only written for a run that meets every clock.

| Run | Routed | Clocks | Paths | Hold | Crossings | Regions | Bitstream | Time |
|---|---|---|---|---|---|---|---|---|
| A seed 1 | yes | pass | pass | pass | pass | pass | pass | 48 min 06 s |
| A seed 2 | yes | pass | pass | pass | pass | pass | pass | 53 min 58 s |
| A seed 3 | no log | fail | fail | fail | fail | fail | fail | 111 min 08 s |
| A seed 4 | yes | fail | pass | pass | pass | pass | fail | 45 min 17 s |
| B seed 1 | yes | pass | pass | pass | pass | pass | pass | 22 min 15 s |
| B seed 2 | yes | pass | pass | pass | pass | pass | pass | 25 min 42 s |
| B seed 3 | yes | pass | pass | pass | pass | pass | pass | 22 min 20 s |
| B seed 4 | yes | pass | pass | pass | pass | pass | pass | 21 min 23 s |

## Setup paths by seed

`flow/report_paths.py` times every register-to-register path of a routed run from its SDF and passes when its worst path of every clock is nextpnr's critical path within 0.1 ns (Paths above). Every endpoint below 10% of its period is in `paths.csv` of the run, grouped by unit and region in `path-groups.csv`. The three worst groups of each run:

| Run | Clock | From (region) | To (region) | Endpoints | Worst slack | Levels | Routing |
|---|---|---|---|---|---|---|---|
| A seed 1 | none below 10% | | | | | | |
| A seed 2 | none below 10% | | | | | | |
| A seed 3 | no report | | | | | | |
| A seed 4 | sys_clock | conv_counters (bottom) | qru_top (bottom) | 20 | -0.17 ns | 22 | 72% |
| B seed 1 | none below 10% | | | | | | |
| B seed 2 | none below 10% | | | | | | |
| B seed 3 | none below 10% | | | | | | |
| B seed 4 | none below 10% | | | | | | |

## Clocks

Variant A, achieved MHz against the constraint:

| Clock | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| conv_clock | 122.94 | 138.58 | 142.47 | - | 146.54 |
| ctl_clock | 50.00 | 222.27 | 245.52 | - | 225.07 |
| dac_clock_domain | 122.94 | 229.36 | 247.10 | - | 245.82 |
| rgmii0_rxc$TRELLIS_IO_IN | 125.00 | 191.68 | 185.39 | - | 198.61 |
| rgmii1_rxc$TRELLIS_IO_IN | 125.00 | 212.18 | 193.65 | - | 215.47 |
| sys_clock | 125.00 | 150.17 | 142.01 | - | 122.43 |

Utilization of variant A: TRELLIS_COMB 31,142 of 83,640, TRELLIS_FF 42,717 of 83,640, DP16KD 84 of 208, MULT18X18D 32 of 156.

Variant B, achieved MHz against the constraint:

| Clock | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| conv_clock | 122.94 | 145.26 | 151.91 | 162.58 | 164.42 |
| ctl_clock | 50.00 | 235.90 | 232.67 | 206.19 | 230.31 |
| dac_clock_domain | 122.94 | 226.40 | 246.91 | 215.80 | 207.00 |
| rgmii0_rxc$TRELLIS_IO_IN | 125.00 | 185.91 | 169.66 | 171.20 | 175.56 |
| rgmii1_rxc$TRELLIS_IO_IN | 125.00 | 193.27 | 205.51 | 193.61 | 200.24 |
| sys_clock | 125.00 | 155.11 | 158.00 | 150.20 | 153.68 |

Utilization of variant B: TRELLIS_COMB 21,084 of 83,640, TRELLIS_FF 28,401 of 83,640, DP16KD 73 of 208, MULT18X18D 22 of 156.

## Simulation

Line coverage of `rtl/` is 94.9% against 90%. The least covered files are `rtl/mac/mdio_master.sv` 42%, `rtl/control/control_registers.sv` 74%, `rtl/mac/mac_receive.sv` 82%, `rtl/io/adc_training.sv` 84%, `rtl/mac/mac_transmit.sv` 86%.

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
| tests | 23 min 40 s |
| model | 9 min 16 s |
| synth-A | 7 min 46 s |
| synth-B | 5 min 46 s |
| fourstate | 2 min 49 s |
| coverage | 38 min 56 s |
| gate-A | 24 min 44 s |
| gate-B | 18 min 11 s |
| rates | 22 min 06 s |

The logs are in `build/release/` of the clone, under `/var/cache/quesnel-ru/release/`.

## Notes on this run

These sections were written after the run, from its logs and outputs.

**The bar of the closure.** The release checks above judge each variant on seed 1 and one other seed. The bar of this round also asks that all four seeds of each variant are routed to the end within the run's limit. B meets it: all four seeds route, close and pack. A does not: seeds 1 and 2 close and pack, seed 4 routes and misses sys, and seed 3 was not routed. A seed 3 placed its tenth heap iteration at 03:59 UTC and was still in its eleventh at 05:26, when its nextpnr process was stopped by hand, 111 minutes into its run and before the run's limit of 4 hours. A placement of A seed 3 from this run's netlist with `--debug-placer` follows the same iterations (the same legal wirelength at the seventh, 579,097). In its eleventh it had made 260,309 calls by then, 1,300 a minute for the last 18 minutes, on the first 24,024 of 43,310 cells; at that rate it would reach the legaliser's limit of about 595,000 calls after the run's limit. Its extra calls went to the control region: the register file's `ctl_reset` set, and small control sets whose LSR is driven by logic (`registers.partial[6]`, `clocks.system_down`, `registers.partial[0]`) (`runs/slot-band-legaliser.md`).

**A seed 4** misses sys by 0.168 ns on 20 endpoints of the slot counter totals: `conv_counters.destination_data` into `zero_slots_total` (`qru_top`), 8.17 ns in 22 levels of a carry chain, 72% of it routing. No other seed of either variant has an endpoint below a tenth of its period.

**The two failed simulation checks** ran out of time, beside a second release run (of c807424, stopped by hand at 03:42 UTC) that shared the machine until then, at a load of 25 on 15 cores. The message model stopped at its 300 s limit (the pipeline model passed, 1,558,216 states in 229 s). The top-level case `pps_jitter` stopped at its 900 s wall limit in both variants; in the release run of c807424 it had passed in 720 s (A) and 684 s (B) at load 18 to 25. Both were run again in this run's clone afterwards, at load 2 to 3: `MODEL_TIME_LIMIT=300 make model` passed (the message model with 2,813,185 states in 254 s, the pipeline model with 1,558,216 in 160 s, and all 13 planted faults caught), and `make -C tb/top run CASES=pps_jitter` passed in A in 541 s and in B in 556 s. These reruns are not part of the release run. From 84049fd on, a top-level case's wall limit grows with its simulated limit and the Murphi models have 900 s.

**Earlier runs of this round.** A release run of b161185 was stopped by hand after 25 minutes, and one of c807424 after 91 minutes, at 03:42 UTC: in that run A seed 1 stopped in its eighth heap iteration with the legaliser's error, while B seeds 1 and 4 and A seed 4 closed (B seed 1 sys 151.29, conv 149.88 MHz; A seed 4 sys 153.28, conv 143.00 MHz). The causes and the changes that followed each are in `runs/slot-band-legaliser.md`.

## Causes and fixes of this round

- Placement (A's time, B seed 1 and A seeds 1, 2 and 4 not placed): the heap legaliser spent most of each iteration ripping cells up against each other where the region-blind spreader had pushed them out of a thin or crowded region, and gave up at eight calls per cell. Each slot buffer reset copy now clears every flip-flop of its group (b161185). The slot buffer's banks and write stages of both EBR rows and the wide registers of the crossings between the register file and the timer have fixed sites (`flow/slot_band.py`, `flow/bus_sites.py`; b161185, b7b0978). The power snapshot's sys side left the control region and the look-ahead entry register the timer region, and the bottom region's other cells may use the whole region (b161185, c807424). Every B seed now took 482 to 596 s of heap placement, and A seeds 1, 2 and 4 1,216 to 1,816 s.
- B seed 1 of release 1.0 (ring slot event to the frame-drop counter): drops are counted from registered events (2d67e3d). B seeds 2 and 4 (ring to reader, reader to read link, the write ports of the SRAM controller): the ring, reader and table share a sub-region, and the reader's space flag is registered (2d67e3d, a2c49b2). No B seed of this run has an endpoint below a tenth of its period.
- A seed 1's router1 stall: timing-driven rip-up on a poor placement; the route now runs on the placed netlist, with router2 after router1 passes 30 minutes (6dd3780, `runs/router-a1.md`). Every routed seed of this run finished in router1.
- Long hops: listed in `runs/long-hops.md`; none lies on a path with under 10% slack in the routed seeds checked there.

## Before and after, against release 1.0

| Run | d56af60 sys | d56af60 conv | b7b0978 sys | b7b0978 conv |
|---|---|---|---|---|
| B seed 1 | 124.02 (missed) | 140.29 | 155.11 | 145.26 |
| B seed 2 | 120.19 (missed) | 155.47 | 158.00 | 151.91 |
| B seed 3 | 129.94 | 147.28 | 150.20 | 162.58 |
| B seed 4 | 116.82 (missed) | 157.41 | 153.68 | 164.42 |
| A seed 1 | not routed | not routed | 150.17 | 138.58 |
| A seed 2 | 143.33 (no limit) | 138.77 (no limit) | 142.01 | 142.47 |
| A seed 3 | 134.01 (no limit) | 143.80 (no limit) | not routed (stopped) | not routed (stopped) |
| A seed 4 | 133.42 (no limit) | 147.75 (no limit) | 122.43 (missed) | 146.54 |

A's seeds of d56af60 were routed from that release's clone without its two-hour limit; within the limit none was placed. B's sys spread over four seeds went from 116.82 to 129.94 MHz to 150.20 to 158.00 MHz.

## Placement pictures

`runs/placement-a-b7b0978.png` (A seed 1) and `runs/placement-b-b7b0978.png` (B seed 1), drawn by `flow/placement_picture.py` from the routed runs' `placement.csv`.
