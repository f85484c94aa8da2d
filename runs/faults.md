# Planted faults

The table in `tests/faults.csv` was drawn before any run: F001 to F003 with `draw --count 3 --seed 1 --ci`, F004 to F009 with `draw --count 6 --seed 2`, then F003 marked equivalent and F010 drawn in its place with `draw --count 1 --seed 3 --ci --kind rtl`. No fault had been planted when these rows were written.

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

## Results

| Fault | Line | Operator | Check | CI | Last result |
|---|---|---|---|---|---|
| F001 | constr/pins.lpf:102 | move-locate | pin plan | yes | caught |
| F002 | rtl/sram/sram_write_buffer.sv:26 | stuck-at | sram | yes | caught |
| F003 | rtl/downlink/downlink_ring.sv:318 | stuck-at | downlink | yes | equivalent, not run |
| F004 | constr/pins.lpf:28 | drop-io-type | pin plan | no | caught |
| F005 | constr/pins.lpf:55 | drop-io-type | pin plan | no | caught |
| F006 | rtl/control/slot_timer.sv:240 | stuck-at | top | no | not run |
| F007 | rtl/dsp/halfband_mac.sv:207 | stuck-at | dsp-chains | no | caught |
| F008 | rtl/uplink/uplink_framer.sv:141 | stuck-at | uplink | no | missed, equivalent |
| F009 | rtl/downlink/downlink_ring.sv:333 | constant-off-by-one | downlink | no | caught |
| F010 | rtl/dsp/halfband_mac.sv:139 | stuck-at | dsp-chains | yes | caught |
| F011 | rtl/downlink/frame_receiver.sv:346 | stuck-at | downlink | no | missed, equivalent |
| F012 | rtl/mac/mac_transmit.sv:81 | stuck-at | mac | no | missed |

The last CI run gave `3 passed, 0 failed` in 73 s. Through `flow/run_tests.py planted-faults`, in a copy of the tree, it gave `planted-faults 3 passed 0 failed exit 0 (80 s)`.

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

F006 was not run. In a probe run, the top-level testbench failed on the unmodified tree for all six cases that finished, at about 150 s each, and the probe was stopped. No drawn row uses the lint, floorplan, synth check, pack or pnr checks. Lint (`lint: 4 messages in rtl/`) and the floorplan budget (`floorplan budget: SHORT`) both fail on the unmodified tree at present, so a CI row drawn onto either would report `cannot run`. No fault has been drawn in `constr/clocks.lpf` or in the flow settings, and whether pnr would catch a lowered `FREQUENCY` has not been tried. The full table has not been run as a single `run`.
