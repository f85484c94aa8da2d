#!/usr/bin/env python3
"""Line coverage of the RTL by the top-level testbench, both variants, merged.

usage: coverage.py [--out DIR] [--jobs N] [--cases CASE...]
       coverage.py --info FILE    judge an existing lcov file only
"""
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
THRESHOLD = 90.0
VARIANTS = {"A": 4, "B": 2}
SLOT_CYCLES = 3072
SLOTS_PER_PPS = 16
WALL_LIMIT = 1800

# Each file left out needs its reason here.
EXCLUDED = {
    "rtl/dsp/nco_table.sv": "generated sine ROM with one case item per phase entry; the entries a run visits "
                            "follow from the NCO words alone, and model/test_model.py checks the file against "
                            "its generator and the generator against sin and cos",
}


class CoverageError(Exception):
    pass


def make_variable(name, *assignments):
    command = ["make", "-s", "--no-print-directory", "-f", "tb/top/Makefile", "--eval",
               "print-%: ; @echo $($*)", f"print-{name}", *assignments]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        raise CoverageError(f"cannot read {name} from tb/top/Makefile: {result.stderr.strip()}")
    return result.stdout.split()


def build(variant, out, jobs):
    assignments = [f"ANTENNAS={VARIANTS[variant]}", f"SLOT_CYCLES={SLOT_CYCLES}",
                   f"SLOTS_PER_PPS={SLOTS_PER_PPS}", f"JOBS={jobs}"]
    flags = make_variable("VERILATOR_FLAGS", *assignments)
    sources = []
    for name in ("RTL_PACKAGES", "RTL_SOURCES", "PRIMITIVES", "TESTBENCH"):
        sources += make_variable(name, *assignments)
    work = os.path.join(out, variant)
    os.makedirs(work, exist_ok=True)
    command = ["verilator", *flags, "--coverage-line", "--Mdir", f"{work}/obj", "-o", "qru_top_tb", *sources]
    with open(f"{work}/verilator.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CoverageError(f"variant {variant}: the Verilator build failed, see {work}/verilator.log")
    return f"{work}/obj/qru_top_tb"


def run_case(variant, simulator, case, out):
    """One case with the plusargs and verdicts of the RTL-level runs, and its own coverage file."""
    sys.path.insert(0, os.path.join(ROOT, "tb", "top"))
    import run_cases
    directory = os.path.join(out, variant, "cases", case)
    os.makedirs(directory, exist_ok=True)
    for name in os.listdir(directory):
        os.remove(os.path.join(directory, name))
    data = os.path.join(out, variant, f"{case}.dat")
    if os.path.exists(data):
        os.remove(data)
    limit = run_cases.SIMULATED_LIMIT.get(case, run_cases.DEFAULT_LIMIT)
    command = [simulator, f"+case={case}", f"+out={directory}",
               f"+settings={os.path.join(ROOT, 'tests', 'cases', 'top', 'slot_settings.txt')}",
               f"+adc_tones={os.path.join(ROOT, 'tests', 'cases', 'top', 'adc_tones.txt')}",
               f"+timeout_us={limit}", f"+verilator+coverage+file+{data}"]
    started = time.time()
    with open(os.path.join(directory, "sim.log"), "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=WALL_LIMIT).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    testbench = run_cases.result_line(open(os.path.join(directory, "sim.log"), errors="replace").read(), "testbench")
    checker = None
    if testbench is not None:
        with open(os.path.join(directory, "check.log"), "w") as log:
            subprocess.run([sys.executable, os.path.join(ROOT, "tb", "top", "check_top.py"), directory],
                           stdout=log, stderr=subprocess.STDOUT)
        checker = run_cases.result_line(open(os.path.join(directory, "check.log"), errors="replace").read(), "checker")
    passed = status == 0 and testbench == "PASS" and checker == "PASS"
    verdict = (f"{'PASS' if passed else 'FAIL'} {case} (simulator exit {status}, testbench "
               f"{testbench or 'no result'}, checker {checker or 'not run'})")
    return variant, case, verdict, os.path.isfile(data), time.time() - started


def read_info(path):
    """Per-file line hits from an lcov file: {path: {line: hits}}."""
    files = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if line.startswith("SF:"):
                current = files.setdefault(os.path.realpath(line[3:]), {})
            elif line.startswith("DA:"):
                if current is None:
                    raise CoverageError(f"{path}:{number}: DA before SF")
                fields = line[3:].split(",")
                try:
                    line_number, hits = int(fields[0]), int(fields[1])
                except (IndexError, ValueError):
                    raise CoverageError(f"{path}:{number}: cannot read '{line}'")
                current[line_number] = max(current.get(line_number, 0), hits)
            elif line == "end_of_record":
                current = None
            elif line and not line.startswith(("TN:", "FN:", "FNDA:", "FNF:", "FNH:", "LF:", "LH:", "BRDA:",
                                               "BRF:", "BRH:")):
                raise CoverageError(f"{path}:{number}: unexpected line '{line[:80]}'")
    if not files:
        raise CoverageError(f"{path}: no source files")
    return files


def judge(info, report):
    rtl = os.path.realpath(os.path.join(ROOT, "rtl")) + os.sep
    files = {os.path.relpath(path, ROOT): lines for path, lines in read_info(info).items() if path.startswith(rtl)}
    if not files:
        raise CoverageError(f"{info} has no file under rtl/")
    for name in sorted(EXCLUDED):
        if name in files:
            report.append(f"  excluded {name}: {EXCLUDED[name]}")
    rows = []
    for name, lines in sorted(files.items()):
        if name in EXCLUDED:
            continue
        covered = sum(1 for hits in lines.values() if hits > 0)
        rows.append((name, covered, len(lines)))
    covered = sum(row[1] for row in rows)
    total = sum(row[2] for row in rows)
    percent = 100.0 * covered / total if total else 0.0
    report.append(f"  {'file':44s} {'lines':>6s} {'covered':>8s} {'percent':>8s}")
    for name, hit, lines in rows:
        report.append(f"  {name:44s} {lines:6d} {hit:8d} {100.0 * hit / lines:7.1f}%")
    report.append(f"  {'total':44s} {total:6d} {covered:8d} {percent:7.1f}%")
    # An rtl file without coverage points would drop out of the total unseen. Only packages, files
    # that exist for synthesis alone and structural files (instances and assigns, no process) may have none.
    sources = {os.path.relpath(os.path.join(directory, name), ROOT)
               for directory, _, names in os.walk(os.path.join(ROOT, "rtl")) for name in names
               if name.endswith(".sv")}
    absent = []
    for name in sorted(sources - set(files) - set(EXCLUDED)):
        path = os.path.join(ROOT, name)
        if name.endswith("_pkg.sv") or synthesis_only(path) or structural(path):
            report.append(f"  no coverage points, as expected: {name}")
        else:
            absent.append(name)
    return percent, rows, absent


def structural(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    return not re.search(r"\b(always|always_ff|always_comb|always_latch|initial|final)\b", text)


def synthesis_only(path):
    lines = [line.strip() for line in open(path) if line.strip() and not line.strip().startswith("//")]
    return bool(lines) and lines[0] == "`ifdef SYNTHESIS" and lines[-1] == "`endif" and \
        sum(line.startswith("`endif") for line in lines) == 1


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "coverage"))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--cases", nargs="+")
    parser.add_argument("--info", help="judge this lcov file instead of running the testbench")
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    report = []
    summary = {"threshold": THRESHOLD, "cases": []}
    started = time.time()

    try:
        if args.info:
            info = args.info
        else:
            cases = args.cases or make_variable("CASES")
            simulators = {variant: build(variant, out, args.jobs) for variant in VARIANTS}
            report.append(f"build {time.time() - started:.0f} s")
            with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
                jobs = [pool.submit(run_case, variant, simulators[variant], case, out)
                        for variant in VARIANTS for case in cases]
                results = [job.result() for job in jobs]
            missing = []
            for variant, case, verdict, written, seconds in results:
                report.append(f"  {variant} {verdict}")
                summary["cases"].append({"variant": variant, "case": case, "verdict": verdict.split()[0],
                                         "seconds": round(seconds)})
                if not written:
                    missing.append(f"{variant} {case}")
            if missing:
                raise CoverageError(f"no coverage data from {', '.join(missing)}")
            data = sorted(os.path.join(out, variant, f"{case}.dat") for variant in VARIANTS for case in cases)
            info = os.path.join(out, "coverage.info")
            merge = subprocess.run(["verilator_coverage", "--write", os.path.join(out, "merged.dat"),
                                    "--write-info", info, *data], cwd=ROOT, capture_output=True, text=True)
            if merge.returncode != 0:
                raise CoverageError(f"verilator_coverage failed: {merge.stderr.strip()[:400]}")
        percent, rows, absent = judge(info, report)
    except (CoverageError, OSError, ImportError, AttributeError) as error:
        print("\n".join(report))
        print(f"coverage.py: {error}")
        print("0 passed, 1 failed")
        return 1

    summary.update(percent=round(percent, 2), seconds=round(time.time() - started),
                   files={name: [hit, lines] for name, hit, lines in rows}, absent=absent)
    with open(os.path.join(out, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    print("\n".join(report))
    failed = percent < THRESHOLD or bool(absent)
    if absent:
        print(f"coverage.py: rtl files with no coverage data: {', '.join(absent)}")
    print(f"line coverage {percent:.1f}% against {THRESHOLD:.0f}%: {'FAIL' if failed else 'PASS'}")
    print(f"{0 if failed else 1} passed, {1 if failed else 0} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
