# Planted faults

The table in `tests/faults.csv` was drawn before any run: F001 to F003 with `draw --count 3 --seed 1 --ci`, F004 to F009 with `draw --count 6 --seed 2`, then F003 marked equivalent and F010 drawn in its place with `draw --count 1 --seed 3 --ci --kind rtl`. No fault had been planted when these rows were written. F013 to F015 were drawn later from the tree of commit 56123e8, one at a time with `draw --count 1 --kind rtl` and seeds 6 to 8, each in place of a row shown equivalent.

F003 was shown equivalent by reading the line. `owner_active[p]` is one bit wide, so `'1` is the same value as the `1'b1` it replaces. The `stuck-at` operator now skips a right side that already is the stuck value, and F003 stays listed.

## First CI run

The first `run --ci` caught F001 and reported F002 and F010 as `cannot run`, because the build gate failed on the unmodified tree:

```
%Error-MODMISSING: rtl/uplink/slot_buffer_bank.sv:13:3: Cannot find file containing module: 'PDPW16KD'
F002  cannot run   rtl/sram/sram_write_buffer.sv:26  stuck-at  sram: the unmodified tree does not build either
1 passed, 2 failed
```

The gate was a Verilator lint of `qru_top` with the simulation models in `tb/prims`, which have no PDPW16KD. It now elaborates both variants with `read_slang` and the ECP5 black-box library, as `flow/synth.sh` does, in about 2.5 s per variant. The second CI run caught all three faults in 80 s.

## Copies taken from a moving tree

The first run of the other rows caught F004, F005, F007 and F009 and missed F008. F009 reported `now line 334`, so `rtl/downlink/downlink_ring.sv` had changed since the draw, and a run of F011 a few minutes later found the downlink testbench failing on the unmodified tree with the same messages that had counted as catching F009:

```
FAIL 1367244000: revoked frame left its fragment incomplete
FAIL 2066836000: antenna 0 slot 2033: 384 words, 48 wrong
check downlink     fails on the unmodified tree (exit 0, 55 s)
```

Each job had copied the working tree when it started, so the baseline and the faulty copy could hold different sources. A run now copies the tree once into a snapshot and makes every copy from it. The F009 result from that run was discarded. F009 was run again once the downlink testbench passed on the unmodified tree (1182 passed), and it was caught (`FAIL 2330260000: flush left no complete or decided bit`).

| Item | Before | After |
|---|---|---|
| build gate on the unmodified tree | fails, PDPW16KD has no model | passes, both variants |
| CI set (F001, F002, F010) | 1 caught, 2 cannot run | 3 caught in 73 to 80 s |
| source of the copies in one run | working tree, when each job starts | one snapshot per run |
| F009 | caught, against a baseline from other sources | caught, against a passing baseline |

## Misses

F008 (`position <= '1` in the reset branch of `uplink_framer`) was missed by the uplink testbench. It is equivalent, because `position` is reloaded to zero at the same edge that sets `in_header`, and `header_byte` reaches `byte_data` only while `in_header` is set. F011 was drawn in its place. F011 (`owned <= '1` in the reset branch of `frame_receiver`) was missed by the downlink testbench and is equivalent too. `owned` is read only outside IDLE, and the `take` that leaves IDLE always writes it. F012 was drawn in its place.

F012 is a real miss and stays listed without a reason. With `count <= '1` in the underrun branch of `mac_transmit`, the FCS state starts at 7 and sends five bytes after the error byte instead of four. The MAC testbench checks that an underrun frame carries `tx_er`, has a bad FCS and fails at the far end, but it does not check the length of that frame. The full run fails on F012 until the testbench checks it. F012 is outside the CI set, so CI is not affected.

```
check mac          passes on the unmodified tree (19 s)
F012  missed         rtl/mac/mac_transmit.sv:81  stuck-at  mac: exit 0, 21 s
0 passed, 1 failed
```

## Aborted frames in the MAC testbench

The transmit monitor of `mac_tb` now checks an underrun frame against the underrun rule of the Ethernet MAC chapter, section Transmit. After the SFD it must carry exactly the bytes taken from the source without TX_ER, one byte time with TX_ER, and four bytes holding the complement of the correct FCS over every byte sent before them, the error byte included. The frame must then end. The receive checker expects the bytes taken and the error byte, with `rx_fcs_error` and neither `rx_good` nor `rx_overflow`. Three directed underruns were added, after the first byte and before the last byte of a 60-byte frame and at byte 8,000 of a 9,014-byte frame, each followed at once by a complete frame. F012 now fails 14 cases, two for each of the seven underrun frames.

```
FAIL 4251314000: underrun frame cut after 1 of 60 bytes has 7 byte times after the sfd, expected 6
FAIL 4251504000: an underrun frame comes back up to its error byte, 2 bytes, got 3
mac: 1332 passed, 14 failed
```

Two other changes to `mac_transmit` were tried in a scratch copy and both were caught. The correct FCS sent in place of its complement failed `an underrun frame fails its fcs at the far end`. The error byte sent without TX_ER failed the TX_ER case on every underrun frame. The unmodified tree gives `mac: 1346 passed, 0 failed` and `mdio: 27 passed, 0 failed`.

## Full run at 56123e8

The whole table was run once with `run --jobs 3`, in a copy of commit 56123e8 that held the two testbench changes of this record, because the working tree then also held unfinished changes to the MAC transmit clock. It took 21 minutes on three cores. F013 to F015 were drawn after it and run with `run --ids F013 F014 F015`.

```
check sram         fails on the unmodified tree (exit 1, 21 s)
check top          passes on the unmodified tree (1085 s)
F002  cannot run     rtl/sram/sram_write_buffer.sv:26  stuck-at  sram: check 'sram' fails on the unmodified tree (exit 1, 21 s)
F006  missed         rtl/control/slot_timer.sv:240  stuck-at  top: exit 0, 1022 s (now line 295)
F012  caught         rtl/mac/mac_transmit.sv:81  stuck-at  mac: exit 1, 42 s
7 passed, 2 failed
```

F012 is caught. F006 (`slot_event_flags = '1` as the default in the `always_comb` of `slot_timer`) was missed by the top-level testbench and is equivalent. The three assignments after the default set the RESUMED, PPS_ALIGNED and FREE_RUN bits, and the flags pass unchanged through the crossing into sys and the uplink engine to `uplink_scheduler`, which reads only those three bits. F013 and F014 were missed and are equivalent by their arithmetic. In F013, `GROUPS` stays at 8 for the 60 banks of both variants and at 1 for the 4 banks of the reduced slot. In F014, the longer delay line of `halfband_interpolator` adds stages above every tap that is read. F015 (`control_drop <= '1` in `frame_receiver`) was caught by the downlink testbench in 78 s.

F002 reports `cannot run` because the SRAM testbench now fails on the unmodified tree. Its new case finds the FPGA and the part driving DQ together at every write followed by a read, as the SRAM controller chapter states in Timing budget, and at the FPGA pins also at every read followed by a write. The fault itself is still seen. In the F002 copy the testbench failed 866 cases, most of them wrong read data.

```
FAIL 9888000: read of 33099 gave eca8230c, expected 4d0dfb93
65549 passed, 866 failed
```

The CI set gives the same result with `run --ci` in 83 s, so CI fails on F002 until the SRAM testbench passes on the unmodified tree.

```
F001  caught         constr/pins.lpf:102  move-locate  pin plan: exit 1, 0 s
F002  cannot run     rtl/sram/sram_write_buffer.sv:26  stuck-at  sram: check 'sram' fails on the unmodified tree (exit 1, 21 s)
F010  caught         rtl/dsp/halfband_mac.sv:139  stuck-at  dsp-chains: exit 2, 30 s
2 passed, 1 failed
```

| Fault | Before | After |
|---|---|---|
| F002 | caught | cannot run, the SRAM testbench fails its DQ overlap case on the unmodified tree |
| F006 | not run | missed, equivalent |
| F012 | missed | caught, 14 cases |
| F013, F014 | not drawn | missed, equivalent |
| F015 | not drawn | caught |

## Results

| Fault | Line | Operator | Check | CI | Last result |
|---|---|---|---|---|---|
| F001 | constr/pins.lpf:102 | move-locate | pin plan | yes | caught |
| F002 | rtl/sram/sram_write_buffer.sv:26 | stuck-at | sram | yes | removed, line gone |
| F003 | rtl/downlink/downlink_ring.sv:318 | stuck-at | downlink | yes | equivalent, not run |
| F004 | constr/pins.lpf:28 | drop-io-type | pin plan | no | caught |
| F005 | constr/pins.lpf:55 | drop-io-type | pin plan | no | caught |
| F006 | rtl/control/slot_timer.sv:240 | stuck-at | top | no | missed, equivalent |
| F007 | rtl/dsp/halfband_mac.sv:207 | stuck-at | dsp-chains | no | caught |
| F008 | rtl/uplink/uplink_framer.sv:141 | stuck-at | uplink | no | missed, equivalent |
| F009 | rtl/downlink/downlink_ring.sv:333 | constant-off-by-one | downlink | no | caught |
| F010 | rtl/dsp/halfband_mac.sv:139 | stuck-at | dsp-chains | yes | caught |
| F011 | rtl/downlink/frame_receiver.sv:346 | stuck-at | downlink | no | missed, equivalent |
| F012 | rtl/mac/mac_transmit.sv:81 | stuck-at | mac | no | caught |
| F013 | rtl/uplink/slot_buffer.sv:35 | constant-off-by-one | uplink | no | removed, line gone |
| F014 | rtl/dsp/halfband_interpolator.sv:27 | constant-off-by-one | dsp-chains | no | missed, equivalent |
| F015 | rtl/downlink/frame_receiver.sv:239 | stuck-at | downlink | no | caught |

Before the SRAM overlap case, the last CI run gave `3 passed, 0 failed` in 73 s. Through `flow/run_tests.py planted-faults`, in a copy of the tree, it gave `planted-faults 3 passed 0 failed exit 0 (80 s)`.

## Broken inputs

These tables were written outside the tree and given with `--table`. Every case ended with a non-zero exit.

| Input | Result |
|---|---|
| row whose line is not in the file | `line gone`, counted as failed, with the advice to prune and redraw |
| RTL fault `count <= count +;` | `does not build`, slang reports `error: expected expression` |
| row whose check fails on the unmodified tree (floorplan) | `cannot run` |
| CI set with two live faults | the set is rejected and counted as a failure |
| row naming an unknown check | the table is refused, `0 passed, 1 failed` |
| missing table | `missing or empty`, `0 passed, 1 failed` |
| check limit of 0.01 s | `timed out` |
| check command that does not exist | `cannot run` |

The last two cases were run through a short Python harness that replaced the pin plan entry of the check table, because no real check can be made to hang or vanish on demand. `prune --ids` on a scratch table removed the line-gone and non-building rows and refused a row whose line was present and whose fault built. `draw` refused a seed that was already in the table and left the existing rows byte for byte unchanged.

## Not run or unchecked

No drawn row uses the lint, floorplan, synth check, pack or pnr checks. Lint (`lint: 4 messages in rtl/`) and the floorplan budget (`floorplan budget: SHORT`) both fail on the unmodified tree at present, so a CI row drawn onto either would report `cannot run`. No fault has been drawn in `constr/clocks.lpf` or in the flow settings, and whether pnr would catch a lowered `FREQUENCY` has not been tried. F013 to F015 have not been run together with the rest of the table, and F002 has not been judged against a passing SRAM testbench since the overlap case was added.

## After the SRAM deselect change

The SRAM controller now idles one cycle at every turn between reads and writes, and its write buffer became a queue per port, so the line of F002 is gone. `prune --ids F002` removed the row, and F016 was drawn for the CI set with `draw --count 1 --seed 9 --ci --kind rtl`. The SRAM testbench passes on the unmodified tree again (`70353 passed, 0 failed`, no overlap at either end of the trace). The CI set:

```
F001  caught         constr/pins.lpf:102  move-locate  pin plan: exit 1, 0 s
F003  not run        rtl/downlink/downlink_ring.sv:318  shown equivalent: owner_active[p] is one bit wide, so '1 drives the same value as the 1'b1 it replaces
F010  caught         rtl/dsp/halfband_mac.sv:139  stuck-at  dsp-chains: exit 2, 29 s
F016  caught         rtl/mac/mac_receive.sv:45  stuck-at  mac: exit 1, 17 s
3 passed, 0 failed
```

## After the merge of the gain and power change

Two rows of the change's draw were checked against the merged tree. The line of F018 (`5'd8: commit_config.gain[0][15:8] <= rx_data;` in `frame_receiver`) is gone, because the gain bytes are now shifted into one register and assigned as a concatenation. `prune --ids F018 F022` removed F018 and refused F022:

```
F018 removed: its line is gone
F022 stays: its line is present and the fault builds
```

F022 (`assign stage_q[0] = 18'(gained_q);`) has moved from line 107 to line 131 of `tx_chain.sv` and is found by its text. F025 was drawn in place of F018 with `draw --count 1 --seed 25 --kind rtl --changed-since 9f3c427`, and the table was committed (55368f2) before the run. `run --ids F022 F025`:

```
check dsp-chains   passes on the unmodified tree (212 s)
F022  caught         rtl/dsp/tx_chain.sv:107  stuck-at  dsp-chains: exit 2, 199 s (now line 131)
F025  caught         rtl/dsp/power_meter.sv:218  constant-off-by-one  dsp-chains: exit 2, 90 s
2 passed, 0 failed
```

F025 ends the power division one quotient bit early (`DIVIDEND_BITS - 2`). The receive testbench fails four of its six cases on power record errors, with every IQ word still exact:

```
FAIL rx_power_delay: instance 0 3007 of 3007 words, 0 mismatches, 0 extra, 5 record errors; ...
```

| Row | Line | Check | CI | Result |
|---|---|---|---|---|
| F018 | `frame_receiver.sv`, high byte of the antenna 0 gain | downlink | no | removed, line gone |
| F022 | `tx_chain.sv`, Q into the first interpolator stuck at 0 | dsp-chains | no | caught |
| F025 | `power_meter.sv`, division one step short | dsp-chains | no | caught |

The other rows were not run again for this record. F020, whose check is the whole top-level `run-all`, could not be judged while that run failed on the missing start boundary. The timer now gives it, but F020 was not run here.

## F020 on the top-level testbench

F020 (`default_config.direction = default_slot[1:1];` in `control_registers`) was run alone with `JOBS=1 CASE_JOBS=2 python3 flow/plant_faults.py run --ids F020 --jobs 1` on two cores, from the tree of commit 94db082. The fault gives the default slot a one-bit direction, so a default slot with direction 2 or 3 takes another direction. Every one of the 22 cases of `run-all` fails in the testbench, and in `power_resets`, `gain_slots` (both variants) and `stop_restart` the checker fails as well. The checker's own self-test passes in the faulty copy, as it must.

```
check top          passes on the unmodified tree (848 s)
FAIL antennas4_slot3072_zero normal (simulator exit 0, testbench FAIL, checker PASS, 1257 us simulated, 88 s)
FAIL antennas2_slot3072_zero power_resets (simulator exit 0, testbench FAIL, checker FAIL, 1175 us simulated, 77 s)
0 passed, 22 failed
F020  caught         rtl/control/control_registers.sv:166  constant-off-by-one  top: exit 2, 894 s
```

## Faults in the floorplan and the fixed-site scripts

The floorplan check reads the netlists from the build folder of the tree it runs in, which a fault's copy does not have, so its baseline failed and no row could be run against it. The floorplan and pre-place checks are now given netlists synthesized once from the unmodified tree (`make synth VARIANT=A` and `B`, commit 94db082), because a fault in these files changes no RTL. The pre-place check runs `flow/floorplan.py`, `flow/slot_band.py` and `flow/bus_sites.py` in nextpnr on both netlists and stops before placement. The bus-sites check is the self-test of `flow/bus_sites.py`. `draw --files` restricts a draw to named files. The rows were drawn and committed before each run, one file at a time:

```
python3 flow/plant_faults.py draw --files flow/slot_band.py --count 1 --seed 31 --kind constraint-flow
python3 flow/plant_faults.py draw --files flow/bus_sites.py --count 1 --seed 32 --kind constraint-flow --ci
python3 flow/plant_faults.py draw --files flow/floorplan_regions.py --count 3 --seed 33 --kind constraint-flow
python3 flow/plant_faults.py run --ids F026 F027 F028 F029 F030 --jobs 2 --work build/faults-floorplan
```

The baselines passed (bus-sites 1 s, floorplan 12 s, pre-place 38 s). F027 (`WIDE = 65`) was caught by the self-test's case of a crossing of 65 bits. F026 puts both logic rows of the row-46 write stages in row 48, so two flip-flops share each site. The pre-place check missed it, because nextpnr finds a shared site only when the placer binds the fixed cells. A placement of B with the fault stopped after 21 s, before any heap iteration:

```
ERROR: Cell 'uplink.buffer.write_port[1].stage[9].word_TRELLIS_FF_Q_28' cannot be bound to bel 'X41/Y48/SLICED.FF1' since it is already bound to cell 'uplink.buffer.write_port[1].stage[9].word_TRELLIS_FF_Q_35'
```

`flow/bus_sites.py`, the last of the pre-place scripts, now stops nextpnr when two cells carry one fixed site, and the pre-place check catches F026 in 20 s:

```
bus_sites: ERROR: uplink.buffer.write_port[2].stage[10].word_TRELLIS_FF_Q_10 and uplink.buffer.write_port[2].stage[10].word_TRELLIS_FF_Q_18 have the same fixed site X43/Y48/SLICEC.FF0
```

F030 raises the B estimate of the control region's EBRs, which the check prints but judges only when it reads no netlist, and no run does that, so it is equivalent. F029 takes row 82 out of the memory sub-region's piece at columns 8 to 15. Row 82 holds EBRs only, and the sub-region needs none (0 of 8 sites before, 0 of 4 after), so it is equivalent as well. F031 (`SLOT_GROUP_BANKS = 5`) was drawn in their place with seed 34 and caught (`slots needs more EBRs than 65% of its sites (33)` in both variants). F032 and F033, drawn with seeds 34 and 35, changed the plan from before the review, which only `--before-review` reads. That check must fail and still fails, with one more finding each (`regions dsp and bottom share the site at (4, 46)`, `regions right and dsp share the site at (123, 47)`), so both are equivalent. The draw now leaves the constants named `*_BEFORE_REVIEW` out, and F034 was drawn with seed 36.

F028 and F034 are real misses and stay listed. Either could only be judged by a full placement, which was not run. F028 gives the TX sides the same stripe weight as the RX sides, which narrows the RX stripes of A. The first RX stripe goes from 429 of 600 tiles (72%) to 429 of 550 (78%) for its flip-flops packed by control set. Every RX stripe of A is already a known miss of the headroom rule, listed by name without its figure, so a stripe that becomes more crowded is not counted. F034 takes column 16 out of the links sub-region, which then needs 58 of 121 tiles (48%) instead of 58 of 132, within every limit. Neither fault breaks a rule of the budget, and whether a placement would churn or miss timing with them has not been tried.

| Fault | Line | Check | CI | First run | Last result |
|---|---|---|---|---|---|
| F020 | rtl/control/control_registers.sv:166 | top | no | caught | caught, 22 of 22 cases fail |
| F026 | flow/slot_band.py:18 | pre-place | no | missed, caught by placement at binding | caught |
| F027 | flow/bus_sites.py:26 | bus-sites | yes | caught | caught |
| F028 | flow/floorplan_regions.py:177 | floorplan | no | missed | caught by its known-miss figure, the placement shows nothing |
| F029 | flow/floorplan_regions.py:37 | floorplan | no | missed | missed, equivalent |
| F030 | flow/floorplan_regions.py:126 | floorplan | no | missed | missed, equivalent |
| F031 | flow/floorplan_regions.py:166 | floorplan | no | caught | caught |
| F032 | flow/floorplan_regions.py:146 | floorplan | no | missed | missed, equivalent |
| F033 | flow/floorplan_regions.py:145 | floorplan | no | missed | missed, equivalent |
| F034 | flow/floorplan_regions.py:38 | floorplan | no | missed | missed, by a full placement too |

The full table was not run again for this record. No placement or routing was run with F028 or F034, and the pnr check, which would place and route both variants, was not run for any row.

The CI set, now with F027, was run with `run --ci --jobs 1` after these changes, on one core:

```
F010  caught         rtl/dsp/halfband_mac.sv:139  stuck-at  dsp-chains: exit 2, 50 s (now line 158)
F017  caught         rtl/dsp/gain_stage.sv:98  invert-condition  dsp-chains: exit 2, 105 s (now line 114)
F027  caught         flow/bus_sites.py:26  setting-off-by-one  bus-sites: exit 1, 1 s
planted faults: 311 s, logs in build/faults-ci/logs
5 passed, 0 failed
```

## Fixed sites of the crossings, before and after

`flow/bus_sites.py` now takes its crossings from the plan's list and stops nextpnr on a crossing of more than 64 bits between two regions that has no fixed sites and is not left to the placer with a reason. Its placement was compared with that of the script at 94db082 on the netlists of 94db082. Each script ran after `flow/floorplan.py` and `flow/slot_band.py` in nextpnr, and a last script wrote every fixed site and stopped nextpnr before placement. The sites are identical in both variants (4,505 cells with fixed sites in A, 4,359 in B, 1,197 and 993 of them from the crossings). With the list of crossings left to the placer emptied, A stopped with exit 1 before placement:

```
bus_sites: ERROR: the crossing sys_configuration moves 182 bits from region control to region bottom and has no fixed sites; tie both its clock domains to regions in flow/floorplan_regions.py, or leave it to the placer in flow/bus_sites.py with a reason
```

| Crossing | Bits A / B | Regions | Sites |
|---|---|---|---|
| conv_configuration | 223 / 187 | control to timer | fixed, unchanged |
| conv_status | 176 / 144 | timer to control | fixed, unchanged |
| sys_configuration | 182 / 182 | control to bottom | left to the placer |
| sys_status | 194 / 194 | bottom to control | left to the placer |
| power_status | 144 / 80 | top to control | left to the placer |
| conv_counters, slot_event_crossing, rx_power, complete_crossing | 48 or less | | under the limit |

No placement was run with the new script, because its fixed sites are the same as before.

## Known-miss figures of the floorplan budget

F028 gives the TX sides the same stripe weight as the RX sides (`STRIPE_WEIGHT = {"rx": 10, "tx": 10}`), which narrows the RX stripes of chains 0, 2 and 3 of A. Every RX stripe of A was a known miss of the control-set headroom, listed by name alone, so the floorplan check passed with the fault while the first stripe went from 72% to 79%.

Each floorplan line of `tests/known_misses.txt` now carries the figure at which the region is listed, as the tiles it needs, the tiles it has and their share, in front of the reason. `flow/check_floorplan.py` fails a listed region that needs more tiles or has fewer, and prints a note for one that needs fewer or has more, so that its figure can be lowered. A floorplan line without a readable figure, with a share that does not follow from its counts, listed twice, or naming a region that the variant does not have fails the check. The figures are those of the release 1.3 netlists of bb8a5d2, copied from the release run's build folder (the RTL, constraints and flow of 7049d4d are the same as at bb8a5d2):

```
floorplan tiles-A-dsp 2984/4890 61% A's DSP region is above the 60% headroom ...
floorplan tiles-A-chain0_rx 435/600 72% A's chain 0 RX stripe is above the 60% headroom, ...
```

The check was run with `--known-misses` on copies of the list with one line changed. Every run read both netlists.

| List | Exit | Output |
|---|---|---|
| as committed | 0 | `fits, except the known misses tiles-A-dsp, tiles-A-chain0_rx, ...` |
| chain 0 RX at 434/600 72% | 1 | `beyond its figure 434/600 72% in build/misses/lower.txt (now 435/600 72%)` |
| chain 0 RX at 435/601 72% | 1 | `beyond its figure 435/601 72% ...` |
| chain 0 RX at 436/600 73% | 0 | `NOTE: tiles-A-chain0_rx improved from 436/600 73% to 435/600 72%, so its figure ... can be lowered` |
| chain 0 RX at 435/600 70% | 1 | `70% is not the share of 435 in 600 tiles` |
| chain 0 RX without a figure | 1 | `is not 'floorplan tiles-VARIANT-REGION NEEDED/TILES SHARE% reason'` |
| a line for `tiles-A-chain9_rx` added | 1 | `lists tiles-A-chain9_rx, but variant A has no region chain9_rx` |
| the chain 1 RX line twice | 1 | `tiles-A-chain1_rx is listed twice` |

`python3 flow/plant_faults.py run --ids F026 F027 F028 F029 F030 F031 F032 F033 F034 --jobs 2` on the same netlists then caught F028, and gave every other row of the floorplan draw the result it had before:

```
check floorplan    passes on the unmodified tree (13 s)
F028  caught         flow/floorplan_regions.py:179  setting-off-by-one  floorplan: exit 1, 11 s
F034  missed         flow/floorplan_regions.py:38  setting-off-by-one  floorplan: exit 0, 14 s
4 passed, 1 failed
```

```
FAIL floorplan tiles-A-chain0_rx: variant A: chain0_rx needs 435 of its 550 logic tiles (79%) for its flip-flops packed by control set, above the headroom of 60%, beyond its figure 435/600 72% in tests/known_misses.txt (now 435/550 79%)
```

| Stripe of A, F028 | Before | After |
|---|---|---|
| chain0_rx | 435/600 72% | 435/550 79%, beyond its figure |
| chain1_rx | 435/600 72% | 435/650 67% |
| chain2_rx | 435/650 67% | 435/600 72%, beyond its figure |
| chain3_rx | 435/631 69% | 435/588 74%, beyond its figure |
| TX stripes | 314 of 550 to 677, 46 to 57% | 314 of 612 to 651, 48 to 51% |

## F028 and F034 placed

F028 and F034 were each placed once in a copy of the tree with the fault, on the release 1.3 netlist of A, with the placement command of `flow/pnr.sh` (pre-place scripts, heap placer without a cell timeout, seed 1) plus `--debug-placer`, as the release does for A, and `--no-route`. The two ran side by side on a shared machine (load 25 to 37 on 15 cores), so their times are not comparable with the release run. The placement of A seed 1 in the release run of bb8a5d2, with the same netlist, seed and options, serves as the one without the fault, and was not repeated. F034's first heap iteration matches the release's exactly (legal wirelength 830,307, 184,245 calls). `flow/legaliser_calls.py` counted the legaliser calls of each heap iteration by region, and `flow/check_placement.py` judged the placed cells against the regions of the run, before the region repair that precedes routing.

```
cd build/place/F028 && nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json build/A/qru.json \
  --lpf constr/pins.lpf --lpf constr/clocks.lpf --pre-place flow/floorplan.py --pre-place flow/slot_band.py \
  --pre-place flow/bus_sites.py --placer heap --placer-heap-cell-placement-timeout 0 --seed 1 --debug-placer \
  --no-route --write build/A/seed1/placed.json --log build/A/seed1/place.log
```

| A seed 1 | Release, no fault | F028 | F034 |
|---|---|---|---|
| heap placement | 697 s, 15 iterations | 618 s, 17 iterations | 1,006 s, 20 iterations |
| legaliser calls, all iterations | 2,676,107 | 2,564,833 | 3,436,019 |
| iterations with one region over half the calls | 0 | 0 | 0 |
| region leading most iterations | chain2_rx (6 of 15) | chain3_rx (14 of 17) | chain3_rx (9 of 20) |
| legal wirelength after the last iteration | 558,780 | 560,109 | 559,313 |
| sys and conv estimate after placement | 114.85, 103.15 MHz | 120.38, 120.03 MHz | 122.20, 102.49 MHz |
| cells outside their region before repair | 14 (6 of links, 6 of memory, 2 others) | 0 | 10 (5 of links, 5 of memory) |

F028 placed without more churn than the release. Its legaliser spent fewer calls, no region took half of an iteration, and the RX stripe of chain 3, narrowed by the fault from 69% to 74% by the budget, led 14 of the 17 iterations. The first RX stripe, the fullest at 79%, led none. So a placement does not show the fault, and only the floorplan check catches it, through the figure of the stripe. F034 takes column 16 out of the links sub-region, which then needs 59 of its 121 tiles (49%) instead of 59 of 132 (45%). Its placement took 20 heap iterations and 28% more legaliser calls than the release, but the calls went to the same RX stripes, TX stripe, engine and control region as there, and the links sub-region took 10,890 of them against 7,404. Before the region repair 5 cells of the links sub-region lay outside it, against 6 in the release, and each placement ends with cells outside their regions that the repair puts back. No check catches F034, and it stays a miss. With one column fewer the links sub-region still keeps spare in every limit of the budget, so the fault would only show in a placement that needed that column, which this one did not.

Routing was not run for either fault, and neither was the pnr check.

## F013 and F023 replaced

The lines of F013 (`GROUPS` in `slot_buffer.sv`) and F023 (`SQUARE_DELAY` in `power_meter.sv`) are gone. The slot buffer now counts the upper and lower groups apart, and the power meter of each variant squares on a multiplier. `prune --ids F013 F023` removed both rows (`its line is gone`). Their places were taken by draws over the same files and fault kind, with the new `--operator` option of `draw`, and the table was committed (98c4ffa) before the run:

```
python3 flow/plant_faults.py draw --files rtl/uplink/slot_buffer.sv --operator constant-off-by-one --kind rtl --count 1 --seed 37
python3 flow/plant_faults.py draw --files rtl/dsp/power_meter.sv --operator constant-off-by-one --kind rtl --count 1 --seed 38
python3 flow/plant_faults.py run --ids F035 F036 --jobs 1
```

```
check dsp-chains   passes on the unmodified tree (97 s)
check uplink       passes on the unmodified tree (79 s)
F035  caught         rtl/uplink/slot_buffer.sv:433  constant-off-by-one  uplink: exit 1, 83 s
F036  caught         rtl/dsp/power_meter.sv:219  constant-off-by-one  dsp-chains: exit 2, 49 s
2 passed, 0 failed
```

F035 resets the slot buffer's parity error flag to one, so a parity error is counted as the sys reset ends. The uplink bench fails 8 of 38 cases (`FAIL basic: parity errors is 1, expected 0`). F036 keeps the power division running past its last quotient bit, and the receive testbench fails all six of its cases on power record errors with every IQ word still exact (`rx_power_delay: ... 146 record errors`).

| Row | Before | After |
|---|---|---|
| F013 | missed, equivalent (its line is gone) | removed, line gone |
| F023 | equivalent (its line is gone) | removed, line gone |
| F035 | not drawn | caught, uplink |
| F036 | not drawn | caught, dsp-chains |

## Rows whose text differs from their line

At 7049d4d every row's line number holds its `original` text, except F013 and F023 above. F009, F017 and F019 differ from their lines in indentation alone, which the run ignores, so they were left as they are.

## Not run

The CI set was run again with `run --ci --jobs 2` and gave `5 passed, 0 failed` in 212 s (F001, F010, F016, F017 and F027 caught, F003 equivalent). The whole table was not run again for this record, and nor was the pnr check for any row. F028 and F034 were placed once, on A seed 1, and not routed.
