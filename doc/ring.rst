Downlink ring
=============

Downlink IQ frames are reassembled in a ring of 16 slot entries in the external SRAM. Slot m uses entry m mod 16. A fragment is written to the SRAM as it arrives on either port, and a small table of per-fragment bits in the sys domain records which fragments are being written, which are complete and whether the slot has been decided. The TX reader streams a slot from the SRAM only when the decision found all of its fragments complete and both links up. Every rule below holds in the sys domain, where n is the current slot and advances by one at each slot event.

Entry layout
------------

The ring takes 16 × 15,360 = 245,760 SRAM words. Word w of fragment k of slot m is at address (m mod 16) × 15,360 + 1,920 k + w. Each entry has the following state in flip-flops.

=============== ====== =======================================================
Field           Bits   Meaning
=============== ====== =======================================================
in_flight[k]    8      fragment k has been claimed by a frame that has not ended
complete[k]     8      fragment k holds the payload of one good frame
decided         1      the playout decision for the slot has been taken
=============== ====== =======================================================

The table is 16 × 17 = 272 flip-flops. It must not be placed in an EBR, because the claim, commit, clear and decision stages can write bits of one entry in the same cycle and the claim checks read single bits through a mask. Each bit has its own write enable.

Each port's receiver holds its claim while the frame is written.

=============== ====== =======================================================
Field           Bits   Meaning
=============== ====== =======================================================
active          1      a claim is held
entry           4      ring entry of the claimed slot
fragment        3      claimed fragment
revoked         1      the entry was cleared or flushed after the claim
words           11     payload words written so far
=============== ====== =======================================================

Acceptance and claim
--------------------

Checks 1 to 6 of the frame acceptance order in the interface specification are made in each port's header stage. A header that passes them raises a claim for fragment k of slot m, and the receiver holds the claim raised until it sees the answer. A claim is granted when all of the following hold:

* m − n is 1 to 15 (mod 20,480),
* m is not n + 1 after its decision,
* the fragment is neither complete nor in flight,
* the timeline is live, meaning that timeline_valid is high and the new slot number has arrived since the last flush,
* for port 1, port 0 is not granted the same entry and fragment in the same cycle.

A grant sets the fragment's in-flight bit and loads the port's claim with revoked clear. A refused frame is dropped before any word is written and counted in FRAME_DROPS.

No sys path runs from one receiver through the claim step into the other receiver or back into the same one. A request stage registers the request of each receiver together with its slot, fragment and control flag, the claim step decides from these registers and the ring state, and the answer goes back through a register. With claim_request raised in cycle c, the claim proceeds as follows.

======= =====================================================================
Cycle   Stage
======= =====================================================================
c       the receiver raises claim_request
c+1     the request stage holds the claim (claim_pending, age 0)
c+2     window checks and fragment mask registered (age 1)
c+3     complete bits read through the mask (age 2)
c+4     earliest cycle in which the claim step serves the claim (age 3)
c+5     claim_accept or claim_reject reaches the receiver
c+6     the receiver writes or discards the frame and claim_request is low
======= =====================================================================

A claim waits in the cycle a slot event arrives, the cycle it is acted on and the cycle after, and in the two cycles after a commit, clear or flush has changed complete bits, because its checks read them through two registers. A waiting claim is then checked against the new n and the cleared entry. The in-flight state of the other port is followed from its next state, so a grant to the other port in the cycle before is seen at once, and so is a claim released by a failed commit. A claim served while timeline_valid is low is refused at once.

The registered claim is still pending in cycles c+5 and c+6, after its answer, but only at ages 0 and 1, so the claim step cannot serve it a second time. It needs no mask in the request stage.

Write
-----

Payload words are written to the fragment's region in arrival order. A stream writes at most 1,920 words, and any words beyond are discarded. The words of a revoked claim may still be written. They land in a fragment that is in flight, so it cannot be read, and the next good copy rewrites every word.

Commit
------

The commit is taken when the frame has ended and its last word has been written into the SRAM or queued in the SRAM controller, whose reads find queued words (SRAM controller chapter, Requests that meet). The fragment is marked complete only if all of the following hold:

* 1,920 words were written and the received length equals the payload length,
* the FCS is good,
* the claim is not revoked,
* no slot event or flush clears the entry in the same cycle.

The in-flight bit is cleared in every case. A frame that fails the commit is counted in FRAME_DROPS, and also in FCS_ERRORS of its port when the FCS is bad. The drop leaves the ring from a register in the cycle after the commit, as a refused claim does, so FRAME_DROPS counts it three cycles after the commit is taken.

A commit request goes through the same request stage as a claim. With commit_request raised in cycle c, the ring takes the commit in c+1 at the earliest, sets the complete bit and clears the in-flight bit at the end of c+2, and answers with a registered commit_done, which the receiver sees in c+2. Commits wait in the cycle a slot event arrives and the cycle it is acted on, and from two cycles before a decision until the decision is taken. The receiver keeps the request raised until it sees the answer, so the request stage masks it in the cycle the commit is taken, from the claim step, and in the cycle after, from commit_done. Without either mask the commit is taken twice and a failed frame is counted twice.

Decision
--------

The decision for slot n+1 is taken DECISION_LEAD sys cycles before the expected boundary. It reads the complete bits of the entry through two registers and sets decided. Commits wait from two cycles before the decision, so it reads the bits as they stand when it is taken. The slot is streamed from the SRAM when all 8 fragments are complete and both ports are up, whatever its direction. Otherwise its marker is silent and no data follows. A fragment still in flight is not complete, so such a slot gets a silent marker. If the reader is still streaming slot n, slot n+1 is queued behind it.

The ring never looks at the direction or the antenna mask. Both come from the timer's snapshot alone, and each TX gate plays a streamed slot only when the timer enables its chain. A gate that is not enabled discards the slot, and an enabled gate that finds the silent marker sends zeros, which the timer counts in INCOMPLETE_SLOTS once per slot.

Reuse
-----

At slot event n, before any claim of that cycle, entry (n − 1) mod 16 is made fresh for slot n + 15:

* its complete bits and decided flag are cleared,
* its in-flight bits are left alone,
* a port whose claim is on that entry has its claim revoked,
* a TX reader still streaming slot n − 1 stops reading the entry and drops the words of its reads that have not returned.

An in-flight bit is cleared only by the commit of the frame that set it. A frame left over from slot n − 1 therefore keeps its fragment blocked until it ends, and its commit cannot mark the entry complete for slot n + 15.

Restart
-------

When the converter timer restarts after a lost clock, the restart event flushes the ring before the new slot number is used. The flush clears the complete bits and decided flags of every entry, revokes every claim, aborts the TX reader, empties the prefetch FIFOs and clears the look-ahead table. In-flight bits are left to their frames as at reuse. No claim is granted from the flush cycle until the new slot number has arrived. The first slot after the restart is never decided, so it is transmitted as zeros and counted in INCOMPLETE_SLOTS.

A decision in the cycle of a flush is overridden by the flush. The reader is not started and decided stays clear.

The server must send no frame of the old timeline once it has seen the first tick with the resumed flag. A frame of the old timeline that reaches the engine after the new slot number cannot be told apart from a fresh one.

Requests in the same cycle
--------------------------

=================================== ==========================================================
Stages in one cycle                 Outcome
=================================== ==========================================================
claims of both ports, same fragment port 0 is granted and port 1 is refused
claim and commit, same fragment     the claim is refused, because the fragment is in flight
                                    and then complete
claim and decision, slot n+1        the claim can be granted. The decision sees that fragment
                                    incomplete and transmits zeros
claim and slot event                the claim waits and then uses the new n and the cleared
                                    entry
claim and flush                     the claim is refused
commit and slot event on its entry  the commit waits, finds its claim revoked and fails
commit and flush                    the commit fails
decision and commit, slot n+1       the commit waits. The decision sees the fragment
                                    incomplete and transmits zeros
decision and flush                  the flush wins. Nothing is decided or read
=================================== ==========================================================

Model results
-------------

Two Murphi models in ``murphi/`` check the rules above and are run by ``murphi/run.sh`` (``make model``). The message model treats the header and claim, each payload word, the commit, the decision, the slot event, each word read by the TX reader, the flush and the new slot number as separate atomic steps, interleaved in every order. The pipeline model follows ``downlink_ring`` and ``frame_receiver`` register by register, with one rule per sys cycle. It has the request stage, the claim checks and their ages, the registered answers, the claims held by both ports, the waits around slot events, bitmap changes and the decision, and the TX reader that is cut off one cycle after the slot event. Both models check the following properties:

* ownership, meaning at most one frame writes a fragment region at a time and an in-flight bit is set exactly while its frame is being received,
* data, meaning a complete fragment holds the payload of a good frame of the slot that owns the entry, and every word the reader plays is such a word,
* order, meaning the reader reads only the current slot or, after its decision, the next one, and no frame writes the entry being read. The pipeline model also checks that no claim or commit request is answered twice or while it is not raised, and that the request stage holds the fields of the request it serves,
* marker, in the message model only, meaning the marker of slot n+1 is silent exactly when the reader does not stream the slot, and a slot whose fragments are all complete at its decision while both links are up is streamed whatever its direction,
* deadlock, meaning the model never gets stuck. The message model also checks that each slot is decided before it starts, and proves that all ports and the reader can always drain and that slots can always advance.

The design questions were settled as follows.

A frame in flight across a restart flush has its claim revoked and keeps its in-flight bit until it ends. An epoch per claim would stop the old frame's commit, but if the flush also cleared the in-flight bits a new claim could write the region while the old frame still writes it. Aborting the receivers and clearing their bits has the same hazard with the aborted frame's words that are still in the SRAM write queue. Keeping the bit blocks the region until the old frame has ended and its last word has been written.

A frame in flight when its entry is cleared for reuse is handled in the same way. Its commit cannot land on the entry that now belongs to slot m + 16, because the claim is revoked at the clear and commits wait in the cycles of the slot event. Both parts are needed (faults ``reuse-revoke``, ``reuse-revoke-cycle`` and ``commit-clear`` below).

The reader cannot read a fragment while a duplicate or late copy of its slot writes it. A slot is read only if all its fragments were complete at the decision, a complete fragment cannot be claimed, and a decided slot accepts nothing. Frames for slot m + 16 can claim the entry only from the third cycle after slot event m + 1 is acted on, and the reader is cut off from slot m one cycle after it.

The models treat a read as taken by the SRAM and played in the cycle the reader makes it. In the RTL a read passes a region link of several cycles and can wait there for a write burst, so the SRAM controller may take it after the cut-off, and after the first write of a frame for slot m + 16 to the same address. The reader therefore drops the words of every read still outstanding at the cut-off, so every word written into a prefetch FIFO was read by the controller before the cut-off, as the models assume. The commit keeps their view in the same way. It waits until the controller has queued the frame's last word, so a word that the models count as written is found by every later read (Downlink engine chapter, SRAM links). Neither model changes.

Neither model has the drop counters or the reader's space decision, so the registered commit drop and the reader's wait for space in every FIFO leave them as they are. The reader compares the slot number for the cut-off a cycle ahead, from the number that the ring will start, and still stops in the cycle after the slot event is acted on, which is the cycle the pipeline model gives it.

Port 0 first is enough only if port 1's claim is compared with port 0's grant in the same cycle. Without the comparison both ports claim the fragment when they are served in the same cycle (fault ``port0-bypass``). A claim served later sees the other port's claim from the register that follows its next state. A claim served in the two cycles after a complete bit was set must wait, because neither that register nor the two-stage bitmap read shows the fragment as taken then (fault ``claim-bitmap-wait``).

The request stage needs two masks on the commit request, one in the cycle the commit is taken and one in the cycle after, because the request falls only two cycles after it was taken. Removing either lets the ring take the commit again (faults ``commit-served-mask`` and ``commit-answer-mask``). The claim request needs no mask, which the model confirms with the answer check.

A decision must not be taken in a flush cycle. It reaches the reader a cycle later, after the flush has aborted the reader, so the reader would start on a flushed entry (fault ``flush-decision``). A claim served in a flush cycle, in contrast, is revoked by the same flush if it is granted, so the frame cannot complete. With the grant's timeline_valid term removed the pipeline model finds no error (1,590,443 states), so the earlier fault ``flush-claim`` is not planted in it. The term stays, so that such a frame is refused and counted at the claim.

A fault is planted by ``murphi/run.sh --plant NAME``, which checks a copy of the model with one rule changed.

================== ================ ================================================ ==========================================
Fault              Model            Change                                           Caught by, shortest trace
================== ================ ================================================ ==========================================
in-flight-check    message          claim ignores the in-flight bit                  ownership: both ports claim one fragment
reuse-revoke       message          clear does not revoke claims                     data: frame in flight across a flush
                                                                                     marks a flushed fragment complete
reuse-in-flight    message          clear also clears in-flight bits                 ownership: in-flight bit without its
                                                                                     writer after a flush
reader-cut-off     message          reader not stopped at the slot event             order: reader left in slot n − 1
flush-complete     message          flush leaves complete bits                       data: stale fragment complete after
                                                                                     restart
resume             message          new slot number never taken                      deadlock after the flush
decision-direction message          decision also needs the downlink bit             marker: complete slot of an uplink-only
                                                                                     direction not streamed
marker-silent      message          silent bit taken from the links alone            marker: incomplete slot with links up
                                                                                     gets a marker that is not silent
port0-bypass       pipeline         port 1 does not see port 0's grant               ownership: both ports served in one
                                                                                     cycle for fragment 0 of n+1
commit-clear       pipeline         commits do not wait at a slot event              data: frame for n+1 across two slot
                                                                                     events commits onto the reused entry
claim-bitmap-wait  pipeline         claims wait one cycle after a bitmap change      ownership: copy served two cycles after
                                    instead of two                                   the other port's copy completed
reuse-revoke-cycle pipeline         slot event does not revoke claims                data: frame for n+1 across two slot
                                                                                     events commits onto the reused entry
flush-decision     pipeline         decision in the flush cycle still takes effect   order: reader starts after the flush
commit-served-mask pipeline         commit request not masked when taken             order: commit of a short frame taken
                                                                                     twice
commit-answer-mask pipeline         commit request not masked while answered         order: request stage holds a commit of
                                                                                     an idle receiver
================== ================ ================================================ ==========================================

=============== =============================================== ============ =========
Model           Size                                            States       Result
=============== =============================================== ============ =========
ring_message    4 entries, window 1 to 3, 2 fragments of 2      2,914,833    pass
                words, slots mod 8, 2 ports
ring_pipeline   3 entries, window 1 to 2, 2 fragments of 1      1,558,216    pass
                word, slots mod 6, 2 ports, port 1 fragment 0
                of n+1 only
=============== =============================================== ============ =========

The counts are from ``MODEL_THREADS=2 murphi/run.sh`` on the models of commit facb77d, which took 247 s and 178 s. ``murphi/run.sh --plants`` on the same commit caught all 15 planted faults.

Model sizes and what they leave out
-----------------------------------

The message model is the smallest ring in which every kind of request can collide. Two ports are needed for duplicates and same-time claims. Two fragments let a claim and a commit meet in one entry, and two words let two frames interleave within one region. With 4 entries and a window of 1 to 3, the window reaches the entry cleared at the last slot event, as 1 to 15 does with 16 entries, so the playing entry, the decided entry, an entry that only accepts and the reused entry are all distinct. Slots are counted mod 8, twice the ring, so a late frame differs from an early one and slot m + 4 maps onto the entry of slot m. A new slot number after a restart can land on any entry.

The pipeline model runs with 3 entries, a window of 1 to 2, slots mod 6 and one word per fragment. That is the smallest size in which the playing, decided and reused entries differ, which are the entries whose bits the stages of one cycle write. With both ports sending every fragment an earlier version of it did not finish in 5 minutes (7.1 million states in 684 s with 3 threads), so port 1 sends only fragment 0 of slot n + 1. Every kind of collision between the ports still happens on that fragment, and port 0 alone covers the other fragments and entries. A header carries a distance within the window. A header outside it is refused at its window check like one that a slot event has moved out of the window, so it adds nothing.

The environment is held to what the slot length guarantees, because a claim waits a few cycles while a slot lasts 62,500:

* a slot event comes only after the decision of its slot and never finds a claim that has waited across the slot event before,
* the first slot event of a new timeline comes only when no claim of the old timeline is waiting for its answer,
* frames start only while the timeline is live, and the rest of a refused frame is taken as ended.

Three merges keep the state count down without changing what the checks can see. The distance of a frame that has been answered is kept as its entry, with a flag for a frame whose slot has left the ring. The complete bits of slot n, unless it is played, and of slot n + 1, once it is decided and not played, are cleared where no frame holds the fragment, because nothing reads them again. The registers of the claim checks and the waits are kept only while a claim can still use them.

Both models hold the ring relative to the current slot, which merges states that differ only by a rotation of the slot numbers. The following are not modelled:

* 16 entries, 8 fragments, 1,920 words and 20,480 slots,
* time, so states that need a frame to span more than a slot are reached too,
* the SRAM controller's write queues, so a write lands in the step that issues it, which is why the commit waits for the last word to be written,
* the drop, zero-slot and incomplete-slot counters,
* link state in the pipeline model, which plays every slot that is complete at its decision. The message model takes the link state and the slot's direction bit as free inputs of each decision, and its ring must ignore the direction,
* control packets and the look-ahead table, in the pipeline model,
* the prefetch FIFOs and the TX gate, and the marker in the pipeline model. The message model keeps the marker of slot n+1 as one silent bit. The pipeline model's reader reads its slot in one step, from the cycle after the decision reaches it,
* out-of-range header fields and a bad FCS in the pipeline model. There the payload is one word taken at the frame end, and a frame cut short stands for every frame that fails its commit,
* frames of the old timeline after the new slot number,
* resets of the sys and rx domains, except that a port going down ends its frame as a frame cut short.

The pipeline model has no liveness property, because proving one expands every state again with the whole input product and runs past the time limit. Progress rests on the ownership invariants.

Testbench cases
---------------

Each counterexample is written up as a case in ``tests/cases/ring/`` or as a check of the unit testbench.

=================================== ===================================== ==========
Case                                Fault                                 Level
=================================== ===================================== ==========
overlapping_duplicate               in-flight-check                       top level
same_cycle_headers                  port0-bypass                          unit
commit_at_flush                     commit-clear, reuse-revoke            unit
header_at_flush                     flush-claim                           unit
decision_at_flush                   flush-decision                        unit
restart_with_complete_slots         flush-complete, resume                top level
reader_late                         reader-cut-off                        unit
reuse_while_in_flight               reuse-in-flight, reuse-revoke,        unit
                                    reuse-revoke-cycle
copy claimed around a commit        claim-bitmap-wait                     unit
no request answered twice           commit-served-mask,                   unit
                                    commit-answer-mask
uplink-only slot streamed           decision-direction                    unit
silent bit of every marker          marker-silent                         unit
=================================== ===================================== ==========
