# Hand-off copies of the netlists, parasitics, constraints and power intent

import argparse
import filecmp
import shutil
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--build", required=True, help="the build folder of the flow")
parser.add_argument("--repo", required=True)
parser.add_argument("--out", required=True, help="the hand-off folder")
args = parser.parse_args()
build = Path(args.build)
repo = Path(args.repo)
out = Path(args.out)


def copy(source, target):
    target.parent.mkdir(parents=True, exist_ok=True)
    partial = target.with_name(target.name + ".part")
    shutil.copyfile(source, partial)
    partial.replace(target)
    print(f"collect: {target.relative_to(out)} ({target.stat().st_size} bytes) from {source}")


# Copy the final netlists
for level in ("top", "lane"):
    copy(build / level / "final" / f"equ_{level}.v", out / "netlist" / f"equ_{level}.v")

# Copy the parasitics of each corner
#
# The sign-off's extraction (with via resistances) is taken where it exists
# and was made from the final database itself. Otherwise the flow's own
# extraction stands for every corner.
sources = []
for level in ("top", "lane"):
    final = build / level / "final" / f"equ_{level}.odb"
    signoff = build / "signoff" / f"equ_{level}"
    signed = (signoff / "layout" / "final.odb").is_file() and filecmp.cmp(
        signoff / "layout" / "final.odb", final, shallow=False)
    for tag in ("SS", "TT", "FF"):
        extracted = signoff / "parasitics" / f"{tag}.spef"
        if signed and extracted.is_file():
            source, origin = extracted, "sign-off extraction"
        else:
            source, origin = build / level / "final" / f"equ_{level}.spef", "flow extraction"
        copy(source, out / "spef" / f"equ_{level}_{tag}.spef")
        sources.append(f"equ_{level}_{tag}.spef {origin} {source}")
(out / "spef" / "sources.txt").write_text("\n".join(sources) + "\n")
for line in sources:
    print(f"collect: {line}")

# Copy the constraints and the power intent
for folder, pattern in (("sdc", "*.sdc"), ("upf", "*.upf")):
    for source in sorted((repo / folder).glob(pattern)):
        copy(source, out / folder / source.name)
