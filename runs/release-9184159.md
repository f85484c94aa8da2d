# Release run, commit 9184159

`flow/release.sh` cloned commit 9184159 into a fresh folder and ran every release check there, starting 2026-12-21 06:12 UTC. The run took 95 min 04 s. Tools: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0), "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1), Verilator 5.046 2026-02-28 rev conda-forge build 0, Icarus Verilog version 13.0 (stable) (v13_0).

The release is not met. Failed: fourstate, closure-A, bitstream-A, closure-B, bitstream-B.

## Release checks

| Check | Result | Figure |
|---|---|---|
| no allow-fail or allow-unconstrained option | pass | nothing found |
| every port has its pin and standard | pass | pinplan: 124 ports checked, ./constr/pins.lpf and ./doc/pins.rst are current |
| floorplan budget | pass | floorplan budget: fits (synthesized netlists A, B) |
| every connection between regions registered at both ends | pass | region crossings: clean, A 0 groups (0 nets), B 0 groups (0 nets) |
| test suites | pass | 166137 passed, 0 failed |
| Murphi models | pass | plant commit-answer-mask: caught |
| synthesis of variant A | pass | LUT sites 25695 of 83640, flip-flops 37937 of 83640, EBRs 82 of 208, multipliers 32 of 156 |
| synthesis of variant B | pass | LUT sites 17291 of 83640, flip-flops 25657 of 83640, EBRs 72 of 208, multipliers 20 of 156 |
| shell cells of A and B in the same regions (seed 1) | pass | placement check: passes (2 placements) |
| variant A: clocks, hold, crossings and regions on seed 1 and one other | fail | seed 1 does not close, other seeds closing: none |
| variant A: bitstream | fail | no bitstream from seed 1 |
| variant B: clocks, hold, crossings and regions on seed 1 and one other | fail | seed 1 does not close, other seeds closing: none |
| variant B: bitstream | fail | no bitstream from seed 1 |
| every top-level case on both variants | pass | 34 passed, 0 failed |
| four-state run (Icarus) | fail | 0 passed, 2 failed |
| line coverage of rtl/ | pass | 1 passed, 0 failed |
| gate-level smoke test | pass | 10 passed, 0 failed |
| full-length rates | pass | 2 passed, 0 failed |

## Place and route by seed

A seed closes when its clocks, hold, crossings and regions pass. Seeds 2 to 4 count together: one of them must close. nextpnr stops with an error when a clock misses its constraint, so the bitstream is only written for a run that meets every clock.

| Run | Routed | Clocks | Paths | Hold | Crossings | Regions | Bitstream | Time |
|---|---|---|---|---|---|---|---|---|
| A seed 1 | yes | fail | pass | pass | pass | pass | fail | 65 min 03 s |
| A seed 2 | yes | fail | pass | pass | pass | pass | fail | 45 min 19 s |
| A seed 3 | yes | fail | pass | pass | pass | pass | fail | 65 min 12 s |
| A seed 4 | timed out | fail | fail | fail | fail | fail | fail | 90 min 00 s |
| B seed 1 | yes | fail | pass | pass | pass | pass | fail | 32 min 20 s |
| B seed 2 | yes | fail | pass | pass | pass | pass | fail | 62 min 09 s |
| B seed 3 | yes | fail | pass | pass | pass | pass | fail | 37 min 44 s |
| B seed 4 | yes | fail | pass | pass | pass | pass | fail | 30 min 20 s |

## Setup paths by seed

`flow/report_paths.py` times every register-to-register path of a routed run from its SDF and passes when its worst path of every clock is nextpnr's critical path within 0.1 ns (Paths above). Every endpoint below 10% of its period is in `paths.csv` of the run, grouped by unit and region in `path-groups.csv`. The three worst groups of each run:

| Run | Clock | From (region) | To (region) | Endpoints | Worst slack | Levels | Routing |
|---|---|---|---|---|---|---|---|
| A seed 1 | sys_clock | downlink.reader (bottom) | downlink.reader (bottom) | 167 | -4.30 ns | 6 | 88% |
| A seed 1 | conv_clock | chain[1].prefetch (chain1_tx) | chain[1].prefetch (chain1_tx) | 24 | -2.68 ns | 3 | 91% |
| A seed 1 | conv_clock | chain[2].prefetch (chain2_tx) | chain[2].tx (chain2_tx) | 19 | -2.66 ns | 5 | 88% |
| A seed 2 | sys_clock | downlink.reader (bottom) | downlink.reader (bottom) | 161 | -4.97 ns | 6 | 89% |
| A seed 2 | sys_clock | downlink.write_path[1] (bottom) | memory.write_ports[1] (bottom) | 9 | -4.73 ns | 7 | 87% |
| A seed 2 | sys_clock | downlink_sys_reset_copy (bottom) | downlink.port[1] (bottom) | 21 | -2.68 ns | 0 | 94% |
| A seed 3 | ctl_clock | registers.spi (control) | registers.spi (control) | 24 | -4.85 ns | 6 | 94% |
| A seed 3 | sys_clock | downlink.reader (bottom) | downlink.reader (bottom) | 150 | -3.92 ns | 6 | 88% |
| A seed 3 | sys_clock | downlink.read_link (bottom) | memory.write_ports[0] (bottom) | 8 | -2.07 ns | 7 | 84% |
| A seed 4 | no report | | | | | | |
| B seed 1 | sys_clock | downlink.ring (bottom) | downlink.reader (bottom) | 73 | -2.92 ns | 5 | 88% |
| B seed 1 | sys_clock | downlink.write_path[0] (bottom) | memory.write_ports[0] (bottom) | 25 | -2.77 ns | 7 | 85% |
| B seed 1 | sys_clock | downlink.ring (bottom) | downlink.ring (bottom) | 43 | -2.72 ns | 3 | 91% |
| B seed 2 | ctl_clock | registers.spi (control) | registers (control) | 60 | -10.08 ns | 3 | 97% |
| B seed 2 | ctl_clock | registers.spi (control) | registers.spi (control) | 32 | -9.15 ns | 5 | 96% |
| B seed 2 | sys_clock | downlink.write_path[0] (bottom) | memory.write_ports[0] (bottom) | 66 | -3.73 ns | 7 | 86% |
| B seed 3 | sys_clock | downlink.write_path[1] (bottom) | memory.write_ports[1] (bottom) | 18 | -2.80 ns | 7 | 85% |
| B seed 3 | sys_clock | downlink.ring (bottom) | downlink.reader (bottom) | 69 | -2.58 ns | 6 | 86% |
| B seed 3 | sys_clock | downlink.write_path[0] (bottom) | memory.write_ports[0] (bottom) | 24 | -2.58 ns | 8 | 83% |
| B seed 4 | sys_clock | downlink.reader (bottom) | downlink.reader (bottom) | 128 | -5.26 ns | 5 | 90% |
| B seed 4 | sys_clock | downlink.write_path[1] (bottom) | memory.write_ports[1] (bottom) | 24 | -4.88 ns | 6 | 88% |
| B seed 4 | sys_clock | downlink.write_path[0] (bottom) | memory.write_ports[0] (bottom) | 58 | -3.65 ns | 6 | 87% |

## Clocks

Variant A, achieved MHz against the constraint:

| Clock | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| conv_clock | 122.94 | 92.44 | 93.41 | 129.55 | 108.71 (placed) |
| ctl_clock | 50.00 | 54.91 | 61.80 | 40.23 | 151.17 (placed) |
| dac_clock_domain | 122.94 | 187.58 | 178.60 | 173.79 | 240.44 (placed) |
| rgmii0_rxc$TRELLIS_IO_IN | 125.00 | 168.78 | 154.42 | 173.85 | 221.34 (placed) |
| rgmii1_rxc$TRELLIS_IO_IN | 125.00 | 176.65 | 184.60 | 185.91 | 206.87 (placed) |
| sys_clock | 125.00 | 81.29 | 77.08 | 83.88 | 68.40 (placed) |

A figure marked (placed) is nextpnr's estimate after placement, from a run that did not finish routing.

Utilization of variant A: TRELLIS_COMB 28,325 of 83,640, TRELLIS_FF 37,901 of 83,640, DP16KD 82 of 208, MULT18X18D 32 of 156.

Variant B, achieved MHz against the constraint:

| Clock | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| conv_clock | 122.94 | 147.91 | 139.82 | 145.73 | 149.90 |
| ctl_clock | 50.00 | 51.81 | 33.24 | 53.59 | 62.00 |
| dac_clock_domain | 122.94 | 177.37 | 211.19 | 187.34 | 186.95 |
| rgmii0_rxc$TRELLIS_IO_IN | 125.00 | 173.88 | 189.65 | 205.85 | 173.16 |
| rgmii1_rxc$TRELLIS_IO_IN | 125.00 | 192.75 | 181.39 | 189.72 | 154.58 |
| sys_clock | 125.00 | 91.58 | 85.22 | 92.56 | 75.39 |

Utilization of variant B: TRELLIS_COMB 19,169 of 83,640, TRELLIS_FF 25,621 of 83,640, DP16KD 72 of 208, MULT18X18D 20 of 156.

## Simulation

Line coverage of `rtl/` is 96.8% against 90%. The least covered files are `rtl/mac/mdio_master.sv` 42%, `rtl/mac/mac_receive.sv` 82%, `rtl/mac/mac_transmit.sv` 86%, `rtl/control/control_registers.sv` 91%, `rtl/dsp/halfband_mac.sv` 92%.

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
| tests | 11 min 28 s |
| model | 13 min 06 s |
| synth-A | 2 min 22 s |
| synth-B | 1 min 42 s |
| fourstate | 0 min 00 s |
| coverage | 18 min 42 s |
| gate | 13 min 02 s |
| rates | 13 min 53 s |

The logs are in `build/release/` of the clone, under `/var/cache/quesnel-ru/release/`.

## Notes on this run

The release script was stopped at 07:40, while A seed 4 was still routing, so that the next commit's release could start. A seed 4 then ran to its 90-minute limit with router2 at 1,000 to 1,600 overused wires from iteration 30, and its checks and the shell placement check were filled in by hand from the same files (`flow/check_placement.py build/A/seed1 build/B/seed1` passes). The record was written with the script's own record step. The four-state row failed because its testbench still named the look-ahead table's read address before it moved into `table_port` (fixed in the next commit, 88 of 88).

This is the first run with every connection between regions registered (the region check is clean on both netlists). conv now closes on every B seed, at 139.82 to 149.90 MHz, and on A seed 3 (129.55 MHz). A seeds 1 and 2 miss conv (92.44, 93.41 MHz) inside the TX stripes: the prefetch FIFO's read data reaching the TX gate (10.8 ns, 88% routing), the FIFO's own read-enable path (10.8 ns, 91% routing) and the interpolator in a tall stripe (10.7 ns, 90% routing). sys got worse on B: every failing group lies inside the bottom band, in the TX reader (its FIFO data register enabled through the drop decision, 11.9 to 13.3 ns, 6 levels), the region links' LUT-RAM head word feeding the SRAM controller's queue lookup (9.6 to 12.9 ns, 6 to 8 levels) and the ring (10.7 ns, 91% routing). ctl missed on A seed 3 (40.23 MHz) and B seed 2 (33.24 MHz) in the register file's read mux and write decode, 94 to 97% routing. Three of the four A seeds needed 275 to 1,469 router iterations, and A seed 4 did not finish.

| Best seed | befa9b6 release | 9184159 release |
|---|---|---|
| conv, A | 124.63 MHz (seed 3) | 129.55 MHz (seed 3) |
| conv, B | 124.56 MHz (seed 3) | 149.90 MHz (seed 4), met on all four |
| sys, A | 101.86 MHz (seed 3) | 83.88 MHz (seed 3) |
| sys, B | 109.28 MHz (seed 4) | 92.56 MHz (seed 3) |
| ctl, worst seed | 59.44 MHz | 33.24 MHz (B seed 2) |
| region crossings | not checked | clean |

The fixes that followed: the region links offer their word from an output register, the reader's FIFO data register no longer waits for the drop decision, each TX chain's prefetch FIFO and gate keep to the rows around their block RAM, and the register file decodes the address into registered hits and ORs its read data over three register stages.
