# One direction per slot: DEFAULT_SLOT writes between the decision and the apply cycle

The top-level case `default_slot_window` (Verification chapter, Default slot window) writes DEFAULT_SLOT 60 times, each copy landing in conv a chosen number of cycles before a boundary, at decision leads of 400 and 2,400 sys cycles. At lead 400 the ring's decision comes 393 conv cycles before the boundary, after the timer's apply cycle at 1,534, and at lead 2,400 it comes at 2,359, before it. Every slot must run on the direction and mask that conv held in its apply cycle, at the chain inputs, at the pins, in ZERO_SLOTS and in INCOMPLETE_SLOTS.

## Release 1.4

The case was run on the RTL of release 1.4 (3dd0fe9) in a scratch worktree, with the testbench and checker of 74b6a02 copied in, one simulation at a time:

```
git worktree add --detach /work/scratch-tdir 3dd0fe9
cp tb/top/*.sv tb/top/*.svh tb/top/*.py tb/top/Makefile /work/scratch-tdir/tb/top/
make -C tb/top build ANTENNAS=4 JOBS=2
python3 tb/top/run_cases.py --jobs 1 --slot-cycles 3072 --settings tests/cases/top/slot_settings.txt \
  --adc-tones tests/cases/top/adc_tones.txt \
  --variant build/tb_top/antennas4_slot3072_zero/obj/qru_top_tb build/tb_top/antennas4_slot3072_zero default_slot_window
```

and the same with `ANTENNAS=2`. Both variants failed in the testbench and in the checker:

```
FAIL antennas4_slot3072_zero default_slot_window (simulator exit 0, testbench FAIL, checker FAIL, 3780 us simulated, 316 s)
FAIL antennas2_slot3072_zero default_slot_window (simulator exit 0, testbench FAIL, checker FAIL, 3780 us simulated, 273 s)
```

The first lines of A, whose failures B repeats slot for slot:

```
572253880 ERROR port 0 tick 10016: zero slots 4, expected 3 to 3
610852399 ERROR INCOMPLETE_SLOTS 4 in slot 10017, expected 3 to 3
2337815104 ERROR INCOMPLETE_SLOTS 11 in slot 12017, expected 12 to 12
3591927955 ERROR ZERO_SLOTS 21, expected 15 to 15
3779527955 ERROR INCOMPLETE_SLOTS 17 at the end, expected 16 to 16
RESULT default_slot_window testbench FAIL (20097 checks, 234 errors)
ERROR DAC 0: 4820 of 98304 samples differ, first in slot 10014 at sample 1490 of the slot (DAC sample 33101): expected -4545, got -4544
ERROR DAC 0: 4822 of 98304 samples differ, first in slot 12020 at sample 1489 of the slot (DAC sample 148419): expected -1, got 0
RESULT default_slot_window checker FAIL
```

The ring of release 1.4 takes the downlink bit from its own sys copy of DEFAULT_SLOT at the decision, and the TX gates take their enables from the timer. At lead 400 a write from 0x00F3 to 0x00F1 that lands inside the window leaves the timer's slot on downlink while the ring sees uplink only and writes a silent marker. Every enabled gate then sends zeros (slot 10015, counted in ZERO_SLOTS in the tick of 10016), and the DAC differs from the model from the filter precursor at the end of slot 10014. With a fragment missing the same write gives a slot that should count in INCOMPLETE_SLOTS and does not, and the write back to 0x00F3 gives one that counts and should not (10017). At lead 2,400 the decision comes first, so the write from 0x00F1 to 0x00F3 is the one that fails: the ring saw uplink only, the gates are enabled and the slot goes out as zeros (12021, with the precursor in 12020). The last line counts a slot that the ring decided without data after the timer stop at the end of a timeline, which the timer never began. Writes before and after the window, and the mask changes, which the ring of release 1.4 does not read, matched the model.

Every one of the 60 copies landed within 6 conv cycles of the cycle it was aimed at. 36 landed inside the window, 12 before it and 12 after it, none within 122 conv cycles of a decision.

## One direction per slot

The RTL of facb77d, where the ring streams every complete slot whatever its direction and the gates report silent markers, was checked out in a second scratch worktree with the testbench of this record copied in, built and run in the same way.

| Case | A, 3dd0fe9 | B, 3dd0fe9 | A, facb77d | A, 068d4d2 | B, 068d4d2 |
|---|---|---|---|---|---|
| `default_slot_window` | fail, 316 s | fail, 273 s | pass, 280 s | pass, 483 s | pass, 467 s |

The last two columns come from `make -C tb/top run-release CASE_JOBS=8` on the merged tree of 068d4d2, with the loop and the build identity in, where all 48 cases passed on both variants. Eight place and route runs shared the machine, so the wall times are longer.

## Not checked

Full-length slots and the timed delay cells were not run. The landings are aimed from the conv side of the snapshot, and the decision is placed from DECISION_LEAD with 1 us of margin for the sys crossing, because the testbench does not read the ring's decision. A write within 122 conv cycles of the decision is therefore not aimed at, and the copy that the sys side of the snapshot takes is not timed against the conv copy.
