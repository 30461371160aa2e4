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

![Routed top after its ECO and last fix, run R14](runs/top_eco.png)

**Status of the current flow, run R15 (commit 4150524), not yet a release.**
The engine's route stage puts a diode beside every macro input that a cell
drives and beside every gate that a macro output or an engine input drives,
and `make signoff` runs both sign-off runs and then every own check. In R15
both sign-off runs give SIGNOFF PASS (engine 28 checks, setup +0.118 ns,
hold +0.068 ns; top 29 checks, setup +0.388 ns, hold +0.069 ns, 43.2 mW);
no release run, hand-off or CI run was made on it. Its own checks fail on:
the strict antenna check, engine one gate at a ratio of 203.1 against 200
(a hold delay cell's input on a bank write address net) and top that gate
and one top gate at 200.4, where release 1.6's engine had three bank address
inputs at 233 to 240; the trunk check (engine 109 faults on 97 nets, top 267
on 159); and the row channel's evidence check (50 faults). Sign-off's own
antenna check cannot see these faults, so it stands open as a 'tool:' row
(`antenna_gds` in `signoff/pending`) and the strict antenna check stands in
(`runs/clean_signoff_r15.txt`). `make signoff` therefore still exits non-zero,
after all of its checks have run.

**Release 1.6, signed off at both levels.** The release runs
(`signoff run --release`) of run R14 give SIGNOFF PASS on the engine (29
checks) and on the top (30 checks): the engine meets setup by 0.243 ns and
hold by 0.056 ns, the top setup by 0.699 ns and hold by 0.104 ns with no
slew pin (worst 0.718 ns). The top's sign-off run inside `make signoff` had
failed only on the open-item row of R12's slew pins, which nothing failed
under any more and which was then removed (record `runs/release_1_6.rst`).
Open, among the project's own checks: the trunk check fails on both levels,
and the row channel's evidence check fails on trunk wire below Metal4, on
the trunk rule in the band and on 8 of 72 line nets over 1.10 times their
shortest path (the load, 46.1%, is under the review's 60%).

Release 1.6 is a new layout of both levels for the engine's outline. The
engine's own floorplan check failed on release 1.5's placement, 55.2%
against 52% +3, because the engine's outline had followed the smaller
netlist and lost a row, and `make -k ci` failed on it. The flow now keeps the
outline fixed at RTL freeze, 1406.40 x 1202.04 um, where the same netlist
places at 54.6%, and `make -k ci` passes (section RTL freeze). On the way:

- Run R11 stopped in the top's route: its engine ECO left three pins over
  their slew limit by sizing alone. The ECO now gives such a pin a stronger
  driver or a buffer from its second round on (record
  `runs/engine_eco_rounds.rst`).
- Run R12's engine gives SIGNOFF PASS, but its top's ECO, which routes
  nearly every net again, took two line nets along the row channel from
  0.58 and 0.38 ns at the route to 0.904 and 0.851 ns, since their wires
  came back with two to five times the cuts.
- A last-fix stage after the ECO strengthens the drivers of the nets over
  95% of the limit on sign-off's extraction of the ECO's database. Routing
  only its own nets left 64 kept wires open (R13); routing every net again
  on the ECO's guides, as the ECO does, closed them (R14; record
  `runs/top_slew.rst`, sections R12 and E25, and R14).

Release 1.5 carries two RTL mends through a new layout of both levels: the
register crossing no longer answers a transfer with the response of the one
before after a short `hresetn`, and an `rst_n` between `clk` edges no longer
moves an engine's table macro inputs (section RTL freeze). The layout also
changes the flow: every stage estimates each corner with sign-off's
capacitance factor and cut resistances, which closed the top's last slew
pins, and the engine's ECO runs in rounds judged on sign-off's capacitance
units (section Long wires on the row channel, record
`runs/engine_eco_rounds.rst`).

## Targets and results

The figures come from run R14 (record `runs/release_1_6.rst`, log excerpts
in `runs/clean_signoff_r14.txt`), unless a row names another run. R14's
engine is R12's, which R14 kept since its stamps held. The runs are listed
in `runs/runs.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Line rate, 448-bin tile line | at most 1,800 cycles | 1,680 | bench `test=workload`, R14 sign-off |
| Swath line, 9 x 448 + 64 bins | at most 17,241 cycles | 16,080 (960 for the 64-bin line) | bench `test=workload`, R14 sign-off |
| Pixel latency | at most 12 cycles | 10 for every pixel of every engine | R14, `make check-latency` |
| Bench, coverage, mutants | pass | pass (12 runs) | R14 sign-off |
| Engine sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; the release run passes too (29) | R14 |
| Engine setup, slow aged corner | no negative slack | +0.243 ns | R14 sign-off |
| Engine hold, every corner | no negative slack | +0.056 ns | R14 sign-off |
| Engine utilization, cells over the core less the macros | 52% | 51.4% at floorplan (257,612 um2), 54.6% placed (273,436 um2 over 501,204 um2), against the project check's 52% +3: passes | R11's placement, which R12 kept; `make engine-check` |
| Engine static IR drop | at most 2.0% | 0.055% (0.66 mV) | R14 sign-off |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS in the release run (30 checks); the sign-off run of `make signoff` failed only on the slew row removed after it | R14 |
| Top setup, slow aged corner | no negative slack | +0.699 ns | R14 sign-off |
| Top hold, every corner and mode | no negative slack | +0.104 ns | R14 sign-off |
| Top port skew | at most 0.5 ns | met: 0.323 ns on `clk`, 0.408 ns on `hclk` | R14 sign-off |
| Top slew limits | every pin | met at every corner, worst `wire5204/A` 0.718 ns at the slow corner; capacitance met | R14 sign-off |
| Top DRC | no marker | none from the kit's main rules; the extra rules are left out above 10,000 cells, as a release run does | R14 sign-off |
| Top LVS, equivalence, routing, antenna, gate-level simulation | pass | pass | R14 sign-off |
| Top static IR drop | at most 1.0% | 0.112% on VSS (1.34 mV) and 0.091% on VDD (1.10 mV), at the workload's 42.9 mW, with each engine placed at its instance at the 9.1 mW of its own sign-off run | R14 sign-off |
| Top power, workload at typical corner | recorded | 42.9 mW, of which 36.3 mW are the four engines | R14 sign-off |
| Flat timing across the hierarchy | no negative slack | met in both modes at both corners: func setup +0.243 ns and hold +0.056 ns; no slew pin | R14, `make check-flat-timing` |
| Strict antenna rule, ratio of a gate's metal to its area | at most 200 (the technology LEF) | engine: one gate at 203.1; top: that gate and one at 200.4; fails | R15, `make check-antenna-strict-engine`, `make check-antenna-strict-top` |
| Clock trunks on Metal4/Metal5 at double width | every trunk segment | engine: 97 faults on 97 nets; top: 290 faults on 157 nets | R14, `make engine-trunk`, `make top-trunk` |
| Row channel width | at most 40 um | 37.8 um | R12 floorplan, which R14 kept |
| Row channel load | under 60% | 46.1% at its peak (82 of 178 tracks at x = 1587 um); review finding R9 stays open on the routed evidence | R14, `make top-channel`, `make top-channel-evidence` |
| Scan shift through every chain | every chain | 2 chains of 559 flops in the engine; 11 chains, 5,933 flops, at the top; each shifts exactly its length | R14, `make check-scan`, `make check-scan-top` |
| Four-state outputs after reset | none unknown | none | R14, `make check-xcheck` |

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

Release 1.5 closes the slew limit by the estimates rather than the wires.
Sign-off extracts with the kit's nominal rules, counts 20 Ohm a cut on Via1
to Via4, and times the slow corner at 1.12 times the extracted capacitance
(0.88 at the fast corner). The platform's estimates, which placement, the
clock tree and the global-route repair act on, took the nominal capacitance
and 2 Ohm a cut, so every repair before the ECO saw the long wires lighter
than sign-off would. With each corner's estimates at sign-off's factor and
cuts (run E24 on R8's engine, then R10), the route stage leaves 3 pins over
on its own extraction, the ECO strengthens 12 drivers, and sign-off reads no
pin over at any corner:

| Figure | Release 1.4 (R6) | Release 1.5 (R10) |
|---|---|---|
| Slew pins at sign-off | 1, 0.8007 ns | none, worst 0.719 ns |
| Func setup, hold | +0.232 ns, +0.104 ns | +0.505 ns, +0.058 ns |
| Row channel load, routed | 43.8% | 50.6% |
| Line nets over 1.10 times their shortest path | 5 of 70 (worst 1.31) | 3 of 72 (worst 1.25) |
| Trunk report | 272 faults on 152 nets | 281 faults on 154 nets |
| Top cells, final (without fill and diodes) | 8,951 | 9,047 |

The account below is of release 1.4, whose last pin the cuts set.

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

## Release 1.6

Release 1.6 is the layout of run R14 (record `runs/release_1_6.rst`). Its
engine is R12's: R11's route database, whose stage inputs the later commits
leave unchanged, taken through the ECO of commit 81ecc2a. Its top is R12's
from synthesis to the ECO, with the flow of commit 81ecc2a, taken through
the last-fix stage of commit 3871f37; both release runs read commit
fcb5104, which changes only the records and the open list. It differs from
release 1.5 in the engine's outline, which is again the one fixed at RTL
freeze (3.78 um taller, so the top is 7.56 um taller), in the engine ECO's
slew leftovers, and in the top's last-fix stage. The RTL and the bench are
release 1.5's. Release 1.6 needs no ECO script or metal patch of its own:
both levels' ECOs and the last fix are stages of the flow that run on every
build. The last fix that routed only its own nets (commit 1d4473b, run R13)
is not in the flow; it runs at that commit.

Release 1.5 (commit 2698ea1 for its records, run R10) is superseded by 1.6:
its engine placed at 55.2%, over the floorplan check's bar, so `make -k ci`
failed on it.

Signed off:

- the engine: its sign-off run gives SIGNOFF PASS with 28 checks, and its
  release run with 29;
- the top: its release run gives SIGNOFF PASS with 30 checks.

Open among the project's own checks, each with its figure and cause:

- Clock trunk rule: engine 97 faults on 97 nets; top 290 faults on 157
  nets, for the causes given under release 1.5.
- Row channel: the load is 46.1% at its peak, under the review's 60%, but
  the routed evidence check fails on trunk wire below Metal4 in the channel
  (283 um on Metal2 and Metal3 of 22 trunk nets), on the trunk rule of the
  trunk nets in the band, and on 8 of 72 line nets at up to 1.74 times
  their shortest path, so review finding R9 stays open.
- The engine's own views count the SDC's driving cell at the engine's data
  inputs into their arcs, as under release 1.5; the flat timing check, which
  uses no view, passes (R14).

A weakness that is not a miss: the last fix routes every net of the top
again, which moves each long wire's cuts; it mended R12's two nets, but a
build whose last fix moves another wire over the limit has no stage after
it, and sign-off alone shows that (record `runs/top_slew.rst`, section R14).

## Release 1.5

Release 1.5 is the layout of run R10 (record `runs/release_1_5.rst`). Its
engine is R9's route database, whose stage inputs the later commits leave
unchanged, taken through the ECO of commit a71751c; its top was built from
synthesis with the flow of commit c769ed6; and both sign-off runs read
commit 5af3965, which changes only the bench and the documents. It differs
from release 1.4 in the RTL (the register crossing and the table write
flags), in the bench's table-write reset sweeps, in the estimates of every
stage at sign-off's capacitance factor and cut resistances, and in the
engine's ECO, which runs in up to three rounds judged on sign-off's
capacitance units and buffers a macro output over its capacitance limit.
The engine's outline follows the new cell area and is 3.78 um lower, so the
top is 7.56 um lower too (section RTL freeze). Release 1.4 needed no ECO
script or metal patch of its own: both levels' ECOs are stages of the flow
that run on every build, so nothing of that kind is left in the tree.

Release 1.4 (commit 59d3902, run R6) is superseded by 1.5: its top left one
slew pin at 0.8007 ns (record `runs/release_1_4.rst`). Release 1.3 (commit 4749844, run R5) is superseded by 1.4. It was the first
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

- the engine: its sign-off run gives SIGNOFF PASS with 28 checks, and its
  release run with 29;
- the top: its release run gives SIGNOFF PASS with 30 checks.

Open among the project's own checks, each with its figure and cause:

- Clock trunk rule: engine: 94 faults on 89 nets; top: 281 faults on 154
  nets. The router jogs on Metal2 and Metal3 between a pin's access point
  and the trunk's guide, and wires nets within one global-routing cell
  below Metal4, such as those from a clock gate to its first buffer and
  from the ECO's 20 delay cells to the leaf buffers beside them. Four
  attempts are recorded in `runs/trunk_rule.rst`.
- Row channel: the load is 50.6% at its peak, under the review's 60%, but
  the routed evidence check (`make top-channel-evidence`) fails on trunk
  wire below Metal4 in the channel (201 um on Metal2 and Metal3 of 19 trunk
  nets) and on 3 of 72 line nets at up to 1.25 times their shortest path, so
  review finding R9 stays open.
- Engine utilization of release 1.5: the project's floorplan check reads
  55.2% placed against 52% +3, since the outline lost a row with the smaller
  synthesized area and placement, repairing at sign-off's RC, adds more
  buffers than it did (273,579 um2 placed, against 273,247 um2 in release
  1.4, over a core 5,259 um2 smaller). The flow now keeps the outline of the
  RTL freeze, which places the same netlist at 54.6% (R11).
- The engine's own views count the SDC's driving cell at the engine's data
  inputs into their arcs: their setup arcs are up to 0.095 ns pessimistic
  and their hold arcs as much optimistic at the slow corner (0.034 ns at the
  fast corner, where hold is judged), and the top's flow and sign-off read
  them. The flat timing check, which uses no view, passes (R10). Written
  the same way, they rebuilt the old floorplan's top (R3), which missed func
  setup by 0.005 ns and left 11 slew pins, so the change is not in the flow
  (`runs/timing_views.rst`).

A weakness that is not a miss: the engine's mutant draw leaves four
survivors on the window banks' write enable, which the bars allow for. They
rewrite a word that is already there or one that no running output line
reads, so no port of the top can show them; only an engine bench of its own
could, and the project has none (verification note, section Surviving mutants).

A weakness that is not a miss: the engine's ECO sizes in place after its
first round, and a round's buffers and moved cells are timed without their
wires. R9 needed three rounds, R10 and R12 two; a route that leaves more
than about 0.8 ns to recover may not close in three. From its second round
on, the ECO also gives a pin that sizing leaves over its slew limit a
stronger driver or a buffer, which only the next round judges on its wires
(record `runs/engine_eco_rounds.rst`).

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
utilization gave, for the limits, are those in the table. The engine's
floorplan keeps its outline and stops when a netlist would need more at
52%. Release 1.5 had let the outline follow the mended RTL's smaller cell
area, one row lower (1198.26 um), and placed it at 55.2%, over the floorplan
check's bar; the outline is fixed again from run R11 on.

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
| `azc_engine` | 17,000 | 20,006 (18,891 without buffers and ties) | 22,939 | 23,504 | `TAPS_PER_CYCLE = 2`, which the line rate needs; 2,214 tie cells hold the macros' unused inputs and the reset pins of flops without a reset |
| `vardar_azc` own cells | 13,000 | 5,504 (5,196) | 8,144 | 9,098 | the top's function needs fewer cells; nothing was added to reach the estimate |
| Whole block, four engines and the top | 81,000 and 20 macros | 85,528 (80,760) | 99,900 | 103,114 | 20 macros (16 two-port, 4 single-port) |

Synthesized counts are sign-off's, placed counts those of R12's placement
(the engine's is R11's), and final counts those of the engine's ECO in R12
and the top's last fix in R14. Both take every standard cell except fill and
antenna diodes (32 in the engine, 1,052 in the top, 864 of them put at the
engine edges before the route); the kit needs no tap cells. The plan derives the sizes in its section Size.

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
| `make top-place`, `make top-back` | the top to placement, and to GDS through its ECO (`make top-eco`) and last fix (`make top-last-fix`) |
| `make -j2 signoff` | every level from a clean checkout, the sign-off command on each, then every one of the project's own checks, whatever the others give; it prints each level's sign-off status and the own checks' status, and fails if any failed; with `-j2` the engine's sign-off runs beside the top's flow (about four hours on 8 cores in R5, five in R6, which shared the machine with experiments) |
| `make check-flat-timing` | flat timing across the hierarchy on both levels' sign-off extraction |
| `make check-scan`, `make check-scan-top` | scan shift through every chain of the engine and of the top |
| `make engine-trunk`, `make top-trunk`, `make top-channel` | the clock trunk reports and the row channel load |
| `make check-antenna-strict-engine`, `make check-antenna-strict-top` | the strict antenna check on each level's GDS (the top's takes about 30 minutes) |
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
