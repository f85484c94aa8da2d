# Full-size variant A, boundary registers and FIFO output register

Variant A on the real pins, `--placer static --router router2 --timing-allow-fail`, no floorplan. `--timing-allow-fail` is used only so that an unmet run still reports.

| Run | Netlist | Change | conv MHz | sys MHz | Time |
|---|---|---|---|---|---|
| 3, seed 1 | 4fd9c9b | local reset per unit | 75.41 | 93.18 | 789 s |
| 4, seed 1 | timer boundaries one cycle ahead, registered beside each chain; slot event registered at each engine | | 84.03 | 104.71 | 756 s |
| 6, seed 2 | 04480d7 | prefetch FIFO head from a fabric register, handshake ready registered | 93.38 | 89.24 | 633 s |

Target 122.94 MHz (conv) and 125 MHz (sys). ctl, dac, rx0 and rx1 were met in every run (ctl at least 69.8 MHz against 50, dac at least 179 MHz, rx at least 172 MHz).

Run 4 moved the conv limit into the TX gate: the prefetch FIFO's block RAM output (4.10 ns clock-to-out) fed the gate's slot window compare, whose result drives the FIFO read in the same cycle. Run 6 took the head from a fabric register, which removed 3.7 ns from that path. Its sys limit moved to the snapshot of the sys status (the ready of a 146-bit held word fanned out as a clock enable), fixed by registering ready, and then to the downlink frame receiver, whose logic the unconstrained placer spread over 40 rows:

```
conv: chain[3].tx_slot_local -> chain[1].prefetch.read_data CE, 10.71 ns (2.02 logic, 8.69 routing)
      Net chain[0].tx_slot_local[2] (72,50) -> (85,66) 3.08 ns
sys:  downlink.port[1].receiver.body_offset -> length_control, 11.21 ns (1.48 logic, 9.73 routing)
      Net ... (48,35) -> (50,27) 4.92 ns
```

The conv path shows that Yosys merged the four chains' boundary registers (equal inputs) into one, so three chains reached them across the die. Run 7 keeps the copies. Both remaining limits are routing across distances that a floorplan region would bound, so run 7 also places with the regions (`FLOORPLAN=1`, heap placer) for comparison.

Not checked in these runs: hold, the crossings' routed delays, variant B.
