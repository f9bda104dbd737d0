# Liberty arc comparison across corners

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("libs", help="folder of the Liberty views")
parser.add_argument("--views", nargs="+", required=True, help="view names without the corner, as equ_top_func800")
args = parser.parse_args()
failures = 0


def check(name, passed, detail):
    global failures
    print(f"check: {name} {'passed' if passed else 'FAILED'} ({detail})")
    failures += 0 if passed else 1


def arcs(path):
    found = set()
    pin = None
    arc = None
    for line in path.read_text().splitlines():
        line = line.strip()
        match = re.match(r'pin\("([^"]+)"\)', line)
        if match:
            if arc:
                found.add(tuple(arc))
            pin, arc = match.group(1), None
        elif line.startswith("timing()"):
            if arc:
                found.add(tuple(arc))
            arc = [pin, "", "combinational"]
        elif arc and (match := re.match(r'related_pin\s*:\s*"([^"]+)"', line)):
            arc[1] = match.group(1)
        elif arc and (match := re.match(r"timing_type\s*:\s*(\w+)", line)):
            arc[2] = match.group(1)
    if arc:
        found.add(tuple(arc))
    return found


# Compare the corners of each view
for view in args.views:
    sets = {}
    for corner in ("SS", "TT", "FF"):
        path = Path(args.libs) / f"{view}_{corner}.lib"
        if not path.is_file():
            check(f"{view}_{corner} arcs", False, f"{path} missing")
            continue
        sets[corner] = arcs(path)
        kinds = {}
        for _, _, kind in sets[corner]:
            kinds[kind] = kinds.get(kind, 0) + 1
        needed = ("setup_rising", "hold_rising", "rising_edge")
        check(f"{view}_{corner} arcs", all(kinds.get(kind) for kind in needed),
              ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    if len(sets) == 3:
        union = set.union(*sets.values())
        missing = {corner: sorted(union - arcs) for corner, arcs in sets.items() if union - arcs}
        for corner, items in missing.items():
            for pin, related, kind in items[:5]:
                print(f"  {view}_{corner} lacks {kind} {related} -> {pin}")
        check(f"{view} corners agree", not missing,
              f"{len(union)} arcs, " + (", ".join(f"{len(items)} missing at {corner}" for corner, items in missing.items())
                                     or "the same at SS, TT and FF"))

print(f"check_liberty: {failures} checks failed")
sys.exit(1 if failures else 0)
