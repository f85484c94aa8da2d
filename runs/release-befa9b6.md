# Release run, commit befa9b6

`flow/release.sh` cloned commit befa9b6 into a fresh folder and ran every release check there, starting 2026-12-21 03:16 UTC. The run took 82 min 16 s. Tools: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0), "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1), Verilator 5.046 2026-02-28 rev conda-forge build 0, Icarus Verilog version 13.0 (stable) (v13_0).

The release is not met. Failed: closure-A, bitstream-A, closure-B, bitstream-B.

## Release checks

| Check | Result | Figure |
|---|---|---|
| no allow-fail or allow-unconstrained option | pass | nothing found |
| every port has its pin and standard | pass | pinplan: 124 ports checked, ./constr/pins.lpf and ./doc/pins.rst are current |
| floorplan budget | pass | floorplan budget: fits (synthesized netlists A, B) |
| test suites | pass | 75243 passed, 0 failed |
| Murphi models | pass | plant commit-answer-mask: caught |
| synthesis of variant A | pass | LUT sites 25322 of 83640, flip-flops 34751 of 83640, EBRs 82 of 208, multipliers 32 of 156 |
| synthesis of variant B | pass | LUT sites 17420 of 83640, flip-flops 23099 of 83640, EBRs 72 of 208, multipliers 20 of 156 |
| shell cells of A and B in the same regions (seed 1) | pass | placement check: passes (2 placements) |
| variant A: clocks, hold, crossings and regions on seed 1 and one other | fail | seed 1 does not close, other seeds closing: none |
| variant A: bitstream | fail | no bitstream from seed 1 |
| variant B: clocks, hold, crossings and regions on seed 1 and one other | fail | seed 1 does not close, other seeds closing: none |
| variant B: bitstream | fail | no bitstream from seed 1 |
| every top-level case on both variants | pass | 34 passed, 0 failed |
| four-state run (Icarus) | pass | 88 passed, 0 failed |
| line coverage of rtl/ | pass | 1 passed, 0 failed |
| gate-level smoke test | pass | 1 passed, 0 failed |
| full-length rates | pass | 2 passed, 0 failed |

## Place and route by seed

A seed closes when its clocks, hold, crossings and regions pass. Seeds 2 to 4 count together: one of them must close. nextpnr stops with an error when a clock misses its constraint, so the bitstream is only written for a run that meets every clock.

| Run | Routed | Clocks | Hold | Crossings | Regions | Bitstream | Time |
|---|---|---|---|---|---|---|---|
| A seed 1 | yes | fail | pass | pass | pass | fail | 34 min 21 s |
| A seed 2 | timed out | fail | fail | fail | fail | fail | 80 min 00 s |
| A seed 3 | yes | fail | pass | pass | pass | fail | 36 min 43 s |
| A seed 4 | yes | fail | pass | pass | pass | fail | 28 min 42 s |
| B seed 1 | yes | fail | pass | pass | pass | fail | 13 min 28 s |
| B seed 2 | yes | fail | pass | pass | pass | fail | 14 min 27 s |
| B seed 3 | yes | fail | pass | pass | pass | fail | 14 min 15 s |
| B seed 4 | yes | fail | pass | pass | pass | fail | 14 min 15 s |

## Clocks

Variant A, achieved MHz against the constraint:

| Clock | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| conv_clock | 122.94 | 111.94 | 109.81 (placed) | 124.63 | 124.46 |
| ctl_clock | 50.00 | 76.41 | 156.91 (placed) | 94.92 | 59.44 |
| dac_clock_domain | 122.94 | 179.89 | 223.76 (placed) | 206.57 | 216.36 |
| rgmii0_rxc$TRELLIS_IO_IN | 125.00 | 161.63 | 190.04 (placed) | 175.16 | 173.88 |
| rgmii1_rxc$TRELLIS_IO_IN | 125.00 | 154.37 | 188.04 (placed) | 170.44 | 155.33 |
| sys_clock | 125.00 | 62.56 | 81.91 (placed) | 101.86 | 98.58 |

A figure marked (placed) is nextpnr's estimate after placement, from a run that did not finish routing.

Utilization of variant A: TRELLIS_COMB 27,808 of 83,640, TRELLIS_FF 34,715 of 83,640, DP16KD 82 of 208, MULT18X18D 32 of 156.

Variant B, achieved MHz against the constraint:

| Clock | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| conv_clock | 122.94 | 97.08 | 118.72 | 124.56 | 118.67 |
| ctl_clock | 50.00 | 76.86 | 66.02 | 77.09 | 66.99 |
| dac_clock_domain | 122.94 | 206.02 | 199.76 | 212.18 | 225.53 |
| rgmii0_rxc$TRELLIS_IO_IN | 125.00 | 160.15 | 152.49 | 172.21 | 186.12 |
| rgmii1_rxc$TRELLIS_IO_IN | 125.00 | 170.42 | 186.39 | 184.03 | 172.00 |
| sys_clock | 125.00 | 105.93 | 98.34 | 108.87 | 109.28 |

Utilization of variant B: TRELLIS_COMB 19,122 of 83,640, TRELLIS_FF 23,063 of 83,640, DP16KD 72 of 208, MULT18X18D 20 of 156.

## Simulation

Line coverage of `rtl/` is 96.5% against 90%. The least covered files are `rtl/mac/mdio_master.sv` 42%, `rtl/mac/mac_receive.sv` 82%, `rtl/mac/mac_transmit.sv` 85%, `rtl/control/control_registers.sv` 91%, `rtl/dsp/halfband_mac.sv` 92%.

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
| tests | 11 min 26 s |
| model | 13 min 39 s |
| synth-A | 2 min 05 s |
| synth-B | 1 min 40 s |
| fourstate | 1 min 09 s |
| coverage | 17 min 21 s |
| gate | 10 min 41 s |
| rates | 12 min 40 s |

The logs are in `build/release/` of the clone, under `/var/cache/quesnel-ru/release/`.

## Notes on this run

The RTL differs from 47659dc only in three lines of the SRAM controller's phase decision, written as if statements so that Icarus builds them. The four-state check now passes, so every simulation check of the release passes. The run shared the machine with a CI run for its first 20 minutes. Seven of eight seeds routed; A seed 2 was stopped at the 80-minute limit with router2 circling at about 1,000 to 1,900 overused wires from iteration 28 to 61, so its figures are placement estimates. Hold, the 49 crossings and the region check pass on every routed seed.

conv meets its constraint on A seeds 3 and 4 (124.63 and 124.46 MHz) and on B seed 3 (124.56 MHz), but not on seed 1 of either variant (111.94 and 97.08 MHz). sys misses on every seed, best 101.86 MHz (A) and 109.28 MHz (B). The small netlist change moved every placement, so the spread between seeds (conv 97 to 125 MHz) is as large as the change between the two release runs.

```
A seed 3 sys:  9.82 ns, 9 steps, uplink.buffer.group[5].select_latched -> uplink.buffer.group[5].gathered
A seed 4 sys: 10.14 ns, 9 steps, uplink.buffer.group[1].bank[7].block.ram -> uplink.buffer.group[1].gathered
B seed 4 sys:  9.15 ns, 11 steps, downlink.reader.read_valid -> (reader space compare)
A seed 1 conv: 8.93 ns, 17 steps, timer.running -> chain[2].tx_boundary_local
B seed 1 conv: 10.30 ns, 3 steps, uplink.buffer.complete_crossing.destination_peer.reset_in -> uplink.buffer.write_port[1].valid
```

| Best seed | 47659dc release | befa9b6 release |
|---|---|---|
| conv, A | 119.19 MHz (seed 1) | 124.63 MHz (seed 3), met |
| conv, B | 117.58 MHz (seed 3) | 124.56 MHz (seed 3), met |
| sys, A | 101.74 MHz (seed 4) | 101.86 MHz (seed 3) |
| sys, B | 102.74 MHz (seed 1) | 109.28 MHz (seed 4) |
| four-state run | fail (Icarus build) | pass, 88 of 88 |

The next causes are the slot buffer group's 8-way AND-OR of bank words feeding its `gathered` register, the TX reader's space decision, the timer's boundary and counter logic reaching the chain copies, and the uplink conv reset net to the write chains in both EBR rows. No placement picture was drawn for this run; `runs/placement-a.png` and `runs/placement-b.png` are seed 1 of the run at 47659dc.
