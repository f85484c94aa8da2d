# Full-size runs of the design with the gain and power change

Four seeds of B were placed and routed from the netlist of commit c154b17 (the gain and power change, the downlink closure changes with the disjoint bottom sub-regions, the stripe shares of 10:9, the two-step route of `flow/pnr.sh`), and four seeds of A from the netlist of 3bcd73c plus its known-miss entry (the same, with A's shared gain multiplier and the shared converter training). These are not release runs: they ran side by side with each other, with coverage, gate-level and test runs and other simulations, at load 10 to 21 on 15 cores. The checks are those of the release (`report_pnr.py`, `report_paths.py`, `check_hold.py`, `check_crossings.py`, `check_placement.py`).

| Run | Placed | sys (MHz) | conv (MHz) | Hold | Crossings | Placement | Bitstream | Time |
|---|---|---|---|---|---|---|---|---|
| B seed 1 | no: the heap legaliser gave up at iteration 14 | - | - | - | - | - | - | 4,155 s |
| B seed 2 | yes | 141.78 | 144.91 | pass, 0.074 ns | pass | pass (repair found none outside) | yes | 4,890 s |
| B seed 3 | yes | 124.98 (missed by 0.001 ns) | 151.70 | pass, 0.074 ns | pass | pass | no (clock missed) | 4,273 s |
| B seed 4 | yes | 148.59 | 146.76 | pass, 0.074 ns | pass | pass after repair | yes | 2,989 s, routed again 6 min |
| A seed 1 | no: the heap legaliser gave up | - | - | - | - | - | - | 2,707 s |
| A seed 2 | no: the heap legaliser gave up | - | - | - | - | - | - | 1,946 s |
| A seed 3 | still placing at 23:15 UTC (fifth heap iteration) | | | | | | | |
| A seed 4 | no: the heap legaliser gave up | - | - | - | - | - | - | 2,031 s |

B seed 1 and A seeds 1, 2 and 4 stopped in placement with the same error (B seed 1 shown):

```
Info:     at iteration #14, type ALL: wirelen solved = 228957, spread = 376961, legal = 466383; time = 48.32s
ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.
```

The heap legaliser counts every attempt over all cells and gives up past eight attempts per cell, whatever `--placer-heap-cell-placement-timeout` says. No run of release 1.0 and none of the downlink runs without the gain change (`runs/downlink-closure.md`) stopped this way. Between those and these runs came the gain and power change, which grows the timer and control regions of A to 67 and 69% of their flip-flop sites before spare, and the stripe shares of 10:9, which narrow A's RX stripes (69% of their flip-flop sites). Which of the two is the cause was not separated. B uses about 40% of the DSP region, so its failure points at the shell regions or at the same flip-flop control-set pressure that took 8,708 s of A's placement at d56af60 (`runs/router-a1.md`), in some region that this log does not name. B seed 1 was placed again with `--debug-placer`, which names every cell as the legaliser takes it. The placement is the same (the legal wirelength of every iteration matches). In its seventh iteration the legaliser made 199,686 attempts on 10,436 cells, and three flip-flops of the uplink slot buffer's write chain took a quarter of them:

```
16915 TRELLIS_FF uplink.buffer.write_port[1].stage[9].valid_TRELLIS_FF_Q
16903 TRELLIS_FF uplink.buffer.write_port[1].stage[1].hold_TRELLIS_FF_Q
15823 TRELLIS_FF uplink.buffer.write_port[1].stage[13].valid_TRELLIS_FF_Q
```

Every stage of a write chain has its own registered reset copy (`hold`), which clears the stage's two control flip-flops asynchronously. Each stage is therefore a control set of two flip-flops, 29 of them per write port, and each needs a tile of its own in the slots band, four logic rows high, where 70% of the tiles already hold flip-flops (B seed 2's placement). Of the 31 control sets of write port 1, 29 hold two flip-flops. This is a cause in the shell, not in the gain change or the stripes, and it explains why the failure is a matter of seed. The fix is to give a reset copy to a group of stages, so that the band holds a few large control sets; commit ec02ef0 does so with one copy per eight stages. The rerun had not reached iteration 14, where the first run gave up, when this was written.

B seed 4 first routed with two flip-flops of chain 0's receive stripe (`chain[0].rx_slot_local`) one column outside it, at (32, 28) and (32, 30), so the placement check failed. The annealer swaps cells without checking the region of the cell it displaces. `flow/region_repair.py`, now run before routing, moved both to free legal sites inside the stripe, and the route step run again on the same placement gave the figures above, with every check passing.

B seed 2 has no endpoint below a tenth of its period. B seed 3 misses sys by 0.02 MHz on the reader's prefetch space flag into the read link's ready input, 8.00 ns in 6 levels:

```
| sys_clock | downlink.reader (bottom) | downlink.read_link (bottom) | 2 | 8.00 ns | -0.00 ns | 6 | 82% |
  downlink.reader.prefetch_full -> downlink.read_link.source_ready
```

That is the path that the one registered space flag of 2d67e3d shortened. It still ends in the read link's credit logic in the same cycle.

The smallest hold margin after the assumed skew and derate is 0.074 ns on conv in both routed seeds (`chain[1].rx.pending_slot -> chain[1].rx.meter.slot`, skew 0.300 ns).

## Other runs of this round

`flow/run_tests.py` on commit 3a29a33 (the integrated design with the shared converter training) passed every suite, 166,378 checks and 0 failures, in 1,348 s at nice 5 beside the place and route runs:

```
dsp-chains                   32 passed    0 failed  exit 0 (245 s)
converter-io                648 passed    0 failed  exit 0 (160 s)
downlink                   1444 passed    0 failed  exit 0 (106 s)
top-level                    58 passed    0 failed  exit 0 (1187 s)
four-state                   90 passed    0 failed  exit 0 (123 s)
planted-faults                4 passed    0 failed  exit 0 (225 s)
166378 passed, 0 failed
```

On commit 95fd880 (the gain and power change before the shared converter training) line coverage from the top-level testbench was 95.1% against 90% (`flow/coverage.py`, 2,855 s), the four-state run passed 90 checks, and the full-length rate runs passed in both variants (2 passed, 61,440 bytes of IQ per slot each way, 983.04 Mb/s), in 1,563 s. `make model` failed there: the pipeline model passed (1,558,216 states, 240 s), but the message model was stopped at its 300 s limit with the machine at load 21 on 15 cores, where it took less than that at release 1.0. It counted as a failure. Run again on commit c440156 at load 2 to 8, `make model` passed: the message model with 2,813,185 states in 214 s, the pipeline model with 1,558,216 states in 147 s, and all 13 planted faults caught (778 s in all).

The placement of B seed 4 after the repair is `runs/placement-b-c154b17.png` (`flow/placement_picture.py` from its `placement.csv`).

A fresh clone of b1c16bd passed `.ci/run` with an empty HOME at nice 19, beside the place and route runs: lint, every test suite (166,383 passed, 0 failed), synthesis and packing of both variants (growth over release 1.0: A 1,980 LUTs against 1,706, reported as its listed known miss, B 930 against 955; EBRs A 2 of 2, B 1 of 1; multipliers A 0 of 3, B 2 of 2), the floorplan budget and the region crossings (0 groups in A and B, planted LUTs caught), in 1,555 s. The gate-level smoke test on the netlists of 95fd880 passed 10 checks in A and 10 in B.

B seed 1 was placed again from the netlist of ec02ef0, with the write chains' reset copies per group of eight stages. It stopped with the same error in its twelfth heap iteration, after 3,552 s (iterations 1 to 11 took 130 to 520 s each). The reset groups alone therefore do not let B seed 1 be placed, and where the legaliser churns in that netlist was not yet known when this was written.
