Release 1.0
===========

Release 1.0 is the design of commit 8efa81d. Two clean clones of that
commit were built side by side into empty builds with ``make -k signoff
handoff SIGNOFF_JOBS=6``, both started at 17:17 UTC on 2026-12-24 on the
same machine (15 cores, shared with other runs). C3 finished at 23:51 UTC
(6 h 34 min) and is the release build. C2's top ended its ECO at 00:00 UTC
and its sign-off run ended SIGNOFF FAIL, 26 checks passed, antenna, slack and electrical failed
(``clean_signoff_c2.txt``). The log excerpts are in ``clean_signoff_c3.txt``
and ``release_1_0_runs.txt``.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Engine
     - Top
   * - ``make signoff`` (C3, with ``--record``)
     - SIGNOFF PASS, 28 checks
     - SIGNOFF FAIL, 28 checks pass, electrical fails (13 slew pins at the
       slow corner, worst 0.945 ns)
   * - ``signoff run --release``
     - SIGNOFF PASS, 29 checks (on C2's build, 20 minutes)
     - SIGNOFF FAIL, 29 checks pass, electrical fails as above (on C3's
       build, 37 minutes)

The engine's release run ran on C2's build. C2's and C3's engines are the
same: their netlists, DEF, LEF and three timing views have equal checksums,
and their GDS files differ only in the date stamps of the library and
structure headers (compared record by record, 2,563,098 records).

For the top's runs, the clones' ``signoff/pending`` had the rows for
``vardar_azc:slack`` and ``vardar_azc:electrical`` taken out before the
top's run started, so that a stale row could not end the run as failed on
its own, and every miss shows as failed. Slack passed, so that row is gone
from the list; the electrical row holds the slew miss.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - C3
   * - Pixel latency (``make check-latency``)
     - pass, 1,584 pixels, each 10 cycles
   * - Four-state outputs after reset (``make check-xcheck``)
     - pass, no control output unknown at 4,950 edges
   * - Scan shift, engine and top (``make check-scan``, ``make check-scan-top``)
     - pass, 2 chains of 559 flops in the engine; 11 chains, 5,932 flops, at the top
   * - Flat timing (``make check-flat-timing``)
     - pass in func and shift at the slow and fast corners: func setup
       +0.109 ns, hold +0.055 ns
   * - Clock trunks (``make engine-trunk``, ``make top-trunk``)
     - fail: engine 100 faults on 97 nets, top 214 faults on 124 nets
   * - Row channel load (``make top-channel``)
     - 76.4% at its peak, against the review's 60%
   * - Hand-off views (``make handoff``, ``make check-handoff``)
     - 19 files and their checksums; the read-back check passes with the
       derated views

Hand-off files
--------------

The checksums of the views that C3's ``make handoff`` wrote at commit
8efa81d:

.. code-block:: text

   b1d2945860e611f7d3a641ee4521fafa361c58b3a9be82a867f07c78c15b3ab5  vardar_azc.gds
   4cb803b1906ef286ac28e53211c2c6d855de124f890e045be2a38ec28019af49  azc_engine.gds
   6cf0fc96b6da4d86d7d4fc2024e179d210d4b035cc9192c9f55991e4de86ed6b  vardar_azc.lef
   a11c20982eab8ff841a7889f5532c58bdb37640172fa26af0028be10d467c518  vardar_azc_slow_aged.lib
   5317e584b89a408c9903dcc4e0ba4f22329ef865ed87307b41ebf4e14fad3d74  vardar_azc_typ.lib
   bc3836ecfcb283f94b4bfd05f468952177884c9404a4680b7b8cb18f0bcc57f0  vardar_azc_fast.lib
   6a8b836fd921ead6b88dab9cc5ad2882148b0200c7378791d9e5a8eff96bf45a  vardar_azc.v
   72d45b44ce6c966181ebfd28927e6d7693e4bf78e72f14782482906e8939c4fe  azc_engine.v
   fc9770573d6aa692ba32542a8b792e7f4771a773a1169e9e8dbf5a2a7a070240  vardar_azc_hier.v
   00c350a7289adba34bd6277de91c57c4bd626f67abcf3e9f6efc1c1938414562  vardar_azc_slow.spef
   8357a8c4ccea08942b91e846e1c3ee1fc287240733d7268a7609cc3a77745f5b  azc_engine_slow.spef
   b2d63bb30e04114bd7f60f6b40b20f2b00438f161fef6754b9d3d8ab8b125b4b  vardar_azc_typ.spef
   e2321b7d9cb3c60b410a75a924a239fe394ab49db1a9436bbb5a2f769f94e353  azc_engine_typ.spef
   f6e5d8b954a91f552f5237b89f426dbbc1be6d444928e413be8ad256f36d4169  vardar_azc_fast.spef
   8bce9eee47bed4a18bb3b9b087b5578de6022dff553b9f48116186e1d56622fa  azc_engine_fast.spef
   07647e656c84aac3e4213d3d5a2637260939370349d5b1b24226aca312a8bb5b  vardar_azc_func.sdc
   8eb62ca070814cd423527d058e3935b6a6e2dc5458a323e101471593ae824b2a  vardar_azc_shift.sdc
   6f7acca7a42b85b9132120f19e86107959933f251ac8a9a30cc04ff968a18a81  grade/grade.tcl
   f954a78353a39a2e2f9300eb2e35623c8e634ea15108e3af4161aa91a3dfbc41  grade/grade.mk

The timing views were then written again on the same build at commit
47fe82e, whose hand-off step puts the grade's derates into the views' arcs.
Only the three Liberty files changed, and the read-back check passed at
every corner (``handoff_check_c3.txt``). These are the release's views:

.. code-block:: text

   65d6932ede21c19e5e6e2abc8202d8f1d5f4ca88b698c36db799ea2ca071db12  vardar_azc_slow_aged.lib
   c93d9df1b8382fa9881bd5d789f5c7647c9e94f51ff099500a6a76ce36888034  vardar_azc_typ.lib
   eaf7024fc624eec3706de2b414ac45428e1c6ce93a7f75feaac3ff6ba9f44576  vardar_azc_fast.lib

The checksums of every release file are in the integration notes' file
table.

Reproduction
------------

The two clean builds do not reproduce the top. Their engines are the same
(above), and the top's synthesized netlist, floorplan, placement reports and
shift hold repair agree, but the top's clock tree stage differs: C3's tree
builder gave two of the pixel merge's gated clock nets a different average
sink wire length (62.57 against 62.46 um), and from there every later figure
differs (C2's route stage reads setup -0.323 ns on the flow's test paths,
C3's -0.506 ns; both meet functional setup). Two more runs of the tree stage
from C2's own placement, with the same thread count, built the same tree as
C2 but mirrored 4,258, 4,258 and 4,259 cells in the detailed placement that
follows (``optimize_mirroring``), so the tree stage does not repeat exactly
from run to run. The top's GDS, netlist, SPEF, LEF and timing views of the
two builds therefore differ, and only the engine's files can be
reproduced. The outcome differs too. C2's top misses what C3's meets::

    FAIL  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: net4748 on Metal4 at place3689/A
                 (ratio 238.52, at most 200.00)
    fail slew/func/slow_1p08V_125C: 15 pins over; worst _6059_/B 1.149 ns (at most 0.8)
    fail setup/func/slow_1p08V_125C: -0.029452 ns (at least 0), pixel_ready to
         u_pixel_merge.skid_data[13]$_DFFE_PP_/D; 1 of 3377 endpoints miss

so a clean rebuild of 1.0 can land on either side of the setup and antenna
limits, and the release's figures are those of C3.

The hand-off files of the two builds at commit 8efa81d, compared by
checksum:

.. list-table::
   :header-rows: 1

   * - Files
     - C2 against C3
   * - ``azc_engine.v``, ``vardar_azc.lef``, ``grade/grade.tcl``, ``grade/grade.mk``
     - equal
   * - ``azc_engine.gds``
     - equal apart from the date stamps of its library and structure headers
   * - ``azc_engine_slow.spef``, ``azc_engine_typ.spef``, ``azc_engine_fast.spef``
     - equal apart from the ``*DATE`` line
   * - ``vardar_azc.gds``, ``vardar_azc.v``, ``vardar_azc_hier.v``, the top's
       three SPEF files, three Liberty views and two SDC files
     - differ, because the top's layout differs from its place stage on

Later finding (record ``top_repeat.rst``): the two builds' top placements
already differ, in the orientation of 9 cells, and the tree stage repeats
when it starts from one placement. The step that does not repeat is the
mirroring pass at the end of the top's place stage, which has since been
taken out of the top's flow.

Known weaknesses
----------------

- The top's place stage fails on views of the placed engine (the path that
  CI's early checks use for the top's netlist, not the full build): a repair
  buffer on the ``pixel_ready`` net beside the channel's west mouth could not
  be legalized (``wire1792``, at about x 34 um, y 1213 um). The full build
  places the top on the final engine's views and is not affected.
- The top's ECO routes every net again, so each ECO costs about 100 minutes
  of detailed routing.
