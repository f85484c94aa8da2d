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
| `pins.rst`, `clocks.rst` | pin and bank plan, clock and reset plan with every crossing |
| `verification.rst` | test plan, planted faults |
| `design_review.rst` | review findings and the tests that cover them |

## Building and testing

The tools are Yosys with `read_slang`, nextpnr-ecp5 and ecppack, Verilator, Icarus Verilog and Python 3 with NumPy. The Murphi models need the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, every test suite, synthesis and packing of both variants |
| `make test` | the test suites only (`flow/run_tests.py`) |
| `make synth pack VARIANT=A` | synthesis and packing of one variant |
| `make pnr VARIANT=A SEED=1` | floorplanned place and route on the real pins, timing report, placement picture and bitstream |
| `make seeds VARIANT=A` | four seeds side by side |
| `make model` | the Murphi ring models and their planted faults |
| `make release` | every full-size run from a clean checkout |

`build/` holds every output. Stages are redone when the content of their inputs changes.

## Status

Figures name the commit and the run record under `runs/` that made them.

| Target | Status | Figure | Run |
|---|---|---|---|
| 70 dB alias rejection, 0.1 dB ripple (bit-exact model) | met | A 73.3 dB, 0.006 dB; B 81.1 dB, 0.003 dB; NCO spur −74.4 dBc | c0db4c6, `runs/model-figures.md` |
| RX and TX chains bit-exact against the model | met | 22 unit cases, both variants, Verilator and Icarus | c0db4c6, `runs/ooc-dsp.md` |
| Murphi ring models | met | 2.8 M and 0.5 M states, ten planted faults caught | 2c299c5, `runs/model-ring.md` |
| each unit alone a third above its clock | met | every unit 164 MHz (conv) and 167 MHz (sys) or better | `runs/ooc-*.md` |
| top-level testbench, data both ways | open | | |
| variant A placed and routed on the real pins | routed, clocks not met | conv 75.4 MHz, sys 93.2 MHz | 4fd9c9b, `runs/full-a-1.md` |
| every clock met, hold too, four seeds | open | | |
| variant B placed and routed | open | | |

Utilization of variant A (4fd9c9b, routed): 25,722 LUT sites, 28,979 flip-flops, 82 EBRs and 32 multipliers, against estimates of 52,600 LUTs, 122 EBRs and 100 multipliers. The chains share each multiplier between taps and add symmetric taps first, so they need far fewer multipliers and LUTs than estimated.

## Known issues

- Variant A misses conv and sys timing in the full design (75.4 and 93.2 MHz routed, `runs/full-a-1.md`). The fixes in the next commits register the chain boundaries beside the chains and the slot event at each engine, and place the units in their floorplan regions.
- The top-level testbench is being completed. Until it passes, data moving both ways through the whole design is shown only by the unit benches.
- Hold is not reported by nextpnr for this device. The project's own hold and crossing checks on the routed design are being written.
- The floorplan budget check fails on the unit estimates: the converter I/O estimate (2,500 LUTs) does not fit the two-column converter strips. The synthesized converter I/O (1,104 LUT sites with 15% spare) fits.
- Planted fault F012 (an underrun frame one byte longer) is not caught by the MAC bench, which does not check the length of an aborted frame.
- The RGMII transmit margin is 0.1 ns on assumed PHY and board figures (`doc/mac.rst`). The SRAM read sample point rests on assumed cell and board delays (`doc/sram.rst`).
