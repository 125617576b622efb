#!/usr/bin/env python3
"""Top's copy of the lane abstract with its obstructions kept off the lane's pins."""

import argparse
import re
import sys

# Room between the obstruction of a pin layer and the lane's pins on it, in microns
PIN_CLEARANCE = 0.072

RECT = re.compile(r"^(\s*RECT\s+)([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)(\s*;.*)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    lines = open(args.source).read().split("\n")
    size = next(re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", line) for line in lines if "SIZE" in line)
    width, height = float(size.group(1)), float(size.group(2))

    # Lowest edge of the signal pins on each layer; supply pins are left out
    pin_bottom = {}
    use = None
    layer = None
    in_obstruction = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            use = "SIGNAL"
        elif words[0] == "USE":
            use = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "RECT" and not in_obstruction and use == "SIGNAL":
            match = RECT.match(line)
            bottom = float(match.group(3))
            pin_bottom[layer] = min(pin_bottom.get(layer, height), bottom)
    if not pin_bottom:
        sys.exit("lane_lef: no signal pins in " + args.source)
    if any(bottom < height / 2 for bottom in pin_bottom.values()):
        sys.exit("lane_lef: pins below the lane's north edge are not handled")

    # Obstructions clipped to the outline, and on a pin layer ended short of the pins
    output = []
    in_obstruction = False
    clipped = 0
    for line in lines:
        words = line.split()
        if words and words[0] == "OBS":
            in_obstruction = True
        elif words and words[0] == "END" and in_obstruction and len(words) == 1:
            in_obstruction = False
        elif in_obstruction and words and words[0] == "LAYER":
            layer = words[1]
        elif in_obstruction and words and words[0] == "RECT":
            match = RECT.match(line)
            x0, y0, x1, y1 = (float(match.group(index)) for index in range(2, 6))
            top = height
            if layer in pin_bottom:
                top = pin_bottom[layer] - PIN_CLEARANCE
            box = (max(x0, 0.0), max(y0, 0.0), min(x1, width), min(y1, top))
            if box != (x0, y0, x1, y1):
                clipped += 1
            line = "%s%.3f %.3f %.3f %.3f%s" % (match.group(1), *box, match.group(6))
        output.append(line)

    with open(args.target, "w") as channel:
        channel.write("# Written by flow/larvikite_sre/lane_lef.py from %s\n" % args.source)
        channel.write("\n".join(output))
    print("lane_lef: %d obstructions clipped, pin layers %s" % (clipped, ", ".join(sorted(pin_bottom))))


if __name__ == "__main__":
    main()
