#!/usr/bin/env python3
"""Parasitic estimate against sign-off's extraction, from rc_correlation.tcl.

rc_correlation.py DIR [--paths N] [--estimates placement grt] [--unit ns] [--critical 1.0]

DIR holds the files of flow/common/rc_correlation.tcl for each mode (spef and
the estimates) and spef.layers from scripts/wire_layers.py. For each estimate
the report gives:
  - setup slack at every clk_core endpoint that both timed, estimate less
    extraction: median, 5th and 95th percentile and the most optimistic, over
    all endpoints and over those within --critical (1 ns) of failing;
  - every routed signal net by routed length and by its longest layer: the
    estimate's wire capacitance as a share of the extraction's, and the wire
    delay (latest load less driver arrival) less the extraction's;
  - sign-off's N worst paths, stage by stage: the extraction's delay less the
    estimate's, split into cell arcs and net arcs, with the nets that add most.
It fails on a missing file, an unparsed line or an empty comparison.
"""
import argparse
import statistics
import sys
from pathlib import Path

LENGTHS = [(0, 20), (20, 100), (100, 300), (300, 1000), (1000, 1e9)]


def fail(message):
    sys.exit(f"rc_correlation: {message}")


def read_lines(path):
    if not path.is_file():
        fail(f"{path} is missing")
    lines = [line.split() for line in path.read_text().splitlines() if line.strip()]
    if not lines:
        fail(f"{path} is empty")
    return lines


def number(text, where):
    if text == "NA":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


def counted(path):
    """The lines of a file that ends with 'end N', N the lines before it."""
    lines = read_lines(path)
    if lines[-1][0] != "end" or len(lines[-1]) != 2 or lines[-1][1] != str(len(lines) - 1):
        fail(f"{path} does not end with 'end {len(lines) - 1}': cut short")
    return lines[:-1]


def read_endpoints(path):
    result = {}
    for fields in counted(path):
        if len(fields) != 2:
            fail(f"{path}: unparsed line {' '.join(fields)}")
        result[fields[0]] = number(fields[1], path)
    return result


def read_nets(path):
    result = {}
    for fields in counted(path):
        if len(fields) != 9:
            fail(f"{path}: unparsed line {' '.join(fields)}")
        name = fields[0].replace("\\", "")
        values = [number(value, path) for value in fields[1:3] + fields[5:9]]
        result[name] = {"wire_cap": values[0], "cap": values[1],
                        "driver": fields[3], "loads": int(fields[4]),
                        "delay": [None if values[2 + 2 * rf] is None or values[3 + 2 * rf] is None
                                  else values[3 + 2 * rf] - values[2 + 2 * rf] for rf in (0, 1)]}
    return result


def read_layers(path):
    result = {}
    for fields in read_lines(path):
        lengths = {}
        for pair in fields[1:]:
            key, _, value = pair.partition("=")
            if not value:
                fail(f"{path}: unparsed field {pair}")
            if key == "vias":
                continue
            lengths[key] = float(value)
        result[fields[0]] = lengths
    return result


def read_paths(path):
    paths = []
    for fields in read_lines(path):
        if fields[0] == "path":
            paths.append({"end": fields[1], "slack": float(fields[2]), "pins": []})
        elif fields[0] == "pin" and len(fields) == 5 and paths:
            arrival = float(fields[2])
            rise, fall = number(fields[3], path), number(fields[4], path)
            rf = 0 if rise is not None and abs(rise - arrival) < 1e-6 else \
                 1 if fall is not None and abs(fall - arrival) < 1e-6 else None
            paths[-1]["pins"].append((fields[1], arrival, rf))
        else:
            fail(f"{path}: unparsed line {' '.join(fields)}")
    return paths


def read_pins(path):
    result = {}
    for fields in read_lines(path):
        if len(fields) != 3:
            fail(f"{path}: unparsed line {' '.join(fields)}")
        result[fields[0]] = (number(fields[1], path), number(fields[2], path))
    return result


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, max(0, int(round(share * (len(ordered) - 1)))))]


def slack_row(label, values, unit):
    return (f"  {label:<34} {len(values):>6}  median {statistics.median(values):+.3f}"
            f"  5% {percentile(values, 0.05):+.3f}  95% {percentile(values, 0.95):+.3f}"
            f"  most optimistic {max(values):+.3f} {unit}")


def instance(pin):
    return pin.rsplit("/", 1)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dir", type=Path)
    parser.add_argument("--paths", type=int, default=50)
    parser.add_argument("--estimates", nargs="+", default=["placement", "grt"])
    parser.add_argument("--unit", default="ns", help="the SDC's time unit")
    parser.add_argument("--critical", type=float, default=1.0,
                        help="sign-off slack under which an endpoint counts as critical, in --unit")
    args = parser.parse_args()

    spef_ends = read_endpoints(args.dir / "spef.endpoints")
    spef_nets = read_nets(args.dir / "spef.nets")
    layers = read_layers(args.dir / "spef.layers")
    paths = read_paths(args.dir / "spef.paths")[:args.paths]
    if not paths:
        fail("spef.paths holds no path")
    net_of_driver = {net["driver"]: name for name, net in spef_nets.items()}

    for mode in args.estimates:
        ends = read_endpoints(args.dir / f"{mode}.endpoints")
        nets = read_nets(args.dir / f"{mode}.nets")
        pins = read_pins(args.dir / f"{mode}.pins")
        print(f"== {mode} estimate against sign-off's extraction (slow corner, func mode)")

        common = [pin for pin in spef_ends if pin in ends
                  and spef_ends[pin] is not None and ends[pin] is not None]
        if not common:
            fail(f"{mode}: no endpoint in common")
        print(f"setup slack, estimate less extraction (positive: the estimate is optimistic)")
        print(slack_row("all endpoints", [ends[p] - spef_ends[p] for p in common], args.unit))
        critical = [p for p in common if spef_ends[p] < args.critical]
        if critical:
            print(slack_row(f"sign-off slack under {args.critical:g} {args.unit}",
                            [ends[p] - spef_ends[p] for p in critical], args.unit))
        print(f"  endpoints timed by sign-off only: {len(set(spef_ends) - set(ends))},"
              f" by the estimate only: {len(set(ends) - set(spef_ends))}")

        print("nets by routed length: estimate's wire capacitance as a share of the extraction's,"
              f" wire delay less the extraction's ({args.unit})")
        by_layer = {}
        for low, high in LENGTHS:
            ratios, delays, count = [], [], 0
            for name, net in spef_nets.items():
                if name not in nets or name not in layers:
                    continue
                length = sum(layers[name].values())
                if not low <= length < high:
                    continue
                count += 1
                estimate = nets[name]
                if net["wire_cap"] and estimate["wire_cap"] is not None:
                    ratios.append(estimate["wire_cap"] / net["wire_cap"])
                for rf in (0, 1):
                    if net["delay"][rf] is not None and estimate["delay"][rf] is not None:
                        delays.append(estimate["delay"][rf] - net["delay"][rf])
                if low >= 300:
                    top = max(layers[name], key=layers[name].get)
                    by_layer.setdefault(top, []).append(
                        (estimate["wire_cap"] / net["wire_cap"] if net["wire_cap"] else None,
                         [estimate["delay"][rf] - net["delay"][rf] for rf in (0, 1)
                          if net["delay"][rf] is not None and estimate["delay"][rf] is not None]))
            if not count:
                continue
            label = f"{low:g} to {high:g} um" if high < 1e9 else f"{low:g} um and more"
            line = f"  {label:<18} {count:>6} nets"
            if ratios:
                line += f"  cap share median {statistics.median(ratios):.2f} (5% {percentile(ratios, 0.05):.2f}, 95% {percentile(ratios, 0.95):.2f})"
            if delays:
                line += f"  wire delay median {statistics.median(delays):+.4f}, 5% {percentile(delays, 0.05):+.4f}"
            print(line)
        print("nets of 300 um and more by their longest layer")
        for layer in sorted(by_layer):
            ratios = [r for r, _ in by_layer[layer] if r is not None]
            delays = [d for _, ds in by_layer[layer] for d in ds]
            line = f"  {layer:<10} {len(by_layer[layer]):>5} nets"
            if ratios:
                line += f"  cap share median {statistics.median(ratios):.2f}"
            if delays:
                line += f"  wire delay median {statistics.median(delays):+.4f}, 5% {percentile(delays, 0.05):+.4f}"
            print(line)

        print(f"sign-off's {len(paths)} worst paths: delay from launch to capture, extraction less estimate ({args.unit})")
        cell_total, net_total, nets_added = [], [], {}
        rows = []
        for path in paths:
            cell = net = 0.0
            missing = 0
            previous = None
            for pin, arrival, rf in path["pins"]:
                estimate = pins.get(pin)
                if rf is None or estimate is None or estimate[rf] is None:
                    missing += 1
                    previous = None
                    continue
                if previous is not None:
                    step = (arrival - previous[1]) - (estimate[rf] - previous[2])
                    if instance(pin) == instance(previous[0]):
                        cell += step
                    else:
                        net += step
                        name = net_of_driver.get(previous[0], previous[0])
                        nets_added[name] = max(nets_added.get(name, 0.0), step)
                previous = (pin, arrival, estimate[rf])
            cell_total.append(cell)
            net_total.append(net)
            rows.append((path["end"], path["slack"], cell, net, missing))
        print(f"  cell arcs: median {statistics.median(cell_total):+.3f}, largest {max(cell_total):+.3f};"
              f" net arcs: median {statistics.median(net_total):+.3f}, largest {max(net_total):+.3f}")
        for end, slack, cell, net, missing in rows[:10]:
            note = f"  ({missing} pins unmatched)" if missing else ""
            print(f"  {end:<58} sign-off {slack:+.3f}  cells {cell:+.3f}  nets {net:+.3f}{note}")
        print("  nets that add most on those paths (extraction less estimate, routed length by layer)")
        for name, step in sorted(nets_added.items(), key=lambda item: -item[1])[:12]:
            route = " ".join(f"{layer} {length:.0f}" for layer, length in sorted(layers.get(name, {}).items()))
            print(f"    {step:+.3f}  {name}  [{route}]")
        print()


if __name__ == "__main__":
    main()
