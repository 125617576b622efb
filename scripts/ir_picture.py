#!/usr/bin/env python3
"""Pictures of the static IR map over the die, and the table of its worst points.

Within a lane the drop is the lane's own map, placed by the lane's orientation, plus the
drop that the top's map gives at that lane; elsewhere it is the top's map."""
import argparse
import csv
import json
import os
import struct
import sys
import zlib

import numpy
import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--lane", required=True, help="folder of the lane's map")
parser.add_argument("--top", help="folder of the top's map; without it the lane is drawn alone")
parser.add_argument("--images", required=True, help="folder of the pictures")
parser.add_argument("--prefix", default="ir", help="first part of each picture's name")
parser.add_argument("--table", required=True, help="reStructuredText file of the figures")
parser.add_argument("--limit", type=float, default=3.0, help="drop limit per rail over both levels, percent")
parser.add_argument("--width", type=int, default=1600, help="width of the map in pixels")
args = parser.parse_args()


def fail(message):
    sys.exit(f"ir_picture: {message}")


def read_map(folder):
    path = os.path.join(folder, "ir_map.json")
    if not os.path.exists(path):
        fail(f"no map summary {path}")
    with open(path) as source:
        summary = json.load(source)
    for key in ("die", "blocks", "nets", "supply_v", "commit"):
        if key not in summary:
            fail(f"{path} has no {key}; it was written by an older scripts/ir_map.tcl")
    summary["folder"] = folder
    return summary


def read_drops(summary, net):
    """Instance names, x, y and drop in volts of every instance pin on the net."""
    path = os.path.join(summary["folder"], summary["nets"][net]["map"])
    if not os.path.exists(path):
        fail(f"no voltage file {path}")
    names, xs, ys, volts = [], [], [], []
    with open(path) as source:
        rows = csv.reader(source)
        header = next(rows, None)
        if not header or header[0] != "Instance":
            fail(f"{path} is not a voltage file of the solver")
        for row in rows:
            names.append(row[0])
            xs.append(float(row[3]))
            ys.append(float(row[4]))
            volts.append(float(row[5]))
    if not names:
        fail(f"{path} holds no points")
    volts = numpy.array(volts)
    drops = summary["supply_v"] - volts if net == "VDD" else volts
    return names, numpy.array(xs), numpy.array(ys), drops


def place(xs, ys, block, lane_die):
    """Lane coordinates to the die's, by the lane's orientation within its box."""
    x0, y0, x1, y1 = block["box"]
    width = lane_die[2] - lane_die[0]
    height = lane_die[3] - lane_die[1]
    if abs((x1 - x0) - width) > 0.01 or abs((y1 - y0) - height) > 0.01:
        fail(f"{block['name']} is {x1 - x0:.3f} x {y1 - y0:.3f} um, the lane's map {width:.3f} x {height:.3f} um")
    local_x = xs - lane_die[0]
    local_y = ys - lane_die[1]
    orient = block["orient"]
    flip_x = orient in ("MY", "R180")
    flip_y = orient in ("MX", "R180")
    if orient not in ("R0", "MX", "MY", "R180"):
        fail(f"{block['name']} has orientation {orient}, which the picture does not place")
    return (x1 - local_x if flip_x else x0 + local_x), (y1 - local_y if flip_y else y0 + local_y)


# Colours: dark blue through green and yellow to red
STOPS = numpy.array([[0.00, 30, 40, 140], [0.25, 20, 120, 220], [0.50, 40, 180, 90],
                     [0.75, 240, 210, 40], [1.00, 200, 30, 30]])


def colour(fraction):
    fraction = numpy.clip(fraction, 0.0, 1.0)
    return numpy.stack([numpy.interp(fraction, STOPS[:, 0], STOPS[:, channel]) for channel in (1, 2, 3)], axis=-1)


# KLayout's font has capitals only, so the m of mV is drawn from this pattern
SMALL_M = numpy.array([[1, 1, 0, 1, 0], [1, 0, 1, 0, 1], [1, 0, 1, 0, 1], [1, 0, 1, 0, 1], [1, 0, 1, 0, 1]], dtype=bool)


def glyphs(text, pixel):
    """Bitmap of a text line, pixel um of KLayout's font a pixel (0.6 um a character, 0.8 um high)."""
    small_at = [index for index in range(len(text)) if text[index:index + 2] == "mV"]
    shown = "".join(" " if index in small_at else character for index, character in enumerate(text))
    region = kdb.TextGenerator.default_generator().text(shown + " ", 0.001, 1.0)
    step = int(round(pixel * 1000))
    columns = max(1, int(round(0.6 * (len(text) + 1) / pixel)))
    rows = 1000 // step
    grid = region.rasterize(kdb.Point(0, -100), kdb.Vector(step, step), columns, rows)
    bitmap = numpy.array(grid)[::-1] > 0.4 * step * step
    size = max(1, int(round(0.1 / pixel)))
    small = numpy.kron(SMALL_M, numpy.ones((size, size), dtype=bool))
    baseline = rows - int(round(0.1 / pixel))
    for index in small_at:
        left = int(round(0.6 * index / pixel))
        height, width = small.shape
        bitmap[baseline - height:baseline, left:left + width] |= small[:, :min(width, columns - left)]
    return bitmap


def write_text(image, text, x, y, pixel=0.0625, ink=(0, 0, 0)):
    bitmap = glyphs(text, pixel)
    height, width = bitmap.shape
    height = min(height, image.shape[0] - y)
    width = min(width, image.shape[1] - x)
    if height > 0 and width > 0:
        image[y:y + height, x:x + width][bitmap[:height, :width]] = ink
    return bitmap.shape[1]


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as target:
        target.write(b"\x89PNG\r\n\x1a\n")
        target.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        target.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        target.write(chunk(b"IEND", b""))


def nice_ceiling(value):
    for step in (0.1, 0.2, 0.25, 0.5, 1.0, 2.0, 2.5, 5.0, 10.0, 20.0, 25.0, 50.0):
        if value <= 5 * step:
            return 5 * step
    return value


def draw(path, title, die, points, outlines, supply, net, painted_points):
    """points: x, y, drop in volts; outlines: (box, label, weight); painted_points: mask of the points to paint."""
    xs, ys, drops = (values[painted_points] for values in points)
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    scale = args.width / die_width
    map_width = args.width
    map_height = int(round(die_height * scale))
    left, top = 20, 70
    bar_left = left + map_width + 40
    image = numpy.full((top + map_height + 30, bar_left + 360, 3), 255, dtype=numpy.uint8)

    # Each pixel shows the largest drop of the points in it; empty pixels take the largest
    # of their filled neighbours, a few pixels out, so that thin gaps between rows close.
    columns = numpy.clip(((xs - die[0]) * scale).astype(int), 0, map_width - 1)
    rows = numpy.clip(((die[3] - ys) * scale).astype(int), 0, map_height - 1)
    field = numpy.full((map_height, map_width), -1.0)
    numpy.maximum.at(field, (rows, columns), drops)
    for _ in range(3):
        empty = field < 0
        if not empty.any():
            break
        grown = field.copy()
        grown[1:, :] = numpy.maximum(grown[1:, :], field[:-1, :])
        grown[:-1, :] = numpy.maximum(grown[:-1, :], field[1:, :])
        grown[:, 1:] = numpy.maximum(grown[:, 1:], field[:, :-1])
        grown[:, :-1] = numpy.maximum(grown[:, :-1], field[:, 1:])
        field = numpy.where(empty, grown, field)
    full_scale = nice_ceiling(drops.max() * 1e3) / 1e3
    painted = colour(field / full_scale)
    painted[field < 0] = (225, 225, 225)
    image[top:top + map_height, left:left + map_width] = painted.astype(numpy.uint8)

    # Outlines
    def frame(box, weight, ink):
        x0 = left + int(round((box[0] - die[0]) * scale))
        x1 = left + int(round((box[2] - die[0]) * scale)) - 1
        y0 = top + int(round((die[3] - box[3]) * scale))
        y1 = top + int(round((die[3] - box[1]) * scale)) - 1
        image[y0:y0 + weight, x0:x1 + 1] = ink
        image[y1 - weight + 1:y1 + 1, x0:x1 + 1] = ink
        image[y0:y1 + 1, x0:x0 + weight] = ink
        image[y0:y1 + 1, x1 - weight + 1:x1 + 1] = ink
        return x0, y0

    for box, label, weight in outlines:
        x0, y0 = frame(box, weight, (0, 0, 0) if weight > 1 else (90, 90, 90))
        if label:
            write_text(image, label, x0 + 6, y0 + 6, 0.05)
    frame(die, 3, (0, 0, 0))

    # Scale: mV on the left of the bar, percent of the supply on the right
    bar_top, bar_height = top, map_height
    ramp = colour(numpy.linspace(1.0, 0.0, bar_height))
    image[bar_top:bar_top + bar_height, bar_left:bar_left + 30] = ramp[:, None, :].astype(numpy.uint8)
    for tick in range(6):
        value = full_scale * tick / 5
        y = bar_top + int(round((1 - tick / 5) * (bar_height - 1)))
        image[y, bar_left + 30:bar_left + 40] = (0, 0, 0)
        write_text(image, f"{value * 1e3:.2f} mV  {100 * value / supply:.3f}%", bar_left + 44, max(0, y - 6), 0.0625)
    write_text(image, f"drop of {net}", bar_left, top - 22, 0.0625)

    write_text(image, title[0], left, 8, 0.05)
    write_text(image, title[1], left, 32, 0.0625)
    write_png(path, image)


def worst_per_region(names, xs, ys, drops, regions, count):
    """The worst point of each region, worst first: (drop, x, y, region, instance)."""
    best = {}
    for index in numpy.argsort(-drops):
        region = regions[index]
        if region not in best:
            best[region] = (drops[index], xs[index], ys[index], region, names[index])
        if len(best) >= count:
            break
    return sorted(best.values(), key=lambda point: -point[0])


lane = read_map(args.lane)
top = read_map(args.top) if args.top else None
supply = lane["supply_v"]
os.makedirs(args.images, exist_ok=True)
figures = {}
pictures = []
for net in ("VDD", "VSS"):
    lane_names, lane_x, lane_y, lane_drop = read_drops(lane, net)
    sram_boxes = [block for block in lane["blocks"] if block["master"] != "sre_lane"]
    if top is None:
        # The lane alone, in its own coordinates
        die = lane["die"]
        outlines = [(block["box"], "", 1) for block in sram_boxes]
        points = (lane_x, lane_y, lane_drop)
        regions = ["sre_lane"] * len(lane_names)
        names = lane_names
        worst = []
        seen = set()
        for index in numpy.argsort(-lane_drop):
            if lane_names[index] in seen:
                continue
            seen.add(lane_names[index])
            worst.append((lane_drop[index], lane_x[index], lane_y[index], "sre_lane", lane_names[index]))
            if len(worst) == 5:
                break
        where = f"sre_lane {os.path.basename(lane['database'])}, commit {lane['commit']}, {lane['date']}"
    else:
        top_names, top_x, top_y, top_drop = read_drops(top, net)
        die = top["die"]
        lanes = [block for block in top["blocks"] if block["master"] == "sre_lane"]
        if not lanes:
            fail(f"the top's map {top['folder']} places no lane")
        lane_names_at_top = {block["name"] for block in lanes}
        at_lane = {}
        for name, drop in zip(top_names, top_drop):
            if name in lane_names_at_top:
                at_lane[name] = max(drop, at_lane.get(name, 0.0))

        # The lane rows of the top's map are the lanes' loads, and the lanes' maps stand in for them
        own = numpy.array([name not in lane_names_at_top for name in top_names])
        xs, ys, drops = [top_x[own]], [top_y[own]], [top_drop[own]]
        names = [name for name, kept in zip(top_names, own) if kept]
        regions = ["top"] * len(names)
        outlines = []
        for block in lanes:
            if block["name"] not in at_lane:
                fail(f"the top's {net} map gives no drop at {block['name']}")
            placed_x, placed_y = place(lane_x, lane_y, block, lane["die"])
            xs.append(placed_x)
            ys.append(placed_y)
            drops.append(lane_drop + at_lane[block["name"]])
            names += lane_names
            regions += [block["name"]] * len(lane_names)
            outlines.append((block["box"], block["name"].replace("u_lane", "lane "), 2))
            for sram in sram_boxes:
                corner_x, corner_y = place(numpy.array(sram["box"][0:3:2]), numpy.array(sram["box"][1:4:2]), block, lane["die"])
                outlines.append(([min(corner_x), min(corner_y), max(corner_x), max(corner_y)], "", 1))
        points = (numpy.concatenate(xs), numpy.concatenate(ys), numpy.concatenate(drops))
        worst = worst_per_region(names, *points, regions, 5)
        figures.setdefault("lane_at_top", {})[net] = at_lane
        where = (f"larvikite_sre {os.path.basename(top['database'])}, commit {top['commit']}, {top['date']}, "
                 f"with sre_lane {os.path.basename(lane['database'])}, commit {lane['commit']}")
    picture = os.path.join(args.images, f"{args.prefix}_{net.lower()}.png")
    title = (f"{net}, static drop at 1.25 x full load, SRAMs at 2.5 mW",
             f"{where}")
    # An SRAM is one point at its middle, so it is drawn as an outline alone
    srams = {block["name"] for block in sram_boxes}
    painted_points = numpy.array([name not in srams for name in names])
    draw(picture, title, die, points, outlines, supply, net, painted_points)
    pictures.append(picture)
    figures[net] = {"worst": worst, "max": float(points[2].max())}
    print(f"ir_picture: {net} worst {1e3 * points[2].max():.3f} mV ({100 * points[2].max() / supply:.3f}%), {picture}")


# Table
def percent(volts):
    return 100.0 * volts / supply


def run_line(summary, name):
    changed = summary.get("changed_files", 0)
    state = f", {changed} files changed from it" if changed else ""
    return (f"   * - {name}\n     - ``{summary['database']}``\n     - {summary['commit']}{state}\n"
            f"     - {summary['date']}\n     - {1e3 * summary['load_w']:.2f} mW\n")


lines = [f".. Generated by scripts/ir_picture.py from {os.path.join(args.lane, 'ir_map.json')}"
         + (f" and {os.path.join(args.top, 'ir_map.json')}" if top else "") + "; do not edit.", "",
         ".. list-table:: Maps", "   :header-rows: 1", "",
         "   * - level\n     - database\n     - commit\n     - date\n     - load at 1.25 x full load"]
lines.append(run_line(lane, "``sre_lane``").rstrip("\n"))
if top:
    lines.append(run_line(top, "``larvikite_sre``").rstrip("\n"))
else:
    lines.append("   * - ``larvikite_sre``\n     - not mapped (``make ir-report`` once the top's final database exists)\n"
                 "     -\n     -\n     -")
lines += ["", ".. list-table:: Worst drop per rail at 1.25 x full load, percent of 0.7 V", "   :header-rows: 1", "",
          "   * - rail\n     - lane (share 0.5%)\n     - top (share 2.5%)\n     - top + lane (limit 3%)\n"
          "     - worst point of the combined map"]
status = "PASS"
for net in ("VDD", "VSS"):
    lane_pct = lane["nets"][net]["worst_pct"]
    lane_cell = f"{lane['nets'][net]['worst_mv']:.2f} mV, {lane_pct:.3f}%"
    if top:
        top_pct = top["nets"][net]["worst_pct"]
        both = lane_pct + top_pct
        verdict = "meets" if both <= args.limit else "misses"
        if both > args.limit:
            status = "FAIL"
        top_cell = f"{top['nets'][net]['worst_mv']:.2f} mV, {top_pct:.3f}%"
        both_cell = f"{both:.3f}%, {verdict} the limit"
        combined = f"{1e3 * figures[net]['max']:.2f} mV, {percent(figures[net]['max']):.3f}%"
    else:
        top_cell = both_cell = combined = "not mapped"
    lines.append(f"   * - {net}\n     - {lane_cell}\n     - {top_cell}\n     - {both_cell}\n     - {combined}")
lines += ["", ".. list-table:: Worst points" + (" of each level, die coordinates" if top else ", lane coordinates"),
          "   :header-rows: 1", "",
          "   * - rail\n     - drop\n     - x, y (um)\n     - level\n     - instance"]
for net in ("VDD", "VSS"):
    for drop, x, y, region, name in figures[net]["worst"]:
        level = "top" if region == "top" else ("lane" if region == "sre_lane" else f"lane ``{region}``")
        instance = name.replace("\\", "")
        lines.append(f"   * - {net}\n     - {1e3 * drop:.2f} mV, {percent(drop):.3f}%\n     - {x:.1f}, {y:.1f}\n"
                     f"     - {level}\n     - ``{instance}``")
with open(args.table, "w") as target:
    target.write("\n".join(lines) + "\n")
print(f"ir_picture: {args.table}, pictures {', '.join(pictures)}")
if status != "PASS":
    fail("top and lane together miss the limit on a rail")
