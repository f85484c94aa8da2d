# One training controller for all converters

With the eye tracking of 6762852 every fitted converter had an `adc_training` instance of its own, and the floorplan budget check failed on the left strip of variant A:

```
python3 flow/check_floorplan.py --netlist A=build/A/synth/qru.json --netlist B=build/B/synth/qru.json
left                    2279/1872   !       991/1872             0/0                0/4             53%
SHORT: variant A: left is short of LUT
```

The left strip is part of the release 1.0 shell and keeps its rectangles, so the converter logic had to shrink to about 1,620 LUTs in A.

## Cause

`make synth` of both variants at c154b17 (Yosys 0.69, `-nowidelut`), counted by instance prefix with LUT4 = 1 and CCU2C = 2:

| Instance | A LUTs | A FFs | B LUTs | B FFs |
|---|---|---|---|---|
| `adc.converter[*].fitted.training` | 1,632 | 508 | 820 | 254 |
| rest of `adc` (gearing, sample re-timing, clock monitors) | 349 | 353 | 165 | 173 |
| `adc` in total | 1,981 | 861 | 985 | 427 |

Each training instance took about 408 LUTs. Most of it was its sequencer: a 24-state machine, the cycle counter, a dozen 7- and 8-bit registers with their adders and comparators (tap, probe, distance, both edges, skip, run and widest window) and the pattern checks of its frame lane. Only the pattern checks and the widest-window search need to see every converter at once.

## Fix

One `adc_training` serves all fitted converters (`doc/clocks.rst`, Converter gearing). The sweep is made on every converter that is not trained at once, each judging its own frame lane and keeping its own widest window. Centring, word alignment, the check and the tracking rounds are made for one converter at a time, in turn, with the turn kept as a one-hot vector and the state of the waiting converters in a ring of registers, so the converter in turn needs no multiplexer except for its frame history and widest window. Delay moves and delay resets reach only the converters they are meant for. A converter that fails training passes the turn on.

A first version also swept one converter after another, which put the end of training about 330 us after the conv reset in A. The top-level case `conv_restart` of A failed with it, because the timer resumes on the next PPS of the shortened slots (400 us apart) whether or not the lanes are trained:

```
ERROR uplink slot 217 antenna 3: 133 of 192 words differ, first at sample 0: expected 12fdfb83, got 00000000
RESULT conv_restart checker FAIL
```

The sweep was then made common to every converter that is not trained, which brought the end of training back to within a few microseconds of what it was.

Sharing makes a converter's turn four rounds long in A, about 40 us, so the tracking now moves the lanes one tap at a time until the two edges lie within a tap of each other, instead of one tap per round, and keeps the stored edges relative to the new tap. A side whose first judged tap fails is searched again passing the taps more than 4 inside the failed one, not from the data lanes' tap. With the full search, a run of the converter bench with the 64-word watch of the design fell into rounds of about 30 us (turns of about 120 us) at 1 ps/us of drift, because every turn moved an edge past the guard. With the change the same run kept rounds of about 10 us.

## Results

Synthesis of the working tree with the change, counted the same way, and the budget check:

| | A before | A after | B before | B after |
|---|---|---|---|---|
| `adc` LUTs | 1,981 | 1,104 | 985 | 750 |
| of which training | 1,632 | 755 | 820 | 584 |
| `adc` flip-flops | 861 | 719 | 427 | 389 |
| left strip, LUT need with 15% spare / 1,872 sites | 2,279 | 1,270 | 1,133 | 863 |

```
left                    1270/1872           827/1872             0/0                0/4             44%
floorplan budget: fits (synthesized netlists A, B)
region crossings: clean, A 0 groups (0 nets), B 0 groups (0 nets)
```

`make synth` still ends with the failure of the gain growth check (2,286 LUTs in A against 1,706 allowed, 930 in B against 955), which does not count the converter I/O.

Converter bench (`tb/unit/io`, `OBSERVE_CYCLES` 16), seeds 1 to 8 of both variants: every check passed, 113 per seed in A and 71 in B. After 400 ps of drift the sampling point ended 959 to 1,017 ps from the nearest bit edge (the middle is at 1,017 ps), and it stayed 850 ps or more from an edge while drifting. The bench's check of the tap movement was replaced by the check of where the sampling point ends, because the first run of the shared controller failed it on seed 1 of A: converter 2 started at tap 29 in a training window cut by the lower end of the sweep, moved 9 taps for a drift of 16 and ended 14 ps from the middle of the eye. With the move step disabled, seed 1 of A failed 8 checks: the taps stayed put, and the sampling point ended 342 to 408 ps from the middle and came within 609 to 675 ps of an edge.

The same bench built with `OBSERVE_CYCLES` 64 (outside the suite) on seed 1 of A: 113 passed, 0 failed. Every converter was trained 92.4 us after the start of the run, against 85.3 us with a controller per converter. The first round after training judges every tap out to both edges and took about 47 us, and the later rounds took 9.5 to 15 us while drifting, 10 us in most. The sampling point stayed 862 ps or more from an edge.

Other runs on the working tree: `make lint` 0 messages, converter I/O suite 648 passed, 0 failed, four-state run 90 passed, 0 failed, and `make -C tb/top run-all` 21 passed, 0 failed (10 cases of A and 11 of B, `conv_restart` included), as on c154b17. Not run for this change: place and route, the timed delay cells at the top level and the gate-level test.
