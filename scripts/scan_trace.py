#!/usr/bin/env python3
"""Traces the scan chains of a flat netlist and writes what the shift bench needs."""
import argparse
import gzip
import re
import sys
from pathlib import Path

SCAN_PINS = {"asap7": ("SE", "SI"), "ihp": ("SCE", "SCD")}
CHAINS = 8


class Failure(Exception):
    pass


# Liberty

def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\n|[{}();:,]|[^\s{}();:,"]+')


def parse_group(text):
    """Nested groups of one cell as (name, args, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    stack = [("root", [], {}, [])]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "\n":
            index += 1
            continue
        if token == "}":
            stack.pop()
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            value = []
            index += 2
            while tokens[index] not in (";", "}", "\n"):
                value.append(tokens[index].strip('"'))
                index += 1
            stack[-1][2][token] = " ".join(value)
            if tokens[index] != "}":
                index += 1
            continue
        if following == "(":
            close = tokens.index(")", index)
            args = [t.strip('"') for t in tokens[index + 2:close] if t not in (",", "\n")]
            index = close + 1
            while index < len(tokens) and tokens[index] == "\n":
                index += 1
            if index < len(tokens) and tokens[index] == "{":
                group = (token, args, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                index += 1
            elif index < len(tokens) and tokens[index] == ";":
                index += 1
            continue
        index += 1
    return stack[0][3][0]


def liberty_cells(paths, wanted):
    cells = {}
    start = re.compile(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')
    for path in paths:
        text = read_text(path)
        for match in start.finditer(text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            depth = 0
            for brace in re.finditer(r"[{}]", text[match.end() - 1:]):
                depth += 1 if brace.group() == "{" else -1
                if depth == 0:
                    end = match.end() - 1 + brace.end()
                    break
            cells[name] = parse_group(text[match.start():end])
    return cells


class Cell:
    def __init__(self, group):
        _, _, attributes, children = group
        self.gate = attributes.get("clock_gating_integrated_cell")
        self.inputs, self.outputs, self.functions, self.roles = [], [], {}, {}
        self.state = None
        for name, args, pin_attributes, _ in children:
            if name == "pin":
                if pin_attributes.get("direction") == "input":
                    self.inputs.append(args[0])
                elif pin_attributes.get("direction") == "output":
                    self.outputs.append(args[0])
                    if "function" in pin_attributes:
                        self.functions[args[0]] = pin_attributes["function"]
                for key in pin_attributes:
                    if key.startswith("clock_gate_") and key.endswith("_pin"):
                        self.roles[key] = args[0]
            elif name == "ff":
                self.state = (args, pin_attributes.get("next_state", ""))


# Boolean functions in Liberty syntax

def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return not primary()
        if token == "(":
            value = disjunction()
            take()
        elif token in "01":
            value = token == "1"
        else:
            if token not in values:
                raise Failure(f"no value for {token} in '{expression}'")
            value = values[token]
        while peek() == "'":
            take()
            value = not value
        return value

    def conjunction():
        value = primary()
        while peek() is not None and peek() not in "+|^)":
            if peek() in "*&":
                take()
            value = primary() and value
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = value != conjunction()
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = exclusive() or value
        return value

    return disjunction()


def follows(cell, output, assign):
    """The output's value for input values 0 and 1 of the driving pin, or None."""
    results = []
    for bit in (False, True):
        values = assign(bit)
        if cell.state:
            (state, state_inverse), next_state = cell.state
            value = evaluate(next_state, values)
            values = {state: value, state_inverse: not value}
        results.append(evaluate(cell.functions[output], values))
    if results[0] == results[1]:
        return None
    return results[0]


# Netlist

NET_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    tokens = NET_TOKEN.findall(text)
    instances, aliases = {}, []
    position = 0

    def net_name():
        nonlocal position
        name = tokens[position]
        position += 1
        if tokens[position] == "[":
            name += "[" + tokens[position + 1] + "]"
            position += 3
        return name.lstrip("\\")

    while position < len(tokens):
        token = tokens[position]
        if token in ("module", "input", "output", "inout", "wire"):
            position = tokens.index(";", position) + 1
        elif token == "endmodule":
            position += 1
        elif token == "assign":
            position += 1
            target = net_name()
            position += 1
            source = net_name()
            aliases.append((source, target))
            position += 1
        else:
            master, name = token, tokens[position + 1].lstrip("\\")
            position += 3
            pins = {}
            while tokens[position] == ".":
                pin = tokens[position + 1]
                position += 3
                if tokens[position] != ")":
                    pins[pin] = net_name()
                position += 1
                if tokens[position] == ",":
                    position += 1
            position += 2
            instances[name] = (master, pins)
    return instances, aliases


# Chains

def trace(kit, instances, aliases, cells):
    enable_pin, scan_pin = SCAN_PINS[kit]
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in cells[master].inputs:
                loads.setdefault(net, []).append((name, pin))
    alias_of = {}
    for source, target in aliases:
        alias_of.setdefault(source, []).append(target)

    flops = {name for name, (master, _) in instances.items() if cells[master].state}
    for name in sorted(flops):
        if scan_pin not in cells[instances[name][0]].inputs:
            raise Failure(f"flop {name} ({instances[name][0]}) has no {scan_pin} pin")

    def reached(net, inverted):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
        found, seen, queue = [], set(), [(net, inverted)]
        while queue:
            net, inverted = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            match = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if match:
                found.append(("port", int(match.group(1)), inverted))
            for target in alias_of.get(net, []):
                queue.append((target, inverted))
            for name, pin in loads.get(net, []):
                master, pins = instances[name]
                cell = cells[master]
                if cell.state and pin == scan_pin:
                    found.append(("flop", name, inverted))
                elif len(cell.inputs) == 1 and len(cell.outputs) == 1 and not cell.state:
                    output = cell.outputs[0]
                    if output in cell.functions and output in pins:
                        level = follows(cell, output, lambda bit: {pin: bit})
                        if level is not None:
                            queue.append((pins[output], inverted != level))
        return found

    def onwards(name, inverted):
        master, pins = instances[name]
        cell = cells[master]
        shift = {**{pin: False for pin in cell.inputs}, enable_pin: True}
        found = []
        for output in cell.outputs:
            if output in pins and output in cell.functions:
                level = follows(cell, output, lambda bit: {**shift, scan_pin: bit})
                if level is not None:
                    found += reached(pins[output], inverted != level)
        return found

    chains, placed = [], {}
    for chain in range(CHAINS):
        order, where = [], f"port scan_in[{chain}]"
        found = reached(f"scan_in[{chain}]", False)
        while True:
            if not found:
                raise Failure(f"chain {chain} is cut after {where}: it reaches no scan input and no scan_out")
            if len(found) > 1:
                names = ", ".join(str(item[1]) for item in found[:4])
                raise Failure(f"chain {chain} forks after {where}, to {names}")
            kind, name, inverted = found[0]
            if kind == "port":
                if name != chain:
                    raise Failure(f"chain {chain} ends at scan_out[{name}]")
                break
            if name in placed:
                raise Failure(f"chain {chain} reaches {name} again, which chain {placed[name]} holds")
            placed[name] = chain
            order.append(name)
            found, where = onwards(name, inverted), f"flop {name}"
        chains.append((order, inverted))

    missing = sorted(flops - set(placed))
    if missing:
        raise Failure(f"{len(missing)} flops are in no chain, among them {', '.join(missing[:5])}")
    return chains


def compare(chains, path):
    """Differences between the traced chains and the flow's chain list."""
    listed = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            listed[int(words[1])] = ([], words[5] == "1")
        else:
            listed[int(words[0])][0].append(words[2].replace("\\", ""))
    differences = []
    for chain, (order, inverted) in enumerate(chains):
        if chain not in listed:
            differences.append(f"chain {chain} is not in the list")
            continue
        names, listed_inverted = listed[chain]
        order = [name.replace("\\", "") for name in order]
        if names != order:
            position = next((index for index, pair in enumerate(zip(names, order)) if pair[0] != pair[1]),
                            min(len(names), len(order)))
            differences.append(f"chain {chain} differs from position {position} ({len(names)} listed, {len(order)} traced)")
        elif listed_inverted != inverted:
            differences.append(f"chain {chain} is listed {'inverted' if listed_inverted else 'upright'}")
    return differences


# Clock-gate models, which Yosys leaves out of Liberty

def gate_model(name, cell):
    if not (cell.gate or "").startswith("latch_posedge"):
        raise Failure(f"{name}: clock gate of kind {cell.gate} is not modelled")
    roles = cell.roles
    enable = roles["clock_gate_enable_pin"]
    if "clock_gate_test_pin" in roles:
        enable += " | " + roles["clock_gate_test_pin"]
    clock, output = roles["clock_gate_clock_pin"], roles["clock_gate_out_pin"]
    ports = ", ".join(cell.outputs + cell.inputs)
    return (f"module {name} ({ports});\n"
            f"  input {', '.join(cell.inputs)};\n"
            f"  output {', '.join(cell.outputs)};\n"
            f"  reg open;\n"
            f"  always_latch if (!{clock}) open = {enable};\n"
            f"  assign {output} = {clock} & open;\n"
            f"endmodule\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", choices=sorted(SCAN_PINS), required=True)
    parser.add_argument("--out", required=True, help="folder for the chain list, models and bench arguments")
    parser.add_argument("--list", help="the flow's chain list, to compare with the traced chains")
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()
    out = Path(args.out)

    instances, aliases = read_netlist(args.netlist)
    masters = {master for master, _ in instances.values()}
    groups = liberty_cells(args.liberty, masters)
    unknown = sorted(masters - set(groups))
    if unknown:
        raise Failure(f"no Liberty cell for {', '.join(unknown)}")
    cells = {name: Cell(group) for name, group in groups.items()}

    chains = trace(args.kit, instances, aliases, cells)
    if args.list:
        differences = compare(chains, args.list)
        if differences:
            raise Failure(f"the netlist does not match {args.list}: {'; '.join(differences)}")
        print(f"The chains match {args.list}.")

    lines, plusargs = [], [f"+chains={CHAINS}"]
    for chain, (order, inverted) in enumerate(chains):
        polarity = "inverted" if inverted else "upright"
        lines.append(f"chain {chain}: {len(order)} flops, {polarity}, {order[0]} to {order[-1]}")
        plusargs += [f"+length{chain}={len(order)}", f"+invert{chain}={int(inverted)}"]
    (out / "chains.txt").write_text("\n".join(lines) + "\n")
    (out / "plusargs").write_text(" ".join(plusargs) + "\n")

    gates = sorted(name for name in masters if cells[name].gate)
    (out / "clock_gates.v").write_text("".join(gate_model(name, cells[name]) for name in gates))
    plain = sorted(masters - set(gates))
    script = [f"read_liberty -ignore_miss_func {path}" for path in args.liberty]
    script += [f"select {' '.join(plain)}", f"write_verilog -noattr -selected {out / 'cells.v'}"]
    (out / "cells.ys").write_text("\n".join(script) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError, ValueError, KeyError, IndexError) as error:
        print(f"SCAN TRACE FAIL: {error}", file=sys.stderr)
        sys.exit(1)
