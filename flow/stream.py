#!/usr/bin/env python3
# ============================================================================
# stream.py  Stream the routed DEF to GDS with the cells
# ============================================================================

import argparse
import re
import shlex
import sys
from pathlib import Path

import klayout.db as db


def read_kit(kit_dir):
    settings = {}
    for line in (kit_dir / "kit.tcl").read_text().splitlines():
        match = re.match(r"set (kit_\w+)\s+(.*)$", line)
        if not match:
            continue
        value = match.group(2).strip()
        if value.startswith("[list ") and value.endswith("]"):
            settings[match.group(1)] = shlex.split(value[6:-1])
        else:
            settings[match.group(1)] = value
    macro_lefs = []
    for line in (kit_dir / "macros.txt").read_text().splitlines():
        if line and not line.startswith("#"):
            macro_lefs.append(line.split()[1])
    return settings, macro_lefs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, type=Path)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--allow-empty", default=r"fakeram7_.*")
    parser.add_argument("--block-lef", action="append", default=[])
    parser.add_argument("--block-gds", action="append", default=[])
    args = parser.parse_args()

    settings, macro_lefs = read_kit(args.kit)

    # LEF paths are given in full, because the technology file's own LEF
    # path counts from the DEF's folder and a miss drops the vias silently.
    tech = db.Technology()
    tech.load(settings["kit_lyt"])
    options = tech.load_layout_options
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.lef_files = [settings["kit_tech_lef"]] + settings["kit_cell_lefs"] + macro_lefs + args.block_lef

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: no cell {args.top} in {args.def_file}")

    # Cell views from LEF are replaced by the kit's GDS. Vias stay as read.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in settings["kit_cell_gds"]:
        layout.read(gds)

    # A hardened block's GDS brings its own top cell. Cells that it shares
    # with the top (kit cells, SRAMs, vias) keep the top's copy, so that no
    # shape is drawn twice, and the block's instances move to the new cell.
    skip = db.LoadLayoutOptions()
    skip.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for gds in args.block_gds:
        reader = db.Layout()
        reader.read(gds)
        names = [cell.name for cell in reader.top_cells()]
        if len(names) != 1:
            sys.exit(f"stream: {gds} has top cells {names}, expected one")
        abstract = layout.cell(names[0])
        if abstract is None:
            sys.exit(f"stream: {args.def_file} places no {names[0]}")

        # Each instance keeps the lower-left corner that the DEF gave it. An
        # abstract with no drawn shape was placed at its origin, which for a
        # mirrored copy is not the lower-left corner of the block.
        corners = {}
        for instance in top.each_inst():
            if instance.cell_index == abstract.cell_index():
                box = instance.dbbox()
                corners[instance.dcplx_trans.disp.to_s()] = (
                    instance.dcplx_trans.disp if box.empty() else box.p1)
        layout.rename_cell(abstract.cell_index(), names[0] + "_abstract")
        layout.read(gds, skip)
        block = layout.cell(names[0])
        if block is None or block.is_empty():
            sys.exit(f"stream: {names[0]} from {gds} is empty")
        for instance in list(top.each_inst()):
            if instance.cell_index == abstract.cell_index():
                corner = corners[instance.dcplx_trans.disp.to_s()]
                instance.cell_index = block.cell_index()
                shift = corner - instance.dbbox().p1
                instance.dcplx_trans = db.DCplxTrans(shift) * instance.dcplx_trans
        layout.delete_cell(abstract.cell_index())
        print(f"stream: {names[0]} from {gds}")

    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(args.top).copy_tree(top)

    errors = 0
    allowed = re.compile(args.allow_empty)
    for cell in output.each_cell():
        if cell.is_empty():
            if allowed.fullmatch(cell.name):
                print(f"stream: {cell.name} has no layout in the kit and stays a black box")
            else:
                print(f"stream: {cell.name} has no layout")
                errors += 1
    for cell in output.top_cells():
        if cell.name != args.top:
            print(f"stream: orphan cell {cell.name}")
            errors += 1
    if errors:
        sys.exit(f"stream: {errors} errors, GDS not written")

    vias = sum(1 for cell in output.each_cell() if cell.name.startswith("VIA"))
    print(f"stream: {output.cells()} cells, {vias} via cells")
    output.write(args.out)


if __name__ == "__main__":
    main()
