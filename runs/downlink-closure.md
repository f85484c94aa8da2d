# Downlink engine closure on the committed seeds

Release 1.0 (d56af60) missed sys on B seed 1 at 124.02 MHz, and A seed 1 did not finish routing (`runs/release-d56af60.md`). Every sys group of B below a tenth of the period lay in the bottom band, in the ring, the reader and the SRAM controller's write queue, with 80 to 87% of the delay in wire:

```
B seed 1  -0.06 ns  7 levels  downlink.ring.decision_prepare (74,89) -> commit_now (15,84) -> commit_drop -> frame_drop_events
B seed 2  -0.32 ns  6 levels  downlink.ring.slot_start_number (8,84) -> reader cut-off (4,77) -> (62,85), 49 enables
B seed 4  -0.56 ns  4 levels  memory.write_ports[0].queue.address (5,61) -> lookup (40,87) -> (27,86) -> match (7,52)
B seed 4  -0.10 ns  6 levels  downlink.reader space flags -> read_valid -> read_link.source_ready
```

The placements show why (`placement.csv` of the four B seeds). The engine's units spread over the 113 columns of the band and up the left strip: the ring from column 4 to 94, the reader from 5 to 86, each receiver from 2 to 87. The ring is pulled right by the configuration copies, the slot event crossing and the look-ahead table's conv port, and left by the receivers, which the write links pull to the SRAM controller in the left strip. The strip held 1,539 logic cells and 1,190 flip-flops of its 2,016 sites in seed 4, so write port 0 of the controller spilled into the band and its queue lookup ran from the strip to column 40 and back. `flow/long_hops.py` finds only such spreads inside units, and no register-to-register hop between units, on the paths below a tenth of the period (`runs/long-hops.md`).

## Fixes

| Commit | Change |
|---|---|
| 2d67e3d | The ring registers `commit_drop` and the engine registers the receivers' frame drops before the count. The reader compares the cut-off slot a cycle ahead against `upcoming_start_number`, and offers reads from one registered space flag for all FIFOs. |
| e8bb583 | Sub-regions of the bottom band for the ring, reader and look-ahead table (engine), the receivers (receive) and the SRAM controller (memory), inside a free bottom region. |
| a2c49b2 | The bottom region is divided into disjoint sub-regions, the other bottom cells going to corridors, because the overlapping version left receiver flip-flops outside their sub-region. |
| 5a3288d | The strobe copy rules match the synthesized names, and a rule that matches nothing fails the pre-place step and the budget check. |

Out of context the engine keeps more than a third of margin on sys after the change, 176.30 to 187.06 MHz on the four runs against 173.82 to 181.26 MHz before (`runs/ooc-downlink.md`).

## Round 1: sub-regions inside a free bottom region

`make synth` and `make pnr VARIANT=B SEED=1`, `SEED=2` and `make pnr VARIANT=A SEED=1` at 2d67e3d with the floorplan of e8bb583. All three routed, met every clock with nextpnr's own report and flow/report_paths.py in agreement, passed hold with the assumed skew and derate (smallest margin 0.074 ns, conv) and all 49 crossings, and packed their bitstreams. No endpoint of any clock is below a tenth of its period. The placement check failed on all three, with 3, 3 and 1 cells of 46,000 to 67,000 outside their sub-region:

```
FAIL build/B/seed1/placement.csv: 3 cells of region receive placed outside, for example
  downlink.port[1].receiver.write_address_TRELLIS_FF_Q_17 at (17, 83)
FAIL build/B/seed2/placement.csv: 3 cells of region receive placed outside, for example
  downlink.port[0].receiver.commit_config_TRELLIS_FF_Q_40 at (46, 88)
FAIL build/A/seed1/placement.csv: 1 cells of region engine placed outside, for example
  downlink.ring.request_slot_TRELLIS_FF_Q_24 at (45, 88)
```

Each stray flip-flop shares a slice with carry cells of the free bottom cells, one to four columns past the edge of its sub-region. The free cells could use every site of the sub-regions, and the annealer's position swap tests the region of the cell it moves but not that of the cell it displaces, so a free cell moving in could push a sub-region cell out. a2c49b2 gives every bottom cell a disjoint sub-region.

The worst sys path of B seed 1 is now the SRAM address register, which the free placement put in the left strip at (5,52), into the address pin at (121,95): 6.57 ns of wire for 7.07 ns in all. B seed 2 ends in the receiver's push logic (6.65 ns, 6 levels, starting at the ring's revoke register), and A seed 1 also in port 1's receiver, through a carry chain into its buffer write pointer (6.80 ns).

## Round 2: disjoint sub-regions

`make pnr VARIANT=B SEED=1` and `SEED=2` at a2c49b2, on the same netlist. Both meet every clock, with flow/report_paths.py in agreement with nextpnr, pass hold (smallest margin 0.074 ns, conv), all 49 crossings and the placement check with 0 of 45,981 cells out of place, and pack their bitstreams. No endpoint of any clock is below a tenth of its period, and `flow/long_hops.py` finds no long connection below a tenth on either seed. The placement check also passes on the release's B seed 1 together with both runs, so the shell regions are those of d56af60.

```
Info: Max frequency for clock                '$glbnet$sys_clock': 147.93 MHz (PASS at 125.00 MHz)   B seed 1
Info: Max frequency for clock               '$glbnet$conv_clock': 169.78 MHz (PASS at 122.94 MHz)   B seed 1
Info: Max frequency for clock                '$glbnet$sys_clock': 146.54 MHz (PASS at 125.00 MHz)   B seed 2
Info: Max frequency for clock               '$glbnet$conv_clock': 145.03 MHz (PASS at 122.94 MHz)   B seed 2
build/B/seed1/placement.csv: 45981 cells judged, 0 out of place
build/B/seed2/placement.csv: 45981 cells judged, 0 out of place
```

The worst sys path of B seed 1 has left the bottom band. It runs in chain 1's prefetch FIFO, from the FIFO's write reset copy at (100,59) through the reset term of the write enable into the full flag (6.76 ns, 5 levels, 5.47 ns of wire). That of B seed 2 is the SRAM controller's read forwarding, from the queue's found slot through the LUT RAM copy, the tag compare and the port select into `forward_data` (6.82 ns). With a 20% threshold the only long connection of B seed 1 is `downlink_sys_reset`, from its copy at the top of the left strip (7,51) to engine registers at (114,83) (1.44 ns of slack, 5.88 ns of wire).

The heap placer took 51 and 74 minutes and router1 4 and 26 minutes, against 87 and 103 minutes and 4 minutes each in round 1. A seed 1 was started on the disjoint sub-regions and was stopped in the heap placer after 17 iterations when this record was written.

## Before and after

| Run | sys MHz | conv MHz | Worst sys path | Placement check |
|---|---|---|---|---|
| B seed 1, d56af60 | 124.02 | 140.29 | ring decision hold-off into the frame-drop count, -0.06 ns, 7 levels | passes |
| B seed 1, round 1 | 141.44 | 155.06 | SRAM address register into its pin, 7.07 ns | 3 cells outside |
| B seed 2, d56af60 | 120.19 | 155.47 | ring slot start number into the reader's enables, -0.32 ns, 6 levels | passes |
| B seed 2, round 1 | 150.35 | 154.20 | ring revoke into port 1's push, 6.65 ns, 6 levels | 3 cells outside |
| A seed 1, d56af60 | 92.60 (placed), not routed | 95.23 (placed) | | no placement |
| A seed 1, round 1 | 147.06 | 140.67 | port 1's receiver into its buffer write pointer, 6.80 ns | 1 cell outside |
| B seed 1, round 2 | 147.93 | 169.78 | chain 1 prefetch FIFO write reset into its full flag, 6.76 ns | passes |
| B seed 2, round 2 | 146.54 | 145.03 | SRAM read forwarding into `forward_data`, 6.82 ns | passes |

Other clocks, in MHz against their targets: ctl 213.49, 230.36 and 222.87 (50), dac 263.92, 241.25 and 229.10 (122.94), rgmii0 193.69, 201.37 and 210.48 (125), rgmii1 195.69, 192.60 and 207.21 (125) for B seeds 1 and 2 and A seed 1 of round 1, and ctl 193.99 and 210.00, dac 261.78 and 239.75, rgmii0 214.13 and 196.08, rgmii1 220.31 and 202.10 for B seeds 1 and 2 of round 2. A seed 1 took 99 min in the heap placer (of which most in strict legalisation), 7 min in annealing and 15 min in router1, against more than two hours without finishing at d56af60.

## Tests

At 2d67e3d: `make lint` 0 messages, `tb/unit/downlink/run.sh` 1444 passed with 4 antennas and 818 with 2, `make -C tb/top run-release` 34 of 36 cases with `pps_jitter` over the 900 s wall limit on both variants while the machine was loaded, and `pps_jitter` alone with a 3,000 s wall limit passed on both (784 s and 748 s, against 724 s and 646 s in the release run). The Murphi models do not describe the changed logic and were not run again.

## Not done

A was not placed with the disjoint sub-regions, so A seed 1 has only its round 1 result, which misses the placement check by one cell. A seeds 2 to 4 and B seeds 3 and 4 were not placed with any sub-region. The SRAM address register was a hop across the whole die in round 1 (0.93 ns of slack), where the placer left it beside the controller. A second register stage for the commands and write data, with the read capture one cycle later, would split it, and was not made. The engine's reset copy drives all of the bottom band from one place, which a copy per sub-region would shorten.
