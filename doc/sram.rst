SRAM controller
===============

``sram_controller`` runs the external 256K x 36 pipelined no-turnaround synchronous SRAM at 125 MHz on the sys clock. It serves two write ports and one read port, one access per cycle, chosen round robin. Each word holds 32 data bits and 4 parity bits (bit 32+k is the even parity of byte k, ``qru_pkg::byte_parity``). Parity is generated on write and checked on read. Address, controls and write data leave from registers in the I/O cells, read data enters through a delayed input register, and the SRAM clock is forwarded from an I/O cell so that its rising edge falls in the middle of each sys cycle.

====================== ======================================================================
Module                 Contents
====================== ======================================================================
``sram_controller``    write buffers, arbiter, command and data pipelines, read data path
``sram_write_buffer``  two-entry buffer of one write port
``sram_io``            ``ODDRX1F``, ``OFS1P3BX``, ``BB``, ``DELAYG`` and ``IDDRX1F`` cells
``ecp5_io_cells``      synthesis declarations of ``BB`` and ``OFS1P3BX`` (``SYNTHESIS`` only)
====================== ======================================================================

Ports
-----

====================== ==== ==========================================================================
Signal                 Dir  Meaning
====================== ==== ==========================================================================
``write_valid[p]``     in   port p offers a write
``write_ready[p]``     out  port p has room in its buffer, and the write is taken when both are high
``write_address``      in   word address of port p in bits 18p+17:18p
``write_data``         in   data of port p in bits 32p+31:32p, to which the controller adds the parity
``read_valid``         in   a read is offered
``read_ready``         out  the read is issued in this cycle if ``read_valid`` is high
``read_address``       in   word address of the read
``read_data_valid``    out  ``read_data`` holds the word of a read, in the order the reads were taken
``read_data``          out  data bits of the word
``read_parity_error``  out  with ``read_data_valid``, at least one byte of the word has bad parity
====================== ==== ==========================================================================

All ready signals depend on registers only, never on a valid input. ``write_ready[p]`` is high while that port's buffer has a free entry. ``read_ready`` is high when no buffered write is ahead of the read in the round robin, so a read is issued in the cycle it is taken. The ready signals are low while ``reset`` is asserted and in the first cycle after it ends.

Arbitration
-----------

The three requesters are served in the order write 0, write 1, read, starting after the one served last. The writes are represented by the heads of their buffers and the read by ``read_valid``. If the read's turn comes and ``read_valid`` is low, the slot goes to the next buffered write, and a slot with no request is an idle cycle with the part deselected. Each buffer holds two entries, so a port can write in every cycle when it is alone, and a buffered write is issued at most 6 cycles after it was taken.

The read latency is fixed. ``read_data_valid`` rises 7 cycles after the cycle in which ``read_valid`` and ``read_ready`` were both high, and responses never overtake each other.

The peak load is both write ports at line rate (one word in 4 cycles per port) and the reader streaming 15,360 words in a slot of 62,500 cycles, which is 2 x 1/4 + 15,360 / 62,500 = 75% of the cycles. In the unit testbench at this load, with the reader asking in every cycle, no write port waited more than 2 cycles for ``write_ready``.

Requests that meet
------------------

====================================================================== =================================
Requests                                                               Outcome
====================================================================== =================================
read of an address taken 7 or more cycles after a write to it          returns the written data
read of an address taken fewer than 7 cycles after a write to it       returns the old or the new data
two writes to one address from one port                                the later one wins
writes to one address from both ports taken 7 or more cycles apart     the later one wins
writes to one address from both ports taken fewer than 7 cycles apart  either may win
requests on all three ports in one cycle                               round robin, one access per cycle
====================================================================== =================================

The downlink engine writes a slot long before it reads it, so none of the undefined cases occurs in normal operation.

Pins
----

================= ====================================================================================
Pin               Use
================= ====================================================================================
``sram_clock``    sys clock from an ``ODDRX1F`` with inputs 0 and 1, rising in the middle of the cycle
``sram_ce_n``     low for a read or a write, high for an idle cycle (deselect)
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

A reset deselects the part at the next sys edge, releases DQ at once and drops every pending access, including the data cycle of a write whose address has already left. That address is written with whatever the undriven bus holds, so its contents are undefined after a reset. Reads taken before the reset produce no ``read_data_valid``.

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

Bus hand-over. After a read, the part stops driving at most 2.6 ns after its clock edge, and the FPGA starts driving a following write no earlier than 3.1 ns after that edge, so a gap of 0.5 ns remains. The FPGA's own drive for that write starts at 26 ns at its pins, 3 ns after the read data has been sampled. After a write, the FPGA keeps driving until half a period after the ``sram_clock`` edge that takes the data, while the part may start driving the data of a following read 1.0 ns after that edge. Both drivers can therefore be on together for 2.1 to 3.9 ns at every write followed by a read. Neither side samples the bus during that time, so the data are not affected, but the overlap is an electrical stress on the DQ drivers. A drive enable that changes on both clock edges would remove it. The ECP5 offers that only in its DDR memory mode, which this interface does not use.

Simulation model
----------------

The RTL models of the I/O cells have no delays, so a testbench model of the part must add the part's clock-to-output time and the board round trip itself. For the data of an address taken at ``sram_clock`` edge n, the model must drive ``sram_dq`` from between 4 and 10 ns after edge n+1 until between 2 and 4 ns after edge n+2, and release it otherwise. The unit testbench model uses 6 ns and 3 ns. A model that drives its data directly at its clock edges makes the controller return the word of the following access.

Unit testbench
--------------

``tb/unit/sram/run.sh`` builds and runs ``sram_tb`` under Verilator. It ends with ``N passed, N failed``. The testbench runs the controller against a pipelined no-turnaround model of the part with random mixed traffic on all three ports. It checks every read against a reference that follows the outcomes above, the fixed latency of every read, the ordering, that the part and the controller never drive the bus at the same time in simulation, and that every access loads its address. It also runs the peak load of both writers at one word in 4 cycles with the reader always asking, injects single-bit errors into data and parity bits of stored words, and resets the controller in the middle of traffic with requests present in the first cycle after the reset.
