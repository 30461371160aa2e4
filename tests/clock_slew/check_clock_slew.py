#!/usr/bin/env python3
"""Clock slew check: every pin that a clock reaches, held to the SDC's limit on clock paths.

One sta session for each mode and corner role, on one level's final netlist and its sign-off
extraction of that corner. Prints one line a session and a verdict, and exits 1 when any pin is over
its limit or any session cannot be judged.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SESSION = Path(__file__).resolve().parent / "clock_slew.tcl"
ROLES = ("slow", "typical", "fast")

# Warnings that change no slew, each with its reason.
TOLERATED = {
    # In func, clk (10 ns) and hclk (13.333 ns) of the top are asynchronous; no path between them is
    # timed here.
    r"Warning 1010: No common period was found between clocks clk and hclk\.",
}


def grade_corners(path):
    corners = dict(re.findall(r"^set grade_corner\((\w+)\) (\S+)$", path.read_text(), re.M))
    missing = [role for role in ROLES if role not in corners]
    if missing:
        raise ValueError(f"{path} names no corner for {', '.join(missing)}")
    return corners


def run_session(arguments, mode, role, corner, out):
    reports = out / mode / corner
    reports.mkdir(parents=True, exist_ok=True)
    for stale in reports.glob("*"):
        stale.unlink()
    environment = dict(os.environ,
                       SIGNOFF_MODE=mode, SIGNOFF_ROLE=role, SIGNOFF_CORNER=corner,
                       CLOCK_SLEW_REPORTS=str(reports.resolve()),
                       CLOCK_SLEW_LIBERTY=" ".join(getattr(arguments, f"liberty_{role}")),
                       CLOCK_SLEW_NETLISTS=" ".join(arguments.netlist),
                       CLOCK_SLEW_TOP=arguments.top,
                       CLOCK_SLEW_SPEF=arguments.spef.format(corner=corner),
                       CLOCK_SLEW_SDC=arguments.sdc)
    log = reports / "sta.log"
    try:
        with open(log, "w") as stream:
            status = subprocess.run([arguments.sta, "-no_init", "-no_splash", "-exit", str(SESSION)],
                                    stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                    timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        return [f"sta timed out after {arguments.timeout:g} s (see {log})"], {}
    problems = []
    if status:
        problems.append(f"sta exited with {status}")
    notes = [line for line in log.read_text().splitlines()
             if re.match(r"(Warning|Error)\b", line) and not any(re.fullmatch(pattern, line) for pattern in TOLERATED)]
    if notes:
        problems.append(f"sta reported {len(notes)} warning or error lines, the first: {notes[0]} (see {log})")
    figures = {"over": [], "limit": [], "unannotated": []}
    session = reports / "session.txt"
    if session.exists():
        for line in session.read_text().splitlines():
            key, _, value = line.partition(" ")
            if key in figures:
                figures[key].append(value)
            elif key in ("checked", "unannotated_clock_drivers", "done", "worst"):
                figures[key] = value
            else:
                problems.append(f"session.txt: unparsed line '{line}'")
    if figures.get("done") != "1":
        problems.append(f"the session did not finish (see {log})")
    elif int(figures["checked"]) == 0:
        problems.append("no pin on a clock path")
    elif int(figures["unannotated_clock_drivers"]):
        problems.append(f"{figures['unannotated_clock_drivers']} clock drivers without extracted wires, "
                        f"the first {figures['unannotated'][0]}")
    return problems, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="name in the report lines")
    parser.add_argument("--top", required=True, help="module to link")
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--spef", required=True, help="path with {corner} for the corner's name")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--liberty-slow", nargs="+", required=True)
    parser.add_argument("--liberty-typical", nargs="+", required=True)
    parser.add_argument("--liberty-fast", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--grade", default="build/grade/grade.tcl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=float, default=3600, help="seconds for each sta session")
    parser.add_argument("--sta", default="sta")
    arguments = parser.parse_args()

    problems = []
    if shutil.which(arguments.sta) is None:
        problems.append(f"no {arguments.sta} on PATH")
    corners = {}
    try:
        corners = grade_corners(Path(arguments.grade))
    except (OSError, ValueError) as error:
        problems.append(str(error))
    files = [arguments.sdc, *arguments.netlist, *arguments.liberty_slow, *arguments.liberty_typical,
             *arguments.liberty_fast, *(arguments.spef.format(corner=corner) for corner in corners.values())]
    problems += [f"missing {name}" for name in files if not Path(name).is_file()]
    if problems:
        for problem in problems:
            print(f"CLOCK SLEW FAIL {arguments.level}: {problem}")
        return 1

    out = Path(arguments.out)
    sessions = [(mode, role, corners[role]) for mode in arguments.modes for role in ROLES]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda session: run_session(arguments, *session, out), sessions))

    failed = 0
    for (mode, role, corner), (session_problems, figures) in zip(sessions, results):
        item = f"{arguments.level} {mode} {corner}"
        if session_problems:
            failed += 1
            for problem in session_problems:
                print(f"CLOCK SLEW FAIL {item}: {problem}")
            continue
        limits = ", ".join(f"{name} {float(value):g}" for name, value in (entry.split() for entry in figures["limit"]))
        worst_pin, worst_slew, worst_limit = figures["worst"].split()
        over = sorted((entry.split() for entry in figures["over"]), key=lambda entry: -float(entry[1]))
        if over:
            failed += 1
            listed = ", ".join(f"{pin} {float(slew):.4f} ns" for pin, slew, _ in over[:3])
            print(f"CLOCK SLEW FAIL {item}: {len(over)} of {figures['checked']} clock pins over the SDC's limit "
                  f"({limits} ns); worst {listed}")
        else:
            print(f"CLOCK SLEW PASS {item}: {figures['checked']} clock pins within the SDC's limit ({limits} ns); "
                  f"worst {worst_pin} {float(worst_slew):.4f} ns")
    if failed:
        print(f"CLOCK SLEW FAIL {arguments.level}: {failed} of {len(sessions)} sessions")
        return 1
    print(f"CLOCK SLEW PASS {arguments.level}: {len(sessions)} sessions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
