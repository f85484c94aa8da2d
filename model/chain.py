"""Bit-exact receive and transmit chains, their float references and the gates."""

from dataclasses import dataclass, field

import numpy as np

from . import coefficients
from .nco import nco_phases, nco_sin_cos

SLOT_COUNT = 20480
MARKER_BIT = 35
ERROR_BIT = 34
SILENT_BIT = 16
LOOKAHEAD_SLOTS = 15
PADDING = 32

# the RTL gate decides each discard in an even cycle after the boundary and pops it in the next one
DISCARD_RATE = 2


@dataclass
class Boundary:
    sample: int
    slot: int
    enable: bool
    frequency: int
    phase: int
    link_up: bool = True
    gain: int = 0
    steady: bool = True


@dataclass
class PowerRecord:
    power: int
    slot: int
    whole: bool
    count: int
    specified: bool


def samples_per_slot(antennas, slot_cycles):
    return slot_cycles // (4 * antennas)


def saturate(values, bits):
    low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    return np.clip(values, low, high)


def stage_taps(antennas, stage):
    return np.array(coefficients.full_taps(coefficients.STAGES[antennas][stage]), dtype=np.int64)


def check_boundaries(antennas, boundaries, steps=False):
    step = 1 if steps else coefficients.rate_change(antennas)
    for before, after in zip(boundaries, boundaries[1:]):
        if after.sample <= before.sample or (after.sample - before.sample) % step:
            raise ValueError("boundaries must be increasing multiples of the rate change apart")


def load_points(boundaries):
    return [(b.sample, b.frequency, b.phase) for b in boundaries]


def decimation_centres(length, flags, span):
    """Input indices that a decimating stage is centred on.

    A job starts on each input at an odd index from the latest flag and is
    centred span inputs back. Centres of the old phase whose job input comes
    after the next flag are never computed, and the new phase adds centres at
    even offsets before that flag. The first flag extends back to the start of
    the record. With flags an even number of inputs apart this is every second
    input.
    """
    if not flags:
        return np.zeros(0, dtype=np.int64)
    first = flags[0]
    centres = []
    for n, flag in enumerate(flags):
        start = first % 2 if n == 0 else flag - span + 1
        stop = flags[n + 1] - span if n + 1 < len(flags) else length
        centres.extend(range(start, stop, 2))
    return np.array(centres, dtype=np.int64)


def step_flags(flags):
    """Flags that moved the stage phase (an odd number of inputs after the previous one)."""
    return [after for before, after in zip(flags, flags[1:]) if (after - before) % 2]


def decimate(values, flags, taps, shift, bits, exact=True):
    """One halfband decimator with its output flags.

    values are the stage input from reset, so the history before index 0 is
    zero. Outputs whose window runs past the record are left out.
    """
    span = len(taps) // 2
    centres = decimation_centres(len(values), flags, span)
    centres = centres[centres + span < len(values)]
    if exact:
        full = np.convolve(values.astype(np.int64), taps)
        result = saturate((full[centres + span] + (1 << (shift - 1))) >> shift, bits)
    else:
        full = np.convolve(values.astype(np.float64), taps.astype(np.float64))
        result = saturate(full[centres + span] / (1 << shift), bits)
    lookup = {int(c): i for i, c in enumerate(centres)}
    out_flags = [lookup[f] for f in flags if f in lookup]
    return result, out_flags, centres


@dataclass
class RxResult:
    iq: np.ndarray
    first: np.ndarray
    slot: np.ndarray
    i: np.ndarray
    q: np.ndarray
    position: np.ndarray
    unspecified: np.ndarray = None


def spread(mask, span):
    """Mask of the outputs whose window of span either side holds a marked input."""
    counts = np.concatenate([[0], np.cumsum(mask.astype(np.int64))])
    index = np.arange(len(mask))
    low = np.clip(index - span, 0, len(mask))
    high = np.clip(index + span + 1, 0, len(mask))
    return counts[high] - counts[low] > 0


def rx_stages(antennas, adc, boundaries, exact=True, steps=False, detail=False):
    """Mixer and decimators; returns the last-stage I, Q, flags and positions.

    With steps, boundaries may be any number of converter samples apart. The
    outputs whose filter windows reach a flag that moved a stage phase are not
    specified, and detail adds their mask as a fifth value.
    """
    check_boundaries(antennas, boundaries, steps)
    adc = np.asarray(adc, dtype=np.int64)
    count = len(adc)
    sine, cosine = nco_sin_cos(nco_phases(count, load_points(boundaries)))

    if exact:
        i = (adc * cosine + (1 << 13)) >> 14
        q = (-(adc * sine) + (1 << 13)) >> 14
    else:
        i = adc * cosine / (1 << 14)
        q = -(adc * sine) / (1 << 14)

    flags = [b.sample for b in boundaries if b.sample < count]
    position = np.arange(count)
    unspecified = np.zeros(count, dtype=bool)
    stages = len(coefficients.STAGES[antennas])
    for stage in range(stages):
        taps = stage_taps(antennas, stage)
        span = len(taps) // 2
        bits = 16 if stage == stages - 1 else 18
        moved = np.zeros(len(i), dtype=bool)
        moved[step_flags(flags)] = True
        marked = spread(unspecified | moved, span)
        i_out, out_flags, centres = decimate(i, flags, taps, 17, bits, exact)
        q_out, _, _ = decimate(q, flags, taps, 17, bits, exact)
        i, q, flags, position = i_out, q_out, out_flags, position[centres]
        unspecified = marked[centres]
    if detail:
        return i, q, flags, position, unspecified
    return i, q, flags, position


def rx_gate(antennas, slot_cycles, i, q, flags, position, boundaries):
    words = samples_per_slot(antennas, slot_cycles)
    keep, first, slots, enables = [], [], [], []
    for n, flag in enumerate(flags):
        stop = flags[n + 1] if n + 1 < len(flags) else len(i)
        stop = min(stop, flag + words)
        span = np.arange(flag, stop)
        keep.append(span)
        first.append(np.arange(len(span)) == 0)
        slots.append(np.full(len(span), boundaries[n].slot))
        enables.append(np.full(len(span), bool(boundaries[n].enable)))
    if not keep:
        empty = np.zeros(0, dtype=np.int64)
        return empty, empty, empty, empty.astype(bool), empty
    keep = np.concatenate(keep)
    enable = np.concatenate(enables)
    gated_i = np.where(enable, i[keep], 0)
    gated_q = np.where(enable, q[keep], 0)
    return gated_i, gated_q, keep, np.concatenate(first), np.concatenate(slots)


def rx_chain(antennas, slot_cycles, adc, boundaries, steps=False):
    """Bit-exact receive chain.

    adc holds one 16-bit sample per converter sample from the first strobe
    after reset. Each boundary names its converter sample index. Returns the
    gated IQ words in order. The last slot is cut where the record ends.
    """
    i, q, flags, position, unspecified = rx_stages(antennas, adc, boundaries, exact=True, steps=steps,
                                                   detail=True)
    gated_i, gated_q, keep, first, slots = rx_gate(antennas, slot_cycles, i, q, flags, position,
                                                    boundaries)
    iq = ((gated_q.astype(np.int64) & 0xFFFF) << 16) | (gated_i.astype(np.int64) & 0xFFFF)
    return RxResult(iq, first, slots, gated_i, gated_q, position[keep], unspecified[keep])


def power_records(antennas, slot_cycles, i, q, flags, unspecified, boundaries):
    """Power record of every window that a later flag closes.

    The window sums I^2 + Q^2 of at most S samples from its flag, and the
    mean is floor(sum / S). A record is whole when the next flag came exactly
    S samples later and both boundaries were steady. specified is False when
    a summed sample lies near a moved stage phase.
    """
    words = samples_per_slot(antennas, slot_cycles)
    energy = i.astype(np.int64) ** 2 + q.astype(np.int64) ** 2
    records = []
    for n in range(len(flags) - 1):
        start, close = flags[n], flags[n + 1]
        stop = min(close, start + words)
        total = int(energy[start:stop].sum())
        whole = close - start == words and boundaries[n].steady and boundaries[n + 1].steady
        records.append(PowerRecord(total // words, boundaries[n].slot, bool(whole), close - start,
                                   not unspecified[start:stop].any()))
    return records


def rx_power(antennas, slot_cycles, adc, boundaries):
    """Bit-exact power records of the receive chain for an ADC record from reset."""
    i, q, flags, _, unspecified = rx_stages(antennas, adc, boundaries, exact=True, steps=True, detail=True)
    return power_records(antennas, slot_cycles, i, q, flags, unspecified, boundaries)


def rx_float(antennas, slot_cycles, adc, boundaries):
    """Float reference of the receive chain with the same table and taps."""
    i, q, flags, position = rx_stages(antennas, adc, boundaries, exact=False)
    gated_i, gated_q, keep, first, slots = rx_gate(antennas, slot_cycles, i, q, flags, position,
                                                    boundaries)
    return gated_i, gated_q


def rx_error_bound(antennas):
    """Largest difference between the bit-exact and float receive outputs."""
    bound = 0.5
    for unique in coefficients.STAGES[antennas]:
        taps = np.array(coefficients.full_taps(unique), dtype=np.float64)
        bound = bound * np.abs(taps).sum() / coefficients.TAP_SUM + 0.5
    return bound


# transmit

def interpolate(values, taps, exact=True):
    """One halfband interpolator, v[0] centred on u[0]."""
    span = len(taps) // 2
    stuffed = np.zeros(2 * len(values), dtype=np.int64 if exact else np.float64)
    stuffed[0::2] = values
    if exact:
        full = np.convolve(stuffed, taps)
        return saturate((full[span:span + len(stuffed)] + (1 << 15)) >> 16, 18)
    full = np.convolve(stuffed, taps.astype(np.float64))
    return saturate(full[span:span + len(stuffed)] / (1 << 16), 18)


def tx_datapath(antennas, iq_i, iq_q, first_sample, boundaries, count, exact=True):
    """Interpolators, NCO and mixer from gated IQ samples to DAC samples.

    iq_i and iq_q hold the gated samples at the IQ rate, element 0 at converter
    sample first_sample (which must be at or before the first boundary and on
    its IQ-rate phase). Returns count DAC samples from converter sample 0.
    """
    rate = coefficients.rate_change(antennas)
    if boundaries and (boundaries[0].sample - first_sample) % rate:
        raise ValueError("IQ samples are not on the boundary's IQ-rate phase")

    # zeros either side carry the filter precursor and tail into the record
    padding = np.zeros(PADDING, dtype=np.int64 if exact else np.float64)
    i = np.concatenate([padding, np.asarray(iq_i), padding]).astype(padding.dtype)
    q = np.concatenate([padding, np.asarray(iq_q), padding]).astype(padding.dtype)
    stages = len(coefficients.STAGES[antennas])
    for k in range(stages):
        taps = stage_taps(antennas, stages - 1 - k)
        i = interpolate(i, taps, exact)
        q = interpolate(q, taps, exact)

    full_i = np.zeros(count, dtype=i.dtype)
    full_q = np.zeros(count, dtype=q.dtype)
    start = first_sample - PADDING * rate
    low = max(0, -start)
    high = min(len(i), count - start)
    if high > low:
        full_i[start + low:start + high] = i[low:high]
        full_q[start + low:start + high] = q[low:high]

    sine, cosine = nco_sin_cos(nco_phases(count, load_points(boundaries)))
    if exact:
        return saturate((full_i * cosine - full_q * sine + (1 << 14)) >> 15, 16)
    return saturate((full_i * cosine - full_q * sine) / (1 << 15), 16)


def tx_error_bound(antennas):
    bound = 0.0
    for unique in reversed(coefficients.STAGES[antennas]):
        odd_gain = 2 * np.abs(np.array(unique, dtype=np.float64)).sum() / (1 << 16)
        bound = max(bound, bound * odd_gain + 0.5)
    return bound * np.sqrt(2.0) * 32767 / 32768 + 0.5


def marker_entry(slot, silent=False):
    return (1 << MARKER_BIT) | (int(silent) << SILENT_BIT) | (slot & 0x7FFF)


def data_entry(i, q, error=False):
    return (int(error) << ERROR_BIT) | ((int(q) & 0xFFFF) << 16) | (int(i) & 0xFFFF)


def slot_ahead(reference, slot):
    distance = (slot - reference) % SLOT_COUNT
    return 1 <= distance <= LOOKAHEAD_SLOTS


@dataclass
class GateResult:
    i: np.ndarray
    q: np.ndarray
    zeroed: list = field(default_factory=list)
    errors: list = field(default_factory=list)
    popped: int = 0


def tx_gate(antennas, slot_cycles, entries, boundaries, cycle_of_sample, pop_offset=0,
            discard_delay=1, discard_rate=DISCARD_RATE):
    """Prefetch gate, one decision per boundary.

    entries is a list of (push cycle, 36-bit entry) in FIFO order. An entry
    can be read from the cycle after its push. cycle_of_sample(n) gives the
    conv cycle of converter sample n. pop_offset and discard_delay stand for
    pipeline details the arithmetic leaves open; vectors must give the same
    result for any small value of either. While discarding, an entry is
    dropped at most every discard_rate cycles, in cycles that are a multiple
    of discard_rate after the boundary.
    """
    check_boundaries(antennas, boundaries)
    rate = coefficients.rate_change(antennas)
    words = samples_per_slot(antennas, slot_cycles)
    gated_i = np.zeros(len(boundaries) * words, dtype=np.int64)
    gated_q = np.zeros(len(boundaries) * words, dtype=np.int64)
    result = GateResult(gated_i, gated_q)
    head = 0

    def available(cycle):
        return head < len(entries) and entries[head][0] < cycle

    # discarding goes on through an empty fifo until a marker of a coming slot is at the head or the
    # next boundary comes, because the rest of a late slot can still be arriving
    def discard(reference, origin, cycle, until):
        nonlocal head
        while head < len(entries):
            cycle = max(cycle, entries[head][0] + 1)
            cycle += (origin - cycle) % discard_rate
            if cycle >= until:
                return
            entry = entries[head][1]
            if (entry >> MARKER_BIT) & 1 and slot_ahead(reference, entry & 0x7FFF):
                return
            head += 1
            cycle += discard_rate

    for n, boundary in enumerate(boundaries):
        cycle = cycle_of_sample(boundary.sample)
        until = cycle_of_sample(boundaries[n + 1].sample) if n + 1 < len(boundaries) else float("inf")
        entry = entries[head][1] if available(cycle) else None
        good = (entry is not None and (entry >> MARKER_BIT) & 1
                and (entry & 0x7FFF) == boundary.slot and not (entry >> SILENT_BIT) & 1
                and boundary.enable and boundary.link_up)
        errors = 0
        if not good:
            result.zeroed.append(True)
            discard(boundary.slot, cycle, cycle + discard_delay, until)
            result.errors.append(0)
            continue

        result.zeroed.append(False)
        head += 1
        for j in range(words):
            pop = cycle_of_sample(boundary.sample + rate * j) + pop_offset
            if not available(pop):
                errors += 1
                discard(boundary.slot, cycle, pop + discard_delay, until)
                break
            entry = entries[head][1]
            if (entry >> MARKER_BIT) & 1:
                raise ValueError("marker inside a slot's data; the gate's reading is not defined")
            head += 1
            if not (entry >> ERROR_BIT) & 1:
                raw_i, raw_q = entry & 0xFFFF, (entry >> 16) & 0xFFFF
                gated_i[n * words + j] = raw_i - ((raw_i & 0x8000) << 1)
                gated_q[n * words + j] = raw_q - ((raw_q & 0x8000) << 1)
            else:
                errors += 1
        result.errors.append(errors)
    result.popped = head
    return result


def gain_stage(values, gain, rounding="half-up", limit=True):
    """Per-sample gain y = sat16(x + ((x g + 2^14) >>> 15)); returns y and the limited mask.

    rounding="floor" drops the 2^14 and limit=False wraps instead of limiting.
    Both exist only to show that a figure or a vector tells them apart.
    """
    values = np.asarray(values, dtype=np.int64)
    product = values * np.asarray(gain, dtype=np.int64)
    if rounding == "half-up":
        product = product + (1 << 14)
    elif rounding != "floor":
        raise ValueError(f"unknown rounding {rounding}")
    result = values + (product >> 15)
    limited = (result > 32767) | (result < -32768)
    if not limit:
        return ((result + 32768) & 0xFFFF) - 32768, limited
    return saturate(result, 16), limited


@dataclass
class TxResult:
    dac: np.ndarray
    zeroed: list
    errors: list
    gated_i: np.ndarray
    gated_q: np.ndarray
    popped: int
    saturations: list = field(default_factory=list)
    limited: np.ndarray = None


def tx_chain(antennas, slot_cycles, entries, boundaries, count, cycle_of_sample=None,
             pop_offset=0, discard_delay=1, discard_rate=DISCARD_RATE, rounding="half-up", limit=True):
    """Bit-exact transmit chain from prefetch entries to DAC samples.

    Each slot's gate output passes the gain stage with its boundary's gain.
    Returns count DAC samples indexed by converter sample. The slot's flagged
    DAC sample is at the converter sample of its boundary; the RTL adds its own
    fixed latency. Slots must be back to back, as the slot timer runs them.
    """
    if cycle_of_sample is None:
        def cycle_of_sample(n):
            return 2 * n
    rate = coefficients.rate_change(antennas)
    words = samples_per_slot(antennas, slot_cycles)
    for before, after in zip(boundaries, boundaries[1:]):
        if after.sample - before.sample != words * rate:
            raise ValueError("transmit boundaries must be one slot apart")
    gate = tx_gate(antennas, slot_cycles, entries, boundaries, cycle_of_sample, pop_offset,
                   discard_delay, discard_rate)
    gains = np.repeat(np.array([b.gain for b in boundaries], dtype=np.int64), words)
    gained_i, limited_i = gain_stage(gate.i, gains, rounding, limit)
    gained_q, limited_q = gain_stage(gate.q, gains, rounding, limit)
    limited = limited_i | limited_q
    saturations = [int(v) for v in limited.reshape(len(boundaries), words).sum(axis=1)] if boundaries else []
    first = boundaries[0].sample if boundaries else 0
    dac = tx_datapath(antennas, gained_i, gained_q, first, boundaries, count)
    return TxResult(dac, gate.zeroed, gate.errors, gate.i, gate.q, gate.popped, saturations, limited)
