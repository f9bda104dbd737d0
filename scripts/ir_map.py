#!/usr/bin/env python3
# IR drop map of one supply net

import argparse
import csv
import json
import math
import os
import struct
import sys
import tempfile
import zlib

import numpy as np

parser = argparse.ArgumentParser(
    description="Draws the static drop of one net from a voltage file. With --odb (run it with "
    "'openroad -python') it outlines the hard macros and labels each lane with the drop at its pins; "
    "with --solve it first analyses the net's grid itself and writes the voltage file.")
parser.add_argument("voltages", help="voltage file of one net (ir/NET.voltage.csv), or the one to write with --solve")
parser.add_argument("png", help="picture to write")
parser.add_argument("--net", help="the net; default: the voltage file's name up to its first dot")
parser.add_argument("--ground", action="store_true", help="the net is a ground, whose drop is its rise")
parser.add_argument("--supply", type=float, default=0.7, help="the net's voltage in the analysis, V")
parser.add_argument("--base", type=float, default=0.63, help="supply that the percentages refer to, V")
parser.add_argument("--scale", type=float, help="current scale over the analysed workload")
parser.add_argument("--scale-json", help="take the scale from this output of ir_total.py")
parser.add_argument("--full-scale", type=float, default=3.0, help="drop in percent of --base drawn red")
parser.add_argument("--odb", help="database of the level, for the outline and the hard macros")
parser.add_argument("--title", help="level named in the title")
parser.add_argument("--source", help="analysis named in the title; default: the voltage file")
parser.add_argument("--width", type=int, default=880, help="long side of the map, pixels")
parser.add_argument("--solve", action="store_true", help="analyse the grid of --net on --odb first")
parser.add_argument("--sources", help="with --solve: TOML file with power.sources of the net; default: its pins")
parser.add_argument("--instances", help="with --solve: the sign-off's power/instances.tsv")
parser.add_argument("--macro-report", action="append", default=[], metavar="MASTER=REPORT",
                    help="with --solve: each instance of MASTER draws the power_mw of this report.json")
args = parser.parse_args()

net_name = args.net or os.path.basename(args.voltages).split(".")[0]
ground = args.ground or net_name == "VSS"
if args.scale is not None and args.scale_json:
    sys.exit("ir_map: give --scale or --scale-json, not both")
scale = 1.25 if args.scale is None else args.scale
if args.scale_json:
    with open(args.scale_json) as handle:
        scale = float(json.load(handle)["scale"])

# Read the database
die = None
macros = []
keepouts = []
if args.odb:
    try:
        from openroad import Design, Tech
    except ImportError:
        sys.exit("ir_map: --odb needs 'openroad -python'")
    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    area = block.getDieArea()
    die = (area.xMin() / dbu, area.yMin() / dbu, area.xMax() / dbu, area.yMax() / dbu)
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        box = inst.getBBox()
        supply_nets = {iterm.getMTerm().getName(): iterm.getNet().getName() for iterm in inst.getITerms()
                       if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is not None}
        macros.append({"name": inst.getName(), "master": master.getName(), "nets": supply_nets,
                       "box": (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)})
    macros.sort(key=lambda macro: (macro["box"][0], macro["box"][1]))
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is not None and box.getTechLayer().getRoutingLevel() == 1:
            keepouts.append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
    print(f"ir_map: {block.getName()} from {args.odb}, {len(macros)} hard macros", flush=True)

# Analyse the grid
#
# The layers get the kit's resistance, as the sign-off's own analysis does:
# set_layer_rc per micron times the layer's minimum width, M7's for M8 and M9.
if args.solve:
    if not args.odb or not args.instances:
        sys.exit("ir_map: --solve needs --odb and --instances")
    import tomllib
    db_tech = design.getTech().getDB().getTech()
    ohms = {"M1": 1.268, "M2": 0.832, "M3": 0.654, "M4": 0.487, "M5": 0.463, "M6": 0.38, "M7": 0.401,
            "M8": 0.401, "M9": 0.401, "V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8,
            "V6": 8.2, "V7": 8.2, "V8": 6.3, "V9": 6.3}
    for layer, value in ohms.items():
        db_tech.findLayer(layer).setResistance(value)

    # Set every net's voltage and every instance's power
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            volts = 0.0 if net.getSigType() == "GROUND" else args.supply
            design.evalTclString(f"set_pdnsim_net_voltage -net {net.getName()} -voltage {volts}")
    watts = {}
    with open(args.instances, newline="") as handle:
        rows = csv.reader(handle, delimiter="\t")
        next(rows)
        for number, row in enumerate(rows, start=2):
            try:
                if float(row[5]) > 0.0:
                    watts[row[0]] = float(row[5])
            except (ValueError, IndexError):
                sys.exit(f"ir_map: {args.instances} line {number} cannot be read: {row}")
    for item in args.macro_report:
        master, _, path = item.partition("=")
        with open(path) as handle:
            milliwatts = float(json.load(handle)["figures"]["power_mw"])
        for macro in macros:
            if macro["master"] == master:
                watts[macro["name"]] = milliwatts / 1000
        print(f"ir_map: each {master} draws {milliwatts:.3f} mW ({path})", flush=True)
    # The power table writes names without the netlist's escapes.
    matched = 0
    for inst in block.getInsts():
        name = inst.getName().replace("\\", "")
        if name in watts:
            design.evalTclString(f"set_pdnsim_inst_power -inst {{{inst.getName()}}} -power {watts[name]}")
            matched += 1
    if matched != len(watts):
        sys.exit(f"ir_map: {len(watts) - matched} instances of {args.instances} are not in {args.odb}")
    print(f"ir_map: {matched} instances draw {1000 * sum(watts.values()):.2f} mW in all", flush=True)

    # Feed the net at its bumps, or else at its pins
    feed = ""
    if args.sources:
        with open(args.sources, "rb") as handle:
            points = tomllib.load(handle).get("power", {}).get("sources", {}).get(net_name, [])
        if not points:
            sys.exit(f"ir_map: {args.sources} has no power.sources.{net_name}")
        source_file = tempfile.NamedTemporaryFile("w", suffix=".loc", delete=False)
        for layer, x, y in points:
            source_file.write(f"{x}, {y}, 1.8, {0.0 if ground else args.supply}\n")
        source_file.close()
        feed = f"-vsrc {source_file.name}"
        print(f"ir_map: {net_name} fed at {len(points)} points of {args.sources}", flush=True)
    design.evalTclString(f"analyze_power_grid -net {net_name} {feed} -voltage_file {args.voltages}")
    if args.sources:
        os.unlink(source_file.name)

    # Add the grid's nodes to the voltage file
    pdn = design.getPDNSim()
    scene = pdn.getLastAnalyzedCorner()
    net = block.findNet(net_name)
    nodes = 0
    with open(args.voltages, "a") as out:
        for layer in db_tech.getLayers():
            if layer.getRoutingLevel() == 0:
                continue
            for point, drop in pdn.getIRDropForLayer(net, scene, layer).items():
                volts = drop if ground else args.supply - drop
                out.write(f",,{layer.getName()},{point.x() / dbu:.4f},{point.y() / dbu:.4f},{volts:.6f}\n")
                nodes += 1
    print(f"ir_map: {nodes} grid nodes added to {args.voltages}", flush=True)

# Read the voltages
xs, ys, drops = [], [], []
at_pins = {}
with open(args.voltages, newline="") as handle:
    rows = csv.reader(handle)
    header = [field.strip().lower() for field in next(rows, [])]
    needed = ["instance", "x location", "y location", "voltage"]
    if any(name not in header for name in needed):
        sys.exit(f"ir_map: {args.voltages} has columns {header}, expected {needed}")
    column_i, column_x, column_y, column_v = (header.index(name) for name in needed)
    macro_names = {macro["name"] for macro in macros}
    for line, row in enumerate(rows, start=2):
        try:
            x, y, volts = float(row[column_x]), float(row[column_y]), float(row[column_v])
        except (ValueError, IndexError):
            sys.exit(f"ir_map: {args.voltages} line {line} cannot be read: {row}")
        drop = 1000 * scale * (volts if ground else args.supply - volts)
        if row[column_i] in macro_names:
            at_pins[row[column_i]] = max(drop, at_pins.get(row[column_i], -1.0))
            continue
        xs.append(x)
        ys.append(y)
        drops.append(drop)
if not drops and not at_pins:
    sys.exit(f"ir_map: {args.voltages} holds no voltage")
xs, ys, drops = np.array(xs), np.array(ys), np.array(drops)
print(f"ir_map: {len(drops)} points and {len(at_pins)} macro pins from {args.voltages}", flush=True)

full_mv = 10 * args.full_scale * args.base
candidates = [(drop, f"{name} pins") for name, drop in at_pins.items()]
if len(drops):
    index = int(np.argmax(drops))
    candidates.append((drops[index], f"({xs[index]:.1f}, {ys[index]:.1f}) um"))
worst = max(candidates, key=lambda item: item[0])
print(f"ir_map: worst {worst[0]:.2f} mV ({worst[0] / (10 * args.base):.2f}% of {args.base} V) at {worst[1]}, "
      f"{scale:.3f} times the analysed currents", flush=True)

# 5 x 7 glyphs, one hex pair a row, five bits wide
GLYPHS = {
    " ": "00000000000000", ".": "0000000000000C", ",": "00000000000C04", ":": "000C0C000C0C00", "%": "18190204081303",
    "(": "02040808080402", ")": "08040202020408", "-": "000000001F0000", "+": "0004041F040400", "/": "00010204081000",
    "=": "00001F001F0000", "_": "0000000000001F", "0": "0E11131519110E", "1": "040C040404040E", "2": "0E11010204081F",
    "3": "1F02040201110E", "4": "02060A121F0202", "5": "1F101E0101110E", "6": "0608101E11110E", "7": "1F010204080808",
    "8": "0E11110E11110E", "9": "0E11110F01020C", "A": "0E1111111F1111", "B": "1E11111E11111E", "C": "0E11101010110E",
    "D": "1C12111111121C", "E": "1F10101E10101F", "F": "1F10101E101010", "G": "0E11101711110F", "H": "1111111F111111",
    "I": "0E04040404040E", "J": "0702020202120C", "K": "11121418141211", "L": "1010101010101F", "M": "111B1515111111",
    "N": "11111915131111", "O": "0E11111111110E", "P": "1E11111E101010", "Q": "0E11111115120D", "R": "1E11111E141211",
    "S": "0F10100E01011E", "T": "1F040404040404", "U": "1111111111110E", "V": "11111111110A04", "W": "1111111515150A",
    "X": "11110A040A1111", "Y": "1111110A040404", "Z": "1F01020408101F", "a": "00000E010F110F", "b": "1010161911111E",
    "c": "00000E1010110E", "d": "01010D1311110F", "e": "00000E111F100E", "f": "0609081C080808", "g": "000F11110F010E",
    "h": "10101619111111", "i": "04000C0404040E", "j": "0200060202120C", "k": "10101214181412", "l": "0C04040404040E",
    "m": "00001A15151111", "n": "00001619111111", "o": "00000E1111110E", "p": "00001E111E1010", "q": "00000D130F0101",
    "r": "00001619101010", "s": "00000E100E011E", "t": "08081C08080906", "u": "0000111111130D", "v": "00001111110A04",
    "w": "0000111115150A", "x": "0000110A040A11", "y": "000011110F010E", "z": "00001F0204081F",
    "'": "0C040800000000",
}


def text_width(text, size):
    return len(text) * 6 * size


def draw_text(image, x, y, text, size=2, colour=(0, 0, 0)):
    for index, char in enumerate(text):
        rows = GLYPHS.get(char, GLYPHS[" "])
        for row in range(7):
            bits = int(rows[2 * row:2 * row + 2], 16)
            for column in range(5):
                if bits >> (4 - column) & 1:
                    left = x + (6 * index + column) * size
                    top = y + row * size
                    image[top:top + size, left:left + size] = colour


def draw_box(image, left, top, right, bottom, colour):
    image[top, left:right + 1] = colour
    image[bottom, left:right + 1] = colour
    image[top:bottom + 1, left] = colour
    image[top:bottom + 1, right] = colour


# Colour from blue (no drop) through green and yellow to red (full scale)
STOPS = [(0.0, (40, 60, 190)), (0.25, (30, 160, 230)), (0.5, (60, 190, 80)), (0.75, (250, 210, 30)), (1.0, (215, 30, 30))]
LEVELS = 48
OVER = (110, 0, 40)


def ramp(level):
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if level <= high:
            share = (level - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


palette = np.array([ramp(step / (LEVELS - 1)) for step in range(LEVELS)] + [OVER], dtype=np.uint8)


def colours(values):
    steps = np.clip(np.floor(values / full_mv * (LEVELS - 1) + 0.5), 0, LEVELS - 1).astype(int)
    steps[values > full_mv * 1.0001] = LEVELS
    return palette[steps]


# Lay out the picture
if die is None:
    die = (float(xs.min()), float(ys.min()), float(xs.max()), float(ys.max()))
span_x, span_y = die[2] - die[0], die[3] - die[1]
per_um = args.width / max(span_x, span_y)
map_w, map_h = int(math.ceil(span_x * per_um)) + 1, int(math.ceil(span_y * per_um)) + 1
title = args.title or "static IR drop"
source = args.source or args.voltages
currents = f"1.25 x peak, {scale:.2f} x the currents of" if args.scale_json else f"{scale:.2f} x the currents of"
lines = [f"{title}: {net_name}", f"{currents} {source}",
         f"worst {worst[0]:.2f} mV, {worst[0] / (10 * args.base):.2f}% of {args.base} V, at {worst[1]}"]
margin, bar_w, legend_w = 16, 24, 190
title_h = margin + len(lines) * 20
canvas_w = max(margin + map_w + margin + legend_w, margin + max(text_width(line, 2) for line in lines) + margin)
canvas_h = title_h + max(map_h, 24 + min(map_h, 360) + 70) + margin
image = np.full((canvas_h, canvas_w, 3), 255, dtype=np.uint8)
for number, line in enumerate(lines):
    draw_text(image, margin, margin + 20 * number, line)
map_x, map_y = margin, title_h


def to_pixels(x, y):
    column = np.floor((np.asarray(x) - die[0]) * per_um).astype(int)
    row = map_h - 1 - np.floor((np.asarray(y) - die[1]) * per_um).astype(int)
    return np.clip(column, 0, map_w - 1), np.clip(row, 0, map_h - 1)


# Keep the worst drop of each pixel, then close the gaps between straps
field = np.full((map_h, map_w), np.nan)
for macro in macros:
    if macro["name"] in at_pins:
        (left, right), (bottom, top) = to_pixels([macro["box"][0], macro["box"][2]], [macro["box"][1], macro["box"][3]])
        field[top:bottom + 1, left:right + 1] = at_pins[macro["name"]]
points = np.full((map_h, map_w), -np.inf)
if len(drops):
    columns, rows = to_pixels(xs, ys)
    np.maximum.at(points, (rows, columns), drops)
for _ in range(3):
    empty = np.isneginf(points)
    if not empty.any():
        break
    grown = points.copy()
    for shift_y in (-1, 0, 1):
        for shift_x in (-1, 0, 1):
            grown = np.maximum(grown, np.roll(np.roll(points, shift_y, axis=0), shift_x, axis=1))
    points = np.where(empty, grown, points)
seen = ~np.isneginf(points)
field[seen] = points[seen]
painted = ~np.isnan(field)
view = image[map_y:map_y + map_h, map_x:map_x + map_w]
view[painted] = colours(field[painted])
draw_box(image, map_x, map_y, map_x + map_w - 1, map_y + map_h - 1, (0, 0, 0))

# Outline the keep-outs, the hard macros, and label the lanes
for box in keepouts:
    (left, right), (bottom, top) = to_pixels([box[0], box[2]], [box[1], box[3]])
    draw_box(image, left + map_x, top + map_y, right + map_x, bottom + map_y, (90, 90, 90))
    draw_text(image, left + map_x + 3, top + map_y + 3, "K", 1, (90, 90, 90))
for macro in macros:
    (left, right), (bottom, top) = to_pixels([macro["box"][0], macro["box"][2]], [macro["box"][1], macro["box"][3]])
    left, right, top, bottom = left + map_x, right + map_x, top + map_y, bottom + map_y
    on_net = net_name in macro["nets"].values()
    if not on_net and macro["nets"]:
        image[top:bottom + 1, left:right + 1] = (225, 225, 225)
    draw_box(image, left, top, right, bottom, (0, 0, 0))
    if macro["master"].startswith("fakeregfile") or right - left < 60:
        continue
    label = [macro["name"].removeprefix("u_")]
    if macro["name"] in at_pins:
        label.append(f"{at_pins[macro['name']]:.2f} mV")
    elif macro["nets"]:
        label.append("on " + "/".join(sorted(set(macro["nets"].values()) - {"VSS"})))
    for number, text in enumerate(label):
        width = text_width(text, 2)
        left_text = (left + right - width) // 2
        top_text = top + 8 + 20 * number
        image[top_text - 2:top_text + 16, left_text - 3:left_text + width + 2] = (255, 255, 255)
        draw_text(image, left_text, top_text, text)

# Mark the worst point
if len(drops) and worst[1].startswith("("):
    column, row = to_pixels(xs[index], ys[index])
    for step in range(-6, 7):
        for thick in (0, 1):
            image[np.clip(map_y + row + step, 0, canvas_h - 1), np.clip(map_x + column + thick, 0, canvas_w - 1)] = (0, 0, 0)
            image[np.clip(map_y + row + thick, 0, canvas_h - 1), np.clip(map_x + column + step, 0, canvas_w - 1)] = (0, 0, 0)

# Draw the colour scale
bar_x = map_x + map_w + margin
bar_h = min(map_h, 360)
bar_top = map_y + 30
draw_text(image, bar_x, map_y, "drop", 2)
for row in range(bar_h):
    value = full_mv * (bar_h - 1 - row) / (bar_h - 1)
    image[bar_top + row, bar_x:bar_x + bar_w] = colours(np.array([value]))[0]
image[bar_top - 8:bar_top, bar_x:bar_x + bar_w] = OVER
draw_box(image, bar_x, bar_top - 8, bar_x + bar_w - 1, bar_top + bar_h - 1, (0, 0, 0))
for tick in range(5):
    value = full_mv * tick / 4
    row = bar_top + int(round((bar_h - 1) * (1 - tick / 4)))
    image[row, bar_x + bar_w:bar_x + bar_w + 5] = (0, 0, 0)
    draw_text(image, bar_x + bar_w + 8, row - 7, f"{value:.1f} mV", 2)
    draw_text(image, bar_x + bar_w + 8, row + 9, f"{args.full_scale * tick / 4:.2f}%", 1)
draw_text(image, bar_x, bar_top + bar_h + 22, f"percent of {args.base} V", 1)
draw_text(image, bar_x, bar_top + bar_h + 34, "white: no node of the net", 1)
draw_text(image, bar_x, bar_top + bar_h + 46, "grey: macro on another supply", 1)
draw_text(image, bar_x, bar_top + bar_h + 58, "macro fill: drop at its pins", 1)


# Write the picture
def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + image[row].tobytes() for row in range(canvas_h))
with open(args.png, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", canvas_w, canvas_h, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
print(f"ir_map: wrote {args.png}, {canvas_w} x {canvas_h} pixels, red at {args.full_scale}% of {args.base} V "
      f"({full_mv:.1f} mV) and over", flush=True)
