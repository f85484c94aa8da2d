# A 1PPS edge at a converter clock stop: restart slot

The ctl domain must keep the slot number that the next 1PPS edge starts, taking it from conv while the timer runs and adding one PPS period at every edge while it does not (Specification chapter, Slot timer, Restart). The top-level cases `pps_after_clock_stop` and `pps_before_clock_stop` (Verification chapter, Cases) start a timeline on 1PPS at slot 20,478, stop the ADC clock late in its second slot with a 1PPS edge placed against the stop, return the clock 20 us later and give one more edge once STATUS shows the lanes trained. The first tick of the restart must carry the resumed flag and the slot that the rule gives. Each restarted timeline is the started timeline of the next offset. With `SLOTS_PER_PPS` = 16 the expected restart is slot + 32 for an edge that conv never sees (30 after 20,478) and slot + 18 for one that the running timer takes in slot + 1.

## Run

The cases were run on the RTL of 9256de5, unchanged, with the testbench of 820bfe2, in the zero-delay build, three simulations at a time at a load average of 7 to 12:

```
make -C tb/top run-all CASES_4="pps_after_clock_stop pps_before_clock_stop" \
  CASES_2="pps_after_clock_stop pps_before_clock_stop" JOBS=3
```

Both cases fail on both variants, in the testbench only:

```
FAIL antennas4_slot3072_zero pps_after_clock_stop (simulator exit 0, testbench FAIL, checker PASS, 1303 us simulated, 127 s)
FAIL antennas4_slot3072_zero pps_before_clock_stop (simulator exit 0, testbench FAIL, checker PASS, 1303 us simulated, 123 s)
FAIL antennas2_slot3072_zero pps_after_clock_stop (simulator exit 0, testbench FAIL, checker PASS, 1303 us simulated, 120 s)
FAIL antennas2_slot3072_zero pps_before_clock_stop (simulator exit 0, testbench FAIL, checker PASS, 1303 us simulated, 129 s)
```

The lines of A, which B repeats slot for slot:

```
350681639 ERROR 1PPS edge 10 ns after the ADC clock stop, conv edges after it: 0, restart at slot 14, expected 30
541223674 ERROR 1PPS edge 35 ns after the ADC clock stop, conv edges after it: 0, restart at slot 30, expected 46
731748763 ERROR 1PPS edge 60 ns after the ADC clock stop, conv edges after it: 0, restart at slot 46, expected 62
922283493 1PPS edge 1000 ns after the ADC clock stop, conv edges after it: 0, restart at slot 78, expected 78
RESULT pps_after_clock_stop testbench FAIL (1480 checks, 3 errors)
350689639 ERROR 1PPS edge 4 ns before the ADC clock stop, conv edges after it: 1, restart at slot 14, expected 30
541279671 ERROR 1PPS edge 60 ns before the ADC clock stop, conv edges after it: 7, restart at slot 30, expected 32
731972751 1PPS edge 150 ns before the ADC clock stop, conv edges after it: 18, restart at slot 48, expected 48
922899466 1PPS edge 400 ns before the ADC clock stop, conv edges after it: 49, restart at slot 66, expected 66
RESULT pps_before_clock_stop testbench FAIL (1476 checks, 2 errors)
```

| Case | Edge against the stop | conv edges after it | Started at | Restart seen, A | Restart seen, B | Expected |
|---|---|---|---|---|---|---|
| `pps_after_clock_stop` | 10 ns after | 0 | 20,478 | 14 | 14 | 30 |
| | 35 ns after | 0 | 14 | 30 | 30 | 46 |
| | 60 ns after | 0 | 30 | 46 | 46 | 62 |
| | 1 us after | 0 | 46 | 78 | 78 | 78 |
| `pps_before_clock_stop` | 4 ns before | 1 | 20,478 | 14 | 14 | 30 |
| | 60 ns before | 7 | 14 | 30 | 30 | 32 |
| | 150 ns before | 18 | 30 | 48 | 48 | 48 |
| | 400 ns before | 49 | 48 | 66 | 66 | 66 |

Each failing restart carries the slot number that ctl held before the edge at the stop: one PPS period short for an edge that conv never saw, and two slots short for the edge 60 ns before the stop, which conv took. PPS_COUNT read back the number of edges driven in every run, so ctl saw each edge. The edges 1 us after the stop and 150 and 400 ns before it restart correctly. The resumed flag was set in every first tick, and the checker passed the uplink, DAC, powers and chain timing of the last timeline of each run. The ctl domain decides that the timer runs from the conv status snapshot and a two-flop copy of the timer's running flag, both of which stay set until the clock monitor sees the stop (up to 1 us) and holds conv in reset. An edge in that window reaches no conv logic, and one that conv took just before the stop has not yet had its slot number carried to ctl. The RTL is not changed by this record.

## Probe

To see that the rest of the case passes when ctl counts the edge, `pps_after_clock_stop` was run once on A in a scratch copy of the tree, with the testbench forcing `conv_running_ctl` low from the cycle in which the ADC source is told to stop until the restart edge. Every restart then matched (30, 62, 94 and 126), and the testbench (1,480 checks) and the checker passed in 137 s. The copy and its build were deleted and nothing of it is committed. No such probe exists for `pps_before_clock_stop`, whose passing restarts at slot + 18 (150 and 400 ns) show the same for that rule.

## Not checked

The mended RTL was not run. Full-length slots, the timed delay cells and the gate-level build, which leaves out cases that look inside `qru_top`, were not run. The source stops all four ADC bit clocks together, not ADC 0 alone. No offset fell in the band of two to five conv edges after the edge, where the case accepts either slot. The stop always comes about three quarters into a slot, so an edge in cycle 0 or 1 of a slot is not placed against a stop. Each case takes about two minutes, so neither is in the CI lists and both run only in `run-release`.
