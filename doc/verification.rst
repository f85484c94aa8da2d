Top-level testbench
===================

The top-level testbench runs the whole engine, ``qru_top`` with ``SLOT_CYCLES`` = 3,072 and
``SLOTS_PER_PPS`` = 16, under Verilator with the board around it modelled in SystemVerilog. The
testbench checks protocol, counts and timing itself and logs every ADC sample it drives, every DAC
sample it receives and every uplink payload. ``tb/top/check_top.py`` then compares the uplink IQ
and the DAC samples bit for bit with the bit-exact model in ``model/``. A case passes only if the
simulator exits cleanly and both the testbench and the checker report a pass.

Short slots
-----------

Every size follows from ``SLOT_CYCLES``. The testbench and checker use these values.

=================================== ============== =====================================
Quantity                            Short slot     Full slot
=================================== ============== =====================================
slot length                         25 us          500 us
converter samples per slot          1,536          30,720
IQ words per slot                   768            15,360
words per fragment (payload)        96 (384 B)     1,920 (7,680 B)
IQ frame incl. FCS                  418 B          7,714 B
samples per antenna per slot, A/B   192 / 384      3,840 / 7,680
sys cycles per slot                 3,125          62,500
decision lead, uplink guard reset   400            8,000
ring size in words                  12,288         245,760
1PPS period (16 slots)              400 us         8 ms
=================================== ============== =====================================

Times that the cases scale from the full-size figures are scaled by 25/500. The overlap of two
duplicate copies becomes 0.5 us and the link outage 100 us.

Testbench
---------

The testbench top is ``tb/top/qru_top_tb.sv``. The host and scoreboard logic is in ``host.svh``
and the cases in ``cases.svh``. The ECP5 primitive models come from ``tb/prims/``.

============================ ==================================================================
Model                        Behaviour
============================ ==================================================================
``clock_source``             25 MHz oscillator, +30 ppm, drifting 0.05 ppm/us between -60 and
                             +60 ppm
``adc_source``               bit clocks at 245.76 MHz DDR, -15 ppm, the four frame clocks and
                             eight lanes with skews of 90, 170 or 250 ps. Converter c sends a
                             tone plus uniform noise from ``tests/cases/top/adc_tones.txt``.
                             Unfitted converters of variant B send random words.
``dac_sink``                 decodes each DAC sample from the rising edge of ``dac_clock[0]``,
                             checks that every frame clock reads 11110000 and that unfitted DACs
                             send zeros
``rgmii_phy`` (two)          receive clocks at +80 and -90 ppm, drifting 0.1 ppm/us in opposite
                             directions. In-band status between frames says link up, 1000 Mb/s,
                             full duplex. It can stop its receive clock mid-frame or between
                             frames, assert RX_ER and corrupt the FCS. On transmit it checks the
                             seven-byte preamble, SFD, FCS, TX_ER and a gap of 12 byte times.
``sram_model``               256K x 36 pipelined no-turnaround SRAM. Inputs are taken just
                             before the rising edge. Read data of the address taken at edge k
                             is driven from 3.4 ns after edge k+1 until 1.5 ns after edge k+2,
                             with noise in between. Write data is taken at edge k+2, byte writes
                             with the address. It flags a burst continue without a load, any
                             access above the ring and any byte written with bad parity.
SPI master                   mode 0 at 12.5 MHz, frame format of the interface specification
1PPS                         derived from the ADC clock offset, 20 us high
host                         sends, on the tick of slot n, the control packet for n+3 (and n+2
                             on the first tick of a timeline) and the downlink fragments of
                             n+2, fragment k on port k mod 2 or on the other port while a tick
                             reports that port down
============================ ==================================================================

The slot settings that the host sends cycle through ``tests/cases/top/slot_settings.txt`` by
slot number, so that every boundary changes the NCO frequency and phase.

Checks on every run
-------------------

========================== ====================================================================
Item                       Check
========================== ====================================================================
Ethernet and engine header destination is the server address register, source the local address,
                           EtherType 0xAEFE, header checksum, version 1, flags 0, sequence
                           number one more than the last frame on that port
tick                       64 bytes, once per slot on each port with consecutive slot numbers
                           (SFN wrap included), reserved fields zero, flags as the case
                           expects, counters within the range the case allows and never
                           decreasing
tick timing                on each port the tick SFD stays within 1 us of a fixed grid for the
                           whole timeline. The checker measures 0 to 2 us after the boundary
                           as seen at the ADC pins.
uplink frames              fragment k on port k mod 2, count 8, length 384, slot n sent after
                           the tick of slot n+1 on the same port, no fragment twice, all eight
                           fragments of every uplink slot except where the case allows a gap
registers                  reset values, read-only and unlisted addresses ignore writes,
                           counters at the end of the run against the expected drops
SRAM, DAC, RGMII           no protocol violation, no frame clock error, no transmit error
========================== ====================================================================

The checker aligns the model once per timeline. The ADC sample at the nominal boundary of the
first whole uplink slot is found by search back from that slot's tick. The DAC sample of the
first downlink slot with data is found the same way. Both alignments are then held for every
slot of the timeline, with each antenna's receive delay and transmit advance applied. The first
uplink slot of a timeline and the last DAC slot of a timeline are not compared, because their
history or their end is cut by the start or stop. A slot that may legitimately go out either as
data or as zeros is tried both ways, and one of them must match exactly.

``tb/top/test_check_top.py`` checks the checker. It builds a run from the model itself, which
must pass, and five copies with one fault each (an uplink word, a DAC sample, one DAC late by a
sample, a data slot expected as zeros, a late tick), which must all fail.

Running
-------

``make -C tb/top run ANTENNAS=4`` builds the simulator for one variant, runs the checker test
and the variant's cases three at a time, and ends with a line ``N passed, N failed``. It exits
non-zero on any failure. Variant A runs all twelve cases. Variant B runs the six whose data path
differs between the variants (``normal``, ``nco_switch``, ``tick_timing``, ``acceptance``,
``conv_restart``, ``tx_advance``). ``make -C tb/top run-all`` builds both variants and runs their
cases in one pool with one summary. ``full`` runs the normal and converter restart cases with
full-length slots and is kept outside CI. Run folders are kept under ``build/tb_top``, one per
variant and case. ``PLUSARGS=+spi_khz=6250`` halves the SPI clock for diagnosis.

On the shared machine a build took 85 s. A case took 35 s to 150 s, and the simulator ran at
about 10 us of simulated time per second, most of it spent in the scheduling of the primitive
models' delays. Both variants took about 14 minutes in all (two builds, 7.8 minutes for the
cases of variant A and 3.5 minutes for those of variant B), which is above the 10 minutes
aimed at for CI.

Cases
-----

Each case is a separate run named after the case.

==================== ================================================================== ========
Case                 What it does and checks                                            Finding
==================== ================================================================== ========
``normal``           Free-running start at SFN 100 slot 7, eight slots served with      R4
                     shuffled fragments and random stalls. Register resets, exact
                     uplink and DAC samples, ticks and counters. In variant A both
                     ports read the slot buffers at the same time.
``pps_wrap``         Start on 1PPS at SFN 1023 slot 15, ten slots through the SFN wrap. R5
                     First tick within 4 us of the PPS edge, PPS flag, CURRENT_SLOT,
                     ring continuous across the wrap.
``nco_switch``       Adjacent slots alternate between two NCO frequencies and phases in R1
                     both directions, exact compare across every boundary.
``tick_timing``      Seven slots at receive delay 0, then a new timeline at delays of   R2, R4
                     64 to 88 samples. Tick before the first uplink frame of its slot
                     on each port, tick latency and spread in both timelines.
``acceptance``       One frame per bad field with good checksum and FCS: fragment index R9
                     8, count 7, short and long payload length, slot 25, SFN 1024, type
                     5, version 2, bad header checksum, bad FCS, received length short
                     of the field, plus RX_ER, two foreign frames, a broadcast copy and
                     three bad control packets. Each bad frame comes where an accepted
                     one would corrupt a neighbour. Exact DAC samples of every slot,
                     frame, control, FCS and foreign counts.
``duplicates``       Copy B on port 1 starts 0.5 us after copy A on port 0 and fails    R10
                     its FCS, and the same with the ports swapped. Identical copies
                     started together at offsets of -8, 0 and +8 ns. A late copy with
                     other data after the fragment is complete. The slot plays copy A,
                     one drop per pair.
``incomplete``       Three slots each miss one fragment (one only as a bad-FCS copy).   R9
                     Zeros at the DACs, the zero-slot counter up by the next tick.
``link_loss``        Port 1 loses its receive clock mid-frame for 100 us while the host R12
                     fails over. Link flag, zeros, drop counts, clean frames after.
                     Port 0 then fails after the decision of the next slot (decision
                     lead 1,200) and stays down across its boundary, which must give a
                     zero slot.
``conv_restart``     Three complete slots queued, ADC clock stopped after three slot    R5, R11
                     events for 30 us, timer restarts on the next PPS at slot + 16
                     (same ring index). Resumed flag in the first tick only, first slot
                     zero and counted, fresh data on the stale ring entries, no drops,
                     conv clock absent in STATUS, PPS_COUNT.
``config_retention`` Delays, advances and default slot set, ADC clock stopped before    R11
                     the start, some of them written while it is stopped. Readback,
                     then a PPS start whose default-configured slots must match the
                     model with those settings.
``resets``           Port 1 receive clock stopped for 3 us after an odd and an even     R11
                     number of frames, with the next frame in the first clock cycle.
                     Board reset after an odd and an even number of slots, with an SPI
                     write and a frame starting as reset_n rises. No extra tick, frame
                     or register write.
``tx_advance``       TX_ADVANCE of antenna 0 goes from 0 to 8 during a slot. The next   R3
                     slot may be zero, every later slot exact on all antennas.
==================== ================================================================== ========

The board gives the testbench these ways to reset a domain alone. The conv and dac domains are
reset by stopping the ADC clock, and each rx domain by stopping that PHY's receive clock. The
sys and ctl domains have no reset of their own on the board and are reset only with all the
others through ``reset_n``.

Status
------

Each variant's cases were run against the tree as it stood, first as ``make run`` and then with
the SPI clock halved. No case passes. The checker test passes (12 of 12).

==================== ========== ========== ====================================================
Case                 A          B          First causes
==================== ========== ========== ====================================================
``normal``           failing    failing    SPI reads at 12.5 MHz, first-tick drops, SRAM reads
``pps_wrap``         failing    not listed as above, zero slot counted late
``nco_switch``       failing    failing    SPI, first-tick drops, SRAM reads
``tick_timing``      failing    failing    SPI, first-tick drops, SRAM reads
``acceptance``       failing    failing    SPI, first-tick drops, SRAM reads
``duplicates``       failing    not listed SPI, first-tick drops, SRAM reads
``incomplete``       failing    not listed SPI, first-tick drops, SRAM reads
``link_loss``        failing    not listed SPI, first-tick drops, SRAM reads
``conv_restart``     failing    failing    as above, counters cleared by the restart
``config_retention`` failing    not listed as above, zero slot counted late
``resets``           failing    not listed SPI, first-tick drops, SRAM reads
``tx_advance``       failing    failing    SPI, first-tick drops, SRAM reads
==================== ========== ========== ====================================================

At 12.5 MHz every SPI read returns its bits one place late (ID reads 0x28A90000), so every case
stops at bring-up. With the SPI clock at 6.25 MHz the engine starts, and these faults remain.

============================================================ ==================================
Observation                                                  Cases
============================================================ ==================================
control packets and downlink fragments sent on the first     all
tick of a timeline are dropped (8 frames and 2 control
packets at tick n+1), after power-up, a timer start and a
converter restart alike
the free-running flag (tick flag 4) is set only in the       all free-running cases
first tick
SRAM reads are taken late. With read data valid from 3.4 ns  all, DAC compare
after edge k+1 to 1.5 ns after edge k+2 the engine counts a
parity error on most reads (5,084 in ``normal``). With data
held to the next edge, antenna a received words a+1,
a+1+N, ... of each slot.
zero-slot and default-slot counters drop to zero after a     ``conv_restart``
converter clock loss, though counters are never cleared
with a 1PPS start a zero slot is counted two ticks later     ``pps_wrap``, ``config_retention``
instead of one
============================================================ ==================================

The remaining checks held where these faults left them testable. Uplink IQ matched the model
exactly on every antenna of both variants in every slot whose settings had arrived, including
the receive delays of ``tick_timing``. Ticks left 26 to 27 samples (0.43 us) after the boundary
on both ports at both receive delays. Frame, control and FCS drop counts in ``acceptance``,
``duplicates`` and ``incomplete`` exceeded the expected values by exactly the first-tick drops.
Link flags, failover and the zero-slot count after a failed link were as specified in
``link_loss``, and the board resets in ``resets`` gave no extra tick or register write. The
full-length runs, the tests on the synthesized netlist, the four-state run and coverage were not
run.

Limitations
-----------

Verilator is two-state, so the testbench cannot see X on a control output, and it detects a
fight on ``sram_dq`` only when the resolved value differs from what the SRAM model drives. The
MDIO bus has a pull-up and no PHY behind it. The PHY models do not check the receive-side setup
and hold window of the engine, only the data the MAC hands on.

Planted faults
==============

CI plants faults in copies of the design and its constraints and fails unless the project's own checks catch every one. The faults are listed in ``tests/faults.csv``, which ``flow/plant_faults.py`` writes by drawing lines at random and picking a fault for each from a fixed list of operators. The table is committed before any of its rows is run. A row leaves the table only when its line is gone or its fault does not build, and later draws only add rows. A fault shown to be equivalent stays listed with the reason, and another fault is drawn in its place.

Table
-----

============ ===============================================================================
Column       Content
============ ===============================================================================
id           ``F`` and a number
kind         ``rtl``, ``constraint`` (``constr/*.lpf``) or ``flow`` (build scripts and settings)
file, line   the file and the line number at the time of the draw
original     the whole line as drawn, used to find the line again
operator     one of the operators below
mutated      the whole line with the fault in it (empty when the line is removed)
check        the check expected to catch the fault, a name from the check table
ci           ``yes`` when the fault belongs to the CI set
seed         the seed of the draw that produced the row
equivalent   empty, or the reason the fault cannot change any behaviour at a port
============ ===============================================================================

Every run finds the line by its text. The recorded line number is tried first, then the nearest line with the same text, so an edit elsewhere in the file does not retire a fault. Indentation is ignored.

Operators
---------

========================= ========== ============================================================================
Operator                  Kind       Fault
========================= ========== ============================================================================
invert-condition          rtl        an ``if`` condition or the condition of a ``?:`` is negated
swap-equality             rtl        ``==`` becomes ``!=`` or the reverse
plus-to-minus             rtl        a binary ``+`` becomes ``-``
constant-off-by-one       rtl        a literal gains one (a sized literal at its maximum loses one instead)
swap-comparison-operands  rtl        the operands of ``<``, ``<=``, ``>`` or ``>=`` trade places, written as the mirrored operator
stuck-at                  rtl        the right side of an assignment becomes ``'0`` or ``'1``
move-locate               constraint a ``LOCATE`` moves to another pin of the same bank, a free one where the bank has any
drop-io-type              constraint the ``IO_TYPE`` attribute of an ``IOBUF`` is removed, with the line if nothing else remains
change-frequency          constraint a ``FREQUENCY`` value is scaled by 0.9 or 1.1
drop-frequency            constraint a ``FREQUENCY`` line is removed
setting-off-by-one        flow       a numeric setting gains one in its last digit
========================= ========== ============================================================================

An RTL line is eligible when one of the operators applies to an assignment, an ``if`` condition or a ``localparam`` on that line. Generated files (first line ``// generated by``), preprocessor lines, system task calls and statements that continue on the next line are left out. Parameter defaults are left out as well, because the instantiating level sets most of them. ``stuck-at`` is not offered where the right side is already the stuck value (a zero literal for ``'0``, ``1'b1`` for ``'1``).

Flow settings are the numeric option values and variable settings in ``Makefile``, ``flow/synth.sh`` and ``flow/pnr.sh``, and the numbers in the upper-case module constants of ``flow/pinplan.py``, ``flow/check_synth.py`` and ``flow/floorplan_regions.py``. Makefile lines count only in the ``lint``, ``synth``, ``pack``, ``pnr`` and ``seeds`` recipes and in the variables ``VARIANT``, ``ANTENNAS``, ``SEED`` and ``SEEDS``. The out-of-context timing scripts under ``flow/ooc/`` are not eligible, because no check judges their results.

Checks
------

The check of a row follows from its file. Each name stands for one command, run from the root of the copy.

============== ==================================================== ============================================ ===
Check          Command                                              Files                                        CI
============== ==================================================== ============================================ ===
pin plan       ``python3 flow/pinplan.py --check``                  ``constr/pins.lpf``, ``flow/pinplan.py``     yes
lint           ``make lint``                                        Makefile lint recipe                         yes
floorplan      ``python3 flow/check_floorplan.py``                  ``flow/floorplan_regions.py``                yes
dsp-chains     ``make -f tb/unit/Makefile.dsp``                     ``rtl/dsp/``                                 yes
mac            ``bash tb/unit/mac/run.sh``                          ``rtl/mac/``                                 yes
sram           ``bash tb/unit/sram/run.sh``                         ``rtl/sram/``                                yes
downlink       ``bash tb/unit/downlink/run.sh``                     ``rtl/downlink/``                            yes
converter-io   ``python3 tb/unit/io/run.py``                        ``rtl/io/``                                  yes
uplink         ``bash tb/unit/uplink/run.sh``                       ``rtl/uplink/``                              no
top            ``make -f tb/top/Makefile run-all``                  other RTL (control, top level, library)      no
synth check    ``make synth`` for variants A and B                  ``flow/synth.sh``, ``flow/check_synth.py``   no
pack           ``make pack`` for variants A and B                   Makefile pack recipe                         no
pnr            ``make pnr`` for variants A and B                    ``constr/clocks.lpf``, ``flow/pnr.sh``       no
============== ==================================================== ============================================ ===

A check has failed when it exits non-zero, when it prints a line ``N passed, N failed`` with a non-zero failure count, or, for the testbenches, when it prints no such line at all.

Drawing
-------

.. code-block:: sh

   python3 flow/plant_faults.py draw --count 3 --seed 11 --ci
   python3 flow/plant_faults.py draw --count 6 --seed 12

A draw picks lines uniformly from the eligible lines not yet in the table, then an operator uniformly from those that apply to the line, then one of its sites. A third of a draw, and at least one row, comes from constraint and flow lines. ``--kind rtl`` or ``--kind constraint-flow`` restricts a draw to one side, which is how a replacement for an equivalent fault is drawn. With ``--ci`` only lines whose check is marked for CI are drawn, and the rows join the CI set. A seed is used once. The draw depends on the tree at the time, so the table, not the seed, is the record.

Running
-------

.. code-block:: sh

   python3 flow/plant_faults.py run --ci
   python3 flow/plant_faults.py run --ids F004 F007

The run takes one snapshot of the tree (tracked and untracked files that are not ignored), so that the copies of one run differ only by their faults even while the working tree is being edited. Each fault gets its own copy, and so does each check for its baseline run. Every copy is made a git repository of its own, because several test scripts find the root with ``git rev-parse``, and a copy under ``build/`` would otherwise run against the enclosing checkout. The default work folder is ``build/faults``, with a log per fault and per baseline in ``build/faults/logs``.

A fault must build before its check is run. RTL is elaborated for both variants by the synthesis front end (``read_slang`` with the ECP5 black-box library, as ``flow/synth.sh`` reads it), constraint files must consist of LPF statements, Python and shell scripts must parse, and the Makefile must pass ``make -n``. The same gate is first run on the unmodified snapshot.

============== ===================================================================== ==============
Result         Condition                                                             Counts as
============== ===================================================================== ==============
caught         the check fails with the fault and passes on the unmodified snapshot  passed
missed         the check passes with the fault                                       failed
equivalent     missed, and the table gives the reason it is equivalent               neither
does not build the build gate rejects the fault                                      failed
line gone      the file no longer holds the original line                            failed
timed out      the check ran past its time limit                                     failed
cannot run     the check is missing, crashed, or fails on the unmodified snapshot    failed
============== ===================================================================== ==============

``run --ci`` runs the rows marked for CI and does not run those already shown equivalent. It also fails unless the CI set holds at least three faults not shown equivalent, one of them in constraints or flow, and unless every CI row names a CI check. The ``planted-faults`` suite of ``flow/run_tests.py`` runs ``run --ci``, and the CI set is kept small enough to finish within 5 minutes. The run prints ``N passed, N failed`` as its last line, where a caught fault is a pass.

Maintaining the table
---------------------

A missed fault is either a weakness of its check, which is then improved, or an equivalent fault. Equivalence is recorded with

.. code-block:: sh

   python3 flow/plant_faults.py equivalent --id F008 --reason "..."

and a replacement is drawn with a new seed. A ``stuck-at`` fault on the reset value of a register that is reloaded before it is read is often equivalent.

A row whose line is gone or whose fault does not build is removed with ``prune --ids``. The script removes a row only after it has found the line missing in the current tree, or seen the gate reject the fault while accepting the unmodified tree. It refuses every other row. A replacement must then be drawn.
