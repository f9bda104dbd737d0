# Merged layout check

import argparse
import re
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True, help="the merged top GDS")
parser.add_argument("--lane", required=True, help="the lane's GDS")
parser.add_argument("--lef", nargs="+", required=True, help="the LEF abstracts, for the outlines")
parser.add_argument("--lanes", type=int, default=8)
parser.add_argument("--srams", type=int, default=7, help="SRAMs in each lane")
args = parser.parse_args()
start = time.time()
failures = 0


def check(name, passed, detail):
    global failures
    print(f"check: {name} {'passed' if passed else 'FAILED'} ({detail})")
    failures += 0 if passed else 1


def layer_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = size
    return counts


# Read the layouts
layout = db.Layout()
layout.read(args.gds)
print(f"check_gds: read {args.gds} ({layout.cells()} cells, {time.time() - start:.0f} s)")
lane_layout = db.Layout()
lane_layout.read(args.lane)
print(f"check_gds: read {args.lane} ({lane_layout.cells()} cells, {time.time() - start:.0f} s)")

# Read the outlines of the LEF abstracts
outlines = {}
for path in args.lef:
    with open(path) as lef:
        text = lef.read()
    for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
        outlines[name] = (float(width), float(height))
print(f"check_gds: outlines of {', '.join(sorted(outlines))} from the LEF")

# Check the hierarchy
names = [cell.name for cell in layout.top_cells()]
check("one top cell", names == ["equ_top"], f"top cells {', '.join(names)}")
top = layout.cell("equ_top")
lane = layout.cell("equ_lane")
sram = layout.cell("fakeregfile_64x64")
if top is None or lane is None or sram is None:
    check("cells present", False, "equ_top, equ_lane or fakeregfile_64x64 missing")
    sys.exit(1)

# Count every placement of a cell in the hierarchy
placements = {top.cell_index(): 1}
for index in layout.each_cell_top_down():
    count = placements.get(index, 0)
    if not count:
        continue
    for inst in layout.cell(index).each_inst():
        placements[inst.cell_index] = placements.get(inst.cell_index, 0) + count * inst.size()
lanes = placements.get(lane.cell_index(), 0)
direct = sum(inst.size() for inst in top.each_inst() if inst.cell_index == lane.cell_index())
per_lane = sum(inst.size() for inst in lane.each_inst() if inst.cell_index == sram.cell_index())
srams = placements.get(sram.cell_index(), 0)
check("lanes", lanes == args.lanes and direct == args.lanes,
      f"{direct} equ_lane instances in equ_top, {lanes} in the hierarchy, {args.lanes} expected")
check("SRAMs", srams == args.lanes * args.srams and per_lane == args.srams,
      f"{srams} fakeregfile_64x64 references in the hierarchy, {per_lane} in each lane, {args.lanes * args.srams} expected")
print(f"check_gds: fakeregfile_64x64 is {'empty (abstract)' if sram.bbox().empty() else 'drawn'}")

# Compare the merged lane with the lane's own GDS
ours = layer_counts(layout, lane)
theirs = layer_counts(lane_layout, lane_layout.cell("equ_lane")) if lane_layout.cell("equ_lane") else {}
same_instances = lane.child_instances() == (lane_layout.cell("equ_lane").child_instances() if theirs else -1)
check("lane layout", ours == theirs and same_instances and lane.bbox() == lane_layout.cell("equ_lane").bbox(),
      f"{sum(ours.values())} shapes on {len(ours)} layers and {lane.child_instances()} instances in the merged equ_lane, "
      f"{sum(theirs.values())} shapes on {len(theirs)} layers in the lane's GDS")

# Check the outlines against the LEF
for cell in (top, lane):
    box = cell.dbbox()
    size = (round(box.width(), 3), round(box.height(), 3))
    expected = outlines.get(cell.name)
    check(f"{cell.name} outline", expected is not None and size == expected,
          f"GDS {size[0]} x {size[1]} um, LEF {expected[0]} x {expected[1]} um" if expected else "not in the LEF")

# Look for cells drawn twice
#
# Streaming a GDS over cells that already have content adds every shape
# again. The kit's own cells repeat a few shapes, so only a cell whose every
# shape comes in pairs counts.
twice = []
for cell in layout.each_cell():
    if cell.name == "equ_top":
        continue
    counts = {}
    for index in layout.layer_indexes():
        for shape in cell.shapes(index).each():
            key = (index, str(shape))
            counts[key] = counts.get(key, 0) + 1
    if counts and all(count % 2 == 0 for count in counts.values()):
        twice.append(cell.name)
check("no cell drawn twice", not twice,
      f"{len(twice)} cells with every shape twice{': ' + ', '.join(twice[:5]) if twice else ''}")

print(f"check_gds: {failures} checks failed in {time.time() - start:.0f} s")
sys.exit(1 if failures else 0)
