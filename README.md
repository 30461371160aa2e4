# Vardar-AZC

Vardar-AZC is the time-domain azimuth correlator of a small-satellite SAR
processor. It forms quick-look imagery from range-compressed lines: every
output pixel sums 30 presummed lines along its hyperbolic migration path, with
each echo linearly interpolated between adjacent range bins and rotated by a
range-dependent reference phase. Four hardened engines, each with four
two-port 1024x32 window banks and one 256x64 trajectory table, sit in an
L-shaped top with a line distributor, a pixel merge, a sequencer and an
AHB-Lite slave. It is built for IHP SG13G2 at 100 MHz at the slow corner
(1.08 V, 125 C) under a 15-year aging grade.

![Routed engine](runs/engine_route.png)

**Status: not signed off.** The RTL, the bench and both levels through
placement are in. The engine is routed to GDS with an ECO, and its whole
sign-off run passes every check but electrical, where three table input pins
miss their slew limit. The top is placed and
globally routed, misses its row-channel load, and has no clock tree or
routing yet.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Line rate, 448-bin tile line | at most 1,800 cycles | 1,680 | bench `test=workload`, F1 |
| Swath line, 9 x 448 + 64 bins | at most 17,241 cycles | 16,080 (960 for the 64-bin line) | bench `test=workload`, F1 |
| Pixel latency | at most 12 cycles | 10 for every pixel of every engine | `make check-latency` |
| Bench, coverage, mutants | pass | pass (12 runs, 4 mutants survive) | F1 |
| Engine setup and recovery, slow aged corner | no negative slack | +0.110 ns | sign-off, E5 |
| Engine hold, every corner | no negative slack | +0.055 ns | sign-off, E5 |
| Engine utilization | 52% | 52% at floorplan, 54.5% placed | E1 |
| Engine DRC | no marker | 0 | sign-off, E5 |
| Engine slew limits | every pin | 3 table `A_DIN` pins at up to 0.639 ns (limit 0.595) | sign-off, E5 |
| Engine LVS, equivalence, antenna, gate simulation | pass | pass | sign-off, E5 |
| Engine static IR drop | at most 2.0% | 0.057% | sign-off, E5 |
| Engine clock trunks on Metal4/Metal5 at double width | every segment | 105 faults on 97 nets | E3 |
| Top functional setup, slow aged corner | no negative slack | -0.091 ns at global route, not routed | T2 |
| Top hold | no negative slack | not built past global route | |
| Row channel width | at most 40 um | 37.8 um | T2 |
| Row channel load | under 60% | 72% in its east half | T2 |
| Top static IR drop | at most 1.0% | not measured | |

The runs are listed in `runs/runs.rst`, and every open item stands in
`signoff/pending`. The figures come from the commit that adds this table.

## Sizes

| Level | Cells | Note |
|---|---|---|
| `azc_engine` | 20,114 synthesized (1,092 ABC buffers), 23,030 placed | `TAPS_PER_CYCLE = 2`; a trial synthesis with one tap a cycle gave 8,829 cells against 16,868 with two, so 2 is kept as nearest to 17,000 |
| `vardar_azc` own logic | 5,266 synthesized (290 buffers), 7,635 placed (1,623 buffers) | the plan's 13,000 was an estimate; nothing was added to reach it |
| Placed total | about 100,000 cells and 20 macros | |

## Tools

The build needs the machine's tools: the `signoff` command (the project's
sign-off, which judges everything that is built here), OpenROAD and
OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It checks the sine table against its generator and the reference model
against hand-computed values, runs `signoff run --only
lock,design,bench,coverage,mutants` on the top, builds the engine through
placement, runs `signoff run --early` on the placed engine and on the top's
synthesized netlist, and holds the placed engine to its floorplan and scan
targets.

Other targets:

| Target | Result |
|---|---|
| `make bench` | every bench run with Verilator |
| `make cases` | the bench's data from the reference model |
| `make engine-place`, `make engine-back` | the engine to placement, and to GDS |
| `make engine-views` | the engine's LEF and timing views |
| `make top-place`, `make top-groute` | the top to placement and global route |
| `make signoff` | every level from a clean checkout, then the sign-off command |

## Layout

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the case generator |
| `tests/` | generated cases and the project's own checks |
| `constraints/` | SDC by mode for both levels |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `scripts/` | the grade, the sine table generator and check scripts |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, plan, review, verification and integration notes |
| `runs/` | run table, run records and report excerpts |
