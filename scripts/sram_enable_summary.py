#!/usr/bin/env python3
"""Verdict of a netlist run with the SRAM enable monitor bound to every macro."""
import re
import sys

path = sys.argv[1]
expected_macros = int(sys.argv[2]) if len(sys.argv) > 2 else 48
with open(path) as source:
    lines = source.read().splitlines()

monitor = re.compile(r"^sram_enable: (\S+) writes (\d+) reads (\d+) idle_reads (\d+) armed (\d)")
macros = [monitor.match(line).groups() for line in lines if monitor.match(line)]
writes = sum(int(entry[1]) for entry in macros)
reads = sum(int(entry[2]) for entry in macros)
idle = sum(int(entry[3]) for entry in macros)
unarmed = [entry[0] for entry in macros if entry[4] != "1"]
errors = [line for line in lines if re.search(r"\berror\b|^ERROR|BENCH FAIL", line, re.I)]
bench = [line for line in lines if line.startswith("BENCH PASS")]

print(f"sram_enable: {path}: {len(macros)} SRAMs, {writes} writes, {reads} reads, {idle} reads with nothing stored")
faults = []
if len(macros) != expected_macros:
    faults.append(f"{len(macros)} monitors reported, {expected_macros} expected")
if unarmed:
    faults.append(f"{len(unarmed)} SRAMs never had known pins")
if idle:
    faults.append(f"{idle} enabled reads without an access")
if errors:
    faults.append(f"{len(errors)} error lines, first: {errors[0]}")
if not bench:
    faults.append("the bench did not pass")
for fault in faults:
    print(f"sram_enable: {fault}")
print(f"sram_enable: {'FAIL' if faults else 'PASS'}")
sys.exit(1 if faults else 0)
