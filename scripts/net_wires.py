#!/usr/bin/env python3
# Routed length by layer and extracted RC of named nets

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
parser.add_argument("--spef", required=True, help="extracted parasitics of the same layout")
parser.add_argument("nets", nargs="+")
args = parser.parse_args()
wanted = set(args.nets)

# Read the routed segments of each net
units = None
lengths = {}
current = None
with open(args.def_file) as handle:
    in_nets = False
    for line in handle:
        if units is None and (match := re.match(r"UNITS DISTANCE MICRONS (\d+)", line)):
            units = int(match.group(1))
        if line.startswith("NETS") or line.startswith("SPECIALNETS"):
            in_nets = line.startswith("NETS")
            continue
        if not in_nets:
            continue
        if match := re.match(r"\s*-\s+(\S+)", line):
            name = match.group(1).replace("\\", "")
            current = name if name in wanted else None
            layer = None
            if current:
                lengths[current] = {}
        if current is None:
            continue
        if match := re.search(r"(?:ROUTED|NEW)\s+(\w+)", line):
            layer = match.group(1)
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", line)
            x = y = None
            for px, py in points:
                nx = x if px == "*" else int(px)
                ny = y if py == "*" else int(py)
                if x is not None:
                    lengths[current][layer] = lengths[current].get(layer, 0.0) + (abs(nx - x) + abs(ny - y)) / units
                x, y = nx, ny
        if line.rstrip().endswith(";"):
            current = None

# Read each net's capacitance and resistance
rc = {}
names = {}
cap_unit = 1.0
res_unit = 1.0
with open(args.spef) as handle:
    name = None
    section = None
    for line in handle:
        words = line.split()
        if line.startswith("*C_UNIT"):
            cap_unit = float(words[1]) * {"PF": 1000.0, "FF": 1.0}[words[2].upper()]
        elif line.startswith("*R_UNIT"):
            res_unit = float(words[1]) * {"OHM": 1.0, "KOHM": 1000.0}[words[2].upper()]
        elif section == "map" and line.startswith("*") and len(words) == 2 and words[0][1:].isdigit():
            names[words[0]] = words[1].replace("\\", "")
        if line.startswith("*NAME_MAP"):
            section = "map"
        elif line.startswith("*D_NET"):
            name = names.get(words[1], words[1].replace("\\", ""))
            name = name if name in wanted else None
            if name:
                rc[name] = {"cap": float(words[2]) * cap_unit, "res": 0.0}
            section = None
        elif name and line.startswith("*RES"):
            section = "res"
        elif name and line.startswith("*END"):
            name = None
        elif name and section == "res" and line.strip():
            rc[name]["res"] += float(words[-1]) * res_unit

missing = [net for net in args.nets if net not in lengths or net not in rc]
for net in args.nets:
    if net in missing:
        continue
    layers = ", ".join(f"{layer} {length:.1f} um" for layer, length in sorted(lengths[net].items()))
    total = sum(lengths[net].values())
    print(f"net_wires: {net}: {total:.1f} um routed ({layers}), {rc[net]['cap']:.2f} fF, "
          f"{rc[net]['res']:.1f} ohm summed over its resistors")
if missing:
    print(f"net_wires: FAILED, not found in the DEF or the SPEF: {' '.join(missing)}")
    sys.exit(1)
