# Interpolator outputs next to a TX_ADVANCE step

## Cause

`gain_advance_step` failed its DAC check on both variants after the gain stage was mended: when antenna 0's advance was raised by a part of an IQ sample (A 364 to 487, B 4 to 498), DAC samples 55 to 59 (A) and 29 and 31 (B) before the next slot's flag differed from the model. Their windows (49 converter samples either way in A, 27 in B) end before the last gate sample of the cut slot, so by Strobes and boundaries in the DSP chains chapter they are specified, and `check_top.py` expects the right value: it models each IQ-rate grid alone and leaves out exactly the outputs with n − reach < P and n + reach > L.

The losses were in the interpolators. A probe (not kept) drove the cascade alone with 40 samples on one grid and 40 on another 4 to P + 2 cycles later, and compared each stage's outputs with the model's `interpolate` on each grid, leaving out outputs whose windows span the step. Two faults showed, in every stage where the spacing allows them:

- A sample that came while the previous job still issued products restarted the MAC, so the older sample's odd output was lost, though its window lies wholly before the step.
- The even output is read from a fixed history depth `EVEN_DELAY` cycles after its input. A sample that came within that delay moved the history once more, so the even output was the next sample.

In the failing case of A (10 cycles between the last old gate sample L and the flagged one P) the first interpolator is clean, since its 10-product job ends in time. Its outputs for L leave 9 and 17 cycles after L, and the even output for P 19 cycles after L, 2 cycles after L's odd output. In transmit stage 1 that input restarts the job of L's odd output (6 products), whose own odd output is lost, and moves the history before L's odd output's even sample is read, which then reads one sample too new. Stage 2 gets the resulting irregular stream and loses more. Probe lines for that case, as (stage, grid, output index from L, cycle from P, got, model):

```
(2, 'old', -24, 16, (8913, 12477), (-15635, 30238))
(2, 'old', -23, 20, None, (-3095, 26210))
(3, 'old', -54, 21, (-31304, 1683), (-31249, -17308))
(3, 'old', -52, 25, (-25751, 20164), (-31304, 1683))
```

In B (4 cycles) the restart and the early read are in the first stage, and the last stage differs at exactly DAC samples 31 and 29 before the flag, as at the top level. With an ideal gain stage the same samples failed (`runs/gain-boundary-test.md`), which agrees.

## Fix

In `halfband_interpolator` an input that comes while the previous job still issues products starts no job, so the older job ends and its odd output leaves on time. Where no input comes within the even delay in steady operation (transmit stage 1 of A, stage 0 of B) an input within that delay starts no job either, so the history never moves more often than in steady operation before an even output leaves. After the first stage such an input is dropped. In the first stage it can be the flagged sample, so it replaces the newest history entry, and A's first stage keeps the running job's newest Q sample in a register of its own (18 flip-flops), because its shared multiplier reads that tap 5 cycles after the start. Only an input that starts a job gets an even output, and such inputs are more than half a period apart, so no even output leaves ahead of or with an odd one. In the last stage the history can have moved once less, and the even output is then read one entry shallower. One shift register of taken inputs (`taken_line`) gives the start, the even output and both decisions. `halfband_mac` keeps its logic, nothing stalls and every latency is the same. A tag-level cycle model of the cascade (not kept) was used to choose these rules: keeping the restart, or leaving out the shallower read or the rule for even outputs, left outputs wrong at some spacing.

A first version also read the even output one entry deeper in transmit stage 1 of A and stage 0 of B. It passed every bench but took A's checked LUT growth to 1,535, and counters in place of its shift registers raised it to 1,783 and the A DSP region to 2,996 tiles, so the deeper read was replaced by the wider window above.

`tb/unit/interpolator_step_tb.sv` (`make -f tb/unit/Makefile.dsp step`) now checks the cascade at every spacing from 4 to P + 2 cycles against two cascades that each get one grid, and fails on the previous interpolators (A 104 of 17,120 outputs, B 24 of 4,208).

## Results

| Run | before (30e3fa4) | after (d858e67) |
|---|---|---|
| `gain_advance_step` A | FAIL, testbench PASS, checker FAIL, 80 s | PASS, 4 x 23,040 DAC samples compared |
| `gain_advance_step` B | FAIL, testbench PASS, checker FAIL, 85 s | PASS, 2 x 23,040 DAC samples compared |
| `interpolator_step` A / B | FAIL, 104 / 24 outputs differ | PASS, 17,120 / 4,208 outputs |
| `gain_boundary` A / B | PASS | PASS, last grant 8 / 4 cycles after the sample as before |

The A failure before the fix:

```
ERROR DAC 0: 5 of 23040 samples differ, first in slot 16005 at sample 1354 of the slot (DAC sample 19416): expected 1663, got -2062
ERROR chain DAC 0: 5 of 21253 samples differ at the fixed latency of 152 cycles, first in slot 16005 at sample 1354: expected 1663, got -2062
```

The before runs were made on this branch before the first commit; their B check lines were overwritten by the after run and are not quoted.

## Test runs on d858e67

| Run | Result |
|---|---|
| `make lint` | 0 messages in rtl/ |
| `make -f tb/unit/Makefile.dsp` | rx 6 + 6, tx 10 + 10, loop 2 + 2, gain 1 + 1, power 1 + 1, step 1 + 1 passed, 0 failed |
| top level, `gain_advance_step`, `gain_start`, `tx_advance`, `gain_slots`, `stop_restart`, `normal` on A and B (two simulations at a time) | 12 passed, 0 failed, 76 to 159 s each |
| `bash tb/fourstate/run.sh A B` (Icarus) | 45 + 45 passed, 0 failed |
| `python3 flow/check_floorplan.py` on both netlists | fits, except the known misses |
| `flow/plant_faults.py run --ci --jobs 3` (on 9c9bfdb) | 5 passed, 0 failed: F001, F010 (now line 201), F016, F027, F039 caught |

`gain_start` and `stop_restart` on B, which failed with the gain stage of 9256de5 (`runs/gain-boundary-test.md`), pass as well. The unit suite ran with the comment change to `halfband_mac` that follows d858e67, which leaves the logic as it was, and the comment change in `tx_chain` (dea1a08) came after all runs but lint and `step`.

## Resources and timing

The base is a fresh `make synth` of 30e3fa4, since the figures of `runs/gain-boundary.md` are of the gain branch before its merge.

| Figure | before (30e3fa4) | after (d858e67) |
|---|---|---|
| checked LUT growth A (`make synth`, allowed 1,705.8) | 1,319 | 1,505 |
| checked LUT growth B (allowed 955.1) | 797 | 881 |
| TX chain A, LUTs / flip-flops each | 1,858 / 2,079 | 1,904 / 2,098 |
| TX chain B, LUTs / flip-flops each | 1,874 / 2,067 | 1,917 / 2,067 |
| multipliers and EBRs | unchanged | unchanged |
| A DSP region, tiles by control set (known miss 2,985) | 2,960 of 4,833 | 2,972 of 4,833 |
| A / B TX stripe, tiles by control set | 311 / 312 | 314 / 312 |
| OOC TX chain A, seed 1 (`flow/ooc/dsp/run.sh tx a`, 164.02 MHz) | 197.63 MHz (`runs/gain-boundary.md`) | 194.89 MHz |
| OOC TX chain B, seed 1 | 210.61 MHz (`runs/gain-boundary.md`) | 208.59 MHz |

Per stage in A, the first and second interpolators grew by 3 LUTs each and the last by 40, which is the shallower read on 37 bits (`synth_ecp5 -nowidelut` maps the 3-input output multiplexer to two LUT4s a bit). In B the first grew by 3 and the last by 40. A's 19 flip-flops a chain are mostly the first stage's Q copy (18). A is now limited by the first stage's pick, from `following` to `picked_near`, 5.13 ns, which this change does not touch, and B by the sine table's block RAM output, as before. `check_floorplan.py` on both netlists: fits, except the known misses. Its note that the figure of tiles-A-dsp in `tests/known_misses.txt` can be lowered to 2,972 was left for the release.

## Not checked

Place and route of the full design was not run. The remaining top-level cases of `run-release`, full-length slots, the gate-level smoke run, coverage and the planted faults outside the CI set were not run. F014 on `halfband_interpolator` still finds its line, and its equivalence note, which names the taps read, was not checked again for the shallower tap. The top-level cases were run with `tb/top/run_cases.py` directly, after `test_check_top.py` had passed earlier on this branch (46 passed). The rules were chosen on a tag-level model and proved on the benches above for single steps only; two short gaps together, which the timer never makes, were not tried.

`check_top.py` takes the gap of a step as the spacing modulo R converter samples. When the boundary falls exactly on an old-grid gate sample (a spacing 1 modulo R), that sample is cancelled, so the last old sample is R + 1 converter samples before the flag rather than 1, and the model keeps a word that was never sent. Only the output 49 (A) or 27 (B) samples before that word reaches it, through the product of the three (two) outer taps, so a mismatch would be at most a rounding step there. This was found by reading and was not run; neither case of `gain_advance_step` uses such a spacing.
