#!/usr/bin/env python3
"""Print the BUILD_ID of a variant's image, the first 32 bits of SHA-256 over its manifest."""
import argparse
import hashlib
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
ANTENNAS = {"A": 4, "B": 2}


def fail(message):
    print(f"build_id.py: {message}", file=sys.stderr)
    sys.exit(1)


def run(command):
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    except OSError as error:
        fail(f"cannot run {command[0]}: {error}")
    if result.returncode != 0:
        fail(f"{' '.join(command[:3])} failed: {result.stderr.strip()}")
    return result.stdout


def image_inputs():
    text = run(["make", "-s", "--no-print-directory", "--eval", "print-%: ; @echo $($*)", "print-IMAGE_INPUTS"])
    paths = sorted(set(text.split()))
    if not paths:
        fail("IMAGE_INPUTS in the Makefile is empty")
    return paths


def release_number():
    try:
        text = open(os.path.join(ROOT, "RELEASE")).read().strip()
    except OSError as error:
        fail(f"cannot read RELEASE: {error}")
    match = re.fullmatch(r"(\d+)\.(\d+)", text)
    if not match or int(match.group(1)) > 255 or int(match.group(2)) > 255:
        fail(f"RELEASE holds '{text}', expected MAJOR.MINOR, each 0 to 255")
    return int(match.group(1)) << 8 | int(match.group(2))


def manifest(variant):
    paths = image_inputs()

    # only committed files may name an image
    tracked = set(run(["git", "ls-files", "-z", "--", *paths, "RELEASE"]).split("\0"))
    missing = [path for path in paths if not os.path.isfile(os.path.join(ROOT, path))]
    if missing:
        fail(f"missing: {', '.join(missing)}")
    untracked = [path for path in [*paths, "RELEASE"] if path not in tracked]
    if untracked:
        fail(f"not tracked by git: {', '.join(untracked)}")

    lines = []
    for path in paths:
        with open(os.path.join(ROOT, path), "rb") as handle:
            lines.append(f"{hashlib.sha256(handle.read()).hexdigest()}  {path}\n")
    parameters = {"ANTENNAS": str(ANTENNAS[variant]), "RELEASE": f"16'h{release_number():04x}"}
    lines += [f"{name}={value}\n" for name, value in parameters.items()]
    return "".join(lines), parameters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("variant", choices=sorted(ANTENNAS))
    parser.add_argument("--parameters", action="store_true", help="print NAME=VALUE of every parameter")
    parser.add_argument("--manifest", action="store_true", help="print the hashed manifest")
    args = parser.parse_args()

    text, parameters = manifest(args.variant)
    build_id = hashlib.sha256(text.encode()).hexdigest()[:8]
    if args.manifest:
        print(text, end="")
    elif args.parameters:
        print(" ".join(f"{name}={value}" for name, value in parameters.items()) + f" BUILD_ID=32'h{build_id}")
    else:
        print(build_id)
    return 0


if __name__ == "__main__":
    sys.exit(main())
