#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

TRUNK_LAYERS = ("Metal4", "Metal5")


def read_nets(path):
    text = open(path).read()
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not match:
        sys.exit(f"trunk_report.py: {path} has no NETS section")
    nets = {}
    for entry in match.group(1).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        tokens = entry.replace("(", " ( ").replace(")", " ) ").split()
        nets[tokens[1]] = tokens[2:]
    return nets


# Wire pieces of a net as (layer, start, end, taper) in DEF units. A via and its pads are no piece,
# so the via stack at a pin is free pin access.
def wire_segments(tokens):
    layer = None
    taper = False
    previous = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "NONDEFAULTRULE":
            index += 2
            continue
        if token in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = tokens[index + 1]
            taper = False
            previous = None
            index += 2
            continue
        if token == "TAPER" and layer:
            taper = True
            index += 1
            continue
        if token == "RECT":
            index += 7
            continue
        if token == "(" and layer:
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = previous[0] if values[0] == "*" else float(values[0])
            y = previous[1] if values[1] == "*" else float(values[1])
            if previous is not None:
                yield layer, previous, (x, y), taper
            previous = (x, y)
            index = close + 1
            continue
        if token == "+" and index + 1 < len(tokens) and tokens[index + 1] not in ("ROUTED", "FIXED", "COVER"):
            layer = None
        index += 1


def net_rule(tokens):
    rule = None
    for index, token in enumerate(tokens[:-1]):
        if token == "NONDEFAULTRULE":
            rule = tokens[index + 1]
    return rule


def wire_lengths(tokens, units):
    lengths = defaultdict(float)
    for layer, start, end, _ in wire_segments(tokens):
        lengths[layer] += (abs(end[0] - start[0]) + abs(end[1] - start[1])) / units
    return net_rule(tokens), lengths


def main():
    parser = argparse.ArgumentParser(description="Check the clock trunk nets of a routed DEF.")
    parser.add_argument("def_file")
    parser.add_argument("trunk_nets", help="file with one trunk net name a line")
    parser.add_argument("--rule", default="clock_trunk")
    arguments = parser.parse_args()

    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(arguments.def_file).read()).group(1))
    nets = read_nets(arguments.def_file)
    names = [line.strip() for line in open(arguments.trunk_nets) if line.strip()]
    if not names:
        sys.exit("trunk_report.py: no trunk nets listed")

    totals = defaultdict(float)
    faults = []
    print(f"{'net':50s} {'rule':12s} " + " ".join(f"{layer:>9s}" for layer in ("Metal2", "Metal3", "Metal4", "Metal5")))
    for name in names:
        key = name.replace("[", "\\[").replace("]", "\\]") if name not in nets else name
        if key not in nets:
            faults.append(f"{name}: not in the DEF")
            continue
        rule, lengths = wire_lengths(nets[key], units)
        for layer, length in lengths.items():
            totals[layer] += length
        print(f"{name:50s} {str(rule):12s} " + " ".join(f"{lengths.get(layer, 0.0):9.1f}" for layer in ("Metal2", "Metal3", "Metal4", "Metal5")))
        if rule != arguments.rule:
            faults.append(f"{name}: rule {rule}")
        if not any(lengths.get(layer, 0.0) for layer in TRUNK_LAYERS):
            faults.append(f"{name}: not routed on {' or '.join(TRUNK_LAYERS)}")
        for layer, length in lengths.items():
            if layer not in TRUNK_LAYERS and length > 0.0:
                faults.append(f"{name}: {length:.2f} um on {layer}")

    print("total_um " + " ".join(f"{layer}={length:.1f}" for layer, length in sorted(totals.items())))
    for fault in faults:
        print(f"FAULT {fault}")
    print(f"trunk nets {len(names)}, faults {len(faults)}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
