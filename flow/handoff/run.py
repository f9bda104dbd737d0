# Timed hand-off sessions

import argparse
import re
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True, help="the hand-off log, to which each step's wall time is added")
parser.add_argument("--logs", required=True, help="folder of the sessions' own logs")
parser.add_argument("--jobs", type=int, default=3)
parser.add_argument("--step", nargs=2, action="append", required=True, metavar=("NAME", "COMMAND"))
args = parser.parse_args()
Path(args.logs).mkdir(parents=True, exist_ok=True)
lock = threading.Lock()


def note(line):
    stamp = time.strftime("%Y-%m-%d %H:%M:%S")
    with lock:
        print(f"handoff: {line}", flush=True)
        with open(args.log, "a") as log:
            log.write(f"{stamp} {line}\n")


def run(step):
    name, command = step
    path = Path(args.logs) / f"{name}.log"
    note(f"{name} running, log {path}")
    start = time.time()
    with open(path, "w") as log:
        code = subprocess.call(command, shell=True, stdout=log, stderr=subprocess.STDOUT, executable="/bin/bash")
    seconds = time.time() - start
    for line in path.read_text(errors="replace").splitlines():
        if re.match(r"(check|[a-z_]+): ", line):
            note(f"  {line}")
    if code:
        note(f"{name} FAILED (exit {code}) in {seconds:.0f} s")
        for line in path.read_text(errors="replace").splitlines()[-8:]:
            print(f"  {line}")
    else:
        note(f"{name} done in {seconds:.0f} s")
    return code


# Run the steps, a few at a time
with ThreadPoolExecutor(max_workers=args.jobs) as pool:
    codes = list(pool.map(run, args.step))
failed = sum(1 for code in codes if code)
if failed:
    note(f"{failed} of {len(codes)} steps failed")
sys.exit(1 if failed else 0)
