"""Supply current density against the technology LEF's limits (run with openroad -python)."""

import argparse
import csv
import re
import sys
from pathlib import Path

import odb

BUCKET_UM = 20.0

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--kit", choices=["asap7", "ihp"], required=True)
parser.add_argument("--lef", required=True, help="technology LEF")
parser.add_argument("odb")
parser.add_argument("currents", nargs="*", help="NET.current.csv files of the drop analysis, in amperes")
args = parser.parse_args()


def fail(text):
    print(f"CURRENT DENSITY FAIL: {text}")
    sys.exit(1)


# Limits: mA per um of width on a routing layer, mA per cut on a cut layer
limits = {}
layer = None
for line in Path(args.lef).read_text().splitlines():
    line = line.split("#")[0].strip()
    if match := re.match(r"LAYER\s+(\S+)", line):
        layer = match.group(1)
    elif match := re.match(r"END\s+(\S+)", line):
        layer = None if match.group(1) == layer else layer
    elif layer and line.startswith("DCCURRENTDENSITY"):
        match = re.fullmatch(r"DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;", line)
        if not match:
            fail(f"{layer}: DCCURRENTDENSITY '{line}' is not a single average, which this check does not read")
        limits[layer] = float(match.group(1))
if not limits:
    if args.kit == "asap7":
        print(f"The ASAP7 technology LEF ({Path(args.lef).name}) gives no DCCURRENTDENSITY limits, "
              "so there is no current density to judge.")
        sys.exit(0)
    fail(f"{args.lef} gives no DCCURRENTDENSITY limits")
if not args.currents:
    fail("no current files given")

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
if db.getChip() is None or db.getChip().getBlock() is None:
    fail(f"no block in {args.odb}")
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
units = {name: "mA/cut" if tech.findLayer(name) and tech.findLayer(name).getType() == "CUT" else "mA/um"
         for name in limits}
print("Limits: " + ", ".join(f"{name} {value:g} {units[name]}" for name, value in limits.items()))
bucket = int(BUCKET_UM * dbu)


def buckets(box):
    for column in range(box[0] // bucket, box[2] // bucket + 1):
        for row in range(box[1] // bucket, box[3] // bucket + 1):
            yield column, row


def inside(box, x, y, margin=0):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def shapes_of(net):
    """The net's wires by layer and its vias by layer pair, indexed by place."""
    wires, vias = {}, {}
    for swire in net.getSWires():
        for sbox in swire.getWires():
            box = (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                cuts = sum(1 for shape in via.getBoxes() if shape.getTechLayer().getType() == "CUT")
                key = frozenset((via.getBottomLayer().getName(), via.getTopLayer().getName()))
                index = vias.setdefault(key, {})
                entry = (box, cuts, via.getBottomLayer().getUpperLayer().getName())
            else:
                index = wires.setdefault(sbox.getTechLayer().getName(), {})
                entry = box
            for place in buckets(box):
                index.setdefault(place, []).append(entry)
    pins = {}
    for iterm in net.getITerms():
        bbox = iterm.getBBox()
        box = (bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax())
        for place in buckets(box):
            pins.setdefault(place, []).append(box)
    return wires, vias, pins


def in_cell_pins(pins, wires, layer, points):
    """Whether a segment runs from cell pin to cell pin, or between a pin and the grid."""
    def held(x, y, boxes):
        return any(inside(box, x, y) for box in boxes.get((x // bucket, y // bucket), []))
    in_pins = [held(x, y, pins) for x, y in points]
    on_grid = [held(x, y, wires.get(layer, {})) for x, y in points]
    return any(in_pins) and all(pin or grid for pin, grid in zip(in_pins, on_grid))


def width_at(wires, layer, x0, y0, x1, y1):
    """Width across the current of the widest wire that holds the segment."""
    found = []
    for box in wires.get(layer, {}).get((x0 // bucket, y0 // bucket), []):
        if inside(box, x0, y0) and inside(box, x1, y1):
            across = {(True, True): min(box[2] - box[0], box[3] - box[1]), (True, False): box[2] - box[0],
                      (False, True): box[3] - box[1]}.get((x0 == x1, y0 == y1))
            if across is not None:
                found.append(across)
    return max(found) / dbu if found else None


def cuts_at(vias, pair, points):
    margin = int(0.01 * dbu)
    for x, y in points:
        for box, cuts, cut_layer in vias.get(pair, {}).get((x // bucket, y // bucket), []):
            if inside(box, x, y, margin):
                return cuts, cut_layer
    return None, None


# Each segment and via against its limit
failures = []
for path in args.currents:
    path = Path(path)
    net_name = path.name.split(".")[0]
    net = block.findNet(net_name)
    if net is None or net.getSigType() not in ("POWER", "GROUND"):
        fail(f"{path.name}: {net_name} is no supply net of the database")
    wires, vias, pins = shapes_of(net)
    worst = {}
    over = []
    unmatched = []
    in_cells = 0
    rows = 0
    with open(path) as stream:
        for row in csv.DictReader(stream):
            rows += 1
            layer0, layer1 = row["Node0 Layer"], row["Node1 Layer"]
            x0, y0, x1, y1 = (round(float(row[key]) * dbu) for key in (
                "Node0 X location", "Node0 Y location", "Node1 X location", "Node1 Y location"))
            current_ma = abs(float(row["Current"])) * 1e3
            if layer0 == layer1:
                width = width_at(wires, layer0, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                # The cells' own supply pins are meshed too, and are the cells' concern
                if width is None and in_cell_pins(pins, wires, layer0, [(x0, y0), (x1, y1)]):
                    in_cells += 1
                    continue
                if width is None:
                    unmatched.append(f"{layer0} wire at ({x0 / dbu}, {y0 / dbu})")
                    continue
                name, limit, what = layer0, limits.get(layer0), f"{width:.2f} um wide"
                limit = limit * width if limit is not None else None
            else:
                cuts, name = cuts_at(vias, frozenset((layer0, layer1)), [(x0, y0), (x1, y1)])
                if cuts is None:
                    unmatched.append(f"{layer0}-{layer1} via at ({x0 / dbu}, {y0 / dbu})")
                    continue
                limit, what = limits.get(name), f"{cuts} cuts"
                limit = limit * cuts if limit is not None else None
            if limit is None:
                fail(f"{name} carries current and the LEF gives it no limit")
            ratio = current_ma / limit
            place = f"({x0 / dbu:.2f}, {y0 / dbu:.2f}), {what}, {current_ma:.4f} of {limit:.4f} mA"
            if name not in worst or ratio > worst[name][0]:
                worst[name] = (ratio, place)
            if ratio > 1:
                over.append(f"{name} at {place}")

    print(f"{net_name}: {rows} segments and vias from {path}, {in_cells} of them inside cell pins")
    if not rows:
        failures.append(f"{net_name}: the current file is empty")
    for name in sorted(worst, key=lambda layer: tech.findLayer(layer).getNumber()):
        ratio, place = worst[name]
        print(f"  {name:10s} worst {100 * ratio:6.1f}% of the limit at {place}")
    if unmatched:
        failures.append(f"{net_name}: {len(unmatched)} rows match no shape of the net, among them {unmatched[:3]}")
    if over:
        failures.append(f"{net_name}: {len(over)} over the limit, among them {over[:3]}")

supplies = {net.getName() for net in block.getNets() if net.getSigType() in ("POWER", "GROUND") and net.getBTerms()}
missing = sorted(supplies - {Path(path).name.split(".")[0] for path in args.currents})
if missing:
    failures.append(f"no currents for {', '.join(missing)}")

if failures:
    for failure in failures:
        print(f"  {failure}")
    fail(f"{len(failures)} misses")
print(f"CURRENT DENSITY PASS: {len(args.currents)} nets within the technology LEF's limits")
