# Flip-flops of the control and timer regions, d7d4e94

On the netlists of 94db082, A's control region needed 326 of its 494 logic tiles (66%) and A's timer region 228 of 342 (67%) for their flip-flops packed by control set (Floorplan chapter, Budget), both above the 60% headroom. The netlists were made again with `make synth VARIANT=A` and `VARIANT=B` and the regions broken down by control set and by instance from the JSON.

## Cause

The control sets pack well, so the regions were full because they held too many flip-flops. In A's control region the `ctl_reset` set held 1,244 flip-flops over 55 CE nets. Two per slice they need 622 slices, and they took 637, because 30 of the CE groups have an odd size (9-bit delays and advances, 15-bit start slot and the like). That costs 4 of its 160 tiles. The whole region needed 326 tiles against 312 at eight flip-flops per tile. The largest CE groups in `ctl_reset` are the status snapshot registers, one `arrived` net each (195, 177 and 145 flip-flops), and the register file's write enables give groups of 9 to 32. The timer's `timer.reset` set held 1,020 flip-flops over 21 CE nets in 519 slices against 510.

| A, 94db082 | Flip-flops | Of the region |
|---|---|---|
| control: clock-domain crossings (source words of both configuration snapshots, both destination registers of the three status snapshots) | 1,471 | 59% |
| control: register file | 701 | 28% |
| control: SPI target, MDIO, clock sequencers and synchronizers | 324 | 13% |
| timer: slot timer | 1,019 | 58% |
| timer: conv sides of the crossings | 724 | 41% |

The register file's read path took 228 of its flip-flops (196 group registers after synthesis removed the constant bits, and the 32-bit read word). They had neither CE nor LSR and filled the region's set without a reset, 36 tiles. The SPI target held its write word twice, in the shift register and in a 32-bit write register. In the timer, registers held values that other registers already held: a copy of the default configuration (118 bits in A), a second copy of the table entry's settings, loaded every cycle from the first (118), and next transmit points between the handover and the boundary (64).

## Fix

- The registered hits select the read word straight into the SPI shift register. The address register and the hit register are the only stages left, and the word is still taken during the dummy byte.
- The SPI write word is the shift register, widened to 32 bits. Two synchronized SCK rising edges are at least two ctl cycles apart, so it still holds the word in the strobe cycle.
- The timer takes the default configuration from the conv copy of the configuration snapshot. No decision made a cycle ahead reads it, so the copy is not needed for the start.
- The timer keeps only the tag of the table entry every cycle (16 bits). The settings are registered from the table port once per slot, in the cycle before the fetch, so the match and the settings still come from the same read.
- The transmit points are latched in the last cycle of each slot from the held advance, rather than at the handover into a next-point register that was copied at the boundary. A change of advance still takes effect from the next boundary.

## Results

```
python3 flow/check_floorplan.py --netlist A=build/A/synth/qru.json --netlist B=build/B/synth/qru.json
control                  2237            75           293    494   59%
timer                    1484            37           193    342   56%
floorplan budget: fits, except the known misses tiles-A-dsp, tiles-A-chain0_rx, ... (synthesized netlists A, B)
```

| Region, variant | Flip-flops before | Tiles before | Flip-flops after | Tiles after |
|---|---|---|---|---|
| control, A | 2,496 | 326 / 494 (66%) | 2,237 | 293 / 494 (59%) |
| timer, A | 1,765 | 228 / 342 (67%) | 1,484 | 193 / 342 (56%) |
| control, B | 2,168 | 284 / 494 (57%) | 1,929 | 254 / 494 (51%) |
| timer, B | 1,399 | 182 / 342 (53%) | 1,204 | 158 / 342 (46%) |

| `flow/check_synth.py` | A before | A after | B before | B after |
|---|---|---|---|---|
| LUT sites | 28,337 | 28,201 | 19,141 | 19,054 |
| flip-flops | 42,753 | 42,213 | 28,437 | 28,003 |
| LUT growth over d56af60 (allowed) | 1,997 (1,705.8) | 1,900 (1,705.8) | 967 (955.1) | 934 (955.1) |

The slot timer lost 281 flip-flops in A and 195 in B, the register file 228 and 208, and the SPI target 31. The control and timer entries of A were taken out of the known misses, and the check exits with 0. A's control region keeps 3 tiles below the headroom (296). B's LUT growth is now within its tenth.

The region crossings check (`python3 flow/check_region_crossings.py A=... B=...`) is clean on both netlists, with 1,464 (A) and 1,113 (B) nets on long hops as before. `make lint` gives no message in rtl/, `make -C tb/top run-all CASE_JOBS=2` passed 22 of 22 cases and `bash tb/fourstate/run.sh A B` 90 of 90 checks.

The timer alone (`flow/ooc/timer/run.sh`, 164 MHz target) still meets its target, a little slower than the timer of 94db082 synthesized, placed and routed with the same commands:

| Timer alone | LUT4 | CCU2C | Flip-flops | conv MHz, seed 1 | conv MHz, seed 2 |
|---|---|---|---|---|---|
| A, 94db082 | 643 | 143 | 1,019 | 173.58 | 181.26 |
| A, d7d4e94 | 593 | 143 | 738 | 169.81 | 175.04 |
| B, 94db082 | 481 | 123 | 757 | 170.36 | 184.64 |
| B, d7d4e94 | 464 | 115 | 562 | 167.56 | 177.43 |

## Rejected

Decoding the hits without a register would have removed the remaining 53 flip-flops without a reset from the control region, but the decode then merged into the read multiplexer and the write enables. B's LUT growth rose to 974, over 955.1, and A's to 2,069, so the change was not kept.

## Not checked

No placement or routing of the whole design was run on these netlists, so the heap legaliser was not seen on them. The read path from the hit register through the AND-OR into the SPI shift register is now one ctl cycle (20 ns) long, with no timing figure yet. The SPI section of the Interface chapter still gives three ctl cycles for the address decode and the read multiplexer, where two are left. The flip-flops of the crossings, 59% of the control region, were not changed.
