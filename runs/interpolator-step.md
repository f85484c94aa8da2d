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

In `halfband_interpolator` an input that comes while the previous job still issues products starts no job, so the older job ends and its odd output leaves on time. Where no input comes within the even delay in steady operation (transmit stage 1 of A, stage 0 of B) an input within that delay starts no job either, so the history never moves more often than in steady operation before an even output leaves. After the first stage such an input is dropped. In the first stage it can be the flagged sample, so it replaces the newest history entry, and A's first stage keeps the running job's newest Q sample in a register of its own (18 flip-flops), because its shared multiplier reads that tap 5 cycles after the start. Only an input that starts a job gets an even output, and such inputs are more than half a period apart, so no even output leaves ahead of or with an odd one. In the last stage the history can have moved once less, and the even output is then read one entry shallower. One shift register of taken inputs (`taken_line`) gives the start, the even output and both decisions. `halfband_mac` is unchanged, nothing stalls and every latency is the same. A tag-level cycle model of the cascade (not kept) was used to choose these rules: dropping any one of them, or keeping the restart, left outputs wrong at some spacing.

A first version also read the even output one entry deeper in transmit stage 1 of A and stage 0 of B. It passed every bench but took A's checked LUT growth to 1,535, and counters in place of its shift registers raised it to 1,783 and the A DSP region to 2,996 tiles, so the deeper read was replaced by the wider window above.

`tb/unit/interpolator_step_tb.sv` (`make -f tb/unit/Makefile.dsp step`) now checks the cascade at every spacing from 4 to P + 2 cycles against two cascades that each get one grid, and fails on the previous interpolators (A 104 of 17,120 outputs, B 24 of 4,208).

## Results

| Run | before (30e3fa4) | after |
|---|---|---|
| `gain_advance_step` A | FAIL, testbench PASS, checker FAIL: `ERROR DAC 0: 5 of 23040 samples differ, first in slot 16005 at sample 1354 of the slot (DAC sample 19416): expected 1663, got -2062` | |
| `gain_advance_step` B | FAIL, testbench PASS, checker FAIL | |
| `interpolator_step` A / B | FAIL, 104 / 24 outputs differ | PASS, 17,120 / 4,208 outputs |
| `gain_boundary` A / B | PASS | PASS, last grant 8 / 4 cycles after the sample as before |
