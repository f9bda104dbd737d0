#!/usr/bin/env python3
# Static IR drop of both levels, per rail

import argparse
import csv
import json
import os
import re
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

parser = argparse.ArgumentParser(
    description="Adds the top's drop at the lanes' supply pins to the lane's own drop, per rail, "
    "scales it to the peak draw and judges it. Run it with 'openroad -python', which reads the database.")
parser.add_argument("--top", required=True, help="the top's sign-off folder (ir/, report.json)")
parser.add_argument("--lane", required=True, help="the lane's sign-off folder (ir/, power/, activity/, report.json)")
parser.add_argument("--odb", required=True, help="the top's final database, for the lanes' outlines and pins")
parser.add_argument("--lane-master", default="equ_lane")
parser.add_argument("--package", default=os.path.join(REPO, "rtl", "equ_pkg.sv"), help="RTL package with RESEED_LATENCY")
parser.add_argument("--sram-cell", default="fakeregfile_64x64")
parser.add_argument("--sram-mw", type=float, default=3.0, help="power of each SRAM at peak, mW")
parser.add_argument("--margin", type=float, default=1.25, help="factor over the peak draw")
parser.add_argument("--lane-peak", help="the lane's sign-off folder of a power and IR run over its peak window "
                    "(power.from_ns and to_ns over a re-seed): the lane's drop and peak draw are then read from it")
parser.add_argument("--base", type=float, default=0.63, help="supply that the percentages refer to, V")
parser.add_argument("--limit", type=float, default=3.0, help="limit per rail, percent of --base")
parser.add_argument("--case", action="append", default=[], metavar="LEVEL/NET=AWK",
                    help="pass one voltage file through an awk script first (a bad case from tests/cases)")
parser.add_argument("--json", help="write the figures and the scale factor here")
args = parser.parse_args()

problems = []


def fail(text):
    print(f"ir_total: FAIL {text}", flush=True)
    problems.append(text)


def stop(text):
    fail(text)
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        stop(f"missing input {path}")
    return path


# Parse the cases
cases = {}
for item in args.case:
    key, _, script = item.partition("=")
    if "/" not in key or not os.path.isfile(script):
        stop(f"--case {item}: expected LEVEL/NET=AWK with an existing awk script")
    cases[key] = script


def voltage_rows(level, folder, net):
    """Rows of one voltage file as (instance, terminal, x, y, volts), every line parsed."""
    path = need(os.path.join(folder, "ir", f"{net}.voltage.csv"))
    if f"{level}/{net}" in cases:
        script = cases.pop(f"{level}/{net}")
        print(f"ir_total: {path} altered by {script}", flush=True)
        lines = subprocess.run(["awk", "-f", script, path], check=True, capture_output=True, text=True).stdout.splitlines()
    else:
        with open(path, newline="") as handle:
            lines = handle.read().splitlines()
    if not lines:
        stop(f"{path} is empty")
    header = [field.strip() for field in lines[0].split(",")]
    expected = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
    if header != expected:
        stop(f"{path} has columns {header}, expected {expected}")
    rows = []
    for number, row in enumerate(csv.reader(lines[1:]), start=2):
        try:
            if len(row) != 6 or not row[0] or not row[1]:
                raise ValueError
            rows.append((row[0], row[1], float(row[3]), float(row[4]), float(row[5])))
        except ValueError:
            stop(f"{path} line {number} cannot be read: {','.join(row) or '(empty)'}")
    if not rows:
        stop(f"{path} holds no terminal")
    print(f"ir_total: {len(rows)} terminals in {path}", flush=True)
    return path, rows


def ir_log(folder, net):
    """Supply and worst drop in V that the analysis of one net reports."""
    path = need(os.path.join(folder, "ir", f"{net}.log"))
    text = open(path).read()
    supply = re.search(r"^Supply voltage\s*:\s*(\S+) V", text, re.M)
    worst = re.search(r"^Worstcase IR drop\s*:\s*(\S+) V", text, re.M)
    if not supply or not worst:
        stop(f"{path} has no IR report for {net}")
    return float(supply.group(1)), float(worst.group(1))


def drop_of(volts, supply, ground):
    return volts if ground else supply - volts


def report(folder):
    path = need(os.path.join(folder, "report.json"))
    try:
        with open(path) as handle:
            return json.load(handle)
    except json.JSONDecodeError as error:
        stop(f"{path} cannot be read: {error}")


def figure(data, name, path):
    value = data.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        stop(f"{path} has no figure {name}")
    return float(value)


# Read the workload's draw
top_report = report(args.top)
lane_report = report(args.lane)
top_json = os.path.join(args.top, "report.json")
lane_json = os.path.join(args.lane, "report.json")
top_mw = figure(top_report, "power_mw", top_json)
top_macro_mw = figure(top_report, "macro_power_mw", top_json)
lane_mw = figure(lane_report, "power_mw", lane_json)
lane_macro_mw = figure(lane_report, "macro_power_mw", lane_json)
workload_ns = figure(lane_report, "workload_ns", lane_json)
period_ns = figure(lane_report, "period_ns", lane_json)
print(f"ir_total: workload draw {top_mw:.2f} mW at the top, of which {top_macro_mw:.2f} mW in the lanes; "
      f"{lane_mw:.3f} mW a lane, of which {lane_macro_mw:.2f} mW in its SRAMs", flush=True)

# Read the workload's timeline
run_log = need(os.path.join(args.lane, "activity", "run.log"))
text = open(run_log).read()
ended = re.search(r"ended at cycle (\d+) with 0 errors", text)
lane0 = re.search(r"^lane 0: (\d+) bins, .*?, (\d+) blends", text, re.M)
block = re.search(r"^FIGURE block_cycles (\d+)", text, re.M)
if not ended or not lane0 or not block:
    stop(f"{run_log} lacks the end cycle, lane 0's bins and blends, or block_cycles")
cycles = int(ended.group(1))
bins, blends = int(lane0.group(1)), int(lane0.group(2))
block_cycles = int(block.group(1))
if abs(cycles * period_ns - workload_ns) > 2 * period_ns:
    fail(f"{run_log} ends at cycle {cycles}, but the lane's power run lasted {workload_ns} ns")
package = open(need(args.package)).read()
latency = re.search(r"RESEED_LATENCY\s*=\s*(\d+)", package)
if not latency:
    stop(f"{args.package} has no RESEED_LATENCY")
reseed_cycles = int(latency.group(1))
if blends == 0:
    stop(f"{run_log}: the workload holds no re-seed, so its draw says nothing of the re-seed's")
reseed_share = blends * reseed_cycles / cycles
stream_share = bins * block_cycles / 64 / cycles
print(f"ir_total: lane 0 streams {bins} bins at {block_cycles} cycles a block ({100 * stream_share:.1f}% of "
      f"{cycles} cycles) and re-seeds {blends} times for {reseed_cycles} cycles ({100 * reseed_share:.2f}%)", flush=True)

# Split the lane's draw
tsv = need(os.path.join(args.lane, "power", "instances.tsv"))
groups = {"reseed": [0.0, 0.0], "other": [0.0, 0.0]}
srams = 0
sram_w = 0.0
with open(tsv, newline="") as handle:
    rows = csv.reader(handle, delimiter="\t")
    header = next(rows, [])
    if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        stop(f"{tsv} has columns {header}")
    for number, row in enumerate(rows, start=2):
        try:
            internal, switching, leakage = float(row[2]), float(row[3]), float(row[4])
        except (ValueError, IndexError):
            stop(f"{tsv} line {number} cannot be read: {row}")
        if row[1] == args.sram_cell:
            srams += 1
            sram_w += internal + switching + leakage
            continue
        if not row[0] or not row[1]:
            stop(f"{tsv} line {number} cannot be read: {row}")
        group = groups["reseed" if row[0].startswith("u_reseed/") else "other"]
        group[0] += internal + switching
        group[1] += leakage
cells_mw = 1000 * sum(sum(group) for group in groups.values())
if srams == 0:
    stop(f"{tsv} lists no {args.sram_cell}")
if abs(cells_mw + 1000 * sram_w + lane_macro_mw - lane_mw) > 0.01 * lane_mw:
    fail(f"{tsv} adds up to {cells_mw + 1000 * sram_w + lane_macro_mw:.2f} mW with the SRAMs, "
         f"the lane's run says {lane_mw:.2f} mW")

# Derive the lane's peak draw
#
# The sign-off counts each SRAM at its Liberty power plus macro_mw, and the
# peak at exactly --sram-mw. The re-seed's dynamic power goes into its own
# cycles and the rest into the streaming cycles. Clock and idle power are
# counted as busy too, so the figure is an upper bound.
workload_sram_mw = 1000 * sram_w + lane_macro_mw
print(f"ir_total: the workload draw counts each of {srams} SRAMs at {workload_sram_mw / srams:.2f} mW "
      f"({1000 * sram_w / srams:.2f} mW from its Liberty, {lane_macro_mw / srams:.2f} mW added)", flush=True)
reseed_mw = 1000 * groups["reseed"][0]
other_mw = 1000 * groups["other"][0]
leakage_mw = 1000 * (groups["reseed"][1] + groups["other"][1])
peak_sram_mw = srams * args.sram_mw
lane_peak_mw = peak_sram_mw + reseed_mw / reseed_share + other_mw / stream_share + leakage_mw
load = lane_peak_mw / lane_mw
scale = args.margin * load
print(f"ir_total: lane at peak {peak_sram_mw:.1f} (SRAMs) + {reseed_mw:.2f} / {reseed_share:.4f} (re-seed) "
      f"+ {other_mw:.2f} / {stream_share:.4f} (rest) + {leakage_mw:.2f} (leakage) = {lane_peak_mw:.2f} mW, "
      f"{load:.3f} times its workload draw", flush=True)
print(f"ir_total: every current, the top's own cells included, scales by {args.margin} x {load:.3f} = {scale:.3f}", flush=True)
lane_scale = scale
lane_folder = args.lane
if args.lane_peak:
    # The lane's own run over its peak window gives its peak draw and its own
    # drop at that draw, with the currents where the window's logic draws
    # them. The top's drops, at the workload's draw, scale by the ratio of
    # the window's draw to the workload's; the lane's own by the margin only.
    peak_json = os.path.join(args.lane_peak, "report.json")
    peak_report = report(args.lane_peak)
    peak_mw = figure(peak_report, "power_mw", peak_json)
    peak_macro_mw = figure(peak_report, "macro_power_mw", peak_json)
    if abs(peak_macro_mw - lane_macro_mw) > 0.01 * lane_macro_mw:
        fail(f"{peak_json} counts {peak_macro_mw:.2f} mW in the SRAMs, the lane's run {lane_macro_mw:.2f} mW")
    print(f"ir_total: the lane's peak window draws {peak_mw:.2f} mW ({args.lane_peak}), against the estimate "
          f"{lane_peak_mw:.2f} mW above", flush=True)
    lane_peak_mw = peak_mw
    load = peak_mw / lane_mw
    scale = args.margin * load
    lane_scale = args.margin
    lane_folder = args.lane_peak
    print(f"ir_total: the top's currents scale by {args.margin} x {load:.3f} = {scale:.3f}, "
          f"the lane's own drop in that window by {args.margin}", flush=True)
if abs(top_macro_mw - 8 * lane_mw) > 0.01 * top_macro_mw:
    fail(f"the top counts {top_macro_mw:.2f} mW in its lanes, not 8 x {lane_mw:.3f} mW")

# Find the lanes in the database
try:
    from openroad import Design, Tech
except ImportError:
    stop("run this script with 'openroad -python', which reads the database")
tech = Tech()
design = Design(tech)
design.readDb(need(args.odb))
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
lanes = []
for inst in block.getInsts():
    if inst.getMaster().getName() != args.lane_master:
        continue
    box = inst.getBBox()
    supplies = {}
    for iterm in inst.getITerms():
        if iterm.getSigType() not in ("POWER", "GROUND"):
            continue
        if iterm.getNet() is None:
            fail(f"{inst.getName()}/{iterm.getMTerm().getName()} is on no net")
            continue
        found, x, y = iterm.getAvgXY()
        if not found:
            fail(f"{inst.getName()}/{iterm.getMTerm().getName()} has no pin shape")
            continue
        supplies[iterm.getMTerm().getName()] = (iterm.getNet().getName(), x / dbu, y / dbu)
    lanes.append({"name": inst.getName(), "box": (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu),
                  "supplies": supplies})
lanes.sort(key=lambda lane: lane["box"][0])
if len(lanes) != 8:
    stop(f"{args.odb} holds {len(lanes)} instances of {args.lane_master}, expected 8")
print(f"ir_total: {len(lanes)} lanes in {args.odb}", flush=True)


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


# Read the top's drop at each lane's supply pins
#
# The top's analysis joins every pin shape of a lane to one node (1 mOhm per
# shape), the pins' mean position, so that node's row is the top's voltage at
# the lane's pins. The lane's own analysis holds those pins ideal.
top_nets = {}
for net in ("VDD", "VDDS", "VSS"):
    path, rows = voltage_rows("top", args.top, net)
    supply, logged = ir_log(args.top, net)
    ground = net == "VSS"
    at_pins = {}
    own = (0.0, None)
    for instance, terminal, x, y, volts in rows:
        drop = drop_of(volts, supply, ground)
        lane = next((lane for lane in lanes if inside(lane["box"], x, y)), None)
        if lane is None:
            if drop > own[0] + 1e-7 or (drop > own[0] - 1e-7 and not instance.startswith("FILLER")):
                own = (drop, f"{instance} ({x:.2f}, {y:.2f})")
            continue
        pin = lane["supplies"].get(terminal)
        if instance != lane["name"] or pin is None or pin[0] != net:
            fail(f"{path}: {instance}/{terminal} at ({x}, {y}) lies in {lane['name']}, whose pins are not on it")
            continue
        if abs(pin[1] - x) > 0.002 or abs(pin[2] - y) > 0.002:
            fail(f"{path}: {instance}/{terminal} at ({x}, {y}), but its pins' mean position is ({pin[1]:.4f}, {pin[2]:.4f})")
        at_pins[lane["name"]] = max(drop, at_pins.get(lane["name"], 0.0))
    worst = max([own[0]] + list(at_pins.values()))
    if abs(worst - logged) > max(0.006 * logged, 5e-6):
        fail(f"{path}: worst drop {1000 * worst:.3f} mV, its log says {1000 * logged:.3f} mV")
    for lane in lanes:
        if any(pin[0] == net for pin in lane["supplies"].values()) and lane["name"] not in at_pins:
            fail(f"{path} holds no voltage at the {net} pins of {lane['name']}")
    top_nets[net] = {"supply": supply, "at_pins": at_pins, "own": own}

# Read the lane's own worst drop
lane_nets = {}
for net in ("VDD", "VSS"):
    path, rows = voltage_rows("lane", lane_folder, net)
    supply, logged = ir_log(lane_folder, net)
    worst = max(((drop_of(volts, supply, net == "VSS"), f"{instance} ({x:.2f}, {y:.2f})")
                 for instance, terminal, x, y, volts in rows), key=lambda item: item[0])
    if abs(worst[0] - logged) > max(0.006 * logged, 5e-6):
        fail(f"{path}: worst drop {1000 * worst[0]:.3f} mV, its log says {1000 * logged:.3f} mV")
    lane_nets[net] = worst

# Add the levels
for key in cases:
    fail(f"--case {key}: no such voltage file is read")
rails = []
for rail, lane_net in (("VDD", "VDD"), ("VDDS", "VDD"), ("VSS", "VSS")):
    at_pins = top_nets[rail]["at_pins"]
    if not at_pins:
        fail(f"no lane has its supply pin on {rail}")
        continue
    lane_name = max(at_pins, key=at_pins.get)
    top_mv = 1000 * at_pins[lane_name]
    lane_mv = 1000 * lane_nets[lane_net][0]
    own_mv = 1000 * top_nets[rail]["own"][0]
    workload_mv = max(top_mv + lane_mv, own_mv)
    scaled_mv = max(scale * top_mv + lane_scale * lane_mv, scale * own_mv)
    if scale * top_mv + lane_scale * lane_mv >= scale * own_mv:
        where = f"{lane_name} and {lane_nets[lane_net][1]}"
    else:
        where = f"{top_nets[rail]['own'][1]} (top only)"
    percent = 100 * scaled_mv / (1000 * args.base)
    rails.append({"rail": rail, "lane": lane_name, "top_at_pins_mv": top_mv, "lane_mv": lane_mv,
                  "top_cells_mv": own_mv, "workload_mv": workload_mv, "scaled_mv": scaled_mv,
                  "scaled_pct": percent, "worst_at": where, "pass": percent <= args.limit})

# Report
print(f"ir_total: drops in mV at the sign-off's workload (the lane's in its peak window with --lane-peak), "
      f"then the top's x{scale:.3f} and the lane's x{lane_scale:.3f} ({args.margin} times peak); percent of {args.base} V")
print(f"{'rail':6} {'worst lane':10} {'top at pins':>11} {'lane':>7} {'sum':>7} {'top cells':>9} "
      f"{'scaled':>8} {'percent':>8} {'limit':>6}")
for item in rails:
    cells = f"{item['top_cells_mv']:9.2f}" if item["top_cells_mv"] > 0 else f"{'-':>9}"
    print(f"{item['rail']:6} {item['lane']:10} {item['top_at_pins_mv']:11.2f} {item['lane_mv']:7.2f} "
          f"{item['top_at_pins_mv'] + item['lane_mv']:7.2f} {cells} {item['scaled_mv']:8.2f} "
          f"{item['scaled_pct']:7.2f}% {args.limit:5.1f}%")
for item in rails:
    verdict = "PASS" if item["pass"] else "FAIL"
    print(f"ir_total: {verdict} {item['rail']} {item['scaled_pct']:.3f}% of {args.base} V (at most {args.limit}), "
          f"{item['scaled_mv']:.2f} mV at {item['worst_at']}", flush=True)
    if not item["pass"]:
        problems.append(f"{item['rail']} over the limit")
if args.json:
    with open(args.json, "w") as handle:
        json.dump({"scale": scale, "lane_scale": lane_scale, "lane_peak_run": args.lane_peak, "load": load, "lane_peak_mw": lane_peak_mw, "lane_workload_mw": lane_mw,
                   "reseed_share": reseed_share, "stream_share": stream_share, "base_v": args.base,
                   "limit_pct": args.limit, "rails": rails,
                   "lane_pins_mv": {net: {name: 1000 * drop for name, drop in value["at_pins"].items()}
                                    for net, value in top_nets.items()}}, handle, indent=1)
if problems:
    print(f"ir_total: FAIL, {len(problems)} of the items above")
    sys.exit(1)
print("ir_total: PASS")
