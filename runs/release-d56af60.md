# Release run, commit d56af60

`flow/release.sh` cloned commit d56af60 into a fresh folder and ran every release check there, starting 2026-12-21 11:27 UTC. The run took 124 min 29 s. Tools: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0), "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1), Verilator 5.046 2026-02-28 rev conda-forge build 0, Icarus Verilog version 13.0 (stable) (v13_0).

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
| variant B: clocks, hold, crossings and regions on seed 1 and one other | fail | seed 1 does not close, other seeds closing: 3 |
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
| A seed 1 | timed out | fail | fail | fail | fail | fail | fail | 120 min 00 s |
| A seed 2 | timed out | fail | fail | fail | fail | fail | fail | 120 min 00 s |
| A seed 3 | timed out | fail | fail | fail | fail | fail | fail | 120 min 00 s |
| A seed 4 | timed out | fail | fail | fail | fail | fail | fail | 120 min 00 s |
| B seed 1 | yes | fail | pass | pass | pass | pass | fail | 74 min 53 s |
| B seed 2 | yes | fail | pass | pass | pass | pass | fail | 71 min 55 s |
| B seed 3 | yes | pass | pass | pass | pass | pass | pass | 53 min 31 s |
| B seed 4 | yes | fail | pass | pass | pass | pass | fail | 64 min 35 s |

## Setup paths by seed

`flow/report_paths.py` times every register-to-register path of a routed run from its SDF and passes when its worst path of every clock is nextpnr's critical path within 0.1 ns (Paths above). Every endpoint below 10% of its period is in `paths.csv` of the run, grouped by unit and region in `path-groups.csv`. The three worst groups of each run:

| Run | Clock | From (region) | To (region) | Endpoints | Worst slack | Levels | Routing |
|---|---|---|---|---|---|---|---|
| A seed 1 | no report | | | | | | |
| A seed 2 | no report | | | | | | |
| A seed 3 | no report | | | | | | |
| A seed 4 | no report | | | | | | |
| B seed 1 | sys_clock | downlink.ring (bottom) | downlink (bottom) | 3 | -0.06 ns | 7 | 80% |
| B seed 1 | sys_clock | downlink.reader (bottom) | downlink.read_link (bottom) | 1 | 0.51 ns | 6 | 80% |
| B seed 1 | sys_clock | downlink.port[0] (bottom) | downlink.port[0] (bottom) | 1 | 0.68 ns | 10 | 74% |
| B seed 2 | sys_clock | downlink.ring (bottom) | downlink.reader (bottom) | 49 | -0.32 ns | 6 | 82% |
| B seed 2 | sys_clock | qru_top (bottom) | downlink (bottom) | 3 | 0.07 ns | 8 | 77% |
| B seed 2 | sys_clock | downlink.reader (bottom) | downlink.read_link (bottom) | 1 | 0.54 ns | 6 | 80% |
| B seed 3 | sys_clock | memory.write_ports[1] (bottom) | memory.write_ports[1] (bottom) | 1 | 0.30 ns | 5 | 83% |
| B seed 3 | sys_clock | downlink.port[0] (bottom) | downlink.port[0] (bottom) | 1 | 0.69 ns | 12 | 73% |
| B seed 3 | sys_clock | qru_top (bottom) | downlink (bottom) | 1 | 0.73 ns | 7 | 77% |
| B seed 4 | sys_clock | memory.write_ports[0] (bottom) | memory.write_ports[0] (bottom) | 3 | -0.56 ns | 4 | 87% |
| B seed 4 | sys_clock | downlink.ring (bottom) | downlink (bottom) | 3 | -0.18 ns | 6 | 82% |
| B seed 4 | sys_clock | downlink.reader (bottom) | downlink.read_link (bottom) | 2 | -0.10 ns | 6 | 82% |

## Clocks

Variant A, achieved MHz against the constraint:

| Clock | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| conv_clock | 122.94 | - | - | - | 106.55 (placed) |
| ctl_clock | 50.00 | - | - | - | 194.14 (placed) |
| dac_clock_domain | 122.94 | - | - | - | 240.44 (placed) |
| rgmii0_rxc$TRELLIS_IO_IN | 125.00 | - | - | - | 209.82 (placed) |
| rgmii1_rxc$TRELLIS_IO_IN | 125.00 | - | - | - | 194.63 (placed) |
| sys_clock | 125.00 | - | - | - | 90.57 (placed) |

A figure marked (placed) is nextpnr's estimate after placement, from a run that did not finish routing.

Utilization of variant A: TRELLIS_COMB 28,837 of 83,640, TRELLIS_FF 38,310 of 83,640, DP16KD 82 of 208, MULT18X18D 32 of 156.

Variant B, achieved MHz against the constraint:

| Clock | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| conv_clock | 122.94 | 140.29 | 155.47 | 147.28 | 157.41 |
| ctl_clock | 50.00 | 212.99 | 207.56 | 209.12 | 221.14 |
| dac_clock_domain | 122.94 | 230.41 | 248.51 | 253.10 | 270.71 |
| rgmii0_rxc$TRELLIS_IO_IN | 125.00 | 197.55 | 188.01 | 194.59 | 181.62 |
| rgmii1_rxc$TRELLIS_IO_IN | 125.00 | 218.29 | 209.12 | 199.04 | 191.94 |
| sys_clock | 125.00 | 124.02 | 120.19 | 129.94 | 116.82 |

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
| tests | 18 min 12 s |
| model | 14 min 56 s |
| synth-A | 3 min 50 s |
| synth-B | 3 min 03 s |
| fourstate | 2 min 23 s |
| coverage | 39 min 34 s |
| gate | 16 min 27 s |
| rates | 18 min 33 s |

The logs are in `build/release/` of the clone, under `/var/cache/quesnel-ru/release/`.

## Notes on this run

This is the release run of release 1.0. The same RTL and flow had been run at 0ebe83f, but that machine was stopped while A seed 1 was still routing, before the record was written. The figures read from that run's logs were the same as here to the last digit on every B seed (sys 124.02, 120.19, 129.94 and 116.82 MHz; conv 140.29, 155.47, 147.28 and 157.41 MHz), as nextpnr is deterministic for a given netlist and seed. The commits between 0ebe83f and d56af60 change documents, two RTL comments and `make lint`.

B routed on every seed and met every clock on seed 3 (sys 129.94 MHz, conv 147.28 MHz), with hold, the crossings and the regions passing, and its bitstream packed. The committed seed 1 met every clock but sys, 124.02 MHz, so nextpnr ended with an error and wrote no bitstream. B does not close. Hold passed on every routed seed with the assumed skew and derate applied, and the smallest margin after them was 0.074 ns (conv, B seed 1).

The limiting sys path of B seed 1 is nextpnr's own critical path and the only group below zero slack in `flow/report_paths.py`:

```
Info:   clk-to-q  0.40  0.40 Source downlink.ring.decision_prepare_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
Info:    routing  2.99  4.23 Net downlink.ring.slot_event_LUT4_D_Z[0] (73,89) -> (15,84)
Info:      logic  0.18  5.15 Source downlink.ring.commit_now_LUT4_Z_1.F
Info:      logic  0.18  6.14 Source downlink.ring.commit_drop_LUT4_Z_1.F
Info:      logic  0.18  7.95 Source downlink.claim_frame_drop_LUT4_C_D_LUT4_D_Z_..._DI_LUT4_Z.F
Info:      setup  0.00  8.06 Source downlink.claim_frame_drop_LUT4_C_D_LUT4_D_Z_..._TRELLIS_FF_Q.DI
Info: 1.65 ns logic, 6.41 ns routing
```

A register of the ring's slot event stage near (74,89) gates the commits at the other end of the bottom band, near (15,84). The commit drop that follows is combinational, and the engine adds it to the header and claim drops in a three-input count before the frame-drop counter, so the path has 7 LUT levels and 6.41 ns of wire. The ring and its units meet sys alone at 175.50 MHz or more (`runs/ooc-downlink.md`). Counting the commit drop from a register, one cycle later, would take two levels off the path without touching the ring's pipeline. This was the third round of changes for sys, so the sys design is left as it is and the miss is listed with its best figure.

No A seed finished in the 2-hour limit. Seeds 1 to 3 were still in the heap placer's analytical iterations (12, 14 and 12 of them), where a single legalisation took up to 1,135 s, and seed 4 had been routing for 601 s with router1. Eight nextpnr runs shared the 15 cores with the simulation checks and, from 12:30, a CI run in another clone. In the run at 0ebe83f, without the CI run beside it, A seeds 2 to 4 finished inside 90 minutes. Its logs showed seed 4 meeting every clock (sys 133.42, conv 147.75, ctl 220.60 MHz) and packing, and seed 2 packing, which nextpnr does only when every clock is met. Those logs were lost with that machine, so these figures are not in any record but this one. The four A seeds were started again at 13:18 from the same clone and netlist with `flow/pnr.sh` and no limit (`build/A-long/` of the clone), and their results are below.

The Murphi figure above reads `plant commit-answer-mask: caught`. The script's record step first took make's closing "Leaving directory" line as the figure, because `make release` runs the model through make. The record step now skips those lines (flow/release.sh), and this record was written again with it from the same results.

While A placed, `.ci/run` was run in a fresh clone of d84e5d8 with an empty HOME at nice 19: lint, every test suite, synthesis and packing of both variants, the floorplan budget and the region crossings passed, 166,234 checks passed and 0 failed, in 1,084 s. An earlier attempt on a clone of 32d17e9 stopped at `pip install numpy`, which Debian 13's Python refuses, so `.ci/run` now installs NumPy with pip only where `import numpy` fails (d84e5d8).

## A without the limit

The four A seeds were run again from the release clone and its synthesized netlist with `flow/pnr.sh build/A/synth/qru.json build/A-long/seedN N`, which is the release's command without `timeout`, and the release's per-seed checks were run on the results by hand with the same commands. The heap placer repeated the release run's figures iteration for iteration (A seed 4: legal wirelength 882287, 693030, 625850 and on), so these are the results that the release would have reached with a longer limit.

A seed 4 finished after 8,013 s: HeAP placement, annealing and 914 s of router1. It meets every clock and passes hold with the assumed skew and derate (smallest margin 0.074 ns), the crossings (49 of 49), the regions (67,420 cells judged, 0 out of place) and packs its bitstream. The only sys group below 10% of the period is the TX reader's pending-play flag into the enable of its read-data valid register (7.50 ns, 3 levels, 88% routing).

Seeds 2 and 3 finished after 10,560 s and 10,487 s and close in the same way, with 0.074 ns as their smallest hold margin after skew and derate, 49 of 49 crossings and every cell in its region, and both pack. Seed 3's only sys group below 10% is the ring's slot start number into the reader's prefetch write (7.46 ns, 6 levels, 80% routing), and seed 2 has none. Seed 1, the committed seed, left the placer after 24 analytical iterations with an estimate of 92.60 MHz on sys and 95.23 MHz on conv, and router1 was still routing it after 2,321 s with its time per 1,000 iterations rising from 4 s to 270 s, when this record was written at 16:45 UTC. So A has no result for its committed seed, and A does not close.

| Clock | Target | A seed 2 | A seed 3 | A seed 4 |
|---|---|---|---|---|
| conv_clock | 122.94 | 138.77 | 143.80 | 147.75 |
| ctl_clock | 50.00 | 223.11 | 209.60 | 220.60 |
| dac_clock_domain | 122.94 | 250.44 | 206.44 | 258.73 |
| rgmii0_rxc | 125.00 | 199.12 | 195.12 | 197.24 |
| rgmii1_rxc | 125.00 | 218.34 | 193.80 | 196.85 |
| sys_clock | 125.00 | 143.33 | 134.01 | 133.42 |

## Before and after

sys and conv in MHz per seed over the release runs of this round (targets 125.00 and 122.94). A figure marked (placed) is the estimate after placement of a run that did not finish routing; "not placed" is a run stopped in the placer.

| Variant, clock | Seed | befa9b6 | 9184159 | 9722e21 | d56af60 |
|---|---|---|---|---|---|
| A sys | 1 | 62.56 | 81.29 | not placed | 92.60 (placed), routing |
| A sys | 2 | 81.91 (placed) | 77.08 | not placed | 143.33 without the limit |
| A sys | 3 | 101.86 | 83.88 | not placed | 134.01 without the limit |
| A sys | 4 | 98.58 | 68.40 (placed) | not placed | 133.42 without the limit |
| A conv | 1 | 111.94 | 92.44 | not placed | 95.23 (placed), routing |
| A conv | 2 | 109.81 (placed) | 93.41 | not placed | 138.77 without the limit |
| A conv | 3 | 124.63 | 129.55 | not placed | 143.80 without the limit |
| A conv | 4 | 124.46 | 108.71 (placed) | not placed | 147.75 without the limit |
| B sys | 1 | 105.93 | 91.58 | 106.54 | 124.02 |
| B sys | 2 | 98.34 | 85.22 | 126.26 | 120.19 |
| B sys | 3 | 108.87 | 92.56 | 138.26 | 129.94 |
| B sys | 4 | 109.28 | 75.39 | 136.00 | 116.82 |
| B conv | 1 | 97.08 | 147.91 | 152.39 | 140.29 |
| B conv | 2 | 118.72 | 139.82 | 140.35 | 155.47 |
| B conv | 3 | 124.56 | 145.73 | 141.32 | 147.28 |
| B conv | 4 | 118.67 | 149.90 | 149.72 | 157.41 |

Removing the FIFO rows region (0ebe83f) let A be placed again, and B's seed 1 gained 17.5 MHz on sys while seeds 2 and 4 lost 6 and 19 MHz against 9722e21.
