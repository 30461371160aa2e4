import fnmatch
import os
import re
import sys
import tomllib

import odb

# TARGETS
UTILIZATION = 0.52
# The engine core is the outline fixed at RTL freeze, whose height gave the frozen netlist 52% at the
# floorplan, up to whole rows. Buffers and resizing in placement then add cell area, so the placed
# figure may sit up to 3 points above the target; below it only row rounding (0.5 point) is allowed.
UTILIZATION_BELOW = 0.005
UTILIZATION_ABOVE = 0.03
CHANNEL_MAX_UM = 40.0
MOUTH_UM = 20.0  # pixel_ready's port buffer may sit this close to the die's west edge in the channel
ENGINE_HALO_UM = (2.0, 2.0)
TOP_HALO_UM = (4.8, 3.78)
STRAP_CLEARANCE_UM = 0.31
BANK = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
ENGINE = "azc_engine"
TOP = "vardar_azc"
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

failures = 0


def report(passed, name, detail):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def fail_run(message):
    print(f"FAIL check: {message}")
    sys.exit(2)


def setting(name):
    value = os.environ.get(name)
    if not value:
        fail_run(f"flow setting {name} is not in the environment")
    return value


def um(value):
    return value / DBU


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def bloat(rect, dx, dy):
    return (rect[0] - dx, rect[1] - dy, rect[2] + dx, rect[3] + dy)


def inside(a, b):
    return b[0] <= a[0] and b[1] <= a[1] and a[2] <= b[2] and a[3] <= b[3]


def port_buffer(inst):
    return any(iterm.getNet() is not None and iterm.getNet().getBTerms() for iterm in inst.getITerms()
               if iterm.getSigType() not in ("POWER", "GROUND"))


def standard_cells(block):
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        if re.search(r"fill|decap", master.getName()):
            continue
        yield inst


def pin_boxes(bterm):
    return [box(bpin.getBBox()) for bpin in bterm.getBPins()]


def ports(block, patterns):
    return [bterm for bterm in block.getBTerms()
            if bterm.getSigType() not in ("POWER", "GROUND")
            and any(fnmatch.fnmatchcase(bterm.getName(), pattern) for pattern in patterns)]


# ROUTING LAYERS
def check_layers(block, design):
    limits_path = f"signoff/{design}.limits.toml"
    if not os.path.isfile(limits_path):
        fail_run(f"{limits_path} is missing")
    with open(limits_path, "rb") as handle:
        top_layer = tomllib.load(handle)["routing"]["top_layer"]
    highest = LAYER_ORDER.index(top_layer)
    low = setting("MIN_ROUTING_LAYER")
    high = setting("MAX_ROUTING_LAYER")
    report(LAYER_ORDER.index(low) >= 0 and LAYER_ORDER.index(high) == highest, "routing layers",
           f"flow routes signals on {low} to {high}, the specification's top layer is {top_layer}")

    above = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                layer = shape.getTechLayer().getName()
                if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > highest:
                    above.append(bterm.getName())
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getName() in LAYER_ORDER and LAYER_ORDER.index(layer.getName()) > highest:
                above.append(net.getName())
                break
    report(not above, "signal layers", f"{len(above)} signal pins or wires above {top_layer}"
           + (f", first {above[:3]}" if above else ""))


# SCAN CHAINS
def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(iterm, depth=0):
    net = iterm.getNet()
    if net is None or depth > 50:
        return None
    for bterm in net.getBTerms():
        return bterm.getName()
    driver = driver_of(net)
    if driver is None:
        return None
    inst = driver.getInst()
    clock = inst.findITerm("CLK")
    if clock is not None:
        return clock_root(clock, depth + 1)
    inputs = [pin for pin in inst.getITerms() if pin.isInputSignal()]
    if len(inputs) == 1:
        return clock_root(inputs[0], depth + 1)
    return None


def next_links(net):
    """Scan inputs fed by a net, through buffers and inverters."""
    links = []
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            links.append(("port", bterm))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        name = iterm.getMTerm().getName()
        if master.isBlock() and name.startswith("scan_in"):
            links.append(("block", iterm))
        elif name == "SCD":
            links.append(("flop", iterm))
        elif master.getName().startswith("sg13g2_dll") and name == "D":
            links.append(("latch", iterm))
        elif re.match(r"sg13g2_(buf|inv)_", master.getName()):
            output = [pin for pin in inst.getITerms() if pin.isOutputSignal()]
            if output and output[0].getNet() is not None:
                links.extend(next_links(output[0].getNet()))
    return links


def trace_chain(block, scan_in):
    """Follow one chain from its scan_in port; returns (end port or None, clock domains, flops, blocks)."""
    domains = set()
    length = 0
    blocks = []
    net = scan_in.getNet()
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        links = next_links(net)
        ends = [item for kind, item in links if kind == "port" and item.getName().startswith("scan_out")]
        steps = [(kind, item) for kind, item in links if kind != "port"]
        if ends and not steps:
            return ends[0], domains, length, blocks
        if ends or len(steps) != 1:
            return None, domains, length, blocks
        kind, iterm = steps[0]
        inst = iterm.getInst()
        if kind == "block":
            blocks.append(inst.getName())
            domains.add(clock_root(inst.findITerm("clk")))
            net = inst.findITerm(iterm.getMTerm().getName().replace("scan_in", "scan_out")).getNet()
        elif kind == "latch":
            net = inst.findITerm("Q").getNet()
        else:
            domains.add(clock_root(inst.findITerm("CLK")))
            length += 1
            net = inst.findITerm("Q").getNet()
    return None, domains, length, blocks


def check_scan(block):
    scan_ins = sorted(ports(block, ["scan_in*"]), key=lambda bterm: bterm.getName())
    if not scan_ins:
        report(False, "scan chains", "the design has no scan_in ports")
        return
    for scan_in in scan_ins:
        end, domains, length, blocks = trace_chain(block, scan_in)
        through = f" and the chain of {', '.join(blocks)}" if blocks else ""
        expected = scan_in.getName().replace("scan_in", "scan_out")
        if end is None or end.getName() != expected:
            report(False, f"scan chain {scan_in.getName()}", "not stitched yet")
        elif len(domains) != 1 or None in domains:
            report(False, f"scan chain {scan_in.getName()}",
                   f"{length} flops{through} on clocks {sorted(map(str, domains))}")
        else:
            report(True, f"scan chain {scan_in.getName()}", f"{length} flops{through}, all on {domains.pop()}")


# ENGINE
def check_engine(block):
    core = block.getCoreArea()
    core_area = um(core.dx()) * um(core.dy())
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    macro_area = sum(um(inst.getBBox().getDX()) * um(inst.getBBox().getDY()) for inst in macros)
    cells = list(standard_cells(block))
    cell_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in cells)
    utilization = cell_area / (core_area - macro_area)
    report(UTILIZATION - UTILIZATION_BELOW <= utilization <= UTILIZATION + UTILIZATION_ABOVE, "utilization",
           f"{100 * utilization:.1f}% ({cell_area:.0f} um2 of cells over {core_area - macro_area:.0f} um2), "
           f"target {100 * UTILIZATION:.0f}% -{100 * UTILIZATION_BELOW:.1f}/+{100 * UTILIZATION_ABOVE:.0f}")

    halo = (ENGINE_HALO_UM[0] * DBU, ENGINE_HALO_UM[1] * DBU)
    inside = [inst.getName() for inst in cells
              if any(overlaps(box(inst.getBBox()), bloat(box(macro.getBBox()), *halo)) for macro in macros)]
    report(not inside, "macro halos", f"{len(inside)} cells within {ENGINE_HALO_UM[0]} um of a macro"
           + (f", first {inside[:3]}" if inside else ""))

    die = block.getDieArea()
    off_edge = [bterm.getName() for bterm in ports(block, ["*"])
                if not bterm.getBPins() or any(pin[2] != die.xMax() for pin in pin_boxes(bterm))]
    report(not off_edge, "pin sides", f"{len(off_edge)} ports not on the east edge"
           + (f", first {off_edge[:3]}" if off_edge else ""))

    banks = [inst for inst in macros if inst.getMaster().getName() == BANK]
    middle = (core.yMin() + core.yMax()) / 2
    wrong = []
    for inst in banks:
        north = (inst.getBBox().yMin() + inst.getBBox().yMax()) / 2 > middle
        expected = "R0" if north else "MX"
        if inst.getOrient() != expected:
            wrong.append(f"{inst.getName()} {inst.getOrient()} (expected {expected})")
    report(len(banks) == 4 and not wrong, "macro orientation",
           f"{len(banks)} window banks" + (f", {wrong}" if wrong else ", north R0 and south MX"))


# TOP
def die_outline(block):
    points = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
    if points[0] == points[-1]:
        points = points[:-1]
    return points


def check_top(block):
    die = block.getDieArea()
    points = die_outline(block)
    notch = None
    if len(points) == 6:
        inner = [(x, y) for x, y in points if die.xMin() < x < die.xMax() and die.yMin() < y < die.yMax()]
        if len(inner) == 1:
            notch = (inner[0][0], inner[0][1], die.xMax(), die.yMax())
    report(notch is not None and notch[0] > (die.xMin() + die.xMax()) / 2 and notch[1] > (die.yMin() + die.yMax()) / 2,
           "outline", f"die {um(die.dx()):.2f} x {um(die.dy()):.2f} um"
           + (f", notch {um(notch[2] - notch[0]):.2f} x {um(notch[3] - notch[1]):.2f} um at the northeast corner"
              if notch else f", not an L with a northeast notch: {len(points)} corners"))
    if notch is None:
        notch = (die.xMax(), die.yMax(), die.xMax(), die.yMax())

    engines = sorted([inst for inst in block.getInsts() if inst.getMaster().getName() == ENGINE],
                     key=lambda inst: inst.getName())
    if len(engines) != 4:
        report(False, "engines", f"{len(engines)} engines, expected 4")
        return
    boxes = {inst.getName(): box(inst.getBBox()) for inst in engines}
    north = [inst for inst in engines if boxes[inst.getName()][1] > min(b[1] for b in boxes.values())]
    south = [inst for inst in engines if inst not in north]
    west_edge = min(b[0] for b in boxes.values())
    wrong = []
    for inst in engines:
        west = boxes[inst.getName()][0] == west_edge
        expected = "R0" if west else "MY"
        if inst.getOrient() != expected:
            wrong.append(f"{inst.getName()} {inst.getOrient()} (expected {expected})")
    names = [inst.getName() for inst in sorted(north, key=lambda i: boxes[i.getName()][0])] + \
            [inst.getName() for inst in sorted(south, key=lambda i: boxes[i.getName()][0])]
    report(not wrong and len(north) == 2, "macro orientation",
           f"north row {names[:2]}, south row {names[2:]}" + (f", {wrong}" if wrong else ", west R0 and east MY"))

    south_top = max(boxes[inst.getName()][3] for inst in south)
    north_bottom = min(boxes[inst.getName()][1] for inst in north)
    channel = um(north_bottom - south_top)
    report(0 < channel <= CHANNEL_MAX_UM, "row channel", f"{channel:.2f} um between the engine rows, at most {CHANNEL_MAX_UM}")

    columns = sorted({b[0] for b in boxes.values()})
    west_right = max(b[2] for b in boxes.values() if b[0] == columns[0])
    east_left = columns[-1]
    east_right = max(b[2] for b in boxes.values())
    channel_boxes = [(die.xMin(), south_top, west_right, north_bottom), (east_left, south_top, east_right, north_bottom)]
    halo = (TOP_HALO_UM[0] * DBU, TOP_HALO_UM[1] * DBU)
    cells = list(standard_cells(block))
    mouth = (die.xMin(), south_top, die.xMin() + round(MOUTH_UM * DBU), north_bottom)
    at_mouth = [inst.getName() for inst in cells if inside(box(inst.getBBox()), mouth) and port_buffer(inst)]
    in_channel = [inst.getName() for inst in cells if any(overlaps(box(inst.getBBox()), area) for area in channel_boxes)
                  and inst.getName() not in at_mouth]
    in_notch = [inst.getName() for inst in cells if overlaps(box(inst.getBBox()), notch)]
    in_halo = [inst.getName() for inst in cells
               if any(overlaps(box(inst.getBBox()), bloat(b, *halo)) for b in boxes.values())]
    report(not in_channel, "channel keep-out", f"{len(in_channel)} cells in the row channel"
           + (f", first {in_channel[:3]}" if in_channel else "")
           + f", {len(at_mouth)} port buffers at its west mouth")
    report(not in_notch, "notch keep-out", f"{len(in_notch)} cells in the notch"
           + (f", first {in_notch[:3]}" if in_notch else ""))
    report(not in_halo, "macro halos", f"{len(in_halo)} cells within {TOP_HALO_UM[0]} x {TOP_HALO_UM[1]} um of an engine"
           + (f", first {in_halo[:3]}" if in_halo else ""))

    sides = [
        ("notch edge", ["line_*", "clk", "rst_n"],
         lambda pin: pin[3] == notch[1] and pin[0] >= notch[0] and pin[2] <= notch[2]),
        ("west edge", ["pixel_*"], lambda pin: pin[0] == die.xMin()),
        ("south edge", ["h*", "irq", "scan_*", "test_mode"], lambda pin: pin[1] == die.yMin()),
    ]
    for side, patterns, on_side in sides:
        group = ports(block, patterns)
        wrong = [bterm.getName() for bterm in group
                 if not bterm.getBPins() or not all(on_side(pin) for pin in pin_boxes(bterm))]
        report(group and not wrong, f"pin side {' '.join(patterns)}",
               f"{len(group) - len(wrong)} of {len(group)} on the {side}" + (f", off it {wrong[:4]}" if wrong else ""))

    # AHB-Lite pins lie under the spine and clear of its TopMetal1 straps, whose via stacks close the
    # Metal2 tracks above them in every row.
    straps = [box(wire) for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")
              for swire in net.getSWires() for wire in swire.getWires()
              if not wire.isVia() and wire.getTechLayer().getName() == "TopMetal1" and wire.getDX() < wire.getDY()]
    clearance = round(STRAP_CLEARANCE_UM * DBU)
    bus = ports(block, ["h*", "irq"])
    outside = [bterm.getName() for bterm in bus
               if not all(west_right <= pin[0] and pin[2] <= east_left for pin in pin_boxes(bterm))]
    under = [bterm.getName() for bterm in bus
             if any(strap[0] - clearance < pin[2] and pin[0] < strap[2] + clearance
                    for pin in pin_boxes(bterm) for strap in straps)]
    report(bus and not outside and not under, "pin place h* irq",
           f"{len(bus) - len(outside)} of {len(bus)} under the spine, {len(under)} under its {len(straps)} TopMetal1 straps"
           + (f", outside the spine {outside[:4]}" if outside else "")
           + (f", under a strap {under[:4]}" if under else ""))

    for inst in engines:
        master = inst.getMaster()
        edges = set()
        for mterm in master.getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in mterm.getMPins():
                for shape in mpin.getGeometry():
                    if shape.xMax() == master.getWidth():
                        edges.add("east")
                    elif shape.xMin() == 0:
                        edges.add("west")
                    else:
                        edges.add("inside")
        faces = {"R0": "east", "MY": "west"}.get(inst.getOrient(), "other")
        spine = (west_right + east_left) / 2
        centre = (boxes[inst.getName()][0] + boxes[inst.getName()][2]) / 2
        towards = "east" if centre < spine else "west"
        report(edges == {"east"} and faces == towards, f"port edge {inst.getName()}",
               f"master pins on {sorted(edges)}, placed facing {faces}, spine lies {towards}")


def main():
    global DBU
    if len(sys.argv) < 2:
        fail_run("usage: check_floorplan.py DATABASE.odb | DESIGN.def [MACRO.lef ...]")
    path = sys.argv[1]
    for name in sys.argv[1:]:
        if not os.path.isfile(name):
            fail_run(f"{name} is missing")
    database = odb.dbDatabase.create()
    if path.endswith(".def"):
        for lef in [setting("TECH_LEF"), setting("SC_LEF"), *sys.argv[2:]]:
            odb.read_lef(database, lef)
        odb.read_def(database.getTech(), path)
    else:
        odb.read_db(database, path)
    block = database.getChip().getBlock()
    DBU = block.getDbUnitsPerMicron()
    design = block.getName()
    print(f"check_floorplan: {design} from {path}")
    if design == ENGINE:
        check_engine(block)
    elif design == TOP:
        check_top(block)
    else:
        fail_run(f"unknown design {design}")
    check_layers(block, design)
    check_scan(block)
    print(f"check_floorplan: {failures} failed")
    sys.exit(1 if failures else 0)


main()
