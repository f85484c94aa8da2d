# Release run, commit e226d7c

`flow/release.sh` cloned commit e226d7c into a fresh folder and ran every release check there, starting 2026-12-23 06:10 UTC. The run took 91 min 35 s. Tools: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0), "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1), Verilator 5.046 2026-02-28 rev conda-forge build 0, Icarus Verilog version 13.0 (stable) (v13_0).

Every release check passed.

## Release checks

| Check | Result | Figure |
|---|---|---|
| no allow-fail or allow-unconstrained option | pass | nothing found |
| every port has its pin and standard | pass | pinplan: 124 ports checked, ./constr/pins.lpf and ./doc/pins.rst are current |
| floorplan budget | pass | floorplan budget: fits, except the known misses tiles-A-dsp, tiles-A-chain0_rx, tiles-A-chain1_rx, tiles-A-cha |
| every connection between regions registered at both ends | pass | region crossings: clean, A 0 groups (0 nets), B 0 groups (0 nets) |
| test suites | pass | 167487 passed, 0 failed |
| Murphi models | pass | plant commit-answer-mask: caught |
| synthesis of variant A | pass | LUT sites 29096 of 83640, flip-flops 41014 of 83640, EBRs 88 of 208, multipliers 32 of 156, EBRs 20 of 22, mul |
| synthesis of variant B | pass | LUT sites 19513 of 83640, flip-flops 27662 of 83640, EBRs 75 of 208, multipliers 22 of 156, EBRs 10 of 11, mul |
| shell cells of A and B in the same regions (seed 1) | pass | placement check: passes (2 placements) |
| variant A: clocks, hold, crossings and regions on every seed | pass | seeds closing: 1, 2, 3, 4 |
| variant A: bitstream | pass | seed 1 packs |
| variant A: loop path group on every seed | pass | seed 1 1917 endpoints, worst 2.85 ns; seed 2 1914 endpoints, worst 2.71 ns; seed 3 1915 endpoints, worst 3.04 ns; seed 4 1916 endpoints, worst 2.84 ns |
| variant B: clocks, hold, crossings and regions on every seed | pass | seeds closing: 1, 2, 3, 4 |
| variant B: bitstream | pass | seed 1 packs |
| variant B: loop path group on every seed | pass | seed 1 1063 endpoints, worst 3.31 ns; seed 2 1027 endpoints, worst 3.14 ns; seed 3 1062 endpoints, worst 3.12 ns; seed 4 1026 endpoints, worst 3.32 ns |
| every top-level case on both variants | pass | 48 passed, 0 failed |
| four-state run (Icarus) | pass | 90 passed, 0 failed |
| line coverage of rtl/ | pass | 1 passed, 0 failed |
| gate-level smoke test, variant A | pass | 12 passed, 0 failed |
| gate-level smoke test, variant B | pass | 12 passed, 0 failed |
| full-length rates | pass | 2 passed, 0 failed |
| USERCODE of every bitstream and BUILD_ID of both gate-level tests | pass | A 0x9fc4be25 in 6 reads and B 0x53765d15 in 6 reads, equal within a variant and different between variants |

## Place and route by seed

A seed closes when it routes within the route limit and its clocks, hold, crossings and regions pass, and every seed of both variants must close. nextpnr stops with an error when a clock misses its constraint, so the bitstream is only written for a run that meets every clock.

| Run | Routed | Clocks | Paths | Hold | Crossings | Regions | Bitstream | Time |
|---|---|---|---|---|---|---|---|---|
| A seed 1 | yes | pass | pass | pass | pass | pass | pass | 19 min 23 s |
| A seed 2 | yes | pass | pass | pass | pass | pass | pass | 18 min 06 s |
| A seed 3 | yes | pass | pass | pass | pass | pass | pass | 19 min 59 s |
| A seed 4 | yes | pass | pass | pass | pass | pass | pass | 19 min 54 s |
| B seed 1 | yes | pass | pass | pass | pass | pass | pass | 12 min 06 s |
| B seed 2 | yes | pass | pass | pass | pass | pass | pass | 9 min 47 s |
| B seed 3 | yes | pass | pass | pass | pass | pass | pass | 10 min 25 s |
| B seed 4 | yes | pass | pass | pass | pass | pass | pass | 9 min 29 s |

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

- A seed 1: 0 connections over half the die with less than 10% slack, on 0 nets, and 110 other connections through the named cells or on the loop; loop: 909 loop cells, 3310 timed connections, 110 over half the die, worst slack 2.85 ns
- A seed 2: 0 connections over half the die with less than 10% slack, on 0 nets, and 34 other connections through the named cells or on the loop; loop: 909 loop cells, 3310 timed connections, 34 over half the die, worst slack 2.71 ns
- A seed 3: 0 connections over half the die with less than 10% slack, on 0 nets, and 26 other connections through the named cells or on the loop; loop: 909 loop cells, 3310 timed connections, 26 over half the die, worst slack 3.04 ns
- A seed 4: 0 connections over half the die with less than 10% slack, on 0 nets, and 126 other connections through the named cells or on the loop; loop: 909 loop cells, 3310 timed connections, 126 over half the die, worst slack 2.84 ns
- B seed 1: 0 connections over half the die with less than 10% slack, on 0 nets, and 70 other connections through the named cells or on the loop; loop: 501 loop cells, 1748 timed connections, 70 over half the die, worst slack 3.31 ns
- B seed 2: 0 connections over half the die with less than 10% slack, on 0 nets, and 3 other connections through the named cells or on the loop; loop: 501 loop cells, 1748 timed connections, 3 over half the die, worst slack 3.14 ns
- B seed 3: 0 connections over half the die with less than 10% slack, on 0 nets, and 67 other connections through the named cells or on the loop; loop: 501 loop cells, 1748 timed connections, 67 over half the die, worst slack 3.12 ns
- B seed 4: 0 connections over half the die with less than 10% slack, on 0 nets, and 62 other connections through the named cells or on the loop; loop: 501 loop cells, 1748 timed connections, 62 over half the die, worst slack 3.32 ns

| Run | Clock | Net | Sinks | Slack | Wire | Share | From (region) | To (region) |
|---|---|---|---|---|---|---|---|---|
| A seed 1 | conv_clock | `chain[3].loop_read_word[12]` (loop) | 1 | 3.39 ns | 3.73 ns | 0.55 | chain[3].loop_buffer (chain3_rx, 46,70) | chain[3].rx (chain3_rx, 56,25) |
| A seed 2 | conv_clock | `chain[0].loop_read_word[18]` (loop) | 1 | 3.96 ns | 3.14 ns | 0.51 | chain[0].loop_buffer (chain0_rx, 19,70) | chain[0].rx (chain0_rx, 12,27) |
| A seed 3 | conv_clock | `chain[2].loop_read_word[28]` (loop) | 1 | 4.05 ns | 3.05 ns | 0.51 | chain[2].loop_buffer (chain2_rx, 44,70) | chain[2].rx (chain2_rx, 37,27) |
| A seed 4 | conv_clock | `chain[2].loop_read_word[20]` (loop) | 1 | 3.72 ns | 3.37 ns | 0.53 | chain[2].loop_buffer (chain2_rx, 44,70) | chain[2].rx (chain2_rx, 37,25) |
| B seed 1 | conv_clock | `chain[1].tx.loop_pending` (loop) | 1 | 3.52 ns | 2.92 ns | 0.52 | chain[1].tx (chain1_tx, 93,43) | chain[1].tx (chain1_tx, 111,79) |
| B seed 2 | conv_clock | `chain[1].tx.loop_pending` (loop) | 1 | 3.14 ns | 3.10 ns | 0.58 | chain[1].tx (chain1_tx, 94,33) | chain[1].tx (chain1_tx, 111,75) |
| B seed 3 | conv_clock | `chain[1].loop_buffer.memory.write_data[16]` (loop) | 1 | 4.17 ns | 3.39 ns | 0.53 | chain[1].loop_buffer (slots, 73,45) | chain[1].loop_buffer (chain1_rx, 40,70) |
| B seed 4 | conv_clock | `chain[0].loop_read_word[2]` (loop) | 1 | 4.10 ns | 3.01 ns | 0.50 | chain[0].loop_buffer (chain0_rx, 17,70) | chain[0].rx (chain0_rx, 27,30) |

## Clocks

Variant A, achieved MHz against the constraint:

| Clock | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| conv_clock | 122.94 | 161.21 | 149.41 | 164.77 | 162.39 |
| ctl_clock | 50.00 | 233.15 | 230.15 | 236.18 | 227.69 |
| dac_clock_domain | 122.94 | 229.99 | 227.07 | 238.95 | 234.36 |
| rgmii0_rxc$TRELLIS_IO_IN | 125.00 | 178.89 | 194.82 | 188.96 | 176.58 |
| rgmii1_rxc$TRELLIS_IO_IN | 125.00 | 197.86 | 209.47 | 184.77 | 196.70 |
| sys_clock | 125.00 | 150.58 | 156.72 | 150.35 | 165.76 |

Utilization of variant A: TRELLIS_COMB 31,942 of 83,640, TRELLIS_FF 40,978 of 83,640, DP16KD 88 of 208, MULT18X18D 32 of 156.

Variant B, achieved MHz against the constraint:

| Clock | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| conv_clock | 122.94 | 165.56 | 171.17 | 166.20 | 174.13 |
| ctl_clock | 50.00 | 227.84 | 227.84 | 209.82 | 207.90 |
| dac_clock_domain | 122.94 | 244.62 | 251.83 | 200.96 | 254.91 |
| rgmii0_rxc$TRELLIS_IO_IN | 125.00 | 184.06 | 185.32 | 175.53 | 194.06 |
| rgmii1_rxc$TRELLIS_IO_IN | 125.00 | 199.88 | 195.54 | 204.62 | 185.05 |
| sys_clock | 125.00 | 152.53 | 160.49 | 161.11 | 155.93 |

Utilization of variant B: TRELLIS_COMB 21,567 of 83,640, TRELLIS_FF 27,626 of 83,640, DP16KD 75 of 208, MULT18X18D 22 of 156.

## Simulation

Line coverage of `rtl/` by the top-level testbench is 95.3% against 90%. With every unit suite it is 98.7%, and every file must reach 80%. The least covered files are `rtl/dsp/serial_multiplier.sv` 88.6%, `rtl/dsp/power_meter.sv` 92.6%, `rtl/top/board_clocks.sv` 93.8%, `rtl/mac/mac_receive.sv` 94.5%, `rtl/dsp/halfband_mac.sv` 94.7%.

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
| tests | 14 min 11 s |
| model | 12 min 17 s |
| synth-A | 2 min 25 s |
| synth-B | 1 min 40 s |
| fourstate | 1 min 18 s |
| coverage | 66 min 34 s |
| gate-A | 12 min 39 s |
| gate-B | 8 min 26 s |
| rates | 13 min 48 s |

The logs are in `build/release/` of the clone, under `/var/cache/quesnel-ru/release/`.

## Notes

This is release 1.5. It was made with `RELEASE_PNR_LIMIT=9000 make release` from a clean clone of e226d7c. Nothing else ran on the machine during it except, after the place and route runs had ended, `flow/long_hops.py`, `flow/legaliser_calls.py` and `flow/check_floorplan.py` on finished outputs, for about a minute each. No run of this release was stopped by hand. The same eight place and route runs had been made once before in the working tree of 068d4d2, whose image inputs are those of e226d7c, and gave the same clocks on every seed.

Release 1.5 brings one direction per slot (the downlink ring streams every complete slot and the gates play it only when the timer's snapshot enables them, INCOMPLETE_SLOTS counted once per slot), the digital loopback at the IQ level with its loop buffers and fixed middle stages, and the build identity: BUILD_ID 0x9fc4be25 (A) and 0x53765d15 (B), RELEASE 0x0105. The new top-level cases `default_slot_window` and `loopback` passed on both variants within the 48 cases above, and `config_write_boundary` covered both strobe phases of the configuration copies. The TX loop bench and the register map bench's `build_identity` and `loopback` cases ran in the test suites.

Against release 1.4 (3dd0fe9), in MHz and seconds (`python3 flow/compare_releases.py runs/release-3dd0fe9.md` on this run's clone). The run of 3dd0fe9 was made on another machine of the same kind, so the times compare loosely:

| Run | sys 3dd0fe9 | sys e226d7c | conv 3dd0fe9 | conv e226d7c | heap 3dd0fe9 | heap e226d7c | route 3dd0fe9 | route e226d7c |
|---|---|---|---|---|---|---|---|---|
| A seed 1 | 165.40 | 150.58 | 141.42 | 161.21 | 687 s | 542 s | 391 s (router1) | 291 s (router1) |
| A seed 2 | 163.53 | 156.72 | 144.93 | 149.41 | 424 s | 431 s | 237 s (router1) | 260 s (router1) |
| A seed 3 | 136.41 | 150.35 | 139.45 | 164.77 | 280 s | 532 s | 246 s (router1) | 314 s (router1) |
| A seed 4 | 157.41 | 165.76 | 130.94 | 162.39 | 521 s | 576 s | 186 s (router1) | 255 s (router1) |
| B seed 1 | 157.11 | 152.53 | 168.04 | 165.56 | 225 s | 367 s | 93 s (router1) | 126 s (router1) |
| B seed 2 | 145.45 | 160.49 | 162.39 | 171.17 | 162 s | 244 s | 98 s (router1) | 123 s (router1) |
| B seed 3 | 152.74 | 161.11 | 154.08 | 166.20 | 252 s | 237 s | 100 s (router1) | 133 s (router1) |
| B seed 4 | 160.00 | 155.93 | 162.00 | 174.13 | 129 s | 151 s | 110 s (router1) | 193 s (router1) |

The thin points of release 1.4 are gone. A seed 3's sys clock went from 136.41 to 150.35 MHz, and its 0.67 ns on the slot count totals, now added in two halves over four sys stages, no longer appears among the endpoints under a tenth of the period. Its worst sys path is now the downlink timeline flag into the reader's prefetch write enable (6.65 ns). A seed 4's conv clock went from 130.94 to 162.39 MHz after the ADC training controller and trackers registered their checks in a wider ADC strip, and its worst conv path is a TX mixer's multiplier into its sum (6.16 ns). No seed has an endpoint under a tenth of its period. The sys clock of A seeds 1 and 2 fell to 150.58 and 156.72 MHz, on the path from the downlink configuration copy's local address into frame receiver 0's header checks (6.64 and 6.38 ns).

Long hops (`runs/long-hops.md`): no connection over half the die has less than 10% slack on any seed. At 20% two remain, on B seed 1, from the SRAM controller's read flags to the PARITY_ERRORS count 100 columns away (1.44 ns). Chain 1's RX strobe copy on A seed 4 has 2.44 ns of slack (1.37 ns at 3dd0fe9), and every prefetch read register lies beside its block RAM. The loop's long connections run inside one RX stripe with 2.71 ns of slack or more. Legaliser calls (`runs/legaliser-calls-e226d7c.md`): in 22 of 62 heap iterations one region took over half of the calls, 18 of them the control region. Resources against 3dd0fe9: `runs/resources-1.5.md`. Placement of seed 1 of both variants: `runs/placement-a-e226d7c.png` and `runs/placement-b-e226d7c.png`.

![A seed 1, placement](placement-a-e226d7c.png)

![B seed 1, placement](placement-b-e226d7c.png)
