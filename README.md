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
| `make ci` | the test command: lint, every test suite, synthesis and packing of both variants, floorplan budget, region crossings, BUILD_ID of both netlists |
| `make test` | the test suites only (`flow/run_tests.py`) |
| `make synth pack VARIANT=A` | synthesis and packing of one variant |
| `make pnr VARIANT=A SEED=1` | place, then route the placed netlist with router1 (router2 on the same placement if router1 passes `ROUTE_LIMIT` seconds), in the floorplan regions, with the fixed sites of `flow/slot_band.py` and `flow/bus_sites.py`, on the real pins; timing report, hold, crossing and region checks, placement picture, bitstream (`FLOORPLAN=0` places without the regions) |
| `make seeds VARIANT=A` | four seeds side by side |
| `make -C tb/top run-release` | every top-level case on both variants (CI runs a subset) |
| `make model` | the Murphi ring models and their planted faults |
| `make gate` | the gate-level smoke test on the synthesized netlists of both variants |
| `flow/congestion.sh RUN SEED` | router2 with its congestion heatmaps on a placed run folder, then the overuse by region, tile and unit and a picture over the floorplan |
| `make release` | every full-size run from a clean checkout of the current commit (`flow/release.sh`), recorded in `runs/release-<commit>.md`; `flow/compare_releases.py` puts two releases side by side |

`build/` holds every output. Stages are redone when the content of their inputs changes.

## Status

Release 1.5 is the release run of commit e226d7c (`runs/release-e226d7c.md`, started 2026-12-23 06:10 UTC, 91 min 35 s, `RELEASE_PNR_LIMIT=9000 make release` from a clean clone, with only short report scripts on finished runs beside it). Every seed, 1 to 4, of both variants places, routes with router1, meets every clock, hold, the crossings and the regions, and packs, no endpoint of any seed is under a tenth of its period, and no connection over half the die is on a path with less than a tenth in slack. Every release check passed: the test suites (167,487 checks), every top-level case on both variants (48), the Murphi models, both syntheses, the floorplan and region checks, the loop path group and the long-hop list of every seed, the four-state run, the gate-level smoke tests, the full-length rates, line coverage with every unit suite (98.7%, every file of `rtl/` at 88.6% or more), and the build identity check. BUILD_ID is 0x9fc4be25 in A and 0x53765d15 in B, USERCODE of all eight bitstreams agrees with it, and RELEASE reads 0x0105 (1.5).

Release 1.5 adds three functions to release 1.4 (3dd0fe9, `runs/release-3dd0fe9.md`), each in the specification and the interface chapter:

- One direction per slot. The timer's snapshot of cycle S − 1,534 is the only source of a slot's direction and mask. The downlink ring streams every complete slot while both links are up, whatever its direction, with a silent marker otherwise, and each TX gate plays the data only if the timer enables it. INCOMPLETE_SLOTS counts a slot once, in conv 16 cycles after the nominal boundary, from the gates' silent results, plus the slots that begin undecided, counted in sys. The top-level case `default_slot_window` writes DEFAULT_SLOT 60 times across the ring's decision and the apply cycle at two decision leads; it fails on both variants of 3dd0fe9 and passes on both now (`runs/default-slot-window.md`). `config_write_boundary` now also reaches the even offsets, after restarting the converters until the configuration copies take the other strobe phase.
- Digital loopback at the IQ level (LOOPBACK, 0x004C). In a looped slot an antenna's uplink words are its gained downlink words of the same slot, in place, through a 512-word loop buffer per antenna, and its DAC carries the zero code from the looped slot's flagged sample to the next slot's. Cases: top-level `loopback` on both variants and the TX loop bench at advances 0 and 511.
- Build identity. BUILD_ID (0x0018) is 32 bits of SHA-256 over the image's committed inputs and the variant's parameters (`flow/build_id.py`), RELEASE (0x001C) the number in `RELEASE`, and every bitstream carries BUILD_ID as USERCODE (`flow/read_usercode.py`). The release check was seen to fail on a mismatched pair (`runs/build-id-check.md`).

Release 1.5 also takes out the thinnest points of release 1.4: the slot count totals are added in two halves over four sys stages (A seed 3 sys 136.41 to 150.35 MHz, its 0.67 ns on the totals gone), the ADC training controller and trackers register their window checks and reach steps in an ADC strip four columns wider (A seed 4 conv 130.94 to 162.39 MHz, the ADC receiver alone at 192.83, 195.85 and 193.39 MHz on seeds 1 to 3 against the 164.02 MHz target, `runs/adc-closure.md`, `runs/ooc-io.md`), and the RX strobe copies, the prefetch FIFOs with their read registers and the TX sine tables take fixed sites (chain 1's strobe copy on A seed 4 from 1.37 to 2.44 ns of slack, `runs/long-hops.md`). The resource growth against 3dd0fe9 is +553 LUT sites, +270 flip-flops and +4 EBRs in A, +288, +156 and +2 in B (`runs/resources-1.5.md`). Against release 1.4, in MHz and seconds (`python3 flow/compare_releases.py runs/release-3dd0fe9.md CLONE`):

| Run | sys 3dd0fe9 | sys e226d7c | conv 3dd0fe9 | conv e226d7c | heap 3dd0fe9 | heap e226d7c | route 3dd0fe9 | route e226d7c |
|---|---|---|---|---|---|---|---|---|
| A seed 1 | 165.40 | 150.58 | 141.42 | 161.21 | 687 s | 542 s | 391 s | 291 s |
| A seed 2 | 163.53 | 156.72 | 144.93 | 149.41 | 424 s | 431 s | 237 s | 260 s |
| A seed 3 | 136.41 | 150.35 | 139.45 | 164.77 | 280 s | 532 s | 246 s | 314 s |
| A seed 4 | 157.41 | 165.76 | 130.94 | 162.39 | 521 s | 576 s | 186 s | 255 s |
| B seed 1 | 157.11 | 152.53 | 168.04 | 165.56 | 225 s | 367 s | 93 s | 126 s |
| B seed 2 | 145.45 | 160.49 | 162.39 | 171.17 | 162 s | 244 s | 98 s | 123 s |
| B seed 3 | 152.74 | 161.11 | 154.08 | 166.20 | 252 s | 237 s | 100 s | 133 s |
| B seed 4 | 160.00 | 155.93 | 162.00 | 174.13 | 129 s | 151 s | 110 s | 193 s |

Every route is router1's. The two runs were made on different machines of the same kind, so the times compare loosely. The sys clock of A seeds 1 and 2 fell by 14.82 and 6.81 MHz, with no endpoint under a tenth of the period; A seed 3's worst sys path is now the downlink timeline flag into the reader's prefetch write enable (6.65 ns), and B seed 1's the SRAM controller's read flags into the PARITY_ERRORS count 100 columns away (6.56 ns, Known issues). The placement of both variants' seed 1 is drawn in `runs/placement-a-e226d7c.png` and `runs/placement-b-e226d7c.png`.

Earlier releases: release 1.4 (3dd0fe9) closed every seed of both variants and added the timer's single snapshot cycle, the tracker's search time-out and range-end hand-back, the register file's SPI fixes and the first fixed sites in the DSP stripes; release 1.3 (bb8a5d2, `runs/release-bb8a5d2.md`) closed seven of the eight seeds; the release of 0ecb7d0 was stopped when its four-state run failed to build (`runs/release-0ecb7d0.md`); release 1.0 is commit d56af60 (`runs/release-d56af60.md`).

Per-slot gain and received power, as built. Each control packet carries four 16-bit per-antenna gains (with four DEFAULT_GAIN registers for slots on the default configuration), which each TX chain applies ahead of its first interpolator, y = sat16(x + ((x × g + 2^14) >>> 15)), with the TX boundaries sent earlier by the gain stage's delay so that the DAC latency after the nominal boundary is that of release 1.0. Each RX chain measures the mean I² + Q² over exactly one slot's samples, and the tick of slot n carries each antenna's power of slot n − 2 with flag 5 set only when every fitted antenna's record of that slot is whole. The interface is in `doc/interface.rst` (Control body, Received power, registers), the timing in `doc/specification.rst` and `doc/dsp.rst`, and the review rows G1 to G7 in `doc/design_review.rst`.

Closure changes. The downlink engine counts drops from registers, compares the reader's cut-off a cycle ahead and keeps one registered space flag (2d67e3d), and the bottom band holds sub-regions for the downlink engine, the frame receivers, their region links and the SRAM controller (a2c49b2, b161185, c807424). Place and route runs in two steps, so that router2 can take over on the same placement when router1 stalls (6dd3780, `runs/router-a1.md`), and cells that the annealer leaves outside their region are put back before routing (b1c16bd). The ADC lanes are all trained by one controller shared by every fitted converter (6762852, 7566a80) and then tracked on the frame lane's pattern by a tracker of each converter's own (ae3e0af). `spi_miso` is released while chip select is high (90c99da). The gate-level smoke test runs on both variants (1590331), the hold check names every endpoint that is neither the load of a listed crossing nor a pad input (03f9a53), and a floorplan rule that matches no cell fails the floorplan step (5a3288d).

Placement (`runs/slot-band-legaliser.md`). nextpnr's heap legaliser gave up on B seed 1 and A seeds 1, 2 and 4 of the design with the gain change, because it spent most of every iteration ripping cells up against each other where HeAP's spreader, which does not know the regions, had pushed them out of a thin or crowded region. Each slot buffer reset copy now clears every flip-flop of its group (b161185). The slot buffer's banks and write stages of both EBR rows (`flow/slot_band.py`) and the wide registers of the configuration and status crossings between the register file and the timer (`flow/bus_sites.py`) get fixed sites (b161185, b7b0978). The power snapshot's sys side leaves the control region, the look-ahead entry register the timer region, and the bottom region's other cells may use the whole region instead of four scattered pieces (b161185, c807424). In the release run every B seed took 482 to 596 s of heap placement, and A seeds 1, 2 and 4 took 1,216 to 1,816 s.

| Target | Status | Figure | Commit, run |
|---|---|---|---|
| 70 dB alias rejection, 0.1 dB ripple (bit-exact model) | met | A 73.3 dB, 0.006 dB; B 81.1 dB, 0.003 dB; NCO spur −74.4 dBc | c0db4c6, `runs/model-figures.md` |
| gain: rounding half up, carrier-centre spur | met | full-scale tone at g = −16,384: −92.3 dBc (A), −92.9 dBc (B); at g = −32,440 (−40 dB) −101.7 and −106.6 dBc against −53.4 and −53.3 dBc with floor rounding | 83f1544, `runs/model-figures.md` |
| received power, −60 dBFS reading within 0.1 dB | met | through the receive chain −59.9990 dBFS (A) and −59.9909 dBFS (B); 0, −20 and −40 dBFS within 0.003 dB | 83f1544, `runs/model-figures.md` |
| gain and power within a tenth of the touched units | met | LUT growth A 1,286 of 1,705.8 and B 748 of 955.1; EBRs A 2 of 2, B 1 of 1; multipliers A 0 of 3, B 2 of 2 | e226d7c, `runs/release-e226d7c.md`; earlier misses in `runs/gain-resources.md` |
| sys and conv clocks, variant B | met on every seed | sys 152.53, 160.49, 161.11, 155.93 MHz; conv 165.56, 171.17, 166.20, 174.13 MHz (seeds 1 to 4) | e226d7c, `runs/release-e226d7c.md` |
| sys and conv clocks, variant A | met on every seed | sys 150.58, 156.72, 150.35, 165.76 MHz; conv 161.21, 149.41, 164.77, 162.39 MHz (seeds 1 to 4); heap placement 431 to 576 s | e226d7c, `runs/release-e226d7c.md` |
| hold with the assumed clock skew and derate, crossings, regions | met on every seed | every hold, crossing and region check of the eight seeds passed | e226d7c, `runs/release-e226d7c.md` |
| no endpoint under a tenth of its period, no long hop under a tenth | met on every seed | no endpoint in any seed's path groups; no connection over half the die below 10% slack; loop group of every seed 2.71 ns or more | e226d7c, `runs/release-e226d7c.md`, `runs/long-hops.md` |
| build identity | met | USERCODE of all eight bitstreams equals BUILD_ID read over SPI in both gate-level tests, A 0x9fc4be25, B 0x53765d15; RELEASE 0x0105 | e226d7c, `runs/release-e226d7c.md` |
| resource growth of release 1.5 | given | A +553 LUT sites, +270 flip-flops, +4 EBRs; B +288, +156, +2; no multipliers | 068d4d2 against 3dd0fe9, `runs/resources-1.5.md` |
| one shell floorplan for both variants | met | the shell cells of A and B seed 1 in the same regions | b7b0978, `runs/release-b7b0978.md` |
| every connection between regions registered at both ends | met | A and B 0 groups in the synthesized netlists, a planted LUT caught in each | b7b0978, `runs/release-b7b0978.md` |
| each unit alone a third above its clock | met | RX chains A 208.07, B 206.91 MHz (seed 1, 2b04da7); TX chain A 203.96 MHz (09394de), B 178.64 MHz (2b04da7); timer at least 191.17 (A) and 205.38 MHz (B) on seeds 1 to 3 (164 MHz target, c3c6a67); uplink in its regions, conv 185.60 and sys 167.64 MHz or more on seeds 1 to 3 of A and B (164 and 167 MHz targets, a147b36); ADC receiver 192.83, 195.85, 193.39 MHz on seeds 1 to 3 (164.02 MHz target, 3424420); downlink at least 176.30 MHz on sys; SRAM controller 199.60 MHz; MACs 197.01 MHz | `doc/dsp.rst`, `runs/long-hops.md`, `runs/ooc-timer.md`, `runs/ooc-uplink.md`, `runs/ooc-io.md`, `runs/ooc-downlink.md`, `runs/ooc-sram.md`, `runs/ooc-mac.md` |
| test suites, RX and TX chains bit-exact against the model | met | 167,487 checks passed, 0 failed (`flow/run_tests.py`, with the chain and TX loop cases of both variants and the register map, MDIO and converter benches) | e226d7c, `runs/release-e226d7c.md` |
| top-level testbench, every case on both variants | met | 48 of 48 in the release run, with `default_slot_window`, `loopback` and `config_write_boundary` | e226d7c, `runs/release-e226d7c.md` |
| Murphi ring models | met | both models and their planted faults in the release run, with the ring that ignores the direction | e226d7c, `runs/release-e226d7c.md` |
| every port with its pin and I/O standard | met | 124 ports, checked against the chip database | b7b0978, `runs/release-b7b0978.md` |
| line coverage | met | top-level testbench 95.3% against 90%; with every unit suite 98.7%, every file of `rtl/` at 88.6% or more against 80% | e226d7c, `runs/release-e226d7c.md` |
| gate-level smoke test, four-state run | met | gate level 12 and 12 checks (A and B), with BUILD_ID and RELEASE read over SPI; four-state 90 checks | e226d7c, `runs/release-e226d7c.md` |
| full-length rates | met | every whole slot 61,440 bytes of IQ each way, 983.04 Mb/s, both variants | e226d7c, `runs/release-e226d7c.md` |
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

The figures of release 1.4 against release 1.3, with each seed's heap placement and route time, are in `runs/release-3dd0fe9.md` (Notes), those of release 1.3 against a1261c9 in `runs/release-bb8a5d2.md`, and those of release 1.2 against b7b0978 in `runs/release-a1261c9.md`. Router2's overuse on A seed 3 of bb8a5d2 and 3dd0fe9 is drawn in `runs/congestion-a3-bb8a5d2.png` and `runs/congestion-a3-3dd0fe9.png`.

The design is far smaller than the unit estimates (about 53,000 LUTs for A, while A synthesizes to 18,356 LUT4 and 4,818 carry cells, 84 EBRs and 32 multipliers at 3bcd73c): the chains time-share each multiplier between taps and add symmetric taps first. Nothing was padded or cut to match an estimate.

## Known issues

- Release 1.3 did not meet the closure bar for A, because seed 3 did not route within the route limit. Router2's congestion heatmaps of that placement, and of seed 1 for comparison, put 71% and 79% of the overused wires in the control region, around the register file's read word, a single combinational cone of about 900 LUTs since d7d4e94 took out its read stages (`runs/congestion-bb8a5d2.md`, `flow/congestion.sh`). The stages were put back and the control region widened by three columns (34b6060), and in release 1.4 every A seed routes with router1 in 186 to 391 s. Router2 on release 1.4's seed 3 converges, but only after 94 iterations and with sys at 87.09 MHz, so router1 stays the flow's first router. The LUT share in small windows was looked at and not bounded, because 8 by 8 windows at 100% exist on the seeds that routed as well.
- The heap legaliser still churns in A: in release 1.5, in 22 of 62 heap iterations one region took more than half of the calls, 18 of them the control region (316 of its 551 tiles by control set, 57%), three chain 3's RX stripe and one the top band, and extra calls per iteration were 63,821 to 153,644 (`runs/legaliser-calls-e226d7c.md`; 14 of 64 and 91,513 to 187,823 in release 1.4). Why the spreader pushes more of the control region's cells out than in release 1.4, whose region needed 322 tiles, was not found. Heap placement took 431 to 576 s all the same, against 280 to 687 s in release 1.4 on another machine of the same kind.
- The floorplan budget by control set fails A's four RX stripes (432 tiles each, 66 to 72% against the 60% limit) and through them the DSP region (2,985 of 4,833 tiles, 62%), listed as known misses with these figures, which fail the check again if a region needs more tiles or has fewer (planted fault F028 is caught this way). Their 3,330 flip-flops alone fill 417 tiles, and the decimator histories and rotators hold about half of them; a history shifts during a job and jobs overlap in stage 0, so the transmit side's change does not apply (`doc/dsp.rst`, Reset and flip-flop budget). The loop of release 1.5 is paid for inside its regions: each RX stripe gave back 47 flip-flops of slot and frequency copies, so the stripes went from 435 to 432 tiles (`doc/floorplan.rst`, IQ loop). The RX stripes are not where the routers congested. The control region of A needs 322 of its 551 tiles (58%) after it took three columns from the DSP region, which moved chain 3's RX stripe from 631 to 600 tiles.
- `flow/bus_sites.py` takes its crossings from the plan's list and stops nextpnr on any crossing of more than 64 bits between two regions that has no fixed sites, except `sys_configuration`, `sys_status` and `power_status`, which are left to the placer with a written reason. A crossing outside the list is found only if it uses the synchronizer library's register names. Its self-test in CI uses stand-in nextpnr objects; the path inside nextpnr was checked by two runs up to placement (`runs/faults.md`).
- ADC tracking (`doc/clocks.rst`, ADC tracking, Delay range ends, Search time-out; `runs/adc-drift-rate.md`): the converter bench, written from the chapter, found at d9ed9fb that the search ended off centre under drift (636 to 779 ps from a data edge against the budget's 790 ps), that a converter raised its drift alarm at the tolerated 6.6 ps/us where its eye met the end of the delay range, and that an eye drifting past a range end gave wrong valid words with no alarm (at 8 ps/us, and at 5 ps/us in a copy of the test). With the search to both edges and the hand-back at the least reach of 10ae92a, every converter case passes on both variants and seeds 1 to 4 (1,688 passed): no valid word is wrong at 6.6 or 8 ps/us, the least margin at 6.6 ps/us is 850 ps, and no alarm is raised at or below it. What remains: the budget's margins are now 0.062, 0.046 and 0.036 ns at 2.5, 5 and 6.6 ps/us, and the 12-tap hand-back leaves 0.014 ns at the tolerated rate, assuming the data lanes jitter no more than their frame lane. A converter whose eye drifts steadily one way is handed back at a range end, without an alarm, and its samples read zero for up to about 205 us while it retrains; at 6.6 ps/us that comes once every 308 us after the first 1.2 ns of common drift, which is derived, not measured. A converter that does not become valid within 64 ticks of 1,024 conv cycles (525 to 533 us) sets LANE_STATUS bit 2, held until conv reset; one that is made valid briefly between drift alarms flags later than that. Since 3424420 the trackers and the training controller register their reach steps and window checks, and the ADC strip was widened by four columns of the top band (ff5727c). A's receiver needs 2,631 of the strip's 3,096 LUT sites with growth and spare, the receiver alone meets its out-of-context target by at least 0.91 ns on seeds 1 to 3 (192.83, 195.85 and 193.39 MHz), and in the release run of e226d7c A seed 4 reaches 162.39 MHz on conv with no ADC endpoint below a tenth of its period (`runs/adc-closure.md`, `runs/ooc-io.md`). `flow/ooc/io/run.sh` now places the DAC clock buffer in bank 3 and exits 0 (`runs/ooc-io.md`). The bench's jitter is bounded at 120 ps and no data lane drifts against its frame lane.
- Thinnest points of release 1.5: no endpoint of any seed is under a tenth of its period. The lowest clocks against their targets are A seed 2's conv at 149.41 MHz (122.94) and A seed 3's sys at 150.35 MHz (125), whose worst path runs from the downlink timeline flag into the reader's prefetch write enable (6.65 ns, 15 cells). B seed 1's sys path of 6.56 ns runs from the SRAM controller's read flags on the left strip to the clock enable of the top level's PARITY_ERRORS count, which the placer put at the right end of the bottom band (1.44 ns of slack, 18%, 0.88 of the die); the count has no sub-region and no register beside the controller. It was left, since it is above a tenth of the period (`runs/long-hops.md`). The sys clock of A seeds 1 and 2 fell from 165.40 and 163.53 to 150.58 and 156.72 MHz against release 1.4, with the worst path of both from the downlink configuration copy's local address into frame receiver 0's header checks (6.64 and 6.38 ns), and no endpoint under a tenth.
- The uplink engine's out-of-context runs now place it in its regions with the slot band's fixed sites, and every clock clears its third-above target on seeds 1 to 3 of both variants after the framer's two-step byte choice (`runs/ooc-uplink.md`); B seed 1's sys clears 167 MHz by 0.03 ns. Out of context the top region holds no MAC cells, so it is less crowded than in the full design, where the framer's FIFO loop remained the worst sys path of a B seed 1 run (7.40 ns). `flow/report_paths.py` cannot read out-of-context runs, whose clock nets have no driver.
- Long hops (`runs/long-hops.md`, release run of e226d7c): no connection over half the die has less than 10% of its period in slack on any seed, and at 20% two remain, both on the B seed 1 path to PARITY_ERRORS above. Chain 1's RX strobe copy on A seed 4 went from 1.37 ns over 0.60 of the die to 2.44 ns over 0.26 with its fixed site in row 69, and every prefetch FIFO's read register lies within five tiles of its block RAM (2.60 ns of slack or more). The loop's connections over half the die (3 to 126 per seed) run inside one RX stripe, from the loop buffer in row 70 to the RX gate above the band, with 2.71 ns of slack or more. The region check still warns of long hops that are registered at both ends.
- The register map and MDIO benches (`tb/unit/control`, `tb/unit/mac/mdio_master_tb.sv`) drive the register file through its SPI pins. They cannot check what the register file's sources drive (LANE_STATUS bits 7 to 3 and 15, the stale bit of STATUS) or MISO's high impedance between frames, which is in `qru_top`. The MDIO master releases the line 180 ns after the last rising MDC edge, one ctl cycle before MDC falls, where the MAC chapter says MDIO changes with the falling edge; this is inside clause 22's 10 ns hold and was left.
- nextpnr gives every load of a global clock the same delay, so `flow/check_hold.py` takes off an assumed clock skew (0.150 ns within one quadrant and tap column, 0.300 ns elsewhere) and a 10% early derate (`doc/clocks.rst`). These figures are not in the timing database.
- The interface budgets rest on assumed figures, marked in `doc/mac.rst`, `doc/sram.rst`, `doc/interface.rst` (SPI) and `doc/clocks.rst` (converters). The DAC budget holds only for a DAC that times its bits from the rising edge of the forwarded 61.44 MHz clock.
- The DSP region holds the synthesized chains of both variants with the gain change and 15% spare, but not the unit estimates of the requirements: 127 multipliers with growth and spare against 82 sites (`doc/floorplan.rst`).
- With every gain at zero the DAC output equals release 1.0's except in three stated cases around a timer stop and a timeline start (`doc/specification.rst`, Chain boundaries); the second TX boundary of a timeline now moves the stage phases, so the outputs around it are not specified.
- The gain checker of the TX benches and the top-level testbench, and the cases `gain_start` (release set) and `gain_advance_step` (CI on A, release set), fail on both variants: next to a TX boundary that moves the IQ-rate phase (the second boundary of a timeline, or a change of TX_ADVANCE by a part of an IQ sample) the gain stage gives a sample another sample's value, which reaches the DAC and the loop. `stop_restart` fails on B (outside CI) for the same reason at gain 0, and the other 47 runs of the older cases pass with the checker. After a raised advance, DAC samples 55 to 59 (A) and 29 and 31 (B) before the next flag differ even with an exact gain stage, because the first interpolator restarts its job there (`runs/gain-boundary-test.md`).
- The timer takes every field of a slot's configuration, the loop bits included, from the snapshot of one cycle, S − 1,534 of the slot before it, and at a timeline start from the cycle in which the start is decided, and since release 1.5 the downlink ring no longer reads the direction, so a DEFAULT_SLOT write anywhere in a slot gives one direction and mask to the ring's marker, the gates and the counters. `default_slot_window` aims its writes from the conv side and places the ring's decision from DECISION_LEAD with 1 us of margin, because the testbench does not see the decision, so no write lands within 122 conv cycles of it and the sys side of the snapshot is not timed against the conv side (`runs/default-slot-window.md`). `config_write_boundary` reaches the offsets of both strobe phases only by restarting the converters (up to four attempts, each 7.1 ns later against ctl); an offset that no attempt reaches is reported as not checked. After a sys reset alone the testbench accepts INCOMPLETE_SLOTS with or without the undecided slots counted before it, where the specification now says that the sys count is cleared.
- `.ci/run` passed from a fresh clone of e4c4509 with an empty HOME (167,493 checks passed, 0 failed) in 10 min 56 s on an otherwise idle machine, with `loopback` added to its top-level cases on B (11 min 34 s at 0056603 before release 1.5); later commits change only documents. With other full-size runs on the machine it has taken up to 25 min 55 s (b1c16bd), so the twenty-minute aim has no margin on a shared machine.
- The `loopback` case switches the loop at boundaries with LOOPBACK landing at one offset after cycle S − 1,534, and runs every looped slot on a control entry. It changes no delay or advance while a loop runs, loops no slot of the default configuration, has no looped RX slot that misses its first word in the loop buffer (the specification's zeros and emptied buffer), and does not read LANE_STATUS while a loop runs. The TX loop bench covers the DAC zeros at advances 0 and 511 on both variants.
- BUILD_ID hashes the committed image inputs, `RELEASE` and the variant's parameters, not the tool versions, so the same files built with another Yosys or nextpnr give the same BUILD_ID. The gate-level test reads BUILD_ID from a netlist synthesized with the short slot, so it shows that the value reaches the register bus, and the release check that it is the value packed as USERCODE. `flow/plant_faults.py` makes each copy a fresh git repository without tracked files, where `flow/build_id.py` refuses to run, so a future fault whose check synthesizes would fail to build; no current row synthesizes.
- The Murphi pipeline model is cut down to stay under five minutes: port 1 sends one fragment of one slot, each payload is one word, and there are no control packets (`doc/ring.rst`). The look-ahead gains are therefore outside both models.
- The `conv_reset` case's planted fault fails at bring-up, not at the write in the first cycle after the reset, because configuration is copied into conv continuously. The board cannot reset conv without dac, so the tick powers through a conv reset are checked in the `conv_reset` and `conv_restart` cases, which reset both.
- The gate-level smoke test runs `nco_switch` and `normal` and judges what is seen at the ports. The checks and cases that name signals inside `qru_top` run at RTL level only (`doc/verification.rst`, Gate-level smoke test).
- Planted faults in the floorplan files run on netlists synthesized from the unmodified tree, with a pre-place check that runs the floorplan, slot band and bus site scripts in nextpnr and stops before placement. F026, F027, F028 (by its known-miss figure) and F031 are caught; F029, F030, F032 and F033 are equivalent. F028 and F034 were placed once each on A seed 1 (618 and 1,006 s of heap placement, not routed), and no placement check caught either; F034 stays missed (`runs/faults.md`). F020 is caught by the top-level suite. The rows F013 and F023, whose lines were gone, were pruned and replaced by F035 and F036 of the same kind in the same files, drawn by `flow/plant_faults.py draw`, and both are caught.
