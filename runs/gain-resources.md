# Resource growth of the per-slot gain and the received power

At 68266b0 the gain and the power grew the synthesized netlists by 2,860 LUTs in A and 1,819 in B over release 1.0 (d56af60), against a tenth of the touched units of 1,706 and 955 (Resources section of the Specification chapter). No EBR or multiplier block was added. Most of it was fabric multiplication: two `serial_multiplier` instances in each gain stage and one (A) or two (B) in each power meter, about 80 LUTs each, then the tick framers' copy of the 128 power bits and its byte mux (137 LUTs a framer in A), the new registers' read mux, the gains in the look-ahead table's LUT RAM (64) and the 32-bit saturation counters.

## Measure

The check compared the whole design's totals, so other work after d56af60 would have counted against the change. A fresh synthesis of d56af60 gave the same unit counts as the committed baseline, and comparing it with 68266b0 showed 66 LUTs of growth in the untouched downlink ring (B) and a few in the clock sequencers, all of it from abc's restructuring. `flow/check_synth.py` now checks the touched units plus the instances that the change adds or alters beside them (frame receivers, power records, tick power latch and fill, power and conv status snapshots), each against its own d56af60 count, and prints the whole design's growth beside it. On 68266b0 that gives 2,847 LUTs (A) and 1,755 (B).

## Steps

Each row is a synthesis of both variants with `make synth` (yosys 0.69, `-nowidelut`) on the working tree after the step, counted by `flow/count_resources.py`. The figures are the checked LUT growth. Neighbouring unit counts move by a few LUTs between runs of unchanged logic, so a saving under about 10 LUTs is within that noise.

| Step | Commit | A | B |
|---|---|---|---|
| start | 68266b0 | 2,847 | 1,755 |
| TX_SATURATIONS 16 bits; B meter squares on a MULT18X18D per chain | e90e911, 64890c1 | 2,746 | 1,361 |
| gain as x (g + 2^15), no sum after the product; look-ahead gains in block RAM | 960e1be, 9ee2e0e | 2,573 | 1,246 |
| tick powers in a 16 x 8 LUT RAM per framer, filled after the event | 1666f25 | 2,504 | 1,162 |
| B gain on the idle cycles of transmit stage 0's two multipliers | 960e1be | 2,504 | 993 |
| idle lane multiplies by aux_b; gain bytes shifted in; RX delay compare | 960e1be, 60fe633 | 2,476 | 969 |
| record slot compare registered once; n - 2 and n - 1 as decrements | 60fe633 | 2,427 | 928 |
| gains leave the table through a flip-flop | 040db3e | 2,427 | 928 |
| A meter squares on the idle cycles of the last receive stage's multiplier | 2a6153e | 2,271 | 930 |

The savings by unit, 68266b0 to 2a6153e:

| Unit | A before | A after | B before | B after |
|---|---|---|---|---|
| RX chains | 896 | 740 | 646 | 292 |
| TX chains | 1,052 | 880 | 518 | 270 |
| timer | 84 | 89 | 38 | 36 |
| look-ahead table | 64 | 0 | 64 | 0 |
| register file | 255 | 217 | 129 | 108 |
| tick framers | 275 | 83 | 218 | 81 |
| frame receivers | 47 | 6 | 30 | −1 |
| power records | 120 | 80 | 60 | 40 |
| tick power latch | 48 | 44 | 46 | 42 |
| tick power fill | | 126 | | 56 |
| power and conv status | 6 | 6 | 6 | 6 |
| checked | 2,847 | 2,271 | 1,755 | 930 |
| whole design | 2,860 | 2,287 | 1,819 | 997 |

The final check output:

```
variant A
                baseline       now    growth   allowed    design
  LUTs             18242     20513      2271    1705.8      2287
check_synth.py: LUTs grew by 2271, more than a tenth of the touched units (1705.8)
  EBRs                20        22         2       2.0         2
  multipliers         32        32         0       3.2         0
variant B
  LUTs             10745     11675       930     955.1       997
  EBRs                10        11         1       1.0         1
  multipliers         20        22         2       2.0         2
```

B passes with 25 LUTs to spare. A fails by 565 LUTs.

## What failed on the way

The first trial of the A meter on the stage's multiplier kept the hand-over to the divider 6 cycles after the flagged sample. The stage takes the I square in the cycle after the sample, and it reached the sum 5 cycles after it, in the old window, so four of the six RX cases of A failed on their whole records (`rx_power_stop`: expected power 1662109227, got 1657122911). With the hand-over 3 cycles after the flagged sample all 12 RX cases pass.

The first block RAM version of the look-ahead gains read the gains straight out of the DP16KD into the timer region, and `flow/check_region_crossings.py` found them as logic before the crossing (64 nets in A, 32 in B, `table_entry_read`, bottom to timer). The gains now leave through a conv flip-flop in the table (040db3e), a cycle after the rest of the entry, and the check is clean on both netlists with its planted crossing caught. The floorplan budget fits.

## One multiplier for both rails of A

A has 16 conv cycles between gate samples, so at 5252c86 each gain stage of A makes I and then Q on one `serial_multiplier` (8 + 8 steps) instead of one multiplier per rail. The multiplier takes F at the sample and keeps it for both products, and the Q digits wait in the upper half of a 32-bit digit register. The I product goes, limited, into `output_i` 9 cycles after the sample, and the Q product into `output_q` 17 cycles after it, so the gain stage delay G of A rose from 10 to 18 cycles. The timer sends the TX boundaries of A 18 cycles early (`gain_delay` in `qru_pkg`), so the DAC latency after the nominal boundary stays 152 cycles. B keeps G = 10.

A gate sample that comes less than 16 cycles after the previous one restarts the multiplier, and the earlier sample leaves with an unspecified value. Gate samples come 16 cycles apart except at a boundary that moves the IQ-rate phase, where the DSP chapter leaves the outputs unspecified. A throwaway testbench of `gain_stage` alone (not committed) drove 200,000 samples at random even spacings of 2 to 20 cycles, a quarter of them irregular, with gains loaded at a boundary 3 cycles before every seventh sample, as the gate gives them. Every sample followed by the next one 16 or more cycles later was exact (165,191 samples, 0 errors), and with the exactness threshold lowered to 8 cycles it reported 18,895 mismatches.

| Synthesis | Commit | A | B |
|---|---|---|---|
| before, fresh synthesis | 6424c34 | 2,275 | 930 (at 2a6153e) |
| one multiplier for both rails of A | 5252c86 | 1,969 | 936 |

| Unit of A | before | after |
|---|---|---|
| TX chains | 884 | 564 |
| timer | 89 | 103 |
| checked | 2,275 | 1,969 |
| whole design | 3,218 | 2,912 |

The TX chains of A saved 320 LUTs, 80 a chain, and the timer grew by 14 with only its constant changed, which is synthesis noise. Out of context, `gain_stage` of A fell from 195 to 121 LUTs (10 CCU2C and 101 LUT4 against 20 and 155), of which the multiplier is 102. The multiplier that went was about 80 LUTs and one of the two limits about 18, and the 32-bit digit register and the 4-bit step count cost about 18 more than the 16-bit ones. B's logic is unchanged and its 6 LUTs more are noise in units that the change does not reach (frame receivers 9 against −1). A still fails its check by 263 LUTs:

```
variant A
                baseline       now    growth   allowed    design
  LUTs             18242     20211      1969    1705.8      2912
check_synth.py: LUTs grew by 1969, more than a tenth of the touched units (1705.8)
variant B
  LUTs             10745     11681       936     955.1      1474
```

The whole-design column includes work merged after 2a6153e that touches none of the checked units.

Tests of 5252c86 and 8c7019f in the working tree: lint is clean in both variants, the DSP unit benches pass (32, the TX bench of A at 170 cycles), the four-state run passes (90), and the planted faults on the changed lines give F017 and F024 caught and F019 missed as before, still equivalent. The top-level checker's self-test first failed in A, because it wrote the TX boundaries 5 samples before the nominal ones instead of taking G per variant, and passes after 8c7019f. The CI set of top-level cases passes in both variants (`flow/run_tests.py top-level`, 55 passed, 0 failed, among them `gain_slots` of A and B and `tx_advance` of A). The region crossing check is clean on both netlists with its planted crossings caught. The floorplan budget check reports the left region of A short (2,279 LUTs against 1,872) on these netlists and on a fresh synthesis of 6424c34 alike, so that shortfall does not come from this change. Place and route of the full design was not run.

The saving had been estimated at 160 LUTs a chain, the figure of both multipliers together, but only one of them can go, so the saving is half of that. A further step would put the Booth operand select into the carry chain's LUTs (a CCU2C half computes the sum bit from 4 inputs, and the select needs 5 only while the two and one choices are separate), about 20 LUTs a chain. It was not tried.

## Steps not taken for A

| Step | Estimated saving in A | Why not taken |
|---|---|---|
| A gain on transmit stage 0's multiplier | about 110 a chain | the stage has one multiplier for both rails and only one idle cycle within 6 cycles of a gate sample |
| A gain on transmit stage 1's multiplier, with stage 0's idle cycle | about 110 a chain | in steady state stage 1 is idle 2 and 3 cycles after a sample, but after a moved boundary with gate samples 4 or 12 cycles apart the two stages together leave one idle cycle, so the flagged sample would miss its product |
| MULT18X18D per chain for the gain or the squares | 160 or 80 a chain | A may add 3 blocks and has 4 chains |
| a byte serial source for the tick powers | up to 120 of the 126 of the fill | the records arrive in parallel, so a shift path costs a 2:1 mux per bit, as much as the byte mux |

## Not checked

- The step figures come from one synthesis each. Place and route of the full design was not run for this change.
- The test suites were run with `flow/run_tests.py` in clean clones: at 040db3e the model, converter I/O, MAC, SRAM, downlink, uplink, async FIFO and region link suites, and at 2a6153e the DSP unit benches, the top-level cases, the four-state run, the pin plan, the floorplan and region crossing self-tests and the planted faults (107 passed, 4 failed). The DSP unit benches include the gain and power vectors merged at b0aae2c. Out-of-context figures of the chains and the timer are in `runs/ooc-dsp.md` and `runs/ooc-timer.md`.
- The four-state run failed at 2a6153e, because Icarus could not elaborate three constructs of the change (genvar selects after a nested generate block, an indexed struct member loop, a loop over packed rails in the gain stage). They were rewritten without a change of logic (a3b5cfd, da2cbaa), after which the four-state run passes in both variants, the DSP unit benches and the downlink bench pass, and a synthesis of a3b5cfd gives 2,275 LUTs (A) and 928 (B).
- Two top-level cases of B fail at 2a6153e exactly as they fail at b0aae2c, before any change of this reduction: `power_resets` (16 DAC samples of each antenna read 0 at the start of slot 18008 after the sys reset) and `gain_slots` (DEFAULT_GAIN 2 and 3 read 0 in B, which has no registers for unfitted antennas). Every other top-level case passes.
