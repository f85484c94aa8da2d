#!/usr/bin/env python3
"""Build and run the library testbenches under Verilator: async_fifo or region_link."""
import concurrent.futures
import glob
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "unit", "lib")
RESULT = re.compile(r"^result (\S+) (\d+) (\d+)$")

# write period, read period, write phase, read phase in ps
FIFO_CLOCKS = {
    "sys-conv": (8000, 8138, 0, 1700),
    "conv-sys": (8138, 8000, 0, 5300),
    "conv-dac": (8138, 8138, 0, 3100),
    "same-edges": (8000, 8000, 0, 0),
    "sys-ctl": (8000, 20000, 0, 0),
    "fast-write": (4000, 20000, 0, 7000),
    "fast-read": (20000, 4000, 0, 1300),
}
FIFO_BUILDS = {"8": 3, "16": 4}
FIFO_RUNS = [("8", name, seed) for seed, name in enumerate(FIFO_CLOCKS, start=1)] + \
            [("16", "conv-dac", 11), ("16", "sys-conv", 12)]

# stages, depth: the default depth of each stage count, a deeper link and three below the round trip
LINK_BUILDS = [(1, 6), (2, 8), (3, 10), (1, 12), (1, 2), (2, 4), (3, 5)]
LINK_SEEDS = [1, 2]


def library_sources():
    return ["rtl/qru_pkg.sv"] + sorted(glob.glob("rtl/lib/*.sv", root_dir=ROOT))


def build(name, top, parameters, bench):
    directory = os.path.join(BUILD, name)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale",
               "1ps/1ps", "-j", "2", "--top-module", top, "--Mdir", directory, "-o", top] + \
              [f"-G{key}={value}" for key, value in parameters.items()] + library_sources() + [bench]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, f"build failed: {error}"
    output = result.stdout + result.stderr
    with open(directory + ".build.log", "w") as log:
        log.write(output)
    # -Wno-fatal would let an elaboration-time $error of the unit pass as a warning
    refused = [line for line in output.splitlines() if re.match(r"%(?:Error|Warning-USER(?:ERROR|FATAL))", line)]
    if result.returncode != 0 or refused:
        # a cached build would skip the front end and its messages next time
        shutil.rmtree(directory, ignore_errors=True)
        return None, "build failed:\n" + "\n".join(refused[:4] or output.splitlines()[-20:])
    return os.path.join(directory, top), ""


def simulate(binary, arguments, log_path):
    try:
        result = subprocess.run([binary] + arguments, cwd=ROOT, capture_output=True, text=True, timeout=600)
        output = result.stdout + result.stderr
        code = result.returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        output, code = f"did not finish: {error}", None
    with open(log_path, "w") as log:
        log.write(output)
    results = {}
    for line in output.splitlines():
        match = RESULT.match(line)
        if match:
            results[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    details = [line for line in output.splitlines() if line.startswith("FAIL")]
    return code, results, details, output


def report(config, scenarios, code, results, details):
    # one case per scenario, each judged by its own checks and by a clean finish of the whole run
    passed = failed = 0
    for scenario in scenarios:
        checks, failures = results.get(scenario, (0, 1))
        good = code == 0 and scenario in results and failures == 0 and checks > 0
        if good:
            passed += 1
            print(f"PASS {config} {scenario} ({checks} checks)", flush=True)
            continue
        failed += 1
        if scenario not in results:
            why = f"exit {code}, no result"
        else:
            why = f"{failures} of {checks + failures} checks failed"
        print(f"FAIL {config} {scenario} ({why})", flush=True)
        for line in [line for line in details if f", {scenario}:" in line][:3]:
            print("  " + line)
    if code != 0 or not results:
        for line in [line for line in details if line.startswith("FAIL:")][:3]:
            print("  " + line)
    return passed, failed


def run_fifo():
    scenarios = ["traffic", "read_reset", "write_reset", "both_resets"]
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        builds = {size: pool.submit(build, f"async_fifo_{size}", "async_fifo_tb", {"ADDRESS_BITS": bits},
                                    "tb/unit/lib/async_fifo_tb.sv")
                  for size, bits in FIFO_BUILDS.items()}
        binaries = {size: job.result() for size, job in builds.items()}

    passed = failed = 0
    for size, (binary, message) in binaries.items():
        if binary is None:
            print(f"FAIL async_fifo_{size} build")
            print("  " + message.replace("\n", "\n  "))
            failed += 1

    def one(job):
        size, name, seed = job
        write_period, read_period, write_phase, read_phase = FIFO_CLOCKS[name]
        arguments = [f"+seed={seed}", f"+write_period={write_period}", f"+read_period={read_period}",
                     f"+write_phase={write_phase}", f"+read_phase={read_phase}"]
        log_path = os.path.join(BUILD, f"async_fifo_{size}_{name}.log")
        return (size, name) + simulate(binaries[size][0], arguments, log_path)

    jobs = [job for job in FIFO_RUNS if binaries[job[0]][0] is not None]
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        for size, name, code, results, details, _ in pool.map(one, jobs):
            good, bad = report(f"{name}/{size}", scenarios, code, results, details)
            passed += good
            failed += bad
    return passed, failed


# structure: no combinational path from any input to source_ready, or from source_* to destination_*

SEQUENTIAL = re.compile(r"^\$_(?:DFF|DFFE|SDFF|SDFFE|SDFFCE|DFFSR|DFFSRE|ALDFF|ALDFFE)_")
COMBINATIONAL = re.compile(r"^\$_(?:BUF|NOT|AND|NAND|OR|NOR|XOR|XNOR|ANDNOT|ORNOT|MUX|NMUX|AOI3|OAI3|AOI4|OAI4)_$")


def link_paths(stages, depth, directory):
    netlist = os.path.join(directory, "structure.json")
    script = (f"read_slang -G WIDTH=4 -G STAGES={stages} -G DEPTH={depth} --top region_link "
              + " ".join(library_sources())
              + f"; proc; flatten; memory -nomap; memory_map; opt_clean; techmap; opt_clean; write_json {netlist}")
    try:
        result = subprocess.run(["yosys", "-p", script], cwd=ROOT, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        return [f"yosys did not finish: {error}"]
    if result.returncode != 0:
        output = (result.stdout + result.stderr).splitlines()
        errors = [line.strip() for line in output if ": error:" in line or line.startswith("ERROR")]
        return ["yosys failed: " + " / ".join(errors[:3] or output[-3:])]
    with open(netlist) as handle:
        module = json.load(handle)["modules"]["region_link"]

    problems = []
    driven_by = {}
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if SEQUENTIAL.match(kind):
            continue
        if not COMBINATIONAL.match(kind):
            problems.append(f"cell {name} of type {kind} cannot be judged")
            continue
        inputs = [bit for port, bits in cell["connections"].items()
                  if cell["port_directions"][port] == "input" for bit in bits if isinstance(bit, int)]
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "output":
                for bit in bits:
                    driven_by.setdefault(bit, []).extend(inputs)

    def cone(bits):
        seen = set()
        stack = [bit for bit in bits if isinstance(bit, int)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            stack.extend(driven_by.get(bit, []))
        return seen

    ports = module["ports"]
    inputs = {name for name, port in ports.items() if port["direction"] == "input"}
    for output, sources in [("source_ready", inputs),
                            ("destination_valid", {"source_valid", "source_data"}),
                            ("destination_data", {"source_valid", "source_data"})]:
        reached = cone(ports[output]["bits"])
        for source in sorted(sources):
            if reached & set(bit for bit in ports[source]["bits"] if isinstance(bit, int)):
                problems.append(f"combinational path from {source} to {output}")
    return problems


def run_link():
    scenarios = ["traffic", "resets", "latency", "throughput"]
    if not os.path.isfile(os.path.join(ROOT, "rtl", "lib", "region_link.sv")):
        print("FAIL rtl/lib/region_link.sv missing")
        return 0, 1

    def one(configuration):
        stages, depth = configuration
        name = f"s{stages}-d{depth}"
        binary, message = build(f"region_link_{name}", "region_link_tb", {"STAGES": stages, "DEPTH": depth},
                                "tb/unit/lib/region_link_tb.sv")
        runs = []
        if binary is not None:
            for seed in LINK_SEEDS:
                runs.append((seed,) + simulate(binary, [f"+seed={seed}"],
                                               os.path.join(BUILD, f"region_link_{name}_{seed}.log")))
        problems = link_paths(stages, depth, os.path.join(BUILD, f"region_link_{name}"))
        return name, message, runs, problems

    passed = failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        for name, message, runs, problems in pool.map(one, LINK_BUILDS):
            if message:
                print(f"FAIL {name} build")
                print("  " + message.replace("\n", "\n  "))
                failed += 1
            for seed, code, results, details, _ in runs:
                good, bad = report(f"{name}/seed{seed}", scenarios, code, results, details)
                passed += good
                failed += bad
            if problems:
                print(f"FAIL {name} structure")
                for problem in problems[:6]:
                    print("  " + problem)
                failed += 1
            else:
                print(f"PASS {name} structure (no input reaches source_ready or a source port reaches the "
                      f"destination without a register)")
                passed += 1
    return passed, failed


def main():
    benches = {"async_fifo": run_fifo, "region_link": run_link}
    if len(sys.argv) != 2 or sys.argv[1] not in benches:
        print(f"usage: run.py {'|'.join(benches)}")
        print("0 passed, 1 failed")
        return 2
    os.makedirs(BUILD, exist_ok=True)
    passed, failed = benches[sys.argv[1]]()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
