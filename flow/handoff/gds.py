# Merged top layout

import argparse
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="the top's final GDS")
parser.add_argument("--lane", required=True, help="the lane's final GDS")
parser.add_argument("--out", required=True)
args = parser.parse_args()
start = time.time()


def fail(message):
    print(f"gds: FAILED, {message}")
    sys.exit(1)


def read(path):
    layout = db.Layout()
    layout.read(path)
    print(f"gds: read {path} ({layout.cells()} cells, {time.time() - start:.0f} s)")
    return layout


def shapes(layout, cell):
    found = {}
    for index in layout.layer_indexes():
        items = sorted(str(shape) for shape in cell.shapes(index).each())
        if items:
            info = layout.get_info(index)
            found[(info.layer, info.datatype)] = items
    return found


def instances(layout, cell):
    return sorted((layout.cell(inst.cell_index).name, str(inst.trans), inst.size()) for inst in cell.each_inst())


# Read both layouts
lane = read(args.lane)
top = read(args.top)
if lane.dbu != top.dbu:
    fail(f"database units differ ({lane.dbu} and {top.dbu} um)")
if [cell.name for cell in lane.top_cells()] != ["equ_lane"]:
    fail(f"the lane's top cells are {[cell.name for cell in lane.top_cells()]}, not equ_lane alone")
if [cell.name for cell in top.top_cells()] != ["equ_top"]:
    fail(f"the top's top cells are {[cell.name for cell in top.top_cells()]}, not equ_top alone")
if top.cell("equ_lane") is None:
    fail("the top's GDS has no equ_lane cell")

# Compare the cells that both layouts hold
#
# The top's GDS was streamed with the lane's GDS read over the kit's, so a
# cell that both levels use can hold every shape twice. The lane's copy is
# kept. A cell whose shapes differ otherwise would change the top's layout,
# so the merge stops on it.
doubled = 0
for cell in lane.each_cell():
    if cell.name == "equ_lane" or top.cell(cell.name) is None:
        continue
    ours = shapes(lane, cell)
    theirs = shapes(top, top.cell(cell.name))
    if instances(lane, cell) != instances(top, top.cell(cell.name)):
        fail(f"cell {cell.name} places other cells in the two layouts")
    if theirs == ours:
        continue
    if theirs == {key: sorted(items * 2) for key, items in ours.items()}:
        doubled += 1
        continue
    fail(f"cell {cell.name} differs between the two layouts")
print(f"gds: {lane.cells() - 1} cells of the lane also in the top, {doubled} of them with every shape twice there")

# Put the lane's own layout under the top
#
# Cells already read from the lane keep their content, and equ_lane in the
# top's GDS is skipped, so every lane instance takes the lane's final GDS.
options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
lane.read(args.top, options)
names = [cell.name for cell in lane.top_cells()]
if names != ["equ_top"]:
    fail(f"the merged layout's top cells are {names}")
merged = lane.cell("equ_top")
references = sum(inst.size() for inst in merged.each_inst() if lane.cell(inst.cell_index).name == "equ_lane")
print(f"gds: equ_top places equ_lane {references} times")

# Keep the SRAMs abstract
#
# The kit has no layout of fakeregfile_64x64. Its cell stays empty, and the
# integrator streams the SRAM's own layout into it.
sram = lane.cell("fakeregfile_64x64")
if sram is None:
    fail("no fakeregfile_64x64 cell")
if sram.bbox().empty():
    print("gds: fakeregfile_64x64 is an empty cell, the SRAMs are abstract")
else:
    print("gds: fakeregfile_64x64 has a layout")

lane.write(args.out)
print(f"gds: wrote {args.out} in {time.time() - start:.0f} s")
