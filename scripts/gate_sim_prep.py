#!/usr/bin/env python3
"""Prepares a routed netlist and the kit's cell models for netlist simulation."""
import argparse
import pathlib
import re

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--cells", required=True, help="folder of the kit's RVT cell models")
parser.add_argument("--out", required=True)
args = parser.parse_args()
out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)

# Netlist without fill, tap and decap cells, which have no pins
physical = re.compile(r"^\s*(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_\w+\s+\S+\s*\(\s*\)\s*;\s*$")
kept = dropped = 0
lines = [f"// {args.netlist} without physical-only cells, written by scripts/gate_sim_prep.py\n"]
with open(args.netlist) as source:
    for line in source:
        if physical.match(line):
            dropped += 1
            continue
        lines.append(line)
        kept += 1
if kept < 100:
    raise SystemExit(f"gate_sim_prep: {args.netlist} holds almost nothing")

# The kit ships RVT models only; the LVT and SLVT cells behave alike and are renamed copies.
text = ""
for name in sorted(pathlib.Path(args.cells).glob("asap7sc7p5t_*_RVT_*.v")):
    text += name.read_text() + "\n"
if "module INVx1_ASAP7_75t_R" not in text:
    raise SystemExit(f"gate_sim_prep: no cell models in {args.cells}")
primitives = sorted(set(re.findall(r"^\s*primitive\s+(\w+)", text, re.M)))
models = ["// ASAP7 cell models for R, L and SL cells, written by scripts/gate_sim_prep.py", text]
for vt in ("L", "SL"):
    copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text)
    for primitive in primitives:
        copy = re.sub(rf"\b{primitive}\b", f"{primitive}_{vt}", copy)
    copy = copy.replace("_udp_def_", f"_udp_def_{vt}_")
    models.append(copy)
# Files are rewritten only when they change, so that make keeps the runs that read them.
def write_if_changed(path, text):
    if not path.exists() or path.read_text() != text:
        path.write_text(text)

write_if_changed(out / "netlist.v", "".join(lines))
write_if_changed(out / "cells.v", "\n".join(models))
print(f"gate_sim_prep: {kept} netlist lines kept, {dropped} physical cells dropped, cells for R, L and SL")
