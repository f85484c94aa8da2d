#!/usr/bin/env python3
"""Build and run the converter i/o testbenches under Verilator, both variants, several seeds each."""
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "unit", "io")
COUNT = re.compile(r"^(\d+) passed, (\d+) failed\s*$")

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


def build(bench, variant):
    directory = os.path.join(BUILD, f"{bench}_{variant}")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ps/1ps", "-j", "3", "--top-module", bench, f"-GANTENNAS={VARIANTS[variant]}",
               "--Mdir", directory] + BENCHES[bench]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, f"build failed: {error}"
    if result.returncode != 0:
        return None, "build failed:\n" + (result.stdout + result.stderr)[-2000:]
    return os.path.join(directory, f"V{bench}"), ""


def run(binary, seed):
    try:
        result = subprocess.run([binary, f"+seed={seed}"], cwd=ROOT, capture_output=True, text=True, timeout=600)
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


def main():
    os.makedirs(BUILD, exist_ok=True)
    total_passed = total_failed = 0
    for bench in BENCHES:
        for variant in VARIANTS:
            binary, message = build(bench, variant)
            if binary is None:
                print(f"{bench} {variant}: {message}", flush=True)
                total_failed += 1
                continue
            for seed in SEEDS[bench]:
                passed, failed, note, output = run(binary, seed)
                total_passed += passed
                total_failed += failed
                print(f"{bench} {variant} seed {seed}: {passed} passed, {failed} failed ({note})", flush=True)
                if failed:
                    for line in output.splitlines():
                        if line.startswith("FAIL"):
                            print("  " + line)
    print(f"{total_passed} passed, {total_failed} failed")
    return 1 if total_failed else 0


if __name__ == "__main__":
    sys.exit(main())
