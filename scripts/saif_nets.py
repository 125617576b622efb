#!/usr/bin/env python3
"""Net activity of one scope of a SAIF file, as 'toggles-per-ns duty net' lines."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("saif")
parser.add_argument("scope", help="instance path, levels split by /")
parser.add_argument("--out", required=True)
args = parser.parse_args()

units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
entry = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\)(?: \(TX (\d+)\))? \(TC (\d+)\)")
target = args.scope.split("/")
path = []
duration = None
scale = None
nets = []
with open(args.saif) as source:
    for line in source:
        line = line.strip()
        if line.startswith("(TIMESCALE"):
            number, unit = re.match(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", line).groups()
            scale = int(number) * units[unit]
        elif line.startswith("(DURATION"):
            duration = int(re.match(r"\(DURATION\s+(\d+)", line).group(1))
        elif line.startswith("(INSTANCE"):
            path.append(re.sub(r"\\(.)", r"\1", line.split()[1]))
        elif line in ("(SAIFILE", "(NET", "(PORT"):
            path.append(None)
        elif line == ")" and path:
            path.pop()
        elif [level for level in path if level] == target:
            match = entry.match(line)
            if match:
                name, high_low, high, _, toggles = match.groups()
                nets.append((re.sub(r"\\(.)", r"\1", name), int(toggles), int(high)))

if duration is None or scale is None:
    sys.exit(f"saif_nets: {args.saif} gives no duration or time scale")
if not nets:
    sys.exit(f"saif_nets: no net of scope {args.scope} in {args.saif}")
span_ns = duration * scale
with open(args.out, "w") as target_file:
    for name, toggles, high in nets:
        target_file.write(f"{toggles / span_ns:.6g} {high / duration:.6g} {name}\n")
print(f"saif_nets: {len(nets)} nets of {args.scope} over {span_ns:.1f} ns")
