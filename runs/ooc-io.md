# Converter I/O timed alone

Made by `flow/ooc/io/run.sh` (seed 1, static placer, nextpnr 0.11.1, yosys 0.69). Each unit is timed twice. The out-of-context run replaces the DELAYF, IDDRX2F and ODDRX2F cells with fabric registers (`flow/ooc/io/ooc_io_cells.sv`) and constrains the unit's clock ports to 164 MHz. The pinned run keeps the real cells on the pins of `constr/pins.lpf`, takes its clocks from `board_clocks`, and constrains `adc_bit_clock[0]` to 328 MHz and `clock_25m` to 33.4 MHz, so nextpnr derives conv and dac at 164 MHz, sys at 167 MHz and ctl at 66.8 MHz.

The first out-of-context run of `adc_receiver` failed:

```
ERROR: Max frequency for clock 'clock': 146.82 MHz (FAIL at 164.02 MHz)
```

The critical path ran from the frame history through the pattern check, the run-length adder and the comparison with the best run into the enable of the best-run registers, ten LUT levels and two carry chains in one cycle. The fix registers the pattern check and the frame-error check, and splits the scoring of each tap into two states, one that updates the run and one that compares it with the best. Each tap now takes 76 cycles instead of 73. The unit testbenches passed again after the change.

| Run | Clock | Before | After | Target |
|---|---|---|---|---|
| `adc_receiver` out of context | clock | 146.82 MHz | 217.06 MHz | 164 MHz |
| `dac_transmitter` out of context | conv_clock | | 207.64 MHz | 164 MHz |
| `dac_transmitter` out of context | dac_clock | | 288.60 MHz | 164 MHz |
| `adc_receiver` pinned | conv | | 220.51 MHz | 164 MHz |
| `adc_receiver` pinned | ctl | | 228.21 MHz | 66.8 MHz |
| `dac_transmitter` pinned | conv | | 196.31 MHz | 164 MHz |
| `dac_transmitter` pinned | dac | | 261.30 MHz | 164 MHz |
| `dac_transmitter` pinned | ctl | | 191.02 MHz | 66.8 MHz |

Critical paths after the fix, from the reports:

```
adc_ooc     clock -> clock           4.61 ns  training.tap -> training.tap (clock enable)
dac_ooc     conv_clock -> conv_clock 4.82 ns  strobe register -> crossing memory write
adc_pinned  conv -> conv             4.54 ns  training.run_start -> training.tap
dac_pinned  conv -> conv             5.09 ns  half_full -> crossing memory write
```

| Run | LUT4 | Carry | Flip-flops | LUT RAM | I/O cells |
|---|---|---|---|---|---|
| `adc_receiver` out of context | 826 | 92 | 690 | 0 | 0 |
| `dac_transmitter` out of context | 131 | 9 | 244 | 16 | 0 |
| `adc_receiver` pinned, with `board_clocks` | 940 | 101 | 699 | 0 | 12 DELAYF, 15 IDDRX2F |
| `dac_transmitter` pinned, with `board_clocks` | 221 | 27 | 356 | 16 | 12 ODDRX2F |

The pinned runs placed `conv_pll` at X1/Y4 (EHXPLL_UL) on its dedicated input, `system_pll` at X125/Y4 (EHXPLL_UR) and `dac_pll` at X124/Y94 (EHXPLL_LR), fed from conv through the primary clock network. The edge clocks took ECLKSYNC0_BK7 and ECLKSYNC0_BK3 and the dividers CLKDIV0 on each side. nextpnr reported every derived clock, for example `Derived frequency constraint of 164.0 MHz for net conv_clock`. The longest crossing paths in these runs were 1.11 ns for a Gray write-pointer bit into dac and 2.21 ns for the dac reset into the crossing's write side. nextpnr lists them but does not check them.

The report check at the end of the script was seen to fail by running it with a 260 MHz target (`flow/ooc/io/run.sh /var/cache/quesnel-ru/io/ooc-fail 1 260`), which exits 1 and marks four clocks FAILED.

Not checked here: other seeds, the units inside the full design, the input setup and hold of the ADC lanes and the output skew of the DAC lanes (nextpnr does not time the gearing cells against the pins), and the routed skew of the crossings against their bounds in the full design. The out-of-context runs need `--lpf-allow-unconstrained` because their ports have no pins. The pinned runs do not.

## Pinned ADC run with the DAC PLL placed by hand, and the search time-out

At 7049d4d the script exited 1 for two reasons. The pinned ADC run stopped in the router:

```
ERROR: Unable to route edge clock source 'clocks.dac_pll_clock' to pin 'clocks.dac_edge.ECLKI' using dedicated routing.
```

`board_clocks` brings the DAC PLL into the ADC run, and that PLL is fixed at X124/Y94 (EHXPLL_LR). The packer ties an edge clock buffer to a bank through the I/O cells that use its edge clock. The ADC run has no DAC pins, so nothing tied `clocks.dac_edge`, and nextpnr put it at X0/Y46/ECLKSYNC1_BK7 with its divider at X0/Y46/CLKDIV1, on the left side, where the lower-right PLL has no dedicated route. The pinned DAC run was not affected, because its ODDRX2F cells take the DAC edge clock to bank 3. The script now sets the BEL attributes of `clocks.dac_edge` (X126/Y47/ECLKSYNC0_BK3) and `clocks.dac_divider` (X126/Y46/CLKDIV0) in the pinned ADC netlist before it is written. These are the bank 3 sites that the DAC pins give them in the pinned DAC run (`Promoted 'dac_edge_clock' to bank 3 ECLK0.`).

The receiver alone also missed its target at 7049d4d, on seeds 1 to 3 (`ERROR: Max frequency for clock 'clock': 158.70 MHz (FAIL at 164.02 MHz)` on seed 1). Its critical path on seed 1 ran through the tracker's confirmation reach (`reach - CONFIRM_INSIDE`) and six LUT levels of the tracker's state decode, 2.45 ns of logic and 3.85 ns of routing. No logic was changed for timing. With the search time-out of d793380 the receiver synthesizes to 51 more LUT4, and on all three seeds it now meets the target, on seed 1 by 0.05 ns. The critical paths of seeds 2 and 3 still run through the confirmation reach, and that of seed 1 from a tracker register through seven LUT levels into a clock enable, with 4.39 ns of its 6.05 ns in routing. Why the same paths now place shorter was not analysed, so the receiver's margin out of context is small and should be taken as depending on the placement.

The figures below were made with `flow/ooc/io/run.sh build/ooc-io-final-s<seed> <seed>`, seeds 1 to 3 side by side on a loaded machine (nextpnr 0.11.1), at 8532283 and in an archive of 7049d4d. At 8532283 every run reported each of its clocks and met it, and the script exited 0 on every seed. At 7049d4d it exited 1 on every seed.

| Run | Clock | Target (MHz) | 7049d4d seed 1 | 7049d4d seed 2 | 7049d4d seed 3 | 8532283 seed 1 | 8532283 seed 2 | 8532283 seed 3 |
|---|---|---|---|---|---|---|---|---|
| `adc_receiver` out of context | clock | 164.02 | 158.70 | 151.42 | 156.84 | 165.29 | 169.69 | 172.80 |
| `adc_receiver` pinned | conv | 164.04 | not routed | not routed | not routed | 176.93 | 172.03 | 166.20 |
| `adc_receiver` pinned | ctl | 66.80 | not routed | not routed | not routed | 195.24 | 204.50 | 187.69 |
| `adc_receiver` pinned | dac (clock monitor only) | 164.04 | not routed | not routed | not routed | 737.46 | 705.72 | 737.46 |
| `dac_transmitter` out of context | conv_clock | 164.02 | 245.34 | 259.00 | 236.52 | 245.34 | 259.00 | 236.52 |
| `dac_transmitter` out of context | dac_clock | 164.02 | 242.78 | 262.88 | 265.67 | 242.78 | 262.88 | 265.67 |
| `dac_transmitter` pinned | conv | 164.04 | 251.00 | 242.01 | 243.07 | 251.00 | 242.01 | 243.07 |
| `dac_transmitter` pinned | dac | 164.04 | 243.66 | 217.96 | 233.54 | 243.66 | 217.96 | 233.54 |
| `dac_transmitter` pinned | ctl | 66.80 | 215.52 | 205.13 | 210.84 | 215.52 | 205.13 | 210.84 |

The DAC runs did not change, as their sources did not. The search time-out adds a shared tick counter to the receiver and a 7-bit count with its control to each tracker. Out of context in variant A (four converters) the receiver grew by 51 LUT4, 21 CCU2C and 43 flip-flops, which is about 12 LUT4, 4 CCU2C and 8 flip-flops per converter and 3 LUT4, 5 CCU2C and 11 flip-flops shared. In the synthesized full design of A (`make synth VARIANT=A`, then `flow/check_floorplan.py`) the ADC strip now needs 2,475 of its 2,552 LUT sites with growth and spare, against 2,309 at 7049d4d, and 123 of its 319 logic tiles for its flip-flops packed by control set, against 117.

| Run | LUT4 | Carry | Flip-flops |
|---|---|---|---|
| `adc_receiver` out of context, 7049d4d | 1,460 | 252 | 895 |
| `adc_receiver` out of context, 8532283 | 1,511 | 273 | 938 |
| `adc_receiver` pinned, 7049d4d | 1,605 | 270 | 935 |
| `adc_receiver` pinned, 8532283 | 1,669 | 291 | 978 |

Not checked here: variant B's receiver (the runs build A's four converters), the full design's ADC strip with the larger receiver, and the same items as before (input setup and hold at the ADC pins, DAC output skew and the routed crossings). The placement of the DAC clock cells in the ADC run is a setting of this run only. The full design places them through its DAC pins.

## Registered reach steps and training checks

The converter I/O sources of release 1.4 (3dd0fe9, unchanged at b943f99) left the receiver alone 0.002 ns above its target on seed 1, and the pinned ADC run missed conv on seed 3, so the script exited 1 on that seed:

```
adc_ooc     clock                  164.07 MHz  target  164.02  met      (seed 1)
adc_pinned  $glbnet$conv_clock     163.69 MHz  target  164.04  FAILED   (seed 3)
```

Every one of these critical paths ran through a tracker's reach. On seed 1 it ran from a tracker register through the comparison of the reach with 62, in a carry chain, and four LUT levels of the DECIDE decode into the clock enable of the reach (6.09 ns, 1.98 ns of logic and 4.12 ns of routing). On seeds 2 and 3 it ran through the choice of step and the shared adder of the reach into its data input. The pinned run of seed 2 started at the training controller's converter select (4.55 ns of its 6.03 ns in routing).

Since 3424420 every new reach (grown by one or two taps, shrunk by two or three) and every test of the reach (above 3, below 62, below 63 and the least-reach test) is a register loaded from the reach in every cycle. The reach does not change during a probe or the check at T, so each of these registers is current whenever SCORE or DECIDE reads it. A confirmation no longer lowers the reach by three taps and raises it again. It probes three taps inside the reach, from a registered copy, and the tracker moves its delay lines in the same cycles as before. The tests of the tap and of the frame lane's position against the ends of the delay range are registered as well. The training controller registers its widest-window test, its window matches and its centre comparison, which adds a cycle to steps 2 and 3 of training (Clocks chapter, Converter gearing). The converter bench and the top-level cases `normal`, `conv_restart` and `conv_reset` pass on both variants with the change (`runs/adc-closure.md`).

The critical path out of context now runs from a tracker's confirmation flag through the probe reach select and the probe adder into the registered probe position, 5.11 to 5.19 ns with 1.91 ns of logic, which leaves at least 0.91 ns of the 6.10 ns period. The figures below were made with `flow/ooc/io/run.sh build/ooc-base/s<seed> <seed>` at b943f99 and `flow/ooc/io/run.sh build/ooc-io-final-s<seed> <seed>` at f83a215, seeds 1 to 3 side by side each time, with other runs on the machine. The script exited 0 on every seed at f83a215.

| Run | Clock | Target (MHz) | b943f99 seed 1 | b943f99 seed 2 | b943f99 seed 3 | f83a215 seed 1 | f83a215 seed 2 | f83a215 seed 3 |
|---|---|---|---|---|---|---|---|---|
| `adc_receiver` out of context | clock | 164.02 | 164.07 | 177.43 | 181.06 | 192.83 | 195.85 | 193.39 |
| `adc_receiver` pinned | conv | 164.04 | 171.44 | 165.98 | 163.69 | 200.56 | 197.20 | 197.36 |
| `adc_receiver` pinned | ctl | 66.80 | 196.16 | 194.82 | 189.14 | 214.04 | 223.31 | 226.09 |
| `adc_receiver` pinned | dac (clock monitor only) | 164.04 | 662.69 | 700.28 | 733.68 | 711.24 | 737.46 | 737.46 |

Slack out of context at f83a215 is 0.91, 0.99 and 0.93 ns on seeds 1 to 3, against 0.002, 0.46 and 0.57 ns before. The DAC runs gave the figures of the table above, as their sources did not change.

| Run | LUT4 | Carry | Flip-flops |
|---|---|---|---|
| `adc_receiver` out of context, b943f99 | 1,611 | 269 | 970 |
| `adc_receiver` out of context, f83a215 | 1,652 | 296 | 1,080 |
| `adc_receiver` pinned, b943f99 | 1,770 | 287 | 1,010 |
| `adc_receiver` pinned, f83a215 | 1,824 | 314 | 1,120 |

Synthesized with its hierarchy kept, each tracker grew by 10 to 19 LUT4, 6 CCU2C and 25 flip-flops, and the training controller by 11 LUT4, 3 CCU2C and 10 flip-flops. The ADC strip was widened to hold them (Floorplan chapter, Budget).

Not checked here: variant B's receiver, seeds other than 1 to 3, and the items listed above for the earlier runs (input setup and hold at the ADC pins, DAC output skew and the routed crossings).
