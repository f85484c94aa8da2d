# Release run, commit 3dd0fe9

`flow/release.sh` cloned commit 3dd0fe9 into a fresh folder and ran every release check there, starting 2026-12-23 02:36 UTC. The run took 64 min 00 s. Tools: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0), "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1), Verilator 5.046 2026-02-28 rev conda-forge build 0, Icarus Verilog version 13.0 (stable) (v13_0).

Every release check passed.

## Release checks

| Check | Result | Figure |
|---|---|---|
| no allow-fail or allow-unconstrained option | pass | nothing found |
| every port has its pin and standard | pass | pinplan: 124 ports checked, ./constr/pins.lpf and ./doc/pins.rst are current |
| floorplan budget | pass | floorplan budget: fits, except the known misses tiles-A-dsp, tiles-A-chain0_rx, tiles-A-chain1_rx, tiles-A-cha |
| every connection between regions registered at both ends | pass | region crossings: clean, A 0 groups (0 nets), B 0 groups (0 nets) |
| test suites | pass | 167464 passed, 0 failed |
| Murphi models | pass | plant commit-answer-mask: caught |
| synthesis of variant A | pass | LUT sites 28543 of 83640, flip-flops 40744 of 83640, EBRs 84 of 208, multipliers 32 of 156, EBRs 20 of 22, mul |
| synthesis of variant B | pass | LUT sites 19225 of 83640, flip-flops 27506 of 83640, EBRs 73 of 208, multipliers 22 of 156, EBRs 10 of 11, mul |
| shell cells of A and B in the same regions (seed 1) | pass | placement check: passes (2 placements) |
| variant A: clocks, hold, crossings and regions on every seed | pass | seeds closing: 1, 2, 3, 4 |
| variant A: bitstream | pass | seed 1 packs |
| variant B: clocks, hold, crossings and regions on every seed | pass | seeds closing: 1, 2, 3, 4 |
| variant B: bitstream | pass | seed 1 packs |
| every top-level case on both variants | pass | 44 passed, 0 failed |
| four-state run (Icarus) | pass | 90 passed, 0 failed |
| line coverage of rtl/ | pass | 1 passed, 0 failed |
| gate-level smoke test, variant A | pass | 10 passed, 0 failed |
| gate-level smoke test, variant B | pass | 10 passed, 0 failed |
| full-length rates | pass | 2 passed, 0 failed |

## Place and route by seed

A seed closes when it routes within the route limit and its clocks, hold, crossings and regions pass, and every seed of both variants must close. nextpnr stops with an error when a clock misses its constraint, so the bitstream is only written for a run that meets every clock.

| Run | Routed | Clocks | Paths | Hold | Crossings | Regions | Bitstream | Time |
|---|---|---|---|---|---|---|---|---|
| A seed 1 | yes | pass | pass | pass | pass | pass | pass | 22 min 27 s |
| A seed 2 | yes | pass | pass | pass | pass | pass | pass | 15 min 14 s |
| A seed 3 | yes | pass | pass | pass | pass | pass | pass | 12 min 48 s |
| A seed 4 | yes | pass | pass | pass | pass | pass | pass | 16 min 01 s |
| B seed 1 | yes | pass | pass | pass | pass | pass | pass | 7 min 55 s |
| B seed 2 | yes | pass | pass | pass | pass | pass | pass | 7 min 06 s |
| B seed 3 | yes | pass | pass | pass | pass | pass | pass | 7 min 53 s |
| B seed 4 | yes | pass | pass | pass | pass | pass | pass | 6 min 36 s |

## Setup paths by seed

`flow/report_paths.py` times every register-to-register path of a routed run from its SDF and passes when its worst path of every clock is nextpnr's critical path within 0.1 ns (Paths above). Every endpoint below 10% of its period is in `paths.csv` of the run, grouped by unit and region in `path-groups.csv`. The three worst groups of each run:

| Run | Clock | From (region) | To (region) | Endpoints | Worst slack | Levels | Routing |
|---|---|---|---|---|---|---|---|
| A seed 1 | none below 10% | | | | | | |
| A seed 2 | none below 10% | | | | | | |
| A seed 3 | sys_clock | qru_top (bottom) | qru_top (bottom) | 3 | 0.67 ns | 17 | 72% |
| A seed 4 | conv_clock | adc.training (left) | adc.training (left) | 4 | 0.50 ns | 6 | 81% |
| A seed 4 | conv_clock | adc.converter[2] (left) | adc.converter[2] (left) | 1 | 0.74 ns | 9 | 72% |
| B seed 1 | none below 10% | | | | | | |
| B seed 2 | none below 10% | | | | | | |
| B seed 3 | none below 10% | | | | | | |
| B seed 4 | none below 10% | | | | | | |

## Clocks

Variant A, achieved MHz against the constraint:

| Clock | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| conv_clock | 122.94 | 141.42 | 144.93 | 139.45 | 130.94 |
| ctl_clock | 50.00 | 211.64 | 213.90 | 235.46 | 216.78 |
| dac_clock_domain | 122.94 | 251.45 | 235.90 | 278.24 | 210.97 |
| rgmii0_rxc$TRELLIS_IO_IN | 125.00 | 172.68 | 167.62 | 192.05 | 168.32 |
| rgmii1_rxc$TRELLIS_IO_IN | 125.00 | 196.39 | 187.93 | 191.72 | 198.93 |
| sys_clock | 125.00 | 165.40 | 163.53 | 136.41 | 157.41 |

Utilization of variant A: TRELLIS_COMB 31,289 of 83,640, TRELLIS_FF 40,708 of 83,640, DP16KD 84 of 208, MULT18X18D 32 of 156.

Variant B, achieved MHz against the constraint:

| Clock | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| conv_clock | 122.94 | 168.04 | 162.39 | 154.08 | 162.00 |
| ctl_clock | 50.00 | 231.05 | 230.52 | 210.30 | 229.78 |
| dac_clock_domain | 122.94 | 253.29 | 211.01 | 264.76 | 253.81 |
| rgmii0_rxc$TRELLIS_IO_IN | 125.00 | 175.19 | 185.25 | 193.69 | 163.93 |
| rgmii1_rxc$TRELLIS_IO_IN | 125.00 | 181.55 | 199.36 | 180.77 | 184.13 |
| sys_clock | 125.00 | 157.11 | 145.45 | 152.74 | 160.00 |

Utilization of variant B: TRELLIS_COMB 21,211 of 83,640, TRELLIS_FF 27,470 of 83,640, DP16KD 73 of 208, MULT18X18D 22 of 156.

## Simulation

Line coverage of `rtl/` by the top-level testbench is 95.0% against 90%. With every unit suite it is 98.5%, and every file must reach 80%. The least covered files are `rtl/dsp/serial_multiplier.sv` 88.6%, `rtl/dsp/power_meter.sv` 92.6%, `rtl/top/board_clocks.sv` 93.8%, `rtl/mac/mac_receive.sv` 94.5%, `rtl/dsp/halfband_mac.sv` 94.7%.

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
| tests | 10 min 05 s |
| model | 11 min 15 s |
| synth-A | 2 min 02 s |
| synth-B | 1 min 26 s |
| fourstate | 0 min 46 s |
| coverage | 40 min 17 s |
| gate-A | 10 min 12 s |
| gate-B | 6 min 24 s |
| rates | 11 min 42 s |

The logs are in `build/release/` of the clone, under `/var/cache/quesnel-ru/release/`.

## Notes

This is release 1.4. It was made with `RELEASE_PNR_LIMIT=9000 make release` from a clean clone of 3dd0fe9, with nothing else running on the machine, after the release of 0ecb7d0 had been stopped when its four-state run failed to build (`runs/release-0ecb7d0.md`). No run of this release was stopped by hand. The release script now asks every seed of both variants to close and seed 1 of each to pack, and this run meets that bar.

A seed 3 of release 1.3 (bb8a5d2) did not route because of the register file. Router2's congestion heatmaps of its placement put 71% of the overused wires of its last ten iterations in the control region, around the read word, which since d7d4e94 had been one combinational cone of about 900 LUTs from the 53 registered hits to the SPI shift register, packed by the placer into an 11 by 11 tile window (`runs/congestion-bb8a5d2.md`). Seed 1, which routed with router1, showed the same hot spot. The read path was put back in register stages, with the address decoded in two steps, and the control region was widened by three columns to hold the 237 added flip-flops (34b6060). In this run A seed 3 placed in 280 s and routed in 246 s with router1, and router2 on its placement converged with the control region's share of the overuse down from 77% to 14% over iterations 11 to 20.

Against release 1.3 (bb8a5d2), in MHz and seconds (`python3 flow/compare_releases.py` on the two release clones; A seed 3 of bb8a5d2 reached the 1,800 s route limit with router1 and then with router2):

| Run | sys bb8a5d2 | sys 3dd0fe9 | conv bb8a5d2 | conv 3dd0fe9 | heap bb8a5d2 | heap 3dd0fe9 | route bb8a5d2 | route 3dd0fe9 |
|---|---|---|---|---|---|---|---|---|
| A seed 1 | 156.84 | 165.40 | 139.37 | 141.42 | 697 s | 687 s | 814 s (router1) | 391 s (router1) |
| A seed 2 | 149.39 | 163.53 | 141.40 | 144.93 | 569 s | 424 s | 412 s (router1) | 237 s (router1) |
| A seed 3 | not routed | 136.41 | not routed | 139.45 | 760 s | 280 s | stopped | 246 s (router1) |
| A seed 4 | 159.87 | 157.41 | 136.02 | 130.94 | 993 s | 521 s | 213 s (router1) | 186 s (router1) |
| B seed 1 | 162.89 | 157.11 | 149.54 | 168.04 | 170 s | 225 s | 111 s (router1) | 93 s (router1) |
| B seed 2 | 158.30 | 145.45 | 166.97 | 162.39 | 135 s | 162 s | 187 s (router1) | 98 s (router1) |
| B seed 3 | 150.06 | 152.74 | 144.97 | 154.08 | 275 s | 252 s | 104 s (router1) | 100 s (router1) |
| B seed 4 | 152.74 | 160.00 | 141.16 | 162.00 | 328 s | 129 s | 124 s (router1) | 110 s (router1) |

A's heap placement took 280 to 687 s against 569 to 993 s, and its routing 186 to 391 s against 213 to 814 s. The seeds of A spent 12 min 48 s to 22 min 27 s in place and route. A seed 4's conv clock fell from 136.02 to 130.94 MHz, with its worst endpoints in the ADC training controller (0.50 ns) and converter 2's tracker (0.74 ns), after the tracker fix of 10ae92a filled the ADC strip to 2,522 of its 2,552 LUT sites with growth and spare. A seed 3's sys clock is 136.41 MHz, with 0.67 ns on three endpoints of the top level's slot count totals in the bottom band. B's sys clock fell on seeds 1 and 2, to 157.11 and 145.45 MHz, with no endpoint under a tenth of its period.

Other changes since release 1.3 that this run covers: the timer takes each slot's configuration from one snapshot cycle (c3c6a67, top-level case `config_write_boundary`), the converter tracker has a search time-out (LANE_STATUS bit 2) and ends its search at both edges, with a hand-back before a range end (d793380, 10ae92a, `runs/adc-drift-rate.md`), MDIO_COMMAND and MISO follow the interface chapter (3f305a6), the RX sine tables and their first register have fixed sites, the DAC strobe copy has a middle stage and the interpolator MAC picks taps by a registered index (09394de, `runs/long-hops.md`), and the release judges the line coverage of every unit suite with the top level (98.5%, every file at least 88.6%).

Long hops of this run (`runs/long-hops.md`): one connection over half the die with less than 20% slack remains, chain 1's RX strobe copy on A seed 4 at 1.37 ns. Legaliser calls (`runs/legaliser-calls-3dd0fe9.md`): in 14 of 64 heap iterations one region took over half of the calls, nine of them the control region. Placement of seed 1 of both variants: `runs/placement-a-3dd0fe9.png` and `runs/placement-b-3dd0fe9.png`. Congestion: `runs/congestion-a3-bb8a5d2.png`, `runs/congestion-a1-bb8a5d2.png`, `runs/congestion-a3-bb8a5d2-iterations-11-20.png` and `runs/congestion-a3-3dd0fe9.png`.

![A seed 1, placement](placement-a-3dd0fe9.png)

![B seed 1, placement](placement-b-3dd0fe9.png)
