#!/usr/bin/env python3
"""Length and polarity of each scan chain of a netlist, traced back from scan_out to scan_in.

A chain that enters a hardened block continues through the block's own netlist (--block)."""
import argparse
import re
import sys

from netlist_drivers import read_netlist

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--chains", type=int, required=True)
parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                    help="netlist of a hardened block that the netlist instantiates")
parser.add_argument("--plusargs", help="file for the shift bench's plusargs")
args = parser.parse_args()

instances, drivers = read_netlist(args.netlist)
flops = sum(1 for cell, _, _ in instances if cell.startswith("SDF"))


def bits(connection):
    """Nets of a port connection, bit 0 first."""
    connection = connection.strip()
    if connection.startswith("{"):
        nets = [net.strip() for net in connection[1:-1].split(",")]
        return list(reversed(nets))
    return [connection]


# Each hardened block's scan_out bits drive nets of the netlist
blocks = {}
for entry in args.block:
    module, _, path = entry.partition("=")
    block_instances, block_drivers = read_netlist(path)
    block_flops = sum(1 for cell, _, _ in block_instances if cell.startswith("SDF"))
    blocks[module] = (block_drivers, block_flops)
block_outputs = {}
for cell, name, pins in instances:
    if cell not in blocks:
        continue
    flops += blocks[cell][1]
    for bit, net in enumerate(bits(pins.get("scan_out", ""))):
        block_outputs[net] = (cell, name, pins, bit)
for module in blocks:
    if not any(cell == module for cell, _, _ in instances):
        sys.exit(f"scan_chains: {args.netlist} has no instance of {module}")


def trace(drivers, net, where, top):
    """Flops and inversions from net back to a scan_in port, or in the top to a block's scan_out."""
    length = 0
    inversions = 0
    while not re.fullmatch(r"scan_in\[\d+\]", net):
        if top and net in block_outputs:
            break
        if net not in drivers:
            sys.exit(f"scan_chains: {where} stops at net {net}, which nothing drives")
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
            sys.exit(f"scan_chains: {where} passes {cell} {name}, which is no flop or buffer")
        if length > flops:
            sys.exit(f"scan_chains: {where} loops, at {cell} {name}")
    return length, inversions, net


# Each SDFH flop gives QN, so every flop and every inverter on the way inverts the data.
plusargs = []
total = 0
for chain in range(args.chains):
    where = f"chain {chain}"
    length, inversions, net = trace(drivers, f"scan_out[{chain}]", where, True)
    path = []
    while net in block_outputs:
        cell, name, pins, bit = block_outputs[net]
        block_length, block_inversions, block_start = trace(blocks[cell][0], f"scan_out[{bit}]", f"{where} in {name}", False)
        start = int(block_start[len("scan_in["):-1])
        path.append(f"{name} chain {start} ({block_length})")
        part_length, part_inversions, net = trace(drivers, bits(pins["scan_in"])[start], where, True)
        length += block_length + part_length
        inversions += block_inversions + part_inversions
    if net != f"scan_in[{chain}]":
        sys.exit(f"scan_chains: {where} starts at {net}, not at scan_in[{chain}]")
    total += length
    plusargs += [f"+length{chain}={length}", f"+invert{chain}={inversions % 2}"]
    through = f", through {', '.join(reversed(path))}" if path else ""
    print(f"scan_chains: chain {chain}: {length} flops, {'inverting' if inversions % 2 else 'not inverting'}{through}")

print(f"scan_chains: {total} of {flops} scan flops on {args.chains} chains")
if args.plusargs:
    with open(args.plusargs, "w") as target:
        target.write("\n".join(plusargs) + "\n")
if total != flops:
    sys.exit("scan_chains: some scan flops are on no chain")
