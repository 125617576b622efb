"""Stream a routed DEF to GDS with the kit's cell layouts, cells kept as instances.

Run with KLayout's Python module: python stream_gds.py --tech T.lyt --def D.def --lef ...
--gds ... --top NAME --out OUT.gds [--allow-empty REGEX]
"""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--allow-empty", default="")
    args = parser.parse_args()

    # The technology's layer map, with the LEF files named by absolute path, so the
    # vias are found wherever the DEF lies
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = list(args.lef)
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: no cell {args.top} in {args.def_file}")

    # Cell outlines from the LEF give way to the kit's layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in result.each_cell():
        if cell.name == args.top:
            continue
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"stream: {cell.name} has no layout and stays empty")
            else:
                print(f"stream: {cell.name} has no layout")
                errors += 1
        elif cell.parent_cells() == 0:
            print(f"stream: {cell.name} is not placed")
            errors += 1
    if errors:
        sys.exit(f"stream: {errors} faults, nothing written")

    result.write(args.out)
    print(f"stream: {args.out} with {result.cells()} cells")


if __name__ == "__main__":
    main()
