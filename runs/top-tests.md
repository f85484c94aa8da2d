# Top-level testbench

The suite was run with `make -C tb/top run-all` on the shared machine, three simulations at a time, with other jobs running (load average 6 to 15). The first run used the tree of commit 04480d7 with the timed delay cells, the only build there was then. The final runs used commit 5120a40, which holds the slot timer fix below, together with the testbench changes of this record. They were made once in the zero-delay build, now the default, and once with `DELAY_CELLS=timed`.

## Results

Times are wall-clock seconds per case, including the checker.

| Case | A, 04480d7 | A, zero | A, timed | B, 04480d7 | B, zero | B, timed |
|---|---|---|---|---|---|---|
| `normal` | pass, 90 | pass, 55 | pass, 120 | pass, 100 | pass, 44 | pass, 105 |
| `pps_wrap` | pass, 59 | pass, 33 | pass, 67 | | | |
| `nco_switch` | pass, 60 | pass, 28 | pass, 60 | pass, 64 | pass, 27 | pass, 71 |
| `tick_timing` | pass, 112 | pass, 48 | pass, 99 | pass, 102 | pass, 49 | pass, 104 |
| `acceptance` | pass, 70 | pass, 35 | pass, 67 | pass, 71 | pass, 35 | pass, 75 |
| `duplicates` | pass, 66 | pass, 33 | pass, 65 | | | |
| `incomplete` | pass, 82 | pass, 29 | pass, 75 | | | |
| `link_loss` | fail, 120 | pass, 65 | pass, 122 | | | |
| `conv_restart` | pass, 144 | pass, 81 | pass, 145 | pass, 115 | pass, 68 | pass, 127 |
| `config_retention` | fail, 114 | pass, 57 | pass, 125 | | | |
| `resets` | pass, 122 | pass, 69 | pass, 130 | | | |
| `tx_advance` | fail, 79 | pass, 35 | pass, 92 | fail, 65 | pass, 35 | pass, 70 |
| summary | 9 passed, 3 failed | 12 passed | 12 passed | 5 passed, 1 failed | 6 passed | 6 passed |

Variant B runs only the six cases whose data path differs between the variants. The checker test passed 12 of 12 in every run. `tx_advance` now holds two more slots than at 04480d7, for the return of the advance to zero.

| Whole run | 04480d7, timed | final, zero | final, timed |
|---|---|---|---|
| `run-all`, both variants | 11 min 50 s | 7 min 38 s | 12 min 48 s |
| build of one variant | about 70 s | 85 to 89 s | 89 to 94 s |
| simulation speed | 9 to 12 us/s | 17 to 26 us/s | 9 to 11 us/s |

## tx_advance: a transmit boundary lost when the advance changes

At 04480d7 both variants failed on DAC 0 only, variant A with

```
ERROR DAC 0: 1682 of 19960 samples differ, first in slot 1004 at sample 1482 of the slot (DAC sample 15242): expected -2062, got -2063
```

Two faults met in this case. The testbench gave slot m the advance in force at its own tick, but the transmit boundary of m comes before the nominal boundary of m and uses the advance latched at the boundary of m − 1. The engine was wrong as well. The slot timer took new transmit points at the handover, two cycles before the nominal boundary, while a chain without advance has its boundary in the last cycle of the slot. When antenna 0 went from 0 to 8 the boundary of slot 1005 was lost. Antenna 0 sent 1005 as zeros with the NCO still on 1004, and at the boundary of 1006 its gate found the marker of 1005 at the head and sent 1006 as zeros too. A change to zero gave the boundary twice.

`slot_timer` now keeps the new transmit points in `tx_point_next` from the handover and applies them in the last cycle of the slot (in commit 5120a40). The testbench records the advance latched at the boundary before. Slot n+1 is now shortened by 16 cycles, so the gate of antenna 0 meets its last data entry at the boundary of n+2. It then sends n+2 as zeros and counts it, as the gate rules of the DSP chapter require, and the case expects exactly that. The case also sets the advance back to 0 four slots later. With the old timer and the new testbench the case fails at slots 1005 and 1006 and again at 1009, where the boundary came twice. With the fixed timer every other slot matches exactly on every antenna in both variants.

## config_retention: the first slot of a timeline not counted

```
ERROR port 0 tick 805: zero slots 0, expected 1 to 2
ERROR ZERO_SLOTS 2, expected 3 to 3
```

This case starts its timeline with transmit advances of 6, 10, 2 and 4. A chain with an advance has no boundary for the first slot, so it sends that slot as zeros without a gate decision and gives no `slot_zeroed` pulse. ZERO_SLOTS counts a downlink slot that any enabled antenna sent as zeros, so the engine was wrong. `slot_timer` now marks the first slot as zeroed at the start when an enabled chain has an advance. `pps_wrap` and `conv_restart` had passed because antenna 0 had no advance in them.

## link_loss: a fragment in flight at the decision

```
ERROR DAC 0: 1608 of 41472 samples differ, first in slot 189 at sample 1493 of the slot (DAC sample 22525): expected -727, got -729
```

The ticks showed slot 190 counted as zeros. A monitor added to a scratch copy of the testbench printed

```
361835106 DEBUG claim accept 01 slots 190 191 fragments 7 7
364626971 DEBUG decision slot 190 play 0 all_complete 0 links 1 downlink 1 complete 01111111
364946956 DEBUG commit 01
```

Fragment 7 of slot 190 was still arriving on port 0 at the decision and was committed 0.3 us later, so the engine was right to send zeros. The testbench had expected data because both links were up. A short-slot fragment takes 3.5 us on the wire, so one port carries only seven of the eight fragments of a slot, and during the failover port 0 fell behind by about 3 us per slot. At full length one port carries a whole slot.

The testbench now bounds the time of each decision from the tick of the slot before and takes the end of every fragment on the wire from the PHY model. It expects zeros when the last fragment ends after the latest decision time and allows either outcome when it ends within 3 us before it. Slot 190 of `link_loss` was the only slot of any case inside that margin, in both final runs. No slot fell after the latest decision time, so that branch was not exercised.

## Speed

The delay cells of the ADC lanes took most of the time. The transport-delay DELAYF model puts each delayed lane edge at its own event time, and Verilator evaluates the whole design at each one. On `normal` of variant A, in runs side by side, the timed cells took 105 s and a zero-delay DELAYF 71 s, while a queue model of the SRAM DELAYG in place of its per-edge delay took 100 s. On `pps_wrap` the DELAYG queue model gave 30 s against 29 s without it, so the SRAM cells stay timed.

The zero-delay build therefore replaces only DELAYF, with `tb/top/zero_delay/DELAYF.sv`, whose output follows its input, and makes the ADC source change its lanes half a bit after the clock edge, so that every edge samples the middle of a bit. This also removes two of the source's three event times per bit. Folding the 2 ns of the SRAM DELAYG into the SRAM model was tried as well and dropped. The later drive window fought the engine's writes at the pins:

```
ERROR 3124 SRAM cycles with the data bus fought over
```

Both builds capture every ADC bit on the same ECLK edge. In the final runs the ADC, uplink, DAC, tick and schedule logs of the two builds were byte for byte the same in all 18 cases, tick times in picoseconds included.

## Not run

The full-length runs (`make -C tb/top full`), coverage, the gate-level smoke test and the four-state run were not run for this record. Neither build exercises the delay search of lane training. A scratch build that printed `lane_status` showed tap 64 on every converter in both, because the models have no setup or hold window and every tap captures the same bits. The converter I/O unit test that covers the search was not rerun. The checker models a change of transmit advance only in whole IQ samples and refuses any other step, and no case makes one. The late branch of the arrival rule, a fragment after the latest decision time, was never reached.

## All cases on both variants

Five cases were added from the specification: `pps_phase` (timelines started from PPS edges in both conv cycle phases), `late_fragment` (the late branch of the downlink decision), and `receive_resets`, `conv_reset` and `dac_reset` (each domain reset that the board can cause on its own, in mid-traffic, with an access in the first cycle after it ends). Every case now also fails on a chain boundary, DAC sample change or chain strobe off the converter strobe phase. `make -C tb/top run-release` runs all 17 cases on both variants. It was run on commit 92ce34b with the new testbench, zero-delay input cells, load average 9 to 16, in 17 min 53 s: 34 passed, 0 failed.

| Case | Simulated | A | B |
|---|---|---|---|
| `pps_phase` | 1,073 us | pass, 108 s | pass, 103 s |
| `late_fragment` | 724 us | pass, 68 s | pass, 65 s |
| `receive_resets` | 724 us | pass, 73 s | pass, 67 s |
| `conv_reset` | 1,248 us | pass, 116 s | pass, 116 s |
| `dac_reset` | 724 us | pass, 73 s | pass, 68 s |
| the twelve earlier cases | 674 to 1,335 us | pass | pass |

Each new check was seen to fail once on a planted fault in variant A at 92ce34b:

| Fault | Case | Failure |
|---|---|---|
| timer start not held to the strobe phase | `pps_phase` | off-strobe boundaries in the strobe-cycle timeline only |
| decided slot still accepts frames | `late_fragment` | FRAME_DROPS 0, expected 1 |
| receive FIFO refuses writes for 24 cycles after its rx reset | `receive_resets` | fragment counted as foreign, wrong data on every DAC |
| conv keeps only the first configuration copy after its reset | `conv_reset` | engine never ready |
| DAC reader not restarted by a dac reset | `dac_reset` | crossing still started during the reset, no restart counted |

The dac domain cannot be reset alone by the board, because its PLL takes the conv clock as reference, so `dac_reset` forces the DAC PLL lock low for 2 us instead. sys and ctl share the board reset. The specification's resets section says both. The `conv_reset` fault fails at bring-up rather than at the write in the first cycle, because the configuration is copied into conv continuously and no local fault loses only that write.

CI (`run-all`) runs `normal` on both variants and every other case on one of them, in 9 min 22 s to 9 min 42 s against 9 min 02 s to 10 min 27 s before. The testbench reads a few signals inside `qru_top` by name (the chain strobes and boundaries, the rx reset, the DAC PLL lock and the DAC crossing status); these checks are compiled out of the gate-level run. Not run here: full-length slots and the timed delay cells for the six older cases on B. At 9add62d (the slot buffer chain, the local strobes) the CI set passed 18 of 18 before the new cases landed.

## Gain and received power

The testbench now sends the per-antenna gains in every control packet, writes DEFAULT_GAIN, checks the powers and flag 5 of every tick against power records of the model, checks every chain boundary against the nominal boundary and every TX chain's `dac_sample` against the model at the fixed latency of 152 cycles (A) or 90 (B), and reads RX_POWER, RX_POWER_SLOT and TX_SATURATIONS. Two cases were added, `gain_slots` and `power_resets`. The suite was first run on the release 1.0 RTL, where the new checks must fail, and then on the tree of commit 8600726, which holds the gain and power RTL of commit 2520899 merged with the testbench, in `make -C tb/top run-release` (all 20 cases on both variants, four at a time, load average 7 to 10 from other jobs). It took 29 min 51 s.

On the release 1.0 RTL `normal` passed every older check and failed the new ones as it must:

```
ERROR port 0 tick 2010: flag 5 0, expected 1 (whole bits [1, 1, 1, 1])
ERROR TX 0 boundary of slot 2008 at strobe 45119, expected 45114 (0 samples of advance and 10 cycles of gain stage before the nominal boundary)
```

### Results at 8600726

| Case | Simulated | A | B | New checks judged on A (ticks, with flag 5 expected) |
|---|---|---|---|---|
| `normal` | 1,257 us | fail, 152 s | fail, 160 s | 24, 18 |
| `pps_wrap` | 709 us | fail, 107 s | fail, 78 s | 26, 20 |
| `nco_switch` | 674 us | fail, 73 s | fail, 80 s | 24, 18 |
| `tick_timing` | 1,096 us | fail, 136 s | fail, 160 s | 44, 32 |
| `acceptance` | 749 us | fail, 107 s | fail, 105 s | 30, 24 |
| `duplicates` | 699 us | fail, 90 s | fail, 105 s | 26, 20 |
| `incomplete` | 724 us | fail, 82 s | fail, 97 s | 28, 22 |
| `link_loss` | 1,067 us | fail, 151 s | fail, 138 s | 51, 45 |
| `conv_restart` | 1,410 us | fail, 209 s | fail, 164 s | 48, 36 |
| `config_retention` | 1,428 us | fail, 179 s | fail, 161 s | 20, 14 |
| `resets` | 1,150 us | fail, 181 s | fail, 172 s | 34, 16 |
| `tx_advance` | 774 us | fail, 97 s | fail, 112 s | 32, 26 |
| `pps_phase` | 1,073 us | fail, 162 s | fail, 137 s | 40, 28 |
| `late_fragment` | 724 us | fail, 104 s | fail, 116 s | 28, 22 |
| `receive_resets` | 724 us | fail, 108 s | fail, 112 s | 28, 22 |
| `conv_reset` | 1,323 us | fail, 190 s | fail, 184 s | 48, 36 |
| `dac_reset` | 724 us | fail, 113 s | fail, 113 s | 28, 22 |
| `pps_jitter` | 5,547 us | fail, 834 s | fail, 743 s | 406, 394 |
| `gain_slots` | 1,103 us | fail, 152 s | fail, 165 s | 28, 22 |
| `power_resets` | 1,175 us | fail, 165 s | fail, 161 s | 52, 38 |

The checker test passed 34 of 34. Every testbench verdict is a pass, and in all 40 runs the checker reports one kind of error only, the missing start boundary below. Every other comparison matches exactly: uplink words, DAC samples at the pins, chain DAC samples at 152 and 90 cycles, the chain boundaries of every later slot, the powers and flag 5 of every tick (zeros in the first two ticks of each timeline and after the sys reset), and in `gain_slots` TX_SATURATIONS (282, 550, 558 and 143 on A, 556 and 1,098 on B, as the model counts) and the RX_POWER registers.

### Start boundary of the TX chains

```
ERROR TX 0 start boundary of slot 2007 at strobe None, expected 43583 with the enable clear
```

The Slot timer section of the Specification chapter gives every TX chain a boundary in the start cycle with its enable clear, so that the first slot is sent as zeros and stale FIFO entries are discarded. The RTL gives no TX chain a boundary before that of the second slot (strobe 45114 for slot 2008 in `normal` of A, 5 samples before the nominal boundary at 45119, as specified). Its slot timer follows the earlier text of the specification, in which no chain had a boundary for the first slot. The DAC output matches the model in every case, because every first slot is sent as zeros either way, so the difference shows only in the chain boundary log and in what a chain with an advance does with its gate at a start. Every case fails on it, each timeline once per antenna. The check was not relaxed. Until the timer gives the start boundary, the `top` check of the planted faults fails on the unmodified tree, and F020 cannot be judged.

### Testbench faults found on the way

`power_resets` first expected the slot of the sys reset as data. The reset empties the prefetch FIFOs, so that slot turns to zeros part way through (from sample 401 of slot 18007 on A), and its filter tail runs into the next slot. Both slots are now skipped, and the chain output was seen to go to zero there:

```
ERROR chain DAC 0: 1160 of 21504 samples differ at the fixed latency of 152 cycles, first in slot 18007 at sample 401: expected -8287, got -8289
```

`gain_slots` on B expected the written DEFAULT_GAIN of antennas 2 and 3, which the register map makes read as zero in variant B. The sys reset was also moved from 0.4 to a quarter of a slot after the boundary and the receive delays of `power_resets` kept to 64 samples, so that the records of the slot before are in sys at the reset and RX_POWER_SLOT can be read before the next tick in a short slot.

### Planted faults of the change

Rows F017 to F024 were drawn with `draw --changed-since 9f3c427 --kind rtl` over the lines of the gain and power RTL after it was merged: F017 with seed 21 and `--ci`, F018 to F022 with seed 22, then F022 and F023 with seed 23 and F024 with seed 24 in place of the rows below. The first F022 (an index one past `counted_line` in `power_meter.sv`) did not build and was pruned, so its id was drawn again.

| Row | Line | Check | Result |
|---|---|---|---|
| F017 | `gain_stage.sv`, output load condition inverted | dsp-chains (CI) | caught |
| F018 | `frame_receiver.sv`, high byte of the antenna 0 gain stuck at 0 | downlink | missed |
| F019 | `gain_stage.sv`, reset value of `output_i` | dsp-chains | equivalent |
| F020 | `control_registers.sv`, default slot direction from bit 1 only | top | cannot run |
| F021 | `power_record.sv`, requested slot stuck at all ones | dsp-chains | missed, then caught |
| F022 | `tx_chain.sv`, Q into the first interpolator stuck at 0 | dsp-chains | caught |
| F023 | `power_meter.sv`, square line one stage longer in variant B | dsp-chains | equivalent |
| F024 | `serial_multiplier.sv`, Booth digit stuck at 0 | dsp-chains | caught |

F021 was missed at first because `power_record` is built only into `qru_top`, and the DSP testbench did not contain it. The receive testbench now passes each chain's records through a `power_record` on a sys clock of its own and checks the match, and F021 was then caught. F019 and F023 were shown equivalent by reading, as the table says. F018 is missed by the downlink unit testbench, which sends no control body with gains. The same fault planted in a scratch copy and run in `gain_slots` on A is caught at the top level:

```
ERROR DAC 0: 5940 of 19968 samples differ, first in slot 4604 at sample 1497 of the slot (DAC sample 35282): expected -4229, got -4228
ERROR TX_SATURATIONS 0 reads 5, the model counts 282
```

The downlink testbench needs a gain case for the row to be caught by its own check.

### Not run

The timed delay cells, full-length slots, coverage, the gate-level smoke test and the four-state run with the new cases were not run for this record (the four-state suite of `flow/run_tests.py` passed 88 of 88). `run-all` took 1,281 s in `flow/run_tests.py` with other jobs on the machine, against 9 to 10 minutes before the two cases were added. The case of the design review for a timer stop with a free-running restart 20 us later while a slot plays (row G6) was not written.

## After the merge of the gain and power RTL with its testbench

### power_resets: the slot cut by a sys reset

`power_resets` of B had failed since the testbench met the gain and power RTL:

```
ERROR DAC 0: 16 of 23040 samples differ, first in slot 18008 at sample 1 of the slot (DAC sample 39944): expected 880, got 0
ERROR chain DAC 0: 16 of 19968 samples differ at the fixed latency of 90 cycles, first in slot 18008 at sample 1: expected 880, got 0
```

The sys reset comes a quarter slot into slot 18007 (n). It empties the prefetch FIFOs, so the gates underrun and send the rest of n as zeros, which the Transmit chain section of the DSP chapter requires. After the reset the engine waits for a slot event, as the Restart and resets section of the Downlink chapter states, so n + 1 (18008) is never decided, gets no marker and goes out as zeros. The RTL does both. The checker could only play slot n as all data or all zeros. All zeros missed its precursor in the last samples of n − 1, and all data left a filter tail in the first 16 samples of n + 1 (27 DAC samples of interpolator reach in B), where the engine sends zeros. A later testbench change had skipped n + 1 whole to pass, which left the zeros that the specification promises for n + 1 unchecked.

The schedule can now mark a slot `cut`. Its own samples are not compared, and the model plays its data for the first half of the slot and zeros after, which gives the exact precursor and tail for any cut more than a filter span from the ends. `power_resets` expects n cut and n + 1 zeros. The same simulation output, judged three ways:

| Expectation for 18007, 18008 | B, this tree | B, release 1.0 RTL |
|---|---|---|
| skip, either (before) | 16 samples differ per DAC | 16 samples differ per DAC |
| skip, skip | pass, 18008 not compared | pass, 18008 not compared |
| cut, zero (now) | pass, 39,872 chain samples compared in the second timeline | no DAC or chain DAC sample differs |

The release 1.0 run used the RTL of d56af60 with this testbench and the same stimulus. It fails the power and chain boundary checks, as it must (`flag 5 0, expected 1`, `TX 0 boundary of slot 8001 at strobe 13831, expected 13826`), and its DAC samples behave exactly as above, so the cut slot is not new with the gain and power change. `power_resets` passes on both variants with the new expectation, and the checker self-test rejects a whole slot expected as cut (36 of 36).

### stop_restart: timer stop and free-running restart (design review G6)

The timer enable is cleared 0.9 slot after a tick, after the decision of slot n + 1, so its marker and first words are in every prefetch FIFO. The stop took effect in slot 6004, and a free-running start at SFN 700 followed 24.1 us later. The testbench sends the second slot of the new timeline at its first tick. At the start the FIFOs of antennas 0 and 1 were not empty, every TX chain took its start boundary with the enable clear, slot 14000 was zeros and counted, and 14001 on played their data.

The first run failed in B only:

```
ERROR DAC 0: 39 of 13824 samples differ, first in slot 14000 at sample 1515 of the slot (DAC sample 18263): expected 22, got 20
ERROR chain DAC 0: 23 of 12288 samples differ at the fixed latency of 90 cycles, first in slot 14001 at sample 1: expected -11170, got -14874
```

The start boundary comes in the start cycle and the TX boundary of the second slot G cycles before the nominal boundary, 3,062 cycles later at advance 0, which is not a multiple of 2R (8 in B, 16 in A). The DSP chapter (Strobes and boundaries, Irregular boundaries) leaves the outputs across such a step unspecified, and in B the first interpolator restarts its job and the gain's aux request there. Every earlier case sent no data for the second slot of a timeline, so the step only ever met zeros. The checker now leaves out the DAC samples within the interpolator reach (49 DAC samples in A, 27 in B) of the IQ samples next to the step, and compares every other sample of the two slots. A passed before and after the change.

The case was seen to fail in B on a scratch copy whose timer gives no start boundary (`|| start_ahead` left out of the TX boundary in `slot_timer`). The stale marker of slot 6005 is then at the head at the boundary of 14001, which goes out as zeros and is counted:

```
ERROR port 0 tick 14002: zero slots 4, expected 3 to 3
ERROR DAC 0: 1519 of 13824 samples differ, first in slot 14001 at sample 32 of the slot (DAC sample 18192): expected -7481, got 0
ERROR TX 0 start boundary of slot 14000 at strobe None, expected 16754 with the enable clear
```

| Variant | `stop_restart` | `power_resets` |
|---|---|---|
| A | pass, 771 us simulated, 120 s | pass, 1,175 us, 204 s |
| B | pass, 771 us, 110 s | pass, 1,175 us, 176 s |

Note that the Slot timer section of the specification says the DAC outputs at zero gain equal those of release 1.0 with two exceptions. Release 1.0 gave a chain at advance 0 its start boundary at the start as well, but the next one a whole slot later, so this step is a third difference, seen only when the second slot of a timeline carries data. The specification does not list it.

### CI time

`make ci` was timed at `nice -n 19` on commit 71821f0 from an empty build folder, with other jobs holding the load average at 14 to 17 on 15 cores. It took 28 min 47 s against an aim of 20 minutes:

```
top-level                    58 passed    0 failed  exit 0 (1403 s)
166378 passed, 0 failed
lint exit 0, tests exit 0, synthesis and packing exit 2 and 0, floorplan exit 1, region crossings exit 0
166381 passed, 2 failed
```

The top-level suite sets the time. It starts about 260 s into the test run, when the converter I/O suite frees its worker, and takes 1,403 s: two Verilator builds one after the other, the checker self-test, and 22 cases three at a time that add up to 3,105 s of wall time (87 to 205 s each, `conv_restart` of A the longest, `stop_restart` 106 s). The other suites end within 7 minutes, and synthesis runs beside them. Running four to six cases at a time, or moving the longest cases to `run-release`, are the ways back to 20 minutes. Neither was tried.

The two failures are not in the test suites. Synthesis of A fails its resource growth check (`LUTs grew by 2275, more than a tenth of the touched units (1705.8)`, as in `runs/gain-resources.md`), and the floorplan budget finds the left region of A short of LUTs (2,279 needed with growth and spare against 1,872). Neither is in the known-issues list of the README.

### Not run

`run-release` was not run for this record. Of the cases outside the CI set, only `power_resets` on A and `stop_restart` on B were run, in the runs above. The timed delay cells, full-length slots, coverage and the gate-level smoke test were not run.

## config_write_boundary: configuration writes at a slot boundary

The case writes two configuration sets through SPI, one register per frame as the board controller does. The sets differ in every field that a slot takes from the registers:

| Register | Set 0 | Set 1 |
|---|---|---|
| DEFAULT_SLOT | 0x00F3, both directions on every antenna | 0x00D2, downlink only, antenna 1 off |
| DEFAULT_FREQUENCY | 0x40800000 | 0x3F400000 |
| DEFAULT_PHASE | 0x1234 | 0xC001 |
| DEFAULT_GAIN 0 to 3 | 0x0000, 0x2000, 0xC000, 0x7FFF | 0x4000, 0xE000, 0x1000, 0x0000 |
| RX_DELAY 0 to 3 | 0, 8, 0, 16 (B 0, 4) | 8, 0, 16, 0 (B 4, 0) |
| TX_ADVANCE 0 to 3 | 0, 8, 16, 24 (B 0, 4) | 8, 0, 24, 16 (B 4, 0) |

Each write is held before its last SCK edge and released so that its copy reaches conv at a chosen offset from cycle 0, predicted from the arrivals of the configuration copies. Every timeline starts on a 1PPS edge placed for its offset with one set 0 register timed to land there, once a default register and once a delay or an advance. The timeline then takes set 1, each register landing near a nominal boundary at the offset the arrivals give, and runs out on set 0 without downlink data. Every slot is judged at the chain inputs and from its uplink frames. Every use of a register in a slot must show one value, old or new. For the writes that landed at one offset from the same kind of boundary, every slot that uses an old value must come before every slot that uses a new one. The checker then compares the uplink, the DAC pins, the chain timing and the ticks with the model on the values found.

Every copy reached conv in a cycle of one strobe phase in both variants, with arrivals 10 to 12 conv cycles apart, so only the odd offsets from cycle 0 could be reached. The case covered -5, -3, -1, +1 and +3 at the start and at a boundary. The even offsets -6 to +2 were not checked.

### Results

| Offset | Start, 7049d4d | Boundary, 7049d4d | Start, fix | Boundary, fix |
|---|---|---|---|---|
| -5 | one switch | mixed | one switch | one switch |
| -3 | one switch | mixed | one switch | one switch |
| -1 | mixed, first slot split | mixed | one switch | one switch |
| +1 | mixed | mixed | one switch | one switch |
| +3 | one switch | mixed | one switch | one switch |

A and B gave the same verdicts. The runs at 7049d4d failed with

```
ERROR slot 2240 runs on a mix: DEFAULT_SLOT is 0xd2 or 0xf3 around it, uses show RX 0 enable 0x0, RX 1 enable 0x1, RX 2 enable 0x0, RX 3 enable 0x1, uplink sent 0x1
ERROR start, offset 1: a slot uses the old value of one write after a slot that uses the new value of another
OFFSET start 1: MIXED (DEFAULT_FREQUENCY 0:old 1:new 2:new, TX_ADVANCE 1 1:old 2:new)
OFFSET boundary -3: MIXED (... RX_DELAY 0 -1:old 0:new 1:new 2:new, TX_ADVANCE 0 -1:old 0:old 1:new 2:new ...)
```

At a timeline start the timer of 7049d4d reads the default configuration in the start cycle, one cycle after the start decision. A chain without receive delay takes its boundary in the start cycle from the bus that still holds the copy of the decision cycle, while the delayed chains and the uplink direction take the copy of the start cycle. A default register landing at -1 therefore splits the first slot between the antennas (0 and 2 against 1 and 3 above). The start latches the advances for the second slot, whose default configuration is read in the middle of the first, so an advance landing after the start gives the second slot an old advance with a new configuration. At a running boundary the timer latches slot n's receive delay at its own nominal boundary, its advance at the boundary before and its default configuration in the middle of slot n − 1, so a write near a boundary mixes a slot at every offset. This follows from the rule of that specification, which latches delays and advances at each nominal boundary, and not from d7d4e94 alone.

The fix is the slot timer of commit c3c6a67 (branch wt-timer at 40a8a03, with 31085f3 and the comment change of c6dfd06). It takes every field of slot n + 1 from the copy of the apply cycle of slot n and the first slot from the copy of the start decision. Its `slot_timer.sv` was checked out into the worktree for the build only and taken out again. Both variants passed, testbench and checker:

| Run | Simulated | Wall | Testbench | Checker |
|---|---|---|---|---|
| A, 7049d4d | 7,553 us | 586 s | fail, 8 errors | pass |
| B, 7049d4d | 5,219 us | 358 s | fail, 8 errors | pass |
| A, fix | 7,553 us | 536 s | pass | pass |
| B, fix | 5,219 us | 355 s | pass | pass |

The checker passes at 7049d4d as well. The split first slot goes out as zeros and its uplink words are not compared, and every other slot shows one value per register, which the pins match. All four runs used the testbench and checker of commit 78417ad.

Commands, with three simulations on the shared machine at a load average of 5 to 26:

```
make -C tb/top run ANTENNAS=4 CASES=config_write_boundary
make -C tb/top run ANTENNAS=2 CASES=config_write_boundary
git checkout wt-timer -- rtl/control/slot_timer.sv
make -C tb/top build ANTENNAS=4 BUILD=$PWD/build/tb_top_fix2
make -C tb/top build ANTENNAS=2 BUILD=$PWD/build/tb_top_fix2
git checkout HEAD -- rtl/control/slot_timer.sv
python3 tb/top/run_cases.py --jobs 1 --slot-cycles 3072 --settings tests/cases/top/slot_settings.txt \
  --adc-tones tests/cases/top/adc_tones.txt \
  --variant build/tb_top_fix2/antennas4_slot3072_zero/obj/qru_top_tb build/tb_top_fix2/antennas4_slot3072_zero config_write_boundary
```

The first runs of the case expected zeros on a chain whose advance grew after a slot without data, and the checker compared the uplink slots on both sides of a change of receive delay, which the model refused (`model record too short`). A grown advance now zeros the next slot only after a slot that played data, as in `tx_advance`, and the checker leaves the uplink slots beside a change of receive delay uncompared, because the DSP chains chapter leaves their samples unspecified. The checker test still passes 36 of 36, and `normal`, `tx_advance` and `conv_reset` still pass on A at d8d4f6d with the changed testbench and checker (95, 57 and 96 s). No other case was rerun.

### Not checked

The even offsets were not reached, the cycle two before a nominal boundary among them. The first slot's uplink words are not compared with the model, because the checker leaves out the first slot of every timeline, so the split at -1 is seen at the chain inputs and in the uplink direction. Set 1 has no uplink, so its NCO settings reach the pins only on the TX side. Both sets keep the downlink bit of DEFAULT_SLOT set, so the sys copy of the default configuration, which the downlink decision reads, takes no part in the case. Full-length slots and the timed delay cells were not run. The case is outside `run-all` and is listed as a known miss while the timer of 7049d4d stands.
