#!/usr/bin/env python3

import argparse
import hashlib
import os
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

SESSION = Path(__file__).resolve().parent / "read_views.tcl"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"

# Corner of each timing view: the grade's role, the standard cells and the engine's view
VIEWS = {
    "slow_aged": ("slow", "slow_1p08V_125C", "azc_engine_slow.lib"),
    "typ": ("typical", "typ_1p20V_25C", "azc_engine_typ.lib"),
    "fast": ("fast", "fast_1p32V_m40C", "azc_engine_fast.lib"),
}

# One setup arc, one hold arc and one clock-to-output arc on each clock, on three edges of the L
ARCS = ["setup", "line_data[0]", "clk", "setup", "hwdata[0]", "hclk",
        "hold", "line_data[0]", "clk", "hold", "hwdata[0]", "hclk",
        "output", "pixel_data[0]", "clk", "output", "hrdata[0]", "hclk"]
CLOCKS = ["clk", "10.0", "hclk", "13.333"]

# Arcs agree within 0.05 ns or 0.5% of the clock period, whichever is larger. Views written with no
# driving cell, at the inputs' slews, agreed within 0.029 ns at every corner on release 1.1's
# databases; the views of release 1.1 itself, which counted the driving cell into their arcs, were
# up to 0.119 ns off.
TOLERANCE_NS = 0.05
TOLERANCE_SHARE = 0.005

problems = []
THREADS = 4


def fail(text):
    problems.append(text)
    print(f"FAIL {text}")


def session(step, out, name, **settings):
    """The facts that one OpenROAD session writes, as lists of words."""
    facts = out / f"{name}.facts"
    facts.unlink(missing_ok=True)
    environment = dict(os.environ, HANDOFF_STEP=step, HANDOFF_FACTS=str(facts), HANDOFF_CELL="vardar_azc",
                       HANDOFF_ARCS=" ".join("{" + word + "}" for word in ARCS),
                       HANDOFF_CLOCKS=" ".join(CLOCKS), **settings)
    log = out / f"{name}.log"
    with open(log, "w") as output:
        try:
            subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", str(THREADS), "-exit", str(SESSION)],
                           env=environment, stdout=output, stderr=subprocess.STDOUT, timeout=1800)
        except subprocess.TimeoutExpired:
            fail(f"{name}: no result after 1800 s (see {log})")
            return []
    lines = [line.split() for line in facts.read_text().splitlines()] if facts.exists() else []
    if lines[-1:] != [["done"]]:
        fail(f"{name}: the session stopped before its end (see {log})")
        return []
    return lines[:-1]


# OUTLINE
def edges(outline):
    points = list(zip(outline[0::2], outline[1::2]))
    return list(zip(points, points[1:] + points[:1]))


def area(outline):
    return abs(sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in edges(outline))) / 2


def inside(outline, x, y):
    """Inside or on the rectilinear outline."""
    crossings = 0
    for (x1, y1), (x2, y2) in edges(outline):
        if min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2):
            return True
        if x1 == x2 and x1 > x and min(y1, y2) <= y < max(y1, y2):
            crossings += 1
    return crossings % 2 == 1


def side(outline, box):
    """The outline edge that a pin box touches, as its facing and its line."""
    x1, y1, x2, y2 = box
    cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
    for (ax, ay), (bx, by) in edges(outline):
        if ay == by and min(ax, bx) <= cx <= max(ax, bx) and ay in (y1, y2):
            facing = "south" if inside(outline, cx, ay + 0.01) and not inside(outline, cx, ay - 0.01) else "north"
            return f"{facing} edge at y={ay:g}"
        if ax == bx and min(ay, by) <= cy <= max(ay, by) and ax in (x1, x2):
            facing = "west" if inside(outline, ax + 0.01, cy) and not inside(outline, ax - 0.01, cy) else "east"
            return f"{facing} edge at x={ax:g}"
    return "no edge"


def pins(facts, source):
    shapes = {}
    for words in facts:
        if words[:2] == [source, "pin"]:
            shapes.setdefault(words[2], []).append((words[3], tuple(map(float, words[4:8]))))
    return shapes


# ABSTRACT
def check_lef(facts):
    outline = next(list(map(float, words[2:])) for words in facts if words[:2] == ["database", "outline"])
    database = pins(facts, "database")
    abstract = pins(facts, "lef")
    width, height = max(outline[0::2]), max(outline[1::2])

    size = next(list(map(float, words[2:4])) for words in facts if words[:2] == ["lef", "size"])
    if size != [width, height]:
        fail(f"lef size {size[0]:g} x {size[1]:g}, the database's outline {width:g} x {height:g}")

    for name in sorted(database.keys() - abstract.keys()):
        fail(f"lef has no pin {name}")
    for name in sorted(abstract.keys() - database.keys()):
        fail(f"lef pin {name} is not in the database")
    for name in sorted(database.keys() & abstract.keys()):
        if name in ("VDD", "VSS"):
            if sorted(database[name]) != sorted(abstract[name]):
                fail(f"supply pin {name}: {len(abstract[name])} shapes in the LEF, {len(database[name])} in the database, or apart")
            continue
        expected = sorted((layer, side(outline, box), box) for layer, box in database[name])
        found = sorted((layer, side(outline, box), box) for layer, box in abstract[name])
        for (layer, edge, box), (lef_layer, lef_edge, lef_box) in zip(expected, found):
            if lef_layer != layer:
                fail(f"pin {name} layer: {lef_layer} in the LEF, {layer} in the database")
            if lef_edge != edge:
                fail(f"pin {name} side: {lef_edge} in the LEF, {edge} in the database")
            if max(abs(a - b) for a, b in zip(box, lef_box)) > 0.001:
                fail(f"pin {name} position: {lef_box} in the LEF, {box} in the database")
        if len(expected) != len(found):
            fail(f"pin {name}: {len(found)} shapes in the LEF, {len(expected)} in the database")

    # Each layer's obstructions must cover the L exactly: every corner inside it, and no more area.
    obstructions = {}
    for words in facts:
        if words[:2] == ["lef", "obstruction"]:
            obstructions.setdefault(words[2], []).append(tuple(map(float, words[3:7])))
    if "OVERLAP" not in obstructions:
        fail("lef has no OVERLAP shape, so the chip sees a rectangle")
    for layer, boxes in sorted(obstructions.items()):
        covered = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in boxes)
        outside = [box for box in boxes
                   if not all(inside(outline, x, y) for x in box[0::2] for y in box[1::2])]
        if outside or abs(covered - area(outline)) > 1:
            fail(f"lef obstruction on {layer}: {covered:.0f} um2 against the L's {area(outline):.0f} um2, "
                 f"{len(outside)} rectangles reach into the notch")
    print(f"PASS lef: {len(abstract)} pins against the database's, obstructions on {len(obstructions)} layers")
    return outline


# LAYOUT
def check_gds(facts, outline, handoff):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(handoff / "vardar_azc.gds"))
    top = layout.top_cell()
    scale = layout.dbu
    if top.name != "vardar_azc":
        fail(f"gds top cell {top.name}, not vardar_azc")
    box = top.bbox()
    found = [round(value * scale, 3) for value in (box.left, box.bottom, box.right, box.top)]
    if found != [0.0, 0.0, max(outline[0::2]), max(outline[1::2])]:
        fail(f"gds extent {found} against the database's outline")

    # Nothing of the block may lie in the bounding box outside the L.
    width, height = max(outline[0::2]), max(outline[1::2])
    corner = [(x, y) for x, y in zip(outline[0::2], outline[1::2]) if 0 < x < width and 0 < y < height]
    if len(corner) != 1:
        fail(f"the database's outline has {len(corner)} inner corners, not the L's one")
    else:
        notch_x, notch_y = corner[0]
        notch = db.DBox(notch_x, notch_y, width, height).to_itype(scale)
        shapes = 0
        for index in layout.layer_indexes():
            found = top.begin_shapes_rec_overlapping(index, notch)
            while not found.at_end():
                if found.shape().is_polygon() or found.shape().is_box() or found.shape().is_path():
                    polygon = found.shape().polygon.transformed(found.trans())
                    shapes += not (db.Region(polygon) & db.Region(notch)).is_empty()
                found.next()
        if shapes:
            fail(f"gds has {shapes} shapes in the notch")

    # Pin labels on each pin's own layer, inside its box
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 25:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                position = shape.text.trans.disp
                labels.setdefault(shape.text.string, []).append((info.layer, position.x * scale, position.y * scale))
    numbers = {}
    for line in (PLATFORM / "sg13g2.map").read_text().splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == "NAME" and words[3] == "25":
            numbers[words[1].split("/")[0]] = int(words[2])
    for name, shapes in sorted(pins(facts, "database").items()):
        for layer, (x1, y1, x2, y2) in shapes:
            if any(number == numbers.get(layer) and x1 <= x <= x2 and y1 <= y <= y2
                   for number, x, y in labels.get(name, [])):
                break
        else:
            fail(f"gds has no label {name} on {shapes[0][0]} inside the database's pin")

    # The engines in the database's places, each with the engine's own layout inside
    placed = {}
    for inst in top.each_inst():
        if inst.cell.name == "azc_engine":
            box = inst.bbox()
            placed[tuple(round(value * scale, 3) for value in (box.left, box.bottom, box.right, box.top))] = \
                inst.trans.is_mirror()
    for words in facts:
        if words[:2] == ["database", "block"]:
            box = tuple(float(value) for value in words[5:9])
            if box not in placed:
                fail(f"gds has no azc_engine over {words[2]}'s place {box}")
            elif placed[box] != (words[4] in ("MX", "MY")):
                fail(f"gds mirrors {words[2]} otherwise than the database ({words[4]})")
    engine = db.Layout()
    engine.read(str(handoff / "azc_engine.gds"))

    def contents(cell):
        return Counter(inst.cell.name for inst in cell.each_inst())

    inner = layout.cell("azc_engine")
    if inner is None or contents(inner) != contents(engine.top_cell()):
        fail("the engine cell in vardar_azc.gds is not the layout of azc_engine.gds")
    print(f"PASS gds: {len(labels)} pin labels, {len(placed)} engines, {layout.cells()} cells")


# TIMING VIEWS
def check_liberty(handoff, lef, out, arguments):
    engine_views = Path(arguments.engine_views)
    for view, (role, corner, engine_view) in VIEWS.items():
        cells = PLATFORM / "lib" / f"sg13g2_stdcell_{corner}.lib"
        reference = session("reference", out, f"reference_{view}", HANDOFF_DATABASE=arguments.database,
                            HANDOFF_LIBERTY=f"{cells} {engine_views / engine_view}",
                            HANDOFF_SPEF=str(Path(arguments.spef_dir) / f"{corner}.spef"),
                            HANDOFF_SDC=arguments.sdc, SIGNOFF_MODE="func", SIGNOFF_ROLE=role)
        model = session("model", out, f"model_{view}", HANDOFF_LIBERTY=f"{cells} {handoff / f'vardar_azc_{view}.lib'}",
                        HANDOFF_LEF=f"{PLATFORM / 'lef' / 'sg13g2_tech.lef'} {lef}")
        slacks = {tuple(words[1:4]): float(words[4]) for words in reference}
        for words in model:
            key = tuple(words[1:4])
            period = float(CLOCKS[CLOCKS.index(key[2]) + 1])
            tolerance = max(TOLERANCE_NS, TOLERANCE_SHARE * period)
            difference = float(words[4]) - slacks.get(key, float("nan"))
            if not abs(difference) <= tolerance:
                fail(f"{view} {key[0]} arc {key[1]} on {key[2]}: slack {float(words[4]):.3f} ns from the view, "
                     f"{slacks.get(key, float('nan')):.3f} ns from sign-off timing")
            else:
                print(f"PASS {view} {key[0]} arc {key[1]} on {key[2]}: view {float(words[4]):.3f} ns, "
                      f"sign-off timing {slacks[key]:.3f} ns")
        if len(model) != len(ARCS) // 3 or len(reference) != len(ARCS) // 3:
            fail(f"{view}: {len(model)} arcs from the view, {len(reference)} from sign-off timing, of {len(ARCS) // 3}")


# CHECKSUMS
def check_sums(handoff):
    sums = handoff / "SHA256SUMS"
    listed = {}
    for line in sums.read_text().splitlines() if sums.exists() else []:
        digest, name = line.split(maxsplit=1)
        listed[name] = digest
    present = {str(path.relative_to(handoff)) for path in handoff.rglob("*") if path.is_file()} - {"SHA256SUMS"}
    for name in sorted(present - listed.keys()):
        fail(f"SHA256SUMS does not list {name}")
    for name, digest in sorted(listed.items()):
        path = handoff / name
        if not path.is_file() or hashlib.sha256(path.read_bytes()).hexdigest() != digest:
            fail(f"{name} is missing or differs from its checksum")


def main():
    global THREADS
    parser = argparse.ArgumentParser(description="Reads each hand-off view with the tool that consumes it.")
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--lef", help="the abstract to read, by default the hand-off's")
    parser.add_argument("--database", default="build/vardar_azc/final.odb")
    parser.add_argument("--spef-dir", default="build/signoff/vardar_azc/parasitics")
    parser.add_argument("--sdc", default="constraints/vardar_azc.sdc")
    parser.add_argument("--engine-views", default="build/azc_engine/views")
    parser.add_argument("--only", choices=["lef", "timing"],
                        help="read the abstract alone, or the timing views alone over the abstract")
    parser.add_argument("--out", default="build/checks/handoff")
    parser.add_argument("--threads", type=int, default=THREADS)
    arguments = parser.parse_args()
    THREADS = arguments.threads

    handoff = Path(arguments.handoff)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    lef = arguments.lef or str(handoff / "vardar_azc.lef")
    for path in (lef, arguments.database):
        if not Path(path).is_file():
            fail(f"missing {path}")

    if not problems and arguments.only != "timing":
        facts = session("lef", out, "lef", HANDOFF_DATABASE=arguments.database, HANDOFF_LEF=lef)
        if facts:
            outline = check_lef(facts)
            if arguments.only != "lef":
                check_gds(facts, outline, handoff)
    if arguments.only != "lef":
        check_liberty(handoff, lef, out, arguments)
    if arguments.only is None:
        check_sums(handoff)

    if problems:
        print(f"HANDOFF FAIL {len(problems)} problems, the first: {problems[0]}")
        sys.exit(1)
    print("HANDOFF PASS")


if __name__ == "__main__":
    main()
