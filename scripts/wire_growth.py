# Routed wire of two databases of one netlist, by unit, and the nets that grew most
#
# python3 scripts/wire_growth.py BEFORE.tsv AFTER.tsv [NETS]
# Both files come from scripts/net_lengths.py.
import csv
import sys

if len(sys.argv) not in (3, 4):
    sys.exit("usage: wire_growth.py BEFORE.tsv AFTER.tsv [NETS]")
shown = int(sys.argv[3]) if len(sys.argv) == 4 else 20


def read(path):
    with open(path) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        sys.exit(f"wire_growth: {path} has no net")
    return {row["net"]: row for row in rows}


before = read(sys.argv[1])
after = read(sys.argv[2])

# Totals by unit and kind
units = {}
for side, nets in (("before", before), ("after", after)):
    for row in nets.values():
        key = (row["clock"], row["unit"])
        units.setdefault(key, {"before": 0.0, "after": 0.0})[side] += float(row["length_um"])
print(f"{'kind':7} {'unit':32} {'before mm':>10} {'after mm':>10} {'growth mm':>10}")
for kind in ("signal", "clock"):
    keys = sorted((key for key in units if key[0] == kind), key=lambda key: units[key]["before"] - units[key]["after"])
    for key in keys:
        entry = units[key]
        print(f"{kind:7} {key[1]:32} {entry['before'] / 1000:10.1f} {entry['after'] / 1000:10.1f} "
              f"{(entry['after'] - entry['before']) / 1000:10.1f}")
    total_before = sum(units[key]["before"] for key in keys)
    total_after = sum(units[key]["after"] for key in keys)
    print(f"{kind:7} {'total':32} {total_before / 1000:10.1f} {total_after / 1000:10.1f} "
          f"{(total_after - total_before) / 1000:10.1f}")

# Nets of the same name
common = [name for name in after if name in before and after[name]["clock"] == "signal"]
growth = sorted(common, key=lambda name: float(before[name]["length_um"]) - float(after[name]["length_um"]))
print(f"\n{len(common)} signal nets in both; the {shown} that grew most:")
print(f"{'net':60} {'unit':32} {'before um':>10} {'after um':>10}")
for name in growth[:shown]:
    print(f"{name:60} {after[name]['unit']:32} {float(before[name]['length_um']):10.1f} "
          f"{float(after[name]['length_um']):10.1f}")
grown = sum(float(after[name]["length_um"]) - float(before[name]["length_um"]) for name in common)
print(f"growth over the common nets: {grown / 1000:.1f} mm")
