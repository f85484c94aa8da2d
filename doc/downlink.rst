Downlink engine
===============

The downlink engine (``downlink_engine``) takes downlink IQ and control frames from the receive ports of both MACs, writes IQ fragments into the 16-slot ring in the external SRAM, keeps the look-ahead table, decides one slot ahead whether each slot is streamed, and streams those slots into the prefetch FIFO of each antenna. It runs on the sys clock. The read port of the look-ahead table is the only part on the conv clock. The ring rules that the engine implements (in-flight and complete bits, claim, commit, decision, reuse and restart) are those of the Downlink ring chapter.

==================== ====================== ==================================================================
Instance             Module                 Contents
==================== ====================== ==================================================================
``port[p].receiver`` ``frame_receiver``     parser and header checks, payload buffer and SRAM write port p
``ring``             ``downlink_ring``      current slot, complete bits, claims, commits, decision
``table_memory``     ``lookahead_table``    look-ahead table, sys write and lookup, conv read port
``reader``           ``tx_reader``          decided-slot queue, markers, SRAM reads, prefetch FIFO writes
==================== ====================== ==================================================================

Parameters and ports
--------------------

================== ========== ===================================================================
Parameter          Default    Meaning
================== ========== ===================================================================
``ANTENNAS``       4          N, 4 in variant A and 2 in variant B
``SLOT_CYCLES``    61,440     conv cycles per slot, a multiple of 3,072
================== ========== ===================================================================

================================== ====== ====== ===================================================================
Port                               Dir    Clock  Meaning
================================== ====== ====== ===================================================================
``rxp_data[7:0]``                  in     sys    frame byte from MAC p, from the destination address to the end
                                                 of the payload
``rxp_valid``                      in     sys    a byte is present. The engine takes every byte offered
``rxp_last``                       in     sys    last byte of the frame
``rxp_good``                       in     sys    with ``rxp_last``, the FCS is good and the frame has no error
``slot_event``                     in     sys    one-cycle pulse, a slot has begun
``slot_event_number[14:0]``        in     sys    absolute slot number m of that slot
``timeline_valid``                 in     sys    the conv timeline runs. Low flushes the ring state
``link_up[1:0]``                   in     sys    port p is up
``local_mac[47:0]``                in     sys    local address, bits 47:40 are the first byte on the wire
``decision_lead[15:0]``            in     sys    DECISION_LEAD in sys cycles
``write_valid[1:0]``               out    sys    SRAM write port p offers a word
``write_ready[1:0]``               in     sys    the word of port p is taken when both are high
``write_address[35:0]``            out    sys    word address of port p in bits 18p+17:18p
``write_data[63:0]``               out    sys    IQ word of port p in bits 32p+31:32p
``read_valid``                     out    sys    the reader offers a read
``read_ready``                     in     sys    the read is taken when both are high
``read_address[17:0]``             out    sys    word address of the read
``read_data_valid``                in     sys    a read returns, in the order taken
``read_data[31:0]``                in     sys    returned IQ word
``read_parity_error``              in     sys    with ``read_data_valid``, a byte of the word had bad parity
``prefetch_data[35:0]``            out    sys    FIFO entry, shared by all antennas
``prefetch_write[N-1:0]``          out    sys    write ``prefetch_data`` into the FIFO of antenna a
``prefetch_full[N-1:0]``           in     sys    FIFO a is full (also while either of its sides is in reset)
``prefetch_count[10N-1:0]``        in     sys    ``write_count`` of FIFO a in bits 10a+9:10a
``table_address[3:0]``             in     conv   look-ahead entry to read
``table_entry[69:0]``              out    conv   {valid, slot tag[14:0], ``slot_config_t``}, one conv cycle after
                                                 the address
``frame_drops[31:0]``              out    sys    downlink frames dropped
``control_drops[15:0]``            out    sys    control packets dropped
``foreign_frames[15:0]``           out    sys    frames discarded as foreign
``incomplete_slots[15:0]``         out    sys    slots that began without a decision
``fcs_errors[15:0]``               out    sys    frames that ended with ``rxp_good`` low, both ports together
================================== ====== ====== ===================================================================

The SRAM ports follow the SRAM controller chapter and the prefetch entry follows the FIFO format of the specification: bit 35 marks a marker (slot number in bits 14:0, bit 16 silent), and a data entry carries the IQ word in bits 31:0 and the parity error in bit 34.

Sizes
-----

Every size follows from ``SLOT_CYCLES``.

=============================== ====================================== ============ ===============
Quantity                        Rule                                   Full size    3,072 cycles
=============================== ====================================== ============ ===============
slot words, ring stride         ``SLOT_CYCLES``/4                      15,360       768
fragment words                  ``SLOT_CYCLES``/32                     1,920        96
IQ payload length               fragment words x 4                     7,680        384
sys cycles per slot             ``SLOT_CYCLES`` x 3,125/3,072          62,500       3,125
DECISION_LEAD reset value       sys cycles per slot x 16/125           8,000        400
=============================== ====================================== ============ ===============

Receivers
---------

Each port has its own ``frame_receiver``. It counts the bytes of a frame from the destination address. Bytes 0 to 13 are the Ethernet header, bytes 14 to 29 the engine header and the rest the payload. A byte is taken in every cycle in which ``rxp_valid`` is high, with or without gaps between bytes, and ``rxp_last`` ends the frame whatever its length. The receiver assumes that the first byte after a sys reset starts a frame, which holds because the MAC is reset with the sys domain.

The destination is compared with ``local_mac`` and with the broadcast address as its bytes arrive, and the EtherType is checked on byte 13. A frame that fails either, or ends before byte 13, is foreign. It is counted in ``foreign_frames`` and the rest of it is ignored.

The header fields are checked as they arrive and the eight header words are summed as they complete. The result is registered in the cycle after the last header byte, and the header is handed to the writer a cycle later. The payload is packed into words least significant byte first and written into a 16-word buffer. No more than the fragment's words are buffered, so a long frame can never write into the next fragment. The first eight body bytes of a control packet are kept as the slot configuration.

The writer of a port has the following states.

=========== ==============================================================================================
State       Meaning
=========== ==============================================================================================
IDLE        no frame. A header that passed its local checks is taken
CLAIM       the claim is raised and payload words are buffered while it waits
ACCEPTED    the claim is granted. Buffered words go to the SRAM write port, at most one per cycle
DISCARD     the claim was refused. The buffer is emptied and the rest of the frame is dropped
COMMIT      the frame has ended, the last word has left the SRAM controller and the commit is raised
=========== ==============================================================================================

Words arrive at most one in 4 cycles, and the port's write link takes a word whenever it holds a credit, so the buffer holds no more than the few words that arrive while the claim is pending. The commit waits until the SRAM controller has queued the last word. A word still queued there counts as written, because reads look it up and later writes leave after it (SRAM controller chapter, Requests that meet). A word inside the write link is not looked up, so the receiver counts the words it has handed to the link until ``write_queued`` reports each of them (SRAM links below). When the controller takes the last word at once, the commit is raised 14 cycles after the last payload byte (13 measured in simulation before the output register of the links added one). The next header of the same port completes at least 30 cycles after a frame end, which is more than the commit needs. A header that nevertheless finds its writer busy is dropped and counted.

Acceptance
----------

The checks and their order are those of the Frame acceptance table of the Interface chapter. The receiver makes checks 1 to 4 and 6 from the header alone. The claim step in ``ring`` makes checks 5, 7 and 8. Checks 9 and 10 are made at the commit. Every frame that reaches the engine is counted once: as foreign, in one of the two drop counters at its first failing check, or not at all when it is accepted. A control packet counts in ``control_drops`` only for checks 4 and 5. It counts in ``frame_drops`` for checks 1 to 3, 9 and 10, as the interface table specifies.

Claim
-----

A claim carries the slot m, the fragment k and whether the frame is a control packet. One claim step serves both ports and decides both claims of a cycle together, port 0 first, so port 1 is refused when port 0 is granted the same fragment in the same cycle. An IQ claim is granted when all of the following hold:

* the timeline is live, meaning ``timeline_valid`` is high and a slot event has been seen since it rose,
* m − n is 1 to 15 (mod 20,480), where n is the slot number of the latest slot event,
* m is not n + 1 after its decision,
* fragment k of entry m mod 16 is neither complete nor held by the other port.

A control claim is granted when the timeline is live and m − n is 2 to 15.

The ring keeps one complete bit per fragment of each entry, 128 flip-flops. An in-flight bit is not stored separately. A fragment is in flight exactly while a port holds a claim on it, so each port's claim (active, revoked, entry and fragment) is its in-flight bit. The decided flag is kept for slot n + 1 only, because it is the only slot of the window that can be decided. Both forms give the same answers as the per-entry bits of the ring rules.

The ring registers each receiver's claim and commit requests with their slot, fragment, control flag and commit result, and its answers (``claim_accept``, ``claim_reject``, ``commit_done``) are registered as well. No path therefore runs from one receiver through the ring into the other receiver or back into itself. The checks are registered ahead of the claim, and a claim is served at the earliest in the fifth cycle of its request. The complete bits are read through two register stages, so a claim waits while a commit or a clear has changed them in the two cycles before. The other port's claim is followed exactly from its next state, so a fragment stays held until the cycle in which its claim is released, and after a good commit the complete bit takes over without a gap. Claims also wait for a few cycles around each slot event and then use the new n and the cleared entry. While ``timeline_valid`` is low every claim is refused at once.

Reassembly and commit
---------------------

Word i of fragment k of slot m is written at (m mod 16) x 15,360 + 1,920 k + i (full size). The writer stops writing when its claim is revoked.

The commit marks the fragment complete only if the frame wrote all fragment words, the received payload length equals the length field, ``rxp_good`` was high, the claim was not revoked and the timeline is live. A commit of a control packet that passes the same checks writes the look-ahead table in the next cycle. In every other case the frame is counted in ``frame_drops``. The commit is taken at the earliest in the cycle after the request, and the receiver sees ``commit_done`` a cycle later. The complete bit is set and the claim released in the cycle after an IQ commit, so the fragment is held throughout. The request stays raised until the receiver sees the answer, so the ring masks it in the cycle the commit is taken and in the next. Commits wait in the cycle of a slot event and the cycle after it, and from two cycles before a decision to its end. Two control commits in one cycle are written one after the other, port 0 first.

Slot events and reuse
---------------------

A slot event is acted on in the cycle after it arrives. A slot event whose number is ``slot_next`` of n advances n, clears the complete bits of entry (n − 1) mod 16 and revokes an IQ claim held on that entry. The claim stays held until its frame ends, which keeps the fragment blocked for the new slot, and its commit fails. A TX reader still in slot n − 1 is cut off.

A slot event whose number does not follow n, or the first one after ``timeline_valid`` rose, starts a new timeline. It is handled as a restart below and the new slot is counted as never decided.

Decision
--------

The decision for slot n + 1 is taken ``SLOT_CYCLES`` x 3,125/3,072 − DECISION_LEAD + 1 sys cycles after the slot event of slot n arrives, or 5 cycles after it when DECISION_LEAD is within 4 cycles of the slot length. The slot is streamed when all 8 complete bits of its entry are set and both ``link_up`` bits are high. Every other slot gets a silent marker. The decision does not depend on the slot's direction or mask, which only the timer and the TX gates use, so an uplink-only slot whose fragments are complete is streamed and its gates discard it.

The decision reads the complete bits through registers over two cycles. Commits wait from two cycles before the decision, so it reads the bitmap as it stands when it is taken.

Decision lead
-------------

The lead must let the reader write the marker of slot n + 1 and fill the prefetch FIFOs before the earliest TX boundary, which the largest transmit advance of 511 converter samples and the gain stage's G cycles put 1,040 conv cycles (A, G = 18, 8.46 us, 1,058 sys cycles) or 1,032 (B, G = 10, 8.40 us, 1,050 sys cycles) before the slot boundary. The worst case is a slot that follows a silent slot, when the FIFOs are empty, while both write ports are busy and the reader gets one SRAM cycle in 3. Times are in sys cycles.

===================================================== ================= =================
Term                                                  A                 B
===================================================== ================= =================
words to fill every FIFO (512 entries x N)            2,048             1,024
fill time at one read in 3 cycles                     6,144 (49.2 us)   3,072 (24.6 us)
largest transmit advance and gain stage              1,058 (8.5 us)    1,050 (8.4 us)
lead needed                                           7,202 (57.6 us)   4,122 (33.0 us)
reset value 62,500 x 16/125                           8,000 (64 us)     8,000 (64 us)
margin                                                798 (6.4 us)      3,878 (31.0 us)
===================================================== ================= =================

Once a FIFO has started, the reader keeps ahead of the TX chain even at one read in 3 cycles. Each antenna gets 41.7/N million words per second against a demand of 7.68 (A) and 15.36 (B) million, which leaves 36% in both variants. B drains a FIFO twice as fast per antenna, so 512 entries last 33.3 us instead of 66.7 us. The reader of B is therefore still writing slot n when slot n + 1 is decided and queues the decision. It writes the marker of n + 1 right after the last word of n, about 33 us before the boundary, which is still ahead of the earliest TX boundary. The reset value is enough for both variants.

The lead scales with the slot length and the advance does not. With 3,072 cycles per slot the reset lead is 400 sys cycles (3.2 us), so short-slot tests must keep 2 x TX_ADVANCE below about 360 conv cycles or raise DECISION_LEAD.

TX reader
---------

Decided slots are streamed strictly in order. A decision goes into a one-entry queue and the reader takes it when it is idle. For each slot the reader writes a marker into every FIFO in one cycle (all ``prefetch_write`` bits set) and then, unless the marker is silent, reads its 15,360 words from word 0 of its entry, word w going to antenna w mod N. The marker waits until every earlier read has been written, so each FIFO sees the slots in order.

A read counts against its FIFO from its issue until its word leaves the reader, after which ``prefetch_count`` holds it. The FIFOs sit with the chains, so the words and the FIFO's count and full flag are registered at both ends of the interface (two stages each way), and a word reaches the count five cycles after it leaves the reader. The space decision uses registers only. The count of each FIFO plus its outstanding reads is registered as a level, the level is compared with ``SPACE_LIMIT`` (500) in the next cycle, and a read is offered only while every FIFO passes the compare with ``prefetch_full`` low. The reads rotate over the antennas and the FIFOs drain together, so waiting for all of them costs no throughput, and ``read_valid`` is then one gate from two flip-flops. The level sampled in cycle u lacks at most the 5 entries written into the FIFO in cycles u − 4 to u, and reads or a marker started in cycles u to u + 2 pass the compare on older figures, at most one per cycle. A FIFO therefore never holds more than 499 + 5 + 3 = 507 of its 512 entries and is never written while full. A full FIFO stalls the reader. A returned word is written with ``read_parity_error`` in bit 34.

At a slot event the reader stops a slot that has not finished, because its entry is reused from then on. The ring gives the reader the number of a slot that may start in the next cycle, so the reader compares it with its active slot a cycle ahead, and the cut-off itself is one gate from flip-flops in the cycle of ``slot_start``. The words of its reads that have not yet returned are dropped, because the read link can deliver such a read to the SRAM controller after a write of the new slot to the same address. At the rates above this happens only when the SRAM read stream stalls for a long time, and the dropped words would arrive after the TX gates had passed the slot boundary and discarded them in any case.

SRAM links
----------

The receivers and the reader reach the SRAM controller through region links (Interface chapter, Region link) of three stages and ten entries, one per write port (``write_path[p].link``) and one for reads (``read_link``). The source side of each link sits with its receiver or with the reader and the receive FIFO with the controller, so no handshake closes in one cycle between them. The engine's SRAM ports are the destination sides of the links and keep the handshake of the SRAM controller chapter. Read data comes back through two register stages after the controller's output register, the first between the two ends and the second beside the reader.

==================================================== ======
Path                                                 Cycles
==================================================== ======
read offered by the reader to ``read_valid``         5
``read_data_valid`` to the reader                    2
write handed to the link to ``write_valid[p]``       5
write taken by the controller to ``write_queued[p]`` 3
==================================================== ======

``write_queued[p]`` is a registered copy of the controller's take (``write_valid[p]`` and ``write_ready[p]``), delayed by one stage per link stage, and lets the receiver commit only after the controller has queued every word of the frame. The links add 7 cycles to the first read of a slot and none to the read rate, so the decision lead and the FIFO deadlines of the SRAM controller chapter keep their margins.

Look-ahead table
----------------

The table has 16 entries indexed by m mod 16. Each holds the slot tag and the ``slot_config_t`` of the body (direction, antenna mask, NCO frequency and phase) in LUT RAM. Only the timer reads it. The gains of the fitted antennas are kept in block RAM, 2 EBRs in A and 1 in B. The valid bits are flip-flops, so that a restart clears them in one cycle. A control commit writes the entry and sets its valid bit. A later commit for the same entry overwrites it, so of two control packets for one slot the later one is kept.

The conv port reads ``{valid, tag, configuration}`` of ``table_address`` into a register, so ``table_entry`` follows the address by one conv cycle. The gains are read from the block RAM on conv and leave through a register of their own, so they follow by two cycles, and gains of unfitted antennas read as zero. The valid bits, the LUT RAM and the block RAM are read across the clock domains without synchronizers. A control packet is accepted only for m − n of 2 to 15 and written at its frame end, a few dozen cycles later. The timer reads the entry of slot n + 1 in the last 1,536 conv cycles of slot n, and no other slot of the window shares that entry, so a write and a read of one entry are always more than half a slot apart. The valid bits are cleared only while ``timeline_valid`` is low, which is while the timer is stopped or conv is in reset. The read path must still be shorter than a conv period in the routed design, which the out-of-context run reports.

Counters
--------

All counters wrap and are cleared only by ``sys_reset``. Events are counted from registers, and the drops of one cycle are added as a registered count, so a frame drop reaches ``frame_drops`` three or four cycles after the check that makes it.

======================== ===========================================================================================
Counter                  Counts
======================== ===========================================================================================
``frame_drops``          checks 1 to 3 and 6 to 10, refused IQ claims, commits of revoked claims or while the
                         timeline is not live, frames that end inside the header, and headers that find their
                         writer busy
``control_drops``        control packets failing checks 4 or 5, including those received while no timeline is live
``foreign_frames``       destination or EtherType mismatch, and frames that end before their EtherType
``incomplete_slots``     slots that begin undecided, whatever their direction (the first slot of every timeline,
                         which includes the first slot after a sys reset)
``fcs_errors``           frames ending with ``rxp_good`` low on either port, foreign frames included
======================== ===========================================================================================

The INCOMPLETE_SLOTS register reads ``incomplete_slots`` plus the timer's own count, which takes a slot in conv, 16 cycles after its nominal boundary, when an enabled TX gate found the silent marker of the slot (Zeros and counters in the specification). An undecided slot has no marker, so no slot is counted by both. The timer's count crosses into sys in one snapshot with ZERO_SLOTS and DEFAULT_SLOTS, and the top level keeps a running total of each of the three in two halves over four register stages. The sum with ``incomplete_slots`` takes one more register.

``fcs_errors`` cannot tell an FCS error from a MAC overflow or an aborted frame, and it adds both ports. The FCS_ERRORS registers of the Interface chapter count per port, so they must be fed from each MAC's ``rx_fcs_error``.

Restart and resets
------------------

While ``timeline_valid`` is low the engine flushes its ring state in every cycle. All complete bits and table valid bits are cleared, every claim is revoked, the reader is aborted and claims are refused. The aborted reader issues no further read and writes no FIFO entry, and words of reads already taken are dropped as they return. The FIFOs themselves are emptied by the conv reset. A revoked claim keeps its fragment blocked until its frame ends, and its commit fails. A new timeline starts at the first slot event seen with ``timeline_valid`` high. That slot is never decided, so it carries no marker and is counted, and slot n + 1 is decided as usual.

``sys_reset`` clears the whole engine and its counters. While it is asserted the SRAM and FIFO write strobes are low and received bytes are ignored. After it the engine waits for a slot event like after a restart, so frames received before it are dropped and counted. ``conv_reset`` clears only the ``table_entry`` register, and no sys state depends on it.

Requests that meet
------------------

=============================================== ==============================================================
Requests                                        Outcome
=============================================== ==============================================================
one fragment on both ports, headers in one      port 0 is granted, port 1 is refused and counted
cycle
one fragment on both ports, headers apart       the first claim is granted. The other copy is refused while
                                                the fragment is in flight or complete, and granted if the
                                                first copy failed its commit before the second claim
claim and commit of the same fragment on the    the claim is refused
other port in one cycle
claim and decision of slot n + 1                the claim can be granted. The decision sees the fragment
                                                incomplete and the slot gets a silent marker
claim and slot event                            the claim waits and then uses the new n and cleared entry
claim and restart flush                         the claim is refused
commit and decision of slot n + 1               the commit waits. The decision sees the fragment incomplete
commit and slot event reusing its entry         the commit waits, finds its claim revoked and fails
commit and restart flush                        the commit fails. A commit completed before the flush is
                                                cleared by it
decision and restart flush                      the flush wins. Nothing is decided or read
two control packets for one slot                the later commit is kept. In one cycle port 0 is written
                                                first, so port 1 is kept
control packet and timer read of one entry      cannot meet, see Look-ahead table
decision while the reader streams slot n        queued, and started after the last read of slot n
=============================================== ==============================================================

Verification
------------

``tb/unit/downlink/run.sh [OUT] [ANTENNAS]`` builds and runs ``downlink_engine_tb`` under Verilator with 6,144 cycles per slot. It ends with ``N passed, N failed``. The testbench drives both receive ports byte by byte, generates the slot events itself, models the SRAM controller (round robin, fixed read latency of 7, random idle cycles, parity faults) and uses the project's ``async_fifo`` for the prefetch FIFOs, drained at the TX rate. A monitor checks every marker and every data word written into the FIFOs against the frames sent, that no FIFO is written while full and that nothing is written while the timeline is down. A second monitor checks that no claim or commit request of a receiver is answered twice or while it is not raised. The counters are compared at the end. The plus argument ``+trace`` prints every claim and commit.

The run covers normal slots across the SFN wrap, a missing fragment, each bad header field with a good checksum, foreign frames, a broadcast control packet, bad FCS, short, long and header-only payloads, same-cycle and overlapping duplicates on either port, control packets (uplink only, whose complete slot must still be streamed, two in one cycle, out of window, bad count), link down at the decision, a late fragment after the decision, a parity error, a restart with one slot being played, one queued complete and a frame in flight across it, the reuse of every ring entry, a reader held in its slot past the next slot event, a frame in flight across the reuse of its entry, flushes and slot events swept over the cycles around a commit, a claim and a decision, and a copy on one port whose claim is swept over the cycles around the commit of the copy on the other port, both ways round (the ring cases of the Downlink ring chapter that are marked for the unit level).
