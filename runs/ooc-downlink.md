# Downlink engine, out-of-context timing

The downlink engine was timed alone at 167 MHz on sys (and 164 MHz on conv, which has only the look-ahead read register) with

```
flow/ooc/downlink/run.sh OUT ANTENNAS SEED
```

which runs `yosys -p "read_slang -G ANTENNAS=N --top downlink_engine ...; synth_ecp5 -nowidelut -top downlink_engine -json ..."` and then `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed SEED --lpf flow/ooc/downlink/clocks.lpf --lpf-allow-unconstrained`. nextpnr 0.11.1 stops on unconstrained ports even with `--out-of-context`, which inserts no I/O cells (the utilisation shows 0 TRELLIS_IO), so the unit run needs `--lpf-allow-unconstrained`. The option is for this unit run only and does not belong in the full-chip flow. A missed clock ends nextpnr with `ERROR: Max frequency ... FAIL`, so a failing run cannot pass unnoticed. Synthesis and place and route take 42 s.

## Registered drop count, early cut-off compare and one space flag

In the routed B runs of d56af60 three sys groups of the engine missed 125 MHz (`runs/release-d56af60.md`, `runs/downlink-closure.md`). On seed 1 the ring's decision hold-off gated the commit step at the far end of the band, and the commit drop ran on through the three-input drop count into the frame-drop events register (8.06 ns, 7 levels, 6.41 ns of wire). On seed 2 the reader compared its active slot with `slot_start_number` in the cycle of `slot_start` and drove 49 enables from it (8.32 ns, 6 levels). On seed 4 the reader's per-antenna space flags went through the antenna select into `read_valid` and the read link's credit count (8.10 ns, 6 levels).

The ring now registers `commit_drop` as it registers the claim drops, and the engine registers the receivers' frame drops before the count, so every input of the drop count is a flip-flop. The ring gives the reader `upcoming_start_number`, the slot that `slot_start` would start in the next cycle, and the reader compares it a cycle ahead with the slot that will then be active, so the cut-off is one gate from three flip-flops. The reader keeps one `space` flag, set while every FIFO passes the compare, and offers a read from it and the state alone. A commit drop and a header drop reach `frame_drops` one cycle later than before.

Both columns were made with `flow/ooc/downlink/run.sh OUT ANTENNAS SEED`, before in the release clone of d56af60 and after on 2d67e3d.

| Variant | Seed | sys Fmax before | sys Fmax after | Worst path after | sys to conv after |
|---|---|---|---|---|---|
| A | 1 | 181.26 MHz | 184.16 MHz | ring event stage into a prefetch write enable, 5.43 ns | 2.73 ns |
| A | 2 | 173.82 MHz | 183.08 MHz | port 1 buffer write pointer into its read pointer, 5.46 ns | 3.23 ns |
| B | 1 | 179.66 MHz | 176.30 MHz | ring request slot into the IQ window check, 5.67 ns | 3.07 ns |
| B | 2 | 174.00 MHz | 187.06 MHz | port 1 frame end into its next SRAM address, 5.35 ns | 2.92 ns |

| Count (A / B) | Before | After |
|---|---|---|
| LUT4, nextpnr total | 3,263 / 3,142 | 3,397 / 3,260 |
| flip-flops | 2,533 / 2,489 | 2,520 / 2,478 |
| LUT RAM (DPR16X4) | 69 / 69 | 69 / 69 |

Every run keeps more than a third of margin over 125 MHz (166.7 MHz). Before the change both A seeds and B seed 2 had the reader's pending-play enable as their worst path, from the read return stage (5.75 ns), and it is gone from the four runs after it. The LUT count grew by 118 in both variants, mostly in the reader, where the cut-off compare is now made for the pending and the active slot and the two compares map to carry chains. The unit run places the engine alone with the static placer, so it does not show the spread along the bottom band that limited the full design.

| Bench | Result |
|---|---|
| `bash tb/unit/downlink/run.sh OUT 4` | 1444 passed, 0 failed |
| `bash tb/unit/downlink/run.sh OUT 2` | 818 passed, 0 failed |
| `make lint` | `lint: 0 messages in rtl/` |

## Region links to the SRAM controller

In the floorplanned full-size runs sys reached 62 to 109 MHz, and two of the worst paths ran from the TX reader through the SRAM controller's read handshake and back into the reader's space decision (`runs/release-47659dc.md`, `runs/release-befa9b6.md`):

```
A seed 4 sys: 9.83 ns, 15 steps, (reader space compare) -> memory.read_ready
B seed 4 sys:  9.15 ns, 11 steps, downlink.reader.read_valid -> (reader space compare)
```

A read was issued by `read_valid && read_ready` in one cycle between the reader and the controller at the left end of the bottom band, and the space compare added the FIFO count and the outstanding reads in the cycle the registered count arrived. The read port and both write ports now cross on region links of three stages (Interface chapter, Region link), and read data returns through two more register stages. The reader registers count plus outstanding reads as a level and compares it in the next cycle, so a read is offered from registers only. `SPACE_LIMIT` stays at 500, which now allows at most 507 of 512 entries. A receiver commits only after the controller's take of its last word has come back through the link, and a reader cut off at a slot event drops the words of its outstanding reads (Downlink engine chapter, TX reader and SRAM links).

Both columns were made with `flow/ooc/downlink/run.sh` on 58ad09f, without and with the change.

| Variant | Seed | sys Fmax before | sys Fmax after | Worst path after |
|---|---|---|---|---|
| A | 1 | 192.01 MHz | 183.42 MHz | ring commit step into port 1's payload push |
| A | 2 | 179.86 MHz | 176.77 MHz | ring decision hold-off into the claim refusal |
| B | 1 | 190.04 MHz | 176.46 MHz | read return stage into the reader's FIFO write enables |
| B | 2 | 191.83 MHz | 175.50 MHz | port 0's buffer pointer into its payload push |

| Count (A / B) | Before | After |
|---|---|---|
| LUT4, nextpnr total | 3,011 / 2,915 | 3,500 / 3,261 |
| flip-flops | 1,873 / 1,847 | 2,409 / 2,365 |
| LUT RAM (DPR16X4) | 38 / 38 | 69 / 69 |

The links hold 10 entries each in LUT RAM, and each stage is a flip-flop per bit. The larger unit spreads further under the static placer, and every seed lost 4 to 16 MHz, but all four stay above 167 MHz. No worst path crosses a link, and three of the four lie in the receivers and the ring as before:

```
Info: Max frequency for clock 'sys_clock': 175.50 MHz (PASS at 167.00 MHz)
Info:   clk-to-q  0.40  0.40 Source port[0].receiver.buffer_read_TRELLIS_FF_Q_2.Q
Info: 1.48 ns logic, 4.22 ns routing
```

The SRAM controller is unchanged. `flow/ooc/sram/run.sh` on seed 1 gives 201.33 MHz out of context and 175.99 MHz pinned, before and after.

| Bench | Before | After |
|---|---|---|
| `bash tb/unit/downlink/run.sh OUT 4` | 1444 passed, 0 failed | 1444 passed, 0 failed |
| `bash tb/unit/downlink/run.sh OUT 2` | 818 passed, 0 failed | 818 passed, 0 failed |
| `bash tb/unit/sram/run.sh` | | 70353 passed, 0 failed |
| `make -C tb/top run-release`, 34 cases | | 34 passed, 0 failed (17 min) |
| `python3 tb/rates/run.py`, full-length slots | | 2 passed, 983.04 Mb/s each way in A and B (16 min) |
| `make lint` | | `lint: 0 messages in rtl/` |

The first version kept the receiver's 7-cycle wait after the confirmation, so the commit came 20 cycles after the frame end, and the calibration run of the reuse sweep in the downlink testbench, which waits 20 cycles, measured no commit (`commit at reuse -3` to `0` failed, frame drops 51 against 55). The wait dated from a controller without write queues. The receiver now commits in the cycle after the last word is confirmed, 13 cycles after the last payload byte, one cycle later than before.

Not checked: the whole chip was not placed and routed with the links, so the full-size sys figure is not known. The Murphi models were not changed or run again, because neither models the read or write timing between the engine and the controller (Downlink ring chapter, Model results). The gate-level, four-state and coverage runs were not repeated.

## Request stage in the claim step

In the full design sys missed 125 MHz on the claim and commit step shared by both frame receivers and the ring (`runs/full-a-3.md`, `runs/release-314ce6a.md`). The commit answer was combinational, and the worst path ran from the ring's decision hold-off through the commit step and cells of both receivers into port 0's receiver:

```
posedge sys_clock -> posedge sys_clock: 9.64 ns, 21 steps, downlink.ring.decision_prepare -> downlink.port[0].receiver.end_good
```

The ring now registers each receiver's claim and commit requests with their fields, decides from those registers, and registers `commit_done` as it already registered the claim answers. The commit request is masked in the request stage in the cycle it is taken and in the cycle after. The Murphi pipeline model was changed first and checked (`runs/model-ring.md`). A claim is now served one cycle later and a commit is answered two cycles later than before.

Out of context the unit was already well above 167 MHz, so these runs show that the change costs nothing here. They do not show the full-design path, which needs the whole chip placed around the engine. Both columns were made with `flow/ooc/downlink/run.sh` on the same tree, the first with `downlink_ring.sv` of 56123e8.

| Variant | Seed | sys Fmax before | sys Fmax after | sys to conv max delay after | LUT4 before / after | FF before / after |
|---|---|---|---|---|---|---|
| A | 1 | 189.3 MHz | 192.0 MHz | 2.81 ns | 3,015 / 3,011 | 1,827 / 1,873 |
| A | 2 | 198.0 MHz | 179.9 MHz | 2.85 ns | 3,015 / 3,011 | 1,827 / 1,873 |
| B | 1 | 188.4 MHz | 190.0 MHz | 3.16 ns | 2,881 / 2,915 | 1,801 / 1,847 |
| B | 2 | 190.7 MHz | 191.8 MHz | 3.09 ns | 2,881 / 2,915 | 1,801 / 1,847 |

No multiplier or EBR is used, and the 38 DPR16X4 cells are unchanged. The worst sys path of A seed 1 stays inside port 1's receiver, from its buffer read pointer through the push and load enables into the SRAM write address:

```
Info: Max frequency for clock 'sys_clock': 192.01 MHz (PASS at 167.00 MHz)
Info:   clk-to-q  0.40  0.40 Source port[1].receiver.buffer_read_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  5.21 Source port[1].receiver.next_address_TRELLIS_FF_Q_5.CE
Info: 1.29 ns logic, 3.91 ns routing
```

A seed 2 (5.56 ns) has the same end point and starts at a ring register, which passes one ring LUT (the `revoke` output) into the receiver's load enable. Its one crossing runs from the ring into a receiver. In B both seeds end in the ring's window checks, which start at the registered request slot (5.26 and 5.21 ns). No worst path of the four runs reads both receivers.

## Result at fd5279e

| Variant | Seed | sys Fmax | sys to conv max delay | LUT4 | FF | LUT RAM (DPR16X4) | EBR | Multipliers |
|---|---|---|---|---|---|---|---|---|
| A | 1 | 177.5 MHz | 3.05 ns | 2,999 | 1,827 | 38 | 0 | 0 |
| A | 2 | 186.1 MHz | 2.92 ns | 2,999 | 1,827 | 38 | 0 | 0 |
| A | 3 | 181.6 MHz | 2.85 ns | 2,999 | 1,827 | 38 | 0 | 0 |
| A | 4 | 175.5 MHz | 3.37 ns | 2,999 | 1,827 | 38 | 0 | 0 |
| B | 1 | 177.6 MHz | 3.10 ns | 2,885 | 1,801 | 38 | 0 | 0 |
| B | 2 | 181.3 MHz | 2.93 ns | 2,885 | 1,801 | 38 | 0 | 0 |

LUT4 counts are nextpnr's "Total LUT4s", which include the carry cells. The worst path of A seed 1 is the fragment word limit of a receiver's payload buffer:

```
Info: Max frequency for clock 'sys_clock': 177.49 MHz (PASS at 167.00 MHz)
Info: Clock 'conv_clock' has no interior paths
Info: Max delay posedge sys_clock -> posedge conv_clock: 3.05 ns
Info:   clk-to-q  0.40  0.40 Source port[1].receiver.push_..._TRELLIS_FF_Q.Q
Info:                               rtl/downlink/frame_receiver.sv:324.20-324.54
```

The sys to conv path is the look-ahead read into `table_entry`, 3.4 ns at most against the conv period of 8.14 ns.

## Cause and fix

The first run placed seven MULT18X18D cells and reached 96.6 MHz once they were gone. Yosys had mapped the constant products (entry x slot words, fragment x fragment words, SFN x 20) to multipliers. They became 16-entry constant tables and a shift-and-add.

The claim step then decided both ports' claims, read the 128 complete bits through a 7-bit mux and drove each receiver's next state in one cycle, about 17 logic levels with 5 ns of routing. It was split into registered stages: the claim answer is registered back to the receivers, the complete bits are read through a one-hot mask and two register stages (a claim waits while the bitmap changed in those two cycles), the other port's claim is tracked from its next state, and an IQ commit sets its complete bit in the cycle after it. The header checksum is summed without end-around carry and compared once, the header fields are checked as they arrive, the slot event is acted on a cycle after it arrives, and the decision reads its inputs over two cycles with commits held off from two cycles before. The last fixes registered the counter events, replaced the decision age comparators by a countdown, and made the payload flag a register.

| Step | sys Fmax (A, seed 1) |
|---|---|
| multipliers removed | 96.6 MHz |
| claim answer registered | 135.3 MHz |
| header checks a cycle after the header, checksum without end-around carry | 145.7 MHz |
| decision over two cycles, table write and lookup registered, length compare precomputed | 154.3 MHz |
| bitmap read through a mask and two stages, reuse mask, commit blocking from registers | 167.0 MHz |
| countdown, control body counter, counter events registered | 180.8 MHz |
| final (ring rules of the Downlink ring chapter, payload flag register) | 177.5 MHz |

Placement with the static placer varies by about 10% between seeds. Before the payload flag became a register, seed 2 of A reached only 139.3 MHz on the path from the byte counter through the payload compare into the control body enables. With the register all four seeds pass.

## Not checked

Variant A as a whole was placed once on seed 3 with `flow/synth.sh` and `flow/pnr.sh`, on the tree of commit 9add62d with and without the new `downlink_ring.sv`. The placement estimates for sys were 100.87 MHz without the request stage and 112.96 MHz with it (conv 92.75 and 88.10 MHz). Neither run finished routing within 45 minutes. Router2 was at 202 to 269 overused wires after iteration 197 without the request stage, and at 9,603 after iteration 8 with it. So there is no routed figure and no worst path of the whole design with the request stage, and the sys target of the full design stays open.

nextpnr reports no hold figures for the unit runs. The unit was placed alone, so routing to the MACs, the SRAM controller and the FIFOs is not in these figures. The table read crosses into conv without synchronizers, and only its routed delay is reported here. Its safety rests on the window argument in the Downlink engine chapter.
