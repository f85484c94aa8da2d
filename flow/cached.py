#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs has changed.

usage: cached.py STAMP OUTPUT[,OUTPUT...] --inputs FILE... [--key TEXT] -- COMMAND...
"""
import hashlib
import os
import subprocess
import sys


def main():
    args = sys.argv[1:]
    if len(args) < 4 or "--" not in args or "--inputs" not in args:
        sys.exit("cached.py: usage: STAMP OUTPUTS --inputs FILE... [--key TEXT] -- COMMAND...")
    stamp, outputs = args[0], args[1].split(",")
    split = args.index("--")
    options, command = args[2:split], args[split + 1:]
    inputs, keys = [], []
    target = None
    for word in options:
        if word in ("--inputs", "--key"):
            target = inputs if word == "--inputs" else keys
        elif target is None:
            sys.exit(f"cached.py: unexpected argument {word}")
        else:
            target.append(word)

    digest = hashlib.sha256()
    for key in keys:
        digest.update(key.encode() + b"\0")
    for path in sorted(set(inputs)):
        if not os.path.isfile(path):
            sys.exit(f"cached.py: input {path} is missing")
        digest.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            digest.update(hashlib.sha256(handle.read()).digest())
    digest.update(" ".join(command).encode())
    wanted = digest.hexdigest()

    if os.path.isfile(stamp) and all(os.path.exists(o) for o in outputs):
        with open(stamp) as handle:
            if handle.read().strip() == wanted:
                print(f"cached.py: {stamp} is up to date")
                return 0

    if os.path.isfile(stamp):
        os.remove(stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        return result.returncode
    missing = [o for o in outputs if not os.path.exists(o)]
    if missing:
        sys.exit(f"cached.py: command succeeded but did not write {', '.join(missing)}")
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(wanted + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
