# Per-converter ADC tracking and the drift bench

Each fitted converter now has its own tracker (`rtl/io/adc_tracker.sv`), a two-probe phase detector on the frame lane that moves the data lanes one tap when exactly one probe fails (Clocks chapter, ADC tracking). The shared controller keeps the sweep, centre, alignment and verify, and its turn passes over trained converters. Before, one controller gave each converter a tracking round in turn, about every 40 us in A, and the ADC budget held by 0.002 ns in A at the assumed 2.5 ps/us.

The drift tests of the converter bench (`tb/unit/io/adc_receiver_tb.sv`) were written from the tracker's specification, apart from its RTL: every fitted converter wandering at 5 ps/us for 400 us with a change of direction every 100 us, one converter running away at 25 ps/us while the others wander, and the alarm held after that converter has trained again until conv reset. Every valid word is compared with the sent stream.

| Commit | RTL | `python3 tb/unit/io/run.py` | Failures |
|---|---|---|---|
| 94db082 | shared tracking rounds | 1,020 passed, 76 failed | wander margin 373 ps against 790 required (A seed 1); runaway converter 7,417 of 30,114 valid words wrong, no alarm bit |
| c544bdb | first tracker | 731 passed, 41 failed | runaway: a probe that landed in the neighbouring eye passed, so T walked into the gap with valid high (8,923 wrong words, A seed 1); the search never ended for one parity of eye width, so some converters never became valid |
| ae3e0af | probes judged in the trained window, a failed probe confirmed three taps inside before the alarm, search ends at the first failure after the reach has grown | 1,096 passed, 0 failed | none |

At ae3e0af the runaway converter's sampling point stayed at least 797 ps from the nearest data edge until its alarm, in A seeds 1 to 4, and confirmations failed only on the runaway converter (4 of about 1,650). The receiver alone meets 166.75 MHz out of context against 164 MHz (`flow/ooc/io/run.sh build/ooc_io 1 164`). Its pinned ADC run, which also places the DAC PLL, fails with `Unable to route edge clock source 'clocks.dac_pll_clock'`, as it did at 94db082, so that script exits 1.

The tracker cost about 273 LUTs and 61 flip-flops per converter at c544bdb (synthesis, counted by instance path), when the ADC strip of A needed 2,185 LUT sites with spare against its 1,872. The strip was widened by five columns in rows 2 to 19 (4ca7c47) to 2,552 LUT sites. With the fixed tracker the strip of A needs 2,309 (90%) and of B 1,208 (`flow/check_floorplan.py` on the netlists of 4ca7c47), and the region crossing check finds no group in either variant once the lane status tap is registered in the strip.

Not checked: the tolerated rate of 6.6 ps/us and the bound on the lag before the alarm above it are derived in the chapter and not simulated at those rates. Above 6.6 ps/us the worst case of the budget can give a wrong word before the alarm; at 25 ps/us the bench saw none. A converter drifting faster than one tap per update during its search is never made valid and raises no alarm. The bench's jitter is bounded at 120 ps, so the band where a probe passes or fails at random is hardly exercised, and no data lane drifts against its frame lane.
