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

![Routed top after its ECO](runs/top_eco.png)

**Status: not signed off.** Both levels are routed to GDS and built from a
clean checkout by `make signoff` (run C1, 120 minutes, record in
`runs/clean_signoff_c1.txt`). The engine's whole sign-off run passes
(SIGNOFF PASS). The top's whole run after its ECO (C1E) ends SIGNOFF OPEN:
27 checks pass, among them setup, port skew, equivalence, LVS, DRC, routing,
antenna, the grid, IR drop, crossings, gate-level simulation, bench,
coverage and mutants; open are hold in shift mode at the fast corner on the
engines' `scan_en` pins (-0.169 ns, 4 endpoints) and slew on 72 pins. The
top's DRC runs the kit's main rules and leaves the extra rules out, as a
release does above 10,000 cells: one extra-rule run on the flat top had not
ended after 180 minutes (T4); the engine's own run includes them. Every open
item stands in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Line rate, 448-bin tile line | at most 1,800 cycles | 1,680 | bench `test=workload` |
| Swath line, 9 x 448 + 64 bins | at most 17,241 cycles | 16,080 (960 for the 64-bin line) | bench `test=workload` |
| Pixel latency | at most 12 cycles | 10 for every pixel of every engine | `make check-latency` |
| Bench, coverage, mutants | pass | pass (12 runs) | C1E sign-off |
| Engine sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | C1 |
| Engine setup, slow aged corner | no negative slack | +0.109 ns | C1 |
| Engine hold, every corner | no negative slack | +0.055 ns | C1 |
| Engine utilization, cells over the core less the macros | 52% | 51.5% at floorplan, 54.5% placed, 58.4% final (292,830 um2 over 501,204 um2) | C1 build |
| Engine static IR drop | at most 2.0% | 0.057% | E6 |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 27 checks pass, slack and electrical open | C1E |
| Top setup, slow aged corner | no negative slack | +0.136 ns | C1E sign-off |
| Top hold, every corner and mode | no negative slack | -0.169 ns in shift at the fast corner, `scan_en` into the engines (4 endpoints); met in func | C1E sign-off |
| Top port skew | at most 0.5 ns | met | C1E sign-off |
| Top slew limits | every pin | 72 pins over 0.8 ns, worst 4.102 ns; one driver at 1,211 fF against 1,200 | C1E sign-off |
| Top DRC | no marker | none from the kit's main rules (590 rules); extra rules left out, see above | C1E sign-off |
| Top LVS, equivalence, routing, antenna, gate-level simulation | pass | pass | C1E sign-off |
| Top static IR drop | at most 1.0% | 0.17% on VSS (2.03 mV) and 0.10% on VDD (1.22 mV), at the workload's 42.3 mW, of which 6.3 mW are the top's own cells and 9.0 mW, the engine's own sign-off figure (C1), are placed at each engine instance | C1E sign-off |
| Top power, workload at typical corner | recorded | 42.3 mW, of which 36.0 mW are the four engines at 9.0 mW each | C1E sign-off |
| Flat timing across the hierarchy | no negative slack | func met at both corners (+0.109 ns setup, +0.055 ns hold); -0.271 ns hold in shift at the fast corner, `scan_en` into 764 scan enables of the engines | C1E on the sign-off's references, `make check-flat-timing` |
| Clock trunks on Metal4/Metal5 at double width | every trunk segment | engine: 100 faults, 456 um of 25.9 mm off the trunk layers; top: 250 faults on 125 nets | C1, C1E |
| Row channel width | at most 40 um | 37.8 um | T4 |
| Row channel load | under 60% | 72.5% at its peak; routed evidence in `runs/top_channel_evidence_c1e.rst` leaves R9 open | C1E |
| Scan shift through every chain | every chain | 11 chains, 5,932 flops, each shifts exactly its length | C1E, `make check-scan-top` |
| Four-state outputs after reset | none unknown | none | C1E, `make check-xcheck` |

The runs are listed in `runs/runs.rst`, with a record for each. The C1 and
C1E figures were measured on the clean build of commit cab9ef5, with the
ECO stage of this commit (`flow/top_eco.mk`, `flow/tcl/top_eco.tcl`) run on
it; nothing else in the flow or the RTL changed since. The E6 row comes
from an earlier build of the same engine stages.

## RTL freeze

The RTL is frozen from this commit on. Later changes need a reason from a
report, a review finding or a failing test. The outlines that the 52% engine
utilization gives, for the limits:

| Level | Die width (um) | Die height (um) | Die area (um2) |
|---|---|---|---|
| `azc_engine` | 1406.40 | 1202.04 | 1,690,549 |
| `vardar_azc` | 4555.68 | 2464.56 | 9,729,408 (an L: the notch of 1518.72 x 986.58 at the northeast corner is cut out) |

The changes of this pass, each with its reason: the pixel merge takes
`pixel_ready` through a skid register, because the first routed top missed
setup by 0.98 ns from that port (run T3). After the freeze, the table and
bank wrappers take `rst_n` for their collision assertions alone, because
the top's gate-level simulation with random initial state failed at the
first clock edge in reset (run T4); the synthesized engine is unchanged.

## Sizes

| Level | Estimate | Synthesized | Placed | Final | Note |
|---|---|---|---|---|---|
| `azc_engine` | 17,000 | 20,109 (19,015 without buffers and ties) | 23,030 | 23,606 | `TAPS_PER_CYCLE = 2`, which the line rate needs; 2,214 tie cells hold the macros' unused inputs and the reset pins of flops without a reset |
| `vardar_azc` own cells | 13,000 | 5,494 (5,193) | 8,051 | 9,723 | the top's function needs fewer cells; nothing was added to reach the estimate |
| Whole block, four engines and the top | 81,000 and 20 macros | 85,930 (81,253) | 100,171 | 104,147 | 20 macros (16 two-port, 4 single-port) |

Synthesized counts are sign-off's (C1, C1E). Placed counts come from the
placement of the C1 build, final counts from the engine's ECO in C1 and the
top's in C1E. Both take every standard cell except fill and antenna diodes
(38 in the engine, 1,148 in the top, 928 of them at the engine edges); the
kit needs no tap cells. The plan derives the sizes in its section Size.

## Tools

The build needs the machine's tools: the `signoff` command (the project's
sign-off, which judges everything that is built here), OpenROAD with OpenSTA
and OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It checks the sine table against its generator and the reference model
against hand-computed values, runs the project's own checks on their bad
inputs, runs `signoff run --only lock,design,bench,coverage,mutants` on the
top, builds the engine through placement, runs `signoff run --early` on the
placed engine and on the top's synthesized netlist, and holds the placed
engine to its floorplan and scan targets.

Other targets:

| Target | Result |
|---|---|
| `make bench` | every bench run with Verilator |
| `make cases` | the bench's data from the reference model |
| `make engine-place`, `make engine-back` | the engine to placement, and to GDS through its ECO |
| `make engine-views` | the engine's LEF and one timing view a corner, each in a session of its own |
| `make top-place`, `make top-back` | the top to placement, and to GDS through its ECO (`make top-eco`) |
| `make signoff` | every level from a clean checkout, the sign-off command on each, then the project's own checks |
| `make check-flat-timing` | flat timing across the hierarchy on both levels' sign-off extraction |
| `make check-scan`, `make check-scan-top` | scan shift through every chain of the engine and of the top |
| `make engine-trunk`, `make top-trunk`, `make top-channel` | the clock trunk reports and the row channel load |
| `make handoff` | GDS, LEF, Liberty at three corners, both levels' netlists and SPEF, and SDC by mode for integration in `build/handoff` |
| `make check-handoff`, `make check-handoff-bad` | the hand-off views read back against the top's database and sign-off timing, and on two spoilt abstracts |
| `make integration-tables`, `make handoff-table` | the integration notes' pin and file tables, and the file table with this build's checksums |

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
