Release 1.7
===========

Release 1.7 is the layout of run R15, a ``make -j2 -k signoff`` of commit
4150524 in a clean clone, followed by ``signoff run --release`` on each
level, ``make -k handoff`` and ``make -k check-handoff`` at commit 9244e40,
which changes only records and the open list. It differs from release 1.6
in the engine's route stage, which puts a diode beside every macro input
that a cell drives and beside every gate that a macro output or an engine
input drives, in the engine ECO's incremental global routes, and in ``make
signoff``, which runs both sign-off runs first and then every own check,
the strict antenna check of each level included. The RTL, the bench, the
constraints and the top's flow are release 1.6's. The top was built again
from synthesis on the new engine's views.

Release 1.7 is not signed off: three of the project's own checks fail on it
(section Project checks).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it built
   * - R15A
     - bc5d90a
     - the engine with the route stage's diodes; its ECO stopped in round 2
       on GRT-0232 (section R15A)
   * - R15
     - 4150524
     - from R15A's engine route (its stamps held): the ECO with incremental
       routes that allow a local overflow, three rounds, clean; the top from
       synthesis; both sign-off runs, then the own checks
   * - Release runs
     - 9244e40
     - ``signoff run --release`` on each level, on R15's build
   * - R16
     - 9244e40
     - ``make -j2 -k signoff`` in a clean clone into an empty build, to
       confirm that the checkout rebuilds release 1.7 (section R16)
   * - R14E
     - fcb5104
     - release 1.6's engine built again to its final database, for the
       trunk report and the strict antenna check of the layout without the
       diodes; it repeated R14's engine (section Project checks)

R15A began in a clean clone with a copy of the engine's databases from
synthesis to the clock tree, built earlier from the same stage inputs (their
stamps held; the floorplan stage ran again, since a comment in its script
had changed, and gave the same database). R15 began with R15A's build and
reran the stages whose input content had changed, as their stamps show.

.. list-table::
   :header-rows: 1

   * - Step
     - UTC, 2026-12-28
   * - R15A: engine floorplan (again) and route
     - 08:24 to 08:46
   * - R15A: engine ECO round 1, round 2 until it stopped
     - 08:47 to 09:03
   * - R15: engine ECO, three rounds
     - 09:32 to 09:59
   * - R15: engine sign-off run, beside the top's flow
     - 09:59 to 10:16
   * - R15: top synthesis to the clock tree, route, ECO, last fix
     - 10:00 to 12:40
   * - R15: top sign-off run
     - 12:40 to 13:07
   * - R15: own checks (strict antenna check of the top last)
     - 13:07 to 13:35
   * - Release runs of the engine and the top, side by side
     - 15:09 to 15:21 and 15:28
   * - Hand-off views and their read-back check
     - 15:09 to 15:13
   * - R16: engine from synthesis through its ECO and sign-off run
     - 15:25 to 16:24
   * - R16: top from synthesis to the last fix, sign-off run
     - 16:09 to 18:30
   * - R16: own checks
     - 18:30 to 18:56

R15A: the engine ECO stopped on GRT-0232
----------------------------------------

The engine's ECO runs up to three rounds on sign-off's extraction of the
routed engine. Each round sizes for setup and inserts delay cells for hold,
and the repairs route the nets that they change through an incremental
global route opened by ``global_route -start_incremental``. R15A's first
round, on the route stage with the diodes, went from -0.798 ns to -0.382 ns.
Its second round repaired setup, found 10 hold endpoints and stopped in the
hold repair (log lines as printed):

.. code-block:: text

   eco_round1_start: eco_round1_start 2026-12-28 08:47 -0.798 -1.861 0.002 0.147 - - 23503 291977
   eco_round1: eco_round1 2026-12-28 09:01 -0.382 -1.181 0.027 0.136 - 0 23533 292828
   eco round 1: open
   eco_round2_start: eco_round2_start 2026-12-28 09:01 -0.382 -1.181 0.027 0.136 - - 23533 292828
   [INFO RSZ-0046] Found 10 endpoints with hold violations.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: engine_eco.tcl, 325 GRT-0232

The fields of a summary line are the stage, the time, setup WNS and TNS at
the slow corner, hold WNS at the fast and slow corners, the overflow, the
router's DRC count, the cells and their area.

Diagnosis: an incremental global route opened without
``-allow_congestion`` stops the session as soon as a repair's reroute
leaves any overflow. No engine ECO before it had stopped so; R15A was the first
with the route stage's 660 diodes, which take sites beside the bank pin
edges and beside the gates on macro outputs and engine inputs, where the
repairs also insert their cells. The stopped session wrote no congestion
report, so where the overflow stood was not recorded.

Fix (commit 4150524): the ECO opens the incremental route with
``-allow_congestion``, so that a repair's reroute may leave a local
overflow, and after its last repair it closes the route with ``-verbose``,
reads the overflow from the global router's congestion table and prints
it. The session stops if that table is missing. The detailed router must
clear any overflow left, and its markers count as the round's DRC.

.. list-table::
   :header-rows: 1

   * - Round
     - R15A, setup at the start and end (ns)
     - R15, setup at the start and end (ns)
     - R15, overflow after the repairs
   * - 1
     - -0.798, -0.382
     - -0.798, -0.382
     - 0
   * - 2
     - -0.382, stopped
     - -0.382, -0.071
     - 0
   * - 3
     - not run
     - -0.071, +0.118 (clean)
     - 0

R15 repeated R15A's first round exactly. In R15 no repair left an overflow
at the end of a round.

R16: the clean build repeats R15
--------------------------------

R16 ran ``make -j2 -k signoff SIGNOFF_JOBS=6`` at commit 9244e40 in a clean
clone into an empty build, from 15:25 to 18:56 UTC, beside the release
runs, the hand-off and R14E. Every stage repeated R15: the engine's ECO gave
the same three rounds (-0.798, -0.382, -0.071 ns at their starts, +0.118 ns
clean), and the routed and final DEF files of both levels are equal to
R15's. The GDS files are equal apart from their date stamps:

.. code-block:: text

   $ python3 scripts/compare_gds.py R15/vardar_azc/final.gds R16/vardar_azc/final.gds
   GDS EQUAL 8688503 records, 344 date stamps left out
   $ python3 scripts/compare_gds.py R15/azc_engine/final.gds R16/azc_engine/final.gds
   GDS EQUAL 2616321 records, 338 date stamps left out

Its sign-off runs give SIGNOFF PASS on the engine (29 checks) and the top
(30 checks), one more each than R15 because the lock was compared, with
R15's figures. Its own checks give R15's results: latency,
four-state, scan at both levels and flat timing pass; the strict antenna
check (203.1 and 200.4), the trunk check (109 and 267 faults) and the row
channel evidence (50 faults, load 55.6%) fail, and ``make signoff`` exits
with status 2 (``clean_signoff_r16.txt``).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Engine
     - Top
   * - sign-off of ``make -j2 -k signoff`` in R15, with ``--record``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - ``signoff run --release`` at 9244e40, the lock compared
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
   * - own checks of ``make signoff`` in R15
     - fail (exit status 2): strict antenna check, trunk check
     - fail: strict antenna check, trunk check, row channel evidence

Figures, against release 1.6 (run R14):

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine, R14
     - Engine, R15
     - Top, R14
     - Top, R15
   * - Setup, slow aged corner
     - +0.243 ns
     - +0.118 ns
     - +0.699 ns
     - +0.388 ns
   * - Hold, every corner
     - +0.056 ns
     - +0.068 ns
     - +0.104 ns
     - +0.069 ns
   * - Slew, worst pin at the slow corner
     - met
     - 0.789 ns
     - 0.718 ns
     - 0.756 ns
   * - Static IR drop, worst rail
     - 0.055%
     - 0.057%
     - 0.112%
     - 0.114%
   * - Power, workload, typical corner
     - 9.07 mW
     - 9.13 mW
     - 42.9 mW
     - 43.2 mW
   * - Cells, final, without fill and diodes
     - 23,504
     - 23,545
     - 9,098
     - 9,104
   * - Antenna diodes
     - 32
     - 671
     - 1,052
     - 1,092
   * - Strict antenna check, gates over 200
     - 3 (232.0 to 239.3, R14E)
     - 1 (203.1)
     - the engine's 3
     - the engine's 1 and 1 (200.4)
   * - Trunk check
     - 97 faults on 97 nets
     - 109 faults on 97 nets
     - 290 faults on 157 nets
     - 267 faults on 159 nets
   * - Row channel load, peak
     -
     -
     - 46.1%
     - 55.6%
   * - Row channel evidence
     -
     -
     - fails; 8 of 72 line nets over 1.10 times their shortest path
     - fails, 50 faults; 11 of 74 line nets

The engine's setup margin fell with the diodes: its ECO started at -0.798 ns
on R15's route, against +0.244 ns on R14E's route without them, and needed
all three rounds. The top's figures
moved because it was built again from synthesis on the new engine's views:
its placement, clock tree and routes differ from R14's, with nothing else
changed in its flow.

Project checks
--------------

- Latency (10 cycles for all 1,584 measured pixels), four-state outputs,
  scan shift at both levels and flat timing (func setup +0.118 ns, hold
  +0.068 ns, no slew pin) pass.
- The engine's floorplan check passes: 54.6% placed against 52% +3.
- Strict antenna check (``make check-antenna-strict-engine``, ``make
  check-antenna-strict-top``), as printed:

  .. code-block:: text

     gate shape at (1218.86, 692.545) um: cumulative ratio 203.1, first over at Ant.b_Metal4
     gate shape at (1218.86, 694.51) um: cumulative ratio 203.1, first over at Ant.b_Metal4
     FAIL antenna: 2 gate shapes over the ratio of 200 without a diode, worst 203.1
     gate shape at (1218.86, 692.545) um: cumulative ratio 203.1, first over at Ant.b_Metal4
     gate shape at (1218.86, 694.51) um: cumulative ratio 203.1, first over at Ant.b_Metal4
     gate shape at (1596.845, 749.085) um: cumulative ratio 200.4, first over at Ant.b_Metal5
     gate shape at (1596.845, 750.89) um: cumulative ratio 200.4, first over at Ant.b_Metal5
     FAIL antenna: 4 gate shapes over the ratio of 200 without a diode, worst 203.1

  The two shapes of each are the n and p gates of one input. The
  engine's is the input of ``hold6931`` (``sg13g2_dlygate4sd3_1``), a delay
  cell that the ECO's hold repair put on the bank write address net
  ``g_line[0].g_bin[0].u_bank.write_address[1]``, which the flop
  ``window_bin[2]`` drives; the route stage's diode beside the bank's pin
  stands on the part of the net beyond the delay cell. The top's is the
  input of ``place4799`` (``sg13g2_buf_2``) on ``net4799``
  (``u_line_dist.sample_data[18]``), a two-pin line net that the router
  took 921.7 um for a shortest path of 688.6 um.

  The same check on R14E's engine GDS, release 1.6's layout without the
  diodes, as printed:

  .. code-block:: text

     gate shape at (351.89, 858) um: cumulative ratio 239.3, first over at Ant.b_Metal3
     gate shape at (351.89, 856.4) um: cumulative ratio 239.3, first over at Ant.b_Metal3
     gate shape at (1083.96, 856.4) um: cumulative ratio 236.4, first over at Ant.b_Metal3
     gate shape at (1083.96, 858) um: cumulative ratio 236.4, first over at Ant.b_Metal3
     gate shape at (351.89, 862.66) um: cumulative ratio 232.0, first over at Ant.b_Metal3
     gate shape at (351.89, 860.635) um: cumulative ratio 232.0, first over at Ant.b_Metal3
     FAIL antenna: 6 gate shapes over the ratio of 200 without a diode, worst 239.3

  These are three address inputs inside the banks of line 0, two in bin 0
  and one in bin 1 (the coordinates are the engine's); with the diodes of
  release 1.7 each of them stays below 200.
- Trunk check: engine 109 faults on 97 nets, top 267 on 159 (fail).
  Run R14E built release 1.6's engine again at commit fcb5104, from the same synthesized netlist: its route and ECO repeated R14's exactly (ECO start +0.244 ns, round 2 clean at +0.243 ns, 23,504 cells), so it gives release 1.6's trunk report in full. The two builds differ only in the route stage's diodes and the ECO's incremental routes:

  .. list-table::
     :header-rows: 1

     * - Engine
       - Faults
       - Nets with a fault
       - Metal2 (um)
       - Metal3 (um)
     * - R14E (release 1.6)
       - 97
       - 66
       - 136.6
       - 1,008.4
     * - R15 (release 1.7)
       - 109
       - 75
       - 136.9
       - 356.6

  Of R15's faults 28 are new and 16 of R14E's are gone, nearly all short jogs between a pin's access point and the trunk (the largest new one is 34.6 um on Metal3 of ``clknet_5_12_0_datapath_clk``). The diodes, and the third ECO round that they led to, moved cells and rerouted nets, and the detailed router now reaches some sink pins by other paths. The count rose, but the trunk wire below Metal4 fell by more than half, since the 718 um run on Metal3 of ``clknet_5_6_0_datapath_clk`` fell to 1.9 um.
- Row channel: load 55.6% at its peak (99 of 178 tracks at x = 1537 um),
  under the review's 60%. The evidence check fails with 50 faults: 26 of
  its 27 trunk nets keep their rule (the global route turned it off on
  ``clknet_4_10_0_clk``), the leaf net ``clknet_leaf_12_clk`` drives a
  buffer but is not listed as a trunk net, 258.4 um of trunk wire in the
  band lies on Metal2 and Metal3 (21 nets), and 11 of 74 line nets run over
  1.10 times their shortest path (worst 1.34).
- The read-back check of the hand-off views passes, within 0.006 ns on the
  setup and hold arcs and 0.030 ns on the clock-to-output arcs
  (``handoff_check_r15.txt``).

Excerpts of the runs are in ``clean_signoff_r15.txt``,
``clean_signoff_r16.txt`` and ``release_1_7_runs.txt``, and the routed pictures are
``engine_route_r15.png`` and ``top_route_r15.png``.
