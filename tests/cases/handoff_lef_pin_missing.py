# LEF abstract with one pin removed

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--pin", default="tap_data[5]")
args = parser.parse_args()

text = open(args.source).read()
pattern = re.compile(rf"^\s*PIN {re.escape(args.pin)}\n.*?^\s*END {re.escape(args.pin)}\n", re.M | re.S)
text, count = pattern.subn("", text)
if count != 1:
    sys.exit(f"handoff_lef_pin_missing: {count} PIN blocks named {args.pin}")
open(args.target, "w").write(text)
print(f"handoff_lef_pin_missing: {args.target} lacks pin {args.pin}")
