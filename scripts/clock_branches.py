# Clock tree of one clock by branch: each clock gate's branch and the free tree
#
# openroad -python -exit scripts/clock_branches.py DATABASE CLOCK OUTPUT [INSTANCES.tsv]
# With sign-off's power/instances.tsv, each branch also gets the power of its
# tree cells (the gate that heads it included).
import csv
import os
import re
import sys
from collections import Counter

import odb

if len(sys.argv) not in (4, 5):
    sys.exit("usage: clock_branches.py DATABASE CLOCK OUTPUT [INSTANCES.tsv]")
database, clock, output = sys.argv[1:4]
power = {}
if len(sys.argv) == 5:
    with open(sys.argv[4]) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            power[row["instance"].replace("\\", "")] = float(row["total_w"])
    if not power:
        sys.exit(f"clock_branches: {sys.argv[4]} has no instance")
if not os.path.isfile(database):
    sys.exit(f"clock_branches: {database} is missing")
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_width = (core.xMax() - core.xMin()) / dbu
core_height = (core.yMax() - core.yMin()) / dbu

gate_pattern = re.compile(r"slgcp|lgcp|ICG", re.IGNORECASE)


# Routed length, or half the perimeter of the pins' box on an unrouted net
def net_length(net):
    wire = net.getWire()
    if wire is not None:
        total = 0
        paths = odb.dbWirePathItr()
        path = odb.dbWirePath()
        segment = odb.dbWirePathShape()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(segment):
                shape = segment.shape
                if not shape.isVia():
                    total += max(shape.getDX(), shape.getDY()) - min(shape.getDX(), shape.getDY())
        return total / dbu, "routed"
    xs, ys = [], []
    for iterm in net.getITerms():
        box = iterm.getInst().getBBox()
        xs.append((box.xMin() + box.xMax()) // 2)
        ys.append((box.yMin() + box.yMax()) // 2)
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        xs.append((box.xMin() + box.xMax()) // 2)
        ys.append((box.yMin() + box.yMax()) // 2)
    if not xs:
        return 0.0, "hpwl"
    return ((max(xs) - min(xs)) + (max(ys) - min(ys))) / dbu, "hpwl"


def output_nets(inst):
    nets = []
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            nets.append(iterm.getNet())
    return nets


def is_register(inst):
    return inst.getMaster().isSequential() and not gate_pattern.search(inst.getMaster().getName())


# Walk the tree from the clock port: a register ends a path, a clock gate
# starts a branch of its own, any other cell is a tree cell of its branch
port = block.findBTerm(clock)
if port is None:
    sys.exit(f"clock_branches: no port {clock}")
branches = {}
stack = [(port.getNet(), "free tree", 0)]
seen = set()
while stack:
    net, branch, depth = stack.pop()
    if net.getId() in seen:
        continue
    seen.add(net.getId())
    entry = branches.setdefault(branch, {"sinks": [], "cells": Counter(), "length": 0.0, "kind": set(),
                                         "depths": [], "gate": None, "power": 0.0})
    length, kind = net_length(net)
    entry["length"] += length
    entry["kind"].add(kind)
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if is_register(inst):
            entry["sinks"].append(inst)
            entry["depths"].append(depth)
        elif gate_pattern.search(master):
            if iterm.getMTerm().getName() != "CLK":
                continue
            name = inst.getName()
            branches.setdefault(name, {"sinks": [], "cells": Counter(), "length": 0.0, "kind": set(),
                                       "depths": [], "gate": inst, "power": 0.0})
            branches[name]["power"] += power.get(name.replace("\\", ""), 0.0)
            entry["cells"][master] += 1
            for out in output_nets(inst):
                stack.append((out, name, 0))
        else:
            entry["cells"][master] += 1
            entry["power"] += power.get(inst.getName().replace("\\", ""), 0.0)
            for out in output_nets(inst):
                stack.append((out, branch, depth + 1))

with open(output, "w") as out:
    out.write("branch\tsinks\tx_low\tx_high\ty_low\ty_high\tgate_x\tgate_y\twire_um\tcells\tcell_kinds\tdepth\t"
              "length_from\tpower_mw\n")
    for name, entry in sorted(branches.items(), key=lambda item: -item[1]["length"]):
        sinks = entry["sinks"]
        if sinks:
            xs = [(inst.getLocation()[0] - core.xMin()) / dbu / core_width for inst in sinks]
            ys = [(inst.getLocation()[1] - core.yMin()) / dbu / core_height for inst in sinks]
            box = f"{min(xs):.2f}\t{max(xs):.2f}\t{min(ys):.2f}\t{max(ys):.2f}"
        else:
            box = "-\t-\t-\t-"
        gate = entry["gate"]
        if gate is not None:
            gate_xy = (f"{(gate.getLocation()[0] - core.xMin()) / dbu / core_width:.2f}\t"
                       f"{(gate.getLocation()[1] - core.yMin()) / dbu / core_height:.2f}")
        else:
            gate_xy = "-\t-"
        kinds = ",".join(f"{master}x{count}" for master, count in sorted(entry["cells"].items()))
        depth = f"{min(entry['depths'])}-{max(entry['depths'])}" if entry["depths"] else "-"
        power_text = f"{entry['power'] * 1e3:.3f}" if power else "-"
        out.write(f"{name}\t{len(sinks)}\t{box}\t{gate_xy}\t{entry['length']:.1f}\t{sum(entry['cells'].values())}\t"
                  f"{kinds or '-'}\t{depth}\t{'+'.join(sorted(entry['kind']))}\t{power_text}\n")
total_sinks = sum(len(entry["sinks"]) for entry in branches.values())
total_length = sum(entry["length"] for entry in branches.values())
print(f"clock_branches: {clock}, {len(branches)} branches, {total_sinks} registers, {total_length / 1000:.1f} mm of clock wire")
if total_sinks == 0:
    sys.exit("clock_branches: no register found on the clock")
