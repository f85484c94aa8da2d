Design review
=============

The architecture was worked through with concrete cases before the design started: ordinary operation, limits and mode changes, and budgets. Each row gives the failing case against the original plan, its severity, the fix that the specification now carries, and the test or run that covers it. A second round added rows S1 to S4 after the units were specified. A third round added rows F1 to F4 for the revised floorplan, judged on the synthesized netlists of both variants from the working tree after commit c647aee and on one placement of variant A in the revised regions (seed 1, heap placer, not routed). A fourth round added rows C1 to C3 for the closure changes after commit 58ad09f (region links to the SRAM controller, the slot buffer's read chain and reset copies, the timer's early decisions and the reset copies of the top level), judged on the RTL at commit 9184159 with small testbenches of the units. A fifth round added row C4 for the changes after commit 9184159 (the output register of the region link, the reader's FIFO data register, the registered hits and read stages of the register file, the FIFO read reset copy and the FIFO rows of each TX stripe), judged on the RTL at commit c6a7a71 with small testbenches of the units. The status column says whether the covering test has been run on the design and passed, at commit 5120a40 with the testbench of the top-level test record (`runs/top-tests.md`). A sixth round added rows G1 to G7 for the per-slot gain and received power, judged on the specification of the change before its RTL was written. A seventh round added row T1 for the end of the converter trackers' search, judged on the RTL of the tracker and the ADC tracking section of the clocks chapter at commit 7049d4d, without simulation. Rows T2 and T3 of the same round come from the register map bench, written from the interface chapter and run on the RTL at 7049d4d, where both failed. Row T5 comes from the converter bench's drift cases, written from the clocks chapter and run on the tracker at d9ed9fb. Row T4 covers the timer's use of the configuration snapshot after commit d7d4e94, judged on the RTL of the timer at commit 7049d4d and on a testbench of the timer alone, not kept in the repository, that changes every configuration field in one chosen cycle and records the settings that each chain boundary and tick takes. An eighth round added rows L1 to L5 for release 1.5 (one direction per slot, the digital loopback and the build identity), judged on the plan of the change and the release 1.4 design before the specification was changed. Their covering tests were written from the specification before the RTL of the change was in the tree, and each was seen to fail on the RTL of release 1.4 or of b943f99. No requirement was eased.

The package bonds only 27 pins on the bottom edge and 13 of them are configuration pins, so the SRAM cannot sit on the bottom edge alone. This was known before the review and is recorded in the pin and bank plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 30 15 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The interpolators delay the first TX sample of a slot by about 130 conv cycles in variant A. An NCO that loads at the gate strobe sends the last 8 IQ samples of the old slot with the new frequency and phase. RX has the mirror case behind the decimators.
     - high
     - A slot-start flag travels with the first sample through every stage. The TX NCO loads when the flag reaches the mixer and the RX gate opens when it leaves the last decimator.
     - RX and TX unit tests, adjacent slots with different NCO words, exact compare; top-level case 3
     - passing (DSP unit cases, top-level ``nco_switch``)
   * - R2
     - At receive delay 0 the slot-complete event comes about 14 cycles before the tick request. Two 61.9 us fragments start first and the tick leaves 62 us late in every slot.
     - medium
     - Uplink of slot n starts at the later of slot n complete and the tick of slot n+1 queued on every port that is up at the slot event. A pending tick always goes first at a frame boundary.
     - top-level case 4
     - passing (``tick_timing``)
   * - R3
     - With shared IQ-rate strobes the effective transmit advance is 16 x floor(advance/16) cycles, so two DACs whose paths differ by two samples (33 ns) stay 26 degrees apart at the band edge.
     - medium
     - Each chain derives every strobe from its own boundary, which the timer shifts in steps of one converter sample.
     - RX and TX unit tests with boundaries 2 cycles apart
     - passing (DSP unit offset cases)
   * - R4
     - In variant A both frame streams run in step, and fragments 2i and 2i+1 read the same EBR for 128 words in each pair. 512 reads per slot collide and corrupt data silently.
     - medium
     - Stream 0 reads on even sys cycles and stream 1 on odd ones. Each needs one word every 4 cycles.
     - top-level case 4, both ports active, bit-exact uplink compare
     - passing (``normal``, ``tick_timing``)
   * - R5
     - 2,000 slots per second is 0 mod 16, so after a converter clock outage the restarted timer maps new slots onto ring entries whose bits and decided flags survived in sys. Stale IQ is sent and fresh fragments are dropped as duplicates. Full slot tags do not help, because an outage of 256 s repeats them.
     - high
     - The restart clears every bitmap, decided flag and look-ahead entry, aborts the reader and empties the prefetch FIFOs. Nothing is accepted until the new slot number arrives, and the first slot after a restart is sent as zeros and counted.
     - Murphi message model; top-level case 9
     - passing (Murphi model, ``conv_restart``)
   * - R6
     - The slot buffers' 60 EBRs do not fit row 22 (52 sites) together with the MAC FIFOs, the tables and part of the packet engine.
     - high
     - Slot buffers and crossbar go to EBR rows 70 and 82 beside the RX write side. Only the two frame streams climb to the MACs, registered about every 12 rows.
     - floorplan budget check (must fail on the old plan); constrained placement of both variants
     - superseded by F1: the slot buffers are back in the top rows 22 and 46, and the downlink engine and SRAM controller are in the bottom band
   * - R7
     - Multiplier rows 34 and 58 give 104 sites against 115 needed for variant A with 15% margin, and the later gain change pushes A to at least 108.
     - high
     - The DSP region is rows 23 to 69 plus a notch of rows 10 to 22 over columns 31 to 86, which holds 128 multipliers and about 46,500 LUT sites.
     - floorplan budget check with the base and the later budgets; placement of both variants
     - superseded by F4: the revised DSP region holds the synthesized chains with the later budgets, not the unit estimates
   * - R8
     - The unit timing target for conv was below a third above 122.88 MHz (163.84 MHz). The carrier rows used 15 kHz numerology although 0.5 ms slots imply 30 kHz. A 36-bit prefetch FIFO cannot carry SRAM parity and the marker.
     - low
     - Units are timed at 164 MHz. The filters are held to the wider 15 kHz occupied band, which contains the 30 kHz one. Parity is checked at the SRAM read, and the FIFO carries data, marker and an error flag.
     - out-of-context timing records; model figures for both bands
     - passing (unit timing records, model figures)
   * - R9
     - A frame with a good header checksum and FCS but fragment index 8, a short or long payload, or slot 25 writes into a neighbouring fragment or slot, or sets a bit over stale words, and the slot is sent as complete.
     - high
     - Only known type and version, slot at most 19, SFN at most 1023, index at most 7, count 8 and length equal to the fragment size and to the received length are accepted. The complete bit is set only after every word was written and the FCS is good.
     - top-level case 5, one frame per bad field
     - passing (``acceptance``)
   * - R10
     - Copy A of a fragment arrives on port 0 and copy B on port 1 10 us later while the bit is still clear. A commits, B overwrites every word and then fails its FCS, and corrupted IQ is sent as complete.
     - high
     - A per-fragment in-flight bit is set when the header is accepted and cleared by a bad FCS. A fragment that is complete or in flight is dropped before any write.
     - Murphi message and pipeline models; top-level case 6
     - passing (Murphi models, ``duplicates``)
   * - R11
     - An asynchronous reset of one side of a handshake returns its toggle to 0, and after an odd number of events the other side sees a false edge: a false tick and uplink slot. A timed-out register write is carried out after the target recovers.
     - high
     - Both toggles are cleared while either side is in reset and events count only after both sides are released (rtl/lib handshake_sync). Configuration is held in ctl and copied by snapshot, so no single register access crosses into a domain and none can be replayed.
     - top-level case 10
     - passing (``resets``)
   * - R12
     - A PHY that stops RXC freezes its in-band status at up. Slots are sent as complete for seconds and uplink fragments go uncounted into the dead port.
     - medium
     - A port is up only with in-band status up and a sys-side monitor that sees its receive clock toggle. 1 us without toggles marks it down and resets its rx domain.
     - top-level case 8
     - passing (``link_loss``)
   * - S1
     - The board controller raises antenna 0's transmit advance from 0 to 8 converter samples. That slot is 16 cycles short and one word is left over, so the next head is not the marker. A gate that stops reading stalls the shared reader and starves every antenna, and one that reads a full slot stays one word out of step for ever. A late marker without a slot number plays its data one slot late from then on.
     - high
     - The marker carries the slot number. On any mismatch the gate sends zeros for that slot and discards entries until a marker of a coming slot is at the head. A marker for the current slot met while discarding is late and is discarded with its data.
     - TX unit test with a stale word and a late marker; top-level case 11
     - passing (TX unit stale word case, ``tx_advance``)
   * - S2
     - A converter clock loss resets the conv domain, which held the transmit advance, receive delay and default slot configuration. After the automatic restart the chains run with no advance (326 ns late at 20 samples) and the reset NCO settings.
     - high
     - Configuration is held in ctl registers, which a converter clock loss does not reset, and copied to conv after its reset ends. The timer does not start until a fresh copy has arrived.
     - top-level case 12
     - passing (``config_retention``)
   * - S3
     - Slot n+1 is complete and both links are up at the decision point. Port 1 goes down 10 us later, yet the gate finds a valid marker and sends the full slot uncounted. About 13% of link failures fall in this window.
     - medium
     - Link state is synchronized into conv and checked by every TX gate at its own boundary. A gate that sees a link down sends zeros, discards that slot's words and the slot is counted.
     - TX unit test with link_up low; top-level case 8
     - passing (TX unit link case, ``link_loss``)
   * - S4
     - A converter sample takes two conv cycles. A timer started on the cycle after an asynchronous PPS edge puts every chain strobe on the wrong cycle about half the time, and delay steps of two cycles never correct it.
     - medium
     - The timer starts in the cycle before a converter strobe, so cycle 0 of every slot and every chain boundary fall on the strobe phase that the converter I/O uses. The DAC gearing takes its phase from its own crossing and does not depend on the PPS.
     - top-level ``pps_phase``, PPS edges in both cycle phases
     - passing (``pps_phase``, both variants)
   * - F1
     - The slot buffers and MAC FIFOs take 62 EBRs, and the top region offers 72 sites, 52 in row 22 and 20 in row 46 from column 4 to 46. Every legal placement puts at least 42 in row 22, and the best split (45 and 17) still gives 0.39 EBRs per column in both rows, 92% of the density of row 22 in the unconstrained runs that did not converge (50 over columns 4 to 120). The placement of A put 42 in row 22 and filled all 20 sites of row 46 up to column 46, 0.47 EBRs per column, which is denser than the row that failed. This is the failing case of R6 again.
     - high
     - The slot buffer takes every EBR site of rows 22 and 46, with the banks of the first half of the antennas bound to row 22 and the rest to row 46 (32 and 30 of 52 sites with the MAC FIFOs). Writes and reads pass along the banks as register chains, each group of 8 banks registers its word beside its banks, and the budget check limits every region to 65% of its EBR sites. The prefetch FIFOs stay with the chains, with the interface registered at both ends (F2).
     - floorplan budget check with the EBR row limit, which fails on the reviewed plan (62 EBRs against 46); release run at 47659dc
     - fixed; the check fails on the reviewed plan and passes on the revised one, and all eight seeds of the release run at 47659dc route with the regions
   * - F2
     - The prefetch FIFOs are constrained to the TX stripes (rows 24 to 81) and the reader that writes them and reads their count to the bottom band (rows 82 to 93). In A, 74 of the 75 bits from the stripes to the band end in logic. The synchronized read pointer (``chain[2].prefetch.read_gray_meta``) passes two LUTs of gray decoding in the stripe and then a LUT, a carry chain and a LUT of the reader's count compare, 7 levels with the carry chain counted once (the same in B). The placement of A put those registers at rows 38 to 47 and the reader registers they feed at row 84, about 40 rows apart, on a sys clock path. In the other direction six LUT levels of the reader drive the write side of the FIFO. The sys configuration feeds the frame receivers (63 of 103 bits) and the timer feeds the chain boundaries (29 of 193 bits) through up to 7 levels of logic outside the control region as well, part of it the unconstrained ``tx_boundary`` logic of ``qru_top``.
     - high
     - The reader's words and each FIFO's count and full flag pass two register stages each way, one in each region, and the reader stops at 500 entries, so six words in flight are covered. The sys configuration has a register copy beside the downlink and one beside the uplink. The timer outputs already had per-chain copies; after flattening, the synthesized names had put parts of the timer and reader logic in chain stripes, and synthesis now keeps the hierarchy so that cells carry their instance path.
     - downlink unit bench and the top-level suite with the registers; floorplanned runs (``runs/floorplan-2.md``); a netlist check that every connection between regions starts and ends at a register is not written
     - fixed in the RTL; the worst floorplanned paths are listed in ``runs/floorplan-2.md``
   * - F3
     - Yosys names the output register of the sys reset synchronizer after an input port of one of its loads (``chain[0].fifo_write_reset_copy.reset_in``), so the prefixes hold the root of ``sys_reset`` in the TX stripe of chain 0 (placed at column 91, row 33 in A). From there it drives 367 loads, 176 of them in the control region and 147 unconstrained. The root of ``conv_reset`` (``adc_reset_copy.reset_in``) is held in the ADC strip (placed at column 6) and drives 116 loads in the control region and the DAC reset synchronizer at column 121, at the opposite edge. Both variants are affected.
     - medium
     - Reset roots, crossing sides and top-level registers follow their connections in ``flow/floorplan.py`` instead of their names, and synthesis keeps the hierarchy, so cells inside a unit carry their instance path.
     - region check on every seed of the release run; a rule for registers whose loads all lie in other regions is not written
     - fixed in the floorplan rules; not covered by a separate check
   * - F4
     - The unit table of the specification gives 100 multipliers in A and 92 in B, 127 and 117 with the gain change and 15% spare, against 70 sites in the DSP region. 127 is 81% of the 156 multipliers on the die, so no DSP region that leaves row 10 to the top band can hold them. The revised shell holds chains of at most 55 multipliers and drops the fix of R7, although the shell is fixed once for both images.
     - medium
     - None in the floorplan. The DSP region holds the synthesized chains of both variants with the gain change and 15% spare (32 and 20 multipliers used, 82 sites), and the arithmetic against the unit estimates (127 against 82) is in the floorplan chapter and the README known issues.
     - floorplan budget check, unit estimates printed beside the netlists
     - recorded as a known issue
   * - C1
     - The slot buffer takes a read in the first sys cycle after ``uplink_sys_reset`` is released, but group 0 of EBR row 46 leaves its reset only at the edge that would latch that read, so the request is lost in that row while its tag goes on. In variant A at 3,072 cycles a read of antenna 2, sample 7, in that cycle returned ``data_valid`` 8 cycles later with the word 0 and no parity error, and reads in the second and third cycles returned their words. The Uplink reset copies section says that such a read reaches group k of row 46 in cycle k + 3, but it gets there in cycle k + 2. The framers cannot raise ``read_valid`` before the third cycle, so no frame is affected today.
     - low
     - Give the row that the request reaches first the copy that is released first. Group 0 of row 46 takes its hold from ``uplink_sys_reset`` and group 0 of row 22 from ``read_reset[1]``, so every group leaves reset a cycle before the first read reaches it, in both rows. The allowed reset entry of the region check then names ``uplink_sys_reset`` for row 46. Correct the cycle counts of the Uplink reset copies section to match. With the two resets swapped, the same reads returned their words in variant A at both slot lengths.
     - uplink unit bench, case ``first_read``: reads in each of the first three sys cycles after four resets, in both rows, both variants and both slot lengths (fails on 9184159 in all four runs)
     - fixed
   * - C2
     - An aligned 1PPS edge reaches the window check in cycle S − 1 of every 2,000th slot when the edge detector fired in a strobe cycle at the start, and in cycle S − 2 when it did not, because the start takes two or three cycles after it. The window covers cycles S − 4 to S − 1, so there is no margin for a late edge in the first phase. With edges two slots apart at 3,072 cycles, an edge one conv cycle (8.1 ns) late cleared the aligned flag in the first phase and not in the second, and edges up to three cycles early passed in both. A 1PPS edge near a conv edge, or with a few ns of jitter, therefore clears the flag after about half of all starts. The timer at commit 58ad09f behaves the same, so the later start did not cause this.
     - low
     - Extend the window into the next slot, from cycle S − 4 of the 2,000th slot to cycle 1 of the following one, which gives at least two cycles each way in both phases, and derive the window in the specification from the start rule.
     - top-level case ``pps_jitter``: 1PPS edges up to three cycles early and late in both phases, with one just outside the window in each (fails on 9184159 with 136 errors in A and in B)
     - fixed
   * - C3
     - The Region link section says that ``source_ready`` rises in the first cycle after ``reset`` ends. With the reset released by a synchronizer just after an edge, ``source_ready`` is low in that cycle and rises in the second (three stages, simulated). The SRAM controller chapter counts the same cycle as the first after reset and keeps its ready signals low in it, so a bench written from both chapters expects a take in a cycle where the link refuses it. No word is lost, because the port only refuses.
     - low
     - State that ``source_ready`` rises in the second cycle after ``reset`` ends, in the counting of the SRAM controller chapter, and check it in the region link bench with ``source_valid`` held high through the release.
     - region link bench (the first take after release is not yet checked)
     - documentation fixed
   * - C4
     - The Region link section says that ``destination_data`` is zero while ``destination_valid`` is low. With the output register the word stays in ``destination_data`` after it is taken. A word w taken in cycle t is offered in t + 5 (three stages) and taken at once, and in t + 6 ``destination_valid`` is low with w still on ``destination_data``. A run of 20,000 cycles of random traffic and stalls (three stages, ten entries) ended with 180 such cycles while the link drained, against none at 9184159. The SRAM controller uses the write words only with ``write_valid`` and discards the lookup of a read address that is not granted, so no SRAM access changes. The placement table of the same section lists ``destination_valid`` but not the output register.
     - low
     - The contract now says that ``destination_data`` keeps the last word while ``destination_valid`` is low, as every user of the link reads the word only with ``destination_valid``, and the placement table lists ``destination_data``. Clearing the register would add logic in front of the SRAM controller's queue lookup that the output register was added to remove.
     - region link bench (no zero check, as the contract no longer asks for one)
     - documentation fixed
   * - G1
     - Clearing the timer enable stops the timeline without a reset while the decimators run on, so the window between two flags can span 0.9 s (6.9 million samples in A). A 43-bit sum wraps for any tone above about −29 dBFS and the wrapped value is reported as valid. A receive delay raised from 0 to 511 adds 64 samples to one window that would still count as whole.
     - high
     - The sum stops after exactly S samples. A record is whole only with exactly S samples to the next flag, the timeline running and the delay unchanged over the boundaries around it, and no reset.
     - RX unit cases with the timer stopped and started mid-slot and the delay changed 0 to 511 and back, full-scale tone; top-level case with a timer stop
     - passing (RX unit cases ``rx_power_stop`` and ``rx_power_delay``, top-level ``power_resets``, at 95fd880)
   * - G2
     - Sys keeps only the latest power per antenna. After a timer stop and restart, a lost converter clock (window n0 closes after tick n0 + 1) or a sys reset alone mid-slot, a tick carries a stale or zero value with the flag set.
     - medium
     - Each record crosses with its slot number and whole bit. Flag 5 of tick n is set only when every fitted antenna's record is tagged n − 2 and whole, and a sys reset empties the records.
     - top-level cases with a lost converter clock and restart, a sys reset alone, a conv reset alone and a timer stop, flag and powers against the model in every tick
     - passing (top-level ``power_resets``, ``conv_restart`` and ``conv_reset``, every tick's powers and flag 5, at 95fd880)
   * - G3
     - The gain multiply and its limit delay the flagged sample by at least 4 cycles, so advances calibrated on release 1.0 fall two converter samples short. A testbench that finds the latency from the first non-zero sample does not notice, and bypassing the multiply at g = 0 would misalign antennas with different gains.
     - medium
     - The multiply stays in the path for every gain (G = 18 cycles in A and 10 in B), and the timer sends each TX boundary G cycles earlier, so the DAC latency after the nominal boundary stays 152 (A) and 90 (B).
     - TX unit and top-level checks of the DAC latency as a fixed figure at advances 0, 1 and 511, with zero and non-zero gains on different antennas in one slot
     - passing (TX unit cases ``tx_gain_slots`` and ``tx_gain_advance`` at 170 and 100 cycles, top-level ``gain_slots`` at 152 and 90, at 95fd880)
   * - G4
     - Choosing the committed seed from a run of the candidate turns the bar into any two of four seeds. At release 1.0 variant A would have passed by committing seed 2 while seed 1 had not finished routing.
     - medium
     - Seed 1 stays the committed seed of both variants.
     - release run, seed 1 and one of seeds 2 to 4 closing on each variant, all four reported
     - passing (release run of 65ed5ed, seeds 1 to 4 of both variants closing with seed 1 committed)
   * - G5
     - Floor rounding biases the gained samples by −0.5 LSB on I and Q, which the mixer turns into a tone at the carrier centre about 53 dB below a full-scale tone taken down by 40 dB. The largest boost is 6.02 dB, not under 6 dB.
     - low
     - y = sat16(x + ((x × g + 2^14) >>> 15)), so g = 0 stays exactly unity and g = −32,768 exactly zero.
     - model and TX unit cases at g = −16,384, 1, −32,768, 0 and 32,767 with x = ±1 and full scale; model figure of the carrier-centre spur with a gain applied
     - passing (``tx_gain_rounding``; spur −92.3 dBc in A at g = −16,384, ``runs/model-figures.md``)
   * - G6
     - With every TX boundary moved G cycles ahead of the nominal one, a chain at advance 0 no longer has a boundary for the first slot of a timeline, which release 1.0 gave it at the start.
     - low
     - Every TX chain gets a boundary in the start cycle with its enable clear, so it sends the first slot as zeros and discards stale FIFO entries, as a chain at advance 0 did in release 1.0. A stop in the last 2 x TX_ADVANCE + G cycles of a slot now lets the next slot's boundary through, which the specification states.
     - every top-level case of release 1.0 with zero gains, unchanged; top-level case with a timer stop and a free-running restart 20 us later with a slot playing
     - passing (``stop_restart`` on both variants at 126e600)
   * - G7
     - A receive delay changed by fewer than R converter samples leaves S samples between the two flags, so a whole bit judged on the count alone passes windows whose samples around the moved boundary are not specified.
     - low
     - The timer sends a steady bit with each RX boundary, and a window is whole only when its opening and closing boundaries are both steady.
     - RX unit case with the delay changed by one sample
     - passing (``rx_power_delay`` with changes of 1, 510 and 511 samples, at 95fd880)
   * - T1
     - A converter whose eye drifts faster than one tap per update from training on (25 ps/us is about 3.8 taps per update of a 73-tap eye) corrects in every update of its search, so R never grows and the search never ends. The converter is never made valid, no confirmation is made, and LANE_STATUS reads the same as for a converter that is still training, so the host is never told.
     - medium
     - Each tracker counts the time in which its converter is not valid, in ticks of 1,024 conv cycles, and clears the count while the converter is valid without a drift alarm. At 64 ticks it hands the converter back at the end of the current probe and sets LANE_STATUS bit 2, held until conv reset, and the count starts again for the next attempt (Clocks and resets, Search time-out).
     - converter bench case ``search_timeout``
     - passing (``search_timeout`` on both variants and seeds 1 to 4 at d793380, ``runs/adc-drift-rate.md``)
   * - T2
     - A write of all ones to MDIO_COMMAND reads back 0xFFFFFFFF, where every other register reads the bits outside its fields as zero and the interface chapter gives MDIO_COMMAND bits 27 to 0 only.
     - low
     - The register keeps bits 27 to 0 of a write and reads bits 31 to 28 as zero.
     - register map bench case ``reserved_bits``
     - passing (both variants at 0a97a34 with the fix)
   * - T3
     - After the last falling SCK edge of a read, MISO keeps the last data bit until chip select rises, where the interface chapter has MISO low outside the data bytes while chip select is low.
     - low
     - The SPI target drives MISO low at the falling SCK edge after the 64th bit.
     - register map bench case ``miso_after_data``
     - passing (both variants at 0a97a34 with the fix)
   * - T4
     - Slot n + 1 takes its default configuration from the snapshot of cycle S − 1,534 of slot n, its receive delays from cycle S − 3 and the advances that place its TX boundaries from cycle S − 2 of slot n − 1, so a snapshot that arrives between those cycles gives one slot old and new fields. At a start the RX chains at delay 0 and every TX chain take the first slot's default configuration one cycle before the other RX chains, the tick direction and ZERO_SLOTS, and its start slot one cycle before the tick. A snapshot that arrives in the start cycle gives the first slot two default configurations, and one that arrives a cycle earlier gives it two slot numbers.
     - low
     - Every field that a slot uses is taken from the snapshot of cycle S − 1,534 of the slot before it, where its look-ahead entry is applied. The receive and transmit points and the steady bits are loaded there straight from the snapshot, because that cycle lies after the last RX boundary and before the first TX boundary of the slot at any delay and advance, so the copies of the delays and advances are dropped. At a start the chain buses, the start slot and the points keep what they took in the cycle in which the start is decided. The timer has 102 flip-flops fewer in A and 66 in B. An advance that arrives before cycle S − 1,534 of slot n now places the TX boundary of slot n + 1, a slot earlier than before.
     - top-level case ``config_write_boundary``
     - passing (both variants with the timer of c3c6a67, failing at 7049d4d at offsets −1 and +1 of a start and at every offset of a running boundary, ``runs/top-tests.md``)
   * - T5
     - Under a steady drift at the tolerated 6.6 ps/us the search ends with the tap 10 to 15 taps off the eye centre (636 to 779 ps from a data edge against the budget's 790 ps), a converter whose eye meets an end of the delay range raises its drift alarm, and an eye that drifts past an end gives wrong valid words with no alarm until the check at T fails (at 8 ps/us, and at 5 ps/us in a copy of the test).
     - high
     - The search moves two taps per correction and ends only when both sides have failed, and the reach is then set three taps lower. A converter is handed back without an alarm when its reach would fall below 12 taps or T reaches an end of the range, and a valid converter leaving a range end is searched again in place (Clocks and resets, Delay range ends).
     - converter bench cases ``tolerated_rate``, ``tolerated_rate_margin`` and ``above_rate``
     - passing (both variants, seeds 1 to 4, at 10ae92a and in the release run of 3dd0fe9; failing at d9ed9fb, ``runs/adc-drift-rate.md``)
   * - L1
     - Looping the real DAC sample back would not return the downlink words. At frequency word 0 the TX mixer gives about I − Q × 13/32,768, so I = 20,000, Q = 10,000 returns near I = 32,767, Q = −16. Below 2.25 MHz (A) or 4.68 MHz (B) the image of the real signal lies in band, and in A the slot arrives 154 − 2 × advance cycles after its boundary, so above an advance of 77 samples no receive delay lines it up.
     - medium
     - The loop is at the IQ level. The uplink words of a looped slot are the downlink words after the gain stage, in place, lined up by the slot-start flag through a 512-word loop buffer per antenna, at any advance and delay (Specification, Digital loopback).
     - top-level case ``loopback``
     - passing (both variants at 068d4d2; failing at b943f99 on 2,496 and 3,071 of 9,984 uplink words)
   * - L2
     - A hash of the committed files alone gives A and B the same BUILD_ID, because both images are built from the same files. A programmer that checks USERCODE could then load a 2T2R image on a 4T4R board.
     - medium
     - The hash covers the variant's top-level parameters with the image's files (``flow/build_id.py``), and the bitstream's USERCODE carries it.
     - release check of USERCODE on every bitstream against BUILD_ID of both gate-level smoke tests
     - passing (release run of e226d7c: USERCODE of all eight bitstreams and both gate-level reads give 0x9fc4be25 in A and 0x53765d15 in B; failing on a B bitstream packed with A's BUILD_ID, ``runs/build-id-check.md``)
   * - L3
     - The loop path runs from chain 0's TX stripe (A, columns 63 to 78) to its RX stripe (columns 8 to 20), about 55 columns, and adds flip-flops to stripes that are already full. A's RX stripes are known misses at 435 of 600 tiles, and 16 more flip-flops in each would fail the floorplan check.
     - medium
     - The loop is registered at both ends of each region crossing, with a middle stage on fixed sites in the slot band half way between the stripes (``flow/slot_band.py``). Each RX stripe gives back the flip-flops of the slot number and NCO frequency copies that it no longer needs.
     - floorplan check on both netlists; loop path group and long-hop list of every release seed
     - passing (floorplan check on both netlists of 068d4d2 with no known-miss figure grown, RX stripes of A 435 to 432 tiles; release run of e226d7c: a loop group on all eight seeds, worst 2.71 ns, and no loop connection over half the die with less than 2.7 ns of slack, ``runs/long-hops.md``)
   * - L4
     - A DAC zero switched at the TX boundary would cut the slot before it. At its boundary the chain still holds 170 cycles (A) or 100 (B) of slot n, so a looped slot n + 1 would zero the last 10.6 IQ samples of a played slot n, and the end of a loop would send 1.4 us of the looped slot to the antenna.
     - low
     - The zero code follows the slot-start flag out of the mixer, as the NCO switch does.
     - TX loop bench (``make -f tb/unit/Makefile.dsp loop``), one looped slot between played slots at advances 0 and 511, DAC output compared sample by sample
     - passing (both variants at 068d4d2; not built at b943f99, which has no loop port)
   * - L5
     - INCOMPLETE_SLOTS counted at the gates would lose or multiply counts. The first slot of a timeline has no decision and its gates start disabled, the slot after a sys reset alone has no marker, and in A four gates would count one slot four times.
     - low
     - INCOMPLETE_SLOTS counts once per slot in conv, 16 cycles after the nominal boundary, from the configuration and the gates' silent results, and adds the slots that begin undecided, counted in sys (Specification, Zeros and counters).
     - top-level cases ``default_slot_window``, ``conv_restart``, ``conv_reset``, ``resets``, ``stop_restart`` and ``power_resets``, INCOMPLETE_SLOTS against the model
     - passing (both variants at 068d4d2; ``default_slot_window`` failing on both variants of 3dd0fe9, ``runs/default-slot-window.md``)
