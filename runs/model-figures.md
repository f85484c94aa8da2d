# Model figures

Made by `python3 model/test_model.py --record runs/model-figures.md` from the committed coefficient sets and NCO table.

| Variant | Direction | Figure | Value | Result |
|---|---|---|---|---|
| A | RX | alias rejection, grid | 73.26 dB (at least 70) | pass |
| A | RX | alias rejection, bit-exact tones | 73.19 dB (at least 70) | pass |
| A | RX | mixer image, bit-exact tones | 73.28 dB (at least 70) | pass |
| A | RX | passband ripple, grid | 0.0058 dB (at most 0.1) | pass |
| A | RX | passband ripple, bit-exact tones | 0.0056 dB (at most 0.1) | pass |
| A | TX | image rejection, grid | 73.26 dB (at least 70) | pass |
| A | TX | image rejection, bit-exact tones | 73.31 dB (at least 70) | pass |
| A | TX | passband ripple, bit-exact tones | 0.0056 dB (at most 0.1) | pass |
| B | RX | alias rejection, grid | 81.11 dB (at least 70) | pass |
| B | RX | alias rejection, bit-exact tones | 80.90 dB (at least 70) | pass |
| B | RX | mixer image, bit-exact tones | 80.91 dB (at least 70) | pass |
| B | RX | passband ripple, grid | 0.0025 dB (at most 0.1) | pass |
| B | RX | passband ripple, bit-exact tones | 0.0015 dB (at most 0.1) | pass |
| B | TX | image rejection, grid | 81.11 dB (at least 70) | pass |
| B | TX | image rejection, bit-exact tones | 81.39 dB (at least 70) | pass |
| B | TX | passband ripple, bit-exact tones | 0.0014 dB (at most 0.1) | pass |
| A and B | RX, TX | NCO worst spur | worst spur -74.35 dBc at word 0x012C0000 (at least 70 dB down) | pass |

The transmit gain and the received power give the figures below. The spur is the DAC level at the NCO frequency against the tone, a 1 MHz IQ tone of amplitude 32,767 through the gain stage and the transmit chain. A power reading is 10 log10(P / 2^30) over one full-length window (S = 3,840 in A, 7,680 in B), for a complex tone of 16-bit samples into the window and for a real ADC tone through the receive chain.

| Variant | Figure | Value | Result |
|---|---|---|---|
| A | carrier-centre spur, full-scale tone, g = -16,384 (-6.02 dB) | -92.3 dBc with half-up rounding, -92.3 dBc with floor rounding (tone at -6.02 dBFS) | no target |
| A | carrier-centre spur, full-scale tone, g = -32,440 (-40.0 dB) | -101.7 dBc with half-up rounding, -53.4 dBc with floor rounding (tone at -39.99 dBFS) | no target |
| A | power reading, tone at 0 dBFS | -0.0000 dBFS from the window alone, -0.0020 dBFS through the receive chain (passband -0.0020 dB) | pass (within 0.1 dB) |
| A | power reading, tone at -20 dBFS | -20.0000 dBFS from the window alone, -20.0019 dBFS through the receive chain (passband -0.0020 dB) | pass (within 0.1 dB) |
| A | power reading, tone at -40 dBFS | -39.9999 dBFS from the window alone, -40.0026 dBFS through the receive chain (passband -0.0020 dB) | pass (within 0.1 dB) |
| A | power reading, tone at -60 dBFS | -59.9949 dBFS from the window alone, -59.9990 dBFS through the receive chain (passband -0.0020 dB) | pass (within 0.1 dB) |
| B | carrier-centre spur, full-scale tone, g = -16,384 (-6.02 dB) | -92.9 dBc with half-up rounding, -92.9 dBc with floor rounding (tone at -6.02 dBFS) | no target |
| B | carrier-centre spur, full-scale tone, g = -32,440 (-40.0 dB) | -106.6 dBc with half-up rounding, -53.3 dBc with floor rounding (tone at -39.99 dBFS) | no target |
| B | power reading, tone at 0 dBFS | -0.0000 dBFS from the window alone, 0.0002 dBFS through the receive chain (passband +0.0002 dB) | pass (within 0.1 dB) |
| B | power reading, tone at -20 dBFS | -20.0000 dBFS from the window alone, -19.9996 dBFS through the receive chain (passband +0.0002 dB) | pass (within 0.1 dB) |
| B | power reading, tone at -40 dBFS | -39.9999 dBFS from the window alone, -39.9990 dBFS through the receive chain (passband +0.0002 dB) | pass (within 0.1 dB) |
| B | power reading, tone at -60 dBFS | -59.9949 dBFS from the window alone, -59.9909 dBFS through the receive chain (passband +0.0002 dB) | pass (within 0.1 dB) |

At g = -16,384 every product is a whole or a half LSB. Half-up rounding moves the odd samples up by half an LSB and floor rounding moves them down by as much, so the two spurs are equal. At g = -32,440 the products fall evenly between LSBs, and floor rounding leaves its mean bias of half an LSB on I and Q.

The run ended with 67 passed, 0 failed.
