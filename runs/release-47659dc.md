# Release run, commit 47659dc

`flow/release.sh` cloned commit 47659dc into a fresh folder and ran every release check there, starting 2026-12-21 02:32 UTC. The run took 40 min 53 s. Tools: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0), "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1), Verilator 5.046 2026-02-28 rev conda-forge build 0, Icarus Verilog version 13.0 (stable) (v13_0).

The release is not met. Failed: fourstate, closure-A, bitstream-A, closure-B, bitstream-B.

## Release checks

| Check | Result | Figure |
|---|---|---|
| no allow-fail or allow-unconstrained option | pass | nothing found |
| every port has its pin and standard | pass | pinplan: 124 ports checked, ./constr/pins.lpf and ./doc/pins.rst are current |
| floorplan budget | pass | floorplan budget: fits (synthesized netlists A, B) |
| test suites | pass | 75243 passed, 0 failed |
| Murphi models | pass | plant commit-answer-mask: caught |
| synthesis of variant A | pass | LUT sites 25365 of 83640, flip-flops 34751 of 83640, EBRs 82 of 208, multipliers 32 of 156 |
| synthesis of variant B | pass | LUT sites 17318 of 83640, flip-flops 23099 of 83640, EBRs 72 of 208, multipliers 20 of 156 |
| shell cells of A and B in the same regions (seed 1) | pass | placement check: passes (2 placements) |
| variant A: clocks, hold, crossings and regions on seed 1 and one other | fail | seed 1 does not close, other seeds closing: none |
| variant A: bitstream | fail | no bitstream from seed 1 |
| variant B: clocks, hold, crossings and regions on seed 1 and one other | fail | seed 1 does not close, other seeds closing: none |
| variant B: bitstream | fail | no bitstream from seed 1 |
| every top-level case on both variants | pass | 34 passed, 0 failed |
| four-state run (Icarus) | fail | 0 passed, 2 failed |
| line coverage of rtl/ | pass | 1 passed, 0 failed |
| gate-level smoke test | pass | 1 passed, 0 failed |
| full-length rates | pass | 2 passed, 0 failed |

## Place and route by seed

A seed closes when its clocks, hold, crossings and regions pass. Seeds 2 to 4 count together: one of them must close. nextpnr stops with an error when a clock misses its constraint, so the bitstream is only written for a run that meets every clock.

| Run | Routed | Clocks | Hold | Crossings | Regions | Bitstream | Time |
|---|---|---|---|---|---|---|---|
| A seed 1 | yes | fail | pass | pass | pass | fail | 19 min 03 s |
| A seed 2 | yes | fail | pass | pass | pass | fail | 30 min 21 s |
| A seed 3 | yes | fail | pass | pass | pass | fail | 37 min 42 s |
| A seed 4 | yes | fail | pass | pass | pass | fail | 23 min 15 s |
| B seed 1 | yes | fail | pass | pass | pass | fail | 12 min 15 s |
| B seed 2 | yes | fail | pass | pass | pass | fail | 13 min 27 s |
| B seed 3 | yes | fail | pass | pass | pass | fail | 12 min 39 s |
| B seed 4 | yes | fail | pass | pass | pass | fail | 15 min 04 s |

## Clocks

Variant A, achieved MHz against the constraint:

| Clock | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| conv_clock | 122.94 | 119.19 | 113.53 | 82.57 | 117.41 |
| ctl_clock | 50.00 | 72.83 | 83.51 | 85.40 | 58.98 |
| dac_clock_domain | 122.94 | 217.68 | 204.04 | 195.73 | 223.96 |
| rgmii0_rxc$TRELLIS_IO_IN | 125.00 | 185.05 | 184.03 | 157.95 | 173.64 |
| rgmii1_rxc$TRELLIS_IO_IN | 125.00 | 164.39 | 179.86 | 173.85 | 187.20 |
| sys_clock | 125.00 | 94.75 | 98.34 | 93.85 | 101.74 |

Utilization of variant A: TRELLIS_COMB 27,851 of 83,640, TRELLIS_FF 34,715 of 83,640, DP16KD 82 of 208, MULT18X18D 32 of 156.

Variant B, achieved MHz against the constraint:

| Clock | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| conv_clock | 122.94 | 112.12 | 113.03 | 117.58 | 107.32 |
| ctl_clock | 50.00 | 79.06 | 69.10 | 73.19 | 81.00 |
| dac_clock_domain | 122.94 | 231.05 | 220.60 | 242.60 | 212.40 |
| rgmii0_rxc$TRELLIS_IO_IN | 125.00 | 139.43 | 169.03 | 160.26 | 167.87 |
| rgmii1_rxc$TRELLIS_IO_IN | 125.00 | 171.29 | 164.10 | 154.58 | 178.13 |
| sys_clock | 125.00 | 102.74 | 96.00 | 98.49 | 93.32 |

Utilization of variant B: TRELLIS_COMB 19,020 of 83,640, TRELLIS_FF 23,063 of 83,640, DP16KD 72 of 208, MULT18X18D 20 of 156.

## Simulation

Line coverage of `rtl/` is 96.4% against 90%. The least covered files are `rtl/mac/mdio_master.sv` 42%, `rtl/mac/mac_receive.sv` 82%, `rtl/mac/mac_transmit.sv` 85%, `rtl/control/control_registers.sv` 91%, `rtl/dsp/halfband_mac.sv` 92%.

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
| tests | 10 min 45 s |
| model | 13 min 04 s |
| synth-A | 2 min 18 s |
| synth-B | 1 min 45 s |
| fourstate | 0 min 01 s |
| coverage | 15 min 06 s |
| gate | 9 min 42 s |
| rates | 11 min 09 s |

The logs are in `build/release/` of the clone, under `/var/cache/quesnel-ru/release/`.

## Notes on this run

This is the first release run with the floorplan regions in the flow. All eight seeds routed to the end, in 12 to 38 minutes with eight runs at once, where the release at 314ce6a had five of eight stopped at the limit with router2 circling. Every routed seed passes hold, all 49 crossings and the region check, and the shell cells of A and B seed 1 lie in the same regions. No seed meets conv or sys, so no bitstream was written. The pictures of A and B seed 1, drawn afterwards from `placement.csv` with `flow/placement_picture.py` because `flow/pnr.sh` then stopped before drawing, are `runs/placement-a.png` and `runs/placement-b.png`.

| Variant A, best seed | 314ce6a release | 47659dc release |
|---|---|---|
| routed seeds | 2 of 4 | 4 of 4 |
| conv | 107.86 MHz (unconstrained) | 119.19 MHz (floorplan) |
| sys | 103.75 MHz (unconstrained) | 101.74 MHz (floorplan) |

The worst paths of the seeds that came nearest:

```
A seed 1 conv: 8.39 ns, 13 steps, chain[2].prefetch.read_data -> chain[2].tx.gate.marker_found
A seed 1 sys: 10.55 ns, 13 steps, downlink.reader.pending_play -> downlink.reader.prefetch_write
A seed 4 sys: 9.83 ns, 15 steps, (reader space compare) -> memory.read_ready
B seed 1 conv: 8.92 ns, 13 steps, (top-level strobe copy) -> timer.zero_slots
B seed 3 conv: 8.50 ns, 3 steps, uplink.buffer.complete_crossing.destination_peer.reset_in -> uplink.buffer.write_port[1].valid
B seed 1 sys: 9.73 ns, 17 steps, downlink.reader.read_parity_error -> downlink.reader.pending_play
```

conv is now limited by the TX gate's compare on the FIFO head word, the timer's counters and the uplink conv reset net, which reaches the write chains in both EBR rows. sys is limited by the TX reader, whose space, issue and write decisions and the SRAM controller's read handshake form one cycle. A seed 3 placed badly (conv 82.57 MHz).

The four-state check failed because Icarus 13 refuses a conditional operator assigned to an enum in the new SRAM controller (`This assignment requires an explicit cast`). Commit befa9b6 rewrote those three lines as if statements; the four-state run then passed 88 of 88 on both variants outside the release, and the SRAM bench 70,353 of 70,353.
