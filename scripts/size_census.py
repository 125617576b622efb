#!/usr/bin/env python3
"""Cell census of both levels for the size tables of the design plan."""
import argparse
import collections
import os
import re
import statistics
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--build", default="build")
parser.add_argument("--rtl", default="rtl")
args = parser.parse_args()

top = os.path.join(args.build, "larvikite_sre")
lane = os.path.join(args.build, "sre_lane")
paths = {
    "top synthesis": os.path.join(top, "synth", "larvikite_sre.v"),
    "top placed": os.path.join(top, "3_place.v"),
    "top placed def": os.path.join(top, "3_place.def"),
    "top tree": os.path.join(top, "4_cts.v"),
    "lane view": os.path.join(top, "lane", "sre_lane.lef"),
    "lane synthesis": os.path.join(lane, "synth", "sre_lane.v"),
    "lane placed": os.path.join(lane, "3_place.v"),
    "lane final": os.path.join(lane, "6_final.v"),
    "package": os.path.join(args.rtl, "sre_pkg.sv"),
    "egress": os.path.join(args.rtl, "sre_egress.sv"),
}
for label, path in paths.items():
    if not os.path.exists(path):
        sys.exit(f"size_census: no {label} file {path}")

instance = re.compile(r"^\s*(\w+)\s+(\\\S+\s|[\w$]+)\s*\((.*?)\)\s*;", re.M | re.S)
connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", re.S)
outputs = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    cells = {}
    for master, name, body in instance.findall(text):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        cells[plain(name)] = (master, {pin: plain(net) for pin, net in connection.findall(body)})
    return cells


def number(text):
    return f"{text:,}"


def table(title, header, rows):
    print(f"\n{title}")
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    for row in [header] + rows:
        print("  " + "  ".join(str(value).rjust(width) for value, width in zip(row, widths)))


# Widths and depths from the RTL
package = open(paths["package"]).read()
egress_text = open(paths["egress"]).read()


def constant(text, name):
    found = re.search(rf"\b{name}\s*=\s*(\d+)", text)
    if not found:
        sys.exit(f"size_census: no {name} in the RTL")
    return int(found.group(1))


LANES = constant(package, "LANES")
PORTS = constant(package, "PORTS")
FLIT = constant(package, "DATA_W") + constant(package, "SIDE_W")
MESSAGE = 1 + 4 + 1 + constant(package, "SEQ_W")
WIDTH = constant(package, "LANE_MERGE_WIDTH")
PAIRS = constant(package, "PAIRS_PER_FLIT")
SLICES = constant(egress_text, "FLIT_SLICES")
near_depth = (constant(egress_text, "NEAR_LOOP") * WIDTH + PAIRS - 1) // PAIRS
far_depth = (constant(egress_text, "FAR_LOOP") * WIDTH + PAIRS - 1) // PAIRS


def fifo_control(depth):
    pointer = max(1, (depth - 1).bit_length())
    count = depth.bit_length()
    # reset, arrived, nonempty, accept, credit, home, hop load, moving; hop; route
    return 8 + 3 + PORTS + 2 * pointer + 2 * count


# group, pattern of the netlist's register names, flops per copy from the RTL, copies
groups = [
    ("neighbor ingress, west edge", r"g_ingress\[\d\]\.u_nbr\.(?!g_repeater)", FLIT + MESSAGE + 6, LANES),
    ("local ingress", r"g_ingress\[\d\]\.u_loc\.", FLIT + 4 + 6, LANES),
    ("neighbor repeater (lanes 2, 3, 6, 7)", r"g_ingress\[\d\]\.u_nbr\.g_repeater\.", FLIT + MESSAGE + 4, 4),
    ("egress repeater (lanes 0, 1, 4, 5)", r"u_egress\.g_lane\[\d\]\.g_far\.", FLIT + 4, 4),
    (f"egress FIFO, far lanes ({far_depth} entries)", r"u_egress\.g_lane\[[0145]\]\.(?!g_far)",
     far_depth * FLIT + fifo_control(far_depth), 4),
    (f"egress FIFO, near lanes ({near_depth} entries)", r"u_egress\.g_lane\[[2367]\]\.",
     near_depth * FLIT + fifo_control(near_depth), 4),
    ("pick copies", r"u_egress\.g_port\[\d\]\.g_slice", SLICES * (1 + 2 * LANES), PORTS),
    ("port registers", r"u_egress\.g_port\[\d\]\.(valid_q|flit_q|lane_q)", 1 + FLIT + 3, PORTS),
    ("port arbiter", r"u_egress\.g_port\[\d\]\.", 5 + 3 * LANES, PORTS),
    ("register port", r"u_regport\.", 84 + 84, 1),
    ("register block, top", r"u_csr\.(?!g_lane|config_q|status_q|\w+_drops_q|seg_\w+_q|bist_fail_q)", 32 + 8 + 24 + 1 + 1 + 32 + 2 + 3, 1),
    ("register block, per lane", r"u_csr\.", 3 + 32 + 5 + 10 + 4 * 32 + 6, LANES),
    ("power controller", r"u_power\.", 9 + 8, LANES),
    ("reset synchronizers and copies", r"(u_core_reset_sync|u_reg_reset_sync|lane_rst_n_q|middle_rst_n_q)", 4 + LANES + 1, 1),
]


def group_of(name):
    for label, pattern, _, _ in groups:
        if re.match(pattern, name):
            return label
    return None


def is_flop(master):
    return re.match(r"(DFF|SDF)", master) is not None


# Top registers by group
synthesis = read_netlist(paths["top synthesis"])
flop_group = {}
for name, (master, _) in synthesis.items():
    if is_flop(master):
        flop_group[name] = group_of(name) or "other"
counted = collections.Counter(flop_group.values())
rows = []
for label, _, per_copy, copies in groups:
    rows.append([label, number(per_copy), copies, number(per_copy * copies), number(counted.get(label, 0))])
if counted.get("other"):
    rows.append(["other", "", "", "", number(counted["other"])])
rows.append(["total", "", "", number(sum(p * c for _, _, p, c in groups)), number(len(flop_group))])
table("Top registers (RTL and synthesized netlist)", ["group", "per copy", "copies", "RTL", "netlist"], rows)

# Lane pin directions from its view
lane_outputs = set()
lane_pin_spot = {}
lane_height = None
current = None
for line in open(paths["lane view"]):
    found = re.match(r"\s*PIN (\S+)", line)
    if found:
        current = found.group(1)
    elif current and "DIRECTION OUTPUT" in line:
        lane_outputs.add(re.sub(r"\[\d+\]$", "", current))
    elif current and line.split()[:1] == ["RECT"] and current not in lane_pin_spot:
        x0, y0, x1, y1 = map(float, line.split()[1:5])
        lane_pin_spot[current] = ((x0 + x1) / 2, (y0 + y1) / 2)
    elif lane_height is None and line.strip().startswith("SIZE"):
        lane_height = float(line.split()[3])


def output_pin(master, pin):
    if master == "sre_lane":
        return pin in lane_outputs
    return pin in outputs


# Combinational cells of the top, by the registers that they feed
drivers = {}
sinks = collections.defaultdict(list)
for name, (master, pins) in synthesis.items():
    for pin, net in pins.items():
        if output_pin(master, pin):
            drivers[net] = name
        else:
            sinks[net].append(name)


def kind(name):
    master = synthesis[name][0]
    if is_flop(master):
        return "flop"
    if master.startswith("ICG"):
        return "gate"
    if master == "sre_lane":
        return "lane"
    return "logic"


gate_group = {}
for name, (master, pins) in synthesis.items():
    if kind(name) == "gate":
        clocked = collections.Counter(flop_group.get(s, "lane") for s in sinks[pins["GCLK"]] if kind(s) != "logic")
        gate_group[name] = clocked.most_common(1)[0][0] if clocked else "other"
        # the lane clock gates belong to the power controller
        gate_group[name] = "power controller" if gate_group[name] == "lane" else gate_group[name]

labels = collections.defaultdict(set)
for name, (master, pins) in synthesis.items():
    if kind(name) not in ("flop", "gate"):
        continue
    label = flop_group.get(name) or gate_group[name]
    stack = [drivers[net] for pin, net in pins.items() if pin not in ("CLK", "SI", "SE") and net in drivers]
    while stack:
        cell = stack.pop()
        if kind(cell) != "logic" or label in labels[cell]:
            continue
        labels[cell].add(label)
        stack += [drivers[net] for pin, net in synthesis[cell][1].items() if not output_pin(synthesis[cell][0], pin) and net in drivers]

# Logic that feeds only pins and lane inputs goes with the registers behind it
for name, (master, pins) in synthesis.items():
    if kind(name) not in ("flop", "gate"):
        continue
    label = flop_group.get(name) or gate_group[name]
    stack = [s for pin, net in pins.items() if output_pin(master, pin) for s in sinks[net]]
    while stack:
        cell = stack.pop()
        if kind(cell) != "logic" or labels[cell]:
            continue
        labels[cell] = {"to pins: " + label}
        stack += [s for pin, net in synthesis[cell][1].items() if output_pin(synthesis[cell][0], pin) for s in sinks[net]]

logic = collections.Counter()
for name in synthesis:
    if kind(name) == "logic":
        found = labels.get(name)
        logic["no register" if not found else next(iter(found)) if len(found) == 1 else "several groups"] += 1
gates = collections.Counter(gate_group.values())
rows = []
for label, _, _, _ in groups:
    rows.append([label, number(counted.get(label, 0)), number(gates.get(label, 0)), number(logic.get(label, 0)),
                 number(logic.get("to pins: " + label, 0))])
for label in ("several groups", "no register"):
    rows.append([label, "", "", number(logic.get(label, 0)), ""])
rows.append(["total", number(len(flop_group)), number(len(gate_group)),
             number(sum(v for k, v in logic.items() if not k.startswith("to pins"))),
             number(sum(v for k, v in logic.items() if k.startswith("to pins")))])
table("Top cells of synthesis by group (logic by the registers that it feeds)",
      ["group", "flops", "clock gates", "logic", "logic to pins"], rows)
masters = collections.Counter(re.sub(r"x\w+$", "", synthesis[n][0]) for n in synthesis if kind(n) == "logic")
print("  logic by function: " + ", ".join(f"{m} {number(c)}" for m, c in masters.most_common(8)))


# Placed cells by class
def classify(name, master, base):
    if master == "sre_lane" or master.startswith("fakeram"):
        return "macro"
    if re.match(r"(FILLER|DECAP)", master):
        return "fill"
    if name in base:
        return "synthesis"
    if re.match(r"(TAP_|PHY_)", name):
        return "taps and end caps"
    if name.startswith("remap"):
        return "logic restructured by repair"
    if re.match(r"(clkbuf|clkload|sram_clock_buffer|cts)", name):
        return "clock tree buffers"
    if name.startswith("hold"):
        return "hold cells"
    if re.match(r"(input|output)\d", name):
        return "port buffers"
    if master.startswith("TIE"):
        return "tie cells"
    return "repair buffers"


def census(base_path, stages):
    base = read_netlist(base_path)
    base_cells = sum(1 for n, (m, _) in base.items() if m != "sre_lane" and not m.startswith("fakeram"))
    columns = []
    prefixes = []
    for path in stages:
        placed = read_netlist(path)
        columns.append(collections.Counter(classify(n, m, base) for n, (m, _) in placed.items()))
        prefixes.append(collections.Counter(re.match(r"[A-Za-z]*", n).group(0) + "*" for n, (m, _) in placed.items()
                                            if n not in base and not re.match(r"(FILLER|DECAP|TAPCELL)", m)))
    order = ["synthesis", "logic restructured by repair", "repair buffers", "port buffers", "hold cells",
             "clock tree buffers", "tie cells"]
    rows = [[c, *(number(col.get(c, 0)) for col in columns)] for c in order]
    placed_total = [sum(col.get(c, 0) for c in order) for col in columns]
    rows.append(["placed cells without taps", *(number(t) for t in placed_total)])
    rows.append(["taps and end caps", *(number(col.get("taps and end caps", 0)) for col in columns)])
    rows.append(["cells of synthesis", *(number(base_cells) for _ in columns)])
    notes = [f"  added cells of {os.path.basename(path)} by name: " + ", ".join(f"{k} {number(v)}" for k, v in names.most_common(12))
             for path, names in zip(stages, prefixes)]
    return rows, notes, columns


rows, notes, top_columns = census(paths["top synthesis"], [paths["top placed"], paths["top tree"]])
table("Top cells by class", ["class", "3_place", "4_cts"], rows)
print("\n".join(notes))
rows, notes, lane_columns = census(paths["lane synthesis"], [paths["lane placed"], paths["lane final"]])
table("Lane cells by class", ["class", "3_place", "6_final"], rows)
print("\n".join(notes))

# Engine: the top after its tree and eight finished lanes
classes = [("cells of synthesis", ["synthesis", "logic restructured by repair"]),
           ("repeaters and repair buffers", ["repair buffers"]), ("hold cells", ["hold cells"]),
           ("pin buffers", ["port buffers"]), ("clock tree buffers", ["clock tree buffers"]), ("tie cells", ["tie cells"])]
engine = {label: (sum(top_columns[1].get(k, 0) for k in keys), LANES * sum(lane_columns[1].get(k, 0) for k in keys))
          for label, keys in classes}
whole = sum(a + b for a, b in engine.values())
rows = [[label, number(a), number(b), number(a + b), f"{100.0 * (a + b) / whole:.1f}%"] for label, (a, b) in engine.items()]
rows.append(["placed cells", number(sum(a for a, _ in engine.values())), number(sum(b for _, b in engine.values())), number(whole), ""])
table("Engine: top at 4_cts and eight lanes at 6_final", ["class", "top", "lanes", "engine", "share"], rows)

# Repeaters on the band's buses, from the placed top's DEF (positions and bit-level nets)
definition = open(paths["top placed def"]).read()
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", definition).group(1))
head, rest = definition.split("\nPINS", 1)
pin_text, rest = rest.split("\nEND PINS", 1)
net_text = rest.split("\nNETS", 1)[1].split("\nEND NETS")[0]
where = {}
for name, master, x, y, turn in re.findall(r"^\s+- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", head, re.M):
    where[plain(name)] = (int(x) / scale, int(y) / scale, turn, master)
pins = {}
for name, direction, x, y in re.findall(r"^\s+- (\S+) \+ NET .*?DIRECTION (\w+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", pin_text, re.M | re.S):
    pins[plain(name)] = (int(x) / scale, int(y) / scale, direction)
base_names = set(synthesis)


def lane_pin(lane_name, pin):
    x, y, turn, _ = where[lane_name]
    px, py = lane_pin_spot[pin]
    return (x + px, y + (lane_height - py if turn == "FS" else py))


def master_of(name):
    return where[name][3]


def added_buffer(name):
    return name in where and name not in base_names and re.match(r"(BUF|INV|HB)", master_of(name)) is not None


def position(name):
    return where[name][:2]


net_driver = {}
net_sinks = collections.defaultdict(list)
cell_outputs = collections.defaultdict(list)
lane_driver_bit = {}
for body in net_text.split(";"):
    found = re.match(r"\s*- (\S+)", body)
    if not found:
        continue
    net = plain(found.group(1))
    for cell, pin in re.findall(r"\( (\S+) (\S+) \)", body):
        cell, pin = plain(cell), plain(pin)
        if cell == "PIN":
            if pins[pin][2] == "INPUT":
                net_driver[net] = None
            continue
        master = master_of(cell)
        if output_pin(master, re.sub(r"\[\d+\]$", "", pin)):
            net_driver[net] = cell
            cell_outputs[cell].append(net)
            lane_driver_bit[net] = pin
        else:
            net_sinks[net].append((cell, pin))

# Buffer to buffer steps on chains: a buffer whose output drives exactly one other buffer
steps = []
for net, driver in net_driver.items():
    if driver and added_buffer(driver) and len(net_sinks[net]) == 1 and added_buffer(net_sinks[net][0][0]):
        a, b = position(driver), position(net_sinks[net][0][0])
        steps.append(abs(a[0] - b[0]) + abs(a[1] - b[1]))


# Trees of added buffers behind each register, pin or lane output, with their ends
def tree(net):
    count, ends, stack = 0, [], [net]
    while stack:
        current = stack.pop()
        if current in pins and current != net:
            ends.append(pins[current][:2])
        for sink, pin in net_sinks[current]:
            if added_buffer(sink):
                count += 1
                stack += cell_outputs[sink]
            elif master_of(sink) == "sre_lane":
                ends.append(lane_pin(sink, pin))
            else:
                ends.append(position(sink))
    return count, ends


# Each tree is put with the bus that it serves, and its span is the longest straight distance
# from its driver to one of its ends.
def bus(driver, net):
    if driver is None:
        name = re.sub(r"\[\d+\]", "", net)
        return {"nbr_in_data": "neighbor flits, pins to west registers", "nbr_in_side": "neighbor flits, pins to west registers",
                "loc_in_data": "local flits, south pins to band registers", "loc_in_side": "local flits, south pins to band registers",
                "scan_en": "scan enable"}.get(name, "other pins")
    if master_of(driver) == "sre_lane":
        pin = re.sub(r"\[\d+\]$", "", lane_driver_bit[net])
        if pin.startswith("out_"):
            return "lane results to east FIFOs or repeaters"
        if pin.startswith("nbr_credit"):
            return "credit messages, lanes to west"
        return "lane status and other lane outputs"
    found = flop_group.get(driver) or (next(iter(labels[driver])) if len(labels.get(driver, ())) == 1 else "logic")
    if found == "port registers" and driver not in flop_group:
        return "egress crossbar, FIFO entries to port registers"
    found = found.replace("to pins: ", "")
    return {
        "neighbor ingress, west edge": "neighbor flits, west registers onward",
        "neighbor repeater (lanes 2, 3, 6, 7)": "neighbor flits, repeaters to lanes",
        "local ingress": "local flits, band registers to lanes",
        "egress repeater (lanes 0, 1, 4, 5)": "lane results, repeaters to east FIFOs",
        "port registers": "port registers to east pins",
    }.get(found, "other logic")


step = statistics.median(sorted(steps))
spans = collections.defaultdict(lambda: [0, 0, 0.0, 0])
for net, driver in net_driver.items():
    if driver and added_buffer(driver):
        continue
    count, ends = tree(net)
    if count == 0:
        continue
    if driver is None:
        start = pins[net][:2]
    elif master_of(driver) == "sre_lane":
        start = lane_pin(driver, lane_driver_bit[net])
    else:
        start = position(driver)
    far = max([abs(start[0] - spot[0]) + abs(start[1] - spot[1]) for spot in ends if spot and start] or [0.0])
    entry = spans[bus(driver, net)]
    entry[0] += 1
    entry[1] += count
    entry[2] += far
    entry[3] += int(far // step)
rows = [[label, number(v[0]), number(round(v[2] / v[0])), number(round(v[2] / 1000)), number(v[3]), number(v[1])]
        for label, v in sorted(spans.items(), key=lambda item: -item[1][1])]
rows.append(["total", number(sum(v[0] for v in spans.values())), "", number(round(sum(v[2] for v in spans.values()) / 1000)),
             number(sum(v[3] for v in spans.values())), number(sum(v[1] for v in spans.values()))])
table(f"Added buffers of 3_place by bus (derived: span over the median step of {step:.1f} um)",
      ["bus", "nets", "mean span um", "span mm", "derived", "placed"], rows)
steps.sort()
print(f"\n  chain steps between added buffers: {number(len(steps))}, median {step:.1f} um, "
      f"quartiles {steps[len(steps) // 4]:.1f} and {steps[3 * len(steps) // 4]:.1f} um")
