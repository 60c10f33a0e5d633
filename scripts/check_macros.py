#!/usr/bin/env python3
# ============================================================================
# check_macros.py  List netlist macros and refuse the withdrawn shape
# ============================================================================

import re
import sys
from collections import Counter

WITHDRAWN = "fakeram_256x64"
MACRO = re.compile(r"^fake(ram|regfile)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "logic", "assign", "always", "initial", "function", "task"}


def instances(path):
    found = Counter()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                found[match.group(1)] += 1
    return found


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: check_macros.py NETLIST...")
    failed = False
    for path in sys.argv[1:]:
        try:
            cells = instances(path)
        except OSError as error:
            print(f"{path}: cannot read ({error.strerror})")
            failed = True
            continue
        if not cells:
            print(f"{path}: no instances found")
            failed = True
            continue
        macros = {name: count for name, count in sorted(cells.items()) if MACRO.match(name)}
        listing = ", ".join(f"{name} x{count}" for name, count in macros.items()) or "none"
        print(f"{path}: macros {listing}")
        if WITHDRAWN in macros:
            print(f"{path}: FAIL, holds the withdrawn {WITHDRAWN}")
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
