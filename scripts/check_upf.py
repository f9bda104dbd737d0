#!/usr/bin/env python3
"""UPF names against a final netlist

Usage: check_upf.py UPF NETLIST [REPORT]

Evaluates the UPF in tclsh with its commands recorded, then looks up every
name that it gives in the flat netlist: each supply port's instance, each
isolation strategy's control net and each of its gates. A gate must take its
enable (B) from the strategy's control, through buffers only, and every
clamp gate of lanes 4 to 7 that isolates a lane output must belong to exactly
one strategy. Exit status: 0 on PASS, 1 on FAIL, 2 when the check cannot run.
"""

import re
import subprocess
import sys
from pathlib import Path

LANES = (4, 5, 6, 7)
CLAMP_BITS = 205
BUFFER_CELL = re.compile(r"^(BUFx|HB\dx)")

# Record each UPF command: its name, its words before the first option, and
# each option's value. The gates of -instance come one to a line.
TCL_PRELUDE = r"""
proc record {command args} {
  puts "CMD $command"
  set key ""
  foreach word $args {
    if {$key eq "-instance"} {
      foreach element $word { puts "INST [join $element { }]" }
      set key ""
    } elseif {$key ne ""} {
      puts "OPT $key [string map {"\n" " "} $word]"
      set key ""
    } elseif {[string match -* $word]} {
      set key $word
    } else {
      puts "POS $word"
    }
  }
}
foreach command {upf_version create_supply_port create_supply_net connect_supply_net
                 create_power_domain set_domain_supply_net add_port_state create_pst
                 add_pst_state set_isolation set_isolation_control use_interface_cell
                 set_retention set_level_shifter} {
  proc $command {args} "record $command {*}\$args"
}
"""


def fail_setup(message):
    print(f"check_upf: {message}", file=sys.stderr)
    sys.exit(2)


def read_upf(path):
    script = TCL_PRELUDE + f"source {{{path}}}\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        fail_setup(f"tclsh could not evaluate {path}: {result.stderr.strip()}")
    commands = []
    for line in result.stdout.splitlines():
        kind, _, rest = line.partition(" ")
        if kind == "CMD":
            commands.append({"command": rest, "words": [], "options": {}, "instances": []})
        elif kind in ("POS", "OPT", "INST") and commands:
            if kind == "POS":
                commands[-1]["words"].append(rest)
            elif kind == "OPT":
                key, _, value = rest.partition(" ")
                commands[-1]["options"][key] = value
            else:
                commands[-1]["instances"].append(rest.split())
        else:
            fail_setup(f"unexpected output from the UPF: {line}")
    return commands


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = Path(path).read_text()
    body = re.search(r"^module\s+equ_top\b(.*?)^endmodule", text, re.S | re.M)
    if not body:
        fail_setup(f"no module equ_top in {path}")
    text = body.group(1)
    instances = {}
    nets = set()
    for match in re.finditer(r"^\s*input|^\s*output|^\s*inout|^\s*wire", text, re.M):
        line = text[match.start():text.index(";", match.start())]
        words = line.split()
        width = re.search(r"\[(\d+):(\d+)\]", line)
        name = plain(words[-1])
        if width:
            high, low = int(width.group(1)), int(width.group(2))
            for bit in range(min(high, low), max(high, low) + 1):
                nets.add(f"{name}[{bit}]")
        nets.add(name)
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w\[\]\.]*)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        cell, name, pins = match.group(1), plain(match.group(2)), match.group(3)
        if cell in ("input", "output", "inout", "wire", "assign"):
            continue
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", pins):
            connections[pin.group(1)] = plain(pin.group(2) or "")
        instances[name] = (cell, connections)
    if not instances:
        fail_setup(f"no instance read from {path}")
    return instances, nets


def main():
    if len(sys.argv) not in (3, 4):
        fail_setup("usage: check_upf.py UPF NETLIST [REPORT]")
    upf, netlist = sys.argv[1], sys.argv[2]
    report = open(sys.argv[3], "w") if len(sys.argv) == 4 else None
    failures = []

    def note(line):
        print(line)
        if report:
            report.write(line + "\n")

    print(f"check_upf: reading {upf}")
    commands = read_upf(upf)
    print(f"check_upf: {len(commands)} UPF commands; reading {netlist}")
    instances, nets = read_netlist(netlist)
    print(f"check_upf: {len(instances)} instances and {len(nets)} nets in equ_top")

    # drivers, for the walk from a gate's enable back to its control
    drivers = {}
    for name, (cell, connections) in instances.items():
        output = "Y" if "Y" in connections else None
        if output and connections[output]:
            drivers[connections[output]] = (name, cell)

    def control_of(net):
        seen = 0
        while net in drivers and BUFFER_CELL.match(drivers[net][1]) and seen < 64:
            net = instances[drivers[net][0]][1].get("A", "")
            seen += 1
        return net

    # supply ports of the lanes
    for command in commands:
        if command["command"] != "connect_supply_net":
            continue
        for port in command["options"].get("-ports", "").split():
            if "/" in port:
                instance = port.rsplit("/", 1)[0]
                if instance not in instances:
                    failures.append(f"supply port {port}: no instance {instance}")

    # isolation strategies
    owner = {}
    strategies = [command for command in commands if command["command"] == "set_isolation"]
    if not strategies:
        failures.append("no set_isolation strategy")
    for strategy in strategies:
        name = strategy["words"][0] if strategy["words"] else "(unnamed)"
        values = strategy["options"]
        control = plain(values.get("-isolation_signal", ""))
        sense = values.get("-isolation_sense", "high")
        cells = strategy["instances"]
        if not control:
            failures.append(f"{name}: no -isolation_signal")
        elif control not in nets:
            failures.append(f"{name}: control {control} is not a net or port of the netlist")
        if sense != "low":
            failures.append(f"{name}: the clamp gates pass while the control is high, so the sense must be low, not {sense}")
        wrong = 0
        for parts in cells:
            gate = plain(parts[0])
            if gate not in instances:
                failures.append(f"{name}: no instance {gate}")
                continue
            cell, connections = instances[gate]
            pin = parts[1] if len(parts) > 1 else ""
            if pin and pin not in connections:
                failures.append(f"{name}: {gate} ({cell}) has no pin {pin}")
            if control and control_of(connections.get("B", "")) != control:
                wrong += 1
                if wrong <= 3:
                    failures.append(f"{name}: {gate} takes its enable from {control_of(connections.get('B', ''))}, not {control}")
            owner.setdefault(gate, []).append(name)
        if wrong > 3:
            failures.append(f"{name}: {wrong - 3} more gates take their enable from another net")
        note(f"strategy {name}: control {control or '-'} (sense {sense}), {len(cells)} gates")

    # every clamp gate of a lane output, in exactly one strategy
    for lane in LANES:
        for bit in range(1, CLAMP_BITS):
            gate = f"u_clamp{lane}/g_bit[{bit}].u_and"
            if gate not in instances:
                failures.append(f"clamp gate {gate} is not in the netlist")
            elif len(owner.get(gate, [])) != 1:
                failures.append(f"clamp gate {gate} is in {len(owner.get(gate, []))} strategies")

    for line in failures[:40]:
        note(f"FAIL {line}")
    if len(failures) > 40:
        note(f"FAIL {len(failures) - 40} more")
    if failures:
        note(f"FAIL check_upf: {len(failures)} problems")
        sys.exit(1)
    note(f"PASS check_upf: {len(strategies)} strategies, every name resolves in {netlist}")


if __name__ == "__main__":
    main()
