Release 1.6
===========

Release 1.6 is a new layout of both levels for the engine's outline, which
is again the one fixed at RTL freeze (1406.40 x 1202.04 um). Release 1.5's
engine had an outline that followed its smaller netlist, one row lower, and
placed at 55.2%, over the floorplan check's 52% +3, so ``make -k ci`` failed
on it. The RTL and the bench are release 1.5's.

Two faults of the flow showed on the way, and each has a stage of its own:

- the engine's ECO left pins over their slew limit that sizing within the
  footprint cannot mend (R11); from its second round on it now gives such
  a pin a stronger driver or a buffer (``engine_eco_rounds.rst``);
- the top's ECO, which routes nearly every net again, took two line nets
  over the slew limit by their new cuts (R12); a last-fix stage now
  strengthens the drivers of the nets over 95% of the limit on sign-off's
  extraction of the ECO's database and routes every net again on the ECO's
  guides (R14). Routing only its own nets left 64 kept wires open (R13).
  The record of both is ``top_slew.rst``, sections R12 and E25, and R14.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it built
   * - R11
     - 97d547c
     - clean build with the engine outline fixed at RTL freeze; the engine's
       ECO left three slew pins; stopped in the top's route stage
   * - R12
     - 81ecc2a
     - the engine from R11's route (the stamps held) through the ECO with
       the slew leftovers, engine SIGNOFF PASS; the top from synthesis,
       SIGNOFF FAIL on three slew pins alone (SIGNOFF OPEN at 628a5dd with
       the open row)
   * - E25
     - outside the flow
     - a last fix on R12's ECO database that routed only its own nets;
       sign-off's electrical check alone passed
   * - R13
     - 1d4473b
     - that last fix as a flow stage; the top's sign-off failed on 64 open
       nets
   * - R14
     - 3871f37, then fcb5104 for the release runs
     - from R12's build (the stamps held up to the top's ECO): the last fix
       that routes every net again; the top's sign-off failed only on the
       open-item row of R12's slew pins, which was then removed

R12 began with a copy of R11's engine build and R14 with a copy of R12's
build, each rerunning only the stages whose input content had changed, as
their stamps show. R14 used 8 of the machine's 15 cores for the last fix
and 4 for its sign-off runs, beside R12's sign-off again and the CI check
of 066bd8a.

.. list-table::
   :header-rows: 1

   * - Step
     - UTC, 2026-12-27
   * - R11: engine floorplan to route, ECO (three rounds)
     - 16:50 to 17:30
   * - R12: engine ECO (two rounds), views
     - 17:44 to 17:59
   * - R12: top synthesis to the clock tree, route, ECO
     - 17:59 to 19:33
   * - R12: sign-off of both levels and the project's checks
     - to 19:53
   * - R13: last fix, sign-off (stopped in its DRC deck)
     - 20:14 to 20:45
   * - R14: last fix
     - 20:50 to 21:29
   * - R14: sign-off of both levels and the project's checks
     - 20:50 to 21:54
   * - Release runs of the engine and the top, side by side
     - 21:52 to 22:05 and 22:13
   * - Hand-off views and their read-back check
     - 21:57 to 22:00

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Engine
     - Top
   * - sign-off of ``make -j2 -k signoff`` in R14, with ``--record``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF FAIL, 28 checks pass; electrical fails only on the open-item
       row of R12's slew pins, which nothing failed under
   * - ``signoff run --release`` at fcb5104
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks

The open-item row was removed, and R14's figures went into
``runs/signoff.csv``, in commit fcb5104, which the release runs read.

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine
     - Top
   * - Setup, slow aged corner
     - +0.243 ns
     - +0.699 ns
   * - Hold, every corner
     - +0.056 ns
     - +0.104 ns
   * - Slew, worst pin at the slow corner
     - met
     - 0.718 ns (``wire5204/A``)
   * - Static IR drop
     - 0.055%
     - 0.112% VSS, 0.091% VDD
   * - Power, workload, typical corner
     - 9.07 mW
     - 42.9 mW
   * - Flat timing
     - setup +0.243 ns, hold +0.056 ns, in both modes at both corners, no
       slew pin
     -
   * - Cells, final, without fill and diodes
     - 23,504
     - 9,098

Project checks
--------------

- Latency, four-state outputs, scan shift at both levels and flat timing
  pass.
- The engine's floorplan check, which ``make -k ci`` runs on its own
  placement, passes: 54.6% placed against 52% +3.
- Trunk rule: engine 97 faults on 97 nets, top 290 on 157 nets (fail,
  open).
- Row channel: load 46.1%; the evidence check fails on trunk wire below
  Metal4, on the trunk rule in the band and on 8 of 72 line nets over 1.10
  times their shortest path (open).
- The read-back check of the hand-off views passes, within 0.006 ns on the
  setup and hold arcs and 0.030 ns on the clock-to-output arcs
  (``handoff_check_r14.txt``).

Excerpts of all runs are in ``clean_signoff_r12.txt``,
``clean_signoff_r14.txt`` and ``release_1_6_runs.txt``.
