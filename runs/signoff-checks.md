# Hold and clock-crossing checks on the routed variant A

The two routed-design checks, `flow/check_hold.py` and `flow/check_crossings.py` with the list `flow/crossings.csv`, were run on two full-size placements of variant A. Both checks pass on both. The netlists are those of runs 4 and 6 in `runs/full-a-2.md` (run 6 is commit 04480d7), placed and routed again with the same options and seeds, plus `--write routed.json --sdf routed.sdf`:

```
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json qru.json --lpf constr/pins.lpf --lpf constr/clocks.lpf \
  --placer static --router router2 --seed N --timing-allow-fail --report report.json \
  --write routed.json --sdf routed.sdf
python3 flow/check_hold.py routed.json routed.sdf
python3 flow/check_crossings.py routed.json routed.sdf flow/crossings.csv
```

`--timing-allow-fail` was used only so that the outputs are written while conv and sys miss setup. Each routing took the same number of router2 iterations and gave the same clock figures as the run it repeats (run 4: 159 iterations, 709 s against 756 s; run 6: 93 iterations, 624 s against 633 s). The routed netlist is 118 MB and the SDF 60 MB. Each check takes about 25 s and 0.7 GB.

| Netlist, seed | conv / sys setup (MHz) | hold, worst slack | hold violations | crossings | unlisted |
|---|---|---|---|---|---|
| run 4, seed 1 | 84.03 / 104.71 | 0.317 ns (sys) | 0 | 45 of 45 rows pass | none |
| run 6, seed 2 | 93.38 / 89.24 | 0.394 ns (conv, ctl, rx, sys) | 0 | 45 of 45 rows pass | none |

```
clock                                endpoints  no path clock spread  worst slack corner violations
conv_clock                               57049      244     0.000 ns     0.394 ns   fast          0
ctl_clock                                 4176      300     0.000 ns     0.394 ns   fast          0
dac_clock_domain                           707       18     0.000 ns     0.396 ns   fast          0
rgmii0_rxc$TRELLIS_IO_IN                   430       16     0.000 ns     0.394 ns   fast          0
rgmii1_rxc$TRELLIS_IO_IN                   430       16     0.000 ns     0.394 ns   fast          0
sys_clock                                13916      392     0.000 ns     0.394 ns   fast          0
```

Every worst path is one flip-flop driving the `M` input of its neighbour: 150 ps of clock, 329 ps clock-to-out and 261 ps of wire against a hold of 196 ps, all fast-corner figures. In run 4 the sys worst was a read pointer into a block RAM address (0.553 ns arrival against 0.236 ns required). The largest crossing figures in run 6 were the look-ahead valid bits (3.651 ns through the 16-to-1 read multiplexer, bound 8.000 ns), the sys configuration snapshot (3.537 ns, skew 2.773 ns) and the slot event bundle (3.136 ns, skew 2.372 ns).

## Seen to fail

Each check was run on a bad input of run 4 and failed as intended.

| Input | Result |
|---|---|
| SDF cut after two thirds of its lines | exit 2, `ends inside an open block (truncated file?)` |
| hold of `port1.crossing.memory.0.0/ADB6` raised from 86 to 1000 ps by hand | exit 1, sys worst slack -0.597 ns, 1 violation |
| the three PLLs retyped as `EHXPLLX` in the netlist and the SDF | exit 1, `UNTIMED: 3 x EHXPLLX cell type` |
| row `slot event request` removed from the list | exit 1, `conv_clock -> sys_clock: slot_event_crossing.request -> slot_event_crossing.request_sync.chain[0]/M` unlisted |
| bound of `lookahead valid` lowered to 4.000 ns | exit 1, `bound of 4.000 ns exceeded` (4.736 ns) |
| `slot event data` listed as `two_flop` | exit 1, `destination is not a synchronizer stage (no async_reg)` |

A small design of the MAC, the system PLL and a few library crossings, with one deliberately unsynchronized 8-bit path from ctl into sys, was routed in 35 s for the first trials. The path was reported unlisted, and listed as a two-flop synchronizer it failed as not a synchronizer stage. The same design showed that a clock skew is handled: 500 ps added by hand to one capture clock pin in its SDF moved that clock's spread to 0.500 ns and its worst slack from 0.394 to -0.106 ns.

## Changes made while the checks were brought up

The first version matched registers by cell name only. Yosys names a flip-flop after one of the nets on its output, so the last stage of a `reset_sync` appeared as `ctl_reset` or `narrow.write_local_reset_LUT4_Z_C`, and a handshake word as the consumer's signal. Patterns are now tried against the cell name, every name of its output net and its RTL source location. The second stage of a synchronizer loses its `async_reg` net attribute in the same way, so the rule now asks only that the first stage drive one flip-flop of its own clock directly. The write side of a block RAM was first taken from its write enable, which is constant in the prefetch FIFO, and is now taken from the clock of the SDF checks on its data inputs. nextpnr inserts `TRELLIS_ECLKBUF` cells and constant LUTs (`$PACKER_GND`), and distributed RAM write slices have outputs whose inputs are unconnected. All of these were first reported as untimed and are now handled. These were found on packed netlists (`--pack-only`, 17 s each), whose SDF has the cells and connections but no routed delays.

| Item | First version | Now |
|---|---|---|
| register identity | cell name | cell name, output net names, RTL location |
| second synchronizer stage | must carry `async_reg` | one direct load on the same clock |
| block RAM write side | port with a write enable | clock of the data-input checks |
| packed netlist from 15:35 | 41 passed, 5 failed, 32 paths unlisted | 46 passed, 0 failed |

## Runs that did not route

Three placements of netlists synthesized from the working tree did not complete and gave no figures. A netlist from 15:35 stalled in router2 between 1,500 and 1,800 overused wires from iteration 30 to 72 and was stopped 43 min after the start. A netlist from 16:29 fell to 506 overused wires at iteration 59, then rose to 2,739 by iteration 108 and was stopped. The same netlist with `--pre-place flow/floorplan.py` and the static placer stayed in `Strict legalising 33098 cells...` for 14 min and was stopped. The figures above were therefore taken on the two netlists that had already routed.

## Not checked

Variant B was not run. The checks do not model on-chip variation, and nextpnr gives every load of a global clock the same delay, so the 0.394 ns margin must also cover the real skew of the primary clock network, which is not known here. The pad side of every I/O register is excluded and belongs to the interface budgets. Crossings that end on pins other than register inputs (edge clock stop, divider reset, PLL inputs, output pads) are not checked, and synchronizer MTBF is not computed. Both runs used `--timing-allow-fail`, and neither met setup on conv or sys, so these are not release figures.
