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
