# Release run, commit 56123e8

`flow/release.sh` cloned commit 56123e8 into a fresh folder and ran every release check there, starting 2026-12-20 22:43 UTC. The run took 92 min 45 s. Tools: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0), "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1), Verilator 5.046 2026-02-28 rev conda-forge build 0, Icarus Verilog version 13.0 (stable) (v13_0).

The release is not met. Failed: floorplan, closure-A, bitstream-A, closure-B, bitstream-B.

## Release checks

| Check | Result | Figure |
|---|---|---|
| no allow-fail or allow-unconstrained option | pass | nothing found |
| every port has its pin and standard | pass | pinplan: 124 ports checked, ./constr/pins.lpf and ./doc/pins.rst are current |
| floorplan budget | fail | floorplan budget: SHORT (marked !) |
| test suites | pass | 91740 passed, 0 failed |
| Murphi models | pass | plant flush-decision: caught |
| synthesis of variant A | pass | LUT sites 24227 of 83640, flip-flops 30327 of 83640, EBRs 82 of 208, multipliers 32 of 156 |
| synthesis of variant B | pass | LUT sites 16206 of 83640, flip-flops 18817 of 83640, EBRs 72 of 208, multipliers 20 of 156 |
| variant A: clocks, hold and crossings on seed 1 and one other | fail | seed 1 does not close, other seeds closing: none |
| variant A: bitstream | fail | no bitstream from seed 1 |
| variant B: clocks, hold and crossings on seed 1 and one other | fail | seed 1 does not close, other seeds closing: none |
| variant B: bitstream | fail | no bitstream from seed 1 |
| four-state run (Icarus) | pass | 88 passed, 0 failed |
| line coverage of rtl/ | pass | 1 passed, 0 failed |
| gate-level smoke test | pass | 1 passed, 0 failed |
| full-length rates | pass | 2 passed, 0 failed |

## Place and route by seed

A seed closes when its clocks, hold and crossings pass. Seeds 2 to 4 count together: one of them must close. nextpnr stops with an error when a clock misses its constraint, so the bitstream is only written for a run that meets every clock.

| Run | Routed | Clocks | Hold | Crossings | Bitstream | Time |
|---|---|---|---|---|---|---|
| A seed 1 | timed out | fail | fail | fail | fail | 45 min 00 s |
| A seed 2 | timed out | fail | fail | fail | fail | 45 min 00 s |
| A seed 3 | yes | fail | pass | pass | fail | 35 min 39 s |
| A seed 4 | yes | fail | pass | pass | fail | 29 min 13 s |
| B seed 1 | timed out | fail | fail | fail | fail | 45 min 00 s |
| B seed 2 | yes | fail | pass | pass | fail | 12 min 42 s |
| B seed 3 | timed out | fail | fail | fail | fail | 45 min 00 s |
| B seed 4 | timed out | fail | fail | fail | fail | 45 min 00 s |

## Clocks

Variant A, achieved MHz against the constraint:

| Clock | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| conv_clock | 122.94 | 100.87 (placed) | 97.12 (placed) | 95.61 | 107.86 |
| ctl_clock | 50.00 | 112.80 (placed) | 111.32 (placed) | 97.10 | 78.20 |
| dac_clock_domain | 122.94 | 204.67 (placed) | 189.57 (placed) | 208.55 | 195.01 |
| rgmii0_rxc$TRELLIS_IO_IN | 125.00 | 169.81 (placed) | 144.30 (placed) | 145.96 | 198.33 |
| rgmii1_rxc$TRELLIS_IO_IN | 125.00 | 166.67 (placed) | 138.12 (placed) | 168.63 | 200.92 |
| sys_clock | 125.00 | 101.51 (placed) | 87.19 (placed) | 103.75 | 97.61 |

A figure marked (placed) is nextpnr's estimate after placement, from a run that did not finish routing.

Utilization of variant A: TRELLIS_COMB 26,517 of 83,640, TRELLIS_FF 30,291 of 83,640, DP16KD 82 of 208, MULT18X18D 32 of 156.

Variant B, achieved MHz against the constraint:

| Clock | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| conv_clock | 122.94 | 106.12 (placed) | 113.65 | 100.98 (placed) | 107.72 (placed) |
| ctl_clock | 50.00 | 105.56 (placed) | 82.27 | 117.05 (placed) | 118.69 (placed) |
| dac_clock_domain | 122.94 | 224.06 (placed) | 240.96 | 227.22 (placed) | 244.44 (placed) |
| rgmii0_rxc$TRELLIS_IO_IN | 125.00 | 202.18 (placed) | 186.46 | 179.44 (placed) | 197.24 (placed) |
| rgmii1_rxc$TRELLIS_IO_IN | 125.00 | 197.01 (placed) | 183.79 | 202.18 (placed) | 175.56 (placed) |
| sys_clock | 125.00 | 109.35 (placed) | 111.23 | 99.63 (placed) | 106.19 (placed) |

A figure marked (placed) is nextpnr's estimate after placement, from a run that did not finish routing.

Utilization of variant B: TRELLIS_COMB 17,708 of 83,640, TRELLIS_FF 18,781 of 83,640, DP16KD 72 of 208, MULT18X18D 20 of 156.

## Simulation

Line coverage of `rtl/` is 96.1% against 90%. The least covered files are `rtl/mac/mdio_master.sv` 42%, `rtl/mac/mac_receive.sv` 82%, `rtl/sram/sram_write_buffer.sv` 83%, `rtl/mac/mac_transmit.sv` 85%, `rtl/control/control_registers.sv` 90%.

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
| tests | 20 min 15 s |
| model | 7 min 25 s |
| synth-A | 2 min 43 s |
| synth-B | 2 min 00 s |
| fourstate | 4 min 05 s |
| coverage | 37 min 19 s |
| gate | 29 min 21 s |
| rates | 12 min 22 s |

The logs are in `build/release/` of the clone, under `/var/cache/quesnel-ru/release/`.

## Notes on this run

The run was started with `RELEASE_PNR_JOBS=4 RELEASE_SIM_JOBS=2 RELEASE_THREADS=2 RELEASE_PNR_LIMIT=2700`, on a machine that other runs kept loaded, so the place and route times are longer than the tools need alone. Every simulation check of the release now runs from the clone and passes: the four-state run, line coverage (96.1%), the gate-level smoke test and the full-length rates of both variants. The floorplan budget failed because this commit's check still judged the unit estimates. Five of eight place and route runs were stopped at the limit with router2 still circling. `runs/router-congestion.md` locates the cause (the slot buffer's EBR rows and the control block at the die centre), and the slot buffer and the floorplan were changed after this run. No figure of this run comes from a design that places with the floorplan regions.
