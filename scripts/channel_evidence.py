#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import defaultdict

from trunk_report import TRUNK_LAYERS, net_rule, read_nets, wire_segments

# A signal net is a detour when its routed length is over 1.10 times its shortest path through the
# band plus 20 um. Unhindered long nets route within a few percent of their Manhattan distance, so
# 10% is well clear of the router's own jogs, and 20 um (about three gcells) covers pin access at
# the ends of a short net.
DETOUR_RATIO = 1.10
DETOUR_ALLOWANCE_UM = 20.0
# Above this many pins the shortest tree is the spanning tree, without Steiner points.
STEINER_PINS = 12
BUFFERS = re.compile(r"^sg13g2_(buf|inv|dlygate)")
CLOCK_CELLS = re.compile(r"^sg13g2_(buf|inv|dlygate|slgcp|lgcp)")
GROUPS = (("pixel", re.compile(r"^pixel_")), ("line", re.compile(r"(^|\.)(line|sample)_")),
          ("command and table", re.compile(r"(^|\.)(command|table)_")), ("other", None))
# Pixel and line nets must not detour. The other groups are listed only.
JUDGED_GROUPS = ("pixel", "line")
PLACES = ("west half", "east half", "both halves", "spine crossing", "around the engines")


def fail_run(message):
    print(f"channel_evidence.py: {message}")
    print("channel evidence: FAIL (the check could not run)")
    sys.exit(1)


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        fail_run(f"the DEF has no {name} section")
    return [entry.split() for entry in match.group(1).split(";") if entry.strip().startswith("-")]


# LEF MACROS
# Size, pin directions, pin centres and the box of all obstructions, in microns. A pin's centre is
# that of its shapes' box.
def read_macros(paths):
    macros = {}
    for path in paths:
        if not os.path.exists(path):
            fail_run(f"no LEF {path}")
        macro = shapes = pin = None
        for line in open(path):
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = {"size": None, "pins": {}, "directions": {}, "obstruction": []}
                macros[fields[1]] = macro
            elif macro is None:
                continue
            elif fields[0] == "SIZE":
                macro["size"] = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN":
                pin = fields[1]
                shapes = macro["pins"][pin] = []
            elif fields[0] == "OBS":
                pin = None
                shapes = macro["obstruction"]
            elif fields[0] == "END" and (len(fields) == 1 and pin is None or len(fields) > 1 and fields[1] == pin):
                pin = shapes = None
            elif pin and fields[0] == "DIRECTION":
                macro["directions"][pin] = fields[1]
            elif shapes is not None and fields[0] in ("RECT", "POLYGON"):
                values = [float(value) for value in fields[1:] if re.fullmatch(r"-?[\d.]+", value)]
                if fields[1] == "MASK":
                    values = values[1:]
                shapes.extend(zip(values[0::2], values[1::2]))
    for macro in macros.values():
        for name, points in macro["pins"].items():
            macro["pins"][name] = centre(points)
        points = macro["obstruction"]
        macro["obstruction"] = (min(point[0] for point in points), min(point[1] for point in points),
                                max(point[0] for point in points), max(point[1] for point in points)) if points else None
    return macros


def centre(points):
    if not points:
        return None
    xs, ys = [point[0] for point in points], [point[1] for point in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


# The placed master's lower left corner stays at the component's location.
def place_point(point, size, origin, orient):
    x, y = point
    width, height = size
    placed = {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
              "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}
    if orient not in placed:
        fail_run(f"orientation {orient}")
    return origin[0] + placed[orient][0], origin[1] + placed[orient][1]


# DEF PLACEMENT
def read_components(text):
    components = {}
    for fields in section(text, "COMPONENTS"):
        for index, field in enumerate(fields):
            if field in ("PLACED", "FIXED", "COVER"):
                components[fields[1]] = (fields[2], (int(fields[index + 2]), int(fields[index + 3])), fields[index + 5])
                break
    return components


def read_pins(text):
    pins = {}
    directions = {}
    for fields in section(text, "PINS"):
        centre = None
        for index, field in enumerate(fields):
            if field == "DIRECTION":
                directions[fields[1]] = fields[index + 1]
            if field == "LAYER" and centre is None:
                values = [int(value) for value in fields[index + 3:index + 9] if re.fullmatch(r"-?\d+", value)]
                centre = ((values[0] + values[2]) / 2, (values[1] + values[3]) / 2)
            if field in ("PLACED", "FIXED", "COVER"):
                origin = (int(fields[index + 2]), int(fields[index + 3]))
                pins[fields[1]] = place_point(centre or (0, 0), (0, 0), origin, fields[index + 5])
    return pins, directions


def placed_box(box, size, origin, orient, units):
    corners = [place_point((x * units, y * units), size, origin, orient) for x, y in (box[:2], box[2:])]
    return (min(corner[0] for corner in corners), min(corner[1] for corner in corners),
            max(corner[0] for corner in corners), max(corner[1] for corner in corners))


def connections(tokens):
    index = 0
    while index + 3 < len(tokens) and tokens[index] == "(" and tokens[index + 3] == ")":
        yield tokens[index + 1], tokens[index + 2]
        index += 4


def net_use(tokens):
    for index, token in enumerate(tokens[1:-1], 1):
        if token == "USE" and tokens[index - 1] == "+":
            return tokens[index + 1]
    return "SIGNAL"


# BOXES
def clipped(segment, box):
    (x1, y1), (x2, y2) = segment
    left, bottom, right, top = box
    if y1 == y2 and bottom < y1 < top:
        return max(0.0, min(max(x1, x2), right) - max(min(x1, x2), left))
    if x1 == x2 and left < x1 < right:
        return max(0.0, min(max(y1, y2), top) - max(min(y1, y2), bottom))
    return 0.0


def box_gap(points, box):
    xs, ys = [point[0] for point in points], [point[1] for point in points]
    left, bottom, right, top = box
    return max(0, left - max(xs), min(xs) - right) + max(0, bottom - max(ys), min(ys) - top)


# SHORTEST TREE
# Half perimeter up to three pins, where it is exact, else the rectilinear spanning tree improved
# by Steiner points of the Hanan grid one at a time.
def spanning_length(points):
    distance = {point: abs(point[0] - points[0][0]) + abs(point[1] - points[0][1]) for point in points[1:]}
    total = 0.0
    while distance:
        nearest = min(distance, key=distance.get)
        total += distance.pop(nearest)
        for point in distance:
            distance[point] = min(distance[point], abs(point[0] - nearest[0]) + abs(point[1] - nearest[1]))
    return total


def shortest_tree(points):
    points = sorted(set(points))
    xs, ys = [point[0] for point in points], [point[1] for point in points]
    if len(points) <= 3:
        return max(xs) - min(xs) + max(ys) - min(ys)
    best = spanning_length(points)
    if len(points) > STEINER_PINS:
        return best
    tree = list(points)
    while True:
        chosen = None
        for candidate in sorted({(x, y) for x in xs for y in ys} - set(tree)):
            length = spanning_length(tree + [candidate])
            if length < best - 1e-6:
                best, chosen = length, candidate
        if chosen is None:
            return best
        tree.append(chosen)


class Design:
    def __init__(self, def_file, lef_files):
        text = open(def_file).read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"^DIEAREA (.*?);", text, re.M)
        if not units or not die:
            fail_run("the DEF has no units or die area")
        self.units = float(units.group(1))
        self.die = [int(value) for value in die.group(1).replace("(", " ").replace(")", " ").split()]
        self.macros = read_macros(lef_files)
        self.components = read_components(text)
        self.pins, self.pin_directions = read_pins(text)
        del text
        self.nets = read_nets(def_file)
        self.instance_nets = defaultdict(dict)
        for key, tokens in self.nets.items():
            for instance, pin in connections(tokens):
                self.instance_nets[instance][pin.replace("\\", "")] = key

    def um(self, value):
        return value / self.units

    def master(self, instance):
        if instance not in self.components:
            fail_run(f"no component {instance}")
        master = self.components[instance][0]
        if master not in self.macros:
            fail_run(f"no LEF macro {master}")
        return master

    def direction(self, instance, pin):
        if instance == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.pin_directions.get(pin), "INOUT")
        return self.macros[self.master(instance)]["directions"].get(pin.replace("\\", ""), "INOUT")

    def position(self, instance, pin):
        if instance == "PIN":
            if pin not in self.pins:
                fail_run(f"no position for the port {pin}")
            return self.pins[pin]
        master, origin, orient = self.components[instance]
        macro = self.macros[self.master(instance)]
        point = macro["pins"].get(pin.replace("\\", ""))
        if point is None or macro["size"] is None:
            fail_run(f"no LEF pin {master}/{pin}")
        return place_point((point[0] * self.units, point[1] * self.units),
                           (macro["size"][0] * self.units, macro["size"][1] * self.units), origin, orient)

    # Through buffers, inverters and delay cells back to the net that the logic drives
    def source(self, key):
        for _ in range(100):
            drivers = [instance for instance, pin in connections(self.nets[key])
                       if instance != "PIN" and self.direction(instance, pin) == "OUTPUT"]
            if len(drivers) != 1 or not BUFFERS.match(self.master(drivers[0])):
                return key
            inputs = [pin for pin in self.instance_nets[drivers[0]] if self.direction(drivers[0], pin) == "INPUT"]
            if len(inputs) != 1:
                return key
            key = self.instance_nets[drivers[0]][inputs[0]]
        return key

    # Ports and loads of a net and of the buffers that it drives
    def tree(self, key):
        ports, loads, seen, queue = set(), set(), {key}, [key]
        while queue:
            for instance, pin in connections(self.nets[queue.pop()]):
                if instance == "PIN":
                    ports.add(pin)
                    continue
                if self.direction(instance, pin) != "INPUT":
                    continue
                loads.add(instance)
                if BUFFERS.match(self.master(instance)):
                    for output, net in self.instance_nets[instance].items():
                        if self.direction(instance, output) == "OUTPUT" and net not in seen:
                            seen.add(net)
                            queue.append(net)
        return ports, loads


def group_of(source, ports):
    for group, pattern in GROUPS:
        if pattern and (pattern.search(source) or any(pattern.search(port) for port in ports)):
            return group
    return "other"


def place_of(parts, around):
    if parts["west half"] and parts["east half"]:
        return "both halves"
    for place in ("west half", "east half", "spine crossing"):
        if parts[place]:
            return place
    return "around the engines" if around else None


def main():
    parser = argparse.ArgumentParser(description="Routed evidence on the top's row channel.")
    parser.add_argument("def_file")
    parser.add_argument("drc_report", help="the detailed router's DRC report of the same database")
    parser.add_argument("trunk_nets", help="file with one trunk net name a line")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the placed masters")
    parser.add_argument("--route-log", action="append", default=[],
                        help="log of a global route of this database, read for nets whose rule it turned off")
    parser.add_argument("--rule", default="clock_trunk")
    arguments = parser.parse_args()

    for path in (arguments.def_file, arguments.drc_report, arguments.trunk_nets, *arguments.route_log):
        if not os.path.exists(path):
            fail_run(f"no file {path}")
    design = Design(arguments.def_file, arguments.lef)
    um = design.um
    listed = [line.strip() for line in open(arguments.trunk_nets) if line.strip()]
    if not listed:
        fail_run("no trunk nets listed")
    # Faults by criterion, in the order of the summary
    faults = {criterion: [] for criterion in ("violations", "rule", "layers", "width", *JUDGED_GROUPS)}
    trunk_keys = set()
    for name in listed:
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        key = name if name in design.nets else escaped if escaped in design.nets else None
        if key is None:
            faults["rule"].append(f"trunk {name}: listed but not in the DEF")
        else:
            trunk_keys.add(key)

    # CHANNEL
    # As the load measurement finds it: the gap between the engine rows, over the engines' width.
    # The engines' obstructions stop short of their edges, so the router also lays the channel's
    # wire over those edges. Wire is therefore taken in the band between the obstructions.
    engines = []
    for instance, (master, origin, orient) in design.components.items():
        if master == "azc_engine":
            macro = design.macros.get(master)
            if not macro or not macro["size"]:
                fail_run(f"no LEF size for {master}")
            size = tuple(value * design.units for value in macro["size"])
            outline = (0, 0, *macro["size"])
            engines.append([placed_box(box, size, origin, orient, design.units)
                            for box in (outline, macro["obstruction"] or outline)])
    if len(engines) != 4:
        fail_run(f"{len(engines)} azc_engine instances, not 4")
    bottom = min(outline[3] for outline, _ in engines)
    top = max(outline[1] for outline, _ in engines)
    left = min(outline[0] for outline, _ in engines)
    right = max(outline[2] for outline, _ in engines)
    spine_left = max(outline[2] for outline, _ in engines if outline[0] == left)
    spine_right = min(outline[0] for outline, _ in engines if outline[0] != left)
    if not bottom < top or not spine_left < spine_right:
        fail_run("the engines do not form two rows and two columns")
    band_bottom = max(obstruction[3] for outline, obstruction in engines if outline[1] < bottom)
    band_top = min(obstruction[1] for outline, obstruction in engines if outline[3] > top)
    band = (left, band_bottom, right, band_top)
    parts = {"west half": (left, band_bottom, spine_left, band_top),
             "spine crossing": (spine_left, band_bottom, spine_right, band_top),
             "east half": (spine_right, band_bottom, right, band_top)}
    print("channel y {:.2f} to {:.2f} um, x {:.2f} to {:.2f} um; west half to {:.2f}, spine crossing to {:.2f}, "
          "east half to {:.2f}".format(*map(um, (bottom, top, left, right, spine_left, spine_right, right))))
    print("band between the engines' obstructions y {:.2f} to {:.2f} um".format(um(band_bottom), um(band_top)))

    # The die margin north, south and west of the engine array, out to the engines' obstructions,
    # less the spine's column and the channel's west mouth. A net from the east third that leaves
    # the channel out must pass there to reach the spine. The strip east of the engines borders the
    # east third's rows and is left out, since its wire is that of the east third's own cells.
    die_left, die_bottom, die_top = min(design.die[0::2]), min(design.die[1::2]), max(design.die[1::2])
    west_edge = min(obstruction[0] for _, obstruction in engines)
    south_edge = min(obstruction[1] for _, obstruction in engines)
    north_edge = max(obstruction[3] for _, obstruction in engines)
    margins = [(die_left, south_edge, west_edge, band_bottom), (die_left, band_top, west_edge, north_edge)]
    for low, high in ((die_left, spine_left), (spine_right, right)):
        margins += [(low, die_bottom, high, south_edge), (low, north_edge, high, die_top)]

    # ROUTER VIOLATIONS
    violations = []
    current = None
    for number, line in enumerate(open(arguments.drc_report), 1):
        if not line.strip():
            continue
        if match := re.match(r"\s*violation type:\s*(.*)", line):
            current = {"type": match.group(1).strip(), "sources": "", "box": None}
            violations.append(current)
        elif current is None:
            fail_run(f"{arguments.drc_report} line {number} outside a violation: {line.strip()}")
        elif match := re.match(r"\s*srcs:\s*(.*)", line):
            current["sources"] = match.group(1).strip()
        elif re.match(r"\s*(comment|congestion information):", line):
            continue
        elif match := re.match(r"\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)"
                               r" on Layer (\S+)", line):
            current["box"] = tuple(float(value) * design.units for value in match.groups()[:4])
            current["layer"] = match.group(5)
        else:
            fail_run(f"{arguments.drc_report} line {number} not understood: {line.strip()}")
    inside = []
    for violation in violations:
        if violation["box"] is None:
            fail_run(f"{arguments.drc_report}: a {violation['type']} violation without a box")
        x1, y1, x2, y2 = violation["box"]
        if x1 <= right and x2 >= left and y1 <= band_top and y2 >= band_bottom:
            inside.append(violation)
    print(f"\nrouter violations: {len(violations)} in the report, {len(inside)} in the band")
    for violation in inside:
        x1, y1, x2, y2 = map(um, violation["box"])
        print(f"  {violation['type']} on {violation['layer']} ({x1:.3f}, {y1:.3f}) - ({x2:.3f}, {y2:.3f}) "
              f"{violation['sources']}")
        faults["violations"].append(f"router violation {violation['type']} on {violation['layer']} at ({x1:.3f}, {y1:.3f})")

    # GLOBAL ROUTE LOGS
    turned_off = set()
    for path in arguments.route_log:
        log = open(path).read()
        if "GRT-" not in log:
            fail_run(f"{path} holds no global route")
        turned_off |= {name.replace("\\", "") for name in re.findall(r"GRT-0273\].*for net: (\S+)", log)}

    # NETS IN THE BAND
    trunk_rows = []
    leaf_nets = []
    signal_rows = []
    counts = {part: defaultdict(int) for part in parts}
    for key, tokens in design.nets.items():
        use = net_use(tokens)
        if use in ("POWER", "GROUND"):
            continue
        name = key.replace("\\", "")
        in_band = defaultdict(float)
        in_parts = defaultdict(float)
        taper_in_band = 0.0
        routed = 0.0
        around = 0.0
        for layer, start, end, taper in wire_segments(tokens):
            routed += abs(end[0] - start[0]) + abs(end[1] - start[1])
            share = clipped((start, end), band)
            if share:
                in_band[layer] += share
                if taper and layer in TRUNK_LAYERS:
                    taper_in_band += share
                for part, box in parts.items():
                    in_parts[part] += clipped((start, end), box)
            around += sum(clipped((start, end), strip) for strip in margins)
        kind = "trunk" if key in trunk_keys else "clock" if use == "CLOCK" else "signal"
        for part, length in in_parts.items():
            if length:
                counts[part][kind] += 1

        if kind == "trunk":
            if in_band:
                trunk_rows.append({"name": name, "rule": net_rule(tokens), "off": name in turned_off,
                                   "lengths": {layer: um(length) for layer, length in in_band.items()},
                                   "taper": um(taper_in_band),
                                   "parts": [part for part in parts if in_parts[part]]})
            continue
        if kind == "clock":
            if in_band:
                _, loads = design.tree(key)
                gates = sorted(load for load in loads if CLOCK_CELLS.match(design.master(load)))
                leaf_nets.append(name)
                if gates:
                    faults["rule"].append(f"trunk {name}: drives {gates[0]} ({design.master(gates[0])}) but is not listed")
            continue

        place = place_of(in_parts, around)
        if not place:
            continue
        points = [design.position(instance, pin) for instance, pin in connections(tokens)]
        if len(points) < 2:
            fail_run(f"{name} has {len(points)} pin")
        source = design.source(key)
        ports, _ = design.tree(source)
        reference = shortest_tree(points) + (2 * box_gap(points, band) if in_band else 0)
        row = {"name": name, "source": source.replace("\\", ""), "pins": len(points), "place": place,
               "group": group_of(source.replace("\\", ""), ports), "routed": um(routed), "reference": um(reference),
               "around": um(around)}
        row["ratio"] = row["routed"] / row["reference"] if row["reference"] else float("inf")
        row["detour"] = row["routed"] > DETOUR_RATIO * row["reference"] + DETOUR_ALLOWANCE_UM
        signal_rows.append(row)

    if not any(row["routed"] for row in signal_rows):
        fail_run("no signal wire in the band, so the DEF is not routed")
    for group in JUDGED_GROUPS:
        if not any(row["group"] == group for row in signal_rows):
            faults[group].append(f"no {group} net in the band")

    # CLOCK TRUNK
    # Every trunk net with wire in the band keeps the rule, at the rule's width, on Metal4 and
    # Metal5 only. As for the trunk report, the via stack at a pin is pin access.
    print(f"\ntrunk nets with wire in the band: {len(trunk_rows)}; leaf clock nets, which carry no rule: "
          f"{len(leaf_nets)}")
    print(f"  {'net':44s} {'rule':12s} {'Metal4/5':>9s} {'other':>7s} {'default':>8s}  parts")
    for row in sorted(trunk_rows, key=lambda row: row["name"]):
        on_trunk = sum(length for layer, length in row["lengths"].items() if layer in TRUNK_LAYERS)
        off_trunk = {layer: length for layer, length in row["lengths"].items() if layer not in TRUNK_LAYERS and length}
        print(f"  {row['name']:44s} {str(row['rule']):12s} {on_trunk:9.1f} {sum(off_trunk.values()):7.1f} "
              f"{row['taper']:8.1f}  {', '.join(row['parts'])}")
        if row["rule"] != arguments.rule:
            faults["rule"].append(f"trunk {row['name']}: rule {row['rule']}")
        if row["off"]:
            faults["rule"].append(f"trunk {row['name']}: rule turned off by global route")
        for layer, length in sorted(off_trunk.items()):
            faults["layers"].append(f"trunk {row['name']}: {length:.2f} um on {layer} in the band")
        if row["taper"]:
            faults["width"].append(f"trunk {row['name']}: {row['taper']:.2f} um of Metal4 and Metal5 at the default width")
    if not arguments.route_log:
        print("  no global route log read, so a rule that global route turned off is not seen")
    pieces = [(row["name"], layer, length) for row in trunk_rows for layer, length in row["lengths"].items()]
    trunk_on = sum(length for _, layer, length in pieces if layer in TRUNK_LAYERS)
    trunk_off = sum(length for _, layer, length in pieces if layer not in TRUNK_LAYERS)
    trunk_off_nets = len({name for name, layer, length in pieces if layer not in TRUNK_LAYERS and length})
    off_layers = sorted({layer for _, layer, length in pieces if layer not in TRUNK_LAYERS and length})
    trunk_taper = sum(row["taper"] for row in trunk_rows)

    # DETOURS
    # Routed length of the whole net against its shortest tree. For a net with wire in the band
    # the tree must reach the band, so a net whose pins lie to one side dips into it and back.
    print(f"\nsignal nets with wire in the band or in the die margin: {len(signal_rows)}")
    print(f"  {'group':18s} {'place':18s} {'nets':>5s} {'routed mm':>10s} {'shortest mm':>12s} {'detours':>8s}  "
          "worst net, routed over shortest")
    for group, _ in GROUPS:
        for place in PLACES:
            rows = [row for row in signal_rows if row["group"] == group and row["place"] == place]
            if rows:
                worst = max(rows, key=lambda row: row["ratio"])
                print(f"  {group:18s} {place:18s} {len(rows):5d} {sum(row['routed'] for row in rows) / 1000:10.1f} "
                      f"{sum(row['reference'] for row in rows) / 1000:12.1f} {sum(row['detour'] for row in rows):8d}  "
                      f"{worst['name']} {worst['ratio']:.2f}")
    order = [group for group, _ in GROUPS]
    detours = sorted((row for row in signal_rows if row["detour"]),
                     key=lambda row: (order.index(row["group"]), PLACES.index(row["place"]), -row["ratio"]))
    print(f"\ndetours, routed over {DETOUR_RATIO:.2f} times the shortest path plus {DETOUR_ALLOWANCE_UM:.0f} um: "
          f"{len(detours)}")
    for row in detours:
        source = f" ({row['source']})" if row["source"] != row["name"] else ""
        print(f"  {row['name'] + source:56s} {row['group']:18s} {row['place']:18s} pins {row['pins']:3d} "
              f"routed {row['routed']:7.1f} shortest {row['reference']:7.1f} um, {row['ratio']:.2f}"
              + (f", {row['around']:.1f} um in the margin" if row["around"] else ""))
        if row["group"] in JUDGED_GROUPS:
            faults[row["group"]].append(f"detour {row['name']}{source}: {row['routed']:.1f} um against {row['reference']:.1f} um")

    # SUMMARY
    for criterion in faults.values():
        for fault in criterion:
            print(f"FAULT {fault}")
    print("\nnets with wire in the band: " + "; ".join(
        f"{part} {counts[part]['signal']} signal, {counts[part]['clock']} leaf clock, {counts[part]['trunk']} trunk"
        for part in parts))
    rule_kept = sum(1 for row in trunk_rows if row["rule"] == arguments.rule and not row["off"])
    rows = [("router violations in the band", f"{len(inside)}, and {len(violations)} in the whole report",
             faults["violations"]),
            (f"trunk nets on {arguments.rule}", f"{rule_kept} of {len(trunk_rows)}"
             + ("" if arguments.route_log else ", global route's log not read"), faults["rule"]),
            ("trunk wire on Metal4 and Metal5", f"{trunk_on:.1f} um, and {trunk_off:.1f} um on "
             f"{', '.join(off_layers) or 'other layers'} of {trunk_off_nets} nets", faults["layers"]),
            ("trunk wire at the rule width", f"{trunk_taper:.1f} um at the default width", faults["width"])]
    for group, _ in GROUPS:
        group_rows = [row for row in signal_rows if row["group"] == group]
        figures = f"{sum(row['detour'] for row in group_rows)} of {len(group_rows)} nets"
        if group_rows:
            worst = max(group_rows, key=lambda row: row["ratio"])
            figures += (f", {sum(row['routed'] for row in group_rows) / 1000:.1f} mm against "
                        f"{sum(row['reference'] for row in group_rows) / 1000:.1f} mm, worst {worst['ratio']:.2f}")
        rows.append((f"detours on {group} nets", figures, faults.get(group)))
    print(f"\n{'evidence':34s} {'figures':66s} holds")
    for evidence, figures, criterion in rows:
        print(f"{evidence:34s} {figures:66s} {'listed' if criterion is None else 'no' if criterion else 'yes'}")
    failed = [evidence for evidence, _, criterion in rows if criterion]
    print("channel evidence: " + (f"FAIL on {'; '.join(failed)}" if failed else "PASS")
          + f" ({sum(len(criterion) for criterion in faults.values())} faults)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
