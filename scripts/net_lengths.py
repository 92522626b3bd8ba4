# Length of every signal net, with its driver and the driver's unit
#
# openroad -python -exit scripts/net_lengths.py DATABASE OUTPUT
# A routed database gives routed lengths, a placed one half-perimeters.
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_placement import UNITS  # noqa: E402

if len(sys.argv) != 3:
    sys.exit("usage: net_lengths.py DATABASE OUTPUT")
database, output = sys.argv[1:]
if not os.path.isfile(database):
    sys.exit(f"net_lengths: {database} is missing")
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
patterns = [(name, re.compile(pattern)) for name, pattern, _, _ in UNITS]


def unit_of(name):
    for unit, pattern in patterns:
        if pattern.search(name):
            return unit
    return "other"


routed_only = any(net.getWire() is not None for net in block.getNets())
routed = 0
with open(output, "w") as out:
    out.write("net\tdriver\tunit\tclock\tlength_um\n")
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        wire = net.getWire()
        total = 0
        if wire is not None:
            paths = odb.dbWirePathItr()
            path = odb.dbWirePath()
            segment = odb.dbWirePathShape()
            paths.begin(wire)
            while paths.getNextPath(path):
                while paths.getNextShape(segment):
                    shape = segment.shape
                    if not shape.isVia():
                        total += max(shape.getDX(), shape.getDY()) - min(shape.getDX(), shape.getDY())
        elif not routed_only:
            # Unrouted: half the perimeter of the pins' box
            xs, ys = [], []
            for iterm in net.getITerms():
                box = iterm.getInst().getBBox()
                xs.append((box.xMin() + box.xMax()) // 2)
                ys.append((box.yMin() + box.yMax()) // 2)
            for bterm in net.getBTerms():
                box = bterm.getBBox()
                xs.append((box.xMin() + box.xMax()) // 2)
                ys.append((box.yMin() + box.yMax()) // 2)
            if len(xs) < 2:
                continue
            total = max(xs) - min(xs) + max(ys) - min(ys)
        else:
            continue
        driver = "-"
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm.getInst().getName().replace("\\", "")
                break
        else:
            for bterm in net.getBTerms():
                driver = bterm.getName()
        clock = "clock" if net.getSigType() == "CLOCK" or any(
            iterm.getMTerm().getName() == "CLK" for iterm in net.getITerms() if iterm.isInputSignal()) else "signal"
        name = net.getName().replace("\\", "")
        out.write(f"{name}\t{driver}\t{unit_of(driver)}\t{clock}\t{total / dbu:.2f}\n")
        routed += 1
if routed == 0:
    sys.exit(f"net_lengths: {database} has no net")
print(f"net_lengths: {routed} {'routed' if routed_only else 'placed'} nets")
