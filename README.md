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
| `make pnr VARIANT=A SEED=1` | place, then route the placed netlist with router1 (router2 on the same placement if router1 passes `ROUTE_LIMIT` seconds), in the floorplan regions on the real pins; timing report, hold, crossing and region checks, placement picture, bitstream (`FLOORPLAN=0` places without the regions) |
| `make seeds VARIANT=A` | four seeds side by side |
| `make -C tb/top run-release` | every top-level case on both variants (CI runs a subset) |
| `make model` | the Murphi ring models and their planted faults |
| `make gate` | the gate-level smoke test on the synthesized netlists of both variants |
| `make release` | every full-size run from a clean checkout of the current commit (`flow/release.sh`), recorded in `runs/release-<commit>.md` |

`build/` holds every output. Stages are redone when the content of their inputs changes.

## Status

Release 1.0 is commit d56af60 (`runs/release-d56af60.md`). Release 1.1 has not been run. The commits since release 1.0 add the per-slot transmit gain and the received power in the tick, and a round of closure changes. Both are listed below with the commit and run of each figure.

Per-slot gain and received power, as built. Each control packet carries four 16-bit per-antenna gains (with four DEFAULT_GAIN registers for slots on the default configuration), which each TX chain applies ahead of its first interpolator, y = sat16(x + ((x × g + 2^14) >>> 15)), with the TX boundaries sent earlier by the gain stage's delay so that the DAC latency after the nominal boundary is that of release 1.0. Each RX chain measures the mean I² + Q² over exactly one slot's samples, and the tick of slot n carries each antenna's power of slot n − 2 with flag 5 set only when every fitted antenna's record of that slot is whole. The interface is in `doc/interface.rst` (Control body, Received power, registers), the timing in `doc/specification.rst` and `doc/dsp.rst`, and the review rows G1 to G7 in `doc/design_review.rst`.

Closure changes. The downlink engine counts drops from registers, compares the reader's cut-off a cycle ahead and keeps one registered space flag (2d67e3d), and the bottom band is divided into disjoint sub-regions for the downlink engine, the frame receivers and the SRAM controller (a2c49b2). Place and route now runs in two steps, so that router2 can take over on the same placement when router1 stalls (6dd3780, `runs/router-a1.md`), and cells that the annealer leaves outside their region are put back before routing (b1c16bd). The chain stripes are shared by flip-flop need (c154b17). The ADC lanes are all trained and then tracked on the frame lane's pattern by one controller shared by every fitted converter (6762852, 7566a80). `spi_miso` is released while chip select is high (90c99da). The gate-level smoke test runs on both variants (1590331), the hold check names every endpoint that is neither the load of a listed crossing nor a pad input (03f9a53), and a floorplan rule that matches no cell fails the floorplan step (5a3288d).

| Target | Status | Figure | Commit, run |
|---|---|---|---|
| 70 dB alias rejection, 0.1 dB ripple (bit-exact model) | met | A 73.3 dB, 0.006 dB; B 81.1 dB, 0.003 dB; NCO spur −74.4 dBc | c0db4c6, `runs/model-figures.md` |
| gain: rounding half up, carrier-centre spur | met | full-scale tone at g = −16,384: −92.3 dBc (A), −92.9 dBc (B); at g = −32,440 (−40 dB) −101.7 and −106.6 dBc against −53.4 and −53.3 dBc with floor rounding | 83f1544, `runs/model-figures.md` |
| received power, −60 dBFS reading within 0.1 dB | met | through the receive chain −59.9990 dBFS (A) and −59.9909 dBFS (B); 0, −20 and −40 dBFS within 0.003 dB | 83f1544, `runs/model-figures.md` |
| RX and TX chains bit-exact against the model, with gains and power records | met | 32 unit cases (both variants) | 3a29a33, `runs/full-c154b17.md` |
| gain and power within a tenth of the touched units | met in B, not met in A | LUT growth B 930 of 955, A 1,980 of 1,706; EBRs A 2 of 2, B 1 of 1; multipliers A 0 of 3, B 2 of 2 | b1c16bd, `runs/full-c154b17.md`, `runs/gain-resources.md` |
| Murphi ring models | met | 2,813,185 and 1,558,216 states (214 s and 147 s), 13 planted faults caught; a run at 95fd880 on a machine at load 21 stopped the message model at its 300 s limit | c440156, `runs/full-c154b17.md` |
| each unit alone a third above its clock | met except the uplink on B | on seeds 1 and 2, RX chains A 199.72, B 208.99 MHz or more; TX chains A 203.71, B 197.08 MHz or more; TX with prefetch A 194.93, B 195.16 MHz or more; timer A 173.58 (at c440156), B 170.36 MHz or more (164 MHz target); downlink at least 176.30 MHz on sys (166.7 target); SRAM controller 199.60 MHz; MACs 197.01 MHz; uplink B conv 152.07 and 134.63 MHz on seeds 1 and 3 | `runs/ooc-dsp.md`, `runs/ooc-timer.md`, `runs/ooc-downlink.md`, `runs/ooc-sram.md`, `runs/ooc-mac.md`, `runs/ooc-uplink.md` |
| top-level testbench, data both ways, bit-exact | met | every CI case of both variants (22 cases, 36 checker self-tests); `run-release` (all cases) not run on the integrated design | 3a29a33, `runs/full-c154b17.md` |
| sys and conv clocks in the full design | not met on the committed seed | B seed 1 not placed, seeds 2 and 4 close, seed 3 misses sys by 0.001 ns; A seeds 1, 2 and 4 not placed, seed 3 still placing (table below) | c154b17, `runs/full-c154b17.md` |
| hold with the assumed clock skew and derate | met on every routed seed | smallest margin after skew and derate 0.074 ns | c154b17, `runs/full-c154b17.md` |
| every clock crossing listed, synchronized and bounded | met on every routed seed | every listed crossing on B seeds 2 to 4, with the power records and the look-ahead gain RAM added | c154b17, `runs/full-c154b17.md` |
| every connection between regions registered at both ends | met | A and B 0 groups in the synthesized netlists, a planted LUT caught in each | b1c16bd, `runs/full-c154b17.md` |
| one shell floorplan for both variants | not checked since release 1.0 | the check compares A and B seed 1 | 9184159, `runs/release-9184159.md` |
| every port with its pin and I/O standard | met | 124 ports, checked against the chip database | d56af60, `doc/pins.rst` |
| line coverage from the top-level testbench | met | 95.1% against 90% with the gain and power change | 95fd880, `runs/full-c154b17.md` |
| gate-level smoke test, four-state run | met | gate level 10 and 10 checks (A and B) with the gain and power change; four-state 90 checks | 95fd880 and 3a29a33, `runs/full-c154b17.md` |
| full-length rates | met | every whole slot 61,440 bytes of IQ each way, 983.04 Mb/s, both variants, with the gain and power change | 95fd880, `runs/full-c154b17.md` |
| RGMII transmit timing | met on assumed figures | TXC centred by a 2 ns PLL phase, 0.32 ns margin | ac4702b, `doc/mac.rst` |
| SRAM DQ hand-over | met on assumed figures | a deselect cycle at every turn, gaps 4.1 ns and 7.3 ns | 77bab74, `doc/sram.rst` |
| ADC and DAC LVDS timing | budgets on assumed figures | ADC +0.002 ns (A) and +0.052 ns (B) at the assumed drift with tracking; DAC 0.107 ns for a DAC that times its bits from the forwarded clock | 7566a80, `doc/clocks.rst` |

Full-size runs of the integrated design (place and route with the two-step flow, outside a release run, four runs of each variant side by side with other work on the machine):

| Run | Result | sys (MHz) | conv (MHz) | Commit, run |
|---|---|---|---|---|
| B seed 1 (committed) | not placed: the heap legaliser gave up at iteration 14 | - | - | c154b17, `runs/full-c154b17.md` |
| B seed 2 | closes: every clock, hold (0.074 ns), crossings, regions, bitstream, no endpoint below a tenth of its period | 141.78 | 144.91 | c154b17, `runs/full-c154b17.md` |
| B seed 3 | routed; sys missed by 0.001 ns, hold, crossings and regions pass | 124.98 | 151.70 | c154b17, `runs/full-c154b17.md` |
| B seed 4 | closes: every clock, hold (0.074 ns), crossings, regions after the repair, bitstream | 148.59 | 146.76 | c154b17, `runs/full-c154b17.md` |
| A seeds 1, 2 and 4 | not placed: the heap legaliser gave up | - | - | 3bcd73c, `runs/full-c154b17.md` |
| A seed 3 | still placing when this status was written | | | 3bcd73c |
| B seeds 1 and 2 without the gain change | close (every clock, hold, crossings, regions, bitstreams) | 147.93 and 146.54 | 169.78 and 145.03 | a2c49b2, `runs/downlink-closure.md` |
| A seed 1 without the gain change, overlapping sub-regions | every clock met, packed, one cell outside its sub-region | 147.06 | 140.67 | e8bb583 and 2d67e3d, `runs/downlink-closure.md` |

Against release 1.0 (`runs/release-d56af60.md`), B's sys on seeds 1 to 4 was 124.02, 120.19, 129.94 and 116.82 MHz, and A's seed 1 never finished routing.

The design is far smaller than the unit estimates (about 53,000 LUTs for A, while A synthesizes to 18,356 LUT4 and 4,818 carry cells, 84 EBRs and 32 multipliers at 3bcd73c): the chains time-share each multiplier between taps and add symmetric taps first. Nothing was padded or cut to match an estimate.

## Known issues

- Four of the eight runs of the integrated design stopped in placement: B seed 1 (the committed seed) and A seeds 1, 2 and 4. The heap legaliser gave up ("Unable to find legal placement for all cells"), which no run of release 1.0 did. A placement of B seed 1 again with `--debug-placer` shows the legaliser churning on the uplink slot buffer's write-chain flip-flops in the slots band: every write stage has its own reset copy that clears two flip-flops, so each stage is a control set of two that needs a tile of its own in a four-row band (`runs/full-c154b17.md`). The write chains now take one reset copy per group of eight stages (ec02ef0, 6 control sets instead of 31 in write port 1 of B), but B seed 1 placed from that netlist stopped with the same error in its twelfth iteration, so the cause is wider than those stages. This blocks release 1.1.
- Release 1.1 has not been run. The gain and power change and the closure changes have been placed and routed only in the runs above, outside a release run, and A's seeds with the change were still running when this status was written.
- The gain and power change grows variant A by 1,980 LUTs against a tenth of the touched units, 1,706 (`flow/check_synth.py`; listed in `tests/known_misses.txt` with that figure, so the check fails again if the growth rises). Three attempts were made (`runs/gain-resources.md`): the first design took 2,847 LUTs; the second moved the tick powers into a byte RAM per framer, the look-ahead gains into an EBR, made the power squares of A use the last receive stage's idle multiplier cycles and trimmed the sys side (2,275); the third shares one serial multiplier between I and Q in A's gain stage (1,969). What remains is mostly A's gain multiply, one fabric multiplier of about 80 LUTs in each of four chains, because the first interpolator's multiplier has only one idle cycle per sample, A may add only three multiplier blocks for four chains, and the tick framers' byte select. B grows by 930 of 955.
- Variant A's placement time is still long with the new stripe shares: the four A seeds of 3bcd73c took 100 to 240 s for each of their first heap iterations, against 166 to 1,239 s at d56af60, but seed 3 then took 1,013 s for one iteration and seed 1 more than 25 minutes for its fourth. At d56af60 the heap placer spent 8,708 of 9,149 s legalising flip-flops (`runs/router-a1.md`): an ECP5 tile takes flip-flops of one clock and LSR net, and synthesis maps small synchronous clears (each halfband lane's rotator, correction and position registers) onto LSR with logic nets, which gives every chain 12 to 27 small control sets. Keeping those clears off LSR has not been done.
- The two-step route (router1, then router2 on the same placement after `ROUTE_LIMIT`) has been used on the runs above and on the placed A seed 1 of d56af60; no A seed has yet gone through it from placement to bitstream. Routing a placed netlist loses the clock targets that the packer derives from the PLLs, so the route step names them from the placement log, and `flow/route_clocks.py` fails a run whose routed report does not time every placed clock against the same target.
- The ADC budget holds at the assumed drift only just in A, +0.002 ns (`doc/clocks.rst`): with one tracking controller for four converters, each converter's turn comes about every 40 us, and the lag term grows with it. A faster drift than assumed makes the margin negative. The data lanes are trained with the frame lane and follow its tap; their skew against it is an assumed figure.
- The uplink engine alone misses the third-above conv target on B seeds 1 and 3 (152.07 and 134.63 MHz against 164 MHz, `runs/ooc-uplink.md`): without the floorplan the static placer puts some slot buffer banks far from their write stages. In the floorplanned full design conv is 145 MHz or more on B.
- No routed connection longer than half the die lies on a path with under 10% slack in the routed seeds of d56af60 or in the downlink runs (`runs/long-hops.md`). Near it, with under 20% slack: the conv `strobe` from the converter strip to chain 3's TX copy, an RX NCO table output across the slot band, and the one `downlink_sys_reset` copy that drives the whole bottom band. None has a middle register yet. The region check still warns of long hops that are registered at both ends.
- nextpnr gives every load of a global clock the same delay, so `flow/check_hold.py` takes off an assumed clock skew (0.150 ns within one quadrant and tap column, 0.300 ns elsewhere) and a 10% early derate (`doc/clocks.rst`). These figures are not in the timing database.
- The interface budgets rest on assumed figures, marked in `doc/mac.rst`, `doc/sram.rst`, `doc/interface.rst` (SPI) and `doc/clocks.rst` (converters). The DAC budget holds only for a DAC that times its bits from the rising edge of the forwarded 61.44 MHz clock.
- The DSP region holds the synthesized chains of both variants with the gain change and 15% spare, but not the unit estimates of the requirements: 127 multipliers with growth and spare against 82 sites (`doc/floorplan.rst`).
- With every gain at zero the DAC output equals release 1.0's except in three stated cases around a timer stop and a timeline start (`doc/specification.rst`, Chain boundaries); the second TX boundary of a timeline now moves the stage phases, so the outputs around it are not specified.
- The CI command `.ci/run` passes from a fresh clone of b1c16bd with an empty HOME (166,383 checks passed, 0 failed), but took 25 min 55 s at nice 19 beside eight place and route runs and other work, against the twenty-minute aim. The top-level suite takes most of it (1,187 s in the test run at 3a29a33). It was 18 min 4 s at release 1.0 (`runs/full-c154b17.md`).
- The Murphi pipeline model is cut down to stay under five minutes: port 1 sends one fragment of one slot, each payload is one word, and there are no control packets (`doc/ring.rst`). The look-ahead gains are therefore outside both models.
- The `conv_reset` case's planted fault fails at bring-up, not at the write in the first cycle after the reset, because configuration is copied into conv continuously. The board cannot reset conv without dac, so the tick powers through a conv reset are checked in the `conv_reset` and `conv_restart` cases, which reset both.
- The gate-level smoke test runs `nco_switch` and `normal` and judges what is seen at the ports. The checks and cases that name signals inside `qru_top` run at RTL level only (`doc/verification.rst`, Gate-level smoke test).
- A planted fault in the floorplan files would fail its baseline, because `flow/plant_faults.py` runs the floorplan check without netlists. No row of the table is in those files today. Planted fault F020 of the gain and power rows has not been run.
