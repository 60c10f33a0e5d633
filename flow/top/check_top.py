# ============================================================================
# check_top.py  Floorplan targets of the placed bayberry_slc top
# ============================================================================

# Run with 'openroad -python -exit check_top.py [--lef LEF ...] --pins CSV DESIGN',
# where DESIGN is an .odb, or a .def read over the LEF files given.

import argparse
import csv
import sys

import odb

ASPECT_RANGE      = (1.5, 1.7)
CHANNEL_MAX_UM    = 12.0
UTILIZATION_RANGE = (0.50, 0.58)
SIGNAL_LAYERS     = {"M4", "M5", "M6", "M7"}
SLICE_MASTER      = "slc_slice"
QUEUE_MASTER      = "fakeram7_64x256"
NORTH_PREFIXES    = ("cam_", "isp_", "dram_")


class Report:
    def __init__(self):
        self.failed = []

    def result(self, name, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
        if not passed:
            self.failed.append(name)


def load(path, lefs):
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    else:
        if not lefs:
            sys.exit("check_top: a DEF needs --lef files")
        for lef in lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        sys.exit(f"check_top: no design read from {path}")
    return block


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def read_pin_plan(path):
    plan = {}
    with open(path) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(rows):
        name = row["port"] if row["bit"] == "" else f"{row['port']}[{row['bit']}]"
        plan[name] = (row["edge"], row["layer"], int(row["order"]))
    if not plan:
        sys.exit(f"check_top: empty pin plan {path}")
    return plan


def floorplan(block, plan, report):
    dbu = block.getDbUnitsPerMicron()
    die = box_um(block.getDieArea(), dbu)
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    centre_x = (die[0] + die[2]) / 2

    slices = [inst for inst in block.getInsts() if inst.getMaster().getName() == SLICE_MASTER]
    queue = [inst for inst in block.getInsts() if inst.getMaster().getName() == QUEUE_MASTER]

    # ---- Outline ---------------------------------------------------------------
    aspect = die_width / die_height
    report.result("aspect", ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
                  f"{die_width:.1f} um east to west by {die_height:.1f} um, {aspect:.3f}:1"
                  f" (range {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]})")

    # ---- Slice columns and channels --------------------------------------------
    boxes = {inst.getName(): box_um(inst.getBBox(), dbu) for inst in slices}
    west = sorted((name for name, box in boxes.items() if box[2] <= centre_x), key=lambda n: boxes[n][1])
    east = sorted((name for name, box in boxes.items() if box[0] >= centre_x), key=lambda n: boxes[n][1])
    layout_ok = len(slices) == 4 and len(west) == 2 and len(east) == 2
    report.result("columns", layout_ok,
                  f"{len(slices)} slices, {len(west)} west and {len(east)} east of the spine")
    channels = []
    for column in (west, east):
        if len(column) == 2:
            south, north = boxes[column[0]], boxes[column[1]]
            channels.append((column[0], column[1], north[1] - south[3]))
    channel_ok = layout_ok and all(0 < gap <= CHANNEL_MAX_UM for _, _, gap in channels)
    report.result("channels", channel_ok,
                  ", ".join(f"{a} to {b} {gap:.2f} um" for a, b, gap in channels)
                  + f" (limit {CHANNEL_MAX_UM} um)")

    # ---- Orientation and pin edges of the slices -------------------------------
    faults = []
    for inst in slices:
        name = inst.getName()
        box = boxes[name]
        on_west = name in west
        wanted = "MY" if on_west else "R0"
        if inst.getOrient() != wanted:
            faults.append(f"{name} is {inst.getOrient()}, not {wanted}")
        spine_edge = box[2] if on_west else box[0]
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            x0, y0, x1, y1 = box_um(iterm.getBBox(), dbu)
            if abs((x1 if on_west else x0) - spine_edge) > 1.0:
                faults.append(f"{name}/{iterm.getMTerm().getName()} off the spine edge")
                break
    report.result("slice orientation", len(slices) > 0 and not faults,
                  "; ".join(faults) if faults else "west slices MY, east slices R0, pin edges face the spine")

    # ---- Eviction queue macros -------------------------------------------------
    dram_x = [box_um(bterm.getBBox(), dbu)[0] for bterm in block.getBTerms()
              if bterm.getName().startswith("dram_")]
    faults = []
    if len(queue) != 2 or not dram_x or len(west) != 2 or len(east) != 2:
        faults.append(f"{len(queue)} {QUEUE_MASTER}, {len(dram_x)} DRAM pins")
    else:
        spine = (boxes[west[0]][2], boxes[east[0]][0])
        for inst in queue:
            box = box_um(inst.getBBox(), dbu)
            if box[0] < spine[0] or box[2] > spine[1]:
                faults.append(f"{inst.getName()} outside the spine")
            if box[2] < min(dram_x) or box[0] > max(dram_x):
                faults.append(f"{inst.getName()} not under the DRAM port")
    report.result("queue macros", not faults,
                  "; ".join(faults) if faults else "both in the spine under the DRAM port")

    # ---- Pins ------------------------------------------------------------------
    faults = []
    placed = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName().replace("\\", "")
        pins = list(bterm.getBPins())
        if name not in plan:
            faults.append(f"{name} not in the pin plan")
            continue
        if not pins:
            faults.append(f"{name} has no pin")
            continue
        box = pins[0].getBBox()
        layer = pins[0].getBoxes()[0].getTechLayer().getName()
        x0, y0, x1, y1 = box_um(box, dbu)
        if abs(y1 - die[3]) < 1e-3:
            edge, position = "north", x0
        elif abs(x0 - die[0]) < 1e-3:
            edge, position = "west", -y0
        else:
            edge, position = "other", 0
        wanted_edge, wanted_layer, order = plan[name]
        expected = "north" if name.startswith(NORTH_PREFIXES) else "west"
        if edge != wanted_edge or edge != expected:
            faults.append(f"{name} on the {edge} edge, planned {wanted_edge}")
        if layer != wanted_layer or layer not in SIGNAL_LAYERS:
            faults.append(f"{name} on {layer}, planned {wanted_layer}")
        placed.setdefault(edge, []).append((order, position, name))
    missing = set(plan) - {name for entries in placed.values() for _, _, name in entries}
    if missing:
        faults.append(f"{len(missing)} planned ports missing, such as {sorted(missing)[0]}")
    for edge, entries in placed.items():
        entries.sort()
        for (_, before, first), (_, after, second) in zip(entries, entries[1:]):
            if after <= before:
                faults.append(f"{second} out of the planned order after {first}")
                break
    count = sum(len(entries) for entries in placed.values())
    report.result("pin sides", not faults,
                  "; ".join(faults[:5]) if faults else f"{count} pins on their planned edge, layer and order")


def utilization(block):
    # Slices and macros count at their outline, cells at their own area. Fill
    # and decap are left out, so that a filled layout gives the same figure.
    dbu = block.getDbUnitsPerMicron()
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() != "CORE_SPACER":
            area += master.getWidth() * master.getHeight() / dbu / dbu
    core = box_um(block.getCoreArea(), dbu)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return area / core_area, core_area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--pins", required=True)
    parser.add_argument("design")
    args = parser.parse_args()

    block = load(args.design, args.lef)
    report = Report()
    floorplan(block, read_pin_plan(args.pins), report)

    # ---- Utilization -----------------------------------------------------------
    share, core_area = utilization(block)
    report.result("utilization", UTILIZATION_RANGE[0] <= share <= UTILIZATION_RANGE[1],
                  f"{100 * share:.1f}% of {core_area:.0f} um2"
                  f" (range {100 * UTILIZATION_RANGE[0]:.0f} to {100 * UTILIZATION_RANGE[1]:.0f}%)")

    if report.failed:
        print(f"check_top: {len(report.failed)} failed: {', '.join(report.failed)}")
        sys.exit(1)
    print("check_top: all passed")


if __name__ == "__main__":
    main()
