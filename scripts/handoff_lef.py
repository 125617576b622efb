"""The top's LEF abstract for a chip router: signal pins checked against the edges of the
interface specification and the pin layers of the settings, supply pins cut to the bump pads
on the grid's pin layer, and obstructions over the whole outline on every layer the abstract
occupies, with a notch at each pin.

Run with KLayout's Python module: python handoff_lef.py --lef ABSTRACT.lef --tech-lef TECH.lef
--settings settings.tcl --interface interface.rst --out OUT.lef
"""

import argparse
import re
import sys

import klayout.db as db

DBU = 1000
RECT = re.compile(r"^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;")
EDGES = ("west", "east", "south", "north")


def microns(value):
    return f"{value / DBU:.3f}".rstrip("0").rstrip(".")


def box_of(match):
    return db.Box(*(round(float(match.group(index)) * DBU) for index in range(1, 5)))


def setting(text, name):
    match = re.search(rf"^set {name} (\{{[^}}]*\}}|\S+)", text, re.M)
    if not match:
        sys.exit(f"handoff_lef: no {name} in the settings")
    return match.group(1).strip("{}").split()


def edge_ports(text):
    """{port: edge} from the top-level tables whose caption names an edge."""
    ports = {}
    edge = None
    for line in text.split("\n"):
        caption = re.match(r"^\.\. list-table::.*\((\w+) edge\)", line)
        if caption:
            edge = caption.group(1)
            continue
        if line.startswith(".. ") or (line and not line.startswith(" ")):
            edge = None
        cell = re.match(r"^   \* - ``(\w+)``\s*$", line)
        if edge and cell:
            ports[cell.group(1)] = edge
    if not ports:
        sys.exit("handoff_lef: no ports with an edge in the interface specification")
    return ports


def clearances(path):
    """Widest spacing that each routing layer of the technology asks for, in database units."""
    found = {}
    layer = None
    for line in open(path):
        words = line.split("#")[0].split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
        elif layer and words[:1] == ["SPACING"] and len(words) >= 2:
            found[layer] = max(found.get(layer, 0), round(float(words[1]) * DBU))
        elif layer and words[:1] == ["WIDTH"] and len(words) > 3:
            values = [float(word) for word in words[2:] if re.fullmatch(r"[0-9.]+", word)]
            if not values:
                continue
            found[layer] = max(found.get(layer, 0), round(max(values) * DBU))
    return found


def bump_sites(settings, width, height):
    """{net: [(x, y)]} of the bump centres, as the grid's bump array places them, in microns."""
    pitch, offset, pad = (float(setting(settings, name)[0]) for name in ("bump_pitch", "bump_offset", "bump_pad"))
    if abs(pitch - 2 * offset) > 1e-6:
        sys.exit("handoff_lef: the other rail's bumps must sit halfway between")
    columns = int((width - pad) // offset) + 1
    rows = int((height - pad) // offset) + 1
    x0 = round((width - (columns - 1) * offset) / 2 * DBU) / DBU
    y0 = round((height - (rows - 1) * offset) / 2 * DBU) / DBU
    sites = {"VDD": [], "VSS": []}
    for column in range(columns):
        for row in range(column % 2, rows, 2):
            sites["VSS" if column % 2 else "VDD"].append((x0 + column * offset, y0 + row * offset))
    return sites, pad


def parse(lines):
    """Head lines, pins [(name, lines, {layer: [box]}, use)], obstructions {layer: [box]}, tail lines."""
    head, pins, obstructions, tail = [], [], {}, []
    index = 0
    while index < len(lines) and not re.match(r"^\s*(PIN|OBS)\b", lines[index]):
        head.append(lines[index])
        index += 1
    while index < len(lines):
        line = lines[index]
        words = line.split()
        if words[:1] == ["PIN"]:
            name = words[1]
            block, shapes, use, layer = [], {}, "SIGNAL", None
            while True:
                line = lines[index]
                block.append(line)
                words = line.split()
                if words[:1] == ["USE"]:
                    use = words[1]
                elif words[:1] == ["LAYER"]:
                    layer = words[1]
                elif RECT.match(line):
                    shapes.setdefault(layer, []).append(box_of(RECT.match(line)))
                index += 1
                if words[:2] == ["END", name]:
                    break
            pins.append((name, block, shapes, use))
        elif words[:1] == ["OBS"]:
            layer = None
            index += 1
            while lines[index].split() != ["END"]:
                words = lines[index].split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif RECT.match(lines[index]):
                    obstructions.setdefault(layer, []).append(box_of(RECT.match(lines[index])))
                index += 1
            index += 1
        else:
            tail = lines[index:]
            break
    return head, pins, obstructions, tail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--interface", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = open(args.lef).read().split("\n")
    head, pins, obstructions, tail = parse(lines)
    size = next((re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", line) for line in head if "SIZE" in line), None)
    if not size or not pins or not obstructions:
        sys.exit(f"handoff_lef: {args.lef} lacks a size, pins or obstructions")
    width, height = float(size.group(1)), float(size.group(2))
    outline = db.Box(0, 0, round(width * DBU), round(height * DBU))
    settings = open(args.settings).read()
    layers = {edge: setting(settings, "horizontal_pin_layers") if edge in ("west", "east")
              else setting(settings, "vertical_pin_layers") for edge in EDGES}
    supply_nets = setting(settings, "supply_nets")
    grid_layer = setting(settings, "grid_pin_layer")[0]
    spacing = clearances(args.tech_lef)
    faults = []

    # Signal pins on their edge and layers
    edges = edge_ports(open(args.interface).read())
    seen = set()
    for name, block, shapes, use in pins:
        if use in ("POWER", "GROUND"):
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        seen.add(base)
        edge = edges.get(base)
        if edge is None:
            faults.append(f"pin {name} is in no table of the interface specification")
            continue
        boxes = [(layer, box) for layer, found in shapes.items() for box in found]
        touches = {"west": lambda box: box.left == 0, "east": lambda box: box.right == outline.right,
                   "south": lambda box: box.bottom == 0, "north": lambda box: box.top == outline.top}[edge]
        if not boxes or not all(layer in layers[edge] and touches(box) for layer, box in boxes):
            faults.append(f"pin {name} is not on the {edge} edge on {'/'.join(layers[edge])}: "
                          + ", ".join(f"{layer} {box.to_dtype(1.0 / DBU)}" for layer, box in boxes))
    for base in sorted(set(edges) - seen):
        faults.append(f"port {base} of the interface specification has no pin")

    # Supply pins cut to the bump pads
    sites, pad = bump_sites(settings, width, height)
    half = round(pad / 2 * DBU)
    output_pins = []
    for name, block, shapes, use in pins:
        if use not in ("POWER", "GROUND"):
            output_pins.append(("\n".join(block), shapes))
            continue
        if name not in sites:
            faults.append(f"supply pin {name} has no bumps")
            continue
        straps = db.Region(shapes.get(grid_layer, []))
        if straps.is_empty():
            faults.append(f"supply pin {name} has no shape on {grid_layer}")
            continue
        cut = {}
        for x, y in sites[name]:
            square = db.Region(db.Box(round(x * DBU) - half, round(y * DBU) - half, round(x * DBU) + half, round(y * DBU) + half))
            under = (straps & square).merged()
            if under.is_empty():
                faults.append(f"bump of {name} at {x:.3f} {y:.3f} has no {grid_layer} strap of its net under it")
            cut.setdefault(grid_layer, []).extend(polygon.bbox() for polygon in under.each())
        text = block[:block.index(next(line for line in block if line.split()[:1] == ["PORT"]))]
        text += ["    PORT", f"      LAYER {grid_layer} ;"]
        text += [f"        RECT  {microns(box.left)} {microns(box.bottom)} {microns(box.right)} {microns(box.top)} ;"
                 for box in cut.get(grid_layer, [])]
        text += ["    END", f"  END {name}"]
        output_pins.append(("\n".join(text), cut))
    for net in supply_nets:
        if net not in [name for name, _, _, use in pins if use in ("POWER", "GROUND")]:
            faults.append(f"no supply pin {net} in {args.lef}")

    # Obstructions: the outline on every occupied layer, less each pin with its spacing
    pin_shapes = {}
    for _, shapes in output_pins:
        for layer, boxes in shapes.items():
            pin_shapes.setdefault(layer, []).extend(boxes)
    obstruction_text = ["  OBS"]
    for layer in obstructions:
        region = db.Region(outline)
        if layer in pin_shapes:
            region -= db.Region(pin_shapes[layer]).sized(spacing.get(layer, 0))
        obstruction_text.append(f"    LAYER {layer} ;")
        for polygon in region.merged().each():
            for piece in polygon.decompose_trapezoids():
                if not piece.is_box():
                    faults.append(f"the obstruction on {layer} has a shape that is no rectangle")
                box = piece.bbox()
                obstruction_text.append(f"     RECT  {microns(box.left)} {microns(box.bottom)} {microns(box.right)} {microns(box.top)} ;")
    obstruction_text.append("  END")
    low, high = (int(layer[1:]) for layer in setting(settings, "signal_layers")[0].split("-"))
    for layer in [f"M{number}" for number in range(1, high + 1)]:
        if layer not in obstructions:
            faults.append(f"no obstruction on {layer}, where the block has signals or cells")

    for fault in faults:
        print(f"handoff_lef: FAIL {fault}")
    if faults:
        sys.exit(1)
    with open(args.out, "w") as channel:
        channel.write(f"# Written by scripts/handoff_lef.py from {args.lef}\n")
        channel.write("\n".join(head + [text for text, _ in output_pins] + obstruction_text + tail))
    supply = ", ".join(f"{net} {len(sites[net])} bumps" for net in supply_nets)
    print(f"handoff_lef: {args.out}, {len(pins) - len(supply_nets)} signal pins on their edges, {supply}, "
          f"obstructions on {' '.join(obstructions)}")


if __name__ == "__main__":
    main()
