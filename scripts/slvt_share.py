#!/usr/bin/env python3
"""Share of SLVT cells among a netlist's standard cells, fill, tap and decap cells aside."""
import argparse
import collections
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--max-pct", type=float, default=35.0)
args = parser.parse_args()

cell = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s+(\\\S+|\w+)\s*\(", re.M)
if not os.path.exists(args.netlist):
    sys.exit(f"slvt_share: no netlist {args.netlist}")
counts = collections.Counter()
with open(args.netlist) as source:
    for base, vt, _ in cell.findall(source.read()):
        if not re.match(r"(FILLER|TAPCELL|DECAP)", base):
            counts[vt] += 1
total = sum(counts.values())
if total == 0:
    sys.exit(f"slvt_share: no ASAP7 cell found in {args.netlist}")

share = 100.0 * counts["SL"] / total
verdict = "PASS" if share <= args.max_pct else "FAIL"
print(f"slvt_share: {args.netlist}: {counts['SL']} SLVT, {counts['L']} LVT, {counts['R']} RVT of {total} cells, "
      f"SLVT {share:.2f}% (at most {args.max_pct:g}%) {verdict}")
sys.exit(0 if verdict == "PASS" else 1)
