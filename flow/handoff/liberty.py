# Liberty views from the port figures of one mode and corner

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("figures", help="the port figures that views.tcl wrote")
parser.add_argument("--max", required=True, help="the late view to write")
parser.add_argument("--min", required=True, help="the early view to write")
args = parser.parse_args()

CORNERS = {"SS": (0.63, 100.0), "TT": (0.70, 25.0), "FF": (0.77, 0.0)}
SUPPLIES = {"equ_top": ("VDD", "VDDS"), "equ_lane": ("VDD",)}

# Read the figures
ports = {}
order = []
points = {}
trees = {}
periods = {}
for line in Path(args.figures).read_text().splitlines():
    words = line.split()
    if not words:
        continue
    kind = words[0]
    if kind == "level":
        level, mode, tag = words[1:4]
    elif kind == "area":
        area = float(words[1])
    elif kind in ("data_slews", "clock_slews", "output_loads"):
        globals()[kind] = [float(word) for word in words[1:]]
    elif kind == "clock":
        periods[words[1]] = float(words[2])
    elif kind == "port":
        name, direction, clock, total, pins = words[1:6]
        ports[name] = {"direction": direction, "clock": None if clock == "-" else clock,
                       "total": float(total), "pins": float(pins)}
        order.append(name)
    elif kind == "point":
        k, j, name = int(words[1]), int(words[2]), words[3]
        points[(name, k, j)] = [None if word == "-" else float(word) for word in words[4:]]
    elif kind == "tree":
        k, j, clock = int(words[1]), int(words[2]), words[3]
        trees[(clock, j)] = (float(words[4]), float(words[5]))
    else:
        sys.exit(f"liberty: line not understood in {args.figures}: {line}")
cell = f"equ_{level}"
voltage, temperature = CORNERS[tag]
supplies = SUPPLIES[cell]
print(f"liberty: {cell} {mode} at {tag}, {len(ports)} ports, {len(points)} port points")
if not points:
    sys.exit(f"liberty: {args.figures} holds no port figures")


# Table of one figure over the grid, or None where a point has no path
def table(name, column, rows, columns, transform):
    values = []
    for row in range(rows):
        line = []
        for col in range(columns):
            k, j = transform(row, col)
            figure = points[(name, k, j)][column]
            if figure is None:
                return None
            line.append(figure)
        values.append(line)
    return values


def numbers(values):
    return ", ".join(f"{value:.3f}" for value in values)


def values_text(values):
    rows = ", ".join(f'"{numbers(row)}"' for row in values)
    return f"values ({rows});"


# Arcs of each port
#
# The port delays of the figures are 0 against the clock edge at the clock
# port, without uncertainty: a setup arc is the period less the setup
# slack, a hold arc the negated hold slack, the late clock to output arc the
# period less the setup slack, and the early one the hold slack.
size = len(data_slews)
constraint_index = lambda row, col: (row, col)
delay_index = lambda row, col: (col, row)
arcs = {}
skipped = []
for name in order:
    port = ports[name]
    clock = port["clock"]
    if clock is None or (name, 0, 0) not in points:
        continue
    period = periods[clock]
    found = {}
    if port["direction"] == "input":
        setup = [table(name, column, size, size, constraint_index) for column in (0, 1)]
        hold = [table(name, column, size, size, constraint_index) for column in (2, 3)]
        parts = (setup, hold)
        if all(setup):
            found["setup_rising"] = [[[period - value for value in row] for row in values] for values in setup]
        if all(hold):
            found["hold_rising"] = [[[-value for value in row] for row in values] for values in hold]
    else:
        late = [table(name, column, size, size, delay_index) for column in (0, 1)]
        early = [table(name, column, size, size, delay_index) for column in (2, 3)]
        slews = [table(name, column, size, size, delay_index) for column in (4, 5, 6, 7)]
        parts = (late, early)
        if all(late):
            found["max"] = [[[period - value for value in row] for row in values] for values in late] + slews[0:2]
        if all(early):
            found["min"] = early + slews[2:4]
    if any(any(part) and not all(part) for part in parts):
        skipped.append(name)
    arcs[name] = found
if skipped:
    sys.exit(f"liberty: {len(skipped)} ports have a path at some points of the grid only, {skipped[:5]}")


# Write one view
def write(path, early):
    library = f"{cell}_{mode}_{tag}_{'min' if early else 'max'}"
    lines = [
        f"library ({library}) {{",
        "  delay_model : table_lookup;",
        '  time_unit : "1ps";',
        '  voltage_unit : "1V";',
        '  current_unit : "1mA";',
        '  pulling_resistance_unit : "1kohm";',
        '  leakage_power_unit : "1pW";',
        "  capacitive_load_unit (1, ff);",
        "  input_threshold_pct_rise : 50;",
        "  input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
        "  slew_lower_threshold_pct_rise : 10;",
        "  slew_lower_threshold_pct_fall : 10;",
        "  slew_upper_threshold_pct_rise : 90;",
        "  slew_upper_threshold_pct_fall : 90;",
        "  slew_derate_from_library : 1.0;",
        "  nom_process : 1.0;",
        f"  nom_temperature : {temperature};",
        f"  nom_voltage : {voltage};",
    ]
    for supply in supplies:
        lines.append(f"  voltage_map ({supply}, {voltage});")
    lines += [
        "  voltage_map (VSS, 0.0);",
        f"  lu_table_template (constraint_{size}x{size}) {{",
        "    variable_1 : constrained_pin_transition;",
        "    variable_2 : related_pin_transition;",
        f'    index_1 ("{numbers(data_slews)}");',
        f'    index_2 ("{numbers(clock_slews)}");',
        "  }",
        f"  lu_table_template (delay_{size}x{size}) {{",
        "    variable_1 : input_net_transition;",
        "    variable_2 : total_output_net_capacitance;",
        f'    index_1 ("{numbers(clock_slews)}");',
        f'    index_2 ("{numbers(output_loads)}");',
        "  }",
        f"  lu_table_template (tree_{size}) {{",
        "    variable_1 : input_net_transition;",
        f'    index_1 ("{numbers(clock_slews)}");',
        "  }",
    ]

    # Group the bits of each bus
    buses = {}
    singles = []
    for name in order:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append((int(match.group(2)), name))
        else:
            singles.append(name)
    widths = sorted({max(bit for bit, _ in bits) + 1 for bits in buses.values()})
    for width in widths:
        lines += [
            f"  type (bus_{width}) {{",
            "    base_type : array;",
            "    data_type : bit;",
            f"    bit_width : {width};",
            f"    bit_from : {width - 1};",
            "    bit_to : 0;",
            "  }",
        ]

    lines += [f"  cell ({cell}) {{", f"    area : {area:.3f};", "    interface_timing : true;"]
    for supply in supplies:
        lines += [f"    pg_pin ({supply}) {{", f"      voltage_name : {supply};", "      pg_type : primary_power;", "    }"]
    lines += ["    pg_pin (VSS) {", "      voltage_name : VSS;", "      pg_type : primary_ground;", "    }"]

    # Give each input its pin and wire capacitance in the late view and its
    # pin capacitance only in the early view. A parent's driver then takes
    # longer into the late view's pin and less time into the early view's
    # than into the real wire, which keeps both views pessimistic.
    def pin_lines(name, indent):
        port = ports[name]
        out = [f'{indent}pin ("{name}") {{', f"{indent}  direction : {port['direction']};"]
        if port["direction"] == "input":
            out.append(f"{indent}  capacitance : {port['pins' if early else 'total']:.4f};")
        out += [f"{indent}  related_power_pin : VDD;", f"{indent}  related_ground_pin : VSS;"]
        if name in periods:
            out.append(f"{indent}  clock : true;")
            for kind, column in (("max_clock_tree_path", 0), ("min_clock_tree_path", 1)):
                values = [trees[(name, j)][column] for j in range(size)]
                out += [f"{indent}  timing () {{", f"{indent}    timing_type : {kind};",
                        f"{indent}    timing_sense : positive_unate;"]
                for edge in ("cell_rise", "cell_fall"):
                    out += [f"{indent}    {edge} (tree_{size}) {{", f'{indent}      values ("{numbers(values)}");',
                            f"{indent}    }}"]
                out.append(f"{indent}  }}")
        found = arcs.get(name, {})
        for kind in ("setup_rising", "hold_rising"):
            if kind in found:
                out += [f"{indent}  timing () {{", f'{indent}    related_pin : "{port["clock"]}";',
                        f"{indent}    timing_type : {kind};"]
                for edge, values in zip(("rise_constraint", "fall_constraint"), found[kind]):
                    out += [f"{indent}    {edge} (constraint_{size}x{size}) {{",
                            f"{indent}      {values_text(values)}", f"{indent}    }}"]
                out.append(f"{indent}  }}")
        kind = "min" if early else "max"
        if kind in found:
            out += [f"{indent}  timing () {{", f'{indent}    related_pin : "{port["clock"]}";',
                    f"{indent}    timing_type : rising_edge;"]
            for edge, values in zip(("cell_rise", "cell_fall", "rise_transition", "fall_transition"), found[kind]):
                out += [f"{indent}    {edge} (delay_{size}x{size}) {{",
                        f"{indent}      {values_text(values)}", f"{indent}    }}"]
            out.append(f"{indent}  }}")
        out.append(f"{indent}}}")
        return out

    for name in singles:
        lines += pin_lines(name, "    ")
    for bus, bits in buses.items():
        width = max(bit for bit, _ in bits) + 1
        direction = ports[bits[0][1]]["direction"]
        lines += [f"    bus ({bus}) {{", f"      bus_type : bus_{width};", f"      direction : {direction};"]
        for _, name in sorted(bits, reverse=True):
            lines += pin_lines(name, "      ")
        lines.append("    }")
    lines += ["  }", "}"]
    Path(path).write_text("\n".join(lines) + "\n")
    counts = {}
    for found in arcs.values():
        for kind in found:
            if kind in ("setup_rising", "hold_rising") or kind == ("min" if early else "max"):
                counts[kind] = counts.get(kind, 0) + 1
    print(f"liberty: wrote {path} ({library}: " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
          + ")")


write(args.max, early=False)
write(args.min, early=True)
