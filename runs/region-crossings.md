# Region crossings of the synthesized netlists at 58ad09f

Every limiting path of the floorplanned release runs ran between units, so the closure rule of the floorplan now has a netlist check, `flow/check_region_crossings.py` (`doc/floorplan.rst`). Its first run was on the netlists of commit 58ad09f, whose RTL is that of the release run at befa9b6, synthesized with `make synth VARIANT=A` (96 s) and `make synth VARIANT=B` (75 s), Yosys 0.69:

```
python3 flow/check_region_crossings.py --plant --report build/region-crossings.md A=build/A/synth/qru.json B=build/B/synth/qru.json
variant A: 220 groups (logic on both sides 52, logic before the crossing 27, logic after the crossing 106, reset from another region 35), 534 nets, 1022 nets on long hops (warnings), 6.0 s
variant A: planted a LUT between conv_configuration.transfer.held[52] and conv_configuration.transfer.destination_data_TRELLIS_FF_Q_138: caught
variant B: 156 groups (logic on both sides 34, logic before the crossing 15, logic after the crossing 83, reset from another region 24), 374 nets, 855 nets on long hops (warnings), 4.6 s
variant B: planted a LUT between event_bundle[16] and uplink_event_TRELLIS_FF_Q_5: caught
FAIL region-crossings A 220 groups, 534 nets, see the report
FAIL region-crossings B 156 groups, 374 nets, see the report
region crossings: found, A 220 groups (534 nets), B 156 groups (374 nets)
```

The run took 17 s. The allow list has 10 entries and each matched at least one connection. No cell was left without a region. In A, 53,223 cells took their region from their unit, 2,169 from their loads, 204 from their drivers and 15 from their cluster, and 270 are I/O and clock cells or ports.

## Findings

| Rule | Groups A | Nets A | Loads A | Groups B | Nets B | Loads B |
|---|---|---|---|---|---|---|
| logic on both sides | 52 | 71 | 243 | 34 | 44 | 146 |
| logic before the crossing | 27 | 35 | 340 | 15 | 19 | 151 |
| logic after the crossing | 106 | 393 | 650 | 83 | 287 | 496 |
| reset from another region | 35 | 35 | 886 | 24 | 24 | 722 |
| all | 220 | 534 | 2,119 | 156 | 374 | 1,515 |

The signals with the most nets, which are the RTL work that follows:

| Signal | Regions | Nets A | Nets B | What crosses |
|---|---|---|---|---|
| `uplink.buffer.bank_data`, `uplink.buffer.merged` | slots to top | 82 | 82 | registered bank words of group 3 (six banks in row 22, two in row 46) into the group's AND-OR in the top band, and the last chain word into the parity check |
| `uplink.buffer.chain` | slots and top, both ways | 62 | 62 | a chain link between groups in different rows ends in the OR of the next group |
| `tx_boundary`, `timer.fetch_read`, `timer.start_now`, `timer_strobe`, `timer.tx_enable` | timer to the chain stripes | 141 | 95 | the timer's boundary decision, whose cells the rules place by names taken from chain registers |
| `chain[N].prefetch_level.full`, `downlink.reader.read_ready`, `prefetch_write` | TX stripes and bottom | 87 | 21 | the reader's space decision, spread over the TX stripes and the bottom band |
| `chain[N].rx.iq_valid`, `chain[N].rx.iq_first` | RX stripes to top | 24 | 14 | the chain's output valid and first flags decoded in the write logic of the slot buffer |
| `timer.reset`, `conv_reset`, `sys_reset`, `uplink.conv_reset`, `uplink.sys_reset`, `downlink.sys_reset`, `ctl_reset` | copies into other regions | 35 | 24 | resets that reach the LSR of registers in other regions directly (886 loads in A), counted under their own rule |
| `strobe` | left to every chain stripe, timer and right | 10 | 6 | the converter strobe gated with each local reset in a LUT beside its copy |

The full grouped list, by signal, unit and region at both ends with the RTL file and line, is in the report that `flow/ci.sh` writes to `build/region-crossings.md`.

## Not checked

The regions come from the rules of `flow/floorplan_regions.py` and a rebuild of the packer's clusters on the synthesized netlist, not from a placement, so a cell that the packer clusters differently can land in another region. Long hops are judged between region centres and are warnings (1,022 nets in A, 855 in B). The check was not run on a routed design, and no RTL was changed.

## With the hierarchy kept

Many of the groups above came from cell names, not from the RTL. The front end flattened the design despite `-noflatten`, so abc named most cells after a neighbouring net, and the floorplan rules placed reader and timer registers in the chain stripes by those names (the 16 ns sys path of A seed 1 at befa9b6 ends on such a reader register, `runs/paths-befa9b6.md`). `flow/synth.sh` now reads the design with `read_slang --keep-hierarchy` and flattens it after `synth_ecp5`, so every cell of a unit carries its instance path. The check on those netlists (commit cd999d9 plus the synthesis change):

```
variant A: 87 groups (logic on both sides 15, logic before the crossing 16, logic after the crossing 47, reset from another region 9), 274 nets, 1101 nets on long hops (warnings), 4.6 s
variant B: 69 groups (logic on both sides 9, logic before the crossing 12, logic after the crossing 39, reset from another region 9), 253 nets, 917 nets on long hops (warnings), 4.4 s
```

Synthesis with the hierarchy kept gives 25,974 LUT sites and 36,716 flip-flops in A (25,322 and 34,751 flattened), because nothing is optimized across module boundaries. In A, 56,601 cells now take their region from their unit and 1,354 from their loads.

| Signal | Regions | Nets A | What crosses |
|---|---|---|---|
| `uplink.buffer.bank_data`, `uplink.buffer.merged`, `uplink.buffer.chain` | slots and top | 170 | group 3's bank words into its AND-OR, chain links between rows ending in the next group's OR, the last word into the parity check |
| `timer.rx_boundary`, `timer.start_now`, `tx_boundary`, `tx_enable`, `tx_link_up`, `rx_config`, `timer.link_up_conv` | timer to the chain stripes | 37 | boundary and enable decisions of the timer, logic on at least one side |
| `tx_slot_zeroed` | TX stripes to timer | 4 | the chains' zeroed flags into the timer's counters |
| `table_address`, `table_entry` | timer and bottom, both ways | 20 | the timer reads the look-ahead table in the downlink engine through its distributed RAM in one cycle |
| `parity_errors`, `link_up`, `event_bundle` | top and bottom | 19 | counters and status into logic of `qru_top` in the other band |
| `strobe` | left to every chain stripe, timer and right | 10 | the converter strobe gated with each local reset in a LUT beside its copy |
| `sys_reset`, `conv_reset`, `ctl_reset`, `uplink.conv_reset`, `uplink.sys_reset` | into other regions | 17 | raw domain resets into the crossing modules and the DAC FIFO, and the uplink copies into the slots row |
| `*.transfer.source_valid`, `*.source_ready` of the clock crossings | crossing source sides | 12 | the source side handshake of each crossing, which the rules place by its loads |
| `clocks.*` | control, timer and right | 10 | the clock sequencer of `board_clocks`, which has no region of its own |
| RGMII `receive_pins`, `transmit_pins.line_error` | pins and top | 6 | logic straight after the receive DDR registers and before the transmit DDR register |

## Clean at 9184159

After the slot buffer's read chain and reset chains (76bdc76), the timer's registered outputs (bcbc796 and the `table_port` registers), the region links of the downlink (c095f22), the registered glue, crossing resets and RGMII pin registers (which took A from 87 to 46 groups on their own), and `keep` on two sets of registers that Yosys had merged across regions, the check finds nothing on either variant:

```
variant A: 0 groups (logic on both sides 0, logic before the crossing 0, logic after the crossing 0, reset from another region 0), 0 nets, 1135 nets on long hops (warnings), 6.4 s
variant B: 0 groups (logic on both sides 0, logic before the crossing 0, logic after the crossing 0, reset from another region 0), 0 nets, 948 nets on long hops (warnings), 3.8 s
region crossings: clean, A 0 groups (0 nets), B 0 groups (0 nets)
```

The allow list gained two entries: the first write stage and the first read group of EBR row 46 are that row's reset copies, set asynchronously by a register in the top band and released a cycle later in their own clock. The self-test's planted EBR moved to a group that lies in row 46 under the new group rule. Long hops are still warnings, 1,135 in A and 948 in B; the longest is the converter strobe from the left strip to the DAC strip (164 tiles between region centres).
