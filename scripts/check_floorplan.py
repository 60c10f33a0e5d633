# ============================================================================
# check_floorplan.py  Hold the placed slice to its floorplan targets
# ============================================================================

# Run as: openroad -python -exit scripts/check_floorplan.py -- --odb FILE ...

import argparse
import re
import sys
from collections import Counter

import odb

HALO_UM = 1.0
PIN_LAYER = "M4"
TOP_LAYER = "M5"
SESSION = "flow/procs.tcl"


class Checker:
    def __init__(self):
        self.failures = []
        self.lines = []

    def note(self, text):
        self.lines.append(text)

    def check(self, name, ok, detail):
        self.lines.append(f"{'PASS' if ok else 'FAIL'}  {name:<22} {detail}")
        if not ok:
            self.failures.append(name)


def load(args):
    db = odb.dbDatabase.create()
    if args.odb:
        odb.read_db(db, args.odb)
        return db.getChip().getBlock()
    kit = {}
    with open(f"{args.kit}/kit.tcl") as handle:
        for line in handle:
            match = re.match(r"set (kit_\w+(?:\([^)]*\))?)\s+(.*)$", line.strip())
            if match:
                kit[match.group(1)] = match.group(2).replace("[list ", "").rstrip("]").split()
    odb.read_lef(db, kit["kit_tech_lef"][0])
    for lef in kit["kit_cell_lefs"]:
        odb.read_lef(db, lef)
    for key, value in kit.items():
        if key.startswith("kit_macro("):
            odb.read_lef(db, value[0])
    odb.read_def(db.getTech(), args.def_file)
    return db.getChip().getBlock()


def reach(net):
    """SI pins and ports fed by a net, through the buffers that repair adds."""
    scan_inputs = []
    ports = set()
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        ports.update(bterm.getName() for bterm in current.getBTerms())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            if iterm.getMTerm().getName() == "SI":
                scan_inputs.append(iterm)
            elif master.startswith(("BUFx", "HB")):
                for output in iterm.getInst().getITerms():
                    if output.isOutputSignal():
                        pending.append(output.getNet())
    return scan_inputs, ports


def buffered_nets(net):
    """Names of a net and of every net it feeds through buffers only."""
    names = set()
    pending = [net]
    while pending:
        current = pending.pop()
        if current is None or current.getName() in names:
            continue
        names.add(current.getName())
        for iterm in current.getITerms():
            if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith(("BUFx", "HB")):
                for output in iterm.getInst().getITerms():
                    if output.isOutputSignal():
                        pending.append(output.getNet())
    return names


def pin_edges(block):
    """Signal pin count, signal pins off the west edge or M4, supply pin layers."""
    die = block.getDieArea()
    signal_pins = 0
    misplaced = []
    power_layers = Counter()
    for bterm in block.getBTerms():
        kind = bterm.getSigType()
        pins = list(bterm.getBPins())
        if kind in ("POWER", "GROUND"):
            for pin in pins:
                for box in pin.getBoxes():
                    power_layers[box.getTechLayer().getName()] += 1
            continue
        signal_pins += 1
        if not pins:
            misplaced.append(bterm.getName())
            continue
        for pin in pins:
            for box in pin.getBoxes():
                if box.xMin() != die.xMin() or box.getTechLayer().getName() != PIN_LAYER:
                    misplaced.append(bterm.getName())
    return signal_pins, misplaced, power_layers


def boxes_overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--kit", required=True)
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--report")
    argv = sys.argv[1:]
    if argv[:1] == ["--"]:
        argv = argv[1:]
    args = parser.parse_args(argv)

    checker = Checker()
    block = load(args)
    if block is None:
        sys.exit("check_floorplan: no design read")
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    insts = list(block.getInsts())

    # ---- Macros ------------------------------------------------------------
    banks = [inst for inst in insts if inst.getMaster().getName() == "fakeram7_256x32"]
    smalls = [inst for inst in insts if inst.getMaster().getName() == "fakeram7_64x28"]
    checker.check("macro count", len(banks) == 16 and len(smalls) == 5,
                  f"{len(banks)} fakeram7_256x32, {len(smalls)} fakeram7_64x28")

    # The two banks of a pair face each other across their pin channel, and
    # pairs stand back to back. The north row is mirrored top to bottom, so
    # that both rows have their clock and control pins at the street.
    rows_by_y = {}
    for inst in banks:
        rows_by_y.setdefault(inst.getBBox().yMin(), []).append(inst)
    pairs_ok = len(rows_by_y) == 2 and all(len(row) == 8 for row in rows_by_y.values())
    for y, row in rows_by_y.items():
        orients = ("R180", "MX") if y == max(rows_by_y) else ("MY", "R0")
        row.sort(key=lambda inst: inst.getBBox().xMin())
        for west, east in zip(row[0::2], row[1::2]):
            if (west.getOrient(), east.getOrient()) != orients or west.getBBox().xMax() >= east.getBBox().xMin():
                pairs_ok = False
        for east, west in zip(row[1::2], row[2::2]):
            if east.getBBox().xMax() != west.getBBox().xMin():
                pairs_ok = False
    checker.check("bank pairs MY/R0 south, R180/MX north", pairs_ok,
                  f"{len(rows_by_y)} rows, pairs facing across their pin channel, back to back west to east")
    checker.check("tag/mask pins west", all(inst.getOrient() == "R0" for inst in smalls) and len(smalls) == 5,
                  "fakeram7_64x28 in R0")

    placed_ok = True
    macro_boxes = []
    for inst in banks + smalls:
        box = inst.getBBox()
        bounds = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        inside = bounds[0] >= core.xMin() and bounds[1] >= core.yMin() and bounds[2] <= core.xMax() and bounds[3] <= core.yMax()
        if not inside or inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            placed_ok = False
        for other in macro_boxes:
            if boxes_overlap(bounds, other):
                placed_ok = False
        macro_boxes.append(bounds)
    checker.check("macros legal", placed_ok, "fixed, inside the core, no overlap")

    # ---- Keep-outs ---------------------------------------------------------
    halo = round(HALO_UM * dbu) - 1
    halos = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in macro_boxes]
    intruders = 0
    for row in block.getRows():
        box = row.getBBox()
        bounds = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        intruders += sum(boxes_overlap(bounds, area) for area in halos)
    for inst in insts:
        if inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        bounds = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        intruders += sum(boxes_overlap(bounds, area) for area in halos)
    checker.check("macro keep-outs", intruders == 0 and bool(halos),
                  f"{HALO_UM} um around each macro, {intruders} rows or cells inside")

    # ---- Pins --------------------------------------------------------------
    signal_pins, misplaced, power_layers = pin_edges(block)
    checker.check("pins on west edge", signal_pins > 0 and not misplaced,
                  f"{signal_pins} signal pins on {PIN_LAYER}" + (f", off the edge: {' '.join(sorted(set(misplaced))[:5])}" if misplaced else ""))
    checker.check("power pins on M5", bool(power_layers) and set(power_layers) == {TOP_LAYER},
                  " ".join(f"{layer}:{count}" for layer, count in sorted(power_layers.items())) or "none")

    # ---- Routing layers ----------------------------------------------------
    # The slice's top layer is the default of routing_top_layer, which the
    # top overrides through ROUTING_TOP_LAYER.
    with open(SESSION) as handle:
        text = handle.read()
    settings = re.findall(r"set_routing_layers\s+(.*)", text)
    default = re.search(r"proc routing_top_layer \{\} \{.*?\n\s*return (M\d+)\n\}", text, re.S)
    if default:
        settings = [setting.replace("$top_layer", default.group(1)) for setting in settings]
    tops = re.findall(r"M\d+-M(\d+)", " ".join(settings))
    wire_layers = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                wire_layers.add(box.getTechLayer().getName() if box.getTechLayer() else "via")
    high = sorted(layer for layer in wire_layers if re.match(r"M\d+$", layer) and int(layer[1:]) > int(TOP_LAYER[1:]))
    checker.check("routing to M5", bool(tops) and max(int(top) for top in tops) <= 5 and not high,
                  f"flow limits {', '.join(settings) or 'missing'}; supply wires above M5: {' '.join(high) or 'none'}")

    # ---- Utilization -------------------------------------------------------
    core_area = core.dx() * core.dy()
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts)
    cells = sum(1 for inst in insts if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_WELLTAP")
    checker.note(f"INFO  utilization          {100.0 * used / core_area:.1f} % of a {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um core ({cells} cells, {len(banks) + len(smalls)} macros)")

    # ---- Scan chains -------------------------------------------------------
    flops = [inst for inst in insts if inst.getMaster().getName().startswith("SDFH")]
    enable = block.findBTerm("scan_en")
    enable_nets = buffered_nets(enable.getNet()) if enable and enable.getNet() else set()
    on_chain = set()
    lengths = []
    chain_ok = True
    for chain in range(args.chains):
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        scan_out = block.findBTerm(f"scan_out[{chain}]")
        if scan_in is None or scan_out is None or scan_in.getNet() is None:
            chain_ok = False
            lengths.append(0)
            continue
        net = scan_in.getNet()
        length = 0
        while True:
            nexts, ports = reach(net)
            if len(nexts) != 1:
                break
            inst = nexts[0].getInst()
            if inst.getName() in on_chain:
                chain_ok = False
                break
            on_chain.add(inst.getName())
            se = inst.findITerm("SE")
            if se.getNet() is None or se.getNet().getName() not in enable_nets:
                chain_ok = False
            length += 1
            net = inst.findITerm("QN").getNet()
            if net is None:
                break
        lengths.append(length)
        if net is None or scan_out.getName() not in reach(net)[1] or length == 0:
            chain_ok = False
    unchained = len(flops) - len(on_chain)
    checker.check("scan chains", chain_ok and unchained == 0,
                  f"{args.chains} chains of {' '.join(map(str, lengths)) or 'none'} flops, {unchained} scan flops off every chain")

    report = "\n".join(checker.lines) + "\n"
    report += f"check_floorplan: {'FAIL (' + ', '.join(checker.failures) + ')' if checker.failures else 'PASS'}\n"
    print(report, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(report)
    sys.exit(1 if checker.failures else 0)


if __name__ == "__main__":
    main()
