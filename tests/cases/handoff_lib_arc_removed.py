# Liberty view with one setup arc removed

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--pin", help="the input whose setup arc goes (default: the worst input in --figures)")
parser.add_argument("--figures", help="flat figures of the same mode and corner")
args = parser.parse_args()

# Pick the input with the worst setup slack
pin = args.pin
if pin is None:
    worst = None
    with open(args.figures) as figures:
        for line in figures:
            words = line.split()
            if words[:2] == ["input", "max"] and (worst is None or float(words[3]) < worst[1]):
                worst = (words[2], float(words[3]))
    pin = worst[0]

# Drop the pin's setup_rising group
lines = open(args.source).read().splitlines(keepends=True)
pattern = re.compile(r'pin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{')
start = next(i for i, line in enumerate(lines) if pattern.fullmatch(line.strip()))
removed = None
for i in range(start + 1, len(lines)):
    if re.fullmatch(r"timing\s*\(\)\s*\{", lines[i].strip()):
        depth, end = 0, i
        for end in range(i, len(lines)):
            depth += lines[end].count("{") - lines[end].count("}")
            if depth == 0:
                break
        if any(re.search(r"timing_type\s*:\s*setup_rising", line) for line in lines[i:end + 1]):
            removed = (i, end)
            break
    if re.match(r"(pin|bus)\s*\(", lines[i].strip()):
        break
if removed is None:
    sys.exit(f"handoff_lib_arc_removed: {pin} has no setup_rising arc")
del lines[removed[0]:removed[1] + 1]
open(args.target, "w").writelines(lines)
print(f"handoff_lib_arc_removed: {args.target} lacks the setup arc of {pin} (lines {removed[0] + 1} to {removed[1] + 1})")
