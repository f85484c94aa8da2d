# SRAM controller, out-of-context timing

The SRAM controller was timed alone at 167 MHz on sys with

```
flow/ooc/sram/run.sh OUT SEED
```

on seeds 1 and 2 (Yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11.1, `--85k --package CABGA554 --speed 8 --placer static`). The script makes two runs, as the earlier record of the MACs and the SRAM controller did. The out-of-context run replaces the I/O cells by the fabric flip-flops of `flow/ooc/mac/ooc_io_cells.sv` and needs `--lpf-allow-unconstrained`, which belongs to this unit run only. The pinned run puts the real I/O cells on the SRAM pins of `constr/pins.lpf` inside the wrapper `flow/ooc/mac/sram_pinned.sv`, with sys on pin N21. The script fails unless each run finishes and its last `Max frequency` line for its clock says PASS. Both runs together take about a minute.

## Result

Routed maximum frequency in MHz. The earlier figures are those of the round-robin controller in the record of the MACs and the SRAM controller.

| Run | Seed 1 | Seed 2 | Round robin, seed 1 | Round robin, seed 2 |
|---|---|---|---|---|
| `sram_controller` out of context | 199.60 | 213.90 | 228.41 | 218.29 |
| `sram_controller` pinned | 177.87 | 181.82 | 187.72 | 192.72 |

| Count | Now | Round robin |
|---|---|---|
| LUT4, nextpnr total with carry and LUT RAM | 1,093 | 246 |
| of which LUT RAM (TRELLIS_DPR16X4) | 46 cells | 0 |
| flip-flops, I/O stand-ins included | 867 | 502 |
| EBR | 0 | 0 |

The unit stays inside the 1,800 LUTs and 6 block RAMs that the specification estimates for the SRAM controller, and the bottom region of the floorplan, which holds it, needs 3,791 of its 12,056 LUT sites with the round-robin controller. The worst path out of context is the lookup's last stage, from the found entry through the LUT RAM and the tag compare into the forwarded word:

```
Info:   clk-to-q  0.40  0.40 Source write_ports[0].queue.found_slot_TRELLIS_FF_Q_1.Q
Info:      logic  0.18  1.41 Source write_ports[0].queue.copy.0.8$DPRAM_COMB1.F
Info:      setup  0.00  5.01 Source forward_data_TRELLIS_FF_Q_28.DI
Info: 1.67 ns logic, 3.34 ns routing
Info: Max frequency for clock 'clock': 199.60 MHz (PASS at 167.00 MHz)
```

The pinned run is limited by the wrapper's counter, which drives `write_valid`, through the queue pointers (5.62 ns, 4.33 ns of it routing). nextpnr's estimate after placement was 131.15 MHz, and the routed figure is the one that counts.

## Cause and fix

At every write followed by a read the FPGA and the SRAM drove DQ together for up to 3.9 ns. The first change inserted a deselect cycle at each write-to-read turn only, held writes in 2-entry buffers until a burst was due and kept every write within 6 cycles of being taken. The pin-level hand-over check of the unit testbench then failed on the other turn, which had not been counted before:

```
dq hand-over: 0 overlaps in 0 write-then-read turns, 5122 in 5123 read-then-write turns
dq hand-over: worst overlap 0.0 ns at the part pins in cycle 0, 0.7 ns at the fpga pins in cycle 18
```

After a read the part releases the bus 4.2 ns after the clock edge as seen at the FPGA pins, and the FPGA turns on 3.5 ns after it, so at the FPGA end of the trace the drivers overlapped by 0.7 ns. The old budget had only looked at the part pins, where 0.5 ns remain. The round-robin controller fails the same check at both turns (18,605 write-to-read overlaps of 3.9 ns and 18,435 read-to-write overlaps of 0.7 ns in one run). The first version also failed 4 reads of the parity phase, in which a read taken within 7 cycles of a write returned the old, corrupted word with its parity error while the reference expected none.

A deselect cycle at both turns costs two cycles per burst. With writes held for at most 6 cycles, bursts stay near 5 writes, and a cycle model gave the reader 33 to 34% of the cycles at the peak and held write ports for 3 cycles. The testbench asks for more than a third and at most 2 cycles. The controller therefore queues up to 8 writes per port, issues them in the order taken, and looks every read up in the queues, so that a queued write counts as written. The chapter on the SRAM controller derives the burst thresholds, the patterns and the latency.

The first queue kept its entries in flip-flops and chose the next write by comparing tags. It needed 1,888 LUT4 and reached 134.97 and 139.43 MHz out of context. The entries moved to LUT RAM, the write order to one bit per queued write, and the rest of the scheduling to registers, in the steps below, all on seed 1.

| Step | LUT4 (Yosys) | Out of context | Pinned |
|---|---|---|---|
| entries in flip-flops, order by tags | 1,888 | 134.97 | 134.46 |
| entries in LUT RAM, order as bits | 811 | 130.46 | 138.18 |
| burst due from registers only, free place found without an adder | 845 | 172.27 | 162.47 |
| newest match found from the tail without a priority chain, one adder for the write count | 790 | 203.21 | 179.73 |
| `write_ready` a register | 802 | 212.72 | 173.70 |
| final, tag compare without a spare subtraction | 793 | 199.60 | 177.87 |

The pinned run first reported nothing for its clock, because nextpnr names it `$glbnet$sys_clock$TRELLIS_IO_IN`. The script's check failed that run, and it now matches the port name inside the clock name.

## Benches

| Bench | Round robin | Now |
|---|---|---|
| `bash tb/unit/sram/run.sh` | 87266 passed, 1 failed (hand-over check) | 70353 passed, 0 failed |
| peak load, 40,000 cycles | 19,348 writes, 20,652 reads | 20,003 writes, 17,589 reads |
| longest write wait at the peak | 2 and 2 cycles | 1 and 2 cycles |
| DQ overlaps at the pins | 18,605 and 18,435 | 0 and 0 |
| `bash tb/unit/downlink/run.sh OUT 4` | | 1186 passed, 0 failed |
| `bash tb/unit/downlink/run.sh OUT 2` | | 674 passed, 0 failed |
| `tb/top` run, variant A, 12 cases | | 12 passed, 0 failed |
| `make lint`, both variants | | `lint: 0 messages in rtl/` |

The round-robin figures come from the same testbench with the controller of commit 56123e8. The downlink bench models the controller itself and does not compile `rtl/sram`. Every top-level case serves downlink frames, so all 12 cases of variant A were run, with 3,072 cycles per slot, the zero-delay cells and three simulations at a time. They ran on commit 56123e8 with `rtl/sram` replaced, because other units had uncommitted changes in the working tree.

Faults were planted in copies of the RTL and run against the unit testbench and against a copy of it with one more phase, 30,000 cycles over a pool of 3 addresses, so that reads meet queued writes often.

| Fault | Unit testbench | With the 3-address phase |
|---|---|---|
| lookup result ignored | 112 failed | 2033 failed |
| no deselect after a burst | 1 failed (hand-over) | 1 failed |
| no deselect before a burst | 1 failed (hand-over) | 1 failed |
| port 0 always issued first | 35 failed | 445 failed |
| older half of a wrapped queue preferred | 0 failed | 26 failed |
| port 1 always wins the lookup | 0 failed | 10 failed |
| write of the same cycle not looked up | 0 failed | 1 failed |
| write of the same cycle not counted in the wrap point | 0 failed | 0 failed |
| `BURST_LEVEL` 2 instead of 8 | 0 failed | 0 failed |

The flow script was run once in a scratch copy with both targets at 400 MHz and ended with `ooc: did not meet clock`, `pinned: did not meet sys_clock` and exit status 1.

## Not checked

- The unit testbench misses five of the planted faults. Three need two queued writes to one address, or a read and a write of one address in the same cycle, which its pool of 64 addresses seldom produces. The 3-address phase catches them, but it lives in a scratch copy of the testbench and is not part of the repository. A wrong wrap point for a write of the same cycle is caught by neither. `BURST_LEVEL` of 2 still gives the reader 34.1% at the peak, just above the third that the testbench asks for.
- The patterns and figures of the Bandwidth and latency section were worked by hand and cross-checked with a cycle model of the scheduling in a scratch directory, which is not part of the repository. No bench drives the ports at line rate with a streaming reader.
- nextpnr printed no hold analysis, and no tool times the pads. The hand-over and all other interface figures are arithmetic on assumed data.
- Variant B top-level cases, full-length slots, the whole-chip place and route, the gate-level run and the four-state run were not repeated.
