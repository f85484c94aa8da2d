#!/usr/bin/env python3
"""Compare a top-level run's uplink payloads and DAC samples with the bit-exact model."""

import argparse
import itertools
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
from model import chain, coefficients  # noqa: E402

FRAGMENTS = 8
# a tick must leave within 2 us of its slot boundary (converter samples at 61.44 Msps)
TICK_LATENCY_LIMIT = 123
# the RX record starts this many samples before the first boundary it models
RX_LEAD = 256
MAX_COMBINATIONS = 64
SEARCH_WORDS = 24
ALIGN_TRIES = 6
ALIGN_MARGIN = 128
# nominal boundary to the flagged sample at the chain's DAC output, and the gain stage's delay, in conv cycles
DAC_LATENCY = {4: 152, 2: 90}
GAIN_DELAY = {4: 18, 2: 10}
# downlink expectations whose own slot is not compared
MASKED = ("skip", "cut")


def signed16(values):
    values = np.asarray(values, dtype=np.int64) & 0xFFFF
    return values - ((values & 0x8000) << 1)


class Run:
    def __init__(self, directory):
        self.directory = directory
        self.timelines = {}
        self.slots = {}
        self.order = []
        self.downlink = {}
        self.ticks = []
        self.uplink = {}
        self.dac_restarts = set()
        self.powers_cleared = set()
        self.saturations = {}
        self.loops = {}
        self.case = None
        self.antennas = None
        self.slot_cycles = None
        self.read_schedule()
        self.read_ticks()
        self.read_uplink()
        self.adc = self.read_samples("adc.txt")
        self.dac = self.read_samples("dac.txt")
        self.chain_boundaries = self.read_chain_boundaries()
        self.chain_dac = self.read_samples("chain_dac.txt") if os.path.exists(self.path("chain_dac.txt")) else None

    def path(self, name):
        return os.path.join(self.directory, name)

    def read_schedule(self):
        timeline = None
        with open(self.path("schedule.txt")) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                kind = fields[0]
                if kind == "case":
                    self.case = fields[1]
                elif kind == "antennas":
                    self.antennas = int(fields[1])
                elif kind == "slot_cycles":
                    self.slot_cycles = int(fields[1])
                elif kind == "timeline":
                    timeline = int(fields[1])
                    self.timelines[timeline] = []
                elif kind == "slot":
                    self.read_slot(fields)
                elif kind == "dac_restart":
                    self.dac_restarts.add(int(fields[1]))
                elif kind == "powers_cleared":
                    self.powers_cleared.add(int(fields[1]))
                elif kind == "saturations":
                    self.saturations[int(fields[1])] = int(fields[2])
                elif kind == "loop":
                    self.loops[int(fields[1])] = int(fields[2], 16)
                elif kind == "downlink":
                    self.downlink[int(fields[1])] = np.array([int(w, 16) for w in fields[2:]],
                                                             dtype=np.int64)
                else:
                    raise ValueError(f"schedule line not understood: {line.strip()}")
        if self.antennas is None or self.slot_cycles is None:
            raise ValueError("schedule has no antennas or slot_cycles line")

    def read_slot(self, fields):
        n = self.antennas
        slot = int(fields[1])
        entry = {
            "slot": slot,
            "order": int(fields[2]),
            "direction": int(fields[3], 16),
            "mask": int(fields[4], 16),
            "frequency": int(fields[5], 16),
            "phase": int(fields[6], 16),
            "rx_delay": [int(v) for v in fields[7:7 + n]],
            "tx_advance": [int(v) for v in fields[7 + n:7 + 2 * n]],
            "downlink": fields[7 + 2 * n:7 + 3 * n],
            "uplink_whole": fields[7 + 3 * n] == "1",
            "gain": [int(v) for v in fields[8 + 3 * n:8 + 4 * n]] or [0] * n,
        }
        if len(fields) not in (8 + 3 * n, 8 + 4 * n):
            raise ValueError(f"slot line has {len(fields)} fields")
        self.slots[slot] = entry
        self.order.append(slot)

    def read_ticks(self):
        with open(self.path("ticks.txt")) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] != "tick" or len(fields) not in (13, 17):
                    raise ValueError(f"tick line not understood: {line.strip()}")
                self.ticks.append({
                    "port": int(fields[1]), "slot": int(fields[2]), "timeline": int(fields[3]),
                    "flags": int(fields[4]), "adc": int(fields[10]), "dac": int(fields[11]),
                    "powers": [int(v) for v in fields[13:17]] if len(fields) == 17 else None,
                })

    def read_uplink(self):
        with open(self.path("uplink.txt")) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] != "uplink":
                    raise ValueError(f"uplink line not understood: {line.strip()[:80]}")
                slot, fragment = int(fields[1]), int(fields[2])
                words = np.array([int(w, 16) for w in fields[5:]], dtype=np.int64)
                self.uplink[(slot, fragment)] = words

    def read_chain_boundaries(self):
        """Conv strobe index of every chain boundary, as lists per (direction, antenna, slot), and the
        enable of every TX boundary by (antenna, index)."""
        boundaries = {}
        self.tx_enables = {}
        if not os.path.exists(self.path("chains.txt")):
            return None
        with open(self.path("chains.txt")) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if (fields[0], len(fields)) not in (("rx", 4), ("tx", 5)):
                    raise ValueError(f"chain line not understood: {line.strip()}")
                key = (fields[0], int(fields[1]), int(fields[2]))
                boundaries.setdefault(key, []).append(int(fields[3]))
                if fields[0] == "tx":
                    self.tx_enables[(int(fields[1]), int(fields[3]))] = fields[4] == "1"
        return boundaries

    def read_samples(self, name):
        rows = np.loadtxt(self.path(name), dtype=str, ndmin=2)
        if rows.size == 0:
            return np.zeros((0, 4), dtype=np.int64), 0
        index = rows[:, 0].astype(np.int64)
        if np.any(np.diff(index) != 1):
            raise ValueError(f"{name}: sample index is not continuous")
        values = np.array([[int(v, 16) for v in row[1:5]] for row in rows], dtype=np.int64)
        return signed16(values), int(index[0])

    def timeline_slots(self):
        """Slots of each timeline in order, from the schedule's slot order."""
        groups = {}
        for timeline, first in self.first_slots().items():
            start = self.order.index(first)
            slots = [first]
            for slot in self.order[start + 1:]:
                if slot != (slots[-1] + 1) % 20480 or slot in self.first_slots().values():
                    break
                slots.append(slot)
            groups[timeline] = slots
        return groups

    def first_slots(self):
        firsts = {}
        with open(self.path("schedule.txt")) as handle:
            for line in handle:
                fields = line.split()
                if fields and fields[0] == "timeline":
                    firsts[int(fields[1])] = int(fields[2])
        return firsts

    def tick_index(self, slot, key):
        values = [t[key] for t in self.ticks if t["slot"] == slot]
        return min(values) if values else None


class Checker:
    def __init__(self, run):
        self.run = run
        self.n = run.antennas
        self.rate = 2 * self.n
        self.slot_samples = run.slot_cycles // 2
        self.words = run.slot_cycles // 4
        self.samples = self.words // self.n
        self.fragment_words = self.words // FRAGMENTS
        self.failures = []
        self.notes = []
        self.chain_cursor = -1
        # DAC samples either side of an IQ sample that reach the output through the interpolators
        stages = len(coefficients.STAGES[self.n])
        self.reach = sum(len(chain.stage_taps(self.n, stages - 1 - k)) // 2 * 2 ** (stages - 1 - k)
                         for k in range(stages))

    def fail(self, message):
        self.failures.append(message)
        print(f"ERROR {message}")

    def note(self, message):
        self.notes.append(message)
        print(message)

    def enabled(self, entry, antenna, direction_bit):
        return bool((entry["direction"] >> direction_bit) & 1 and (entry["mask"] >> antenna) & 1)

    # digital loopback
    def looped(self, slot, antenna):
        entry = self.run.slots[slot]
        return bool((self.run.loops.get(slot, 0) >> antenna) & 1 and entry["direction"] == 3
                    and (entry["mask"] >> antenna) & 1)

    def loop_words(self, slot, antenna):
        """Uplink words that a looped slot may carry: the gained downlink words, or zeros where the gate
        may have sent the slot as zeros."""
        options = []
        for values_i, values_q, _ in self.tx_options(slot, antenna):
            options.append(((np.asarray(values_q) & 0xFFFF) << 16) | (np.asarray(values_i) & 0xFFFF))
        return options

    def check_loop_slot(self, slot, antenna, target, valid):
        options = self.loop_words(slot, antenna)
        for words in options:
            if np.array_equal(words[valid], target[valid]):
                return int(valid.sum()), 0
        bad = np.nonzero(valid & (options[-1] != target))[0]
        s = bad[0]
        self.fail(f"looped uplink slot {slot} antenna {antenna}: {len(bad)} of {valid.sum()} words differ from what "
                  f"the loop returns, first at word {s}: expected {options[-1][s]:08x}, got {target[s]:08x}")
        return int(valid.sum()), len(bad)

    # uplink
    def received_slot(self, slot):
        words = np.full(self.words, -1, dtype=np.int64)
        present = np.zeros(self.words, dtype=bool)
        for fragment in range(FRAGMENTS):
            payload = self.run.uplink.get((slot, fragment))
            if payload is None:
                continue
            span = slice(fragment * self.fragment_words, (fragment + 1) * self.fragment_words)
            words[span] = payload
            present[span] = True
        return words, present

    def rx_model(self, antenna, slots, boundary_of, words=None):
        """Model IQ words of each slot for one antenna, boundaries given as ADC indices.

        With words given, the record ends soon after that many words of the last slot.
        """
        adc, first_index = self.run.adc
        start = boundary_of(0) - RX_LEAD
        stop = boundary_of(len(slots) - 1) + 2 * self.slot_samples
        if words is not None:
            stop = boundary_of(len(slots) - 1) + words * self.rate + RX_LEAD
        if start < first_index:
            raise ValueError("ADC record starts after the modelled span")
        stop = min(stop, first_index + len(adc))
        record = adc[start - first_index:stop - first_index, antenna]
        boundaries = []
        for j, slot in enumerate(slots):
            entry = self.run.slots[slot]
            boundaries.append(chain.Boundary(boundary_of(j) - start, slot,
                                             self.enabled(entry, antenna, 0),
                                             entry["frequency"], entry["phase"]))
        result = chain.rx_chain(self.n, self.run.slot_cycles, record, boundaries)
        words = {}
        for slot in slots:
            chosen = result.slot == slot
            words[slot] = result.iq[chosen]
        return words

    def rx_boundary(self, slots, j, antenna):
        """ADC index of slot j's nominal boundary, found by search back from its tick.

        Only the first words of the slot are modelled for each candidate, then the whole slot
        with both neighbours is confirmed at the one that matches.
        """
        slot = slots[j]
        tick = self.run.tick_index(slot, "adc")
        if tick is None:
            return None
        received, present = self.received_slot(slot)
        target = received[antenna::self.n]
        valid = present[antenna::self.n]
        delays = [self.run.slots[s]["rx_delay"][antenna] for s in slots]
        neighbours = slots[j - 1:j + 2]
        for nominal in range(tick, tick - self.slot_samples - 1, -1):
            def boundary_of(k, nominal=nominal):
                return nominal + (k - 1) * self.slot_samples + delays[j - 1 + k]
            try:
                words = self.rx_model(antenna, neighbours[:2], boundary_of, SEARCH_WORDS)[slot]
            except ValueError:
                continue
            if len(words) < SEARCH_WORDS or not np.array_equal(words[:SEARCH_WORDS],
                                                                target[:SEARCH_WORDS]):
                continue
            words = self.rx_model(antenna, neighbours, boundary_of)[slot]
            if len(words) == self.samples and np.array_equal(words[valid], target[valid]):
                return nominal
        return None

    def check_uplink(self, timeline, slots):
        # the first whole uplink slot that matches sets the alignment; a slot that matches at no
        # boundary is a failure, and the next one is tried so that the others are still compared
        nominal = None
        tries = 0
        for j in range(1, len(slots)):
            if tries == ALIGN_TRIES:
                break
            entry = self.run.slots[slots[j]]
            _, present = self.received_slot(slots[j])
            antennas = [a for a in range(self.n) if self.enabled(entry, a, 0) and not self.looped(slots[j], a)]
            if not present.all() or not antennas:
                continue
            tries += 1
            nominal = self.rx_boundary(slots, j, antennas[0])
            if nominal is not None:
                j_ref = j
                break
            self.fail(f"timeline {timeline}: uplink slot {slots[j]} antenna {antennas[0]} matches "
                      "the model at no boundary near its tick")
        if nominal is None:
            self.fail(f"timeline {timeline}: no uplink slot to align on")
            return None
        self.note(f"timeline {timeline}: uplink slot {slots[j_ref]} aligned, boundary at ADC "
                  f"sample {nominal}")

        def nominal_of(k):
            return nominal + (k - j_ref) * self.slot_samples

        compared = mismatched = 0
        for antenna in range(self.n):
            def boundary_of(k, antenna=antenna):
                return nominal_of(k) + self.run.slots[slots[k]]["rx_delay"][antenna]
            try:
                model = self.rx_model(antenna, slots, boundary_of)
            except ValueError as error:
                self.fail(f"timeline {timeline}: uplink model for antenna {antenna}: {error}")
                continue
            # the first slot is sent as zeros, so a looped one returns zeros
            if self.looped(slots[0], antenna):
                received, present = self.received_slot(slots[0])
                target = received[antenna::self.n]
                valid = present[antenna::self.n]
                bad = np.nonzero(valid & (target != 0))[0]
                compared += int(valid.sum())
                mismatched += len(bad)
                if len(bad):
                    self.fail(f"looped first uplink slot {slots[0]} antenna {antenna}: {len(bad)} of {valid.sum()} "
                              f"words not zero, first at word {bad[0]}: {target[bad[0]]:08x}")
            for k in range(1, len(slots)):
                slot = slots[k]
                received, present = self.received_slot(slot)
                target = received[antenna::self.n]
                valid = present[antenna::self.n]
                expected = model[slot]
                if not valid.any():
                    continue
                if self.looped(slot, antenna):
                    counted, differ = self.check_loop_slot(slot, antenna, target, valid)
                    compared += counted
                    mismatched += differ
                    continue
                # the samples either side of a moved receive boundary are not specified
                delays = [self.run.slots[s]["rx_delay"][antenna] for s in slots[k - 1:k + 2]]
                if len(set(delays)) > 1:
                    self.note(f"uplink slot {slot} antenna {antenna}: beside a change of receive delay, not compared")
                    continue
                if len(expected) < self.samples:
                    self.fail(f"uplink slot {slot} antenna {antenna}: model record too short")
                    continue
                compared += int(valid.sum())
                bad = np.nonzero(valid & (expected != target))[0]
                if len(bad):
                    mismatched += len(bad)
                    s = bad[0]
                    self.fail(f"uplink slot {slot} antenna {antenna}: {len(bad)} of {valid.sum()} "
                              f"words differ, first at sample {s}: expected {expected[s]:08x}, "
                              f"got {target[s]:08x}")
        self.note(f"timeline {timeline}: {compared} uplink words compared, {mismatched} differ")
        return nominal_of

    # downlink
    def step_gaps(self, slots, antenna, positions, padding):
        """DAC samples from the last gate sample of slot j - 1 to the flagged sample of slot j, for every
        boundary that moves the IQ-rate phase.

        The start boundary of a timeline comes in the nominal cycle, with neither advance nor gain delay, so
        its spacing to the next boundary is taken from the chain log where it names both once.
        """
        gaps = {}
        for j in range(1, len(slots)):
            if j == 1:
                tx = [self.run.chain_boundaries.get(("tx", antenna, slot), []) if self.run.chain_boundaries else []
                      for slot in slots[:2]]
                if len(tx[0]) == 1 and len(tx[1]) == 1:
                    spacing = tx[1][0] - tx[0][0]
                else:
                    spacing = positions[1] - padding - GAIN_DELAY[self.n] // 2
            else:
                spacing = positions[j] - positions[j - 1]
            if spacing % self.rate:
                gaps[j] = spacing % self.rate
        return gaps

    def step_mask(self, gaps, positions, low, length):
        """Compared samples from model sample low on, without the outputs whose filter windows span a step.

        A step lies between the last gate sample L of one slot and the flagged sample P of the next, fewer
        than R converter samples apart. An output n spans it when n - reach < P and n + reach > L.
        """
        mask = np.ones(length, dtype=bool)
        for j, gap in gaps.items():
            first = max(positions[j] - gap - self.reach + 1 - low, 0)
            last = min(positions[j] + self.reach - low, length)
            if last > first:
                mask[first:last] = False
        return mask

    def tx_options(self, slot, antenna):
        """Gained IQ and the limited samples of each way the slot may go out: zeros, data or either."""
        entry = self.run.slots[slot]
        expectation = entry["downlink"][antenna]
        zero = np.zeros(self.samples, dtype=np.int64)
        data = None
        if slot in self.run.downlink:
            words = self.run.downlink[slot][antenna::self.n]
            if self.enabled(entry, antenna, 1):
                gain = entry["gain"][antenna]
                values_i, limited_i = chain.gain_stage(signed16(words), gain)
                values_q, limited_q = chain.gain_stage(signed16(words >> 16), gain)
                data = (values_i, values_q, int(np.count_nonzero(limited_i | limited_q)))
            else:
                data = (zero, zero, 0)
        if expectation == "data":
            if data is None:
                raise ValueError(f"slot {slot} expects data but none was sent")
            return [data]
        if expectation == "zero":
            return [(zero, zero, 0)]
        if expectation == "cut":
            # data up to an unknown sample, zeros after it; the slot's own samples are masked, so any cut
            # more than a filter span from both ends gives the same samples outside it
            if data is None or data[2]:
                raise ValueError(f"slot {slot} is cut, and needs data without limited samples")
            keep = np.arange(self.samples) < self.samples // 2
            return [(np.where(keep, data[0], 0), np.where(keep, data[1], 0), 0)]
        options = [(zero, zero, 0)]
        if data is not None:
            options.append(data)
        return options

    def tx_grid(self, slots, choices, positions, count):
        first = positions[0]
        length = (positions[-1] - first) // self.rate + self.samples
        stream_i = np.zeros(length, dtype=np.int64)
        stream_q = np.zeros(length, dtype=np.int64)
        boundaries = []
        for j, slot in enumerate(slots):
            offset = (positions[j] - first) // self.rate
            values_i, values_q = choices[j][:2]
            stream_i[offset:offset + self.samples] = values_i
            stream_q[offset:offset + self.samples] = values_q
            stream_i[offset + self.samples:] = 0
            stream_q[offset + self.samples:] = 0
            entry = self.run.slots[slot]
            boundaries.append(chain.Boundary(positions[j], slot, True, entry["frequency"],
                                             entry["phase"]))
        return chain.tx_datapath(self.n, stream_i, stream_q, first, boundaries, count)

    def tx_model(self, antenna, slots, choices, padding):
        positions = []
        for j, slot in enumerate(slots):
            positions.append(padding + j * self.slot_samples
                             - self.run.slots[slot]["tx_advance"][antenna])
        count = positions[-1] + 2 * self.slot_samples

        # a change of advance by a part of an IQ sample starts a new IQ-rate grid, modelled on its own from
        # its flagged sample on; the outputs whose windows span the step are masked by step_mask
        starts = [0] + [j for j in range(1, len(slots)) if (positions[j] - positions[j - 1]) % self.rate]
        samples = None
        for n, start in enumerate(starts):
            stop = starts[n + 1] if n + 1 < len(starts) else len(slots)
            part = self.tx_grid(slots[start:stop], choices[start:stop], positions[start:stop], count)
            if samples is None:
                samples = part
            else:
                samples[positions[start]:] = part[positions[start]:]

        # a looped slot sends zeros from its flagged sample to the next slot's
        for j, slot in enumerate(slots):
            if self.looped(slot, antenna):
                end = positions[j + 1] if j + 1 < len(slots) else positions[j] + self.slot_samples
                samples[positions[j]:end] = 0
        return samples, positions

    def dac_offset(self, slots, j_ref, antenna_ref, padding):
        dac, first_index = self.run.dac
        choices = [self.tx_options(slot, antenna_ref)[-1] for slot in slots]
        model, positions = self.tx_model(antenna_ref, slots, choices, padding)
        # the edges of the reference slot depend on its neighbours, so only its middle is used
        low = positions[j_ref] + ALIGN_MARGIN
        high = positions[j_ref] + self.slot_samples - ALIGN_MARGIN
        segment = model[low:high]
        tick = self.run.tick_index(slots[j_ref], "dac")
        if tick is None:
            return None
        captured = dac[:, antenna_ref]
        centre = tick - positions[j_ref]
        best = (-1, None)
        for candidate in range(centre - 2 * self.slot_samples, centre + self.slot_samples):
            start = low + candidate - first_index
            if start < 0 or start + len(segment) > len(captured):
                continue
            equal = int(np.count_nonzero(captured[start:start + len(segment)] == segment))
            if equal == len(segment):
                return candidate
            if equal > best[0]:
                best = (equal, candidate)
        if best[1] is not None:
            self.note(f"DAC {antenna_ref} slot {slots[j_ref]}: at best {best[0]} of {len(segment)} "
                      f"samples equal, at offset {best[1]}")
        return None

    def dac_segments(self, timeline, slots, padding):
        """Runs of slots between DAC crossing restarts, each with its own DAC offset.

        The last slot of a timeline may be cut short by the stop, so it is left out.
        """
        starts = [0] + [j for j, slot in enumerate(slots) if j and slot in self.run.dac_restarts]
        last = len(slots) - 1
        segments = []
        for n, start in enumerate(starts):
            stop = starts[n + 1] if n + 1 < len(starts) else last
            references = []
            for j in range(start, stop):
                entry = self.run.slots[slots[j]]
                antennas = [a for a in range(self.n)
                            if entry["downlink"][a] == "data" and self.enabled(entry, a, 1)
                            and not self.looped(slots[j], a)]
                if antennas:
                    references.append((j, antennas[0]))
            if not references:
                self.note(f"timeline {timeline}: no downlink slot with data to align on from slot "
                          f"{slots[start]}")
                continue
            offset = None
            for j_ref, antenna_ref in references:
                offset = self.dac_offset(slots, j_ref, antenna_ref, padding)
                if offset is not None:
                    break
                self.fail(f"timeline {timeline}: DAC {antenna_ref} shows slot {slots[j_ref]} at no "
                          "offset near its tick")
            if offset is None:
                continue
            self.note(f"timeline {timeline}: downlink slot {slots[j_ref]} aligned, model sample 0 at "
                      f"DAC sample {offset}")
            segments.append((start, stop, offset))
        return segments

    def check_downlink(self, timeline, slots):
        """Compare the DAC pins with the model; returns the slot choices that matched, per antenna."""
        dac, first_index = self.run.dac
        padding = self.slot_samples
        chosen = {}
        segments = self.dac_segments(timeline, slots, padding)
        if not segments:
            for antenna in range(self.n):
                options = [self.tx_options(slot, antenna) for slot in slots]
                if all(len(o) == 1 for o in options):
                    chosen[antenna] = [o[0] for o in options]
            return chosen

        total = 0
        for antenna in range(self.n):
            options = [self.tx_options(slot, antenna) for slot in slots]
            skips = [self.run.slots[s]["downlink"][antenna] in MASKED for s in slots]
            variable = [j for j, o in enumerate(options) if len(o) > 1]
            combinations = list(itertools.product(*[range(len(options[j])) for j in variable]))
            if len(combinations) > MAX_COMBINATIONS:
                self.fail(f"timeline {timeline}: too many undecided slots on antenna {antenna}")
                continue
            best = None
            for combination in combinations:
                picked = [o[-1] if len(o) == 1 else None for o in options]
                for j, choice in zip(variable, combination):
                    picked[j] = options[j][choice]
                model, positions = self.tx_model(antenna, slots, picked, padding)
                gaps = self.step_gaps(slots, antenna, positions, padding)
                bad_count = compared = nonzero = 0
                first_bad = None
                for start_j, stop_j, offset in segments:
                    low = positions[start_j]
                    high = positions[stop_j]
                    mask = self.step_mask(gaps, positions, low, high - low)
                    for j in range(start_j, stop_j):
                        if skips[j]:
                            mask[positions[j] - low:positions[j + 1] - low] = False
                    start = low + offset - first_index
                    stop = min(high + offset - first_index, len(dac))
                    if start < 0:
                        self.fail(f"timeline {timeline}: DAC record starts after slot {slots[start_j]}")
                        return
                    expected = model[low:low + stop - start]
                    got = dac[start:stop, antenna]
                    mask = mask[:stop - start]
                    bad = np.nonzero(mask & (expected != got))[0]
                    compared += len(got)
                    nonzero += int(np.count_nonzero(mask & (expected != 0)))
                    bad_count += len(bad)
                    if len(bad) and first_bad is None:
                        s = bad[0]
                        first_bad = (low + s, offset, expected[s], got[s])
                if best is None or bad_count < best[0]:
                    best = (bad_count, first_bad, compared, combination, positions, nonzero, picked)
                if bad_count == 0:
                    break
            count, first_bad, compared, combination, positions, nonzero, picked = best
            chosen[antenna] = picked
            total += compared
            self.note(f"timeline {timeline} DAC {antenna}: {compared} samples compared, {nonzero} of them "
                      "non-zero in the model")
            if count:
                sample, offset, expected, got = first_bad
                slot_index = max(j for j in range(len(slots)) if positions[j] <= sample)
                self.fail(f"DAC {antenna}: {count} of {compared} samples differ, first in slot "
                          f"{slots[slot_index]} at sample {sample - positions[slot_index]} of the "
                          f"slot (DAC sample {sample + offset}): expected {expected}, got {got}")
            elif variable:
                decided = ", ".join(f"{slots[j]}={'zero' if c == 0 else 'data'}"
                                    for j, c in zip(variable, combination))
                self.note(f"DAC {antenna}: undecided slots played as {decided}")
        self.note(f"timeline {timeline}: {total} DAC samples compared per antenna set")
        return chosen

    # chain boundaries and the chain DAC output at the fixed latency
    def chain_index(self, direction, antenna, slot, near=None):
        indices = self.run.chain_boundaries.get((direction, antenna, slot), [])
        if near is not None:
            indices = [i for i in indices if abs(i - near) < self.slot_samples // 2]
        else:
            # the first slot of a timeline takes the first boundary after the previous timeline's
            indices = [i for i in indices if i > self.chain_cursor][:1]
        return indices[0] if len(indices) == 1 else None

    def check_chain_timing(self, timeline, slots, chosen):
        if self.run.chain_boundaries is None or self.run.chain_dac is None:
            self.note(f"timeline {timeline}: no chain log, chain timing not checked")
            return
        nominal = []
        for k, slot in enumerate(slots):
            delay = self.run.slots[slot]["rx_delay"][0]
            near = nominal[0] + k * self.slot_samples if nominal and nominal[0] is not None else None
            index = self.chain_index("rx", 0, slot, near)
            nominal.append(None if index is None else index - delay)
        if nominal[0] is None:
            self.fail(f"timeline {timeline}: no RX boundary of slot {slots[0]} on antenna 0")
            return
        late = 0
        for k, slot in enumerate(slots):
            expected = nominal[0] + k * self.slot_samples
            if nominal[k] != expected:
                self.fail(f"timeline {timeline}: nominal boundary of slot {slot} from RX 0 at strobe "
                          f"{nominal[k]}, expected {expected}")
                return
            entry = self.run.slots[slot]
            for antenna in range(self.n):
                rx = self.chain_index("rx", antenna, slot, expected)
                if rx != expected + entry["rx_delay"][antenna]:
                    self.fail(f"RX {antenna} boundary of slot {slot} at strobe {rx}, expected "
                              f"{expected + entry['rx_delay'][antenna]}")
                tx = self.chain_index("tx", antenna, slot, expected)
                if k == 0:
                    # the start cycle gives every TX chain a boundary with its enable clear
                    if tx != expected or self.run.tx_enables.get((antenna, tx)):
                        self.fail(f"TX {antenna} start boundary of slot {slot} at strobe {tx}, expected {expected} "
                                  f"with the enable clear")
                    continue
                wanted = expected - entry["tx_advance"][antenna] - GAIN_DELAY[self.n] // 2
                if tx != wanted:
                    late += 1
                    self.fail(f"TX {antenna} boundary of slot {slot} at strobe {tx}, expected {wanted} "
                              f"({entry['tx_advance'][antenna]} samples of advance and {GAIN_DELAY[self.n]} cycles "
                              "of gain stage before the nominal boundary)")

        # the flagged sample of slot k leaves the chain at the nominal boundary plus the latency, less the advance
        samples, first_index = self.run.chain_dac
        padding = self.slot_samples
        latency = DAC_LATENCY[self.n] // 2
        compared = 0
        for antenna in range(self.n):
            if antenna not in chosen:
                self.note(f"timeline {timeline}: chain DAC {antenna} has undecided slots, not compared")
                continue
            model, positions = self.tx_model(antenna, slots, chosen[antenna], padding)
            offset = nominal[0] - padding + latency
            low, high = positions[1], positions[-1]
            mask = self.step_mask(self.step_gaps(slots, antenna, positions, padding), positions, low, high - low)
            for j in range(1, len(slots) - 1):
                if self.run.slots[slots[j]]["downlink"][antenna] in MASKED:
                    mask[positions[j] - low:positions[j + 1] - low] = False
            start = low + offset - first_index
            stop = min(high + offset - first_index, len(samples))
            if start < 0 or stop <= start:
                self.fail(f"timeline {timeline}: chain DAC record does not cover the timeline")
                return
            expected = model[low:low + stop - start]
            got = samples[start:stop, antenna]
            mask = mask[:stop - start]
            bad = np.nonzero(mask & (expected != got))[0]
            compared += int(mask.sum())
            if len(bad):
                s = bad[0]
                slot_index = max(j for j in range(len(slots)) if positions[j] <= low + s)
                self.fail(f"chain DAC {antenna}: {len(bad)} of {int(mask.sum())} samples differ at the fixed "
                          f"latency of {DAC_LATENCY[self.n]} cycles, first in slot {slots[slot_index]} at sample "
                          f"{low + s - positions[slot_index]}: expected {expected[s]}, got {got[s]}")
        self.chain_cursor = nominal[-1]
        self.note(f"timeline {timeline}: chain boundaries checked, {compared} chain DAC samples compared at "
                  f"{DAC_LATENCY[self.n]} cycles after the nominal boundary")

    # received power in the ticks
    def check_powers(self, timeline, slots, nominal_of):
        ticks = [t for t in self.run.ticks if t["timeline"] == timeline and t["slot"] in slots]
        if not ticks or ticks[0]["powers"] is None:
            return
        adc, first_index = self.run.adc
        records = {}
        for antenna in range(self.n):
            start = nominal_of(0) + self.run.slots[slots[0]]["rx_delay"][antenna] - RX_LEAD
            stop = min(nominal_of(len(slots) - 1) + 2 * self.slot_samples, first_index + len(adc))
            record = adc[start - first_index:stop - first_index, antenna]
            boundaries = []
            for k, slot in enumerate(slots):
                entry = self.run.slots[slot]
                delay = entry["rx_delay"][antenna]
                steady = k > 0 and delay == self.run.slots[slots[k - 1]]["rx_delay"][antenna]
                boundaries.append(chain.Boundary(nominal_of(k) + delay - start, slot, self.enabled(entry, antenna, 0),
                                                 entry["frequency"], entry["phase"], steady=steady))
            records[antenna] = chain.rx_power(self.n, self.run.slot_cycles, record, boundaries)
        compared = flagged = 0
        for tick in ticks:
            k = slots.index(tick["slot"])
            label = f"port {tick['port']} tick {tick['slot']}"
            flag = bool(tick["flags"] >> 5 & 1)
            if tick["slot"] in self.run.powers_cleared or k < 2:
                if flag or any(tick["powers"][:self.n]):
                    self.fail(f"{label}: powers {tick['powers'][:self.n]} flag 5 {int(flag)}, expected zeros "
                              "with flag 5 clear")
                compared += 1
                continue
            wanted = [records[a][k - 2] for a in range(self.n)]
            whole = all(r.whole for r in wanted)
            flagged += whole
            if flag != whole:
                self.fail(f"{label}: flag 5 {int(flag)}, expected {int(whole)} (whole bits "
                          f"{[int(r.whole) for r in wanted]})")
            for a, r in enumerate(wanted):
                if r.whole and tick["powers"][a] != r.power:
                    self.fail(f"{label} antenna {a}: power {tick['powers'][a]}, expected {r.power} of slot {r.slot}")
            compared += 1
        self.note(f"timeline {timeline}: powers of {compared} ticks compared, {flagged} with flag 5 expected")

    def check_saturations(self, chosen_all):
        for antenna, value in sorted(self.run.saturations.items()):
            picks = [p for timeline_picks in chosen_all for p in timeline_picks.get(antenna, [])]
            expected = sum(p[2] for p in picks)
            if value != expected:
                self.fail(f"TX_SATURATIONS {antenna} reads {value}, the model counts {expected}")
            else:
                self.note(f"TX_SATURATIONS {antenna} reads {value} as the model counts")

    def check_ticks(self, timeline, slots, nominal_of):
        latencies = {0: [], 1: []}
        for tick in self.run.ticks:
            if tick["timeline"] != timeline or tick["slot"] not in slots:
                continue
            k = slots.index(tick["slot"])
            latencies[tick["port"]].append(tick["adc"] - nominal_of(k))
        for port, values in latencies.items():
            if not values:
                continue
            low, high = min(values), max(values)
            self.note(f"timeline {timeline} port {port}: tick {low} to {high} samples after the "
                      "boundary")
            if low < 0 or high > TICK_LATENCY_LIMIT:
                self.fail(f"timeline {timeline} port {port}: tick latency {low} to {high} samples, "
                          f"limit 0 to {TICK_LATENCY_LIMIT}")

    def check(self):
        groups = self.run.timeline_slots()
        if not groups:
            self.fail("no timeline in the schedule")
        chosen_all = []
        for timeline, slots in groups.items():
            if len(slots) < 3:
                self.note(f"timeline {timeline}: only {len(slots)} slots, not compared")
                continue
            nominal_of = self.check_uplink(timeline, slots)
            if nominal_of is not None:
                self.check_ticks(timeline, slots, nominal_of)
                self.check_powers(timeline, slots, nominal_of)
            chosen = self.check_downlink(timeline, slots)
            chosen_all.append(chosen)
            self.check_chain_timing(timeline, slots, chosen)
        self.check_saturations(chosen_all)
        return not self.failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory", help="run directory written by the testbench")
    args = parser.parse_args()
    try:
        run = Run(args.directory)
        checker = Checker(run)
        passed = checker.check()
        case = run.case
    except Exception as error:  # noqa: BLE001 - any failure to run is a failed check
        print(f"ERROR checker could not run: {error}")
        passed, case = False, os.path.basename(os.path.normpath(args.directory))
    print(f"RESULT {case} checker {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
