#!/usr/bin/env python3
"""Full-length slots in the top-level testbench, with the IQ bytes each port moves per slot.

usage: run.py [--out DIR] [--variants A B] [--case CASE]
       run.py --judge rates.txt    judge an existing frame log only
"""
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.join(ROOT, "tb", "rates")

VARIANTS = {"A": 4, "B": 2}
SLOT_CYCLES = 61440
SLOTS_PER_PPS = 16
SLOT_SECONDS = 0.5e-3
SLOT_BYTES = 61440
PORT_BYTES = SLOT_BYTES // 2
LINE_RATE = SLOT_BYTES * 8 / SLOT_SECONDS / 1e6
HEADER_BYTES = 30
TYPE_UPLINK, TYPE_DOWNLINK, TYPE_TICK = "0001", "0002", "0004"
SIMULATED_LIMIT_US = 12000
WALL_LIMIT = 4 * 3600

FRAME = re.compile(r"^frame (uplink|downlink) ([01]) (\d+) ([0-9a-f]{4}) ([0-9a-f]{4}) (\d+) (\d+) (\d+) ([01]) "
                   r"(\d+) (\d+)$")


class RateError(Exception):
    pass


def make_variable(name, *assignments):
    command = ["make", "-s", "--no-print-directory", "-f", "tb/top/Makefile", "--eval",
               "print-%: ; @echo $($*)", f"print-{name}", *assignments]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        raise RateError(f"cannot read {name} from tb/top/Makefile: {result.stderr.strip()}")
    return result.stdout.split()


def build(variant, out, jobs):
    assignments = [f"ANTENNAS={VARIANTS[variant]}", f"SLOT_CYCLES={SLOT_CYCLES}",
                   f"SLOTS_PER_PPS={SLOTS_PER_PPS}", f"JOBS={jobs}"]
    flags = make_variable("VERILATOR_FLAGS", *assignments)
    if "--top-module" not in flags:
        raise RateError("tb/top/Makefile names no top module")
    flags[flags.index("--top-module") + 1] = "rate_bench"
    sources = []
    for name in ("RTL_PACKAGES", "RTL_SOURCES", "PRIMITIVES", "TESTBENCH"):
        sources += make_variable(name, *assignments)
    work = os.path.join(out, variant)
    os.makedirs(work, exist_ok=True)
    command = ["verilator", *flags, "--Mdir", f"{work}/obj", "-o", "rate_bench", *sources,
               os.path.join(HERE, "rate_bench.sv")]
    with open(f"{work}/verilator.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RateError(f"variant {variant}: the Verilator build failed, see {work}/verilator.log")
    return f"{work}/obj/rate_bench"


def result_line(path, stage):
    if not os.path.isfile(path):
        return None
    match = re.search(rf"^RESULT \S+ {stage} (PASS|FAIL)", open(path, errors="replace").read(), re.M)
    return match.group(1) if match else None


def simulate(variant, simulator, case, out, plusargs):
    directory = os.path.join(out, variant, case)
    os.makedirs(directory, exist_ok=True)
    rate_log = os.path.join(directory, "rates.txt")
    command = [simulator, f"+case={case}", f"+out={directory}",
               f"+settings={os.path.join(ROOT, 'tests', 'cases', 'top', 'slot_settings.txt')}",
               f"+adc_tones={os.path.join(ROOT, 'tests', 'cases', 'top', 'adc_tones.txt')}",
               f"+timeout_us={SIMULATED_LIMIT_US}", f"+rate_log={rate_log}", *plusargs]
    started = time.time()
    with open(os.path.join(directory, "sim.log"), "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=WALL_LIMIT).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    testbench = result_line(os.path.join(directory, "sim.log"), "testbench")
    checker = None
    if testbench is not None:
        with open(os.path.join(directory, "check.log"), "w") as log:
            subprocess.run([sys.executable, os.path.join(ROOT, "tb", "top", "check_top.py"), directory],
                           stdout=log, stderr=subprocess.STDOUT)
        checker = result_line(os.path.join(directory, "check.log"), "checker")
    return {"variant": variant, "case": case, "simulator_exit": status, "testbench": testbench or "no result",
            "checker": checker or "not run", "seconds": round(time.time() - started), "log": rate_log}


def judge(path, report):
    """Per-slot IQ payload by direction and port, and the rate over the run's whole slots."""
    slots = defaultdict(lambda: defaultdict(int))
    fragments = defaultdict(set)
    ticks = []
    frames = []
    slot_cycles = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            header = re.match(r"^slot_cycles (\d+) antennas (\d+)$", line)
            if header:
                slot_cycles = int(header.group(1))
                continue
            match = FRAME.match(line)
            if not match:
                raise RateError(f"{path}:{number}: cannot read '{line[:100]}'")
            direction, port, size, ethertype, kind, sfn, slot, fragment, good, start, end = match.groups()
            port, size = int(port), int(size)
            m = int(sfn) * 20 + int(slot)
            if ethertype != "aefe" or good != "1":
                continue
            if direction == "uplink" and kind == TYPE_TICK and port == 0:
                ticks.append((m, float(end)))
            if (direction, kind) not in (("uplink", TYPE_UPLINK), ("downlink", TYPE_DOWNLINK)):
                continue
            slots[(direction, m)][port] += size - HEADER_BYTES
            frames.append((direction, float(end), size - HEADER_BYTES))
            slots[(direction, m)]["end"] = max(slots[(direction, m)]["end"], float(end))
            fragments[(direction, m)].add(int(fragment))
    if slot_cycles != SLOT_CYCLES:
        raise RateError(f"{path}: the log is for slots of {slot_cycles} cycles, not {SLOT_CYCLES}")

    problems = []
    figures = {}
    for direction in ("uplink", "downlink"):
        seen = sorted(m for name, m in slots if name == direction)
        if len(seen) < 4:
            problems.append(f"{direction}: only {len(seen)} slots carried IQ")
            continue
        # the first and last slot of a run may be cut short by the start and the end of the case
        inner = seen[1:-1]
        report.append(f"  {direction:8s} {'slot':>6s} {'port 0':>8s} {'port 1':>8s} {'total':>8s} {'Mb/s':>8s}")
        for m in seen:
            counts = slots[(direction, m)]
            total = counts[0] + counts[1]
            judged = m in inner
            report.append(f"  {'':8s} {m:6d} {counts[0]:8d} {counts[1]:8d} {total:8d} "
                          f"{total * 8 / SLOT_SECONDS / 1e6:8.2f}{'' if judged else '  (edge of run, not judged)'}")
            if judged and (counts[0] != PORT_BYTES or counts[1] != PORT_BYTES):
                problems.append(f"{direction} slot {m}: {counts[0]} and {counts[1]} bytes on ports 0 and 1, "
                                f"{PORT_BYTES} each expected")
            if judged and fragments[(direction, m)] != set(range(8)):
                problems.append(f"{direction} slot {m}: fragments {sorted(fragments[(direction, m)])}")
        if any(inner[n + 1] != inner[n] + 1 for n in range(len(inner) - 1)):
            problems.append(f"{direction}: slots {inner} are not consecutive")
        total_bytes = sum(slots[(direction, m)][0] + slots[(direction, m)][1] for m in inner)
        per_slot = total_bytes / len(inner)

        # wall-time figure: every IQ byte of the direction that ended between the ticks bracketing the
        # judged slots, with the slot offset of the traffic taken from the frames themselves
        measured = None
        tick_times = sorted(ticks, key=lambda tick: tick[1])
        offsets = defaultdict(int)
        for m, end in ((m, slots[(direction, m)]["end"]) for m in inner):
            earlier = [tick for tick, moment in tick_times if moment <= end]
            if earlier:
                offsets[earlier[-1] - m] += 1
        if offsets:
            offset = max(offsets, key=offsets.get)
            tick_time = dict(ticks)
            first, last = inner[0] + offset, inner[-1] + offset + 1
            if first in tick_time and last in tick_time:
                window = tick_time[last] - tick_time[first]
                carried = sum(size for name, end, size in frames if name == direction and
                              tick_time[first] <= end < tick_time[last])
                measured = carried * 8 / (window * 1e-12) / 1e6
        figures[direction] = {"slots": len(inner), "bytes_per_slot": per_slot,
                              "rate": per_slot * 8 / SLOT_SECONDS / 1e6, "measured_rate": measured}
        report.append(f"  {direction}: {len(inner)} whole slots, {per_slot:.0f} bytes per slot against {SLOT_BYTES}, "
                      f"{per_slot * 8 / SLOT_SECONDS / 1e6:.2f} Mb/s against {LINE_RATE:.2f}"
                      + (f", {measured:.2f} Mb/s between ticks" if measured else ", no ticks bracket the slots"))
    return figures, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "rates"))
    parser.add_argument("--variants", nargs="+", default=list(VARIANTS), choices=list(VARIANTS))
    parser.add_argument("--case", default="normal")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--judge", help="judge this frame log instead of running the testbench")
    parser.add_argument("--plusarg", action="append", default=[], help="extra plusarg for the simulator")
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    if args.judge:
        report = []
        try:
            _, problems = judge(args.judge, report)
        except (RateError, OSError) as error:
            problems = [str(error)]
        print("\n".join(report + problems))
        print(f"{0 if problems else 1} passed, {1 if problems else 0} failed")
        return 1 if problems else 0

    passed = failed = 0
    summary = {}
    try:
        simulators = {variant: build(variant, out, args.jobs) for variant in args.variants}
    except RateError as error:
        print(f"rates: {error}")
        print(f"0 passed, {len(args.variants)} failed")
        return 1
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(args.jobs, len(args.variants)))) as pool:
        runs = list(pool.map(lambda variant: simulate(variant, simulators[variant], args.case, out, args.plusarg),
                             args.variants))

    for run in runs:
        report = []
        problems = []
        try:
            figures, problems = judge(run["log"], report)
        except (RateError, OSError) as error:
            figures, problems = {}, [str(error)]
        if run["simulator_exit"] != 0 or run["testbench"] != "PASS" or run["checker"] != "PASS":
            problems.append(f"simulator exit {run['simulator_exit']}, testbench {run['testbench']}, "
                            f"checker {run['checker']}")
        ok = not problems
        passed += ok
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} variant {run['variant']} {run['case']} at {SLOT_CYCLES} cycles per slot "
              f"({run['seconds']} s)")
        print("\n".join(report))
        for problem in problems:
            print(f"  {problem}")
        summary[run["variant"]] = dict(run, figures=figures, problems=problems)
    with open(os.path.join(out, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
