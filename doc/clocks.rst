Clocks and resets
=================

Three PLLs make every internal clock. ADC 0's bit clock drives the upper-left PLL, whose edge clock and divided clock run the ADC gearing and the converter domain (conv). The lower-right PLL takes conv and makes the DAC edge clock and the DAC domain (dac). The upper-right PLL takes the 25 MHz oscillator and makes sys, ctl and the RGMII transmit clock, which therefore keep running when the converter clock is lost. The two PHY receive clocks enter on primary clock pins and belong to the MAC. All of this is in ``rtl/top/board_clocks.sv``, except the receive clocks.

Clocks
------

============== ========== ======== ================================================================================
Clock          Frequency  Period   Source
============== ========== ======== ================================================================================
conv edge      245.76 MHz 4.069 ns upper-left PLL CLKOP, from ``adc_bit_clock[0]`` on C2, through ECLKSYNCB of bank 7
conv           122.88 MHz 8.138 ns conv edge clock divided by 2 in the left CLKDIVF
dac edge       245.76 MHz 4.069 ns lower-right PLL CLKOP, from conv, through ECLKSYNCB of bank 3
dac            122.88 MHz 8.138 ns dac edge clock divided by 2 in the right CLKDIVF
sys            125 MHz    8.000 ns upper-right PLL CLKOP, from ``clock_25m`` on C25
ctl            50 MHz     20.00 ns upper-right PLL CLKOS
transmit       125 MHz    8.000 ns upper-right PLL CLKOS2, 2 ns after sys, clocks the two TXC cells only
rx0, rx1       125 MHz    8.000 ns ``rgmii0_rxc`` on A12 and ``rgmii1_rxc`` on D13, primary clock inputs
============== ========== ======== ================================================================================

The other converters' bit clocks are not used as clocks. They are assumed frequency-locked to ADC 0's by the board's converter clock, and lane training absorbs their phase.

============== ================== ======== ========= ======== =========================== ==========
PLL            Site               CLKI_DIV CLKFB_DIV Feedback Output dividers             VCO
============== ================== ======== ========= ======== =========================== ==========
``conv_pll``   X1/Y4 EHXPLL_UL    1        1         CLKOP    CLKOP 2                     491.52 MHz
``dac_pll``    X124/Y94 EHXPLL_LR 1        2         CLKOP    CLKOP 2                     491.52 MHz
``system_pll`` X125/Y4 EHXPLL_UR  1        5         CLKOP    CLKOP 4, CLKOS 10, CLKOS2 4 500 MHz
============== ================== ======== ========= ======== =========================== ==========

Each output's coarse phase (``CPHASE``) is its divider less one, which keeps it in phase with CLKOP, except CLKOS2 of ``system_pll``. Its ``CPHASE`` of 4 against 3 on CLKOP delays it by one VCO period, 2 ns or a quarter of its own period, so that TXC lies in the middle of the RGMII data eye (Ethernet MAC chapter, RGMII timing budget). The fine phase (``FPHASE``) is 0 everywhere.

``constr/clocks.lpf`` constrains the four input pins (``adc_bit_clock[0]`` at 245.76 MHz, ``clock_25m`` at 25 MHz and both receive clocks at 125 MHz). nextpnr derives every other clock through the PLLs, the edge clock buffers and the dividers, and its log names each one (for example ``Derived frequency constraint of 164.0 MHz for net conv_clock`` in a unit run with the inputs a third fast). It takes ``transmit_clock`` for a clock of its own and knows nothing of its phase, which matters only at the pins because no path runs between it and sys.

PLL sites and inputs
--------------------

The chip database of the LFE5U-85F has four PLLs. The reference inputs each one can reach were read from the routing graph of nextpnr 0.11.1:

================== ====================================================================== =====================
PLL                Dedicated pin inputs                                                   Fabric input
================== ====================================================================== =====================
X1/Y4 EHXPLL_UL    C2 (bank 7), A2 (bank 0), K4 and N6 (bank 7), E11 and A12 (bank 0)     primary clock network
X125/Y4 EHXPLL_UR  C25 (bank 2), A24 (bank 1), K23 and N21 (bank 2), E13 and D13 (bank 1) primary clock network
X2/Y94 EHXPLL_LL   W2, H3 and H2 (bank 6)                                                 primary clock network
X124/Y94 EHXPLL_LR W25, H24 and H25 (bank 3)                                              primary clock network
================== ====================================================================== =====================

Every PLL can therefore take its reference from the fabric through the primary clock network, and the plan's arrangement is legal as it stands: the lower-right PLL takes conv from its global buffer. Nothing else would tie that PLL to its corner, so ``dac_pll`` carries ``BEL = "X124/Y94/EHXPLL_LR"``. The other two PLLs are placed by their dedicated pins.

The edge clock buffers of bank 7 accept CLKOP or CLKOS of the upper-left or lower-left PLL, and those of bank 3 accept the upper-right or lower-right PLL. Each side has two CLKDIVF, at X0/Y46 and X126/Y46. nextpnr placed the converter clock cells as follows: ECLKSYNC0_BK7 and CLKDIV0 at X0/Y46 for conv, ECLKSYNC0_BK3 at X126/Y47 and CLKDIV0 at X126/Y46 for dac.

Note that a fabric-fed reference passes through the primary clock network, which adds its jitter to what the lower-right PLL must filter. The DAC clock jitter that results has not been measured.

Start-up and clock monitor
--------------------------

The ctl domain runs one sequencer for conv and one for dac. Each holds its edge clock buffer stopped (``STOP``) and its divider in reset (``RST``) until its PLL reports lock, and then starts them in the order that keeps the divided clock in phase with the edge clock, because the 1:4 gearing needs that relation.

===== ===================================================================== =====================================
State Action                                                                Leaves when
===== ===================================================================== =====================================
HOLD  edge clock stopped, divider in reset, domain held in reset            lock held for 50 ctl cycles (1 us)
SYNC  divider released                                                      after 4 ctl cycles
START edge clock released                                                   after 100 ctl cycles (2 us)
RUN   domain reset released                                                 lock lost or clock stopped for 1 us
===== ===================================================================== =====================================

START goes to RUN only if lock is still held and the clock is seen running, and otherwise back to HOLD. The monitor sees each clock through bit 3 of a free-running counter in that domain, which toggles every 8 cycles (65 ns). After a two-flop synchronizer, 50 ctl cycles (1 us) without a toggle, or a PLL lock that has dropped, count as a stopped clock. The dac sequencer runs only while conv is in RUN, so dac always stops with conv. In simulation conv reaches RUN about 4 us after ``reset_n`` rises and dac about 8 us after it.

``conv_clock_present`` is high while the conv sequencer is in RUN. ``conv_clock_lost`` is set when ``conv_clock_present`` falls and stays set until ``conv_clock_lost_clear`` or a ctl reset.

Resets
------

Every domain has its own active-high reset, asserted asynchronously and released on the third edge of its own clock after the cause clears (``reset_sync``).

=========== ====================================================================== =================================
Reset       Asserted while                                                         Also asserts
=========== ====================================================================== =================================
sys_reset   ``reset_n`` is low or the upper-right PLL is unlocked                  rx0 and rx1, through the MACs
ctl_reset   ``reset_n`` is low or the upper-right PLL is unlocked                  conv and dac, through the hold
conv_reset  the conv sequencer is not in RUN                                       dac, through the dac sequencer
dac_reset   conv is held, or the dac sequencer is not in RUN                       -
rx0, rx1    the MAC's receive clock monitor sees no receive clock, or sys is reset -
=========== ====================================================================== =================================

Every unit and every conv or sys side of a clock crossing takes its own copy of the conv or sys reset (a ``reset_sync`` in ``qru_top``), so that each floorplan region takes its resets from a register of its own. A copy asserts with the domain reset and releases three cycles of its clock later. The ctl units and the DAC gearing use ``ctl_reset`` and ``dac_reset`` directly, because their synchronizers are placed beside them.

The copies by floorplan region, each one ``reset_sync`` that asserts with its domain reset and releases three cycles of its own clock later, so that every copy of one domain releases in the same cycle. A copy marked "by loads" goes to the region of the cells it resets.

========= ==================================================================================================
Region    Reset copies
========= ==================================================================================================
left      ``adc_reset_copy`` (conv)
timer     ``timer_reset_copy``, the conv sides of ``conv_configuration``, ``conv_status``, ``conv_counters`` and
          ``slot_event_crossing`` (conv); the conv and sys reset synchronizers of ``board_clocks``
RX stripe ``chain[a].rx_reset_copy`` (conv)
TX stripe ``chain[a].tx_reset_copy`` and ``chain[a].fifo_read_reset_copy`` (conv), ``chain[a].fifo_write_reset_copy``
          (sys)
right     ``dac_conv_reset_copy``, ``dac_strobe_reset_copy`` (conv, by loads) and the dac reset synchronizer
top       ``uplink_conv_reset_copy``, ``uplink_sys_reset_copy``, ``port0_reset_copy``, ``port1_reset_copy``;
          the slot buffer's chains below take theirs from the uplink copies
slots     the slot buffer stages and groups of EBR row 46 (Uplink reset copies)
bottom    ``downlink_conv_reset_copy``, ``downlink_sys_reset_copy``, ``memory_reset_copy``; the sub-regions of the
          band take theirs from the downlink sys copy (Downlink reset copies)
any       the sys sides of ``conv_counters``, ``slot_event_crossing``, ``sys_configuration`` (by loads) and
          ``sys_status`` (by drivers), each with the cells that its side serves
control   ``ctl_reset`` from its synchronizer in the region
========= ==================================================================================================

Each chain takes two copies of the converter strobe, which toggles freely from the end of conv reset. The RX copy is an inverted register of the strobe, and the TX copy a register of the RX copy, so both equal the strobe cycle for cycle. The TX copy resets to 0 and the RX copy to 1, which keeps them equal to the strobe in the first cycles after the reset, because the adc, RX and TX copies of conv reset release in the same cycle. The RX stripe lies between the converter strip and the TX stripe, so the RX copy is the middle stage of the strobe's path to the TX chain.

The timer and the DAC crossing take their strobe in the same way. The timer's copy is an inverted register of the strobe, reset to 1, in the timer region in the middle of the die. The DAC copy registers the timer copy's flip-flop ahead of its inverter and resets to 0, as the TX copy does, and it lies in the right strip, so the timer's copy is the middle stage of the strobe's path across the die. A single register had placed the strobe's source in the converter strip and the copy beside the DAC gearing, a hop across the whole die with 1.34 ns of slack on A seed 4 of release 1.3. In simulation, ``qru_top`` reports an error in any cycle outside the timer and DAC strobe resets in which the DAC copy differs from the strobe.

sys and ctl share their cause, so neither is ever reset alone. ``phy_reset_n`` is low while ``ctl_reset`` is asserted and while CONTROL bit 2 is set. ``transmit_clock`` has no reset, because its only cells have constant inputs. A ctl reset also holds conv and dac until the sequencers have started them again.

A conv reset comes from a lost converter clock and always takes dac with it. While it lasts, the strobe stops, ``adc_samples`` and ``trained`` read as zero, and every crossing out of conv is emptied or cleared (the shared library holds FIFOs empty and clears handshakes while either side is in reset). After the release, each converter trains again from tap 0, and its samples stay zero until it is trained. The DAC crossing starts again from empty.

A dac reset alone follows a loss of lock in the lower-right PLL while conv runs. The DAC data lanes and frame clocks are driven low. The crossing's write side refuses every strobe while dac is in reset and until both sides have seen the release, which takes up to about 7 conv cycles, so the samples offered in that time are dropped and never sent. The reader then waits for the crossing to fill to half, ``started`` rises again and all DACs resume together on one sample. The testbench also resets conv alone, which the board cannot do: the reader restarts in the same way, and the frame clocks keep running with zero data.

Uplink reset copies
~~~~~~~~~~~~~~~~~~~

The uplink engine takes ``uplink_conv_reset`` and ``uplink_sys_reset``, the copies of conv and sys reset that ``qru_top`` registers for it in the top band. Inside the slot buffer, every group of four register stages of a write port and every group of a read chain has its own copy, one flip-flop set asynchronously by the copy before it and released on the next edge of its clock. Assertion therefore reaches every copy at once, and each copy stays asserted at least one cycle longer than the copy before it. The release moves along each chain one copy per cycle, in the order of the words and requests that follow it, so a write group is released three cycles or more before the first word reaches its last stage. A copy clears every flip-flop of its group, the word, address and chain registers as well as the valid and select flags, and sets the next group's copy, so that a group is one control set (one clock and LSR net) of 60 to 210 flip-flops. A copy per write stage made every stage a control set of two flip-flops, each needing a logic tile of its own in the slots band, where the placer's legaliser gave up (``runs/full-c154b17.md``), and a copy per eight stages with the word registers on no reset still left it churning there (``runs/slot-band-legaliser.md``). The write copies of EBR row 46 are reached through one flip-flop in the top band, and the read copies of row 22 through one more flip-flop there, because a read request reaches row 46 first. No reset net leaves the top band except into the input of a copy. One flip-flop per copy is enough because its input is already released in step with its clock.

=============== =========================================== ====== ================================================
Region          Reset copy                                  Stages Released
=============== =========================================== ====== ================================================
top             ``uplink_conv_reset_copy`` (``qru_top``),   3      3 conv cycles after conv reset
                IQ inputs, slot tracking, completion
top, row 22     ``write_port[a].stage[8j].hold``, a < N/2   1 each j + 1 conv cycles after ``uplink_conv_reset``
top             ``lower_write_reset``                       1      1 conv cycle after ``uplink_conv_reset``
slots, row 46   ``write_port[a].stage[8j].hold``, a ≥ N/2   1 each j + 2 conv cycles after ``uplink_conv_reset``
top             ``uplink_sys_reset_copy`` (``qru_top``),    3      3 sys cycles after sys reset
                lead registers, merge, framers, streams
top             ``read_reset[0]``                           1      1 sys cycle after ``uplink_sys_reset``
top, row 22     ``group[k].hold``, k < G                    1 each k + 2 sys cycles after ``uplink_sys_reset``
slots, row 46   ``group[G + k].hold``                       1 each k + 1 sys cycles after ``uplink_sys_reset``
=============== =========================================== ====== ================================================

Here s is the bank stage of a write port, N the number of antennas, and G the number of groups in a row (8 at full size). Counted from the release of the ``qru_top`` copy, a word taken in the first conv cycle reaches stage s in cycle s + 3, and a read issued in the first sys cycle reaches group k of row 46 in cycle k + 2 and group k of row 22 in cycle k + 3, so every stage is out of reset before the first transfer reaches it.

Downlink reset copies
~~~~~~~~~~~~~~~~~~~~~

``downlink_sys_reset_copy`` drives only the copies of the bottom band's sub-regions (Floorplan chapter), each one flip-flop set asynchronously with the copy before it and released on the next sys edge, as in the slot buffer. The SRAM controller keeps a ``reset_sync`` of its own. The release order is the order of the requests: the SRAM controller first, then the region links, the ring, reader and look-ahead table and the prefetch registers, and the frame receivers last, so that no claim, commit or write leaves a receiver before the ring and its link can take it. The frame receivers take MAC streams that cannot be stalled, but a MAC's first byte after a sys reset reaches them later than this (the MAC copies release with ``downlink_sys_reset``, and the streams pass two registers in ``qru_top``).

=============== ========================================================= ====== ==========================================
Sub-region      Reset copy                                                Stages Released
=============== ========================================================= ====== ==========================================
memory          ``memory_reset_copy`` (``qru_top``)                       3      3 sys cycles after sys reset
bottom          ``downlink_sys_reset_copy`` (``qru_top``)                 3      3 sys cycles after sys reset
links           ``downlink.write_path[p].reset_copy``                     1      1 sys cycle after ``downlink_sys_reset``
engine          ``downlink.engine_reset``: ring, reader, look-ahead       1      1 sys cycle after ``downlink_sys_reset``
                table, read link and return stages, drop counters
bottom          ``downlink_prefetch_reset`` (``qru_top``), prefetch       1      1 sys cycle after ``downlink_sys_reset``
                output and level registers
receive         ``downlink.port[p].reset_copy``                           1      2 sys cycles after ``downlink_sys_reset``
=============== ========================================================= ====== ==========================================

Converter gearing
-----------------

Each ADC lane passes through a DELAYF and an IDDRX2F, which deserializes four bits per conv cycle with Q0 the earliest bit. A DELAYF has 128 taps of about 25 ps. As in Lattice's simulation library for the ECP5, the delay moves one tap on each falling edge of ``MOVE``, upward while ``DIRECTION`` is low and downward while it is high, and ``LOADN`` low returns it to tap 0. The receiver changes ``DIRECTION`` only in a cycle without a move pulse.

Each converter trains on its frame lane. The frame lane has a delay control of its own, and its two data lanes share a second one. Both receive the same moves during training, so the data lanes end on the frame lane's tap.

One controller (``adc_training``) trains every fitted converter, and each trained converter is then kept in the middle of its frame lane's eye by a tracker of its own (``adc_tracker``). The sweep of step 1 below is made at once on every converter that is not trained, and each converter judges its own frame lane and keeps its own widest window. Every later step is made for one converter at a time, the converter in turn, and only its delay lines receive those moves and delay resets. The delay lines, the gearing, the lane histories, the tracker and the re-timing of the samples stay with each converter.

1. Every tap from 0 to 127 is tried. After 8 cycles to settle, the lane is watched for 64 words. A tap is good when every 8-bit window of two words is a rotation of 11110000 and every word repeats two words later.
2. The longest run of good taps must be at least 16 taps long, or the converter is swept again on its next turn. The delay is set to the start of that run plus half its length.
3. The four 8-bit windows of an 11-bit history of the frame lane are compared with 11110000. The window that matches gives the bit offset (0 to 3), and the cycle in which it matches gives the phase of the converter against the strobe.
4. The frame must then read 11110000 in that window once per sample for 64 more words, after which the converter is trained and its tracker takes over.

The controller registers the widest-window test of every converter and the four window comparisons of the converter in turn, which keeps the converter select out of its state decisions. Since 3424420 step 2 therefore starts one cycle after the last tap of the sweep is recorded, in the cycle that a step to the next tap would take, and step 3 still compares the words of its cycles 8 to 11 but decides one cycle after the word that matched. A converter with no match leaves step 3 after 13 cycles instead of 12.

A sweep takes 128 x 76 conv cycles. After the conv reset all converters are swept together and then take steps 2 to 4 in the order 0, 1, 2, 3, each in up to about 460 conv cycles, so every fitted converter is trained within about 95 us of the conv reset. Its samples become valid when its tracker has found the eye, normally about 17 us later (ADC tracking below). During the sweep only the converter in turn shows the swept tap in LANE_STATUS, and the others keep their last tap. A converter that fails step 2, 3 or 4 passes the turn on and is swept again on its next turn, so a converter without a signal does not hold up the others. The turn passes over trained converters and serves only those that still need training.

The 16-bit sample of converter c is the matching window of lane 2c (bits 15 to 8, most significant first) above that of lane 2c+1. ``strobe`` toggles from the end of conv reset, and every converter's sample is placed on the first strobe cycle that starts at least three conv cycles after the gearing delivers the word holding its last bit. The strobe that carries a sample therefore starts three or four cycles after that word, depending only on the sample's phase. In simulation the gearing delivers a word on the divided clock edge under the edge clock edge that samples its last bit. The device gearing adds its own fixed delay, which the receive delay register covers.

================ ==============================================================================
LANE_STATUS bits Meaning
================ ==============================================================================
0                trained and tracked, and the sample is valid on the strobe
1                drift alarm, set when the tracker falls behind the eye, held until conv reset
2                search time-out, set when the converter is not made valid in time, held until conv reset
14:8             delay tap of the data lanes
18:16            bit slip: bit 18 is set when the sample completes in the cycle before the strobe,
                 bits 17:16 are the bit offset of the window
================ ==============================================================================

Bits 7:3 and 15 read as zero, and an unfitted converter reads as zero throughout.

The bit clocks of converters 1 to 3 are sampled by an IDDRX2F of their own. ``bit_clock_active[c]`` is high while a word other than 0000 or 1111 has been seen within the last 64 cycles. Bit 0 is high whenever conv is out of reset, because ADC 0's bit clock drives conv.

The DAC side carries all DACs' samples through one ``async_fifo`` of 16 entries of 64 bits, written on every strobe. The reader starts when the write side counts 8 entries, fetches one entry every other dac cycle and never re-centres. In simulation the write side counted 10 to 11 entries while streaming. A fetch from an empty crossing sends zeros and sets the sticky ``underflow``. Each entry leaves in two dac cycles through ODDRX2F gearing, with D0 sent first. Lane 2d sends bits 15 to 12 and then 11 to 8 of DAC d, lane 2d+1 sends bits 7 to 4 and then 3 to 0, and the frame clock sends 1111 and then 0000. In variant B, DACs 2 and 3 send zeros with their frame clocks running. The crossing latency is fixed while it runs and can differ by one sample after each restart.

ADC tracking
~~~~~~~~~~~~

When step 4 ends, the converter's tracker takes over its frame lane's delay line and the moves of its data lanes. The tracker is a phase detector on the frame pattern. It keeps the data lanes on tap T and probes the frame lane alone at T - R and T + R, where the reach R lies one or two taps inside the last tap on each side at which the pattern holds. Each probe is judged as a tap of the sweep is, with 8 cycles to settle and 64 words watched. A probe whose position would lie beyond either end of the delay range counts as failed, as if the end of the range were an edge. Each tracker drives the ``DIRECTION`` input of its own converter's delay lines, and the controller's ``DIRECTION`` reaches a converter only while it is not trained.

An update is one probe on each side. The order of the two probes alternates from one update to the next, so the frame lane crosses the eye once per update and starts each update on the side where the previous one ended. Every probe is judged in the trained window (bit offset and phase from steps 3 and 4), as the check at T is, so a probe that lands in the neighbouring eye reads the pattern rotated and fails. A probe that fails while the converter is valid is judged once more 3 taps further inside on the same side (the confirmation). If the confirmation fails too, the eye has moved faster than the tracker follows, and the drift alarm is raised (below). A probe that failed because it lies beyond the end of the delay range is not confirmed, a confirmation beyond the end never raises the alarm, and with R of 3 taps or less no confirmation is made. During a search in place (Delay range ends below) a probe is confirmed only on a side whose edge that search has already found, because its first failure there can lie up to three taps past the edge. At the end of an update the tracker acts as follows.

- If neither probe failed, nothing moves.
- If exactly one probe failed, the eye has moved toward it. The data lanes and the frame lane move one tap away from it (two taps while searching), so that T and both probe positions follow. If T already lies at that end of the delay range, the update is taken as if both probes had failed.
- If both failed, the frame lane returns to T, and after 8 cycles the frame must read 11110000 in the trained window for 64 words. A frame error there clears the converter's trained flag and hands it back to the controller, which sweeps it again on its turn. Otherwise the eye has narrowed, and R is reduced by two taps (three taps when a search ends). If R would then fall below 12 taps, the converter is handed back instead, as on a frame error but without an alarm.

The reach is found when the tracker takes over. The window measured by the sweep cannot be used as it stands, because the eye drifts during the 45 us between its two edges (12 taps at 6.6 ps/us), and the centre taken from it lags by the drift until step 4 ends, up to about 15 taps at 6.6 ps/us. The tracker therefore starts from R = W/2 - 6, where W is the sweep's widest window, and searches. The search moves in steps of two taps. After an update in which both probes pass, R grows by two taps, and after an update in which one probe fails, T moves two taps away from it. Either way the probe on the leading side moves outward by two taps in every update, so it catches up with an edge that drifts by less than two taps per update (16.6 ps/us at R = 35). Once R has grown, a side counts as found when its probe fails, and a probe beyond an end of the range counts as failed. Before R has grown, a side counts as found only in an update in which its probe fails alone, and the first growth of R clears the sides so found, because under drift that edge can have moved away by then. The search ends with the update after which both sides have been found. That update makes no correction, and the check at T then sets R three taps below the reach that failed, which is one or two taps inside the last good tap. This rule is met by a steady eye of either width parity, where T would otherwise step back and forth between two taps with one probe failing in each update. Under drift the trailing side is found first, and the search goes on until the leading edge is found too, so that T ends near the centre of the eye.

W can exceed the eye in two ways. A drift during the sweep stretches it, and an eye without jitter shows the sweep no edge at all, because every tap reads a rotation of the frame, so W is 128 and R starts at 58. Updates in which both probes fail before R has grown go through the check at T, which reduces R by two taps and clears the sides found, and the search goes on. Unless R grows first, such a search ends on two updates in a row whose probes fail alone on opposite sides, one correction apart, which leaves each failed probe at most two taps past its edge, as growth does. Only when the search has ended with R of 12 taps or more are the converter's samples made valid. An eye that fills the whole delay range, as with delay cells of no delay in simulation, ends its search when both probes have passed an end of the range, or when R reaches 62 or 63. For a steady eye of 73 taps the search takes about 5 updates (17 us). A search from R = 58 on an eye without jitter also moves T toward the centre of the eye on the way, and in the converter testbench with a fixed phase and no jitter it took 70 to 149 us at every phase, with the converter valid 152 to 237 us after the conv reset (``runs/adc-static-phase.md``).

The figures below are counted from the RTL for a conv cycle of 8.138 ns. A confirmation takes 87 cycles (direction, 3 moves, arrival, 8 to settle, 65 watched and the decision) and up to 11 more cycles of travel back, 98 in all.

=============================================== ============================ =====================================
Figure                                          Value                        Derivation
=============================================== ============================ =====================================
update period P                                 6R + 156 conv cycles         two probes of 8 + 65 + 1 cycles, 2R moves 3 cycles apart,
                                                                             8 cycles for direction, decision, correction and arrival
update period, 73-tap eye (R = 35)              366 cycles, 2.98 us
confirmation C                                  98 conv cycles, 0.80 us      as above
update with a correction, 73-tap eye            P + C = 464 cycles, 3.78 us
time between the two probes of an update, Δ     6R + 78 conv cycles, 288     end of one observation to the end of the next
longest time from a probe crossing to the move  P + Δ + C + 3, 755 cycles,   crossing just after the first probe of an update, seen
                                                6.14 us                      by the second probe of the next one and confirmed
largest drift rate tolerated, 73-tap eye        6.6 ps/us, A and B           one tap per update with a correction, 25 ps / (P + C)
largest drift rate tolerated, 81-tap eye (1 UI) 6.3 ps/us, A and B           the same, with R = 39 (488 cycles)
largest drift followed by a search, 73-tap eye  16.6 ps/us                   two taps per update with a correction,
                                                                             50 ps / (P + 3)
=============================================== ============================ =====================================

``drift_alarm`` rises when a confirmation fails, and the converter is handed back as on a frame error. Its ``trained`` output and LANE_STATUS bit 0 drop at the next strobe, and its samples read zero from that strobe on. The alarm stays set until conv reset, so that it can still be read after the converter has trained again. The trackers work alone, so every rate here is the same in A and B and does not depend on the number of converters.

The confirmation cannot fail at a tolerated rate. A probe fails once the eye has passed it, and by the time the failure is confirmed the eye can be past it by at most w + r(P + Δ + C), where r is the drift rate and w = 0.5 tap is allowed for the band in which a probe passes or fails at random (more than the bounded ±120 ps jitter of the testbench gives). The confirmation fails only beyond 3 - w = 2.5 taps. At 5 ps/us and R = 35 the excess is at most 1.7 taps, and the confirmation can fail only above 8.1 ps/us (7.7 ps/us with R = 39), which is above the tolerated rate. Up to the tolerated rate each correction takes out more than the drift of its update, so the lag does not build up.

Above the tolerated rate the lag grows until a confirmation fails. When the last confirmation on the leading side passed, the eye was at most 3 + w = 3.5 taps past the probe, and the next one on that side follows within P + Δ + 2C (850 cycles, 6.92 us, at R = 35). The lag beyond the dead band before the alarm is therefore at most 0.088 ns + r x 6.92 us, whatever the rate. Up to 6.6 ps/us, the tolerated rate, no word is sampled outside the budget below before the alarm. Above it the lag before the alarm can exceed the 0.077 ns that the budget leaves for it (0.133 ns just above 6.6 ps/us, 0.26 ns at 25 ps/us), so under the assumed worst case of every other item of the budget a word can be wrong before the alarm. The converter testbench drifts one converter at 25 ps/us. In variant A, seeds 1 to 4, at commit ae3e0af, the confirmation raised the alarm every time, the runaway converter was sampled at least 797 ps from the nearest data edge, and no valid word was wrong. From the conv reset at 8 ps/us, at commit 10ae92a in A and B on seeds 1 to 4, every drifting converter raised its alarm at taps 44 to 76, and no valid word was wrong.

Delay range ends
~~~~~~~~~~~~~~~~

Near either end of the delay range the probe beyond the end counts as failed, which holds T at least R taps from the end, midway between the end and the one real edge. While a probe lies within four taps of an end or beyond it, R grows by one tap after the second update in a row without a real failure (a failure beyond the end does not count), so that T stays midway and follows the real edge when the eye moves into the range. Growth waits for the second update because a trailing probe that is pushed out at once can fail its confirmation.

A valid converter is searched again in place when no probe lies within four taps of an end any more, or when the probe next to the end fails inside the range. Otherwise T would follow an eye that has come back into the range from one reach too close to its outer edge. The converter stays valid during this search. R grows by one tap after each update in which both probes pass, and with each correction of two taps R also grows by one tap, so that the trailing probe follows the drift one tap per update and the leading probe moves three taps. The search ends as the first one does, when both sides have been found, and R is set three taps lower.

An eye that drifts out past an end brings its real edge toward T. The probe beyond the end keeps T where it is, so both probes fail and each check at T sets R two taps lower. The converter is handed back when R would fall below 12 taps, while T still lies at least 13 taps inside the last good tap on the real side (ADC timing budget below). A board controller sees LANE_STATUS bit 0 fall at the next strobe with bits 1 and 2 clear, and the converter's samples read zero from that strobe on. Training sweeps the converter on its next turn and picks the widest window, which is then the neighbouring eye one unit interval further into the range. Its samples are valid again after the training after a hand-back and a search, up to about 205 us (Search time-out below). An eye that drifts steadily in one direction at 6.6 ps/us is handed back once per unit interval of drift, every 308 us. A converter trained with its whole eye inside the range is handed back only after a common drift of at least 47 taps (1.2 ns), six times the assumed ±0.200 ns.

Search time-out
~~~~~~~~~~~~~~~

A converter whose eye drifts faster than two taps per update during the search corrects in every update, and the probe on the leading side never catches up with its edge. Away from the ends of the delay range the search then never ends, and the converter is handed back only when the check at T fails, or when R would fall below 12 taps as a search ends at an end of the range. No confirmation is made before the converter is valid, so it raises no drift alarm either. Each tracker therefore counts the time in which its converter is not valid, in ticks of 1,024 conv cycles that the receiver shares among the trackers. The count is cleared while the converter is valid and has raised no drift alarm since conv reset. After an alarm it is only held while the converter is valid, because a converter that drifts too fast to track can still end a search and be valid for a few updates before each alarm. A hand-back does not clear the count, so a converter that is handed back from every search times out as well.

When the count reaches 64 ticks, the converter has timed out. A converter that training holds at that moment sets ``search_timeout`` at once. A converter that the tracker holds is handed back at the end of the current probe, as on a frame error, and sets the flag in the same cycle. The flag is LANE_STATUS bit 2 and stays set until conv reset. The count then starts again from zero, and training retries the converter on its turns. If the converter later trains and its search ends, it is made valid and the flag stays set. A fitted converter that never trains, such as one without a signal, sets the flag too.

The figures below are counted from the RTL for a conv cycle of 8.138 ns. The longest normal time without a valid converter is a hand-back just after a sweep has started, followed by the longest search with restarts.

=============================================== ============================ =====================================
Figure                                          Value                        Derivation
=============================================== ============================ =====================================
time-out, time not valid                        64,513 to 65,536 conv        64 ticks, the first one 1 to 1,024
                                                cycles, 525.0 to 533.3 us    cycles after the count starts
wait for the end of a probe                     up to 460 conv cycles        travel over 127 taps, 3 cycles each, 8 to settle,
                                                                             65 watched, the decision
latest rise of bit 2 after conv reset or a      65,996 conv cycles, 537.1 us the two above
hand-back, without a valid converter since
training of every converter after conv reset    about 11,600 conv cycles,    one sweep of 9,728 cycles, steps 2 to 4 of four
                                                95 us                        converters of up to 460 cycles each
training after a hand-back                      about 23,100 conv cycles,    a sweep without the converter, its own sweep,
                                                188 us                       and steps 2 to 4 of up to four converters after each
search of a steady 73-tap eye                   about 2,100 conv cycles,     about 5 updates
                                                17 us
search restarted from the largest start         about 17,200 conv cycles,    R from 58 (W = 128) down by 2 taps, each time an
                                                140 us                       update with both probes failed (6R + 156), the check
                                                                             at T (3R + 78) and travel to the next probe (3R)
longest normal time without a valid converter   about 42,400 conv cycles,    training after a hand-back, the restarted search
                                                345 us                       and the search of 5 updates
=============================================== ============================ =====================================

The shortest time-out is 176 updates of a 73-tap eye, 35 times the search of a steady eye and 1.5 times the longest normal time, so a converter that trains and tracks at up to the tolerated rate sets no flag. Its count is cleared whenever it is valid, and each hand-back from tracking starts a new count. A converter that is never made valid sets the flag within 537.1 us of the conv reset or of the hand-back after which it was last valid, which is within the 1 ms that the interface allows. A converter that is made valid between drift alarms sets it later by the time it was valid after its first alarm.

ADC timing budget
~~~~~~~~~~~~~~~~~

Each converter's sampling point is found by the sweep on its frame lane and then kept in the middle of the frame lane's eye by its tracker. The sweep spans 128 taps of an assumed 25 ps, which is 3.200 ns or 1.57 UI, so it contains a whole eye of up to 1.165 ns (the sweep less one UI) wherever the eye falls. The bit offset then takes out whole bits. Training therefore absorbs every static phase between a converter's lanes and the edge clock. This includes the path from ADC 0's bit clock on C2 through the input buffer, ``conv_pll``, ECLKSYNCB and the edge clock tree to the IDDRX2F cells, which is not compensated because the PLL takes its feedback from CLKOP ahead of ECLKSYNCB. For converters 1 to 3 it also includes the board's distribution of the converter clock. A wider eye can be cut by either end of the sweep. The chosen tap then lies off the eye centre by at most a quarter of the excess (0.06 ns for a 1.4 ns eye), and more margin is left than the table assumes.

Training cannot take out a skew between the frame lane and the data lanes, because the data lanes take the frame lane's tap, nor jitter. Tracking takes out a drift that moves all three lanes of a converter together, which is how the delay lines, the edge clock path and a converter's own clock drift, but not a drift of the data lanes against their frame lane. The times below run from the sampling point to either edge of a data lane's eye, and every item takes from setup and from hold alike. Figures marked assumed must be checked against the converters and the board fitted.

================================================================== ================ ==================================
Item                                                               Value            Source
================================================================== ================ ==================================
unit interval (UI) at 491.52 Mb/s                                  2.035 ns         bit rate
DELAYF tap                                                         25 ps            assumed, Lattice ECP5 simulation library
sweep of 128 taps                                                  3.200 ns         with the assumed tap
narrowest window accepted, 16 taps                                 0.400 ns         ``MIN_WINDOW``
sampling point to the nominal bit edges                            1.017 ns         half a UI
centring on the frame lane, tap resolution                         ±0.025 ns        training, one tap
transition time, duty cycle and jitter of each converter lane      ±0.150 ns        assumed
data lane against frame lane at the converter pins                 ±0.100 ns        assumed
trace mismatch, data lane against frame lane                       ±0.100 ns        assumed
input buffer and delay line mismatch between lanes at one tap      ±0.050 ns        assumed
jitter and duty cycle error of the conv edge clock                 ±0.100 ns        assumed
valid time on either side after training                           0.492 ns         difference
IDDRX2F setup and hold at the pin                                  0.320, 0.320 ns  assumed, ECP5 data sheet
margin after training, setup and hold                              0.172 ns
drift of the delay line and the edge clock path after training     ±0.100 ns        assumed, followed by tracking
drift of the converter lanes against ADC 0's bit clock             ±0.100 ns        assumed, followed by tracking
tracking dead band, probes up to two taps inside the last good tap ±0.075 ns        tracker, three taps
drift of the data lanes against their frame lane                   ±0.020 ns        assumed
margin before the tracking lag, setup and hold                     0.077 ns
================================================================== ================ ==================================

The tracking lag is the drift over the longest time from a probe crossing to the move, 6.14 us for a 73-tap eye (ADC tracking above). Every converter has its own tracker, so both variants have the same figures.

======================================= ============ =========== ===========
Drift rate                              Lag          Margin in A Margin in B
======================================= ============ =========== ===========
2.5 ps/us (assumed)                     ±0.015 ns    0.062 ns    0.062 ns
5 ps/us (twice the assumed rate)        ±0.031 ns    0.046 ns    0.046 ns
6.6 ps/us (largest tolerated)           ±0.041 ns    0.036 ns    0.036 ns
======================================= ============ =========== ===========

The converter testbench requires its sampling point 790 ps or more from the nearest data edge while tracking (1.017 ns less one tap, 0.152 ns of tracking and its own frame lane skew of 0.050 ns). At 6.6 ps/us from the conv reset, at commit 10ae92a in A and B on seeds 1 to 4, every converter kept at least 850 ps while its data eye lay two taps or more inside the delay range, and raised no alarm.

The IDDRX2F figure is the data sheet value for a centred X2 receive interface at 400 MHz, as the ECP5 and ECP5-5G High-Speed I/O Interface technical note quotes it, and no run of this project checks it. The Trellis cell data for speed grade 8, from which nextpnr 0.11.1 takes its delays, gives 0.284 ns of setup and 0.098 ns of hold at the cell's data input and 0.437 ns through the LVDS input buffer on every pin, but it has no figures for DELAYF or the edge clock tree. The data sheet value is taken because it applies at the pin.

The dead band is three taps because the search leaves a probe up to two taps inside the last good tap, which itself lies up to one tap inside the edge, so the eye can move up to three taps before a probe fails. Without tracking the same drifts leave -0.028 ns.

The common drift can be followed as far as the end of the delay range, and a converter whose eye drifts out past an end is handed back once R would fall below 12 taps (Delay range ends above). T then lies at least 13 taps (0.325 ns) inside the frame lane's last good tap on the side of the real edge. That tap already allows for the frame lane's own jitter and the IDDRX2F setup and hold, and the data lanes are assumed to have the same jitter as their frame lane. Their edge can lie closer by the skew against the frame lane (0.100 ns at the pins, 0.100 ns of trace, 0.050 ns of buffer and delay line and 0.020 ns of drift, 0.270 ns in all), and by the drift at 6.6 ps/us over the longest time from a crossing to the move (0.041 ns). This leaves 0.014 ns, so no word is wrong before the hand-back at up to the tolerated rate. A converter trained with its whole eye inside the range reaches this point only after a common drift of 1.2 ns, far beyond the assumed ±0.200 ns.

The data lanes themselves are not watched. A data lane that drifts out of its eye against its frame lane first gives bad samples and no error. The frame lane carries runs of four equal bits, so its eye is wider than that of a data lane with random data, and the 16-tap window that training requires says little about the eye of the data lanes.

DAC timing budget
~~~~~~~~~~~~~~~~~

Every DAC data lane and every ``dac_clock`` pin leaves through an ODDRX2F on the bank 3 edge clock, loaded in the same dac cycle. The forwarded clock is the frame pattern 11110000 at 491.52 Mb/s, a 61.44 MHz square wave at the sample rate. Its rising edge leaves with bit 15 on lane 2d and bit 7 on lane 2d+1, and its falling edge with bits 11 and 3, so both of its edges fall on bit boundaries. Both edges are launched as D0 by one edge of the edge clock, while half of the bit boundaries are launched by the other edge. A duty cycle error of the edge clock therefore moves those boundaries against the forwarded clock.

The forwarded clock runs at one eighth of the bit rate, so a DAC cannot latch its data on the forwarded edges themselves. The budget assumes a DAC that derives its bit timing from the rising edge of its clock pin and samples each bit in its middle, which is how the testbench's ``dac_sink`` decodes the lanes. The times below run from that sampling point to either edge of the data eye at the DAC pins. The assumed figures must likewise be checked against the DACs and the board.

================================================================== ================ ==================================
Item                                                               Value            Source
================================================================== ================ ==================================
unit interval (UI) at 491.52 Mb/s                                  2.035 ns         bit rate
forwarded clock period, 8 UI                                       16.276 ns        frame pattern
DAC sampling point to the nominal bit edges                        1.017 ns         half a UI
data against the clock at the FPGA pins, one edge clock            ±0.160 ns        assumed, ECP5 data sheet
edge clock duty cycle error, on half of the bit boundaries         ±0.100 ns        assumed
trace mismatch, data lane against its clock                        ±0.100 ns        assumed
dac edge clock jitter that the DAC does not follow                 ±0.100 ns        assumed
DAC sampling phase against the rising edge of its clock pin        ±0.150 ns        assumed
valid time on either side of the DAC sampling point                0.407 ns         difference
DAC setup and hold                                                 0.300, 0.300 ns  assumed
margin, setup and hold                                             0.107 ns
================================================================== ================ ==================================

The output figure is the data sheet value for an edge-aligned X2 transmit interface at 400 MHz (data invalid before and after the clock), as the ECP5 and ECP5-5G High-Speed I/O Interface technical note quotes it, and no run of this project checks it. The Trellis cell data gives the same ODDRX2F delay (0.973 to 0.977 ns from the edge clock) and LVDS driver delay (0.957 to 0.959 ns) for every pin and has no figures for the edge clock tree. The edge clock comes from ``dac_pll``, whose reference passes through the primary clock network (PLL sites and inputs), and its jitter has not been measured.

A DAC that latched its data on the edges of the forwarded clock would sample on a bit boundary. The edge clock jitter is then common to data and clock, and the remaining 0.360 ns of skew and the assumed DAC setup and hold leave a margin of -0.660 ns. Such a DAC needs a bit-rate clock placed half a UI from the data, which ODDRX2F cannot produce on one edge clock because it moves its output only in whole bits.

Clock crossings
---------------

The bound is what the routed delay of the crossing must meet. For Gray-coded pointers, handshake, snapshot and stable data it applies to the delay of every bit and to the skew between the bits, and it is one period of the faster of the two clocks (Crossings below). A two-flop synchronizer or a reset synchronizer needs no bound beyond its settling time.

================================= =============== ========================================================= ==================================
Crossing                          From, to        Mechanism                                                 Bound
================================= =============== ========================================================= ==================================
DAC samples                       conv, dac       ``async_fifo`` 64 x 16, Gray pointers                     8.1 ns each way
DAC start flag (half full)        conv, dac       two-flop synchronizer                                     none
conv reset into the DAC reader    conv, dac       reset synchronizer                                        none
FIFO and handshake peer resets    each side       reset synchronizers inside the library cells              none
Uplink buffer data                conv, sys       dual-clock EBRs, read after the slot-complete handshake   8.0 ns on the handshake data
Slot event bundle (ticks)         conv, sys       ``handshake_sync``                                        8.0 ns
Power records, per antenna        conv, sys       ``handshake_sync``, holding register per record           8.0 ns
Timer running                     conv, sys       two-flop synchronizer                                     none
Timer running                     conv, ctl       two-flop synchronizer, beside the status snapshot         none
PPS mark                          conv, ctl       toggle into a two-flop synchronizer, slot number held     8.1 ns on the slot number
Conv slot counters                conv, sys       ``snapshot_sync``, totals kept in sys                     8.0 ns
Link state for the TX gates       sys, conv       two-flop synchronizer per port                            none
MDIO input                        pin, ctl        two-flop synchronizer                                     none
Prefetch data, per antenna        sys, conv       ``async_fifo`` 36 x 512, Gray pointers                    8.0 ns each way
Look-ahead table                  sys, conv       dual-clock table, read only two or more slots ahead       8.0 ns on the valid bits
Receive data, per port            rx, sys         dual-clock FIFO, Gray pointers                            8.0 ns each way
In-band link status               rx, sys         two-flop synchronizer                                     none
Receive clock monitor and reset   rx, sys         toggle into sys, reset synchronizer into rx               none
Configuration                     ctl, conv/sys   ``snapshot_sync``                                         8.1 ns into conv, 8.0 ns into sys
Status and counters               conv/sys, ctl   ``snapshot_sync``                                         8.1 ns from conv, 8.0 ns from sys
DAC started                       dac, ctl        two-flop synchronizer                                     none
1PPS                              pin, conv/ctl   two-flop synchronizer and edge detect                     none
SPI                               pins, ctl       two-flop synchronizers                                    none
PLL lock, conv and dac            PLL, ctl        two-flop synchronizers                                    none
Clock taps, conv and dac          conv/dac, ctl   bit 3 of a counter, two-flop synchronizer                 none
Domain hold                       ctl, conv/dac   registered hold into a reset synchronizer                 none
Edge clock stop, divider reset    ctl, cells      registered, steps at least 4 ctl cycles apart             none
Board reset and system PLL lock   pin, sys/ctl    reset synchronizers                                       none
ADC lanes                         pins, conv      DELAYF and IDDRX2F, each converter trained and tracked    none in the fabric
RGMII receive pins                pins, rx        IDDRX1F on the receive clock                              none in the fabric
SRAM read data                    pins, sys       DELAYG and IDDRX1F                                        none in the fabric
Bit clocks of converters 1 to 3   pins            received, unused (their activity output is left open)     none
DAC lanes and frame clocks        dac, pins       ODDRX2F                                                   none in the fabric
RGMII TXC                         transmit, pins  ODDRX1F with constant inputs, nothing comes from sys      none in the fabric
================================= =============== ========================================================= ==================================

The timer marks every 1PPS edge that it takes by toggling ``pps_taken`` and loading ``pps_taken_slot`` with the slot number that the edge gives, in the same conv cycle, and both hold until the next taken edge. ctl passes the toggle through a two-flop synchronizer and loads the slot number in the cycle after the change leaves it, at least two ctl cycles (40 ns) after the change left conv. No conv clock edge is needed after the one that takes the edge, so the mark crosses when the converter clock stops just after it. The load comes at most four ctl cycles (80 ns) after the toggle reaches the synchronizer, one of them for metastability. The crossing check does not bound the toggle's routed delay (2.0 ns on seed 1 of both variants), but with that delay under the slot number's bound a mark reaches ctl within 88.1 ns. Taken edges must be at least that far apart, or the load can mix two slot numbers. The timer takes every rising edge that its synchronizer sees while it runs, and the 1PPS pin rule of 40 ns high and 40 ns low (Interface chapter, 1PPS and reset) allows edges 80 ns apart, which the crossing does not cover. 1PPS edges are a second apart in use, and the closest ones of the testbench (``pps_jitter``) are 49,146 conv cycles apart.

A conv reset clears the toggle and the slot number. ctl holds conv in reset exactly while ``conv_clock_present`` is clear, and while it is clear ctl follows the synchronizer without taking a mark, so a reset is never read as one. A mark that has not been loaded when the hold begins is lost, and ctl then counts the edge itself (Specification chapter, Slot timer).

Simulation models
-----------------

``tb/prims/`` holds behavioural models of the primitives used here, written for Verilator with ``--timing`` and for Icarus Verilog. They declare their own time unit of 1 ps, so a lint run that reads them with the RTL needs ``--timescale``.

============ ===================================================================================================
Model        Behaviour
============ ===================================================================================================
EHXPLLL      measures the input period, starts the outputs after 16 steady reference periods and asserts LOCK after
             32, re-aligns every output at each reference edge, drops LOCK when the input stops. Each enabled
             output must make a whole number of cycles per reference period. Each output lags the feedback output
             by the difference of their CPHASE less divider plus FPHASE/8, in VCO periods. Dynamic phase steps are
             not modelled.
ECLKSYNCB    gates the clock, taking STOP while the clock is low
CLKDIVF      divides by 2 or 4, the divided clock rising on the first input edge after RST
DELAYF       transport delay of 25 ps per tap through a queue of pending changes
IDDRX2F      samples on both edge clock edges, Q0 the earliest of the four bits handed over at each divided edge
ODDRX2F      D0 leaves on the edge clock falling edge after the divided clock rises, D3 last
============ ===================================================================================================

ALIGNWD is not modelled and reports an error if it is used.

Module ports
------------

``board_clocks`` has parameters ``MONITOR_CYCLES`` (50, ctl cycles without a toggle that count as a stopped clock) and ``SETTLE_CYCLES`` (50, ctl cycles of steady lock before a start).

========================= === ======= =============================================
Port                      Dir Domain  Use
========================= === ======= =============================================
clock_25m                 in  pin     oscillator
reset_n                   in  pin     board reset, low active
adc_bit_clock             in  pin     ADC 0 bit clock
conv_clock, dac_clock     out -       converter domain clocks
conv_edge_clock           out -       245.76 MHz edge clock of bank 7
dac_edge_clock            out -       245.76 MHz edge clock of bank 3
sys_clock, ctl_clock      out -       system and control clocks
transmit_clock            out -       sys delayed by 2 ns, for TXC
conv_reset, dac_reset     out own     domain resets
sys_reset, ctl_reset      out own     domain resets
conv_clock_present        out ctl     conv running
conv_clock_lost           out ctl     sticky, set when conv_clock_present falls
conv_clock_lost_clear     in  ctl     clears conv_clock_lost
========================= === ======= =============================================

``adc_receiver`` runs on ``clock`` (conv) and ``edge_clock`` (conv edge) with ``reset`` (conv reset). Its parameters are ``ANTENNAS``, ``SETTLE_CYCLES`` (8), ``OBSERVE_CYCLES`` (64) and ``MIN_WINDOW`` (16).

===================== === ============================================================================
Port                  Dir Use
===================== === ============================================================================
adc_data[7:0]         in  data lanes
adc_bit_clock[3:0]    in  bit clocks, bit 0 unused here
adc_frame_clock[3:0]  in  frame clocks
strobe                out high in every second cycle, the cycle in which adc_samples holds a sample
adc_samples[63:0]     out converter c in bits 16c+15 to 16c, valid on strobe, zero until trained
trained[3:0]          out converter c trained, changes only at a strobe
lane_status[75:0]     out converter c in bits 19c+18 to 19c, laid out as LANE_STATUS bits 18 to 0
bit_clock_active[3:0] out bit clock seen toggling
===================== === ============================================================================

``adc_tracker`` is placed once per fitted converter inside ``adc_receiver`` and runs on conv. Its parameters ``SETTLE_CYCLES`` and ``OBSERVE_CYCLES`` come from the receiver.

===================== === ============================================================================
Port                  Dir Use
===================== === ============================================================================
clock, reset          in  conv clock and reset
strobe                in  the receiver's strobe
tick                  in  one cycle in 1,024, shared by the trackers, for the search time-out
frame_history[11:0]   in  the converter's last three frame lane words
trained               in  the converter is trained, the tracker takes over
trained_tap[6:0]      in  tap chosen by training
half_window[6:0]      in  half the sweep's widest window, the start of the reach search
offset[1:0], late     in  trained bit offset and phase
frame_move            out move pulse of the frame lane's delay line
data_move             out move pulse of the data lanes' delay line
direction             out ``DIRECTION`` of all three delay lines while trained
tap[6:0]              out data lanes' tap T
locked                out search ended, samples may be valid
handback              out one-cycle pulse that returns the converter to training
drift_alarm           out sticky until reset, a confirmation failed
search_timeout        out sticky until reset, the converter was not made valid in time
===================== === ============================================================================

``dac_transmitter`` has parameters ``ANTENNAS`` and ``ADDRESS_BITS`` (4, a crossing of 16 entries).

====================== === ====== =============================================
Port                   Dir Domain Use
====================== === ====== =============================================
conv_clock, conv_reset in  -      conv clock and reset
strobe                 in  conv   the cycle in which dac_samples holds a sample
dac_samples[63:0]      in  conv   DAC d in bits 16d+15 to 16d
dac_clock, dac_reset   in  -      dac clock and reset
dac_edge_clock         in  -      245.76 MHz edge clock of bank 3
dac_data[7:0]          out pin    data lanes
dac_frame_clock[3:0]   out pin    frame clocks, to the ``dac_clock`` pins
started                out dac    the reader has started
underflow              out dac    sticky, a fetch found the crossing empty
====================== === ====== =============================================

Routed checks
-------------

nextpnr-ecp5 0.11.1 times setup only and ignores ``set_false_path``, so hold and the clock crossings are checked by two scripts of the project on the routed design. Both read the routed netlist and the SDF written by the same nextpnr run, which therefore needs ``--write routed.json --sdf routed.sdf`` in addition to the usual options (``--sdf-cvc`` must not be given, because it changes the name format). Each prints a table with one line per clock or per listed crossing and further results (every cell timed, every hold endpoint without a path of its own clock accounted for, no unlisted crossing), ends with ``N passed, N failed`` and exits with 1 on a failure and 2 on an input it cannot use.

.. code-block:: sh

   python3 flow/check_hold.py routed.json routed.sdf flow/crossings.csv
   python3 flow/check_crossings.py routed.json routed.sdf flow/crossings.csv

The SDF must describe exactly the cells and connections of the netlist, and every line of it must be understood. A truncated file or a connection without a routed delay stops both checks. A cell type or a register pin that the SDF gives no figures for, and that is not excluded below with its reason, fails the hold check and stops the crossing check.

Hold
~~~~

A clock is identified by the root of its tree: a PLL output, a ``CLKDIVF`` output or a clock pin. Clock arrival at a register is the sum of the SDF delays from that root through the ``DCCA`` and edge clock buffers. The check is made for every register input that has a ``SETUPHOLD`` entry in the SDF and is reached from a register of the same clock. These are the fabric flip-flops (data, clock enable and set/reset), the write ports of distributed RAM, the ``DP16KD`` ports, the registered ``MULT18X18D`` inputs and the fabric side of the I/O registers. The earliest arrival is found by a shortest-path search over wires and combinational arcs. For each endpoint and in each corner,

``slack = launch clock arrival + clock-to-out + wires + logic - (capture clock arrival + hold)``

with the early figures on the data path and the launch clock and the late figures on the capture clock. The two corners are the minimum and the maximum columns of the SDF triples, and a check is made within one corner only. A negative slack anywhere, with or without the assumed skew and derate below, fails its clock. Paths between different clocks are left to the crossing check.

An endpoint that no register of its own clock reaches has no hold check, and the script accounts for each one. It follows the endpoint's fan-in back to its starts as the crossing check does, and matches every start against ``flow/crossings.csv`` (the third argument, this file by default) by the same rules. The endpoint is the load of a listed crossing when every start matches a row, and a pad input when its only starts are pads without a row. Any other endpoint fails the check and is printed with its starts. The table gives the count of each kind per clock and the endpoints per crossing.

Unused data bits of a distributed RAM reach its ``WD`` inputs as constants through the ``TRELLIS_RAMW`` cell, which copies one input to each output. These inputs are counted as tied and not timed, as a constant input is.

The following are not timed, and the script carries each reason:

============================================= ===========================================================
Cell or pin                                   Reason
============================================= ===========================================================
``TRELLIS_IO``, ``DELAYF``, ``DELAYG``        pad side of an interface, covered by the interface budgets
I/O register ``PADDI``, ``IOLDO``, ``IOLTO``  pad side of an interface, covered by the interface budgets
``EHXPLLL``, ``CLKDIVF``                      roots of the clock trees
``DCCA``, ``ECLKSYNCB``, ``TRELLIS_ECLKBUF``  part of the clock arrival
============================================= ===========================================================

Apart from the assumed skew and derate below, the check does not model on-chip variation. A register pair on opposite clock edges would be timed as a full-cycle path, which is pessimistic by half a period, because the SDF carries no periods. None exists in the current design.

The timing model has no figures for the primary clock network. The speed grade 8 data of the Trellis database, from which nextpnr 0.11.1 takes its delays, has 371 interconnect classes, all of them for general routing (span wires and the inputs and outputs of slices and block RAMs), and no cell entry for the ``DCCA`` or the clock tree. The chip database describes the tree of the LFE5U-85F only by its shape: four quadrants split between columns 67 and 68 and between rows 46 and 47, six tap columns that each serve 18 to 24 columns, and twelve spine tiles. The routed SDF carries 0.150 ns from a PLL or ``CLKDIVF`` output to its ``DCCA``, 0.250 ns from a clock pin, and 0 ns through the ``DCCA`` and on to every load. The clock spread that the check reports is therefore zero by construction, and the worst slack is all that is left for the skew of the primary clock network and for on-chip variation.

The table takes the 60,526 hold checks of B seed 3 in the release run of commit d56af60 (``runs/release-d56af60.md``, worst slack 0.394 ns), sorts them by where the launch of each check's worst path and its capture cell sit in the tree, and takes off an assumed clock skew for each kind and an assumed early derate of 10% of the data path (clock to output, wires and logic), both in the fast corner. Neither figure is in the database. Two loads in one tap column share the whole tree down to the tap, so a smaller skew is assumed for them.

================================ ====== =========== ============= =============== ========
Launch and capture               Checks Worst slack Skew, assumed Derate, assumed Margin
================================ ====== =========== ============= =============== ========
same quadrant and tap column     42,587 0.394 ns    0.150 ns      0.059 ns        0.185 ns
same quadrant, other tap columns 10,202 0.437 ns    0.300 ns      0.063 ns        0.074 ns
different quadrants               7,737 0.441 ns    0.300 ns      0.064 ns        0.077 ns
================================ ====== =========== ============= =============== ========

The worst check of the first row runs between two flip-flops of a frame receiver in one tile (X21/Y87). The other six routed seeds of release 1.0 have a worse one, 0.317 ns on sys from a slot buffer group's request address to the address of its block RAM in the same tap column. If the device-wide 0.300 ns applied to such a check too, it would miss by about 0.023 ns, because with the derate its slack covers at most 0.277 ns of skew.

``flow/check_hold.py`` applies the assumed skew and derate of the table to every check and fails a check whose slack after them is negative. The skew is 0.150 ns where the launch and the capture register lie in one quadrant and one tap column, and the device-wide 0.300 ns everywhere else, including any register whose place in the tree is not known. The place comes from the cell's location in the routed netlist and the quadrants and tap columns of the Trellis database (``database/ECP5/LFE5U-85F/globals.json``). The check fails with 2 when that file cannot be read. The derate is 10% of the data path, in both corners. Because the skew depends on where the launch sits, the earliest arrival is searched separately from the launches of each quadrant and tap column, with every data delay scaled by 0.9, so that the worst pair is found even where it is not the earliest path. The table gives the worst slack with and without the figures, and every check that fails with them is printed with both cells, their units, regions and locations.

Release 1.1 (commit b7b0978, ``runs/release-b7b0978.md``) has seven routed seeds: B seeds 1 to 4 and A seeds 1, 2 and 4. No check fails on any of them with the figures applied. The smallest margin is 0.074 ns on conv in every seed and 0.074 to 0.080 ns on sys, where a flip-flop drives the ``M`` input of a neighbour across a tap column or quadrant boundary. It is 0.074 to 0.185 ns on ctl and the receive clocks and 0.185 to 0.187 ns on dac. The worst slack without the figures is 0.317 ns on sys and 0.394 ns on every other clock, except 0.396 ns on dac in B seed 2. Release 1.0 (commit d56af60) gave the same figures on its seven routed seeds. A check of the check was made on A seed 1 of an earlier release run (befa9b6): with the wire of its worst pair shortened by hand from 306 to 100 ps in a copy of the SDF, the check passed without the figures (0.233 ns) and failed with them (-0.110 ns, 0.300 ns of skew and 0.043 ns of derate).

The endpoints that no register of their own clock reaches were counted on these seven seeds with the script of commit 03f9a53. Every one is the load of a listed crossing, none is a bare pad input, and 311 (B) or 279 (A) distributed RAM inputs are tied. Removing the row ``sys status data`` from a copy of the list made the check fail on B seed 3, naming the 194 ctl endpoints that the row covers.

Crossings
~~~~~~~~~

Every signal starts at a register output, at the asynchronous read of a distributed RAM (which belongs to the clock of its write port), at a pad (``pin``), at a PLL output such as ``LOCK`` (``pll``) or at a clock net (``clock``). The set of start clocks is carried through wires, LUTs and carry chains to every register input. An input that is reached from a clock other than its own is the end of a crossing, and so is the pad input of every I/O register. A block RAM whose data inputs and outputs are on different clocks is a crossing too.

``flow/crossings.csv`` lists every expected crossing with these columns:

======================== ==========================================================================================
Column                   Content
======================== ==========================================================================================
``crossing``             name
``source_clock``         clock of the start (root net name, ``pin``, ``pll`` or ``clock``), a shell pattern
``destination_clock``    clock of the end register, a shell pattern
``mechanism``            one of the mechanisms below
``source_instance``      pattern for the start register
``destination_instance`` pattern for the end register
``bound_ns``             routed-delay bound of a bounded mechanism, ``-`` for the others
``note``                 what crosses
======================== ==========================================================================================

A register is matched by its cell name, by the names of the net it drives and by its RTL source location (for example ``rtl/lib/reset_sync.sv:13.3``), because Yosys names a flip-flop after one of the nets on its output rather than after the register of the RTL. The first row that matches a path is taken, so narrow rows come before broad ones. Every path must match a row and meet the rule of its mechanism, and every row must match at least one path.

=================== ========================================================================================================
Mechanism           Rule
=================== ========================================================================================================
``two_flop``        ends on the data input of a flip-flop whose output net carries ``async_reg``, reached from one start only,
                    and that flip-flop drives only the data input of one flip-flop of the same clock
``gray``            as ``two_flop``, and each bit comes straight from a register without logic. Bounded.
``handshake_data``  ends on the data input of a flip-flop whose clock enable is driven only from the destination clock. Bounded.
``snapshot_data``   as ``handshake_data``
``stable_data``     ends on a data input, held stable by the protocol that the note gives. Bounded.
``reset_sync``      ends on the asynchronous set or reset of a flip-flop in ``reset_sync``
``memory``          a block RAM or distributed RAM written on one clock and read on the other, behind pointers, a handshake or the slot schedule
``interface``       a pad into an I/O register, covered by the interface budgets
=================== ========================================================================================================

For a bounded mechanism the delay of a path runs from the clock pin of the start register to the data input of the end register: clock-to-out, wires and logic, in the slow corner. Skew is the spread of these delays across the registers that load one word (those sharing clock, set/reset and clock enable), taken within each corner. Both must be below the bound, which is one period of the faster of the two clocks. That is 8.000 ns wherever sys or a receive clock takes part and 8.138 ns between conv, dac and ctl, as the crossing table above gives them.

The list follows that table. The table's bit clocks of converters 1 to 3 have no row, because the top level leaves ``bit_clock_active`` open and synthesis removes those cells. Every ``reset_sync`` carries ``keep``, so Yosys merges none of them and each crossing of the table keeps its own synchronizer.

The check does not cover signals that end on pins other than register inputs: the edge clock stop, the divider reset, the PLL inputs and the output pads. It does not compute a synchronizer's MTBF, and it does not bound the write-to-read timing inside a RAM, which the pointers and handshakes protect.

Setup paths
~~~~~~~~~~~

nextpnr prints one critical path for each clock, so a run shows one cause at a time. ``flow/report_paths.py`` lists every setup endpoint of a routed run whose slack is below 10% of its period.

.. code-block:: sh

   python3 flow/report_paths.py build/A/seed1 --label "A seed 1"

The script reads ``routed.json``, ``routed.sdf``, ``report.json``, ``pnr.log`` and ``regions.json`` in the run folder, the first two with the reader of the hold check. The arrival at each register input is the longest path in the slow corner (the maximum of every SDF triple), from the clock-to-out of a flip-flop, block RAM or multiplier through wires, LUTs and carry chains. An endpoint is a register input with a setup check on the same clock. Its period is nextpnr's constraint for the clock in ``report.json``, halved between opposite edges. The delay of a path counts clock-to-out, wires, logic and setup, as nextpnr does. Note that nextpnr derives conv and dac at 122.94 MHz (8.134 ns), slightly above 122.88 MHz.

The worst endpoint of each clock must match nextpnr's own critical path after routing in ``pnr.log`` within 0.1 ns, and every clock that nextpnr reports must be found, or the script exits with 1. A missing or unreadable file, a run that did not finish routing, a cut log, a combinational loop or a design without a timed endpoint give 2. On the seven routed seeds of befa9b6 both agree to the 0.01 ns that the log prints, on every clock and on the longest path between every pair of clocks.

Each listed endpoint is grouped by clock and by the unit and region of the start and the end of its worst path. The unit is the instance path of the cell cut after two levels (``downlink.reader``, ``chain[3].tx``), after three inside ``uplink.buffer`` (``uplink.buffer.group[5]``), and ``qru_top`` for the cells of the top level. The region is the one in ``regions.json`` that holds the cell's location, a chain stripe before the DSP region. Yosys names many flip-flops after a neighbouring net, so a unit taken from a name can differ from the RTL that the register comes from (the reader's ``outstanding`` counters appear as ``chain[a].prefetch_level``). The RTL line of both ends is therefore printed beside their names.

=================== ================================================================================================
File                Content
=================== ================================================================================================
``paths.csv``       every endpoint below 10% of its period, with its clock, slack, delay, logic levels, routing
                    share, both units, regions, cells and RTL lines
``path-groups.csv`` one row per group, with the number of endpoints and the worst path
``paths.md``        per clock the endpoints timed, missing and below 10% and the worst path against nextpnr's, the
                    five worst groups of each clock, the loop path, and the longest path between each pair of clocks
``loop-paths.csv``  every endpoint on the loop path, whatever its slack, in the columns of ``paths.csv``
``loop.json``       the number of loop cells and loop endpoints, and the worst loop slack of each clock
=================== ================================================================================================

The loop path has a group of its own in every report. A loop cell is a cell whose instance path contains ``loop`` (``chain[0].loop_buffer``), except the register file's LOOPBACK register, which only selects the loop. An endpoint belongs to the loop group when its worst path starts, passes or ends at a loop cell. The group gives, per clock, the loop endpoints, those missing or below 10% and the worst loop path. A run without loop cells says so in the group. A run with loop cells but no endpoint on a loop path exits with 1, and so does a run without loop cells when ``--expect-loop`` is given. ``--loop-cells NETLIST`` counts the loop cells of a synthesized netlist, and ``--loop`` changes the text that marks them. ``flow/long_hops.py`` takes the same rule and lists every connection from or to a loop cell that is longer than half the die, whatever its slack, with a line per run on the loop's connections.

Logic levels count the LUT and carry steps of the worst path, and the routing share is its wire delay over its whole delay. Paths between clocks are listed but not judged, because the crossing check bounds them. ``make pnr`` runs the script after ``flow/report_pnr.py``, which it only reaches for a run that meets every clock, and ``flow/release.sh`` runs it on every seed and copies the three worst groups of each seed into the release record.
