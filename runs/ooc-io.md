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
