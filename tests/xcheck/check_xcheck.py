#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCH = os.path.join(REPO, "tests", "xcheck", "xcheck_tb.sv")

# Icarus notes on the kit's specify blocks and on always_comb sensitivity say
# nothing about the check.
QUIET = ("ifnone with an edge-sensitive path", "constant selects in always_*", "cannot be synthesized")


def fail(message):
    print(f"XCHECK FAIL {message}")
    sys.exit(1)


def kit_models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    sram = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    cells = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
    models = [os.path.join(sram, "RM_IHPSG13_2P_1024x32_c2_bm_bist.v"),
              os.path.join(sram, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
              os.path.join(sram, "RM_IHPSG13_1P_256x64_c2_bm_bist.v"),
              os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
              os.path.join(cells, "sg13g2_udp.v"),
              os.path.join(cells, "sg13g2_stdcell.v")]
    for model in models:
        if not os.path.isfile(model):
            fail(f"kit model {model} is missing")
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl-root", default=REPO, help="tree whose rtl/ is simulated")
    parser.add_argument("--build", default=os.path.join(REPO, "build", "checks", "xcheck"))
    parser.add_argument("--case", default="registers_0", help="tile from tests/cases")
    args = parser.parse_args()

    with open(os.path.join(REPO, "design.json")) as handle:
        design = json.load(handle)
    rtl = [os.path.join(args.rtl_root, name) for name in design["files"]]
    os.makedirs(args.build, exist_ok=True)
    image = os.path.join(args.build, "xcheck_tb.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", image, "-s", "xcheck_tb"] + rtl + kit_models() + [BENCH]
    build = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(args.build, "build.log"), "w") as output:
        output.write(build.stdout)
    if build.returncode != 0:
        for line in build.stdout.splitlines():
            if not any(note in line for note in QUIET):
                print(line)
        fail("Icarus could not compile the RTL")

    run = subprocess.run(["vvp", "-n", image, f"+case={args.case}"], cwd=REPO, stdout=subprocess.PIPE,
                         stderr=subprocess.STDOUT, text=True, timeout=600)
    with open(os.path.join(args.build, "run.log"), "w") as output:
        output.write(run.stdout)
    verdicts = []
    for line in run.stdout.splitlines():
        if line.startswith("XCHECK "):
            verdicts.append(line)
        elif line.startswith(("UNKNOWN", "MISMATCH", args.case)):
            print(line)
    if run.returncode != 0 or not verdicts:
        fail(f"the bench ended with code {run.returncode} and no verdict")
    print(verdicts[-1])
    sys.exit(0 if verdicts[-1].startswith("XCHECK PASS") else 1)


if __name__ == "__main__":
    main()
