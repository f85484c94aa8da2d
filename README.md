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
| `make pnr VARIANT=A SEED=1` | place and route in the floorplan regions on the real pins, timing report, hold, crossing and region checks, placement picture, bitstream (`FLOORPLAN=0` places without the regions) |
| `make seeds VARIANT=A` | four seeds side by side |
| `make -C tb/top run-release` | every top-level case on both variants (CI runs a subset) |
| `make model` | the Murphi ring models and their planted faults |
| `make release` | every full-size run from a clean checkout of the current commit (`flow/release.sh`), recorded in `runs/release-<commit>.md` |

`build/` holds every output. Stages are redone when the content of their inputs changes.

## Status

Every figure names the commit and the run record under `runs/` that made it. The release run of commit befa9b6 (`runs/release-befa9b6.md`) is the latest full-size record, after the one at 47659dc (`runs/release-47659dc.md`). The commits after befa9b6 change documents and the order in which `flow/pnr.sh` draws its placement picture. A fresh clone of b29116c passes the CI command `.ci/run` with an empty HOME (75,247 checks).

| Target | Status | Figure | Commit, run |
|---|---|---|---|
| 70 dB alias rejection, 0.1 dB ripple (bit-exact model) | met | A 73.3 dB, 0.006 dB; B 81.1 dB, 0.003 dB; NCO spur −74.4 dBc | c0db4c6, `runs/model-figures.md` |
| RX and TX chains bit-exact against the model | met | 22 unit cases, both variants, discard rate of the gate modelled | eb68eaa, `runs/ooc-dsp.md` |
| Murphi ring models | met | 2.81 M and 1.56 M states, 13 planted faults caught | 8f898e0, `runs/model-ring.md` |
| each unit alone a third above its clock | met | DSP 182 MHz and more on conv, downlink 179.9 MHz, SRAM controller 199.6 MHz on sys | `runs/ooc-dsp.md`, `runs/ooc-downlink.md`, `runs/ooc-sram.md` |
| top-level testbench, data both ways, bit-exact | met | 17 cases pass on both variants | befa9b6, `runs/release-befa9b6.md`, `runs/top-tests.md` |
| conv clock, 122.88 MHz, in the full design | not met on seed 1 | release at befa9b6: met on A seeds 3 and 4 (124.63, 124.46 MHz) and B seed 3 (124.56 MHz), seed 1 111.94 MHz (A) and 97.08 MHz (B) | `runs/release-befa9b6.md` |
| sys clock, 125 MHz, in the full design | not met | release at befa9b6: best 101.86 MHz (A seed 3) and 109.28 MHz (B seed 4) | `runs/release-befa9b6.md` |
| dac, rx0, rx1, ctl clocks in the full design | met | dac at least 179.9, rx0 152.5, rx1 154.4 and ctl 59.4 MHz on every routed seed of both variants | `runs/release-befa9b6.md` |
| hold | met on every routed seed | no violation on any routed seed of befa9b6 with the assumed clock skew and derate of doc/clocks.rst applied by the check, smallest margin 0.074 ns | `runs/release-befa9b6.md`, `runs/paths-befa9b6.md` |
| every clock crossing listed, synchronized and bounded | met on every routed seed | 49 of 49 | `runs/release-befa9b6.md` |
| one shell floorplan for both variants | met on every routed seed | every shell cell in its region, A and B in the same shell regions | `runs/release-befa9b6.md`, `runs/floorplan-2.md` |
| every connection between regions registered at both ends | not met | A 220 groups (534 nets), B 156 groups (374 nets) in the synthesized netlists | 58ad09f, `runs/region-crossings.md` |
| every port with its pin and I/O standard | met | 124 ports, checked against the chip database | `constr/pins.lpf`, `doc/pins.rst` |
| RGMII transmit timing | met on assumed figures | TXC centred by a 2 ns PLL phase, 0.32 ns margin | ac4702b, `doc/mac.rst` |
| SRAM DQ hand-over | met on assumed figures | a deselect cycle at every turn, gaps 4.1 ns (write to read) and 7.3 ns (read to write), checked at the pins by the unit bench | 77bab74, `doc/sram.rst` |
| release checks | not met | every simulation check, pins, floorplan budget and the shell regions pass; conv is met on A seeds 3 and 4 and B seed 3 but not on seed 1, sys is missed on every seed, so no bitstream is written; A seed 2 did not finish routing in 80 minutes | befa9b6, `runs/release-befa9b6.md` |

The design is far smaller than the unit estimates (52,600 LUTs, 122 EBRs and 100 multipliers for A): the chains time-share each multiplier between taps and add symmetric taps first. Nothing was padded or cut to match an estimate.

## Known issues

- conv and sys are not met in the full design. The attempts since the first records were the TX gate's pop decided a cycle ahead (adfafe9), the prefetch FIFO's registered full flag (eb68eaa), the slot buffer's writes and reads passed along the banks (92ce34b, 9add62d), the reader interface registered at both ends (50b1eab, d367c97), local strobe copies for the timer and the DAC (9add62d), the downlink claim pipelined by one stage (8f898e0) and hierarchical synthesis so that the floorplan places cells by their instance (6e394c6). In the release run at befa9b6 conv meets 122.94 MHz on A seeds 3 and 4 and B seed 3 but not on seed 1 (111.94 and 97.08 MHz), limited by the timer's boundary logic reaching the chain copies (8.9 ns, 17 steps) and the uplink conv reset net reaching the slot buffer write chains in both EBR rows (10.3 ns). sys reaches at best 101.86 MHz (A) and 109.28 MHz (B), limited by each slot buffer group's 8-way AND-OR of bank words (9.8 to 10.1 ns) and the TX reader's space decision (9.2 ns). Every unit alone still clears its third-above target.
- Variant A loses conv timing on most seeds in the floorplan against an unconstrained placement (119.19 MHz on seed 1 of the release at 47659dc against 129.63 MHz without regions), because the floorplan's wire length is 31 to 38% longer, and its results vary widely between seeds (82.6 to 124.6 MHz over the two release runs). A needs the heap placer without a limit on legalisation attempts, which takes up to 13 minutes.
- router2 can circle on a few wires: run 15 seed 2 (unconstrained) kept two nets on one wire for 400 iterations, and an earlier region set stopped one floorplanned run in the corner where the control region, the top band and the upper TX stripes meet (`runs/router-congestion.md`, `runs/floorplan-2.md`). In the release run at 47659dc all eight floorplanned seeds routed to the end; at befa9b6 A seed 2 was stopped at the 80-minute limit with router2 circling.
- The DSP region holds the synthesized chains of both variants with the later gain change and 15% spare, but not the unit estimates of the requirements: 127 multipliers with growth and spare against 82 sites (`doc/floorplan.rst`).
- The synthesized netlists break the closure rule of the floorplan: `flow/check_region_crossings.py` finds 87 groups (274 nets) of connections in A and 69 groups (253 nets) in B that carry logic between regions or take a reset from another region, on the netlists of cd999d9 synthesized with the hierarchy kept (`runs/region-crossings.md`, `doc/floorplan.rst`). CI lists both variants in `tests/known_misses.txt` and prints the figures, and the release counts the check.
- nextpnr gives every load of a global clock the same delay, so `flow/check_hold.py` takes off an assumed clock skew (0.150 ns within one quadrant and tap column, 0.300 ns elsewhere) and a 10% early derate of the data path (`doc/clocks.rst`). These figures are not in the timing database. On the routed seeds of befa9b6 the smallest margin after them is 0.074 ns, a flip-flop hop with no logic into the next tap column.
- The RGMII transmit margin (0.32 ns) and the SRAM hand-over gaps rest on assumed PHY, board, clock-tree and SRAM figures, marked in `doc/mac.rst` and `doc/sram.rst`.
- The Murphi pipeline model is cut down to stay under five minutes: port 1 sends one fragment of one slot, each payload is one word, and there are no control packets (`doc/ring.rst`).
- The `conv_reset` case's planted fault fails at bring-up, not at the write in the first cycle after the reset, because configuration is copied into conv continuously.
- A planted fault in the floorplan files would fail its baseline, because `flow/plant_faults.py` runs the floorplan check without netlists. No row of the table is in those files today.
- The later per-slot gain and received-power report are not built. Their fields are reserved in the control packet and the tick.
