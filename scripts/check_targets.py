# ============================================================================
# check_targets.py  Specification targets of the final slice and top
# ============================================================================

# Run as: openroad -python -exit scripts/check_targets.py -- --slice FILE --top FILE
#   --pins CSV --netlist FILE ... [--lef LEF ...] [--table FILE],
# where each FILE is an .odb, or a .def read over the LEF files given.

import argparse
import os
import re
import sys
from collections import Counter

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path[:0] = [os.path.join(ROOT, "scripts"), os.path.join(ROOT, "flow", "top")]

import check_floorplan
import check_macros
import check_top

# ---- Limits ----------------------------------------------------------------
# The outline is sized at the target from the floorplan netlist, and taps, the
# clock tree and repair only add cells, so a figure under the target means that
# the outline has grown past the specification's. Above 58% a slice's cells
# have grown by about 30% since sizing, and the outline must be derived again.
UTILIZATION_TARGET  = {"slc_slice": 0.52, "bayberry_slc": 0.54}
UTILIZATION_CEILING = 0.58
SLVT_MAX            = 0.28
SQUARE_TOLERANCE    = 0.05
WITHDRAWN_SHAPE     = "_256x64"

# Fill, decap and taps never switch, so they are left out of the SLVT count.
# Clock tree, hold, tie and repair cells all count.
PHYSICAL_ONLY = ("CORE_SPACER", "CORE_WELLTAP")

TOP_FLOORPLAN = {
    "aspect":            f"{check_top.ASPECT_RANGE[0]} to {check_top.ASPECT_RANGE[1]}:1, long edge north",
    "columns":           "two slices each side of the spine",
    "channels":          f"at most {check_top.CHANNEL_MAX_UM:g} um",
    "slice orientation": "pin edges face the spine",
    "queue macros":      "in the spine under the DRAM port",
    "pin sides":         "cam_ isp_ dram_ north, others west",
}


class Table:
    def __init__(self):
        self.rows = []
        self.level = ""

    def add(self, target, limit, measured, passed):
        label = f"{self.level} {target}".strip()
        self.rows.append((label, limit, measured, "PASS" if passed else "FAIL"))

    # The top floorplan checks of check_top.py report through this
    def result(self, name, passed, text):
        measured = re.sub(r" \((range|limit) [^)]*\)$", "", text)
        self.add(name, TOP_FLOORPLAN.get(name, "top floorplan check"), measured, passed)

    def failed(self):
        return [row[0] for row in self.rows if row[3] == "FAIL"]

    def text(self):
        rows = [("Target", "Limit", "Measured", "Result")] + self.rows
        widths = [max(len(row[column]) for row in rows) for column in range(3)]
        lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)) + "  " + row[3] for row in rows]
        failed = self.failed()
        if not self.rows:
            lines.append("check_targets: FAIL (nothing checked)")
        elif failed:
            lines.append(f"check_targets: FAIL ({', '.join(failed)})")
        else:
            lines.append(f"check_targets: PASS ({len(self.rows)} targets)")
        return "\n".join(lines) + "\n"


def present(table, path, what):
    if path and os.path.isfile(path):
        return True
    table.add("input", what, f"{path or 'not given'} missing", False)
    return False


def load(table, level, path, lefs):
    if not present(table, path, f"{level} layout"):
        return None
    block = check_top.load(path, lefs)
    if block.getName() != level:
        table.add("input", f"{level} layout", f"{path} holds {block.getName()}", False)
        return None
    return block


def cell_targets(table, level, block):
    # ---- Utilization -------------------------------------------------------
    share, core_area = check_top.utilization(block)
    target = UTILIZATION_TARGET[level]
    table.add("utilization", f"{100 * target:.0f} to {100 * UTILIZATION_CEILING:.0f}%",
              f"{100 * share:.1f}% of a {core_area:,.0f} um2 core", target <= share <= UTILIZATION_CEILING)

    # ---- Threshold voltage mix ---------------------------------------------
    masters = [inst.getMaster() for inst in block.getInsts()]
    cells = [master.getName() for master in masters
             if master.getType().startswith("CORE") and master.getType() not in PHYSICAL_ONLY]
    slvt = sum(1 for name in cells if name.endswith("_SL"))
    measured = f"{slvt} of {len(cells)} cells, {100 * slvt / len(cells):.1f}%" if cells else "no standard cells"
    table.add("SLVT cells", f"at most {100 * SLVT_MAX:.0f}% of cells", measured,
              bool(cells) and slvt <= SLVT_MAX * len(cells))

    # ---- Withdrawn macro ---------------------------------------------------
    withdrawn = Counter(master.getName() for master in masters
                        if check_macros.MACRO.match(master.getName()) and master.getName().endswith(WITHDRAWN_SHAPE))
    table.add("256x64 macros", "none", ", ".join(f"{name} x{count}" for name, count in withdrawn.items()) or "none",
              not withdrawn)


def slice_targets(table, block):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = die.dx() / dbu, die.dy() / dbu
    table.add("outline", f"square within {100 * SQUARE_TOLERANCE:.0f}%", f"{width:.2f} x {height:.2f} um",
              max(width, height) <= (1 + SQUARE_TOLERANCE) * min(width, height))

    signal_pins, misplaced, _ = check_floorplan.pin_edges(block)
    off_edge = sorted(set(misplaced))
    measured = f"{signal_pins} signal pins" + (f", {len(off_edge)} off it: {' '.join(off_edge[:3])}" if off_edge else "")
    table.add("pins on spine edge", f"west edge on {check_floorplan.PIN_LAYER}", measured,
              signal_pins > 0 and not misplaced)


def netlist_targets(table, path):
    if not present(table, path, "netlist"):
        return
    cells = check_macros.instances(path)
    macros = {name: count for name, count in sorted(cells.items()) if check_macros.MACRO.match(name)}
    withdrawn = [name for name in macros if name.endswith(WITHDRAWN_SHAPE)]
    measured = ", ".join(f"{name} x{count}" for name, count in macros.items()) or "no macros"
    table.add("256x64 macros", "none", measured if cells else "no instances found", bool(cells) and not withdrawn)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice")
    parser.add_argument("--top")
    parser.add_argument("--pins")
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--table")
    args = parser.parse_args(sys.argv[2:] if sys.argv[1:2] == ["--"] else sys.argv[1:])
    if not (args.slice or args.top or args.netlist):
        parser.error("give --slice, --top or --netlist")

    table = Table()

    if args.slice:
        table.level = "slc_slice"
        block = load(table, "slc_slice", args.slice, args.lef)
        if block:
            cell_targets(table, "slc_slice", block)
            slice_targets(table, block)

    if args.top:
        table.level = "bayberry_slc"
        block = load(table, "bayberry_slc", args.top, args.lef)
        if block:
            cell_targets(table, "bayberry_slc", block)
            if present(table, args.pins, "pin plan"):
                check_top.floorplan(block, check_top.read_pin_plan(args.pins), table)

    for path in args.netlist:
        table.level = path
        netlist_targets(table, path)

    text = table.text()
    print(text, end="")
    if args.table:
        os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
        with open(args.table, "w") as handle:
            handle.write(text)
    sys.exit(1 if table.failed() or not table.rows else 0)


if __name__ == "__main__":
    main()
