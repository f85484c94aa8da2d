# Uplink engine out of context

The uplink engine was placed and routed alone for both variants at full slot size, with the conv clock constrained to 164 MHz and the sys clock to 167 MHz. Both variants meet both clocks on seeds 1 and 2 after eight rounds of changes. Yosys 0.69 and nextpnr-ecp5 0.11.1 were used.

```
flow/ooc/uplink/run.sh A build/ooc/uplink/A            # seed 1
flow/ooc/uplink/run.sh B build/ooc/uplink/B
flow/ooc/uplink/run.sh A build/ooc/uplink/A2 --seed 2
```

The script of these rounds ran `synth_ecp5 -nowidelut` and then `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static`, without regions. The script now places in the floorplan regions (see the last section), and `FLOORPLAN=0` gives the unconstrained run. The clocks are set by `flow/ooc/uplink/clocks.py` through `--pre-pack`, because nextpnr 0.11.1 rejects an LPF file out of context unless every top-level port has a LOCATE (`ERROR: IO '...' is unconstrained in LPF`).

## Result

| Variant | Seed | conv MHz | sys MHz | LUT4 | CCU2C | DPR16X4 | FFs | EBRs | Run time |
|---|---|---|---|---|---|---|---|---|---|
| A | 1 | 211.33 | 178.86 | 3,109 | 225 | 28 | 2,717 | 60 | 96 s |
| A | 2 | 193.69 | 177.37 | 3,109 | 225 | 28 | 2,717 | 60 | 91 s |
| B | 1 | 207.56 | 180.57 | 2,965 | 201 | 28 | 2,405 | 60 | 137 s |
| B | 2 | 194.63 | 174.95 | 2,965 | 201 | 28 | 2,405 | 60 | 135 s |

Run time is wall time for synthesis plus place and route on a shared machine. The four runs were repeated on the final sources and gave the same figures. nextpnr counts 3,869 TRELLIS_COMB cells for A and 3,661 for B. No multiplier is used.

Worst paths of variant A, seed 1:

```
posedge sys_clock -> posedge sys_clock: 5.59 ns, 15 steps, port[0].framer.chosen_position_TRELLIS_FF_Q_1 -> port[0].framer.byte_data_TRELLIS_FF_Q_1
posedge conv_clock -> posedge conv_clock: 4.73 ns, 15 steps, buffer.complete_crossing.acknowledge_sync.chain_... -> buffer.pending_slot_TRELLIS_FF_Q_9
posedge conv_clock -> posedge sys_clock: 1.13 ns, 3 steps, buffer.complete_crossing.held_TRELLIS_FF_Q_14 -> buffer.complete_crossing.destination_data_TRELLIS_FF_Q_13
```

The conv path is the slot-complete record (slot compare, then the all-antennas test into the handshake's pending register). The sys path is the 60-byte header mux of a framer. The B sys path at seed 1 is the header checksum adder (5.54 ns).

## How it got there

The first run used inferred EBRs, whose read reset cleared every unselected bank so that the read mux was an OR tree, and a fabric register behind every bank. It missed both clocks in both variants. The header checksum added a muxed header word straight into a 17-bit adder with end-around carry, and the slot-complete logic compared all antennas' slot numbers in one cycle:

```
posedge sys_clock -> posedge sys_clock: 7.57 ns, 73 steps, scheduler.dispatch_tick_... -> port[0].framer.checksum_TRELLIS_FF_Q_15
posedge conv_clock -> posedge conv_clock: 6.94 ns, 17 steps, buffer.reference_slot_... -> buffer.pending_slot_TRELLIS_FF_Q_2
```

The header word now goes through a register before the adder, and the antennas' slot ends are taken one per cycle. The next limits were the header byte index (a subtraction in front of the 60:1 mux), the guard compare behind a saturating counter, and the SFN division, whose divisor was a variable shift. Each was moved off the path: the header is indexed by position directly, the guard compare uses the registered count, and the divisor is a register shifted once per step.

That left the EBR itself. Without its output register the block's clock-to-output is 4.26 ns, and the fabric register behind each of the 60 banks cannot all sit next to their blocks:

```
clk-to-q  4.26  4.26 Source buffer.write_port[1].bank[17].block.memory.0.0.DOB15
routing   2.26  6.53 Net buffer.bank_data[1725] (82,46) -> (61,45)
```

Synthesis does not infer the output register, so the banks are now instantiated `PDPW16KD` cells with `REGMODE` OUTREG (0.72 ns clock-to-output). The read reset is no longer used, because its effect in OUTREG mode is not documented to us, and the mux became AND-OR with the bank select delayed through the block. This removed 2,160 fabric registers. Two more paths then showed in B: the drop counter's adder behind the dispatch logic (6.58 ns), now fed by a registered increment, and the AND-OR over an antenna's 30 banks, which spread across the row:

```
clk-to-q  0.72  0.72 Source buffer.write_port[1].bank[0].block.ram.DOB13
routing   2.63  3.35 Net buffer.bank_data[1093] (73,70) -> (49,71)
posedge sys_clock -> posedge sys_clock: 6.44 ns, 13 steps, buffer.write_port[1].bank[0].block.ram -> buffer.antenna_data_TRELLIS_FF_Q_48
```

The first mux level now takes groups of 8 banks and the second level the 8 groups. Last, the framer's output byte is chosen in two register steps, so the header mux starts from a register instead of the byte position logic.

| Round | Change | A conv | A sys | B conv | B sys |
|---|---|---|---|---|---|
| 1 | inferred EBRs, OR tree, fabric bank registers | 144.13 | 132.15 | 149.19 | 131.10 |
| 2 | checksum word registered, slot ends taken one per cycle | 166.78 | 153.99 | 191.24 | 144.80 |
| 3 | header indexed directly, word FIFO head registered, guard compare registered | 193.57 | 160.13 | 171.53 | 153.21 |
| 4 | divisor shifted instead of a variable shift (A only) | 208.03 | 165.34 | | |
| 5 | `PDPW16KD` with output register, AND-OR per antenna | 202.06 | 185.63 | 199.84 | 152.00 |
| 6 | drop increment registered | 185.77 | 174.61 | 199.80 | 155.40 |
| 7 | AND-OR over groups of 8 banks | 172.00 | 171.76 | 186.36 | 172.15 |
| 8 | output byte chosen in two register steps | 211.33 | 178.86 | 207.56 | 180.57 |

Rounds 1 to 7 are seed 1 and were run with the script of their time. Placement alone moves the figures by up to 15% (A conv in rounds 5 to 7, whose conv logic did not change).

## Function

`tb/unit/uplink/run.sh` passes all 34 cases (14 short cases and 2 full-size cases in each variant, and the Icarus four-state run in each variant). It was run after round 8. To see that the checks can fail, one bug at a time was planted in a copy of the RTL and the 14 short variant A cases were run against it:

| Planted bug | Cases that failed |
|---|---|
| both framers on the even crossbar slot | all (with the collision assertion removed, all again, as missing bytes at the MAC) |
| checksum without the sequence word | all |
| payload bytes in the wrong order | all |
| fragments start before the tick is queued on both ports | stall1 |
| parity errors not counted | parity |
| no drop at the guard | guard, late |
| guard 200 cycles late | guard, late |
| drop on port 1 not counted | link, guard, late, incomplete |
| drop at a slot event not counted | incomplete |
| every slot written to half 0 | all |
| 8 credits more than the MAC-end FIFO holds | all |
| MAC-end FIFO half as deep | all |
| bank select one cycle early | all |
| divisor 20 x 256 | all |
| down port not excluded at the slot event | link |
| slot ends one word early | all |
| tick flags 5 to 7 passed through | all |
| last bank of each group of 8 left out of the mux | none short (4 banks), the full-size A case |
| groups of 7 banks instead of 8 | none, the change is equivalent |

## Not checked

- Hold time. nextpnr-ecp5 0.11.1 reports setup only in this flow.
- Placement. The runs of this section are unconstrained, so the buffer is not in its EBR rows and the stream stages are not spread over the rows up to the MACs. The stream pipe's stages were timed only as the short paths they are when placed freely.
- The `PDPW16KD` simulation model (`tb/unit/uplink/PDPW16KD.sv`) follows the usual output register timing of the block, one cycle after the address register. It was not compared with the hardware or with a vendor model.
- The crossing paths (1.13 ns conv to sys, 0.94 ns sys to conv) are reported but not constrained. They are the handshake's held data and toggles.
- `STREAM_STAGES` values 0 and 8 were simulated (the 14 short variant A cases, the full-size basic case of variant A and the sys reset case of variant B) but not placed.

## At 0ebe83f, read chain gated in the fabric

After the slot buffer's read chain, its reset chains and the fabric gating of the bank words (76bdc76, 9d68cd0), `flow/ooc/uplink/run.sh` was run on commit 0ebe83f, beside a release run:

| Run | conv MHz | sys MHz |
|---|---|---|
| A, seed 1 | 181.03 | 173.10 |
| B, seed 1 | 152.07 | 194.17 |
| B, seed 2 | 194.02 | 180.77 |
| B, seed 3 | 134.63 | 182.82 |

sys clears 167 MHz on every run and conv clears 164 MHz on A and on B seed 2, but not on B seeds 1 and 3. On B seed 1 the limiting conv path is a write stage's address compare into its bank's write enable, placed at row 73 beside the stage, and from there to the block RAM at row 22 (4.41 ns of wire, 6.58 ns in all): without the floorplan the static placer puts some banks far from their write stages. In the floorplanned full-size runs each antenna's banks and stages share one EBR row, and conv reached 140.35 to 152.39 MHz on B (`runs/release-9722e21.md`). At 76bdc76, before the fabric gating, B gave 172.00 and 173.85 MHz on seeds 1 and 2.

## In the floorplan regions, at a147b36

At 94db082 the unconstrained script still missed conv on B, and the figures moved with the seed (130.94, 182.05 and 197.59 MHz on seeds 1 to 3). On seed 1 the path was the same as at 0ebe83f, a write stage's address compare into its bank's write enable with 6.68 ns of wire:

```
routing  3.87  5.05 Net buffer.group[1].bank[0].block.write_enable_LUT4_Z_D[2] (121,9) -> (76,45)
routing  2.20  7.43 Net buffer.group[1].bank[0].enable (76,45) -> (35,46)
```

The script now places the engine as the full design does. The netlist is synthesized under a wrapper (`uplink_ooc`) that names the engine's instance `uplink`, so every cell has its name in `qru_top`. Before placement the full design's floorplan script runs unchanged on it, with the antenna count given by the run, because the chain cells that it counts the antennas by are absent, and with only the `uplink.` rule checked for stale matches (`flow/ooc/uplink/floorplan.py`). `flow/slot_band.py` then fixes the banks on EBR rows 46 and 22 and the write stages on rows 47 and 48 and 21 and 20, as in every full run. The engine gets the top region (8,2)-(124,23) and the slots region (2,44)-(120,48), the same rectangles as in the full design, and no other. The heap placer is used, as in `flow/pnr.sh`, then `flow/region_repair.py` before routing, and the placement check after it. `FLOORPLAN=0` gives the old unconstrained run.

```
flow/ooc/uplink/run.sh B build/ooc/final/B1 --seed 1     # seeds 1 to 3 of A and B, two runs side by side
```

```
floorplan: cells constrained per region {'slots': 2981, 'top': 7401}
slot_band: 30 banks on EBR sites of row 46, 1535 write stage flip-flops in 8 control sets on columns 5 to 120 of rows 47 and 48, 1 left to the placer
slot_band: 30 banks on EBR sites of row 22, 1535 write stage flip-flops in 8 control sets on columns 8 to 121 of rows 21 and 20, 1 left to the placer
region repair: 0 cells outside their region
```

In the regions conv cleared 164 MHz on every seed of both variants at 94db082, because each bank now sits beside its write stages. sys then missed on A seeds 1 and 3 (153.21 and 162.87 MHz). Both paths ran through a framer's word FIFO, from the head-valid and credit registers through `emit` and `pop` to `fetch` and the FIFO count, with 5 ns of routing:

```
routing  2.13  5.50 Net uplink.port[1].framer.in_header_LUT4_C_1_Z[2] (86,11) -> (36,11)
```

The read chain is the cause. A framer's requests enter the first group of each row at the left end of the die, and its words come back from the last group at the right end, so the request logic of the framer is placed about 30 to 50 columns left of its FIFO. `pop` reached both, because it also released a place in the read reservation count. A place and route of the full design B at 94db082 (`make synth VARIANT=B`, `make pnr VARIANT=B SEED=1`) placed the framer the same way (request registers of port 1 at median column 48, FIFO at 96) and gave the same worst sys path, 7.69 ns at 125 MHz (130.11 MHz):

```
routing  2.01  2.41 Net uplink.port[0].framer.in_header_LUT4_A_Z[0] (87,6) -> (53,11)
routing  2.12  5.21 Net uplink.port[0].framer.in_header_LUT4_A_Z[3] (53,11) -> (87,6)
routing  1.49  6.88 Net uplink.port[0].framer.fetch (87,6) -> (60,7)
```

The out-of-context placement thus matched the full design here, and the fix went into the framer. A pop now frees its reservation one cycle later, so only registers run between the two sides. The next limit, on A seed 3 (161.06 MHz), was the 60-byte header mux behind one register (seven logic levels). The byte is now chosen in two register steps, a 32-bit word (a header word by position, or the FIFO head) and then the byte in it, with the same latency. That cost LUTs, so the header checksum now takes the constant words of a frame kind (type, version, fragment count, payload length) as one precomputed word. The frames are unchanged.

| Variant | Seed | no regions, 94db082 conv | sys | regions, 94db082 conv | sys | regions, a147b36 conv | sys |
|---|---|---|---|---|---|---|---|
| A | 1 | 194.51 | 181.13 | 205.09 | 153.21 | 196.81 | 184.95 |
| A | 2 | 194.29 | 187.30 | 197.36 | 174.52 | 195.81 | 177.30 |
| A | 3 | 194.02 | 173.79 | 221.19 | 162.87 | 185.60 | 172.92 |
| B | 1 | 130.94 | 173.61 | 231.05 | 180.93 | 205.68 | 167.64 |
| B | 2 | 182.05 | 177.34 | 185.39 | 169.78 | 225.58 | 176.49 |
| B | 3 | 197.59 | 184.03 | 206.87 | 176.90 | 192.53 | 178.83 |

The targets are 164 MHz (conv) and 167 MHz (sys). All figures are MHz. The first two columns come from the script of 94db082 on that commit, the others from the script of this section. Two rounds between them were run in the regions on all six seeds, and neither was kept:

| Round | A sys, seeds 1 to 3 | B sys, seeds 1 to 3 | Note |
|---|---|---|---|
| reservation released a cycle late | 174.09, 169.66, 161.06 | 177.97, 177.34, 177.30 | A seed 3 on the header mux, A seed 1 conv 164.45 |
| and header word chosen apart from the payload byte (5d8bada) | 173.58, 172.65, 172.15 | 174.00, 176.55, 170.39 | 26 LUT4 more in B |

At a147b36 the engine takes 3,514 LUT4, 249 CCU2C, 6,512 flip-flops, 32 `TRELLIS_DPR16X4` and 60 `PDPW16KD` in A, and 3,278 LUT4, 225 CCU2C and 6,228 flip-flops in B (3,507 and 3,282 LUT4 at 94db082). Each run took 42 to 57 s, synthesis included. Every run passed the placement check with no cell outside its region.

The worst sys path of a147b36 is either the checksum adder (5.41 to 5.67 ns) or the word FIFO loop on the FIFO side, which still leaves B seed 1 only 0.03 ns:

```
posedge sys_clock -> posedge sys_clock: 5.97 ns, uplink.port[1].framer.emit_..._TRELLIS_FF_Q -> uplink.port[1].framer.arrive_..._TRELLIS_FF_Q
routing  1.45  5.11 Net uplink.port[1].framer.fetch (80,15) -> (64,11)
```

The worst conv path on every seed is the slot-complete record (`candidate_slot` to `pending_slot`, 4.43 to 5.39 ns).

The full design B was synthesized and placed and routed on seed 1 at a147b36 (`make synth VARIANT=B`, `flow/pnr.sh build/B/synth/qru.json build/B/seed1-final 1`). sys rose from 130.11 to 135.08 MHz and conv gave 159.59 MHz (162.92 at 94db082). Every clock met, and the placement check passed. The worst sys path is still a framer's word FIFO loop (7.40 ns), now on the FIFO side alone. Its `emit` logic sits beside the credit counter, which the returning credits of the MAC stream pull to the left, while the FIFO head sits at column 81:

```
routing  1.55  1.95 Net uplink.port[1].framer.pop_LUT4_D_Z_TRELLIS_FF_CE_Q[0] (81,9) -> (57,17)
routing  1.67  4.44 Net uplink.port[1].framer.pop_LUT4_Z_D[3] (57,17) -> (81,9)
routing  1.92  6.54 Net uplink.port[1].framer.fetch (81,9) -> (56,18)
```

Out of context no MAC pulls on the credit counter, so this part of the loop is shorter there (5.97 ns on B seed 1).

`bash tb/unit/uplink/run.sh` passed 38 of 38 and `make -C tb/top run-all CASE_JOBS=2` passed 22 of 22, each at a147b36 and at 5d8bada. Two bugs were planted in copies of the RTL of a147b36. With one constant word left out of the IQ frame's checksum, the first two short cases of A failed on the checksum, and the run was stopped there. With the header byte taken by the payload lane, the short basic case of A failed on the MAC addresses (21 failures).

The synthesis check of the full design counts the framers among the units of the gain change. Their LUTs grew by 4 in B (971 against the listed 967) and by 7 in A (2,004 against the listed 1,997), so both known misses now list the new figures. Of the LUT counts of the engine alone, B lost 4 and A gained 7.

### Not checked

- The top region holds the MACs, the uplink configuration copy and the power status as well (in the full B placement at 94db082, 2,137 of its 9,327 logic cells and flip-flops carry names outside the engine, 1,526 of them the MACs'). Out of context the engine has the same rectangles but not these cells, so its top band is less crowded than in the full design.
- The MACs' pins do not pull on the framers and the stream stages out of context, and the engine's inputs and outputs are unplaced ports.
- `flow/report_paths.py` cannot read these runs. Out of context the clock nets have no driver, so it finds no clocked register and stops (`no register input has a setup check`). The paths above are nextpnr's own critical paths.
- Hold time, and the crossing paths of the slot-complete handshake, as before.
- The full design A at a147b36 was synthesized but not placed, and B was placed on seed 1 only.
- The synthesis growth of A at 94db082 was not measured here. The listed 1,997 was taken as its figure, and 2,004 was measured at a147b36.
