Repeatable top build
====================

The two clean builds of release 1.0 (C2 and C3, commit 8efa81d) gave the
same engine, byte for byte, but different tops, and C2's top missed setup by
0.029 ns and one antenna rule where C3 met both (release record, section
Reproduction). This record finds where the top's flow stops repeating and
fixes it at that step.

Where the builds part
---------------------

Each stage database of the two builds, compared by checksum:

.. list-table::
   :header-rows: 1

   * - Database
     - Engine, C2 against C3
     - Top, C2 against C3
   * - ``synth.v``
     - equal
     - equal
   * - ``floorplan.odb``, ``pdn.odb``
     - equal
     - equal
   * - ``place.odb``
     - equal
     - differ
   * - ``cts.odb`` and later
     - equal
     - differ

The top's two placements hold every cell at the same location, with the same
netlist; only the orientation of 9 of about 16,000 cells differs (for example
``_5922_`` R180 in C2, MX in C3). Orientation is last set in the place stage
by ``optimize_mirroring``, after ``detailed_placement``.

Two more runs of the place stage from C3's floorplan (P1 and P2, 4 threads,
as in the build) gave the same picture: same locations, and each pair of the
four placements differs in the orientation of 2 to 12 cells:

.. list-table::
   :header-rows: 1

   * - Pair
     - Cells with another orientation
   * - C2, C3
     - 9
   * - C2, P1
     - 2
   * - C2, P2
     - 12
   * - C3, P1
     - 11
   * - C3, P2
     - 3
   * - P1, P2
     - 10

``optimize_mirroring`` run on its own, on C2's placement read from its
database, repeated exactly in six runs (three of them with address-space
randomisation off). It fails to repeat only after the stage's other steps in
the same session; we did not trace the cause inside the tool. The pass
mirrored 440 cells there for a wire-length gain of 0.04% (1,068,173 to
1,067,699 um HPWL).

Fix
---

The place stage and the tree stage of the top no longer call
``optimize_mirroring``. The engine keeps it, since the engine's stages
repeated in C2 and C3.

Result
------

From C3's floorplan, with the fix:

.. list-table::
   :header-rows: 1

   * - Runs
     - ``place.odb``
     - ``cts.odb`` (with shift hold repair)
   * - P1, P2 (stage scripts)
     - equal, SHA-1 ``34fb26be``
     - equal, SHA-1 ``3a533938``
   * - D1, D2 (``make``, below)
     - equal to P1 and P2
     - equal to P1 and P2

D1 and D2 are two builds of the top at commit b8a3ab2, each in its own
clone and build folder, started together on 2026-12-25 at 01:27 UTC. Each
build folder was seeded with C3's engine and C3's synthesized top, floorplan
and grid (both equal to C2's, above), and ``make top-back`` rebuilt the top
from its place stage on, since the stamps of the earlier stages matched. The
ECO's script was brought to commit a9fa826 in both clones before the ECO
stage began (its slew pass at 0.6 ns, run E11 in ``top_slew.rst``).

.. list-table::
   :header-rows: 1

   * - Files, D1 against D2
     - Result
   * - ``place.odb``, ``cts.odb``, ``route.odb``, ``eco.odb``, ``final.odb``
     - equal
   * - ``route.def``, ``route.v``, ``final.def``, ``final.v``
     - equal
   * - ``route.spef``, ``final.spef``, and sign-off's extraction of the
       routed top at both corners, which the ECO reads
     - equal apart from the ``*DATE`` line
   * - ``final.gds``
     - equal apart from the date stamps of its 343 library and structure
       headers

The GDS files were compared by ``scripts/compare_gds.py``, which reads both
streams record by record and leaves out only the dates of the BGNLIB and
BGNSTR records::

    $ python3 scripts/compare_gds.py D1/final.gds D2/final.gds
    GDS EQUAL 8627936 records, 343 date stamps left out
    $ python3 scripts/compare_gds.py D1/final.gds C3/final.gds
    GDS DIFFER at record 115941 (byte 1413326 of D1/final.gds, type 0x0606)
    $ python3 scripts/compare_gds.py C2/azc_engine/final.gds C3/azc_engine/final.gds
    GDS EQUAL 2563098 records, 336 date stamps left out

So from one synthesized netlist and one engine, the top's flow now gives the
same layout in two runs, and the engine's did already. The files of release
1.0 itself stay as built by C3: a new build gives another top, since its
placement keeps the orientations that the mirroring pass used to change.

D1's top sign-off is in ``top_slew.rst`` (section After release 1.0) and in
``d1_signoff.txt``.
