#!/usr/bin/env python3
# Routed length by layer and extracted RC of named nets

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", help="routed DEF, for the length on each layer")
parser.add_argument("--spef", required=True, help="extracted parasitics of the same layout")
parser.add_argument("nets", nargs="+")
args = parser.parse_args()
wanted = set(args.nets)

# Read the routed segments of each net
units = None
lengths = {}
current = None
with open(args.def_file or "/dev/null") as handle:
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
                rc[name] = {"cap": float(words[2]) * cap_unit, "res": 0.0, "edges": [], "driver": None, "loads": []}
            section = None
        elif name and line.startswith("*CONN"):
            section = "conn"
        elif name and line.startswith("*CAP"):
            section = "cap"
        elif name and line.startswith("*RES"):
            section = "res"
        elif name and line.startswith("*END"):
            name = None
        elif name and section == "conn" and words and words[0] in ("*I", "*P"):
            kind = "driver" if words[2] == ("O" if words[0] == "*I" else "I") else "load"
            if kind == "driver":
                rc[name]["driver"] = words[1]
            else:
                rc[name]["loads"].append(words[1])
        elif name and section == "res" and len(words) == 4:
            rc[name]["res"] += float(words[-1]) * res_unit
            rc[name]["edges"].append((words[1], words[2], float(words[-1]) * res_unit))


# Resistance from the driver to each load, along the wire
def path_resistance(entry):
    neighbours = {}
    for first, second, value in entry["edges"]:
        neighbours.setdefault(first, []).append((second, value))
        neighbours.setdefault(second, []).append((first, value))
    distance = {entry["driver"]: 0.0}
    queue = [(0.0, entry["driver"])]
    while queue:
        queue.sort()
        here, node = queue.pop(0)
        if here > distance.get(node, float("inf")):
            continue
        for other, value in neighbours.get(node, []):
            if here + value < distance.get(other, float("inf")):
                distance[other] = here + value
                queue.append((here + value, other))
    return {load: distance.get(load) for load in entry["loads"]}

missing = [net for net in args.nets if (args.def_file and net not in lengths) or net not in rc]
for net in args.nets:
    if net in missing:
        continue
    layers = ", ".join(f"{layer} {length:.1f} um" for layer, length in sorted(lengths.get(net, {}).items()))
    total = sum(lengths.get(net, {}).values())
    routed = f"{total:.1f} um routed ({layers}), " if args.def_file else ""
    print(f"net_wires: {net}: {routed}{rc[net]['cap']:.2f} fF, "
          f"{rc[net]['res']:.1f} ohm summed over its resistors")
    paths = path_resistance(rc[net])
    for load, value in sorted(paths.items(), key=lambda item: -(item[1] or 0.0)):
        shown = names.get(load.split(":")[0], load.split(":")[0]) + ":" + load.split(":")[-1]
        print(f"net_wires:   {shown}: {value:.1f} ohm from the driver" if value is not None
              else f"net_wires:   {shown}: not connected to the driver")
if missing:
    print(f"net_wires: FAILED, not found in the DEF or the SPEF: {' '.join(missing)}")
    sys.exit(1)
