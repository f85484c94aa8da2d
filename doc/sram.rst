SRAM controller
===============

``sram_controller`` runs the external 256K x 36 pipelined no-turnaround synchronous SRAM at 125 MHz on the sys clock. It serves two write ports and one read port with one access per cycle. Writes are queued per port and leave in bursts, in the order they were taken, and reads are issued between the bursts in the cycle they are taken. A deselect cycle separates a read from a write in either order, so the FPGA and the part never drive DQ at the same time. A read finds a write that is still queued, so the queues are invisible at the ports. Each word holds 32 data bits and 4 parity bits (bit 32+k is the even parity of byte k, ``qru_pkg::byte_parity``). Parity is generated on write and checked on read. Address, controls and write data leave from registers in the I/O cells, read data enters through a delayed input register, and the SRAM clock is forwarded from an I/O cell so that its rising edge falls in the middle of each sys cycle.

====================== ======================================================================
Module                 Contents
====================== ======================================================================
``sram_controller``    write queues, burst scheduling, command and data pipelines, read data path
``sram_write_buffer``  eight-entry queue of one write port, with the lookup for reads
``sram_io``            ``ODDRX1F``, ``OFS1P3BX``, ``BB``, ``DELAYG`` and ``IDDRX1F`` cells
``ecp5_io_cells``      synthesis declarations of ``BB`` and ``OFS1P3BX`` (``SYNTHESIS`` only)
====================== ======================================================================

Ports
-----

====================== ==== ==========================================================================
Signal                 Dir  Meaning
====================== ==== ==========================================================================
``write_valid[p]``     in   port p offers a write
``write_ready[p]``     out  port p has room in its queue, and the write is taken when both are high
``write_address``      in   word address of port p in bits 18p+17:18p
``write_data``         in   data of port p in bits 32p+31:32p, to which the controller adds the parity
``read_valid``         in   a read is offered
``read_ready``         out  the read is issued in this cycle if ``read_valid`` is high
``read_address``       in   word address of the read
``read_data_valid``    out  ``read_data`` holds the word of a read, in the order the reads were taken
``read_data``          out  data bits of the word
``read_parity_error``  out  with ``read_data_valid``, at least one byte of the word has bad parity
====================== ==== ==========================================================================

All ready signals are registers. ``write_ready[p]`` is high while that port's queue has a free entry. ``read_ready`` is high in the read phase below, and a read is issued in the cycle it is taken. The ready signals are low while ``reset`` is asserted and in the first cycle after it ends.

Scheduling
----------

The controller is always in one of four phases. Each phase decides what the bus does in its cycle, and the next phase is registered.

================= ===================================== =================================================
Phase             Bus cycle                             Next phase
================= ===================================== =================================================
``READ``          a read if ``read_valid`` is high      ``READ`` until a burst is due, then
                                                        ``TURN_TO_WRITE`` if a read was issued in this
                                                        cycle, else ``WRITE``
``TURN_TO_WRITE`` deselect                              ``WRITE``
``WRITE``         the oldest queued write               ``WRITE`` while writes remain, counting those
                                                        taken in this cycle, else ``TURN_TO_READ``
``TURN_TO_READ``  deselect                              ``WRITE`` if a burst is due, else ``READ``
================= ===================================== =================================================

A burst is due in a cycle in which, from registers alone, at least one of the following holds:

* both queues together hold ``BURST_LEVEL`` writes,
* one queue holds ``BURST_PORT_LEVEL`` writes,
* the oldest queued write has waited ``BURST_WAIT`` cycles.

==================== ======= ===============================================================
Parameter            Value   Meaning
==================== ======= ===============================================================
``QUEUE_DEPTH``      8       writes held by each port's queue
``BURST_LEVEL``      8       writes queued by both ports that make a burst due
``BURST_PORT_LEVEL`` 6       writes queued by one port that make a burst due
``BURST_WAIT``       14      cycles waited by the oldest queued write that make a burst due
==================== ======= ===============================================================

Writes leave in the order they were taken, and a write of port 0 goes before a write of port 1 taken in the same cycle. The controller keeps that order as one bit per queued write. Each queue keeps its addresses in flip-flops and the rest of each entry in two LUT RAM copies, one read at the head and one by the lookup.

A read returns the newest write to its address that is still queued, and a write taken in the same cycle as the read counts. In the cycle of the read both queues compare ``read_address`` with every queued address. In the next cycle each queue picks its newest match, and in the third the controller picks the newer of the two by their tags, a 5-bit count of the writes taken. At most 16 writes are queued, so the tags of queued writes differ by less than half their range. The word replaces the SRAM data when the read completes, and its parity is not checked. The lookup reads the entry two cycles after the compare, which is safe because no write leaves in the cycle of a read or the one after it, and a push never lands on an occupied entry.

The read latency is fixed. ``read_data_valid`` rises 7 cycles after the cycle in which ``read_valid`` and ``read_ready`` were both high, and responses never overtake each other. A queued write waits at most 31 cycles beyond the first cycle in which it could have left (14 until its burst is due, 2 until the burst starts and one for each of at most 15 writes ahead of it), and at most 16 cycles when both ports write at line rate.

Bandwidth and latency
---------------------

A slot of 62,500 sys cycles needs 15,360 reads (24.6% of the cycles) and the same number of writes on average. At the peak both ports write at line rate, one word in 4 cycles each, which is 50% of the cycles. Each burst costs at most two deselect cycles, one before it if a read was issued in the cycle it became due, and one after it.

When the reader asks in every cycle, as it does while it fills the prefetch FIFOs, the bus settles into a repeating pattern of R reads, a deselect, a burst and a deselect. The burst writes everything that arrived during the pattern, so with a write share w the pattern is P = (R + 2) / (1 − w) cycles long.

* With both ports at line rate (w = 1/2) a read run ends when 8 writes are queued, which takes R = 14 or 15 cycles depending on the phase of the two ports. P = 2 x (R + 2) is 32 or 34 cycles, with bursts of 16 or 17 writes.
* With one port at line rate (w = 1/4) the read run ends when the oldest write has waited 14 cycles, R = 16, and P = 4/3 x (R + 2) is 24 cycles with bursts of 6 writes.

======================== =========== ======== ================ ================ ==================
Load                     Pattern     Writes   Reads available  Deselect cycles  Deselects per slot
======================== =========== ======== ================ ================ ==================
both ports at line rate  32 to 34    50%      43.8 to 44.1%    5.9 to 6.3%      up to 3,906
one port at line rate    24          25%      66.7%            8.3%             up to 5,208
======================== =========== ======== ================ ================ ==================

At the peak of the specification, writes, reads and deselect cycles take at most 50 + 24.6 + 6.3 = 80.9% of the cycles, against 75% without deselect cycles. Each port writes its frames at line rate, and the one-port pattern has the most deselect cycles per write, so on average they take no more than 24.6 + 24.6 + 8.3 = 57.5%.

A read waits for ``read_ready`` while a burst and its deselect cycles last. With both ports at line rate a burst becomes due at 8 queued writes, each port adds at most one more before the first write leaves, and the queue then gains one word in every 2 cycles while it drains one per cycle. The burst therefore ends within 20 writes, and a read waits at most 22 cycles (19 in the patterns above).

The TX reader has two deadlines, both given in the Downlink engine chapter (Decision lead and TX reader). After a silent slot it must fill every prefetch FIFO before the earliest transmit boundary. With both ports at line rate it gets at least 14 cycles in 32, so the 2,048 words of variant A take at most 4,682 cycles and the lead needed is 4,682 + 1,040 = 5,722 cycles against the reset value of 8,000, a margin of 2,278 cycles (18.2 us). Variant B needs 2,341 + 1,040 = 3,381 cycles. The chapter's bound of one read in 3 cycles therefore remains safe. Once a FIFO runs, its 508 words last 8,268 cycles in variant A and 4,134 in variant B, so a read that waits 22 cycles is never late.

The queue depth follows from the deselect cycles. At the peak the reader gets 1/2 − 2/P of the cycles, and it needs more than the one in 3 that the decision lead assumes, so P must exceed 12 cycles and a burst must hold more than 6 writes, which two entries per port could not. ``BURST_LEVEL`` is 8 so that the pattern at the peak is 32 cycles long. At line rate a port queues at most 5 writes before its burst starts. ``BURST_PORT_LEVEL`` leaves 2 free entries for the cycles in which a burst starts, for a port that is faster than line rate for a while. In the unit testbench at the peak load, where a port can offer a word in every cycle, no write port waited more than 2 cycles for ``write_ready``.

Requests that meet
------------------

====================================================================== ==========================================
Requests                                                               Outcome
====================================================================== ==========================================
read of an address taken in the same cycle as a write to it, or later  returns the data of the newest such write
read of an address taken before a write to it                          returns the data from before that write
two writes to one address                                              the one taken later wins. Taken in one
                                                                       cycle, the write of port 1 wins
requests on all three ports in one cycle                               both writes are queued and the read is
                                                                       issued if ``read_ready`` is high
====================================================================== ==========================================

A queued write counts as written for the commit rule of the Downlink ring chapter, because every later read finds it and every later write leaves after it.

Pins
----

================= ====================================================================================
Pin               Use
================= ====================================================================================
``sram_clock``    sys clock from an ``ODDRX1F`` with inputs 0 and 1, rising in the middle of the cycle
``sram_ce_n``     low for a read or a write, high for an idle cycle and at every turn (deselect)
``sram_we_n``     low for a write
``sram_adv_ld``   always low, every access loads a new address
``sram_bw_n``     always 0000, every write writes all four bytes
``sram_address``  word address
``sram_dq``       32 data bits and 4 parity bits, driven only during the data cycle of a write
================= ====================================================================================

The part takes the address and controls on the ``sram_clock`` edge half a cycle after the sys edge that launches them. Write data is launched two cycles after its address and is taken by the part on the ``sram_clock`` edge in the middle of that cycle. The part drives read data after the next ``sram_clock`` edge, and the controller samples it three cycles after the address left, on a sys rising edge, after a fixed input delay of 80 taps (about 2 ns). The drive enable of each DQ pin is the tristate register of its I/O cell and switches on sys rising edges, which fall in the middle between two ``sram_clock`` edges. Output enable, clock enable, sleep and mode of the part are strapped on the board.

===================== ======== ==========================================================
Parameter             Default  Meaning
===================== ======== ==========================================================
``CAPTURE_CYCLES``    3        sys cycles from the address launch to the read data sample
``CAPTURE_FALLING``   0        sample on the falling edge half a cycle later instead
``INPUT_DELAY_TAPS``  80       ``DELAYG`` value on every DQ input
===================== ======== ==========================================================

The read latency is ``CAPTURE_CYCLES`` + 4 cycles. The three parameters are set from the board's real delays, which the timing budget below can only assume.

Reset
-----

A reset deselects the part at the next sys edge, releases DQ at once and drops every pending access. Queued writes are lost, and so is the data cycle of a write whose address has already left. That address is written with whatever the undriven bus holds, so its contents are undefined after a reset. Reads taken before the reset produce no ``read_data_valid``.

Timing budget
-------------

All times are relative to the sys rising edge that launches the address, with a period of 8 ns. The FPGA, board and part figures are assumed and must be replaced by the data sheet values of the grade 8 device and of the SRAM part chosen, and by the board's trace lengths.

================================================================ ============== ===========================
Figure                                                           Value          Source
================================================================ ============== ===========================
I/O register clock-to-out (``ODDRX1F``, ``OFS1P3BX``), LVCMOS33  2.0 to 4.5 ns  assumed, ECP5 grade 8
skew between the outputs of the interface                        ±0.5 ns        assumed
error of the ``sram_clock`` rising edge (clock duty cycle)       ±0.3 ns        assumed
``IDDRX1F`` setup and hold at the pin, no delay                  0.5, 1.0 ns    assumed
``DELAYG`` delay, 80 taps                                        2.0 ns         assumed 25 ps per tap
board flight time, each way                                      0.6 ns         assumed
trace mismatch within the interface                              ±0.1 ns        assumed
part setup and hold (tS, tH)                                     1.2, 0.3 ns    assumed, 250 MHz-class part
part clock to output (tCO), output hold (tDOH)                   2.6, 1.0 ns    assumed, 250 MHz-class part
part clock to low and high impedance (tCLZ, tCHZ)                1.0, 2.6 ns    assumed, 250 MHz-class part
================================================================ ============== ===========================

Address, controls and write data at the part. They change half a period away from the ``sram_clock`` edge on either side.

====================================================== ======= ======
Item                                                   Setup   Hold
====================================================== ======= ======
half period                                            4.0 ns  4.0 ns
less output skew, clock edge error and trace mismatch  3.1 ns  3.1 ns
required by the part                                   1.2 ns  0.3 ns
margin                                                 1.9 ns  2.8 ns
====================================================== ======= ======

Read data at the FPGA pins. The part drives the data of an address taken at the ``sram_clock`` edge 4 ns after launch from the edge at 12 ns, and the controller samples at 24 ns.

=============================================================== ================================================
Item                                                            Value
=============================================================== ================================================
data valid from (latest)                                        12 + 4.5 + 0.3 + 0.6 + 2.6 + 0.6 + 0.1 = 20.7 ns
data valid until (earliest)                                     20 + 2.0 - 0.3 + 0.6 + 1.0 + 0.6 - 0.1 = 23.8 ns
window needed at the pin, sample at 24 ns after a 2.0 ns delay  21.5 to 23.0 ns
margin, setup and hold                                          0.8 ns, 0.8 ns
=============================================================== ================================================

Bus hand-over. The part drives the data of a read taken at ``sram_clock`` edge n from tCLZ after edge n+1 until tCHZ after edge n+2. The FPGA drives the data of a write taken at edge n from half a period before edge n+2 until half a period after it, because its drive enable is the tristate register of the I/O cell and switches on sys rising edges only. Back to back, a write followed by a read puts both drivers on the bus for up to 3.9 ns, and a read followed by a write for up to 0.7 ns at the FPGA end of the trace. The deselect cycle at every turn moves the second driver one period later. The tables give the worst case at each end of the trace, in ns after the ``sram_clock`` edge at the FPGA pins that takes the write data (write then read) or after which the part releases the bus (read then write). The clock-to-out of the FPGA is common to ``sram_clock`` and the DQ cells, so it cancels.

Write followed by read, with a deselect cycle between them.

========================================================= =========== ===========
Term                                                      Part pins   FPGA pins
========================================================= =========== ===========
half a period                                             4.0         4.0
output skew (assumed)                                     0.5         0.5
trace mismatch (assumed)                                  0.1
data flight time (assumed)                                0.6
FPGA stops driving, latest                                5.2         4.5
one period                                                8.0         8.0
clock flight time (assumed), and back for the FPGA pins   0.6         1.2
trace mismatch (assumed)                                              −0.1
``sram_clock`` edge error (assumed)                       −0.3        −0.3
tCLZ (assumed)                                            1.0         1.0
part starts driving, earliest                             9.3         9.8
gap                                                       4.1         5.3
gap without the deselect cycle                            −3.9        −2.7
========================================================= =========== ===========

Read followed by write, with a deselect cycle between them.

========================================================= =========== ===========
Term                                                      Part pins   FPGA pins
========================================================= =========== ===========
clock flight time (assumed), and back for the FPGA pins   0.6         1.2
trace mismatch (assumed)                                              0.1
``sram_clock`` edge error (assumed)                       0.3         0.3
tCHZ (assumed)                                            2.6         2.6
part stops driving, latest                                3.5         4.2
one and a half periods                                    12.0        12.0
output skew (assumed)                                     −0.5        −0.5
trace mismatch (assumed)                                  −0.1
data flight time (assumed)                                0.6
FPGA starts driving, earliest                             12.0        11.5
gap                                                       8.5         7.3
gap without the deselect cycle                            0.5         −0.7
========================================================= =========== ===========

A negative gap is an overlap. It would not corrupt data, because neither side samples the bus while both drive, but it would stress the DQ drivers. A drive enable that switches on both clock edges could remove the read-to-write overlap without a deselect cycle. The ECP5 offers that only in its DDR memory mode, which this interface does not use.

Simulation model
----------------

The RTL models of the I/O cells have no delays, so a testbench model of the part must add the part's clock-to-output time and the board round trip itself. For the data of an address taken at ``sram_clock`` edge n, the model must drive ``sram_dq`` from between 4 and 10 ns after edge n+1 until between 2 and 4 ns after edge n+2, and release it otherwise. The unit testbench model uses 6 ns and 3 ns. A model that drives its data directly at its clock edges makes the controller return the word of the following access.

Unit testbench
--------------

``tb/unit/sram/run.sh`` builds and runs ``sram_tb`` under Verilator. It ends with ``N passed, N failed``. The testbench runs the controller against a pipelined no-turnaround model of the part. Every read is checked against the one word that the outcomes of Requests that meet allow. The reference applies each write in the cycle it is taken, port 0 before port 1, and a read returns the value after the writes of its own cycle. The testbench also checks the fixed latency of every read, the parity error flag, that the part and the controller never drive the bus at the same time in simulation, and that every access loads its address. From the drive windows at the pins and the figures of the timing budget, it checks that no turn of DQ overlaps at either end of the trace.

The runs are arranged so that requests on one address meet often.

=============== ================================================================================================
Run             Traffic
=============== ================================================================================================
random          random requests on all three ports over 64 addresses
three addresses four settings of the write and read rates, 10,000 cycles each
ring wrap       the last two and the first two words of the downlink ring, then the last and the first word of
                the part
queue wrap      three writes of one port to one address, in the last two entries of its queue and the first,
                the second and third with a read in the same cycle, then a newer write of the other port and
                a write of both ports in one cycle, each followed by a read, all while the writes are queued
peak load       both writers at one word in 4 cycles on average and the reader always asking
line rate       one word in exactly 4 cycles on both ports, then on port 0 alone, with the reader always asking
parity errors   single-bit errors injected into data and parity bits of stored words
reset           a reset in the middle of traffic, with requests in the first cycle after it
=============== ================================================================================================

The queue wrap run relies on each queue filling its entries in order from the reset, so the next entry is the count of writes taken on that port since the reset, modulo 8. No burst is due during it, so every request must be taken in the cycle it is offered. At line rate the reader must get at least 43.7% of the cycles with deselect cycles taking at most 6.3% (both ports), and at least 66.6% with at most 8.4% (one port), against the table of Bandwidth and latency. A read of an address written in the 16 cycles before a reset is not checked until the address is written again.
