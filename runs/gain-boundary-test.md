# Gain stage next to irregular TX boundaries: checker and cases

The TX chain testbenches and the top-level testbench now run a gain checker (`tb/common/gain_checker.sv`) on every TX chain. It takes each gate sample of the chain (`gate_valid`, `gate_first`, `gate_i`, `gate_q` of `tx_chain`), computes sat16(x + ((x g + 2^14) >>> 15)) on I and Q with the gain captured at the slot's boundary and loaded at its flagged sample, and requires `gained_valid` with that value and flag exactly `gain_control.DELAY` cycles later, read from the instance. An output without its gate sample fails too. A failure fails the unit case or counts as a testbench error of the top-level case.

Two top-level cases reach the spacings of the fault. `gain_start` starts three timelines on 1PPS with nonzero gains, data in the second slot and the loop on some antennas, at advances 100 to 511 (B: 152, 353, 241, 445, 296 and 401), with receive delay 427 on antenna 1. `gain_advance_step` raises TX_ADVANCE of antenna 0 between played slots by a part of an IQ sample (A 364 to 487, B 4 to 498) and lowers it again four slots later. The checker script (`tb/top/check_top.py`) models each IQ-rate grid on its own and leaves out only the DAC samples n with n − reach < P and n + reach > L (L the last gate sample before the step, P the flagged sample after it, reach 49 in A and 27 in B). It used to leave out two IQ samples before the step and one after as well, which hid the DAC error of the sample after the step. It also requires every word of a looped first uplink slot to be zero.

## Runs on the present RTL

All runs use the RTL of 9256de5 with the testbench of this branch, `SLOT_CYCLES` = 3,072, three simulations at a time at a load average of 10 to 12. The cycle in the checker's lines counts conv cycles from the start of the simulation.

| Case | Variant | Result | First wrong gain stage output | Other failures | Wall time |
|---|---|---|---|---|---|
| `gain_start` | A | fails, 4 gain errors | TX 1, timeline at advance 445 and delay 427, LOOPBACK 1111: sample 135 of the first slot (gate cycle 84060), x = 0 0, g = −8192, expected 0 0 in cycle 84078, got 7782 7782 | looped first uplink slots not zero: slot 10000 word 135 of antenna 1 0x1e661e66, word 178 of antenna 0 0xb9d0b9d0 (advance 100), slot 12000 word 168 of antenna 2 0xfb5efb5f (advance 180) | 165 s |
| `gain_start` | B | fails, 6 gain errors | TX 1 at advance 353: sample 1 of the second slot (gate cycle 35112), x = 10523 9123, g = −8192, expected 7892 6842 in cycle 35122, got −6075 −1986 | looped uplink word 1 of slot 8001 antenna 1: expected 0x1aba1ed4, got 0xf83ee845; also slot 10001 antennas 0 and 1 and slot 12001 antenna 0; DAC samples 27 and 29 of slot 8001 (antenna 0, advance 152: −10284 for −10293) and of slot 12001 (antenna 1, advance 401) | 154 s |
| `gain_advance_step` | A | fails, 2 gain errors | raise: sample 176, the last of the cut slot (gate cycle 39378), x = 1755 −11562, g = 0, expected 1755 −11562 in cycle 39396, got 1755 1754. Lower: zero sample 207 of the lengthened slot, g = −16384, expected 0 0, got −14610 −14610 | 5 DAC samples of antenna 0 from 59 to 55 samples before the flag of the zeroed slot (first 1,663 expected, −2,062 got) | 82 s |
| `gain_advance_step` | B | fails, 1 gain error | lower: sample 1 after the step (gate cycle 52658), x = −11973 −2755, g = 16384, expected −17959 −4132 in cycle 52668, got −14610 7322 | DAC samples 31 and 29 before the flag of the zeroed slot (−1,454 for −1,512), and 27 after the lowered step | 70 s |

Gain errors in `gain_start` come at every advance of B. In A they come only where the start boundary and the next are 10 or 12 cycles off the 16-cycle grid (advances 100, 180 and 445); at 152, 241, 250, 296, 353, 377 and 401 the last zero sample of the first slot leaves as zero, and 511 makes no step.

```
GAIN TX 1: gate sample 1 of its slot in cycle 35112 (x 10523 9123, g -8192): expected 7892 6842 first 0 in cycle 35122, got -6075 -1986 first 0
ERROR looped uplink slot 8001 antenna 1: 1 of 384 words differ from what the loop returns, first at word 1: expected 1aba1ed4, got f83ee845
ERROR looped first uplink slot 10000 antenna 1: 1 of 192 words not zero, first at word 135: 1e661e66
```

## An ideal gain stage in the same cases

To see which failures belong to the gain stage, both cases were run once more with a behavioural gain stage outside the tree (the specified arithmetic through a delay line of `DELAY` cycles, no borrowed products), built into `build/probe_gain`. Nothing of it was kept.

| Case | Variant | Present RTL | Ideal gain stage |
|---|---|---|---|
| `gain_start` | A | testbench and checker fail | both pass (145 s) |
| `gain_start` | B | testbench and checker fail | both pass (134 s) |
| `gain_advance_step` | A | both fail | testbench passes, checker fails: the same 5 DAC samples |
| `gain_advance_step` | B | both fail | testbench passes, checker fails: DAC samples 31 and 29 before the flag |

At the raised advance the DAC samples 55 to 59 (A) and 29 and 31 (B) before the flag of the next slot differ even with an exact gain stage, and in B the checker finds every gain output right at that step in the RTL too. Their windows end before the last gate sample of the cut slot, which the flagged sample follows by 2 (B) or 5 (A) converter samples, less than a period of the first interpolator. That stage then restarts its job, and the DSP chapter (Irregular boundaries) lets the older job's odd output be lost. This cause is inferred from the chapter and the positions, not traced in the RTL. The gain stage mend will not clear this part of `gain_advance_step`, and the chapter's Irregular boundaries and Strobes and boundaries sections disagree on whether these outputs are specified.

## Existing cases with the checker

The gain checker is silent on the unit transmit testbenches (10 of 10 and 2 of 2 cases on each variant, 1,265 to 3,684 outputs checked per instance and case) and on 47 of the 48 runs of the 24 older cases of `run-release`: the CI set (11 of A, 12 of B, 15 min 44 s together with the four new runs), the 23 other runs (31 min 53 s, `config_write_boundary` 1,422 s in A and 925 s in B, `pps_jitter` 525 and 502 s, `default_slot_window` 371 and 353 s) and `tx_advance` on B. `stop_restart`, which CI runs on A only, fails on B at gain 0 and advance 0, where the start boundary is 10 cycles early:

```
GAIN TX 0: gate sample 1 of its slot in cycle 39104 (x 1114 -2386, g 0): expected 1114 -2386 first 0 in cycle 39114, got -11693 -1764 first 0
ERROR DAC 0: 2 of 13824 samples differ, first in slot 14001 at sample 27 of the slot (DAC sample 19321): expected 5351, got 5362
```

This is the same fault: the sample after the second TX boundary of the restarted timeline keeps another sample's value, and at gain 0 the output is then not that of release 1.0. It ran in 70 s.

With `+gain_checker_bent` the checker expects one LSB more: every case of `tx_chain_tb` (A) and `tx_loop_tb` (A) fails, and `normal` on B fails with 16,672 outputs checked and every one wrong.

| Runs of `run-release` | A | B |
|---|---|---|
| older cases passing | 24 of 24 | 23 of 24 (`stop_restart` fails) |
| `gain_start` | fails | fails |
| `gain_advance_step` | fails | fails |

Not run: full-length slots, the timed delay cells, the gate-level and four-state runs (the checker and both new cases are compiled out of the netlist build, which was not built) and `tb/unit/loop_smoke.sh`. The unit receive testbench passed 6 of 6 on each variant with the changed makefile.
