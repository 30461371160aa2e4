#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCH = os.path.join(REPO, "tests", "latency", "latency_tb.sv")


def fail(message):
    print(f"LATENCY FAIL {message}")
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
    parser.add_argument("--build", default=os.path.join(REPO, "build", "checks", "latency"))
    args = parser.parse_args()

    with open(os.path.join(REPO, "design.json")) as handle:
        design = json.load(handle)
    rtl = [os.path.join(args.rtl_root, name) for name in design["files"]]
    sources = rtl + kit_models() + [BENCH]
    binary = os.path.join(args.build, "Vlatency_tb")

    # Rebuild when any source is newer than the binary.
    stale = not os.path.exists(binary) or any(os.path.getmtime(s) > os.path.getmtime(binary) for s in sources)
    if stale:
        os.makedirs(args.build, exist_ok=True)
        log = os.path.join(args.build, "build.log")
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--timescale", "1ns/1ps", "--top-module", "latency_tb", "-Mdir", args.build, "-j", "2"] + sources
        with open(log, "w") as output:
            if subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode != 0:
                with open(log) as text:
                    sys.stdout.write("".join(text.readlines()[-20:]))
                fail(f"Verilator build failed, see {log}")

    run = subprocess.run([binary], cwd=REPO, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    lines = run.stdout.splitlines()
    with open(os.path.join(args.build, "run.log"), "w") as output:
        output.write(run.stdout)
    verdicts = [line for line in lines if line.startswith("LATENCY ")]
    for line in lines:
        if not line.startswith("LATENCY ") and not line.startswith("- "):
            print(line)
    if run.returncode != 0 or not verdicts:
        fail(f"the bench ended with code {run.returncode} and no verdict")
    print(verdicts[-1])
    sys.exit(0 if verdicts[-1].startswith("LATENCY PASS") else 1)


if __name__ == "__main__":
    main()
