# Converter search on a steady eye at every static phase

The converter bench has a case `static_phase` that sets every lane of every fitted converter to change a fixed time after the edge of ADC 0's bit clock (which clocks conv), with the frame pattern 11110000 and random data, no skew, no jitter and no drift. The sweep then finds no bad tap, the widest window is 128 taps and each tracker starts its search from T = 64 and R = 58. The case watches every strobe from the conv reset for 67,020 conv cycles (545.4 us, past the latest rise of LANE_STATUS bit 2) and requires of every fitted converter:

- valid within 30,900 conv cycles (251.5 us) of the conv reset and from then on, the sum of three figures of the Clocks chapter (Search time-out): training of every converter after conv reset (11,600 cycles), the search restarted from the largest start (17,200) and the search of a steady eye (2,100),
- LANE_STATUS bits 1 and 2 never set,
- every valid word the next word sent, and every other word zero.

The case was run on the RTL of 9256de5, unchanged in this branch, with the bench and runner of a51c288: `python3 tb/unit/io/run.py --case static_phase --sweep --jobs 1` (85 phases per variant, every tap from 0 to 2,025 ps and 1,230, 1,331 and 1,380 ps between taps, seed 1) and `python3 tb/unit/io/run.py --case static_phase --jobs 1` (the 15 phases that CI runs). One job was used to stay within three cores on the shared machine.

```
adc_receiver_tb B static_phase 1230 ps: 7 passed, 4 failed (exit 0)
FAIL B-1 static_phase static_phase 1230 ps: converter 0 valid never in 545.4 us after the conv reset, within 251.5 us required (tap 64 at the end)
FAIL B-1 static_phase static_phase 1230 ps: converter 0 never sets its search time-out (set at 534.5 us)
adc_receiver_tb B static_phase 1250 ps: 11 passed, 0 failed (exit 0)
static_phase A: 45 of 85 phases failed (0 50 75 150 175 250 275 350 375 450 475 550 575 650 675 750 775 850 875 925 975 1025 1075 1125 1175 1225 1230 1275 1325 1331 1375 1380 1425 1475 1525 1575 1625 1675 1725 1775 1825 1875 1925 1975 2025 ps)
static_phase B: 45 of 85 phases failed (the same phases)
2186 passed, 534 failed
```

## Result

| Run | Phases failed | Converters never valid | Bit 2 set | Valid converters, latest valid | Wrong valid words | Time |
|---|---|---|---|---|---|---|
| A sweep, 85 phases | 45 | 178 of 340 | 178, at 533.4 to 535.9 us | 162, 151.8 to 236.9 us | 0 of 3,496,229 | 453 s for both variants, one job, two builds |
| B sweep, 85 phases | 45 | 89 of 170 | 89, at 533.4 to 535.9 us | 81, 151.8 to 232.5 us | 0 of 1,759,099 | |
| A CI, 15 phases | 10 (0, 175, 350, 875, 1,225, 1,230, 1,331, 1,380, 1,575, 1,925 ps) | | | | 0 | 122 s for both variants, one job, two builds |
| B CI, 15 phases | the same 10 | | | | 0 | |

Every converter that failed was never made valid and set bit 2, and it failed exactly those two checks. No drift alarm was raised and no word was wrong or non-zero while not valid. The failing phases are the same on both variants. From 50 to 875 ps they come in pairs of taps (50 and 75, 150 and 175, and so on), and from 925 ps on every other tap fails, so the bands are one tap wide there. 1,230, 1,331 and 1,380 ps fail on every converter of both variants. At 0 ps, where a tap of the sweep falls exactly on the data edge, converters 0 and 3 of A and converter 0 of B fail and the others pass, so the order of simultaneous events in the simulator decides that phase. The passing converters were valid 151.8 to 236.9 us after the conv reset. The later times belong to eyes that lie far from tap 64, because T moves only two taps per update.

## Cause

A trace of converter 0's tracker at each DECIDE on B at 1,230 ps, in a scratch copy of the bench, shows the behaviour of the fault. Both probes fail from R = 58 down to 48, then T steps 2 taps per update while R shrinks to 40, and from there T alternates between 72 (only the low probe fails) and 74 (only the high probe fails) with `grown`, `low_found` and `high_found` at 0, until the time-out hands the converter back at about 534 us. At 1,250 ps the same search reaches T = 72 and R = 40 with both probes passing, R grows, and the search ends with both sides found at R = 39.

```
DECIDE 165101814 T 72 R 40 low 1 high 0 grown 0 found 00 searching 1 locked 0
DECIDE 168323670 T 74 R 40 low 0 high 1 grown 0 found 00 searching 1 locked 0
DECIDE 171545526 T 72 R 40 low 1 high 0 grown 0 found 00 searching 1 locked 0
```

`rtl/io/adc_tracker.sv` records a found side only when the search has grown. A search that starts wider than the eye shrinks R without growing, and once 2R is one tap less than the eye with T at the other parity, no update passes both probes, so it never grows and never ends. The mend is in the RTL and is not part of this branch. The case is to be run again on the mended tracker, where every phase of both variants must pass.

## Not checked

- The bound of 251.5 us is taken from the chapter's figures for the largest start. The figure of about 112 us (training and the search of a steady 73-tap eye) does not apply to a jitter-free sweep, because on the present RTL no passing converter was valid before 151.8 us. The latest passing converter was 14.6 us inside the bound (A at 400 and 425 ps). The chapter's figures do not count the travel of T from tap 64 to an eye centre far from it, so a mended tracker that adds updates could exceed the bound at those phases.
- Only seed 1 is run, so each phase is tried with one set of bit offsets and data. Phases finer than one tap were tried only at 1,230, 1,331 and 1,380 ps.
- The added wall time in CI was measured on the case alone, `taskset -c 0-2 python3 tb/unit/io/run.py --case static_phase` with the runner's usual two jobs on three cores: 36 s for both builds and the 30 runs, with a load average of about 9 from other jobs. The whole suite with two jobs was not run, because its two builds at a time, of three threads each, would exceed the three cores allowed on this machine. The whole suite, `python3 tb/unit/io/run.py --jobs 1`, took 448 s and gave `2054 passed, 114 failed`, every failure a static_phase check and every older case passing (1,688 checks).
- The sampling margin is printed but not judged in this case.
