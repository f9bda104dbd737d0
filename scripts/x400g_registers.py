#!/usr/bin/env python3
"""Always-on registers and SRAMs for the 400G simulation"""

import re
import sys

CELL = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
CHUNK = 512


def state_pin(cell):
    # pick the pin or net that holds each register's state
    if cell == "fakeregfile_64x64":
        return "rdata_out"
    if not cell.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")):
        return None
    base = cell.split("_ASAP7")[0]
    if base.startswith("ICG"):
        return "int_fwire_IQ"
    if base.startswith(("SDF", "DFF")):
        return "QN" if "QN" in base or base.startswith("SDF") else "Q"
    if base.startswith(("DHL", "DLL")):
        return "Q"
    return None


def registers(path, module):
    text = open(path).read()
    start = text.find("module %s " % module)
    if start < 0:
        start = text.find("module %s(" % module)
    if start < 0:
        sys.exit("x400g_registers: no module %s in %s" % (module, path))
    found = []
    for match in CELL.finditer(text, start):
        cell, name = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pin = state_pin(cell)
        if pin:
            found.append((name, pin))
        elif re.search(r"(DFF|SDF|DHL|DLL|ICG|LATCH)", cell, re.I):
            sys.exit("x400g_registers: register cell %s of %s has no known state pin" % (cell, name))
    return found


def reference(prefix, name, pin):
    if name.startswith("\\"):
        return "%s.%s .%s" % (prefix, name, pin)
    return "%s.%s.%s" % (prefix, name, pin)


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: x400g_registers.py TOP_NETLIST LANE_NETLIST LANES OUT_SVH OUT_NAMES")
    top_path, lane_path, lanes, out_path, names_path = sys.argv[1:]

    # collect both levels
    groups = [("top", "dut", registers(top_path, "equ_top"))]
    lane_registers = registers(lane_path, "equ_lane")
    for lane in lanes.split(","):
        groups.append(("lane %s" % lane, "dut.u_lane%s" % lane, lane_registers))
    for label, _, found in groups:
        if not found:
            sys.exit("x400g_registers: no register found in %s" % label)

    # Write the registers chunk by chunk, bit i of chunk c being register
    # c * CHUNK + i of the name list. An SRAM's 64-bit read register counts as
    # one, by its parity.
    entries = []
    for label, prefix, found in groups:
        for name, pin in found:
            ref = reference(prefix, name, pin)
            if pin == "rdata_out":
                ref = "(^%s)" % ref
            entries.append(("%s %s" % (label, name.lstrip("\\")), ref))
    chunks = (len(entries) + CHUNK - 1) // CHUNK
    with open(out_path, "w") as out:
        out.write("// Always-on registers of the final netlists\n\n")
        out.write("localparam int REGISTER_COUNT = %d;\n" % len(entries))
        out.write("localparam int REGISTER_CHUNK = %d;\n" % CHUNK)
        out.write("localparam int REGISTER_CHUNKS = %d;\n\n" % chunks)
        out.write("task automatic read_registers(input int chunk, output logic [REGISTER_CHUNK-1:0] bits);\n")
        out.write("  bits = '0;\n")
        out.write("  case (chunk)\n")
        for chunk in range(chunks):
            refs = [ref for _, ref in entries[chunk * CHUNK:(chunk + 1) * CHUNK]]
            width = len(refs)
            out.write("    %d: bits[%d:0] = {%s};\n" % (chunk, width - 1, ",\n        ".join(reversed(refs))))
        out.write("  endcase\n")
        out.write("endtask\n\n")

        # fill the SRAMs of the listed lanes
        out.write("task automatic fill_srams();\n")
        for label, prefix, found in groups:
            for name, pin in found:
                if pin == "rdata_out":
                    out.write("  for (int word = 0; word < 64; word++)\n")
                    out.write("    %s[word] = {$urandom, $urandom};\n" % reference(prefix, name, "mem"))
                    out.write("  %s = {$urandom, $urandom};\n" % reference(prefix, name, pin))
        out.write("endtask\n")

    with open(names_path, "w") as names:
        for label, _ in entries:
            names.write(label + "\n")

    print("x400g_registers: %d registers in %d groups written to %s" % (len(entries), len(groups), out_path))
    for label, _, found in groups:
        print("x400g_registers: %s, %d registers" % (label, len(found)))


if __name__ == "__main__":
    main()
