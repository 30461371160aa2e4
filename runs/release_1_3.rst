Release 1.3
===========

Release 1.3 is the design of commit 4749844, built by run R5 from a clean
clone into an empty build with ``make -j2 -k signoff SIGNOFF_JOBS=6``,
followed by ``make -k handoff``, ``make -k check-handoff`` and ``signoff run
--release`` on each level. Commit 5cf9363 writes R5's figures into
``runs/signoff.csv`` and removes the open-item row of the figures that moved
after release 1.2, which R5's own top run flagged as stale, and the release
runs read its open-item list. The tag ``v1.3`` is on aa3e537, which adds
R5's records; no flow or design file changed after 4749844 up to it. Later commits reword the open
items for R5's figures without adding or removing one.

It differs from release 1.2 in the top's floorplan and flow: the AHB slave,
the core registers and the sequencer in the hub spine, the AHB-Lite ports on
the south edge under it, the channel moves, and the ECO's trim of the east
third's clock delay chain (record ``top_slew.rst``, section Core side in the
spine; review findings R19 to R22). The RTL, the engine and the outline are
unchanged.

R5 ran on 8 of the machine's 15 cores: the top's flow on 8 threads, the
engine's on 6 and, from its scan stage, 4. From 16:06 UTC on, the
experiment E20 ran beside it on 8 threads (record ``top_slew.rst``).

.. list-table::
   :header-rows: 1

   * - Step
     - UTC, 2026-12-26
   * - Engine synthesis to ECO, GDS and views
     - 16:03:43 to 17:28:37
   * - Engine sign-off, beside the top's flow
     - to 17:49:17
   * - Top synthesis to clock tree and shift hold repair
     - 17:28 to 17:37:30
   * - Top route, then its extraction for the ECO
     - 17:37 to 18:39:37, 18:42:18
   * - Top ECO and GDS
     - 18:42 to 19:33:07
   * - Top sign-off, then the project's checks
     - 19:33 to 20:05:26, checks to 20:09:26
   * - Hand-off views and their read-back check
     - 20:17:09 to 20:23:14
   * - Release runs of both levels, beside the hand-off
     - engine 20:17 to 20:35:14; top 20:17 to 20:50:42

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Engine
     - Top
   * - ``make signoff`` (R5, with ``--record``)
     - SIGNOFF PASS, 28 checks
     - SIGNOFF FAIL, 28 checks pass, electrical open (4 slew pins at the slow corner, worst ``pixel_data[5]`` at 0.882 ns), record failed only on the stale open-item row
   * - ``signoff run --release`` (R5)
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
     - +0.089 ns
   * - Hold, every corner and mode
     - +0.055 ns
     - +0.097 ns
   * - Power, workload at the typical corner
     - 9.0 mW
     - 42.6 mW
   * - Cell area
     - 292,830 um2
     - 184,554 um2
   * - Wire
     - 0.993 m
     - 1.074 m
   * - Static IR drop, worst rail
     - 0.057% (VDD)
     - 0.11% (VSS)

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - R5
   * - Pixel latency (``make check-latency``)
     - pass, 1,584 pixels, each 10 cycles
   * - Four-state outputs after reset (``make check-xcheck``)
     - pass, no control output unknown at 4,950 edges
   * - Scan shift, engine and top (``make check-scan``, ``make check-scan-top``)
     - pass, 2 chains of 559 flops in the engine; 11 chains, 5,932 flops, at the top
   * - Flat timing (``make check-flat-timing``)
     - pass in func and shift at the slow and fast corners: func setup +0.089 ns, hold +0.055 ns, 4 slew pins as at sign-off
   * - Clock trunks (``make engine-trunk``, ``make top-trunk``)
     - fail: engine 100 faults on 97 nets, top 274 faults on 152 nets
   * - Row channel load (``make top-channel``)
     - 48.9% at its peak (87 of 178 tracks at x = 1587 um), under the review's 60%
   * - Row channel evidence (``make top-channel-evidence``)
     - fail: no router violation and no pixel detour, but trunk wire on Metal2 and Metal3 and 2 of 72 line nets over 1.10 times their shortest path (33 faults)
   * - Hand-off views (``make handoff``, ``make check-handoff``)
     - 19 files and their checksums; the read-back check passes (``handoff_check_r5.txt``): setup and hold arcs within 0.005 ns of sign-off timing at every corner, clock-to-output arcs within 0.029 ns

Log excerpts: ``clean_signoff_r5.txt`` (the make run), ``release_1_3_runs.txt``
(both release runs).

Reproduction
------------

R5 built the databases of run E18G, which had built the same commit's top
flow on release 1.2's synthesized netlist and engine in a copied build.

.. list-table::
   :header-rows: 1

   * - File
     - R5 against R4 (engine) and E18G (top)
   * - engine ``synth.v``, ``route.def``, ``final.def``, ``final.v``
     - equal to R4's
   * - engine SPEF at each corner
     - equal to R4's apart from the ``*DATE`` line
   * - engine ``final.gds``
     - equal to R4's apart from date stamps (``scripts/compare_gds.py``: 2,563,098 records, 336 date stamps left out)
   * - top ``synth.v``
     - equal to R4's
   * - top ``route.def``, ``route.v``, ``eco.def``, ``final.def``, ``final.v``
     - equal to E18G's
   * - ``route.png``, ``eco.png``, the routed top's pictures
     - equal to E18G's

Of the 19 hand-off files, the engine's netlist and the grade scripts are
release 1.2's, the engine's three SPEF files differ from 1.2's only in their
``*DATE`` line and its GDS only in date stamps. The top's files are new with
the floorplan; both SDC files differ from 1.2's in the reference pin of each
port budget, the register at the mean clock arrival of the new layout.
No second build made the top's hand-off views: E18G ran no ``make
handoff``. The databases that they are written from (``final.def``,
``final.v``) have E18G's checksums, and the views themselves are not yet
shown to repeat.

Hand-off files
--------------

The checksums of the views that R5's ``make handoff`` wrote at commit
4749844, as the integration notes' file table holds them:

.. code-block:: text

   547187af22826045e0b13dc0aeb133d11090798bb547f0cb4f8bbc7f61e78af8  vardar_azc.gds
   d330699f88998f0d2946fd39c327455e9ca05afef1b22965013c8b27e60bf24c  azc_engine.gds
   540018b81ff41e517589d517197dddb116a88ddb4738647c9d47cdbb7bc02c53  vardar_azc.lef
   5358e595b41d20a5b251dba605cbdb21fe6885fcb6bfbfd677efb6a8262f2add  vardar_azc_slow_aged.lib
   8bc6b999d3cd954636891f115238c17e91e6b72594af95e48e99d8df0e2ec94a  vardar_azc_typ.lib
   d0991f6870eddbd586e01eba647931c6c38ac969e9c06b1d8d012661631eaeaa  vardar_azc_fast.lib
   9e3b2149ea4a5df7f3ef489b36c30e3d87d7038ea2f1842f3d96b21a2d459a9f  vardar_azc.v
   72d45b44ce6c966181ebfd28927e6d7693e4bf78e72f14782482906e8939c4fe  azc_engine.v
   85ba4ddad3bb8629161e20332f6534c07b71c43b4b158f108b248ffa5f80f225  vardar_azc_hier.v
   3ee31a8dbe40849a320fef633839090a79085bd8e7f5c53c3ae3604f1e454597  vardar_azc_slow.spef
   864f3cdee158ad362f8e736cb3c5035ab9506311b8053a0798ced82283aa6b69  azc_engine_slow.spef
   2996b32c1ea5b615ca8584c2bfdcd5cbe62a27a96bc55cd5d44c868a669e7fe7  vardar_azc_typ.spef
   f2d9a0f17e39ffa028519d6019f3087e8204d37fd77b9b0f93a0f7d712b9fd20  azc_engine_typ.spef
   e10383e0e1de0d2bd5edc0a714ac7c9dac543d10706bf1eb9c666cdd07efcac5  vardar_azc_fast.spef
   79caa6d03397c72b6b768df43cdac4c7f6d5b5e0296ac78b035490f0907e8f4e  azc_engine_fast.spef
   712bda45832fa00f78975ff038514443f6fc031afd66db399bce0704486ec3b5  vardar_azc_func.sdc
   c6dbeca8fda27531c1ea74a7e8fd1ea77dd9e4138171c518596c3f6e39bb704d  vardar_azc_shift.sdc
   6f7acca7a42b85b9132120f19e86107959933f251ac8a9a30cc04ff968a18a81  grade/grade.tcl
   f954a78353a39a2e2f9300eb2e35623c8e634ea15108e3af4161aa91a3dfbc41  grade/grade.mk
