# Restart slot after a PPS edge at a converter clock stop

The ctl domain keeps the slot number that the next PPS edge starts (Specification, Slot timer, Restart). Up to the mend it copied `next_pps_slot` from the conv status snapshot whenever `conv_running_ctl` was set and added 2,000 at an edge only when it was clear. `conv_running_ctl` is the snapshot's running bit and a two-flop copy of `timer.running`, and both keep showing a running timer after the converter clock stops, until the ctl sequencer sees the stop or the lost lock and holds conv in reset. An edge in that window reaches no conv logic, and ctl copied the stale value instead of adding 2,000. An edge that conv took just before the stop was lost in the same way when no snapshot carrying its `next_pps_slot` had left conv. The restarted timeline then runs one PPS period behind.

## Crossing

The status snapshot (`snapshot_sync` over `handshake_sync`) finishes a transfer that conv launched before its clock stopped: the request toggle and the held word are conv registers that stay put without a clock, and the ctl side needs only its own clock, so the word arrives 3 to 4 ctl cycles after the launch. The acknowledge never returns, so nothing later is launched, and a value that changed after the last launch never crosses. A conv reset clears both toggles at once through the peer reset synchronizers, so a transfer whose request had not yet been taken is dropped and none is invented. The snapshot's output register keeps the last word through the reset, and the first transfer after the release carries the reset values. In simulation the PLL model drops its lock two input periods after the stop, so conv was held in reset within 300 ns of the stop (`conv reset 1` 300 ns later in every scratch run below), not after the monitor's 1 us.

## Fix

The timer toggles `pps_taken` at every edge that it takes, the edge that starts it included, in the cycle in which `next_pps_slot` takes the new value, and the toggle crosses in the same snapshot word (one more bit, 177 in A and 145 in B). In ctl a change of the toggle while `conv_running_ctl` is set is a marker. ctl takes conv's value with each marker and at a free-running start (rise of `conv_running_ctl`), and adds 2,000 at each edge of its own that no marker matches. An edge and a marker match when they come within 64 ctl cycles (1.28 us) of each other, in either order. The two are at most about 0.25 us apart (conv sees the edge in 5 conv cycles, a launch waits for at most one round trip of about 0.1 us, and the word arrives 4 ctl cycles later, while ctl sees the edge within 3 ctl cycles), and PPS edges are a second apart, so every edge is counted once, by conv's value or by ctl's addition. A conv reset clears the toggle, and the first snapshot after it always shows the timer stopped (its launch comes 2 conv cycles after the release, a start needs the configuration snapshot first), so the reset is never read as a marker.

An edge that the timer took but whose snapshot never left conv is counted in ctl. For an aligned edge this gives the same slot number as conv's. For the unaligned edge of the case below conv would have given m0 + 2 + 2,000, and ctl gives m0 + 4,000.

Audit of the other ctl uses. `timeline_started` (and with it `resume`) is only set from `conv_running_ctl`, so the stale window cannot change it while a timeline runs. Clearing and setting the timer enable within the window would take two SPI writes of 11 us each, so it cannot happen. STATUS bits 1 to 3, CURRENT_SLOT and LANE_STATUS read the last snapshot for up to 1 us after a stop with bit 0 still set and bit 7 clear, which is what the clock monitor knows at that time; they are reads, not decisions, and were left as they are. The sys copy of `timer.running` (`timeline_valid`) has the same window, but it counts no PPS edges.

## Runs

Scratch case `pps_stop`, written into a copy of `tb/top` in `build/scratch/tb_top` (not committed), run on both variants with the testbench's 16 slots per PPS, so m0 + 16 stands for m0 + 2,000. Sub-case 0 raises the edge 30 ns after the last conv clock edge. Sub-case 1 raises it just after a status launch, waits for the timer's `next_pps_slot` to change (conv took the edge) and then stops the clock, so that the next launch never comes. The RTL before the mend was exported from 9256de5 with `git archive` into `build/scratch/before`:

```
make -f build/scratch/tb_top/Makefile REPO=$PWD/build/scratch/before HERE=$PWD/build/scratch/tb_top \
  BUILD=$PWD/build/scratch/out_before ANTENNAS=2 JOBS=1 CASE_JOBS=1 CASES=pps_stop run
make -f build/scratch/tb_top/Makefile REPO=$PWD HERE=$PWD/build/scratch/tb_top \
  BUILD=$PWD/build/scratch/out_after ANTENNAS=2 JOBS=1 CASE_JOBS=1 CASES=pps_stop run
```

and the same with `ANTENNAS=4`. The lines of B, which A repeats to the picosecond, before:

```
192560116 sub 0: conv clock stopped at 192530116, edge at 192560116
197860116 sub 0: conv clock stopped at 192530116, ctl copy of next PPS slot 216, resume slot 216
339994144 ERROR sub 0: timer restarted at slot 216, expected 232
615918920 sub 1: edge at 615878229 taken by conv, next PPS slot 416 to 418
621230920 sub 1: conv clock stopped at 615918920, ctl copy of next PPS slot 416, resume slot 416
763379098 ERROR sub 1: timer restarted at slot 416, expected 432
```

After:

```
197860116 sub 0: conv clock stopped at 192530116, ctl copy of next PPS slot 216, resume slot 232
339994144 sub 0: timeline from 200 restarted at 232, expected 232
621230920 sub 1: conv clock stopped at 615918920, ctl copy of next PPS slot 416, resume slot 432
763379098 sub 1: timeline from 400 restarted at 432, expected 432
```

| Sub-case | m0 | Edge | First tick after the restart, before (A and B) | After (A and B) | Rule |
|---|---|---|---|---|---|
| 0 | 200 | 30 ns after the clock stop | 216 (m0 + 16) | 232 (m0 + 32) | 232 |
| 1 | 400 | 41 ns before the stop, taken by conv, no snapshot launched after it | 416 (m0 + 16) | 432 (m0 + 32) | 432 |

Every run of the scratch case still fails on `FRAME_DROPS 5` and 26 tick lines of frame drops, the same before and after and on both variants. The case stops serving only at the clock stop, so frames for the old timeline's next slots are in the ring when the restart flushes it. This is a fault of the scratch case, not of the design, and it was not pursued. The register map bench has a `resume_slot` case on the new logic (markers 150 ns after and 40 ns before ctl's edge, edges without a marker while the status still shows the timer running, an edge while conv is held, the first snapshot after a conv reset).

## Checks after the mend

Run on deda095 unless marked; 3702ce5 changes only the comment in `control_registers`.

| Check | Command | Result |
|---|---|---|
| lint | `make lint` (3702ce5) | 0 messages in rtl/ |
| register map bench | `bash tb/unit/control/run.sh` (3702ce5) | 32 passed, 0 failed, `resume_slot` 11 checks on each variant |
| same bench, earlier resume logic | copy of `control_registers` with the logic of 9256de5, B | `resume_slot` 4 of 11 checks failed |
| top-level CI cases | `make -C tb/top run-all CASE_JOBS=3 JOBS=1` | 23 passed, 0 failed in 15 min 26 s, `conv_restart` (A) and `conv_reset` (B) among them |
| further top-level cases | `make -C tb/top run` (3702ce5): A `conv_reset pps_jitter pps_phase pps_wrap`, B `conv_restart stop_restart pps_jitter` | 4 and 3 passed, 0 failed |
| four-state run | `bash tb/fourstate/run.sh A B` | 90 passed, 0 failed in 62 s |
| fixed sites | `python3 flow/bus_sites.py --self-test` | 9 passed, 0 failed |
| synthesis | `make synth VARIANT=A`, `VARIANT=B` | both pass their resource check, LUT growth A 1,315 of 1,705.8, B 789 of 955.1 |
| floorplan budget | `flow/check_floorplan.py` as in `flow/ci.sh` | fits, except the known misses of `tests/known_misses.txt` |
| region crossings | `flow/check_region_crossings.py --plant` as in `flow/ci.sh` | clean, A 0 groups, B 0 groups, planted crossing caught in both |
| place and route B | `make pnr VARIANT=B SEED=1` (843438c) | conv 162.52 MHz, sys 154.63 MHz, hold 8 passed, crossings 54 passed, 7 min 49 s |
| place and route A | `make pnr VARIANT=A SEED=1` (3702ce5) | conv 163.45 MHz, sys 142.76 MHz, hold 8 passed, crossings 54 passed, 17 min 10 s |

The crossing check, which `make pnr` runs on the routed netlist (CI does not run it), gives for the widened status snapshot:

```
conv status data                   snapshot_data     177   2.931 ns 0.563 ns 8.138 ns  ok     (A)
conv status data                   snapshot_data     145   2.942 ns 1.031 ns 8.138 ns  ok     (B)
```

and `flow/bus_sites.py` put all 177 (A) and 145 (B) bits of each of its three registers on fixed sites.

Not run: `make test` as a whole, the remaining top-level cases outside the CI set, seeds 2 to 4, the gate-level smoke test, coverage and the full-length slots. The official top-level cases for this fault (edge in the monitor's window after the stop, edge just before it) are not in this tree. An edge that the timer took in the last 0.1 us before the stop gives m0 + 2 + 2,000 if its snapshot got out and m0 + 4,000 if it did not, and which one happens depends on where the edge falls against the snapshot's round trip; only the second was produced here. A timeline whose first start is followed by a clock stop before its first running snapshot reaches ctl (about 0.1 us) leaves ctl without `timeline_started`, so the next start takes START again; this was found by reading and not run.

## Mark crossing without a conv clock edge

The top-level case `pps_before_clock_stop` failed after the mend above (rerun here on B only). Its 1PPS edge 60 ns before the ADC clock stop is followed by 7 conv clock edges, and the timer takes it and toggles `pps_taken`, but the status snapshot that would carry the toggle and the new `next_pps_slot` is launched only about every 0.1 us and did not leave conv before the clock stopped. ctl then counted the edge itself. On e26ab71 (exported with `git archive` into `build/scratch/before`, `make -C build/scratch/before/tb/top run ANTENNAS=2 CASES=pps_before_clock_stop`):

```
541279671 ERROR 1PPS edge 60 ns before the ADC clock stop, conv edges after it: 7, restart at slot 62, expected 48
RESULT pps_before_clock_stop testbench FAIL (1529 checks, 1 errors)
```

The mark now crosses on its own. In the cycle in which the timer takes an edge it toggles `pps_taken` and loads `pps_taken_slot` with the slot number that the edge gives, and both hold. ctl synchronizes the toggle in a `sync_bit` and loads the held slot number in the cycle after the change leaves it, so nothing in conv has to run after the edge is taken. ctl follows the toggle without a mark while it holds conv in reset (`conv_clock_present` clear), because the reset clears it. The pairing with ctl's own edges and the free-running start are unchanged. The toggle has left the snapshot, which is back to 176 bits (A) and 144 (B), and the bus_sites self-test with it. The crossing is listed as `pps mark` (two-flop) and `pps mark slot` (held data, 8.138 ns) and registered at both ends of the timer and control regions. The new registers are 15 slot bits in conv and the synchronizer, the seen bit, the mark and 15 slot bits in ctl.

A first listing named the ctl load register `registers.taken_slot*`. In the routed netlist these flip-flops are named after their multiplexer nets, so `check_hold.py` on B seed 1 gave 7 passed, 1 failed with 15 endpoints `from pps_taken_slot[n] (conv_clock)` neither listed nor pads. The row now matches by its source alone, as the snapshot rows do.

The crossing needs taken edges at least 88.1 ns apart (four ctl cycles and the bound, Clocks and resets, Clock crossings). The timer itself has no minimum and the 1PPS pin rule allows 80 ns, so edges between 80 and 88.1 ns apart are not covered. `pps_jitter` places its edges 49,146 conv cycles or more apart. A mark that ctl has not loaded when it holds conv in reset is cleared by the reset, so an edge taken less than 90 ns before the hold is counted in ctl. In simulation the hold comes about 300 ns after the clock stops (Crossing above), so the top-level cases do not reach this window, and no case drives it.

After the change both variants give, line for line:

```
541279671 1PPS edge 60 ns before the ADC clock stop, conv edges after it: 7, restart at slot 48, expected 48
731972751 1PPS edge 150 ns before the ADC clock stop, conv edges after it: 18, restart at slot 66, expected 66
```

| `pps_before_clock_stop`, edge before the stop | Conv edges after it | e26ab71, B | After, A and B | Expected |
|---|---|---|---|---|
| 4 ns | 1 | 30 | 30 | 30 |
| 60 ns | 7 | 62, FAIL | 48 | 48 |
| 150 ns | 18 | 80 | 66 | 66 after 48, 80 after 62 |
| 400 ns | 49 | 98 | 84 | 84 after 66, 98 after 80 |

Each sub-case counts from the slot at which the one before it restarted, so the last two rows of the earlier run follow from its slot 62 and were right by their own start. `pps_after_clock_stop` restarts at 30, 62, 94 and 126 as expected on both variants after the change (not rerun on e26ab71).

## Checks of the mark crossing

| Check | Command | Result |
|---|---|---|
| lint | `make lint` | 0 messages in rtl/ |
| register map bench | `bash tb/unit/control/run.sh` | 32 passed, 0 failed |
| fixed sites | `python3 flow/bus_sites.py --self-test` | 9 passed, 0 failed |
| synthesis | `make synth VARIANT=A`, `VARIANT=B` | both pass their resource check, LUT growth A 1,329 of 1,705.8, B 805 of 955.1 |
| floorplan budget | `flow/check_floorplan.py` as in `flow/ci.sh` | fits, except the known misses of `tests/known_misses.txt` |
| region crossings | `flow/check_region_crossings.py --plant` as in `flow/ci.sh` | clean, A 0 groups, B 0 groups, planted crossing caught in both |
| top-level cases | `make -C tb/top run-all CASE_JOBS=2 JOBS=1` with `CASES_CI_4` and `CASES_CI_2` both `pps_after_clock_stop pps_before_clock_stop conv_restart conv_reset pps_jitter pps_phase stop_restart normal` | 16 passed, 0 failed in about 24 min |
| four-state run | `bash tb/fourstate/run.sh A B` | 90 passed, 0 failed |
| place and route A | `make pnr VARIANT=A SEED=1` (843438c, the RTL as committed) | conv 167.00 MHz, sys 145.10 MHz, hold 8 passed, crossings 56 passed, placement passes |
| place and route B | `make pnr VARIANT=B SEED=1` (843438c) | conv 169.69 MHz, sys 160.15 MHz, hold 8 passed, crossings 56 passed, placement passes |

The crossing check on the routed netlists:

```
conv status data                   snapshot_data     176   2.931 ns 0.586 ns 8.138 ns  ok     (A)
pps mark slot                      handshake_data     15   2.439 ns 0.576 ns 8.138 ns  ok     (A)
pps mark                           two_flop            1   2.026 ns        -        -  ok     (A)
conv status data                   snapshot_data     144   2.876 ns 0.965 ns 8.138 ns  ok     (B)
pps mark slot                      handshake_data     15   2.405 ns 0.540 ns 8.138 ns  ok     (B)
pps mark                           two_flop            1   2.019 ns        -        -  ok     (B)
```

Not run: `make test` as a whole, the other top-level cases, seeds 2 to 4 and the gate-level smoke test.
