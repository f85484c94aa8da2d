# Out-of-context timing of the DSP chains

Each chain was synthesized and placed alone for both variants at the unit target of 164 MHz, a third above the 122.88 MHz conv clock, on seeds 1 and 2. Every run meets it. The command is `SEED=n flow/ooc/dsp/run.sh rx|tx|prefetch a|b` from the repository root, with seed 1 when `SEED` is not set. It runs Yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut`) and nextpnr-ecp5 0.11.1 (`--85k --package CABGA554 --speed 8 --out-of-context --placer static --seed n`) with `flow/ooc/dsp/clocks.lpf` (`FREQUENCY PORT "clock" 164 MHz;`), then `flow/ooc/dsp/summary.py`, which exits non-zero when a report is missing or unreadable or any clock is missed. A missed clock also stops nextpnr with an error, and the summary still runs so that the figures and the worst path are printed. Out-of-context ports have no pins, so these runs pass `--lpf-allow-unconstrained`. Outputs go to `/var/cache/quesnel-ru/dsp/ooc/` unless `OUT` is set.

The `prefetch` run places `tx_chain` behind its prefetch FIFO (`async_fifo`, 512 x 36) with the boundary inputs registered beside the chain, as in the top level (`flow/ooc/dsp/tx_prefetch.sv`). In the `tx` run the gate's FIFO ports have no register on the far side, so nextpnr times neither the gate's head compares nor its pop into the FIFO. The `prefetch` run times both, and its FIFO write clock is held to the sys unit target of 167 MHz (`flow/ooc/dsp/prefetch_clocks.lpf`).

## One gain multiplier in A

At 5252c86 the gain stage of A makes I and then Q on one `serial_multiplier`. Only `tx_chain` A changed, and it meets 164 MHz on seeds 1 and 2, still limited by the NCO table read:

| Chain | Variant | Fmax at 040db3e, seed 1 and 2 (MHz) | Fmax at 5252c86, seed 1 and 2 (MHz) | LUT4 before | LUT4 after | FF before | FF after |
|---|---|---|---|---|---|---|---|
| tx_chain | A | 208.99, 208.03 | 203.71, 206.91 | 1,951 | 1,873 | 2,265 | 2,242 |

```
    clk-to-q  4.10  4.10 Source oscillator.sine_table.data_DP16KD_DOA8.DOA4
     routing  0.81  4.91 Net oscillator.table_data[4] (62,46) -> (62,47)
       setup  0.00  4.91 Source oscillator.magnitude_TRELLIS_FF_Q_4.M
```

The runs were made with `SEED=n OUT=dir flow/ooc/dsp/run.sh tx a` in the working tree of 5252c86 on a shared machine, and hold was not reported. The `prefetch` run and the B chains were not repeated.

## Gain and power reduced

At 2a6153e the gain of B is made on the idle cycles of transmit stage 0's two multipliers and the power of A on those of the last receive stage, and each power meter of B squares on its own MULT18X18D. In A the gain multiplies by g + 2^15 and has no sum after the product. The saturation count is 16 bits. The rx_chain runs are of 2a6153e, and the tx_chain and tx_prefetch runs of 040db3e, whose transmit sources differ from 2a6153e only by a parameter default. Every run meets 164 MHz on seeds 1 and 2:

| Chain | Variant | Fmax at 68266b0, seed 1 and 2 (MHz) | Fmax at 040db3e, seed 1 and 2 (MHz) | LUT4 before | LUT4 after | FF before | FF after | MULT18X18D after |
|---|---|---|---|---|---|---|---|---|
| rx_chain | A | 203.71, 208.59 | 207.81, 199.72 | 1,813 | 1,775 | 3,126 | 3,039 | 4 |
| rx_chain | B | 207.43, 204.42 | 208.99, 209.21 | 1,858 | 1,686 | 3,131 | 2,962 | 6 |
| tx_chain | A | 206.27, 209.07 | 208.99, 208.03 | 1,976 | 1,951 | 2,310 | 2,265 | 4 |
| tx_chain | B | 206.95, 208.59 | 197.71, 197.08 | 1,988 | 1,868 | 2,225 | 2,110 | 5 |
| tx_prefetch | A | 195.69, 190.77 | 197.08, 194.93 | 2,080 | 2,056 | 2,536 | 2,491 | 4 |
| tx_prefetch | B | 195.24, 196.27 | 195.27, 195.16 | 2,084 | 1,972 | 2,451 | 2,336 | 5 |

tx_chain B seed 2 is now limited by the new operand select of transmit stage 0, from the lane's position counter through its idle test and the grant into the multiplier's A input, 1.16 ns of logic and 3.92 ns of routing:

```
    clk-to-q  0.40  0.40 Source g_stage[0].interpolator.mac.g_lane[1].position_TRELLIS_FF_Q_2.Q
     routing  0.72  1.12 Net g_stage[0].interpolator.mac.g_lane[1].position[1] (65,57) -> (65,59)
  ...
     routing  1.11  5.03 Net g_stage[0].interpolator.mac.g_lane[1].multiplier.a[8] (69,62) -> (69,58)
       setup  0.04  5.07 Source g_stage[0].interpolator.mac.g_lane[1].multiplier.multiplier.A8
```

Every other run is limited by the NCO table read, as before. The FIFO write clock of `tx_prefetch` reached 268.89 and 250.56 MHz (A) and 236.69 and 274.57 MHz (B) against 167 MHz. The runs were made with `SEED=n OUT=dir flow/ooc/dsp/run.sh rx|tx|prefetch a|b` in clean clones of 040db3e and 2a6153e, four at a time on a shared machine, and hold was not reported.

## Gain stage and power meter

At 2520899 each TX chain has the gain stage between its gate and first interpolator and each RX chain the power meter on its last stage output, both built on `serial_multiplier` in the fabric. `flow/ooc/dsp/run.sh` reads the three new sources, and `flow/ooc/dsp/tx_prefetch.sv` registers `boundary_gain` beside the chain like the other boundary settings. Every run meets 164 MHz on seeds 1 and 2. The chains are still limited by the NCO table read, except tx_chain B on seed 1, whose worst path runs from the gain product through the sum and the limit check into the saturation pulse:

```
    clk-to-q  0.40  0.40 Source gain_control.multiply_i.high_TRELLIS_FF_Q.Q
     routing  0.81  1.21 Net gain_control.product_i[16] (65,52) -> (65,53)
  ...
       setup  0.00  4.83 Source gain_control.gain_saturated_TRELLIS_FF_Q.DI
  1.98 ns logic, 2.86 ns routing
```

| Chain | Variant | Fmax before, seed 1 and 2 (MHz) | Fmax after, seed 1 and 2 (MHz) | LUT4 before | LUT4 after | FF before | FF after |
|---|---|---|---|---|---|---|---|
| rx_chain | A | 200.40, 200.60 | 203.71, 208.59 | 1,592 | 1,813 | 2,779 | 3,126 |
| rx_chain | B | 207.64, 204.75 | 207.43, 204.42 | 1,542 | 1,858 | 2,719 | 3,131 |
| tx_chain | A | 204.29, 209.34 | 206.27, 209.07 | 1,735 | 1,976 | 2,047 | 2,310 |
| tx_chain | B | 201.86, 203.17 | 206.95, 208.59 | 1,746 | 1,988 | 1,962 | 2,225 |
| tx_prefetch | A | 194.86, 195.85 | 195.69, 190.77 | 1,844 | 2,080 | 2,254 | 2,536 |
| tx_prefetch | B | 195.50, 194.63 | 195.24, 196.27 | 1,855 | 2,084 | 2,169 | 2,451 |

The "before" figures are those of the tables below (the `tx_prefetch` ones after the full flag change). LUT4 counts each CCU2C as two, from the synthesis of seed 1. The FIFO write clock of `tx_prefetch` reached 218.77 and 218.39 MHz (A) and 241.55 and 227.48 MHz (B) against 167 MHz. No multiplier block or EBR was added. The runs were made with `SEED=n OUT=build/ooc/seedn flow/ooc/dsp/run.sh rx|tx|prefetch a|b`, four at a time on a shared machine, and hold was not reported.

## Chains of release 1.0

| Chain | Variant | Fmax, seed 1 and 2 (MHz) | LUT4, synthesis | TRELLIS_COMB, packed | FF | MULT18X18D | DP16KD | Synthesis, place and route |
|---|---|---|---|---|---|---|---|---|
| rx_chain | A | 200.40, 200.60 | 1,592 | 1,738 | 2,779 | 4 | 2 | 10 s, 56 s |
| rx_chain | B | 207.64, 204.75 | 1,542 | 1,680 | 2,719 | 5 | 2 | 11 s, 41 s |
| tx_chain | A | 204.29, 209.34 | 1,735 | 1,897 | 2,047 | 4 | 2 | 14 s, 65 s |
| tx_chain | B | 201.86, 203.17 | 1,746 | 1,908 | 1,962 | 5 | 2 | 15 s, 63 s |
| tx_prefetch | A | 189.50, 182.18 | 1,820 | 1,994 | 2,234 | 4 | 3 | 16 s, 58 s |
| tx_prefetch | B | 193.01, 185.53 | 1,826 | 2,000 | 2,149 | 5 | 3 | 9 s, 47 s |

The FIFO write clock of `tx_prefetch` reached 183.62 and 170.94 MHz (A) and 179.92 and 180.64 MHz (B) against 167 MHz. The synthesis LUT4 figure counts each CCU2C as two LUT4 (rx_chain A is 758 LUT4 and 417 CCU2C). Run times are from seed 1, up to three runs at a time on a shared machine. The transmit figures include the gate change below. The receive chain did not change and was run again only to have both seeds.

| Chain | Variant | LUTs, plan | LUT4, synthesis | Multipliers, plan | Multipliers | EBRs, plan | EBRs |
|---|---|---|---|---|---|---|---|
| rx_chain | A | 4,200 | 1,592 | 13 | 4 | 3 | 2 |
| rx_chain | B | 7,000 | 1,542 | 24 | 5 | 5 | 2 |
| tx_chain | A | 4,000 | 1,735 | 12 | 4 | 3 | 2 |
| tx_chain | B | 6,600 | 1,746 | 22 | 5 | 5 | 2 |

The chains come out well under the plan because every stage shares its multipliers in time up to its job period, and the pair sums of the symmetric taps are added before the multiplier. Both EBRs of a chain hold the 2048-entry NCO table. The filter histories are flip-flops, which is why each chain has more flip-flops than LUTs. The TX prefetch FIFO is outside `tx_chain` and is counted only in the `tx_prefetch` rows, where it adds one DP16KD.

## Worst paths

rx_chain on both variants and seeds, tx_chain A on both seeds and tx_chain B on seed 2 are limited by the NCO table read into its output register, which is mostly the DP16KD clock-to-out (rx_chain A, seed 1):

```
  clk-to-q  4.10  4.10 Source oscillator.sine_table.data_DP16KD_DOA8.DOA0
   routing  0.89  4.99 Net oscillator.table_data[0] (60,46) -> (59,49)
     setup  0.00  4.99 Source oscillator.magnitude_TRELLIS_FF_Q.M
```

tx_chain B, seed 1, the discard window compare into the register that stops discarding:

```
  clk-to-q  0.40  0.40 Source gate.window_low_TRELLIS_FF_Q_1.Q
   routing  0.82  1.22 Net gate.window_low[1] (70,48) -> (72,48)
   ...
     logic  0.18  4.84 Source gate.marker_found_TRELLIS_FF_Q_DI_LUT4_Z.F
   routing  0.12  4.95 Net gate.marker_found_TRELLIS_FF_Q_DI (71,49) -> (71,49)
     setup  0.00  4.95 Source gate.marker_found_TRELLIS_FF_Q.DI
1.95 ns logic, 3.00 ns routing
```

tx_prefetch B, seed 2, the FIFO head through the window compare into the pending pop. tx_prefetch A, seed 1, has the window compare into `marker_found` (5.28 ns), and the other two `tx_prefetch` runs the NCO table read (5.49 and 5.18 ns).

```
  clk-to-q  0.40  0.40 Source prefetch.read_data_TRELLIS_FF_Q_22.Q
   routing  1.10  1.50 Net fifo_data[11] (63,48) -> (68,47)
   ...
     logic  0.18  5.27 Source chain.gate.pop_pending_TRELLIS_FF_Q_DI_LUT4_Z.F
   routing  0.12  5.39 Net chain.gate.pop_pending_TRELLIS_FF_Q_DI (62,49) -> (62,49)
     setup  0.00  5.39 Source chain.gate.pop_pending_TRELLIS_FF_Q.DI
1.48 ns logic, 3.91 ns routing
```

## Prefetch FIFO full flag registered

At adfafe9 the write clock of `tx_prefetch` met 167 MHz with 1.4% to 9.9% to spare on seeds 1 to 3, least on seed 3 of both variants, and all six runs had the same worst path. The write side of `async_fifo` decoded the synchronized read pointer from Gray code, subtracted it from the write pointer and gated the block RAM write with the top bit of the difference, all in one cycle (tx_prefetch A, seed 3):

```
  clk-to-q  0.40  0.40 Source write_count_CCU2C_S1_B1_TRELLIS_FF_Q_2.Q
   ...
     logic  0.18  4.96 Source write_enable_LUT4_B.F
   routing  0.74  5.70 Net write_enable_LUT4_B_Z (56,47) -> (53,46)
     setup  0.20  5.90 Source prefetch.memory.0.0.ADA0
2.19 ns logic, 3.71 ns routing
```

`write_full` is now a register, still forced high while either side is in reset. Both of its next values are Gray compares of registers, the write pointer and the write pointer plus one (each kept in Gray code) against the synchronized read pointer with its top two bits inverted, so the write only selects one of them and steps the pointers. `write_count` keeps its definition and timing but no longer gates the write. The full flag uses the read pointer of the previous write cycle, so it can stay set for one cycle after a read has made room. It is never clear while the memory holds 512 entries, and the capacity is unchanged (512 entries in the memory and one in each of the two first-word-fall-through stages of the read side). The read side, the Gray pointers that cross and the register names matched in `flow/crossings.csv` are unchanged. The write clock's worst path now ends at the full flag (tx_prefetch A, seed 3):

```
  clk-to-q  0.40  0.40 Source prefetch.write_local_reset_LUT4_Z_C_TRELLIS_FF_Q.Q
   ...
     logic  0.18  3.49 Source write_full_LUT4_Z_C_TRELLIS_FF_Q_DI_LUT4_Z.F
   routing  0.12  3.61 Net write_full_LUT4_Z_C_TRELLIS_FF_Q_DI (56,42) -> (56,42)
     setup  0.00  3.61 Source write_full_LUT4_Z_C_TRELLIS_FF_Q.DI
1.29 ns logic, 2.32 ns routing
```

Both columns were made with `SEED=n OUT=... flow/ooc/dsp/run.sh prefetch a|b`, the "before" runs on an export of adfafe9 and the "after" runs on the same export with only `rtl/lib/async_fifo.sv` replaced. Seeds 1 and 2 of the "before" runs give the figures of the first table above, which therefore still show the old FIFO.

| Run | write_clock before (MHz) | write_clock after (MHz) | clock before (MHz) | clock after (MHz) |
|---|---|---|---|---|
| tx_prefetch A, seed 1 | 183.62 | 287.69 | 189.50 | 194.86 |
| tx_prefetch A, seed 2 | 170.94 | 241.60 | 182.18 | 195.85 |
| tx_prefetch A, seed 3 | 169.41 | 277.01 | 196.23 | 195.12 |
| tx_prefetch B, seed 1 | 179.92 | 276.09 | 193.01 | 195.50 |
| tx_prefetch B, seed 2 | 180.64 | 278.32 | 185.53 | 194.63 |
| tx_prefetch B, seed 3 | 169.95 | 283.45 | 197.08 | 195.69 |

The targets are 167 MHz for `write_clock` and 164 MHz for `clock`. The conv side of the FIFO did not change, and its figures move with placement. The FIFO costs 24 LUT4 (A) and 29 LUT4 (B) more in synthesis and 20 more flip-flops (1,844 and 1,855 LUT4, 2,254 and 2,169 FF).

The DSP unit testbenches (`make -f tb/unit/Makefile.dsp`) passed 4, 4, 7 and 7 cases on the committed vectors, which `make_vectors.py` now makes at the RTL's discard rate of 2 and regenerates byte for byte. `tb/unit/downlink/run.sh` passed 1186 checks with 4 antennas and 674 with 2, including its check that no FIFO is written while full. `dac_transmitter_tb` passed 16 checks on each of seeds 1 to 3 for both variants and saw the DAC crossing at 10 to 11 entries while streaming, as before. `tb/unit/mac/run.sh` passed 1347 checks in `mac_tb` and 27 in `mdio_tb`. The MAC has its own `receive_fifo` and was run only as a regression. There is no testbench of `async_fifo` alone in the repository.

`flow/ooc/io/run.sh` at seed 1, which places the DAC crossing with this FIFO, gave 249.38 MHz on conv_clock out of context and 262.47 MHz on conv pinned, both limited by paths that end at the crossing's write side or at `half_full`. Its pinned `adc_receiver` run stopped in nextpnr (`Unable to route edge clock source 'clocks.dac_pll_clock' to pin 'clocks.dac_edge.ECLKI'`). That netlist contains no FIFO. The full design was not placed and routed again, and hold was not reported.

## TX gate pop decided one cycle ahead

In the full design the conv clock reached 110.05 MHz at best (`runs/full-a-3.md`), limited by `chain[0].prefetch.read_data -> tx.gate discard -> prefetch.fetch -> read_pointer CE`. The gate compared the head of its first-word-fall-through FIFO and drove `prefetch_read` from the result in the same cycle, and `prefetch_read` went on through the FIFO's advance and fetch logic into the block RAM clock enable, the read pointers and the output register. The `tx` run could not show this path because the FIFO was outside it. The `tx_prefetch` run with the gate of 56123e8 shows it on every seed and variant, and misses 164 MHz on three of the four runs (tx_prefetch B, seed 2):

```
  clk-to-q  0.40  0.40 Source prefetch.read_data_TRELLIS_FF_Q_26.Q
   routing  0.94  1.34 Net fifo_data[12] (68,47) -> (69,50)
     logic  0.18  1.52 Source chain.gate.sending_LUT4_A_Z_LUT4_Z_1_D_LUT4_Z_1.F
   ...
     logic  0.18  4.37 Source prefetch.fetch_LUT4_Z_C_LUT4_C_Z_TRELLIS_FF_CE_Q_LUT4_Z.F
   routing  0.99  5.36 Net prefetch.fetch_LUT4_Z_C[3] (67,47) -> (64,43)
     logic  0.18  5.54 Source prefetch.fetch_LUT4_Z.F
   routing  0.69  6.23 Net prefetch.fetch (64,43) -> (64,46)
     setup  0.26  6.49 Source prefetch.memory.0.0.CEB
1.73 ns logic, 4.76 ns routing
```

Every pop is now decided from the head one cycle ahead and made from a register (`doc/dsp.rst`, Transmit gate). The head's slot and marker compares at a boundary are registered and the slot is decided in the next cycle, where the marker is popped. A picked sample is popped in the cycle after its pick, and a discard is decided in an even cycle after the boundary and popped in the odd cycle that follows. `prefetch_read` is one LUT from registers, so the gate's compares end at its own registers and the FIFO's read logic starts from a flip-flop. The pick flags are also registered one cycle ahead, which removes the sample pick into the sample register reset that limited tx_chain A (seed 1, 160.21 MHz). The stop of discarding is registered as well. The transmit latency and the unit vectors are unchanged. `slot_zeroed` pulses one cycle later, in cycle 2 after the boundary, and discarding pops at most one entry every second cycle.

| Run | Fmax before (MHz) | Fmax after (MHz) | Worst path through the gate, before | Worst path through the gate, after |
|---|---|---|---|---|
| tx_prefetch A, seed 1 | 160.69 | 189.50 | remaining -> pick -> discard -> FIFO fetch -> RAM enable, 6.22 ns | window bound -> window compare -> marker_found, 5.28 ns |
| tx_prefetch A, seed 2 | 154.82 | 182.18 | FIFO head -> window compare -> discard -> FIFO fetch -> RAM enable, 6.46 ns | below the NCO table read, 5.49 ns |
| tx_prefetch B, seed 1 | 176.65 | 193.01 | FIFO head -> window compare -> discard -> FIFO fetch -> read pointer enable, 5.66 ns | below the NCO table read, 5.18 ns |
| tx_prefetch B, seed 2 | 154.13 | 185.53 | FIFO head -> slot compare -> accept -> FIFO fetch -> RAM enable, 6.49 ns | FIFO head -> window compare -> drop -> pop_pending, 5.39 ns |
| tx_chain A, seed 1 | 160.21 | 204.29 | phase -> pick -> sample_i reset, 6.24 ns | below the NCO table read, 4.89 ns |
| tx_chain A, seed 2 | 204.75 | 209.34 | below the NCO table read, 4.88 ns | below the NCO table read, 4.78 ns |
| tx_chain B, seed 1 | 194.21 | 201.86 | remaining -> pick -> sample_i reset, 5.15 ns | window bound -> window compare -> marker_found, 4.95 ns |
| tx_chain B, seed 2 | 168.07 | 203.17 | remaining -> pick -> sample_q reset, 5.95 ns | below the NCO table read, 4.92 ns |

nextpnr reports only the worst path of each clock, so where that path lies outside the gate, the gate's own worst path is known only to be shorter. The "before" runs used 56123e8 with the same flow scripts. With the gate's decisions registered, the gate's worst paths are the window compares into its own registers, and none reaches into the FIFO.

The earlier figures of this record (tx_chain A at 191.72 MHz) were made without `--seed`, on nextpnr's built-in seed state. tx_chain A of 56123e8 reaches 203.33 MHz that way and 160.21 MHz at seed 1, so the runs now always name their seed.

The full design has not been placed and routed again with this change, so its conv figure is still the 110.05 MHz of `runs/full-a-3.md`.

The FIFO write clock missed 167 MHz in three of four `tx_prefetch` runs made with an earlier version of this change (158.63, 162.23 and 164.66 MHz), and in one of four with an earlier one still (165.76 MHz). The write side of `async_fifo` is the same in every version. Its worst path runs from the synchronized read pointer through the Gray decode, the subtraction of `write_count` and `write_full` into the block RAM write port:

```
  clk-to-q  0.40  0.40 Source write_count_CCU2C_S1_B1_TRELLIS_FF_Q_3.Q
   ...
   routing  0.87  5.18 Net write_count[9] (60,45) -> (61,47)
     logic  0.18  5.36 Source write_enable_LUT4_B.F
   routing  0.75  6.10 Net write_enable_LUT4_B_Z (61,47) -> (60,46)
     setup  0.20  6.30 Source prefetch.memory.0.0.ADA2
2.08 ns logic, 4.23 ns routing
```

The final runs met it with 170.94 MHz at worst, so this path passes or fails with placement and is left open.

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
- In the `tx` runs the paths from `prefetch_data` and `prefetch_empty` and into `prefetch_read` end at ports and are not timed. The `tx_prefetch` runs time them. Their FIFO write inputs are ports, so the writer's own logic is not timed.
- Two seeds were run per chain and variant. Hold is not reported separately by these runs.
- The static placer did not converge on a one-multiplier test design (over 60,000 iterations before it was stopped). The chain runs complete in about a minute, and `run.sh` stops nextpnr after 30 minutes.
- `summary.py` was checked against three bad run directories (a clock below target, a missing report and a log without the statistics section), and after it learnt to read every clock of a report against four more (a write clock below target, a report without a figure for `clock`, a log without a critical path for `clock` and an `fmax` section that is a list instead of a table). It failed each one and passed the real runs.
