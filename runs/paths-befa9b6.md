# Setup paths and hold with skew, release run at befa9b6

`flow/report_paths.py` and the skew-aware `flow/check_hold.py` were run on the routed results of the release run at befa9b6, read in place under `/var/cache/quesnel-ru/release/`: A seeds 1, 3 and 4 and B seeds 1 to 4. A seed 2 did not finish routing and has no routed netlist, so it is not covered. Every clock of each run is covered (conv, dac, sys, ctl, rx0 and rx1), with the constraints that nextpnr derived in `report.json`. No place and route was run for this record.

On every run and every clock the worst endpoint that the script finds from the routed SDF is nextpnr's own critical path, to the 0.01 ns that the log prints, and so is the longest path between every pair of clocks. Each run takes about 30 s (A) or 20 s (B) and 0.8 GB.

## Endpoints below 10% of the period

| Run | conv missing | conv below 10% | conv worst slack | sys missing | sys below 10% | sys worst slack |
|---|---|---|---|---|---|---|
| A seed 1 | 4 | 9 | -0.799 ns | 476 | 379 | -7.985 ns |
| A seed 3 | 0 | 51 | 0.110 ns | 158 | 498 | -1.817 ns |
| A seed 4 | 0 | 7 | 0.099 ns | 287 | 317 | -2.144 ns |
| B seed 1 | 192 | 101 | -2.167 ns | 177 | 285 | -1.440 ns |
| B seed 2 | 16 | 111 | -0.289 ns | 202 | 294 | -2.169 ns |
| B seed 3 | 0 | 105 | 0.106 ns | 35 | 186 | -1.185 ns |
| B seed 4 | 1 | 128 | -0.293 ns | 99 | 304 | -1.151 ns |

ctl, dac, rx0 and rx1 have no endpoint below 10% on any run. Their smallest slack is 1.44 ns (rx0, B seed 2). Of 16,288 to 16,926 sys endpoints, 221 to 855 are below 10% on each run, so sys has many causes of similar size rather than one long path, and 80 to 93% of every listed path is routing.

## Groups that recur

Groups of all seven runs, merged by clock and units, worst first. A unit is the instance path of a cell cut after two levels (three inside `uplink.buffer`), and the RTL line is that of the worst path's ends.

| Clock | From | To | Runs | Endpoints | Worst slack | Levels | Routing | RTL, start and end |
|---|---|---|---|---|---|---|---|---|
| sys | downlink.reader (bottom) | chain[0..3].prefetch_level (TX stripes) | A1, A3, A4, B4 | 143 | -7.99 ns (A1) | 4 | 93% | tx_reader.sv:81, tx_reader.sv:149 |
| sys | downlink.reader | downlink.reader | all 7 | 391 | -5.38 ns (A1) | 3 | 93% | tx_reader.sv:81, tx_reader.sv:81 |
| sys | downlink.ring | downlink.ring | all 7 | 247 | -2.60 ns (A1) | 8 | 83% | qru_top.sv:277, downlink_ring.sv:309 |
| sys | downlink.reader | memory.write_ports[0] | all 7 | 43 | -2.17 ns (B2) | 5 | 87% | tx_reader.sv:81, sram_write_buffer.sv:80 |
| conv | uplink.buffer.complete_crossing (top) | uplink.buffer.write_port[1] (slots) | B1, B4 | 25 | -2.17 ns (B1) | 0 | 93% | reset_sync.sv:13, slot_buffer.sv:199 |
| sys | uplink.buffer.group[1] | uplink.buffer.group[1] | A1, A3, A4 | 13 | -2.14 ns (A4) | 3 | 88% | slot_buffer_bank.sv:16, slot_buffer.sv:318 |
| conv | qru_top (timer) | timer | A3, B1 to B4 | 256 | -2.00 ns (B1) | 5 | 87% | slot_timer.sv:135, slot_timer.sv:135 |
| sys | chain[0].prefetch_level (chain0_tx) | memory (bottom) | A3, A4, B1 to B3 | 14 | -1.91 ns (A4) | 4 | 89% | tx_reader.sv:63, sram_controller.sv:190 |
| sys | uplink.buffer.group[5] (slots) | uplink.buffer.group[5] | 6 runs | 53 | -1.82 ns (A3) | 3 | 90% | slot_buffer.sv:269, slot_buffer.sv:318 |
| sys | uplink.buffer.complete_crossing (top) | uplink.buffer.group[4..6] (slots) | A1, A4, B3 | 107 | -1.78 ns (A4) | 0 | 93% | reset_sync.sv:13, slot_buffer.sv:269 |
| conv | qru_top (timer) | qru_top (chain0_tx) | A3, B1, B3 | 90 | -1.74 ns (B1) | 4 | 89% | slot_timer.sv:135, slot_timer.sv:135 |
| sys | downlink.port[0] | downlink.port[1], reader, prefetch output | 6 runs | 149 | -1.56 ns (B2) | 0 | 93% | reset_sync.sv:13 (port 0 receive reset) |
| sys | downlink.port[0], port[1] | same | all 7 | 742 | -1.44 ns (B1) | 6 | 84% | frame_receiver.sv:345 |
| sys | uplink.port[0], port[1] | same | all 7 | 272 | -1.43 ns (A1) | 6 to 7 | 82% | uplink_framer.sv:291, 234 |

The full lists are `paths.csv` and `path-groups.csv` in each run folder of this check (`build/paths/<run>/` of the working copy), and each run's own excerpt is its `paths.md`.

## The sys path of A seed 1

nextpnr's sys path of A seed 1 (15.98 ns, 62.56 MHz) is one read request of the TX reader that crosses the die three times. It starts at bit 0 of the reader's two-bit `state` register (`rtl/downlink/tx_reader.sv:81`, the slot sequence), placed at (53,83) in the bottom band. The LUT named `downlink.reader.read_valid_LUT4_Z` is `read_valid` itself (line 76, its INIT is A and not B and (C or D), that is `state == STREAM` and the two halves of `space[issue_antenna]`). It sits at (105,83), 2.93 ns away, pulled to the right by the four `space` registers (line 63), which are all placed in the TX stripes (X78 to X101, rows 64 to 81). The net `read_valid` then runs 4.85 ns to the LUT named `downlink.reader.read_ready_LUT4_C` at (7,67). That LUT is `issue = read_valid && read_ready` (line 77), placed beside the SRAM controller's `read_ready` flip-flop (`rtl/sram/sram_controller.sv:142`, at (6,63)) in the bottom region's left strip. From there `issue` runs 6.43 ns to (102,51) in chain 3's TX stripe, into the two LUTs of `issued[3]` and the increment of `outstanding[3]`, and ends on a bit of `outstanding[3]` (line 149). That flip-flop is named `chain[3].prefetch_level.full_..._TRELLIS_FF_Q_2`, because Yosys named it after the adder that compares `prefetch_count + outstanding` with `SPACE_LIMIT`, and the floorplan placed it by that name in the chain 3 TX stripe. The path has 0.40 ns of clock-to-out and four LUTs of 0.18 ns (1.12 ns of logic) and 14.87 ns of routing (93%), of which the three long hops are 14.21 ns.

All 40 bits of `outstanding`, all four `space` bits and two more reader registers (46 flip-flops of `tx_reader.sv` in A, 24 in B) carry `chain[a].prefetch_level` names and are placed in the TX stripes. In A, 38 registers of `slot_timer.sv` (lines 135 and 269) are likewise named after `chain[a]` nets and placed in the stripes by that name (`chain[0].tx.gate.slot_zeroed` in the B groups is one), and another 122 with top-level names (`tx_boundary`, `timer_strobe`, `rx_enable`) follow their loads there. These explain the reader groups above and the conv groups between the timer and the chains. The comment in `flow/synth.sh` expects the kept hierarchy to prevent this, but the netlists at befa9b6 still show it, and the placement check passes because it judges a flip-flop by the same name.

Two fixes are open, and neither was made here. The floorplan can give a flip-flop the region of the RTL file in its `src` attribute where that disagrees with its name, which would bring `outstanding` and `space` back beside the reader. The read request can also pass a register stage between the reader and the SRAM controller, so that `read_valid` and `read_ready` each end at a register and `issue` no longer spans both units in one cycle. That second fix changes the RTL.

## Other causes

- Slot buffer groups: each group's `select_latched` (`slot_buffer.sv:269`) or a bank's read port selects the 8-way AND-OR into `gathered` (line 318), 2 to 3 LUTs and 88 to 92% routing across the EBR row.
- Reset fan-out with no logic: the uplink buffer's `complete_crossing` destination reset (top band) reaches the `select_latched` registers of groups 4 to 6 in the slot band and, on conv, the write ports of the second EBR row (B seeds 1 and 4, 10.30 ns). The receive reset of port 0 reaches port 1, the reader and the prefetch output stage across the bottom band (9.56 ns). Each of these is one net of 9 to 10 ns.
- The downlink ring's decision logic (`downlink_ring.sv:226`, `309`), the frame receivers' buffer pointers (`frame_receiver.sv:345`) and the framers (`uplink_framer.sv`) are 6 to 8 levels at 80 to 85% routing, each 1.0 to 1.6 ns short.

## Hold with the assumed skew

`flow/check_hold.py` now takes 0.150 ns of skew off a check within one quadrant and tap column, 0.300 ns off every other check, and 10% of the data path, as in the hold table of the clocks chapter. No check fails on any of the seven runs, so there is no failure list.

| Run | conv | sys | ctl | dac | rx0 | rx1 | failing |
|---|---|---|---|---|---|---|---|
| A seed 1 | 0.075 | 0.075 | 0.185 | 0.185 | 0.185 | 0.185 | 0 |
| A seed 3 | 0.074 | 0.077 | 0.185 | 0.185 | 0.185 | 0.185 | 0 |
| A seed 4 | 0.074 | 0.077 | 0.185 | 0.185 | 0.077 | 0.185 | 0 |
| B seed 1 | 0.074 | 0.075 | 0.083 | 0.185 | 0.185 | 0.185 | 0 |
| B seed 2 | 0.074 | 0.074 | 0.077 | 0.185 | 0.185 | 0.185 | 0 |
| B seed 3 | 0.074 | 0.075 | 0.185 | 0.185 | 0.185 | 0.185 | 0 |
| B seed 4 | 0.075 | 0.074 | 0.185 | 0.185 | 0.185 | 0.185 | 0 |

Worst slack in ns with skew and derate. Without them every clock keeps 0.317 to 0.394 ns, as in the release record. The 0.074 to 0.077 ns checks are each a flip-flop driving the `M` input of its neighbour across a tap column boundary (A seed 1 conv: `chain[2].rx.g_stage[2].decimator.line_i` from X44/Y71 to X43/Y71, tap columns 58 and 31), so 0.300 ns of skew applies to a hop of about 0.6 ns. A one-hop enumeration of every register-to-register check, written separately, found the same worst figures on A seed 1. The 0.185 ns checks are the same hop within one tap column. The RAM address check of 0.317 ns that the clocks chapter warns about lies within one tap column on these runs.

Should a release placement put such a hop with no routing between two tap columns or quadrants, the structural fix is a register stage on the same side of the boundary, or a placement constraint that keeps the two registers of a shift chain in one tap column.

## Seen to fail

| Input | Result |
|---|---|
| copy of A seed 1 SDF, wire `line_i_..._245/Q` to `line_i_..._228/M` set from 306:348:390 to 100:120:140 ps | hold exit 1, conv worst 0.233 ns without skew, -0.110 ns with 0.300 ns skew and 0.043 ns derate, 1 violation listed with units and regions |
| hold on a missing SDF | exit 2 |
| hold with the clock tree file unreadable | exit 2, `cannot read the clock tree` |
| paths on A seed 2 (not routed) | exit 2, no `report.json` |
| paths on an SDF cut at 600,000 lines | exit 2, `ends inside an open block` |
| paths with nextpnr's sys figure edited from 15.98 to 14.50 ns in the log | exit 1, worst endpoint 15.985 ns against 14.50 ns |
| paths with the sys critical path report removed from the log | exit 1, sys not in the log |
| paths with `fmax` removed from `report.json` | exit 2 |
| paths with the log cut inside the sys report | exit 2, `is cut off` |

## Not checked

No place and route was run, so the hooks in `make pnr` and `flow/release.sh` have not run inside those flows, only the script on the release results. `make pnr` reaches the paths report only for a run that meets every clock, because `flow/pnr.sh` and `flow/report_pnr.py` stop it first. The skew figures are the clocks chapter's assumptions and are not in the timing database. The fixes named above are suggestions and were not tried.
