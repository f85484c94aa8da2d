# MACs, MDIO master and SRAM controller timed alone

`flow/ooc/mac/run.sh OUT SEED` was run with seeds 1, 2 and 3 (Yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11.1, `--85k --package CABGA554 --speed 8 --placer static`). Targets are 167 MHz for sys and for the receive clocks and 67 MHz for ctl.

nextpnr cannot pack `IDDRX1F`, `ODDRX1F`, `DELAYG` or the I/O cell tristate register without a pad, so each unit is timed twice. The out-of-context run replaces the I/O cells by fabric flip-flops (`flow/ooc/mac/ooc_io_cells.sv`), which times the logic up to the place where the I/O register sits. The pinned run places the real cells on the pins of `constr/pins.lpf` (port 0 and all 62 SRAM pins) inside a small wrapper (`mac_pinned.sv`, `sram_pinned.sv`) that feeds the unit from a counter and folds its outputs into one pin. There the sys clock enters on pin N21 (PCLKT2_0) instead of coming from the PLL.

## Result

Routed maximum frequency in MHz.

| Run | Clock | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| `ethernet_mac` out of context | sys | 198.45 | 197.12 | 197.12 |
| `ethernet_mac` out of context | rx | 223.61 | 214.00 | 210.08 |
| `ethernet_mac` pinned, port 0 | sys | 197.12 | 200.60 | 197.36 |
| `ethernet_mac` pinned, port 0 | rx | 225.28 | 208.42 | 211.77 |
| `sram_controller` out of context | sys | 228.41 | 218.29 | 216.36 |
| `sram_controller` pinned | sys | 187.72 | 192.72 | 182.18 |
| `mdio_master` out of context | ctl | 320.31 | 318.57 | 324.46 |

Every clock met its target on every seed. The longest routed path between the rx and sys domains is 1.46 ns (pinned, seed 1), well under one 8 ns period.

The counts are nextpnr's before packing, with carry LUTs included. The out-of-context counts include the flip-flops that stand in for the I/O registers.

| Unit | LUT4 | FF | EBR |
|---|---|---|---|
| `ethernet_mac`, one port | 434 | 354 | 1 |
| `sram_controller` | 246 | 502 | 0 |
| `mdio_master` | 41 | 48 | 0 |

## Runs that changed the design

**I/O cells out of context.** The first out-of-context run stopped in packing:

```
ERROR: ODDRX1F 'transmit_pins.data_cells[3].data_cell' Q output must be connected only to a top level output
```

The fabric stand-ins and the pinned wrappers were added. The first pinned SRAM run then failed with `IOLOGIC 'memory.pins.data_cells[9].pad$IOL' has conflicting LSR signals 'reset' and '...RST$const'`, because an I/O cell has one set/reset line for its output, tristate and input registers. All three registers of a DQ cell now take the controller reset.

**SRAM arbitration.** The pinned controller reached only 161.81 MHz. The path ran from `read_valid` through the read grant and the write grant into the clock enables of the command and data registers, with 4.89 ns of its 6.18 ns in routing. The write that goes when the read does not take the slot is now chosen from registers alone, the command registers have no clock enable, and `read_ready` is a register loaded from the next grant state, so `read_valid` meets one gate before the address multiplexer.

**Receive FIFO output.** The sys clock of the MAC reached 169.75 MHz out of context. The block RAM of the FIFO has no output register and its 4.26 ns clock-to-out fed two LUTs. The FIFO word is now registered before any logic, which adds one cycle of latency.

**Receive FIFO full flag.** Over four versions of the write side the rx clock reached 163.77 to 174.76 MHz out of context and 156.89 to 187.79 MHz pinned, all on seed 1. In the shared `async_fifo` the write path converts the synchronized read pointer from Gray code, subtracts it, and gates the write in the same cycle:

```
Info:      logic  0.35  4.02 Source receive.overflow_LUT4_Z_D_CCU2C_S1_CIN_..._CCU2C_COUT$CCU2_COMB1.FCO
Info:      setup  0.20  6.08 Source receive_fifo.memory.0.0.ADA1
```

A first separate FIFO registered its full flag but computed it from the incremented pointer, which left the carry chain behind the write decision. The port now has its own `receive_fifo` with the same reset rule. Its full flag is a register, both of its next values are compared from registers, and the late write decision only selects one of them and steps the pointers.

**A run that measured nothing.** One pinned MAC run reported only the sys clock. The wrapper's folding register had no reset, Yosys treated its undefined start value as a constant, and the whole receive path was removed (no `IDDRX1F` and no block RAM in the netlist). The script's check flagged the missing clock, and the register now has a reset.

| Run | Clock | Before | After, seed 1 |
|---|---|---|---|
| `ethernet_mac` out of context | rx | 163.77 to 174.76 | 223.61 |
| `ethernet_mac` pinned | rx | 156.89 to 187.79 | 225.28 |
| `ethernet_mac` out of context | sys | 169.75 | 198.45 |
| `sram_controller` out of context | sys | 177.46 | 228.41 |
| `sram_controller` pinned | sys | 161.81 | 187.72 |

## Interface budgets

The budgets are in the Ethernet MAC and SRAM controller chapters, with every FPGA, board and part figure assumed.

| Interface | Item | Margin |
|---|---|---|
| RGMII transmit | TXC to data skew at the PHY pins | 0.1 ns |
| RGMII receive | setup and hold at the `IDDRX1F` | 0.6 ns each |
| SRAM | address, controls and write data at the part, setup and hold | 1.9 ns, 2.8 ns |
| SRAM | read data at the FPGA, setup and hold | 0.8 ns each |
| SRAM | read followed by write, part off before FPGA on | 0.5 ns |
| SRAM | write followed by read | both drive for 2.1 to 3.9 ns |

## Unit testbenches

`tb/unit/mac/run.sh` and `tb/unit/sram/run.sh` (Verilator 5.046) ended with `1272 passed, 0 failed` (`mac_tb`), `27 passed, 0 failed` (`mdio_tb`) and `87266 passed, 0 failed` (`sram_tb`). Each testbench was also run on a copy of the RTL with one planted fault and failed every time.

| Fault | Bench | Result |
|---|---|---|
| gap of 11 bytes | `mac_tb` | 1 failed |
| RX_ER not reflected in the status | `mac_tb` | 9 failed |
| receive clock timeout of 100,000 cycles | `mac_tb` | 1 failed |
| receive FIFO writes while full | `mac_tb` | 3 failed |
| read data sampled a cycle early | `sram_tb` | 58081 failed |
| parity check removed | `sram_tb` | 149 failed |
| DQ driven a cycle early | `sram_tb` | 23584 failed |
| write turnaround sent as 11 | `mdio_tb` | 3 failed |
| read data taken in the first phase of the bit | `mdio_tb` | 2 failed |

A short Icarus run of the three units after reset showed no unknown value on any control output. It was run from a scratch directory and is not part of the repository.

## Not checked

- nextpnr printed no hold analysis for these runs, so hold was not checked.
- No tool times the pads. The interface figures above are arithmetic on assumed data.
- The out-of-context runs stop at a fabric flip-flop in place of each I/O register.
- Only port 0 was placed on its pins. Port 1 uses the same cells in bank 1.
- The cycle in which the SRAM read data is sampled depends on the latency of the silicon `IDDRX1F` and `ODDRX1F`, which the simulation models in `tb/prims` only assume, and on the board. `CAPTURE_CYCLES`, `CAPTURE_FALLING` and `INPUT_DELAY_TAPS` must be confirmed at bring-up.
- The 25 ps `DELAYG` tap is assumed. The packer accepts `DELAYG` on the bottom-edge and left-edge pins used, which was not checked against silicon.

## At bb3e255, after the RGMII pin registers

The RX_CTL halves are now registered as they leave the I/O cell and the falling TX_CTL value has a register of its own (218e33c). `flow/ooc/mac/run.sh` seed 1 on commit bb3e255: `ethernet_mac` out of context sys 197.01 and rx 204.71 MHz, pinned sys 197.12 and rx 215.19 MHz; `sram_controller` out of context 201.33 and pinned 175.99 MHz; `mdio_master` 320.31 MHz. Every clock still clears its target. Seeds 2 and 3 were not run.
