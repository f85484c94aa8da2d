#!/usr/bin/env python3
"""Write unit testbench vectors for the receive and transmit chains."""

import argparse
import os
import sys
from dataclasses import replace

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import chain, coefficients  # noqa: E402
from model.chain import Boundary, data_entry, marker_entry  # noqa: E402

FIRST_BOUNDARY = 64
TAIL = 400

# the first and last samples of every transmit slot stay clear of the gain limit, so a saturation
# pulse is counted against its own slot whatever its delay in the chain
GUARD = 8


# cycle 0 is the first conv cycle after reset, converter sample n is taken in cycle 2n

def write_lines(path, values, digits):
    mask = (1 << (4 * digits)) - 1
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{int(value) & mask:0{digits}x}\n")


def boundary_word(boundary):
    flags = (int(boundary.link_up) << 1) | int(boundary.enable)
    return ((boundary.sample & 0xFFFFFFFF) << 72 | flags << 64 | (boundary.slot & 0xFFFF) << 48
            | (boundary.frequency & 0xFFFFFFFF) << 16 | (boundary.phase & 0xFFFF))


def write_rx_case(directory, antennas, slot_cycles, adc, boundaries, dual=False, steps=False):
    """Files: count, adc, boundary, steady, expected ({first, slot, iq} per word), power and,
    where a boundary moved a stage phase, unspecified."""
    os.makedirs(directory, exist_ok=True)
    words_per_slot = chain.samples_per_slot(antennas, slot_cycles)
    result = chain.rx_chain(antennas, slot_cycles, adc, boundaries, steps=steps)
    records = chain.rx_power(antennas, slot_cycles, adc, boundaries)
    if steps:
        last = np.nonzero(result.first)[0]
        short = len(last) != len(boundaries) or len(result.iq) - last[-1] != words_per_slot
        if short:
            raise RuntimeError("record too short for the last slot")
    else:
        expected_words = expected_rx_words(antennas, slot_cycles, boundaries)
        if len(result.iq) != expected_words:
            raise RuntimeError(f"record too short: {len(result.iq)} of {expected_words} words")
    if len(records) != len(boundaries) - 1:
        raise RuntimeError(f"{len(records)} power records for {len(boundaries)} boundaries")

    if dual:
        late = [replace(b, sample=b.sample + 1) for b in boundaries]
        shifted_adc = np.concatenate([[0], adc])
        shifted = chain.rx_chain(antennas, slot_cycles, shifted_adc, late, steps=steps)
        if not np.array_equal(shifted.iq, result.iq):
            raise RuntimeError("one-sample shift changes the words")
        if chain.rx_power(antennas, slot_cycles, shifted_adc, late) != records:
            raise RuntimeError("one-sample shift changes the power records")

    write_lines(os.path.join(directory, "count.hex"), [len(adc), len(boundaries), len(result.iq), int(dual)], 8)
    write_lines(os.path.join(directory, "adc.hex"), adc, 4)
    write_lines(os.path.join(directory, "boundary.hex"), [boundary_word(b) for b in boundaries], 26)
    write_lines(os.path.join(directory, "steady.hex"), [int(b.steady) for b in boundaries], 1)
    words = [(int(f) << 47) | ((int(s) & 0x7FFF) << 32) | int(w)
             for f, s, w in zip(result.first, result.slot, result.iq)]
    write_lines(os.path.join(directory, "expected.hex"), words, 12)
    write_lines(os.path.join(directory, "power.hex"), [power_word(r) for r in records], 12)
    path = os.path.join(directory, "unspecified.hex")
    if result.unspecified.any():
        write_lines(path, result.unspecified.astype(int), 1)
    elif os.path.exists(path):
        os.remove(path)
    return result, records


def power_word(record):
    return (int(record.whole) << 47) | ((record.slot & 0x7FFF) << 32) | (record.power & 0xFFFFFFFF)


def mark_steady(boundaries, slot_samples):
    """Steady bits as the timer sends them on one timeline: every boundary one slot after the last."""
    for n, boundary in enumerate(boundaries):
        boundary.steady = n > 0 and boundary.sample - boundaries[n - 1].sample == slot_samples
    return boundaries


def expected_rx_words(antennas, slot_cycles, boundaries):
    words = chain.samples_per_slot(antennas, slot_cycles)
    rate = coefficients.rate_change(antennas)
    total = 0
    for before, after in zip(boundaries, boundaries[1:]):
        total += min(words, (after.sample - before.sample) // rate)
    return total + words


def write_tx_case(directory, antennas, slot_cycles, entries, boundaries, count, dual=False, pair=None,
                  distinct=False):
    """Files: count, fifo ({push cycle, entry}), boundary, gain ({saturations, gain}), dac and events
    ({zeroed, errors}). pair gives the cycle delays of both instances and the second one's gains,
    which adds pair, gain1 and dac1."""
    os.makedirs(directory, exist_ok=True)
    rate = coefficients.rate_change(antennas)
    words = chain.samples_per_slot(antennas, slot_cycles)
    result = chain.tx_chain(antennas, slot_cycles, entries, boundaries, count, discard_rate=chain.DISCARD_RATE)

    # pop timing, discard start and discard rate are left to the RTL, so the vectors must not depend on them
    for discard_rate in (chain.DISCARD_RATE, 1):
        for pop_offset in (0, 1, 3, 2 * rate - 1, 2 * rate + 5):
            for discard_delay in (1, 4, 16):
                other = chain.tx_chain(antennas, slot_cycles, entries, boundaries, count, pop_offset=pop_offset,
                                       discard_delay=discard_delay, discard_rate=discard_rate)
                if (not np.array_equal(other.dac, result.dac) or other.zeroed != result.zeroed
                        or other.errors != result.errors):
                    raise RuntimeError(f"vectors depend on gate timing (offset {pop_offset}, delay "
                                       f"{discard_delay}, discard rate {discard_rate})")

    if dual:
        late = [replace(b, sample=b.sample + 1) for b in boundaries]
        shifted = chain.tx_chain(antennas, slot_cycles, [(c + 2, e) for c, e in entries], late, count + 1)
        if not np.array_equal(shifted.dac[1:], result.dac):
            raise RuntimeError("one-sample shift changes the DAC stream")

    instances = [(boundaries, result, "")]
    if pair is not None:
        delays, gains = pair
        second = [replace(b, gain=g) for b, g in zip(boundaries, gains)]
        instances.append((second, chain.tx_chain(antennas, slot_cycles, entries, second, count), "1"))
        write_lines(os.path.join(directory, "pair.hex"), delays, 8)

    for own, outcome, suffix in instances:
        guarded = outcome.limited.reshape(len(own), words)
        if guarded[:, :GUARD].any() or guarded[:, -GUARD:].any():
            raise RuntimeError("a sample within the guard of a slot edge is limited")
        # the case must tell the specified gain stage from floor rounding and from a wrap
        if distinct:
            for rounding, limit in (("floor", True), ("half-up", False)):
                other = chain.tx_chain(antennas, slot_cycles, entries, own, count, rounding=rounding, limit=limit)
                for n, boundary in enumerate(own):
                    samples = slice(n * words, (n + 1) * words)
                    gained = [chain.gain_stage(values[samples], boundary.gain, rounding, limit)[0]
                              for values in (outcome.gated_i, outcome.gated_q)]
                    wanted = [chain.gain_stage(values[samples], boundary.gain)[0]
                              for values in (outcome.gated_i, outcome.gated_q)]
                    if all(np.array_equal(a, b) for a, b in zip(gained, wanted)):
                        continue
                    span = slice(boundary.sample, boundary.sample + words * rate)
                    if np.array_equal(other.dac[span], outcome.dac[span]):
                        raise RuntimeError(f"slot {n} does not tell {rounding} rounding, limit {limit} apart")
        write_lines(os.path.join(directory, f"gain{suffix}.hex"),
                    [(min(v, 0xFFFF) << 16) | (b.gain & 0xFFFF) for b, v in zip(own, outcome.saturations)], 8)
        write_lines(os.path.join(directory, f"dac{suffix}.hex"), outcome.dac, 4)

    write_lines(os.path.join(directory, "count.hex"),
                [count, len(boundaries), len(entries), int(dual), sum(result.zeroed), sum(result.errors)], 8)
    write_lines(os.path.join(directory, "fifo.hex"), [(c << 36) | e for c, e in entries], 17)
    write_lines(os.path.join(directory, "boundary.hex"), [boundary_word(b) for b in boundaries], 26)
    write_lines(os.path.join(directory, "events.hex"),
                [(int(z) << 16) | e for z, e in zip(result.zeroed, result.errors)], 5)
    return result


def slot_boundaries(antennas, slot_cycles, settings, first_slot=20477, start=FIRST_BOUNDARY):
    """settings is a list of (enable, frequency, phase[, link_up]) per slot."""
    length = chain.samples_per_slot(antennas, slot_cycles) * coefficients.rate_change(antennas)
    result = []
    for k, setting in enumerate(settings):
        enable, frequency, phase = setting[:3]
        link_up = setting[3] if len(setting) > 3 else True
        result.append(Boundary(start + k * length, (first_slot + k) % chain.SLOT_COUNT, enable,
                               frequency & 0xFFFFFFFF, phase & 0xFFFF, link_up))
    return result


def word_of(megahertz):
    return int(round(megahertz / coefficients.CONVERTER_RATE_MHZ * (1 << 32))) & 0xFFFFFFFF


def adc_signal(rng, count, intermediate, amplitude=9000, start=FIRST_BOUNDARY):
    """Real IF stimulus: tones in and out of band plus noise, zero before the first boundary."""
    n = np.arange(count)
    rate = coefficients.CONVERTER_RATE_MHZ
    x = np.zeros(count)
    for offset, level in ((0.7, 1.0), (-1.9, 0.5), (6.1, 0.4), (-17.3, 0.3), (26.0, 0.2)):
        x += level * np.cos(2 * np.pi * (intermediate + offset) / rate * n + rng.uniform(0, 6.3))
    x = amplitude * x / 2.4 + rng.normal(0, 600, count)
    adc = np.clip(np.round(x), -32768, 32767).astype(np.int64)
    adc[:start] = 0
    return adc


def iq_slot(rng, words, amplitude=12000):
    j = np.arange(words)
    phase = 2 * np.pi * (0.043 * j) + rng.uniform(0, 6.3)
    i = amplitude * 0.6 * np.cos(phase) + rng.normal(0, 2500, words)
    q = amplitude * 0.6 * np.sin(phase) + rng.normal(0, 2500, words)
    return (np.clip(np.round(i), -32768, 32767).astype(np.int64),
            np.clip(np.round(q), -32768, 32767).astype(np.int64))


def slot_entries(rng, slot, words, push=0, silent=False, errors=(), keep=None, amplitude=12000):
    out = [(push, marker_entry(slot, silent))]
    if silent:
        return out
    i, q = iq_slot(rng, words, amplitude)
    for j in range(words if keep is None else keep):
        out.append((push, data_entry(i[j], q[j], j in errors)))
    return out


def rx_cases(antennas, slot_cycles, rng):
    words = chain.samples_per_slot(antennas, slot_cycles)
    rate = coefficients.rate_change(antennas)
    length = words * rate
    intermediate = 12.0 if antennas == 4 else 10.0
    base = word_of(intermediate)
    cases = {}

    settings = [(True, base, 0x0000), (True, base + word_of(0.25), 0x4000), (True, 0x3E880000, 0x9A5C),
                (False, base - 0x1234567, 0x7FFF), (True, base + 77, 0xC001)]
    boundaries = slot_boundaries(antennas, slot_cycles, settings)
    count = boundaries[-1].sample + length + TAIL
    cases["rx_nco_switch"] = (adc_signal(rng, count, intermediate), boundaries, False)

    settings = [(True, base + 3 * k * 0x100003, 0x2222 * k) for k in range(3)]
    boundaries = slot_boundaries(antennas, slot_cycles, settings, first_slot=100)
    count = boundaries[-1].sample + length + TAIL
    cases["rx_offset"] = (adc_signal(rng, count, intermediate), boundaries, True)

    # a square wave at the IF drives the 16-bit output into saturation
    settings = [(True, base, 0), (True, base, 0x8000)]
    boundaries = slot_boundaries(antennas, slot_cycles, settings, first_slot=5)
    count = boundaries[-1].sample + length + TAIL
    n = np.arange(count)
    square = np.where(np.cos(2 * np.pi * intermediate / coefficients.CONVERTER_RATE_MHZ * n) >= 0, 32767, -32768)
    square[:FIRST_BOUNDARY] = 0
    cases["rx_full_scale"] = (square.astype(np.int64), boundaries, False)

    # a slot cut short by five IQ samples, then one three samples long
    boundaries = slot_boundaries(antennas, slot_cycles, [(True, base + k, 0x1000 * k) for k in range(4)],
                                 first_slot=40)
    boundaries[2].sample -= 5 * rate
    boundaries[3].sample -= 2 * rate
    count = boundaries[-1].sample + length + TAIL
    cases["rx_slot_length"] = (adc_signal(rng, count, intermediate), boundaries, False)

    for adc, boundaries, _ in cases.values():
        mark_steady(boundaries, length)
    return cases


def square_wave(count, intermediate, start=FIRST_BOUNDARY):
    n = np.arange(count)
    square = np.where(np.cos(2 * np.pi * intermediate / coefficients.CONVERTER_RATE_MHZ * n) >= 0, 32767, -32768)
    square[:start] = 0
    return square.astype(np.int64)


def rx_power_cases(antennas, slot_cycles, rng):
    words = chain.samples_per_slot(antennas, slot_cycles)
    rate = coefficients.rate_change(antennas)
    length = words * rate
    intermediate = 12.0 if antennas == 4 else 10.0
    base = word_of(intermediate)
    cases = {}

    # receive delay per slot in converter samples, changed by 1, 510, 511 and 1 sample
    delays = [0, 0, 0, 1, 1, 1, 511, 511, 511, 0, 0, 0, 1, 0, 0, 0]
    boundaries = []
    for k, delay in enumerate(delays):
        steady = k > 0 and delays[k - 1] == delay
        boundaries.append(Boundary(FIRST_BOUNDARY + k * length + delay, (20470 + k) % chain.SLOT_COUNT, k % 4 != 2,
                                   (base + 0x10001 * k) & 0xFFFFFFFF, (0x1357 * k) & 0xFFFF, steady=steady))
    count = boundaries[-1].sample + length + TAIL
    cases["rx_power_delay"] = (adc_signal(rng, count, intermediate), boundaries, True, True)

    # the timer stops in slot 3 and restarts on the old grid at slot 6, then stops in slot 8 and
    # restarts 777 samples off the grid; a full-scale square wave drives the sum to its largest value
    grid = [0, 1, 2, 3, 6, 7, 8, 10, 11, 12, 13]
    slots = [500, 501, 502, 503, 600, 601, 602, 700, 701, 702, 703]
    boundaries = []
    for k, (position, slot) in enumerate(zip(grid, slots)):
        restart = k in (0, 4, 7)
        offset = 777 if k >= 7 else 0
        boundaries.append(Boundary(FIRST_BOUNDARY + position * length + offset, slot, k % 3 != 1,
                                   (base + 0x777 * k) & 0xFFFFFFFF, (0x2468 * k) & 0xFFFF, steady=not restart))
    count = boundaries[-1].sample + length + TAIL
    cases["rx_power_stop"] = (square_wave(count, intermediate), boundaries, True, True)
    return cases


def tx_cases(antennas, slot_cycles, rng):
    words = chain.samples_per_slot(antennas, slot_cycles)
    rate = coefficients.rate_change(antennas)
    length = words * rate
    base = word_of(9.0 if antennas == 4 else 11.0)
    cases = {}

    def run_length(boundaries):
        return boundaries[-1].sample + length + TAIL

    # slot 0 of every case is sent as zeros, so no case depends on the NCO's reset state
    settings = [(False, base, 0), (True, base, 0x0000), (True, base + word_of(0.5), 0x4000),
                (True, 0x3E880000, 0x9A5C), (True, base - 0x1234567, 0x7FFF)]
    boundaries = slot_boundaries(antennas, slot_cycles, settings)
    entries = sum((slot_entries(rng, b.slot, words) for b in boundaries[1:]), [])
    cases["tx_nco_switch"] = (entries, boundaries, run_length(boundaries), False)

    settings = [(False, base, 0)] + [(True, base + 3 * k * 0x100003, 0x2222 * k) for k in range(1, 4)]
    boundaries = slot_boundaries(antennas, slot_cycles, settings, first_slot=100)
    entries = sum((slot_entries(rng, b.slot, words) for b in boundaries[1:]), [])
    cases["tx_offset"] = (entries, boundaries, run_length(boundaries), True)

    # the discard after slot 20479 must see slot 0 as the coming slot
    settings = [(False, base, 0)] + [(True, base + k * 0x10001, 0x1111 * k) for k in range(1, 5)]
    boundaries = slot_boundaries(antennas, slot_cycles, settings, first_slot=20477)
    # slot 1 leaves one word behind, so slot 2 meets a stale word and its own marker late
    stale = [(0, data_entry(0x1357, -0x2468))]
    entries = slot_entries(rng, boundaries[1].slot, words) + stale
    entries += sum((slot_entries(rng, b.slot, words) for b in boundaries[2:]), [])
    cases["tx_stale_word"] = (entries, boundaries, run_length(boundaries), False)

    boundaries = slot_boundaries(antennas, slot_cycles, settings, first_slot=300)
    entries = []
    for n, b in enumerate(boundaries[1:], start=1):
        entries += slot_entries(rng, b.slot, words, silent=(n == 2))
    cases["tx_silent_marker"] = (entries, boundaries, run_length(boundaries), False)

    link = [(False, base, 0), (True, base, 0x100), (True, base, 0x200, False), (True, base, 0x300),
            (True, base + 5, 0x400)]
    boundaries = slot_boundaries(antennas, slot_cycles, link, first_slot=600)
    entries = sum((slot_entries(rng, b.slot, words) for b in boundaries[1:]), [])
    cases["tx_link_down"] = (entries, boundaries, run_length(boundaries), False)

    # error entries, an underrun, a missing slot and a disabled slot
    settings = [(False, base, 0)] + [(True, base + k * 0x777, 0x3333 * k) for k in range(1, 6)] + \
               [(False, base, 0x4444), (True, base, 0x5555)]
    boundaries = slot_boundaries(antennas, slot_cycles, settings, first_slot=900)
    underrun_slot = boundaries[2]
    late_push = 2 * (underrun_slot.sample + length // 2)
    entries = slot_entries(rng, boundaries[1].slot, words, errors=(5, words // 2 + 1))
    entries += slot_entries(rng, underrun_slot.slot, words, keep=words // 4)
    entries += slot_entries(rng, boundaries[3].slot, words, push=late_push)
    entries += slot_entries(rng, boundaries[5].slot, words, push=late_push)
    entries += slot_entries(rng, boundaries[6].slot, words, push=late_push)
    entries += slot_entries(rng, boundaries[7].slot, words, push=late_push)
    cases["tx_errors"] = (entries, boundaries, run_length(boundaries), False)

    settings = [(False, base, 0), (True, base, 0), (True, base, 0x8000)]
    boundaries = slot_boundaries(antennas, slot_cycles, settings, first_slot=7)
    entries = []
    for b in boundaries[1:]:
        entries.append((0, marker_entry(b.slot)))
        entries += [(0, data_entry(32767 if j % 7 < 4 else -32768, -32768 if j % 5 < 2 else 32767))
                    for j in range(words)]
    cases["tx_full_scale"] = (entries, boundaries, run_length(boundaries), False)
    return cases


def guarded_slot(rng, slot, words, amplitude, pattern=None):
    """Marker and data of one slot with its first and last GUARD samples kept small."""
    if pattern is None:
        i, q = iq_slot(rng, words, amplitude)
    else:
        i = np.array([pattern[j % len(pattern)][0] for j in range(words)], dtype=np.int64)
        q = np.array([pattern[j % len(pattern)][1] for j in range(words)], dtype=np.int64)
    edge = np.r_[0:GUARD, words - GUARD:words]
    i[edge] = np.clip(i[edge], -12000, 12000)
    q[edge] = np.clip(q[edge], -12000, 12000)
    return [(0, marker_entry(slot))] + [(0, data_entry(i[j], q[j])) for j in range(words)]


def tx_gain_cases(antennas, slot_cycles, rng):
    words = chain.samples_per_slot(antennas, slot_cycles)
    rate = coefficients.rate_change(antennas)
    length = words * rate
    base = word_of(9.0 if antennas == 4 else 11.0)
    cases = {}

    def run_length(boundaries):
        return boundaries[-1].sample + length + TAIL

    # two antennas at advances 0 and 1, their gains different in every slot
    first = [0, -16384, 32767, 0, -32768, 1234, -5000, 32767]
    second = [0, 5000, -32768, 32767, 0, -16384, 77, 1]
    settings = [(False, base, 0)] + [(True, base + 0x3001 * k, 0x1111 * k) for k in range(1, 8)]
    boundaries = slot_boundaries(antennas, slot_cycles, settings, first_slot=20476, start=FIRST_BOUNDARY + 1)
    for b, g in zip(boundaries, first):
        b.gain = g
    entries = sum((guarded_slot(rng, b.slot, words, 24000) for b in boundaries[1:]), [])
    cases["tx_gain_slots"] = (entries, boundaries, run_length(boundaries), (2, 0), second)

    # advances 0 and 511
    first = [0, 32767, -7000, 0, 20000, -32768]
    second = [0, -1, 32767, -16384, 0, 32767]
    settings = [(False, base, 0)] + [(True, base - 0x5003 * k, 0x3333 * k) for k in range(1, 6)]
    boundaries = slot_boundaries(antennas, slot_cycles, settings, first_slot=1000)
    for b, g in zip(boundaries, first):
        b.gain = g
    entries = sum((guarded_slot(rng, b.slot, words, 24000) for b in boundaries[1:]), [])
    cases["tx_gain_advance"] = (entries, boundaries, run_length(boundaries), (1022, 0), second)

    # rounding and limits: x = +1, -1 and full scale under every gain of the list, in another
    # order on the second antenna, both at the same advance
    gains = [0, -32768, -16384, 1, 32767]
    pattern = [(1, -1), (-1, 1), (1, 1), (-1, -1), (32767, -32768), (-32768, 32767), (32767, 1), (-1, -32768),
               (0, 0), (1, 0), (0, -1), (32767, 32767), (-32768, -32768), (3, -3), (0, 0), (-1, 0)]
    settings = [(False, 0, 0)] + [(True, word_of(0.96) * (k % 2), 0x2000 * k) for k in range(1, 6)]
    boundaries = slot_boundaries(antennas, slot_cycles, settings, first_slot=2000)
    for b, g in zip(boundaries, [0] + gains):
        b.gain = g
    entries = sum((guarded_slot(rng, b.slot, words, 0, pattern) for b in boundaries[1:]), [])
    cases["tx_gain_rounding"] = (entries, boundaries, run_length(boundaries), (0, 0), [0] + gains[::-1])
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--antennas", type=int, choices=(4, 2), required=True)
    parser.add_argument("--slot-cycles", type=int, default=3072)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if args.slot_cycles % 3072:
        parser.error("--slot-cycles must be a multiple of 3072")

    rng = np.random.default_rng(args.seed)
    # the power and gain cases draw from their own generator, so the release 1.0 vectors stay as they were
    added = np.random.default_rng(args.seed + 1000)
    rx = {name: (adc, boundaries, dual, False)
          for name, (adc, boundaries, dual) in rx_cases(args.antennas, args.slot_cycles, rng).items()}
    tx = {name: (entries, boundaries, count, dual, None, False)
          for name, (entries, boundaries, count, dual) in tx_cases(args.antennas, args.slot_cycles, rng).items()}
    rx.update(rx_power_cases(args.antennas, args.slot_cycles, added))
    for name, (entries, boundaries, count, delays, gains) in tx_gain_cases(args.antennas, args.slot_cycles,
                                                                          added).items():
        tx[name] = (entries, boundaries, count, False, (delays, gains), name == "tx_gain_rounding")

    for name, (adc, boundaries, dual, steps) in rx.items():
        result, records = write_rx_case(os.path.join(args.out, name), args.antennas, args.slot_cycles, adc,
                                        boundaries, dual, steps)
        whole = sum(r.whole for r in records)
        print(f"{name}: {len(adc)} ADC samples, {len(boundaries)} boundaries, {len(result.iq)} words, "
              f"{len(records)} power records ({whole} whole)")
    for name, (entries, boundaries, count, dual, pair, distinct) in tx.items():
        result = write_tx_case(os.path.join(args.out, name), args.antennas, args.slot_cycles, entries,
                               boundaries, count, dual, pair, distinct)
        print(f"{name}: {len(entries)} entries, {len(boundaries)} boundaries, {count} DAC samples, "
              f"zeroed {[int(z) for z in result.zeroed]}, errors {result.errors}, "
              f"saturations {result.saturations}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
