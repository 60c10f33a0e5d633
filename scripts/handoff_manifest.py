#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py  Size and SHA-256 of every hand-off file
# ============================================================================

import argparse
import hashlib
import os
import subprocess
import sys
from pathlib import Path


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def git(*command):
    result = subprocess.run(["git", *command], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"handoff_manifest: git {' '.join(command)} failed: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--source", action="append", default=[], help="SOURCE=NAME or NAME=SOURCE")
    args = parser.parse_args()

    folder = Path(args.dir)
    files = sorted(path for path in folder.rglob("*") if path.is_file() and path.name != "manifest.txt")
    if not files:
        sys.exit(f"handoff_manifest: no files in {folder}")

    # A pair from the copy list reads SOURCE=NAME, a written view NAME=SOURCE
    names = {str(path.relative_to(folder)) for path in files}
    sources = {}
    for pair in args.source:
        left, _, right = pair.partition("=")
        if right in names:
            name, source = right, left
        elif left in names:
            name, source = left, right
        else:
            sys.exit(f"handoff_manifest: {pair} names no file in {folder}")
        real = os.path.realpath(source)
        sources[name] = source if real == os.path.abspath(source) else f"{source} ({real})"

    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    state = "clean" if not changes else f"not clean, {len(changes)} paths changed or untracked"

    lines = [
        "bayberry_slc hand-off views",
        "",
        f"Commit        {commit} ({state})",
        f"Build folder  {os.path.abspath(args.build)}",
        "",
        f"{'file':<34} {'bytes':>12}  {'sha256':<64}  source",
    ]
    for path in files:
        name = str(path.relative_to(folder))
        lines.append(f"{name:<34} {path.stat().st_size:>12}  {digest(path)}  {sources.get(name, '')}")
    (folder / "manifest.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
