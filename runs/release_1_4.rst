Release 1.4
===========

Release 1.4 is the design of commit 59d3902, built by run R6 from a clean
clone into an empty build with ``make -j2 -k signoff SIGNOFF_JOBS=6``,
followed by ``make -k handoff``, ``make -k check-handoff`` and ``signoff run
--release`` on each level. Commit 12b2cbc writes R6's figures into
``runs/signoff.csv`` (as R6's own run wrote them with ``--record``) and
rewords three open items for R6's figures; the top's release run reads it.
The engine's release run read 59d3902 itself, since the engine's figures
did not move. The tag ``v1.4`` is on the commit that adds R6's records; no
flow or design file changed after 59d3902 up to it. That commit also adds
E22 to the electrical item's list of attempts, which the top's release run
read without it; no open item was added or removed.

It differs from release 1.3 in the top's route stage and ECO: every signal
net whose pins lie over 1,000 um apart in x, 101 nets along the row
channel, takes the long-wire rule (0.4 um on Metal3 and Metal5) from the
route stage on (design plan, section Long wires; record ``top_slew.rst``).
The RTL, the engine, the floorplan and the outline are unchanged.

R6 ran on 8 of the machine's 15 cores: the top's flow on 8 threads, the
engine's on 6 and, from its scan stage, 4. Beside it ran the experiments
E21 (22:11 to 01:31 UTC) and E22 (from 01:32) on eight threads, and R7, a
clean build of E21's flow, from 22:20 until it was stopped at 23:51 in its
top route stage, since E21's ECO had failed (record ``top_slew.rst``).
R6's top ECO took 2 h, against 50 minutes in R5, in part for its three
antenna rounds and in part for the shared cores.

.. list-table::
   :header-rows: 1

   * - Step
     - UTC, 2026-12-26 and 27
   * - Engine synthesis to ECO, GDS and views
     - 22:02:43 to 23:07:22
   * - Engine sign-off, beside the top's flow
     - to 23:31:59
   * - Top synthesis to clock tree and shift hold repair
     - 23:07 to 23:17:09
   * - Top route, then its extraction for the ECO
     - 23:17 to 00:19:45, 00:20:48
   * - Top ECO and GDS
     - 00:20 to 02:20:08
   * - Top sign-off, then the project's checks
     - 02:20 to 02:58:14, checks to 03:02:57
   * - Release run of the engine, beside the top's ECO
     - 01:07:33 to 01:22:51
   * - Hand-off views and their read-back check, beside the top's release run
     - 03:04:02 to 03:09:45
   * - Release run of the top
     - 03:02:54 to 03:38:16

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Engine
     - Top
   * - ``make signoff`` (R6, with ``--record``)
     - SIGNOFF PASS, 28 checks
     - SIGNOFF OPEN, 28 checks pass, electrical open (1 slew pin at the slow corner, ``place4536/A`` at 0.8007 ns)
   * - ``signoff run --release`` (R6)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF FAIL, 29 checks pass, electrical fails as above

A release run allows no open item, so the top's fails on the electrical
check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine
     - Top
   * - Setup, slow aged corner
     - +0.109 ns
     - +0.232 ns
   * - Hold, every corner and mode
     - +0.055 ns
     - +0.104 ns
   * - Power, workload at the typical corner
     - 9.0 mW
     - 42.6 mW
   * - Cell area
     - 292,830 um2
     - 184,583 um2
   * - Wire
     - 0.993 m
     - 1.077 m
   * - Static IR drop, worst rail
     - 0.057% (VDD)
     - 0.104% (VSS)

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - R6
   * - Pixel latency (``make check-latency``)
     - pass, 1,584 pixels, each 10 cycles
   * - Four-state outputs after reset (``make check-xcheck``)
     - pass, no control output unknown at 4,950 edges
   * - Scan shift, engine and top (``make check-scan``, ``make check-scan-top``)
     - pass, 2 chains of 559 flops in the engine; 11 chains, 5,932 flops, at the top
   * - Flat timing (``make check-flat-timing``)
     - pass in func and shift at the slow and fast corners: func setup +0.109 ns, hold +0.055 ns, 1 slew pin as at sign-off
   * - Clock trunks (``make engine-trunk``, ``make top-trunk``)
     - fail: engine 100 faults on 97 nets, top 272 faults on 152 nets
   * - Row channel load (``make top-channel``)
     - 43.8% at its peak (78 of 178 tracks at x = 1487 um), under the review's 60%
   * - Row channel evidence (``make top-channel-evidence``)
     - fail: trunk wire below Metal4 and 5 of 70 line nets over 1.10 times their shortest path, worst 1.31 (36 faults)
   * - Hand-off views (``make handoff``, ``make check-handoff``)
     - 19 files and their checksums; the read-back check passes (``handoff_check_r6.txt``): setup and hold arcs within 0.005 ns of sign-off timing at every corner, clock-to-output arcs within 0.029 ns

Log excerpts: ``clean_signoff_r6.txt`` (the make run), ``release_1_4_runs.txt``
(both release runs), ``handoff_check_r6.txt`` (the read-back check).

Reproduction
------------

R6 built the databases of run E20, which had built the same commit's top
flow on release 1.3's clock tree database in a copied build.

.. list-table::
   :header-rows: 1

   * - File
     - R6 against R5 (engine) and E20 (top)
   * - engine ``synth.v``, ``route.def``, ``final.def``, ``final.v``
     - equal to R5's
   * - engine ``final.gds``
     - equal to R5's apart from date stamps (``scripts/compare_gds.py``: 2,563,098 records, 336 date stamps left out)
   * - top ``route.def``, ``eco.def``, ``final.def``, ``final.v``
     - equal to E20's
   * - top ``eco_summary.txt``, the ECO's own figures
     - equal to E20's but for the cell and buffer counts, which count fill

Hand-off files
--------------

The checksums of the views that R6's ``make handoff`` wrote at commit
12b2cbc, as the integration notes' file table holds them:

.. code-block:: text

   aa6d48186c0d9c8050f1dc1d656fab3dd88b92247eb8a665cde6732b1b4c31c6  vardar_azc.gds
   b46d9d02b12c4643a22ac4fc95f7a22fc1167e7395956130a3e559c31a0b78e8  azc_engine.gds
   540018b81ff41e517589d517197dddb116a88ddb4738647c9d47cdbb7bc02c53  vardar_azc.lef
   1955416edd782b30bf071770cfa14652a4d874fe7ac0d51a9724d7d69fb6e552  vardar_azc_slow_aged.lib
   eb8e7275df7d563cffbf372d386b5ecf0761b61bfecee079430a09f7152f0a7e  vardar_azc_typ.lib
   f1fa633e2e3b92ba77a036f127e37bdcbc6b1b195ae173d9ecfc38e7d32136a5  vardar_azc_fast.lib
   f6faee056ecab4bde35c49d3dd56d3825499665ac375c2f513e622986ec4952f  vardar_azc.v
   72d45b44ce6c966181ebfd28927e6d7693e4bf78e72f14782482906e8939c4fe  azc_engine.v
   c7e3b974b29ee1107e02d0de4cee922e915d81e76e526ab2bb3e1348a414753f  vardar_azc_hier.v
   32049916e208e83cbdd06b919241088265413c8aec6901a90620f7e356460084  vardar_azc_slow.spef
   dc59c5db20670196cc3cecad92bf5c0e3f1c88e6ad6fba7db2273fe12634b91e  azc_engine_slow.spef
   9c1586b66f7c94920756d5dacf88741a90f47fcd79e9a5c52a17f09e8773fe3b  vardar_azc_typ.spef
   b4130640da209f5f716fb5793f06eb2ee5e179022eeb17291bdb4cd20294e5bb  azc_engine_typ.spef
   e4dedd8a806d5e32d99a0e74b4b1cc43d5576429eaca0edb55d366ff8c2cb1b9  vardar_azc_fast.spef
   a3946336604c67024de40c9daf4ac813c43a7e02e703e7086886921b5ca34056  azc_engine_fast.spef
   712bda45832fa00f78975ff038514443f6fc031afd66db399bce0704486ec3b5  vardar_azc_func.sdc
   c6dbeca8fda27531c1ea74a7e8fd1ea77dd9e4138171c518596c3f6e39bb704d  vardar_azc_shift.sdc
   6f7acca7a42b85b9132120f19e86107959933f251ac8a9a30cc04ff968a18a81  grade/grade.tcl
   f954a78353a39a2e2f9300eb2e35623c8e634ea15108e3af4161aa91a3dfbc41  grade/grade.mk

Against release 1.3's files, the LEF, both SDC files, the engine's netlist
and the grade scripts are equal; the engine's three SPEF files differ only
in their ``*DATE`` line and its GDS only in date stamps. The top's GDS,
Liberty, netlists and SPEF are new with the long-wire rule. The views were
written once, by R6; no second build wrote them.
