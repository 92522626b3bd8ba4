"""Floorplan and scan check of a placed level (run with openroad -python)."""

import argparse
import re
import sys

import odb

# Targets from the physical plan, sections Outline and Pins. The sides are
# rounded to rows and sites, hence 1% on the aspect. Utilization may lie 3
# points either side of 58%: the core is sized from the synthesized netlist with
# a measured allowance for the buffers that placement and repair add, and those
# vary by a few points with timing.
ASPECT = 1.2
ASPECT_TOLERANCE = 0.01
UTILIZATION = 58.0
UTILIZATION_TOLERANCE = 3.0
SLVT_SHARE = 32.0

KITS = {
    "asap7": {
        "max_layer": "M7",
        "supply_layer": "M7",
        "flop": r"^(DFF|SDF|ASYNC_DFF)",
        "scan_flop": r"^SDF",
        "scan_enable_pin": "SE",
    },
    "ihp": {
        "max_layer": "Metal5",
        "supply_layer": "TopMetal1",
        "flop": r"^sg13g2_s?df",
        "scan_flop": r"^sg13g2_sdf",
        "scan_enable_pin": "SCE",
    },
}

failures = []


def check(passed, text):
    print(("ok    " if passed else "FAIL  ") + text)
    if not passed:
        failures.append(text)


def read_config(path):
    settings = {}
    for line in open(path):
        found = re.match(r"^(?:override\s+)?export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def read_pin_order(path):
    sides = {}
    side = None
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        heading = re.match(r"^\[(\w+)\]", line)
        if heading:
            side = heading.group(1)
            sides[side] = []
        elif line != "-":
            sides[side].append(line)
    return sides


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def scan_enable_source(net, depth=0):
    """Port that drives the net, through buffers and pairs of inverters."""
    for bterm in net.getBTerms():
        return bterm.getName(), 0
    for iterm in net.getITerms():
        if not iterm.isOutputSignal() or depth > 30:
            continue
        master = iterm.getInst().getMaster().getName()
        inverting = master.upper().startswith("INV") or "_inv_" in master
        if not (inverting or master.upper().startswith("BUF") or "_buf_" in master):
            return None, 0
        for source in iterm.getInst().getITerms():
            if source.isInputSignal() and source.getNet():
                port, inversions = scan_enable_source(source.getNet(), depth + 1)
                return port, inversions + int(inverting)
    return None, 0


parser = argparse.ArgumentParser()
parser.add_argument("--kit", choices=KITS, required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--pins", required=True)
parser.add_argument("odb")
args = parser.parse_args()
kit = KITS[args.kit]
settings = read_config(args.config)

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
tech = db.getTech()
die = block.getDieArea()
core = block.getCoreArea()

# Outline
die_aspect = die.dx() / die.dy()
core_aspect = core.dx() / core.dy()
check(abs(die_aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
      f"die {microns(block, die.dx()):.3f} x {microns(block, die.dy()):.3f} um, aspect {die_aspect:.4f} "
      f"(target {ASPECT} within {ASPECT_TOLERANCE:.0%})")
check(abs(core_aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
      f"core {microns(block, core.dx()):.3f} x {microns(block, core.dy()):.3f} um, aspect {core_aspect:.4f}")
check(float(settings.get("ASPECT", 0)) == ASPECT, f"flow setting ASPECT = {settings.get('ASPECT')}")

# Utilization
cell_area = 0
unplaced = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType().startswith("CORE"):
        cell_area += master.getWidth() * master.getHeight()
    if not inst.isPlaced():
        unplaced += 1
utilization = 100.0 * cell_area / core.area()
check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
      f"utilization {utilization:.1f}% (target {UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f})")
check(float(settings.get("TARGET_UTILIZATION", 0)) == UTILIZATION,
      f"flow setting TARGET_UTILIZATION = {settings.get('TARGET_UTILIZATION')}")
check(unplaced == 0, f"{unplaced} instances unplaced")

# Routing layers
check(settings.get("MAX_ROUTING_LAYER") == kit["max_layer"],
      f"flow setting MAX_ROUTING_LAYER = {settings.get('MAX_ROUTING_LAYER')} (target {kit['max_layer']})")
top_level = tech.findLayer(kit["max_layer"]).getRoutingLevel()
supply_level = tech.findLayer(kit["supply_layer"]).getRoutingLevel()
high_pins = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
             for bpin in bterm.getBPins() for box in bpin.getBoxes()
             if box.getTechLayer().getRoutingLevel() > top_level]
check(not high_pins, f"signal pins above {kit['max_layer']}: {len(high_pins)} {high_pins[:5]}")
supply_layers = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None:
                    supply_layers.add((layer.getRoutingLevel(), layer.getName()))
top_supply = max(supply_layers)[1] if supply_layers else "none"
check(top_supply == kit["supply_layer"] and max(supply_layers)[0] == supply_level,
      f"grid tops out on {top_supply} (target {kit['supply_layer']})")
supply_pin_layers = {box.getTechLayer().getName() for bterm in block.getBTerms()
                     if bterm.getSigType() in ("POWER", "GROUND")
                     for bpin in bterm.getBPins() for box in bpin.getBoxes()}
check(supply_pin_layers == {kit["supply_layer"]}, f"supply pins on {sorted(supply_pin_layers)}")

# Keep-outs
blockages = len(list(block.getBlockages()))
obstructions = len(list(block.getObstructions()))
print(f"info  {blockages} placement blockages, {obstructions} routing obstructions")

# Pins: side and order
sides = read_pin_order(args.pins)
for side, names in sides.items():
    misplaced = []
    positions = []
    for name in names:
        bterm = block.findBTerm(name)
        if bterm is None or not list(bterm.getBPins()):
            misplaced.append(name)
            continue
        box = list(bterm.getBPins())[0].getBBox()
        at = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
              "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax()}
        if not at[side]:
            misplaced.append(name)
        positions.append(box.yMin() if side in ("west", "east") else box.xMin())
    in_order = all(low < high for low, high in zip(positions, positions[1:]))
    check(not misplaced and in_order,
          f"{side} edge: {len(names)} pins, {len(misplaced)} off the edge {misplaced[:3]}, "
          f"{'in' if in_order else 'out of'} order")
listed = {name for names in sides.values() for name in names}
unlisted = [bterm.getName() for bterm in block.getBTerms()
            if bterm.getSigType() not in ("POWER", "GROUND") and bterm.getName() not in listed]
check(not unlisted, f"pins missing from the pin order: {unlisted[:5]}")
lane_pairs = [(block.findBTerm(f"smp_in_data[{bit}]"), block.findBTerm(f"smp_out_data[{bit}]")) for bit in range(160)]
skew = max(abs(list(west.getBPins())[0].getBBox().yMin() - list(east.getBPins())[0].getBBox().yMin())
           for west, east in lane_pairs)
check(microns(block, skew) < 1.0, f"sample bits line up west to east within {microns(block, skew):.3f} um")

# Scan flops
flops = 0
plain = []
loose = []
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if not re.search(kit["flop"], name):
        continue
    flops += 1
    if not re.search(kit["scan_flop"], name):
        plain.append(inst.getName())
        continue
    enable = inst.findITerm(kit["scan_enable_pin"]).getNet()
    port, inversions = scan_enable_source(enable) if enable else (None, 0)
    if port != "scan_en" or inversions % 2:
        loose.append(inst.getName())
check(flops > 0 and not plain, f"{flops} flops, {len(plain)} without scan {plain[:3]}")
check(not loose, f"{len(loose)} scan flops whose enable is not scan_en {loose[:3]}")

# Vt mix
if args.kit == "asap7":
    cells = [inst.getMaster().getName() for inst in block.getInsts()
             if inst.getMaster().getType() == "CORE"]
    slvt = sum(name.endswith("_SL") for name in cells)
    check(100.0 * slvt / len(cells) <= SLVT_SHARE,
          f"SLVT {100.0 * slvt / len(cells):.1f}% of {len(cells)} cells (at most {SLVT_SHARE:.0f}%)")

print("FLOORPLAN CHECK " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
