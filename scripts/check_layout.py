"""Layers, supply pins and Vt mix of a routed level (run with openroad -python)."""

import argparse
import sys

import odb

SLVT_SHARE = 32.0

KITS = {
    "asap7": {"signal_layer": "M7", "supply_layer": "M7"},
    "ihp": {"signal_layer": "Metal5", "supply_layer": "TopMetal1"},
}

failures = []


def check(passed, text):
    print(("ok    " if passed else "FAIL  ") + text)
    if not passed:
        failures.append(text)


def level(layer):
    """Routing level of a layer, and of the upper layer of a via's cut."""
    if layer.getType() == "CUT":
        above = layer.getUpperLayer()
        return above.getRoutingLevel() if above else 0
    return layer.getRoutingLevel()


def via_level(via):
    return level(via.getTopLayer())


def box_level(box):
    if box.isVia():
        via = box.getTechVia() or box.getBlockVia()
        return via_level(via)
    return level(box.getTechLayer())


def wire_levels(wire):
    levels = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.RECT):
            levels.add(level(decoder.getLayer()))
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            levels.add(via_level(decoder.getTechVia()))
        elif opcode == odb.dbWireDecoder.VIA:
            levels.add(via_level(decoder.getBlockVia()))
        opcode = decoder.next()
    return levels


def net_levels(net):
    levels = set()
    if net.getWire():
        levels |= wire_levels(net.getWire())
    for swire in net.getSWires():
        levels |= {box_level(box) for box in swire.getWires()}
    for bterm in net.getBTerms():
        levels |= {level(box.getTechLayer()) for bpin in bterm.getBPins() for box in bpin.getBoxes()}
    return levels


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--kit", choices=sorted(KITS), required=True)
parser.add_argument("odb")
args = parser.parse_args()
kit = KITS[args.kit]

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
if db.getChip() is None or db.getChip().getBlock() is None:
    print(f"LAYOUT CHECK FAIL: no block in {args.odb}")
    sys.exit(1)
block = db.getChip().getBlock()
tech = db.getTech()
signal_top = tech.findLayer(kit["signal_layer"])
supply_top = tech.findLayer(kit["supply_layer"])
names = {layer.getRoutingLevel(): layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"}

# Wires by kind of net
routed = 0
high_signal = []
high_supply = []
for net in block.getNets():
    levels = net_levels(net)
    if net.getSigType() in ("POWER", "GROUND"):
        if levels and max(levels) > supply_top.getRoutingLevel():
            high_supply.append(f"{net.getName()} ({names[max(levels)]})")
    else:
        routed += net.getWire() is not None
        if levels and max(levels) > signal_top.getRoutingLevel():
            high_signal.append(f"{net.getName()} ({names[max(levels)]})")
check(routed > 0, f"{routed} signal nets routed")
check(not high_signal, f"signal and clock nets above {kit['signal_layer']}: {len(high_signal)} {high_signal[:5]}")
check(not high_supply, f"supply nets above {kit['supply_layer']}: {len(high_supply)} {high_supply[:5]}")

# The chip's layers, above the block's supply pins, stay empty of fill and
# obstructions too
others = []
others += [f"fill on {fill.getTechLayer().getName()}" for fill in block.getFills()
           if level(fill.getTechLayer()) > supply_top.getRoutingLevel()]
others += [f"obstruction on {obstruction.getBBox().getTechLayer().getName()}" for obstruction in block.getObstructions()
           if level(obstruction.getBBox().getTechLayer()) > supply_top.getRoutingLevel()]
masters = {inst.getMaster() for inst in block.getInsts()}
for master in masters:
    shapes = [box for box in master.getObstructions()]
    shapes += [box for mterm in master.getMTerms() for mpin in mterm.getMPins() for box in mpin.getGeometry()]
    if any(box_level(box) > supply_top.getRoutingLevel() for box in shapes):
        others.append(f"cell {master.getName()}")
chip_layers = [name for number, name in sorted(names.items()) if number > supply_top.getRoutingLevel()]
check(not others, f"other shapes on {', '.join(chip_layers) or 'the layers above'}: {len(others)} {others[:5]}")

# Supply pins
supply_pins = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
        supply_pins[bterm.getName()] = layers
kinds = {net.getSigType() for net in block.getNets() if net.getSigType() in ("POWER", "GROUND") and net.getBTerms()}
check(kinds == {"POWER", "GROUND"}, f"supply pins on {len(supply_pins)} terminals, of {sorted(kinds)} nets")
misplaced = {name: sorted(layers) for name, layers in supply_pins.items() if layers != {kit["supply_layer"]}}
check(not misplaced, f"supply pins off {kit['supply_layer']}: {misplaced}")

# Vt mix, counted as the floorplan check counts it
if args.kit == "asap7":
    cells = [inst.getMaster().getName() for inst in block.getInsts() if inst.getMaster().getType() == "CORE"]
    slvt = sum(name.endswith("_SL") for name in cells)
    share = 100.0 * slvt / len(cells) if cells else 100.0
    check(share <= SLVT_SHARE, f"SLVT {share:.1f}% of {len(cells)} cells (at most {SLVT_SHARE:.0f}%)")

print("LAYOUT CHECK " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
