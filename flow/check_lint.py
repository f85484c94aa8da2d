#!/usr/bin/env python3
"""Fail on any Verilator lint message in the design sources."""
import re
import sys

if len(sys.argv) < 2:
    sys.exit("check_lint.py: usage: check_lint.py LOG...")

problems = 0
for path in sys.argv[1:]:
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"check_lint.py: cannot read {path}: {error}")
    # verilator prints its report banner even on a clean run
    lines = [line for line in text.splitlines()
             if line.strip() and not line.startswith("- ") and not line.startswith("    ")]
    unknown = [line for line in lines if not line.startswith("%") and not line.lstrip().startswith(":")
               and not line.lstrip()[:1].isdigit() and not line.lstrip().startswith("|")]
    if unknown:
        sys.exit(f"check_lint.py: {path} has lines that are neither the banner nor lint messages: {unknown[:3]}")
    for line in text.splitlines():
        match = re.match(r"%(Warning|Error)(-\w+)?: ([^:]+):", line)
        if match and match.group(3).startswith("rtl/"):
            print(line)
            problems += 1
        elif line.startswith("%Error") and not match:
            print(line)
            problems += 1

print(f"lint: {problems} messages in rtl/")
sys.exit(1 if problems else 0)
