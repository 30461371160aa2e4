#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
GATE_MODEL = os.path.join(REPO, "tests", "scan", "sg13g2_slgcp_1.v")
LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = ["RM_IHPSG13_2P_1024x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
               "RM_IHPSG13_1P_256x64_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
# Shift cycles past the longest chain
EXTRA_BITS = 256


def fail(message):
    print(f"SCAN FAIL {message}")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as output:
        return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode


# NETLISTS
# A .v is used as it is; an .odb is written out as Verilog into the build folder.
def netlist_of(design, build):
    if not os.path.exists(design):
        fail(f"not stitched yet: {design} does not exist")
    if not design.endswith(".odb"):
        return design
    stem = os.path.basename(os.path.dirname(os.path.abspath(design))) + "_" + os.path.basename(design)[:-4]
    netlist = os.path.join(build, stem + ".v")
    if not os.path.exists(netlist) or os.path.getmtime(netlist) < os.path.getmtime(design):
        script = os.path.join(build, stem + "_write.tcl")
        with open(script, "w") as output:
            output.write(f"read_db {os.path.abspath(design)}\nwrite_verilog {os.path.abspath(netlist)}\n")
        if run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
               os.path.join(build, stem + "_write.log")) != 0 or not os.path.exists(netlist):
            fail(f"openroad could not write {netlist} from {design}")
    return netlist


# Ports of the top module as name -> (direction, width)
def ports_of(netlists, top):
    for netlist in netlists:
        with open(netlist) as handle:
            text = handle.read()
        match = re.search(r"^\s*module\s+" + re.escape(top) + r"\b.*?;(.*?)^\s*endmodule", text, re.S | re.M)
        if not match:
            continue
        ports = {}
        for direction, high, low, names in re.findall(
                r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", match.group(1), re.M):
            width = abs(int(high) - int(low)) + 1 if high else 1
            for name in names.split(","):
                ports[name.strip()] = (direction, width)
        return ports
    fail(f"module {top} is in none of the netlists")


# CHAINS
# Flops of each scan port bit, from chain lists given as FILE or FILE@BASE
def chain_lengths(specifications):
    lengths = {}
    for specification in specifications:
        path, _, base = specification.partition("@")
        if not os.path.exists(path):
            fail(f"not stitched yet: no chain list {path}")
        counts = {}
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) < 3 or not fields[0].isdigit():
                    continue
                counts[int(fields[0])] = counts.get(int(fields[0]), 0) + 1
        for chain, count in counts.items():
            bit = int(base or 0) + chain
            if bit in lengths:
                fail(f"scan port bit {bit} has two chain lists")
            lengths[bit] = count
    return lengths


# BENCH
def write_bench(path, top, ports, clocks, settings, cycles):
    width = ports["scan_in"][1]
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", "",
             "  reg shift_clock = 1'b0;", "  initial forever #20.0 shift_clock = ~shift_clock;", ""]
    connections = []
    for name, (direction, size) in sorted(ports.items()):
        vector = f"[{size - 1}:0] " if size > 1 else ""
        if direction == "output":
            lines.append(f"  wire {vector}{name};")
        elif name in clocks:
            lines.append(f"  wire {name} = shift_clock;")
        elif name == "scan_in":
            lines.append(f"  reg {vector}{name} = {size}'d0;")
        else:
            value = (1 << size) - 1 if settings.get(name, 0) else 0
            lines.append(f"  wire {vector}{name} = {size}'d{value};")
        connections.append(f".{name}({name})")
    lines += ["", f"  {top} dut ({', '.join(connections)});", "",
              "  // One xorshift pattern per chain, driven and sampled at falling edges",
              f"  reg [31:0] state [0:{width - 1}];",
              "  integer cycle;",
              "  integer chain;",
              "",
              "  initial begin",
              f"    for (chain = 0; chain < {width}; chain = chain + 1) state[chain] = 32'h9E3779B9 * (chain + 1);",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      @(negedge shift_clock);",
              f"      for (chain = 0; chain < {width}; chain = chain + 1) begin",
              "        state[chain] = state[chain] ^ (state[chain] << 13);",
              "        state[chain] = state[chain] ^ (state[chain] >> 17);",
              "        state[chain] = state[chain] ^ (state[chain] << 5);",
              "        scan_in[chain] = state[chain][0];",
              "      end",
              "      // scan_out after this many rising edges, scan_in for the next one",
              "      $display(\"S %b %b\", scan_in, scan_out);",
              "    end",
              "    $finish;",
              "  end",
              "",
              "endmodule", ""]
    with open(path, "w") as output:
        output.write("\n".join(lines))


# ANALYSIS
# Message for a chain that does not shift, or None
def judge(samples, bit, length):
    inputs = [sample[0][bit] for sample in samples]
    outputs = [sample[1][bit] for sample in samples]
    settled = set(outputs[length:])
    # A tie or no driver at all is an open chain; an unknown value that never
    # clears is a flop that does not shift.
    if settled <= {"0"} or settled <= {"1"} or settled <= {"z"}:
        return f"not stitched yet: scan_out[{bit}] stays {outputs[-1]}"
    if settled <= {"x", "z"}:
        return f"scan_out[{bit}] stays unknown, so a flop of the chain does not shift"
    if all(outputs[n + length] == inputs[n] for n in range(len(samples) - length)):
        return None
    for delay in range(0, len(samples) - 32):
        if all(outputs[n + delay] == inputs[n] for n in range(len(samples) - delay)):
            return f"the pattern arrives after {delay} cycles, the chain list has {length} flops"
    wrong = sum(outputs[n + length] != inputs[n] for n in range(len(samples) - length))
    return f"{wrong} of {len(samples) - length} bits differ at a delay of {length} and no other delay fits"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", action="append", required=True,
                        help="stitched netlist (.v) or database (.odb, written out as Verilog)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", action="append", required=True,
                        help="chain list FILE, or FILE@BASE for chains that start at scan port bit BASE")
    parser.add_argument("--clock", action="append", default=None, help="clock ports, clk and hclk by default")
    parser.add_argument("--set", action="append", default=[], help="PORT=VALUE held during the shift")
    parser.add_argument("--build", default=os.path.join(REPO, "build", "checks", "scan"))
    args = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    os.makedirs(args.build, exist_ok=True)
    netlists = [netlist_of(design, args.build) for design in args.design]
    ports = ports_of(netlists, args.top)
    if "scan_in" not in ports or "scan_out" not in ports:
        fail(f"{args.top} has no scan_in and scan_out ports")
    width = ports["scan_in"][1]
    clocks = [clock for clock in (args.clock or ["clk", "hclk"]) if clock in ports]
    if not clocks:
        fail(f"{args.top} has none of the clocks {args.clock or ['clk', 'hclk']}")
    settings = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "hresetn": 1}
    for setting in args.set:
        name, _, value = setting.partition("=")
        settings[name] = int(value)

    lengths = chain_lengths(args.chains)
    for bit in range(width):
        if bit not in lengths:
            fail(f"not stitched yet: scan port bit {bit} has no chain list")
    extra = [bit for bit in lengths if bit >= width]
    if extra:
        fail(f"chain lists name scan port bits {extra}, but {args.top} has {width}")

    # Cell models from the kit's Liberty: their flops are written with
    # nonblocking assignments, so a clock tree of zero-delay buffers keeps
    # every bit.
    cells = os.path.join(args.build, "sg13g2_cells_from_liberty.v")
    liberty = os.path.join(pdk, LIBERTY)
    if not os.path.exists(cells) or os.path.getmtime(cells) < os.path.getmtime(liberty):
        if run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
               os.path.join(args.build, "cells.log")) != 0:
            fail(f"yosys could not read {liberty}")
    sram = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    models = [os.path.join(sram, name) for name in SRAM_MODELS]

    cycles = max(lengths.values()) + EXTRA_BITS
    bench = os.path.join(args.build, "scan_shift_tb.v")
    write_bench(bench, args.top, ports, clocks, settings, cycles)
    image = os.path.join(args.build, "scan_shift_tb.vvp")
    if run(["iverilog", "-g2012", "-DFUNCTIONAL", "-o", image, "-s", "scan_shift_tb", bench, cells, GATE_MODEL]
           + models + netlists, os.path.join(args.build, "build.log")) != 0:
        fail(f"Icarus could not compile the netlist, see {os.path.join(args.build, 'build.log')}")
    simulation = subprocess.run(["vvp", "-n", image], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=600)
    with open(os.path.join(args.build, "run.log"), "w") as output:
        output.write(simulation.stdout)
    # Bit i of a port is character width - 1 - i of its %b string.
    samples = []
    for line in simulation.stdout.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "S":
            samples.append((fields[1][::-1], fields[2][::-1]))
    if len(samples) != cycles:
        fail(f"the shift simulation gave {len(samples)} of {cycles} cycles")

    failures = []
    open_chains = []
    for bit in range(width):
        message = judge(samples, bit, lengths[bit])
        print(f"chain {bit}: {lengths[bit]} flops, {message or 'pattern arrives unchanged after exactly that many cycles'}")
        if message:
            failures.append(bit)
        if message and message.startswith("not stitched yet"):
            open_chains.append(bit)
    if open_chains:
        fail(f"not stitched yet: chains {open_chains} of {args.top} are open ({len(failures)} of {width} do not shift)")
    if failures:
        fail(f"chains {failures} of {args.top} do not shift")
    print(f"SCAN PASS {width} chains of {args.top}, {sum(lengths.values())} flops, {cycles} shift cycles")


if __name__ == "__main__":
    main()
