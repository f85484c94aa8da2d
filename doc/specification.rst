Specification
=============

The engine connects a radio board's converters to a baseband server over two gigabit Ethernet ports and owns the slot timeline. A slot timer on the converter clock counts 0.5 ms slots, numbers them by SFN and slot, aligns them to the board's 1PPS input and sends a tick at every slot boundary. Uplink samples are mixed down, decimated, gated to uplink slots, held on chip for one slot and sent during the next slot as jumbo frames on both ports. Downlink frames are written into a 16-slot ring in an external SRAM and released to the TX chains when their slot comes up. Control packets fill a look-ahead table whose entries take effect only at slot boundaries. The slot scheme follows *RadioStream: A Radio-Centric, Slot-Synchronous SDR Architecture* (sections 3.2 to 3.6).

The device is the LFE5U-85F, speed grade 8, in the CABGA554 package. Two images are built from one top level (``qru_top``) with one pinout, one register map and one shell. The parameter ``ANTENNAS`` selects the contents of the DSP region.

======== ========== ================ ================= ==========================
Variant  ANTENNAS   IQ rate          Carrier           Occupied band
======== ========== ================ ================= ==========================
A        4          7.68 Msps        5 MHz NR          ±2.25 MHz (25 PRB, 15 kHz)
B        2          15.36 Msps       10 MHz NR         ±4.68 MHz (52 PRB, 15 kHz)
======== ========== ================ ================= ==========================

A 0.5 ms slot implies 30 kHz subcarriers, whose occupied bands (11 and 24 PRB, ±1.98 and ±4.32 MHz) lie inside the 15 kHz bands above. The filters are held to the wider band. In variant B converters 2 and 3 are unfitted. Their pins stay assigned, their ADC lanes are ignored, their DAC lanes send zeros with the frame clock running, and their per-antenna registers read as zero.

Rates and sizes
---------------

========================================= ============================ ==============
Quantity                                  Derivation                   Value
========================================= ============================ ==============
conv cycles per slot                      122.88 MHz x 0.5 ms          61,440
sys cycles per slot                       125 MHz x 0.5 ms             62,500
rate change from 61.44 Msps               2 x ANTENNAS                 8 (A), 4 (B)
IQ words per antenna per slot             61.44 Msps / R x 0.5 ms      3,840 (A), 7,680 (B)
IQ words per slot                         ANTENNAS x the above         15,360
bytes per slot and direction              15,360 x 4                   61,440
throughput per direction                  61,440 B / 0.5 ms            983.04 Mb/s
fragment                                  15,360 / 8 words             1,920 words, 7,680 bytes
IQ frame on the wire                      8 + 14 + 16 + 7,680 + 4 + 12 7,734 byte times
tick on the wire                          8 + 64 + 12                  84 byte times
per port and slot                         4 x 7,734 + 84               31,020 byte times, 248.2 us, 49.6%
uplink slot buffer                        2 x 15,360 words             60 EBRs of 512 x 36
downlink ring                             16 x 15,360 words            245,760 of 262,144 SRAM words
SRAM load, average                        (983 + 983) Mb/s / 4.0 Gb/s  49%
SRAM load, peak                           2 x 1/4 + 15,360 / 62,500    80.9% of cycles
                                          + 6.3% deselect
prefetch FIFO per antenna                 512 entries                  66.7 us (A), 33.3 us (B)
========================================= ============================ ==============

Every size above derives from the slot length. Testbenches shorten the slot through the ``SLOT_CYCLES`` parameter, which must be a multiple of 3,072: slot words are ``SLOT_CYCLES``/4, fragment words ``SLOT_CYCLES``/32, samples per antenna ``SLOT_CYCLES``/(4 x ``ANTENNAS``) and sys cycles per slot ``SLOT_CYCLES`` x 3,125/3,072. Register defaults that are times scale with it.

The IQ word format, the frame formats and the register map are given in the Interface chapter.

Clocks
------

========== ============ ==================================================================
Domain     Frequency    Use
========== ============ ==================================================================
conv       122.88 MHz   converter gearing, RX and TX chains, slot timer
dac        122.88 MHz   DAC gearing only
sys        125 MHz      MAC transmit, packet engine, SRAM
rx0, rx1   125 MHz      each PHY's RGMII receive clock
ctl        50 MHz       registers, SPI, MDIO, clock monitors, 1PPS tracking
========== ============ ==================================================================

The sys and ctl clocks come from the board's 25 MHz oscillator and survive a lost converter clock. The sources, the PLLs and every crossing are given in the Clocks and resets chapter.

Slot timer
----------

The timer counts ``SLOT_CYCLES`` conv cycles per slot. The absolute slot number m runs from 0 to 20,479 (SFN x 20 + slot), and the timer sends a slot event to sys at cycle 0 of every slot, from which both ports send a tick.

A converter sample takes two conv cycles, and ``strobe`` marks the cycle in which the converter I/O completes one. The timer starts in the cycle before a strobe, so cycle 0 of every slot and every chain boundary fall on a strobe cycle. All chains and the ADC ports therefore share one sample phase whatever the phase of the PPS edge.

Start. The timer waits until the timer enable bit is set and a fresh copy of its configuration has arrived from ctl. It then starts on the first strobe after the next 1PPS edge with the slot given by START_SFN, or at once when the free-running bit is set (a bench mode, flagged in every tick). The first slot runs on the default configuration.

The start is decided one cycle before it is taken, and the first stage of the 1PPS synchronizer must not feed logic, so the timer uses the edge two cycles after its two-flop synchronizer. Cycle 0 of the first slot is the first strobe cycle that begins at least four conv cycles after the conv edge that first samples 1PPS high. This is one converter sample later than a start taken straight from the synchronizer, in either phase of the edge.

PPS alignment. Because 1 s holds exactly 2,000 slots, every 2,000th boundary falls on a PPS edge when the converter clock is locked to the same reference. The timer checks each edge against a window from the fourth-last cycle of every 2,000th slot to cycle 1 of the slot after it, and clears the aligned flag if one misses it. An aligned edge is seen in cycle S − 1 or S − 2 of that slot, depending on the strobe phase at the start, so the window leaves at least two cycles each way. An edge seen in cycle 0 or 1 gives the same next PPS slot as one seen a few cycles before that boundary. It does not re-align a running timeline.

Restart. A lost converter clock holds conv and dac in reset from ctl, so ticks stop. The ctl domain keeps the slot number that the next PPS edge starts. It takes the value from conv at a free-running start and with every edge that the timer takes, the one that starts it included, and adds 2,000 at every other edge that it sees, so an edge that comes after the converter clock stops is counted although the clock monitor reports the clock for up to 1 us more. The value of a taken edge reaches ctl within 90 ns and needs no further conv clock edge, but a hold of conv in reset before then clears it. An edge followed by six or more conv clock edges before the clock stops is therefore taken from conv when ctl holds conv at least 90 ns after the stop, and one followed by none or one is counted in ctl. One followed by two to five, the latency of the timer's 1PPS synchronizer, can go either way, as can an edge that the timer takes less than 90 ns before the hold. Both outcomes give the same slot number when the edge is aligned. After the clock returns, the timer starts on the next PPS edge with that slot number, and the first tick carries the resumed flag. Converters that are still training give zero samples until they are trained. Because 2,000 is 0 mod 16, the new slots land on old ring entries, so the restart flushes the sys side (see Downlink ring and the Design review chapter, R5).

Chain boundaries. Each chain has its own boundary. RX chain a starts slot n at 2 x RX_DELAY[a] cycles after the nominal boundary with slot n's configuration. TX chain a starts slot n+1 at 2 x TX_ADVANCE[a] + G cycles before the nominal boundary with slot n+1's configuration, where G is the delay of the chain's gain stage (18 conv cycles in A and 10 in B). The gain stage therefore leaves the DAC timing of release 1.0 unchanged: the flagged sample of a slot leaves the DAC 152 conv cycles (A) or 90 (B) after the nominal boundary, less 2 x TX_ADVANCE[a]. Delay and advance are in converter samples, at most 511, and are taken with the configuration of the slot whose boundaries they place (Configuration below). The chains derive every lower-rate strobe from their own boundary, so equal settings give identical timing on every antenna, and settings one apart differ by exactly one converter sample. Every TX boundary lies at least G cycles ahead of the nominal one, so the first slot of a timeline cannot have one in time. Instead every TX chain gets a boundary in the start cycle with its enable clear, so it sends the first slot as zeros and discards stale FIFO entries. The slot is counted in ZERO_SLOTS when its configuration enables a TX chain, as before. Each RX boundary is sent with a steady bit. A boundary is steady when the chain's previous boundary belongs to the same timeline with no stop, start or conv reset in between, and the receive delays of the two slots are equal. The first boundary of a timeline is never steady.

With every gain at zero the DAC outputs are those of release 1.0, bit for bit and cycle for cycle, with three exceptions that follow from the earlier boundaries. A timer stop in the last 2 x TX_ADVANCE[a] + G cycles of a slot comes after chain a's boundary for the next slot, which the chain then sends, where release 1.0 did so only for a stop in the last 2 x TX_ADVANCE[a] cycles. A chain with an advance had no boundary at the start in release 1.0 and went on with whatever its gate held, where it now sends zeros. The start boundary and the chain's next boundary are 2 x TX_ADVANCE[a] + G cycles less than a slot apart, which is not a whole number of IQ samples, so the outputs whose filter windows span the second boundary of a timeline are not specified (DSP chains chapter), where release 1.0 had no such step at advance 0. The timer decides each boundary and its settings one cycle ahead and sends them from its own registers, and each chain takes a plain registered copy beside it, so the boundary reaches the chain in the cycle it is due with no logic between the two regions.

Configuration. The timer reads the conv side of the configuration snapshot, which changes every field in the same conv cycle. Every field that slot n + 1 uses is taken from the snapshot of one cycle, cycle S − 1,534 of slot n, in which the look-ahead entry for slot n + 1 is applied. These fields are the default configuration with the default gains, the receive delays, which place the RX boundaries of slot n + 1, and the transmit advances, which place its TX boundaries in slot n. In slots of 3,072 cycles or more this cycle comes after every RX boundary of slot n and before every TX boundary in slot n at any delay and advance, so a changed setting never loses or doubles a boundary. The timer refuses to elaborate for a slot length at which it would not. A snapshot present in that cycle is used from slot n + 1, and one that arrives later from slot n + 2. The first slot of a timeline takes the start slot, the default configuration and the delays from the snapshot of the cycle in which the start is decided, two cycles before cycle 0, and the second slot takes its settings in cycle S − 1,534 of the first. Each register write reaches conv in a snapshot of its own, so writes that must take effect in one slot have to arrive by cycle S − 1,534 of the slot before it. The timer enable is the exception to these rules, because clearing it stops the timeline at once.

Slot configuration
------------------

A slot's configuration is its direction (uplink, downlink, both or neither), an antenna mask, a 32-bit NCO frequency word, a 16-bit NCO phase and a 16-bit transmit gain per antenna. The timer reads the look-ahead table entry for slot n+1 1,536 cycles before the boundary, which is before the earliest TX boundary at the largest advance. An entry is used only if it is valid and its tag equals n+1. Otherwise the slot runs on the default configuration from registers and is counted.

A control packet for slot m is accepted when m − n is 2 to 15, where n is the current slot as sys sees it. The table is therefore never written at the entry that the timer reads. The two-slot look-ahead follows the reference scheme (section 3.5).

The RX chain of antenna a is enabled in slot n when the direction includes uplink and mask bit a is set. The TX chain is enabled when the direction includes downlink and its mask bit is set. A disabled RX chain writes zeros into the slot buffer. A disabled TX chain sends zeros.

The timer's snapshot is the only source of a slot's direction and mask. The downlink ring, the TX and RX gates and the counters all act on the configuration that the timer applies in cycle S − 1,534 of the slot before, so a DEFAULT_SLOT write can never give one slot two directions or two masks.

The LOOPBACK register holds one bit per fitted antenna and belongs to the slot configuration. It is taken from the snapshot of cycle S − 1,534 with every other field, also when the slot runs on a look-ahead entry, because control packets carry no loop bits. Antenna a is looped in slot n when LOOPBACK[a] is set, the direction is both and mask bit a is set (Digital loopback below).

Downlink
--------

Downlink fragments are written into the ring in the SRAM as they arrive and a slot is released to the TX chains only if all 8 fragments are complete. The acceptance order is in the Interface chapter and the ring rules (in-flight and complete bits, claim, commit, decision, reuse and restart) are in the Downlink ring chapter.

The decision for slot n+1 is taken DECISION_LEAD sys cycles before its boundary (64 us at reset). The ring does not look at the slot's direction. It streams every slot whose 8 fragments are complete while both links are up, whatever its direction, and gives every other slot a silent marker. The reader writes a marker with the slot number into each antenna's prefetch FIFO, with the silent bit set when no data follows, and otherwise the slot's words in wire order. Each TX gate plays the data only if the timer enables its chain in that slot. It checks at its own boundary that the head of its FIFO is the marker of its slot, that the marker is not silent, that its slot is enabled and that both links are up. On any mismatch it sends zeros for the slot and discards entries until a marker of a coming slot is at the head. A disabled gate discards a streamed slot in the same way. The exact gate rules are in the DSP chapter. Streaming slots of every direction raises the SRAM's peak load to about 81% of its bandwidth.

Uplink
------

Each RX chain writes its slot into its own part of the slot buffer. Slot n is sent during slot n+1 as 8 fragments, fragment k on port k mod 2, starting at the later of two events: slot n complete in the buffer, and the tick of slot n+1 queued on every port that is up at the slot event. A pending tick always goes first at a frame boundary. No fragment of slot n starts later than UPLINK_GUARD sys cycles before slot n+2 begins, because slot n+2 overwrites that half of the buffer. The schedule and the crossbar are in the Uplink chapter.

Digital loopback
----------------

The loop returns the downlink words of an antenna on its uplink without radiating, so that the server's link test can run before a radio front end is fitted. It works at the IQ level. In a looped slot the uplink words of antenna a are the downlink words of the same slot after the gain stage, word for word and in place: word k of the uplink slot is gained word k of the downlink slot, lined up by the slot-start flag, at any TX_ADVANCE and RX_DELAY. The words are taken at the TX gain stage's output and enter the uplink at the RX chain's gate in place of the decimated samples. A looped slot that the TX gate sends as zeros returns zeros.

The TX chain runs as usual in a looped slot, but the DAC of a looped antenna carries the zero code. The switch follows the slot-start flag out of the mixer, as the NCO switch does, so a played slot before a looped one leaves the DAC whole, and the DAC carries the zero code for exactly the samples of looped slots. The first outputs of the next slot that is not looped carry the interpolators' tail of the looped slot, as they would without the loop. The converters go on training and tracking, and LANE_STATUS reports them as usual. Received power is that of the decimated samples, whatever the loop.

The TX chain leads the RX chain of the same slot by 2 x TX_ADVANCE + 2 x RX_DELAY conv cycles plus the RX chain's latency, up to 2,044 cycles plus that latency, which is about 150 words in A and 300 in B. Each fitted antenna therefore has a loop buffer of 512 words in one EBR, and each word keeps the slot-start flag and bits 1:0 of its slot number. A looped RX slot takes the buffer's words only when its first word finds the first word of the same slot at the head, with the flag set and the two bits equal. Every other RX slot, looped or not, empties the buffer at its first word and then drops each unflagged word that reaches the head, up to the first word of a later slot, which it leaves. A looped slot that does not find its first word sends zeros for the whole slot. Emptying alone would not do, because the TX slot goes on writing through the RX slot and its remaining words would stand at the head of the next one. In a looped slot that found its first word, a word missing from the buffer, or one whose place holds the first word of the next slot, is sent as zero and nothing is taken, so a TX slot cut short by a moved advance never moves the next one.

Zeros and counters
------------------

============================================ ================================ ================
Event                                        Effect                           Counter
============================================ ================================ ================
downlink slot incomplete at the decision     zeros on every enabled antenna   ZERO_SLOTS
any downlink slot while a link is down       zeros on every enabled antenna   ZERO_SLOTS
prefetch marker missing, late or mismatched  zeros on that antenna            ZERO_SLOTS
first slot after a restart                   zeros                            ZERO_SLOTS
enabled gate finds its slot's marker silent  zeros on that antenna            INCOMPLETE_SLOTS
slot that begins with no decision            zeros on every enabled antenna   INCOMPLETE_SLOTS
looped slot                                  uplink words from the downlink,  none
                                             zeros at the DAC
frame failing an acceptance check            dropped before any write         FRAME_DROPS
control packet failing its checks            dropped                          CONTROL_DROPS
uplink fragment after the guard or port down dropped                          UPLINK_DROPS
slot without a valid control entry           default configuration            DEFAULT_SLOTS
parity error in the SRAM or slot buffer      sample used as zero (SRAM) or    PARITY_ERRORS
                                             sent as read (slot buffer)
gained sample limited on I or Q              sample sent at the limit         TX_SATURATIONS
============================================ ================================ ================

ZERO_SLOTS counts a downlink slot once when at least one enabled antenna sent it as zeros. It is taken 16 cycles after the boundary, so a slot appears in the tick after the one that starts it.

INCOMPLETE_SLOTS counts a slot once, not once per gate. In conv it is taken in the same cycle as ZERO_SLOTS, 16 cycles after the nominal boundary, from the slot's configuration and the results of the gates: the slot is counted when its configuration enables at least one TX chain and an enabled gate found the marker of its slot with the silent bit set, because the ring found a fragment missing or a link down at the decision. A slot that begins with no decision at all is counted in sys at its slot event, whatever its direction, as in release 1.4. These are the first slot of a timeline and the slot that follows a sys reset on its own. Such a slot has no marker, so it is never counted twice. The register reads the sum of the two counts, 16 bits wide, wrapping. A sys reset clears the sys count, with the packet engine, while the conv count runs on.

Build identity
--------------

ID names the engine and is the same in every image. BUILD_ID names the image. It holds the first 32 bits of a SHA-256 hash over the committed files that the bitstream is made from (the RTL, the constraints, the floorplan and the flow settings) and over the variant's top-level parameters, so the two variants of one commit have different values. Documents and run records do not enter the hash. RELEASE holds the release number from the committed file ``RELEASE``. Both are set at synthesis as parameters of ``qru_top``, and simulation builds read zero unless the testbench sets them. The bitstream's USERCODE carries BUILD_ID, so a programmer tool and the register bus name the same image, and a 2T2R image cannot pass for a 4T4R one.

The hashed text is a manifest. It has one line per input file, the file's own SHA-256 in hex, two spaces and its path, sorted by path, and then one line per parameter in the form ``NAME=VALUE``, ``ANTENNAS`` and then ``RELEASE`` (``ANTENNAS=2`` and ``RELEASE=16'h0105`` for variant B of release 1.5). The input files are ``IMAGE_INPUTS`` of the Makefile: the RTL, the two constraint files, the floorplan scripts and the flow scripts that synthesis, placement, routing and packing run. Scripts that only write reports or pictures are left out. Every input must be tracked by git and is read from the working tree, so a build with uncommitted edits gets a value that no commit has. ``RELEASE`` holds ``MAJOR.MINOR``, which is read as major in [15:8] and minor in [7:0] (1.5 reads 0x0105). ``flow/build_id.py`` computes the value, and its ``--manifest`` option prints the text, so the value can be repeated with ``sha256sum``.

Links
-----

A port is up only when its in-band RGMII status says link up, 1000 Mb/s and full duplex and a sys-side monitor sees its receive clock toggle. A receive clock that stops for 1 us marks the port down and resets its rx domain, which empties the receive FIFO and aborts the partial frame. Both link states are sent in every tick, are synchronized into conv for the TX gates and are readable in STATUS.

Resets
------

Every domain has its own reset, asserted asynchronously and released synchronously. No port accepts a transfer while the logic behind it is in reset: a dual-clock FIFO is held empty and full while either of its sides is in reset, and a handshake clears both toggles and reports not ready until both sides are released. The prefetch FIFOs and the DAC crossing show full from the moment either of their resets asserts. The read side stays in reset until the third read clock edge after a write reset ends, and the write side is released last, on the third write clock edge after the read side has left reset. A receive FIFO instead releases its write side with the rx reset, so that a frame can start in the first receive cycle after it.

The board can cause three kinds of reset.

=============================================== =========================
Cause                                           Domains reset
=============================================== =========================
ADC 0 bit clock lost                            conv and dac together
receive clock of port p stopped for 1 us        rx0 or rx1 alone
``reset_n`` low, or the system PLL unlocked     every domain
=============================================== =========================

sys and ctl share their cause, so neither is ever reset alone and a reset of either is a board reset. The board cannot reset dac alone either. The DAC PLL takes its reference from the conv clock, so no board input reaches it except through the conv PLL, and a lost ADC clock resets conv, which holds dac. A dac reset alone follows only a loss of lock inside the DAC PLL while conv runs.

========= ================================================================================================
Domain    Effect of its reset
========= ================================================================================================
conv      stops the timer, so ticks stop and timeline_valid falls in sys. The chains and the slot buffers'
          write side and completion record are cleared (the buffer contents stay, and a partial slot is
          never reported complete), the prefetch FIFOs and the DAC crossing are emptied, and the sys side flushes its ring
          state as for a restart. Configuration survives in ctl and is copied into conv after the reset
          ends, so a register write that arrives as it ends is used by the restarted timeline. The timer
          restarts on the next PPS edge. The chains' power records and TX_SATURATIONS are cleared, and
          the first window after the restart is not whole.
dac       stops the DAC gearing and empties the DAC crossing, which restarts once after the reset ends. All
          DACs resume on one sample. The chains, ticks and counters run on.
sys       clears the packet engine, the ring bitmaps, the reader and the SRAM controller. Frames in
          flight are lost, the prefetch FIFOs are emptied, and the next slots without data are sent
          as zeros. The power records in sys are emptied, so ticks carry zero powers with flag 5 clear
          until each fitted chain has sent a record of slot n − 2. The conv timeline runs on.
rx0, rx1  empties that port's receive FIFO and aborts its partial frame. The port is down until its clock
          and in-band status come back. A frame that starts after RX_DV has been low is taken whole, even
          in the first receive cycle after the reset ends.
ctl       returns every register to its reset value, so the timer stops (its enable clears) and the
          PHYs are reset.
========= ================================================================================================

Resources
---------

The per-slot gain and the received power must grow each variant by no more than a tenth of the LUTs, EBRs and multipliers of the units they touch. These are the RX chains, the TX chains with their prefetch FIFOs, the timer, the look-ahead table, the register file and the tick framers. ``flow/count_resources.py`` counts them by instance path in a synthesized netlist, a LUT4 as one LUT, a CCU2C as two and a 16x4 distributed RAM as four. ``flow/resource_baseline.csv`` holds its counts of release 1.0 (commit d56af60). The unit estimates are those of the requirements for the RX chains, the TX chains and the slot timer, control tables and register bus. The tick framers have no estimate of their own, because the requirements count them in the packet engine.

The checked growth is that of the touched units together with the instances that the change adds or alters outside them, each compared with its own count at release 1.0:

============================ =========================================== =====================================
Instances                    Instance path prefix                        Contents
============================ =========================================== =====================================
frame receivers              ``downlink.port[p].receiver.``              gain bytes of the control body
power records                ``chain[a].rx_power``                       sys crossing, latest record, match
tick power latch             ``uplink_event_power``                      powers and flag 5 taken at the event
tick power fill              ``uplink.tick_power``                       writes of the powers into the framers
power status                 ``power_status``                            snapshot of the powers into ctl
conv status                  ``conv_status``                             snapshot with the saturation counts
============================ =========================================== =====================================

Work after release 1.0 that touches none of these (the ADC lanes, the downlink engine) therefore does not count against the change. ``flow/check_synth.py`` fails when the checked growth of a variant passes a tenth of the touched units there, and prints the growth of the whole design beside it for information.

=========== ======= ================= ======= ======== ============= ================= =======
Resource    Variant Touched, d56af60  Tenth   Growth   Whole design  Touched, estimate Tenth
=========== ======= ================= ======= ======== ============= ================= =======
LUTs        A       17,058            1,706   1,521    3,186         35,800            3,580
LUTs        B       9,551             955     887      1,891         30,200            3,020
EBRs        A       20                2       2        2             28                2.8
EBRs        B       10                1       1        1             24                2.4
Multipliers A       32                3       0        0             100               10
Multipliers B       20                2       2        2             92                9.2
=========== ======= ================= ======= ======== ============= ================= =======

The growth is that of the synthesized netlists of release 1.6 (``make synth``). The whole design also grew by work merged since release 1.0 that touches none of the units. Both variants stay within a tenth of the touched units and of the unit estimates. The gains of the look-ahead table take 2 EBRs in A and 1 in B, and the power meters of B take one MULT18X18D each. The power meters of A square on the last receive stage's multiplier and the gains of both variants are made on the second transmit stage's multipliers, in cycles that those stages leave idle.

================================================ ======= ======
LUT growth                                       A       B
================================================ ======= ======
RX chains (power meter)                          680     262
TX chains (gain, saturation count, steps)        196     212
timer                                            35      15
look-ahead table (gains in block RAM)            −29     −29
register file                                    293     201
tick framers (power byte RAM)                    79      89
frame receivers                                  11      −7
power records                                    80      40
tick power latch                                 44      42
tick power fill                                  126     56
power status and conv status snapshots           6       6
================================================ ======= ======

Each TX chain makes its gain on the multipliers of its second interpolator, in cycles that the stage's jobs leave idle, I and then Q on the one multiplier of A and one product per rail on the two of B. A chain of A adds two result entries per rail in LUT RAM, because the next sample's products can be ready before the earlier sample leaves. The gain stage delay G is 18 cycles in A and 10 in B. The steps of the reduction and their measured savings are recorded in ``runs/gain-resources.md``.
