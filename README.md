# quesnel-ru fronthaul engine

A slot-synchronous radio-unit fronthaul engine for the LFE5U-85F, speed grade 8, CABGA554. One shell builds two images: variant A (4T4R at 7.68 Msps) and variant B (2T2R at 15.36 Msps). Each moves 983 Mb/s of IQ in each direction over two RGMII gigabit ports, keeps a 16-slot downlink ring in an external 256K x 36 SRAM and owns the 0.5 ms slot timeline, aligned to 1PPS.

The reference manual is in `doc/`:

| Chapter | Contents |
|---|---|
| `specification.rst` | rates and sizes, slot timer, slot configuration, zeros and counters, links, resets |
| `interface.rst` | wire formats, frame acceptance, outcomes where requests meet, register map, SPI, MDIO |
| `dsp.rst` | RX and TX chains, NCO, halfband stages, gates, latency, model figures |
| `ring.rst` | downlink ring rules and what the Murphi models decided |
| `uplink.rst`, `downlink.rst` | packet engines |
| `mac.rst`, `sram.rst` | MACs with the RGMII timing budget, SRAM controller with its timing budget |
| `pins.rst`, `clocks.rst` | pin and bank plan, clock and reset plan with every crossing and the routed checks |
| `floorplan.rst` | regions and their budget |
| `verification.rst` | test plan, top-level cases, library testbenches, planted faults, release checks |
| `design_review.rst` | review findings and the tests that cover them |

## Building and testing

The tools are Yosys with `read_slang`, nextpnr-ecp5 and ecppack, Verilator, Icarus Verilog and Python 3 with NumPy. The Murphi models need the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, every test suite, synthesis and packing of both variants, floorplan budget, region crossings |
| `make test` | the test suites only (`flow/run_tests.py`) |
| `make synth pack VARIANT=A` | synthesis and packing of one variant |
| `make pnr VARIANT=A SEED=1` | place, then route the placed netlist with router1 (router2 on the same placement if router1 passes `ROUTE_LIMIT` seconds), in the floorplan regions, with the fixed sites of `flow/slot_band.py` and `flow/bus_sites.py`, on the real pins; timing report, hold, crossing and region checks, placement picture, bitstream (`FLOORPLAN=0` places without the regions) |
| `make seeds VARIANT=A` | four seeds side by side |
| `make -C tb/top run-release` | every top-level case on both variants (CI runs a subset) |
| `make model` | the Murphi ring models and their planted faults |
| `make gate` | the gate-level smoke test on the synthesized netlists of both variants |
| `flow/congestion.sh RUN SEED` | router2 with its congestion heatmaps on a placed run folder, then the overuse by region, tile and unit and a picture over the floorplan |
| `make release` | every full-size run from a clean checkout of the current commit (`flow/release.sh`), recorded in `runs/release-<commit>.md` |

`build/` holds every output. Stages are redone when the content of their inputs changes.

## Status

Release 1.4 is the release run of commit 3dd0fe9 (`runs/release-3dd0fe9.md`, started 2026-12-23 02:36 UTC, 64 min, `RELEASE_PNR_LIMIT=9000 make release`, no run stopped by hand). Every seed, 1 to 4, of both variants places, routes with router1, meets every clock, hold, the crossings and the regions, and packs, and every release check passed: the test suites (167,464 checks), every top-level case on both variants (44), the Murphi models, both syntheses, the floorplan and region checks, the four-state run, the gate-level smoke tests, the full-length rates, and line coverage with every unit suite (98.5%, every file of `rtl/` at 88.6% or more). The release script now fails unless every seed closes. A seed 3, which neither router finished in release 1.3 (bb8a5d2), congested in the control region around the register file's read word, and routes in 246 s since the read path is staged again and the region is three columns wider (34b6060, `runs/congestion-bb8a5d2.md`). A's heap placement took 280 to 687 s (569 to 993 s at bb8a5d2). Release 1.4 also adds the timer's single snapshot cycle per slot, the converter tracker's search time-out, centred search and range-end hand-back, the register file's SPI fixes, fixed sites for the RX sine tables, a middle stage on the DAC strobe copy and the MAC's registered tap index. Release 1.3's run of bb8a5d2 (`runs/release-bb8a5d2.md`) closed seven of the eight seeds. The release of 0ecb7d0 was stopped when its four-state run failed to build in Icarus (`runs/release-0ecb7d0.md`). Release 1.0 is commit d56af60 (`runs/release-d56af60.md`).

Per-slot gain and received power, as built. Each control packet carries four 16-bit per-antenna gains (with four DEFAULT_GAIN registers for slots on the default configuration), which each TX chain applies ahead of its first interpolator, y = sat16(x + ((x × g + 2^14) >>> 15)), with the TX boundaries sent earlier by the gain stage's delay so that the DAC latency after the nominal boundary is that of release 1.0. Each RX chain measures the mean I² + Q² over exactly one slot's samples, and the tick of slot n carries each antenna's power of slot n − 2 with flag 5 set only when every fitted antenna's record of that slot is whole. The interface is in `doc/interface.rst` (Control body, Received power, registers), the timing in `doc/specification.rst` and `doc/dsp.rst`, and the review rows G1 to G7 in `doc/design_review.rst`.

Closure changes. The downlink engine counts drops from registers, compares the reader's cut-off a cycle ahead and keeps one registered space flag (2d67e3d), and the bottom band holds sub-regions for the downlink engine, the frame receivers, their region links and the SRAM controller (a2c49b2, b161185, c807424). Place and route runs in two steps, so that router2 can take over on the same placement when router1 stalls (6dd3780, `runs/router-a1.md`), and cells that the annealer leaves outside their region are put back before routing (b1c16bd). The ADC lanes are all trained by one controller shared by every fitted converter (6762852, 7566a80) and then tracked on the frame lane's pattern by a tracker of each converter's own (ae3e0af). `spi_miso` is released while chip select is high (90c99da). The gate-level smoke test runs on both variants (1590331), the hold check names every endpoint that is neither the load of a listed crossing nor a pad input (03f9a53), and a floorplan rule that matches no cell fails the floorplan step (5a3288d).

Placement (`runs/slot-band-legaliser.md`). nextpnr's heap legaliser gave up on B seed 1 and A seeds 1, 2 and 4 of the design with the gain change, because it spent most of every iteration ripping cells up against each other where HeAP's spreader, which does not know the regions, had pushed them out of a thin or crowded region. Each slot buffer reset copy now clears every flip-flop of its group (b161185). The slot buffer's banks and write stages of both EBR rows (`flow/slot_band.py`) and the wide registers of the configuration and status crossings between the register file and the timer (`flow/bus_sites.py`) get fixed sites (b161185, b7b0978). The power snapshot's sys side leaves the control region, the look-ahead entry register the timer region, and the bottom region's other cells may use the whole region instead of four scattered pieces (b161185, c807424). In the release run every B seed took 482 to 596 s of heap placement, and A seeds 1, 2 and 4 took 1,216 to 1,816 s.

| Target | Status | Figure | Commit, run |
|---|---|---|---|
| 70 dB alias rejection, 0.1 dB ripple (bit-exact model) | met | A 73.3 dB, 0.006 dB; B 81.1 dB, 0.003 dB; NCO spur −74.4 dBc | c0db4c6, `runs/model-figures.md` |
| gain: rounding half up, carrier-centre spur | met | full-scale tone at g = −16,384: −92.3 dBc (A), −92.9 dBc (B); at g = −32,440 (−40 dB) −101.7 and −106.6 dBc against −53.4 and −53.3 dBc with floor rounding | 83f1544, `runs/model-figures.md` |
| received power, −60 dBFS reading within 0.1 dB | met | through the receive chain −59.9990 dBFS (A) and −59.9909 dBFS (B); 0, −20 and −40 dBFS within 0.003 dB | 83f1544, `runs/model-figures.md` |
| gain and power within a tenth of the touched units | met | LUT growth A 1,138 of 1,705.8 and B 707 of 955.1; EBRs A 2 of 2, B 1 of 1; multipliers A 0 of 3, B 2 of 2 | 3dd0fe9, `runs/release-3dd0fe9.md`; earlier misses in `runs/gain-resources.md` |
| sys and conv clocks, variant B | met on every seed | sys 157.11, 145.45, 152.74, 160.00 MHz; conv 168.04, 162.39, 154.08, 162.00 MHz (seeds 1 to 4) | 3dd0fe9, `runs/release-3dd0fe9.md` |
| sys and conv clocks, variant A | met on every seed | sys 165.40, 163.53, 136.41, 157.41 MHz; conv 141.42, 144.93, 139.45, 130.94 MHz (seeds 1 to 4); heap placement 280 to 687 s | 3dd0fe9, `runs/release-3dd0fe9.md` |
| hold with the assumed clock skew and derate, crossings, regions | met on every seed | every hold, crossing and region check of the eight seeds passed | 3dd0fe9, `runs/release-3dd0fe9.md` |
| one shell floorplan for both variants | met | the shell cells of A and B seed 1 in the same regions | b7b0978, `runs/release-b7b0978.md` |
| every connection between regions registered at both ends | met | A and B 0 groups in the synthesized netlists, a planted LUT caught in each | b7b0978, `runs/release-b7b0978.md` |
| each unit alone a third above its clock | met | RX chains A 208.07, B 206.91 MHz (seed 1, 2b04da7); TX chain A 203.96 MHz (09394de), B 178.64 MHz (2b04da7); timer at least 191.17 (A) and 205.38 MHz (B) on seeds 1 to 3 (164 MHz target, c3c6a67); uplink in its regions, conv 185.60 and sys 167.64 MHz or more on seeds 1 to 3 of A and B (164 and 167 MHz targets, a147b36); ADC receiver 164.07, 177.43, 181.06 MHz on seeds 1 to 3 (164.02 MHz target, 10ae92a); downlink at least 176.30 MHz on sys; SRAM controller 199.60 MHz; MACs 197.01 MHz | `doc/dsp.rst`, `runs/long-hops.md`, `runs/ooc-timer.md`, `runs/ooc-uplink.md`, `runs/adc-drift-rate.md`, `runs/ooc-downlink.md`, `runs/ooc-sram.md`, `runs/ooc-mac.md` |
| test suites, RX and TX chains bit-exact against the model | met | 167,464 checks passed, 0 failed (`flow/run_tests.py`, with the 32 chain cases of both variants and the register map, MDIO and converter benches) | 3dd0fe9, `runs/release-3dd0fe9.md` |
| top-level testbench, every case on both variants | met | 44 of 44 in the release run, with `config_write_boundary` | 3dd0fe9, `runs/release-3dd0fe9.md` |
| Murphi ring models | met | both models and their planted faults in the release run | 3dd0fe9, `runs/release-3dd0fe9.md` |
| every port with its pin and I/O standard | met | 124 ports, checked against the chip database | b7b0978, `runs/release-b7b0978.md` |
| line coverage | met | top-level testbench 95.0% against 90%; with every unit suite 98.5%, every file of `rtl/` at 88.6% or more against 80% | 3dd0fe9, `runs/release-3dd0fe9.md` |
| gate-level smoke test, four-state run | met | gate level 10 and 10 checks (A and B); four-state 90 checks | 3dd0fe9, `runs/release-3dd0fe9.md` |
| full-length rates | met | every whole slot 61,440 bytes of IQ each way, 983.04 Mb/s, both variants | 3dd0fe9, `runs/release-3dd0fe9.md` |
| RGMII transmit timing | met on assumed figures | TXC centred by a 2 ns PLL phase, 0.32 ns margin | ac4702b, `doc/mac.rst` |
| SRAM DQ hand-over | met on assumed figures | a deselect cycle at every turn, gaps 4.1 ns and 7.3 ns | 77bab74, `doc/sram.rst` |
| ADC and DAC LVDS timing | budgets on assumed figures | ADC 0.062 ns at the assumed 2.5 ps/us, 0.046 ns at 5 ps/us and 0.036 ns at the tolerated 6.6 ps/us, a tracker per converter with a search time-out and a hand-back before a range end, every converter bench case passing at 6.6 and 8 ps/us; DAC 0.107 ns for a DAC that times its bits from the forwarded clock | 10ae92a, `doc/clocks.rst`, `runs/adc-drift-rate.md` |

Against release 1.0 (`runs/release-d56af60.md`), sys and conv per seed in MHz:

| Run | d56af60 sys | d56af60 conv | b7b0978 sys | b7b0978 conv |
|---|---|---|---|---|
| B seed 1 | 124.02 (missed) | 140.29 | 155.11 | 145.26 |
| B seed 2 | 120.19 (missed) | 155.47 | 158.00 | 151.91 |
| B seed 3 | 129.94 | 147.28 | 150.20 | 162.58 |
| B seed 4 | 116.82 (missed) | 157.41 | 153.68 | 164.42 |
| A seed 1 | not routed | not routed | 150.17 | 138.58 |
| A seed 2 | 143.33 (no limit) | 138.77 (no limit) | 142.01 | 142.47 |
| A seed 3 | 134.01 (no limit) | 143.80 (no limit) | not routed (stopped) | not routed (stopped) |
| A seed 4 | 133.42 (no limit) | 147.75 (no limit) | 122.43 (missed) | 146.54 |

A's seeds of d56af60 were routed from the same clone without the release's two-hour limit; in the release itself none was placed within it.

The figures of release 1.4 against release 1.3, with each seed's heap placement and route time, are in `runs/release-3dd0fe9.md` (Notes), those of release 1.3 against a1261c9 in `runs/release-bb8a5d2.md`, and those of release 1.2 against b7b0978 in `runs/release-a1261c9.md`. The placement of both variants' seed 1 in the release run of 3dd0fe9 is drawn in `runs/placement-a-3dd0fe9.png` and `runs/placement-b-3dd0fe9.png` (`flow/placement_picture.py`), and router2's overuse on A seed 3 of bb8a5d2 and 3dd0fe9 in `runs/congestion-a3-bb8a5d2.png` and `runs/congestion-a3-3dd0fe9.png`.

The design is far smaller than the unit estimates (about 53,000 LUTs for A, while A synthesizes to 18,356 LUT4 and 4,818 carry cells, 84 EBRs and 32 multipliers at 3bcd73c): the chains time-share each multiplier between taps and add symmetric taps first. Nothing was padded or cut to match an estimate.

## Known issues

- Release 1.3 did not meet the closure bar for A, because seed 3 did not route within the route limit. Router2's congestion heatmaps of that placement, and of seed 1 for comparison, put 71% and 79% of the overused wires in the control region, around the register file's read word, a single combinational cone of about 900 LUTs since d7d4e94 took out its read stages (`runs/congestion-bb8a5d2.md`, `flow/congestion.sh`). The stages were put back and the control region widened by three columns (34b6060), and in release 1.4 every A seed routes with router1 in 186 to 391 s. Router2 on release 1.4's seed 3 converges, but only after 94 iterations and with sys at 87.09 MHz, so router1 stays the flow's first router. The LUT share in small windows was looked at and not bounded, because 8 by 8 windows at 100% exist on the seeds that routed as well.
- The heap legaliser still churns in A: in release 1.4, in 14 of 64 heap iterations one region took more than half of the calls, nine of them the control region with its read stages (322 of 551 tiles by control set, 58%), three the DAC strip, and extra calls per iteration were 91,513 to 187,823 (`runs/legaliser-calls-3dd0fe9.md`). Heap placement took 280 to 687 s all the same, against 569 to 993 s in release 1.3.
- The floorplan budget by control set fails A's four RX stripes (435 tiles each, 67 to 72% against the 60% limit) and through them the DSP region (2,996 of 4,833 tiles, 62%), listed as known misses with these figures, which fail the check again if a region needs more tiles or has fewer (planted fault F028 is now caught this way). Their 3,351 flip-flops alone fill 419 tiles, and the decimator histories and rotators hold about half of them; a history shifts during a job and jobs overlap in stage 0, so the transmit side's change does not apply (`doc/dsp.rst`, Reset and flip-flop budget). The RX stripes are not where the routers congested. The control region of A needs 322 of its 551 tiles (58%) after it took three columns from the DSP region, which moved chain 3's RX stripe from 631 to 600 tiles.
- `flow/bus_sites.py` takes its crossings from the plan's list and stops nextpnr on any crossing of more than 64 bits between two regions that has no fixed sites, except `sys_configuration`, `sys_status` and `power_status`, which are left to the placer with a written reason. A crossing outside the list is found only if it uses the synchronizer library's register names. Its self-test in CI uses stand-in nextpnr objects; the path inside nextpnr was checked by two runs up to placement (`runs/faults.md`).
- ADC tracking (`doc/clocks.rst`, ADC tracking, Delay range ends, Search time-out; `runs/adc-drift-rate.md`): the converter bench, written from the chapter, found at d9ed9fb that the search ended off centre under drift (636 to 779 ps from a data edge against the budget's 790 ps), that a converter raised its drift alarm at the tolerated 6.6 ps/us where its eye met the end of the delay range, and that an eye drifting past a range end gave wrong valid words with no alarm (at 8 ps/us, and at 5 ps/us in a copy of the test). With the search to both edges and the hand-back at the least reach of 10ae92a, every converter case passes on both variants and seeds 1 to 4 (1,688 passed): no valid word is wrong at 6.6 or 8 ps/us, the least margin at 6.6 ps/us is 850 ps, and no alarm is raised at or below it. What remains: the budget's margins are now 0.062, 0.046 and 0.036 ns at 2.5, 5 and 6.6 ps/us, and the 12-tap hand-back leaves 0.014 ns at the tolerated rate, assuming the data lanes jitter no more than their frame lane. A converter whose eye drifts steadily one way is handed back at a range end, without an alarm, and its samples read zero for up to about 205 us while it retrains; at 6.6 ps/us that comes once every 308 us after the first 1.2 ns of common drift, which is derived, not measured. A converter that does not become valid within 64 ticks of 1,024 conv cycles (525 to 533 us) sets LANE_STATUS bit 2, held until conv reset; one that is made valid briefly between drift alarms flags later than that. Since 3424420 the trackers and the training controller register their reach steps and window checks, and the ADC strip was widened by four columns of the top band (ff5727c). A's receiver needs 2,631 of the strip's 3,096 LUT sites with growth and spare, the receiver alone meets its out-of-context target by at least 0.91 ns on seeds 1 to 3 (192.83, 195.85 and 193.39 MHz), and A seed 4 reaches 161.11 MHz on conv with no ADC endpoint below a tenth of its period (`runs/adc-closure.md`, `runs/ooc-io.md`). `flow/ooc/io/run.sh` now places the DAC clock buffer in bank 3 and exits 0 (`runs/ooc-io.md`). The bench's jitter is bounded at 120 ps and no data lane drifts against its frame lane.
- Thin endpoints of release 1.4: A seed 4's conv clock reaches 130.94 MHz against 122.94, with its worst endpoints in the ADC training controller (0.50 ns, six logic levels) and converter 2's tracker (0.74 ns), inside an ADC strip filled to 2,522 of its 2,552 LUT sites with growth and spare; A seed 3's sys clock 136.41 MHz, with 0.67 ns on the top level's slot count totals in the bottom band. Every other run has no endpoint under a tenth of its period.
- The uplink engine's out-of-context runs now place it in its regions with the slot band's fixed sites, and every clock clears its third-above target on seeds 1 to 3 of both variants after the framer's two-step byte choice (`runs/ooc-uplink.md`); B seed 1's sys clears 167 MHz by 0.03 ns. Out of context the top region holds no MAC cells, so it is less crowded than in the full design, where the framer's FIFO loop remained the worst sys path of a B seed 1 run (7.40 ns). `flow/report_paths.py` cannot read out-of-context runs, whose clock nets have no driver.
- Long hops (`runs/long-hops.md`): on the eight seeds of release 1.4 one connection over half the die has less than 20% of its period in slack, chain 1's RX strobe copy on A seed 4 (1.37 ns, 17%), because the copy register has no fixed site and was placed in the upper part of its stripe, above the slot band, away from its load below it. The RX sine tables, the strobe to the DAC copy and the interpolator's tap pick, the hops named in release 1.3, have 2.73 ns of slack or more since 09394de. Chain 0's prefetch FIFO crossed the band at 1.11 ns on A seed 4 of 09394de and does not appear in release 1.4, but nothing keeps its read register beside the EBR. The region check still warns of long hops that are registered at both ends.
- The register map and MDIO benches (`tb/unit/control`, `tb/unit/mac/mdio_master_tb.sv`) drive the register file through its SPI pins. They cannot check what the register file's sources drive (LANE_STATUS bits 7 to 3 and 15, the stale bit of STATUS), MISO's high impedance between frames, which is in `qru_top`, or the upper bits of DECISION_LEAD and UPLINK_GUARD, whose width the interface chapter does not give. The MDIO master releases the line 180 ns after the last rising MDC edge, one ctl cycle before MDC falls, where the MAC chapter says MDIO changes with the falling edge; this is inside clause 22's 10 ns hold and was left.
- nextpnr gives every load of a global clock the same delay, so `flow/check_hold.py` takes off an assumed clock skew (0.150 ns within one quadrant and tap column, 0.300 ns elsewhere) and a 10% early derate (`doc/clocks.rst`). These figures are not in the timing database.
- The interface budgets rest on assumed figures, marked in `doc/mac.rst`, `doc/sram.rst`, `doc/interface.rst` (SPI) and `doc/clocks.rst` (converters). The DAC budget holds only for a DAC that times its bits from the rising edge of the forwarded 61.44 MHz clock.
- The DSP region holds the synthesized chains of both variants with the gain change and 15% spare, but not the unit estimates of the requirements: 127 multipliers with growth and spare against 82 sites (`doc/floorplan.rst`).
- With every gain at zero the DAC output equals release 1.0's except in three stated cases around a timer stop and a timeline start (`doc/specification.rst`, Chain boundaries); the second TX boundary of a timeline now moves the stage phases, so the outputs around it are not specified.
- The timer takes every field of a slot's configuration from the snapshot of one cycle, S − 1,534 of the slot before it, and at a timeline start from the cycle in which the start is decided (c3c6a67, `runs/ooc-timer.md`). The top-level case `config_write_boundary` fails at 7049d4d and passes on both variants with the fix, but its writes reach conv only at odd offsets from a boundary in this testbench, so even offsets are not checked, and its two configuration sets keep the downlink direction bit, so the downlink ring's own sys-side copy of the default direction, which it reads at DECISION_LEAD, is not exercised. A DEFAULT_SLOT write between that decision and cycle S − 1,534 can still give the ring and the TX enable different directions for one slot. Writes that must take effect in the same slot must all arrive by cycle S − 1,534 (`doc/specification.rst`, Slot timer).
- `.ci/run` passed from a fresh clone of 0056603 with an empty HOME (167,469 checks passed, 0 failed) in 11 min 34 s on an otherwise idle machine; later commits change only documents. It took 8 min 04 s at e304250, before the register map, MDIO and converter benches were added. With other full-size runs on the machine it has taken up to 25 min 55 s (b1c16bd), so the twenty-minute aim has no margin on a shared machine.
- The Murphi pipeline model is cut down to stay under five minutes: port 1 sends one fragment of one slot, each payload is one word, and there are no control packets (`doc/ring.rst`). The look-ahead gains are therefore outside both models.
- The `conv_reset` case's planted fault fails at bring-up, not at the write in the first cycle after the reset, because configuration is copied into conv continuously. The board cannot reset conv without dac, so the tick powers through a conv reset are checked in the `conv_reset` and `conv_restart` cases, which reset both.
- The gate-level smoke test runs `nco_switch` and `normal` and judges what is seen at the ports. The checks and cases that name signals inside `qru_top` run at RTL level only (`doc/verification.rst`, Gate-level smoke test).
- Planted faults in the floorplan files run on netlists synthesized from the unmodified tree, with a pre-place check that runs the floorplan, slot band and bus site scripts in nextpnr and stops before placement. F026, F027, F028 (by its known-miss figure) and F031 are caught; F029, F030, F032 and F033 are equivalent. F028 and F034 were placed once each on A seed 1 (618 and 1,006 s of heap placement, not routed), and no placement check caught either; F034 stays missed (`runs/faults.md`). F020 is caught by the top-level suite. The rows F013 and F023, whose lines were gone, were pruned and replaced by F035 and F036 of the same kind in the same files, drawn by `flow/plant_faults.py draw`, and both are caught.
