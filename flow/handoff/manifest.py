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
    match = re.match(r"equ_(top|lane)_(\w+)_(SS|TT|FF)\.lib", path.name)
    if match:
        origins[f"lib/{path.name}"] = f"write_timing_model, {match.group(2)} mode at {match.group(3)}, one corner a session"

# Read the budgets' reference and the output hold from the flat timing
references = []
holds = []
for path in sorted((root / "check").glob("flat_*.txt")):
    mode, tag = path.stem.split("_")[1:3]
    worst = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[0] == "reference":
            references.append(f"  {mode} {tag}: late {float(words[2]):.1f} ps, early {float(words[3]):.1f} ps ({words[1]})")
        elif words[:2] == ["output", "min"] and (worst is None or float(words[3]) < worst[1]):
            worst = (words[2], float(words[3]))
    if worst:
        holds.append(f"  {mode} {tag}: {worst[1]:.1f} ps at {worst[0]}")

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
    "The Liberty views were written without port drivers, loads or OCV derates.",
    "Their clock to output arcs hold the slowest path to each output, so an",
    "output hold check on them is optimistic. VDD, VDDS and VSS are listed as",
    "plain input pins.",
    "",
    "The top's port budgets count from the clk_dsp arrival at one register",
    "near the mean of the tree. A parent timing the Liberty view adds that",
    "arrival to each input budget and takes it from each output budget:",
] + references + [
    "",
    "The worst output hold slack of the flat timing, which the views do not show:",
] + holds
(root / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
print(f"manifest: wrote {root / 'MANIFEST.txt'} ({len(lines)} lines)")
