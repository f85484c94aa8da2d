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

The frame headers do not shrink with the payload. A short fragment takes 438 byte times (3.5 us)
on the wire, so one port carries only seven of the eight fragments of a slot (28.0 us per 25 us
slot), where a full-length slot fits on one port (495 us per 500 us slot). While the host sends
every fragment on one port after a link loss, that port falls behind by about 3 us per slot and
fragments can reach the engine after the decision of their slot.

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
                             eight lanes with skews of 90, 170 or 250 ps, or half a bit in the
                             zero-delay build. Converter c sends a tone plus uniform noise from
                             ``tests/cases/top/adc_tones.txt``. Unfitted converters of variant
                             B send random words.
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
                             is driven from 6 ns after edge k+1 until 3 ns after edge k+2, with
                             noise from 3 ns after edge k+1. Write data is taken at edge k+2,
                             byte writes with the address. It flags a burst continue without a
                             load, any access above the ring and any byte written with bad
                             parity.
SPI master                   mode 0 at 5 MHz, frame format of the interface specification
1PPS                         derived from the ADC clock offset, 20 us high
host                         sends, on the tick of slot n, the control packet for n+3 (and n+2
                             on the first tick of a timeline) and the downlink fragments of
                             n+2, fragment k on port k mod 2 or on the other port while a tick
                             reports that port down
============================ ==================================================================

The slot settings that the host sends cycle through ``tests/cases/top/slot_settings.txt`` by
slot number, so that every boundary changes the NCO frequency and phase. A row may add the four
transmit gains, and a row without them sends zero gains. Downlink words of generation 100 and later
use the whole 16-bit range instead of ±12,000, so that a gain can reach the limit.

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
                           decreasing. Both ports carry the same powers and flag 5, and the
                           powers of unfitted antennas are zero.
tick timing                on each port the tick SFD stays within 1 us of a fixed grid for the
                           whole timeline. The checker measures 0 to 2 us after the boundary
                           as seen at the ADC pins.
uplink frames              fragment k on port k mod 2, count 8, length 384, slot n sent after
                           the tick of slot n+1 on the same port, no fragment twice, all eight
                           fragments of every uplink slot except where the case allows a gap
registers                  reset values, read-only and unlisted addresses ignore writes,
                           counters at the end of the run against the expected drops
SRAM, DAC, RGMII           no protocol violation, no frame clock error, no transmit error
strobe phase               every RX and TX chain boundary comes in a strobe cycle, every DAC
                           sample changes on the edge that starts one, and the TX chains'
                           strobe equals the strobe that writes the DAC crossing. These are
                           read from the ``rx_chain``, ``tx_chain`` and ``qru_top`` signals
                           of those names.
tick powers                checker: every tick's four powers and flag 5 against the model
chain timing               checker: every chain boundary against the nominal boundary, and
                           each TX chain's ``dac_sample`` against the model at the fixed
                           latency
gain stage                 every gate sample of every TX chain leaves ``gain_control`` exactly
                           its ``DELAY`` cycles later as sat16(x + ((x g + 2^14) >>> 15)) on
                           I and Q with the gain of its own slot, and no output comes without
                           a gate sample (``tb/common/gain_checker.sv``)
========================== ====================================================================

The checker aligns the model once per timeline. The ADC sample at the nominal boundary of the
first whole uplink slot is found by search back from that slot's tick. The DAC sample of the
first downlink slot with data is found the same way. Both alignments are then held for every
slot of the timeline, with each antenna's receive delay and transmit advance applied. The first
uplink slot of a timeline and the last DAC slot of a timeline are not compared, because their
history or their end is cut by the start or stop, except that every word of a looped first uplink
slot must be zero. A slot that may legitimately go out either as
data or as zeros is tried both ways, and one of them must match exactly. A ``dac_restart`` line in
the schedule marks a restart of the DAC crossing within a timeline. The DAC alignment is then found
again from the slot it names, with one offset for every antenna, and the slot before it is marked
to be skipped.

A slot that turns to zeros part way through, because a reset emptied the prefetch FIFOs, is marked
``cut``. Its own samples are not compared. The model plays its data for the first half of the slot
and zeros after, so the filter precursor in the slot before and the tail in the slot after are
judged exactly, which holds for any cut point more than one filter span from both ends of the slot.

The first TX boundary of a timeline comes in the start cycle and the second one G + 2 x TX_ADVANCE
cycles before the nominal boundary, so the two are not a whole number of IQ samples apart. A change
of TX_ADVANCE by a part of an IQ sample makes the same kind of step. The checker models the IQ
samples of each grid on their own and takes the model's outputs of the new grid from the flagged
sample of the step on. The DSP chapter leaves the outputs whose filter windows span a step
unspecified, so with L the last gate sample before the step, P the flagged sample after it and the
reach of the interpolators (49 DAC samples in A, 27 in B), the checker leaves out every DAC sample n
with n − reach < P and n + reach > L. Every other sample is compared. The spacing of the first two
boundaries is taken from the chain log.

The receive boundary of slot m uses the delay latched at the nominal boundary of m. The transmit
boundary of slot m comes before that nominal boundary, so it uses the advance latched at the
nominal boundary of m − 1. The timer takes both from the snapshot of cycle S − 1,534 of slot
m − 1 (Specification, Slot timer). The two rules agree for a delay that lands before that cycle
and for an advance that lands after it. ``tx_advance`` writes its advances after it, and every
case passed against the model with the timer of c3c6a67. ``config_write_boundary`` judges each slot by the values that its
chains show, not by this rule. The schedule records both per slot, together with the gains that the
slot runs with, from its control entry or from DEFAULT_GAIN. The model applies each slot's gain
to the downlink IQ of that slot before the interpolators.

The powers of every tick are checked against power records of the model, made from the logged
ADC samples at the uplink alignment with each antenna's receive delay. A boundary is steady when
its slot follows the previous one in the timeline with the same delay. The tick of slot n must
carry the record of slot n − 2 when both n − 2 and n − 1 belong to its timeline, with flag 5 set
exactly when the record is whole on every fitted antenna, and the power compared when the record
is whole. The first two ticks of a timeline and the ticks that the schedule marks with
``powers_cleared`` must carry zero powers with flag 5 clear, because sys empties its records while
the timer is stopped and at a sys reset.

The testbench logs, by conv strobe index, every RX and TX chain boundary and every ``dac_sample`` of
the TX chains (``chains.txt`` and ``chain_dac.txt``). The checker takes the nominal boundary of each
slot from the RX boundary of antenna 0, less its delay, and requires the slots of a timeline to be
exactly one slot apart, every RX boundary at the nominal boundary plus the antenna's delay and every
TX boundary at the nominal boundary less the advance and the gain stage's G cycles (18 in A, 10 in
B). The first slot of a timeline must give every TX chain one boundary in the start cycle, taken as
the first nominal boundary, with the enable clear. Every chain DAC sample from the second slot to the
last but one must equal the model with the flagged sample of each slot 152 cycles (A) or 90 (B) after
the nominal boundary, less twice the advance. This ties the latency to the timer, whatever the DAC
pins add, and the pins are still compared at the offset found by search. The netlist build has no
such logs and leaves these checks out.

Where a case reads TX_SATURATIONS, the counts go to the schedule and must equal the limited
samples of the model's gain stage, summed over the slots that went out as data.

Where a case writes LOOPBACK, the schedule gives the register value that each slot runs with, and
antenna a is looped in a slot when its bit is set, the direction is both and mask bit a is set
(Specification, Digital loopback). The uplink words of a looped antenna are compared in place with
the slot's downlink words after the model's gain stage, or with zeros where the slot may have gone
out as zeros, whatever the receive delay. Its DAC samples, at the pins and at the chain output,
are the model's with zeros from the flagged sample of the looped slot up to the flagged sample of
the next slot, so the tail of the slot before and the filter tail of the looped slot in the slot
after are still compared. A looped antenna is never used to align the uplink or the DAC. Received
power is still taken from the ADC samples.

A slot is expected as data when all eight fragments were sent, both links were up and its
configuration enables the antenna. The testbench cannot see the decision, so it bounds its time
from the ticks. The decision for slot m is taken DECISION_LEAD sys cycles before the boundary of
m as sys sees it. That is at most (sys cycles per slot − DECISION_LEAD) sys cycles after the
tick of m − 1 and at most 2 us earlier than that. A fragment counts as complete at most 1 us
after its last byte leaves the PHY model. A slot whose last fragment leaves after the latest
decision time is expected as zeros, and one whose last fragment leaves less than 3 us before it
may go out either way. The simulation log names every such slot, and the zero-slot counter is
checked against the same expectations.

``tb/top/test_check_top.py`` checks the checker. It builds a run from the model itself, with a
gain on every antenna in every slot, tick powers and chain logs, which must pass, and a copy with
a DAC outage of 300 samples after which every DAC comes back one sample late, which must pass when
the schedule marks the restart. Fifteen copies with one fault each must all fail: the same outage
unmarked, the outage with only DAC 1 late after it, an uplink word, a DAC sample, one DAC late by a
sample, a data slot expected as zeros, a late tick, a whole power off by one, flag 5 on a record
that is not whole, a power in the second tick of a timeline, a slot gain one lower than the one
sent, a TX boundary one sample late, no start boundary on TX 0, every chain DAC sample two cycles
late and a saturation count one high. A copy in which antenna 1 is looped in the fourth slot must
pass, and four faults of it must fail: the looped slot played at the DAC, its uplink taken from the
receive chain, its DAC zeros one sample late, and looped outputs without the loop in the schedule.

Running
-------

``make -C tb/top run ANTENNAS=4`` builds the simulator for one variant, runs the checker test
and every case (or those in ``CASES``) three at a time (``CASE_JOBS``), and ends with a line ``N
passed, N failed``. It exits non-zero on any failure. ``make -C tb/top run-release`` builds both
variants at once and runs all twenty-six cases on each in one pool with one summary, the cases with
the longest time limit first. A case's wall-clock limit is 900 s for each 1,500 us of its simulated
limit. It is kept outside CI. ``make -C tb/top run-all`` is the CI run; ``flow/run_tests.py`` runs it
with six cases at a time. It runs
``normal`` on both variants and every other case but ``pps_jitter``, ``config_write_boundary``,
``default_slot_window``, ``pps_after_clock_stop``, ``pps_before_clock_stop`` and ``gain_start`` on one of them,
which keeps it within the time that twelve cases of A and six of B took before. ``loopback``, which simulates 863 us, runs on B. ``config_write_boundary`` simulates 14.6 ms in A, which took 1,078 s with the
testbench of commit 7863069.
``default_slot_window`` simulates 3.8 ms on either variant and took 316 s in A and 273 s in B, one
case at a time at a load average of about 10.
The two clock stop cases simulate 1,303 us each and took 120 to 129 s on either variant, three
cases at a time (``runs/pps-clock-stop-test.md``).

======= ============================================================================================
Variant Cases run by ``run-all``
======= ============================================================================================
A       ``normal``, ``nco_switch``, ``acceptance``, ``duplicates``, ``link_loss``, ``conv_restart``,
        ``config_retention``, ``tx_advance``, ``late_fragment``, ``gain_slots``, ``stop_restart``,
        ``gain_advance_step``
B       ``normal``, ``tick_timing``, ``incomplete``, ``pps_wrap``, ``resets``, ``pps_phase``,
        ``receive_resets``, ``conv_reset``, ``dac_reset``, ``gain_slots``, ``power_resets``,
        ``loopback``
======= ============================================================================================

Each line of the summary gives the simulated and the wall time of the case. ``full`` runs the
normal and converter restart cases with full-length slots and is kept outside CI. Run folders
are kept under ``build/tb_top``, one per variant, delay build and case (for example
``build/tb_top/antennas4_slot3072_zero/normal``). ``PLUSARGS=+spi_khz=2500`` halves the SPI
clock for diagnosis.

Delay cells
~~~~~~~~~~~

Each ADC lane passes through a DELAYF before its IDDRX2F. The transport-delay model in
``tb/prims`` gives every delayed lane edge its own event time, and Verilator evaluates the whole
design at each event time, so these cells set the speed of the testbench. ``DELAY_CELLS``
selects one of two builds.

========= ========================================================================================
Build     Contents
========= ========================================================================================
``zero``  The default and the CI build. ``tb/top/zero_delay/DELAYF.sv`` moves its tap as the timed
          model does, but its output follows its input at once. ``ZERO_DELAY_CELLS`` is defined,
          and ``adc_source`` changes every lane and frame clock half a bit after the bit clock
          edge, so the ECLK edges sample each bit in its middle.
``timed`` The DELAYF model of ``tb/prims`` and lane skews of 90, 170 and 250 ps.
========= ========================================================================================

Both builds capture each ADC bit on the same ECLK edge. The ADC, uplink, DAC, tick and schedule
logs of the two builds were compared for the twelve older cases on A, six of them on B and the five
newer cases on both. The other six cases were not compared on B. The logs are byte for byte the
same, tick times in picoseconds included, except in ``conv_reset``. There the ADC source of the
timed build sees its running flag cleared one converter sample later, because it tests the flag at
another point of the bit, so the DAC sends one more sample before the outage. Every later ADC and
DAC sample index is then one higher, and the tick times, counters, uplink payloads and sample
values are the same. The SRAM data inputs keep their timed DELAYG of 80 taps in both builds,
because the read window of the SRAM model is placed against it. A queue model of DELAYG was tried
in its place and made no measurable difference.

The zero-delay build leaves out the lane skews and the delays themselves. This costs no check at
this level, because the primitive models have no setup or hold window. In both builds every tap
captures the same bits, and training settles on tap 64 on every converter. The trackers find no
edge within the delay range there, so their search ends at the largest reach and the tap stays at
64. The delay search against skew and jitter, and the tracking of a drifting converter, are
checked only by the converter I/O unit test (``tb/unit/io``). ``make
-C tb/top run-all DELAY_CELLS=timed`` runs the suite with the timed cells and is kept outside CI.

That test sends every lane with 120 ps of jitter and a fixed skew of up to 50 ps per lane, and
gives every lane a drift rate of its own, integrated every 100 ns. It watches 64 words per tap,
as the design does, and runs seeds 1 to 4 of both variants. Every valid sample is compared with
those sent, and a sample while its converter is not valid must read zero.

================= ==================================================================================
Test              Drift and checks
================= ==================================================================================
drift             after the third training, every lane of every fitted converter drifts 400 ps at
                  1 ps/us toward the middle of the delay range; every sample exact, the sampling point
                  700 ps or more from the nearest bit edge throughout and within 6 taps (150 ps) of the
                  middle of the data eye at the end
wander            every fitted converter drifts at 5 ps/us, twice the assumed rate, for 400 us, turning
                  every 100 us; no word lost or wrong, valid throughout, no drift alarm, the sampling
                  point 790 ps or more from the nearest edge while valid
runaway           one converter, chosen by the seed, drifts at 25 ps/us for 40 us while the others
                  wander; its drift alarm rises, its valid flag drops within 2 strobes of the alarm,
                  no valid word of it is wrong, and the others keep every word and raise no alarm
alarm held        the runaway converter trains again with its alarm held on every strobe for 50 us
                  after, and a conv reset clears the alarm of every converter
tolerated_rate    from the conv reset, every fitted converter drifts at 6.6 ps/us for 700 us of conv
                  time, the directions mixed, and once valid it is sent toward the middle of the delay
                  range and turns every 100 us; every converter valid from its first valid word on for
                  at least 400 us, every word right, no drift alarm and no search time-out
above_rate        from the conv reset, one converter drifts at 8 ps/us for 1.1 ms and, once valid,
                  runs straight on from the middle of the range; no valid word of it wrong before its
                  alarm nor after it, valid dropped within 2 strobes of the alarm, the alarm held
search_timeout    from the conv reset, one converter drifts at 20 ps/us for 1.2 ms, or up to 2.4 ms
                  until its time-out is decided; its LANE_STATUS bit 2 rises while it is not valid,
                  within 122,880 conv cycles (1 ms) of the conv reset, or of its first hand-back since
                  it was last valid without a drift alarm, with cycles valid after the alarm left
                  out, stays set and clears with the next conv reset, after which every converter
                  trains with status bits 7:2 clear; no valid word of it wrong
static_phase      from the conv reset, every lane of every fitted converter changes a fixed time
                  after the bit clock edge, without jitter, skew or drift, so that the sweep finds
                  no bad tap; every converter valid within 30,900 conv cycles (251.5 us, the sum of
                  the training after conv reset, the search restarted from the largest start and
                  the search of a steady eye in the Clocks and resets chapter, Search time-out) and
                  from then on, every valid word right, every other word zero, and LANE_STATUS bits
                  1 and 2 clear for 67,020 cycles (545.4 us, past the latest rise of bit 2)
================= ==================================================================================

In the tolerated_rate, above_rate and search_timeout tests a still or followed converter must stay
valid from its first valid word, with every word right and neither flag. Its sampling point must
stay 790 ps or more from the nearest data edge while its data eye ends at least two taps inside the
delay range, and this check is reported as ``tolerated_rate_margin`` or ``above_rate_margin``. Near
an end of the range the tracker holds the tap midway between the one real edge and the end, so the
margin is not judged there. The rate of 20 ps/us is faster than one tap per search update at every
reach, because the shortest update (R = 1, 162 conv cycles) gives 25 ps in 1.318 us, which is 19.0
ps/us. The wander and runaway tests also require that no followed converter sets its time-out.

The search_timeout test reads LANE_STATUS in every conv cycle. A hand-back shows as bit 0 falling at
the next strobe, so it lies one or two cycles before the fall. With the drift alarm set those cycles
are valid after the alarm and do not count, and without it the hand-back is taken two cycles before
the fall. A converter that is valid after its alarm keeps the first hand-back after the alarm as its
reference, because only a converter valid without an alarm ends the count.

The drift test is judged by where the tap ends and not by how far it moved, because a training
window cut by the end of the sweep leaves the start tap off the eye centre. The wander and runaway
tests were written from the tracker's description in the Clocks chapter, apart from its RTL. On
the shared tracking rounds of 94db082 they failed in every run, with the sampling point 373 ps
from an edge in the wander test (A seed 1) and 7,417 wrong valid words of the runaway converter
without an alarm. On the trackers every check of the four seeds of both variants passed
(``runs/adc-tracker.md``).

The tests from the conv reset were written from the Clocks chapter and the interface
specification in the same way. On the RTL of 7049d4d, which has no bit 2, the search_timeout test
failed on every run. With the search time-out of d793380 it passes on every run, with bit 2 rising
533.4 to 675.5 us after the conv reset. On the tracker of d9ed9fb the tolerated_rate and above_rate tests failed in part
(``runs/adc-drift-rate.md``, commit a0f1d26, ``python3 tb/unit/io/run.py --jobs 4``). At 6.6 ps/us
the search ended with the tap 10 to 15 taps off the eye centre, so 13 of 24 converters came within
636 to 779 ps of a data edge, and one converter raised its drift alarm where its eye met the end of
the range. At 8 ps/us, and at 5 ps/us in a copy of the test, a converter whose eye passed the end of
the range gave wrong valid words until the check at T handed it back. With the search to both edges
and the hand-back at the least reach of 10ae92a, every converter test passes on both variants and
seeds 1 to 4 (1,688 passed, 0 failed), the least margin at 6.6 ps/us is 850 ps, and no valid word
is wrong at 8 ps/us.

The static_phase test runs on seed 1 as one run per phase and variant. CI runs 15 phases, every
seventh tap from 0 ps and 1,230, 1,331 and 1,380 ps between taps. ``run.py --case static_phase
--sweep`` runs every tap from 0 to 2,025 ps and the same three, 85 phases, and the release runs it
as a check of its own. On the tracker of 9256de5 the test fails at 10 of the 15 CI phases and 45 of
the 85 sweep phases on both variants (``runs/adc-static-phase-test.md``).

``run.py --case NAME`` runs one of the four tests alone, and ``--jobs N`` runs the seeds and phases
side by side (2 by default). ``run.py --coverage DIR`` builds the receiver testbench with line
coverage, runs every seed of both variants and reports the line coverage of ``rtl/io/``, and it
fails if ``adc_tracker.sv`` is below 80% or a run writes no data. The release's coverage is taken
from the top-level testbench alone and does not include this figure.

The figures below come from one ``run-all`` of the twelve cases of A and the six of B in each
build on the shared machine, with a load average of 6 to 15 from other jobs.

======================================== ================ ================
Figure                                   ``timed``        ``zero``
======================================== ================ ================
build of one variant                     89 to 94 s       85 to 89 s
simulation speed                         9 to 11 us/s     17 to 26 us/s
``normal``, variant A                    120 s            55 s
longest case (``conv_restart``, A)       145 s            81 s
``run-all``, both variants               12 min 48 s      7 min 38 s
======================================== ================ ================

Cases
-----

Each case is a separate run named after the case.

========================= ================================================================== ========
Case                      What it does and checks                                            Finding
========================= ================================================================== ========
``normal``                Free-running start at SFN 100 slot 7, eight slots served with      R4
                          shuffled fragments and random stalls. Register resets, exact
                          uplink and DAC samples, ticks and counters. In variant A both
                          ports read the slot buffers at the same time.
``pps_wrap``              Start on 1PPS at SFN 1023 slot 15, ten slots through the SFN wrap. R5
                          First tick within 4 us of the PPS edge, PPS flag, CURRENT_SLOT,
                          ring continuous across the wrap.
``nco_switch``            Adjacent slots alternate between two NCO frequencies and phases in R1
                          both directions, exact compare across every boundary.
``tick_timing``           Seven slots at receive delay 0, then a new timeline at delays of   R2, R4
                          64 to 88 samples. Tick before the first uplink frame of its slot
                          on each port, tick latency and spread in both timelines.
``acceptance``            One frame per bad field with good checksum and FCS: fragment index R9
                          8, count 7, short and long payload length, slot 25, SFN 1024, type
                          5, version 2, bad header checksum, bad FCS, received length short
                          of the field, plus RX_ER, two foreign frames, a broadcast copy and
                          three bad control packets. Each bad frame comes where an accepted
                          one would corrupt a neighbour. Exact DAC samples of every slot,
                          frame, control, FCS and foreign counts.
``duplicates``            Copy B on port 1 starts 0.5 us after copy A on port 0 and fails    R10
                          its FCS, and the same with the ports swapped. Identical copies
                          started together at offsets of -8, 0 and +8 ns. A late copy with
                          other data after the fragment is complete. The slot plays copy A,
                          one drop per pair.
``incomplete``            Three slots each miss one fragment (one only as a bad-FCS copy).   R9
                          Zeros at the DACs, the zero-slot counter up by the next tick.
``link_loss``             Port 1 loses its receive clock mid-frame for 100 us while the host R12
                          fails over. Link flag, zeros, drop counts, clean frames after.
                          Port 0 then fails after the decision of the next slot (decision
                          lead 1,200) and stays down across its boundary, which must give a
                          zero slot. Slots of the failover are judged by the arrival time
                          of their fragments.
``conv_restart``          Three complete slots queued, ADC clock stopped after three slot    R5, R11
                          events for 30 us, timer restarts on the next PPS at slot + 16
                          (same ring index). Resumed flag in the first tick only, first slot
                          zero and counted, fresh data on the stale ring entries, no drops,
                          conv clock absent in STATUS, PPS_COUNT.
``config_retention``      Delays, advances and default slot set, ADC clock stopped before    R11
                          the start, some of them written while it is stopped. Readback,
                          then a PPS start whose default-configured slots must match the
                          model with those settings. The first slot counts as zeros,
                          although no chain has a boundary for it.
``resets``                Port 1 receive clock stopped for 3 us after an odd and an even     R11
                          number of frames, with the next frame in the first clock cycle.
                          Board reset after an odd and an even number of slots, with an SPI
                          write and a frame starting as reset_n rises. No extra tick, frame
                          or register write.
``tx_advance``            TX_ADVANCE of antenna 0 goes from 0 to 8 during slot n and back to R3
                          0 four slots later. Slot n+1 of antenna 0 loses its last 16
                          cycles, so at the boundary of n+2 its gate finds a data entry at
                          the head and sends n+2 as zeros, which is counted. Every other
                          slot is exact on every antenna, the shortened and the lengthened
                          slot included.
``pps_phase``             Receive delays 1, 4, 7 and 2, transmit advances 3, 0, 5 and 2.     S4
                          Two timelines started on 1PPS, the first edge placed in the middle
                          of a conv cycle between strobes, the second in a strobe cycle.
                          Edge phase, first tick within 4 us, PPS flag, the strobe phase
                          checks on every chain boundary and DAC sample, exact uplink and
                          DAC samples in both timelines.
``pps_jitter``            Two timelines started on 1PPS as in ``pps_phase``, without         C2
                          downlink data. Six later edges per timeline, one PPS period apart
                          counted in conv cycles from the start edge, moved by -3, -2, -1,
                          +1, +2 and +3 cycles in the first timeline and by -2, -1, +1, +2,
                          +3 and -3 in the second, so the last edge of each just misses the
                          window. STATUS PPS aligned after every edge, the PPS flag of every
                          tick (clear from the first slot that begins after the missed
                          edge), and the next PPS slot after every edge inside the window.
``late_fragment``         The last fragment of a slot ends after the latest decision time.
                          In the first slot its header arrives 1 us before the earliest
                          decision, so it is claimed and in flight at the decision. In the
                          second its header arrives after the decision and is refused. Both
                          slots are zeros on every antenna, ZERO_SLOTS counts them in the
                          next ticks, INCOMPLETE_SLOTS rises by two and FRAME_DROPS by one.
``receive_resets``        Each receive clock in turn stops for 2 us in the middle of a       R11, R12
                          downlink frame, which resets that rx domain. A fragment starts in
                          the first byte time after the rx reset ends and must be taken
                          whole. A copy with other data follows and must be dropped. Exact
                          drop counts, the slot plays the first copy.
``conv_reset``            ADC clock stopped for 20 us a third of the way into a slot, with   R11, S2
                          both directions busy. An RX_DELAY write holds its last SCK edge
                          until the conv reset ends and then completes in that conv cycle.
                          The timeline restarts on the next PPS at slot + 16 with the
                          resumed flag and must use the new delay on every uplink slot.
``dac_reset``             The DAC PLL's lock is forced low for 2 us while conv runs, which   R11
                          resets dac alone. The DAC crossing restarts once within the slot,
                          conv is not reset, the crossing never runs empty, and from the
                          next slot every DAC matches the model with one new offset. Ticks,
                          counters and uplink run on.
``gain_slots``            Gains that change in every slot on every antenna, among them 0,    G3, G5
                          −32,768, −16,384, 1 and 32,767, at advances 0, 1, 511 and 37 (1
                          and 511 in B) and receive delays 0, 3, 511 and 100 (511 and 1),
                          DECISION_LEAD 1,600. Two slots without a control entry run on
                          DEFAULT_GAIN, two rows mask one antenna off, and the downlink
                          data uses the whole 16-bit range. Exact DAC samples at the pins
                          and at the fixed chain latency, chain boundaries, every tick's
                          powers, DEFAULT_GAIN readback, the RX_POWER registers against
                          the latest tick and TX_SATURATIONS against the model.
``power_resets``          Receive delays 0, 5, 64 and 33 (7 and 64), every slot on the       G1, G2
                          default configuration. A timer stop in the middle of a slot and a
                          new timeline, then sys reset alone for 2 us, a quarter slot after
                          a boundary, forced on the sys reset net. Every tick's powers and
                          flag 5, zeros with flag 5 clear in the tick after the reset,
                          RX_POWER_SLOT empty right after it, the RX_POWER registers
                          against the latest tick before and after. The slot of the reset
                          is cut, and the next slot, which the engine never decides, is
                          zeros on every antenna.
``stop_restart``          Timer enable cleared 0.9 slot after a tick, once the next slot is  G6
                          decided and its marker and first words are in every prefetch
                          FIFO, then a free-running start at another SFN about 24 us later,
                          with the second slot of the new timeline sent at its first tick.
                          Stale FIFO entries at the start, every TX chain's start boundary
                          with the enable clear, the first slot zeros on every antenna and
                          counted in ZERO_SLOTS, the next slots exact.
``config_write_boundary`` Two configuration sets differ in every default slot field, every
                          gain, receive delay and transmit advance. For each offset from -6
                          to +3 conv cycles that a copy can reach, a timeline starts on 1PPS
                          with one register landing in conv at that offset from cycle 0,
                          once a default register and once a delay or an advance. The other
                          set is then written while the timeline runs, each register landing
                          at such an offset from a nominal boundary. Every use of a register
                          in a slot (each chain's enable, NCO, gain and boundary at its
                          input, and whether the uplink was sent) shows one value, old or
                          new, and writes landing at one offset switch at one slot. Exact
                          uplink, DAC, ticks and chain timing against the model on the
                          values found. The converters are then restarted until the copies
                          reach the offsets of the other parity, which are covered in the
                          same way.
``default_slot_window``   Every slot runs on the default configuration. DEFAULT_SLOT is
                          written 60 times, each write landing in conv a chosen number of
                          cycles before a boundary, at decision leads of 400 and 2,400 sys
                          cycles. At each of five offsets per lead the writes turn the
                          downlink off and on, once with the slot complete and once with a
                          fragment missing, and mask two antennas out and in. The second
                          timeline starts uplink only. Every slot must run on the direction
                          and mask that conv held in its apply cycle: chain enables, uplink
                          sent or not, exact uplink and DAC samples, ZERO_SLOTS in every
                          tick and INCOMPLETE_SLOTS in every other slot.
``loopback``              Receive delays 0, 5, 511 and 100 and transmit advances 0, 511, 511
                          and 0 (delays 511 and 3, advances 0 and 511 in B), NCO words 0 and
                          1 MHz in turn and a gain in every slot. LOOPBACK is written just
                          after cycle S − 1,534 of a slot, so the slot two later is the
                          first to run with it, and takes 0101, 1010, 0, 1111, 0, 0011 and 0
                          in turn. One slot with loop bits set is downlink only and must
                          play, another masks antenna 1 off while its loop bit is set, and a
                          looped slot that misses a fragment must return zeros. A looped
                          antenna's uplink words equal its gained downlink words in place,
                          and its DAC pins and chain output are zero from the looped slot's
                          flagged sample to the next slot's. Every other slot and antenna is
                          exact against the model, and LOOPBACK reads back with bits 3:2
                          zero in B.
``pps_after_clock_stop``  Start on 1PPS at SFN 1023 slot 18. Late in the second slot of each
                          timeline the ADC clock stops and a 1PPS edge comes 10, 35 or 60 ns
                          after its last edge, inside the clock monitor's window, or 1 us
                          after it, with no conv edge after the 1PPS edge. The clock returns
                          20 us after the stop, and the first edge after STATUS shows the
                          lanes trained restarts the timer, whose first tick must carry the
                          resumed flag and slot + 32 (one PPS period from the start edge and
                          one from the edge at the stop, modulo 20,480). Each restarted
                          timeline is the started timeline of the next offset. PPS_COUNT
                          counts every edge, and the last timeline is exact against the
                          model.
``pps_before_clock_stop`` As ``pps_after_clock_stop``, with the edge 4, 60, 150 or 400 ns
                          before the last ADC clock edge. An edge followed by six or more
                          conv edges is taken by the timer, so the restart must carry the
                          slot after the edge's own plus one PPS period (slot + 18). One
                          followed by at most one conv edge must give slot + 32, and one
                          followed by two to five may give either.
``gain_start``            Three timelines started on 1PPS with nonzero DEFAULT_GAIN, the
                          second slot sent after the first tick and decided 60 sys cycles
                          ahead of the earliest TX boundary. Advances 152, 353, 241 and 296,
                          then 100, 445, 250 and 377, then 401, 511, 180 and 445 (B: 152 and
                          353, 241 and 445, 296 and 401), receive delay 427 on antenna 1 and
                          LOOPBACK 0010, 1111 and 0101 for the first two slots. The gain
                          checker at every second boundary, the looped words of the second
                          slot, the zero words of a looped first slot and the DAC samples
                          outside the windows that span the step. The second slot must
                          carry data.
``gain_advance_step``     TX_ADVANCE of antenna 0 raised between played slots by a part of
                          an IQ sample (364 to 487 in A, 4 to 498 in B), which cuts the slot
                          short and zeros the next, and four slots later lowered back. The
                          gain checker at both steps and the DAC samples outside the
                          windows that span them.
========================= ================================================================== ========

Every case checks the powers and flag 5 of every tick, so ``conv_restart`` covers a lost
converter clock and the restart on PPS, and ``conv_reset`` a conv reset in the middle of a slot.
The board resets conv only together with dac, by the lost ADC clock, so these two cases stand for
the conv reset without a reset of sys.

The board gives the testbench these ways to reset domains. The conv and dac domains are reset
together by stopping the ADC clock, and each rx domain alone by stopping that PHY's receive
clock. The sys and ctl domains are reset only with all the others through ``reset_n``. No board
input resets dac alone, so ``dac_reset`` forces the lock output of the DAC PLL low, which stands
for a loss of lock inside that PLL. No board input resets sys alone either, so ``power_resets``
forces the ``sys_reset`` output of ``board_clocks`` high for 2 us. The case sends no control
packets, because the reset may empty the look-ahead table and the slots after it would then run
on an unknown configuration.

In ``pps_jitter`` an aligned edge is seen in cycle S − 1 of the slot before a PPS boundary in the
first timeline and in cycle S − 2 in the second, because the start edge came between strobes in
the first and in a strobe cycle in the second. The window of the specification, from cycle S − 4
to cycle 1 of the next slot, therefore takes offsets of -3 to +2 in the first timeline and -2 to
+3 in the second. The next PPS slot has no register of its own. The case reads it at the
``next_pps_slot`` output of the timer, which the ctl domain takes as the slot of a restart, and it
must be the boundary one PPS period after the edge's own (slot + 16) for every edge inside the
window, early or late.

A board controller writes one register per SPI frame, and frames are at least 11.2 us apart, so no
two registers reach conv in one configuration copy. ``config_write_boundary`` therefore lands one
register at a time at a chosen offset and compares the registers that landed at the same offset
from the same kind of boundary. Every slot that uses the old value of any of them must come before
every slot that uses the new value of any of them. The uses of a slot are read at the chain inputs
(``boundary_enable``, ``boundary_frequency``, ``boundary_phase``, ``boundary_gain`` and the cycle
of the boundary) and from the uplink frames, and the model then checks the pins on the values
found. The start boundary of every TX chain carries no setting and is not counted as a use.

The case places each 1PPS edge and each SPI release from the arrivals of the configuration copy,
which come from a free-running handshake and are predicted two or three periods ahead. Consecutive
copies arrive 10 or 12 conv cycles apart and never 11, so every copy keeps the strobe phase of the
first one after a conv reset, on the board as in this testbench. Each request of the handshake
leaves on a ctl edge and is acknowledged on the third conv edge after it, 16.3 to 24.4 ns later, so
the next ctl edge follows the acknowledge by 0 to 3.7 ns or by 15.6 to 20 ns. The next request
leaves three ctl cycles after that edge and is acknowledged on the third conv edge after it, which
gives 2 + ⌈(60 + 3.7) / 8.138⌉ = 10 or 2 + ⌈(60 + 20) / 8.138⌉ = 12 cycles between the two
acknowledges. A value therefore reaches conv only at odd or only at even offsets from cycle 0
until the next conv reset. The case finds the phase at bring-up and covers the offsets of that
parity. It then stops the ADC clock with the timer disabled and restarts it 10 us plus 7.1 ns per
attempt later, which moves the conv edges against the 20 ns ctl period, up to four times until the
copies take the other phase, and covers the offsets of the other parity. Offsets that no attempt
reached are reported as not checked.

In A, with the RTL of b943f99 and the testbench of 7863069, the copies took the odd offsets at
bring-up and the even ones after the first restart. Of 166,656 spacings between copies, 104,828
were 10 conv cycles, 61,827 were 12 and one was the conv reset (275 cycles). Every offset from -6
to +3 switched at one slot, at the start and at a boundary. A landing in the start decision cycle
(-2) is taken by the first slot and one in the cycle after it (-1) by the second.

Default slot window
~~~~~~~~~~~~~~~~~~~

The timer takes slot n + 1's direction and mask in its apply cycle, cycle S − 1,534 of slot n,
which is 12.48 us before the boundary. The ring decides slot n + 1 DECISION_LEAD sys cycles before
the boundary as sys sees it. A DEFAULT_SLOT write that reaches the ring between the two instants
would give the slot two directions if the ring read a copy of its own, and ``default_slot_window``
aims its writes into that window and just outside it. Each write is held before its last SCK edge
and released so that its copy lands in conv a chosen number of conv cycles before the boundary of
the slot it aims at. The decision is converted at 3,072/3,125 conv cycles per sys cycle.

========= ================ =============== ===================================================
Lead      Decision         Apply cycle     Landings aimed at, conv cycles before the boundary
========= ================ =============== ===================================================
400       393 (3.2 us)     1,534           1,564 before the window, 1,504, 983 and 541 inside,
                                           200 after it
2,400     2,359 (19.2 us)  1,534           2,507 before the window, 2,200, 1,843 and 1,564
                                           inside, 1,504 after it
========= ================ =============== ===================================================

The writes at each offset take DEFAULT_SLOT from 0x00F3 to 0x00F1 with the slot complete, back to
0x00F3 and to 0x00F1 again with one fragment of the slot missing, back to 0x00F3 with the slot
complete, and to 0x0053 (lead 400) or 0x00A2 (lead 2,400) and back. The first timeline runs at lead
400 and starts on 0x00F3, the second at lead 2,400 and starts on 0x00F1. Each copy landed within 6
conv cycles of the cycle aimed at. A landing within 122 conv cycles (1 us) of the decision is not counted
toward the coverage, to leave room for the sys crossing of the slot event and for the sys copy of
the register. For each lead at least one write must land before the window, one after it, and each
of the six writes inside it.

A slot takes the new value when the copy lands in or before its apply cycle. The testbench reads
the conv side of the snapshot in the apply cycle of every slot and pins the slot's plan to it
before its tick comes in, so the tick counters, the schedule and the checker all work from that
value. Each slot is then judged as follows:

* every RX chain enable equals the uplink bit and the antenna's mask bit, and every TX chain enable
  after the start boundary equals the downlink bit and the mask bit,
* the uplink is sent exactly when the uplink bit is set,
* the checker compares the uplink words and the DAC samples with the model on those values,
* ZERO_SLOTS in every tick and the register at the end lie within the counts of the plans,
* INCOMPLETE_SLOTS, read after the tick of every other slot and at the end, equals the count of the
  plans.

INCOMPLETE_SLOTS
~~~~~~~~~~~~~~~~

The count is modelled slot by slot from the plans. A slot counts when it is the first of a
timeline or the slot after a sys reset alone, whatever its direction. Any other slot counts when
its configuration enables a TX chain and its data was not complete at the decision, and may count
when its last fragment left less than 3 us before the latest decision time. A slot that the timer
never began is not counted, even if the ring decided it. The register is read only where no
boundary can pass during the read, just after a tick or with the timer stopped, and it must lie
within the counts of the plans since the last board reset. The Specification does not say whether a
sys reset alone clears the count of undecided slots, which sys keeps, so after one the count
without them is accepted as well.

================== ==========================================================================
Case               Reads
================== ==========================================================================
``conv_restart``   in the first slot after the restart and before the timer stop
``conv_reset``     in the first slot after the restart and before the timer stop
``stop_restart``   in the first slot of the new timeline and before the timer stop
``resets``         in the first slot after each board reset and before the timer stop
``power_resets``   in the slot after the sys reset and before the timer stop
``late_fragment``  before and after the two late slots, which must add two
================== ==========================================================================

The reads before a stop are taken after the tick, because ``end_run`` stops the timer after the
decision of a slot without data, which the ring decides and the timer never begins.
``default_slot_window`` reads the count after such a stop at the end of each timeline.

Status
------

With the gain and power RTL, at commit 8600726, every case fails on both variants, on one check
only: no TX chain has a boundary in the start cycle of a timeline (Chain boundaries in the Slot
timer section of the Specification chapter). Every other check of every case passes, the testbench
verdicts, the powers and flag 5 of every tick and the chain DAC samples at the fixed latency
included. The run and its figures are in ``runs/top-tests.md``. The rest of this section is the
state of release 1.0, before the gain and the power.

Every case passes on both variants. The figures come from one ``make -C tb/top run-release`` on the
tree of commit 92ce34b with the testbench described here, in the zero-delay build, on the shared
machine with a load average of 9 to 16 from other jobs. It took 17 min 53 s, the checker test
included (18 of 18). Simulated time is the same on both variants. Wall time includes the checker.

==================== =========== ======= ======= ======= ====================================
Case                 Simulated   A       B       CI      Notes
==================== =========== ======= ======= ======= ====================================
``normal``           1,058 us    86 s    98 s    A, B
``pps_wrap``         709 us      57 s    62 s    B
``nco_switch``       674 us      53 s    56 s    A
``tick_timing``      1,096 us    88 s    91 s    B
``acceptance``       749 us      65 s    61 s    A
``duplicates``       699 us      57 s    55 s    A
``incomplete``       724 us      67 s    62 s    B
``link_loss``        1,067 us    89 s    91 s    A       slot 190 of the failover ends
                                                         within 3 us of its decision and
                                                         goes out as zeros
``conv_restart``     1,335 us    117 s   124 s   A
``config_retention`` 1,321 us    111 s   102 s   A
``resets``           1,150 us    87 s    87 s    B
``tx_advance``       774 us      72 s    72 s    A
``pps_phase``        1,073 us    108 s   103 s   B
``late_fragment``    724 us      68 s    65 s    A
``receive_resets``   724 us      73 s    67 s    B
``conv_reset``       1,248 us    116 s   116 s   B
``dac_reset``        724 us      73 s    68 s    B
``pps_jitter``       5,547 us    404 s   429 s   none    run alone, see below
==================== =========== ======= ======= ======= ====================================

``pps_jitter`` was added after that run and was run alone on each variant, with a load average of
16 to 19. It is kept out of ``run-all``, because it takes longer than any two other cases
together.

The CI set was timed against the one it replaced, twelve cases of A and six of B. Each whole
``run-all`` (both builds, the checker test and the cases) was run twice on the same tree.

========================== ============================= =============================
``run-all``                First run                     Second run
========================== ============================= =============================
twelve of A, six of B      9 min 02 s, load average 9    10 min 27 s, load 7 to 13
the set above              9 min 42 s, load 8 to 10      9 min 22 s, load 7
========================== ============================= =============================

The spread between runs of one set is as large as the difference between the sets. The build of one
variant took 54 s against 85 s before, because every case now runs in a process of its own and no
longer compiles into one function of some 86,000 lines. In the ``run-release`` above the cases of
the CI set took 1,472 s of wall time together, against 1,451 s for the cases of the old set.

The five cases added last were also run with ``DELAY_CELLS=timed`` on both variants, and all ten
runs pass.

Each check that these cases added was seen to fail once on a copy of the design with one fault,
built from the tree of commit 92ce34b with the testbench described here, for variant A.

================================================ ================== ============================================
Fault                                            Case               Failure
================================================ ================== ============================================
timer start not held to the cycle before a       ``pps_phase``      boundaries outside a strobe cycle in the
strobe                                                              second timeline only, no uplink alignment
claim of slot n+1 allowed after its decision     ``late_fragment``  FRAME_DROPS 0, expected 1
receive FIFO refusing writes for 24 cycles after ``receive_resets`` the fragment at the release lost its first
its rx reset                                                        bytes and counted as foreign, the copy with
                                                                    other data played on every DAC
conv taking only the first configuration copy    ``conv_reset``     engine never ready at bring-up
after each of its resets
DAC reader not restarted by a dac reset          ``dac_reset``      DAC crossing still started during the dac
                                                                    reset, no restart counted. The checker
                                                                    passes, because the slot of the outage is
                                                                    not compared.
1PPS window of the last four cycles of the slot  ``pps_jitter``     edges seen in cycle 0 or 1 (+1 and +2 in the
only                                                                first timeline, +2 in the second) cleared
                                                                    STATUS PPS aligned and the tick flag, and
                                                                    gave a next PPS slot one too high (6081,
                                                                    expected 6080)
================================================ ================== ============================================

The ``pps_jitter`` row was run on the RTL of commit 9184159, whose timer had that window, with
the testbench described here.

The ``conv_reset`` fault stops every case at bring-up, so it does not single out the write at the
end of the reset. A fault that only loses a copy near the end of the reset is repaired by the next
copy, because the configuration is copied into conv continuously.

``config_write_boundary`` fails on both variants at commit 7049d4d, at the start offsets -1 and +1
and at every boundary offset, and passes on both with the slot timer of commit c3c6a67. The offsets
and the causes are in the top-level testbench record.

``default_slot_window`` fails on both variants with the RTL of release 1.4 (3dd0fe9), whose ring
takes the downlink bit from its own sys copy of DEFAULT_SLOT at the decision. The run and its
failing lines are in ``runs/default-slot-window.md``.

The run record ``runs/top-tests.md`` gives the causes of the earlier failures.

The ``loopback`` case was written from the Specification (Slot timer, Slot configuration and
Digital loopback) before the loop existed in the RTL. The table gives its results with the
testbench of commit 387609e (``tb/top/run_cases.py`` with the case alone), together with those of
the transmit loop testbench (``make -f tb/unit/Makefile.dsp loop``) and the register map testbench.

=================== ======= ======================================== ==================================
Testbench           Variant RTL of b943f99 (LOOPBACK, no loop)       RTL of 2deb305 (loop)
=================== ======= ======================================== ==================================
``loopback``        A       fails, 2,496 of 9,984 uplink words and   passes, 863 us simulated in 60 s
                            the looped DAC slots differ
``loopback``        B       fails, 3,071 of 9,984 uplink words and   passes, 863 us simulated in 58 s
                            the looped DAC slots differ
``tx_loop_tb``      A, B    does not build (no ``boundary_loop``)    2 of 2 cases pass on each variant
``register_map_tb`` A, B    15 of 15 cases pass                      15 of 15 cases pass
=================== ======= ======================================== ==================================

On the RTL of b943f99 every difference lies in a looped slot of a looped antenna, and the
downlink-only slot, the masked antenna and every antenna outside the loop match the model. With
``+loop_off`` the transmit loop testbench fails both cases on the RTL of 2deb305.
The cases of ``run-all`` (eleven of each variant) were also run on the RTL of 2deb305 with the
testbench of commit 387609e, and all 22 pass. The other cases of ``run-release`` were not run on
it. On the merged tree of 068d4d2, with one direction per slot and the build identity, all 24 cases
of ``run-release`` passed on both variants (48 of 48), and in the release run of 65ed5ed all 28 cases passed on both variants (56 of 56).

Limitations
-----------

Verilator is two-state, so the testbench cannot see X on a control output, and it detects a
fight on ``sram_dq`` only when the resolved value differs from what the SRAM model drives. The
MDIO bus has a pull-up and no PHY behind it. The PHY models do not check the receive-side setup
and hold window of the engine, only the data the MAC hands on.

Transmit loop testbench
=======================

``tb/unit/tx_loop_tb.sv`` runs two ``tx_chain`` instances on the vectors of ``tx_gain_advance`` (DSP chains chapter, Verification), which play five slots with their own gains at advances 0 and 511. The testbench sets ``boundary_loop`` at the boundaries of the looped slots and compares every DAC sample of both instances at the fixed latency, 170 cycles (A) or 100 (B) after the boundary. The expected stream is the model's ``dac.hex`` and ``dac1.hex`` with zeros from the flagged sample of each looped slot up to the flagged sample of the next slot. The played slot before therefore ends whole, and the played slot after starts whole with the filter tail of the looped slot's data. ``slot_zeroed`` and ``sample_error`` must stay low, because the gate plays a looped slot as usual.

============== ================================================================================================
Case           Looped slots
============== ================================================================================================
tx_loop_one    slot 3, between played slots 2 and 4
tx_loop_two    slots 2 and 3, between played slots 1 and 4
============== ================================================================================================

Both transmit testbenches run the gain checker of the top-level testbench on each instance, so a case also fails on a wrong gain stage output, and every case must check at least one. With ``+gain_checker_bent`` the checker expects one LSB more and every case fails.

A case fails before it runs when a looped slot is not a played slot between played slots, or when the model has no non-zero sample in the looped slots or at their edges, since it would then prove nothing. ``make -f tb/unit/Makefile.dsp loop`` builds and runs it for both variants, and ``make -f tb/unit/Makefile.dsp`` runs it after the receive and transmit testbenches. ``LOOP_PLUSARGS=+loop_off`` holds ``boundary_loop`` low against the same expectations, and every case must then fail.

Library testbenches
===================

``tb/unit/lib/run.py`` builds and runs the testbenches of two library cells under Verilator, ``async_fifo`` with the argument ``async_fifo`` and ``region_link`` with ``region_link``. The suites ``async-fifo`` and ``region-link`` of ``flow/run_tests.py`` run them. Every run of a configuration reports one case per scenario, a line ``PASS`` or ``FAIL`` with the configuration and the scenario, and the closing line ``N passed, N failed`` counts these cases. Logs are kept in ``build/unit/lib``.

Dual-clock FIFO
---------------

``async_fifo_tb`` runs the FIFO with 32-bit words between two free-running clocks. Write and read enables are random, at rates drawn again for every stretch of traffic, so the FIFO runs both full and empty.

=============== ============================================================================================
Scenario        Stimulus
=============== ============================================================================================
``traffic``     eight stretches of random traffic without a reset
``read_reset``  100 read resets alone, each after 5 to 120 write cycles of traffic
``write_reset`` 100 write resets alone, in the same way
``both_resets`` 100 resets of both sides, asserted in either order up to three periods of the slower clock apart and released in
                either order
=============== ============================================================================================

A reset is asserted at least 200 ps away from every rising edge and released on a rising edge of its own clock, 1 to 6 cycles later. Both enables are held high from the assertion until a write has been taken after the release, so each port is accessed in the first cycle after every reset. The testbench takes a side to be in reset while its own or its peer's reset is asserted, and after the peer's release until the third rising edge of its own clock (``reset_sync``, Clocks and resets chapter, Resets). An edge that coincides with the release counts as the first of the three, because a simulator may order the two either way. The checks are the following:

* at every rising write edge while either side is in reset, ``write_full`` is high,
* at every rising read edge while either side is in reset, ``read_empty`` is high,
* every word taken while ``write_full`` is low is read once and in order, unless a reset is asserted before it is read,
* a write is taken within 6 write cycles of both sides leaving reset,
* every word has been read when a scenario ends.

============= ============= ============= =============
Configuration Write clock   Read clock    Entries
============= ============= ============= =============
sys-conv      8.000 ns      8.138 ns      8 and 16
conv-sys      8.138 ns      8.000 ns      8
conv-dac      8.138 ns      8.138 ns      8 and 16
same-edges    8.000 ns      8.000 ns      8
sys-ctl       8.000 ns      20.00 ns      8
fast-write    4.000 ns      20.00 ns      8
fast-read     20.00 ns      4.000 ns      8
============= ============= ============= =============

The read clock starts 1.7 ns, 5.3 ns and 3.1 ns after the write clock in the first three configurations, 7.0 ns and 1.3 ns in the last two, and in phase with it in same-edges and sys-ctl, where edges coincide as they do for clocks of one PLL.

Region link
-----------

``region_link_tb`` runs the link with 24-bit words for each pair of ``STAGES`` and ``DEPTH`` in the table, with two seeds each.

====== ============= =========================================
STAGES DEPTH         Note
====== ============= =========================================
1      6, 12, 2      default, deeper, below the round trip
2      8, 4          default, below the round trip
3      10, 5         default, below the round trip
====== ============= =========================================

The source holds a word until it is taken and the destination stalls at random. Every word carries a new number, so a word from before a reset cannot pass for one taken after it.

========== ====================================================================================================
Scenario   Stimulus and check
========== ====================================================================================================
traffic    20 stretches of random source and destination rates
resets     150 resets asserted between clock edges in mid-traffic, held for 1 to 5 cycles, about half of them
           with both ends held ready across the release
latency    eight single words into an empty link. ``destination_valid`` must first be high at the rising
           edge ``STAGES`` + 1 cycles after the edge that took the word.
throughput both ends held ready for 400 cycles after a start-up of 2 ``STAGES`` + 6 cycles. From a ``DEPTH``
           of 2 ``STAGES`` + 4 every one of the 400 cycles carries a transfer at both ends, and below it both
           ends must make progress.
========== ====================================================================================================

In every scenario the words must arrive in order, each once and unchanged, nothing taken before a reset may arrive after it, and every word must have arrived when the scenario ends. ``source_ready`` and ``destination_valid`` must be low at every rising edge during reset, and a stalled ``destination_valid`` must stay high with unchanged data until the transfer.

A structure case for each pair reads the library with ``read_slang``, flattens the link, maps its memories to flip-flops and its logic to simple gates, and follows every combinational path in the netlist. It fails if any input reaches ``source_ready``, or if ``source_valid`` or ``source_data`` reaches ``destination_valid`` or ``destination_data``, without a flip-flop. A cell that is neither a flip-flop nor a simple gate also fails it. While ``rtl/lib/region_link.sv`` is not in the tree, the suite reports the single case ``missing``.

Register and MDIO testbenches
=============================

Two testbenches reach the register file only through its SPI pins, as the board controller does. ``tb/unit/control/run.sh`` builds ``register_map_tb`` for variant A with ``SLOT_CYCLES`` = 61,440 and for variant B with 3,072, so that both reset values of DECISION_LEAD and UPLINK_GUARD (8,000 and 400) are read. ``tb/unit/mac/run_mdio_master.sh`` builds ``mdio_master_tb``. The suites ``register-map`` and ``mdio-master`` of ``flow/run_tests.py`` run them. Each run prints one line ``PASS`` or ``FAIL`` per case with the variant (or ``mdio``) and the case, and a closing count of the cases. A build failure, a time-out or a run without its count line counts as one more failure. Logs are kept in ``build/unit/control`` and ``build/unit/mdio_master``.

The SPI controller (``tb/unit/control/spi_host.svh``) sends mode 0 frames in the format of the Interface chapter at 5 MHz. Each frame starts at a random phase against ctl, and chip select leads the first rising SCK edge and trails the last one by one half period. The expected values come from the register map table and the MDIO sections of the Interface and Gigabit MAC chapters, never from the RTL. No check depends on the number of ctl cycles between the address and the read word.

Register map
------------

``register_map_tb`` instantiates ``control_registers`` alone and drives its status and counter ports directly. It keeps a copy of every writable register and compares each read with it. A read-only or unfitted register is compared with the value on its port. The testbench sets the image parameters to values of its own, which every case reads back.

======== ============ ==========
Variant  BUILD_ID     RELEASE
======== ============ ==========
A        0x9E3779B9   0x0105
B        0x7F4A7C15   0x0A0B
======== ============ ==========

LOOPBACK is one of the writable registers, with the fitted antennas' bits as its field, and BUILD_ID and RELEASE are read-only, so every case below covers them.

================ ==================================================================================================
Case             Stimulus and check
================ ==================================================================================================
reset_values     every register of the map and every configuration output after reset, status inputs at zero
read_write       three rounds of random legal values in every writable field, then a walking one through every
                 field bit. Each write is read back, and the whole map and the configuration outputs are compared
                 after each round. The start slot must equal SFN x 20 + slot.
reserved_bits    every writable register written with all ones and then with zero. The bits outside its fields
                 must read as zero.
read_only        every read-only register, and the per-antenna registers of antennas 2 and 3 in B, written with
                 ones, zeros and random words. Neither it nor any other register may change.
unlisted         every byte address from 0x0000 to 0x03FF that is not in the map is read, every aligned one after
                 a write of ones, and 200 random addresses above it are written and read. All must read zero,
                 and the map must be unchanged.
status_inputs    12 rounds of random status, counter, power and MDIO port values, each followed by a read of every
                 read-only register. STATUS bit 1 is tried with all fitted converters trained, one not trained and
                 only the unfitted ones trained (B).
pps_count        37 pulses on ``pps``, each high and low for 40 to 500 ns. PPS_COUNT must read 37 and ignore a write.
resume_slot      PPS edges with the timer's mark 150 ns after ctl sees them and 40 ns before, edges without a
                 mark while the status still shows the timer running, a mark toggle cleared while conv is held, an
                 edge while conv is held and the release after it. The resume slot must take conv's value with
                 each mark and add 2,000 at every edge without one.
mdio_command     a command while MDIO busy is low gives one start with its fields. A command while busy is high and
                 a write to MDIO_STATUS give none and leave MDIO_COMMAND unchanged.
short_frames     write frames cut after 1 to 55 bits and read frames cut after 8 to 56 bits change nothing
sck_rates        every writable register written and read at SCK half periods of 100 to 500 ns
ctl_reset        a ctl reset in the 40th bit of a write frame and a write frame during the reset change nothing.
                 Every register is at its reset value after the release, and PPS_COUNT is zero. A write frame whose
                 chip select falls in the first ctl cycle after the release takes effect.
build_identity   BUILD_ID and RELEASE read the parameters. After ones, zeros and a random word are written to both, every
                 register from 0x0010 to 0x0050 and RX_DELAY 0 keep their values.
loopback         every value from 0000 to 1111 written with random upper bits. LOOPBACK reads the bits of the fitted antennas
                 and drives them on its output, and a write of 1111 reads 0011 in B. Writes to DEFAULT_PHASE, 0x004D,
                 0x004E and 0x0050 leave it unchanged, and a LOOPBACK write leaves every register from 0x0010 to 0x0050
                 unchanged.
miso_after_data  MISO low from 60 ns after the last falling SCK edge of a read until chip select rises
miso_timing      every MISO change while chip select is low comes within 60 ns of a falling SCK edge, and MISO is
                 low outside the data bytes of every read and through every write frame
================ ==================================================================================================

The LANE_STATUS ports are driven with bits 7:2 and 15 at zero, as the converter receiver drives them, so this testbench does not check that rule. The Interface chapter gives no width for DECISION_LEAD and UPLINK_GUARD, so only values up to one slot of sys cycles are written to them and their upper bits are not checked. The counters whose width the chapter does not give are checked at the width of their ports. At this level the stale bit of STATUS can only follow the converter clock, and the high impedance of MISO between frames is a property of the pad in ``qru_top``, which the four-state run checks.

On the register file of commit b943f99 every case passes on both variants, ``reserved_bits`` and ``miso_after_data`` included.

MDIO
----

``mdio_master_tb`` joins ``control_registers`` and ``mdio_master`` as ``qru_top`` does, with a ``BB`` model on MDIO, a pull-up and two PHY models at addresses 1 and 22. A PHY model waits for 32 ones and the start bits, takes writes addressed to it, and answers reads addressed to it with the second turnaround bit and 16 data bits, each a set time after the rising MDC edge. A ctl reset also resets the PHY models, as ``phy_reset_n`` does on the board. Commands are written to MDIO_COMMAND over SPI and followed by polling MDIO_STATUS.

The testbench records every rising MDC edge with the level and the driver of the line. The driver is found by pulling the line low for 1 ps and looking whether it follows, 50 ns before each rising edge, where both master and PHY bits are stable. Each frame must have exactly 64 rising edges and match its command in every bit: 32 ones, start 01, the op, the PHY and register addresses and the turnaround 10 with the data, all driven by the master. In a read the master must release the line from the first turnaround bit, and the PHY drives the rest. A read of an absent PHY must leave the line released to the end and return 0xFFFF.

================== ================================================================================================
Case               Stimulus and check
================== ================================================================================================
idle               MDIO_STATUS and MDIO_COMMAND are zero after reset, and MDC does not rise
write_frame        six writes to both PHYs with random registers and data. The PHY must take each one.
read_frame         reads of both PHYs with a PHY clock to output of 0, 1, 100, 200, 299 and 300 ns. MDIO_STATUS must
                   show busy after the command and the PHY's register after it clears.
absent_phy         a read at an address without a PHY, then a write
other_ops          ops 00 and 11 go out as write frames with turnaround 10, and neither PHY takes them
read_data_held     the read data in MDIO_STATUS stays unchanged while a read is busy and through later writes
command_while_busy a second command during a frame is ignored. MDIO_COMMAND keeps the first one, no second frame
                   follows, and the PHY sees only the first.
start_while_busy   the master's own ``start`` pulsed in the middle of a frame with other fields applied, which must
                   not change the frame
ctl_reset          a ctl reset in a write frame must stop MDC low and release MDIO at once, and the frame must end
                   at that edge. Reads in the first cycle after the release show MDIO_STATUS and MDIO_COMMAND at zero.
                   After a reset in a read frame, a command in the first cycle after the release gives a whole frame.
timing             every MDC high and low time within a frame is 200 ns, MDIO setup and hold by the master are at
                   least 10 ns (clause 22), ``busy`` of the master rises in the cycle after each accepted start and
                   stays high for exactly 1,280 ctl cycles
================== ================================================================================================

The run prints the shortest setup and hold it saw. MDIO changes with the falling MDC edge except at the end of a frame, where the master releases the line one ctl cycle before MDC falls, 180 ns after the last rising edge.

Checks of the checks
--------------------

Each testbench was seen to fail on a bad input. ``+wrong_turnaround`` (``tb/unit/mac/run_mdio_master.sh +wrong_turnaround``) makes the MDIO testbench expect turnaround 01 on writes, and every case with a write frame fails. ``+flip_reset`` (``REGISTER_MAP_PLUSARGS=+flip_reset``) makes the register map testbench expect 0xF2 as the reset value of DEFAULT_SLOT, and ``reset_values`` and ``ctl_reset`` fail on both variants.

The image and loop checks were run once on a copy of ``control_registers`` from commit b943f99 with two faults, BUILD_ID reading the RELEASE value and LOOPBACK decoded at 0x0050. Eleven of the fifteen cases failed on each variant, ``build_identity`` and ``loopback`` among them, and ``unlisted`` found the loop bits at 0x0050. With the file as committed, all sixteen cases pass on both variants (``bash tb/unit/control/run.sh``, 32 passed, 0 failed). ``resume_slot`` fails 4 of its 11 checks on a copy whose resume logic is that of commit 9256de5, which copied conv's value whenever the status showed the timer running.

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

Flow settings are the numeric option values and variable settings in ``Makefile``, ``flow/synth.sh`` and ``flow/pnr.sh``, and the numbers in the upper-case module constants of ``flow/pinplan.py``, ``flow/check_synth.py``, ``flow/floorplan_regions.py``, ``flow/slot_band.py`` and ``flow/bus_sites.py``. The constants of the plan from before the review (``*_BEFORE_REVIEW``) are left out, because that plan must fail the budget whatever its figures. Makefile lines count only in the ``lint``, ``synth``, ``pack``, ``pnr`` and ``seeds`` recipes and in the variables ``VARIANT``, ``ANTENNAS``, ``SEED`` and ``SEEDS``. The out-of-context timing scripts under ``flow/ooc/`` are not eligible, because no check judges their results.

Checks
------

The check of a row follows from its file. Each name stands for one command, run from the root of the copy.

============== ==================================================== ============================================ ===
Check          Command                                              Files                                        CI
============== ==================================================== ============================================ ===
pin plan       ``python3 flow/pinplan.py --check``                  ``constr/pins.lpf``, ``flow/pinplan.py``     yes
lint           ``make lint``                                        Makefile lint recipe                         yes
floorplan      ``python3 flow/check_floorplan.py``, both netlists   ``flow/floorplan_regions.py``                yes
pre-place      nextpnr on both netlists, stopped before placement   ``flow/slot_band.py``                        no
bus-sites      ``python3 flow/bus_sites.py --self-test``            ``flow/bus_sites.py``                        yes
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

The floorplan and pre-place checks read the synthesized netlists of both variants. A fault in the floorplan or the pre-place scripts changes no RTL, so the netlists are synthesized once from the unmodified tree (``make synth VARIANT=A`` and ``B``) and given to every copy, by default from ``build/`` and otherwise with ``run --netlist A=path --netlist B=path``. A missing netlist makes the check ``cannot run``, and so does an RTL row that names one of these checks. The pre-place check runs the pre-place scripts of ``flow/pnr.sh`` (floorplan, slot band and bus sites) in nextpnr on each netlist, stops nextpnr with a last script before placement, and fails unless nextpnr exits with 0 and the bus sites report their fixed flip-flops. It takes about 40 s for both variants. Note that nextpnr runs no pre-place script with ``--pack-only`` or ``--no-place``. The placer would find two cells on one fixed site only when it binds them, so ``flow/bus_sites.py``, the last of the scripts, stops nextpnr on a shared site. A fault that only a full placement would show passes the check, and is recorded as such with its reason.

The bus-sites check is the self-test of ``flow/bus_sites.py``, which CI also runs as the ``bus-sites-test`` suite. On small netlists without nextpnr it places the crossings between the control region and the timer and checks that their bits lie side by side, and it plants a crossing of 96 bits from the control region to the top band without fixed sites, which must stop the placement. A crossing of 64 bits must pass and one of 65 must stop. A crossing left to the placer that is not in the netlist, a crossing too wide for its region and two cells on one fixed site must stop it too.

A check has failed when it exits non-zero, when it prints a line ``N passed, N failed`` with a non-zero failure count, or, for the testbenches, when it prints no such line at all.

Drawing
-------

.. code-block:: sh

   python3 flow/plant_faults.py draw --count 3 --seed 11 --ci
   python3 flow/plant_faults.py draw --count 6 --seed 12

A draw picks lines uniformly from the eligible lines not yet in the table, then an operator uniformly from those that apply to the line, then one of its sites. A third of a draw, and at least one row, comes from constraint and flow lines. ``--kind rtl`` or ``--kind constraint-flow`` restricts a draw to one side, which is how a replacement for an equivalent fault is drawn. ``--changed-since COMMIT`` restricts it to the lines that differ from that commit in the working tree, so that a change can be given faults of its own (F017 to F022 were drawn this way over the gain and power RTL, against commit 9f3c427, and F025 later in place of F018, whose line had gone). With ``--ci`` only lines whose check is marked for CI are drawn, and the rows join the CI set. ``--files`` restricts a draw to the eligible lines of the files named (F026 to F034 were drawn this way over the slot band and bus site scripts and the floorplan regions). ``--operator`` restricts it to one operator, and F035 and F036 were drawn with it and ``--files`` as constant-off-by-one faults in ``slot_buffer.sv`` and ``power_meter.sv``, in place of F013 and F023, whose lines had gone. A seed is used once. The draw depends on the tree at the time, so the table, not the seed, is the record.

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

Results
-------

The table below gives the last result of every row, including the rows that have left the table. The runs behind them are recorded in ``runs/faults.md``, ``runs/top-tests.md`` and ``runs/gain-boundary.md``. A result of a full placement is a placement of variant A on seed 1 with the heap placer and the options of ``flow/pnr.sh``, without routing, compared with the placement of the release run of bb8a5d2.

===== ========================================= ======================= ============ === ===============================================
Fault Line                                      Operator                Check        CI  Last result
===== ========================================= ======================= ============ === ===============================================
F001  ``constr/pins.lpf:102``                   move-locate             pin plan     yes caught
F002  ``rtl/sram/sram_write_buffer.sv:26``      stuck-at                sram         yes removed, line gone
F003  ``rtl/downlink/downlink_ring.sv:358``     stuck-at                downlink     yes equivalent, not run
F004  ``constr/pins.lpf:28``                    drop-io-type            pin plan     no  caught
F005  ``constr/pins.lpf:55``                    drop-io-type            pin plan     no  caught
F006  ``rtl/control/slot_timer.sv:421``         stuck-at                top          no  missed, equivalent
F007  ``rtl/dsp/halfband_mac.sv:292``           stuck-at                dsp-chains   no  caught
F008  ``rtl/uplink/uplink_framer.sv:154``       stuck-at                uplink       no  missed, equivalent
F009  ``rtl/downlink/downlink_ring.sv:323``     constant-off-by-one     downlink     no  caught
F010  ``rtl/dsp/halfband_mac.sv:194``           stuck-at                dsp-chains   yes caught
F011  ``rtl/downlink/frame_receiver.sv:374``    stuck-at                downlink     no  missed, equivalent
F012  ``rtl/mac/mac_transmit.sv:83``            stuck-at                mac          no  caught
F013  ``rtl/uplink/slot_buffer.sv:35``          constant-off-by-one     uplink       no  removed, line gone (F035 drawn in its place)
F014  ``rtl/dsp/halfband_interpolator.sv:33``   constant-off-by-one     dsp-chains   no  missed, equivalent
F015  ``rtl/downlink/frame_receiver.sv:240``    stuck-at                downlink     no  caught
F016  ``rtl/mac/mac_receive.sv:45``             stuck-at                mac          yes caught
F017  ``rtl/dsp/gain_stage.sv:164``             invert-condition        dsp-chains   yes missed, equivalent
F018  ``rtl/downlink/frame_receiver.sv:283``    stuck-at                downlink     no  removed, line gone
F019  ``rtl/dsp/gain_stage.sv:161``             stuck-at                dsp-chains   no  equivalent
F020  ``rtl/control/control_registers.sv:164``  constant-off-by-one     top          no  caught
F021  ``rtl/dsp/power_record.sv:52``            stuck-at                dsp-chains   no  caught
F022  ``rtl/dsp/tx_chain.sv:131``               stuck-at                dsp-chains   no  caught
F023  ``rtl/dsp/power_meter.sv:45``             constant-off-by-one     dsp-chains   no  removed, line gone (F036 drawn in its place)
F024  ``rtl/dsp/serial_multiplier.sv:79``       stuck-at                dsp-chains   no  removed, line gone (F037 drawn in its place)
F025  ``rtl/dsp/power_meter.sv:218``            constant-off-by-one     dsp-chains   no  caught
F026  ``flow/slot_band.py:18``                  setting-off-by-one      pre-place    no  caught
F027  ``flow/bus_sites.py:26``                  setting-off-by-one      bus-sites    yes caught
F028  ``flow/floorplan_regions.py:179``         setting-off-by-one      floorplan    no  caught by its known-miss figure, not by a placement
F029  ``flow/floorplan_regions.py:37``          setting-off-by-one      floorplan    no  missed, equivalent
F030  ``flow/floorplan_regions.py:128``         setting-off-by-one      floorplan    no  missed, equivalent
F031  ``flow/floorplan_regions.py:168``         setting-off-by-one      floorplan    no  caught
F032  ``flow/floorplan_regions.py:148``         setting-off-by-one      floorplan    no  missed, equivalent
F033  ``flow/floorplan_regions.py:147``         setting-off-by-one      floorplan    no  missed, equivalent
F034  ``flow/floorplan_regions.py:38``          setting-off-by-one      floorplan    no  missed, by a full placement too
F035  ``rtl/uplink/slot_buffer.sv:433``         constant-off-by-one     uplink       no  caught
F036  ``rtl/dsp/power_meter.sv:219``            constant-off-by-one     dsp-chains   no  caught
F037  ``rtl/dsp/gain_stage.sv:139``             stuck-at                dsp-chains   no  caught
F038  ``rtl/dsp/gain_stage.sv:118``             stuck-at                dsp-chains   yes missed, equivalent
F039  ``rtl/dsp/gain_stage.sv:98``              stuck-at                dsp-chains   yes caught
===== ========================================= ======================= ============ === ===============================================

Release checks
==============

A release is judged by ``make release``, which runs ``flow/release.sh``. The script clones the current commit of the working repository into a fresh folder, ``/var/cache/quesnel-ru/release/<commit>``, so only committed files take part, and runs every full-size check there. Implementation and simulation run side by side. Synthesis of both variants comes first, then place and route of both variants on seeds 1 to 4, eight nextpnr runs at once by default. The simulation checks run two at a time. ``RELEASE_PNR_JOBS``, ``RELEASE_SIM_JOBS`` and ``RELEASE_THREADS`` (the simulations each check runs at once, 3 by default) lower these counts on a shared machine. A place and route run that has not finished after four hours (``RELEASE_PNR_LIMIT`` in seconds) is stopped and fails, so that a router that does not converge cannot hold the release. The heap placer alone took 103 minutes on A seed 4 at d56af60 with eight runs side by side.

Every check runs even after another has failed. The script writes ``runs/release-<short commit>.md`` in the clone and copies it to ``runs/`` of the working repository. The record has a table of every check with its result and figure, the three worst setup path groups of every seed, the achieved frequency of every clock on every seed, the utilization, the coverage, the rates and the run times. A run stopped by the limit writes no report, so its frequencies come from the log and are the estimate after placement, marked as such. nextpnr exits with an error when a clock misses its constraint, and ``flow/pnr.sh`` then stops before ``ecppack``. The script exits with 1 if any judged check failed, after writing the record. ``flow/release.sh --record CLONE OUT.md`` writes the record of an earlier run from the outputs in its clone, without running anything again.

========================= ============================================== ==========================================================
Check                     Command                                        Passes when
========================= ============================================== ==========================================================
flow options              ``grep`` of ``Makefile`` and ``flow/pnr.sh``   neither ``allow-fail`` nor ``allow-unconstrained`` appears
pins                      ``python3 flow/pinplan.py --check``            it exits with 0
floorplan                 ``flow/check_floorplan.py`` on both netlists   it exits with 0
region crossings          ``flow/check_region_crossings.py --plant``     no finding outside the allow list, no stale allow entry,
                          on both netlists                               and the planted crossing found in both
test suites               ``flow/run_tests.py``                          no suite fails
converter static phase    ``tb/unit/io/run.py --case static_phase``      every phase passes on both variants
                          ``--sweep``
top-level cases           ``make -C tb/top run-release``                 every case passes on both variants
Murphi models             ``make model``                                 it exits with 0
synthesis                 ``make synth VARIANT=A`` and ``B``             it exits with 0 and the cell counts fit the device
place and route, per seed ``flow/pnr.sh``, floorplan regions on, heap    nextpnr routes and meets every clock
                          placer, router1 then router2 after
                          ``ROUTE_LIMIT``
clocks, per seed          ``flow/report_pnr.py``                         every clock meets its constraint
paths, per seed           ``flow/report_paths.py``                       its worst path of every clock is nextpnr's within 0.1 ns
                                                                         (reported, not part of a seed's closure)
loop path, per variant    ``flow/report_paths.py --loop-cells`` on the   where the loop is expected, every seed's report has a loop
                          netlist, then the loop group of every seed     group with timed endpoints, otherwise every seed's report
                                                                         says that it found no loop cells
long hops, per seed       ``flow/long_hops.py``, with ``--expect-loop``  it exits with 0, and every seed's list is in the record
                          where the loop is expected
hold, per seed            ``flow/check_hold.py``                         it exits with 0, with the assumed clock skew and derate of
                                                                         the Clocks and resets chapter (Hold) applied
crossings, per seed       ``flow/check_crossings.py``                    it exits with 0 on ``flow/crossings.csv``
regions, per seed         ``flow/check_placement.py``                    every shell cell lies in its floorplan region
shell regions, A and B    ``flow/check_placement.py`` on both seeds 1    both placed with the same shell regions
bitstream, per seed       ``ecppack`` in ``flow/pnr.sh``                 ``qru.bit`` is written
four-state run            ``tb/fourstate/run.sh A B``                    no monitored signal is unknown
coverage                  ``flow/coverage.py``                           line coverage of ``rtl/`` is at least 90%
gate-level smoke test     ``tb/gate/run.py``, variants A and B           both cases pass on each netlist with their figures
full-length rates         ``tb/rates/run.py``                            every whole slot carries 61,440 bytes each way
build identity            ``flow/read_usercode.py --compare`` on the     USERCODE and BUILD_ID agree within each variant and differ
                          eight bitstreams and both gate-level tests     between the variants
========================= ============================================== ==========================================================

The loop is expected when the synthesized netlist of the variant has loop cells, when their count cannot be read, or when the release is run with ``RELEASE_LOOP=1``. The paths check of every seed is then run with ``--expect-loop``, and a seed without a loop group fails the loop row and the release. A netlist without loop cells gives the row ``not built``, which does not fail the release. ``RELEASE_LOOP=1`` is meant for the release that brings in the loop, so that a loop removed in synthesis fails instead of reading as not built.

The long-hop list of a seed holds every routed connection longer than half the die on a path with less than a tenth of its period in slack, and every loop connection longer than half the die. It fails when the seed has loop cells and none of their connections is timed, or, where the loop is expected, when it finds no loop cells. A routed seed whose list fails fails the release, though it still counts as closed.

A seed closes when it routes within the route limit and its clocks, hold, crossings and regions all pass. Every seed, 1 to 4, of both variants must close, and seed 1 of each variant must pack. A seed that does not close fails the release, and the record's first paragraph names it with its reason. Every seed is still reported, including those that fail.

Build identity
--------------

``flow/pnr.sh`` packs every bitstream with the BUILD_ID of its netlist as USERCODE. ``flow/synth.sh`` writes that value to ``build_id.txt`` beside ``qru.json``, and ``flow/pnr.sh`` stops before placement when the file is missing. ``ecppack`` accepts ``--usercode`` only as a decimal number, so the script converts it. CI packs without writing a bitstream, so ``flow/ci.sh`` compares ``build_id.txt`` of both netlists with ``flow/build_id.py`` instead, and fails when either differs or when A and B have the same value.

The build identity check runs after every other check. It reads the USERCODE of each of the eight bitstreams and the BUILD_ID values that both gate-level tests read over SPI (``build/gate/<variant>/identity.txt``), and fails unless all values of a variant are equal and the two variants differ. A missing bitstream, a gate-level test that read no value or a bitstream that cannot be parsed fails it, so a seed that does not pack also fails this check.

``flow/read_usercode.py FILE.bit`` walks the command stream of the bitstream from the preamble to ``ISC_PROGRAM_DONE``. It decodes the length of every compressed frame, checks every CRC-16 of the stream and expects exactly one ``ISC_PROGRAM_USERCODE`` command. An unknown command, an IDCODE other than the LFE5U-85F's, a frame count other than 13,294, a CRC mismatch, a stream that ends early and a file without the USERCODE command are each an error. It takes about 2 s per bitstream.

Coverage
--------

``flow/coverage.py`` builds the top-level testbench for both variants with ``--coverage-line``, using the file lists and Verilator options of ``tb/top/Makefile``, and runs every case listed there through ``tb/top/run_cases.py``, one case per process so that each writes its own coverage file. ``verilator_coverage`` merges the files, and the script counts the lines of ``rtl/`` with at least one hit. It prints every file and the total and fails below 90%. A case that writes no coverage file fails the check. The testbench verdict of each case is printed but does not count here, because the top-level suite judges it.

``rtl/dsp/nco_table.sv`` is left out. It is the generated sine ROM with one case item for each of the 2,048 phase entries, so the entries a run visits follow from the NCO words alone. ``model/test_model.py`` checks the file against its generator and the generator against sine and cosine. A file of ``rtl/`` without any coverage point also fails the check, unless it is a package, exists for synthesis only (the whole file inside ```ifdef SYNTHESIS``) or is structural, with instances and continuous assignments but no process. Verilator gives such files no line coverage points.

``coverage.py --info FILE`` judges an existing lcov file without a run.

``flow/suite_coverage.py`` adds the unit suites. It runs the Verilator suites of ``flow/run_tests.py`` other than the top level, one after another, with a ``verilator`` on the path that adds ``--coverage-line`` to each build and has each simulator write a coverage file of its own for every run. It then runs ``coverage.py`` for the top level, or takes the coverage files of an earlier run of the same RTL (``--top DIR``). It merges the top level alone and everything together, prints both figures for every file of ``rtl/`` and fails if a suite writes no coverage file or if any file is below 80%. It must run in a fresh clone, because a suite whose simulator is already built skips the build and then writes no coverage file. The file list, exclusions and counting are those of ``coverage.py``.

Gate-level smoke test
---------------------

``tb/gate/run.py --variant A`` (or ``B``) synthesizes ``qru_top`` for that variant with ``SLOT_CYCLES`` = 3,072 and ``SLOTS_PER_PPS`` = 16, the values of the top-level testbench, and with the BUILD_ID and RELEASE of the variant's image from ``flow/build_id.py``, renames the top ``qru_top_netlist`` and writes it with ``write_verilog -noattr``. ``tb/gate/qru_top_gate.sv`` stands in for ``qru_top`` and stops the run if the testbench asks for other parameters. The testbench is built with Verilator from the file lists of ``tb/top/Makefile`` and runs two cases side by side. ``nco_switch`` is the shortest case that moves data both ways, and ``normal`` adds the reset value of every register, shuffled fragments and stalls. Each case must pass as at RTL level: the simulator exits with 0, the testbench reports a pass and ``tb/top/check_top.py`` reports a pass. ``make gate`` runs both variants, in ``build/gate/A`` and ``build/gate/B``, and fails if either fails. The release runs them as two checks.

On the netlist the testbench sees only the ports of ``qru_top``. The build defines ``NETLIST_ANTENNAS``, which leaves out every check and case that names a signal inside it.

=============================================== ===================================================================
Left out on the netlist                         What remains at the pins
=============================================== ===================================================================
strobe phase of every RX and TX chain boundary  the exact comparison of uplink words and DAC samples with the
and DAC sample, and the TX chains' strobe       model, with one alignment for every antenna. A phase error is seen
against the strobe of the DAC crossing          only where it changes a word or a sample.
rx reset given to the PHY models                none. A PHY model cannot start a frame in the first receive cycle
                                                after an rx reset.
1PPS edge placed against the strobe             none
cases ``pps_phase``, ``pps_jitter``,            none
``receive_resets``, ``conv_reset`` and
``dac_reset``
=============================================== ===================================================================

Every other check of the testbench and the checker runs on the netlist. So that a case cannot pass on a run that compared little or nothing, the script also reads what each case judged at the pins and fails the case where a figure falls short. Each row below adds one count to the closing line.

============== ================================================================ ==================================
Pins           Judged                                                           Least figure
============== ================================================================ ==================================
RGMII transmit tick packets taken by the testbench on each port (size,          8 on each port, and a latency on
               numbering, flags, counters, grid) and the tick latency that      both ports
               the checker measures from the ADC boundary
RGMII transmit IQ words of the uplink frames compared with the model            3,072 words (four slots), none
                                                                                differing
DAC            samples decoded from the lanes of each DAC and compared with     6,144 samples (four slots) on
               the model                                                        every DAC, 1,536 of them non-zero
                                                                                in the model, no DAC error
SPI            register reads, whose values the case checks (identity,          16 reads and a testbench pass
               status, counters and, in ``normal``, every reset value)
SPI            BUILD_ID and RELEASE, read once when the ID register first       the values of ``flow/build_id.py``
               answers                                                          for the variant
============== ================================================================ ==================================

Sixteen reads is the least that either case makes: the identity, one status read and fourteen counters at the end.

The plusarg ``+read_identity``, which only the gate-level test gives, makes the testbench read BUILD_ID and RELEASE after the first ID read that returns the engine's ID, and print them on a line starting with ``IDENTITY``. These two reads come before the case's own register writes and move the rest of the case by about 27 us (two 8-byte transfers at 5 MHz). The script writes the values read in every case to ``identity.txt``, which the release compares with the bitstreams. The netlist is synthesized with the short slot, so it is not the image that is packed. The test shows that the value given to synthesis reaches the register bus, and the release check shows that it is the value packed as USERCODE.

``--netlist FILE`` reuses a netlist instead of synthesizing, ``--case`` (repeated) runs other cases, and ``--invert 'dac_data[3]'`` inverts one output bit at the boundary of the netlist. Every reference to the port inside the netlist then moves to a new net, and the port is driven from that net through an inverter.

On the netlists of both variants, synthesized from the RTL of commit 90c99da, both cases passed with these figures. The two variants ran side by side on the shared machine. Variant A took 23 min (synthesis 228 s, Verilator build 718 s, cases 247 s and 428 s side by side) and variant B 15 min (164 s, 368 s, 221 s and 389 s).

======= ============== ============= ============ ============================ ========= ================
Variant Case           Ticks per     Uplink words DAC samples per DAC          SPI reads Testbench checks
                       port                       (non-zero in the model)
======= ============== ============= ============ ============================ ========= ================
A       ``nco_switch`` 12            7,680        16,896 (13,861 to 13,863)    19        1,762
A       ``normal``     12            7,680        16,896 (13,860 to 13,864)    40        1,786
B       ``nco_switch`` 12            7,680        16,896 (13,842 to 13,843)    19        1,762
B       ``normal``     12            7,680        16,896 (13,843)              40        1,786
======= ============== ============= ============ ============================ ========= ================

Each cell type of the netlist takes its model from the first of these places that has one:

=========================================== ======================================================================
Source                                      Cells
=========================================== ======================================================================
``tb/gate/``                                ``DP16KD``, ``MULT18X18D``, ``TRELLIS_IO``
Yosys ``ecp5/cells_sim.v``, read in place   ``LUT4``, ``CCU2C``, ``TRELLIS_FF``, ``TRELLIS_DPR16X4``
``tb/prims/``                               ``EHXPLLL``, ``ECLKSYNCB``, ``CLKDIVF``, ``DELAYF``, ``DELAYG``,
                                            ``IDDRX1F``, ``IDDRX2F``, ``ODDRX1F``, ``ODDRX2F``, ``PDPW16KD``
=========================================== ======================================================================

``cells_sim.v`` declares ``DP16KD`` only as an empty black box, and its ``TRELLIS_IO`` compares the tristate enable with ``1'bz``, which Verilator cannot lower on the bidirectional SRAM and MDIO pads. The models in ``tb/gate/`` are read first, and Verilator keeps the first declaration of a module. The run fails if any other module is declared twice or if a cell type has no model. The ``DP16KD`` model covers the 9, 18 and 36-bit widths that synthesis uses, and the ``MULT18X18D`` model covers the direct multiply on clock 0 with registered inputs and output. Any other setting stops the simulation.

Synthesis writes every parameter of a primitive, and the ``tb/prims/`` models of ``EHXPLLL`` and ``PDPW16KD`` do not declare the trim settings, the clock muxes and the initial contents. The script removes such a parameter from the netlist only when it holds the default of ``cells_bb.v``, and stops otherwise, so no setting that a model ignores can change the result unseen.

Four-state run
--------------

``tb/fourstate/run.sh`` runs ``qru_top`` under Icarus Verilog 13 for both variants with ``SLOT_CYCLES`` = 3,072. The stimulus is the 25 MHz oscillator, four converters sending a ramp on their lanes with the frame clock, two PHYs in idle with in-band status up at 1000 Mb/s, and ``reset_n`` released at 2 us. The testbench reads the ID register over SPI, starts the timer free-running, sends one 64-byte frame of a foreign EtherType on each port and stops at 100 us. A small SRAM returns zeros.

CI runs it too, as the ``four-state`` suite of ``flow/run_tests.py``, because it names signals inside ``qru_top`` and breaks when one is renamed. Each monitored signal is sampled on the rising edge of its domain clock once that domain's reset has been low for 8 cycles. A reset that is itself unknown counts as held. A signal fails if it is ever X or Z while checked, and it also fails if it was never checked. The data lanes ``dac_data``, ``rgmii0_txd``, ``rgmii1_txd`` and ``sram_dq`` are left out because they carry payload.

====== =====================================================================================================================
Domain Signals
====== =====================================================================================================================
ctl    ``mdc``, ``mdio`` (pulled up), ``phy_reset_n``, the clock monitor status, MDIO start and busy, the timer
       and PHY reset controls, ``link_up`` in ctl
sys    ``rgmii*_txc``, ``rgmii*_tx_ctl``, every SRAM control and address pin, ``slot_event``, ``timeline_valid``, ``link_up``,
       MAC transmit valid and ready, MAC receive valid, last and good, FCS error, underrun and overflow pulses, SRAM write and
       read handshakes with the parity flag, prefetch write and full
conv   ``strobe``, ``lanes_trained``, timer running, slot event, look-ahead table address, chain boundaries and enables, link
       state and zero and error flags of the TX chains, uplink valid and first, DAC started, prefetch read side
dac    ``dac_clock``
====== =====================================================================================================================

MAC transmit ``last`` is checked only while ``valid`` is high. It comes from the memory of the uplink stream buffer, which has no reset, and it is unknown while idle until that location is first written.

``spi_miso`` is judged at the pin 1 ns after every ctl edge once ctl is out of reset, because chip select changes on ctl edges in this testbench and the pad follows it without a clock. It must be high impedance in every such sample while ``spi_cs_n`` is high and a known level in every sample while it is low, and both must occur. The ID register read over SPI must return 0x51520001. Each of the two adds one count.

The run ends with ``N passed, N failed``, one count per signal and variant. The plusarg ``+inject_unknown`` (``FOURSTATE_PLUSARGS=+inject_unknown``) forces the port 0 transmit valid to X for 100 ns, and the run must then fail.

Full-length rates
-----------------

``tb/rates/run.py`` builds the top-level testbench with ``SLOT_CYCLES`` = 61,440 under a wrapper, ``tb/rates/rate_bench.sv``, which meters every frame at the client side of the two MACs: bytes taken by each MAC transmitter and bytes of each good received frame, FCS excluded. It runs the ``normal`` case for both variants, which starts a timeline and serves ten slots with data both ways on both ports. The meter writes one line per frame with its header fields and times.

For each direction the IQ payload is summed per slot, by the SFN and slot in the header, and per port. The first and the last slot of a run are shown but not judged, because the start and the end of the case cut them short. Every slot in between must carry 30,720 bytes on each port, 61,440 bytes in all, which is 983.04 Mb/s over the 0.5 ms slot, and at least two slots must be judged. The script also gives the rate against wall time, over all IQ bytes that ended between the ticks that bracket the judged slots, as a figure only. A variant passes only if the testbench and the checker pass as well.

``run.py --judge rates.txt`` judges an existing frame log without a run.

Checking the checks
-------------------

Each check was seen to fail on a bad input: ``coverage.py --info`` on an lcov file with half the lines hit, ``run.py --judge`` on a frame log with one fragment removed, the four-state run with ``+inject_unknown``, the gate-level test on a netlist whose antenna 0 sine table had bit 0 of every row inverted (the checker found no uplink slot of antenna 0 matching the model), the gate-level test with bit 3 of ``dac_data`` inverted at the netlist output (``--invert 'dac_data[3]'``, ``nco_switch`` only), the record of ``release.sh`` on results with a failing hold check on seed 1, the hold check on B seed 3 of d56af60 with the row ``sys status data`` removed from a copy of ``flow/crossings.csv`` (it named the 194 ctl endpoints of that crossing and failed), the converter I/O test with the move step of the eye tracking disabled (Delay cells above), ``route_clocks.py --check`` on the log of a route run without clock targets (it named all six clocks as routed against 12 MHz), and ``check_synth.py`` with variant A's listed growth lowered below its measured figure. The build identity check failed with a second bitstream of B seed 1 packed with A's BUILD_ID, and ``read_usercode.py`` failed on bitstreams with a frame byte or a USERCODE bit flipped, cut short, without the comment header or without the USERCODE command (``runs/build-id-check.md``).

In the inverted DAC lane run the testbench passed, because the DAC sink checks only the frame clocks. The checker found all 16,896 samples of DAC 1 different from the model (expected 0, got 255 at the first), so the case and its DAC row failed and the run ended with ``3 passed, 2 failed``.
