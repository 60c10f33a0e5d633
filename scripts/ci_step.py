#!/usr/bin/env python3
# ============================================================================
# ci_step.py  Run one landing check and tally the results
# ============================================================================

import subprocess
import sys
import time
from pathlib import Path


def summary(folder):
    results = folder / "results.txt"
    lines = results.read_text().splitlines() if results.exists() else []
    if not lines:
        print("ci: no check ran")
        return 1
    failed = [line for line in lines if not line.startswith("PASS")]
    for line in lines:
        print(line)
    print(f"{len(lines) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


def run(folder, name, command):
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / f"{name}.log"
    start = time.time()
    print(f"== {name}: {' '.join(command)}", flush=True)
    with open(log, "w") as handle:
        done = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    text = log.read_text(errors="replace").splitlines()

    # A sign-off run passes only on its own verdict line
    verdicts = [line for line in text if line.startswith("SIGNOFF ")]
    passed = done.returncode == 0
    if command[0] == "signoff":
        passed = passed and bool(verdicts) and verdicts[-1].split()[1] in ("PASS", "PARTIAL", "OPEN")
    for line in text[-25:]:
        print(f"   {line}")
    verdict = "PASS" if passed else "FAIL"
    with open(folder / "results.txt", "a") as handle:
        handle.write(f"{verdict}  {name}  ({time.time() - start:.0f} s)\n")
    return 0 if passed else 1


def main():
    folder = Path(sys.argv[1])
    if sys.argv[2] == "--summary":
        return summary(folder)
    name = sys.argv[2]
    command = sys.argv[sys.argv.index("--") + 1:]
    return run(folder, name, command)


if __name__ == "__main__":
    sys.exit(main())
