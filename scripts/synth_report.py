#!/usr/bin/env python3
# ============================================================================
# synth_report.py  Cell counts of one synthesized level
# ============================================================================

import re
import sys
from collections import Counter
from pathlib import Path

CELL = re.compile(r"^\s+(\d+)\s+\S+\s+(\S+)$")
SECTION = re.compile(r"^=== (.+) ===$")
LOCAL = re.compile(r"^\s+(\d+)\s+(?:\S+\s+)?cells$")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: synth_report.py OUT_DIR LEVEL")
    out = Path(sys.argv[1])
    level = sys.argv[2]

    # ---- Flat netlist by cell type -----------------------------------------
    types = Counter()
    for line in (out / "synth_stat_flat.txt").read_text().splitlines():
        match = CELL.match(line)
        if match and ("_ASAP7_75t_" in match.group(2) or match.group(2).startswith("fake")):
            types[match.group(2)] += int(match.group(1))
    if not types:
        sys.exit(f"synth_report: no cells read from {out / 'synth_stat_flat.txt'}")

    macros = {name: count for name, count in types.items() if name.startswith("fake")}
    cells = sum(count for name, count in types.items() if name not in macros)
    flops = sum(count for name, count in types.items() if re.match(r"(S?DFF|SDF|ASYNC_DFF)", name))
    flavours = Counter()
    for name, count in types.items():
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", name)
        if match:
            flavours[{"R": "RVT", "L": "LVT", "SL": "SLVT"}[match.group(1)]] += count

    # ---- Units, from the hierarchical statistics ---------------------------
    units = Counter()
    module = None
    for line in (out / "synth_stat.txt").read_text().splitlines():
        section = SECTION.match(line)
        if section:
            module = section.group(1)
            continue
        local = LOCAL.match(line)
        if local and module and module != "design hierarchy":
            units[module.split("$")[0]] += int(local.group(1))
            module = None

    lines = [f"{level}: cells per level and unit after synthesis", ""]
    lines.append(f"{'standard cells':<28} {cells:>8}")
    lines.append(f"{'flip-flops':<28} {flops:>8}")
    for flavour in ("RVT", "LVT", "SLVT"):
        share = 100.0 * flavours[flavour] / cells
        lines.append(f"{flavour + ' cells':<28} {flavours[flavour]:>8}  {share:5.1f} %")
    for name, count in sorted(macros.items()):
        lines.append(f"{name:<28} {count:>8}")
    lines.append("")
    lines.append(f"{'unit (module)':<40} {'cells':>8}")
    for name, count in sorted(units.items(), key=lambda item: -item[1]):
        lines.append(f"{name:<40} {count:>8}")
    report = "\n".join(lines) + "\n"
    (out / "synth_cells.txt").write_text(report)
    print(report, end="")


if __name__ == "__main__":
    main()
