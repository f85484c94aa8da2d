DSP chains
==========

Every antenna has one receive chain (``rx_chain``) and one transmit chain (``tx_chain``) on the conv clock. The receive chain mixes the real ADC signal down with its NCO, decimates it in halfband stages and gates it into slots of IQ words. The transmit chain takes IQ words from its prefetch FIFO through a slot gate, interpolates them in the same halfband stages in reverse order, mixes them up with its NCO and drives one real DAC sample per converter sample. The arithmetic below is exact. The NumPy model in ``model/`` follows it bit for bit and the RTL must match the model word for word.

========================================= ====================== ======================
Quantity                                  Variant A              Variant B
========================================= ====================== ======================
``ANTENNAS``                              4                      2
rate change R (2 x ``ANTENNAS``)          8                      4
halfband stages                           3                      2
IQ rate                                   7.68 Msps              15.36 Msps
conv cycles per IQ sample                 16                     8
occupied band                             ±2.25 MHz              ±4.68 MHz
IQ samples per antenna per slot (S)       3,840                  7,680
S for ``SLOT_CYCLES`` = 3,072             192                    384
unique coefficients (multiplies per rail) 10                     9
========================================= ====================== ======================

S is ``SLOT_CYCLES``/(4 x ``ANTENNAS``). All values are two's complement.

Strobes and boundaries
----------------------

``strobe`` is high in every second conv cycle and marks one converter sample (61.44 Msps). A chain's ``boundary`` input pulses for one cycle, always on a strobe cycle, at that chain's own slot boundary. The slot timer has already moved it by the antenna's receive delay or transmit advance in whole converter samples. ``boundary_slot``, ``boundary_enable``, ``boundary_link_up``, ``boundary_frequency``, ``boundary_phase``, ``boundary_gain`` (transmit) and ``boundary_steady`` (receive) are valid in the boundary cycle only and must be captured there.

A chain derives every lower-rate strobe from its own boundary: the decimation and interpolation phase of each stage and the IQ-rate strobe. Two chains whose boundaries are 2 cycles apart therefore produce outputs exactly one converter sample apart. A slot-start flag travels with the first sample of each slot through every stage, and each per-slot setting takes effect where the flag reaches the unit that applies it.

Boundaries of one chain are normally ``SLOT_CYCLES`` apart. A receive boundary spacing that is a multiple of 2R cycles but not ``SLOT_CYCLES`` is handled by the gate rules below. A spacing that is not a multiple of 2R cycles, as after a change of receive delay or transmit advance, moves the stage phases. The outputs whose filter windows span that step are not specified and are not compared by the testbenches. After the step every later word is exact again. The first receive boundary after reset is such a step when the ADC input before it is not zero, because the stage phases run free until then.

NCO
---

The NCO has a 32-bit phase accumulator that steps once per converter sample. At the chain's load point the accumulator is set to ``{phase, 16'h0000}`` and the sample at the load point uses that value. Each later sample adds the 32-bit frequency word modulo 2^32, so f = word x 61.44 MHz / 2^32. Reset clears the accumulator and the frequency word, so until the first load every sample uses address 0.

The table address p is accumulator bits 31:19. The quarter-wave table holds T[k] = round(32767 sin(2π(k + 0.5)/8192)) for k = 0 to 2047, in two block RAMs. No entry is a rounding tie.

======== ================ ====================
p[12:11] sin(p)           index i
======== ================ ====================
0        T[i]             p[10:0]
1        T[2047 − i]      p[10:0]
2        −T[i]            p[10:0]
3        −T[2047 − i]     p[10:0]
======== ================ ====================

cos(p) is sin((p + 2048) mod 8192). A 12-bit address (one block RAM) was tried first and left a worst spur of −68.32 dBc, which falls in the occupied band for some intermediate frequencies, so the address was widened by one bit. The table ROM ``nco_table`` is generated (see Coefficient package).

Halfband stages
---------------

A stage with M unique coefficients has L = 4M − 1 taps h[0] to h[L − 1]. The centre tap h[2M − 1] is 2^16, every other tap at an even offset from the centre is zero and all taps sum to 2^17, so the DC gain is exactly 1. Write g[k] = h[k + 2M − 1] for k = −(2M − 1) to 2M − 1. Both chains use the same coefficient sets. Receive stage 0 runs at 61.44 Msps input, and transmit interpolator k uses receive stage ``STAGES`` − 1 − k, so the sharp stage is the first transmit stage and the last receive stage.

Every stage runs continuously across slot boundaries. Reset clears its history, and samples before reset count as zero.

Receive chain
-------------

The input x is the 16-bit ADC sample of each strobe.

============== ============================================================== ======== ============
Step           Operation                                                      Width    Rounding
============== ============================================================== ======== ============
mixer I        (x cos + 2^13) >>> 14                                          18 bits  half up
mixer Q        (−(x sin) + 2^13) >>> 14                                       18 bits  half up
stage output   sat((Σ g[k] x[2m − k] + 2^16) >>> 17)                          18 bits  half up
last stage     same, saturated to 16 bits                                     16 bits  half up
IQ word        {Q16, I16}                                                     32 bits
============== ============================================================== ======== ============

The mixer never overflows. Intermediate stages saturate to 18 bits and the last stage to 16 bits. Output m of a stage is centred on its input 2m, where input 0 is the sample that carries the flag, and output 0 carries the flag on to the next stage.

The NCO loads at the boundary strobe with the boundary's frequency and phase. The ADC sample of the boundary strobe is the flagged first sample of the slot.

The gate emits exactly S IQ words per slot, starting with the flagged output of the last stage. Each word pulses ``iq_valid`` once, the first word of a slot also asserts ``iq_first``, and ``iq_slot`` holds the boundary's slot number. The words are zero, but still emitted, when the slot's enable (uplink slot and antenna in mask, captured at the boundary) is clear. If a new flag arrives before S words were emitted, the old slot ends there and is short. Words after the S-th and before the next flag are dropped. Before the first flag after reset no word is emitted. In a looped slot the words come from the loop buffer instead (IQ loop below).

Transmit chain
--------------

Prefetch FIFO entries are 36 bits wide and are read first-word-fall-through.

======== ======== ==================================================
Entry    Bits     Contents
======== ======== ==================================================
marker   35       1
marker   16       silent: no sample entries follow, the slot is sent as zeros
marker   14:0     absolute slot number, 0 to 20,479
data     35       0
data     34       error: SRAM parity error on read, the sample is used as zero
data     31:0     IQ word {Q, I}
======== ======== ==================================================

At its boundary for slot m the gate looks at the head of the FIFO once. If the head is a marker for slot m, is not silent, and the slot's enable (downlink slot and antenna in mask) and ``boundary_link_up`` are set, the gate pops the marker and then pops one data entry per IQ-rate strobe for S samples. A data entry with the error bit gives a zero sample and pulses ``sample_error``. An empty FIFO at a sample strobe gives a zero sample, pulses ``sample_error`` once as an underrun, and the rest of the slot is zero. The gate then discards as below. An underrun does not pulse ``slot_zeroed``.

In every other case the slot is sent as zeros and ``slot_zeroed`` pulses once. These cases are a head that is not a marker, a marker for another slot, a silent marker, enable clear, ``boundary_link_up`` clear and an empty FIFO. The gate then discards, popping at most one entry every second cycle, until the head is a marker for one of slots m + 1 to m + 15 (mod 20,480) or the next boundary comes. Discarding goes on through an empty FIFO, because the rest of a late slot can still be arriving, and an early stop would leave its words at the head and lose the next slot too. A marker for slot m met while discarding is late and is discarded with its data. One bad slot is thus followed by correct ones.

A slot whose enable is set and whose head at the boundary is the silent marker of slot m also pulses ``slot_silent``, in the same cycle as ``slot_zeroed``. The slot timer counts these pulses in INCOMPLETE_SLOTS, once per slot. A streamed slot meets a gate whose enable is clear when the direction has no downlink bit or the antenna is not in the mask, and that gate discards it like any other zeroed slot.

The gate's output feeds the gain stage, and the gain stage's output u[j] (j = 0 to S − 1, u[0] flagged) feeds the interpolators. A zeroed slot feeds S zero samples, but its flag still travels and the NCO and the gain still load. Before the first boundary after reset the gate feeds zeros.

The gain stage takes each gate sample x and gives u = sat16(x + ((x × g + 2^14) >>> 15)) on I and Q separately, with the rounding and the limit of the Control body section of the Interface chapter. The gain g is captured at the boundary as ``boundary_gain`` and loads at the sample that carries the flag, so every sample of a slot uses that slot's gain. Reset sets the gain to 0. The multiply is made for every gain, including 0, so every sample is delayed by exactly G conv cycles (18 in A and 10 in B) and antennas with different gains stay aligned. ``gain_saturated`` pulses once for every sample in which I or Q was limited. Note that g = 1 limits x = 32,767 to itself and still counts it.

Received power
--------------

Each receive chain measures the power of the last stage's output, before the gate, so the direction and the mask do not affect it. A sample with the flag opens a window, and the window sums I² + Q² of exactly S samples, the flagged one first. Later samples before the next flag are not summed. The sum takes 43 bits in A and 44 in B. The next flagged sample closes the window, and the chain then divides the sum by S (floor) and latches the record: the 32-bit power, the slot number captured at the boundary that opened the window, and the whole bit.

The whole bit needs exactly S samples between the two flags, ``boundary_steady`` set at both the opening and the closing boundary, and no reset in between. ``boundary_steady`` is set by the timer as the Slot timer section of the Specification chapter defines, so a steady boundary comes exactly ``SLOT_CYCLES`` after the chain's previous one. A reset clears the sum and the record, and no window is open until the first flag after it.

The record leaves the chain through a handshake crossing into sys (``crossing`` in the ``power_record`` beside each chain, ``chain[a].rx_power`` in ``qru_top``), whose holding register changes only when a record is latched, at most once a slot in steady operation. The Received power section of the Interface chapter gives the tick fields and flag 5 built from it.

Saturation counts
-----------------

Each transmit chain counts the samples that its gain stage limited in a 16-bit counter that wraps and is cleared by reset. The counter is read as TX_SATURATIONS.

============== ============================================================== ======== ============
Step           Operation                                                      Width    Rounding
============== ============================================================== ======== ============
zero stuffing  w[2j] = u[j], w[2j + 1] = 0
stage output   sat18((Σ g[k] w[n − k] + 2^15) >>> 16)                         18 bits  half up
mixer          sat16((I18 cos − Q18 sin + 2^14) >>> 15)                       16 bits  half up
============== ============================================================== ======== ============

The shift of 16 gives a gain of 2, which makes up for the stuffing, so the even outputs equal the input exactly. Output v[0] is centred on u[0] and carries the flag on. The NCO loads at the converter sample that carries the flag out of the last interpolator, and that sample uses ``{phase, 16'h0000}``. ``dac_sample`` changes only on strobe cycles.

IQ loop
-------

In a looped slot the uplink words of an antenna are its gained downlink words of the same slot, word for word (Digital loopback section of the Specification chapter). The timer sends a loop bit per antenna with the enables on both buses, and each chain takes it at its boundary as ``boundary_loop``. The path runs from the gain stage's output registers in the TX chain through a middle stage and a 512-word loop buffer to the RX gate. The buffer, its read side and the middle stage form ``loop_buffer`` (``chain[a].loop_buffer`` in ``qru_top``), outside both chains.

The TX chain keeps the loop bit and bits 1:0 of the slot number from its boundary until the slot's flagged sample has left the mixer, as it keeps the NCO settings. The gain stage takes the bit when the flagged sample leaves it, so the words still inside the stage keep the bit of their own slot, and it asserts ``loop_valid`` together with ``output_valid`` for every word of a looped slot. ``loop_word`` ({Q, I}) and ``loop_first`` are the gain stage's own output registers and ``loop_slot`` is the kept slot bits, so the loop leaves the chain from registers.

The words of a looped slot still pass the interpolators, and the NCO and the gain load as usual. From the flagged sample of a looped slot up to the flagged sample of the next slot that is not looped, the mixer takes zeros in place of the interpolated samples. Each of these samples gives (0 + 2^14) >>> 15 = 0, so the DAC carries the zero code for exactly the samples of looped slots, and the slot before a looped one leaves the DAC whole. ``slot_zeroed``, ``sample_error`` and the saturation count behave as in a played slot.

========================== ========= ====== ==========================================================
``loop_buffer`` port       Direction Width  Contents
========================== ========= ====== ==========================================================
``write_valid``            input     1      word of a looped slot from the TX gain stage
``write_first``            input     1      the word carries the slot-start flag
``write_slot``             input     2      bits 1:0 of the TX slot number
``write_word``             input     32     gained word {Q, I}, held until the next valid
``read_first``             input     1      the RX gate emits the flagged word of a slot
``read_next``              input     1      the RX gate emits one of the other S − 1 words
``read_loop``              input     1      loop bit of the RX slot, captured at its boundary
``read_slot``              input     2      bits 1:0 of the RX slot number
``take_first``             output    1      the head replaces the flagged word
``take_next``              output    1      the head replaces the word
``word``                   output    32     head of the buffer
========================== ========= ====== ==========================================================

The buffer is one PDPW16KD of 512 x 36 with its output register (``slot_buffer_bank``). A word holds the IQ word in bits 31:0, the flag in bit 32 and the slot bits in bits 34:33. The middle stage copies each word and its valid, and holds the word from the valid on, because the gain stage of B can change its outputs two cycles after it. The write side writes the copy in the next cycle at the write count and moves the count two cycles after the write. A word is therefore seen at the head only through a read that followed its write, never through one that met the write on the same clock edge, where the block's read data is not defined. The read pointer moves only at words of the gate, which come at least 8 cycles apart, and the head flags are stale for three cycles after a move, so the gate never sees a stale flag.

===================== ========================================== ======================================================
Word at the gate      Head of the buffer                         Result
===================== ========================================== ======================================================
flagged, looped slot  flagged word with equal slot bits          head sent and taken, the slot is aligned
flagged, other cases  anything                                   buffer emptied, slot not aligned
other, aligned slot   word without the flag                      head sent and taken
other, aligned slot   empty, or a flagged word                   zero sent, nothing taken
other, not aligned    word without the flag                      taken and dropped
other, not aligned    empty, or a flagged word                   nothing taken
===================== ========================================== ======================================================

The buffer is emptied by setting the read pointer to the write count. A looped slot that is not aligned sends zeros, and a slot that is not looped sends its decimated words or zeros as its enable says. Dropping the unflagged words through the rest of a slot that is not aligned removes the remainder of a TX slot that is still being written, which would otherwise stand at the head of the next RX slot and keep it from aligning. A flagged word stops the dropping, because every flagged word written after the emptying belongs to a later slot. The slot bits keep a stale flagged word from aligning with the wrong slot. A TX slot cut short by a moved advance leaves the next slot's flagged word where the last words are due, and the aligned slot sends zeros there without taking it. An RX slot cut short by a smaller RX_DELAY leaves the rest of its TX slot at the head, so the looped slot after it sends zeros and the one after that aligns again. A TX slot lengthened by a smaller TX_ADVANCE likewise leaves words at the head, so the looped slot after it sends zeros and the one after that aligns again. The first slot of a timeline is looped on both sides when its configuration says so, and its TX chain, which sends it with its enable clear, returns zeros through the loop.

The flagged gained word of a slot leaves the gain stage 3 cycles after the nominal boundary, less 2 x TX_ADVANCE, and the RX gate reports the flagged decimated word 144 cycles (A) or 83 cycles (B) after the nominal boundary, plus 2 x RX_DELAY. The TX side thus leads by 2 x TX_ADVANCE + 2 x RX_DELAY + 141 cycles (A) or + 80 (B), and a word shows at the head 6 cycles after it leaves the gain stage, so the flagged word is always there in time. At most 137 words (A) or 266 words (B) are held.

The RX gate loads ``boundary_loop`` with its other boundary settings. It reports each word that it emits to the buffer (``loop_first``, ``loop_next``) with the slot's loop bit and slot bits, and emits the buffer's word where the buffer takes one. Valid, flag and slot number are those of the decimated words, so the uplink and the power meter see the usual timing, and received power is always that of the decimated samples.

``bash tb/unit/loop_smoke.sh`` runs a TX chain, its loop buffer and an RX chain of each variant through seven slots, of which slots 3, 4 and 6 are looped, at an advance and a delay of 0 or 511 in all four pairs. It checks that every looped slot returns its gained words in order, and that the DAC carries the zero code through the looped slots and elsewhere the output of a chain without the loop, sample for sample within one cycle at each edge. With ``--plant`` it clears the RX loop bit of slot 3 in one run and sets the TX loop bit of slot 5 in another, and passes only when both runs fail. The first of these also shows that slot 4 aligns again after an RX slot that was not looped. The script passed in both forms at ce37152. It is a smoke run outside ``flow/run_tests.py``, and the acceptance cases of the loop are not part of it.

================== ======== ======= ======== ======== ======= ========
Resource           A before A after A growth B before B after B growth
================== ======== ======= ======== ======== ======= ========
LUTs, whole design 28,931   29,197  266      19,531   19,697  166
LUTs, TX chains    7,660    7,812   152      3,860    3,938   78
LUTs, RX chains    7,056    7,068   12       3,348    3,352   4
LUTs, loop buffers 0        188     188      0        94      94
flip-flops         40,761   40,857  96       27,515   27,563  48
EBRs               84       88      4        73       75      2
multipliers        32       32      0        22       22      0
================== ======== ======= ======== ======== ======= ========

The figures come from the synthesized netlists of b943f99 (before) and dcd0d43 (after), counted by ``flow/count_resources.py`` (LUTs) and taken from ``utilization.txt`` (flip-flops, EBRs, multipliers) of ``make synth``. The rest of the design changed by −86 LUTs in A and −10 in B in the same synthesis. A TX chain grows by 38 LUTs in A, mostly the zeros at the mixer input, and a loop buffer takes 47 LUTs and 60 flip-flops, 36 of them in the middle stage. The loop buffers lie outside the units that ``flow/count_resources.py`` counts against the tenth for the gain and the received power, and the checked growth of ``flow/check_synth.py`` becomes 1,308 LUTs in A and 762 in B (1,149 and 696 before), within 1,705.8 and 955.1. Each RX stripe gives back the 47 flip-flops of the slot number and NCO frequency copies that it no longer needs (Floorplan chapter, IQ loop).

Latency
-------

The latency is fixed and counted in conv cycles. For the receive chain it runs from the boundary cycle to the cycle in which ``iq_first`` is high. For the transmit chain it runs from the boundary cycle to the strobe cycle in which ``dac_sample`` shows the flagged sample.

========== ===================== ===================== =================================
Chain      Variant A (cycles)    Variant B (cycles)    Path
========== ===================== ===================== =================================
rx_chain   145                   84                    boundary to ``iq_first``
tx_chain   170                   100                   boundary to flagged DAC sample
========== ===================== ===================== =================================

The totals are made up as below. A decimating stage with M unique coefficients, input period P cycles and n products per multiplier per output takes (2M − 1)P + n + 6 cycles, because its flagged output waits for the 2M − 1 inputs after the centre. An interpolating stage takes MP + n + 7 − P/2 cycles, because the flagged input leaves as the even output of the job that the input M samples later starts.

=============================== ============ ============
Receive part                    Variant A    Variant B
=============================== ============ ============
NCO and mixer                   8            8
stage 0                         16           19
stage 1                         32           56
stage 2                         88
gate register                   1            1
total                           145          84
=============================== ============ ============

=============================== ============ ============
Transmit part                   Variant A    Variant B
=============================== ============ ============
gate, sample pick and register  3            3
gain stage                      18           10
first (sharp) interpolator      89           57
second interpolator             33           20
third interpolator              17
NCO and mixer                   9            9
``dac_sample`` register         1            1
total                           170          100
=============================== ============ ============

The timer sends each TX boundary G cycles earlier than release 1.0 did, so the flagged sample still leaves the DAC 152 cycles (A) or 90 (B) after the nominal boundary at advance 0. The testbenches check these figures as fixed latencies, not from the first non-zero sample.

Filter design
-------------

Each stage is an equiripple halfband whose passband edge is the occupied band edge B and whose stopband starts at F/2 − B, where F is the stage's input rate. Only that stopband folds onto the occupied band when the stage halves the rate. The integer set keeps the tap sum exactly 2^17, and a unit-step search on every tap but the innermost recovers most of the rounding loss. ``python3 model/design.py --check`` derives the sets again and compares them with ``model/coefficients.py``.

======= ====== ============ ========== ============== ===== ===================
Variant Stage  Input rate   Passband   Stopband from  M     Stopband, integer
======= ====== ============ ========== ============== ===== ===================
A       0      61.44 Msps   2.25 MHz   28.47 MHz      2     −80.7 dB
A       1      30.72 Msps   2.25 MHz   13.11 MHz      3     −83.5 dB
A       2      15.36 Msps   2.25 MHz   5.43 MHz       5     −71.8 dB
B       0      61.44 Msps   4.68 MHz   26.04 MHz      3     −81.8 dB
B       1      30.72 Msps   4.68 MHz   10.68 MHz      6     −80.1 dB
======= ====== ============ ========== ============== ===== ===================

Each M is the smallest that keeps the cascade above 70 dB. One coefficient fewer in any stage drops the cascade below 70 dB, to 37.5, 59.9 and 60.2 dB for stages 0 to 2 of A and to 55.0 and 69.4 dB for stages 0 and 1 of B. A halfband's passband ripple equals its stopband ripple, so the ripple stays at a few thousandths of a dB.

.. include:: dsp_coefficients.inc

Coefficient package
-------------------

The package ``dsp_coefficients_pkg`` (``rtl/dsp/dsp_coefficients_pkg.sv``) and the ROM ``nco_table`` (``rtl/dsp/nco_table.sv``) are written by ``python3 model/generate_rtl.py`` from ``model/coefficients.py`` and ``model/nco.py``, together with the coefficient tables above. They must not be edited by hand.

Stages are numbered in receive order. Element j of a stage's unique coefficients is tap h[2j] and its mirror h[4M − 2 − 2j], at offsets ±(2M − 1 − 2j) from the centre, so element 0 is the outermost tap. The centre tap is ``CENTER_TAP`` and needs no multiplier.

=========================== ================================== ==========================================
Name                        Type                               Contents
=========================== ================================== ==========================================
``COEFFICIENT_BITS``        ``int``                            18
``CENTER_TAP``              ``int``                            65,536
``MAX_STAGES``              ``int``                            3
``MAX_UNIQUE``              ``int``                            largest M of any stage (6)
``A_STAGES``, ``B_STAGES``  ``int``                            3 and 2
``X_UNIQUE_s``              ``int``                            M of stage s of variant X (A or B)
``X_TAPS_s``                ``int``                            4M − 1
``X_COEFFICIENTS_s``        ``logic [18*M-1:0]``               element j in bits ``[18*j +: 18]``, signed
``stage_count(a)``          function, ``int``                  stages for a antennas
``unique_count(a, s)``      function, ``int``                  M of stage s
``tap_count(a, s)``         function, ``int``                  4M − 1
``coefficient(a, s, j)``    function, ``logic signed [17:0]``  element j of stage s, zero out of range
=========================== ================================== ==========================================

The coefficient vectors are flat because Icarus Verilog 13 does not accept packed-array parameters. The functions are constant functions, so they can set localparams inside generate loops under Verilator, Yosys ``read_slang`` and Icarus Verilog, for example ``localparam logic signed [17:0] C = dsp_coefficients_pkg::coefficient(ANTENNAS, s, j);``. The package turns off Verilator's ``UNUSEDPARAM`` warning for its own constants because every design uses only part of them.

``nco_table`` has the ports ``clock``, ``address[9:0]`` and ``data[15:0]``. The output is registered, so data follows the address by one clock, and Yosys maps the ROM to one DP16KD.

Figures
-------

The figures are made by ``python3 model/test_model.py --record runs/model-figures.md``. Alias rejection in the receive chain is the lowest passband gain over the highest gain at any input frequency that folds onto the occupied band, and the same set of frequencies gives the images of the transmit chain at 61.44 Msps. The grid figure evaluates the integer taps at 400,001 frequencies. The bit-exact figures drive tones through the model at the band edges, the middle of every alias band and the worst grid frequency, and measure coherent FFT bins. The mixer image figure places the intermediate frequency so that the image of an in-band tone lands on each of those frequencies.

======= ========= ======================================== ============
Variant Direction Figure                                   Value
======= ========= ======================================== ============
A       RX        alias rejection, grid                    73.26 dB
A       RX        alias rejection, bit-exact               73.21 dB
A       RX        mixer image, bit-exact                   73.18 dB
A       RX        passband ripple, grid                    0.0058 dB
A       TX        image rejection, bit-exact               73.32 dB
A       TX        passband ripple, bit-exact               0.0056 dB
B       RX        alias rejection, grid                    81.11 dB
B       RX        alias rejection, bit-exact               81.00 dB
B       RX        mixer image, bit-exact                   81.08 dB
B       RX        passband ripple, grid                    0.0025 dB
B       TX        image rejection, bit-exact               81.41 dB
B       TX        passband ripple, bit-exact               0.0015 dB
A, B    RX, TX    NCO worst spur                           −74.35 dBc
======= ========= ======================================== ============

The targets are at least 70 dB of rejection and at most 0.1 dB of ripple. Every figure meets them. The NCO spur is held to the same 70 dB because it can land in the occupied band.

The worst NCO spur is −74.35 dBc, at frequency word 0x012C0000. With the earlier 12-bit address it was −68.32 dBc for every word whose bits 19:0 are ``20'h80000`` (odd multiples of 7.5 kHz): the address alternated between two table steps, and the half-step phase error gave a spur 30.72 MHz from the carrier. In the receive chain that spur moved the mixer image of the real input into the occupied band for an intermediate frequency near 15.36 MHz, and in the transmit chain it reached the DAC.

Verification
------------

``python3 model/test_model.py`` prints the figures above and checks that the generated files match the generator, that the coefficient rules hold and that the sets come from the design. It compares the quarter-wave folding with direct sine and cosine at all 8,192 addresses and compares the bit-exact chains with a float reference that uses the same table and taps. The float reference must stay within the rounding bound of the chain (2.95 LSB receive and 3.37 LSB transmit in A, 2.06 and 2.22 LSB in B). It checks that a one-sample shift of input and boundary shifts every output by one sample and runs the transmit gate rules on small FIFO streams. One of them is a backlog of 2,304 stale entries in A, which one discard per cycle clears within a slot and one every second cycle does not. It ends with ``N passed, N failed`` and exits non-zero on any failure.

``python3 model/make_vectors.py --antennas 4|2 --slot-cycles N --out DIR`` writes the unit testbench vectors, and the files under ``tests/cases/dsp/a`` and ``tests/cases/dsp/b`` are made this way with ``SLOT_CYCLES`` = 3,072. Cycle 0 is the first conv cycle after reset is released, ``strobe`` is high in even cycles and converter sample n is taken in cycle 2n. The model functions ``rx_chain``, ``tx_chain`` and ``tx_datapath`` in ``model/chain.py`` give expected uplink words for an ADC record and expected DAC samples for downlink IQ or FIFO entries.

=============== =========================== ==========================================================
File            Line format                 Contents
=============== =========================== ==========================================================
count.hex       32 bits                     record length, boundaries, words or entries, two-instance flag, and for TX the zeroed slots and errors
adc.hex         16 bits                     ADC sample per converter sample
boundary.hex    104 bits                    converter sample [103:72], link_up [65], enable [64], slot [62:48], frequency [47:16], phase [15:0]
steady.hex      1 bit                       ``boundary_steady`` per boundary
expected.hex    48 bits                     first [47], slot [46:32], IQ word [31:0]
unspecified.hex 1 bit                       per expected word, set where the word lies near a boundary that moved a stage phase (only in cases that have one)
power.hex       48 bits                     per closing boundary: whole [47], slot [46:32], power [31:0]
fifo.hex        68 bits                     push cycle [67:36], entry [35:0]
gain.hex        32 bits                     per boundary: saturated samples of the slot [31:16], ``boundary_gain`` [15:0]
dac.hex         16 bits                     expected DAC sample per converter sample, the flag of the first boundary at its own sample index
events.hex      20 bits                     per boundary: zeroed [16], sample errors [15:0]
pair.hex        32 bits                     cycle delay of the first and of the second instance (only in pair cases)
gain1.hex       32 bits                     as gain.hex, for the second instance of a pair case
dac1.hex        16 bits                     as dac.hex, for the second instance of a pair case
=============== =========================== ==========================================================

The files added for the gain and the power leave every older file as it was, so the vectors of the cases before them are unchanged. The power and gain cases draw their random data from a generator of their own for the same reason.

In a pair case each instance gets the whole stimulus delayed by its own number of cycles and the boundaries with its own gains, and its DAC stream is compared with its own file. A delay of 2 cycles more stands for an advance one converter sample smaller. The first and last eight samples of every transmit slot in the vectors stay below the gain limit, and ``make_vectors.py`` checks this, so that each step of the saturation count can be counted against its slot in a window that starts four IQ samples after the boundary. It also checks that ``tx_gain_rounding`` tells the specified gain stage apart from floor rounding and from a wrap in every slot where their outputs differ.

Boundaries that are not a multiple of 2R cycles apart are modelled with the job rule of the decimators (Halfband stages under Structure). A job starts on every input at an odd index from the latest flag and is centred 2M − 1 inputs back, so the count of words between two flags follows from the rule. Words whose filter windows reach a flag that moved a stage phase are marked in ``unspecified.hex`` and compared for their flag and slot only.

The model leaves two details of the transmit gate to the RTL, the cycle of each pop within its IQ-rate strobe and the start of discarding. It takes the discard rate as a parameter (``discard_rate``, 2 by default as in the RTL) and decides each discard in a cycle that is a multiple of the rate after the boundary. ``make_vectors.py`` makes the vectors at the RTL's rate and checks that every transmit vector gives the same result for pop offsets up to 2R + 5 cycles, discard delays up to 16 cycles and a discard rate of 1. The committed vectors are the same at rates 1 and 2. The first slot of every transmit case is disabled and the ADC input is zero before the first receive boundary, so no vector depends on the stage phases or the NCO before the first boundary.

``make -f tb/unit/Makefile.dsp`` builds ``tb/unit/rx_chain_tb.sv`` and ``tb/unit/tx_chain_tb.sv`` under Verilator for both variants and runs them on those vectors. Each testbench has two chains, the second driven with the first one's stimulus 2 cycles later, and prints PASS or FAIL per case and ``N passed, N failed``.

=================== ===========================================================================================
Case                Stimulus and check
=================== ===========================================================================================
rx_nco_switch       five slots across the slot number wrap with different NCO words and phases, one disabled
rx_offset           second chain 2 cycles later, identical words exactly 2 cycles later
rx_full_scale       full-scale square wave at the intermediate frequency, 16-bit saturation
rx_slot_length      a slot five IQ samples short, then one three samples long
tx_nco_switch       five slots across the slot number wrap with different NCO words and phases
tx_offset           second chain 2 cycles later, identical DAC stream exactly 2 cycles later
tx_stale_word       one extra stale word at a boundary, then the late marker, then good slots
tx_silent_marker    a silent marker between good slots
tx_link_down        ``boundary_link_up`` low for one slot with its data in the FIFO
tx_errors           error entries, an underrun, a missing slot and a disabled slot
tx_full_scale       full-scale IQ driving the mixer into saturation
rx_power_delay      receive delays 0, 1, 511, 0, 1 and 0 samples, changed between slots by 1, 510, 511 and 1 sample, every fourth slot disabled. Power records of every slot, whole at each delay where three boundaries are steady
rx_power_stop       full-scale square wave, the timeline stopped in a slot and restarted three slots later on the old grid, then stopped again and restarted 777 samples off it. Whole bits clear for the slot before each stop and the first slot after each restart, exact powers near 2^31 elsewhere
tx_gain_slots       two instances at advances 0 and 1 with different gains in every slot, among them 0, −32,768, −16,384 and 32,767
tx_gain_advance     two instances at advances 0 and 511 with different gains
tx_gain_rounding    x = +1, −1 and full scale on I and Q under g = 0, −32,768, −16,384, 1 and 32,767, the second instance at the same advance with the gains in reverse order
=================== ===========================================================================================

Every IQ word is compared with its first flag and slot, and the receive latency must be 145 cycles (A) or 84 (B) for every slot. Every power record is compared for its slot and whole bit, its power only when whole, and must come after its closing boundary and at most the receive latency plus 200 cycles later. Every power must be at most 2^31. The other records are counted against the model for information, because the interface leaves their power open. Each chain's records also pass a ``power_record`` on a sys clock of its own (7 ns), and 263 sys cycles after each record the testbench asks for its slot, which must match with the record's whole bit and power, and for another slot, which must not. A restart at the end of the case must leave nothing that matches. ``make -f tb/unit/Makefile.dsp`` builds the library cells of the crossing with the receive testbench. Every DAC sample is compared at the fixed transmit latency, 170 cycles (A) or 100 (B) after the boundary, and nothing else than zero may leave before it. ``+tx_latency=N`` replaces the figure for diagnosis. On a mismatch the testbench reports the latency at which the stream would match, if any. ``slot_zeroed`` and ``sample_error`` pulses and the steps of the chain's ``saturations`` count are counted per slot, the count must start at zero and step by one at most, and a read of an empty FIFO fails the case. A ``slot_silent`` pulse must come with ``slot_zeroed``, and its count per slot must be 1 exactly when the enable is set and the FIFO head at the boundary is the silent marker of that slot.

Two further benches drive a single chain without vectors. ``tb/unit/gain_boundary_tb.sv`` runs a ``tx_chain`` through boundaries 40 IQ samples apart, or 41, plus a step of 0 to P − 2 cycles, for every pair of consecutive steps and both sample parities, with random data, full-scale words and gains of 0, 1, 32,767, −32,768 and random values. Every gate sample (``gate_valid``) must leave the gain stage (``gained_valid``) exactly ``DELAY`` cycles later as y of its own x and its slot's gain, with its flag, and every interpolator output must equal that of a cascade of interpolators that lend nothing, fed with the same gained samples. ``tb/unit/power_boundary_tb.sv`` runs an ``rx_chain`` through three boundaries a slot apart and then a receive delay step of 1 to P − 1 converter samples either way, for every step, and compares every whole power record with the mean of its window's first S samples. In A it also fails when a counted sample finds a square of the previous one still requested in a whole window. Both print their counts and ``N passed, N failed``.

============ ======================================== ========================================
Bench        A                                        B
============ ======================================== ========================================
gain         513 boundaries, 21,200 gate samples,     129 boundaries, 5,328 gate samples,
             gaps of 4 to 14 cycles 64 times each,    gaps of 4 and 6 cycles 32 times each,
             last grant 8 cycles after the sample     last grant 4 cycles after the sample
power        93 boundaries, 31 whole records exact,   45 boundaries, 15 whole records exact
             no request taken over, last grant 12
             cycles after the sample
============ ======================================== ========================================

``tb/unit/interpolator_step_tb.sv`` (target ``step``) drives the interpolator cascade of a transmit chain with 40 IQ samples on one grid and 40 on another that starts 4 to P + 2 cycles after the last of them, four runs for every spacing, one of them with full-scale words. Two more cascades get each grid alone, with zeros on the same grid elsewhere. Every output of the last stage whose window ends at or before the last sample of the first grid must equal that of the first reference, and every output whose window starts at or after the flagged sample must equal that of the second, in the same cycle. The window reaches 49 converter samples either way in A and 27 in B, and an output leaves 139 cycles (A) or 77 (B) after the input it is centred on. In A 17,120 outputs and in B 4,208 are compared (``make -f tb/unit/Makefile.dsp step`` at d858e67).

The figures are from ``make -f tb/unit/Makefile.dsp gain power`` on the RTL of fa63e0d. The gain bench also passes with boundaries 2 IQ samples apart and fails with boundaries 1 sample apart, which put two short gaps together and which the timer never sends.

Structure
---------

Both chains are built from the modules below, all on the conv clock. No unit stalls. Each one starts its work on a valid pulse and finishes a fixed number of cycles later, so a sample's latency does not depend on the data or on the FIFO.

========================= =====================================================================
Module                    Contents
========================= =====================================================================
``rx_chain``              NCO, mixer, decimators in receive order, gate
``tx_chain``              ``tx_gate``, interpolators in transmit order, NCO, mixer
``tx_gate``               slot decision, prefetch FIFO reading, IQ-rate phase
``halfband_decimator``    history, pair taps and output phase of one decimating stage  
``halfband_interpolator`` history, pair taps and output order of one interpolating stage  
``halfband_mac``          time-shared multiply-accumulate of one stage, both rails, and other units'
                          products in its idle cycles (gain, A power squares)
``nco``                   phase accumulator, quarter-wave folding, ``nco_table``
``dsp_multiplier``        18 x 18 signed multiplier with registered operands and product
``gain_stage``            transmit gain of both rails, its limit and the delay G
``power_meter``           window count, squares, sum and division of the received power
``power_record``          crossing of the power record into sys, latest record and its match
``loop_buffer``           middle stage, 512 x 36 buffer and read side of one antenna's IQ loop
========================= =====================================================================

Multipliers
~~~~~~~~~~~

Every multiply goes through ``dsp_multiplier``, whose product appears two cycles after its operands. For synthesis (the ``SYNTHESIS`` macro, which ``read_slang`` defines) it is a MULT18X18D with its A, B and output registers in use, so no fabric path runs through the multiplier array. Simulation uses two behavioural registers instead. Yosys must read the ECP5 cell declarations as a library before the chain sources, so that the MULT18X18D parameters are known (``read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v``, as in ``flow/synth.sh`` and ``flow/ooc/dsp/run.sh``).

A stage does its M multiplies per output and rail on one multiplier for both rails when its job period T allows 2M products, and on one multiplier per rail otherwise. T is the output period of a decimator and the input period of an interpolator.

======== ==================== ==== ========== ========== ============= =========
Variant  Unit                 M    P (cycles) T (cycles) Multipliers   n
======== ==================== ==== ========== ========== ============= =========
A        receive mixer             2          2          1             2
A        receive stage 0      2    2          4          1             4
A        receive stage 1      3    4          8          1             6
A        receive stage 2      5    8          16         1             10
A        transmit stage 0     5    16         16         1             10
A        transmit stage 1     3    8          8          1             6
A        transmit stage 2     2    4          4          1             4
A        transmit mixer            2          2          1             2
B        receive mixer             2          2          1             2
B        receive stage 0      3    2          4          2             3
B        receive stage 1      6    4          8          2             6
B        transmit stage 0     6    8          8          2             6
B        transmit stage 1     3    4          4          2             3
B        transmit mixer            2          2          1             2
======== ==================== ==== ========== ========== ============= =========

P is the input period and n the products per multiplier per output. A chain therefore uses 4 multipliers in variant A and 5 in variant B, in each direction, and the power meter adds a sixth to each receive chain of B.

Gain and power multiplies
~~~~~~~~~~~~~~~~~~~~~~~~~

The gain stage multiplies each rail by F = g + 2^15, which is g with its sign bit inverted, read as an unsigned 16-bit number. For every x and g, x + ((x × g + 2^14) >>> 15) equals (x × F + 2^14) >>> 15, so no addition of x follows the product and the result is bits 32 to 15 of x × F + 2^14, limited to 16 bits.

Both products of a sample are made on the multipliers of transmit stage 1, in cycles in which the stage's own jobs leave them idle (``aux_request`` and ``aux_grant`` of ``halfband_mac``). In A that stage has one multiplier for both rails, busy 6 cycles of every 8, which makes I and then Q. In B it has one multiplier per rail, busy 3 cycles of every 4, and each rail takes one product. The gain stage holds the sample and F from the gate sample on and requests from the next cycle, and a lane grants in any cycle in which it is idle. Three cycles after the grant the lane's term register holds 2 × x × F + 2^15, whose bits 33 to 16, limited to 16 bits, are the result. In B the result goes straight into the output register, which the first stage reads only with ``output_valid``. In A it goes into one of two result registers of its rail, chosen by the parity of the sample, and the output register takes both results of the sample in the cycle before ``output_valid``, because the next sample's products can be ready before the earlier sample leaves. Every sample therefore leaves exactly G cycles after its gate sample (18 in A, 10 in B) with its own value and its slot's gain. The gain register is loaded at the boundary, and no product of the sample before it uses the new gain, because F is held from the sample on. G is even, so boundaries and gate samples stay on strobe cycles.

Gate samples come P cycles apart (16 in A, 8 in B) in the phase of the chain's latest boundary. A boundary whose distance from the previous one is not a multiple of P puts an even number of cycles from 4 to P + 2 between the last sample before it and the first sample after it, and the later samples are P apart again. Two TX boundaries of a chain are at least 1,376 conv cycles apart. Boundaries of consecutive slots differ from a slot by at most 2 × 511 cycles of advance, the second boundary of a timeline comes at least 2,032 cycles after the start boundary at 3,072-cycle slots, and a stop and a new start need two CONTROL writes of 11.2 us each over SPI. A short gap is therefore always between two gaps of P. Transmit stage 0 lends nothing. The jobs of stage 1 are short and start twice as often, and at every spacing the last product of a sample is granted at most 8 cycles (A) or 4 cycles (B) after it, where G leaves 14 and 6 (``gain_boundary_tb`` below).

The power meter squares each output of the last stage and adds every square of a counted sample to the window sum. In A the squares are made on the last receive stage's multiplier, which its jobs leave idle 6 cycles of every 16, with the aux port of ``halfband_mac`` and no offset. In steady operation the multiplier takes I 1 cycle and Q 12 cycles after the sample, and the squares reach the sum 5 and 16 cycles after it. In B a ``dsp_multiplier`` takes I with the sample and Q in the next cycle, and the squares reach the sum 3 and 4 cycles after it. Between the previous sample's Q square and the flagged sample's I square, 3 cycles (A) or 2 (B) after the flagged sample, the sum moves to the divider and is cleared. After a boundary that moves the stage's job phase the squares can fall into the other window, but such a boundary is not steady and its windows are not whole. A counted sample never finds a square of the previous sample still requested, at any receive delay step from any phase, and the Q square is granted at most 12 cycles after its sample, as in steady operation (``power_boundary_tb`` below). The divider shifts the sum right by k and divides it by the odd factor of S (15 at full size, 3 for ``SLOT_CYCLES`` = 3,072), one quotient bit per cycle, 35 cycles at full size. The record is latched about 39 conv cycles (A) or 38 (B) after the flagged sample leaves the last stage and reaches sys about 6 sys cycles later.

NCO
~~~

The accumulator steps on every sample valid, which is every strobe in the receive chain and every output of the last interpolator in the transmit chain. ``nco_table`` has one read port and is read twice per sample, for cos in the cycle of the sample valid and for −sin in the next. The cos address is taken from the load phase or from a register that holds the accumulator plus the frequency word, which is updated in the cycle after each step. The −sin address of a phase is the complement of its cos address, so the second read takes the complement of the registered first address. The table output goes straight into a register, because the DP16KD clock-to-out is about 4.1 ns, then through a second register, because the table's EBR row and the mixer's multiplier can lie on opposite sides of the slot band, and the sign is applied one register later. The value is cos 4 cycles after the sample valid and −sin 5 cycles after, so samples must be at least 2 cycles apart. Outside those two cycles the value is not specified. The mixers take −sin rather than sin, so both products of a sample are added. The 2048-entry table fills two DP16KD.

The receive mixer multiplies the held ADC sample by cos and then by −sin, and rounds each product to 18 bits as it leaves the multiplier. The transmit mixer multiplies I by cos and Q by −sin, adds both products and the rounding constant, and saturates to 16 bits. ``dac_sample`` is loaded on the clock edge that starts a strobe cycle.

Halfband stages
~~~~~~~~~~~~~~~

A stage keeps its input history in a flip-flop shift register that moves on each input, and hands the two taps of each coefficient pair to ``halfband_mac``. A job needs the pairs as they were in its start cycle and takes one 19-bit pair sum per cycle. The multiplier takes 18 bits, so a sum s enters as s >>> 1 and its low bit adds the coefficient once more: c s = 2c (s >>> 1) + s[0] c. Each step has its own register (pair, multiplier operands, product, term, accumulator, saturated result). The accumulator starts each rail from the centre tap and rounding term, which is (x + 1) <<< 16 for a decimator with centre sample x and 2^15 for an interpolator, so no separate addition is needed. A job's result is ready n + 5 cycles after it starts. The accumulator is 40 bits wide and never overflows.

A decimator's history moves during a job, so its MAC adds all M pairs of both rails at the start and loads the sums into a rotator. An interpolator's history moves only when a job starts, and the newest entry, which the first stage can replace between starts, is read only in the start cycle (Irregular boundaries below), so its MAC (``START_EVERY_INPUT``) picks the two taps of the next product from the live history one cycle ahead and adds them after the register. The pick is a multiplexer on a registered index (``following``), which holds the position plus one while that is still a product and 0 otherwise, and is forced to 0 in a start cycle. It replaced a compare on the position register followed by a priority chain, which took six logic levels and left A seed 4 of release 1.3 with 0.78 ns of slack in chain 2's first transmit stage. In the netlist of ``make synth VARIANT=A`` at 09394de the pick of chain 2's first transmit stage takes four LUT levels, and the checked LUT growth of ``flow/check_synth.py`` is 1,124 in A and 677 in B, against 1,680 and 804 at bb8a5d2. Out of context (``SEED=1 flow/ooc/dsp/run.sh tx a``) the transmit chain of A then reaches 203.96 MHz, limited by the sine table's block RAM output into its first register. Both give the same sum in every busy cycle, and neither is read while the lane is idle. The interpolator's MAC also takes its base as the constant 1 (``FIXED_BASE``) and carries no job tag (``TAGGED`` clear), because its odd outputs never carry the flag.

A decimator starts a job when an input with an odd index arrives, the index being counted from the latest flagged sample to enter the stage. The sample 2M − 1 places back, which is the centre, then has an even index, and the flagged sample is always a centre. Counting from the flag's entry rather than from the centre keeps two jobs at least two inputs apart when a boundary moves by an odd number of stage inputs.

An interpolator starts a job on every input that comes while its multipliers issue no product of an earlier job (in steady operation every input) and computes the odd output from the 2M newest inputs. The even output of the same job is the history sample M places back. It leaves half an input period before the odd output and is taken from wherever that sample sits in the history by then, so each stage emits evenly spaced outputs at twice its input rate.

Reset and flip-flop budget
~~~~~~~~~~~~~~~~~~~~~~~~~~

Reset clears every history, because the first job after a reset reads its whole window before the window is refilled, and samples before reset count as zero (Halfband stages above). The clear is a synchronous one from the chain's own ``stage_reset`` copy, which synthesis merges into one net for all stages of a chain. The pair registers, the rotator, the base pipeline, the terms and the accumulators have no reset, because each is loaded at a job start before it is read. The valid, first and last flags of the pipeline are reset. Taking the history clear off LSR would save at most one logic tile a stripe, since a chain has only a few clock and LSR sets, and it would change the first outputs after a reset.

The floorplan budget packs each stripe's flip-flops by control set (Budget section of the Floorplan chapter), and in the chain stripes of A the count of flip-flops sets the need, with only 15 to 17 tiles lost to control sets. Each transmit stage dropped its rotator (n sums of 19 bits, against two tap registers of 18 bits), its base pipeline (five registers of 19 bits) and its job tag line, which takes 592 flip-flops off each transmit chain. A receive stage keeps its rotator, because its history moves during a job, and its base pipeline, because its jobs overlap in stage 0.

The figures below are from ``python3 flow/check_floorplan.py --netlist A=build/A/synth/qru.json --netlist B=build/B/synth/qru.json`` on the netlists of ``make synth`` at commits 94db082 (before) and 2b04da7 (after). The tiles are logic tiles needed against the 60% headroom.

============== ============ ============ ============ ============ =============
Stripe (A)     Flip-flops   Flip-flops   Tiles needed Tiles needed Logic tiles
               before       after        before       after
============== ============ ============ ============ ============ =============
chain 0 TX     2,910        2,318        383 (57%)    306 (45%)    677
chain 1 TX     2,910        2,318        383 (70%)    306 (56%)    550
chain 2 TX     2,910        2,318        383 (68%)    306 (54%)    562
chain 3 TX     2,910        2,318        383 (62%)    306 (49%)    620
chain 0 RX     3,291        3,291        429 (72%)    427 (71%)    600
chain 1 RX     3,291        3,291        429 (72%)    427 (71%)    600
chain 2 RX     3,291        3,291        429 (66%)    427 (66%)    650
chain 3 RX     3,291        3,291        429 (68%)    427 (68%)    631
DSP region     24,804       22,436       3,234 (66%)  2,920 (60%)  4,890
============== ============ ============ ============ ============ =============

In B the TX stripes went from 361 to 296 tiles (at most 31% and 25%), the RX stripes from 415 to 414 and the DSP region from 1,547 to 1,415 (32% to 29%). The DSP region of A is within the headroom by 14 tiles.

The RX stripes of A stay above it. Their 3,291 flip-flops fill 412 tiles even when packed perfectly, against 360 to 390 allowed, and the decimator histories and rotators hold 1,712 of them. A decimator's history cannot lose its clear or its taps without changing outputs after a reset or after a boundary that moves the stage phase, so the RX stripes need a different history store or wider stripes.

The same commits changed the checked LUT growth of ``flow/check_synth.py`` from 1,997 to 1,885 in A and from 967 to 899 in B. Out of context (``SEED=1 flow/ooc/dsp/run.sh tx|rx a|b``) the transmit chains reach 182.62 MHz (A) and 178.64 MHz (B) against the unit target of 164 MHz, limited by the pick of the first stage's next taps, and the receive chains 208.07 and 206.91 MHz.

Transmit gate
~~~~~~~~~~~~~

The gate restarts its IQ-rate phase at every boundary and takes sample j in cycle 2 + 2Rj after the boundary. Every pop is decided one cycle ahead. The decision is taken from the FIFO head in an even cycle after the boundary and registered, and the pop is made in the odd cycle that follows. ``prefetch_read`` is therefore one LUT from registers (the pending pop, the two registered boundary results and the FIFO's own ``prefetch_empty``), and the FIFO's read logic never waits for the gate's compares. Boundaries come on strobe cycles, which are even cycles after the previous boundary, so a pop never falls in a boundary cycle and the head seen at a boundary is the one left by the last pop.

=========================== ============================================= ==============
Pop                         Decided in cycle                              Made in cycle
=========================== ============================================= ==============
marker of an accepted slot  0, the boundary (compare registered)          1
sample j                    2 + 2Rj, the pick                             3 + 2Rj
discarded entry             every even cycle from 2 on while discarding   the next one
=========================== ============================================= ==============

Cycles are counted from the boundary. In the boundary cycle the head is compared with ``boundary_slot`` and checked for a marker that is not silent, and both results are registered together with the enable and ``boundary_link_up``. The slot is decided from these registers in cycle 1, where the marker is popped and the slot results are registered. Sample 0 is picked in cycle 2, and the FIFO must present the entry behind the marker in the cycle after the marker's pop. ``async_fifo`` does this when the entry has reached its block RAM stage, about three conv cycles after it was written, which holds while the FIFO is kept filled ahead of the gate. A picked entry stays at the head for one more cycle and is popped then.

=================== ================================================================= ================
Result              Pulses when                                                       Cycle
=================== ================================================================= ================
``slot_zeroed``     the slot is sent as zeros for any reason other than an underrun   2
``slot_silent``     the enable is set and the head is the silent marker of slot m     2
``sample_error``    a data entry has the error bit, or the FIFO underruns             with the sample
=================== ================================================================= ================

When a marker for one of slots m + 1 to m + 15 reaches the head, discarding stops one cycle later from a register. Nothing can be popped in between, because the marker is not discarded and no slot is being sent. A zeroed slot can leave its marker and S data entries to discard within its 2RS cycles, so discarding must pop more often than once every 2R cycles. At one pop every second cycle they take 1/R of the slot.

The window of slots m + 1 to m + 15 is set up at the boundary as two bounds and a wrap bit, which reduces each discard decision to two 15-bit comparisons. A marker found where a data entry is due is treated as an underrun, and the discarding that follows keeps it at the head if it is for one of slots m + 1 to m + 15.

Before the first boundary after reset the gate issues no samples. The stages keep their reset history and ``dac_sample`` stays 0, which is the output that zero samples would give.

Irregular boundaries
~~~~~~~~~~~~~~~~~~~~

A boundary that moves the IQ-rate phase can deliver two samples to a stage less than one job apart. The newer sample then starts no job and gets no odd output, so the older job runs to its end and its odd output leaves on time. A stage that sees no input within the even delay in steady operation (transmit stage 1 of A and stage 0 of B) starts no job either for an input that comes within that delay of the last job's input. The history therefore never moves more often than in steady operation before an even output leaves. In the last stage of either variant it can move once less, and the even output is then read one entry shallower. After the first stage such a sample is dropped. In the first stage it can be the flagged sample, so it replaces the newest history entry without a shift, and in A the stage keeps the newest Q sample of the running job apart, because the shared multiplier reads it only after its I products. Such a sample gets no even output either. Samples that start a job are more than half an input period apart, so an even output never leaves ahead of or with the previous sample's odd output, which would put the two into the next stage's history out of order. Nothing stalls and no latency changes. Every stage output whose filter window lies on one side of the step is exact, and only words whose windows span the step differ from the model (Strobes and boundaries above). ``runs/interpolator-step.md`` shows this for every spacing from 4 to P + 2 cycles. Out-of-context resource use and timing of each chain are recorded in ``runs/ooc-dsp.md``.
