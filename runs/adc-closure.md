# ADC path closure, variant A

In release 1.4 (3dd0fe9) A seed 4 closed its conv clock at 130.94 MHz against 122.94 MHz. Its five conv endpoints below a tenth of the period were all in the ADC strip, four in the training controller with 0.497 ns of slack and one in converter 2's tracker with 0.741 ns. The training path started at the converter select (`turn`), went through the controller's selects and state decode for the converter in turn into a clock enable, and spent 81% of its delay in routing up and down the strip:

```
Info:   clk-to-q  0.40  0.40 Source adc.training.turn_TRELLIS_FF_Q_2.Q
Info:    routing  1.15  1.54 Net adc.training.current_..._Q[3] (6,9) -> (6,14)
Info:    routing  1.05  2.78 Net adc.training.current_..._D[0] (6,14) -> (6,28)
Info:    routing  1.47  6.92 Net adc.training.current_..._Z[2] (6,26) -> (9,14)
Info: 1.48 ns logic, 6.16 ns routing
```

The strip was then full. On the release's own netlist of A the receiver needed 2,502 of the strip's 2,552 LUT sites with spare, and 2,519 on the netlist of b943f99, which has the same converter sources. Release 1.4's notes give 2,522.

The training controller now registers the widest-window test of every converter, the four window matches of the converter in turn and its centre comparison, so the converter select no longer reaches a state decision in the same cycle. This adds one cycle to step 2 and one to step 3 of training (Clocks chapter, Converter gearing). The trackers register each new reach and each test of the reach, and the tests of the tap and the frame lane's position against the ends of the range (`runs/ooc-io.md`). The tracker moves its delay lines in the same cycles as before. These changes are in 3424420. They add about 112 LUT sites with spare to the receiver, so the strip was widened by columns 13 to 16 of rows 2 to 19, taken from the top band (ff5727c). The top band is not a known miss and needs 4,843 of its 17,496 LUT sites in A after the change.

The run was made with `make pnr VARIANT=A SEED=4` at ff5727c, with other runs on the machine. It placed with the heap placer and routed with router1, and every check of `make pnr` passed (clocks, setup paths, hold, crossings, placement). `flow/report_paths.py` finds no endpoint below a tenth of its period:

```
| conv_clock | 8.134 ns | 72037 | 0 | 0 | 1.927 ns | 6.207 ns | 6.21 ns | agrees |
posedge $glbnet$conv_clock -> posedge $glbnet$conv_clock: 6.21 ns, 3 steps, chain[0].prefetch.memory.0.0 -> chain[0].prefetch.read_data_TRELLIS_FF_Q_18
```

The worst ADC endpoints were found with the same SDF timing as `flow/report_paths.py`, taking the worst conv endpoint of each unit of the strip. The same script gives the release's 0.497 ns on its routed run.

| Figure | Release 1.4, 3dd0fe9 | ff5727c |
|---|---|---|
| conv clock, A seed 4 | 130.94 MHz | 161.11 MHz |
| sys clock, A seed 4 | 157.41 MHz | 156.57 MHz |
| worst conv endpoint | training, 0.497 ns | chain 0 prefetch read, 1.927 ns |
| conv endpoints below a tenth of the period | 5 | 0 |
| worst training endpoint | 0.497 ns, 6 levels, 81% routing | 2.785 ns, 5 levels, 76% routing |
| worst tracker endpoint | converter 2, 0.741 ns, 9 levels | converter 1, 2.668 ns, 5 levels |
| ADC strip, LUT sites with spare, A | 2,502 of 2,552 | 2,631 of 3,096 |
| ADC strip, logic tiles by control set, A | 126 of 319 | 140 of 387 |
| ADC strip, LUT sites with spare, B | 1,320 of 2,552 | 1,368 of 3,096 |
| receiver out of context, seeds 1 to 3 | 164.07, 177.43, 181.06 MHz | 192.83, 195.85, 193.39 MHz |
| receiver pinned, conv, seeds 1 to 3 | 171.44, 165.98, 163.69 MHz | 200.56, 197.20, 197.36 MHz |

The strip figures are from `flow/check_floorplan.py` on the synthesized netlists of both variants (`make synth`). The floorplan budget fits with the known misses of the release and no other, and the region crossing check is clean on both variants. The out-of-context figures are those of `runs/ooc-io.md`, where the release column was made at b943f99.

The converter bench (`python3 tb/unit/io/run.py`, 1,688 passed, with `tolerated_rate`, `above_rate` and `search_timeout` on seeds 1 to 4 of both variants) and the top-level cases `normal`, `conv_restart` and `conv_reset` (`make -C tb/top run ANTENNAS=4` and `ANTENNAS=2` with those cases, 3 passed each) pass at f83a215. The bench draws its jitter and its choice of drifting converter from one random stream, so the cycle added to training moves the later draws. In A the 8 ps/us case now drifts converters 2, 0, 0 and 3 on seeds 1 to 4, against 0, 0, 1 and 0 at release 1.4.

The tracker was also compared with its release 1.4 copy (65a4164) in a bench build, not committed, that ran both side by side on the same inputs in every converter and compared their outputs (moves, direction, tap, locked, hand-back, alarm and time-out) in every conv cycle. Over seeds 1 to 4 of both variants, every case included, no output differed. With CONFIRM_INSIDE set to 2 in the old copy the comparison reported differences on B seed 1 from 132.9 us on.

## Seeds 1 to 3

`make pnr VARIANT=A SEED=<seed>` was run for seeds 1 to 3 at ff5727c as well, side by side, and each passed every check of `make pnr`. On every seed the conv critical path is now the read of a chain's prefetch FIFO, from its EBR to its output register.

| Run | conv 3dd0fe9 | conv ff5727c | sys 3dd0fe9 | sys ff5727c | worst ADC endpoint ff5727c | worst training endpoint ff5727c |
|---|---|---|---|---|---|---|
| A seed 1 | 141.42 MHz | 146.54 MHz | 165.40 MHz | 155.84 MHz | 2.416 ns (converter 3) | 3.082 ns |
| A seed 2 | 144.93 MHz | 160.00 MHz | 163.53 MHz | 159.06 MHz | 2.364 ns (converter 2) | 2.942 ns |
| A seed 3 | 139.45 MHz | 144.22 MHz | 136.41 MHz | 160.18 MHz | 2.505 ns (converter 0) | 3.134 ns |
| A seed 4 | 130.94 MHz | 161.11 MHz | 157.41 MHz | 156.57 MHz | 2.668 ns (converter 1) | 2.785 ns |

No endpoint of any clock is below a tenth of its period on these four runs. The sys clock of seeds 1 and 2 is lower than at release 1.4 and still above its tenth, and the sys paths are outside the ADC strip. The change of the top band's outline was not looked at for its effect on them.

Not run: B was not placed and routed, the four-state run, the gate-level smoke test and the line coverage were not run, and the top-level cases other than the three above were not run with the change.
