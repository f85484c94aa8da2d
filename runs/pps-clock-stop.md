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
| place and route B | `make pnr VARIANT=B SEED=1` | conv 162.52 MHz, sys 154.63 MHz, hold 8 passed, crossings 54 passed, 7 min 49 s |
| place and route A | `make pnr VARIANT=A SEED=1` (3702ce5) | conv 163.45 MHz, sys 142.76 MHz, hold 8 passed, crossings 54 passed, 17 min 10 s |

The crossing check, which `make pnr` runs on the routed netlist (CI does not run it), gives for the widened status snapshot:

```
conv status data                   snapshot_data     177   2.931 ns 0.563 ns 8.138 ns  ok     (A)
conv status data                   snapshot_data     145   2.942 ns 1.031 ns 8.138 ns  ok     (B)
```

and `flow/bus_sites.py` put all 177 (A) and 145 (B) bits of each of its three registers on fixed sites.

Not run: `make test` as a whole, the remaining top-level cases outside the CI set, seeds 2 to 4, the gate-level smoke test, coverage and the full-length slots. The official top-level cases for this fault (edge in the monitor's window after the stop, edge just before it) are not in this tree. An edge that the timer took in the last 0.1 us before the stop gives m0 + 2 + 2,000 if its snapshot got out and m0 + 4,000 if it did not, and which one happens depends on where the edge falls against the snapshot's round trip; only the second was produced here. A timeline whose first start is followed by a clock stop before its first running snapshot reaches ctl (about 0.1 us) leaves ctl without `timeline_started`, so the next start takes START again; this was found by reading and not run.
