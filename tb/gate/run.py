#!/usr/bin/env python3
"""Gate-level smoke test: the top-level testbench on the synthesized netlist of one variant."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.join(ROOT, "tb", "gate")

VARIANTS = {"A": 4, "B": 2}
SLOT_CYCLES = 3072
SLOTS_PER_PPS = 16
WALL_LIMIT = 4 * 3600

# least that each case must judge at the ports, so that a netlist cannot pass on a run that compared
# nothing. One short slot holds SLOT_CYCLES / 4 uplink words and SLOT_CYCLES / 2 samples per DAC.
MIN_TICKS = 8
MIN_UPLINK_WORDS = 4 * SLOT_CYCLES // 4
MIN_DAC_SAMPLES = 4 * SLOT_CYCLES // 2
MIN_DAC_NONZERO = SLOT_CYCLES // 2
MIN_SPI_READS = 16


class HarnessError(Exception):
    pass


def make_variable(makefile, name, *assignments):
    command = ["make", "-s", "--no-print-directory", "-f", makefile, "--eval", "print-%: ; @echo $($*)",
               f"print-{name}", *assignments]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        raise HarnessError(f"cannot read {name} from {makefile}: {result.stderr.strip()}")
    return result.stdout.split()


def image_identity(variant):
    """BUILD_ID and RELEASE of the variant's image, as flow/build_id.py gives them to synthesis."""
    result = subprocess.run([sys.executable, os.path.join(ROOT, "flow", "build_id.py"), "--parameters", variant],
                            cwd=ROOT, capture_output=True, text=True)
    parameters = dict(item.split("=", 1) for item in result.stdout.split() if "=" in item)
    if result.returncode != 0 or "BUILD_ID" not in parameters or "RELEASE" not in parameters:
        raise HarnessError(f"flow/build_id.py gave no BUILD_ID: {result.stderr.strip()}")
    return parameters["BUILD_ID"], parameters["RELEASE"]


def synthesize(out, datdir, antennas, identity):
    rtl = make_variable("Makefile", "RTL")
    netlist = os.path.join(out, "qru_netlist.v")
    if os.path.exists(netlist):
        os.remove(netlist)
    script = (f"read_slang -D SYNTHESIS -v {datdir}/ecp5/cells_bb.v -G ANTENNAS={antennas} "
              f"-G SLOT_CYCLES={SLOT_CYCLES} -G SLOTS_PER_PPS={SLOTS_PER_PPS} "
              f"-G BUILD_ID={identity[0]} -G RELEASE={identity[1]} --top qru_top {' '.join(rtl)}; "
              f"synth_ecp5 -nowidelut -top qru_top; "
              f"rename qru_top qru_top_netlist; "
              f"tee -q -o {out}/cells.txt stat; "
              f"write_verilog -noattr {netlist}")
    result = subprocess.run(["yosys", "-q", "-l", f"{out}/synth.log", "-p", script], cwd=ROOT)
    if result.returncode != 0 or not os.path.isfile(netlist):
        raise HarnessError(f"synthesis failed, see {out}/synth.log")
    return netlist


# parameter values as yosys writes them and as cells_bb.v declares them
def literal(text):
    text = text.strip()
    if text.startswith('"'):
        return text.strip('"')
    match = re.fullmatch(r"(?:\d+)?'s?([bdhoBDHO])([0-9a-fA-F_xXzZ]+)", text)
    if match:
        digits = match.group(2).replace("_", "")
        if re.search(r"[xXzZ]", digits):
            return text
        return int(digits, {"b": 2, "d": 10, "h": 16, "o": 8}[match.group(1).lower()])
    if re.fullmatch(r"-?\d+", text):
        return int(text)
    return text


def declared_parameters(path, module):
    text = open(path).read()
    match = re.search(rf"^\s*module\s+{module}\s*#\(", text, re.M)
    if not match:
        return set()
    depth, position = 1, match.end()
    while depth and position < len(text):
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        position += 1
    header = re.sub(r"//[^\n]*|/\*.*?\*/", "", text[match.end():position], flags=re.S)
    return set(re.findall(r"(\w+)\s*=(?!=)", header))


def default_parameters(path, module):
    text = open(path).read()
    match = re.search(rf"^\s*module\s+{module}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        return {}
    return {name: literal(value)
            for name, value in re.findall(r"parameter\s+(?:\[[^\]]*\]\s*)?(\w+)\s*=\s*([^;]+);", match.group(1))}


def module_names(paths):
    names = {}
    for path in paths:
        for name in re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M):
            names.setdefault(name, path)
    return names


def choose_models(netlist, datdir):
    """Pick a model for every cell type of the netlist: tb/gate first, then Yosys's, then tb/prims."""
    text = open(netlist).read()
    cell_types = set(re.findall(r"^  (\w+)\s+(?:#\(|\S+\s+\()", text, re.M))
    cell_types -= {"qru_top_netlist", "wire", "reg", "assign", "input", "output", "inout", "always", "initial"}
    gate_models = module_names(sorted(os.path.join(HERE, name) for name in os.listdir(HERE)
                                      if name.endswith(".sv") and name != "qru_top_gate.sv"))
    yosys_models = module_names([f"{datdir}/ecp5/common_sim.vh", f"{datdir}/ecp5/ccu2c_sim.vh"])
    prims = os.path.join(ROOT, "tb", "prims")
    prim_models = module_names(sorted(os.path.join(prims, name) for name in os.listdir(prims)
                                      if name.endswith(".sv") or name.endswith(".v")))
    chosen, missing = {}, []
    for cell in sorted(cell_types):
        if cell in gate_models:
            chosen[cell] = gate_models[cell]
        elif cell in yosys_models:
            chosen[cell] = "yosys"
        elif cell in prim_models:
            chosen[cell] = prim_models[cell]
        else:
            missing.append(cell)
    if missing:
        raise HarnessError(f"no simulation model for {', '.join(missing)}")
    return chosen


def drop_default_parameters(netlist, chosen, datdir, report):
    """Remove parameters a project model does not declare, provided they hold the primitive's default.

    Synthesis writes every parameter of the primitive, and Verilator rejects one the model lacks.
    A non-default value the model cannot see would change behaviour unseen, so it stops the run.
    """
    text = open(netlist).read()
    declared = {cell: declared_parameters(path, cell) for cell, path in chosen.items() if path != "yosys"}
    defaults = {cell: default_parameters(f"{datdir}/ecp5/cells_bb.v", cell) for cell in declared}
    dropped = {}
    problems = []

    def rewrite(match):
        cell, body = match.group(1), match.group(2)
        if cell not in declared:
            return match.group(0)
        kept = []
        for line in body.split("\n"):
            parameter = re.match(r"\s*\.(\w+)\((.*)\),?$", line)
            if parameter and parameter.group(1) not in declared[cell]:
                name, value = parameter.groups()
                if name not in defaults[cell] or literal(value) != defaults[cell][name]:
                    problems.append(f"{cell} {name}={value}")
                dropped.setdefault((cell, name), value)
                continue
            kept.append(line)
        if kept and kept[-1].endswith(","):
            kept[-1] = kept[-1][:-1]
        return f"  {cell} #(" + "\n".join(kept) + "\n  ) "

    text = re.sub(r"^  (\w+) #\((.*?)\n  \) ", rewrite, text, flags=re.S | re.M)
    if problems:
        raise HarnessError("the models cannot honour " + ", ".join(sorted(set(problems))))
    with open(netlist, "w") as handle:
        handle.write(text)
    for cell in sorted({cell for cell, _ in dropped}):
        names = sorted(name for other, name in dropped if other == cell)
        report.append(f"{cell}: {len(names)} parameters at their defaults left out for its model "
                      f"({', '.join(names[:4])}{', ...' if len(names) > 4 else ''})")


def invert_output(netlist, target, report):
    """Invert one bit of an output port at the netlist boundary, to see the test fail on a known fault.

    Every reference inside the module moves to a new net, and the port is driven from it through an
    inverter, so that logic reading the net inside the netlist still sees the true value.
    """
    match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", target)
    if not match:
        raise HarnessError(f"cannot read the output bit '{target}'")
    port, bit = match.group(1), int(match.group(2) or 0)
    text = open(netlist).read()
    declaration = re.search(rf"^  output (?:\[(\d+):0\] )?{port};\n", text, re.M)
    if not declaration:
        raise HarnessError(f"{port} is not an output of the netlist")
    width = int(declaration.group(1) or 0) + 1
    planted = f"{port}_planted"
    if bit >= width or planted in text:
        raise HarnessError(f"cannot plant a fault on {target}")
    body_start = text.index(");", text.index("module qru_top_netlist")) + 2
    body_end = text.index("endmodule", body_start)
    kept = re.compile(rf"^  (?:output|wire) (?:\[\d+:0\] )?{port};$")
    reference = re.compile(rf"(?<![\w\\.$]){port}(?![\w$])")
    moved = 0
    lines = text[body_start:body_end].split("\n")
    for n, line in enumerate(lines):
        if not kept.match(line):
            lines[n], count = reference.subn(planted, line)
            moved += count
    if moved == 0:
        raise HarnessError(f"nothing in the netlist drives {port}")
    range_text = f"[{width - 1}:0] " if width > 1 else ""
    body = "\n".join(lines)
    body = body.replace(declaration.group(0).rstrip("\n"),
                        declaration.group(0).rstrip("\n") + f"\n  wire {range_text}{planted};", 1)
    body += f"  assign {port} = {planted} ^ {width}'d{1 << bit};\n"
    with open(netlist, "w") as handle:
        handle.write(text[:body_start] + body + text[body_end:])
    report.append(f"planted fault: {target} inverted at the netlist output ({moved} references moved)")


def build(out, netlist, chosen, datdir, jobs, antennas):
    assignments = [f"ANTENNAS={antennas}", f"SLOT_CYCLES={SLOT_CYCLES}", f"SLOTS_PER_PPS={SLOTS_PER_PPS}",
                   f"JOBS={jobs}"]
    flags = make_variable("tb/top/Makefile", "VERILATOR_FLAGS", *assignments)
    packages = make_variable("tb/top/Makefile", "RTL_PACKAGES", *assignments)
    testbench = make_variable("tb/top/Makefile", "TESTBENCH", *assignments)
    models = sorted({path for path in chosen.values() if path != "yosys"})

    # cells_sim.v declares DP16KD as an empty black box and has a TRELLIS_IO that Verilator cannot
    # build. Verilator keeps the first declaration of a module and discards later ones with MODDUP,
    # so the project's models are read before it.
    command = (["verilator", *flags, "--timescale", "1ps/1ps", f"-I{datdir}/ecp5", "-DNO_INCLUDES",
                f"-DNETLIST_ANTENNAS={antennas}", f"-DNETLIST_SLOT_CYCLES={SLOT_CYCLES}",
                f"-DNETLIST_SLOTS_PER_PPS={SLOTS_PER_PPS}", "--Mdir", f"{out}/obj", "-o", "qru_gate_tb",
                *models, f"{datdir}/ecp5/cells_sim.v", netlist, os.path.join(HERE, "qru_top_gate.sv"),
                *packages, *testbench])
    with open(f"{out}/verilator.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    log_text = open(f"{out}/verilator.log", errors="replace").read()
    if result.returncode != 0:
        raise HarnessError(f"the Verilator build failed, see {out}/verilator.log")
    replaced = {cell for cell, path in chosen.items() if os.path.dirname(path) == HERE}
    duplicates = set(re.findall(r"Duplicate declaration of module: '(\w+)'", log_text))
    if duplicates - replaced:
        raise HarnessError(f"modules declared twice: {', '.join(sorted(duplicates - replaced))}")
    return f"{out}/obj/qru_gate_tb"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--variant", choices=sorted(VARIANTS), default="A")
    parser.add_argument("--out", help="work folder (default build/gate/VARIANT)")
    parser.add_argument("--case", action="append", help="a case to run, more than once for several "
                        "(default nco_switch and normal)")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--netlist", help="use this netlist instead of synthesizing")
    parser.add_argument("--invert", metavar="PORT[BIT]", help="invert this output bit in the netlist")
    parser.add_argument("--plusarg", action="append", default=[], help="extra plusarg for the simulator")
    args = parser.parse_args()
    cases = args.case or ["nco_switch", "normal"]
    antennas = VARIANTS[args.variant]
    out = os.path.abspath(args.out or os.path.join(ROOT, "build", "gate", args.variant))
    os.makedirs(out, exist_ok=True)
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
    if not os.path.isfile(f"{datdir}/ecp5/cells_sim.v"):
        print(f"gate: no ECP5 simulation models under '{datdir}'")
        print("0 passed, 1 failed")
        return 1

    report = [f"variant {args.variant}, {antennas} antennas"]
    started = time.time()
    if os.path.exists(os.path.join(out, "identity.txt")):
        os.remove(os.path.join(out, "identity.txt"))
    try:
        identity = image_identity(args.variant)
        report.append(f"BUILD_ID {identity[0]}, RELEASE {identity[1]} (flow/build_id.py)")
        if args.netlist:
            netlist = os.path.join(out, "qru_netlist.v")
            if os.path.abspath(args.netlist) != netlist:
                with open(args.netlist) as source, open(netlist, "w") as copy:
                    copy.write(source.read())
        else:
            netlist = synthesize(out, datdir, antennas, identity)
            report.append(f"synthesis {time.time() - started:.0f} s")
        if args.invert:
            invert_output(netlist, args.invert, report)
        chosen = choose_models(netlist, datdir)
        for cell, path in sorted(chosen.items()):
            report.append(f"model {cell}: {os.path.relpath(path, ROOT) if path != 'yosys' else 'cells_sim.v'}")
        drop_default_parameters(netlist, chosen, datdir, report)
        built = time.time()
        simulator = build(out, netlist, chosen, datdir, args.jobs, antennas)
        report.append(f"build {time.time() - built:.0f} s")
    except (HarnessError, OSError) as error:
        print("\n".join(report))
        print(f"gate: {error}")
        print("0 passed, 1 failed")
        return 1
    print("\n".join(report), flush=True)

    def run_and_judge(case):
        try:
            return run_case(case, simulator, os.path.join(out, "cases"), args.plusarg, antennas, identity)
        except (ImportError, AttributeError, OSError) as error:
            return [f"FAIL gate-level {case}: the case could not be run: {error}"], 0, 1

    passed = failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(len(cases), args.jobs))) as pool:
        for lines, good, bad in pool.map(run_and_judge, cases):
            print("\n".join(lines), flush=True)
            passed += good
            failed += bad

    # the values read over SPI, for the release's comparison with the bitstreams' USERCODE
    with open(os.path.join(out, "identity.txt"), "w") as handle:
        for case in cases:
            log = os.path.join(out, "cases", case, "sim.log")
            text = open(log, errors="replace").read() if os.path.exists(log) else ""
            for build_id, release in re.findall(r"^IDENTITY BUILD_ID (0x[0-9a-f]{8}) RELEASE (0x[0-9a-f]{8})", text, re.M):
                handle.write(f"{args.variant} {case} BUILD_ID {build_id} RELEASE {release}\n")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


def run_case(case, simulator, work, plusargs, antennas, identity):
    """The case with the plusargs, testbench verdict and checker of the RTL-level runs, then the port figures."""
    sys.path.insert(0, os.path.join(ROOT, "tb", "top"))
    import run_cases
    directory = os.path.join(work, case)
    os.makedirs(directory, exist_ok=True)
    for name in os.listdir(directory):
        os.remove(os.path.join(directory, name))
    limit = run_cases.SIMULATED_LIMIT.get(case, run_cases.DEFAULT_LIMIT)
    command = [simulator, f"+case={case}", f"+out={directory}",
               f"+settings={os.path.join(ROOT, 'tests', 'cases', 'top', 'slot_settings.txt')}",
               f"+adc_tones={os.path.join(ROOT, 'tests', 'cases', 'top', 'adc_tones.txt')}", f"+timeout_us={limit}",
               "+read_identity", *plusargs]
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
    lines = [f"{'PASS' if passed else 'FAIL'} gate-level {case} (simulator exit {status}, testbench "
             f"{testbench or 'no result'}, checker {checker or 'not run'}, {time.time() - started:.0f} s)"]
    figures = judge_ports(directory, antennas, identity)
    lines += [f"{'PASS' if good else 'FAIL'} gate-level {case} {text}" for good, text in figures]
    good = int(passed) + sum(1 for ok, _ in figures if ok)
    return lines, good, 1 + len(figures) - good


def judge_ports(directory, antennas, identity):
    """What the case compared at the ports of the netlist, each against its least figure.

    The figures come from the logs of the testbench, which reads only the pins, and from the checker's
    comparison with the model.
    """
    def read(name):
        try:
            return open(os.path.join(directory, name), errors="replace").read()
        except OSError:
            return ""

    simulation, checker = read("sim.log"), read("check.log")
    ticks, uplink = read("ticks.txt"), read("uplink.txt")
    figures = []

    counts = [sum(1 for line in ticks.splitlines() if line.split()[1:2] == [str(port)]) for port in (0, 1)]
    latency = r"^timeline \d+ port (\d): tick -?\d+ to -?\d+ samples"
    latencies = {int(port) for port in re.findall(latency, checker, re.M)}
    figures.append((min(counts) >= MIN_TICKS and latencies == {0, 1},
                    f"tick packets: {counts[0]} on port 0 and {counts[1]} on port 1, latency measured on "
                    f"{len(latencies)} ports (at least {MIN_TICKS} on each port, latency on both)"))

    frames = sum(1 for line in uplink.splitlines() if line.startswith("uplink "))
    compared = [(int(a), int(b)) for a, b in re.findall(r"^timeline \d+: (\d+) uplink words compared, (\d+) differ",
                                                         checker, re.M)]
    words, differ = sum(a for a, _ in compared), sum(b for _, b in compared)
    figures.append((words >= MIN_UPLINK_WORDS and differ == 0 and compared != [],
                    f"RGMII uplink frames: {frames} received, {words} IQ words compared with the model, {differ} "
                    f"differ (at least {MIN_UPLINK_WORDS})"))

    samples = [0] * antennas
    nonzero = [0] * antennas
    for antenna, count, active in re.findall(r"^timeline \d+ DAC (\d): (\d+) samples compared, (\d+) of them",
                                             checker, re.M):
        if int(antenna) < antennas:
            samples[int(antenna)] += int(count)
            nonzero[int(antenna)] += int(active)
    dac_failures = re.findall(r"^ERROR (?:DAC|timeline \d+: DAC)", checker, re.M)
    figures.append((min(samples) >= MIN_DAC_SAMPLES and min(nonzero) >= MIN_DAC_NONZERO and not dac_failures,
                    f"DAC pins: {'/'.join(map(str, samples))} samples compared with the model, "
                    f"{'/'.join(map(str, nonzero))} of them non-zero, DAC errors {len(dac_failures)} (at least "
                    f"{MIN_DAC_SAMPLES} and {MIN_DAC_NONZERO} on every DAC)"))

    match = re.search(r"^SUMMARY .* SPI reads (\d+)", simulation, re.M)
    reads = int(match.group(1)) if match else 0
    verdict = re.search(r"^RESULT \S+ testbench (PASS|FAIL) \((\d+) checks, (\d+) errors\)", simulation, re.M)
    figures.append((reads >= MIN_SPI_READS and verdict is not None and verdict.group(1) == "PASS",
                    f"SPI register reads: {reads}, testbench {verdict.group(1) if verdict else 'no result'} with "
                    f"{verdict.group(2) if verdict else 0} checks and {verdict.group(3) if verdict else 0} errors "
                    f"(at least {MIN_SPI_READS} reads)"))

    expected_id = int(identity[0].split("'h")[1], 16)
    expected_release = int(identity[1].split("'h")[1], 16)
    match = re.search(r"^IDENTITY BUILD_ID 0x([0-9a-f]{8}) RELEASE 0x([0-9a-f]{8})", simulation, re.M)
    read = (int(match.group(1), 16), int(match.group(2), 16)) if match else None
    figures.append((read == (expected_id, expected_release),
                    f"build identity: BUILD_ID {f'0x{read[0]:08x}' if read else 'not read'}, RELEASE "
                    f"{f'0x{read[1]:04x}' if read else 'not read'} over SPI (expected 0x{expected_id:08x} and "
                    f"0x{expected_release:04x})"))
    return figures


if __name__ == "__main__":
    sys.exit(main())
