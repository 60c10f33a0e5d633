#!/usr/bin/env python3
# ============================================================================
# check_handoff.py  Hand-off views against their netlist and pin plan
# ============================================================================

import argparse
import csv
import os
import re
import shlex
import subprocess
import sys
import tomllib
from collections import Counter
from pathlib import Path

WITHDRAWN = re.compile(r"fakeram7?_256x64")
MACRO = re.compile(r"fake(ram|regfile)\w*")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\(")
PORT = re.compile(r"^\s*(input|output|inout)\s*(?:\[(-?\d+):(-?\d+)\])?\s*([^;]+);")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}

# Physical cells have no timing view and leave the netlist that sta reads
PHYSICAL = re.compile(r"^\s*(FILLER|TAPCELL)\w*\s+\S+\s*\(\);\s*$")

STA_SCRIPT = Path(__file__).with_name("handoff_sdc.tcl")


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = 0

    def passed(self, view, text):
        print(f"PASS {view} {text}")

    def fail(self, view, text):
        print(f"FAIL {view} {text}")
        self.failed += 1

    def each(self, view, problems, success, limit=12):
        for text in problems[:limit]:
            self.fail(view, text)
        if len(problems) > limit:
            self.fail(view, f"and {len(problems) - limit} more")
        if not problems:
            self.passed(view, success)


def read_text(path):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: cannot read ({getattr(error, 'strerror', None) or error})")


# ---- Netlist -----------------------------------------------------------------

class Netlist:
    def __init__(self, path, design):
        self.path = path
        self.ports = {}
        self.cells = Counter()
        inside = False
        found = False
        try:
            handle = open(path)
        except OSError as error:
            raise Unreadable(f"{path}: cannot read ({error.strerror})")
        with handle:
            for line in handle:
                if not inside:
                    if re.match(rf"\s*module\s+{re.escape(design)}\b", line):
                        inside = found = True
                    continue
                if line.strip().startswith("endmodule"):
                    break
                port = PORT.match(line)
                if port:
                    self.add_ports(*port.groups())
                    continue
                cell = INSTANCE.match(line)
                if cell and cell.group(1) not in KEYWORDS:
                    self.cells[cell.group(1)] += 1
        if not found:
            raise Unreadable(f"{path}: cannot parse, no module {design}")
        if not self.ports:
            raise Unreadable(f"{path}: cannot parse, module {design} has no ports")

    def add_ports(self, direction, msb, lsb, names):
        for name in (item.strip() for item in names.split(",")):
            if msb is None:
                self.ports[name] = direction
                continue
            step = 1 if int(lsb) <= int(msb) else -1
            for bit in range(int(lsb), int(msb) + step, step):
                self.ports[f"{name}[{bit}]"] = direction

    def macros(self):
        return {name: count for name, count in self.cells.items() if MACRO.fullmatch(name)}


def bus_name(bit):
    return bit.split("[", 1)[0]


# ---- LEF ---------------------------------------------------------------------

def read_lef(path, design):
    tokens = re.sub(r"#[^\n]*", "", read_text(path)).split()
    macro = None
    index = 0

    def statement():
        nonlocal index
        words = []
        while tokens[index] != ";":
            words.append(tokens[index])
            index += 1
        index += 1
        return words

    def shapes(end):
        nonlocal index
        found = []
        layer = None
        while tokens[index] != end:
            words = statement()
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                numbers = [float(value) for value in words[1:] if value != "MASK" and not value.isalpha()][-4:]
                found.append((layer, numbers))
        index += 1
        return found

    try:
        while index < len(tokens):
            if tokens[index] == "MACRO" and tokens[index + 1] == design:
                index += 2
                macro = {"pins": {}, "obstructions": set(), "size": None}
                while not (tokens[index] == "END" and tokens[index + 1] == design):
                    word = tokens[index]
                    if word == "PIN":
                        name = tokens[index + 1]
                        index += 2
                        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                        while not (tokens[index] == "END" and tokens[index + 1] == name):
                            if tokens[index] == "PORT":
                                index += 1
                                pin["shapes"] += shapes("END")
                                continue
                            words = statement()
                            if words[0] == "DIRECTION":
                                pin["direction"] = words[1]
                            elif words[0] == "USE":
                                pin["use"] = words[1]
                        index += 2
                        macro["pins"][name] = pin
                    elif word == "OBS":
                        index += 1
                        macro["obstructions"] |= {layer for layer, _ in shapes("END")}
                    else:
                        words = statement()
                        if words[0] == "SIZE":
                            macro["size"] = (float(words[1]), float(words[3]))
                index += 2
                break
            index += 1
    except (IndexError, ValueError):
        raise Unreadable(f"{path}: cannot parse, LEF ends inside a statement near token {index}")
    if macro is None:
        raise Unreadable(f"{path}: cannot parse, no MACRO {design}")
    if macro["size"] is None:
        raise Unreadable(f"{path}: cannot parse, MACRO {design} has no SIZE")
    return macro


def edge_of(shapes, size):
    width, height = size
    for layer, (x1, y1, x2, y2) in shapes:
        if abs(y2 - height) < 1e-3:
            return "north", (x1 + x2) / 2, layer
        if abs(y1) < 1e-3:
            return "south", (x1 + x2) / 2, layer
        if abs(x1) < 1e-3:
            return "west", -(y1 + y2) / 2, layer
        if abs(x2 - width) < 1e-3:
            return "east", -(y1 + y2) / 2, layer
    return "inside", 0.0, shapes[0][0] if shapes else None


def read_pin_plan(path):
    rows = [line for line in read_text(path).splitlines() if line and not line.startswith("#")]
    plan = {}
    try:
        for row in csv.DictReader(rows):
            name = row["port"] if row["bit"] == "" else f"{row['port']}[{row['bit']}]"
            plan[name] = (row["edge"], row["layer"], int(row["order"]))
    except (KeyError, ValueError) as error:
        raise Unreadable(f"{path}: cannot parse ({error})")
    if not plan:
        raise Unreadable(f"{path}: cannot parse, no pins")
    return plan


def check_lef(report, args, netlist):
    macro = read_lef(args.lef, args.design)
    pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    view = "lef"

    problems = [f"no pin for port {name}" for name in sorted(set(netlist.ports) - set(pins))]
    problems += [f"pin {name} is no port of {args.design}" for name in sorted(set(pins) - set(netlist.ports))]
    for name in sorted(set(pins) & set(netlist.ports)):
        if (pins[name]["direction"] or "").lower() != netlist.ports[name]:
            problems.append(f"pin {name} is {pins[name]['direction']}, the netlist has {netlist.ports[name]}")
    report.each(view, problems, f"{len(pins)} signal pins, each a port of {args.design} with its direction")

    if args.pins:
        plan = read_pin_plan(args.pins)
        problems = [f"pin plan has no row for port {name}" for name in sorted(set(netlist.ports) - set(plan))]
        problems += [f"pin plan row {name} is no port" for name in sorted(set(plan) - set(netlist.ports))]
        placed = {}
        for name, (edge, layer, _) in sorted(plan.items()):
            if name not in pins:
                continue
            found_edge, position, found_layer = edge_of(pins[name]["shapes"], macro["size"])
            placed.setdefault(found_edge, []).append((position, name))
            if found_edge != edge:
                problems.append(f"pin {name} is on the {found_edge} edge, the plan puts it on the {edge} edge")
            if found_layer != layer:
                problems.append(f"pin {name} is on layer {found_layer}, the plan puts it on {layer}")
        for edge in sorted({edge for edge, _, _ in plan.values()}):
            planned = [name for name, _ in sorted(((name, row[2]) for name, row in plan.items() if row[0] == edge),
                                                  key=lambda item: item[1])]
            found = [name for _, name in sorted(placed.get(edge, []))]
            for position, (want, have) in enumerate(zip(planned, found)):
                if want != have:
                    problems.append(f"{edge} pin order differs from the plan at position {position}: "
                                    f"{have} where the plan has {want}")
                    break
        report.each(view, problems, f"every pin on the edge, layer and in the order of {args.pins}")

    if args.layers:
        problems = [f"no obstruction on {layer}" for layer in args.layers if layer not in macro["obstructions"]]
        report.each(view, problems, f"obstructions on {' '.join(args.layers)}")

    if args.supply_layer:
        problems = []
        for name, use in zip(args.supplies, ("POWER", "GROUND")):
            pin = macro["pins"].get(name)
            if pin is None:
                problems.append(f"no supply pin {name}")
                continue
            layers = {layer for layer, _ in pin["shapes"]}
            if pin["use"] != use:
                problems.append(f"supply pin {name} has USE {pin['use']}, not {use}")
            if layers != {args.supply_layer}:
                problems.append(f"supply pin {name} is on {' '.join(sorted(layers)) or 'no layer'}, "
                                f"not on {args.supply_layer} alone")
        report.each(view, problems, f"{' and '.join(args.supplies)} pins on {args.supply_layer}")


# ---- Liberty -----------------------------------------------------------------

class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


GROUP = re.compile(r"^(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{$")
SIMPLE = re.compile(r"^(\w+)\s*:\s*\"?(.*?)\"?\s*;?$")
COMPLEX = re.compile(r"^(\w+)\s*\((.*)\)\s*;?$")


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.DOTALL)
    text = re.sub(r"\\\s*\n", " ", text)
    root = Group("root", "")
    stack = [root]
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        if line == "}":
            stack.pop()
            if not stack:
                raise Unreadable(f"{path}: cannot parse, unmatched brace on line {number}")
            continue
        match = GROUP.match(line)
        if match:
            group = Group(match.group(1), match.group(2))
            stack[-1].children.append(group)
            stack.append(group)
            continue
        match = SIMPLE.match(line) or COMPLEX.match(line)
        if match is None:
            raise Unreadable(f"{path}: cannot parse line {number}: {line[:60]}")
        stack[-1].attributes[match.group(1)] = match.group(2).strip()
    if len(stack) != 1:
        raise Unreadable(f"{path}: cannot parse, {len(stack) - 1} groups left open")
    return root


def allowances(path):
    if path is None:
        return set()
    try:
        settings = tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        raise Unreadable(f"{path}: cannot parse ({error})")
    names = set()
    for entry in settings.get("allow", []):
        if entry.get("what") in ("constant_output", "unread_input"):
            names |= set(entry.get("names", []))
    return names


def check_liberty(report, args, netlist, path, untimed):
    view = f"liberty {path}"
    library = read_liberty(path)
    cells = [cell for top in library.groups("library") for cell in top.groups("cell") if cell.name == args.design]
    if len(cells) != 1:
        raise Unreadable(f"{path}: cannot parse, {len(cells)} cells named {args.design}")
    cell = cells[0]

    pins = {}
    for pin in cell.groups("pin"):
        pins[pin.name] = (pin, None)
    for bus in cell.groups("bus"):
        for pin in bus.groups("pin"):
            pins[pin.name] = (pin, bus)

    related = set()
    for pin, bus in pins.values():
        for timing in pin.groups("timing") + (bus.groups("timing") if bus else []):
            related |= set(timing.attributes.get("related_pin", "").split())

    # write_timing_model gives the supply nets as untimed inputs
    supplies = [name for name in args.supplies if name in pins and not pins[name][0].groups("timing")]

    problems = [f"no pin for port {name}" for name in sorted(set(netlist.ports) - set(pins))]
    problems += [f"pin {name} is no port of {args.design}"
                 for name in sorted(set(pins) - set(netlist.ports) - set(supplies))]
    arcs = 0
    for name in sorted(set(pins) & set(netlist.ports)):
        pin, bus = pins[name]
        direction = pin.attributes.get("direction") or (bus.attributes.get("direction") if bus else None)
        if direction != netlist.ports[name]:
            problems.append(f"pin {name} is {direction}, the netlist has {netlist.ports[name]}")
        if name in args.clocks:
            if pin.attributes.get("clock") != "true":
                problems.append(f"clock {name} is not marked as a clock")
            continue
        if name in untimed or bus_name(name) in untimed:
            continue
        own = pin.groups("timing") + (bus.groups("timing") if bus else [])
        if own or name in related or bus_name(name) in related:
            arcs += 1
        else:
            problems.append(f"data port {name} has no timing arc")
    missing_clocks = [f"no clock pin {name}" for name in args.clocks if name not in pins]
    report.each(view, missing_clocks + problems,
                f"{len(pins)} pins, clocks {' '.join(args.clocks)}, timing arcs on {arcs} data ports "
                f"({sum(name in untimed or bus_name(name) in untimed for name in pins)} exempt)"
                + (f", supplies {' '.join(supplies)} untimed" if supplies else ""))


# ---- GDS ---------------------------------------------------------------------

def check_gds(report, args, netlist, blocks):
    import klayout.db as db

    view = f"gds {args.gds}"
    if not os.path.isfile(args.gds):
        raise Unreadable(f"{args.gds}: cannot read (no such file)")
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        raise Unreadable(f"{args.gds}: cannot parse ({str(error).splitlines()[0]})")
    top = layout.cell(args.design)
    if top is None:
        raise Unreadable(f"{args.gds}: cannot parse, no cell {args.design}")

    # Placements of every cell in the flattened tree below the top
    placed = Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if placed[index] == 0:
            continue
        for instance in layout.cell(index).each_inst():
            placed[instance.cell_index] += placed[index] * instance.size()
    found = Counter({layout.cell(index).name: count for index, count in placed.items()
                     if index != top.cell_index() and count})

    expected = Counter(netlist.macros())
    for name, block in blocks.items():
        count = netlist.cells.get(name, 0)
        expected[name] += count
        for macro, inner in block.macros().items():
            expected[macro] += count * inner

    problems = []
    for cell in layout.each_cell():
        if WITHDRAWN.fullmatch(cell.name):
            problems.append(f"holds the withdrawn {cell.name} ({found.get(cell.name, 0)} instances)")
    for name in sorted(set(expected) | {name for name in found if MACRO.fullmatch(name) or name in blocks}):
        if found.get(name, 0) != expected.get(name, 0):
            problems.append(f"{name}: {found.get(name, 0)} instances, the netlists place {expected.get(name, 0)}")
    for name in blocks:
        cell = layout.cell(name)
        if cell is not None and cell.child_cells() == 0:
            problems.append(f"{name} is an abstract with no cells of its own")
    listing = ", ".join(f"{name} x{count}" for name, count in sorted(expected.items()))
    report.each(view, problems, f"{listing or 'no macros'}, no withdrawn shape")


# ---- SDC ---------------------------------------------------------------------

def kit_liberty(kit, corner):
    settings = read_text(Path(kit) / "kit.tcl")
    files = []
    for match in re.finditer(rf"^set kit_lib\({corner},\w+\)\s+\[list (.*)\]$", settings, re.MULTILINE):
        files += shlex.split(match.group(1))
    if not files:
        raise Unreadable(f"{kit}/kit.tcl: cannot parse, no Liberty of corner {corner}")
    return files


def check_sdc(report, args, netlist):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    libraries = kit_liberty(args.kit, "SS") + args.sdc_liberty
    for path in libraries:
        if not os.path.isfile(path):
            raise Unreadable(f"{path}: cannot read (no such file)")

    linked = work / f"{args.design}_timing.v"
    with open(netlist.path) as source, open(linked, "w") as target:
        for line in source:
            if not PHYSICAL.match(line):
                target.write(line)

    for sdc in args.sdc:
        view = f"sdc {sdc}"
        if not os.path.isfile(sdc):
            report.fail(view, f"{sdc}: cannot read (no such file)")
            continue
        environment = dict(os.environ, HANDOFF_LIBERTY=" ".join(libraries), HANDOFF_NETLIST=str(linked),
                           HANDOFF_DESIGN=args.design, HANDOFF_SDC=sdc)
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(STA_SCRIPT)], env=environment,
                                capture_output=True, text=True)
        log = work / f"{Path(sdc).stem}.log"
        log.write_text(result.stdout + result.stderr)
        lines = (result.stdout + result.stderr).splitlines()
        # The enable pins of clock gates that case analysis holds open are set
        # to X so that the registers behind them are timed. They are then
        # endpoints of their own with no path, and carry no timing in the mode.
        held_open = {line[len("handoff_sdc: held open "):] for line in lines
                     if line.startswith("handoff_sdc: held open ")}
        problems = []
        for number, line in enumerate(lines):
            if not re.match(r"^\s*(Warning|Error)", line):
                continue
            if "unconstrained" in line:
                listed = []
                for item in lines[number + 1:]:
                    if not item.startswith("  "):
                        break
                    listed.append(item.strip())
                if not listed:
                    problems.append(f"unconstrained endpoints, none listed: {line.strip()} (see {log})")
                    continue
                remaining = [name for name in listed if name not in held_open]
                if remaining:
                    first = ", ".join(remaining[:3]) + (" ..." if len(remaining) > 3 else "")
                    problems.append(f"{len(remaining)} unconstrained endpoints: {first} (all in {log})")
            else:
                problems.append(line.strip())
        summary = next((line for line in lines if line.startswith("handoff_sdc: checked, ")), None)
        if result.returncode != 0 or summary is None:
            problems.append(f"sta did not finish (exit {result.returncode}), see {log}")
            summary = ""
        held = f", {len(held_open)} held-open clock gate enables not timed" if held_open else ""
        report.each(view, problems, f"reads cleanly on {netlist.path}, {summary[len('handoff_sdc: checked, '):]}{held}")


# ---- Main --------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--lef")
    parser.add_argument("--pins")
    parser.add_argument("--layers", nargs="+", default=[])
    parser.add_argument("--supply-layer")
    parser.add_argument("--supplies", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--clocks", nargs="+", default=[])
    parser.add_argument("--allowances")
    parser.add_argument("--untimed", nargs="+", default=[])
    parser.add_argument("--gds")
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--sdc", action="append", default=[])
    parser.add_argument("--sdc-liberty", nargs="+", default=[])
    args = parser.parse_args()

    report = Report()
    try:
        netlist = Netlist(args.netlist, args.design)
    except Unreadable as error:
        report.fail("netlist", str(error))
        sys.exit(f"check_handoff: {args.design} 1 failed")
    print(f"netlist {args.netlist}: {len(netlist.ports)} port bits")

    if not (args.lef or args.liberty or args.gds or args.sdc):
        report.fail("views", "no view given")

    if args.lef:
        try:
            check_lef(report, args, netlist)
        except Unreadable as error:
            report.fail("lef", str(error))

    if args.liberty:
        try:
            untimed = allowances(args.allowances) | set(args.untimed)
        except Unreadable as error:
            report.fail("liberty", str(error))
            untimed = set()
        for path in args.liberty:
            try:
                check_liberty(report, args, netlist, path, untimed)
            except Unreadable as error:
                report.fail(f"liberty {path}", str(error))

    if args.gds:
        try:
            blocks = {}
            for item in args.block:
                name, _, path = item.partition("=")
                blocks[name] = Netlist(path, name)
            check_gds(report, args, netlist, blocks)
        except Unreadable as error:
            report.fail(f"gds {args.gds}", str(error))

    if args.sdc:
        try:
            check_sdc(report, args, netlist)
        except Unreadable as error:
            report.fail("sdc", str(error))

    print(f"check_handoff: {args.design} {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
