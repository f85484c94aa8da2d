"""Alias rejection, image rejection, ripple and NCO spur figures."""

import numpy as np

from . import coefficients, nco
from .chain import rx_stages, tx_datapath, Boundary
from .nco import nco_phases, nco_sin_cos

RECORD = 16384
WARMUP = 4096
AMPLITUDE = 16000


def stage_response(unique, frequency, rate):
    w = 2 * np.pi * np.asarray(frequency) / rate
    response = np.full(w.shape, float(coefficients.CENTER_TAP))
    for i, value in enumerate(reversed(unique), start=1):
        response += 2 * value * np.cos((2 * i - 1) * w)
    return response / coefficients.TAP_SUM


def chain_response(antennas, frequency):
    """Magnitude of the decimator cascade at a 61.44 Msps input frequency in MHz."""
    response = np.ones(np.shape(frequency))
    for stage, unique in enumerate(coefficients.STAGES[antennas]):
        rate = coefficients.stage_input_rate_mhz(antennas, stage)
        response = response * stage_response(unique, frequency, rate)
    return np.abs(response)


def band_masks(antennas, frequency):
    edge = coefficients.OCCUPIED_EDGE_MHZ[antennas]
    output = coefficients.output_rate_mhz(antennas)
    order = np.round(frequency / output)
    offset = frequency - order * output
    passband = np.abs(frequency) <= edge
    alias = (np.abs(offset) <= edge) & (order != 0)
    return passband, alias


def grid_figures(antennas, points=400001):
    """Float figures of the integer taps on a dense grid.

    Every frequency that folds onto the occupied band is an alias in the
    receive chain and an image in the transmit chain, so one grid gives both.
    """
    half = coefficients.CONVERTER_RATE_MHZ / 2
    frequency = np.linspace(-half, half, points)
    magnitude = chain_response(antennas, frequency)
    passband, alias = band_masks(antennas, frequency)
    worst = np.argmax(np.where(alias, magnitude, 0))
    rejection = 20 * np.log10(magnitude[passband].min() / magnitude[worst])
    ripple = 20 * np.log10(magnitude[passband].max() / magnitude[passband].min())
    return {"rejection": rejection, "ripple": ripple, "worst_frequency": frequency[worst]}


def bin_frequency(bin_index):
    return bin_index * coefficients.CONVERTER_RATE_MHZ / RECORD


def word_of_bin(bin_index):
    return (bin_index * (1 << 32) // RECORD) & 0xFFFFFFFF


def rx_tone_response(antennas, tone_bin, nco_bin):
    """Complex output spectrum of the bit-exact receive chain for a real tone."""
    rate = coefficients.rate_change(antennas)
    count = WARMUP + RECORD + 512
    n = np.arange(count)
    adc = np.round(AMPLITUDE * np.cos(2 * np.pi * tone_bin * n / RECORD)).astype(np.int64)
    boundary = Boundary(0, 0, True, word_of_bin(nco_bin), 0)
    i, q, _, position = rx_stages(antennas, adc, [boundary])
    start = np.searchsorted(position, WARMUP)
    length = RECORD // rate
    y = i[start:start + length] + 1j * q[start:start + length]
    if len(y) != length:
        raise RuntimeError("receive record too short")
    return np.fft.fft(y) / length


def output_bin(antennas, input_bin):
    length = RECORD // coefficients.rate_change(antennas)
    return input_bin % length


def in_band(antennas, output_index):
    length = RECORD // coefficients.rate_change(antennas)
    signed = (output_index + length // 2) % length - length // 2
    return abs(signed * coefficients.output_rate_mhz(antennas) / length) <= \
        coefficients.OCCUPIED_EDGE_MHZ[antennas]


def edge_bin(antennas):
    length = RECORD // coefficients.rate_change(antennas)
    return int(np.floor(coefficients.OCCUPIED_EDGE_MHZ[antennas] * length
                        / coefficients.output_rate_mhz(antennas)))


def signed_bin(index, length):
    return (index + length // 2) % length - length // 2


def alias_targets(antennas):
    """Input bins, relative to the NCO, at the edges and middle of every alias band
    and at the worst alias of the grid."""
    rate = coefficients.rate_change(antennas)
    length = RECORD // rate
    edge = edge_bin(antennas)
    worst = grid_figures(antennas)["worst_frequency"]
    worst_bin = int(round(worst * RECORD / coefficients.CONVERTER_RATE_MHZ))
    targets = {worst_bin, -worst_bin}
    for k in range(1, rate // 2 + 1):
        for sign in (1, -1):
            for d in (-edge, -edge // 2, edge // 2, edge):
                t = sign * k * length + d
                if abs(t) < RECORD // 2:
                    targets.add(t)
    return sorted(targets)


def rx_measured(antennas, nco_bin=1540):
    """Bit-exact alias rejection, mixer image and ripple from tones.

    The NCO bin is a multiple of 4 so that the word has no bits below the
    table address and the NCO adds no spur to these figures.
    """
    rate = coefficients.rate_change(antennas)
    length = RECORD // rate
    edge = edge_bin(antennas)
    cache = {}

    def gain(if_bin, offset, measured_bin):
        key = (if_bin, offset)
        if key not in cache:
            cache[key] = rx_tone_response(antennas, if_bin + offset, if_bin)
        return abs(cache[key][measured_bin % length])

    offsets = sorted({-edge, -edge // 2, -3, 5, edge // 3, edge})
    gains = np.array([gain(nco_bin, d, d) for d in offsets])
    ripple = 20 * np.log10(gains.max() / gains.min())

    worst_alias = np.inf
    worst_image = np.inf
    for t in alias_targets(antennas):
        folded = signed_bin(t, length)

        # alias: a tone at the target itself
        if (-2 * nco_bin - t) % length != t % length:
            level = gain(nco_bin, t, t)
            worst_alias = min(worst_alias, 20 * np.log10(gain(nco_bin, folded, folded) / max(level, 1e-12)))

        # mixer image: pick an intermediate frequency whose image of an in-band tone lands on the target
        for d in range(edge, -edge - 1, -1):
            if (t + d) % 8 or (d - t) % length == 0:
                continue
            if_bin = (-(t + d) // 2) % RECORD
            wanted = gain(if_bin, d, d)
            level = gain(if_bin, d, t)
            worst_image = min(worst_image, 20 * np.log10(wanted / max(level, 1e-12)))
            break
    return {"alias": worst_alias, "image": worst_image, "ripple": ripple}


def tx_tone_spectrum(antennas, tone_bin, nco_bin):
    rate = coefficients.rate_change(antennas)
    length = RECORD // rate
    warm = WARMUP // rate
    j = np.arange(warm + length + 64)
    phase = 2 * np.pi * tone_bin * j / length
    iq_i = np.round(AMPLITUDE * np.cos(phase)).astype(np.int64)
    iq_q = np.round(AMPLITUDE * np.sin(phase)).astype(np.int64)
    count = (warm + length + 64) * rate
    boundary = Boundary(0, 0, True, word_of_bin(nco_bin), 0)
    dac = tx_datapath(antennas, iq_i, iq_q, 0, [boundary], count)
    record = dac[warm * rate:warm * rate + RECORD].astype(np.float64)
    return np.fft.fft(record) / RECORD


def tx_measured(antennas, nco_bin=1540):
    """Bit-exact image rejection and ripple at the 61.44 Msps DAC output."""
    rate = coefficients.rate_change(antennas)
    length = RECORD // rate
    edge = edge_bin(antennas)
    worst_image = np.inf
    gains = []
    worst = grid_figures(antennas)["worst_frequency"]
    worst_offset = signed_bin(int(round(worst * RECORD / coefficients.CONVERTER_RATE_MHZ)), length)
    for d in sorted({-edge, -edge // 2, -3, 5, edge // 3, edge, worst_offset, -worst_offset}):
        spectrum = tx_tone_spectrum(antennas, d, nco_bin)
        wanted_bin = (nco_bin + d) % RECORD
        wanted = abs(spectrum[wanted_bin])
        gains.append(wanted)
        mirror = (-wanted_bin) % RECORD
        for k in range(1, rate):
            image_bin = (wanted_bin + k * length) % RECORD
            if image_bin == mirror:
                continue
            level = abs(spectrum[image_bin])
            worst_image = min(worst_image, 20 * np.log10(wanted / max(level, 1e-12)))
    gains = np.array(gains)
    return {"image": worst_image, "ripple": 20 * np.log10(gains.max() / gains.min())}


def blackman_harris(count):
    n = np.arange(count)
    return (0.35875 - 0.48829 * np.cos(2 * np.pi * n / count)
            + 0.14128 * np.cos(4 * np.pi * n / count) - 0.01168 * np.cos(6 * np.pi * n / count))


def nco_spur(word, phase=0, count=1 << 16):
    """Worst spur of the complex NCO output in dBc.

    A word whose period divides the record is measured with a rectangular
    window, so every spur sits on a bin. Other words use a Blackman-Harris
    window (92 dB sidelobes) and four-fold zero padding.
    """
    address = nco_phases(count, [(0, word, phase)])
    sine, cosine = nco_sin_cos(address)
    z = (cosine + 1j * sine) / 32767.0
    if word % ((1 << 32) // count) == 0:
        power = np.abs(np.fft.fft(z)) ** 2
        guard = 0
    else:
        padding = 4
        power = np.abs(np.fft.fft(z * blackman_harris(count), padding * count)) ** 2
        guard = 5 * padding
    peak = int(np.argmax(power))
    distance = (np.arange(len(power)) - peak) % len(power)
    others = power[(distance > guard) & (distance < len(power) - guard)]
    worst = others.max() / power[peak]
    return 10 * np.log10(max(worst, 1e-30))


def awkward_words():
    """Frequency words that stress the phase truncation to the table address."""
    step = 1 << (32 - nco.ADDRESS_BITS)
    words = [1, 0x40000000, 0x80000000, 0x7FFFFFFF, 0x12345678, 0xFEDCBA98,
             int(round(2.25 / 61.44 * (1 << 32))), int(round(-4.68 / 61.44 * (1 << 32))) & 0xFFFFFFFF]
    for fraction in (step >> 1, step >> 2, 3 * step >> 2, step >> 3, 5 * step >> 3, step >> 4, 0x5555, step - 1):
        for whole in (1, 37, 1000, (1 << nco.ADDRESS_BITS) - 1):
            words.append((whole * step + fraction) & 0xFFFFFFFF)
    return words


def gain_spur(antennas, gain, rounding="half-up", tone_mhz=1.0, nco_bin=1540):
    """Carrier-centre spur of a full-scale IQ tone through the gain stage and the transmit chain.

    Returns the tone level after the gain in dBFS and the level at the
    carrier centre (the NCO frequency) in dBc, both from coherent DAC bins.
    """
    from .chain import gain_stage
    rate = coefficients.rate_change(antennas)
    length = RECORD // rate
    warm = WARMUP // rate
    tone_bin = int(round(tone_mhz * length / coefficients.output_rate_mhz(antennas)))
    j = np.arange(warm + length + 64)
    phase = 2 * np.pi * tone_bin * j / length
    iq_i, _ = gain_stage(np.round(32767 * np.cos(phase)).astype(np.int64), gain, rounding)
    iq_q, _ = gain_stage(np.round(32767 * np.sin(phase)).astype(np.int64), gain, rounding)
    count = (warm + length + 64) * rate
    boundary = Boundary(0, 0, True, word_of_bin(nco_bin), 0)
    dac = tx_datapath(antennas, iq_i, iq_q, 0, [boundary], count)
    spectrum = np.fft.fft(dac[warm * rate:warm * rate + RECORD].astype(np.float64)) / RECORD
    tone = abs(spectrum[(nco_bin + tone_bin) % RECORD])
    centre = abs(spectrum[nco_bin % RECORD])
    return 20 * np.log10(2 * tone / 32768), 20 * np.log10(max(centre, 1e-12) / tone)


def power_reading(level_db, words, frequency=0.091):
    """Reading in dBFS of a complex tone at level_db dBFS, quantized to 16 bits, over one window."""
    amplitude = 32768 * 10 ** (level_db / 20)
    j = np.arange(words)
    i = np.clip(np.round(amplitude * np.cos(2 * np.pi * frequency * j + 0.3)), -32768, 32767).astype(np.int64)
    q = np.clip(np.round(amplitude * np.sin(2 * np.pi * frequency * j + 0.3)), -32768, 32767).astype(np.int64)
    power = int((i * i + q * q).sum()) // words
    return 10 * np.log10(power / (1 << 30)), power


def chain_power_reading(antennas, level_db, slot_cycles=61440, offset_mhz=0.7):
    """Reading of the bit-exact receive chain for a real ADC tone whose in-band half is at level_db.

    The mixer's shift of 14 doubles the signal, so the in-band half of a real
    tone leaves the chain at the ADC amplitude, and the other half falls in
    the stopband. Returns the reading of the second window in dBFS and the
    passband gain of the cascade and the table at the tone, in dB.
    """
    from .chain import rx_power
    rate = coefficients.rate_change(antennas)
    slot = slot_cycles // 2
    intermediate = 12.0 if antennas == 4 else 10.0
    count = 3 * slot + 1024
    n = np.arange(count)
    amplitude = 32768 * 10 ** (level_db / 20)
    frequency = (intermediate + offset_mhz) / coefficients.CONVERTER_RATE_MHZ
    adc = np.clip(np.round(amplitude * np.cos(2 * np.pi * frequency * n + 0.5)), -32768, 32767).astype(np.int64)
    word = int(round(intermediate / coefficients.CONVERTER_RATE_MHZ * (1 << 32))) & 0xFFFFFFFF
    boundaries = [Boundary(256 + k * slot, k, True, word, 0, steady=k > 0) for k in range(3)]
    records = rx_power(antennas, slot_cycles, adc, boundaries)
    if not records[1].whole or slot % rate:
        raise RuntimeError("the second window is not whole")
    passband = 20 * np.log10(chain_response(antennas, offset_mhz)) + 20 * np.log10(32767 / 32768)
    return 10 * np.log10(records[1].power / (1 << 30)), passband
