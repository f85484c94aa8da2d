# Line coverage over every suite, and the register and MDIO testbenches

The release run counts line coverage of the top-level testbench alone (`flow/coverage.py`), so lines that only a unit suite exercises count as missed. At bb8a5d2 it gave 94.3% in all, with `rtl/mac/mdio_master.sv` at 42%, `rtl/io/adc_tracker.sv` at 68% and `rtl/control/control_registers.sv` at 73%. The top-level testbench never writes MDIO_COMMAND, and its MDIO line has a pull-up and no PHY. `flow/suite_coverage.py` adds every Verilator unit suite of `flow/run_tests.py` to the same count (Coverage section of the verification document). Two new suites, `mdio-master` and `register-map`, test the MDIO master and the whole register map through the SPI pins (Register and MDIO testbenches in the same document).

## Runs

The top level was run with the release's method in the worktree at 7049d4d, whose `rtl/`, `tb/` and `flow/coverage.py` are those of bb8a5d2 (`git diff bb8a5d2 7049d4d -- rtl tb flow` is empty). It reproduced the release figures.

```
python3 flow/coverage.py --out build/coverage-top --jobs 2
  rtl/control/control_registers.sv                141      103    73.0%
  rtl/io/adc_tracker.sv                           149      102    68.5%
  rtl/mac/mdio_master.sv                           38       16    42.1%
  total                                          3007     2835    94.3%
line coverage 94.3% against 90%: PASS
```

The unit suites were run from a fresh clone of fd0354f, with the top-level coverage files of the run above. Every suite passed except the two listed misses of `register-map`.

```
git clone --branch wt-cov /work/wt-cov build/suite-clone
cd build/suite-clone && python3 flow/suite_coverage.py --jobs 2 --top /work/wt-cov/build/coverage-top
dsp-chains                   32 passed    0 failed  exit 0 (172 s), 4 coverage files
converter-io               1096 passed    0 failed  exit 0 (165 s), 14 coverage files
mac                        2748 passed    0 failed  exit 0 (19 s), 2 coverage files
sram                     161132 passed    0 failed  exit 0 (18 s), 1 coverage files
downlink                   1444 passed    0 failed  exit 0 (43 s), 1 coverage files
uplink                       38 passed    0 failed  exit 0 (87 s), 36 coverage files
async-fifo                   36 passed    0 failed  exit 0 (10 s), 9 coverage files
region-link                  63 passed    0 failed  exit 0 (35 s), 14 coverage files
mdio-master                  10 passed    0 failed  exit 0 (20 s), 1 coverage files
register-map                 22 passed    0 failed  exit 1 (52 s), known misses: A reserved_bits, A miso_after_data, B reserved_bits, B miso_after_data, 2 coverage files
suite_coverage.py: rtl/control/control_registers.sv: 74.5% of lines, below 80%
0 passed, 1 failed
```

The top-level run took 2,480 s with two simulations at a time and the unit suites 621 s, at a load average of 25 to 50 from other work on the machine.

## Line coverage by file

Top level is the release's method, all suites adds the unit suites. `rtl/dsp/nco_table.sv` is left out as in `flow/coverage.py`, and the files without coverage points are those it accepts.

| File | Lines | Top level | All suites |
|---|---|---|---|
| `rtl/control/control_registers.sv` | 141 | 73.0% (103 of 141) | 74.5% (105 of 141) |
| `rtl/control/slot_timer.sv` | 195 | 100.0% (195 of 195) | 100.0% (195 of 195) |
| `rtl/control/spi_target.sv` | 27 | 100.0% (27 of 27) | 100.0% (27 of 27) |
| `rtl/downlink/downlink_engine.sv` | 47 | 100.0% (47 of 47) | 100.0% (47 of 47) |
| `rtl/downlink/downlink_ring.sv` | 147 | 100.0% (147 of 147) | 100.0% (147 of 147) |
| `rtl/downlink/frame_receiver.sv` | 193 | 99.5% (192 of 193) | 99.5% (192 of 193) |
| `rtl/downlink/lookahead_table.sv` | 17 | 100.0% (17 of 17) | 100.0% (17 of 17) |
| `rtl/downlink/tx_reader.sv` | 92 | 98.9% (91 of 92) | 98.9% (91 of 92) |
| `rtl/dsp/dsp_multiplier.sv` | 4 | 100.0% (4 of 4) | 100.0% (4 of 4) |
| `rtl/dsp/gain_stage.sv` | 61 | 100.0% (61 of 61) | 100.0% (61 of 61) |
| `rtl/dsp/halfband_decimator.sv` | 14 | 100.0% (14 of 14) | 100.0% (14 of 14) |
| `rtl/dsp/halfband_interpolator.sv` | 30 | 100.0% (30 of 30) | 100.0% (30 of 30) |
| `rtl/dsp/halfband_mac.sv` | 95 | 92.6% (88 of 95) | 94.7% (90 of 95) |
| `rtl/dsp/nco.sv` | 37 | 100.0% (37 of 37) | 100.0% (37 of 37) |
| `rtl/dsp/power_meter.sv` | 95 | 92.6% (88 of 95) | 92.6% (88 of 95) |
| `rtl/dsp/power_record.sv` | 20 | 100.0% (20 of 20) | 100.0% (20 of 20) |
| `rtl/dsp/rx_chain.sv` | 52 | 100.0% (52 of 52) | 100.0% (52 of 52) |
| `rtl/dsp/serial_multiplier.sv` | 44 | 88.6% (39 of 44) | 88.6% (39 of 44) |
| `rtl/dsp/tx_chain.sv` | 46 | 100.0% (46 of 46) | 100.0% (46 of 46) |
| `rtl/dsp/tx_gate.sv` | 73 | 100.0% (73 of 73) | 100.0% (73 of 73) |
| `rtl/io/adc_lane.sv` | 3 | 100.0% (3 of 3) | 100.0% (3 of 3) |
| `rtl/io/adc_receiver.sv` | 35 | 100.0% (35 of 35) | 100.0% (35 of 35) |
| `rtl/io/adc_tracker.sv` | 149 | 68.5% (102 of 149) | 97.3% (145 of 149) |
| `rtl/io/adc_training.sv` | 155 | 92.9% (144 of 155) | 93.5% (145 of 155) |
| `rtl/io/dac_transmitter.sv` | 26 | 100.0% (26 of 26) | 100.0% (26 of 26) |
| `rtl/lib/async_fifo.sv` | 51 | 100.0% (51 of 51) | 100.0% (51 of 51) |
| `rtl/lib/handshake_sync.sv` | 22 | 100.0% (22 of 22) | 100.0% (22 of 22) |
| `rtl/lib/region_link.sv` | 41 | 100.0% (41 of 41) | 100.0% (41 of 41) |
| `rtl/lib/register_stage.sv` | 3 | 100.0% (3 of 3) | 100.0% (3 of 3) |
| `rtl/lib/reset_sync.sv` | 3 | 100.0% (3 of 3) | 100.0% (3 of 3) |
| `rtl/lib/snapshot_sync.sv` | 7 | 100.0% (7 of 7) | 100.0% (7 of 7) |
| `rtl/lib/sync_bit.sv` | 3 | 100.0% (3 of 3) | 100.0% (3 of 3) |
| `rtl/mac/ethernet_mac.sv` | 42 | 100.0% (42 of 42) | 100.0% (42 of 42) |
| `rtl/mac/mac_receive.sv` | 55 | 81.8% (45 of 55) | 94.5% (52 of 55) |
| `rtl/mac/mac_transmit.sv` | 57 | 86.0% (49 of 57) | 98.2% (56 of 57) |
| `rtl/mac/mdio_master.sv` | 38 | 42.1% (16 of 38) | 100.0% (38 of 38) |
| `rtl/mac/receive_fifo.sv` | 38 | 100.0% (38 of 38) | 100.0% (38 of 38) |
| `rtl/mac/rgmii_input.sv` | 4 | 100.0% (4 of 4) | 100.0% (4 of 4) |
| `rtl/mac/rx_clock_monitor.sv` | 19 | 100.0% (19 of 19) | 100.0% (19 of 19) |
| `rtl/sram/sram_controller.sv` | 85 | 100.0% (85 of 85) | 100.0% (85 of 85) |
| `rtl/sram/sram_write_buffer.sv` | 37 | 100.0% (37 of 37) | 100.0% (37 of 37) |
| `rtl/top/board_clocks.sv` | 65 | 93.8% (61 of 65) | 93.8% (61 of 65) |
| `rtl/top/qru_top.sv` | 124 | 100.0% (124 of 124) | 100.0% (124 of 124) |
| `rtl/uplink/slot_buffer.sv` | 171 | 98.7% (155 of 157) | 100.0% (171 of 171) |
| `rtl/uplink/uplink_engine.sv` | 47 | 100.0% (47 of 47) | 100.0% (47 of 47) |
| `rtl/uplink/uplink_framer.sv` | 130 | 96.2% (125 of 130) | 96.2% (125 of 130) |
| `rtl/uplink/uplink_scheduler.sv` | 147 | 97.3% (143 of 147) | 97.3% (143 of 147) |
| `rtl/uplink/uplink_stream_fifo.sv` | 18 | 100.0% (18 of 18) | 100.0% (18 of 18) |
| `rtl/uplink/uplink_stream_pipe.sv` | 16 | 100.0% (16 of 16) | 100.0% (16 of 16) |
| total | 3021 | 94.3% (2835 of 3007) | 97.2% (2935 of 3021) |

`rtl/uplink/slot_buffer.sv` has 14 more lines in the merged count. Lines 346 to 361 are a generate branch that only the full-slot builds of the uplink suite elaborate.

The existing `mac` suite (`mdio_tb`) already covers every line of `mdio_master.sv`, and the existing `converter-io` suite brings `adc_tracker.sv` to 97.3% (lines 176 to 178 and 261 are left). The new suites add lines 202 and 203 of `control_registers.sv` (a command written to MDIO_COMMAND), which the top level does not reach.

## Below 80%

| File | Lines covered | Uncovered lines | Reason |
|---|---|---|---|
| `rtl/control/control_registers.sv` | 105 of 141 (74.5%) | 89 to 124 | every case item of `entry_address`, which all end in `return`. Verilator 5.046 counts the function's first line (117,667,579 times in `register-map`) but never a case item that returns. |

The reason was checked on a module of 30 lines outside the repository. A function whose case items end in `return` showed zero on every item, with constant and with run-time arguments, while the same function written with an assignment in each item and one `return` at its end counted every item. The decode itself is exercised: `register-map` reads every listed address and every unlisted byte address up to 0x03FF with the expected result on both variants. Without these 36 lines the file is 105 of 105. Covering them needs either a change of the RTL (an assignment in each item) or a coverage tool that counts such items, neither of which was made here.

## Findings of the new testbenches

Two cases of `register-map` fail on both variants and are listed in `tests/known_misses.txt`.

```
FAIL A reserved_bits (1 of 153 checks failed)
  13673928602 ps, reserved_bits: MDIO_COMMAND reads ffffffff, expected 0fffffff after writing all ones
FAIL A miso_after_data (1 of 1 checks failed)
  44629384252 ps, miso_after_data: MISO high after the last data bit in 796 ctl cycles
```

MDIO_COMMAND keeps bits 31:28 as written. Every other writable register reads the bits outside its fields as zero, and the Interface chapter lists only bits 27:0 of MDIO_COMMAND. The chapter has no general rule for such bits, so either the register should mask them or the chapter should say that they are kept.

After the last falling SCK edge of a read, MISO keeps the last data bit until chip select rises. The Interface chapter (SPI) says that MISO is low outside the data bytes of a read while chip select is low. A mode 0 controller samples on the rising edges and does not see this level.

The MDIO master releases the line 180 ns after the last rising MDC edge of a frame, one ctl cycle before MDC falls, where the Gigabit MAC chapter says that MDIO changes with the falling edge. This is well above the 10 ns hold of clause 22, which the testbench checks, so it is noted and not a failing case.

## Checks of the checks

Each new testbench was run once on a bad input.

| Run | Result |
|---|---|
| `bash tb/unit/mac/run_mdio_master.sh +wrong_turnaround` (turnaround 01 expected on writes) | 3 passed, 7 failed. Every case with a write frame fails, for example `write 0 of 13f3 to PHY 1 register 13: turnaround 0 is 1 driven by MASTER, expected 0 by MASTER` |
| `REGISTER_MAP_PLUSARGS=+flip_reset bash tb/unit/control/run.sh` (DEFAULT_SLOT reset expected as 0xF2) | 18 passed, 8 failed. `reset_values` and `ctl_reset` fail on both variants with `DEFAULT_SLOT reads 000000f3, expected 000000f2 after reset` |

## Not run or not checked

The top-level coverage files were reused from the worktree run and were not made again in the clone. The four-state, gate-level, model, pin plan, floorplan and planted-fault checks write no line coverage and are not counted. The full-length rates run is not counted either.

At the register file's ports the testbench cannot check what its sources drive: LANE_STATUS bits 7:2 and 15, the stale bit of STATUS for a conv reset while the converter clock is present, and the high impedance of MISO between frames, which is in `qru_top`. The Interface chapter gives no width for DECISION_LEAD and UPLINK_GUARD, so their upper bits are not checked. A frame whose chip select is already low when a ctl reset ends was not tried.

## After the register file's fixes (4d4016a)

The address table of `control_registers.sv` was written with an assignment in every case item (3f305a6), and MDIO_COMMAND and MISO after the data were fixed against the interface chapter. `python3 flow/suite_coverage.py --suites register-map mdio-master --top <top-level run of 7049d4d> --jobs 4` in a fresh clone of 4d4016a gives `control_registers.sv` 196 of 196 lines, `spi_target.sv` 28 of 28 and `mdio_master.sv` 38 of 38, with both suites passing (26 and 10 checks). The run left out the other unit suites, so it failed on `adc_tracker.sv` at the top level's 68.5%, as it must. The release run merges every suite.
