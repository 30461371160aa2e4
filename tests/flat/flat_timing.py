#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from stitch_spef import StitchError, stitch  # noqa: E402

SESSION = Path(__file__).resolve().parent / "flat_timing.tcl"
ROLES = ("slow", "fast")
CHECKS = ("setup", "hold", "recovery", "removal")
CROSSINGS = {"into_engines": "into the engines", "out_of_engines": "out of the engines"}

# Warnings that leave nothing untimed, each with its reason.
TOLERATED = {
    # In func, clk (10 ns) and hclk (13.333 ns) are asynchronous. Every path between them that the SDC
    # names has a set_max_delay bound, which OpenSTA times without a common period.
    r"Warning 1010: No common period was found between clocks clk and hclk\.",
}


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def grade_corners(path):
    corners = dict(re.findall(r"^set grade_corner\((\w+)\) (\S+)$", path.read_text(), re.M))
    missing = [role for role in ROLES if role not in corners]
    if missing:
        raise ValueError(f"{path} names no corner for {', '.join(missing)}")
    return corners


def spef_design(path):
    with open(path) as spef:
        for line in spef:
            match = re.match(r'\*DESIGN\s+"?([^"\s]*)"?', line)
            if match:
                return match.group(1)
            if line.startswith("*D_NET"):
                break
    return None


def modules(path):
    return set(re.findall(r"^\s*module\s+(\S+?)\s*[(;]", Path(path).read_text(), re.M))


def by_mode(entries, option):
    """{mode: [value, ...]} from MODE:VALUE entries."""
    found = {}
    for entry in entries:
        mode, _, value = entry.partition(":")
        if not value:
            raise ValueError(f"{option} {entry!r} is not MODE:VALUE")
        found.setdefault(mode, []).append(value)
    return found


def check_inputs(arguments, out):
    """Problems with the inputs, the grade's corner names and the SPEF paths of each corner role."""
    problems = []
    for entry in arguments.held:
        if not re.fullmatch(r"\w+:\w+=[01X]", entry):
            problems.append(f"--held {entry!r} is not MODE:PORT=0, 1 or X")
    for entry in arguments.false_from:
        if not re.fullmatch(r"\w+:\S+", entry):
            problems.append(f"--false-from {entry!r} is not MODE:PORTS")
    if shutil.which(arguments.sta) is None:
        problems.append(f"no {arguments.sta} on PATH")
    corners = {}
    try:
        corners = grade_corners(Path(arguments.grade))
    except (OSError, ValueError) as error:
        problems.append(str(error))
        return problems, corners, {}

    paths = {role: {"top": Path(arguments.top_spef.format(corner=corners[role])),
                    "engine": Path(arguments.engine_spef.format(corner=corners[role])),
                    "boundary": out / "boundary" / f"{corners[role]}.spef"} for role in ROLES}
    files = [Path(arguments.top_netlist), Path(arguments.engine_netlist), Path(arguments.sdc)]
    files += [Path(library) for role in ROLES for library in getattr(arguments, f"liberty_{role}")]
    files += [paths[role][level] for role in ROLES for level in ("top", "engine")]
    problems += [f"missing {path}" for path in dict.fromkeys(files) if not path.is_file()]
    if problems:
        return problems, corners, paths

    for role in ROLES:
        for level, expected in (("top", arguments.top), ("engine", arguments.engine)):
            found = spef_design(paths[role][level])
            if found != expected:
                problems.append(f"{paths[role][level]} is the extraction of {found}, not of {expected}")

    # The session reads the engine's netlist last, so its module replaces a stub of the same name in
    # the top's netlist. Any other module in both files would be replaced as silently.
    top_modules = modules(arguments.top_netlist)
    engine_modules = modules(arguments.engine_netlist)
    if arguments.top not in top_modules:
        problems.append(f"{arguments.top_netlist} has no module {arguments.top}")
    if arguments.engine not in engine_modules:
        problems.append(f"{arguments.engine_netlist} has no module {arguments.engine}")
    shared = sorted((top_modules & engine_modules) - {arguments.engine})
    if shared:
        problems.append(f"both netlists define {', '.join(shared)}")
    return problems, corners, paths


def run_session(arguments, mode, role, corner, paths, folder):
    folder.mkdir(parents=True)
    environment = dict(os.environ,
                       SIGNOFF_MODE=mode, SIGNOFF_ROLE=role, SIGNOFF_CORNER=corner, FLAT_REPORTS=str(folder),
                       FLAT_TOP=arguments.top, FLAT_ENGINE=arguments.engine,
                       FLAT_INSTANCES=" ".join(arguments.instances),
                       FLAT_LIBERTY=" ".join(getattr(arguments, f"liberty_{role}")),
                       FLAT_TOP_NETLIST=arguments.top_netlist, FLAT_ENGINE_NETLIST=arguments.engine_netlist,
                       FLAT_TOP_SPEF=str(paths["top"]), FLAT_ENGINE_SPEF=str(paths["engine"]),
                       FLAT_BOUNDARY_SPEF=str(paths["boundary"]), FLAT_SDC=arguments.sdc,
                       FLAT_HELD=" ".join(by_mode(arguments.held, "--held").get(mode, [])),
                       FLAT_FALSE_FROM=" ".join(by_mode(arguments.false_from, "--false-from").get(mode, [])))
    with open(folder / "session.log", "w") as log:
        try:
            status = subprocess.run([arguments.sta, "-no_init", "-no_splash", "-exit", str(SESSION)],
                                    env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            return f"no result after {arguments.timeout} s"
    return None if status == 0 else f"sta exited with {status}"


def judge(folder, failure):
    """The problems of one session, and its figures."""
    problems = []
    log = folder / "session.log"
    text = log.read_text(errors="replace") if log.exists() else ""

    # Every warning outside TOLERATED counts: a SPEF name that matches nothing, a black box at the link
    # or an SDC object that is not found each leave part of the design untimed.
    notes = [line.strip() for line in text.splitlines() if re.match(r"\s*(Warning|Error)\b", line)]
    tolerated = [note for note in notes if any(re.fullmatch(pattern, note) for pattern in TOLERATED)]
    notes = [note for note in notes if note not in tolerated]
    if notes:
        problems.append(f"sta reported {count(len(notes), 'warning or error line')}, the first: {notes[0]} (see {log})")
    if failure:
        problems.append(f"{failure} (see {log})")

    figures = {}
    session = folder / "session.txt"
    for line in session.read_text().splitlines() if session.exists() else []:
        key, _, value = line.partition(" ")
        if not value:
            problems.append(f"unparsed line {line!r} in {session}")
        figures[key] = value
    figures["tolerated_warnings"] = str(len(tolerated))
    if figures.get("done") != "1":
        problems.append(f"the session stopped before its end (see {log})")
        return problems, figures

    def figure(key, kind=str):
        """The figure, or None with a problem where it is missing or not a number of that kind."""
        try:
            return kind(figures[key])
        except KeyError:
            problems.append(f"no {key} in {session}")
        except ValueError:
            problems.append(f"unparsed {key} {figures[key]!r} in {session}")
        return None

    report = folder / "annotation.rpt"
    drivers = figure("unannotated_drivers", int)
    if drivers:
        problems.append(f"{count(drivers, 'unannotated driver')} with loads, the first "
                        f"{figure('unannotated_first')} (see {report})")
    drivers = figure("partially_annotated_drivers", int)
    if drivers:
        problems.append(f"{count(drivers, 'partially annotated driver')} (see {report})")

    inside = figure("reference_pins_inside_engines", int)
    if inside:
        problems.append(f"{count(inside, 'port budget reference')} inside an engine, the first "
                        f"{figure('reference_inside_first')}, where the top's sign-off counts from its own registers")
    mismatches = figure("held_mismatches", int)
    if mismatches:
        problems.append(f"{count(mismatches, 'pin')} behind the engine ports not held as in the engine's sign-off, "
                        f"the first: {figure('held_first')}")
    if "false_path_endpoints" in figures:
        unproven = figure("false_path_unproven", int)
        if unproven:
            problems.append(f"no false path from the scan inputs: {count(unproven, 'endpoint')} not on an SCD pin "
                            f"held off by case analysis, the first {figure('false_path_unproven_first')}")
        elif figure("false_path_endpoints", int) == 0:
            problems.append("the false path from the scan inputs matches no path")

    for check in CHECKS:
        if figures.get(f"{check}_wns_ns") == "none":
            problems.append(f"no {check} check was timed")
            continue
        wns = figure(f"{check}_wns_ns", float)
        if wns is not None and wns < 0:
            failing = figure(f"{check}_failing_endpoints", int) or 0
            problems.append(f"{check} WNS {wns:.3f} ns, TNS {figure(f'{check}_tns_ns')} ns, "
                            f"{count(failing, 'failing endpoint')}, worst at {figure(f'{check}_worst_endpoint')}")

    for direction, words in CROSSINGS.items():
        for check in ("setup", "hold"):
            if figures.get(f"{direction}_{check}_ns") == "none":
                problems.append(f"no {check} path {words}")
                continue
            slack = figure(f"{direction}_{check}_ns", float)
            if slack is not None and slack < 0:
                problems.append(f"{check} {words} {slack:.3f} ns, {figure(f'{direction}_{check}_path')}")
    return problems, figures


def main():
    parser = argparse.ArgumentParser(description="Flat timing of the top with every engine copy bound to its netlist.")
    parser.add_argument("--top", default="vardar_azc")
    parser.add_argument("--top-netlist", default="build/vardar_azc/final.v")
    parser.add_argument("--engine", default="azc_engine")
    parser.add_argument("--engine-netlist", default="build/azc_engine/final.v")
    parser.add_argument("--instances", nargs="+", default=[f"u_engine{index}" for index in range(4)])
    parser.add_argument("--top-spef", default="build/signoff/vardar_azc/parasitics/{corner}.spef",
                        help="the top's SPEF, where {corner} stands for the grade's corner name")
    parser.add_argument("--engine-spef", default="build/signoff/azc_engine/parasitics/{corner}.spef")
    parser.add_argument("--sdc", default="constraints/vardar_azc.sdc")
    parser.add_argument("--grade", default="build/grade/grade.tcl")
    parser.add_argument("--liberty-slow", nargs="+", required=True)
    parser.add_argument("--liberty-fast", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--held", nargs="*", default=[],
                        help="MODE:PORT=VALUE, an engine pin's value in that mode of the engine's sign-off (X: free)")
    parser.add_argument("--false-from", nargs="*", default=[],
                        help="MODE:PORTS, scan inputs whose paths end on SCD pins held off in that mode")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=float, default=7200, help="seconds for each sta session")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--out", default="build/checks/flat")
    arguments = parser.parse_args()

    # Only this check's own results are cleared, since --out may name any folder.
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "summary.txt").unlink(missing_ok=True)
    for folder in [out / "boundary"] + [out / f"{mode}_{role}" for mode in arguments.modes for role in ROLES]:
        shutil.rmtree(folder, ignore_errors=True)

    # INPUTS
    problems, corners, paths = check_inputs(arguments, out)

    # STITCHED NETS
    if not problems:
        (out / "boundary").mkdir()
        for role in ROLES:
            try:
                nets, ports, open_ports = stitch(paths[role]["top"], paths[role]["engine"], set(arguments.instances),
                                     paths[role]["boundary"], arguments.top)
            except (StitchError, OSError, ValueError) as error:
                problems.append(f"{corners[role]}: {error}")
                continue
            print(f"flat: {corners[role]}: {nets} top nets stitched through {ports} engine ports")
            if open_ports:
                print(f"flat: {corners[role]}: no engine net on the ports {' '.join(open_ports)}")
            if ports == 0:
                problems.append(f"{corners[role]}: no net of {paths[role]['top']} reaches an engine port")

    if problems:
        for problem in problems:
            print(f"FLAT FAIL {problem}")
        print(f"FLAT FAIL: {count(len(problems), 'problem')} in the inputs, no session was run")
        return 1

    # SESSIONS
    sessions = [(mode, role) for mode in arguments.modes for role in ROLES]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        runs = {(mode, role): pool.submit(run_session, arguments, mode, role, corners[role], paths[role],
                                          out / f"{mode}_{role}")
                for mode, role in sessions}
        failures = {session: run.result() for session, run in runs.items()}

    # SUMMARY
    lines = []
    for mode, role in sessions:
        found, figures = judge(out / f"{mode}_{role}", failures[(mode, role)])
        problems += [f"{mode} {role}: {problem}" for problem in found]
        lines += [f"{mode}_{role}_{key} {value}" for key, value in figures.items() if key != "done"]
        status = "FAIL" if found else "PASS"
        lines.append(f"{mode}_{role}_result {status}")
        print(f"flat: {mode} {role} ({corners[role]}): {status}, WNS setup {figures.get('setup_wns_ns', '-')}, "
              f"hold {figures.get('hold_wns_ns', '-')}, recovery {figures.get('recovery_wns_ns', '-')}, "
              f"removal {figures.get('removal_wns_ns', '-')} ns, slew and capacitance violations "
              f"{figures.get('max_slew_violations', '-')} and {figures.get('max_capacitance_violations', '-')}")
        for clock in sorted(key[len("budget_reference_"):] for key in figures
                            if key.startswith("budget_reference_") and not key.endswith("_ns")):
            print(f"flat: {mode} {role}: {clock} budgets from {figures[f'budget_reference_{clock}']} at "
                  f"{figures.get(f'budget_reference_{clock}_ns', '-')} ns, mean of the top's registers "
                  f"{figures.get(f'top_mean_{clock}_ns', '-')} ns")
        if "false_path_endpoints" in figures:
            ends = count(int(figures["false_path_endpoints"]), "SCD endpoint")
            print(f"flat: {mode} {role}: false path from the scan inputs to {ends} held off, worst setup and hold "
                  f"before it {figures.get('false_path_worst_setup_ns', '-')} and "
                  f"{figures.get('false_path_worst_hold_ns', '-')} ns")
    lines.append(f"result {'FAIL' if problems else 'PASS'}")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")

    for problem in problems:
        print(f"FLAT FAIL {problem}")
    if problems:
        print(f"FLAT FAIL: {count(len(problems), 'problem')} in {len(sessions)} sessions, "
              f"summary in {out / 'summary.txt'}")
        return 1
    print(f"FLAT PASS: {len(sessions)} sessions, summary in {out / 'summary.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
