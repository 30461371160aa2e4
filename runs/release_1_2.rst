Release 1.2
===========

Release 1.2 is the design of commit a65ddb7, built by run R4 from a clean
clone into an empty build with ``make -j2 -k signoff SIGNOFF_JOBS=6``,
followed by ``make -k handoff``, ``make -k check-handoff`` and ``signoff run
--release`` on each level. It differs from release 1.1 in the way the top's
three timing views are written (no driving cell, inputs at the slews of the
constraints' driver; record ``timing_views.rst``) and in the hand-off
check's tolerance (0.05 ns or 0.5% of the period). The flow up to the final
databases is 1.1's, and R4 built the same databases as R1.

R4 ran on 8 of the machine's 15 cores: the top's flow on 8 threads, the
engine's on 6 and, from its scan stage, 4. Until 05:00 UTC the experiment
E17 ran beside it on 6 threads (record ``top_slew.rst``).

.. list-table::
   :header-rows: 1

   * - Step
     - UTC, 2026-12-26
   * - Engine synthesis to ECO, GDS and views
     - 02:26:59 to 03:42:03
   * - Engine sign-off, beside the top's flow
     - to 04:06:35
   * - Engine release run, beside the top's flow
     - 04:07 to 04:20:13
   * - Top synthesis to clock tree and shift hold repair
     - 03:42 to 03:51:15
   * - Top route, then its extraction for the ECO
     - 03:51 to 05:01:53, 05:02:52
   * - Top ECO and GDS
     - 05:03 to 06:47:54
   * - Top sign-off, then the project's checks
     - 06:48 to 07:21:39, checks to 07:26:48
   * - Hand-off views and their read-back check
     - 07:26:48 to 07:32:26
   * - Top release run, beside the project's checks and the hand-off
     - 07:22:40 to 07:59:56

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Engine
     - Top
   * - ``make signoff`` (R4, with ``--record``)
     - SIGNOFF PASS, 28 checks
     - SIGNOFF OPEN, 28 checks pass, electrical open (9 slew pins at the slow corner, worst ``ANTENNA_197/A`` at 0.939 ns)
   * - ``signoff run --release`` (R4)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF FAIL, 29 checks pass, electrical fails as above, 07:22 to 07:59:56 UTC

The top's run keeps the open-item row of the electrical check, so its
verdict is SIGNOFF OPEN: every check that fails is on the list. A release
run allows no open item, and fails on the same check. ``runs/signoff.csv``, written again by R4's
``--record``, is unchanged: R4 printed R1's figures on both levels.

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
   * - Power, workload at the typical corner
     - 9.0 mW
     - 42.1 mW
   * - Cell area
     - 292,830 um2
     - 190,427 um2

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - R4
   * - Pixel latency (``make check-latency``)
     - pass, 1,584 pixels, each 10 cycles
   * - Four-state outputs after reset (``make check-xcheck``)
     - pass, no control output unknown at 4,950 edges
   * - Scan shift, engine and top (``make check-scan``, ``make check-scan-top``)
     - pass, 2 chains of 559 flops in the engine; 11 chains, 5,932 flops, at the top
   * - Flat timing (``make check-flat-timing``)
     - pass in func and shift at the slow and fast corners: func setup +0.074 ns, hold +0.055 ns, 9 slew pins as at sign-off
   * - Clock trunks (``make engine-trunk``, ``make top-trunk``)
     - fail: engine 100 faults on 97 nets, top 241 faults on 123 nets
   * - Row channel load (``make top-channel``)
     - 78.7% at its peak (140 of 178 tracks at x = 1587 um), against the review's 60%
   * - Row channel evidence (``make top-channel-evidence``)
     - fail: no router violation and no pixel detour, but trunk wire on Metal2 and Metal3, and line nets over 1.10 times their shortest path (58 faults, as in R1)
   * - Hand-off views (``make handoff``, ``make check-handoff``)
     - 19 files and their checksums; the read-back check passes (``handoff_check_r4.txt``): setup and hold arcs within 0.007 ns of sign-off timing at every corner, clock-to-output arcs within 0.029 ns

Log excerpts: ``clean_signoff_r4.txt`` (the make run), ``release_1_2_runs.txt``
(both release runs).

Reproduction
------------

R4 built release 1.1's databases. Against R1, run by the same commands from
commit 43b8764:

.. list-table::
   :header-rows: 1

   * - File, each level
     - R4 against R1
   * - ``synth.v``, ``route.def``, ``route.v``, ``eco.def``, ``final.def``, ``final.v``
     - equal on both levels
   * - the engine's LEF and three timing views
     - equal
   * - ``final.spef``
     - equal apart from its ``*DATE`` line
   * - ``final.gds``
     - equal apart from date stamps (``scripts/compare_gds.py``: 8,609,468 records of the top's and 2,563,098 of the engine's, 343 and 336 date stamps left out)
   * - ``eco.png``, the routed top's picture
     - equal

Of the 19 hand-off files, the LEF, the three netlists, both SDC files and
the grade scripts are R1's; the three timing views are those of run V1,
written by the same recipe on R1's databases; the six SPEF files differ
from R1's only in their ``*DATE`` line, and both GDS files only in their
date stamps.

Hand-off files
--------------

The checksums of the views that R4's ``make handoff`` wrote at commit
a65ddb7, as the integration notes' file table holds them:

.. code-block:: text

   ce9cd152cd27692c300c4d5bdb2f3cd585f3c69f7a97197e9afe21ee017dc7f0  vardar_azc.gds
   3174791f654aa39314de24b120eb7cd1ccd5affb9b2d3cad06b9bbbf3140fe91  azc_engine.gds
   6cf0fc96b6da4d86d7d4fc2024e179d210d4b035cc9192c9f55991e4de86ed6b  vardar_azc.lef
   c2dcf167e0cb0c3bfc68ae4a833edd1c053ae61b696e80a96b26098b247bafc0  vardar_azc_slow_aged.lib
   aed274ca26d38989295754fcc46bc69461783242d989fffca4939814ce80ddf3  vardar_azc_typ.lib
   7502c4d9ce104a3dd0a91590a2f947fe5d883ef862ce2ec74d625e24d3cdcbb0  vardar_azc_fast.lib
   320b6ebfd66c8ae988812496bd0cb1d6eefb4c6eb454f96d30f859d9267ec2b0  vardar_azc.v
   72d45b44ce6c966181ebfd28927e6d7693e4bf78e72f14782482906e8939c4fe  azc_engine.v
   a0066e55448900fad674b41c1a128553e4c29c354982d31dd585307b904fd4e8  vardar_azc_hier.v
   0e80099a95f8c6377df045537dca116bab45edc9b54e97bc6f8d216f8cbb024b  vardar_azc_slow.spef
   f8a8b3c9a917952b21ca7ad65b09f24174090471bb191c8c53be880ae0a22c78  azc_engine_slow.spef
   42d043137308220aec9ab345cc2ae06df93cd4eda289d054ede591a0bf8cfd4b  vardar_azc_typ.spef
   618747b8c7b30b583ef4f27bb148b1d1daada9ddc89a310f52de48312ee4a413  azc_engine_typ.spef
   4b4bfac3252b0eb13cfa7a667f57ac6ba82a2933a8f40ea4efaf9d359752bd57  vardar_azc_fast.spef
   b35b0b5a24cf90c87a8d68c36d3b587cb7292d06ec3390044111d6cab84aa7c6  azc_engine_fast.spef
   8ecd24204cdb0d43d220e06d6efcab86a0e841f9144bdba91c7a92f202af5e06  vardar_azc_func.sdc
   430fa350154ba8c43d3541f16348a5761234e4c379e0cb0f2c2511142055a3eb  vardar_azc_shift.sdc
   6f7acca7a42b85b9132120f19e86107959933f251ac8a9a30cc04ff968a18a81  grade/grade.tcl
   f954a78353a39a2e2f9300eb2e35623c8e634ea15108e3af4161aa91a3dfbc41  grade/grade.mk
