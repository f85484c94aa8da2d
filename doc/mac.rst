Ethernet MAC
============

Each of the two ports has its own ``ethernet_mac``, a gigabit MAC on an RGMII PHY at 1000 Mb/s. The transmit path runs on the sys clock, and TXC is a copy of sys delayed by a quarter period (``transmit_clock``). The receive path runs on the PHY's own receive clock (the rx0 or rx1 domain) up to a 512-entry dual-clock FIFO, and everything after the FIFO runs on sys. Both directions move one byte per clock cycle. Each RGMII signal leaves or enters through a DDR register in its I/O cell (``ODDRX1F`` and ``IDDRX1F``), so no fabric flip-flop sees a pin directly. One ``mdio_master`` in the ctl domain manages both PHYs.

===================== ================== ==================================================
Module                Clock              Contents
===================== ================== ==================================================
``ethernet_mac``      sys, transmit, rx  top of one port
``mac_transmit``      sys                preamble, SFD, FCS, gap, underrun
``rgmii_output``      sys, transmit      six ``ODDRX1F`` cells (TXC, TX_CTL, TXD)
``rgmii_input``       rx                 five ``IDDRX1F`` cells and the byte register
``mac_receive``       rx                 SFD search, FCS check, FCS removal, in-band status
``receive_fifo``      rx to sys          512 x 11 block RAM, Gray pointers
``rx_clock_monitor``  rx to sys          receive clock presence
``mdio_master``       ctl                clause 22 management frames, MDC at 2.5 MHz
``ethernet_pkg``      none               CRC-32, byte constants, FIFO entry codes
===================== ================== ==================================================

Ports
-----

================= ==== ====== ==================================================================
Signal            Dir  Clock  Meaning
================= ==== ====== ==================================================================
``tx_data``       in   sys    frame byte, from the destination address to the end of the payload
``tx_valid``      in   sys    a byte is offered, and once raised it stays high until taken
``tx_last``       in   sys    the byte offered is the last of the frame
``tx_ready``      out  sys    the MAC takes the offered byte in this cycle
``tx_underrun``   out  sys    one-cycle pulse, the frame in progress was aborted
``rx_data``       out  sys    received byte, FCS removed
``rx_valid``      out  sys    ``rx_data`` holds a byte of the current frame
``rx_last``       out  sys    last byte of a frame
``rx_good``       out  sys    with ``rx_last``, the frame is good
``rx_fcs_error``  out  sys    with ``rx_last``, the FCS check failed
``rx_overflow``   out  sys    with ``rx_last``, the frame lost bytes in the receive FIFO
``link_up``       out  sys    in-band status is 1000 Mb/s full duplex and the receive clock runs
================= ==== ====== ==================================================================

Transmit
--------

A frame starts when ``tx_valid`` is seen high while the MAC is idle and the gap since the previous frame is complete. The MAC then sends seven bytes of 0x55 and the SFD (0xD5), raises ``tx_ready`` and keeps it high until it takes the byte marked ``tx_last``. Because ``tx_ready`` stays high for the whole data phase, the source must present a byte in every cycle of that phase. The MAC appends the four FCS bytes, computed over every byte from the destination address on, and then sends at least 12 idle byte times before the next preamble. A source that always has its next frame ready therefore sees exactly 12 idle bytes between frames. Frames shorter than 60 bytes are not padded.

TX_CTL carries TX_EN during the first half of each byte time and TX_EN xor TX_ER during the second. The transmitter keeps both halves in registers of their own, because no logic may sit between the fabric and the output register of the I/O cell. TXD carries bits 3:0 of the byte in the first half and bits 7:4 in the second. TXC is driven by an ``ODDRX1F`` with constant inputs 1 and 0 on ``transmit_clock``, 2 ns after sys. It rises in the middle of the first half of each byte time and falls in the middle of the second, so the PHY takes each nibble on a TXC edge without a delay of its own.

If ``tx_valid`` is low in a cycle where ``tx_ready`` is high, the byte is missing. The MAC sends a byte time with TX_ER asserted, follows it with the complement of the correct FCS over the bytes sent, and then the normal gap. ``tx_underrun`` pulses in the cycle after the missing byte. The frame is finished at that point and the source must drop the rest of it. The next byte offered starts a new frame.

Receive
-------

The receive path samples RX_CTL and RXD on both edges of RXC and forms one byte per cycle with RX_DV and RX_ER. Both halves of RX_CTL are registered as they leave the I/O cell, and RX_ER is decoded after those registers. It looks for a run of 0x55 bytes ended by 0xD5, or for 0xD5 alone, while RX_DV is high. After a reset or a malformed preamble it first waits for RX_DV to fall, so it never starts in the middle of a frame. Every byte after the SFD passes through the CRC register, and the frame ends when RX_DV falls. The last four bytes are the FCS, so a byte is written to the FIFO only once four more bytes have arrived behind it, and the last payload byte is written together with the frame status. A frame of fewer than five bytes after the SFD carries no payload and is discarded without any output.

The FCS check passes when the CRC register holds the residue 0xDEBB20E3 after the last FCS byte. The status is taken in this order.

==================================== ========================= ==================================
Frame                                Outputs with ``rx_last``  Bytes delivered
==================================== ========================= ==================================
FCS good, no RX_ER                   ``rx_good``               whole frame without the FCS
FCS bad (with or without RX_ER)      ``rx_fcs_error``          whole frame without the FCS
FCS good but RX_ER seen              none of the three         whole frame without the FCS
a byte found the FIFO full           ``rx_overflow``           bytes written before it, then 0x00
receive clock lost during the frame  none of the three         bytes written before it, then 0x00
==================================== ========================= ==================================

The sys side cannot stall the receive path. ``rx_valid`` can be low for a cycle in the middle of a frame when the receive clock runs slower than sys, and a consumer must accept a byte in every cycle where ``rx_valid`` is high. Frames of any length are delivered, including jumbo frames of up to 9,018 bytes.

When a byte finds the FIFO full, the rest of that frame is dropped and a closing entry (data 0x00, ``rx_last``, overflow status) is written as soon as there is room. A frame that starts while that entry is still waiting is dropped whole. The FIFO is drained by sys at one byte per cycle, so it fills only if sys stops reading, for instance while sys is held in reset. The 512 entries then hold 4 us of traffic.

Link status and the receive clock
---------------------------------

Between frames (RX_DV and RX_ER low) the PHY sends its in-band status on RXD. Bit 0 is link up, bits 2:1 are the speed (2 for 1000 Mb/s) and bit 3 is full duplex, so the status of a usable link is 0xD. The rx domain decodes bits 3:0 of every such byte time and the result crosses to sys through a two-flop synchronizer.

A sys-side monitor watches bit 2 of a free-running counter on RXC, which toggles every 4 receive cycles, through a two-flop synchronizer. If no toggle is seen for 125 sys cycles (1 us), the receive clock is marked lost. It is marked present again after 8 toggles in a row, each within 125 sys cycles of the last. The counter has no reset because it must keep running while the rx domain is held in reset.

``link_up`` is high when the receive clock is present and the last in-band status was 0xD. A lost receive clock holds the rx domain in reset, which empties the FIFO and discards the partial frame in the receive path. If sys had already delivered bytes of that frame, it closes the frame with one extra byte 0x00 carrying ``rx_last`` and no status. When the clock returns, the rx domain leaves reset 3 receive cycles after the monitor marks it present, and it takes the first frame that starts after RX_DV has been low.

Clock domains and resets
------------------------

``transmit_clock`` clocks only the TXC cell, whose inputs are constants, so it has no reset and nothing crosses between it and sys. The port has no reset input for its rx domain. The domain is reset by a sys flip-flop, set while ``sys_reset`` is asserted or the receive clock is lost, through a ``reset_sync`` on RXC. The reset is therefore asserted asynchronously even with RXC stopped and released on RXC.

============================= ========== ========================================
Signal                        From, to   Mechanism
============================= ========== ========================================
rx domain reset               sys, rx    ``reset_sync``, asynchronous assertion
receive FIFO write pointer    rx, sys    Gray code, two flip-flops
receive FIFO read pointer     sys, rx    Gray code, two flip-flops
FIFO reset of the other side  both ways  ``reset_sync`` of the other side's reset
in-band link status           rx, sys    ``sync_bit``
receive clock toggle          rx, sys    ``sync_bit``
============================= ========== ========================================

The FIFO is held empty and full while either side is in reset, and it accepts nothing until both sides have been released. Its full flag is registered and computed from registers alone, so the write decision, taken late in the rx cycle, only selects between two precomputed values. The Gray pointer paths between the two 125 MHz domains must be shorter than one period in the routed design.

====== =======================================================================================
Reset  Effect on the port
====== =======================================================================================
sys    the transmitter goes idle at once (a frame in progress is cut off without FCS), the
       receive outputs clear, ``link_up`` falls and the rx domain is reset with the FIFO.
       ``tx_ready`` and ``rx_valid`` stay low during reset. A frame offered in the first cycle
       after the reset is sent normally. ``link_up`` returns about 40 cycles later
rx     as for a lost receive clock
====== =======================================================================================

MDIO master
-----------

``mdio_master`` sends one IEEE 802.3 clause 22 frame per command: 32 preamble ones, start 01, the two op bits, PHY address, register address, turnaround and 16 data bits, most significant bit first. A ``start`` while ``busy`` is low loads the command. ``busy`` rises in the next cycle and falls when the 64th bit has been sent, 1,280 ctl cycles (25.6 us) later. A ``start`` while ``busy`` is high is ignored.

Op 2'b10 is a read. The master releases MDIO from the first turnaround bit to the end of the frame, and ``read_data`` is updated when the frame ends. Any other op is sent as a write frame with turnaround 10 and ``write_data``. ``read_data`` keeps the last value read.

MDC is the ctl clock divided by 20, 200 ns high and 200 ns low, and it stays low between frames. MDIO changes with the falling edge of MDC, 200 ns before and after each rising edge. Read data passes through a two-flop synchronizer and is taken about 340 ns after the rising edge on which the PHY starts to drive it, which covers the PHY's 300 ns limit. MDIO uses a ``BB`` cell and needs the board's pull-up when released. A reset stops the frame at once, with MDC low and MDIO released.

RGMII timing budget
-------------------

The FPGA centres TXC on the transmit data itself, and the PHY delays RXC by about 2 ns on receive. The PHY must therefore run with its transmit clock delay off and its receive clock delay on. The engine never writes these settings. They come from the PHY's strap pins or from the board controller through ``MDIO_COMMAND``. Figures marked assumed are those of a generic RGMII 2.0 PHY data sheet, of the board, or of the FPGA where its timing model has none, and they must be checked against the parts fitted.

Transmit, at the pins. TXD and TX_CTL leave from ``ODDRX1F`` cells on sys. TXC leaves from an ``ODDRX1F`` with constant inputs on ``transmit_clock``, which the upper-right PLL makes from the same VCO as sys, one VCO period (2 ns, 90 degrees) later. Each TXC edge is therefore nominally 2 ns from the data changes on either side of it. Every skew below takes from setup and from hold alike.

==================================================================== ========= =====================================
Item                                                                 Value     Source
==================================================================== ========= =====================================
TXC edge after the data change, nominal                              2.000 ns  PLL setting, CLKOS2 against CLKOP
sys and ``transmit_clock`` arrival at the I/O cells                  0 ns      routed SDF, nextpnr 0.11.1
``ODDRX1F`` clock to output and LVCMOS25 driver, fast against slow   ±0.034 ns cell timing, Trellis speed grade 8
skew between the two primary clocks at the top-edge I/O cells        ±0.300 ns assumed
phase error and jitter between CLKOP and CLKOS2                      ±0.150 ns assumed
duty cycle and rise and fall mismatch of the drivers                 ±0.100 ns assumed
setup and hold at the FPGA pins                                      1.416 ns  difference
trace mismatch within the port                                       ±0.100 ns assumed
setup and hold at the PHY pins                                       1.316 ns  difference
setup and hold the PHY needs with its transmit delay off             1.0 ns    assumed
margin, setup and hold                                               0.316 ns
==================================================================== ========= =====================================

The routed figure comes from one placement (seed 1) of ``board_clocks`` and both MACs alone on their real pins, not from the full design. nextpnr gives 0.150 ns from each PLL output to its global buffer and 0 ns from the buffer to every I/O cell, and it writes no delay for the ``ODDRX1F`` or the pad driver. Those two come from the Trellis cell data instead: 0.739 to 0.743 ns from clock to output and 1.736 to 1.766 ns through the LVCMOS25 driver, the same for every pin. The database gives them for the ``IOLOGIC`` cells, and the top-edge ``SIOLOGIC`` cells that RGMII uses are taken to be the same. RGMII 2.0 asks 1.2 ns of setup and hold at the pins of a transmitter that delays its own clock, which leaves 0.216 ns at the FPGA pins.

Receive, at the FPGA pins. RXC enters on a clock-capable pin and clocks the ``IDDRX1F`` cells through a primary clock.

=========================================================== ============ ==========
Item                                                        Value        Source
=========================================================== ============ ==========
data valid before and after RXC at the PHY pins             1.2 ns       assumed
trace mismatch within the port                              ±0.1 ns      assumed
data valid before and after RXC at the FPGA pins            1.1 ns       difference
``IDDRX1F`` setup and hold with a primary clock from a pin  0.5, 0.5 ns  assumed
margin, setup and hold                                      0.6 ns
=========================================================== ============ ==========

If the transmit figures turn out worse, TXC can be moved in steps of 0.25 ns, an eighth of the VCO period, with ``CLKOS2_FPHASE``. Moving it does not change any path inside the FPGA, because nothing crosses from sys to ``transmit_clock``.

Unit testbenches
----------------

``tb/unit/mac/run.sh`` builds and runs two Verilator testbenches and ends with their total as ``N passed, N failed``.

``mac_tb`` drives random frames of 60 to 9,014 bytes with random gaps into the transmit port. The bench makes ``transmit_clock`` by delaying its sys clock by 2 ns. A monitor samples the pins on each TXC edge, as the PHY does with its transmit delay off, and checks the preamble, SFD, FCS, the absence of TX_ER and the gap. It also checks that every TXC edge is at least 1.2 ns from every change of TXD and TX_CTL. A PHY model replays every frame on the receive pins from its own clock, 500 ppm slow and then 500 ppm fast, with in-band status 0xD between frames, and a checker compares what the receive port delivers. An underrun frame must carry exactly the bytes taken, one byte time with TX_ER and the complemented FCS, and the far end must see it as an FCS error. Directed underruns after byte 1 and byte 59 of a 60-byte frame and after byte 8,000 of a 9,014-byte frame are each followed at once by a complete frame. The run includes bad FCS, RX_ER and transmit underrun frames, a receive clock stopped for 2 ms in the middle of a frame, in-band status of 100 Mb/s, a FIFO overflow (a 9,014-byte frame on a 160 MHz receive clock) and a sys reset in the middle of traffic followed by a frame offered in the first cycle after it.

``mdio_tb`` runs writes, reads and a command while busy against a PHY model that answers 250 ns after MDC rises, resets the master in the middle of a frame and issues a command in the first cycle after the reset. It measures the MDC high and low times and the MDIO setup and hold against the 10 ns minimum.
