#!/usr/bin/env python3

import argparse
import bisect
import re
import sys
from pathlib import Path

NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"

# Arcs of a timing view that are no delay from a pin to an output
CHECK_TYPES = {"setup_rising", "setup_falling", "hold_rising", "hold_falling", "recovery_rising",
               "recovery_falling", "removal_rising", "removal_falling", "min_clock_tree_path",
               "max_clock_tree_path", "min_pulse_width", "minimum_period", "skew_rising", "skew_falling",
               "nochange_high_high", "nochange_high_low", "nochange_low_high", "nochange_low_low",
               "non_seq_setup_rising", "non_seq_setup_falling", "non_seq_hold_rising", "non_seq_hold_falling"}


def fail(message):
    sys.exit(f"derate_view.py: {message}")


TOKEN = re.compile(r"""
    (?P<comment>/\*.*?\*/)
  | (?P<open>(?P<group>\w+)\s*\((?P<args>[^)]*)\)\s*\{)
  | (?P<close>\})
  | (?P<simple>(?P<name>\w+)\s*:\s*(?P<value>[^;\n]*?)\s*(?:;|\n))
  | (?P<complex>(?P<cname>\w+)\s*\((?P<cargs>(?:[^()"]|"[^"]*")*)\)\s*;)
  | (?P<space>[\s\\]+)
""", re.S | re.X)


class Group:
    def __init__(self, kind, args, parent):
        self.kind = kind
        self.name = args.strip().strip('"')
        self.parent = parent
        self.attributes = {}
        self.complex = {}
        self.children = []

    def attribute(self, name):
        group = self
        while group is not None:
            if name in group.attributes:
                return group.attributes[name]
            group = group.parent
        return None


def parse(text):
    root = Group("file", "", None)
    current = root
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail(f"unparsed Liberty at offset {position}: {text[position:position + 60]!r}")
        position = match.end()
        if match.group("open"):
            group = Group(match.group("group"), match.group("args"), current)
            current.children.append(group)
            current = group
        elif match.group("close"):
            if current.parent is None:
                fail("a closing brace without its group")
            current = current.parent
        elif match.group("simple"):
            current.attributes[match.group("name")] = match.group("value").strip().strip('"')
        elif match.group("complex"):
            current.complex[match.group("cname")] = (match.group("cargs"), match.start("cargs"), match.end("cargs"))
    if current is not root:
        fail("the Liberty ends inside a group")
    return root


def walk(group):
    yield group
    for child in group.children:
        yield from walk(child)


def numbers(text):
    return [float(value) for value in re.findall(NUMBER, text)]


def interpolate(axis, values, point):
    """Linear in the load between the axis points, and beyond its ends, as the table is read."""
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    share = (point - axis[index]) / (axis[index + 1] - axis[index])
    return values[index] + share * (values[index + 1] - values[index])


# write_timing_model gives each delay arc into an output as the output's arrival at the net's own load,
# plus the driving cell's table delay at the table's load less its delay at the net's own load. The
# arrival carries the derate, the increment is the driving cell's bare table, so the increment is
# scaled here by the late cell derate. The net's own load is the output pin's capacitance.
def derate_model(arguments):
    text = arguments.source.read_text()
    root = parse(text)
    templates = {group.name: group for group in walk(root) if group.kind == "lu_table_template"}
    edits = []
    arcs = 0
    for timing in (group for group in walk(root) if group.kind == "timing"):
        pin = timing.parent
        if timing.attributes.get("timing_type", "combinational") in CHECK_TYPES:
            continue
        if pin.attribute("direction") not in ("output", "inout"):
            fail(f"a delay arc into {pin.kind} {pin.name}, which is no output")
        capacitance = pin.attribute("capacitance")
        if capacitance is None:
            fail(f"output {pin.name} states no capacitance")
        tables = [table for table in timing.children if table.kind in ("cell_rise", "cell_fall")]
        if not tables:
            fail(f"a delay arc into {pin.name} without a delay table")
        for table in tables:
            if table.name == "scalar":
                continue
            template = templates.get(table.name)
            if template is None or template.attributes.get("variable_1") != "total_output_net_capacitance" \
                    or "variable_2" in template.attributes:
                fail(f"{table.kind} of {pin.name} is not a table over the output load alone")
            if "index_1" in table.complex:
                axis = numbers(table.complex["index_1"][0])
            else:
                axis = numbers(template.complex["index_1"][0])
            values_text, start, end = table.complex["values"]
            values = numbers(values_text)
            if len(values) != len(axis):
                fail(f"{table.kind} of {pin.name}: {len(values)} values over {len(axis)} loads")
            own = interpolate(axis, values, float(capacitance))
            scaled = [own + arguments.late * (value - own) for value in values]
            digits = max(len(value.split(".")[1]) if "." in value else 0
                         for value in re.findall(NUMBER, values_text))
            edits.append((start, end, '"' + ",".join(f"{value:.{digits}f}" for value in scaled) + '"'))
        arcs += 1
    if not arcs:
        fail(f"{arguments.source} has no delay arc")

    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    arguments.target.write_text(text)
    print(f"derate_view: {len(edits)} load tables of {arcs} delay arcs scaled about their own load "
          f"at {arguments.late:g}")


def main():
    parser = argparse.ArgumentParser(description="Scale the load increments of a view from write_timing_model.")
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    parser.add_argument("--late", type=float, required=True, help="the late cell derate")
    derate_model(parser.parse_args())


if __name__ == "__main__":
    main()
