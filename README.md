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

![Routed top after its ECO, run R6](runs/top_eco.png)

**Status: release 1.4, not signed off.** Run R6 built both levels from a
clean checkout into an empty build with `make -j2 -k signoff` and then `make
handoff`. The engine passes its whole sign-off run (SIGNOFF PASS) and its
release run. On the top, 28 checks pass and electrical is open on one pin:
`place4536/A`, the end of a line net that runs about 1.5 mm along the row
channel on a `sg13g2_buf_8`, reaches 0.8007 ns of slew at the slow corner
against the limit of 0.8 ns. The top's release run fails on that item. The
project's own trunk check fails on both levels, and the row channel's
evidence check fails on trunk wire below Metal4 and on line detours,
although the channel's load, 43.8%, is under the review's 60%. Each open
item is listed below with its figure and cause. The hand-off views read back
within 0.029 ns of sign-off timing.

Release 1.4 is the first release with the long-wire rule: every net whose
pins lie over 1,000 um apart in x takes twice the width on the channel's
horizontal layers from the route stage on (section Long wires on the row
channel). This took the top from 4 slew pins (release 1.3, worst 0.882 ns)
to one, 0.0007 ns over the limit.

## Targets and results

The figures come from run R6, a clean build of commit 59d3902 (record in
`runs/release_1_4.rst`, log excerpts in `runs/clean_signoff_r6.txt`), unless
a row names another run. R6's engine is that of releases 1.1 to 1.3 (runs
R1, R4 and R5): the same netlists and DEF, and a GDS that differs only in
date stamps. R6's top is the layout of run E20, which built the same flow
on release 1.3's clock tree database. The runs are listed in
`runs/runs.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Line rate, 448-bin tile line | at most 1,800 cycles | 1,680 | bench `test=workload`, R6 sign-off |
| Swath line, 9 x 448 + 64 bins | at most 17,241 cycles | 16,080 (960 for the 64-bin line) | bench `test=workload`, R6 sign-off |
| Pixel latency | at most 12 cycles | 10 for every pixel of every engine | R6, `make check-latency` |
| Bench, coverage, mutants | pass | pass (12 runs) | R6 sign-off |
| Engine sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; the release run passes too | R6 |
| Engine setup, slow aged corner | no negative slack | +0.109 ns | R6 sign-off |
| Engine hold, every corner | no negative slack | +0.055 ns | R6 sign-off |
| Engine utilization, cells over the core less the macros | 52% | 51.5% at floorplan, 54.5% placed, 58.4% final (292,830 um2 over 501,204 um2) | C1 build; R6's engine is the same layout |
| Engine static IR drop | at most 2.0% | 0.057% on VDD (0.68 mV) | R6 sign-off |
| Top sign-off | SIGNOFF PASS | not passed: 28 checks pass, electrical fails on one slew pin (open item) | R6 sign-off |
| Top setup, slow aged corner | no negative slack | +0.232 ns | R6 sign-off |
| Top hold, every corner and mode | no negative slack | +0.104 ns | R6 sign-off |
| Top port skew | at most 0.5 ns | met: 0.315 ns on `clk`, 0.416 ns on `hclk` | R6 sign-off |
| Top slew limits | every pin | 1 pin over 0.8 ns at the slow corner, `place4536/A` at 0.8007 ns; none at the typical and fast corners; capacitance met | R6 sign-off |
| Top DRC | no marker | none from the kit's main rules; the extra rules are left out above 10,000 cells, as a release run does | R6 sign-off |
| Top LVS, equivalence, routing, antenna, gate-level simulation | pass | pass | R6 sign-off |
| Top static IR drop | at most 1.0% | 0.104% on VSS (1.25 mV) and 0.10% on VDD (1.20 mV), at the workload's 42.6 mW, with each engine placed at its instance at the 9.0 mW of its own sign-off run | R6 sign-off |
| Top power, workload at typical corner | recorded | 42.6 mW, of which 36.0 mW are the four engines | R6 sign-off |
| Flat timing across the hierarchy | no negative slack | met in both modes at both corners: func setup +0.109 ns and hold +0.055 ns; 1 slew pin as at sign-off | R6, `make check-flat-timing` |
| Clock trunks on Metal4/Metal5 at double width | every trunk segment | engine: 100 faults on 97 nets, 456 um of 25.9 mm off the trunk layers; top: 272 faults on 152 nets | R6, `make engine-trunk`, `make top-trunk` |
| Row channel width | at most 40 um | 37.8 um | T4, the floorplan is unchanged |
| Row channel load | under 60% | 43.8% at its peak (78 of 178 tracks at x = 1487 um); R9 stays open on the routed evidence | R6, `make top-channel`, `make top-channel-evidence` |
| Scan shift through every chain | every chain | 2 chains of 559 flops in the engine; 11 chains, 5,932 flops, at the top; each shifts exactly its length | R6, `make check-scan`, `make check-scan-top` |
| Four-state outputs after reset | none unknown | none | R6, `make check-xcheck` |

## Core side in the spine

Every slew pin of release 1.2 lies on a 1.4 to 1.6 mm run along the row
channel, where no row can take a repeater, and most of them on the 129 nets
that crossed the channel's east half between the east third and the spine.
Those nets carried the table bus, the sequencer's commands and the merge's
status between units that sat on either side of the channel. Release 1.3
places the AHB slave at the spine's south end beside its ports, the core
registers and the sequencer in the spine between it and engines 2 and 3, and
keeps only the line handshake and line count at the notch edge (design plan,
section Core side). The changed plan was reviewed before it was built
(review findings R19 to R22). It was first built from the floorplan on, on
release 1.2's synthesized netlist and engine (runs E18F and E18G, record
`runs/top_slew.rst`, section Core side in the spine); the clean build R5
gave E18G's databases again.

| Figure | Release 1.2 (R4) | Release 1.3 (R5) |
|---|---|---|
| Nets across the channel's east half, routed | 129 (R1) | 41 (E18F, the same route) |
| Slew pins over 0.8 ns at sign-off | 9, worst 0.939 ns | 4, worst 0.882 ns, all `pixel_data` outputs |
| Func setup, slow aged corner | +0.074 ns | +0.089 ns |
| Hold, fast corner | +0.110 ns | +0.097 ns |
| Port skew | met | met, after the ECO trims the east clock chain (E18F missed it at 0.533 ns) |
| Route stage slew pins (OpenRCX) | 33 | 1 |
| ECO: drivers strengthened, nets on new routes | 60, 2,173 | 9, 588 |
| Row channel load, routed | 78.7% | 48.9%, under the review's 60% |
| Line nets over 1.10 times their shortest path | 20 of 68 | 2 of 72 |
| Trunk report | 241 faults on 123 nets | 274 faults on 152 nets |
| Cell area, wire, power | 190,427 um2, 1.237 m, 42.1 mW | 184,554 um2, 1.074 m, 42.6 mW |
| Top sign-off | SIGNOFF OPEN, 28 checks pass | SIGNOFF OPEN on electrical, 28 checks pass (R5's own run also failed the record check on a stale open-item row, since removed) |

The strict antenna check (`make check-antenna-strict`, the kit's deck with
only real diodes as protection) finds two gates inside the engine's window
banks at ratios of 210.6 and 205.5 against 200 on both tops, and on E18G
(R5's layout) two gates of the top at 211.2 and 200.1
(`runs/antenna_strict_r4_e18g.txt`). These are listed weaknesses; the
sign-off antenna check passes.

An ECO that also gives twice the width to the 9 long nets over 0.67 ns at
the route stage (E19, not in the flow) routed clean on this floorplan, where
E17 could not on the old one, but sign-off again read 4 slew pins, other
ones (worst 0.915 ns): nets that the ECO changes or reroutes drift by up to
0.2 ns.

## Long wires on the row channel

The pixel outputs and the line stream run about 1.5 mm along the row
channel from the spine to the west edge or the east third, with no row for
a repeater between. On minimum-width wire their load is mostly coupling,
and a 16-drive driver still gives 0.84 ns. Since release 1.4 the 101 nets
whose pins lie over 1,000 um apart in x take a rule of 0.4 um on Metal3 and
Metal5 from the route stage on, chosen by geometry and set again after
every repair and the ECO, so that no slew threshold, which a reroute moves
by up to 0.2 ns, decides them (design plan, section Long wires; record
`runs/top_slew.rst`). Run E20 built it first on release 1.3's clock tree
database, and the clean build R6 gave E20's databases again.

| Figure | Release 1.3 (R5) | Release 1.4 (R6) |
|---|---|---|
| Route stage slew pins (sign-off extraction) | 6, worst 0.969 ns (E18F) | 1, 0.879 ns (E20) |
| Slew pins at sign-off | 4, worst 0.882 ns | 1, `place4536/A` at 0.8007 ns, a line net behind a `sg13g2_buf_8` that the ECO left under its 85% threshold |
| Func setup, hold | +0.089 ns, +0.097 ns | +0.232 ns, +0.104 ns |
| Row channel load, routed | 48.9% | 43.8% |
| Line nets over 1.10 times their shortest path | 2 of 72 | 5 of 70 (worst 1.31) |
| Trunk report | 274 faults on 152 nets | 272 faults on 152 nets |
| ECO time, with its antenna rounds | 50 min | about 2 h (three antenna rounds) |
| DRC | pass | pass |

What sets the last pin is the wire's cuts. Sign-off counts 20 Ohm a cut,
and on the wide wires the detailed router changes layer along the channel
far more often than on minimum-width ones: over E20's 101 long wires the
extracted resistance is 694 Ohm plus 21.2 Ohm a cut (correlation 0.99), and
the ECO, which routes every net again on the same guides, took
`place4536/A`'s net from 32 to 98 cuts and from 1.42 to 2.78 kOhm. A
double-cut via extracts to the same 20 Ohm, so it gains nothing on
sign-off's figure. Two fixes were tried on E20's build (record
`runs/top_slew.rst`, section Resistance of the long wires follows their
cuts), neither in the flow:

- An ECO that keeps the routed wires of the nets that it leaves alone
  (E21): its detailed routing converged, but the kept wires on a
  non-default rule came back from the detailed router changed, and
  sign-off found 52 nets open, pixel outputs among them. The global
  router's antenna repair also stopped on it (GRT-0183).
- Every long wire on a 16-drive driver from the route stage on (E22): on
  E20's own wires this takes `place4536/A` to 0.738 ns, but after the
  ECO's reroute its own extraction reads two pins over, worst 0.85 ns at
  the end of a net that the router gave 142 cuts where E20 gave it 22:
  the cuts move from net to net with each reroute by more than a driver
  can make up for. Sign-off reads 3 pins over at the slow corner, worst
  0.947 ns, and 2 at the typical corner.

A last-fix stage after the ECO, which strengthens the drivers of pins still
over 90% of the limit on sign-off's extraction of the ECO's database, was
tried on E20 (branch `e20-channel-rule`). Its own routing converged, but
each of its antenna rounds reran the detailed router over the whole top for
about 45 minutes, and it was stopped in its second round, unmeasured.

## Release 1.4

Release 1.4 is the design of commit 59d3902, built by run R6 from a clean
checkout into an empty build. The tag `v1.4` is on the commit that adds
R6's records and its figures in `runs/signoff.csv`; between 59d3902 and it
no flow or design file changed. It differs from release 1.3 in the top's
route stage and ECO: the long-wire rule on the 101 nets that run over
1,000 um along the row channel. The engine is release 1.3's, and the top's
databases are those of run E20. The record is `runs/release_1_4.rst`.

Release 1.3 (commit 4749844, run R5) is superseded by 1.4. It was the first
with the core side in the hub spine and left 4 slew pins, worst 0.882 ns
(record `runs/release_1_3.rst`). Release 1.2 (commit a65ddb7, run R4) had
release 1.1's databases with timing views written without the driving
cell; its top left 9 slew pins and a row channel load of 78.7% (record
`runs/release_1_2.rst`). Release 1.1 is superseded by 1.2: its timing views
counted the driving cell into their arcs, and its read-back check failed on
them by up to 0.119 ns (record `runs/release_1_1.rst`). Release 1.0 (commit
8efa81d) is superseded. Its two clean builds gave the same engine but
different tops, because a mirroring pass in the top's place stage did not
repeat from run to run (record `runs/top_repeat.rst`). That pass has been
removed, and the ECO keeps the route stage's guides on nets whose pins it
leaves alone.

Signed off:

- the engine: `make signoff` gives SIGNOFF PASS, and `signoff run --release`
  passes too.

Not signed off, each open item with its figure and cause:

- Top slew: 1 pin over 0.8 ns at the slow corner, `place4536/A` at
  0.8007 ns, the end of a line net that runs 1,511 um along the row
  channel's east half on the long-wire rule behind a `sg13g2_buf_8`. The
  ECO strengthens drivers from 85% of the limit on the route stage's
  extraction, where the net was under it at 1.42 kOhm; the ECO's reroute
  took it to 98 cuts and 2.78 kOhm (section Long wires on the row channel).
  The top's sign-off run ends SIGNOFF OPEN on this item and its release run
  SIGNOFF FAIL.
- Clock trunk rule: engine: 100 faults on 97 nets, 456 um of 25.9 mm off
  the trunk layers; top: 272 faults on 152 nets. The router jogs on Metal2
  and Metal3 between a pin's access point and the trunk's guide, and wires
  nets within one global-routing cell below Metal4, such as those from a
  clock gate to its first buffer and from the ECO's 20 delay cells to the
  leaf buffers beside them. Four attempts are recorded in
  `runs/trunk_rule.rst`.
- Row channel: the load is 43.8% at its peak, under the review's 60%, but
  the routed evidence check (`make top-channel-evidence`) fails on trunk
  wire below Metal4 in the channel (the short nets above) and on 5 of 70
  line nets at up to 1.31 times their shortest path, so review R9 stays
  open.
- The engine's own views count the SDC's driving cell at the engine's data
  inputs into their arcs: their setup arcs are up to 0.095 ns pessimistic
  and their hold arcs as much optimistic at the slow corner (0.034 ns at the
  fast corner, where hold is judged), and the top's flow and sign-off read
  them. The flat timing check, which uses no view, passes (R6). Written the
  same way, they rebuilt the old floorplan's top (R3), which missed func
  setup by 0.005 ns and left 11 slew pins, so the change is not in the flow
  (`runs/timing_views.rst`).

A weakness that is not a miss: the engine's mutant draw leaves four
survivors on the window banks' write enable, which the bars allow for. They
rewrite a word that is already there or one that no running output line
reads, so no port of the top can show them; only an engine bench of its own
could, and the project has none (verification note, section Surviving mutants).

A weakness that is not a miss: the top's func setup margin has been small.
R6 meets it by 0.232 ns, R5 by 0.089 ns, and R1 and R4 by 0.074 ns on the
old floorplan, but the ECO's slew pass at 0.6 ns missed it by up to
0.193 ns on the sequencer's paths (D1), so the pass is held at 85% of the
limit. A rebuild of the top with only the engine's views changed (R3) missed
it by 0.005 ns on the same sequencer path: small changes upstream move the
top's placement enough to take the margin away.

On the old floorplan, an ECO that keeps the route stage's guides also on nets whose cells were only
resized or shifted, and strengthens the drivers of nets over 1 mm from 60% of
the limit (E16, not in the flow), routed without violations but stopped in
its first antenna round with a global-router error (GRT-0183), so nothing of
it was measured (`runs/top_slew.rst`).

An ECO that gives twice the width only to the 42 long nets that a 16-drive
driver still leaves over 0.67 ns (E17, not in the flow) did not converge in
detailed routing and was stopped: such a wire takes two or three of the row
channel's tracks, whose east half already holds 129 nets on 178, of which
36 carry table words to the engines, 29 the line stream and 26 the
sequencer's commands (`runs/top_slew.rst`, `make top-channel-nets`).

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
Later, the core half of the register crossing stopped acknowledging a
request that falls before its acknowledge, and the write flags that lead to
the engines' table macros lost their asynchronous reset, because the
table-write sweeps of the bench runs `test=reset_bus` and `test=reset_core`
failed on the frozen RTL: after a 2-cycle `hresetn` during a table write to engine 2 or 3 each
later transfer got the response of the one before, and an `rst_n` falling
between `clk` edges moved the table macro's enables and address between
edges. Both levels were laid out again for it.

## Sizes

| Level | Estimate | Synthesized | Placed | Final | Note |
|---|---|---|---|---|---|
| `azc_engine` | 17,000 | 20,109 (19,015 without buffers and ties) | 23,030 | 23,606 | `TAPS_PER_CYCLE = 2`, which the line rate needs; 2,214 tie cells hold the macros' unused inputs and the reset pins of flops without a reset |
| `vardar_azc` own cells | 13,000 | 5,494 (5,193) | 7,982 | 8,951 | the top's function needs fewer cells; nothing was added to reach the estimate |
| Whole block, four engines and the top | 81,000 and 20 macros | 85,930 (81,253) | 100,102 | 103,375 | 20 macros (16 two-port, 4 single-port) |

Synthesized counts are sign-off's (C1, C1E; R6 synthesized the same
netlists). Placed counts come from the placement of the engine in C1 and of
the top in R6 (the same as R5's), final counts from the engine's ECO in C1
and the top's in R6. Both take every standard cell except fill and antenna
diodes (38 in the engine, 1,092 in the top, 928 of them at the engine edges); the kit needs no
tap cells. The plan derives the sizes in its section Size.

## Tools

The build needs the machine's tools: the `signoff` command (the project's
sign-off, which judges everything that is built here), OpenROAD with OpenSTA
and OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Use

The test command, which CI runs through `.ci/run`:

    make -k ci

With `-k` every part runs even after one fails, and the command still fails
if any part does. It checks the sine table against its generator and the reference model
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
| `make -j2 -k signoff` | every level from a clean checkout, the sign-off command on each, then the project's own checks; with `-j2` the engine's sign-off runs beside the top's flow (about four hours on 8 cores in R5, five in R6, which shared the machine with experiments) |
| `make check-flat-timing` | flat timing across the hierarchy on both levels' sign-off extraction |
| `make check-scan`, `make check-scan-top` | scan shift through every chain of the engine and of the top |
| `make engine-trunk`, `make top-trunk`, `make top-channel` | the clock trunk reports and the row channel load |
| `make handoff` | GDS, LEF, Liberty at three corners, both levels' netlists and SPEF, and SDC by mode for integration in `build/handoff` |
| `make check-handoff`, `make check-handoff-bad` | the hand-off views read back against the top's database and sign-off timing, and on two spoilt abstracts and a spoilt timing view |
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
