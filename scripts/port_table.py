import argparse
import json
import os
import re
import sys

parser = argparse.ArgumentParser(description="Per-port slack table of one level from its OpenROAD sessions")
parser.add_argument("--level", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--corners", nargs=2, required=True, metavar=("SLOW", "FAST"))
parser.add_argument("--unit", choices=["ps", "ns"], required=True)
parser.add_argument("--odb", required=True)
parser.add_argument("--spef-dir", required=True)
parser.add_argument("--run", required=True)
parser.add_argument("--signoff", required=True, help="sign-off's output folder of the level")
parser.add_argument("--doc", required=True)
args = parser.parse_args()


def fail(message):
    print(f"PORT TABLE FAIL: {message}")
    sys.exit(1)


def shown(path):
    path = os.path.abspath(path)
    return os.path.relpath(path) if path.startswith(os.getcwd() + os.sep) else path


# Sessions
slow, fast = args.corners
sessions = {}
means = {}
for mode in ("func", "shift"):
    for corner, side in ((slow, "max"), (fast, "min")):
        path = os.path.join(args.work, f"{mode}.{corner}.tsv")
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        ports = {}
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "clock":
                means[(mode, corner, fields[1])] = float(fields[2])
            elif fields[0] == "port":
                name, direction, status = fields[1:4]
                entry = {"direction": direction, "status": status}
                if status == "timed":
                    slack, kind, budget, clock, other = fields[4:9]
                    entry.update(slack=float(slack), kind=kind, budget=float(budget), clock=clock, other=other)
                ports[name] = entry
        if not ports:
            fail(f"{path} lists no port")
        sessions[(mode, side)] = ports

names = sorted(sessions[("func", "max")], key=lambda name: [int(part) if part.isdigit() else part
                                                            for part in re.split(r"(\d+)", name)])
for key, ports in sessions.items():
    if sorted(ports) != sorted(names):
        fail(f"the {key[0]} {key[1]} session lists other ports than the func setup session")
failures = [f"{name}: untimed in {mode}" for (mode, side), ports in sessions.items()
            for name, entry in ports.items() if entry["status"] == "untimed"]
failures += [f"{name}: {side} slack {entry['slack']:.3f} ns in {mode}" for (mode, side), ports in sessions.items()
             for name, entry in ports.items() if entry["status"] == "timed" and entry["slack"] < 0]
if failures:
    for failure in failures[:20]:
        print(f"  {failure}")
    fail(f"{len(failures)} ports untimed or with negative slack")

# Rows: sample buses by lane of ten bits, other buses whole
def bits(base):
    found = [name for name in names if re.fullmatch(re.escape(base) + r"\[\d+\]", name)]
    return sorted(found, key=lambda name: int(name[len(base) + 1:-1]))


def lanes(base):
    members = bits(base)
    return [(base, members[start:start + 10]) for start in range(0, len(members), 10)]


def whole(base):
    return [(base, bits(base))] if bits(base) else [(base, [base])]


groups = []
for base in ("smp_in_valid",):
    groups += whole(base)
groups += lanes("smp_in_data")
for base in ("smp_out_valid",):
    groups += whole(base)
groups += lanes("smp_out_data")
for base in ("trg_valid", "trg_lane", "trg_frac", "reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack",
             "reg_rdata", "clk_core", "clk_reg", "rst_core_n", "rst_reg_n", "scan_en"):
    groups += whole(base)
groups += [(name, [name]) for name in bits("scan_in") + bits("scan_out")]
covered = {name for _, members in groups for name in members}
groups += [(name, [name]) for name in names if name not in covered]

# Bits that differ in how they are timed, such as unread write data, get a row of their own
rows = []
for base, members in groups:
    members = [name for name in members if name in sessions[("func", "max")]]
    if not members:
        continue
    parts = {}
    for name in members:
        key = (sessions[("func", "max")][name]["status"], sessions[("func", "min")][name]["status"])
        parts.setdefault(key, []).append(name)
    for part in parts.values():
        rows.append((base, part))

scale = 1000.0 if args.unit == "ps" else 1.0
number = "{:.1f}" if args.unit == "ps" else "{:.3f}"


def figure(value):
    return number.format(value * scale)


def label(base, members):
    if len(members) == 1:
        return members[0]
    indices = [int(name[len(base) + 1:-1]) for name in members]
    text = f"{base}[{max(indices)}:{min(indices)}]"
    if base.startswith("smp_") and base.endswith("_data") and max(indices) - min(indices) == 9:
        text += f", lane {min(indices) // 10}"
    return text


def reason(entry, mode):
    status = entry["status"]
    if status == "clock":
        return "clock"
    if status.startswith("case"):
        return f"held at {status.split()[1]} by case analysis in {mode}"
    if status == "unread":
        return "drives nothing"
    if status == "false hold":
        return "no hold check: false path"
    return status


def columns(mode, members):
    cells = []
    notes = []
    for side in ("max", "min"):
        entries = {name: sessions[(mode, side)][name] for name in members}
        timed = {name: entry for name, entry in entries.items() if entry["status"] == "timed"}
        if not timed:
            cells += ["–", "–", "–"]
            note = reason(next(iter(entries.values())), mode)
            if note not in notes:
                notes.append(note)
            continue
        worst = min(timed, key=lambda name: timed[name]["slack"])
        entry = timed[worst]
        budget = figure(entry["budget"])
        if entry["kind"] == "max_delay":
            budget = f"max delay {budget}"
            notes.append("set_max_delay bound from the port, not a port budget")
        elif entry["kind"] == "crossing":
            budget = f"max delay {budget}"
            notes.append("set_max_delay bound of the crossing into the other clock, not a port budget")
        cells += [figure(entry["slack"]), budget, worst if len(members) > 1 else "–"]
    return cells, notes


def clock_of(mode, members):
    for side in ("max", "min"):
        for name in members:
            entry = sessions[(mode, side)][name]
            if entry["status"] == "timed":
                return entry["clock"]
    return "–"


table = []
for base, members in rows:
    for mode in ("func", "shift") if base.startswith("scan_") else ("func",):
        cells, notes = columns(mode, members)
        if sessions[(mode, "max")][members[0]]["status"] == "clock":
            clock = members[0]
            notes = [f"mean insertion {figure(means[(mode, slow, clock)])} at {slow}, "
                     f"{figure(means[(mode, fast, clock)])} at {fast}"]
        else:
            clock = clock_of(mode, members)
        shift = sessions[("shift", "max")][members[0]]
        if mode == "func" and shift["status"].startswith("case"):
            notes.append(reason(shift, "shift"))
        table.append([label(base, members), mode, clock] + cells + ["; ".join(notes)])

# Every port in exactly one row
listed = [name for _, members in rows for name in members]
if sorted(listed) != sorted(names):
    fail("the rows do not list every port once")

# Against sign-off's worst figures: no port can be worse than the level's worst
report_path = os.path.join(args.signoff, "report.json")
if not os.path.isfile(report_path):
    fail(f"{report_path} is missing")
figures = json.load(open(report_path))["figures"]
for side, word, key, corner in (("max", "setup", "setup_slack_ns", slow), ("min", "hold", "hold_slack_ns", fast)):
    worst_port = min(((entry["slack"], name, mode) for (mode, check), ports in sessions.items() if check == side
                      for name, entry in ports.items() if entry["status"] == "timed"))
    level_worst = figures.get(key)
    if level_worst is None:
        fail(f"{report_path} has no {key}")
    print(f"{word}: worst port {figure(worst_port[0])} {args.unit} at {worst_port[1]} ({worst_port[2]}), "
          f"sign-off's worst {figure(level_worst)} {args.unit}")
    if worst_port[0] < level_worst - 0.0005:
        failures.append(f"{word} slack at {worst_port[1]} is below sign-off's worst of the level")
    for mode in ("func", "shift"):
        mode_worst = figures.get(f"{word}_slack_{mode}_{corner}_ns")
        port_worst = min(entry["slack"] for entry in sessions[(mode, side)].values() if entry["status"] == "timed")
        if mode_worst is not None and port_worst < mode_worst - 0.0005:
            failures.append(f"{word} slack in {mode} at {corner} is below sign-off's worst there")

# Against sign-off's own paths: each endpoint's worst path, so exact at outputs,
# and at inputs whose endpoint's worst path starts at the port
for (mode, side), ports in sessions.items():
    corner = slow if side == "max" else fast
    path = os.path.join(args.signoff, "timing", mode, corner, "sta.tsv")
    if not os.path.isfile(path):
        print(f"no {shown(path)}: no comparison in {mode} at {corner}")
        continue
    theirs = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or fields[1] != side:
            continue
        port = fields[5] if fields[3] == "1" else fields[6]
        if port in ports:
            theirs[port] = min(float(fields[4]), theirs.get(port, float("inf")))
    differences = [(theirs[name] - entry["slack"], name) for name, entry in ports.items()
                   if entry["status"] == "timed" and name in theirs]
    if differences:
        largest = max(differences, key=lambda item: abs(item[0]))
        print(f"{mode} {side} at {corner}: {len(differences)} ports in sign-off's paths, "
              f"largest difference {figure(largest[0])} {args.unit} at {largest[1]}")

if failures:
    for failure in failures:
        print(f"  {failure}")
    fail(f"{args.level}: the table disagrees with sign-off")

# Document
headers = ["port", "mode", "clock", f"setup slack, {slow}", "max delay", "worst bit",
           f"hold slack, {fast}", "min delay", "worst bit", "note"]
spef = os.path.join(shown(args.spef_dir), "{" + f"{slow},{fast}" + "}.spef")
lines = [
    f".. Generated by make port-table (scripts/port_table.tcl) from {shown(args.odb)} and",
    f"   sign-off's parasitics {spef}, run {args.run}.",
    "   Do not edit by hand.",
    "",
    f".. list-table:: Worst slack at each port of {args.level}, in {args.unit}, against the input or output "
    "delay of the SDC",
    "   :header-rows: 1",
    "",
]
for row in [headers] + table:
    lines.append(f"   * - {row[0] if row[0] else '–'}")
    lines += [f"     - {cell if cell else '–'}" for cell in row[1:]]
os.makedirs(os.path.dirname(os.path.abspath(args.doc)), exist_ok=True)
with open(args.doc, "w") as out:
    out.write("\n".join(lines) + "\n")

setup = min(((entry["slack"], name) for (mode, side), ports in sessions.items() if side == "max"
             for name, entry in ports.items() if entry["status"] == "timed"))
hold = min(((entry["slack"], name) for (mode, side), ports in sessions.items() if side == "min"
            for name, entry in ports.items() if entry["status"] == "timed"))
print(f"PORT TABLE PASS: {args.level}, {len(names)} ports in {len(table)} rows, worst setup {figure(setup[0])} "
      f"{args.unit} at {setup[1]}, worst hold {figure(hold[0])} {args.unit} at {hold[1]}: {shown(args.doc)}")
