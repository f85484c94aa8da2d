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

The run ended with 41 passed, 0 failed.
