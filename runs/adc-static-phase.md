# ADC tracker on a steady eye at any static phase

An eye without jitter shows the training sweep no edge, because every tap reads some rotation of 11110000, so the widest window is 128 taps, training centres on tap 64 and the tracker starts its search from R = 58. Both probes then fail and each check at T takes R two taps lower. The tracker recorded a found side only once R had grown (`ending = searching && (grown || locked)`), and a search that only shrinks never grows. Once 2R came within a tap of the eye width with T on the wrong parity, one probe failed in every update, T stepped back and forth between two taps, no side was recorded and the search never ended. At 9256de5 the converter then timed out (LANE_STATUS bit 2 at about 525 us), was handed back, and did the same again after each retraining. It failed at 45 of the 85 phases swept, on both variants.

Before R has grown, the tracker now records a side in an update in which that probe fails alone. A check at T that lets the search go on clears the sides found, and so does the first growth of R. A search that only shrinks therefore ends on two updates in a row whose probes fail alone on opposite sides, one correction apart, which places each failed probe at most two taps past its edge, as growth does. The end takes the existing path (check at T, R three taps lower, the least-reach hand-back). The change adds two combinational terms to DECIDE (`recording`, `closing`) and clears the found flags in two places, with no new register. The first version did not clear the flags at the first growth. A trace of the bench's `search_timeout` case (A seed 2, run alone) showed why it must: under a 20 ps/us drift a side recorded before growth was stale after it, and the grown search ended on it as soon as the other side failed. The training controller has no search that shrinks a reach. Its sweep, centring, alignment and verification all end after a fixed number of steps, so it was left as it is. The in-place search of a valid converter records from its start (`locked`), so it had no such gap.

## Static phase sweep

The sweep used a copy of `tb/unit/io/adc_receiver_tb.sv` under `build/static/`, not committed, with one added case: `+phase=P` sets every lane of every converter to change P ps after the bit clock edge, with no jitter, no lane skew and no drift, random data and bit offsets from `+seed`, and watches 600 us of conv time from the conv reset. Each converter must pass the bench's own `check_steady` (valid without a break from its first valid word, every word right, no drift alarm, no search time-out, zero while not valid, 790 ps or more from a data edge while clear of the range ends). The phases were 0 to 2,025 ps in 25 ps steps and 1,230, 1,331 and 1,380 ps, 85 in all, on both variants, built with Verilator 5.046 as `tb/unit/io/run.py` builds the bench. Seed 2 changes the bit offsets and data and gave the same valid times.

| Variant, seed | Tracker | Phases passed | Converters never valid | Bit 2 set | Valid after conv reset | Search |
|---|---|---|---|---|---|---|
| A, 1 | 9256de5 | 40 of 85 | 178 of 340 | 178 | 151.8 to 236.9 us (passing phases) | not recorded |
| A, 1 | after | 85 of 85 | 0 | 0 | 151.6 to 236.9 us | 70.2 to 148.9 us |
| B, 1 | 9256de5 | 40 of 85 | 89 of 170 | 89 | 151.8 to 232.5 us (passing phases) | not recorded |
| B, 1 | after | 85 of 85 | 0 | 0 | 151.6 to 232.5 us | 70.2 to 148.9 us |
| A, 2 | 9256de5 | 40 of 85 | 177 of 340 | 177 | 151.8 to 236.9 us (passing phases) | 70.4 to 148.9 us |
| A, 2 | after | 85 of 85 | 0 | 0 | 151.6 to 236.9 us | 70.2 to 148.9 us |
| B, 2 | 9256de5 | 40 of 85 | 89 of 170 | 89 | 151.8 to 232.5 us (passing phases) | 70.4 to 148.9 us |
| B, 2 | after | 85 of 85 | 0 | 0 | 151.6 to 232.5 us | 70.2 to 148.9 us |

The search column runs from the rise of the converter's trained flag in training to its valid flag. The named phases, variant B, seed 1:

```
B     0 FAIL valid_us -1.0 199.4  timeout 10  taps 106 41
B  1230 FAIL valid_us -1.0 -1.0   timeout 11  taps 64 107
B  1331 FAIL valid_us -1.0 -1.0   timeout 11  taps 64 107
B  1380 FAIL valid_us -1.0 -1.0   timeout 11  taps 64 105
after:
B     0 PASS valid_us 193.3 199.4 timeout 00  taps 42 41  margin 984 ps
B  1230 PASS valid_us 165.5 167.7 timeout 00  taps 74 74  margin 988 ps
B  1331 PASS valid_us 158.4 160.6 timeout 00  taps 70 70  margin 987 ps
B  1380 PASS valid_us 155.0 157.2 timeout 00  taps 68 68  margin 988 ps
```

The tracker's state at each DECIDE of converter 0, variant B at 1,230 ps, seed 1, from a copy of each tracker with a `$display` added (simulation time in us, lf and hf the failed probes, lfound the low side found so far):

```
9256de5                                          after
 91.4 T=64 R=58 lf=1 hf=1                        91.4 T=64 R=58 lf=1 hf=1 lfound=0
126.6 T=64 R=48 lf=1 hf=0                       126.6 T=64 R=48 lf=1 hf=0 lfound=0
130.2 T=66 R=48 lf=1 hf=1                       130.2 T=66 R=48 lf=1 hf=1 lfound=1
165.1 T=72 R=40 lf=1 hf=0                       165.1 T=72 R=40 lf=1 hf=0 lfound=0
168.3 T=74 R=40 lf=0 hf=1                       168.3 T=74 R=40 lf=0 hf=1 lfound=1 closing=1
171.5 T=72 R=40 lf=1 hf=0                       173.9 T=74 R=37 lf=0 hf=0 searching=0 locked=1
174.8 T=74 R=40 lf=0 hf=1                       177.0 T=74 R=37 lf=0 hf=0 searching=0 locked=1
... the same pair every 6.4 us                  ... the same every 3.1 us
```

## Converter bench, lint and the receiver alone

`python3 tb/unit/io/run.py --jobs 1` with the change: 1,687 passed, 1 failed. The failing check is A seed 2 `search_timeout`:

```
search_timeout: converter 1 valid from 450.9 us, 651 right, 0 wrong (...), 3 drops, alarm 1 (tap 44, near an end 1), time-out 1 at 1000.6 us, tap 37
FAIL 4518771012 ps: search_timeout: converter 1 sets its search time-out within 1 ms of the conv reset (seen 1, at 122957 cycles, 122880 allowed)
```

With the tracker of 9256de5 the same run passes (253 passed) with the same converter made valid at 450.9 us, its alarm, and the time-out at 983.4 us. A trace of both shows converter 1 identical up to 3,957 us of simulation time, where a search of the runaway converter at R = 4 by the lower end of the range now ends on two lone failures (one beyond the end) and hands the converter back by the least reach, 6 us before the old search handed it back at R = 2. The other converters' traces part earlier, in the scenarios before this case, all of which passed. Converter 0, for example, searched by the top end of the range at 2,309 us with the probe beyond the end and the real edge failing alone in turn, as on the steady eye above. The old tracker left that only when a later update happened to pass both probes (at 2,357 us), and the new one ended it at 2,337 us. Every later step moves by that much, and the time-out lands 17 us later, past the bench's limit. The interface counts the 1 ms from the last hand-back after the converter was valid, which here is about 461 us, so the flag at 1,000.6 us is within the interface rule. The bench counts from the conv reset, and its margin on this seed was 17 us before the change. The check was left failing. Run alone (`+case=search_timeout`, A, seeds 1 to 8), the case gives the same result with both trackers on every seed: the runaway converter is made valid on seeds 2, 4, 6 and 8 (from 372.2, 388.8, 122.5 and 383.8 us) and sets bit 2 at 908.4, 916.7, 683.7 and 916.7 us, and on the other seeds it is never valid and sets bit 2 at 533.4 us. A converter that the search makes valid at 20 ps/us therefore leaves the bench's 1 ms check 83 to 92 us of margin alone and 17 us in the full run, with either tracker.

`make lint`: 0 messages in `rtl/` on both variants.

`flow/ooc/io/run.sh build/ooc-io-s<seed> <seed>`, seeds 1 to 3 side by side, nextpnr 0.11.1. The column for 9256de5 was run here from an archive of that commit and gives the figures of `runs/adc-closure.md`.

| Run | Target | 9256de5 seed 1 | seed 2 | seed 3 | after seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|---|---|
| `adc_receiver` out of context, clock | 164.02 MHz | 192.83 | 195.85 | 193.39 | 203.87 | 195.05 | 197.28 |
| `adc_receiver` pinned, conv | 164.04 MHz | 200.56 | 197.20 | 197.36 | 195.54 | 195.35 | 182.52 |
| `adc_receiver` out of context, LUT4 | | 1,652 | | | 1,650 | | |

Every run of both commits met every clock and the script exited 0 on every seed. The pinned conv clock of seed 3 fell by 14.8 MHz and still meets its target by 0.6 ns. Its path was not looked at. The out-of-context critical path lies in the training controller on seeds 1 and 3 and in a tracker on seed 2 after the change, and in a tracker on all three seeds before it.

## Search time-out deadline of the converter bench

The Interface chapter (Register map, the paragraph on LANE_STATUS) sets bit 2 when a converter has not been made valid within 1 ms of conv time after the conv reset or after a hand-back, with time valid after a drift alarm not counted. The Clocks and resets chapter (Search time-out) gives the same rule from the tracker's side: the count is cleared while the converter is valid with no alarm since conv reset, only held while it is valid after an alarm, and not cleared by a hand-back. A converter never made valid must therefore flag within 1 ms of the conv reset. One made valid without an alarm must flag within 1 ms of the hand-back that ends that valid time, and if it is valid again after an alarm, the time it is valid is added and that first hand-back stays the reference. From the ports a hand-back is seen as LANE_STATUS bit 0 falling, at the strobe after the hand-back (ADC tracking, and Delay range ends). Hand-backs of a converter that is not valid do not show, but they never set the deadline, because an earlier reference whose count is still running gives an earlier one.

The old check required bit 2 within 122,880 cycles of the conv reset, sampled at strobes. That is stricter than the documents for a converter made valid on the way, as on A seed 2, whose converter 1 was valid from 450.9 us. Its hand-back with the alarm came at 455.2 us, not at about 461 us as estimated above.

The new check reads LANE_STATUS in every conv cycle. It starts the count at the conv reset, stops it when bit 0 is set with bit 1 clear, restarts it at the next fall of bit 0, and leaves out the cycles with bits 0 and 1 both set. The fall comes one or two cycles after the hand-back. With the alarm set those cycles are valid after the alarm and are left out, so the count is exact. Without an alarm the hand-back is taken two cycles before the fall, which can make the check one cycle stricter than the rule. The check passes when bit 2 rises with at most 122,880 cycles counted, and fails when the count passes 122,880 first, or when neither has happened by the end of the case. The case now watches on after its 1.2 ms until one of these has happened, up to 2.4 ms. The passing and failing messages give the reference, the cycles from it, the cycles left out and the count.

The check was seen to fail on copies of the bench under `build/try/`, not committed. With the deadline cut to 60,000 cycles, A seeds 1 and 2 (`+case=search_timeout`) failed:

```
FAIL 1204309026 ps: search_timeout: converter 1 sets its search time-out within 1 ms of the conv reset, or of its first hand-back since it was last valid without an alarm, time valid after the alarm left out (set at 111618 cycles (908.3 us), 65342 cycles from the hand-back at 46276 cycles (376.6 us), bit 0 falling with the drift alarm set, 540 of them valid after the drift alarm and left out, 64802 counted, 60000 allowed)
```

With bit 2 ignored by the check, seed 1 failed at the conv reset's deadline and seed 2 ran on to 1,391.8 us and failed at its hand-back's deadline:

```
search_timeout: converter 1 search time-out not set by 122880 cycles (1000.0 us), the 1 ms from the conv reset
search_timeout: converter 1 search time-out not set by 170500 cycles (1387.5 us), the 1 ms from the hand-back at 46276 cycles (376.6 us)
```

`python3 tb/unit/io/run.py --jobs 2`, every case, seeds 1 to 4, both variants, 3 min 38 s each:

| Bench | Check | Passed | Failed | A seed 2 `search_timeout` |
|---|---|---|---|---|
| before (97142fb) | from the conv reset | 2,167 | 1 | bit 2 at 122,957 cycles, 122,880 allowed |
| after | from the conv reset or the hand-back | 2,168 | 0 | 66,246 counted from the hand-back at 455.2 us, 780 cycles valid after the alarm left out |

The runner has no option for other seeds, so `--case search_timeout` on seeds 1 to 8 was run with the binaries that the runner had built (`build/unit/io/adc_receiver_tb_<variant>/Vadc_receiver_tb +seed=N +case=search_timeout`). Every run passed (47 checks in A, 27 in B). Where the runaway converter is never valid, bit 2 rises at 65,538 cycles (533.3 us) after the conv reset. Otherwise it counts from the hand-back that follows the alarm:

| Variant | Seeds never valid | Seed, hand-back, bit 2, cycles counted (left out) |
|---|---|---|
| A | 1, 3, 5, 7 | 2: 376.6, 908.3 us, 64,802 (540); 4: 390.9, 916.7 us, 64,344 (264); 6: 130.1, 683.7 us, 65,544 (2,482); 8: 386.0, 916.7 us, 64,952 (264) |
| B | 1, 3, 5, 7 | 2: 172.1, 708.5 us, 65,365 (540); 4: 366.4, 891.7 us, 64,012 (540); 6: 137.5, 675.4 us, 64,653 (1,448); 8: 286.0, 817.1 us, 64,472 (780) |

Every hand-back in these runs came with the drift alarm, so the path for a hand-back without an alarm was not exercised. The full run of A seed 2 counted 66,246 cycles, more than the chapter's latest rise of 65,996 cycles without a valid converter. By reasoning this is the tick count: the tracker counts ticks of 1,024 cycles and holds the count while valid after the alarm, so up to one tick of time not valid can go uncounted around each valid period, and the chapter's "later by the time it was valid" is short by that much. It is far inside the 1 ms and was not changed.

## Not checked

Of the top-level testbench only `normal` and `conv_reset` on B and `normal` and `conv_restart` on A were run (`make -C tb/top run`, zero-delay cells, 2 passed each). The four-state and gate-level runs, the coverage run and place and route of either variant were not run. The static sweep has no jitter and no drift, and the bench copy that ran it is not committed. Training takes about 95 us and the search of a 73-tap eye with jitter about 17 us (Clocks and resets, Converter gearing and ADC tracking), but a steady eye without jitter is valid only 152 to 237 us after the conv reset, because its search starts from R = 58 and takes 70 to 149 us. The longer searches come from T moving toward the eye centre while R shrinks, which the table's restarted-search figure (140 us, both probes failing in every update) does not count. By reasoning, and unchanged by this work, the end of a search leaves the side found first three or four taps inside its last good tap, not one or two.
