# SRAM unit bench, exact reads

Nine copies of the SRAM controller, each with one fault written by hand, were run against the unit bench of commit 58ad09f. It missed five of them. Its reference accepted the old or the new data for any read taken within 7 cycles of a write to the same address, and its smallest address pools (8 addresses for the parity run, 64 elsewhere) seldom put a read and a queued write of one address together. The faults it missed change only which of those two words a read returns, or only the bandwidth.

The bench now expects one word for every read, from the outcomes in the SRAM controller chapter, section Requests that meet. It applies each write in the cycle it is taken, port 0 before port 1, and a read sees the writes of its own cycle. New runs use a pool of three addresses at four rate settings, the words around the wrap of the downlink ring and of the address range, and a directed case that writes one address into the last two entries of a queue and the first, reading it in the same cycles, then adds writes of the other port and of both ports in one cycle. A run at exact line rate compares the read and deselect shares with the table of Bandwidth and latency. The earlier checks are kept. The hand-over summary counted a turn only between neighbouring cycles, so it had reported 0 turns since the deselect cycle was added. It now counts a read and a write on either side of a deselect cycle as a turn.

## Faults

Each fault was applied with `sed` to a copy of `rtl/sram/` and built with the sources and options of `tb/unit/sram/run.sh`. The faults are not rows of `tests/faults.csv`, whose rows are drawn by `flow/plant_faults.py`. Three of the changes were rewritten for the lines as they now stand, with the same effect.

| Fault | File | Change |
|---|---|---|
| no_forward | `sram_controller.sv` | read data always from the pins, never from a queued write |
| no_turn_read | `sram_controller.sv` | `WRITE` goes to `READ` without the deselect cycle |
| no_turn_write | `sram_controller.sv` | `READ` goes to `WRITE` without the deselect cycle after a read |
| port_order | `sram_controller.sv` | `order[0]` replaced by `queue_count[0] == 0` |
| older_region_first | `sram_write_buffer.sv` | the lookup prefers matches at or above the tail |
| tail_without_push | `sram_write_buffer.sv` | the lookup's tail leaves out a push of the same cycle |
| lookup_port_wrong | `sram_controller.sv` | port 1's match is used only when port 0 has none |
| no_same_cycle | `sram_write_buffer.sv` | a write pushed in the cycle of the read is not matched |
| burst_level_2 | `sram_controller.sv` | `BURST_LEVEL` 2 |

## Results

| Fault | Bench of 58ad09f | This bench | First failure with this bench |
|---|---|---|---|
| none | 70,353 passed | 161,132 passed | |
| no_forward | caught, 112 failed | caught, 8,031 failed | read of 00000 taken in cycle 160 gave 61bdcb46, expected a22377fc |
| no_turn_read | caught, 1 failed | caught, 1 failed | dq-overlap |
| no_turn_write | caught, 1 failed | caught, 1 failed | dq-overlap |
| port_order | caught, 35 failed | caught, 675 failed | read of 1d057 taken in cycle 490 gave 7726ab8b, expected 762b29f3 |
| older_region_first | missed | caught, 721 failed | read of 2a5a5 taken in cycle 60127 gave a17165c2, expected fc99df88 |
| tail_without_push | missed | caught, 1,058 failed | read of 2a5a5 taken in cycle 60127 gave a17165c2, expected fc99df88 |
| lookup_port_wrong | missed | caught, 1,079 failed | read of 10123 taken in cycle 60057 gave 07b8d97d, expected f8b2aa0c |
| no_same_cycle | missed | caught, 2,202 failed | read of 13039 taken in cycle 424 gave 3ecd3ac2, expected 4d6e058d |
| burst_level_2 | missed | caught, 22 failed | directed requests are taken in the cycle they are offered |

The four lookup faults were also run against two cut-down copies of the bench, one without the three-address and wrap runs and one without the queue wrap case. Each copy caught all four, so either run finds them alone. With `BURST_LEVEL` 2 the line-rate run gives the reader 30.00% of the cycles with 20.00% deselect cycles when both ports write, and 58.34% with 16.66% with one port.

The unmodified controller gives these shares, against 43.8 to 44.1% and 5.9 to 6.3%, and 66.7% and 8.3%, in the chapter:

```
both ports at line rate: 50.00% writes, 44.09% reads, 5.88% deselect cycles
one port at line rate: 25.00% writes, 66.65% reads, 8.34% deselect cycles
53680 reads checked, 152 parity errors, 0 cycles with both sides driving, 0 protocol errors
dq hand-over: 0 overlaps in 4919 write-then-read turns, 0 in 4919 read-then-write turns
161132 passed, 0 failed
```

The suite took 27 s through `flow/run_tests.py sram` from an empty build folder, of which the simulation is 2.6 s.

## Not checked

A read of an address written in the 16 cycles before the mid-traffic reset is still not checked until the address is written again. The controller chapter allows a queued write to wait up to 31 cycles, so a write lost at the reset could be older than that window. No read failed for that reason with the bench's fixed seed. The queue wrap case relies on each queue filling its entries in order from the reset, which the bench cannot see. If that changed, the case would still check exact reads but might no longer straddle the wrap.
