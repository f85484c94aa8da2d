#!/usr/bin/env python3
"""Plant drawn faults in copies of the tree and check that the project's own checks catch them."""
import argparse
import collections
import concurrent.futures
import csv
import decimal
import glob
import json
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = "tests/faults.csv"
COLUMNS = ["id", "kind", "file", "line", "original", "operator", "mutated", "check", "ci", "seed", "equivalent"]
DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"
MINIMUM_CI_FAULTS = 3

Check = collections.namedtuple("Check", "command needs limit counted ci")


def both_variants(target):
    return ["sh", "-c", f"make --no-print-directory {target} VARIANT=A && make --no-print-directory {target} VARIANT=B"]


# counted: a passing run must also print a closing 'N passed, N failed' line with no failure
CHECKS = {
    "pin plan": Check(["python3", "flow/pinplan.py", "--check"], "flow/pinplan.py", 120, False, True),
    "lint": Check(["make", "--no-print-directory", "lint"], "Makefile", 600, False, True),
    "floorplan": Check(["python3", "flow/check_floorplan.py"], "flow/check_floorplan.py", 600, False, True),
    "pre-place": Check(["sh", "-c"], "flow/floorplan.py", 1800, False, False),
    "bus-sites": Check(["python3", "flow/bus_sites.py", "--self-test"], "flow/bus_sites.py", 120, True, True),
    "dsp-chains": Check(["make", "--no-print-directory", "-f", "tb/unit/Makefile.dsp"], "tb/unit/Makefile.dsp",
                        900, True, True),
    "mac": Check(["bash", "tb/unit/mac/run.sh"], "tb/unit/mac/run.sh", 600, True, True),
    "sram": Check(["bash", "tb/unit/sram/run.sh"], "tb/unit/sram/run.sh", 600, True, True),
    "downlink": Check(["bash", "tb/unit/downlink/run.sh"], "tb/unit/downlink/run.sh", 900, True, True),
    "converter-io": Check(["python3", "tb/unit/io/run.py"], "tb/unit/io/run.py", 900, True, True),
    "uplink": Check(["bash", "tb/unit/uplink/run.sh"], "tb/unit/uplink/run.sh", 1800, True, False),
    "top": Check(["make", "--no-print-directory", "-f", "tb/top/Makefile", "run-all"], "tb/top/Makefile",
                 3600, True, False),
    "synth check": Check(both_variants("synth"), "Makefile", 7200, False, False),
    "pack": Check(both_variants("pack"), "Makefile", 7200, False, False),
    "pnr": Check(both_variants("pnr"), "Makefile", 14400, False, False),
}

# first match wins
RTL_CHECKS = [("rtl/dsp/", "dsp-chains"), ("rtl/mac/", "mac"), ("rtl/sram/", "sram"), ("rtl/downlink/", "downlink"),
              ("rtl/io/", "converter-io"), ("rtl/uplink/", "uplink"), ("rtl/", "top")]
CONSTRAINT_CHECKS = {"constr/pins.lpf": "pin plan", "constr/clocks.lpf": "pnr"}
FLOW_CHECKS = {"flow/pinplan.py": "pin plan", "flow/check_synth.py": "synth check",
               "flow/floorplan_regions.py": "floorplan", "flow/synth.sh": "synth check", "flow/pnr.sh": "pnr",
               "flow/slot_band.py": "pre-place", "flow/bus_sites.py": "bus-sites"}

# These checks read the synthesized netlists. A fault in the flow scripts or the floorplan leaves them as they
# are, so they are synthesized once from the tree (make synth) and every copy is given the same files.
NETLIST_CHECKS = {"floorplan", "pre-place"}
# The pre-place scripts of flow/pnr.sh run on each netlist, and a last script stops nextpnr before placement.
# nextpnr runs no pre-place script with --pack-only or --no-place, so those options cannot be used.
PRE_PLACE = ('printf "raise SystemExit(0)\\n" > build/stop.py; for netlist in "$@"; do '
             'nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$netlist" '
             '--lpf constr/pins.lpf --lpf constr/clocks.lpf --pre-place flow/floorplan.py '
             '--pre-place flow/slot_band.py --pre-place flow/bus_sites.py --pre-place build/stop.py --quiet '
             '> build/pre-place.log 2>&1 || { tail -n 20 build/pre-place.log; exit 1; }; '
             'grep "^slot_band: \|^bus_sites: " build/pre-place.log; '
             'grep -q "^bus_sites: .* on fixed sites" build/pre-place.log '
             '|| { echo "the pre-place scripts did not report"; exit 1; }; done')
MAKE_TARGETS = {"lint": "lint", "synth": "synth check", "$(SYNTH)/qru.json": "synth check", "pack": "pack",
                "pnr": "pnr", "seeds": "pnr"}
MAKE_VARIABLES = {"VARIANT": "synth check", "ANTENNAS": "synth check", "SEED": "pnr", "SEEDS": "pnr"}

RTL_OPERATORS = ["invert-condition", "swap-equality", "plus-to-minus", "constant-off-by-one",
                 "swap-comparison-operands", "stuck-at"]
CONSTRAINT_OPERATORS = ["drop-io-type", "move-locate", "change-frequency", "drop-frequency"]
FLOW_OPERATORS = ["setting-off-by-one"]

COUNT = re.compile(r"^(?:\w+: )?(\d+) passed, (\d+) failed(?:, \d+ skipped)?\s*$", re.MULTILINE)


class FaultError(Exception):
    pass


def read_table(path):
    if not os.path.exists(path):
        return []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            raise FaultError(f"{path}: columns are {reader.fieldnames}, expected {COLUMNS}")
        rows = list(reader)
    seen = set()
    for row in rows:
        if row["id"] in seen:
            raise FaultError(f"{path}: id {row['id']} appears twice")
        seen.add(row["id"])
        if row["check"] not in CHECKS:
            raise FaultError(f"{path}: {row['id']} names check '{row['check']}', which is not in the check table")
        if row["kind"] not in ("rtl", "constraint", "flow"):
            raise FaultError(f"{path}: {row['id']} has kind '{row['kind']}'")
        if not row["line"].isdigit():
            raise FaultError(f"{path}: {row['id']} has line '{row['line']}'")
        if row["operator"] not in RTL_OPERATORS + CONSTRAINT_OPERATORS + FLOW_OPERATORS:
            raise FaultError(f"{path}: {row['id']} names operator '{row['operator']}', which is not in the list")
    return rows


def write_rows(path, rows, append):
    new_file = not os.path.exists(path) or not append
    with open(path, "a" if append else "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        if new_file:
            writer.writeheader()
        writer.writerows(rows)


def tree_files(root):
    listing = []
    for options in (["--cached", "--others", "--exclude-standard"], ["--deleted"]):
        result = subprocess.run(["git", "-C", root, "ls-files", "-z"] + options, capture_output=True, text=True)
        if result.returncode != 0:
            raise FaultError(f"git ls-files failed in {root}: {result.stderr.strip()}")
        listing.append(set(name for name in result.stdout.split("\0") if name))
    return sorted(listing[0] - listing[1])


# line masking

def mask_verilog(lines):
    masked = []
    in_block = False
    for text in lines:
        out = []
        index = 0
        in_string = False
        while index < len(text):
            char = text[index]
            if in_block:
                if text.startswith("*/", index):
                    in_block = False
                    out.append("  ")
                    index += 2
                else:
                    out.append(" ")
                    index += 1
            elif in_string:
                if char == "\\" and index + 1 < len(text):
                    out.append("  ")
                    index += 2
                    continue
                in_string = char != '"'
                out.append(" ")
                index += 1
            elif text.startswith("//", index):
                out.append(" " * (len(text) - index))
                break
            elif text.startswith("/*", index):
                in_block = True
                out.append("  ")
                index += 2
            else:
                in_string = char == '"'
                out.append(" " if in_string else char)
                index += 1
        masked.append("".join(out))
    return masked


def mask_script(text, comment="#"):
    out = []
    quote = None
    for index, char in enumerate(text):
        if quote:
            out.append(" ")
            if char == quote:
                quote = None
        elif char in "\"'":
            quote = char
            out.append(" ")
        elif char == comment:
            out.append(" " * (len(text) - index))
            break
        else:
            out.append(char)
    return "".join(out)


def matching_paren(code, start):
    depth = 0
    for index in range(start, len(code)):
        if code[index] == "(":
            depth += 1
        elif code[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    return None


def statement_end(code, start):
    depth = 0
    for index in range(start, len(code)):
        char = code[index]
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        elif char == ";" and depth == 0:
            return index
    return None


def top_level(code, start, end, char):
    depth = 0
    found = []
    for index in range(start, end):
        if code[index] in "([{":
            depth += 1
        elif code[index] in ")]}":
            depth -= 1
        elif code[index] == char and depth == 0:
            found.append(index)
    return found


# rtl operators

NOT_STATEMENT = re.compile(r"^\s*(?:logic|wire|reg|bit|byte|int|integer|genvar|typedef|input|output|inout|parameter|"
                           r"module|endmodule|function|endfunction|task|endtask|always\w*|initial|for|import|package|"
                           r"endpackage|case\w*|return|assert|generate|endgenerate)\b")
LVALUE = r"(?:[A-Za-z_][\w$]*(?:\s*\[[^\]]*\])*(?:\.[A-Za-z_]\w*(?:\s*\[[^\]]*\])*)*|\{[^}]*\})"
LABEL = r"(?:[\w']+(?:\s*,\s*[\w']+)*\s*:(?!:)\s*)?"
ASSIGNMENT = re.compile(r"^\s*(?:end\s+)?(?:else\s+)?(?:begin\s+)?(?:assign\s+)?" + LABEL +
                        LVALUE + r"\s*(?:<=|=)(?!=)")
SIMULATION_ONLY = re.compile(r"\$(?:display|write|error|fatal|warning|info|finish|stop|monitor)\b")
BASED = re.compile(r"(?<![\w$'])(\d+)?'([sS]?)([dDhHbBoO])([0-9a-fA-F_]+)(?![\w'])")
DECIMAL = re.compile(r"(?<![\w$'.])(\d[\d_]*)(?![\w'.])")


def rtl_spans(code):
    conditions, right_sides = [], []
    if code.lstrip().startswith("`"):
        return conditions, right_sides
    constant = re.match(r"^\s*localparam\b", code)
    if constant:
        equals = top_level(code, constant.end(), len(code), "=")
        end = statement_end(code, constant.end())
        if equals and end:
            right_sides.append((equals[0] + 1, end))
        return conditions, right_sides
    rest = 0
    condition = re.search(r"\bif\s*\(", code)
    if condition:
        opening = condition.end() - 1
        closing = matching_paren(code, opening)
        if closing is None:
            return conditions, right_sides
        conditions.append((opening + 1, closing))
        rest = closing + 1
    elif NOT_STATEMENT.match(code):
        return conditions, right_sides
    assignment = ASSIGNMENT.match(code[rest:])
    if assignment:
        start = rest + assignment.end()
        end = statement_end(code, start)
        if end is not None and code[start:end].strip():
            right_sides.append((start, end))
    return conditions, right_sides


def format_based(value, base, digits):
    if base in "dD":
        return str(value)
    if base in "hH":
        text = format(value, "X" if any(c.isupper() for c in digits if c.isalpha()) else "x")
    elif base in "bB":
        text = format(value, "b")
    else:
        text = format(value, "o")
    return text.zfill(len(digits.replace("_", "")))


def rtl_mutations(text, code, is_constant):
    found = []
    conditions, right_sides = rtl_spans(code)
    spans = conditions + right_sides

    def replace(start, end, new):
        return text[:start] + new + text[end:]

    for start, end in conditions:
        inner = text[start:end]
        found.append(("invert-condition", replace(start, end, f"!({inner.strip()})")))
    for start, end in right_sides:
        marks = top_level(code, start, end, "?")
        if len(marks) == 1 and not is_constant:
            found.append(("invert-condition", replace(start, marks[0], f" !({text[start:marks[0]].strip()}) ")))

    for start, end in spans:
        segment = code[start:end]
        for match in re.finditer(r"(?<![=!<>])(==|!=)(?!=)", segment):
            position = start + match.start()
            new = "!=" if match.group(1) == "==" else "=="
            found.append(("swap-equality", replace(position, position + 2, new)))

        for match in re.finditer(r"\+", segment):
            position = start + match.start()
            after = code[position + 1:position + 2]
            before = code[:position].rstrip()
            if after in ("+", ":", "=") or code[position - 1] == "+" or not before:
                continue
            if not re.match(r"[\w)\]'}]", before[-1]):
                continue
            found.append(("plus-to-minus", replace(position, position + 1, "-")))

        for match in BASED.finditer(segment):
            width = int(match.group(1)) if match.group(1) else None
            base, digits = match.group(3), match.group(4)
            radix = {"d": 10, "h": 16, "b": 2, "o": 8}[base.lower()]
            try:
                value = int(digits.replace("_", ""), radix)
            except ValueError:
                continue
            new_value = value + 1
            if width is not None and new_value >= 2 ** width:
                new_value = value - 1
            literal = f"{match.group(1) or ''}'{match.group(2)}{base}{format_based(new_value, base, digits)}"
            found.append(("constant-off-by-one", replace(start + match.start(), start + match.end(), literal)))
        for match in DECIMAL.finditer(segment):
            value = int(match.group(1).replace("_", ""))
            found.append(("constant-off-by-one", replace(start + match.start(), start + match.end(), str(value + 1))))

        if not is_constant:
            for match in re.finditer(r"(?<![<>=!\-])(<=|>=|<|>)(?![<>=])", segment):
                position = start + match.start()
                mirror = {"<": ">", ">": "<", "<=": ">=", ">=": "<="}[match.group(1)]
                found.append(("swap-comparison-operands",
                              replace(position, position + len(match.group(1)), mirror)))

    for start, end in right_sides:
        if is_constant:
            continue
        current = literal_value(text[start:end].strip())
        for stuck in ("'0", "'1"):
            if current != stuck:
                found.append(("stuck-at", replace(start, end, f" {stuck}")))
    return found


def literal_value(text):
    if text in ("'0", "'1"):
        return text
    match = BASED.fullmatch(text)
    if match and match.group(1):
        radix = {"d": 10, "h": 16, "b": 2, "o": 8}[match.group(3).lower()]
        try:
            value = int(match.group(4).replace("_", ""), radix)
        except ValueError:
            return text
        if value == 0:
            return "'0"
        # most one-bit literals drive one-bit signals, where 1'b1 and '1 are the same fault
        if value == 1 and match.group(1) == "1":
            return "'1"
    if re.fullmatch(r"0+", text):
        return "'0"
    return text


def rtl_candidates(lines):
    if lines and lines[0].startswith("// generated by"):
        return []
    masked = mask_verilog(lines)
    candidates = []
    for number, (text, code) in enumerate(zip(lines, masked), start=1):
        if not code.strip() or SIMULATION_ONLY.search(code):
            continue
        is_constant = bool(re.match(r"^\s*localparam\b", code))
        mutations = rtl_mutations(text, code, is_constant)
        mutations = [(operator, mutated) for operator, mutated in mutations if mutated != text]
        if mutations:
            candidates.append((number, mutations))
    return candidates


# constraint operators

def package_pins(path=DATABASE):
    try:
        with open(path) as handle:
            database = json.load(handle)
    except (OSError, ValueError) as error:
        raise FaultError(f"cannot read chip database {path}: {error}")
    banks = {(entry["row"], entry["col"], entry["pio"]): entry["bank"] for entry in database["pio_metadata"]}
    return {name: banks[(site["row"], site["col"], site["pio"])]
            for name, site in database["packages"][PACKAGE].items()}


def format_frequency(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def constraint_candidates(lines, pins, located):
    candidates = []
    for number, text in enumerate(lines, start=1):
        code = text.split("#", 1)[0]
        mutations = []
        locate = re.search(r'^(\s*LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+")([^"]+)(".*)$', code)
        if locate and locate.group(2) in pins:
            bank = pins[locate.group(2)]
            same_bank = sorted(name for name, other in pins.items() if other == bank and name != locate.group(2))
            free = [name for name in same_bank if name not in located]
            for site in free or same_bank:
                mutations.append(("move-locate", locate.group(1) + site + locate.group(3)))
        io_type = re.search(r"\s+IO_TYPE=\S+?(?=\s|;)", code)
        if code.lstrip().startswith("IOBUF") and io_type:
            remaining = code[:io_type.start()] + code[io_type.end():]
            if re.search(r"\w+=", remaining):
                mutations.append(("drop-io-type", remaining.rstrip()))
            else:
                mutations.append(("drop-io-type", ""))
        frequency = re.search(r"^(\s*FREQUENCY\s+(?:PORT|NET)\s+\"[^\"]+\"\s+)([\d.]+)(\s*MHz\s*;.*)$", code)
        if frequency:
            value = float(frequency.group(2))
            for factor in (0.9, 1.1):
                mutations.append(("change-frequency",
                                  frequency.group(1) + format_frequency(value * factor) + frequency.group(3).rstrip()))
            mutations.append(("drop-frequency", ""))
        if mutations:
            candidates.append((number, mutations))
    return candidates


# flow operators

NUMBER = re.compile(r"(?<![\w.$/-])(\d+(?:\.\d+)?)(?![\w.])")
OPTION = re.compile(r"(?:^|\s)(?:--?[A-Za-z][\w-]*(?:\s+|=)|-G\w+=)(\d+(?:\.\d+)?)(?![\w.])")
SHELL_SETTING = re.compile(r"(?:^|[\s;])[A-Za-z_]\w*=(\d+(?:\.\d+)?)(?![\w.])")
TEST_OPERATOR = re.compile(r"-(?:eq|ne|lt|le|gt|ge)\s+$")


def step_number(token):
    value = decimal.Decimal(token)
    step = decimal.Decimal(1).scaleb(value.as_tuple().exponent)
    return str(value + step)


def number_mutations(text, positions):
    return [("setting-off-by-one", text[:start] + step_number(text[start:end]) + text[end:])
            for start, end in positions]


def option_positions(code):
    positions = []
    for pattern in (OPTION, SHELL_SETTING):
        for match in pattern.finditer(code):
            if TEST_OPERATOR.search(code[:match.start(1)]):
                continue
            positions.append(match.span(1))
    return sorted(set(positions))


def python_candidates(lines):
    candidates = []
    depth = 0
    record = False
    for number, text in enumerate(lines, start=1):
        code = mask_script(text)
        if depth == 0 and not re.match(r"^[A-Z][A-Z0-9_]*\s*=", code):
            continue
        # the plan from before the review must fail whatever its figures, so no check can catch a fault in it
        if depth == 0:
            record = bool(re.match(r"^\w+_BEFORE_REVIEW\s*=", code))
        depth += sum(code.count(char) for char in "([{") - sum(code.count(char) for char in ")]}")
        positions = [match.span(1) for match in NUMBER.finditer(code)]
        if positions and not record:
            candidates.append((number, number_mutations(text, positions)))
    return candidates


def shell_candidates(lines):
    candidates = []
    for number, text in enumerate(lines, start=1):
        code = mask_script(text)
        positions = option_positions(code)
        if positions:
            candidates.append((number, number_mutations(text, positions)))
    return candidates


def makefile_candidates(lines):
    candidates = []
    target = None
    for number, text in enumerate(lines, start=1):
        code = mask_script(text)
        if text.startswith("\t"):
            check = MAKE_TARGETS.get(target)
            positions = option_positions(code)
        else:
            variable = re.match(r"^([A-Za-z_]\w*)\s*(?:\?=|:=|\+=|=)(.*)$", code)
            rule = re.match(r"^([^\s:=#][^:=]*?)\s*:(?!=)", code)
            if variable:
                check = MAKE_VARIABLES.get(variable.group(1))
                positions = [(variable.start(2) + m.start(1), variable.start(2) + m.end(1))
                             for m in NUMBER.finditer(variable.group(2))]
            elif rule:
                target = rule.group(1).strip()
                continue
            else:
                continue
        if check and positions:
            candidates.append((number, number_mutations(text, positions), check))
    return candidates


def read_lines(path):
    with open(path, encoding="utf-8") as handle:
        return handle.read().split("\n")


def eligible_lines(root):
    files = tree_files(root)
    pins = package_pins()
    located = set()
    for name in files:
        if name.startswith("constr/") and name.endswith(".lpf"):
            located.update(re.findall(r'SITE\s+"([^"]+)"', "\n".join(read_lines(os.path.join(root, name)))))

    lines = []
    for name in files:
        path = os.path.join(root, name)
        if name.startswith("rtl/") and name.endswith(".sv"):
            check = next(check for prefix, check in RTL_CHECKS if name.startswith(prefix))
            for number, mutations in rtl_candidates(read_lines(path)):
                lines.append(("rtl", name, number, mutations, check))
        elif name.startswith("constr/") and name.endswith(".lpf"):
            check = CONSTRAINT_CHECKS.get(name, "pnr")
            for number, mutations in constraint_candidates(read_lines(path), pins, located):
                lines.append(("constraint", name, number, mutations, check))
        elif name in FLOW_CHECKS:
            scan = python_candidates if name.endswith(".py") else shell_candidates
            for number, mutations in scan(read_lines(path)):
                lines.append(("flow", name, number, mutations, FLOW_CHECKS[name]))
        elif name == "Makefile":
            for number, mutations, check in makefile_candidates(read_lines(path)):
                lines.append(("flow", name, number, mutations, check))
    return lines


# draw

def changed_lines(commit):
    """Line numbers of the working tree that differ from commit, per file."""
    result = subprocess.run(["git", "-C", ROOT, "diff", "-U0", "--no-color", commit, "--"], capture_output=True,
                            text=True)
    if result.returncode != 0:
        raise FaultError(f"git diff against {commit} failed: {result.stderr.strip()}")
    changed = collections.defaultdict(set)
    name = None
    for line in result.stdout.splitlines():
        if line.startswith("+++ "):
            name = line[6:] if line.startswith("+++ b/") else None
        hunk = re.match(r"^@@ -\S+ \+(\d+)(?:,(\d+))? @@", line)
        if hunk and name:
            start, count = int(hunk.group(1)), int(hunk.group(2) or 1)
            changed[name].update(range(start, start + count))
    return changed


def draw(arguments):
    table = arguments.table
    rows = read_table(table)
    if any(row["seed"] == str(arguments.seed) for row in rows):
        raise FaultError(f"seed {arguments.seed} was already drawn; every draw takes a new seed")
    if arguments.count < 1:
        raise FaultError("--count must be at least 1")

    taken = {(row["file"], row["original"].strip()) for row in rows}
    changed = changed_lines(arguments.changed_since) if arguments.changed_since else None
    rtl_pool, other_pool = [], []
    eligible = eligible_lines(ROOT)
    unknown = sorted(set(arguments.files or []) - {name for _, name, _, _, _ in eligible})
    if unknown:
        raise FaultError(f"no eligible line in {', '.join(unknown)}")
    for kind, name, number, mutations, check in eligible:
        text = read_lines(os.path.join(ROOT, name))[number - 1]
        if (name, text.strip()) in taken:
            continue
        if changed is not None and number not in changed.get(name, ()):
            continue
        if arguments.files and name not in arguments.files:
            continue
        if arguments.ci and not CHECKS[check].ci:
            continue
        if arguments.operator:
            mutations = [(operator, mutated) for operator, mutated in mutations if operator == arguments.operator]
            if not mutations:
                continue
        (rtl_pool if kind == "rtl" else other_pool).append((kind, name, number, text, mutations, check))

    if arguments.kind == "rtl":
        other_count = 0
    elif arguments.kind == "constraint-flow":
        other_count = arguments.count
    else:
        other_count = max(1, round(arguments.count / 3))
    rtl_count = arguments.count - other_count
    if len(other_pool) < other_count or len(rtl_pool) < rtl_count:
        raise FaultError(f"too few eligible lines: {len(rtl_pool)} rtl and {len(other_pool)} constraint or flow")

    generator = random.Random(arguments.seed)
    chosen = generator.sample(other_pool, other_count) + generator.sample(rtl_pool, rtl_count)
    numbers = [int(row["id"][1:]) for row in rows if re.match(r"^F\d+$", row["id"])]
    next_number = max(numbers, default=0) + 1
    drawn = []
    for kind, name, number, text, mutations, check in chosen:
        operator = generator.choice(sorted(set(operator for operator, _ in mutations)))
        mutated = generator.choice([new for candidate, new in mutations if candidate == operator])
        drawn.append({"id": f"F{next_number:03d}", "kind": kind, "file": name, "line": str(number),
                      "original": text, "operator": operator, "mutated": mutated, "check": check,
                      "ci": "yes" if arguments.ci else "no", "seed": str(arguments.seed), "equivalent": ""})
        next_number += 1

    write_rows(table, drawn, append=True)
    for row in drawn:
        print(f"{row['id']}  {row['kind']:10s} {row['file']}:{row['line']}  {row['operator']}  -> {row['check']}")
    print(f"drew {len(drawn)} faults with seed {arguments.seed} into {table}")
    return 0


# copies and checks

def make_copy(tree, destination, repository=True):
    origin, files = tree
    if os.path.exists(destination):
        shutil.rmtree(destination)
    os.makedirs(destination)
    for name in files:
        source = os.path.join(origin, name)
        target = os.path.join(destination, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(source, target, follow_symlinks=False)
    os.makedirs(os.path.join(destination, "build"), exist_ok=True)
    if not repository:
        return
    # several test scripts find their root with git rev-parse, which would otherwise climb to the
    # enclosing checkout when the copy sits under build/ and silently test the unmodified tree
    result = subprocess.run(["git", "init", "-q", destination], capture_output=True, text=True)
    if result.returncode != 0:
        raise FaultError(f"git init in {destination} failed: {result.stderr.strip()}")


def snapshot(work):
    # every copy of one run comes from a single snapshot, because the working tree can change while
    # a run is under way and the baseline and the faulty copies must differ only by the fault
    files = tree_files(ROOT)
    destination = os.path.join(work, "snapshot")
    make_copy((ROOT, files), destination, repository=False)
    return destination, files


def locate(lines, row):
    target = row["original"].strip()
    number = int(row["line"])
    if 1 <= number <= len(lines) and lines[number - 1].strip() == target:
        return number
    matches = [index + 1 for index, text in enumerate(lines) if text.strip() == target]
    if not matches:
        return None
    return min(matches, key=lambda index: (abs(index - number), index))


def apply_fault(copy, row):
    path = os.path.join(copy, row["file"])
    if not os.path.isfile(path):
        return None
    lines = read_lines(path)
    number = locate(lines, row)
    if number is None:
        return None
    current = lines[number - 1]
    indent = current[:len(current) - len(current.lstrip())]
    lines[number - 1] = indent + row["mutated"].lstrip() if row["mutated"].strip() else ""
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines))
    return number


def run_command(command, cwd, limit, log_path):
    started = time.time()
    with open(log_path, "w") as log:
        log.write("$ " + " ".join(command) + "\n")
        log.flush()
        try:
            process = subprocess.Popen(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            log.write(f"cannot start: {error}\n")
            return None, time.time() - started
        try:
            code = process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            log.write(f"\nkilled after {limit} s\n")
            return "timeout", time.time() - started
    return code, time.time() - started


def check_command(name, netlists):
    command = list(CHECKS[name].command)
    if name == "floorplan":
        command += [f"--netlist={variant}={path}" for variant, path in sorted(netlists.items())]
    elif name == "pre-place":
        command += [PRE_PLACE, "pre-place"] + [path for _, path in sorted(netlists.items())]
    return command


def missing_input(name, netlists, kind=None):
    if name not in NETLIST_CHECKS:
        return None
    if kind == "rtl":
        return f"check '{name}' reads netlists synthesized from the unmodified RTL, which do not hold an RTL fault"
    absent = [path for path in netlists.values() if not os.path.isfile(path)]
    if absent:
        return f"check '{name}' needs the netlists {', '.join(absent)} (make synth VARIANT=A and B)"
    return None


def check_failed(check, code, log_path):
    with open(log_path, errors="replace") as handle:
        output = handle.read()
    counts = COUNT.findall(output)
    if code != 0:
        return True
    if any(int(failed) for _, failed in counts):
        return True
    return check.counted and not counts


def rtl_sources(copy):
    packages = ["rtl/qru_pkg.sv"] + sorted(set(glob.glob("rtl/**/*_pkg.sv", root_dir=copy, recursive=True))
                                          - {"rtl/qru_pkg.sv"})
    others = sorted(set(glob.glob("rtl/**/*.sv", root_dir=copy, recursive=True)) - set(packages))
    return packages + others


def build_gate(copy, kind, name, log_path):
    commands = []
    if kind == "rtl":
        # the synthesis front end decides whether a fault builds, with the same black boxes as flow/synth.sh
        result = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True)
        library = os.path.join(result.stdout.strip(), "ecp5", "cells_bb.v")
        for antennas in (4, 2):
            script = (f"read_slang -D SYNTHESIS -v {library} -G ANTENNAS={antennas} --top qru_top "
                      + " ".join(rtl_sources(copy)))
            commands.append(["yosys", "-p", script])
    elif kind == "constraint":
        commands.append([sys.executable, os.path.abspath(__file__), "parse-lpf"] +
                        sorted(glob.glob("constr/*.lpf", root_dir=copy)))
    elif name.endswith(".py"):
        commands.append([sys.executable, "-c", "import ast, sys; ast.parse(open(sys.argv[1]).read())", name])
    elif name.endswith(".sh"):
        commands.append(["bash", "-n", name])
    else:
        commands.append(["make", "-n", "--no-print-directory", "all"])
    for command in commands:
        code, _ = run_command(command, copy, 300, log_path)
        if code != 0:
            return False
    return True


def parse_lpf(paths):
    statement = re.compile(r'^(?:LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+"[^"]+"|IOBUF\s+PORT\s+"[^"]+"(?:\s+\w+=[\w.]+)*|'
                           r'FREQUENCY\s+(?:PORT|NET)\s+"[^"]+"\s+[\d.]+\s*MHz|'
                           r'(?:BLOCK|SYSCONFIG|BANK|USE|INPUT_SETTING)\b[^;]*)\s*;$')
    problems = 0
    for path in paths:
        for number, text in enumerate(read_lines(path), start=1):
            code = text.split("#", 1)[0].strip()
            if code and not statement.match(code):
                print(f"{path}:{number}: not an LPF statement: {code}")
                problems += 1
    if not paths:
        print("no LPF files given")
        return 1
    return 1 if problems else 0


def run_row(row, tree, work, keep, netlists):
    copy = os.path.join(work, row["id"])
    logs = os.path.join(work, "logs")
    check = CHECKS[row["check"]]
    try:
        make_copy(tree, copy)
        number = apply_fault(copy, row)
        if number is None:
            return "line gone", f"{row['file']} no longer holds the line"
        note = "" if number == int(row["line"]) else f" (now line {number})"
        if not build_gate(copy, row["kind"], row["file"], os.path.join(logs, f"{row['id']}.build.log")):
            return "does not build", f"see {row['id']}.build.log" + note
        if not os.path.exists(os.path.join(copy, check.needs)) or not shutil.which(check.command[0]):
            return "cannot run", f"check '{row['check']}' needs {check.needs} and {check.command[0]}"
        problem = missing_input(row["check"], netlists, row["kind"])
        if problem:
            return "cannot run", problem
        log_path = os.path.join(logs, f"{row['id']}.log")
        code, elapsed = run_command(check_command(row["check"], netlists), copy, check.limit, log_path)
        if code is None:
            return "cannot run", f"check '{row['check']}' did not start"
        if code == "timeout":
            return "timed out", f"check '{row['check']}' ran past {check.limit} s"
        if check_failed(check, code, log_path):
            return "caught", f"exit {code}, {elapsed:.0f} s" + note
        return "missed", f"exit {code}, {elapsed:.0f} s" + note
    except (OSError, FaultError, subprocess.SubprocessError) as error:
        return "cannot run", f"{type(error).__name__}: {error}"
    finally:
        if not keep:
            shutil.rmtree(copy, ignore_errors=True)


def run_baseline(name, tree, work, keep, netlists):
    copy = os.path.join(work, f"baseline-{name.replace(' ', '-')}")
    logs = os.path.join(work, "logs")
    check = CHECKS[name]
    try:
        make_copy(tree, copy)
        if not os.path.exists(os.path.join(copy, check.needs)) or not shutil.which(check.command[0]):
            return False, f"needs {check.needs} and {check.command[0]}"
        problem = missing_input(name, netlists)
        if problem:
            return False, problem
        log_path = os.path.join(logs, f"baseline-{name.replace(' ', '-')}.log")
        code, elapsed = run_command(check_command(name, netlists), copy, check.limit, log_path)
        if code is None or code == "timeout":
            return False, f"did not finish ({code or 'not started'})"
        if check_failed(check, code, log_path):
            return False, f"fails on the unmodified tree (exit {code}, {elapsed:.0f} s)"
        return True, f"passes on the unmodified tree ({elapsed:.0f} s)"
    except (OSError, FaultError, subprocess.SubprocessError) as error:
        return False, f"{type(error).__name__}: {error}"
    finally:
        if not keep:
            shutil.rmtree(copy, ignore_errors=True)


def gate_key(row):
    return row["kind"], row["file"] if row["kind"] == "flow" else ""


def run_gate_baseline(keys, tree, work, keep):
    copy = os.path.join(work, "baseline-build")
    try:
        make_copy(tree, copy)
        broken = set()
        for kind, name in sorted(keys):
            try:
                if not build_gate(copy, kind, name, os.path.join(work, "logs", f"baseline-build-{kind}.log")):
                    broken.add((kind, name))
            except (OSError, subprocess.SubprocessError):
                broken.add((kind, name))
        return broken
    finally:
        if not keep:
            shutil.rmtree(copy, ignore_errors=True)


def run(arguments):
    rows = read_table(arguments.table)
    if not rows:
        raise FaultError(f"{arguments.table} is missing or empty")
    if arguments.ids:
        unknown = set(arguments.ids) - {row["id"] for row in rows}
        if unknown:
            raise FaultError(f"no such fault: {', '.join(sorted(unknown))}")
        rows = [row for row in rows if row["id"] in arguments.ids]
    elif arguments.ci:
        rows = [row for row in rows if row["ci"] == "yes"]

    problems = []
    advice = []
    live = [row for row in rows if not row["equivalent"].strip()]
    if arguments.ci:
        outside = sum(row["kind"] != "rtl" for row in live)
        if len(live) < MINIMUM_CI_FAULTS or not outside:
            problems.append(f"the CI set holds {len(live)} faults not shown equivalent, {outside} of them in "
                            f"constraints or flow; it needs {MINIMUM_CI_FAULTS} with at least one of those, "
                            f"so draw more with 'draw --ci'")
        for row in rows:
            if not CHECKS[row["check"]].ci:
                problems.append(f"{row['id']} is in the CI set but '{row['check']}' is not a CI check")
        to_run = live
    else:
        to_run = rows

    netlists = {}
    for item in arguments.netlist or [f"{variant}={ROOT}/build/{variant}/synth/qru.json" for variant in "AB"]:
        if "=" not in item:
            raise FaultError(f"--netlist takes VARIANT=path, not {item}")
        variant, path = item.split("=", 1)
        netlists[variant] = os.path.abspath(path)

    work = os.path.abspath(arguments.work)
    os.makedirs(os.path.join(work, "logs"), exist_ok=True)
    started = time.time()
    tree = snapshot(work)

    gates = {gate_key(row) for row in to_run}
    broken_gates = run_gate_baseline(gates, tree, work, arguments.keep) if to_run else []

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        baseline_jobs = {name: pool.submit(run_baseline, name, tree, work, arguments.keep, netlists)
                         for name in sorted({row["check"] for row in to_run})}
        row_jobs = {row["id"]: pool.submit(run_row, row, tree, work, arguments.keep, netlists) for row in to_run}
        baselines = {name: job.result() for name, job in baseline_jobs.items()}
        results = {identifier: job.result() for identifier, job in row_jobs.items()}

    for name, (passing, note) in sorted(baselines.items()):
        print(f"check {name:12s} {note}")
    for key in sorted(broken_gates):
        print(f"the unmodified tree does not build ({' '.join(key).strip()})")

    passed = failed = 0
    for row in rows:
        where = f"{row['file']}:{row['line']}"
        if row["id"] not in results:
            print(f"{row['id']}  not run        {where}  shown equivalent: {row['equivalent']}")
            continue
        status, note = results[row["id"]]
        passing, baseline_note = baselines[row["check"]]
        if status == "caught" and not passing:
            status, note = "cannot run", f"check '{row['check']}' {baseline_note}"
        if status == "does not build" and gate_key(row) in broken_gates:
            status, note = "cannot run", "the unmodified tree does not build either"
        if status == "missed" and row["equivalent"].strip():
            print(f"{row['id']}  missed         {where}  {row['operator']}  shown equivalent: {row['equivalent']}")
            continue
        print(f"{row['id']}  {status:14s} {where}  {row['operator']}  {row['check']}: {note}")
        if status == "caught":
            passed += 1
            continue
        failed += 1
        if status == "missed":
            advice.append(f"{row['id']} was not caught by '{row['check']}'; improve the check, or show the "
                          f"fault equivalent in the table and draw another")
        elif status in ("line gone", "does not build"):
            advice.append(f"{row['id']}: {status}; it may leave the table with 'prune --ids {row['id']}', "
                          f"and another must then be drawn")

    failed += len(problems)
    for item in problems + advice:
        print(f"plant_faults: {item}")
    print(f"planted faults: {time.time() - started:.0f} s, logs in {os.path.join(work, 'logs')}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


# prune

def prune(arguments):
    table = arguments.table
    rows = read_table(table)
    by_id = {row["id"]: row for row in rows}
    unknown = [identifier for identifier in arguments.ids if identifier not in by_id]
    if unknown:
        raise FaultError(f"no such fault: {', '.join(unknown)}")
    work = os.path.abspath(arguments.work)
    os.makedirs(os.path.join(work, "logs"), exist_ok=True)
    tree = snapshot(work)
    removed = []
    for identifier in arguments.ids:
        row = by_id[identifier]
        copy = os.path.join(work, f"prune-{identifier}")
        try:
            make_copy(tree, copy)
            if apply_fault(copy, row) is None:
                reason = "its line is gone"
            elif not build_gate(copy, row["kind"], row["file"],
                                os.path.join(work, "logs", f"prune-{identifier}.build.log")):
                clean = os.path.join(work, "prune-baseline")
                make_copy(tree, clean)
                if not build_gate(clean, row["kind"], row["file"],
                                  os.path.join(work, "logs", "prune-baseline.build.log")):
                    print(f"{identifier} stays: the unmodified tree does not build either")
                    continue
                reason = "it does not build"
            else:
                print(f"{identifier} stays: its line is present and the fault builds")
                continue
        finally:
            shutil.rmtree(copy, ignore_errors=True)
            shutil.rmtree(os.path.join(work, "prune-baseline"), ignore_errors=True)
        removed.append(identifier)
        print(f"{identifier} removed: {reason}")
    if removed:
        write_rows(table, [row for row in rows if row["id"] not in removed], append=False)
    return 0


def mark_equivalent(arguments):
    table = arguments.table
    rows = read_table(table)
    matches = [row for row in rows if row["id"] == arguments.id]
    if not matches:
        raise FaultError(f"no such fault: {arguments.id}")
    if not arguments.reason.strip():
        raise FaultError("the reason must not be empty")
    matches[0]["equivalent"] = arguments.reason.strip()
    write_rows(table, rows, append=False)
    print(f"{arguments.id} marked equivalent; draw another in its place")
    return 0


def main():
    parser = argparse.ArgumentParser(description="planted faults in copies of the tree")
    parser.add_argument("--table", default=os.path.join(ROOT, TABLE))
    commands = parser.add_subparsers(dest="command", required=True)

    draw_parser = commands.add_parser("draw", help=f"append newly drawn faults to {TABLE}")
    draw_parser.add_argument("--count", type=int, required=True)
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--ci", action="store_true", help="draw only lines whose check runs in CI")
    draw_parser.add_argument("--kind", choices=["mixed", "rtl", "constraint-flow"], default="mixed",
                             help="mixed puts a third of the draw, at least one row, in constraints or flow")
    draw_parser.add_argument("--changed-since", metavar="COMMIT",
                             help="draw only lines that differ from COMMIT in the working tree")
    draw_parser.add_argument("--files", nargs="+", metavar="PATH", help="draw only lines of these files")
    draw_parser.add_argument("--operator", choices=RTL_OPERATORS + CONSTRAINT_OPERATORS + FLOW_OPERATORS,
                             help="draw only this fault")

    equivalent_parser = commands.add_parser("equivalent", help="record why a fault is equivalent")
    equivalent_parser.add_argument("--id", required=True)
    equivalent_parser.add_argument("--reason", required=True)

    run_parser = commands.add_parser("run", help="plant each fault in its own copy and run its check")
    run_parser.add_argument("--ids", nargs="+", default=[])
    run_parser.add_argument("--ci", action="store_true", help="run the faults marked for CI")
    run_parser.add_argument("--jobs", type=int, default=3)
    run_parser.add_argument("--work", default=os.path.join(ROOT, "build", "faults"))
    run_parser.add_argument("--keep", action="store_true", help="keep the copies")
    run_parser.add_argument("--netlist", action="append", default=[], metavar="VARIANT=qru.json",
                            help="synthesized netlist for the floorplan and pre-place checks, by default both "
                                 "variants under build/")

    prune_parser = commands.add_parser("prune", help="remove rows whose line is gone or that do not build")
    prune_parser.add_argument("--ids", nargs="+", required=True)
    prune_parser.add_argument("--work", default=os.path.join(ROOT, "build", "faults"))

    lpf_parser = commands.add_parser("parse-lpf", help="fail on a line that is not an LPF statement")
    lpf_parser.add_argument("paths", nargs="*")

    arguments = parser.parse_args()
    try:
        if arguments.command == "draw":
            return draw(arguments)
        if arguments.command == "run":
            return run(arguments)
        if arguments.command == "prune":
            return prune(arguments)
        if arguments.command == "equivalent":
            return mark_equivalent(arguments)
        return parse_lpf(arguments.paths)
    except (FaultError, OSError, subprocess.SubprocessError) as error:
        print(f"plant_faults: {error}", file=sys.stderr)
        if arguments.command == "run":
            print("0 passed, 1 failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
