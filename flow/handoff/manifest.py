# Hand-off file list

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("handoff")
args = parser.parse_args()
root = Path(args.handoff)

origins = {
    "gds/equ_top.gds": "top final GDS, every equ_lane replaced by gds/equ_lane.gds",
    "gds/equ_lane.gds": "lane final GDS",
    "lef/equ_top.lef": "write_abstract_lef of the top final database",
    "lef/equ_lane.lef": "write_abstract_lef of the lane final database",
    "netlist/equ_top.v": "top final netlist",
    "netlist/equ_lane.v": "lane final netlist",
}
for line in (root / "spef" / "sources.txt").read_text().splitlines():
    name, origin = line.split()[0], " ".join(line.split()[1:3])
    origins[f"spef/{name}"] = origin
for path in (root / "lib").glob("*.lib"):
    match = re.match(r"equ_(top|lane)_(\w+)_(SS|TT|FF)_(max|min)\.lib", path.name)
    if match:
        side = "late" if match.group(4) == "max" else "early"
        origins[f"lib/{path.name}"] = f"liberty.py, {match.group(2)} mode at {match.group(3)}, {side} view"

# Read the budgets' reference from the flat timing
references = []
for path in sorted((root / "check").glob("flat_top_*.txt")) + sorted((root / "check").glob("flat_lane_*.txt")):
    name = path.stem.removeprefix("flat_")
    for line in path.read_text().splitlines():
        words = line.split()
        if words and words[0] == "reference":
            references.append(f"  {name} {words[1]}: late {float(words[3]):.1f} ps, early {float(words[4]):.1f} ps ({words[2]})")

# Write the list
lines = ["Forsterite-EQU hand-off", "", f"{'File':<34} {'Bytes':>11}  Made from"]
for folder in ("gds", "lef", "lib", "netlist", "spef", "sdc", "upf"):
    for path in sorted((root / folder).glob("*")):
        if path.suffix in (".part", ".txt"):
            continue
        name = f"{folder}/{path.name}"
        origin = origins.get(name, f"copy of {folder}/{path.name} in the repository")
        lines.append(f"{name:<34} {path.stat().st_size:>11}  {origin}")
lines += [
    "",
    "The fakeregfile_64x64 cells of both GDS files are empty. The SRAMs are",
    "abstract there, and their layout must be streamed in from the SRAM's own",
    "GDS.",
    "",
    "Each mode and corner has a late view (_max) and an early view (_min).",
    "Read them as a pair (read_liberty -max and -min), and give the block's",
    "instance no OCV derate of its own: the views carry the block's derates.",
    "",
    "The port budgets count from the clock arrival at one register near the",
    "mean of the tree. A parent timing the views adds that arrival to each",
    "input budget and takes it from each output budget:",
] + references
(root / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
print(f"manifest: wrote {root / 'MANIFEST.txt'} ({len(lines)} lines)")
