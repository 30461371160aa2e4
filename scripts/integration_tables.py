#!/usr/bin/env python3

import argparse
import re
import statistics
import sys
from pathlib import Path

FILES = {
    "vardar_azc.gds": "Layout of the top, the engines' and SRAMs' layout included",
    "azc_engine.gds": "Layout of the engine alone",
    "vardar_azc.lef": "Abstract of the top",
    "vardar_azc_slow_aged.lib": "Timing view, slow corner (1.08 V, 125 C)",
    "vardar_azc_typ.lib": "Timing view, typical corner (1.2 V, 25 C)",
    "vardar_azc_fast.lib": "Timing view, fast corner (1.32 V, -40 C)",
    "vardar_azc.v": "Netlist of the top, engines as instances of ``azc_engine``",
    "azc_engine.v": "Netlist of the engine",
    "vardar_azc_hier.v": "Netlist of the top followed by the engine's",
    "vardar_azc_slow.spef": "Parasitics of the top, slow corner",
    "vardar_azc_typ.spef": "Parasitics of the top, typical corner",
    "vardar_azc_fast.spef": "Parasitics of the top, fast corner",
    "azc_engine_slow.spef": "Parasitics of the engine, slow corner",
    "azc_engine_typ.spef": "Parasitics of the engine, typical corner",
    "azc_engine_fast.spef": "Parasitics of the engine, fast corner",
    "vardar_azc_func.sdc": "Constraints of the top, func mode",
    "vardar_azc_shift.sdc": "Constraints of the top, shift mode",
    "grade/grade.tcl": "Grade as the flow and the constraints read it",
    "grade/grade.mk": "Grade as the makefiles read it",
}


def table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


# PINS
def read_lef(path):
    text = Path(path).read_text()
    width, height = map(float, re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text).groups())
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                pins.setdefault(name, []).append((layer, tuple(map(float, words[1:5]))))
    overlap = re.search(r"LAYER OVERLAP ;\s*\n((?:\s*RECT[^\n]*\n)+)", text)
    boxes = [tuple(map(float, line.split()[1:5])) for line in overlap.group(1).strip().splitlines()]
    return width, height, pins, boxes


def edge(box, width, height, outline):
    x1, y1, x2, y2 = box
    if y1 == 0:
        return "south", (x1 + x2) / 2
    if x1 == 0:
        return "west", (y1 + y2) / 2
    if x2 == width:
        return "east", (y1 + y2) / 2
    if y2 == height:
        return "north", (x1 + x2) / 2
    notch = [top for _, _, right, top in outline if right == width and top < height]
    if notch and y2 == max(notch):
        return f"notch (faces north, y = {y2:g})", (x1 + x2) / 2
    sys.exit(f"a pin at {box} lies on no edge of the outline")


def pin_rows(path):
    width, height, pins, outline = read_lef(path)
    groups = {}
    for name, shapes in pins.items():
        if name in ("VDD", "VSS"):
            continue
        layer, box = shapes[0]
        side, position = edge(box, width, height, outline)
        base = re.sub(r"\[\d+\]$", "", name)
        groups.setdefault((side, layer, base), []).append((position, name))
    rows = []
    for (side, layer, base), members in groups.items():
        members.sort()
        indices = [int(re.search(r"(\d+)\]$", name).group(1)) for _, name in members if name != base]
        if indices not in (sorted(indices), sorted(indices, reverse=True)):
            sys.exit(f"the bits of {base} are not placed in order")
        positions = [position for position, _ in members]
        steps = [round(b - a, 3) for a, b in zip(positions, positions[1:])]
        name = f"``{base}``" if len(members) == 1 else f"``{members[0][1]}`` to ``{members[-1][1]}``"
        pitch = f"{statistics.median(steps):g}" if steps else ""
        rows.append((side, positions[0], [name, side, layer, f"{positions[0]:.2f}", f"{positions[-1]:.2f}", pitch]))
    rows.sort(key=lambda row: (row[0], row[1]))
    lines = table(["Pins", "Edge", "Layer", "First (um)", "Last (um)", "Pitch (um)"],
                  [row[2] for row in rows], [30, 26, 10, 10, 10, 10])

    supply = []
    for name in ("VDD", "VSS"):
        shapes = sorted(pins[name], key=lambda shape: shape[1][1])
        layers = sorted({layer for layer, _ in shapes})
        heights = [box[1] for _, box in shapes]
        steps = [round(b - a, 3) for a, b in zip(heights, heights[1:])]
        ends = sorted({box[2] for _, box in shapes})
        supply.append([f"``{name}``", ", ".join(layers), str(len(shapes)), f"{shapes[0][1][3] - shapes[0][1][1]:g}",
                       f"{heights[0]:.2f}", f"{statistics.median(steps):g}",
                       f"{shapes[0][1][0]:g} to " + " or ".join(f"{end:g}" for end in ends)])
    lines += [""] + table(["Supply", "Layer", "Straps", "Width (um)", "First y (um)", "Pitch (um)", "x (um)"],
                          supply, [10, 12, 8, 10, 12, 10, 24])
    return lines


# FILES
def file_rows(path, blank):
    sums = dict(reversed(line.split(maxsplit=1)) for line in Path(path).read_text().splitlines())
    unknown = sorted(sums.keys() - FILES.keys())
    if unknown:
        sys.exit(f"{path} lists files with no description: {', '.join(unknown)}")
    rows = [[f"``{name}``", text, "from the release run's SHA256SUMS" if blank else f"``{sums[name]}``"]
            for name, text in FILES.items() if name in sums]
    return table(["File", "Content", "SHA-256"], rows, [22, 40, 38])


def main():
    parser = argparse.ArgumentParser(description="Tables of the integration notes from the hand-off views.")
    parser.add_argument("table", choices=["pins", "files"])
    parser.add_argument("--lef", default="build/handoff/vardar_azc.lef")
    parser.add_argument("--sums", default="build/handoff/SHA256SUMS")
    parser.add_argument("--blank", action="store_true", help="leave the checksum column to the release run")
    arguments = parser.parse_args()
    if arguments.table == "pins":
        source, lines = arguments.lef, pin_rows(arguments.lef)
    else:
        source, lines = arguments.sums, file_rows(arguments.sums, arguments.blank)
    print(f".. Generated by scripts/integration_tables.py {arguments.table} from {source}; do not edit.\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
