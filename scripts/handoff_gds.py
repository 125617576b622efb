"""A hand-off GDS against its LEF abstract: one top cell, its outline the LEF's, nothing
outside it, hardened blocks merged in and only the listed cells empty.

Run with KLayout's Python module: python handoff_gds.py --gds G.gds --top NAME --lef L.lef
--tech T.lyt [--empty REGEX] [--block NAME=COUNT ...]
"""

import argparse
import re
import sys

import klayout.db as db

RECT = re.compile(r"^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;", re.M)


def outline_layer(tech):
    text = open(tech).read()
    match = re.search(r"DIEAREA\s*:\s*(\d+)/(\d+)", text)
    if not match:
        sys.exit(f"handoff_gds: {tech} maps no DIEAREA layer")
    return int(match.group(1)), int(match.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--empty", default="")
    parser.add_argument("--block", nargs="*", default=[], help="NAME=COUNT of a hardened block")
    args = parser.parse_args()
    faults = []

    # Outline of the abstract; every pin and obstruction within it
    lef = open(args.lef).read()
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", lef, re.M)
    if not size:
        sys.exit(f"handoff_gds: no SIZE in {args.lef}")
    origin = re.search(r"^\s*ORIGIN\s+([-0-9.]+)\s+([-0-9.]+)\s*;", lef, re.M)
    if origin and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0):
        faults.append(f"{args.lef} has its origin at {origin.group(1)} {origin.group(2)}")
    width, height = float(size.group(1)), float(size.group(2))
    outside = [box for box in RECT.findall(lef)
               if float(box[0]) < 0 or float(box[1]) < 0 or float(box[2]) > width or float(box[3]) > height]
    if outside:
        faults.append(f"{len(outside)} shapes of {args.lef} reach past its {width} x {height} um outline, "
                      f"first {' '.join(outside[0])}")

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"handoff_gds: top cells {tops} in {args.gds}, not {args.top} alone")
    top = layout.cell(args.top)
    dbu = layout.dbu
    expected = db.Box(0, 0, round(width / dbu), round(height / dbu))

    # The GDS outline is the abstract's, and no shape lies past it
    layer, datatype = outline_layer(args.tech)
    index = layout.find_layer(layer, datatype)
    outline = db.Region(top.shapes(index)).bbox() if index is not None else db.Box()
    if outline != expected:
        faults.append(f"GDS outline {outline.to_dtype(dbu)} is not the LEF's {expected.to_dtype(dbu)}")
    for layer_index in layout.layer_indexes():
        if layer_index == index:
            continue
        box = top.dbbox_per_layer(layer_index)
        if box.empty():
            continue
        if not expected.to_dtype(dbu).contains(box.p1) or not expected.to_dtype(dbu).contains(box.p2):
            faults.append(f"layer {layout.get_info(layer_index)} reaches {box}, past the outline")

    # Empty cells and hardened blocks
    allowed = re.compile(args.empty) if args.empty else None
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    unexpected = [name for name in empty if not (allowed and allowed.fullmatch(name))]
    if unexpected:
        faults.append(f"cells without layout: {', '.join(unexpected)}")
    for entry in args.block:
        name, count = entry.split("=")
        block = layout.cell(name)
        if block is None or block.is_empty():
            faults.append(f"{name} has no layout in {args.gds}")
            continue
        placed = sum(1 for instance in top.each_inst() if instance.cell.name == name)
        if placed != int(count):
            faults.append(f"{name} is placed {placed} times in {args.top}, not {count}")

    for fault in faults:
        print(f"handoff_gds: FAIL {fault}")
    if faults:
        sys.exit(1)
    notes = f", empty as listed: {', '.join(empty)}" if empty else ""
    blocks = f", blocks merged: {', '.join(args.block)}" if args.block else ""
    print(f"handoff_gds: {args.gds} matches {args.lef}, {width} x {height} um{blocks}{notes}")


if __name__ == "__main__":
    main()
