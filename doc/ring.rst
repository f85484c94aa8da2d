Downlink ring
=============

Downlink IQ frames are reassembled in a ring of 16 slot entries in the external SRAM. Slot m uses entry m mod 16. A fragment is written to the SRAM as it arrives on either port, and a small table of per-fragment bits in the sys domain records which fragments are being written, which are complete and whether the slot has been decided. The TX reader streams a slot from the SRAM only when the decision found all of its fragments complete. Every rule below holds in the sys domain, where n is the current slot and advances by one at each slot event.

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

The table is 16 × 17 = 272 flip-flops. It must not be placed in an EBR, because the claim stage reads and writes it in one cycle and the claim, commit, clear and decision stages can write bits of one entry in the same cycle. Each bit has its own write enable.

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

Checks 1 to 6 of the frame acceptance order in the interface specification are made in each port's header stage. A header that passes them raises a claim for fragment k of slot m. The shared claim stage then takes the claims of both ports in one cycle, port 0 first. A claim is granted when all of the following hold:

* m − n is 1 to 15 (mod 20,480),
* the entry is not decided,
* the fragment is neither complete nor in flight,
* no restart flush is in progress and the new slot number has arrived,
* for port 1, port 0 has not been granted the same entry and fragment in this cycle.

A grant sets the fragment's in-flight bit and loads the port's claim with revoked clear. A refused frame is dropped before any word is written and counted in FRAME_DROPS.

The claim stage reads the table as it stood at the start of the cycle, with two bypasses. A slot event in the same cycle is applied first, so the claim uses the new n and sees the cleared entry. A restart flush in the same cycle refuses every claim. The claim stage does not see a commit or a decision of the same cycle, which only makes it refuse a frame that would have been refused a cycle later.

Write
-----

Payload words are written to the fragment's region in arrival order. A stream writes at most 1,920 words, and any words beyond are discarded. The words of a revoked claim may still be written. They land in a fragment that is in flight, so it cannot be read, and the next good copy rewrites every word.

Commit
------

The commit is taken when the frame has ended and its last word has been written into the SRAM, not merely queued in the SRAM controller. The fragment is marked complete only if all of the following hold:

* 1,920 words were written and the received length equals the payload length,
* the FCS is good,
* the claim is not revoked,
* no slot event or flush clears the entry in the same cycle.

The in-flight bit is cleared in every case. A frame that fails the commit is counted in FRAME_DROPS, and also in FCS_ERRORS of its port when the FCS is bad.

Decision
--------

The decision for slot n+1 is taken DECISION_LEAD sys cycles before the expected boundary. It reads the complete bits of the entry as they stood at the start of the cycle and sets decided. The slot is played from the SRAM only if all 8 fragments are complete, both ports are up and the control entry has the downlink bit set. Otherwise it is transmitted as zeros and counted in ZERO_SLOTS. A fragment still in flight is not complete, so such a slot is transmitted as zeros. If the reader is still streaming slot n, slot n+1 is queued behind it.

Reuse
-----

At slot event n, before any claim of that cycle, entry (n − 1) mod 16 is made fresh for slot n + 15:

* its complete bits and decided flag are cleared,
* its in-flight bits are left alone,
* a port whose claim is on that entry has its claim revoked,
* a TX reader still streaming slot n − 1 stops reading the entry.

An in-flight bit is cleared only by the commit of the frame that set it. A frame left over from slot n − 1 therefore keeps its fragment blocked until it ends, and its commit cannot mark the entry complete for slot n + 15.

Restart
-------

When the converter timer restarts after a lost clock, the restart event flushes the ring before the new slot number is used. The flush clears the complete bits and decided flags of every entry, revokes every claim, aborts the TX reader, empties the prefetch FIFOs and clears the look-ahead table. In-flight bits are left to their frames as at reuse. No claim is granted from the flush cycle until the new slot number has arrived. The first slot after the restart is never decided, so it is transmitted as zeros and counted.

A decision in the cycle of a flush is overridden by the flush. The reader is not started and decided stays clear.

The server must send no frame of the old timeline once it has seen the first tick with the resumed flag. A frame of the old timeline that reaches the engine after the new slot number cannot be told apart from a fresh one.

Requests in the same cycle
--------------------------

=================================== ==========================================================
Stages in one cycle                 Outcome
=================================== ==========================================================
claims of both ports, same fragment port 0 is granted and port 1 is refused
claim and commit, same fragment     the claim sees the bits before the commit and is refused
claim and decision, slot n+1        the claim can be granted. The decision sees that fragment
                                    incomplete and transmits zeros
claim and slot event                the claim uses the new n and the cleared entry
claim and flush                     the claim is refused
commit and slot event or flush on   the fragment is not marked complete and the in-flight bit
its entry                           is cleared
decision and commit, slot n+1       the decision sees the fragment incomplete and transmits
                                    zeros
decision and flush                  the flush wins. Nothing is decided or read
=================================== ==========================================================

Model results
-------------

Two Murphi models in ``murphi/`` check the rules above and are run by ``murphi/run.sh`` (``make model``). The message model treats the header and claim, each payload word, the commit, the decision, the slot event, each word read by the TX reader, the flush and the new slot number as separate atomic steps, interleaved in every order. The pipeline model takes one rule per sys cycle, with a header stage and a write stream per port, the shared claim stage, a commit stage one cycle after the frame end, and the decision, slot event, flush and reader acting in the same cycle. Both models check the following properties:

* ownership, meaning at most one frame writes a fragment region at a time and an in-flight bit is set exactly while its frame is being received,
* data, meaning a complete fragment holds the payload of a good frame of the slot that owns the entry, and every word the reader plays is such a word,
* order, meaning the reader reads only the current slot or, after its decision, the next one, and no frame writes the entry being read,
* deadlock, meaning each slot is decided before it starts and the model never gets stuck. The message model also proves that all ports and the reader can always drain and that slots can always advance.

The design questions were settled as follows.

A frame in flight across a restart flush has its claim revoked and keeps its in-flight bit until it ends. An epoch per claim would stop the old frame's commit, but if the flush also cleared the in-flight bits a new claim could write the region while the old frame still writes it. Aborting the receivers and clearing their bits has the same hazard with the aborted frame's words that are still in the SRAM write queue. Keeping the bit blocks the region until the old frame has ended and its last word has been written.

A frame in flight when its entry is cleared for reuse is handled in the same way. Its commit cannot land on the entry that now belongs to slot m + 16, because the claim is revoked at the clear and a commit in the cycle of the clear is refused. Both parts are needed (faults ``reuse-revoke`` and ``commit-clear`` below).

The reader cannot read a fragment while a duplicate or late copy of its slot writes it. A slot is read only if all its fragments were complete at the decision, a complete fragment cannot be claimed, and a decided slot accepts nothing. Frames for slot m + 16 can claim the entry only after slot event m + 1, when the reader is cut off from slot m.

Port 0 first is enough only if port 1's claim is compared with port 0's grant in the same cycle and the table is read and written in one cycle. Without the comparison both ports claim the fragment when their headers complete in the same cycle (fault ``port0-bypass``).

The cases that the same-cycle bypasses cover were found by removing them one at a time. A fault is planted by ``murphi/run.sh --plant NAME``, which checks a copy of the model with one rule changed.

================= ================ ==================================================== ========================================
Fault             Model            Change                                               Caught by, shortest trace
================= ================ ==================================================== ========================================
in-flight-check   message          claim ignores the in-flight bit                      ownership: both ports claim one fragment
reuse-revoke      message          clear does not revoke claims                         data: frame in flight across a flush
                                                                                        marks a flushed fragment complete
reuse-in-flight   message          clear also clears in-flight bits                     ownership: in-flight bit without its
                                                                                        writer after a flush
reader-cut-off    message          reader not stopped at the slot event                 order: reader left in slot n − 1
flush-complete    message          flush leaves complete bits                           data: stale fragment complete after
                                                                                        restart
resume            message          new slot number never taken                          deadlock after the flush
port0-bypass      pipeline         port 1 does not see port 0's grant                   in-flight bit set twice in one cycle
commit-clear      pipeline         commit does not see a clear of the same cycle        data: commit in the flush cycle
flush-claim       pipeline         claim does not see a flush of the same cycle         data: old-timeline frame completes
flush-decision    pipeline         decision in the flush cycle still takes effect       reader starts on a flushed entry
================= ================ ==================================================== ========================================

=============== =========================================== ============ =========
Model           Size                                        States       Result
=============== =========================================== ============ =========
ring_message    4 entries, window 1 to 3, 2 fragments of 2  2,813,185    pass
                words, slots mod 8, 2 ports
ring_pipeline   3 entries, window 1 to 2, 2 fragments of 1  511,857      pass
                word, slots mod 6, 2 ports
=============== =========================================== ============ =========

Model sizes and what they leave out
-----------------------------------

The message model is the smallest ring in which every kind of request can collide. Two ports are needed for duplicates and same-time claims. Two fragments let a claim and a commit meet in one entry, and two words let two frames interleave within one region. With 4 entries and a window of 1 to 3, the window reaches the entry cleared at the last slot event, as 1 to 15 does with 16 entries, so the playing entry, the decided entry, an entry that only accepts and the reused entry are all distinct. Slots are counted mod 8, twice the ring, so a late frame differs from an early one and slot m + 4 maps onto the entry of slot m. A new slot number after a restart can land on any entry.

The pipeline model with 4 entries did not finish in 5 minutes (1.23 million states at the limit and still growing). It runs with 3 entries, a window of 1 to 2, slots mod 6 and one word per fragment. That is the smallest size in which the playing, decided and reused entries differ, which are the entries whose bits the stages of one cycle write. Headers more than one slot beyond the window are merged into one value, because no slot event can bring them into the window before their claim. Its liveness properties are not proved, because proving them runs past the time limit. Progress rests on the in-flight invariant and the slot-event assertion.

Both models hold the ring relative to the current slot, which merges states that differ only by a rotation of the slot numbers. The following are not modelled:

* 16 entries, 8 fragments, 1,920 words and 20,480 slots,
* time, so states that need a frame to span more than a slot are reached too,
* the SRAM controller's write queues, so a write lands in the step that issues it, which is why the commit waits for the last word to be written,
* the drop and zero-slot counters,
* link state and the control entry, which are one nondeterministic condition at the decision,
* the prefetch FIFOs and the TX gate, beyond the words the reader reads,
* out-of-range header fields in the pipeline model, where the header stage drops them,
* frames of the old timeline after the new slot number,
* resets of the sys and rx domains, except that a port going down ends its frame as a frame cut short.

Testbench cases
---------------

Each counterexample is written up as a case in ``tests/cases/ring/``.

================================= ================================ ==========
Case                              Fault                            Level
================================= ================================ ==========
overlapping_duplicate             in-flight-check                  top level
same_cycle_headers                port0-bypass                     unit
commit_at_flush                   commit-clear, reuse-revoke       unit
header_at_flush                   flush-claim                      unit
decision_at_flush                 flush-decision                   unit
restart_with_complete_slots       flush-complete, resume           top level
reader_late                       reader-cut-off                   unit
reuse_while_in_flight             reuse-in-flight, reuse-revoke    unit
================================= ================================ ==========
