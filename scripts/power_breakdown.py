# Workload power of one level split into clock tree, registers and logic by unit
#
# openroad -python -exit scripts/power_breakdown.py DATABASE INSTANCES.tsv OUTPUT
# INSTANCES.tsv is sign-off's power/instances.tsv for the same database.
import csv
import os
import re
import sys
from collections import defaultdict

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_placement import UNITS  # noqa: E402

if len(sys.argv) != 4:
    sys.exit("usage: power_breakdown.py DATABASE INSTANCES.tsv OUTPUT")
database, instances_file, output = sys.argv[1:]
for path in (database, instances_file):
    if not os.path.isfile(path):
        sys.exit(f"power_breakdown: {path} is missing")
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
gate_pattern = re.compile(r"slgcp|lgcp|ICG", re.IGNORECASE)
patterns = [(name, re.compile(pattern)) for name, pattern, _, _ in UNITS]


def unit_of(name):
    for unit, pattern in patterns:
        if pattern.search(name):
            return unit
    return "other"


# Clock network: every cell reached from a clock port before a register
tree = {}
for clock in ("clk_core", "clk_reg"):
    port = block.findBTerm(clock)
    if port is None:
        sys.exit(f"power_breakdown: no port {clock}")
    stack = [port.getNet()]
    seen = set()
    while stack:
        net = stack.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if gate_pattern.search(master.getName()):
                if iterm.getMTerm().getName() != "CLK":
                    continue
                tree[inst.getName().replace("\\", "")] = "clock gates"
            elif master.isSequential():
                continue
            else:
                outputs = [term.getNet() for term in inst.getITerms() if term.isOutputSignal()]
                loaded = [out for out in outputs if out is not None and len(list(out.getITerms())) > 1]
                tree[inst.getName().replace("\\", "")] = "clock buffers" if loaded else "clock dummy loads"
            for term in inst.getITerms():
                if term.isOutputSignal():
                    stack.append(term.getNet())
registers = {inst.getName().replace("\\", "") for inst in block.getInsts() if inst.getMaster().isSequential()}
registers -= set(tree)

# Sign-off's instance power
with open(instances_file) as table:
    reader = csv.DictReader(table, delimiter="\t")
    rows = list(reader)
    fields = reader.fieldnames or []
if not rows:
    sys.exit(f"power_breakdown: {instances_file} has no instance")


def field(*names):
    for name in names:
        for candidate in fields:
            if candidate.lower().startswith(name):
                return candidate
    sys.exit(f"power_breakdown: {instances_file} has no column {names[0]} (columns: {', '.join(fields)})")


name_field = field("instance", "name")
parts = {"internal": field("internal"), "switching": field("switching"), "leakage": field("leakage")}
total_field = field("total")

groups = defaultdict(lambda: defaultdict(float))
counts = defaultdict(int)
for row in rows:
    name = row[name_field].replace("\\", "")
    if name in tree:
        group = tree[name]
    elif name in registers:
        group = "registers"
    else:
        group = "logic, " + unit_of(name)
    for part, column in parts.items():
        groups[group][part] += float(row[column])
    groups[group]["total"] += float(row[total_field])
    counts[group] += 1

total = sum(entry["total"] for entry in groups.values())
with open(output, "w") as out:
    out.write("group\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\tshare\n")
    order = sorted(groups, key=lambda group: (not group.startswith("clock"), group != "registers",
                                              -groups[group]["total"]))
    for group in order:
        entry = groups[group]
        out.write(f"{group}\t{counts[group]}\t{entry['internal'] * 1e3:.2f}\t{entry['switching'] * 1e3:.2f}\t"
                  f"{entry['leakage'] * 1e3:.3f}\t{entry['total'] * 1e3:.2f}\t{entry['total'] / total:.3f}\n")
    out.write(f"total\t{len(rows)}\t\t\t\t{total * 1e3:.2f}\t1.000\n")
print(f"power_breakdown: {len(rows)} instances, {total * 1e3:.1f} mW, "
      f"{len([name for name in tree if tree[name] != 'clock gates'])} clock tree cells")
