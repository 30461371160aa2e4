# Earlier releases, as the README told them

The README's status paragraphs and its sections on releases 1.3 to 1.6, as they stood at commit 9244e40, before release 1.7, kept as a record; figures name the runs that made them, and the run records in this folder hold the details. The text called releases 1.5 and 1.6 signed off. That is corrected below: their sign-off runs gave SIGNOFF PASS, but the project's own checks failed on them (clock trunk faults were open in every release), so by the requirements no release was signed off.

## Status at commit 9244e40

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

**Release 1.6, not signed off.** The release runs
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

SIGNOFF PASS in the sign-off runs (the release was not signed off, since the project's own checks failed):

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

SIGNOFF PASS in the sign-off runs (the release was not signed off, since the project's own checks failed):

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

