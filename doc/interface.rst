Interface
=========

The engine talks to the baseband server over two gigabit Ethernet ports and to the board controller over SPI. Every frame on the fronthaul uses EtherType 0xAEFE and carries one engine header after the Ethernet header. The frame types follow the slot scheme of *RadioStream: A Radio-Centric, Slot-Synchronous SDR Architecture* (section 3.2 for the three packet kinds, section 3.7 for the type codes 0x0001 and 0x0004).

Slot numbering
--------------

An absolute slot number m runs from 0 to 20,479 and equals SFN × 20 + slot. Slot arithmetic is modulo 20,480. The downlink ring index of slot m is m mod 16, which stays continuous across the SFN wrap because 20,480 is a multiple of 16.

The sizes below are those of the 0.5 ms slot. A build with a shorter slot (the ``SLOT_CYCLES`` parameter, used by testbenches) scales the fragment to ``SLOT_CYCLES``/32 words, the payload length to four times that, and the DECISION_LEAD and UPLINK_GUARD reset values to ``SLOT_CYCLES`` x 3,125/3,072 x 16/125 sys cycles (400 at 3,072).

Frame types
-----------

=========== ======== ========== ================ ===============
Type        Code     Direction  Engine payload   Frame incl. FCS
=========== ======== ========== ================ ===============
Uplink IQ   0x0001   to server  7,680 bytes      7,714 bytes
Downlink IQ 0x0002   to engine  7,680 bytes      7,714 bytes
Control     0x0003   to engine  30 bytes         64 bytes
Tick        0x0004   to server  30 bytes         64 bytes
=========== ======== ========== ================ ===============

A frame on the wire is preamble and SFD, the 14-byte Ethernet header, the 16-byte engine header, the body and the 4-byte FCS. With the 12-byte minimum gap an IQ frame takes 7,734 byte times.

Ethernet header
---------------

====== ====== ===========================================================
Offset Bytes  Field
====== ====== ===========================================================
0      6      destination, the server address register on transmit
6      6      source, the local address register on transmit
12     2      EtherType 0xAEFE
====== ====== ===========================================================

A received frame whose destination is neither the local address nor broadcast, or whose EtherType is not 0xAEFE, is discarded and counted as foreign. It is not a drop.

Engine header
-------------

Multi-byte header and body fields are big-endian. Offsets count from the first byte of the engine header.

====== ===== ====================== ===========================================
Offset Bytes Field                  Value
====== ===== ====================== ===========================================
0      2     type                   frame type code
2      1     version                0x01
3      1     flags                  per type, below
4      2     SFN                    0 to 1023
6      1     slot                   0 to 19
7      1     fragment index         0 to 7 for IQ, 0 otherwise
8      1     fragment count         8 for IQ, 1 otherwise
9      1     reserved               sent as 0, ignored
10     2     payload length         bytes after the engine header, FCS excluded
12     2     sequence number        per port, incremented for every frame sent
14     2     header checksum        see below
====== ===== ====================== ===========================================

The header checksum is the ones' complement of the ones' complement sum of the eight 16-bit header words, taken with the checksum field at zero (the IPv4 header rule). A receiver sums all eight words including the checksum and accepts the header only if the sum is 0xFFFF. The engine checks it before any payload reaches the SRAM, because the FCS is only known at the end of the frame.

The sequence number is ignored on receipt.

IQ payload
----------

An IQ word is 32 bits with I in bits 15:0 and Q in bits 31:16, both two's complement, and is sent least significant byte first (I low byte, I high byte, Q low byte, Q high byte). A slot holds 15,360 words. Word w belongs to antenna w mod N and is that antenna's sample w div N, where N is 4 in variant A and 2 in variant B. Fragment k carries words 1,920 k to 1,920 k + 1,919, so its payload is 7,680 bytes.

Uplink fragment k of a slot leaves on port k mod 2. Downlink fragments are accepted on either port.

An uplink IQ frame names the slot in which its samples were received. A downlink IQ frame names the slot in which its samples are to be transmitted.

Tick body
---------

A tick is sent on both ports at every slot boundary and names the slot that has just begun.

====== ===== ==================================================================
Offset Bytes Field
====== ===== ==================================================================
0      16    received power of antennas 0 to 3 in slot n − 2, 32 bits each, antenna 0 first (Received power)
16     4     downlink slots transmitted as zeros
20     4     downlink frames dropped
24     2     control packets dropped
26     2     uplink fragments dropped
28     2     slots run on the default configuration
====== ===== ==================================================================

The counters wrap and are cleared only by a sys reset, not by a lost converter clock. The same values are readable as registers. A downlink slot sent as zeros is counted 16 conv cycles after its boundary, so it appears in the tick of the following slot. A slot run on the default configuration, the first slot of a timeline included, is counted at its boundary and appears in the tick of the following slot. A dropped downlink frame is counted three or four sys cycles after the check that drops it, and appears in the first tick whose counters are sampled after that.

===== ================================================================
Flag  Meaning
===== ================================================================
0     first tick after a restart that followed a lost converter clock
1     the timer is aligned to 1PPS
2     port 0 is up
3     port 1 is up
4     the timeline was started free-running, without 1PPS (set in every tick of it)
5     the received powers are whole records of slot n − 2 on every fitted antenna
===== ================================================================

Flags 6 and 7 are sent as 0. A tick names slot n in its engine header.

IQ and control flags
--------------------

Uplink IQ frames send their flags as 0. A byte parity error found in the slot buffer while a fragment is read cannot be flagged in its header, which has already left, so it is counted in PARITY_ERRORS and the words are sent as read. Downlink and control flags are ignored on receipt.

Control body
------------

A control packet names the target SFN and slot in its engine header.

====== ===== ===================================================================
Offset Bytes Field
====== ===== ===================================================================
0      1     direction: bit 0 uplink, bit 1 downlink, both or neither
1      1     antenna mask, bit a for antenna a (bits 2 and 3 ignored in variant B)
2      4     NCO frequency word, f = word × 61.44 MHz / 2^32 (two's complement)
6      2     NCO phase, φ = phase × 2π / 65,536
8      8     transmit gain of antennas 0 to 3, 16 bits each, antenna 0 first (ignored for antennas 2 and 3 in variant B)
16     14    reserved, sent as 0 and ignored
====== ===== ===================================================================

A gain word g is two's complement and scales the antenna's transmitted IQ samples by 1 + g/32,768. A gain of 0 is exactly unity, −32,768 is exactly zero and 32,767 is the largest boost, 6.02 dB. Each sample x, I and Q separately, becomes

    y = sat16(x + ((x × g + 2^14) >>> 15))

where >>> is an arithmetic shift, so the product is rounded half up, and sat16 limits the result to −32,768 and 32,767. A result that had to be limited on I or Q counts one saturation of the sample in TX_SATURATIONS. A host that sends the gains as zero gets the output of release 1.0, bit for bit and cycle for cycle. The gains of a slot take effect in each TX chain at the first sample of the slot, so they follow the antenna's transmit advance. A slot without a valid control entry uses the DEFAULT_GAIN registers.

Received power
--------------

Each RX chain measures the power of its decimated 16-bit output over a window of exactly S samples (3,840 in A and 7,680 in B, ``SLOT_CYCLES``/(4 x ``ANTENNAS``) in a shortened build). The window of slot m starts at the first sample of slot m, which follows the antenna's receive delay, and is measured whatever the slot's direction and antenna mask. The chain sums I² + Q² over the window and reports

    P = floor(Σ (I² + Q²) / S)

as an unsigned 32-bit mean power per sample in LSB². A full-scale sample gives at most 2^31, so P never overflows. A complex tone of amplitude 32,768 reads 2^30, which is 0 dBFS, and a reading converts as 10 log10(P / 2^30) dBFS. The sum stops after S samples. If the next slot's first sample comes late, the samples in between are not counted.

A window is closed by the first sample of the next slot, and its record holds P, the absolute slot number m and a whole bit. The record is whole only when exactly S samples came between the two flagged samples, both the chain boundary that opened the window and the one that closed it are steady, and no conv reset came in between. A boundary is steady as defined in the Slot timer section of the Specification chapter. The first window of a timeline is therefore never whole, nor are the windows on either side of a change of receive delay, nor the window in which the timer stopped. A record reaches sys at most 200 conv cycles after the first sample of the next slot leaves the last decimator, which at the largest receive delay is about 1,400 conv cycles after the nominal boundary of slot m + 1. A record latched while sys is in reset is lost and is not sent again.

The sys domain keeps each antenna's latest record. The records are emptied by a sys reset and while the timer is not running as sys sees it, which covers a timer stop, a conv reset and a lost converter clock. At every slot event sys takes the tick's powers and flag 5, whether a port sends the tick or not. The tick of slot n carries the power of each antenna's latest record if that record is tagged n − 2, and zero otherwise. Slot n − 1 cannot be sent, because its window closes at least 144 conv cycles (A) or 83 (B) after boundary n. Flag 5 is set only when every fitted antenna's record is tagged n − 2 and whole, so a value from before a restart, a timer stop, a conv reset or a sys reset is never flagged. Variant B sends zero for antennas 2 and 3, and they do not take part in flag 5. The power of a record that is not whole is sent but not specified, because the samples around a moved boundary are not specified (DSP chains chapter). The testbenches compare it only for whole records.

Frame acceptance
----------------

Let n be the current slot as the sys domain sees it. A frame of a known type is checked in this order and the first failing check drops it.

====== ===================================================== ==========================
Order  Check                                                 Counter on failure
====== ===================================================== ==========================
1      header checksum good                                  frames dropped
2      type 0x0002 or 0x0003, version 0x01                   frames dropped
3      SFN at most 1023, slot at most 19                     frames dropped
4      control: index 0, count 1, length 30                  control packets dropped
5      control: m − n is 2 to 15                             control packets dropped
6      IQ: index at most 7, count 8, length 7,680            frames dropped
7      IQ: m − n is 1 to 15 and slot m is not yet decided    frames dropped
8      IQ: fragment neither complete nor in flight           frames dropped
9      received length equals the payload length             frames dropped
10     FCS good                                              frames dropped
====== ===================================================== ==========================

Checks 1 to 8 are made when the header has arrived, before any payload is written. An accepted IQ header sets the fragment's in-flight bit. The payload is written to the ring as it arrives. At the end of the frame the in-flight bit is cleared, and the fragment's complete bit is set only if all 1,920 words were written and checks 9 and 10 pass. Otherwise the frame is counted as dropped. A control packet is written into the look-ahead table only after its FCS is good.

Outcomes where requests meet
----------------------------

============================================== ===============================================================
Requests                                       Outcome
============================================== ===============================================================
the same fragment arrives on both ports        the first header accepted claims the fragment; the other copy
                                               is dropped and counted. Headers completing in the same sys
                                               cycle are taken port 0 first. Headers whose last bytes reach
                                               the two ports less than 4 byte times (32 ns) apart may be
                                               taken in either order
a fragment arrives while its slot is decided   dropped and counted, before any write
two control packets for one slot               the later accepted one is kept; in the same sys cycle port 0 is
                                               written first, so port 1's entry is kept
a control packet for the slot being read       accepted only while m − n is 2 to 15, so the timer never reads
                                               an entry that is being written
a header in the cycle of a slot event          judged against the new current slot
a frame in flight when its entry is reused or  never marked complete and counted as dropped; its fragment
the ring is flushed by a restart               stays blocked until that frame ends
a header in the cycle of a restart flush       refused
a decision in the cycle of a restart flush     has no effect
a register write racing a hardware update      configuration registers are written only by SPI; counters and
                                               status are written only by hardware and ignore SPI writes
a configuration write while a slot runs        the timer takes delays, advances, the default slot and the
                                               default gains together from one snapshot, for the slot
                                               given in the Specification chapter (Slot timer,
                                               Configuration). Clearing the timer enable stops the
                                               timeline at once. The addresses and UPLINK_GUARD apply in sys
                                               as soon as their copy arrives, DECISION_LEAD from the next
                                               slot event
an SPI read of a domain in reset or stopped    answered from the ctl-domain snapshot with the stale bit set in
                                               STATUS; nothing is queued for the stopped domain
============================================== ===============================================================

A header reaches the claim step a fixed number of receive and sys cycles after its last byte, plus up to two sys cycles in its receive FIFO's write pointer synchronizer, and a claim step that finds both ports decides port 0 first. The order at the pins therefore decides only between headers 4 byte times or more apart.

Register map
------------

Registers are 32 bits at byte addresses. Both variants have the same map. Per-antenna registers of antennas 2 and 3 read as zero and ignore writes in variant B. Configuration registers are held in the ctl domain, which a lost converter clock does not reset. They are copied to the other domains continuously, one handshake at a time, so a domain holds them again within about 0.1 us after its reset ends. Status and counters are snapshots copied into the ctl domain in the same way, about every 0.1 us.

======= ==================== ====== ========== ================================================================
Address Name                 Access Reset      Contents
======= ==================== ====== ========== ================================================================
0x0000  ID                   RO     0x51520001  engine identifier
0x0004  VARIANT              RO     4 or 2     number of antennas
0x0008  CONTROL              RW     0          bit 0 timer enable, bit 1 free-running start, bit 2 PHY reset
0x000C  START_SFN            RW     0          SFN [9:0] and slot [20:16] of the first slot at start
0x0010  STATUS               RO     —          bit 0 conv clock present, bit 1 lanes trained, bit 2 timer running,
                                               bit 3 PPS aligned, bit 4 port 0 up, bit 5 port 1 up,
                                               bit 6 DAC crossing started, bit 7 snapshot stale
0x0014  CURRENT_SLOT         RO     —          absolute slot number [14:0]
0x0018  BUILD_ID             RO     per image  image identifier, also the bitstream's USERCODE
0x001C  RELEASE              RO     per image  release number, major [15:8], minor [7:0]
0x0020  LOCAL_MAC_HIGH       RW     0x0200     local address bytes 0 and 1
0x0024  LOCAL_MAC_LOW        RW     0x00000001  local address bytes 2 to 5
0x0028  SERVER_MAC_HIGH      RW     0xFFFF     server address bytes 0 and 1
0x002C  SERVER_MAC_LOW       RW     0xFFFFFFFF  server address bytes 2 to 5
0x0030  DECISION_LEAD        RW     8000       downlink decision lead in sys cycles [15:0]
0x0034  UPLINK_GUARD         RW     8000       latest fragment start before the overwrite, in sys cycles [15:0]
0x0040  DEFAULT_SLOT         RW     0x00F3     direction [1:0], antenna mask [7:4]
0x0044  DEFAULT_FREQUENCY    RW     0          NCO frequency word
0x0048  DEFAULT_PHASE        RW     0          NCO phase [15:0]
0x004C  LOOPBACK             RW     0          loop bit of antenna a in bit a [3:0]
0x0080  RX_DELAY a           RW     0          receive delay of antenna a in converter samples [8:0], at 0x80 + 4a
0x0090  TX_ADVANCE a         RW     0          transmit advance of antenna a in converter samples [8:0], at 0x90 + 4a
0x00A0  DEFAULT_GAIN a       RW     0          transmit gain of antenna a [15:0] for slots on the default configuration,
                                               at 0xA0 + 4a
0x00C0  LANE_STATUS c        RO     —          converter c: bit 0 trained, bit 1 drift alarm, bit 2 search
                                               time-out, [14:8] input delay, [18:16] bit slip, at 0xC0 + 4c
0x0100  ZERO_SLOTS           RO     0          downlink slots transmitted as zeros
0x0104  FRAME_DROPS          RO     0          downlink frames dropped
0x0108  CONTROL_DROPS        RO     0          control packets dropped
0x010C  UPLINK_DROPS         RO     0          uplink fragments dropped
0x0110  DEFAULT_SLOTS        RO     0          slots run on the default configuration
0x0114  PARITY_ERRORS        RO     0          SRAM and slot buffer parity errors
0x0118  FCS_ERRORS p         RO     0          frames with a bad FCS on port p, at 0x118 + 4p
0x0120  FOREIGN_FRAMES       RO     0          frames discarded as foreign
0x0124  PPS_COUNT            RO     0          1PPS edges seen in the ctl domain
0x0128  INCOMPLETE_SLOTS     RO     0          downlink slots given a silent marker, and slots begun undecided
0x0140  RX_POWER a           RO     0          received power of antenna a sent in the latest tick, at 0x140 + 4a
0x0150  RX_POWER_SLOT        RO     0          [14:0] slot whose powers the latest tick sent (n − 2), bit 16 its flag 5
0x0160  TX_SATURATIONS a     RO     0          gained samples of antenna a limited on I or Q [15:0], at 0x160 + 4a
0x0200  MDIO_COMMAND         RW     0          write starts a clause 22 cycle: [27:26] op, [25:21] PHY,
                                               [20:16] register, [15:0] data
0x0204  MDIO_STATUS          RO     0          bit 31 busy, [15:0] read data
======= ==================== ====== ========== ================================================================

Unlisted addresses read as zero and ignore writes. LOOPBACK bits 3:2 read as zero and ignore writes in variant B. In variant B, DEFAULT_SLOT bits 7:6 are kept as written and have no effect. LANE_STATUS bits 1 and 2 are held until conv reset, bits 7:3 and 15 read as zero, and an unfitted converter reads as zero. Bit 2 is set when a converter has not been made valid within 1 ms of conv time after the conv reset or after a hand-back, where time in which it is valid after a drift alarm does not count (Clocks and resets, Search time-out). The converter is then not valid and training retries it, and if it is made valid later it keeps the flag. Bit 2 is never set for a converter that trains and tracks at up to the tolerated drift rate. RX_POWER and RX_POWER_SLOT take the tick's powers, slot n − 2 and flag 5 at every slot event, whether a port sends the tick or not, and read zero after a sys reset until the next slot event. TX_SATURATIONS is a 16-bit count in conv, which wraps and is cleared by a conv reset, unlike the tick counters.

SPI
---

The engine is an SPI mode 0 target, most significant bit first, with SCK at most 5 MHz, because SCK is oversampled by the 50 MHz control clock. A frame starts with chip select falling and ends with it rising.

========== ==================================================================
Byte       Write frame / read frame
========== ==================================================================
0          command, 0x01 write or 0x02 read
1, 2       byte address, big-endian
3 to 6     write: data, big-endian
3          read: dummy, MISO low
4 to 7     read: data, big-endian
========== ==================================================================

A write takes effect when the last data bit is received. A frame cut short does nothing. A read takes the register value during the dummy byte, about when its fifth bit arrives. The address decode and the read multiplexer take two ctl cycles, which the five SCK periods after the address leave at any SCK up to 5 MHz.

MISO is high impedance while chip select is high, so the engine can share the MISO line with other targets. Chip select drives the tristate control of the ``spi_miso`` pad directly, without passing the synchronizer, so MISO is released and driven again within the pad and routing delays of the chip select edges. These delays are not timed by the flow. While chip select is low, MISO is low outside the data bytes of a read. A pull resistor on the board is needed only if the controller must see a defined level between frames.

SCK, chip select and MOSI each pass a two-flop synchronizer on the ctl clock (20 ns). MOSI is taken at the first ctl edge that sees SCK high, and MISO changes from a register two ctl cycles after the first ctl edge that sees SCK low. The controller must therefore keep MOSI valid for at least 40 ns after each rising SCK edge, drop chip select at least 40 ns before the first rising edge, raise it at least 40 ns after the last one, and hold it high for at least 40 ns between frames. The MISO budget at 5 MHz with a 50% duty cycle is the following. Figures marked assumed are not set by the design and must be checked against the board and the board controller.

=============================================================== ========== =========================================
Item                                                            Value      Source
=============================================================== ========== =========================================
SCK low time                                                    100 ns     5 MHz, 50% duty cycle
MISO change after the falling SCK edge at the FPGA pin, latest  60 ns      synchronizer, edge detect, register
``spi_miso`` clock to output and LVCMOS33 driver                5 ns       assumed
board flight time of SCK and of MISO                            1 ns each  assumed
setup time of the controller on MISO                            10 ns      assumed
margin                                                          23 ns      100 − 60 − 5 − 2 − 10
=============================================================== ========== =========================================

1PPS and reset
--------------

``pps`` is used at its rising edge only. It passes a two-flop synchronizer in conv and another in ctl, so it must stay high and low for at least 40 ns each. The start of a timeline and the alignment window that follow from the edge are given in the Specification chapter (Slot timer). ``reset_n`` is asynchronous and low active. It resets sys and ctl, through them every other domain, and holds ``phy_reset_n`` low.

MDIO
----

The engine is the MDIO master for both PHYs at MDC = 2.5 MHz. A write to MDIO_COMMAND while MDIO_STATUS shows busy is ignored.

Region link
-----------

A region link (``region_link``) joins a valid/ready port to a unit that sits too far away for its handshake to close in one cycle. The downlink engine has three, all inside the bottom band: the write ports of the two frame receivers (50 bits) and the read port of the TX reader (18 bits) reach the SRAM controller through links of three stages, and the read data comes back to the reader through two more register stages after the controller's own output register. A link carries words from a source to a destination through ``STAGES`` register stages and returns a credit for every word the destination takes through as many stages. Each stage is a plain flip-flop, so no logic lies between the two ends and no handshake closes across the link in one cycle. The source starts with one credit per entry of the receive FIFO at the destination and offers nothing while it has none.

============== =============== ==================================================================
Parameter      Default         Meaning
============== =============== ==================================================================
``WIDTH``      1               bits per word
``STAGES``     1               register stages each way, at least 1
``DEPTH``      2 x STAGES + 4  receive FIFO entries and credits, one word a cycle from 2 x STAGES + 2
============== =============== ==================================================================

====================== ==== ==================================================================
Port                   Dir  Meaning
====================== ==== ==================================================================
``clock``              in   one clock for both ends
``reset``              in   asserted asynchronously, released synchronously by the caller
``source_valid``       in   the source offers ``source_data``
``source_ready``       out  a credit is left. A register, low while ``reset`` is asserted
``source_data``        in   the word offered
``destination_valid``  out  the FIFO holds a word. A register
``destination_ready``  in   the destination takes the word when both are high
``destination_data``   out  the word on offer, from the output register; it keeps the last word while ``destination_valid`` is low
====================== ==== ==================================================================

A word is taken in a cycle in which ``source_valid`` and ``source_ready`` are both high. Words leave the destination in the order they were taken, and none is lost, duplicated or changed. The destination handshake is an ordinary valid/ready handshake, so ``destination_valid`` stays high and ``destination_data`` unchanged until the word is taken. A word taken in cycle t raises ``destination_valid`` in cycle t + STAGES + 2 at the earliest, from an output register, so the logic behind the link starts from a flip-flop. No input reaches ``source_ready`` or ``destination_valid`` without a register, and no path runs from the source ports to the destination ports or back.

A credit spent in cycle t is back in cycle t + 2 x STAGES + 2 when the destination takes the word at once, so a link of at least that ``DEPTH`` sustains one word per cycle with ``destination_ready`` held high. The default leaves two entries of slack. ``source_ready`` rises in the second cycle after ``reset`` ends, counted as the SRAM controller chapter counts, so a source that holds ``source_valid`` through the release makes its first transfer in that cycle. A reset empties the link and returns every credit, and the words inside are lost, so both ends must share the reset.

The cells of a link belong to its ends as listed below. The floorplan has no rule for these names. It places every cell of a link with the unit that instantiates it, so the three links of the downlink engine lie in the bottom band, and nextpnr places their stages within it.

================================================================================= ======================
Cells                                                                             End
================================================================================= ======================
``credits``, ``source_ready``, ``forward[0]``, ``credit[STAGES-1]``               source
``forward[k]`` and ``credit[k]`` for 0 < k < STAGES − 1                           between the ends
``memory``, ``write_pointer``, ``read_pointer``, ``count``, ``destination_valid`` destination
``destination_data``, ``forward[STAGES-1]``, ``credit[0]``                        destination
================================================================================= ======================

With one stage, ``forward[0]`` and ``credit[0]`` lie at opposite ends, so one hop in each direction carries logic. A link between regions therefore needs at least two stages, and a hop longer than about half the die needs a third between the ends.
