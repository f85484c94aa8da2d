# Library testbenches: dual-clock FIFO and region link

`tb/unit/lib/run.py` adds unit testbenches for `async_fifo` and `region_link`, run as the suites `async-fifo` and `region-link` of `flow/run_tests.py`. The Library testbenches chapter of the verification document gives their scenarios and checks.

## Dual-clock FIFO

The FIFO in the tree fails the reset rule of the specification (Resets) after a write reset. Its read side stays in reset for three read cycles after the write reset ends, through its peer synchronizer, but the write side is released at once and takes words in those cycles. The words are not lost, because the read side picks up the write pointer when it is released. The testbench fails the `write_reset` case in every configuration where a write edge falls inside those three read cycles, and the `both_resets` case whenever the write reset is released last. With a read clock five times faster than the write clock the window closes before the next write edge, so `fast-read` passes.

```
FAIL sys-conv/8 write_reset (202 of 4007 checks failed)
  FAIL 76080000 ps, write_reset: write_full low with the read side still in reset, 8000 ps after the write reset ended
  FAIL 76088000 ps, write_reset: write_full low with the read side still in reset, 16000 ps after the write reset ended
FAIL sys-conv/8 both_resets (40 of 4410 checks failed)
```

Both cases are listed in `tests/known_misses.txt` until the FIFO is changed. A copy of the FIFO whose write-side peer synchronizer takes the read side's whole reset (its own and the one caused by the write side) passed all 36 cases. Four faults planted in that copy were each caught:

| Fault in the corrected copy | Cases failed | First failure |
|---|---|---|
| read side not held by a write reset | 18, `write_reset` and `both_resets` | read_empty low with the write reset asserted |
| `write_full` without the peer reset | all 36 | read 10000009, expected 10000004 |
| peer synchronizer of 40 stages | 27, every scenario with a reset | no write taken within 6 write cycles after both sides left reset |
| read pointer reset to 1 | all 36 | read 00000000, expected 10000009 |

| Tree | Cases | Time |
|---|---|---|
| FIFO as committed | 20 passed, 16 failed (all listed) | 11 s from an empty build folder |
| corrected copy | 36 passed, 0 failed | 12 s |

## Region link

`rtl/lib/region_link.sv` is not in the tree yet, so the suite reports the case `missing`, which `tests/known_misses.txt` lists. The testbench was written against a stand-in credit-based link kept outside the tree, with the ports and parameters of the link: `STAGES` forward registers, a receive FIFO of `DEPTH` entries and `STAGES` registers on the credit return. The stand-in passed all 63 cases (56 simulation cases over seven pairs of `STAGES` and `DEPTH` with two seeds, and seven structure cases) in 38 s. At line rate it carried 400 words in 400 cycles at the default depths and at a `DEPTH` of 12, and 200, 266 and 250 words at the three depths below the round trip.

| Fault in the stand-in | Result |
|---|---|
| one credit above `DEPTH`, a word arriving at a full FIFO dropped | 28 cases fail, for example `delivered 10007a, expected 100079` |
| `source_ready` also high with `destination_ready`, `destination_valid` also high with a source transfer | all 63 cases fail, the structure case with `combinational path from destination_ready to source_ready` and `combinational path from source_valid to destination_valid` |
| FIFO count not cleared by reset | 34 cases fail, for example `destination_valid high during reset` |

The three depths below the round trip (2 with one stage, 4 with two and 5 with three) assume that the link accepts any `DEPTH` from 2 and only loses throughput below the round trip. A link that rejects such depths at elaboration fails those builds and structure cases, because the runner treats an elaboration-time `$error` as a failed build although Verilator reports it as a warning under `-Wno-fatal`.
