# Gain stage next to an irregular TX boundary

## Cause

A gate sample could leave the gain stage with a value that was not its own whenever the sample after it came less than a period later, which happens at every TX boundary whose distance from the previous one is not a multiple of P (16 cycles in A, 8 in B): the second boundary of a timeline, a TX_ADVANCE change and a looped first slot among them.

- B took its two products from transmit stage 0's lanes. After the step, stage 0's jobs overlap, its lanes stay busy for up to 10 cycles, and the request of the sample behind the step was replaced by the next sample before any grant. The output register kept the previous term, so that sample left as a copy of the one before it.
- A made I and then Q on one serial multiplier in 16 cycles, and the next gate sample restarted it. The earlier sample left with the new sample's I product and a partial Q product.

## Spacings

The gate takes sample j in cycle 2 + Pj after its boundary, and a boundary cancels a pick in its own cycle. Boundaries and samples lie on strobe cycles, so at a boundary whose distance from the previous one is not a multiple of P the last sample before it and the first after it are 4 to P + 2 cycles apart (even), and every later gap is P again. TX boundaries of one chain are at least 1,376 conv cycles apart: consecutive slots move by at most 2 x 511 cycles of advance (2,050 cycles apart at 3,072-cycle slots), the start boundary and the second one are at least 3,072 - 18 - 1,022 = 2,032 apart, and a stop and a new start need two CONTROL writes, each a 56-bit SPI frame of 11.2 us at 5 MHz. A short gap therefore always lies between two gaps of P.

## Fix

Both variants now take the products from transmit stage 1, whose jobs are 6 cycles in 8 (A, one multiplier for both rails) or 3 in 4 (B, one per rail). A cycle model of the stage busy patterns (not kept) first showed that stage 0 cannot serve B at G = 10 (12 of 16 step pairs miss) nor A below G = 26, while stage 1 serves every step at G = 10 (B) and G = 16 or more (A) with no request outstanding when the next sample comes. In B the result still goes straight into the output register. In A the next sample's products can be ready before the earlier sample leaves, so each rail keeps two result entries chosen by sample parity, and the output register takes them at the output cycle. As flip-flops the entries took A's DSP region from 2,985 to 2,996 tiles in the floorplan budget (past its known-miss figure), so they sit in LUT RAM (10 TRELLIS_DPR16X4 a chain). G stays 18 (A) and 10 (B), so the timer, the DAC latency and the unit benches' fixed latencies are unchanged. `serial_multiplier` is no longer used and was removed, with fault F024 on it (line gone). F037 was drawn on the changed lines.

## Exhaustive runs

`tb/unit/gain_boundary_tb.sv` (`make -f tb/unit/Makefile.dsp gain`) drives `tx_chain` through boundaries 40 or 41 IQ samples apart plus a step of 0 to P - 2 cycles, for every pair of consecutive steps and both sample parities. It checks every gate sample against y = sat16(x + ((x g + 2^14) >>> 15)) at exactly DELAY cycles, and every interpolator output against a cascade that lends nothing.

| Run | A | B |
|---|---|---|
| previous RTL (9256de5) | FAIL, 382 wrong gained samples of 21,200 | FAIL, 53 wrong of 5,328 |
| fa987d5 and fa63e0d | PASS, 21,200 samples, gaps 4 to 14 cycles 64 times each, last grant 8 cycles after the sample | PASS, 5,328 samples, gaps 4 and 6 cycles 32 times each, last grant 4 cycles after the sample |
| boundaries 2 or 3 samples apart (`-GSPACING`) | PASS | PASS |
| boundaries 1 sample apart | FAIL, 30 wrong | FAIL, 8 wrong |

The last row puts two short gaps together, which the timer never does. On the previous RTL the failures were the last sample before the step in A and the second sample after it in B, as reported:

```
cycle 11741: sample 40 after a boundary, 16 cycles after the previous one: expected 7fff 8000 first 0, got 0000 0000 first 0
cycle 6573: sample 1 after a boundary, 8 cycles after the previous one: expected f111 0937 first 0, got 25ba da46 first 0
```

## Power meter

`tb/unit/power_boundary_tb.sv` (`make -f tb/unit/Makefile.dsp power`) drives `rx_chain` through two steady boundaries and then a receive delay step of 1 to P - 1 samples either way, for every step, and compares every whole record with the mean of its window's first S samples. In A no counted sample ever found a square of the previous one still requested (0 of 93 boundaries), and the Q square was granted at most 12 cycles after its sample, as in steady operation. All whole records were exact (A 31, B 15). With the pending bits planted stuck the bench fails (17,834 requests taken over, 31 whole records wrong), so the meter needed no change. B squares on its own MULT18X18D and has no request.

## Resources and timing

| Figure | before (9256de5) | after (fa63e0d) |
|---|---|---|
| checked LUT growth A (`make synth`, allowed 1,705.8) | 1,286 | 1,287 |
| checked LUT growth B (allowed 955.1) | 748 | 754 |
| TX chains A / B, LUTs | 7,812 / 3,936 | 7,813 / 3,940 |
| flip-flops A / B | 41,014 / 27,662 | 40,886 / 27,662 |
| multipliers A / B growth | 0 / 2 | 0 / 2 |
| EBRs A / B growth | 2 / 1 | 2 / 1 |
| A DSP region, tiles by control set | 2,985 of 4,833 | 2,960 of 4,833 |
| A TX stripe, tiles by control set | 318 | 311 |
| B TX stripe, tiles by control set | 309 | 312 |
| OOC TX chain A, seed 1 (`flow/ooc/dsp/run.sh tx a`) | 200.08 MHz | 197.63 MHz |
| OOC TX chain B, seed 1 | 206.91 MHz | 210.61 MHz |

Per chain (`flow/count_instances.py` and the cells of `chain[0].tx`): in A `gain_control` fell from 123 to 80 LUTs and stage 1 rose from 369 to 408, with the LUT RAM counted at 4 LUTs a cell. In B stage 0 fell from 781 to 705 and stage 1 rose from 532 to 611. B's 6 LUTs of checked growth come from a gain stage whose B logic is unchanged since fa987d5 (749 there) and from the register file (+2), which is synthesis noise. Both OOC runs pass against 164.02 MHz. A is limited by the sine table's block RAM output, as before. `check_floorplan.py` on both netlists: fits, except the known misses. A's DSP region now lies 25 tiles under its known-miss figure, which was left at 2,985.

## Tests

| Run | Result |
|---|---|
| `make lint` | 0 messages in rtl/ |
| `make -f tb/unit/Makefile.dsp` at fa63e0d | rx 6 + 6, tx 10 + 10, loop 2 + 2, gain 1 + 1, power 1 + 1 passed, 0 failed |
| `make -C tb/top run-all CASE_JOBS=3 JOBS=1` at fa63e0d | 23 passed, 0 failed (11 A, 12 B), checker self-test 46 passed, 15 min 16 s |
| `flow/check_floorplan.py` on both netlists of fa63e0d | fits, except the known misses |
| `flow/plant_faults.py run --ids F017 F019 F037`, then F038, F039 | F037 and F039 caught; F017 and F038 missed and shown equivalent; F019 equivalent as before |
| `flow/plant_faults.py run --ci --jobs 3` | 5 passed, 0 failed (F001, F010, F016, F027, F039 caught) |
| `tb/fourstate/run.sh A` and `B` (Icarus) | 45 + 45 passed, 0 failed |

## Planted faults

F017 inverts the output register's load condition in A. The entries are complete at least 8 cycles before the output cycle and stay until the sample after next, so loading them in every other cycle leaves the same value in the `output_valid` cycle, and it is equivalent on the new stage. F038, drawn for CI in its place, sets the shared lane's request at reset. Those requests fill only the entries of parity 0 before the first gate sample, which takes parity 1, so it is equivalent too. F039 (the held I sample stuck at zero) was drawn next and is caught. The CI set keeps four faults that are not equivalent, one of them in the flow.

## Not checked

Place and route of the full design was not run, so nothing here says the routed design closes. The rest of the fault table and the release checks other than those above were not run. The new benches do not look at the loop path, and the DAC outputs next to a step are checked only through the gain stage output and the unchanged interpolator outputs. The official cases for this fault in `tx_chain_tb`, `tx_loop_tb` and the top level are written elsewhere and were not part of these runs. B's LUT growth rose from 748 to 754 although its logic is that of the release apart from the lender stage, so about 5 LUTs of it are synthesis noise.
