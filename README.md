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

Release 1.0 is commit d56af60. Its release run (`runs/release-d56af60.md`) ran every release check of `doc/verification.rst` from a clean checkout of that commit. The commits after it add that record, this status, the converter timing budgets (`doc/clocks.rst`), a fix to `.ci/run`, and the record step and a longer time limit in `flow/release.sh`; none of them changes the RTL, the constraints or the place and route flow. A fresh clone of d84e5d8 passes the CI command `.ci/run` with an empty HOME: 166,234 checks passed, 0 failed, in 18 min 4 s at nice 19 beside four place and route runs (`runs/release-d56af60.md`, Notes).

Neither image is timing-closed. Variant B misses the sys clock on its committed seed by 0.06 ns and meets every clock on seed 3. Variant A was not placed within the release run's 2-hour limit on any seed, because the heap placer's legalisation in the floorplan regions takes up to 22 minutes per iteration on its netlist. Run again from the release clone without the limit, A seeds 2, 3 and 4 meet every clock, hold, the crossings and the regions and pack, but the committed seed 1 was still in router1 after 39 minutes of routing when this status was written (`runs/release-d56af60.md`, A without the limit), so A does not close. Both are listed below with their best figures and causes.

| Target | Status | Figure | Commit, run |
|---|---|---|---|
| 70 dB alias rejection, 0.1 dB ripple (bit-exact model) | met | A 73.3 dB, 0.006 dB; B 81.1 dB, 0.003 dB; NCO spur −74.4 dBc | c0db4c6, `runs/model-figures.md` |
| RX and TX chains bit-exact against the model | met | 22 unit cases, both variants, discard rate of the gate modelled | eb68eaa, `runs/ooc-dsp.md` |
| Murphi ring models | met | 2,813,185 and 1,558,216 states, 13 planted faults caught | d56af60, `runs/release-d56af60.md` |
| each unit alone a third above its clock | met except the uplink on B | timer 188.68 (A) and 190.84 MHz (B) on conv; downlink at least 175.50 MHz on sys; SRAM controller 199.60 MHz; MACs 197.01 MHz on sys; uplink A 181.03 MHz conv and 173.10 MHz sys; uplink B conv 152.07, 194.02 and 134.63 MHz on seeds 1 to 3 against 164 | `runs/ooc-timer.md`, `runs/ooc-downlink.md`, `runs/ooc-sram.md`, `runs/ooc-mac.md`, `runs/ooc-uplink.md` |
| top-level testbench, data both ways, bit-exact | met | 36 cases (18 per variant) | d56af60, `runs/release-d56af60.md` |
| conv clock, 122.88 MHz, in the full design | met on every routed seed | B 140.29 to 157.41 MHz; A seeds 2 to 4 138.77 to 147.75 MHz without the release limit, seed 1 not routed | d56af60, `runs/release-d56af60.md` |
| sys clock, 125 MHz, in the full design | not met | B seed 1 124.02 MHz, seed 3 129.94 MHz (met), seeds 2 and 4 120.19 and 116.82 MHz; A seeds 2 to 4 133.42 to 143.33 MHz (met) without the release limit, seed 1 not routed (92.60 MHz estimated after placement) | d56af60, `runs/release-d56af60.md` |
| dac, rx0, rx1, ctl clocks in the full design | met on every routed seed | B: dac at least 230.41, rx at least 181.62, ctl at least 207.56 MHz; A seeds 2 to 4 dac at least 206.44, rx at least 193.80, ctl at least 209.60 MHz | d56af60, `runs/release-d56af60.md` |
| hold with the assumed clock skew and derate | met on every routed seed | no violation, smallest margin after skew and derate 0.074 ns (B, and A seeds 2 to 4) | d56af60, `runs/release-d56af60.md` |
| every clock crossing listed, synchronized and bounded | met on every routed seed | 49 of 49 | d56af60, `runs/release-d56af60.md` |
| every connection between regions registered at both ends | met | A 0 groups, B 0 groups in the synthesized netlists; a planted LUT caught in each | d56af60, `runs/release-d56af60.md`, `runs/region-crossings.md` |
| one shell floorplan for both variants | not checked at release | the check compares A and B seed 1 and A seed 1 was not placed; it passed on the two placements at 9184159 | 9184159, `runs/release-9184159.md` |
| bitstream | not met | nextpnr ends with an error on B seed 1's sys miss, so no bitstream is written from the committed seed; B seed 3 packs, and A seeds 2 to 4 without the release limit | d56af60, `runs/release-d56af60.md` |
| every port with its pin and I/O standard | met | 124 ports, checked against the chip database | d56af60, `doc/pins.rst` |
| line coverage from the top-level testbench | met | 95.8% against 90% | d56af60, `runs/release-d56af60.md` |
| gate-level smoke test, four-state run | met | 10 and 88 checks passed | d56af60, `runs/release-d56af60.md` |
| full-length rates | met | every whole slot 61,440 bytes of IQ each way, 983.04 Mb/s, both variants | d56af60, `runs/release-d56af60.md` |
| RGMII transmit timing | met on assumed figures | TXC centred by a 2 ns PLL phase, 0.32 ns margin | ac4702b, `doc/mac.rst` |
| SRAM DQ hand-over | met on assumed figures | a deselect cycle at every turn, gaps 4.1 ns (write to read) and 7.3 ns (read to write), checked at the pins by the unit bench | 77bab74, `doc/sram.rst` |
| ADC and DAC LVDS timing | budgets on assumed figures | ADC 0.172 ns after training, −0.028 ns at the assumed drift; DAC 0.107 ns for a DAC that times its bits from the forwarded clock | 32d17e9, `doc/clocks.rst` |

The design is far smaller than the unit estimates (about 53,000 LUTs for A, while A packs into 28,837 LUT4 cells, 82 EBRs and 32 multipliers at d56af60): the chains time-share each multiplier between taps and add symmetric taps first. Nothing was padded or cut to match an estimate.

## Known issues

- sys is not met in the full design. This was the third round of fixes for it: every connection between regions is registered at both ends, the timer's outputs are decided a cycle ahead, the slot buffer's read is ORed along registered chains with each bank's word gated by a registered select, the TX reader and both frame receivers reach the SRAM controller through credit links, and each region takes its resets from its own registered copy. B's committed seed 1 reaches 124.02 MHz. Its limiting path (8.06 ns, 7 levels, 79% routing, `runs/release-d56af60.md`) starts at the ring's staged slot event near (74,89), crosses 58 columns of the bottom band to the commit gating near (15,84), and runs through the commit drop and the drop counter's adder into the frame-drop count. The next step would be to count a commit drop from a register, one cycle later, which the ring's pipeline does not see. The sys design is not changed again after the third attempt.
- No seed of A was placed within the release run's 2-hour limit (`runs/release-d56af60.md`). The heap placer runs without its limit on legalisation attempts, because the slot buffer band needs more than the default (`runs/floorplan-2.md`), and on A one legalisation took up to 1,342 s. Seed 4 had routed for 10 minutes when it was stopped. Run again without the limit, seeds 2 to 4 took 8,013 to 10,560 s and close, and seed 1 left the placer after 24 analytical iterations and had not finished routing after 2,321 s. The release's limit is now four hours (`flow/release.sh`), which seeds 2 to 4 would have met.
- The uplink engine alone misses the third-above conv target on B seeds 1 and 3 (152.07 and 134.63 MHz against 164 MHz, `runs/ooc-uplink.md`): without the floorplan the static placer puts some slot buffer banks far from their write stages. In the floorplanned full design each antenna's banks and stages share one EBR row and conv reaches 140.29 MHz or more on B.
- The region check warns of 1,135 nets in A and 948 in B that hop further than its long-hop distance (`flow/check_region_crossings.py`). They are registered at both ends, but only some have a middle register. Warnings do not fail the check.
- nextpnr gives every load of a global clock the same delay, so `flow/check_hold.py` takes off an assumed clock skew (0.150 ns within one quadrant and tap column, 0.300 ns elsewhere) and a 10% early derate of the data path (`doc/clocks.rst`). These figures are not in the timing database.
- The interface budgets rest on assumed figures, marked in `doc/mac.rst`, `doc/sram.rst`, `doc/interface.rst` (SPI) and `doc/clocks.rst` (converters). With the assumed drift the ADC budget is 0.028 ns short: a converter trains once after a conv reset, on its frame lane only, and the data lanes are not watched afterwards. The DAC budget holds only for a DAC that times its bits from the rising edge of the forwarded 61.44 MHz clock, and must be checked against the DAC fitted.
- `spi_miso` is driven at all times, so the MISO line cannot be shared with another device without a buffer (`doc/interface.rst`).
- The DSP region holds the synthesized chains of both variants with the later gain change and 15% spare, but not the unit estimates of the requirements: 127 multipliers with growth and spare against 82 sites (`doc/floorplan.rst`).
- The floorplan's rules for `timer_strobe_copy.` and `dac_strobe_copy.` in `flow/floorplan_regions.py` match no cell, because synthesis names those registers `timer_strobe` and `dac_strobe`. The registers still land in their regions, placed by their loads.
- The Murphi pipeline model is cut down to stay under five minutes: port 1 sends one fragment of one slot, each payload is one word, and there are no control packets (`doc/ring.rst`).
- The `conv_reset` case's planted fault fails at bring-up, not at the write in the first cycle after the reset, because configuration is copied into conv continuously.
- The gate-level smoke test runs `nco_switch` and `normal` on the netlist of variant A only and judges what is seen at the ports. The checks and cases that name signals inside `qru_top` (strobe phases, the 1PPS cases, the reset cases) run at RTL level only (`doc/verification.rst`, Gate-level smoke test).
- A planted fault in the floorplan files would fail its baseline, because `flow/plant_faults.py` runs the floorplan check without netlists. No row of the table is in those files today.
- The later per-slot gain and received-power report are not built. Their fields are reserved in the control packet and the tick.
