Release 1.5
===========

Release 1.5 carries two RTL mends, one at each level, through a new layout
of both levels:

- the core half of the register crossing no longer acknowledges a request
  that fell before its acknowledge, so that a short ``hresetn`` during a
  table write can no longer shift every later response by one transfer;
- the write flags that lead to the engines' table macros (the sequencer's
  command register, the spine stages and the engine's load register) have
  no asynchronous reset, so that an ``rst_n`` between ``clk`` edges no longer
  moves the table macro's enables and address between edges.

The bench's ``reset_bus`` and ``reset_core`` runs end with table-write
sweeps of ``hresetn`` and ``rst_n`` that failed on the RTL before the mends
(verification note, section Runs), and the table wrapper checks in
simulation that the macro's inputs change only at ``clk`` edges.

The layout came from run R10, after R8 and R9 had shown two faults of the
engine's flow that release 1.4's layout had happened to clear (record
``engine_eco_rounds.rst``) and E24 had shown the same fault in the top's
estimates. The flow now estimates each corner at sign-off's capacitance
factor and cut resistance at both levels, and the engine's ECO runs in
rounds judged on sign-off's capacitance units.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it built
   * - R8
     - 08b1075
     - clean build of the mended RTL with release 1.4's flow; the engine
       failed setup and slew, the top read 7 slew pins
   * - R9
     - 60df7f6
     - clean build with the engine's estimates at sign-off's RC and the
       ECO in rounds; the engine failed on one macro output's capacitance;
       stopped in the top's route stage
   * - R10
     - a71751c for the engine's ECO, c769ed6 for the top, 5af3965 for the
       sign-off runs
     - the engine from R9's route database, whose stage inputs are
       unchanged (the stamps held), through the ECO with the buffer beside
       macro outputs; the top from synthesis with its estimates at
       sign-off's RC

R10 used 8 of the machine's 15 cores for the top's flow and 4 for the
engine's ECO, beside the experiments E24 (until 13:40 UTC) and the CI check
of 5af3965. The engine's stages up to the route, and their sign-off
extraction for the ECO, are R9's: R10 began with a copy of R9's engine
build, and the content stamps of those stages matched, so make ran the
engine from its ECO on. The top's flow was pulled to c769ed6 before its
floorplan stage began, as the stamps of its stages show.

.. list-table::
   :header-rows: 1

   * - Step
     - UTC, 2026-12-27
   * - Engine ECO (two rounds), final database, GDS and views
     - 13:32 to 13:51
   * - Top synthesis to the clock tree
     - 13:51 to 13:56
   * - Top route, then its extraction for the ECO
     - to 14:40
   * - Top ECO (three antenna rounds) and GDS
     - to 15:35
   * - Engine sign-off again at 5af3965, beside the top's route
     - 14:29 to 14:44
   * - Top sign-off and the project's checks
     - to 15:52
   * - Release runs of the engine and the top, side by side
     - 15:56 to 16:08 and 16:14
   * - Hand-off views and their read-back check
     - 15:56 to 15:59

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Engine
     - Top
   * - sign-off of ``make -j2 -k signoff``
     - SIGNOFF FAIL at c769ed6, on the bench alone (design, and the four
       checks that build it: its references inside the design)
     - SIGNOFF FAIL, 28 checks pass; electrical fails only on the open-item
       row of the old slew pins, which nothing failed under
   * - sign-off again at 5af3965, with ``--record``
     - SIGNOFF PASS, 28 checks
     -
   * - ``signoff run --release``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks

The open-item row of the top's slew was removed in commit c794b9f, after
R10's sign-off run had read every electrical item met. R10's figures went
into ``runs/signoff.csv`` in commit d3d622d, which the release runs read.

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine
     - Top
   * - Setup, slow aged corner
     - +0.141 ns
     - +0.505 ns
   * - Hold, every corner
     - +0.062 ns
     - +0.058 ns
   * - Slew, worst pin at the slow corner
     - met
     - 0.719 ns (``place4976/A``)
   * - Static IR drop
     - 0.056% VSS, 0.053% VDD
     - 0.114% VSS, 0.099% VDD
   * - Power, workload, typical corner
     - 9.04 mW
     - 42.8 mW
   * - Flat timing
     - setup +0.141 ns, hold +0.058 ns, in both modes at both corners
     -
   * - Cells, final, without fill and diodes
     - 23,519
     - 9,047

Project checks
--------------

- Latency, four-state outputs, scan shift at both levels and flat timing
  pass.
- Trunk rule: engine 94 faults on 89 nets, top 281 on 154 nets (fail,
  open).
- Row channel: load 50.6%; the evidence check fails on trunk wire below
  Metal4 and on 3 of 72 line nets over 1.10 times their shortest path
  (open).
- The engine's floorplan check, which ``make -k ci`` runs on its own
  placement, fails on the placed utilization: 55.2% against 52% +3.
- The read-back check of the hand-off views passes, within 0.006 ns on the
  setup and hold arcs and 0.030 ns on the clock-to-output arcs
  (``handoff_check_r10.txt``).

Excerpts of all runs are in ``clean_signoff_r10.txt`` and
``release_1_5_runs.txt``.
