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

Release 1.6 is the release run of commit 65ed5ed (`runs/release-65ed5ed.md`, started 2026-12-24 01:07 UTC, 108 min 12 s, `RELEASE_PNR_LIMIT=9000 make release` from a clean clone, with a CI run from a fresh clone and two syntheses of e226d7c beside it). Both variants were laid out again by a new place and route of every seed. No ECO or metal change was made, so there are no ECO scripts or patches. Every seed, 1 to 4, of both variants places, routes with router1, meets every clock, hold, the crossings and the regions, and packs, no endpoint of any seed is under a tenth of its period, and no connection over half the die is on a path with less than a tenth in slack. Every release check passed: the test suites (167,976 checks), every top-level case on both variants (56), the converter bench's full static-phase sweep (2,720 checks), the Murphi models, both syntheses, the floorplan and region checks, the loop path group and the long-hop list of every seed, the four-state run (90), the gate-level smoke tests (12 and 12), the full-length rates, line coverage with every unit suite (98.8%, every file of `rtl/` at 92.6% or more), and the build identity check. BUILD_ID is 0xa4c9573c in A and 0x6d1d70ef in B, USERCODE of all eight bitstreams agrees with it, and RELEASE reads 0x0106 (1.6).

Release 1.6 mends four faults of release 1.5 against the specification and the interface chapter, each with a check that fails on release 1.5 and passes now:

- ADC tracking. A search that starts wider than a steady eye shrank its reach without growing, never recorded a side, and on a steady eye of the wrong parity stepped T back and forth between two taps for ever, so the converter never became valid and set LANE_STATUS bit 2. An eye without jitter shows the training sweep no edge, so this happened at 45 of 85 static phases on both variants. Before its reach has grown, the tracker now records a side whose probe fails alone. The converter bench's `static_phase` case (15 phases in CI, every tap of a bit in the release) fails on release 1.5 and passes now (`runs/adc-static-phase-test.md`, `runs/adc-static-phase.md`), and `search_timeout` counts bit 2's 1 ms from the last hand-back, as the interface chapter does.
- Gain stage. Next to a TX boundary that moves the IQ-rate phase (the second boundary of a timeline, a change of TX_ADVANCE by part of an IQ sample), a gate sample could leave the gain stage with another sample's value, at the DAC and in the loop: B's product, borrowed from the first interpolator, was never granted, and A's next sample restarted the serial multiplier. Both variants now make the gain on the second interpolator's multipliers in its idle cycles, with G unchanged at 18 and 10 cycles, and the sentence that let the earlier sample leave with an unspecified value is gone from the DSP chapter (`runs/gain-boundary.md`). The gain checker of the TX benches and the top level, `gain_start` and `gain_advance_step`, and `stop_restart` on B failed on release 1.5 (`runs/gain-boundary-test.md`).
- Interpolators. At such a boundary a sample that came while a job still issued products restarted it, so the older sample's odd output was lost, and an even output was read from the history after it had moved once more. Both fell on DAC samples whose windows end before the step (A 55 to 59, B 29 and 31 samples before the flag). Such a sample now starts no job (`runs/interpolator-step.md`, `interpolator_step_tb`).
- Restart slot. ctl took the slot number of the next PPS edge from a conv snapshot that still said "running" for up to 1 us after the converter clock stopped, so an edge in that window, or one that the timer took just before the stop, was lost and the restarted timeline ran 2,000 slots behind. The timer now marks every edge that it takes on a crossing of its own with the new slot number, which needs no conv clock edge after it, and ctl adds 2,000 for every edge of its own that no mark matches (`runs/pps-clock-stop.md`). `pps_after_clock_stop` and `pps_before_clock_stop` failed on both variants of release 1.5 (`runs/pps-clock-stop-test.md`).

The resource growth against release 1.5 is +213 LUT sites, −7 flip-flops and no EBR in A, +159 LUT sites and +45 flip-flops in B, and the growth checked against a tenth of the gain and power units is 1,521 of 1,705.8 LUTs in A and 887 of 955.1 in B (`runs/resources-1.6.md`). Against release 1.5, in MHz and seconds (`python3 flow/compare_releases.py runs/release-e226d7c.md CLONE`):

| Run | sys e226d7c | sys 65ed5ed | conv e226d7c | conv 65ed5ed | heap e226d7c | heap 65ed5ed | route e226d7c | route 65ed5ed |
|---|---|---|---|---|---|---|---|---|
| A seed 1 | 150.58 | 160.90 | 161.21 | 163.64 | 542 s | 293 s | 291 s (router1) | 295 s (router1) |
| A seed 2 | 156.72 | 157.23 | 149.41 | 164.61 | 431 s | 301 s | 260 s (router1) | 258 s (router1) |
| A seed 3 | 150.35 | 162.68 | 164.77 | 164.04 | 532 s | 340 s | 314 s (router1) | 227 s (router1) |
| A seed 4 | 165.76 | 167.03 | 162.39 | 155.69 | 576 s | 400 s | 255 s (router1) | 251 s (router1) |
| B seed 1 | 152.53 | 147.21 | 165.56 | 166.81 | 367 s | 196 s | 126 s (router1) | 140 s (router1) |
| B seed 2 | 160.49 | 164.72 | 171.17 | 159.77 | 244 s | 218 s | 123 s (router1) | 147 s (router1) |
| B seed 3 | 161.11 | 151.03 | 166.20 | 171.53 | 237 s | 164 s | 133 s (router1) | 169 s (router1) |
| B seed 4 | 155.93 | 159.29 | 174.13 | 178.06 | 151 s | 290 s | 193 s (router1) | 125 s (router1) |

Every route is router1's. The two runs were made on different machines of the same kind, so the times compare loosely. Heap placement took 164 to 400 s, against 151 to 576 s in release 1.5. The lowest endpoint slack of any seed is B seed 1's sys path from the SRAM controller's read flags to the PARITY_ERRORS count (1.21 ns, 15%, Known issues), then B seed 3's sys path inside port 1's tick framer (1.38 ns) and A seed 2's from the downlink's region link into the SRAM write queue (1.64 ns). The placement of both variants' seed 1 is drawn in `runs/placement-a-65ed5ed.png` and `runs/placement-b-65ed5ed.png`.

Release 1.5 (e226d7c, `runs/release-e226d7c.md`) added three functions to release 1.4 (3dd0fe9, `runs/release-3dd0fe9.md`), each in the specification and the interface chapter:

- One direction per slot. The timer's snapshot of cycle S − 1,534 is the only source of a slot's direction and mask. The downlink ring streams every complete slot while both links are up, whatever its direction, with a silent marker otherwise, and each TX gate plays the data only if the timer enables it. INCOMPLETE_SLOTS counts a slot once, in conv 16 cycles after the nominal boundary, from the gates' silent results, plus the slots that begin undecided, counted in sys. The top-level case `default_slot_window` writes DEFAULT_SLOT 60 times across the ring's decision and the apply cycle at two decision leads; it fails on both variants of 3dd0fe9 and passes on both now (`runs/default-slot-window.md`). `config_write_boundary` now also reaches the even offsets, after restarting the converters until the configuration copies take the other strobe phase.
- Digital loopback at the IQ level (LOOPBACK, 0x004C). In a looped slot an antenna's uplink words are its gained downlink words of the same slot, in place, through a 512-word loop buffer per antenna, and its DAC carries the zero code from the looped slot's flagged sample to the next slot's. Cases: top-level `loopback` on both variants and the TX loop bench at advances 0 and 511.
- Build identity. BUILD_ID (0x0018) is 32 bits of SHA-256 over the image's committed inputs and the variant's parameters (`flow/build_id.py`), RELEASE (0x001C) the number in `RELEASE`, and every bitstream carries BUILD_ID as USERCODE (`flow/read_usercode.py`). The release check was seen to fail on a mismatched pair (`runs/build-id-check.md`).

Release 1.5 also took out the thinnest points of release 1.4 (slot count totals in two halves, registered ADC window checks and reach steps, fixed sites for the RX strobe copies, prefetch FIFOs and sine tables), with the before-and-after table in its record.

Earlier releases: release 1.4 (3dd0fe9) closed every seed of both variants and added the timer's single snapshot cycle, the tracker's search time-out and range-end hand-back, the register file's SPI fixes and the first fixed sites in the DSP stripes; release 1.3 (bb8a5d2, `runs/release-bb8a5d2.md`) closed seven of the eight seeds; the release of 0ecb7d0 was stopped when its four-state run failed to build (`runs/release-0ecb7d0.md`); release 1.0 is commit d56af60 (`runs/release-d56af60.md`).

Per-slot gain and received power, as built. Each control packet carries four 16-bit per-antenna gains (with four DEFAULT_GAIN registers for slots on the default configuration), which each TX chain applies ahead of its first interpolator, y = sat16(x + ((x × g + 2^14) >>> 15)), with the TX boundaries sent earlier by the gain stage's delay so that the DAC latency after the nominal boundary is that of release 1.0. Each RX chain measures the mean I² + Q² over exactly one slot's samples, and the tick of slot n carries each antenna's power of slot n − 2 with flag 5 set only when every fitted antenna's record of that slot is whole. The interface is in `doc/interface.rst` (Control body, Received power, registers), the timing in `doc/specification.rst` and `doc/dsp.rst`, and the review rows G1 to G7 in `doc/design_review.rst`.

Closure changes. The downlink engine counts drops from registers, compares the reader's cut-off a cycle ahead and keeps one registered space flag (2d67e3d), and the bottom band holds sub-regions for the downlink engine, the frame receivers, their region links and the SRAM controller (a2c49b2, b161185, c807424). Place and route runs in two steps, so that router2 can take over on the same placement when router1 stalls (6dd3780, `runs/router-a1.md`), and cells that the annealer leaves outside their region are put back before routing (b1c16bd). The ADC lanes are all trained by one controller shared by every fitted converter (6762852, 7566a80) and then tracked on the frame lane's pattern by a tracker of each converter's own (ae3e0af). `spi_miso` is released while chip select is high (90c99da). The gate-level smoke test runs on both variants (1590331), the hold check names every endpoint that is neither the load of a listed crossing nor a pad input (03f9a53), and a floorplan rule that matches no cell fails the floorplan step (5a3288d).

Placement (`runs/slot-band-legaliser.md`). nextpnr's heap legaliser gave up on B seed 1 and A seeds 1, 2 and 4 of the design with the gain change, because it spent most of every iteration ripping cells up against each other where HeAP's spreader, which does not know the regions, had pushed them out of a thin or crowded region. Each slot buffer reset copy now clears every flip-flop of its group (b161185). The slot buffer's banks and write stages of both EBR rows (`flow/slot_band.py`) and the wide registers of the configuration and status crossings between the register file and the timer (`flow/bus_sites.py`) get fixed sites (b161185, b7b0978). The power snapshot's sys side leaves the control region, the look-ahead entry register the timer region, and the bottom region's other cells may use the whole region instead of four scattered pieces (b161185, c807424). In the release run every B seed took 482 to 596 s of heap placement, and A seeds 1, 2 and 4 took 1,216 to 1,816 s.

| Target | Status | Figure | Commit, run |
|---|---|---|---|
| 70 dB alias rejection, 0.1 dB ripple (bit-exact model) | met | A 73.3 dB, 0.006 dB; B 81.1 dB, 0.003 dB; NCO spur −74.4 dBc | c0db4c6, `runs/model-figures.md` |
| gain: rounding half up, carrier-centre spur | met | full-scale tone at g = −16,384: −92.3 dBc (A), −92.9 dBc (B); at g = −32,440 (−40 dB) −101.7 and −106.6 dBc against −53.4 and −53.3 dBc with floor rounding | 83f1544, `runs/model-figures.md` |
| received power, −60 dBFS reading within 0.1 dB | met | through the receive chain −59.9990 dBFS (A) and −59.9909 dBFS (B); 0, −20 and −40 dBFS within 0.003 dB | 83f1544, `runs/model-figures.md` |
| gain and power within a tenth of the touched units | met | LUT growth A 1,521 of 1,705.8 and B 887 of 955.1; EBRs A 2 of 2, B 1 of 1; multipliers A 0 of 3, B 2 of 2 | 65ed5ed, `runs/release-65ed5ed.md`; earlier misses in `runs/gain-resources.md` |
| sys and conv clocks, variant B | met on every seed | sys 147.21, 164.72, 151.03, 159.29 MHz; conv 166.81, 159.77, 171.53, 178.06 MHz (seeds 1 to 4) | 65ed5ed, `runs/release-65ed5ed.md` |
| sys and conv clocks, variant A | met on every seed | sys 160.90, 157.23, 162.68, 167.03 MHz; conv 163.64, 164.61, 164.04, 155.69 MHz (seeds 1 to 4); heap placement 293 to 400 s | 65ed5ed, `runs/release-65ed5ed.md` |
| hold with the assumed clock skew and derate, crossings, regions | met on every seed | every hold, crossing and region check of the eight seeds passed | 65ed5ed, `runs/release-65ed5ed.md` |
| no endpoint under a tenth of its period, no long hop under a tenth | met on every seed | no endpoint in any seed's path groups, the least slack 1.21 ns (B seed 1 sys, 15%); no connection over half the die below 10% slack; loop group of every seed 2.71 ns or more | 65ed5ed, `runs/release-65ed5ed.md` |
| build identity | met | USERCODE of all eight bitstreams equals BUILD_ID read over SPI in both gate-level tests, A 0xa4c9573c, B 0x6d1d70ef; RELEASE 0x0106 | 65ed5ed, `runs/release-65ed5ed.md` |
| resource growth of release 1.6 | given | A +213 LUT sites, −7 flip-flops; B +159 LUT sites, +45 flip-flops; no EBRs or multipliers | 65ed5ed against e226d7c, `runs/resources-1.6.md` (release 1.5 in `runs/resources-1.5.md`) |
| one shell floorplan for both variants | met | the shell cells of A and B seed 1 in the same regions | b7b0978, `runs/release-b7b0978.md` |
| every connection between regions registered at both ends | met | A and B 0 groups in the synthesized netlists, a planted LUT caught in each | b7b0978, `runs/release-b7b0978.md` |
| each unit alone a third above its clock | met | RX chains A 208.07, B 206.91 MHz (seed 1, 2b04da7); TX chain A 194.89, B 208.59 MHz (seed 1, `runs/interpolator-step.md`); timer at least 191.17 (A) and 205.38 MHz (B) on seeds 1 to 3 (164 MHz target, c3c6a67); uplink in its regions, conv 185.60 and sys 167.64 MHz or more on seeds 1 to 3 of A and B (164 and 167 MHz targets, a147b36); ADC receiver 203.87, 195.05, 197.28 MHz on seeds 1 to 3 (164.02 MHz target, `runs/adc-static-phase.md`); downlink at least 176.30 MHz on sys; SRAM controller 199.60 MHz; MACs 197.01 MHz | `doc/dsp.rst`, `runs/long-hops.md`, `runs/ooc-timer.md`, `runs/ooc-uplink.md`, `runs/ooc-io.md`, `runs/ooc-downlink.md`, `runs/ooc-sram.md`, `runs/ooc-mac.md` |
| test suites, RX and TX chains bit-exact against the model | met | 167,976 checks passed, 0 failed (`flow/run_tests.py`, with the chain, TX loop, gain boundary, interpolator step and power boundary benches of both variants and the register map, MDIO and converter benches); the converter bench's full static-phase sweep 2,720 passed | 65ed5ed, `runs/release-65ed5ed.md` |
| top-level testbench, every case on both variants | met | 56 of 56 in the release run, with `gain_start`, `gain_advance_step`, `pps_after_clock_stop` and `pps_before_clock_stop`, and the gain checker on every TX chain | 65ed5ed, `runs/release-65ed5ed.md` |
| Murphi ring models | met | both models and their planted faults in the release run, with the ring that ignores the direction | 65ed5ed, `runs/release-65ed5ed.md` |
| every port with its pin and I/O standard | met | 124 ports, checked against the chip database | b7b0978, `runs/release-b7b0978.md` |
| line coverage | met | top-level testbench 95.3% against 90%; with every unit suite 98.8%, every file of `rtl/` at 92.6% or more against 80% | 65ed5ed, `runs/release-65ed5ed.md` |
| gate-level smoke test, four-state run | met | gate level 12 and 12 checks (A and B), with BUILD_ID and RELEASE read over SPI; four-state 90 checks | 65ed5ed, `runs/release-65ed5ed.md` |
| full-length rates | met | every whole slot 61,440 bytes of IQ each way, 983.04 Mb/s, both variants | 65ed5ed, `runs/release-65ed5ed.md` |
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
- The heap legaliser still churns in A: in release 1.6, in 23 of 52 heap iterations one region took more than half of the calls, 19 of them the control region, two chain 3's RX stripe, one chain 2's and one the top band, with 72,017 to 176,929 extra calls per iteration (`runs/legaliser-calls-65ed5ed.md`; 22 of 62 in release 1.5, `runs/legaliser-calls-e226d7c.md`). Why the spreader pushes the control region's cells out was not found. Heap placement took 293 to 400 s all the same.
- The floorplan budget by control set fails A's four RX stripes (432 tiles each, 66 to 72% against the 60% limit) and through them the DSP region (2,972 of 4,833 tiles, 61%, in release 1.6), listed as known misses with these figures, which fail the check again if a region needs more tiles or has fewer (planted fault F028 is caught this way). Their 3,330 flip-flops alone fill 417 tiles, and the decimator histories and rotators hold about half of them; a history shifts during a job and jobs overlap in stage 0, so the transmit side's change does not apply (`doc/dsp.rst`, Reset and flip-flop budget). The loop of release 1.5 is paid for inside its regions: each RX stripe gave back 47 flip-flops of slot and frequency copies, so the stripes went from 435 to 432 tiles (`doc/floorplan.rst`, IQ loop). The RX stripes are not where the routers congested. The control region of A needs 322 of its 551 tiles (58%) after it took three columns from the DSP region, which moved chain 3's RX stripe from 631 to 600 tiles.
- `flow/bus_sites.py` takes its crossings from the plan's list and stops nextpnr on any crossing of more than 64 bits between two regions that has no fixed sites, except `sys_configuration`, `sys_status` and `power_status`, which are left to the placer with a written reason. A crossing outside the list is found only if it uses the synchronizer library's register names. Its self-test in CI uses stand-in nextpnr objects; the path inside nextpnr was checked by two runs up to placement (`runs/faults.md`).
- ADC tracking (`doc/clocks.rst`, ADC tracking, Delay range ends, Search time-out; `runs/adc-drift-rate.md`): the converter bench, written from the chapter, found at d9ed9fb that the search ended off centre under drift (636 to 779 ps from a data edge against the budget's 790 ps), that a converter raised its drift alarm at the tolerated 6.6 ps/us where its eye met the end of the delay range, and that an eye drifting past a range end gave wrong valid words with no alarm (at 8 ps/us, and at 5 ps/us in a copy of the test). With the search to both edges and the hand-back at the least reach of 10ae92a, every converter case passes on both variants and seeds 1 to 4 (1,688 passed): no valid word is wrong at 6.6 or 8 ps/us, the least margin at 6.6 ps/us is 850 ps, and no alarm is raised at or below it. What remains: the budget's margins are now 0.062, 0.046 and 0.036 ns at 2.5, 5 and 6.6 ps/us, and the 12-tap hand-back leaves 0.014 ns at the tolerated rate, assuming the data lanes jitter no more than their frame lane. A converter whose eye drifts steadily one way is handed back at a range end, without an alarm, and its samples read zero for up to about 205 us while it retrains; at 6.6 ps/us that comes once every 308 us after the first 1.2 ns of common drift, which is derived, not measured. A converter that does not become valid within 64 ticks of 1,024 conv cycles (525 to 533 us) sets LANE_STATUS bit 2, held until conv reset; one that is made valid briefly between drift alarms flags later than that. Since 3424420 the trackers and the training controller register their reach steps and window checks, and the ADC strip was widened by four columns of the top band (ff5727c). A's receiver needs 2,631 of the strip's 3,096 LUT sites with growth and spare, the receiver alone meets its out-of-context target on seeds 1 to 3 at 203.87, 195.05 and 197.28 MHz with the tracker of release 1.6 (`runs/adc-static-phase.md`), and in the release run of 65ed5ed no ADC endpoint is below a tenth of its period (`runs/adc-closure.md`, `runs/ooc-io.md`). `flow/ooc/io/run.sh` now places the DAC clock buffer in bank 3 and exits 0 (`runs/ooc-io.md`). The bench's jitter is bounded at 120 ps and no data lane drifts against its frame lane.
- Static phases (`runs/adc-static-phase.md`): an eye without jitter shows the training sweep no edge, so the search starts from the widest reach and moves T to the eye centre on the way. In the converter bench every static phase now ends its search, with the converter valid 152 to 237 us after the conv reset, against about 112 us for an eye whose sweep sees both edges, and 14.6 us inside the bench's bound of 251.5 us from the chapter's figures. By reasoning, a finished search leaves the side found first three or four taps inside its last good tap, not one or two, which thins the budget's three-tap dead band. The search time-out counts in ticks of 1,024 cycles, so a converter that is valid between drift alarms can set bit 2 up to a tick later than the chapter's latest rise (66,246 cycles against 65,996 on A seed 2, within the 1 ms).
- Restart slot (`doc/specification.rst`, Restart; `runs/pps-clock-stop.md`): the outcome is free for an edge followed by two to five conv clock edges before the clock stops (the timer's 1PPS synchronizer) and for an edge taken less than 90 ns before ctl holds conv in reset, whose reset clears the mark; both give the same slot for an aligned edge. The mark's crossing needs taken edges 88.1 ns apart, while the 1PPS pin rule allows edges 80 ns apart. The crossing check bounds the held slot number (2.40 to 2.76 ns routed on the eight seeds of the release run against 8.138 ns) but not the mark's own two-flop path (1.87 to 2.31 ns). The clock stop cases stop all four ADC bit clocks together, always in mid-slot, and the simulated PLL drops lock at once, so conv is held about 300 ns after the stop and the 1 us monitor window is not reached.
- Thinnest points of release 1.6: no endpoint of any seed is under a tenth of its period. The least slack is B seed 1's sys path of 6.79 ns from the SRAM controller's read flags on the left strip to the clock enable of the top level's PARITY_ERRORS count, which the placer put at the right end of the bottom band (1.21 ns, 15%); the count has no sub-region and no register beside the controller, and the same path was B seed 1's worst in release 1.5 (1.44 ns). Next come B seed 3's sys path inside port 1's tick framer, from the held header word into the checksum (1.38 ns), and A seed 2's from the downlink's region link into the SRAM write queue (1.64 ns). The lowest clocks against their targets are B seed 1's sys at 147.21 MHz (125) and A seed 4's conv at 155.69 MHz (122.94), whose worst path runs from chain 3's TX multiplier into the mixer sum.
- The uplink engine's out-of-context runs now place it in its regions with the slot band's fixed sites, and every clock clears its third-above target on seeds 1 to 3 of both variants after the framer's two-step byte choice (`runs/ooc-uplink.md`); B seed 1's sys clears 167 MHz by 0.03 ns. Out of context the top region holds no MAC cells, so it is less crowded than in the full design, where the framer's FIFO loop remained the worst sys path of a B seed 1 run (7.40 ns). `flow/report_paths.py` cannot read out-of-context runs, whose clock nets have no driver.
- Long hops (`runs/release-65ed5ed.md`, Long hops by seed): no connection over half the die has less than 10% of its period in slack on any seed. The loop has 7 to 158 connections over half the die per seed, with 2.71 ns of slack or more (B seed 1); where they run was listed for release 1.5, inside one RX stripe, and not for this run. The region check still warns of long hops that are registered at both ends. The earlier figures of each release are in `runs/long-hops.md`.
- The register map and MDIO benches (`tb/unit/control`, `tb/unit/mac/mdio_master_tb.sv`) drive the register file through its SPI pins. They cannot check what the register file's sources drive (LANE_STATUS bits 7 to 3 and 15, the stale bit of STATUS) or MISO's high impedance between frames, which is in `qru_top`. The MDIO master releases the line 180 ns after the last rising MDC edge, one ctl cycle before MDC falls, where the MAC chapter says MDIO changes with the falling edge; this is inside clause 22's 10 ns hold and was left.
- nextpnr gives every load of a global clock the same delay, so `flow/check_hold.py` takes off an assumed clock skew (0.150 ns within one quadrant and tap column, 0.300 ns elsewhere) and a 10% early derate (`doc/clocks.rst`). These figures are not in the timing database.
- The interface budgets rest on assumed figures, marked in `doc/mac.rst`, `doc/sram.rst`, `doc/interface.rst` (SPI) and `doc/clocks.rst` (converters). The DAC budget holds only for a DAC that times its bits from the rising edge of the forwarded 61.44 MHz clock.
- The DSP region holds the synthesized chains of both variants with the gain change and 15% spare, but not the unit estimates of the requirements: 127 multipliers with growth and spare against 82 sites (`doc/floorplan.rst`).
- With every gain at zero the DAC output equals release 1.0's except in three stated cases around a timer stop and a timeline start (`doc/specification.rst`, Chain boundaries); the second TX boundary of a timeline now moves the stage phases, so the outputs around it are not specified.
- Gain and interpolators next to a moved TX boundary (`runs/gain-boundary.md`, `runs/interpolator-step.md`): the gain stage's last product is granted at most 8 cycles (A) or 4 cycles (B) after its gate sample against deadlines of 14 and 6, so B has 2 cycles of margin. Both mends hold for a short gap between two gaps of a whole IQ period, which the slot length and the SPI time of a stop and start give, not the timer itself. Boundaries one IQ sample apart, which the timer never sends, fail the exhaustive gain bench. Only single steps were checked. By reading, `tb/top/check_top.py` keeps an old-grid gate sample that the first interpolator cancels when a boundary lands exactly on it (a spacing of 1 modulo the IQ period), so an output beside such a step could be judged against the wrong value; no case uses that spacing. `check_top.py` and the unit TX benches still hard-code G and the DAC latency, while the gain checker reads G from the gain stage. `gain_start` requires data on at least one antenna, not on each. The planted faults F017 and F038 are counted as equivalent on the new gain stage of A, and F014's equivalence was not looked at again after the interpolator change, all by reasoning.
- The timer takes every field of a slot's configuration, the loop bits included, from the snapshot of one cycle, S − 1,534 of the slot before it, and at a timeline start from the cycle in which the start is decided, and since release 1.5 the downlink ring no longer reads the direction, so a DEFAULT_SLOT write anywhere in a slot gives one direction and mask to the ring's marker, the gates and the counters. `default_slot_window` aims its writes from the conv side and places the ring's decision from DECISION_LEAD with 1 us of margin, because the testbench does not see the decision, so no write lands within 122 conv cycles of it and the sys side of the snapshot is not timed against the conv side (`runs/default-slot-window.md`). `config_write_boundary` reaches the offsets of both strobe phases only by restarting the converters (up to four attempts, each 7.1 ns later against ctl); an offset that no attempt reaches is reported as not checked. After a sys reset alone the testbench accepts INCOMPLETE_SLOTS with or without the undecided slots counted before it, where the specification now says that the sys count is cleared.
- `.ci/run` passed from a fresh clone of 65ed5ed with an empty HOME (167,982 checks passed, 0 failed) in 13 min 56 s, with the release run of the same commit on the machine beside it (10 min 56 s for e4c4509 on an idle machine). With other full-size runs on the machine it has taken up to 25 min 55 s (b1c16bd), so the twenty-minute aim has no margin on a shared machine. Later commits change only documents and run records.
- The `loopback` case switches the loop at boundaries with LOOPBACK landing at one offset after cycle S − 1,534, and runs every looped slot on a control entry. It changes no delay or advance while a loop runs, loops no slot of the default configuration, has no looped RX slot that misses its first word in the loop buffer (the specification's zeros and emptied buffer), and does not read LANE_STATUS while a loop runs. The TX loop bench covers the DAC zeros at advances 0 and 511 on both variants.
- BUILD_ID hashes the committed image inputs, `RELEASE` and the variant's parameters, not the tool versions, so the same files built with another Yosys or nextpnr give the same BUILD_ID. The gate-level test reads BUILD_ID from a netlist synthesized with the short slot, so it shows that the value reaches the register bus, and the release check that it is the value packed as USERCODE. `flow/plant_faults.py` makes each copy a fresh git repository without tracked files, where `flow/build_id.py` refuses to run, so a future fault whose check synthesizes would fail to build; no current row synthesizes.
- The Murphi pipeline model is cut down to stay under five minutes: port 1 sends one fragment of one slot, each payload is one word, and there are no control packets (`doc/ring.rst`). The look-ahead gains are therefore outside both models.
- The `conv_reset` case's planted fault fails at bring-up, not at the write in the first cycle after the reset, because configuration is copied into conv continuously. The board cannot reset conv without dac, so the tick powers through a conv reset are checked in the `conv_reset` and `conv_restart` cases, which reset both.
- The gate-level smoke test runs `nco_switch` and `normal` and judges what is seen at the ports. The checks and cases that name signals inside `qru_top` run at RTL level only (`doc/verification.rst`, Gate-level smoke test).
- Planted faults in the floorplan files run on netlists synthesized from the unmodified tree, with a pre-place check that runs the floorplan, slot band and bus site scripts in nextpnr and stops before placement. F026, F027, F028 (by its known-miss figure) and F031 are caught; F029, F030, F032 and F033 are equivalent. F028 and F034 were placed once each on A seed 1 (618 and 1,006 s of heap placement, not routed), and no placement check caught either; F034 stays missed (`runs/faults.md`). F020 is caught by the top-level suite. The rows F013 and F023, whose lines were gone, were pruned and replaced by F035 and F036 of the same kind in the same files, drawn by `flow/plant_faults.py draw`, and both are caught.
