Uplink engine
=============

The uplink engine (``uplink_engine``) holds each received slot on chip for one slot and sends it during the next slot as eight IQ frames, four on each Ethernet port, after the tick that opens that slot. Its write side runs on the conv clock and takes the IQ words of the RX chains. Its read side runs on the sys clock and contains the scheduler, the buffer-to-packet crossbar, two framers and the two frame streams that climb to the MACs.

================================= ======================== ========================================
Instance                          Module                   Placement
================================= ======================== ========================================
``buffer``                        ``slot_buffer``          EBR rows 22 (top band) and 46 (slots band)
``scheduler``                     ``uplink_scheduler``     top band
``port[p].framer``                ``uplink_framer``        top band
``port[p].pipe.staged.*[i]``      ``uplink_stream_pipe``   one stage about every 12 rows upwards
``port[p].mac_end``               ``uplink_stream_fifo``   top band, next to MAC p
================================= ======================== ========================================

``slot_buffer`` contains the EBRs, their write logic, the slot-complete crossing and the read mux, and all of its sys outputs are registered, so it can be placed as one block. Simulation needs a model of the ``PDPW16KD`` cell (``PDPW16KD.sv``), which covers the 512 x 36 mode with either output mode and stops on any other setting.

Parameters and ports
--------------------

================== ========== ===================================================================
Parameter          Default    Meaning
================== ========== ===================================================================
``ANTENNAS``       4          4 in variant A, 2 in variant B
``SLOT_CYCLES``    61,440     conv cycles per slot, a multiple of 3,072
``STREAM_STAGES``  4          register stages between each framer and its MAC, each way
================== ========== ===================================================================

========================================= ====== ============= ===================================================
Port                                      Dir    Clock         Meaning
========================================= ====== ============= ===================================================
``iq[32N-1:0]``                           in     conv          IQ word of antenna a in bits 32a+31:32a
``iq_valid[N-1:0]``                       in     conv          one word of antenna a
``iq_first[N-1:0]``                       in     conv          with ``iq_valid``, the first word of a slot
``iq_slot[15N-1:0]``                      in     conv          slot number of antenna a, read with ``iq_first``
``slot_event``                            in     sys           one-cycle pulse, a slot has begun
``slot_event_number[14:0]``               in     sys           absolute slot number of that slot
``slot_event_flags[7:0]``                 in     sys           tick flags 0, 1 and 4
``slot_event_direction[1:0]``             in     sys           direction of that slot, bit 0 uplink
``slot_event_zero_slots[31:0]``           in     sys           tick body counter
``slot_event_default_slots[15:0]``        in     sys           tick body counter
``timeline_valid``                        in     sys           high while the slot timeline runs
``link_up[1:0]``                          in     sys           port p is up
``local_mac[47:0]``, ``server_mac[47:0]`` in     sys           bits 47:40 are the first byte on the wire
``uplink_guard[15:0]``                    in     sys           UPLINK_GUARD register, sys cycles
``frame_drops[31:0]``                     in     sys           tick body counter
``control_drops[15:0]``                   in     sys           tick body counter
``txN_data[7:0]``, ``txN_valid``,         out    sys           frame bytes into MAC N
``txN_last``
``txN_ready``                             in     sys           MAC N takes the byte
``uplink_drops[15:0]``                    out    sys           UPLINK_DROPS
``parity_errors[15:0]``                   out    sys           slot buffer part of PARITY_ERRORS
========================================= ====== ============= ===================================================

Every sys input is registered once on entry. The tx outputs come straight from registers in ``port[p].mac_end``.

Slot buffer
-----------

Every antenna writes a separate group of EBRs in 512 x 36 mode through a separate write port. A stored word is the IQ word in bits 31:0 and ``qru_pkg::byte_parity`` of it in bits 35:32, computed in conv. Sample s of slot m of antenna a is written at address (m mod 2) x S + s of that antenna's group, where S = ``SLOT_CYCLES``/(4 x ``ANTENNAS``). Address bits 8:0 select the word in a bank and the bits above select the bank, so bank b of antenna a is EBR a x B + b, with B banks per antenna. The word, its address and its valid flag pass the antenna's banks one per conv cycle, through a register beside each bank, so that only these 46 bits run from one bank to the next and no write net runs the length of an EBR row. Bank b of an antenna takes its word b + 1 cycles after the port. Each group of four stages of a write port also takes its reset from the group before it, so the conv reset is released along the banks ahead of the first word, and the reset clears the group's words and addresses with its valid flags (Clocks and resets, Uplink reset copies). A slot's end is delayed by B + 1 cycles, so that it is reported only after the last bank has its word.

============================== ============ ============ =============== ===============
Quantity                       A            B            A, 3,072 cycles B, 3,072 cycles
============================== ============ ============ =============== ===============
samples per antenna per slot S 3,840        7,680        192             384
words per antenna (2 S)        7,680        15,360       384             768
banks per antenna B            15           30           1               2
EBRs                           60           60           4               4
half 1 starts at               bank 7, 256  bank 15, 0   bank 0, 192     bank 0, 384
samples per fragment (F/N)     480          960          24              48
============================== ============ ============ =============== ===============

Because 20,480 is even, m mod 2 alternates across the slot number wrap.

An antenna starts a slot on a word with ``iq_first`` and writes up to S words. Words before the first ``iq_first`` after reset, and words after the S-th, are not written. A slot ends for an antenna when its S-th word is written, or when the first word of its next slot arrives, which ends a short slot. The unwritten tail of a short slot keeps the words of slot m − 2 and is sent as it is.

A slot is complete when every antenna has ended it. The antenna ends are taken one at a time, and an end for a different slot than the ones already recorded discards the record, so a slot that one antenna never ended is never reported. The completion, with the slot number, crosses to sys through a ``handshake_sync``. A completion that is still waiting for the handshake is replaced by a newer one. The RX chains emit S words in every slot, zeros for a masked antenna or a slot without uplink, so slots are reported complete whatever their direction. The scheduler decides whether a slot is sent.

Crossbar
--------

Both streams read the buffer through the one read port of each EBR. Stream 0 issues its reads only in even sys cycles and stream 1 only in odd ones, counted from the end of sys reset, so the two never meet on a port. A stream needs one word per 4 cycles at line rate and is offered one slot every 2 cycles. The banks are ``PDPW16KD`` cells instantiated with their output register (``REGMODE`` OUTREG), because synthesis does not infer it and without it the clock-to-output time of 4.3 ns leaves too little of the 6 ns target period.

The first half of the antennas has its banks in EBR row 22 and the others in row 46, and each row has a read chain of its own. The banks of a row form groups of 4 in bank order, G groups per row (8 in both variants, 1 at 3,072 cycles), and a read passes the groups of a row one per sys cycle. Every bank reads the address as the request passes. A select register beside each bank, decoded from the request, is registered again beside the bank's output register, and gates that bank's word, so an unselected bank adds zero. A group therefore ORs the gated words of its 4 banks into the 36-bit chain word from the group before it, in one register stage with two levels of logic. Only the request (valid, antenna, bank within the antenna, 9 address bits), the chain word and the group's reset copy run between neighbouring groups.

The request enters through two lead registers in the top band. The first lead register feeds the first group of row 46 and the second feeds the first group of row 22, so row 22 starts one cycle later. The last chain word of row 46 is registered again in the top band, where it arrives together with the last chain word of row 22. The two words are ORed into one register and the parity is checked in the next cycle. Every signal between the rows thus leaves a register and enters one without logic. The read latency is G + 7 cycles, 15 at full size and 8 at 3,072 cycles.

========= ==================================================================================
Cycle     Read pipeline
========= ==================================================================================
0         framer drives the request (antenna, address) from a register
1         first lead register: bank number, address, valid
2         second lead register, request register of group 0 of row 46
3         request register of group 0 of row 22
r + k     request register of group k of its row (r = 2 in row 46, 3 in row 22)
r + k + 1 group k's banks latch the address, their select registers follow the request
r + k + 2 block output registers, and the select registers again beside them
r + k + 3 chain register of group k, its selected bank's word ORed into the word of group k − 1
G + 5     last chain word of row 46 registered in the top band
G + 6     last words of both rows ORed into one register
G + 7     byte parity checked, word and error flag registered and returned to the stream
========= ==================================================================================

The words are gated in the fabric rather than by clearing each bank's output register with ``RST``. nextpnr 0.11.1 splits the one ``RST`` pin of a ``PDPW16KD`` between the two halves of the block and times one half against the write clock, and no description at hand says that the reset of the upper half acts on the read clock.

A word whose parity does not match counts once in ``parity_errors`` and is sent unchanged. Each framer keeps the words in an 8-entry FIFO and issues a read only while its FIFO and the reads in flight hold fewer than 8 words. A word taken from the FIFO frees its place for a read one cycle later, because the read requests leave at the first group of each row and the words come back from the last one, and the two sides of the framer are placed far apart. The round trip from a request to the freed place is then about 20 cycles (the read latency, the FIFO write, its head register, the delayed release and up to one cycle for the stream's turn), well inside the 32 cycles that 8 words last at line rate, so the FIFO never runs dry inside a frame. Word w of the slot is antenna w mod N, sample w div N, so a framer reads the antennas in turn and steps the address after the last antenna.

Schedule
--------

At the slot event of slot n+1 the scheduler queues the tick of slot n+1 on every port that is up and takes on slot n if its direction, recorded at slot event n, includes uplink. The fragments of slot n start at the later of two events: slot n complete, and the tick of slot n+1 queued on every port that is up at the slot event (its last byte has left the framer). Fragment k, of F = ``SLOT_CYCLES``/32 words, leaves on port k mod 2, so port 0 sends fragments 0, 2, 4 and 6 and port 1 sends 1, 3, 5 and 7, each in that order. A port takes a new frame only at a frame boundary, and a pending tick always goes before a fragment.

================================= ================================== ================
Item on the wire                  Derivation                         Byte times
================================= ================================== ================
tick                              8 + 60 + 4 + 12                    84
uplink IQ frame                   8 + 14 + 16 + 7,680 + 4 + 12       7,734
one port, one slot                84 + 4 x 7,734                     31,020
================================= ================================== ================

The MAC adds the preamble and SFD (8), the FCS (4) and the gap (12), so a tick is 60 bytes into the MAC and an IQ frame 7,710. At one byte per 8 ns a port is busy for 248.16 us of each 500 us slot, 49.6% of its line rate. The framers run at line rate with no pause inside a frame, so these figures hold whenever the MAC takes bytes at line rate.

The first byte of the tick is presented to an idle MAC 28 + ``STREAM_STAGES`` sys cycles after the ``slot_event`` pulse (32 cycles at the default). The time goes to the input registers, 11 cycles of division into SFN and slot, the start command, 8 cycles to form the header checksum, the framer's two output registers, the stream stages and the MAC-end FIFO. A tick waits longer only if the port is still sending an uplink frame at the slot event. With UPLINK_GUARD at or above the minimum below, every frame of slot n−1 has left the framer before slot event n+1, so the bound holds in every slot.

A port that was down at the slot event gets no tick in that slot, and it sends no fragment in that slot even if it comes up, so no uplink frame ever precedes its tick on a port.

Guard
-----

Slot n+2 writes into the half that holds slot n. Its first word arrives no earlier than the conv boundary of slot n+2, because the receive delay and the chain latency are not negative. The scheduler takes the expected start of slot n+2 as the time of slot event n+1 plus ``SLOT_CYCLES`` x 3,125/3,072 sys cycles (62,500 at full size) and starts a fragment of slot n in sys cycle t only if

    t − t(slot_event n+1) ≤ 62,500 − UPLINK_GUARD

with both times taken at the ``slot_event`` input. A fragment that is not started by then is dropped and counted.

The guard must cover the time from a fragment's start to its last buffer read, plus the error in the expected start:

======================================================== ==============
Term                                                     Sys cycles
======================================================== ==============
start command and checksum                               9
7,710 bytes at line rate                                 7,710
MAC preamble and the gap behind the previous frame       24
stream stages and FIFO (4 stages)                        about 15
slot event behind its conv boundary                      about 10
conv and sys clocks at ±100 ppm, one slot                7
minimum guard                                            about 7,780
======================================================== ==============

The reset value 8,000 (64 us) leaves about 220 cycles. The rule is conservative because slot n+2 overwrites fragment k only k x F/N samples into the slot. The testbench measures at most 7,758 cycles from a fragment's start to its last byte at full size. At ``SLOT_CYCLES`` = 3,072 the register default is 400 cycles and the minimum is about 500 (462 measured plus the same error terms). The testbenches never start a fragment that late unless a case sets the guard itself.

Frames
------

The byte formats are those of the Interface chapter. Both kinds carry ``server_mac`` as destination, ``local_mac`` as source, EtherType 0xAEFE, version 0x01, reserved byte 0 and the header checksum over the eight header words.

========================= ================================= ===============================
Field                     Uplink IQ                         Tick
========================= ================================= ===============================
type                      0x0001                            0x0004
flags                     0                                 from the slot event, see below
SFN and slot              slot n, the slot of the samples   slot n+1, the slot that began
fragment index and count  k and 8                           0 and 1
payload length            4 x ``SLOT_CYCLES``/32            30
body                      words kF to kF + F − 1, LSB first  the tick body
========================= ================================= ===============================

The sequence number is kept per port from 0 after sys reset and steps by one for every frame sent on that port, tick or IQ. Tick flag bits 0, 1 and 4 are copied from ``slot_event_flags``, bits 2 and 3 are ``link_up`` at the slot event, bit 5 is the power flag and bits 6 and 7 are zero. The tick body holds the four received powers (Interface chapter, Received power) and then ``slot_event_zero_slots``, ``frame_drops``, ``control_drops``, ``uplink_drops`` and ``slot_event_default_slots``. They are taken in the cycle of the ``slot_event`` pulse, except ``uplink_drops``, which is taken one cycle later. A framer copies every field at the start of its frame, so a frame never mixes two slots' values.

Streams to the MACs
-------------------

Each framer sends one byte per cycle into ``STREAM_STAGES`` registers that carry data, last and valid to a FIFO next to its MAC. Nothing travels back through these registers but a credit pulse, one per byte that the MAC takes, through the same number of stages. A framer starts with as many credits as the FIFO has entries and sends a byte only while it holds a credit, so the FIFO never overflows and the stages need no back-pressure.

A credit spent in cycle 0 is usable again in cycle 2 x ``STREAM_STAGES`` + 6. The loop runs through the framer's two output registers, the stages, the FIFO write, its head register, the MAC's take, the credit register, the stages back and the credit counter. While the MAC takes a byte every cycle the FIFO holds the credits less that loop, and it must never run dry inside a frame. The FIFO therefore has 2^ceil(log2(2 x ``STREAM_STAGES`` + 12)) entries, 32 from 3 to 10 stages, which leaves at least 18 bytes at 4 stages. The framer pauses inside a frame only for lack of credit, so the MAC is offered a byte in every cycle from the first byte to ``txN_last``, as its transmit contract requires.

Drops and counters
------------------

================================================================= =====================================
Event                                                             Effect
================================================================= =====================================
fragment not started by the guard (slot late, never complete,     dropped, +1 UPLINK_DROPS
or its port busy)
fragment whose port is down at its turn, or was down at the       dropped, +1 UPLINK_DROPS
slot event
fragment left over when the next slot event arrives               dropped, +1 UPLINK_DROPS
slot whose direction has no uplink                                not sent, not counted
slot before the first slot event of a timeline                    not sent, not counted
schedule pending when ``timeline_valid`` falls                    discarded, not counted
word read with a parity error                                     sent as read, +1 ``parity_errors``
================================================================= =====================================

Both counters are 16 bits, wrap and are cleared only by sys reset. Every fragment of a slot that was taken on is either sent or counted once. A fragment dropped at the guard or for a down port is counted before the next slot event and appears in that event's tick. A fragment left over at a slot event is counted at that event and appears in the following tick.

Resets and the timeline
-----------------------

Each side has its own reset, asserted asynchronously and released synchronously, and no port of the engine accepts a transfer while the logic behind it is in reset.

=========================== ===============================================================================
Event                       Behaviour
=========================== ===============================================================================
conv reset                  The IQ inputs are ignored and no EBR is written. The slot tracking and the
                            completion record are cleared, so a partial slot is never reported. The buffer
                            keeps its contents, and sys can finish a frame it has started. The completion
                            handshake is cleared on both sides. After release an antenna writes from its next
                            ``iq_first``, which may come in the first cycle.
sys reset                   The scheduler, framers, stream stages and MAC-end FIFOs are cleared, and
                            ``txN_valid`` is low from the first cycle of reset, so a frame in progress is cut
                            (the MAC shares the reset). Sequence numbers and both counters restart at 0. A
                            completion arriving during reset is lost. A slot event in the first cycle after
                            release is taken, its tick is sent and the slot before it is not.
``timeline_valid`` low      No frame starts. Pending ticks, the slot taken on and the completion record are
                            discarded without counting. A frame already started is finished from the buffer.
                            A slot event is taken only if ``timeline_valid`` is high in the cycle after its
                            pulse, so a ``timeline_valid`` that rises with the first slot event or one cycle
                            later is seen.
=========================== ===============================================================================

Verification
------------

``tb/unit/uplink/run.sh`` builds the Verilator testbench ``tb_uplink`` in four configurations and runs an Icarus four-state smoke test for both variants. It ends with ``N passed, N failed``. The testbench models the slot timer, the RX chains with per-antenna receive delays and two MACs that take a frame at line rate after an 8-cycle preamble and hold 16 cycles after its last byte. It parses every frame and checks the Ethernet and engine headers, the checksum, the sequence numbers, the tick fields, and every payload word against the value written for that slot, antenna and sample. It also checks that a fragment follows the tick of the next slot on its port and starts after that tick was queued on both ports and within the guard. It checks that the two streams never read in one cycle, that every fragment of a slot taken on is either sent or counted (in UPLINK_DROPS and in the ticks), and that the tick leaves exactly 28 + ``STREAM_STAGES`` cycles after its slot event whenever the MAC is idle.

============== ===================================================================================
Case           Stimulus
============== ===================================================================================
basic          all slots uplink, receive delays 6, 200, 32 and 1,022 conv cycles
directions     direction cycling through none, uplink, downlink and both
stall          MACs hold off up to 40 extra cycles between frames
stall1         MAC 1 holds off for 400 cycles across a slot boundary
link           port 1 down across two slot events
guard          guard longer than a slot for two slots
late           guard passing in the middle of a slot's schedule
parity         one data bit flipped in the buffer after it was written
short          one antenna ends a slot at half length
incomplete     one antenna sends nothing in a slot, guard 0, so its fragments are left over
wrap           slots 20,476 to 3, across the slot number wrap
timeline       timer stopped for three slots, restarted at another slot number
conv_reset     conv reset in mid-traffic, first word in the first cycle after release
sys_reset      sys reset in mid-frame, slot event in the first cycle after release
long, basic    full-size slots for both variants
four_state     Icarus, no unknown output after reset, 32 frames
============== ===================================================================================

The short cases run at ``SLOT_CYCLES`` = 3,072 for both variants with 4 stream stages. Stage counts 0 and 8 were simulated by hand (the 14 short variant A cases, the full-size basic case of variant A and the sys reset case of variant B) and are not part of the script.
