#!/usr/bin/env python3
"""Line coverage of the RTL by every simulation suite, merged with the top-level coverage run.

usage: suite_coverage.py [--out DIR] [--jobs N] [--top DIR] [--suites NAME...]

Run it in a fresh clone, because a suite that finds its simulator already built skips the build and
then writes no coverage file, which fails the run.
"""
import argparse
import glob
import json
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
sys.path.insert(0, os.path.join(ROOT, "flow"))
import coverage
import run_tests

FILE_THRESHOLD = 80.0
# the top level runs through coverage.py with every case on both variants, the rest as in run_tests.py
SUITES = ["dsp-chains", "converter-io", "mac", "sram", "downlink", "uplink", "async-fifo", "region-link",
          "mdio-master", "register-map"]

# every Verilator build made by a suite gets --coverage-line, and its simulator is replaced by a script
# that adds a coverage file of its own to every run. The build's -j is held to the job limit.
SHIM = r'''#!/usr/bin/env python3
import os, stat, subprocess, sys
real = os.environ["SUITE_COVERAGE_VERILATOR"]
jobs = os.environ["SUITE_COVERAGE_JOBS"]
arguments = sys.argv[1:]
for index, argument in enumerate(arguments[:-1]):
    if argument == "-j" and arguments[index + 1].isdigit() and int(arguments[index + 1]) > int(jobs):
        arguments[index + 1] = jobs
if "--binary" not in arguments:
    sys.exit(subprocess.run([real] + arguments).returncode)
code = subprocess.run([real, "--coverage-line"] + arguments).returncode
if code != 0:
    sys.exit(code)

def value(*names):
    for index, argument in enumerate(arguments):
        for name in names:
            if argument == name and index + 1 < len(arguments):
                return arguments[index + 1]
            if argument.startswith(name + "="):
                return argument.split("=", 1)[1]
    return None

directory = value("--Mdir", "-Mdir") or "obj_dir"
top = value("--top-module", "--top")
binary = value("-o") or value("--prefix") or ("V" + top if top else None)
if binary is None:
    sys.exit("coverage shim: cannot tell the name of the simulator")
path = binary if os.path.isabs(binary) else os.path.join(directory, binary)
if not os.path.isfile(path):
    sys.exit(f"coverage shim: no simulator at {path}")
os.replace(path, path + ".coverage")
with open(path, "w") as handle:
    handle.write("#!/bin/bash\n"
                 f"exec {os.path.abspath(path)}.coverage \"$@\" "
                 f"+verilator+coverage+file+{os.environ['SUITE_COVERAGE_DATA']}/{os.path.basename(path)}-$$.dat\n")
os.chmod(path, os.stat(path).st_mode | stat.S_IXUSR | stat.S_IXGRP | stat.S_IXOTH)
'''


def rebase(info):
    """Point every source under an rtl/ folder at this tree's rtl/, so that runs made in other trees of the
    same commit (a clone, the worktree of an earlier top-level run) count against the same files."""
    lines = []
    for line in open(info):
        if line.startswith("SF:") and "rtl/" in line:
            tail = "rtl/" + line[3:].strip().rsplit("rtl/", 1)[1]
            if os.path.isfile(os.path.join(ROOT, tail)):
                line = f"SF:{os.path.join(ROOT, tail)}\n"
        lines.append(line)
    with open(info, "w") as handle:
        handle.writelines(lines)


def table(info):
    report = []
    percent, rows, absent = coverage.judge(info, report)
    return {name: (hit, lines) for name, hit, lines in rows}, percent, absent


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "suite-coverage"))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--top", help="use the coverage files of an earlier coverage.py run of the same RTL in "
                                      "this folder")
    parser.add_argument("--suites", nargs="*", default=SUITES)
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.chdir(ROOT)
    started = time.time()
    failures = []

    # shim on the path
    real = shutil.which("verilator")
    if real is None:
        print("suite_coverage.py: verilator not found")
        print("0 passed, 1 failed")
        return 1
    shim = os.path.join(out, "bin")
    os.makedirs(shim, exist_ok=True)
    with open(os.path.join(shim, "verilator"), "w") as handle:
        handle.write(SHIM)
    os.chmod(os.path.join(shim, "verilator"), 0o755)
    os.environ.update(PATH=shim + os.pathsep + os.environ["PATH"], SUITE_COVERAGE_VERILATOR=real,
                      SUITE_COVERAGE_JOBS=str(args.jobs))

    # unit suites, one after another
    commands = {suite[0]: suite for suite in run_tests.SUITES}
    for name in args.suites:
        if name not in commands:
            failures.append(f"{name}: no such suite in run_tests.py")
            continue
        data = os.path.join(out, "data", name)
        shutil.rmtree(data, ignore_errors=True)
        os.makedirs(data)
        os.environ["SUITE_COVERAGE_DATA"] = data
        _, command, limit, *judge = commands[name]
        passed, failed, note = run_tests.run(name, command, limit, *judge)
        files = glob.glob(os.path.join(data, "*.dat"))
        print(f"{name:24s} {passed:6d} passed {failed:4d} failed  {note}, {len(files)} coverage files", flush=True)
        if not files:
            failures.append(f"{name}: no coverage file")

    # top level as the release runs it
    top = os.path.abspath(args.top) if args.top else os.path.join(out, "top")
    if not args.top:
        result = subprocess.run([sys.executable, "flow/coverage.py", "--out", top, "--jobs", str(args.jobs)],
                                capture_output=True, text=True)
        with open(os.path.join(out, "top.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        print(f"{'top-level':24s} coverage.py exit {result.returncode}", flush=True)
    top_data = sorted(glob.glob(os.path.join(top, "*", "*.dat")))
    if not top_data:
        failures.append(f"top-level: no coverage file in {top}")

    # merge, once with the top level alone and once with everything
    unit_data = sorted(glob.glob(os.path.join(out, "data", "*", "*.dat")))
    results = {}
    for label, data in (("top", top_data), ("all", top_data + unit_data)):
        if not data:
            continue
        info = os.path.join(out, f"{label}.info")
        merge = subprocess.run(["verilator_coverage", "--write-info", info, *data], capture_output=True, text=True)
        if merge.returncode != 0:
            failures.append(f"verilator_coverage failed on {label}: {merge.stderr.strip()[:300]}")
            continue
        try:
            rebase(info)
            results[label] = table(info)
        except coverage.CoverageError as error:
            failures.append(f"{label}: {error}")

    if "all" in results:
        files, percent, absent = results["all"]
        before = results.get("top", ({}, 0.0, []))[0]
        print(f"\n{'file':44s} {'lines':>6s} {'top-level':>10s} {'all suites':>11s}")
        low = []
        for name, (hit, lines) in sorted(files.items()):
            old = before.get(name)
            old_text = f"{100.0 * old[0] / old[1]:9.1f}%" if old else f"{'none':>10s}"
            print(f"{name:44s} {lines:6d} {old_text} {100.0 * hit / lines:10.1f}%")
            if 100.0 * hit / lines < FILE_THRESHOLD:
                low.append(name)
        print(f"{'total':44s} {'':6s} {results.get('top', (0, 0.0))[1]:9.1f}% {percent:10.1f}%")
        for name in absent:
            failures.append(f"{name}: no coverage points")
        for name in low:
            failures.append(f"{name}: {100.0 * files[name][0] / files[name][1]:.1f}% of lines, "
                            f"below {FILE_THRESHOLD:.0f}%")
        summary = {"threshold": FILE_THRESHOLD, "seconds": round(time.time() - started), "percent": percent,
                   "top_percent": results.get("top", (0, 0.0))[1],
                   "files": {name: list(value) for name, value in files.items()},
                   "top_files": {name: list(value) for name, value in before.items()}}
        with open(os.path.join(out, "summary.json"), "w") as handle:
            json.dump(summary, handle, indent=1)
    else:
        failures.append("no merged coverage")

    for failure in failures:
        print(f"suite_coverage.py: {failure}")
    print(f"{0 if failures else 1} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
