#!/usr/bin/env python3
"""Run every test suite and add up their closing counts.

A suite passes only if it exits 0 and prints at least one line 'N passed, N failed', with every
such line adding to its counts and no failure among them.
A suite that cannot start, times out or prints no such line counts as one failure.
"""
import concurrent.futures
import os
import re
import subprocess
import sys
import time

SUITES = [
    ("model", ["python3", "model/test_model.py"], 900),
    ("dsp-chains", ["make", "--no-print-directory", "-f", "tb/unit/Makefile.dsp"], 1200),
    ("converter-io", ["python3", "tb/unit/io/run.py"], 900),
    ("mac", ["bash", "tb/unit/mac/run.sh"], 900),
    ("mdio-master", ["bash", "tb/unit/mac/run_mdio_master.sh"], 900),
    ("register-map", ["bash", "tb/unit/control/run.sh"], 900),
    ("sram", ["bash", "tb/unit/sram/run.sh"], 900),
    ("downlink", ["bash", "tb/unit/downlink/run.sh"], 900),
    ("uplink", ["bash", "tb/unit/uplink/run.sh"], 900),
    ("async-fifo", ["python3", "tb/unit/lib/run.py", "async_fifo"], 900),
    ("region-link", ["python3", "tb/unit/lib/run.py", "region_link"], 900),
    ("top-level", ["make", "--no-print-directory", "-C", "tb/top", "run-all", "CASE_JOBS=6"], 2400),
    ("four-state", ["bash", "tb/fourstate/run.sh", "A", "B"], 900),
    ("pin-plan", ["python3", "flow/pinplan.py", "--check"], 300, "exit"),
    ("floorplan-before-review", ["python3", "flow/check_floorplan.py", "--before-review"], 300, "must-fail"),
    ("region-crossings-test", ["python3", "flow/check_region_crossings.py", "--self-test"], 300),
    ("bus-sites-test", ["python3", "flow/bus_sites.py", "--self-test"], 300),
    ("planted-faults", ["python3", "flow/plant_faults.py", "run", "--ci"], 900),
]

COUNT = re.compile(r"^(?:\w+: )?(\d+) passed, (\d+) failed(?:, \d+ skipped)?\s*$")
FAILED_CASE = re.compile(r"^FAIL (\S+) (\S+)")


def known_misses():
    # each line: suite case reason; a listed case still runs and is reported, but does not fail the run
    misses = {}
    if os.path.isfile("tests/known_misses.txt"):
        for line in open("tests/known_misses.txt"):
            words = line.split(None, 2)
            if len(words) >= 3 and not line.startswith("#"):
                misses[(words[0], words[1])] = words[2].strip()
    return misses


def run(name, command, limit, judge="count"):
    start = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=limit)
    except FileNotFoundError as error:
        return 0, 1, f"cannot start: {error}"
    except subprocess.TimeoutExpired:
        return 0, 1, f"timed out after {limit} s"
    output = result.stdout + result.stderr
    os.makedirs("build/tests", exist_ok=True)
    with open(f"build/tests/{name}.log", "w") as handle:
        handle.write(output)
    # a check without a count line is judged by its exit code, and one that must reject its input
    # passes only on a non-zero exit with output
    if judge == "exit":
        return (1, 0, "exit 0") if result.returncode == 0 else (0, 1, f"exit {result.returncode}")
    if judge == "must-fail":
        if result.returncode == 1 and output.strip():
            return 1, 0, "rejected as it must be"
        return 0, 1, f"exit {result.returncode}, the check did not reject its input"
    counts = [COUNT.match(line) for line in output.splitlines()]
    counts = [match for match in counts if match]
    elapsed = time.time() - start
    if not counts:
        return 0, 1, f"exit {result.returncode}, no closing count line ({elapsed:.0f} s)"
    passed = sum(int(match.group(1)) for match in counts)
    failed = sum(int(match.group(2)) for match in counts)
    if result.returncode != 0 and failed == 0:
        failed = 1
    listed = known_misses()
    known = []
    for line in output.splitlines():
        match = FAILED_CASE.match(line)
        if match and (name, match.group(2)) in listed:
            known.append(f"{match.group(1)} {match.group(2)}")
    note = f"exit {result.returncode} ({elapsed:.0f} s)"
    if known:
        failed -= len(known)
        note += f", known misses: {', '.join(known)}"
    return passed, failed, note


def main():
    selected = sys.argv[1:]
    suites = [suite for suite in SUITES if not selected or suite[0] in selected]
    total_passed = total_failed = 0

    # suites run side by side in their own build folders; results print in the listed order
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        futures = [pool.submit(run, name, command, limit, *judge) for name, command, limit, *judge in suites]
        for (name, *_), future in zip(suites, futures):
            passed, failed, note = future.result()
            total_passed += passed
            total_failed += failed
            print(f"{name:24s} {passed:6d} passed {failed:4d} failed  {note}", flush=True)

    ran = {suite[0] for suite in suites}
    listed = {key: reason for key, reason in known_misses().items() if key[0] in ran}
    if listed:
        print(f"listed misses, run and reported above but not counted as failures: {len(listed)}")
        for (suite, case), reason in sorted(listed.items()):
            print(f"  {suite} {case}: {reason}")
    print(f"{total_passed} passed, {total_failed} failed")
    return 1 if total_failed else 0


if __name__ == "__main__":
    sys.exit(main())
