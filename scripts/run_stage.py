#!/usr/bin/env python3
# ============================================================================
# run_stage.py  Run a flow stage when its inputs' content changed
# ============================================================================

import argparse
import hashlib
import os
import subprocess
import sys
import time
from pathlib import Path


def digest(inputs, variables, command):
    sha = hashlib.sha256()
    sha.update("\0".join(command).encode())
    for name in variables:
        sha.update(f"\0{name}={os.environ.get(name, '')}".encode())
    for item in inputs:
        path = Path(item)
        if not path.is_file():
            sys.exit(f"run_stage: missing input {item}")
        sha.update(f"\0{item}\0".encode())
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                sha.update(block)
    return sha.hexdigest()


def expand(items):
    # An item @FILE stands for FILE and every path listed in it.
    paths = []
    for item in items:
        if item.startswith("@"):
            listing = item[1:]
            paths.append(listing)
            with open(listing) as handle:
                for line in handle:
                    line = line.strip()
                    if line and not line.startswith("#"):
                        paths.append(line)
        else:
            paths.append(item)
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--env", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("run_stage: no command")

    stamp = Path(args.stamp)
    current = digest(expand(args.inputs), args.env, command)
    if stamp.is_file() and stamp.read_text().strip() == current and all(Path(out).is_file() for out in args.outputs):
        print(f"{args.name}: inputs unchanged, kept")
        return

    stamp.parent.mkdir(parents=True, exist_ok=True)
    if stamp.exists():
        stamp.unlink()
    start = time.monotonic()
    with open(args.log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    minutes = (time.monotonic() - start) / 60
    if result.returncode != 0:
        with open(args.log) as log:
            tail = log.readlines()[-15:]
        sys.stdout.write("".join(tail))
        sys.exit(f"{args.name}: failed after {minutes:.1f} min, see {args.log}")
    missing = [out for out in args.outputs if not Path(out).is_file()]
    if missing:
        sys.exit(f"{args.name}: did not write {' '.join(missing)}")
    stamp.write_text(current + "\n")
    print(f"{args.name}: done in {minutes:.1f} min")


if __name__ == "__main__":
    main()
