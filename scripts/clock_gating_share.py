#!/usr/bin/env python3
"""Share of a netlist's flops whose clock pin is driven through a clock gate."""
import argparse
import os
import re
import sys

from netlist_drivers import read_netlist

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--min-pct", type=float, default=92.0)
args = parser.parse_args()

if not os.path.exists(args.netlist):
    sys.exit(f"clock_gating: no netlist {args.netlist}")
instances, drivers = read_netlist(args.netlist)
flops = [(name, pins.get("CLK")) for cell, name, pins in instances if re.match(r"(DFF|SDF)\w*_ASAP7", cell)]
if not flops:
    sys.exit(f"clock_gating: no flop found in {args.netlist}")

# Through buffers and inverters to a gate or a port
def gated(net):
    for _ in range(64):
        if net not in drivers:
            return False
        cell, _, pins = drivers[net]
        if cell.startswith("ICG"):
            return True
        if not re.match(r"(BUF|INV|HB|CKINV|assign)", cell):
            return False
        net = pins.get("A")
    return False

count = sum(1 for name, clock in flops if clock and gated(clock))
share = 100.0 * count / len(flops)
verdict = "PASS" if share >= args.min_pct else "FAIL"
print(f"clock_gating: {args.netlist}: {count} of {len(flops)} flops behind a clock gate, "
      f"{share:.2f}% (at least {args.min_pct:g}%) {verdict}")
sys.exit(0 if verdict == "PASS" else 1)
