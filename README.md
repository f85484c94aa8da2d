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
| `verification.rst` | test plan, top-level cases, planted faults, release checks |
| `design_review.rst` | review findings and the tests that cover them |

## Building and testing

The tools are Yosys with `read_slang`, nextpnr-ecp5 and ecppack, Verilator, Icarus Verilog and Python 3 with NumPy. The Murphi models need the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, every test suite, synthesis and packing of both variants, floorplan budget |
| `make test` | the test suites only (`flow/run_tests.py`) |
| `make synth pack VARIANT=A` | synthesis and packing of one variant |
| `make pnr VARIANT=A SEED=1` | place and route in the floorplan regions on the real pins, timing report, hold, crossing and region checks, placement picture, bitstream (`FLOORPLAN=0` places without the regions) |
| `make seeds VARIANT=A` | four seeds side by side |
| `make -C tb/top run-release` | every top-level case on both variants (CI runs a subset) |
| `make model` | the Murphi ring models and their planted faults |
| `make release` | every full-size run from a clean checkout of the current commit (`flow/release.sh`), recorded in `runs/release-<commit>.md` |

`build/` holds every output. Stages are redone when the content of their inputs changes.

## Status

Every figure names the commit and the run record under `runs/` that made it.

| Target | Status | Figure | Commit, run |
|---|---|---|---|
| 70 dB alias rejection, 0.1 dB ripple (bit-exact model) | met | A 73.3 dB, 0.006 dB; B 81.1 dB, 0.003 dB; NCO spur −74.4 dBc | c0db4c6, `runs/model-figures.md` |
| RX and TX chains bit-exact against the model | met | 22 unit cases, both variants | 4795859, `runs/ooc-dsp.md` |
| Murphi ring models | met | 2.8 M and 0.5 M states, ten planted faults caught | 2c299c5, `runs/model-ring.md` |
| each unit alone a third above its clock | met | every unit at least 164 MHz (conv) and 167 MHz (sys) | `runs/ooc-*.md` |
| top-level testbench, data both ways, bit-exact | met | 12 cases (A) and 6 (B) pass | 5120a40, `runs/top-tests.md` |
| variant A placed and routed on the real pins | done | 26,539 LUT sites, 30,291 FFs, 82 EBRs, 32 multipliers | 5120a40, `runs/full-a-3.md` |
| conv clock, 122.88 MHz, in the full design | not met | best 110.05 MHz (A), 108.91 MHz (B) | 4795859, `runs/full-a-3.md` |
| sys clock, 125 MHz, in the full design | not met | best 104.71 MHz (A), 98.89 MHz (B) | `runs/full-a-2.md`, `runs/full-a-3.md` |
| dac, rx0, rx1, ctl clocks in the full design | met | at least 159, 157, 157 and 73 MHz | `runs/full-a-3.md` |
| hold | met on the routed runs checked | worst slack 0.317 ns, no violation | 5120a40, `runs/full-a-3.md` |
| every clock crossing listed, synchronized and bounded | met on the routed runs checked | 49 of 49 | 5120a40, `runs/full-a-3.md` |
| every port with its pin and I/O standard | met | 124 ports, checked against the chip database | `constr/pins.lpf`, `doc/pins.rst` |
| placement in the floorplan regions | not met | nextpnr 0.11.1 could not anneal with the regions | `runs/floorplan-a.md` |
| release checks (four seeds, coverage, gate-level, four-state, rates) | open | | `doc/verification.rst` |

The design is far smaller than the unit estimates (52,600 LUTs, 122 EBRs and 100 multipliers for A): the chains time-share each multiplier between taps and add symmetric taps first. Nothing was padded or cut to match an estimate.

## Known issues

- conv and sys timing are not met in the full design, after three well-founded attempts on each (`runs/full-a-1.md` to `runs/full-a-3.md`). Best: conv 110.05 MHz against 122.94, sys 104.71 MHz against 125. conv is limited by the TX gate, which decides from the head of its first-word-fall-through FIFO and pops it in the same cycle (2.0 ns logic, 7.9 ns routing). sys is limited by the claim step shared by both frame receivers of the downlink engine, whose halves the placer puts 30 rows apart (2.0 ns logic, 8.6 ns routing). The fixes are a pop decided one cycle ahead in the gate and one more pipeline stage in the claim, which the Murphi pipeline model must then check again.
- The floorplan regions are not used in the full-size flow: with them, nextpnr 0.11.1 either failed to legalise carry clusters or left the annealer at its first iteration for over ten minutes (`runs/floorplan-a.md`). The regions and their budget check remain (`FLOORPLAN=1`).
- The floorplan budget check fails on the unit estimates: the converter I/O estimate (2,500 LUTs) does not fit the two-column converter strips. The synthesized converter I/O (1,104 LUT sites with 15% spare) fits.
- Hold is checked with nextpnr's zero global clock skew and without on-chip variation. The 0.317 ns worst slack must cover both.
- No release run has been made: four seeds without `--timing-allow-fail`, coverage, the gate-level smoke test, the four-state run and the full-length rate run are open.
- Planted fault F012 (an underrun frame one byte longer) is not caught by the MAC bench, which does not check the length of an aborted frame.
- The RGMII transmit margin is 0.1 ns on assumed PHY and board figures (`doc/mac.rst`). The SRAM read sample point rests on assumed cell and board delays, and the FPGA and the SRAM drive DQ together for 2.1 to 3.9 ns at every write followed by a read (`doc/sram.rst`).
- Variant B has one routed run only (seed 1).
- The later per-slot gain and received-power report are not built. Their fields are reserved in the control packet and the tick.
