#!/usr/bin/env python3
"""Timing view of a block: delay arcs of one model, check arcs of another.

The level above applies its own derates to the delay arcs of a block's timing model, but
not to its setup and hold arcs, which fold the block's internal data and clock paths into
one figure. The views scripts of both levels therefore write the model twice, without and
with the block's derates, and this script takes every setup, hold, recovery and removal
arc from the derated model and every other group from the plain one. Both models must
list the same pins, arcs and table templates in the same order, or the script stops.
"""

import argparse
import re
import sys

CHECKS = re.compile(r"^(setup|hold|recovery|removal)_")


def groups(text):
    """Each timing() group as (start, end, key), key = (pin, related_pin, timing_type, n)."""
    found = []
    pin = None
    depth = 0
    stack = []
    index = 0
    token = re.compile(r'(pin|bus|timing)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|\{|\}')
    seen = {}
    while True:
        match = token.search(text, index)
        if not match:
            break
        index = match.end()
        if match.group(1):
            stack.append((match.group(1), match.group(2), match.start(), depth))
            if match.group(1) == "pin":
                pin = match.group(2)
            depth += 1
        elif match.group(0) == "{":
            stack.append((None, None, match.start(), depth))
            depth += 1
        else:
            depth -= 1
            kind, name, start, _ = stack.pop()
            if kind == "timing":
                body = text[start:match.end()]
                related = re.search(r'related_pin\s*:\s*"([^"]*)"', body)
                kind_of = re.search(r"timing_type\s*:\s*(\w+)", body)
                key = (pin, related.group(1) if related else "", kind_of.group(1) if kind_of else "combinational")
                seen[key] = seen.get(key, 0) + 1
                found.append((start, match.end(), key + (seen[key],)))
    if depth != 0:
        sys.exit("view_checks: unbalanced braces")
    return found


def templates(text):
    return re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--delays", required=True, help="model written without the lane's derates")
    parser.add_argument("--checks", required=True, help="model written with them")
    parser.add_argument("--out", required=True)
    parser.add_argument("--name", required=True, help="library name of the output")
    args = parser.parse_args()

    plain = open(args.delays).read()
    derated = open(args.checks).read()
    if templates(plain) != templates(derated):
        sys.exit("view_checks: the two models' table templates differ")
    plain_groups = groups(plain)
    derated_groups = groups(derated)
    if [g[2] for g in plain_groups] != [g[2] for g in derated_groups]:
        sys.exit("view_checks: the two models' arcs differ")

    pieces = []
    at = 0
    taken = 0
    for (start, end, key), (d_start, d_end, _) in zip(plain_groups, derated_groups):
        if not CHECKS.match(key[2]):
            continue
        pieces.append(plain[at:start])
        pieces.append(derated[d_start:d_end])
        at = end
        taken += 1
    pieces.append(plain[at:])
    if taken == 0:
        sys.exit("view_checks: no check arc in the models")
    text = "".join(pieces)
    text, renamed = re.subn(r"library\s*\(\s*\w+\s*\)", "library (%s)" % args.name, text, count=1)
    if renamed != 1:
        sys.exit("view_checks: no library group")
    open(args.out, "w").write(text)
    print("view_checks: %s, %d check arcs of %d from the derated model" % (args.out, taken, len(plain_groups)))


if __name__ == "__main__":
    main()
