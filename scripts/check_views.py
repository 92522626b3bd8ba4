import argparse
import os
import re
import subprocess
import sys
import tempfile
import tomllib

parser = argparse.ArgumentParser(description="Checks of a level's hand-off views")
commands = parser.add_subparsers(dest="command", required=True)

wrapper = commands.add_parser("wrapper", help="a top around one trig_top, ports straight through")
wrapper.add_argument("--netlist", required=True)
wrapper.add_argument("--out", required=True)

timing = commands.add_parser("timing", help="wrapper slack against the flat per-port slack")
timing.add_argument("--level", required=True)
timing.add_argument("--flat", required=True, help="the port table's sessions")
timing.add_argument("--wrapper", required=True, help="the wrapper's sessions")
timing.add_argument("--corners", nargs=2, required=True, metavar=("SLOW", "FAST"))
timing.add_argument("--models", nargs=2, required=True, metavar=("SLOW_LIB", "FAST_LIB"))
timing.add_argument("--unit", choices=["ps", "ns"], required=True)

abstract = commands.add_parser("abstract", help="LEF against pin order, layers, supplies and die")
abstract.add_argument("--level", required=True)
abstract.add_argument("--lef", required=True)
abstract.add_argument("--netlist", required=True)
abstract.add_argument("--pins", required=True)
abstract.add_argument("--limits", required=True)
abstract.add_argument("--integration", required=True, help="the integration notes, for the pin layers")
abstract.add_argument("--tech-lef", required=True)
abstract.add_argument("--def", dest="def_file", required=True)
abstract.add_argument("--gds", required=True)
args = parser.parse_args()


def ports_of(netlist):
    """Ports of trig_top in the netlist, bits expanded, with their direction."""
    ports = {}
    order = []
    with open(netlist) as text:
        inside = False
        for line in text:
            if line.startswith("module trig_top"):
                inside = True
            elif inside and re.match(r"\s*(wire|\w+\s+\S+\s*\()", line) and not re.match(r"\s*(input|output|inout)", line):
                break
            match = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([\w$]+)\s*;", line)
            if inside and match:
                direction, high, low, name = match.groups()
                order.append((direction, high, low, name))
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(int(low), int(high) + 1):
                        ports[f"{name}[{bit}]"] = direction
    return ports, order


# Wrapper
if args.command == "wrapper":
    ports, order = ports_of(args.netlist)
    if not ports:
        print(f"VIEWS TIMING FAIL: no trig_top ports in {args.netlist}")
        sys.exit(1)
    lines = [f"module trig_wrapper ({', '.join(name for *_, name in order)});"]
    for direction, high, low, name in order:
        lines.append(f"  {direction} {'' if high is None else f'[{high}:{low}] '}{name};")
    lines.append("")
    lines.append("  trig_top u_trig (")
    lines.append(",\n".join(f"    .{name}({name})" for *_, name in order))
    lines.append("  );")
    lines.append("endmodule")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    sys.exit(0)


# Timing
def read_session(path):
    clocks, ports = {}, {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "clock":
            clocks[fields[1]] = float(fields[2])
        elif fields[0] == "port" and len(fields) > 3:
            ports[fields[1]] = fields[2:]
    return clocks, ports


def tree_paths(model):
    """Each clock's shortest and longest path to the registers in the model, in ns."""
    text = open(model).read()
    unit = {"1ps": 0.001, "1ns": 1.0}[re.search(r'time_unit\s*:\s*"(\w+)"', text).group(1)]
    found = {}
    for clock in re.findall(r'pin\("(\w+)"\)\s*{\s*direction : input;\s*clock : true;', text):
        block = text[text.index(f'pin("{clock}")'):]
        block = block[:block.index("pin(", 5)]
        values = [float(value) * unit for value in
                  re.findall(r'timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) {\s*values\("([\d.]+)"\)', block)]
        if len(values) == 2:
            found[clock] = values
    return found


def group(name):
    match = re.fullmatch(r"(smp_(?:in|out)_data)\[(\d+)\]", name)
    if match:
        lane = int(match.group(2)) // 10
        return f"{match.group(1)}[{10 * lane + 9}:{10 * lane}], lane {lane}"
    match = re.fullmatch(r"(reg_addr|reg_wdata|reg_rdata|trg_lane|trg_frac)\[\d+\]", name)
    return match.group(1) if match else name


if args.command == "timing":
    scale = 1000.0 if args.unit == "ps" else 1.0
    number = "{:+.1f}" if args.unit == "ps" else "{:+.3f}"
    plain = "{:.1f}" if args.unit == "ps" else "{:.3f}"
    failures = []
    rows = {}
    for (side, word), corner, model in zip((("max", "setup"), ("min", "hold")), args.corners, args.models):
        flat_path = os.path.join(args.flat, f"nominal.func.{corner}.tsv")
        signed_path = os.path.join(args.flat, f"func.{corner}.tsv")
        wrapper_path = os.path.join(args.wrapper, f"func.{corner}.tsv")
        for path in (flat_path, signed_path, wrapper_path, model):
            if not os.path.isfile(path):
                print(f"VIEWS TIMING FAIL: {path} is missing")
                sys.exit(1)
        means, flat = read_session(flat_path)
        _, wrapped = read_session(wrapper_path)
        _, signed = read_session(signed_path)
        paths = tree_paths(model)
        for clock, mean in sorted(means.items()):
            shortest, longest = paths.get(clock, (float("nan"), float("nan")))
            print(f"{corner}: {clock} insertion, flat mean {plain.format(mean * scale)} {args.unit}; "
                  f"the model's tree paths {plain.format(shortest * scale)} to {plain.format(longest * scale)} {args.unit}")
        # Tolerances. The wrapper's clock driver sees the model's pin capacitance
        # instead of the block's clock net, and the model's arcs hold one input
        # slew, which moves a path by a small part of the clock's insertion: 5%,
        # and 1 ps for the rounding of the tables. The model also keeps a single
        # clock-to-output table an arc, from the late path, so through it a hold
        # path may read better by as much as the spread of the clock's tree paths.
        for name, fields in flat.items():
            status = fields[1]
            if status != "timed" or fields[3] != "delay":
                continue
            clock = fields[5]
            if name not in wrapped:
                failures.append(f"{name}: no {word} path through the model")
                continue
            flat_slack = float(fields[2])
            wrapper_slack = float(wrapped[name][1])
            tolerance = 0.05 * means[clock] + 0.001
            difference = wrapper_slack - flat_slack
            if word == "hold" and difference > 0 and clock in paths:
                tolerance = max(tolerance, paths[clock][1] - paths[clock][0] + 0.001)
            row = rows.setdefault((word, group(name)), {"flat": None, "wrapper": None, "largest": None,
                                                        "tolerance": tolerance})
            if row["flat"] is None or flat_slack < row["flat"][0]:
                row["flat"] = (flat_slack, name)
            if row["wrapper"] is None or wrapper_slack < row["wrapper"][0]:
                row["wrapper"] = (wrapper_slack, name)
            signed_slack = float(signed[name][2])
            if row.get("signed") is None or signed_slack < row["signed"][0]:
                row["signed"] = (signed_slack, name)
            if row["largest"] is None or abs(difference) > abs(row["largest"][0]):
                row["largest"] = (difference, name)
            if abs(difference) > tolerance:
                failures.append(f"{name}: {word} slack {plain.format(wrapper_slack * scale)} through the model, "
                                f"{plain.format(flat_slack * scale)} flat, tolerance {plain.format(tolerance * scale)}")

    print(f"{'check':<6} {'group':<34} {'signed':>9} {'nominal':>9} {'wrapper':>9} {'w-signed':>9} {'w-nominal':>9} "
          f"{'largest port diff':>18}  {'tolerance':>9}")
    for (word, name), row in rows.items():
        print(f"{word:<6} {name:<34} {plain.format(row['signed'][0] * scale):>9} "
              f"{plain.format(row['flat'][0] * scale):>9} "
              f"{plain.format(row['wrapper'][0] * scale):>9} "
              f"{number.format((row['wrapper'][0] - row['signed'][0]) * scale):>9} "
              f"{number.format((row['wrapper'][0] - row['flat'][0]) * scale):>9} "
              f"{number.format(row['largest'][0] * scale):>10} {row['largest'][1]:<18} "
              f"{plain.format(row['tolerance'] * scale):>6}")
    if failures:
        for failure in failures[:20]:
            print(f"  {failure}")
        print(f"VIEWS TIMING FAIL: {args.level}, {len(failures)} ports off the flat slack beyond tolerance")
        sys.exit(1)
    largest = max((row["largest"] for row in rows.values()), key=lambda item: abs(item[0]))
    print(f"VIEWS TIMING PASS: {args.level}, {len(rows)} rows, wrapper within "
          f"{plain.format(abs(largest[0]) * scale)} {args.unit} of flat (at {largest[1]})")
    sys.exit(0)


# Abstract
def read_lef(path):
    macro = {"size": None, "pins": {}, "obstructions": []}
    pin = None
    shapes = None
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"use": "SIGNAL", "shapes": []}
            macro["pins"].setdefault(words[1], []).append(pin)
            shapes = pin["shapes"]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "OBS":
            pin = None
            shapes = macro["obstructions"]
        elif words[0] == "LAYER" and shapes is not None:
            layer = words[1]
        elif words[0] == "RECT" and shapes is not None:
            shapes.append((layer, tuple(float(value) for value in words[1:5])))
        elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
            pin = None
            shapes = None
    return macro


def read_plan(path):
    edges = {}
    edge = None
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.match(r"\[(\w+)\]", line)
        if match:
            edge = match.group(1)
            edges[edge] = []
        elif line != "-":
            edges[edge].append(line)
    return edges


def edge_layers(path, kit):
    """Layer of each edge's pins, from the integration notes' table."""
    cells = []
    for line in open(path):
        match = re.match(r"\s*(\*)?\s+- (.*)", line)
        if match and re.match(r"\s*(\* -|  -)", line):
            if match.group(1):
                cells.append([])
            if cells:
                cells[-1].append(match.group(2).strip())
    layers = {}
    for header_row_at, row in enumerate(cells):
        if "edge" in row and any(kit in cell for cell in row):
            column = next(index for index, cell in enumerate(row) if cell.startswith("layer") and kit in cell)
            for body in cells[header_row_at + 1:]:
                if len(body) != len(row):
                    break
                layers[body[row.index("edge")]] = body[column]
            break
    return layers


def stack(path):
    """Routing and cut layers of the technology LEF, bottom up."""
    layers = []
    name = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if line.startswith("LAYER ") and name is None:
            name = words[1]
        elif name and len(words) >= 2 and words[0] == "TYPE":
            if words[1] in ("ROUTING", "CUT"):
                layers.append(name)
        elif name and words[:2] == ["END", name]:
            name = None
    return layers


GDS_SCRIPT = """
import pya
layout = pya.Layout()
layout.read(gds)
box = layout.top_cell().dbbox()
print("die", layout.top_cell().name, box.left, box.bottom, box.right, box.top)
"""

if args.command == "abstract":
    kit = {"trig_asap7": "ASAP7", "trig_ihp": "IHP"}[args.level]
    failures = []
    for path in (args.lef, args.netlist, args.pins, args.limits, args.integration, args.tech_lef, args.def_file,
                 args.gds):
        if not os.path.isfile(path):
            print(f"VIEWS ABSTRACT FAIL: {path} is missing")
            sys.exit(1)
    macro = read_lef(args.lef)
    ports, _ = ports_of(args.netlist)
    plan = read_plan(args.pins)
    layers = edge_layers(args.integration, kit)
    routing = tomllib.load(open(args.limits, "rb"))["routing"]
    order = stack(args.tech_lef)
    top_signal, top_supply = routing["top_layer"], routing["top_supply_layer"]
    if not layers or set(layers.values()) - set(order):
        print(f"VIEWS ABSTRACT FAIL: no pin layers for {kit} in the integration notes' table")
        sys.exit(1)

    # Die
    width, height = macro["size"]
    text = open(args.def_file).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = [float(value) / unit for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    die = (corners[2] - corners[0], corners[3] - corners[1])
    with tempfile.NamedTemporaryFile("w", suffix=".py") as script:
        script.write(GDS_SCRIPT)
        script.flush()
        result = subprocess.run(["klayout", "-b", "-r", script.name, "-rd", f"gds={args.gds}"],
                                capture_output=True, text=True)
    found = re.search(r"^die (\S+) (\S+) (\S+) (\S+) (\S+)", result.stdout, re.M)
    if not found:
        failures.append(f"cannot read the die of {args.gds}")
    else:
        name, left, bottom, right, top = found.group(1), *map(float, found.groups()[1:])
        if name != "trig_top":
            failures.append(f"the GDS top cell is {name}, not trig_top")
        if abs(left) > 1e-4 or abs(bottom) > 1e-4 or abs(right - width) > 1e-4 or abs(top - height) > 1e-4:
            failures.append(f"LEF size {width} x {height} against the GDS cell ({left}, {bottom}) to ({right}, {top})")
    if abs(die[0] - width) > 1e-4 or abs(die[1] - height) > 1e-4:
        failures.append(f"LEF size {width} x {height} against the DEF die {die[0]} x {die[1]}")

    # Signal pins: once each, on their edge, in order, on the edge's layer
    signals = {name: pins for name, pins in macro["pins"].items() if pins[0]["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signals)):
        failures.append(f"{name}: in the netlist, not in the LEF")
    for name in sorted(set(signals) - set(ports)):
        failures.append(f"{name}: in the LEF, not in the netlist")
    for name, pins in sorted(signals.items()):
        if len(pins) > 1 or len(pins[0]["shapes"]) != 1:
            failures.append(f"{name}: {len(pins)} pins of {sum(len(pin['shapes']) for pin in pins)} shapes in the LEF")
    planned = [name for names in plan.values() for name in names]
    for name in sorted({name for name in planned if planned.count(name) > 1}):
        failures.append(f"{name}: more than once in {args.pins}")
    for name in sorted(set(ports) - set(planned)):
        failures.append(f"{name}: in the netlist, not in {args.pins}")

    def edge_of(box):
        left, bottom, right, top = box
        touching = [edge for edge, hit in (("west", left <= 1e-4), ("east", abs(right - width) <= 1e-4),
                                           ("south", bottom <= 1e-4), ("north", abs(top - height) <= 1e-4)) if hit]
        return touching[0] if len(touching) == 1 else "none"

    counts = {}
    for edge, names in plan.items():
        along = 1 if edge in ("west", "east") else 0
        placed = []
        for name in names:
            if name not in signals:
                continue
            layer, box = signals[name][0]["shapes"][0]
            actual = edge_of(box)
            if actual != edge:
                failures.append(f"{name}: on the {actual} edge, planned on the {edge}")
            if layer != layers.get(edge):
                failures.append(f"{name}: on {layer}, the {edge} edge's pins go on {layers.get(edge)}")
            if order.index(layer) > order.index(top_signal):
                failures.append(f"{name}: on {layer}, above the signal limit {top_signal}")
            placed.append(((box[along] + box[along + 2]) / 2, name))
        present = [name for name in names if name in signals]
        if [name for _, name in sorted(placed)] != present:
            wrong = next(name for (_, name), planned_name in zip(sorted(placed), present) if name != planned_name)
            failures.append(f"{edge} edge: pins out of the planned order, first at {wrong}")
        counts[edge] = len(placed)

    # Supply pins on the top supply layer only, and nothing above it
    supplies = {name: pins for name, pins in macro["pins"].items() if name not in signals}
    if not supplies:
        failures.append("no supply pins in the LEF")
    for name, pins in supplies.items():
        for layer in sorted({layer for pin in pins for layer, _ in pin["shapes"]}):
            if layer != top_supply:
                failures.append(f"{name}: supply pin on {layer}, not only on {top_supply}")
    top = order.index(top_supply)
    for layer in sorted({layer for layer, _ in macro["obstructions"] if layer in order and order.index(layer) > top}):
        failures.append(f"obstruction on {layer}, above {top_supply}")
    for name, pins in macro["pins"].items():
        for layer in sorted({layer for pin in pins for layer, _ in pin["shapes"]
                             if layer in order and order.index(layer) > top}):
            failures.append(f"{name}: pin on {layer}, above {top_supply}")

    if failures:
        for failure in failures[:20]:
            print(f"  {failure}")
        print(f"VIEWS ABSTRACT FAIL: {args.level}, {len(failures)} misses in {args.lef}")
        sys.exit(1)
    edges = ", ".join(f"{edge} {count} on {layers[edge]}" for edge, count in counts.items())
    print(f"VIEWS ABSTRACT PASS: {args.level}, {len(signals)} signal pins ({edges}), supplies "
          f"{' '.join(sorted(supplies))} on {top_supply} only, nothing above it, die {width} x {height} um "
          f"as in the DEF and GDS")
