#!/usr/bin/env python3
"""Figures and self-checks of the bit-exact chain model."""

import argparse
import json
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import chain, coefficients, design, figures, generate_rtl, nco  # noqa: E402

REJECTION_DB = 70.0
RIPPLE_DB = 0.1
READING_DB = 0.1

results = []
figure_rows = []
gain_rows = []


def check(name, passed, detail):
    results.append(bool(passed))
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def generated_files():
    expected = {
        os.path.join("rtl", "dsp", "dsp_coefficients_pkg.sv"): generate_rtl.package_text(),
        os.path.join("rtl", "dsp", "nco_table.sv"): generate_rtl.table_text(),
        os.path.join("doc", "dsp_coefficients.inc"): generate_rtl.rst_text(),
    }
    for path, text in expected.items():
        try:
            with open(os.path.join(ROOT, path)) as handle:
                current = handle.read()
        except OSError as error:
            check(f"generated {path}", False, f"cannot read ({error.strerror})")
            continue
        check(f"generated {path}", current == text,
              "matches the generator" if current == text else "stale, run python3 model/generate_rtl.py")


def coefficient_rules():
    limit = 1 << (coefficients.COEFFICIENT_BITS - 1)
    for antennas in (4, 2):
        name = coefficients.variant_name(antennas)
        expected_stages = {4: 3, 2: 2}[antennas]
        stages = coefficients.STAGES[antennas]
        problems = []
        if len(stages) != expected_stages:
            problems.append(f"{len(stages)} stages")
        for stage, unique in enumerate(stages):
            taps = coefficients.full_taps(unique)
            if sum(taps) != coefficients.TAP_SUM:
                problems.append(f"stage {stage} sums to {sum(taps)}")
            if any(not -limit <= v < limit for v in taps):
                problems.append(f"stage {stage} exceeds 18 bits")
        check(f"variant {name} coefficient rules", not problems,
              "; ".join(problems) or "18-bit, tap sum 2^17, centre 2^16")

    fresh = {a: tuple(u for u, _ in design.design(a)) for a in (4, 2)}
    same = all(fresh[a] == tuple(coefficients.STAGES[a]) for a in (4, 2))
    check("coefficient sets reproduce from the design", same,
          "python3 model/design.py gives the stored sets" if same else "stored sets differ from the design")


def band_figures():
    for antennas in (4, 2):
        name = coefficients.variant_name(antennas)
        grid = figures.grid_figures(antennas)
        rx = figures.rx_measured(antennas)
        tx = figures.tx_measured(antennas)
        rows = [
            ("RX", "alias rejection, grid", grid["rejection"], "min"),
            ("RX", "alias rejection, bit-exact tones", rx["alias"], "min"),
            ("RX", "mixer image, bit-exact tones", rx["image"], "min"),
            ("RX", "passband ripple, grid", grid["ripple"], "max"),
            ("RX", "passband ripple, bit-exact tones", rx["ripple"], "max"),
            ("TX", "image rejection, grid", grid["rejection"], "min"),
            ("TX", "image rejection, bit-exact tones", tx["image"], "min"),
            ("TX", "passband ripple, bit-exact tones", tx["ripple"], "max"),
        ]
        for direction, label, value, kind in rows:
            if kind == "min":
                passed = np.isfinite(value) and value >= REJECTION_DB
                text = f"{value:.2f} dB (at least {REJECTION_DB:g})"
            else:
                passed = np.isfinite(value) and value <= RIPPLE_DB
                text = f"{value:.4f} dB (at most {RIPPLE_DB:g})"
            check(f"variant {name} {direction} {label}", passed, text)
            figure_rows.append((name, direction, label, text, passed))
        if antennas == 4:
            print(f"     variant A worst alias of the grid at {grid['worst_frequency']:.3f} MHz")


def nco_checks():
    table = nco.nco_table()
    full_turn = 4 * nco.TABLE_SIZE
    address = np.arange(full_turn)
    sine, cosine = nco.nco_sin_cos(address)
    angle = 2 * np.pi * (address + 0.5) / full_turn
    direct_sine = np.round(32767 * np.sin(angle)).astype(np.int64)
    direct_cosine = np.round(32767 * np.cos(angle)).astype(np.int64)
    mismatches = int(np.count_nonzero(sine != direct_sine) + np.count_nonzero(cosine != direct_cosine))
    check("quarter-wave folding against direct sin and cos", mismatches == 0 and len(table) == nco.TABLE_SIZE,
          f"{mismatches} mismatches over {full_turn} addresses")

    worst, worst_word = np.inf, None
    for word in figures.awkward_words():
        level = -figures.nco_spur(word)
        if level < worst:
            worst, worst_word = level, word
    passed = worst >= REJECTION_DB
    text = f"worst spur -{worst:.2f} dBc at word 0x{worst_word:08X} (at least {REJECTION_DB:g} dB down)"
    check("NCO worst spur over awkward words", passed, text)
    figure_rows.append(("A and B", "RX, TX", "NCO worst spur", text, passed))


def float_comparison():
    rng = np.random.default_rng(7)
    slot_cycles = 3072
    for antennas in (4, 2):
        name = coefficients.variant_name(antennas)
        words = chain.samples_per_slot(antennas, slot_cycles)
        rate = coefficients.rate_change(antennas)
        length = words * rate
        boundaries = [chain.Boundary(64 + k * length, k, True, int(rng.integers(0, 1 << 32)),
                                     int(rng.integers(0, 1 << 16))) for k in range(3)]
        count = 64 + 3 * length + 256
        adc = rng.integers(-12000, 12000, count)
        adc[:64] = 0
        exact = chain.rx_chain(antennas, slot_cycles, adc, boundaries)
        float_i, float_q = chain.rx_float(antennas, slot_cycles, adc, boundaries)
        error = max(np.abs(exact.i - float_i).max(), np.abs(exact.q - float_q).max())
        bound = chain.rx_error_bound(antennas)
        check(f"variant {name} RX bit-exact against float", error <= bound and len(exact.iq) == 3 * words,
              f"max error {error:.3f} LSB, bound {bound:.3f} LSB over {len(exact.iq)} words")

        iq_i = rng.integers(-12000, 12000, 3 * words)
        iq_q = rng.integers(-12000, 12000, 3 * words)
        exact_dac = chain.tx_datapath(antennas, iq_i, iq_q, 64, boundaries, count, exact=True)
        float_dac = chain.tx_datapath(antennas, iq_i, iq_q, 64, boundaries, count, exact=False)
        error = np.abs(exact_dac - float_dac).max()
        bound = chain.tx_error_bound(antennas)
        check(f"variant {name} TX bit-exact against float", error <= bound and np.abs(exact_dac).max() > 0,
              f"max error {error:.3f} LSB, bound {bound:.3f} LSB over {count} samples")


def alignment_checks():
    rng = np.random.default_rng(11)
    slot_cycles = 3072
    for antennas in (4, 2):
        name = coefficients.variant_name(antennas)
        words = chain.samples_per_slot(antennas, slot_cycles)
        length = words * coefficients.rate_change(antennas)
        count = 100 + 3 * length + 256
        adc = rng.integers(-20000, 20000, count)
        adc[:100] = 0
        early = [chain.Boundary(100 + k * length, k, True, 0x0AB0_0000 + 77 * k, 0x1234 * k) for k in range(3)]
        late = [chain.Boundary(b.sample + 1, b.slot, b.enable, b.frequency, b.phase) for b in early]
        a = chain.rx_chain(antennas, slot_cycles, adc, early)
        b = chain.rx_chain(antennas, slot_cycles, np.concatenate([[0], adc]), late)
        same = len(a.iq) == len(b.iq) == 3 * words and np.array_equal(a.iq, b.iq)
        check(f"variant {name} RX one-sample shift", same,
              "delayed input and boundary give the same words" if same else "words differ")

        entries = []
        for k in range(3):
            entries.append((0, chain.marker_entry(k)))
            entries += [(0, chain.data_entry(*rng.integers(-20000, 20000, 2))) for _ in range(words)]
        tx_early = chain.tx_chain(antennas, slot_cycles, entries, early, count)
        tx_late = chain.tx_chain(antennas, slot_cycles, entries, late, count + 1)
        same = np.array_equal(tx_early.dac, tx_late.dac[1:]) and tx_late.dac[0] == 0
        check(f"variant {name} TX one-sample shift", same,
              "DAC stream moves by exactly one sample" if same else "DAC streams differ")


def gate_checks():
    antennas, slot_cycles = 4, 3072
    words = chain.samples_per_slot(antennas, slot_cycles)
    length = words * coefficients.rate_change(antennas)

    def slot_entries(slot, silent=False, errors=()):
        out = [(0, chain.marker_entry(slot, silent))]
        if not silent:
            out += [(0, chain.data_entry(100 + j, -j, j in errors)) for j in range(words)]
        return out

    def run(entries, link=(True,) * 4, enable=(True,) * 4, first_slot=20478, discard_rate=chain.DISCARD_RATE):
        slots = [(first_slot + k) % chain.SLOT_COUNT for k in range(4)]
        boundaries = [chain.Boundary(64 + k * length, slots[k], enable[k], 0, 0, link[k]) for k in range(4)]
        return chain.tx_gate(antennas, slot_cycles, entries, boundaries, lambda n: 2 * n,
                             discard_rate=discard_rate)

    def slots_of(first):
        return [(first + k) % chain.SLOT_COUNT for k in range(4)]

    s = slots_of(20478)

    # a backlog that one discard per cycle clears within a slot, and one every second cycle does not
    backlog = [(0, chain.data_entry(7, 7))] * (3 * length // 2) + sum((slot_entries(x) for x in s), [])
    cases = {
        "all good across the slot wrap": (run(sum((slot_entries(x) for x in s), [])), [False] * 4, [0] * 4),
        "stale word then late marker": (run([(0, chain.data_entry(1, 1))] + sum((slot_entries(x) for x in s), [])),
                                        [True, False, False, False], [0] * 4),
        "silent marker": (run(slot_entries(s[0]) + slot_entries(s[1], silent=True) + slot_entries(s[2])
                              + slot_entries(s[3])), [False, True, False, False], [0] * 4),
        "link down": (run(sum((slot_entries(x) for x in s), []), link=(True, False, True, True)),
                      [False, True, False, False], [0] * 4),
        "enable clear": (run(sum((slot_entries(x) for x in s), []), enable=(False, True, True, True)),
                         [True, False, False, False], [0] * 4),
        "missing slot": (run(slot_entries(s[0]) + slot_entries(s[2]) + slot_entries(s[3])),
                         [False, True, False, False], [0] * 4),
        "error entries": (run(slot_entries(s[0], errors=(3, 40)) + sum((slot_entries(x) for x in s[1:]), [])),
                          [False] * 4, [2, 0, 0, 0]),
        "empty fifo": (run([]), [True] * 4, [0] * 4),
        "underrun": (run(slot_entries(s[0])[:11] + [(2 * (64 + length // 2), e) for _, e in
                                                    sum((slot_entries(x) for x in s[1:]), [])]),
                     [False] * 4, [1, 0, 0, 0]),
        "backlog, one discard per cycle": (run(backlog, discard_rate=1), [True, False, False, False], [0] * 4),
        "backlog, one discard every second cycle": (run(backlog), [True, True, False, False], [0] * 4),
    }
    for label, (result, zeroed, errors) in cases.items():
        ok = result.zeroed == zeroed and result.errors == errors
        check(f"TX gate model, {label}", ok, f"zeroed {result.zeroed}, errors {result.errors}")


def gain_checks():
    # y and the limit flag for x = +1, -1 and full scale under the gains the interface names
    expected = {
        0: [(1, 0), (-1, 0), (32767, 0), (-32768, 0)],
        -32768: [(0, 0), (0, 0), (0, 0), (0, 0)],
        -16384: [(1, 0), (0, 0), (16384, 0), (-16384, 0)],
        1: [(1, 0), (-1, 0), (32767, 1), (-32768, 1)],
        32767: [(2, 0), (-2, 0), (32767, 1), (-32768, 1)],
    }
    values = np.array([1, -1, 32767, -32768])
    for gain, wanted in expected.items():
        result, limited = chain.gain_stage(values, gain)
        got = [(int(y), int(f)) for y, f in zip(result, limited)]
        check(f"gain stage at g = {gain}", got == wanted, f"{got}")

    rng = np.random.default_rng(5)
    x = rng.integers(-32768, 32768, 100000)
    same = np.array_equal(chain.gain_stage(x, 0)[0], x) and not chain.gain_stage(x, -32768)[0].any()
    check("gain stage unity at 0 and zero at -32768", same, "over 100,000 random samples")


def power_checks():
    slot_cycles = 3072
    for antennas in (4, 2):
        name = coefficients.variant_name(antennas)
        words = chain.samples_per_slot(antennas, slot_cycles)
        length = slot_cycles // 2
        count = 64 + 9 * length + 2048
        rng = np.random.default_rng(antennas)
        adc = rng.integers(-32768, 32768, count)
        adc[:64] = 0

        # delay steps of 1 and 511 samples up and down, then a stop of three slots
        offsets = [0, 0, 0, 1, 1, 1, 511, 511, 0, 0]
        positions = [0, 1, 2, 3, 4, 5, 6, 7, 8, 9]
        boundaries = []
        for k, (position, offset) in enumerate(zip(positions, offsets)):
            steady = k > 0 and offsets[k - 1] == offset
            boundaries.append(chain.Boundary(64 + position * length + offset, k, True, 0x1F000000, 0,
                                             steady=steady))
        records = chain.rx_power(antennas, slot_cycles, adc, boundaries)
        whole = [r.whole for r in records]
        wanted = [False, True, False, False, True, False, False, False, False]
        check(f"variant {name} power whole bits over delay steps", whole == wanted, f"{whole}")
        counts = [r.count for r in records]
        check(f"variant {name} power window counts", counts[2] == words and counts[5] > words
              and counts[7] < words, f"samples between flags {counts}")

        stopped = [chain.Boundary(64 + k * length, k, True, 0x1F000000, 0, steady=k == 1)
                   for k in range(2)] + [chain.Boundary(64 + 6 * length + 5, 9, True, 0x1F000000, 0, steady=False)]
        square = np.where(np.arange(count) % 5 < 2, 32767, -32768)
        square[:64] = 0
        records = chain.rx_power(antennas, slot_cycles, square, stopped)
        ok = all(r.power <= 1 << 31 for r in records) and not records[1].whole and records[1].count > 4 * words
        check(f"variant {name} power window stops after S samples", ok,
              f"records {[r.power for r in records]}, window of {records[1].count} samples")


def gain_power_figures():
    for antennas in (4, 2):
        name = coefficients.variant_name(antennas)
        for gain, label in ((-16384, "-16,384 (-6.02 dB)"), (-32440, "-32,440 (-40.0 dB)")):
            level, spur = figures.gain_spur(antennas, gain)
            _, floor_spur = figures.gain_spur(antennas, gain, "floor")
            text = (f"{spur:.1f} dBc with half-up rounding, {floor_spur:.1f} dBc with floor rounding "
                    f"(tone at {level:.2f} dBFS)")
            check(f"variant {name} carrier-centre spur at g = {gain}", np.isfinite(spur), text)
            gain_rows.append((name, f"carrier-centre spur, full-scale tone, g = {label}", text, "no target"))

        words = chain.samples_per_slot(antennas, 61440)
        for level in (0, -20, -40, -60):
            direct, _ = figures.power_reading(level, words)
            through, passband = figures.chain_power_reading(antennas, level)
            error = max(abs(direct - level), abs(through - level))
            passed = error <= READING_DB
            text = (f"{direct:.4f} dBFS from the window alone, {through:.4f} dBFS through the receive chain "
                    f"(passband {passband:+.4f} dB)")
            check(f"variant {name} power reading at {level} dBFS", passed, text)
            gain_rows.append((name, f"power reading, tone at {level} dBFS", text,
                              f"{'pass' if passed else 'fail'} (within {READING_DB:g} dB)"))


def write_figures(path):
    lines = ["# Model figures", "",
             "Made by `python3 model/test_model.py --record runs/model-figures.md` from the committed "
             "coefficient sets and NCO table.", "",
             "| Variant | Direction | Figure | Value | Result |", "|---|---|---|---|---|"]
    for variant, direction, label, text, passed in figure_rows:
        lines.append(f"| {variant} | {direction} | {label} | {text} | {'pass' if passed else 'fail'} |")
    failing = [label for _, _, label, _, passed in figure_rows if not passed]
    lines += ["", "The transmit gain and the received power give the figures below. The spur is the DAC level at the "
              "NCO frequency against the tone, a 1 MHz IQ tone of amplitude 32,767 through the gain stage and the "
              "transmit chain. A power reading is 10 log10(P / 2^30) over one full-length window "
              f"(S = {chain.samples_per_slot(4, 61440):,} in A, {chain.samples_per_slot(2, 61440):,} in B), "
              "for a complex tone of 16-bit samples into the window and for a real ADC tone through the receive "
              "chain.", "",
              "| Variant | Figure | Value | Result |", "|---|---|---|---|"]
    for variant, label, text, verdict in gain_rows:
        lines.append(f"| {variant} | {label} | {text} | {verdict} |")
    lines += ["", "At g = -16,384 every product is a whole or a half LSB. Half-up rounding moves the odd samples up by "
              "half an LSB and floor rounding moves them down by as much, so the two spurs are equal. At "
              "g = -32,440 the products fall evenly between LSBs, and floor rounding leaves its mean bias of half "
              "an LSB on I and Q.", ""]
    if failing:
        lines += [f"Not met: {', '.join(failing)}. The cause and its effect on each chain are in the Figures "
                  "section of the DSP chains chapter.", ""]
    passed = sum(results)
    lines += [f"The run ended with {passed} passed, {len(results) - passed} failed.", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--coefficients", help="JSON file of stage sets to use instead of the stored ones")
    parser.add_argument("--record", help="write the figure table to this Markdown file")
    args = parser.parse_args()

    if args.coefficients:
        with open(args.coefficients) as handle:
            loaded = json.load(handle)
        coefficients.STAGES = {int(k): tuple(tuple(int(v) for v in s) for s in sets)
                               for k, sets in loaded.items()}
        print(f"using stage sets from {args.coefficients}")

    for step in (generated_files, coefficient_rules, band_figures, nco_checks, float_comparison,
                 alignment_checks, gate_checks, gain_checks, power_checks, gain_power_figures):
        try:
            step()
        except Exception as error:  # a check that cannot run is a failure
            check(step.__name__, False, f"raised {type(error).__name__}: {error}")

    if args.record:
        write_figures(args.record)
    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
