# Converter drift from the conv reset, at and above the tolerated rate, and the search time-out

The converter bench gained three cases that drift from the end of the conv reset on, through training, the search and tracking, where the older drift tests start from a trained converter (Clocks chapter, ADC tracking and Search time-out). `tolerated_rate` drifts every fitted converter at 6.6 ps/us with mixed directions for 700 us of conv time. `above_rate` drifts one converter at 8 ps/us for 1.1 ms while the others stand still. `search_timeout` drifts one converter at 20 ps/us for 1.2 ms, then applies a conv reset and trains every converter again. The rate of 20 ps/us is faster than one tap per search update at every reach, because the shortest update (R = 1, 162 conv cycles, 1.318 us) gives 25 ps in 19.0 ps/us. Every valid word is compared with the sent stream, and every word of a converter that is not valid must read zero.

The cases run against the search time-out of d793380, merged for the run. The bench is a0f1d26 on top of that merge (b1996c9), run with `python3 tb/unit/io/run.py --jobs 4`, variants A and B, seeds 1 to 4. The same command at 61d8948, where only comments and an unused argument of the bench changed, gave the same failures and counts. It takes 2 min with 4 jobs and about 3 min with the default 2.

```
adc_receiver_tb A seed 2: 248 passed, 5 failed (exit 0)
FAIL A-2 tolerated_rate tolerated_rate: converter 1 raises no drift alarm
FAIL A-2 above_rate above_rate: converter 1, 130 of 18900 valid words after its alarm wrong
FAIL B-3 above_rate above_rate: converter 0, 784 of 41871 valid words before its alarm wrong
1663 passed, 21 failed
```

| Case | Runs | Valid words checked | Wrong | Drift alarms | Time-outs | Failed checks |
|---|---|---|---|---|---|---|
| tolerated_rate | A and B, seeds 1 to 4, 24 converters | 798,769 | 0 | 1 (A seed 2, converter 1) | 0 | 2 |
| tolerated_rate_margin | the same converters, while the eye ends two taps or more inside the delay range | | | | | 13 |
| above_rate | 8 drifting converters, 16 still | 1,312,154 | 2,087, all on drifting converters near a range end | 6 (drifting converters only) | 0 | 6 |
| search_timeout | 8 drifting converters, 16 still | 1,074,929 | 0 | 1 (A seed 2, drifting) | 8 (drifting converters only) | 0 |

The wander and runaway tests now also require that no followed converter sets its time-out. They and the other older tests passed on every seed.

## Search time-out

Every drifting converter set LANE_STATUS bit 2 within 1 ms of the conv reset, was not valid when it rose, kept it to the end of the case and gave no wrong word. The bit read zero in the first conv cycle after the next conv reset, and every converter then trained with status bits 7:2 clear and every sample right. No still converter raised any flag.

| Run | Converter | Bit 2 after the conv reset | Valid before it |
|---|---|---|---|
| A seed 1 | 2 | 533.4 us | never |
| A seed 2 | 2 | 675.5 us | 573 words from 133.4 us, then a drift alarm |
| A seed 3 | 1 | 533.4 us | never |
| A seed 4 | 0 | 533.4 us | never |
| B seed 1 | 0 | 536.0 us | never |
| B seed 2 | 1 | 533.4 us | never |
| B seed 3 | 0 | 533.4 us | never |
| B seed 4 | 1 | 534.6 us | never |

In A seed 2 the search ended although the eye moved faster than one tap per update, which was not traced further. The converter was valid until a confirmation failed, and bit 2 rose within 537.1 us of the hand-back that followed the alarm, as the chapter gives for a converter made valid between alarms.

## Tolerated rate

Every converter became valid, stayed valid once valid and gave only right words, and none set its time-out. Converters became valid 91.0 to 294.6 us after the conv reset, and each tracked for at least 405 us. Two results disagree with the chapter.

In A seed 2, converter 1 raised its drift alarm at 6.6 ps/us, at tap 92, with its eye reaching past tap 127. A traced copy of the run on the RTL of 7049d4d, where the same alarm came, shows that it trained at about 85 us at tap 44 with R = 37 and searched until 295 us. In that time its tap climbed 47 taps against the eye's 38, and the search ended only when the eye met the end of the range. Near the end the tracker held T while the inner probe and its confirmation failed. The chapter says that the confirmation cannot fail at a tolerated rate and that a drift past the end is handed back through the check at T.

In 13 of the 24 converters the sampling point came closer to a data edge than the budget allows, at 636 to 779 ps against 790 ps (1,017 ps less one tap, 152 ps of tracking and 50 ps of lane skew). All of them sat in the middle of the delay range. A traced copy of the case, run alone on A seeds 1 to 4 with the time-out merged, printed R and the data eye at the end of each search. R was 19 to 25 in all 16 converters, where a steady eye of 73 taps gives about 35. In the five whose data eye lay wholly inside the delay range, T lay 10 to 15 taps off the centre of the data eye (tap 69 against a centre at 54 for converter 2 of seed 2). The chapter says that corrections during the search take out the lag of the centre. They do so only while one probe fails, at one tap per update less the drift of that update, about 0.2 tap per update at this rate. The search then ends at the first failing probe after R has grown, with R cut to the narrower side, and T keeps the offset because neither probe fails again. The same search is also much longer than the chapter's 20 us for a steady eye, up to about 208 us here, although still well inside the 525 us time-out.

## Above the tolerated rate

Six of the eight drifting converters gave wrong valid words, from 45 to 784, while the data eye ended within two taps of an end of the delay range. None was wrong in the middle of the range. In four runs the misses came before the converter's first alarm, and in two after it.

| Run | Converter, rate | Valid words | Wrong before the alarm | Wrong after it | Alarm |
|---|---|---|---|---|---|
| A seed 1 | 2, +8 ps/us | 41,176 | 144 | 0 | tap 83 |
| A seed 2 | 1, -8 ps/us | 30,450 | 0 | 130 | tap 87 |
| A seed 3 | 3, +8 ps/us | 52,124 | 45 | 0 | none |
| A seed 4 | 1, -8 ps/us | 41,687 | 0 | 0 | tap 74, eye at the range end |
| B seed 1 | 1, +8 ps/us | 42,431 | 210 | 0 | tap 81 |
| B seed 2 | 0, -8 ps/us | 48,330 | 0 | 0 | none |
| B seed 3 | 0, +8 ps/us | 41,872 | 784 | 0 | tap 83 |
| B seed 4 | 1, -8 ps/us | 37,954 | 0 | 774 | tap 78 |

Once valid, the drifting converter is sent toward the middle of the range and then runs straight on, so it reaches the far end within about 350 us. There the probe beyond the end counts as failed and is not confirmed, T stays, and the converter stays valid while the eye passes it, until the check at T fails. The rate is not the cause. A copy of the bench with the rate of this case set to 5 ps/us gave 1,460 (A seed 1) and 1,225 (A seed 2) wrong valid words at the range end, with no alarm. The chapter says a drift past the end is handed back for training, but it does not say that words are lost on the way, and the interface allows no wrong word while the converter is valid. The still converters kept every word and raised no flag, and every drifting converter that raised an alarm dropped valid within two strobes and held the alarm.

## Failing once on a bad input

| Check | Bad input | Result |
|---|---|---|
| search_timeout | the RTL of 7049d4d, without bit 2 (bench a87e695) | 3 checks failed on each of the 8 runs (bit 2 not seen within 1 ms, not held, valid at its rise not judged) |
| tolerated_rate, above_rate | a copy of the bench that expects converter 0's words with bit 0 inverted, A seed 1, each case alone | `converter 0 valid without a break, every word right (1 right, 26141 wrong, ...)`, and 61,237 wrong in above_rate |
| tolerated_rate_margin | the design as it stands | fails in 13 converters (above) |
| no search time-out (still and followed converters) | a copy of the bench that reads bit 0 as the time-out, search_timeout alone, A seed 1 | `converter 0 raises no search time-out (set at 12703 cycles)`, and the same for converters 2 and 3 |
| not valid when bit 2 rises | a copy that expects the converter valid there | `converter 1 not valid when its time-out is set (seen 1, valid 1)` |
| bit 2 held, and set within 1 ms | a copy of the tracker whose bit 2 follows the expiry for one cycle only | `sets its search time-out within 1 ms ... (seen 1, at 131467 cycles ...)`, `time-out held until the conv reset, low on 8001 strobes` |
| bit 2 cleared by the conv reset | a copy of the tracker that resets bit 2 to 1 | `no time-out after the conv reset (status ...)`, and the status bits of every converter after training |
| zero while not valid | a copy that counts zero words as the misses, tolerated_rate alone, A seed 1 | `converter 0, 16871 of 16871 words not zero while not valid`, and the same for the other three |
| tracked for 400 us | a copy that requires 650 us | `converter 0 tracked for 425.4 us, 650 required`, and the same for the other three |
| valid dropped with the alarm, alarm held | a copy that allows -1 strobes and counts the strobes with the alarm high, above_rate alone, A seed 1 | `drops valid with its drift alarm (valid for 1 strobes after it, -1 allowed)`, `alarm held until the conv reset, low on 51595 strobes` |
| tracker coverage floor | the floor raised to 99% in a throwaway run on B seed 1 | `line coverage 98.1% against 99%: FAIL` |
| tracker coverage data | the runs replaced by a stub that writes no data | `coverage: no data from .../B1.dat`, `0 passed, 1 failed` |

The copies were made of the tree with the time-out merged, between a0f1d26 and 61d8948, and run once each. None of them was committed.

## Tracker line coverage

`python3 tb/unit/io/run.py --jobs 4 --coverage DIR` builds the receiver bench with line coverage, runs every seed of both variants, merges the data with `verilator_coverage` and reads it with the lcov reader of `flow/coverage.py`. The release figure comes from the top-level testbench alone, whose zero-delay cells give the trackers no edge, so the check at T, the confirmation, the alarm, the hand-back and the corrections are never reached there.

| Source | Commit | `rtl/io/adc_tracker.sv` lines covered |
|---|---|---|
| top-level testbench, release coverage | bb8a5d2 | 102 of 149, 68.5% |
| converter bench before these cases, built by hand with the same flags | 7049d4d | 143 of 149, 96.0% |
| converter bench with these cases | a87e695 on 7049d4d | 146 of 149, 98.0% |
| converter bench with these cases, search time-out | a0f1d26 on d793380 | 157 of 160, 98.1% |

With the time-out, the search's growth of R was hit 2,164 times, the check at T 904 times, the drift alarm 17 times, the hand-back on a frame error at T 38 times and the time-out in the middle of a search 5 times. The time-out of a converter held by training shares its line with the branch before it, so line coverage does not show it apart, but bit 2 rose in every run of the search_timeout case. The three lines left at both commits are the end of a search at the largest reach (R = 63), which needs an eye wider than the delay range and is covered by the top-level testbench, and the `default` arm of the state machine, which no state reaches. The hand-back on a frame error at T after both probes failed was missing before these cases and is now hit.

## Not checked

The margin is not judged while the eye lies within two taps of an end of the delay range, where the tracker holds T off the eye centre by design. The bench has no data lane drifting against its frame lane, and its jitter is bounded at 120 ps. Only the receiver bench gives this coverage, and the release figure does not merge it.

## Fix

Three causes lay behind the misses. At an end of the delay range the probe beyond the end counted as failed and was never confirmed, so an eye drifting out past the end made both probes fail, and R shrank by two taps at each check at T while T stayed where it was. The check at T watches the frame lane, whose eye is wider than a data lane's, so the data lanes' edge crossed T before the check failed, and nothing else dropped valid. In the same state R grew after every update in which both probes passed, which pushed the trailing probe out by one tap while T could not follow. That is how the confirmation failed at 6.6 ps/us in A seed 2. The search ended at its first failing probe after R had grown, which under drift is always the trailing side, so T kept the lag of the sweep's centre. Its corrections were one tap per update against 0.8 tap of drift, which is also why it took up to 208 us.

The tracker (`rtl/io/adc_tracker.sv`) now works as follows, and the Clocks chapter describes it (ADC tracking, Delay range ends, Search time-out, ADC timing budget).

- The search moves in steps of two taps, both in R and in its corrections, and ends only when each side has failed at least once after R has grown (a probe beyond an end counts). R is then set three taps below the reach that failed.
- A check at T that would leave R below 12 taps hands the converter back without an alarm, and so does an update whose correction is blocked by the end of the range. At that point T lies at least 13 taps inside the last good tap on the side of the real edge. The converter is not made valid if its search ends with less.
- Near an end, R grows only after the search and only after a second update in a row without a real failure.
- A valid converter whose probes leave the four taps next to an end, or whose probe next to the end fails inside the range, is searched again in place. It stays valid, R grows by one tap per passing update and by one with each two-tap correction, and a probe is confirmed only on a side that this search has already found.
- The end-of-range flags are held through a confirmation. Before, DECIDE read them as computed for the reduced reach of the confirmation.
- One adder makes every change of R, and the least-reach check is registered from R itself. With the check behind the adder the receiver out of context reached only 149.16, 143.23 and 138.56 MHz on seeds 1 to 3, against 164.02 MHz.

The bench was run unchanged with `python3 tb/unit/io/run.py --jobs 4` at 10ae92a, variants A and B, seeds 1 to 4, and every check passed (`1688 passed, 0 failed`). The "before" column is the record above (a0f1d26 on d793380). The same command at d9ed9fb, the start of this branch, gave the same 21 failures (`1663 passed, 21 failed`).

| Case | Before | After, 10ae92a |
|---|---|---|
| tolerated_rate | 2 failed checks, 798,769 valid words and none wrong, 1 drift alarm (A seed 2, converter 1), valid 91.0 to 294.6 us after the conv reset | 0 failed, 843,578 valid words and none wrong, no alarm, no time-out, no drop, valid 104.7 to 147.0 us after the conv reset |
| tolerated_rate_margin | 13 failed checks, 636 to 779 ps from the nearest data edge | 0 failed, at least 850 ps (A seed 2, converter 1) |
| above_rate | 6 failed checks, 2,087 of 1,312,154 valid words wrong, all at a range end, 6 alarms | 0 failed, none of 1,180,842 valid words wrong, an alarm on each of the 8 drifting converters, 4 of which later set bit 2 |
| search_timeout | 0 failed, bit 2 on every drifting converter | 0 failed, bit 2 on every drifting converter, none of 1,085,116 valid words wrong |
| wander, runaway, drift | passed | passed |

In above_rate the drifting converter now raises its alarm in the middle of the range in every run, at taps 44 to 76, where before two runs reached the far end first and lost words there. After the alarm it is valid only between alarms, and in 4 runs that left it invalid long enough to set bit 2 (942.1 to 1,084.3 us), as the Search time-out section gives for a converter that is made valid between alarms. The bench does not judge bit 2 of that converter.

A traced copy of the tracker, on A seeds 1 to 4 of tolerated_rate alone, printed each take-over and the end of each search, and a traced copy of the bench printed the sampling point when the converter became valid. Neither was committed. In the four converters whose eye lay clear of the range ends, the search took 50 to 56 us, ended with R = 34, and left T 3 to 38 ps from the centre of the data eye (margins of 979 to 1,014 ps). The others searched at an end, for up to 108 us. Each run made 6 to 23 searches in place while valid, with no alarm and no hand-back at the least reach.

`python3 flow/run_tests.py converter-io` at 10ae92a gave `converter-io 1688 passed 0 failed exit 0 (156 s)`. `make -C tb/top run-all CASE_JOBS=3` (with `JOBS=2` for the two builds) passed its checker self-test (36) and all 22 cases of A and B at 10ae92a. At 4d0f493 it failed link_loss, conv_restart and resets, each with `ERROR engine not ready, STATUS 0x00000071`. With delay cells of no delay the eye fills the whole range, and a search that reached R = 62 with both probes passing stepped R by two past 63 through the growth near an end, so it never ended and the lanes never trained. fc72b82 allows that growth only after the search.

The receiver of A out of context (`synth_ecp5 -nowidelut`, as in `flow/ooc/io/run.sh`) and the ADC strip of the full design of A changed as follows.

| Figure | d9ed9fb | 10ae92a |
|---|---|---|
| `adc_tracker` alone, LUT4, carry cells, flip-flops | 213, 53, 67 | 227, 52, 75 |
| `adc_receiver` of A out of context, LUT4, carry cells, flip-flops | 1,511, 273, 938 | 1,611, 269, 970 |
| the same, per converter | | +25 LUT4, -1 carry cell, +8 flip-flops |
| `adc_receiver` out of context, seeds 1 to 3 (target 164.02 MHz) | 165.29, 169.69, 172.80 MHz (8532283) | 164.07, 177.43, 181.06 MHz |
| ADC strip of A, LUT sites with growth and spare (`make synth VARIANT=A`, `flow/check_floorplan.py`) | 2,475 of 2,552 | 2,522 of 2,552 |
| ADC strip of A, logic tiles for its flip-flops | 123 of 319 | 126 of 319 |

In the traced runs of the bench's own cases (A seed 1 with every case, and tolerated_rate on A seeds 1 to 4) every drop of valid came with a drift alarm. A throwaway copy of the bench with the rate of above_rate set to 5 ps/us, run with the traced tracker on A seeds 1 to 4 (case above_rate alone, not committed), sends the drifting converter straight on to a range end. Before the fix the same copy lost 1,460 and 1,225 valid words on seeds 1 and 2. On 10ae92a every run passed all 19 checks with no wrong word. Each drifting converter was handed back once at the least reach, with R going from 13 to 11 and T at tap 115, or at tap 12 at the low end, and no alarm. It was valid again 108 to 126 us later.

```
DBG [1].fitted.tracker t=665083422 tap=115 reach=13 lf=1 hf=1 lb=0 hb=1 s=0 g=1 lk=1 ae=1 ne=1 lfd=1 hfd=1
DBG DROP c=1 t=666097174 tap=0 margin=474 alarm=0
DBG VALID c=1 t=773897174 tap=79 margin=962 clear=1
```

The tap and margin in the DROP line are read after the hand-back, from the sweep.

Not run or not checked: variant B was not synthesized, and the receiver out of context was placed and routed with nextpnr alone, without the rest of `flow/ooc/io/run.sh`. Seed 1 meets its target by 0.002 ns. How often a range-end hand-back comes at the tolerated rate is derived in the Clocks chapter, not measured. The line coverage run (`run.py --coverage`) was not repeated. `make lint` fails at this branch's start and at its end on two messages in the control register file (`rtl/control/control_registers.sv:144`, WIDTHTRUNC), which this work did not touch, and it reports nothing in `rtl/io/`.
