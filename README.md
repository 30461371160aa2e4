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

The design is not signed off. Release 1.7, the latest release, passes both
levels' sign-off runs, but three of the project's own checks fail on it,
and clock pins on both levels break the SDC's 0.35 ns clock-path limit,
which sign-off does not show (section Status). The flow at this commit
fixes those clock pins: in run R18, its `make -j2 -k signoff`, both levels
give SIGNOFF PASS and the clock slew check holds every clock pin of both
levels to the limit, but two of the own checks fail there as on every
release: the clock trunk rule and the row channel's routed evidence.

![Routed top of run R18 after its ECO and last fix, at this commit's flow](runs/top_route_r18.png)

## Targets and results

The figures come from run R15, release 1.7 (record `runs/release_1_7.rst`,
log excerpts in `runs/clean_signoff_r15.txt` and `runs/release_1_7_runs.txt`),
unless a row names another run. The runs are listed in `runs/runs.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Line rate, 448-bin tile line | at most 1,800 cycles | 1,680 | bench `test=workload`, R15 sign-off |
| Swath line, 9 x 448 + 64 bins | at most 17,241 cycles | 16,080 (960 for the 64-bin line) | bench `test=workload`, R15 sign-off |
| Pixel latency | at most 12 cycles | 10 for every pixel of every engine | R15, `make check-latency` |
| Bench, coverage, mutants | pass | pass (12 runs) | R15 sign-off |
| Engine sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; the release run passes too (30) | R15 |
| Engine setup, slow aged corner | no negative slack | +0.118 ns | R15 sign-off |
| Engine hold, every corner | no negative slack | +0.068 ns | R15 sign-off |
| Engine slew limits | every pin | data pins met, worst `g_datapath[1].u_lane.u_interp.sample_q[7]$_DFF_P_/D` 0.789 ns at the slow corner; clock pins see the next row | R15 sign-off |
| Clock-path slew, the SDC's limit | at most 0.35 ns at every pin that a clock reaches | release 1.7: engine 11 pins over at the slow corner, worst 0.7412 ns; top 8, worst 0.4644 ns; **fails** (section Status, Known issues). This commit's flow: met on both levels in both modes at every corner, worst 0.1718 ns on the engine and 0.1889 ns on the top at the slow corner | release 1.7's layout (the engine's read again on R17E); R18, `make check-clock-slew-engine`, `make check-clock-slew-top` |
| Engine utilization, cells over the core less the macros | 52% | 51.4% at floorplan (257,612 um2), 54.6% placed (273,436 um2 over 501,204 um2), against the project check's 52% +3: passes | R15, `make engine-check` |
| Engine static IR drop | at most 2.0% | 0.057% on VSS (0.68 mV), 0.052% on VDD | R15 sign-off |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; the release run passes too (31) | R15 |
| Top setup, slow aged corner | no negative slack | +0.388 ns | R15 sign-off |
| Top hold, every corner and mode | no negative slack | +0.069 ns | R15 sign-off |
| Top port skew | at most 0.5 ns | met: 0.319 ns on `clk`, 0.410 ns on `hclk` | R15 sign-off |
| Top slew limits | every pin | data pins met at every corner, worst `pixel_data[11]` 0.756 ns at the slow corner; capacitance met; clock pins see the clock-path row | R15 sign-off |
| Top DRC | no marker | none from the kit's main rules; the extra rules are left out above 10,000 cells, as a release run does | R15 sign-off |
| Top LVS, equivalence, routing, antenna, gate-level simulation | pass | pass | R15 sign-off |
| Top static IR drop | at most 1.0% | 0.114% on VSS (1.36 mV) and 0.089% on VDD (1.07 mV), at the workload's 43.2 mW, with each engine placed at its instance at the 9.1 mW of its own sign-off run | R15 sign-off |
| Top power, workload at typical corner | recorded | 43.2 mW, of which 36.5 mW are the four engines | R15 sign-off |
| Flat timing across the hierarchy | no negative slack | met in both modes at both corners: func setup +0.118 ns and hold +0.068 ns; no slew pin over Liberty's or the data limit (its count, from `report_check_types`, leaves out the clock-path limit) | R15, `make check-flat-timing` |
| Strict antenna rule, ratio of a gate's metal to its area | at most 200 (the technology LEF) | release 1.7: engine one gate at 203.1; top that gate and one at 200.4; **fails**. This commit's flow: no gate over 200 on either level | R15; R18; `make check-antenna-strict-engine`, `make check-antenna-strict-top` |
| Clock trunks on Metal4/Metal5 at double width | every trunk segment | engine: 109 faults on 97 nets; top: 267 faults on 159 nets; **fails** | R15, `make engine-trunk`, `make top-trunk` |
| Row channel width | at most 40 um | 37.8 um | R15 floorplan |
| Row channel load | under 60% | 55.6% at its peak (99 of 178 tracks at x = 1537 um) | R15, `make top-channel` |
| Row channel routed evidence (review finding R9) | no fault | 50 faults; **fails** | R15, `make top-channel-evidence` |
| Scan shift through every chain | every chain | 2 chains of 559 flops in the engine; 11 chains, 5,933 flops, at the top; each shifts exactly its length | R15, `make check-scan`, `make check-scan-top` |
| Four-state outputs after reset | none unknown | none | R15, `make check-xcheck` |
| Hand-off views read back | within 0.05 ns of sign-off timing | within 0.006 ns on setup and hold arcs, 0.030 ns on clock-to-output arcs | release 1.7, `make check-handoff` |

## Status

Release 1.7 is the layout of run R15 (record `runs/release_1_7.rst`). In
R15's `make -j2 -k signoff`, at commit 4150524, both sign-off runs give
SIGNOFF PASS: the engine with 28 checks, setup +0.118 ns and hold +0.068 ns,
and the top with 29, setup +0.388 ns and hold +0.069 ns. The release runs
(`signoff run --release`, at commit 9244e40, which changes only records and
the open list) give SIGNOFF PASS on the engine (30 checks) and on the top
(31 checks). Run R16, the same `make -j2 -k signoff` of 9244e40 in a clean
clone into an empty build, rebuilt both levels exactly as R15 built them
(equal DEF files, GDS equal apart from date stamps) and gave the same
verdicts. But `make signoff` exits non-zero, because three of the project's
own checks fail, and the design is signed off only when one `make signoff`
run gives SIGNOFF PASS at every level and the project's own checks pass. No
release has met that: clock trunk faults were open in every one.

Open misses of release 1.7, each with its row in `signoff/pending`:

- **Strict antenna rule** (`make check-antenna-strict-engine`, `make check-
  antenna-strict-top`; row `antenna_gds`). Engine: one gate at a ratio of
  203.1 against 200, first over at Metal4. It is the input of the hold delay
  cell `hold6931` (`sg13g2_dlygate4sd3_1`) that the engine's ECO put on the
  bank write address net `g_line[0].g_bin[0].u_bank.write_address[1]`. The
  route stage's diode beside the bank's pin protects only the part of the
  net beyond the delay cell, and neither the ECO's antenna check nor sign-
  off's sees the fault. Top: that gate in the engine's layout again, and the
  input of `place4799` (`sg13g2_buf_2`) at 200.4, first over at Metal5, on
  the line net `u_line_dist.sample_data[18]`, which the router took 1.34
  times its shortest path; the top puts diodes beside the engines' pins and
  the gates that an engine drives, not on its own long nets. Release 1.6's
  engine had three bank address inputs at 232 to 239 (run R14E).
- **Clock trunk rule** (`make engine-trunk`, `make top-trunk`; row
  `clock_trunk`). Engine: 109 faults on its 97 trunk nets, against 97 in
  release 1.6; top: 267 faults on 159 trunk nets, against 290 on 157. The
  router jogs on Metal2 and Metal3 between a pin's access point and the
  trunk's guide, and wires nets within one global-routing cell below
  Metal4 (`runs/trunk_rule.rst`). The engine's rise comes with the route
  stage's diodes: run R14E, release 1.6's engine built again without them
  (the same netlist, placement and clock tree, and the same ECO result,
  +0.243 ns), has 97 faults on 66 of the 97 nets with 136.6 um on Metal2 and
  1,008.4 um on Metal3. R15 has 109 faults on 75 nets, but only 136.9 um and
  356.6 um: 28 short jogs are new and 16 are gone, and the 718 um run on
  Metal3 of `clknet_5_6_0_datapath_clk` fell to 1.9 um.
- **Row channel evidence** (`make top-channel-evidence`; row
  `top_channel_load`, review finding R9). The load peaks at 55.6% (99 of 178
  tracks at x = 1537 um), under the review's 60%, but the routed evidence
  check fails with 50 faults: 258 um on Metal2 and Metal3 of 21 trunk nets
  in the band, one trunk net whose rule the global route turned off, one
  leaf clock net that drives a buffer but is not a trunk net, and 11 of 74
  line nets over 1.10 times their shortest path (worst 1.34). Release 1.6
  had a load of 46.1%, 283 um on 22 trunk nets and 8 of 72 line nets (worst
  1.74). The top is built again from synthesis on each new engine's views,
  with nothing else changed in its flow, and its routes through the channel
  change with it; the line-net detours have moved from build to build (3 of
  72 in R10, 15 in R12, 8 in R14, 11 of 74 in R15).

### Known issues: clock-path slew

The SDC holds every clock path to 0.35 ns of slew. Release 1.7 breaks that
limit on both levels, although both of its sign-off runs pass: sign-off's
electrical check, the flow's repairs and the ECO's verdict do not count a
clock pin between the clock-path limit and Liberty's. Its items, read in
both modes at three corners on the sign-off extraction of its layout
(commit d4458af; the engine's figures read again on run R17E by the clock
slew check, `runs/clock_slew_r17e.txt`):

- `azc_engine:electrical:slew/func/slow_1p08V_125C`: 11 pins over; worst
  `clkbuf_leaf_124_datapath_clk/A` 0.7412 ns, `clkbuf_leaf_123_datapath_clk/A`
  0.7399 ns.
- `azc_engine:electrical:slew/func/typ_1p20V_25C`: 4 pins over; worst
  `clkbuf_leaf_124_datapath_clk/A` 0.6650 ns.
- `azc_engine:electrical:slew/func/fast_1p32V_m40C`: 4 pins over; worst
  `clkbuf_leaf_124_datapath_clk/A` 0.6072 ns.
- `azc_engine:electrical:slew/shift/slow_1p08V_125C`: 11 pins over; worst
  0.7412 ns, as in func.
- `azc_engine:electrical:slew/shift/typ_1p20V_25C`: 4 pins over; worst
  0.6650 ns, as in func.
- `azc_engine:electrical:slew/shift/fast_1p32V_m40C`: 4 pins over; worst
  0.6072 ns, as in func.
- `vardar_azc:electrical:slew/func/slow_1p08V_125C`: 8 pins over; worst
  `engine_clock_root5619/A` 0.4644 ns,
  `u_ahb_slave.u_request_gate.u_cell_tree_0_0_buffer/A` 0.4569 ns.
- `vardar_azc:electrical:slew/func/typ_1p20V_25C`: 1 pin over,
  `engine_clock_root5619/A` 0.3702 ns.
- `vardar_azc:electrical:slew/shift/slow_1p08V_125C`: 8 pins over; worst
  0.4644 ns, as in func.
- `vardar_azc:electrical:slew/shift/typ_1p20V_25C`: 1 pin over, 0.3702 ns.

The engine's leaf buffers sat below the trajectory table, fed from branch
points that legalization had taken to the table's top edge, and the router
led those nets round the table's east end (2,067 um of wire for a 398 um
spread). At the top, the net that feeds the engines' shared clock buffers
ran 2.0 and 2.3 mm, and the AHB request gate drove its tree's six first
buffers. The flow now puts repeaters on such nets and one buffer below each
of the top's clock gates, and the clock slew check (`make
check-clock-slew-engine`, `make check-clock-slew-top`) holds every clock
pin to the limit in `make signoff` (record `runs/clock_slew.rst`).

State at this commit (run R18, `make -j2 -k signoff` at commit b0aac7f,
in a new build directory; excerpts in `runs/clean_signoff_r18.txt`): every
item above is met by this commit's flow, which is not released. The clock
slew check (`make check-clock-slew-engine`, `make check-clock-slew-top`)
passes in both modes at all three corners on both levels' sign-off
extraction: the engine's worst pin is `clkbuf_leaf_29_clk_regs/A` at
0.1718 ns at the slow corner (0.1391 typical, 0.1199 fast), the top's
`engine_clock_repeater5611/A` at 0.1999 ns (0.1720 typical, 0.1530 fast).
Both sign-off runs pass: the engine with 29 checks, setup +0.055 ns and hold
+0.059 ns; the top with 30, setup +0.526 ns and hold +0.087 ns. The top's
ECO and last fix now repair antennas on their detailed routes in the
stage's own process with the failing nets routed globally without their
non-default rule, which goes back on before the detailed router; R17's ECO
had stopped there with GRT-0183 (record `runs/clock_slew.rst`). Of the
own checks in R18, latency, four-state outputs, scan on both levels, flat
timing (func setup +0.055 ns, hold +0.059 ns), the clock slew check on both
levels and the strict antenna check on both levels pass, and the row channel load
peaks at 48.9% (87 of 178 tracks at x = 1587 um); the trunk check fails on
both levels (engine: 120 faults on 105 trunk nets; top: 275 on 157) and so
does the channel evidence check (52 faults), so `make signoff` fails.
No gate on either level is over the strict antenna ratio of 200.

Also open, though no check fails on it: the engine's own timing views count
the SDC's driving cell at the engine's data inputs into their arcs, so the
top's flow and sign-off read hold arcs up to 0.034 ns optimistic at the fast
corner (row `engine_views`). The flat timing check, which uses no view,
passes on R15. Views written without the driving cell rebuilt the old
floorplan's top (run R3), which missed func setup by 0.005 ns and left 11
slew pins, so the change is not in the flow (`runs/timing_views.rst`).

Sign-off's antenna check runs `check_antennas` on the routed database,
which sees neither the wire and gates inside the macros and engines nor
which metal joins a driver, so it passes both levels. It stays open as a
'tool:' row (`antenna_gds`), and the strict antenna check stands in for it.

Weaknesses that are not misses:

- The engine's mutant draw leaves four survivors on the window banks' write
  enable, which the bars allow for. They rewrite a word that is already
  there or one that no running output line reads, so no port of the top can
  show them; only an engine bench of its own could, and the project has none
  (verification note, section Surviving mutants).
- The engine's ECO sizes in place after its first round, and a round's
  buffers and moved cells are timed without their wires. R15 needed all
  three rounds (-0.798, -0.382, -0.071 ns at their starts); a route that
  leaves more than about 0.8 ns to recover may not close in three (record
  `runs/engine_eco_rounds.rst`).
- The top's last fix routes every net again, which moves each long wire's
  cuts. A build whose last fix moves another wire over the slew limit has no
  stage after it, and sign-off alone shows that (record `runs/top_slew.rst`,
  section R14).

## Releases

Each release is a layout built by `make signoff` from the commit that its
record names, its release runs and its hand-off views. The tag names the
commit that adds the release's records. By the requirements no release is
signed off, since the project's own checks failed on each of them.

| Release | Run | Tag | Record | State |
|---|---|---|---|---|
| 1.7 | R15 | `v1.7` | `runs/release_1_7.rst` | the latest release; the strict antenna, trunk and row channel evidence checks fail, and clock pins break the SDC's 0.35 ns clock-path limit on both levels (section Status, Known issues) |
| 1.6 | R14 | `v1.6` | `runs/release_1_6.rst` | superseded by 1.7: its engine's GDS has three bank address inputs at antenna ratios of 232 to 239 (run R14E) on the strict check |
| 1.5 | R10 | `v1.5` | `runs/release_1_5.rst` | superseded by 1.6: its engine placed at 55.2%, over the floorplan check's 52% +3 |
| 1.4 | R6 | `v1.4` | `runs/release_1_4.rst` | superseded by 1.5: one slew pin at 0.8007 ns |
| 1.3 | R5 | `v1.3` | `runs/release_1_3.rst` | superseded by 1.4: four slew pins, worst 0.882 ns |
| 1.2 | R4 | `v1.2` | `runs/release_1_2.rst` | superseded by 1.3: nine slew pins and a row channel load of 78.7% |
| 1.1 | R1 | `v1.1` | `runs/release_1_1.rst` | superseded by 1.2: its timing views counted the driving cell into their arcs |
| 1.0 | C3 | `v1.0` | `runs/release_1_0.rst` | superseded by 1.1: two clean builds gave different tops |

The README's earlier account of releases 1.3 to 1.6 is kept in
`runs/readme_history.md`.

Release 1.7 needs no ECO script or metal patch of its own. Both levels'
ECOs and the top's last fix are stages of the flow that run on every build,
and the diodes of the engine's route stage are part of that stage. Nothing
that release 1.6 ran is left out of release 1.7's flow, so no script of that
kind lies outside the build. Fixes that were tried outside the flow run at
the commits that their records name, such as the last fix that routed only
its own nets (commit 1d4473b, run R13, `runs/top_slew.rst`).

## RTL freeze

The RTL is frozen from this commit on. Later changes need a reason from a
report, a review finding or a failing test. The outlines that the 52% engine
utilization gave, for the limits, are those in the table. The engine's
floorplan keeps this outline and stops when a netlist would need more at
52%.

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
failed on the frozen RTL: after a 2-cycle `hresetn` during a table write to
engine 2 or 3 each later transfer got the response of the one before, and
an `rst_n` falling between `clk` edges moved the table macro's enables and
address between edges. Both levels were laid out again for it.

## Sizes

| Level | Estimate | Synthesized | Placed | Final | Note |
|---|---|---|---|---|---|
| `azc_engine` | 17,000 | 20,006 (18,891 without buffers and ties) | 22,939 | 23,545 | `TAPS_PER_CYCLE = 2`, which the line rate needs; 2,214 tie cells hold the macros' unused inputs and the reset pins of flops without a reset |
| `vardar_azc` own cells | 13,000 | 5,504 (5,196) | 8,180 | 9,104 | the top's function needs fewer cells; nothing was added to reach the estimate |
| Whole block, four engines and the top | 81,000 and 20 macros | 85,528 (80,760) | 99,936 | 103,284 | 20 macros (16 two-port, 4 single-port) |

Synthesized counts are sign-off's, placed counts those of R15's placement,
and final counts those of the engine's ECO and the top's last fix in R15.
Both take every standard cell except fill and antenna diodes (671 in the
engine, 660 of them put by its route stage beside macro pins and the gates
that macros and engine inputs drive; 1,092 in the top); the kit needs no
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
| `make top-place`, `make top-back` | the top to placement, and to GDS through its ECO (`make top-eco`) and last fix (`make top-last-fix`) |
| `make -j2 signoff` | every level from a clean checkout, the sign-off command on each, then every one of the project's own checks, whatever the others give; it prints each level's sign-off status and the own checks' status, and fails if any failed (a stage that stops the build, such as R17's top ECO, stops it before the own checks); with `-j2` the engine's sign-off runs beside the top's flow (3 h 31 min in R16, which shared the machine's 15 cores with other runs) |
| `make check-flat-timing` | flat timing across the hierarchy on both levels' sign-off extraction |
| `make check-scan`, `make check-scan-top` | scan shift through every chain of the engine and of the top |
| `make engine-trunk`, `make top-trunk`, `make top-channel` | the clock trunk reports and the row channel load |
| `make check-clock-slew-engine`, `make check-clock-slew-top` | every pin that a clock reaches held to the SDC's 0.35 ns clock-path limit, in both modes at three corners, on each level's sign-off extraction (sign-off's electrical check does not show it) |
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
