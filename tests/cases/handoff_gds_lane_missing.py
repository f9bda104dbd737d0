# Merged GDS with one lane instance removed

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.source)
top = layout.cell("equ_top")
lanes = [inst for inst in top.each_inst() if inst.cell.name == "equ_lane"]
if not lanes:
    sys.exit("handoff_gds_lane_missing: no equ_lane instance in equ_top")
box = lanes[-1].bbox()
lanes[-1].delete()
layout.write(args.target)
print(f"handoff_gds_lane_missing: {args.target} lacks the equ_lane at {box}, {len(lanes) - 1} remain")
