"""Put a hardened block's own GDS in place of its empty cell in a top's GDS.

Run with KLayout's Python module: python merge_gds.py --top-gds TOP.gds --block-gds
BLOCK.gds --block NAME --out OUT.gds
"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-gds", required=True)
    parser.add_argument("--block-gds", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.top_gds)
    block = layout.cell(args.block)
    if block is None:
        sys.exit(f"merge: no cell {args.block} in {args.top_gds}")
    if not block.is_empty():
        sys.exit(f"merge: {args.block} in {args.top_gds} already has a layout")

    # Cells of the same name are the kit's in both files, so the block's copies replace
    # them whole rather than adding their shapes a second time.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(args.block_gds, options)

    block = layout.cell(args.block)
    if block is None or block.is_empty():
        sys.exit(f"merge: {args.block_gds} has no layout of {args.block}")
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        sys.exit(f"merge: top cells {tops} after the merge")
    layout.write(args.out)
    print(f"merge: {args.out}, {args.block} from {args.block_gds}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
