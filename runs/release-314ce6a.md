# Release run, commit 314ce6a

`flow/release.sh` cloned commit 314ce6a into a fresh folder and ran every release check there, starting 2026-12-20 18:34 UTC. The run took 193 min 22 s. Tools: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0), "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1), Verilator 5.046 2026-02-28 rev conda-forge build 0, Icarus Verilog version 13.0 (stable) (v13_0).

The release is not met. Failed: floorplan, fourstate, coverage, gate, rates, closure-A, bitstream-A, closure-B, bitstream-B.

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
| four-state run (Icarus) | fail | bash: tb/fourstate/run.sh: No such file or directory |
| line coverage of rtl/ | fail | /root/.pyenv/versions/3.11.7/bin/python3: can't open file 'flow/coverage.py': [Errno 2] No such file or direct |
| gate-level smoke test | fail | /root/.pyenv/versions/3.11.7/bin/python3: can't open file 'tb/gate/run.py': [Errno 2] No such file or director |
| full-length rates | fail | /root/.pyenv/versions/3.11.7/bin/python3: can't open file 'tb/rates/run.py': [Errno 2] No such file or directo |

## Place and route by seed

A seed closes when its clocks, hold and crossings pass. Seeds 2 to 4 count together: one of them must close. nextpnr stops with an error when a clock misses its constraint, so the bitstream is only written for a run that meets every clock.

| Run | Routed | Clocks | Hold | Crossings | Bitstream | Time |
|---|---|---|---|---|---|---|
| A seed 1 | timed out | fail | fail | fail | fail | 60 min 00 s |
| A seed 2 | timed out | fail | fail | fail | fail | 60 min 00 s |
| A seed 3 | yes | fail | pass | pass | fail | 11 min 35 s |
| A seed 4 | yes | fail | pass | pass | fail | 10 min 01 s |
| B seed 1 | timed out | fail | fail | fail | fail | 60 min 00 s |
| B seed 2 | yes | fail | pass | pass | fail | 6 min 47 s |
| B seed 3 | timed out | fail | fail | fail | fail | 60 min 00 s |
| B seed 4 | timed out | fail | fail | fail | fail | 60 min 00 s |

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

Coverage wrote no summary.

The rate run wrote no summary.

## Times

| Check | Time |
|---|---|
| tests | 10 min 20 s |
| model | 5 min 49 s |
| synth-A | 2 min 42 s |
| synth-B | 2 min 08 s |
| fourstate | 0 min 00 s |
| coverage | 0 min 01 s |
| gate | 0 min 00 s |
| rates | 0 min 00 s |

The logs are in `build/release/` of the clone, under `/var/cache/quesnel-ru/release/`.

## Notes on this run

An earlier attempt at commit 4795859 was stopped after router2 had circled for 30 minutes on A seed 1 (2,800 wires overused at iteration 37), and the script now ends a run after `RELEASE_PNR_LIMIT` seconds, 3,600 in this run. The next attempt, at adc1492, failed every place and route run at once, because `flow/pnr.sh` had started to add `--write` and `--sdf` itself and nextpnr refuses the option twice (`option '--write' cannot be specified more than once`). `flow/release.sh` no longer passes them.

No seed closes. Three of the eight runs routed, in 7 to 12 minutes, and the other five were stopped at the limit with 1,000 to 3,900 wires still overused (`iter=139 wires=684475 overused=2436` on A seed 1). On the three routed seeds hold passes on every clock and all 49 listed crossings pass with no unlisted crossing, but conv misses setup by 8 to 22% and sys by 11 to 22%. nextpnr then ends with an error, so no bitstream is written. The worst paths of A seed 3:

```
posedge conv_clock -> posedge conv_clock: 10.46 ns, 3 steps, uplink.buffer.antenna[2].word -> uplink.buffer.write_port[2].bank[2].block.ram
posedge sys_clock -> posedge sys_clock: 9.64 ns, 21 steps, downlink.ring.decision_prepare -> downlink.port[0].receiver.end_good
```

The conv path is almost all wire from a slot buffer word register to its EBR, and the sys path runs from the ring's decision logic into the frame receiver. Both point at placement spread across the die without the floorplan regions, which the floorplan budget check also still rejects.

| Routed, variant A | conv MHz | sys MHz |
|---|---|---|
| 04480d7, seed 2 (`runs/signoff-checks.md`) | 93.38 | 89.24 |
| 314ce6a, best routed seed of this run | 107.86 (seed 4) | 103.75 (seed 3) |
| target | 122.94 | 125.00 |

The four checks written for this release (`tb/fourstate/`, `flow/coverage.py`, `tb/gate/`, `tb/rates/`) are not in commit 314ce6a, so their rows fail on missing files. They were run outside the clone on the working tree of the afternoon (untracked scripts over the commits named):

| Check | Tree | Result | Figures |
|---|---|---|---|
| four-state run | 314ce6a | pass | 88 passed, 0 failed (44 signals, A and B), about 5 minutes per variant |
| line coverage of `rtl/` | 04480d7 | pass | 96.0%, 2,005 of 2,088 lines; 18 of 24 cases passed then; lowest `mdio_master.sv` 42.1%, `mac_receive.sv` 81.8% |
| gate-level smoke test | 04480d7 | pass | `nco_switch` on the variant A netlist: synthesis 108 s, Verilator build 368 s, run 128 s at 4.6 us/s |
| full-length rates | 19715d6 | pass | A and B: 9 uplink and 7 downlink whole slots of 61,440 bytes (30,720 per port), 983.04 Mb/s per slot, 983.03 and 983.02 Mb/s between ticks; 796 s and 663 s |

Before 314ce6a the RTL did not compile under Icarus 13 (a named struct pattern, a variable bit of a struct member in a loop and an unpacked array pattern in a flip-flop process). With those lines rewritten in a scratch copy the four-state run passed as well. The one unknown it met was MAC transmit `last` during the first 30 us, while `valid` was low, read from the stream buffer memory that has no reset. It is judged only with `valid`.

On an earlier testbench, with its null-handle guard added in a scratch copy, the gate-level and RTL runs of `nco_switch` wrote identical uplink, DAC and schedule logs and the same errors, and every tick left 8 ns (one sys cycle) earlier in the netlist.

Not checked by this run: the interface timing budgets, which are derived in `doc/mac.rst` and `doc/sram.rst` and have no script, and a bitstream from a routed design that meets timing.
