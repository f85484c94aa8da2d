# Out-of-context timing of the DSP chains

Each chain was synthesized and placed alone for both variants at the unit target of 164 MHz, a third above the 122.88 MHz conv clock. All four meet it. The command is `flow/ooc/dsp/run.sh rx|tx a|b` from the repository root. It runs Yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut`) and nextpnr-ecp5 0.11.1 (`--85k --package CABGA554 --speed 8 --out-of-context --placer static`) with `flow/ooc/dsp/clocks.lpf` (`FREQUENCY PORT "clock" 164 MHz;`), then `flow/ooc/dsp/summary.py`, which exits non-zero when a report is missing or unreadable or the clock is missed. Out-of-context ports have no pins, so these runs pass `--lpf-allow-unconstrained`. Outputs go to `/var/cache/quesnel-ru/dsp/ooc/`.

| Chain | Variant | Fmax (MHz) | LUT4, synthesis | TRELLIS_COMB, packed | FF | MULT18X18D | DP16KD | Synthesis, place and route |
|---|---|---|---|---|---|---|---|---|
| rx_chain | A | 207.86 | 1,592 | 1,738 | 2,771 | 4 | 2 | 12 s, 56 s |
| rx_chain | B | 207.81 | 1,542 | 1,680 | 2,711 | 5 | 2 | 12 s, 57 s |
| tx_chain | A | 191.72 | 1,740 | 1,902 | 2,032 | 4 | 2 | 5 s, 37 s |
| tx_chain | B | 202.84 | 1,750 | 1,912 | 1,947 | 5 | 2 | 12 s, 58 s |

The synthesis LUT4 figure counts each CCU2C as two LUT4 (rx_chain A is 758 LUT4 and 417 CCU2C). Run times are from the final runs, up to three at a time on a shared machine.

| Chain | Variant | LUTs, plan | LUT4, synthesis | Multipliers, plan | Multipliers | EBRs, plan | EBRs |
|---|---|---|---|---|---|---|---|
| rx_chain | A | 4,200 | 1,592 | 13 | 4 | 3 | 2 |
| rx_chain | B | 7,000 | 1,542 | 24 | 5 | 5 | 2 |
| tx_chain | A | 4,000 | 1,740 | 12 | 4 | 3 | 2 |
| tx_chain | B | 6,600 | 1,750 | 22 | 5 | 5 | 2 |

The chains come out well under the plan because every stage shares its multipliers in time up to its job period, and the pair sums of the symmetric taps are added before the multiplier. Both EBRs of a chain hold the 2048-entry NCO table. The filter histories are flip-flops, which is why each chain has more flip-flops than LUTs. The TX prefetch FIFO is outside `tx_chain` and is not counted here.

## Worst paths

rx_chain A (rx_chain B has the same path at 207.81 MHz), the table read into its output register:

```
  clk-to-q  4.10  4.10 Source oscillator.sine_table.data_DP16KD_DOA8.DOA8
   routing  0.71  4.81 Net oscillator.table_data[8] (62,46) -> (62,45)
     setup  0.00  4.81 Source oscillator.magnitude_TRELLIS_FF_Q_8.M
```

tx_chain A, the gate's sample pick into the sample register reset:

```
  clk-to-q  0.40  0.40 Source gate.remaining_TRELLIS_FF_Q_5.Q
   routing  0.67  1.06 Net gate.remaining[1] (64,45) -> (64,47)
     logic  0.18  1.24 Source gate.pick_LUT4_D_C_LUT4_Z_2.F
   ...
   routing  0.66  4.93 Net gate.sending_LUT4_C_1_Z_LUT4_D_Z (59,57) -> (68,57)
     setup  0.29  5.22 Source gate.sample_i_TRELLIS_FF_Q_6.LSR
1.40 ns logic, 3.81 ns routing
```

tx_chain B, the discard window compare into the discard enable:

```
  clk-to-q  0.40  0.40 Source gate.window_high_TRELLIS_FF_Q.Q
   routing  0.73  1.13 Net gate.window_high[0] (52,43) -> (53,43)
   ...
   routing  0.29  4.93 Net gate.discarding_TRELLIS_FF_Q_CE (56,49) -> (56,49)
     setup  0.00  4.93 Source gate.discarding_TRELLIS_FF_Q.CE
1.48 ns logic, 3.45 ns routing
```

## Multiplier registers moved into the MULT18X18D

The first runs inferred the multipliers from RTL with fabric registers on the operands and the product. They met 164 MHz, but with 1 to 9% to spare, and three of the four worst paths ran from an operand flip-flop through the multiplier array into a product flip-flop:

```
  clk-to-q  0.40  0.40 Source g_stage[0].decimator.mac.g_lane[0].operand_coefficient_TRELLIS_FF_Q_1.Q
   routing  1.30  1.70 Net g_stage[0].decimator.mac.g_lane[0].operand_coefficient[10] (60,59) -> (69,58)
     logic  3.07  4.76 Source g_stage[0].decimator.mac.g_lane[0].operand_coefficient_MULT18X18D_B9.P30
   routing  1.05  5.82 Net g_stage[0].decimator.mac.g_lane[0].operand_coefficient_MULT18X18D_B9_P9[30] (69,58) -> (68,59)
     setup  0.00  5.82 Source g_stage[0].decimator.mac.g_lane[0].product_TRELLIS_FF_Q_26.M
```

Yosys maps an inferred multiply to a MULT18X18D without its registers, and nextpnr does not pack fabric flip-flops into the block, so the 3.07 ns array delay and two fabric routes sat in one cycle. The fourth path (tx_chain A) was the gate's discard window check, which subtracted the boundary slot from the head's slot and then compared the difference. Every multiply now goes through `dsp_multiplier`, which instantiates the MULT18X18D with its A, B and output registers. The pipeline depth is unchanged, so the unit testbench results are the same. The window bounds are now computed once at the boundary.

| Chain | Variant | Fmax before (MHz) | Fmax after (MHz) |
|---|---|---|---|
| rx_chain | A | 171.91 | 207.86 |
| rx_chain | B | 178.22 | 207.81 |
| tx_chain | A | 165.56 | 191.72 |
| tx_chain | B | 169.46 | 202.84 |

Two other changes landed between these runs and are included in the "after" figures. The NCO table address was widened from 12 to 13 bits, which moved the table from one DP16KD to two, and the gate was changed to keep discarding through an empty FIFO.

## Not checked

- The `SYNTHESIS` branch of `dsp_multiplier` is not simulated. The unit testbenches run the behavioural branch, and the MULT18X18D branch is checked only by synthesis and placement. Its two-cycle depth relies on the MULT18X18D register options, which the gate-level smoke test of the whole design is the first to exercise.
- The combinational path from `prefetch_data` and `prefetch_empty` to `prefetch_read` runs port to port and is not timed out of context. It belongs to the FIFO's read path in the full design.
- One seed was run per chain and variant. Hold is not reported separately by these runs.
- The static placer did not converge on a one-multiplier test design (over 60,000 iterations before it was stopped). The chain runs complete in under a minute, and `run.sh` stops nextpnr after 30 minutes.
- `summary.py` was checked against three bad run directories (a clock below target, a missing report and a log without the statistics section). It failed each one and passed the real run.
