#!/usr/bin/env python3
"""Length and polarity of each scan chain of a netlist, traced back from scan_out to scan_in."""
import argparse
import re
import sys

from netlist_drivers import read_netlist

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--chains", type=int, required=True)
parser.add_argument("--plusargs", help="file for the shift bench's plusargs")
args = parser.parse_args()

instances, drivers = read_netlist(args.netlist)
flops = sum(1 for cell, _, _ in instances if cell.startswith("SDF"))

# Each SDFH flop gives QN, so every flop and every inverter on the way inverts the data.
plusargs = []
total = 0
for chain in range(args.chains):
    net = f"scan_out[{chain}]"
    length = 0
    inversions = 0
    while net != f"scan_in[{chain}]":
        if net not in drivers:
            sys.exit(f"scan_chains: chain {chain} stops at net {net}, which nothing drives")
        cell, name, pins = drivers[net]
        if cell.startswith("SDF"):
            length += 1
            inversions += 1
            net = pins["SI"]
        elif re.match(r"(BUF|HB|assign)", cell):
            net = pins["A"]
        elif cell.startswith("INV"):
            inversions += 1
            net = pins["A"]
        else:
            sys.exit(f"scan_chains: chain {chain} passes {cell} {name}, which is no flop or buffer")
        if length > flops:
            sys.exit(f"scan_chains: chain {chain} loops")
    total += length
    plusargs += [f"+length{chain}={length}", f"+invert{chain}={inversions % 2}"]
    print(f"scan_chains: chain {chain}: {length} flops, {'inverting' if inversions % 2 else 'not inverting'}")

print(f"scan_chains: {total} of {flops} scan flops on {args.chains} chains")
if args.plusargs:
    with open(args.plusargs, "w") as target:
        target.write("\n".join(plusargs) + "\n")
if total != flops:
    sys.exit("scan_chains: some scan flops are on no chain")
