Release 1.1
===========

Release 1.1 is the design of commit 43b8764, built by run R1 from a clean
clone into an empty build with ``make -j2 -k signoff SIGNOFF_JOBS=6``,
followed by ``make -k handoff`` and ``signoff run --release`` on each level.
The machine has 15 cores. R1 ran on 8 of them, the top's flow on 8 threads
and the engine's on 6 (4 from its scan stage on), and shared the machine
with the reproduction run R2 and an experiment on the other 7.

R1 started at 14:24:52 UTC on 2026-12-25 at commit 2a81a3e. Under ``-j2``
the rules that write the engine's and the top's ``klayout.lyt`` ran before
their build folders existed and failed, so ``make -k`` would have built
neither GDS. The run was stopped two minutes into the top's route stage, the
rules were given their ``mkdir`` (commit 43b8764, which changes nothing
else), and ``make`` went on in the same build at 15:50:39. The stages are
keyed by the checksums of their inputs, so nothing that had finished was run
again. The log of the first part was overwritten by the second, and the
stages' own logs are kept in the build.

.. list-table::
   :header-rows: 1

   * - Step
     - UTC
   * - Engine synthesis to placement, scan and clock tree
     - 14:24:57 to 14:31:18
   * - Engine route, its extraction and ECO, views
     - 14:31 to 15:36:35
   * - Engine sign-off, beside the top's flow
     - 15:51 to 16:26
   * - Top synthesis to clock tree and shift hold repair
     - 15:36:50 to 15:48:20
   * - Top route (restarted at 15:50:39)
     - 15:50:39 to 17:14:14
   * - Top ECO and GDS, on the route stage's extraction (17:14:57)
     - 17:15 to 19:09:11
   * - Top sign-off, then the project's checks
     - 19:09 to 19:45, checks to 19:50:16
   * - Hand-off views and the top's release run
     - 19:50 to 19:53 (hand-off), 19:45 to 20:23 (release run)

The engine's release run ran beside the top's ECO on the other cores. Both release runs are excerpted in ``release_1_1_runs.txt``.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Engine
     - Top
   * - ``make signoff`` (R1, with ``--record``)
     - SIGNOFF PASS, 28 checks
     - SIGNOFF OPEN, 28 checks pass, electrical open (9 slew pins at the slow corner, worst ``ANTENNA_197/A`` at 0.939 ns)
   * - ``signoff run --release`` (R1)
     - SIGNOFF PASS, 29 checks, 18:03 to 18:23 UTC
     - SIGNOFF FAIL, 29 checks pass, electrical fails as above, 19:45 to 20:23 UTC (R2's build gave the same, 18:39 to 19:19 UTC)

The top's run keeps the open-item row of the electrical check, so its
verdict is SIGNOFF OPEN: every check that fails is on the list. A release
run allows no open item, and fails on the same check.

Figures of the two sign-off runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine
     - Top
   * - Setup, slow aged corner
     - +0.109 ns
     - +0.074 ns
   * - Hold, every corner and mode
     - +0.055 ns
     - +0.110 ns
   * - Static IR drop
     - 0.057% (VDD, 0.68 mV)
     - 0.131% (VSS, 1.58 mV), 0.086% (VDD, 1.03 mV)
   * - Power, workload at the typical corner
     - 9.0 mW
     - 42.1 mW
   * - Cell area
     - 292,830 um2
     - 190,427 um2

The top's nine slew pins, as printed::

    fail slew/func/slow_1p08V_125C: 9 pins over; worst ANTENNA_197/A 0.9389 ns (at most 0.8), place4293/A 0.9376 ns (at most 0.8)

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - R1
   * - Pixel latency (``make check-latency``)
     - pass, 1,584 pixels, each 10 cycles
   * - Four-state outputs after reset (``make check-xcheck``)
     - pass, no control output unknown at 4,950 edges
   * - Scan shift, engine and top (``make check-scan``, ``make check-scan-top``)
     - pass, 2 chains of 559 flops in the engine; 11 chains, 5,932 flops, at the top
   * - Flat timing (``make check-flat-timing``)
     - pass in func and shift at the slow and fast corners: func setup +0.074 ns, hold +0.055 ns, 9 slew pins as at sign-off
   * - Clock trunks (``make engine-trunk``, ``make top-trunk``)
     - fail: engine 100 faults on 97 nets, top 241 faults on 123 nets (549 um on Metal2 and 1,043 um on Metal3 against 19.4 mm on Metal4 and Metal5)
   * - Row channel load (``make top-channel``)
     - 78.7% at its peak (140 of 178 tracks at x = 1587 um), against the review's 60%
   * - Row channel evidence (``make top-channel-evidence``)
     - fail: no router violation and no pixel detour, but 242 um of trunk wire on Metal2 and Metal3 in 22 trunk nets, and 20 of 68 line nets over 1.10 times their shortest path (worst 1.40)
   * - Hand-off views (``make handoff``)
     - 19 files and their checksums. The read-back check (``make check-handoff``, ``handoff_check_r1.txt``) fails: at the slow aged corner the setup and hold arcs from ``line_data[0]`` differ from sign-off timing by 0.112 and 0.119 ns, against its tolerance of 0.1 ns (0.084 and 0.094 ns on C3). Every other arc agrees, and the LEF and GDS read back

Reproduction
------------

R1's engine is the engine of release 1.0. Its synthesized netlist, route
and ECO databases written as DEF, final netlist, LEF and three timing views
have the same checksums as C3's, and its GDS differs from C3's only in the
date stamps of the library and structure headers::

    $ python3 scripts/compare_gds.py R1/azc_engine/final.gds C3/azc_engine/final.gds
    GDS EQUAL 2563098 records, 336 date stamps left out

R2 is a second build of the top, from a clean clone of commit 2a81a3e (the
same flow without the ``mkdir`` fix, which it did not need, since it ran
``make`` without ``-j``), on a build folder that held C3's engine and its
sign-off extraction. It ran on the other 7 cores with 8 threads, from
14:27:54 to 17:58:39 for the top's flow, then ``make -k signoff-top`` and
``make -k handoff``. Its top is R1's top:

.. list-table::
   :header-rows: 1

   * - File
     - R1 against R2
     - R1 against D1 and E12B
   * - ``synth.v``, ``cts.odb``
     - equal
     - equal (D1)
   * - ``route.def``, ``route.v``
     - equal
     - equal (D1)
   * - ``final.def``, ``final.v``
     - equal
     - equal (E12B)
   * - ``final.gds``
     - equal apart from 343 date stamps (8,609,468 records)
     -

D1 ran the top's place to route stages with the same scripts on 4 threads,
and E12B ran the ECO on D1's route with a script that differs from 1.1's in
comments only, so the top's flow repeats at 4 and at 8 threads. R2's sign-off run gave R1's verdict and
figures (SIGNOFF OPEN, 28 checks, electrical open on the same 9 pins), and
its own checks the same results.

The hand-off files of R1 and R2, compared by checksum: 12 of the 19 are
equal (netlists, LEF, the three timing views, both SDC files and the grade
scripts). The six SPEF files differ only in their ``*DATE`` line, and both
GDS files only in their date stamps (``scripts/compare_gds.py``: 8,609,468
records of the top's and 2,563,098 of the engine's equal, with 343 and 336
date stamps left out). One clean rebuild therefore reproduces every hand-off
view of release 1.1 apart from those dates.

Hand-off files
--------------

The checksums of the views that R1's ``make handoff`` wrote at commit
43b8764. The integration notes' file table holds them too, apart from the
three timing views, which it takes from run V1: the same databases, with
the views written without a driving cell (``timing_views.rst``):

.. code-block:: text

   5a683bec3b69f43c4241065db5f76e162368ce27fcd257208612cc595af76e8e  vardar_azc.gds
   33c381deb577879cbb86f87a01310c54d8a07f79c1f8d7d14f3b66be13cbcecb  azc_engine.gds
   6cf0fc96b6da4d86d7d4fc2024e179d210d4b035cc9192c9f55991e4de86ed6b  vardar_azc.lef
   2b4648c0b71b4f6f8cb4b39738e27396bbdb009311678c44fa6df1fc78193635  vardar_azc_slow_aged.lib
   f173cfeddb0b4c4a6467001e7ddd53b073ebb49d657d6c0480971386fa6ff55f  vardar_azc_typ.lib
   89c446973d1dd9d4dd73816577646e476d166106560065142e190606a26b5091  vardar_azc_fast.lib
   320b6ebfd66c8ae988812496bd0cb1d6eefb4c6eb454f96d30f859d9267ec2b0  vardar_azc.v
   72d45b44ce6c966181ebfd28927e6d7693e4bf78e72f14782482906e8939c4fe  azc_engine.v
   a0066e55448900fad674b41c1a128553e4c29c354982d31dd585307b904fd4e8  vardar_azc_hier.v
   4cc4fe5b4cd2ed2cc9f5074df12b7025802b06cde660840e91b7630ab4bb3c5d  vardar_azc_slow.spef
   cd245835eca351bacc6f651bd1e5ebf441bf3022251eeb9d038c25ec8dd4f3d4  azc_engine_slow.spef
   c37e110f8ecd52e6058450c695d4b7dfebdcae9b77ece71adff3df5e4d8a8681  vardar_azc_typ.spef
   6b68a95b5e4c418559dfe420ac61bf46782c1b11264c20a068be27f29cd4b3d8  azc_engine_typ.spef
   9939a7855c1fc155cfcdfe8c6f98b238d9715682e7456031b84cd2a696acd01c  vardar_azc_fast.spef
   737f0f15bd81ef4b35cab4552621e8f4fa2b99b1cf36464801998183565e8055  azc_engine_fast.spef
   8ecd24204cdb0d43d220e06d6efcab86a0e841f9144bdba91c7a92f202af5e06  vardar_azc_func.sdc
   430fa350154ba8c43d3541f16348a5761234e4c379e0cb0f2c2511142055a3eb  vardar_azc_shift.sdc
   6f7acca7a42b85b9132120f19e86107959933f251ac8a9a30cc04ff968a18a81  grade/grade.tcl
   f954a78353a39a2e2f9300eb2e35623c8e634ea15108e3af4161aa91a3dfbc41  grade/grade.mk
