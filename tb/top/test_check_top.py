#!/usr/bin/env python3
"""Feed check_top.py a run made by the model itself, then the same run with single faults."""

import os
import shutil
import sys
import tempfile

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", ".."))
import check_top  # noqa: E402
from model import chain  # noqa: E402

SLOT_CYCLES = 3072
SLOT_SAMPLES = SLOT_CYCLES // 2
FIRST_SLOT = 4321
SLOTS = 6
FREQUENCIES = [0x40000000, 0x40800000, 0x3F400000, 0x41000000, 0x3FC00000, 0x40200000]
PHASES = [0x0000, 0x1234, 0x8000, 0xC001, 0x4444, 0xF00D]
ADC_BOUNDARY = 3000
DAC_OFFSET = 2777
TICK_LATENCY = 30
# conv strobe index of the first nominal boundary in the chain logs
CHAIN_NOMINAL = 5000
GAINS = [[0, 0, 0, 0], [-16384, 32767, 0, 1], [32767, -32768, 1, -16384], [0, 20000, -7000, 32767],
         [-1, 0, 32767, -20000], [12345, -32768, 0, 0]]
# slot whose downlink rails use the whole 16-bit range, so that the boosted antennas reach the limit
LOUD_SLOT = 2


def write_run(directory, antennas, seed):
    random = np.random.default_rng(seed)
    words = SLOT_CYCLES // 4
    samples = words // antennas
    fragment_words = words // check_top.FRAGMENTS
    rx_delay = [0, 8, 16, 24][:antennas]
    tx_advance = [0, 2, 4, 6][:antennas]
    slots = [FIRST_SLOT + j for j in range(SLOTS)]

    length = ADC_BOUNDARY + (SLOTS + 2) * SLOT_SAMPLES
    adc = random.integers(-12000, 12000, size=(length, 4))
    with open(os.path.join(directory, "adc.txt"), "w") as handle:
        for n, row in enumerate(adc):
            handle.write(f"{n} " + " ".join(f"{v & 0xFFFF:04x}" for v in row) + "\n")

    # uplink and power records from the receive model, each antenna on its own delayed boundaries
    uplink = np.zeros((SLOTS, words), dtype=np.int64)
    records = []
    for a in range(antennas):
        boundaries = [chain.Boundary(ADC_BOUNDARY + j * SLOT_SAMPLES + rx_delay[a], slot, True,
                                     FREQUENCIES[j], PHASES[j], steady=j > 0) for j, slot in enumerate(slots)]
        result = chain.rx_chain(antennas, SLOT_CYCLES, adc[:, a], boundaries)
        records.append(chain.rx_power(antennas, SLOT_CYCLES, adc[:, a], boundaries))
        for j, slot in enumerate(slots):
            uplink[j, a::antennas] = result.iq[result.slot == slot][:samples]
    with open(os.path.join(directory, "uplink.txt"), "w") as handle:
        for j, slot in enumerate(slots[:-1]):
            for k in range(check_top.FRAGMENTS):
                payload = uplink[j, k * fragment_words:(k + 1) * fragment_words]
                handle.write(f"uplink {slot} {k} {k % 2} 0 " + " ".join(f"{w:08x}" for w in payload)
                             + "\n")

    # downlink through the model's own gate from prefetch entries; the first slot has none
    rails = random.integers(-12000, 12000, size=(2, SLOTS, words))
    rails[:, LOUD_SLOT] = random.integers(-32768, 32768, size=(2, words))
    downlink = ((rails[1] & 0xFFFF) << 16) | (rails[0] & 0xFFFF)
    count = 2 * SLOT_SAMPLES + SLOTS * SLOT_SAMPLES
    dac = np.zeros((count + DAC_OFFSET, 4), dtype=np.int64)
    latency = check_top.DAC_LATENCY[antennas] // 2
    chain_dac = np.zeros((CHAIN_NOMINAL + latency + SLOTS * SLOT_SAMPLES, 4), dtype=np.int64)
    saturations = []
    for a in range(antennas):
        entries = []
        for j, slot in enumerate(slots[1:], start=1):
            entries.append((0, chain.marker_entry(slot)))
            for w in downlink[j, a::antennas]:
                entries.append((0, chain.data_entry(check_top.signed16(w & 0xFFFF),
                                                    check_top.signed16(w >> 16))))
        boundaries = [chain.Boundary(SLOT_SAMPLES + j * SLOT_SAMPLES - tx_advance[a], slot, True,
                                     FREQUENCIES[j], PHASES[j], gain=GAINS[j][a]) for j, slot in enumerate(slots)]
        result = chain.tx_chain(antennas, SLOT_CYCLES, entries, boundaries, count)
        dac[DAC_OFFSET:, a] = result.dac
        shift = CHAIN_NOMINAL + latency - SLOT_SAMPLES
        chain_dac[shift:, a] = result.dac[:len(chain_dac) - shift]
        saturations.append(sum(result.saturations))
    with open(os.path.join(directory, "dac.txt"), "w") as handle:
        for n, row in enumerate(dac):
            handle.write(f"{n} " + " ".join(f"{v & 0xFFFF:04x}" for v in row) + "\n")
    with open(os.path.join(directory, "chain_dac.txt"), "w") as handle:
        for n, row in enumerate(chain_dac):
            handle.write(f"{n} " + " ".join(f"{v & 0xFFFF:04x}" for v in row) + "\n")
    gain_lead = check_top.GAIN_DELAY[antennas] // 2
    with open(os.path.join(directory, "chains.txt"), "w") as handle:
        for j, slot in enumerate(slots):
            for a in range(antennas):
                handle.write(f"rx {a} {slot} {CHAIN_NOMINAL + j * SLOT_SAMPLES + rx_delay[a]}\n")
                if j:
                    handle.write(f"tx {a} {slot} {CHAIN_NOMINAL + j * SLOT_SAMPLES - tx_advance[a] - gain_lead} 1\n")
                else:
                    handle.write(f"tx {a} {slot} {CHAIN_NOMINAL} 0\n")

    # tick j carries the records of slot j - 2, flag 5 when all are whole
    with open(os.path.join(directory, "ticks.txt"), "w") as handle:
        for j, slot in enumerate(slots):
            adc_index = ADC_BOUNDARY + j * SLOT_SAMPLES + TICK_LATENCY
            dac_index = DAC_OFFSET + SLOT_SAMPLES + j * SLOT_SAMPLES + TICK_LATENCY
            powers = [0, 0, 0, 0]
            flags = 28
            if j >= 2:
                powers[:antennas] = [records[a][j - 2].power for a in range(antennas)]
                flags |= 32 * all(records[a][j - 2].whole for a in range(antennas))
            for port in range(2):
                handle.write(f"tick {port} {slot} 0 {flags} 0 0 0 0 0 {adc_index} {dac_index} 0 "
                             + " ".join(str(v) for v in powers) + "\n")

    with open(os.path.join(directory, "schedule.txt"), "w") as handle:
        handle.write(f"case self_test\nantennas {antennas}\nslot_cycles {SLOT_CYCLES}\n")
        handle.write(f"timeline 0 {slots[0]}\n")
        for j, slot in enumerate(slots):
            expectation = "zero" if j == 0 else "data"
            handle.write(f"slot {slot} {j} 3 f {FREQUENCIES[j]:08x} {PHASES[j]:04x} "
                         + " ".join(str(v) for v in rx_delay) + " "
                         + " ".join(str(v) for v in tx_advance) + " "
                         + " ".join([expectation] * antennas) + " 1 "
                         + " ".join(str(g) for g in GAINS[j][:antennas]) + "\n")
            if j:
                handle.write(f"downlink {slot} " + " ".join(f"{w:08x}" for w in downlink[j]) + "\n")
        for a in range(antennas):
            handle.write(f"saturations {a} {saturations[a]}\n")


def edit_line(path, match, change):
    with open(path) as handle:
        lines = handle.readlines()
    for n, line in enumerate(lines):
        if line.startswith(match):
            lines[n] = change(line)
            break
    else:
        raise ValueError(f"no line starting {match!r} in {path}")
    with open(path, "w") as handle:
        handle.writelines(lines)


def flip_uplink_word(directory):
    def change(line):
        fields = line.split()
        fields[20] = f"{int(fields[20], 16) ^ 1:08x}"
        return " ".join(fields) + "\n"
    edit_line(os.path.join(directory, "uplink.txt"), f"uplink {FIRST_SLOT + 3} 5 ", change)


def nudge_dac_sample(directory):
    index = DAC_OFFSET + 4 * SLOT_SAMPLES + 700

    def change(line):
        fields = line.split()
        fields[1] = f"{(int(fields[1], 16) + 1) & 0xFFFF:04x}"
        return " ".join(fields) + "\n"
    edit_line(os.path.join(directory, "dac.txt"), f"{index} ", change)


def delay_one_dac(directory):
    path = os.path.join(directory, "dac.txt")
    rows = [line.split() for line in open(path)]
    for n in range(len(rows) - 1, 0, -1):
        rows[n][2] = rows[n - 1][2]
    with open(path, "w") as handle:
        handle.writelines(" ".join(row) + "\n" for row in rows)


def expect_zero_slot(directory):
    edit_line(os.path.join(directory, "schedule.txt"), f"slot {FIRST_SLOT + 2} ",
              lambda line: line.replace(" data", " zero"))


def whole_slot_expected_cut(directory):
    edit_line(os.path.join(directory, "schedule.txt"), f"slot {FIRST_SLOT + 3} ",
              lambda line: line.replace(" data", " cut"))


def late_tick(directory):
    def change(line):
        fields = line.split()
        fields[10] = str(int(fields[10]) + 200)
        return " ".join(fields) + "\n"
    edit_line(os.path.join(directory, "ticks.txt"), f"tick 1 {FIRST_SLOT + 3} ", change)


# a DAC crossing restart in slot FIRST_SLOT + 3: the DAC sends nothing for a while, and every DAC
# comes back one sample later than the stream it left
OUTAGE_SLOT = FIRST_SLOT + 3
OUTAGE_SAMPLES = 300


def dac_outage(directory, restart_line=True, lag_antenna=None):
    path = os.path.join(directory, "dac.txt")
    rows = [line.split() for line in open(path)]
    cut = DAC_OFFSET + 4 * SLOT_SAMPLES + 400
    for n in range(len(rows) - 1, cut + OUTAGE_SAMPLES, -1):
        for column in range(1, 5):
            if lag_antenna is None or column == lag_antenna + 1:
                rows[n][column] = rows[n - 1][column]
    rows = rows[:cut] + rows[cut + OUTAGE_SAMPLES:]
    with open(path, "w") as handle:
        handle.writelines(f"{n} " + " ".join(row[1:]) + "\n" for n, row in enumerate(rows))

    def earlier(line):
        fields = line.split()
        if int(fields[2]) > OUTAGE_SLOT:
            fields[11] = str(int(fields[11]) - OUTAGE_SAMPLES + 1)
        return " ".join(fields) + "\n"
    path = os.path.join(directory, "ticks.txt")
    lines = [earlier(line) for line in open(path)]
    with open(path, "w") as handle:
        handle.writelines(lines)

    edit_line(os.path.join(directory, "schedule.txt"), f"slot {OUTAGE_SLOT} ",
              lambda line: line.replace(" data", " skip"))
    if restart_line:
        with open(os.path.join(directory, "schedule.txt"), "a") as handle:
            handle.write(f"dac_restart {OUTAGE_SLOT + 1}\n")


def dac_outage_unmarked(directory):
    dac_outage(directory, restart_line=False)


def dac_outage_one_lagging(directory):
    dac_outage(directory, lag_antenna=1)


def edit_tick(directory, slot, change):
    path = os.path.join(directory, "ticks.txt")
    lines = []
    for line in open(path):
        fields = line.split()
        if int(fields[2]) == slot:
            change(fields)
        lines.append(" ".join(fields) + "\n")
    with open(path, "w") as handle:
        handle.writelines(lines)


def power_off_by_one(directory):
    def change(fields):
        fields[14] = str(int(fields[14]) + 1)
    edit_tick(directory, FIRST_SLOT + 4, change)


def flag_on_first_record(directory):
    def change(fields):
        fields[4] = str(int(fields[4]) | 32)
    edit_tick(directory, FIRST_SLOT + 2, change)


def power_on_second_tick(directory):
    def change(fields):
        fields[13] = "1234"
    edit_tick(directory, FIRST_SLOT + 1, change)


def gain_changed(directory):
    edit_line(os.path.join(directory, "schedule.txt"), f"slot {FIRST_SLOT + 3} ",
              lambda line: line.rsplit(" ", 1)[0] + " " + str(int(line.split()[-1]) - 1) + "\n")


def tx_boundary_late(directory):
    def change(line):
        fields = line.split()
        fields[3] = str(int(fields[3]) + 1)
        return " ".join(fields) + "\n"
    edit_line(os.path.join(directory, "chains.txt"), f"tx 1 {FIRST_SLOT + 2} ", change)


def no_start_boundary(directory):
    path = os.path.join(directory, "chains.txt")
    lines = [line for line in open(path) if not line.startswith(f"tx 0 {FIRST_SLOT} ")]
    with open(path, "w") as handle:
        handle.writelines(lines)


def chain_dac_late(directory):
    path = os.path.join(directory, "chain_dac.txt")
    rows = [line.split() for line in open(path)]
    for n in range(len(rows) - 1, 0, -1):
        rows[n][1:] = rows[n - 1][1:]
    with open(path, "w") as handle:
        handle.writelines(" ".join(row) + "\n" for row in rows)


def saturations_off(directory):
    edit_line(os.path.join(directory, "schedule.txt"), "saturations 0 ",
              lambda line: f"saturations 0 {int(line.split()[2]) + 1}\n")


# digital loopback of one antenna in one slot, made from the clean run
LOOP_SLOT = 3
LOOP_ANTENNA = 1


def rewrite_samples(path, first, last, antenna):
    with open(path) as handle:
        lines = handle.readlines()
    for n in range(first, last):
        fields = lines[n].split()
        fields[1 + antenna] = "0000"
        lines[n] = " ".join(fields) + "\n"
    with open(path, "w") as handle:
        handle.writelines(lines)


def loop_slot(directory, uplink=True, dac=True, late=0):
    run = check_top.Run(directory)
    n = run.antennas
    slot = FIRST_SLOT + LOOP_SLOT
    words = run.downlink[slot][LOOP_ANTENNA::n]
    gain = run.slots[slot]["gain"][LOOP_ANTENNA]
    values_i, _ = chain.gain_stage(check_top.signed16(words), gain)
    values_q, _ = chain.gain_stage(check_top.signed16(words >> 16), gain)
    looped = ((values_q & 0xFFFF) << 16) | (values_i & 0xFFFF)
    with open(os.path.join(directory, "schedule.txt"), "a") as handle:
        handle.write(f"loop {slot} {1 << LOOP_ANTENNA:x}\n")

    if uplink:
        path = os.path.join(directory, "uplink.txt")
        with open(path) as handle:
            lines = handle.readlines()
        fragment_words = SLOT_CYCLES // 4 // check_top.FRAGMENTS
        for m, line in enumerate(lines):
            fields = line.split()
            if int(fields[1]) != slot:
                continue
            fragment = int(fields[2])
            for w in range(fragment_words):
                word = fragment * fragment_words + w
                if word % n == LOOP_ANTENNA:
                    fields[5 + w] = f"{looped[word // n]:08x}"
            lines[m] = " ".join(fields) + "\n"
        with open(path, "w") as handle:
            handle.writelines(lines)

    # zeros from the looped slot's flagged sample to the next slot's, at the pins and at the chain output
    if dac:
        start = SLOT_SAMPLES + LOOP_SLOT * SLOT_SAMPLES - run.slots[slot]["tx_advance"][LOOP_ANTENNA]
        shift = CHAIN_NOMINAL + check_top.DAC_LATENCY[n] // 2 - SLOT_SAMPLES
        rewrite_samples(os.path.join(directory, "dac.txt"), DAC_OFFSET + start + late,
                        DAC_OFFSET + start + SLOT_SAMPLES + late, LOOP_ANTENNA)
        rewrite_samples(os.path.join(directory, "chain_dac.txt"), shift + start, shift + start + SLOT_SAMPLES,
                        LOOP_ANTENNA)


def loop_played(directory):
    loop_slot(directory, dac=False)


def loop_uplink_from_receive(directory):
    loop_slot(directory, uplink=False)


def loop_zeros_late(directory):
    loop_slot(directory, late=1)


def loop_not_marked(directory):
    loop_slot(directory)
    edit_line(os.path.join(directory, "schedule.txt"), "loop ", lambda line: "")


ACCEPTED = [
    ("DAC crossing restart marked in the schedule", dac_outage),
    ("a looped slot", loop_slot),
]

FAULTS = [
    ("DAC crossing restart not marked", dac_outage_unmarked),
    ("DAC 1 alone one sample later after a restart", dac_outage_one_lagging),
    ("one uplink word flipped", flip_uplink_word),
    ("one DAC sample off by one LSB", nudge_dac_sample),
    ("DAC 1 one sample late", delay_one_dac),
    ("a slot with data expected as zeros", expect_zero_slot),
    ("a whole slot expected cut part way", whole_slot_expected_cut),
    ("a tick 200 samples late", late_tick),
    ("a whole power off by one", power_off_by_one),
    ("flag 5 on a record that is not whole", flag_on_first_record),
    ("a power in the second tick of a timeline", power_on_second_tick),
    ("a slot gain one lower than the one sent", gain_changed),
    ("a TX boundary one sample late", tx_boundary_late),
    ("no start boundary on TX 0", no_start_boundary),
    ("every chain DAC sample two cycles late", chain_dac_late),
    ("a saturation count one high", saturations_off),
    ("a looped slot played at the DAC", loop_played),
    ("a looped slot with the receive chain's uplink", loop_uplink_from_receive),
    ("a looped slot whose DAC zeros start one sample late", loop_zeros_late),
    ("looped outputs in a slot that the schedule does not loop", loop_not_marked),
]


def verdict(directory):
    saved = sys.stdout
    sys.stdout = open(os.devnull, "w")
    try:
        return check_top.Checker(check_top.Run(directory)).check()
    finally:
        sys.stdout.close()
        sys.stdout = saved


def main():
    passed = failed = 0
    with tempfile.TemporaryDirectory() as scratch:
        for antennas in (4, 2):
            clean = os.path.join(scratch, f"clean{antennas}")
            os.makedirs(clean)
            write_run(clean, antennas, antennas)
            cases = [(f"antennas {antennas}: model run accepted", None, True)]
            cases += [(f"antennas {antennas}: {name} accepted", change, True) for name, change in ACCEPTED]
            cases += [(f"antennas {antennas}: {name} rejected", fault, False) for name, fault in FAULTS]
            for name, fault, wanted in cases:
                directory = clean
                if fault is not None:
                    directory = os.path.join(scratch, "faulty")
                    shutil.rmtree(directory, ignore_errors=True)
                    shutil.copytree(clean, directory)
                    fault(directory)
                good = verdict(directory) == wanted
                passed += good
                failed += not good
                print(f"{'PASS' if good else 'FAIL'} {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
