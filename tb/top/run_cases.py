#!/usr/bin/env python3
"""Run top-level cases in parallel, check each with the model and print a summary."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))

# simulated time limit per case in microseconds; the PPS cases wait for a 1PPS edge
SIMULATED_LIMIT = {
    "conv_restart": 2500,
    "conv_reset": 2500,
    "config_retention": 2000,
    "pps_phase": 2000,
    "pps_jitter": 6000,
    "resets": 3000,
    "link_loss": 2500,
    "power_resets": 2500,
    "config_write_boundary": 20000,
    "default_slot_window": 5000,
    "loopback": 2000,
    "pps_after_clock_stop": 2000,
    "pps_before_clock_stop": 2000,
    "gain_start": 2500,
}
DEFAULT_LIMIT = 1500
# wall-clock seconds per 1,500 us of simulated limit. pps_jitter took 684 to 720 s of its 900 s at load 18 to
# 25 in the release run of c807424 and ran out at load 25 in that of b7b0978, so a case's wall limit grows
# with its simulated limit
WALL_LIMIT = 900


def result_line(text, stage):
    match = re.search(rf"^RESULT \S+ {stage} (PASS|FAIL)", text, re.MULTILINE)
    return match.group(1) if match else None


def run_case(job, args):
    simulator, work, case = job
    directory = os.path.join(work, case)
    os.makedirs(directory, exist_ok=True)
    for name in os.listdir(directory):
        os.remove(os.path.join(directory, name))
    scale = args.slot_cycles / 3072
    limit = int(SIMULATED_LIMIT.get(case, DEFAULT_LIMIT) * scale)
    command = [simulator, f"+case={case}", f"+out={directory}", f"+settings={args.settings}",
               f"+adc_tones={args.adc_tones}", f"+timeout_us={limit}"] + args.plusarg
    started = time.time()
    with open(os.path.join(directory, "sim.log"), "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=WALL_LIMIT * scale * max(1, SIMULATED_LIMIT.get(case, DEFAULT_LIMIT) / DEFAULT_LIMIT)).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    with open(os.path.join(directory, "sim.log")) as log:
        text = log.read()
    testbench = result_line(text, "testbench")
    simulated = re.search(r"^SUMMARY simulated (\d+) us", text, re.MULTILINE)

    checker = None
    if testbench is not None:
        with open(os.path.join(directory, "check.log"), "w") as log:
            try:
                subprocess.run([sys.executable, os.path.join(HERE, "check_top.py"), directory],
                               stdout=log, stderr=subprocess.STDOUT, timeout=WALL_LIMIT * scale * max(1, SIMULATED_LIMIT.get(case, DEFAULT_LIMIT) / DEFAULT_LIMIT))
            except subprocess.TimeoutExpired:
                pass
        with open(os.path.join(directory, "check.log")) as log:
            checker = result_line(log.read(), "checker")

    passed = status == 0 and testbench == "PASS" and checker == "PASS"
    detail = (f"simulator exit {status}, testbench {testbench or 'no result'}, "
              f"checker {checker or 'not run'}, "
              f"{simulated.group(1) + ' us simulated' if simulated else 'simulated time unknown'}, "
              f"{time.time() - started:.0f} s")
    return f"{os.path.basename(os.path.normpath(work))} {case}", passed, detail


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--variant", nargs=3, action="append", required=True,
                        metavar=("SIMULATOR", "WORK", "CASES"),
                        help="a simulator, its run folder and a comma-separated list of cases")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--adc-tones", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--slot-cycles", type=int, default=3072)
    parser.add_argument("--plusarg", action="append", default=[])
    args = parser.parse_args()

    jobs = [(simulator, work, case) for simulator, work, cases in args.variant
            for case in cases.split(",") if case]
    # the longest cases start first, so that the pool does not end on one of them
    jobs.sort(key=lambda job: -SIMULATED_LIMIT.get(job[2], DEFAULT_LIMIT))
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, passed, detail in pool.map(lambda job: run_case(job, args), jobs):
            results[name] = passed
            print(f"{'PASS' if passed else 'FAIL'} {name} ({detail})", flush=True)

    passed = sum(results.values())
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
