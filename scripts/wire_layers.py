# Routed wire length of every signal net on each layer, and its via count
#
# openroad -python -exit scripts/wire_layers.py DATABASE OUTPUT
# OUTPUT has one line a net: name, then layer=length_um pairs and vias=N.
import os
import sys

import odb

if len(sys.argv) != 3:
    sys.exit("usage: wire_layers.py DATABASE OUTPUT")
if not os.path.isfile(sys.argv[1]):
    sys.exit(f"wire_layers: {sys.argv[1]} is missing")
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
nets = 0
with open(sys.argv[2], "w") as out:
    for net in block.getNets():
        if net.getSigType() != "SIGNAL":
            continue
        wire = net.getWire()
        if wire is None:
            continue
        lengths = {}
        vias = 0
        paths = odb.dbWirePathItr()
        path = odb.dbWirePath()
        segment = odb.dbWirePathShape()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(segment):
                shape = segment.shape
                if shape.isVia():
                    vias += 1
                    continue
                layer = shape.getTechLayer().getName()
                # A segment runs along its longer side, and extends half its
                # width past each end point
                length = max(shape.getDX(), shape.getDY()) - min(shape.getDX(), shape.getDY())
                lengths[layer] = lengths.get(layer, 0) + length / dbu
        name = net.getName().replace("\\", "")
        pairs = " ".join(f"{layer}={value:.2f}" for layer, value in sorted(lengths.items()))
        out.write(f"{name} {pairs} vias={vias}\n")
        nets += 1
if nets == 0:
    sys.exit(f"{sys.argv[1]}: no routed signal net")
print(f"wire_layers: {nets} routed nets")
