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

**Status: release 1.0, not signed off.** Both levels are built from a clean
checkout by `make signoff` (runs C2 and C3, two clean builds of commit 8efa81d
started together). The engine passes its whole sign-off run and its release
run (SIGNOFF PASS). The top's run ends SIGNOFF FAIL on the electrical check
alone, which `signoff/pending` holds open. 28 checks pass, among them setup
and hold in both modes at every corner, port skew, equivalence, LVS, DRC,
routing, antenna, the grid, IR drop, crossings, gate-level simulation, bench,
coverage and mutants. Slew fails on 13 pins at the slow corner (worst 0.945 ns
against 0.8 ns). The project's own trunk check fails on both levels. Every
open item stands in `signoff/pending` and in the release section below; the
work since the release is in the section After release 1.0.

## Release 1.0

Release 1.0 is the design of commit 8efa81d, built twice from a clean checkout
(C2 and C3). Later commits, up to the one that carries this section, change
only documents, run records, the open-item list, the hand-off step's timing
views and their read-back check. The views were written again on C3's build
with those changes and pass the read-back check at every corner
(`runs/handoff_check_c3.txt`). The release record is `runs/release_1_0.rst`.

Signed off:

- the engine: `make signoff` gives SIGNOFF PASS, and `signoff run --release`
  passes too (29 checks, C2's build; C3's engine is the same layout).

Not signed off, each open item with its figure and cause:

- top slew: 13 pins over 0.8 ns at the slow corner, worst `_5279_/A` at 0.945
  ns, on long spine nets driven by logic gates and on two `pixel_data`
  outputs; the ECO's driver repair is judged on its own extraction, which
  reads these nets about 0.1 ns below sign-off's (`runs/top_slew.rst`). The
  top's sign-off run and its release run on C3 fail on this item alone.
- clock trunk rule: the engine has 100 faults on 97 trunk nets and the top 214
  on 124, short runs on Metal2 and Metal3 at trunk pins and nets within one
  global-routing cell (`runs/trunk_rule.rst`, three attempts recorded).
- row channel load: the row channel beside the spine is loaded to 76.4%
  against the review's 60% (review R9 stays open).
- reproduction: C2 and C3 give the same engine (netlist, views, and GDS
  apart from its date stamps) and the same synthesized top, but their top
  placements differ in the orientation of 9 cells, because the mirroring
  pass of the top's place stage does not repeat from run to run, and every
  later file of the top differs. C2's top also misses func setup by 0.029 ns
  on `pixel_ready` and one antenna rule (ratio 238.5 against 200), which C3
  meets, and has 15 slew pins (worst 1.149 ns). The pass has been taken out
  since (section After release 1.0), so a later build repeats, but release
  1.0's own top cannot be rebuilt byte for byte.

## After release 1.0

Changes to the flow since, and the runs behind them:

- The top's build now repeats. Release 1.0's two clean builds parted at the
  top's place stage, where `optimize_mirroring` gave a handful of cells
  another orientation from run to run; the top's place and tree stages no
  longer call it. Two builds of the top from the same engine and synthesized
  netlist (D1 and D2) then gave the same databases, DEF and netlists, SPEF
  equal apart from its date line, and GDS equal apart from its date stamps
  (`runs/top_repeat.rst`).
- The top's slew misses were attacked three more ways (`runs/top_slew.rst`):
  a second ECO pass on the ECO's own global routes (E10, stopped: the
  estimate reads far below sign-off), a slew round on the routed ECO that
  routes only the changed nets (S1, stopped: the router took about 85 minutes
  for 13 changed cells and left an antenna violation), and the ECO's pass at
  0.6 ns instead of 0.76 ns (E11 on C3's routed top, and the build D1). D1's
  top sign-off reads 4 slew pins (worst 0.881 ns) against C3's 13, but misses
  func setup by 0.193 ns on three sequencer endpoints, and E11 missed the
  same endpoints by 0.070 ns, so the ECO's pass is back at 0.76 ns. The cause
  of both misses is that the ECO routes every net again.
- The ECO now gives every net whose pins it left alone the route stage's
  guides back after its global route, and its pass works at 85% of the limit
  (0.68 ns). At 95% the former ECO stopped on D1's route in the global
  router's antenna reroute (D3, GRT-0183); the antenna rounds after the
  detailed route now run one repair iteration each. With kept guides the pass
  at 95% left 23 slew pins (E12A, worst 1.531 ns). On D1's route (E12B) the
  top's sign-off gives 28 passing checks, setup +0.074 ns and hold +0.110
  ns, and 9 slew pins (worst 0.939 ns), all on 1.4 to 1.5 mm crossings of the
  row channel whose load is mostly coupling to their neighbours
  (`runs/top_slew.rst`, picture `runs/top_eco_e12b.png`). No clean build has
  been made with this flow yet.
- The row channel's routed evidence for review R9 is now a check of its own
  (`make top-channel-evidence`, in `make signoff`): router violations in the
  channel, the trunk rule on every clock net in it, and detours of the pixel
  and line nets. On E12B it fails on two of them: 242.3 um of trunk wire on
  Metal2 and Metal3 in 22 trunk nets (the ECO's short delay-cell nets among
  them), and 20 of 68 line nets at up to 1.40 times their shortest path, so
  R9 stays open. There is no router violation in the channel and no pixel
  net detours.
- Drawing the worst 49 crossings on TopMetal2, the grid's layer, which the
  engines leave free (E15, in the ECO on D1's route), took the slew pins from
  9 to 4 (worst 0.916 ns) with setup +0.008 ns and hold +0.037 ns. The
  specification keeps the top's signals on Metal1 to TopMetal1, and sign-off's
  routing check fails on those 49 nets, so E15 is ruled out and only
  measures what a wire of low resistance gains (`runs/top_slew.rst`).
- Pin access ahead of the engine's global routing (E13) took its trunk
  faults from 94 to 85 only (`runs/trunk_rule.rst`).

D1's top sign-off ends SIGNOFF FAIL with 27 checks passed and two failed,
slack (func setup -0.193 ns) and electrical (4 slew pins); hold is +0.101
ns, power 42.1 mW. Its own checks: latency, four-state and scan shift pass,
flat timing fails on the same setup paths (-0.193 ns, as at sign-off), the
trunk report has 231 faults on 123 trunk nets, and the row channel peaks at
74.7%. The engine, unchanged, passes its sign-off again (28 checks, setup
+0.109 ns, hold +0.055 ns). Record: `runs/d1_signoff.txt`.

The flow at the head of the repository is release 1.0's with the mirroring
pass removed and E12B's ECO (its script differs from E12B's in comments
only). Its top has been built from D1's routed database, not yet from a
clean checkout.

## Targets and results

The figures come from the clean build C3 of commit 8efa81d (`make -k signoff
handoff` from a fresh clone into an empty build, record in
`runs/clean_signoff_c3.txt`), unless a row names another run. The runs are
listed in `runs/runs.rst`, with a record for each.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Line rate, 448-bin tile line | at most 1,800 cycles | 1,680 | bench `test=workload`, C3 sign-off |
| Swath line, 9 x 448 + 64 bins | at most 17,241 cycles | 16,080 (960 for the 64-bin line) | bench `test=workload`, C3 sign-off |
| Pixel latency | at most 12 cycles | 10 for every pixel of every engine | C3, `make check-latency` |
| Bench, coverage, mutants | pass | pass (12 runs) | C3 sign-off |
| Engine sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, and the release run passes, 29 checks | C2, C3 |
| Engine setup, slow aged corner | no negative slack | +0.109 ns | C3 sign-off |
| Engine hold, every corner | no negative slack | +0.055 ns | C3 sign-off |
| Engine utilization, cells over the core less the macros | 52% | 51.5% at floorplan, 54.5% placed, 58.4% final (292,830 um2 over 501,204 um2) | C1 build, the same in C2 and C3 |
| Engine static IR drop | at most 2.0% | 0.057% | E6 |
| Top sign-off | SIGNOFF PASS | not passed: 28 checks pass, electrical fails on slew | C3 sign-off |
| Top setup, slow aged corner | no negative slack | +0.119 ns | C3 sign-off |
| Top hold, every corner and mode | no negative slack | +0.074 ns | C3 sign-off |
| Top port skew | at most 0.5 ns | met | C3 sign-off |
| Top slew limits | every pin | 13 pins over 0.8 ns at the slow corner, worst 0.945 ns; none at the typical and fast corners; capacitance met | C3 sign-off |
| Top DRC | no marker | none from the kit's main rules; the extra rules are left out above 10,000 cells, as a release run does | C3 sign-off |
| Top LVS, equivalence, routing, antenna, gate-level simulation | pass | pass | C3 sign-off |
| Top static IR drop | at most 1.0% | 0.16% on VSS (1.86 mV) and 0.10% on VDD (1.23 mV), at the workload's 42.1 mW, with each engine placed at its instance at the 9.0 mW of its own sign-off run | C3 sign-off |
| Top power, workload at typical corner | recorded | 42.1 mW, of which 36.0 mW are the four engines | C3 sign-off |
| Flat timing across the hierarchy | no negative slack | met in both modes at both corners: func setup +0.109 ns and hold +0.055 ns; 13 slew pins as at sign-off | C3, `make check-flat-timing` |
| Clock trunks on Metal4/Metal5 at double width | every trunk segment | engine: 100 faults on 97 nets, 456 um of 25.9 mm off the trunk layers; top: 214 faults on 124 nets, 1,361 um of 20.9 mm | C3 |
| Row channel width | at most 40 um | 37.8 um | T4, the floorplan is unchanged |
| Row channel load | under 60% | 76.4% at its peak (136 of 178 tracks); R9 stays open | C3 |
| Scan shift through every chain | every chain | 11 chains, 5,932 flops, each shifts exactly its length | C3, `make check-scan-top` |
| Four-state outputs after reset | none unknown | none | RTL, `make check-xcheck` |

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
