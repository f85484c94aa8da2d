#!/usr/bin/env python3
"""Build and run the converter i/o testbenches under Verilator, both variants, several seeds each.

usage: run.py [--jobs N] [--case NAME] [--sweep] [--coverage DIR]

--case runs only that case of the receiver bench (tolerated_rate, above_rate, search_timeout or static_phase).
static_phase runs once per phase and variant on seed 1, on the 15 phases of STATIC_PHASES, or with --sweep on
every tap of a bit and the same three phases between taps (85 phases, which the release runs).
--coverage builds the receiver bench with line coverage, runs it on every seed of both variants and
reports the line coverage of rtl/io/ from the merged data.
"""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "unit", "io")
COUNT = re.compile(r"^(\d+) passed, (\d+) failed\s*$")
FAILED = re.compile(r"^FAIL [^:]*: ([^:]+): (.*)$")

PRIMS = ["tb/prims/EHXPLLL.sv", "tb/prims/ECLKSYNCB.sv", "tb/prims/CLKDIVF.sv", "tb/prims/DELAYF.sv",
         "tb/prims/IDDRX2F.sv", "tb/prims/ODDRX2F.sv"]
LIBRARY = ["rtl/lib/reset_sync.sv", "rtl/lib/sync_bit.sv", "rtl/lib/async_fifo.sv"]
BENCHES = {
    "adc_receiver_tb": PRIMS + LIBRARY + ["rtl/io/adc_lane.sv", "rtl/io/adc_training.sv", "rtl/io/adc_tracker.sv",
                                          "rtl/io/adc_receiver.sv",
                                          "rtl/top/board_clocks.sv", "tb/unit/io/adc_receiver_tb.sv"],
    "dac_transmitter_tb": PRIMS + LIBRARY + ["rtl/io/dac_lane.sv", "rtl/io/dac_transmitter.sv",
                                             "tb/unit/io/dac_transmitter_tb.sv"],
}
VARIANTS = {"A": 4, "B": 2}
# each seed of the receiver bench drifts a different converter out of reach
SEEDS = {"adc_receiver_tb": [1, 2, 3, 4], "dac_transmitter_tb": [1, 2, 3]}
# static phases in ps after the bit clock edge: every seventh tap in CI, every tap with --sweep, and three
# phases between taps in both
TAP_PS = 25
BIT_PS = 2034
BETWEEN_TAPS = [1230, 1331, 1380]
STATIC_PHASES = sorted(set(range(0, BIT_PS, 7 * TAP_PS)) | set(BETWEEN_TAPS))
SWEEP_PHASES = sorted(set(range(0, BIT_PS, TAP_PS)) | set(BETWEEN_TAPS))
STATIC_SEED = 1
TRACKER = "rtl/io/adc_tracker.sv"
TRACKER_FLOOR = 80.0


def build(bench, variant, directory, extra=()):
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ps/1ps", "-j", "3", "--top-module", bench, f"-GANTENNAS={VARIANTS[variant]}",
               *extra, "--Mdir", directory] + BENCHES[bench]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, f"build failed: {error}"
    if result.returncode != 0:
        return None, "build failed:\n" + (result.stdout + result.stderr)[-2000:]
    return os.path.join(directory, f"V{bench}"), ""


def run(binary, seed, plusargs=()):
    try:
        result = subprocess.run([binary, f"+seed={seed}", *plusargs], cwd=ROOT, capture_output=True, text=True,
                                timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        return 0, 1, f"did not finish: {error}", ""
    output = result.stdout + result.stderr
    counts = [COUNT.match(line) for line in output.splitlines()]
    counts = [match for match in counts if match]
    if not counts:
        return 0, 1, f"exit {result.returncode}, no closing count line", output
    passed, failed = int(counts[-1].group(1)), int(counts[-1].group(2))
    if result.returncode != 0 and failed == 0:
        failed = 1
    return passed, failed, f"exit {result.returncode}", output


def failures(variant, seed, output):
    # one line per failed check, "FAIL variant-seed case text", which the suite runner matches with the known misses
    lines = []
    for line in output.splitlines():
        match = FAILED.match(line)
        if match:
            case = match.group(1).split()[0]
            lines.append(f"FAIL {variant}-{seed} {case} {match.group(1)}: {match.group(2)}")
        elif line.startswith("FAIL"):
            lines.append(f"FAIL {variant}-{seed} {line[5:]}")
    return lines


def coverage(out, jobs):
    sys.path.insert(0, os.path.join(ROOT, "flow"))
    import coverage as release_coverage

    os.makedirs(out, exist_ok=True)
    data = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        builds = {variant: pool.submit(build, "adc_receiver_tb", variant, os.path.join(out, variant),
                                       ["--coverage-line"]) for variant in VARIANTS}
        binaries = {}
        for variant, future in builds.items():
            binary, message = future.result()
            if binary is None:
                print(f"coverage {variant}: {message}")
                return 1
            binaries[variant] = binary
        runs = {}
        for variant in VARIANTS:
            for seed in SEEDS["adc_receiver_tb"]:
                path = os.path.join(out, f"{variant}{seed}.dat")
                if os.path.exists(path):
                    os.remove(path)
                runs[(variant, seed)] = pool.submit(run, binaries[variant], seed,
                                                    [f"+verilator+coverage+file+{path}"])
                data.append(path)
        for (variant, seed), future in runs.items():
            passed, failed, note, _ = future.result()
            print(f"coverage run {variant} seed {seed}: {passed} passed, {failed} failed ({note})", flush=True)
    missing = [path for path in data if not os.path.isfile(path)]
    if missing:
        print(f"coverage: no data from {', '.join(missing)}")
        print("0 passed, 1 failed")
        return 1
    info = os.path.join(out, "coverage.info")
    merge = subprocess.run(["verilator_coverage", "--write", os.path.join(out, "merged.dat"), "--write-info", info,
                            *data], cwd=ROOT, capture_output=True, text=True)
    if merge.returncode != 0:
        print(f"coverage: verilator_coverage failed: {merge.stderr.strip()[:400]}")
        print("0 passed, 1 failed")
        return 1

    try:
        files = release_coverage.read_info(info)
    except release_coverage.CoverageError as error:
        print(f"coverage: {error}")
        print("0 passed, 1 failed")
        return 1
    rows = {os.path.relpath(path, ROOT): lines for path, lines in files.items()
            if os.path.relpath(path, ROOT).startswith("rtl/io/")}
    for name, lines in sorted(rows.items()):
        hit = sum(1 for hits in lines.values() if hits > 0)
        print(f"  {name:32s} {len(lines):5d} lines {hit:5d} covered {100.0 * hit / len(lines):6.1f}%")
    if TRACKER not in rows:
        print(f"coverage: no data for {TRACKER}")
        print("0 passed, 1 failed")
        return 1
    lines = rows[TRACKER]
    percent = 100.0 * sum(1 for hits in lines.values() if hits > 0) / len(lines)
    unhit = sorted(number for number, hits in lines.items() if hits == 0)
    print(f"  {TRACKER} lines not covered: {' '.join(map(str, unhit)) or 'none'}")
    good = percent >= TRACKER_FLOOR
    print(f"{TRACKER} line coverage {percent:.1f}% against {TRACKER_FLOOR:.0f}%: {'PASS' if good else 'FAIL'}")
    print(f"{1 if good else 0} passed, {0 if good else 1} failed")
    return 0 if good else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--case")
    parser.add_argument("--sweep", action="store_true")
    parser.add_argument("--coverage", metavar="DIR")
    args = parser.parse_args()
    if args.sweep and args.case not in (None, "static_phase"):
        parser.error("--sweep is a sweep of static_phase")
    jobs = max(1, args.jobs)
    if args.coverage:
        return coverage(os.path.abspath(args.coverage), jobs)

    # The sweep builds in a folder of its own, because the release runs it beside the suite.
    folder = os.path.join(BUILD, "sweep") if args.sweep else BUILD
    os.makedirs(folder, exist_ok=True)
    benches = ["adc_receiver_tb"] if args.case else list(BENCHES)
    jobs_of = {bench: [] for bench in benches}
    for bench in benches:
        if args.case != "static_phase":
            plusargs = [f"+case={args.case}"] if args.case else []
            jobs_of[bench] += [(seed, f"{seed}", f"seed {seed}", plusargs) for seed in SEEDS[bench]]
    if "adc_receiver_tb" in benches and args.case in (None, "static_phase"):
        phases = SWEEP_PHASES if args.sweep else STATIC_PHASES
        jobs_of["adc_receiver_tb"] += [(STATIC_SEED, f"static_{phase}", f"static_phase {phase} ps",
                                        ["+case=static_phase", f"+phase={phase}"]) for phase in phases]

    total_passed = total_failed = 0
    failed_phases = {variant: [] for variant in VARIANTS}
    static_runs = {variant: 0 for variant in VARIANTS}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        builds = {(bench, variant): pool.submit(build, bench, variant, os.path.join(folder, f"{bench}_{variant}"))
                  for bench in benches for variant in VARIANTS}
        runs = []
        for (bench, variant), future in builds.items():
            binary, message = future.result()
            if binary is None:
                runs.append((bench, variant, None, None, None, message))
                continue
            for seed, tag, label, plusargs in jobs_of[bench]:
                runs.append((bench, variant, seed, tag, label, pool.submit(run, binary, seed, plusargs)))

        # results print in the listed order
        for bench, variant, seed, tag, label, job in runs:
            if seed is None:
                print(f"{bench} {variant}: {job}", flush=True)
                total_failed += 1
                continue
            passed, failed, note, output = job.result()
            with open(os.path.join(folder, f"{bench}_{variant}_{tag}.log"), "w") as log:
                log.write(output)
            total_passed += passed
            total_failed += failed
            print(f"{bench} {variant} {label}: {passed} passed, {failed} failed ({note})", flush=True)
            if tag.startswith("static_"):
                static_runs[variant] += 1
                if failed:
                    failed_phases[variant].append(tag[len("static_"):])
            if failed:
                for line in failures(variant, seed, output):
                    print(line)
    for variant in VARIANTS:
        if static_runs[variant]:
            print(f"static_phase {variant}: {len(failed_phases[variant])} of {static_runs[variant]} phases failed"
                  + (f" ({' '.join(failed_phases[variant])} ps)" if failed_phases[variant] else ""))
    print(f"{total_passed} passed, {total_failed} failed")
    return 1 if total_failed else 0


if __name__ == "__main__":
    sys.exit(main())
