# Middle stages on three long hops (ea2c062)

Three routed connections crossed a large part of the die with under 20% slack: the converter strobe from the converter strip to the TX copy of chain 3, an RX NCO table output across the slot band, and the single `downlink_sys_reset` copy that reset the whole bottom band. Commit ea2c062 gives each a middle stage or local copies.

- The TX strobe copy of each chain is now a register of the RX copy, not an inverted register of the strobe, so the RX copy in the RX stripe is the middle stage and the TX copy stays equal to the strobe cycle for cycle (Clocks and resets chapter).
- The NCO output passes a second register after the table register. The cosine is read in the cycle of the sample valid from a register that holds the accumulator plus the frequency word, so the value keeps its latency of 4 and 5 cycles (DSP chapter, NCO). The sine read takes the complement of the cosine address, and a load clears the lower half of the accumulator through the flip-flops' reset, so the NCO takes 45 LUTs against 60 out of context, with 59 more flip-flops.
- `downlink_sys_reset_copy` now drives only one-flip-flop copies: the region links, the engine and the prefetch registers one cycle after it, and the frame receivers one cycle after the engine (Clocks and resets chapter, Downlink reset copies).

## Runs

```
make synth VARIANT=A; make synth VARIANT=B
make pnr VARIANT=B SEED=1; make pnr VARIANT=B SEED=2; make pnr VARIANT=B SEED=3; make pnr VARIANT=A SEED=1
python3 flow/long_hops.py build/B/seed1 --slack 0.2      # and seeds 2, 3 and A seed 1
```

The baseline is B seed 1 of 94db082 (the netlist of release 1.2), placed and routed again here. It gave the figures of the release record, so the runs are repeatable on this machine.

| Run | sys (MHz) | conv (MHz) | Heap placement | Long hops under 20% slack |
|---|---|---|---|---|
| B seed 1, 94db082 | 130.11 | 162.92 | 135 s | 0 |
| B seed 1, ea2c062 | 122.37, missed | 154.58 | 122 s | 0 |
| B seed 2, ea2c062 | 160.00 | 144.68 | 110 s | 0 |
| B seed 3, ea2c062 | 156.79 | 161.34 | 201 s | 0 |
| A seed 1, ea2c062 | 152.93 | 149.52 | 416 s | 0 |

A seed 1 of release 1.2 reached 151.17 MHz on sys and 146.67 MHz on conv. Every other clock was met in every run. Hold, the listed crossings and the placement check passed on all four routed runs of ea2c062. B seed 1 was checked by hand, because nextpnr's error stops `flow/pnr.sh` before the checks and before packing, so it has no bitstream.

B seed 1 misses sys in the uplink framer of port 0, whose cells the placer spread along the top band:

```
routing  2.13  2.53 Net uplink.port[0].framer.in_header_LUT4_A_Z[0] (80,7) -> (36,9)
routing  2.10  5.03 Net uplink.port[0].framer.in_header_LUT4_A_Z[3] (36,9) -> (80,7)
routing  2.16  7.36 Net uplink.port[0].framer.fetch (80,7) -> (45,11)
setup    0.00  8.17 Source uplink.port[0].framer.arrive_LUT4_C_Z_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_2.DI
```

No changed cell is on the path. The framer's placement moved with the rest of the netlist, and seeds 2 and 3 meet sys with 28% and 25% margin. The committed seed fails nonetheless.

## The three connections

`flow/long_hops.py` lists no connection longer than half the die with under 20% slack in any run above, nor in the baseline. The three connections were read from the placements of A seed 1 (B has no chain 3):

| Connection | A seed 1, ea2c062 |
|---|---|
| strobe to chain 3 TX | converter strip (7,43) to RX copy (50,60), share 0.52, then to TX copy (102,61), share 0.42 |
| downlink sys reset | copy at (26,84); its loads are the link copies (24,88), the prefetch copy (52,88) and the engine copy (59,89), which sets the receiver copies (30,84) |
| RX NCO table output | table in EBR row 70, first register 38 rows up beside the mixer: 1.62 ns slack (chain 0), share 0.40 |

The NCO hop is not gone in A. The placer put both output registers above the slot band next to the multiplier, so the second register shortens nothing, and the table's 4.1 ns clock-to-out still meets a long wire. It is not listed, because its share is below one half. In B the NCO sits below the band and its worst table connection has 2.76 ns of slack. Keeping the first register beside the table needs a placement constraint (for example the fixed sites that `flow/slot_band.py` gives the slot buffer), which was not made.

The DAC strobe copy in the right strip is still one hop from the converter strip, share 0.92, with 3.08 ns (A) and 3.09 ns (B) of slack.

## Checks and what was not run

Synthesis growth is 1,879 LUTs in A (listed miss at 1,997) and 910 in B, within its allowance of 955.1, so B's synthesis check passes. The floorplan budget by control set gives A's RX stripes 67 to 73% and TX stripes 63 to 71%, one point above release 1.2, from the NCO's flip-flops. The region crossing check is clean on both netlists with its planted crossings caught. Lint, the DSP unit benches (32 cases), the downlink unit bench (A, 1,444 checks), the CI top-level cases (36 in A, 22 in B) and the four-state run (90 checks) passed.

Not run: B seed 4, A seeds 2 to 4, A seed 1 of 94db082, the downlink unit bench with two antennas, full-length simulations, the gate-level smoke test, coverage and the planted faults.
