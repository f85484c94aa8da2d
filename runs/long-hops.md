# Long hops in the routed runs of d56af60

`flow/long_hops.py` lists every routed connection, from a net's driver to one of its sinks, that is longer than half the die and lies on a register-to-register path with less than a tenth of its period in slack. It was run on the seven routed seeds of release 1.0 (`runs/release-d56af60.md`), whose outputs are kept in the release clone:

```
python3 flow/long_hops.py B/seed1 B/seed2 B/seed3 B/seed4 A-long/seed2 A-long/seed3 A-long/seed4 \
  --label "B seed 1" ... --csv long-hops.csv --markdown long-hops.md
```

The length of a connection is the distance between the driver's and the sink's bel as a share of the die, columns over 126 plus rows over 95, and a connection counts when the share is above one half. Half the width (63 columns) and half the height (47.5 rows) both reach the limit alone, and a diagonal hop reaches it with any mix that adds to one half. The slack of a connection is the least slack of the same-clock paths through it, with the arrival and required times of `flow/report_paths.py` from the routed SDF at the slow corner. A B seed takes about 35 s.

| Run | Connections | Nets |
|---|---|---|
| B seed 1 | 1 | 1 |
| B seed 2 | 0 | 0 |
| B seed 3 | 0 | 0 |
| B seed 4 | 8 | 7 |
| A seed 2 | 0 | 0 |
| A seed 3 | 0 | 0 |
| A seed 4 | 0 | 0 |

Every connection found lies in the bottom band, inside one unit: the ring, the first write queue of the SRAM controller and the second frame receiver. None is a register-to-register hop between units, and none lies in the DSP chains, the control and timer regions, the uplink or `qru_top`. Each one is a unit spread between the left strip of the bottom region and the middle of the band, so the fix is to hold the unit together (Floorplan chapter, sub-regions of the bottom band) rather than a middle register.

| Run | Net | Slack | Wire | Share | From | To |
|---|---|---|---|---|---|---|
| B seed 1 | `downlink.ring.slot_event_LUT4_D_Z[0]` | -0.06 ns | 2.99 ns | 0.51 | ring (73,89) | ring commit step (15,84) |
| B seed 4 | `memory.write_ports[0].queue.address[5][13]` | -0.56 ns | 3.21 ns | 0.55 | queue address register (5,61) | queue lookup compare (40,87) |
| B seed 4 | `memory.write_ports[0].queue.tail_..._C[1]` | -0.56 ns | 2.76 ns | 0.52 | queue lookup compare (27,86) | queue match register (7,52) |
| B seed 4 | `memory.write_ports[0].queue.below_tail_..._C[3]` | 0.02 ns | 2.92 ns | 0.52 | queue lookup (30,84) | queue match register (7,52) |
| B seed 4 | `memory.write_ports[0].queue.address[5][7]` | 0.34 ns | 2.94 ns | 0.59 | queue address register (5,57) | queue lookup compare (40,87) |
| B seed 4 | `downlink.ring.held_busy_..._Z[2]` | 0.35 ns | 2.87 ns | 0.51 | ring claim check (44,85) | ring grant, revoke (5,66), 2 sinks |
| B seed 4 | `downlink.port[1].receiver.end_seen_TRELLIS_FF_DI_Q[1]` | 0.52 ns | 3.91 ns | 0.74 | receiver register (2,74) | receiver drop output beside the drop count (81,85) |
| B seed 4 | `memory.write_ports[0].queue.tail_..._C[2]` | 0.64 ns | 3.06 ns | 0.54 | queue lookup (33,84) | queue match register (7,52) |

The two connections at -0.56 ns are the limiting path of B seed 4, and the one at -0.06 ns is that of B seed 1. The receiver's drop output was placed beside the frame-drop count, 79 columns from the receiver, because the count took it without a register. It is now registered in the engine before the count.

## Release seeds of bb8a5d2, with the middle stages of ea2c062

The same script, with a fifth of the period as the slack limit, on the routed seeds of the release run of bb8a5d2 (`runs/release-bb8a5d2.md`), in the release clone's `build/`:

```
python3 flow/long_hops.py B/seed1 B/seed2 B/seed3 B/seed4 A/seed2 A/seed4 --label "B seed 1" ... --slack 0.2
python3 flow/long_hops.py A/seed1 --label "A seed 1" --slack 0.2
```

| Run | Clock | Net | Sinks | Slack | Wire | Share | From (region) | To (region) |
|---|---|---|---|---|---|---|---|---|
| A seed 1 | conv | `chain[2].rx.oscillator.table_data[9]` | 1 | 1.28 ns | 2.76 ns | 0.50 | chain[2].rx (chain2_rx, 40,70) | chain[2].rx (chain2_rx, 38,24) |
| A seed 1 | conv | `chain[0].fifo_data[4]` | 1 | 1.62 ns | 2.80 ns | 0.53 | chain[0].prefetch (chain0_tx, 60,72) | chain[0].tx (chain0_tx, 75,33) |
| A seed 4 | conv | `chain[0].rx.oscillator.table_data[6]` | 1 | 1.25 ns | 2.79 ns | 0.50 | chain[0].rx (chain0_rx, 15,70) | chain[0].rx (chain0_rx, 13,24) |
| A seed 4 | conv | `strobe` | 1 | 1.34 ns | 6.40 ns | 1.30 | adc (left, 10,7) | qru_top (right, 123,45) |
| B seed 4 | conv | `strobe` | 1 | 1.49 ns | 6.25 ns | 1.29 | adc (left, 12,19) | qru_top (right, 121,59) |

B seeds 1 to 3 and A seed 2 have none. A seed 3 was not routed when this list was made. No connection longer than half the die lies on a path with under a tenth of its period in slack.

The strobe to chain 3's TX copy and the downlink reset copies of ea2c062 no longer appear. Two hops remain or are new:

- The NCO table output of an RX chain still crosses the slot band on A seeds 1 and 4. The table is in EBR row 70, below the band, and the placer puts both output registers of ea2c062 above it, beside the mixer at row 24, so the middle stage shortens nothing. Keeping the NCO's registers below the band would need a rule or fixed sites for them.
- The converter strobe to the DAC strobe copy in the right strip crosses the whole die (a share of 1.3) with 1.34 and 1.49 ns of slack. The strobe register now sits in the five columns that the ADC strip took from the top band (4ca7c47), beside the trackers that read it, farther from the DAC strip than before (a share of 0.92 and about 3.1 ns at ea2c062). It has no middle stage.

The prefetch output of chain 0 on A seed 1 runs from the prefetch FIFO at EBR row 70 to the TX chain above the band, inside its own stripe.

## A seeds 1 and 4 and B seed 4 of 09394de

Commit 09394de fixes the three hops above and the pick endpoint of A seed 4 (0.78 ns at bb8a5d2):

- The two EBRs of each RX chain's sine table are fixed on a pair of row 70 sites in the middle of the stripe, and the 15 flip-flops of the table's first output register in whole logic tiles of row 69 beside them (`flow/slot_band.py`). The band is now crossed between the first and second output registers, or not at all where the placer keeps the mixer below the band.
- The DAC strobe copy takes the timer's strobe register as its first stage and resets to 0, as the TX copies do, so it still equals the strobe in every cycle. The top-level bench stops on the error that `qru_top` reports when the two differ. With the copy planted back as one register of the strobe, the `normal` case of B failed at 5.24 us with `dac strobe copy out of step with the converter strobe`.
- The interpolator MAC picks its next taps through a registered index instead of a compare and priority chain on its position register. The pick of chain 2's first TX stage went from six LUT levels to four.

The runs were made in the working tree of 09394de, synthesized with `make synth VARIANT=A` and `B` and placed and routed side by side with `make pnr VARIANT=A SEED=1`, `SEED=4` and `make pnr VARIANT=B SEED=4` (44, 36 and 8 minutes, router1 alone on each). The lists come from `flow/long_hops.py` of d652917:

```
python3 flow/long_hops.py build/A/seed1 --label "A seed 1" --slack 0.2
python3 flow/long_hops.py build/A/seed1 --label "A seed 1" --slack 0.2 --through 'timer_strobe_copy.held*' \
  --through 'dac_strobe_copy.held*' --through 'chain?2?.tx.g_stage?0?.interpolator.mac.g_lane?*?.g_pick.picked_*' \
  --through 'chain???.rx.oscillator.magnitude*' --through 'chain???.rx.oscillator.value*' --csv through-A1.csv
```

and likewise for A seed 4 and B seed 4. The figures before are from the same script on the release clone of bb8a5d2, with the old strobe register names (`timer_strobe_LUT4_Z_D*`, `dac_strobe_LUT4_Z_D*`).

```
A seed 1: 0 connections over half the die with less than 20% slack, on 0 nets
A seed 4: 6 connections over half the die with less than 20% slack, on 6 nets
B seed 4: 0 connections over half the die with less than 20% slack, on 0 nets
```

| Hop | Run | bb8a5d2 | 09394de |
|---|---|---|---|
| RX sine table to its first register, worst of the chains | A seed 1 | 1.27 ns, 2.77 ns wire | 3.23 ns, 0.81 ns wire |
| | A seed 4 | 1.19 ns, 2.85 ns wire | 3.24 ns, 0.79 ns wire |
| | B seed 4 | 2.09 ns, 1.94 ns wire | 3.24 ns, 0.79 ns wire |
| Converter strobe to the DAC copy | A seed 1 | 2.25 ns, share 1.13 | 4.81 and 5.14 ns, shares 0.49 and 0.48 |
| | A seed 4 | 1.34 ns, share 1.30 | 4.57 and 4.43 ns, shares 0.54 and 0.62 |
| | B seed 4 | 1.49 ns, share 1.29 | 5.04 and 4.79 ns, shares 0.49 and 0.49 |
| Chain 2 TX first stage, pick endpoint | A seed 1 | 1.13 ns | 2.73 ns |
| | A seed 4 | 0.78 ns | 3.10 ns |
| Worst conv path | A seed 1 | 0.96 ns | 1.29 ns |
| | A seed 4 | 0.78 ns | 0.98 ns |
| | B seed 4 | 1.05 ns | 2.29 ns |

After the change the strobe takes two hops of about half the die each, with more than half the period in slack. Every run met every clock, and `flow/report_pnr.py`, `flow/report_paths.py`, `flow/check_hold.py`, `flow/check_crossings.py` and `flow/check_placement.py` passed on all three.

The six connections left on A seed 4 are all one hop of chain 0's prefetch FIFO, from its EBR at (64,70) to its read register at (75,30), 1.11 to 1.33 ns:

```
| A seed 4 | conv_clock | `chain[0].prefetch.memory_data[28]` | 1 | 1.11 ns | 2.76 ns | 0.51 | chain[0].prefetch (chain0_tx, 64,70) | chain[0].prefetch (chain0_tx, 75,30) |
```

Its cause is the same as that of the prefetch output on A seed 1 at bb8a5d2. The FIFO's block RAM lies in row 70 below the band, and the placer puts its read register and fetch logic beside the TX gate above it. The same crossing, a little under half the die, sets the worst conv path of A seeds 1 and 4 (chain 1's `memory_data[20]` from (82,70) to (86,32) at 1.29 ns on seed 1, and chain 1's fetch logic from (78,54) to (86,28) at 0.98 ns on seed 4). It is not fixed here. A region for the FIFO and gate stopped A's heap placer at 9722e21 (Floorplan chapter), and fixed sites for the read register alone would leave the fetch logic across the band.

A seed 1's sys clock went from 1.62 to 0.95 ns of slack, on the slot count totals in the bottom band (`conv_counts[0]` from (108,83) to (62,83)), which this change does not touch. Seeds 2 and 3 of either variant and B seed 1 were not run, and neither was the release run.

## Release run of 3dd0fe9

`flow/long_hops.py` on the eight routed seeds of the release run of 3dd0fe9 (`runs/release-3dd0fe9.md`), in the release clone's `build/`:

```
python3 flow/long_hops.py A/seed1 A/seed2 A/seed3 A/seed4 B/seed1 B/seed2 B/seed3 B/seed4 \
  --label "A seed 1" --label "A seed 2" ... --slack 0.2 --markdown long-hops.md
```

One connection over half the die has less than 20% of its period in slack, on A seed 4:

| Run | Clock | Net | Sinks | Slack | Wire | Share | From (region) | To (region) |
|---|---|---|---|---|---|---|---|---|
| A seed 4 | conv_clock | `chain[1].rx_strobe_local` | 1 | 1.37 ns | 3.11 ns | 0.60 | chain[1] (chain1_rx, 20,27) | chain[1].rx (chain1_rx, 27,79) |

It is chain 1's local copy of the RX strobe, placed in the upper part of its stripe, above the slot band, while the load lies near the bottom of the stripe. Its slack is 17% of the 8.134 ns period, not under 10%. The copy register has no fixed site, and a stripe spans both sides of the band, so the placer may put it on either side. The prefetch FIFO hop of A seed 4 at 09394de, the NCO table outputs and the strobe to the DAC copy do not appear on any seed of this run. None of the other seven seeds has such a connection.

## Fixed sites for the RX strobe copies and the prefetch read registers

The strobe copy hop of release 1.4 had the same cause as the sine table hop that 09394de fixed. The RX strobe copy (`chain[a].rx_strobe_held` and its inverter) feeds two groups of loads: the sample register beside the converter strip, above the slot band, and the oscillator beside the sine table, below it. Left to the placer, the copy sat above the band on A seed 4, and its inverter reached the oscillator's load logic 52 rows down. The prefetch FIFO of each TX chain had the same exposure. Its block RAM lies in EBR row 70, and at 09394de the placer put its read register beside the TX gate above the band.

`flow/slot_band.py` now fixes both. The copy's flip-flop is placed in the next free tile of row 69 beside the sine table's first output register, so the band is crossed by the strobe on its way in, which is a register-to-register hop, and by the clock enable of the sample register. The inverter is left to the placer (Floorplan chapter, Regions). Each TX chain's prefetch block RAM is placed on the row 70 site nearest the middle of the stripe's columns above the band, or of the whole stripe where nothing of it lies above the band, and its 36 read flip-flops go in whole tiles of row 69 beside it. Chain 1's sites in A, as the pre-place script printed them on both seeds:

```
slot_band: chain 1 prefetch FIFO on EBR columns 80 of row 70, its 36 output flip-flops on columns 80 to 84 of row 69
slot_band: chain 1 RX strobe copy at column 26 of row 69
```

A was synthesized and placed and routed on seeds 4 and 1 from the flow of 0d71cf9 (its `flow/slot_band.py` differs only in a comment) (`make synth VARIANT=A`, `make pnr VARIANT=A SEED=4` and `SEED=1` side by side, with router1 alone on each). Heap placement took 238 and 313 s and routing 245 and 177 s. Both seeds met every clock, and `flow/report_paths.py`, `flow/check_hold.py`, `flow/check_crossings.py` (54 passed) and `flow/check_placement.py` passed on both. The lists come from `flow/long_hops.py` with the copies and the FIFO cells followed by name, on the new runs and on the routed seeds of release 1.4 in its release clone:

```
python3 flow/long_hops.py build/A/seed4 --label "A seed 4" --slack 0.2 --through 'chain???.rx_strobe_*' \
  --through 'chain???.prefetch.read_data_*' --through 'chain???.prefetch.memory.*' --csv hops-after-A4.csv
python3 flow/report_paths.py build/A/seed4 --label "A seed 4"
```

```
A seed 4: 0 connections over half the die with less than 20% slack, on 0 nets, and 1364 other connections through the named cells or on the loop
A seed 1: 0 connections over half the die with less than 20% slack, on 0 nets, and 1364 other connections through the named cells or on the loop
```

Each figure is the least slack of the connections of one hop, taken over the four chains, with the wire delay of that connection.

| Hop | Run | Release 1.4 (3dd0fe9) | 0d71cf9 |
|---|---|---|---|
| RX strobe copy's inverter to its loads | A seed 4 | 1.37 ns, 3.11 ns wire, share 0.60 | 3.15 ns, 1.74 ns wire, share 0.22 |
| | A seed 1 | 1.96 ns, 1.70 ns wire | 2.42 ns, 2.03 ns wire |
| Converter strobe to the RX copy | A seed 4 | 4.67 ns, share 0.60 | 4.20 ns, share 0.69 |
| | A seed 1 | 4.07 ns, share 0.74 | 3.43 ns, share 0.84 |
| Prefetch block RAM to its read register | A seed 4 | 1.93 ns, 1.94 ns wire | 2.85 ns, 1.02 ns wire |
| | A seed 1 | 1.87 ns, 2.17 ns wire | 2.73 ns, 1.14 ns wire |
| Prefetch read register to the TX chain | A seed 4 | 1.55 ns | 2.43 ns |
| | A seed 1 | 1.95 ns | 2.16 ns |
| Prefetch block RAM inputs (fetch logic) | A seed 4 | 1.92 ns | 3.32 ns |
| | A seed 1 | 2.11 ns | 2.96 ns |
| Connections over half the die under 20% slack | A seed 4 | 1 | 0 |
| | A seed 1 | 0 | 0 |
| Endpoints under 10% of the period | A seed 4 | 5 | 0 |
| | A seed 1 | 0 | 2 |
| Worst conv path | A seed 4 | 0.497 ns (130.94 MHz) | 1.849 ns (159.11 MHz) |
| | A seed 1 | 1.063 ns (141.42 MHz) | 0.503 ns (131.04 MHz) |
| Worst sys path | A seed 4 | 1.647 ns | 1.260 ns |
| | A seed 1 | 1.954 ns | 1.984 ns |

The inverters were placed below the band on every chain of both seeds, between rows 53 and 72, so no strobe copy crosses the band into the oscillator. The strobe's way in became longer, up to a share of 0.84 for chain 3 on seed 1, but it runs from register to register and keeps 3.43 ns. The prefetch read register now lies one row from its block RAM, and the RAM output takes about 1.0 ns of wire instead of 1.8 to 2.2 ns. The read register's loads and the FIFO's fetch logic were placed below the band as well, none of their connections longer than 0.17 of the die. The worst conv paths of both sets lie in the converter strip, on the trackers and the lane training (`adc.converter[3].fitted.tracker.handback` at 0.50 ns on seed 1, `adc.training.turn` at 0.50 ns on seed 4 of release 1.4), which this change does not touch. The two endpoints under 10% on seed 1 are that tracker path.

B was synthesized and placed and routed on seeds 4 and 1 in the same way (`make synth VARIANT=B`, `make pnr VARIANT=B SEED=4` and `SEED=1`, heap placement 130 and 123 s, routing 82 and 75 s). In B the copies and FIFOs already lay below the band on both seeds of release 1.4, so the change moves them closer to their RAM and table. Both seeds met every clock, and the same checks passed.

| Hop | Run | Release 1.4 (3dd0fe9) | 0d71cf9 |
|---|---|---|---|
| RX strobe copy's inverter to its loads | B seed 4 | 3.85 ns | 4.30 ns |
| | B seed 1 | 3.36 ns | 4.22 ns |
| Converter strobe to the RX copy | B seed 4 | 4.81 ns, share 0.57 | 4.57 ns, share 0.63 |
| | B seed 1 | 4.45 ns, share 0.61 | 4.37 ns, share 0.65 |
| Prefetch block RAM to its read register | B seed 4 | 2.44 ns, 1.43 ns wire | 2.86 ns, 1.01 ns wire |
| | B seed 1 | 2.18 ns, 1.69 ns wire | 2.86 ns, 1.01 ns wire |
| Prefetch read register to the TX chain | B seed 4 | 2.94 ns | 2.31 ns |
| | B seed 1 | 2.80 ns | 2.73 ns |
| Prefetch block RAM inputs (fetch logic) | B seed 4 | 3.32 ns | 3.46 ns |
| | B seed 1 | 2.92 ns | 3.00 ns |
| Connections over half the die under 20% slack | B seeds 4 and 1 | 0 and 0 | 0 and 0 |
| Endpoints under 10% of the period | B seeds 4 and 1 | 0 and 0 | 0 and 0 |
| Worst conv path | B seed 4 | 1.961 ns | 1.734 ns |
| | B seed 1 | 2.183 ns | 1.879 ns |
| Worst sys path | B seed 4 | 1.750 ns | 1.430 ns |
| | B seed 1 | 1.635 ns | 1.199 ns |

The read register's hop into chain 1's TX chain on B seed 4 lost 0.63 ns (2.31 ns left), because the placer now has the register fixed and put its loads farther from it. Every other hop of the table kept more than a quarter of the period. The worst conv and sys paths of B lie outside the cells that this change fixes, and they moved by up to 0.44 ns between the two sets.

The comparison is not of this change alone, because the register file commits between 3dd0fe9 and b943f99 changed the netlists as well. Seeds 2 and 3 of either variant and the release run were not run.

## Loop path in the path report and the long-hop list

`flow/report_paths.py` gives the loop path a group of its own in `paths.md`, with `loop-paths.csv` and `loop.json` beside it, and `flow/long_hops.py` prints a loop line for every run and lists every loop connection over half the die (Clocks and resets chapter, Setup paths). The loop is not built at b943f99, so both runs above say so:

```
#### Loop path, A seed 4

No loop cells found: no cell of the routed netlist has `loop` in its name (the register file's LOOPBACK register aside), so no loop path was timed.
```

```
A seed 4: loop: no loop cells found (no cell name contains loop)
```

Each check was seen to fail on a bad input and to find planted loop cells:

| Input | Command | Outcome |
|---|---|---|
| release 1.4 A seed 4, loop expected | `report_paths.py --expect-loop` | exit 1, `the loop is expected, but the routed netlist has no loop cells` |
| release 1.4 A seed 1, a loop cell off every timed path | `report_paths.py --loop PACKER_GND` | exit 1, `1 loop cells and no endpoint on a loop path` |
| A seed 4, the strobe copies as loop cells | `report_paths.py --loop rx_strobe` | exit 0, 8 loop cells, 311 conv endpoints, worst 3.201 ns |
| A seed 1, loop expected | `long_hops.py --expect-loop` | exit 1, `A seed 1 has no loop cells` |
| A seed 4, the strobe copies as loop cells | `long_hops.py --loop rx_strobe` | exit 0, 272 timed connections, worst 3.15 ns, 3 over half the die (the strobe's way in and a copy to its TX copy) |

`flow/release.sh` counts the loop cells of each synthesized netlist (`report_paths.py --loop-cells`) and runs every seed's path report with `--expect-loop` unless the count was read and is zero, or with `RELEASE_LOOP=1` in any case. Its record has a loop row per variant. The row's verdicts were checked with `flow/release.sh --record` on a copy of the release 1.4 outputs with `loop.json` files written by hand: no loop cells anywhere gives `not built` and the release passes, loop cells with a loop group on every seed give `pass`, a seed without `loop.json` gives `fail` and the release fails, and an unreadable count with no loop cells on the seeds gives `fail` on both variants. The release run itself was not made.

## Release run of e226d7c

`flow/long_hops.py` ran on every seed in the release run of e226d7c (`runs/release-e226d7c.md`), with `--expect-loop`, and found no connection over half the die with less than 10% of its period in slack on any of the eight seeds. The path reports of the same run have no endpoint under a tenth of its period. The eight seeds were then run again together from the release clone's `build/` at 20%, following the strobe copies and the prefetch FIFOs by name:

```
python3 flow/long_hops.py A/seed4 A/seed1 A/seed2 A/seed3 B/seed1 B/seed2 B/seed3 B/seed4 --label "A seed 4" ... \
  --slack 0.2 --through 'chain*rx_strobe_held*' --through 'chain*prefetch*read*' --csv long-hops-20.csv
```

Two connections over half the die have less than 20% slack, both on B seed 1 and on one path:

| Run | Clock | Net | Slack | Share | From (region, tile) | To (region, tile) |
|---|---|---|---|---|---|---|
| B seed 1 | sys_clock | `read_parity_error` | 1.44 ns | 0.88 | `memory.read_parity_error` (bottom, 7,75) | `read_data_valid_LUT4_D` (bottom, 107,83) |
| B seed 1 | sys_clock | `read_data_valid` | 1.45 ns | 0.88 | `memory.read_data_valid` (bottom, 7,75) | `read_data_valid_LUT4_D` (bottom, 107,83) |

The SRAM controller's read flags, in its sub-region on the left strip, drive the clock enable of the top level's PARITY_ERRORS count, which the placer put at the right end of the bottom band near the reader, 100 columns away. It is B seed 1's worst sys path (6.56 ns, 152.53 MHz), and its slack is 18% of the 8 ns period. The count has no sub-region and no register of its own beside the controller. It was left, because it is not under a tenth of the period.

Strobe copies, prefetch FIFOs and loop, worst connection of each seed:

| Run | RX strobe copy to its load | Prefetch RAM to read register | Loop, worst slack | Loop connections over half the die |
|---|---|---|---|---|
| A seed 1 | 2.57 ns (chain 1, share 0.21) | 2.77 ns (chain 1, share 0.04) | 2.85 ns | 110 |
| A seed 2 | 2.51 ns (chain 1, share 0.24) | 2.79 ns (chain 2, share 0.03) | 2.71 ns | 34 |
| A seed 3 | 3.04 ns (chain 0, share 0.24) | 2.86 ns (chain 3, share 0.04) | 3.04 ns | 26 |
| A seed 4 | 2.44 ns (chain 1, share 0.26) | 2.60 ns (chain 0, share 0.03) | 2.84 ns | 126 |
| B seed 1 | 3.61 ns (chain 0, share 0.15) | 2.77 ns (chain 0, share 0.04) | 3.31 ns | 70 |
| B seed 2 | 4.01 ns (chain 0, share 0.08) | 2.86 ns (chain 0, share 0.04) | 3.14 ns | 3 |
| B seed 3 | 3.48 ns (chain 0, share 0.19) | 2.79 ns (chain 0, share 0.03) | 3.12 ns | 67 |
| B seed 4 | 3.77 ns (chain 0, share 0.09) | 2.92 ns (chain 0, share 0.03) | 3.32 ns | 62 |

Chain 1's RX strobe copy on A seed 4 went from 1.37 ns of slack over 0.60 of the die at 3dd0fe9 to 2.44 ns over 0.26, with the copy fixed in row 69 beside the sine table's register. Every prefetch FIFO's read register lies within five tiles of its block RAM. The loop's long connections run inside one RX stripe, from the loop buffer's block RAM in row 70 to the RX gate above the band (for example `chain[2].loop_read_word[20]` on A seed 4, 3.72 ns of slack, share 0.53), and none has less than 2.7 ns of slack. The loop group of the path reports holds 1,914 to 1,917 conv endpoints in A and 1,026 to 1,063 in B, with a worst slack of 2.71 ns (A seed 2).
