# Liberty view checks across corners and early and late views

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("libs", help="folder of the Liberty views")
parser.add_argument("--views", nargs="+", required=True, help="view names without the corner, as equ_top_func800")
args = parser.parse_args()
failures = 0
SUPPLIES = {"equ_top": {"VDD": "primary_power", "VDDS": "primary_power", "VSS": "primary_ground"},
            "equ_lane": {"VDD": "primary_power", "VSS": "primary_ground"}}


def check(name, passed, detail):
    global failures
    print(f"check: {name} {'passed' if passed else 'FAILED'} ({detail})")
    failures += 0 if passed else 1


# Arcs, supplies and clock to output tables of one view
def read(path):
    view = {"arcs": set(), "pg": {}, "pins": {}, "delays": {}}
    pin = arc = pg = table = None
    for line in path.read_text().splitlines():
        line = line.strip()
        if match := re.match(r'pg_pin\s*\(\s*"?(\w+)"?\s*\)', line):
            pg, pin = match.group(1), None
            view["pg"][pg] = None
        elif match := re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', line):
            if arc:
                view["arcs"].add(tuple(arc))
            pin, arc, pg = match.group(1), None, None
            view["pins"][pin] = {}
        elif re.match(r"bus\s*\(", line):
            pin = pg = None
        elif pg and (match := re.match(r"pg_type\s*:\s*(\w+)", line)):
            view["pg"][pg] = match.group(1)
        elif pin and (match := re.match(r"related_(power|ground)_pin\s*:\s*\"?(\w+)\"?", line)):
            view["pins"][pin][match.group(1)] = match.group(2)
        elif pin and re.match(r"timing\s*\(", line):
            if arc:
                view["arcs"].add(tuple(arc))
            arc = [pin, "", "combinational"]
        elif arc and (match := re.match(r'related_pin\s*:\s*"([^"]+)"', line)):
            arc[1] = match.group(1)
        elif arc and (match := re.match(r"timing_type\s*:\s*(\w+)", line)):
            arc[2] = match.group(1)
        elif arc and (match := re.match(r"(cell_rise|cell_fall)\s*\(", line)):
            table = (arc[0], arc[2], match.group(1))
        elif table and (match := re.match(r"values\s*\((.*)\);", line)):
            view["delays"][table] = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", match.group(1))]
            table = None
    if arc:
        view["arcs"].add(tuple(arc))
    return view


# Check each view, then each pair and each set of corners
for name in args.views:
    cell = name.split("_")[0] + "_" + name.split("_")[1]
    supplies = SUPPLIES[cell]
    corners = {}
    for corner in ("SS", "TT", "FF"):
        pair = {}
        for side in ("max", "min"):
            path = Path(args.libs) / f"{name}_{corner}_{side}.lib"
            if not path.is_file():
                check(f"{name}_{corner}_{side} arcs", False, f"{path} missing")
                continue
            view = read(path)
            pair[side] = view
            kinds = {}
            for _, _, kind in view["arcs"]:
                kinds[kind] = kinds.get(kind, 0) + 1
            needed = ("setup_rising", "hold_rising", "rising_edge")
            check(f"{name}_{corner}_{side} arcs", all(kinds.get(kind) for kind in needed),
                  ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))

            # Supplies and the related supplies of every pin
            unrelated = [pin for pin, related in view["pins"].items()
                         if supplies.get(related.get("power")) != "primary_power"
                         or supplies.get(related.get("ground")) != "primary_ground"]
            check(f"{name}_{corner}_{side} supplies", view["pg"] == supplies and view["pins"] and not unrelated,
                  f"pg_pin {', '.join(f'{pg} {kind}' for pg, kind in view['pg'].items()) or 'none'}, "
                  f"{len(view['pins'])} pins, {len(unrelated)} without a related power and ground pin"
                  + (f" ({', '.join(unrelated[:3])})" if unrelated else ""))
        if len(pair) < 2:
            continue

        # The early view holds the same arcs and no later clock to output
        same = pair["max"]["arcs"] == pair["min"]["arcs"]
        later = []
        for key, late in pair["max"]["delays"].items():
            early = pair["min"]["delays"].get(key)
            if early is None or len(early) != len(late) or any(e > l + 1e-3 for e, l in zip(early, late)):
                later.append(f"{key[0]} {key[2]}")
        check(f"{name}_{corner} early and late views", same and pair["max"]["delays"] and not later,
              f"{len(pair['max']['arcs'])} arcs {'the same' if same else 'different'}, "
              f"{len(pair['max']['delays'])} clock to output tables, {len(later)} with an early entry over the late one"
              + (f" ({', '.join(later[:3])})" if later else ""))
        corners[corner] = pair["max"]["arcs"]
    if len(corners) == 3:
        union = set.union(*corners.values())
        missing = {corner: sorted(union - arcs) for corner, arcs in corners.items() if union - arcs}
        for corner, items in missing.items():
            for pin, related, kind in items[:5]:
                print(f"  {name}_{corner} lacks {kind} {related} -> {pin}")
        check(f"{name} corners agree", not missing,
              f"{len(union)} arcs, " + (", ".join(f"{len(items)} missing at {corner}" for corner, items in missing.items())
                                     or "the same at SS, TT and FF"))

print(f"check_liberty: {failures} checks failed")
sys.exit(1 if failures else 0)
