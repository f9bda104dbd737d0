# Legible picture of a placed or routed level: the lanes, the SRAMs, the
# standard cells, the clock tree and the keep-out K, drawn from its DEF
#
# klayout -zz -r scripts/floorplan_picture.py -rd design=TOP.def \
#   -rd lefs=A.lef,B.lef -rd block=equ_lane -rd block_def=LANE.def -rd out=PNG
# A lane's own picture leaves block and block_def out.
#
# The full layout (scripts/layout_picture.py) draws every layer, and at the
# size of a README picture the M8/M9 mesh and the lanes' pin shapes cover
# everything else. This one reads the DEF's components and blockages as
# text and draws one layer for each kind of object, so that the floorplan
# reads at 1,200 pixels: lanes 0 to 3 (VDD) and 4 to 7 (VDDS), each lane's
# SRAMs, the top's standard cells, its clock tree buffers and the keep-out
# K (its M1 to M7 blockage). Wires, fill, taps and the grid are left out.
import re

import pya

FONT = globals().get("font", "2")
BLOCK = globals().get("block", "")
BLOCK_DEF = globals().get("block_def", "")

SKIP = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CLOCK = re.compile(r"^(clkbuf|clkslew|clkdly|delaybuf|clkload)")


def lef_sizes(paths):
    """Width and height of every macro in the LEFs, in microns."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    if not sizes:
        raise SystemExit("floorplan_picture: no MACRO sizes in %s" % paths)
    return sizes


def def_contents(path):
    """Units, die box, placed components and blockage rectangles of a DEF."""
    units = None
    die = None
    components = []
    blockages = []
    section = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    rect = re.compile(r"^\s*-\s+LAYER\s+(\S+).*RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("BLOCKAGES"):
                section = "blockages"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = component.match(line)
                if match and ("PLACED" in line or "FIXED" in line):
                    name, master, x, y, orient = match.groups()
                    components.append((name, master, int(x), int(y), orient))
            elif section == "blockages":
                match = rect.match(line)
                if match:
                    blockages.append((match.group(1), [int(value) for value in match.groups()[1:]]))
    if units is None or die is None or not components:
        raise SystemExit("floorplan_picture: %s has no units, die or placed components" % path)
    return units, die, components, blockages


def placed_box(x, y, orient, size, units):
    """Box of a placed component in DEF units."""
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.Box(x, y, x + int(round(width * units)), y + int(round(height * units)))


def inner_box(outer, orient, box):
    """A box of a block's own DEF, moved into the block's placement."""
    width = outer.width()
    height = outer.height()
    if orient == "N":
        return box.moved(outer.left, outer.bottom)
    if orient == "FN":
        return pya.Box(outer.left + width - box.right, outer.bottom + box.bottom,
                       outer.left + width - box.left, outer.bottom + box.top)
    if orient == "S":
        return pya.Box(outer.left + width - box.right, outer.bottom + height - box.top,
                       outer.left + width - box.left, outer.bottom + height - box.bottom)
    if orient == "FS":
        return pya.Box(outer.left + box.left, outer.bottom + height - box.top,
                       outer.left + box.right, outer.bottom + height - box.bottom)
    raise SystemExit("floorplan_picture: orientation %s of a block is not drawn" % orient)


sizes = lef_sizes(lefs.split(","))
units, die, components, blockages = def_contents(design)
block_components = []
if BLOCK:
    block_units, block_die, block_components, _ = def_contents(BLOCK_DEF)
    if block_units != units:
        raise SystemExit("floorplan_picture: the two DEFs have other units")

layout = pya.Layout()
layout.dbu = 1.0 / units
cell = layout.create_cell("picture")
kinds = ["die", "lane_vdd", "lane_vdds", "sram", "cells", "clock", "keepout", "text"]
layers = {kind: layout.layer(index + 1, 0, kind) for index, kind in enumerate(kinds)}

cell.shapes(layers["die"]).insert(pya.Box(*die))

# the block's own SRAMs, in its own units
block_macros = []
for name, master, x, y, orient in block_components:
    if master in sizes and sizes[master][0] * sizes[master][1] > 100.0:
        block_macros.append(placed_box(x, y, orient, sizes[master], units))

counts = {"blocks": 0, "srams": 0, "cells": 0, "clock": 0}
die_middle = (die[0] + die[2]) / 2
for name, master, x, y, orient in components:
    if SKIP.match(master):
        continue
    if master not in sizes:
        raise SystemExit("floorplan_picture: no LEF size for %s (%s)" % (master, name))
    box = placed_box(x, y, orient, sizes[master], units)
    if BLOCK and master == BLOCK:
        counts["blocks"] += 1
        switched = box.center().x > die_middle
        cell.shapes(layers["lane_vdds" if switched else "lane_vdd"]).insert(box)
        for inner in block_macros:
            cell.shapes(layers["sram"]).insert(inner_box(box, orient, inner))
            counts["srams"] += 1
        label = pya.Text("lane %s" % name.replace("u_lane", ""),
                         pya.Trans(box.center().x, box.top - int(12 * units)))
        label.halign = pya.Text.HAlignCenter
        label.valign = pya.Text.VAlignTop
        cell.shapes(layers["text"]).insert(label)
    elif sizes[master][0] * sizes[master][1] > 100.0:
        counts["srams"] += 1
        cell.shapes(layers["sram"]).insert(box)
    elif CLOCK.match(name):
        counts["clock"] += 1
        cell.shapes(layers["clock"]).insert(box.enlarged(int(0.6 * units)))
    else:
        counts["cells"] += 1
        cell.shapes(layers["cells"]).insert(box)

for layer, coordinates in blockages:
    if layer == "M1":
        box = pya.Box(*coordinates)
        cell.shapes(layers["keepout"]).insert(box)
        label = pya.Text("K", pya.Trans(box.center().x, box.center().y))
        label.halign = pya.Text.HAlignCenter
        label.valign = pya.Text.VAlignCenter
        cell.shapes(layers["text"]).insert(label)

if BLOCK and counts["blocks"] == 0:
    raise SystemExit("floorplan_picture: no %s placed in %s" % (BLOCK, design))

view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "picture"
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "9")
view.set_config("text-font", FONT)
view.set_config("cell-box-visible", "false")

styles = {
    "die": ("#000000", "#ffffff", 1),
    "lane_vdd": ("#2060c0", "#c8dcf8", 0),
    "lane_vdds": ("#c07010", "#f8dcb8", 0),
    "sram": ("#404040", "#909090", 0),
    "cells": ("#207020", "#40a040", 0),
    "clock": ("#d00000", "#ff2020", 0),
    "keepout": ("#800080", "#d0a0d0", 5),
    "text": ("#000000", "#000000", 0),
}
actual = view.active_cellview().layout()
for kind in kinds:
    properties = pya.LayerPropertiesNode()
    properties.source_layer = kinds.index(kind) + 1
    properties.source_datatype = 0
    frame, fill, dither = styles[kind]
    properties.frame_color = int(frame[1:], 16)
    properties.fill_color = int(fill[1:], 16)
    properties.dither_pattern = dither
    properties.width = 2 if kind in ("die", "lane_vdd", "lane_vdds", "keepout") else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

# the die with a margin of 1%, at 1,200 pixels on its long side
margin = 0.01 * max(die[2] - die[0], die[3] - die[1])
area = pya.DBox(die[0] - margin, die[1] - margin, die[2] + margin, die[3] + margin).transformed(pya.DCplxTrans(1.0 / units))
scale = 1200.0 / max(area.width(), area.height())
width = int(area.width() * scale)
height = int(area.height() * scale)
view.resize(width, height)
view.zoom_box(area)
view.save_image(out, width, height)
print("floorplan_picture: wrote %s (%d x %d): %d lanes, %d SRAMs, %d cells, %d clock tree cells"
      % (out, width, height, counts["blocks"], counts["srams"], counts["cells"], counts["clock"]))
