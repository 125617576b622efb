#!/usr/bin/env python3
"""Counts the distinct DRC windows that several draws of the sign-off's DRC check ran on.

Each draw (a sign-off run, or a run with --only drc and its own --seed and --out) leaves
drc/windowN.gds in its folder: the shapes near one window of the die, cut from the same
GDS. The same window cut from the same GDS gives the same records; the sign-off writes a
time stamp in the library and structure headers, so this script zeroes the stamps and
hashes the rest. A window is counted once however many draws ran it.

    drc_draw_windows.py --total 4802 FOLDER [FOLDER ...]

FOLDER is a drc folder (holding window*.gds) or a sign-off output folder with drc/ in it.
It prints each draw's count, the union and what is left of the total, and exits 1 when a
folder has no window file or a file can't be parsed as GDS records.
"""
import argparse
import hashlib
import multiprocessing
import pathlib
import struct
import sys

JOBS = 4
STAMPED = {0x01, 0x05}  # BGNLIB and BGNSTR carry twelve 16-bit date words


def window_key(path):
    data = bytearray(path.read_bytes())
    at = 0
    while at < len(data):
        if at + 4 > len(data):
            raise ValueError(f"{path}: record header cut at byte {at}")
        length, kind = struct.unpack(">HB", data[at:at + 3])
        if length < 4 or at + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {at}")
        if kind in STAMPED:
            data[at + 4:at + length] = bytes(length - 4)
        at += length
        if kind == 0x04:  # ENDLIB
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return hashlib.sha256(bytes(data[:at])).hexdigest()


def windows(folder):
    folder = pathlib.Path(folder)
    if (folder / "drc").is_dir():
        folder = folder / "drc"
    files = sorted(folder.glob("window*.gds"))
    if not files:
        raise ValueError(f"{folder}: no window*.gds")
    with multiprocessing.Pool(JOBS) as pool:
        return set(pool.map(window_key, files, chunksize=8)), len(files)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--total", type=int, required=True, help="the die's windows, from the check's note")
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()
    union = set()
    try:
        for folder in args.folders:
            keys, files = windows(folder)
            if len(keys) != files:
                print(f"{folder}: {files} window files, {len(keys)} distinct")
            new = len(keys - union)
            union |= keys
            print(f"{folder}: {len(keys)} windows, {new} not in the draws before it")
    except (OSError, ValueError) as error:
        print(f"drc_draw_windows: {error}", file=sys.stderr)
        return 1
    if len(union) > args.total:
        print(f"drc_draw_windows: {len(union)} distinct windows, more than the total {args.total}", file=sys.stderr)
        return 1
    print(f"union: {len(union)} of {args.total} windows checked, {args.total - len(union)} unchecked "
          f"({100.0 * len(union) / args.total:.1f}% checked)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
